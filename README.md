# Conchos-SJP

Conchos-SJP is the solder-joint fillet profiler of a post-reflow 3D inspection processor, built in IHP SG13G2 at 118 MHz with end-of-life margins.
It takes height-map tiles from the sensor front end and lead descriptors from the host, cuts a 32x32 window around each lead, fits a toe, fillet and lead-top model along the lead's axis in one of four hardened `lane` partitions, and returns the wetting angle, the fillet height and the bridge gap on each side.
The top level `profiler` holds four 512x64 tile banks, and each lane holds four 256x32 window banks.

The design is **not signed off**.
The lane is signed off: its full sign-off run at commit 24835fa says **SIGNOFF PASS** (30 checks, drc included, 42 min at -j 6; run lane_s12 in runs/runs.csv), on the base variant built from the RTL of commit 8f2c2d9 with the flow of commit e471654 (runs/lane_rebuild.rst). The window cutter's beat register leaves the lane's RTL and layout as they were, but its bench runs inside the top, so the bench's cycles (28,950) and the lane's power with the workload's activity (21.195 mW) moved with the top's RTL; runs/signoff.csv holds the renewed figures, and that run's record check passed 18 of 18 on them.
The top's signed variant, eco3, is now run profiler_v with its three closing rounds profiler_ve, profiler_ve2 and profiler_vh (runs/profiler_fifo_spread.rst): the current RTL routed from its floorplan at the flow of commit a1f370b, with the tile FIFO's storage spread over all rows of the gap between the inner tile banks, and closing rounds at the flows of commits 3507d4a, bdaa7e4 and c0cf3c4 that balance core_clk's quarters, its spine branch and ctrl_clk on sign-off's extraction, mend slew with repeaters and fanout with nearby buffers, and repair hold.
Run v's detailed route reached 0 violations in 1 h 12 min at 8 threads (run u's stopped at 49 after 2 h 40 min, in one full spot of the FIFO's storage); the three rounds took 27, 6 and 12 minutes.
Sign-off of eco3 without drc (build/signoff/profiler_vh_nodrc, at commit c0cf3c4) passes 21 checks: hold at every corner (+0.026 ns fast), electrical (no slew, fanout or capacitance miss, every port buffered), clocks (core_clk port skew 0.192 ns), routing, lvs, antenna, rtl, equiv, crossings, ir (0.188%) and power (154.72 mW) among them; goals fails only because a run without the bench measures no bench figure.
Slack stays open on setup alone: -0.376 ns on 52 endpoints (TNS -7.07 ns; the previous eco2, on run n, read -1.406 ns on 338): engine 0's and engine 1's control through logic and repeater chains that cross the band, the tile FIFO's read pointer and the dispatcher into the result collector's gates.
drc passes on eco3 in a run of its own: 3 of 3 decks in 832 s at -j 8 (build/signoff/profiler_vh_drc, started at commit c0cf3c4), without the kit's extra rules, which sign-off's release bar leaves out over 10,000 cells and which have not been run on it.
The project's own checks on eco3: the clock tree passes (insertion 2.779 ns late-derated against 5.1 ns, skew across both levels 0.563 ns against 0.7 ns, worst clock transition 0.262 ns against 0.4 ns), hold buffers take 0.80% of the cell area, all 12 scan chains shift (20,167 flops), flat timing passes hold in both modes at both corners (+0.028 ns fast) and misses setup only at func slow (-0.376 ns, 62 endpoints, one of them -0.019 ns out of lane0), and the trunk rule is missed (9,538 pieces on 715 of 716 trunk nets). The kit's antenna deck made stricter (signoff help closing) reads nothing over 220 on eco3's GDS with the lanes in it: 12 items over 200, the worst 206.09 inside lane0, as on the first two rounds'.
A round with the setup repair on (profiler_ve3, ECO_SETUP=1, on ve2) stopped in the repair: OpenROAD's RSZ-0074, a net in the spine whose global route reached 1 of its 2 pins; sizing alone then stopped with segmentation faults (runs/profiler_fifo_spread.rst).
A clean `make signoff` builds base, eco, eco2 and eco3 with the current flow, which differs from these runs in two small ways: the scan_in ports get their buffer at the tree (run v got it in its first round), and the first round balances ctrl_clk by the u_csr registers' own regions and can take buffers out (ve2's form of the step, not ve's). No clean run of it has been made.
Of the checks run on eco3, only slack misses; lock, design, bench, coverage, mutants, gatesim, rebuilt, faults and record were not run on it (CI runs lock, design, bench, coverage and mutants on every change, last at commit 5f395d5).
Each figure below names its run and commit; the newest come from runs v, ve, ve2 and vh with their sign-off runs at commits 2df5eae, e32f892, 49fec3f and c0cf3c4 and their own checks, the lane's sign-off at commit 24835fa, and CI from a fresh clone at commit 5f395d5 (5 of 5 in 10 min 38 s).

