T1 to T4: clock tree, rev B leaves and the SRAM clock offset
============================================================

The tree runs were made on the P5 placement (RTL ``db0393e`` at
``N_PHASES`` = 4) with ``flow/cts.tcl`` and ``flow/cts_repair.tcl``, in a
scratch build folder. Figures are the flow's own, from placement parasitics
at the slow corner, before routing.

Rev B leaves
------------

T1 built the tree with leaves of at most 8 sinks and then split every full
leaf in the trigger generators and the register file by a copy of its buffer
on the same parent net. The split kept the sinks' level, but it added a load
to each parent for every leaf it split, and 63 upper buffers of the tree
ended above the fanout limit of 8::

    Pin                                   Limit Fanout  Slack
    clkbuf_8_24__f_clk/X                      8     14     -6 (VIOLATED)

T2 built the leaves of those five units by hand before the tree instead. Each
unit's flops are cut in two along the longer side, again and again, until
every part holds at most 6, and each part gets a ``sg13g2_buf_4`` at its
centre. The tree builder takes these buffers as sinks, but it made 313
copies of them (``CTS-0908``), which left leaves of 1 to 3 flops and about
150 leaves per trigger generator. T3 marks the hand-built leaves
``dont_touch`` before the tree is built, and the tree keeps them as they are.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2
     - T3
   * - Clock buffers over the fanout limit
     - 63 (up to 14)
     - 0
     - 0
   * - Leaves in each trigger generator
     - not counted
     - 142 to 163
     - 86
   * - Largest leaf in the five units
     - 6
     - 6
     - 6
   * - clk latency (tree builder)
     - 2.07 to 2.12 ns
     - 1.95 to 2.03 ns
     - 2.04 to 2.11 ns

T3 has 422 hand-built leaves and 720 leaves from the tree builder, 1,142 in
all, against the 1,110 derived in the floorplan document for 8 phases.

SRAM clock offset
-----------------

The read path of a row bank has about 1.1 ns for wire, logic and skew at the
slow corner, and the SRAM inputs need up to 1.38 ns of hold, while the SRAM
input setup had +1.59 ns at placement. The SRAM clock pins are therefore
taken 0.4 ns ahead of the mean flop arrival, as the floorplan document
derives. T4 moved each SRAM's clock pins up its branch of the tree, one level
at a time, until the arrival came nearest that target. The pins then hung on
long upper nets, and the repair reported their slew over the macro's limit::

    u_head0.u_bank_lo.u_macro/B_CLK         0.38    0.50   -0.12 (VIOLATED)

The flow now gives each macro a buffer of its own beside its clock pins. The
buffer is fed from the macro's leaf net or one of the five levels above it,
with the size (``sg13g2_buf_1`` to ``_8``) that comes closest to the target,
in three passes, since each choice moves the arrivals on the nets that it
joins. Leaf buffers left without a load are removed (12).

.. list-table:: SRAM clock pins ahead of the mean flop arrival, slow corner
   :header-rows: 1

   * - Run
     - Range over the 20 pins
     - Clock slew at the pins
   * - T4, pins moved up the tree
     - 0.27 to 0.49 ns
     - up to 0.50 ns (limit 0.38)
   * - T4 with own buffers, at the tree
     - 0.30 to 0.46 ns
     - within the limit
   * - R3, routed and extracted
     - 0.36 to 0.52 ns
     - within the limit
   * - R4, aimed at 0.31 ns, routed and extracted
     - 0.32 to 0.48 ns
     - within the limit

Routed and extracted, R3's mean flop arrival came 0.11 ns earlier than the
tree stage had estimated, and the SRAM pins 0.18 to 0.23 ns earlier, so
their lead grew by 0.07 to 0.12 ns and three macros lay more than 0.1 ns
from 0.4 ns (head 1's table at 0.52 ns). The cause was not traced. From R4
on the tree stage aims at 0.31 ns, and every pin lands within 0.1 ns of
0.4 ns.

Not checked
-----------

The aim is a correction taken from one routed run. No pass checks the
offset on the routed database; the routed report prints it.
