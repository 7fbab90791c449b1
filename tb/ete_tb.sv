// runs, one plusargs entry per line, where a plus sign joins tests that run one after the other
// from power-up
//   +test=workload
//   +test=reset_clk+reset_pclk+reset_pulse
//   +test=disable
//   +test=early_hit
//   +test=timebase
//   +test=overrun+shifts
//   +test=row_length+rows_start+long_panel
//   +test=table
//   +test=table_race
//   +test=random +seed=1
//   +test=random +seed=2
//   +test=table_reset+bridge_reset+pulse_wait
// Each run draws pclk's period and offset from its test name and seed, so that the runs do not
// share one clk-to-pclk phase; +pclk_ns=P and +pclk_offset_ns=O hold either (the earlier fixed
// clock is +pclk_ns=20 +pclk_offset_ns=3.317)
// A build with RTL_PROBES defined also watches the offset-table macros' pins and the bridge's
// start and refusal terms inside the design, so it runs on the RTL only, with +probes=1.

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
  // pclk, drawn by draw_pclk before the first edge: half period and the time before the first
  // rising edge less one half period, both in whole picoseconds
  realtime pclk_half = 10.0;
  realtime pclk_offset = 3.317;
  bit pclk_drawn = 1'b0;
  longint clk_cycle = 0;
  longint pclk_cycle = 0;
  bit clk_compare_on = 1'b0;
  bit pclk_compare_on = 1'b0;
  bit model_compare = 1'b1;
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
    wait (pclk_drawn);
    #(pclk_offset);
    forever #(pclk_half) pclk = ~pclk;
  end

  // pclk's period and offset from the run's test name and seed. The workload's run, whose activity
  // gives the power figures, keeps the fastest APB clock, 20 ns; every other run takes 20 ns in one
  // draw of four and a period from 20 to 30 ns in 4 ps steps otherwise. The offset is drawn across a
  // whole period. Half periods are even picoseconds and the offset odd ones, so pclk's edges fall on
  // odd picoseconds and clk's on even ones.
  function automatic void draw_pclk(string name, int run_seed);
    longint unsigned mix = 64'hCBF2_9CE4_8422_2325;
    real period;
    real offset;
    longint period_ps;
    longint offset_ps;
    for (int i = 0; i < name.len(); i++) begin
      mix ^= 64'(name[i]);
      mix *= 64'h0000_0100_0000_01B3;
    end
    mix ^= 64'(unsigned'(run_seed)) * 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < 4; i++) begin
      mix ^= mix << 13;
      mix ^= mix >> 7;
      mix ^= mix << 17;
    end
    if ($value$plusargs("pclk_ns=%f", period))
      period_ps = 4 * longint'($floor(period * 250.0 + 0.5));
    else if (name == "workload" || mix[63:62] == 2'b00)
      period_ps = 20000;
    else
      period_ps = 20000 + 4 * longint'(mix[31:0] % 64'd2501);
    if (period_ps < 20000) fail($sformatf("pclk period %0d ps is shorter than 20 ns", period_ps));
    if ($value$plusargs("pclk_offset_ns=%f", offset))
      offset_ps = 2 * longint'($floor(offset * 500.0)) + 1;
    else
      offset_ps = 2 * longint'(mix[61:32] % 64'(period_ps / 2)) + 1;
    if (offset_ps < 0 || offset_ps >= period_ps) fail($sformatf("pclk offset %0d ps outside one period", offset_ps));
    pclk_half = real'(period_ps / 2) / 1000.0;
    pclk_offset = real'(offset_ps) / 1000.0;
    pclk_drawn = 1'b1;
  endfunction

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // The clk domain enters reset just after the second clk edge after rst_n falls and leaves it
  // so that cycle 0 starts at the third edge after rst_n rises. In test mode rst_n acts directly.
  logic reset_capture = 1'b0;
  logic [1:0] reset_stage = '0;
  logic clk_domain_reset;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_capture <= 1'b0;
    else
      reset_capture <= 1'b1;

  always @(posedge clk) reset_stage <= {reset_stage[0], reset_capture};

  assign clk_domain_reset = test_mode ? !rst_n : !reset_stage[1];

  function automatic real fmod(real value, real modulus);
    return value - modulus * $floor(value / modulus);
  endfunction

  // a time at least 0.2 ns away from every clk and pclk edge
  function automatic realtime clear_of_edges(realtime target);
    realtime result = target;
    for (int i = 0; i < 20; i++) begin
      real clk_phase = fmod(result, clk_half);
      real pclk_phase = fmod(result - pclk_offset, pclk_half);
      if (clk_phase < 0.2 || clk_phase > clk_half - 0.2 || pclk_phase < 0.2 || pclk_phase > pclk_half - 0.2)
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

  // clock edges in whole picoseconds: clk rises at odd multiples of its half period, and pclk at
  // its offset plus odd multiples of its own
  function automatic longint in_ps(realtime value);
    return longint'($floor(value * 1000.0 + 0.5));
  endfunction

  function automatic bit at_clk_edge(realtime value);
    longint half = in_ps(clk_half);
    return (in_ps(value) + half) % (2 * half) == 0;
  endfunction

  function automatic bit at_pclk_edge(realtime value);
    longint half = in_ps(pclk_half);
    return (in_ps(value) - in_ps(pclk_offset) + half) % (2 * half) == 0;
  endfunction

  // the first clk edge and pclk edge after the given time
  function automatic realtime clk_edge_after(realtime value);
    longint half = in_ps(clk_half);
    longint count = (in_ps(value) + half) / (2 * half);
    return real'((2 * count + 1) * half) / 1000.0;
  endfunction

  function automatic realtime pclk_edge_after(realtime value);
    longint half = in_ps(pclk_half);
    longint first = in_ps(pclk_offset) + half;
    longint count = in_ps(value) < first ? 0 : (in_ps(value) - first) / (2 * half) + 1;
    return real'(first + count * 2 * half) / 1000.0;
  endfunction

  // Offset-table macro pins and the bridge's start and idle refusal terms, read inside the design
  // in builds with RTL_PROBES defined, which run on the RTL alone. The pins may change only at clk
  // edges, the address only while the macro is disabled on both sides of the change. The bridge's
  // terms may change at pclk edges, when their APB inputs move INPUT_SKEW after one, and when
  // presetn falls.
  logic [3:0] table_enable_pin;
  logic [3:0] table_write_pin;
  logic [31:0] table_address_pin;
  logic bridge_start;
  logic bridge_refuse_idle;
  bit probes_asked = 1'b0;
  longint table_pin_changes = 0;
  longint bridge_term_changes = 0;
  realtime presetn_fall_time = -1.0;

`ifdef RTL_PROBES
  localparam bit PROBES_BUILT = 1'b1;
  assign table_enable_pin = {dut.u_head3.u_table.u_macro.A_MEN, dut.u_head2.u_table.u_macro.A_MEN,
                             dut.u_head1.u_table.u_macro.A_MEN, dut.u_head0.u_table.u_macro.A_MEN};
  assign table_write_pin = {dut.u_head3.u_table.u_macro.A_WEN, dut.u_head2.u_table.u_macro.A_WEN,
                            dut.u_head1.u_table.u_macro.A_WEN, dut.u_head0.u_table.u_macro.A_WEN};
  assign table_address_pin = {dut.u_head3.u_table.u_macro.A_ADDR, dut.u_head2.u_table.u_macro.A_ADDR,
                              dut.u_head1.u_table.u_macro.A_ADDR, dut.u_head0.u_table.u_macro.A_ADDR};
  assign bridge_start = dut.u_bridge.start;
  assign bridge_refuse_idle = dut.u_bridge.refuse_idle;
`else
  localparam bit PROBES_BUILT = 1'b0;
  assign table_enable_pin = '0;
  assign table_write_pin = '0;
  assign table_address_pin = '0;
  assign bridge_start = 1'b0;
  assign bridge_refuse_idle = 1'b0;
