G1 to G3: global route capacity
===============================

G1 routed the H2 database, and G2 and G3 the H3 database, with
``flow/global_route.tcl``:
route, repair setup and hold on the routes in an incremental session,
antenna repair with ``sg13g2_antennanp``, then the final count. Only the
capacity kept back on each layer changed. Overflow is counted from the
router's congestion report, which lists each gcell edge over its capacity
and is not written when there is none.

.. list-table::
   :header-rows: 1

   * - Run
     - Metal2, Metal3, Metal4, Metal5
     - Overflow, first route
     - Overflow after the repair
     - Setup, hold WNS after the repair
   * - G1
     - 0.65, 0.5, 0.15, 0.15
     - 4 edges (4 tracks)
     - 4 edges
     - +0.79, +0.07 ns
   * - G2
     - 0.5, 0.4, 0.15, 0.15
     - 0
     - 1 edge (1 track)
     - +0.81, +0.07 ns
   * - G3
     - 0.45, 0.4, 0.1, 0.1
     - 0
     - 0
     - +0.72, +0.07 ns

Every overflow lay in one spot, on Metal2 at the east end of strip B, just
south of row 2 (x = 1,425 to 1,483 um, y = 604 to 634 um), where the
register file's and the bridge's nets run north along the spine's west edge::

    violation type: Vertical congestion
        comment: capacity:18 usage:19 congestion:1
        bbox = (1432.8000, 612.0000) - (1440.0000, 619.2000) on Layer -

The router names the same area as the tightest in all three runs, at 86 to
91% of what detailed routing can fill, and 0% of the die above 100%. G3's
capacities are the flow's. A full global route again after the antenna
repair was also tried on G2: it ended with 1 overflowing edge and 4 antenna
violations, so the flow keeps the incremental route.

Detailed routing of G3 finished in 15 s on 8 threads with no violation left.
