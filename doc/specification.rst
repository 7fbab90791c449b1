Newtown-ETE specification
=========================

Newtown-ETE is the exposure timing engine of a laser direct imager's head
controller. It tracks the stage position from linear-encoder samples, fires one
trigger per exposure row for each of four imaging heads at sub-cycle
resolution, and streams each head's rows to its SLM driver, shifted across the
scan to correct lens distortion. The block is implemented flat in IHP SG13G2 at
137.5 MHz and holds 12 SRAM macros.

This document fixes every cycle that the reference model reproduces. The ports
and registers are listed in the interface description, and the floorplan,
clocking and budgets follow in the last sections.

Conventions
-----------

Cycle ``n`` of a clock is the interval after its ``n``-th rising edge. A
register's value in cycle ``n`` is the value that it took at that edge. A
statement that a register "takes" a value in cycle ``n`` means that it shows the
value in cycle ``n + 1``, and a flag that "is set in cycle ``n``" reads 1 from
cycle ``n + 1``. Inputs are sampled into port registers at the edge that ends
the cycle in which they are driven.

All position arithmetic is modular. ``sext(x)`` is sign extension and ``>>>``
an arithmetic shift right. ``N`` is the parameter ``N_PHASES`` (4 to 16,
default 8) and ``PW = clog2(N)`` is the width of a head's phase.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Position ``P``, target, phase positions
     - 48 bits, 32-bit count and 16 fractional bits, modulo 2^48
   * - Velocity ``V``
     - 36 bits signed, counts per cycle with 16 fractional bits
   * - Phase step ``U``
     - 32 bits signed, counts per phase step with 16 fractional bits
   * - Encoder count
     - 32-bit count, taken as ``count << 16`` against a position
   * - Row pitch
     - 32 bits signed, counts with 16 fractional bits, sign-extended to 48
   * - Trigger offset
     - 16 bits signed, in 1/256 count, added as ``sext(offset) << 8``
   * - Cross-scan shift
     - 12 bits signed, in pixels, -2048 to +2047
   * - Row
     - 4,096 pixels in 64 words of 64 bits; pixel ``64k + j`` is bit ``j`` of word ``k``

A comparison of two positions ``a >= b`` means that bit 47 of ``a - b`` is 0.

The velocity is kept as ``N`` times the phase step, so that every phase
position is exact in fixed point for any ``N``. Both are tracker state.

Clock-domain resets
-------------------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. The clk
domain's reset synchronizer ``u_clk_reset`` holds three flip-flops. The first is
cleared asynchronously by ``rst_n`` and loads 1 at every clk edge, so it
catches a pulse of any length. The second and third have no reset and take the
previous stage at each clk edge, and the third drives the domain's reset, which
is therefore asserted and released at clk edges:

* If ``rst_n`` falls before clk edge ``e1``, the domain's registers are cleared
  just after edge ``e2``, and the values that they loaded at ``e2`` are lost.
  Edge ``e2`` is the last edge at which the clk domain performs anything. If
  ``rst_n`` falls so close to ``e1`` that the second flip-flop misses it, the
  sequence comes one edge later.
* If ``rst_n`` rises before clk edge ``e1``, the first flip-flop loads 1 at
  ``e1``, the reset is released after ``e3``, and the domain's cycle 0 is the
  cycle that ``e3`` starts. A pulse between two clk edges gives at least one
  cycle in reset.

Every register of the clk domain therefore changes only at clk edges, and so
do the pins of the offset-table and row-bank macros. clk must run while
``rst_n`` is low, since the domain enters reset only at clk edges.

``presetn`` is asserted asynchronously and released by a two-stage
``reset_sync`` clocked by pclk. If it rises before pclk edge ``e1``, the
synchronizer output rises after edge ``e2``, and the pclk domain's cycle 0 is
the cycle that ``e2`` starts.

In cycle 0 every register of a domain still holds its reset value. With
``test_mode`` high the synchronizers are bypassed and the pins drive the
resets directly.

Every control register of a domain is reset. The bridge's held data are not,
as described with the bridge.

Time base
---------

The clk domain keeps a 16-bit cycle count ``now``. It is 0 in cycle 0 after a
clk reset and counts up by one every cycle, modulo 2^16. ``enc_timebase``
shows ``now`` in the same cycle, from a register at the north edge. The
encoder front end stamps each sample with the value of ``enc_timebase`` that it
saw in the cycle in which it latched the count, and may deliver the sample any
number of cycles later. Because block and front end read one counter, a reset
of either side cannot put the two time bases a cycle apart. While the clk
domain is in reset ``enc_timebase`` is 0.

Encoder tracker
---------------

