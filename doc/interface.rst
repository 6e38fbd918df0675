Conchos-SJP interface
=====================

This document gives what is seen at the ports and registers of ``profiler`` and of its partition ``lane``.
The arithmetic behind each result field is in the Conchos-SJP specification.

Ports of profiler
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Function
   * - core_clk
     - 1
     - in
     -
     - north
     - core clock, 118 MHz
   * - core_rst_n
     - 1
     - in
     - async
     - north
     - core reset, active low
   * - sensor_clk
     - 1
     - in
     -
     - north
     - sensor clock, 100 MHz
   * - sensor_rst_n
     - 1
     - in
     - async
     - north
     - sensor reset, active low
   * - ctrl_clk
     - 1
     - in
     -
     - south
     - register clock, core_clk divided by two
   * - ctrl_rst_n
     - 1
     - in
     - async
     - south
     - register reset, active low
   * - s_tile_tdata
     - 64
     - in
     - sensor_clk
     - north
     - four heights a beat
   * - s_tile_tuser
     - 5
     - in
     - sensor_clk
     - north
     - bit 4 start of tile, high on a tile's first beat only; bits 3:0 the tile sequence number, read on that beat
   * - s_tile_tvalid, s_tile_tready, s_tile_tlast
     - 1
     - in, out, in
     - sensor_clk
     - north
     - AXI4-Stream handshake, last beat of a tile
   * - s_lead_tdata
     - 64
     - in
     - core_clk
     - south
     - lead descriptor
   * - s_lead_tvalid, s_lead_tready, s_lead_tlast
     - 1
     - in, out, in
     - core_clk
     - south
     - AXI4-Stream handshake, last descriptor of a tile
   * - m_result_tdata
     - 64
     - out
     - core_clk
     - south
     - result beat
   * - m_result_tvalid, m_result_tready, m_result_tlast
     - 1
     - out, in, out
     - core_clk
     - south
     - AXI4-Stream handshake, second beat of a result
   * - s_axil_*
     - see below
     -
     - ctrl_clk
     - south
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - test_mode, scan_en
     - 1
     - in
     -
     - south
     - 0 in function, 1 in scan shift
   * - scan_in, scan_out
     - 12
     - in, out
     - chain's clock
     - south
     - scan chains, bits 0 to 7 in the lanes

The AXI4-Lite ports are s_axil_awaddr[11:0], s_axil_awvalid, s_axil_awready, s_axil_wdata[31:0], s_axil_wstrb[3:0], s_axil_wvalid, s_axil_wready, s_axil_bresp[1:0], s_axil_bvalid, s_axil_bready, s_axil_araddr[11:0], s_axil_arvalid, s_axil_arready, s_axil_rdata[31:0], s_axil_rresp[1:0], s_axil_rvalid and s_axil_rready.
Every stream follows AXI4-Stream: a beat moves in a cycle where valid and ready are both high, and a master holds valid and its data until then.

Height-map tiles
----------------

A tile is 64 rows of 64 heights, sent row by row as 1,024 beats of 16 beats a row.
Beat n carries row ``n >> 4`` and columns ``4w`` to ``4w + 3`` with ``w = n & 15``, the height of column ``4w + m`` in bits ``16m + 15`` to ``16m``.
s_tile_tuser[4] marks the start of a tile: it is high on beat 1 and low on every other beat.
s_tile_tlast is high on beat 1,024 only, and s_tile_tuser[3:0] on beat 1 gives the tile's sequence number modulo 16.

A tile starts only on a beat with s_tile_tuser[4] high.
Beats that arrive outside a tile, after a tile has ended or been dropped and before the next start of tile, are discarded and not counted.
A tile is dropped when its s_tile_tlast comes before beat 1,024, when it reaches beat 1,024 without s_tile_tlast, or when a beat with s_tile_tuser[4] high arrives before it has ended.
A dropped tile's slot is freed, the dropped-tile count rises by one and the tile-dropped status bit is set.
A start of tile that drops the tile in progress also starts a new tile.
A beat with both s_tile_tuser[4] and s_tile_tlast high is a tile of one beat, and is dropped.

The block stores two tiles.
A new tile can start only into a free slot, so s_tile_tready falls once the 16-entry FIFO fills while both slots are busy.
A slot is freed after the last window of its tile has been read, and a tile can start into it from the next cycle.

Lead descriptors
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 9:0
     - center column cx
     - u6.4 tile pixels
   * - 19:10
     - center row cy
     - u6.4 tile pixels
   * - 27:20
     - toe-to-heel angle
     - u8, 256 steps a turn, counter-clockwise from +column
   * - 33:28
     - length L
     - u6 pixels, 0 for no lead
   * - 49:34
     - lead tag
     - returned in the result
   * - 53:50
     - tile number
     - low four bits of the tile's sequence number
   * - 63:54
     - reserved
     - ignored

Descriptors come tile by tile in the order of the tiles, and s_lead_tlast marks the last descriptor of a tile.
A descriptor of length zero cuts no window and returns no result.
A tile without leads is closed by one descriptor of length zero with s_lead_tlast.

