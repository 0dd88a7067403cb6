// ============================================================================
// complex_product.sv
// Two-stage 16x12 complex product terms for a MAC lane
// ============================================================================

module complex_product
  import smap_pkg::*;
#(
  parameter int SAMPLE_W = 16,
  parameter int TERM_W   = 28
) (
  input  logic                        clk,
  input  logic signed [SAMPLE_W-1:0]  x_i,
  input  logic signed [SAMPLE_W-1:0]  x_q,
  input  logic signed [COEF_BITS-1:0] w_i,
  input  logic signed [COEF_BITS-1:0] w_q,
  output logic signed [TERM_W-1:0]    ii,
  output logic signed [TERM_W-1:0]    qq,
  output logic signed [TERM_W-1:0]    iq,
  output logic signed [TERM_W-1:0]    qi
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  // The coefficient is split into two unsigned lower parts and a signed upper
  // part of four bits each, so that each part product is a 16x4 multiply
  // with room in the cycle at 626 ps. Each part product fits 20 bits, since
  // a lower part is at most 15 and the upper part lies in -8 to 7. The two
  // differences of the complex product are left to the accumulator.
  localparam int PART_BITS = COEF_BITS / 3;
  localparam int PART_W    = SAMPLE_W + PART_BITS;

  // --------------------------------------------------------------------------
  // Cycle 0: part products
  // --------------------------------------------------------------------------
  logic signed [PART_BITS:0]   wi_low;
  logic signed [PART_BITS:0]   wi_mid;
  logic signed [PART_BITS-1:0] wi_high;
  logic signed [PART_BITS:0]   wq_low;
  logic signed [PART_BITS:0]   wq_mid;
  logic signed [PART_BITS-1:0] wq_high;

  assign wi_low  = $signed({1'b0, w_i[PART_BITS-1:0]});
  assign wi_mid  = $signed({1'b0, w_i[2*PART_BITS-1:PART_BITS]});
  assign wi_high = w_i[COEF_BITS-1:2*PART_BITS];
  assign wq_low  = $signed({1'b0, w_q[PART_BITS-1:0]});
  assign wq_mid  = $signed({1'b0, w_q[2*PART_BITS-1:PART_BITS]});
  assign wq_high = w_q[COEF_BITS-1:2*PART_BITS];

  logic signed [PART_W-1:0] ii_low_q;
  logic signed [PART_W-1:0] ii_mid_q;
  logic signed [PART_W-1:0] ii_high_q;
  logic signed [PART_W-1:0] qq_low_q;
  logic signed [PART_W-1:0] qq_mid_q;
  logic signed [PART_W-1:0] qq_high_q;
  logic signed [PART_W-1:0] iq_low_q;
  logic signed [PART_W-1:0] iq_mid_q;
  logic signed [PART_W-1:0] iq_high_q;
  logic signed [PART_W-1:0] qi_low_q;
  logic signed [PART_W-1:0] qi_mid_q;
  logic signed [PART_W-1:0] qi_high_q;

  always_ff @(posedge clk) begin
    ii_low_q  <= PART_W'(x_i * wi_low);
    ii_mid_q  <= PART_W'(x_i * wi_mid);
    ii_high_q <= PART_W'(x_i * wi_high);
    qq_low_q  <= PART_W'(x_q * wq_low);
    qq_mid_q  <= PART_W'(x_q * wq_mid);
    qq_high_q <= PART_W'(x_q * wq_high);
    iq_low_q  <= PART_W'(x_i * wq_low);
    iq_mid_q  <= PART_W'(x_i * wq_mid);
    iq_high_q <= PART_W'(x_i * wq_high);
    qi_low_q  <= PART_W'(x_q * wi_low);
    qi_mid_q  <= PART_W'(x_q * wi_mid);
    qi_high_q <= PART_W'(x_q * wi_high);
  end

  // --------------------------------------------------------------------------
  // Cycle 1: parts joined into the four real products
  // --------------------------------------------------------------------------
  function automatic logic signed [TERM_W-1:0] join_parts(input logic signed [PART_W-1:0] low,
                                                          input logic signed [PART_W-1:0] mid,
                                                          input logic signed [PART_W-1:0] high);
    return (TERM_W'(high) <<< (2 * PART_BITS)) + (TERM_W'(mid) <<< PART_BITS) + TERM_W'(low);
  endfunction

  always_ff @(posedge clk) begin
    ii <= join_parts(ii_low_q, ii_mid_q, ii_high_q);
    qq <= join_parts(qq_low_q, qq_mid_q, qq_high_q);
    iq <= join_parts(iq_low_q, iq_mid_q, iq_high_q);
    qi <= join_parts(qi_low_q, qi_mid_q, qi_high_q);
  end

endmodule
