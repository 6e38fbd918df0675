# global route of the top, with repair on the first route and the band routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/profiler/pre_global_route.tcl
source $::env(FLOW_DIR)/procs.tcl

# Clock nets take Metal4 to TopMetal1. Held to Metal5 and TopMetal1, the 5,545 clock nets
# of this pass's top (the tile FIFO's 768 gate copies among them) overflowed TopMetal1 by
# 192 at the first global route; Metal4, the other vertical layer, was 18% used. Setting
# the database type of 552 short trunks to signal left the route unchanged (the same
# demand on every layer), so nets of the tree cannot be let down to the signal layers
# one by one this way.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

# Metal3 gives up 5% of its tracks here, not the 15% of placement: at 0.15 the band
# overflowed by 579 (Metal5 398, Metal3 178) and detailed routing stood at 8,208
# violations after three rounds; at 0.05 global route overflowed by 92.
set_global_routing_layer_adjustment Metal3 0.05

# The router gets 50 rounds to clear overflow. With 10 it stopped at 86 on this pass's
# repaired top; given 50, the same netlist routed without overflow after 29.
# A share of the nets with the worst slack can get preference over the others in those
# rounds (GRT_CRITICAL_NETS, a percentage, 0 unless set): the rounds sent a repair
# buffer's net on a critical path round the band on run p (2.0 pF, -4.85 ns). Run r took
# 10% and is not routed (runs/profiler_cutter.rst).
set ::critical_nets [expr {[info exists ::env(GRT_CRITICAL_NETS)] ? $::env(GRT_CRITICAL_NETS) : 0}]

# The route that detailed routing takes over must end without overflow: without
# -allow_congestion the router stops the stage on any that is left (GRT-0116).
proc route_band {report {congestion -allow_congestion}} {
    global_route -congestion_iterations 50 {*}$congestion -verbose \
        -critical_nets_percentage $::critical_nets \
        -congestion_report_file $::env(REPORTS_DIR)/$report
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

pin_access
route_band congestion_first.rpt

# The routed top without repair here read -2.08 ns of setup, -0.50 ns of hold and
# 1,563 pins over the slew limit at sign-off, against -1.10 ns and -0.33 ns at this
# step: the first global route's parasitics drive a repair, the band is routed again
# from scratch, and its antennas are repaired on the new routes.

# 1. A clock gate (sg13g2_slgcp_1, the kit's only scan-enabled gate) that drives a long
# wire to its own tree: the dispatcher's gate reached its tree's first buffer over
# about 400 um, with 0.75 ns of slew and 0.7 ns of delay, which clocked its registers
# 0.5 ns late against the lead FIFO that feeds their scan inputs (hold -0.50 ns).
# A buffer beside the gate drives that wire.
set gate_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set gclk [$inst findITerm GCLK]
    set net [$gclk getNet]
    if {$net eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
    set loads {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set load_box [[$load getInst] getBBox]
        set x0 [expr {min($x0, [$load_box xMin])}]; set x1 [expr {max($x1, [$load_box xMax])}]
        set y0 [expr {min($y0, [$load_box yMin])}]; set y1 [expr {max($y1, [$load_box yMax])}]
        lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    # half-perimeter of the gate's output net, in um
    if {[microns [expr {($x1 - $x0) + ($y1 - $y0)}]] < 120 || ![llength $loads]} {
        continue
    }
    incr gate_buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]]] \
        -buffer_name clock_gate_drive_$gate_buffers -net_name clock_gate_drive_net_$gate_buffers
}
puts "clock gate drivers: $gate_buffers"
estimate_parasitics -global_routing

# 2. slew, load and fanout with a fifth in hand, since the detailed routes run longer
# than the global ones
repair_design -slew_margin 20 -cap_margin 20 -verbose

# 3. setup with a margin of 0.3 ns, since the routed top read about 1 ns worse than its
# global route; gates are not cloned (a clone's enable hangs on an unrepaired net).
# Hold with a margin of 0.08 ns; the routed top (run n) still missed hold by 0.130 ns at
# sign-off's fast corner, which the closing ECO rounds repair on sign-off's extraction.
# At 0.25 ns (run r) the repair found 12,278 endpoints against 386 and had not ended
# after 40 minutes, on a tree that the first route had made late (runs/profiler_cutter.rst).
set setup_margin [expr {[info exists ::env(GRT_SETUP_MARGIN)] ? $::env(GRT_SETUP_MARGIN) : 0.3}]
set hold_margin [expr {[info exists ::env(GRT_HOLD_MARGIN)] ? $::env(GRT_HOLD_MARGIN) : 0.08}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -verbose
set chained [rebuffer_chains]
puts "chained repair buffers: [llength $chained]"
if {[llength $chained]} {
    # the nets that lose a buffer are routed again, or the parasitic estimate stops on
    # a net whose route misses its new pin (RSZ-0074)
    global_route -start_incremental
    remove_named_buffers $chained
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    repair_timing -setup -skip_buffering -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
}
repair_timing -hold -hold_margin $hold_margin -verbose

# 4. the band routed again from scratch with the repaired netlist
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
grt::clear_route_guides
route_band congestion.rpt {}

# 5. a second repair on the second route's parasitics, whose nets run longer than the
# first route's: with fifty congestion rounds the top read -1.04 ns of setup on its
# first route before repair, and -1.42 ns after the repair and the second route, with
# 42 pins over the slew limit. The band is then routed from scratch a third time: an
# incremental route of the 4,600 to 4,800 nets that a repair changes read -7.74 and
# -6.82 ns, on nets that it took round the band (one buffer's 1.1 mm net read 2.29 pF).
if {[info exists ::env(GRT_FINAL_REPAIR)] && $::env(GRT_FINAL_REPAIR)} {
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose
    detailed_placement
    check_placement -verbose
    grt::clear_route_guides
    route_band congestion_final_repair.rpt {}
}

# 6. antennas on the final global routes, with diodes. The repair's own reroute allows
# congestion, so overflow that its diodes bring is not stopped here. With a margin of 10% the
# routed top still read 44 nets over the limit at sign-off (ratios up to 336 against
# 200, on the tile banks' address nets), so the margin is 30% and the detailed router
# repairs what remains (Makefile).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