Each descriptor is compared with the oldest complete tile in the block.
A tile is lost when it is dropped, when a sensor reset cuts it, or when its first beat lacks s_tile_tuser[4], so that its beats are discarded.
The comparison takes the descriptor number minus the tile number, modulo 16, and the number k of tiles lost just ahead of this tile, modulo 16.
After an earlier complete tile, k is this tile's number minus that tile's number minus one.
Before the first complete tile after a core reset, k counts the tiles dropped and the tiles cut by a sensor reset after their first beat had passed the FIFO.


.. list-table::
   :header-rows: 1

   * - Descriptor number minus tile number, modulo 16
     - Outcome
   * - 0
     - the lead is cut from this tile; with s_lead_tlast the tile's slot is released after its last window is read
   * - 1 to 7, and below 16 - k (a newer tile)
     - the current tile's slot is released after its windows are read, and the descriptor is compared again with the next complete tile
   * - 8 to 15, or 16 - k to 15 (an older tile, or one of the k lost tiles)
     - an error result is returned in order, the mismatch count rises, the tile-mismatch status bit is set, and nothing is released

The dispatcher waits while no complete tile is stored.
The descriptors of up to 15 lost tiles in a row therefore return error results.
Four-bit numbers cannot tell a run of 16 or more from one 16 tiles shorter: the descriptor of the lost tile 16 places before the complete tile is cut from that tile without the error bit, and descriptors and tiles then stay 16 tiles out of step, because their numbers agree, until a core reset clears both.
Before the first complete tile after a core reset, a tile whose start mark was lost, or whose first beat a sensor reset cleared from the FIFO, is not counted in k.
The descriptor of a lost tile j places ahead of the complete tile then returns an error result only if j is at most 8 or at most k.
Otherwise it reads as a newer tile, the complete tile is released without its windows being read, and descriptors and tiles stay out of step until a core reset.
A descriptor of length zero follows the same comparison but never returns an error result.

Results
-------

Each lead with a non-zero length returns two beats, in descriptor order, with m_result_tlast on the second.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 15:0
     - lead tag
   * - 0
     - 19:16
     - tile number
   * - 0
     - 20
     - error: the descriptor named an older tile; the tag and tile number are returned and every other field is zero
   * - 0
     - 21
     - clamp: some sample was clamped to the window edge
   * - 0
     - 22
     - invalid fit: some pass rejected its update, or the fillet determinant was zero
   * - 0
     - 25:23
     - passes run, 1 to 4
   * - 0
     - 31:26
     - wetting angle code, 0 to 63, about 1.406 degrees a step
   * - 0
     - 47:32
     - fillet height, s16 height steps
   * - 0
     - 63:48
     - fillet slope, s11.4 height steps a sample
   * - 1
     - 7:0
     - toe-to-fillet breakpoint b1, u5.3 samples
   * - 1
     - 15:8
     - fillet-to-top breakpoint b2, u5.3 samples
   * - 1
     - 21:16
     - bridge gap, minus side, 0 to 32 samples
   * - 1
     - 27:22
     - bridge gap, plus side, 0 to 32 samples
   * - 1
     - 63:28
     - zero

Registers
---------

Registers are 32 bits wide at 12-bit byte addresses.
Write strobes select bytes, unused bits read as zero, and an address that is not listed returns SLVERR, reads zero and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x534A5001
     - 31:0 block identifier
   * - 0x004
     - STATUS
     - W1C
     - 0
     - 0 tile mismatch, 1 tile dropped; sticky
   * - 0x008
     - DROPPED_TILES
     - RO
     - 0
     - 15:0 count, saturating
   * - 0x00C
     - MISMATCHED_LEADS
     - RO
     - 0
     - 15:0 count, saturating
   * - 0x010
     - LEADS_DONE
     - RO
     - 0
     - 31:0 results without error sent, wrapping
   * - 0x020
     - LATERAL_OFFSET
     - RW
     - 0x20
     - 5:0 d, u2.4 pixels
   * - 0x024
     - PASS_LIMIT
     - RW
     - 3
     - 1:0 passes minus one
   * - 0x028
     - BRIDGE_LEVEL
     - RW
     - 0x0200
     - 15:0 height below which a side sample counts as clear
   * - 0x02C
     - HEIGHT_SCALE
     - RW
     - 0x0CCD
     - 15:0 K, u0.16 pixel pitches a height step
   * - 0x030
     - BREAKPOINTS
     - RW
     - 0xB050
     - 7:0 initial b1, 15:8 initial b2, u5.3 samples. b1 must be below b2; otherwise the fit fields of a result are undefined, but every lead still returns its result in order.

STATUS, the counts and LEADS_DONE belong to the core domain and are cleared by core_rst_n only.
A read whose address is taken at one of the first four core_clk edges after core_rst_n is asserted may return the value from before the reset.
The settings are copied into each window's header when its lead is dispatched, so a write never changes a lead in flight.
A setting is in force, at the latest, for every lead whose descriptor is taken from the fourth core_clk cycle after the write's response is issued.

