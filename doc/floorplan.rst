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
   * - Leaves built by hand in each trigger generator, in the register file
     - 86, 78 (at most 6 flops each)
   * - Free slots under 8 in each trigger generator, in the register file
     - 173, 184
   * - clk latency at the slow corner, routed
     - 1.67 to 1.81 ns, mean 1.73 ns

The tree builder split one of the register file's hand-built leaves
(``clkleaf_revb_344``) into four nets of 1 or 2 flops, so the register file's
464 flops sit on 81 leaf nets, and the free slots are counted on those nets.

The SRAM clock pins are taken ahead of the mean arrival at the registers.
The lead cuts the hold padding in front of the SRAM inputs and favors the
read path, and it costs SRAM input setup, which has margin. Timing can be met
for any lead between -0.72 and 1.80 ns at the slow corner, as derived under
SRAM clock offset below, and the routed check holds the layout to that
window. The plan takes 0.4 ns. With the offset and after hold repair, the
sign-off timing of R5 in the func mode gives the worst row-bank read
+1.07 ns and the worst SRAM input setup +1.45 ns at the slow corner, and the
worst SRAM input hold +0.05 ns at the fast corner.

Each macro gets a clock buffer of its own beside its clock pins, which keeps
the pin slew within the macro's 0.38 ns limit. The buffer is fed from the
macro's leaf net or one of the five levels above it, with the size that
brings the pins nearest the target, and leaf buffers left without a load are
removed. The choice is made on placement parasitics, on which the pins
arrive about 0.09 ns later than routed and extracted, so the flow aims at
0.31 ns for a routed 0.4 ns. Routed and extracted, the pins arrive 0.32 to
0.48 ns ahead of the mean (R5).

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
clocks. Routed, with 0.05 ns of clock slew at the pins, the access takes
5.55 ns with the derate, and the worst read keeps +1.07 ns (R5). The bypass
must therefore not grow beyond its two gates, and the capture registers must
stand at the DOUT pins.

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

The slews of R5 narrow these ranges. The SRAM clock pins see 0.04 to
0.08 ns of slew at the slow corner and 0.02 to 0.03 ns at the fast corner,
except head 1's offset table at 0.31 and 0.11 ns, whose clock buffer drives a
long wire. The data pins see 0.06 to 0.37 ns and 0.03 to 0.12 ns. ``A_DIN``
then needs 0.73 to 1.00 ns of hold at the slow corner and 0.29 to 0.38 ns at
the fast corner, and the address pins 0.55 to 1.02 ns and 0.24 to 0.40 ns.

The SRAM clock lead covers part of this, and the hold repair pads the rest.
The repair keeps 0.1 ns of hold slack in hand at the SRAM inputs and 0.05 ns
elsewhere, at both corners and in both modes. The R5 paths into the 460 SRAM
input pins that have a hold check, timed without their padding, give the
number of pins that need it at each lead:

.. list-table:: SRAM input pins that need padding (R5 paths, sign-off parasitics)
   :header-rows: 1

   * - Lead at the slow corner (ns)
     - Missing hold at sign-off
     - Padded by the repair, 0.1 ns in hand
   * - 0
     - 242
     - 317
   * - 0.4
     - 128
     - 212
   * - 0.5
     - 79
     - 180
   * - 0.7
     - 0
     - 98
   * - 0.9
     - 0
     - 0

In R5, 218 SRAM input pins are padded, by 339 of the 549 hold cells.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The offset ``d`` is the lead of an SRAM clock pin over the mean late arrival
at the clk flops, at the slow corner, as the routed check measures it. The
tree is faster at the fast corner, where the same pins lead by 0.38 to 0.44
times ``d`` (R5). A larger lead helps the read path and the SRAM input hold,
and it costs SRAM input setup and the hold of the read data at the capture
flops. Each bound is taken on the binding path of R5, with sign-off's
parasitics and the Liberty figures at R5's slews, and it moves about one for
one with ``d``. The figures with a 5% derate are shown derated.

