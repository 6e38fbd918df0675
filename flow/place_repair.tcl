# setup repair on the legal placement, ideal clocks; hold waits for the tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
source $::env(FLOW_DIR)/procs.tcl
estimate_parasitics -placement
report_worst_slack -max
report_tns

# A level can keep its clock gates whole (SKIP_GATE_CLONING = 1): a cloned gate's
# enable net is repaired by nothing before the tree.
set cloning {}
if {[env_var_equals SKIP_GATE_CLONING 1]} {
    lappend cloning -skip_gate_cloning
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 {*}$cloning -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
