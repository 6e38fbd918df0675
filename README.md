# Conchos-SJP

Conchos-SJP is the solder-joint fillet profiler of a post-reflow 3D inspection processor, built in IHP SG13G2 at 118 MHz with end-of-life margins.
It takes height-map tiles from the sensor front end and lead descriptors from the host, cuts a 32x32 window around each lead, fits a toe, fillet and lead-top model along the lead's axis in one of four hardened `lane` partitions, and returns the wetting angle, the fillet height and the bridge gap on each side.
The top level `profiler` holds four 512x64 tile banks, and each lane holds four 256x32 window banks.

The design is **not signed off**.

**Release 1.0 is commit 6480b15.** `make signoff` from a fresh clone of it, with an empty build folder on this machine's 15 cores, ran in **3 h 43 min** (run R1, runs/release_1_0.rst, with each stage's time): the lane says **SIGNOFF PASS** (30 checks), and the top, eco3 built anew, says **SIGNOFF FAIL** with 29 checks passing (drc 3 of 3, lvs, bench, coverage, mutants, gatesim, rtl, equiv, electrical, clocks, antenna, ir and power among them), slack open on setup alone (-0.182 ns at the slow corner, func, 26 of 21,466 endpoints, TNS -2.321 ns; hold +0.044 ns fast) and record failed because runs/signoff.csv still held the first pass's figures; R1's figures are recorded there now. Its own checks: scan shift, clock tree (insertion 2.798 ns and skew across both levels 0.551 ns, late derated; clock transition 0.264 ns), hold buffers (0.70%), the four-state reset check and the lane's floorplan check pass; the trunk rule fails at both levels (lane 2,357 pieces on 224 of 227 trunk nets, top 9,558 on 715 of 716) and flat timing fails at func slow only (-0.182 ns, 37 ends, with -0.078 ns out of lane0). `make handoff` wrote every view of both levels and fails, as it is built to, on the trunk check. Every miss is in signoff/pending with its figure and cause.

**Since the release** the flow adds two closing rounds of useful skew (eco4 and eco5, ECO_USEFUL_SKEW; the Makefile's signed variant is now eco5, runs/profiler_useful_skew.rst). Each setup miss's capturing register or clock gate takes a short chain of sg13g2_buf_4 and sg13g2_buf_1 on its clock pin, where what it launches has the time to give and within a bound that keeps skew across both levels under 0.7 ns. The same two rounds on run vh (eco3 built before the release, -0.376 ns on 52 endpoints) gave run profiler_vs3: its full sign-off (at commit 1d07a57 with the planner of the next commit, build/signoff/profiler_vs3_full) passes 29 checks, drc, lvs, bench and mutants among them, with slack open on setup alone at **-0.011 ns on 2 endpoints** (TNS -0.018 ns; hold +0.052 ns) and record failing on the first pass's figures; the clock check reads skew 0.633 ns and insertion 2.849 ns late derated, hold buffers 0.81%; flat timing reads -0.109 ns on 15 ends at func slow, 12 of them from the m_result_tready port into the result collector, which sign-off's own timing passes. The remaining 11 ps are engine 1's producing flag, whose chain stands at the skew bound. On release 1.0's own eco3 the Makefile's eco4 and eco5 rounds (runs profiler_rt4 and profiler_rt5, at the flow of the commit that records them) reach **-0.005 ns on 1 endpoint** (an arbiter's permit into a pending flag), hold +0.053 ns, with 14 sign-off checks passing in layout and timing (clocks among them) and the clock check at insertion 3.010 ns and skew 0.604 ns late derated; drc, lvs and the bench were not run on it. **No clean `make signoff` of eco5 has been run.**

**From commit 86058ce** the lane's timing views are written as the top's hand-off views are, on sign-off's export of the lane with sign-off's extraction at each view's corner: written on the flow's one extraction, the slow view was up to 0.197 ns faster than sign-off's extraction makes it and the fast view up to 0.061 ns slower, so the top's sign-off read the path out of lane0 into result slice 0 at +0.010 ns where flat timing read -0.193 ns (run rt5). With those views sign-off read that path at -0.124 ns on run ry5, and flat timing at -0.184 ns: the model's arcs are tables of the output load alone, taken at a clock transition of 0, and lane0's pin sees 0.106 ns at slow. **From commit 9143a1e** the lane's views are taken at 0.18, 0.11 and 0.08 ns at slow, typical and fast (the largest that release 1.0's tree gives any lane pin, rounded up), and sign-off reads the path at -0.227 ns on ry5 (run profiler_ry5_nv2), 0.043 ns longer than flat. The last closing round (eco5) now leaves the quarter and spine balance out: on release 1.0's eco3 it then gave setup +0.006 ns and hold +0.053 ns on the earlier views (run ry5), where with the balance a pad of 0.103 ns on quarter 3 took 0.1 ns from a path into quarter 1 (rt5, -0.005 ns). A clean `make signoff` of commit 86058ce was started and stopped in its lane's route when the clock transition was found.

**Run R2**, a clean `make signoff` of commit 4aba6cd from a fresh clone (3 h 27 min, runs/release_1_1_candidate.rst), gave the lane SIGNOFF PASS again and the top (eco5) SIGNOFF FAIL with 27 checks passing: setup -0.635 ns on 13 endpoints at the tile input, sensor_clk's port skew 1.341 ns and 5 window-cutter slew pins at 1.056 ns. No release was declared from it.

