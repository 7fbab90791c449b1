--- a/tb/ete_tb.sv
+++ b/tb/ete_tb.sv
@@ -1,17 +1,17 @@
-// runs of rev B, one plusargs entry per line, where a plus sign joins tests that run one after
-// the other from power-up
+// runs of the guard bypass ECO, one plusargs entry per line, where a plus sign joins tests that
+// run one after the other from power-up
 //   +test=workload
 //   +test=reset_clk+reset_pclk+reset_pulse
-//   +test=disable+timebase
+//   +test=disable+timebase+table_reset+bridge_reset+pulse_wait
 //   +test=early_hit+underrun
-//   +test=overrun+shifts
-//   +test=row_length+rows_start+long_panel
+//   +test=overrun+shifts+row_length+rows_start+long_panel
 //   +test=table
 //   +test=table_race
 //   +test=random +seed=1
 //   +test=random +seed=2
 //   +test=underrun_reset
-//   +test=table_reset+bridge_reset+pulse_wait
+//   +test=bypass_panel+bypass_aim+bypass_reset
+//   +test=bypass_held+bypass_meet+bypass_clear
 // Each run draws pclk's period and offset from its test name and seed, so that the runs do not
 // share one clk-to-pclk phase; +pclk_ns=P and +pclk_offset_ns=O hold either (the earlier fixed
 // clock is +pclk_ns=20 +pclk_offset_ns=3.317)
@@ -30,7 +30,7 @@
   localparam int STROBE_TO_WORD = 5;
   localparam int RING = 8;
   localparam int APB_BOUND = 40;
