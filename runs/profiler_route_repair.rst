Top: repair at global route, the lane trunk, and wire parasitics fitted to sign-off
===================================================================================

Each variant below is the top built from the base variant's global placement (flow of
commit 2f7bfb8), with the steps named, routed, and read by
``signoff run signoff/profiler.toml -D variant=V --only layout,timing,lvs,crossings``
(sign-off without its drc decks, about 20 minutes). Figures are sign-off's unless a
row says otherwise; setup is the functional mode at the slow corner, hold the worst of
all modes and corners.

+---------+--------------------------------------------+---------+--------+--------+---------+------+-----+---------+
| variant | steps                                      | setup   | ends   | hold   | slew    | cap  | ant.| port    |
|         |                                            | (ns)    | missed | (ns)   | pins    | pins | nets| skew    |
|         |                                            |         |        |        | (slow)  |      |     | (ns)    |
+=========+============================================+=========+========+========+=========+======+=====+=========+
| base    | stock global route (2f7bfb8)               | -2.083  | 948    | -0.501 | 1,563   | 23   | 205 | 0.79 /  |
|         |                                            |         |        |        |         |      |     | 0.96    |
+---------+--------------------------------------------+---------+--------+--------+---------+------+-----+---------+
| r2      | base tree; repair at global route, second  | -2.042  | 801    | -0.107 | 633     | 14   | 54  | 0.69 /  |
|         | global route, antenna repair (d26563c)     |         |        |        |         |      |     | 0.96    |
+---------+--------------------------------------------+---------+--------+--------+---------+------+-----+---------+
| r4      | r2 with the lane trunk in the tree step    | -1.732  | 621    | -0.097 | 610     | 10   | 44  | 0.70 /  |
|         | (d26563c)                                  |         |        |        |         |      |     | 0.91    |
+---------+--------------------------------------------+---------+--------+--------+---------+------+-----+---------+
| r5      | r4 with the fitted wire parasitics from    | -1.082  | 115    | -0.075 | 28      | 0    | 0   | 0.44 /  |
|         | placement repair on; bank outputs, gated   |         |        |        |         |      |     | 0.86    |
|         | roots and scan_out ports mended after the  |         |        |        |         |      |     |         |
|         | tree; antenna repair after detailed route  |         |        |        |         |      |     |         |
|         | (cc3e799)                                  |         |        |        |         |      |     |         |
+---------+--------------------------------------------+---------+--------+--------+---------+------+-----+---------+
| r7      | r5's placement; the clock trim's buf_8 on  | -1.048  | 139    | -0.068 | 33      | 0    | 0   | 0.57 /  |
|         | wide leaf nets; chained buffers removed    |         |        |        |         |      |     | 0.83    |
|         | inside an incremental global route         |         |        |        |         |      |     |         |
|         | (35673a5)                                  |         |        |        |         |      |     |         |
+---------+--------------------------------------------+---------+--------+--------+---------+------+-----+---------+

