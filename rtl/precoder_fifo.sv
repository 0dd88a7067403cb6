// ============================================================================
// precoder_fifo.sv
// Four-entry flop FIFO from fh_clk to core_clk
// ============================================================================

module precoder_fifo #(
  parameter int WIDTH = 224
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_nonempty,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_nonempty,
  output logic             rd_waiting
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int ADDR_BITS    = 2;
  localparam int DEPTH        = 1 << ADDR_BITS;
  localparam int POINTER_BITS = ADDR_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0]        entry_q [DEPTH];
  logic [POINTER_BITS-1:0] wr_binary_q;
  logic [POINTER_BITS-1:0] wr_gray_q;
  logic [POINTER_BITS-1:0] wr_binary_next;
  logic [POINTER_BITS-1:0] wr_gray_next;
  logic [POINTER_BITS-1:0] rd_gray_q;
  logic [POINTER_BITS-1:0] rd_gray_seen;
  logic                    write;
  logic                    nonempty_q;

  // Full when the pointers differ in exactly the wrap bit
  assign wr_ready       = !wr_rst && wr_gray_q != {~rd_gray_seen[POINTER_BITS-1:POINTER_BITS-2], rd_gray_seen[POINTER_BITS-3:0]};
  assign write          = wr_valid && wr_ready;
  assign wr_binary_next = write ? wr_binary_q + POINTER_BITS'(1) : wr_binary_q;
  assign wr_gray_next   = to_gray(wr_binary_next);

  always_ff @(posedge wr_clk) begin
    if (write) begin
      entry_q[wr_binary_q[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_binary_q <= '0;
      wr_gray_q   <= '0;
      nonempty_q  <= 1'b0;
    end else begin
      wr_binary_q <= wr_binary_next;
      wr_gray_q   <= wr_gray_next;
      nonempty_q  <= wr_gray_next != rd_gray_seen;
    end
  end

  gray_pointer_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk      (wr_clk),
    .rst      (wr_rst),
    .gray_in  (rd_gray_q),
    .gray_out (rd_gray_seen)
  );

  assign wr_nonempty = nonempty_q;

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  // The entry at the read pointer was written at least two read clocks before
  // its pointer is seen here, so it is stable while rd_data is used.
  logic [POINTER_BITS-1:0] rd_binary_q;
  logic [POINTER_BITS-1:0] rd_binary_next;
  logic [POINTER_BITS-1:0] wr_gray_seen;
  logic                    read;

  assign read           = rd_en && rd_nonempty;
  assign rd_binary_next = rd_binary_q + POINTER_BITS'(1);

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_binary_q <= '0;
      rd_gray_q   <= '0;
    end else if (read) begin
      rd_binary_q <= rd_binary_next;
      rd_gray_q   <= to_gray(rd_binary_next);
    end
  end

  gray_pointer_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk      (rd_clk),
    .rst      (rd_rst),
    .gray_in  (wr_gray_q),
    .gray_out (wr_gray_seen)
  );

  assign rd_waiting  = wr_gray_seen != rd_gray_q;
  assign rd_nonempty = !rd_rst && rd_waiting;
  assign rd_data     = entry_q[rd_binary_q[ADDR_BITS-1:0]];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  a_read_of_entry: assert property (@(posedge rd_clk) disable iff (rd_rst)
    rd_en |-> rd_nonempty);

endmodule
