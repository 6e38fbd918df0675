# make lane-eco: the closing round on the routed lane (flow/eco.tcl), whose window banks'
# outputs get a buffer at the pin where they reach far
set ::eco_memories {RM_IHPSG13_2P_256x32_c2_bm_bist}
source $::env(FLOW_DIR)/eco.tcl
