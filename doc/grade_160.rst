160 MHz grade
-------------

The 160 MHz grade is the same engine with ``clk`` at 6.25 ns in the
functional mode. A head takes a row every 400 ns instead of 465 ns, a row rate
16.4% higher, and the trigger step at ``N_PHASES`` = 4 is 1.5625 ns. APB stays
at 50 MHz and scan shift at 25 MHz. Every other target of the release holds:
the port delays in ns, uncertainties, 5% OCV, corners, outline, pin sides,
macros and their places, power grid, routing layers, IR drop, the cycle
targets, both revisions, and rev B's frozen items and 200-cell budget. The
model, the testbench and rev B's testbench patch are those of the release,
so the grade matches the release cycle for cycle at every port. In release
1.1.1 every run of both grades draws its APB clock from its test and seed, at
20 to 30 ns, so APB stays at 50 MHz at most.

Figures marked with a run name come from the run records. R5 and E1 are the
release's routed base and rev B. H0 to H0c are layouts of the frozen RTL at
6.25 ns, H1 to H5 are layouts of the grade's base, and HE1 to HE5 rev B ECOs
on them. H5 and HE5 are the grade's base and rev B. Slacks of the flow's own timer are marked
as such, and all others are sign-off's.

Source
~~~~~~

The grade's base source is the frozen RTL with the grade patch
(``grade/rtl.patch``) applied in a copy. Its rev B source is the grade's base
source with a rev B patch of its own (``grade/revb_rtl.patch``), because the
release's rev B patch deletes lines that the grade patch changes. make applies
both in ``build/ete_160`` and ``build/ete_160_revb``, so the release's source
and layouts stay as signed off.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Change
     - What it does
     - Reason
   * - Tracker error pipeline
     - ``error_2`` holds the gated base alone, beside two partial products of
       the velocity and the low and high bits of the age (``product_low_2``,
       ``product_high_2``). ``error_3`` adds the three. The five-cycle
       latency and every value of ``error_3`` stay as before.
     - The worst path of R5 at 6.25 ns, -0.21 ns. On the frozen RTL
       synthesized at 6.25 ns it stayed the worst logic path, +0.095 ns on
       the flow's timer with 30 levels (H0b), and +0.250 ns with the grade's
       repair margin (H0c).
   * - Row-count difference
     - ``unreleased`` is a register that counts hits up and releases down and
       clears with ``hit_count`` and ``release_count``. The assertion
       ``unreleased_count`` checks in every cycle that it equals
       ``hit_count - release_count``. ``release_row`` reads it as before.
     - Rev B's guard reads bits 2 to 15 of the difference in the fire term.
       E1's fire paths through the subtraction, +0.231 to +0.450 ns, become
       -0.79 to -0.57 ns at 6.25 ns. The difference only feeds
       ``release_row`` in the base, so no base report shows it.
   * - Release rule
     - ``release_row`` is computed in a module of its own, ``release_rule``
       (instance ``u_release``), kept whole by synthesis.
     - On the first grade base (H1), the rev B ECO added 857 cells against a
       budget of 200. Synthesis had merged the release term into the new
       counter's logic, so the ECO found no base net of the release to move
       and copied the counter's cones instead. With the rule kept whole it
       added 168 (H2).
   * - ID revision register
     - The ID's revision field is held in a register of its own
       (``revision``, 8 flops of the register file), which the base keeps at
       0.
     - Rev B sets the revision to 1. With the field a constant, rev B's ECO
       copied the bridge's read multiplexer for bit 8, which loaded the
       address decode, failed sign-off's clk and pclk crossing by 0.33 ns
       (HE3b) and took the ECO over its budget (HE4). With the register, the
       ECO changes the register's input alone (HE5).

The rev B patch is the release's rev B change, with the guard in place of
``release_rule`` and the revision register taking 1. Its guard reads the
``unreleased`` register, and ``underrun_guard``, ``write_read_apart`` and the
ports are the same as in the release's rev B. The revision register reads 0
in the first cycle after reset and 1 from then on, earlier than any APB read
can complete.

A third change was tried and not kept. The writer held ``release_count + 4``
in a register (``row_limit``) so that the row-bank enables would need no
adder. Synthesis at 6.25 ns built the slot check and the ROWS check as chains
of about 12 cells each, and the enables stayed at 18 to 20 levels with no
gain, because the ROWS check sets their depth. The routed enables keep
0.58 ns or more on the frozen RTL (H0c), so the change had no reason from a
report.

Budgets at 6.25 ns
~~~~~~~~~~~~~~~~~~

