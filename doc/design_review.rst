Design review
=============

The plan was reviewed against the requirements by working concrete cases through it.
Each row gives the failing case, its severity, the fix now in the specification or the interface, and the test or run that covers it.
A cover marked open has not run yet and is listed in the README's open items.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Three segments need three 2x2 solutions and two intersections a pass; with one radix-2 divider that is five 16-bit quotients (80 cycles) plus 18 wide products, against a 60-cycle solve.
     - high
     - Each breakpoint is one quotient of cross-multiplied determinants, two a pass, with a radix-4 divider and one pipelined multiplier in 50 cycles; the fillet slope is divided once a lead.
     - solver schedule in the specification; lane cycles a lead at four passes in the bench
   * - R2
     - Tiles of 3, 0 and 5 leads: an empty packet cannot exist, so the third tile's leads are cut from the second tile's heights and every later tile is one off.
     - high
     - A zero-length descriptor with s_lead_tlast closes a tile without leads, and each descriptor carries four bits of its tile's number.
     - bench: empty tile between two full ones, mis-numbered descriptor
   * - R3
     - core_rst_n alone at beat 500: the sensor goes on at beat 501 and the writer takes it as row 0. sensor_rst_n alone: the writer appends the next tile to its half-written one.
     - high
     - Each tile's first beat is marked by s_tile_tuser[4] (at first, tile_input discarded through the next s_tile_tlast, which lost the first tile after every reset); after either reset tile_input discards up to the next marked beat; a sensor reset aborts the writer's tile; a tile whose s_tile_tlast is not on beat 1,024, or which a marked beat cuts short, is dropped and counted.
     - bench: each reset in mid-tile, tiles of 1,023 and 1,025 beats
   * - R4
     - 128 leads at exactly 700 cycles on four lanes leave no slack, so any fill or drain makes the rounded figure 176.
     - high
     - A pass is budgeted at 170 cycles and the figure is taken in steady state, from the 17th result to the 145th.
     - bench workload figure cycles_per_lead, held to 175
   * - R5
     - Two segments: 2 x 96 + 2 x 12 + 60 + 8 = 284 cycles a pass, 1,136 a lead, over 1,100.
     - medium
     - The second walk follows the first at once and its sums are parked, so the pipeline drains once a pass: 266 a pass, 1,064 a lead.
     - a lane built at ACCUM_SEGMENTS = 2, cycles a lead recorded
   * - R6
     - A lead at x = 35.8 cut from a word-aligned window at x = 16 reaches column 32, whose bank address wraps to column 0.
     - medium
     - Windows start at any pixel, and a sample whose neighbours leave the window is clamped and flagged, never wrapped.
     - bench: leads at the tile edges, at the largest guaranteed reach, and beyond it with the flag
   * - R7
     - 2.4 + 2.2 ns of insertion derated by 1.11 reaches 5.09 ns against 5.1, and top and lane registers on separate branches lose the 0.7 ns skew to the derate.
     - medium
     - 1.4 ns to a lane pin and 2.0 ns inside, with the link slices on their lane's branch.
     - insertion and skew script across both levels (open)
   * - R8
     - Without a full adder an NxM multiplier costs about 5NM cells, so a lane nears 22,000 cells and a lane 0.87 mm tall makes the strip 5.9:1.
     - medium
     - Cells are counted at the first synthesis, ACCUM_SEGMENTS is set then, and the lane height follows from the 5:1 strip.
     - first synthesis of each level, floorplan derivation in the README
   * - R9
     - At seven leads a tile, two tiles take 2,516 cycles against 2,450 of lane work, so the tile slots bind.
     - low
     - Eight or more leads a tile keep the lanes binding; the workload uses eight.
     - bench workload at eight leads a tile
   * - N1
     - A sensor reset just after beat 1,024 is accepted but before the tile leaves the FIFO aborts tile 5 and then discards all of tile 6, while a reset at beat 500 discards only the rest of tile 5; a core-side tile count cannot tell the two apart, so tile 7 is labelled 6 and later leads are measured on the wrong heights.
     - high
     - The sensor front end sends each tile's sequence number on s_tile_tuser with its first beat; the writer stores it with the slot and descriptors are compared with it, not with a count.
     - bench: sensor reset at several cycles around a tile's last beat, then leads of the next stored tile
   * - N2
     - Tile 5 is dropped and tile 6 is being cut when tile 5's descriptors arrive: if their s_lead_tlast closes tile 6, every later tile is released unused; if it is ignored, a host that skips to tile 7 never closes tile 6 and the input stalls.
     - high
     - Tile numbers are compared modulo 16, with the tiles dropped just ahead of the stored tile counted as older: an older descriptor returns an error and releases nothing, a newer one releases the current tile and waits for its own.
     - bench: dropped tile followed by its descriptors, and a newer-numbered descriptor
   * - N3
     - Center (60, 30) gives a centered window from column 44 to 75; the bank word field wraps columns 64 to 75 to 0 to 11, and the result is unflagged.
     - medium
     - The window origin is clamped to 0 to 32 on each axis and the center is sent relative to it; the lane's clamp and flag cover the rest.
     - bench: leads at each tile edge and corner
   * - N4
     - sensor_rst_n asserted near a core_clk edge clears the FIFO's core-side pointer at once, so the running writer can capture a mixed value and write into the slot being cut; ctrl_rst_n does the same to settings being copied.
     - high
     - Flops read in another domain are cleared only through a reset request synchronized to their own clock; each side holds its FIFO pointer at zero while the other side's request is present, and requests take two stages against the pointers' four.
     - bench: each reset at its minimum length in each cycle of a transfer between clocks; crossings check (open)
   * - N5
     - All 96 heights equal: both terms of each breakpoint quotient are zero, the divider returns an arbitrary breakpoint, and the extractor later divides by a zero determinant, returning an arbitrary wetting angle without a flag.
     - high
     - A zero determinant or denominator, or a breakpoint out of range or order, keeps the previous breakpoints and sets the invalid-fit flag; slope, height and angle are then zero.
     - bench: flat window
   * - N6
     - The sensor's 4.5 ns input budget leaves about 4.7 ns of the 10 ns period to the first register, but s_tile_tvalid ran through the tile FIFO's fill compare into the s_tile_tready register and the enables of the sixteen storage clock gates, spread over 840 um of the gap: 5.38 ns at the top's sign-off (-0.724 ns, found after the plan).
     - high
     - tile_input takes each kept beat into a beat register and writes it to the FIFO in the next cycle; s_tile_tready reads registers only and leaves room for the beat in flight. The FIFO still holds 16 words.
     - bench, 16 of 16 runs at 167 cycles a lead; top sign-off timing
   * - N7
     - Nine tiles dropped in a row, then complete tiles 9 to 15, 0, 1 and 2: the first dropped tile's descriptor (tile 0) reads as newer than tile 9 modulo 16, so tiles 9 to 15 are released unread, three leads are cut from the wrong tiles without the error bit and the rest wait for good (found after the plan).
     - high
     - The tile writer keeps with each complete tile the number of tiles lost just ahead of it; a descriptor within that many tiles before the stored one is older. Up to 15 lost tiles in a row are told apart (N11).
     - bench tiles run: 9, 15 and 16 drops in a row at full rate
   * - N8
     - Eight leads a tile in one row: the windows share rows, the four engines reach each tile bank together and the round-robin arbiters move them round the banks as a convoy, so a tile's windows take longer to cut than the next tile takes to arrive; 187 cycles a lead at four passes and 191 at one (found after the plan).
     - high
     - Each bank arbiter grants the engines in the order in which their rows began there, so engines that meet leave a row apart.
     - bench rows run, both streams held to 175 cycles a lead
   * - N9
     - core_rst_n falls mid-tile with beats on offer: s_tile_tready stays high for up to three sensor edges while the request crosses to the sensor domain, and a start-of-tile beat taken then is lost with its tile, uncounted (found after the plan).
     - medium
     - The s_tile_tready register is also cleared at once by core_rst_n, through a reset synchronizer on sensor_clk whose release follows the core request.
     - bench: every ready and valid output checked low 1 ps after its reset falls; reset_core run with a start-of-tile beat on offer
   * - N10
     - The floorplan rounded the 20 um channel between lanes up to the site grid, giving 20.16 um channels (found after the plan).
     - low
     - The channels are rounded down to 41 sites (19.68 um) and the spine takes the 0.96 um, so the outline is unchanged.
     - floorplan check on the placed top, with a case of a 20.16 um channel
   * - N11
     - Eight dropped tiles, then tile 9 cut by a sensor reset or sent without its start mark, then complete tiles 10 to 15 and 0 to 3: the writer counted only its own drops, so k was 8 and tile 1's descriptor read as newer than tile 10; tiles 10 to 15 and 0 were released unread, three leads were cut from the wrong tiles without the error bit and 16 of 20 results never came (found after the plan).
     - high
     - After an earlier complete tile, the number of lost tiles is the difference of the two sequence numbers less one, which counts a tile however it was lost. Before the first complete tile after a core reset only the tiles that reached the writer are counted, as the interface states.
     - bench tiles run (tile without its start mark) and reset_sensor run (sensor reset), each failing on the earlier writer

