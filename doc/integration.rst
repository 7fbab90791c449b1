Newtown-ETE integration notes
=============================

Newtown-ETE is one flat hard block in IHP SG13G2 that holds the exposure timing
engine of the head controller with its 12 SRAM macros. Encoder samples enter
on the north edge, raster rows on the west edge, and SLM rows and trigger
strobes leave on the east edge. APB, the interrupt, both clocks, both resets
and scan sit on the south edge. Every port is registered at the block edge,
and the APB inputs enter the bridge's registers directly, with no port
registers of their own.

Each figure below names the run that gave it. R5 is the signed-off routed
layout of the base revision, V2 the hand-off views written from it, D1 the
run of the kit's extra DRC rules and C2 the first run of the scan shift and
reset checks. E1 is the rev B ECO on R5, and V3 the hand-off views written
from it.

The block
---------

.. list-table:: Outline and contents (R5)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,269.92 x 1,512.00 um (3,432,119 um2), origin at the lower-left corner
   * - Core
     - 2,249.76 x 1,489.32 um (3,350,613 um2), 10.08 um inside the die in x
       and 11.34 um in y
   * - Row banks
     - 8 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``, two for each head, in four
       rows along the west part
   * - Offset tables
     - 4 x ``RM_IHPSG13_1P_256x32_c2_bm_bist``, one for each head, at the
       north and south ends of the spine
   * - Standard cells
     - 43,816 placed, fill cells left out (35,277 after synthesis)
   * - Registers
     - 7,091, every one a scan flop
   * - Layers
     - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on
       TopMetal2

The BIST ports of every SRAM macro are tied off inside the block, so the
macros cannot be reached by a memory test from the ports.

Two revisions are delivered. They share the ports, pins, outline, macros and
clock tree. Rev B adds the underrun guard as an ECO on the routed base R5,
with at most 200 cells added, resized or moved. Software tells the two apart
by the revision field of ``ID`` (address 0x000, bits 15:8).

.. list-table:: Revisions
   :header-rows: 1

   * - Item
     - Base
     - Rev B
   * - ``ID``
     - 0xE7E00004
     - 0xE7E00104
   * - ``STATUS[19:16]``
     - Read 0 and are never set
     - Underrun flag of each head, set by a skipped row
   * - ``IRQ_EN[19:16]``
     - Stored and read back, with no effect
     - Enable the underrun flags into ``irq``
   * - Layout
     - R5, in ``build/ete``
     - ECO on R5, in ``build/ete_revb``
   * - Sign-off
     - ``SIGNOFF PASS`` in both modes at every corner (R5)
     - ``SIGNOFF PASS`` in both modes at every corner (E1)

The low byte of ``ID`` is ``N_PHASES``, which is 4 in both revisions. The
reset check read 0xE7E00004 from the routed base netlist (R5) and 0xE7E00104
from the rev B netlist (E1).

Telling builds apart
~~~~~~~~~~~~~~~~~~~~

Every build carries the same APB bridge and reset synchronizers, so the reset
conditions below hold for all of them. Software tells the functions apart by
``ID[15:8]``: 0x00 for the base and 0x01 for rev B in both speed grades, 0x10
for the compact derivative and 0x11 for its guard bypass ECO (interface
description, Revision codes). ``ID`` does not tell the 160 MHz grade from the
137.5 MHz release, nor a release from an earlier one of the same function,
so the chip team records which hand-off it integrates by its build folder and
the hash of its ``final.def``, which the README lists.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the views of the base into ``build/ete/handoff``. It
reads the routed database as it stands and the parasitics of sign-off, and it
never rebuilds the layout. The parasitics are copied only once sign-off's
report shows that it read the routed DEF with its present contents.

.. list-table:: Views (V2)
   :header-rows: 1

   * - File
     - Contents
   * - ``ete.gds``
     - Layout, the routed DEF merged with the kit's cell and SRAM layouts
   * - ``ete.lef``
     - Abstract, class BLOCK, 726 signal pins, VDD and VSS on TopMetal1,
       Metal1 to TopMetal1 blocked over the whole die
   * - ``ete.v``
     - Netlist without supplies or fill cells
   * - ``ete_pg.v``
     - Netlist with supplies, without fill cells
   * - ``ete_CORNER.spef``
     - Sign-off's parasitics of the corner
   * - ``ete_CORNER.lib``
     - Timing view of the func mode at the corner
   * - ``ete_func_CORNER.sdc``, ``ete_shift_CORNER.sdc``
     - The block's constraints of each mode, with every port budget written as
       a plain delay from the clock pin, so that they need none of the sign-off
       command's procedures

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``.

