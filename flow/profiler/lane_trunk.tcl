# The tree builder reaches each lane's clock pin through about fourteen buffers and
# delays the rest of the tree to match, so the lanes get a trunk of their own and the
# tree gives the delay back. Sourced after clock_trim.tcl, whose procedures it uses.

source $::env(FLOW_DIR)/procs.tcl
set ::trunk_cell sg13g2_buf_16
set trunk_spacing 800
set ::lane_derate 1.11
set block [ord::get_db_block]

# core_clk's top registers and memories, by their odb terminals, whose names escape
# brackets where the timer's do not
proc trunk_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "lane"} {
            dict set sinks [sta::sta_to_db_pin $pin] $pin
        }
    }
    foreach memory [get_cells -quiet -filter "ref_name=~RM_*"] {
        set pin [get_pins -quiet [get_full_name $memory]/A_CLK]
        if {[llength $pin] == 1 && "core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            dict set sinks [sta::sta_to_db_pin $pin] $pin
        }
    }
    return $sinks
}

# lane pins, sinks and the lanes' latest registers
proc trunk_report {stage} {
    set lane_late 0
    foreach lane [instances_of lane] {
        set arrival [trim_arrival [get_pins [$lane getName]/core_clk]]
        set lane_late [expr {max($lane_late, $arrival + $::lane_derate * [lane_insertion])}]
        puts [format "lane_trunk: %s, %s/core_clk at %.3f ns" $stage [$lane getName] $arrival]
    }
    set arrivals [dict map {name pin} [trunk_sinks] {trim_arrival $pin}]
    set times [lsort -real [dict values $arrivals]]
    puts [format "lane_trunk: %s, %d sinks at %.3f ns, 97%% by %.3f ns, last %.3f ns; lanes' registers by %.3f ns" \
        $stage [llength $times] [lindex $times 0] [lindex $times [expr {int(0.97 * ([llength $times] - 1))}]] \
        [lindex $times end] $lane_late]
    return [list $lane_late $arrivals]
}

lassign [trunk_report before] lane_late_before arrivals_before

# the route of each lane: down from the port to the row above the lanes, then along it
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set top_y [expr {[microns [[$block getCoreArea] yMax]] - 5.0}]
set row_y 0
set pin_buffers {}
foreach lane [instances_of lane] {
    set driver [trim_driver [[$lane findITerm core_clk] getNet]]
    if {$driver eq "NULL" || ![is_clock_cell [$driver getInst]]} {
        error "lane_trunk: [$lane getName]/core_clk has no buffer beside it"
    }
    dict set pin_buffers [$lane getName] [$driver getInst]
    set row_y [expr {max($row_y, [lindex [trim_location [$driver getInst]] 1])}]
}

# the point a distance along the route from (x, top) down to the row, then to target_x
proc route_point {distance x top row target_x} {
    if {$distance <= $top - $row} {
        return [list $x [expr {$top - $distance}]]
    }
    set side [expr {$target_x < $x ? -1 : 1}]
    return [list [expr {$x + $side * ($distance - $top + $row)}] $row]
}

# stops at whole spacings, shared where routes coincide
set stops {}
set lengths {}
dict for {name buffer} $pin_buffers {
    set x [lindex [trim_location $buffer] 0]
    set length [expr {$top_y - $row_y + abs($x - $port_x)}]
    set points {}
    for {set distance $trunk_spacing} {$distance < $length - $trunk_spacing / 4.0} {set distance [expr {$distance + $trunk_spacing}]} {
        lappend points [route_point $distance $port_x $top_y $row_y $x]
    }
    dict set stops $name $points
    dict set lengths $name $length
}

# The nearer lanes get as many more stops along their own tails as the farthest has,
# so that every lane pin is 0.1 ns or so from the others rather than 0.3.
set most [tcl::mathfunc::max {*}[lmap points [dict values $stops] {llength $points}]]
dict for {name points} $stops {
    set length [dict get $lengths $name]
    set missing [expr {$most - [llength $points]}]
    set last [expr {[llength $points] * $trunk_spacing}]
    set x [lindex [trim_location [dict get $pin_buffers $name]] 0]
    for {set extra 1} {$extra <= $missing} {incr extra} {
        set distance [expr {$last + $extra * ($length - $last) / ($missing + 1)}]
        lappend points [concat [route_point $distance $port_x $top_y $row_y $x] $name]
    }
    dict set stops $name $points
}

