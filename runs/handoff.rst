V1: hand-off views of the signed-off base
=========================================

``make handoff`` writes the views for chip integration into
``build/ete/handoff`` from the routed database of run R5
(``build/ete/final.odb`` and ``final.gds``, 4 phases). The layout is not
rebuilt. The whole target took 26 s with one or two threads per session, and
a later run redoes only the views whose inputs changed.

.. list-table:: Views written
   :header-rows: 1

   * - File
     - Size
     - Source
   * - ``ete.gds``
     - 64.1 MB
     - copy of ``final.gds`` (same SHA-256)
   * - ``ete.lef``
     - 276 kB
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``ete.v``
     - 7.1 MB
     - copy of ``final.v``, without supplies or fill cells
   * - ``ete_pg.v``
     - 8.5 MB
     - ``write_verilog -include_pwr_gnd``, without fill cells
   * - ``ete_slow_1p08V_125C.lib``
     - 2.2 MB
     - ``write_timing_model``, func mode
   * - ``ete_typ_1p20V_25C.lib``
     - 2.2 MB
     - as above
   * - ``ete_fast_1p32V_m40C.lib``
     - 2.3 MB
     - as above
   * - ``ete_typ_1p20V_25C.spef``
     - 68.8 MB
     - ``extract_parasitics`` with the platform's rules
   * - ``ete_slow_1p08V_125C.spef``, ``ete_fast_1p32V_m40C.spef``
     - 68.8 MB each
     - the typical SPEF with ``*C_UNIT`` at 1.12 and 0.88 pF
   * - ``ete_func.sdc``, ``ete_shift.sdc``
     - 3.4 kB each
     - copies of the committed constraints

The LEF is a block of 2,269.92 x 1,512.00 um. Its signal pins lie on Metal3
(540) and Metal4 (186), and VDD and VSS are the TopMetal1 straps. Metal1 to
Metal5 and TopMetal1 are each blocked over the whole die, because the grid and
the signal routing cover them. TopMetal2 is left free for the chip's grid.

Each Liberty view is written in a session of its own, with the corner's cell
and SRAM views alone loaded (the SRAMs at -55 C for the fast corner, as in the
flow). The session reads the corner's SPEF and a copy of the func SDC without
its ``set_driving_cell`` line, because the writer would otherwise add the
buffer's delay to every arc. The three views differ as they should. The
clock-to-output of ``irq`` from ``pclk`` at the smallest slew and load is
1.142, 0.713 and 0.478 ns at slow, typical and fast, and the hold
requirement at ``enc_count[31]`` is 1.348, 0.887 and 0.623 ns. The hold
requirements are positive because the block's clock tree delays the capture
by about 0.7 ns, so the top must allow for that latency.

The extraction puts back the kit's resistance per cut (20 ohms on Via1 to
Via4), because the database still holds the 2 ohms that ``setRC.tcl`` gave
it. The slow and fast SPEF scale every capacitance by 1.12 and 0.88, as
sign-off does with these rules, and keep the resistance as extracted.

Checks
------

``flow/handoff_check.tcl`` reads the technology LEF, the block's LEF and the
three Liberty views in a fresh session, compares their pins bit by bit with
the ports of ``ete.v``, and links a top that holds one instance of ``ete``. It
writes ``build/ete/reports/handoff.rpt`` and fails on a missing, extra or
reversed pin::

    LEF against netlist                       726 pins, 0 missing, 0 extra
    Liberty slow_1p08V_125C against netlist   726 pins, 0 missing, 0 extra
    Liberty typ_1p20V_25C against netlist     726 pins, 0 missing, 0 extra
    Liberty fast_1p32V_m40C against netlist   726 pins, 0 missing, 0 extra
    handoff_top: u_ete of ete, block 1, 728 pins, Liberty ete
    HANDOFF PASS

The check was also run once by hand on a copy of the netlist without
``test_mode``, and it failed with four faults as expected.

.. list-table:: Handoff SPEF against the sign-off's, typical corner
   :header-rows: 1

   * - Figure
     - Sign-off
     - Handoff
   * - Nets
     - 44,579
     - 44,581
   * - Total capacitance
     - 402.7 pF
     - 412.9 pF
   * - Capacitance per net, median ratio
     - 1
     - 1.053

The two extra nets are ``paddr[0]`` and ``paddr[1]``, the unread address
bits. The handoff extraction reads 5% more capacitance on a typical net than
the sign-off's, although both use the same rules and cut resistances. The
Liberty views are built from the handoff SPEF, not from the sign-off's.

The report in the fast session shows a hold slack of -0.01 ns from
``enc_count[31]`` to ``u_tracker.sample_count[31]``. This is expected,
because the input has no driver in that session.
Sign-off, with the ``sg13g2_buf_2`` driver, gives +0.039 ns as the worst hold
slack. The view carries this path as the hold requirement at the pin.

Not checked
-----------

- The LEF pins were not compared with the pin shapes in the GDS, and no top
  was routed to them. The pins lie at the die edge inside the Metal3 and
  Metal4 blockages, where ``write_abstract_lef`` places them with this
  option.
- The Liberty views were not compared with flat timing of the block inside a
  top, since no top exists yet. Whether the writer applies the SDC's 5%
  derates was not checked.
- There are no views of the shift mode. In the func views ``scan_in``,
  ``scan_en``, ``test_mode`` and ``paddr[1:0]`` have no arcs, because case
  analysis holds the first three and the last two are unread.
- ``ete_pg.v`` was written but not read back or compared.
- The SDC copies source the sign-off's ``sdc.tcl`` for ``at_mean_arrival``,
  so they can only be read where that helper is installed.
- The slow and fast SPEF are scaled from one extraction, not extracted with
  rules of their own.