The tracker keeps position ``P``, velocity ``V`` and phase step ``U``, all 0 in
cycle 0. In every cycle ``n``::

    P(n+1) = P(n) + sext(V(n)) + CP(n)
    V(n+1) = V(n) + N * sext(CU(n))
    U(n+1) = U(n) + CU(n)

``CP`` (48 bits) and ``CU`` (32 bits) are zero except in the cycle in which an
encoder error leaves the error pipeline.

Samples are registered at the north edge. A sample is taken in every cycle in
which ``enc_valid`` is high at the pin, the domain is out of reset, and
``CTRL.track_en`` is set in that cycle. Let sample ``S`` sit in the north port
registers in cycle ``s``, with count ``c`` and time ``t``. Its age is
``a = (now(s) - t) mod 2^16``.

* If ``a >= 2^15`` the sample is discarded and ``STATUS.stale`` is set in cycle
  ``s``.
* Otherwise its error is::

      E = (c << 16) - (P(s) - sext(V(s)) * a)      (48 bits, modulo 2^48)

  and in cycle ``s + 5``::

      CP(s+5) = E >>> G_P
      CU(s+5) = (E >>> G_V)[31:0]

  where ``G_P`` and ``G_V`` are the fields of ``TRK_GAIN`` in cycle ``s + 4``.

The pipeline accepts a sample in every cycle, so samples on consecutive cycles
are each applied, in order, in consecutive cycles. ``P``, ``V`` and ``U`` are
readable over APB for monitoring.

Because a correction enters the position six cycles after its sample, the
loop is stable with a sample in every cycle only for a position gain below
0.285 (``G_P`` of 2 or more). ``G_P`` of 1 and ``G_V`` of 9 need samples at least two
cycles apart, and 4 and 12 hold at any interval but pull in slowly when
samples are sparse. Software must therefore raise the gains before it
shortens the sample interval to one cycle.

Phase positions
---------------

Each head ``h`` keeps ``N`` phase positions ``Q_k``, ``k = 0 .. N - 1``, in
registers beside its trigger generator. In every cycle::

    Q_k(n) = P(n - 2) + k * sext(U(n - 2))          (modulo 2^48)

so ``Q_0`` follows the tracker two cycles late and the ``Q_k`` divide one
cycle's travel into ``N`` equal steps. In cycles 0 and 1 after a clk reset,
``Q_k`` is 0.

The tracker broadcasts ``P`` and ``U`` from registers, and each head registers
them again on arrival. Each head then loads every ``Q_k`` in every cycle from
the arrival registers, ``Q_k(n+1) = P(n-1) + k * sext(U(n-1))``. The compare,
hit and reload therefore read only registers beside the head, and a head whose
phase positions are loaded at the start of a panel, or at any other time, needs
no catching up. The phase positions run on the ungated clock, whether the head
is enabled or not.

Trigger generator
-----------------

A head is armed while it holds a target ``T_arm``. In every cycle ``n`` in which
head ``h`` is armed::

    hit(n)   = exists k : Q_k(n) >= T_arm(n)
    phase(n) = the smallest such k

The compare finds targets that the position reaches from below, so a panel is
exposed while the position increases, with a positive ``PITCH``. A target that
already lies below the position hits as soon as it is armed.

A hit takes the row: it reloads ``T_arm`` from the head's target queue, advances
the head's hit count and decides the row's slot, so the next cycle compares
against the next queued target. In the base revision every hit fires::

    fire(n) = hit(n)

Rev B adds a guard to this term, given in the section on the rev B underrun
guard.

A fire in cycle ``f`` shows on the east edge as ``trig_strobe[h] = 1`` and
``trig_phase`` of head ``h`` equal to ``phase(f)`` in cycle ``f + 2``, for one
cycle. In every other cycle the head's strobe and phase are 0. A head fires at
most once a cycle.

Arming, in every cycle ``n``:

* If the head is unarmed, or armed with a hit, and its queue holds an entry,
  the head is armed in cycle ``n + 1`` with the queue's oldest entry, which
  leaves the queue.
* If the head is armed with a hit and its queue is empty, it is unarmed in
  cycle ``n + 1``.
* Otherwise nothing changes.

Target generator
----------------

The target generator computes row ``r``'s target and shift from the head's
registers::

    nominal(r) = START + r * sext(PITCH)
    zone(r)    = (r >> ZONE_SHIFT) mod 256
    entry      = table[zone(r)]
    target(r)  = nominal(r) + (sext(entry[15:0]) << 8)
    shift(r)   = sext(entry[27:16])

It keeps the next row ``g`` and ``nominal(g)``, and a count ``C`` of queue
entries plus reads in flight. The queue holds two entries. In cycle ``i``, if the
panel is active, ``g < panel_rows`` and ``C(i) < 2``, the generator issues row
``g``: it reads ``table[zone(g)]`` at the end of cycle ``i`` and advances ``g``
and ``nominal``. The entry reaches the queue in cycle ``i + 2`` and can arm the
head from that cycle on. ``C(n+1) = C(n) + issue(n) - pop(n)``, where ``pop(n)``
is 1 when an entry leaves the queue for ``T_arm`` in cycle ``n``.

