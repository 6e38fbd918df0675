# make profiler-eco: the closing round on the routed top (flow/eco.tcl), whose tile banks'
# outputs get a buffer at the pin where they reach far
set ::eco_memories {RM_IHPSG13_1P_512x64_c2_bm_bist}
source $::env(FLOW_DIR)/eco.tcl