The target checks its views before it passes. The LEF, the three Liberty views
and the netlist carry the same 726 pins. The netlist with each corner's SPEF
and SDC gives sign-off's worst setup and hold slack within 0.005 ns in both
modes, and each Liberty view gives the slack of every compared port within
0.010 ns of the netlist (V2).

The Liberty views carry no derate on their arcs, so the chip's timing must
apply the 5% derates of the block's SDC to the block's arcs as to any cell.
Each view folds the block's clock latency into its arcs, which the SDC's
maximum delays without clock latency cannot take out again. The views
therefore misstate ``rst_n``, ``presetn`` and the func mode's ``scan_out``,
by up to 0.81 ns at the fast corner (V2), and these ports must be judged on
the netlist and SPEF. There are no views of the shift mode, and in the func
views ``scan_in``, ``scan_en``, ``test_mode`` and ``paddr[1:0]`` have no arcs.

The hand-off rules take every path from the build folder. ``make handoff
BUILD=build/ete_revb`` therefore writes the same views for rev B into
``build/ete_revb/handoff``, from the rev B layout and from the rev B sign-off
output in ``build/ete_revb/signoff``, which ``make revb-signoff`` writes. The
target stops when that output is missing. Rev B's views were built so from
E1 and read back with no warning. Its netlist gives sign-off's slack in every
mode and corner, and its Liberty views agree with the netlist within
0.010 ns at 686 ports, as the base's do (V3).

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Function
     - Shift
     - Setup, hold uncertainty
     - Sinks (R5)
   * - ``clk``
     - 7.2727 ns (137.5 MHz)
     - 40 ns (25 MHz)
     - 0.22, 0.05 ns
     - 6,999 flops, 12 clock gates, 20 SRAM clock pins
   * - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 0.6, 0.05 ns
     - 92 flops

Timing applies 5% early and late derates to every cell and net delay.

``clk`` and ``pclk`` are asynchronous. They meet only at the APB bridge, the
clk reset flag and the interrupt, each through a two-stage synchronizer. The
bridge handshake relies on the pclk period being at least twice the clk
period, and the refusal of a waiting access across a clk reset on two pclk
periods exceeding three clk periods plus 12.3 ns (specification, Refusal of a
waiting access). With ``clk`` at 137.5 MHz, ``pclk`` must therefore not exceed
58.6 MHz, and with ``pclk`` at 50 MHz the ``clk`` period must stay below
9.2 ns. A chip that slows ``clk`` must slow ``pclk`` with it. No other
relation of phase or frequency is needed. These rules apply in the func mode.
In the shift mode both clocks run at 40 ns, and every functional input,
``psel`` included, is held still.

Each clock has its own tree inside the block, from its pin on the south edge.
The chip's clock tree must allow for the insertion delay of these trees,
given here as the mean arrival of the clock edge at the block's registers
after the edge at the pin.

.. list-table:: Clock insertion delay, func mode (R5)
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``pclk``
   * - slow, 1.08 V, 125 C
     - 1.751 ns
     - 0.769 ns
   * - typical, 1.20 V, 25 C
     - 1.121 ns
     - 0.488 ns
   * - fast, 1.32 V, -40 C
     - 0.766 ns
     - 0.331 ns

.. list-table:: Clock tree figures (R5)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Clock skew, as sign-off reports it
     - 0.166 ns
     -
   * - Largest departure of a port register's clock from the mean, ``clk``,
       slow
     - 0.060 ns
     - 0.5 ns
   * - Largest departure of a port register's clock from the mean, ``pclk``,
       slow
     - 0.010 ns
     - 0.6 ns
   * - Worst clock slew, typical
     - 67 ps
     - 150 ps

The port budgets are counted from the mean arrival at the block's registers.
A chip register that exchanges data with the block meets the budgets as
written when its clock edge arrives together with the block's registers,
which means that the chip's tree must deliver the edge to the block's clock
pin earlier by the insertion delay. A top that times with the Liberty views
sees the delay in their arcs.

Port timing
-----------

An input budget is the time from the clock edge at the block's registers to
the arrival of data at the pin. An output budget is the time that the chip
needs after the pin, up to the next edge at its capture register. The block
takes the rest of the period. Every input was timed as driven by a
``sg13g2_buf_2``, and every port with a load of 15 fF.

