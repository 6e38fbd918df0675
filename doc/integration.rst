Conchos-SJP chip integration
============================

This manual gives what a chip that instantiates ``profiler`` needs to know of it: its outline, pins, supplies, clocks, resets, scan chains, the sequence rules at its streams, and the views that ``make handoff`` writes.
The lane is given where its own views are handed off.
Function, registers and transfer formats are in the specification and in the interface specification (doc/interface.rst), which this manual does not repeat beyond the sequence rules.

The block is not signed off.
The lane is signed off at the current RTL: its base variant, built from the RTL of commit 8f2c2d9 with the flow of commit e471654, says SIGNOFF PASS (run L), and its views are handed off (run HL).
The top of the current RTL is routed (run V) and three closing ECO rounds on it (runs VE, VE2 and VH) give the variant that it signs off, eco3, whose views are handed off (run HVH); it is not signed off: its sign-off run without drc (VH) passes hold at every corner, the port skews, slew, fanout and antenna, and leaves setup open (-0.376 ns on 52 ends); drc passes on it in a run of its own (DVH).
The previous eco2, two rounds on run N (run E, handed off as run HE), read setup -1.406 ns with 83 slew and 35 fanout pins; its figures below are marked with its runs.
Figures of the previous routed top (run G) are kept below where they are marked as run G's.
Figures of the first pass's top (run PS), which predates the current RTL (no s_tile_tuser[4] start-of-tile flag, the older solver and window cutter, and the first pass's lane eco2), are kept below only where they are marked as the first pass's, and none of them holds for the current RTL.

Runs
----

