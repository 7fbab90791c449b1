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

Correction
----------

The placed report that printed the P4 and P5 figures had two faults. Its
regions took the spine's west edge from whichever bank it met last, which is
a lo bank, so the spine started at x = 712.91 um instead of 1,426.19 um and
took the east half of both strips. Its loop slack timed each flop only to
itself, which leaves out the carry from a low bit into a high bit of the
same register. Both were corrected, and run P6 rebuilt the whole flow from
the frozen RTL (``cf7c67e``) with the corrected report. The placement
database of P6 is identical to that of P5, so its figures replace those
printed for P5. The same rebuild routed P6 as run R5, whose ``final.odb`` and
``final.def`` are identical to those of R4.

.. list-table::
   :header-rows: 1

   * - Figure
     - P5, as printed
     - P5, corrected (P6)
   * - Tracker position loop
     - +4.564 ns
     - +1.216 ns (24 levels)
   * - Worst trigger reload loop
     - +1.633 ns (head 2)
     - +1.429 ns (head 3, 28 levels)
   * - Strip A, strip B density
     - not recorded
     - 26.8%, 27.6%
   * - Spine density
     - 39.0%
     - 39.1%

The corrected report also measures the distances from the tracker's position
register instead of its broadcast registers, which gives 238, 283, 630 and
614 um to the phase positions of heads 0 to 3. The P4 figures above came
from the same report and were not measured again. ``N_PHASES`` was set to 4
at RTL freeze, and the floorplan document now gives the P6 and R5 figures.
