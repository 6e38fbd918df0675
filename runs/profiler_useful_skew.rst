Useful skew in the closing rounds
=================================

Runs profiler_us, profiler_us2, profiler_vs, profiler_vs2 and profiler_vs3: closing rounds on
run vh (the signed eco3 of the top, runs/profiler_fifo_spread.rst) with the useful-skew step
(ECO_USEFUL_SKEW=1, flow/procs.tcl useful_skew, called from flow/eco.tcl after the clock
balance and before the hold repair), each with make's other round settings
(profiler_eco_settings in the Makefile). Each round is timed on sign-off's extraction of the
database it starts from, and each was judged by ``signoff run signoff/profiler.toml
-D variant=RUN -D netlist=v --only layout,timing`` (no drc, lvs or bench in those runs).

Why
---

On vh sign-off's setup miss was -0.376 ns on 52 endpoints (TNS -7.07 ns): engine 0's and
engine 1's word index into their row start, flags and launch clock gates across the band,
the tile FIFO's read pointer, and the dispatcher into the result collector's order gates.
Those paths launch and capture in different quarters of core_clk's tree: on the worst,
engine 0's word index is clocked at 2.451 ns (late, slow) in quarter 2 and its row start at
2.094 ns (early) in quarter 3. The round's setup repair stops on the routed top (RSZ-0074 in
the incremental global route, and segmentation faults when sizing alone: run profiler_ve3),
and moving the engines' registers before global placement did not route (trials w and wf).
What these capturing registers and gates launch has up to 7.4 ns to spare, so they can be
clocked later.

The step
--------