![The routed top (run profiler_v, the base of the signed eco3 variant), drawn by placement density at this scale: the four lanes along the south edge, the tile banks along the north edge with the tile FIFO's storage between the inner two, and the band between them](runs/profiler_routed_v.png)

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
| Global-route overflow, top | 0 | **0** at both passes of this pass's top with fifty router rounds (71 and 86 with ten); the first pass's top 96, left to the detailed router | runs/profiler_tile_fifo.rst (runs profiler_fifo_g and profiler_fifo_f, commit 20c6ff8); runs/profiler_clock_trim.rst |
| Lane DRC, LVS, antennas, opens | clean | clean: drc 3 of 3, lvs 10 of 10, antenna 1 of 1, routing 6 of 6 | lane sign-off run of the base variant (RTL 8f2c2d9, flow e471654) at commit 24835fa (lane_s12) |
| Lane setup and hold at sign-off, both modes, slow and fast | 0 ns | setup 0.299 ns, hold 0.028 ns (slack 39 of 39 items); electrical 19 of 19 (first pass: 0.008 and 0.099 ns) | as above |
| Lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks passed, at the current RTL (first pass's eco2 variant: SIGNOFF PASS at the frozen RTL) | lane sign-off run of the base variant (RTL 8f2c2d9, flow e471654) at commit 24835fa (lane_s12) |
| Top setup and hold at sign-off, both modes | 0 ns | signed variant eco3 (run v with rounds ve, ve2 and vh): setup -0.376 ns (func, slow; 52 of 21,466 ends, TNS -7.07 ns), engine 0's and 1's control across the band, the tile FIFO's read pointer (-0.25 ns) and the dispatcher into the result collector's gates (-0.23 ns); **hold passes at every corner** (+0.026 ns fast, +0.087 ns typical, +0.123 ns slow); flat with the lanes, every load annotated: setup -0.376 ns (62 ends) and -0.019 ns out of lane0 into result slice 0, hold passing in both modes at both corners (+0.028 ns fast); setup not met (previous eco2 on run n: -1.406 ns, 338 ends; run v before its rounds -0.490 ns) | sign-off without drc of run vh at commit c0cf3c4; scripts/flat_timing.tcl on it |
| Top electrical, antennas and port skew | none over | **0 slew, 0 fanout, 0 capacitance misses**, every port buffered (the previous eco2: 83 slew and 35 fanout pins); antenna passes; port skew passes, core_clk 0.192 ns, ctrl_clk 0.127 ns, sensor_clk 0.080 ns against 0.5 ns | as above |
| Core insertion delay, lane alone | under 5.1 ns | 1.081 ns, 1.190 ns derated; skew 0.185 ns derated (eco2 of the first pass: 2.50 ns, skew 0.32 ns) | scripts/clock_tree.tcl on the signed lane (flow e471654) |
| Core insertion delay across the hierarchy | under 5.1 ns | **2.530 ns, 2.779 ns derated**, met (lane pins 1.311 to 1.449 ns against the plan's 1.4 ns, lane0 and lane3 over it; previous eco2 2.720 and 2.972 ns; first pass 5.23 and 5.77 ns) | scripts/clock_tree.tcl on run vh (run ve2 reads the same; vh added no clock cell) |
| Skew across the hierarchy | within 0.7 ns | **0.514 ns, 0.563 ns derated**, met (run ve 0.622 and 0.686 ns; previous eco2 0.752 and 0.815 ns; first pass 1.02 and 1.12 ns) | as above |
| Clock-net transition | 0.4 ns | **lane 0.174 ns; top 0.262 ns** at core_clock_west/A, none of 18,953 clock-net pins over (previous eco2: 2 pins over, worst 0.467 ns); every register clock pin within 150 ps at typical (sign-off's clocks check); met | scripts/clock_tree.tcl on the signed lane and on run vh |
| Hold buffers | under 10% of cell area | lane 0.51%; top 0.80% (previous eco2 0.74%, first pass 1.82%) | scripts/hold_buffers.tcl on the signed lane and on run vh |
| Static IR drop, lane | 1.5% | VDD 0.066%, VSS 0.063% with the workload's activity (the vectorless 2.07% of an earlier lane is an observation in runs/lane_ir_vectorless.rst) | the signed lane's sign-off run |
| Static IR drop, top | 1.5% | 0.188% on VDD, 0.104% on VSS, with the workload's activity (154.72 mW) | sign-off without drc of run vh |
| Clock trunks on Metal5 or TopMetal1 at double width | every segment | signed lane 2,357 pieces off the rule on 224 of 227 trunk nets (short hops on Metal2 to Metal4 near pins); top 9,538 pieces on 715 of 716, whose clock nets are held to Metal4 to TopMetal1 at single width (previous eco2 9,611 on 679); not met | scripts/trunk_layers.tcl on the signed lane and on run vh |
| Scan shift through every chain | every chain | lane 2 of 2 chains, 2,976 flops; top 12 of 12 chains, 20,167 flops | scripts/scan_shift.sh on the signed lane and on run vh |
| Top sign-off run | SIGNOFF PASS | not signed off. eco3 (run vh) without drc: 21 checks pass (hold, electrical, clocks, routing, lvs, rtl, equiv, ir, power, antenna, crossings, structure and more), slack is open on setup alone, and goals fails only because a run without the bench measures no bench figure. drc passes on eco3 (3 of 3 decks, 832 s) in a run of its own. The last complete run is the first pass's (**SIGNOFF OPEN** at the frozen RTL, drc 4.5 h, runs/signoff.csv) | sign-off without drc of run vh, commit c0cf3c4; drc on run vh alone, started at commit c0cf3c4; the first pass's complete run of the base variant (flow of commit 2f7bfb8), run at commit 6d902c8 |
| Top detailed routing | clean | run v: 0 router violations in the 11th round, and 0 after each closing round; sign-off's routing check (0 violations, 0 shorts, 0 opens) and lvs (11 of 11) pass on vh | runs profiler_v, ve, ve2 and vh (5_2_route.log, 6_eco.log) |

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

Outlines, fixed since RTL freeze:

| Level | Core (um) | Die (um) | Die area |
|---|---|---|---|
| lane | 1,636.32 x 960.12, 51.8% start utilization at freeze | 1,645.92 x 967.68 | 1.59 mm2 |
| profiler (strip) | 6,774.24 x 1,360.80, aspect 4.96 | 6,783.84 x 1,368.36 | 9.28 mm2 |

Open (the sign-off and own-check misses each with its figure in signoff/pending):
- the top's setup: -0.376 ns on 52 endpoints of the signed eco3 (run vh). The misses are the window cutter's engine control (engines 0 and 1: a word index into its launch registers' clock gates and flags, through logic and repeater chains that cross the band, since the placer, not timing-driven, spreads each engine's registers from x = 1,100 to 5,400 um), the tile FIFO's read pointer (-0.25 ns) and the dispatcher into the result collector's gates (-0.23 ns). Launch and capture in different quarters share only core_clk's root, so the end-of-life derate on about 2.2 ns of unshared tree costs some 0.35 ns on such paths. Attempts: the beat register (run u), the capture registers fixed under their banks, a closing round's repeaters on the slew nets (run ve, -0.490 to -0.456 ns) and its quarter balance (run ve2, -0.376 ns), and a third round with the setup repair on (profiler_ve3), which stopped with OpenROAD's RSZ-0074 on a spine net whose global route reaches 1 of its 2 pins; sizing alone, before the incremental global route, then stopped with a segmentation fault in the repair's pin swap and, without pin swaps, in its sizing move (two trials on ve2 in a session that wrote nothing); earlier ones are in runs/profiler_spine_tree.rst and runs/profiler_cutter.rst (fixing every crossing register as the specification's cutter floorplan places it overflowed the first global route by 90,754). Read from the RTL and the paths: an engine's send decision, from its word index and credit counts, loads its flight registers (permit, row start) and, through their clock gates, its launch registers, which are there to give each flight across the band a cycle of its own; the placer puts those registers beside the banks' arbiters (run v: every engine's launch registers at x = 4,490 to 5,390 um), so the decision itself crosses the band. Moved beside their engine after global placement (trial profiler_w, ENGINE_ANCHOR=1, off by default), those registers left the send logic by the arbiters, and the placement repair read -2.91 ns against run v's -0.52 ns, so the trial stopped at the tree; fixed above their lanes before global placement (trial profiler_wf, ENGINE_FLIGHT_ANCHOR=1, off by default), so that the placer pulls the send logic along, they gave -0.05 ns at the placement repair, but the first global route overflowed by 160 at -1.80 ns (run v: 0 and -0.49 ns), and, continued (run profiler_wf2), the repair on it reached -0.076 ns but the second route overflowed by 488 and read -3.15 ns with 215 slew pins, so it was not taken;
- the trunk rule at both levels. The signed lane misses it on 224 of 227 trunk nets (2,357 pieces, short hops on Metal2 to Metal4 near pins); three attempts are recorded (routing the trunks first, the same with Metal2 to Metal4 blocked, which stopped at DRT-1231, and a TopMetal1 clock pin, which lost its guides; runs/clock_tree_designed.rst). The routed top holds its clock nets to Metal4 to TopMetal1 at single width, since Metal5 and TopMetal1 alone overflowed TopMetal1 by 192, and misses it on 715 of 716 (9,538 pieces on run vh);
- a clean `make signoff` within 7 hours, with its stage times recorded. `make signoff` (scripts/make_signoff.sh) builds the lane beside the top's netlist, signs the lane off beside the top's build, and runs the top's sign-off beside its own checks, with threads pinned for each stage and each stage's time written to build/signoff/stage_times.tsv; the top's drc leaves out the kit's extra rules as sign-off's release bar does over 10,000 cells (`make drc-extra` runs them). No clean run of it has been made. From this pass's stage logs at 8 threads: the top from floorplan to GDS 1 h 45 min (run v, 1 h 12 min of it detailed routing), its closing rounds 27, 6 and 12 minutes, its sign-off without drc about 15 minutes and its drc about 14 minutes, the lane's full sign-off 42 minutes at -j 6;
- the figures of doc/integration.rst that are not yet of the signed eco3 (run vh): the per-corner insertion table is the previous eco2's (run IE), its supplies table the first pass's (with a sentence giving vh's drop), and several pin and floorplan figures are of run F or G as marked there. Its views are vh's (run HVH, `make handoff-profiler`);
- closing rounds that are not taken: profiler_e5 on the previous eco2 and profiler_uf on run u (runs/profiler_beat_register.rst), eco3 and eco4 on the previous eco2 (runs/profiler_cutter.rst), and profiler_ve3 on ve2 (above); ve and ve2 are the signed variant's first two rounds;
- release 1.0, which waits for a signed top.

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

## Using it

Tools: `signoff` (the machine's sign-off command), Verilator, Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `scripts/ci_check.sh` | the test command that CI runs: bench, coverage and mutants, the four-state reset check, the lane through global placement with its floorplan checks, and the early sign-off of both levels |
| `make lane-place`, `make profiler-place` | one level through detailed placement |
| `make lane-eco2`, `make profiler-eco3` | the closing ECO rounds on a level's routed database: `eco` from the flow's result, `eco2` from `eco`, `eco3` from `eco2`, each timed with sign-off's extraction of the variant before it |
| `make views` | the lane's views for the top (LEF, GDS, Liberty at slow, typical and fast) from its signed variant, one corner a session |
| `make handoff`, `make handoff-lane` | the hand-off views of both levels' signed variants (or of the lane alone) (GDS, LEF, Liberty at three corners, netlists with and without supplies, SPEF for each corner, SDC for each mode) under build/handoff, each level with a MANIFEST of sources and commands, and the trunk check on both |
| `make signoff` | every level to GDS, then `signoff run` on both levels, the project's own checks and `make handoff`, with the lane's sign-off beside the top's build and each stage's time in build/signoff/stage_times.tsv (scripts/make_signoff.sh); outside CI |
| `make drc-extra` | the kit's extra DRC rules on the signed top, which its sign-off leaves out as a release does (about 3 hours) |
| `signoff run signoff/profiler.toml` | the full sign-off of the top's signed variant (`-D variant=base` or `eco` judges another, and `-D netlist=VARIANT` names the synthesis that a run built from its own netlist is compared with); `signoff/lane.toml` for the lane's |
| `scripts/fit_layer_rc.py` | fits per-layer wire resistance and capacitance to sign-off's extraction of a routed level and writes the flow's parasitics file (flow/profiler/rc.tcl and flow/lane/rc.tcl are its output) |
| `scripts/scan_shift.sh [--bad] LEVEL [STAGE]` | flushes a pattern through every scan chain of a level's netlist; `--bad` breaks one chain and expects the failure |
| `scripts/clock_tree.tcl`, `hold_buffers.tcl`, `trunk_layers.tcl` | the project's clock, hold-buffer and trunk checks, run by `openroad` with LEVEL and DB in the environment |
| `scripts/flat_timing.tcl` | flat timing of the top with the lanes' netlists and parasitics, in both modes at the slow and fast corners, run by `sta`; it fails on any driver or load left without parasitics |
| `flow/check_opens.tcl` | run by the route stage of each level: extracts the routed database and stops on any net that a pin is not reached on |

`scripts/ci_check.sh` passed from a fresh clone with an empty HOME in 10 min 38 s at commit 5f395d5 (`.ci/run`, NUM_CORES=4 on 4 cores): 5 passed, 0 failed.
Build results go to `build/`, which is never committed.
The own checks are not in CI, since they need routed databases. Their bad inputs (tests/cases/trunk_span_on_metal3.tcl, trunk_span_single_width.tcl, scan_shift_lost_enable.tcl, opens_unrouted_net.tcl and flat_timing_lane_spef_left_out.tcl) were each seen to fail their check once (runs/clock_tree_designed.rst for the first, second and fourth).

## Documents

- `doc/specification.rst`: function, arithmetic, cycle budget, floorplan and clocking
- `doc/interface.rst`: ports, transfer formats, registers, resets and shared resources
- `doc/design_review.rst`: failing cases of the plan and of the changed clocking section, and their fixes
- `doc/integration.rst`: what chip integration needs: outline, pins, supplies, clocks, resets, scan, sequence rules and views
- `runs/`: the table of runs (`runs/runs.csv`), a record of each run that decided something, and the placed pictures of both levels
