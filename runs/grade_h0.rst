H0 to H0c: the frozen RTL at 6.25 ns
====================================

Before any grade patch, the frozen RTL (``cf7c67e``) was synthesized and laid
out with the grade's SDC (``clk`` at 6.25 ns) and the release's scripts, to
find which paths the grade must change and how far the SRAM clock lead can be
raised. Each run used ``make grade-route GRADE=build/ete_160_g0 GRADE_PATCHES=``
(or ``build/ete_160_g1``), so the grade patch was left out. Slacks are the
flow's own timer at the slow corner unless marked as sign-off's.

H0 kept the release's settings with an aim of 0.45 ns and decap in the fill.
At placement, with ideal clocks, the row-bank reads were 0.28 ns short and
the error pipeline kept +0.135 ns with 30 levels. Routed, every path met:

::

    setup WNS    0.001 ns   u_head0.u_trigger.arrival_step[1] -> phase_position[189]
    tracker error pipeline   0.121   30  u_tracker.age_1[1] -> u_tracker.error_2[47]
    head 3 row bank read     0.053    2  u_head3.u_bank_lo.u_macro/B_DOUT[8] -> capture_word[8]
    head 3 offset table inputs 0.339 21  u_regfile.cfg_rows[49] -> u_head3.u_table.u_macro/A_WEN

H0a fed each SRAM's clock buffer from up to twelve levels above its leaf
instead of five, aimed at 0.55 ns. Every SRAM clock pin landed later than the
mean flop arrival at placement, by 0.02 to 0.86 ns, because a feed from an
upper tree net loads and slows the whole subtree below it. The run was
stopped after the tree and the change dropped.

H0b aimed at 0.5 ns with the release's five levels. The error pipeline became
the worst path (+0.095 ns), and sign-off's slack and electrical checks passed
on it with the row-bank read and an east output port as the thinnest paths:

::

    PASS  electrical   19 of 19 items passed, 197 s
    PASS  slack        36 of 36 items passed, 198 s
    figures: period_ns=6.25 setup_slack_ns=0.11419 hold_slack_ns=0.045833

    0.1142 u_head1.slm_data[15] -> slm_data[79]
    0.1395 u_head1.u_bank_hi.u_macro -> u_head1.u_formatter.capture_word[58]
    0.1597 u_head3.u_bank_lo.u_macro -> u_head3.u_formatter.capture_word[8]

H0c aimed at 0.6 ns and raised the repair's setup margin from 0.05 to 0.2 ns.
The error pipeline kept +0.250 ns and the row-bank reads +0.182 ns. H1, the
grade's base, uses H0c's settings.

.. list-table::
   :header-rows: 1

   * - Run
     - Aim, feed levels, setup margin
     - Routed WNS (ns)
     - Error pipeline
     - Row-bank read
     - Routed SRAM leads
   * - H0
     - 0.45, 5, 0.05
     - +0.001
     - +0.121
     - +0.053
     - 0.46 to 0.59
   * - H0a
     - 0.55, 12, 0.05
     - not routed
     -
     -
     - -0.86 to -0.02 at placement
   * - H0b
     - 0.5, 5, 0.05
     - +0.095 (sign-off +0.114)
     - +0.095
     - +0.146 (sign-off +0.140)
     - 0.53 to 0.65
   * - H0c
     - 0.6, 5, 0.2
     - +0.182
     - +0.250
     - +0.182
     - 0.60 to 0.69

The row-bank enables kept 0.58 ns or more in every run, so the window's upper
bound on the grade's logic lies near 1.2 ns and the enables needed no change.
The offset-table reads kept +0.377 ns or more from H0b on.
