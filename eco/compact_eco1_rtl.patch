diff -ruN a/rtl/ete.sv b/rtl/ete.sv
--- a/rtl/ete.sv	2026-12-23 04:09:41.129419983 +0000
+++ b/rtl/ete.sv	2026-12-23 04:09:41.133922118 +0000
@@ -65,6 +65,7 @@
   logic [31:0]      trk_step;
 
   logic [3:0]       head_en;
+  logic             guard_bypass;
   logic [3:0]       head_start;
   logic [3:0][15:0] cfg_rows;
   logic [3:0][47:0] cfg_start;
@@ -171,6 +172,7 @@
     .trk_step         (trk_step),
     .timebase         (enc_timebase),
     .head_en          (head_en),
+    .guard_bypass     (guard_bypass),
     .head_start       (head_start),
     .cfg_rows         (cfg_rows),
     .cfg_start        (cfg_start),
@@ -203,6 +205,7 @@
     .trk_pos          (trk_pos),
     .trk_step         (trk_step),
     .head_en          (head_en[0]),
+    .guard_bypass     (guard_bypass),
     .start            (head_start[0]),
     .cfg_rows         (cfg_rows[0]),
     .cfg_start        (cfg_start[0]),
@@ -242,6 +245,7 @@
     .trk_pos          (trk_pos),
     .trk_step         (trk_step),
     .head_en          (head_en[1]),
+    .guard_bypass     (guard_bypass),
     .start            (head_start[1]),
     .cfg_rows         (cfg_rows[1]),
     .cfg_start        (cfg_start[1]),
@@ -281,6 +285,7 @@
     .trk_pos          (trk_pos),
     .trk_step         (trk_step),
     .head_en          (head_en[2]),
+    .guard_bypass     (guard_bypass),
     .start            (head_start[2]),
     .cfg_rows         (cfg_rows[2]),
     .cfg_start        (cfg_start[2]),
@@ -320,6 +325,7 @@
     .trk_pos          (trk_pos),
     .trk_step         (trk_step),
     .head_en          (head_en[3]),
+    .guard_bypass     (guard_bypass),
     .start            (head_start[3]),
     .cfg_rows         (cfg_rows[3]),
     .cfg_start        (cfg_start[3]),
diff -ruN a/rtl/frame_formatter.sv b/rtl/frame_formatter.sv
--- a/rtl/frame_formatter.sv	2026-12-23 04:09:41.129911896 +0000
+++ b/rtl/frame_formatter.sv	2026-12-23 04:09:41.133996418 +0000
@@ -7,6 +7,7 @@
   input  logic [1:0]  fire_slot,
   input  logic [11:0] fire_shift,
   input  logic [6:0]  since_fire,
+  input  logic        guard_bypass,
   input  logic        write_enable,
   input  logic [7:0]  write_address,
   input  logic [63:0] write_data,
@@ -218,8 +219,24 @@
   assign word_data = word_valid ? ((newer_word & newer_mask & {64{newer_ok}}) | (older_word & ~newer_mask & {64{older_ok}}))
                                 : 64'd0;
 
-  // rev B fires complete rows only and holds a fired row's slot until its read window ends
+  // rev B fires complete rows only and holds a fired row's slot until its read window ends,
+  // but a row fired with the guard bypass set can be read while the writer still fills it
+`ifndef SYNTHESIS
+  logic bypass_last;
+  logic read_bypassed;
+  logic row_bypassed;
+
+  // the fire in the cycle before fire_q saw the bit of that cycle
+  always_ff @(posedge clk) begin
+    bypass_last <= guard_bypass;
+    if (fire_q)
+      read_bypassed <= bypass_last;
+  end
+
+  assign row_bypassed = fire_q ? bypass_last : read_bypassed;
+
   write_read_apart: assert property (@(posedge clk) disable iff (!rst_n)
-    !(read_enable && write_enable && write_address == read_address));
+    !(read_enable && write_enable && write_address == read_address && !row_bypassed));
+`endif
 
 endmodule
diff -ruN a/rtl/head.sv b/rtl/head.sv
--- a/rtl/head.sv	2026-12-23 04:09:41.129481528 +0000
+++ b/rtl/head.sv	2026-12-23 04:09:41.133724457 +0000
@@ -8,6 +8,7 @@
   input  logic [47:0]                 trk_pos,
   input  logic [31:0]                 trk_step,
   input  logic                        head_en,
