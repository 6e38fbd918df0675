proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# instances of one master, in name order
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set ordered {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "master $master_name is not loaded"
    }
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# every flop becomes its scan twin; chains are stitched after placement
proc replace_scan_flops {} {
    set_dft_config -max_chains 2 -clock_mixing no_mix
    scan_replace

    set plain {}
    set scan 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[string match sg13g2_sdf* $master]} {
            incr scan
        } elseif {[string match sg13g2_df* $master]} {
            lappend plain [$inst getName]
        }
    }
    puts "scan flops: $scan, plain flops left: [llength $plain]"
    if {[llength $plain]} {
        error "flops without a scan twin: [lrange $plain 0 9]"
    }
}

proc keep_out {inst halo} {
    set box [$inst getBBox]
    set margin [dbu $halo]
    odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# one tie cell for each constant input, as the flow's floorplan step does
proc separate_ties {} {
    foreach setting {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
        lassign $::env($setting) cell port
        set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
        repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
    }
}

# ports in order along a north or south edge between x_start and x_end, evenly on vertical tracks;
# with two layers, neighbouring pins alternate between them
proc place_edge_pins {edge x_start x_end ports {layers Metal4}} {
    set pitch 0.48
    set die [[ord::get_db_block] getDieArea]
    set y [expr {$edge eq "north" ? [microns [$die yMax]] : [microns [$die yMin]]}]
    set count [llength $ports]
    set step [snap_down [expr {($x_end - $x_start) / $count}] $pitch]
    if {$step < $pitch || $step * [llength $layers] < 2 * $pitch} {
        error "$count pins do not fit between $x_start and $x_end on $layers"
    }
    set x [snap_up [expr {$x_start + $step / 2}] $pitch]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size {0.2 0.8} -force_to_die_boundary
        set x [expr {$x + $step}]
        incr index
    }
}

# bus bits in index order, so that place_edge_pins keeps the bus together
proc bus_ports {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

proc is_clock_cell {inst} {
    return [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]
}

# The trunks: nets driven by a clock port, clock buffer or clock gate whose loads are
# all clock buffers, clock gates or a hardened partition's pins. A net that also clocks
# a register or a memory is a leaf net of the tree, routed with the signals. An antenna
# diode is no load here: the route's antenna repair puts them on trunks too, and a
# trunk with one would otherwise drop out of the trunk check.
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend pending [[$block findBTerm [get_full_name $source]] getNet]
        }
    }
    set trunks {}
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set feeds_tree 0
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            if {[is_clock_cell $inst]} {
                set feeds_tree 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$inst getMaster] isBlock] && ![string match RM_* [[$inst getMaster] getName]]} {
                set feeds_tree 1
            } else {
                set leaf 1
            }
        }
        if {$feeds_tree && !$leaf} {
            lappend trunks $net
        }
    }
    return $trunks
}

# one timing round on a routed database with sign-off's parasitics: repair, then route only what moved
proc eco_round {parasitics} {
    foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        read_spef -corner $corner $parasitics/$file.spef
    }
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental
    repair_timing -setup -hold -hold_margin 0.03
    detailed_placement

    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets to route again"

    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    filler_placement $::env(FILL_CELLS)
    global_connect
}

# repair buffers strung one after another, which the setup repair can leave on a path it gave up on
proc rebuffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *rebuffer* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set loads {}
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [$load getInst]
                }
            }
            if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
                dict set chained [$inst getName] 1
                dict set chained [[lindex $loads 0] getName] 1
            }
        }
    }
    return [dict keys $chained]
}

# Buffers by name come out by odb. remove_buffers looks its arguments up in the
# hierarchy, where a name with escaped brackets is not found; with none found it strips
# every buffer of the design (13,042 in one closing round of the top). Each buffer's
# loads move to its input net, and the buffer and its output net are destroyed. A name
# that is not found, or a buffer that drives a port, stops the script.
proc remove_named_buffers {names} {
    set block [ord::get_db_block]
    set removed 0
    foreach name $names {
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} {
            error "remove_named_buffers: no instance $name"
        }
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
            error "remove_named_buffers: $name is not a buffer between two internal nets"
        }
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
    }
    puts "buffers removed by name: $removed"
    return $removed
}

# Memory outputs that drive a distant load exceed the memory's 64 fF pin limit, which
# repair_design leaves alone on a macro's pin, so each output whose farthest load lies
# over 150 um away gets a buffer at the pin, on the side that faces the logic. Names
# take the prefix, so that a later round can add its own.
proc buffer_memory_outputs {masters {prefix bank_output}} {
    set block [ord::get_db_block]
    set count 0
    set serial 1
    foreach bank [concat {*}[lmap master $masters {instances_of $master}]] {
        foreach iterm [$bank getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            set reach 0
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lassign [$load getAvgXY] found load_x load_y
                    set reach [expr {max($reach, abs($load_x - $pin_x) + abs($load_y - $pin_y))}]
                }
            }
            if {[microns $reach] <= 150} {
                continue
            }
            incr count
            # a later round takes the next free names
            while {[$block findInst ${prefix}_buffer$serial] ne "NULL" || [$block findNet ${prefix}_net$serial] ne "NULL"} {
                incr serial
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${prefix}_buffer$serial]
            if {$buffer eq "NULL"} {
                error "buffer_memory_outputs: ${prefix}_buffer$serial could not be made"
            }
            set bank_box [$bank getBBox]
            set toward_logic [expr {2 * $pin_y > [$bank_box yMin] + [$bank_box yMax] ? 1 : -1}]
            $buffer setLocation $pin_x [expr {$pin_y + $toward_logic * [dbu 10]}]
            $buffer setPlacementStatus PLACED
            set pin_net [odb::dbNet_create $block ${prefix}_net$serial]
            $iterm disconnect
            $iterm connect $pin_net
            [$buffer findITerm A] connect $pin_net
            [$buffer findITerm X] connect $net
        }
    }
    puts "memory outputs buffered at the pin: $count"
    return $count
}

# The SRAMs' LEFs carry no antenna areas, so a long net into a memory input can break
# the antenna rule at a gate inside the macro while check_antennas passes: the kit's deck
# made stricter read a ratio of 238 at tile bank 1 on run g. A diode goes beside each
# memory input that logic or a tie cell drives, toward the logic.
proc diode_memory_inputs {masters {prefix memory_input_diode}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    set kept 0
    set serial 1
    foreach bank [concat {*}[lmap name $masters {instances_of $name}]] {
        set bank_box [$bank getBBox]
        foreach iterm [$bank getITerms] {
            set net [$iterm getNet]
            # tied inputs too: the stricter antenna deck read 235.17 and 249.81 at the
            # gates of tile bank 0's A_BIST_ADDR[5], held low by a tie cell, on runs n and
            # profiler_neco2
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            # a later round (an ECO on a database that has them) adds none twice
            set guarded 0
            foreach load [$net getITerms] {
                if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                    set guarded 1
                }
            }
            if {$guarded} {
                incr kept
                continue
            }
            incr count
            while {[$block findInst ${prefix}$serial] ne "NULL"} {
                incr serial
            }
            set diode [odb::dbInst_create $block $master ${prefix}$serial]
            if {$diode eq "NULL"} {
                error "diode_memory_inputs: ${prefix}$serial could not be made"
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            set toward_logic [expr {2 * $pin_y > [$bank_box yMin] + [$bank_box yMax] ? 1 : -1}]
            $diode setLocation $pin_x [expr {$pin_y + $toward_logic * [dbu 12]}]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
        }
    }
    puts "memory inputs with a diode: $count new, $kept with one already"
    return $count
}

# Liberty allows a fanout of 8, which the tree builder exceeds on a few gated roots
# (clkbuf_0_*, 16 loads). The loads past the eighth move to a twin of the buffer, fed
# from the same net and placed on it.
proc split_clock_fanout {{limit 8}} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin"]
        if {$twin eq "NULL"} {
            error "split_clock_fanout: [$inst getName]_twin exists already"
        }
        $twin setLocation {*}[$inst getLocation]
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        set twin_net [odb::dbNet_create $block "[[$output getNet] getName]_twin"]
        $twin_net setSigType CLOCK
        [$twin findITerm X] connect $twin_net
        foreach load [lrange $loads $limit end] {
            $load disconnect
            $load connect $twin_net
        }
        incr count
        puts "clock buffer [$inst getName]: [expr {[llength $loads] - $limit}] loads moved to its twin"
    }
    puts "clock buffers split for fanout: $count"
    return $count
}

# Output ports that a cell other than a buffer drives get a buffer of their own, placed
# on the driver for the legaliser to move: the scan stitcher joins the last register of
# a chain to its scan_out port directly, and sign-off wants a buffer between every port
# and the logic.
proc buffer_output_ports {pattern} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        incr count
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] output_port_buffer$count]
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set inner [odb::dbNet_create $block output_port_net$count]
        # the driver and every other load stay together on the inner net; the port
        # alone hangs on the buffer's output
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    puts "output ports given a buffer: $count"
    return $count
}

# a buffer between each matching input port and the logic that it feeds
proc buffer_input_ports {pattern {prefix input_port}} {
    set block [ord::get_db_block]
    set count 0
    set serial 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} {
            continue
        }
        set loads [$net getITerms]
        # a diode that the router put on the port's net does not count (on run ve2 one
        # such port took a second buffer)
        set logic {}
        foreach iterm $loads {
            if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                lappend logic $iterm
            }
        }
        if {[llength $logic] == 1 && [string match sg13g2_buf* [[[[lindex $logic 0] getInst] getMaster] getName]]} {
            continue
        }
        incr count
        incr serial
        while {[$block findInst ${prefix}_buffer$serial] ne "NULL" || [$block findNet ${prefix}_net$serial] ne "NULL"} {
            incr serial
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${prefix}_buffer$serial]
        $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set inner [odb::dbNet_create $block ${prefix}_net$serial]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
    puts "buffer_input_ports: $count ports of $pattern buffered"
}