# buffers and nets
set ::trunk_added {}
proc trunk_buffer {x y input} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::trunk_cell]
    set serial [expr {[llength $::trunk_added] + 1}]
    set buffer [odb::dbInst_create $block $master lane_trunk_$serial]
    $buffer setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block lane_trunk_net_$serial]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    lappend ::trunk_added [$buffer getName]
    return $output
}

# The constraints drive the port with a buf_2, which took 0.17 ns into the port net's
# 300 um to the tree's root; the tree gets a buffer of its own beside the port.
set port_net [[$block findBTerm core_clk] getNet]
set tree_loads [$port_net getITerms]
set tree_net [trunk_buffer $port_x $top_y $port_net]
foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $tree_net
}

# the trunk, stop by stop, ending at each lane's pin buffer
set root [trunk_buffer $port_x $top_y $port_net]
set built {}
set former_nets {}
dict for {name points} $stops {
    set feed $root
    foreach point $points {
        set key [concat [format "%.0f %.0f" {*}[lrange $point 0 1]] [lrange $point 2 end]]
        if {![dict exists $built $key]} {
            dict set built $key [trunk_buffer {*}[lrange $point 0 1] $feed]
        }
        set feed [dict get $built $key]
    }
    set input [[dict get $pin_buffers $name] findITerm A]
    lappend former_nets [$input getNet]
    $input disconnect
    $input connect $feed
}

# supplies and legal sites
global_connect
detailed_placement
puts "lane_trunk: [llength $::trunk_added] buffers in the trunk, [dict size $stops] lanes, stops every $trunk_spacing um"

