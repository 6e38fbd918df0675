Candidate for release 1.1: make signoff from a clean checkout (run R2)
=======================================================================

Run R2 (release_1_1_candidate in runs/runs.csv): ``make signoff`` in a fresh clone of
commit 4aba6cd (the flow of commit 9143a1e: the lane's views from sign-off's extraction at
each corner and at the clock transition that the top gives the lane pins, and the last
closing round without the quarter and spine balance), with build/ a link to an empty
folder, on this machine's 15 cores, started 2026-12-26 at 18:46:51 UTC and ended at
22:13:30 UTC: **3 h 27 min**. Threads as scripts/make_signoff.sh pins them (the lane at 6
beside the top's netlist, the top at 8 beside the lane's sign-off at -j 6 and own checks,
the top's sign-off at -j 8 beside its own checks at 4, the hand-off at 8). The make ended
with status 2. **No release was declared from it**: its top reads worse than release
1.0's, for the reasons below.

Verdicts
--------

- lane: **SIGNOFF PASS**, 30 checks, with release 1.0's figures (setup 0.299 ns, hold
  0.028 ns, 21.195 mW).
- profiler (eco5): **SIGNOFF FAIL**, 27 checks pass (drc 3 of 3, lvs 11 of 11, bench,
  coverage, mutants, gatesim, rtl, equiv, antenna, routing, ir and power among them);
  failed: clocks, electrical and record; open: slack.

  - slack: setup **-0.635 ns** at the slow corner, func, on 13 of 21,455 endpoints (TNS
    -0.818 ns), from the s_tile_tvalid port into u_tile_input/s_tile_tready; hold passes
    (+0.031 ns).
  - clocks: sensor_clk's port skew 1.341 ns at slow (0.5 ns allowed; 1.2 ns in shift mode)
    and 0.795 ns at typical, all from the same register, clocked at 2.201 ns against a mean
    of 0.860 ns.
  - electrical: 5 slew pins over 0.9 ns at slow in the window cutter (worst
    u_window_cutter/_09887_/A, 1.056 ns).
  - record: setup -0.635 ns against release 1.0's -0.182 ns, and 2,226 excepted endpoints
    against 2,230.
  - further figures: power 155.32 mW, 5.22 million um of wire, 44,477 timed endpoints.

Cause of the top's misses
-------------------------

Read from the sign-off reports (timing/func/slow_1p08V_125C/setup.rpt of R2 and of run
profiler_rv5) and the rounds' logs and netlists. The top's base is built anew from the new
lane views, so its placement is not release 1.0's. Its eco3, on its own sign-off
extraction, read setup -0.71 ns at the start of the fourth round, at
u_tile_input/s_tile_tready, where release 1.0's eco3 read -0.182 ns at engine 1's flag.
The path from the s_tile_tvalid port (4.5 ns of the sensor period outside) runs through the
tile input and the tile FIFO's fill logic into that register: on rv5, which has R2's eco3
underneath, it is 5.38 ns of cells and wire after the port, two sg13g2_nand3_1 among them
each driving some 47 fF (u_tile_fifo/_2495_ 0.72 ns and _2539_ 0.65 ns, slews 0.67 and
0.66 ns), where the period leaves about 4.66 ns.

R2's useful-skew rounds then gave that register, a sensor_clk port register, a chain of
6 buffers (0.779 ns in eco4, 1.30 ns of clock in all): the round bounds each shift by the
latest core_clk register's arrival, which says nothing of sensor_clk, and does not leave
port registers out, whose clock sign-off holds within 0.5 ns of their mean. Hence the
port skew of 1.341 ns. The later capture also moved hold onto the paths into it, and the
fifth round's hold repair put two delay cells on the tile FIFO's fill logic
(u_tile_fifo/hold31439 and hold31440, sg13g2_dlygate4sd3_1, 1.135 and 0.913 ns; neither is
in eco3 or eco4), so that the setup miss came to -0.635 ns. From commit 67440fd the round
shifts core_clk captures only, and none whose worst path starts at a port; the port's
path itself is not mended.

