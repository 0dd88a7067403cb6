// ============================================================================
// smap_memory_gate_tb.sv
// Testbench with the memory clock gate checks bound to the RTL
// ============================================================================

`timescale 1ns/1ps

module smap_memory_gate_tb;

  localparam int LANES   = 8;
  localparam int STREAMS = 8;
  localparam int CHAINS  = 4;

  smap_tb u_bench ();

  // ==========================================================================
  // Probes
  // ==========================================================================
  // The names are those of the RTL, so this bench runs on the RTL only.
  logic [5:0]         region_clk;
  logic [LANES-1:0]   set_clk;
  logic [LANES-1:0]   set_access;
  logic [STREAMS-1:0] layer_write_clk;
  logic [STREAMS-1:0] layer_write_access;
  logic [STREAMS-1:0] layer_read_clk;
  logic [STREAMS-1:0] layer_read_access;
  logic [CHAINS-1:0]  fifo_write_clk;
  logic [CHAINS-1:0]  fifo_write_access;
  logic [CHAINS-1:0]  fifo_read_clk;
  logic [CHAINS-1:0]  fifo_read_access;

  assign region_clk = {u_bench.dut.u_clock_regions.u_gate_r5.gclk, u_bench.dut.u_clock_regions.u_gate_r4.gclk,
                       u_bench.dut.u_clock_regions.u_gate_r3.gclk, u_bench.dut.u_clock_regions.u_gate_r2.gclk,
                       u_bench.dut.u_clock_regions.u_gate_r1.gclk, u_bench.dut.u_clock_regions.u_gate_r0.gclk};

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign set_clk[i]    = u_bench.dut.g_lane[i].u_lane.u_coef_ram.u_macro.clk;
    assign set_access[i] = u_bench.dut.g_lane[i].u_lane.u_coef_ram.u_macro.ce_in;
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    assign layer_write_clk[s]    = u_bench.dut.g_stream[s].u_layer_buffer.u_ram.u_macro.wclk;
    assign layer_write_access[s] = u_bench.dut.g_stream[s].u_layer_buffer.u_ram.u_macro.wen_in;
    assign layer_read_clk[s]     = u_bench.dut.g_stream[s].u_layer_buffer.u_ram.u_macro.rclk;
    assign layer_read_access[s]  = u_bench.dut.g_stream[s].u_layer_buffer.u_ram.u_macro.ren_in;
  end

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    assign fifo_write_clk[c]    = u_bench.dut.g_chain[c].u_egress.u_fifo_ram.u_macro.wclk;
    assign fifo_write_access[c] = u_bench.dut.g_chain[c].u_egress.u_fifo_ram.u_macro.wen_in;
    assign fifo_read_clk[c]     = u_bench.dut.g_chain[c].u_egress.u_fifo_ram.u_macro.rclk;
    assign fifo_read_access[c]  = u_bench.dut.g_chain[c].u_egress.u_fifo_ram.u_macro.ren_in;
  end

  smap_memory_gate_checker #(.LANES(LANES), .STREAMS(STREAMS), .CHAINS(CHAINS)) u_memory_gates (
    .core_clk           (u_bench.dut.core_clk),
    .fh_clk             (u_bench.dut.fh_clk),
    .core_flush         (u_bench.dut.core_flush),
    .fh_clear           (u_bench.dut.fh_clear),
    .test_enable        (u_bench.dut.scan_en),
    .region_clk         (region_clk),
    .set_clk            (set_clk),
    .set_access         (set_access),
    .layer_write_clk    (layer_write_clk),
    .layer_write_access (layer_write_access),
    .layer_read_clk     (layer_read_clk),
    .layer_read_access  (layer_read_access),
    .fifo_write_clk     (fifo_write_clk),
    .fifo_write_access  (fifo_write_access),
    .fifo_read_clk      (fifo_read_clk),
    .fifo_read_access   (fifo_read_access)
  );

endmodule
