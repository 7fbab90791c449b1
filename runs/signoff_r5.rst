R5: full sign-off of the frozen base
====================================

R5 is the layout that ``make layout`` builds from commit ``df759ce`` onward, on
RTL ``cf7c67e`` with ``N_PHASES`` = 4: the whole flow rebuilt from synthesis
after the placed report's region and loop fixes. Its placed database is the
same file as P5's and P6's. ``make signoff SIGNOFF_FLAGS=--record`` ran the
sign-off command in both modes at the slow, typical and fast corners, then the
project's own checks, which all passed and all failed on their bad cases.
``runs/signoff.csv`` holds the recorded figures.

The same ``make signoff``, run without ``--record`` on a clean checkout of
commit ``38f96d2`` with an empty build folder, rebuilt a byte-identical
``final.def`` in about 20 minutes, gave ``SIGNOFF PASS ete: 30 passed``
with the record check's 18 figures within 2% of ``runs/signoff.csv``, and
passed the project's own checks.

Verdict
-------

::

    SIGNOFF PASS ete: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The notes that the run printed, and what they leave out:

* drc: the kit's extra rules were not run (``decks.extra_rules = false``, since
  they run on one core for over an hour at this size), and metal density was
  not checked. The SRAMs are the kit's black boxes in DRC and LVS.
* rtl: 43 of 24,680 compare points, all in the tracker's error pipeline, rest
  on 20,000 random cycles rather than a proof.
* equiv and rtl compare with ``scan_en`` and ``test_mode`` at 0, and leave
  ``scan_out`` out; the scan shift simulation covers the chains.
* crossings: the shift mode was not searched.
* power: the activity comes from the workload run without cell delays, so
  glitch power is left out.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
   * - Setup slack, func, slow corner
     - +0.812 ns
   * - Setup slack, shift, slow corner
     - +1.252 ns
   * - Hold slack, func, fast corner
     - +0.039 ns
   * - Hold slack, shift, fast corner
     - +0.077 ns
   * - Clock skew, port skew, latency
     - 0.166, 0.060, 1.751 ns
   * - Clock slew at the typical corner
     - 67 ps
   * - Static IR drop
     - 0.069% (0.83 mV) at 97.6 mW
   * - Router violations, DRC violations
     - 0, 0
   * - Cells after synthesis, placed cells
     - 35,277, 43,816
   * - Utilization
     - 52.6%
   * - Die
     - 2,269.92 x 1,512.00 um, 3,432,119 um2
   * - Lines and branches covered
     - 99.8%, 99.1%
   * - Mutants caught
     - 29 of 30, and 20 of 20 in control logic

Worst paths
-----------

The worst path of each mode, corner and check, from the sign-off timing
reports (``build/ete/signoff/timing/MODE/CORNER/``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Path
   * - func
     - slow
     - setup
     - 0.812
     - ``u_tracker.age_1[1]`` to ``u_tracker.error_2[41]``
   * - func
     - slow
     - hold
     - 0.209
     - ``u_head2.u_writer.buffer_data[37]`` to ``u_head2.u_bank_hi.u_macro``
   * - func
     - typical
     - setup
     - 2.021
     - ``u_head2.slm_data[50]`` to ``slm_data[178]``
   * - func
     - typical
     - hold
     - 0.103
     - ``enc_count[31]`` to ``u_tracker.sample_count[31]``
   * - func
     - fast
     - setup
     - 2.416
     - ``u_head2.slm_data[50]`` to ``slm_data[178]``
   * - func
     - fast
     - hold
     - 0.039
     - ``enc_count[31]`` to ``u_tracker.sample_count[31]``
   * - shift
     - slow
     - setup
     - 1.252
     - ``u_bridge.held_address[5]`` to ``u_bridge.ack_rdata[14]`` (crossing bound)
   * - shift
     - slow
     - hold
     - 0.305
     - ``u_head3.u_formatter.read_turn[4]`` to ``u_head3.u_formatter.read_rotation[3]``
   * - shift
     - typical
     - setup
     - 3.744
     - ``u_bridge.held_address[5]`` to ``u_bridge.ack_rdata[14]`` (crossing bound)
   * - shift
     - typical
     - hold
     - 0.164
     - ``scan_in[3]`` to ``u_head3.trig_phase[0]``
   * - shift
     - fast
     - setup
     - 5.083
     - ``u_bridge.held_address[5]`` to ``u_regfile.status[14]`` (crossing bound)
   * - shift
     - fast
     - hold
     - 0.077
     - ``scan_in[3]`` to ``u_head3.trig_phase[0]``

The worst setup path is the tracker's error pipeline, which is feed-forward.
The loops keep more: the tracker position loop has +1.175 ns and the worst
trigger reload loop (head 3) +1.193 ns in the loop check on this layout.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R5
   * - ``check-scan``
     - 16 chains, 7,091 flops, every chain flushed; the bad case fails
   * - ``check-reset-x``
     - no control output unknown after reset, RTL and netlist; the bad case fails
   * - ``check-routed``
     - SRAM clock pins 0.318 to 0.476 ns ahead of the mean register arrival,
       against 0.4 within 0.1; the bad case fails
   * - ``check-loops``
     - every loop at or above its limit; the bad case fails
   * - ``check-revb``
     - fire-path reserve, row-complete placement, whitespace and leaf slots
       met; the bad case fails
