module frame_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,
  input  logic        fire_q,
  input  logic [1:0]  fire_slot,
  input  logic [11:0] fire_shift,
  input  logic [6:0]  since_fire,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,
  output logic        word_valid,
  output logic [63:0] word_data
);

  logic       gated_clk;
  logic       data_enable;

  logic       reading;
  logic [7:0] read_word;
  logic [1:0] read_slot;
  logic       read_parity;
  logic [5:0] read_rotation;

  logic [7:0] shift_words;
  logic [7:0] first_word;
  logic [7:0] current_word;
  logic [1:0] current_slot;
  logic       current_parity;
  logic [5:0] current_rotation;

  logic        bypass;
  logic [63:0] bypass_word;
  logic [63:0] capture_word;
  logic [63:0] transport_word;
  logic [2:0]  read_valid;
  logic [2:0]  read_tag;
  logic [2:0][5:0] read_turn;

  logic [2:0][63:0] rotated_word;
  logic [2:0]       rotated_valid;
  logic [2:0]       rotated_tag;

  logic [4:0]      launch;
  logic [4:0]      launch_negative;
  logic [4:0][5:0] launch_rotation;

  logic       sending;
  logic [5:0] send_count;
  logic       send_negative;
  logic [5:0] send_rotation;
  logic       send_parity;

  logic        starting;
  logic        out_negative;
  logic [5:0]  out_rotation;
  logic        out_parity;
  logic [63:0] newer_word;
  logic [63:0] older_word;
  logic        newer_ok;
  logic        older_ok;
  logic [63:0] newer_mask;

  function automatic logic [63:0] rotate_left(input logic [63:0] value, input logic [5:0] amount);
    logic [63:0] result;
    result = value;
    for (int stage = 0; stage < 6; stage++)
      if (amount[stage])
        result = (result << (1 << stage)) | (result >> (64 - (1 << stage)));
    return result;
  endfunction

  // read schedule
  // A row reads bank word m = d - W - 1 - (1 if W < 0) in cycle f + d, d = 1 to 64, when 0 <= m <= 63.
  assign shift_words = {{2{fire_shift[11]}}, fire_shift[11:6]};
  assign first_word = fire_shift[11] ? ~shift_words : 8'd0 - shift_words;

  assign current_word = fire_q ? first_word : read_word;
  assign current_slot = fire_q ? fire_slot : read_slot;
  assign current_parity = fire_q ? ~read_parity : read_parity;
  assign current_rotation = fire_q ? fire_shift[5:0] : read_rotation;

  // the row reads in the 64 cycles after its fire, which the trigger generator counts
  assign reading = (since_fire != 7'd0) & (since_fire <= 7'd64);
  assign read_enable = reading & (current_word[7:6] == 2'b00);
  assign read_address = {current_slot, current_word[5:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_parity <= 1'b0;
      read_valid <= '0;
      rotated_valid <= '0;
    end else if (abort) begin
      read_parity <= 1'b0;
      read_valid <= '0;
      rotated_valid <= '0;
    end else begin
      if (fire_q)
        read_parity <= ~read_parity;
      read_valid <= {read_valid[1:0], read_enable};
      rotated_valid <= {rotated_valid[1:0], read_valid[2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      read_slot <= '0;
      read_rotation <= '0;
    end else if (fire_q) begin
      read_word <= first_word + 8'd1;
      read_slot <= fire_slot;
      read_rotation <= fire_shift[5:0];
    end else begin
      read_word <= read_word + 8'd1;
    end
  end

  // read data path
  // Every word carries its row parity and rotation, so the output stage can drop words that
  // belong to another row or to a slot that was never read.
  assign data_enable = reading | (|read_valid) | (|rotated_valid);

  clock_gate u_gate_formatter (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass <= 1'b0;
      bypass_word <= '0;
      capture_word <= '0;
      transport_word <= '0;
      read_tag <= '0;
      read_turn <= '0;
      rotated_word <= '0;
      rotated_tag <= '0;
    end else begin
      // same-word write and read: the macro returns the old word, so the write data is used
      bypass <= read_enable & write_enable & (write_address == read_address);
      bypass_word <= write_data;

      capture_word <= bypass ? bypass_word : read_data;
      transport_word <= capture_word;

      read_tag <= {read_tag[1:0], current_parity};
      read_turn <= {read_turn[1:0], current_rotation};

      rotated_word <= {rotated_word[1:0], rotate_left(transport_word, read_turn[2])};
      rotated_tag <= {rotated_tag[1:0], read_tag[2]};
    end
  end

  // output schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= '0;
      sending <= 1'b0;
      send_parity <= 1'b0;
    end else if (abort) begin
      launch <= '0;
      sending <= 1'b0;
      send_parity <= 1'b0;
    end else begin
      launch <= {launch[3:0], fire_q};
      if (starting) begin
        sending <= 1'b1;
        send_parity <= out_parity;
      end else if (sending) begin
        sending <= send_count != 6'd63;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_negative <= '0;
      launch_rotation <= '0;
      send_count <= '0;
      send_negative <= 1'b0;
      send_rotation <= '0;
    end else begin
      launch_negative <= {launch_negative[3:0], fire_shift[11]};
      launch_rotation <= {launch_rotation[3:0], fire_shift[5:0]};
      if (starting) begin
        send_count <= 6'd1;
        send_negative <= out_negative;
        send_rotation <= out_rotation;
      end else begin
        send_count <= send_count + 6'd1;
      end
    end
  end

  // shift across the word boundary
  // Negative shifts read one cycle later, so their words are taken one stage earlier.
  assign starting = launch[4];
  assign out_negative = starting ? launch_negative[4] : send_negative;
  assign out_rotation = starting ? launch_rotation[4] : send_rotation;
  assign out_parity = starting ? ~send_parity : send_parity;

  assign newer_word = out_negative ? rotated_word[0] : rotated_word[1];
  assign older_word = out_negative ? rotated_word[1] : rotated_word[2];
  assign newer_ok = out_negative ? rotated_valid[0] & (rotated_tag[0] == out_parity)
                                 : rotated_valid[1] & (rotated_tag[1] == out_parity);
  assign older_ok = out_negative ? rotated_valid[1] & (rotated_tag[1] == out_parity)
                                 : rotated_valid[2] & (rotated_tag[2] == out_parity);
  assign newer_mask = {64{1'b1}} << out_rotation;

  assign word_valid = starting | sending;
  assign word_data = word_valid ? ((newer_word & newer_mask & {64{newer_ok}}) | (older_word & ~newer_mask & {64{older_ok}}))
                                : 64'd0;

endmodule
