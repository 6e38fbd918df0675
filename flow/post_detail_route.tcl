# After the signals' route. The trunks that flow/trunk_route.tcl routed ahead of the
# signals and fixed for their route (special nets with FIXED wires, the only special nets
# with a routed wire) are made regular nets with routed wires again for the stages after
# it. With TRUNK_ANTENNA_ROUNDS set, the antenna repair runs here, after that, and not in
# the stage's own script (SKIP_ANTENNA_REPAIR_POST_DRT=1): on a fixed trunk the repair
# stopped with ANT-0016 (cannot create wire for net core_clk).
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
# While fixed, the trunks were not checked against each other: one more route of the
# whole level, with every net regular, mends what stands between them.
if {$freed} {
    detailed_route {*}$::all_args
}
if {[info exists ::env(TRUNK_ANTENNA_ROUNDS)] && $::env(TRUNK_ANTENNA_ROUNDS) > 0} {
    # as the stage's own script does it
    set round 0
    if {[repair_antennas]} {
        detailed_route {*}$::all_args
        incr round
    }
    while {[check_antennas] && $round < $::env(TRUNK_ANTENNA_ROUNDS)} {
        repair_antennas
        detailed_route {*}$::all_args
        incr round
    }
    puts "post_detail_route: $round antenna repair rounds"
}
