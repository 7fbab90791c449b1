W1 to W3, F2, F3, HS3 and L6: the testbench's APB clock phases
==============================================================

Release 1.1 drove ``pclk`` at a fixed 20 ns with a fixed offset of 3.317 ns.
That period is nearly commensurate with ``clk`` at both grades: 11 x 7.272 ns
is 79.992 ns against 4 x 20 ns, and 16 x 6.252 ns is 100.032 ns against
5 x 20 ns. The clk-to-pclk phase moved by 8 ps (release) or 32 ps (grade) a
repeat, so every crossing within a run met nearly one phase. The rev B run
``early_hit+underrun`` aimed its clears of ``STATUS.underrun`` at hits 64
cycles apart, 400.128 ns at 6.252 ns, and all eight tries met the phase that
the first had missed (review row G4).

The testbench of release 1.1.1 draws ``pclk`` for each run from its test
name and seed. The workload keeps 20 ns, the fastest APB clock, since its
activity gives the power figures. Every other run takes 20 ns in one draw of
four and a period from 20 to 30 ns in 4 ps steps otherwise, with an offset
drawn across a whole period. pclk's edges fall on odd picoseconds and clk's
on even ones, so the two never coincide. ``+pclk_ns`` and ``+pclk_offset_ns``
hold either value, and the run line prints both::

    run early_hit, seed 1, clk period 6.2520 ns, pclk period 22.988 ns, pclk offset 5.087 ns

The configured runs draw these clocks, the same in all four builds since the
draw depends on the test and seed alone:

.. list-table::
   :header-rows: 1

   * - Run
     - pclk period, offset (ns)
   * - ``workload``
     - 20.000, 14.329
   * - ``reset_clk+reset_pclk``
     - 25.632, 5.791
   * - ``disable``
     - 24.568, 6.795
   * - ``early_hit`` (base), ``early_hit+underrun`` (rev B)
     - 20.000, 11.519 and 22.988, 5.087
   * - ``timebase``
     - 29.740, 6.899
   * - ``overrun``, ``shifts`` (base), ``overrun+shifts`` (rev B)
     - 24.436, 6.207 and 27.808, 4.993 and 20.000, 17.695
   * - ``row_length``
     - 27.920, 6.407
   * - ``table``
     - 22.776, 1.429
   * - ``table_race``
     - 24.596, 16.509
   * - ``random`` seeds 1 and 2
     - 28.644, 13.813 and 20.348, 4.597
   * - ``underrun_reset`` (rev B)
     - 24.656, 7.219

Searches for a pclk edge
------------------------

A search now counts a pclk edge anywhere in the clk cycle that it aims at.
The old margin of 0.3 ns on each side left no edge for any cycle where the
periods are commensurate and the edges lie near each other (at 6.6667 ns, 3
clk periods to one pclk period, the edges keep one place in the cycle).

The clears of ``early_hit+underrun`` aim at hits on a panel whose rows are
never written, spaced by a pitch from 64 to 127 cycles. The pitch is the one
after which the fewest hits meet every pclk phase: hit m moves the aimed
cycle by m pitches against the pclk edges, and the first n such shifts
modulo the pclk period must leave no gap longer than one clk period. The
search gets that many tries plus one, for a first hit too near to reach.
``table_race`` starts each round's panels later by a shift chosen the same
way from 1 to 63 cycles, and goes on for up to eight rounds until every case
has been met.

W2 is ``make revb-phase-runs`` and ``make grade-revb-phase-runs``:
``early_hit+underrun`` on each rev B RTL at clk periods of 6.25, 6.6667, 7.0
and 7.2727 ns, with seeds 1 to 8, each once with pclk held at 20 ns and once
drawn. All 64 runs of each build passed. Excerpt of the release's rev B
table (``build/ete_revb/reports/phase_runs.txt``; columns: clk period, seed,
pclk, applied clk, pclk period and offset, pitch and most tries, tries of
each clear, result)::

    6.25    1     held   6.2520 20.000 10.851       68 5    4,3,2,3      pass
    6.25    2     drawn  6.2520 26.824 25.011       67 6    2,3,4,1      pass
    6.6667  1     held   6.6680 20.000 10.851       65 5    2,1,1,1      pass
    7.0     1     held   7.0000 20.000 10.851       79 4    2,1,1,1      pass
    7.2727  1     held   7.2720 20.000 10.851       67 4    2,2,2,1      pass
    7.2727  7     drawn  7.2720 21.396 0.493        102 4   1,1,1,1      pass

The grade's rev B gave the same table line for line. Over the 16 runs at each
clk period the clears needed at most 4 tries (3 at 7.0 ns) against bounds of
5 or 6. With pclk at 20 ns the pitch was 68 cycles at 6.25 ns, 65 at 6.6667
ns (applied as 6.668 ns, so that three clk periods are 20.004 ns), 79 at
7.0 ns and 67 at 7.2727 ns.

The old testbench, run on the same RTL with its fixed clock, stops at
6.25 ns with ``no pclk edge found for a clear in the cycle of a hit`` at clk
cycle 17793 on both rev B builds, and passes at 6.6667, 7.0 and 7.2727 ns.

