M1: routed report and rev B design-in check
===========================================

``make check-routed`` and ``make check-revb`` measure the routed database of
run R3 (``build/ete/final.odb``, 4 phases) in the func mode, with propagated
clocks, 5% derates and parasitics extracted from the routed wires with the
platform's rules. The extraction gives one set of RC values, used at both
corners. The scripts are ``checks/routed_report.tcl`` and
``checks/revb_design_in.tcl``, their limits stand in
``checks/measure_settings.tcl``, and the reports are written to
``build/ete/checks/``. Each run takes about 6 seconds on 4 threads. The make
rules never rebuild the database, and a missing database, an empty register
group or a figure that is not a number makes the check fail.

Density
-------

Density is the area of placed cells, fill left out, over the area of the
rows in each region. The regions are those of the placed report, with one
correction. ``floorplan_regions`` takes the spine edge from whichever bank it
meets last, which in both the placed and the routed database of this build is
a lo bank, so its spine starts at x = 712.91 um instead of 1,426.19 um. Its
strips then cover only the lo banks' half, and the spine takes the east half
of both strips. The densities given for P4 and P5 rest on that edge. The
checks take the edge from the hi banks.

.. list-table:: Density per region, corrected edge
   :header-rows: 1

   * - Region
     - Placed (same build)
     - Routed
   * - Strip A, strip B
     - 26.9%, 27.8%
     - 28.7%, 29.7%
   * - Spine
     - 39.3%
     - 41.0%
   * - Strip halves, heads 0 to 3
     - 24.3%, 29.5%, 29.5%, 26.0%
     - 26.0%, 31.4%, 31.7%, 27.7%
   * - Spine bands, heads 0 to 3
     - 48.0%, 45.1%, 49.3%, 22.6%
     - 49.5%, 46.9%, 51.5%, 24.1%

The routed utilization is 0.526 (793,428 um2 of cells and 968,087 um2 of
macros over 3,350,613 um2 of core), and the cells take 34.4% of the rows.

Clocks at the port registers
----------------------------

Latency is the late clock arrival at the register's clock pin, derate
included. Skew is the spread of that latency within the group.

.. list-table:: Latency (min, mean, max) and skew, ns
   :header-rows: 1

   * - Group
     - Flops
     - Slow
     - Skew
     - Fast
     - Skew
   * - West inputs
     - 264
     - 1.697, 1.926, 2.011
     - 0.315
     - 0.740, 0.839, 0.879
     - 0.138
   * - ``rs_ready``
     - 4
     - 1.697, 1.737, 1.771
     - 0.075
     - 0.740, 0.761, 0.783
     - 0.042
   * - East outputs
     - 272
     - 1.682, 1.788, 1.839
     - 0.157
     - 0.741, 0.787, 0.806
     - 0.065
   * - North inputs
     - 49
     - 1.711, 1.720, 1.733
     - 0.022
     - 0.755, 0.760, 0.763
     - 0.008
   * - ``enc_timebase``
     - 16
     - 1.713, 1.717, 1.719
     - 0.006
     - 0.755, 0.757, 0.758
     - 0.003
   * - APB (pclk)
     - 80
     - 0.779, 0.784, 0.791
     - 0.013
     - 0.336, 0.338, 0.341
     - 0.005

The west input registers have the widest spread, 0.315 ns at the slow
corner, and arrive 0.17 ns after the mean of all clk flops on average.

SRAM clock offset
-----------------

The mean late arrival at the 6,999 clk flops is 1.754 ns at the slow corner
and 0.771 ns at the fast corner. The SRAM clock pins arrive 0.362 to
0.524 ns ahead of it at the slow corner, and 0.154 to 0.212 ns at the fast
corner. The check holds the slow offset to the planned 0.4 ns within 0.1 ns,
and it fails on one pin::

    u_head1.u_table.u_macro/A_CLK          1.230   0.524   0.559   0.212
    FAIL  SRAM clock offset 0.362 to 0.524 ns at the slow corner (planned 0.40 within 0.10)

