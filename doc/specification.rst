Conchos-SJP specification
=========================

Conchos-SJP profiles solder-joint fillets in a post-reflow 3D inspection processor.
It receives height-map tiles from the sensor front end and lead descriptors from the host.
For each lead it cuts a 32x32 height window, fits a piecewise toe, fillet and lead-top model along the lead's toe-to-heel axis, and returns the wetting angle, the fillet height and the bridge gap on each side of the lead.
The block is built in IHP SG13G2 at 118 MHz for a 15-year, 24/7 industrial grade and signs off with end-of-life margins.

The top level ``profiler`` holds the height-map buffer, the window cutter and the descriptor, result and register interfaces.
Four copies of the hardened partition ``lane`` (``u_lane0`` to ``u_lane3``, west to east) do the fitting.
Ports, registers, transfer formats and resets are given in the interface specification (Conchos-SJP interface).
The reference model in ``model/`` is bit-exact to this document.

Data flow
---------

Tiles arrive on the sensor clock and pass through a 16-entry asynchronous FIFO into the core domain.
``tile_writer`` writes each tile into one of two tile slots held in four tile banks.
``lead_input`` buffers descriptors, and ``dispatcher`` hands each lead of a complete tile to the next lane with a free credit.
``window_cutter`` reads the 32x32 window from the tile banks and sends it over that lane's link.
The lane writes the window into its free window slot, runs up to four fitting passes over it, and returns two result beats.
``result_collector`` returns the results on ``m_result`` in descriptor order.

Top-level units
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - tile_input
     - sensor
     - AXI4-Stream slave, start-of-tile mark and beat count, discard outside a tile, write side of the tile FIFO
   * - tile_fifo
     - sensor, core
     - 16 entries of 70 bits (data, sequence number, last, start of tile), Gray pointers through synchronizer wrappers
   * - tile_writer
     - core
     - FIFO read side, bank writes, tile length and start checks, ownership of the two tile slots
   * - tile_bank x4
     - core
     - wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist
   * - lead_input
     - core
     - descriptor slave and 8-entry FIFO
   * - dispatcher
     - core
     - tile-number check, lane credits, window origin, slot release
   * - window_cutter
     - core
     - four bank arbiters, one beside each tile bank, and four engines, one above each lane's link, joined by registered flights
   * - link_slice
     - core
     - register slices with registered ready between cutter and lanes, and between lanes and collector
   * - result_collector
     - core
     - two-entry buffer a lane, order queue, ``m_result`` master
   * - csr
     - ctrl
     - AXI4-Lite slave, settings and status

Tile input and writer
~~~~~~~~~~~~~~~~~~~~~

``tile_input`` holds an in-tile flag and the count of the tile's beats.
A beat with s_tile_tuser[4] high is written to the FIFO as beat 1 of a new tile, whether or not a tile is in progress.
Any other beat is written only while a tile is in progress, and is discarded otherwise without being counted.
A tile ends with the beat that carries s_tile_tlast or with its 1,024th beat, whichever comes first, and the beats after it are discarded up to the next marked beat.
While either domain's reset request is present the flag is cleared and no beat is written, so after every reset, power-up included, the first marked beat starts the first tile.
A kept beat waits one cycle in the beat register and is written to the FIFO in the next cycle, unless a reset request is present by then.
The register keeps every port away from the FIFO's fill logic and the storage's clock gates: the sensor's 4.5 ns budget leaves about 4.7 ns of the period, and that path took 5.4 ns across the storage at sign-off.
s_tile_tready is a register, set for the next cycle when neither reset request is present and the FIFO, after this cycle's write, has room for this cycle's beat (counted whenever s_tile_tready is high) and one more.
It is cleared as soon as the sensor reset or core_rst_n is asserted.
The core's reset request reaches the sensor side two or three sensor edges later, so core_rst_n clears the register through a reset synchronizer of its own on sensor_clk inside ``tile_input``, and the request then holds it low until the core domain has left reset.
It reads only registers, so it does not depend on whether a beat is offered or kept.