``START`` and ``ROWS`` are taken at the panel start, ``ROWS`` into the head's
own register ``panel_rows`` (Panel start, panel end and head disable).
``ZONE_SHIFT`` is read as it is when each row is issued. At the issue of row
``g``, ``nominal`` advances by ``sext(PITCH)`` as it is in that cycle, so a new
``PITCH`` applies from the row after the next one issued. The formula for
``nominal(r)`` above holds while ``PITCH`` is constant.

Offset tables
-------------

Each head has an offset table of 256 entries of 32 bits in a
``RM_IHPSG13_1P_256x32_c2_bm_bist`` macro, written and read over APB at
``0x1000 + 0x400 * h + 4 * zone`` and read by the target generator as above.
The tables have no reset value: neither ``rst_n`` nor ``presetn`` nor a panel
start or abort changes them, and after power-up every entry holds whatever
the macro came up with. A row that reads an entry that no access wrote gets an
undefined target and shift. A clk reset never corrupts an entry, because the
macro's enable, write enable and address change only at clk edges
(Clock-domain resets). A table write is either performed at or before the
last clk edge before the domain enters reset, and then completes normally on
APB, or it is not performed at all.

Software therefore writes, before a panel's start, every zone that its rows
can reach: ``zone(r) = (r >> ZONE_SHIFT) mod 256`` for ``r`` from 0 to
``ROWS - 1``, with the ``ROWS`` of the panel and the ``ZONE_SHIFT`` under
which the rows are issued. Since ``ZONE_SHIFT`` is read when each row is
issued, a zone shift written while a panel is still issuing rows applies to
its remaining rows as well, so those rows' zones under the new shift are
written too. Once written, an entry keeps its value through both resets.

The testbench holds itself to the same rule: it records which zones of each
table were written in the run, and a panel start whose rows, or the rows that
an active panel on that head still issues, can reach an unwritten zone stops
the run with its own message (Design review, row P9).

Panel start, panel end and head disable
---------------------------------------

A head is aborted in every cycle ``n`` in which its enable ``CTRL.head_en[h]``
is 0, and in the cycle after an APB write of 1 to ``HEAD_CMD.start``. An abort
in cycle ``n`` returns the head's control state (arming, queue, counts, slots,
writer, formatter and fire pipeline) to its reset state in cycle ``n + 1`` and
clears its output registers. Data registers whose contents cannot reach a port
are left as they are. The phase positions and the offset-table path are not
affected. So ``trig_strobe``, ``trig_phase``, ``slm_valid``, ``slm_data`` and
``rs_ready`` of the head are 0 from cycle ``n + 1`` on, together, and no output
is left frozen. Raster words held inside the head are dropped.

In every abort cycle the head takes ``ROWS`` into its own register
``panel_rows``, as it takes ``START``. A start on an enabled head makes its
panel active in cycle ``n + 1`` with ``g = 0``, ``nominal = START``,
``panel_rows`` equal to ``ROWS`` of cycle ``n``, row counts at 0 and every slot
empty. For a write to ``HEAD_CMD.start`` in access cycle ``a``, the abort is in
cycle ``a + 1`` and the panel takes every write of an access cycle up to ``a``.
The generator issues row 0 in cycle ``n + 1``, the head can be armed in cycle
``n + 4``, and ``rs_ready`` can rise in cycle ``n + 2``. A start on a disabled
head does nothing.

The target generator, the writer and the done flag read ``panel_rows``, so a
``ROWS`` written while a panel is active has no effect on that panel and
applies from the next start. Software writes ``ROWS`` before
``HEAD_CMD.start``, as it writes ``START``, ``PITCH`` and ``ZONE_SHIFT``.
``ROWS`` reads back as written.

A panel ends when its last row has been hit (``panel_rows`` hits). The head is
then unarmed, since its queue is empty. ``STATUS.done[h]`` is set by the hit
that makes the hit count equal ``panel_rows``, and the count never passes it.
The panel stays active, and its last row is sent unless rev B skipped it, until
the next abort. A finished panel stays finished whatever is written to
``ROWS``. A panel with ``panel_rows`` of 0 never arms. The done flag is not
cleared by a start.

Row bank and slots
------------------

Each head's row bank is two 256 x 32 two-port macros, ``lo`` for bits 31:0 and
``hi`` for bits 63:32 of each word. Row ``r`` of a panel lives in slot
``r mod 4`` at word addresses ``64 * (r mod 4) + k``. The writer writes through
port A and the formatter reads through port B. In the base, both can address
one word in the same cycle when a row fires before it is complete, and the
read then returns the word being written. In rev B this never happens,
because a fired row is complete and its slot is not written again until its
read window is over. The bypass stays in rev B's logic, and the assertion
``write_read_apart`` in its formatter fails any rev B simulation in which the
two meet.

