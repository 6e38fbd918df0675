# Conchos-SJP

Conchos-SJP is the solder-joint fillet profiler of a post-reflow 3D inspection processor, built in IHP SG13G2 at 118 MHz with end-of-life margins.
It takes height-map tiles from the sensor front end and lead descriptors from the host, cuts a 32x32 window around each lead, fits a toe, fillet and lead-top model along the lead's axis in one of four hardened `lane` partitions, and returns the wetting angle, the fillet height and the bridge gap on each side.
The top level `profiler` holds four 512x64 tile banks, and each lane holds four 256x32 window banks.

The design is **not signed off**. Release 1.0 (commit 6480b15, runs/release_1_0.rst) stands, and no later release has been declared.

The current design was laid out in run R5 (`make signoff` of commit 453f758, runs/release_1_1_r5.rst); the commits after it change records and documents only, and one comment of flow/profiler/global_route.tcl (the router's stop message), which makes the route stage's inputs differ from R5's. The lane says **SIGNOFF PASS** (30 checks, lock compared). The top's signed variant, eco5, says **SIGNOFF OPEN** with 29 checks passing (drc 3 of 3, lvs, routing, antenna, clocks, crossings, bench, coverage, mutants, gatesim, rtl, equiv, ir, power and record among them): setup misses by 0.069 ns on 5 of 21,756 endpoints, and 2 output ports' slews and one sensor clock leaf's fanout of 9 are over their limits. The project's scan shift, clock transition, trunk and flat-timing checks fail on it (see Open below).

![The routed top of run R5 (variant eco5 of commit 453f758, written by flow/layout_image.tcl), drawn by placement density at this scale: the four lanes along the south edge, the tile banks along the north edge with the tile FIFO's storage between the inner two, and the band between them](runs/profiler_routed_r5.png)

## Targets and measured results

Figures name the run and commit that made them. R5 is `make signoff` of commit 453f758 in a fresh clone (runs/release_1_1_r5.rst), its lane built in the same clone at commit 3b66953, whose lane inputs are the same.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (cycles a lead, 17th to 145th result) | at most 175 | workload 156; leads in a row across the tile 157 at four passes and 153 at one (rows run) | sign-off's bench in R5 |
| Start-up to first result (cycles) | recorded | 2,477 | as above |
| Bench runs passing | all | 12 of 12 (17 of 17 items) | as above |
| Line and branch coverage | 90% | top 97.5% of lines, 94.9% of branches; lane 96.5% and 92.9% | as above |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 27 of 30, 17 of 20; lane 28 of 30, 19 of 20 | as above |
| Lane cells, synthesis | 32,000 planned | 27,701 | lane synthesis in R5 |
| Top cells, synthesis (lanes apart) | 24,000 planned | 24,660 with buffers and ties (sign-off's count); 22,842 without buffers, ties and macros at commit 1253ff6, not counted so since | R5; commit 1253ff6 |
| Lane start utilization | 52% | 51.8% | lane floorplan, commit a3470b1 |
| Plain channels between lanes | at most 20 um | 19.68 um (41 sites) between lane0 and lane1 and between lane2 and lane3 | floorplan check of the placed top in R5 |
| Global-route overflow, top | 0 | 0 at both global routes, with one supply stack in four along the straps over the band's long rails (R4: 120) | R5 |
| Lane DRC, LVS, antennas, opens | clean | drc 3 of 3, lvs, antenna and routing pass | R5 |
| Lane setup and hold at sign-off, both modes, slow and fast | 0 ns | setup 0.299 ns, hold 0.028 ns | R5 |
| Lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | R5 |
| Top setup and hold at sign-off, both modes | 0 ns | eco5: setup **-0.069 ns** on 5 of 21,756 ends (func, slow; TNS -0.104 ns), not met; hold +0.055 ns. Routed base: setup -0.399 ns, hold -0.074 ns | R5 |
| Top electrical, antennas and port skew | none over | eco5: **2 slew pins over** (output ports m_result_tdata[24] 1.236 ns and [27] 1.055 ns at slow) and sensor_clock_leaf_1 with a fanout of 9, not met; antenna passes; port skew 0.206 ns against 0.5 ns | R5 |
| Core insertion delay, lane alone | under 5.1 ns | 1.081 ns, 1.190 ns late derated; skew 0.185 ns derated; clock transition 0.174 ns | scripts/clock_tree.tcl in R5 |
| Core insertion delay across the hierarchy | under 5.1 ns | 3.086 ns late derated, 2.809 ns underated | scripts/clock_tree.tcl on R5's eco5 |
| Skew across the hierarchy | within 0.7 ns | 0.656 ns late derated, 0.594 ns underated; met (R4 1.138 ns) | as above |
| Clock-net transition | 0.4 ns | lane 0.174 ns; top **0.422 ns** at core_clock_q2_level3_1/A, 1 of 19,456 pins over, not met | as above |
| Hold buffers | under 10% of cell area | lane 0.51%; top 0.54% | scripts/hold_buffers.tcl in R5 |
| Static IR drop, lane | 1.5% | VDD 0.064%, VSS 0.063% with the workload's activity (21.97 mW) | R5 |
| Static IR drop, top | 1.5% | 0.484% (VDD), 0.576% (VSS) with the workload's activity (158.1 mW); R4, with every supply stack, 0.127% and 0.102% | R5 |
| Clock trunks on Metal5 or TopMetal1 at double width | every segment | lane 2,357 pieces on 224 of 227 trunk nets; top 10,034 pieces on 812 of 815; **not met** | scripts/trunk_layers.tcl in R5 |
| Scan shift through every chain | every chain | lane 2 of 2 chains (2,976 flops); top **11 of 12**: the sensor_clk chain forks at a register copy that the first closing round made (19,033 of 20,274 flops on chains); not met | scripts/scan_shift.sh in R5 |
| Flat timing, both modes, slow and fast | no violation | eco5: func slow setup **-0.343 ns** (19 ends), not met; hold passes at both corners | scripts/flat_timing.tcl in R5 |
| Top sign-off run | SIGNOFF PASS | eco5: **SIGNOFF OPEN**, 29 checks passing; **not signed off** | R5 |

Outlines, fixed since RTL freeze:

| Level | Core (um) | Die (um) | Die area |
|---|---|---|---|
| lane | 1,636.32 x 960.12, 51.8% start utilization at freeze | 1,645.92 x 967.68 | 1.59 mm2 |
| profiler (strip) | 6,774.24 x 1,360.80, aspect 4.96: four lanes, two 19.68 um channels and a 151.20 um spine | 6,783.84 x 1,368.36 | 9.28 mm2 |

## Status

Closed:
- specification, interface and design review, with the cases of the reading of the changed clocking section and of the mends after the plan (N7 to N11);
- reference model and its cases, and the self-checking testbench with twelve runs, which covers the start-of-tile flag, runs of up to 16 dropped tiles and of nine lost tiles ending in a sensor reset or a tile without its start mark, both counters to their top bits and saturation, every port's ready and valid low from the instant its reset is asserted, leads in a row across the tile at one pass and at four, and every lane with the extreme leads;
- RTL of every unit at full size, one module per file; **RTL freeze** was declared at commit 6a914fb, and each change since names the sign-off report or the interface fault that it answers;
- the mends of commits 0cd4117 to 209135b and e58cded: the tile writer keeps the number of tiles lost just ahead of each complete tile, taken from the gap in the sequence numbers after an earlier complete tile, so that up to 15 lost in a row, dropped, cut by a sensor reset or sent without a start mark, return error results in order (nine or more had cut leads from the wrong tiles and released good tiles unread); each tile bank's arbiter grants the engines in the order in which their rows began there, so that leads in a row read 157 and 153 cycles a lead where they read 187 and 191; s_tile_tready falls at once with core_rst_n; and the channels between lanes are 19.68 um, the spine taking the 0.96 um;
- the outlines as fixed figures in the floorplan scripts, held by the die-area goals of the sign-off limits;
- constraints for both modes at both levels, the end-of-life settings script and the flow from synthesis to GDS, with designed clock trees at both levels and closing ECO rounds (flow/eco.tcl);
- the lane at the current RTL, signed off, with its hand-off views (`make handoff-lane`);
- the project's own checks: scan shift, clock insertion and skew with clock transition, hold-buffer area, trunk layers (widths from the technology, with two bad inputs that it catches), open nets after routing, flat timing (failing on any load without parasitics, with a bad input), the floorplan check (with a channel one site too wide as its bad input) and the four-state reset check;
- `make handoff`, which writes the hand-off views of the signed variants with a listing of their sources, and doc/integration.rst;
- the top's global route without overflow: one supply stack in four along the straps over the band's long rails, and the band's last route stops the stage on any overflow (R5: 0 at both routes, against 120 in R4);
- a `make signoff` that runs through within 7 hours (R1, 3 h 43 min, runs/release_1_0.rst; R5, 4 h 8 min from its restart), and **release 1.0**, commit 6480b15, whose verdicts runs/release_1_0.rst gives.

Open (each sign-off and own-check miss with its figure in signoff/pending):
- the top's setup: R5's eco5 misses by 0.069 ns on 5 ends, the worst from the window cutter engine 0's busy flag into the enable of core_clock_gate_907, which the closing rounds' useful skew does not move; flat timing reads -0.343 ns on 19 ends of the same netlist (runs/release_1_1_r5.rst);
- the top's electrical checks: the slews of m_result_tdata[24] and [27] (1.236 and 1.055 ns at slow) and the fanout of sensor_clock_leaf_1 (9);
- the scan shift check: the first closing round's fanout step copied the register u_tile_input/beat_data[29] with its scan input, so the sensor_clk chain forks there and the copy is on no chain;
- the clock transition of core_clock_q2_level3_1/A, 0.422 ns against 0.4 ns;
- the trunk rule at both levels: R5's lane misses it on 224 of 227 trunk nets (2,357 pieces, short hops on Metal2 to Metal4 near pins), and the top's on 812 of 815 (10,034 pieces); the trunk-first route of the lane (off in the flow, runs/lane_trunk_first.rst) reads 10 of 227 off the rule but fails sign-off's routing on 338 Metal5 spacing violations between trunks and other nets;
- the detailed route's antenna rounds: the route after the second one spent 66 minutes in one worker of its third round, as R4's did (25 minutes);
- the kit's antenna deck made stricter was run on R5's routed base only (76 items of Ant.b, 28 over 220), not on the signed variant;
- doc/integration.rst still carries figures of release 1.0 and earlier runs, as marked there, beside the floorplan figures of the current design.

## Choices

`ACCUM_SEGMENTS` is 3.
At 2 the lane drops one accumulator segment (27,249 to 25,569 cells in a hierarchical Yosys synthesis of commit a3470b1), but a lead of four passes then takes 1,008 lane cycles against 624 at 3, and the bench workload reads 245 cycles a lead, which the throughput limit of 175 does not allow.
A pass now takes 147 cycles at 3 segments (96 walk, 11 drain, 40 solve), within the 170 of the budget.

The lane synthesizes to about 27,600 cells, not the 16,000 first estimated, mostly because the kit has no full-adder cell and the solver (with its 24 x 32 multiplier and radix-4 divider), the three segment accumulators, the resampler and the stepper are arithmetic.
The locked plan of 32,000 a lane still holds.

The window cutter keeps a four-entry output FIFO per engine after its band registers. With the arbiters' order of row starts the bench's streams read at most 157 cycles a lead, so eight entries (about 1,040 more flip-flops) are not needed.

## Known weaknesses

These mutants survive the bench, each for a reason that no port shows in a legal run:
- `read_issued` of tile bank 3's arbiter without its reset: it reloads a zero on the first clock edge of any reset of legal length;
- `fifo_read` inverted in the tile writer's logic of `previous_valid`: at beat 1,024 of a tile an empty FIFO shows the tile's own beat 1,008 at its head, which never carries the last flag, so the inverted condition never sets the flag (reasoned, not proved);
- the clock of a result-order entry's gate inverted, and the write clock of one window bank inverted: both load registered values half a cycle early, and nothing reads them before the next rising edge;
- the skid register and open flag of a window link slice stuck: a lane lowers win_ready only after a window's last beat while its other slot is full, and with two credits a lane no third window is on offer then, so the skid is never loaded;
- bit 31 of a segment's moment sum inverted at its adder: a walk is always 96 samples, so the inversions cancel before the solver reads the sum;
- the divider's overflow flag inverted, read an even number of cycles after its test, and `busy` stuck at 1 in one solver step that already implies it.

- The bench's front end drops s_tile_tvalid without a handshake while the block is in reset, as if reset with it; strict AXI4-Stream does not allow that.
- The window link never stalls in any run, so the cutter FIFO's reservation limit is not exercised: a limit set too high still passed every run.
- The lane trusts the link's beat count and does not check a window's length.
- The 268 south pins fit the 151.20 um spine only by alternating Metal2 and Metal4 at a 0.48 um pitch.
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
- scripts/check_floorplan.tcl runs on placed databases (the lane's, and the top's for its channels and chains), so the scan shift simulation covers the final netlists.
- flat_timing counts unannotated drivers only, so a load on a net without a driver would not be counted.
- The spine's clock branch is one buffer level shorter than a quarter's and runs over short wires; the closing round pads it with buffers of the tree's own type, measured on sign-off's extraction, rather than matching its depth and wire in the tree itself.
- The closing round's fanout step gives a twin the farthest loads of its driver and places it on the driver, so a twin on a long net drives as much wire as the driver did. It also copies a register with its scan input, which left a copy off the sensor chain in R5.
- The top's drc leaves out the kit's extra rules, as sign-off's release bar does over 10,000 cells; they passed on the previous eco2 and on run n in runs of their own, and `make drc-extra` runs them on the signed top. They have not been run on run v or its rounds.
- The closing round's clock balance edits clock nets whose parasitics OpenSTA then drops, and its route replaces the nets that it touched, so its own figures are estimates: on run ve ctrl_clk ended 0.79 ns after core_clk in u_csr and the spine 0.23 ns after the band, against the round's aim of zero; the second round (ve2), timed on ve's extraction, took 7 of ctrl_clk's buffers and one of the spine's out again. The hold repair of a round reads those nets the same way.
- The placer is not timing-driven at the top (GPL_TIMING_DRIVEN = 0), so registers meant to cut a long path (the engines' beat registers) can land at either end of it.
- The useful-skew bound is read in the closing round's session (flow mode, sign-off's extraction of the variant before, new nets without parasitics), which stood up to 0.13 ns off the clock check's own reading on the same register (u_tile_fifo/read_gray[3] on run vs); the clock check after the round, not the round, holds skew to 0.7 ns. A useful-skew chain also delays the scan shift into its register, which the rounds' hold repair sees in the flow's own mode.
- Flat timing reads the m_result_tready port into the result collector 0.1 ns worse than sign-off's timing of the top on run vs3; why the two differ there was not read.
- The useful-skew rounds of release 1.1's candidate (run R2) shifted a sensor_clk port register by 1.30 ns, past sign-off's port skew; from commit 67440fd they shift core_clk captures only and none whose worst path starts at a port, but a core_clk register whose worst path is internal and that also takes a port's path can still be shifted, within the round's core_clk bound, not within the port skew limit.
- The hold repair of a closing round puts delay cells wherever a net's hold miss is, also on paths that already miss setup: on R2 the fifth round put two (2.05 ns) on the tile FIFO's fill logic, on the path from the s_tile_tvalid port.
- With the lane's trunks routed first, the signals' route checks signals against the fixed trunks as fixed shapes only, so its clean result is not a clean layout; the route of the whole lane after it (flow/trunk_release.tcl) is what shows it clean, and it can move trunks again.
- The top's route stage stops on overflow at the band's last global route, but the antenna repair's reroute after it allows congestion, so overflow that its diodes bring would reach detailed routing unchecked.
- The dispatcher takes the number of lost tiles from the gap in the sequence numbers, so it assumes that the sensor numbers its tiles consecutively. After 16 or more lost tiles, descriptors and tiles stay 16 tiles out of step until a core reset (Interface, Lead descriptors); the bench brings them back in step with 16 tiles that have no descriptors, and the core reset that the interface names is not run there.
- Before the first complete tile after a core reset, a lost tile counts only if it reached the tile writer. The bench runs no such case with a tile that did not reach it, so the bound that the interface states there is not exercised.
- The rows run's figure before the arbiters' order depended on the layout of its leads (164 to 253 cycles a lead over the layouts tried while it was written); the committed layout, with the four-pass stream first, is one on which the earlier cutter fails both streams.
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

`scripts/ci_check.sh` passed from a fresh clone with an empty HOME in 9 min 25 s at commit b8fa83d (`.ci/run`, NUM_CORES=4 on 4 cores): 5 passed, 0 failed. At commit 7c43037 it failed once in sign-off's mutants check (Text file busy when its bench was started), which is listed under Known weaknesses, and passed when run again.
Build results go to `build/`, which is never committed.
The own checks are not in CI, since they need routed databases. Their bad inputs (tests/cases/trunk_span_on_metal3.tcl, trunk_span_single_width.tcl, scan_shift_lost_enable.tcl, opens_unrouted_net.tcl, flat_timing_lane_spef_left_out.tcl and floorplan_wide_channel.tcl) were each seen to fail their check once (runs/clock_tree_designed.rst for the first, second and fourth), and make signoff requires the floorplan check to reject the last.

## Documents

- `doc/specification.rst`: function, arithmetic, cycle budget, floorplan and clocking
- `doc/interface.rst`: ports, transfer formats, registers, resets and shared resources
- `doc/design_review.rst`: failing cases of the plan and of the changed clocking section, and their fixes
- `doc/integration.rst`: what chip integration needs: outline, pins, supplies, clocks, resets, scan, sequence rules and views
- `runs/`: the table of runs (`runs/runs.csv`), a record of each run that decided something, and the placed pictures of both levels
