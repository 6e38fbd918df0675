Run R3: make signoff of commit 3f2791e, stopped in the top's closing rounds
===========================================================================

Run R3 (release_1_1_r3 in runs/runs.csv) is ``make signoff`` in a fresh clone of commit
3f2791e with an empty build folder, started at 01:08 UTC on 15 cores. It carries the tile
input's beat register (design review N6), the closing rounds' slew repair for nets whose
names have brackets, the useful skew held within 0.6 ns of the earliest core_clk
register, core_clk's quarters and spine balanced when the tree is built, and each
engine's grant chain moved to its engine after global placement. It was **stopped at 05:10 UTC**, 4 h 2 min in, in the detailed route of the top's
first closing round, so that the work could land: the top's sign-off was not reached.

Lane
----

The lane's sign-off says **SIGNOFF PASS** again (30 checks, at 02:15 UTC), with setup
0.299 ns and hold 0.028 ns as in release 1.0, and the top's new tile input in its bench
(167 cycles a lead, first result at 2,511 cycles, 20.86 mW). Its own checks are as
before: clock skew 0.185 ns and transition 0.174 ns pass, and the trunk rule fails on 224
of 227 trunk nets (2,357 pieces).

Top, placement and tree
-----------------------

The top's placement and tree are run profiler_tb2's exactly (the lane views matched R2's
byte for byte, and both ran at 8 threads): the tree's repair ended at -0.042 ns on 3
endpoints, hold +0.031 ns, against R2's -0.43 ns.

Top, global and detailed route
------------------------------

Global route ended with **21 overflow** (Metal3 4, Metal5 17; R2 none), every one in a
column 7.2 um wide at x 4,435 to 4,442 um, y 1,008 to 1,159 um, under a TopMetal1 VDD
strap, where horizontal nets of the window cutter and the result collector cross. The
repair at global route read -4.12 ns after the second pass, with slews up to 7.63 ns on
wire repeaters placed for straight routes (u_window_cutter/wire17386 drives 1,677 um of
HPWL). The flow went on into detailed routing with that overflow, which the project's
rule does not allow: the route stage has no stop on overflow. Detailed routing reached 0
violations, and after two antenna rounds the stage took 2 h 10 min (R2: 64 min).

Sign-off's extraction of the routed top (variant base) reads setup at **-2.934 ns**, the six
worst paths run from engine 0's control (header_left) into its launch registers and gates for
bank 3 (row_start[3], permit[3], launch[3]): those stand by arbiter 3, 4 mm east of the
engine's send logic, and the path takes 3.75 ns in one sg13g2_buf_16 driving 1.187 pF
(net u_window_cutter/net17393) behind a hold delay cell of 0.90 ns. At placement 137 of
the 176 engine launch registers stood more than 200 um from the cell that drives their D
input (run profiler_tb2): the placer puts a flight's launch register at the far end as
readily as at its logic, as it did with the grant chain. The first closing round's slew
repair now finds such nets: it mended 33, with 42 repeaters (3 on net17393) and 6 drivers
resized.

The first closing round (variant eco) balanced core_clk's quarters with 3 pads in front
of quarters 0 and 3, the spine with 3 (0.310 ns, now in front of its second cell, off the
root's net) and ctrl_clk with 5, and put in 80 hold buffers; its incremental global route
rerouted 239 nets, but its detailed route began at 3,288 violations and stood at 78 after
six router passes and 65 min (R2's whole first round took 19 min) when the run was
stopped.

The next fix follows from the placement: move each engine's launch registers (permit,
row_start and the launch addresses) to the cell that drives their D input after global
placement, as the grant chain is moved, and find why the column at x 4,438 um overflows
before the top is routed again. A first trial of the move (run profiler_tb3, LAUNCH_ANCHOR,
off by default) ended the placement repair at +0.051 ns with no violation, but the tree's
repair then began at -3.08 ns at clock-gate enables and stood at -1.80 ns when it was
stopped; why was not read.

What was not done
-----------------

The top's sign-off, its own checks, flat timing and the hand-off views of R3 were not
reached. No release was declared; release 1.0 (commit 6480b15) stands.
