T6: a larger SRAM clock lead
============================

The derivation under SRAM clock offset in the floorplan gives a window of
-0.72 to 1.80 ns in which timing can be met, and shows that the SRAM inputs
need no hold padding beyond a lead of 0.9 ns. T6a and T6b tried to build R5's
tree with a lead of 1.0 ns, in a trial build folder, with the rest of the
flow unchanged. Neither was kept, and the committed flow is R5's.

.. list-table::
   :header-rows: 1

   * - Run
     - Change in the tree stage
     - SRAM clock lead
     - Delay cells after hold repair
   * - R5
     - aim 0.31 ns on placement parasitics, feed from the leaf or five levels
       above
     - 0.32 to 0.48 ns routed
     - 366
   * - T6a
     - aim 1.0 ns, same feeds
     - 0.25 to 0.65 ns at placement (target missed by 0.35 to 0.75 ns)
     - 436
   * - T6b
     - aim 1.0 ns, feeds also from tree nets within 300 um whose arrival plus
       0.12 ns of buffer lies nearest the target, the best four
     - 0.35 to 1.22 ns routed
     - 419

In T6a no level above a row bank's leaf arrived early enough. In T6b the
nearby nets took the offset tables of heads 2 and 3 to 1.19 and 1.22 ns
ahead, but the row banks landed between 0.35 and 0.66 ns and the other two
tables at 0.52 and 0.56 ns, and the hold repair placed more delay cells than
R5's rather than fewer. A lead of 0.9 ns at the row banks would need a clock
branch of its own toward the banks, which was not tried. R5 lies inside the
derived window and was kept.
