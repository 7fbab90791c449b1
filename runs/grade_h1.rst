H1 to H5: the grade's base
==========================

Each run is ``make grade-route`` (or ``grade-layout``) with the grade patch
of its time, the grade's SDC and the settings of H0c (aim 0.6 ns, setup
margin 0.2 ns, decap in the fill). Slacks are the flow's own timer at the
slow corner unless marked as sign-off's.

H1 held the error pipeline split and the ``unreleased`` register. The
pipeline gained 0.43 ns over H0c, and the worst path moved to the phase
positions (+0.340 ns). Sign-off passed every check but the record check,
which had no recorded figures for the grade yet:

::

    SIGNOFF FAIL ete_160 (not signed off): 29 passed; failed: record
    figures: ... power_mw=114.31 period_ns=6.25 setup_slack_ns=0.4101 hold_slack_ns=0.059342

The rev B ECO on H1 then added 857 cells, against a budget of 200.
Synthesis had merged the release term into the new counter's logic, so the
ECO found no net of the release to move, and every bit of ``unreleased`` and
``release_count`` took a copy of its cone (508 base cells left without a
load). The grade patch therefore keeps the release rule in a module of its
own (``release_rule``).

H2 added that module. The ECO on it still added 503 cells. The hit role
moved the counter's ``hit`` input onto rev B's fire, because the counter's
registers change in rev B through the release, and the counter then took
cone copies. With the hit role told to leave ``unreleased`` on the hit, the
ECO added 168 cells and removed 77, the same as the release's E1 removed.
H2's sign-off was stopped at its first failure:

::

    FAIL  electrical   13 of 19 items passed, 249 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_2_clk/X 11 (at most 8)

Five SRAM clock buffers (row banks of all four heads) had taken their feed
from one upper tree net. The tree stage now takes a feed above the leaf only
while its driver has room under the fanout limit. R5's tree does not change
(``10_cts.odb`` of the release rebuilt byte for byte).

H3 is the grade's base with that tree stage. Its largest clock buffer
fanout is 8. Its sign-off was stopped at the routing check, every check
before it passing, when the rev B ECO on it failed sign-off's slack in the
bridge (HE3b, in the rev B record).

H4 repairs the clk and pclk crossings against 6.2 ns instead of 7.2727 ns,
for the repair alone, which left the bridge's read paths +1.54 ns or more on
the flow's timer, where H3's had kept +0.68 ns at sign-off. The ECO on it
still failed its budget (HE4).

H5 holds the ID's revision field in a register of its own (``revision`` in
the register file, 8 flops), so that rev B's patch no longer copies the
bridge's read multiplexer. H5 is the grade's base (``final.def`` sha256
``1d67b18b...``), and HE5 its rev B.

.. list-table::
   :header-rows: 1

   * - Figure
     - H0c (frozen RTL)
     - H1
     - H2
     - H3
     - H4
     - H5
   * - Routed WNS, flow's timer (ns)
     - +0.182
     - +0.340
     - +0.159
     - +0.133
     - +0.231
     - +0.334
   * - Error pipeline (ns)
     - +0.250
     - +0.377
     - +0.159
     - +0.133
     - +0.231
     - +0.463
   * - Worst reload loop (ns)
     - +0.816
     - +0.802
     - +0.872
     - +0.781
     - +0.948
     - +1.061
   * - Tracker position loop (ns)
     - +0.658
     - +0.672
     - +0.939
     - +0.827
     - +0.920
     - +0.677
   * - Worst row-bank read (ns)
     - +0.182
     - +0.384
     - +0.352
     - +0.266
     - +0.244
     - +0.334
   * - Routed SRAM leads (ns)
     - 0.60 to 0.69
     - 0.58 to 0.66
     - 0.55 to 0.66
     - 0.44 to 0.66
     - 0.43 to 0.66
     - 0.51 to 0.74
   * - Cells, fill excluded
     - 44,660
     - 44,720
     - 46,435
     - 46,066
     - 45,840
     - 45,606
   * - Rev B ECO, cells added in all
     -
     - 857 by the patch
     - 503, then 168 by the patch
     - 195 to 252
     - 214 to 228
     - 182

The error pipeline's worst path is a stage-2 partial product in every grade
run (``age_1`` to ``product_low_2`` or ``product_high_2``, 25 to 26 levels).
The split shortens the operator by about 0.5 ns, and the placement moved the
path's margin between +0.133 and +0.463 ns from run to run.
