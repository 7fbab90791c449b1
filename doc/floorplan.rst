Floorplan and clocking
----------------------

The block is a 3:2 rectangle with its long axis west to east. Four rows of
row-bank macros stand along the west part, two strips of logic lie between
them, and a spine east of the rows holds the offset tables, the tracker, the
trigger generators and the south-edge interfaces. Figures marked with a run
name come from the project's run records. P6 is the placement of the frozen
netlist (``N_PHASES`` = 4) with ideal clocks, and R5 is the routed layout
built from it.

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
     - 708,746 um2
     - P6
   * - Core
     - 2,249.76 x 1,489.32 um (3,350,613 um2)
     - RTL freeze
   * - Utilization
     - 50.05%
     - P6
   * - Die
     - 2,269.92 x 1,512.00 um (aspect 1.5013)
     - RTL freeze

The core edges are 10.08 um from the die in x and 11.34 um in y, which puts
them on the 0.48 um site grid and the 3.78 um row grid. The cell area is 14%
above the 620,000 um2 of the unit estimates, so the outline follows the
netlist. It was fixed at RTL freeze from the frozen netlist, and the
floorplan script now takes the frozen core from the flow settings. The
script still prints the core that 50% would give, which shows any drift of
the netlist against the frozen outline.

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
     - Place (y in um, P6)
     - Orientation
     - Pins face
   * - 0
     - 0
     - 1,363.69 to 1,500.66, north edge
     - R0
     - south, into strip A
   * - 1
     - 1
     - 761.00 to 897.97
     - MX
     - north, into strip A
   * - 2
     - 2
     - 614.03 to 751.00
     - R0
     - south, into strip B
   * - 3
     - 3
     - 11.34 to 148.31, south edge
     - MX
     - north, into strip B

Rows 1 and 2 stand back to back with a 10 um gap, which lies inside their
keep-outs. Each strip is therefore (1,489.32 - 4 x 136.97 - 10) / 2 =
465.72 um tall (P6), against 450 um in the plan. A head's strip half is the
half of its strip next to its own row, and it holds the writer at the west
end and the read capture along the DOUT pins.

Spine
~~~~~

The spine runs the full height east of the rows, from x = 1,426.19 um to the
core's east edge at 2,259.84 um, so it is 834 um wide (P6), against 745 um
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
back. The tables take y = 1,223.10 to 1,500.66 um at the north end and
11.34 to 288.90 um at the south end. The open part of the spine starts 5 um
east of the tables, at x = 1,858.28 um, and is 402 um wide (P6), against
320 um in the plan.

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
     - Span (P6)
   * - ``rs_valid[h]``, ``rs_row_end[h]``, ``rs_data[64h+63:64h]``, ``rs_ready[h]``
     - west
     - head h's strip half
   * - ``slm_valid[h]``, ``slm_data[64h+63:64h]``, ``trig_strobe[h]``, ``trig_phase`` of head h
     - east
     - head h's strip half
   * - ``enc_*``
     - north
     - open part of the spine, x = 1,858.28 to 2,259.84 um
   * - APB, ``irq``, scan, clocks, resets, ``test_mode``, ``scan_en``
     - south
     - open part of the spine, x = 1,858.28 to 2,259.84 um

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
east-west straps at a 100 um pitch, VDD and VSS alternating, with the first
VDD strap taken at y = 50 um. Over the 1,489.32 um core height that gives 8
VDD and 7 VSS straps, and with 45 TopMetal1 straps per net the grid has 360
feed points for VDD and 315 for VSS (R5). These points are the
configuration's power sources. At the workload's 97.6 mW the static drop is
0.069% (0.83 mV), against the limit of 3% (R5). The routed report writes the
points from the database, so a changed outline shows against the list in the
configuration.

Clocks
~~~~~~

One tree serves every clk register, clock gate and SRAM clock pin, from the
clk pin on the south edge in the open part of the spine. pclk has its own
small tree for the 92 flops of the bridge's pclk side.

