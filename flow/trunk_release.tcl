# After the signals' route of a level whose trunks were routed ahead of them
# (flow/trunk_route.tcl, flow/post_detail_route.tcl): one route of the whole level with
# every net's wire routed again, since the signals' route cannot mend what stands between
# the fixed trunks (on the lane it began at 94 violations; with the trunks as special
# nets, which the router checked as fixed shapes only, at 4,726), then the antenna repair
# in the rounds that the stage's own script would have run (SKIP_ANTENNA_REPAIR_POST_DRT
# is set for such a level, since the repair stopped on a fixed trunk with ANT-0016).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/pre_detail_route.tcl
set_propagated_clock [all_clocks]
set iterations [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 -droute_end_iter $iterations]

# the first route's violations after each iteration, as 5_2_release_drc.rpt-N.rpt
set first_report $::env(REPORTS_DIR)/5_2_release_drc.rpt
detailed_route -output_drc $first_report -drc_report_iter_step 1 -verbose 1 -droute_end_iter $iterations
file copy -force $first_report $::env(REPORTS_DIR)/5_route_drc.rpt

set rounds [expr {[info exists ::env(TRUNK_ANTENNA_ROUNDS)] ? $::env(TRUNK_ANTENNA_ROUNDS) : 5}]
set round 0
if {[repair_antennas]} {
    detailed_route {*}$arguments
    incr round
}
while {[check_antennas] && $round < $rounds} {
    repair_antennas
    detailed_route {*}$arguments
    incr round
}
puts "trunk_release: $round antenna repair rounds"
if {![design_is_routed -verbose]} {
    error "trunk_release: the level has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