A FIFO word holds the beat's 64 data bits in bits 63 to 0, s_tile_tuser[3:0] in bits 67 to 64, s_tile_tlast in bit 68 and s_tile_tuser[4], the start-of-tile mark, in bit 69.

``tile_writer`` counts the words of the tile it is writing, and the word at position n of the tile, counted from 0, goes to bank ``(n >> 4) mod 4``, the bank of its row ``n >> 4``.
A word read while no tile is in progress starts a tile, and is read only while a slot is free; the slot takes the word's sequence number.
A tile whose 1,024th word carries the last bit is complete, and any other tile that ends, at a last bit before its 1,024th word or at a 1,024th word without one, is dropped.
A marked word that reaches the head of the FIFO while a tile is in progress drops that tile and stays in the FIFO; from the next cycle it is read as the start of the next tile, into a free slot like any other start.
A marked word with the last bit is a tile of one beat and is dropped as it is read, so such a word inside a tile drops two tiles, in two cycles.
Each drop frees the tile's slot and sends one pulse to ``csr``, which raises the dropped-tile count by one and sets the tile-dropped status bit.
While the sensor domain's reset request is present the writer aborts the tile it is writing and frees its slot without counting it.
With each complete tile the writer keeps, beside its sequence number, the number of tiles lost just ahead of it, modulo 16.
After an earlier complete tile this is the difference of the two sequence numbers less one, which also counts tiles whose start never reached the writer.
Before the first complete tile after a core reset it is the number of tiles that the writer dropped or aborted since the reset.
``dispatcher`` adds that number to the difference between a descriptor's number and each slot's tile number, so that a carry out marks a descriptor of one of the lost tiles as older (see Lead descriptors in the interface specification).

Window cutter
~~~~~~~~~~~~~

The cutter is split along the north band.
Arbiter k (``arbiter[k]``) sits beside tile bank k and drives it, and engine n (``engine[n]``) sits above lane n's link slice and fills that link.
The arbiters and engines exchange only registered flights: each signal leaves a register on one side and lands in a register on the other, with no logic in front of or behind the wire.

.. list-table::
   :header-rows: 1

   * - Flight
     - From, to
     - Width
     - Meaning
   * - permit
     - engine n to arbiter k
     - 1 for each engine and bank
     - one more word of the engine's current row, which lies in bank k
   * - row start and first word
     - engine n to arbiter k
     - 1 and 9 for each engine and bank
     - the permit is the row's first; the row's first word address (slot, row >> 2, word), held through the row, from the engine's own copy for bank k
   * - grant
     - arbiter k to engine n
     - 1 for each bank and engine
     - one permit of engine n was granted on bank k
   * - word
     - arbiter k to every engine
     - 64 for each bank
     - bank k's read data, captured beside the bank with no logic in front

An engine walks its window's words in order, eight or nine a row, and sends at most one permit a cycle.
It sends a permit only when its output FIFO (four entries) has room for the word's beat, which is reserved with the permit, and a row's first permit only after the grants of every permit of the row before have landed.
Every word of a row lies in one bank, and the rows of a window go round the banks, so grants, and with them words, come back in the order of the permits.
An arbiter counts the permits landed from each engine that it has not yet granted, and holds each engine's next word, the row's first word moving on by one each grant.
Each cycle, unless the tile writer writes the bank, it grants the engine with a permit left whose current row began in that bank first.
An engine whose row begins in the cycle ranks after the engines already there, and engines whose rows begin in the same cycle keep their order, which the arbiter holds in one bit for each pair of engines.
The first engine keeps the bank through its row and the next takes the cycles that it leaves, so engines whose windows share rows leave each bank a row apart and spread over the four banks.
The word is read, captured beside the bank and lands in the engine's landing register for that bank, which loads only in the cycle that the engine's grant from that bank has told it to expect.

With a permit sent at the end of cycle 0, the steps are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - permit launched by the engine
   * - 1
     - permit lands beside the bank
   * - 2
     - earliest grant: bank enable, address and grant registers loaded
   * - 3
     - bank read; grant lands at the engine
   * - 4
     - read data captured beside the bank
   * - 5
     - word lands at the engine
   * - 6
     - beat registered at the engine's multiplexer
   * - 7
     - beat written to the output FIFO
   * - 8
     - earliest beat to the link slice; its FIFO entry is free again