Every figure below names one of these runs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 50 36

   * - Run
     - Pass
     - What it is
     - Record
   * - L
     - this
     - lane_rebuild_6: the lane's full sign-off run of the base variant, built by ``make lane-views`` from the RTL of commit 8f2c2d9 with the flow of commit e471654 (gate copies within 30 um), ``signoff run signoff/lane.toml -j 6 --record``, which ended ``SIGNOFF PASS lane: 29 passed`` with drc 3 of 3 decks in 2,551 s
     - runs/runs.csv, the lane rows of runs/signoff.csv, and the run record Lane rebuilt with this pass's RTL and the designed clock tree, section Fourth and fifth builds
   * - K
     - this
     - the project's own checks on L's database: scripts/clock_tree.tcl, scripts/hold_buffers.tcl, scripts/scan_shift.sh and scripts/trunk_layers.tcl
     - as for L
   * - HL
     - this
     - ``make handoff-lane NUM_CORES=4`` at commit c4a5242 on L's database, into build/handoff/lane
     - build/handoff/lane/MANIFEST (build output, not committed)
   * - J
     - this
     - clock insertion of the lane measured for this manual by lane_insertion.tcl, a script outside the repository and not a project check: OpenROAD at two threads with one corner's libraries loaded (slow, typ, fast in turn), on L's sign-off export (final.odb) with HL's SPEF of that corner, constraints/lane.sdc in func mode, clocks propagated, 2026-12-25, commit c4a5242
     - this manual
   * - F
     - this
     - the top of the current RTL with this pass's floorplan (flow of commit e471654), taken from synthesis to global route only in the trials profiler_fifo_c, profiler_fifo_d and profiler_fifo_f; the pin and bank positions below were read for this manual from its placed database (3_place.odb) and the tile FIFO's from the floorplan log of profiler_fifo_f (commit 0f53dd6)
     - runs/runs.csv
   * - G
     - this
     - profiler_g: the top of the current RTL (run F's floorplan and tree, the global route of trial profiler_fifo_g with fifty router rounds) taken through detailed routing to GDS as the base variant, and ``signoff run signoff/profiler.toml -D variant=g --only logic,layout,timing,lvs,levels,goals`` at commit 26b41b0 (drc left out)
     - runs/profiler_routed_g.rst, runs/runs.csv
   * - KG
     - this
     - the project's own checks on G's database: scripts/clock_tree.tcl (with the signed lane's database), scripts/hold_buffers.tcl, scripts/scan_shift.sh, scripts/trunk_layers.tcl and scripts/flat_timing.tcl
     - runs/profiler_routed_g.rst
   * - HG
     - this
     - ``make handoff-profiler NUM_CORES=4 HANDOFF_DIR=build/handoff_base`` at commit 26b41b0, with local changes in the working tree, on G's database
     - build/handoff_base/profiler/MANIFEST (build output, not committed)
   * - N
     - this
     - profiler_n: run G's floorplan and placement flow with the spine's clock subtree (flow of commit 2256fbf), placement to GDS at 7 threads, the base variant
     - runs/profiler_spine_tree.rst, runs/runs.csv
   * - E
     - this
     - eco2: two closing ECO rounds on N (profiler_neco at commit 5aeb7b9, profiler_neco2 at commit ccdab05), and ``signoff run signoff/profiler.toml -D variant=neco2 --only logic,layout,timing,lvs,levels,goals`` (drc left out), which passed 20 checks with slack and electrical open
     - runs/profiler_cutter.rst, runs/runs.csv
   * - KE
     - this
     - the project's own checks on E's database with the signed lane, commit ccdab05
     - runs/runs.csv (own_eco2)
   * - D
     - this
     - ``signoff run signoff/profiler.toml -D variant=n --only drc -j 4``, started at commit 5aeb7b9: 3 of 3 decks pass in 11,286 s
     - runs/runs.csv (profiler_n_drc)
   * - DE
     - this
     - ``signoff run signoff/profiler.toml -D variant=neco2 --only drc -j 8``, started at commit ccdab05: 3 of 3 decks pass in 11,460 s
     - runs/runs.csv (profiler_neco2_drc)
   * - V
     - this
     - profiler_v: the current RTL from its floorplan to GDS at 8 threads with the tile FIFO's storage spread over the gap's rows (flow of commit a1f370b), the base variant
     - runs/profiler_fifo_spread.rst, runs/runs.csv
   * - VE2
     - this
     - two closing rounds on V (profiler_ve, flow of commit 3507d4a; profiler_ve2, flow of commit bdaa7e4), and ``signoff run signoff/profiler.toml -D variant=ve2 -D netlist=v --only logic,layout,timing,lvs,levels,goals`` (drc left out) at commit 49fec3f, which passed 20 checks with slack open
     - runs/profiler_fifo_spread.rst, runs/runs.csv
   * - KV2
     - this
     - the project's own checks on VE2's database with the signed lane, commit 49fec3f
     - runs/profiler_fifo_spread.rst
   * - DV2
     - this
     - ``signoff run signoff/profiler.toml -D variant=ve2 -D netlist=v --only drc -j 8``, started at commit 49fec3f: 3 of 3 decks pass in 880 s
     - runs/runs.csv (profiler_ve2_drc)
   * - HV2
     - this
     - ``make handoff-profiler NUM_CORES=6 HANDOFF_DIR=build/handoff_ve2`` at commit 49fec3f with local changes, on VE2's database (the Makefile's eco2 folder holding run ve2's files), while VE2 was the signed variant
     - build/handoff_ve2/profiler/MANIFEST (build output, not committed)
   * - R1
     - this
     - release 1.0: ``make signoff`` from a fresh clone of commit 6480b15 with an empty build folder, 15 cores, 3 h 43 min (runs/release_1_0.rst); its top is eco3 built anew (base at 8 threads and three closing rounds), signed off with SIGNOFF FAIL (29 checks pass; slack open on setup, -0.182 ns on 26 endpoints; record failed on figures of the first pass, recorded since); its lane SIGNOFF PASS
     - runs/release_1_0.rst, runs/runs.csv, runs/signoff.csv
   * - HR1
     - this
     - the hand-off views that R1's make signoff wrote with ``make handoff`` (build/handoff of that clone: 12 files a level, trunk check FAIL at both levels, so the target fails)
     - build/handoff/LEVEL/MANIFEST of that run (build output, not committed)
   * - IR1
     - this
     - clock insertion of R1 measured for this manual by /tmp/ho/insertion_rel.tcl, a script outside the repository and not a project check: OpenROAD at one thread with one corner's libraries loaded a session (slow, typ, fast in turn), on R1's sign-off export (final.odb) and sign-off's extraction of that corner, with R1's lane views and constraints/profiler.sdc in func mode, clocks propagated, 2026-12-26
     - this manual
   * - VH
     - this
     - eco3: a third closing round on VE2 (profiler_vh, flow of commit c0cf3c4), and ``signoff run signoff/profiler.toml -D variant=vh -D netlist=v --only logic,layout,timing,lvs,levels,goals`` (drc left out) at commit c0cf3c4, which passed 21 checks with slack open on setup alone
     - runs/profiler_fifo_spread.rst, runs/runs.csv
   * - KVH
     - this
     - the project's own checks on VH's database with the signed lane, commit c0cf3c4
     - runs/profiler_fifo_spread.rst
   * - DVH
     - this
     - ``signoff run signoff/profiler.toml -D variant=vh -D netlist=v --only drc -j 8``, started at commit c0cf3c4: 3 of 3 decks pass in 832 s
     - runs/runs.csv (profiler_vh_drc)
   * - HVH
     - this
     - ``make handoff-profiler NUM_CORES=6 HANDOFF_DIR=build/handoff_vh`` at commit c0cf3c4 with local changes, on VH's database (the Makefile's eco3 folder holding run vh's files)
     - build/handoff_vh/profiler/MANIFEST (build output, not committed)
   * - HE
     - this
     - ``make handoff-profiler NUM_CORES=4 HANDOFF_DIR=build/handoff_eco2`` at commit d65f996, on E's database
     - build/handoff_eco2/profiler/MANIFEST (build output, not committed)
   * - IE
     - this
     - clock insertion of E measured for this manual by /tmp/ho/insertion.tcl, a script outside the repository and not a project check: OpenROAD at two threads with one corner's libraries loaded a session (slow, typ, fast in turn), on E's sign-off export (final.odb) and sign-off's extraction of that corner, constraints/profiler.sdc in func mode, clocks propagated, 2026-12-25, commit d65f996
     - this manual
   * - H
     - first
     - ``make handoff HANDOFF_DIR=build/handoff_test`` at commit 97478f1, on lane eco2 and profiler base: the views, their MANIFESTs, the outlines and pins read from their LEF, and the trunk check
     - build/handoff_test/LEVEL/MANIFEST (build output, not committed)
   * - I
     - first
     - clock insertion measured for this manual by /tmp/ho/insertion.tcl, a script outside the repository and not a project check: OpenROAD with one corner's libraries loaded a session (slow, typ, fast in turn), on H's sign-off export of each database and sign-off's extraction of that corner, constraints/LEVEL.sdc in func mode, clocks propagated, 2026-12-24, commit 97478f1
     - this manual
   * - LS
     - first
     - lane_signoff_4: the lane's full sign-off run of the eco2 variant, commit 6a914fb, SIGNOFF PASS
     - runs/runs.csv, runs/signoff.csv, README.md
   * - PS
     - first
     - profiler_signoff_4: the top's complete sign-off run of the base variant (flow of commit 2f7bfb8) with --record, run at commit 6d902c8, SIGNOFF OPEN
     - runs/runs.csv, runs/signoff.csv, signoff/pending, README.md
   * - SS
     - first
     - scripts/scan_shift.sh on the final netlists of lane eco2 and profiler base
     - README.md, commits 6a914fb and d2ed1e0
   * - B
     -
     - the bench, 11 of 11 runs passing
     - README.md, commit 37395aa
   * - D
     - first
     - a model of the lane's eco2 database written at the slow corner once with the end-of-life derates and once after unset_timing_derate, by /tmp/ho/derate_test.tcl, outside the repository and not a project check, 2026-12-24
     - this manual
   * - R
     - first
     - each SDC of run H read back in place of constraints/LEVEL.sdc by /tmp/ho/roundtrip.tcl (flow/handoff_sdc.tcl with that one change), outside the repository and not a project check, 2026-12-24
     - this manual

Figures of L that its records do not list are read from its report (build/signoff/lane/report.json).
Those of PS and LS were read from the first pass's reports.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um, from the die's origin)
     - Area
     - Run
   * - profiler
     - 6,783.84 x 1,368.36, LEF CLASS BLOCK, origin at the lower left
     - 4.80, 3.78 to 6,779.04, 1,364.58
     - 9.28 mm2
     - H; F, unchanged; README outline table
   * - lane
     - 1,645.92 x 967.68
     - 4.80, 3.78 to 1,641.12, 963.90
     - 1.59 mm2
     - HL and H, the same abstract; README outline table

The outlines are fixed figures of the floorplan scripts since RTL freeze.
Inside the profiler the four lanes sit in a row along the south edge, all R0, at x = 4.80, 1,670.40, 3,467.52 and 5,133.12 um and y = 3.78 um (u_lane0 to u_lane3, west to east), with 19.68 um channels between u_lane0 and u_lane1 and between u_lane2 and u_lane3, and the 151.20 um spine between u_lane1 and u_lane2.
Runs H and F placed u_lane1 at 1,670.88 um and u_lane2 at 3,467.04 um, with 20.16 um channels and a 150.24 um spine.

The four tile banks lie along the north edge at y = 1,171.80 to 1,363.14 um, all R0.
This pass's floorplan places them at x = 1,383.30, 2,187.78, 3,812.58 and 4,617.06 um (u_tile_bank0 to u_tile_bank3, lower left corners), so the inner two stand 840 um apart (run F).
The tile FIFO's 1,120 storage registers are fixed in that gap, below the north pins, within x = 2,984.64 to 3,798.72 um and y = 1,171.80 to 1,357.02 um, two columns an entry, each column's 35 registers spread over the 49 rows from the banks' lower edge to two rows below the core's top (run V; run F and the runs after it up to profiler_u packed them into the top 35 rows, y = 1,232.28 to 1,364.58 um).
In the first pass's top the inner banks stood 150 um apart around the north pins (run H).

Pins
----

Signal pins lie on the north and south edges only, each a 0.20 x 0.80 um rectangle at the die boundary; the east and west edges carry none (run H, from profiler.lef; placed by flow/profiler/pins.tcl).
The tables give the current floorplan.
Its north pins are those of this pass's run F, which adds s_tile_tuser[4], and the first pass's top and its abstract have one north pin less (run H).
Its south pins lie 0.48 um west of those of runs F and H, since their spine began 0.48 um further east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pitch
     - Span (x, um)
     - Lies in
   * - north
     - 76 (first pass 75)
     - Metal4
     - 1.92 um
     - 3,318.24 to 3,462.24 (first pass 3,460.32)
     - the 840 um gap between tile banks 1 and 2 (first pass 150 um)
   * - south
     - 268
     - Metal2 and Metal4 alternating, 134 each
     - 0.48 um between neighbours, 0.96 um on each layer
     - 3,326.88 to 3,455.04
     - the 151.20 um spine between u_lane1 and u_lane2, at least 10 um in from each side

The 268 south pins are, in order from the west: s_lead_tdata[0:63], s_lead_tvalid, s_lead_tlast, s_lead_tready, s_axil_awaddr[0:11], s_axil_awvalid, s_axil_awready, s_axil_wdata[0:31], s_axil_wstrb[0:3], s_axil_wvalid, s_axil_wready, s_axil_bresp[0:1], s_axil_bvalid, s_axil_bready, s_axil_araddr[0:11], s_axil_arvalid, s_axil_arready, s_axil_rdata[0:31], s_axil_rresp[0:1], s_axil_rvalid, s_axil_rready, ctrl_clk, ctrl_rst_n, test_mode, scan_en, scan_in[0:11], scan_out[0:11], m_result_tready, m_result_tlast, m_result_tvalid, m_result_tdata[0:63].
The 76 north pins are, from the west: sensor_clk, sensor_rst_n, s_tile_tdata[0:63], s_tile_tuser[0:4], s_tile_tvalid, s_tile_tlast, s_tile_tready, core_clk, core_rst_n (run F).
The first pass's top has s_tile_tuser[0:3] only, so the five pins after it lie 1.92 um further west (run H, see Tile and descriptor sequence).
The south pins are the same in both (runs H and F).

Positions of the pins a chip's clock tree must reach:

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Layer
     - x (um, pin centre)
     - x (um), first pass, run H
   * - core_clk
     - north
     - Metal4
     - 3,460.32
     - 3,458.40
   * - sensor_clk
     - north
     - Metal4
     - 3,318.24
     - the same
   * - ctrl_clk
     - south
     - Metal4
     - 3,409.92
     - 3,410.40
   * - core_rst_n, sensor_rst_n
     - north
     - Metal4
     - 3,462.24 and 3,320.16
     - 3,460.32 and 3,320.16
   * - ctrl_rst_n, test_mode, scan_en
     - south
     - Metal2, Metal4, Metal2
     - 3,410.40, 3,410.88, 3,411.36
     - 3,410.88, 3,411.36, 3,411.84

core_clk and ctrl_clk enter on opposite edges, 1,368 um apart in y.

The lane's 142 pins lie on its north edge on Metal4 at a 0.96 um pitch, x = 748.80 to 884.16 um, in the throat between its two north window banks: win_data[63:0], win_valid, win_last, win_ready, core_clk, core_rst_n, test_mode, scan_en, scan_in[1:0], scan_out[1:0], res_ready, res_last, res_valid, res_data[0:63] (run HL, from lane.lef, which is the same file as run H's, byte for byte).

