source $::env(FLOW_DIR)/procs.tcl

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]

# trunks at double width on Metal5 and TopMetal1
source $::env(FLOW_DIR)/../build/tech/trunk_ndr.tcl
set trunks [clock_trunk_nets]
foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk nets: [llength $trunks]"

estimate_parasitics -placement
repair_timing_helper

# Chains of repair buffers add a few nanoseconds to the paths that they were meant to
# mend, so they are taken out and setup is repaired again without new buffers.
set chained [rebuffer_chains]
puts "chained repair buffers: [llength $chained]"
if {[llength $chained]} {
    remove_named_buffers $chained
    estimate_parasitics -placement
    repair_timing -setup -skip_buffering -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
check_placement -verbose