.. list-table:: SRAM clock offset window (ns)
   :header-rows: 1

   * - Term
     - Read setup
     - SRAM input hold
     - SRAM input setup
     - Read data hold
     - Source
   * - Corner
     - slow
     - fast
     - slow
     - fast
     -
   * - Binding path
     - head 3 row bank ``B_DOUT`` to the formatter's capture
     - head 1 row bank ``A_DIN`` from the writer's data register
     - head 0 row bank ``A_MEN`` from the writer's row count
     - head 2 offset table ``A_DOUT`` to the target generator's capture
     - R5
   * - Period
     - 7.273
     -
     - 7.273
     -
     - SDC
   * - Uncertainty
     - 0.22
     - 0.05
     - 0.22
     - 0.05
     - SDC
   * - SRAM access or check
     - access 5.29, derated 5.55
     - hold 0.375
     - setup 0.667
     - access 1.85, derated 1.76
     - Liberty of the 2P or 1P macro at the corner
   * - Flop check or clock to Q (``sg13g2_sdfrbpq_1``)
     - setup 0.326
     - clock to Q 0.142, derated 0.135
     - clock to Q 0.425, derated 0.446
     - hold -0.092
     - cell Liberty at the corner
   * - Logic and wire, derated
     - 0.328
     - 0.081 (hold cells left out)
     - 4.062 (23 levels)
     - 0
     - R5
   * - Clock terms (derates on the clock branches after the common-path credit, and the flop's clock against the mean)
     - 0.126
     - 0.056
     - 0.083
     - 0.031
     - R5
   * - Bound at the corner
     - -0.72 or more
     - 0.265 or more
     - 1.80 or less
     - 1.77 or less
     -
   * - Bound on ``d``
     - -0.72 or more
     - 0.65 or more without padding
     - 1.80 or less
     - 3.99 or less
     - fast bounds over the pin's lead ratio, 0.41 and 0.44 (R5)

The bounds are::

    read setup         d >= access + logic + setup + uncertainty + clock - period
    SRAM input hold    d >= hold + uncertainty + clock - clock to Q - logic
    SRAM input setup   d <= period - uncertainty - setup - clock to Q - logic - clock
    read data hold     d <= access + logic - hold - uncertainty - clock

Hold repair meets the SRAM input hold at any lead, so the hold bound is a
cost and not a limit. Below 0.65 ns some SRAM inputs need padding, and
because the repair keeps 0.1 ns in hand it pads up to a lead of 0.90 ns (the
table under SRAM input hold). The padding fits, since the setup of the same
paths keeps more than 1 ns of slack at every lead in the window. The window
in which timing can be met is therefore -0.72 to 1.80 ns, set by the read
setup and the SRAM input setup. The read path would allow the SRAM clock to
arrive 0.72 ns after the mean. The SRAM input setup sets the upper bound at
the row banks' enables, which come from the writer's row count through 23
levels of logic. The read data hold allows about 4 ns, because even the fast
access takes 1.85 ns. The routed check requires every SRAM clock pin inside
this window.

The plan takes a lead of 0.4 ns, which keeps 1.4 ns of the SRAM input setup
margin and leaves 212 pins to pad. A larger lead was tried in runs T6a and
T6b. Aimed at 1.0 ns, the feed from the leaf or five levels above reached
only 0.25 to 0.65 ns at placement, because the tree's early nets run in the
spine, away from the row banks. With tree nets within 300 um of each macro
added to the choice, the routed leads spread from 0.35 to 1.22 ns and the
hold repair placed 419 delay cells against R5's 366. The cause of the
spread was not analysed further, and R5's tree was kept. Its leads of 0.30 to 0.48 ns with sign-off's parasitics (0.32 to
0.48 ns with the routed check's own extraction) lie inside the window, and
339 of its 549 hold cells pad SRAM inputs.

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
``sg13g2_fill_1`` to ``sg13g2_fill_8``. The signed-off layouts hold no decap
cells, which were left out on a note that they break rule M1.b. A copy of R5
refilled after routing with 101,892 of the kit's decap cells (1.26 mm2)
passed DRC with no marker, M1.b included (run DC2). Decap is therefore the
first change for the next layout. The GDS is the routed DEF streamed by
KLayout with the kit's cell and SRAM layouts.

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

Rev B ECO
~~~~~~~~~

Rev B is built as an ECO on the routed base R5, whose RTL, scripts and
database stay as they are. The rev B RTL is the frozen RTL with the ECO patch
applied in a copy, and it is synthesized with the base's synthesis script and
settings. The new logic of each trigger generator stands in one small module,
``underrun_guard`` (instance ``u_guard``), which holds the fire and skip terms
and the release rule. It tells whether the oldest unreleased row is the last
row fired from the formatter's read slot (``read_address[7:6]``) and
``since_fire``, so it holds no register. Synthesis keeps the module as a
hierarchy of its own, and its inputs and outputs are nets of the rev B
netlist.

Registers are matched between the two netlists by name, never by function,
and the rev B netlist holds exactly the registers of the base. Rev B therefore
adds no flop, no clock-leaf sink and no scan flop. The leaf slots that the
base keeps free (173 in each trigger generator and 184 in the register file,
R5) stay free, and no scan chain changes.

The patch is found by simulating both netlists:

#. The routed base netlist and the synthesized rev B netlist are simulated
   with the same drawn values on every register output, input port and macro
   output, in two sets of 4,096 patterns shaped as in the table below. The
   values that a net takes over the patterns are its signature.
#. The endpoints are the register data inputs, the macro and clock-gate
   inputs and the output ports. An endpoint whose signature differs between
   the two netlists is a changed endpoint.
#. In each trigger generator the base nets of the hit, and the base net of
   the release AND the inverted abort, are found by their function of the
   base registers. The base folds the head's abort into its release net,
   whereas the guard's release does not hold it. Loads of these nets that
   lead only to changed endpoints are moved onto the guard's fire and onto a
   new release net. The new release net is an AND gate of the terms that
   both revisions share and the rev B window, each term taken from a base net
   of its function where one exists. A gate that leads to both changed and
   unchanged endpoints is copied, and the copy serves the changed ones.
#. An endpoint that still differs takes one gate beside its base logic (OR,
   AND, either of them with one input inverted, or XOR) when a net of the
   right function exists whose fan-in registers all lie in the fan-in of the
   endpoint's rev B function. In E1 this mended three endpoints,
   ``phase_q[0]`` of head 1 and ``phase_q[1:0]`` of head 2, each with an AND
   gate.
#. Each endpoint that still differs takes a copy of its rev B cone. Every rev B
   net of the cone is matched to a base net of the same function, or of the
   complement through an inverter, where one exists, and only the gates
   without a match are copied. Among base nets of equal signature, a net not
   behind a hold delay cell is preferred, then the shallowest (fewest logic
   levels from the registers), because a deeper net can agree only in states
   that were not drawn. In E1 the underrun flags ``STATUS[19:16]`` and the
   bridge's read-data bit that carries the ID revision took cone copies.
#. The added gates are mapped again by synthesis as one block, for depth
   under a 1 ns virtual clock on its inputs and outputs
   (``constraints/eco_patch.sdc``), which also folds inverters and merges
   copies. Mapped for area, the block's paths were 2.9 ns short in the
   attempts before E1.
#. Base gates left without a load are removed.
#. The patched netlist is simulated again and must equal the rev B netlist at
   every endpoint, or the ECO stops.

.. list-table:: Shaped values of the simulation
   :header-rows: 1

   * - Patterns
     - Values
   * - A quarter, in each head
     - Long runs of ones from bit 0 in ``hit_count``, ``release_count`` and
       ``since_fire``
   * - Half, in each head
     - ``release_count`` 0 to 7 rows below ``hit_count``
   * - An eighth
     - Every register 0 but a few, near the reset state
   * - An eighth each, on every register bus
     - All zero, all one, and a value under 64
   * - A quarter
     - A register access to the first eight words of the global page, with
       the request taken by the clk side

The near counts make the short leads at which the guard and the release rule
decide occur. The register values are shaped because two earlier patches that
passed every drawn pattern failed the equivalence check. One took a register
read from the register's next value, and the other missed a ``STATUS`` clear
that was never drawn.

The equivalence checker proves the E1 netlist equal to the rev B RTL (verdict
EQUIVALENT, with ``scan_en`` held at 0). Sign-off's ``equiv`` and ``rtl``
checks pass on E1 under the rev B configuration, with the base's limits and a
frozen table. The ``rtl`` check leaves 43 of its 24,680 compare points to
20,000 random cycles instead of a proof (E1).

The base logic that rev B can reuse was found by signature searches of R5.
Synthesis keeps every register of the RTL, and the routed netlist of R5 holds
``u_regfile.status[16]`` to ``[19]`` and ``u_regfile.irq_en[16]`` to ``[19]``.
The underrun bits already reach the read-back and the interrupt term. The
trigger generators of R5 hold these nets:

.. list-table:: Base nets that the guard can use (R5)
   :header-rows: 1

   * - Head
     - Hit
     - Bits 2 to 15 of ``hit_count - release_count`` (inverted)
     - Release AND the inverted abort
   * - 0
     - found
     - all 14 (11)
     - found
   * - 1
     - found
     - 13, not bit 14 (11)
     - found
   * - 2
     - found
     - all 14 (12)
     - found
   * - 3
     - found
     - 11, not bits 8, 9 and 14 (9)
     - found

.. list-table:: Cells of the rev B ECO (E1)
   :header-rows: 1

   * - Kind
     - Cells
   * - Logic of the patch, mapped for depth
     - 140
   * - Buffers of the repair
     - 40
   * - Base cells resized
     - 0
   * - Base cells moved
     - 0
   * - Added, resized and moved, against the budget of 200
     - 180
   * - Base cells removed, named in the frozen table
     - 77

At most 200 cells may be added, resized or moved in the whole ECO, repair
included. The count is the sum of the added, resized and moved cells that
sign-off's frozen check reports against R5. Removed cells are named, with the
reason, as exceptions in the frozen table and are not part of the count. If
the count passes 200, the sign-off goal on it fails and the miss is listed
with its figure.

Each new cell is placed at the median of the pins that it connects to, so
that one far load does not pull it away from the rest. The new cells are then
legalized alone with every base cell held, so no base cell moves, and only
the nets whose pins changed are routed again. The repair then runs on
extracted wires with every base cell and net held, first on slew,
capacitance and fanout, with margins on slew and capacitance, then on setup
and hold. Its cells are
legalized alone in the same way, and the changed nets are routed again.

.. list-table:: Rev B room and fire path in the base (R5, ``check-revb``)
   :header-rows: 1

   * - Place
     - Fire path slack (ns), endpoint
     - Row-complete, farthest from a fire register
     - Free area in the window
     - Free leaf slots in the window
   * - Head 0
     - +1.654, ``phase_q``
     - 29 um
     - 4,573 um2
     - 6
   * - Head 1
     - +1.652, ``STATUS[9]``
     - 120 um
     - 3,849 um2
     - 6
   * - Head 2
     - +1.868, ``STATUS[10]``
     - 73 um
     - 4,077 um2
     - 6
   * - Head 3
     - +1.535, ``phase_q``
     - 50 um
     - 4,333 um2
     - 4
   * - Status register
     -
     -
     - 3,758 um2
     - 8

The window is the whitespace left beside each trigger generator and the
status register, a 100 um square around the fire and row-complete registers
of each head and around ``STATUS[19:16]``. Each window must hold twice the
area of 40 cells of mean size (18.1 um2), or 1,448 um2, and every window holds
more than twice that.

The trigger loop's budget keeps 0.3 ns of slack on the hit path at the
base's sign-off, for the guard. The hit path runs from the compare's
registers (``target``, ``phase_position`` and ``armed``) through the compare
and the phase select to the registers that the fire loads: ``fire_q``,
``phase_q``, ``since_fire`` and the head's overrun flag. In the base the fire
is the hit, so the table above gives it as the fire path. The formatter starts
from ``fire_q``, a register, so the fire reaches it only through the data
input of ``fire_q``, and the formatter's own logic does not change.

The reserve was measured on the hit path, but the guard's inputs come
through the count difference instead, so in rev B the fire path starts at the
row counts. Its worst slack is +0.231 ns (head 0, E1, ``check-loops``), under
the 0.3 ns reserve. The reload loop, from the compare to the target,
``armed`` and the queue, does not pass through the guard. The run record of
E1 sets each head's compare, hit, reload and fire slack beside the base's.
