--- a/model/ete_model.sv
+++ b/model/ete_model.sv
@@ -34,7 +34,7 @@
 );
 
   localparam int PW = $clog2(N_PHASES);
-  localparam logic [7:0] REVISION = 8'h10;
+  localparam logic [7:0] REVISION = 8'h11;
 
   function automatic logic [47:0] extend_velocity(logic [35:0] value);
     return {{12{value[35]}}, value};
@@ -99,6 +99,7 @@
   // register file
   logic        track_en;
   logic [3:0]  head_en;
+  logic        guard_bypass;
   logic [4:0]  gain_p;
   logic [4:0]  gain_v;
   logic [19:0] status;
@@ -252,7 +253,7 @@
     if (address[11:8] == 4'h0) begin
       case (address[7:2])
         6'h00: data = {16'hE7E0, REVISION, 8'(N_PHASES)};
-        6'h01: data = {24'b0, head_en, 3'b0, track_en};
+        6'h01: data = {23'b0, guard_bypass, head_en, 3'b0, track_en};
         6'h02: data = {19'b0, gain_v, 3'b0, gain_p};
         6'h03: data = {12'b0, status};
         6'h04: data = {12'b0, irq_en};
@@ -285,6 +286,7 @@
 
       track_en <= 1'b0;
       head_en <= '0;
+      guard_bypass <= 1'b0;
       gain_p <= '0;
       gain_v <= '0;
       status <= '0;
@@ -397,6 +399,7 @@
                 6'h01: begin
                   track_en <= held_wdata[0];
                   head_en <= held_wdata[7:4];
+                  guard_bypass <= held_wdata[8];
                 end
                 6'h02: begin
                   gain_p <= held_wdata[4:0];
@@ -469,7 +472,7 @@
         automatic logic [PW-1:0] phase = '0;
         automatic logic pop;
         automatic logic fire;
-        automatic logic complete_now = slot_complete[h][hit_count[h][1:0]] &&
+        automatic logic complete_now = (slot_complete[h][hit_count[h][1:0]] || guard_bypass) &&
                                        {1'b0, hit_count[h]} < {1'b0, release_count[h]} + 17'd4;
         automatic logic release_now;
         automatic logic window_over;
