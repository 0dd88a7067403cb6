// ============================================================================
// smap_mute_reset_tb.sv
// MUTE register and chain mute across each reset
// ============================================================================

`timescale 1ns/1ps

module smap_mute_reset_tb;

  import smap_model_pkg::*;
  import smap_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam real FH_PERIOD_NS   = 2.56;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real FH_PHASE_NS    = 0.31;
  localparam real RING_PHASE_NS  = 1.13;

  // The design's core_clk, unless +period_ns gives another. It is read in the
  // initializer, before any process, because the mute model takes it at time 0.
  function automatic real core_period_arg();
    real period = 0.626;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  real  core_period_ns = core_period_arg();
  logic core_clk       = 1'b0;
  logic fh_clk         = 1'b0;
  logic ring_clk       = 1'b0;

  always #(core_period_ns / 2.0) core_clk = !core_clk;

  initial begin
    #(FH_PHASE_NS);
    forever #(FH_PERIOD_NS / 2.0) fh_clk = !fh_clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end

  // ==========================================================================
  // Design and bench components
  // ==========================================================================
  logic         core_rst_n = 1'b1;
  logic         fh_rst_n   = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [255:0] ingress_data;
  logic         ingress_valid;
  logic [8:0]   ingress_credit;
  logic [127:0] egress_data;
  logic [3:0]   egress_valid;
  logic [3:0]   egress_symbol_start;
  logic [39:0]  beam_command;
  logic [3:0]   beam_strobe;
  logic [7:0]   ring_in;
  logic [7:0]   ring_out;
  logic [15:0]  scan_out;

  smap dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fh_clk              (fh_clk),
    .fh_rst_n            (fh_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ingress_data        (ingress_data),
    .ingress_valid       (ingress_valid),
    .ingress_credit      (ingress_credit),
    .egress_data         (egress_data),
    .egress_valid        (egress_valid),
    .egress_symbol_start (egress_symbol_start),
    .beam_command        (beam_command),
    .beam_strobe         (beam_strobe),
    .ring_in             (ring_in),
    .ring_out            (ring_out),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (16'h0000),
    .scan_out            (scan_out)
  );

  smap_sender u_sender (
    .fh_clk         (fh_clk),
    .fh_rst_n       (fh_rst_n),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .ingress_credit (ingress_credit),
    .ingress_data   (ingress_data),
    .ingress_valid  (ingress_valid)
  );

  smap_egress_checker u_egress (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fh_rst_n            (fh_rst_n),
    .ring_rst_n          (ring_rst_n),
    .egress_data         (egress_data),
    .egress_valid        (egress_valid),
    .egress_symbol_start (egress_symbol_start),
    .beam_command        (beam_command),
    .beam_strobe         (beam_strobe)
  );

  smap_ring_master u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // ==========================================================================
  // East port tally of the current symbol
  // ==========================================================================
  // Kept apart from the model: a muted chain sends no non-zero word, an
  // unmuted one sends mostly non-zero words, and every chain carries one
  // valid word per subcarrier of each enabled carrier.
  int east_symbols  = 0;
  int valid_words   [CHAINS];
  int nonzero_words [CHAINS];

  always @(posedge core_clk) begin
    if (egress_symbol_start[0] === 1'b1) begin
      east_symbols++;
      for (int c = 0; c < CHAINS; c++) begin
        valid_words[c]   = 0;
        nonzero_words[c] = 0;
      end
    end
    for (int c = 0; c < CHAINS; c++)
      if (egress_valid[c] === 1'b1) begin
        valid_words[c]++;
        if (egress_data[32 * c +: 32] !== 32'd0)
          nonzero_words[c]++;
      end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  typedef enum int {KIND_CORE, KIND_FH, KIND_RING} reset_kind_t;

  localparam real CORE_RESET_NS  = 80.0;
  localparam real FH_RESET_NS    = 20.5;
  localparam real RING_RESET_NS  = 80.0;
  localparam real WRITE_DELAY_NS = 50.0;

  // Held long enough for four frames to pass while it is asserted
  localparam real WRITE_RESET_NS = 500.0;

  reset_kind_t kind;
  string       kind_name;

  // A reset edge on a clock edge is a race in simulation, so each edge is
  // moved a few picoseconds clear of all three clocks.
  function automatic bit near_clock_edge();
    longint now_ps;
    longint core_half_ps;
    longint fh_phase_ps;
    longint fh_period_ps;
    longint ring_phase_ps;
    longint ring_period_ps;
    now_ps         = longint'($realtime * 1000.0);
    core_half_ps   = longint'(core_period_ns * 500.0);
    fh_phase_ps    = longint'(FH_PHASE_NS * 1000.0);
    fh_period_ps   = longint'(FH_PERIOD_NS * 1000.0);
    ring_phase_ps  = longint'(RING_PHASE_NS * 1000.0);
    ring_period_ps = longint'(RING_PERIOD_NS * 1000.0);
    for (longint d = -2; d <= 2; d++)
      if ((now_ps + d) % core_half_ps == 0 ||
          (now_ps + d - fh_phase_ps) % (fh_period_ps / 2) == 0 ||
          (now_ps + d - ring_phase_ps) % (ring_period_ps / 2) == 0)
        return 1;
    return 0;
  endfunction

  task automatic drive_reset(bit level);
    while (near_clock_edge())
      #0.003;
    note($sformatf("%s reset %s", kind_name, level ? "released" : "asserted"));
    case (kind)
      KIND_CORE: core_rst_n = level;
      KIND_FH:   fh_rst_n   = level;
      default: begin
        if (!level)
          node_registers.reset();
        ring_rst_n = level;
      end
    endcase
  endtask

  // Configuration transfer and the first ring edges after release
  task automatic settle();
    if (kind == KIND_RING)
      settle_until = $realtime + 250.0;
    u_ring.idle(40);
  endtask

  task automatic initial_reset();
    #0.05;
    core_rst_n = 1'b0;
    fh_rst_n   = 1'b0;
    ring_rst_n = 1'b0;
    #100.0;
    while (near_clock_edge())
      #0.003;
    core_rst_n = 1'b1;
    fh_rst_n   = 1'b1;
    ring_rst_n = 1'b1;

    settle_until = $realtime + 250.0;
    u_ring.idle(4);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  localparam real SYMBOL_LIMIT_NS = 60000.0;

  int          checks       = 0;
  int          misses       = 0;
  int          symbols_sent = 0;
  bit          reported     = 0;
  logic [9:0]  beams [CHAINS];

  task automatic expect_register(string step, logic [7:0] address, logic [15:0] value);
    logic [15:0] read_value;
    checks++;
    u_ring.read(address, read_value);
    if (read_value !== value) begin
      misses++;
      fail($sformatf("step %s: register %02h reads %04h, expected %04h", step, address, read_value, value));
    end else begin
      note($sformatf("step %s: register %02h reads %04h", step, address, read_value));
    end
  endtask

  task automatic check_east(string step, logic [3:0] mute, logic [1:0] carriers);
    int words;
    int errors_before;
    words         = SUBCARRIERS * (int'(carriers[0]) + int'(carriers[1]));
    errors_before = errors;
    checks++;
    if (east_symbols != symbols_sent)
      fail($sformatf("step %s: %0d symbols started on the east port, %0d sent", step, east_symbols, symbols_sent));
    for (int c = 0; c < CHAINS; c++) begin
      if (valid_words[c] != words)
        fail($sformatf("step %s: chain %0d carried %0d valid words, expected %0d for CARRIERS %02b",
                       step, c, valid_words[c], words, carriers));
      if (mute[c] && nonzero_words[c] != 0)
        fail($sformatf("step %s: chain %0d sent %0d non-zero words, muted by MUTE %04b",
                       step, c, nonzero_words[c], mute));
      if (!mute[c] && nonzero_words[c] < words / 2)
        fail($sformatf("step %s: chain %0d sent %0d non-zero words of %0d, unmuted by MUTE %04b",
                       step, c, nonzero_words[c], words, mute));
    end
    note($sformatf("step %s: symbol %0d, non-zero words of chains 0 to 3: %0d %0d %0d %0d of %0d valid, MUTE %04b expected",
                   step, symbols_sent - 1, nonzero_words[0], nonzero_words[1], nonzero_words[2],
                   nonzero_words[3], valid_words[0], mute));
    if (errors != errors_before)
      misses++;
  endtask

  // One closed burst of one symbol, judged once it has left
  task automatic send_symbol(string step, logic [3:0] mute, logic [1:0] carriers);
    int      target;
    realtime start;
    target = symbols_checked + 1;
    void'(plan_symbol(beams, 2'b11, 9'd0, 1));
    symbols_sent++;
    start = $realtime;
    while (symbols_checked < target && $realtime - start < SYMBOL_LIMIT_NS)
      @(posedge core_clk);
    if (symbols_checked < target) begin
      checks++;
      misses++;
      fail($sformatf("step %s: symbol %0d never left the east port", step, symbols_sent - 1));
      return;
    end
    repeat (4) @(posedge core_clk);
    check_east(step, mute, carriers);
  endtask

  task automatic report();
    u_egress.final_check();
    if (errors == 0)
      $display("MUTE RESETS PASS %s reset: %0d checks", kind_name, checks);
    else
      $display("MUTE RESETS FAIL %s reset: %0d of %0d checks missed, %0d errors", kind_name, misses, checks, errors);
    reported = 1;
    $finish;
  endtask

  final begin
    if (!reported)
      $display("MUTE RESETS FAIL %s reset: %0d of %0d checks missed, %0d errors, run stopped before its end",
               kind_name, misses, checks, errors);
  end

  initial begin
    #400000.0;
    fail("watchdog: run did not end");
    report();
  end

  // ==========================================================================
  // Scenario
  // ==========================================================================
  // The ring node is out of reset during a core or fh reset, so it takes a
  // write then and the core side gets the value after release. In a ring
  // reset ring_in is ignored and every register returns to its reset value.
  task automatic run_kind();
    realtime asserted;
    bit      ring;
    ring = kind == KIND_RING;

    initial_reset();
    same_beams(beams, 40);

    // baseline
    u_ring.write(ADDR_MUTE, 16'h0005);
    expect_register("before", ADDR_MUTE, 16'h0005);
    send_symbol("before", 4'b0101, 2'b11);

    // writes while the reset is held; ring_out is 0 in a ring reset, so a
    // read made then returns 0
    drive_reset(1'b0);
    asserted = $realtime;
    #(WRITE_DELAY_NS);
    u_ring.write(ADDR_MUTE, 16'h000a);
    u_ring.write(ADDR_CARRIERS, 16'h0001);
    expect_register("in reset", ADDR_MUTE,     ring ? 16'h0000 : 16'h000a);
    expect_register("in reset", ADDR_CARRIERS, ring ? 16'h0000 : 16'h0001);
    if ($realtime - asserted > WRITE_RESET_NS - 2.0 * RING_PERIOD_NS)
      fail($sformatf("bench: frames took %0.1f ns of a %0.1f ns reset", $realtime - asserted, WRITE_RESET_NS));
    #(WRITE_RESET_NS - ($realtime - asserted));
    drive_reset(1'b1);
    settle();
    expect_register("after writes in reset", ADDR_MUTE,     ring ? 16'h0000 : 16'h000a);
    expect_register("after writes in reset", ADDR_CARRIERS, ring ? 16'h0003 : 16'h0001);
    u_ring.read_all();
    send_symbol("after writes in reset", ring ? 4'b0000 : 4'b1010, ring ? 2'b11 : 2'b01);

    // minimum-length reset with MUTE set
    u_ring.write(ADDR_CARRIERS, 16'h0003);
    u_ring.write(ADDR_MUTE, 16'h0006);
    expect_register("before reset", ADDR_MUTE, 16'h0006);
    send_symbol("before reset", 4'b0110, 2'b11);
    drive_reset(1'b0);
    case (kind)
      KIND_CORE: #(CORE_RESET_NS);
      KIND_FH:   #(FH_RESET_NS);
      default:   #(RING_RESET_NS);
    endcase
    drive_reset(1'b1);
    settle();
    expect_register("after reset", ADDR_MUTE,     ring ? 16'h0000 : 16'h0006);
    expect_register("after reset", ADDR_CARRIERS, 16'h0003);
    u_ring.read_all();
    send_symbol("after reset", ring ? 4'b0000 : 4'b0110, 2'b11);

    report();
  endtask

  initial begin
    int seed;
    seed      = 1;
    kind_name = "core";
    void'($value$plusargs("reset=%s", kind_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_name = {"mute_", kind_name};
    immediate = new();
    immediate.core_period = core_period_ns;
    immediate.ring_period = RING_PERIOD_NS;

    // The model checker reports every wrong sample, thousands for one wrongly
    // muted chain, so the limit is raised to let every step report.
    error_limit = 100000;
    $display("RUN %s seed %0d core period %0.5f ns", test_name, seed, core_period_ns);
    case (kind_name)
      "core": kind = KIND_CORE;
      "fh":   kind = KIND_FH;
      "ring": kind = KIND_RING;
      default: begin
        fail($sformatf("unknown reset %s", kind_name));
        report();
      end
    endcase
    run_kind();
  end

endmodule