Port budgets
~~~~~~~~~~~~

The block's constraints (constraints/profiler.sdc, carried by the hand-off SDCs) give each port a budget outside the block, as an input or output delay against the mean clock arrival at the block's registers, with every input driven by sg13g2_buf_2 and every output loaded with 15 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, max (ns)
     - shift, max (ns)
     - min (ns)
   * - s_tile_tdata, s_tile_tuser, s_tile_tvalid, s_tile_tlast, s_tile_tready
     - sensor_clk
     - 4.5
     - 4.5
     - 0.0
   * - s_lead_*, m_result_*
     - core_clk
     - 3.4
     - 3.4
     - 0.0
   * - s_axil_*
     - ctrl_clk
     - 8.5
     - 3.4
     - 0.0
   * - scan_in[9:0], scan_out[9:0], scan_en, test_mode
     - core_clk
     - 3.39 (40% of 8.474)
     - 10.0
     - 0.0
   * - scan_in[10], scan_out[10]
     - sensor_clk
     - 4.0
     - 10.0
     - 0.0
   * - scan_in[11], scan_out[11]
     - ctrl_clk
     - 6.78
     - 10.0
     - 0.0
   * - core_rst_n, sensor_rst_n, ctrl_rst_n
     - none
     - set_max_delay 8.4, clock latency ignored, no hold check
     - the same
     -

