P2: trigger generators held in their spine bands
================================================

Run P1 placed head 1's phase positions in strip A, 903 um from the tracker,
although the floorplan puts each trigger generator in the spine level with
its strip half. P2 repeated P1 with an inclusive region for each head's
``u_trigger`` cells, spanning the spine from its west edge to the core's east
edge over the height of the head's strip half, before global placement.

Result
------

The regions moved the trigger generators where intended, but the placer kept
every other cell out of the four bands as well, so the rest of the logic was
pressed into the strips. Timing got worse on every kind of path.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - Setup WNS
     - +0.313 ns
     - -0.390 ns
   * - Setup TNS
     - 0
     - -41.70 ns (377 endpoints)
   * - Worst trigger reload loop
     - +0.878 ns
     - -0.143 ns (head 1, 51 levels)
   * - Strip A, strip B density
     - 21.1%, 15.0%
     - 56.6%, 55.8%
   * - Spine density
     - 42.4%
     - 31.7%
   * - Phase positions from the tracker, heads 0 to 3
     - 367, 903, 518, 695 um
     - 855, 634, 641, 878 um
   * - Instances
     - 65,549
     - 70,507

The worst P2 path::

    -0.390    9  u_head1.u_table.u_macro/A_DOUT[16] -> u_bridge.ack_rdata[16]$_DFFE_PP_/D

Decision
--------

The regions were removed. Run P3 repeated P1's settings and gave the same
figures as P1 to the last digit, so the flow is repeatable. If the trigger
generators have to be held in the spine later, a region that also admits the
surrounding logic (or a soft guide) is the next thing to try, together with a
check on head 1's distance.
