P1: first placement of the RTL
==============================

The full flow ran from synthesis to detailed placement on RTL
``3c25389fdea2`` at ``N_PHASES`` = 8 (58,287 cells after synthesis, 8,174
flops). Timing is taken at the slow corner in the functional mode, on the
scan-stitched netlist, with placement parasitics, 5% derates, the clock
uncertainties and ideal clocks.

Floorplan
---------

The scan-inserted cell area at the floorplan was 980,181 um2 and the macros
take 968,087 um2, so 50% utilization gives a core of 2,424.48 by 1,606.50 um
and a die of 2,444.64 by 1,629.18 um. The strips came out 524.31 um tall and
the spine 1,008 um wide. The floorplan check passed every item.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS
     - +0.313 ns
   * - Setup TNS
     - 0
   * - Hold WNS (ideal clocks)
     - -0.451 ns, 165 SRAM input pins
   * - Tracker position loop
     - +5.569 ns, 4 levels
   * - Trigger reload loop, heads 0 to 3
     - +1.079, +1.163, +0.991, +0.878 ns (25 to 29 levels)
   * - Phase position update, heads 0 to 3
     - +4.291, +4.795, +4.771, +4.589 ns

The worst paths all leave an SRAM::

    0.313    7  u_head0.u_table.u_macro/A_DOUT[14] -> u_bridge.ack_rdata[14]$_DFFE_PP_/D
    0.315    4  u_head2.u_bank_hi.u_macro/B_DOUT[25] -> u_head2.u_formatter.capture_word[57]$_DFF_PN0_/D
    0.332    3  u_head1.u_bank_lo.u_macro/B_DOUT[1] -> u_head1.u_formatter.capture_word[1]$_DFF_PN0_/D

The offset-table read-back runs in one cycle from a table at the north or
south end of the spine to the bridge's acknowledge register, up to about
1,400 um. The row-bank reads pass the write-read bypass before the capture
register, so the capture register is not the first cell after ``B_DOUT``. In
the row-bank path above, the access takes 5.528 ns (derated), two repair
inverters and the bypass 0.876 ns, the capture setup 0.334 ns and the
uncertainty 0.220 ns.

Regions and the tracker broadcast
---------------------------------

.. list-table:: Density (cell area over free area)
   :header-rows: 1

   * - Region
     - Density
   * - Strip A, strip B
     - 21.1%, 15.0%
   * - Spine
     - 42.4%
   * - Strip halves, heads 0 to 3
     - 18.4%, 23.7%, 16.4%, 13.6%
   * - Spine bands, heads 0 to 3
     - 41.6%, 52.2%, 52.3%, 36.5%

.. list-table:: Distance from the tracker's broadcast registers (um, Manhattan)
   :header-rows: 1

   * - Head
     - Arrival registers
     - Phase positions
   * - 0
     - 193
     - 367
   * - 1
     - 309
     - 903
   * - 2
     - 274
     - 518
   * - 3
     - 414
     - 695

The broadcast itself stays under 420 um because the placer pulls the arrival
registers toward the tracker. Head 1's phase positions were placed in the
east end of strip A, not in the spine, which puts them 903 um from the
tracker. Every trigger loop still met with 0.88 ns or more, so this was
accepted (run P2 tried to hold them in the spine).

Scan
----

Fifteen clk chains of 538 or 539 flops and chain 15 with the 91 pclk flops
were stitched by location. Seven synchronizer pairs (five ``sync_bit`` and two
``reset_sync``) each stand in one chain, first stage then second stage.

Not checked
-----------

No clock tree was built, so hold, skew and the port budgets against the mean
clock arrival are not yet meaningful. The layout was not routed. The RTL
changed after this run, so the equivalence check was not run on this
database.