In func mode test_mode and scan_en are held at 0 by case analysis; in shift mode at 1.

Blockages and layers over the block
-----------------------------------

The first pass's profiler abstract (profiler.lef, run H) obstructs every routing layer of the kit, Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 and TopMetal2, over x = 4.80 to 6,779.04 um and the full height.
No layer is free over the block: its signals use Metal2 to TopMetal1 and its supply grid TopMetal2, the kit's top metal.
A chip route may reach the pins only from outside the die edge, and only the 4.80 um strips at the east and west edges are outside the obstruction.

The lane's abstract (lane.lef, run HL) obstructs Metal1 to TopMetal1 over x = 4.80 to 1,641.12 um, y = 3.15 to 967.68 um; TopMetal2 is free over the lane, and the top's grid uses it.

Supplies and IR drop
--------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Pins (first pass, run H)
   * - VDD
     - 18 TopMetal2 stripes, 4.0 um wide, running east to west over x = 4.80 to 6,779.04 um, at y = 77.38 to 81.38 um and every 75.6 um after, the last at 1,362.58 to 1,366.58 um
   * - VSS
     - 18 TopMetal2 stripes of the same width and length, at y = 39.58 to 43.58 um and every 75.6 um after, the last at 1,324.78 to 1,328.78 um

VDD and VSS stripes alternate 37.8 um apart.
TopMetal2 being the kit's top metal, the chip's grid meets the stripes on TopMetal2 itself.
Each lane's own grid ends in TopMetal1 pins (25 VDD and 24 VSS north-south straps, most of them 2.2 um wide, at a 75.6 um pitch), which the top joins from its TopMetal2 stripes; they are no concern of the chip.

The specification holds the static drop to 3% a rail, shared as 1.5% for the top's own grid and 1.5% for a lane's, because the two add.
Each share is measured from the level's own pins held ideal, so the drop in the chip's grid up to the profiler's pins is in neither, and the specification gives it no share of its own.

.. list-table::
   :header-rows: 1

   * - Grid
     - Limit
     - VDD
     - VSS
     - Run
   * - profiler's own, from its 18 + 18 TopMetal2 pins, first pass
     - 1.5%
     - 0.2155% (2.59 mV), estimate
     - 0.142% (1.70 mV), estimate
     - PS
   * - a lane's own, from its TopMetal1 pins
     - 1.5%
     - 0.0656% (0.79 mV), estimate
     - 0.0627% (0.75 mV), estimate
     - L

Both are static drops at the power of the bench's workload at the typical corner only, which is why they are marked as estimates.
The lane's is at its own 20.75 mW (L).
The top's in the table is the first pass's, at 150.4 mW for the whole block, 112.9 mW of it in the macros, where each lane counted with the 23.76 mW of the first pass's lane (PS and LS).
The current top's sign-off (VH) reads 0.188% on VDD and 0.104% on VSS at 154.72 mW for the whole block with the workload's activity at the typical corner, also an estimate for the same reasons.
Sign-off held every pin shape at the supply along its whole length.
The drop along the 6.77 mm TopMetal2 stripes themselves, for a chip grid that feeds them only at some points (their east and west ends, say), is not measured.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, func
     - Period, shift
     - Relation
   * - core_clk
     - north, Metal4
     - 8.474 ns (118 MHz)
     - 40 ns
     - reference
   * - sensor_clk
     - north, Metal4
     - 10.000 ns (100 MHz)
     - 40 ns
     - asynchronous to the other two
   * - ctrl_clk
     - south, Metal4
     - 16.948 ns (59 MHz)
     - 40 ns
     - core_clk divided by two outside the block, rising edges together at the block's pins

sensor_clk may run at any frequency from 25 MHz to 100 MHz; the minimum reset lengths hold over that range.

Insertion delay
~~~~~~~~~~~~~~~

The insertion is the delay from the clock pin to the clock pins of the registers and memories, with the constraints' sg13g2_buf_2 driving the clock pin; clock gates are not counted as sinks.
The chip's tree balances its own registers against these figures, and the port budgets above count from the mean.
Underated figures come from the timing with the end-of-life derate removed; late and early apply it (1.11 and 0.95 on cells, 1.05 and 0.95 on nets).

The signed lane's core_clk, from its pin to the lane's own registers and window banks (run J):

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Min, mean, max (ns)
     - Late max (ns)
     - Early min (ns)
   * - slow
     - 2,984
     - 0.937, 1.024, 1.117
     - 1.230
     - 0.890
   * - typ
     - 2,984
     - 0.604, 0.665, 0.726
     - 0.798
     - 0.573
   * - fast
     - 2,984
     - 0.413, 0.458, 0.501
     - 0.548
     - 0.392

The 2,984 sinks are the lane's 2,976 flip-flops and the eight clock pins of its four window banks.
The parasitics of run J annotate every driver but the 128 unconnected A_DOUT outputs of the window banks, which carry no clock.
scripts/clock_tree.tcl, with its own extraction, read an insertion of 1.081 ns (1.190 ns derated), a skew of 0.168 ns (0.185 ns derated) and a worst clock transition of 0.174 ns on the same database (run K).
The first pass's lane (eco2) reached its registers in 2.22 to 2.54 ns at slow (run I), so the current lane is clocked about 1.3 ns earlier and a top built around eco2 is not balanced for it.

The signed top of release 1.0 (eco3 of the clean make signoff, run R1), from each clock pin to the top's own registers and tile banks, with the constraints' sg13g2_buf_2 on the pin (run IR1); the lanes' registers add the lane's own insertion above to the lane pin's figure:

