Newtown-ETE interface
=====================

The top module is ``ete`` with the parameter ``N_PHASES``, the number of
sub-cycle phases per head. It accepts 4 to 16, and the block is delivered,
synthesized and laid out at its default of 4. A head's phase is
``PW = ceil(log2(N_PHASES))`` bits wide, which gives 2 bits at 4 phases, 3 bits
at 5 to 8 and 4 bits at 9 to 16. The trigger resolution is the clock period over
``N_PHASES``, 1.82 ns (7.2727 ns / 4) in the delivered block. The requirements'
3-bit phase and 0.9 ns resolution belong to the planned 8 phases.

Every port is registered at the block edge. The APB inputs have no port
registers of their own and enter the bridge's registers directly. Cycle
behaviour is given in the specification, and this page lists what is seen at
the ports and registers.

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
     - ``trig_phase[4*PW-1:0]``, ``[7:0]`` at 4 phases
     - out
     - clk
     - Sub-cycle phase of head ``h`` in bits ``PW*h+PW-1:PW*h`` (``2h+1:2h`` at 4
       phases), 0 without a strobe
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
     - [31:16] 0xE7E0, [15:8] revision (see Revision codes), [7:0] ``N_PHASES``
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``track_en``, [7:4] ``head_en[3:0]``, [8] ``guard_bypass`` (``ete_compact_eco1`` only, see Guard bypass)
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
     - [19:0], bit ``i`` enables ``STATUS[i]``. Bits 1 to 3 are stored and
       read back and have no effect.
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
     - [15:0] rows of a panel, taken at ``HEAD_CMD.start``. Reads back as
       written.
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

All RW registers reset to 0, except the offset tables: they are SRAM with no
reset value, unknown after power-up and kept through both resets, so software
writes every zone that a panel reaches before its start (Newtown-ETE
specification, Offset tables). Each field is as wide as listed, and unlisted bits
read 0. A write of 1 to a ``STATUS`` bit clears it, and a flag that is set in
the cycle of the clearing write stays set. ``HEAD_STATUS`` and the tracker
registers are sampled in the access cycle.

Revision codes
--------------

Every build reads 0xE7E0 in ``ID[31:16]`` and ``N_PHASES`` in ``ID[7:0]``.
The revision field tells the function apart. In the compact derivative the
field is driven by tie cells, so a metal-only revision gets a code of its own.

.. list-table::
   :header-rows: 1

   * - Build
     - Function
     - ``ID[15:8]``
   * - ``ete``, ``ete_160``
     - base
     - 0x00
   * - ``ete_revb``, ``ete_160_revb``
     - rev B
     - 0x01
   * - ``ete_compact``
     - rev B, with spare cells
     - 0x10
   * - ``ete_compact_eco1``
     - rev B with the guard bypass, a metal-only ECO of ``ete_compact``
     - 0x11

Guard bypass
------------

``CTRL[8]`` of ``ete_compact_eco1`` lets every head fire a hit whose row is
not yet complete in the bank. It resets to 0 on ``rst_n``, is kept through a
``presetn`` alone, and reads back as written. A write shows from the cycle
after the access cycle. With the bit at 0 the build behaves as the derivative.
In the other builds the bit reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Case (``guard_bypass`` = 1)
     - Outcome
   * - A hit on row ``r`` with ``r < rel + 4``, the row not complete
     - The row fires. Its words are sent as the bank holds them at each read,
       so words not yet written come from the slot's earlier row.
   * - A hit on row ``r`` with ``r >= rel + 4``
     - The row is skipped and ``STATUS.underrun[h]`` is set, as in rev B.
   * - The writer writes a word of a fired row in the cycle in which the
       formatter reads it
     - The formatter returns the word being written.
   * - A row fired before it is complete
     - It is released once its row-complete bit reads 1 and its read window
       is over, as any fired row.
   * - ``CTRL[8]`` is written 0 while a row fired under the bypass is sent
     - The row is sent on as fired. Later hits fire only complete rows.

Rev B underrun flags
--------------------

Rev B has the ports and the address map of the base revision and differs in
the fields below. The specification gives the guard cycle by cycle in its
section on the rev B underrun guard.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Access
     - Base
     - Rev B
   * - ``ID``
     - [15:8] revision
     - RO
     - 0
     - 1
   * - ``STATUS``
     - [19:16] ``underrun``, bit ``16 + h`` for head ``h``
     - RW1C
     - Reads 0 and is never set
     - Set by a hit whose row is not complete, which skips that row
   * - ``IRQ_EN``
     - [19:16] underrun enables
     - RW
     - Stored and read back, with no effect
     - Enables ``STATUS[16 + h]`` into ``irq``

A skipped row gives no strobe, phase, valid or data. Its target is reloaded as
for any hit, its slot is released in row order once the row is complete, and
the following rows are written and fired as usual. The hit count in
``HEAD_STATUS`` counts skipped rows.

An underrun flag set by a hit in cycle ``n`` reads 1 from cycle ``n + 1``, so
an access performed in that cycle returns it. After a write of 1 the flag
reads 0 from the cycle after the access, unless a hit sets it in the access
cycle, in which case the set wins.

