SP1 to SP3, CS3 and CS4: the derivative with spare cells
=========================================================

The derivative was laid out again with 75 spare clusters (doc, Compact
derivative, Spare cells) from its release 1.4 source, which drives
``ID[15:8]`` from tie pairs. Every run used 8 threads, and a layout from
synthesis to the routed reports took about two minutes.

SP1 placed the grid at the macro stage and the guard and register file
clusters after global placement. With three-row clusters in the pin
channels inside the table pairs, global route kept a worst setup slack of
-1.26 to +0.55 ns over five placement densities (0.648 to 0.652), against
+0.46 to +0.64 ns for a layout of the same source without spares, and one of
those runs had 272 failing endpoints at placement. The channels carry the
tables' pin wiring. One-row clusters there gave +0.23 to +0.69 ns, and SP1
kept them. Moving grid columns off the gap between the two row banks, where
six edges overflowed by one track, changed nothing over five seeds, since the
layout without spares overflows there too, and was dropped.

.. list-table:: Without and with spares (flow's timer, SP1)
   :header-rows: 1

   * - Figure
     - No spares, same source
     - SP1
   * - Overflowing gcell edges at global route
     - 3
     - 8, each one track over
   * - Setup and hold after repair at global route (ns)
     - +0.68, +0.05
     - +0.70, +0.06
   * - Placed density, strip A, strip B, spine
     - 56.3%, 56.4%, 57.0%
     - 57.7%, 58.4%, 59.1%
   * - Routed setup, func, and hold, slow and fast (ns)
     - +0.684, +0.062, +0.029
     - +0.583, +0.073, +0.044
   * - Router violations
     - 0
     - 0

SP1's placement repair removed six of the sixteen revision ties, the open
ones, whose dont_touch from synthesis does not reach the layout. SP2 holds
them with dont_touch from global placement on, and its netlist keeps all
sixteen. At SP2's first placement every loop kept 0.695 ns or more (tracker
+1.083 ns, fire +1.125 ns, row-bank read +0.695 ns), and the spare check
passed on the placed and routed databases.

CS3 judged SP2 (``make compact-signoff``, four jobs, ``--record``) and failed
two groups::

    FAIL  electrical   15 of 19 items passed, 429 s
            fail slew/func/slow_1p08V_125C: 21 pins over; worst spare_71_sdfrbpq_1/SCE 3.047 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_head1.u_bank_hi.u_macro/B_DOUT[4] 69.34 fF (at most 64)
    FAIL  slack        34 of 36 items passed, 430 s
            fail setup/func/slow_1p08V_125C: -0.025653 ns (at least 0), u_bridge.held_address[6]$_DFFE_PP_/Q to u_bridge.ack_rdata[0]$_DFFE_PP_/D

The ten flops of the guard and register file clusters join the chains after
global placement, and their scan enables hung on the ``scan_en`` port net
itself: the flow's constraints hold ``scan_en`` by case analysis, so repair
leaves such a net unbuffered (RSZ-9702). The SRAM output and the register
read path from ``held_address`` were within the flow's own limits, which read
the same wires lighter than sign-off does: the read path kept +0.272 ns on
the flow's timer.

SP3 repairs with ``-case_ports`` and a fifth of every slew and load limit in
hand, and repairs the clk and pclk crossings against 6.5 ns instead of
7.2727 ns, as the 160 MHz grade does against 6.2 ns (``flow/compact.tcl``).
The crossing path then keeps +0.569 ns on the flow's timer, and the worst
setup path is a fire path at +0.419 ns.

CS4 judged SP3 with ``--record``::

    SIGNOFF PASS ete_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=35976 ... cell_area_um2=8.4343e+05 ... power_mw=99.519 ... setup_slack_ns=0.45177 hold_slack_ns=0.055261

.. list-table:: Release 1.3's derivative (CS2) and SP3 (CS4), sign-off's figures
   :header-rows: 1

   * - Figure
     - CS2
     - CS4
   * - Starting utilization
     - 70.79%
     - 71.77%
   * - Setup, func and shift, slow (ns)
     - +0.567, +0.606
     - +0.452, +1.464
   * - Hold, func and shift, fast (ns)
     - +0.039, +0.084
     - +0.055, +0.099
   * - Power at the workload
     - 98.53 mW
     - 99.52 mW
   * - Static IR drop
     - 0.099%
     - 0.088%
   * - Overflowing gcell edges at global route
     - 3
     - 2
   * - Router violations
     - 0
     - 0

``make compact-signoff`` also ran the own checks on SP3 (scan shift through
every chain with the 150 spare flops, the four-state reset check reading
0x10, the routed and loop checks, the reset spread and the spare check) with
their bad cases, and B1's second run list on the RTL and both netlists, all
passing. SP3's ``final.def`` is ``1e070426...``. Coverage is 99.80% of lines
and 99.13% of branches, and 30 of 30 mutants are caught, the phase compare's
bit-36 mutant among them by sign-off's own proof.
