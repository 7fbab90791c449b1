Compact derivative
------------------

The compact derivative ``ete_compact`` is rev B's function at 137.5 MHz
in a die of 2,200.00 x 1,120.00 um (2,464,000 um2), long axis west to east,
which is 71.8% of the release's 3,432,119 um2. It is laid out from its own
synthesis in ``build/ete_compact``, not as an ECO. Clocks, uncertainties, OCV
and corners, port delays, pin sides, routing on Metal1 to Metal5, the grid on
Metal5 and TopMetal1, IR drop, full scan with 16 chains, clock gating, the
cycle targets and the cell ceiling are those of the release.

Figures marked with a run name come from the run records. CF0 to CF2 are the
derivative's floorplan runs and CT1 to CT9 its trials (run record
"CF0 to CF2: floorplan of the compact derivative"), and CS2 is its sign-off.
Slacks of the flow's own timer are marked as such, and all others are
sign-off's.

Source
~~~~~~

The source is the 160 MHz grade's rev B source (the RTL with the grade patch
and the grade's rev B patch, in that order) with the derivative's own patch,
``compact/rtl.patch``, applied in a copy and synthesized whole at 7.2727 ns
with ``N_PHASES`` = 4. The guard is therefore ordinary logic, and
rev B's flops get no leaves of their own in the clock tree. The model and the
testbench are rev B's, patched for the derivative's revision code alone, so
the derivative runs rev B's configured runs and second run list.

The release's rev B source is not used because of its fire path. The guard
reads bits 2 to 15 of ``hit_count - release_count``, a ripple difference of
about 3.9 ns, which E1 closed at +0.231 ns at sign-off and +0.057 ns on the
flow's timer. Synthesized whole at 7.27 ns, the path already meets on ideal
wires, so synthesis has no reason to restructure it, and 0.23 ns covers about
300 um of detour at drive 1 in a layout 40% denser. The grade holds the
difference in the ``unreleased`` register, which brings the arrival at the
fire registers to about 3 ns, and its other changes keep every port value in
every cycle (160 MHz grade, Source). In the derivative's first placement the
fire path from the row counts keeps 1.470 ns or more on the flow's timer
(CF2), and every fire path 1.096 ns (Design review, row CD2).

The revision field reads 0x10 (0xE7E01004), from tie cells described under
Revision field. Release 1.3's derivative read 0xE7E00104, as rev B does.

Outline
~~~~~~~

The die is the chip's slot. The core keeps the release's offsets from the
die's south-west corner, 10.08 um in x and 11.34 um in y, and takes the
largest size on the site and row grid that leaves at least 10 um to the east
and north edges.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Die
     - 2,200.00 x 1,120.00 um (aspect 1.9643)
     - slot
   * - Core
     - 2,179.68 x 1,096.20 um (4,541 sites, 290 rows), 2,389,365 um2
     - slot and grid
   * - Core margins
     - 10.08 um west, 11.34 um south, 10.24 um east, 12.46 um north
     - slot and grid
   * - Scan-inserted cell area
     - 723,291 um2
     - CF2
   * - Macro area
     - 968,087 um2
     - kit LEF
   * - Starting utilization
     - 70.79%
     - CF2

The starting utilization is counted as for the release, the cell area of the
scan-inserted netlist plus the macro area over the core area. The cell area
is 2.1% above R5's 708,746 um2, since the derivative carries the grade's
registers, the guard and ``refuse_waiting``.

The derivative gives up the 3:2 outline. The four macro rows fix the block's
width: each row holds a head's two row banks, which end at x = 1,426.19 um,
and the spine east of them must hold the offset tables, 427 um with their gap
and keep-out, beside an open part for the 65 encoder pins on the north edge
and the 121 APB, scan, clock and reset pins on the south edge. At 3:2 and 70%
this netlist would give a core of 1,910.88 x 1,266.30 um, whose spine is
494.8 um wide and leaves 62.7 um of the north and south edges beside the
tables. The south pins alone need 116 um at the pin spacing of two Metal4
tracks, and the pin placement keeps 20 um from each corner. The slot's
height is therefore spent on a wider block with the release's topology.

Floorplan
~~~~~~~~~

Rows 0 to 3 lie from north to south with the release's orientations (R0, MX,
R0, MX), rows 0 and 3 on the core edges and rows 1 and 2 back to back. The
strips are 269.16 um tall. The offset tables stand in pairs at the spine's
north and south ends along its west side, from x = 1,436.64 to 1,853.28 um,
and the open part runs from x = 1,858.28 um to the core's east edge
(331.5 um).

