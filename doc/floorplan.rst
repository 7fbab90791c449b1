Floorplan and clocking
----------------------

The block is a 3:2 rectangle with its long axis west to east. Four rows of
row-bank macros stand along the west part, two strips of logic lie between
them, and a spine east of the rows holds the offset tables, the tracker, the
trigger generators and the south-edge interfaces. Figures marked with a run
name (S2, P4) come from the project's run records. Figures from run P4 rest
on placement with ideal clocks and are estimates until the clock tree is
built.

Outline
~~~~~~~

The core is sized for 50% starting utilization, counted as the
standard-cell area of the scan-inserted netlist plus the macro area, over the
core area. The floorplan script computes the cell area from the synthesized
netlist with every flop taken at the area of its scan twin, because the scan
swap follows the floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Row-bank macro (RM_IHPSG13_2P_256x32_c2_bm_bist)
     - 702.83 x 136.97 um, 8 used
     - kit LEF
   * - Offset-table macro (RM_IHPSG13_1P_256x32_c2_bm_bist)
     - 416.64 x 118.78 um, 4 used
     - kit LEF
   * - Macro area
     - 968,087 um2
     - kit LEF
   * - Scan-inserted cell area
     - 842,125 um2
     - P4
   * - Core area at 50%
     - 3,620,424 um2
     - P4
   * - Core
     - 2,337.12 x 1,549.80 um
     - P4
   * - Die
     - 2,357.28 x 1,572.48 um (aspect 1.4991)
     - P4

The core edges are 10.08 um from the die in x and 11.34 um in y, which puts
them on the 0.48 um site grid and the 3.78 um row grid. The cell area is 36%
above the 620,000 um2 of the unit estimates (run S2 gives the count per
unit), so the outline follows the netlist and is fixed at RTL freeze from the
frozen netlist.

Macro rows and strips
~~~~~~~~~~~~~~~~~~~~~

Each row holds one head's row bank, ``u_bank_lo`` at the core's west edge and
``u_bank_hi`` east of it. The gap between the two is 10.45 um, the 10 um of
the plan rounded up to the site grid. All SRAM signal pins lie on the macro's
bottom edge, so the orientation decides which strip a row serves.

.. list-table::
   :header-rows: 1

   * - Row
     - Head
     - Place (y in um, P4)
     - Orientation
     - Pins face
   * - 0
     - 0
     - 1,424.17 to 1,561.14, north edge
     - R0
     - south, into strip A
   * - 1
     - 1
     - 791.24 to 928.21
     - MX
     - north, into strip A
   * - 2
     - 2
     - 644.27 to 781.24
     - R0
     - south, into strip B
   * - 3
     - 3
     - 11.34 to 148.31, south edge
     - MX
     - north, into strip B

Rows 1 and 2 stand back to back with a 10 um gap, which lies inside their
keep-outs. Each strip is therefore (1,549.80 - 4 x 136.97 - 10) / 2 =
495.96 um tall (P4), against 450 um in the plan. A head's strip half is the
half of its strip next to its own row, and it holds the writer at the west
end and the read capture along the DOUT pins.

Spine
~~~~~

The spine runs the full height east of the rows, from x = 1,426.19 um to the
core's east edge at 2,347.20 um, so it is 921 um wide (P4), against 745 um
in the plan. The offset tables stand along its west side, 10.45 um east of
the rows.

.. list-table::
   :header-rows: 1

   * - Table
     - Place
     - Orientation
   * - Head 0
     - north edge
     - R0
   * - Head 1
     - below head 0's table, with a 40 um pin channel between them
     - R0
   * - Head 2
     - above head 3's table, with a 40 um pin channel between them
     - MX
   * - Head 3
     - south edge
     - MX

Each pair leaves a channel for the pins of the table that faces the other's
back. The open part of the spine starts 5 um east of the tables, at
x = 1,858.28 um, and is 489 um wide (P4).

Keep-outs
~~~~~~~~~