.. list-table::
   :header-rows: 1

   * - Sinks (eco3, release 1.0, run R1)
     - Corner
     - Sinks
     - Min, mean, max (ns)
     - Late max (ns)
     - Early min (ns)
   * - profiler core_clk, top registers and tile banks
     - slow
     - 6,968
     - 2.130, 2.253, 2.461
     - 2.700
     - 2.024
   * -
     - typ
     -
     - 1.373, 1.491, 1.645
     - 1.798
     - 1.304
   * -
     - fast
     -
     - 0.954, 1.051, 1.168
     - 1.272
     - 0.906
   * - profiler core_clk, the four lanes' clock pins (lane0 to lane3)
     - slow
     - 4
     - 1.534, 1.424, 1.466, 1.510
     - 1.681
     -
   * -
     - typ
     -
     - 1.035, 0.966, 0.999, 1.002
     - 1.130
     -
   * -
     - fast
     -
     - 0.744, 0.696, 0.723, 0.712
     - 0.810
     -
   * - profiler sensor_clk
     - slow
     - 1,167
     - 0.728, 0.810, 0.872
     - 0.961
     - 0.691
   * -
     - typ
     -
     - 0.462, 0.519, 0.561
     - 0.617
     - 0.439
   * -
     - fast
     -
     - 0.310, 0.350, 0.380
     - 0.416
     - 0.295
   * - profiler ctrl_clk
     - slow
     - 132
     - 2.126, 2.254, 2.331
     - 2.577
     - 2.020
   * -
     - typ
     -
     - 1.350, 1.446, 1.502
     - 1.658
     - 1.283
   * -
     - fast
     -
     - 0.937, 1.008, 1.049
     - 1.157
     - 0.890

The lane pins are given underated, one figure a lane, with the latest lane's late figure; they are read with the top's own buffer driving each lane pin and sign-off's extraction, where scripts/clock_tree.tcl drives it with the lane's own driving cell and its own extraction. The table of the previous eco2 (run IE) stood here before: its core_clk registers reached 2.070 to 2.714 ns at slow and its lane pins 1.434 to 1.759 ns.

The first pass's top, which does not match the current RTL and holds eco2 lanes (run I):

.. list-table::
   :header-rows: 1

   * - Sinks (first pass, run I)
     - Corner
     - Sinks
     - Min, mean, max (ns)
     - Late max (ns)
     - Early min (ns)
   * - profiler core_clk, top registers and tile banks
     - slow
     - 5,148
     - 4.31, 4.61, 5.39
     - 5.94
     - 4.09
   * -
     - typ
     -
     - 2.71, 2.91, 3.44
     - 3.79
     - 2.58
   * -
     - fast
     -
     - 1.83, 1.98, 2.36
     - 2.60
     - 1.74
   * - profiler core_clk, the four lanes' clock pins
     - slow
     - 4
     - 2.39, 2.47, 2.55
     - 2.81
     - 2.27
   * -
     - typ
     -
     - 1.50, 1.55, 1.61
     - 1.77
     - 1.43
   * -
     - fast
     -
     - 1.01, 1.04, 1.08
     - 1.18
     - 0.96
   * - profiler core_clk to the eco2 lanes' registers (lane pin plus inside the lane), estimate
     - slow
     -
     - 4.61, 4.80, 5.10
     - 5.61
     - 4.37
   * -
     - typ
     -
     - 2.90, 3.04, 3.21
     - 3.53
     - 2.76
   * -
     - fast
     -
     - 1.97, 2.05, 2.18
     - 2.39
     - 1.87
   * - profiler sensor_clk
     - slow
     - 1,151
     - 2.73, 3.04, 3.98
     - 4.38
     - 2.59
   * -
     - typ
     -
     - 1.72, 1.93, 2.54
     - 2.79
     - 1.63
   * -
     - fast
     -
     - 1.15, 1.30, 1.72
     - 1.88
     - 1.10
   * - profiler ctrl_clk
     - slow
     - 132
     - 4.40, 4.45, 4.50
     - 4.98
     - 4.18
   * -
     - typ
     -
     - 2.76, 2.81, 2.86
     - 3.16
     - 2.63
   * -
     - fast
     -
     - 1.87, 1.92, 1.97
     - 2.18
     - 1.78

The eco2 lanes' registers are an estimate: they rest on eco2's own database with its own sg13g2_buf_2 on its clock pin, where the top drives that pin with its clock buffer, and on the lane's abstract at the top.
scripts/clock_tree.tcl, with its own extraction, read 5.23 ns (5.77 ns derated) across the hierarchy and 2.30 to 2.46 ns at the lane pins on the same top (README, commit d2ed1e0), against the 5.1 ns target.
On the previous eco2, scripts/clock_tree.tcl read an insertion of 2.720 ns (2.972 ns derated) across the hierarchy, within the 5.1 ns target, a skew of 0.752 ns (0.815 ns derated) against 0.7 ns, and the four lanes' core_clk pins at 1.344, 1.447, 1.639 and 1.431 ns underated (lane0 to lane3) against the plan's 1.4 ns (run KE; run G: 2.830 and 3.087 ns, skew 0.935 and 1.011 ns).
That check drives each lane's clock pin with the lane's own sg13g2_buf_2, not the top's buffer.