.. list-table:: Port budgets, from the mean clock arrival at the block's registers
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Direction
     - Maximum
     - Minimum
   * - ``rs_valid``, ``rs_row_end``, ``rs_data``
     - West
     - ``clk``
     - in
     - 2.9 ns
     - 0.0 ns
   * - ``rs_ready``
     - West
     - ``clk``
     - out
     - 3.3 ns
     - 0.0 ns
   * - ``slm_valid``, ``slm_data``, ``trig_strobe``, ``trig_phase``
     - East
     - ``clk``
     - out
     - 4.0 ns
     - 0.0 ns
   * - ``enc_valid``, ``enc_count``, ``enc_time``
     - North
     - ``clk``
     - in
     - 3.6 ns
     - 0.0 ns
   * - ``enc_timebase``
     - North
     - ``clk``
     - out
     - 3.6 ns
     - 0.0 ns
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - South
     - ``pclk``
     - in
     - 8.0 ns
     - 0.0 ns
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - South
     - ``pclk``
     - out
     - 8.0 ns
     - 0.0 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, shift mode
     - South
     - ``clk``
     - in, out
     - 10.0 ns
     - 0.0 ns
   * - ``scan_in[15]``, ``scan_out[15]``, shift mode
     - South
     - ``pclk``
     - in, out
     - 10.0 ns
     - 0.0 ns

The resets and the func mode's ``scan_out`` have no clock. ``rst_n`` and
``presetn`` are bounded by a maximum delay of 5.0 ns from the pin to the
reset synchronizers, and ``scan_out`` by 10.0 ns, both without clock latency
and without a hold check.

The hand-off SDC writes each budget as a delay from the clock pin. An input's
maximum delay is its budget plus the late arrival, an output's maximum delay
is its budget less the late arrival, and the minimum delay is the early
arrival, negated for an output. The late and early arrivals are those of the
register nearest the mean, under the 5% derates. At the slow corner the east
outputs, for example, read ``-max 2.1611`` (4.0 ns less 1.8389 ns).

.. list-table:: Arrivals behind the hand-off SDC, late and early (V2)
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``pclk``
   * - slow
     - 1.8389, 1.6637 ns
     - 0.8084, 0.7314 ns
   * - typical
     - 1.1767, 1.0647 ns
     - 0.5121, 0.4634 ns
   * - fast
     - 0.8041, 0.7275 ns
     - 0.3471, 0.3140 ns

Every port met its budget at every corner in R5. The worst output setup slack
was +1.324 ns (``slm_data[178]``, slow) and the worst output hold slack
+0.152 ns (``pslverr``, fast), both in the func mode.

Input hold
~~~~~~~~~~

The minimum input delay of 0.0 ns means that the block was signed off for
inputs that change no earlier than the early clock arrival at its registers.
Counted from the edge at the clock pin, this is the early arrival of the
hand-off SDC. Less the worst input hold slack of each clock, it gives the
time for which the chip must hold every input after the clock edge at the
block's pin. The worst port sets the figure, and every other port needs less.

.. list-table:: Input hold, func mode
   :header-rows: 1

   * - Corner
     - Clock
     - Minimum input delay from the pin (V2)
     - Worst input hold slack (R5)
     - Hold after the edge at the pin
   * - slow
     - ``clk``
     - 1.664 ns
     - +0.209 ns, ``enc_count[31]``
     - 1.45 ns
   * - typical
     - ``clk``
     - 1.065 ns
     - +0.104 ns, ``enc_count[31]``
     - 0.96 ns
   * - fast
     - ``clk``
     - 0.728 ns
     - +0.039 ns, ``enc_count[31]``
     - 0.69 ns
   * - slow
     - ``pclk``
     - 0.731 ns
     - +0.490 ns, ``pwdata[8]``
     - 0.24 ns
   * - typical
     - ``pclk``
     - 0.463 ns
     - +0.277 ns, ``pwdata[8]``
     - 0.19 ns
   * - fast
     - ``pclk``
     - 0.314 ns
     - +0.155 ns, ``pwdata[8]``
     - 0.16 ns

The slacks come from sign-off's hold reports of R5. The hold of each input pin
is also in the hold arcs of the Liberty views, which V2 held to the netlist
within 0.010 ns. Outputs were signed off with a minimum output delay of
0.0 ns. No output changes earlier than 0.152 ns after the early arrival of
its clock at the block's registers (R5), and that margin must cover the hold
time of the chip's capture register and the skew between its clock and the
block's registers.

Pins
----

Every signal pin is a 0.20 x 0.72 um shape at the die edge. West and east pins
are on Metal3 (540 pins), north and south pins on Metal4 (186 pins). Each
head's raster pins on the west edge and its SLM and trigger pins on the east
edge stand level with the half of a logic strip that serves the head. The
encoder pins on the north edge and every south pin lie in the open east part
of the spine. The positions below are pin centres in the block's coordinates.