# A closing round's repair of what sign-off's extraction shows over the slew and fanout
# limits, with cells of fixed size at fixed places. The design repair would size new
# buffers for nets that carry no parasitics in the round's session (run profiler_geco2:
# sg13g2_buf_1 on 480 fF). Needs sign-off's parasitics read.
# - a net whose driver and loads lie at least span um apart takes sg13g2_buf_8 repeaters,
#   one for each further span, evenly on the line from the driver to its loads' centre;
# - a nearer net takes the next drive of its driver's own cell (at least twice), or a
#   sg13g2_buf_8 at the driver where the kit has none;
# - a buffer over the fanout limit gets a twin beside it for the loads past the limit.
# Clock nets are left to the tree.
proc repair_electrical {slew_limit fanout_limit {span 500.0} {prefix eco_electrical}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    # nets by their worst load's slew
    set over {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $slew_limit} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        # The database keeps a net's brackets escaped, so the net is named as the
        # database names it. By its STA name findNet missed every net whose name had
        # brackets (run R2: 5 slew pins at 1.056 ns left on a window-cutter net).
        dict set over [[sta::sta_to_db_net $net] getName] 1
    }
    set serial 0
    set repeaters 0
    set resized 0
    foreach name [dict keys $over] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![llength $loads]} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set sx 0.0
        set sy 0.0
        foreach load $loads {
            lassign [$load getAvgXY] found lx ly
            set sx [expr {$sx + $lx}]
            set sy [expr {$sy + $ly}]
        }
        set cx [expr {$sx / [llength $loads]}]
        set cy [expr {$sy / [llength $loads]}]
        set distance [microns [expr {abs($cx - $dx) + abs($cy - $dy)}]]
        set load_pins [lmap load $loads {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
        if {$distance >= $span} {
            set count [expr {int($distance / $span)}]
            # from the loads' end back to the driver, each repeater driving the one after it
            for {set i $count} {$i >= 1} {incr i -1} {
                set f [expr {double($i) / ($count + 1)}]
                set x [microns [expr {$dx + $f * ($cx - $dx)}]]
                set y [microns [expr {$dy + $f * ($cy - $dy)}]]
                incr serial
                insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -load_pins $load_pins \
                    -location [list $x $y] -buffer_name ${prefix}_$serial -net_name ${prefix}_net_$serial
                set load_pins [get_pins ${prefix}_$serial/A]
                incr repeaters
            }
            puts [format "repair_electrical: %s, %.0f um, %d repeaters" $name $distance $count]
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set stronger ""
        if {[regexp {^(sg13g2_.*)_(\d+)$} $master -> base drive]} {
            set sizes {}
            foreach lib [$db getLibs] {
                foreach m [$lib getMasters] {
                    if {[regexp "^${base}_(\\d+)\$" [$m getName] -> size] && $size >= 2 * $drive} {
                        lappend sizes $size
                    }
                }
            }
            if {[llength $sizes]} {
                set stronger ${base}_[lindex [lsort -integer $sizes] 0]
            }
        }
        if {$stronger ne "" && ![$inst isBlock] && [get_lib_cells -quiet */$stronger] ne ""} {
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$stronger] 0]
            incr resized
            puts [format "repair_electrical: %s, %.0f um, %s to %s" $name $distance $master $stronger]
        } else {
            incr serial
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -load_pins $load_pins \
                -location [list [microns $dx] [microns $dy]] -buffer_name ${prefix}_$serial -net_name ${prefix}_net_$serial
            incr repeaters
            puts [format "repair_electrical: %s, %.0f um, a buffer after %s" $name $distance $master]
        }
    }
    # fanout, unless the round's fanout step takes it (a limit of 0): this one counts
    # diodes as loads, as sign-off does not
    set twins 0
    foreach inst [expr {$fanout_limit > 0 ? [$block getInsts] : {}}] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set loads {}
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                lassign [$load getAvgXY] found lx ly
                lassign [$inst getLocation] ix iy
                lappend loads [list $load [expr {abs($lx - $ix) + abs($ly - $iy)}]]
            }
        }
        if {[llength $loads] <= $fanout_limit} {
            continue
        }
        # the farthest loads past the limit go to the twin
        set loads [lsort -real -index 1 $loads]
        incr twins
        set twin [odb::dbInst_create $block [$inst getMaster] ${prefix}_twin_$twins]
        $twin setLocation {*}[$inst getLocation]
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        set twin_net [odb::dbNet_create $block ${prefix}_twin_net_$twins]
        [$twin findITerm X] connect $twin_net
        foreach item [lrange $loads $fanout_limit end] {
            set load [lindex $item 0]
            $load disconnect
            $load connect $twin_net
        }
    }
    puts "repair_electrical: $repeaters repeaters, $resized drivers resized, $twins buffers twinned for fanout"
    return [expr {$repeaters + $resized + $twins}]
}

# A closing round's move of tile banks' capture registers under their output pins, on a
# routed top whose placer left them 1.4 to 2.3 mm away (the read takes 7.2 ns of the
# 8.47 ns period at the slow corner). capture_chains finds, for each register, the
# buffers strung between the bank's pin (or its pin buffer) and the register's D, which
# must come out before the router's incremental mode starts; it returns their names and
# the nets that survive them. place_bank_captures then sets the registers in up to four
# rows below the bank's halo, each as near its pin's x as the row allows, and each
# capture gate copy at the centre of its registers; detailed placement legalizes them.
proc capture_register {k b} {
    set inst [[ord::get_db_block] findInst "u_window_cutter/arbiter\\\[$k\\\].captured\\\[$b\\\]\$_DFF_P_"]
    if {$inst eq "NULL"} {
        error "capture register arbiter\[$k\].captured\[$b\] not found"
    }
    return $inst
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc capture_chains {banks} {
    set buffers {}
    set survivors {}
    foreach k $banks {
        for {set b 0} {$b < 64} {incr b} {
            set net [[[capture_register $k $b] findITerm D] getNet]
            set head ""
            while {1} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] ||
                        [string match *bank_output* [$driver getName]] || [llength [signal_loads $net]] != 1} {
                    break
                }
                lappend buffers [$driver getName]
                set net [[$driver findITerm A] getNet]
                set head [$net getName]
            }
            if {$head ne ""} {
                lappend survivors $head
            }
        }
    }
    puts "capture chains: [llength $buffers] buffers between banks $banks and their capture registers"
    return [list $buffers $survivors]
}