**From commit 70ead7a** the design and flow change at the causes that R2 showed:
- the tile input keeps each beat one cycle in a beat register before the tile FIFO, and s_tile_tready reads registers only, since the path from the s_tile_tvalid port through the FIFO's fill logic took 5.38 ns where the sensor budget leaves 4.66 ns (design review N6; bench 16 of 16 at 167 cycles a lead, coverage 97.4% and 94.7%, mutants 27 of 30 and 18 of 20);
- the closing rounds' slew repair finds nets whose names have brackets, which it had skipped (R2's 5 slew pins were on one such net);
- the useful skew keeps every shifted register within 0.6 ns of the earliest core_clk register (R2's rounds had taken skew across both levels to 0.734 ns);
- core_clk's quarters and spine are balanced when the tree is built, and the spine's pads stand in front of its second cell, since the closing round's pads on the clock root's net sent that net onto 810 um of Metal3 (0.574 ns of clock transition at the west feed);
- from commit 3f2791e each window-cutter engine's grant chain is moved to its engine after global placement: placed from the new RTL, engine 1's stood 3.8 mm away by an arbiter and the tree's repair read -2.39 ns through it; with the move, -0.042 ns (runs profiler_tb1 and tb2).

**Run R3**, a clean `make signoff` of commit 3f2791e, was stopped at 05:10 UTC in the top's first closing round so that the work could land. The lane says **SIGNOFF PASS** again (setup 0.299 ns, hold 0.028 ns). The top's tree read -0.042 ns, but its global route left 21 overflow in one column under a TopMetal1 strap, and sign-off's extraction of the routed top reads setup **-2.934 ns** on engine 0's launch registers for bank 3, which the placer left by arbiter 3, 4 mm from the engine's logic; the top's sign-off was not reached (runs/release_1_1_r3.rst).

**The lane's trunk-first route** (TRUNK_FIRST_LEVELS=lane, off by default, runs/lane_trunk_first.rst) now sets TopMetal1's tracks at the trunk rule's pitch during the trunk step (commit 6ec18db): the route of the whole lane then begins at 1 violation instead of 94, and the routed lane reads **10 of 227 trunk nets off the rule (50 pieces)** with no open net (run lane_trunk_t12). The earlier figure of 73 of 227 came from a lane with 67 open trunk nets. Taken through the lane's sign-off (run lane_trunk_t13), that lane says SIGNOFF FAIL with 27 checks passing: routing fails on 338 Metal5 spacing violations, 336 of them between a trunk and another net, drc on the same (M5.b and M5.e) and electrical on 5 slew pins, so the route stays off.

CI passed at 166ddac (5 of 5 in 11 min 10 s) and at beebcce (5 of 5 in 11 min 9 s, `.ci/run` from a fresh clone with an empty HOME, NUM_CORES=4 on 4 cores); the commits after beebcce change the trunk-first route, which is off by default, and records.

The lane is signed off: its full sign-off run at commit 24835fa says **SIGNOFF PASS** (30 checks, drc included, 42 min at -j 6; run lane_s12 in runs/runs.csv), on the base variant built from the RTL of commit 8f2c2d9 with the flow of commit e471654 (runs/lane_rebuild.rst), and R1 rebuilt it from a clean checkout to the same figures (setup 0.299 ns, hold 0.028 ns, 21.195 mW).
Before the release the top's eco3 was run profiler_v with its rounds profiler_ve, profiler_ve2 and profiler_vh (runs/profiler_fifo_spread.rst): the tile FIFO's storage spread over all rows of the gap between the inner tile banks took the detailed route to 0 violations in 1 h 12 min at 8 threads (run u's stopped at 49 after 2 h 40 min), and vh's sign-off without drc passed 21 checks with setup at -0.376 ns on 52 endpoints. The kit's antenna deck made stricter (signoff help closing) reads nothing over 220 on release 1.0's GDS with the lanes in it: 30 items over 200, the 12 inside lane0 that vh's GDS had too (worst 206.09) and 18 at 200.72 on one spot of the band (x 4,373 um, y 1,033 um), in 24 min at 8 threads (run profiler_antenna_r1); it has not been run on vs3's or rt5's.
A round with the setup repair on (profiler_ve3) stopped with OpenROAD's RSZ-0074 and, as sizing alone, with segmentation faults, and two placement trials for the engines' flight registers (w, wf and its continuation wf2) did not route or time better; useful skew replaced them.
CI from a fresh clone with an empty HOME at commit 7c43037 failed once (4 of 5: sign-off's mutants check of the top stopped with "prlimit: failed to execute ... test=windows.sh: Text file busy" when its bench did not start) and passed when run again from a fresh clone (5 of 5 in 13 min 7 s); it passed at commits 2f5d1f6 and d334ea7 as well.
Each figure below names its run and commit; the newest come from R3 (commit 3f2791e, runs/release_1_1_r3.rst), R2 (a clean make signoff of commit 4aba6cd, runs/release_1_1_candidate.rst), R1 (commit 6480b15), the useful-skew rounds vs and vs3 (commits 1d07a57 and 2f5d1f6) and rt4 and rt5 (commit 7c43037), runs v, ve, ve2 and vh with their sign-off runs at commits 2df5eae, e32f892, 49fec3f and c0cf3c4, and the lane's sign-off at commit 24835fa.

![The routed top of release 1.0 (eco3 of run R1, written by flow/layout_image.tcl), drawn by placement density at this scale: the four lanes along the south edge, the tile banks along the north edge with the tile FIFO's storage between the inner two, and the band between them](runs/profiler_release_1_0.png)

The closure pass changes the design at the causes of the first pass's misses, each change after freeze with the sign-off report as its reason:
- the RTL: the lane solver's zero test has its own compare and its normalization chain is split (the lane had closed its solver paths only by useful skew, with 0.008 ns of setup slack); the solver's term reads its low bit from the step counter, since synthesis merged the two equal registers under the wrong name and the comparison of the RTL with the layout failed on 802 registers; each tile's first beat is marked by s_tile_tuser[4], so the first tile after a reset is kept; and the window cutter has register stages on every flight across the band (the top's worst paths, -0.68 and -0.53 ns);
- the clock trees: both levels take a tree of fixed structure built by flow/clock_build.tcl (specification, Clocking) in place of the tree builder's, with clock-gate copies of four registers within 30 um;
- the top's floorplan: the inner tile banks stand 840 um apart and the tile FIFO's 1,120 word registers are fixed in that gap under the north pins, since the placer had spread them over 5.9 mm of the band (sensor_clk gating checks -2.13 ns); the FIFO's sensor side and the s_tile port buffers are moved to them after global placement;
- the window cutter again (after the previous eco2's sign-off): a beat register between each engine's multiplexer and its output FIFO, so that the two no longer share a cycle (previous eco2: -1.17 ns on 190 endpoints); the bench still reads 168 cycles a lead;
- the top's flow again: each tile bank's capture registers fixed under its read data pins before global placement (CUTTER_ANCHOR, now on), the kit's fanout limit of 8 in the constraints after the floorplan, the spine's clock subtree on a branch of its own from the root (lane2's clock pin had been the latest, at 1.639 ns), and closing rounds that balance core_clk's quarters, the spine's branch and ctrl_clk on sign-off's extraction, each gap taken before any buffer goes in and a late branch giving buffers back, put repeaters on sign-off's slew nets and mend fanout misses without new wire (ECO_QUARTER_BALANCE, ECO_SPINE_BALANCE, ECO_CTRL_BALANCE, ECO_ELECTRICAL, ECO_FANOUT); and the tile FIFO's storage spread over all rows of the gap between the inner banks, which took the detailed route from 2 h 40 min and 49 violations (run u) to 1 h 12 min and none (run v);
- the flow: fixed outlines in the floorplan scripts, wire values fitted to sign-off's extraction at both levels, a stop on open nets after routing (flow/check_opens.tcl), flat timing with every load annotated, the trunk check's widths from the kit's technology, an ECO whose incremental global route reroutes only the nets it changed (runs/profiler_eco_incremental.rst), and `make handoff` with doc/integration.rst.

The signed lane passes setup and hold in both modes at every corner (setup slack 0.299 ns, hold 0.028 ns), electrical, clocks (clock pins within 150 ps at the typical corner), rtl, equiv, lvs, drc (3 of 3 decks), routing, ir and power (20.8 mW).
Its own checks: insertion 1.081 ns (1.190 ns derated), skew 0.185 ns derated, worst clock transition 0.174 ns, hold buffers 0.51% of cell area, both scan chains (2,976 flops), and the trunk rule missed on 224 of 227 trunk nets (2,357 pieces).

![The lane signed off at the current RTL, with the designed clock tree](runs/lane_routed_designed_tree.png)

The previous base (run profiler_g, runs/profiler_routed_g.rst) took the global route of run profiler_fifo_g, with no overflow at either pass, to the detailed router unchanged: 1 h 30 min at 7 threads, ending with 28 of the router's own violations in one 7 um spot of the tile FIFO's storage, which sign-off's routing check (0 violations, 0 shorts) and lvs (11 of 11) do not find. Against the first pass's routed top every class of miss is smaller: setup -1.531 ns against -2.083 ns, hold -0.179 ns against -0.501 ns, 40 slew pins against 1,563, 2 antenna nets against 205, core_clk port skew 0.604 ns against 0.79 ns, and sensor_clk's port skew, 0.96 ns there, now passes at 0.079 ns.
On run g the setup miss was tile bank 3's read alone (-1.531 ns), and moving its capture registers under the bank after global placement sent quarter 2's clock net round the die's south edge (runs profiler_fifo_j and m, runs/profiler_spine_tree.rst). Run n's report shows a second group as well, an engine's control registers through its multiplexer to its output FIFO (-1.17 ns), and both follow from where the placer puts the window cutter's registers; fixing them before global placement did not route (runs q and r, runs/profiler_cutter.rst).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench workload, cycles a lead) | at most 175 | 168, with the engines' beat registers as without them (159 before the cutter's band registers and the solver split) | sign-off's bench at commit 8d5803e; CI at commit 5f395d5 |
| Start-up to first result (cycles) | recorded | 2,510 (2,509 before the beat registers) | sign-off's bench at commit 8d5803e |
| Bench runs passing | all | 11 of 11 (16 of 16 items) | bench, commit 92a5ca1 |
| Line and branch coverage | 90% | top 97.4% of lines, 94.7% of branches; lane 96.5% and 92.9% | coverage, commit 92a5ca1 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 27 of 30, 18 of 20; lane 28 of 30, 19 of 20 | mutants, commit 92a5ca1 |
| Lane cells, synthesis | 32,000 planned | 27,584 (27,354 at freeze) | lane synthesis of commit be44f00 (a3470b1) |
| Top cells, synthesis (lanes apart) | 24,000 planned | 22,842 without buffers, ties and macros (21,443 at freeze) | profiler synthesis, commit 1253ff6 (30f6ef2) |
| Lane start utilization | 52% | 51.8% | lane floorplan, commit a3470b1 |
| Placed setup, lane, slow corner | at least -0.42 ns at the trial | -0.01 ns (TNS -0.03 ns) | lane placement, commit 245f5d0 |
| Placed setup, top, slow corner | at least -0.42 ns at the trial | -0.25 ns (TNS -1.84 ns) at the trial; -0.26 ns (TNS -1.47 ns) in this pass | top placements of commits 721147f and 3c3cbac |
| Global-route overflow, top | 0 | R3 **21**, in one column under a TopMetal1 strap, not met; **0** at both passes of this pass's top with fifty router rounds (71 and 86 with ten); the first pass's top 96, left to the detailed router | runs/profiler_tile_fifo.rst (runs profiler_fifo_g and profiler_fifo_f, commit 20c6ff8); runs/profiler_clock_trim.rst |
| Lane DRC, LVS, antennas, opens | clean | clean: drc 3 of 3, lvs 10 of 10, antenna 1 of 1, routing 6 of 6 | lane sign-off run of the base variant (RTL 8f2c2d9, flow e471654) at commit 24835fa (lane_s12) |
| Lane setup and hold at sign-off, both modes, slow and fast | 0 ns | setup 0.299 ns, hold 0.028 ns (slack 39 of 39 items); electrical 19 of 19 (first pass: 0.008 and 0.099 ns) | as above |
| Lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks passed, at the current RTL, and again from a clean checkout with the same figures (R1, R2 and R3) (first pass's eco2 variant: SIGNOFF PASS at the frozen RTL) | lane sign-off run of the base variant at commit 24835fa (lane_s12); release run R1 at commit 6480b15 |
| Top setup and hold at sign-off, both modes | 0 ns | run R3 (commit 3f2791e, stopped before the top's sign-off): -2.934 ns at sign-off's extraction of the routed base, before any closing round; run R2 (clean make signoff of 4aba6cd, not a release): setup -0.635 ns (func, slow; 13 ends, TNS -0.818 ns) at the tile input, hold +0.031 ns; release 1.0 (eco3 of R1): setup -0.182 ns (func, slow; 26 of 21,466 ends, TNS -2.321 ns), engine 1's word index into its producing flag the worst; **hold passes at every corner** (+0.044 ns fast, +0.137 ns typical, +0.224 ns slow); flat with the lanes: setup -0.182 ns (37 ends) with -0.078 ns out of lane0, hold passing in both modes at both corners (+0.028 ns fast). With the useful-skew rounds of the current flow on run vh (run vs3): setup **-0.011 ns on 2 ends**, hold +0.052 ns; flat -0.109 ns on 15 ends (12 from the m_result_tready port). Setup not met (eco3 on run vh -0.376 ns; previous eco2 -1.406 ns) | R2 at commit 4aba6cd; R1 at commit 6480b15 and its flat timing; full sign-off of vs3 at commit 2f5d1f6's flow |
| Top electrical, antennas and port skew | none over | R2: **5 slew pins over** (1.056 ns) and sensor_clk port skew **1.341 ns**, not met; **0 slew, 0 fanout, 0 capacitance misses**, every port buffered; antenna passes; port skew 0.131 ns against 0.5 ns (the previous eco2: 83 slew and 35 fanout pins) | R2 at commit 4aba6cd; R1 at commit 6480b15 |
| Core insertion delay, lane alone | under 5.1 ns | 1.081 ns, 1.190 ns derated; skew 0.185 ns derated (eco2 of the first pass: 2.50 ns, skew 0.32 ns) | scripts/clock_tree.tcl on the signed lane (flow e471654) |
| Core insertion delay across the hierarchy | under 5.1 ns | **2.547 ns, 2.798 ns derated**, met (vs3 2.849 ns derated, its latest sink a useful-skew register; vh 2.779 ns; first pass 5.77 ns); R2 3.178 ns derated | scripts/clock_tree.tcl in R1 at commit 6480b15 |; R2
| Skew across the hierarchy | within 0.7 ns | R2 0.652 ns, **0.734 ns derated, not met**; **0.502 ns, 0.551 ns derated**, met (vs3 0.577 and 0.633 ns; vh 0.514 and 0.563 ns; first pass 1.02 and 1.12 ns) | R2; as above |
| Clock-net transition | 0.4 ns | R2: top **0.574 ns** at core_clock_west_feed/A, 2 pins over, not met; **lane 0.174 ns; top 0.264 ns**, none of 18,953 clock-net pins over; every register clock pin within 150 ps at typical (sign-off's clocks check); met | R2; scripts/clock_tree.tcl in R1 |
| Hold buffers | under 10% of cell area | lane 0.51%; top 0.70% (R2 0.84%) (vs3 0.81%, first pass 1.82%) | scripts/hold_buffers.tcl in R1 |
| Static IR drop, lane | 1.5% | VDD 0.066%, VSS 0.063% with the workload's activity (the vectorless 2.07% of an earlier lane is an observation in runs/lane_ir_vectorless.rst) | the signed lane's sign-off run |
| Static IR drop, top | 1.5% | 0.165% with the workload's activity (154.71 mW) | R1's sign-off |
| Clock trunks on Metal5 or TopMetal1 at double width | every segment | lane 2,357 pieces off the rule on 224 of 227 trunk nets (short hops on Metal2 to Metal4 near pins); top 9,558 pieces on 715 of 716, whose clock nets are held to Metal4 to TopMetal1 at single width; not met; R2: lane the same, top 9,871 pieces on 811 of 815; the lane with its trunks routed first (off in the flow) 7 of 227 after the trunk passes | scripts/trunk_layers.tcl in R1 and in its make handoff |; R2; runs/lane_trunk_first.rst
| Scan shift through every chain | every chain | lane 2 of 2 chains, 2,976 flops; top 12 of 12 chains, 20,167 flops | scripts/scan_shift.sh in R1 |
| Top sign-off run | SIGNOFF PASS | R3 stopped before the top's sign-off; R2: SIGNOFF FAIL, 27 checks passing, slack open, clocks, electrical and record failing; **not signed off**: release 1.0 says SIGNOFF FAIL, 29 checks passing (drc 3 of 3, lvs, bench, coverage, mutants, gatesim, rtl, equiv and the rest), slack open on setup and record failed on the first pass's figures (recorded since); vs3 (the current flow's rounds on vh) the same with setup at -0.011 ns | R2 at commit 4aba6cd; R1 at commit 6480b15; full sign-off of vs3 |
| Top detailed routing | clean | R1: 0 router violations after the route and after each closing round; sign-off's routing check and lvs (11 of 11) pass | R1 |

## Status

Closed:
- specification, interface and design review, with the cases of the reading of the changed clocking section in the review;
- reference model and its cases, and the self-checking testbench with eleven runs, which now covers the start-of-tile flag, both counters to their top bits and saturation, and every lane with the extreme leads;
- RTL of every unit at full size, one module per file; **RTL freeze** was declared at commit 6a914fb, and the changes since (commits be44f00, 1eef9b8, fad6311 and 1253ff6) each name the sign-off report or the interface fault that they answer;
- the outlines as fixed figures in the floorplan scripts, held by the die-area goals of the sign-off limits;
- constraints for both modes at both levels, the end-of-life settings script and the flow library from synthesis to GDS, with designed clock trees at both levels and a closing ECO in two rounds (flow/eco.tcl);
- the lane at the current RTL, signed off (SIGNOFF PASS at commit 24835fa), with its hand-off views (`make handoff-lane`); the first pass's top has a complete sign-off run (SIGNOFF OPEN) at the frozen RTL;
- the lane's comparison of the RTL with the layout (rtl), which had failed on 802 registers because synthesis merged the solver's equal term and step bits under the wrong name (commit 8f2c2d9);
- the tile FIFO's placement: its storage is fixed in the gap between the inner tile banks and its sensor side follows it, and the sensor clock's pins lie within 0.083 ns of each other at placement (run profiler_fifo_f);
- the top of the current RTL routed to GDS (run profiler_g): global route without overflow, detailed routing in 1 h 30 min, no open net (flow/check_opens.tcl), and sign-off's routing, lvs, rtl, equiv, ir, power, crossings and structure checks passing; its clock insertion across the hierarchy (3.087 ns derated) and sensor_clk's port skew (0.079 ns) now pass, and 12 of 12 scan chains shift;
- the top routed again with the spine subtree (run profiler_n, now the base variant): no global-route overflow, one router violation left, no open net, and sign-off's clocks (core_clk port skew 0.333 ns) and antenna checks now pass beside routing, lvs, rtl, equiv, ir and power;
- the cause of the top ECO's full reroute, the order of the wire removal and the incremental global route in flow/eco.tcl: on the routed top its incremental global route rerouted 2,709 nets with no overflow (run profiler_geco);
- drc on the routed top of the current RTL (run g): 3 of 3 decks pass, in a run of its own of 3 h 27 min at 4 cores;
- the cause of the top ECO's detailed route not converging: detailed placement moved unchanged cells all over the routed top, and every net on them was routed again; with them locked the round on g routed 873 nets to 2 violations (run profiler_geco2);
- the cause of the top's worst clock pin (0.765 ns), of the late branch of its hold miss and of core_clk's late arrival in csr on run g: a third-level buffer of quarter 2 stood 170 um down the spine; the spine's registers now have a subtree of their own (flow/profiler/clock.tcl, run n);
- the project's own checks: scan shift, clock insertion and skew with clock transition, hold-buffer area, trunk layers (widths from the technology, with two bad inputs that it catches), open nets after routing, flat timing (failing on any load without parasitics, with a bad input), and the four-state reset check;
- `make handoff`, which writes the hand-off views of the signed variants with a listing of their sources, and doc/integration.rst.
- the top's hold and antenna at sign-off, by two closing ECO rounds on run n with unchanged cells locked (variant eco2, runs profiler_neco and profiler_neco2): 139 hold buffers and 304 bank input diodes, 582 nets routed again to 0 router violations; hold passes at every corner (+0.048 ns fast) and in flat timing in both modes; 20 of sign-off's checks pass without drc;
- drc on the previous eco2 (run n's rounds; 3 of 3 decks, 3 h 11 min at 8 cores) and on run n, its base (3 h 8 min at 4 cores), each in a run of its own;
- the tile FIFO's full storage spot, which had stopped run u's detailed route at 49 violations: the storage spread over all rows of the gap, and run v routed to 0 violations in 1 h 12 min (runs/profiler_fifo_spread.rst);
- antennas across the lane boundary, which sign-off does not see: the kit's antenna deck made stricter at run time (signoff help closing; not committed) reads nothing over 220 on the GDS of the first and second rounds with the lanes in it, 12 items over 200, the worst 206.09 inside lane0 (runs profiler_antenna_ve and profiler_antenna_ve2) and on the signed eco3's (run profiler_antenna_vh), the same; on the previous eco2 it had read 249.81 at tile bank 0's tied A_BIST_ADDR[5], an input that the flow now gives a diode;
- the top's hold at sign-off at every corner (+0.026 ns fast) and in flat timing in both modes, on the signed eco3 (run vh), whose round, with no clock cell to add, timed its hold repair on unbroken clock parasitics;
- the top's electrical checks (slew, fanout and port buffers) and clocks check (port skew 0.192 ns), and the project's clock checks at the top (insertion 2.779 ns, skew across both levels 0.563 ns, clock transition 0.262 ns, all late-derated), on the signed eco3 (runs ve2 and vh): closing rounds that put repeaters on sign-off's slew nets, move fanout loads to buffers beside them and balance core_clk's quarters, its spine branch and ctrl_clk with buffers of the tree's own type, each gap taken on sign-off's extraction before any buffer goes in.
- a clean `make signoff` within 7 hours: 3 h 43 min from a fresh clone of commit 6480b15 on 15 cores (run R1, runs/release_1_0.rst), with each stage's time; the lane signs off again from it with the same figures;
- **release 1.0**, commit 6480b15, from R1's make signoff and make handoff, whose verdicts are given above; the design is not signed off, and every miss is in signoff/pending;
- useful skew in the closing rounds (ECO_USEFUL_SKEW), which took release 1.0's eco3 from -0.182 ns to -0.005 ns (run rt5) and run vh's from -0.376 ns to -0.011 ns, with hold, clocks and skew across both levels still passing (runs/profiler_useful_skew.rst); setup itself stays open.

Outlines, fixed since RTL freeze:

| Level | Core (um) | Die (um) | Die area |
|---|---|---|---|
| lane | 1,636.32 x 960.12, 51.8% start utilization at freeze | 1,645.92 x 967.68 | 1.59 mm2 |
| profiler (strip) | 6,774.24 x 1,360.80, aspect 4.96 | 6,783.84 x 1,368.36 | 9.28 mm2 |

Open (the sign-off and own-check misses each with its figure in signoff/pending):
- the top's setup. R3 (commit 3f2791e, runs/release_1_1_r3.rst) routed its top with 21 global-route overflow in one column under a TopMetal1 strap and reads -2.934 ns at sign-off's extraction of the routed base, on engine 0's launch registers for bank 3: the placer left them by arbiter 3, 4 mm from the engine's send logic, as it had left the grant chain, and at placement 137 of the 176 engine launch registers stood more than 200 um from the cell that drives them (run profiler_tb2). Moving them to those cells after global placement, as the grant chain is moved (LAUNCH_ANCHOR, off by default), cleared the placement repair (+0.051 ns, run profiler_tb3) but left the tree's repair at -1.80 ns at clock-gate enables when it was stopped; why was not read. Before R3, run R2 (a clean make signoff of 4aba6cd) reads -0.635 ns on 13 endpoints, at the tile input's s_tile_tready register, with sensor_clk's port skew at 1.341 ns and 5 slew pins over (runs/release_1_1_candidate.rst; cause above); the same rounds with the useful skew on core_clk captures only (run profiler_rv5) read -0.724 ns on 19 endpoints, all on the s_tile_tvalid port's path, with port skew passing. Release 1.0 (R1) reads -0.182 ns on 26 endpoints: the window cutter's engine control across the band (an engine's word index into its producing flag, row start and launch clock gates), the tile FIFO's read pointer and the dispatcher into the result collector's gates, paths that launch and capture in different quarters of core_clk's tree, so that the end-of-life derate on about 2.2 ns of unshared tree costs some 0.35 ns on them. The current flow's useful-skew rounds (eco4 and eco5) take release 1.0's eco3 to -0.005 ns on 1 endpoint (run rt5), and took run vh from -0.376 ns on 52 endpoints to -0.011 ns on 2 (run vs3); the last is engine 1's producing flag, whose clock chain stands at the bound that keeps skew across both levels under 0.7 ns (0.633 ns measured), and the bound, read in the round's session, is up to 0.13 ns off the clock check's own reading on the same register. No clean make signoff of eco5 has been run. Earlier attempts: the beat register (run u), the capture registers fixed under their banks, repeaters and the quarter balance in the closing rounds (ve, ve2), the round's setup repair (profiler_ve3: RSZ-0074, then segmentation faults when sizing alone), and the engines' flight registers moved or fixed in placement (trials w, wf and wf2: worse at the placement repair, or a second global route overflowing by 488 at -3.15 ns); runs/profiler_fifo_spread.rst, runs/profiler_useful_skew.rst, runs/profiler_spine_tree.rst and runs/profiler_cutter.rst;
- flat timing at func slow: R2 -0.632 ns on 34 ends, from the tile input's path, with the path out of lane0 now passing (+0.055 ns); R1 -0.182 ns on 37 ends with -0.078 ns out of lane0 into result slice 0; on vs3 -0.109 ns on 15 ends, 12 of them from the m_result_tready port into the result collector's head and order gates, which sign-off's own timing of the top passes (the cause of the difference was not read);
- the trunk rule at both levels. The signed lane misses it on 224 of 227 trunk nets (2,357 pieces, short hops on Metal2 to Metal4 near pins); three attempts are recorded (routing the trunks first, the same with Metal2 to Metal4 blocked, which stopped at DRT-1231, and a TopMetal1 clock pin, which lost its guides; runs/clock_tree_designed.rst). The routed top holds its clock nets to Metal4 to TopMetal1 at single width, since Metal5 and TopMetal1 alone overflowed TopMetal1 by 192, and misses it on 715 of 716 (9,558 pieces in R1). `make handoff` fails on it, as it is built to. A route of the lane's trunks ahead of its signals (flow/trunk_route.tcl, runs/lane_trunk_first.rst) leaves 7 to 11 of 227 off the rule and the signals' route keeps them, but the route of the whole lane that mends what the trunk passes leave leaves 73 of 227 off (295 pieces), and it is off in the flow until a lane built with it meets the rule and signs off; R2's top misses the rule on 811 of 815 trunk nets (9,871 pieces); with TopMetal1's tracks at the rule's pitch during the trunk step (commit 6ec18db) the trunk-first lane reads 10 of 227 off the rule (50 pieces) with no open net, where the 73 of 227 above came with 67 open trunk nets (runs lane_trunk_t11 and t12), and through sign-off it fails routing on 338 Metal5 spacing violations, 336 of them between a trunk and another net (run lane_trunk_t13);
- the top's own clock check on R2: skew across both levels 0.734 ns late derated against 0.7 ns (0.652 ns underated), and 2 of 19,153 clock-net pins over 0.4 ns, the worst core_clock_west_feed/A at 0.574 ns, the far end of the clock root's net (R1's worst was 0.264 ns; sign-off's report shows 0.171 ns at the root's output, the cause, read since: the first closing round padded the spine's branch with 11 buffers in front of its feed, on the root's net, and routed that net again with 810 um on Metal3). From commit 70ead7a the spine and quarters are balanced when the tree is built and the spine's pads stand in front of its second cell, and the useful skew stays within 0.6 ns of the earliest register; no routed top with these changes has been measured by the clock check;
- the kit's antenna deck made stricter has not been run on the useful-skew rounds' GDS (vs3, rt5); it read nothing over 220 on R1's and vh's;
- the figures of doc/integration.rst that are not of release 1.0: the per-corner insertion table is R1's (run IR1), but its supplies table is the first pass's (with a sentence giving vh's drop), its views section names vh's views (run HVH; R1's are run HR1), and several pin and floorplan figures are of run F or G as marked there;
- closing rounds that are not taken: profiler_e5 on the previous eco2 and profiler_uf on run u (runs/profiler_beat_register.rst), eco3 and eco4 on the previous eco2 (runs/profiler_cutter.rst), profiler_ve3 on ve2, the trial rounds us, us2 and vs2, and rs4 and rs5, whose last chain ended in a sg13g2_buf_1 legalized 49 um from its register and broke sign-off's clock-pin slew limit (235 ps against 150 ps at typical), which the flow now avoids (runs/profiler_useful_skew.rst);
- the quarter balance of each closing round adds a pad of about 0.10 ns to every quarter more than half a pad early, so each round raises insertion (R1 2.798 ns, rt5 3.010 ns late derated, against 5.1 ns).

## Choices

`ACCUM_SEGMENTS` is 3.
At 2 the lane drops one accumulator segment (27,249 to 25,569 cells in a hierarchical Yosys synthesis of commit a3470b1), but a lead of four passes then takes 1,008 lane cycles against 624 at 3, and the bench workload reads 245 cycles a lead, which the throughput limit of 175 does not allow.
A pass now takes 147 cycles at 3 segments (96 walk, 11 drain, 40 solve), within the 170 of the budget.

The lane synthesizes to about 27,600 cells, not the 16,000 first estimated, mostly because the kit has no full-adder cell and the solver (with its 24 x 32 multiplier and radix-4 divider), the three segment accumulators, the resampler and the stepper are arithmetic.
The locked plan of 32,000 a lane still holds.

The window cutter keeps a four-entry output FIFO per engine after its band registers: eight entries read 164 cycles a lead against 167, for about 1,040 more flip-flops.

## Known weaknesses

These mutants survive the bench, each for a reason that no port shows in a legal run:
- `read_issued` of tile bank 3's arbiter without its reset: it reloads a zero on the first clock edge of any reset of legal length;
- the clock of a result-order entry's gate inverted, and the write clock of one window bank inverted: both load registered values half a cycle early, and nothing reads them before the next rising edge;
- the skid register and open flag of a window link slice stuck: a lane lowers win_ready only after a window's last beat while its other slot is full, and with two credits a lane no third window is on offer then, so the skid is never loaded;
- bit 31 of a segment's moment sum inverted at its adder: a walk is always 96 samples, so the inversions cancel before the solver reads the sum;
- the divider's overflow flag inverted, read an even number of cycles after its test, and `busy` stuck at 1 in one solver step that already implies it.

- The bench's front end drops s_tile_tvalid without a handshake while the block is in reset, as if reset with it; strict AXI4-Stream does not allow that.
- The window link never stalls in any run, so the cutter FIFO's reservation limit is not exercised: a limit set too high still passed every run.
- The lane trusts the link's beat count and does not check a window's length.
- The 268 south pins fit the 150 um spine only by alternating Metal2 and Metal4 at a 0.48 um pitch.
- A gated leaf of the designed tree is a copy of sg13g2_slgcp_1, a drive-1 cell, which drives up to four registers within 30 um of each other. The tile FIFO's storage takes 272 such copies at the top (768 when an entry lay along three rows).
- The tile FIFO's sensor side is moved to the storage after global placement by instance names (u_tile_input, u_tile_fifo, u_sensor_reset, u_sensor_request and the cells on the s_tile and sensor ports); a renamed module would be left where the placer put it.
- A top register lies eight cells from the core_clk port and a lane register nine (four below the quarter buffer and the lane's root and levels); the lane's shorter wires keep them within about 0.3 ns at placement, but the routed figure is not measured.
- ctrl_clk is padded with buffers of the tree's type until its mean arrival meets core_clk's in u_csr at the slow corner; on run ve2 the two meet there (2.494 and 2.500 ns) and stand 0.047 ns apart at the fast corner (1.109 and 1.156 ns), from flat timing. Its root carries 16 sg13g2_buf_16 in a chain (11 from the tree, 5 left of the closing rounds' after ve2 took 7 out), and the spine's branch 9.
- The lane's and the top's timing views carry no derate; the SDCs of the hand-off carry it.
- The lane's timing views are taken at one clock transition a corner (0.18, 0.11 and 0.08 ns), the largest of release 1.0's tree rounded up, since write_timing_model's arcs are tables of the output load alone. Against the edge that lane0 really gets, paths out of a lane read longer at slow (0.043 ns on res_data[11], run profiler_ry5_nv2) and its clock-to-output at fast 0.013 ns longer (lane alone, res_data[11], 0.048 against 0.08 ns), so hold out of the lanes at the top reads up to that much optimistic; flat timing's hold check has no such model.
- The diodes beside the lanes' pins at the top answer a rule that sign-off does not judge. A copy of the kit's antenna deck that credits no diode was run once on the first pass's routed top: it marked 242 to 489 items a layer under the cumulative rule Ant.b, from Metal3 to TopMetal2. Which of them the diodes protect was not analysed.
- The flow's setup repair strings buffers on paths it gives up on. They are taken out after the clock tree, after the top's global-route repair and in the ECO rounds, by odb, since OpenROAD's remove_buffers with bracketed names strips every buffer.
- The wire values fitted to sign-off's extraction come from the first pass's routes (the top's base variant and the lane's eco2 variant); they leave a mean absolute error of 12.5% and 13.7% of the total capacitance, and they are not refitted for each run. The lane has too little TopMetal1 to fit, so it takes the top's values for that layer.
- The scan shift simulation drives every clock from one source and has no cell delays apart from 100 ps on flop outputs, so it shows connectivity and order, not shift timing.
- The clock check measures a lane's insertion with the lane's own driving cell on its clock port, not the top's clock buffer.
- The ECO's repairs time new nets without parasitics, since sign-off's extraction is read from a file that does not hold them: its design repair sized buffers for no wire on the routed top (run profiler_geco2), and its hold repair reads new buffers' nets as ideal.
- At the top, core_rst_n into the lanes' reset pins is listed as a crossing of scheme other, which sign-off takes on its reason: each lane's own run checks its synchronizer.
- scripts/check_floorplan.tcl traces chains only on the placed lane, so make signoff runs it on the placed database and the scan shift simulation covers the final netlists.
- flat_timing counts unannotated drivers only, so a load on a net without a driver would not be counted.
- The spine's clock branch is one buffer level shorter than a quarter's and runs over short wires; the closing round pads it with buffers of the tree's own type, measured on sign-off's extraction, rather than matching its depth and wire in the tree itself.
- The closing round's fanout step gives a twin the farthest loads of its driver and places it on the driver, so a twin on a long net drives as much wire as the driver did.
- The top's drc leaves out the kit's extra rules, as sign-off's release bar does over 10,000 cells; they passed on the previous eco2 and on run n in runs of their own, and `make drc-extra` runs them on the signed top. They have not been run on run v or its rounds.
- The closing round's clock balance edits clock nets whose parasitics OpenSTA then drops, and its route replaces the nets that it touched, so its own figures are estimates: on run ve ctrl_clk ended 0.79 ns after core_clk in u_csr and the spine 0.23 ns after the band, against the round's aim of zero; the second round (ve2), timed on ve's extraction, took 7 of ctrl_clk's buffers and one of the spine's out again. The hold repair of a round reads those nets the same way.
- The placer is not timing-driven at the top (GPL_TIMING_DRIVEN = 0), so registers meant to cut a long path (the engines' beat registers) can land at either end of it.
- The useful-skew bound is read in the closing round's session (flow mode, sign-off's extraction of the variant before, new nets without parasitics), which stood up to 0.13 ns off the clock check's own reading on the same register (u_tile_fifo/read_gray[3] on run vs); the clock check after the round, not the round, holds skew to 0.7 ns. A useful-skew chain also delays the scan shift into its register, which the rounds' hold repair sees in the flow's own mode.
- Flat timing reads the m_result_tready port into the result collector 0.1 ns worse than sign-off's timing of the top on run vs3; why the two differ there was not read.
- The useful-skew rounds of release 1.1's candidate (run R2) shifted a sensor_clk port register by 1.30 ns, past sign-off's port skew; from commit 67440fd they shift core_clk captures only and none whose worst path starts at a port, but a core_clk register whose worst path is internal and that also takes a port's path can still be shifted, within the round's core_clk bound, not within the port skew limit.
- The hold repair of a closing round puts delay cells wherever a net's hold miss is, also on paths that already miss setup: on R2 the fifth round put two (2.05 ns) on the tile FIFO's fill logic, on the path from the s_tile_tvalid port.
- With the lane's trunks routed first, the signals' route checks signals against the fixed trunks as fixed shapes only, so its clean result is not a clean layout; the route of the whole lane after it (flow/trunk_release.tcl) is what shows it clean, and it can move trunks again.
- The route stage does not stop on global-route overflow: R3's top went into detailed routing with 21, against the rule that detailed routing starts only with none.
- The placer can leave a window-cutter flight's launch register at the far end of the band from the logic that drives it (R3: engine 0's launch registers for bank 3 by arbiter 3, -2.934 ns); only the engines' grant chains are moved after global placement. Moving the launch registers to the cells that drive them (LAUNCH_ANCHOR, off) cleared the placement repair (+0.051 ns) but left the tree's repair at -1.80 ns at clock-gate enables when it was stopped (runs profiler_tb3 and tb4).
- CI failed once at commit 7c43037 in sign-off's mutants check of the top: "the bench did not start: prlimit: failed to execute .../mutants/bench0/test=windows.sh: Text file busy". A second run from a fresh clone passed; the cause inside the sign-off command was not read, and it has not been seen before in this project's CI runs.

## Using it

Tools: `signoff` (the machine's sign-off command), Verilator, Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `scripts/ci_check.sh` | the test command that CI runs: bench, coverage and mutants, the four-state reset check, the lane through global placement with its floorplan checks, and the early sign-off of both levels |
| `make lane-place`, `make profiler-place` | one level through detailed placement |
| `make lane-eco2`, `make profiler-eco5` | the closing ECO rounds on a level's routed database: `eco` from the flow's result, `eco2` from `eco`, and so on to the top's `eco5`, each timed with sign-off's extraction of the variant before it; the top's `eco4` and `eco5` add useful skew |
| `make views` | the lane's views for the top (LEF, GDS, Liberty at slow, typical and fast) from its signed variant, one corner a session |
| `make handoff`, `make handoff-lane` | the hand-off views of both levels' signed variants (or of the lane alone) (GDS, LEF, Liberty at three corners, netlists with and without supplies, SPEF for each corner, SDC for each mode) under build/handoff, each level with a MANIFEST of sources and commands, and the trunk check on both |
| `make signoff` | every level to GDS, then `signoff run` on both levels, the project's own checks and `make handoff`, with the lane's sign-off beside the top's build and each stage's time in build/signoff/stage_times.tsv (scripts/make_signoff.sh); outside CI |
| `make drc-extra` | the kit's extra DRC rules on the signed top, which its sign-off leaves out as a release does (about 3 hours) |
| `signoff run signoff/profiler.toml` | the full sign-off of the top's signed variant (`-D variant=base` or `eco` judges another, and `-D netlist=VARIANT` names the synthesis that a run built from its own netlist is compared with); `signoff/lane.toml` for the lane's |
| `scripts/fit_layer_rc.py` | fits per-layer wire resistance and capacitance to sign-off's extraction of a routed level and writes the flow's parasitics file (flow/profiler/rc.tcl and flow/lane/rc.tcl are its output) |
| `scripts/scan_shift.sh [--bad] LEVEL [STAGE]` | flushes a pattern through every scan chain of a level's netlist; `--bad` breaks one chain and expects the failure |
| `scripts/clock_tree.tcl`, `hold_buffers.tcl`, `trunk_layers.tcl` | the project's clock, hold-buffer and trunk checks, run by `openroad` with LEVEL and DB in the environment |
| `scripts/flat_timing.tcl` | flat timing of the top with the lanes' netlists and parasitics, in both modes at the slow and fast corners, run by `sta`; it fails on any driver or load left without parasitics |
| `scripts/stage_table.py STAGE_TIMES_TSV` | writes build/signoff/stage_times.tsv as the stage time table of a release record in runs/; stops on any line that is not a stage time |
| `make TRUNK_FIRST_LEVELS=lane ...` | routes the lane's clock trunks ahead of its signals (flow/trunk_route.tcl, flow/post_detail_route.tcl, flow/trunk_release.tcl); off by default, runs/lane_trunk_first.rst |
| `flow/check_opens.tcl` | run by the route stage of each level: extracts the routed database and stops on any net that a pin is not reached on |

`scripts/ci_check.sh` passed from a fresh clone with an empty HOME in 11 min 9 s at commit beebcce (`.ci/run`, NUM_CORES=4 on 4 cores): 5 passed, 0 failed; the commits after it change records and the trunk-first route, which is off by default and not run by CI. At commit 7c43037 it failed once in sign-off's mutants check (Text file busy when its bench was started), which is listed under Known weaknesses, and passed when run again.
Build results go to `build/`, which is never committed.
The own checks are not in CI, since they need routed databases. Their bad inputs (tests/cases/trunk_span_on_metal3.tcl, trunk_span_single_width.tcl, scan_shift_lost_enable.tcl, opens_unrouted_net.tcl and flat_timing_lane_spef_left_out.tcl) were each seen to fail their check once (runs/clock_tree_designed.rst for the first, second and fourth).

## Documents

- `doc/specification.rst`: function, arithmetic, cycle budget, floorplan and clocking
- `doc/interface.rst`: ports, transfer formats, registers, resets and shared resources
- `doc/design_review.rst`: failing cases of the plan and of the changed clocking section, and their fixes
- `doc/integration.rst`: what chip integration needs: outline, pins, supplies, clocks, resets, scan, sequence rules and views
- `runs/`: the table of runs (`runs/runs.csv`), a record of each run that decided something, and the placed pictures of both levels
