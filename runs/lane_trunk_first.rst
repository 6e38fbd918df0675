The lane's clock trunks routed ahead of the signals
===================================================

The trunk rule (specification, Clocking: every trunk segment on Metal5 or TopMetal1 at
twice the layer's minimum width, apart from the via stacks at its pins) is missed by the
signed lane on 224 of its 227 trunk nets (2,357 pieces, scripts/trunk_layers.tcl on run
R2's lane, the same as release 1.0's): routed with the signals, a trunk reaches its pins
through Metal2 to Metal4 for several um. These trials route the trunks first, alone, by
the detailed router, and then keep them while the signals are routed. They ran on the
lane of the flow of commit 4aba6cd (the same placement and tree as R2's lane) from its
global route, at 6 threads, in a clone of their own; the scripts are flow/trunk_route.tcl,
flow/wire_type.tcl and flow/post_detail_route.tcl, and the Makefile's TRUNK_FIRST_LEVELS
turns them on for a level. **They are off in the flow** (TRUNK_FIRST_LEVELS is empty):
the one trial that came through the whole route stage clean left 131 of 227 trunks off
the rule, and no lane built with them has been signed off.

The trunk passes
----------------

Each pass blocks Metal2 to Metal4 everywhere but in a window of 0.8 um around each pin of
the nets it routes, makes Metal5 and TopMetal1 one-way, and gives only those nets their
guides. The other nets' instance pins are disconnected for the pass and connected again
after it, so that the router neither routes those nets nor asks their pins for access
points; the earlier trunk-first pass (runs/clock_tree_designed.rst) had stopped on a pin
of another net without an access point (DRT-1231).

+-----------------------------------------------------+----------------------------------------+
| trial                                               | trunk nets off the rule after it       |
+=====================================================+========================================+
| other nets made special instead of disconnected     | the router routed the trunks to 0      |
|                                                     | violations (80 um of Metal2, 239 of    |
|                                                     | Metal3, 201 of Metal4 in all) and then |
|                                                     | stopped with a segmentation fault in   |
|                                                     | dbITerm::setAccessPoint as it wrote    |
|                                                     | back access points of the pins it had  |
|                                                     | skipped                                |
+-----------------------------------------------------+----------------------------------------+
| first pass (other nets disconnected)                | 16 of 227, 38 pieces; 0 router         |
|                                                     | violations in 14 rounds                |
+-----------------------------------------------------+----------------------------------------+
| second pass of the 16 alone, the other trunks       | some 3,900 violations: their via       |
| disconnected as well                                | stacks stood on pins of no net; stopped|
+-----------------------------------------------------+----------------------------------------+
| second pass of the 16 alone, the other trunks kept  | 15 of 227, 38 pieces                   |
| routed (without guides)                             |                                        |
+-----------------------------------------------------+----------------------------------------+
| rounds: each failing trunk again, ahead of the      | 16, then 9, 12 and 7 of 227 (15        |
| trunks that share an instance with it               | pieces) after three rounds             |
+-----------------------------------------------------+----------------------------------------+

Every remaining piece is a jog of 1 to 6 um on Metal3 and Metal4 from a buffer's input
pin to a via stack a little way off. On lane_clock_level1_9 (sg13g2_buf_8) the input A
(x 168.57 to 169.51 um) and the output X (x 170.20 to 173.95 um) stand 0.69 um apart, both
on trunks, and the input's trunk ran 3.6 um east on Metal3 into the output's window before
it went up: the output's trunk holds Metal5 above the input. The rounds' groups were
bounded to ten router rounds and left 150 to 180 violations between trunks; a last pass
of every trunk (11 of 227 off the rule, 24 pieces) still ended at 151.

The signals' route
------------------

+-----------------------------------------------------+----------------------------------------+
| trial                                               | result                                 |
+=====================================================+========================================+
| in the detailed route's own session, after the      | the first router round reached 10% in  |
| trunk passes                                        | 10 min 44 s against 11 s in a session  |
|                                                     | of its own; stopped. The trunks are    |
|                                                     | therefore routed in a step of their own|
+-----------------------------------------------------+----------------------------------------+
| trunks left as routed nets                          | 0 violations in 662 s; the trunk check |
|                                                     | read 74 of 223 nets off the rule (426  |
|                                                     | pieces): the router routed many trunks |
|                                                     | again among the signals                |
+-----------------------------------------------------+----------------------------------------+
| trunks with the net's wire type FIXED               | 80 of 227 off the rule (450 pieces);   |
|                                                     | with the antenna round after it, 81    |
|                                                     | (484): the net's type does not hold    |
|                                                     | them                                   |
+-----------------------------------------------------+----------------------------------------+
| trunks special, their wires' paths FIXED            | 0 violations; the trunk check read 7   |
| (flow/wire_type.tcl), their pins' access points     | of 227 off the rule (15 pieces), the   |
| cleared                                             | trunk passes' own figure: the signals' |
|                                                     | route kept every trunk                 |
+-----------------------------------------------------+----------------------------------------+
| the same, then the trunks regular again and one     | the full route began at 3,460          |
| more route of the whole lane in the same session    | violations, which the router had not   |
|                                                     | reported while the trunks were fixed,  |
|                                                     | and reached 0 in five rounds; but every|
|                                                     | trunk came back without its wire (227  |
|                                                     | nets unrouted), since the session still|
|                                                     | held them as special nets              |
+-----------------------------------------------------+----------------------------------------+
| the same with the route of the whole lane in a      | after the signals' route 11 of 227 off |
| session of its own (flow/trunk_release.tcl), then   | the rule (24 pieces); the whole route  |
| two antenna rounds                                  | began at 4,726 violations, stood at 94 |
|                                                     | for some twenty rounds and reached 0   |
|                                                     | after 28; the lane is routed, and the  |
|                                                     | trunk check reads **131 of 227 off the |
|                                                     | rule (656 pieces)**: mending what the  |
|                                                     | fixed trunks hid moved them back onto  |
|                                                     | Metal2 to Metal4                       |
+-----------------------------------------------------+----------------------------------------+
| trunks regular nets with their wires' paths FIXED   | 0 violations; 11 of 227 off the rule   |
| (the trunk passes as in the row above), then the    | (24 pieces) after the signals' route,  |
| route of the whole lane and an antenna round        | the trunk passes' own figure; the      |
|                                                     | whole route began at 94 violations     |
|                                                     | (against 4,726) and reached 0 in three |
|                                                     | rounds, with 7 antenna nets after it;  |
|                                                     | the routed lane reads **73 of 227 off  |
|                                                     | the rule (295 pieces)**                |
+-----------------------------------------------------+----------------------------------------+

The flow's flow/trunk_route.tcl as it stands (the last pass with the blocks, then the
trunks marked FIXED as regular nets) puts together the trunk passes of run lane_trunk_t9 and the marking of run lane_trunk_t8 (runs/runs.csv);
it has not been run as one step, and run lane_trunk_t10 ran the same with the last pass unblocked.

flow/wire_type.tcl encodes a wire again with every path of a given type. Its round trip
(FIXED, then ROUTED) was compared shape for shape on all 36,111 routed nets of a routed
lane, and every wire came back the same.

With the trunks special while the signals route, the router checks signals against them
as fixed shapes only, so a clean signals' route was not a clean lane, and the route of the
whole lane after it moved 120 trunks off the rule again. With the trunks regular nets whose
wires are FIXED, the signals' route checks the signals against them in full, and what
the route of the whole lane still finds (94 violations) lies between trunks, left by the
trunk passes' bounded rounds; mending it moved 62 trunks off the rule. The best routed
lane with every violation mended reads 73 of 227 (295 pieces), against the signed lane's
224 of 227 (2,357 pieces); it was not taken further (fill, GDS, sign-off).

Antenna diodes and the trunk check
----------------------------------

The route's antenna repair put diodes on 4 trunk nets of the trial that left the trunks as
routed nets, and a trunk with a diode had dropped out of the trunk list (223 of 227): the
definition counted the diode as a load that is neither a clock buffer nor a gate. The
definition in flow/procs.tcl (clock_trunk_nets) now passes over antenna diodes; on the
same database the check reads 78 of 227 nets off the rule (456 pieces) where it had read
74 of 223 (426).

Next
----

- End the trunk passes without violations between trunks, so that the route of the
  whole lane has nothing left to move them for: a last pass of every trunk, with the
  blocks or without them (run lane_trunk_t10, at 8 threads), still ends at 151, and the
  routed lane again reads 73 of 227. Which rules those are was not read (the pass's own
  report, 5_route_drc.rpt, is the place). Keep the antenna repair's diodes off the
  trunks' via stacks as well.
- Give the trunk passes' groups the router's full rounds, or mend the violations between
  trunks before they are fixed.
- The jogs at buffers whose input and output are both trunks: a window for the input that
  keeps the output's trunk off the Metal5 track above it, or the trunk buffers placed with
  their inputs clear of their own outputs' trunks.

What the violations between trunks are
--------------------------------------

Two further runs at 6 threads (lane_trunk_t11 and t12 in runs/runs.csv, from a clone of
commit 3f2791e) wrote the router's reports of the last trunk pass and of the route of the
whole lane after each of its iterations.

The last pass's 151 violations are not the trunks' own. drt::check_drc, run on the
database that the trunk step writes in a session of its own, finds none of them again:
its markers stand one track off the wires that the database holds, and their count grew
from pass to pass (0, 1, 34, 47, 79, 98, 151), as if the router's session kept the
markers of the earlier passes and their blocks. The 94 that the route of the whole lane
begins at are what that check finds: 93 are Metal Spacing on TopMetal1 within one trunk,
90 of them 0.64 x 3.28 um, and one is on Metal5 at a TopVia1 pad. A trunk that steps
over by one TopMetal1 track (2.28 um) with its 3.28 um wire overlaps itself by 1.0 um,
and the router's check reads the two pieces as 0.64 um apart (2.28 less the layer's
minimum width). The first trunk pass already leaves 93 of them, and reports 0. Whether
the kit's own deck would flag such an overlap was not checked.

