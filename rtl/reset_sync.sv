module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in)
    if (!rst_n_in)
      stage <= '0;
    else
      stage <= {stage[0], 1'b1};

  // scan needs the pin to reach every reset directly
  assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule
