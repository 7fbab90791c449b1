CF0 to CF2: floorplan of the compact derivative
===============================================

The derivative was laid out from its own synthesis (35,869 cells, 7,248
registers) in the slot of 2,200.00 x 1,120.00 um with the release's topology:
four macro rows, the offset tables in pairs at the spine's north and south
ends along its west side, and the release's pin sides. The scan-inserted cell
area is 723,291 um2, which with the 968,087 um2 of macros gives a starting
utilization of 70.79% over the core of 2,179.68 x 1,096.20 um. Every run used
8 threads, and each took about 90 s from synthesis to the routed reports.

CF0 kept the release's settings apart from the outline, decap in the fill and
a placement density of 0.70. Placement was comfortable: the worst setup path
kept +0.634 ns (a row-bank read), every loop kept 0.895 ns or more, and no
region was above 67.6% placed. Global route, however, overflowed 52 gcell
edges by 81 tracks, all at one spot, where strip B opens into the spine
between row 2 and the south table pair (x = 1,390 to 1,454 um,
y = 288 to 417 um)::

    violation type: Horizontal congestion
        comment: capacity:21 usage:24 congestion:3
        bbox = (1440.0000, 316.8000) - (1447.2000, 324.0000) on Layer -

The table pairs block the spine's west edge for 282 um at each end, so every
east-west net between a strip and the spine passes an opening of 118 um. In
the release the opening was 315 um. The nets named there belong to the
south targets, the bridge and the register file, and the cells at the opening
stood at 70 to 73% density against 57% in the spine as a whole. Detailed
routing of CF0 still finished with no violation in 21 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against CF0
     - Overflowing edges
     - Setup, hold (slow), hold (fast), ns
     - Cells
   * - CF0
     - none
     - 52
     - +0.708, +0.031, +0.034
     - 45,010
   * - CF1
     - hard keep-out 40 um to each side of the spine's west edge over both
       openings (set as 50% partial blockages, which detailed placement
       treats as full)
     - 27
     - +0.421, +0.106, +0.017
     - 44,686
   * - CT1
     - Metal3 keeps back 0.3 of its capacity instead of 0.4
     - 12
     - +0.793, +0.120, +0.045
     - 45,039
   * - CT2
     - pin channel inside each table pair 25 um instead of 40 um
     - 14
     - +0.481, +0.099, +0.041
     - 44,704
   * - CT4
     - inner tables turned (head 1 MX, head 2 R0), so that both tables of a
       pair face their channel
     - 84
     - +0.597, +0.108, +0.025
     - 45,449
   * - CT5
     - CT1 and CT2
     - 8
     - +0.557, +0.102, +0.028
     - 44,856
   * - CT6
     - CT1, and Metal2 0.4 instead of 0.45
     - 15
     - +0.661, +0.052, +0.031
     - 45,021
   * - CT9
     - CT1, and placement density 0.65
     - 7
     - +0.662, +0.090, +0.024
     - 44,459
   * - CF2 (CT8)
     - CT1, CT2 and placement density 0.65
     - 3
     - +0.637, +0.123, +0.035
     - 44,628

Slacks are the routed reports' (the flow's timer on extracted parasitics,
both modes read alone). CF1 only moved the crowding to the edges of the
keep-out. CT4 put the outer tables' and the inner tables' pins into one
channel and overflowed there. The three changes of CF2 each act on the
opening: the narrower channel makes it 134 um tall, the lower density keeps
the cells at the opening thinner (the placement target was above the 73%
measured there), and Metal3, the east-west layer below the grid, keeps back
less of its capacity, which detailed routing can afford on this block (it
took 13 to 21 s with no violation in every run). CF2 is CT8 rebuilt in the
derivative's build folder, and its final.def is identical to CT8's.

CF2's three remaining edges exceed the kept-back capacity by one track each,
with free tracks left, at two corners: the north-east corner of head 2's
table, where the south pins' nets turn west, and the south-east corner of
row 2. Detailed routing finished with no violation, no antenna fault and no
DRC marker in 16 s.

.. list-table:: Placed density per region, cell area over the free area
   :header-rows: 1

   * - Region
     - CF0
     - CF2
   * - Strip A, strip B
     - 55.8%, 55.8%
     - 56.3%, 56.4%
   * - Spine
     - 57.7%
     - 57.0%
   * - Strip halves, heads 0 to 3
     - 54.1, 57.5, 58.1, 53.5%
     - 54.6, 58.0, 57.9, 54.8%
   * - Spine bands, heads 0 to 3
     - 60.5, 64.4, 67.6, 54.9%
     - 61.3, 60.8, 64.0, 60.8%

No region of CF2 is above 64.0%, against the plan's aim of 70%. The
formatters of every head spread into the east ends of the strips, as the
plan expected, and the spine holds 352,600 um2 of cells.

The first topology routed, so the alternative placements of the tables were
not tried beyond CT4.

Floorplan check
---------------

The floorplan check takes its outline and utilization targets from each
build's settings. On CF2's placed database:

.. list-table::
   :header-rows: 1

   * - Settings
     - Result
   * - Derivative's
     - 0 failures: die 2,200.00 x 1,120.00 um at the slot, core margins 10.08,
       11.34, 10.24 and 12.46 um, utilization 0.726 placed (0.695 to 0.78)
   * - Derivative's, bad case (head 1's row banks set to R0)
     - 1 failure, that item alone
   * - Release's, on the derivative (the fault of review row CD1)
     - 2 failures: aspect 1.9643 and utilization 0.726 (0.495 to 0.650)
   * - Release's, bad case, on the derivative
     - 3 failures, which CI's comparison with the bad case's expected failure
       rejects
   * - Release's, on R5's rebuilt database
     - 0 failures: aspect 1.5013, starting utilization setting 0.50,
       utilization 0.513 placed
   * - Release's, bad case, on R5
     - 1 failure, that item alone

CI now runs the check and its bad case on the release and the derivative,
and requires the bad case's failures to be exactly the row-bank item.