Clock distribution
------------------

The clocking section was changed after the first full pass, from a tree builder's tree to trees of fixed structure built by script, and was read again against the requirements alone.
The case ids C1 to C7 are of that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - A lane of about 950 leaves needs three levels, so a lane register is five cells below a quarter buffer against four for a top register beside it; with 2.2 ns against 2.0 ns of insertion the link slices need about 0.6 ns of hold delay a bit, not 0.38 ns.
     - high
     - Open. The build prints each level's cell count; the skew across both levels is read from the built tree by the clock check, and a quarter tree can take a fourth level if the lane keeps three.
     - clock check across both levels (open)
   * - C2
     - A gated leaf is a copy of sg13g2_slgcp_1, a drive-1 cell, where an ungated leaf is a buf_4; with eight clock pins and up to 180 um of wire the copy's transition is about four times the buffer's, near the 0.4 ns clock limit, and gated registers run late against ungated ones.
     - high
     - Open. The lane's tree read 0.32 ns of worst clock transition at placement with the 60 um group span; a gate copy followed by a buffer, or fewer pins a copy, is the fix if the routed figure exceeds the limit.
     - clock transition in the clock check (open)
   * - C3
     - A quarter's top registers lie north and south of its lane, so the first halving of its group can place level buffers over the lane's outline, and their nets cross the 19.68 um channels.
     - medium
     - Open. Detailed placement moves such buffers to the nearest rows outside the lane; a split of each quarter into a north and a south branch is the fix if the routed skew shows it.
     - top global route of the designed tree
   * - C4
     - A results output register on core_clk has 8.474 - 0.25 - 3.4 = 4.82 ns from the clock edge at the port; at 3.78 ns of derated insertion about 1 ns is left for clock-to-output and the wire to the south pin.
     - medium
     - None in the clocking section. The sign-off port budgets measure the result and descriptor ports, and their registers sit in the spine near the south pins.
     - sign-off timing, port budgets
   * - C5
     - core_clk's path to csr carries spine wire whose delay changes little across corners, while ctrl_clk's padding is cells only, so a balance made at the slow corner drifts at the fast corner; balancing means also bounds no pair.
     - medium
     - Open. The padding uses the spine's own cell type, and the paths between the two clocks are to be shown at the slow and the fast corner.
     - flat timing and sign-off timing at both corners (open)
   * - C6
     - A chain hop from a sensor_clk register to a core_clk register in shift misses hold by about 2 ns.
     - none
     - Every chain stays in one clock domain (Scan and clock gating), so no chain makes that hop.
     - scan shift check
   * - C7
     - A net with one register load counts as a leaf, so a register hung on a level net would take that net off the trunk rule; and the check has to allow the via stacks at pins.
     - low
     - The builder connects registers only to leaf drivers. The trunk check allows pieces within 2 um of a pin of the net. The detailed router still takes Metal2 to Metal4 for short hops between a trunk's pins, so the rule is not met (see the README's open items).
     - trunk check on each routed database (open)
