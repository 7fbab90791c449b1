module register_file #(
  parameter int N_PHASES = 8
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            access_request,
  input  logic [12:2]     access_address,
  input  logic            access_write,
  input  logic [31:0]     access_wdata,
  output logic            access_done,
  output logic [31:0]     access_rdata,
  output logic            irq_level,

  output logic            track_en,
  output logic [4:0]      gain_p,
  output logic [4:0]      gain_v,
  input  logic            event_stale,
  input  logic [47:0]     trk_pos,
  input  logic [31:0]     trk_step,
  input  logic [15:0]     timebase,

  output logic [3:0]      head_en,
  output logic [3:0]      head_start,
  output logic [3:0][15:0] cfg_rows,
  output logic [3:0][47:0] cfg_start,
  output logic [3:0][31:0] cfg_pitch,
  output logic [3:0][3:0] cfg_zone_shift,

  output logic [3:0]      table_request,
  output logic            table_write,
  output logic [7:0]      table_address,
  output logic [31:0]     table_wdata,
  input  logic [3:0]      table_grant,
  input  logic [3:0][31:0] table_rdata,

  input  logic [3:0]      event_done,
  input  logic [3:0]      event_overrun,
  input  logic [3:0]      event_row_length,
  input  logic [3:0]      event_underrun,
  input  logic [3:0][15:0] hit_count,
  input  logic [3:0]      armed,
  input  logic [3:0]      active,
  input  logic [3:0][3:0] slot_complete
);

  localparam logic [31:0] ID = {16'hE7E0, 8'd0, 8'(N_PHASES)};

  logic        table_access;
  logic [1:0]  table_head;
  logic        global_page;
  logic        head_page;
  logic [5:0]  global_word;
  logic [1:0]  head_index;
  logic [3:0]  head_word;

  logic        register_access;
  logic        register_write;
  logic        table_served;
  logic        serve;
  logic [1:0]  read_pending;
  logic [1:0]  read_head;
  logic [31:0] register_rdata;

  logic [19:0] status;
  logic [19:0] status_set;
  logic [19:0] status_clear;
  logic [19:0] irq_en;

  // address decode
  assign table_access = access_address[12];
  assign table_head = access_address[11:10];
  assign global_page = access_address[12:8] == 5'h00;
  assign head_page = access_address[12:8] == 5'h01;
  assign global_word = access_address[7:2];
  assign head_index = access_address[7:6];
  assign head_word = access_address[5:2];

  // access control
  // a table read holds the interface for two cycles, until its data arrive
  assign serve = access_request & ~|read_pending;
  assign register_access = serve & ~table_access;
  assign register_write = register_access & access_write;

  always_comb
    for (int h = 0; h < 4; h++)
      table_request[h] = serve & table_access & (table_head == 2'(h));

  assign table_served = |(table_request & table_grant);
  assign table_write = access_write;
  assign table_address = access_address[9:2];
  assign table_wdata = access_wdata;

  assign access_done = register_access | (table_served & access_write) | read_pending[1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_pending <= '0;
      read_head <= '0;
    end else begin
      read_pending <= {read_pending[0], table_served & ~access_write};
      if (table_served)
        read_head <= table_head;
    end

  // global registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      track_en <= 1'b0;
      head_en <= '0;
      gain_p <= '0;
      gain_v <= '0;
      irq_en <= '0;
    end else if (register_write && global_page) begin
      case (global_word)
        6'h01: begin
          track_en <= access_wdata[0];
          head_en <= access_wdata[7:4];
        end
        6'h02: begin
          gain_p <= access_wdata[4:0];
          gain_v <= access_wdata[12:8];
        end
        6'h04: irq_en <= access_wdata[19:0];
        default: ;
      endcase
    end

  // status flags, where a set wins over a clear in the same cycle
  assign status_set = {event_underrun, event_row_length, event_overrun, event_done, 3'd0, event_stale};
  assign status_clear = (register_write && global_page && global_word == 6'h03) ? access_wdata[19:0] : '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      status <= '0;
      irq_level <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      irq_level <= |(status & irq_en);
    end

  // head registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_start <= '0;
      cfg_rows <= '0;
      cfg_start <= '0;
      cfg_pitch <= '0;
      cfg_zone_shift <= '0;
    end else begin
      head_start <= '0;
      if (register_write && head_page)
        case (head_word)
          4'h0: head_start[head_index] <= access_wdata[0];
          4'h1: cfg_rows[head_index] <= access_wdata[15:0];
          4'h2: cfg_start[head_index][47:16] <= access_wdata;
          4'h3: cfg_start[head_index][15:0] <= access_wdata[15:0];
          4'h4: cfg_pitch[head_index] <= access_wdata;
          4'h5: cfg_zone_shift[head_index] <= access_wdata[3:0];
          default: ;
        endcase
    end

  // read data
  always_comb begin
    register_rdata = '0;
    if (global_page)
      case (global_word)
        6'h00: register_rdata = ID;
        6'h01: register_rdata = {24'd0, head_en, 3'd0, track_en};
        6'h02: register_rdata = {19'd0, gain_v, 3'd0, gain_p};
        6'h03: register_rdata = {12'd0, status};
        6'h04: register_rdata = {12'd0, irq_en};
        6'h05: register_rdata = {16'd0, slot_complete};
        6'h06: register_rdata = trk_pos[47:16];
        6'h07: register_rdata = {16'd0, trk_pos[15:0]};
        6'h08: register_rdata = trk_step;
        6'h09: register_rdata = {16'd0, timebase};
        default: ;
      endcase
    else if (head_page)
      case (head_word)
        4'h1: register_rdata = {16'd0, cfg_rows[head_index]};
        4'h2: register_rdata = cfg_start[head_index][47:16];
        4'h3: register_rdata = {16'd0, cfg_start[head_index][15:0]};
        4'h4: register_rdata = cfg_pitch[head_index];
        4'h5: register_rdata = {28'd0, cfg_zone_shift[head_index]};
        4'h6: register_rdata = {14'd0, active[head_index], armed[head_index], hit_count[head_index]};
        default: ;
      endcase
  end

  assign access_rdata = read_pending[1] ? table_rdata[read_head] : register_rdata;

endmodule
