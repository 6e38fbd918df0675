Top: the first routed top of the current RTL
============================================

Run profiler_fifo_g (runs/profiler_tile_fifo.rst) had reached global route with no
overflow at either pass and a flow estimate of -1.42 ns of setup and -0.32 ns of hold.
Its global-route database was taken to the detailed router unchanged, as flow variant g,
with the settings of the Makefile's route stage (flow/pre_detail_route.tcl, fifteen
rounds, two antenna rounds) at 7 threads. The global-route trials beside it are below.

Detailed routing and sign-off of run g
--------------------------------------

Detailed routing took 1 h 30 min (flow log 5_2_route). It ended with 28 violations of
the router's own checks (21 shorts and 7 spacing errors on Metal2, Metal4 and Metal5),
all within 7 um of one spot in the tile FIFO's storage (x = 3,182 to 3,189 um,
y = 1,329 to 1,335 um), unchanged from the fifth round to the fifteenth.
flow/check_opens.tcl passed: every routed net reaches its pins.

``signoff run signoff/profiler.toml -D variant=g --only logic,layout,timing,lvs,levels,goals``
(drc left out: at the top it takes about 4.5 hours) at commit 26b41b0:

+-------------+--------------------------------------------------------------------+
| check       | result                                                             |
+=============+====================================================================+
| pass        | size, structure, crossings, equiv, rtl, placement, macros, grid,   |
|             | routing (0 violations, 0 shorts, 0 of 50,142 nets open), power     |
|             | (150 mW), ir (VDD 0.207%, VSS 0.115%), lvs (11 of 11), corners,    |
|             | parasitics, sdc, constrained, exceptions, levels                   |
+-------------+--------------------------------------------------------------------+
| slack       | setup -1.531 ns at the slow corner, func (224 of 20,853 ends, TNS  |
|             | -40.06 ns), from tile bank 3's A_DOUT[19] to the window cutter's   |
|             | arbiter[3].captured[19]; hold -0.179 ns at the fast corner (249    |
|             | ends) and -0.076 ns at typical (26 ends), from result slice 2 to   |
|             | the result collector; hold at the slow corner passes (0.081 ns)    |
+-------------+--------------------------------------------------------------------+
| electrical  | 40 pins over the slew limit at the slow corner (worst 1.917 ns at  |
|             | u_window_cutter/wire24963/A against 0.9 ns); 35 input buffers at a |
|             | fanout of 9 against 8; no capacitance miss                         |
+-------------+--------------------------------------------------------------------+
| clocks      | core_clk port skew 0.604 ns at the slow corner against 0.5 ns (272 |
|             | of 570 port registers over); 0.487 ns at typical, 0.393 ns at fast;|
|             | sensor_clk 0.079 ns; every clock pin within 150 ps of slew at      |
|             | typical (worst 111.6 ps)                                           |
+-------------+--------------------------------------------------------------------+
| antenna     | 2 nets over the ratio of 200: arbiter[1].captured[53] (202.19) and |
|             | one window-cutter buffer net, both on Metal3                       |
+-------------+--------------------------------------------------------------------+
| goals       | die area passes; the bench figure is not measured when the bench  |
|             | is left out                                                        |
+-------------+--------------------------------------------------------------------+

Against the first pass's routed top (setup -2.083 ns, hold -0.501 ns, 1,563 slew pins,
205 antenna nets, port skew 0.79 ns on core_clk and 0.96 ns on sensor_clk) every class of
miss is smaller, and sensor_clk's port skew now passes.

The worst setup path
--------------------

::

    tile bank 3 A_CLK                     2.789 ns  (quarter 2 of the tree)
    A_DOUT[19]                   +7.207   9.996 ns  (the macro's read at the slow corner)
    three buffers, 870 fF of wire +1.858  11.865 ns
    arbiter[3].captured[19] CLK          10.874 ns  (quarter 1, 0.39 ns earlier than the bank)
    required, after uncertainty and setup 10.334 ns  slack -1.531 ns

The macro's read takes 7.2 of the 8.47 ns period, so its capture register has to stand
beside the bank and be clocked with it. The global placer put bank 3's capture
registers at x = 3,201 um, 1.4 mm west of the bank's outputs (x = 4,617 um on), near
the four engines that read them, and the tree then clocked them from the other quarter.

Global-route trials beside it
-----------------------------

+----+----------------------------------------------------+-----------------------------+
|    | change                                             | result                      |
+====+====================================================+=============================+
| h  | G's tree; the repaired nets routed incrementally   | -7.74 ns after the          |
|    | (4,787 nets) in place of a second full route       | incremental route; stopped  |
+----+----------------------------------------------------+-----------------------------+
| i  | G's flow, then a second repair on the second       | the repair stopped at       |
|    | route's parasitics and an incremental route of its | -1.339 ns on the capture    |
|    | 4,635 nets                                         | path; -6.82 ns after the    |
|    |                                                    | incremental route, on one   |
|    |                                                    | buffer's 1.1 mm net read at |
|    |                                                    | 2.29 pF                     |
+----+----------------------------------------------------+-----------------------------+
| j  | every register whose D is a tile bank's output     | 0 overflow at the first     |
|    | (256) moved under that output pin after global     | route, wire 6.60 m against  |
|    | placement                                          | 6.35 m; setup -3.73 ns and  |
|    |                                                    | hold -2.58 ns at the first  |
|    |                                                    | route                       |
+----+----------------------------------------------------+-----------------------------+
| k  | j, and the window cutter's 192 flight launch       | first route 17,143 overflow,|
|    | registers moved to the mean of their D drivers     | wire 8.42 m; stopped        |
+----+----------------------------------------------------+-----------------------------+

A first global route of run j's tree, read in a session of its own (the route script's
first pass, then the worst paths), showed where its hold went: the tree reached registers
far from the banks 3.0 to 5.2 ns after the clock edge at the fast corner (the dispatcher
at 3.06 ns), where run g clocks its core_clk port registers at 1.14 ns on average, so scan-input hold missed by up to 2.58 ns
and the reset's removal by 0.61 ns. Which branch of the tree the moved registers made that
slow was not traced.