.. list-table:: clk sinks (P6)
   :header-rows: 1

   * - Sinks
     - Count
   * - Flops on the ungated clock
     - 4,207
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
the trigger generators (515 flops each in P6) and in the register file, which
holds the status register (464 flops in P6), leaves drive at most 6, so that
the rev B flops can join existing leaves. The tree therefore needs at least
(6,999 - 4 x 515 - 464) / 8 + (4 x 515 + 464) / 6 = 981 leaf buffers.

The leaves of those five units are built before the tree. Each unit's flops
are cut in two along the longer side, again and again, until each part holds
at most 6, and each part gets a ``sg13g2_buf_4`` at its centre. These
buffers are ``dont_touch``, so the tree builder takes them as sinks and
neither copies nor merges them. The rest of the tree is built with leaves of
at most 8 sinks and a skew bound of 0.1 ns.

.. list-table:: Clock tree (R5)
   :header-rows: 1

   * - Figure
     - Value
   * - clk flops
     - 6,999
   * - Leaves built by hand, built by the tree builder
     - 422, 725
   * - Leaves in each trigger generator, in the register file
     - 86, 81 (at most 6 flops each)
   * - Free slots under 8 in each trigger generator, in the register file
     - 173, 184
   * - clk latency at the slow corner, routed
     - 1.67 to 1.81 ns, mean 1.73 ns

The SRAM clock pins are taken 0.4 ns ahead of the mean arrival at the
registers, within 0.1 ns. The offset trades SRAM input setup, which has
margin, for the read path and the SRAM input hold, which have little. With
the offset and after hold repair, the sign-off timing of R5 in the func mode
gives the worst row-bank read +1.07 ns and the worst SRAM input setup
+1.45 ns at the slow corner, and the worst SRAM input hold +0.05 ns at the
fast corner.

Each macro gets a clock buffer of its own beside its clock pins, which keeps
the pin slew within the macro's 0.38 ns limit. The buffer is fed from the
macro's leaf net or one of the five levels above it, with the size that
brings the pins nearest the target, and leaf buffers left without a load are
removed. The choice is made on placement parasitics, on which the pins
arrive about 0.09 ns later than routed and extracted, so the flow aims at
0.31 ns. Routed and extracted, the pins arrive 0.32 to 0.48 ns ahead of the
mean (R5).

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
     - P6
   * - Setup uncertainty
     - 0.22
     -
   * - Left for the DOUT wire, logic and clock skew
     - 1.06
     -

The access time ranges from 5.25 to 5.57 ns over the Liberty table. In the
worst read of P6 the access took 5.53 ns with the derate and the placed load,
and the write-read bypass 0.33 ns in two gates, which left +0.87 ns with ideal
clocks. The bypass must therefore not grow beyond its two gates, the capture
registers must stand at the DOUT pins, and the clock skew between an SRAM and
its capture registers must stay well under 0.87 ns.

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

With ideal clocks, 198 SRAM input pins miss hold in P6 by up to 0.45 ns at
the slow corner, and no other endpoint does. The 0.4 ns SRAM clock offset
covers most of that, and hold repair pads the rest. The repair keeps 0.1 ns
of hold slack in hand at the SRAM inputs and 0.05 ns elsewhere, at both
corners and in both modes. In R5, 339 of the 549 hold cells pad SRAM inputs.

Scan chains
~~~~~~~~~~~

After the floorplan every flop is swapped for its scan twin
(``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1`` and so on), with SCE on
``scan_en``. After global placement the flops are stitched by location in
16 chains, ordered along 60 um bands that alternate in direction. Chains 0 to
14 hold the clk flops in equal parts (466 or 467 flops in P6) and chain 15
the 92 pclk flops. A synchronizer's first stage is always followed by its own
second stage, so no chain ends on a first stage and no first stage feeds
another flop. ``scan_en`` gets its buffer tree in the placement repair.

Placement
~~~~~~~~~

.. list-table:: Density, cell area over free area (P6) and over row area with fill left out (R5)
   :header-rows: 1

   * - Region
     - P6
     - R5
   * - Strip A, strip B
     - 26.8%, 27.6%
     - 28.7%, 29.5%
   * - Spine
     - 39.1%
     - 41.1%
   * - Strip halves, heads 0 to 3
     - 24.1%, 29.4%, 29.5%, 25.8%
     - 26.1%, 31.4%, 31.5%, 27.6%
   * - Spine bands level with the strip halves, heads 0 to 3
     - 47.5%, 45.1%, 49.3%, 22.4%
     - 49.5%, 46.9%, 51.4%, 24.1%

