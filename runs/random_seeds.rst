Random seeds of review row P4 (runs P4a and W4)
===============================================

The four ``random`` failures that sweep W1 left open (review row P4) are
faults of the testbench. In every failing run the design and the model
agreed on every output in every cycle up to the failure, and both behave as
the specification states. Run P4a analysed each seed in copies of the
sources with three builds of the testbench: plain Verilator without
optimization, the sweeps' build (``sim_bench``) and sign-off's own command
line. The fixes change ``tb/ete_tb.sv`` and ``eco/tb.patch`` and ease no
check.

.. list-table::
   :header-rows: 1

   * - Seed
     - Build and clock
     - Failure
     - Cause
     - Row
   * - 32
     - grade base, every period and build
     - ``tracker position ... is -1093772375 counts from the stage``
     - samples in every cycle at gains 1 and 9, against which the loop is
       unstable
     - P5
   * - 33
     - grade base, every period and build, both revisions
     - ``strobes`` (47, floor above 50)
     - four panel starts in 40 steps, two of them cut by an ``rst_n`` pulse
     - P6
   * - 14
     - rev B, sign-off's build only
     - ``run exercised too little: rows taken`` (16 strobes)
     - the builds draw a call's arguments in opposite orders, and in
       sign-off's order the seed draws too little traffic
     - P7, P6
   * - 28
     - rev B, sweep's build, 7.0 ns, pclk 20.528 ns
     - ``head 1 skipped row 2 after 0 strobes and 0 skips``
     - a smaller ``ROWS`` written after a start, so rows issued under the
       old value are hit in the next panel
     - P8

Seed 32. Step 4 of the mix sets the sample interval to one cycle while
``TRK_GAIN`` stays at 1 and 9. A correction enters the position six cycles
after its sample, so with a sample in every cycle the position error follows
e(n+1) = e(n) - g e(n-5), which is stable only for g below 0.285. A probe of
the model's position against the stage read -1 count at cycle 10,304,
+2,718 at 10,432 and -19,609,414 at 10,560. The bench now sets gains 4 and
12 before the interval drops to one cycle and 1 and 9 after it leaves one.
The specification gives the rule (Encoder tracker).

Seed 33. The mix drew panel starts four times against ten expected, and an
``rst_n`` pulse at step 27 aborted heads 1 and 2 early. A seed whose 40 steps
leave the run's floors unmet now draws further steps, up to 80, and the
floors are checked as before. Seed 33 takes 43 steps and ends with 52
strobes. Seeds 1 and 2 meet the floors at step 40 and draw nothing more.

Seed 14. The dependence is not a race between simultaneous events. Verilator
evaluates a call's arguments from the last to the first, and the sweeps'
build from the first to the last (a four-line module returns 21 for
``pair(next(), next())`` in one and 12 in the other). ``random`` drew three
values in one call of ``start_panel`` and two in ``write_table``, so the
builds ran different stimulus for every seed. Split into statements in
Verilator's order, the sweeps' build reproduced the output hashes of
Verilator's runs of seeds 1, 2 and 28 and failed seed 14 in the same cycle
(27,411). In that order seed 14 draws short leads, rev B skips 78 rows that
are incomplete at their hits, and the run ends with the prefill's 16
strobes. Every draw is now a statement of its own in sign-off's order, so
sign-off's runs keep their stimulus, and the extra steps of seed 33's fix
take seed 14 to 51 steps and 23 strobes. With the same stimulus the two
builds gave the same outputs in every run, so the design shows no
dependence on the order of simultaneous events.

Seed 28. ``start_panel`` wrote ``ROWS`` after the start on an active head.
The new panel of one row issued rows 0 to 2 under the old value of 15 before
the write landed, and the next start booked the hit of row 2 as its own. The
bench now writes a smaller ``ROWS`` before the start. That moves rev B's
``overrun`` panel start by one access, so its row 1 completed after its hit
and the check of two fires 3 cycles apart failed; rev B's patch gives that
panel a lead of 330 cycles, as it already gives head 3's panel in the same
test. The specification now says that a lower ``ROWS`` limits only rows not
yet issued.

Results
-------

.. list-table::
   :header-rows: 1

   * - Runs
     - Before
     - After (P4a)
   * - configured runs, base, grade base and rev B, three builds each
     - pass
     - 108 of 108 pass
   * - configured runs, grade rev B, two builds
     - not run
     - 24 of 24 pass
   * - ``random`` seeds 1, 2, 14, 28, 32, 33 at 6.25, 6.6667, 7.0 and
       7.2727 ns, four builds
     - 32 and 33 fail everywhere, 14 in Verilator's builds, 28 at 7.0 ns in
       the sweeps'
     - 264 of 264 pass
   * - ``random`` seeds 1 to 60, base and rev B at four periods, the grade's
       at 6.25 ns
     - see seed 14
     - 590 of 600 pass; seed 50 fails on all four builds on the bridge fault
       of row P2
   * - output hash of 40 runs, sweeps' build against Verilator's
     - rev B: 30 of 40 differ
     - 40 of 40 equal on the base and on rev B
   * - W4: W1 again, every test with seeds 1 to 30, base and rev B at four
       periods, the grade's at 6.25 ns, plain Verilator
     - W1: 3,239 of 3,300
     - 3,240 of 3,300 pass; the 60 that fail are ``reset_clk+reset_pclk``
       at seeds 2, 11, 12, 16, 17 and 22 on the bridge fault of row P2, as
       in W1

The fix moves the stimulus of the runs whose panel starts lower ``ROWS`` on
an active head: rev B's ``reset_clk+reset_pclk``, ``early_hit+underrun``,
``timebase``, ``overrun+shifts``, ``row_length`` and ``random`` seeds 1 and
2 changed their output hashes, while ``workload``, ``disable``, ``table``,
``table_race`` and ``underrun_reset`` kept theirs. The workload's figures
are unchanged (64, 5 and 0 cycles). Each failing seed is a run of every
configuration's second run list (``-D runs=seeds``), seed 28 also at 7.0 ns
in the release's, since the bench's limit of twelve runs leaves no room in
the first. Seed 50, found beyond the sweep's 30 seeds, hangs on the bridge
fault of row P2; it runs in the second lists of A1 and B1, which mend it.