proc place_bank_captures {banks halo_um {row_height 3.78}} {
    set block [ord::get_db_block]
    set moved 0
    set gates {}
    foreach k $banks {
        set bank [$block findInst u_tile_bank$k/u_sram]
        set bank_box [$bank getBBox]
        set bank_bottom [microns [$bank_box yMin]]
        set x_low [microns [$bank_box xMin]]
        set x_high [microns [$bank_box xMax]]
        set items {}
        for {set b 0} {$b < 64} {incr b} {
            set pin_box [[$bank findITerm "A_DOUT\[$b\]"] getBBox]
            lappend items [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [capture_register $k $b]]
        }
        set items [lsort -real -index 0 $items]
        set rows {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set y [microns [$box yMin]]
            if {[microns [$box xMin]] <= $x_low && [microns [$box xMax]] >= $x_high &&
                    $y + $row_height <= $bank_bottom - $halo_um - $row_height} {
                lappend rows [list $y $row]
            }
        }
        set rows [lrange [lsort -real -decreasing -index 0 $rows] 0 3]
        if {[llength $rows] < 4} {
            error "place_bank_captures: tile bank $k has no four rows under its halo"
        }
        set width [microns [[[lindex $items 0 1] getMaster] getWidth]]
        set next [lrepeat 4 $x_low]
        foreach item $items {
            lassign $item pin_x inst
            set want [snap_down [expr {$pin_x - $width / 2}] 0.48]
            set choice -1
            for {set r 0} {$r < 4} {incr r} {
                if {[lindex $next $r] <= $want} {
                    set choice $r
                    break
                }
            }
            if {$choice < 0} {
                set choice 0
                for {set r 1} {$r < 4} {incr r} {
                    if {[lindex $next $r] < [lindex $next $choice]} {
                        set choice $r
                    }
                }
            }
            set x [expr {max($want, [lindex $next $choice])}]
            lassign [lindex $rows $choice] y row
            $inst setOrient [$row getOrient]
            $inst setLocation [dbu $x] [dbu $y]
            lset next $choice [snap_up [expr {$x + $width + 0.48}] 0.48]
            incr moved
            set clock_net [[$inst findITerm CLK] getNet]
            foreach iterm [$clock_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set gates [[$iterm getInst] getName] [$iterm getInst]
                }
            }
        }
    }
    # each gate copy to the centre of the registers that it clocks
    foreach gate [dict values $gates] {
        set sx 0.0
        set sy 0.0
        set n 0
        foreach load [signal_loads [[$gate findITerm GCLK] getNet]] {
            lassign [[$load getInst] getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr n
        }
        if {$n} {
            $gate setLocation [expr {int($sx / $n)}] [expr {int($sy / $n)}]
        }
    }
    puts "capture registers moved under banks $banks: $moved, with [dict size $gates] gate copies"
    return $moved
}

# Clock balance in a closing round, timed with sign-off's extraction. Three gaps are
# measured before any clock cell is added (clock_gaps), since OpenSTA drops a net's
# parasitics when one of its pins is moved: the first buffer added before core_clk's
# quarter 3 on run u seemed to delay it by 0.029 ns and the next ones by 0.103 ns each,
# the first having taken the east half's wire delay with it. Each gap is then closed by
# buffers of the tree's type (sg13g2_buf_16), one after another in front of a branch,
# each counted at the step that the chain's second and later buffers are measured to
# add, until what is left is within half of one buffer's delay; cells of one type keep
# the balance across corners, where delay cells would not.
#
#  - quarters: core_clk's four quarters are built alike (flow/profiler/clock.tcl) but
#    carry different loads. On run u the band's registers in quarter 1 read their clock
#    0.43 ns after those in quarter 3 on average at the slow corner (up to 0.78 ns on one
#    path, derated), and the window cutter's engines, which launch from capture registers
#    under one bank and capture beside their own lane's link, lost that on paths across
#    the band. Each early quarter gets buffers before its quarter buffer, which also
#    drives its lane's clock pin, so the lanes' pins move with their quarters.
#  - spine: the spine's registers (below the band, between lane1 and lane2) hang from a
#    branch of their own from core_clk's root, one level shorter than a quarter and with
#    short wires: on run u they were clocked about 0.9 ns before the band's, and port
#    skew read 0.910 ns against 0.5 ns at the lead input's registers. The branch gets
#    buffers at its input until the spine's mean meets the band's, quarters' buffers
#    counted.
#  - ctrl: ctrl_clk's registers exchange data with core_clk's in u_csr, at the spine's
#    end. On eco2 ctrl_clk reached u_csr 0.515 ns before core_clk at the slow corner and
#    0.328 ns at the fast one. Its root gets buffers at its port until its mean meets
#    core_clk's in u_csr, the spine's buffers counted.
proc clock_mean_arrival {clock pattern} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match $pattern [get_full_name $pin]]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {!$count} {
        error "no $clock register matches $pattern"
    }
    return [expr {$sum / $count}]
}

# the top's band and spine: {band_bottom spine_left spine_right core_left quarter_width}
proc clock_regions {} {
    set block [ord::get_db_block]
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lane"} {
            set box [$inst getBBox]
            lappend lanes [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    set lanes [lsort -real -index 0 $lanes]
    if {[llength $lanes] != 4} {
        error "clock regions: [llength $lanes] lanes found, 4 expected"
    }
    set core [$block getCoreArea]
    set core_left [microns [$core xMin]]
    return [list [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 2}]] \
        [lindex $lanes 1 1] [lindex $lanes 2 0] $core_left [expr {([microns [$core xMax]] - $core_left) / 4}]]
}

# core_clk's mean arrival at the top's own registers: the band's in each quarter (by x,
# as the tree groups them) and the spine's, with the counts. Returns
# {means counts spine_mean}.
proc core_clock_means {} {
    # on a placed level, wires are estimated again after each edit of the tree
    if {[info exists ::clock_estimate] && $::clock_estimate} {
        estimate_parasitics -placement
    }
    lassign [clock_regions] band_bottom spine_left spine_right core_left quarter_width
    set sums {0.0 0.0 0.0 0.0}
    set counts {0 0 0 0}
    set spine_sum 0.0
    set spine_count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[$inst isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [microns $x]
        set arrival [get_property $pin arrival_max_rise]
        if {[microns $y] >= $band_bottom} {
            set q [expr {min(3, max(0, int(($x - $core_left) / $quarter_width)))}]
            lset sums $q [expr {[lindex $sums $q] + $arrival}]
            lset counts $q [expr {[lindex $counts $q] + 1}]
        } elseif {$x > $spine_left && $x < $spine_right} {
            set spine_sum [expr {$spine_sum + $arrival}]
            incr spine_count
        }
    }
    set means {}
    foreach sum $sums count $counts q {0 1 2 3} {
        if {!$count} {
            error "clock balance: no band register in quarter $q"
        }
        lappend means [expr {$sum / $count}]
    }
    if {!$spine_count} {
        error "clock balance: no spine register"
    }
    return [list $means $counts [expr {$spine_sum / $spine_count}]]
}

