# make LEVEL-eco: a closing round on a routed level, timed with sign-off's parasitics of
# the variant it starts from (ECO_FROM: base for the first round, eco for the second),
# written as the flow variant of the round. flow/LEVEL/eco.tcl sets ::eco_memories, the
# memories whose outputs get a buffer at the pin, and sources this.
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "base"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$from/6_final.odb ../$from/6_final.sdc
source $::env(FLOW_DIR)/procs.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/setup.tcl
# sign-off's own extraction of the routed level, one file a corner
set parasitics $::env(FLOW_DIR)/../build/signoff/$::env(DESIGN_NAME)_$from/parasitics
foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    if {![file exists $parasitics/$file.spef]} {
        error "eco: no sign-off parasitics $parasitics/$file.spef"
    }
    read_spef -corner $corner $parasitics/$file.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers

# The global-route repair strings buffers on paths it gives up on. They are taken out
# before the router's incremental mode starts, which crashes on their removal.
set chained [rebuffer_chains]
puts "chained repair buffers: [llength $chained]"
set merged {}
foreach name $chained {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend merged [[$iterm getNet] getName]
        }
    }
}
if {[llength $chained]} {
    remove_named_buffers $chained
}

# ECO_CAPTURE_BANKS lists tile banks whose capture registers go under the bank's output
# pins (procs.tcl place_bank_captures); the buffers in front of them come out first.
set capture_banks [expr {[info exists ::env(ECO_CAPTURE_BANKS)] ? $::env(ECO_CAPTURE_BANKS) : {}}]
if {[llength $capture_banks]} {
    lassign [capture_chains $capture_banks] capture_buffers capture_nets
    remove_named_buffers $capture_buffers
    set merged [concat $merged $capture_nets]
}

global_route -start_incremental
set block [ord::get_db_block]
if {[llength $capture_banks]} {
    place_bank_captures $capture_banks $::env(MACRO_HALO_UM)
}

# The trunk rule (twice the width on Metal5 and TopMetal1) left 16 of the lane's trunk
# nets open after detailed routing, which the router itself did not report, with
# spacing and width errors beside them on Metal5 and TopMetal1. Every net under a
# non-default rule is routed again here at the layer's own width.
set ruled {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        lappend ruled [$net getName]
    }
}
puts "nets routed again without their non-default rule: [llength $ruled]"

# A net that survives a removed buffer changed before the incremental mode began, so
# one of its pins is connected again for the router to see it.
foreach name [lsort -unique $merged] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}

# Memory outputs that drive a distant load exceed the memory's 64 fF pin limit, and
# the tree builder's gated roots exceed Liberty's fanout of 8 (procs.tcl).
buffer_memory_outputs $::eco_memories
diode_memory_inputs $::eco_memories
if {[info exists ::eco_input_ports]} {
    foreach pattern $::eco_input_ports {
        buffer_input_ports $pattern eco_input_port
    }
}
split_clock_fanout
global_connect

# A level can leave the design repair out (ECO_DESIGN=0). Its new buffers' nets carry no
# parasitics in this session, so the repair sizes them for no wire: on the routed top it
# put sg13g2_buf_1 on nets of 480 fF, and sign-off then read 188 slew pins (worst
# 3.1 ns) where the round began with 40 (run profiler_geco2).
if {![info exists ::env(ECO_DESIGN)] || $::env(ECO_DESIGN)} {
    repair_design -slew_margin 10
}
# A level whose setup misses lie where sizing and clock-pin buffers cannot reach them can
# leave setup out (ECO_SETUP=0): every resized or added cell moves its neighbours, and
# each moved net is routed again. On this pass's routed top the full round touched 4,039
# nets for a setup miss of 1.53 ns on a memory's read that it could not close.
set eco_setup [expr {![info exists ::env(ECO_SETUP)] || $::env(ECO_SETUP)}]
# a wide margin, because the rerouted nets read up to 0.1 ns slower at sign-off than before
if {$eco_setup} {
    repair_timing -setup -skip_buffering -setup_margin 0.25 -repair_tns 100
}