.. list-table:: West and east pins, y in um (R5)
   :header-rows: 1

   * - Head
     - West: ``rs_valid``, ``rs_row_end``, ``rs_data``, ``rs_ready``
     - East: ``slm_valid``, ``slm_data``, ``trig_strobe``, ``trig_phase``
   * - 0
     - 1,153.74 to 1,343.58
     - 1,131.06 to 1,281.42
   * - 1
     - 900.06 to 968.10
     - 925.26 to 1,087.38
   * - 2
     - 543.90 to 600.18
     - 395.22 to 577.50
   * - 3
     - 165.06 to 283.50
     - 202.02 to 380.94

.. list-table:: North and south pins, x in um (R5)
   :header-rows: 1

   * - Edge
     - Ports
     - Position
   * - North
     - ``enc_valid``, ``enc_count``, ``enc_time``, ``enc_timebase``
     - 1,859.04 to 2,033.76
   * - South
     - APB and ``irq``
     - 1,859.04 to 2,206.56
   * - South
     - ``clk``, ``pclk``
     - 2,094.24, 1,904.16
   * - South
     - ``rst_n``, ``presetn``
     - 1,938.72, 1,905.12
   * - South
     - ``scan_en``, ``test_mode``
     - 1,939.68, 1,956.00
   * - South
     - ``scan_in``, ``scan_out``
     - 2,207.52 to 2,248.80, 1,940.64 to 1,955.04

The LEF gives every pin shape, and the interface description gives the
function of every port.

Power
-----

The block has one supply, VDD, and ground, VSS. Both are brought out as the
block's TopMetal1 straps, and TopMetal2 is left free for the chip.

.. list-table:: Grid (R5)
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
     - TopMetal1, SRAM Metal4 supply pins
   * - TopMetal1 straps, VDD and VSS pairs 4.4 um apart
     - north-south
     - 2.2 um
     - 50.4 um
     - block pins

The Metal5 straps cross the SRAM macros and join their ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins. ``VDDARRAY!`` is joined to VDD inside the
block, so the macros need no supply of their own.

The chip feeds the block where its TopMetal2 straps cross the block's
TopMetal1 straps. The IR-drop figure assumes east-west TopMetal2 straps at a
100 um pitch, VDD and VSS alternating, with a via stack at every crossing.
These crossings are the power sources of the sign-off configuration
(``signoff/ete.toml``).

.. list-table:: Assumed feed points, block coordinates
   :header-rows: 1

   * - Net
     - TopMetal2 straps, y
     - TopMetal1 strap centres, x
     - Points
   * - VDD
     - 50, 250, 450 ... 1,450 um (8 straps)
     - 39.68 to 2,257.28 um, every 50.4 um (45 straps)
     - 360
   * - VSS
     - 150, 350, 550 ... 1,350 um (7 straps)
     - 35.28 to 2,252.88 um, every 50.4 um (45 straps)
     - 315

The drop below holds only if the chip's straps cross the block at these
heights, or at more of them. With other straps, the drop must be computed again
from the chip's own crossings as the power sources.

.. list-table:: Power and IR drop (R5)
   :header-rows: 1

   * - Figure
     - Value
   * - Power, typical corner, func mode
     - 97.56 mW
   * - Internal, switching, leakage
     - 84.15, 13.40, 0.01 mW
   * - Clock, registers, logic, SRAM macros
     - 17.78, 38.26, 4.42, 37.09 mW
   * - Static drop on VDD, worst at (12.02, 1,315.10) um
     - 0.069% (0.832 mV), limit 3%
   * - Static drop on VSS, worst at (50.16, 911.37) um
     - 0.068% (0.814 mV), limit 3%

The activity comes from the testbench's ``workload`` run, in which all four
heads send one row every 64 cycles, with ``clk`` at 7.272 ns and ``pclk`` at
20 ns over 99.8 us. The power was computed at the typical corner (1.20 V,
25 C) and the static drop from it, with ideal supplies at the feed points.
The simulation had no cell delays, so glitch power is left out.

Panel set-up
------------

Software writes a head's ``ROWS``, ``START``, ``PITCH`` and ``ZONE_SHIFT``, and
every offset-table zone that the panel's rows reach, before it writes
``HEAD_CMD.start``. The zones are ``(r >> ZONE_SHIFT) mod 256`` for the rows
``r`` from 0 to ``ROWS - 1``. A row that reads an unwritten zone fires at an
undefined position with an undefined shift, and the testbench stops a run
that breaks the rule (Design review, row P9).