-  localparam logic [31:0] ID_VALUE = {16'hE7E0, 8'h10, 8'(N_PHASES)};
+  localparam logic [31:0] ID_VALUE = {16'hE7E0, 8'h11, 8'(N_PHASES)};
 
   // register map
   localparam logic [12:0] A_ID = 13'h000;
@@ -323,6 +323,14 @@
     pclk_drawn = 1'b1;
   endfunction
 
+  // Tests of the guard bypass that follow other tests in one run take the clocks that the tests
+  // before them draw, so that a run of the second list keeps its clocks.
+  function automatic string clock_name(string name);
+    for (int i = 1; i + 7 < name.len(); i++)
+      if (name.substr(i, i + 7) == "+bypass_") return name.substr(0, i - 1);
+    return name;
+  endfunction
+
   always @(posedge clk) clk_cycle <= clk_cycle + 1;
   always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;
 
@@ -542,7 +550,7 @@
   bit table_known [HEADS][256];
 
   function automatic logic [31:0] register_mask(logic [12:0] address);
-    if (address == A_CTRL) return 32'h0000_00F1;
+    if (address == A_CTRL) return 32'h0000_01F1;
     if (address == A_TRK_GAIN) return 32'h0000_1F1F;
     if (address == A_IRQ_EN) return 32'h000F_FFFF;
     if (address >= 13'h100 && address < 13'h200)
@@ -914,6 +922,14 @@
   longint head_words [HEADS];
   longint skips_total = 0;
 
+  // Rows fired before they were complete, which only the guard bypass allows and only the model
+  // checks word by word. The model's bit of the last three cycles, newest first, gives a strobe
+  // the value at its hit.
+  int early_row [HEADS][$];
+  logic [2:0] bypass_history = '0;
+  longint hit_log [HEADS][$];
+  int bank_meets [HEADS];
+
   // register accesses made by the model's clk side, each in the cycle before its ack rises
   longint perform_log [$];
   logic model_ack_seen = 1'b0;
@@ -923,11 +939,15 @@
     latency_pending[h] = -1;
   endfunction
 
-  // a row fires only if its last word reached the writer at least a cycle before the hit
+  // a row fires only if its last word reached the writer at least a cycle before the hit, or with
+  // the guard bypass set in the cycle of the hit
   function automatic void check_complete(int h, int row, longint strobe);
     int entry = row % RING;
-    if (record_row[h][entry] != row || record_full[h][entry] < 0 || record_full[h][entry] + 4 > strobe)
-      fail($sformatf("head %0d strobe in cycle %0d for row %0d, which was not complete at its hit", h, strobe, row));
+    if (record_row[h][entry] != row || record_full[h][entry] < 0 || record_full[h][entry] + 4 > strobe) begin
+      if (!bypass_history[2])
+        fail($sformatf("head %0d strobe in cycle %0d for row %0d, which was not complete at its hit", h, strobe, row));
+      early_row[h].push_back(row);
+    end
   endfunction
 
   function automatic logic [PW-1:0] phase_of(int h);
@@ -1025,6 +1045,7 @@
 
       if (model.ack === 1'b1 && model_ack_seen !== 1'b1) perform_log.push_back(clk_cycle - 1);
       model_ack_seen = model.ack;
+      bypass_history = {bypass_history[1:0], model.guard_bypass};
 
       for (int h = 0; h < head_count; h++) begin
         data_out = slm_data[64*h +: 64];
@@ -1068,6 +1089,7 @@
             head_skips[h]++;
           end
         end
+        if (model.hit_count[h] == hits_seen[h] + 16'd1 && head_clean[h]) hit_log[h].push_back(clk_cycle - 1);
         hits_seen[h] = model.hit_count[h];
 
         for (int i = 0; i < ring_size; i++) begin
@@ -1182,6 +1204,9 @@
       skip_cycle[h].delete();
       strobe_row[h].delete();
       strobe_time[h].delete();
+      early_row[h].delete();
+      hit_log[h].delete();
+      bank_meets[h] = 0;
       expect_next[h] = 0;
       latency_pending[h] = -1;
       start_count[h] = 0;
@@ -1267,7 +1292,7 @@
       end
     for (int h = 0; h < head_count; h++)
       if (turning_on[h]) head_off[h] = 1'b0;
-    apb_write(A_CTRL, {24'h0, heads, 3'b000, track});
+    apb_write(A_CTRL, {23'h0, ctrl_shadow[8], heads, 3'b000, track});
     for (int h = 0; h < head_count; h++)
       if (turning_off[h]) begin
         head_off[h] = 1'b1;
@@ -1334,6 +1359,8 @@
     skip_cycle[h].delete();
     strobe_row[h].delete();
     strobe_time[h].delete();
+    early_row[h].delete();
+    hit_log[h].delete();
     head_words[h] = 0;
     head_rows_checked[h] = 0;
     source_row[h] = 0;
@@ -1479,6 +1506,8 @@
     $display("clk resets %0d, pclk resets %0d, %0d clk cycles", clk_resets, pclk_resets, clk_cycle);
     for (int h = 0; h < head_count; h++)
       if (skip_row[h].size() != 0) $display("head %0d skipped rows %p of its last panel", h, skip_row[h]);
+    for (int h = 0; h < head_count; h++)
+      if (early_row[h].size() != 0) $display("head %0d fired rows %p of its last panel before they were complete", h, early_row[h]);
   endtask
 
   function automatic longint total_strobes();
@@ -3208,8 +3237,9 @@
     end
     if (head_words[h] != words)
       fail($sformatf("head %0d sent %0d words for %0d fired rows, expected %0d", h, head_words[h], fired.size(), words));
-    if (head_rows_checked[h] != fired.size())
-      fail($sformatf("head %0d: %0d of %0d fired rows checked word by word", h, head_rows_checked[h], fired.size()));
+    if (head_rows_checked[h] + early_row[h].size() != fired.size())
+      fail($sformatf("head %0d: %0d of %0d fired rows checked word by word, %0d fired before they were complete", h,
+                     head_rows_checked[h], fired.size(), early_row[h].size()));
   endfunction
 
   task automatic check_underrun_flags(logic [3:0] expected, string what);
@@ -3664,13 +3694,619 @@
     require(rows_checked > 10, "checked rows");
   endtask
 
+  task automatic set_bypass(bit value);
+    apb_write(A_CTRL, {23'h0, value, ctrl_shadow[7:4], 3'b000, ctrl_shadow[0]});
+  endtask
+
+  // one start position for every head, head h stagger cycles behind head h - 1, so that a
+  // register write can fall between the same rows of every head
+  task automatic start_aligned(int rows, int pitch, int stagger);
+    longint start = start_ahead(700, 1) + stage_vel * 3 * apb_lead(0);
+    for (int h = 0; h < head_count; h++)
+      start_panel(h, rows, start + stage_vel * stagger * h, stage_vel * pitch, 8);
+  endtask
+
+  function automatic void stall_at(int h, int row, int word);
+    source_pause_row[h] = row;
+    source_pause_word[h] = word;
+    source_pause_cycles[h] = 1000000;
+  endfunction
+
+  task automatic wait_taken(int h, int row);
+    int waited = 0;
+    while (head_strobes[h] + head_skips[h] <= row) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 3000)
+        fail($sformatf("head %0d took %0d rows (%0d skipped) within 3000 cycles, waited for row %0d", h,
+                       head_strobes[h] + head_skips[h], head_skips[h], row));
+    end
+  endtask
+
+  // Head h's stream stops at the given word of each listed row and resumes resume cycles after
+  // that row is taken. The first stop is set before the panel starts and each later one as the
+  // stream resumes from the stop before, so the stream cannot have passed it.
+  task automatic stall_rows(int h, int rows [$], int word, int resume);
+    foreach (rows[i]) begin
+      stall_at(h, rows[i], word);
+      wait_taken(h, rows[i]);
+      clk_cycles(resume);
+      source_pause_cycles[h] = 0;
+    end
+  endtask
+
+  // the stream of head h resumes so that its next word is written in the given cycle
+  task automatic resume_for_write(int h, longint cycle);
+    wait_cycle(cycle - 2);
+    source_pause_cycles[h] = 0;
+  endtask
+
+  function automatic void check_early(int h, int expected [$]);
+    if (early_row[h].size() != expected.size())
+      fail($sformatf("head %0d fired rows %p before they were complete, expected %p", h, early_row[h], expected));
+    foreach (expected[i])
+      if (early_row[h][i] != expected[i])
+        fail($sformatf("head %0d fired rows %p before they were complete, expected %p", h, early_row[h], expected));
+  endfunction
+
+  function automatic bit fired_at(int h, longint hit);
+    for (int i = 0; i < strobe_time[h].size(); i++)
+      if (strobe_time[h][i] == hit + 2) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // cycles in which the model's writer and formatter address one row-bank word, which only a row
+  // fired before it is complete allows
+  int meet_read;
+  int meet_word;
+
+  always @(negedge clk)
+    if (clk_compare_on && rst_n)
+      for (int h = 0; h < head_count; h++) begin
+        meet_read = int'(model.format_time[h]) - (model.format_word_shift[h] < 0 ? 1 : 0);
+        meet_word = meet_read - int'(model.format_word_shift[h]) - 1;
+        if (model.held_count[h] != 2'd0 && model.writer_row[h] < model.cfg_rows[h] && model.writer_word[h] < 7'd64
+            && {1'b0, model.writer_row[h]} < {1'b0, model.release_count[h]} + 17'd4
+            && model.format_active[h] && meet_read >= 0 && meet_read <= 64 && meet_word >= 0 && meet_word <= 63
+            && model.writer_row[h][1:0] == model.format_slot[h] && int'(model.writer_word[h]) == meet_word)
+          bank_meets[h]++;
+      end
+
+  // The bit set before a panel, within it and after its last hit. In the first panel head h's stream
+  // stops at word 10 + 4h of row 3 until 40 cycles after that row's hit, so rows 3 and 4 fire early.
+  task automatic run_bypass_panel();
+    int none [$];
+    int rows_late [$];
+    int early [$];
+    int stalls [$];
+    logic [31:0] data;
+
+    bring_up(4'hF);
+    prefill(4'hF);
+    for (int h = 0; h < head_count; h++) write_table(h, 0, 0, 7 * h - 9);
+    clear_status();
+
+    // before a panel
+    set_bypass(1'b1);
+    apb_read_check(A_CTRL);
+    stalls = '{3};
+    for (int h = 0; h < head_count; h++) stall_at(h, 3, 10 + 4 * h);
+    start_aligned(10, 128, 16);
+    fork
+      stall_rows(0, stalls, 10, 40);
+      stall_rows(1, stalls, 14, 40);
+      stall_rows(2, stalls, 18, 40);
+      stall_rows(3, stalls, 22, 40);
+    join
+    wait_panels(4'hF, 2000);
+    early = '{3, 4};
+    for (int h = 0; h < head_count; h++) begin
+      check_rows(h, 10, 128, none);
+      check_early(h, early);
+    end
+    check_underrun_flags(4'b0000, "with the bypass set before the panel");
+
+    // Within a panel, the streams stop at rows 2, 7 and 11. The bit is 0 at row 2, set after
+    // every head has taken row 4 and cleared after every head has taken row 8, while row 8, fired
+    // before it was complete, is still sent, so rows 2 and 3 and rows 11 and 12 are skipped, and
+    // rows 7 and 8 fire before they are complete.
+    set_bypass(1'b0);
+    apb_read_check(A_CTRL);
+    clear_status();
+    stalls = '{2, 7, 11};
+    for (int h = 0; h < head_count; h++) stall_at(h, 2, 26 + 2 * h);
+    start_aligned(14, 128, 16);
+    fork
+      stall_rows(0, stalls, 26, 40);
+      stall_rows(1, stalls, 28, 40);
+      stall_rows(2, stalls, 30, 40);
+      stall_rows(3, stalls, 32, 40);
+      begin
+        for (int h = 0; h < head_count; h++) wait_taken(h, 4);
+        set_bypass(1'b1);
+        apb_read_check(A_CTRL);
+        for (int h = 0; h < head_count; h++) wait_taken(h, 8);
+        set_bypass(1'b0);
+        apb_read_check(A_CTRL);
+      end
+    join
+    wait_panels(4'hF, 2000);
+    rows_late = '{2, 3, 11, 12};
+    early = '{7, 8};
+    for (int h = 0; h < head_count; h++) begin
+      check_rows(h, 14, 128, rows_late);
+      check_early(h, early);
+    end
+    check_underrun_flags(4'b1111, "after rows skipped with the bypass clear");
+    clear_status();
+
+    // The last row of a panel stalls and is skipped, and the bit set after that hit fires
+    // nothing. The stream then resumes, and the row is released once complete.
+    for (int h = 0; h < head_count; h++) stall_at(h, 5, 20);
+    start_aligned(6, 128, 16);
+    wait_panels(4'hF, 1500);
+    set_bypass(1'b1);
+    watch_slots(clk_cycle + 300);
+    for (int h = 0; h < head_count; h++) source_pause_cycles[h] = 0;
+    watch_slots(clk_cycle + 200);
+    apb_read(A_SLOT_STATUS, data);
+    if (data[15:0] != 16'h0000) fail($sformatf("SLOT_STATUS %h after the last rows were completed and released", data));
+    rows_late = '{5};
+    for (int h = 0; h < head_count; h++) begin
+      check_rows(h, 6, 128, rows_late);
+      check_early(h, none);
+    end
+    check_underrun_flags(4'b1111, "after the last rows were skipped");
+    clear_status();
+
+    // the bit set after one panel holds for the next, and cleared after it holds for the one after
+    stalls = '{1};
+    for (int h = 0; h < head_count; h++) stall_at(h, 1, 30);
+    start_aligned(5, 128, 16);
+    fork
+      stall_rows(0, stalls, 30, 40);
+      stall_rows(1, stalls, 30, 40);
+      stall_rows(2, stalls, 30, 40);
+      stall_rows(3, stalls, 30, 40);
+    join
+    wait_panels(4'hF, 1500);
+    early = '{1, 2};
+    for (int h = 0; h < head_count; h++) begin
+      check_rows(h, 5, 128, none);
+      check_early(h, early);
+    end
+    set_bypass(1'b0);
+    apb_read_check(A_CTRL);
+    for (int h = 0; h < head_count; h++) stall_at(h, 1, 30);
+    start_aligned(5, 128, 16);
+    fork
+      stall_rows(0, stalls, 30, 40);
+      stall_rows(1, stalls, 30, 40);
+      stall_rows(2, stalls, 30, 40);
+      stall_rows(3, stalls, 30, 40);
+    join
+    wait_panels(4'hF, 1500);
+    rows_late = '{1, 2};
+    for (int h = 0; h < head_count; h++) begin
+      check_rows(h, 5, 128, rows_late);
+      check_early(h, none);
+    end
+    check_underrun_flags(4'b1111, "after rows skipped with the bypass cleared after a panel");
+  endtask
+
+  // Writes of the bit aimed at the cycle of a hit, the cycle before and the cycle after. Each row of
+  // head 0 is as long as the pitch, so the stream stays 20 to 30 cycles behind every hit and a hit
+  // fires exactly when it sees the bit set. A hit in the access cycle still sees the old value.
+  task automatic aim_bypass_at_hit(int h, int delta, bit value, output longint perform, output longint hit);
+    longint last_hit = hit_log[h][hit_log[h].size() - 1];
+    longint interval = last_hit - hit_log[h][hit_log[h].size() - 2];
+    longint target;
+    longint cycle_now;
+    longint previous = -1;
+    realtime cycle_start;
+    realtime clk_period = 2.0 * clk_half;
+    realtime edge_time = -1.0;
+    realtime request_time;
+    realtime window_start;
+    realtime window_end;
+    logic [31:0] data;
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
+    if (edge_time < 0.0) fail($sformatf("no pclk edge found for a write in the cycle of a hit in %0d tries", tries));
+    while ($realtime < edge_time - 1.0) @(posedge pclk);
+    apb_access(1'b1, A_CTRL, {23'h0, value, ctrl_shadow[7:4], 3'b000, ctrl_shadow[0]}, data, error, dropped);
+    if (error || dropped) fail("write of CTRL failed");
+    if (perform_log.size() != performs + 1) fail("the model made other than one register access");
+    perform = perform_log[performs];
+
+    // the last hit before the write and the first from it on, each seen two cycles later
+    hit = -1;
+    while (hit < 0) begin
+      @(posedge clk);
+      #(0.2);
+      for (int i = 0; i < hit_log[h].size(); i++)
+        if (hit < 0 && hit_log[h][i] >= perform) hit = hit_log[h][i];
+    end
+    wait_cycle(hit + 3);
+    for (int i = 0; i < hit_log[h].size(); i++)
+      if (hit_log[h][i] < perform) previous = hit_log[h][i];
+    $display("write of bypass %b aimed at cycle %0d after %0d tries, made in cycle %0d, hits in cycles %0d and %0d",
+             value, target, tries, perform, previous, hit);
+    if (previous >= 0 && fired_at(h, previous) != !value)
+      fail($sformatf("head %0d hit in cycle %0d %s, before the write of bypass %b in cycle %0d", h, previous,
+                     fired_at(h, previous) ? "fired" : "was skipped", value, perform));
+    if (fired_at(h, hit) != (hit > perform ? value : !value))
+      fail($sformatf("head %0d hit in cycle %0d %s after the write of bypass %b in cycle %0d", h, hit,
+                     fired_at(h, hit) ? "fired" : "was skipped", value, perform));
+  endtask
+
+  task automatic run_bypass_aim();
+    longint perform;
+    longint hit;
+    longint call_cycle;
+    int same_cycle = 0;
+    int after_hit = 0;
+    int before_hit = 0;
+    int pitch;
+    int hits;
+    bit value = 1'b1;
+
+    bring_up(4'hF);
+    prefill(4'hF);
+    write_table(0, 0, 0, 11);
+    clear_status();
+    pitch = spread_step(64, 127, 16, hits);
+    clear_tries = hits + 1;
+    $display("writes aimed at hits %0d cycles apart, %0d tries at most", pitch, clear_tries);
+
+    row_words[0] = pitch;
+    call_cycle = clk_cycle;
+    start_panel(0, 250, start_ahead(300, 2), stage_vel * pitch, 8, 1'b0);
+    wait_cycle(call_cycle + apb_lead(300) - 44);
+    source_on[0] = 1'b1;
+    wait_skip(0, 600);
+    wait_skip(0, pitch + 40);
+    for (int i = 0; i < 16 && (same_cycle < 2 || before_hit == 0 || after_hit == 0); i++) begin
+      aim_bypass_at_hit(0, i % 3 == 1 ? 1 : i % 3 == 2 ? -1 : 0, value, perform, hit);
+      if (perform == hit) same_cycle++;
+      else if (perform == hit - 1) before_hit++;
+      else if (hit_log[0].size() > 1 && perform - 1 == hit_log[0][hit_log[0].size() - 2]) after_hit++;
+      value = !value;
+    end
+    $display("bypass writes in the cycle of a hit %0d, the cycle before %0d, the cycle after %0d", same_cycle, before_hit, after_hit);
+    require(same_cycle >= 2 && before_hit > 0 && after_hit > 0, "bypass writes in and around the cycle of a hit");
+    require(early_row[0].size() >= 2 && skip_row[0].size() >= 2, "rows fired early and skipped");
+    set_bypass(1'b0);
+    set_ctrl(1'b1, 4'h0);
+  endtask
+
+  // Every stream stops after word 39 of row 0 with the bit set and rows 64 cycles apart, so rows 0
+  // to 3 fire and row 4, hit at H + 256 while slot 0 still holds row 0, is skipped. Row 0 completes
+  // at H + 271 and is released at once, where a guard that took the bit as its whole complete term
+  // would fire row 4 and hold row 0 in SLOT_STATUS up to H + 321.
+  task automatic run_bypass_held();
+    int rows_late [$] = '{4, 5, 6, 7};
+    int early [$] = '{0, 1, 2, 3};
+    longint first_hit [HEADS];
+    int held_reads [HEADS];
+    longint until_cycle;
+    longint perform;
+    logic [31:0] data;
+    bit error;
+    bit dropped;
+
+    bring_up(4'hF);
+    prefill(4'hF);
+    for (int h = 0; h < head_count; h++) write_table(h, 0, 0, 5 * h - 6);
+    clear_status();
+    set_bypass(1'b1);
+    apb_read_check(A_CTRL);
+
+    for (int h = 0; h < head_count; h++) begin
+      held_reads[h] = 0;
+      stall_at(h, 0, 40);
+    end
+    start_aligned(8, 64, 24);
+    for (int h = 0; h < head_count; h++) begin
+      wait_taken(h, 0);
+      first_hit[h] = strobe_time[h][0] - 2;
+    end
+    fork
+      resume_for_write(0, first_hit[0] + 247);
+      resume_for_write(1, first_hit[1] + 247);
+      resume_for_write(2, first_hit[2] + 247);
+      resume_for_write(3, first_hit[3] + 247);
+      begin
+        wait_cycle(first_hit[0] + 250);
+        until_cycle = first_hit[head_count - 1] + 340;
+        @(posedge pclk);
+        while (clk_cycle < until_cycle) begin
+          apb_access(1'b0, A_SLOT_STATUS, '0, data, error, dropped);
+          if (error || dropped) fail($sformatf("read of SLOT_STATUS failed (pslverr %b, dropped %b)", error, dropped));
+          perform = perform_log[perform_log.size() - 1];
+          for (int h = 0; h < head_count; h++)
+            if (perform >= first_hit[h] + 280 && perform <= first_hit[h] + 318) begin
+              held_reads[h]++;
+              if (data[4 * h])
+                fail($sformatf("SLOT_STATUS %h in cycle %0d: slot 0 of head %0d still holds row 0, %0d cycles after its hit", data,
+                               perform, h, perform - first_hit[h]));
+            end
+        end
+      end
+    join
+    wait_panels(4'hF, 1500);
+    for (int h = 0; h < head_count; h++) begin
+      check_rows(h, 8, 64, rows_late);
+      check_early(h, early);
+      require(held_reads[h] > 0, $sformatf("reads of SLOT_STATUS after head %0d released row 0", h));
+    end
+    check_underrun_flags(4'b1111, "after rows 4 to 7 met unreleased slots");
+  endtask
+
+  // The writer stalls on row rel, row 2, after word 9, and the row fires with the bit set. The stream
+  // resumes so that word 10 is written in the cycle of its read, and from there writer and formatter
+  // meet on one word in every cycle, so only the write bypass gives a row shifted by whole words its
+  // own words.
+  task automatic check_meet_row(int h, int shift, int row = 2);
+    int words = shift >>> 6;
+    int late = words < 0 ? 1 : 0;
+    longint fire;
+    longint cycle;
+    logic [63:0] expected;
+
+    wait_taken(h, row);
+    if (skip_row[h].size() != 0) fail($sformatf("head %0d skipped rows %p with the bypass set", h, skip_row[h]));
+    fire = strobe_time[h][row] - 2;
+    fork
+      resume_for_write(h, fire + 11 + words + late);
+      if (shift % 64 == 0)
+        for (int k = 0; k < ROW_WORDS; k++) begin
+          cycle = fire + 7 + k;
+          wait_cycle(cycle);
+          expected = k - words >= 0 && k - words < ROW_WORDS ? pattern(h, panel_id[h], row, k - words) : '0;
+          if (slm_data[64 * h +: 64] !== expected)
+            fail($sformatf("head %0d word %0d of row %0d in cycle %0d is %h, expected %h", h, k, row, cycle,
+                           slm_data[64 * h +: 64], expected));
+        end
+    join
+  endtask
+
+  task automatic run_bypass_meet();
+    int shifts [4] = '{0, -9, 64, 70};
+    int early [$] = '{2};
+    int none [$];
+
+    bring_up(4'hF);
+    prefill(4'hF);
+    for (int h = 0; h < head_count; h++) write_table(h, 0, 0, shifts[h]);
+    clear_status();
+    set_bypass(1'b1);
+    for (int h = 0; h < head_count; h++) begin
+      bank_meets[h] = 0;
+      stall_at(h, 2, 10);
+    end
+    start_aligned(6, 160, 20);
+    fork
+      check_meet_row(0, shifts[0]);
+      check_meet_row(1, shifts[1]);
+      check_meet_row(2, shifts[2]);
+      check_meet_row(3, shifts[3]);
+    join
+    wait_panels(4'hF, 1500);
+    for (int h = 0; h < head_count; h++) begin
+      check_rows(h, 6, 160, none);
+      check_early(h, early);
+      $display("head %0d: writer and formatter met on one word in %0d cycles", h, bank_meets[h]);
+      // words 10 to 63, less those that a positive shift leaves unread
+      require(bank_meets[h] == 54 - (shifts[h] >= 64 ? shifts[h] >>> 6 : 0),
+              $sformatf("head %0d writes of row 2 in the cycle of their reads", h));
+    end
+    check_underrun_flags(4'b0000, "with the bypass set");
+  endtask
+
+  // A panel of one row whose stream stops after word 9 fires with the bit set, and the writer then
+  // meets the formatter on one word in every cycle up to word 63. The bit is cleared while the row
+  // is sent, from 12 cycles after the last head's fire to 52 after the first head's, and the row
+  // goes on as fired, its words written in the cycle of their reads sent through the write bypass.
+  task automatic run_bypass_clear();
+    int shifts [4] = '{0, -9, 64, 70};
+    int early [$] = '{0};
+    int none [$];
+    longint first_fire;
+    longint last_fire;
+    longint perform;
+    logic [31:0] data;
+    bit error;
+    bit dropped;
+
+    bring_up(4'hF);
+    prefill(4'hF);
+    for (int h = 0; h < head_count; h++) write_table(h, 0, 0, shifts[h]);
+    clear_status();
+    set_bypass(1'b1);
+    for (int h = 0; h < head_count; h++) begin
+      bank_meets[h] = 0;
+      stall_at(h, 0, 10);
+    end
+    start_aligned(1, 160, 4);
+    fork
+      check_meet_row(0, shifts[0], 0);
+      check_meet_row(1, shifts[1], 0);
+      check_meet_row(2, shifts[2], 0);
+      check_meet_row(3, shifts[3], 0);
+      begin
+        for (int h = 0; h < head_count; h++) wait_taken(h, 0);
+        first_fire = strobe_time[0][0] - 2;
+        last_fire = first_fire;
+        for (int h = 1; h < head_count; h++)
+          if (strobe_time[h][0] - 2 > last_fire) last_fire = strobe_time[h][0] - 2;
+          else if (strobe_time[h][0] - 2 < first_fire) first_fire = strobe_time[h][0] - 2;
+        @(posedge pclk);
+        while (clk_cycle < last_fire + 6) @(posedge pclk);
+        apb_access(1'b1, A_CTRL, {23'h0, 1'b0, ctrl_shadow[7:4], 3'b000, ctrl_shadow[0]}, data, error, dropped);
+        if (error || dropped) fail("write of CTRL failed");
+        perform = perform_log[perform_log.size() - 1];
+        $display("bypass cleared in cycle %0d, %0d to %0d cycles after the fires", perform, perform - last_fire, perform - first_fire);
+        if (perform < last_fire + 12 || perform > first_fire + 52)
+          fail($sformatf("bypass cleared in cycle %0d, outside the reads of the rows fired in cycles %0d to %0d", perform,
+                         first_fire, last_fire));
+      end
+    join
+    apb_read_check(A_CTRL);
+    wait_panels(4'hF, 1000);
+    for (int h = 0; h < head_count; h++) begin
+      check_rows(h, 1, 160, none);
+      check_early(h, early);
+      $display("head %0d: writer and formatter met on one word in %0d cycles", h, bank_meets[h]);
+      require(bank_meets[h] == 54 - (shifts[h] >= 64 ? shifts[h] >>> 6 : 0),
+              $sformatf("head %0d writes of row 0 in the cycle of their reads", h));
+    end
+    check_underrun_flags(4'b0000, "with the bypass set at the fires");
+  endtask
+
+  // The bit is cleared by rst_n and kept through presetn, and written and read back in the first
+  // cycle after either that can start an access.
+  task automatic run_bypass_reset();
+    int rows_late [$];
+    int early [$];
+    int stalls [$];
+    logic [31:0] data;
+    logic [31:0] unused;
+    bit error;
+    bit dropped;
+    int performed_writes = 0;
+    int performed_reads = 0;
+
+    bring_up(4'hF);
+    prefill(4'hF);
+    for (int h = 0; h < head_count; h++) write_table(h, 0, 0, 3 - 2 * h);
+
+    // rst_n while rows fire before they are complete
+    set_bypass(1'b1);
+    for (int h = 0; h < head_count; h++) stall_at(h, 1, 20);
+    start_aligned(40, 64, 16);
+    for (int h = 0; h < head_count; h++) wait_taken(h, 3);
+    for (int h = 0; h < head_count; h++)
+      if (early_row[h].size() < 2) fail($sformatf("head %0d fired rows %p early before rst_n", h, early_row[h]));
+    assert_rst(30.0);
+    recover_clk_domain();
+    apb_read_check(A_CTRL);
+    for (int h = 0; h < head_count; h++) source_pause_cycles[h] = 0;
+
+    // a write of the bit or a read of CTRL set up in the second pclk cycle after rst_n ends, the
+    // first whose access can start, with the bit set before
+    for (int i = 0; i < 8; i++) begin
+      if (!ctrl_shadow[8]) set_bypass(1'b1);
+      wait_until($realtime + 0.5);
+      rst_n = 1'b0;
+      clk_cycles(3);
+      wait_until($realtime + 1.1 + 1.7 * i);
+      rst_n = 1'b1;
+      pclk_cycles(2);
+      if (i % 2 == 0) begin
+        apb_access(1'b1, A_CTRL, 32'h0000_0100, unused, error, dropped);
+        if (!error && !dropped) performed_writes++;
+      end else begin
+        apb_access(1'b0, A_CTRL, '0, data, error, dropped);
+        if (!error && !dropped) begin
+          performed_reads++;
+          if (data != 0) fail($sformatf("CTRL reads %h in the first access after rst_n", data));
+        end
+      end
+      recover_clk_domain();
+      apb_read_check(A_CTRL);
+    end
+    require(performed_writes > 0 && performed_reads > 0, "accesses of CTRL performed after rst_n");
+
+    // after rst_n the guard skips as in rev B
+    bring_up(4'hF);
+    stalls = '{1};
+    for (int h = 0; h < head_count; h++) stall_at(h, 1, 30);
+    start_aligned(5, 128, 16);
+    fork
+      stall_rows(0, stalls, 30, 40);
+      stall_rows(1, stalls, 30, 40);
+      stall_rows(2, stalls, 30, 40);
+      stall_rows(3, stalls, 30, 40);
+    join
+    wait_panels(4'hF, 1500);
+    rows_late = '{1, 2};
+    for (int h = 0; h < head_count; h++) check_rows(h, 5, 128, rows_late);
+
+    // Rows 1, 2, 4 and 5 fire early while presetn pulses. The first access after each pulse
+    // reads the bit set, and the last clears it, so rows 7 and 8 are skipped.
+    set_bypass(1'b1);
+    clear_status();
+    stalls = '{1, 4, 7};
+    for (int h = 0; h < head_count; h++) stall_at(h, 1, 20);
+    start_aligned(10, 128, 16);
+    fork
+      stall_rows(0, stalls, 20, 40);
+      stall_rows(1, stalls, 20, 40);
+      stall_rows(2, stalls, 20, 40);
+      stall_rows(3, stalls, 20, 40);
+      begin
+        for (int h = 0; h < head_count; h++) wait_taken(h, 1);
+        for (int i = 0; i < 4; i++) begin
+          @(posedge pclk);
+          fork
+            apb_access(1'b0, A_CTRL, '0, data, error, dropped);
+            begin
+              wait_until($realtime + 2.3 + 13.1 * i);
+              assert_presetn(25.05 + 20.0 * i);
+            end
+          join
+          wait (presetn);
+          @(posedge pclk);
+          @(posedge pclk);
+          apb_access(1'b0, A_CTRL, '0, data, error, dropped);
+          if (error || dropped || data != ctrl_shadow)
+            fail($sformatf("CTRL reads %h in the first access after presetn (pslverr %b, dropped %b), expected %h",
+                           data, error, dropped, ctrl_shadow));
+        end
+        for (int h = 0; h < head_count; h++) wait_taken(h, 5);
+        assert_presetn(40.05);
+        @(posedge pclk);
+        @(posedge pclk);
+        apb_access(1'b1, A_CTRL, {24'h0, ctrl_shadow[7:0]}, unused, error, dropped);
+        if (error || dropped) fail("write of CTRL in the first access after presetn failed");
+        apb_read_check(A_CTRL);
+      end
+    join
+    wait_panels(4'hF, 1500);
+    rows_late = '{7, 8};
+    early = '{1, 2, 4, 5};
+    for (int h = 0; h < head_count; h++) begin
+      check_rows(h, 10, 128, rows_late);
+      check_early(h, early);
+    end
+    require(pclk_resets >= 5 && clk_resets >= 9, "resets");
+  endtask
+
   initial begin
     string tests [$];
     int first;
 
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
-    draw_pclk(test_name, seed);
+    draw_pclk(clock_name(test_name), seed);
     test_rng ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
     source_rng ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
 
@@ -3711,6 +4347,12 @@
         "table": run_table();
         "table_race": run_table_race();
         "random": run_random();
+        "bypass_panel": run_bypass_panel();
+        "bypass_aim": run_bypass_aim();
+        "bypass_reset": run_bypass_reset();
+        "bypass_held": run_bypass_held();
+        "bypass_meet": run_bypass_meet();
+        "bypass_clear": run_bypass_clear();
         default: fail($sformatf("unknown test %s", tests[i]));
       endcase
       clk_cycles(100);