+  input  logic                        guard_bypass,
   input  logic                        start,
   input  logic [15:0]                 cfg_rows,
   input  logic [47:0]                 cfg_start,
@@ -150,6 +151,7 @@
     .trk_pos       (trk_pos),
     .trk_step      (trk_step),
     .cfg_rows      (panel_rows),
+    .guard_bypass  (guard_bypass),
     .entry_valid   (entry_valid),
     .entry_target  (entry_target),
     .entry_shift   (entry_shift),
@@ -231,6 +233,7 @@
     .fire_slot     (fire_slot),
     .fire_shift    (fire_shift),
     .since_fire    (since_fire),
+    .guard_bypass  (guard_bypass),
     .write_enable  (write_enable),
     .write_address (write_address),
     .write_data    (write_data),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-23 04:09:41.130071455 +0000
+++ b/rtl/register_file.sv	2026-12-23 04:09:41.133338033 +0000
@@ -21,6 +21,7 @@
   input  logic [15:0]     timebase,
 
   output logic [3:0]      head_en,
+  output logic            guard_bypass,
   output logic [3:0]      head_start,
   output logic [3:0][15:0] cfg_rows,
   output logic [3:0][47:0] cfg_start,
@@ -98,7 +99,7 @@
   assign id_word = {16'hE7E0, revision, 8'(N_PHASES)};
 
   revision_code #(
-    .CODE (8'h10)
+    .CODE (8'h11)
   ) u_revision (
     .code (revision)
   );
@@ -118,6 +119,7 @@
     if (!rst_n) begin
       track_en <= 1'b0;
       head_en <= '0;
+      guard_bypass <= 1'b0;
       gain_p <= '0;
       gain_v <= '0;
       irq_en <= '0;
@@ -126,6 +128,7 @@
         6'h01: begin
           track_en <= access_wdata[0];
           head_en <= access_wdata[7:4];
+          guard_bypass <= access_wdata[8];
         end
         6'h02: begin
           gain_p <= access_wdata[4:0];
@@ -177,7 +180,7 @@
     if (global_page)
       case (global_word)
         6'h00: register_rdata = id_word;
-        6'h01: register_rdata = {24'd0, head_en, 3'd0, track_en};
+        6'h01: register_rdata = {23'd0, guard_bypass, head_en, 3'd0, track_en};
         6'h02: register_rdata = {19'd0, gain_v, 3'd0, gain_p};
         6'h03: register_rdata = {12'd0, status};
         6'h04: register_rdata = {12'd0, irq_en};
diff -ruN a/rtl/trigger_generator.sv b/rtl/trigger_generator.sv
--- a/rtl/trigger_generator.sv	2026-12-23 04:09:41.129364649 +0000
+++ b/rtl/trigger_generator.sv	2026-12-23 04:09:41.133869349 +0000
@@ -7,6 +7,7 @@
   input  logic [47:0]                 trk_pos,
   input  logic [31:0]                 trk_step,
   input  logic [15:0]                 cfg_rows,
+  input  logic                        guard_bypass,
   input  logic                        entry_valid,
   input  logic [47:0]                 entry_target,
   input  logic [11:0]                 entry_shift,
@@ -112,6 +113,7 @@
   underrun_guard u_guard (
     .hit           (hit),
     .slot_complete (slot_complete),
+    .bypass        (guard_bypass),
     .hit_slot      (hit_count[1:0]),
     .unreleased    (unreleased),
     .release_slot  (release_count[1:0]),
diff -ruN a/rtl/underrun_guard.sv b/rtl/underrun_guard.sv
--- a/rtl/underrun_guard.sv	2026-12-23 04:09:41.129612113 +0000
+++ b/rtl/underrun_guard.sv	2026-12-23 04:09:41.133241602 +0000
@@ -3,6 +3,7 @@
 module underrun_guard (
   input  logic        hit,
   input  logic [3:0]  slot_complete,
+  input  logic        bypass,
   input  logic [1:0]  hit_slot,
   input  logic [15:0] unreleased,
   input  logic [1:0]  release_slot,
@@ -17,7 +18,7 @@
   logic window_over;
 
   // hit row in the bank
-  assign complete_now = slot_complete[hit_slot] & (unreleased[15:2] == 14'd0);
+  assign complete_now = (slot_complete[hit_slot] | bypass) & (unreleased[15:2] == 14'd0);
   assign fire = hit & complete_now;
   assign skip = hit & ~complete_now;
 
