module target_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,
  input  logic        held_in_reset,
  input  logic        start,
  input  logic        head_en,
  input  logic [15:0] cfg_rows,
  input  logic [47:0] cfg_start,
  input  logic [31:0] cfg_pitch,
  input  logic [3:0]  cfg_zone_shift,
  input  logic        pop,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_wdata,
  output logic        table_grant,
  output logic [31:0] table_rdata,
  output logic        table_enable,
  output logic        table_write_enable,
  output logic [7:0]  table_addr,
  output logic [31:0] table_din,
  input  logic [31:0] table_dout,
  output logic        active,
  output logic        entry_valid,
  output logic [47:0] entry_target,
  output logic [11:0] entry_shift
);

  logic        gated_clk;
  logic        issue;
  logic [1:0]  credits;
  logic        in_flight;
  logic [15:0] row;
  logic [47:0] nominal;
  logic [47:0] read_nominal;
  logic [47:0] landed_nominal;
  logic [31:0] landed_entry;
  logic [7:0]  zone;

  // issue
  assign issue = active & (row < cfg_rows) & (credits < 2'd2);
  assign zone = 8'(row >> cfg_zone_shift);

  // offset table port, generator first
  assign table_grant = table_request & ~issue;
  assign table_enable = issue | table_request;
  assign table_write_enable = table_grant & table_write;
  assign table_addr = issue ? zone : table_address;
  assign table_din = table_wdata;

  // panel and credit state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      credits <= '0;
      in_flight <= 1'b0;
      entry_valid <= 1'b0;
    end else if (abort) begin
      active <= start & head_en;
      credits <= '0;
      in_flight <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      credits <= credits + {1'b0, issue} - {1'b0, pop};
      in_flight <= issue;
      entry_valid <= in_flight;
    end
  end

  // One register beside the table takes every read, for the generator and for APB alike.
  // It runs on the ungated clock and is not cleared by an abort, as part of the table path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      landed_entry <= '0;
    else
      landed_entry <= table_dout;
  end

  assign table_rdata = landed_entry;

  // row and nominal position
  clock_gate u_gate_target (
    .clk         (clk),
    .enable      (issue | in_flight | start | (abort & ~held_in_reset)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      nominal <= '0;
      read_nominal <= '0;
      landed_nominal <= '0;
    end else begin
      if (abort) begin
        row <= '0;
        nominal <= cfg_start;
      end else if (issue) begin
        row <= row + 16'd1;
        nominal <= nominal + {{16{cfg_pitch[31]}}, cfg_pitch};
      end
      read_nominal <= nominal;
      landed_nominal <= read_nominal;
    end
  end

  // fresh queue entry
  assign entry_target = {landed_nominal[47:8] + {{24{landed_entry[15]}}, landed_entry[15:0]}, landed_nominal[7:0]};
  assign entry_shift = landed_entry[27:16];

  credit_bound: assert property (@(posedge clk) disable iff (!rst_n) credits != 2'd3);

endmodule