`endif

  logic [3:0] table_enable_seen = '0;
  logic [3:0] table_write_seen = '0;
  logic [31:0] table_address_seen = '0;

  always @(negedge presetn) presetn_fall_time = $realtime;

  always @(table_enable_pin or table_write_pin or table_address_pin) begin
    if (PROBES_BUILT && clk_compare_on && !test_mode) begin
      table_pin_changes++;
      if (!at_clk_edge($realtime))
        for (int h = 0; h < head_count; h++)
          if (table_enable_pin[h] !== table_enable_seen[h] || table_write_pin[h] !== table_write_seen[h]
              || (table_address_pin[8*h +: 8] !== table_address_seen[8*h +: 8]
                  && (table_enable_pin[h] !== 1'b0 || table_enable_seen[h] !== 1'b0)))
            fail($sformatf("offset-table macro of head %0d changed between clk edges: enable %b to %b, write enable %b to %b, address %h to %h",
                           h, table_enable_seen[h], table_enable_pin[h], table_write_seen[h], table_write_pin[h],
                           table_address_seen[8*h +: 8], table_address_pin[8*h +: 8]));
    end
    table_enable_seen = table_enable_pin;
    table_write_seen = table_write_pin;
    table_address_seen = table_address_pin;
  end

  always @(bridge_start or bridge_refuse_idle) begin
    if (PROBES_BUILT && pclk_compare_on && !test_mode) begin
      bridge_term_changes++;
      if (!at_pclk_edge($realtime) && !at_pclk_edge($realtime - INPUT_SKEW) && $realtime != presetn_fall_time)
        fail($sformatf("bridge start %b and idle refusal %b changed between pclk edges", bridge_start, bridge_refuse_idle));
    end
  end

  // a run that asks for the probes fails in a build without them
  function automatic void require_probes(string test);
    if (probes_asked && !PROBES_BUILT)
      fail($sformatf("%s was asked to run with the RTL probes (+probes=1), but the bench was built without RTL_PROBES", test));
    if (PROBES_BUILT)
      $display("RTL probes: %0d changes of the offset-table pins and %0d of the bridge terms watched", table_pin_changes,
               bridge_term_changes);
  endfunction

  // watchdog
  initial begin
    #5ms;
    fail("watchdog: run did not finish");
  end

  // output comparison against the model
  always @(negedge clk) begin
    if (clk_compare_on && model_compare) begin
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
    if (pclk_compare_on && model_compare && {prdata, pready, pslverr, irq} !== {model_prdata, model_pready, model_pslverr, model_irq})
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

  // access phases that wait for the synchronized ack alone to fall
  int held_ack_waits = 0;
  always @(negedge pclk)
    if (pclk_compare_on && psel && penable && !pready && !model.req && !model.flag_last[0] && model.ack_stage[1]
        && model.ack_low_run >= 2'd2)
      held_ack_waits++;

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
  int row_words [HEADS];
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
    if (row_words[h] != 0) return row_words[h];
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
      if (clk_domain_reset) begin
        if (rs_ready != '0 || slm_valid != '0 || trig_strobe != '0 || enc_timebase != '0)
          fail("clk outputs not cleared while the clk domain is in reset");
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

  // clk-domain reset seen by the bench. The heads run on until the domain enters reset, two clk
  // edges later, so their rows are closed only then.
  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    if (clk_compare_on) begin
      clk_resets++;
      for (int h = 0; h < head_count; h++) begin
        source_on[h] = 1'b0;
        head_clean[h] = 1'b0;
        drop_expectations(h);
      end
    end
  end

  always @(posedge clk_domain_reset) begin
    if (clk_compare_on) begin
      for (int h = 0; h < head_count; h++) begin
        panel_active[h] = 1'b0;
        head_off[h] = 1'b1;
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
      head_strobes[h] = 0;
      expect_next[h] = 0;
      latency_pending[h] = -1;
      start_count[h] = 0;
      first_start[h] = 0;
      last_start[h] = 0;
      strobe_cycle_first[h] = 0;
      for (int r = 0; r < 64; r++) row_length[h][r] = ROW_WORDS;
      row_words[h] = 0;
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
    for (int h = 0; h < head_count; h++) head_off[h] = 1'b1;
    wait_until($realtime + 1.3);
    presetn = 1'b1;
    clk_cycles(7);
    wait_until($realtime + 1.7);
    rst_n = 1'b1;
    clk_compare_on = 1'b1;
    pclk_compare_on = 1'b1;
    clear_counters();
    pclk_cycles(30);
    check_id();
  endtask

  // a run of several tests counts each one alone
  function automatic void clear_counters();
    rows_checked = 0;
    rows_unchecked = 0;
    words_checked = 0;
    samples_sent = 0;
    stale_injected = 0;
    apb_count = 0;
    apb_errors = 0;
    apb_dropped = 0;
    apb_max_wait = 0;
    apb_min_wait = 1000;
    clk_resets = 0;
    pclk_resets = 0;
    status_seen = '0;
  endfunction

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

  // Leads are given for a 20 ns pclk and the release's 7.272 ns clk. Between the start position's
  // choice and the start, a panel start makes six APB accesses of six to seven pclk cycles each, about
  // 40 pclk periods, so a slower pclk adds 40 of its extra periods to the lead, and a faster clk the
  // clk cycles by which 40 periods of 20 ns exceed their 110 cycles at 7.272 ns (18 at 6.25 ns).
  function automatic int apb_lead(int lead);
    int faster_clk = 2.0 * clk_half < 7.27 ? int'($ceil(800.0 / (2.0 * clk_half) - 110.0)) : 0;
    return lead + int'($ceil(40.0 * (2.0 * pclk_half - 20.0) / (2.0 * clk_half))) + faster_clk;
  endfunction

  // a start position lead cycles ahead of the stage, placed between two phase positions
  function automatic longint start_ahead(int lead, int phase);
    longint step = stage_vel / N_PHASES;
    return stage_pos + stage_vel * apb_lead(lead) + step * phase - step / 2;
  endfunction

  // The offset tables hold no reset value, so every zone that a panel's rows reach is written
  // before its start (specification, Offset tables): row r reads zone (r >> ZONE_SHIFT) % 256. The
  // zone shift is written before the start, so an active panel's remaining rows read under it too,
  // and a head that is not quiet counts the old panel's rows as well.
  function automatic void check_zones_written(int h, int rows, int zone_shift);
    for (int r = 0; r < rows && r < (256 << zone_shift); r += 1 << zone_shift) begin
      int zone = (r >> zone_shift) % 256;
      if (!table_known[h][zone])
        fail($sformatf("panel start on head %0d reaches offset-table zone %0d (row %0d, zone shift %0d), which no access wrote",
                       h, zone, r, zone_shift));
    end
  endfunction

  // write every zone that rows 0 to rows - 1 reach under zone_shift with one entry
  task automatic write_zones(int h, int rows, int zone_shift, int offset, int shift);
    for (int z = 0; z <= ((rows - 1) >> zone_shift) && z < 256; z++) write_table(h, z, offset, shift);
  endtask

  // the bench's view of a new panel on head h, with its stream back at row 0
  function automatic void open_panel(int h, int rows, int zone_shift);
    close_panel(h);
    drop_expectations(h);
    panel_id[h]++;
    head_rows[h] = rows;
    head_zone_shift[h] = zone_shift;
    head_strobes[h] = 0;
    source_row[h] = 0;
    source_word[h] = 0;
    source_rows[h] = rows;
  endfunction

  // Every register of a panel is written before its start, ROWS too, because the head takes ROWS
  // at the start as it takes START. A quiet head is checked from the start write on, because its
  // first strobe can come before that write completes. The source waits for the completion,
  // since the old panel may still take words until the abort. With early_source the stream offers
  // the new panel's words before the registers are written, which a finished panel must not take.
  task automatic start_panel(int h, int rows, longint start, longint pitch, int zone_shift, bit source = 1'b1,
                             bit early_source = 1'b0);
    bit quiet = !panel_active[h] || (head_clean[h] && head_strobes[h] >= head_rows[h] && clk_cycle - last_strobe[h] > 80);
    check_zones_written(h, quiet ? rows : (rows > head_rows[h] ? rows : head_rows[h]), zone_shift);
    source_on[h] = 1'b0;
    if (!quiet) begin
      head_clean[h] = 1'b0;
      drop_expectations(h);
    end
    if (early_source) begin
      @(posedge clk);
      open_panel(h, rows, zone_shift);
      head_clean[h] = quiet && ctrl_shadow[4 + h];
      source_on[h] = ctrl_shadow[4 + h];
    end
    apb_write(head_address(h, A_ROWS), 32'(rows));
    apb_write(head_address(h, A_START), start[47:16]);
    apb_write(head_address(h, A_START_FRAC), {16'h0, start[15:0]});
    apb_write(head_address(h, A_PITCH), pitch[31:0]);
    apb_write(head_address(h, A_ZONE_SHIFT), 32'(zone_shift));
    @(posedge pclk);
    if (!early_source) begin
      open_panel(h, rows, zone_shift);
      head_clean[h] = quiet && ctrl_shadow[4 + h];
    end
    window_strobes[h] = 0;
    apb_access(1'b1, head_address(h, A_HEAD_CMD), 32'h1, unused_data, unused_error, unused_dropped);
    if (unused_error || unused_dropped) fail("panel start failed");
    if (!early_source) source_on[h] = source && ctrl_shadow[4 + h];
    if (!quiet && window_strobes[h] == 0) head_clean[h] = ctrl_shadow[4 + h];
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

  // Samples on consecutive cycles take gains of 4 and 12, because against them the five cycles
  // of the error pipeline make the loop unstable at 1 and 9.
  task automatic set_tracking_gains();
    if (sample_interval == 1)
      set_gains(4, 12);
    else
      set_gains(1, 9);
  endtask

  // the gains change while samples are apart, so that 1 and 9 never meet consecutive samples
  task automatic set_sample_interval(int interval);
    if (interval == 1 && sample_interval != 1)
      set_gains(4, 12);
    if (interval != 1 && sample_interval == 1) begin
      sample_interval = interval;
      set_gains(1, 9);
    end
    sample_interval = interval;
  endtask

  task automatic bring_up(logic [3:0] heads);
    set_tracking_gains();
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
      write_zones(h, rows, 8, 0, 4 * h - 3);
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
    access_edge = $realtime + 2.0 * pclk_half;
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
    access_edge = $realtime + 2.0 * pclk_half;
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

  // A time from earliest on, offset after a clk edge, from which the pclk edge after next comes
  // before the fourth clk edge, or earliest where the clocks leave no such time.
  function automatic realtime rise_for_held_ack(realtime earliest, realtime offset);
    realtime clk_rise = clk_edge_after(earliest - offset);
    for (int i = 0; i < 64; i++) begin
      if (pclk_edge_after(pclk_edge_after(clk_rise + offset)) < clk_rise + 8.0 * clk_half - 0.3) return clk_rise + offset;
      clk_rise = clk_edge_after(clk_rise);
    end
    return earliest;
  endfunction

  task automatic run_reset_clk();
    logic [31:0] unused;
    logic [31:0] data;
    logic [12:0] tracker [3] = '{A_TRK_POS, A_TRK_POS_FRAC, A_TRK_STEP};
    longint start;
    bit strobe_reset = 1'b0;
    bit error;
    bit dropped;
    int refused = 0;
    int held_before;
    bit held_possible;
    realtime fall_gap;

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

    // rst_n just after a read completes, before the first clk edge after req falls, so that the
    // clk side holds its ack through the reset, and a read set up in the second pclk cycle after
    // rst_n ends, the first that the registered flag lets start, whose start waits for the held ack
    // to leave the synchronizer. The clk side clears the ack at the end of its cycle 0, the fourth
    // clk edge after rst_n rises, so rst_n rises where the pclk edge after next comes before that
    // edge. A pclk period longer than four clk periods leaves no such point, and the read then
    // finds the ack gone.
    held_before = held_ack_waits;
    held_possible = 4.0 * clk_half * 2.0 - 2.0 * pclk_half > 1.0;
    for (int i = 0; i < 8; i++) begin
      fork
        apb_read(A_ID, data);
        begin
          @(posedge pready);
          fall_gap = clk_edge_after($realtime) - $realtime - 0.25;
          wait_until($realtime + (0.3 + 0.7 * i < fall_gap ? 0.3 + 0.7 * i : fall_gap));
          rst_n = 1'b0;
          wait_until(rise_for_held_ack($realtime + 25.0 + 2.3 * i, 0.2 + 0.1 * i));
          rst_n = 1'b1;
        end
      join
      pclk_cycles(2);
      apb_access(1'b0, A_ID, '0, data, error, dropped);
      if (error || dropped || data != ID_VALUE)
        fail($sformatf("read of ID in the second pclk cycle after rst_n returned %h (pslverr %b, dropped %b)", data, error, dropped));
      recover_clk_domain();
    end
    $display("reads after rst_n that waited for a held ack: %0d pclk cycles%s", held_ack_waits - held_before,
             held_possible ? "" : ", none possible at these clocks");
    require(held_ack_waits > held_before || !held_possible, "reads after rst_n that waited for a held ack");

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
    // the four panel starts share one position, so the lead grows by the APB time of the three later ones
    start = start_ahead(700, 1) + stage_vel * 3 * apb_lead(0);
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

  // rst_n pulses across an access that waits for the clk side
  bit pulse_watch = 1'b0;
  bit pulse_performed = 1'b0;
  bit pulse_answered = 1'b0;
  longint pulse_answer_cycle = 0;
  int pulse_cases = 0;
  int pulse_refused [3];
  int pulse_completed [3];
  int pulse_refused_edgeless = 0;
  int pulse_refused_at_once = 0;
  longint pulse_latest = -1000;

  // the model's ack rises while its req is high exactly when its clk side performs that access
  always @(negedge clk)
    if (pulse_watch && model.req && model.ack === 1'b1)
      pulse_performed = 1'b1;

  always @(negedge pclk)
    if (pulse_watch && !pulse_answered && psel && penable && pready) begin
      pulse_answered = 1'b1;
      pulse_answer_cycle = pclk_cycle;
    end

  // The pulse falls delay ns after the pclk edge at which req rises, the second edge of the access,
  // and kind 0 is a table write, 1 a read of ID and 2 a table read. An access waits if its req is
  // high after the first pclk edge after the fall, since an access phase seen at that edge still
  // starts.
  task automatic access_across_pulse(int kind, int zone, logic [31:0] value, realtime delay, realtime width);
    bit write = kind == 0;
    logic [12:0] address = kind == 1 ? A_ID : table_address(1, zone);
    logic [31:0] old_value = table_shadow[1][zone];
    logic [31:0] expected = kind == 1 ? ID_VALUE : old_value;
    logic [31:0] data;
    logic [31:0] after;
    string access;
    string pulse;
    realtime req_edge;
    realtime fall_time = 0.0;
    longint fall_cycle = 0;
    longint rise_cycle = 0;
    bit waiting = 1'b0;
    bit error;
    bit dropped;
    int edges;

    pclk_cycles(4);
    req_edge = $realtime + 4.0 * pclk_half;
    if (write)
      access = $sformatf("write of %h", address);
    else
      access = $sformatf("read of %h", address);
    pulse_performed = 1'b0;
    pulse_answered = 1'b0;
    pulse_watch = 1'b1;
    fork
      apb_access(write, address, value, data, error, dropped);
      begin
        wait_until(req_edge + delay);
        rst_n = 1'b0;
        fall_time = $realtime;
        fall_cycle = pclk_cycle;
        wait_until($realtime + width);
        rst_n = 1'b1;
        rise_cycle = pclk_cycle;
        pulse = $sformatf("rst_n pulse of %0.3f ns falling %0.3f ns after req rose", $realtime - fall_time,
                          fall_time - req_edge);
        edges = 0;
        while (!pulse_answered && edges < 8) begin
          @(posedge pclk);
          edges++;
        end
        @(negedge pclk);
        if (!pulse_answered && !pready)
          fail($sformatf("no pready within 8 pclk cycles of rst_n rising for %s across an %s", access, pulse));
      end
      begin
        wait_until(req_edge + delay);
        @(posedge pclk);
        #(0.1);
        waiting = model.req;
      end
    join
    pulse_watch = 1'b0;

    // outcome
    if (dropped)
      fail($sformatf("%s dropped without a pclk reset", access));
    if (error == pulse_performed)
      fail($sformatf("%s across an %s completed with pslverr %b, but the clk side %s it", access, pulse, error,
                     pulse_performed ? "performed" : "did not perform"));
    if (waiting && error && pulse_answer_cycle - fall_cycle != 5)
      fail($sformatf("waiting %s refused at pclk edge %0d after rst_n fell, expected 5 (%s)", access,
                     pulse_answer_cycle - fall_cycle, pulse));
    if (!write && !error && data != expected)
      fail($sformatf("%s across an %s returned %h, expected %h", access, pulse, data, expected));
    recover_clk_domain();
    if (kind != 1) begin
      apb_read(address, after);
      if (write && error && after != old_value)
        fail($sformatf("refused write of %h to table 1 entry %0d was made (reads %h)", value, zone, after));
      if (write && !error && after != value)
        fail($sformatf("completed write of %h to table 1 entry %0d reads %h", value, zone, after));
      if (!write && after != expected)
        fail($sformatf("table 1 entry %0d reads %h after a read across an rst_n pulse, expected %h", zone, after, expected));
    end

    pulse_cases++;
    if (waiting && error) begin
      pulse_refused[kind]++;
      if (rise_cycle == fall_cycle) pulse_refused_edgeless++;
    end
    if (waiting && !error) pulse_completed[kind]++;
    if (!waiting && error) pulse_refused_at_once++;
    if (pulse_answer_cycle - rise_cycle > pulse_latest) pulse_latest = pulse_answer_cycle - rise_cycle;
  endtask

  // Widths run from below one clk period to three pclk periods, shortest first. Each width steps the
  // fall from one and a half pclk periods before req rises to three after it, so that some falls
  // come before the access phase, with a start that moves by a fraction of a step from width to
  // width.
  task automatic run_reset_pulse();
    realtime clk_period = 2.0 * clk_half;
    realtime pclk_period = 2.0 * pclk_half;
    realtime widths [9] = '{0.3 * clk_period, 0.6 * clk_period, 0.9 * clk_period, 0.4 * pclk_period,
                            0.75 * pclk_period, 1.1 * pclk_period, 1.6 * pclk_period, 2.3 * pclk_period,
                            3.0 * pclk_period};
    int steps = 20;
    int count = 0;

    for (int k = 0; k < 3; k++) begin
      pulse_refused[k] = 0;
      pulse_completed[k] = 0;
    end
    for (int z = 0; z < 16; z++) write_table(1, z, 16 * z + 3, z - 8);

    foreach (widths[w]) begin
      real start = fmod(0.618 * real'(w), 1.0);
      for (int i = 0; i < steps; i++) begin
        realtime delay = pclk_period * (-1.5 + 4.5 * (real'(i) + start) / real'(steps));
        access_across_pulse(count % 3, count % 16, 32'h6900_0000 + 32'(count), delay, widths[w]);
        count++;
      end
    end

    $display("rst_n pulses across an access: %0d, waiting accesses refused %0d %0d %0d (%0d after a pulse that held no pclk edge), performed and completed %0d %0d %0d (table write, ID read, table read), refused at once %0d",
             pulse_cases, pulse_refused[0], pulse_refused[1], pulse_refused[2], pulse_refused_edgeless,
             pulse_completed[0], pulse_completed[1], pulse_completed[2], pulse_refused_at_once);
    $display("pready at most %0d pclk edges after rst_n rose", pulse_latest);
    for (int k = 0; k < 3; k++) begin
      require(pulse_refused[k] > 0, $sformatf("waiting accesses of kind %0d refused", k));
      require(pulse_completed[k] > 0, $sformatf("performed accesses of kind %0d completed across a pulse", k));
    end
    require(pulse_refused_edgeless > 0, "waiting accesses refused after a pulse that held no pclk edge");
    require(pulse_refused[0] + pulse_refused[1] + pulse_refused[2] > pulse_refused_edgeless,
            "waiting accesses refused after a pulse that held a pclk edge");
    require(pulse_refused_at_once > 0, "accesses refused at once");
    require(clk_resets == pulse_cases, "rst_n pulses");
  endtask

  // The clk side performs an access in the cycle that these model registers give, which is how
  // the cycles of a table write and of the generator's reads are found before rst_n falls.
  function automatic bit model_performs(logic [12:0] address);
    return model.req_low_seen && model.req_stage[1] && !model.ack && model.table_read_stage == 2'b00
           && model.held_addr == address[12:2] && !(address[12] && model_reads_table(int'(address[11:10])));
  endfunction

  function automatic bit model_waits(logic [12:0] address);
    return model.req_low_seen && model.req_stage[1] && !model.ack && model.table_read_stage == 2'b00
           && model.held_addr == address[12:2] && address[12] && model_reads_table(int'(address[11:10]));
  endfunction

  function automatic bit model_reads_table(int h);
    return model.active[h] && model.next_row[h] < model.panel_rows[h] && model.credit[h] < 2'd2;
  endfunction

  // whether the generator reads the table in the next cycle too, on a head whose armed target is
  // always hit, so that an entry leaves the queue in every cycle in which it holds one
  function automatic bit model_reads_next(int h);
    int issue = model_reads_table(h);
    int pop = model.queue_count[h] != 2'd0;
    return model.active[h] && int'(model.next_row[h]) + issue < int'(model.panel_rows[h])
           && int'(model.credit[h]) + issue - pop < 2;
  endfunction

  // The transfer set up in the pclk cycle after one that crossed a reset completes once, with its
  // own response, so no second pready of the earlier transfer lands on it. It is refused while the
  // reset is seen, else it returns the entry.
  task automatic read_right_after(int h, int zone, logic [31:0] expected, string what);
    logic [31:0] data;
    bit error;
    bit dropped;
    @(posedge pclk);
    apb_access(1'b0, table_address(h, zone), '0, data, error, dropped);
    if (dropped || (!error && data != expected))
      fail($sformatf("read of table %0d entry %0d right after a write across %s returned %h (pslverr %b, dropped %b), expected %h",
                     h, zone, what, data, error, dropped, expected));
  endtask

  // An offset-table write of head h across an rst_n pulse that falls 1.5 ns into the cycle in which
  // the clk side performs it, or with busy set, into a cycle in which the head's generator reads the
  // table while the write waits. The performed write completes normally with its entry written. The
  // waiting one is performed in the next cycle if the generator leaves the table free there, or not
  // at all, and then completes with pslverr. A busy case is set up to reach the clk side in the first
  // of the generator's two reads in every three cycles if refuse is set, or in the second if not, and
  // rst_n falls only if the next cycle holds a read or leaves the table free as asked. A write that
  // meets no such cycle completes normally, and the next one tries again.
  int table_reset_done = 0;
  int table_reset_refused = 0;

  task automatic table_write_at_reset(int h, int zone, logic [31:0] value, realtime width, bit busy, bit refuse = 1'b0);
    logic [12:0] address = table_address(h, zone);
    logic [31:0] old_value;
    logic [31:0] after;
    logic [31:0] unused;
    string what;
    bit error;
    bit dropped;
    bit fallen = 1'b0;
    bit done;
    bit expect_done;
    int edges;
    int answers;
    int phase;
    realtime begin_time;

    for (int attempt = 0; attempt < 16 && !fallen; attempt++) begin
      old_value = table_shadow[h][zone];
      done = 1'b0;
      answers = 0;
      expect_done = !busy;
      begin_time = -1.0;
      if (busy) begin
        @(negedge clk);
        phase = model_reads_table(h) ? (model_reads_next(h) ? 0 : 1) : 2;
        for (longint cycle = clk_cycle + 12; cycle < clk_cycle + 200 && begin_time < 0.0; cycle++)
          if ((cycle - clk_cycle + phase) % 3 == (refuse ? 0 : 1)) begin_time = access_begin(cycle);
      end
      if (begin_time > 0.0)
        while ($realtime < begin_time - 1.0) @(posedge pclk);
      else
        pclk_cycles(attempt + 1);
      fork
        begin
          apb_access(1'b1, address, value + 32'(attempt), unused, error, dropped);
          done = 1'b1;
        end
        begin
          edges = 0;
          while (!fallen && !done && edges < 200) begin
            @(posedge clk);
            edges++;
            #(1.5);
            if (busy ? model_waits(address) && model_reads_next(h) == refuse : model_performs(address)) begin
              wait_until($realtime);
              rst_n = 1'b0;
              fallen = 1'b1;
              wait_until($realtime + width);
              rst_n = 1'b1;
            end
          end
        end
        begin
          // whether the write is performed at the second clk edge after the fall
          wait (fallen || done);
          if (fallen && busy) begin
            @(posedge clk);
            #(1.5);
            expect_done = model_performs(address);
          end
        end
        begin
          while (!done) begin
            @(negedge pclk);
            if (psel && penable && pready) answers++;
          end
        end
      join
      what = $sformatf("a %0.1f ns rst_n pulse 1.5 ns into the cycle of %s", width,
                       busy ? "a generator read while the write waits" : "the write");
      if (!fallen) begin
        what = "no reset";
        expect_done = 1'b1;
      end
      if (dropped || answers != 1)
        fail($sformatf("write to table %0d entry %0d across %s: %0d completions, dropped %b", h, zone, what, answers, dropped));
      if (error == expect_done)
        fail($sformatf("write to table %0d entry %0d across %s completed with pslverr %b, but it was %s", h, zone, what, error,
                       expect_done ? "performed" : "not performed"));
      if (fallen) read_right_after(h, zone, error ? old_value : value + 32'(attempt), what);
      recover_clk_domain();
      apb_read(address, after);
      if (after != (error ? old_value : value + 32'(attempt)))
        fail($sformatf("table %0d entry %0d reads %h after a write of %h across %s with pslverr %b, expected %h", h, zone, after,
                       value + 32'(attempt), what, error, error ? old_value : value + 32'(attempt)));
      table_shadow[h][zone] = after;
      table_known[h][zone] = 1'b1;
    end
    if (!fallen)
      fail($sformatf("no cycle of %s found for head %0d in 16 writes", busy ? "a generator read at a waiting write" : "a table write", h));
    if (error) table_reset_refused++;
    else table_reset_done++;
  endtask

  // rst_n falls during offset-table accesses
  task automatic run_table_reset();
    realtime widths [3] = '{3.0, 25.0, 60.0};
    int busy_done;

    table_reset_done = 0;
    table_reset_refused = 0;
    bring_up(4'hF);
    prefill(4'hF);
    for (int h = 0; h < head_count; h++)
      for (int z = 0; z < 72; z++) write_table(h, z, z, h - z);

    // writes with no generator near
    for (int i = 0; i < 12; i++)
      table_write_at_reset(i % 4, 40 + i, 32'h7100_0000 + 32'(i << 4), widths[i % 3], 1'b0);

    // Writes that wait at a generator read. The panels run without tracking, their targets far below
    // the position, so every row is hit as soon as it is armed and the generators read the tables
    // in about two cycles of three. No row is written, so each sends a row of the prefill as it
    // fires.
    busy_done = table_reset_done;
    for (int i = 0; i < 12; i++) begin
      int h = (i + 1) % 4;
      set_ctrl(1'b0, 4'hF);
      start_panel(h, 8000, 48'hFF00_0000_0000, 64'h100, 8, 1'b0);
      clk_cycles(20);
      table_write_at_reset(h, 60 + i, 32'h7200_0000 + 32'(i << 4), widths[i % 3], 1'b1, i % 2 == 0);
    end
    $display("table writes across rst_n: %0d completed, %0d refused, %0d of the writes at generator reads completed",
             table_reset_done, table_reset_refused, table_reset_done - busy_done);
    require(table_reset_refused > 0, "writes at generator reads that were refused");
    require(table_reset_done > busy_done, "writes at generator reads performed in the next cycle");
    require_probes("table_reset");
    if (PROBES_BUILT) require(table_pin_changes > 200, "offset-table pin changes watched");
  endtask

  // The outcome of an offset-table write, with its setup phase in the pclk cycle that starts at
  // edge0, across an rst_n pulse from fall to rise, on a head whose generator is idle: the pclk edge
  // after the fall at which it is refused, or 0 if the clk side performs it. An access phase seen
  // with the registered flag is refused at once, at edge 2. Otherwise req rises at the second edge
  // of the access, edge 1 if the fall comes in the access phase's first cycle, and the clk side is
  // stepped cycle by cycle. Its synchronized req in a cycle is req at the clk edge before the one
  // that starts the cycle. Out of reset, it performs the write in a cycle in which it sees req
  // high, once it has seen req low in an earlier cycle since its reset. It is in reset from the
  // second clk edge after the fall to cycle 0, which the third clk edge after the rise starts. A
  // write not performed while req is high is refused at edge 5.
  function automatic int pulse_outcome(realtime edge0, realtime fall, realtime rise);
    longint clk_period = 2 * in_ps(clk_half);
    longint req_edge = in_ps(edge0 + 4.0 * pclk_half);
    longint reset_from = in_ps(clk_edge_after(clk_edge_after(fall)));
    longint reset_to = in_ps(clk_edge_after(clk_edge_after(clk_edge_after(rise))));
    realtime refusal = fall;
    longint cycle;
    bit low_seen = 1'b1;
    bit req_seen;

    if (fall < edge0 + 2.0 * pclk_half) return 2;
    for (int i = 0; i < 5; i++) refusal = pclk_edge_after(refusal);
    cycle = in_ps(clk_edge_after(edge0 + 4.0 * pclk_half - 2.0 * clk_half));
    while (cycle - clk_period < in_ps(refusal)) begin
      req_seen = cycle - clk_period > req_edge;
      if (cycle >= reset_from && cycle < reset_to)
        low_seen = 1'b0;
      else begin
        if (cycle == reset_to) low_seen = 1'b0;
        if (low_seen && req_seen) return 0;
        if (!req_seen) low_seen = 1'b1;
      end
      cycle += clk_period;
    end
    return 5;
  endfunction

  // An offset-table write of head 1 across an rst_n pulse that falls at edge0 + fall, with edge0
  // the pclk edge that starts the setup phase. Its outcome must be as pulse_outcome gives, with one
  // completion, the entry as the outcome leaves it, and a transfer right after it answered alone.
  int pulse_refused_edge2 = 0;
  int pulse_refused_edge5 = 0;
  int pulse_performed_count = 0;
  int pulse_edgeless_refused = 0;

  task automatic write_across_pulse(int zone, logic [31:0] value, realtime fall, realtime width, string label);
    logic [12:0] address = table_address(1, zone);
    logic [31:0] old_value = table_shadow[1][zone];
    logic [31:0] after;
    logic [31:0] unused;
    realtime edge0;
    realtime period = 2.0 * pclk_half;
    realtime fall_time;
    longint fall_cycle;
    longint rise_cycle;
    longint answer_cycle = -1;
    int refusal_edge = 0;
    int answers = 0;
    int edges;
    bit error;
    bit dropped;
    bit risen = 1'b0;
    string what;

    @(posedge pclk);
    edge0 = $realtime;
    fall_time = edge0 + fall;
    if (at_clk_edge(fall_time)) fall_time -= 0.002;
    if (at_clk_edge(fall_time + width)) width += 0.002;

    refusal_edge = pulse_outcome(edge0, fall_time, fall_time + width);
    what = $sformatf("an rst_n pulse of %0.3f ns falling %0.3f ns after the setup edge (%s)", width, fall_time - edge0, label);

    fork
      apb_access(1'b1, address, value, unused, error, dropped);
      begin
        #(fall_time - $realtime);
        rst_n = 1'b0;
        fall_cycle = pclk_cycle;
        #(width);
        rst_n = 1'b1;
        rise_cycle = pclk_cycle;
        risen = 1'b1;
      end
      begin
        while (!risen || psel) begin
          @(negedge pclk);
          if (psel && penable && pready) begin
            answers++;
            answer_cycle = pclk_cycle;
          end
        end
      end
      begin
        wait (risen);
        edges = 0;
        while (answers == 0 && edges < 8) begin
          @(posedge pclk);
          edges++;
        end
        @(negedge pclk);
        if (answers == 0 && !(psel && penable && pready))
          fail($sformatf("no pready within 8 pclk cycles of rst_n rising for a write to table 1 across %s", what));
      end
    join

    if (dropped || answers != 1)
      fail($sformatf("write to table 1 entry %0d across %s: %0d completions, dropped %b", zone, what, answers, dropped));
    if (error != (refusal_edge != 0))
      fail($sformatf("write to table 1 entry %0d across %s completed with pslverr %b, expected %s", zone, what, error,
                     refusal_edge != 0 ? $sformatf("a refusal at pclk edge %0d after the fall", refusal_edge) : "it performed"));
    if (error && answer_cycle - fall_cycle != refusal_edge)
      fail($sformatf("write to table 1 entry %0d across %s refused at pclk edge %0d after the fall, expected %0d", zone, what,
                     answer_cycle - fall_cycle, refusal_edge));
    read_right_after(1, zone, error ? old_value : value, what);
    recover_clk_domain();
    apb_read(address, after);
    if (after != (error ? old_value : value))
      fail($sformatf("table 1 entry %0d reads %h after a write of %h across %s with pslverr %b, expected %h", zone, after,
                     value, what, error, error ? old_value : value));
    table_shadow[1][zone] = after;

    if (refusal_edge == 2) pulse_refused_edge2++;
    if (refusal_edge == 5) pulse_refused_edge5++;
    if (refusal_edge == 0) pulse_performed_count++;
    if (refusal_edge == 5 && rise_cycle == fall_cycle) pulse_edgeless_refused++;
  endtask

  function automatic void clear_pulse_counts();
    pulse_refused_edge2 = 0;
    pulse_refused_edge5 = 0;
    pulse_performed_count = 0;
    pulse_edgeless_refused = 0;
  endfunction

  // rst_n falls 1 ps before the pclk edges around an access, and at other points of its cycles,
  // for a pulse of a few ns and one of two and a half pclk periods
  task automatic run_bridge_reset();
    realtime period = 2.0 * pclk_half;
    realtime widths [2] = '{4.0, 2.5 * period};
    int count = 0;

    clear_pulse_counts();
    for (int z = 0; z < 32; z++) write_table(1, z, 3 * z, z);
    foreach (widths[w]) begin
      for (int k = 1; k <= 5; k++) begin
        write_across_pulse(count % 32, 32'h7400_0000 + 32'(count), k * period - 0.001,
                           widths[w], $sformatf("1 ps before P%0d", k));
        count++;
      end
      for (int i = 0; i < 8; i++) begin
        write_across_pulse(count % 32, 32'h7400_0000 + 32'(count), period * (1.05 + 0.3 * i), widths[w], "within the access");
        count++;
      end
    end
    $display("writes across rst_n pulses near pclk edges: %0d refused at edge 2, %0d at edge 5, %0d performed",
             pulse_refused_edge2, pulse_refused_edge5, pulse_performed_count);
    require(pulse_refused_edge2 > 0 && pulse_refused_edge5 > 0 && pulse_performed_count > 0, "each outcome of an access across rst_n");
    require_probes("bridge_reset");
    if (PROBES_BUILT) require(bridge_term_changes > 50, "bridge term changes watched");
  endtask

  // Pulses of 1.5 to 6 ns that fall and rise between two pclk edges while a table write waits for
  // the clk side, its req high. Those that fall before the first clk edge after req rises reset the
  // clk side before it performs the write, and the others after it. Every write must complete
  // within 8 pclk cycles of rst_n rising, with pslverr where it was not performed.
  task automatic run_pulse_wait();
    realtime period = 2.0 * pclk_half;
    realtime widths [3] = '{1.5, 3.0, 6.0};
    realtime req_edge;
    realtime first_clk;
    realtime second_clk;
    realtime fall;
    int count = 0;

    clear_pulse_counts();
    for (int z = 0; z < 32; z++) write_table(1, z, 5 * z, -z);
    foreach (widths[w])
      for (int i = 0; i < 12; i++) begin
        real fraction = (real'(i / 2) + 0.5) / 6.0;
        req_edge = pclk_edge_after($realtime) + 2.0 * period;
        first_clk = clk_edge_after(req_edge);
        second_clk = clk_edge_after(first_clk);
        if (i % 2 == 0)
          fall = req_edge + 0.01 + (first_clk - req_edge - 0.02) * fraction;
        else
          fall = first_clk + 0.01 + (second_clk - first_clk - 0.02) * fraction;
        if (fall + widths[w] > req_edge + period - 0.3) fall = req_edge + period - 0.3 - widths[w];
        write_across_pulse(count % 32, 32'h7500_0000 + 32'(count), fall - (req_edge - 2.0 * period), widths[w],
                           "between two pclk edges after req rose");
        count++;
      end
    $display("short rst_n pulses at a waiting table write: %0d refused at edge 5 (%0d held no pclk edge), %0d performed",
             pulse_refused_edge5, pulse_edgeless_refused, pulse_performed_count);
    require(pulse_edgeless_refused > 0, "waiting writes refused after a pulse that held no pclk edge");
    require(pulse_performed_count > 0, "writes performed before a short pulse reset the clk domain");
  endtask

  // One-word rows at full rate into a panel of 65,535 rows on head 0 and one of 65,534 on head 1.
  // The targets lie one count apart, so every row is hit as soon as the generator issues it, and
  // each fires once its word is in the bank and is released when the next row fires. The writer's
  // row goes past ROWS by the two held words that end rows, and the stream offers rows beyond ROWS,
  // of which the writer takes at most those two.
  task automatic run_long_panel();
    int rows [2] = '{65535, 65534};
    longint taken [2];
    logic [31:0] data;
    logic [31:0] status;

    bring_up(4'h3);
    prefill(4'h3);
    for (int h = 0; h < 2; h++) write_zones(h, rows[h], 15, 0, 2 * h + 3);
    clear_status();
    for (int h = 0; h < 2; h++) begin
      row_words[h] = 1;
      taken[h] = transfer_count[h];
      start_panel(h, rows[h], start_ahead(60, h), stage_vel / 4, 15);
      source_rows[h] = rows[h] + 16;
    end
    for (int h = 0; h < 2; h++) wait_strobes(h, rows[h], 3 * rows[h]);
    clk_cycles(400);
    for (int h = 0; h < 2; h++) begin
      if (transfer_count[h] - taken[h] > rows[h] + 2)
        fail($sformatf("head %0d took %0d raster words into a panel of %0d one-word rows, at most 2 more than its rows",
                       h, transfer_count[h] - taken[h], rows[h]));
      taken[h] = transfer_count[h];
    end
    clk_cycles(2000);
    read_status(status);
    for (int h = 0; h < 2; h++) begin
      if (transfer_count[h] != taken[h] || rs_ready[h])
        fail($sformatf("head %0d takes raster words after the last row of its panel of %0d", h, rows[h]));
      apb_read(head_address(h, A_HEAD_STATUS), data);
      if (data[15:0] != 16'(rows[h]) || data[17:16] != 2'b10)
        fail($sformatf("head %0d HEAD_STATUS %h after its panel of %0d rows, expected %0d hits, active and not armed", h, data,
                       rows[h], rows[h]));
    end
    if (status[S_DONE +: 2] != 2'b11) fail($sformatf("STATUS %h after the long panels, expected done on heads 0 and 1", status));
    $display("long panels: %0d and %0d rows, %0d rows checked word by word", rows[0], rows[1], rows_checked);

    // the next panel on head 0 takes its own words from its start
    row_words[0] = 0;
    write_table(0, 0, 0, 5);
    start_panel(0, 8, start_ahead(300, 2), stage_vel * 64, 8);
    wait_panels(4'h1, 1500);
    require(rows_checked > 60000, "checked rows");
  endtask

  // ROWS is taken at the panel start. A finished panel of one row stays finished when ROWS is raised
  // before the next start, while the stream already offers the next panel's rows, a short row 0 of
  // 3 words and full rows after it. ROWS written after a start changes nothing in that panel.
  task automatic run_rows_start();
    logic [31:0] data;
    logic [31:0] status;
    longint checked;

    bring_up(4'h3);
    prefill(4'h3);
    for (int h = 0; h < 2; h++) write_table(h, 0, 0, 2 * h - 3);
    clear_status();

    start_panel(0, 1, start_ahead(300, 1), stage_vel * 64, 8);
    wait_panels(4'h1, 1000);
    row_length[0][0] = 3;
    checked = rows_checked;
    start_panel(0, 8, start_ahead(400, 2), stage_vel * 64, 8, 1'b1, 1'b1);
    wait_panels(4'h1, 2000);
    if (head_strobes[0] != 8 || rows_checked - checked != 8)
      fail($sformatf("head 0 sent %0d rows of its panel of 8, %0d checked word by word, after a panel of one row",
                     head_strobes[0], rows_checked - checked));
    row_length[0][0] = ROW_WORDS;
    read_status(status);
    if (status[S_DONE] != 1'b1 || status[S_ROW_LENGTH] != 1'b1 || status[S_OVERRUN] != 1'b0)
      fail($sformatf("STATUS %h, expected done and the row-length flag of the short row on head 0", status));
    apb_read_check(head_address(0, A_ROWS));

    // raised after the start
    start_panel(1, 4, start_ahead(300, 3), stage_vel * 64, 8);
    wait_strobes(1, 1, 1000);
    apb_write(head_address(1, A_ROWS), 32'd8);
    wait_panels(4'h2, 1000);
    clk_cycles(600);
    apb_read(head_address(1, A_HEAD_STATUS), data);
    if (head_strobes[1] != 4 || data[15:0] != 16'd4)
      fail($sformatf("head 1 sent %0d rows and hit %0d in its panel of 4, with ROWS raised to 8 after the start",
                     head_strobes[1], data[15:0]));
    apb_read_check(head_address(1, A_ROWS));

    // lowered after the start
    clear_status();
    start_panel(1, 6, start_ahead(300, 0), stage_vel * 64, 8);
    wait_strobes(1, 1, 1000);
    apb_write(head_address(1, A_ROWS), 32'd2);
    wait_panels(4'h2, 1000);
    read_status(status);
    if (status[S_DONE +: 2] != 2'b10) fail($sformatf("STATUS %h, expected done on head 1 alone", status));
    apb_read_check(head_address(1, A_ROWS));
    require(rows_checked > 20, "checked rows");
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
    expected = clk_cycle + apb_lead(300) + 4;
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

    // The samples already in flight are 150 cycles old, against which gains of 1 and 9 make the
    // loop unstable, so they drain before the gains rise.
    sample_delay = 3;
    clk_cycles(200);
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
      for (int z = 0; z <= (8000 - 1) >> 8; z++) write_table(h, z, z * 16, 0);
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

  // Table reads as the model's clk side makes them. A read waits in every cycle in which its
  // head's generator reads the table, and its word reaches the register beside the table, which
  // takes the generator's words too, two cycles after the read is made. Bit q of race_cases[h]
  // marks a read of head h that waited at a generator read with q entries queued, and bit 2 one
  // whose word then met two queued entries, the second with an offset at least a phase step away.
  logic [2:0] race_cases [HEADS];
  int race_close [HEADS];
  longint race_strobe [HEADS];
  int pair_row [HEADS];
  int race_waits = 0;
  int race_aimed = 0;
  int race_on_time = 0;
  longint race_aim = -1;
  bit race_arrived = 1'b0;
  bit race_waiting = 1'b0;
  longint race_landing = -1;
  int race_head = 0;
  int race_zone = 0;
  logic [15:0] race_hits = '0;
  bit race_two = 1'b0;
  bit race_pending;
  bit race_reading;
  int race_table;
  int race_row;
  int race_step;

  always @(negedge clk) begin
    if (clk_compare_on && rst_n) begin
      race_table = int'(model.held_addr[11:10]);
      race_pending = model.req_low_seen && model.req_stage[1] && !model.ack && model.table_read_stage == 2'b00
                     && model.held_addr[12] && !model.held_write;
      race_reading = model.active[race_table] && model.next_row[race_table] < model.panel_rows[race_table]
                     && model.credit[race_table] < 2'd2;
      if (race_pending && !race_arrived) begin
        race_arrived = 1'b1;
        if (clk_cycle == race_aim) race_on_time++;
      end
      if (race_pending && race_reading) begin
        race_waiting = 1'b1;
        if (model.queue_count[race_table] < 2'd2) race_cases[race_table][model.queue_count[race_table]] = 1'b1;
      end else if (race_pending) begin
        if (race_waiting) begin
          race_waits++;
          race_landing = clk_cycle + 2;
          race_head = race_table;
          race_zone = int'(model.held_addr[9:2]);
        end
        race_waiting = 1'b0;
        race_arrived = 1'b0;
      end

      // a hit in the landing cycle takes the second entry before the word can replace it
      if (clk_cycle == race_landing) begin
        race_hits = model.hit_count[race_head];
        race_two = model.queue_count[race_head] == 2'd2;
      end
      if (clk_cycle == race_landing + 1 && race_two && model.hit_count[race_head] == race_hits) begin
        race_row = ((int'(race_hits) + 2) >> head_zone_shift[race_head]) % 256;
        race_step = int'($signed(table_shadow[race_head][race_row][15:0]))
                    - int'($signed(table_shadow[race_head][race_zone][15:0]));
        if (table_known[race_head][race_row] && table_known[race_head][race_zone] && (race_step >= 256 || race_step <= -256))
          race_cases[race_head][2] = 1'b1;
      end

      // strobes closer than a row
      for (int h = 0; h < head_count; h++)
        if (trig_strobe[h]) begin
          if (clk_cycle - race_strobe[h] < ROW_WORDS) race_close[h]++;
          race_strobe[h] = clk_cycle;
        end
    end
  end

  function automatic realtime cycle_start(longint cycle);
    return real'(2 * cycle - 1) * clk_half;
  endfunction

  // An access reaches the clk side in the cycle that the second clk edge after its request starts,
  // and the bridge raises the request at the second pclk edge of the access. This gives the pclk
  // edge that begins an access arriving in the given cycle, or -1 if there is none. The two clocks
  // never share an edge (even and odd picoseconds), so a pclk edge anywhere in the cycle counts: a
  // margin would leave no edge for any cycle where the periods are commensurate and the edges near.
  function automatic realtime access_begin(longint cycle);
    realtime period = 2.0 * pclk_half;
    realtime first_edge = pclk_offset + pclk_half;
    realtime earliest = cycle_start(cycle - 2);
    realtime request = first_edge + period * $ceil((earliest - first_edge) / period);
    return request < cycle_start(cycle - 1) ? request - 2.0 * period : -1.0;
  endfunction

  // Steps of step_cycles clk cycles after which some step has put a given clk cycle over a pclk
  // edge, wherever the edges lie, or 0 past limit. Step m moves the cycle by m x step_cycles clk
  // periods against the pclk edges, so these shifts modulo the pclk period, for m from 1 to n,
  // must leave no gap longer than one clk period. Picoseconds keep it exact.
  function automatic int steps_to_meet(int step_cycles, int limit);
    longint clk_ps = longint'($floor(2000.0 * clk_half + 0.5));
    longint period_ps = longint'($floor(2000.0 * pclk_half + 0.5));
    longint step_ps = (longint'(step_cycles) * clk_ps) % period_ps;
    longint shifts [$];
    longint gap;
    for (int n = 1; n <= limit; n++) begin
      shifts.push_back((longint'(n) * step_ps) % period_ps);
      shifts.sort();
      gap = shifts[0] + period_ps - shifts[shifts.size() - 1];
      for (int i = 1; i < shifts.size(); i++)
        if (shifts[i] - shifts[i - 1] > gap) gap = shifts[i] - shifts[i - 1];
      if (gap <= clk_ps) return n;
    end
    return 0;
  endfunction

  // the step from low to high cycles that needs the fewest steps
  function automatic int spread_step(int low, int high, int limit, output int steps);
    int best = 0;
    int count;
    steps = 0;
    for (int cycles = low; cycles <= high; cycles++) begin
      count = steps_to_meet(cycles, limit);
      if (count > 0 && (steps == 0 || count < steps)) begin
        best = cycles;
        steps = count;
      end
    end
    if (steps == 0)
      fail($sformatf("no step of %0d to %0d cycles meets every pclk phase within %0d steps", low, high, limit));
    return best;
  endfunction

  // Hit cycle of a target armed no earlier than armed_from, from the model's tracker in the middle
  // of a cycle. Two cycles on, the last phase position is the position now plus N - 1 phase steps.
  function automatic longint hit_cycle(logic [47:0] target, longint armed_from);
    logic [47:0] last_phase = model.position + 48'(N_PHASES - 1) * {{16{model.step[31]}}, model.step};
    longint distance = longint'($signed(target - last_phase));
    longint travel = longint'($signed(model.velocity));
    longint cycle = clk_cycle + 2;
    if (travel <= 0) return -1;
    if (distance > 0) cycle += (distance + travel - 1) / travel;
    return cycle > armed_from ? cycle : armed_from;
  endfunction

  // A read aimed at the cycle after a hit, in which the generator refills the queue, or after the
  // first hit of a close pair at either of the next two cycles, the second of which finds the queue
  // empty. Heads that still lack a case come first.
  task automatic race_read(int zone);
    realtime best = -1.0;
    int best_rank = 2;
    int best_head = 0;
    longint best_cycle = 0;
    longint hit;
    realtime begin_time;
    int rank;
    int row;
    logic [31:0] data;
    bit error;
    bit dropped;

    @(negedge clk);
    for (int h = 0; h < head_count; h++)
      if (model.armed[h]) begin
        row = int'(model.hit_count[h]);
        hit = hit_cycle(model.armed_target[h], clk_cycle);
        for (int i = 0; i <= int'(model.queue_count[h]); i++) begin
          if (i > 0) hit = hit_cycle(model.queue_target[h][i - 1], hit + 1);
          for (int delay = 1; delay <= (row + i == pair_row[h] ? 2 : 1); delay++) begin
            begin_time = access_begin(hit + delay);
            rank = (row + i == pair_row[h] && !race_cases[h][0]) || race_cases[h][2:1] != 2'b11 ? 0 : 1;
            if (begin_time > $realtime + 6.0 * pclk_half && hit + delay < clk_cycle + 200
                && (rank < best_rank || (rank == best_rank && begin_time < best))) begin
              best = begin_time;
              best_rank = rank;
              best_head = h;
              best_cycle = hit + delay;
            end
          end
        end
      end
    if (best < 0.0) begin
      clk_cycles(4);
      return;
    end

    while ($realtime < best - 1.0) @(posedge pclk);
    race_aim = best_cycle;
    race_aimed++;
    apb_access(1'b0, table_address(best_head, zone), '0, data, error, dropped);
    if (error || dropped || data !== table_shadow[best_head][zone])
      fail($sformatf("read of table %0d entry %0d returned %h (pslverr %b, dropped %b), expected %h",
                     best_head, zone, data, error, dropped, table_shadow[best_head][zone]));
    pclk_cycles(2);
  endtask

  function automatic bit panels_hit(int rows);
    for (int h = 0; h < head_count; h++)
      if (model.hit_count[h] != 16'(rows)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit race_cases_met();
    for (int h = 0; h < head_count; h++)
      if (race_cases[h][2:1] != 2'b11) return 1'b0;
    return race_cases[0][0] || race_cases[1][0] || race_cases[2][0] || race_cases[3][0];
  endfunction

  // offset-table reads against the generator of a running head
  task automatic run_table_race();
    int rows = 24;
    int offset;
    int reads = 0;
    int shift;
    int steps;
    int rounds = 0;
    longint deadline;
    logic [31:0] status;

    bring_up(4'hF);
    for (int h = 0; h < head_count; h++) race_cases[h] = '0;
    shift = spread_step(1, 63, 7, steps);

    // Rows are 64 cycles apart and each offset is one to four counts above the one before, so
    // that no row overruns, apart from one close pair. The pair's first row is moved 128 counts
    // late and its second 128 counts early, and the second is hit in the cycle after the first.
    // Since that hit can come up to a cycle after the second target is passed, the row after the
    // pair gets eight counts more. The entries read lie 40 to 120 counts late, away from every
    // entry that is queued. Rows 64 cycles apart can meet one pclk phase again and again, so each
    // round starts its panels shift cycles later than the one before, and rounds go on, up to
    // eight, until every case has been met.
    for (int round = 0; round < 2 || (round < 8 && !race_cases_met()); round++) begin
      rounds++;
      for (int h = 0; h < head_count; h++) begin
        pair_row[h] = 6 + h + 2 * (round % 2);
        offset = -40 * 256;
        for (int z = 0; z < rows; z++) begin
          if (z == pair_row[h]) offset = 32767;
          if (z == pair_row[h] + 1) offset = -32768;
          apb_write(table_address(h, z), {4'(test_random()), 12'(test_range(-2048, 2047)), 16'(offset)});
          offset += test_range(256, 1024) + (z == pair_row[h] + 1 ? 8 * 256 : 0);
        end
        for (int z = 64; z < 68; z++)
          apb_write(table_address(h, z), {4'(test_random()), 12'(test_range(-2048, 2047)),
                                          16'(test_range(40 * 256, 120 * 256))});
      end
      for (int h = 0; h < head_count; h++) begin
        for (int z = 0; z < rows; z++) apb_read_check(table_address(h, z));
        for (int z = 64; z < 68; z++) apb_read_check(table_address(h, z));
      end
      clear_status();

      for (int h = 0; h < head_count; h++) begin
        race_close[h] = 0;
        race_strobe[h] = -ROW_WORDS;
        start_panel(h, rows, start_ahead(300 + round * shift, h), stage_vel * 64, 0);
      end
      deadline = clk_cycle + 3000;
      while (!panels_hit(rows) && clk_cycle < deadline) begin
        race_read(64 + reads % 4);
        reads++;
      end
      wait_panels(4'hF, 1500);

      read_status(status);
      if (status[S_DONE +: 4] != 4'hF || status[S_OVERRUN +: 4] != 4'hF || status[S_ROW_LENGTH +: 4] != 0
          || status[S_UNDERRUN +: 4] != 0)
        fail($sformatf("STATUS %h, expected done and overrun on every head and no other flag", status));
      for (int h = 0; h < head_count; h++)
        if (race_close[h] != 1)
          fail($sformatf("head %0d gave %0d strobes less than a row apart, expected only the close pair", h, race_close[h]));
    end

    $display("table reads: %0d aimed, %0d arriving in the aimed cycle, %0d waiting for the generator, %0d rounds %0d cycles apart",
             race_aimed, race_on_time, race_waits, rounds, shift);
    for (int h = 0; h < head_count; h++)
      $display("head %0d: a read waited with the queue empty %b, with one entry %b, and met two entries %b",
               h, race_cases[h][0], race_cases[h][1], race_cases[h][2]);
    for (int h = 0; h < head_count; h++)
      require(race_cases[h][2:1] == 2'b11, $sformatf("head %0d table reads at generator reads", h));
    require(race_cases[0][0] || race_cases[1][0] || race_cases[2][0] || race_cases[3][0],
            "a table read at a generator read with the queue empty");
  endtask

  // the traffic that a mix must give
  function automatic bit mix_traffic_met();
    return total_strobes() > 50 && rows_checked > 10;
  endfunction

  // Seeded mix of all of the above. Each draw is a statement of its own, in the order in which
  // sign-off's build took them, because simulators evaluate the arguments of one call in
  // different orders. A seed whose 40 steps give too little traffic draws further steps, up to
  // 80.
  task automatic run_random();
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    bit dropped;

    bring_up(4'hF);
    prefill(4'hF);
    for (int h = 0; h < head_count; h++)
      for (int z = 0; z < 64; z++) begin
        int shift = test_range(-2048, 2047);
        int offset = test_range(-300, 300);
        write_table(h, z, offset, shift);
      end

    for (int step = 0; step < 40 || (step < 80 && !mix_traffic_met()); step++) begin
      int choice = test_range(0, 15);
      int h = test_range(0, 3);
      case (choice)
        0, 1, 2, 3: begin
          int rows = test_range(1, 24);
          int spacing = test_range(20, 120);
          source_stall_percent[h] = test_range(0, 2) == 0 ? test_range(0, 50) : 0;
          for (int r = 0; r < 64; r++)
            row_length[h][r] = test_range(0, 7) == 0 ? test_range(1, 90) : ROW_WORDS;
          if (ctrl_shadow[4 + h]) begin
            int zone_shift = test_range(0, 3);
            int phase = test_range(0, N_PHASES - 1);
            int lead = test_range(30, 300);
            start_panel(h, rows, start_ahead(lead, phase), stage_vel * spacing, zone_shift);
          end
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
        12: set_sample_interval(test_range(1, 12));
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
    string tests [$];
    int first;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    draw_pclk(test_name, seed);
    test_rng ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    source_rng ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;

    // +model_compare=0 turns the comparison with the model off, so that the bench's own checks
    // can be measured alone against hand-made faults
    void'($value$plusargs("model_compare=%d", model_compare));
    void'($value$plusargs("probes=%d", probes_asked));

    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == "+") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end

    foreach (tests[i]) begin
      $display("run %s, seed %0d, clk period %0.4f ns, pclk period %0.3f ns, pclk offset %0.3f ns%s", tests[i], seed,
               2.0 * clk_half, 2.0 * pclk_half, pclk_offset, model_compare ? "" : ", model comparison off");
      power_up();
      case (tests[i])
        "workload": run_workload();
        "reset_clk": run_reset_clk();
        "reset_pclk": run_reset_pclk();
        "reset_pulse": run_reset_pulse();
        "table_reset": run_table_reset();
        "bridge_reset": run_bridge_reset();
        "pulse_wait": run_pulse_wait();
        "long_panel": run_long_panel();
        "rows_start": run_rows_start();
        "disable": run_disable();
        "early_hit": run_early_hit();
        "timebase": run_timebase();
        "overrun": run_overrun();
        "shifts": run_shifts();
        "row_length": run_row_length();
        "table": run_table();
        "table_race": run_table_race();
        "random": run_random();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
      clk_cycles(100);
      print_summary();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