Mending them, the route of the whole lane tore the trunks up (lane_clock_level1_net_56
became Metal4 from y 511.9 to 670.8 um) and **left 67 trunk nets with a pin unreached**:
the routed lane of lane_trunk_t9 and t10, which the earlier section reads at 73 of 227 off
the rule, also fails the route stage's open-net check (run lane_trunk_t11, which repeats
t9's flow). That figure is of a lane with open nets.

From commit 6ec18db the trunk step replaces TopMetal1's tracks with tracks at
the rule's own pitch, twice the minimum width plus the layer's spacing (4.92 um), so that
neighbouring pieces of one trunk stand 1.64 um apart; on the lane TopMetal1 carries only
trunks and supply straps, and the grid stays in the lane's database from the trunk step
on. The last pass and the route of the whole lane now write their violations
(5_1_trunk_drc.rpt, 5_2_release_drc.rpt and one report an iteration).

+----------------------------------+----------------+----------------+----------------+----------------+
| run                              | after the      | after the      | routed lane    | open nets      |
|                                  | trunk passes   | signals' route |                |                |
+==================================+================+================+================+================+
| lane_trunk_t11 (flow of t9)      | 11 of 227, 24  | 11, 24         | 73, 295        | 67, route      |
|                                  | pieces         |                |                | stage fails    |
+----------------------------------+----------------+----------------+----------------+----------------+
| lane_trunk_t12 (TopMetal1 tracks | 8, 20          | 8, 20          | **10, 50**     | none           |
| at 4.92 um)                      |                |                |                |                |
+----------------------------------+----------------+----------------+----------------+----------------+

