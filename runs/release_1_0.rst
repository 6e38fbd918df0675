Release 1.0: make signoff from a clean checkout
===============================================

Run R1 (release_1_0 in runs/runs.csv): ``make signoff`` in a fresh clone of commit 6480b15,
with build/ a link to an empty folder, on this machine's 15 cores, started 2026-12-26 at
11:42:21 UTC and ended at 15:25:41 UTC: **3 h 43 min** against the 7 hours allowed.
scripts/make_signoff.sh pins each stage's threads: the lane at 6 beside the top's netlist,
the top at 8 beside the lane's sign-off (-j 6) and own checks, the top's sign-off at -j 8
beside its own checks at 4, and the hand-off views at 8. Its top is eco3 (the Makefile's
signed variant at that commit): the base built anew from synthesis, then three closing
rounds. The make ended with status 2, as scripts/make_signoff.sh does when any stage fails.

Verdicts
--------

- lane: **SIGNOFF PASS**, 30 checks, drc and record (18 of 18) among them, with the same
  figures as the lane's earlier run (setup 0.299 ns, hold 0.028 ns, 21.195 mW).
- profiler (eco3): **SIGNOFF FAIL**, 29 checks pass (drc 3 of 3, lvs 11 of 11, bench,
  coverage, mutants, gatesim, rtl, equiv, electrical, clocks, antenna, ir, power among
  them). Slack is open on setup alone: -0.182 ns at the slow corner, func, on 26 of 21,466
  endpoints (TNS -2.321 ns), engine 1's word index into its producing flag the worst; hold
  passes at every corner (+0.044 ns fast, +0.137 ns typical, +0.224 ns slow). record failed
  (8 of 18): runs/signoff.csv still held the first pass's figures (setup -2.08 ns, hold
  -0.50 ns); R1's figures were recorded afterwards with ``signoff run signoff/profiler.toml
  --only bench,size,structure,placement,routing,power,slack,exceptions,sdc,constrained,corners,parasitics
  --record`` in the same clone.
- Further figures of the top: power 154.71 mW, static IR drop 0.165%, port skew 0.131 ns
  (sign-off's port_skew_ns), 0 router violations, 5,189,665 um of wire, 52,302 placed cells.

Own checks
----------

+------------------------+------------------------------------------------------------------------+
| check                  | result on R1                                                           |
+========================+========================================================================+
| scan shift             | PASS at both levels: lane 2 chains, top 12 chains with all 20,167 flops|
+------------------------+------------------------------------------------------------------------+
| clock tree             | PASS at both levels; top across both levels: insertion 2.547 ns        |
|                        | (2.798 ns late derated), skew 0.502 ns (0.551 ns), worst clock         |
|                        | transition 0.264 ns, none of 18,953 clock-net pins over 0.4 ns         |
+------------------------+------------------------------------------------------------------------+
| hold buffers           | PASS: top 0.70% of cell area                                           |
+------------------------+------------------------------------------------------------------------+
| trunk layers           | FAIL at both levels: lane 2,357 pieces on 224 of 227 trunk nets, top   |
|                        | 9,558 pieces on 715 of 716                                             |
+------------------------+------------------------------------------------------------------------+
| flat timing            | FAIL in 1 of 4 modes and corners: func slow setup -0.182 ns (37 ends,  |
|                        | TNS -3.023 ns), with -0.078 ns out of lane0 into result slice 0; hold  |
|                        | passes everywhere (+0.028 ns fast)                                     |
+------------------------+------------------------------------------------------------------------+
| four-state reset       | PASS                                                                   |
+------------------------+------------------------------------------------------------------------+
| lane floorplan         | PASS                                                                   |
+------------------------+------------------------------------------------------------------------+
| hand-off views         | written for both levels (12 files and a MANIFEST each); ``make         |
|                        | handoff`` fails on the trunk check, as it is built to                  |
+------------------------+------------------------------------------------------------------------+

Against the separately built eco3 (run vh, the README's figures before this run) the clean
build reads setup -0.182 ns on 26 endpoints against -0.376 ns on 52, hold +0.044 ns against
+0.026 ns, and skew across both levels 0.551 ns against 0.563 ns: the top's base is rebuilt
at the flow of 6480b15 (the scan_in buffers at the tree, the round's form of ctrl_clk's
balance), so its placement and routes are not run v's.

Stage times
-----------

Copied from build/signoff/stage_times.tsv, which scripts/make_signoff.sh wrote (status 1
is a failed check, 2 the hand-off's trunk check):

+-----------------------+---------+----------------------+----------------------+---------+--------+
| stage                 | threads | start                | end                  | seconds | status |
+=======================+=========+======================+======================+=========+========+
| tech                  | 1       | 2026-12-26T11:42:21Z | 2026-12-26T11:42:21Z | 0       | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-netlist      | 1       | 2026-12-26T11:42:21Z | 2026-12-26T11:42:31Z | 10      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-synth            | 6       | 2026-12-26T11:42:21Z | 2026-12-26T11:42:40Z | 19      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-floorplan        | 6       | 2026-12-26T11:42:40Z | 2026-12-26T11:42:51Z | 11      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-globalplace      | 6       | 2026-12-26T11:42:51Z | 2026-12-26T11:43:20Z | 29      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-place            | 6       | 2026-12-26T11:43:20Z | 2026-12-26T11:46:35Z | 195     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-cts              | 6       | 2026-12-26T11:46:35Z | 2026-12-26T11:47:04Z | 29      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-route            | 6       | 2026-12-26T11:47:04Z | 2026-12-26T12:01:26Z | 862     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-final            | 6       | 2026-12-26T12:01:26Z | 2026-12-26T12:02:55Z | 89      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-gds              | 6       | 2026-12-26T12:02:55Z | 2026-12-26T12:03:00Z | 5       | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-views            | 6       | 2026-12-26T12:03:00Z | 2026-12-26T12:03:30Z | 30      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-synth        | 8       | 2026-12-26T12:03:30Z | 2026-12-26T12:03:32Z | 2       | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-floorplan    | 8       | 2026-12-26T12:03:32Z | 2026-12-26T12:03:50Z | 18      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-globalplace  | 8       | 2026-12-26T12:03:50Z | 2026-12-26T12:04:28Z | 38      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-place        | 8       | 2026-12-26T12:04:28Z | 2026-12-26T12:20:48Z | 980     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-cts          | 8       | 2026-12-26T12:20:48Z | 2026-12-26T12:29:27Z | 519     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-signoff          | 6       | 2026-12-26T12:03:30Z | 2026-12-26T12:58:36Z | 3306    | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-scan-shift       | 6       | 2026-12-26T12:58:36Z | 2026-12-26T12:59:32Z | 56      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-clock-tree       | 6       | 2026-12-26T12:59:32Z | 2026-12-26T12:59:53Z | 21      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-hold-buffers     | 6       | 2026-12-26T12:59:53Z | 2026-12-26T12:59:55Z | 2       | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-trunk-layers     | 6       | 2026-12-26T12:59:55Z | 2026-12-26T12:59:56Z | 1       | 1      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| lane-floorplan-check  | 1       | 2026-12-26T12:59:57Z | 2026-12-26T12:59:58Z | 1       | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-route        | 8       | 2026-12-26T12:29:27Z | 2026-12-26T14:03:51Z | 5664    | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-final        | 8       | 2026-12-26T14:03:51Z | 2026-12-26T14:06:16Z | 145     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-gds          | 8       | 2026-12-26T14:06:16Z | 2026-12-26T14:06:29Z | 13      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-eco          | 8       | 2026-12-26T14:06:29Z | 2026-12-26T14:34:03Z | 1654    | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-eco2         | 8       | 2026-12-26T14:34:03Z | 2026-12-26T14:50:27Z | 984     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-eco3         | 8       | 2026-12-26T14:50:27Z | 2026-12-26T15:03:06Z | 759     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-scan-shift   | 4       | 2026-12-26T15:03:06Z | 2026-12-26T15:15:17Z | 731     | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-clock-tree   | 4       | 2026-12-26T15:15:17Z | 2026-12-26T15:16:16Z | 59      | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-hold-buffers | 4       | 2026-12-26T15:16:16Z | 2026-12-26T15:16:18Z | 2       | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-trunk-layers | 4       | 2026-12-26T15:16:18Z | 2026-12-26T15:16:21Z | 3       | 1      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| flat-timing           | 4       | 2026-12-26T15:16:21Z | 2026-12-26T15:19:31Z | 190     | 1      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| x-after-reset         | 1       | 2026-12-26T15:19:31Z | 2026-12-26T15:19:32Z | 1       | 0      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| profiler-signoff      | 8       | 2026-12-26T15:03:06Z | 2026-12-26T15:20:26Z | 1040    | 1      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
| handoff               | 8       | 2026-12-26T15:20:26Z | 2026-12-26T15:25:41Z | 315     | 2      |
+-----------------------+---------+----------------------+----------------------+---------+--------+
