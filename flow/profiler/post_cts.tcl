# the top after its tree: the clock trim, then what every level does after the tree
source $::env(FLOW_DIR)/profiler/clock_trim.tcl
source $::env(FLOW_DIR)/profiler/lane_trunk.tcl

# The tree builder clones clock gates with many registers, and a clone's enable input
# then hangs on a long net that nothing has repaired since placement (4.7 ns of slew,
# a gating check missed by 5 ns). Setup repair buffered it in chains that the common
# step takes out again, so the nets are repaired for slew and load first.
estimate_parasitics -placement
repair_design_helper

source $::env(FLOW_DIR)/post_cts.tcl
