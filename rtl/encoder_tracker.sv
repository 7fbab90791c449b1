module encoder_tracker #(
  parameter int N_PHASES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enc_valid,
  input  logic [31:0] enc_count,
  input  logic [15:0] enc_time,
  output logic [15:0] enc_timebase,
  input  logic        track_en,
  input  logic [4:0]  gain_p,
  input  logic [4:0]  gain_v,
  output logic        event_stale,
  output logic [47:0] trk_pos,
  output logic [31:0] trk_step
);

  logic        sample_valid;
  logic [31:0] sample_count;
  logic [15:0] sample_time;
  logic [15:0] age;
  logic        sample_accepted;

  logic        accepted_1;
  logic [47:0] base_1;
  logic [35:0] velocity_1;
  logic [14:0] age_1;

  logic [47:0] error_2;
  logic [47:0] error_3;
  logic [47:0] error_4;

  logic [47:0] correction_p;
  logic [31:0] correction_u;
  logic [35:0] correction_v;

  logic [47:0] travel;
  logic [35:0] velocity;
  logic [35:0] velocity_next;
  logic [35:0] velocity_step;
  logic [31:0] step_change;

  // time base, also the block's own count now
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      enc_timebase <= '0;
    else
      enc_timebase <= enc_timebase + 16'd1;

  // north port
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_count <= '0;
      sample_time <= '0;
    end else begin
      sample_valid <= enc_valid & track_en;
      sample_count <= enc_count;
      sample_time <= enc_time;
    end

  // age and stale check
  assign age = enc_timebase - sample_time;
  assign event_stale = sample_valid & age[15];
  assign sample_accepted = sample_valid & ~age[15];

  // count against position
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      accepted_1 <= 1'b0;
      base_1 <= '0;
      velocity_1 <= '0;
      age_1 <= '0;
    end else begin
      accepted_1 <= sample_accepted;
      base_1 <= {sample_count, 16'd0} - trk_pos;
      velocity_1 <= velocity;
      age_1 <= age[14:0];
    end

  // error, zero without a sample
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      error_2 <= '0;
      error_3 <= '0;
      error_4 <= '0;
    end else begin
      error_2 <= accepted_1 ? base_1 + 48'($signed(velocity_1) * $signed({1'b0, age_1})) : '0;
      error_3 <= error_2;
      error_4 <= error_3;
    end

  // gains of the cycle before the correction
  assign correction_p = $signed(error_4) >>> gain_p;
  assign correction_u = 32'($signed(error_4) >>> gain_v);
  assign correction_v = 36'(N_PHASES) * {{4{correction_u[31]}}, correction_u};

  // tracker state
  // travel holds sext(V) + CP one cycle ahead, so the position loop adds two registers
  assign velocity_next = velocity + velocity_step;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step_change <= '0;
      velocity_step <= '0;
      velocity <= '0;
      trk_step <= '0;
      travel <= '0;
      trk_pos <= '0;
    end else begin
      step_change <= correction_u;
      velocity_step <= correction_v;
      velocity <= velocity_next;
      trk_step <= trk_step + step_change;
      travel <= {{12{velocity_next[35]}}, velocity_next} + correction_p;
      trk_pos <= trk_pos + travel;
    end

endmodule
