// runs, one plusargs entry per line
//   +test=workload
//   +test=reset_clk
//   +test=reset_pclk
//   +test=disable
//   +test=early_hit
//   +test=timebase
//   +test=overrun
//   +test=shifts
//   +test=row_length
//   +test=table
//   +test=random +seed=1
//   +test=random +seed=2

module ete_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // must equal the default of the design, which the bench cannot override
  localparam int N_PHASES = 4;
  localparam int PW = $clog2(N_PHASES);
  localparam int HEADS = 4;
  localparam int ROW_WORDS = 64;
  localparam int STROBE_TO_WORD = 5;
  localparam int RING = 8;
  localparam int APB_BOUND = 40;
  localparam logic [31:0] ID_VALUE = {16'hE7E0, 8'h00, 8'(N_PHASES)};
  localparam realtime PCLK_HALF = 10.0;
  localparam realtime PCLK_OFFSET = 3.317;

  // register map
  localparam logic [12:0] A_ID = 13'h000;
  localparam logic [12:0] A_CTRL = 13'h004;
  localparam logic [12:0] A_TRK_GAIN = 13'h008;
  localparam logic [12:0] A_STATUS = 13'h00C;
  localparam logic [12:0] A_IRQ_EN = 13'h010;
  localparam logic [12:0] A_SLOT_STATUS = 13'h014;
  localparam logic [12:0] A_TRK_POS = 13'h018;
  localparam logic [12:0] A_TRK_POS_FRAC = 13'h01C;
  localparam logic [12:0] A_TRK_STEP = 13'h020;
  localparam logic [12:0] A_TIMEBASE = 13'h024;
  localparam logic [12:0] A_HEAD_CMD = 13'h100;
  localparam logic [12:0] A_ROWS = 13'h104;
  localparam logic [12:0] A_START = 13'h108;
  localparam logic [12:0] A_START_FRAC = 13'h10C;
  localparam logic [12:0] A_PITCH = 13'h110;
  localparam logic [12:0] A_ZONE_SHIFT = 13'h114;
  localparam logic [12:0] A_HEAD_STATUS = 13'h118;

  // status bits
  localparam int S_STALE = 0;
  localparam int S_DONE = 4;
  localparam int S_OVERRUN = 8;
  localparam int S_ROW_LENGTH = 12;
  localparam int S_UNDERRUN = 16;

  // stimulus
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [3:0] rs_valid = '0;
  logic [3:0] rs_row_end = '0;
  logic [255:0] rs_data = '0;
  logic enc_valid = 1'b0;
  logic [31:0] enc_count = '0;
  logic [15:0] enc_time = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [12:0] paddr = '0;
  logic [31:0] pwdata = '0;

  // design outputs
  logic [3:0] rs_ready;
  logic [3:0] slm_valid;
  logic [255:0] slm_data;
  logic [3:0] trig_strobe;
  logic [4*PW-1:0] trig_phase;
  logic [15:0] enc_timebase;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic [15:0] scan_out;

  // model outputs
  logic [3:0] model_rs_ready;
  logic [3:0] model_slm_valid;
  logic [255:0] model_slm_data;
  logic [3:0] model_trig_strobe;
  logic [4*PW-1:0] model_trig_phase;
  logic [15:0] model_enc_timebase;
  logic [31:0] model_prdata;
  logic model_pready;
  logic model_pslverr;
  logic model_irq;
  logic [15:0] model_scan_out;

  // inputs reach the design half a nanosecond after the bench drives them, so
  // that no input changes at a clock edge that samples it
  localparam realtime INPUT_SKEW = 0.5;
  logic [3:0] rs_valid_pin;
  logic [3:0] rs_row_end_pin;
  logic [255:0] rs_data_pin;
  logic enc_valid_pin;
  logic [31:0] enc_count_pin;
  logic [15:0] enc_time_pin;
  logic psel_pin;
  logic penable_pin;
  logic pwrite_pin;
  logic [12:0] paddr_pin;
  logic [31:0] pwdata_pin;
  assign #(INPUT_SKEW) rs_valid_pin = rs_valid;
  assign #(INPUT_SKEW) rs_row_end_pin = rs_row_end;
  assign #(INPUT_SKEW) rs_data_pin = rs_data;
  assign #(INPUT_SKEW) enc_valid_pin = enc_valid;
  assign #(INPUT_SKEW) enc_count_pin = enc_count;
  assign #(INPUT_SKEW) enc_time_pin = enc_time;
  assign #(INPUT_SKEW) psel_pin = psel;
  assign #(INPUT_SKEW) penable_pin = penable;
  assign #(INPUT_SKEW) pwrite_pin = pwrite;
  assign #(INPUT_SKEW) paddr_pin = paddr;
  assign #(INPUT_SKEW) pwdata_pin = pwdata;

  ete dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rs_valid(rs_valid_pin),
    .rs_row_end(rs_row_end_pin),
    .rs_data(rs_data_pin),
    .rs_ready(rs_ready),
    .slm_valid(slm_valid),
    .slm_data(slm_data),
    .trig_strobe(trig_strobe),
    .trig_phase(trig_phase),
    .enc_valid(enc_valid_pin),
    .enc_count(enc_count_pin),
    .enc_time(enc_time_pin),
    .enc_timebase(enc_timebase),
    .psel(psel_pin),
    .penable(penable_pin),
    .pwrite(pwrite_pin),
    .paddr(paddr_pin),
    .pwdata(pwdata_pin),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq)
  );

  ete_model #(.N_PHASES(N_PHASES), .REV_B(0)) model (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(model_scan_out),
    .rs_valid(rs_valid_pin),
    .rs_row_end(rs_row_end_pin),
    .rs_data(rs_data_pin),
    .rs_ready(model_rs_ready),
    .slm_valid(model_slm_valid),
    .slm_data(model_slm_data),
    .trig_strobe(model_trig_strobe),
    .trig_phase(model_trig_phase),
    .enc_valid(enc_valid_pin),
    .enc_count(enc_count_pin),
    .enc_time(enc_time_pin),
    .enc_timebase(model_enc_timebase),
    .psel(psel_pin),
    .penable(penable_pin),
    .pwrite(pwrite_pin),
    .paddr(paddr_pin),
    .pwdata(pwdata_pin),
    .prdata(model_prdata),
    .pready(model_pready),
    .pslverr(model_pslverr),
    .irq(model_irq)
  );

  // loop bounds are variables because the simulator unrolls constant ones, which with the
  // functions inlined at every call made its build more than a hundred times larger
  int head_count = HEADS;
  int ring_size = RING;
  int row_size = ROW_WORDS;

  // run control
  string test_name = "workload";
  int seed = 1;
  real period_ns = 7.2727;
  realtime clk_half = 3.636;
  longint clk_cycle = 0;
  longint pclk_cycle = 0;
  bit clk_compare_on = 1'b0;
  bit pclk_compare_on = 1'b0;
  bit measure_on = 1'b0;
  bit finished = 1'b0;

  // counters
  longint strobe_count [HEADS];
  longint word_count [HEADS];
  longint transfer_count [HEADS];
  longint rows_checked = 0;
  longint rows_unchecked = 0;
  longint words_checked = 0;
  longint samples_sent = 0;
  longint stale_injected = 0;
  longint apb_count = 0;
  longint apb_errors = 0;
  longint apb_dropped = 0;
  int apb_max_wait = 0;
  int apb_min_wait = 1000;
  int clk_resets = 0;
  int pclk_resets = 0;
  logic [31:0] status_seen = '0;

  // clock and reset history
  realtime rst_fall_time = -1.0e9;
  realtime rst_rise_time = -1.0e9;
  longint rst_rise_cycle = 0;
  realtime apb_start_time = 0.0;

  function automatic void fail(string message);
    $display("[%0t] clk cycle %0d, pclk cycle %0d: %s", $realtime, clk_cycle, pclk_cycle, message);
    $display("BENCH FAIL");
    $fatal(1, "%s", message);
  endfunction

  // xorshift generators, kept apart so that the sources do not disturb the test sequence
  longint unsigned test_rng = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned source_rng = 64'hD1B5_4A32_D192_ED03;

  function automatic int unsigned test_random();
    test_rng ^= test_rng << 13;
    test_rng ^= test_rng >> 7;
    test_rng ^= test_rng << 17;
    return test_rng[47:16];
  endfunction

  function automatic int test_range(int low, int high);
    return low + int'(test_random() % (high - low + 1));
  endfunction

  function automatic int unsigned source_random();
    source_rng ^= source_rng << 13;
    source_rng ^= source_rng >> 7;
    source_rng ^= source_rng << 17;
    return source_rng[47:16];
  endfunction

  // clocks
  // clk half periods are an even number of picoseconds and pclk edges fall on odd ones,
  // so the two clocks never share an edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half = 2.0 * $floor(period_ns * 250.0 + 0.5) / 1000.0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  function automatic real fmod(real value, real modulus);
    return value - modulus * $floor(value / modulus);
  endfunction

  // a time at least 0.2 ns away from every clk and pclk edge
  function automatic realtime clear_of_edges(realtime target);
    realtime result = target;
    for (int i = 0; i < 20; i++) begin
      real clk_phase = fmod(result, clk_half);
      real pclk_phase = fmod(result - PCLK_OFFSET, PCLK_HALF);
      if (clk_phase < 0.2 || clk_phase > clk_half - 0.2 || pclk_phase < 0.2 || pclk_phase > PCLK_HALF - 0.2)
        result += 0.25;
      else
        break;
    end
    return result;
  endfunction

  task automatic wait_until(realtime target);
    realtime safe = clear_of_edges(target);
    if (safe > $realtime)
      #(safe - $realtime);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  // watchdog
  initial begin
    #5ms;
    fail("watchdog: run did not finish");
  end

  // output comparison against the model
  always @(negedge clk) begin
    if (clk_compare_on) begin
      if (rs_ready !== model_rs_ready)
        fail($sformatf("mismatch rs_ready: dut %h model %h", rs_ready, model_rs_ready));
      if (slm_valid !== model_slm_valid)
        fail($sformatf("mismatch slm_valid: dut %h model %h", slm_valid, model_slm_valid));
      for (int h = 0; h < head_count; h++)
        if (slm_data[64*h +: 64] !== model_slm_data[64*h +: 64])
          fail($sformatf("mismatch slm_data head %0d: dut %h model %h", h, slm_data[64*h +: 64], model_slm_data[64*h +: 64]));
      if (trig_strobe !== model_trig_strobe)
        fail($sformatf("mismatch trig_strobe: dut %h model %h", trig_strobe, model_trig_strobe));
      if (trig_phase !== model_trig_phase)
        fail($sformatf("mismatch trig_phase: dut %h model %h", trig_phase, model_trig_phase));
      if (enc_timebase !== model_enc_timebase)
        fail($sformatf("mismatch enc_timebase: dut %h model %h", enc_timebase, model_enc_timebase));
    end
  end

  always @(negedge pclk) begin
    if (pclk_compare_on && {prdata, pready, pslverr, irq} !== {model_prdata, model_pready, model_pslverr, model_irq})
      fail($sformatf("mismatch on APB or irq: dut prdata %h pready %b pslverr %b irq %b, model prdata %h pready %b pslverr %b irq %b",
                     prdata, pready, pslverr, irq, model_prdata, model_pready, model_pslverr, model_irq));
  end

  // APB port rules
  always @(negedge pclk) begin
    if (pclk_compare_on && presetn) begin
      if (pready && !(psel && penable))
        fail("pready high outside an access phase");
      if (pslverr && !pready)
        fail("pslverr high without pready");
      if (prdata != '0 && !(pready && !pslverr && psel && penable && !pwrite))
        fail($sformatf("prdata %h outside the completion of a read", prdata));
      if (pready && pslverr && rst_n && rst_fall_time < apb_start_time - 20.0 && $realtime - rst_rise_time > 600.0)
        fail($sformatf("pslverr on %s of %h without a clk-domain reset near it", pwrite ? "write" : "read", paddr));
    end
  end

  // bench view of the registers
  logic [31:0] ctrl_shadow = '0;
  logic [31:0] gain_shadow = '0;
  logic [31:0] irq_en_shadow = '0;
  logic [31:0] head_reg_shadow [HEADS][8];
  logic [31:0] table_shadow [HEADS][256];
  bit table_known [HEADS][256];

  function automatic logic [31:0] register_mask(logic [12:0] address);
    if (address == A_CTRL) return 32'h0000_00F1;
    if (address == A_TRK_GAIN) return 32'h0000_1F1F;
    if (address == A_IRQ_EN) return 32'h000F_FFFF;
    if (address >= 13'h100 && address < 13'h200)
      case (address[5:0])
        6'h04: return 32'h0000_FFFF;
        6'h08: return 32'hFFFF_FFFF;
        6'h0C: return 32'h0000_FFFF;
        6'h10: return 32'hFFFF_FFFF;
        6'h14: return 32'h0000_000F;
        default: return '0;
      endcase
    return '0;
  endfunction

  function automatic void reset_shadow();
    ctrl_shadow = '0;
    gain_shadow = '0;
    irq_en_shadow = '0;
    for (int h = 0; h < head_count; h++)
      for (int r = 0; r < 8; r++)
        head_reg_shadow[h][r] = '0;
  endfunction

  function automatic void update_shadow(logic [12:0] address, logic [31:0] data);
    logic [12:0] word = {address[12:2], 2'b00};
    logic [31:0] masked = data & register_mask(word);
    if (word == A_CTRL) ctrl_shadow = masked;
    if (word == A_TRK_GAIN) gain_shadow = masked;
    if (word == A_IRQ_EN) irq_en_shadow = masked;
    if (word >= 13'h100 && word < 13'h200 && word[5:0] >= 6'h04 && word[5:0] <= 6'h14)
      head_reg_shadow[word[7:6]][word[5:2]] = masked;
    if (word >= 13'h1000) begin
      table_shadow[word[11:10]][word[9:2]] = data;
      table_known[word[11:10]][word[9:2]] = 1'b1;
    end
  endfunction

  function automatic bit shadow_known(logic [12:0] address, output logic [31:0] value);
    logic [12:0] word = {address[12:2], 2'b00};
    value = '0;
    if (word == A_ID) begin value = ID_VALUE; return 1; end
    if (word == A_CTRL) begin value = ctrl_shadow; return 1; end
    if (word == A_TRK_GAIN) begin value = gain_shadow; return 1; end
    if (word == A_IRQ_EN) begin value = irq_en_shadow; return 1; end
    if (word >= 13'h028 && word < 13'h100) return 1;
    if (word >= 13'h100 && word < 13'h200) begin
      if (word[5:0] == 6'h00 || word[5:0] >= 6'h1C) return 1;
      if (word[5:0] == 6'h18) return 0;
      value = head_reg_shadow[word[7:6]][word[5:2]];
      return 1;
    end
    if (word >= 13'h200 && word < 13'h1000) return 1;
    if (word >= 13'h1000) begin
      value = table_shadow[word[11:10]][word[9:2]];
      return table_known[word[11:10]][word[9:2]];
    end
    return 0;
  endfunction

  // APB requester, one process that owns the bus
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  logic [12:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_result_data = '0;
  bit apb_result_error = 1'b0;
  bit apb_result_dropped = 1'b0;
  int apb_wait_cycles = 0;

  initial forever begin
    wait (apb_request);
    apb_wait_cycles = 0;
    apb_result_data = '0;
    apb_result_error = 1'b0;
    apb_result_dropped = 1'b0;
    apb_start_time = $realtime;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = apb_request_write;
    paddr = apb_request_address;
    pwdata = apb_request_write ? apb_request_data : '0;
    @(posedge pclk);
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        apb_result_dropped = 1'b1;
        break;
      end
      if (pready) begin
        apb_result_data = prdata;
        apb_result_error = pslverr;
        break;
      end
      apb_wait_cycles++;
      if (apb_wait_cycles > APB_BOUND)
        fail($sformatf("no pready within %0d pclk cycles for %s of %h", APB_BOUND,
                       apb_request_write ? "write" : "read", apb_request_address));
    end
    @(posedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    apb_count++;
    if (apb_result_error) apb_errors++;
    if (apb_result_dropped) apb_dropped++;
    if (!apb_result_dropped && !apb_result_error) begin
      if (apb_wait_cycles > apb_max_wait) apb_max_wait = apb_wait_cycles;
      if (apb_wait_cycles < apb_min_wait) apb_min_wait = apb_wait_cycles;
      if (apb_request_write && (apb_request_address >= 13'h1000 || rst_fall_time < apb_start_time))
        update_shadow(apb_request_address, apb_request_data);
      if (!apb_request_write && apb_request_address[12:2] == A_STATUS[12:2])
        status_seen |= apb_result_data;
    end
    apb_request = 1'b0;
  end

  // the caller stands just after a pclk edge, and the setup phase starts in that cycle
  task automatic apb_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit dropped);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = apb_result_data;
    error = apb_result_error;
    dropped = apb_result_dropped;
  endtask

  task automatic apb_write(logic [12:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit dropped;
    @(posedge pclk);
    apb_access(1'b1, address, data, unused, error, dropped);
    if (error || dropped)
      fail($sformatf("write of %h to %h failed (pslverr %b, dropped %b)", data, address, error, dropped));
  endtask

  task automatic apb_read(logic [12:0] address, output logic [31:0] data);
    bit error;
    bit dropped;
    @(posedge pclk);
    apb_access(1'b0, address, '0, data, error, dropped);
    if (error || dropped)
      fail($sformatf("read of %h failed (pslverr %b, dropped %b)", address, error, dropped));
  endtask

  task automatic apb_read_check(logic [12:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    apb_read(address, data);
    if (shadow_known(address, expected) && data !== expected)
      fail($sformatf("read of %h returned %h, expected %h", address, data, expected));
  endtask

  function automatic logic [12:0] head_address(int h, logic [12:0] register);
    return register + 13'(h * 'h40);
  endfunction

  function automatic logic [12:0] table_address(int h, int zone);
    return 13'h1000 + 13'(h * 'h400) + 13'(zone * 4);
  endfunction

  // encoder front end
  longint stage_pos = 64'd1000 <<< 16;
  longint stage_vel = 64'd4 <<< 16;
  longint stage_acc = 0;
  bit frontend_on = 1'b1;
  int sample_interval = 8;
  int sample_delay = 3;
  int sample_phase = 0;
  int inject_age = 0;
  logic [31:0] pending_count [$];
  logic [15:0] pending_time [$];
  longint pending_due [$];

  always @(posedge clk) begin
    if (frontend_on) begin
      if (sample_phase == 0) begin
        if (inject_age != 0) begin
          pending_count.push_back(32'((stage_pos - stage_vel * (inject_age - sample_delay - 1)) >>> 16));
          pending_time.push_back(enc_timebase - 16'(inject_age - sample_delay - 1));
          inject_age = 0;
          stale_injected++;
        end else begin
          pending_count.push_back(32'(stage_pos >>> 16));
          pending_time.push_back(enc_timebase);
        end
        pending_due.push_back(clk_cycle + sample_delay);
      end
      sample_phase = (sample_phase + 1 >= sample_interval) ? 0 : sample_phase + 1;
    end
    stage_pos = stage_pos + stage_vel;
    stage_vel = stage_vel + stage_acc;
    if (pending_due.size() != 0 && pending_due[0] <= clk_cycle + 1) begin
      enc_valid <= 1'b1;
      enc_count <= pending_count.pop_front();
      enc_time <= pending_time.pop_front();
      void'(pending_due.pop_front());
      samples_sent++;
    end else begin
      enc_valid <= 1'b0;
      enc_count <= '0;
      enc_time <= '0;
    end
  end

  // raster sources and the bench copy of each row bank
  bit source_on [HEADS];
  int source_row [HEADS];
  int source_word [HEADS];
  int source_rows [HEADS];
  int source_stall_percent [HEADS];
  int source_pause_row [HEADS];
  int source_pause_word [HEADS];
  int source_pause_cycles [HEADS];
  int row_length [HEADS][64];
  int panel_id [HEADS];
  int head_rows [HEADS];
  int head_zone_shift [HEADS];

  logic [63:0] record_word [HEADS][RING][ROW_WORDS];
  logic [63:0] record_mask [HEADS][RING];
  int record_row [HEADS][RING];
  bit record_complete [HEADS][RING];
  longint record_end [HEADS][RING];
  logic [63:0] bank_word [HEADS][4][ROW_WORDS];
  logic [63:0] bank_known [HEADS][4];
  int bank_row [HEADS][4];
  int last_slot [HEADS][3];
  int last_index [HEADS][3];

  function automatic logic [63:0] pattern(int h, int panel, int row, int index);
    logic [63:0] mix = 64'(h + 1) * 64'h9E37_79B9_7F4A_7C15 ^ 64'(row + 1) * 64'hC2B2_AE3D_27D4_EB4F
                     ^ 64'(index + 1) * 64'h1656_67B1_9E37_79F9 ^ 64'(panel + 1) * 64'h85EB_CA77_C2B2_AE63;
    return {4'(8 + h), 4'(panel), 12'(row), 6'(index), 2'b10, mix[35:0]};
  endfunction

  function automatic int length_of(int h, int row);
    return row < 64 ? row_length[h][row] : ROW_WORDS;
  endfunction

  function automatic void apply_row(int h, int row);
    int entry = row % RING;
    int slot = row % 4;
    if (row < 0 || record_row[h][entry] != row || row >= head_rows[h] || row < bank_row[h][slot])
      return;
    bank_row[h][slot] = row;
    for (int k = 0; k < row_size; k++)
      if (record_mask[h][entry][k]) begin
        bank_word[h][slot][k] = record_word[h][entry][k];
        bank_known[h][slot][k] = 1'b1;
      end
  endfunction

  // words held in the writer at an abort may be dropped, so the last three become unknown
  function automatic void close_panel(int h);
    for (int i = 0; i < ring_size; i++)
      if (record_row[h][i] >= 0) apply_row(h, record_row[h][i]);
    for (int i = 0; i < 3; i++)
      if (last_slot[h][i] >= 0) bank_known[h][last_slot[h][i]][last_index[h][i]] = 1'b0;
    for (int i = 0; i < ring_size; i++) begin
      record_row[h][i] = -1;
      record_mask[h][i] = '0;
      record_complete[h][i] = 1'b0;
    end
    for (int i = 0; i < 3; i++) last_slot[h][i] = -1;
    for (int s = 0; s < 4; s++) bank_row[h][s] = -1;
  endfunction

  int entry_in;
  logic [63:0] word_in;

  always @(posedge clk) begin
    for (int h = 0; h < head_count; h++) begin
      if (rs_valid[h] && rs_ready[h]) begin
        entry_in = source_row[h] % RING;
        word_in = rs_data[64*h +: 64];
        transfer_count[h]++;
        if (source_word[h] == 0) begin
          apply_row(h, source_row[h] - 4);
          record_row[h][entry_in] = source_row[h];
          record_mask[h][entry_in] = '0;
          record_complete[h][entry_in] = 1'b0;
        end
        if (source_word[h] < ROW_WORDS) begin
          record_word[h][entry_in][source_word[h]] = word_in;
          record_mask[h][entry_in][source_word[h]] = 1'b1;
          last_slot[h][2] = last_slot[h][1];
          last_index[h][2] = last_index[h][1];
          last_slot[h][1] = last_slot[h][0];
          last_index[h][1] = last_index[h][0];
          last_slot[h][0] = source_row[h] < head_rows[h] ? source_row[h] % 4 : -1;
          last_index[h][0] = source_word[h];
        end
        if (rs_row_end[h]) begin
          record_complete[h][entry_in] = 1'b1;
          record_end[h][entry_in] = clk_cycle;
          source_row[h]++;
          source_word[h] = 0;
        end else begin
          source_word[h]++;
        end
      end

      if (source_pause_cycles[h] > 0 && source_row[h] == source_pause_row[h] && source_word[h] == source_pause_word[h]) begin
        source_pause_cycles[h]--;
        rs_valid[h] <= 1'b0;
        rs_row_end[h] <= 1'b0;
        rs_data[64*h +: 64] <= '0;
      end else if (source_on[h] && source_row[h] < source_rows[h] && int'(source_random() % 100) >= source_stall_percent[h]) begin
        rs_valid[h] <= 1'b1;
        rs_row_end[h] <= source_word[h] == length_of(h, source_row[h]) - 1;
        rs_data[64*h +: 64] <= pattern(h, panel_id[h], source_row[h], source_word[h]);
      end else begin
        rs_valid[h] <= 1'b0;
        rs_row_end[h] <= 1'b0;
        rs_data[64*h +: 64] <= '0;
      end
    end
  end

  // per-head expectations for the SLM stream, set by each strobe
  bit head_clean [HEADS];
  bit panel_active [HEADS];
  longint last_strobe [HEADS];
  int window_strobes [HEADS];
  bit unused_error;
  logic [31:0] unused_data;
  bit unused_dropped;
  bit head_off [HEADS];
  int head_strobes [HEADS];
  longint expect_strobe [HEADS][RING];
  int expect_length [HEADS][RING];
  bit expect_negative [HEADS][RING];
  logic [63:0] expect_word [HEADS][RING][ROW_WORDS];
  logic [63:0] expect_known [HEADS][RING];
  int expect_next [HEADS];
  int latency_min = 1000;
  int latency_max = -1;
  longint latency_pending [HEADS];
  logic [63:0] latency_word [HEADS];
  int latency_index [HEADS];
  longint first_start [HEADS];
  longint last_start [HEADS];
  int start_count [HEADS];
  longint strobe_cycle_first [HEADS];

  function automatic void drop_expectations(int h);
    for (int i = 0; i < ring_size; i++) expect_length[h][i] = 0;
    latency_pending[h] = -1;
  endfunction

  function automatic logic [PW-1:0] phase_of(int h);
    return trig_phase[PW*h +: PW];
  endfunction

  // expected output words follow from output pixel j = input pixel j - shift
  function automatic void build_expectation(int h, int row, longint strobe);
    int entry = row % RING;
    int slot = row % 4;
    int index = expect_next[h];
    int zone = (row >> head_zone_shift[h]) % 256;
    logic [31:0] table_entry = table_shadow[h][zone];
    int shift = int'($signed(table_entry[27:16]));
    logic [4095:0] bits;
    logic [4095:0] known;
    bit checkable;
    checkable = record_row[h][entry] == row && record_complete[h][entry] && record_end[h][entry] + 6 <= strobe
                && table_known[h][zone];
    expect_next[h] = (index + 1) % RING;
    expect_strobe[h][index] = strobe;
    expect_length[h][index] = ROW_WORDS;
    expect_negative[h][index] = shift < 0;
    expect_known[h][index] = '0;
    if (!checkable) begin
      rows_unchecked++;
      return;
    end
    apply_row(h, row - 4);
    apply_row(h, row);
    for (int k = 0; k < row_size; k++) begin
      bits[64*k +: 64] = bank_word[h][slot][k];
      known[64*k +: 64] = bank_known[h][slot][k] ? '1 : '0;
    end
    if (shift >= 0) begin
      bits = bits << shift;
      known = ~((~known) << shift);
    end else begin
      bits = bits >> (-shift);
      known = ~((~known) >> (-shift));
    end
    for (int k = 0; k < row_size; k++) begin
      expect_word[h][index][k] = bits[64*k +: 64];
      expect_known[h][index][k] = &known[64*k +: 64];
    end
    rows_checked++;
    if (measure_on)
      for (int k = 0; k < row_size; k++)
        if (expect_known[h][index][k] && expect_word[h][index][k] != '0) begin
          latency_pending[h] = strobe;
          latency_index[h] = k;
          latency_word[h] = expect_word[h][index][k];
          break;
        end
  endfunction

  // a later strobe cuts the previous row, and a negative shift also loses its last word
  function automatic void cut_previous(int h, longint strobe);
    for (int i = 0; i < ring_size; i++)
      if (expect_length[h][i] > strobe - expect_strobe[h][i] && expect_strobe[h][i] < strobe) begin
        expect_length[h][i] = int'(strobe - expect_strobe[h][i]);
        if (expect_negative[h][i])
          expect_known[h][i][expect_length[h][i] - 1] = 1'b0;
      end
  endfunction

  // clk-side port rules
  logic [15:0] previous_timebase = '0;
  bit previous_timebase_valid = 1'b0;
  realtime previous_check_time = 0.0;

  logic [63:0] data_out;
  bit covered;
  longint word_index;
  int latency;

  always @(negedge clk) begin
    if (clk_compare_on) begin
      if (!rst_n) begin
        if (rs_ready != '0 || slm_valid != '0 || trig_strobe != '0 || enc_timebase != '0)
          fail("clk outputs not cleared while rst_n is low");
        previous_timebase_valid = 1'b0;
      end else if (rst_fall_time > previous_check_time) begin
        previous_timebase_valid = 1'b0;
      end else begin
        if (previous_timebase_valid && enc_timebase != previous_timebase + 16'd1
            && !(enc_timebase == 0 && previous_timebase == 0 && clk_cycle - rst_rise_cycle <= 4))
          fail($sformatf("enc_timebase went from %h to %h", previous_timebase, enc_timebase));
        previous_timebase = enc_timebase;
        previous_timebase_valid = 1'b1;
      end
      previous_check_time = $realtime;

      for (int h = 0; h < head_count; h++) begin
        data_out = slm_data[64*h +: 64];
        covered = 1'b0;
        if (slm_valid[h]) word_count[h]++;
        if (!slm_valid[h] && data_out != '0)
          fail($sformatf("head %0d slm_data %h while slm_valid is low", h, data_out));
        if (!trig_strobe[h] && phase_of(h) != '0)
          fail($sformatf("head %0d trig_phase %0d without a strobe", h, phase_of(h)));
        if (head_off[h] && (rs_ready[h] || slm_valid[h] || trig_strobe[h]))
          fail($sformatf("head %0d is disabled or in reset but drives rs_ready %b slm_valid %b trig_strobe %b",
                         h, rs_ready[h], slm_valid[h], trig_strobe[h]));

        if (trig_strobe[h]) begin
          strobe_count[h]++;
          last_strobe[h] = clk_cycle;
          window_strobes[h]++;
          if (head_clean[h]) begin
            if (head_strobes[h] == 0) strobe_cycle_first[h] = clk_cycle;
            cut_previous(h, clk_cycle);
            build_expectation(h, head_strobes[h], clk_cycle);
            head_strobes[h]++;
          end
        end

        for (int i = 0; i < ring_size; i++) begin
          word_index = clk_cycle - expect_strobe[h][i] - STROBE_TO_WORD;
          if (head_clean[h] && expect_length[h][i] > 0 && word_index >= 0 && word_index < expect_length[h][i]) begin
            covered = 1'b1;
            if (!slm_valid[h])
              fail($sformatf("head %0d: word %0d of the row with strobe in cycle %0d is missing", h, word_index, expect_strobe[h][i]));
            if (expect_known[h][i][word_index]) begin
              words_checked++;
              if (data_out != expect_word[h][i][word_index])
                fail($sformatf("head %0d: word %0d of the row with strobe in cycle %0d is %h, expected %h",
                               h, word_index, expect_strobe[h][i], data_out, expect_word[h][i][word_index]));
            end
          end
        end
        if (head_clean[h] && !covered && slm_valid[h])
          fail($sformatf("head %0d sends a word that no strobe announced", h));

        if (latency_pending[h] >= 0) begin
          if (slm_valid[h] && data_out == latency_word[h]) begin
            latency = int'(clk_cycle - latency_pending[h]) - latency_index[h];
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (start_count[h] == 0) first_start[h] = clk_cycle - latency_index[h];
            last_start[h] = clk_cycle - latency_index[h];
            start_count[h]++;
            latency_pending[h] = -1;
          end else if (clk_cycle - latency_pending[h] - latency_index[h] > 15) begin
            fail($sformatf("head %0d: first word of the row with strobe in cycle %0d not seen", h, latency_pending[h]));
          end
        end
      end
    end
  end

  // clk-domain reset seen by the bench
  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    if (clk_compare_on) begin
      clk_resets++;
      for (int h = 0; h < head_count; h++) begin
        source_on[h] = 1'b0;
        head_clean[h] = 1'b0;
        panel_active[h] = 1'b0;
        head_off[h] = 1'b1;
        drop_expectations(h);
        close_panel(h);
      end
      reset_shadow();
    end
  end

  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
    rst_rise_cycle = clk_cycle;
  end

  always @(negedge presetn) begin
    if (pclk_compare_on) pclk_resets++;
  end

  // resets
  task automatic assert_rst(realtime width);
    wait_until($realtime);
    rst_n = 1'b0;
    wait_until($realtime + width);
    rst_n = 1'b1;
  endtask

  task automatic assert_presetn(realtime width);
    wait_until($realtime);
    presetn = 1'b0;
    wait_until($realtime + width);
    presetn = 1'b1;
  endtask

  task automatic power_up();
    for (int h = 0; h < head_count; h++) begin
      strobe_count[h] = 0;
      word_count[h] = 0;
      transfer_count[h] = 0;
      source_on[h] = 1'b0;
      source_row[h] = 0;
      source_word[h] = 0;
      source_rows[h] = 0;
      source_stall_percent[h] = 0;
      source_pause_cycles[h] = 0;
      source_pause_row[h] = 0;
      source_pause_word[h] = 0;
      panel_id[h] = 0;
      head_rows[h] = 0;
      head_zone_shift[h] = 0;
      head_clean[h] = 1'b0;
      panel_active[h] = 1'b0;
      last_strobe[h] = 0;
      window_strobes[h] = 0;
      head_off[h] = 1'b1;
      head_strobes[h] = 0;
      expect_next[h] = 0;
      latency_pending[h] = -1;
      start_count[h] = 0;
      first_start[h] = 0;
      last_start[h] = 0;
      strobe_cycle_first[h] = 0;
      for (int r = 0; r < 64; r++) row_length[h][r] = ROW_WORDS;
      for (int i = 0; i < ring_size; i++) begin
        record_row[h][i] = -1;
        record_mask[h][i] = '0;
        record_complete[h][i] = 1'b0;
        record_end[h][i] = 0;
        expect_length[h][i] = 0;
        expect_strobe[h][i] = 0;
      end
      for (int s = 0; s < 4; s++) begin
        bank_known[h][s] = '0;
        bank_row[h][s] = -1;
      end
      for (int i = 0; i < 3; i++) last_slot[h][i] = -1;
      for (int z = 0; z < 256; z++) begin
        table_shadow[h][z] = '0;
        table_known[h][z] = 1'b0;
      end
    end
    reset_shadow();

    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    pclk_cycles(6);
    wait_until($realtime + 1.3);
    presetn = 1'b1;
    clk_cycles(7);
    wait_until($realtime + 1.7);
    rst_n = 1'b1;
    clk_compare_on = 1'b1;
    pclk_compare_on = 1'b1;
    pclk_cycles(30);
    check_id();
  endtask

  task automatic check_id();
    logic [31:0] id;
    apb_read(A_ID, id);
    if (id[31:16] != 16'hE7E0 || id[15:8] != 8'h00)
      fail($sformatf("ID reads %h, expected E7E0 and revision 0", id));
    if (id[7:0] != 8'(N_PHASES))
      fail($sformatf("ID gives N_PHASES %0d but the bench is built for %0d", id[7:0], N_PHASES));
  endtask

  // configuration helpers
  task automatic set_ctrl(bit track, logic [3:0] heads);
    logic [3:0] turning_off = ctrl_shadow[7:4] & ~heads;
    logic [3:0] turning_on = heads & ~ctrl_shadow[7:4];
    for (int h = 0; h < head_count; h++)
      if (turning_off[h]) begin
        source_on[h] = 1'b0;
        head_clean[h] = 1'b0;
        drop_expectations(h);
      end
    for (int h = 0; h < head_count; h++)
      if (turning_on[h]) head_off[h] = 1'b0;
    apb_write(A_CTRL, {24'h0, heads, 3'b000, track});
    for (int h = 0; h < head_count; h++)
      if (turning_off[h]) begin
        head_off[h] = 1'b1;
        panel_active[h] = 1'b0;
        close_panel(h);
      end
  endtask

  task automatic set_gains(int gain_p, int gain_v);
    apb_write(A_TRK_GAIN, {19'h0, 5'(gain_v), 3'h0, 5'(gain_p)});
  endtask

  task automatic write_table(int h, int zone, int offset, int shift);
    apb_write(table_address(h, zone), {4'(zone), 12'(shift), 16'(offset)});
  endtask

  function automatic longint stage_count();
    return stage_pos >>> 16;
  endfunction

  // a start position lead cycles ahead of the stage, placed between two phase positions
  function automatic longint start_ahead(int lead, int phase);
    longint step = stage_vel / N_PHASES;
    return stage_pos + stage_vel * lead + step * phase - step / 2;
  endfunction

  // A larger ROWS wakes a finished panel that is still active, so on such a head ROWS is
  // written after the start. A quiet head is checked from the start write on, because its
  // first strobe can come before that write completes. The source waits for the completion,
  // since the old panel may still take words until the abort.
  task automatic start_panel(int h, int rows, longint start, longint pitch, int zone_shift, bit source = 1'b1);
    bit quiet = !panel_active[h] || (head_clean[h] && head_strobes[h] >= head_rows[h] && clk_cycle - last_strobe[h] > 80);
    source_on[h] = 1'b0;
    if (!quiet) begin
      head_clean[h] = 1'b0;
      drop_expectations(h);
    end
    if (!panel_active[h]) apb_write(head_address(h, A_ROWS), 32'(rows));
    apb_write(head_address(h, A_START), start[47:16]);
    apb_write(head_address(h, A_START_FRAC), {16'h0, start[15:0]});
    apb_write(head_address(h, A_PITCH), pitch[31:0]);
    apb_write(head_address(h, A_ZONE_SHIFT), 32'(zone_shift));
    @(posedge pclk);
    close_panel(h);
    drop_expectations(h);
    panel_id[h]++;
    head_rows[h] = rows;
    head_zone_shift[h] = zone_shift;
    head_strobes[h] = 0;
    source_row[h] = 0;
    source_word[h] = 0;
    source_rows[h] = rows;
    head_clean[h] = quiet && ctrl_shadow[4 + h];
    window_strobes[h] = 0;
    apb_access(1'b1, head_address(h, A_HEAD_CMD), 32'h1, unused_data, unused_error, unused_dropped);
    if (unused_error || unused_dropped) fail("panel start failed");
    source_on[h] = source && ctrl_shadow[4 + h];
    if (!quiet && window_strobes[h] == 0) head_clean[h] = ctrl_shadow[4 + h];
    if (panel_active[h]) apb_write(head_address(h, A_ROWS), 32'(rows));
    panel_active[h] = ctrl_shadow[4 + h];
  endtask

  task automatic wait_strobes(int h, int count, int limit_cycles);
    int waited = 0;
    while (head_strobes[h] < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles)
        fail($sformatf("head %0d gave %0d of %0d strobes within %0d cycles", h, head_strobes[h], count, limit_cycles));
    end
  endtask

  task automatic wait_panels(logic [3:0] heads, int limit_cycles);
    for (int h = 0; h < head_count; h++)
      if (heads[h]) wait_strobes(h, head_rows[h], limit_cycles);
    clk_cycles(80);
  endtask

  task automatic clear_status();
    logic [31:0] status;
    apb_read(A_STATUS, status);
    apb_write(A_STATUS, status);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(A_STATUS, status);
  endtask

  // the stage position and the tracker agree within a few cycles of travel
  task automatic check_tracking(int tolerance_counts);
    logic [31:0] position;
    logic [31:0] stage_start = 32'(stage_count());
    longint difference;
    longint travel;
    apb_read(A_TRK_POS, position);
    difference = longint'($signed(position - stage_start));
    travel = longint'($signed(32'(stage_count()) - stage_start));
    if (difference > (travel > 0 ? travel : 0) + tolerance_counts || difference < (travel < 0 ? travel : 0) - tolerance_counts)
      fail($sformatf("tracker position %h is %0d counts from the stage at %h", position, difference, stage_start));
  endtask

  task automatic bring_up(logic [3:0] heads);
    set_gains(1, 9);
    set_ctrl(1'b1, heads);
    clk_cycles(1500);
    check_tracking(16);
  endtask

  task automatic check_first_strobe(int h, longint expected, int tolerance);
    if (strobe_cycle_first[h] < expected - tolerance || strobe_cycle_first[h] > expected + tolerance)
      fail($sformatf("head %0d first strobe in cycle %0d, expected near %0d", h, strobe_cycle_first[h], expected));
  endtask

  // every slot of the given heads holds a written row before any read could reach it
  task automatic prefill(logic [3:0] heads);
    longint pitch = stage_vel * 64;
    for (int h = 0; h < head_count; h++)
      if (heads[h]) begin
        write_table(h, 0, 0, 0);
        start_panel(h, 4, start_ahead(300, 3), pitch, 8);
      end
    wait_panels(heads, 1500);
  endtask

  function automatic void require(bit condition, string what);
    if (!condition) fail($sformatf("run exercised too little: %s", what));
  endfunction

  task automatic print_summary();
    $display("strobes %0d %0d %0d %0d, slm words %0d %0d %0d %0d, raster words %0d %0d %0d %0d",
             strobe_count[0], strobe_count[1], strobe_count[2], strobe_count[3],
             word_count[0], word_count[1], word_count[2], word_count[3],
             transfer_count[0], transfer_count[1], transfer_count[2], transfer_count[3]);
    $display("rows checked %0d, unchecked %0d, words checked %0d, encoder samples %0d, stale injected %0d",
             rows_checked, rows_unchecked, words_checked, samples_sent, stale_injected);
    $display("apb accesses %0d, pslverr %0d, dropped %0d, wait %0d to %0d pclk cycles, status bits seen %h",
             apb_count, apb_errors, apb_dropped, apb_min_wait, apb_max_wait, status_seen);
    $display("clk resets %0d, pclk resets %0d, %0d clk cycles", clk_resets, pclk_resets, clk_cycle);
  endtask

  function automatic longint total_strobes();
    return strobe_count[0] + strobe_count[1] + strobe_count[2] + strobe_count[3];
  endfunction

  // workload
  task automatic run_workload();
    int shifts [10] = '{0, 5, -1, 64, -3, 100, -130, 1, -2, 7};
    longint pitch = stage_vel * 64;
    int rows = 160;
    int zone_shift = 4;
    logic [31:0] status;
    real interval;
    real slowest = 0.0;

    bring_up(4'hF);
    for (int h = 0; h < head_count; h++)
      for (int z = 0; z < 10; z++)
        write_table(h, z, 0, shifts[(z + 3 * h) % 10]);
    clear_status();

    measure_on = 1'b1;
    for (int h = 0; h < head_count; h++)
      start_panel(h, rows, start_ahead(420 - 20 * h, 1 + 2 * h), pitch, zone_shift);
    wait_panels(4'hF, rows * 64 + 2000);
    measure_on = 1'b0;

    read_status(status);
    if (status[S_DONE +: 4] != 4'hF || status[S_OVERRUN +: 4] != 0 || status[S_ROW_LENGTH +: 4] != 0)
      fail($sformatf("STATUS %h after the workload, expected done on every head and no overrun or row-length flag", status));

    for (int h = 0; h < head_count; h++) begin
      if (start_count[h] < rows) fail($sformatf("head %0d: %0d row starts measured of %0d", h, start_count[h], rows));
      interval = real'(last_start[h] - first_start[h]) / real'(start_count[h] - 1);
      $display("head %0d: %0d rows, mean %0.2f cycles between row starts", h, start_count[h], interval);
      if (interval > slowest) slowest = interval;
    end
    $display("FIGURE row_interval_cycles %0.2f", slowest);
    $display("FIGURE trigger_latency_cycles %0d", latency_max);
    $display("FIGURE trigger_latency_spread_cycles %0d", latency_max - latency_min);
    if (latency_min != STROBE_TO_WORD || latency_max != STROBE_TO_WORD)
      fail($sformatf("strobe to first word %0d to %0d cycles, expected %0d", latency_min, latency_max, STROBE_TO_WORD));
    require(rows_checked >= 4 * rows, "rows checked");
  endtask

  // clk-domain reset alone
  task automatic traffic_on_all_heads(int rows);
    longint pitch = stage_vel * 64;
    for (int h = 0; h < head_count; h++) begin
      write_table(h, 0, 0, 4 * h - 3);
      start_panel(h, rows, start_ahead(200, h + 1), pitch, 8);
    end
  endtask

  task automatic recover_clk_domain();
    pclk_cycles(16);
  endtask

  // rst_n falls offset ns after the edge that starts the access, which may be negative,
  // and a write refused with pslverr must leave the table entry as it was
  task automatic table_write_under_reset(int h, int zone, logic [31:0] value, realtime offset, realtime width, output bit error);
    logic [31:0] old_value = table_shadow[h][zone];
    logic [31:0] unused;
    logic [31:0] after;
    realtime access_edge;
    bit dropped;
    @(posedge pclk);
    access_edge = $realtime + 2.0 * PCLK_HALF;
    fork
      begin
        @(posedge pclk);
        apb_access(1'b1, table_address(h, zone), value, unused, error, dropped);
      end
      begin
        wait_until(access_edge + offset);
        assert_rst(width);
      end
    join
    recover_clk_domain();
    apb_read(table_address(h, zone), after);
    if (error && after != old_value)
      fail($sformatf("refused write of %h to table %0d entry %0d was made (reads %h)", value, h, zone, after));
    if (!error && after != value)
      fail($sformatf("completed write of %h to table %0d entry %0d reads %h", value, h, zone, after));
  endtask

  task automatic read_under_reset(logic [12:0] address, logic [31:0] expected, realtime offset, realtime width);
    logic [31:0] data;
    realtime access_edge;
    bit error;
    bit dropped;
    @(posedge pclk);
    access_edge = $realtime + 2.0 * PCLK_HALF;
    fork
      begin
        @(posedge pclk);
        apb_access(1'b0, address, '0, data, error, dropped);
      end
      begin
        wait_until(access_edge + offset);
        assert_rst(width);
      end
    join
    if (!error && data != expected)
      fail($sformatf("read of %h finishing around an rst_n pulse returned %h without pslverr, expected %h", address, data, expected));
    recover_clk_domain();
  endtask

  task automatic run_reset_clk();
    logic [31:0] unused;
    logic [31:0] data;
    logic [12:0] tracker [3] = '{A_TRK_POS, A_TRK_POS_FRAC, A_TRK_STEP};
    longint start;
    bit strobe_reset = 1'b0;
    bit error;
    bit dropped;
    int refused = 0;

    bring_up(4'hF);
    prefill(4'hF);
    traffic_on_all_heads(200);
    wait_strobes(0, 3, 1000);
    wait_strobes(3, 3, 1000);

    // mid write, with raster, SLM and encoder traffic running
    @(posedge pclk);
    fork
      apb_access(1'b1, A_IRQ_EN, 32'h000F_FFFF, unused, error, dropped);
      begin
        pclk_cycles(2);
        wait_until($realtime + 3.0);
        assert_rst(40.0);
      end
    join
    $display("write of IRQ_EN across rst_n: pslverr %b", error);
    recover_clk_domain();
    apb_read_check(A_IRQ_EN);
    apb_read_check(A_CTRL);
    if (rs_ready != 0 || slm_valid != 0 || trig_strobe != 0) fail("heads still active after rst_n");

    // mid read, after restarting traffic
    bring_up(4'hF);
    traffic_on_all_heads(200);
    wait_strobes(2, 2, 1000);
    read_under_reset(A_ID, ID_VALUE, 45.0, 30.0);

    // an access and an encoder sample in the first cycle after rst_n ends
    sample_interval = 1;
    for (int i = 0; i < 8; i++) begin
      wait_until($realtime + 0.5);
      rst_n = 1'b0;
      clk_cycles(3);
      wait_until($realtime + 1.1 + 0.9 * i);
      rst_n = 1'b1;
      @(posedge pclk);
      apb_access(1'b1, A_TRK_GAIN, 32'h0000_0901, unused, error, dropped);
      recover_clk_domain();
      apb_read_check(A_TRK_GAIN);
      apb_read_check(A_ID);
    end
    sample_interval = 8;

    // rst_n pulses shorter than one pclk period while a write starts
    for (int z = 0; z < 8; z++) write_table(2, z, z, 0);
    for (int i = 0; i < 40; i++) begin
      table_write_under_reset(2, i % 8, 32'hA500_0000 + 32'(i), -6.0 + 0.9 * i, 1.5 + 0.45 * i, error);
      if (error) refused++;
    end
    $display("short rst_n pulses: 40 writes, %0d refused", refused);
    require(refused > 0, "writes refused after short pulses");

    // sweep the rst_n assertion across the bridge handshake
    for (int z = 0; z < 16; z++) write_table(3, z, z, 0);
    refused = 0;
    for (int i = 0; i < 48; i++) begin
      realtime offset = 1.3 + 3.7 * i;
      table_write_under_reset(3, i % 16, 32'h5A00_0000 + 32'(i), offset, 25.0, error);
      if (error) refused++;
      if (i % 2 == 0)
        read_under_reset(A_ID, ID_VALUE, offset, 25.0);
      else
        read_under_reset(table_address(3, (i - 1) % 16), table_shadow[3][(i - 1) % 16], offset, 25.0);
    end
    $display("rst_n sweep: 48 writes, %0d refused", refused);

    // traffic resumes after the last reset
    bring_up(4'hF);
    traffic_on_all_heads(12);
    wait_panels(4'hF, 2000);

    // rst_n in a cycle in which every head strobes with a nonzero phase
    start = start_ahead(700, 1);
    for (int h = 0; h < head_count; h++)
      start_panel(h, 8, start + stage_vel / N_PHASES * (h % 3), stage_vel * 64, 8);
    for (int i = 0; i < 1200 && !strobe_reset; i++) begin
      @(posedge clk);
      wait_until($realtime + 0.3);
      if (trig_strobe == 4'hF && phase_of(0) != 0 && phase_of(1) != 0 && phase_of(2) != 0 && phase_of(3) != 0) begin
        $display("rst_n with trig_phase %h on every strobe", trig_phase);
        assert_rst(20.0);
        strobe_reset = 1'b1;
      end
    end
    require(strobe_reset, "rst_n during strobes with nonzero phases");
    recover_clk_domain();

    // rst_n pulse between two clk edges in test mode, so that no edge sees the domain in reset,
    // and the tracker state must still read 0 because the reset turns tracking off
    bring_up(4'h0);
    wait_until($realtime + 0.3);
    test_mode = 1'b1;
    @(posedge clk);
    wait_until($realtime + 0.5);
    rst_n = 1'b0;
    wait_until($realtime + 1.0);
    rst_n = 1'b1;
    clk_cycles(4);
    pclk_cycles(4);
    wait_until($realtime + 0.3);
    test_mode = 1'b0;
    foreach (tracker[i]) begin
      apb_read(tracker[i], data);
      if (data != 0) fail($sformatf("tracker register %h reads %h after rst_n in test mode", tracker[i], data));
    end
    require(apb_errors > 0, "pslverr responses");
    require(apb_errors < apb_count / 2, "completed accesses");
    require(clk_resets >= 100, "rst_n pulses");
  endtask

  // pclk-domain reset alone
  task automatic run_reset_pclk();
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    bit dropped;
    int dropped_writes = 0;

    bring_up(4'hF);
    for (int z = 16; z < 48; z++) write_table(0, z, 100 + z, 0);
    traffic_on_all_heads(400);
    wait_strobes(1, 2, 1000);

    // irq stays high across every presetn pulse, so its synchronizer restarts from reset
    inject_age = 50000;
    clk_cycles(40);
    apb_write(A_IRQ_EN, 32'h0000_0011);
    pclk_cycles(8);
    if (!irq) fail("irq low with stale and its enable set");

    for (int i = 0; i < 52; i++) begin
      realtime offset = 1.3 + 3.7 * i;
      int zone = 16 + i % 32;
      logic [31:0] old_value = table_shadow[0][zone];
      logic [31:0] value = 32'hC300_0000 + 32'(i);

      // presetn in the middle of a write
      @(posedge pclk);
      fork
        apb_access(1'b1, table_address(0, zone), value, unused, error, dropped);
        begin
          wait_until($realtime + offset);
          assert_presetn(25.05);
        end
      join
      if (dropped) dropped_writes++;

      // an access in the first pclk cycle after presetn ends
      wait (presetn);
      @(posedge pclk);
      @(posedge pclk);
      apb_access(1'b1, table_address(0, 16 + (zone - 15) % 32), 32'h3C00_0000 + 32'(i), unused, error, dropped);
      if (error || dropped) fail("first access after presetn failed");
      apb_read(table_address(0, zone), data);
      if (data != old_value && data != value)
        fail($sformatf("table entry %0d reads %h after presetn during its write, expected %h or %h", zone, data, old_value, value));
      table_shadow[0][zone] = data;
      apb_read_check(table_address(0, 16 + (zone - 17 + 32) % 32));
      apb_read_check(A_CTRL);
      apb_read_check(A_IRQ_EN);
      apb_read_check(A_TRK_GAIN);

      // presetn in the middle of a read, then a read of another register
      @(posedge pclk);
      fork
        apb_access(1'b0, A_ID, '0, data, error, dropped);
        begin
          wait_until($realtime + offset);
          assert_presetn(25.05);
        end
      join
      if (!dropped && !error && data != ID_VALUE)
        fail($sformatf("read of ID across presetn returned %h", data));
      wait (presetn);
      @(posedge pclk);
      @(posedge pclk);
      apb_access(1'b0, A_TRK_GAIN, '0, data, error, dropped);
      if (error || dropped || data != gain_shadow)
        fail($sformatf("first read after presetn returned %h (pslverr %b), expected TRK_GAIN %h", data, error, gain_shadow));
    end
    $display("presetn during writes: %0d of 52 dropped by the requester", dropped_writes);
    if (!irq) fail("irq low after the presetn pulses");
    for (int h = 0; h < head_count; h++)
      if (!head_clean[h]) fail($sformatf("head %0d lost its panel during pclk resets", h));
    require(pclk_resets >= 104, "presetn pulses");
    require(dropped_writes > 0 && dropped_writes < 52, "writes both cut and finished");
    require(total_strobes() > 40, "strobes during pclk resets");
  endtask

  // head disable
  task automatic run_disable();
    longint pitch = stage_vel * 64;
    logic [31:0] data;
    longint expected;
    longint start;

    bring_up(4'hF);
    prefill(4'hF);
    traffic_on_all_heads(100);
    wait_strobes(2, 3, 1000);
    clk_cycles(20);
    if (!slm_valid[2]) fail("head 2 is not sending when it is disabled");
    set_ctrl(1'b1, 4'b1011);
    clk_cycles(20);

    // start on a disabled head does nothing
    apb_write(head_address(2, A_HEAD_CMD), 32'h1);
    apb_read(head_address(2, A_HEAD_STATUS), data);
    if (data[17:16] != 0) fail($sformatf("disabled head 2 shows HEAD_STATUS %h after a start", data));

    // load and read back the disabled head's table while the stage moves on
    for (int z = 0; z < 16; z++) write_table(2, z, 37 * z - 200, (z % 2) ? -z : z);
    for (int z = 0; z < 16; z++) apb_read_check(table_address(2, z));
    clk_cycles(2000);

    set_ctrl(1'b1, 4'b1111);
    start = start_ahead(300, 2);
    expected = clk_cycle + 300 + 4;
    start_panel(2, 16, start, pitch, 0);
    wait_strobes(2, 16, 1500);
    $display("head 2 first strobe after enable in cycle %0d, predicted %0d", strobe_cycle_first[2], expected);
    check_first_strobe(2, expected, 4);

    // disable in the middle of a row on two heads at once
    wait_strobes(0, 20, 2000);
    clk_cycles(30);
    set_ctrl(1'b1, 4'b0101);
    clk_cycles(200);
    set_ctrl(1'b1, 4'b1111);
    start_panel(1, 8, start_ahead(250, 5), pitch, 8);
    start_panel(3, 8, start_ahead(250, 6), pitch, 8);
    wait_panels(4'b1010, 1500);
    require(strobe_count[2] >= 19, "head 2 strobes");
  endtask

  // a hit before its row is complete
  task automatic run_early_hit();
    longint pitch = stage_vel * 96;
    logic [31:0] data;

    bring_up(4'hF);
    prefill(4'hF);
    for (int h = 0; h < head_count; h++) write_table(h, 0, 0, h == 2 ? -9 : 3);
    clear_status();

    // head 1 stalls inside row 3, head 0 fires row 0 right after the start
    source_pause_row[1] = 3;
    source_pause_word[1] = 40;
    source_pause_cycles[1] = 250;
    start_panel(1, 12, start_ahead(250, 4), pitch, 8);
    start_panel(0, 6, start_ahead(40, 2), pitch, 8);
    source_stall_percent[2] = 60;
    start_panel(2, 8, start_ahead(200, 1), stage_vel * 64, 8);
    wait_strobes(1, 4, 1200);
    apb_read(A_SLOT_STATUS, data);
    $display("SLOT_STATUS %h while head 1 row 3 is incomplete", data);
    wait_panels(4'b0111, 2500);
    read_status(data);
    if (data[S_UNDERRUN +: 4] != 0) fail($sformatf("underrun bits set in the base revision, STATUS %h", data));
    if (data[S_DONE +: 3] != 3'b111) fail($sformatf("STATUS %h, expected done on heads 0 to 2", data));
    require(strobe_count[1] >= 16 && rows_unchecked >= 2, "early hits that fired");
  endtask

  // encoder time base
  task automatic run_timebase();
    longint pitch;
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    bit dropped;

    bring_up(4'h1);
    clear_status();

    // samples on consecutive cycles
    set_gains(4, 12);
    sample_interval = 1;
    clk_cycles(1500);
    check_tracking(16);
    read_status(status);
    if (status[S_STALE]) fail("stale flag set by fresh samples");

    // injected ages around 2^15
    sample_interval = 8;
    set_gains(1, 9);
    for (int i = 0; i < 4; i++) begin
      int ages [4] = '{32768, 40000, 65535, 32767};
      clk_cycles(300);
      clear_status();
      inject_age = ages[i];
      clk_cycles(40);
      read_status(status);
      $display("sample of age %0d: stale %b", ages[i], status[S_STALE]);
      if (status[S_STALE] != (ages[i] >= 32768)) fail($sformatf("stale flag %b for age %0d", status[S_STALE], ages[i]));
    end
    clk_cycles(1500);

    // clk-only reset while samples are in flight, with a long delivery delay and weak gains,
    // since about twenty samples are in flight at once
    set_gains(6, 14);
    sample_delay = 150;
    clk_cycles(400);
    @(posedge pclk);
    fork
      apb_access(1'b0, A_TIMEBASE, '0, unused, error, dropped);
      assert_rst(60.0);
    join
    recover_clk_domain();
    set_gains(6, 14);
    set_ctrl(1'b1, 4'h1);
    clk_cycles(200);
    read_status(status);
    $display("samples latched before rst_n and delivered after: stale %b", status[S_STALE]);
    if (!status[S_STALE]) fail("samples stamped before rst_n were not flagged stale");
    sample_delay = 3;
    set_gains(1, 9);
    clear_status();
    clk_cycles(2000);
    check_tracking(16);

    // position wrap past 2^32 counts under a panel
    stage_pos = (64'h1_0000_0000 - 64'd2400) <<< 16;
    clk_cycles(1500);
    check_tracking(16);
    pitch = stage_vel * 64;
    write_table(0, 0, 0, 0);
    start_panel(0, 12, start_ahead(300, 3), pitch, 8);
    wait_panels(4'h1, 1500);
    $display("stage at %h after the wrap", 32'(stage_count()));

    // acceleration, then negative velocity
    stage_acc = 64'd2;
    clk_cycles(1000);
    stage_acc = 0;
    check_tracking(24);
    stage_vel = -(64'd4 <<< 16);
    clk_cycles(1500);
    check_tracking(16);
    start_panel(0, 6, start_ahead(400, 0), stage_vel * 64, 8);
    wait_strobes(0, 6, 600);
    clk_cycles(100);
    require(stale_injected == 4 && samples_sent > 1000, "encoder samples");
    require(status_seen[S_STALE], "stale flags");
  endtask

  // fires 64 and 63 cycles apart
  task automatic run_overrun();
    logic [31:0] status;
    longint pitch = stage_vel * 64;

    bring_up(4'hF);
    prefill(4'hF);
    for (int h = 0; h < head_count; h++) write_table(h, 0, 0, h == 1 ? -7 : 2 * h);
    for (int z = 0; z < 16; z++) write_table(2, z, (z % 2) ? -1024 : 0, z % 3 - 1);
    clear_status();

    start_panel(0, 10, start_ahead(240, 1), pitch, 8);
    start_panel(1, 10, start_ahead(230, 2), stage_vel * 63, 8);
    start_panel(2, 12, start_ahead(220, 3), pitch, 0);
    start_panel(3, 12, start_ahead(210, 4), stage_vel * 20, 8);
    wait_panels(4'hF, 2000);
    read_status(status);
    $display("overrun flags %b", status[S_OVERRUN +: 4]);
    if (status[S_OVERRUN +: 4] != 4'b1110)
      fail($sformatf("overrun flags %b, expected 1110 (64, 63, alternating and 20 cycles apart)", status[S_OVERRUN +: 4]));
    clear_status();

    start_panel(0, 6, start_ahead(240, 6), stage_vel * 3, 8);
    wait_panels(4'h1, 1200);
    read_status(status);
    if (!status[S_OVERRUN]) fail("fires 3 cycles apart did not set overrun");
    require(rows_checked > 30, "checked rows");
  endtask

  // shifts back to back
  task automatic run_shifts();
    int fixed [4][8] = '{'{5, -1, 64, -2048, 5, -1, 64, -2048},
                         '{0, -1, 0, 1, -64, 63, -65, 2047},
                         '{-2048, 2047, 0, -2048, 128, -129, 1, -1},
                         '{0, 0, 0, 0, 0, 0, 0, 0}};
    longint pitch = stage_vel * 64;
    int rows = 24;

    bring_up(4'hF);
    for (int h = 0; h < head_count; h++)
      for (int z = 0; z < rows; z++)
        write_table(h, z, 0, (z < 8 && h < 3) ? fixed[h][z] : test_range(-2048, 2047));
    for (int h = 0; h < head_count; h++)
      start_panel(h, rows, start_ahead(240 - 10 * h, h + 1), pitch, 0);
    wait_panels(4'hF, rows * 64 + 1000);
    require(rows_checked >= 4 * rows, "checked rows");
  endtask

  task automatic wait_sources(int row, int word, int limit_cycles);
    int waited = 0;
    for (int h = 0; h < head_count; h++)
      while (source_row[h] < row || (source_row[h] == row && source_word[h] < word)) begin
        @(posedge clk);
        waited++;
        if (waited > limit_cycles)
          fail($sformatf("head %0d source at row %0d word %0d, waited for row %0d word %0d", h, source_row[h], source_word[h], row, word));
      end
  endtask

  // short and long rows
  task automatic run_row_length();
    logic [31:0] status;
    int lengths [16] = '{64, 30, 64, 70, 1, 64, 65, 63, 64, 90, 2, 64, 64, 70, 64, 64};
    longint pitch = stage_vel * 96;

    bring_up(4'hF);
    prefill(4'hF);
    clear_status();
    for (int h = 0; h < head_count; h++) begin
      write_table(h, 0, 0, h * 3 - 4);
      for (int r = 0; r < 16; r++) row_length[h][r] = lengths[(r + 5 * h) % 16];
    end
    for (int h = 0; h < head_count; h++)
      start_panel(h, 16, start_ahead(300 - 15 * h, h), pitch, 8);
    for (int h = 0; h < head_count; h++) source_rows[h] = 18;
    wait_panels(4'hF, 2000);
    for (int h = 0; h < head_count; h++)
      if (rs_ready[h]) fail($sformatf("head %0d rs_ready high after its last row", h));
    read_status(status);
    if (status[S_ROW_LENGTH +: 4] != 4'hF) fail($sformatf("row-length flags %b, expected 1111", status[S_ROW_LENGTH +: 4]));

    // rows far past 64 words on every head, each followed by full rows, with the sources started
    // together so that every head discards row 2 at once
    clear_status();
    for (int h = 0; h < head_count; h++) begin
      for (int r = 0; r < 64; r++) row_length[h][r] = ROW_WORDS;
      row_length[h][1] = 65;
      row_length[h][2] = 400;
      row_length[h][4] = 129 + 40 * h;
    end
    for (int h = 0; h < head_count; h++)
      start_panel(h, 8, start_ahead(700, h), stage_vel * 160, 8, 1'b0);
    for (int h = 0; h < head_count; h++) source_on[h] = 1'b1;

    // only the first discarded word of a row sets the flag, so a flag cleared during the
    // discard stays clear
    wait_sources(2, 150, 1000);
    clear_status();
    wait_sources(3, 0, 1000);
    clk_cycles(10);
    read_status(status);
    if (status[S_ROW_LENGTH +: 4] != 0)
      fail($sformatf("row-length flags %b after clearing them during a discard, expected 0000", status[S_ROW_LENGTH +: 4]));
    wait_panels(4'hF, 2500);
    read_status(status);
    if (status[S_ROW_LENGTH +: 4] != 4'hF) fail($sformatf("row-length flags %b after long rows, expected 1111", status[S_ROW_LENGTH +: 4]));

    // full rows only, the flag clears and stays clear
    clear_status();
    for (int h = 0; h < head_count; h++)
      for (int r = 0; r < 64; r++) row_length[h][r] = ROW_WORDS;
    start_panel(1, 8, start_ahead(300, 2), stage_vel * 64, 8);
    wait_panels(4'h2, 1200);
    read_status(status);
    if (status[S_ROW_LENGTH +: 4] != 0) fail("row-length flag set by full rows");
    require(rows_checked > 40, "checked rows");
  endtask

  // walking ones and random values through every RW register, each access issued in the
  // cycle after the previous one completes
  task automatic sweep_registers();
    logic [12:0] registers [$] = '{A_CTRL, A_TRK_GAIN, A_IRQ_EN};
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    bit dropped;

    for (int h = 0; h < head_count; h++)
      for (int r = 1; r < 6; r++) registers.push_back(head_address(h, A_HEAD_CMD) + 13'(4 * r));

    // odd passes write in reverse order, so that every register is also read after writes to the
    // registers that follow it
    @(posedge pclk);
    for (int pass = 0; pass < 37; pass++) begin
      for (int n = 0; n < registers.size(); n++) begin
        int i = pass % 2 ? registers.size() - 1 - n : n;
        value = pass < 32 ? 32'h1 << ((i + pass) % 32) : pass < 36 ? test_random() : '0;
        apb_access(1'b1, registers[i], value, data, error, dropped);
        if (error || dropped) fail($sformatf("write of %h to %h failed in the register sweep", value, registers[i]));
      end
      foreach (registers[i]) begin
        apb_access(1'b0, registers[i], '0, data, error, dropped);
        if (error || dropped) fail($sformatf("read of %h failed in the register sweep", registers[i]));
        void'(shadow_known(registers[i], expected));
        if (data !== expected)
          fail($sformatf("register %h reads %h in pass %0d of the sweep, expected %h", registers[i], data, pass, expected));
      end
    end
  endtask

  // offset tables, registers and status
  task automatic run_table();
    logic [31:0] data;
    logic [31:0] status;
    int slow = 0;
    logic [12:0] registers [] = '{A_ID, A_CTRL, A_TRK_GAIN, A_STATUS, A_IRQ_EN, A_SLOT_STATUS, A_TRK_POS,
                                   A_TRK_POS_FRAC, A_TRK_STEP, A_TIMEBASE, 13'h028, 13'h0FC, 13'h2};

    // the encoder front end pauses, since the sweep turns tracking on with any gains
    frontend_on = 1'b0;
    clk_cycles(8);
    sweep_registers();
    frontend_on = 1'b1;
    bring_up(4'hF);

    // read-only and unmapped addresses
    foreach (registers[i]) apb_read_check(registers[i]);
    apb_write(13'h02C, 32'hFFFF_FFFF);
    apb_read_check(13'h02C);
    for (int h = 0; h < head_count; h++) begin
      apb_read_check(head_address(h, A_HEAD_CMD));
      apb_read_check(head_address(h, A_HEAD_STATUS));
      apb_read_check(head_address(h, 13'h11C));
    end
    set_gains(1, 9);
    clk_cycles(1500);

    // table traffic against a generator that reads on nearly every cycle
    prefill(4'hF);
    for (int h = 0; h < head_count; h++)
      for (int z = 0; z < 16; z++) write_table(h, z, z * 16, 0);
    for (int h = 0; h < head_count; h++) begin
      start_panel(h, 8000, start_ahead(150, h), stage_vel * 2, 8, 1'b0);
    end
    for (int i = 0; i < 120; i++) begin
      int h = i % 4;
      int zone = 16 + test_range(0, 239);
      logic [31:0] value = test_random();
      apb_write(table_address(h, zone), value);
      apb_read_check(table_address(h, zone));
      if (i % 10 == 0) apb_write(A_STATUS, 32'h0000_0F00);
    end
    $display("table accesses during generator reads: pready after %0d to %0d pclk cycles", apb_min_wait, apb_max_wait);
    for (int h = 0; h < head_count; h++) begin
      apb_read(head_address(h, A_HEAD_STATUS), data);
      $display("head %0d HEAD_STATUS %h", h, data);
    end
    set_ctrl(1'b1, 4'h0);
    for (int z = 0; z < 16; z++) apb_read_check(table_address(z % 4, z));

    // W1C and irq
    read_status(status);
    if (status[S_OVERRUN +: 4] != 4'hF) fail($sformatf("STATUS %h, expected overrun on every head", status));
    if (irq) fail("irq high with IRQ_EN at 0");
    apb_write(A_IRQ_EN, 32'h0000_0100);
    pclk_cycles(8);
    if (!irq) fail("irq low with overrun[0] and its enable set");
    apb_write(A_STATUS, 32'h0000_0E00);
    pclk_cycles(8);
    if (!irq) fail("irq fell when other flags were cleared");
    apb_read(A_STATUS, data);
    if (data[S_OVERRUN +: 4] != 4'b0001) fail($sformatf("STATUS %h after clearing overrun 1 to 3", data));
    apb_write(A_STATUS, 32'h0000_0100);
    pclk_cycles(8);
    if (irq) fail("irq high after its flag was cleared");
    inject_age = 50000;
    clk_cycles(40);
    apb_write(A_IRQ_EN, 32'h0000_0001);
    pclk_cycles(8);
    if (!irq) fail("irq low with stale and its enable set");
    apb_write(A_STATUS, 32'hFFFF_FFFF);
    pclk_cycles(8);
    apb_read(A_STATUS, data);
    if (data != 0 || irq) fail($sformatf("STATUS %h and irq %b after clearing every flag", data, irq));
    require(apb_count > 300, "APB accesses");
  endtask

  // seeded mix of all of the above
  task automatic run_random();
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    bit dropped;

    bring_up(4'hF);
    prefill(4'hF);
    for (int h = 0; h < head_count; h++)
      for (int z = 0; z < 64; z++) write_table(h, z, test_range(-300, 300), test_range(-2048, 2047));

    for (int step = 0; step < 40; step++) begin
      int choice = test_range(0, 15);
      int h = test_range(0, 3);
      case (choice)
        0, 1, 2, 3: begin
          int rows = test_range(1, 24);
          int spacing = test_range(20, 120);
          source_stall_percent[h] = test_range(0, 2) == 0 ? test_range(0, 50) : 0;
          for (int r = 0; r < 64; r++)
            row_length[h][r] = test_range(0, 7) == 0 ? test_range(1, 90) : ROW_WORDS;
          if (ctrl_shadow[4 + h]) start_panel(h, rows, start_ahead(test_range(30, 300), test_range(0, N_PHASES - 1)),
                                              stage_vel * spacing, test_range(0, 3));
        end
        4: set_ctrl(1'b1, ctrl_shadow[7:4] ^ (4'b1 << h));
        5: set_ctrl(1'b1, 4'hF);
        6: clear_status();
        7: apb_read_check(A_CTRL);
        8: begin
          apb_read(A_STATUS, data);
          apb_read(A_SLOT_STATUS, data);
          apb_read(head_address(h, A_HEAD_STATUS), data);
        end
        9: inject_age = test_range(30000, 65535);
        10: stage_acc = longint'(test_range(-3, 3));
        11: begin
          int zone = 64 + test_range(0, 191);
          apb_write(table_address(h, zone), test_random());
          apb_read_check(table_address(h, zone));
        end
        12: sample_interval = test_range(1, 12);
        13: if (test_range(0, 3) == 0) begin
          @(posedge pclk);
          fork
            apb_access(1'b1, table_address(h, 200), test_random(), unused, error, dropped);
            begin
              wait_until($realtime + test_range(1, 180) + 0.3);
              assert_rst(test_range(2, 60) + 0.1);
            end
          join
          table_known[h][200] = 1'b0;
          recover_clk_domain();
          stage_acc = 0;
          bring_up(4'hF);
        end
        14: if (test_range(0, 2) == 0) begin
          @(posedge pclk);
          fork
            apb_access(1'b0, A_TRK_GAIN, '0, unused, error, dropped);
            begin
              wait_until($realtime + test_range(1, 150) + 0.3);
              assert_presetn(test_range(5, 60) + 0.05);
            end
          join
          wait (presetn);
          @(posedge pclk);
          apb_read_check(A_TRK_GAIN);
        end
        default: ;
      endcase
      clk_cycles(test_range(50, 600));
    end
    stage_acc = 0;
    clk_cycles(2000);
    require(total_strobes() > 50, "strobes");
    require(rows_checked > 10, "checked rows");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    test_rng ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    source_rng ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    $display("run %s, seed %0d, clk period %0.4f ns", test_name, seed, 2.0 * clk_half);
    power_up();
    case (test_name)
      "workload": run_workload();
      "reset_clk": run_reset_clk();
      "reset_pclk": run_reset_pclk();
      "disable": run_disable();
      "early_hit": run_early_hit();
      "timebase": run_timebase();
      "overrun": run_overrun();
      "shifts": run_shifts();
      "row_length": run_row_length();
      "table": run_table();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    clk_cycles(100);
    print_summary();
    $display("BENCH PASS");
    $finish;
  end

endmodule
