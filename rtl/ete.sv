module ete #(
  parameter int N_PHASES = 4,
  localparam int PW = $clog2(N_PHASES)
) (
  input  logic [3:0]      rs_valid,
  input  logic [3:0]      rs_row_end,
  input  logic [255:0]    rs_data,
  output logic [3:0]      rs_ready,

  output logic [3:0]      slm_valid,
  output logic [255:0]    slm_data,
  output logic [3:0]      trig_strobe,
  output logic [4*PW-1:0] trig_phase,

  input  logic            enc_valid,
  input  logic [31:0]     enc_count,
  input  logic [15:0]     enc_time,
  output logic [15:0]     enc_timebase,

  input  logic            psel,
  input  logic            penable,
  input  logic            pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]     paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]     pwdata,
  output logic [31:0]     prdata,
  output logic            pready,
  output logic            pslverr,
  output logic            irq,

  input  logic            clk,
  input  logic            rst_n,
  input  logic            pclk,
  input  logic            presetn,
  input  logic            test_mode,
  input  logic            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]     scan_out
);

  // no legal instance exists for an unsupported phase count
  if (N_PHASES < 4 || N_PHASES > 16) begin : gen_n_phases_out_of_range
    n_phases_out_of_range u_n_phases_out_of_range ();
  end

  logic             clk_rst_n;
  logic             pclk_rst_n;

  logic             access_request;
  logic [12:2]      access_address;
  logic             access_write;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;
  logic             irq_level;

  logic             track_en;
  logic [4:0]       gain_p;
  logic [4:0]       gain_v;
  logic             event_stale;
  logic [47:0]      trk_pos;
  logic [31:0]      trk_step;

  logic [3:0]       head_en;
  logic [3:0]       head_start;
  logic [3:0][15:0] cfg_rows;
  logic [3:0][47:0] cfg_start;
  logic [3:0][31:0] cfg_pitch;
  logic [3:0][3:0]  cfg_zone_shift;
  logic [3:0]       table_request;
  logic             table_write;
  logic [7:0]       table_address;
  logic [31:0]      table_wdata;
  logic [3:0]       table_grant;
  logic [3:0][31:0] table_rdata;
  logic [3:0]       event_done;
  logic [3:0]       event_overrun;
  logic [3:0]       event_row_length;
  logic [3:0]       event_underrun;
  logic [3:0][15:0] hit_count;
  logic [3:0]       armed;
  logic [3:0]       active;
  logic [3:0][3:0]  slot_complete;

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  // The clk domain enters reset only at clk edges, so that no register of it, and no SRAM pin,
  // changes between edges when rst_n falls.
  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_n)
  );

  // tracker
  encoder_tracker #(
    .N_PHASES (N_PHASES)
  ) u_tracker (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .enc_valid    (enc_valid),
    .enc_count    (enc_count),
    .enc_time     (enc_time),
    .enc_timebase (enc_timebase),
    .track_en     (track_en),
    .gain_p       (gain_p),
    .gain_v       (gain_v),
    .event_stale  (event_stale),
    .trk_pos      (trk_pos),
    .trk_step     (trk_step)
  );

  // apb
  apb_bridge u_bridge (
    .pclk           (pclk),
    .pclk_rst_n     (pclk_rst_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr[12:2]),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .clk            (clk),
    .clk_rst_n      (clk_rst_n),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .irq_level      (irq_level),
    .access_request (access_request),
    .access_address (access_address),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  register_file #(
    .N_PHASES (N_PHASES)
  ) u_regfile (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .access_request   (access_request),
    .access_address   (access_address),
    .access_write     (access_write),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .irq_level        (irq_level),
    .track_en         (track_en),
    .gain_p           (gain_p),
    .gain_v           (gain_v),
    .event_stale      (event_stale),
    .trk_pos          (trk_pos),
    .trk_step         (trk_step),
    .timebase         (enc_timebase),
    .head_en          (head_en),
    .head_start       (head_start),
    .cfg_rows         (cfg_rows),
    .cfg_start        (cfg_start),
    .cfg_pitch        (cfg_pitch),
    .cfg_zone_shift   (cfg_zone_shift),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_wdata      (table_wdata),
    .table_grant      (table_grant),
    .table_rdata      (table_rdata),
    .event_done       (event_done),
    .event_overrun    (event_overrun),
    .event_row_length (event_row_length),
    .event_underrun   (event_underrun),
    .hit_count        (hit_count),
    .armed            (armed),
    .active           (active),
    .slot_complete    (slot_complete)
  );

  // heads
  head #(
    .N_PHASES (N_PHASES),
    .HEAD     (0)
  ) u_head0 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .trk_pos          (trk_pos),
    .trk_step         (trk_step),
    .head_en          (head_en[0]),
    .start            (head_start[0]),
    .cfg_rows         (cfg_rows[0]),
    .cfg_start        (cfg_start[0]),
    .cfg_pitch        (cfg_pitch[0]),
    .cfg_zone_shift   (cfg_zone_shift[0]),
    .table_request    (table_request[0]),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_wdata      (table_wdata),
    .table_grant      (table_grant[0]),
    .table_rdata      (table_rdata[0]),
    .event_done       (event_done[0]),
    .event_overrun    (event_overrun[0]),
    .event_row_length (event_row_length[0]),
    .event_underrun   (event_underrun[0]),
    .hit_count        (hit_count[0]),
    .armed            (armed[0]),
    .active           (active[0]),
    .slot_complete    (slot_complete[0]),
    .rs_valid         (rs_valid[0]),
    .rs_row_end       (rs_row_end[0]),
    .rs_data          (rs_data[63:0]),
    .rs_ready         (rs_ready[0]),
    .slm_valid        (slm_valid[0]),
    .slm_data         (slm_data[63:0]),
    .trig_strobe      (trig_strobe[0]),
    .trig_phase       (trig_phase[PW*0+PW-1:PW*0])
  );

  head #(
    .N_PHASES (N_PHASES),
    .HEAD     (1)
  ) u_head1 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .trk_pos          (trk_pos),
    .trk_step         (trk_step),
    .head_en          (head_en[1]),
    .start            (head_start[1]),
    .cfg_rows         (cfg_rows[1]),
    .cfg_start        (cfg_start[1]),
    .cfg_pitch        (cfg_pitch[1]),
    .cfg_zone_shift   (cfg_zone_shift[1]),
    .table_request    (table_request[1]),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_wdata      (table_wdata),
    .table_grant      (table_grant[1]),
    .table_rdata      (table_rdata[1]),
    .event_done       (event_done[1]),
    .event_overrun    (event_overrun[1]),
    .event_row_length (event_row_length[1]),
    .event_underrun   (event_underrun[1]),
    .hit_count        (hit_count[1]),
    .armed            (armed[1]),
    .active           (active[1]),
    .slot_complete    (slot_complete[1]),
    .rs_valid         (rs_valid[1]),
    .rs_row_end       (rs_row_end[1]),
    .rs_data          (rs_data[127:64]),
    .rs_ready         (rs_ready[1]),
    .slm_valid        (slm_valid[1]),
    .slm_data         (slm_data[127:64]),
    .trig_strobe      (trig_strobe[1]),
    .trig_phase       (trig_phase[PW*1+PW-1:PW*1])
  );

  head #(
    .N_PHASES (N_PHASES),
    .HEAD     (2)
  ) u_head2 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .trk_pos          (trk_pos),
    .trk_step         (trk_step),
    .head_en          (head_en[2]),
    .start            (head_start[2]),
    .cfg_rows         (cfg_rows[2]),
    .cfg_start        (cfg_start[2]),
    .cfg_pitch        (cfg_pitch[2]),
    .cfg_zone_shift   (cfg_zone_shift[2]),
    .table_request    (table_request[2]),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_wdata      (table_wdata),
    .table_grant      (table_grant[2]),
    .table_rdata      (table_rdata[2]),
    .event_done       (event_done[2]),
    .event_overrun    (event_overrun[2]),
    .event_row_length (event_row_length[2]),
    .event_underrun   (event_underrun[2]),
    .hit_count        (hit_count[2]),
    .armed            (armed[2]),
    .active           (active[2]),
    .slot_complete    (slot_complete[2]),
    .rs_valid         (rs_valid[2]),
    .rs_row_end       (rs_row_end[2]),
    .rs_data          (rs_data[191:128]),
    .rs_ready         (rs_ready[2]),
    .slm_valid        (slm_valid[2]),
    .slm_data         (slm_data[191:128]),
    .trig_strobe      (trig_strobe[2]),
    .trig_phase       (trig_phase[PW*2+PW-1:PW*2])
  );

  head #(
    .N_PHASES (N_PHASES),
    .HEAD     (3)
  ) u_head3 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .trk_pos          (trk_pos),
    .trk_step         (trk_step),
    .head_en          (head_en[3]),
    .start            (head_start[3]),
    .cfg_rows         (cfg_rows[3]),
    .cfg_start        (cfg_start[3]),
    .cfg_pitch        (cfg_pitch[3]),
    .cfg_zone_shift   (cfg_zone_shift[3]),
    .table_request    (table_request[3]),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_wdata      (table_wdata),
    .table_grant      (table_grant[3]),
    .table_rdata      (table_rdata[3]),
    .event_done       (event_done[3]),
    .event_overrun    (event_overrun[3]),
    .event_row_length (event_row_length[3]),
    .event_underrun   (event_underrun[3]),
    .hit_count        (hit_count[3]),
    .armed            (armed[3]),
    .active           (active[3]),
    .slot_complete    (slot_complete[3]),
    .rs_valid         (rs_valid[3]),
    .rs_row_end       (rs_row_end[3]),
    .rs_data          (rs_data[255:192]),
    .rs_ready         (rs_ready[3]),
    .slm_valid        (slm_valid[3]),
    .slm_data         (slm_data[255:192]),
    .trig_strobe      (trig_strobe[3]),
    .trig_phase       (trig_phase[PW*3+PW-1:PW*3])
  );

endmodule