The head counts rows three ways from the panel start, in registers: the
writer's row, the hit count ``hit_count`` (rows taken by a hit) and the release
count ``rel``. Each slot has a row-complete bit, a register beside the trigger
generator that is readable in ``SLOT_STATUS``. Every rule below reads the
values that these registers hold in the cycle named. Row ``rel`` is released
in cycle ``n`` when all of the following hold:

* ``hit_count(n) > rel(n)``. A hit in cycle ``n`` counts from cycle ``n + 1``,
  so a row is never released in the cycle of its own hit.
* The row-complete bit of slot ``rel mod 4`` reads 1 in cycle ``n``.
* The row's read window is over. With ``f`` the cycle of the head's last
  fire of the panel before cycle ``n``, the window is over unless row ``rel``
  was fired in cycle ``f`` and ``n <= f + 64``.

A fired row is therefore held for 64 cycles after its fire, or until a later
row fires, and a row that was never fired (a skipped row in rev B) is not held.
A complete row fired in cycle ``f`` is released in cycle ``f + 65`` if it is
then the oldest unreleased row and no later row has fired, and its slot's bit
reads 1 up to that cycle.

A release in cycle ``n`` advances ``rel`` and clears the bit of slot
``rel mod 4`` together, at the edge that ends cycle ``n``. Both new values
show from cycle ``n + 1``, so ``rel`` reads ``rel + 1`` and the bit reads 0
in that cycle. The writer sets a slot's bit at the edge that ends the cycle
in which it writes the row's last word, as given under the raster writer, so
the bit reads 1 from the next cycle.

The writer may write row ``r`` in cycle ``n`` only while ``r < rel(n) + 4``.
The sum is taken without wrap at 2^16, as a 17-bit compare with the writer's
17-bit row. Because the writer reads the registered ``rel``, it cannot write
row ``rel + 4``, the next row of the released slot, in the cycle of the
release. A set and a clear of
one slot therefore never fall in the same cycle. Were they to, the set would
win, in the RTL and in the model alike.

Raster writer
-------------

The west port of each head is a valid/ready stream with registered inputs and a
registered ``rs_ready``. A word is transferred at each edge at which
``rs_valid`` and ``rs_ready`` are both high. The writer holds up to two
transferred words that are not yet written. With ``H(n)`` the number it holds,
``W(n)`` the number that it writes or discards in cycle ``n``, and the writer
enabled (head enabled, panel active, and ``r < panel_rows``)::

    rs_ready(n+1) = enabled(n) and (H(n) - W(n) + rs_ready(n) <= 1)

Words are handled in order, one a cycle. The oldest held word belongs to the
writer's row ``r`` at word index ``k``. In cycle ``n``:

* If ``r >= panel_rows`` or ``k >= 64``, the word is discarded. A word
  discarded because ``r >= panel_rows`` takes no word index.
* If ``k <= 63`` and ``r < rel(n) + 4``, the word is written at address
  ``64 * (r mod 4) + k``.
* Otherwise it waits.

``W(n)`` is 1 when a word is written or discarded. The row ``r`` advances when
the word with ``rs_row_end`` is written or discarded, also past
``panel_rows``. ``r`` is 17 bits wide, and the held words take it to at most
``panel_rows + 2``, so neither compare wraps.

A word with ``rs_row_end`` high ends row ``r``. A row is complete when word 63
is written or an earlier word with ``rs_row_end`` is written. The slot's
row-complete bit is set in the cycle of that write and reads 1 from the next
cycle. Then:

* A row end before word 63 completes the row short. The rest of the slot keeps
  its old contents and ``STATUS.row_length[h]`` is set.
* A row that reaches word 63 without a row end is complete, and the writer
  discards words until the word with ``rs_row_end`` (included). The first
  discarded word sets ``STATUS.row_length[h]``.
* The word after a row end starts row ``r + 1`` at word 0.

After ``panel_rows`` rows ``rs_ready`` stays 0 until the next panel start, and
words that were already transferred are discarded.

Frame formatter
---------------

A fire of row ``r`` in cycle ``f`` with shift ``s`` starts the formatter. Let
``W = s >>> 6`` and ``B = s mod 64``. The row's read slots ``j = 0 .. 64`` take
the input words ``m_j = j - W - 1``. A slot is real if ``0 <= m_j <= 63``, and
slot ``j`` is read in cycle::

    rc(j) = f + j + (1 if W < 0 else 0)