For each setup miss (flow mode, both corners, sign-off's parasitics), its capturing cell,
a register or a clock gate, takes a chain of buffers on its clock pin for the miss plus
0.05 ns, bounded by:

- what the cell launches, or for a gate what the cells behind it launch, keeps 0.15 ns;
- no cell goes more than 0.25 ns past the latest core_clk register that no round has
  shifted (2.662 ns in the round's session on vh), so that skew across both levels stays
  within its target of 0.7 ns (it read 0.563 ns derated on vh);
- at most 0.8 ns.

The chain is sg13g2_buf_4 (the tree's leaf type) and sg13g2_buf_1, planned from their
delays at the slow corner (about 0.137 and 0.101 ns), measured once in place, and cut
back from the pin's end while it passes its bound. A later round takes an earlier round's
chain out and plans the cell's whole shift again. The hold repair that follows sees the
new arrivals.

Runs
----

+------------+-------------+---------------------------------------+---------+---------+-----------+----------------------------+
| run        | from        | form of the step                      | skew    | hold    | nets      | sign-off setup (func, slow)|
|            |             |                                       | buffers | buffers | rerouted  |                            |
+============+=============+=======================================+=========+=========+===========+============================+
| us         | vh          | sg13g2_buf_4 only, 0.2 ns past the    | 78      | 5       | 122       | -0.114 ns, 7 endpoints     |
|            |             | latest register; 6 threads            |         |         |           | (TNS -0.417 ns)            |
+------------+-------------+---------------------------------------+---------+---------+-----------+----------------------------+
| us2        | us          | 0.25 ns past the latest unshifted     | 4       | 6       | 20        | -0.010 ns, 3 endpoints     |
|            |             | register; 6 threads                   |         |         |           | (TNS -0.027 ns)            |
+------------+-------------+---------------------------------------+---------+---------+-----------+----------------------------+
| vs         | vh          | as us2, with one sg13g2_buf_1 tried   | 84      | 10      | 138       | -0.011 ns, 3 endpoints     |
|            |             | where a sg13g2_buf_4 passes the bound |         |         |           | (TNS -0.022 ns)            |
|            |             | (commit 1d07a57); 8 threads           |         |         |           |                            |
+------------+-------------+---------------------------------------+---------+---------+-----------+----------------------------+
| vs2        | vs          | the same; nothing within the bound    | 0       | 1       | 2         | not judged                 |
+------------+-------------+---------------------------------------+---------+---------+-----------+----------------------------+
| vs3        | vs          | chains planned from both buffers, an  | 1 (4 in | 1       | 7         | -0.011 ns, 2 endpoints     |
|            |             | earlier chain replaced; 8 threads     | place   |         |           | (TNS -0.018 ns)            |
|            |             |                                       | of 3)   |         |           |                            |
+------------+-------------+---------------------------------------+---------+---------+-----------+----------------------------+

Every round's detailed route ended with 0 violations. In every judged run hold passes at
every corner (worst: us +0.027, us2 +0.052, vs +0.027, vs3 +0.052 ns), and
electrical, clocks, routing, antenna, parasitics, corners, ir and power pass. The power
rose from 154.72 mW (vh) to 155.2 mW.

scripts/clock_tree.tcl (the project's check, its own extraction):

+------+--------------------------+-----------------------+------------------------------------------+
| run  | insertion, late derated  | skew, late derated    | latest sink                              |
+======+==========================+=======================+==========================================+
| vh   | 2.779 ns                 | 0.563 ns              | inside lane0                             |
+------+--------------------------+-----------------------+------------------------------------------+
| us   | 2.779 ns                 | 0.563 ns              | inside lane0                             |
+------+--------------------------+-----------------------+------------------------------------------+
| vs   | 2.849 ns                 | 0.633 ns              | u_tile_fifo/read_gray[3], shifted 0.148  |
+------+--------------------------+-----------------------+------------------------------------------+
| vs3  | 2.849 ns                 | 0.633 ns              | the same                                 |
+------+--------------------------+-----------------------+------------------------------------------+

Worst clock transition 0.262 ns in each, none over 0.4 ns.

What is left, and why
---------------------

On vs3 two endpoints miss: engine 1's producing flag (-0.0107 ns, from its word index) and
engine 2's pushed[38] (-0.0078 ns), which the round's session read as passing, so that it
took no chain. The producing flag's chain (0.436 ns) stands at its bound: a longer one
would pass the latest unshifted register by more than 0.25 ns. The bound is read in the
round's session, whose arrivals differ from the clock check's own extraction by up to
0.13 ns on the same register (read_gray[3]: shifted to about 2.72 ns in the session, 2.849 ns
in the check), so it is not tight; a wider bound was not tried, since the check, not the
session, holds the 0.7 ns target and it is run after the round.

What was not run on these rounds: lvs, drc, the bench and the other sign-off checks outside
layout and timing, flat timing, the scan shift and the trunk check. A full sign-off of vs3
was started at commit 1d07a57 with local changes (build/signoff/profiler_vs3_full).

On release 1.0's eco3
---------------------

Release 1.0's eco3 (run R1, runs/release_1_0.rst: -0.182 ns on 26 endpoints) was taken
into this build as variant r1e3, with R1's own sign-off extraction, and given the
Makefile's fourth and fifth rounds at 8 threads:

- rs4 and rs5, with the flow of commit 2f5d1f6: 31 and 3 skew buffers, 3 hold buffers in
  rs5, 60 and 20 nets routed again. rs5's sign-off (layout and timing) read setup -0.006 ns
  on 1 endpoint (an arbiter's permit into a pending flag) and hold +0.030 ns, but clocks
  failed: one register clock pin at 235 ps of slew at the typical corner against 150 ps,
  u_window_cutter/arbiter[0].address[1], whose chain ended in a sg13g2_buf_1 that
  legalization had put 49 um from it. Not taken.
- rt4 and rt5, with a sg13g2_buf_4 always driving the pin (the commit that records
  them): 31 and 3 skew buffers, 2 hold buffers in rt5, 60 and 18 nets routed again, each
  round to 0 router violations. rt5's sign-off (layout and timing) passes 14 checks,
  clocks among them, with slack open on setup alone at **-0.005 ns on 1 endpoint**
  (u_window_cutter/arbiter[0].port[2].permit_landed into port[3].pending[2], TNS
  -0.005 ns) and hold +0.053 ns; power 155.04 mW. scripts/clock_tree.tcl: insertion
  2.739 ns (3.010 ns late derated) and skew 0.549 ns (0.604 ns) across both levels,
  worst clock transition 0.264 ns; scripts/hold_buffers.tcl 0.71%. Not run on rt5: drc,
  lvs, the bench and the other sign-off checks, flat timing, the scan shift and the
  trunk check.

Each round's quarter balance adds a sg13g2_buf_16 pad of about 0.10 ns in front of every
quarter whose mean stands more than half a pad before the latest one; on rs4 and rs5 it
added pads to three quarters each time (and to the spine in rs5), so insertion rises by
about 0.1 ns a round. The useful-skew registers count in those means.

The Makefile's fourth and fifth rounds (eco4 and eco5) run this step with the flow at the
commit that records these runs; a clean make signoff of them has not been run.

The fifth round without the balance
-----------------------------------

On rt5 the fifth round's quarter balance read quarter 1's mean at 2.631 ns, 0.06 ns later
than rt4 had planned it (2.570 ns), and padded quarters 0, 2 and 3 by 0.103 ns each, and
the spine by 0.104 ns; quarters 0, 2 and 3 read within 0.005 ns of rt4's plan. The endpoint
that rt5 leaves, u_window_cutter/arbiter[0].port[3].pending[2], is captured in quarter 1
from port[2].permit_landed in quarter 3, so the pad of quarter 3 took 0.1 ns from it: in
rt4's sign-off it read +0.100 ns.

- rx5 (eco5 on rt4 with the useful-skew registers left out of the quarter means) read the
  same means (quarter 1 at 2.631 ns) and planned the same pads, so those registers are not
  the cause; it was stopped in its detailed route and that change was not kept.
- ry5: eco5 on rt4 with ECO_QUARTER_BALANCE=0 and ECO_SPINE_BALANCE=0, flow of commit
  93dbe91, 8 threads. Its useful skew took the 11 endpoints that rt4's sign-off leaves
  (engine 2's and engine 3's pushed flags, -0.066 ns the worst) with one chain each.
  Sign-off (layout and timing): **setup +0.006 ns, hold +0.053 ns** at func fast, every
  other check of the two groups passing; slack reports "nothing fails under the pending row
  profiler:slack". Not run on ry5: drc, lvs, the bench and the other sign-off checks, flat
  timing, the clock tree, scan shift and trunk checks.

The Makefile's fifth round (eco5) therefore leaves the quarter and spine balance out from
commit 86058ce on. Flat timing of rt5 (scripts/flat_timing.tcl, func slow only) read
-0.193 ns on 5 endpoints, out of lane0 into u_result_slice0/out_data[11] (sign-off +0.010
ns): the path inside lane0 reads 0.2 ns longer flat than the lane's slow view gives it.
The lane's views were then written from the flow's one extraction at every corner; from
commit 86058ce they are written from sign-off's extraction at each corner (doc/integration
.rst, How each view is written). ry5 was timed on the earlier views, so its slack does not
hold for views of the new kind.
