V2: hand-off views that stand alone and time as sign-off
=========================================================

``make handoff`` writes the views for chip integration into
``$(BUILD)/handoff`` from the routed database as it stands and from the
parasitics that sign-off extracted, in ``$(SIGNOFF_OUT)`` (by default
``$(BUILD)/signoff``). It never rebuilds the layout. For the base it ran on
R5 (``build/ete``, 4 phases) and took 12 minutes with four threads, most of
it in the eighteen timing sessions. ``make handoff BUILD=build/ete_revb``
writes the same files for rev B once its layout and sign-off exist.

.. list-table:: Views written
   :header-rows: 1

   * - File
     - Size
     - Source
   * - ``ete.gds``
     - 64.1 MB
     - copy of ``final.gds``
   * - ``ete.lef``
     - 276 kB
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``ete.v``
     - 7.1 MB
     - copy of ``final.v``, without supplies or fill cells
   * - ``ete_pg.v``
     - 8.5 MB
     - ``write_verilog -include_pwr_gnd``, without fill cells
   * - ``ete_CORNER.spef``
     - 49.2 MB each
     - copy of sign-off's ``parasitics/CORNER.spef``
   * - ``ete_func_CORNER.sdc``, ``ete_shift_CORNER.sdc``
     - 3.8 to 3.9 kB each
     - the committed constraints with every port budget written as a plain
       delay from the clock port
   * - ``ete_CORNER.lib``
     - 2.2 MB each
     - ``write_timing_model`` in func mode, from the corner's SPEF and SDC

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``.

Constraints
-----------

V1 handed off copies of ``constraints/ete_func.sdc`` and ``ete_shift.sdc``.
Both source the sign-off helper from its installed tree for
``at_mean_arrival``, which chip integration does not have. The helper picks
the register whose clock arrival lies nearest the mean of all registers on the
clock, and the timer then counts each port budget from that register's
arrival (``-reference_pin``). The arrival differs by corner, so the hand-off
now has one SDC for each mode and corner.

``flow/handoff_sdc.tcl`` reads the netlist, the corner's SPEF and the
committed SDC with the helper, in the timer and order that sign-off uses. It
then writes the SDC again with each ``-reference_pin`` delay resolved. The
timer adds the late arrival at the reference register to a maximum delay and
the early one to a minimum delay, for inputs and outputs alike. This rule was
found by comparing the worst path at each of 1,399 port endpoints between the
committed SDC and the written one. Outputs were first 0.175 ns off, the spread
between the late and early arrival, until they took the same rule as inputs.
All now agree within 0.05 ps at the slow and fast corners. The writer stops on any line that still needs the helper or a Tcl
variable.

.. list-table:: Clock arrival at the chosen register, late and early (ns)
   :header-rows: 1

   * - Corner
     - clk
     - pclk
     - Register chosen for clk, as in sign-off
   * - slow
     - 1.8389, 1.6637
     - 0.8084, 0.7314
     - ``u_tracker.error_2[31]``
   * - typical
     - 1.1767, 1.0647
     - 0.5121, 0.4634
     - ``u_head1.u_writer.buffer_data[101]``
   * - fast
     - 0.8041, 0.7275
     - 0.3471, 0.3140
     - ``u_head3.raster_data[61]``

The east outputs at the slow corner, for example, read
``set_output_delay -clock clk -max 2.1611`` (4.0 ns less 1.8389 ns). Each
file says in a comment which register and arrival its budgets come from.

Parasitics
----------

V1 extracted the typical corner in the flow and scaled ``*C_UNIT`` to 1.12 and
0.88 for slow and fast. That extraction reads 412.9 pF of wire capacitance
against sign-off's 402.7 pF, and 5.3% more on the median net. The rules file
and the cut resistances are the same in both. The difference lies in the
router's extractor, which gave the same 412.9 pF on a database read from
``final.def``, while OpenROAD's extraction of that database equals sign-off's
SPEF byte for byte below the header. Sign-off's own slow and fast SPEF are its
typical extraction with ``*C_UNIT`` at 1.12 and 0.88, so the scaling itself
was not the fault.