Port skew is core_clk / sensor_clk at the slow corner (limit 0.5 ns). Every variant
has 20 clock buffers over the fanout limit (the tree builder's gated roots, fanout 16)
and 50 to 57 clock pins over the 150 ps transition limit at the typical corner (the
lead FIFO's entries). The base row is the complete sign-off run of the base variant;
r2 and r4 are runs without drc.

r4 is what the flow of commit d26563c builds: its detailed route took 58 minutes at 6
threads and ended with no violation. Its global route read -0.86 ns of setup and
-0.09 ns of hold, 0.87 ns better in setup than sign-off.

What the paths show (r4)
------------------------

- Setup, core_clk: the window cutter's arbiter (``arbiter[0].captured_owner[0]``, a
  sdfrbpq_1 on 160 fF, 1.09 ns) reaches ``engine[3].entry[3].stored[20]`` through
  buf_1 and buf_2 fan-out buffers on 80 to 200 fF, an o21ai_1 with 1.02 ns of slew, and
  nine buf_4 wire buffers (2.3 ns). Sizing left the weak cells: at global route the
  path read about 1 ns faster.
- Setup, sensor_clk (-1.43 ns): ``s_tile_tvalid`` to the enable of
  ``clone_1_u_tile_fifo/entry[5].u_gate``, a copy of an entry's clock gate that the
  tree builder made near registers 3.5 mm from the original, reached through ten
  buf_16 wire buffers (2.0 ns). The tree builder makes these copies itself
  (``clonenet_1_*`` in its log); the placed database has none.
- Hold: scan shift inside the tile FIFO (``entry[8].word[16]`` to
  ``entry[10].word[16]/SCD``), 25 ends at the fast corner, worst -0.097 ns.
- Antennas: the tile banks' address nets on Metal3 at hold buffers beside the banks,
  ratios 300 to 336 against 200; the global route's check had found none.

What the paths show (r5)
------------------------

With the fitted parasitics the global route read -1.19 ns of setup and -0.05 ns of
hold after its repair, against -1.08 ns and -0.075 ns at sign-off: the flow is now
within 0.11 ns of sign-off in setup, where it was 0.87 ns optimistic. Placement repair
inserted 8,308 buffers (7,053 with the kit's values) and the cell area rose 3.4%
(867,154 um2 against 838,347).

- Setup, sensor_clk (-1.08 ns, the worst): the same gating checks on the tile FIFO's
  gate copies (60 copies in the tree step).
- Setup, core_clk (-0.68 ns): a tile bank's read into the window cutter's capture
  registers (``u_tile_bank3/u_sram`` to ``arbiter[3].captured[38]``), the tile FIFO's
  read pointer into the tile writer (-0.63 ns), and the crossbar (-0.53 ns).
- Hold: the tile FIFO's scan shift between entries, 18 ends at the fast corner.
- Clocks: core_clk port skew passes (0.43 ns); sensor_clk's is 0.86 ns on the tile
  FIFO's entries; 28 clock pins over 150 ps at the typical corner (the lead FIFO's
  leaf nets behind a buf_4 of the clock trim).
- Electrical: no capacitance or fanout miss; 28 pins over the slew limit, the worst on
  the window cutter's capture registers.
- Antennas: none.

The detailed route took 1 h 52 min at 8 threads: 55 minutes to no violation, then two
antenna repair rounds (70 and 3 diodes), each followed by a full detailed route.

r7 is what the flow of commit 35673a5 builds. Its layout picture is runs/profiler_routed_r7.png
(flow/layout_image.tcl, placement density at this scale). Its clock pins all meet the 150 ps
transition limit at the typical corner (worst 134 ps, against 28 pins over in r5), and
its hold misses are 15 ends at the fast corner (-0.068 ns, tile input to the tile
FIFO's scan inputs). Setup moved little (-1.05 ns, 139 ends; the same gating checks),
core_clk's port skew read 0.57 ns with one register over the limit (0.43 in r5), and
the slew misses (33 pins) are the window cutter's. Its detailed route took 3 h 12 min
at 6 threads: one antenna round (90 diodes) was followed by a full route whose last
iterations took up to 35 minutes each on a few dozen violations.

A trial (r6) held every clock gate in place through the tree step, since the tree
builder copies and moves only gates that are not fixed. It made no copies, but the
gated subtrees then spread the core_clk sinks from 2.81-3.46 ns to 2.89-4.75 ns, and
the first global route read -2.56/-0.96 ns against r5's -1.61/-0.28 ns. It was not
adopted.

Wire parasitics
---------------

The gap between global route and sign-off was traced to the kit's per-layer values
that the flow estimates with. scripts/fit_layer_rc.py reads each signal net's length
on each layer and its vias from the routed base variant's DEF, and its total
capacitance and resistance from sign-off's extraction of the same layout, and fits
per-layer values by least squares over 25,297 nets (the mean absolute capacitance
error is 12.5% of the total). At the slow corner:

+-----------+-------------------+-------------------+------------------+-------------------+
| layer     | kit C (fF/um)     | fitted C (fF/um)  | kit R (ohm/um)   | fitted R (ohm/um) |
+===========+===================+===================+==================+===================+
| Metal2    | 0.169             | 0.149             | 2.54             | 0.435             |
+-----------+-------------------+-------------------+------------------+-------------------+
| Metal3    | 0.183             | 0.236             | 1.54             | 0.440             |
+-----------+-------------------+-------------------+------------------+-------------------+
| Metal4    | 0.166             | 0.216             | 0.63             | 0.439             |
+-----------+-------------------+-------------------+------------------+-------------------+
| Metal5    | 0.086             | 0.242             | 0.68             | 0.439             |
+-----------+-------------------+-------------------+------------------+-------------------+
| TopMetal1 | none given        | 0.133             | none given       | 0.012             |
+-----------+-------------------+-------------------+------------------+-------------------+
| Via1-4    |                   |                   | 2 a via          | 20 a via          |
+-----------+-------------------+-------------------+------------------+-------------------+

The extraction's slow corner is the typical one scaled by 1.12 in capacitance, its
fast corner by 0.88; resistance is the same at every corner. The band's long nets run
on Metal3 and Metal5 (1.53 and 1.21 of the 3.75 m of signal wire), where the kit's
values give 23% and 64% too little capacitance, which is the flow's optimism on the
crossbar. The fitted values are the top's LAYER_PARASITICS_FILE (flow/profiler/rc.tcl,
generated). The lane keeps the kit's values: it is signed off, and has not been built
with them.

Flaws found in the flow's own steps
-----------------------------------

- ``remove_buffers`` with names: a name with escaped brackets is not found, and with
  none found the command strips every buffer. In the closing round on r2 it removed
  13,042 buffers for 15 chained ones, after which the repairs ran on an unbuffered
  netlist (3,967 new buffers, then 6,409 hold buffers and RSZ-0060). At global route
  in r2 and r4 it removed 2 of 17 and 2 of 20. Buffers are now removed by odb
  (``remove_named_buffers`` in flow/procs.tcl), which stops on a name it cannot find.
- The gated roots' fanout, the banks' output load and the scan_out ports' missing
  buffers were mended only in the closing round, which has not completed at the top;
  they are now mended after the tree (flow/profiler/post_cts.tcl).

The closing round on r5
-----------------------

flow/eco.tcl was run on r5 (variant r5eco) with r5's sign-off parasitics. Its timing at
the start read -1.11 ns of setup and -0.07 ns of hold, within 0.03 ns of sign-off, and
nothing was left to mend among chained buffers, bank outputs and clock fanout. It
added 27 useful-skew buffer groups and 53 hold buffers and marked 1,985 nets to route
again; detailed routing's first round then ended at 72,916 violations, more than a
route of the whole top from scratch (42,945), and the round is bounded to three, so it
was stopped. The detailed router's track assignment took about 300,000 wire pieces,
that is every net of the top and not only the 1,985; why it routed them all again
from the incremental route's guides was not found.

Not done
--------

The closing round has not been run on r4 or completed on r5. No variant here has had
sign-off's drc decks run on it.
