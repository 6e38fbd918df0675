source $::env(FLOW_DIR)/procs.tcl

# The kit's Liberty allows a fanout of 8 (default_max_fanout), to which sign-off holds
# every pin, but the flow's repairs take a fanout limit only from the constraints: run n's
# placement repair left 35 of the tile FIFO's input buffers at 9 loads (8 registers and
# the slew buffer that the repair itself added), and sign-off found them on eco2. The limit
# goes into the constraints that the floorplan writes for every later stage.
set_max_fanout 8 [current_design]

remove_buffers
replace_scan_flops
separate_ties

# frozen outline: four lanes in a row with the spine between the second and third, under
# the north band (see the specification, Floorplan)
lassign [master_size lane] lane_width lane_height
set core_width 6774.24
set core_height 1360.80
set channel [snap_down $::env(CHANNEL_UM) 0.48]
set spine 151.20
if {abs(4 * $lane_width + 2 * $channel + $spine - $core_width) > 0.01} {
    error "lane abstract of $lane_width um does not fit the frozen strip of $core_width um"
}

set margin_x [expr {10 * 0.48}]
set margin_y 3.78
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "profiler outline: lane %.2f x %.2f um, core %.2f x %.2f um, aspect %.2f" \
    $lane_width $lane_height $core_width $core_height [expr {$die_width / $die_height}]]