# Buffers come out by odb, not remove_buffers, which looks cells up by name: a name it
# missed in the hierarchy left it with no argument, and it stripped the whole tree.
proc bypass {name} {
    set buffer [[ord::get_db_block] findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

# branches that only fed the lanes, from the pin's side up
set removed {}
foreach net $former_nets {
    while {$net ne "NULL"} {
        set driver [trim_driver $net]
        if {[llength [loads_of $net]] || $driver eq "NULL" || ![is_clock_cell [$driver getInst]]} {
            break
        }
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        lappend removed [$buffer getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
}
puts "lane_trunk: [llength $removed] buffers left without loads removed"
estimate_parasitics -placement

# delay chains
# A chain is a run of the tree builder's delay buffers, each the only load of the one
# before. Chains are shortened from the root down, at most one on any path a round.
# First every sink gets back the offset from the lanes' registers that it had before
# the trunk, by as many buffers as the sink below with the least to lose can spare;
# then sinks later than the lanes' registers lose what the earliest sink beside them
# can spare above the window.
proc is_delay_buffer {inst} {
    return [string match *delaybuf_* [$inst getName]]
}

proc single_load {inst} {
    set loads [loads_of [[$inst findITerm X] getNet]]
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}

# the sinks below a net, and the delay buffers passed on the way
proc cone {net sinks} {
    set found {}
    set passed {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $sinks $iterm]} {
                lappend found $iterm
            } elseif {[is_clock_cell $inst]} {
                if {[is_delay_buffer $inst]} {
                    lappend passed [$inst getName]
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $found $passed]
}

lassign [trunk_report "after the trunk"] lane_late
set targets [dict map {name arrival} $arrivals_before {expr {$arrival - $lane_late_before + $lane_late}}]
set shortened 0
foreach phase {offset window} {
    if {$phase eq "window"} {
        lassign [trunk_report "with the offsets back"] lane_late
        set floor [expr {$lane_late - $::trim_window}]
    }
    for {set round 0} {$round < 8} {incr round} {
        set sinks [trunk_sinks]
        set chains {}
        foreach inst [$block getInsts] {
            if {![is_delay_buffer $inst]} {
                continue
            }
            set before [trim_driver [[$inst findITerm A] getNet]]
            if {$before ne "NULL" && [is_delay_buffer [$before getInst]] && [single_load [$before getInst]] eq $inst} {
                continue
            }
            set chain [list $inst]
            while {[set next [single_load [lindex $chain end]]] ne "NULL" && [is_delay_buffer $next]} {
                lappend chain $next
            }
            lappend chains [list [trim_arrival [get_pins [$inst getName]/A]] $chain]
        }

        set skipped {}
        set removals {}
        foreach entry [lsort -real -index 0 $chains] {
            lassign $entry start chain
            if {[dict exists $skipped [[lindex $chain 0] getName]]} {
                continue
            }
            lassign [cone [[[lindex $chain end] findITerm X] getNet] $sinks] found passed
            if {![llength $found]} {
                continue
            }
            set step [expr {([trim_arrival [get_pins [[lindex $chain end] getName]/X]] - $start) / [llength $chain]}]
            set times [lmap iterm $found {trim_arrival [dict get $sinks $iterm]}]
            if {$phase eq "offset"} {
                set spare [tcl::mathfunc::min {*}[lmap iterm $found time $times {expr {$time - [dict get $targets $iterm]}}]]
                set count [expr {min([llength $chain], round($spare / $step))}]
            } else {
                set excess [expr {[tcl::mathfunc::max {*}$times] - $lane_late}]
                set room [expr {[tcl::mathfunc::min {*}$times] - $floor}]
                set count [expr {min([llength $chain], int(ceil($excess / $step)), int(floor($room / $step)))}]
            }
            if {$count <= 0} {
                continue
            }
            foreach name $passed {
                dict set skipped $name 1
            }
            # the buffers kept stay spread along the chain's wire
            set kept [expr {[llength $chain] - $count}]
            set keep {}
            for {set index 0} {$index < $kept} {incr index} {
                dict set keep [expr {int(($index + 0.5) * [llength $chain] / $kept)}] 1
            }
            for {set index 0} {$index < [llength $chain]} {incr index} {
                if {![dict exists $keep $index]} {
                    lappend removals [[lindex $chain $index] getName]
                }
            }
        }
        if {![llength $removals]} {
            break
        }
        foreach name $removals {
            bypass $name
        }
        estimate_parasitics -placement
        lappend removed {*}$removals
        incr shortened [llength $removals]
        puts "lane_trunk: $phase round $round, [llength $removals] delay buffers removed"
    }
}

# ctrl_clk was delayed to meet core_clk's registers in u_csr, and follows them back
set crossing_times {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match u_csr/* [get_full_name $pin]]} {
        lappend crossing_times [trim_arrival $pin]
    }
}
set core_mean [expr {[::tcl::mathop::+ {*}$crossing_times] / double([llength $crossing_times])}]
set ctrl_removed 0
while {1} {
    set gap [expr {[mean_arrival ctrl_clk] - $core_mean}]
    # the longest delay cell that does not overshoot
    set choice ""
    set choice_delay 0
    foreach inst [$block getInsts] {
        if {![string match ctrl_clock_delay_* [$inst getName]]} {
            continue
        }
        set delay [expr {[trim_arrival [get_pins [$inst getName]/X]] - [trim_arrival [get_pins [$inst getName]/A]]}]
        if {$delay < $gap + 0.05 && $delay > $choice_delay} {
            set choice [$inst getName]
            set choice_delay $delay
        }
    }
    if {$choice eq ""} {
        break
    }
    bypass $choice
    estimate_parasitics -placement
    lappend removed $choice
    incr ctrl_removed
}
puts [format "lane_trunk: ctrl_clk registers at %.3f ns against %.3f ns, %d delay cells removed" \
    [mean_arrival ctrl_clk] $core_mean $ctrl_removed]

trunk_report after
puts "lane_trunk: [llength $::trunk_added] buffers added, [llength $removed] removed ($shortened from delay chains)"
