// ============================================================================
// layer_buffer.sv
// Two-clock layer sample buffer with Gray pointer crossing
// ============================================================================

module layer_buffer
  import smap_pkg::*;
(
  input  logic        scan_en,

  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        wr_ready,
  output logic        wr_nonempty,

  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic        rd_en,
  output logic [63:0] rd_data,
  output logic        rd_available
);

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------
  localparam int          ADDR_BITS    = 7;
  localparam int          POINTER_BITS = ADDR_BITS + 1;
  localparam logic [POINTER_BITS-1:0] DEPTH      = POINTER_BITS'(1 << ADDR_BITS);
  localparam logic [POINTER_BITS-1:0] READY_FILL = DEPTH - POINTER_BITS'(WORDS_PER_RB);

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ----------------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------------
  // Both pointers sit at 0 while their side is in reset, and each synchronizer
  // resets to 0 with its own side. A reset of either domain resets both sides,
  // so neither side leaves reset holding a stale view of the other pointer.
  logic [POINTER_BITS-1:0] wr_binary_q;
  logic [POINTER_BITS-1:0] wr_gray_q;
  logic [POINTER_BITS-1:0] wr_binary_next;
  logic [POINTER_BITS-1:0] rd_gray_q;
  logic [POINTER_BITS-1:0] rd_gray_seen;
  logic [POINTER_BITS-1:0] rd_binary_seen;
  logic [POINTER_BITS-1:0] wr_fill;
  logic                    write;

  assign write          = wr_valid && !wr_rst;
  assign wr_binary_next = wr_binary_q + POINTER_BITS'(1);

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_binary_q <= '0;
      wr_gray_q   <= '0;
    end else if (write) begin
      wr_binary_q <= wr_binary_next;
      wr_gray_q   <= to_gray(wr_binary_next);
    end
  end

  gray_pointer_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk      (wr_clk),
    .rst      (wr_rst),
    .gray_in  (rd_gray_q),
    .gray_out (rd_gray_seen)
  );

  assign rd_binary_seen = to_binary(rd_gray_seen);
  assign wr_fill        = wr_binary_q - rd_binary_seen;
  assign wr_ready       = !wr_rst && wr_fill <= READY_FILL;
  assign wr_nonempty    = wr_gray_q != rd_gray_seen;

  // ----------------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------------
  logic [POINTER_BITS-1:0] rd_binary_q;
  logic [POINTER_BITS-1:0] rd_binary_next;
  logic [POINTER_BITS-1:0] wr_gray_seen;
  logic                    read;

  assign read           = rd_en && !rd_rst;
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

  assign rd_available = !rd_rst && wr_gray_seen != rd_gray_q;

  // ----------------------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------------------
  // wr_valid and rd_en are register outputs of the unpack and the reader, so
  // they open the macro's clock gates directly.
  dual_clock_ram u_ram (
    .scan_en         (scan_en),
    .wr_clk          (wr_clk),
    .wr_clock_enable (wr_valid),
    .wr_enable       (write),
    .wr_addr         (wr_binary_q[ADDR_BITS-1:0]),
    .wr_data         (wr_data),
    .rd_clk          (rd_clk),
    .rd_clock_enable (rd_en),
    .rd_enable       (read),
    .rd_addr         (rd_binary_q[ADDR_BITS-1:0]),
    .rd_data         (rd_data)
  );

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------
  a_write_into_free: assert property (@(posedge wr_clk) disable iff (wr_rst)
    write |-> wr_fill < DEPTH);

  a_write_view: assert property (@(posedge wr_clk) disable iff (wr_rst)
    wr_fill <= DEPTH);

  a_read_of_data: assert property (@(posedge rd_clk) disable iff (rd_rst)
    rd_en |-> rd_available);

  a_read_view: assert property (@(posedge rd_clk) disable iff (rd_rst)
    POINTER_BITS'(to_binary(wr_gray_seen) - rd_binary_q) <= DEPTH);

endmodule