R5's and E1's sign-off slacks move by 1.023 ns at 6.25 ns. The flow's timer
read R5's worst path 0.29 ns lower than sign-off, so repair in the flow works
against the lower figure, with a setup margin of 0.2 ns in the grade.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - R5 or E1, 7.27 ns
     - Same logic at 6.25 ns
     - Frozen RTL at 6.25 ns, flow's timer (H0c)
     - Grade base, flow's timer (H5)
   * - Tracker error pipeline
     - +0.812
     - -0.21
     - +0.250
     - +0.463
   * - Tracker position loop
     - +1.175
     - +0.15
     - +0.658
     - +0.677
   * - Worst reload loop
     - +1.193
     - +0.17
     - +0.816
     - +1.061
   * - Worst base fire path
     - +1.535
     - +0.51
     - +0.833
     - +1.383
   * - Rev B fire path through the row-count difference
     - +0.231
     - -0.79
     - no base path
     - +1.412 on rev B (HE5)
   * - Offset-table read
     - +0.778 (ideal clocks)
     - -0.25 without a lead
     - +0.377
     - +0.810
   * - Row-bank read
     - +1.07
     - +0.05
     - +0.182
     - +0.334
   * - Worst output port
     - +1.324
     - +0.30
     - +0.418
     - +0.407

The loops stay single-cycle with no exception. Synthesis at 6.25 ns, the
placement and the repair recover their margin without a register.

The port delays are fixed in ns, so each core port keeps 1.02 ns less inside
the block than at 137.5 MHz.

.. list-table::
   :header-rows: 1

   * - Port group
     - Time inside the block from the mean clock arrival (ns)
   * - West inputs to the first register
     - 3.13
   * - ``rs_ready`` from the clock
     - 2.73
   * - North inputs to the first register
     - 2.43
   * - East outputs from the clock
     - 2.03

The clk and pclk crossing bounds keep 7.2727 ns. They come from the APB
handshake, in which the clk side reads held data two clk cycles after the
synchronized level, 12.5 ns at 160 MHz. A bound scaled to 6.25 ns would fail
E1's worst shift-mode crossing by 0.37 ns. Hold has no period term and is
unchanged.

Power rises with the clock, to about 113 mW by scaling R5's 97.6 mW, and the
static IR drop stays far below the 3% limit. The fill holds decap cells from
the first layout on, as in trial DC2, and the grade's sign-off covers them
with LVS, power and IR.

Error pipeline
~~~~~~~~~~~~~~

The specification and the model fix the tracker's five-cycle latency. In the
release ``error_2`` computes ``base_1 + velocity_1 * age_1`` in one stage,
while ``error_3`` and ``error_4`` only delay it. The grade registers the
velocity term as two partial products, ``velocity_1 * age_1[7:0]`` (44 bits)
and ``velocity_1 * age_1[14:8]`` (40 bits), beside the gated base, and
``error_3`` sums the three. All three registers are zero without an accepted
sample, as ``error_2`` was. In synthesis at 6.25 ns the longest operator of
the pipeline falls from 4.97 ns (the 36 by 15 multiply-add) to 4.50 ns. The
routed pipeline's margin moved with the placement between +0.133 and
+0.463 ns over H1 to H5, against +0.250 ns on the frozen RTL with the same
settings (H0c).

Rev B's guard input
~~~~~~~~~~~~~~~~~~~

The guard fires a hit only when the hit row is complete and no more than three
rows stand unreleased, which it reads from bits 2 to 15 of the row-count
difference. With the difference in a register, the guard's input path is the
zero test of 14 register bits, the slot select and the AND into the fire term,
about four gate levels. In synthesis of the grade's rev B at 6.25 ns, the
latest path from the row counts to the fire registers arrives at 2.72 to
3.14 ns, against 5.91 to 6.40 ns for rev B on the frozen RTL, a gain of more
than 3 ns against the 1.0 ns that the plan asks for. Routed, these paths
keep +1.412 ns or more on the flow's timer (HE5), against E1's +0.231 ns at
7.27 ns. The extra register adds 16 enable loads on each head's hit net,
which the reload loop's figures above include.

The rev B design-in check times this path on the grade's base before the ECO.
The guard's gates do not exist there, so the check takes the latest arrival
at the ``unreleased`` register outputs, adds 0.8 ns for the four gate levels
(about 0.2 ns each at the slow corner with drive-1 cells), and compares it
with the earliest required time at the head's fire registers. It requires the
0.3 ns fire reserve.

SRAM clock lead
~~~~~~~~~~~~~~~

