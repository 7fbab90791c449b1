// The kit's model takes its clock through the timing checks, which Verilator ignores, so the
// guard builds use this latch and AND of the cell's function instead.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