The incremental global router takes the nets that a repair changes round the band, so
the band is routed from scratch after each repair (flow/profiler/global_route.tcl,
commit 26b41b0). Run k's heuristic also moved registers whose D is a tie cell or a
distant shared driver, which is the likely cause of its extra wire; it was not
analysed further.

Own checks on run g
-------------------

Run on the base variant's 6_final.odb (the same database as g) at commit 26b41b0, with the
signed lane's database and netlist (lane base, commit c4a5242):

- scripts/clock_tree.tcl: insertion across the hierarchy 2.830 ns, 3.087 ns derated,
  within 5.1 ns (the first pass's top read 5.23 and 5.77 ns); lane clock pins 1.314 to
  1.471 ns underated against the plan's 1.4 ns; skew 0.935 ns, 1.011 ns derated, against
  0.7 ns; 2 of 18,389 clock-net pins over 0.4 ns of transition, worst 0.765 ns at
  core_clock_q2_level3_1/A. FAIL on skew and transition.
- scripts/hold_buffers.tcl: 0.62% of cell area, under 10%. PASS.
- scripts/scan_shift.sh profiler 6_final: 12 of 12 chains, 19,903 flip-flops, all on
  chains. PASS.
- scripts/trunk_layers.tcl: 9,430 pieces on 678 of 678 trunk nets off the rule (the top's
  clock nets are held to Metal4 to TopMetal1 at single width). FAIL.
- scripts/flat_timing.tcl (sign-off's export and parasitics of g, the lane's of its
  signed run): every driver and load annotated; func slow setup -1.531 ns (229 ends, TNS
  -41.893 ns) and -0.342 ns out of lane0 (u_lane0/u_control/res_last to result slice 0),
  hold 0.081 ns; func fast hold -0.179 ns (222 ends); shift slow passes; shift fast hold
  -0.179 ns. FAIL in 3 of 4 modes and corners. The path out of lane0 does not appear in
  the top's own sign-off run, which reads the lane through its timing view.

Antennas across the lane boundary
---------------------------------

The kit's antenna deck made stricter at run time (no credit for a diode, the command of the
sign-off tool's closing notes) on g's GDS, KLayout in batch mode, about 25 minutes: it
marked 50 items under the cumulative rule Ant.b (2 on Metal2, 8 on Metal3, 10 on each of
Metal4, Metal5, TopMetal1 and TopMetal2) at five places, two of them inside lane0's and
lane1's area (x = 74.6 um, y = 125 um; x = 3,417 um, y = 145 um) and three in the band
(x = 2,562, 2,842 and 3,038 um). The ratio values that the report gives for these items
read 0, so the report does not show by how much they exceed the limit, and they were not
analysed further. The first pass's top had given 242 to 489 items a layer.

Hand-off views of run g
-----------------------

``make handoff-profiler NUM_CORES=4 HANDOFF_DIR=build/handoff_base`` wrote the twelve views
(GDS, LEF, Liberty at slow, typical and fast, netlists with and without supplies, SPEF at
three corners, SDC for func and shift) from the base variant's 6_final.odb in about three
minutes, with its MANIFEST; the trunk check in it fails as above.

Closing ECO on run g
--------------------

flow/eco.tcl from g's database with sign-off's parasitics of g (variant geco, 8 threads):
repair_design inserted 47 buffers on 89 nets and resized 40 cells; setup repair resized 191
cells and left -1.53 ns; useful skew put up to three buffers on the clock pins of 28
registers, 26 of them tile bank 3's capture registers (each with about 6 ns to spare
after it); hold repair inserted 138 buffers against 216 endpoints. Detailed placement
moved cells by up to 263 um, and 4,039 nets were to be routed again. The incremental
global route rerouted 2,709 of them with no overflow, so the fixed order of flow/eco.tcl
works on the routed top.

Its detailed route did not converge. With three rounds (the Makefile's earlier bound) it
stood at 11,730 violations after the third; given fifteen, the rounds read 40,335,
12,854, 11,730, 6,898, 5,477, 4,902, 4,534, 4,430 and 4,059 (1,396 shorts on Metal2,
811 on Metal3, 666 on Metal5, 535 on Metal4, and 648 spacing errors), each round taking
about 15 minutes, and the run was stopped after the ninth. The router's first route of the whole top went from 53,677 to 28 in five rounds, so the
ECO's rerouted nets, threaded between the kept wires of the others in the dense band,
looked like what it could not clear. Two more rounds were tried and stopped, for want of
time, before they ended:

- without the setup steps (ECO_SETUP=0, variant gh, 4 threads): 135 hold buffers and the
  same 47 slew and fanout buffers touched 2,584 nets; the rounds read 24,905, 7,909,
  6,952, 3,682, 3,069, 2,730, 2,583, 2,550 and 2,501, about 10 minutes each;
- the full round with every signal wire destroyed (ECO_REROUTE_ALL=1, variant gall,
  8 threads, eight rounds allowed), so that the whole top is routed again from the kept
  and the incremental guides: 65,651, 24,555 and 25,774 in the first three rounds, about
  10 to 15 minutes each, against 53,677 and falling fast for the first route of run g.

So neither a smaller set of rerouted nets nor a whole new route from the same guides
converged as the first route did; the ECO's netlist, with about 185 added buffers and
the cells that legalisation moved for them in the band, is harder to route than g's, and
which part of it the router fails on was not found.