The pin channel inside each table pair is 25 um instead of the release's
40 um. The table pairs close the spine's west edge for 267 um at each end, so
all east-west wiring between a strip and the spine passes an opening of
133.6 um between the table pair and the nearest macro row. With 40 um the
opening was 118.6 um, and the first global route (CF0) overflowed 52 gcell
edges there. The channel holds the pins of the outer table (head 0 and head
3), and no route overflowed in it.

.. list-table::
   :header-rows: 1

   * - Item
     - Release (R5)
     - Derivative (CF2)
   * - Strip height
     - 465.72 um
     - 269.16 um
   * - Spine width
     - 833.6 um
     - 763.6 um
   * - Open part of the spine
     - 401.6 um
     - 331.5 um
   * - Opening of each strip into the spine
     - 315.1 um
     - 133.6 um
   * - Pin channel inside a table pair
     - 40 um
     - 25 um
   * - Strip half, for 67 west and 68 east pins
     - 232.9 um
     - 134.6 um

Each head's raster and SLM pins stand level with its strip half, and the
encoder and south pins in the open part, as in the release.

Placement aims at a density of 0.65, below the 0.73 that CF0's cells reached
at the strips' openings, and global routing keeps back 0.3 of Metal3's
capacity instead of 0.4, for the east-west traffic through the openings. The
other layers keep the release's adjustments. Each change acts on the
openings, and together they took the overflow from 52 gcell edges to 3, each
one track over the kept-back capacity with free tracks left (CF2). Detailed
routing then finished in 16 s with no violation.

.. list-table:: Placed density per region, cell area over the free area (CF2)
   :header-rows: 1

   * - Region
     - Density
   * - Strip A, strip B
     - 56.3%, 56.4%
   * - Spine
     - 57.0%
   * - Strip halves, heads 0 to 3
     - 54.6, 58.0, 57.9, 54.8%
   * - Spine bands, heads 0 to 3
     - 61.3, 60.8, 64.0, 60.8%

No region is above 64.0%. The spine holds 352,600 um2 of cells, and the rest
of the formatters' logic lies in the east ends of the strips.

The tracker's position register lies in the spine at (2,038, 665) um. Heads 1
to 3 register its broadcast within 242 um and keep their phase positions
within 406 um, but head 0's arrival registers lie 706 um away and its phase
positions 870 um, at the east end of strip A (CF2, Manhattan distances from
the placed report), where the plan expected about 550 um at most. Those
paths are bounded by the whole design's worst setup slack, +0.567 ns in CS2.

The floorplan check takes its outline and utilization targets from each
build's settings: the release's 3:2 with 0.50 starting utilization and 0.495
to 0.65 placed, and the derivative's slot with 0.695 to 0.78 placed (Design
review, row CD1).

Clocks and timing
~~~~~~~~~~~~~~~~~

One clk tree drives every clk flop and SRAM clock pin, and pclk has its own.
Leaves take up to 8 sinks. The SRAM clock pins get their own buffers and are
aimed 0.31 ns ahead of the mean flop arrival on placement parasitics, as in
the release.

Every loop and both SRAM reads were timed at the first placement against
0.5 ns on the flow's timer, with ideal clocks and placement parasitics (make
compact-check-loops-placed, in CI):

