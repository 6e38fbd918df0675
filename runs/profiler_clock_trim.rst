Top clock tree with the clock trim
==================================

The top was built from synthesis with the flow of commit 3c3cbac and the lane views of
the previous pass (identical abstract), placed, and given the tree builder's tree with
buffers every 250 um and macro sinks clustered in pairs within 50 um
(flow/profiler/clock.tcl), then the clock trim (flow/profiler/clock_trim.tcl), a slew
repair, and the common steps of flow/post_cts.tcl. Figures are the slow corner with the
end-of-life derates and placement parasitics, read from the tree step's log and from
scripts/clock_tree.tcl unless a row says otherwise.

Choosing the tree builder's settings
------------------------------------

Each setting was tried on the previous pass's top placement with the tree alone (no
repair after it) and judged by scripts/clock_tree.tcl, which reads the lane's own
insertion from the lane's routed database.

+----------------------------------------+-----------+--------------+----------+----------+
| tree builder                           | lane pins | top registers| skew,    | clock    |
|                                        | (ns)      | (ns)         | derated  | pins over|
|                                        |           |              | (ns)     | 0.4 ns   |
+========================================+===========+==============+==========+==========+
| buffers every 100 um (the stock pass)  | 1.95-2.01 | 3.44-4.65    | 1.31     | 116      |
+----------------------------------------+-----------+--------------+----------+----------+
| the same with -balance_levels          | identical to the row above                      |
+----------------------------------------+-----------+--------------+----------+----------+
| every 250 um                           | 1.57-1.63 | 3.04-4.18    | 1.24     | 93       |
+----------------------------------------+-----------+--------------+----------+----------+
| every 400 um                           | 1.44-1.54 | 2.97-4.15    | 1.28     | 116      |
+----------------------------------------+-----------+--------------+----------+----------+
| every 250 um, sink clusters of 60 um   | 1.57-1.63 | 3.04-4.11    | 1.16     | 79       |
+----------------------------------------+-----------+--------------+----------+----------+
| every 250 um, macro pairs within 50 um | 1.58-1.66 | 3.22-4.19    | 1.04     | 91       |
+----------------------------------------+-----------+--------------+----------+----------+
| the last, with the clock trim          | 1.81-1.97 | 3.61-4.42    | 0.87     | 0        |
+----------------------------------------+-----------+--------------+----------+----------+

In every untrimmed tree the lanes' clock pins hung 500 to 1,700 um from their buffers
(0.94 ns of slew at u_lane1/core_clk), and leaf nets of five to seven registers spread
along the band read 0.4 to 0.9 ns of slew. The rsz command repair_clock_nets with a
150 um limit put 2,601 buffers into 874 nets and took the insertion to 7.9 ns; with a
450 um limit it buffered 219 nets and left no clock pin over 0.4 ns.

What the trim did on this pass's placement
------------------------------------------

+---------------------------------------------+-------------------------------------------+
| step                                        | result                                    |
+=============================================+===========================================+
| long leaf wires (repair_clock_nets, 450 um) | 351 buffers in 219 nets                   |
+---------------------------------------------+-------------------------------------------+
| a buffer beside each lane's clock pin       | drivers had been 254 to 380 um away       |
+---------------------------------------------+-------------------------------------------+
| early core_clk leaf nets padded             | 256 buffers in four rounds; sinks from    |
|                                             | 3.68 to 4.81 ns became 4.02 to 4.81 ns    |
|                                             | (late), against the lanes' registers at   |
|                                             | about 4.46 ns                             |
+---------------------------------------------+-------------------------------------------+
| early sensor_clk leaf nets padded           | 57 buffers; 2.29 to 3.10 ns became        |
|                                             | 2.41 to 3.10 ns                           |
+---------------------------------------------+-------------------------------------------+
| registers that capture a tile bank's output | 59 buffers                                |
+---------------------------------------------+-------------------------------------------+
| ctrl_clk delayed at its root                | six cells; its registers moved from 0.81  |
|                                             | to 4.60 ns, against 4.44 ns for core_clk's|
|                                             | registers in u_csr                        |
+---------------------------------------------+-------------------------------------------+

