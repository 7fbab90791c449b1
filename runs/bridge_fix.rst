Bridge fix: revisions A1 and B1 (runs BX1 to BX5, V6 to V9)
===========================================================

Release 1.2 mends the APB bridge's hang on short ``rst_n`` pulses (review row
P2) and its refusal at the third pclk edge (BF4) as a functional ECO on each
released layout: A1 on R5, B1 on E1, and the grade's A1 and B1 on H5 and HE5.
A waiting access is refused at the fourth pclk edge after ``rst_n`` falls,
for every pulse (specification, APB bridge). The start layouts are unchanged
and keep both faults.

The fix
-------

``eco/bridge_rtl.patch`` adds one register to the bridge, ``refuse_waiting``,
loaded at every pclk edge with ``req`` and ``flag_p`` of the two edges
before, and refuses a waiting access on it in place of the released
three-edge rule. ``flag_p`` keeps its two stages, so ``start`` and the
refusal of a new access are as released (BF3). The register is reset with
``req`` by the pclk reset. The plan's two examples of a record were worked
through first and both fail: a record of the reset alone refuses the access
set up in the first cycle after ``flag_p`` falls (BF8), and registers cleared
by ``rst_n`` hold through a long pulse and move the refusal after it (BF9).
The RTL patch and ``eco/bridge_model.patch`` apply to all four sources. The
testbench needs ``eco/bridge_tb.patch`` for the base and
``eco/bridge_tb_revb.patch`` for rev B, whose copy already holds the switch
of the model comparison that the first patch adds (BF5).

ECO stages (BX1)
----------------

``make fix-layout`` and ``make grade-fix-layout`` synthesize each patched copy,
let ``flow/eco_match.py`` find the gates that the start does not hold, and
run ``flow/eco_bridge.tcl`` on the start's ``final.odb``. Each stage took
about 20 s. The patch reads ``psel`` and ``penable`` by their port names, and
the first layouts wired them to the ports past their input buffers, which
sign-off's ``port_buffers`` item caught. The stage now reads every input port
through its buffer.

.. list-table::
   :header-rows: 1

   * - Build
     - Start
     - Cells added
     - Start gates removed
     - pclk leaf (sinks after)
     - Chain 15 after
     - Repair cells
   * - A1
     - R5
     - 12
     - 7
     - ``clknet_leaf_12_pclk`` (8), 236 um from its buffer
     - ``prdata[30]``, 93 registers
     - 0
   * - B1
     - E1
     - 12
     - 7
     - ``clknet_leaf_12_pclk`` (8), 227 um
     - ``prdata[28]``, 93 registers
     - 0
   * - Grade A1
     - H5
     - 12
     - 5
     - ``clknet_leaf_9_pclk`` (8), 173 um
     - ``held_address[10]``, 93 registers
     - 0
   * - Grade B1
     - HE5
     - 13
     - 5
     - ``clknet_leaf_9_pclk`` (8), 173 um
     - ``held_address[10]``, 93 registers
     - 0

Each leaf clocks ``flag_last`` (and ``req`` in R5 and E1, the flag's stages in H5
and HE5), and held seven
sinks, so one slot was free under the fanout limit of 8. The cells count 12
against the release's budget of 20, and B1 brings rev B to 192 of 200 cells
against R5; the grade's B1 counts 13 against 18 and brings HE5's 182 to 195.

Sign-off (BX2)
--------------

``signoff run signoff/NAME.toml --record`` on each configuration, four side
by side at ``-j 4``, with the lock, the grade's locked limits, the
``[frozen]`` table against the start and the cell goal. Each ran every check.
The testbench of these runs was the one before the fixes of the ``random``
seeds (``runs/random_seeds.rst``); the runs of the final testbench are below.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - A1
     - E1
     - B1
   * - Verdict
     - PASS (K4)
     - ``SIGNOFF PASS ete_reva1: 30 passed``
     - PASS (K4)
     - ``SIGNOFF PASS ete_revb1: 30 passed``
   * - Setup func, slow
     - +0.812 ns
     - +0.812 ns
     - +0.316 ns
     - +0.316 ns
   * - Setup shift, slow
     - +1.252 ns
     - +1.254 ns
     - +0.658 ns
     - +0.658 ns
   * - Hold func, fast
     - +0.039 ns
     - +0.039 ns
     - +0.036 ns
     - +0.036 ns
   * - Hold shift, fast
     - +0.077 ns
     - +0.077 ns
     - +0.074 ns
     - +0.074 ns
   * - Power, IR drop
     - 97.4 mW, 0.069%
     - 97.4 mW, 0.069%
     - 97.4 mW, 0.069%
     - 97.4 mW, 0.069%
   * - Coverage, lines and branches
     - 99.8%, 99.1%
     - 99.8%, 99.1%
     - 99.8%, 99.1%
     - 99.8%, 99.1%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The grade's, at 6.25 ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - H5
     - Grade A1
     - HE5
     - Grade B1
   * - Verdict
     - PASS (K4)
     - ``SIGNOFF PASS ete_160_reva1: 30 passed``
     - PASS (HS3, K4)
     - ``SIGNOFF PASS ete_160_revb1: 30 passed``
   * - Setup func, slow
     - +0.376 ns
     - +0.376 ns
     - +0.289 ns
     - +0.289 ns
   * - Setup shift, slow
     - +1.843 ns
     - +1.843 ns
     - +1.841 ns
     - +1.840 ns
   * - Hold func, fast
     - +0.055 ns
     - +0.055 ns
     - +0.055 ns
     - +0.055 ns
   * - Hold shift, fast
     - +0.094 ns
     - +0.094 ns
     - +0.094 ns
     - +0.094 ns
   * - Power, IR drop
     - 112.2 mW, 0.133%
     - 112.1 mW, 0.133%
     - 112.1 mW, 0.133%
     - 112.1 mW, 0.133%
   * - Coverage, lines and branches
     - 99.8%, 99.1%
     - 99.8%, 99.1%
     - 99.8%, 99.1%
     - 99.8%, 99.1%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The draws held two mutants of the new logic in each configuration,
``refuse_waiting`` stuck at 0 and ``req`` stuck at 1 in its load term, and
``reset_clk+reset_pclk+reset_pulse`` caught both (rev B's ``underrun_reset``
caught the second in B1). The one survivor of each draw is bit 36 of the
phase compare, which ``make check-compare-mutant`` proves equivalent. The
frozen check allowed the listed changes only: one register on the clock tree
and the start gates that the patch removed.

Own checks (BX2)
----------------

``make build/ete_reva1-own-checks`` and the same for the other builds run the
scan shift simulation, the four-state reset check, the routed measurements,
the loop check, the check of the ``rst_n`` paths and the cell budget, whose
bad case (a budget of 2 cells) fails.