The hand-off now copies sign-off's ``parasitics/CORNER.spef``. The copy is
made only after ``flow/handoff_signoff.tcl`` finds in sign-off's
``report.json`` that it read ``final.def`` with the SHA-256 that the file has
now, which keeps a sign-off of an older layout out of the hand-off::

    sign-off report build/ete/signoff/report.json: verdict PASS, version 1.6d
    sign-off read build/ete/final.def as it stands (SHA-256 938f6f88201655eface9f8c4c3cecee17aba12aeb1a160d63d86475c8647d333)

Timer and cell views
--------------------

The sessions that resolve the constraints and check the slack run in
OpenROAD, the timer that sign-off runs, and read the platform's cell Liberty
as sign-off does. The kit's cell Liberty is a later release whose delay tables
differ. With sign-off's SPEF and the committed SDC at the slow corner, func
mode, the worst setup slack was

* +0.812 ns in OpenROAD with the platform's Liberty, as sign-off,
* +0.778 ns in the router with the same files, because one ``o21ai_1`` arc on
  the tracker path is 32 ps slower there (typical +1.945 ns against +2.021 ns),
* +0.527 ns in the router with the kit's Liberty.

With the platform's Liberty the router's hold slack came within 1.2 ps of
sign-off's at every corner, and with the kit's it was 44 ps short at the slow
corner. The Liberty views are still written by the router, because at the
block's ports they agree with the netlist to a few picoseconds (below).

Checks
------

``make handoff`` runs these checks, and ``build/ete/reports/handoff.rpt``
gathers them. Each session starts fresh, and a warning or error while it
reads the hand-off files counts as a fault.

* The folder holds exactly the views listed above. The LEF, the three Liberty
  views and the netlist have the same 726 pins with the same directions, and a
  top with one instance links to the LEF (``flow/handoff_check.tcl``).
* For each mode and corner, the netlist with that corner's SPEF and SDC gives
  the worst setup and hold slack within 0.005 ns of sign-off's figure in
  ``report.json`` (``flow/handoff_slack.tcl``, netlist view).
* For each corner, a top with the block's own ports and one instance of the
  Liberty view, under the same func SDC, gives each port's worst setup and
  hold slack within 0.010 ns of the netlist's (liberty view).

Lines from the report::

    func slow_1p08V_125C, netlist view
      read ete.v, ete_func_slow_1p08V_125C.sdc, ete_slow_1p08V_125C.spef with 0 warnings
      setup +0.8122 ns, sign-off +0.8122 ns, difference +0.0000 ns
      hold  +0.2090 ns, sign-off +0.2090 ns, difference +0.0000 ns
    func fast_1p32V_m40C, liberty view
      setup largest difference from the netlist -0.0024 ns at prdata[4], over 686 ports
            not compared, bound by set_max_delay: presetn, rst_n, scan_out (16 bits)
      hold  largest difference from the netlist -0.0035 ns at pwdata[7], over 686 ports
    HANDOFF PASS

.. list-table:: Worst slack against sign-off (ns)
   :header-rows: 1

   * - Mode, corner
     - Sign-off setup, hold
     - V1 SPEF, setup, hold
     - V2 netlist, setup, hold
     - V2 Liberty, largest port difference
   * - func, slow
     - +0.8122, +0.2090
     - +0.7499, +0.2100
     - +0.8122, +0.2090
     - -0.0033, -0.0082
   * - func, typical
     - +2.0211, +0.1035
     - +2.0183, +0.1037
     - +2.0211, +0.1036
     - -0.0029, -0.0055
   * - func, fast
     - +2.4163, +0.0393
     - +2.4147, +0.0392
     - +2.4164, +0.0393
     - -0.0024, -0.0035
   * - shift, slow
     - +1.2517, +0.3053
     -
     - +1.2517, +0.3053
     -
   * - shift, typical
     - +3.7435, +0.1635
     -
     - +3.7435, +0.1636
     -
   * - shift, fast
     - +5.0827, +0.0773
     -
     - +5.0827, +0.0774
     -

The V1 column times V1's SPEF with the V2 constraints, so that only the
parasitics differ. The V2 netlist differs from sign-off by the rounding of
the SDC to 0.1 ps. The Liberty differences are per port, the view against the
netlist, and negative where the view is pessimistic.

The views are written without derates on their delay arcs, and agree with the
netlist only when the top applies the SDC's 5% derates to the block's arcs as
to any cell. The ports bound by ``set_max_delay -ignore_clock_latency``
(``rst_n``, ``presetn`` and ``scan_out`` in func mode) are not compared. The
view folds the block's clock latency into every arc, which that exception
cannot take out again. At the fast corner the view reads ``rst_n`` 0.64 ns and
``presetn`` 0.29 ns more optimistic than the netlist, and ``scan_out`` 0.32 to
0.81 ns more pessimistic, so the top must judge these ports on the netlist
and SPEF.

Each check failed once on a bad input from ``tests/cases/``. ``make handoff``
runs these expected-fail targets after the checks and stops if one of them
passes.

.. list-table::
   :header-rows: 1

   * - Target
     - Case
     - Result
   * - ``handoff-signoff-bad``
     - sign-off's report with another SHA-256 for ``final.def``
     - ``FAULT sign-off read another build/ete/final.def``
   * - ``handoff-sdc-bad``
     - the APB inputs with a ``pstrb`` port that the block lacks
     - ``FAULT read: [WARNING STA-0366] port 'pstrb' not found.``
   * - ``handoff-slack-bad``
     - the east outputs' budget of 4.0 ns counted from the clock port
     - setup +1.6123 ns against +2.4163 ns, ``FAIL, 1 fault``
   * - ``handoff-view-bad``
     - the slow view labelled as the fast one
     - setup -2.1957 ns and hold +1.8839 ns from the netlist at ``rs_ready[2]``

A missing file was tried once by hand, with the netlist session given an SDC
that does not exist. It failed with
``FAULT read: [ERROR STA-0340] cannot open``.

The whole target was also run once with the build folder set to a scratch
folder of links to ``build/ete``'s routed files and sign-off output, with the
report's DEF entry renamed to match. It wrote the same SDC and Liberty files
byte for byte and passed.

Not checked
-----------

- ``ete_pg.v`` was written but not read back or compared.
- The LEF pins were not compared with the pin shapes in the GDS, and no top
  was routed to them.
- There are no Liberty views of the shift mode. In the func views
  ``scan_in``, ``scan_en``, ``test_mode`` and ``paddr[1:0]`` have no arcs.
- The Liberty views were checked at the block's own ports under the block's
  SDC, with an ideal clock at the top. Their clock latency arcs were not
  compared with a top's clock tree.

V3: the same views of rev B
---------------------------

``make handoff BUILD=build/ete_revb SIGNOFF_OUT=build/ete_revb/release``
built rev B's views from E1 and from the sign-off output of its first
release run, which passed every check but the record, since rev B had no
recorded figures yet. The views read back with 0 warnings, the netlist's
timing equals sign-off's in every mode and corner, and the four bad cases
failed. It took 15 minutes.

.. list-table:: Rev B, worst setup and hold (ns), hand-off netlist against sign-off
   :header-rows: 1

   * - Mode, corner
     - Hand-off netlist
     - Sign-off
   * - func slow
     - +0.3163 / +0.2061
     - +0.3163 / +0.2061
   * - func typ
     - +2.0196 / +0.1002
     - +2.0197 / +0.1003
   * - func fast
     - +2.4173 / +0.0364
     - +2.4173 / +0.0364
   * - shift slow, typ, fast
     - +0.6584 / +0.3046, +3.4046 / +0.1597, +4.9162 / +0.0742
     - the same

The Liberty views of rev B agree with its netlist within 0.0032 ns of setup
and 0.0081 ns of hold at 686 ports, as the base's do.

V4 and V5: hand-off views of the 160 MHz grade
----------------------------------------------

``make grade-handoff`` wrote the views of the grade's base H5 into
``build/ete_160/handoff`` from HS1's sign-off output, and ``make
grade-revb-handoff`` those of the grade's rev B HE5 into
``build/ete_160_revb/handoff`` from HS2's. Both read the grade's functional
SDC, and both reports end in ``HANDOFF PASS``, with every bad case failing.
The LEF, the three Liberty views and the netlist carry the same 726 pins in
each.

