// ============================================================================
// chain_egress.sv
// Chain mask, output FIFO and east port pairing
// ============================================================================

module chain_egress
  import smap_pkg::*;
#(
  parameter int CARRIERS = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        y_valid,
  input  logic [31:0] y0,
  input  logic [31:0] y1,
  input  logic        m_valid,
  input  logic        m_zero,
  input  logic [1:0]  m_enables,
  input  logic        m_symbol_start,
  output logic [31:0] egress_data,
  output logic        egress_valid,
  output logic        egress_symbol_start,
  output logic        busy
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  // The pipeline writes one word per slot and the read side takes it on the
  // next cycle, so two entries are enough (asserted below).
  localparam int         DEPTH_BITS = 1;
  localparam logic [1:0] PAIR_GAP   = 2'd3;

  typedef struct packed {
    logic       symbol_start;
    logic [1:0] enables;
  } side_t;

  // --------------------------------------------------------------------------
  // Stage 8: mask and pairing register (S+11)
  // --------------------------------------------------------------------------
  logic        s8_valid;
  logic [63:0] s8_word;
  side_t       s8_side;
  logic [1:0]  keep;
  logic [31:0] carrier1;

  assign keep     = m_enables & ~{2{m_zero}};
  assign carrier1 = (CARRIERS > 1) ? y1 : 32'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    s8_word[31:0]   <= y0 & {32{keep[0]}};
    s8_word[63:32]  <= carrier1 & {32{keep[1]}};
    s8_side.symbol_start <= m_symbol_start;
    s8_side.enables      <= m_enables;
  end

  // --------------------------------------------------------------------------
  // Stage 9: output FIFO write (S+12)
  // --------------------------------------------------------------------------
  logic [DEPTH_BITS:0] wr_ptr_q;
  logic [DEPTH_BITS:0] rd_ptr_q;
  side_t               side_q [2**DEPTH_BITS];
  logic                read;
  logic [63:0]         rd_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr_q <= '0;
    end else if (s8_valid) begin
      wr_ptr_q <= wr_ptr_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s8_valid) begin
      side_q[wr_ptr_q[DEPTH_BITS-1:0]] <= s8_side;
    end
  end

  logic                read_open_q;

  dual_clock_ram u_fifo_ram (
    .scan_en         (scan_en),
    .wr_clk          (clk),
    .wr_clock_enable (s8_valid),
    .wr_enable       (s8_valid),
    .wr_addr         (7'(wr_ptr_q[DEPTH_BITS-1:0])),
    .wr_data         (s8_word),
    .rd_clk          (clk),
    .rd_clock_enable (read_open_q),
    .rd_enable       (read),
    .rd_addr         (7'(rd_ptr_q[DEPTH_BITS-1:0])),
    .rd_data         (rd_data)
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  // A read starts a pair three cycles later, so spacing the reads four cycles
  // apart spaces the pairs.
  logic [1:0] gap_q;
  logic       word_present;

  assign word_present = wr_ptr_q != rd_ptr_q;
  assign read         = word_present && (gap_q == PAIR_GAP);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr_q <= '0;
      gap_q    <= PAIR_GAP;
    end else if (read) begin
      rd_ptr_q <= rd_ptr_q + 1'b1;
      gap_q    <= 2'd0;
    end else if (gap_q != PAIR_GAP) begin
      gap_q    <= gap_q + 2'd1;
    end
  end

  // Read clock enable, one cycle ahead
  // A read restarts the gap, so the next read needs no read now, the gap at
  // 2 or 3, and a word left once this cycle's write is counted.
  logic [DEPTH_BITS:0] wr_ptr_next;

  assign wr_ptr_next = wr_ptr_q + (DEPTH_BITS+1)'(s8_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_open_q <= 1'b0;
    end else begin
      read_open_q <= !read && gap_q >= PAIR_GAP - 2'd1 && wr_ptr_next != rd_ptr_q;
    end
  end

  // Macro read data is registered before the pairing mux
  logic        r1_valid;
  side_t       r1_side;
  logic        r2_valid;
  logic [63:0] r2_word;
  side_t       r2_side;
  logic        r3_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      r1_valid <= read;
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_side <= side_q[rd_ptr_q[DEPTH_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      r2_word <= rd_data;
      r2_side <= r1_side;
    end
  end

  if (CARRIERS > 1) begin : g_pair
    always_ff @(posedge clk) begin
      if (rst) begin
        r3_valid <= 1'b0;
      end else begin
        r3_valid <= r2_valid;
      end
    end
  end else begin : g_single
    assign r3_valid = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  // Carrier 0 in the first cycle of a pair, carrier 1 in the second
  logic pair_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_data         <= 32'd0;
      egress_valid        <= 1'b0;
      egress_symbol_start <= 1'b0;
      pair_q              <= 1'b0;
    end else begin
      egress_data         <= (r2_word[31:0] & {32{r2_valid}}) | (r2_word[63:32] & {32{r3_valid}});
      egress_valid        <= (r2_side.enables[0] & r2_valid) | (r2_side.enables[1] & r3_valid);
      egress_symbol_start <= r2_side.symbol_start & r2_valid;
      pair_q              <= r2_valid | r3_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------
  // pair_q keeps the region clocked for the edge that clears the outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= s8_valid | word_present | r1_valid | r2_valid | r3_valid | pair_q;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  fifo_depth : assert property (@(posedge clk) disable iff (rst)
    (wr_ptr_q - rd_ptr_q) <= (DEPTH_BITS+1)'(2**DEPTH_BITS));

  // A lane of a disabled carrier may release a stale result when its region
  // reopens, so only the word strobe and enabled lanes are checked.
  read_clock : assert property (@(posedge clk) disable iff (rst)
    read_open_q == read);

  write_latency : assert property (@(posedge clk) disable iff (rst)
    m_valid |=> s8_valid);

  lane_enabled : assert property (@(posedge clk) disable iff (rst)
    m_valid && m_enables[0] |-> y_valid);

endmodule
