Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported the faults that they could
show. A second review of the plan added two cases on the APB bridge. The rev B
plan was reviewed in the same way. Its findings are B1 to B8, and B9 to B12
are points that it left open. A review of release 1.0 found Q1 to Q5 in the
testbench and the documents. The plan of the 160 MHz grade was reviewed
against its budgets at 6.25 ns (G1 to G3, with the thin places T1 and T2),
and the grade's own runs added G4 to G7. Release 1.1.1 drew the testbench's APB
clock from each run's seed, and the runs and sweeps at the new phases added P1
to P4. The plan of the bridge fix of release 1.2 (revisions A1 and B1) was
reviewed in the same way (BF1 to BF7), and its design added BF8 and BF9.
The analysis of the ``random`` failures of row P4 added P5 to P8, and the
runs of the fix's seed lists P9. Release 1.2.1 mended P9, and a probe of
that fix added P10. The plan of the compact derivative was reviewed in the
same way (CD1 and CD2), and so was the plan of its spare cells and the
metal-only ECO ``ete_compact_eco1`` (SM1 to SM5). Six function defects of
release 1.4, found on legal input against the specification, are FD1 to FD6,
and their mends changed the clk reset and the bridge in every build.
Each finding is listed with its fix and the test
or run that covers it. Tests are runs of the top-level testbench
(``+test=NAME``), or of the rev B testbench, which is the same testbench with
the rev B patch applied. Runs are records under ``runs/``.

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
       holds the hit row, not the row four earlier. After a skip the
       following rows fire aligned only where the stream can catch up, at a
       row pitch over 64 cycles or after short rows. At the full rate of one
       row every 64 cycles every later row of the panel is skipped, as the
       specification's rev B section states.
     - ``early_hit`` (the base fires on an incomplete row), ``check-revb``,
       rev B runs ``early_hit+underrun`` (pitches of 128 and 80 cycles, and
       24-cycle short rows) and ``underrun_reset``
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
   * - B1
     - A writer stalled on row 0 completes it in cycle ``w`` after rows 0 to 3
       were hit and skipped, and row 0 is released in ``w + 1``. If the
       release cleared the bit only from ``w + 2`` on, a hit on row 4 in
       ``w + 2`` would find slot 0 complete and send row 0's words. A one-word
       row ``r + 4`` written in the cycle after the release had no stated
       priority against the clear.
     - serious
     - A release in cycle ``n`` advances ``rel`` and clears the bit at the
       edge that ends cycle ``n``, and both show from ``n + 1``. The writer
       cannot write row ``rel + 4`` in the release cycle, so a set and a clear
       of one slot never meet, and the set would win in the RTL and the model.
       Both cases are rows of the interface's table of meeting requests.
     - rev B runs ``early_hit+underrun`` and ``underrun_reset``
   * - B2
     - "Row ``rel`` has been hit" did not say whether a hit in cycle ``n``
       counts in cycle ``n``. If it did, a row could be released in its own
       fire cycle and its slot rewritten while the formatter reads it.
     - serious
     - The rule reads the registered counts, ``hit_count(n) > rel(n)``, so a
       hit counts from the next cycle. A row fired in cycle ``f`` with the
       writer waiting is released in ``f + 65``.
     - rev B runs ``early_hit+underrun`` and ``underrun_reset``
   * - B3
     - The plan assumed that the underrun flags and their enables exist as
       flops in the base.
     - not a fault
     - None. Synthesis keeps every register, and the R5 netlist holds
       ``u_regfile.status[16]`` to ``[19]`` and ``u_regfile.irq_en[16]`` to
       ``[19]``, which already reach the read-back and the interrupt.
     - ``check-revb`` on the routed base
   * - B4
     - The cell estimate rested on the base holding bits 2 to 15 of
       ``hit_count - release_count``, the hit and the release as nets. The
       signature search of R5 finds the hit in every head, but all 14 bits
       only in heads 0 and 2, and no release net in any head.
     - minor
     - The plan states what the search finds. The base folds the abort into
       its release net, and that net is found in every head, so the ECO moves
       its loads to a new release instead of copying the release count's
       logic. E1 adds 140 cells of patch and 40 of repair, 180 against 200.
     - run record of the rev B ECO (E1)
   * - B5
     - A new flop inserted next to the nearest flop of a chain could follow a
       synchronizer's first stage.
     - minor
     - The ECO stage puts a new flop after the nearest scan flop of its own
       unit that is neither a synchronizer stage nor the last flop of its
       chain. The built rev B needs no new flop, so its chains are the base's.
     - ``check-scan`` on the ECO database (E1)
   * - B6
     - The leaf counts, 4 x 86 + 81 = 425, disagree with the 422 hand-built
       leaves.
     - minor
     - The register file has 78 hand-built leaves, and 4 x 86 + 78 = 422. The
       tree builder split one of them into four nets, so its flops sit on 81
       leaf nets, which the tree report counts as leaves.
     - clock tree runs T1 to T4
   * - B7
     - The fire-path argument used a 0.3 ns reserve that the plan did not
       define, and left the rev B paths untimed after the ECO.
     - minor
     - The reserve is the trigger loop budget's 0.3 ns of fire-path slack at
       the base's sign-off, kept for the guard gate. The trigger-loop record
       of both revisions times the tracker update and each head's compare,
       hit, reload and fire paths. Rev B's fire paths start at the row counts
       and keep +0.231 ns at worst.
     - trigger-loop record of both revisions, ``check-loops``
   * - B8
     - "A row is never sent under another row's trigger" is false in the base,
       where a hit on row ``r`` while its slot holds row ``r - 4`` sends that
       row's words, and for a short row, whose tail keeps old words.
     - minor
     - The interface says that the base sends the slot as it is, and that a
       row that rev B fires is complete and sends its own words, followed by
       the old contents after a short row.
     - ``early_hit``, rev B runs ``early_hit+underrun`` and ``underrun_reset``
   * - B9
     - Whether ``r < rel + 4`` wraps at 2^16.
     - ambiguity
     - The guard tests ``hit_count - rel < 4`` on the 16-bit difference, and
       the writer compares on 17 bits. Neither wraps.
     - rev B testbench, every run against the model
   * - B10
     - What becomes of base gates that the ECO leaves without a load.
     - ambiguity
     - They are removed, listed, and named with the reason as exceptions in
       the frozen table. Sign-off reports them as removed cells, outside the
       count of 200.
     - run record of the rev B ECO, sign-off's frozen check
   * - B11
     - What the ECO does with a base register that the rev B netlist lacks,
       and with a patch of more than 200 cells.
     - ambiguity
     - Registers are matched by name, and the ECO stops if the rev B netlist
       lacks a base register, with no match by function instead. A patch of
       more than 200 cells fails the sign-off goal, and the miss is listed.
     - run record of the rev B ECO
   * - B12
     - Whether the formatter's logic changes with the fire term.
     - ambiguity
     - The formatter starts from ``fire_q``, a register, so the fire reaches
       it only through that register's data input, which is a changed
       endpoint, and the formatter does not change.
     - run record of the rev B ECO
   * - Q1
     - No run read a running head's offset table over APB while targets were
       queued, so rev B's control mutant 111 (the queue's second entry loaded
       in every cycle) survived. An APB read changes the register beside the
       table, from which that entry is loaded.
     - minor
     - Run ``table_race`` in both testbenches. APB reads of the running
       heads' tables are timed to meet the generator's reads, with one entry
       queued, with the read word landing while two are queued, and with the
       queue empty after a deliberate close pair. New table values are
       written and read back between panels. A generator read with two
       entries queued cannot occur, since the generator issues a row only
       while fewer than two are queued or in flight.
     - ``table_race``, mutant runs of F1
   * - Q2
     - The rev B testbench had no explicit check of the release rule. With
       the model comparison off, a guard that released a fired row's slot by
       the base rule went unseen.
     - minor
     - ``early_hit+underrun`` reads ``SLOT_STATUS`` through the read window
       of the last fired row. ``make revb-guard-mutants`` runs 18 hand-made
       faults of the guard, the release rule and the flags with the model
       comparison off (``+model_compare=0``).
     - ``early_hit+underrun``, ``revb-guard-mutants`` (F1)
   * - Q3
     - That rev B never takes the formatter's write bypass rested on
       reasoning, and its branch was left uncovered.
     - minor
     - Assertion ``write_read_apart`` in rev B's formatter, active in every
       rev B run. Rev B's coverage excludes the branch with that reason.
     - every rev B run, ``check-revb-bypass-bad`` (F1)
   * - Q4
     - The specification did not say that a skip at the full row rate leaves
       every later row of the panel skipped, that slots are released in row
       order, or which revision the same-word write and read rule applies
       to. The integration notes said that rev B's hand-off views had not
       been built.
     - minor
     - Stated in the specification's rev B section and row bank section, in
       R3 above and in the interface's table of meeting requests. The
       integration notes cite V3.
     - rev B runs against the model; no run sets up a skip at a 64-cycle
       pitch on purpose
   * - Q5
     - Decap cells were left out of the fill on a note that they break rule
       M1.b, which no run had shown.
     - minor
     - R5 refilled with 101,892 decap cells passed DRC with no marker. Decap
       is the first change for the next layout, and the released layouts
       stay as they are.
     - DC1, DC2
   * - G1
     - R5's worst path, ``age_1`` to ``error_2`` in the tracker's error
       pipeline, has +0.812 ns at 7.27 ns, so -0.21 ns at 6.25 ns and
       -0.50 ns on the flow's timer. The plan named no means of closing it,
       and the specification fixes the pipeline's five-cycle latency.
     - serious
     - The grade patch splits the multiply-add over ``error_2`` and
       ``error_3``, which only delayed it: two partial products of the
       velocity and the low and high age bits beside the gated base in stage
       2, their sum in stage 3. The latency and every value of ``error_3``
       stay.
     - H0c (frozen RTL, +0.250 ns on the flow's timer) against H1 to H3; the
       locked testbench against the model on the grade's RTL and netlists;
       equivalence of each grade netlist with its patched RTL
   * - G2
     - E1's fire paths through ``hit_count - release_count`` become -0.79 to
       -0.57 ns at 6.25 ns, and the design-in check timed the fire reserve
       only from the compare registers, so it would pass a base that cannot
       carry rev B.
     - serious
     - The grade's base counts the unreleased rows in a register
       (``unreleased``, assertion ``unreleased_count``). The design-in check
       times the guard input from that register to the fire registers
       against the 0.3 ns reserve, with 0.8 ns for the guard's four gate
       levels.
     - ``check-revb`` on the grade's base; the grade's rev B ECO (row counts
       into the fire registers +2.12 ns or more on the flow's timer, against
       E1's +0.231 ns at 7.27 ns)
   * - G3
     - The release's rev B patch deletes lines that a grade patch must
       change, so it cannot apply to the grade's source, and no base report
       could give the reason for the change that G2 needs.
     - moderate
     - The grade's rev B change is a patch of its own against the grade's
       base source (``grade/revb_rtl.patch``), and E1's figures at 6.25 ns
       are the reason for the base change.
     - ``make grade-revb-sources``; the locked rev B testbench on the grade's
       rev B RTL and netlists (G4)
   * - T1
     - R5's row-bank leads, 0.30 to 0.48 ns with sign-off's parasitics,
       leave head 3's read about 0.05 ns at 6.25 ns, and runs T6a and T6b
       could not raise the leads.
     - thin place
     - The grade aims at 0.6 ns on placement parasitics, inside what the
       feeds from five levels above the leaf reach. Feeds from higher levels
       made every SRAM late (H0a) and were dropped. The routed check holds
       the leads to 0.30 to 0.77 ns.
     - H0 to H0c, H1 to H3, ``check-routed`` on the grade's layouts
   * - T2
     - The offset tables' 1P read is 0.25 ns short without a lead.
     - thin place
     - The tables take the same aim as the row banks. Their inputs keep
       0.34 ns or more at a lead of 0.58 ns (H0), so their window reaches
       past 0.9 ns.
     - H0 to H3 group reports (offset table read +0.377 ns or more from H0b
       on)
   * - G4
     - The locked rev B testbench cannot run ``early_hit+underrun`` at
       6.25 ns on any RTL. Its clear of the underrun flag tries eight hit
       targets 64 cycles apart, 400.128 ns at the applied 6.252 ns, within
       0.128 ns of 20 pclk periods, so every try meets the pclk phase that
       the first missed.
     - serious
     - None in the design. Closed in release 1.1.1 by the testbench of P1:
       the clears aim at hits a pitch apart that meets every pclk phase
       within a bound number of tries.
     - rev B sign-off of the grade HS3 (bench 16 of 16, gatesim 24 of 24),
       ``make revb-phase-runs`` on both rev B builds (W2)
   * - G5
     - In the grade's mutant draw, control mutant 103 (102 in H1's draw)
       survives: ``~ack_sync`` taken out of the bridge's start term. At 6.25 ns the clk side drops
       ``ack`` within three clk cycles of ``req`` falling, before a new APB
       access phase can begin, so the term was taken to matter only after a
       pclk-only reset. In release 1.1.1 every configuration's draw holds
       this mutant, and it still survived the drawn pclk phases and periods
       (F2). The term also matters after a ``rst_n`` pulse that falls while
       the clk side holds a completed access's ``ack``. The clk side keeps
       ``ack`` through its reset and clears it two to three clk cycles after
       ``rst_n`` rises, which can be later than the first pclk edge, so an
       access set up in that cycle meets ``flag_p`` low while the held
       ``ack`` is still in the synchronizer.
     - minor
     - None in the design. ``reset_clk`` sets up that case eight times and
       requires access phases that wait for the held ``ack``, and the
       mutant now fails on the model comparison in every configuration.
     - F3 and HS3 (control mutants 20 of 20 in every configuration); the
       mutant on its own fails ``reset_clk+reset_pclk`` at 7.2727 and
       6.25 ns (run record W1)
   * - G6
     - The SRAM clock feeds were chosen without a fanout bound, and in H2 five
       macros took their feed from one upper tree net, 11 loads against the
       limit of 8.
     - moderate
     - A feed above the leaf is taken only while its driver has room under
       the fanout limit. R5's tree does not change.
     - H2 (electrical fails), H3 (largest clock buffer fanout 8), R5
       rebuilt byte for byte
   * - G7
     - With the ID's revision field a constant, rev B's ECO copied the
       bridge's read multiplexer for bit 8. A copied gate placed 200 um from
       the address decode failed sign-off's clk and pclk crossing by 0.33 ns,
       which the ECO's own timer read at +0.22 ns, and the ECO could not mend
       it within its budget.
     - serious
     - The grade's base holds the revision field in a register, which rev B
       sets to 1, and its repair works the crossings against 6.2 ns.
     - HE3b, HE4, HE5 (182 cells, slack +0.289 ns at sign-off's quick run)
   * - P1
     - pclk was a fixed 20 ns with a fixed offset, nearly commensurate with
       clk at both grades: 11 x 7.272 ns is 79.992 ns against 4 x 20 ns, and
       16 x 6.252 ns is 100.032 ns against 5 x 20 ns. The phase moved by 8 ps
       or 32 ps a repeat, so every crossing of a run met nearly one phase, and
       a search that steps by whole rows stayed on a phase that it had missed
       (G4). ``table_race``'s close pairs, 64 cycles apart, met one phase in
       the same way at 6.25 ns against 24.976 ns and 28.540 ns.
     - serious
     - Each run draws pclk's period (20 to 30 ns) and offset from its test
       name and seed, the workload keeping 20 ns. Searches count a pclk edge
       anywhere in the aimed cycle, since the two clocks never share an edge.
       The clears of ``early_hit+underrun`` aim at hits a pitch apart, and
       ``table_race`` starts each round later by a shift, both chosen so that
       a bound number of steps meets every pclk phase.
     - every configured run on the RTL and both netlists of all four builds
       (F2, HS3), ``make revb-phase-runs`` (W2) and the seed sweeps W1
   * - P2
     - An APB access that waits unperformed across a ``rst_n`` pulse that
       holds no pclk edge never completes. ``flag_p`` is then seen in two
       pclk cycles only, the first and second edges after ``rst_n`` rises, and
       the refuse rule needs three in a row. The clk side, which after its
       reset waits to see ``req`` low, never performs the access, so
       ``pready`` never rises. ``+test=reset_clk+reset_pclk +seed=2`` (pclk
       27.412 ns, offset 1.203 ns) stops so in the ``rst_n`` sweep, whose
       25 ns pulses fit between pclk edges, and a probe of that sweep with
       15 ns pulses stops at every offset tried at 20 ns.
     - serious
     - ``refuse_waiting`` refuses a waiting access at a fixed pclk edge after
       ``rst_n`` falls, now edge 5 in every build (rows BF4, FD4 and FD6).
     - sweep W1 (6 of 30 seeds of ``reset_clk+reset_pclk`` on each build, at
       every clk period swept) and W5 (from random initial values, with the
       leads of row P10: seed 26 too at 6.25 ns, so 7 of 30 there);
       ``reset_pulse``, ``pulse_wait`` and ``reset_clk+reset_pclk`` at those
       seeds, in every configuration
   * - P3
     - Stimulus written for a 20 ns pclk failed at slower ones. Panel leads
       did not cover the longer APB writes (``shifts`` checked too few rows
       at 27.8 ns). Rev B's reads of ``SLOT_STATUS`` fell once only in a
       64-cycle read window at 29.8 ns against 6.25 ns. ``timebase`` raised
       the tracker gains to 1 and 9 while samples 150 cycles old were still
       in flight, which makes the loop unstable, and whether it settled
       again depended on the pclk phase. The four panels of ``reset_clk`` that start
       from one position left rev B's head 3 too little lead at 26.688 ns.
     - moderate
     - Leads grow by the APB time that a slower pclk adds, for each panel
       start that they must cover. The reads of
       ``SLOT_STATUS`` go back to back, six pclk cycles apart. ``timebase``
       lets the old samples drain for 200 cycles before raising the gains.
       No check was changed.
     - seed sweeps W1
   * - P4
     - ``random`` fails at seeds that no configuration runs. With the
       earlier fixed pclk as with the drawn one, the grade's base fails at
       seed 32 (tracker 1.09 billion counts from the stage) and seed 33 (too
       few strobes), and rev B at seed 14 (too few rows taken) at every clk
       period in sign-off's build of the testbench, while the sweep's build
       passes it, so its result hangs on the order of simultaneous events. Rev B at seed 28 and 7.0 ns passes with the fixed pclk and
       fails with the drawn 20.528 ns at every offset tried, on the
       testbench's own count of rows (``head 1 skipped row 2 after 0
       strobes and 0 skips``), with no mismatch against the model before it.
     - minor
     - Analysed in release 1.2: four faults of the testbench, rows P5 to
       P8. None is a fault of the RTL or the model.
     - sweep W1; each seed is a run of every configuration's second run
       list (``-D runs=seeds``)
   * - BF1
     - A field for the fix in ``ID`` does not fit the budget. Every ``ID``
       bit is assigned, and synthesis folds ``ID`` into constants, so a
       changed bit makes the ECO copy its read cone. The grade's rev B trial
       HE3b copied bit 8's cone in 28 cells, more than the fix's 20, and
       failed the ``held_address`` to ``ack_rdata`` crossing by 0.333 ns.
     - serious
     - ``ID`` is not changed. A revision that carries the fix is known from
       its hand-off, as the integration notes say.
     - each ECO's cell count and the crossings in its sign-off (run BX2)
   * - BF2
     - The grade's B1 budget of 20 cells exceeded rev B's 200. HE5 holds
       182 cells against H5, so 20 more make 202.
     - moderate
     - A B1 stays within 200 cells against its base. The release's B1 may
       use 20 cells and the grade's 18.
     - the B1 configurations' ``eco_cells`` goals (run BX2)
   * - BF3
     - Holding ``flag_p`` one edge longer changes released outcomes of new
       accesses. ``reset_clk`` sets up a read of ``ID`` in the first pclk
       cycle after ``rst_n`` and samples it at the third edge after ``rst_n``
       rises. With three stages ``flag_p`` is still 1 there, so the read is
       refused. G5's held-ack case can then no longer occur at 160 MHz, and
       an access in pclk cycle 0 after both resets changes from performed to
       refused.
     - moderate
     - ``flag_p`` keeps its two stages for ``start`` and the refusal of a new
       access. Only the refusal of a waiting access reads the new register.
     - the released configured runs, ``reset_clk`` among them, on A1 and B1
       (run BX2)
   * - BF4
     - A performed access can be refused at the third flag edge. ``flag_p``
       rises at t by the pin, the first pclk edge comes at t + 0.5 ns, and a
       clk edge at t + 1.0 ns, before the reset tree (bounded at 5 ns from
       ``rst_n``) reaches the clk side's request logic, performs a table
       write and sets ``ack``. The second pclk edge captures ``ack``, and
       ``ack_s`` reads 1 at the fourth, so the third edge refuses the access
       while the write lands. The base and rev B have the fault too.
     - moderate
     - A waiting access is refused at a pclk edge late enough for any
       access that the clk side can still perform, now edge 5 in every build
       since the clk reset asserts at clk edges (row FD3; specification,
       Refusal of a waiting access).
     - the derivation in the specification with the refusal-edge check on
       sign-off's parasitics (``make check-reset-spread``), and
       ``reset_pulse`` in every configuration
   * - BF5
     - One patch for every source would not apply. The sources differ in
       context (rev B's and the grade's patches change lines near ``ID`` and
       in the testbench), and make stops at the first hunk that fails, as G3
       found.
     - moderate
     - One bridge patch where the context allows, and a patch per source
       where it does not. The RTL, model and testbench patches each apply to
       all four sources.
     - the make targets of the four configurations from a clean checkout
   * - BF6
     - The released ECO stage cannot place the new register. Its scan rule
       takes a predecessor only from the register's own unit and never a
       synchronizer stage, its clock rule accepts only the leaf of the
       existing stages, and sign-off's frozen check counts an added register
       against the clock tree unless it is listed.
     - minor
     - The fix's ECO stage takes the pclk leaf of a register that the new
       one reads, with a free slot under the fanout limit of 8, and the
       nearest member of that leaf's scan chain that is not a synchronizer
       stage, both by query. The ``[frozen]`` table lists the register with
       the reason.
     - the ECO stage of each configuration and its frozen check (runs BX1,
       BX2)
   * - BF7
     - With the patched model the new run would fail on the base on any
       difference. The base refuses a waiting access one edge earlier than
       the patched model, so the run fails on the base whether or not it
       sees the hang.
     - minor
     - On the base the run goes without the model comparison and must fail
       on the APB bound.
     - the new run's bad case on the base RTL, in CI
   * - BF8
     - A record of the clk reset alone refuses a new access. The plan's
       example of a further stage and a history bit that last four pclk
       edges, read by a rule of four edges in a row, is still 1 at edge 4
       after a pulse that holds no pclk edge. ``flag_p`` falls after edge 2,
       an access set up in the first cycle after it starts at edge 3, and at
       edge 4 its ``req`` is high and ``ack_s`` still 0, so it is refused
       against the released outcome.
     - moderate
     - ``refuse_waiting`` is loaded with ``req`` and ``flag_p`` of the two
       edges before, so only an access that waited while ``flag_p`` was
       seen is refused.
     - ``reset_clk`` and ``reset_pulse`` on A1 and B1 (run BX2)
   * - BF9
     - Registers cleared by ``rst_n`` cannot count the edges inside a pulse.
       The plan's register or count, cleared by ``rst_n`` like the flag's
       stages, holds its reset value for the whole pulse. After a pulse of
       ten pclk periods the refusal then comes four edges after ``rst_n``
       rises instead of at edge 4, so the APB master waits across the whole
       reset.
     - minor
     - ``refuse_waiting`` is reset with ``req`` by the pclk reset. It drives
       no reset, so it needs no ``test_mode`` bypass, and scan reaches it in
       chain 15.
     - the long pulses of ``reset_pulse`` on A1 and B1 (run BX2)
   * - P5
     - ``random`` at seed 32 set encoder samples in every cycle while the
       tracker gains stayed at 1 and 9. With a sample in every cycle the
       position error follows e(n+1) = e(n) - g e(n-5), which is stable
       only for g below 0.285, and a gain of 1 gives g = 0.5, so the loop
       diverged and the tracker ended 1.09 billion counts from the stage.
       The design and the model agreed throughout.
     - minor
     - The testbench sets gains 4 and 12 before the sample interval drops
       to 1 and 1 and 9 after it leaves 1. The specification gives the
       rule for the gains (Encoder tracker). No check was changed.
     - ``random`` seed 32 in every configuration's second run list
   * - P6
     - ``random`` at seed 33 drew four panel starts in its 40 steps, and an
       ``rst_n`` pulse cut two of them, so the run ended with 47 strobes
       against its floor of more than 50. Rev B at seed 14, in sign-off's
       build, ended with the 16 strobes of its prefill for the same reason.
     - minor
     - A seed whose 40 steps leave the run's floors unmet draws further
       steps, up to 80, and the floors are then checked as before.
     - ``random`` seeds 33 and 14 in every configuration's second run list
   * - P7
     - The sweep's build and sign-off's build evaluate the arguments of one
       call in opposite orders, and ``random`` made three draws in one call
       (a panel start's lead, phase and zone shift, and a table entry's
       offset and shift). The two builds therefore ran different stimulus
       for every seed of ``random``, which is why rev B's seed 14 failed in
       one build only. With the same stimulus both builds gave the same
       outputs in every run, so the dependence is in the testbench, not in
       the design.
     - moderate
     - Every draw of ``random`` is a statement of its own, in the order of
       sign-off's build, so sign-off's runs keep their stimulus and the
       sweeps now run the same runs. An output hash of 40 runs agrees
       between the two builds on the base and on rev B.
     - sweep W4
   * - P8
     - A panel start on an active head wrote a smaller ``ROWS`` after the
       start, so the head issued rows against the old ``ROWS``, and the next
       start booked a hit of one of them as its own row (rev B at seed 28,
       7.0 ns, pclk 20.528 ns: ``head 1 skipped row 2 after 0 strobes and 0
       skips``). The design follows the specification, which says that rows
       are issued against ``ROWS`` as it is at the time.
     - minor
     - The testbench writes a smaller ``ROWS`` before the start and a larger
       one after it. Rev B's ``overrun`` panel gets a lead of 330 cycles,
       since its row 1 completes one access later. The specification says
       that a lower ``ROWS`` limits only rows not yet issued.
     - ``random`` seed 28 at 7.0 ns in the release's second run lists
   * - P9
     - ``reset_clk+reset_pclk`` at seeds 12, 16 and 17 of the grade's A1 and
       B1 second run lists fails sign-off's gate runs from random starts
       (``mismatch trig_strobe: dut 1 model 0`` at clk cycle 53,712 for seed
       16, in the ``reset_pclk`` part) and passes from all ones. ``reset_pclk``
       alone with seed 16's drawn pclk (29.504 ns, offset 25.121 ns) at 6.25
       ns fails the same on the RTL with random initial values
       (``+verilator+rand+reset+2``) and on the grade's base H5 without the
       fix, and passes from zero initial values and at 7.2727 ns. So a state
       that no reset sets, in the RTL, the model or the stimulus, reaches a
       trigger at this clock. ``traffic_on_all_heads`` writes zone 0 of each
       offset table only, while its panels of 400 rows with a zone shift of 8
       reach zone 1 at row 256. With the slow pclk the run lasts long enough
       for head 0 to read zone 1, which the SRAM and the model hold at
       different random values, and at equal ones from zero or all ones. A
       probe in a copy of the model flagged that read 200 cycles before the
       mismatch. A fault of the testbench.
     - moderate
     - Release 1.2.1: ``traffic_on_all_heads`` writes every zone that its
       panels reach, and ``table`` every zone of its 8,000-row panels (0 to
       31, where it wrote 0 to 15). The testbench records the zones written
       in the run, and a panel start whose rows, or an active panel's
       remaining rows, can reach an unwritten zone stops the run with its own
       message (``make check-zones-bad`` stops ``reset_pclk`` so on the
       stimulus of release 1.2, in CI). The specification (Offset tables)
       and the integration notes state the rule for software. No check was
       eased and no run dropped.
     - seed sweep W5 from random initial values; ``reset_clk+reset_pclk``
       at seeds 12, 16 and 17 in the second lists of A1 and B1 of both
       grades, and ``reset_pclk`` at those seeds' drawn pclk in the second
       lists of the base, rev B, H5 and HE5, whose full runs stop on P2
       first; each on the RTL and both netlists (``make signoff``)
   * - P10
     - Found by a probe of the P9 fix: ``reset_pclk`` with seed 16's drawn
       pclk (29.504 ns, offset 25.121 ns) at 6.25 ns fails on rev B's RTL
       (release and grade) with ``run exercised too little: strobes during
       pclk resets``, from zero and random initial values. Rev B's guard
       skipped every row of the four heads (1,032 skips, no strobe), because
       ``traffic_on_all_heads``'s lead of 200 cycles left fewer cycles than a
       row's 64 words need after the six APB accesses of each start. Leads
       were given for a 20 ns pclk and grew by a slower pclk's extra periods
       counted in clk cycles, but not by the extra clk cycles that those 40
       pclk periods take at a clk faster than 7.272 ns (18 at 6.25 ns). With
       the testbench of release 1.2 the same run passed its require on head 3
       alone, heads 0 to 2 skipping every row. No check missed a fault; runs
       at the grade's period exercised less than they were written for.
     - moderate
     - ``apb_lead`` adds the clk cycles by which 40 periods of 20 ns exceed
       their 110 cycles at 7.272 ns: 18 at 6.25 ns, 10 at 6.6667 ns, 5 at
       7.0 ns and none at 7.2727 ns, so the release's configured runs keep
       their leads. The run then checks 1,028 rows with no skip. No check
       was changed.
     - seed sweep W5; the second lists of rev B and HE5 (``reset_pclk`` at
       seed 16's pclk)
   * - CD1
     - The slot could not be signed off as first planned. The floorplan
       script set the die to the core plus 10.08 and 11.34 um on each side,
       so a core of 2,179.68 x 1,096.2 um gave a die of 2,199.84 x
       1,118.88 um (2,461,357 um2), which misses a band of 2 um2 around
       2,464,000 um2. A goal on the area alone would pass a die of 1,760 x
       1,400 um as well. The floorplan check required an aspect within 0.005
       of 1.5 and a utilization of 0.495 to 0.65, so it failed the derivative
       (1.964, about 0.70), and its bad case in CI would have failed for the
       wrong reason.
     - serious
     - Goals on ``die_width_um`` and ``die_height_um`` beside the area. The
       floorplan script draws the die at a build's slot, with the core at the
       release's offsets from the south-west corner and the largest size on
       the grid inside. The floorplan check takes its outline and utilization
       targets from each build's settings, and CI requires its bad case to
       fail on the row-bank item alone.
     - sign-off goals of CS2 (die 2,200.00 x 1,120.00 um); the floorplan
       check and its bad case on CF2 and R5 with each build's settings, and
       the release's settings on CF2 (2 failures, which CI's comparison
       rejects); run record "CF0 to CF2: floorplan of the compact derivative"
   * - CD2
     - The plan's loop margins were the base's, not B1's. B1's guard reads
       bits 2 to 15 of ``hit_count - release_count``, a ripple of about
       3.9 ns. E1 closed head 0's fire path (``hit_count[0]`` to
       ``u_regfile.status[8]``, 31 levels) at +0.231 ns at sign-off and
       +0.057 ns on the flow's timer. Synthesized whole at 7.27 ns the path
       already meets on ideal wires, so synthesis has no reason to
       restructure it, and 0.23 ns covers about 300 um of detour at drive 1
       in a layout 40% denser.
     - serious
     - The derivative's source is the 160 MHz grade's B1 RTL, whose
       ``unreleased`` register brings the arrival at the fire registers to
       about 3 ns, and which passes the same locked testbench. Every loop,
       the fire path from the row counts and the SRAM reads are timed at the
       first placement against 0.5 ns on the flow's timer (make
       compact-check-loops-placed, in CI, with a bad case), and every loop
       again at sign-off.
     - loop check at CF2's first placement (fire from the row counts
       +1.470 ns, every loop +0.977 ns or more) and on the routed layout of
       CS2
   * - SM1
     - Spare flops marked dont_touch could not join chains or the tree. The
       plan set dont_touch on every spare at the floorplan stage, but the
       scan stitch after global placement connects every scan flop's scan
       input and output, and the tree builder its clock pin, and neither
       can connect a pin of a dont_touch instance.
     - serious
     - Spare gates and ties get dont_touch when they are created, spare
       flops only once the clock tree is built. Their FIXED places and the
       spare check hold them before that.
     - spare check on SP3's placed and routed databases (150 spare flops on
       ungated clk leaves and in chains), scan shift simulation through
       every chain of CS4 and ES2
   * - SM2
     - The bypass as first planned broke the release rule. ORed into the
       whole ``complete_now``, it fired a hit whose slot still held an
       unreleased row, and the guard's slot-based release then kept that row
       past the specification's release (raster stream stopped after word
       39 of row 0, hits every 64 cycles, ``SLOT_STATUS`` differs at about
       H+300).
     - serious
     - The bit is ORed into the hit slot's completeness term alone, ahead
       of the ``unreleased`` term, so such a hit is skipped and flagged as
       in rev B.
     - ``+test=bypass_held`` on the ECO against the patched model; make
       compact-eco1-sm2-bad (in CI) builds the first planned guard and must
       fail that run on the ``SLOT_STATUS`` read
   * - SM3
     - The assertion ``write_read_apart`` and the coverage exclusion of the
       formatter's write bypass assumed complete rows only. With the bit set
       and the writer stalled on row ``rel``, a resumed stream writes the
       word that the formatter reads in the same cycle.
     - moderate
     - The ECO's RTL patch qualifies the assertion with whether the row
       being read fired under the bypass (row FD5), and the ECO's
       configuration drops the exclusion.
     - ``+test=bypass_meet`` (each word checked) and ``+test=bypass_clear``;
       coverage of the ECO without the exclusion
   * - SM4
     - Clusters beside the guards had no place to go at the floorplan
       stage, because the guards' cells get places only at global placement,
       in spine bands several hundred um wide.
     - moderate
     - The guard and register file clusters are placed after global
       placement at the median placed centre of their target's cells,
       legalized and FIXED before detailed placement.
     - spare check with its bad case (guards 1.0 to 10.6 um and the register
       file 1.2 um from their clusters on SP3's routed database); the ECO's
       fire paths, +1.131 ns or more on the routed loop check of EM4, and
       its setup at sign-off, +0.465 ns (ES2)
   * - SM5
     - New revision codes fail the locked testbench, whose reset task checks
       ``ID[15:8]`` against the model's 0x01 for rev B.
     - moderate
     - The derivative and the ECO run B1's run lists on the testbench and
       model patched for the expected code alone (0x10 and 0x11).
     - B1's configured runs and second run list on the derivative (CS3) and
       the ECO (ES1), on the RTL and both netlists
   * - FD1
     - With ``ROWS`` = 65,535 and one-word rows offered at full rate, the
       writer's 16-bit row wraps from 65,535 to 0 on the held word's row end,
       so the finished panel takes raster words again and writes slot 0 while
       the formatter reads it.
     - serious
     - The writer's row is 17 bits and counts on past ``ROWS``, up to two
       held row ends, and every compare on it is made without wrap.
     - ``+test=long_panel`` (``ROWS`` of 65,535 and 65,534 with one-word rows at full rate), in every configuration
   * - FD2
     - Software wrote a larger ``ROWS`` after the start as specified, and a
       finished panel on that head took the next panel's raster words before
       the new value landed: row 1 of the next panel lost its first words.
     - serious
     - Each head takes ``ROWS`` at the panel start, as ``START`` is taken,
       and software writes it before ``HEAD_CMD.start``. A ``ROWS`` written
       during a panel has no effect on it.
     - ``+test=rows_start`` (the next panel's raster words offered from before the start, ``ROWS`` written before it), in every configuration
   * - FD3
     - ``rst_n`` falling inside the setup or hold window of a clk edge at
       which an offset table is written changed the macro's enable, write
       enable and address between edges, because they are decoded from
       registers that the reset clears at once, so an entry could be left
       holding neither value.
     - serious
     - The clk domain's reset synchronizer asserts at clk edges (a capture
       flop and two stages), so every clk register and every SRAM pin
       changes only at clk edges, and a reset either lets an access complete
       at the second edge or performs none of it. The refusal edge follows
       from it (FD4).
     - ``+test=table_reset`` (a monitor of the table macros' pins across ``rst_n`` falling 1.5 ns into a table write and into a generator read with an APB write waiting), on the RTL; the refusal-edge check on sign-off's parasitics
       (``make check-reset-spread``)
   * - FD4
     - ``flag_p`` rises with ``rst_n`` between pclk edges and fed the start
       and refusal terms of several pclk registers, which could each take
       the old or new value: a transfer could complete with ``pready`` and no
       ``pslverr`` without being performed, or get a second ``pready``.
     - serious
     - ``flag_p`` feeds only ``flag_last``, and every pclk rule reads the
       registered history. A new access seen at edge 1 starts and a waiting
       access is refused at edge 5.
     - ``+test=bridge_reset`` (``rst_n`` falling 1 ps before the pclk edge that ends an access phase's first cycle, and at other phases, with a monitor of the start and refusal terms)
   * - FD5
     - In ``ete_compact_eco1`` the assertion ``write_read_apart`` read the
       bypass bit's present value, so clearing the bit while a row fired
       under the bypass was still read stopped the simulation.
     - moderate
     - The assertion reads whether the row being read fired under the
       bypass, from a register that only simulation builds, so the netlist
       is unchanged. The runs clear the bit in mid-row.
     - ``+test=bypass_clear`` on the ECO (``CTRL[8]`` cleared in mid-row)
   * - FD6
     - The base and rev B kept the bridge's hang on an ``rst_n`` pulse that
       holds no pclk edge (row P2) and its refusal at the third edge (row
       BF4).
     - serious
     - ``refuse_waiting`` is in every build, with the refusal at edge 5
       (FD4). Revisions A1 and B1, which carried it as an ECO, are no
       longer built.
     - ``+test=pulse_wait`` (an offset-table write waiting across a pulse of a few ns between pclk edges) and ``+test=reset_pulse`` in every configuration; ``make check-pulse-bad`` (in CI) must stop with no ``pready``
       when ``refuse_waiting`` is held at 0
