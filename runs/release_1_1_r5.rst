Run R5: make signoff of commit 453f758, the count of lost tiles and the thinned supply stacks
============================================================================================

Run R5 (release_1_1_r5 in runs/runs.csv) is ``make signoff`` in a fresh clone of commit
453f758 with build/ a link to an empty folder, on this machine's 15 cores, with the threads
that scripts/make_signoff.sh pins. Its lane was built from the empty folder at commit
3b66953 (17:56 to 18:14 UTC), whose lane inputs are the same; that first make signoff
stopped in the top's floorplan on a fault of the new supply script (a list that a procedure
read was not global), mended in 453f758, and the make was started again at 18:23 UTC with
every lane stage up to date. The commit carries:

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - tile writer: the tiles lost just ahead of a complete tile are taken from the gap in
       the sequence numbers (after an earlier complete tile) or from the tiles dropped and
       aborted there (before one)
     - tiles run (a tile without its start mark after eight drops) and reset_sensor run
       (a tile cut by a sensor reset after eight drops) fail with 7 errors each: three
       results without the error bit, then results stalled
     - 17 of 17 items pass; coverage 97.54% and 94.92%; mutants 27 of 30 and 17 of 20
   * - one supply stack in four along each TopMetal1 strap over the band's long rails
       (flow/profiler/post_pdn.tcl)
     - R4's repaired database routed again: 139 overflow
     - 0 overflow on the same database; 0 in R5's own global route
   * - the band's second global route without -allow_congestion
     - R4 went into detailed routing with 120 overflow
     - the stage stops on any overflow (GRT-0116); routed so, R4's repaired database as built stopped with it

Top, placement, tree and global route
-------------------------------------

