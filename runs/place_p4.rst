P4: placement of the reworked broadcast
=======================================

The RTL changed after P1. The tracker now broadcasts only ``P`` and ``U``,
and each trigger generator loads every phase position from its arrival
registers in every cycle, so the phase positions are no longer a loop. P4 ran
the unchanged flow from synthesis to detailed placement on RTL
``4df71cab744a`` at ``N_PHASES`` = 8, after the flow had moved to the
platform's technology LEF, the one that sign-off reads. Timing is taken as in
P1: slow corner, functional mode, scan stitched, placement parasitics, 5%
derates, the clock uncertainties and ideal clocks.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P4
   * - Cells after synthesis
     - 58,287
     - 45,120
   * - Flops
     - 8,174
     - 7,867
   * - Scan-inserted cell area
     - 980,181 um2
     - 842,125 um2
   * - Die
     - 2,444.64 x 1,629.18 um
     - 2,357.28 x 1,572.48 um
   * - Setup WNS, TNS
     - +0.313 ns, 0
     - +0.715 ns, 0
   * - Hold WNS (ideal clocks)
     - -0.451 ns
     - -0.424 ns (137 SRAM input pins)
   * - Tracker position loop
     - +5.569 ns
     - +4.474 ns (4 levels)
   * - Trigger reload loop, heads 0 to 3
     - +1.079, +1.163, +0.991, +0.878 ns
     - +1.347, +1.352, +1.333, +0.869 ns
   * - Global placement overflow
     - 0.0992
     - 0.0987
   * - Instances after placement
     - 65,549
     - 51,659

The worst path is a row-bank read::

    0.715    3  u_head1.u_bank_hi.u_macro/B_DOUT[29] -> u_head1.u_formatter.capture_word[61]$_DFF_PN0_/D

The access takes 5.604 ns with the derate, a repair buffer and the
write-read bypass 0.400 ns, the capture setup 0.333 ns and the uncertainty
0.220 ns. The offset-table read-back now lands in a register beside the
table (+0.778 ns), so the P1 path to the bridge is gone.

Densities are 15.3% and 15.4% in strips A and B and 41.4% in the spine. The
trigger generators of heads 0 and 3 sit at the east end of their strip
halves, and head 3's phase positions are 1,384 um from the tracker's
broadcast registers (heads 0 to 2: 674, 282 and 675 um).

Checks
------

``make ci`` passed on this build: no constraint matched nothing, check_setup
found no unconstrained endpoint in either mode, the macros are legal, the
grid reaches every supply pin, and the equivalence tool proved the stitched netlist equal
to the RTL with ``scan_en`` held at 0::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0;
    the golden powers up in whatever state serves; control_rule: off (glitches on clocks and
    resets are not looked for); boxes, compared at their pins alone: 12

The floorplan check passed every item, and its case with head 1's banks in R0
failed as intended. The first CI attempt failed in the shift mode on one
unconstrained endpoint, ``u_bridge.flag_last[0]$_DFF_PP0_/D``, which the
reset pins reach through the reset bypass. The shift constraints now hold
``rst_n`` and ``presetn`` inactive, as the tester does while the chains shift.

Not checked
-----------

No clock tree was built and nothing was routed. Hold, skew, the port budgets
against the mean clock arrival and the static IR drop are therefore still
open.