The start takes ``ROWS`` and ``START`` for the whole panel, so a ``ROWS``
written while a panel is active applies only from the next start, and a
finished panel stays finished. ``PITCH`` and ``ZONE_SHIFT`` are read as each
row is issued, so a change during a panel applies to the rows still to be
issued, and their zones must be written too (Newtown-ETE specification,
Target generator, Offset tables, and Panel start, panel end and head
disable).

Resets
------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both are
active low. The chip can assert either reset at any time, asynchronously to
both clocks, and need not align either edge to a clock, because the block
synchronizes both edges of ``rst_n`` and the release of ``presetn``.

The clk domain's synchronizer asserts and releases its reset at clk edges. The
domain's registers are cleared just after the second clk edge after ``rst_n``
falls, or the third if the fall comes just before a clk edge, and its cycle 0
starts at the third clk edge after ``rst_n`` rises. A pulse of any length is
caught and gives at least one cycle in reset. ``presetn`` is asserted
asynchronously and released through a two-stage ``reset_sync``, so the pclk
domain's cycle 0 starts at the second pclk edge after ``presetn`` rises. The
clk reset state also reaches the pclk side of the APB bridge as ``flag_p``,
which is 1 from the fall of ``rst_n`` until the second pclk edge after its
rise.

The chip must meet three conditions:

* ``clk`` must run while ``rst_n`` is low, since the clk domain enters reset
  only at clk edges. With ``clk`` stopped, its registers and outputs keep
  their values until ``clk`` runs again.
* ``pclk`` must run for the release of ``presetn`` and for ``flag_p``.
* ``test_mode`` and ``scan_en`` must be low in function. With ``test_mode``
  high the synchronizers are bypassed and the pins drive the resets directly.

The specification sets no order between the two releases, and either reset
can be applied alone at any time, for any length.

.. list-table:: One reset alone
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n``
     - The clk domain returns to its reset state, heads included, and its
       outputs (``rs_ready``, ``slm_valid``, ``slm_data``, ``trig_strobe``,
       ``trig_phase``) are 0. ``enc_timebase`` is 0 while the domain is in
       reset and counts from 0 in cycle 0. ``STATUS`` and ``IRQ_EN`` are
       cleared. The pclk side runs on.
   * - ``presetn``
     - The pclk side of the bridge returns to idle and drops its request.
       ``irq`` is 0 for the first three pclk edges after the release. The
       clk domain and the heads run on, and ``STATUS`` and ``IRQ_EN`` keep
       their values.

Because the block and the encoder front end read one cycle count on
``enc_timebase``, a reset of either side cannot put the two time bases a cycle
apart.

Pclk edges around a clk reset are counted from the first after ``rst_n``
falls, edge 1.

.. list-table:: APB accesses around a reset
   :header-rows: 1

   * - Case
     - Outcome
   * - An access that starts at edge 1
     - It is an access in flight, as below.
   * - An access that starts from edge 2 up to the third pclk edge after
       ``rst_n`` rises
     - It completes with ``pslverr`` and has no effect, then or later.
   * - An access in flight when ``rst_n`` falls, already performed by the clk
       side
     - It completes normally. An offset-table write performed before the clk
       domain enters reset is written whole.
   * - An access in flight when ``rst_n`` falls, not yet performed
     - It completes with ``pslverr`` at edge 5 for a pulse of any length, and
       is never performed later. ``pready`` rises at most five pclk cycles
       after ``rst_n`` rises.
   * - An access while ``presetn`` is low
     - No transfer is accepted, and ``pready`` stays low.
   * - An access in flight when ``presetn`` falls
     - If the clk side took the request before it saw the request drop, the
       access is performed with the held address and data and its response is
       dropped. A write cut by ``presetn`` can therefore have taken effect or
       not, and software must read it back or write it again.
   * - The first access after ``presetn`` rises
     - The pclk side raises no request until the synchronized acknowledge has
       read 0 in three pclk cycles in a row. The access waits with ``pready``
       low for those cycles and then completes normally, or with ``pslverr``
       while a clk reset is seen (``flag_p`` at 1).