In t12 the route of the whole lane began at 1 violation (two TopVia1 of
lane_clock_level2_net_19 off the new grid, 2.0 um apart) and reached 0 in three
iterations; that net then ended with 304 um of Metal4 and 9 antenna diodes, and
lane_clock_level1_net_161 was moved off the rule as well, by the first route or by the
antenna round (not separated). The other 8 nets are the known jogs on Metal3 and Metal4
at buffer pins. Making TopMetal1 two-way in the passes instead gave 166 violations in a
first-pass trial. Timing, skew, the final stage, GDS and sign-off were not run on t12, so
the route stays off in the flow.

The trunk-first lane through sign-off
-------------------------------------

Run lane_trunk_t13 took the flow of commit 09c5d01 with TRUNK_FIRST_LEVELS=lane from
synthesis to GDS at 6 threads (t12's route) and ran the lane's sign-off on it. The
routed lane reads 10 of 227 trunk nets off the rule (50 pieces), and the project's clock
check passes with insertion 1.168 ns and skew 0.172 ns late derated and a worst clock
transition of 0.157 ns (the signed lane: 1.190, 0.185 and 0.174 ns). Sign-off says
**SIGNOFF FAIL** with 27 checks passing (slack 39 of 39, lvs, rtl, equiv, bench, mutants,
clocks, antenna, ir and power among them) and three failing:

- routing: 338 Metal Spacing violations on Metal5, 336 of them between a trunk and
  another net (fillet_determinant[31] against lane_clock_level1_net_174 at 1,183.20,
  625.64 um), and two between core_clk and scan_in[0] at the lane's north edge (816.2,
  966.58 um). The router's route of the whole lane had ended at 0, so the trunks' double
  width is spaced from the signals by the single-width rule somewhere in the trunk-first
  steps; which step was not read;
- drc: the kit's deck confirms them, 186 under M5.b (Metal5 space of 0.21 um) and 165
  under M5.e (0.24 um beside a line wider than 0.195 um), first at (842.86, 546.68) um;
- electrical: 5 slew pins over 0.9 ns in both modes, the worst u_stepper/step_x[7] and
  step_y[7] at 0.929 ns.

The route therefore stays off in the flow.