The flow's repair after the trim inserted 916 hold buffers, against 1,998 in the
previous pass, and took out 15 chained repair buffers. The trunk rule went on 1,664
nets, most of them short links between the tree's own buffers.

Slack after the tree (func mode, slow corner, placement parasitics, read by
scripts/report_timing.tcl): -1.19 ns at the tile FIFO's clock gates that the tree
builder cloned, on the path from s_tile_tvalid (4.5 ns of input budget, then about
2 mm of wire to the clones), and -0.55 ns from tile bank 3 to the registers that
capture it, whose registers were still clocked 0.59 ns before the bank after the
flow's steps (4.32 against 4.91 ns); why the padding fell short was not established.
TNS -28.2 ns.

Global route
------------

With the trunk rule on its 1,664 nets the global router disabled the rule on
congested nets one at a time (GRT-0273) and had not finished after 25 minutes, with
the trunks held to Metal5 and TopMetal1 or on every layer alike. Without the rule:

+----------------------------------+---------+---------+--------+-----------+-------+
| clock layers                     | Metal3  | Metal4  | Metal5 | TopMetal1 | total |
+==================================+=========+=========+========+===========+=======+
| Metal5 and TopMetal1             | 162     | 4       | 556    | 1,695     | 2,417 |
+----------------------------------+---------+---------+--------+-----------+-------+
| Metal2 to TopMetal1              | 193     | 6       | 396    | 0         | 595   |
+----------------------------------+---------+---------+--------+-----------+-------+
| the same, Metal3 kept back 0.05  | 30      | 0       | 62     | 0         | 92    |
+----------------------------------+---------+---------+--------+-----------+-------+

With Metal3 kept back by 0.15, the overflow lay in the band at x = 2,750 to 3,250 um
(the window cutter, 2,110 cells at 61% of the rows there) and at 4,250 um, at
y = 950 to 1,150 um, and detailed routing stood at 34,830, 8,825 and 8,208 violations
after its first three rounds, when it was stopped. The flow now drops the clock rules
at the top, lets its trunks take the signal layers, and keeps back 5% of Metal3 at
global route.

Routed
------

Global route with Metal3 at 0.05 (commit 6a914fb) overflowed by 96 (Metal5 71,
Metal3 24, Metal4 1). Detailed routing went from 39,204 violations to 10,906, 10,531,
1,274, 429, 269, 154, 78, 50, 46 and 0, and stopped there. Scripts run on the routed
top (base variant) with the lane's eco2 variant:

+---------------------------------------------+-------------------------------------------+
| check                                       | result                                    |
+=============================================+===========================================+
| scripts/clock_tree.tcl                      | insertion 5.23 ns (5.77 ns derated), skew |
|                                             | 1.02 ns (1.12 ns derated); lane pins 2.30 |
|                                             | to 2.46 ns; 2 clock pins over 0.4 ns      |
+---------------------------------------------+-------------------------------------------+
| scripts/hold_buffers.tcl                    | 916 buffers, 1.82% of cell area           |
+---------------------------------------------+-------------------------------------------+
| sign-off routing and lvs                    | no error, no short or open                |
+---------------------------------------------+-------------------------------------------+
| sign-off clocks                             | port skew 0.79 ns (core_clk) and 0.96 ns  |
|                                             | (sensor_clk) at the slow corner; 54 clock |
|                                             | pins over 150 ps at typical (was 204)     |
+---------------------------------------------+-------------------------------------------+
| sign-off slack                              | setup -2.08 ns (func, slow; 948 ends),    |
|                                             | hold -0.50 ns (82 ends at the slow corner)|
+---------------------------------------------+-------------------------------------------+

The routed tree reads about 0.5 ns later than the trim's placement estimate, which
took clock wires on Metal5 while the routed trunks lie on the signal layers. The worst
setup paths now run from the bank arbiters' captured_owner registers through the
engines' return multiplexers to their output FIFOs, across the crossbar; the tile FIFO's
gating checks, the worst after the tree, are no longer the worst at sign-off.
