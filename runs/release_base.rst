L1 and L2: release bars on both revisions
=========================================

L1 ran ``signoff run signoff/ete.toml --release`` on the routed base R5
(RTL ``cf7c67e``, ``final.def`` of R5 unchanged), with the limits that hold
the frozen die area as a goal (commit ``9226e33``). A release allows no
pending row, counts no extra bench and leaves out the kit's extra DRC rules
at this size. Those rules were run once on the same GDS (run D1).

::

    SIGNOFF PASS ete: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - L1
   * - Setup slack, slow corner (func)
     - +0.812 ns
   * - Hold slack, fast corner (func)
     - +0.039 ns
   * - Clock skew, port skew
     - 0.166 ns, 0.060 ns
   * - Static IR drop, power on the workload
     - 0.069%, 97.6 mW
   * - Die area (goal 3,432,118 to 3,432,120 um2)
     - 3,432,119 um2
   * - Cells after synthesis
     - 35,277
   * - Row interval, trigger latency, latency spread
     - 64, 5, 0 cycles
   * - DRC, LVS
     - 0 markers (main rules), clean

The notes that the run printed and what they leave out:

* drc: the extra rules were not run by the release (see D1), density was not
  checked, and the SRAMs are the kit's black boxes.
* rtl: 43 of 24,680 compare points, all in the tracker's error pipeline, rest
  on 20,000 random cycles rather than a proof.
* mutants: survivor 14 flips bit 36 of a difference whose sign bit alone is
  read, so no test can observe it.
* power: the activity comes from a run without cell delays, so glitch power is
  left out.
* ir: static, with ideal supplies at the assumed TopMetal2 crossings.

The run took 25 minutes on six cores.

L2: release bars on rev B
-------------------------

L2 ran ``signoff run signoff/ete_revb.toml --release`` on E1, after its
figures were recorded, with the same limits as the base, the frozen table and
the ECO's budget goal::

    SIGNOFF PASS ete_revb: 31 passed; not applicable: rebuilt, levels, faults

It passed every check that L1 passed on the base, plus the frozen check
(ports, pins, pin order, outline, clock tree and placement with the 77
removed cells named) and the record check, whose 19 figures lie within 2% of
rev B's recorded ones. Its notes are the base's, and the kit's extra DRC rules
were again left out by the release at this size. The run took 26 minutes on
eight cores.

L3 and L4: release bars on release 1.0.1
----------------------------------------

L3 and L4 ran ``signoff run --release`` on the base and on rev B in the clean
checkout of run K2 (commit ``b1da6f2``), from K2's own layouts, which are R5's
and E1's byte for byte, side by side on seven cores each::

    SIGNOFF PASS ete: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ete_revb: 31 passed; not applicable: rebuilt, levels, faults

The testbench that they ran holds ``table_race``, and rev B's holds the
release-window check and the assertion ``write_read_apart``. Their notes are
those of L1 and L2, with two changes on rev B. Coverage leaves out the two
points of the formatter's write bypass, with the reason that names the
assertion, and the one mutant survivor of each revision is the compare
mutant that ``make check-compare-mutant`` proves equivalent (run F1). The
two runs took 23 minutes together.

L5: release bars on the grade's base
------------------------------------

L5 ran ``signoff run signoff/ete_160.toml --release`` on the grade's base H5
(``final.def`` sha256 ``1d67b18b...``) in the working folder, on four
threads beside K3, and took 96 minutes:

::

    SIGNOFF PASS ete_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are HS1's: setup +0.376 ns, hold +0.055 ns, 112.2 mW, and the
record check passed against them. The release bars were not run on the
grade's rev B. They allow no open item, and its sign-off is open on the
locked rev B testbench's fault (review row G4), so that run could only fail
on those items.

L6: release bars on the grade's rev B
-------------------------------------

L6 ran ``signoff run signoff/ete_160_revb.toml --release`` on the grade's rev
B HE5 (``final.def`` sha256 ``c30461a3...``) in the working folder, after HS3
had signed it off with the testbench of release 1.1.1, on eight threads beside
K4, and took 58 minutes:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ete_160_revb: 31 passed; not applicable: rebuilt, levels, faults

Its figures are HS3's: setup +0.289 ns, hold +0.055 ns, 112.1 mW, 182 ECO
cells, and the lock and record checks passed with the rest (run record
``runs/pclk_phases.rst``).
