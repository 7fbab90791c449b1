--- a/tb/ete_tb.sv
+++ b/tb/ete_tb.sv
@@ -15,6 +15,7 @@
 // share one clk-to-pclk phase; +pclk_ns=P and +pclk_offset_ns=O hold either (the earlier fixed
 // clock is +pclk_ns=20 +pclk_offset_ns=3.317)
 //   +test=underrun_reset
+//   +test=reset_pulse
 
 module ete_tb;
   timeunit 1ns;
@@ -1669,6 +1670,157 @@
     require(total_strobes() > 40, "strobes during pclk resets");
   endtask
 
+  // rst_n pulses across an access that waits for the clk side
+  bit pulse_watch = 1'b0;
+  bit pulse_performed = 1'b0;
+  bit pulse_answered = 1'b0;
+  longint pulse_answer_cycle = 0;
+  int pulse_cases = 0;
+  int pulse_refused [3];
+  int pulse_completed [3];
+  int pulse_refused_edgeless = 0;
+  int pulse_refused_at_once = 0;
+  longint pulse_latest = -1000;
+
+  // the model's ack rises while its req is high exactly when its clk side performs that access
+  always @(negedge clk)
+    if (pulse_watch && model.req && model.ack === 1'b1)
+      pulse_performed = 1'b1;
+
+  always @(negedge pclk)
+    if (pulse_watch && !pulse_answered && psel && penable && pready) begin
+      pulse_answered = 1'b1;
+      pulse_answer_cycle = pclk_cycle;
+    end
+
+  // The pulse falls delay ns after the pclk edge at which req rises, the second edge of the access,
+  // and kind 0 is a table write, 1 a read of ID and 2 a table read.
+  task automatic access_across_pulse(int kind, int zone, logic [31:0] value, realtime delay, realtime width);
+    bit write = kind == 0;
+    logic [12:0] address = kind == 1 ? A_ID : table_address(1, zone);
+    logic [31:0] old_value = table_shadow[1][zone];
+    logic [31:0] expected = kind == 1 ? ID_VALUE : old_value;
+    logic [31:0] data;
+    logic [31:0] after;
+    string access;
+    string pulse;
+    realtime req_edge;
+    realtime fall_time = 0.0;
+    longint fall_cycle = 0;
+    longint rise_cycle = 0;
+    bit waiting = 1'b0;
+    bit error;
+    bit dropped;
+    int edges;
+
+    pclk_cycles(4);
+    req_edge = $realtime + 4.0 * pclk_half;
+    if (write)
+      access = $sformatf("write of %h", address);
+    else
+      access = $sformatf("read of %h", address);
+    pulse_performed = 1'b0;
+    pulse_answered = 1'b0;
+    pulse_watch = 1'b1;
+    fork
+      apb_access(write, address, value, data, error, dropped);
+      begin
+        wait_until(req_edge + delay);
+        rst_n = 1'b0;
+        fall_time = $realtime;
+        fall_cycle = pclk_cycle;
+        waiting = model.req;
+        wait_until($realtime + width);
+        rst_n = 1'b1;
+        rise_cycle = pclk_cycle;
+        pulse = $sformatf("rst_n pulse of %0.3f ns falling %0.3f ns after req rose", $realtime - fall_time,
+                          fall_time - req_edge);
+        edges = 0;
+        while (!pulse_answered && edges < 8) begin
+          @(posedge pclk);
+          edges++;
+        end
+        @(negedge pclk);
+        if (!pulse_answered && !pready)
+          fail($sformatf("no pready within 8 pclk cycles of rst_n rising for %s across an %s", access, pulse));
+      end
+    join
+    pulse_watch = 1'b0;
+
+    // outcome
+    if (dropped)
+      fail($sformatf("%s dropped without a pclk reset", access));
+    if (error == pulse_performed)
+      fail($sformatf("%s across an %s completed with pslverr %b, but the clk side %s it", access, pulse, error,
+                     pulse_performed ? "performed" : "did not perform"));
+    if (waiting && error && pulse_answer_cycle - fall_cycle != 4)
+      fail($sformatf("waiting %s refused at pclk edge %0d after rst_n fell, expected 4 (%s)", access,
+                     pulse_answer_cycle - fall_cycle, pulse));
+    if (!write && !error && data != expected)
+      fail($sformatf("%s across an %s returned %h, expected %h", access, pulse, data, expected));
+    recover_clk_domain();
+    if (kind != 1) begin
+      apb_read(address, after);
+      if (write && error && after != old_value)
+        fail($sformatf("refused write of %h to table 1 entry %0d was made (reads %h)", value, zone, after));
+      if (write && !error && after != value)
+        fail($sformatf("completed write of %h to table 1 entry %0d reads %h", value, zone, after));
+      if (!write && after != expected)
+        fail($sformatf("table 1 entry %0d reads %h after a read across an rst_n pulse, expected %h", zone, after, expected));
+    end
+
+    pulse_cases++;
+    if (waiting && error) begin
+      pulse_refused[kind]++;
+      if (rise_cycle == fall_cycle) pulse_refused_edgeless++;
+    end
+    if (waiting && !error) pulse_completed[kind]++;
+    if (!waiting && error) pulse_refused_at_once++;
+    if (pulse_answer_cycle - rise_cycle > pulse_latest) pulse_latest = pulse_answer_cycle - rise_cycle;
+  endtask
+
+  // Widths run from below one clk period to three pclk periods, shortest first. Each width steps the
+  // fall from one pclk period before req rises to three after it, with a start that moves by a
+  // fraction of a step from width to width.
+  task automatic run_reset_pulse();
+    realtime clk_period = 2.0 * clk_half;
+    realtime pclk_period = 2.0 * pclk_half;
+    realtime widths [9] = '{0.3 * clk_period, 0.6 * clk_period, 0.9 * clk_period, 0.4 * pclk_period,
+                            0.75 * pclk_period, 1.1 * pclk_period, 1.6 * pclk_period, 2.3 * pclk_period,
+                            3.0 * pclk_period};
+    int steps = 20;
+    int count = 0;
+
+    for (int k = 0; k < 3; k++) begin
+      pulse_refused[k] = 0;
+      pulse_completed[k] = 0;
+    end
+    for (int z = 0; z < 16; z++) write_table(1, z, 16 * z + 3, z - 8);
+
+    foreach (widths[w]) begin
+      real start = fmod(0.618 * real'(w), 1.0);
+      for (int i = 0; i < steps; i++) begin
+        realtime delay = pclk_period * (-1.0 + 4.0 * (real'(i) + start) / real'(steps));
+        access_across_pulse(count % 3, count % 16, 32'h6900_0000 + 32'(count), delay, widths[w]);
+        count++;
+      end
+    end
+
+    $display("rst_n pulses across an access: %0d, waiting accesses refused %0d %0d %0d (%0d after a pulse that held no pclk edge), performed and completed %0d %0d %0d (table write, ID read, table read), refused at once %0d",
+             pulse_cases, pulse_refused[0], pulse_refused[1], pulse_refused[2], pulse_refused_edgeless,
+             pulse_completed[0], pulse_completed[1], pulse_completed[2], pulse_refused_at_once);
+    $display("pready at most %0d pclk edges after rst_n rose", pulse_latest);
+    for (int k = 0; k < 3; k++) begin
+      require(pulse_refused[k] > 0, $sformatf("waiting accesses of kind %0d refused", k));
+      require(pulse_completed[k] > 0, $sformatf("performed accesses of kind %0d completed across a pulse", k));
+    end
+    require(pulse_refused_edgeless > 0, "waiting accesses refused after a pulse that held no pclk edge");
+    require(pulse_refused[0] + pulse_refused[1] + pulse_refused[2] > pulse_refused_edgeless,
+            "waiting accesses refused after a pulse that held a pclk edge");
+    require(pulse_refused_at_once > 0, "accesses refused at once");
+    require(clk_resets == pulse_cases, "rst_n pulses");
+  endtask
+
   // head disable
   task automatic run_disable();
     longint pitch = stage_vel * 64;
@@ -2888,6 +3040,7 @@
         "workload": run_workload();
         "reset_clk": run_reset_clk();
         "reset_pclk": run_reset_pclk();
+        "reset_pulse": run_reset_pulse();
         "disable": run_disable();
         "early_hit": run_early_hit();
         "underrun": run_underrun();
