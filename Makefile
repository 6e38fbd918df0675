NUM_CORES ?= 8
ifeq ($(shell test $(NUM_CORES) -gt 8 && echo over),over)
$(error NUM_CORES is $(NUM_CORES); one run takes at most 8 threads)
endif

FLOW_HOME ?= /opt/orfs/flow
PLATFORM = ihp-sg13g2
LEVELS = lane profiler
STAGES = netlist synth floorplan globalplace place cts route final gds views
VIEW_CORNERS = slow typ fast
# sign-off's extraction corner for each timing corner
view_extraction_slow = slow_1p08V_125C
view_extraction_typ = typ_1p20V_25C
view_extraction_fast = fast_1p32V_m40C

.PHONY: all tech ci-flow signoff drc-extra handoff clean $(STAGES) $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) eco eco2 eco3 eco4 eco5 placeroute views-placed))
all: final

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
	FLOW_VARIANT=$(if $(2),$(2),base) NUM_CORES=$(NUM_CORES)
results = build/$(1)/results/$(PLATFORM)/$(1)/base

# a stamp changes only when the content of its inputs does, so a touched file reruns nothing
stamp = @mkdir -p $(@D) && sha256sum $(1) > $@.new && \
	{ cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

FORCE:

# end-of-life settings written from the installed kit
TECH_FILES = build/tech/end_of_life.sdc build/tech/trunk_ndr.tcl
tech: $(TECH_FILES)
$(TECH_FILES) &: flow/tech_change.tcl $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
		$(wildcard $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_*.lib)
	tclsh flow/tech_change.tcl build/tech


lane_RTL = $(LANE_RTL) $(sort $(wildcard rtl/common/*.v))
LANE_RTL ?= $(sort $(wildcard rtl/lane/*.v))
profiler_RTL = $(sort $(wildcard rtl/top/*.v rtl/common/*.v))
# a placed lane's abstract can stand in while the routed one is built: LANE_VIEWS=build/lane/views_placed
LANE_VIEWS ?= build/lane/views
profiler_BLOCKS = $(LANE_VIEWS)/lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/lane_$(corner).lib)

# the variant that each level signs off: the lane as routed, and the top after its five
# closing ECO rounds (eco from base, eco2 from eco, eco3 from eco2, then eco4 and eco5
# with the useful skew)
lane_variant = base
profiler_variant = eco5

# The levels whose clock trunks are routed ahead of the signals (flow/trunk_route.tcl),
# so that they keep to the trunk rule: routed with the signals, the signed lane leaves
# 224 of 227 trunk nets with pieces on Metal2 to Metal4. None yet: with TopMetal1's tracks
# at the rule's pitch the routed lane reads 10 of 227 off the rule (run lane_trunk_t12),
# and no lane built this way has been timed or signed off (runs/lane_trunk_first.rst).
# TRUNK_FIRST_LEVELS=lane runs the trials.
TRUNK_FIRST_LEVELS ?=
# and there the antenna repair follows the trunks' release (flow/trunk_release.tcl)
lane_route_settings = $(if $(filter lane,$(TRUNK_FIRST_LEVELS)),SKIP_ANTENNA_REPAIR_POST_DRT=1 TRUNK_ANTENNA_ROUNDS=5)

# The top's band still overflows after the tree, so its own global-route script keeps
# the overflow for the detailed router, repairs on the first routes, routes again and
# repairs antennas there; detailed routing is bounded.
# After detailed routing the antenna rule is repaired twice more, with a new route
# each time: without that the routed top read 44 nets over it at sign-off.
profiler_route_settings = DETAILED_ROUTE_END_ITERATION=15 SKIP_ANTENNA_REPAIR_POST_DRT=0 MAX_REPAIR_ANTENNAS_ITER_DRT=2
# the top's timing is read from sign-off, which extracts it afresh, so the flow's final report is left out
profiler_final_settings = SKIP_REPORT_METRICS=1
# The top's closing ECO rounds repair hold to a margin of 0.05 ns and antennas up to
# twice, with the route stage's fifteen rounds. On run n the first round (138 hold
# buffers, 580 nets routed again, no antenna round) reached 0 router violations in 21
# minutes and passed hold at sign-off, with 13 hold buffers' input nets over the antenna
# rule; the second, with two antenna rounds, passed antenna too (runs profiler_neco and
# profiler_neco2). The design repair and setup steps are left out: on run g they read
# setup -1.93 ns and 188 slew pins at sign-off (run profiler_geco2), sizing new buffers
# for nets that have no parasitics in the session.
# Each round also delays ctrl_clk's root to meet core_clk in u_csr on sign-off's
# extraction (ECO_CTRL_BALANCE): on eco2 ctrl_clk arrived 0.515 ns early at the slow
# corner, and six sg13g2_buf_16 at its root bring that to -0.034 ns on the same extraction.
# The spine's branch of core_clk is balanced against the band's registers the same way
# (ECO_SPINE_BALANCE): one level shorter than a quarter's and with short wires, it
# clocked the lead input's port registers 0.9 ns early on run u (port skew 0.910 ns).
# Before the spine, core_clk's early quarters get buffers of the same type until their
# band registers' mean meets the latest quarter's (ECO_QUARTER_BALANCE): on run u's
# extraction the means were 2.528, 2.701, 2.531 and 2.274 ns at the slow corner, and
# the window cutter's paths from quarter 1 into quarter 3 lost up to 0.78 ns to it. All
# three gaps are taken before any buffer goes in (flow/procs.tcl, clock balance).
# Sign-off's slew misses are mended by repeaters on the long nets and stronger drivers on
# the short ones (ECO_ELECTRICAL): on run v 24 pins stood over 0.9 ns at the slow corner,
# on long band wires of the window cutter, and one of them, a sg13g2_buf_16 with its
# loads 1.1 to 1.6 mm away (530 fF), carried the worst setup path (-0.490 ns, engine 1's
# word index into the clock gates of its bank 3 launch registers) through 1 ns of wire.
# On run v the first round (run ve) closed electrical and port skew at sign-off but left
# ctrl_clk 0.79 ns after core_clk in u_csr, since its route replaced the clock nets that
# it had timed; the second (run ve2), timed on ve's extraction, took 7 of ctrl_clk's
# buffers and one of the spine's out again, and hold came to -0.003 ns on 4 ends.
# And each mends the fanout misses by moving loads to a buffer beside them or to a twin
# of their driver (ECO_FANOUT): the placement repair leaves the tile FIFO's input buffers
# at 9 loads, 35 of them on eco2.
profiler_eco_settings = ECO_ROUTE_ITERATIONS=15 ECO_ANTENNA_ROUNDS=2 ECO_HOLD_MARGIN=0.05 ECO_DESIGN=0 ECO_SETUP=0 \
	ECO_CTRL_BALANCE=1 ECO_FANOUT=1 ECO_SPINE_BALANCE=1 ECO_QUARTER_BALANCE=1 ECO_ELECTRICAL=1
# The fourth and fifth rounds add useful skew (ECO_USEFUL_SKEW, flow/procs.tcl): the setup
# misses that three rounds leave, an engine's word index into its launch gates and flags
# across the band (-0.376 ns on 52 endpoints on run vh), are captured by registers and
# gates that are clocked early. On release 1.0's eco3 (-0.182 ns on 26 endpoints) the
# two rounds reached -0.005 ns on 1 endpoint with hold and clocks passing (runs
# profiler_rt4 and profiler_rt5, runs/profiler_useful_skew.rst).
profiler_skew_settings = ECO_USEFUL_SKEW=1
# The last round leaves the quarters and the spine as the rounds before it balanced
# them: nothing after it mends what a whole quarter's move breaks. On release 1.0's eco3
# the fifth round with the balance (run profiler_rt5) read quarter 1's mean 0.06 ns
# later than the fourth had planned it, padded the three other quarters by 0.103 ns,
# and a path from quarter 3 into quarter 1 missed setup by 0.005 ns at sign-off; the
# same round without it (run profiler_ry5) left setup +0.006 ns and hold +0.053 ns.
profiler_last_settings = ECO_QUARTER_BALANCE=0 ECO_SPINE_BALANCE=0

# inputs of each stage, by level
define level_inputs
$(1)_synth_inputs = $$($(1)_RTL) flow/$(1)/config.mk flow/common.mk $(TECH_FILES)
$(1)_constraints_inputs = constraints/$(1).sdc
$(1)_floorplan_inputs = flow/procs.tcl flow/make_tracks.tcl flow/keep_out.tcl $$(wildcard flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/tile_fifo.tcl flow/$(1)/cutter.tcl flow/$(1)/pins.tcl \
	flow/$(1)/pdn.tcl flow/$(1)/post_pdn.tcl flow/$(1)/setup.tcl flow/$(1)/rc.tcl)
$(1)_globalplace_inputs = flow/$(1)/place.mk flow/post_global_place.tcl flow/scan_stitch.tcl $$(wildcard flow/$(1)/post_global_place.tcl)
$(1)_place_inputs = flow/$(1)/place.mk flow/place_repair.tcl
$(1)_cts_inputs = flow/$(1)/clock.tcl flow/post_cts.tcl flow/clock_build.tcl $$(wildcard flow/$(1)/post_cts.tcl)
$(1)_route_inputs = flow/$(1)/setup.tcl flow/pre_detail_route.tcl flow/post_detail_route.tcl flow/trunk_route.tcl flow/trunk_release.tcl flow/wire_type.tcl flow/check_opens.tcl $$(wildcard flow/$(1)/pre_global_route.tcl flow/$(1)/global_route.tcl)
$(1)_final_inputs = flow/$(1)/config.mk
$(1)_eco_inputs = flow/$(1)/eco.tcl flow/eco.tcl flow/procs.tcl flow/pre_detail_route.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call level_inputs,$(level))))

define level_rules
$(1)_results = $(call results,$(1))
$(1)_eco = build/$(1)/results/$(PLATFORM)/$(1)/eco
$(1)_signed = build/$(1)/results/$(PLATFORM)/$(1)/$($(1)_variant)

# the kit's settings are an input, so they are written before any stamp is taken
build/$(1)/stamps/%.sum: FORCE | $(TECH_FILES)
	$$(call stamp,$$(filter-out FORCE,$$($(1)_$$*_inputs)))

# the netlist needs no views of the blocks that it instantiates; the database does
$$($(1)_results)/1_synth.v: build/$(1)/stamps/synth.sum $(TECH_FILES)
	$(call orfs,$(1)) do-yosys-canonicalize do-yosys
	cp $$($(1)_results)/1_2_yosys.v $$@

# synthesis maps at ABC_CLOCK_PERIOD_IN_PS, so new constraints restart from the database
$$($(1)_results)/1_synth.odb: $$($(1)_results)/1_synth.v $$($(1)_BLOCKS) build/$(1)/stamps/constraints.sum
	cp constraints/$(1).sdc $$($(1)_results)/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth

$$($(1)_results)/2_floorplan.odb: $$($(1)_results)/1_synth.odb build/$(1)/stamps/floorplan.sum
	$(call orfs,$(1)) do-floorplan

$$($(1)_results)/3_3_place_gp.odb: $$($(1)_results)/2_floorplan.odb build/$(1)/stamps/globalplace.sum
	$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# the flow repairs setup only from the tree on; a round on the legal placement shows the paths early
$$($(1)_results)/3_place.odb: $$($(1)_results)/3_3_place_gp.odb build/$(1)/stamps/place.sum
	$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair
	cp $$($(1)_results)/3_6_place_repair.odb $$@

# global route on the placed database, for its real overflow
$(1)-placeroute: $$($(1)_results)/3_place.odb
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/route_placed.tcl RUN_LOG_NAME_STEM=3_7_place_route

# each level's clock tree is built by flow/clock_build.tcl, not by the tree builder
$$($(1)_results)/4_cts.odb: $$($(1)_results)/3_place.odb build/$(1)/stamps/cts.sum
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/clock_build.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(call orfs,$(1)) do-4_cts

$$($(1)_results)/5_route.odb: $$($(1)_results)/4_cts.odb build/$(1)/stamps/route.sum
	$(if $(wildcard flow/$(1)/global_route.tcl),\
		$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt,\
		$(call orfs,$(1)) do-5_1_grt) PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/pre_detail_route.tcl $($(1)_route_settings)
	$(if $(filter $(1),$(TRUNK_FIRST_LEVELS)),\
		$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/trunk_route.tcl RUN_LOG_NAME_STEM=5_1_trunks)
	$(call orfs,$(1)) do-5_2_route \
		PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/pre_detail_route.tcl POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/post_detail_route.tcl $($(1)_route_settings)
	$(if $(filter $(1),$(TRUNK_FIRST_LEVELS)),\
		$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/trunk_release.tcl RUN_LOG_NAME_STEM=5_2_release $($(1)_route_settings))
	$(call orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc $($(1)_route_settings)
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/check_opens.tcl RUN_LOG_NAME_STEM=5_4_opens || \
		{ mv $$@ $$(@D)/5_route_open.odb; exit 1; }

$$($(1)_results)/6_final.odb: $$($(1)_results)/5_route.odb build/$(1)/stamps/final.sum
	$(call orfs,$(1)) do-finish $($(1)_final_settings)

$$($(1)_results)/6_final.gds: $$($(1)_results)/6_final.odb
	$(call orfs,$(1)) do-gds

# hand-off views of the signed-off variant, each timing view in a session of its own corner
build/$(1)/views/$(1).gds: $$($(1)_signed)/6_final.gds
	mkdir -p $$(@D)
	cp $$($(1)_signed)/6_final.gds $$@
	cp $$($(1)_signed)/6_final.v build/$(1)/views/$(1).v
	cp $$($(1)_signed)/6_final.sdc build/$(1)/views/$(1).sdc
	-cp $$($(1)_signed)/6_final.spef build/$(1)/views/$(1).spef

# The timing views read sign-off's export of the signed database with sign-off's
# extraction at the view's own corner (flow/handoff_views.tcl, as the top's hand-off
# views do), in a work folder of their own. Written on the flow's 6_final.spef, which is
# one extraction for all three corners, the lane's slow view gave res_data[11] 0.127 ns
# less than sign-off's slow extraction does, and the fast view arcs up to 0.061 ns
# slower than its fast extraction: flat timing of the top (run profiler_rt5) read the
# path out of lane0 into result slice 0 at -0.193 ns where sign-off, on the views, read
# +0.010 ns. The top's wire values (flow/LEVEL/rc.tcl) go unused beside a SPEF.
$(1)_views_signoff = build/signoff/$(1)_views
$(1)_views_results = build/$(1)/views_work/results/$(PLATFORM)/$(1)/$($(1)_variant)
build/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib) &: \
		$$($(1)_signed)/6_final.gds flow/write_views.tcl flow/handoff_views.tcl constraints/view.sdc signoff/$(1).toml
	mkdir -p build/$(1)/views $$($(1)_views_results)
	signoff run signoff/$(1).toml -D variant=$($(1)_variant) -j $(NUM_CORES) --only parasitics \
		--out $$($(1)_views_signoff) > build/$(1)/views/signoff_parasitics.log 2>&1 || \
		{ tail -20 build/$(1)/views/signoff_parasitics.log; exit 1; }
	rm -f $$($(1)_views_results)/$(1)*.lib $$($(1)_views_results)/$(1).lef
	ln -sf $(CURDIR)/$$($(1)_views_signoff)/layout/final.odb $$($(1)_views_results)/6_final.odb
	cp constraints/view.sdc $$($(1)_views_results)/6_view.sdc
	$(foreach corner,$(VIEW_CORNERS),ln -sf $(CURDIR)/$$($(1)_views_signoff)/parasitics/$(view_extraction_$(corner)).spef \
		$$($(1)_views_results)/6_final.spef && \
		$(call orfs,$(1),$($(1)_variant)) WORK_HOME=$(CURDIR)/build/$(1)/views_work LAYER_PARASITICS_FILE= \
		run RUN_SCRIPT=$(CURDIR)/flow/handoff_views.tcl RUN_LOG_NAME_STEM=7_views_$(corner) CORNERS=$(corner) && \
		cp $$($(1)_views_results)/$(1)_$(corner).lib build/$(1)/views/ &&) true
	cp $$($(1)_views_results)/$(1).lef build/$(1)/views/$(1).lef

# an abstract of the placed block, so that the top can start before the block is routed
build/$(1)/views_placed/$(1).lef: $$($(1)_results)/3_place.odb
	mkdir -p build/$(1)/views_placed
	$(foreach corner,$(VIEW_CORNERS),$(call orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=$(corner) && \
		cp $$($(1)_results)/$(1)_$(corner).lib build/$(1)/views_placed/ &&) true
	cp $$($(1)_results)/$(1).lef $$@

$(1)-views-placed: build/$(1)/views_placed/$(1).lef
$(1)-netlist: $$($(1)_results)/1_synth.v
# closing rounds on the final database, each timed with sign-off's extraction of the
# variant before it: eco from base, eco2 from eco, eco3 from eco2, eco4 from eco3, eco5
# from eco4
$$($(1)_eco)/6_final.gds: $$($(1)_results)/6_final.gds build/$(1)/stamps/eco.sum
	mkdir -p $$(@D)
	signoff run signoff/$(1).toml -D variant=base --only parasitics --out build/signoff/$(1)_base
	$(call orfs,$(1),eco) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_FROM=base $($(1)_eco_settings)
	$(call orfs,$(1),eco) do-6_report do-gds

$$($(1)_eco)2/6_final.gds: $$($(1)_eco)/6_final.gds build/$(1)/stamps/eco.sum
	mkdir -p $$(@D)
	signoff run signoff/$(1).toml -D variant=eco --only parasitics --out build/signoff/$(1)_eco
	$(call orfs,$(1),eco2) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_FROM=eco $($(1)_eco_settings)
	$(call orfs,$(1),eco2) do-6_report do-gds

$$($(1)_eco)3/6_final.gds: $$($(1)_eco)2/6_final.gds build/$(1)/stamps/eco.sum
	mkdir -p $$(@D)
	signoff run signoff/$(1).toml -D variant=eco2 --only parasitics --out build/signoff/$(1)_eco2
	$(call orfs,$(1),eco3) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_FROM=eco2 $($(1)_eco_settings)
	$(call orfs,$(1),eco3) do-6_report do-gds

$$($(1)_eco)4/6_final.gds: $$($(1)_eco)3/6_final.gds build/$(1)/stamps/eco.sum
	mkdir -p $$(@D)
	signoff run signoff/$(1).toml -D variant=eco3 --only parasitics --out build/signoff/$(1)_eco3
	$(call orfs,$(1),eco4) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_FROM=eco3 $($(1)_eco_settings) $($(1)_skew_settings)
	$(call orfs,$(1),eco4) do-6_report do-gds

$$($(1)_eco)5/6_final.gds: $$($(1)_eco)4/6_final.gds build/$(1)/stamps/eco.sum
	mkdir -p $$(@D)
	signoff run signoff/$(1).toml -D variant=eco4 --only parasitics --out build/signoff/$(1)_eco4
	$(call orfs,$(1),eco5) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_FROM=eco4 $($(1)_eco_settings) $($(1)_skew_settings) $($(1)_last_settings)
	$(call orfs,$(1),eco5) do-6_report do-gds

$(1)-eco: $$($(1)_eco)/6_final.gds
$(1)-eco2: $$($(1)_eco)2/6_final.gds
$(1)-eco3: $$($(1)_eco)3/6_final.gds
$(1)-eco4: $$($(1)_eco)4/6_final.gds
$(1)-eco5: $$($(1)_eco)5/6_final.gds
$(1)-synth: $$($(1)_results)/1_synth.odb
$(1)-floorplan: $$($(1)_results)/2_floorplan.odb
$(1)-globalplace: $$($(1)_results)/3_3_place_gp.odb
$(1)-place: $$($(1)_results)/3_place.odb
$(1)-cts: $$($(1)_results)/4_cts.odb
$(1)-route: $$($(1)_results)/5_route.odb
$(1)-final: $$($(1)_results)/6_final.odb
$(1)-gds: $$($(1)_results)/6_final.gds
$(1)-views: build/$(1)/views/$(1).gds build/$(1)/views/$(1).lef
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

$(foreach stage,$(STAGES),$(eval $(stage): $(addsuffix -$(stage),$(LEVELS))))

# the main partition through global placement, held to its constraints, floorplan and scan targets
ci-flow: lane-globalplace profiler-netlist
	for mode in flow func shift; do \
		SIGNOFF_MODE=$$mode openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_placed.tcl \
			-log build/lane/check_placed_$$mode.log > /dev/null || \
			{ grep -E '^FAIL|^check_placed' build/lane/check_placed_$$mode.log; exit 1; }; \
		grep '^check_placed' build/lane/check_placed_$$mode.log; \
	done
	openroad -exit -no_splash scripts/check_floorplan.tcl -log build/lane/check_floorplan.log > /dev/null || \
		{ grep -E '^FAIL|^check_floorplan' build/lane/check_floorplan.log; exit 1; }
	grep -E '^(start|scan|chain|check_floorplan)' build/lane/check_floorplan.log

# Every level to GDS, then the sign-off command, the project's own checks and the
# hand-off views, with the lane's sign-off beside the top's build and threads pinned for
# each stage (scripts/make_signoff.sh, which writes each stage's time to
# build/signoff/stage_times.tsv). This runs outside CI, and what it fails on is the next
# work.
signoff:
	LANE_VARIANT=$(lane_variant) PROFILER_VARIANT=$(profiler_variant) scripts/make_signoff.sh

# The kit's extra DRC rules on the signed top, which its sign-off leaves out as a release
# does (signoff/profiler.toml); two of their decks run flat on one thread for about 3 hours.
drc-extra:
	signoff run signoff/profiler_drc_extra.toml -D variant=$(profiler_variant) --only drc -j 8 \
		--out build/signoff/profiler_drc_extra

clean:
	rm -rf $(addprefix build/,$(LEVELS)) build/tech
include flow/handoff.mk