The sign-off runs give the mean arrival that the port budgets count from, midway between early and late with the derate.
For the lane's core_clk it is 1.050, 0.682 and 0.469 ns at slow, typ and fast, and its 186 port registers lie within 0.057 ns of it at slow against a limit of 0.5 ns (L).
For the top's eco3 (VH) the means are core_clk 2.285, 1.506 and 1.058 ns, ctrl_clk 2.317, 1.482 and 1.031 ns, and sensor_clk 0.829, 0.530 and 0.356 ns at slow, typ and fast; the core_clk port registers lie within 0.192 ns of theirs at slow, ctrl_clk's within 0.127 ns and sensor_clk's within 0.080 ns, none over the limits.
On VH (as on VE2, whose clock cells it keeps) scripts/clock_tree.tcl read an insertion of 2.530 ns (2.779 ns derated) across the hierarchy, a skew of 0.514 ns (0.563 ns derated) within 0.7 ns, a worst clock transition of 0.262 ns, and the lanes' core_clk pins at 1.449, 1.314, 1.311 and 1.440 ns underated (lane0 to lane3) against the plan's 1.4 ns (KVH).
For the previous eco2 the means were core_clk 2.435, 1.628 and 1.153 ns, ctrl_clk 2.168, 1.396 and 0.975 ns, and sensor_clk 0.979, 0.621 and 0.412 ns at slow, typ and fast; the core_clk port registers lie within 0.331 ns of theirs at slow, ctrl_clk's within 0.116 ns and sensor_clk's within 0.066 ns, none over the limits (E).
On run G the core_clk port registers lay up to 0.604 ns from their mean at slow (272 of 570 over the 0.5 ns limit).
For the first pass's top it is core_clk 4.737, 2.990 and 2.029 ns, ctrl_clk 4.573, 2.890 and 1.974 ns, and sensor_clk 3.117, 1.976 and 1.332 ns (PS).
The registers on that top's core_clk and sensor_clk port paths spread beyond the limit at the slow corner, 0.79 ns and 0.96 ns (PS, profiler:clocks in signoff/pending), and ctrl_clk's spread is 0.043 ns.

The Liberty views carry the clock tree paths that write_timing_model found with an ideal edge at the pin (no driving cell), underated.
The lane's core_clk runs 0.80 to 0.99 ns at slow, 0.53 to 0.67 ns at typ and 0.38 to 0.48 ns at fast (min_clock_tree_path and max_clock_tree_path of run HL's views).
The first pass's profiler views give core_clk 2.01 to 5.00 ns at slow, 1.28 to 3.22 at typ, 1.70 to 2.24 at fast; sensor_clk 2.34 to 3.59, 1.50 to 2.32, 1.03 to 1.59; ctrl_clk 4.21 to 4.30, 2.65 to 2.75, 1.81 to 1.91 (run H).
Their fast minimum lies above the typical one; why was not found, so run I's table is the figure to balance against for that top.

ctrl_clk
~~~~~~~~

The block expects ctrl_clk to be core_clk divided by two outside it, with each rising edge of ctrl_clk on a rising edge of core_clk at the block's pins.
The paths between core_clk and ctrl_clk registers (the register settings copied into the window headers at dispatch, the status bits, counts and their W1C clears, the register reads of core-domain values) carry no synchronizer and are timed as synchronous from the pins (constraints/profiler.sdc; related_clocks in signoff/profiler.toml).
In the first pass's top ctrl_clk is delayed at its root by six cells, delay cells among them, set at the slow corner to meet core_clk at the registers that exchange data, and its registers are clocked 0.42, 0.29 and 0.21 ns before core_clk's registers in u_csr at slow, typ and fast (run I).

The worst slack of the crossings in the first pass's top, with both clocks' edges together at the pins, derated, func mode (run I):

.. list-table::
   :header-rows: 1

   * - Crossing
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - core_clk to ctrl_clk, setup
     - 4.132
     - 5.601
     - 6.430
   * - core_clk to ctrl_clk, hold
     - 0.600
     - 0.357
     - 0.221
   * - ctrl_clk to core_clk, setup
     - 4.247
     - 5.797
     - 6.677
   * - ctrl_clk to core_clk, hold
     - -0.133
     - -0.131
     - -0.166

A ctrl_clk that reaches its pin later than core_clk reaches its own by d takes d from the core-to-ctrl hold and the ctrl-to-core setup and adds it to the other two; an earlier one does the reverse.
In the first pass's top the ctrl-to-core hold already misses (into u_window_cutter/engine[3].header1 at every corner, part of profiler:slack in signoff/pending), so that top leaves the chip no margin for an error in this relation.
These crossings have not been timed on a top of the current RTL.
If the relation is broken (another ratio, another phase, an unrelated clock, or an error beyond the slacks above), those paths fail setup or hold in silicon without any check of the block seeing it: a lead can be dispatched with a corrupted setting, a register read can return a corrupted or metastable status or count, and a W1C clear can be lost.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer of its own domain inside the block, so the chip may release it at any time; each lane synchronizes core_rst_n itself.
The interface sets no order between the three resets, only each one's length and the clocks that run meanwhile.
The bench asserts all three together at power-up, each released after its own minimum length, and also applies each alone, several together, and each at its minimum length in every cycle of a transfer between clocks (run B; doc/interface.rst, Resets; doc/design_review.rst, N4).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks that must run
     - What it clears
   * - core_rst_n
     - 32 core_clk cycles
     - core_clk, sensor_clk and ctrl_clk
     - tile slots and stored tiles, descriptors, leads in flight (their results are lost), the lanes, status and counts, the tile FIFO on both sides
   * - sensor_rst_n
     - 32 sensor_clk cycles
     - sensor_clk and core_clk
     - tile_input and the tile FIFO on both sides; the tile being written is aborted without counting
   * - ctrl_rst_n
     - 8 ctrl_clk cycles
     - ctrl_clk
     - register settings to their reset values, the AXI4-Lite channels

s_tile_tready is low while the sensor or the core domain is in reset, s_lead_tready and m_result_tvalid while the core domain is, and the AXI4-Lite ready and valid outputs while the ctrl domain is.
With test_mode high each synchronizer is bypassed, so in shift mode a reset pin acts at once and the tester holds every reset inactive; with test_mode high ctrl_rst_n also reaches the AXI4-Lite ready and valid outputs without a register.

Scan
----

Every flip-flop is a scan flip-flop on one of 12 chains, each within one clock domain, so no lockup latch is needed; shift with test_mode and scan_en at 1 and every clock from its own pin at 25 MHz (40 ns).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Where
   * - scan_in[0] to scan_out[0], and [2], [4], [6]
     - core_clk
     - 1,488 each (run K); first pass 1,491 (run SS)
     - u_lane0 to u_lane3, the lane's scan_in[0]
   * - scan_in[1] to scan_out[1], and [3], [5], [7]
     - core_clk
     - 1,488 each (run K); first pass 1,490 (run SS)
     - u_lane0 to u_lane3, the lane's scan_in[1]
   * - scan_in[8], scan_in[9]
     - core_clk
     - first pass 2,572 each (run SS)
     - the top
   * - scan_in[10]
     - sensor_clk
     - first pass 1,151 (run SS)
     - the top
   * - scan_in[11]
     - ctrl_clk
     - first pass 132 (run SS)
     - the top