::

    sign-off read build/ete_160/final.def as it stands (SHA-256 1d67b18b1a11ebc20082b982ced355ed58b4567681df9bf71a8dc5dd012cc2b2)
    func slow_1p08V_125C, netlist view
      setup +0.3761 ns, sign-off +0.3761 ns, difference +0.0000 ns
      hold  +0.1859 ns, sign-off +0.1859 ns, difference +0.0000 ns
    HANDOFF PASS

.. list-table:: Worst slack of the hand-off netlist, setup / hold (ns), each equal to sign-off's within 0.1 ps
   :header-rows: 1

   * - Mode, corner
     - V4 (grade base)
     - V5 (grade rev B)
   * - func slow
     - +0.3761 / +0.1859
     - +0.2886 / +0.1859
   * - func typ
     - +1.1323 / +0.1333
     - +1.1327 / +0.1344
   * - func fast
     - +1.4942 / +0.0550
     - +1.4943 / +0.0550
   * - shift slow
     - +1.8429 / +0.3045
     - +1.8405 / +0.3041
   * - shift typ
     - +4.1368 / +0.1824
     - +4.1356 / +0.1824
   * - shift fast
     - +5.3538 / +0.0941
     - +5.3519 / +0.0940

The Liberty views of both agree with their netlists at 686 ports within
0.0034 ns of setup and 0.0090 ns of hold. V5 is written from a sign-off whose
verdict is open on the testbench fault of review row G4, and its hand-off
check reads that verdict as it stands.

V10: hand-off views of the compact derivative
---------------------------------------------

``make compact-handoff`` wrote the derivative's 16 views into
``build/ete_compact/handoff`` from CF2's routed database and CS2's sign-off
output, in 14 minutes beside other runs. The check read sign-off's report as
it stands (``final.def`` SHA-256 ``301a88d4...``) and passed::

    LEF ete: class BLOCK, 2200.00 x 1120.00 um
    LEF against netlist                       726 pins, 0 missing, 0 extra
    HANDOFF PASS

.. list-table:: Worst slack of the hand-off netlist, setup / hold (ns), each equal to sign-off's within 0.1 ps
   :header-rows: 1

   * - Mode, corner
     - V10
   * - func slow
     - +0.5668 / +0.1688
   * - func typ
     - +1.5864 / +0.0850
   * - func fast
     - +2.1644 / +0.0394
   * - shift slow
     - +0.6064 / +0.2625
   * - shift typ
     - +3.4254 / +0.1548
   * - shift fast
     - +4.9321 / +0.0840

The Liberty views agree with the netlist at 686 ports within 0.0038 ns of
setup and 0.0099 ns of hold, just inside the 0.010 ns tolerance. The four
bad cases failed as they must (a stale sign-off report, a port missing from
the SDC, a budget from the port, a view of the wrong corner).

V11 and V12: the derivative of release 1.4 and its ECO
------------------------------------------------------

``make compact-handoff`` (V11, SP3 with CS4's parasitics) and ``make
compact-eco1-handoff`` (V12, EM4 with ES2's parasitics) wrote the views of
the derivative and the ECO. Both LEFs are 2,200 by 1,120 um with the same 726
pins as V10. The netlist views give sign-off's slack in both modes at the
three corners. The Liberty views keep setup within 0.0051 ns of the netlist
at 686 ports, and hold within 0.0048 ns at the typical and fast corners, but
at the slow corner both miss the check's bound of 0.010 ns at one port::

    func slow_1p08V_125C, liberty view
      hold  largest difference from the netlist -0.0105 ns at pwdata[20], over 686 ports
      FAULT hold slack at pwdata[20] differs from the netlist's by more than 0.010 ns
      FAIL, 1 fault

V12 reads -0.0106 ns at the same port. The miss stands in ``signoff/pending``
under ``handoff_view`` for both builds. The hand-off report that joins every
view's check was therefore not written for either build, and the views'
other checks ran with ``make -k``.
