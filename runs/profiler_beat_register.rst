The engines' beat register and the capture registers under their banks
=====================================================================

Run profiler_u, and the closing rounds on it. Threads pinned: 8 for the top from its
netlist to GDS and for its closing rounds, as `make signoff` builds it.

What changed, and why
---------------------

Sign-off of eco2 (run n with two closing rounds, runs/profiler_cutter.rst) missed setup in
two groups: tile bank 3's read into capture registers that the placer had put 1.4 to 2.3
mm from the bank (-1.41 ns), and engine control registers through the engine's
multiplexer, placed mid-band, into its output FIFO at the lane's link (-1.17 ns, 190
ends). Run u answers both, and three smaller misses of eco2 besides:

+-------------------------------+---------------------------------------------------------+
| change                        | where                                                   |
+===============================+=========================================================+
| a beat register between each  | rtl/top/window_cutter.v; specification, Window cutter:  |
| engine's multiplexer and its  | a word reaches its FIFO seven cycles after its permit,  |
| output FIFO                   | an entry is free again after eight; the bench reads 168 |
|                               | cycles a lead, as before                                |
+-------------------------------+---------------------------------------------------------+
| each bank's 64 capture        | CUTTER_ANCHOR now on by default (flow/profiler/config.mk,|
| registers fixed under its     | flow/profiler/cutter.tcl), as on runs r and rb          |
| read data pins                |                                                         |
+-------------------------------+---------------------------------------------------------+
| the kit's fanout limit of 8   | flow/profiler/floorplan.tcl writes it into the          |
| in the constraints of every   | constraints of every later stage                        |
| stage after the floorplan     |                                                         |
+-------------------------------+---------------------------------------------------------+
| the spine's clock subtree on  | flow/profiler/clock.tcl: quarter 2's buffer had driven  |
| a branch of its own from the  | five loads over 1.4 mm, and lane2's clock pin was the   |
| root                          | latest of the four (1.639 ns on eco2)                   |
+-------------------------------+---------------------------------------------------------+

Placement, tree and global route
--------------------------------

+--------------------------------+----------------------------+----------------------------+
|                                | run n                      | run u                      |
+================================+============================+============================+
| HPWL after the placement repair| 4,317,486 um               | 4,165,539 um               |
+--------------------------------+----------------------------+----------------------------+
| setup after the placement      | -1.86 ns, TNS -23.49 ns    | -1.96 ns, TNS -9.19 ns, on |
| repair (ideal clocks)          |                            | engine 0's reservation     |
|                                |                            | count behind 36 buffers    |
|                                |                            | that the repair strung and |
|                                |                            | the tree's step takes out; |
|                                |                            | the next worst -0.26 ns    |
+--------------------------------+----------------------------+----------------------------+
| core_clk at placement          | 1.375 to 2.545 ns,         | 1.373 to 2.429 ns,         |
| parasitics; ctrl_clk pads      | 14 pads                    | 12 pads                    |
+--------------------------------+----------------------------+----------------------------+
| first global route             | no overflow; setup -1.43   | no overflow; setup -0.45   |
|                                | (TNS -32.09), hold -0.12 ns| (TNS -14.56), hold -0.11 ns|
+--------------------------------+----------------------------+----------------------------+
| after the repair, the second   | setup -1.23 ns (TNS -13.81 | setup -0.28 ns (TNS -0.28  |
| route and the antenna repair   | ns), hold -0.08 ns, no     | ns), hold -0.08 ns, no     |
|                                | overflow; 167 jumpers, 91  | overflow; 199 jumpers, 50  |
|                                | diodes                     | diodes; 7 slew and 37      |
|                                |                            | fanout pins over at the    |
|                                |                            | global route's estimate    |
+--------------------------------+----------------------------+----------------------------+

Quarter 2's clock net, which the capture move had sent round the band on runs j, m and
r, did not make the first route late this time: hold at the first route read -0.11 ns
(run r: -1.16 ns; run n: -0.12 ns). The fanout limit in the constraints did not stop the placement and
global-route repairs from leaving 37 cells at 9 or 10 loads (each slew split keeps eight
loads and adds its buffer as a ninth); the closing rounds now mend them
(ECO_FANOUT, flow/procs.tcl rebalance_fanout: two passes, 37 twins and 27 loads moved,
in a session on 5_1_grt.odb).

Detailed routing and sign-off of the route
------------------------------------------

Run u's detailed route (make's settings: fifteen rounds, two antenna rounds after it)
took 2 h 40 min at 8 threads: 1 h 19 min of routing to 40 violations, then 46 and 27
minutes of antenna rounds, ending at 49 (run n: 3 h 5 min at 7 threads, ending at 1).
Every one of them lies in one spot of the tile FIFO's storage, x 3,566 to 3,594 um and
y 1,334 to 1,364 um, under the north edge at the top right of the storage block: Metal2
shorts and spacing between the FIFO's own nets. The spot's cells fill about all of its
rows (33 fixed word registers, 6 gate copies, 7 tie cells and 57 gates in 50 x 44 um),
where the storage's column pitch leaves a third of each row to the placer. Run g's
router had left 28 in a spot of the same storage, and eco3's two at x = 3,187.6 um.
No net was left open (flow/check_opens.tcl).

