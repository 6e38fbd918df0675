# The global placer leaves the sensor side of the tile FIFO (the tile input, the write
# pointer, the synchronizers, the sensor reset and the ports' buffers) in the empty north-east corner of the
# band, 2.6 mm from the pins and the fixed storage that they drive, since little else
# ties them anywhere. They are moved over the storage before the chains are stitched,
# and detailed placement legalizes them there.
set block [ord::get_db_block]
set fifo_box {}
foreach inst [$block getInsts] {
    if {[string match {u_tile_fifo/entry*word*} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        set box [$inst getBBox]
        if {![llength $fifo_box]} {
            set fifo_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $fifo_box x0 y0 x1 y1
        set fifo_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
if {![llength $fifo_box]} {
    error "no fixed tile FIFO storage found"
}
lassign $fifo_box x0 y0 x1 y1
set reach [expr {50 * [$block getDbUnitsPerMicron]}]

# the height-map ports' own buffers go with them
set port_cells {}
foreach port [$block getBTerms] {
    if {![string match s_tile_* [$port getName]] && ![string match sensor_* [$port getName]]} {
        continue
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        dict set port_cells [[$iterm getInst] getName] 1
    }
}

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {![string match u_tile_fifo/* $name] && ![string match u_tile_input/* $name] && \
            ![string match u_sensor_reset/* $name] && ![string match u_sensor_request* $name] && \
            ![dict exists $port_cells $name]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x < $x0 - $reach || $x > $x1 + $reach || $y < $y0 - $reach || $y > $y1 + $reach} {
        lappend moved $inst
    }
}

# The placer keeps them together in that corner, so the group is moved whole, its centre
# to the middle of the storage's north half under the pins, and keeps its own shape.
set count [llength $moved]
set sum_x 0.0
set sum_y 0.0
foreach inst $moved {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
if {$count} {
    set shift_x [expr {($x0 + $x1) / 2.0 - $sum_x / $count}]
    set shift_y [expr {$y1 - ($y1 - $y0) / 4.0 - $sum_y / $count}]
    foreach inst $moved {
        lassign [$inst getLocation] x y
        set x [expr {min(max($x + $shift_x, $x0), $x1)}]
        set y [expr {min(max($y + $shift_y, $y0), $y1)}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
    }
}
puts "tile FIFO: $count cells of its sensor side moved over the storage"

# ENGINE_ANCHOR=1: each window cutter engine's flight registers (permit, row start) and
# launch registers with their clock gates go to the centre of the engine's own control
# registers. They are there to give each flight across the band a cycle of its own, but
# the placer pulls them beside the banks' arbiters (run v: every engine's launch
# registers at x = 4,490 to 5,390 um), so the engine's send decision, from its word
# index, crossed the band into their gates and D pins (run vh: -0.376 ns on 52 ends).
# Off: moved after global placement on run v's floorplan (trial w), the 84 cells of each
# engine left its send logic where the placer had put it, by the arbiters; the placement
# repair then read -2.91 ns (TNS -42.14 ns; run v -0.52 ns) with engine 0's row start at
# -1.76 ns after it, and HPWL rose 14%. Fixing them before global placement, so that the
# placer pulls the send logic along, has not been tried.
if {[info exists ::env(ENGINE_ANCHOR)] && $::env(ENGINE_ANCHOR)} {
    set anchored 0
    for {set e 0} {$e < 4} {incr e} {
        # the database keeps the netlist's escaped brackets in instance names
        set prefix "u_window_cutter/engine\\\[$e\\\]."
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        set flights {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[string range $name 0 [expr {[string length $prefix] - 1}]] ne $prefix} {
                continue
            }
            set rest [string range $name [string length $prefix] end]
            if {[regexp {^(launch|permit|row_start)} $rest]} {
                lappend flights $inst
            } elseif {[string match {*_DFF*} $rest] && ![regexp {^(landing|entry|pushed)} $rest]} {
                lassign [$inst getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {!$count || ![llength $flights]} {
            error "engine anchor: engine $e has $count control registers and [llength $flights] flight cells"
        }
        set cx [expr {int($sum_x / $count)}]
        set cy [expr {int($sum_y / $count)}]
        foreach inst $flights {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setLocation $cx $cy
                incr anchored
            }
        }
        set unit [$block getDbUnitsPerMicron]
        puts [format "engine anchor: engine %d, %d flight cells to (%.1f, %.1f) um" $e [llength $flights] \
            [expr {double($cx) / $unit}] [expr {double($cy) / $unit}]]
    }
}

# Each engine's grant chain (grant_landed, arriving and word_landed, four registers each)
# takes the arbiters' grants and tells the engine when its words land, so it belongs with
# the engine's own registers. The placer weighs the flight into it as much as the logic
# behind it and can leave it by the arbiter: placed from the RTL of commit 70ead7a,
# engine 1's grant_landed[2] stood at x 5,522 um, 3.8 mm from the engine's registers, and
# its path through the engine's grant test into the reserved count read -2.39 ns after
# the tree. A chain register more than 100 um from the median of the engine's other
# registers goes to that median, and detailed placement legalizes it there.
set reach [expr {100 * [$block getDbUnitsPerMicron]}]
for {set e 0} {$e < 4} {incr e} {
    # the database keeps the netlist's escaped brackets in instance names
    set prefix "u_window_cutter/engine\\\[$e\\\]."
    set xs {}
    set ys {}
    set chain {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string range $name 0 [expr {[string length $prefix] - 1}]] ne $prefix || ![string match {*_DFF*} $name]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[regexp {^(grant_landed|arriving|word_landed)\\\[} [string range $name [string length $prefix] end]]} {
            lappend chain $inst
        } else {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $chain] != 12 || ![llength $xs]} {
        error "grant chain: engine $e has [llength $chain] chain registers and [llength $xs] others"
    }
    set mx [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set my [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set moved 0
    foreach inst $chain {
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] eq "PLACED" && abs($x - $mx) + abs($y - $my) > $reach} {
            $inst setLocation $mx $my
            incr moved
        }
    }
    set unit [$block getDbUnitsPerMicron]
    puts [format "grant chain: engine %d, %d of 12 registers moved to (%.1f, %.1f) um" $e $moved \
        [expr {double($mx) / $unit}] [expr {double($my) / $unit}]]
}

# A flight's launch register belongs with the logic that drives it, as its flight has the
# cycle to itself: each engine's permit, row start and launch addresses (with the launch
# addresses' clock gates) and each arbiter's grants go to the cell that drives their D or
# GATE input when they stand more than 100 um from it. Moved without its gate, a launch
# address's gate copies read -3.08 ns at their enables after the tree.
# Left to the placer, 137 of the engines' 176 launch registers stood further than 200 um
# from that cell (run profiler_tb2), and engine 0's for bank 3, by arbiter 3, read
# -2.934 ns on the routed top of run R3. A trial (LAUNCH_ANCHOR=1), off by default: with
# the registers alone moved the placement repair ended at +0.051 ns (run profiler_tb3,
# against -1.14 ns), but the tree's repair stood at -1.80 ns at clock-gate enables when it
# was stopped, and the run with the gates moved as well (profiler_tb4) was not finished.
set launch_moved 0
set launch_count 0
foreach inst [expr {[info exists ::env(LAUNCH_ANCHOR)] && $::env(LAUNCH_ANCHOR) ? [$block getInsts] : {}}] {
    set name [$inst getName]
    # a launch address's clock gate goes with its enable's logic too
    if {[regexp {^u_window_cutter/engine\\\[\d\\\]\.launch\\\[\d\\\]\.u_gate/} $name] &&
            [$inst findITerm GATE] ne "NULL"} {
        set pin GATE
    } elseif {[regexp {^u_window_cutter/(engine\\\[\d\\\]\.(permit|row_start|launch)|arbiter\\\[\d\\\]\.granted)} $name] &&
            [string match {*_DFF*} $name]} {
        set pin D
    } else {
        continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    incr launch_count
    set data [$inst findITerm $pin]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        continue
    }
    set driver ""
    foreach iterm [[$data getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    if {abs($x - $dx) + abs($y - $dy) > $reach} {
        $inst setLocation $dx $dy
        incr launch_moved
    }
}
puts "launch registers: $launch_moved of $launch_count moved to the cells that drive them"

source $::env(FLOW_DIR)/post_global_place.tcl