so that the real slots, at most 64 of them, are read in cycles ``f + 1`` to
``f + 64``, one a cycle, in the same schedule for every shift. Slot data ``D_j``
is the word read, or 0 if the slot is not real or its read was not made. The
output words are::

    out_k = (D_(k+1) << B) | (D_k >> (64 - B))    (the second term is 0 when B = 0)

so that output pixel ``j`` is input pixel ``j - s``, and pixels shifted in from
outside the row are 0. Word ``out_k`` is sent on the head's SLM stream with
``slm_valid`` high in cycle ``f + 7 + k``. The latency ``L`` from
``trig_strobe`` to the first word is therefore 5 cycles for every head and
every shift. In cycles without a word, ``slm_valid`` and ``slm_data`` are 0.

The formatter keeps one word of history, which is why both signs of shift meet
the same latency. A head can send a row every 64 cycles, back to back, with any
two shifts.

Overrun
-------

A fire in cycle ``f'`` less than 64 cycles after the head's previous fire ``f``
of the same panel is an overrun. ``STATUS.overrun[h]`` is set, reads of the old
row in cycles after ``f'`` are not made, and the old row's words from cycle
``f' + 7`` on are not sent: the new row's words take their place. The old row is
thus cut in the cycle before the new row's first word. Its last word sent uses
zero for a slot whose read was not made. Fires 64 or more cycles apart are
normal operation and send both rows whole.

Rev B underrun guard
--------------------

Rev B changes the fire term, sets a sticky underrun flag per head, and reads 1
in the revision field of ``ID``. Its ports are those of the base revision, and
everything that this section does not name behaves as in the base.

A hit in cycle ``n`` takes row ``r = hit_count(n)``, the number of rows that
the head has hit since the panel start. In rev B::

    complete(n) = slot_complete[r mod 4](n) and r < rel(n) + 4
    fire(n)     = hit(n) and complete(n)

Both terms read the registers of cycle ``n``, under the timing given with the
row bank. A row whose last word is written in the cycle of its hit is not
complete, because its bit reads 1 only from the next cycle. A release in
cycle ``n`` shows as the new ``rel`` and the cleared bit from cycle ``n + 1``.
The test ``r < rel + 4`` is made as ``hit_count - rel < 4`` on the 16-bit
difference, not against a wrapping 16-bit sum. Both forms agree, because
``rel`` never exceeds ``hit_count`` and neither count wraps within a panel of
at most 65,535 rows.

The second term is needed because a row-complete bit does not say which row
set it. The writer fills row ``r`` only while ``r < rel + 4``, so while
``r >= rel + 4`` the bit of slot ``r mod 4`` can still belong to row ``r - 4``
(or an earlier row of the same slot), which is complete and waits for its
release. Without the term the head would send that row under row ``r``'s
trigger.

For example, the writer stalls on row 0 of a panel with 40 of its 64 words
written, and rows 0 to 3 are hit and skipped. Word 63 of row 0 is written in
cycle ``w``, so slot 0 reads complete from ``w + 1``, and row 0, hit and never
fired, is released in ``w + 1``. A hit on row 4 in ``w + 1`` fails
``r < rel + 4``. From ``w + 2`` on, ``rel`` is 1 and the bit of slot 0 reads
0 until the cycle after row 4's own last word is written. A hit on row 4 in
any of these cycles skips the row, so row 0's words are never sent under row
4's trigger.

A hit without a fire skips its row. The hit does all that a hit does in the
base. It reloads ``T_arm`` from the queue, advances the hit count and counts
toward ``panel_rows``. The next row is therefore compared against its own
target in the next cycle, and the last row of a panel sets ``STATUS.done[h]``
whether it fires or not. The skip itself has these effects:

* ``trig_strobe[h]`` and the head's ``trig_phase`` are 0 in cycle ``n + 2``.
* The formatter is not started and reads nothing for the row, so the row sends
  no SLM word. A row that the formatter is already sending goes on to its end
  and is not cut.
* ``since_fire`` and the overrun rule count from the head's last fire, and a
  skipped hit is not a fire. A skipped hit is never an overrun, and a fire less
  than 64 cycles after the last fire is an overrun even with skipped hits
  between the two.

The writer writes a skipped row into its slot as in the base, so every later
row lands in its own slot and fires against its own target. A skipped row is
never the head's last fired row, so its read window counts as over. Slots are
released in row order, so a skipped row waits while it is not the oldest
unreleased row, for example while the last fired row's read window is open.
It is released in the first cycle in which it is the oldest unreleased row,
has been hit in an earlier cycle and has its row-complete bit set. As for any
release, the bit then reads 0 from the next cycle.

