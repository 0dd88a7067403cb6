// ============================================================================
// smap_tb.sv
// Self-checking top-level testbench of the stream mapper
// ============================================================================

`timescale 1ns/1ps

module smap_tb;

  import smap_model_pkg::*;
  import smap_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  localparam real FH_PERIOD_NS   = 2.56;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real CORE_RESET_NS  = 80.0;
  localparam real FH_RESET_NS    = 20.5;
  localparam real RING_RESET_NS  = 80.0;

  // The design's core_clk, unless +period_ns gives another
  real  core_period_ns = 0.626;
  logic core_clk   = 1'b0;
  logic fh_clk     = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic fh_rst_n   = 1'b1;
  logic ring_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.31;
    forever #(FH_PERIOD_NS / 2.0) fh_clk = ~fh_clk;
  end

  initial begin
    #1.13;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Periods as applied, measured over 1000 cycles of each clock
  task automatic measure_period(string name, ref logic clock, input real period_ns);
    real first;
    real last;
    real measured;
    repeat (10) @(posedge clock);
    first = $realtime;
    repeat (1000) @(posedge clock);
    last = $realtime;
    measured = (last - first) / 1000.0;
    note($sformatf("%s period %0.5f ns", name, measured));
    if (measured < 0.99 * period_ns || measured > 1.01 * period_ns)
      fail($sformatf("%s runs at %0.5f ns instead of %0.5f ns", name, measured, period_ns));
  endtask

  initial begin
    #0.01;
    fork
      measure_period("core_clk", core_clk, core_period_ns);
      measure_period("fh_clk", fh_clk, FH_PERIOD_NS);
      measure_period("ring_clk", ring_clk, RING_PERIOD_NS);
    join
  end

  // ==========================================================================
  // Design and bench components
  // ==========================================================================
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
    .test_mode           (scan_test_mode),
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

  smap_ingress_monitor u_ingress (
    .fh_clk         (fh_clk),
    .fh_rst_n       (fh_rst_n),
    .core_rst_n     (core_rst_n),
    .ingress_data   (ingress_data),
    .ingress_valid  (ingress_valid),
    .ingress_credit (ingress_credit)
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
  // Reset tasks
  // ==========================================================================
  // A reset edge that lands on a clock edge is a race in simulation, so reset
  // edges are moved off every clock edge by a few picoseconds.
  function automatic bit near_clock_edge();
    real    now_ns;
    longint now_ps;
    longint core_half_ps;
    now_ns       = $realtime;
    now_ps       = longint'(now_ns * 1000.0);
    core_half_ps = longint'(core_period_ns * 500.0);
    for (longint d = -2; d <= 2; d++) begin
      if ((now_ps + d) % core_half_ps == 0)
        return 1;
      if ((now_ps + d - 310) % 1280 == 0 || (now_ps + d - 1130) % 5000 == 0)
        return 1;
    end
    return 0;
  endfunction

  task automatic off_edge();
    while (near_clock_edge())
      #0.003;
  endtask

  // Headers are held while the edge is placed, so that no set header slips out
  // between the scenario's decision and the reset.
  task automatic pulse_resets(bit core, bit fh, bit ring,
                              real core_ns = CORE_RESET_NS, real fh_ns = FH_RESET_NS,
                              real ring_ns = RING_RESET_NS);
    bit held;
    held         = hold_headers;
    hold_headers = 1;
    off_edge();
    $display("NOTE %0.3f ns [%s]: reset%s%s%s asserted", $realtime, test_name,
             core ? " core" : "", fh ? " fh" : "", ring ? " ring" : "");
    if (ring)
      node_registers.reset();
    if (core)
      core_rst_n = 1'b0;
    if (fh)
      fh_rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    hold_headers = held;

    fork
      if (core) begin
        #(core_ns);
        off_edge();
        core_rst_n = 1'b1;
      end
      if (fh) begin
        #(fh_ns);
        off_edge();
        fh_rst_n = 1'b1;
      end
      if (ring) begin
        #(ring_ns);
        off_edge();
        ring_rst_n = 1'b1;
      end
    join
    if (ring && settle_until < $realtime + 250.0)
      settle_until = $realtime + 250.0;
  endtask

  task automatic initial_reset();
    #0.05;
    pulse_resets(1, 1, 1, 100.0, 100.0, 100.0);
    u_ring.idle(4);
  endtask

  // ==========================================================================
  // Wait tasks
  // ==========================================================================
  task automatic wait_checked(int count, real limit_ns = 60000.0);
    realtime start;
    start = $realtime;
    while (symbols_checked < count) begin
      @(posedge fh_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%0d symbols checked, waited for %0d", symbols_checked, count));
        return;
      end
    end
  endtask

  task automatic wait_started(int count, real limit_ns = 60000.0);
    realtime start;
    start = $realtime;
    while (symbols_started < count) begin
      @(posedge fh_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%0d symbols started, waited for %0d", symbols_started, count));
        return;
      end
    end
  endtask

  // Sender stream at a resource block of a planned symbol
  task automatic wait_stream(int stream, int serial, int rb, real limit_ns = 60000.0);
    realtime start;
    start = $realtime;
    while (!(stream_sequence[stream] == serial && stream_rb[stream] >= rb)) begin
      @(posedge fh_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("stream %0d never reached resource block %0d of symbol %0d", stream, rb, serial));
        return;
      end
    end
  endtask

  task automatic wait_output(int serial, int subcarrier, real limit_ns = 60000.0);
    realtime start;
    start = $realtime;
    while (!(output_symbol == serial && output_subcarrier >= subcarrier)) begin
      @(posedge core_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("subcarrier %0d of symbol %0d never left", subcarrier, serial));
        return;
      end
    end
  endtask

  task automatic wait_headers_sent(int count, real limit_ns = 60000.0);
    realtime start;
    start = $realtime;
    while (headers_sent < count) begin
      @(posedge fh_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%0d set headers sent, waited for %0d", headers_sent, count));
        return;
      end
    end
  endtask

  // Register writes between symbols: every header already sent must have been taken
  task automatic change_register(logic [7:0] address, logic [15:0] data);
    realtime start;
    hold_headers = 1;
    start = $realtime;
    while (headers_not_started() > 0) begin
      @(posedge fh_clk);
      if ($realtime - start > 60000.0) begin
        fail("headers were never taken before a register write");
        break;
      end
    end
    u_ring.write(address, data);
  endtask

  task automatic release_headers();
    hold_headers = 0;
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================
  task automatic finish_run(real limit_ns = 80000.0);
    realtime start;
    start = $realtime;
    while (!(plan.size() == 0 && sender_idle && expected.size() == 0)) begin
      @(posedge core_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("run did not drain: %0d planned, %0d expected, %0d checked",
                       plan.size(), expected.size(), symbols_checked));
        break;
      end
    end
    repeat (200) @(posedge core_clk);
    u_egress.final_check();
    u_ingress.final_check();
    u_ring.read_all();

    $display("SUMMARY test %s: %0d symbols checked, %0d set headers, lead up to %0d, %0d of %0d beats sent %0d cycles after their credit",
             test_name, symbols_checked, headers_sent, max_lead_seen, beats_at_loop, beats_sent, credit_loop);
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Both carriers with one beat of each class every 13.2 fh_clk cycles
  localparam real REQUIRED_MSC_PER_S = 710.0;

  function automatic real rate_msc(int symbols);
    real span_ns;
    span_ns = real'(last_pair_cycle - first_pair_cycle + 1) * core_period_ns;
    return 2.0 * real'(SUBCARRIERS) * real'(symbols) / (span_ns / 1000.0);
  endfunction

  // ==========================================================================
  // Watchdogs
  // ==========================================================================
  real watchdog_ns = 120000.0;

  initial begin
    #(watchdog_ns);
    $display("ERROR watchdog: %0t ns, %0d symbols checked", $realtime, symbols_checked);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    forever begin
      #2000.0;
      if (expected.size() > 0 && fh_rst_n && core_rst_n && $realtime - last_output_time > 40000.0 &&
          $realtime > 40000.0) begin
        fail($sformatf("no egress for 40 us: symbol %0d of %0d expected, sender credits %p, streams %p",
                       symbols_checked, expected.size(), class_credits, stream_count));
        $display("BENCH FAIL stall");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  `include "smap_tb_tests.svh"

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("restart_edge=%d", restart_edge));
    void'($urandom(seed));
    immediate = new();
    immediate.core_period = core_period_ns;
    immediate.ring_period = RING_PERIOD_NS;
    $display("RUN test %s seed %0d core period %0.5f ns", test_name, seed, core_period_ns);
    run_test(test_name);
  end

endmodule
