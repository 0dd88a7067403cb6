// ============================================================================
// complex_product.sv
// Two-stage 16x12 complex product for a MAC lane
// ============================================================================

module complex_product
  import smap_pkg::*;
#(
  parameter int SAMPLE_W = 16,
  parameter int TERM_W   = 29
) (
  input  logic                       clk,
  input  logic signed [SAMPLE_W-1:0] x_i,
  input  logic signed [SAMPLE_W-1:0] x_q,
  input  logic signed [COEF_BITS-1:0] w_i,
  input  logic signed [COEF_BITS-1:0] w_q,
  output logic signed [TERM_W-1:0]   p_i,
  output logic signed [TERM_W-1:0]   p_q
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  // The coefficient is split into a signed upper and an unsigned lower half,
  // so each half product is a 16x6 multiply that fits one cycle.
  localparam int LOW_BITS  = COEF_BITS / 2;
  localparam int HIGH_BITS = COEF_BITS - LOW_BITS;
  localparam int HALF_W    = SAMPLE_W + LOW_BITS;

  // --------------------------------------------------------------------------
  // Cycle 0: half products
  // --------------------------------------------------------------------------
  logic signed [LOW_BITS:0]    wi_low;
  logic signed [LOW_BITS:0]    wq_low;
  logic signed [HIGH_BITS-1:0] wi_high;
  logic signed [HIGH_BITS-1:0] wq_high;

  assign wi_low  = $signed({1'b0, w_i[LOW_BITS-1:0]});
  assign wq_low  = $signed({1'b0, w_q[LOW_BITS-1:0]});
  assign wi_high = w_i[COEF_BITS-1:LOW_BITS];
  assign wq_high = w_q[COEF_BITS-1:LOW_BITS];

  logic signed [HALF_W-1:0] ii_low_q;
  logic signed [HALF_W-1:0] ii_high_q;
  logic signed [HALF_W-1:0] qq_low_q;
  logic signed [HALF_W-1:0] qq_high_q;
  logic signed [HALF_W-1:0] iq_low_q;
  logic signed [HALF_W-1:0] iq_high_q;
  logic signed [HALF_W-1:0] qi_low_q;
  logic signed [HALF_W-1:0] qi_high_q;

  always_ff @(posedge clk) begin
    ii_low_q  <= HALF_W'(x_i * wi_low);
    ii_high_q <= HALF_W'(x_i * wi_high);
    qq_low_q  <= HALF_W'(x_q * wq_low);
    qq_high_q <= HALF_W'(x_q * wq_high);
    iq_low_q  <= HALF_W'(x_i * wq_low);
    iq_high_q <= HALF_W'(x_i * wq_high);
    qi_low_q  <= HALF_W'(x_q * wi_low);
    qi_high_q <= HALF_W'(x_q * wi_high);
  end

  // --------------------------------------------------------------------------
  // Cycle 1: halves joined into the two complex terms
  // --------------------------------------------------------------------------
  logic signed [TERM_W-1:0] ii;
  logic signed [TERM_W-1:0] qq;
  logic signed [TERM_W-1:0] iq;
  logic signed [TERM_W-1:0] qi;

  assign ii = (TERM_W'(ii_high_q) <<< LOW_BITS) + TERM_W'(ii_low_q);
  assign qq = (TERM_W'(qq_high_q) <<< LOW_BITS) + TERM_W'(qq_low_q);
  assign iq = (TERM_W'(iq_high_q) <<< LOW_BITS) + TERM_W'(iq_low_q);
  assign qi = (TERM_W'(qi_high_q) <<< LOW_BITS) + TERM_W'(qi_low_q);

  always_ff @(posedge clk) begin
    p_i <= ii - qq;
    p_q <= iq + qi;
  end

endmodule
