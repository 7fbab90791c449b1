R1 to R4: routed layouts and sign-off
=====================================

The four runs take RTL ``cf7c67e`` (4 phases) through the whole flow with
``make layout routed-reports``, in ``build/ete``: the tree and its repair,
global and detailed routing, fill, the final database, KLayout's GDS, and
the routed reports, one session a mode, extracted with the platform's rules.
Each run takes about two minutes on 8 threads.

R1: hold in the shift mode
--------------------------

R1 repaired setup and hold in the functional mode alone. It met both there,
but the scan inputs missed hold in the shift mode at the fast corner, since
the functional SDC holds ``scan_in`` by case analysis and leaves those paths
untimed::

    -0.067  scan_in[0] -> u_clk_reset.stage[0]$_DFF_PN0_/SCD
    -0.036  scan_in[3] -> u_head3.trig_phase[0]$_DFF_PP0_/SCD

From R2 on, the stages behind the tree read both SDC files as two modes and
time four scenes (func and shift, slow and fast), so every repair sees both
modes.

R2: port buffers
----------------

R2 met setup and hold in both modes. A sign-off run of the slack, clock and
electrical checks passed slack and clocks (setup +0.952 ns, hold
+0.034 ns), and failed one electrical item::

    fail port_buffers: 236 ports meet logic with no buffer or pad between:
         enc_timebase[10], enc_timebase[11], enc_timebase[12], ...

Nothing in the flow had buffered the ports. The tree stage now starts with
``buffer_ports`` (``sg13g2_buf_2``) and gives ``scan_en``, ``test_mode`` and
``scan_in`` a buffer by hand, because ``buffer_ports`` skips ports held by
case analysis. The electrical check then passed all 19 items on R3.

R4: SRAM clock offset
---------------------

R3 passed sign-off, but its SRAM clock pins arrived 0.36 to 0.52 ns ahead of
the mean flop arrival once routed, against the 0.4 ns within 0.1 ns of the
floorplan document (run record T1 to T4). R4 aims the tree stage at 0.31 ns
and lands at 0.32 to 0.48 ns. Its repairs went differently from R3's, and the
worst setup path, still in the tracker's error pipeline, has 0.28 ns less
slack. The flops' clock arrivals also spread less (1.67 to 1.81 ns, against
1.68 to 2.01 ns in R3). The skew on that path was not traced.

Result
------

.. list-table:: Routed figures, the flow's extraction
   :header-rows: 1

   * - Figure
     - R1
     - R2
     - R3
     - R4
   * - Setup WNS, func, slow
     - +0.754 ns
     - +0.763 ns
     - +0.852 ns
     - +0.569 ns
   * - Hold WNS, func, fast
     - +0.041 ns
     - +0.028 ns
     - +0.031 ns
     - +0.055 ns
   * - Hold WNS, shift, fast
     - -0.067 ns
     - +0.054 ns
     - +0.076 ns
     - +0.097 ns
   * - SRAM clock lead
     - 0.38 to 0.50 ns
     - not read
     - 0.36 to 0.52 ns
     - 0.32 to 0.48 ns
   * - Hold cells (before SRAM inputs)
     - not counted
     - not counted
     - 533 (266)
     - 549 (339)
   * - Global route overflow
     - 0
     - 0
     - 0
     - 0
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Cells without fill
     - 43,739
     - 43,741
     - 43,857
     - 43,816
   * - Cell area with macros
     - 1,761,243 um2
     - 1,762,408 um2
     - 1,761,515 um2
     - 1,760,942 um2

In R4 the worst setup path is the tracker's error pipeline, as at
placement, and the loops keep their margin::

    0.569  u_tracker.age_1[1]$_DFF_PP0_/Q -> u_tracker.error_2[41]$_DFF_PP0_/D
    tracker position     4.702  u_tracker.trk_pos[16]$_DFF_PP0_/D
    head 2 reload        1.513  u_head2.u_trigger.target[1]$_DFFE_PP0P_/D

Sign-off
--------

``make signoff`` ran the whole sign-off on R3 in both modes and at the
three corners, on 8 cores, in 19 minutes, and gave ``SIGNOFF PASS ete: 29
passed``. The run before it, on the same layout, failed three items that
the configuration had not covered yet: ``paddr[1:0]`` unread (the interface
description ignores them, now listed under ``[[allow]]``), the clock-domain
crossings (now listed, five entries), and a pending row for mutants that no
longer failed. R4 was then signed off the same way. Both passing runs were
made with ``--record``, and ``runs/signoff.csv`` holds R4's figures.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - Setup slack, worst of both modes, slow corner
     - +0.956 ns
     - +0.812 ns
   * - Hold slack, worst of both modes (func, fast corner)
     - +0.029 ns
     - +0.039 ns
   * - Hold slack, shift, fast corner
     - +0.065 ns
     - +0.077 ns
   * - Clock skew, port skew
     - 0.327 ns, 0.247 ns
     - 0.166 ns, 0.060 ns
   * - Clock latency, clock slew at the registers (typical)
     - 1.781 ns, 69 ps
     - 1.751 ns, 67 ps
   * - Static IR drop
     - 0.067% (0.81 mV)
     - 0.069% (0.83 mV)
   * - Power
     - 97.6 mW
     - 97.6 mW
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Utilisation
     - 52.6%
     - 52.6%

R4's last lines::

    PASS  drc          3 of 3 items passed, 944 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ete: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not checked
-----------

The kit's extra DRC rules were left out (``extra_rules = false``), and metal
density was not checked. The SRAMs are the kit's black boxes in DRC and LVS.
The IR drop is static, fed at the 360 VDD and 315 VSS points where the
assumed TopMetal2 straps cross the TopMetal1 straps, and the strap positions
of the chip are an assumption. The sign-off extraction is the kit's nominal
rules scaled by 1.12 and 0.88, and the flow's own report uses the platform's
other rules file, so the two differ by about 0.1 ns of setup slack. The
stricter antenna deck of the closing notes was not run.
