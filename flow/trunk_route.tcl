# The clock trunks routed ahead of the signals, by the detailed router, with nothing else
# in its way: a step of its own between the global route and the detailed route, which
# writes the global route's database again with the trunks routed in it. (Run in the
# detailed route's own session, the signals' route that followed went some 60 times
# slower than in a session of its own.)
#
# Routed among the signals, a trunk reached its pins through Metal2 to Metal4 for several
# um wherever the signals had taken the straight via stack, and even routed alone it took
# those layers for short vertical hops between its pins (1,210 pieces on 136 of 138 lane
# trunks). So for the trunk passes:
# - every other net's instance pins are disconnected, so that the router neither routes
#   those nets nor asks their pins for access points (an earlier trunk-first pass with
#   blocks stopped on DRT-1231, a pin of another net without access);
# - Metal2 to Metal4 are blocked everywhere but in a window around each trunk pin, where
#   the via stack stands, and the trunk layers are one-way, since a wide vertical run on
#   Metal5 blocks the signals' horizontal tracks;
# - a trunk left with a piece off the rule is routed again in rounds, ahead of the trunks
#   that share an instance with it, and a last pass takes every trunk through again.
# Then the trunks' wires are marked FIXED for the signals' route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/pre_detail_route.tcl
source $::env(FLOW_DIR)/procs.tcl
set block [ord::get_db_block]
set ::trunk_nets [clock_trunk_nets]
set ::trunk_window [expr {[info exists ::env(TRUNK_WINDOW_UM)] ? $::env(TRUNK_WINDOW_UM) : 0.8}]
set ::trunk_reach 2.0
set ::trunk_widths {}
foreach layer_name {Metal5 TopMetal1} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    dict set ::trunk_widths $layer_name [expr {2 * [$layer getWidth]}]
}

# TopMetal1 tracks at the trunk rule's own pitch, its width and the layer's spacing
# (4.92 um). On the kit's 2.28 um pitch a trunk that steps over by one track overlaps
# itself, and the router's check, though not the trunk passes, reads the two pieces as
# 0.64 um apart: 93 of the 94 violations that the route of the whole lane began at.
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set top_pitch [expr {double([dict get $::trunk_widths TopMetal1] + [$top_layer getSpacing]) / [$block getDbUnitsPerMicron]}]
odb::dbTrackGrid_destroy [$block findTrackGrid $top_layer]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch $top_pitch -y_offset 1.64 -y_pitch $top_pitch

proc trunk_pin_boxes {net grow} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    return $boxes
}

# pieces of a trunk off Metal5 and TopMetal1 at the rule's width and beyond the reach of
# its own pins (the measure of scripts/trunk_layers.tcl), or -1 if it has no wire
proc trunk_off_pieces {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return -1
    }
    set boxes [trunk_pin_boxes $net [dbu $::trunk_reach]]
    set count 0
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            set width [expr {min($x1 - $x0, $y1 - $y0)}]
            if {[dict exists $::trunk_widths $layer] && abs($width - [dict get $::trunk_widths $layer]) < 1} {
                continue
            }
            set near 0
            foreach box $boxes {
                lassign $box left bottom right top
                if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                incr count
                if {[info exists ::trunk_detail]} {
                    puts [format "  off: %s %s w %.2f from (%.2f %.2f) to (%.2f %.2f)" [$net getName] $layer \
                        [expr {$width / 1000.0}] [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
                }
            }
        }
    }
    return $count
}

# Metal2 to Metal4 blocked in the core outside the windows around the given nets' pins
proc trunk_block_outside {nets} {
    set block [ord::get_db_block]
    set windows {}
    foreach net $nets {
        lappend windows {*}[trunk_pin_boxes $net [dbu $::trunk_window]]
    }
    set core [$block getDieArea]
    set edges [list [$core yMin] [$core yMax]]
    foreach box $windows {
        lassign $box x0 y0 x1 y1
        lappend edges [expr {max($y0, [$core yMin])}] [expr {min($y1, [$core yMax])}]
    }
    set edges [lsort -integer -unique $edges]
    set blocked {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set open {}
        foreach box $windows {
            lassign $box x0 y0 x1 y1
            if {$y0 < $top && $y1 > $bottom} {
                lappend open [list $x0 $x1]
            }
        }
        set x [$core xMin]
        foreach span [lsort -integer -index 0 $open] {
            lassign $span x0 x1
            if {$x0 > $x} {
                lappend blocked [list $x $bottom $x0 $top]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < [$core xMax]} {
            lappend blocked [list $x $bottom [$core xMax] $top]
        }
    }
    set obstructions {}
    foreach layer_name {Metal2 Metal3 Metal4} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        foreach box $blocked {
            lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
        }
    }
    puts "trunk_route: Metal2 to Metal4 blocked outside [llength $windows] pin windows of [llength $nets] nets, [llength $obstructions] boxes"
    return $obstructions
}

proc trunk_report {label} {
    set failing {}
    set pieces 0
    foreach net $::trunk_nets {
        set count [trunk_off_pieces $net]
        if {$count != 0} {
            lappend failing $net
            if {$count > 0} {
                incr pieces $count
            }
        }
    }
    puts "trunk_route: $label: [llength $failing] of [llength $::trunk_nets] trunk nets off the rule or unrouted, $pieces pieces"
    return $failing
}

