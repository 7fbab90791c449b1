CS1 and CS2: sign-off of the compact derivative
===============================================

Both runs judged CF2 (``make compact-signoff``, six jobs) with
``signoff/ete_compact.toml``, which includes the locked limits of the
derivative: the release's targets with the slot as goals on the die's width,
height and area.

CS1 failed two groups. ``record`` had no row yet. ``parasitics`` found one
net open at every corner::

    FAIL  parasitics   0 of 3 items passed, 341 s
            fail slow_1p08V_125C: 1 of 45387 loaded nets have no or partial parasitics (unrouted or open?): u_head3._0822_

The net, a nand2 driving four gates, was routed with no violation, and the
flow's own extraction joined its five pins. Sign-off's extraction, read from
the DEF, wrote it as two resistor trees, the driver with three loads and
``u_head3._1598_/A`` alone::

    *RES
    1 *163448:Y *34999:10 22.1604
    ...
    5 *163449:A *34999:37 21.5664

The route ECO stage (``flow/route_eco.tcl``) was added after detailed
routing: it lists the nets that the same extraction splits and routes them
again until none is left. On CF2 it routed this one net again in one round,
with no DRC marker, and the finder lists no net on R5's or H5's DEF.

CS2 ran on the result with ``--record``::

    SIGNOFF PASS ete_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - CS2
   * - Goals
     - die 2,200 x 1,120 um, 2,464,000 um2; 64-cycle rows, trigger latency
       5 cycles, spread 0
   * - Slack, worst of both modes and three corners
     - setup +0.567 ns (``slm_data[201]`` output), hold +0.039 ns (fast),
       recovery +1.440 ns
   * - Clocks
     - port skew 0.138 ns against 0.5 ns, clock slew 56 ps
   * - Bench, gate runs
     - B1's 12 configured runs pass on the RTL and both netlists, each
       netlist from three random starts and from ones
   * - Coverage, mutants
     - 99.8% lines, 99.1% branches (rev B's write bypass excluded); 29 of 30
       mutants, 20 of 20 control; the survivor, bit 36 of the phase compare's
       difference, whose sign bit alone is read, is proved equivalent on the
       derivative's trigger generator by ``make
       compact-check-compare-mutant`` (632 of 632 points; K7 read the same)
   * - Equivalence, RTL check
     - 7,248 registers and 327 outputs proved against the synthesized
       netlist
   * - Routing, DRC, LVS
     - 0 opens, shorts and rule violations; 590 KLayout rules with no marker;
       130,304 instances and 45,647 nets compared with no fault
   * - Power, IR
     - 98.53 mW on ``workload`` at the typical corner; 0.084% on VDD and
       0.099% on VSS from the slot's 258 and 215 feed points
   * - Size
     - 33,773 cells, buffers and ties aside (35,857 after synthesis)

The derivative's own checks then passed on CS2's layout, each bad case
failing: the scan shift through 15 clk chains of 477 registers and the pclk
chain of 93, the four-state reset check on the RTL and the netlist
(``ID`` 0xE7E00104), the routed check (SRAM clock lead 0.170 to 0.455 ns in
the re-derived window of -0.48 to 1.46 ns), the loop check (worst fire
+1.024 ns, fire from the row counts +1.024 ns, worst row-bank read
+0.771 ns, flow's extraction) and the refusal edge (latest clk clear
5.640 ns, 12.913 ns against the 20 ns pclk period). B1's second run list of
12 runs passed on the RTL and both netlists (16 bench and 24 gate items).

The SRAM clock lead window was derived again on CS2's netlist and sign-off
parasitics (``make compact-sram-window``)::

    window -0.48 to 1.46 ns at the slow corner
    lower bound: read setup, u_head2.u_bank_hi.u_macro/B_DOUT[27] -> u_head2.u_formatter.capture_word[59]$_DFF_PP0_/D
    upper bound: SRAM input setup, u_regfile.cfg_rows[1]$_DFFE_PP0P_/Q -> u_head0.u_table.u_macro/A_MEN

Each macro's bound is its lead with sign-off's parasitics less its worst read
setup slack, and plus its worst input setup slack, since both move one for
one with the lead. The read data hold bound, the lead plus the worst read
hold slack over the pin's fast-to-slow lead ratio, is 3.47 ns or more. The
release's window was -0.72 to 1.80 ns on R5. The derivative's row-bank reads
keep 0.80 ns or more at the slow corner, and its tables' enables take the
upper bound, where R5's row banks' enables did.

The layout picture is ``doc/ete_compact_layout.png``, and the figures beside
B1's are in ``runs/compact_figures.rst`` (``make compact-figures``).
