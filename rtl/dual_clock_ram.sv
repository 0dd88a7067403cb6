// ============================================================================
// dual_clock_ram.sv
// 128 x 64 memory with separate write and read clocks
// ============================================================================

module dual_clock_ram (
  input  logic        scan_en,

  input  logic        wr_clk,
  input  logic        wr_clock_enable,
  input  logic        wr_enable,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_clk,
  input  logic        rd_clock_enable,
  input  logic        rd_enable,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic macro_wr_clk;
  logic macro_rd_clk;

  // The macro's views charge energy on every clock edge, so each clock pin
  // is passed only in cycles that access its port.
  clock_gate u_wr_clock_gate (
    .clk         (wr_clk),
    .enable      (wr_clock_enable),
    .test_enable (scan_en),
    .gclk        (macro_wr_clk)
  );

  clock_gate u_rd_clock_gate (
    .clk         (rd_clk),
    .enable      (rd_clock_enable),
    .test_enable (scan_en),
    .gclk        (macro_rd_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (macro_wr_clk),
    .wen_in    (wr_enable),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_rd_clk),
    .ren_in    (rd_enable),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