In the testbench runs ``reset_clk`` and ``reset_pclk`` each reset is applied
alone in mid traffic, with an access in the first cycle after the release,
and ``reset_pulse`` steps ``rst_n`` pulses from below one clk period to three
pclk periods across the pclk phase, each with an access waiting or just
performed. ``reset_clk`` and ``reset_pclk`` passed on the RTL, the
synthesized netlist and the routed netlist (R5), and with the drawn pclk of
release 1.1.1 on all four builds (F3, HS3). The four-state reset check started
with every register unknown and released both resets, ``rst_n`` 4.1 ns ahead
of ``presetn``. It found no control or data output unknown afterwards, on the
RTL and on the routed netlist (R5).

Neither reset clears the four offset tables: they are SRAM macros without a
reset value, which hold unknown data after power-up and keep what was written
through ``rst_n`` and ``presetn``. A clk reset never corrupts an entry, since
a write is either performed whole before the clk domain enters reset or not
at all. After power-up software writes the zones of each head before its
first panel (Panel set-up).

Scan and test mode
------------------

The block has full scan in 16 chains, stitched by location in the layout.
``scan_en`` drives the scan enable of every flop and the test enable of every
clock gate, and it holds every SRAM enable off. ``test_mode`` bypasses the two
reset synchronizers, so that ``rst_n`` and ``presetn`` drive every reset
directly. In the RTL ``scan_out`` is tied low, and only the routed netlist
holds the chains.

.. list-table:: Chains (R5)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0, 2, 5, 7, 10, 12
     - ``clk``
     - 466
   * - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - ``clk``
     - 467
   * - 15
     - ``pclk``
     - 92

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and no chain is
inverted. No scan DEF is handed off, and the order of the flops follows from
the netlist. A synchronizer's first stage is always followed by its own second
stage. Chain 15 ends on ``u_bridge.held_address[6]``, which has no reset, so
``scan_out[15]`` is unknown after reset until the chain has been shifted or
an APB access has loaded that register.

.. list-table:: Modes
   :header-rows: 1

   * - Setting
     - Func
     - Shift
   * - ``scan_en``, ``test_mode``
     - 0, 0
     - 1, 1
   * - ``rst_n``, ``presetn``
     - functional
     - held at 1
   * - ``clk``, ``pclk``
     - 7.2727, 20 ns
     - 40, 40 ns
   * - Functional inputs
     - timed
     - held still
   * - Functional outputs
     - timed
     - 40 ns maximum delay, no hold check
   * - ``scan_in``
     - taken as 0
     - 10.0 ns budget, clock as in the chain table
   * - ``scan_out``
     - 10.0 ns maximum delay, no hold check
     - 10.0 ns budget

In the shift mode sign-off gave +1.252 ns of setup slack at the slow corner
and +0.077 ns of hold slack at the fast corner (R5). The hold of the scan
inputs follows as for the functional inputs.

.. list-table:: Scan input hold, shift mode
   :header-rows: 1

   * - Corner
     - Clock
     - Minimum input delay from the pin (V2)
     - Worst input hold slack (R5)
     - Hold after the edge at the pin
   * - slow
     - ``clk``
     - 1.664 ns
     - +0.313 ns, ``scan_in[3]``
     - 1.35 ns
   * - typical
     - ``clk``
     - 1.065 ns
     - +0.164 ns, ``scan_in[3]``
     - 0.90 ns
   * - fast
     - ``clk``
     - 0.728 ns
     - +0.077 ns, ``scan_in[3]``
     - 0.65 ns
   * - slow
     - ``pclk``
     - 0.731 ns
     - +0.374 ns, ``scan_in[15]``
     - 0.36 ns
   * - typical
     - ``pclk``
     - 0.463 ns
     - +0.205 ns, ``scan_in[15]``
     - 0.26 ns
   * - fast
     - ``pclk``
     - 0.314 ns
     - +0.107 ns, ``scan_in[15]``
     - 0.21 ns

The chains were checked by the scan shift simulation on the routed netlist.
The check traces each chain from ``scan_out`` back to ``scan_in`` through
buffers, hold cells and inverters, and requires every scan flop on exactly one
chain with one clock. It then shifts an 8-bit marker followed by ``0011``
repeated into all 16 chains at once, in the shift mode with both clocks at
40 ns, for 531 cycles, the longest chain plus 64. Every bit at ``scan_out`` is
compared from the cycle in which the first bit must arrive, so a chain one
flop longer or shorter fails (C2). On R5 all 7,091 flops lay on the 16 chains
and every chain passed with no mismatch, and the bad case, a scan enable tied
low on one flop of chain 15, failed.

Rev B adds no flop, so its chains are the base's. The same check passed on
the rev B netlist, 7,091 flops on 16 chains (E1).

160 MHz grade
-------------