The lead ``d`` is defined as in the release (floorplan and clocking, SRAM
clock offset). On R5's binding paths at 6.25 ns the row banks' window is:

::

    read setup        d >= 5.55 + 0.328 + 0.326 + 0.22 + 0.126 - 6.25 = 0.30 ns
    SRAM input setup  d <= 6.25 - 0.22 - 0.667 - 0.446 - 4.06 - 0.083  = 0.77 ns

The window shrinks from -0.72 to 1.80 ns to 0.30 to 0.77 ns. R5's leads of
0.30 to 0.48 ns would leave head 3's binding read about 0.05 ns. The offset
tables' 1P read is 0.25 ns short without a lead, so they need
``d`` >= 0.25 ns, and their inputs, which come from the table write path and
the ROWS register, keep 0.34 ns or more at a lead of 0.58 ns (H0), so their
window reaches past 0.9 ns. The 2P macro's access sets the grade's ceiling.
Near 6.0 ns the window closes unless the enables are registered nearer the
macro.

Synthesized at 6.25 ns, the enables arrive earlier than R5's. Their routed
slack at leads of up to 0.69 ns is 0.58 ns or more on the flow's timer (H0c,
H1), so the upper bound on the grade's own logic lies near 1.2 ns, and the
read setup alone binds. The routed check keeps the window derived on R5's paths, 0.30 to
0.77 ns, for every SRAM clock pin.

The grade aims at 0.6 ns on placement parasitics, with the release's means: a
clock buffer beside each macro, fed from its leaf net or one of the five tree
levels above, with the size that brings the pins nearest the target. Runs T6a
and T6b showed that these feeds reach about 0.65 ns at placement at the row
banks, so the grade's aim lies inside their reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Aim on placement parasitics
     - Feed
     - Leads at placement
     - Routed leads (flow's extraction)
   * - H0
     - 0.45
     - leaf or five levels above
     - 0.35 to 0.55
     - 0.46 to 0.59
   * - H0a
     - 0.55
     - leaf or twelve levels above
     - -0.86 to -0.02 (late)
     - not routed
   * - H0b
     - 0.5
     - leaf or five levels above
     - 0.44 to 0.56
     - 0.53 to 0.65
   * - H0c, H1 to H5
     - 0.6
     - leaf or five levels above
     - 0.44 to 0.61
     - 0.43 to 0.74

Feeds from higher levels (H0a) left every SRAM later than the mean, because a
feed from an upper net slows the whole subtree below it, and were dropped.
The bank_lo macros reach less lead than the bank_hi macros at the same aim,
so a further raise would need a clock branch toward the banks of their own.

Layout
~~~~~~

The grade uses the release's floorplan, pins, macro places, power grid,
scripts and settings. ``flow/grade_160.tcl`` overrides these settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - Release
     - Grade
     - Reason
   * - SRAM clock lead aim on placement parasitics
     - 0.31 ns
     - 0.6 ns
     - the middle of the grade's window (SRAM clock lead above)
   * - Fill
     - fill cells
     - ``sg13g2_decap_8`` and ``sg13g2_decap_4``, then ``sg13g2_fill_2`` and
       ``sg13g2_fill_1``
     - decap from the first layout on, clean in DC2
   * - Setup margin of the repair
     - 0.05 ns
     - 0.2 ns
     - the headroom that the flow's timer and rev B need at 6.25 ns (H0b to
       H0c)
   * - Bound on the clk and pclk crossings in the repair
     - the SDC's 7.2727 ns
     - 6.2 ns
     - margin on the bridge's read paths for rev B's loads (H4), the SDC and
       sign-off unchanged
   * - Setup margin of the rev B ECO's repair
     - 0.05 ns
     - 0.05 ns
     - buffers bought beyond that count against rev B's budget, and the base
       already carries its own 0.2 ns

The tree stage takes an SRAM's clock feed above its leaf only while that
driver has room under the fanout limit of 8 (H2 to H3). The release's tree is
unchanged by this rule.

The grade's rev B is an ECO on the grade's routed base, built by the
release's ECO scripts. Where the base counts the unreleased rows in a
register, the ECO's register roles read the difference from it, the hit role
leaves that counter on the hit, since rev B counts hits and not fires, and
both roles keep the base's buffer trees. The grade's patch keeps the gates of
rev B's netlist instead of mapping them again for depth, since synthesis
built them at 6.25 ns with the guard's inputs in registers. HE5 adds 182
cells (152 by the patch, 30 repair buffers) against the budget of 200.
