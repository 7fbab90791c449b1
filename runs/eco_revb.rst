E1: the rev B ECO on the routed base
====================================

E1 is the layout that ``make revb-layout`` builds: the rev B RTL (the frozen
RTL with ``eco/rtl.patch``) synthesized with the base's script, patched into
the routed base R5 by ``flow/eco_match.py`` and laid out by
``flow/eco_revb.tcl``. Nothing of the base's flow ran again.

The patch
---------

The synthesized rev B netlist has 35,332 cells against the base's 35,289.
Simulated against the routed base netlist with the same drawn register,
port and macro values, 129 register inputs differ. Each head's hit nets and
release net carry the replaced signals:

.. list-table::
   :header-rows: 1

   * - Head
     - Hit: loads moved to the fire, gates split
     - Release: loads moved to the new release
   * - 0
     - 4, 7
     - 22, 0
   * - 1
     - 7, 6
     - 21, 0
   * - 2
     - 9, 11
     - 23, 0
   * - 3
     - 6, 17
     - 21, 0

The new fire and release come from copies of the rev B guard, whose inputs
(the hit, the slot bits, bits 2 to 15 of the count difference, the formatter's
slot and ``since_fire``) all match base nets. Three register inputs (``phase_q[0]`` of head 1 and
``phase_q[1:0]`` of head 2) take one AND gate each beside their base logic.
The underrun flags and the ID's revision bit take copies of their rev B
cones. The patch's 179 gates were then
mapped again for depth as one block, which gave 140 cells. Resimulated, every
endpoint equals the rev B netlist's. The patch adds no register, so no clock
leaf and no scan chain changes: the leaf slots that the base kept for rev B
(173 in each trigger generator, 184 in the register file) stay free.

.. list-table:: Cells the ECO adds, resizes and moves
   :header-rows: 1

   * - Kind
     - Cells
   * - Logic of the patch (NAND, NOR, AND-OR and XOR gates, 18 inverters)
     - 140
   * - Buffers of the repair (slew and fanout on the new nets, then hold)
     - 40
   * - Base cells resized or moved
     - 0
   * - Added, resized and moved, against the budget of 200
     - 180
   * - Base cells removed, left without a load
     - 77

The 77 removed cells are the base gates between the old hit and release
nets and their loads that the patch replaced. They are named in the frozen
table of ``signoff/ete_revb.toml``.

Where the cells went
--------------------

Each new cell was placed at the median of the pins it connects to and then
legalized alone, every base cell held. Of the 140 cells of the patch, 131
lie north of y = 300 um and west of x = 1,800 um, 4 lie at the south end
beside the register file and the bridge, and 5 in the spine's open east
part. The new nets were routed incrementally, and the router then reported 0
violations and 0 antenna violations.

Timing
------

Before its repair, on extracted wires, the ECO stage timed the worst new
path at -0.94 ns (a head's since_fire, through the count difference and the
guard). The repair, with every base cell and net held, inserted 36 buffers
for slew and fanout on the new nets, upsized 8 of the new cells for setup and
added 4 hold buffers, and left +0.057 ns.

.. list-table:: Fire path at the slow corner (``check-loops``)
   :header-rows: 1

   * - Head
     - Base (R5)
     - Rev B (E1)
   * - 0
     - +1.654 ns
     - +0.231 ns
   * - 1
     - +1.652 ns
     - +0.330 ns
   * - 2
     - +1.868 ns
     - +0.296 ns
   * - 3
     - +1.535 ns
     - +0.450 ns

In rev B the fire path starts at the row counts: the guard waits for the
difference of the hit and release counts, which the base computes in a
ripple of about 3.9 ns. The compare, hit and reload loops stay within
0.02 ns of the base's (head 2, +1.491 to +1.471 ns), and the tracker's is
+1.176 ns against +1.175 ns.

Failed attempts
---------------

* Mapped for area, the patch was 127 cells but its paths were -2.9 ns short,
  and the repair left -0.13 ns with 88 more cells.
* A registered lead flag (the count difference one cycle early) added four
  flops and still missed: its input needs the same hit and release.
* Two patches that passed every drawn pattern failed the equivalence check:
  one took a register's next value for the register, one missed the STATUS
  clear. The stimulus now draws register accesses and near counts, and the
  equivalence checker proves the E1 netlist equal to the rev B RTL.

Sign-off
--------

``signoff run signoff/ete_revb.toml --record`` on E1 gave::

    SIGNOFF PASS ete_revb: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (R5)
     - Rev B (E1)
   * - Setup slack, slow corner, func and shift
     - +0.812, +1.252 ns
     - +0.316, +0.658 ns
   * - Hold slack, fast corner, func and shift
     - +0.039, +0.077 ns
     - +0.036, +0.074 ns
   * - Clock skew, port skew
     - 0.166, 0.060 ns
     - 0.168, 0.063 ns
   * - Static IR drop, power on the workload
     - 0.069%, 97.6 mW
     - 0.069%, 97.6 mW
   * - Cells added, resized, moved (goal: at most 200)
     -
     - 180, 0, 0
   * - Coverage, lines and branches
     - 99.8%, 99.1%
     - 99.8%, 98.7%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20

Frozen: ports, pins, pin order, outline, clock tree and placement pass, the
last with the 77 removed cells allowed by name. Equiv and rtl prove the E1
netlist against the rev B netlist and RTL, rtl leaving the same 43 tracker
points to random cycles as in the base. The own checks pass on E1: the scan
shift through all 16 chains (7,091 flops), the four-state reset check with
ID 0xE7E00104, the routed measurements (SRAM clock lead 0.320 to 0.476 ns),
the loop slack, and the ECO budget (180 of 200, and the bad case with a
budget of 10 fails).

Rev B's setup slack falls from +0.812 to +0.316 ns because its worst path is
now the fire path through the row counts (see the trigger-loop record).
Rev B's one lost branch is the formatter's write bypass, which rev B should
not reach, since a fired row is complete and its slot is not written again
until its read window ends.
