// ============================================================================
// bfp_expander.sv
// Block floating point expansion of one buffer word
// ============================================================================

module bfp_expander
  import smap_pkg::*;
(
  input  logic [2*SAMPLE_BITS-1:0] samples,
  input  logic [3:0]               exponent,
  output logic [63:0]              word
);

  // Mantissa q of the two samples (Q0, I0, Q1, I1) lands in word[16q +: 16]
  for (genvar q = 0; q < 4; q++) begin : g_value
    logic [MANTISSA_BITS-1:0] mantissa;
    logic [23:0]              extended;
    logic [23:0]              scaled;
    logic                     negative;
    logic                     overflow;

    assign mantissa = samples[MANTISSA_BITS*q +: MANTISSA_BITS];
    assign negative = mantissa[MANTISSA_BITS-1];
    assign extended = {{(24-MANTISSA_BITS){negative}}, mantissa};
    assign scaled   = extended << exponent;

    // Saturate when the scaled value does not fit in 16 signed bits
    assign overflow = scaled[23:15] != {9{negative}};

    assign word[16*q +: 16] = overflow ? {negative, {15{!negative}}} : scaled[15:0];
  end

endmodule