# every gap at once, before any clock edit
proc clock_gaps {} {
    lassign [core_clock_means] means counts spine_mean
    set ctrl_gap [expr {[clock_mean_arrival core_clk u_csr/*] - [clock_mean_arrival ctrl_clk *]}]
    return [list $means $counts $spine_mean $ctrl_gap]
}

# a sg13g2_buf_16 in front of cell first's input A, at that pin; returns the buffer
proc clock_pad {first name} {
    set block [ord::get_db_block]
    set input [$first findITerm A]
    set net [$input getNet]
    set box [$input getBBox]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set pad [odb::dbInst_create $block $master $name]
    $pad setLocation [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create $block ${name}_net]
    $pad_net setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $pad_net
    $input connect $pad_net
    return $pad
}

# takes pad, the chain's first cell, out again; next is the cell that it drove
proc clock_unpad {pad next} {
    set input [$next findITerm A]
    set net [[$pad findITerm A] getNet]
    set pad_net [[$pad findITerm X] getNet]
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    $input connect $net
}

# Buffers in front of first until gap is closed to within half a buffer's delay. A
# buffer's delay is read as the rise of measure's mean (a command giving the mean
# arrival of the registers behind first) from the second buffer on: the first one moves
# a pin of the annotated net and so loses its wire. The second is put in to be measured
# and taken out again if one buffer is enough. Returns {count delay}.
proc next_pad_name {prefix serial_var} {
    upvar $serial_var serial
    while {[[ord::get_db_block] findInst ${prefix}_$serial] ne "NULL"} {
        incr serial
    }
    return ${prefix}_$serial
}

# The pads of a chain in front of cell first, nearest first: each a sg13g2_buf_16 whose
# name matches one of patterns and whose output drives only the next cell. Returns
# {pad delay} pairs, a pad's delay read as the arrival at the next cell's input less the
# arrival at its own, on the annotated nets before any edit.
proc pads_in_front {first patterns} {
    set found {}
    set next $first
    while {1} {
        set net [[$next findITerm A] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_buf_16" || [llength [$net getITerms]] != 2} {
            break
        }
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$driver getName]]} {
                set matched 1
            }
        }
        if {!$matched} {
            break
        }
        set delay [expr {[get_property [get_pins [$next getName]/A] arrival_max_rise] - \
            [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
        lappend found [list $driver $delay]
        set next $driver
    }
    return $found
}

# A gap below zero (the branch is late, after an earlier round's buffers) takes pads of
# the chain's own kind (removable) out from the front, each counted at its delay read
# before any edit, while more than half of the next one is left to take.
proc open_clock_gap {first gap removable} {
    set pads [pads_in_front $first $removable]
    set count 0
    set taken 0.0
    foreach item [lreverse $pads] {
        lassign $item pad delay
        if {-$gap - $taken <= $delay / 2} {
            break
        }
        # the pad's load: the next pad in, or first
        set load $first
        foreach iterm [[[$pad findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
            }
        }
        clock_unpad $pad $load
        set taken [expr {$taken + $delay}]
        incr count
    }
    return [list [expr {-$count}] [expr {-$taken}]]
}

proc close_clock_gap {first gap prefix limit measure {removable {}}} {
    if {$gap <= 0} {
        if {[llength $removable]} {
            return [open_clock_gap $first $gap $removable]
        }
        return {0 0.0}
    }
    set chain [list $first]
    set serial 0
    # two buffers, the step between them measured
    lappend chain [clock_pad [lindex $chain end] [next_pad_name $prefix serial]]
    set before [{*}$measure]
    lappend chain [clock_pad [lindex $chain end] [next_pad_name $prefix serial]]
    set after [{*}$measure]
    set step [expr {$after - $before}]
    if {$step <= 0} {
        error "clock balance: a buffer in front of [[lindex $chain 0] getName] did not delay it"
    }
    set count 2
    set mean $after
    # what the buffers have closed, counting the first at the measured step
    while {$count < $limit && $gap - $count * $step > $step / 2} {
        lappend chain [clock_pad [lindex $chain end] [next_pad_name $prefix serial]]
        set now [{*}$measure]
        incr count
        set step [expr {($now - $before) / ($count - 1)}]
    }
    # too many: out again from the front
    while {$count > 0 && $count * $step - $gap > $step / 2} {
        clock_unpad [lindex $chain end] [lindex $chain end-1]
        set chain [lrange $chain 0 end-1]
        incr count -1
    }
    return [list $count [expr {$count * $step}]]
}

# mean core_clk arrival of the band's registers in quarter q, or of the spine's
proc quarter_mean {q} {
    return [lindex [lindex [core_clock_means] 0] $q]
}
proc spine_mean {} {
    return [lindex [core_clock_means] 2]
}
proc ctrl_mean {} {
    return [clock_mean_arrival ctrl_clk *]
}

# each early quarter to the latest; returns each quarter's shift
proc balance_quarter_clocks {means counts {prefix core_clock_quarter_eco_pad} {limit 8}} {
    set block [ord::get_db_block]
    set latest [tcl::mathfunc::max {*}$means]
    set shifts {}
    set report {}
    foreach q {0 1 2 3} mean $means count $counts {
        set first [$block findInst core_clock_quarter$q]
        if {$first eq "NULL"} {
            error "clock balance: no core_clock_quarter$q"
        }
        lassign [close_clock_gap $first [expr {$latest - $mean}] ${prefix}_q$q $limit [list quarter_mean $q] \
            [list ${prefix}_q${q}_*]] pads delay
        lappend shifts $delay
        lappend report [format "%d (%.3f to %.3f ns)" $pads $mean [expr {$mean + $delay}]]
    }
    puts "quarter balance: buffers before quarters 0 to 3 at the slow corner: [join $report {, }]"
    return $shifts
}

# the spine's branch to the band's mean; returns the delay added
proc balance_spine_clock {means counts spine_mean quarter_shifts {prefix core_clock_spine_eco_pad} {limit 16}} {
    set block [ord::get_db_block]
    # The buffers go in front of the branch's second cell, at the band's lower edge. In
    # front of its feed they stood on the root's net, which the round then routed again.
    set feed [$block findInst core_clock_spine_quarter]
    if {$feed eq "NULL"} {
        error "clock balance: no core_clock_spine_quarter"
    }
    set sum 0.0
    set total 0
    foreach mean $means count $counts shift $quarter_shifts {
        set sum [expr {$sum + ($mean + $shift) * $count}]
        incr total $count
    }
    set band [expr {$sum / $total}]
    lassign [close_clock_gap $feed [expr {$band - $spine_mean}] $prefix $limit spine_mean [list ${prefix}_*]] pads delay
    puts [format "spine balance: %d buffers on the spine's branch, %.3f ns; the band's mean %.3f ns, the spine's %.3f to %.3f ns at the slow corner" \
        $pads $delay $band $spine_mean [expr {$spine_mean + $delay}]]
    return $delay
}

# ctrl_clk's root to core_clk's u_csr registers; returns the number of buffers
# the mean shift of core_clk's registers in u_csr, from each quarter's and the spine's
proc csr_core_shift {quarter_shifts spine_shift} {
    lassign [clock_regions] band_bottom spine_left spine_right core_left quarter_width
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {![string match u_csr/* [get_full_name $pin]]} {
            continue
        }
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        if {[microns $y] >= $band_bottom} {
            set q [expr {min(3, max(0, int(([microns $x] - $core_left) / $quarter_width)))}]
            set sum [expr {$sum + [lindex $quarter_shifts $q]}]
        } else {
            set sum [expr {$sum + $spine_shift}]
        }
        incr count
    }
    if {!$count} {
        error "clock balance: no core_clk register in u_csr"
    }
    return [expr {$sum / $count}]
}

proc balance_ctrl_clock {ctrl_gap core_shift {prefix ctrl_clock_eco_pad} {limit 16}} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm ctrl_clk] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "ctrl_clk's port drives [llength $loads] cells, not one root"
    }
    set gap [expr {$ctrl_gap + $core_shift}]
    # buffers go in front of the tree's root buffer, after any earlier pads; the tree's
    # own pads at the root (ctrl_clock_pad_*) can come out too
    set root [$block findInst ctrl_clock_root]
    if {$root eq "NULL"} {
        error "clock balance: no ctrl_clock_root"
    }
    lassign [close_clock_gap $root $gap $prefix $limit ctrl_mean \
        [list ${prefix}_* ctrl_clock_pad_*]] pads delay
    puts [format "ctrl_clk balance: %d buffers at its root, %.3f ns, against a gap of %.3f ns to core_clk's u_csr registers at the slow corner" \
        $pads $delay $gap]
    return $pads
}

# A cell over the fanout limit whose loads include a buffer with room below the limit
# gives that buffer its loads past the limit, the ones nearest to the buffer and within
# reach of it: no cell is added and only the two nets change. The placement repair splits
# a net for slew into the driver's eight loads and a buffer for the rest, so the driver
# drives nine (sign-off found 35 such input buffers of the tile FIFO on eco2). Cells with
# no such buffer get a twin, as in repair_electrical. Diodes are not counted, as sign-off
# does not count them: counted, they took a round on eco2 (run profiler_e5) to 53 cells,
# and loads moved 500 um to a drive-2 buffer left it at 991 fF. Clock nets are left to the
# tree. Returns the cells mended.
proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc rebalance_fanout {limit {prefix eco_fanout} {reach 60.0}} {
    set block [ord::get_db_block]
    set moved 0
    set twins 0
    set mended 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
                continue
            }
            set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] && ![is_diode [$load getInst]] ? $load : [continue]}}]
            set excess [expr {[llength $loads] - $limit}]
            if {$excess <= 0} {
                continue
            }
            # a buffer among the loads with room for the excess
            set helper ""
            foreach load $loads {
                set cell [$load getInst]
                if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                    continue
                }
                set helper_net [[$cell findITerm X] getNet]
                if {$helper_net eq "NULL"} {
                    continue
                }
                set room [expr {$limit - [llength [lmap l [$helper_net getITerms] {expr {[$l isInputSignal] && ![is_diode [$l getInst]] ? $l : [continue]}}]]}]
                if {$room < $excess} {
                    continue
                }
                # the loads that it would take lie within reach of it
                lassign [$cell getLocation] hx hy
                set near 0
                foreach other $loads {
                    if {[$other getInst] eq $cell} {
                        continue
                    }
                    lassign [$other getAvgXY] found lx ly
                    if {abs($lx - $hx) + abs($ly - $hy) <= [dbu $reach]} {
                        incr near
                    }
                }
                if {$near >= $excess} {
                    set helper $cell
                    break
                }
            }
            incr mended
            if {$helper ne ""} {
                lassign [$helper getLocation] hx hy
                set others {}
                foreach load $loads {
                    if {[$load getInst] eq $helper} {
                        continue
                    }
                    lassign [$load getAvgXY] found lx ly
                    lappend others [list $load [expr {abs($lx - $hx) + abs($ly - $hy)}]]
                }
                set helper_net [[$helper findITerm X] getNet]
                foreach item [lrange [lsort -real -index 1 $others] 0 [expr {$excess - 1}]] {
                    set load [lindex $item 0]
                    $load disconnect
                    $load connect $helper_net
                    incr moved
                }
                puts [format "rebalance_fanout: %s/%s, %d loads to %s" [$inst getName] [[$output getMTerm] getName] $excess [$helper getName]]
            } else {
                # a twin of the driver, from the same inputs, for the loads farthest from it
                incr twins
                set twin [odb::dbInst_create $block [$inst getMaster] ${prefix}_twin_$twins]
                $twin setLocation {*}[$inst getLocation]
                $twin setPlacementStatus PLACED
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                    }
                }
                set twin_net [odb::dbNet_create $block ${prefix}_twin_net_$twins]
                [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
                lassign [$inst getLocation] ix iy
                set by_distance {}
                foreach load $loads {
                    lassign [$load getAvgXY] found lx ly
                    lappend by_distance [list $load [expr {abs($lx - $ix) + abs($ly - $iy)}]]
                }
                foreach item [lrange [lsort -real -index 1 $by_distance] $limit end] {
                    set load [lindex $item 0]
                    $load disconnect
                    $load connect $twin_net
                }
                puts [format "rebalance_fanout: %s/%s, a twin for %d loads" [$inst getName] [[$output getMTerm] getName] $excess]
            }
        }
    }
    puts "rebalance_fanout: $mended cells over $limit loads, $moved loads moved to buffers, $twins twins"
    return $mended
}


# Useful skew on sign-off's extraction (eco.tcl, ECO_USEFUL_SKEW). Each setup miss's
# capturing cell, a register or a clock gate, takes a chain of sg13g2_buf_4 (the tree's
# leaf type) on its clock pin, long enough to give the miss margin more than it lacks,
# where what the cell and the cells behind a gate launch has the time to give. No
# register is pushed more than over (ns) past the latest core_clk register that no
# earlier round has shifted, so that skew stays within its target of 0.7 ns: on run vh
# that register stood at 2.662 ns in the round's session (late, slow, the flow's mode),
# and scripts/clock_tree.tcl read skew across both levels at 0.563 ns derated, before
# and after a round that shifted registers by up to 0.2 ns past it (run profiler_us).
# The hold repair that follows sees the new arrivals.
# The cells clocked through a clock gate's output (through the tree's buffers); for a
# register, the register itself.
proc skew_loads {inst} {
    if {![regexp {^sg13g2_(s?lgcp)_} [[$inst getMaster] getName]]} {
        return [list $inst]
    }
    set found {}
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_clock_cell $load]} {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } else {
                lappend found $load
            }
        }
    }
    return $found
}

# the worst setup slack of what a cell launches, over its outputs
proc launch_spare {inst} {
    set spare 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $spare} {
            set spare $slack
        }
    }
    return $spare
}

# the cell that drives pin pin_name of instance inst_name
proc pin_driver {inst_name pin_name} {
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [[$other getInst] getName]
        }
    }
    error "useful skew: nothing drives $inst_name/$pin_name"
}

# whether a register's clock pin comes through a buffer named prefix_*, anywhere on its
# clock path up through the tree's buffers and gates
proc skewed_clock {inst pin_name prefix} {
    for {set level 0} {$level < 16} {incr level} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return 0
        }
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        # the tool puts a new buffer in its load's module and numbers its name
        if {[string match ${prefix}_* [lindex [split [$driver getName] /] end]]} {
            return 1
        }
        if {![is_clock_cell $driver]} {
            return 0
        }
        set inst $driver
        set pin_name [expr {[regexp {^sg13g2_(s?lgcp)_} [[$driver getMaster] getName]] ? "CLK" : "A"}]
    }
    return 0
}

# an earlier round's chain in front of a cell's clock pin: {count delay}
proc skew_chain {name prefix} {
    set block [ord::get_db_block]
    set count 0
    set first ""
    set driver [pin_driver $name CLK]
    while {[string match ${prefix}_* [lindex [split $driver /] end]] &&
           [llength [[[[$block findInst $driver] findITerm X] getNet] getITerms]] == 2} {
        set first $driver
        incr count
        set driver [pin_driver $driver A]
    }
    if {!$count} {
        return {0 0.0}
    }
    return [list $count [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - \
        [get_property [get_pins $first/A] arrival_max_rise]}]]
}

# takes out the buffer that drives pin pin_name of instance inst_name, which drives
# nothing else, and joins the pin to the buffer's input net
proc unbuffer_pin {inst_name pin_name} {
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    set buffer [[ord::get_db_block] findInst [pin_driver $inst_name $pin_name]]
    if {[llength [$net getITerms]] != 2} {
        error "useful skew: the buffer in front of $inst_name/$pin_name drives more than that pin"
    }
    set input [[$buffer findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $iterm connect $input
}

# Returns the number of buffers added. margin: slack left above the miss; keep: slack
# left to what the shifted cells launch; over: how far past the latest unshifted
# register a cell may go; limit: the largest shift (ns).
# Only core_clk's captures are shifted, since the bound is read from core_clk's
# registers, and none whose worst path comes from a port: a port register's clock is
# held by sign-off's port skew (0.5 ns). On release 1.1's candidate (run R2) the two
# rounds gave sensor_clk's s_tile_tready register 1.30 ns of chain, past that limit
# (port skew 1.34 ns), and the hold repair that followed put two delay cells on the
# path from the s_tile_tvalid port into it (setup -0.635 ns).
proc useful_skew {{margin 0.05} {keep 0.15} {over 0.25} {limit 0.8} {spread 0.6} {prefix useful_skew}} {
    set block [ord::get_db_block]
    # the latest core_clk register that no earlier round shifted, and the earliest of all,
    # late arrivals
    set latest 0.0
    set earliest 1e9
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        # a lane's pin leads to its own tree, about 1 ns deep
        if {$arrival ne "" && $arrival < $earliest &&
                ![[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} {
            set earliest $arrival
        }
        if {$arrival eq "" || $arrival <= $latest} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[skewed_clock [sta::sta_to_db_inst $cell] [get_property $pin lib_pin_name] $prefix]} {
            continue
        }
        set latest $arrival
    }
    # No shifted register goes more than spread past the earliest either. Bounded by the
    # latest alone, R2's rounds took a cutter register to 0.734 ns past the earliest (late
    # derated), against 0.7 ns of skew across both levels; the lanes' registers stood
    # later than the top's earliest there.
    set bound [expr {min($latest + $over, $earliest + $spread)}]
    # the misses, read out first: any later query or edit invalidates the path objects
    set need {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint is_port]} {
            continue
        }
        set endpoint_clock [get_property $path endpoint_clock]
        if {$endpoint_clock eq "" || [get_name $endpoint_clock] ne "core_clk"} {
            continue
        }
        if {[get_property [get_property $path startpoint] is_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set short [expr {-[get_property $path slack] + $margin}]
        set name [$inst getName]
        if {![dict exists $need $name] || [dict get $need $name] < $short} {
            dict set need $name $short
        }
    }
    puts [format "useful skew: %d capturing cells; core_clk registers from %.3f ns, the latest unshifted at %.3f ns, none to go past %.3f ns" \
        [dict size $need] $earliest $latest $bound]
    # what each can take, on the arrivals before any edit
    set plan {}
    dict for {name short} $need {
        set inst [$block findInst $name]
        set clock_pin [get_pins -quiet $name/CLK]
        if {[llength $clock_pin] != 1} {
            puts "useful skew: $name has no CLK pin, left"
            continue
        }
        set spare 1e9
        set last 0.0
        foreach load [skew_loads $inst] {
            set spare [expr {min($spare, [launch_spare $load])}]
            set load_clock [get_pins -quiet [$load getName]/CLK]
            if {[llength $load_clock] == 1} {
                set last [expr {max($last, [get_property $load_clock arrival_max_rise])}]
            }
        }
        set room [expr {min($spare - $keep, $bound - $last, $limit)}]
        set shift [expr {min($short, $room)}]
        puts [format "useful skew: %s short %.3f, launches with %.3f spare, clocked %.3f before the bound: shift %.3f" \
            $name $short $spare [expr {$bound - $last}] $shift]
        # an earlier round's chain on the pin counts into the new one, which replaces it
        lassign [skew_chain $name $prefix] old old_delay
        if {$old} {
            set short [expr {$short + $old_delay}]
            set room [expr {$room + $old_delay}]
            set shift [expr {min($short, $room)}]
            puts [format "useful skew: %s has %d buffers of an earlier round (%.3f ns): shift %.3f within %.3f" \
                $name $old $old_delay $shift $room]
        }
        if {$shift - $old_delay >= 0.03 || ($old && $room > $old_delay)} {
            lappend plan [list $name $shift $room $old $old_delay]
        }
    }
    set serial 0
    set total 0
    foreach item $plan {
        lassign $item name shift room old old_delay
        set clock_pin [get_pins $name/CLK]
        lassign [[$block findInst $name] getLocation] x y
        set location [list [microns $x] [microns $y]]
        # The chain is planned from the buffers' delays at the slow corner, about 0.137 ns
        # for sg13g2_buf_4 (the tree's leaf type) and 0.101 ns for sg13g2_buf_1 (run
        # profiler_vs): the fewest buffers that reach the shift within the room, else the
        # most delay within it. It is then measured, and buffers come out from the pin's
        # end while it passes the room. A sg13g2_buf_4 drives the pin: legalized 49 um
        # from its register, a sg13g2_buf_1 there gave the clock pin 235 ps of slew at
        # the typical corner against sign-off's 150 ps (run profiler_rs5).
        set plan_delay 0.0
        set chain {0 0}
        # nothing fits where even one sg13g2_buf_4 passes the room
        set reached 0
        for {set big 1} {$big <= 6} {incr big} {
            for {set small 0} {$small <= 4} {incr small} {
                set sum [expr {$big * 0.137 + $small * 0.101}]
                if {$sum > $room} {
                    continue
                }
                set fits [expr {$sum >= $shift}]
                if {($fits && !$reached) ||
                    ($fits && $big + $small < [tcl::mathop::+ {*}$chain]) ||
                    (!$fits && !$reached && $sum > $plan_delay)} {
                    set chain [list $big $small]
                    set plan_delay $sum
                    set reached $fits
                }
            }
        }
        # a chain no longer than the earlier one leaves that in place
        if {$old && $plan_delay <= $old_delay + 0.005} {
            puts [format "useful skew: nothing longer than the %d buffers on %s/CLK within its room" $old $name]
            continue
        }
        for {set i 0} {$i < $old} {incr i} {
            unbuffer_pin $name CLK
        }
        set first ""
        set count 0
        # each buffer goes in at the pin, so the last one put in drives it
        foreach cell [concat [lrepeat [lindex $chain 1] sg13g2_buf_1] [lrepeat [lindex $chain 0] sg13g2_buf_4]] {
            incr serial
            incr count
            insert_buffer -buffer_cell $cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
                -location $location -buffer_name ${prefix}_$serial -net_name ${prefix}_net_$serial
            # the tool may number the name that it is given, so the buffer is found by its pin
            if {$first eq ""} {
                set first [pin_driver $name CLK]
            }
        }
        set delay 0.0
        while {$count > 0} {
            set delay [expr {[get_property $clock_pin arrival_max_rise] - [get_property [get_pins $first/A] arrival_max_rise]}]
            if {$delay <= $room} {
                break
            }
            puts [format "useful skew: %d buffers on %s/CLK give %.3f ns, past its room of %.3f; one out" $count $name $delay $room]
            unbuffer_pin $name CLK
            incr count -1
            set delay 0.0
        }
        puts [format "useful skew: %d buffers on %s/CLK, %.3f ns for %.3f" $count $name $delay $shift]
        incr total [expr {$count - $old}]
    }
    return $total
}