The 160 MHz grade has the same outline, pins, macros, power grid, ports and
SDC as the block above, with ``clk`` at 6.25 ns in the func mode. Its port
budgets are the same in ns, so each core port keeps 1.02 ns less inside the
block than at 137.5 MHz. The crossing bounds between clk and pclk stay at
7.2727 ns, so ``pclk`` must not exceed 64.4 MHz (Clocks). The grade's base
is H5, signed off in HS1, and its rev B is HE5, an ECO on H5, signed off in
HS3.

``make grade-handoff`` writes the grade's base views into
``build/ete_160/handoff``, and ``make grade-revb-handoff`` rev B's into
``build/ete_160_revb/handoff``, with the same files, checks and bad cases as
the release's views. Both were built and read back with no warning. Each
netlist gives sign-off's slack in every mode and corner, and the Liberty
views agree with the netlists within 0.010 ns at 686 ports (V4, V5).

Compact derivative
------------------

``build/ete_compact`` holds the compact derivative: rev B's function,
ports, pin names, pin sides, constraints and clocks in a die of
2,200.00 x 1,120.00 um. It is a layout of its own (CF2), signed off in CS2,
and not an ECO on any released layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Rev B (``build/ete_revb``)
     - Derivative (``build/ete_compact``)
   * - Die
     - 2,269.92 x 1,512.00 um (3,432,119 um2)
     - 2,200.00 x 1,120.00 um (2,464,000 um2)
   * - Core
     - 2,249.76 x 1,489.32 um, 10.08 um inside the die in x and 11.34 um in
       y
     - 2,179.68 x 1,096.20 um, 10.08 um from the west and 11.34 um from the
       south edge, 10.24 um from the east and 12.46 um from the north edge
   * - Layout
     - ECO on R5
     - own layout from synthesis of the 160 MHz grade's rev B source at
       7.2727 ns
   * - Registers
     - 7,091 (E1)
     - 7,248, every one a scan flop (CF2)
   * - Scan chains
     - 15 clk chains and chain 15 of 92 pclk registers, R5's order
     - 15 clk chains of 477 registers and chain 15 of 93 pclk registers, in
       the derivative's own order (CF2)
   * - ``ID``
     - 0xE7E00104
     - 0xE7E01004

The derivative matches rev B at every port in every cycle, ``ID[15:8]``
aside: it runs rev B's testbench and model, patched for its revision code,
with its configured runs and its second run list, on the RTL and on both
netlists. The extra registers of the grade's source (the tracker's partial
products, ``unreleased``, the revision register) change no port value. The
scan chains differ from rev B's, so test patterns made for rev B do not apply
to the derivative.

Release 1.3's derivative reads ``ID`` as rev B's (Design review,
row BF1), so the chip team tells it apart by its hand-off: the build folder,
the hash of its ``final.def`` that the README lists, and the outline of its
LEF, 2,200.00 by 1,120.00 um. From release 1.4 the derivative reads
0xE7E01004 and its ECO ``ete_compact_eco1`` 0xE7E01104, so software tells the
two apart by ``ID[15:8]`` (interface description, Revision codes). The
derivative's spare cells add no port and change no pin.

Guard bypass revision
~~~~~~~~~~~~~~~~~~~~~

``ete_compact_eco1`` is the derivative with the guard bypass, made in the
metal layers alone. It has the derivative's outline, pins, ports, cells and
places, clock tree and grid, and differs in seven masks: Metal1, Metal2,
Metal3, Metal4, Via1, Via2 and Via3 (GDS comparison, run EM4). A chip taped
out with the derivative takes the ECO by those seven masks. Its views come
from ``make compact-eco1-handoff`` in ``build/ete_compact_eco1/handoff``.

``CTRL[8]`` (``guard_bypass``) resets to 0 on ``rst_n`` and is kept through
``presetn``. Software sets it when the tool maker allows rows to be exposed
before their data are complete, and then a hit fires although its row is
still being written. It reads back at bit 8 and takes effect from the cycle
after the access cycle, and it can be set or cleared at any time, in
mid-row too. A row fired under the bypass is sent on as fired when the bit is
cleared. With the bit at 0 the ECO behaves as the derivative in every cycle.

.. list-table:: Pins of the derivative (CF2)
   :header-rows: 1

   * - Edge
     - Pins
     - Span
   * - West, raster inputs and ``rs_ready``
     - 268, 67 for each head, level with the head's strip half
     - y = 163.38 to 952.14 um
   * - East, SLM outputs and triggers
     - 272, 68 for each head, level with the head's strip half
     - y = 191.94 to 934.50 um
   * - North, encoder
     - 65
     - x = 1,859.04 to 2,067.36 um
   * - South, APB, scan, clocks and resets
     - 121
     - x = 1,859.04 to 2,157.60 um

