module scan_shift_tb;
  timeunit 1ns;
  timeprecision 10ps;

  import scan_chains::*;

  localparam realtime PERIOD = 40.0;
  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b1110_1000;
  localparam int SHIFTS = LONGEST + 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  logic [SHIFTS-1:0] pattern;
  int compared [CHAINS];
  int mismatches [CHAINS];
  string first_mismatch [CHAINS];

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  // shift mode, resets held off through test_mode
  ete u_ete (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (1'b1),
    .presetn      (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rs_valid     (4'd0),
    .rs_row_end   (4'd0),
    .rs_data      (256'd0),
    .rs_ready     (rs_ready),
    .slm_valid    (slm_valid),
    .slm_data     (slm_data),
    .trig_strobe  (trig_strobe),
    .trig_phase   (trig_phase),
    .enc_valid    (1'b0),
    .enc_count    (32'd0),
    .enc_time     (16'd0),
    .enc_timebase (enc_timebase),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .paddr        (13'd0),
    .pwdata       (32'd0),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq)
  );

  // marker, then 0011 repeated, so every flop sees both levels and both edges
  initial
    for (int bit_index = 0; bit_index < SHIFTS; bit_index++)
      pattern[bit_index] = bit_index < MARKER_BITS ? MARKER[MARKER_BITS-1-bit_index]
                                                   : 1'((bit_index - MARKER_BITS) >> 1);

  // drive at the falling edge, compare before the next rising edge
  initial begin
    for (int edge_index = 0; edge_index < SHIFTS; edge_index++) begin
      @(negedge clk);
      scan_in = {CHAINS{pattern[edge_index]}};
      for (int chain = 0; chain < CHAINS; chain++) begin
        int delay;
        logic expected;
        delay = edge_index - LENGTH[chain];
        if (delay < 0)
          continue;
        expected = pattern[delay] ^ INVERTED[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0)
            first_mismatch[chain] = $sformatf("shift %0d: %b for %b", edge_index, scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d  length %4d  compared %4d  mismatches %4d  %s  %s", chain, LENGTH[chain],
                 compared[chain], mismatches[chain], mismatches[chain] == 0 ? "PASS" : "FAIL",
                 first_mismatch[chain]);
        if (mismatches[chain] != 0 || compared[chain] == 0)
          failed++;
      end
      if (failed == 0)
        $display("scan shift PASS");
      else
        $error("scan shift FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
