Newtown-ETE interface
=====================

The top module is ``ete`` with the parameter ``N_PHASES`` (4 to 16, default 8).
``PW`` is ``clog2(N_PHASES)``. Every port is registered at the block edge. Cycle
behaviour is given in the specification, and this page lists what is seen at the
ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Clock
     - Function
   * - West
     - ``rs_valid[3:0]``
     - in
     - clk
     - Raster word valid, bit ``h`` for head ``h``
   * - West
     - ``rs_row_end[3:0]``
     - in
     - clk
     - Last word of a row
   * - West
     - ``rs_data[255:0]``
     - in
     - clk
     - Raster words, head ``h`` in bits ``64h+63:64h``
   * - West
     - ``rs_ready[3:0]``
     - out
     - clk
     - Writer can take a word at this edge
   * - East
     - ``slm_valid[3:0]``
     - out
     - clk
     - SLM word valid. There is no backpressure.
   * - East
     - ``slm_data[255:0]``
     - out
     - clk
     - SLM words, head ``h`` in bits ``64h+63:64h``, 0 when not valid
   * - East
     - ``trig_strobe[3:0]``
     - out
     - clk
     - One-cycle trigger strobe
   * - East
     - ``trig_phase[4*PW-1:0]``
     - out
     - clk
     - Sub-cycle phase of head ``h`` in bits ``PW*h+PW-1:PW*h``, 0 without a strobe
   * - North
     - ``enc_valid``
     - in
     - clk
     - Encoder sample valid
   * - North
     - ``enc_count[31:0]``
     - in
     - clk
     - Encoder count
   * - North
     - ``enc_time[15:0]``
     - in
     - clk
     - ``enc_timebase`` value at which the count was latched
   * - North
     - ``enc_timebase[15:0]``
     - out
     - clk
     - The block's cycle count
   * - South
     - ``psel``, ``penable``, ``pwrite``, ``paddr[12:0]``, ``pwdata[31:0]``
     - in
     - pclk
     - APB requester signals
   * - South
     - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - pclk
     - APB completer signals
   * - South
     - ``irq``
     - out
     - pclk
     - Interrupt, active high, level
   * - South
     - ``clk``, ``rst_n``
     - in
     -
     - Core clock and its active-low reset
   * - South
     - ``pclk``, ``presetn``
     - in
     -
     - APB clock and its active-low reset
   * - South
     - ``test_mode``, ``scan_en``
     - in
     -
     - Reset bypass and scan shift enable
   * - South
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk, pclk
     - Scan chains 0 to 14 on clk, 15 on pclk

Address map
-----------

``paddr`` is a byte address. The low two bits are ignored, and every access is
a 32-bit word. Registers take the first 4 KB and the four offset tables the
second. An address with no register reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0xE7E0, [15:8] revision (0 base, 1 rev B), [7:0] ``N_PHASES``
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``track_en``, [7:4] ``head_en[3:0]``
   * - 0x008
     - ``TRK_GAIN``
     - RW
     - [4:0] ``G_P``, [12:8] ``G_V``
   * - 0x00C
     - ``STATUS``
     - RW1C
     - [0] ``stale``, [7:4] ``done``, [11:8] ``overrun``, [15:12] ``row_length``, [19:16] ``underrun`` (0 in the base)
   * - 0x010
     - ``IRQ_EN``
     - RW
     - The same bits as ``STATUS``, [19:0]
   * - 0x014
     - ``SLOT_STATUS``
     - RO
     - [4h+3:4h] row-complete bits of head ``h``'s slots 3 to 0
   * - 0x018
     - ``TRK_POS``
     - RO
     - ``P[47:16]``
   * - 0x01C
     - ``TRK_POS_FRAC``
     - RO
     - [15:0] ``P[15:0]``
   * - 0x020
     - ``TRK_STEP``
     - RO
     - ``U``
   * - 0x024
     - ``TIMEBASE``
     - RO
     - [15:0] ``now``
   * - 0x100 + 0x40h
     - ``HEAD_CMD``
     - WO
     - [0] ``start``: writing 1 starts a panel. Reads 0.
   * - 0x104 + 0x40h
     - ``ROWS``
     - RW
     - [15:0] rows in the panel
   * - 0x108 + 0x40h
     - ``START``
     - RW
     - Position of row 0, bits 47:16
   * - 0x10C + 0x40h
     - ``START_FRAC``
     - RW
     - [15:0] position of row 0, bits 15:0
   * - 0x110 + 0x40h
     - ``PITCH``
     - RW
     - Row pitch, signed, 16 fractional bits
   * - 0x114 + 0x40h
     - ``ZONE_SHIFT``
     - RW
     - [3:0] rows per zone as a power of two
   * - 0x118 + 0x40h
     - ``HEAD_STATUS``
     - RO
     - [15:0] hit count, [16] armed, [17] panel active
   * - 0x1000 + 0x400h + 4z
     - ``OFFSET[h][z]``
     - RW
     - [15:0] trigger offset, [27:16] cross-scan shift, [31:28] stored and read back

All RW registers reset to 0. Each field is as wide as listed, and unlisted bits
read 0. A write of 1 to a ``STATUS`` bit clears it, and a flag that is set in
the cycle of the clearing write stays set. ``HEAD_STATUS`` and the tracker
registers are sampled in the access cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The writer and the formatter address the same row-bank word in one cycle
     - The read returns the word being written, by a bypass in logic.
   * - The target generator and an APB access want the offset table in one cycle
     - The target generator is served. The APB access waits with ``pready`` low
       and is served in the next cycle in which the generator does not read.
   * - A head fires 64 cycles or more after its previous fire
     - Both rows are sent whole, back to back when 64 apart.
   * - A head fires less than 64 cycles after its previous fire
     - The new row starts at the fixed latency, the old row is cut in the cycle
       before the new row's first word, and ``STATUS.overrun[h]`` is set.
   * - A hit comes before its row is complete
     - The base fires and sends the slot as the bank holds it at each read. Rev
       B does not fire, skips the row and sets ``STATUS.underrun[h]``. Rows are
       counted from the panel start in both, so a row is never sent under
       another row's trigger.
   * - A head is disabled while a row is being sent
     - The head is aborted. Strobe, phase, valid, data and ready of the head are
       0 from the cycle after ``head_en`` reads 0, together.
   * - A raster row ends early or runs past 64 words
     - ``STATUS.row_length[h]`` is set. A short row keeps the slot's old words
       after its end. A long row is cut at 64 words and the rest is discarded up
       to the row end. The writer realigns on the row end.
   * - Encoder samples arrive on consecutive cycles
     - Every sample is applied, in order. A sample of age 2^15 cycles or more is
       discarded and sets ``STATUS.stale``.
   * - The last row of a panel has been hit
     - The head disarms and sets ``STATUS.done[h]``.
   * - An APB access while the clk domain is in reset
     - It completes with ``pslverr`` and has no effect, then or later.
   * - A status flag is set and cleared in one cycle
     - It stays set.
   * - A panel start while a panel is active
     - The head is aborted and the new panel starts.
   * - A register write and a status event in one cycle on different bits
     - Both take effect.
