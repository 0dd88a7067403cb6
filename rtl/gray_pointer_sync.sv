// ============================================================================
// gray_pointer_sync.sv
// Gray-coded pointer synchronizer, one cell per bit
// ============================================================================

module gray_pointer_sync #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sync_cell u_sync (
      .clk (clk),
      .rst (rst),
      .d   (gray_in[i]),
      .q   (gray_out[i])
    );
  end

endmodule
