P5: placement at four phases
============================

Runs S1 and S2 found that 4 is the ``N_PHASES`` nearest the planned 31,000
cells. P5 placed the same RTL as P4 (``4df71cab744a``) at 4 phases with the
unchanged flow, in its own build folder (``make BUILD=build/ete_n4
N_PHASES=4``), so that the choice can be made on layout figures. Timing is
taken as in P4.

.. list-table::
   :header-rows: 1

   * - Figure
     - P4, 8 phases
     - P5, 4 phases
   * - Cells after synthesis
     - 45,120
     - 35,289
   * - Scan-inserted cell area
     - 842,125 um2
     - 708,746 um2
   * - Die
     - 2,357.28 x 1,572.48 um
     - 2,269.92 x 1,512.00 um
   * - Setup WNS, TNS
     - +0.715 ns, 0
     - +0.836 ns, 0
   * - Worst trigger reload loop
     - +0.869 ns
     - +1.633 ns
   * - Tracker position loop
     - +4.474 ns
     - +4.564 ns
   * - Spine density
     - 41.4%
     - 39.0%
   * - Phase positions from the tracker, heads 0 to 3
     - 674, 282, 675, 1,384 um
     - 290, 231, 605, 563 um

At 4 phases every trigger generator stays in the spine and the broadcast
distances are within the 650 um of the plan. The worst path moves into the
tracker's error pipeline::

    0.836   33  u_tracker.age_1[1]$_DFF_PP0_/Q -> u_tracker.error_2[39]$_DFF_PP0_/D

The floorplan check passed. The equivalence check and the CI constraint
checks were run on P4 only. The documents keep the P4 figures until
``N_PHASES`` is decided.