.. list-table:: Worst slack at the first placement (CF2, flow's timer)
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - Tracker position loop
     - +0.977
   * - Compare, hit and reload, worst head
     - +1.339
   * - Fire, worst head
     - +1.096
   * - Fire from the row counts, worst head
     - +1.470
   * - Row-bank read, worst head
     - +0.708
   * - Offset-table read, worst head
     - +0.900

The loops stay single-cycle with no exception. The port budgets, the clk and
pclk crossing bounds and the hold repair's margins are the release's.

The SRAM clock lead ``d`` is defined as in the release (floorplan and
clocking, SRAM clock offset), and its window was derived again on the
derivative's own binding paths with sign-off's parasitics (make
compact-sram-window). Each bound moves one for one with ``d``, so a macro's
bound is its lead less its worst read setup slack, or plus its worst SRAM
input setup slack:

.. list-table:: SRAM clock lead window (CS2)
   :header-rows: 1

   * - Bound
     - Binding path
     - Value
   * - Read setup, slow
     - head 2 row bank ``B_DOUT[27]`` to the formatter's capture
     - -0.48 ns or more
   * - SRAM input setup, slow
     - ``u_regfile.cfg_rows[1]`` to head 0's table ``A_MEN``
     - 1.46 ns or less
   * - Read data hold, fast
     - every macro, over its fast-to-slow lead ratio of 0.31 to 0.54
     - 3.47 ns or less

The leads lie at 0.20 to 0.46 ns with sign-off's parasitics, and the routed
check holds them to this window. The window is narrower than the release's
-0.72 to 1.80 ns on R5: the binding read keeps 0.24 ns less than R5's, and
the binding SRAM input, now a table's enable rather than a row bank's, 0.34 ns
less. Hold repair pads the SRAM inputs as in the release, and they keep
0.039 ns or more at the fast corner.

Routing and the route ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's extractor split the resistor network of one net of CF2
(``u_head3._0822_``, a nand2 driving four gates) into two pieces and found
it open, although the router had left it connected and the flow's own
extraction joined it. A scripted stage after detailed routing writes the DEF,
lists the nets that the same extractor splits (``flow/split_nets.tcl``),
destroys their wires and routes them again, until it lists none. In CS2 it
routed that one net again in one round, with no DRC marker, and the release's
layouts, whose nets the extractor does not split, keep their flow.

Power
~~~~~

The grid keeps the release's layers, widths and pitches. The chip feeds the
block where its TopMetal2 straps, taken at a 100 um pitch over the slot's
height, cross the block's TopMetal1 straps: 258 VDD points at y = 50 to
1,050 um and 215 VSS points at y = 150 to 950 um. The routed report writes
the list from the database, and the configuration holds the same list. The
fill holds decap cells from the first layout on, as in the 160 MHz grade.

Spare cells
~~~~~~~~~~~

From release 1.4 the derivative holds spare cells, so that a later change of
function can be made in the metal layers alone. A cluster follows the
netlist's own cell mix and drives and the needs of the ECOs made on the
released layouts (rev B's 180 cells, and 12 and 13 for one bridge register),
which were registers with their enables and read paths and small gates. Gate
inputs are tied low through the cluster's own tie cells (no tie drives more
than the kit's fanout limit of 8), and gate outputs are left open.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - register, the register file's own scan flop
   * - ``sg13g2_mux2_1``
     - 2
     - register enable, select
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 3 each
     - general logic
   * - ``sg13g2_inv_2``
     - 2
     - inversion, short buffering
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - terms of enables and read multiplexers
   * - ``sg13g2_buf_4``
     - 1
     - long wires
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5 and 1
     - the cluster's own ties

A cluster holds 23 cells in 315.7 um2, packed in three rows (28.80 x
11.34 um), or in one row (83.52 x 3.78 um) in the pin channels inside the
table pairs. With three-row clusters in those channels, global route left a
worst setup slack of -1.26 to +0.55 ns over five placement densities, against
+0.46 to +0.64 ns without spares, and one-row clusters there gave +0.23 to
+0.69 ns (flow's timer).

The count and pitch follow from a coverage rule: every point of the
standard-cell rows lies within 110 um of a cluster's centre. The grid keeps one
row height (3.78 um) back for legalization, so a tile of width ``w`` and
height ``h`` is covered from its centre when its half diagonal is 106.2 um or
less. Each region takes the fewest tiles that meet this:

.. list-table:: Grid of clusters
   :header-rows: 1

   * - Region
     - Tiles (rows x columns)
     - Clusters
   * - Strip A and strip B (269 um tall each)
     - 2 x 9 each
     - 36
   * - Spine, open part
     - 9 x 2
     - 18
   * - Spine between the table pairs
     - 4 x 3
     - 12
   * - Pin channels inside the table pairs
     - 1 x 2 each
     - 4

The 70 grid clusters are placed FIXED at the macro stage, before global
placement, and every row point lies within 106.9 um of a centre. One more
cluster goes beside each head's ``u_guard`` and one beside the register file
after global placement, at the median placed centre of the target's cells
(the median, because head 1's guard cells lie on both sides of a macro row),
legalized and FIXED before detailed placement (Design review, row SM4). The
75 clusters hold 1,725 cells and 23,678 um2, which moves the starting
utilization from 70.78% to 71.77%.

Spare gates and ties carry dont_touch from their creation, so that no repair
removes or resizes them. Spare flops take clk from the ungated clock net, so
the tree builder puts them on ungated leaves, and the scan stitch joins them
to the chains by location. Their D is tied low and their reset pin high. They
get dont_touch only after the clock tree is built, because the stitch and the
tree builder must connect their pins (Design review, row SM1). Spares are
named by cluster, kind and index (``spare_17_nand2_1``), and
``compact/spares.csv``, generated from the routed database by make
compact-spare-list, lists each with its cluster, master, place and target.

The spare check (make compact-check-spares on the first placement, in CI,
and on the routed database with the own checks) holds the count and kinds
per cluster, the masters, FIXED places, the ties and open outputs, the
coverage rule, each guard and the register file within 50 um of its cluster,
and every spare flop on an ungated leaf and in a chain. Its bad case asks for
coverage within 60 um and must fail on that item alone.

Revision field
~~~~~~~~~~~~~~

``ID[15:8]`` is driven by ``revision_code``, which places an
``sg13g2_tiehi`` and an ``sg13g2_tielo`` side by side for every bit and
takes the bit from one of them. Synthesis holds the instantiated ties with
dont_touch, and the layout holds them through repair from global placement
on, since the first layouts lost six of the open ties to the placement's
repair. Each used tie drives one input of the ``ID`` read gate, so a metal
change moves a bit by rewiring that input to the other tie. The derivative
reads 0x10. Rev B's testbench and model are patched for that code alone,
so the derivative runs rev B's configured runs and second run list (Design
review, row SM5).

Guard bypass ECO
~~~~~~~~~~~~~~~~

Revision ``ete_compact_eco1`` adds the guard bypass (specification, Guard
bypass) to the derivative's routed database as a metal-only ECO, in
``build/ete_compact_eco1``. Its RTL, model and testbench changes are patches
in ``eco/`` applied to copies of the derivative's sources, and the stage is
``flow/eco_compact.tcl``. The stage changes only wiring: spares are found by
their names nearest each target and rewired, and no cell is added, resized
or moved.

.. list-table:: Spares used (run EM5)
   :header-rows: 1

   * - Function
     - Spares
     - Target
   * - ``guard_bypass`` register, already on an ungated leaf and in chain 5
     - one ``sdfrbpq_1``
     - register file cluster, 57 um away
   * - Its write enable, ``D = write ? wdata[8] : bypass``
     - three ``nand2_1``
     - register file cluster
   * - Read-back into bit 8 of the global read multiplexer in ``u_bridge``
     - one ``nand2_1`` and one ``and2_1``
     - grid cluster 52, 107 to 109 um away
   * - The bit for the four guards
     - one ``buf_4``
     - cluster 73, near the guards' middle
   * - Each guard's select-by-hit-count multiplexer of ``slot_complete``,
       whose input takes ``input | bypass``
     - one ``or2_1`` per head
     - 5 to 25 um from the gate
   * - ``ID`` bit 8, from 0x10 to 0x11
     - none (the bit's input moves to the tie-high beside its tie-low)
     - ``revision_code``

The multiplexer is an a21o in heads 0, 1 and 3, whose B1 takes the or2, and
is merged with the unreleased-row test into an o21ai in head 2, whose A1
takes it, so the bit is ORed into the slot-complete term without touching
the term's own net. The write enable takes three nand2 in place of one mux2,
because the router reaches a spare mux2's output only across the output pin
of the buf_4 beside it in every cluster. The used flop's reset pin moves from
its tie to the register file's nearest reset leaf, which ``test_mode``
bypasses as for the other register file flops.

The router moves neighbouring wires to make way, on Metal5 too, so the stage
holds every net with wiring on Via4 and above as a special copy of that
wiring, which the router takes as fixed, keeps every other net and the
touched nets to Metal1 to Metal4, and splices the held nets' wiring back from
the edited layout. A net that only gains a pin keeps its wiring. The touched
nets and the few neighbours that the router moved change on Metal1 to Metal4
and Via1 to Via3 alone, and the comparison of the two GDS files finds those
seven masks changed (K9).

The bypass register is static, but its paths are timed as every other path.
The ECO keeps +0.552 ns of setup and +0.056 ns of hold at sign-off (K9), and
the fire loop stays single-cycle with no exception (routed loop check in
K9). Hold needed no repair.
