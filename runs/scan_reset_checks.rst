C2: scan shift and four-state reset checks
==========================================

The two checks ran on the routed netlist ``build/ete/final.v`` (SHA-256
``bf8771c577c0``, RTL ``0345ac6``) with ``make check-scan check-reset-x`` and
their two bad cases. The simulator ran in four states on four threads, with
the kit's cell and SRAM models. The scan check took 3 s and the reset check
under 1 s for the RTL and the netlist together.

Scan shift
----------

The chains were traced in the netlist from each ``scan_out`` back to its
``scan_in`` through buffers, hold delay cells and inverters. All 7,091 scan
flops lie on exactly one chain, no chain is inverted, and each chain has one
clock. The lengths match the stitching report of the same layout.

In shift mode (``test_mode`` and ``scan_en`` high, both reset pins high, clk
and pclk at 40 ns) an 8-bit marker followed by ``0011`` repeated was shifted
into all 16 chains at once for 531 cycles, the longest chain plus 64. Every
bit was compared at ``scan_out`` from the cycle in which the first bit must
arrive, so a chain one flop longer or shorter fails.

====== ====== ====== ======== ======
Chain  Clock  Flops  Compared Result
====== ====== ====== ======== ======
0      clk    466    65       pass
1      clk    467    64       pass
2      clk    466    65       pass
3      clk    467    64       pass
4      clk    467    64       pass
5      clk    466    65       pass
6      clk    467    64       pass
7      clk    466    65       pass
8      clk    467    64       pass
9      clk    467    64       pass
10     clk    466    65       pass
11     clk    467    64       pass
12     clk    466    65       pass
13     clk    467    64       pass
14     clk    467    64       pass
15     pclk   92     439      pass
====== ====== ====== ======== ======

The bad case ``tests/cases/scan_sce_tied_low.sed`` ties ``SCE`` of
``u_bridge.ack_low_count[1]`` low in a copy of the netlist. The trace still
finds 92 flops on chain 15, since the ``SCD`` connection is intact, and the
simulation rejects the chain::

    chain 15  length   92  compared  439  mismatches  439  FAIL  shift 92: x for 1
    ERROR: checks/scan_shift_tb.sv:109: scan shift FAIL, 1 of 16 chains
    FAULT chain 15: length 92, compared 439, mismatches 439

.. list-table:: Chain 15 before and after the edit
   :header-rows: 1

   * - Netlist
     - Mismatches
     - ``check-scan``
   * - routed
     - 0 of 439
     - pass
   * - ``SCE`` tied low on one flop
     - 439 of 439
     - fail (``check-scan-bad``)

Four-state reset
----------------

Every input was driven to a known value from time 0, with ``test_mode`` and
``scan_en`` low. Both resets were held for four pclk cycles and released,
``rst_n`` 4.1 ns ahead of ``presetn``. From six pclk cycles after the release,
every output was sampled at each falling edge of both clocks for 20 pclk
cycles, through an APB read of ``ID``, and for 20 pclk cycles after it (176
samples).

.. list-table:: Unknown samples after the release
   :header-rows: 1

   * - Output
     - RTL
     - Netlist
   * - ``rs_ready``, ``slm_valid``, ``trig_strobe``, ``trig_phase``
     - 0
     - 0
   * - ``enc_timebase``, ``pready``, ``pslverr``, ``irq``
     - 0
     - 0
   * - ``slm_data``, ``prdata``
     - 0
     - 0
   * - ``scan_out`` (not judged)
     - 0
     - 86
   * - ``ID`` read
     - 0xE7E00004
     - 0xE7E00004

The bad case ``tests/cases/reset_x_rst_n_floating.sv`` leaves ``rst_n`` at Z.
The clk domain then never leaves X, and the RTL run fails with ``rs_ready``,
``slm_valid``, ``trig_strobe``, ``enc_timebase``, ``irq`` and ``slm_data``
unknown in all 176 samples.

What was not checked
--------------------

``scan_out`` stays X in the netlist until the ID read, because chain 15 ends
on ``u_bridge.held_address[6]``, which has no reset by design and is loaded
only by an access. It is therefore reported and not judged.

Both checks are zero-delay simulations. Hold and setup in the shift mode are
left to the routed timing reports, and capture cycles, the SRAMs in shift mode
and each reset applied alone are not exercised here. The reset of one domain
alone is covered by the testbench runs ``reset_clk`` and ``reset_pclk`` on the
RTL only.
