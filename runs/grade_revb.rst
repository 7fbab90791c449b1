HE1 to HE5: the grade's rev B ECO
=================================

Each run is ``make grade-revb-layout`` on the grade's routed base of its
time: the grade's rev B RTL (``grade/rtl.patch`` then ``grade/revb_rtl.patch``)
is synthesized at 6.25 ns, ``flow/eco_match.py`` finds the patch against the
base's routed netlist, and ``flow/eco_revb.tcl`` applies it, repairs the new
cells and nets, and routes them. The budget counts cells added, resized or
moved (``check-eco-budget``). Slacks are sign-off's (``--only
slack,electrical,frozen``) unless marked as the flow's.

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Change
     - Patch
     - ECO repair
     - Total
     - Result
   * - HE1
     - H1
     - release's scripts
     - 857
     -
     - over budget
     - every ``unreleased`` and ``release_count`` bit took a copy of its cone
   * - HE2a
     - H2
     - release rule kept whole in the base
     - 503
     -
     - over budget
     - the hit role moved the counter's ``hit`` onto rev B's fire
   * - HE2
     - H2
     - hit role leaves ``unreleased`` on the hit
     - 168
     -
     -
     - the patch as intended; H2 failed sign-off's fanout check in its tree
   * - HE3
     - H3
     - ECO repair margins of the grade's base (0.2 ns, 60%)
     - 168
     - 48
     - 216
     - over budget
   * - HE3b
     - H3
     - ECO repair at 0.05 ns and 30%
     - 168
     - 27
     - 195
     - slack fails by 0.333 ns, ``held_address[4]`` to ``ack_rdata[0]``
   * - HE3c
     - H3
     - HE3b with the crossings repaired against 6.6 ns in the ECO
     - 168
     - 84
     - 252
     - over budget, the bridge's base gates out of the ECO's reach
   * - HE4
     - H4
     - base crossings repaired against 6.2 ns
     - 168
     - 46
     - 214
     - over budget; the release path was 0.80 ns short on the flow's timer
       before repair
   * - HE4b
     - H4
     - base buffer trees kept by the hit and release roles
     - 167
     - 61
     - 228
     - over budget; the copy of the ID read was 1.36 ns short on the flow's
       timer before repair
   * - HE5a
     - H5
     - ID revision in a register of its own; repair at 0.05 ns and 30%
     - 164
     - 15
     - 179
     - slack fails by 0.013 ns, ``hit_count[0]`` to ``status[8]``
   * - HE5b
     - H5
     - repair slew margin back to 60%
     - 164
     - 37
     - 201
     - slack +0.378 ns, one cell over budget
   * - HE5
     - H5
     - the patch keeps rev B's gates, no depth remap
     - 152
     - 30
     - 182
     - slack +0.289 ns, hold +0.055 ns, electrical and frozen pass

HE3b showed the cost of the ID revision. The patch copied the bridge's read
multiplexer for bit 8 (28 cells), and one copied gate, placed 200 um from the
address decode that feeds it, added 47 fF to that decode:

::

    fail setup/func/slow_1p08V_125C: -0.33321 ns (at least 0),
         u_bridge.held_address[4]$_DFFE_PP_/Q to u_bridge.ack_rdata[0]$_DFFE_PP_/D;
         8 of 15060 endpoints miss, by 1.386 ns in all

The ECO's own timer read the same path at +0.22 ns, because sign-off's
parasitics give the decode's high-slew nets about 10% more capacitance, and
the ECO may not resize the base's gates within its budget. Raising the base's
crossing margin (H4) did not cure it, since the copy's own wires moved with
the placement. H5 holds the ID's revision field in a register, which rev B
sets to 1, so the patch changes that register's input and leaves the read
multiplexer alone.

HE5a failed a new guard path by 0.013 ns. Two guard gates of drive 1 drove
about 90 fF each across the spine, with 0.9 and 1.2 ns of slew at sign-off,
and the ECO's own timer read the path at +0.383 ns. The release's slew margin
of 60% buffers such wires, so the grade keeps it (HE5b). Mapping the patch
again for depth grew it from 152 to 164 cells and left the worst path after
the patch at -0.34 ns on the flow's timer, against -0.16 ns with rev B's own
gates, so the grade keeps those (HE5).

In HE5 the patch adds 152 cells and removes 53 base cells left without a
load (listed under ``[frozen]`` in ``signoff/ete_160_revb.toml``), and the
repair adds 30 buffers for slew and fanout and resizes 10 of the new cells
for setup. No base cell is resized or moved. The row counts reach the fire
registers with at least +1.412 ns on the flow's timer (``head N row counts
into fire`` in the group report), against E1's +0.231 ns at 7.27 ns, and the
worst fire path from the compare keeps +0.546 ns.
