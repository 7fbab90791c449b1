module trigger_generator #(
  parameter int N_PHASES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        abort,
  input  logic [47:0]                 trk_pos,
  input  logic [31:0]                 trk_step,
  input  logic [15:0]                 cfg_rows,
  input  logic                        entry_valid,
  input  logic [47:0]                 entry_target,
  input  logic [11:0]                 entry_shift,
  input  logic                        row_done,
  input  logic [1:0]                  row_done_slot,
  output logic                        pop,
  output logic                        armed,
  output logic [15:0]                 hit_count,
  output logic [15:0]                 release_count,
  output logic [3:0]                  slot_complete,
  output logic [6:0]                  since_fire,
  output logic                        fire_q,
  output logic [$clog2(N_PHASES)-1:0] phase_q,
  output logic [1:0]                  fire_slot,
  output logic [11:0]                 fire_shift,
  output logic                        event_done,
  output logic                        event_overrun
);

  localparam int PW = $clog2(N_PHASES);

  logic [47:0] arrival_pos;
  logic [31:0] arrival_step;
  logic [47:0] step;

  logic [N_PHASES-1:0][47:0] phase_position;

  logic [47:0]         target;
  logic [11:0]         target_shift;
  logic [N_PHASES-1:0] reached;
  logic [PW-1:0]       phase;
  logic                hit;
  logic                fire;

  logic [1:0]       queue_count;
  logic [1:0][47:0] queued_target;
  logic [1:0][11:0] queued_shift;
  logic             queue_any;

  logic [15:0] unreleased;
  logic        release_row;

  // k times the step as a signed-digit sum, at most three terms for k below 16
  function automatic logic [47:0] multiple(input logic [47:0] value, input int k);
    logic [47:0] sum;
    int rest;
    sum = '0;
    rest = k;
    for (int digit = 0; digit < 6; digit++) begin
      if (rest % 4 == 3) begin
        sum = sum - (value << digit);
        rest = rest + 1;
      end else if (rest % 2 == 1) begin
        sum = sum + (value << digit);
        rest = rest - 1;
      end
      rest = rest / 2;
    end
    return sum;
  endfunction

  // broadcast arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_pos <= '0;
      arrival_step <= '0;
    end else begin
      arrival_pos <= trk_pos;
      arrival_step <= trk_step;
    end
  end

  assign step = {{16{arrival_step[31]}}, arrival_step};

  // phase positions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_position <= '0;
    end else begin
      for (int k = 0; k < N_PHASES; k++)
        phase_position[k] <= arrival_pos + multiple(step, k);
    end
  end

  // compare and phase select
  always_comb begin
    for (int k = 0; k < N_PHASES; k++)
      reached[k] = signed'(phase_position[k] - target) >= 48'sd0;
  end

  always_comb begin
    phase = '0;
    for (int k = N_PHASES - 1; k >= 0; k--)
      if (reached[k])
        phase = PW'(k);
  end

  assign hit = armed & (|reached);
  assign fire = hit;

  // target queue
  assign queue_any = (queue_count != 2'd0) | entry_valid;
  assign pop = queue_any & (~armed | hit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      queue_count <= '0;
    end else if (abort) begin
      armed <= 1'b0;
      queue_count <= '0;
    end else begin
      armed <= (armed & ~hit) | queue_any;
      queue_count <= queue_count + {1'b0, entry_valid} - {1'b0, pop};
    end
  end

  // The target and queue words are not cleared by an abort, because the
  // cleared armed bit and queue count keep them from being used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
      target_shift <= '0;
      queued_target <= '0;
      queued_shift <= '0;
    end else begin
      if (pop) begin
        target <= (queue_count != 2'd0) ? queued_target[0] : entry_target;
        target_shift <= (queue_count != 2'd0) ? queued_shift[0] : entry_shift;
      end

      if (pop && queue_count == 2'd2) begin
        queued_target[0] <= queued_target[1];
        queued_shift[0] <= queued_shift[1];
      end else if (entry_valid && (pop ? queue_count == 2'd1 : queue_count == 2'd0)) begin
        queued_target[0] <= entry_target;
        queued_shift[0] <= entry_shift;
      end
      if (entry_valid && !pop && queue_count == 2'd1) begin
        queued_target[1] <= entry_target;
        queued_shift[1] <= entry_shift;
      end
    end
  end

  // hits and fires
  assign event_done = hit & (hit_count + 16'd1 == cfg_rows);
  assign event_overrun = fire & (since_fire != 7'd0) & (since_fire < 7'd64);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count <= '0;
      since_fire <= '0;
      fire_q <= 1'b0;
      phase_q <= '0;
    end else if (abort) begin
      hit_count <= '0;
      since_fire <= '0;
      fire_q <= 1'b0;
      phase_q <= '0;
    end else begin
      if (hit)
        hit_count <= hit_count + 16'd1;

      // since_fire is 0 until the first fire of a panel and stops at 127
      if (fire)
        since_fire <= 7'd1;
      else if (since_fire != 7'd0 && since_fire != 7'd127)
        since_fire <= since_fire + 7'd1;

      fire_q <= fire;
      phase_q <= fire ? phase : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_slot <= '0;
      fire_shift <= '0;
    end else begin
      fire_slot <= hit_count[1:0];
      fire_shift <= target_shift;
    end
  end

  // row release
  assign unreleased = hit_count - release_count;
  assign release_row = (unreleased != 16'd0) & slot_complete[release_count[1:0]] &
                       ((unreleased != 16'd1) | (since_fire > 7'd64));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
      slot_complete <= '0;
    end else if (abort) begin
      release_count <= '0;
      slot_complete <= '0;
    end else begin
      if (release_row)
        release_count <= release_count + 16'd1;
      for (int slot = 0; slot < 4; slot++) begin
        if (row_done && row_done_slot == 2'(slot))
          slot_complete[slot] <= 1'b1;
        else if (release_row && release_count[1:0] == 2'(slot))
          slot_complete[slot] <= 1'b0;
      end
    end
  end

  queue_bound: assert property (@(posedge clk) disable iff (!rst_n) !(queue_count == 2'd2 && entry_valid));
  fill_after_release: assert property (@(posedge clk) disable iff (!rst_n)
    !(row_done && release_row && row_done_slot == release_count[1:0]));

endmodule
