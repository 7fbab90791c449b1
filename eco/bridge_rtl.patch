--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -31,6 +31,7 @@
   logic        clk_running;
   logic        flag;
   logic [1:0]  flag_last;
+  logic        refuse_waiting;
   logic [1:0]  ack_low_count;
   logic        irq_sync;
   logic        access_phase;
@@ -79,18 +80,23 @@
   assign start = access_phase & ~req & ~flag & ~ack_sync & ack_low_count[1];
   assign complete = req & ack_sync;
   assign refuse_idle = access_phase & ~req & flag;
-  assign refuse_busy = req & ~ack_sync & flag & &flag_last;
+  assign refuse_busy = req & ~ack_sync & refuse_waiting;
 
   always_ff @(posedge pclk or negedge pclk_rst_n)
     if (!pclk_rst_n) begin
       req <= 1'b0;
       flag_last <= '0;
+      refuse_waiting <= 1'b0;
       pready <= 1'b0;
       pslverr <= 1'b0;
       prdata <= '0;
     end else begin
       req <= start | (req & ~complete & ~refuse_busy);
       flag_last <= {flag_last[0], flag};
+      // An access performed inside the clk reset tree's delay sets ack before
+      // the second edge that sees the flag, and ack_sync shows it at the
+      // fourth. A waiting access is therefore refused there, for every pulse.
+      refuse_waiting <= req & &flag_last;
       pready <= complete | refuse_idle | refuse_busy;
       pslverr <= refuse_idle | refuse_busy;
       prdata <= (complete & ~held_write) ? ack_rdata : '0;