Sign-off without drc of run u, before any closing round (-D variant=u; run
profiler_u_nodrc, commit 7519f97):

+--------------------+-----------------------------------------------------------------+
| check              | run u                                                           |
+====================+=================================================================+
| setup              | -0.589 ns, 68 of 21,415 ends, TNS -13.26 ns (eco2: -1.406 ns,   |
|                    | 338 ends, TNS -73.76 ns). The worst: s_tile_tuser[4] into       |
|                    | s_tile_tready through the tile input and the FIFO's fill test   |
|                    | (-0.589 ns; -0.493 ns on eco2), then engine 2 and 3's           |
|                    | word_landed into their beat registers (-0.50 ns): the placer,   |
|                    | which is not timing-driven, put each beat register beside the   |
|                    | output FIFO that it feeds, so the multiplexer's result crosses  |
|                    | the band behind twelve wire buffers. Tile bank 3's read is off  |
|                    | the list.                                                       |
+--------------------+-----------------------------------------------------------------+
| hold               | -0.137 ns at the fast corner, 55 ends, u_csr's own paths        |
+--------------------+-----------------------------------------------------------------+
| clocks             | core_clk's port skew 0.910 ns against 0.5 ns: the lead input's  |
|                    | registers at 1.375 ns against a mean of 2.285 ns. The spine's   |
|                    | new branch is one buffer level shorter than a quarter's, and    |
|                    | its wires are short                                             |
+--------------------+-----------------------------------------------------------------+
| electrical         | 25 slew pins (worst 1.409 ns; eco2: 83, worst 3.193 ns), 36     |
|                    | fanout pins at 9 loads, one port (scan_in[9]) without a buffer  |
+--------------------+-----------------------------------------------------------------+
| routing, lvs       | 3 router violations, 2 shorts, all in the storage spot above    |
+--------------------+-----------------------------------------------------------------+
| antenna            | 1 net, tile bank 2's A_DIN[32] on Metal3 (ratio 318)            |
+--------------------+-----------------------------------------------------------------+
| equiv              | failed on 1,052 registers, because the run compared run u's     |
|                    | layout with the base variant's older netlist; sign-off now      |
|                    | takes -D netlist=u                                              |
+--------------------+-----------------------------------------------------------------+
| power, IR          | 152.05 mW, 0.158% on the worse rail                             |
+--------------------+-----------------------------------------------------------------+

A closing round on eco2 with make's round settings of the time (run profiler_e5, 4
threads: hold, ctrl_clk's balance and the first form of the fanout step, which counted
diodes as loads) routed its 935 nets to 0 violations in about 50 minutes and then took
two antenna rounds of about 30 minutes each to end at 1. Its sign-off passed fanout but
read 128 slew pins and one load of 991 fF, on a drive-2 buffer to which the fanout step
had moved loads 500 um away; the step now counts no diodes, as sign-off does, and moves
loads only to a buffer within 60 um of them. It is not taken.

.. figure:: profiler_routed_u.png

   Run u routed, drawn by placement density at this scale (flow/layout_image.tcl): the
   lanes along the south edge, the tile banks along the north edge with the tile FIFO's
   storage between the inner two, and the band between them.

The closing round on run u
--------------------------

Round profiler_uf ran flow/eco.tcl from run u with make's round settings (8 threads,
sign-off's extraction of run u, commit e766177): the fanout step (two passes, 36 twins
and 27 loads moved), the spine's balance (ten sg13g2_buf_16 on the branch's input,
0.945 ns early to 0.018 ns late on the extraction), ctrl_clk's balance (six more at its
root, to -0.039 ns), and 12 hold buffers at a margin of 0.05 ns (run u's hold misses were
u_csr's, which the spine's balance moves), 111 nets routed again. A first round from run
u without the spine's balance (profiler_ueco, 111 hold buffers, 295 nets) was stopped
after 25 minutes, once run u's sign-off had shown the spine's early branch.

The router took uf's 111 nets and run u's 49 leftover violations from 2,051 to 4 in
fifteen rounds (about 60 minutes), all 4 in the same spot of the tile FIFO's storage
(x 3,590 to 3,592 um, y 1,337 to 1,343 um, Metal2 and Metal4 shorts between the FIFO's
own nets); its first antenna round (2 nets, 6 diodes) stood at 5 after ten more rounds
when the round was stopped at the close of this work, with no sign-off run. The spot,
not the round's edits, holds the router: the next route of the top needs the storage's
rows there less full.
