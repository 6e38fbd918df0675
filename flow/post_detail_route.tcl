# After the signals' route. The trunks that flow/trunk_route.tcl routed ahead of the
# signals and fixed for their route (special nets with FIXED wires, the only special nets
# with a routed wire) are made regular nets with routed wires again. The route of the
# whole level that must follow (flow/trunk_release.tcl) runs in a session of its own: in
# this one the router still held the trunks as special nets, and a second route here
# wrote every trunk back without its wire (227 lane nets unrouted).
source $::env(FLOW_DIR)/wire_type.tcl
set freed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] && [$net getWire] ne "NULL"} {
        set_wire_type $net ROUTED
        $net setWireType ROUTED
        $net clearSpecial
        incr freed
    }
}
puts "post_detail_route: $freed trunk nets made regular again"