Pins lie on Metal3 on the west and east edges and on Metal4 on the north and
south edges, as in the release. A top must take the derivative's own LEF,
since every coordinate differs from rev B's.

The grid has the release's layers, widths and pitches. The sign-off
configuration (``signoff/ete_compact.toml``) feeds it where TopMetal2 straps
at a 100 um pitch cross the block's TopMetal1 straps:

.. list-table:: Assumed feed points of the derivative, block coordinates
   :header-rows: 1

   * - Net
     - TopMetal2 straps, y
     - TopMetal1 strap centres, x
     - Points
   * - VDD
     - 50, 250 ... 1,050 um (6 straps)
     - 39.68 to 2,156.48 um, every 50.4 um (43 straps)
     - 258
   * - VSS
     - 150, 350 ... 950 um (5 straps)
     - 35.28 to 2,152.08 um, every 50.4 um (43 straps)
     - 215

``make compact-handoff`` writes the derivative's views into
``build/ete_compact/handoff``, with the same files, checks and bad cases as
the release's views. Its LEF is 2,200.00 by 1,120.00 um with the 726 pins,
its netlist gives sign-off's slack in every mode and corner, and its Liberty
views agree with the netlist within 0.010 ns at 686 ports (V10).

What was not checked
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Run
   * - Inside of the SRAM macros
     - Black boxes in DRC and LVS. Their pins, their edges and the spacing of
       the block's metal to them were checked.
     - R5
   * - Kit's extra DRC rules
     - Left out of sign-off. Run once, on the base GDS only, 862 rules, no
       marker.
     - R5, D1
   * - Metal density
     - Not checked. The flow draws no metal fill, only fill cells in the rows.
     - R5, D1
   * - Stricter antenna deck
     - Not run. Sign-off's own antenna check found no net over the rules.
     - D1, R5
   * - Router's rule check
     - It skips some ``LEF58_ENCLOSURE`` rules of the LEF, and holds nets with
       a non-default rule to the LEF's spacing. DRC on the GDS found no
       marker.
     - R5
   * - Parasitic corners
     - Slow and fast are the kit's nominal extraction with every capacitance
       scaled by 1.12 and 0.88.
     - R5
   * - Scan mode in the equivalence proof
     - The netlists were compared with ``scan_en`` and ``test_mode`` at 0, and
       ``scan_out`` was left out. The scan shift simulation covers the chains.
     - R5
   * - RTL against the netlist
     - 43 of 24,680 compare points, all in the tracker's error pipeline, rest
       on 20,000 random cycles rather than a proof.
     - R5
   * - Capture cycles
     - Capture cycles were not simulated, and no mode with ``test_mode`` high
       and ``scan_en`` low was timed. The scan and reset simulations have no
       delays.
     - R5, C2
   * - Clock crossings in the shift mode
     - Not searched. The search is structural, and pulse widths and data
       stability are left to the testbench.
     - R5
   * - Power
     - Computed at the typical corner only, without glitch power.
     - R5
   * - IR drop
     - Static, with ideal supplies at the assumed feed points. The chip's own
       TopMetal2 straps are an assumption.
     - R5
   * - Hand-off views
     - ``ete_pg.v`` was not read back. The LEF pins were not compared with the
       GDS pin shapes, and no top was routed to them. The clock latency arcs
       of the Liberty views were not compared with a top's clock tree.
     - V2
   * - Rev B
     - Its hand-off views are built and checked as the base's, from its own
       sign-off output.
     - V3
   * - Bridge refusal of an access performed at the last clk edge before a
       clk reset
     - Not simulated, since the simulations have no delays. The refusal edge
       is derived in the specification from the clock periods and the
       constraints' bounds on ``rst_n`` and on the clk to pclk crossing,
       which sign-off checks.
     - every build's sign-off
   * - Compact derivative and its ECO
     - Release 1.4's derivative (CS4) and its ECO (ES2) were not run with
       the kit's extra DRC rules. The ECO's bypass register path was timed
       by sign-off with every path, not reported alone. For release 1.3's
       derivative: the kit's extra DRC rules ran once on its GDS, 862 rules, no marker
       (D2). Metal density and the stricter antenna deck were not run on
       it. Its SRAMs are black boxes in DRC and LVS as in the
       release. Its global route left three gcell edges one track over the
       router's kept-back capacity, which detailed routing met with no
       violation.
     - CF2, CS2, D2
