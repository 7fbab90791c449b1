EM1 to EM4, ES1 and ES2: the guard bypass as a metal-only ECO
==============================================================

The ECO stage (``flow/eco_compact.tcl``, make rules in ``compact_eco.mk``)
reads the derivative's routed database, finds spares by name nearest each
target, rewires them and routes the touched nets. Each attempt took under
three minutes on 8 threads.

EM1, on SP2, routed the touched nets with the derivative's other wiring
loaded as it was. The router moved neighbouring wires to make way, and the
DEF showed seven untouched nets with other shapes on Metal5 or Via4
(``_2027_``, ``net12851``, ``u_head0.u_target.nominal[25]`` and four more),
which the held layers forbid.

EM2 held every untouched routed net as a special copy of its own shapes,
which the router takes as fixed. Two violations stayed: a short between the
new write enable net and the Metal2 of ``_2027_`` over the spare mux2's
output, and a spacing fault at the and2 of the read path. EM3 held only the
nets with wiring on Via4 and above (2,934 of 46,930) and kept every other net
to Metal1 to Metal4, with the detailed router's top layer at Metal4. The
mux2 output stayed unreachable in three clusters in turn (the stage passes
over a spare that the router could not reach and tries again, at most three
times), each time across the output pin of the buf_4 beside it, so the write
enable became three nand2. EM3 then routed with no violation and no shape
changed on Via4 and above.

ES1 judged EM3 (``make compact-eco1-signoff``, four jobs, ``--record``)
beside CS3. It failed the same two groups as CS3 and one more load::

    FAIL  electrical   11 of 19 items passed, 738 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst spare_75_sdfrbpq_1/Q 436.7 fF (at most 300)
    FAIL  slack        34 of 36 items passed, 739 s
            fail setup/func/slow_1p08V_125C: -0.028101 ns (at least 0), u_bridge.held_address[6]$_DFFE_PP_/Q to u_bridge.ack_rdata[0]$_DFFE_PP_/D

Everything else passed, ``frozen`` (11 items), ``equiv``, ``rtl``, ``bench``
with the five bypass runs, ``gatesim``, ``coverage``, ``mutants``, ``drc``
and ``lvs`` among them. The bypass flop drove the four guards' or2 gates
across about 900 um of wire.

EM4 ran on SP3. The bypass reaches the guards through a spare inv_2 near
their middle. On SP3 the slot-complete term of head 1 crossed a row bank on
Metal5, so moving its loads behind an or2 would have rerouted it off Metal5.
Each guard's term is an o21ai, ``~((A1 | A2) & B1)``, so the bypass enters as
``B1 & ~bypass`` through a spare and2 beside the o21ai, and the term's own
net is not touched. A net that only gains a pin keeps its wiring, and the read
select and reset leaf are chosen among nets with no wiring above Metal4.

EM4 used eleven spares and changed only wiring (``reports/eco_cells.rpt``):

.. list-table:: Spares used in EM4
   :header-rows: 1

   * - Instance
     - Function
     - Target
     - Distance (um)
   * - ``spare_75_sdfrbpq_1``
     - ``guard_bypass`` register
     - CTRL write enable's driver
     - 28.6
   * - ``spare_75_nand2_2``, ``_3``, ``_1``
     - write enable, ``D = write ? wdata[8] : bypass``
     - the register
     - 11.8, 15.5, 18.4
   * - ``spare_37_nand2_1``, ``spare_37_and2_1``
     - read-back into bit 8 of ``u_bridge``'s read gate
     - ``u_bridge._1497_``
     - 123.8, 128.3
   * - ``spare_28_inv_1``
     - ``~bypass`` for the guards
     - the four o21ai's middle
     - 113.3
   * - ``spare_71_and2_1``, ``spare_72_and2_1``, ``spare_28_and2_1``, ``spare_74_and2_1``
     - ``B1 & ~bypass`` of heads 0 to 3
     - each guard's o21ai
     - 36.7, 80.2, 33.6, 38.2

``ID`` bit 8 moved from ``gen_bit[0].u_low`` to ``gen_bit[0].u_high`` beside
it. The router changed 40 nets, the 33 touched ones and seven neighbours, all
on Metal1 to Metal4 and Via1 to Via3. The comparison of the two GDS files
(make compact-eco1-masks) finds seven masks changed and every cell in place::

    cell instances: 128810 before, 128810 after, 0 differ by cell or place
    changed: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4

Via4, Metal5, TopVia1 and TopMetal1 are unchanged, so no held layer had to
change.

ES2 judged EM4 with ``--record``::

    SIGNOFF PASS ete_compact_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=99.529 ... setup_slack_ns=0.4646 hold_slack_ns=0.055267 ... eco_cells=0

``frozen`` passed its 11 items (base layers, placement, clock tree, ports,
pins, pin order, outline and the held layers), ``goals`` found no cell added,
resized or moved, ``equiv`` proved the netlist against the resynthesized
patched RTL and ``rtl`` against the patched RTL.

.. list-table:: Before (CS4, SP3) and after (ES2, EM4)
   :header-rows: 1

   * - Figure
     - Derivative
     - ECO
   * - Setup, func, slow (ns)
     - +0.452
     - +0.465
   * - Setup, shift, slow (ns)
     - +1.464
     - +1.115
   * - Hold, func and shift, fast (ns)
     - +0.055, +0.099
     - +0.055, +0.095
   * - Worst fire path, routed loop check (ns)
     - +1.131 (head 2)
     - +1.131 (head 2)
   * - Fire from the row counts, worst head (ns)
     - +2.093
     - +2.087
   * - Power at the workload
     - 99.52 mW
     - 99.53 mW

The fire loop stays single-cycle with no exception. The loop check times the
fire from the trigger's target and from the row counts, and the path from
the bypass register through the inverter and and2 into the fire registers is
timed by sign-off with every other path. The own checks passed on the ECO's
netlist: scan shift through every chain with the used spare flop in chain 5,
the four-state reset check reading 0x11, and the routed, loop and reset
spread checks. Its second run list passed on the RTL and both netlists.

Not checked: the bypass register's path was not reported on its own, the
assertion ``write_read_apart`` can report a meeting after the bit is cleared
while a row fired under the bypass is still sent (specification, Guard
bypass), and no run clears the bit in that window.
