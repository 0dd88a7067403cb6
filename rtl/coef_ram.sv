// ============================================================================
// coef_ram.sv
// Precoder set memory, 256 x 64 single port
// ============================================================================

module coef_ram (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  // The macro's views charge energy on every clock edge, so the clock pin
  // is passed only in cycles that access the port.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