The write and read channels work independently, each with one transfer outstanding.
A write takes effect at the ctrl_clk edge that raises its response, one ctrl_clk cycle after the later of its address and data is taken.
A read returns the register as it stood before the edge that takes its address.
A W1C clears STATUS on that edge, and a bit that the core sets on the same core_clk edge stays set.
A write to a read-only register answers OKAY and changes nothing.

Window link and result link of lane
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - core_clk, core_rst_n
     - 1
     - in
     - clock and raw reset, synchronized inside the lane
   * - win_data, win_valid, win_last, win_ready
     - 64, 1, 1, 1
     - in, in, in, out
     - window transfer
   * - res_data, res_valid, res_last, res_ready
     - 64, 1, 1, 1
     - out, out, out, in
     - result transfer, same format as m_result
   * - test_mode, scan_en
     - 1
     - in
     - test controls
   * - scan_in, scan_out
     - 2
     - in, out
     - scan chains

win_ready and res_valid are low while core_rst_n is asserted, which must last at least 32 core_clk cycles.
A window transfer is two header beats and 256 data beats, with win_last on the last data beat.
Data beat n carries window row ``n >> 3`` and columns ``4k`` to ``4k + 3`` with ``k = n & 7``, the height of column ``4k + m`` in bits ``16m + 15`` to ``16m``.

.. list-table::
   :header-rows: 1

   * - Header beat
     - Bits
     - Field
   * - 0
     - 8:0
     - window-relative center column, u5.4
   * - 0
     - 17:9
     - window-relative center row, u5.4
   * - 0
     - 25:18
     - angle
   * - 0
     - 31:26
     - length L
   * - 0
     - 47:32
     - lead tag
   * - 0
     - 51:48
     - tile number
   * - 0
     - 53:52
     - passes minus one
   * - 1
     - 5:0
     - lateral offset d
   * - 1
     - 21:6
     - bridge level
   * - 1
     - 37:22
     - height scale K
   * - 1
     - 45:38
     - initial b1
   * - 1
     - 53:46
     - initial b2

Unlisted header bits are zero.
A lane holds two windows.
It accepts a window into a free slot while it fits the other, and its slots are used alternately.
The dispatcher gives each lane two credits, spends one at dispatch and regains it when that lead's result has left m_result, so a lane's result buffer never overflows and the oldest lead can always finish.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - tile writer and a cutter engine on one tile bank
     - the writer wins; the engine retries in the next cycle
   * - several cutter engines on one tile bank
     - the engine whose current row began on that bank first
   * - two leads ready for dispatch and several lanes with credits
     - one lead a cycle, in descriptor order; the choice of lane is free, and results stay in descriptor order
   * - a result from a later lead ready before an earlier one
     - held in its lane's buffer until every earlier result has left
   * - an error result and lane results
     - in descriptor order, like any result
   * - slot release and a tile waiting to start
     - the tile may start in the cycle after the release
   * - a read whose address is taken on the edge at which a write to that register takes effect
     - the read returns the old value
   * - a W1C and the setting event of its bit on one core_clk edge
     - the bit stays set

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain, and core_rst_n also through one on sensor_clk that clears s_tile_tready.
Flip-flops whose outputs are read in another domain are cleared only through a reset request synchronized to their own clock, so that no running domain captures an asynchronous change.
While a domain is in reset, no port served by it accepts a transfer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it leaves
   * - core_rst_n alone
     - 32 core_clk cycles, with sensor_clk and ctrl_clk running
     - tile slots and stored tiles, descriptors, leads in flight (their results are lost), lanes, status and counts; the FIFO on both sides; the sensor side then discards beats up to the next start of tile
     - register settings
   * - sensor_rst_n alone
     - 32 sensor_clk cycles, with core_clk running
     - tile_input and the FIFO on both sides; the tile being written is aborted without counting and its slot freed; beats are discarded up to the next start of tile
     - complete tiles, descriptors, leads in flight, registers
   * - ctrl_rst_n alone
     - 8 ctrl_clk cycles
     - register settings to their reset values, AXI4-Lite channels
     - everything in the core and sensor domains, and the settings of leads already dispatched

s_tile_tready is low while either the sensor or the core domain is in reset, s_lead_tready and m_result_tvalid are low while the core domain is in reset, and the AXI4-Lite ready and valid outputs are low while the ctrl domain is in reset.
Each of these outputs is low from the instant its reset is asserted.
The first beat accepted after a reset may come in the first cycle in which the port's ready is high.
After every release of sensor_rst_n or core_rst_n, the power-up reset included, tile_input discards beats until a beat with s_tile_tuser[4] high, which starts the first tile.
A tile that the sensor front end starts with its start-of-tile beat in the first cycle after the reset, or later, is therefore kept, and the beats of a tile cut by the reset are discarded and not counted as dropped.
A zero-length descriptor that names an older tile raises the mismatch count and status bit but returns no result.
The FIFO's read side holds its pointers at zero while the sensor domain's reset request is present, and the write side likewise for the core's.
Each request reaches the other domain through two synchronizing stages, and each Gray pointer through four, so a read or write is blocked before a pointer changed by the reset can arrive.
