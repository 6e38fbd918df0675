# openroad -exit scripts/check_floorplan.tcl, with LEVEL and optionally DB and FLOORPLAN_DB in the environment
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "lane"}]
set results build/$level/results/ihp-sg13g2/$level/base
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/3_3_place_gp.odb"}]
set start_database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$results/2_floorplan.odb"}]
set faults {}

# targets from the specification's floorplan, scan and routing sections
set window_bank RM_IHPSG13_2P_256x32_c2_bm_bist
set tile_bank RM_IHPSG13_1P_512x64_c2_bm_bist
set targets [dict create \
    lane [dict create utilization 0.52 halo 10 signal Metal2-Metal5 clock Metal5-TopMetal1 \
        chains {core_clk core_clk}] \
    profiler [dict create halo 10 channel 20 signal Metal2-TopMetal1 clock Metal5-TopMetal1 \
        chains {core_clk core_clk sensor_clk ctrl_clk}]]
set target [dict get $targets $level]

proc fault {text} {
    lappend ::faults $text
}

proc setting {file name} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
        return ""
    }
    return [string trim $value]
}

# flow settings
set config flow/$level/config.mk
set channel [open flow/$level/setup.tcl]
set setup [read $channel]
close $channel
if {![regexp -- {set_routing_layers\s+-signal\s+(\S+)\s+-clock\s+(\S+)} $setup -> signal_layers clock_layers]} {
    fault "flow/$level/setup.tcl sets no signal and clock layers"
} else {
    if {$signal_layers ne [dict get $target signal]} {
        fault "signals route on $signal_layers, not [dict get $target signal]"
    }
    if {$clock_layers ne [dict get $target clock]} {
        fault "clock trunks route on $clock_layers, not [dict get $target clock]"
    }
}
if {[dict exists $target utilization] && [setting $config START_UTILIZATION] != [dict get $target utilization]} {
    fault "START_UTILIZATION is [setting $config START_UTILIZATION], not [dict get $target utilization]"
}
if {[setting $config MACRO_HALO_UM] < [dict get $target halo]} {
    fault "MACRO_HALO_UM is [setting $config MACRO_HALO_UM], under [dict get $target halo]"
}

# utilization at the start: scan netlist and macros over the core
set start [odb::read_db [odb::dbDatabase_create] $start_database]
set start_block [[$start getChip] getBlock]
set units [$start_block getDbUnitsPerMicron]
set area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set start_core [$start_block getCoreArea]
set utilization [expr {$area / (double([$start_core dx]) * [$start_core dy] / $units / $units)}]
puts [format "start utilization %.2f%%" [expr {100 * $utilization}]]
if {[dict exists $target utilization] && abs($utilization - [dict get $target utilization]) > 0.01} {
    fault [format "start utilization %.1f%%, not %.0f%%" [expr {100 * $utilization}] [expr {100 * [dict get $target utilization]}]]
}

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# macros: orientation by row, and a keep-out of rows, and of cells once they are legal
set row_ys {}
foreach row [$block getRows] {
    dict set row_ys [lindex [$row getOrigin] 1] 1
}
set on_rows 0
set cells 0
foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && [$cell isPlaced]} {
        incr cells
        incr on_rows [dict exists $row_ys [lindex [$cell getLocation] 1]]
    }
}
set legal [expr {$cells > 0 && $on_rows == $cells}]
set halo [expr {round([dict get $target halo] * [$block getDbUnitsPerMicron])}]
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $middle_y}]
    set orientation [$inst getOrient]
    if {$master eq $window_bank || $master eq $tile_bank} {
        set expected [expr {$north ? "R0" : "MX"}]
    } else {
        set expected R0
    }
    if {$orientation ne $expected} {
        fault "[$inst getName] ($master) is $orientation, not $expected"
    }
    if {$master eq $window_bank} {
        lappend banks [list [expr {$north ? "north" : "south"}] $box]
    }
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [lindex $keep_out 2] && [lindex $keep_out 0] < [$row_box xMax] &&
            [$row_box yMin] < [lindex $keep_out 3] && [lindex $keep_out 1] < [$row_box yMax]} {
            fault "row [$row getName] enters the keep-out of [$inst getName]"
            break
        }
    }
    if {$legal} {
        set inside 0
        foreach cell [$block getInsts] {
            if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
                continue
            }
            set cell_box [$cell getBBox]
            set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
            set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
            if {$x > [lindex $keep_out 0] && $x < [lindex $keep_out 2] && $y > [lindex $keep_out 1] && $y < [lindex $keep_out 3]} {
                incr inside
            }
        }
        if {$inside} {
            fault "$inside cells lie in the keep-out of [$inst getName]"
        }
    } else {
        set covered 0
        foreach blockage [$block getBlockages] {
            set blocked [$blockage getBBox]
            if {![$blockage isSoft] && [$blocked xMin] <= [lindex $keep_out 0] && [$blocked yMin] <= [lindex $keep_out 1] &&
                [$blocked xMax] >= [lindex $keep_out 2] && [$blocked yMax] >= [lindex $keep_out 3]} {
                set covered 1
            }
        }
        if {!$covered} {
            fault "no placement blockage covers the keep-out of [$inst getName]"
        }
    }
}
if {$level eq "lane" && [llength [lsearch -all -index 0 $banks north]] != 2} {
    fault "the lane needs two window banks on each long edge"
}