# The other nets' instance pins are disconnected for a pass and connected again after
# it: the router then neither routes those nets nor asks their pins for access points.
# (Made special instead, the router wrote back access points for their pins that it had
# freed, and stopped with a segmentation fault in dbITerm::setAccessPoint.)
set ::trunk_cut {}
proc trunk_disconnect {nets} {
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lappend ::trunk_cut $iterm $net
            $iterm disconnect
        }
    }
}
proc trunk_reconnect {} {
    foreach {iterm net} $::trunk_cut {
        $iterm connect $net
    }
    set ::trunk_cut {}
}

set trunk_names {}
foreach net $::trunk_nets {
    dict set trunk_names [$net getName] 1
}
set others {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $trunk_names [$net getName]]} {
        lappend others $net
    }
}
puts "trunk_route: [llength $::trunk_nets] trunk nets routed ahead of [llength $others] others"

drt::detailed_route_set_unidirectional_layer Metal5
drt::detailed_route_set_unidirectional_layer TopMetal1

# the router takes a special net's guides for a regular net's, so only the routed nets
# keep theirs in each pass
set ::all_guides $::env(RESULTS_DIR)/5_2_all.guide
write_guides $::all_guides
proc trunk_guides_only {nets} {
    foreach net [[ord::get_db_block] getNets] {
        $net clearGuides
    }
    read_guides $::all_guides
    set keep {}
    foreach net $nets {
        dict set keep [$net getName] 1
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $keep [$net getName]]} {
            $net clearGuides
        }
    }
}

# first pass: every trunk, the other nets disconnected
trunk_disconnect $others
trunk_guides_only $::trunk_nets
set obstructions [trunk_block_outside $::trunk_nets]
detailed_route -verbose 1 -droute_end_iter 64
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
set ::trunk_detail 1
set failing [trunk_report "first pass"]
unset ::trunk_detail

# Later passes. A trunk that fails jogs on Metal3 and Metal4 from its pin (a buffer's
# input) to a via stack a few um away, because the trunk on the same buffer's output
# runs on Metal5 right over the input pin. So each failing trunk is routed again first,
# with the trunks that share an instance with it unrouted, and those are routed after
# it, each group with the windows of its own pins alone open and every other trunk
# kept as it stands.
proc trunk_route_group {nets iterations} {
    trunk_guides_only $nets
    set obstructions [trunk_block_outside $nets]
    detailed_route -verbose 1 -droute_end_iter $iterations
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}
set round 1
while {[llength $failing] && $round <= 3} {
    set failing_names {}
    foreach net $failing {
        dict set failing_names [$net getName] 1
    }
    set neighbours {}
    foreach net $failing {
        foreach iterm [$net getITerms] {
            foreach other [[$iterm getInst] getITerms] {
                set other_net [$other getNet]
                if {$other_net eq "NULL" || [dict exists $failing_names [$other_net getName]]} {
                    continue
                }
                if {[lsearch -exact $::trunk_nets $other_net] >= 0} {
                    dict set neighbours [$other_net getName] $other_net
                }
            }
        }
    }
    set neighbours [dict values $neighbours]
    puts "trunk_route: round $round: [llength $failing] failing trunks routed again ahead of [llength $neighbours] that share an instance with them"
    foreach net [concat $failing $neighbours] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    trunk_route_group $failing 10
    if {[llength $neighbours]} {
        trunk_route_group $neighbours 10
    }
    set ::trunk_detail 1
    set failing [trunk_report "round $round"]
    unset ::trunk_detail
    incr round
}
# A last pass takes every trunk through the router once more. Its count of violations
# is not the trunks' own: on the lane none of its 151 markers was found again by
# drt::check_drc on the database written below, and the count grew from pass to pass,
# as if the session kept the markers of the earlier passes and their blocks. Read the
# trunks' violations with drt::check_drc in a session of its own.
set obstructions [trunk_block_outside $::trunk_nets]
trunk_guides_only $::trunk_nets
# the router keeps the last pass's iteration bound unless given its own
detailed_route -verbose 1 -droute_end_iter 64 -output_drc $::env(REPORTS_DIR)/5_1_trunk_drc.rpt
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
set failing [trunk_report "last pass"]
trunk_reconnect

# For the signals' route the trunks keep their wires: regular nets whose wires' paths are
# FIXED (flow/wire_type.tcl), which the router keeps when it writes its result back and
# checks the signals against in full. Left as routed nets, even with the net's own wire
# type FIXED, 80 of the 227 trunks were routed again among the signals and came out off
# the rule; made special nets instead, they were kept, but checked as fixed shapes only,
# and the route of the whole lane after it began at 4,726 violations and moved 120 trunks
# off the rule to mend them. flow/post_detail_route.tcl makes the paths routed again.
source $::env(FLOW_DIR)/wire_type.tcl
trunk_guides_only [$block getNets]
foreach net $::trunk_nets {
    set_wire_type $net FIXED
}
puts "trunk_route: [llength $::trunk_nets] trunk nets fixed for the signals' route"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