Sweeps and what they found
--------------------------

W1 ran every configured test of each testbench with seeds 1 to 30 on the
RTL, at the four clk periods for the release's base and rev B (1,320 runs
each) and at 6.25 ns for the grade's (330 runs each), with ``make
bench-sweep``, ``make revb-bench-sweep`` and the grade's. The first sweeps,
run the same way from the working folder while the testbench changed, found
stimulus written for a 20 ns pclk that failed at slower ones (review row
P3), which the testbench now mends without changing a check:

* Panel leads grow by the APB time that a slower pclk adds, 40 of its extra
  periods, since a panel start makes six accesses between the choice of the
  start position and the start (``shifts`` had checked too few rows at
  27.8 ns).
* Rev B's reads of ``SLOT_STATUS`` through the last fired row's read window
  go back to back, six pclk cycles apart, so that two fall in the 64-cycle
  window at 30 ns against 6.25 ns (one did at 29.772 ns).
* ``timebase`` lets the samples that are still 150 cycles old drain for 200
  cycles before it raises the tracker gains to 1 and 9. Against such samples
  the loop is unstable at those gains, and whether it settled depended on the
  pclk phase (seed 15 at 7.0 ns left the tracker oscillating 1.5 million
  counts from the stage).
* ``table_race``'s close pairs, 64 cycles apart, met one pclk phase at
  6.25 ns against 24.976 ns and 28.540 ns, fixed by the round shift above.
* The four panels of ``reset_clk`` that start from one position get the
  APB time of the three later starts in their lead (rev B's head 3 missed
  its strobe at seed 26, pclk 26.688 ns, 6.25 ns).

The final sweeps, on commit ``c422e33``'s testbench, gave:

.. list-table::
   :header-rows: 1

   * - Build
     - Runs passed
     - Runs failed
   * - ``ete``
     - 1,296 of 1,320
     - 24 ``reset_clk+reset_pclk``
   * - ``ete_revb``
     - 1,295 of 1,320
     - 24 ``reset_clk+reset_pclk``, ``random`` seed 28 at 7.0 ns
   * - ``ete_160``
     - 324 of 330
     - 6 ``reset_clk+reset_pclk``
   * - ``ete_160_revb``
     - 324 of 330
     - 6 ``reset_clk+reset_pclk``

What still fails:

* ``reset_clk+reset_pclk`` at seeds 2, 11, 12, 16, 17 and 22 on every build
  and at every clk period, with pclk of 27.412 to 29.504 ns: ``no pready
  within 40 pclk cycles``. This is a
  fault of the design (review row P2). An APB access that waits unperformed
  across a ``rst_n`` pulse that holds no pclk edge never completes. The
  run's sweep of 25 ns pulses across the handshake then fits a pulse between
  two pclk edges. ``flag_p`` is seen in two pclk cycles only, the first and
  second edges after ``rst_n`` rises, and the refuse rule needs three in a
  row, while the clk side, which after its reset waits to see ``req`` low,
  never performs the access. A probe of the same sweep with 15 ns pulses
  hung at every one of ten offsets at 20 ns. It is not mended in this
  release and stands in ``signoff/pending`` for all four builds. The
  configured seed draws 25.632 ns, and its pulses all hold an edge.
* ``random`` at seed 28 on rev B at 7.0 ns, with the drawn 20.528 ns
  (``head 1 skipped row 2 after 0 strobes and 0 skips``, the testbench's own
  count of rows, with no mismatch against the model before it). It passes
  with the old fixed pclk and fails at every offset tried at 20.528 ns. A
  wider sweep of ``random`` on the grade's base, in the working folder,
  found seeds 32 and 33, alike with the old testbench's fixed clock. Rev B's
  seed 14 fails at every clk period in sign-off's build of the testbench,
  with the old fixed clock too, and passes in the sweep's build, so its
  result hangs on the order of simultaneous events (review row P4). Their
  causes were not analysed.

The bridge mutant
-----------------

Control mutant 102 or 103 (``~ack_sync`` taken out of the bridge's start
term) is in every configuration's draw, and it survived the drawn phases in
F2, the first function run of the new testbench (29 of 30 mutants and 19 of
20 control on ``ete``, ``ete_revb`` and ``ete_160``). The term matters after
a ``rst_n`` pulse that falls while the clk side holds a completed access's
``ack``: the clk side keeps ``ack`` through its reset and clears it two to
three clk cycles after ``rst_n`` rises, which can be later than the first
pclk edge. ``reset_clk`` now ends a read, lowers ``rst_n`` 0.3 to 5.2 ns
after its ``pready`` for 25 to 41 ns, sets up a read of ID in the first pclk
cycle after ``rst_n`` rises, and requires access phases that wait for the
held ``ack`` (4 to 7 pclk cycles in the runs tried). With the mutant applied
by hand, ``reset_clk+reset_pclk`` fails at 7.2727 and 6.25 ns on the model
comparison (``dut prdata e7e00004 pready 1, model prdata 00000000``), and
with the reset moved 30 ns later the run fails with ``run exercised too
little: reads after rst_n that waited for a held ack``.

