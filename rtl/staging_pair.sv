// ============================================================================
// staging_pair.sv
// Two staging slots of one credit class
// ============================================================================

module staging_pair #(
  parameter int WIDTH = 220
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       released,
  output logic             occupied
);

  logic [1:0]       full_q;
  logic             write_select_q;
  logic             read_select_q;
  logic [WIDTH-1:0] slot_q [2];

  // ---------------------------------------------------------------- head
  assign head_valid = full_q[read_select_q];
  assign head_data  = slot_q[read_select_q];
  assign occupied   = |full_q;

  // A flush drops every held beat, and each one returns its credit
  assign released = flush ? {1'b0, full_q[0]} + {1'b0, full_q[1]} : {1'b0, pop};

  // ---------------------------------------------------------------- slot state
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      full_q         <= 2'b00;
      write_select_q <= 1'b0;
      read_select_q  <= 1'b0;
    end else begin
      if (push) begin
        full_q[write_select_q] <= 1'b1;
        write_select_q         <= !write_select_q;
      end
      if (pop) begin
        full_q[read_select_q] <= 1'b0;
        read_select_q         <= !read_select_q;
      end
    end
  end

  // ---------------------------------------------------------------- slot data
  // Each slot loads once per beat, so its clock is gated by its own push.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic             load;
    logic             slot_clk;
    logic [WIDTH-1:0] data_q;

    assign load = push && write_select_q == 1'(slot);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (load) begin
        data_q <= push_data;
      end
    end

    assign slot_q[slot] = data_q;
  end

  // ---------------------------------------------------------------- checks
  a_push_into_free: assert property (@(posedge clk) disable iff (rst || flush)
    push |-> !full_q[write_select_q]);

  a_pop_of_held: assert property (@(posedge clk) disable iff (rst || flush)
    pop |-> head_valid);

endmodule
