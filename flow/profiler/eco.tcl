# make profiler-eco: the closing round on the routed top (flow/eco.tcl), whose tile banks'
# outputs get a buffer at the pin where they reach far
set ::eco_memories {RM_IHPSG13_1P_512x64_c2_bm_bist}
# and a scan_in port that meets its chain's first register directly gets its buffer (on a
# top built before flow/profiler/post_cts.tcl gave them one)
set ::eco_input_ports {scan_in*}
source $::env(FLOW_DIR)/eco.tcl
