# global route of the top, whose band keeps some overflow for the detailed router
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/profiler/pre_global_route.tcl

# Clock trunks held to Metal5 and TopMetal1 overflowed TopMetal1 by 1,695 in the band
# (about 2,200 in the previous pass), so they take the signal layers too, and the trunk
# check says so.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Metal3 gives up 5% of its tracks here, not the 15% of placement: at 0.15 the band
# overflowed by 579 (Metal5 398, Metal3 178) and detailed routing stood at 8,208
# violations after three rounds; at 0.05 global route overflowed by 92.
set_global_routing_layer_adjustment Metal3 0.05

pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
