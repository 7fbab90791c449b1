module sync_bit #(
  parameter bit RESET = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [1:0] stage;

  if (RESET) begin : gen_reset
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        stage <= '0;
      else
        stage <= {stage[0], d};
  end else begin : gen_no_reset
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_rst_n;
    /* verilator lint_on UNUSEDSIGNAL */
    assign unused_rst_n = rst_n;

    always_ff @(posedge clk)
      stage <= {stage[0], d};
  end

  assign q = stage[1];

endmodule
