# core_clk runs from its port at the north band's centre along a spine: a repeater each
# way, a buffer over each half of the strip, then one over each quarter, above its lane.
# A quarter's buffer drives its lane's clock pin and the tree of the top's registers in
# that quarter, whose three levels and leaf match the lane's own tree below its pin.
set block [ord::get_db_block]
set core_net [[$block findBTerm core_clk] getNet]
set leaves [clock_leaves $core_net core_clock]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set quarter_width [expr {([microns [$core xMax]] - $core_left) / 4}]
proc quarter_of {x} {
    return [expr {min(3, max(0, int(($x - $::core_left) / $::quarter_width)))}]
}

# The leaves below the band stand in the spine between lane1 and lane2 (the lead input,
# the CSRs, the dispatcher and the result collector). They get a subtree of their own,
# two levels and a top buffer in the band at the spine's mouth, which joins the tree of
# the root at the depth of a quarter's third level (below). Grouped
# with their quarter's band leaves, a third-level buffer took the centre of both and
# stood 170 um down the spine: its input net, which enters the spine on Metal4 and above
# beside the south pins' Metal4 columns, read 0.765 ns of transition on run g, and was
# routed round the band (1.38 pF, 2.8 ns late at the slow corner) once the capture
# registers had moved (run j).
# the band's lower edge and the spine's sides, from the four lanes (procs.tcl)
lassign [clock_regions] band_bottom spine_left spine_right
set band_leaves {}
set spine_leaves {}
foreach leaf $leaves {
    lassign $leaf iterm x y
    if {$y >= $band_bottom} {
        lappend band_leaves $leaf
    } elseif {$x > $spine_left && $x < $spine_right} {
        lappend spine_leaves $leaf
    } else {
        error "clock_build: a core_clk leaf at ($x, $y) is below the band outside the spine"
    }
}
set spine_x [expr {($spine_left + $spine_right) / 2}]
lassign [grow_levels $spine_leaves core_clock_spine 2 8] spine_tops spine_depth
if {$spine_depth != 2} {
    error "clock_build: the spine's subtree took $spine_depth levels, 2 expected"
}
set spine_top [drive_items $spine_tops sg13g2_buf_16 core_clock_spine_top [list $spine_x [expr {$band_bottom + 15.0}]]]
puts "clock_build: core_clk spine, [llength $spine_leaves] leaves, [llength $spine_tops] tops under its mouth at x $spine_x um"

set quarters {}
foreach quarter {0 1 2 3} {
    set items {}
    foreach leaf $band_leaves {
        if {[quarter_of [lindex $leaf 1]] == $quarter} {
            lappend items $leaf
        }
    }
    lassign [grow_levels $items core_clock_q$quarter 3 7] tops depth
    foreach iterm [$core_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "lane" && [quarter_of [lindex [pin_point $iterm] 0]] == $quarter} {
            lappend tops [concat [list $iterm] [pin_point $iterm]]
        }
    }
    puts "clock_build: core_clk quarter $quarter, [llength $items] leaves, $depth levels, [llength $tops] loads"
    if {[llength $tops] > $::tree_fanout} {
        error "clock_build: quarter $quarter's buffer would drive [llength $tops] loads"
    }
    lappend quarters [drive_items $tops sg13g2_buf_16 core_clock_quarter$quarter]
}

set west [drive_items [lrange $quarters 0 1] sg13g2_buf_16 core_clock_west]
set east [drive_items [lrange $quarters 2 3] sg13g2_buf_16 core_clock_east]
lassign [pin_point [lindex [$core_net getBTerms] 0]] port_x port_y
set feeds {}
foreach {side half} [list west $west east $east] {
    set halfway [list [expr {($port_x + [lindex $half 1]) / 2}] [expr {($port_y + [lindex $half 2]) / 2}]]
    lappend feeds [drive_items [list $half] sg13g2_buf_16 core_clock_${side}_feed $halfway]
}
# The spine's subtree takes a branch of its own from the root, two buffers straight down
# the band at the spine's x, at the depths of a feed and a quarter. Hung on quarter 2's
# buffer, it gave that net five loads over 1.4 mm to the spine's mouth, where the south
# pins crowd the routes: lane2's clock pin was the latest of the four at 1.639 ns against
# 1.344 to 1.447 ns on eco2, and set the skew across the hierarchy (0.752 ns).
set spine_quarter [drive_items [list $spine_top] sg13g2_buf_16 core_clock_spine_quarter \
    [list $spine_x [expr {$band_bottom + 40.0}]]]
lappend feeds [drive_items [list $spine_quarter] sg13g2_buf_16 core_clock_spine_feed \
    [list $spine_x [expr {($port_y + $band_bottom) / 2}]]]
drive_from_port core_clk $feeds core_clock

designed_tree sensor_clk sensor_clock

# ctrl_clk's registers exchange data with core_clk's in u_csr, which sit at the end of
# core_clk's spine. Its root gets buffers of the spine's own type, one after another,
# until the two clocks' mean arrivals there meet at the slow corner; cells of one type
# keep that balance at the fast corner too, where delay cells would not.
designed_tree ctrl_clk ctrl_clock
set_propagated_clock [all_clocks]

# The spine's branch is three cells shorter than a quarter's and its wires are short, so
# as built it came 1.13 ns before the band's mean (run R2), and the closing rounds put 11
# buffers in front of its feed, on the root's net. Routed again in that round, the root's
# net took 810 um of Metal3 and gave the west feed 0.574 ns of clock transition. Each
# quarter and the spine are balanced here instead, before anything is routed, on
# placement parasitics.
set ::clock_estimate 1
lassign [core_clock_means] means counts spine_mean
set shifts [balance_quarter_clocks $means $counts core_clock_quarter_pad 8]
balance_spine_clock $means $counts $spine_mean $shifts core_clock_spine_pad 16
set ::clock_estimate 0

proc mean_arrival {clock pattern} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match $pattern [get_full_name $pin]]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {!$count} {
        error "clock_build: no $clock register matches $pattern"
    }
    return [expr {$sum / $count}]
}

proc ctrl_gap {} {
    estimate_parasitics -placement
    return [expr {[mean_arrival core_clk u_csr/*] - [mean_arrival ctrl_clk *]}]
}

set ctrl_root [$block findInst ctrl_clock_root]
set port_net [[$block findBTerm ctrl_clk] getNet]
proc ctrl_pad {serial} {
    set root_input [$::ctrl_root findITerm A]
    lassign [pin_point $root_input] x y
    set pad [place_cell ctrl_clock_pad_$serial sg13g2_buf_16 $x $y]
    set net [new_clock_net ctrl_clock_pad_net_$serial]
    $root_input disconnect
    [$pad findITerm A] connect $::port_net
    [$pad findITerm X] connect $net
    $root_input connect $net
    set ::ctrl_root $pad
}

set gap [ctrl_gap]
set pads 0
if {$gap > 0} {
    ctrl_pad [incr pads]
    set step [expr {$gap - [ctrl_gap]}]
    if {$step <= 0} {
        error "clock_build: a buffer at ctrl_clk's root did not delay it"
    }
    # about 0.1 ns a buffer at the slow corner; 11 closed the gap with the spine early
    while {[ctrl_gap] > $step / 2 && $pads < 32} {
        ctrl_pad [incr pads]
    }
}
puts [format "clock_build: ctrl_clk padded by %d buffers, %.3f ns from core_clk's registers in u_csr" $pads [ctrl_gap]]
