--- a/model/ete_model.sv
+++ b/model/ete_model.sv
@@ -78,6 +78,7 @@
   logic [1:0]  flag_stage;
   logic        flag_p;
   logic [1:0]  flag_p_last;
+  logic        refuse_waiting;
   logic [1:0]  ack_low_run;
   logic [1:0]  irq_stage;
 
@@ -185,6 +186,7 @@
     if (!pclk_rst_n) begin
       req <= 1'b0;
       flag_p_last <= '0;
+      refuse_waiting <= 1'b0;
       ack_low_run <= '0;
       pready <= 1'b0;
       pslverr <= 1'b0;
@@ -199,6 +201,10 @@
       if (ack_low_run != 2'd3)
         ack_low_run <= ack_s ? 2'd0 : ack_low_run + 2'd1;
 
+      // A waiting access is refused at the fourth pclk edge after rst_n falls, for any pulse,
+      // because an ack set inside the clk reset tree's delay reaches ack_s only there.
+      refuse_waiting <= req && &flag_p_last;
+
       pready <= 1'b0;
       pslverr <= 1'b0;
       prdata <= '0;
@@ -208,7 +214,7 @@
           pready <= 1'b1;
           if (!held_write)
             prdata <= ack_rdata;
-        end else if (flag_p && &flag_p_last) begin
+        end else if (refuse_waiting) begin
           req <= 1'b0;
           pready <= 1'b1;
           pslverr <= 1'b1;