A skip does not bring the raster stream back in step. The skipped row must
still be written in full, and the raster port carries at most one word a
cycle, which is exactly the rate at which rows are sent at a pitch of 64
cycles. When a row is skipped while rows come every 64 cycles, every later row
of that panel completes at least as late after its own hit, so it is skipped
too. With a row pitch of ``p > 64`` cycles and the stream at full rate, each
row gains ``p - 64`` cycles, and rows fire again from the first row that is
complete at its hit. Rows that the stream ends early (``rs_row_end``) gain the
words that they leave out.

``STATUS.underrun[h]`` (bit ``16 + h``) is set in the cycle of the skipped hit
and reads 1 from the next cycle. Like every status flag it is sticky, it is
cleared by writing 1, and it stays set when a set and a clearing write meet in
one cycle. It takes part in ``irq`` with its enable ``IRQ_EN[16 + h]``. Flags
and enables are registers of the clk domain and are cleared by ``rst_n``. A
``presetn`` alone leaves them as they are, and neither an abort nor a panel
start clears them.

A hit in a cycle in which the head is aborted sets the flags as in any other
cycle. If its row is not complete, ``STATUS.underrun[h]`` is set, in the same
way as ``STATUS.done[h]`` and ``STATUS.overrun[h]`` are set by such a hit in
both revisions. The abort still returns the head to its reset state, so no hit
of that cycle gives a strobe, and the head is unarmed from the next cycle. A
head that stays disabled therefore sets no further flag.

In the base revision there is no guard. The four underrun bits read 0 and are
never set, and a hit on an incomplete row fires and sends the slot as the bank
holds it at each read. ``IRQ_EN[19:16]`` can be written and read back in both
revisions. ``ID[15:8]`` reads 0 in the base and 1 in rev B.

APB bridge
----------

The APB slave sits in the pclk domain and passes each access to the register
file in the clk domain by a four-phase level handshake. The pclk side raises
``req`` with the held address, write flag and write data. The clk side performs
the access, then raises ``ack`` with the held read data. The pclk side completes
the APB transfer and drops ``req``, and the clk side drops ``ack`` when it sees
``req`` low.

``req`` and ``ack`` cross through two-stage ``sync_bit`` instances without a
reset, so that each side sees the other's true level two cycles late, also
during and right after its own reset. The clk-domain reset state reaches pclk
through a two-stage ``reset_sync`` (``u_clk_reset_flag``) clocked by pclk and
cleared asynchronously by ``rst_n``. Its output ``flag_p`` is 1 from the moment
``rst_n`` falls until the second pclk edge after ``rst_n`` rises, so that a
pulse of any length is seen. ``flag_p`` feeds only the pclk register
``flag_last[0]``, which is reset to 0 by the pclk reset, and every pclk rule
reads the registered history: ``flag_last[0]`` is ``flag_p`` at the previous
pclk edge, and ``flag_last[1]`` and ``flag_last[2]`` are its values at the two
edges before.

The pclk side's held address, write flag and write data, and the clk side's held
read data and ``ack``, have no reset and are loaded only while their own domain
is out of reset. A reset of one side can then never change what the other side
is still reading.

pclk side, in every pclk cycle, with ``ack_s`` the synchronized ``ack``:

* An access phase (``psel`` and ``penable`` high at a pclk edge) while the side
  is idle and not completing: if ``flag_last[0]`` is 1 the access completes in
  the next cycle with ``pslverr``. Otherwise, if ``ack_s`` is 0 and, since the
  last pclk reset, has been 0 in three cycles in a row, the current cycle
  included, ``req`` rises at that edge with the held access. Else the access
  waits.
* While ``req`` is high: if ``ack_s`` is 1 the access completes in the next
  cycle with the held read data, and ``req`` falls. If ``ack_s`` is 0 and
  ``refuse_waiting`` is 1, the access completes in the next cycle with
  ``pslverr`` and ``req`` falls.
* ``refuse_waiting`` is a register loaded at every pclk edge with
  ``req & flag_last[2] & flag_last[1]``. It is reset with ``req`` by the pclk
  reset, not by ``rst_n``, because it must count the edges inside a long
  pulse.
* ``pready`` is high for exactly the one cycle of completion. ``prdata`` is 0
  except in that cycle of a successful read, and ``pslverr`` is high only in
  the completion cycle of a refused access.

The APB inputs enter these registers directly, with no port register of their
own. After a pclk reset ``flag_last`` is 0, so an access in the first cycle
after ``presetn`` is neither started, since ``ack_s`` has not yet read 0 in
three cycles, nor refused. It is refused one cycle later if ``flag_p`` is 1.

clk side, in every clk cycle, with ``req_s`` the synchronized ``req``:

* After a clk reset the side waits to see ``req_s`` low.
* Then, in a cycle with ``req_s`` 1 and ``ack`` 0 in which the register file can
  serve the access, it performs the access. A register access and an
  offset-table write set ``ack`` in that cycle. A table read also starts in that
  cycle, its data are captured beside the table, and ``ack`` is set two cycles
  later with the data. A table access waits in every cycle in which the target
  generator reads the table.
