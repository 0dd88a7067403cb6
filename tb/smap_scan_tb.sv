// ============================================================================
// smap_scan_tb.sv
// Scan chain flush of the smap gate-level netlist
// ============================================================================

`timescale 1ns/1ps

module smap_scan_tb;

  `include "smap_scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int  MARGIN    = 16;

  // ---------------------------------------------------------------- run length
  function automatic int longest_chain();
    int length = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      length = SCAN_LENGTH[chain] > length ? SCAN_LENGTH[chain] : length;
    end
    return length;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int CYCLES  = 3 * LONGEST + 2 * MARGIN;

  // ---------------------------------------------------------------- patterns
  // A single one behind MARGIN zeros, then alternating bits, each part the
  // chain's length plus the margin. Zeros follow to the end of the run.
  function automatic int stream_length(int chain);
    return 2 * (SCAN_LENGTH[chain] + MARGIN);
  endfunction

  function automatic logic stream_bit(int chain, int index);
    int part = SCAN_LENGTH[chain] + MARGIN;
    if (index < part) begin
      return index == MARGIN;
    end
    if (index < 2 * part) begin
      return index[0];
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------- design
  logic                    shift_clock = 1'b0;
  logic                    scan_en     = 1'b1;
  logic                    test_mode   = 1'b1;
  logic [SCAN_CHAINS-1:0]  scan_in     = '0;
  wire  [SCAN_CHAINS-1:0]  scan_out;

  always #(PERIOD_NS / 2) shift_clock = ~shift_clock;

  // The tester holds the reset pins inactive while it shifts, because the
  // reset synchronizers' flops keep their asynchronous clears in the chains.
  smap u_smap (
    .core_clk            (shift_clock),
    .core_rst_n          (1'b1),
    .fh_clk              (shift_clock),
    .fh_rst_n            (1'b1),
    .ring_clk            (shift_clock),
    .ring_rst_n          (1'b1),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .ingress_valid       (1'b0),
    .ingress_data        ('0),
    .ring_in             ('0),
    .beam_command        (),
    .beam_strobe         (),
    .egress_data         (),
    .egress_symbol_start (),
    .egress_valid        (),
    .ingress_credit      (),
    .ring_out            (),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ---------------------------------------------------------------- shift and compare
  // Bits are driven and scan_out is sampled at each falling edge. The bit
  // driven at cycle c must leave its chain at cycle c + length, inverted when
  // the chain's parity is 1. The chains' first contents are unknown and are
  // not compared.
  int   wrong       [SCAN_CHAINS];
  int   first_cycle [SCAN_CHAINS];
  logic first_seen  [SCAN_CHAINS];
  logic first_want  [SCAN_CHAINS];

  initial begin
    int   failed;
    int   index;
    logic expected;

    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      wrong[chain]       = 0;
      first_cycle[chain] = -1;
    end

    @(negedge shift_clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        index = cycle - SCAN_LENGTH[chain];
        if (index >= 0 && index < stream_length(chain)) begin
          expected = stream_bit(chain, index) ^ SCAN_INVERSION[chain];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_cycle[chain] = cycle;
              first_seen[chain]  = scan_out[chain];
              first_want[chain]  = expected;
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = stream_bit(chain, cycle);
      end
      @(negedge shift_clock);
    end

    // ---------------------------------------------------------------- result
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        $display("chain %2d %8s %5d flops inversion %0d: %0d bits out, all as shifted in",
                 chain, SCAN_CLOCK[chain], SCAN_LENGTH[chain], SCAN_INVERSION[chain],
                 stream_length(chain));
      end
      else begin
        $display("chain %2d %8s %5d flops inversion %0d: %0d of %0d bits wrong, first at cycle %0d (scan_out %b, expected %b)",
                 chain, SCAN_CLOCK[chain], SCAN_LENGTH[chain], SCAN_INVERSION[chain],
                 wrong[chain], stream_length(chain), first_cycle[chain],
                 first_seen[chain], first_want[chain]);
        failed++;
      end
    end

    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, SCAN_CHAINS);
    end
    else begin
      $display("SCAN PASS: %0d chains, %0d cycles at %0.1f ns", SCAN_CHAINS, CYCLES, PERIOD_NS);
    end
    $finish;
  end

endmodule
