H1 to H3: hold repair behind the tree
=====================================

The runs repaired setup and then hold at the slow and fast corners in one
session (``flow/cts_repair.tcl``) on the P5 placement, with placement
parasitics. H1 ran on the T4 tree, whose SRAM clock pins hang on upper nets,
and H2 and H3 on the same tree with the SRAM clock buffers that replaced
them.

H1 kept a hold margin of 0.1 ns everywhere, since the SRAM inputs need it,
with the placement stages' list of barred cells. That list bars every
``sg13g2_dl*`` cell, the delay cells with the latches, so the repair padded
with buffers alone::

    [INFO RSZ-0046] Found 872 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4159 hold buffers.

Most of those endpoints were scan paths (``SCD``) that met hold by less than
0.1 ns, and input ports whose first register is clocked after the mean
arrival that the input delays count from. H2 keeps 0.1 ns only at the SRAM
inputs, by a hold uncertainty of 0.15 ns on the SRAM clock pins in the
flow's session (the SDC's 0.05 ns plus 0.1 ns), and 0.05 ns elsewhere. H3
also frees the three delay cells (``sg13g2_dlygate4sd1_1`` to ``sd3_1``)
behind the tree and keeps the latches barred.

.. list-table::
   :header-rows: 1

   * - Figure
     - H1
     - H2
     - H3
   * - Hold margin, SRAM inputs and elsewhere
     - 0.1, 0.1 ns
     - 0.1, 0.05 ns
     - 0.1, 0.05 ns
   * - Delay cells
     - barred
     - barred
     - free
   * - Hold cells after the tree
     - 53 + 4,159
     - 43 + 2,355
     - 16 + 662
   * - Setup WNS after the repair
     - +0.69 ns
     - +0.73 ns
     - +0.76 ns
   * - Hold WNS after the repair
     - +0.09 ns
     - +0.05 ns
     - +0.05 ns

The first count in each cell is the hold padding that the setup repair made.
A trial before H1 on T1's tree, also at 0.1 ns everywhere, gave 37 + 2,953
buffers. The flow keeps H3's settings. The routed run R3 has 533 hold cells,
266 of them in front of SRAM inputs.

Not checked
-----------

These runs timed the functional mode alone. Run R1 found hold misses at the
scan inputs in the shift mode, and the repairs now run on both modes (R2).