# plain channels between lanes, the spine aside
if {[dict exists $target channel]} {
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lane"} {
            set box [$inst getBBox]
            lappend lanes [list [$inst getName] [$box xMin] [$box xMax]]
        }
    }
    set lanes [lsort -integer -index 1 $lanes]
    if {[llength $lanes] != 4} {
        fault "[llength $lanes] lanes, not 4"
    } else {
        foreach {west east} {0 1 2 3} {
            set west_name [lindex $lanes $west 0]
            set east_name [lindex $lanes $east 0]
            set width [expr {[lindex $lanes $east 1] - [lindex $lanes $west 2]}]
            puts [format "channel %s to %s: %.2f um" $west_name $east_name [expr {double($width) / $units}]]
            if {$width > round([dict get $target channel] * $units)} {
                fault [format "the channel between %s and %s is %.2f um, over %s um" \
                    $west_name $east_name [expr {double($width) / $units}] [dict get $target channel]]
            }
        }
    }
}

# pins: lane pins in the throat between the north banks; top pins on the long edges only
set north_pins {core_clk core_rst_n sensor_clk sensor_rst_n s_tile_*}
foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$port getName]
    set pin [lindex [$port getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
        fault "port $name has no place"
        continue
    }
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > 6} {
        fault "port $name is on [$layer getName], above the signal layers"
    }
    set side [expr {[$box yMax] >= [$die yMax] ? "north" : ([$box yMin] <= [$die yMin] ? "south" : "east or west")}]
    if {$level eq "lane"} {
        set throat_start [expr {max([$die xMin], [lindex [lsort -integer [lmap bank [lsearch -all -inline -index 0 $banks north] {[lindex $bank 1] xMax}]] 0])}]
        set throat_end [expr {min([$die xMax], [lindex [lsort -integer [lmap bank [lsearch -all -inline -index 0 $banks north] {[lindex $bank 1] xMin}]] end])}]
        if {$side ne "north" || [$box xMin] < $throat_start || [$box xMax] > $throat_end} {
            fault "port $name is not in the north throat"
        }
    } else {
        set expected south
        foreach pattern $north_pins {
            if {[string match $pattern $name]} {
                set expected north
            }
        }
        if {$side ne $expected} {
            fault "port $name is on the $side edge, not the $expected"
        }
    }
}

# scan: every flop a scan flop, on one of the chains
proc next_cells {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$cell getMaster] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop $cell]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_cells [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^sg13g2_df} $master]} {
        incr plain
    }
}
set total [expr {$plain + [dict size $scan_flops]}]
puts [format "scan flops %d of %d" [dict size $scan_flops] $total]
if {$plain} {
    fault "$plain of $total flops are not scan flops"
}

set chains 0
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {![string match scan_in* $port]} {
        continue
    }
    set net [[$block findBTerm $port] getNet]
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL"} {
        set next [next_cells $net]
        set flops [lsearch -all -inline -index 0 $next flop]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $flops] > 1} {
            fault "chain from $port forks after [expr {$last eq {} ? $port : [$last getName]}]"
            break
        }
        if {[llength $flops] == 0} {
            set end [lindex $ports 0 1]
            foreach candidate $ports {
                if {[string match scan_out* [lindex $candidate 1]]} {
                    set end [lindex $candidate 1]
                }
            }
            break
        }
        set last [lindex $flops 0 1]
        if {[dict get $scan_flops [$last getName]]} {
            fault "chain from $port loops at [$last getName]"
            break
        }
        dict set scan_flops [$last getName] 1
        incr length
        set net [[$last findITerm Q] getNet]
    }
    if {$length == 0} {
        continue
    }
    incr chains
    puts "chain $port -> $end: $length flops"
    if {![string match scan_out* $end]} {
        fault "chain from $port does not reach a scan output"
    }
    if {[string match {*stage\[0\]*} [$last getName]]} {
        fault "chain from $port ends on a synchronizer's first stage"
    }
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
if {$loose} {
    fault "$loose scan flops are on no chain"
}
if {$chains != [llength [dict get $target chains]]} {
    fault "$chains chains, not [llength [dict get $target chains]]"
}

if {[llength $faults]} {
    foreach text $faults {
        puts "FAIL $text"
    }
    puts "check_floorplan: [llength $faults] faults in $database"
    exit 1
}
puts "check_floorplan: $database passes"