Every macro has a hard placement blockage that covers it and a 5 um margin,
clipped to the core. The gap inside a row and the gap between rows 1 and 2
are therefore blocked completely. The table channels are left open for
cells. Rows under the blockages are removed before the power grid, so the
rails stop at the keep-outs.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span (P4)
   * - ``rs_valid[h]``, ``rs_row_end[h]``, ``rs_data[64h+63:64h]``, ``rs_ready[h]``
     - west
     - head h's strip half
   * - ``slm_valid[h]``, ``slm_data[64h+63:64h]``, ``trig_strobe[h]``, ``trig_phase`` of head h
     - east
     - head h's strip half
   * - ``enc_*``
     - north
     - open part of the spine, x = 1,858.28 to 2,347.20 um
   * - APB, ``irq``, scan, clocks, resets, ``test_mode``, ``scan_en``
     - south
     - open part of the spine, x = 1,858.28 to 2,347.20 um

West and east pins are on Metal3, north and south pins on Metal4.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Joins
   * - Metal1 rails
     - east-west
     - 0.44 um
     - 3.78 um (rows)
     - TopMetal1
   * - Metal5 straps, VDD and VSS pairs
     - east-west
     - 1.6 um
     - 30.24 um
     - TopMetal1, SRAM Metal4 pins
   * - TopMetal1 straps, VDD and VSS pairs
     - north-south
     - 2.2 um, 4.4 um apart
     - 50.4 um
     - block pins

The Metal5 straps cross the macros and join their VDD!, VDDARRAY! and VSS!
pins, which run north-south on Metal4. VDDARRAY! is joined to VDD. Each Metal5
strap lies midway between two rails, because a strap over a rail of the other
net would block that rail's via stack to TopMetal1 along the whole row.
Nothing is drawn on TopMetal2.

The chip feeds the block where its TopMetal2 straps cross the block's
TopMetal1 straps. For the IR-drop check the TopMetal2 straps are taken as
east-west straps at a 100 um pitch, VDD and VSS alternating, so each net has
a strap every 200 um. Over the 1,549.80 um core height that gives 7 or 8
straps per net, and with 46 TopMetal1 straps per net (P4) the grid has about
350 feed points per net. These points are the configuration's power
sources. The static drop has not been analysed yet.

Clocks
~~~~~~

One tree serves every clk register, clock gate and SRAM clock pin, from the
clk pin on the south edge in the open part of the spine. pclk has its own
small tree for the 92 flops of the bridge's pclk side.

.. list-table:: clk sinks (P4)
   :header-rows: 1

   * - Sinks
     - Count
   * - Flops on the ungated clock
     - 4,983
   * - Flops behind the formatters' gates
     - 1,632 (408 a head)
   * - Flops behind the target generators' gates
     - 640 (160 a head)
   * - Flops behind the writers' gates
     - 520 (130 a head)
   * - SRAM clock pins
     - 20 (two on each row-bank macro, one on each table)
   * - Clock gates
     - 12

Leaf buffers drive at most 8 sinks, the fanout limit of the kit's Liberty. In
the trigger generators' regions (708 flops each in P4) and around the status
register in the register file (464 flops in P4), leaves drive at most 6, so
that the rev B flops can join existing leaves. The tree therefore needs at
least (7,775 - 4 x 708 - 464) / 8 + (4 x 708 + 464) / 6 = 1,110 leaf buffers.

The SRAM clock pins are taken 0.4 ns ahead of the mean arrival at the
registers, within 0.1 ns. The offset trades SRAM input setup, which has
margin, for the read path and the SRAM input hold, which have little. In P4
it moves the worst read path from +0.72 to +1.12 ns, the worst SRAM input
hold from -0.42 to -0.02 ns and the worst SRAM input setup from +1.59 to
+1.19 ns.

