The tile FIFO's storage spread over the gap's rows, and the clock balance of the closing round
==============================================================================================

Run profiler_v (flow of commit a1f370b) and its closing rounds profiler_ve (flow of
3507d4a) and profiler_ve2 (flow of bdaa7e4). Threads pinned: 8 for the top from its
floorplan to GDS and for the closing rounds, as `make signoff` builds it. Run v starts
from run u's synthesis (the same RTL and constraints, commit 7519f97 and later).

What changed, and why
---------------------

Run u's detailed route (runs/profiler_beat_register.rst) ended at 49 violations after
2 h 40 min, all in one spot of the tile FIFO's storage (x 3,566 to 3,594 um, y 1,334 to
1,364 um), and its closing round uf left 4 there. The storage's 1,120 registers stood in
the top 35 rows of the 840 um gap between the inner tile banks and took 67% of those
rows; the sensor side's 283 cells (pointer synchronizers, write decode and their ties),
which the flow moves over the storage after global placement, were packed into that spot
to the last site.

+-------------------------------+---------------------------------------------------------+
| change                        | where                                                   |
+===============================+=========================================================+
| each storage column's 35      | flow/profiler/tile_fifo.tcl: 49 rows from the banks'    |
| registers spread evenly over  | lower edge (y 1,171.80 um) to two rows under the core's |
| all rows of the gap but the   | top; the storage takes 47% of them                      |
| top two                       |                                                         |
+-------------------------------+---------------------------------------------------------+
| scan_in ports get a buffer    | flow/profiler/post_cts.tcl, and the closing round       |
| after the tree                | (sign-off's port_buffers: scan_in[9] met the lead       |
|                               | input's register directly on run u)                     |
+-------------------------------+---------------------------------------------------------+
| closing round: core_clk's     | flow/procs.tcl, clock balance (ECO_QUARTER_BALANCE)     |
| early quarters padded to the  |                                                         |
| latest                        |                                                         |
+-------------------------------+---------------------------------------------------------+
| closing round: every clock    | flow/procs.tcl, clock balance: OpenSTA drops a net's    |
| gap taken before any buffer   | parasitics when one of its pins moves, so the first     |
| goes in; buffers counted at   | buffer before quarter 3 on run u seemed to add 0.029 ns |
| the measured step of the      | and the next ones 0.103 ns each. The spine and ctrl_clk |
| second and later ones         | steps of earlier rounds (uf) measured the same way      |
+-------------------------------+---------------------------------------------------------+
| closing round: sign-off's     | flow/procs.tcl repair_electrical (ECO_ELECTRICAL), now  |
| slew misses mended by         | in make's round settings; its own fanout pass, which    |
| repeaters and stronger        | counted diodes as loads, is left to the fanout step     |
| drivers                       |                                                         |
+-------------------------------+---------------------------------------------------------+

Run v: placement, tree and routes
---------------------------------

Run v took 1 h 45 min from floorplan to GDS (06:06 to 07:51), 1 h 12 min of it in the
detailed router.

+--------------------------------+----------------------------+----------------------------+
|                                | run u                      | run v                      |
+================================+============================+============================+
| HPWL after the placement repair| 4,165,539 um               | 4,108,611 um               |
+--------------------------------+----------------------------+----------------------------+
| setup after the placement      | -1.96 ns (a repair chain;  | -0.52 ns, TNS -2.32 ns     |
| repair (ideal clocks)          | next -0.26 ns)             |                            |
+--------------------------------+----------------------------+----------------------------+
| core_clk at placement          | 1.373 to 2.429 ns,         | 1.269 to 2.420 ns,         |
| parasitics; ctrl_clk pads      | 12 pads                    | 11 pads                    |
+--------------------------------+----------------------------+----------------------------+
| first global route             | no overflow; setup -0.45,  | no overflow; setup -0.49,  |
|                                | hold -0.11 ns              | hold -0.13 ns              |
+--------------------------------+----------------------------+----------------------------+
| after the repair and the       | setup -0.28, hold -0.08 ns,| setup -0.14, hold +0.03 ns,|
| antenna repair                 | no overflow; 6,277,024 um  | no overflow; 6,129,259 um  |
+--------------------------------+----------------------------+----------------------------+
| detailed route                 | 2 h 40 min, ending at 49   | 1 h 12 min: 0 violations in|
|                                | violations in the FIFO's   | the 11th round; one antenna|
|                                | storage                    | round (49 nets) back to 0  |
+--------------------------------+----------------------------+----------------------------+

The gap is still full: at the tree, the cells in it take 87% of its rows (storage 71,126
um2, the FIFO's other logic 28,562 um2, 358 clock-gate copies 11,042 um2, 1,258 tie cells
9,130 um2, the tile writer 6,031 um2, of 158,080 um2), and its top rows stand at 90 to
100%. The router cleared it all the same. One storage tie cell for each of the 1,120
registers' reset pins is 6% of the gap.

.. figure:: profiler_routed_v.png

   Run v routed, drawn by placement density at this scale (flow/layout_image.tcl).

Sign-off of run v without drc (build/signoff/profiler_v_nodrc, commit 2df5eae)
------------------------------------------------------------------------------

19 checks pass, routing (0 violations, 0 shorts, 0 opens) and lvs (11 of 11) among them,
and antenna (0 nets); clocks fails on core_clk's port skew, goals on the bench figure
that a run without the bench does not measure; slack and electrical are open.

- setup -0.490 ns at the slow corner (83 of 21,466 ends, TNS -16.68 ns), all of one
  kind: engine 1's word index, in quarter 2, into the clock gates of its launch
  registers for bank 3, which the placer put beside bank 3's arbiter at x = 5,367 um,
  through a sg13g2_buf_16 whose loads stand 1.1 to 1.6 mm away (530 fF, 1 ns of wire).
  The capture gate sits in quarter 3, whose clock ran 0.26 ns before quarter 2's.
  s_tile_tuser[4] into s_tile_tready, -0.589 ns on run u, passes.
- hold -0.045 ns at the fast corner (8 ends, dispatcher into engine 3's header).
- core_clk port skew 0.824 ns (at most 0.5): the spine's branch is early.
- 24 slew pins (worst 1.384 ns, on that same buf_16 net) and 43 fanout pins (input
  buffers of the tile FIFO at 9).
- power 154.14 mW (workload, typical corner), IR 0.161% (VDD), 0.112% (VSS).

The engines' placement
----------------------

Read from run v's placement (engine registers' mean x, um): engines 0 and 1 stand at
about 1,850, engines 2 and 3 at about 3,590; every engine's four launch registers groups
stand at 4,490 to 5,390, beside banks 2 and 3's arbiters, and its landing registers by
bank 1 (2,000 to 2,550); the output FIFOs of engines 1 and 2, and the window link slices
1 and 2, stand above lanes 0 and 3 (x 1,117 to 1,184 and 5,628 to 5,685) instead of
their own. Fixing the landing and output FIFO registers above their lanes overflowed the
first global route by 90,754 on run q (flow/profiler/cutter.tcl), so this stays as the
placer leaves it; the launch path is what it costs.

Closing round ve on run v (make's round settings, 8 threads, commit 3507d4a)
----------------------------------------------------------------------------

Timed with sign-off's extraction of run v. In 27 minutes: 28 loads moved to buffers
beside them for fanout; 12 repeaters on 6 long nets and 2 stronger drivers for slew
(engine 1's 530 fF net among them, 2 repeaters); one buffer on scan_in[9]; the clock
balance read quarter means of 2.336, 2.547, 2.377 and 2.170 ns and put 2, 0, 2 and 4
buffers before the quarters, 10 on the spine's branch (1.035 ns) and 12 at ctrl_clk's
root (1.242 ns, against a gap of 1.240 ns that counted the spine's shift for all of
u_csr); 53 hold buffers; 242 nets routed again, 2,487 router violations to 0 in 7 rounds,
then one antenna round (4 nets) back to 0.

Its sign-off without drc (build/signoff/profiler_ve_nodrc, at commit e32f892) passes 20
checks: clocks now pass (core_clk port skew 0.350 ns)
and electrical has nothing over its limits (0 slew, 0 fanout pins; it fails only because
its pending row has nothing left to hold), routing, lvs and antenna stay clean.

- setup -0.456 ns at the slow corner (79 ends, TNS -14.81 ns): engine 1's word index in
  quarter 2 to its producing flag in quarter 0, through 7.8 ns of logic and wire that
  crosses the band (three repeater chains of 1.0 to 2.5 ns); next the tile FIFO's read
  pointer (-0.397 ns) and engine 0's word index (-0.376 ns). Launch and capture share
  only core_clk's root, so the end-of-life derate on 2.2 ns of unshared tree costs about
  0.35 ns on such paths.
- hold -0.232 ns (slow), -0.130 ns (fast, 179 ends): core_clk registers of u_csr in
  quarter 1's band into ctrl_clk's read data registers. On the extraction of ve,
  ctrl_clk reached u_csr 0.79 ns after core_clk; the spine stood 0.23 ns after the band,
  and quarters 2 and 3 0.11 ns after 0 and 1 (2.331, 2.316, 2.443, 2.424 ns): the round's
  route had replaced the clock nets that it touched, and the ctrl step had counted the
  spine's shift for u_csr's registers in the band too. At the fast corner s_lead_tdata
  into the lead input (-0.082 ns) and the tile writer into bank 2 (-0.118 ns) follow from
  the spine's and quarter 2's new lateness.
- power 154.76 mW, IR 0.193%.

The project's own checks on ve: clock tree PASS (insertion 2.771 ns late-derated against
5.1 ns, skew across both levels 0.686 ns late-derated against 0.7 ns, worst clock
transition 0.262 ns, none over 0.4 ns; lane3's pin at 1.439 ns against its 1.4 ns
budget), hold buffers 0.73% of cell area, scan shift PASS (every chain, 20,167 flops),
trunk rule FAIL (9,565 pieces on 721 of 722 trunk nets), flat timing FAIL (func slow
setup -0.456 ns, hold -0.232 ns; fast hold -0.131 ns, the same paths as sign-off's).

Closing round ve2 on ve (make's round settings, 8 threads, flow of commit bdaa7e4)
---------------------------------------------------------------------------------

Timed with sign-off's extraction of ve, which read the quarters at 2.331, 2.316, 2.443
and 2.424 ns, the spine at 2.662 ns and ctrl_clk 0.795 ns after core_clk in u_csr. The
clock balance now takes out pads of a late branch, each counted at its own delay on the
annotated chain, and counts u_csr's core_clk registers by their own regions (spine or
band quarter). In 6 minutes: one buffer before quarters 0 and 1 each, one out of the
spine's branch (0.197 ns), 7 out of ctrl_clk's root (0.837 ns, against a gap of 0.830
ns); no repeater, no fanout move; 28 hold buffers; 62 nets routed again, 280 router
violations to 0 in 4 rounds, no antenna round. The round also put a second buffer on a
scan_in port whose net held a router diode (buffer_input_ports now counts no diode).

Sign-off without drc (build/signoff/profiler_ve2_nodrc, at commit 49fec3f): 20 checks
pass; slack open; electrical fails only on its pending row (nothing over the limits);
goals on the bench figure that such a run does not measure.

+--------------------------------+--------------------------+--------------------------+
|                                | ve                       | ve2                      |
+================================+==========================+==========================+
| setup, func slow               | -0.456 ns, 79 ends,      | -0.376 ns, 50 ends,      |
|                                | TNS -14.81 ns            | TNS -6.94 ns             |
+--------------------------------+--------------------------+--------------------------+
| hold                           | -0.232 ns slow, -0.130   | -0.003 ns fast (4 ends,  |
|                                | ns fast (179 ends)       | s_lead_tdata into the    |
|                                |                          | lead input); +0.071 typ, |
|                                |                          | +0.123 slow              |
+--------------------------------+--------------------------+--------------------------+
| port skew core_clk, slow       | 0.350 ns                 | 0.189 ns                 |
+--------------------------------+--------------------------+--------------------------+
| slew, fanout, port buffers     | 0, 0, 0                  | 0, 0, 0                  |
+--------------------------------+--------------------------+--------------------------+
| routing, lvs, antenna          | pass                     | pass                     |
+--------------------------------+--------------------------+--------------------------+
| power, IR (VDD)                | 154.76 mW, 0.193%        | 154.72 mW, 0.189%        |
+--------------------------------+--------------------------+--------------------------+

The worst setup paths of ve2: engine 0's word index into its row start, launch gates and
flags (-0.376 ns), engine 1's into its producing flag (-0.352 ns), the tile FIFO's read
pointer (-0.255 ns), the dispatcher's current descriptor into the result collector's
order gates (-0.227 ns).

The project's own checks on ve2: clock tree PASS (insertion 2.530 ns, 2.779 ns
late-derated; skew across both levels 0.514 ns, 0.563 ns late-derated; worst clock
transition 0.262 ns, none of 18,953 clock-net pins over 0.4 ns; lane0's and lane3's pins
at 1.449 and 1.440 ns against the plan's 1.4 ns), hold buffers 0.77% of cell area, scan
shift 12 of 12 chains (20,167 flops), trunk rule FAIL (9,540 pieces on 715 of 716 trunk
nets), flat timing FAIL only at func slow setup (-0.376 ns, 60 ends, and -0.019 ns out
of lane0 into result slice 0), hold passing in both modes at both corners (+0.028 ns
fast); ctrl_clk and core_clk in u_csr at 2.494 and 2.500 ns (slow), 1.109 and 1.156 ns
(fast).

A third round (profiler_ve3, from ve2, with the setup repair on, ECO_SETUP=1, 4
threads) stopped in repair_timing: RSZ-0074, "failed to build tree from global routes"
for net24739 (fanout24741 in the spine), whose global route reached 1 of its 2 pins. It
wrote no database.

Closing round vh on ve2 (make's round settings, 8 threads, flow of commit c0cf3c4): eco3
------------------------------------------------------------------------------------------

Timed with sign-off's extraction of ve2, which read the quarters at 2.453, 2.449, 2.445
and 2.426 ns, the spine 0.094 ns after the band (under half of one of its buffers, 0.197
ns) and ctrl_clk 0.006 ns before core_clk in u_csr: the round added and took out no
clock cell, so its hold repair read every clock net with its extraction. In 12 minutes:
17 hold buffers; 38 nets routed again, 336 router violations to 0 in 4 rounds, one
antenna round (12 nets) back to 0.

Sign-off without drc (build/signoff/profiler_vh_nodrc, at commit c0cf3c4): 21 checks
pass, hold among them at every corner (+0.026 ns fast, +0.087 ns typical, +0.123 ns
slow) and electrical (19 of 19, its pending row removed); slack is open on setup alone,
-0.376 ns on 52 ends (TNS -7.07 ns), the same paths as on ve2; goals fails on the bench
figure that such a run does not measure. core_clk port skew 0.192 ns; IR 0.188% (VDD);
power 154.72 mW.

The project's own checks on vh: clock tree PASS with ve2's figures (no clock cell
changed), hold buffers 0.80% of cell area, scan shift 12 of 12 chains, trunk rule FAIL
(9,538 pieces on 715 of 716 trunk nets), flat timing FAIL only at func slow setup (-0.376
ns, 62 ends, TNS -7.475 ns, and -0.019 ns out of lane0 into result slice 0), hold passing
in both modes at both corners (+0.028 ns fast); ctrl_clk and core_clk in u_csr at 2.492
and 2.502 ns (slow), 1.108 and 1.156 ns (fast).

The Makefile now builds three closing rounds (eco, eco2, eco3) with the same settings,
and the top signs off eco3.

drc on vh passes 3 of 3 decks in 832 s (-j 8, the kit's extra rules left out as
sign-off's release bar does; build/signoff/profiler_vh_drc), and the kit's antenna deck
made stricter reads 12 items over 200 and none over 220 on its GDS, the worst 206.09
inside lane0, as on ve's and ve2's. `make handoff-profiler` wrote its twelve views
(build/handoff_vh, about 4 minutes).

Trial w: the engines' flight registers at their engines (stopped at the tree)
-----------------------------------------------------------------------------

From run v's floorplan, with ENGINE_ANCHOR=1 (flow/profiler/post_global_place.tcl): after
global placement each engine's permit, row start and launch registers with their clock
gates and ties (84 cells an engine) went to the centre of the engine's control registers
(x 1,782 and 1,815 um for engines 0 and 1, 3,554 and 3,570 um for 2 and 3). The send
logic that loads them stayed where the placer had put it, beside the arbiters: the
placement repair read -5.65 ns before and -2.91 ns after it (TNS -42.14 ns; run v -0.52
and -2.32 ns), with engine 0's row start at -1.76 ns, and the legalized HPWL rose from
4,171,585 to 4,749,699 um. The trial was stopped in its tree stage; the step stays in the
flow, off by default.

Trial wf: the engines' flight registers fixed above their lanes (not taken)
--------------------------------------------------------------------------

From run u's synthesis with ENGINE_FLIGHT_ANCHOR=1 (flow/profiler/cutter.tcl), 8 threads:
before global placement each engine's 44 flight registers (permit, row start, the launch
addresses to the four banks) were fixed in four rows of the band above its own lane's
centre (x 827.8, 2,493.8, 4,290.0 and 5,956.1 um). The placement repair read -0.05 ns
(TNS -0.08 ns; run v -0.52 and -2.32 ns), with a legalized HPWL of 4,452,258 um (run v
4,171,585). The tree matched run v's (core_clk 1.269 to 2.403 ns at placement
parasitics; ctrl_clk 9 pads). The first global route overflowed by 160 (Metal5 120,
Metal3 38, Metal4 2) with 6,770,649 um of wire and read -1.80 ns (TNS -143.04 ns), hold
-0.55 ns, where run v's first route had no overflow with 6,073,380 um at -0.49 ns: the flights now leave each engine
for all four banks. The run was stopped in the repair after that route at the close of
that work.

Continued (run profiler_wf2, at commit 6480b15): the global-route stage was run again
from wf's tree, at 8 threads (at lowered priority once the clean make signoff shared the
cores, which changes no result). The first route came out as before (overflow 160,
-1.80 ns), and the repair on it reached -0.076 ns. The second route then overflowed by
488 (Metal5 326, Metal3 134, Metal4 17, Metal2 8, TopMetal1 3) with 7,115,832 um of wire
and read -3.96 ns, and -3.15 ns (TNS -114.49 ns, hold -0.42 ns) after its antenna
repair, with 215 pins over the slew limit (up to 5.74 ns). The worst path is no longer
the cutter's: the result collector's phase register into its output data, through a
repair buffer driving a 1.29 pF net, launched at 3.64 ns of clock against 1.54 ns at
capture, so the detours of the overflowing route reach clock and data nets alike. The
overflow lies on Metal5 and Metal3, as the first route's did; no congestion map of the
second route was drawn, so where in the band it lies was not read. Not taken: fixing the flight registers above their lanes trades the
placement's setup for routing demand across the band that the second route cannot
meet. ENGINE_FLIGHT_ANCHOR stays in the flow, off by default.
