// ============================================================================
// revision_tie.sv
// One bit of the ID register's revision field
// ============================================================================
// The bit is an instance of the kit's tie cell of its value, which synthesis
// keeps as written, so that the constant is not folded into the read logic.
// The layout keeps the cell, and a metal-only change can set the bit by
// moving its net to the spare tie cell of the other value beside it.

module revision_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_high
    (* dont_touch *) TIEHIx1_ASAP7_75t_L u_tie (.H(value));
  end else begin : g_low
    (* dont_touch *) TIELOx1_ASAP7_75t_L u_tie (.L(value));
  end

endmodule

// Simulation views of the two tie cells, by the library's cell names.
// Synthesis takes the library's cells under these names instead.
module TIEHIx1_ASAP7_75t_L (
  output logic H
);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (
  output logic L
);
  assign L = 1'b0;
endmodule