The buffer of each macro is chosen on placement parasitics, and the routed
wires move the head 1 table 0.124 ns past the plan. Choosing again after
global routing (estimate_parasitics -global_routing in the same loop as in
the tree stage) would take the routed wires into account. The lo banks of
heads 1 to 3 sit at the other end, near 0.37 ns.

Rev B design-in
---------------

The fire registers are found by name in the netlist. They are the registers
that the fire term loads: ``fire_q`` (which starts the strobe and the
formatter), ``phase_q`` and ``since_fire`` of each trigger generator, and the
head's overrun flag ``u_regfile.status[8 + h]``. The fire path runs to them
from the compare's registers (``target``, ``phase_position`` and ``armed``).
The row-complete registers (``slot_complete``) must stand within 130 um of
the nearest fire register of their head, because a drive-1 gate pays about
0.75 ps per um of wire at the slow corner and 130 um is then a third of the
0.3 ns reserve. The whitespace window is a 100 um square around the fire and
row-complete registers of each head and around the underrun bits of
``STATUS``. It must hold twice the area of 40 cells of mean size (18.1 um2).

.. list-table:: Rev B figures
   :header-rows: 1

   * - Place
     - Fire path slack
     - Row-complete, farthest
     - Free area in window
     - Free leaf slots, unit (in window)
     - Rev B flops
   * - Head 0
     - +1.689 ns
     - 29 um
     - 4,577 um2
     - 173 (6)
     - 4
   * - Head 1
     - +1.325 ns
     - 120 um
     - 3,848 um2
     - 173 (6)
     - 4
   * - Head 2
     - +1.824 ns
     - 73 um
     - 4,111 um2
     - 173 (6)
     - 4
   * - Head 3
     - +1.358 ns
     - 50 um
     - 4,326 um2
     - 173 (4)
     - 4
   * - Status register
     - 
     - 
     - 3,758 um2
     - 48 (8)
     - 4

Every item passes. The worst fire path ends at the overrun flag for heads 0
to 2 and at ``phase_q`` for head 3. Each trigger generator's flops sit on 86
leaves of at most 6 sinks, and the status register's 20 flops on 18 leaves.
The tree builder has put a further level of buffers under some hand-built
leaves (``clkbuf_0_clknet_revb_421`` and others), but none of them drives
more than 6 sinks.

``STATUS[19:16]`` are kept in the base netlist as ``sg13g2_sdfrbpq_1``
flops. Each resets to 0, holds itself, has no start point outside the
register file and the bridge in the fan-in of its D pin, and reaches
``u_bridge.ack_rdata`` at its own bit. Nothing can set them, so they read 0.

The rev B flops are an estimate, because the rev B RTL does not exist yet.
Each head is taken to add 4, a skip mark per slot, which the row release
needs once a hit can skip its row. The register file is counted at 4,
although the base already holds the 4 underrun flops. Note that most of the
free slots lie away from the guard's place: within the 100 um window there
are only 4 to 8, and head 3 has exactly the 4 it needs. If rev B adds more
flops per head, they will join leaves up to a few hundred um away, or the
hand-built leaves must be cut at fewer sinks near the row-complete registers.

Bad cases
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Case
     - Result
   * - ``check-routed-bad``
     - ``tests/cases/sram_offset_tight.tcl``, offset within 0.01 ns
     - fails on the offset
   * - ``check-loops-bad``
     - ``tests/cases/loop_slack_period.tcl``, a whole period of loop slack
     - fails on all five loops
   * - ``check-revb-bad``
     - ``tests/cases/revb_out_of_reach.tcl``, a reserve of one period,
       0 um to the fire registers, the overrun bits as the underrun bits,
       1,000 cells and 1,000 flops
     - fails on all 22 items, the overrun bits on their set source
       (``u_headN.u_trigger.armed``)

With ``MEASURE_DB`` pointing at a missing file, all three checks fail with
``no database at``. Note that ``check-routed`` fails on the real database
too, on the SRAM offset above, so its bad case only shows the tighter limit
in its report. The shift mode was not measured.