* ``ack`` is cleared in every cycle in which ``req_s`` is 0. The clear wins over
  a table read's ``ack`` that falls due in such a cycle.

Refusal of a waiting access
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pclk edges that see a clk reset are counted from the first pclk edge after
``rst_n`` falls at the flag's synchronizer, which is edge 1. ``flag_p`` is 1 at
edges 1 and 2 for a pulse of any length, and at every edge that the pulse
holds, and ``flag_last[0]`` shows it from edge 2.

An access phase at edge 1 still starts under the rules above, and ``req``
rises at edge 1. From edge 2, new accesses are refused while ``flag_last[0]``
is 1, up to and including the first edge at which ``flag_p`` is seen 0. For a
pulse that holds no pclk edge these are edges 2 and 3.

A waiting access is one whose ``req`` is high at edge 4, which includes an
access started at edge 1. ``refuse_waiting`` reads 1 after edge 4 for such an
access, so it is refused at edge 5 if ``ack_s`` is still 0 there, for every
pulse length and phase. The register is never 1 for an access that starts
after ``flag_p`` falls. ``pready`` rises at most five pclk cycles after
``rst_n`` rises, within the bound of 8 pclk cycles that the testbench checks.

Edge 5 follows from the clk domain's reset (Clock-domain resets). Times are
counted from the fall of ``rst_n`` at the flag's synchronizer. The clk
synchronizer sees the fall at most 5 ns later, the constraints' bound on
``rst_n`` from the pin to each synchronizer. The last clk edge that can
perform an access is ``e2`` after that, or ``e3`` if the synchronizer misses
``e1``, so at most three clk periods later: 21.8 ns at 7.2727 ns and 18.75 ns
at 6.25 ns, or 26.8 ns and 23.75 ns after the fall. The ``ack`` of that access
reaches the first stage of its synchronizer within the constraints' bound of
7.2727 ns on clk to pclk paths, at most 34.1 ns (31.0 ns in the 160 MHz grade)
after the fall. Edge 2 can come just over one pclk period, 20 ns, after the
fall, but edge 3 comes more than two, 40 ns, after it. Edge 3 therefore
captures that ``ack``, and ``ack_s`` shows it at edge 5. A refusal at edge 5
never refuses a performed access, and one at edge 4 could. The derivation
holds while two pclk periods exceed three clk periods plus 12.3 ns, which
leaves 5.9 ns at 20 ns against 7.2727 ns. Simulation without delays cannot
show the case.

The rules rely on the pclk period being at least twice the clk period, which
holds at 20 ns against 7.27 ns. Once ``req`` falls, the clk side can take it for
at most three clk cycles, and the pclk side's wait of three cycles after its own
reset covers the ``ack`` of such an access.

What one reset alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone, a pulse of any length
     - The clk domain, heads included, returns to its reset state just after
       the second clk edge after ``rst_n`` falls, and ``ack`` and the held
       read data keep their values. An access that the clk side has performed
       completes normally on APB. An access that it has not performed
       completes with ``pslverr`` at edge 5 and, since the clk side first waits
       to see ``req`` low, it is never performed later. New accesses from edge
       2 up to the first edge at which ``flag_p`` is seen 0, that edge
       included, complete with ``pslverr``.
   * - ``presetn`` alone
     - The pclk side returns to idle and drops ``req``. An access that the clk
       side takes before it sees ``req`` low is performed with the held address
       and data, and its response is dropped. The pclk side starts no access
       until ``ack_s`` has been 0 for three cycles in a row. The clk domain and
       the heads run on.

Register file and status
------------------------

The register file sits in the clk domain. A write takes effect in the cycle
after the access cycle. Status flags are sticky and cleared by writing 1. A
flag set and cleared in the same cycle stays set. ``irq`` is high while any
status flag and its enable in ``IRQ_EN`` are both set. The clk-domain level is
registered, passed through a ``sync_bit`` into pclk, and registered again at
the south edge. The interrupt's ``sync_bit`` and output register are reset by
``presetn``, so ``irq`` is 0 for the first three pclk edges after a pclk
reset.

Clock gating and scan
---------------------

Clock gates, behind ``clock_gate`` with ``scan_en`` on their test enable, cover
the data-path registers of each head's writer, formatter and target generator.
A gate is closed only while its unit is idle or its head is disabled, so gating
is not visible at the ports. The phase positions, the port registers, the slot
state and the offset-table path run on the ungated clock. While ``scan_en`` is
high every SRAM enable is held off. The 16 scan chains are stitched in the
layout, chains 0 to 14 on clk and chain 15 on pclk. In the RTL ``scan_out`` is
tied low.

