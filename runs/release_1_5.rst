Release 1.5: the six function mends, new layouts and sign-off
==============================================================

Release 1.5 mends six function defects that every build of release 1.4 held
(review rows FD1 to FD6) and lays every build out again from the mended RTL.
The RTL commit is ``2bd97c5``; the flow, model, testbench and documents
follow in later commits up to ``509844a``, on which K9 ran.

Mends
-----

.. list-table::
   :header-rows: 1

   * - Row
     - Change in the RTL
     - Test
   * - FD1
     - ``raster_writer``: the row is 17 bits
     - ``long_panel``
   * - FD2
     - ``head``: ``panel_rows`` takes ``ROWS`` in every abort cycle, and the
       generator, writer and done flag read it
     - ``rows_start``
   * - FD3
     - ``reset_sync`` with ``SYNC_ASSERT``: the clk reset is a capture flop
       and two stages without reset, so it asserts at clk edges
     - ``table_reset``
   * - FD4
     - ``apb_bridge``: ``flag_p`` only into ``flag_last``, refusal of a
       waiting access at edge 5
     - ``bridge_reset``
   * - FD5
     - the ECO's ``write_read_apart`` reads a simulation-only record of the
       bypass at the row's fire
     - ``bypass_clear``
   * - FD6
     - ``refuse_waiting`` in the common bridge
     - ``pulse_wait``, ``reset_pulse``, ``make check-pulse-bad``

Layouts
-------

All layouts take about one to two minutes at eight threads. The first
layouts of the new RTL routed with no overflow on the release and the grade
(four gcell edges on the derivative, over the global router's kept-back
capacity only) and no router violation.

Three own checks and sign-off runs decided the final settings:

* The base's design-in check of rev B failed: the new synthesis placed head
  0's and head 1's row-complete registers 172 and 157 um from the nearest
  fire register, against 130 um. ``flow/row_complete_place.tcl`` now moves
  them after global placement to the centre of ``fire_q`` and
  ``since_fire`` (a first version that took ``phase_q`` too, which lies by
  the east edge, left them 145 to 186 um away). They now lie 11 to 16 um
  from the nearest fire register.
* Rev B's ECO on that base took 231 cells against the budget of 200: the
  setup repair's buffering pass spent 58 buffers on the last 0.03 ns of its
  0.05 ns margin at one endpoint. The setup repair now sizes first and
  buffers only what still fails.
* Sign-off's equivalence check then failed rev B at
  ``u_head3.u_trigger.phase_q[0]``: the ECO match had reused a base net of
  head 3's guard that differed from the rev B netlist in about one random
  vector in 5,000, which its 8,192 vectors had missed. ``flow/eco_match.py``
  now simulates 16,384 vectors a salt, and the proof passes.
* Sign-off timed rev B's register read into bit 8, through the base's drive-1
  decode gates on wires of up to 90 fF, at -0.28 ns, then -0.18 ns, while
  the flow's timer read it about 0.3 ns better::

      fail setup/func/slow_1p08V_125C: -0.18299 ns (at least 0),
           u_bridge.held_address[3]$_DFFE_PP_/Q to u_bridge.ack_rdata[8]$_DFFE_PP_/D

  The release's base now repairs the clk and pclk crossings against 6.5 ns,
  as the grade (6.2 ns) and the derivative (6.5 ns) do, and rev B's ECO
  against 7.0 ns. A placement of the ECO's cells by net centres, tried once,
  made the fire path fail by 0.36 ns and was dropped.

.. list-table:: Rev B ECO on the release's base
   :header-rows: 1

   * - Try
     - Cells
     - Sign-off
   * - Buffering repair to 0.05 ns
     - 231 (over budget)
     - equiv fails at head 3's ``phase_q[0]``, setup -0.281 ns
   * - Sizing only, 16,384 vectors a salt
     - 180
     - equiv passes, setup -0.200 ns
   * - Crossings repaired against 7.0 ns in the ECO
     - 180
     - setup -0.183 ns
   * - Base crossings against 6.5 ns, ECO against 7.0 ns
     - 180
     - setup +0.256 ns, hold +0.051 ns, frozen and equiv pass

