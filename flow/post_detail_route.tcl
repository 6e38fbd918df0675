# After the signals' route. The trunks that flow/trunk_route.tcl routed ahead of the
# signals and fixed for their route (the only nets whose wires' paths are FIXED) get
# routed paths again, for the route of the whole level that follows (flow/trunk_release.tcl,
# in a session of its own: in this one, with the trunks as special nets, a second route
# wrote every trunk back without its wire) and for the stages after it.
source $::env(FLOW_DIR)/wire_type.tcl
set freed 0
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    $decoder next
    if {[$decoder getWireType] eq "FIXED"} {
        set_wire_type $net ROUTED
        incr freed
    }
}
puts "post_detail_route: $freed trunk nets with routed wires again"