Against a cutter whose request and grant crossed the band without registers, the permit's landing adds one cycle before the bank read and the word's landing one after it, so a word reaches its FIFO two cycles later.
The beat register between the engine's multiplexer and its output FIFO adds a third: on the top's routed database (variant eco2) the multiplexer stood mid-band and the FIFO at the lane's link, and the path through both missed setup by 1.17 ns at sign-off (190 endpoints), so each now has a cycle of its own and a word reaches its FIFO seven cycles after its permit.
The beat's entry stays reserved while it waits in the beat register, so the FIFO never holds more than its reservations.
An engine learns of a grant two cycles after it is made, so each change of row leaves at least three cycles without a permit from that engine.
A reserved FIFO entry is free again eight cycles after its permit at the earliest (five without the band registers), so an engine alone reads at most four words in eight cycles, or 0.5 words a cycle.

Lane units
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - window_fill
     - receives the link and writes two banks a beat through port A into the free window slot
   * - window_bank x4
     - wrapper of RM_IHPSG13_2P_256x32_c2_bm_bist
   * - address_stepper
     - sine and cosine of the lead angle, then three scan lines of 32 samples, one sample a cycle
   * - bilinear_resampler
     - reads four neighbors through port B in one cycle and interpolates in x, then in y
   * - wls_accumulator
     - weighted sums for ``ACCUM_SEGMENTS`` segments at once, a one-cycle accumulate loop
   * - breakpoint_solver
     - normal-equation determinants, two breakpoint quotients a pass, one multiplier and one divider
   * - feature_extractor
     - fillet slope, wetting angle, fillet height and bridge gaps once a lead
   * - lane_control
     - pass sequencing, early stop, result beats on ``res_*``

Number formats
--------------