All 2,976 flip-flops of the current lane's final netlist are on its two chains, and a pattern shifted through each came out whole (run K).
The same holds for all 18,351 flip-flops of the first pass's final netlists (run SS).
No chain of a top of the current RTL has been shifted, because that top has no final netlist.
The simulation shows connectivity and order only.
Shift timing is the shift mode of sign-off, which the lane meets with a setup slack of 4.160 ns at slow and a hold slack of 0.028 ns at fast (L).
The first pass's top misses it in hold by 0.50 ns at the slow corner while its setup is met by 0.381 ns (PS).
No capture mode (test_mode 1, scan_en 0) is constrained, so capture timing is not signed off.
Clock gates take scan_en on their SCE input.

Tile and descriptor sequence
----------------------------

The sensor front end and the host follow doc/interface.rst; these are its sequence rules.

Tiles, on s_tile_* (sensor_clk):

- A tile is 1,024 beats, 16 beats a row, four heights a beat; s_tile_tlast is high on beat 1,024 only, and s_tile_tuser[3:0] on beat 1 gives the tile's sequence number modulo 16.
- s_tile_tuser[4] marks the start of a tile: high on beat 1, low on every other beat. A tile starts only on such a beat.
- Beats outside a tile (after a tile has ended or been dropped, before the next start of tile) are discarded and not counted.
- A tile is dropped when s_tile_tlast comes before beat 1,024, when beat 1,024 comes without it, or when a start of tile arrives before it has ended; a start of tile that drops a tile also starts a new one, and a beat with both s_tile_tuser[4] and s_tile_tlast high is a tile of one beat and is dropped. A dropped tile frees its slot, raises DROPPED_TILES and sets the tile-dropped status bit.
- The block stores two tiles; a tile starts only into a free slot, so s_tile_tready falls once the 16-entry FIFO fills while both slots are busy. A slot is freed after the last window of its tile is read.
- After the release of sensor_rst_n or core_rst_n, power-up included, beats are discarded up to the first start of tile, which starts the first tile: a tile whose first beat comes in the first cycle after the reset, or later, is kept.

Descriptors, on s_lead_* (core_clk):

- Descriptors come tile by tile in the order of the tiles; s_lead_tlast marks the last descriptor of a tile, and a tile without leads is closed by one descriptor of length zero with s_lead_tlast.
- Each descriptor carries the low four bits of its tile's number and is compared with the oldest complete tile, modulo 16, where k counts the tiles lost just ahead of this one, modulo 16 (a tile is lost when it is dropped, cut by a sensor reset or sent without its start mark; after an earlier complete tile k is the difference of the two numbers less one, and before the first complete tile after a core reset it counts only the tiles dropped or cut after their first beat had passed the FIFO): a difference of 0 cuts the lead from that tile (with s_lead_tlast, the slot is released after its last window); 1 to 7, if also below 16 - k, releases the current tile after its windows and compares again with the next complete tile; 8 to 15, or 16 - k to 15, returns an error result in order, raises MISMATCHED_LEADS, sets the tile-mismatch bit and releases nothing.
- The descriptors of up to 15 lost tiles in a row therefore return error results. After a run of 16 or more, the descriptor of the lost tile 16 places before the next complete tile is cut from that tile without the error bit, and descriptors and tiles stay 16 tiles out of step until a core reset. Before the first complete tile after a core reset, a run of more than eight lost tiles that holds an uncounted one can release that complete tile unread, and descriptors and tiles then stay out of step until a core reset.
- A descriptor of length zero cuts no window and returns no result, even on a mismatch.
- The dispatcher waits while no complete tile is stored.

Results, on m_result_* (core_clk): two beats for each lead of non-zero length, in descriptor order, with m_result_tlast on the second.

The current RTL (rtl/top/profiler.v and rtl/top/tile_input.v) has s_tile_tuser[4:0] since commit 1253ff6, and this pass's floorplan has its pin (run F).
The interface specification gained the flag at commit bffb6b0, after the first pass's databases were built, so the first pass's top, its layout and every view that can be handed off for it have s_tile_tuser[3:0] (run H).
A front end that works with those views follows the earlier rule instead (doc/interface.rst before bffb6b0): tiles are delimited by s_tile_tlast alone, so a tile starts on the beat after the previous s_tile_tlast; a tile whose s_tile_tlast comes before beat 1,024, or which reaches beat 1,024 without it, is dropped, the beats of a long one being discarded up to its s_tile_tlast; and after every release of sensor_rst_n or core_rst_n, power-up included, the block discards beats up to and including the next s_tile_tlast, so the front end sends one beat with s_tile_tlast after a reset or loses its first tile, which is discarded and not counted as dropped.

Timing status
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (func, slow)
     - Hold (slow, typ, fast)
     - Verdict
     - Run
   * - lane, base, current RTL
     - 0.299 ns
     - 0.092, 0.082, 0.028 ns
     - SIGNOFF PASS
     - L
   * - lane, eco2, first pass
     - 0.008 ns
     - 0.307, 0.169, 0.099 ns
     - SIGNOFF PASS
     - LS
   * - profiler, base, first pass
     - -2.083 ns (948 ends)
     - -0.501, -0.290, -0.182 ns
     - SIGNOFF OPEN
     - PS

The profiler has no sign-off figures at the current RTL.
This pass's top has reached global route only, where its two trials read a setup slack of -2.15 and -1.71 ns with an overflow of 428 and 193 (run F).
The top's sign-off times the lanes by their Liberty views, so its slack leaves out paths inside the lanes.

