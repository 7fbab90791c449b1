--- a/tb/ete_tb.sv
+++ b/tb/ete_tb.sv
@@ -1,16 +1,16 @@
-// runs, one plusargs entry per line, where a plus sign joins tests that run one after the other
-// from power-up
+// runs of rev B, one plusargs entry per line, where a plus sign joins tests that run one after
+// the other from power-up
 //   +test=workload
 //   +test=reset_clk+reset_pclk+reset_pulse
-//   +test=disable
-//   +test=early_hit
-//   +test=timebase
+//   +test=disable+timebase
+//   +test=early_hit+underrun
 //   +test=overrun+shifts
 //   +test=row_length+rows_start+long_panel
 //   +test=table
 //   +test=table_race
 //   +test=random +seed=1
 //   +test=random +seed=2
+//   +test=underrun_reset
 //   +test=table_reset+bridge_reset+pulse_wait
 // Each run draws pclk's period and offset from its test name and seed, so that the runs do not
 // share one clk-to-pclk phase; +pclk_ns=P and +pclk_offset_ns=O hold either (the earlier fixed
@@ -30,7 +30,7 @@
   localparam int STROBE_TO_WORD = 5;
   localparam int RING = 8;
   localparam int APB_BOUND = 40;
-  localparam logic [31:0] ID_VALUE = {16'hE7E0, 8'h00, 8'(N_PHASES)};
+  localparam logic [31:0] ID_VALUE = {16'hE7E0, 8'h01, 8'(N_PHASES)};
 
   // register map
   localparam logic [12:0] A_ID = 13'h000;
@@ -162,7 +162,7 @@
     .irq(irq)
   );
 
-  ete_model #(.N_PHASES(N_PHASES), .REV_B(0)) model (
+  ete_model #(.N_PHASES(N_PHASES), .REV_B(1)) model (
     .clk(clk),
     .rst_n(rst_n),
     .pclk(pclk),
@@ -326,6 +326,9 @@
   always @(posedge clk) clk_cycle <= clk_cycle + 1;
   always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;
 
+  realtime pclk_edge_time = 0.0;
+  always @(posedge pclk) pclk_edge_time = $realtime;
+
   // The clk domain enters reset just after the second clk edge after rst_n falls and leaves it
   // so that cycle 0 starts at the third edge after rst_n rises. In test mode rst_n acts directly.
   logic reset_capture = 1'b0;
@@ -771,6 +774,7 @@
   int record_row [HEADS][RING];
   bit record_complete [HEADS][RING];
   longint record_end [HEADS][RING];
+  longint record_full [HEADS][RING];
   logic [63:0] bank_word [HEADS][4][ROW_WORDS];
   logic [63:0] bank_known [HEADS][4];
   int bank_row [HEADS][4];
@@ -811,6 +815,7 @@
       record_row[h][i] = -1;
       record_mask[h][i] = '0;
       record_complete[h][i] = 1'b0;
+      record_full[h][i] = -1;
     end
     for (int i = 0; i < 3; i++) last_slot[h][i] = -1;
     for (int s = 0; s < 4; s++) bank_row[h][s] = -1;
@@ -830,7 +835,10 @@
           record_row[h][entry_in] = source_row[h];
           record_mask[h][entry_in] = '0;
           record_complete[h][entry_in] = 1'b0;
+          record_full[h][entry_in] = -1;
         end
+        if (record_full[h][entry_in] < 0 && (rs_row_end[h] || source_word[h] == ROW_WORDS - 1))
+          record_full[h][entry_in] = clk_cycle;
         if (source_word[h] < ROW_WORDS) begin
           record_word[h][entry_in][source_word[h]] = word_in;
           record_mask[h][entry_in][source_word[h]] = 1'b1;
@@ -894,11 +902,34 @@
   int start_count [HEADS];
   longint strobe_cycle_first [HEADS];
 
+  // A hit without a fire leaves no trace at the ports, so the bench takes it from the
+  // reference model, and a strobe belongs to the row after every row hit before it.
+  logic [15:0] hits_seen [HEADS];
+  int head_skips [HEADS];
+  int skip_row [HEADS][$];
+  longint skip_cycle [HEADS][$];
+  int strobe_row [HEADS][$];
+  longint strobe_time [HEADS][$];
+  int head_rows_checked [HEADS];
+  longint head_words [HEADS];
+  longint skips_total = 0;
+
+  // register accesses made by the model's clk side, each in the cycle before its ack rises
+  longint perform_log [$];
+  logic model_ack_seen = 1'b0;
+
   function automatic void drop_expectations(int h);
     for (int i = 0; i < ring_size; i++) expect_length[h][i] = 0;
     latency_pending[h] = -1;
   endfunction
 
+  // a row fires only if its last word reached the writer at least a cycle before the hit
+  function automatic void check_complete(int h, int row, longint strobe);
+    int entry = row % RING;
+    if (record_row[h][entry] != row || record_full[h][entry] < 0 || record_full[h][entry] + 4 > strobe)
+      fail($sformatf("head %0d strobe in cycle %0d for row %0d, which was not complete at its hit", h, strobe, row));
+  endfunction
+
   function automatic logic [PW-1:0] phase_of(int h);
     return trig_phase[PW*h +: PW];
   endfunction
@@ -943,6 +974,7 @@
       expect_known[h][index][k] = &known[64*k +: 64];
     end
     rows_checked++;
+    head_rows_checked[h]++;
     if (measure_on)
       for (int k = 0; k < row_size; k++)
         if (expect_known[h][index][k] && expect_word[h][index][k] != '0) begin
@@ -969,6 +1001,7 @@
   realtime previous_check_time = 0.0;
 
   logic [63:0] data_out;
+  int row_taken;
   bit covered;
   longint word_index;
   int latency;
@@ -990,10 +1023,14 @@
       end
       previous_check_time = $realtime;
 
+      if (model.ack === 1'b1 && model_ack_seen !== 1'b1) perform_log.push_back(clk_cycle - 1);
+      model_ack_seen = model.ack;
+
       for (int h = 0; h < head_count; h++) begin
         data_out = slm_data[64*h +: 64];
         covered = 1'b0;
         if (slm_valid[h]) word_count[h]++;
+        if (slm_valid[h] && head_clean[h]) head_words[h]++;
         if (!slm_valid[h] && data_out != '0)
           fail($sformatf("head %0d slm_data %h while slm_valid is low", h, data_out));
         if (!trig_strobe[h] && phase_of(h) != '0)
@@ -1007,13 +1044,32 @@
           last_strobe[h] = clk_cycle;
           window_strobes[h]++;
           if (head_clean[h]) begin
+            row_taken = head_strobes[h] + head_skips[h];
             if (head_strobes[h] == 0) strobe_cycle_first[h] = clk_cycle;
+            check_complete(h, row_taken, clk_cycle);
+            strobe_row[h].push_back(row_taken);
+            strobe_time[h].push_back(clk_cycle);
             cut_previous(h, clk_cycle);
-            build_expectation(h, head_strobes[h], clk_cycle);
+            build_expectation(h, row_taken, clk_cycle);
             head_strobes[h]++;
           end
         end
 
+        // a hit in the previous cycle that did not fire, after the strobe of any older row
+        if ({1'b0, model.hit_count[h]} == {1'b0, hits_seen[h]} + 17'd1 && !model.fire_delay[h]) begin
+          window_strobes[h]++;
+          skips_total++;
+          if (head_clean[h]) begin
+            if (int'(hits_seen[h]) != head_strobes[h] + head_skips[h])
+              fail($sformatf("head %0d skipped row %0d after %0d strobes and %0d skips", h, hits_seen[h],
+                             head_strobes[h], head_skips[h]));
+            skip_row[h].push_back(int'(hits_seen[h]));
+            skip_cycle[h].push_back(clk_cycle - 1);
+            head_skips[h]++;
+          end
+        end
+        hits_seen[h] = model.hit_count[h];
+
         for (int i = 0; i < ring_size; i++) begin
           word_index = clk_cycle - expect_strobe[h][i] - STROBE_TO_WORD;
           if (head_clean[h] && expect_length[h][i] > 0 && word_index >= 0 && word_index < expect_length[h][i]) begin
@@ -1118,6 +1174,14 @@
       last_strobe[h] = 0;
       window_strobes[h] = 0;
       head_strobes[h] = 0;
+      head_skips[h] = 0;
+      hits_seen[h] = '0;
+      head_rows_checked[h] = 0;
+      head_words[h] = 0;
+      skip_row[h].delete();
+      skip_cycle[h].delete();
+      strobe_row[h].delete();
+      strobe_time[h].delete();
       expect_next[h] = 0;
       latency_pending[h] = -1;
       start_count[h] = 0;
@@ -1131,6 +1195,7 @@
         record_mask[h][i] = '0;
         record_complete[h][i] = 1'b0;
         record_end[h][i] = 0;
+        record_full[h][i] = -1;
         expect_length[h][i] = 0;
         expect_strobe[h][i] = 0;
       end
@@ -1178,13 +1243,14 @@
     clk_resets = 0;
     pclk_resets = 0;
     status_seen = '0;
+    skips_total = 0;
   endfunction
 
   task automatic check_id();
     logic [31:0] id;
     apb_read(A_ID, id);
-    if (id[31:16] != 16'hE7E0 || id[15:8] != 8'h00)
-      fail($sformatf("ID reads %h, expected E7E0 and revision 0", id));
+    if (id[31:16] != 16'hE7E0 || id[15:8] != 8'h01)
+      fail($sformatf("ID reads %h, expected E7E0 and revision 1", id));
     if (id[7:0] != 8'(N_PHASES))
       fail($sformatf("ID gives N_PHASES %0d but the bench is built for %0d", id[7:0], N_PHASES));
   endtask
@@ -1263,6 +1329,13 @@
     head_rows[h] = rows;
     head_zone_shift[h] = zone_shift;
     head_strobes[h] = 0;
+    head_skips[h] = 0;
+    skip_row[h].delete();
+    skip_cycle[h].delete();
+    strobe_row[h].delete();
+    strobe_time[h].delete();
+    head_words[h] = 0;
+    head_rows_checked[h] = 0;
     source_row[h] = 0;
     source_word[h] = 0;
     source_rows[h] = rows;
@@ -1275,7 +1348,8 @@
   // the new panel's words before the registers are written, which a finished panel must not take.
   task automatic start_panel(int h, int rows, longint start, longint pitch, int zone_shift, bit source = 1'b1,
                              bit early_source = 1'b0);
-    bit quiet = !panel_active[h] || (head_clean[h] && head_strobes[h] >= head_rows[h] && clk_cycle - last_strobe[h] > 80);
+    bit quiet = !panel_active[h] || (head_clean[h] && head_strobes[h] + head_skips[h] >= head_rows[h]
+                                     && clk_cycle - last_strobe[h] > 80);
     check_zones_written(h, quiet ? rows : (rows > head_rows[h] ? rows : head_rows[h]), zone_shift);
     source_on[h] = 1'b0;
     if (!quiet) begin
@@ -1308,11 +1382,12 @@
 
   task automatic wait_strobes(int h, int count, int limit_cycles);
     int waited = 0;
-    while (head_strobes[h] < count) begin
+    while (head_strobes[h] + head_skips[h] < count) begin
       @(posedge clk);
       waited++;
       if (waited > limit_cycles)
-        fail($sformatf("head %0d gave %0d of %0d strobes within %0d cycles", h, head_strobes[h], count, limit_cycles));
+        fail($sformatf("head %0d took %0d of %0d rows (%0d skipped) within %0d cycles", h,
+                       head_strobes[h] + head_skips[h], count, head_skips[h], limit_cycles));
     end
   endtask
 
@@ -1397,11 +1472,13 @@
              strobe_count[0], strobe_count[1], strobe_count[2], strobe_count[3],
              word_count[0], word_count[1], word_count[2], word_count[3],
              transfer_count[0], transfer_count[1], transfer_count[2], transfer_count[3]);
-    $display("rows checked %0d, unchecked %0d, words checked %0d, encoder samples %0d, stale injected %0d",
-             rows_checked, rows_unchecked, words_checked, samples_sent, stale_injected);
+    $display("rows checked %0d, unchecked %0d, skipped %0d, words checked %0d, encoder samples %0d, stale injected %0d",
+             rows_checked, rows_unchecked, skips_total, words_checked, samples_sent, stale_injected);
     $display("apb accesses %0d, pslverr %0d, dropped %0d, wait %0d to %0d pclk cycles, status bits seen %h",
              apb_count, apb_errors, apb_dropped, apb_min_wait, apb_max_wait, status_seen);
     $display("clk resets %0d, pclk resets %0d, %0d clk cycles", clk_resets, pclk_resets, clk_cycle);
+    for (int h = 0; h < head_count; h++)
+      if (skip_row[h].size() != 0) $display("head %0d skipped rows %p of its last panel", h, skip_row[h]);
   endtask
 
   function automatic longint total_strobes();
@@ -1431,8 +1508,9 @@
     measure_on = 1'b0;
 
     read_status(status);
-    if (status[S_DONE +: 4] != 4'hF || status[S_OVERRUN +: 4] != 0 || status[S_ROW_LENGTH +: 4] != 0)
-      fail($sformatf("STATUS %h after the workload, expected done on every head and no overrun or row-length flag", status));
+    if (status[S_DONE +: 4] != 4'hF || status[S_OVERRUN +: 4] != 0 || status[S_ROW_LENGTH +: 4] != 0
+        || status[S_UNDERRUN +: 4] != 0)
+      fail($sformatf("STATUS %h after the workload, expected done on every head and no overrun, row-length or underrun flag", status));
 
     for (int h = 0; h < head_count; h++) begin
       if (start_count[h] < rows) fail($sformatf("head %0d: %0d row starts measured of %0d", h, start_count[h], rows));
@@ -2465,9 +2543,12 @@
     $display("SLOT_STATUS %h while head 1 row 3 is incomplete", data);
     wait_panels(4'b0111, 2500);
     read_status(data);
-    if (data[S_UNDERRUN +: 4] != 0) fail($sformatf("underrun bits set in the base revision, STATUS %h", data));
+    if (data[S_UNDERRUN +: 4] != 4'b0111)
+      fail($sformatf("STATUS %h, expected underrun on heads 0 to 2, whose rows came late", data));
     if (data[S_DONE +: 3] != 3'b111) fail($sformatf("STATUS %h, expected done on heads 0 to 2", data));
-    require(strobe_count[1] >= 16 && rows_unchecked >= 2, "early hits that fired");
+    if (!(3 inside {skip_row[1]})) fail("head 1 fired row 3, which stalled at word 40");
+    require(skip_row[0].size() > 0 && skip_row[1].size() > 0 && skip_row[2].size() > 0, "late rows");
+    require(head_strobes[1] >= 8, "rows after the stall");
   endtask
 
   // encoder time base
@@ -2570,15 +2651,18 @@
     start_panel(0, 10, start_ahead(240, 1), pitch, 8);
     start_panel(1, 10, start_ahead(230, 2), stage_vel * 63, 8);
     start_panel(2, 12, start_ahead(220, 3), pitch, 0);
-    start_panel(3, 12, start_ahead(210, 4), stage_vel * 20, 8);
+    start_panel(3, 12, start_ahead(330, 4), stage_vel * 20, 8);
     wait_panels(4'hF, 2000);
     read_status(status);
     $display("overrun flags %b", status[S_OVERRUN +: 4]);
     if (status[S_OVERRUN +: 4] != 4'b1110)
       fail($sformatf("overrun flags %b, expected 1110 (64, 63, alternating and 20 cycles apart)", status[S_OVERRUN +: 4]));
+    if (status[S_UNDERRUN +: 4] != 4'b1000)
+      fail($sformatf("underrun flags %b, expected 1000 since only rows 20 cycles apart outrun the raster stream",
+                     status[S_UNDERRUN +: 4]));
     clear_status();
 
-    start_panel(0, 6, start_ahead(240, 6), stage_vel * 3, 8);
+    start_panel(0, 6, start_ahead(330, 6), stage_vel * 3, 8);
     wait_panels(4'h1, 1200);
     read_status(status);
     if (!status[S_OVERRUN]) fail("fires 3 cycles apart did not set overrun");
@@ -2747,7 +2831,7 @@
       logic [31:0] value = test_random();
       apb_write(table_address(h, zone), value);
       apb_read_check(table_address(h, zone));
-      if (i % 10 == 0) apb_write(A_STATUS, 32'h0000_0F00);
+      if (i % 10 == 0) apb_write(A_STATUS, 32'h000F_0F00);
     end
     $display("table accesses during generator reads: pready after %0d to %0d pclk cycles", apb_min_wait, apb_max_wait);
     for (int h = 0; h < head_count; h++) begin
@@ -2757,19 +2841,24 @@
     set_ctrl(1'b1, 4'h0);
     for (int z = 0; z < 16; z++) apb_read_check(table_address(z % 4, z));
 
-    // W1C and irq
+    // W1C and irq, on the underrun flags, since no row reached the bank before its hit
     read_status(status);
-    if (status[S_OVERRUN +: 4] != 4'hF) fail($sformatf("STATUS %h, expected overrun on every head", status));
+    if (status[S_UNDERRUN +: 4] != 4'hF || status[S_OVERRUN +: 4] != 0)
+      fail($sformatf("STATUS %h, expected underrun and no overrun on every head", status));
     if (irq) fail("irq high with IRQ_EN at 0");
-    apb_write(A_IRQ_EN, 32'h0000_0100);
+    apb_write(A_IRQ_EN, 32'h0001_0000);
     pclk_cycles(8);
-    if (!irq) fail("irq low with overrun[0] and its enable set");
-    apb_write(A_STATUS, 32'h0000_0E00);
+    if (!irq) fail("irq low with underrun[0] and its enable set");
+    apb_write(A_STATUS, 32'h000E_0000);
     pclk_cycles(8);
     if (!irq) fail("irq fell when other flags were cleared");
     apb_read(A_STATUS, data);
-    if (data[S_OVERRUN +: 4] != 4'b0001) fail($sformatf("STATUS %h after clearing overrun 1 to 3", data));
-    apb_write(A_STATUS, 32'h0000_0100);
+    if (data[S_UNDERRUN +: 4] != 4'b0001) fail($sformatf("STATUS %h after clearing underrun 1 to 3", data));
+    apb_write(A_IRQ_EN, 32'h000E_0000);
+    pclk_cycles(8);
+    if (irq) fail("irq high with underrun[0] set and only the enables of heads 1 to 3");
+    apb_write(A_IRQ_EN, 32'h0001_0000);
+    apb_write(A_STATUS, 32'h0001_0000);
     pclk_cycles(8);
     if (irq) fail("irq high after its flag was cleared");
     inject_age = 50000;
@@ -3063,9 +3152,426 @@
             "a table read at a generator read with the queue empty");
   endtask
 
+  task automatic wait_cycle(longint cycle);
+    while (clk_cycle < cycle) begin
+      @(posedge clk);
+      #(0.2);
+    end
+  endtask
+
+  // SLOT_STATUS reads, which the model compares, fill the waits while slots are taken and released
+  task automatic watch_slots(longint until_cycle);
+    logic [31:0] data;
+    while (clk_cycle + 20 < until_cycle) apb_read(A_SLOT_STATUS, data);
+    wait_cycle(until_cycle);
+  endtask
+
+  task automatic wait_skip(int h, int limit_cycles);
+    int seen = head_skips[h];
+    int waited = 0;
+    while (head_skips[h] == seen) begin
+      @(posedge clk);
+      waited++;
+      if (waited > limit_cycles) fail($sformatf("head %0d skipped no row within %0d cycles", h, limit_cycles));
+    end
+    #(0.2);
+  endtask
+
+  task automatic start_traffic(logic [3:0] heads, int rows);
+    for (int h = 0; h < head_count; h++)
+      if (heads[h]) start_panel(h, rows, start_ahead(300, h), stage_vel * 64, 8);
+  endtask
+
+  // Every row of the panel is hit in turn, spacing cycles apart, and exactly the listed rows are
+  // skipped: their strobes and words are missing, and each later row keeps its own place.
+  function automatic void check_rows(int h, int rows, int spacing, int skipped [$]);
+    int fired [$];
+    longint offset;
+    longint words = 0;
+    if (skip_row[h].size() != skipped.size())
+      fail($sformatf("head %0d skipped rows %p, expected %p", h, skip_row[h], skipped));
+    foreach (skipped[i])
+      if (skip_row[h][i] != skipped[i]) fail($sformatf("head %0d skipped rows %p, expected %p", h, skip_row[h], skipped));
+    for (int r = 0; r < rows; r++)
+      if (!(r inside {skipped})) fired.push_back(r);
+    if (strobe_time[h].size() != fired.size())
+      fail($sformatf("head %0d gave %0d strobes for %0d rows with %0d skipped", h, strobe_time[h].size(), rows, skipped.size()));
+    foreach (fired[i]) begin
+      if (i + 1 < fired.size() && strobe_time[h][i + 1] - strobe_time[h][i] < ROW_WORDS)
+        words += strobe_time[h][i + 1] - strobe_time[h][i];
+      else
+        words += ROW_WORDS;
+      offset = strobe_time[h][i] - strobe_time[h][0] - longint'(spacing) * (fired[i] - fired[0]);
+      if (strobe_row[h][i] != fired[i] || offset < -1 || offset > 1)
+        fail($sformatf("head %0d strobe %0d in cycle %0d is %0d cycles from the place of row %0d", h, i,
+                       strobe_time[h][i], offset, fired[i]));
+    end
+    if (head_words[h] != words)
+      fail($sformatf("head %0d sent %0d words for %0d fired rows, expected %0d", h, head_words[h], fired.size(), words));
+    if (head_rows_checked[h] != fired.size())
+      fail($sformatf("head %0d: %0d of %0d fired rows checked word by word", h, head_rows_checked[h], fired.size()));
+  endfunction
+
+  task automatic check_underrun_flags(logic [3:0] expected, string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[S_UNDERRUN +: 4] != expected)
+      fail($sformatf("underrun flags %b %s, expected %b", status[S_UNDERRUN +: 4], what, expected));
+  endtask
+
+  task automatic check_irq(bit expected, string what);
+    pclk_cycles(8);
+    if (irq !== expected) fail($sformatf("irq %b %s", irq, what));
+  endtask
+
+  // tries that clear_at_hit makes at most
+  int clear_tries = 0;
+
+  // A clear of STATUS.underrun[h] is aimed at the cycle of a hit on a row that is never written,
+  // so that the flag is set and cleared in one cycle. The write reaches the clk side two clk edges
+  // after the pclk edge that raises its request, two pclk edges after the access begins. The
+  // model's ack gives the cycle in which the clear was made. The hits come a pitch apart that
+  // spread_step chooses, so that one of the next clear_tries hits has a pclk edge in its request
+  // cycle. A pitch near a whole number of pclk periods meets one phase again and again, as 64
+  // cycles at the applied 6.252 ns does, 400.128 ns against 20 periods of 20 ns.
+  task automatic clear_at_hit(int h, int delta, output longint perform, output longint hit);
+    longint last_hit = skip_cycle[h][skip_cycle[h].size() - 1];
+    longint interval = last_hit - skip_cycle[h][skip_cycle[h].size() - 2];
+    longint target;
+    longint cycle_now;
+    realtime cycle_start;
+    realtime clk_period = 2.0 * clk_half;
+    realtime edge_time = -1.0;
+    realtime request_time;
+    realtime window_start;
+    realtime window_end;
+    logic [31:0] data;
+    bit flag;
+    bit error;
+    bit dropped;
+    int tries = 0;
+    int performs = perform_log.size();
+
+    @(posedge clk);
+    #(0.2);
+    cycle_now = clk_cycle;
+    cycle_start = $realtime - 0.2;
+    target = last_hit + delta;
+    while (tries < clear_tries && edge_time < 0.0) begin
+      tries++;
+      target += interval;
+      window_start = cycle_start + clk_period * (target - 2 - cycle_now);
+      window_end = cycle_start + clk_period * (target - 1 - cycle_now);
+      request_time = pclk_edge_time + pclk_half * 2.0 * $ceil((window_start - pclk_edge_time) / (pclk_half * 2.0));
+      if (request_time < window_end && request_time - pclk_half * 4.0 > $realtime + 1.0)
+        edge_time = request_time - pclk_half * 4.0;
+    end
+    if (edge_time < 0.0) fail($sformatf("no pclk edge found for a clear in the cycle of a hit in %0d tries", tries));
+    while ($realtime < edge_time - 1.0) @(posedge pclk);
+    apb_access(1'b1, A_STATUS, 32'h1 << (S_UNDERRUN + h), data, error, dropped);
+    if (error || dropped) fail("clear of STATUS failed");
+    apb_read(A_STATUS, data);
+    flag = data[S_UNDERRUN + h];
+    if (perform_log.size() != performs + 2) fail("the model made other than two register accesses");
+    perform = perform_log[performs];
+    hit = -1;
+    foreach (skip_cycle[h][i])
+      if (hit < 0 && skip_cycle[h][i] >= perform) hit = skip_cycle[h][i];
+    $display("clear of underrun[%0d] aimed at cycle %0d after %0d tries, made in cycle %0d, next hit in cycle %0d, flag reads %b",
+             h, target, tries, perform, hit, flag);
+
+    // the read was made in perform_log[performs + 1], and a hit in a cycle from the clear on sets the flag
+    if (flag != (hit >= perform && hit < perform_log[performs + 1]))
+      fail($sformatf("STATUS.underrun[%0d] reads %b after a clear in cycle %0d and a hit in cycle %0d", h, flag, perform, hit));
+  endtask
+
+  // rev B underrun guard
+  task automatic run_underrun();
+    int none [$];
+    int rows_late [$];
+    logic [31:0] status;
+    longint hit;
+    longint perform;
+    longint call_cycle;
+    longint until_cycle;
+    logic [31:0] data;
+    int window_reads = 0;
+    bit error;
+    bit dropped;
+    int same_cycle = 0;
+    int after_hit = 0;
+    int before_hit = 0;
+    int pitch;
+    int hits;
+
+    bring_up(4'hF);
+    for (int h = 0; h < head_count; h++) write_table(h, 0, 0, 3 * h - 5);
+    clear_status();
+
+    // head 1 stalls at word 40 of row 5 until 8 cycles after its hit, while the other heads run
+    apb_write(A_IRQ_EN, 32'h000D_0000);
+    start_traffic(4'b1101, 30);
+    source_pause_row[1] = 5;
+    source_pause_word[1] = 40;
+    source_pause_cycles[1] = 1000000;
+    start_panel(1, 12, start_ahead(400, 2), stage_vel * 128, 8);
+    wait_strobes(1, 5, 1500);
+    watch_slots(last_strobe[1] - 2 + 128 + 8);
+    source_pause_cycles[1] = 0;
+    if (skip_row[1].size() != 1) fail("head 1 did not skip row 5 at its hit");
+    watch_slots(clk_cycle + 300);
+    if (irq) fail("irq high with underrun[1] set and only the enables of heads 0, 2 and 3");
+    check_underrun_flags(4'b0010, "after head 1 missed row 5");
+    apb_write(A_IRQ_EN, 32'h0002_0000);
+    check_irq(1'b1, "with underrun[1] and its enable set");
+    wait_panels(4'hF, 2500);
+    rows_late = '{5};
+    check_rows(1, 12, 128, rows_late);
+    for (int h = 0; h < head_count; h++)
+      if (h != 1) check_rows(h, 30, 64, none);
+    read_status(status);
+    if (status[S_DONE +: 4] != 4'hF || status[S_OVERRUN +: 4] != 0 || status[S_ROW_LENGTH +: 4] != 0)
+      fail($sformatf("STATUS %h, expected done on every head and no overrun or row-length flag", status));
+
+    // a panel start and a disable of head 1 abort it and leave its flag set
+    start_panel(1, 4, start_ahead(300, 1), stage_vel * 64, 8);
+    wait_panels(4'h2, 1000);
+    set_ctrl(1'b1, 4'b1101);
+    clk_cycles(20);
+    set_ctrl(1'b1, 4'b1111);
+    check_underrun_flags(4'b0010, "after an abort of head 1");
+    check_irq(1'b1, "after an abort of head 1 with its underrun flag set");
+    apb_write(A_STATUS, 32'h0002_0000);
+    check_irq(1'b0, "after underrun[1] was cleared");
+    check_underrun_flags(4'b0000, "after the clear");
+
+    // Row 5 of head 1 is moved 30 cycles early by its zone's offset and hit 50 cycles after the fire
+    // of row 4, without its last words. A hit that does not fire is no overrun.
+    for (int z = 0; z < 12; z++) write_table(1, z, z == 5 ? -30720 : 0, 0);
+    source_pause_row[1] = 5;
+    source_pause_word[1] = 50;
+    source_pause_cycles[1] = 1000000;
+    start_panel(1, 12, start_ahead(400, 1), stage_vel * 80, 0);
+    wait_strobes(1, 5, 1500);
+    wait_cycle(last_strobe[1] - 2 + 50 + 8);
+    source_pause_cycles[1] = 0;
+    wait_panels(4'h2, 1200);
+    rows_late = '{5};
+    check_rows(1, 12, 80, rows_late);
+    require(skip_cycle[1][0] - strobe_time[1][4] + 2 < 64, "a hit within 64 cycles of a fire");
+    read_status(status);
+    if (status[S_UNDERRUN +: 4] != 4'b0010 || status[S_OVERRUN +: 4] != 0)
+      fail($sformatf("STATUS %h, expected underrun and no overrun on head 1", status));
+    apb_write(A_STATUS, 32'h0002_0000);
+
+    // head 2's stream starts 42 cycles before the hit of row 0, which is skipped, and row 1 fires
+    apb_write(A_IRQ_EN, 32'h000B_0000);
+    start_traffic(4'b1011, 16);
+    call_cycle = clk_cycle;
+    start_panel(2, 6, start_ahead(300, 1), stage_vel * 128, 8, 1'b0);
+    wait_cycle(call_cycle + apb_lead(300) - 42);
+    source_on[2] = 1'b1;
+    wait_panels(4'hF, 1500);
+    rows_late = '{0};
+    check_rows(2, 6, 128, rows_late);
+    check_first_strobe(2, call_cycle + apb_lead(300) + 128 + 4, 4);
+    for (int h = 0; h < head_count; h++)
+      if (h != 2) check_rows(h, 16, 64, none);
+    check_irq(1'b0, "with underrun[2] set and only the enables of heads 0, 1 and 3");
+    check_underrun_flags(4'b0100, "after head 2 missed row 0");
+    apb_write(A_IRQ_EN, 32'h0004_0000);
+    check_irq(1'b1, "with underrun[2] and its enable set");
+    apb_write(A_STATUS, 32'h0004_0000);
+    check_irq(1'b0, "after underrun[2] was cleared");
+
+    // head 3 stalls at word 60 of row 5 until after the hit of row 6, and misses rows 5 to 7
+    apb_write(A_IRQ_EN, 32'h0007_0000);
+    start_traffic(4'b0111, 30);
+    source_pause_row[3] = 5;
+    source_pause_word[3] = 60;
+    source_pause_cycles[3] = 1000000;
+    start_panel(3, 12, start_ahead(400, 3), stage_vel * 128, 8);
+    wait_strobes(3, 5, 1500);
+    watch_slots(last_strobe[3] - 2 + 256 + 8);
+    source_pause_cycles[3] = 0;
+    watch_slots(clk_cycle + 400);
+    wait_panels(4'hF, 2500);
+    rows_late = '{5, 6, 7};
+    check_rows(3, 12, 128, rows_late);
+    for (int h = 0; h < head_count; h++)
+      if (h != 3) check_rows(h, 30, 64, none);
+    check_irq(1'b0, "with underrun[3] set and only the enables of heads 0 to 2");
+    check_underrun_flags(4'b1000, "after head 3 missed rows 5 to 7");
+    apb_write(A_IRQ_EN, 32'h0008_0000);
+    check_irq(1'b1, "with underrun[3] and its enable set");
+    apb_write(A_STATUS, 32'h0008_0000);
+    check_irq(1'b0, "after underrun[3] was cleared");
+    apb_write(A_IRQ_EN, 32'h0000_0000);
+
+    // Head 0 fires rows 0 to 3 12 cycles apart from a full bank, then misses every later row.
+    // Rows 7 and 8 find the slots of rows 3 and 4 complete before row 3 is released.
+    // The slot of row 3, the last row fired, stays complete through its read window while the
+    // later rows are skipped.
+    clear_status();
+    start_panel(0, 12, start_ahead(450, 1), stage_vel * 12, 8);
+    // The reads go back to back, six pclk cycles apart, so that at least two fall in the
+    // 64-cycle window at 30 ns against 6.25 ns.
+    until_cycle = clk_cycle + 500;
+    @(posedge pclk);
+    while (clk_cycle < until_cycle) begin
+      apb_access(1'b0, A_SLOT_STATUS, '0, data, error, dropped);
+      if (error || dropped) fail($sformatf("read of SLOT_STATUS failed (pslverr %b, dropped %b)", error, dropped));
+      if (strobe_time[0].size() == 4 && perform_log[$] > strobe_time[0][3] - 2 && perform_log[$] <= strobe_time[0][3] - 2 + 64) begin
+        window_reads++;
+        if (!data[3]) fail($sformatf("SLOT_STATUS %h in cycle %0d, within the read window of row 3 of head 0", data, perform_log[$]));
+      end
+    end
+    require(window_reads >= 2, "reads of SLOT_STATUS within the read window of row 3");
+    wait_panels(4'h1, 1500);
+    rows_late = '{4, 5, 6, 7, 8, 9, 10, 11};
+    check_rows(0, 12, 12, rows_late);
+    read_status(status);
+    if (status[S_UNDERRUN +: 4] != 4'b0001 || status[S_OVERRUN +: 4] != 4'b0001)
+      fail($sformatf("STATUS %h, expected underrun and overrun on head 0", status));
+
+    // Head 2 takes rows of 8 words 24 cycles apart and stalls at word 6 of row 5 until just after
+    // its hit. Row 5 completes within the read window of row 4, so row 6 is hit with two rows
+    // unreleased, and fires.
+    clear_status();
+    for (int r = 0; r < 64; r++) row_length[2][r] = 8;
+    source_pause_row[2] = 5;
+    source_pause_word[2] = 6;
+    source_pause_cycles[2] = 1000000;
+    start_panel(2, 10, start_ahead(400, 2), stage_vel * 24, 8);
+    wait_strobes(2, 5, 1500);
+    wait_cycle(last_strobe[2] - 2 + 24 + 1);
+    source_pause_cycles[2] = 0;
+    wait_panels(4'h4, 1000);
+    rows_late = '{5};
+    check_rows(2, 10, 24, rows_late);
+    for (int r = 0; r < 64; r++) row_length[2][r] = ROW_WORDS;
+    read_status(status);
+    if (status[S_UNDERRUN +: 4] != 4'b0100 || status[S_OVERRUN +: 4] != 4'b0100 || status[S_ROW_LENGTH +: 4] != 4'b0100)
+      fail($sformatf("STATUS %h, expected underrun, overrun and row-length flags on head 2", status));
+
+    // clears of underrun[0] aimed at the cycle of a hit, one before and one after, on rows never written
+    clear_status();
+    pitch = spread_step(64, 127, 16, hits);
+    clear_tries = hits + 1;
+    $display("clears aimed at hits %0d cycles apart, %0d tries at most", pitch, clear_tries);
+    start_panel(0, 250, start_ahead(300, 2), stage_vel * pitch, 8, 1'b0);
+    wait_skip(0, 600);
+    wait_skip(0, pitch + 40);
+    for (int i = 0; i < 12 && (same_cycle < 2 || before_hit == 0 || after_hit == 0); i++) begin
+      clear_at_hit(0, i % 3 == 1 ? 1 : i % 3 == 2 ? -1 : 0, perform, hit);
+      if (perform == hit) same_cycle++;
+      else if (perform == hit - 1) before_hit++;
+      else if (hit < 0 && skip_cycle[0][skip_cycle[0].size() - 1] == perform - 1) after_hit++;
+    end
+    $display("clears in the cycle of a hit %0d, the cycle before %0d, the cycle after %0d", same_cycle, before_hit, after_hit);
+    require(same_cycle >= 2 && before_hit > 0 && after_hit > 0, "clears in and around the cycle of a hit");
+    set_ctrl(1'b1, 4'h0);
+    require(skips_total > 20, "skipped rows");
+  endtask
+
+  // each reset alone with an underrun flag set, in mid-traffic
+  task automatic run_underrun_reset();
+    int rows_late [$];
+    int none [$];
+    logic [31:0] data;
+    logic [31:0] unused;
+    longint hit;
+    bit error;
+    bit dropped;
+    int reset_skips;
+
+    bring_up(4'hF);
+    for (int h = 0; h < head_count; h++) write_table(h, 0, 0, 5 - 2 * h);
+    clear_status();
+
+    // Head 1 stalls for good in row 3 and misses a row every 64 cycles while the others send.
+    // rst_n falls in a cycle around the next hit on head 1, and an access to STATUS starts in a
+    // pclk cycle around the end of the reset.
+    for (int i = 0; i < 4; i++) begin
+      if (i != 0) bring_up(4'hF);
+      start_traffic(4'b1101, 200);
+      source_pause_row[1] = 3;
+      source_pause_word[1] = 20;
+      source_pause_cycles[1] = 1000000;
+      start_panel(1, 200, start_ahead(320, 2), stage_vel * 64, 8);
+      wait_skip(1, 1200);
+      apb_write(A_IRQ_EN, 32'h0002_0000);
+      check_irq(1'b1, "with underrun[1] and its enable set");
+      wait_skip(1, 100);
+      hit = 2 * skip_cycle[1][skip_cycle[1].size() - 1] - skip_cycle[1][skip_cycle[1].size() - 2];
+      wait_cycle(hit + i - 1);
+      if (slm_valid != 4'b1101) fail($sformatf("slm_valid %b when rst_n falls, expected heads 0, 2 and 3 sending", slm_valid));
+      fork
+        assert_rst(12.0 + 9.0 * i);
+        begin
+          wait_until($realtime + 1.3 + 11.7 * i);
+          @(posedge pclk);
+          apb_access(1'b0, A_STATUS, '0, data, error, dropped);
+        end
+      join
+      $display("read of STATUS across the end of rst_n: %h, pslverr %b", data, error);
+      if (!error && data[S_UNDERRUN +: 4] != 0)
+        fail($sformatf("STATUS %h in the first access after rst_n", data));
+      recover_clk_domain();
+      check_underrun_flags(4'b0000, "after rst_n");
+      check_irq(1'b0, "after rst_n with IRQ_EN reset");
+      apb_read_check(A_IRQ_EN);
+    end
+
+    // the guard starts clean, and head 1 misses every row from row 2 while presetn pulses
+    bring_up(4'hF);
+    start_traffic(4'b1101, 50);
+    source_pause_row[1] = 2;
+    source_pause_word[1] = 10;
+    source_pause_cycles[1] = 1000000;
+    start_panel(1, 40, start_ahead(320, 2), stage_vel * 64, 8);
+    wait_skip(1, 1200);
+    check_underrun_flags(4'b0010, "after head 1 missed row 2");
+    apb_write(A_IRQ_EN, 32'h0002_0000);
+    check_irq(1'b1, "with underrun[1] and its enable set");
+
+    // each clear is cut by presetn, which stays low across the next hit, and the first access
+    // after presetn finds the flag set again
+    for (int i = 0; i < 8; i++) begin
+      wait_skip(1, 100);
+      reset_skips = head_skips[1];
+      @(posedge pclk);
+      fork
+        apb_access(1'b1, A_STATUS, 32'h0002_0000, unused, error, dropped);
+        begin
+          wait_until($realtime + 3.1 + 17.3 * i);
+          assert_presetn(480.0);
+        end
+      join
+      $display("clear of underrun[1] with presetn %0.1f ns into it: pslverr %b, dropped %b", 3.1 + 17.3 * i, error, dropped);
+      if (head_skips[1] == reset_skips) fail("no hit on head 1 while presetn was low");
+      wait (presetn);
+      @(posedge pclk);
+      @(posedge pclk);
+      apb_access(1'b0, A_STATUS, '0, data, error, dropped);
+      if (error || dropped) fail("first access after presetn failed");
+      if (data[S_UNDERRUN +: 4] != 4'b0010)
+        fail($sformatf("STATUS %h in the first access after presetn, expected underrun on head 1", data));
+      check_irq(1'b1, "after presetn with underrun[1] and its enable set");
+    end
+    wait_panels(4'hF, 3500);
+    rows_late = {};
+    for (int r = 2; r < 40; r++) rows_late.push_back(r);
+    check_rows(1, 40, 64, rows_late);
+    for (int h = 0; h < head_count; h++)
+      if (h != 1) check_rows(h, 50, 64, none);
+    check_underrun_flags(4'b0010, "at the end");
+    require(clk_resets >= 1 && pclk_resets >= 8, "resets");
+  endtask
+
   // the traffic that a mix must give
   function automatic bit mix_traffic_met();
-    return total_strobes() > 50 && rows_checked > 10;
+    return total_strobes() > 20 && total_strobes() + skips_total > 50 && rows_checked > 10;
   endfunction
 
   // Seeded mix of all of the above. Each draw is a statement of its own, in the order in which
@@ -3154,7 +3660,7 @@
     end
     stage_acc = 0;
     clk_cycles(2000);
-    require(total_strobes() > 50, "strobes");
+    require(total_strobes() > 20 && total_strobes() + skips_total > 50, "rows taken");
     require(rows_checked > 10, "checked rows");
   endtask
 
@@ -3196,6 +3702,8 @@
         "rows_start": run_rows_start();
         "disable": run_disable();
         "early_hit": run_early_hit();
+        "underrun": run_underrun();
+        "underrun_reset": run_underrun_reset();
         "timebase": run_timebase();
         "overrun": run_overrun();
         "shifts": run_shifts();
