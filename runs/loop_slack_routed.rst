M1: loop slack on the routed layout
===================================

``make check-loops`` times the routed database of run R3 (``build/ete/final.odb``,
4 phases) at the slow corner, with propagated clocks, 5% derates and
parasitics extracted from the routed wires. It runs
``checks/loop_slack.tcl`` and writes ``build/ete/checks/loops.rpt``. Each
loop must have a slack of at least 0 ns. The check fails when a loop has no
path, a register group matches nothing or a slack does not come out as a
number.

The tracker loop runs from the position register to itself. The trigger loop
of each head runs from its target register through the compare to the
registers that a hit reloads or advances: the target and its shift, the
queue words and count, and ``armed``. The placed report measured each flop
only to itself, which leaves out the carry into the upper bits. The routed
report therefore gives both forms, and the placed database of the same build
was timed in the new form as well (placement parasitics, ideal clocks).

.. list-table:: Slack in ns, slow corner
   :header-rows: 1

   * - Loop
     - Placed, each flop to itself (P5)
     - Placed, whole loop
     - Routed, each flop to itself
     - Routed, whole loop
   * - Tracker position
     - +4.564
     - +1.216
     - +4.683
     - +1.104
   * - Head 0 compare, hit, reload
     - +1.816
     - +1.583
     - +1.656
     - +1.325
   * - Head 1
     - +1.845
     - +1.385
     - +1.912
     - +1.416
   * - Head 2
     - +1.633
     - +1.597
     - +1.466
     - +1.418
   * - Head 3
     - +1.782
     - +1.429
     - +1.448
     - +0.949

The worst routed loop is head 3's, with 27 logic levels::

    head 3 compare, hit, reload   0.949   27  u_head3.u_trigger.target[4]$_DFFE_PP0P_/Q -> u_head3.u_trigger.target[39]$_DFFE_PP0P_/D
    position register to itself   1.104   24  u_tracker.trk_pos[0]$_DFF_PP0_/Q -> u_tracker.trk_pos[47]$_DFF_PP0_/D

Every loop is single-cycle and meets timing with no exception. The whole-loop
figures are the ones that count. The tracker loop has about 1.1 ns in hand,
not the 4.6 ns that the per-flop form showed. Head 3 loses 0.48 ns from
placement to routing. In its routed path the reload fan-out to the target
word runs through five buffer and inverter stages (``fanout10069``, then ``rebuffer4713`` to
``rebuffer10570``) that take 1.3 ns, while the clock skew between launch and
capture costs only 0.06 ns after reconvergence pessimism is removed. That
buffer chain is where head 3's loop can be recovered if it is needed.

The placed figures in the second column come from a script outside the
flow, run once on ``build/ete/9_place_detail.odb``, with the same queries. The
bad case ``tests/cases/loop_slack_period.tcl`` asks every loop for a whole
period of slack, and ``make check-loops-bad`` fails on all five loops, as it
must.