The session that writes each hand-off SDC reads constraints/LEVEL.sdc and reports the worst slacks at every corner and in both modes.
For the lane these equal run L's to 0.1 ps (run HL, logs/sdc_func.log and logs/sdc_shift.log), as they did for both levels of the first pass (run H).
Each of the first pass's SDCs, read back in place of constraints/LEVEL.sdc, gave the same figures to 0.1 ps (run R), and that read-back has not been repeated on run HL's SDCs.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/`` (``HANDOFF_DIR`` moves it), from the variant that each level signs off, as the Makefile's ``lane_variant`` and ``profiler_variant`` name it (base for the lane and eco3 for the top at present).
``make handoff-lane`` and ``make handoff-profiler`` write one level each.
It rebuilds no stage: the signed databases are read as they are, and a missing one stops it.
``build/handoff/LEVEL/MANIFEST`` names each file, its sha256, its source database and the command that wrote it, and states the end-of-life derate and the trunk check's verdict; nothing in the folder is edited by hand.

The lane's views are those of run HL, written from L's database (6_final.odb, sha256 34baf542) at commit c4a5242, with local changes in the working tree as its MANIFEST notes.
Their LEF is the first pass's, byte for byte, so the lane's outline, pins, obstructions and supply pins are unchanged.

The profiler's views are those of run HVH, written from the top's eco3 database (run vh's 6_final.odb, sha256 ced60f9d) at commit c0cf3c4 with the trunk check failing as in run KVH; their MANIFEST lists the twelve files.
They describe a block that is not signed off (setup open), and they are built around the lane views of run HL.
Run HV2 wrote the same views of VE2 (sha256 486dc1bd) while it was the signed variant.
The previous eco2's views are those of run HE (sha256 af66789a, commit d65f996).
Their LEF has 346 pins and the outline 6,783.84 x 1,368.36 um, as run HG's from G's database had.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corners and modes
   * - LEVEL.gds
     - the signed database's GDS; the profiler's has the lanes' and memories' layouts merged in
     -
   * - LEVEL.lef
     - abstract: pins, supply pins, obstruction of every occupied layer over the block (write_abstract_lef -bloat_occupied_layers)
     -
   * - LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib
     - timing model (write_timing_model), one corner an OpenROAD session
     - slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C (the memories' fast view is at -55 C); the constraints' flow mode: functional periods, test controls free
   * - LEVEL.v, LEVEL.pg.v
     - final netlist without and with supply pins, as sign-off exports it (physical-only cells left out)
     -
   * - LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef
     - sign-off's extraction of the layout
     - the kit's nominal extraction, capacitance scaled by 1.12 at slow and 0.88 at fast, resistance the same
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - constraints/LEVEL.sdc as an OpenROAD session reads it with SIGNOFF_MODE set and all three corners loaded, written by write_sdc
     - func and shift

How each view is written:

- The lane's GDS, LEF and Liberty are the files of build/lane/views, which the Makefile's own rule writes and which the top's sign-off reads; make handoff asks that rule again with the signed GDS held as it is, then copies them. From the commit after release 1.0 its LEF and Liberty are written as the profiler's are (flow/handoff_views.tcl, one corner a session), on sign-off's export of the lane with sign-off's extraction of each corner, and with a transition on the lane's core_clk port of 0.18 ns at slow, 0.11 ns at typical and 0.08 ns at fast (constraints/view.sdc): the model's arcs are tables of the output load alone at one clock transition, so a chip that gives a lane's clock pin a slower edge than these must time the lanes flat. On release 1.0's top the tree gave the four lane pins 0.102 to 0.174 ns at slow, 0.069 to 0.103 ns at typical and 0.048 to 0.073 ns at fast (sign-off's extraction of R1, read outside the repository); at 0 ns, as release 1.0's views were taken, res_data[11] read 0.06 ns shorter than at lane0's 0.106 ns. Release 1.0's lane Liberty read the flow's own extraction (6_final.spef, the typical one) at every corner: against the views of sign-off's extraction, its slow view was up to 0.197 ns faster (0.127 ns on res_data[11]) and its fast view up to 0.061 ns slower, so that top's sign-off timing was optimistic at slow and hid up to 0.061 ns of hold at fast on paths through the lanes' arcs (compared on the lane of release 1.0, arcs of the three views table by table, outside the repository).
- The profiler's LEF and Liberty are written by the same script through flow/handoff_views.tcl in a work folder of the hand-off, on sign-off's export of the database with sign-off's extraction of each corner, and with the lanes by their Liberty views; the profiler's Liberty therefore rests on the lanes' abstract for paths into the lanes.
- Netlists and SPEF come from ``signoff run signoff/LEVEL.toml -D variant=V --only parasitics`` into the hand-off's work folder; the SDCs are written from that export and extraction by flow/handoff_sdc.tcl.
- In the SDCs each port budget names the register nearest the mean clock arrival at all three corners (-reference_pin), a register of LEVEL.v; sign-off, with one corner a session, may name another register at each corner.

End-of-life derate, as it is applied: build/tech/end_of_life.sdc, written by flow/tech_change.tcl from the installed kit, holds ``set_timing_derate -late 1.11 -cell_delay``, ``-early 0.95 -cell_delay``, ``-late 1.05 -net_delay`` and ``-early 0.95 -net_delay``, with a maximum transition of 0.9 ns on data and 0.4 ns on clock paths; constraints/LEVEL.sdc sources it in every mode and at every corner.
The hand-off SDCs carry it, with the two early factors written as one (``set_timing_derate -early 0.95``).
The Liberty views carry no derate: write_timing_model leaves it out (the first pass's lane models with and without the derates came out the same, byte for byte, and equal to that pass's build/lane/views/lane_slow.lib; run D), so they hold underated delays, and whoever times with them applies the derate, to the block's arcs as cell delays.
Run D has not been repeated on the current lane, whose MANIFEST states the same (run HL).

make handoff also runs scripts/trunk_layers.tcl on each signed database.
It fails on the current lane, with 2,357 pieces on 224 of 227 trunk nets off the rule (runs HL and K), and failed on both levels of the first pass, lane 2,575 pieces on 556 of 558 trunk nets and top 10,346 pieces on 1,645 of 1,664 (run H; the trunk rule in the README's known weaknesses and signoff/pending).
The target writes every view first, prints each level's verdict and writes it into the MANIFEST, and then fails (make exits with status 2) whenever the check fails on either level, as ``make signoff`` does; the views and MANIFESTs stay in place.
Run again, it writes again only the views whose inputs changed (the signed databases and build/tech/end_of_life.sdc by content, the scripts by time), and always runs the check and writes the MANIFESTs.
