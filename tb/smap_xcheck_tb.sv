// ============================================================================
// smap_xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module smap_xcheck_tb;

  // ---------------------------------------------------------------- clocks
  // The design's core_clk, unless +period_ns gives another
  real  core_period_ns = 0.626;
  logic core_clk       = 1'b0;
  logic fh_clk         = 1'b0;
  logic ring_clk       = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = !core_clk;
  end

  always #1.28 fh_clk   = !fh_clk;
  always #5.0  ring_clk = !ring_clk;

  // ---------------------------------------------------------------- ports
  logic         core_rst_n;
  logic         fh_rst_n;
  logic         ring_rst_n;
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
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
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
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ---------------------------------------------------------------- checks
  // Every control output must be known once each reset has been held for its
  // minimum length; data outputs are judged too, since they are defined as
  // zero outside pairs.
  int errors = 0;

  task automatic check_known(input string when);
    if ($isunknown(ingress_credit))      begin errors++; $error("%s: ingress_credit %b", when, ingress_credit); end
    if ($isunknown(egress_valid))        begin errors++; $error("%s: egress_valid %b", when, egress_valid); end
    if ($isunknown(egress_symbol_start)) begin errors++; $error("%s: egress_symbol_start %b", when, egress_symbol_start); end
    if ($isunknown(beam_strobe))         begin errors++; $error("%s: beam_strobe %b", when, beam_strobe); end
    if ($isunknown(beam_command))        begin errors++; $error("%s: beam_command %h", when, beam_command); end
    if ($isunknown(egress_data))         begin errors++; $error("%s: egress_data %h", when, egress_data); end
    if ($isunknown(ring_out))            begin errors++; $error("%s: ring_out %h", when, ring_out); end
    if ($isunknown(scan_out))            begin errors++; $error("%s: scan_out %h", when, scan_out); end
    // The immediate mute's core copy feeds the zero mask in every cycle, so
    // it must be known from the core reset on, before any word flows.
    if ($isunknown(dut.u_ring_node.cfg_immediate))
      begin errors++; $error("%s: u_ring_node.cfg_immediate %b", when, dut.u_ring_node.cfg_immediate); end
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    ingress_data  = '0;
    ingress_valid = 1'b0;
    ring_in       = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    core_rst_n    = 1'b0;
    fh_rst_n      = 1'b0;
    ring_rst_n    = 1'b0;

    // Minimum reset lengths: 8 ring_clk cycles for core and ring, 8 fh_clk for fh
    #20.48;
    fh_rst_n = 1'b1;
    #59.52;
    check_known("end of reset");
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (200) @(posedge ring_clk);
    check_known("after reset");

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
