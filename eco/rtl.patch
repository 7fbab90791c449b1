diff -ruN a/rtl/frame_formatter.sv b/rtl/frame_formatter.sv
--- a/rtl/frame_formatter.sv	2026-12-23 04:09:24.010120800 +0000
+++ b/rtl/frame_formatter.sv	2026-12-23 04:09:24.014099113 +0000
@@ -218,4 +218,8 @@
   assign word_data = word_valid ? ((newer_word & newer_mask & {64{newer_ok}}) | (older_word & ~newer_mask & {64{older_ok}}))
                                 : 64'd0;
 
+  // rev B fires complete rows only and holds a fired row's slot until its read window ends
+  write_read_apart: assert property (@(posedge clk) disable iff (!rst_n)
+    !(read_enable && write_enable && write_address == read_address));
+
 endmodule
diff -ruN a/rtl/head.sv b/rtl/head.sv
--- a/rtl/head.sv	2026-12-23 04:09:24.010183097 +0000
+++ b/rtl/head.sv	2026-12-23 04:09:24.013620095 +0000
@@ -141,8 +141,6 @@
     end
   end
 
-  assign event_underrun = 1'b0;
-
   trigger_generator #(
     .N_PHASES (N_PHASES)
   ) u_trigger (
@@ -157,6 +155,7 @@
     .entry_shift   (entry_shift),
     .row_done      (row_done),
     .row_done_slot (row_done_slot),
+    .read_slot     (read_address[7:6]),
     .pop           (pop),
     .armed         (armed),
     .hit_count     (hit_count),
@@ -168,7 +167,8 @@
     .fire_slot     (fire_slot),
     .fire_shift    (fire_shift),
     .event_done    (event_done),
-    .event_overrun (event_overrun)
+    .event_overrun (event_overrun),
+    .event_underrun (event_underrun)
   );
 
   target_generator u_target (
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-23 04:09:24.010323651 +0000
+++ b/rtl/register_file.sv	2026-12-23 04:09:24.014154787 +0000
@@ -44,7 +44,7 @@
   input  logic [3:0][3:0] slot_complete
 );
 
-  localparam logic [31:0] ID = {16'hE7E0, 8'd0, 8'(N_PHASES)};
+  localparam logic [31:0] ID = {16'hE7E0, 8'd1, 8'(N_PHASES)};
 
   logic        table_access;
   logic [1:0]  table_head;
diff -ruN a/rtl/trigger_generator.sv b/rtl/trigger_generator.sv
--- a/rtl/trigger_generator.sv	2026-12-23 04:09:24.010654261 +0000
+++ b/rtl/trigger_generator.sv	2026-12-23 04:09:24.013730061 +0000
@@ -12,6 +12,7 @@
   input  logic [11:0]                 entry_shift,
   input  logic                        row_done,
   input  logic [1:0]                  row_done_slot,
+  input  logic [1:0]                  read_slot,
   output logic                        pop,
   output logic                        armed,
   output logic [15:0]                 hit_count,
@@ -23,7 +24,8 @@
   output logic [1:0]                  fire_slot,
   output logic [11:0]                 fire_shift,
   output logic                        event_done,
-  output logic                        event_overrun
+  output logic                        event_overrun,
+  output logic                        event_underrun
 );
 
   localparam int PW = $clog2(N_PHASES);
@@ -105,7 +107,20 @@
   end
 
   assign hit = armed & (|reached);
-  assign fire = hit;
+
+  // fire on complete rows only
+  underrun_guard u_guard (
+    .hit           (hit),
+    .slot_complete (slot_complete),
+    .hit_slot      (hit_count[1:0]),
+    .unreleased    (unreleased),
+    .release_slot  (release_count[1:0]),
+    .read_slot     (read_slot),
+    .since_fire    (since_fire),
+    .fire          (fire),
+    .skip          (event_underrun),
+    .release_row   (release_row)
+  );
 
   // target queue
   assign queue_any = (queue_count != 2'd0) | entry_valid;
@@ -194,8 +209,6 @@
 
   // row release
   assign unreleased = hit_count - release_count;
-  assign release_row = (unreleased != 16'd0) & slot_complete[release_count[1:0]] &
-                       ((unreleased != 16'd1) | (since_fire > 7'd64));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/underrun_guard.sv b/rtl/underrun_guard.sv
--- a/rtl/underrun_guard.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/underrun_guard.sv	2026-12-23 04:09:24.014045272 +0000
@@ -0,0 +1,29 @@
+// kept whole, so that fire and release_row stay nets of their own in the netlist
+(* keep_hierarchy *)
+module underrun_guard (
+  input  logic        hit,
+  input  logic [3:0]  slot_complete,
+  input  logic [1:0]  hit_slot,
+  input  logic [15:0] unreleased,
+  input  logic [1:0]  release_slot,
+  input  logic [1:0]  read_slot,
+  input  logic [6:0]  since_fire,
+  output logic        fire,
+  output logic        skip,
+  output logic        release_row
+);
+
+  logic complete_now;
+  logic window_over;
+
+  // hit row in the bank
+  assign complete_now = slot_complete[hit_slot] & (unreleased[15:2] == 14'd0);
+  assign fire = hit & complete_now;
+  assign skip = hit & ~complete_now;
+
+  // The last fired row stays within four rows of release_count until it is released, so the
+  // formatter's read slot, which holds that row's slot from the cycle after the fire, names it.
+  assign window_over = (read_slot != release_slot) | (since_fire == 7'd0) | (since_fire > 7'd64);
+  assign release_row = (unreleased != 16'd0) & slot_complete[release_slot] & window_over;
+
+endmodule
