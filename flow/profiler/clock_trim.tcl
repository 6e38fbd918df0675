# The top's clock tree after the tree builder, ahead of timing repair (sourced by
# post_cts.tcl). The tree builder leaves four things that the plan does not allow:
#  - leaf wires of several hundred um, with up to 0.9 ns of slew at registers;
#  - each lane's clock pin hangs at the end of a wire of 500 to 1,700 um from a
#    buffer in the band (0.9 ns of slew at the pin);
#  - its top registers spread over about 1 ns at the slow corner, with the earliest
#    leaf nets 0.5 ns ahead of the lanes' registers;
#  - a tile bank is clocked up to 0.7 ns after the registers that capture its output;
#  - ctrl_clk, a small tree from its own port, reaches its registers about 3.3 ns
#    before core_clk reaches the registers that it exchanges data with.
# Buffers are inserted one leaf net at a time (the tree builder ignores pin latencies),
# and arrivals are read at the slow corner, late, with the flow's estimate of the tree.

# hook scripts are sourced inside a procedure, so what the procedures share is global
set ::trim_cell sg13g2_buf_4
set lane_cell sg13g2_buf_16
# the widest spread that the trim leaves among a clock's sinks, lanes' registers included
set ::trim_window 0.55
set ::trim_rounds 6

# A trim buffer drives every pin of a leaf net. On a leaf net wider than 150 um (half
# perimeter of its pins) a buf_4 left the lead FIFO's registers with 232 ps of clock
# transition at the typical corner (limit 150); such nets get a buf_8.
proc trim_cell_for {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [trim_location [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
        lappend xs $x
        lappend ys $y
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$spread > 150 ? "sg13g2_buf_8" : $::trim_cell}]
}

proc trim_db_net {pin} {
    return [sta::sta_to_db_net [get_nets -of_objects $pin]]
}

proc trim_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "clock_trim: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc trim_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc trim_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# the lanes' own insertion from their slow Liberty view (max_clock_tree_path, rise)
proc lane_insertion {} {
    set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) */lane_slow.lib]
    if {$view eq ""} {
        error "clock_trim: no lane_slow.lib in SLOW_LIB_FILES"
    }
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
            $text -> value]} {
        error "clock_trim: no max_clock_tree_path in $view"
    }
    return $value
}

# 1. wires that the tree builder left long, 0.4 to 0.9 ns of slew on leaf nets of five
# to seven registers spread along the band, are buffered first
repair_clock_nets -max_wire_length 450
estimate_parasitics -placement

# 2. a buffer beside each lane's clock pin, and one halfway along a longer wire
set block [ord::get_db_block]
set lane_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lane"} {
        continue
    }
    set iterm [$inst findITerm core_clk]
    lappend lane_pins [get_pins [$inst getName]/core_clk]
    set net [$iterm getNet]
    set driver [trim_driver $net]
    if {$driver eq "NULL"} {
        error "clock_trim: [$inst getName]/core_clk has no driver"
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set pin_y [expr {[$pin_box yMax] / [[ord::get_db_block] getDbUnitsPerMicron] + 6.0}]
    lassign [trim_location [$driver getInst]] driver_x driver_y
    set reach [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
    set name [$inst getName]
    insert_buffer -buffer_cell $lane_cell -net [$net getName] -load_pins [list $name/core_clk] \
        -location [list $pin_x $pin_y] -buffer_name ${name}_clock_pin -net_name ${name}_clock_pin_net
    set placed 1
    set pin_buffer [[trim_driver [$iterm getNet]] getInst]
    if {$reach > 600} {
        set middle_x [expr {($pin_x + $driver_x) / 2}]
        set middle_y [expr {($pin_y + $driver_y) / 2}]
        insert_buffer -buffer_cell $lane_cell -net [$net getName] -load_pins [get_pins -of_objects [get_cells [$pin_buffer getName]] -filter "direction==input"] \
            -location [list $middle_x $middle_y] -buffer_name ${name}_clock_mid -net_name ${name}_clock_mid_net
        incr placed
    }
    puts [format "clock_trim: %s/core_clk was %.0f um from its driver; %d buffer(s) placed" $name $reach $placed]
}
estimate_parasitics -placement

# leaf nets of a clock: nets that drive its register or memory clock pins, with their pins
proc trim_leaf_nets {clock} {
    set leaves {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "lane"} {
            continue
        }
        set net [trim_db_net $pin]
        if {$net eq "NULL"} {
            continue
        }
        dict lappend leaves [$net getName] $pin
    }
    return $leaves
}