The two useful-skew rounds of commit 67440fd's flow were run again on R2's eco3 (runs
profiler_rv4 and profiler_rv5, 8 threads, with sign-off's layout and timing checks on
rv5; drc, lvs and the bench were not run on it). They shifted 19 and 23 captures (38 in
R2's fourth round) with 36 and 26 buffers. Sign-off's clocks check passes (22 of 22:
sensor_clk's port skew back within 0.5 ns), hold +0.031 ns, and setup reads -0.724 ns on
19 endpoints (TNS -4.562 ns), every one of them on a path from the s_tile_tvalid port
(-0.724 ns into s_tile_tready, about -0.22 ns into sensor_clk's gates), with the same 5
slew pins as R2. The top's remaining setup miss on this build is that port's path.

Own checks
----------

+------------------------+------------------------------------------------------------------------+
| check                  | result on R2                                                           |
+========================+========================================================================+
| scan shift             | PASS at both levels: lane 2 chains (2,976 flops), top 12 chains with   |
|                        | all 20,167 flops                                                       |
+------------------------+------------------------------------------------------------------------+
| clock tree             | lane PASS (insertion 1.190 ns late derated, worst transition 0.174 ns);|
|                        | top FAIL: skew across both levels 0.734 ns late derated (0.652 ns      |
|                        | underated) against 0.7 ns, and 2 of 19,153 clock-net pins over 0.4 ns, |
|                        | the worst core_clock_west_feed/A at 0.574 ns, the far end of the clock |
|                        | root's net (R1: 0.264 ns; sign-off's report shows 0.171 ns at the      |
|                        | root's output; the cause was not read); insertion 3.178 ns late derated|
+------------------------+------------------------------------------------------------------------+
| hold buffers           | PASS: lane 0.51%, top 0.84% of cell area                               |
+------------------------+------------------------------------------------------------------------+
| trunk layers           | FAIL at both levels: lane 2,357 pieces on 224 of 227 trunk nets, top   |
|                        | 9,871 pieces on 811 of 815                                             |
+------------------------+------------------------------------------------------------------------+
| flat timing            | FAIL at func slow only: setup -0.632 ns (34 ends, TNS -2.421 ns); the  |
|                        | path out of lane0 into result slice 0 passes (+0.055 ns); hold passes  |
|                        | everywhere (+0.028 ns fast)                                            |
+------------------------+------------------------------------------------------------------------+
| four-state reset       | PASS                                                                   |
+------------------------+------------------------------------------------------------------------+
| lane floorplan         | PASS                                                                   |
+------------------------+------------------------------------------------------------------------+
| hand-off views         | written for both levels; ``make handoff`` fails on the trunk check, as |
|                        | it is built to                                                         |
+------------------------+------------------------------------------------------------------------+

The lane's views of this run (sign-off's extraction at the clock transition of the top's
tree) removed the gap between sign-off and flat timing on the path out of lane0: flat
timing reads it at +0.055 ns, after the useful-skew rounds.

Stage times
-----------

Written by scripts/stage_table.py from build/signoff/stage_times.tsv, which
scripts/make_signoff.sh wrote (status 1 is a failed check, 2 the hand-off's trunk check).
The script stops on a line that is not a stage time, as it did on
tests/cases/stage_times_bad_seconds.tsv ("line 2 ... is not a stage time", status 1):

+-----------------------+---------+----------------------+----------------------+---------+--------+
| stage                 | threads | start                | end                  | seconds | status |
+=======================+=========+======================+======================+=========+========+
| tech                  | 1       | 2026-12-26T18:46:51Z | 2026-12-26T18:46:51Z | 0       | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-netlist      | 1       | 2026-12-26T18:46:51Z | 2026-12-26T18:47:04Z | 13      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-synth            | 6       | 2026-12-26T18:46:51Z | 2026-12-26T18:47:14Z | 23      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-floorplan        | 6       | 2026-12-26T18:47:14Z | 2026-12-26T18:47:27Z | 13      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-globalplace      | 6       | 2026-12-26T18:47:27Z | 2026-12-26T18:47:48Z | 21      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-place            | 6       | 2026-12-26T18:47:48Z | 2026-12-26T18:50:10Z | 142     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-cts              | 6       | 2026-12-26T18:50:10Z | 2026-12-26T18:50:42Z | 32      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-route            | 6       | 2026-12-26T18:50:42Z | 2026-12-26T19:03:06Z | 744     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-final            | 6       | 2026-12-26T19:03:06Z | 2026-12-26T19:04:29Z | 83      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-gds              | 6       | 2026-12-26T19:04:29Z | 2026-12-26T19:04:37Z | 8       | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-views            | 6       | 2026-12-26T19:04:37Z | 2026-12-26T19:05:40Z | 63      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-synth        | 8       | 2026-12-26T19:05:40Z | 2026-12-26T19:05:42Z | 2       | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-floorplan    | 8       | 2026-12-26T19:05:42Z | 2026-12-26T19:06:01Z | 19      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-globalplace  | 8       | 2026-12-26T19:06:01Z | 2026-12-26T19:07:07Z | 66      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-place        | 8       | 2026-12-26T19:07:07Z | 2026-12-26T19:19:29Z | 742     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-cts          | 8       | 2026-12-26T19:19:29Z | 2026-12-26T19:26:01Z | 392     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-signoff          | 6       | 2026-12-26T19:05:40Z | 2026-12-26T19:49:16Z | 2616    | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-scan-shift       | 6       | 2026-12-26T19:49:16Z | 2026-12-26T19:49:56Z | 40      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-clock-tree       | 6       | 2026-12-26T19:49:56Z | 2026-12-26T19:50:17Z | 21      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-hold-buffers     | 6       | 2026-12-26T19:50:17Z | 2026-12-26T19:50:19Z | 2       | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-trunk-layers     | 6       | 2026-12-26T19:50:19Z | 2026-12-26T19:50:20Z | 1       | 1      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-floorplan-check  | 1       | 2026-12-26T19:50:20Z | 2026-12-26T19:50:21Z | 1       | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-route        | 8       | 2026-12-26T19:26:01Z | 2026-12-26T20:29:54Z | 3833    | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-final        | 8       | 2026-12-26T20:29:54Z | 2026-12-26T20:32:20Z | 146     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-gds          | 8       | 2026-12-26T20:32:20Z | 2026-12-26T20:32:35Z | 15      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-eco          | 8       | 2026-12-26T20:32:35Z | 2026-12-26T20:51:19Z | 1124    | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-eco2         | 8       | 2026-12-26T20:51:19Z | 2026-12-26T21:07:00Z | 941     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-eco3         | 8       | 2026-12-26T21:07:00Z | 2026-12-26T21:21:03Z | 843     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-eco4         | 8       | 2026-12-26T21:21:03Z | 2026-12-26T21:36:14Z | 911     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-eco5         | 8       | 2026-12-26T21:36:14Z | 2026-12-26T21:52:39Z | 985     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-scan-shift   | 4       | 2026-12-26T21:52:39Z | 2026-12-26T22:03:39Z | 660     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-clock-tree   | 4       | 2026-12-26T22:03:39Z | 2026-12-26T22:04:42Z | 63      | 1      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-hold-buffers | 4       | 2026-12-26T22:04:42Z | 2026-12-26T22:04:44Z | 2       | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-trunk-layers | 4       | 2026-12-26T22:04:44Z | 2026-12-26T22:04:47Z | 3       | 1      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-signoff      | 8       | 2026-12-26T21:52:39Z | 2026-12-26T22:08:12Z | 933     | 1      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| flat-timing           | 4       | 2026-12-26T22:04:47Z | 2026-12-26T22:08:27Z | 220     | 1      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| x-after-reset         | 1       | 2026-12-26T22:08:27Z | 2026-12-26T22:08:27Z | 0       | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| handoff               | 8       | 2026-12-26T22:08:27Z | 2026-12-26T22:13:30Z | 303     | 2      |
+-----------------------+---------+----------------------+----------------------+---------+--------+

