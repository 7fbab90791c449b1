Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported the faults that they could
show. A second review of the plan added two cases on the APB bridge. Each
finding is listed with its fix and the test or run that covers it. Tests are
runs of the top-level testbench (``+test=NAME``) and runs are records under
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With toggle handshakes, a clk-only reset replays the last held write, a
       pclk-only reset invents an access, and a short ``rst_n`` pulse can be
       missed by the pclk side.
     - serious
     - Four-phase level handshake. After its own reset each side ignores the
       other until it has seen the other's level low. The clk reset state is
       held until the pclk side returns it. A refused access is dropped.
     - ``reset_clk``, ``reset_pclk``
   * - R2
     - A clock gate on a whole head freezes its phase positions, so a head that
       is disabled and enabled again fires late. A head disabled mid-row leaves
       outputs stuck, and a disabled head's offset table cannot be loaded.
     - serious
     - Phase positions, port registers, slot state and the table path run on
       the ungated clock. Gates cover only idle data-path registers. An abort
       clears strobe, valid, data and ready together.
     - ``disable``
   * - R3
     - A guard that holds back the fire also holds back the reload, so a late
       row fires late instead of being skipped, and the row-complete registers
       are removed from the base.
     - serious
     - Hit and fire are separate. A hit always reloads and advances the row
       count. The row-complete registers release slots and feed
       ``SLOT_STATUS`` in the base. The rev B guard also checks that the slot
       holds the hit row, not the row four earlier.
     - ``early_hit`` (the base fires on an incomplete row), ``check-revb``.
       The rev B testbench is not written yet.
   * - R4
     - Block and encoder front end restart their time bases from separate
       reset synchronizers, so ages can be a cycle off and every trigger moves
       by a whole period.
     - serious
     - The block owns the time base and drives it on ``enc_timebase``. The
       front end stamps samples from it.
     - ``timebase``
   * - R5
     - Overrun defined as a fire while a row is still being sent cuts every row
       at the required rate.
     - serious
     - Overrun is a fire less than 64 cycles after the previous fire of the
       head. Only then is the old row cut.
     - ``overrun``
   * - R6
     - With the offset tables in the macro rows, the spine cannot hold the
       tracker, the trigger generators and their registers.
     - serious
     - Offset tables at the spine's ends and a wider spine. The floorplan
       reports density per region and tracker-to-head distances.
     - placement P5 and the routed check ``check-routed`` (run R3)
   * - R7
     - Rev B's new flops cannot join clock-tree leaves that already drive the
       fanout limit of 8.
     - serious
     - Leaves in the trigger generators' and status register's regions drive
       at most 6 sinks in the base.
     - ``check-revb`` on the routed base (run R3)
   * - R8
     - Reading each input word just in time puts two reads in one cycle when
       the shift changes sign between rows 64 cycles apart.
     - minor
     - One fixed read schedule for every shift, from the cycle after the fire,
       with one word of history.
     - ``shifts``
   * - R9
     - The unit estimates add up to 29,000 cells, and choosing ``N_PHASES`` by
       count can change the phase width.
     - minor
     - The estimate is stated. ``N_PHASES`` is set by the first synthesis and
       the phase port is ``clog2(N_PHASES)`` bits.
     - synthesis runs S1 and S2
   * - R10
     - The SRAM input hold figures were misstated.
     - minor
     - The budget gives the ranges from the Liberty tables.
     - hold repair runs H1 and H2, which count the hold cells
   * - R11
     - The cell ceiling of 62,000 was called a relaxed target.
     - not a fault
     - None. It is a ceiling at twice the estimate.
     -
   * - R12
     - The three workload figures were said not to be measurable.
     - not a fault
     - None. Each ``FIGURE`` line of the bench becomes a judged figure.
     - ``workload``
   * - S1
     - A one-sided reset clears the bridge's held data while the other side
       still reads it, so a finishing read returns 0 without ``pslverr``, or a
       write lands with its address half cleared.
     - serious
     - Held address, write flag, write data, read data, response and
       acknowledge have no reset and are not loaded while their own domain is
       in reset.
     - ``reset_clk``, ``reset_pclk``
   * - S2
     - After an ``rst_n`` pulse shorter than a pclk period, the clk side
       performs a write that the pclk side reports as refused.
     - serious
     - After a clk reset the clk side performs nothing until the pclk side has
       returned the reset state and the request has then been seen low.
     - ``reset_clk``
