# the top after its tree, then what every level does after the tree

# The routed top read up to 121 fF on the tile banks' outputs (the memory's pins allow
# 64) at sign-off, so the banks' far-reaching outputs get a buffer at the pin.
buffer_memory_outputs {RM_IHPSG13_1P_512x64_c2_bm_bist} tree_bank_output
# the scan chains' last registers drive their scan_out ports directly, and a chain's
# first register can meet its scan_in port directly: sign-off found scan_in[9] wired
# straight to the lead input's register on run u, its port buffer taken out in repair
buffer_output_ports scan_out*
buffer_input_ports scan_in*

source $::env(FLOW_DIR)/post_cts.tcl