# Useful skew for what sizing leaves: a register that still misses setup takes a buffer
# on its own clock pin, where the paths that it launches have the time to give. The
# lane's solver reads pair to denominator_zero through a 49-bit borrow chain (the zero
# test shares the negation's), 0.11 ns short at sign-off after the first round.
set skewed 0
# the paths' objects are read out first: any later query or edit invalidates them
set misses {}
foreach path [expr {$eco_setup ? [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1] : {}}] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach miss $misses {
    lassign $miss endpoint_name slack
    set endpoint [get_pins $endpoint_name]
    set cell [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
    if {[llength $clock_pin] != 1 || ![llength $outputs]} {
        continue
    }
    set spare [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
    if {$spare < 0.5} {
        continue
    }
    # about 0.08 ns a buffer at the slow corner, up to three, each leaving 0.3 ns spare
    set short [expr {-$slack}]
    set count [expr {min(3, int(ceil(($short + 0.03) / 0.08)), int(($spare - 0.2) / 0.1))}]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        incr skewed
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
            -location [list [microns $x] [microns $y]] -buffer_name useful_skew_$skewed -net_name useful_skew_net_$skewed
    }
    puts [format "useful skew: %d buffers on %s, %.3f ns short, %.3f ns to spare after it" \
        $count [get_full_name $clock_pin] $short $spare]
}
if {$skewed} {
    repair_timing -setup -skip_buffering -setup_margin 0.25 -repair_tns 100
}
# A level can mend sign-off's slew and fanout misses with placed cells of fixed size
# (ECO_ELECTRICAL=1, procs.tcl repair_electrical), in place of the design repair: on
# the top's eco2 variant 83 pins on 39 nets stood over 0.9 ns of slew, nearly all on
# nets 600 to 1,900 um long behind sg13g2_buf_8 and sg13g2_buf_16, and 35 input buffers
# drove 9 loads against 8.
# With the fanout step on as well, this leaves fanout to it.
if {[info exists ::env(ECO_ELECTRICAL)] && $::env(ECO_ELECTRICAL)} {
    repair_electrical 0.85 [expr {[info exists ::env(ECO_FANOUT)] && $::env(ECO_FANOUT) ? 0 : 8}]
}
# A level can mend sign-off's fanout misses by moving loads past the limit to a buffer
# among the same net's loads, or to a twin of the driver (ECO_FANOUT=1, procs.tcl
# rebalance_fanout). A twin is fed from its driver's inputs, which can take that net over
# the limit in turn, so the step runs until nothing is over, at most four times: on run
# u's global route 37 cells drove 9 or 10 loads, and two passes mended them all.
if {[info exists ::env(ECO_FANOUT)] && $::env(ECO_FANOUT)} {
    set passes 0
    while {$passes < 4 && [rebalance_fanout 8 eco_fanout_$passes]} {
        incr passes
    }
    if {$passes == 4 && [rebalance_fanout 8 eco_fanout_check]} {
        error "eco: cells still over the fanout limit after four passes"
    }
}
# The top balances its clocks on sign-off's extraction (procs.tcl, clock balance), before
# the hold repair, which then sees the new arrivals: core_clk's quarters to the latest
# (ECO_QUARTER_BALANCE=1), the spine's branch to the band (ECO_SPINE_BALANCE=1), then
# ctrl_clk's root to core_clk's registers in u_csr (ECO_CTRL_BALANCE=1), each gap taken
# before any of them adds a cell.
proc eco_flag {name} {
    return [expr {[info exists ::env($name)] && $::env($name)}]
}
if {[eco_flag ECO_QUARTER_BALANCE] || [eco_flag ECO_SPINE_BALANCE] || [eco_flag ECO_CTRL_BALANCE]} {
    lassign [clock_gaps] quarter_means quarter_counts spine_mean ctrl_gap
    set quarter_shifts {0.0 0.0 0.0 0.0}
    set spine_shift 0.0
    if {[eco_flag ECO_QUARTER_BALANCE]} {
        set quarter_shifts [balance_quarter_clocks $quarter_means $quarter_counts]
    }
    if {[eco_flag ECO_SPINE_BALANCE]} {
        set spine_shift [balance_spine_clock $quarter_means $quarter_counts $spine_mean $quarter_shifts]
    }
    # u_csr's core_clk registers stand in the spine and in quarter 1's band (on run ve, one
    # of them 1.25 ns before ctrl_clk's registers when only the spine's shift was counted)
    if {[eco_flag ECO_CTRL_BALANCE]} {
        balance_ctrl_clock $ctrl_gap [csr_core_shift $quarter_shifts $spine_shift]
    }
}
# Useful skew for the setup misses that the routed top keeps (ECO_USEFUL_SKEW=1,
# procs.tcl useful_skew), after the balance, whose means it leaves as they were, and
# before the hold repair, which then sees the new arrivals. The repair's own setup step
# stops on the routed top (RSZ-0074 in the incremental global route, segmentation
# faults when sizing alone, run profiler_ve3), and the misses' capturing registers and
# clock gates are clocked early: on run vh engine 0's row start in quarter 3 is clocked
# 0.38 ns before its word index in quarter 2.
if {[eco_flag ECO_USEFUL_SKEW]} {
    puts "useful skew: [useful_skew] buffers"
}
# A margin of 0.03 ns left a memory address pin 0.05 ns short of hold at sign-off. At
# the top 0.1 ns took 2,013 buffers, after which the incremental global route had not
# ended in 70 minutes, so a level can set its own (ECO_HOLD_MARGIN).
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.1}]
repair_timing -hold -hold_margin $hold_margin
# Cells that the round left as they were (same place, same cell) are locked while the
# new, resized and moved ones are legalized, so that only those move. Unlocked, detailed
# placement shifted cells all over the routed top by 0.6 um on average (up to 263 um),
# and the 4,039 nets on them, routed again between the kept wires, did not converge (run
# profiler_geco).
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose cells changed or moved are routed again
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [concat $merged $ruled] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
puts "eco: [dict size $touched] nets to route again"

# The global router destroys the wires of the nets that it routes again and frees their
# tracks, but still counts a wire destroyed before -end_incremental. At the top every
# rerouted net then overflowed along its own old wire, and the router destroyed the
# wires of every net in the overflowing cells. So the wires that it leaves are destroyed
# after it, and any overflow is left to the detailed router.
global_route -end_incremental -allow_congestion -verbose
# ECO_REROUTE_ALL=1 destroys every signal wire, so that the detailed router routes the
# whole level again from the guides (the kept ones and the incremental route's): on this
# pass's routed top the 4,039 touched nets alone, threaded between the kept wires, stood
# at 4,059 violations after nine rounds, where the first route of the whole top had
# cleared to 28 in five.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
    puts "eco: every signal wire destroyed, [dict size $touched] nets"
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source $::env(FLOW_DIR)/pre_detail_route.tcl
# A level can bound the router's rounds (ECO_ROUTE_ITERATIONS) and the antenna rounds
# (ECO_ANTENNA_ROUNDS): at the top a round takes about 8 minutes once its violations
# stop falling, as 46 of them did in its detailed routing.
set route_bound {}
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
    lappend route_bound -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
}
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$route_bound

# rerouted long nets can break the antenna rule again; sign-off reads ratios a little
# above the router's, so diodes go in with a margin
set rounds 0
while {$rounds < $antenna_rounds && [check_antennas]} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$route_bound
    incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
