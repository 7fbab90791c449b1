// the clk-domain reset pin is left floating, so that domain never leaves X
module reset_x_rst_n_floating;
  initial force reset_x_tb.rst_n = 1'bz;
endmodule

bind reset_x_tb reset_x_rst_n_floating u_case ();