* Scan: chain 15, the pclk chain, holds 93 registers (92 in the start) and
  shifts with no mismatch in 438 compared bits (448 in the grade's). The other 15 chains are
  unchanged.
* Reset: no control output is unknown after reset, on the RTL and on the
  routed netlist, and ``ID`` reads as the start's.
* Loops, slow corner: A1 +1.175 ns tracker, +1.193 ns worst reload, +1.535 ns
  worst fire, as R5; B1 +1.176, +1.190 and +0.231 ns, as E1. The grade's A1 +0.677, +1.059
  and +1.383 ns, as H5, and its B1 +0.678, +1.014 and +0.546 ns, as HE5.
  The loops are unchanged.
* ``rst_n`` paths (BF4), from the port to the flag's stages and to the latest
  clear of the bridge's and the register file's clk registers, through the
  clk ``reset_sync``'s clear and the reset tree::

      slow_1p08V_125C  flag stages 0.209 ns, stage output 1.281 ns, tree 3.870 ns
                       to u_regfile.cfg_start[91]$_DFFE_PP0P_/RESET_B (465 pins),
                       latest clear 5.152 ns, spread 4.943 ns
      fast_1p32V_m40C  flag stages 0.086 ns, stage output 0.505 ns, tree 1.508 ns,
                       latest clear 2.013 ns, spread 1.927 ns
      latest clear 5.152 ns + crossing bound 7.2727 ns = 12.424 ns against
      the pclk period of 20.0 ns

  B1 reads the same within 2 ps. The four released builds read 4.94 to
  5.22 ns of spread at the slow corner on K4's parasitics, which
  ``signoff/pending`` gives with their fault. The constraints bound only the
  port to the ``reset_sync`` stages (5 ns); the tree is held by its recovery
  check against clk, and the latest clear lands 0.15 to 0.43 ns later than
  the plan's 5 ns. The derivation needs the ``ack`` of the last access to
  reach its synchronizer before the second pclk edge, which holds with more
  than 7 ns to spare, and the check fails on a case with an 8 ns pclk.

Runs of the final testbench (BX3)
---------------------------------

After the fixes of the ``random`` seeds, the four fix configurations' first
run lists (the configured runs, ``reset_pulse`` joined to
``reset_clk+reset_pclk``) and second run lists (the six seeds on which the
base hangs in W1, ``random`` at seed 50, which hangs the base in a wider
sweep, and the four seeds of row P4) passed on the RTL in Verilator, 94 of
94 runs. ``make fix-seeds`` and ``make grade-fix-seeds`` run the second lists
on the RTL and both netlists in sign-off:

.. list-table::
   :header-rows: 1

   * - Build
     - Runs
     - RTL
     - Netlists, from three random starts and all ones
   * - A1
     - 12
     - pass
     - 24 of 24 items pass
   * - B1
     - 12
     - pass
     - 24 of 24 items pass
   * - Grade A1
     - 11
     - pass
     - 16 of 22 items pass
   * - Grade B1
     - 11
     - pass
     - 16 of 22 items pass

On the grade's A1 and B1, ``reset_clk+reset_pclk`` at seeds 12, 16 and 17
fails on both netlists from every random start and passes from all ones::

    fail final/test=reset_clk+reset_pclk,seed=16,period_ns=6.25: fails from
    seed1, seed2, seed3: BENCH FAIL, after: [335807424] clk cycle 53712, pclk
    cycle 11381: mismatch trig_strobe: dut 1 model 0

The bridge part of the run passes (``short rst_n pulses: 40 writes, 36
refused``); the mismatch comes in its ``reset_pclk`` part. ``reset_pclk``
alone at seed 16's drawn pclk (29.504 ns, offset 25.121 ns) fails the same
way on the RTL with random initial values (``+verilator+rand+reset+2``) and
on the grade's base H5 without the fix, and passes from zero initial values
and at 7.2727 ns. Sign-off's RTL runs of the same list passed, and no
configured run reaches that clock. The cause is in the testbench. ``traffic_on_all_heads`` writes zone 0 of
each offset table only, and its panels of 400 rows with a zone shift of 8
reach zone 1 at row 256. With the slow pclk the run lasts long enough for
head 0 to read zone 1, which the SRAM and the model hold at different random
values, and at equal ones from zero or all ones. A probe in a copy of the
model flagged that read::

    PROBE unwritten table entry head 0 zone 1 read at 120979000
    [122157828] clk cycle 19539, pclk cycle 4140: mismatch trig_strobe: dut 1 model 0

It is a fault older than the fix, not mended in this release
(review row P9), and stands in ``signoff/pending`` for the grade's four
builds. Release 1.2.1 mended it (``runs/testbench_zones.rst``).

The new run's bad case (BX5)
----------------------------

``make fix-pulse-bad`` builds the base RTL with the patched model and
testbench and runs ``reset_pulse`` without the model comparison. It must
stop on the APB bound, and does, in about 70 s with the build::

    [7434083] clk cycle 1022, pclk cycle 310: no pready within 8 pclk cycles
    of rst_n rising for read of 1414 across an rst_n pulse of 2.182 ns
    falling 0.250 ns after req rose

With the base's own model and the comparison on, the run fails on the same
line, since the base's model hangs with the RTL. With the patched model it
fails on the first mismatch, one edge before, as BF7 says. A1 with the
refusal moved to edge 3 or 5 fails the run with and without the comparison
(``refused at pclk edge 3 after rst_n fell, expected 4``). The bad case runs
in CI.

Seed sweeps (BX4)
-----------------

``make build/ete_reva1-bench-sweep`` and the same for the other builds run
every configured test and ``reset_pulse`` with seeds 1 to 30, at 6.25,
6.6667, 7.0 and 7.2727 ns for the release's A1 and B1 and at 6.25 ns for the
grade's, on the RTL in the sweeps' build of the final testbench.

.. list-table::
   :header-rows: 1

   * - Build
     - Runs
     - Pass
     - W1 on the start
   * - A1
     - 1,440
     - 1,440
     - 1,296 of 1,320 (R5's RTL)
   * - B1
     - 1,440
     - 1,440
     - 1,295 of 1,320 (E1's RTL)
   * - Grade A1
     - 360
     - 360
     - 324 of 330
   * - Grade B1
     - 360
     - 360
     - 324 of 330

No run fails on the bridge, where W1 failed ``reset_clk+reset_pclk`` at six
seeds on every start.

Hand-off views (V6 to V9)
-------------------------

``make fix-handoff`` and ``make grade-fix-handoff`` wrote the views of the
four builds from their layouts and BX2's sign-off output, as V2 to V5 were
written, and every check and bad case of ``make handoff`` ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Result
     - Netlist against sign-off
     - Liberty against netlist, setup and hold
   * - V6
     - A1
     - ``HANDOFF PASS``
     - equal in every mode and corner
     - 0.0033 ns, 0.0082 ns at 686 ports
   * - V7
     - B1
     - ``HANDOFF PASS``
     - equal
     - 0.0033 ns, 0.0081 ns
   * - V8
     - grade A1
     - ``HANDOFF PASS``
     - equal
     - 0.0033 ns, 0.0090 ns
   * - V9
     - grade B1
     - ``HANDOFF PASS``
     - equal
     - 0.0033 ns, 0.0090 ns

Each took about 20 minutes beside the sign-off runs.