Sizing
------

The planned size is 35,277 standard cells after synthesis at ``N_PHASES`` = 4,
with the 12 SRAM macros beside them. The figure is the synthesized cell count
that sign-off reports for R5 (``synth_cells``), and synthesis's own report
counts 35,289 instances with the macros. It replaces the first estimate of
31,000 cells, which came from the plan's unit estimates. Those estimates were
low. They add up to 29,000 cells at 8 phases, where synthesis gave 45,120
instances with the macros (run S2-8, in the run record "Cell count per unit and
N_PHASES").

``N_PHASES`` was set at the first synthesis of the full design to the value in 4
to 16 that comes nearest 31,000 cells. That value is 4, the lowest that the
requirements accept, and it gives a trigger resolution of 1.82 ns. The ceiling
of 62,000 cells in the limits stays as it is.

RTL freeze
----------

The RTL is frozen at commit ``cf7c67e`` with ``N_PHASES`` = 4. From then on an
RTL change needs a reason from a report, a review or a failing test. The
outline was fixed at the freeze from the frozen netlist at 50% starting
utilization: core 2,249.76 x 1,489.32 um, die 2,269.92 x 1,512.00 um
(3,432,119 um2).

Speed grades
------------

The engine is also built as a 160 MHz grade, with ``clk`` at 6.25 ns in the
functional mode and every other requirement as above. Every cycle of this
document holds in both grades, so a head takes a row every 400 ns instead of
465 ns, and the trigger step at ``N_PHASES`` = 4 is 1.5625 ns. APB stays at
50 MHz and scan shift at 25 MHz. The grade's source adds registers inside the
tracker's error pipeline and the trigger generators that change no value at a
port in any cycle. Its design is described under 160 MHz grade.

Compact derivative
------------------

Rev B's function is also built as the compact derivative ``ete_compact``, at
137.5 MHz in a die of 2,200.00 x 1,120.00 um, a new layout from the RTL. Its
source is the 160 MHz grade's rev B source synthesized at 7.2727 ns, because
rev B's fire path through the ripple difference of the row counts closed at
only +0.231 ns in E1, too thin for a layout 40% denser, and the grade's
``unreleased`` register brings the arrival at the fire registers to about
3 ns. The grade's source matches rev B at every port in every cycle. Every
requirement other than the outline holds as for the release. Its design is
described under Compact derivative.

The derivative carries spare cells and reads its own revision, 0x10, in
``ID[15:8]``. The field is driven by constant cells, one tie-high and one
tie-low for each bit, so that a change of the metal wiring alone can give a
later revision its own code. This is the derivative's only change to rev B's
RTL, and it closes review row BF1 for the derivative. The testbench and the
model of rev B are patched for the expected code alone, and every other cycle
of this document holds as for rev B.

Guard bypass
------------

Revision ``ete_compact_eco1`` is the derivative with a metal-only ECO that
adds the guard bypass, ``CTRL[8]``. It reads 0x11 in ``ID[15:8]``. With the
bit at 0 it behaves as the derivative in every cycle.

The bit is a register of the clk domain. It resets to 0 on ``rst_n``, a
``presetn`` alone leaves it as it is, and it is written and read back like the
other ``CTRL`` bits. A write in access cycle ``a`` shows in cycle ``a + 1``.
While the bit is 1, the rev B guard of every head takes a row's slot as
complete at its hit::

    complete(n) = (slot_complete[r mod 4](n) or guard_bypass(n)) and r < rel(n) + 4
    fire(n)     = hit(n) and complete(n)

The second term is kept, so a hit whose slot still holds an unreleased row
(``hit_count - rel`` of 4 or more) is skipped and sets
``STATUS.underrun[h]`` as in rev B. The last fired row therefore stays within
four rows of ``rel``, and the release rule of the row bank holds unchanged. A
row that fires before it is complete is released only once its row-complete
bit reads 1 and its read window is over.

A row fired before it is complete is sent as the bank holds it at each read,
as in the base revision. A word that the writer has written before its read
is sent, a word not yet written is sent as the slot holds it from an earlier
row (or unknown after power-up), and a word written in the cycle of its read
is returned by the formatter's write bypass as the word being written. The
assertion ``write_read_apart`` is therefore qualified with whether the row
being read was fired under the bypass. A register of the simulation alone,
which synthesis does not build, takes ``CTRL[8]`` at each fire, and the
assertion is checked only for rows fired with the bit at 0. The bit can be
cleared at any time, in mid-row too, and a row fired under the bypass is then
sent on as fired.

Hits, skips and flags behave as in rev B in every other respect, and
``SLOT_STATUS`` shows the row-complete bits whatever the bit's value.

.. include:: floorplan.rst

.. include:: grade_160.rst

.. include:: compact.rst
