# the top after its tree: the clock trim, then what every level does after the tree
source $::env(FLOW_DIR)/profiler/clock_trim.tcl
source $::env(FLOW_DIR)/profiler/lane_trunk.tcl

# The routed top read up to 121 fF on the tile banks' outputs (the memory's pins allow
# 64) and a fanout of 16 on twenty of the tree's gated roots (Liberty allows 8) at
# sign-off: the banks' far-reaching outputs get a buffer at the pin, and those roots a
# twin for the loads past the eighth.
buffer_memory_outputs {RM_IHPSG13_1P_512x64_c2_bm_bist} tree_bank_output
split_clock_fanout
# the scan chains' last registers drive their scan_out ports directly
buffer_output_ports scan_out*

# The tree builder clones clock gates with many registers, and a clone's enable input
# then hangs on a long net that nothing has repaired since placement (4.7 ns of slew,
# a gating check missed by 5 ns). Setup repair buffered it in chains that the common
# step takes out again, so the nets are repaired for slew and load first.
estimate_parasitics -placement
repair_design_helper

source $::env(FLOW_DIR)/post_cts.tcl