Function checks and sign-off
----------------------------

F3 is ``signoff run signoff/NAME.toml --only function --record`` on ``ete``,
``ete_revb`` and ``ete_160`` with the unchanged layouts R5, E1 and H5, and
HS3 is ``make grade-revb-signoff SIGNOFF_FLAGS=--record`` on HE5
(``final.def`` sha256 ``c30461a3...``).

F2 was the same function run before the new case of ``reset_clk``; it
passed every check, with the bridge mutant surviving as above. F3 ran
after the last mend of the stimulus (the lead of ``reset_clk``'s four panels
that start from one position, which failed on rev B at seed 26 with pclk
26.688 ns). The figures that ``--record`` renews (row interval 64 cycles,
trigger latency 5 cycles, spread 0) did not move, so ``runs/signoff.csv``
is unchanged by F3.

.. list-table:: Function checks before (release 1.1 testbench) and after
   :header-rows: 1

   * - Figure
     - ``ete``
     - ``ete_revb``
     - ``ete_160``
     - ``ete_160_revb``
   * - Runs on the RTL, before
     - 12 pass (F1)
     - 12 pass (F1)
     - 12 pass (HS1)
     - 11 of 12, ``early_hit+underrun`` stops (HS2)
   * - Runs on the RTL, after
     - 12 pass (F3)
     - 12 pass (F3)
     - 12 pass (F3)
     - 12 pass (HS3)
   * - Gate simulation, before and after
     - 24 of 24, 24 of 24
     - 24 of 24, 24 of 24
     - 24 of 24, 24 of 24
     - 22 of 24, 24 of 24
   * - Lines, branches, after
     - 99.8% (487 of 488), 99.1% (221 of 223)
     - 99.8% (487 of 488), 99.1% (219 of 221)
     - 99.8% (499 of 500), 99.1% (231 of 233)
     - 99.8% (499 of 500), 99.1% (229 of 231)
   * - Mutants, all and control, before
     - 29 of 30, 20 of 20 (F1)
     - 29 of 30, 20 of 20 (F1)
     - 29 of 30, 19 of 20 (HS1)
     - not drawn (HS2)
   * - Mutants, all and control, after
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - clk cycles of all runs, before and after
     - 237,465 and 250,124
     - 277,447 and 290,081
     - 240,901 and 271,984
     - 262,815 (to the stop) and 312,544

Coverage is as before, and the branches missed are the same two: the
``ack_sync`` arm of the bridge's count of low ``ack`` cycles, reached only
when a pclk-only reset meets a high ``ack``, and the default arm of the
register file's head-register write decode. The survivor in the ``all`` draw of every
configuration is bit 36 of the phase compare's difference, proved
equivalent by ``make check-compare-mutant`` (and the grade's). The runs are
5% (release) to 13% (grade's base) longer in clk cycles, mostly in
``reset_clk+reset_pclk``, whose sweeps take longer at a slower pclk; the
before figures are ``signoff run --only design,bench`` on a checkout of the
release 1.1 commit ``38c2e01``. Sign-off's own timer gave 1.5 to 1.7 s of
simulation for the release 1.1 testbench and 2.2 to 2.7 s for this one, each
with other runs beside it, far inside the 40 s that the runs may take
together.

HS3 gave ``SIGNOFF PASS ete_160_revb: 30 passed``. Its layout checks gave
what HS2 gave on the same ``final.def``: setup +0.289 ns, hold +0.055 ns,
IR drop 0.133%, frozen items and the ECO budget (182 of 200 cells) pass, DRC
and LVS clean. Power moved from 112.2 to 112.1 mW, because the workload's
pclk now has another offset; ``--record`` wrote it to ``runs/signoff.csv``.
The grade's rev B own checks passed after it, with their bad cases.

::

    PASS  bench        16 of 16 items passed, 87 s
    PASS  coverage     4 of 4 items passed, 281 s
    PASS  gatesim      24 of 24 items passed, 1194 s
    PASS  mutants      2 of 2 items passed, 1941 s
    SIGNOFF PASS ete_160_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=112.11 period_ns=6.25 setup_slack_ns=0.28864 hold_slack_ns=0.055019

L6 then ran ``signoff run signoff/ete_160_revb.toml --release`` on HE5 in the
working folder, beside K4, in 58 minutes. The release bars allow no open
item, and the record check compared HS3's figures::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ete_160_revb: 31 passed; not applicable: rebuilt, levels, faults

W3 ran the hand-made faults of rev B's guard, release rule and flags again
on the new testbench (``make -j 3 revb-guard-mutants``, without the model
comparison): 18 of 18 caught, and no run failed without a fault.

Not checked
-----------

The sweeps ran on the RTL only; the netlists ran the configured runs in
gate simulation. No run drives a ``rst_n`` pulse shorter than one pclk
period during an access that is waiting, since every such run hangs on the
fault above.