.. list-table::
   :header-rows: 1

   * - Event
     - ``STATUS[19:16]``
     - ``IRQ_EN[19:16]``
   * - ``rst_n``
     - Cleared, and 0 while the clk domain is in reset
     - Cleared
   * - ``presetn`` alone
     - Kept. Underruns go on setting it.
     - Kept
   * - Abort of head ``h`` (``head_en[h]`` at 0, or a panel start)
     - Kept. A hit in the abort cycle can still set bit ``16 + h``.
     - Kept

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The writer and the formatter address the same row-bank word in one cycle
     - The read returns the word being written, by a bypass in logic. In the
       base this happens when a row fires before it is complete. Rev B fires
       only complete rows and keeps a fired row's slot until its read window
       is over, so the two never meet there.
   * - The target generator and an APB access want the offset table in one cycle
     - The target generator is served. The APB access waits with ``pready`` low
       and is served in the next cycle in which the generator does not read.
   * - A head fires 64 cycles or more after its previous fire
     - Both rows are sent whole, back to back when 64 apart.
   * - A head fires less than 64 cycles after its previous fire
     - The new row starts at the fixed latency, the old row is cut in the cycle
       before the new row's first word, and ``STATUS.overrun[h]`` is set.
   * - A hit comes before its row is complete
     - The base fires and sends the slot as the bank holds it at each read,
       which can be words of row ``r - 4`` or of the part of row ``r`` written
       so far. Rev B does not fire, skips the row and sets
       ``STATUS.underrun[h]``. A row that rev B fires is complete, so it sends
       its own words, followed by the slot's old contents after a short row.
   * - A hit on row ``r`` while its slot still holds row ``r - 4``, complete
       and in its read window (rev B)
     - Row ``r`` is not complete, since ``r >= rel + 4``. It is skipped and
       ``STATUS.underrun[h]`` is set.
   * - Row ``rel`` is released in cycle ``n``, and row ``rel + 4`` is hit in
       cycle ``n`` or later, before its own last word is written (rev B)
     - In cycle ``n`` the hit fails ``r < rel + 4``. From cycle ``n + 1``,
       ``rel`` reads ``rel + 1`` and the slot's bit reads 0 until the cycle
       after row ``rel + 4``'s last word is written. Row ``rel + 4`` is skipped
       and ``STATUS.underrun[h]`` is set. No strobe follows the hit.
   * - The last word of row ``rel + 4`` is written in the cycle after the
       release of row ``rel`` (a one-word row)
     - The release clears the slot's bit at the edge that ends its cycle, and
       the write sets it at the next edge, so the bit reads 0 in the cycle of
       the write and 1 from the cycle after. The writer cannot write row
       ``rel + 4`` in the cycle of the release, so a set and a clear of one
       slot never fall in one cycle.
   * - The writer waits for the slot of row ``r``, which was fired in cycle
       ``f``
     - Row ``r`` is released in cycle ``f + 65``, or in the cycle after a
       later fire if that comes first, once it is the oldest unreleased row.
       Its bit reads 1 up to the cycle of the release, and the writer writes
       row ``r + 4`` from the cycle after.
   * - The last word of a row is written in the cycle of its hit (rev B)
     - The row is not complete in that cycle. It is skipped and
       ``STATUS.underrun[h]`` is set.
   * - A skipped hit less than 64 cycles after a fire (rev B)
     - It is not an overrun, and the row being sent goes on whole. The next
       fire is an overrun only if it comes less than 64 cycles after the last
       fire.
   * - A write of 1 to ``STATUS.underrun[h]`` in the cycle in which a skipped
       hit sets it (rev B)
     - The flag stays set.
   * - A hit on an incomplete row in a cycle in which the head is aborted
       (rev B)
     - ``STATUS.underrun[h]`` is set and no strobe follows. The abort does not
       clear the flag. The head is unarmed from the next cycle, so a head that
       stays disabled sets it no more.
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
   * - An APB access phase at the first pclk edge after ``rst_n`` falls
     - It can start at that edge as without the reset, and then completes as
       an access that waits for the clk side (next row).
   * - ``rst_n`` falls while an APB access waits for the clk side, for a
       pulse of any length
     - The access completes by the fifth pclk edge after ``rst_n`` falls:
       normally if the clk side performed it, else at that edge with
       ``pslverr`` and no effect. ``pready`` rises at most five pclk cycles
       after ``rst_n`` rises (specification, Refusal of a waiting access).
   * - An APB access phase from the second pclk edge after ``rst_n`` falls to
       the third after it rises
     - It completes in the next pclk cycle with ``pslverr`` and has no
       effect, then or later.
   * - ``rst_n`` falls while an APB write to an offset table is in flight
     - A write performed at or before the last clk edge before the clk
       domain enters reset writes its entry whole and completes normally. A
       later one is not performed and completes with ``pslverr``. No entry is
       corrupted.
   * - An APB access phase in the first pclk cycle after ``presetn`` rises,
       with ``flag_p`` at 1
     - It is neither started nor refused in that cycle, and is refused with
       ``pslverr`` in the next.
   * - ``ROWS`` is written while a panel is active
     - The panel keeps the ``ROWS`` taken at its start, and the write applies
       from the next start. A finished panel stays finished.
   * - ``ROWS`` is written, then ``HEAD_CMD.start``
     - The panel takes the new ``ROWS``, however close the two accesses are.
   * - A status flag is set and cleared in one cycle
     - It stays set.
   * - A panel start while a panel is active
     - The head is aborted and the new panel starts.
   * - A register write and a status event in one cycle on different bits
     - Both take effect.
