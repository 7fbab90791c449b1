HS1 and HS2: sign-off of the grade
==================================

HS1 is ``make grade-signoff SIGNOFF_FLAGS=--record`` on H5 (``final.def``
sha256 ``1d67b18b...``), and HS2 is ``make grade-revb-signoff
SIGNOFF_FLAGS=--record`` on HE5 (``c30461a3...``), each followed by the
project's own checks and their bad cases. Both ran at once on eight threads
each, and both wrote their figures into ``runs/signoff.csv``.

::

    SIGNOFF PASS ete_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=36130 ... power_mw=112.2 period_ns=6.25 setup_slack_ns=0.37609 hold_slack_ns=0.055016

    OPEN  bench        15 of 16 items passed, 158 s
    OPEN  coverage     1 of 2 items passed, 159 s
    OPEN  mutants      0 of 1 items passed, 378 s
    OPEN  gatesim      22 of 24 items passed, 728 s
    SIGNOFF OPEN ete_160_revb (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record
    figures: ... synth_cells=36055 ... power_mw=112.22 period_ns=6.25 setup_slack_ns=0.28864 hold_slack_ns=0.055019

Rev B's four open checks all stop on the one run of the locked rev B
testbench that cannot find its pclk edge at 6.25 ns (``signoff/pending``,
review row G4). Every other check of rev B passed, the frozen table with the
53 removed base cells and the ECO budget among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - HS1 (base)
     - HS2 (rev B)
   * - Setup slack, func / shift, slow corner
     - +0.376 / +1.843 ns
     - +0.289 / +1.841 ns
   * - Hold slack, func / shift, fast corner
     - +0.055 / +0.094 ns
     - +0.055 / +0.094 ns
   * - Clock skew / port skew
     - 0.201 / 0.092 ns
     - 0.203 / 0.093 ns
   * - Static IR drop, power on the workload
     - 0.133% at 112.2 mW
     - 0.133% at 112.2 mW
   * - Cells after synthesis, placed
     - 36,130, 45,606
     - 36,055, 45,735
   * - ECO cells added, resized, moved, removed
     -
     - 182, 0, 0, 53
   * - Coverage, mutants
     - 99.8% lines, 99.1% branches, 29 of 30, 19 of 20 control
     - not measured (G4)
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The notes that the runs printed and what they leave out:

* drc and lvs: the SRAMs are the kit's black boxes, the extra rules were not
  run, and density was not checked.
* rtl: 71 of 25,148 compare points, the partial-product registers of the
  tracker's error pipeline, rest on 20,000 random cycles rather than a proof.
  Equivalence (eqcheck on the stitched netlist, and sign-off's equiv) passed.
* mutants: the survivors are bit 36 of the phase compare's difference (proved
  equivalent on the trigger generator by ``make grade-check-compare-mutant``)
  and control mutant 103 in the bridge (review row G5).
* power: the activity comes from a run without cell delays, so glitch power
  is left out.

The own checks passed on both, and each bad case failed:

* scan shift through all 16 chains of each routed netlist;
* four-state reset of the RTL and the routed netlist;
* routed SRAM clock lead 0.506 to 0.736 ns at the slow corner, inside the
  grade's window of 0.30 to 0.77 ns (planned 0.6 ns);
* loops: tracker position +0.677 ns (rev B +0.678), compare, hit and reload
  +1.059 ns or more (rev B +1.014), fire +1.383 ns (rev B +0.546);
* rev B design-in on the base: fire reserve +1.383 ns or more, guard input
  from the ``unreleased`` register +4.09 ns or more with 0.8 ns for the guard,
  row-complete registers within 99 um, whitespace and leaf slots in every
  window (head 1's window centred on its nearest anchor register);
* rev B budget: 182 cells against 200, and the bad case of 10 fails.