SRAM read budget
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ns
     - Source
   * - Period
     - 7.273
     -
   * - Access, B_CLK to B_DOUT, 0.35 ns clock slew, 10 fF
     - 5.39
     - slow Liberty of the 2P macro
   * - Access with the 5% late derate
     - 5.66
     -
   * - Capture flop setup (``sg13g2_sdfrbpq_1``)
     - 0.33
     - P4
   * - Setup uncertainty
     - 0.22
     -
   * - Left for the DOUT wire, logic and clock skew
     - 1.06
     -

The access time ranges from 5.25 to 5.57 ns over the Liberty table. In the
worst read of P4 the access took 5.60 ns with the derate and the placed load,
and a repair buffer and the write-read bypass 0.40 ns, which left +0.72 ns
with ideal clocks. The bypass therefore has to stay one gate deep, the
capture registers must stand at the DOUT pins, and the clock skew between an
SRAM and its capture registers must stay well under 0.7 ns.

SRAM input hold
~~~~~~~~~~~~~~~

The hold requirement at the SRAM inputs rises with the SRAM clock slew and
falls with the data slew. Over the Liberty tables it is:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``A_ADDR``, ``B_ADDR``
     - -0.17 to 1.38
     - -0.14 to 0.64
   * - ``A_DIN``
     - 0.45 to 1.20
     - 0.08 to 0.46
   * - ``A_WEN``, ``B_REN``
     - -0.17 to 0.94
     - -0.14 to 0.49

With ideal clocks, 137 SRAM input pins missed hold in P4 by up to 0.42 ns at
the slow corner. The 0.4 ns SRAM clock offset covers most of that, and hold
repair pads the rest.

Scan chains
~~~~~~~~~~~

After the floorplan every flop is swapped for its scan twin
(``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1`` and so on), with SCE on
``scan_en``. After global placement the flops are stitched by location in
16 chains, ordered along 60 um bands that alternate in direction. Chains 0 to
14 hold the clk flops in equal parts (518 or 519 flops in P4) and chain 15
the 92 pclk flops. A synchronizer's first stage is always followed by its own
second stage, so no chain ends on a first stage and no first stage feeds
another flop. ``scan_en`` gets its buffer tree in the placement repair.

Placement
~~~~~~~~~

.. list-table:: Density, cell area over free area (P4)
   :header-rows: 1

   * - Region
     - Density
   * - Strip A, strip B
     - 15.3%, 15.4%
   * - Spine
     - 41.4%
   * - Strip halves, heads 0 to 3
     - 15.1%, 15.5%, 15.5%, 15.4%
   * - Spine bands level with the strip halves, heads 0 to 3
     - 40.5%, 46.1%, 50.5%, 34.3%

The placer put the tracker's broadcast registers in the spine at
y = 1,127 um, north of mid height. Their distance to each head's arrival
registers and phase positions is:

.. list-table:: Distance from the tracker's broadcast registers, Manhattan (P4)
   :header-rows: 1

   * - Head
     - Arrival registers (um)
     - Phase positions (um)
   * - 0
     - 614
     - 674
   * - 1
     - 175
     - 282
   * - 2
     - 557
     - 675
   * - 3
     - 1,288
     - 1,384

The trigger generators of heads 0 and 3 sit at the east end of their strip
halves, just west of the spine, and head 3's phase positions are 1,384 um from
the tracker, twice the 650 um of the plan. In the spine, the bands level with
the strip halves of heads 0 and 3 are largely taken by the offset tables
(y = 1,283 to 1,561 um and 11 to 289 um), so those two trigger generators
have no room beside the spine's west edge. The broadcast is registered at
both ends, so the distance costs one wire in a full cycle, and every loop
still meets. Holding the trigger generators in the spine with placement
regions was tried and made timing worse (run P2).

.. list-table:: Timing at placement, slow corner, ideal clocks (P4)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS
     - +0.715 ns, 0
   * - Tracker position loop
     - +4.474 ns
   * - Trigger reload loop, worst head
     - +0.869 ns (head 3, 29 levels)
