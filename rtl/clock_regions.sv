// ============================================================================
// clock_regions.sv
// Regional clock gates with wake and hold control
// ============================================================================

module clock_regions
  import smap_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [5:0]       seq_wake,
  input  logic [LANES-1:0] rec_valid,
  input  logic             loader_busy,
  input  logic [3:0]       egress_busy,
  input  logic             tracker_busy,
  input  logic             fh_pending,
  output logic [5:0]       gclk,
  output logic [5:0]       region_open
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int         REGIONS     = 6;
  localparam int         LANE_GROUPS = 4;
  localparam logic [3:0] HOLD_CYCLES = 4'd15;

  // --------------------------------------------------------------------------
  // Wake terms
  // --------------------------------------------------------------------------
  logic                     fh_pending_core;
  logic [2*LANE_GROUPS-1:0] lane_write;
  logic [REGIONS-1:0]       wake;

  sync_cell u_sync (
    .clk (clk),
    .rst (rst),
    .d   (fh_pending),
    .q   (fh_pending_core)
  );

  // Lane groups without lanes (LANES = 4) see no loader writes
  assign lane_write = (2*LANE_GROUPS)'(rec_valid);

  always_comb begin
    for (int g = 0; g < LANE_GROUPS; g++) begin
      wake[g] = seq_wake[g] | lane_write[2*g] | lane_write[2*g+1];
    end
    wake[4] = seq_wake[4] | (|egress_busy) | tracker_busy;
    wake[5] = seq_wake[5] | loader_busy | fh_pending_core;
  end

  // --------------------------------------------------------------------------
  // Hold counters
  // --------------------------------------------------------------------------
  logic [3:0]         hold_q [REGIONS];
  logic [REGIONS-1:0] holding;

  always_ff @(posedge clk) begin
    for (int i = 0; i < REGIONS; i++) begin
      if (rst || wake[i]) begin
        hold_q[i] <= HOLD_CYCLES;
      end else if (holding[i]) begin
        hold_q[i] <= hold_q[i] - 4'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < REGIONS; i++) begin
      holding[i] = hold_q[i] != 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Enable registers
  // --------------------------------------------------------------------------
  // Every region is clocked while the core is in reset, so its flops clear
  logic enable_r0_q;
  logic enable_r1_q;
  logic enable_r2_q;
  logic enable_r3_q;
  logic enable_r4_q;
  logic enable_r5_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_r0_q <= 1'b1;
      enable_r1_q <= 1'b1;
      enable_r2_q <= 1'b1;
      enable_r3_q <= 1'b1;
      enable_r4_q <= 1'b1;
      enable_r5_q <= 1'b1;
    end else begin
      enable_r0_q <= wake[0] | holding[0];
      enable_r1_q <= wake[1] | holding[1];
      enable_r2_q <= wake[2] | holding[2];
      enable_r3_q <= wake[3] | holding[3];
      enable_r4_q <= wake[4] | holding[4];
      enable_r5_q <= wake[5] | holding[5];
    end
  end

  assign region_open = {enable_r5_q, enable_r4_q, enable_r3_q, enable_r2_q, enable_r1_q, enable_r0_q};

  // --------------------------------------------------------------------------
  // Gates
  // --------------------------------------------------------------------------
  clock_gate u_gate_r0 (
    .clk         (clk),
    .enable      (enable_r0_q),
    .test_enable (scan_en),
    .gclk        (gclk[0])
  );

  clock_gate u_gate_r1 (
    .clk         (clk),
    .enable      (enable_r1_q),
    .test_enable (scan_en),
    .gclk        (gclk[1])
  );

  clock_gate u_gate_r2 (
    .clk         (clk),
    .enable      (enable_r2_q),
    .test_enable (scan_en),
    .gclk        (gclk[2])
  );

  clock_gate u_gate_r3 (
    .clk         (clk),
    .enable      (enable_r3_q),
    .test_enable (scan_en),
    .gclk        (gclk[3])
  );

  clock_gate u_gate_r4 (
    .clk         (clk),
    .enable      (enable_r4_q),
    .test_enable (scan_en),
    .gclk        (gclk[4])
  );

  clock_gate u_gate_r5 (
    .clk         (clk),
    .enable      (enable_r5_q),
    .test_enable (scan_en),
    .gclk        (gclk[5])
  );

endmodule
