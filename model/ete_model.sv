module ete_model #(
  parameter int N_PHASES = 8,
  parameter int REV_B = 0
) (
  input  logic [3:0]                    rs_valid,
  input  logic [3:0]                    rs_row_end,
  input  logic [255:0]                  rs_data,
  output logic [3:0]                    rs_ready,
  output logic [3:0]                    slm_valid,
  output logic [255:0]                  slm_data,
  output logic [3:0]                    trig_strobe,
  output logic [4*$clog2(N_PHASES)-1:0] trig_phase,
  input  logic                          enc_valid,
  input  logic [31:0]                   enc_count,
  input  logic [15:0]                   enc_time,
  output logic [15:0]                   enc_timebase,
  input  logic                          psel,
  input  logic                          penable,
  input  logic                          pwrite,
  input  logic [12:0]                   paddr,
  input  logic [31:0]                   pwdata,
  output logic [31:0]                   prdata,
  output logic                          pready,
  output logic                          pslverr,
  output logic                          irq,
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pclk,
  input  logic                          presetn,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [15:0]                   scan_in,
  output logic [15:0]                   scan_out
);

  localparam int PW = $clog2(N_PHASES);

  function automatic logic [47:0] extend_velocity(logic [35:0] value);
    return {{12{value[35]}}, value};
  endfunction

  function automatic logic [47:0] extend_word(logic [31:0] value);
    return {{16{value[31]}}, value};
  endfunction

  logic unused_inputs;

  assign scan_out = '0;
  assign unused_inputs = scan_en ^ (^scan_in) ^ (^paddr[1:0]);

  // reset synchronizers
  logic       clk_reset_capture;
  logic [1:0] clk_reset_stage;
  logic [1:0] pclk_reset_stage;
  logic       clk_rst_n;
  logic       pclk_rst_n;

  // the two later stages have no reset, so the clk domain also enters reset at a clk edge
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      clk_reset_capture <= 1'b0;
    else
      clk_reset_capture <= 1'b1;

  always_ff @(posedge clk)
    clk_reset_stage <= {clk_reset_stage[0], clk_reset_capture};

  always_ff @(posedge pclk or negedge presetn)
    if (!presetn)
      pclk_reset_stage <= '0;
    else
      pclk_reset_stage <= {pclk_reset_stage[0], 1'b1};

  assign clk_rst_n = test_mode ? rst_n : clk_reset_stage[1];
  assign pclk_rst_n = test_mode ? presetn : pclk_reset_stage[1];

  // pclk side of the bridge
  logic        req;
  logic [12:2] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [1:0]  ack_stage;
  logic [1:0]  flag_stage;
  logic        flag_p;
  logic [2:0]  flag_last;
  logic        refuse_waiting;
  logic [1:0]  ack_low_run;
  logic [1:0]  irq_stage;

  // clk side of the bridge
  logic [1:0]  req_stage;
  logic        req_low_seen;
  logic        ack;
  logic [31:0] ack_rdata;
  logic [1:0]  table_read_stage;
  logic [31:0] table_read_data;

  // register file
  logic        track_en;
  logic [3:0]  head_en;
  logic [4:0]  gain_p;
  logic [4:0]  gain_v;
  logic [19:0] status;
  logic [19:0] irq_en;
  logic        irq_level;
  logic [15:0] cfg_rows [4];
  logic [31:0] cfg_start_high [4];
  logic [15:0] cfg_start_low [4];
  logic [31:0] cfg_pitch [4];
  logic [3:0]  cfg_zone_shift [4];
  logic [3:0]  start_pulse;

  // tracker
  logic [15:0] now;
  logic        sample_valid;
  logic [31:0] sample_count;
  logic [15:0] sample_time;
  logic [47:0] position;
  logic [35:0] velocity;
  logic [31:0] step;
  logic [3:0]  error_valid;
  logic [47:0] error_stage [4];
  logic        correction_valid;
  logic [47:0] correction_p;
  logic [31:0] correction_u;
  logic [47:0] position_delay [2];
  logic [31:0] step_delay [2];

  // target generator and trigger
  logic        active [4];
  logic [15:0] panel_rows [4];
  logic [15:0] next_row [4];
  logic [47:0] nominal [4];
  logic [1:0]  credit [4];
  logic        fetch_valid [4];
  logic [47:0] fetch_nominal [4];
  logic [31:0] fetch_entry [4];
  logic [1:0]  queue_count [4];
  logic [47:0] queue_target [4][2];
  logic [11:0] queue_shift [4][2];
  logic        armed [4];
  logic [47:0] armed_target [4];
  logic [11:0] armed_shift [4];
  logic [15:0] hit_count [4];
  logic [15:0] release_count [4];
  logic [3:0]  slot_complete [4];
  logic        fired [4];
  logic [15:0] last_fire_row [4];
  logic [6:0]  since_fire [4];
  logic        fire_delay [4];
  logic [PW-1:0] phase_delay [4];

  // formatter
  logic              format_active [4];
  logic [6:0]        format_time [4];
  logic signed [5:0] format_word_shift [4];
  logic [5:0]        format_bit_shift [4];
  logic [1:0]        format_slot [4];
  logic [63:0]       format_history [4];
  logic [7:0]        out_valid [4];
  logic [63:0]       out_data [4][8];

  // raster writer
  logic [1:0]  held_count [4];
  logic [63:0] held_data [4][2];
  logic        held_end [4][2];
  // the row runs past panel_rows by the two held words, so it takes a 17th bit
  logic [16:0] writer_row [4];
  logic [6:0]  writer_word [4];

  // memories
  logic [63:0] row_bank [4][256];
  logic [31:0] offset_table [4][256];

  // handshake synchronizers
  always_ff @(posedge pclk)
    ack_stage <= {ack_stage[0], ack};

  always_ff @(posedge clk)
    req_stage <= {req_stage[0], req};

  // clk reset state in pclk
  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n)
      flag_stage <= '0;
    else
      flag_stage <= {flag_stage[0], 1'b1};

  assign flag_p = test_mode ? !rst_n : !flag_stage[1];

  // irq and apb completer
  always_ff @(posedge pclk or negedge pclk_rst_n)
    if (!pclk_rst_n) begin
      req <= 1'b0;
      flag_last <= '0;
      refuse_waiting <= 1'b0;
      ack_low_run <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      irq_stage <= '0;
      irq <= 1'b0;
    end else begin
      automatic logic ack_s = ack_stage[1];

      // the run of three includes the current cycle and saturates
      flag_last <= {flag_last[1:0], flag_p};
      if (ack_low_run != 2'd3)
        ack_low_run <= ack_s ? 2'd0 : ack_low_run + 2'd1;

      // A waiting access is refused at the fifth pclk edge after rst_n falls, for any pulse,
      // because an access performed at the clk domain's last edge before its reset shows in
      // ack_s only there.
      refuse_waiting <= req && flag_last[2] && flag_last[1];

      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      if (req) begin
        if (ack_s) begin
          req <= 1'b0;
          pready <= 1'b1;
          if (!held_write)
            prdata <= ack_rdata;
        end else if (refuse_waiting) begin
          req <= 1'b0;
          pready <= 1'b1;
          pslverr <= 1'b1;
        end
      end else if (psel && penable && !pready) begin
        if (flag_last[0]) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
        end else if (!ack_s && ack_low_run >= 2'd2) begin
          req <= 1'b1;
          held_addr <= paddr[12:2];
          held_write <= pwrite;
          held_wdata <= pwdata;
        end
      end

      irq_stage <= {irq_stage[0], irq_level};
      irq <= irq_stage[1];
    end

  // register read mux
  function automatic logic [31:0] read_register(logic [11:2] address);
    logic [31:0] data = '0;
    logic [1:0] h = address[7:6];

    if (address[11:8] == 4'h0) begin
      case (address[7:2])
        6'h00: data = {16'hE7E0, 8'(REV_B != 0), 8'(N_PHASES)};
        6'h01: data = {24'b0, head_en, 3'b0, track_en};
        6'h02: data = {19'b0, gain_v, 3'b0, gain_p};
        6'h03: data = {12'b0, status};
        6'h04: data = {12'b0, irq_en};
        6'h05: data = {16'b0, slot_complete[3], slot_complete[2], slot_complete[1], slot_complete[0]};
        6'h06: data = position[47:16];
        6'h07: data = {16'b0, position[15:0]};
        6'h08: data = step;
        6'h09: data = {16'b0, now};
        default: data = '0;
      endcase
    end else if (address[11:8] == 4'h1) begin
      case (address[5:2])
        4'h1: data = {16'b0, cfg_rows[h]};
        4'h2: data = cfg_start_high[h];
        4'h3: data = {16'b0, cfg_start_low[h]};
        4'h4: data = cfg_pitch[h];
        4'h5: data = {28'b0, cfg_zone_shift[h]};
        4'h6: data = {14'b0, active[h], armed[h], hit_count[h]};
        default: data = '0;
      endcase
    end
    return data;
  endfunction

  // clk domain
  always_ff @(posedge clk or negedge clk_rst_n)
    if (!clk_rst_n) begin
      req_low_seen <= 1'b0;
      table_read_stage <= '0;

      track_en <= 1'b0;
      head_en <= '0;
      gain_p <= '0;
      gain_v <= '0;
      status <= '0;
      irq_en <= '0;
      irq_level <= 1'b0;
      start_pulse <= '0;

      now <= '0;
      enc_timebase <= '0;
      sample_valid <= 1'b0;
      sample_count <= '0;
      sample_time <= '0;
      position <= '0;
      velocity <= '0;
      step <= '0;
      error_valid <= '0;
      correction_valid <= 1'b0;
      correction_p <= '0;
      correction_u <= '0;
      for (int i = 0; i < 2; i++) begin
        position_delay[i] <= '0;
        step_delay[i] <= '0;
      end

      rs_ready <= '0;
      slm_valid <= '0;
      slm_data <= '0;
      trig_strobe <= '0;
      trig_phase <= '0;
      for (int h = 0; h < 4; h++) begin
        cfg_rows[h] <= '0;
        cfg_start_high[h] <= '0;
        cfg_start_low[h] <= '0;
        cfg_pitch[h] <= '0;
        cfg_zone_shift[h] <= '0;
        active[h] <= 1'b0;
        panel_rows[h] <= '0;
        next_row[h] <= '0;
        nominal[h] <= '0;
        credit[h] <= '0;
        fetch_valid[h] <= 1'b0;
        queue_count[h] <= '0;
        armed[h] <= 1'b0;
        armed_target[h] <= '0;
        armed_shift[h] <= '0;
        hit_count[h] <= '0;
        release_count[h] <= '0;
        slot_complete[h] <= '0;
        fired[h] <= 1'b0;
        last_fire_row[h] <= '0;
        since_fire[h] <= '0;
        fire_delay[h] <= 1'b0;
        phase_delay[h] <= '0;
        format_active[h] <= 1'b0;
        format_time[h] <= '0;
        format_word_shift[h] <= '0;
        format_bit_shift[h] <= '0;
        format_slot[h] <= '0;
        format_history[h] <= '0;
        out_valid[h] <= '0;
        held_count[h] <= '0;
        writer_row[h] <= '0;
        writer_word[h] <= '0;
      end
    end else begin
      automatic logic req_s = req_stage[1];
      automatic logic [19:0] status_set = '0;
      automatic logic [19:0] status_clear = '0;
      automatic logic [3:0] issue = '0;
      automatic logic perform;
      automatic logic table_access = held_addr[12];
      automatic logic [1:0] table_head = held_addr[11:10];
      automatic logic [7:0] table_index = held_addr[9:2];
      automatic logic [15:0] age;
      automatic logic [47:0] error;
      automatic logic [47:0] shifted;

      // generator reads win the offset table
      for (int h = 0; h < 4; h++)
        issue[h] = active[h] && next_row[h] < panel_rows[h] && credit[h] < 2'd2;

      // bridge handshake
      perform = req_low_seen && req_s && !ack && table_read_stage == 2'b00 &&
                !(table_access && issue[table_head]);

      // table read data are captured in the cycle after the read and returned in the next
      table_read_stage <= {table_read_stage[0], perform && table_access && !held_write};
      if (table_read_stage[1]) begin
        ack <= 1'b1;
        ack_rdata <= table_read_data;
      end

      start_pulse <= '0;
      if (perform) begin
        if (table_access) begin
          if (held_write) begin
            offset_table[table_head][table_index] <= held_wdata;
            ack <= 1'b1;
          end else
            table_read_data <= offset_table[table_head][table_index];
        end else begin
          ack <= 1'b1;
          if (!held_write)
            ack_rdata <= read_register(held_addr[11:2]);
          else begin
            automatic logic [1:0] h = held_addr[7:6];

            if (held_addr[11:8] == 4'h0) begin
              case (held_addr[7:2])
                6'h01: begin
                  track_en <= held_wdata[0];
                  head_en <= held_wdata[7:4];
                end
                6'h02: begin
                  gain_p <= held_wdata[4:0];
                  gain_v <= held_wdata[12:8];
                end
                6'h03: status_clear = held_wdata[19:0];
                6'h04: irq_en <= held_wdata[19:0];
                default: ;
              endcase
            end else if (held_addr[11:8] == 4'h1) begin
              case (held_addr[5:2])
                4'h0: start_pulse[h] <= held_wdata[0];
                4'h1: cfg_rows[h] <= held_wdata[15:0];
                4'h2: cfg_start_high[h] <= held_wdata;
                4'h3: cfg_start_low[h] <= held_wdata[15:0];
                4'h4: cfg_pitch[h] <= held_wdata;
                4'h5: cfg_zone_shift[h] <= held_wdata[3:0];
                default: ;
              endcase
            end
          end
        end
      end

      // a low req_s clears ack even in the cycle a table read returns
      if (!req_s) begin
        req_low_seen <= 1'b1;
        ack <= 1'b0;
      end

      // time base and north port
      now <= now + 16'd1;
      enc_timebase <= now + 16'd1;
      sample_valid <= enc_valid && track_en;
      sample_count <= enc_count;
      sample_time <= enc_time;

      // error pipeline
      age = now - sample_time;
      error = {sample_count, 16'b0} - (position - extend_velocity(velocity) * {32'b0, age});
      error_valid <= {error_valid[2:0], sample_valid && !age[15]};
      if (sample_valid && age[15])
        status_set[0] = 1'b1;
      error_stage[0] <= error;
      for (int i = 1; i < 4; i++)
        error_stage[i] <= error_stage[i-1];

      correction_valid <= error_valid[3];
      shifted = $signed(error_stage[3]) >>> gain_p;
      correction_p <= shifted;
      shifted = $signed(error_stage[3]) >>> gain_v;
      correction_u <= shifted[31:0];

      // tracker loop
      if (correction_valid) begin
        position <= position + extend_velocity(velocity) + correction_p;
        velocity <= velocity + 36'(N_PHASES) * {{4{correction_u[31]}}, correction_u};
        step <= step + correction_u;
      end else
        position <= position + extend_velocity(velocity);
      position_delay[0] <= position;
      position_delay[1] <= position_delay[0];
      step_delay[0] <= step;
      step_delay[1] <= step_delay[0];

      // heads
      for (int h = 0; h < 4; h++) begin
        automatic logic abort = !head_en[h] || start_pulse[h];
        automatic logic hit = 1'b0;
        automatic logic [PW-1:0] phase = '0;
        automatic logic pop;
        automatic logic fire;
        automatic logic complete_now = slot_complete[h][hit_count[h][1:0]] &&
                                       {1'b0, hit_count[h]} < {1'b0, release_count[h]} + 17'd4;
        automatic logic release_now;
        automatic logic window_over;
        automatic logic [3:0] complete_next = slot_complete[h];
        automatic logic [1:0] count;
        automatic logic [47:0] target;
        automatic logic [47:0] queue_new_target [2];
        automatic logic [11:0] queue_new_shift [2];
        automatic logic bank_write = 1'b0;
        automatic logic [7:0] write_address = '0;
        automatic logic writer_done = 1'b0;
        automatic logic [16:0] row = writer_row[h];
        automatic logic [6:0] word = writer_word[h];
        automatic logic [63:0] read_data = '0;
        automatic logic [63:0] out_word;
        automatic int j;
        automatic int m;
        automatic logic [2:0] next_slot = now[2:0] + 3'd1;

        // compare against every phase position
        if (armed[h])
          for (int k = N_PHASES - 1; k >= 0; k--) begin
            automatic logic [47:0] phase_position = position_delay[1] + 48'(k) * extend_word(step_delay[1]);
            automatic logic behind = 1'((phase_position - armed_target[h]) >> 47);

            if (!behind) begin
              hit = 1'b1;
              phase = PW'(k);
            end
          end

        pop = (!armed[h] || hit) && queue_count[h] != 2'd0;
        fire = hit && (REV_B == 0 || complete_now);
        if (REV_B != 0 && hit && !complete_now)
          status_set[16 + h] = 1'b1;
        if (hit && {1'b0, hit_count[h]} + 17'd1 == {1'b0, panel_rows[h]})
          status_set[4 + h] = 1'b1;
        if (fire && fired[h] && since_fire[h] < 7'd64)
          status_set[8 + h] = 1'b1;

        // slot release
        window_over = !fired[h] || last_fire_row[h] != release_count[h] || since_fire[h] >= 7'd65;
        release_now = release_count[h] < hit_count[h] && slot_complete[h][release_count[h][1:0]] && window_over;
        if (release_now)
          complete_next[release_count[h][1:0]] = 1'b0;

        // raster writer
        if (held_count[h] != 2'd0) begin
          if (row >= {1'b0, panel_rows[h]} || word >= 7'd64) begin
            writer_done = 1'b1;
            if (row < {1'b0, panel_rows[h]} && word == 7'd64)
              status_set[12 + h] = 1'b1;
            if (held_end[h][0]) begin
              row = row + 17'd1;
              word = '0;
            end else if (word == 7'd64)
              word = 7'd65;
          end else if (row < {1'b0, release_count[h]} + 17'd4) begin
            writer_done = 1'b1;
            bank_write = 1'b1;
            write_address = {row[1:0], word[5:0]};
            if (held_end[h][0] || word == 7'd63)
              complete_next[row[1:0]] = 1'b1;
            if (held_end[h][0] && word != 7'd63)
              status_set[12 + h] = 1'b1;
            if (held_end[h][0]) begin
              row = row + 17'd1;
              word = '0;
            end else
              word = word + 7'd1;
          end
        end

        // formatter read and shift
        j = int'(format_time[h]) - (format_word_shift[h] < 0 ? 1 : 0);
        m = j - int'(format_word_shift[h]) - 1;
        if (format_active[h] && j >= 0 && j <= 64) begin
          if (m >= 0 && m <= 63) begin
            automatic logic [7:0] read_address = {format_slot[h], 6'(m)};

            if (bank_write && write_address == read_address)
              read_data = held_data[h][0];
            else
              read_data = row_bank[h][read_address];
          end
          if (j >= 1) begin
            out_word = read_data << format_bit_shift[h];
            if (format_bit_shift[h] != 6'd0)
              out_word |= format_history[h] >> (7'd64 - {1'b0, format_bit_shift[h]});
            out_valid[h][now[2:0] + (format_word_shift[h] < 0 ? 3'd5 : 3'd6)] <= 1'b1;
            out_data[h][now[2:0] + (format_word_shift[h] < 0 ? 3'd5 : 3'd6)] <= out_word;
          end

          // a fire cuts a row shifted left, so its last word takes zero for the read that is not made
          if (fire && format_word_shift[h] < 0 && j <= 63) begin
            out_word = '0;
            if (format_bit_shift[h] != 6'd0)
              out_word = read_data >> (7'd64 - {1'b0, format_bit_shift[h]});
            out_valid[h][now[2:0] + 3'd6] <= 1'b1;
            out_data[h][now[2:0] + 3'd6] <= out_word;
          end
        end
        format_history[h] <= read_data;
        if (format_time[h] != 7'd127)
          format_time[h] <= format_time[h] + 7'd1;

        // east port
        slm_valid[h] <= out_valid[h][next_slot];
        slm_data[64*h +: 64] <= out_valid[h][next_slot] ? out_data[h][next_slot] : 64'b0;
        out_valid[h][next_slot] <= 1'b0;
        fire_delay[h] <= fire;
        phase_delay[h] <= fire ? phase : '0;
        trig_strobe[h] <= fire_delay[h];
        trig_phase[PW*h +: PW] <= phase_delay[h];

        if (fire) begin
          format_active[h] <= 1'b1;
          format_time[h] <= 7'd1;
          format_word_shift[h] <= armed_shift[h][11:6];
          format_bit_shift[h] <= armed_shift[h][5:0];
          format_slot[h] <= hit_count[h][1:0];
          format_history[h] <= '0;
          fired[h] <= 1'b1;
          last_fire_row[h] <= hit_count[h];
          since_fire[h] <= 7'd1;
        end else if (fired[h] && since_fire[h] != 7'd127)
          since_fire[h] <= since_fire[h] + 7'd1;

        // arming and target queue
        if (pop) begin
          armed[h] <= 1'b1;
          armed_target[h] <= queue_target[h][0];
          armed_shift[h] <= queue_shift[h][0];
        end else if (hit)
          armed[h] <= 1'b0;

        count = queue_count[h];
        queue_new_target = queue_target[h];
        queue_new_shift = queue_shift[h];
        if (pop) begin
          queue_new_target[0] = queue_new_target[1];
          queue_new_shift[0] = queue_new_shift[1];
          count = count - 2'd1;
        end
        if (fetch_valid[h]) begin
          target = fetch_nominal[h] + {{24{fetch_entry[h][15]}}, fetch_entry[h][15:0], 8'b0};
          queue_new_target[count[0]] = target;
          queue_new_shift[count[0]] = fetch_entry[h][27:16];
          count = count + 2'd1;
        end
        queue_count[h] <= count;
        queue_target[h] <= queue_new_target;
        queue_shift[h] <= queue_new_shift;
        credit[h] <= credit[h] + {1'b0, issue[h]} - {1'b0, pop};

        fetch_valid[h] <= issue[h];
        if (issue[h]) begin
          automatic logic [7:0] zone = 8'(next_row[h] >> cfg_zone_shift[h]);

          fetch_nominal[h] <= nominal[h];
          fetch_entry[h] <= offset_table[h][zone];
          next_row[h] <= next_row[h] + 16'd1;
          nominal[h] <= nominal[h] + extend_word(cfg_pitch[h]);
        end

        // row counts and slots
        hit_count[h] <= hit_count[h] + {15'b0, hit};
        release_count[h] <= release_count[h] + {15'b0, release_now};
        slot_complete[h] <= complete_next;

        if (bank_write)
          row_bank[h][write_address] <= held_data[h][0];
        writer_row[h] <= row;
        writer_word[h] <= word;

        // west port
        count = held_count[h];
        if (writer_done) begin
          held_data[h][0] <= held_data[h][1];
          held_end[h][0] <= held_end[h][1];
          count = count - 2'd1;
        end
        if (rs_valid[h] && rs_ready[h]) begin
          held_data[h][count[0]] <= rs_data[64*h +: 64];
          held_end[h][count[0]] <= rs_row_end[h];
          count = count + 2'd1;
        end
        held_count[h] <= count;
        rs_ready[h] <= head_en[h] && active[h] && writer_row[h] < {1'b0, panel_rows[h]} &&
                       {1'b0, held_count[h]} - {2'b0, writer_done} + {2'b0, rs_ready[h]} <= 3'd1;

        // abort and panel start
        if (abort) begin
          active[h] <= head_en[h] && start_pulse[h];
          panel_rows[h] <= cfg_rows[h];
          next_row[h] <= '0;
          nominal[h] <= {cfg_start_high[h], cfg_start_low[h]};
          credit[h] <= '0;
          fetch_valid[h] <= 1'b0;
          queue_count[h] <= '0;
          armed[h] <= 1'b0;
          hit_count[h] <= '0;
          release_count[h] <= '0;
          slot_complete[h] <= '0;
          fired[h] <= 1'b0;
          last_fire_row[h] <= '0;
          since_fire[h] <= '0;
          fire_delay[h] <= 1'b0;
          phase_delay[h] <= '0;
          format_active[h] <= 1'b0;
          format_time[h] <= '0;
          out_valid[h] <= '0;
          held_count[h] <= '0;
          writer_row[h] <= '0;
          writer_word[h] <= '0;
          rs_ready[h] <= 1'b0;
          slm_valid[h] <= 1'b0;
          slm_data[64*h +: 64] <= '0;
          trig_strobe[h] <= 1'b0;
          trig_phase[PW*h +: PW] <= '0;
        end
      end

      // status and irq
      status <= (status & ~status_clear) | status_set;
      irq_level <= |(status & irq_en);
    end

endmodule
