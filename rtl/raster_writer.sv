module raster_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,
  input  logic        active,
  input  logic [15:0] cfg_rows,
  input  logic [15:0] release_count,
  input  logic        word_valid,
  input  logic        word_row_end,
  input  logic [63:0] word_data,
  input  logic        ready,
  output logic        ready_next,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic        row_done,
  output logic [1:0]  row_done_slot,
  output logic        event_row_length
);

  logic             gated_clk;
  logic [1:0]       buffered;
  logic [1:0]       buffer_end;
  logic [1:0][63:0] buffer_data;
  logic [16:0]      row;
  logic [6:0]       word;

  logic        holding;
  logic [1:0]  held;
  logic        oldest_end;
  logic        in_panel;
  logic        slot_free;
  logic        discard;
  logic        handled;
  logic        shift_buffer;
  logic        port_to_first;
  logic        port_to_second;

  // oldest held word
  assign holding = (buffered != 2'd0) | word_valid;
  assign held = buffered + {1'b0, word_valid};
  assign oldest_end = (buffered != 2'd0) ? buffer_end[0] : word_row_end;
  assign write_data = (buffered != 2'd0) ? buffer_data[0] : word_data;

  // write or discard
  // the row counts on past ROWS, up to two held row ends, so it takes 17 bits
  assign in_panel = row < {1'b0, cfg_rows};
  assign slot_free = row < {1'b0, release_count} + 17'd4;
  assign discard = holding & (~in_panel | word[6]);
  assign write_enable = holding & ~discard & slot_free;
  assign handled = discard | write_enable;
  assign write_address = {row[1:0], word[5:0]};

  assign row_done = write_enable & (oldest_end | word == 7'd63);
  assign row_done_slot = row[1:0];
  assign event_row_length = (write_enable & oldest_end & word != 7'd63) | (discard & in_panel & word == 7'd64);

  // ready for the next edge
  assign ready_next = active & in_panel & ({1'b0, held} + {2'b0, ready} - {2'b0, handled} <= 3'd1);

  // row and word count
  // word 64 marks a full row whose first extra word is still to come, and 65 a row being discarded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffered <= '0;
      row <= '0;
      word <= '0;
    end else if (abort) begin
      buffered <= '0;
      row <= '0;
      word <= '0;
    end else begin
      buffered <= held - {1'b0, handled};
      if (handled && oldest_end) begin
        row <= row + 17'd1;
        word <= '0;
      end else if (write_enable) begin
        word <= word + 7'd1;
      end else if (discard && in_panel && word == 7'd64) begin
        word <= 7'd65;
      end
    end
  end

  // two-word buffer
  // A word left in the port register at an edge always moves into the buffer, because the port
  // register takes the pins again at every edge.
  assign shift_buffer = handled & (buffered == 2'd2);
  assign port_to_first = word_valid & (handled ? buffered == 2'd1 : buffered == 2'd0);
  assign port_to_second = word_valid & ~handled & (buffered == 2'd1);

  clock_gate u_gate_writer (
    .clk         (clk),
    .enable      (word_valid | (buffered != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_end <= '0;
      buffer_data <= '0;
    end else begin
      if (shift_buffer) begin
        buffer_end[0] <= buffer_end[1];
        buffer_data[0] <= buffer_data[1];
      end else if (port_to_first) begin
        buffer_end[0] <= word_row_end;
        buffer_data[0] <= word_data;
      end
      if (port_to_second) begin
        buffer_end[1] <= word_row_end;
        buffer_data[1] <= word_data;
      end
    end
  end

  buffer_bound: assert property (@(posedge clk) disable iff (!rst_n) !(buffered == 2'd2 && word_valid));
  // a long row is released once complete while the writer still drops its tail
  row_order: assert property (@(posedge clk) disable iff (!rst_n) {2'b0, release_count} <= {1'b0, row} + 18'd1);

endmodule