# 3. early leaf nets get a buffer in front of all their loads, a round at a time
# The ceiling is the later of the lanes' registers and the 97th percentile of the
# clock's own sinks: the last few late leaf nets are not worth a buffer on every other.
proc trim_clock {clock extra_late} {
    set inserted 0
    for {set round 0} {$round < $::trim_rounds} {incr round} {
        set leaves [trim_leaf_nets $clock]
        set times {}
        dict for {name pins} $leaves {
            foreach pin $pins {
                lappend times [trim_arrival $pin]
            }
        }
        set times [lsort -real $times]
        set earliest [lindex $times 0]
        set latest [expr {max($extra_late, [lindex $times [expr {int(0.97 * ([llength $times] - 1))}]])}]
        set floor [expr {$latest - $::trim_window}]
        puts [format "clock_trim: %s round %d, sinks %.3f to %.3f ns, ceiling %.3f ns, floor %.3f ns" \
            $clock $round $earliest [lindex $times end] $latest $floor]
        set padded 0
        dict for {name pins} $leaves {
            set times [lmap pin $pins {trim_arrival $pin}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            # a buffer adds about 0.1 ns; a net is padded only while it stays under the latest
            if {$low >= $floor || $high + 0.15 > $latest} {
                continue
            }
            set net [[ord::get_db_block] findNet $name]
            set driver [trim_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            incr ::trim_serial
            insert_buffer -buffer_cell [trim_cell_for $pins] -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
                -location [trim_location [$driver getInst]] \
                -buffer_name clock_trim_$::trim_serial -net_name clock_trim_net_$::trim_serial
            incr padded
        }
        incr inserted $padded
        estimate_parasitics -placement
        if {!$padded} {
            break
        }
    }
    puts "clock_trim: $clock, $inserted buffers inserted"
}

set ::trim_serial 0
# the lanes' registers count as core_clk sinks, late by their own insertion
set lane_late 0
set derate 1.11
foreach pin $lane_pins {
    set lane_late [expr {max($lane_late, [trim_arrival $pin] + $derate * [lane_insertion])}]
}
puts [format "clock_trim: lanes' registers latest at about %.3f ns" $lane_late]
trim_clock core_clk $lane_late
trim_clock sensor_clk 0

# 3b. A tile bank's read takes about 7.2 ns of the 8.47 ns period at the slow corner,
# and the tree clocks a bank up to 0.7 ns after the registers that capture its output.
# Those registers' leaf nets are padded until they are clocked no earlier than the bank.
set capture_padded 0
foreach memory [get_cells -filter "ref_name=~RM_*"] {
    # the port's clock; the BIST clock is tied off
    set memory_clock [get_pins -quiet [get_full_name $memory]/A_CLK]
    if {[llength $memory_clock] != 1} {
        error "clock_trim: [get_full_name $memory] has no A_CLK pin"
    }
    # registers behind each output, through buffers only
    set captures {}
    set pending {}
    foreach iterm [[sta::sta_to_db_inst $memory] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[$inst findITerm CLK] ne "NULL" && ![string match *lgcp* $master]} {
                set clock_pin [get_pins -quiet "[$inst getName]/CLK"]
                if {$clock_pin eq ""} {
                    error "clock_trim: no clock pin found for [$inst getName]"
                }
                lappend captures $clock_pin
            }
        }
    }
    for {set round 0} {$round < 8} {incr round} {
        set target [trim_arrival $memory_clock]
        set groups {}
        foreach pin $captures {
            if {[trim_arrival $pin] < $target} {
                dict lappend groups [[trim_db_net $pin] getName] $pin
            }
        }
        if {![dict size $groups]} {
            break
        }
        dict for {name pins} $groups {
            set driver [trim_driver [[ord::get_db_block] findNet $name]]
            incr ::trim_serial
            insert_buffer -buffer_cell [trim_cell_for $pins] -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
                -location [trim_location [$driver getInst]] \
                -buffer_name clock_trim_$::trim_serial -net_name clock_trim_net_$::trim_serial
            incr capture_padded
        }
        estimate_parasitics -placement
    }
}
puts "clock_trim: $capture_padded buffers in front of registers that capture a tile bank's output"

# 4. ctrl_clk delayed at its root until its registers meet core_clk's mean there
proc mean_arrival {clock} {
    set times [lmap pin [all_registers -clock $clock -clock_pins] {trim_arrival $pin}]
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
}
set crossing_times {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match u_csr/* [get_full_name $pin]]} {
        lappend crossing_times [trim_arrival $pin]
    }
}
if {![llength $crossing_times]} {
    error "clock_trim: no core_clk register in u_csr"
}
set core_mean [expr {[::tcl::mathop::+ {*}$crossing_times] / double([llength $crossing_times])}]
set ctrl_port [sta::sta_to_db_port [get_ports ctrl_clk]]
set chain 0
for {set step 0} {$step < 60} {incr step} {
    set ctrl_mean [mean_arrival ctrl_clk]
    set gap [expr {$core_mean - $ctrl_mean}]
    if {$step == 0} {
        puts [format "clock_trim: ctrl_clk registers at %.3f ns, core_clk's in u_csr at %.3f ns" $ctrl_mean $core_mean]
    }
    if {$gap < 0.1} {
        break
    }
    # the root net is the port's; each new buffer goes between it and the tree
    set root [[$block findBTerm ctrl_clk] getNet]
    set root_net [get_nets [$root getName]]
    set loads [get_pins -of_objects $root_net -filter "direction==input"]
    set first [lindex [$root getITerms] 0]
    incr chain
    insert_buffer -buffer_cell [expr {$gap > 0.3 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}] -net $root_net \
        -load_pins $loads -location [trim_location [$first getInst]] \
        -buffer_name ctrl_clock_delay_$chain -net_name ctrl_clock_delay_net_$chain
    estimate_parasitics -placement
}
puts [format "clock_trim: ctrl_clk delayed by %d cells, registers at %.3f ns against %.3f ns" \
    $chain [mean_arrival ctrl_clk] $core_mean]

