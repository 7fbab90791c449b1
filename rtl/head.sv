module head #(
  parameter int N_PHASES = 8,
  parameter int HEAD = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [47:0]                 trk_pos,
  input  logic [31:0]                 trk_step,
  input  logic                        head_en,
  input  logic                        start,
  input  logic [15:0]                 cfg_rows,
  input  logic [47:0]                 cfg_start,
  input  logic [31:0]                 cfg_pitch,
  input  logic [3:0]                  cfg_zone_shift,
  input  logic                        table_request,
  input  logic                        table_write,
  input  logic [7:0]                  table_address,
  input  logic [31:0]                 table_wdata,
  output logic                        table_grant,
  output logic [31:0]                 table_rdata,
  output logic                        event_done,
  output logic                        event_overrun,
  output logic                        event_row_length,
  output logic                        event_underrun,
  output logic [15:0]                 hit_count,
  output logic                        armed,
  output logic                        active,
  output logic [3:0]                  slot_complete,
  input  logic                        rs_valid,
  input  logic                        rs_row_end,
  input  logic [63:0]                 rs_data,
  output logic                        rs_ready,
  output logic                        slm_valid,
  output logic [63:0]                 slm_data,
  output logic                        trig_strobe,
  output logic [$clog2(N_PHASES)-1:0] trig_phase
);

  localparam int PW = $clog2(N_PHASES);

  logic abort;
  logic held_in_reset;
  logic [15:0] panel_rows;

  logic        raster_valid;
  logic        raster_row_end;
  logic [63:0] raster_data;
  logic        ready_next;

  logic        pop;
  logic        entry_valid;
  logic [47:0] entry_target;
  logic [11:0] entry_shift;
  logic [15:0] release_count;
  logic [6:0]  since_fire;
  logic        fire_q;
  logic [PW-1:0] phase_q;
  logic [1:0]  fire_slot;
  logic [11:0] fire_shift;

  logic        write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        row_done;
  logic [1:0]  row_done_slot;

  logic        read_enable;
  logic [7:0]  read_address;
  logic [63:0] read_data;
  logic        word_valid;
  logic [63:0] word_data;

  logic        table_enable;
  logic        table_write_enable;
  logic [7:0]  table_addr;
  logic [31:0] table_din;
  logic [31:0] table_dout;

  // abort
  // held_in_reset marks cycles in which the gated registers already hold their reset values,
  // so the clock gates can stay closed while the head is disabled.
  assign abort = ~head_en | start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_in_reset <= 1'b1;
    else
      held_in_reset <= abort & ~start;
  end

  // ROWS is taken at the panel start, as START is
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      panel_rows <= '0;
    else if (abort)
      panel_rows <= cfg_rows;
  end

  // west port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raster_valid <= 1'b0;
      rs_ready <= 1'b0;
    end else if (abort) begin
      raster_valid <= 1'b0;
      rs_ready <= 1'b0;
    end else begin
      raster_valid <= rs_valid & rs_ready;
      rs_ready <= ready_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raster_row_end <= 1'b0;
      raster_data <= '0;
    end else begin
      raster_row_end <= rs_row_end;
      raster_data <= rs_data;
    end
  end

  // east port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_strobe <= 1'b0;
      trig_phase <= '0;
      slm_valid <= 1'b0;
      slm_data <= '0;
    end else if (abort) begin
      trig_strobe <= 1'b0;
      trig_phase <= '0;
      slm_valid <= 1'b0;
      slm_data <= '0;
    end else begin
      trig_strobe <= fire_q;
      trig_phase <= phase_q;
      slm_valid <= word_valid;
      slm_data <= word_data;
    end
  end

  assign event_underrun = 1'b0;

  trigger_generator #(
    .N_PHASES (N_PHASES)
  ) u_trigger (
    .clk           (clk),
    .rst_n         (rst_n),
    .abort         (abort),
    .trk_pos       (trk_pos),
    .trk_step      (trk_step),
    .cfg_rows      (panel_rows),
    .entry_valid   (entry_valid),
    .entry_target  (entry_target),
    .entry_shift   (entry_shift),
    .row_done      (row_done),
    .row_done_slot (row_done_slot),
    .pop           (pop),
    .armed         (armed),
    .hit_count     (hit_count),
    .release_count (release_count),
    .slot_complete (slot_complete),
    .since_fire    (since_fire),
    .fire_q        (fire_q),
    .phase_q       (phase_q),
    .fire_slot     (fire_slot),
    .fire_shift    (fire_shift),
    .event_done    (event_done),
    .event_overrun (event_overrun)
  );

  target_generator u_target (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .abort              (abort),
    .held_in_reset      (held_in_reset),
    .start              (start),
    .head_en            (head_en),
    .cfg_rows           (panel_rows),
    .cfg_start          (cfg_start),
    .cfg_pitch          (cfg_pitch),
    .cfg_zone_shift     (cfg_zone_shift),
    .pop                (pop),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_wdata        (table_wdata),
    .table_grant        (table_grant),
    .table_rdata        (table_rdata),
    .table_enable       (table_enable),
    .table_write_enable (table_write_enable),
    .table_addr         (table_addr),
    .table_din          (table_din),
    .table_dout         (table_dout),
    .active             (active),
    .entry_valid        (entry_valid),
    .entry_target       (entry_target),
    .entry_shift        (entry_shift)
  );

  raster_writer u_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .abort            (abort),
    .active           (active),
    .cfg_rows         (panel_rows),
    .release_count    (release_count),
    .word_valid       (raster_valid),
    .word_row_end     (raster_row_end),
    .word_data        (raster_data),
    .ready            (rs_ready),
    .ready_next       (ready_next),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .row_done         (row_done),
    .row_done_slot    (row_done_slot),
    .event_row_length (event_row_length)
  );

  frame_formatter u_formatter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .abort         (abort),
    .fire_q        (fire_q),
    .fire_slot     (fire_slot),
    .fire_shift    (fire_shift),
    .since_fire    (since_fire),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .word_valid    (word_valid),
    .word_data     (word_data)
  );

  // row bank, bits 31:0 in lo and 63:32 in hi
  sram_2p_256x32 u_bank_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .a_write (write_enable),
    .a_addr  (write_address),
    .a_din   (write_data[31:0]),
    .b_read  (read_enable),
    .b_addr  (read_address),
    .b_dout  (read_data[31:0])
  );

  sram_2p_256x32 u_bank_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .a_write (write_enable),
    .a_addr  (write_address),
    .a_din   (write_data[63:32]),
    .b_read  (read_enable),
    .b_addr  (read_address),
    .b_dout  (read_data[63:32])
  );

  sram_1p_256x32 u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (table_enable),
    .write   (table_write_enable),
    .addr    (table_addr),
    .din     (table_din),
    .dout    (table_dout)
  );

endmodule