The strips are about 30% full once routed, against under 20% in the plan,
and the spine about 40%, as planned. Routed, the cells take 34.4% of all
rows (R5).

The placer put the tracker's position register (48 flops) in the spine at
x = 1,952 um, y = 1,078 um, north of mid height. Its distance to each head's
arrival registers and phase positions is:

.. list-table:: Distance from the tracker's position register, Manhattan (P6)
   :header-rows: 1

   * - Head
     - Arrival registers (um)
     - Phase positions (um)
   * - 0
     - 181
     - 238
   * - 1
     - 226
     - 283
   * - 2
     - 556
     - 630
   * - 3
     - 514
     - 614

Every head's arrival registers and phase positions are placed in the spine,
within the 650 um of the plan. Those of heads 0 and 3 are not level with
their own strip halves. They are drawn toward mid height, to y = 1,100 um
and 555 um in the bands of heads 1 and 2, because the offset tables fill the
ends of the spine. The row-complete registers of every head stand at the
east end of the strips, just west of the spine (x = 1,271 to 1,321 um in
R5). The broadcast is registered at both ends, so the distance costs one
wire in a full cycle. No placement regions are used. At 8 phases, regions
that held the trigger generators in their spine bands made timing worse
(run P2).

At placement the setup WNS is +0.836 ns with no failing endpoint (P6). The
worst path runs through 33 levels of the tracker's error pipeline, from
``u_tracker.age_1`` to ``u_tracker.error_2``.

.. list-table:: Loop slack, slow corner
   :header-rows: 1

   * - Loop
     - P6, placed, ideal clocks
     - R5, routed
   * - Tracker position
     - +1.216 ns (24 levels)
     - +1.175 ns (24 levels)
   * - Trigger reload, worst head
     - +1.429 ns (head 3, 28 levels)
     - +1.193 ns (head 3, 28 levels)

Each loop is timed from its register group back into the group, so that a
carry from a low bit into a high bit counts. The reload loop runs from the
target register through the compare to the target and its shift. The routed
loop check also times the queue words and ``armed``, and none of them is
worse than head 3's reload. The flow's routed report still times each flop
only to itself, which gives +4.702 ns for the tracker, so the routed figures
above come from the loop check.

Routing
~~~~~~~

Signals and clocks route on Metal1 to Metal5 on the floorplan's tracks
(0.48 um in x and 0.42 um in y). Global routing keeps back 45% of Metal2,
40% of Metal3 and 10% of Metal4 and Metal5, and setup and hold are repaired
again on the global routes before antenna repair with ``sg13g2_antennanp``
diodes. The narrowest place is the east end of strip B just south of row 2,
where the register file's nets run north along the spine's west edge (runs
G1 to G3). After detailed routing the rows are filled with
``sg13g2_fill_1`` to ``sg13g2_fill_8``. Decap cells are left out, because
they break rule M1.b. The GDS is the routed DEF streamed by KLayout with the
kit's cell and SRAM layouts.

R5 and P6 are one rebuild of the whole flow from the frozen RTL, made after
the placed report's regions and loop slack were corrected. Its placement
database is identical to that of P5 and its routed database (``final.odb``
and ``final.def``) to that of R4, so every R4 figure holds for R5. The
sign-off of R4 (SIGNOFF PASS) therefore stands for R5, which was not signed
off again.

.. list-table:: Routed figures (R5, the flow's extraction)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at the slow corner, func and shift
     - +0.569 ns, +1.583 ns
   * - Hold WNS at the fast corner, func and shift
     - +0.055 ns, +0.097 ns
   * - Global route overflow, router violations
     - 0, 0
   * - Cells without fill, hold cells
     - 43,816, 549
   * - Wire length
     - 2,786,273 um
   * - Sign-off setup and hold slack, worst of both modes and all corners
     - +0.812 ns, +0.039 ns
