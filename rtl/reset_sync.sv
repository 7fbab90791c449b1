module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  if (SYNC_ASSERT) begin : gen_sync_assert
    logic capture;

    // The capture flop sees a pulse of any length. The two stages behind it have no reset, so
    // the output changes only at clock edges, in both directions.
    always_ff @(posedge clk or negedge rst_n_in)
      if (!rst_n_in)
        capture <= 1'b0;
      else
        capture <= 1'b1;

    always_ff @(posedge clk)
      stage <= {stage[0], capture};
  end else begin : gen_async_assert
    always_ff @(posedge clk or negedge rst_n_in)
      if (!rst_n_in)
        stage <= '0;
      else
        stage <= {stage[0], 1'b1};
  end

  // scan needs the pin to reach every reset directly
  assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule
