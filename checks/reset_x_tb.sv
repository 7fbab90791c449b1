module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_HALF = 3.63636;
  localparam realtime PCLK_HALF = 10.0;
  localparam realtime PCLK_OFFSET = 3.317;
  localparam int RESET_PCLK_CYCLES = 4;
  // the clk domain enters reset at the second or third clk edge after rst_n falls, and clears ack
  // at the fourth after rst_n rises
  localparam int RESET_CLK_EDGES = 4;
  localparam int RELEASE_CLK_EDGES = 4;
  localparam int SETTLE_PCLK_CYCLES = 6;
  localparam int QUIET_PCLK_CYCLES = 20;
  localparam int APB_BOUND = 40;
  // the revision field of the ID register, 0 for the base and 1 for rev B (+revision=1)
  logic [7:0] revision = 8'h00;
  logic [31:0] id_value;
  initial begin
    int given;
    if ($value$plusargs("revision=%d", given))
      revision = 8'(given);
  end
  assign id_value = {16'hE7E0, revision, 8'd4};

  localparam int OUTPUTS = 11;
  localparam int CONTROL_OUTPUTS = 8;
  localparam int JUDGED_OUTPUTS = 10;
  localparam string NAMES [OUTPUTS] = '{"rs_ready", "slm_valid", "trig_strobe", "trig_phase", "enc_timebase",
                                        "pready", "pslverr", "irq", "slm_data", "prdata", "scan_out"};

  // every input known from time 0, both resets asserted
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [3:0] rs_valid = '0;
  logic [3:0] rs_row_end = '0;
  logic [255:0] rs_data = '0;
  logic enc_valid = 1'b0;
  logic [31:0] enc_count = '0;
  logic [15:0] enc_time = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [12:0] paddr = '0;
  logic [31:0] pwdata = '0;

  logic [3:0] rs_ready;
  logic [3:0] slm_valid;
  logic [255:0] slm_data;
  logic [3:0] trig_strobe;
  logic [7:0] trig_phase;
  logic [15:0] enc_timebase;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic [15:0] scan_out;

  bit checking = 1'b0;
  realtime released;
  realtime last_unknown [OUTPUTS] = '{default: -1.0};
  int unknown_samples [OUTPUTS];
  int samples;

  always #CLK_HALF clk = ~clk;

  initial begin
    #PCLK_OFFSET;
    forever #PCLK_HALF pclk = ~pclk;
  end

  ete u_ete (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rs_valid     (rs_valid),
    .rs_row_end   (rs_row_end),
    .rs_data      (rs_data),
    .rs_ready     (rs_ready),
    .slm_valid    (slm_valid),
    .slm_data     (slm_data),
    .trig_strobe  (trig_strobe),
    .trig_phase   (trig_phase),
    .enc_valid    (enc_valid),
    .enc_count    (enc_count),
    .enc_time     (enc_time),
    .enc_timebase (enc_timebase),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq)
  );

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(scan_out), $isunknown(prdata), $isunknown(slm_data), $isunknown(irq),
            $isunknown(pslverr), $isunknown(pready), $isunknown(enc_timebase), $isunknown(trig_phase),
            $isunknown(trig_strobe), $isunknown(slm_valid), $isunknown(rs_ready)};
  endfunction

  // sample both domains away from their own edges
  task automatic sample();
    logic [OUTPUTS-1:0] unknown;
    unknown = unknown_outputs();
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown[index]) begin
        last_unknown[index] = $realtime;
        if (checking)
          unknown_samples[index]++;
      end
    if (checking)
      samples++;
  endtask

  always @(negedge clk)
    sample();

  always @(negedge pclk)
    sample();

  task automatic apb_read(input logic [12:0] address, output logic [31:0] data, output logic error);
    int cycles;
    @(posedge pclk);
    psel <= 1'b1;
    paddr <= address;
    pwrite <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (pready !== 1'b1 && cycles < APB_BOUND);
    data = prdata;
    error = pslverr;
    if (pready !== 1'b1)
      $error("read of 0x%03h not completed in %0d pclk cycles", address, APB_BOUND);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  initial begin
    logic [31:0] id;
    logic id_error;
    int failed;

    // The design's assertions are disabled in reset, but the clk domain's reset stays unknown until
    // clk edges have carried rst_n through its synchronizer.
    $assertoff(0, u_ete);
    fork
      repeat (RESET_PCLK_CYCLES) @(posedge pclk);
      repeat (RESET_CLK_EDGES) @(posedge clk);
    join
    $asserton(0, u_ete);
    #1.5;
    rst_n = 1'b1;

    // ack has no reset, so in four states the pclk side's count of its synchronized value stays
    // unknown unless the clk side has left reset and cleared ack before presetn rises
    repeat (RELEASE_CLK_EDGES) @(posedge clk);
    #4.1;
    presetn = 1'b1;
    released = $realtime;

    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    checking = 1'b1;
    repeat (QUIET_PCLK_CYCLES) @(posedge pclk);
    apb_read(13'h000, id, id_error);
    repeat (QUIET_PCLK_CYCLES) @(posedge pclk);
    checking = 1'b0;

    failed = 0;
    $display("resets released at %0.3f ns, %0d samples from %0d pclk cycles later", released, samples,
             SETTLE_PCLK_CYCLES);
    // scan_out shows the last flop of each chain, which may be held data without a reset
    for (int index = 0; index < OUTPUTS; index++) begin
      string seen;
      string group;
      string result;
      seen = last_unknown[index] < 0.0 ? "never" : $sformatf("%0.3f ns", last_unknown[index]);
      group = index < CONTROL_OUTPUTS ? "control" : index < JUDGED_OUTPUTS ? "data" : "scan";
      result = index >= JUDGED_OUTPUTS ? "not judged" : unknown_samples[index] == 0 ? "PASS" : "FAIL";
      $display("%8s %12s  last unknown %12s  unknown samples %4d  %s", group, NAMES[index], seen,
               unknown_samples[index], result);
      if (index < JUDGED_OUTPUTS && unknown_samples[index] != 0)
        failed++;
    end
    $display("ID read 0x%08h, pslverr %b, expected 0x%08h  %s", id, id_error, id_value,
             id === id_value && id_error === 1'b0 ? "PASS" : "FAIL");
    if (id !== id_value || id_error !== 1'b0)
      failed++;
    if (failed == 0 && samples > 0)
      $display("reset x PASS");
    else
      $error("reset x FAIL, %0d faults", failed);
    $finish;
  end

endmodule