Formats are written ``uI.F`` (unsigned) and ``sI.F`` (two's complement), with I integer and F fraction bits.
Every shift right of a signed value is arithmetic, so it rounds toward minus infinity.
``floor`` and ``clamp(v, lo, hi)`` have their usual meaning.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Meaning
   * - height
     - u16.0
     - one sensor height step
   * - tile center cx, cy
     - u6.4
     - tile pixels, from the descriptor
   * - window center
     - u5.4
     - window pixels, in the window header
   * - angle a
     - u8
     - toe-to-heel direction, 256 steps a full turn, counter-clockwise from +x (column)
   * - length L
     - u6
     - scan-line length in pixels, 1 to 63
   * - lateral offset d
     - u2.4
     - distance of the side lines from the axis, in pixels
   * - sine, cosine
     - s1.14
     - from the quarter-wave table
   * - sample position X, Y
     - s7.14
     - window pixels
   * - breakpoints b1, b2
     - u5.3
     - sample index units along the scan line
   * - fillet slope
     - s11.4
     - height steps a sample
   * - height scale K
     - u0.16
     - one height step in pixel pitches

Window placement
----------------

The window origin on each axis is ``o = clamp(floor(c) - 16, 0, 32)`` for the descriptor's tile center ``c`` (u6.4).
The window-relative center is ``c - 16*o`` in u6.4 units, which always fits u5.4 because ``c < 64``.
The window holds tile rows ``oy`` to ``oy + 31`` and columns ``ox`` to ``ox + 31``, so it never leaves the tile.
A lead near the tile edge has its center off the window's middle, and samples that leave the window are clamped as described below.

Address stepper
---------------

The sine table holds ``T[k] = floor(16384 * sin(pi * k / 128) + 0.5)`` for k = 0 to 64.
For an angle a, ``S(a)`` is ``T[a]`` for a = 0..64, ``T[128 - a]`` for 65..128, ``-T[a - 128]`` for 129..192 and ``-T[256 - a]`` for 193..255.
``C(a) = S((a + 64) mod 256)``.

Per lead, in units of 2^-14 pixel:

* ``stx = (L * C(a)) >>> 5`` and ``sty = (L * S(a)) >>> 5``, one sample step of L/32 pixels along the axis;
* ``offx = -((d * S(a)) >>> 4)`` and ``offy = (d * C(a)) >>> 4``, the lateral offset d across the axis.

A pass walks three scan lines in the order j = -1, 0, +1, each of 32 samples i = 0 to 31:

* ``X = (cx << 10) + j * offx - ((31 * stx) >>> 1) + i * stx``
* ``Y = (cy << 10) + j * offy - ((31 * sty) >>> 1) + i * sty``

where cx and cy are the window-relative center (u5.4).
The samples are thus centered on the lead's center and span L pixels along the axis.
The coordinate is reduced to 2^-6 pixel, ``xs = X >>> 8``, and clamped to 0 to 1983 (30 + 63/64 pixels), and likewise ``ys``.
A sample whose ``xs`` or ``ys`` was clamped sets the lead's clamp flag.
Where the window-relative center lies from 16.0 to 17.0 on both axes (a lead at least 16 pixels inside the tile), every sample stays inside the window while ``L/2 + d <= 14`` pixels.
This is the largest reach that is guaranteed free of clamping, and beyond it the flag may be set.
The flag is never cleared within a lead, and a clamped sample is used at its clamped position.

Bilinear resampler
------------------

With ``x0 = xs >> 6``, ``fx = xs & 63`` and likewise ``y0`` and ``fy``, the four neighbors are ``P[y0][x0]``, ``P[y0][x0+1]``, ``P[y0+1][x0]`` and ``P[y0+1][x0+1]`` of the window P (row, column).
They have the four combinations of row and column parity, so each comes from a different window bank.

* ``a = P[y0][x0] * (64 - fx) + P[y0][x0+1] * fx`` (22 bits)
* ``b = P[y0+1][x0] * (64 - fx) + P[y0+1][x0+1] * fx``
* ``v = a * (64 - fy) + b * fy`` (28 bits)
* ``h = (v + 2048) >> 12`` (u16)

Weighted least-squares accumulator
----------------------------------

The model fitted along the scan line has three straight segments: toe (k = 0), fillet (k = 1) and lead top (k = 2), separated by breakpoints b1 and b2 (u5.3, b1 < b2).
The abscissa of sample i is i itself.
A sample belongs to a segment with a membership in eighths that ramps over one sample around each breakpoint:

* ``r1 = clamp(8*i - b1 + 4, 0, 8)`` and ``r2 = clamp(8*i - b2 + 4, 0, 8)``, with b1 and b2 as raw u5.3 integers
* ``m0 = 8 - r1``, ``m1 = r1 - r2``, ``m2 = r2``

The centre line counts twice, so the line weight is ``lw = 2`` for j = 0 and 1 for j = -1 and +1, and the sample's weight in segment k is ``w_k = lw * m_k`` (0 to 16).
For each segment the accumulator keeps five sums over the walk:

.. list-table::
   :header-rows: 1

   * - Sum
     - Term added
     - Width (bits)
   * - W
     - w
     - 11
   * - S1
     - w * i
     - 16
   * - S2
     - w * i * i
     - 21
   * - H
     - w * h
     - 27
   * - SH
     - w * i * h
     - 32

The widths hold the largest sums of 96 samples at weight 16, so no sum can overflow.
Each accumulate is a one-cycle loop: the sums of a segment are updated in the cycle that its weighted terms arrive.

With ``ACCUM_SEGMENTS = 3`` one walk of 96 samples fills all three segments' sums.
With ``ACCUM_SEGMENTS = 2`` a pass walks twice back to back, the first walk filling segments 0 and 1 and the second segment 2, and the first walk's sums are parked for the solver.
Both give the same sums and the same results.

Breakpoint solver
-----------------

For each segment the solver forms the determinant and numerators of the 2x2 normal equations ``[W S1; S1 S2] [alpha; beta] = [H; SH]``:

* ``D = W*S2 - S1*S1`` (never negative, 32 bits)
* ``Na = S2*H - S1*SH`` (signed, 49 bits)
* ``Nb = W*SH - S1*H`` (signed, 44 bits)

Each segment's triple is then normalized.
With ``m`` the largest of ``|D|``, ``|Na|`` and ``|Nb|``, ``n`` is the smallest shift for which ``m >> n < 2^23``, and ``D' = D >>> n``, ``Na' = Na >>> n``, ``Nb' = Nb >>> n`` (signed 24 bits).
The scaling leaves each segment's line unchanged, because only ratios of its own triple are used.

Each breakpoint is the intersection of the two neighbouring segments' lines, as one quotient of cross-multiplied determinants:

* toe and fillet: ``num1 = Na'0*D'1 - Na'1*D'0`` and ``den1 = Nb'1*D'0 - Nb'0*D'1``
* fillet and top: ``num2 = Na'1*D'2 - Na'2*D'1`` and ``den2 = Nb'2*D'1 - Nb'1*D'2``

Where a denominator is negative, both its terms are negated.
The new breakpoint is ``q = floor(8 * num / den)`` in u5.3.

The update is accepted only when all of the following hold: D0, D1 and D2 are positive, den1 and den2 are not zero, num1 and num2 are not negative, each quotient is at most 255, and the new b1 is below the new b2.
Otherwise the breakpoints keep their previous values and the lead's invalid-fit flag is set.
A flat or missing joint (all heights equal) gives zero numerators and denominators, so it keeps its breakpoints and returns the flag.

Schedule
~~~~~~~~

The solver has one pipelined multiplier of 24 x 32 bits on magnitudes, with the sign applied after it, and one radix-4 restoring divider that gives two quotient bits a cycle.
The 18 products of the determinants are issued one a cycle, segment by segment, in the order W*S2, S1*S1, S2*H, S1*SH, W*SH, S1*H.
The normalization of a segment follows its last product: the place of the leading one of its largest magnitude is counted in one step and the triple is shifted in the next.
The 8 cross products of the two breakpoints are issued next, then the two quotients share the divider, 8 bits each after an overflow test.

.. list-table::
   :header-rows: 1

   * - Step
     - Operations
     - Operand widths
     - Cycles
     - RTL steps
   * - determinants
     - 18 products, 9 subtractions
     - 11 to 21 by 16 to 32
     - 18 issue + 3 latency
     - issue 0 to 17, last difference in 22
   * - normalization
     - 3 leading-zero counts and shifts
     - 49 to 24
     - 3
     - count in 11, 17 and 23, shift in 12, 18 and 24, one a segment
   * - cross products
     - 8 products, 4 subtractions
     - 24 by 24
     - 8 issue + 3 latency
     - issue 19 to 22 and 25 to 28, last difference in 33
   * - quotients
     - 2 quotients of 8 bits
     - 50 by 49
     - 2 x (1 + 4)
     - 27 to 32 and 33 to 38, each 1 + 1 + 4
   * - check and update
     - range and order test
     -
     - 2
     - 39
   * - total
     -
     -
     - 47, within the 50 of the cycle budget
     - 40

In the RTL, step 0 is the cycle in which the sums are final.
A product reaches the pair subtractor four cycles after its issue, because the operands are registered ahead of the three multiplier stages.
The place of a segment's leading one is registered in the step after its last difference and the triple is shifted in the step after that, so the cross products of each pair of segments are issued from the step after the later segment's shift, and their pairs reach the subtractor on odd steps, where those of the determinants reach it on even ones.
No borrow chain follows the subtractor in its step: the zero tests of the determinants and denominators compare the difference itself, the count reads each magnitude's leading one from the difference's complement, and the magnitudes of the denominators and of the fillet numerator are negated in halves, one in each of the two steps after their difference.
The normalizations, cross products and quotients overlap, so the new breakpoints are written at the end of step 39 and a solve takes 40 cycles.
A pass then takes 147 cycles with three segments (96 walk, 11 drain, 40 solve), within the 170 of the cycle budget, and 243 with two; a lead of four passes takes 588 of its 680 at three segments.

Feature extractor
-----------------

After the last pass the extractor uses that pass's sums of segment 1 (the fillet) and the breakpoints after its update.

* Fillet slope: ``q_slope = trunc(16 * Nb1 / D1)``, rounded toward zero and saturated to s11.4 (-32768 to 32767). This is the lead's only slope division.
* Fillet height: ``fh = (q_slope * (b2 - b1)) >>> 7``, saturated to s16.
* Wetting angle: the code is the number of k in 0 to 62 for which ``|q_slope| * K >= TAN[k] * L * 128``, where ``TAN[k] = floor(256 * tan((k + 1) * 90/64 degrees) + 0.5)``. The angle is about ``code * 90/64`` degrees. K is the height scale setting.
* Bridge gaps: the number of samples on line j = -1 (minus side) and on line j = +1 (plus side) of the last walk whose height h is below the bridge level setting, 0 to 32.

Where D1 is zero or the invalid-fit flag is set, the slope, the height and the angle code are zero.
The bridge gaps and breakpoints are reported in every case.

Passes
------

A lead starts with the initial breakpoints of its header.
Each pass walks, drains the pipeline and solves.
The lead ends after the pass limit of its header (1 to 4 passes), or earlier after a pass whose update was rejected or left both breakpoints unchanged.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - Step
     - 3 segments
     - 2 segments
   * - walk, 3 lines of 32
     - 96
     - 2 x 96, back to back
   * - pipeline drain
     - 12
     - 12
   * - solve and move breakpoints
     - 50
     - 50
   * - pass control
     - 12
     - 12
   * - one pass
     - 170
     - 266
   * - lead of four passes
     - 680
     - 1,064

The window fill (258 beats) and the final feature extraction overlap the next lead in the other window slot.
With four lanes the block returns one lead every 175 cycles in steady state, for any stream of eight or more leads a tile at the full sensor rate.
The bench measures this figure from the first beat of the 17th result to the first beat of the 145th over 128 leads, rounded up, in its workload run and for each of the two streams of its rows run, which fails above 175.
A tile arrives in at least 1,208 core cycles (1,024 sensor cycles), or 151 cycles a lead when it carries eight leads.

The bank arbiters must supply 288 reads a window (nine words a row where the origin is not a multiple of four), or 1.65 a cycle across four lanes at 175 cycles a lead.
The four banks give four reads a cycle, less the writer's 0.85 a cycle while a tile streams in, and each engine reads at most 0.5 words a cycle, or 2.0 across four (0.57 and 2.3 before the beat register).
The registered flights of the window cutter add two cycles from a word's permit to its beat, the beat register one more, and at least three cycles at each of the 31 changes of row in a window.
These rates add up only while the engines read different banks, because a bank gives one word a cycle to all the engines that read it.
When the windows of a tile share rows, the engines reach the same bank together, and the arbiters' order of row starts (Window cutter) sets them a row apart.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Leads
     - Cycles a lead
   * - workload
     - 20 tiles, eight four-pass leads a tile on the joints of board tiles, m_result_tready high in 92% of cycles
     - 156
   * - rows, first stream
     - 20 tiles at the full sensor rate, eight four-pass leads a tile in one row across the tile, LATERAL_OFFSET 0x10
     - 157
   * - rows, second stream
     - as the first stream, at PASS_LIMIT 0
     - 153

Floorplan
---------

The block is a strip five times as long as it is tall, with the sensor front end to its north and the host interface to its south.
Height-map pins lie on the north edge, descriptor, result and register pins on the south edge, and the short edges carry no pins.

Each lane's outline is fixed at RTL freeze at 52% start utilization, counted as the standard-cell area of the scan-inserted netlist plus the macro area, over the core area.
The window banks alone are 4 x 702.83 x 136.97 um = 0.385 mm2, so a lane of A um2 of cells needs a core of ``(A + 385,000) / 0.52`` um2.
The lane's shape then follows from the strip's 5:1 aspect.
With a lane core of w x h, the strip is ``4w + 150 + 2 x 20`` um wide (four lanes, the spine and two channels) and ``370 + 20 + h`` um tall (the north band, its channel and the lane row), and the width must be five times the height.
Solving both with ``w * h`` fixed gives the lane outline, and the banks are moved toward the throat when w is wider than two banks and the 150 um throat.

At RTL freeze the lane's scan netlist holds 429,184 um2 of cells (one tie cell a load, without the synthesis buffers) beside 385,067 um2 of window banks.
At 52% this gives a lane core of 1,636.32 x 960.12 um (51.8% once both sides are rounded up to the site and row grid) and a lane die of 1,645.92 x 967.68 um, with a 4.8 um margin on the short sides and 3.78 um on the long ones.
The strip's core is then 6,774.24 x 1,360.80 um (aspect 4.96) and its die 6,783.84 x 1,368.36 um, 9.28 mm2.
Across the core the four lane dies take 4 x 1,645.92 um, and the two channels take 19.68 um each (41 sites), since 20 um is rounded down to the 0.48 um site grid so that no channel exceeds it.
The spine between lane1 and lane2 takes all the rest, 151.20 um, rather than leaving part of it at an end of the strip, because there it would lie inside a lane's 10 um halo and hold nothing, while in the spine it gives the 268 south pins, which need 128.64 um at their 0.48 um pitch, a window of 131.20 um between the halos.
Both outlines are set as these fixed figures in the floorplan scripts, so that an RTL change after freeze cannot move them, and the sign-off limits hold each level's die area to them as a goal.
The lane's floorplan step still reports the utilization that the current netlist gives inside the frozen outline.

Two window banks lie along the lane's north edge (R0, pins facing south) and two along its south edge (MX, pins facing north), with the logic in the band between them.
All lane pins lie on the north edge in the gap of about 150 um between the two north banks.

At the top, a north band holds the four tile banks in a row along the north edge (R0), two on either side of a central gap of 840 um.
The gap carries the north pins and, beneath them, the tile FIFO's 1,120 word registers, which are placed by script before global placement in 35 rows and 32 columns, two neighbouring columns an entry, so that four registers of an entry fit one clock-gate copy.
Left to the placer, those registers spread along the band, and the clock-gate copies of each entry then lay millimetres from the enable logic at the pins.
A logic row beneath them holds the tile input and writer at the center, the dispatcher and cutter beside them, and the link slices running east and west to each lane.
The window cutter's engines are placed by the global placer, which does not hold to the cutter's floorplan; each engine's multiplexer and its output FIFO are a register stage apart (the beat register), so the placer may put them apart.
Each engine's grant chain (grant_landed, arriving and word_landed) is moved to the median of the engine's other registers after global placement, since the placer can leave it by an arbiter, a band's length from the logic that reads it.
Each tile bank's capture registers are placed by script under the bank's read data pins and fixed before global placement: left to the placer they stood 1.4 to 2.3 mm from their banks, behind a read that takes 7.2 ns of the 8.47 ns period at the slow corner.
The lanes sit in a row below the band, lane0 and lane1 west of the 151.20 um spine and lane2 and lane3 east of it.
The channels between neighbouring lanes are 19.68 um wide, and the channel between the band and the lanes is 20 um wide.
The spine holds lead_input, the result collector, csr and the test ports, with their pins at its south end.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Relation
   * - core_clk
     - 118 MHz
     - 8.474 ns
     - reference
   * - sensor_clk
     - 100 MHz
     - 10.000 ns
     - asynchronous to the other two
   * - ctrl_clk
     - 59 MHz
     - 16.948 ns
     - core_clk divided by two outside the block, rising edges aligned

sensor_clk may run at any frequency from 25 MHz to 100 MHz; the minimum reset lengths hold over that range.
ctrl_clk arrives at its own port with its rising edges on every other rising edge of core_clk, so the paths between core and ctrl registers are timed as synchronous and carry no synchronizer.
Its tree is balanced to core_clk's arrival at the registers that cross between the two.

Each clock has a tree of fixed structure, built by script after placement (flow/clock_build.tcl), in place of a tree builder's.
Every register of a clock lies the same number of cells from its port, and no cell drives more than eight loads, the Liberty fanout limit.

* A leaf driver stands at the centre of up to eight registers or memory clock pins that lie within 60 um of each other in both directions.
  Registers behind a clock gate take copies of that gate as their leaf drivers, one copy for each group of up to four registers within 30 um of each other in both directions; a copy shares the gate's enable and test enable.
  The copy is a drive-1 cell, and four registers 58 x 49 um apart read 171 ps of clock transition at the typical corner, over the 150 ps that sign-off allows.
  Registers clocked directly take a buffer (sg13g2_buf_4).
* Above the leaves, levels of buffers (sg13g2_buf_8 over the leaves, sg13g2_buf_16 above) each take up to eight drivers of the level below, grouped by halving the group's box along its wider side, and stand at the centre of what they drive.
* A root buffer (sg13g2_buf_16) stands beside the port.

The lane's tree has a root, two or three levels and the leaves, so four or five cells from the pin to a register.

At the top, core_clk runs from its port at the centre of the north band along a spine.
A repeater halfway each way feeds a buffer over each half of the strip, which drives a buffer over each quarter.
Each quarter's buffer stands above its lane and drives that lane's clock pin and a tree of three levels and leaves over the top registers in its quarter of the strip, which matches the root, levels and leaf of the lane's own tree below its pin.
A top register is therefore eight cells from the core_clk port, and a lane register four cells from the quarter buffer plus the lane's own tree.
The registers in the spine below the band (lead_input, csr, the dispatcher and the result collector) have a subtree of their own: two levels down the spine and a top buffer in the band at the spine's mouth, which hangs from the quarter buffer that holds the mouth in place of a third-level buffer.
Grouped with the band's registers, a third-level buffer would stand inside the spine, and its input net would have to enter the spine beside the south pins' Metal4 columns.
The link-slice registers beside a lane hang from the same quarter buffer as the lane.
sensor_clk and ctrl_clk have trees of the same kind from their own ports.
ctrl_clk's root is then given further sg13g2_buf_16, the type of core_clk's spine, one at a time until its registers' mean arrival meets that of core_clk's registers in csr at the slow corner; cells of one type keep that balance at the fast corner, where delay cells would not.

The insertion budget at the slow corner before derating is 1.4 ns to a lane pin and 2.0 ns inside a lane.
Derated by 1.11 on cells this is about 3.8 ns, within the 5.1 ns target, and the skew across both levels must stay within 0.7 ns.

Every clock trunk segment (a net from a clock port, buffer or gate whose loads are all clock buffers, clock gates or a lane's clock pin) lies on Metal5 or TopMetal1 at twice the layer's minimum width, apart from the via stacks at its pins.
The trunk is the port net, the root's net and the nets of the levels above the leaves: about 140 nets in the lane, against about 560 with a tree builder's tree.
A net that also clocks a register or a memory is a leaf net and is routed with the signals.
The global router holds the trunk nets to Metal5 and TopMetal1 at the rule's width, and the route stage stops if any net is left open (flow/check_opens.tcl).

End-of-life margins
-------------------

Cell delays are derated by 1.11 late (5% on-chip variation and 6% aging) and 0.95 early, and net delays by 1.05 and 0.95, in every mode and corner.
The maximum transition is 0.9 ns on data nets and 0.4 ns on clock nets.
These settings are written at build time from the installed kit and only tighten it.

Power
-----

A lane has Metal1 rails, Metal5 straps across its banks to reach their Metal4 supply pins, and TopMetal1 straps, with its supply pins on TopMetal1.
The top has Metal1 rails and a grid on Metal5, TopMetal1 and TopMetal2, and joins each lane's TopMetal1 pins from TopMetal2.
The static IR-drop limit of 3% a rail is shared out as 1.5% at the top and 1.5% in a lane, because the drops of the two levels add.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop, and each chain stays within one clock domain, so no lockup latch is needed.
Each lane has two chains, on the top's scan_in[7:0] and scan_out[7:0], two a lane from lane0 upward.
The top has two core_clk chains (bits 8 and 9), one sensor_clk chain (bit 10) and one ctrl_clk chain (bit 11).
No chain ends on a synchronizer's first stage.
Clock gates are instantiated through the ``clock_gate`` wrapper of sg13g2_slgcp_1, whose SCE input takes scan_en.

In the shift mode test_mode and scan_en are held at 1, every clock runs from its own port at 25 MHz, and test_mode bypasses the reset synchronizers so that the tester holds every reset inactive.
