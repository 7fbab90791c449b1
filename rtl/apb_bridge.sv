module apb_bridge (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [12:2] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        irq_level,
  output logic        access_request,
  output logic [12:2] access_address,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        req;
  logic        ack;

  logic        ack_sync;
  logic        clk_running;
  logic        flag;
  logic [2:0]  flag_last;
  logic        refuse_waiting;
  logic [1:0]  ack_low_count;
  logic        irq_sync;
  logic        access_phase;
  logic        start;
  logic        complete;
  logic        refuse_idle;
  logic        refuse_busy;

  logic [12:2] held_address;
  logic        held_write;
  logic [31:0] held_wdata;

  logic        req_sync;
  logic        req_low_seen;
  logic [31:0] ack_rdata;

  // pclk side
  sync_bit #(
    .RESET (1'b0)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  // clk-domain reset seen from pclk, from rst_n falling to the second pclk edge after it rises
  // flag rises with rst_n, between pclk edges, so only flag_last takes it as data.
  reset_sync u_clk_reset_flag (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_running)
  );

  assign flag = ~clk_running;

  // an ack from before a pclk reset can still be on its way, so no access
  // starts until ack_sync has read 0 in three cycles in a row
  always_ff @(posedge pclk or negedge pclk_rst_n)
    if (!pclk_rst_n)
      ack_low_count <= '0;
    else if (ack_low_count != 2'd3)
      ack_low_count <= ack_sync ? 2'd0 : ack_low_count + 2'd1;

  assign access_phase = psel & penable & ~pready;
  assign start = access_phase & ~req & ~flag_last[0] & ~ack_sync & ack_low_count[1];
  assign complete = req & ack_sync;
  assign refuse_idle = access_phase & ~req & flag_last[0];
  assign refuse_busy = req & ~ack_sync & refuse_waiting;

  always_ff @(posedge pclk or negedge pclk_rst_n)
    if (!pclk_rst_n) begin
      req <= 1'b0;
      flag_last <= '0;
      refuse_waiting <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      req <= start | (req & ~complete & ~refuse_busy);
      flag_last <= {flag_last[1:0], flag};
      // The clk side can still perform an access at the second or third clk edge after rst_n
      // falls, and ack_s shows it by the fifth pclk edge. A waiting access is refused there.
      refuse_waiting <= req & flag_last[2] & flag_last[1];
      pready <= complete | refuse_idle | refuse_busy;
      pslverr <= refuse_idle | refuse_busy;
      prdata <= (complete & ~held_write) ? ack_rdata : '0;
    end

  // held access, no reset
  always_ff @(posedge pclk)
    if (start) begin
      held_address <= paddr;
      held_write <= pwrite;
      held_wdata <= pwdata;
    end

  // interrupt
  sync_bit u_irq_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (irq_level),
    .q     (irq_sync)
  );

  always_ff @(posedge pclk or negedge pclk_rst_n)
    if (!pclk_rst_n)
      irq <= 1'b0;
    else
      irq <= irq_sync;

  // clk side
  sync_bit #(
    .RESET (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // a req still high from before a clk reset is never performed
  always_ff @(posedge clk or negedge clk_rst_n)
    if (!clk_rst_n)
      req_low_seen <= 1'b0;
    else if (!req_sync)
      req_low_seen <= 1'b1;

  assign access_request = req_low_seen & req_sync & ~ack;
  assign access_address = held_address;
  assign access_write = held_write;
  assign access_wdata = held_wdata;

  // ack and its data keep their values through a clk reset, so that an
  // access performed just before it still completes on APB. The clear is
  // enabled by the reset itself because it must already act in cycle 0, and
  // it wins over a table read that returns after req has fallen.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (access_done)
      ack_rdata <= access_rdata;

    if (clk_rst_n && !req_sync)
      ack <= 1'b0;
    else if (access_done)
      ack <= 1'b1;
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