The floorplan script took 30,750 stack shapes out and kept 10,254; every one of the top's
469 rail pieces keeps at least two stacks (checked on R4's floorplan database). The
placement repair began at -4.98 ns and ended at -1.40 ns (R4: -0.07 ns). The global-route
stage took **5 min 23 s** (R4: 69 min):

.. code-block:: text

   first route   Total  2371471  725268  30.58%  0 / 0 / 0    setup -0.78 ns, hold -0.11 ns
   repair        141 buffers on 140 nets for slew and fanout; setup 331 endpoints, 54 buffers;
                 hold 357 endpoints, 5 hold buffers
   second route  Total  2371471  733862  30.95%  0 / 0 / 0    setup -0.01 ns, hold -0.01 ns

The antenna repair there put in 186 jumpers and 64 diodes.

Top, detailed route
-------------------

The detailed route began at 38,463 violations (R4: 55,625) and reached 0 after fourteen
rounds. The first antenna repair found 87 nets (218 diodes) and its
route ended at 0; the second found 6 (26 diodes), and its route ended at 0 after a third
round of 66 minutes in one worker, whose stack was sampled twice: first in the checker's
set-up of pin shapes (FlexGCWorker), later in its maze search. No net was left open
(flow/check_opens.tcl: "every routed net reaches its pins"). The route stage took
**2 h 24 min** (R4: 3 h 34 min).

While that worker ran alone, a copy of the route stage from the same global route was
started in the same build (variant alt, one antenna round) so that a routed database would
exist if the worker did not end; it was stopped by its process group once the route ended,
at its first round, and nothing of it is used.

.. image:: profiler_routed_r5.png

Top, sign-off of the routed base
--------------------------------

The routed base was signed off beside the first closing round
(``signoff run signoff/profiler.toml -D variant=base -j 6``, 21:05 to 21:26 UTC):
**SIGNOFF FAIL** with 27 checks passing (drc 3 of 3, lvs 11 of 11, routing, clocks 22 of
22, crossings 10 of 10, bench, coverage, mutants, gatesim, rtl, equiv, ir and power among
them).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Worst
   * - slack
     - open, 36 of 39
     - setup -0.399 ns (func, slow; 76 of 21,754 ends, TNS -11.0 ns), u_window_cutter engine 1's word_landed[2] into its pushed[53]; hold -0.074 ns at fast on 11 ends (u_csr/done_count[2] into done_count[6])
   * - electrical
     - open, 9 of 19
     - 18 slew pins over at slow, the worst core_clock_gate_2587/GATE 1.635 ns (a clock gate's enable behind fanout30421); 4 fanout pins of 10 in the tile FIFO (load_slew25520 and load_slew25524)
   * - antenna
     - fail, 0 of 1
     - 3 nets of the window cutter over the ratio (the worst u_window_cutter/net25010 on Metal3, 418.5 against 200)
   * - record
     - fail, 15 of 18
     - setup -0.399 ns, 2,358 excepted endpoints and 5.40 million um of wire against the recorded figures of release 1.0

Its figures were read from a run of their own: the routed base was not recorded.
The strict copy of the kit's antenna deck ('signoff help closing', klayout at 6 threads,
21:27 to 21:46 UTC) marked 76 items of the cumulative rule Ant.b on the base's GDS, 28 of
them over 220, the worst 419 on the window cutter net that sign-off also read at 418.5;
the closing rounds' antenna repair came after it, and the deck was not run on the signed
variant.

Top, closing rounds
-------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Minutes
     - Read at its start (sign-off's extraction of the round before)
     - Edits
   * - eco
     - 18
     - setup -0.40 ns, hold -0.07 ns
     - 23 hold buffers, 4 repeaters and 4 drivers resized for slew, five fanout twins (one of them of the register u_tile_input/beat_data[29]); 108 nets routed again, 6 antenna nets repaired
   * - eco2
     - 20
     - setup -0.41 ns, hold -0.01 ns
     - 24 hold buffers; 58 nets routed again, 4 antenna nets repaired
   * - eco3
     - 9
     - setup -0.31 ns, hold +0.02 ns
     - 2 nets routed again
   * - eco4
     - 9
     - setup -0.31 ns, hold +0.06 ns
     - useful skew on 76 capturing cells (the engines' FIFO push registers the most, up to 0.371 ns)
   * - eco5
     - 9
     - setup -0.15 ns, hold +0.03 ns
     - useful skew on 5 cells

Top, sign-off of the signed variant (eco5)
------------------------------------------

``signoff run signoff/profiler.toml`` in make signoff (22:09 to 22:26 UTC, -j 8) says
**SIGNOFF OPEN** with 29 checks passing: lock, drc 3 of 3, lvs 11 of 11, routing, antenna,
clocks 22 of 22 (port skew 0.206 ns on core_clk), crossings 10 of 10, bench 17 of 17,
coverage, mutants, gatesim, rtl, equiv, power (158.1 mW) and ir (0.484% VDD, 0.576% VSS,
against 0.127% and 0.102% in R4 before the stacks were thinned), record and levels among
them. Open under their pending rows:

- slack: setup **-0.069 ns** at the slow corner, func, on 5 of 21,756 endpoints (TNS
  -0.104 ns), from u_window_cutter/engine[0].busy into the enable of core_clock_gate_907;
  hold passes (+0.055 ns).
- electrical: 2 slew pins over 0.9 ns at slow, both output ports (m_result_tdata[24] 1.236
  ns and m_result_tdata[27] 1.055 ns), and sensor_clock_leaf_1 with a fanout of 9.

The record check passed on figures that a run of its own recorded from the same database
beside it (``--only size,placement,routing,exceptions,sdc,slack,power --record -j 3``),
whose renewed runs/signoff.csv the full run read at its end.

The routed base missed setup at -0.399 ns on a path from engine 1's landing register
through the engine's fanout buffers and eight repeaters to its FIFO push register, clocked
from quarter 1 and captured in quarter 0; the useful skew of eco4 shifted that register by
0.371 ns. What is left runs into a clock gate's enable, which the useful skew does not move.

Own checks of the signed variant
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - scan shift
     - **fail**
     - 11 of 12 chains pass; the sensor_clk chain (scan_in[10]) forks after 639 flops at u_tile_fifo/entry[8].word[28], into u_tile_input/beat_data[29] and eco_fanout_0_twin_1, a copy of that register that the first closing round's fanout step made and gave the same scan input; 19,033 of 20,274 flops on chains
   * - clock tree
     - **fail**
     - insertion 3.086 ns late derated (limit 5.1), skew across both levels 0.656 ns late derated and 0.594 ns underated (limit 0.7; R4 1.138 ns); clock transition 0.422 ns at core_clock_q2_level3_1/A, 1 of 19,456 pins over 0.4 ns
   * - hold buffers
     - pass
     - 351 buffers, 0.54% of cell area
   * - trunk layers
     - **fail**
     - 10,034 pieces on 812 of 815 trunk nets off the rule
   * - flat timing
     - **fail**
     - func slow setup -0.343 ns on 19 ends (TNS -3.72 ns); hold passes at both corners (+0.001 ns fast); shift passes
   * - four-state reset, floorplan
     - pass
     - both channels 19.68 um

The lane's sign-off beside the top's build says **SIGNOFF PASS** with 30 checks (setup
0.299 ns, hold 0.028 ns, lock compared), and its own checks are as in R4 (trunk rule 224 of
227 off).

What follows
------------

The closing round's fanout step must not copy a register on a scan chain, or must stitch
the copy: as it stands it breaks the sensor chain. The setup miss left runs into one clock
gate's enable from the engine's busy flag, and the two output slews are on result data
ports that the closing rounds' slew repair did not reach.

Hand-off
--------

``make handoff`` wrote the views of both signed variants (lane base, top eco5) with their
MANIFESTs, and failed as designed on the trunk check of both levels. The top's MANIFEST
names its source as "453f758+local changes": the only change in the clone was
runs/signoff.csv, renewed by the recording run above.

Stage times
-----------

The make started again at 18:23:00 UTC and ended at 22:30:48 UTC (**4 h 8 min**) with
status 2, from the failing own checks and the hand-off's trunk check. The lane's stages had
been built from the empty folder between 17:56:57 and 18:14:08 UTC in the first start.
Generated by scripts/stage_table.py from build/signoff/stage_times.tsv:

+--------------------------+---------+----------------------+----------------------+---------+--------+
| stage                    | threads | start                | end                  | seconds | status |
+==========================+=========+======================+======================+=========+========+
| tech                     | 1       | 2026-12-27T18:23:00Z | 2026-12-27T18:23:00Z | 0       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-netlist         | 1       | 2026-12-27T18:23:00Z | 2026-12-27T18:23:00Z | 0       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| lane-synth               | 6       | 2026-12-27T18:23:00Z | 2026-12-27T18:23:00Z | 0       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| lane-floorplan           | 6       | 2026-12-27T18:23:00Z | 2026-12-27T18:23:00Z | 0       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| lane-globalplace         | 6       | 2026-12-27T18:23:00Z | 2026-12-27T18:23:00Z | 0       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| lane-place               | 6       | 2026-12-27T18:23:00Z | 2026-12-27T18:23:00Z | 0       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| lane-cts                 | 6       | 2026-12-27T18:23:00Z | 2026-12-27T18:23:00Z | 0       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| lane-route               | 6       | 2026-12-27T18:23:00Z | 2026-12-27T18:23:01Z | 1       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| lane-final               | 6       | 2026-12-27T18:23:01Z | 2026-12-27T18:23:01Z | 0       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| lane-gds                 | 6       | 2026-12-27T18:23:01Z | 2026-12-27T18:23:01Z | 0       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| lane-views               | 6       | 2026-12-27T18:23:01Z | 2026-12-27T18:23:01Z | 0       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-synth           | 8       | 2026-12-27T18:23:01Z | 2026-12-27T18:23:01Z | 0       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-floorplan       | 8       | 2026-12-27T18:23:01Z | 2026-12-27T18:23:21Z | 20      | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-globalplace     | 8       | 2026-12-27T18:23:21Z | 2026-12-27T18:23:57Z | 36      | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-place           | 8       | 2026-12-27T18:23:57Z | 2026-12-27T18:35:38Z | 701     | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-cts             | 8       | 2026-12-27T18:35:38Z | 2026-12-27T18:38:52Z | 194     | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| lane-signoff             | 6       | 2026-12-27T18:23:01Z | 2026-12-27T18:55:58Z | 1977    | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| lane-scan-shift          | 6       | 2026-12-27T18:55:58Z | 2026-12-27T18:56:32Z | 34      | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| lane-clock-tree          | 6       | 2026-12-27T18:56:32Z | 2026-12-27T18:56:49Z | 17      | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| lane-hold-buffers        | 6       | 2026-12-27T18:56:49Z | 2026-12-27T18:56:50Z | 1       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| lane-trunk-layers        | 6       | 2026-12-27T18:56:50Z | 2026-12-27T18:56:52Z | 2       | 1      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| lane-floorplan-check     | 1       | 2026-12-27T18:56:52Z | 2026-12-27T18:56:53Z | 1       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-route           | 8       | 2026-12-27T18:38:52Z | 2026-12-27T21:02:55Z | 8643    | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-final           | 8       | 2026-12-27T21:02:55Z | 2026-12-27T21:05:00Z | 125     | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-gds             | 8       | 2026-12-27T21:05:00Z | 2026-12-27T21:05:12Z | 12      | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-eco             | 8       | 2026-12-27T21:05:12Z | 2026-12-27T21:23:13Z | 1081    | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-eco2            | 8       | 2026-12-27T21:23:13Z | 2026-12-27T21:43:00Z | 1187    | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-eco3            | 8       | 2026-12-27T21:43:00Z | 2026-12-27T21:51:50Z | 530     | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-eco4            | 8       | 2026-12-27T21:51:50Z | 2026-12-27T22:01:09Z | 559     | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-eco5            | 8       | 2026-12-27T22:01:09Z | 2026-12-27T22:09:54Z | 525     | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-scan-shift      | 4       | 2026-12-27T22:09:54Z | 2026-12-27T22:18:50Z | 536     | 1      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-clock-tree      | 4       | 2026-12-27T22:18:50Z | 2026-12-27T22:19:46Z | 56      | 1      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-hold-buffers    | 4       | 2026-12-27T22:19:46Z | 2026-12-27T22:19:49Z | 3       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-trunk-layers    | 4       | 2026-12-27T22:19:49Z | 2026-12-27T22:19:51Z | 2       | 1      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| flat-timing              | 4       | 2026-12-27T22:19:51Z | 2026-12-27T22:23:12Z | 201     | 1      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| x-after-reset            | 1       | 2026-12-27T22:23:12Z | 2026-12-27T22:23:13Z | 1       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-floorplan-check | 1       | 2026-12-27T22:23:13Z | 2026-12-27T22:23:14Z | 1       | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| profiler-signoff         | 8       | 2026-12-27T22:09:54Z | 2026-12-27T22:26:05Z | 971     | 0      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
| handoff                  | 8       | 2026-12-27T22:26:05Z | 2026-12-27T22:30:48Z | 283     | 2      |
+--------------------------+---------+----------------------+----------------------+---------+--------+