The derivative's ECO script named synthesized nets and gates of release
1.4's netlist. Its targets were found again in the new netlist: the CTRL
write enable, the read gate of bit 8 and the ID bit's tie input by name, the
write enable's complement as the output of the inverter on it, and each
guard's select-by-hit-count multiplexer of ``slot_complete`` by simulating
the guard's cells against ``slot_complete[hit_count]``. That multiplexer is
now an a21o in heads 0, 1 and 3 and merged with the unreleased-row test into
an o21ai in head 2, so the bypass enters through a spare or2 on one input
of each, driven by a spare buf_4.

Sign-off (K9)
-------------

K9 is one clean checkout of ``509844a`` with an empty build folder and home,
into which the testbench and run lists of ``ba330b9`` were copied (the
testbench then differed from ``ba330b9``'s in comments, in one expression
that it evaluated twice instead of once, and in one unused variable). In it
``make -j 3 signoff-grade SIGNOFF_JOBS=3``, ``make -j 2 compact-signoff
compact-eco1-signoff SIGNOFF_JOBS=3`` (after ``make compact-eco1-layout``)
and ``make -j 2 signoff-release SIGNOFF_JOBS=2`` ran side by side with
``SIGNOFF_FLAGS=--record``, from 08:21 UTC. Each rebuilt its layouts byte for
byte those of the working folder. Machine memory in use, sampled every 30 s from 08:51 to 08:56 UTC, reached
45.7 GB of 47 GB with six sign-off runs at once, too close to the limit for
more than four runs side by side.

.. list-table::
   :header-rows: 1

   * - Build
     - ``final.def``
     - Sign-off
     - Setup func / shift
     - Hold
     - Own checks and second run list
   * - Base
     - ``6a994daa...``
     - ``SIGNOFF PASS``, 28 checks
     - +0.870 / +1.296 ns
     - +0.051 ns
     - pass (``make signoff-release`` exit 0, 09:16 UTC)
   * - Rev B
     - ``e9f5c8ab...``
     - ``SIGNOFF PASS``, 29 checks, 180 ECO cells
     - +0.256 / +0.768 ns
     - +0.051 ns
     - pass (same make)
   * - Grade base
     - ``0e2698a2...``
     - ``SIGNOFF PASS``, 28 checks
     - +0.366 / +2.149 ns
     - +0.063 ns
     - pass (``make signoff-grade`` exit 0, 09:07 UTC)
   * - Grade rev B
     - ``5fbaf86e...``
     - ``SIGNOFF PASS``, 29 checks, 153 ECO cells
     - +0.013 / +1.533 ns
     - +0.063 ns
     - pass (same make)
   * - Derivative
     - ``63efaff6...``
     - ``SIGNOFF PASS``, 28 checks
     - +0.562 / +1.544 ns
     - +0.055 ns
     - pass (``make compact-signoff compact-eco1-signoff`` exit 0, 09:07 UTC)
   * - ECO
     - ``a299db04...``
     - ``SIGNOFF PASS``, 29 checks, 0 ECO cells, 35 nets rerouted
     - +0.552 / +1.541 ns
     - +0.056 ns
     - pass, masks changed Metal1 to Metal4 and Via1 to Via3 alone

Every build caught 29 of 30 mutants and 20 of 20 control mutants, with
99.8% of lines and 99.1% to 99.2% of branches covered. ``lock`` was N/A
outside the project's folder, and ``record`` N/A under ``--record``, which
wrote ``runs/signoff.csv``.

C6 ran ``.ci/run`` on a clean checkout of ``997e619`` with an empty home,
beside K9: passed, 09:02:17 to 09:12:47 UTC (10 min 30 s).
C7 ran it alone on a clean checkout of ``566d6cb``, which adds the
testbench's RTL probes and their two bad cases to CI: passed, 09:19:59 to
09:29:33 UTC (9 min 34 s).

Not in any sign-off: from random initial values (as the seed sweeps start),
60 of 120 sweep runs of the new and adapted tests stopped in the first 3 to
4 ns on the RTL assertions ``credit_bound`` and ``buffer_bound``, because the
clk reset takes two clk edges to assert and the assertions' disable is
random until then. In ``reset_clk`` the read that waits for a held ``ack``
cannot be set up when the pclk period is over four clk periods, and the run
says so and skips that requirement.

Not run in release 1.5
----------------------

The hand-off views, the kit's extra DRC rules, metal density, the stricter
antenna deck, the seed sweeps, the phase runs and the rev B guard faults
were not run on the release 1.5 layouts. The release bars (``--release``)
were not applied.
