// ============================================================================
// layer_reader.sv
// Layer buffer read-ahead and subcarrier broadcast
// ============================================================================

module layer_reader
  import smap_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                             clk,
  input  logic                             rst,

  output logic [STREAMS-1:0]               rd_en,
  input  logic [STREAMS*64-1:0]            rd_data,
  input  logic [STREAMS-1:0]               rd_available,

  output logic                             data_ready,
  input  logic                             slot_start,
  input  logic                             slot_new_subband,

  output logic                             bc_valid,
  output logic [1:0]                       bc_layer,
  output logic                             bc_new_subband,
  output logic [(STREAMS/LAYERS)*32-1:0]   bc_sample
);

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------
  localparam int CARRIERS = STREAMS / LAYERS;

  // ----------------------------------------------------------------------------
  // Slot phase
  // ----------------------------------------------------------------------------
  // Phase 0 is idle or the start cycle, phases 1 to 3 select layers 1 to 3.
  // The odd flag tells which half of the held word carries subcarrier n.
  logic [1:0] phase_q;
  logic [1:0] phase_next;
  logic       odd_q;
  logic       slot_last;
  logic       pop;

  assign phase_next = slot_start ? 2'd1 : (phase_q == 2'd0 ? 2'd0 : phase_q + 2'd1);
  assign slot_last  = phase_q == 2'd3;
  assign pop        = slot_last && odd_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 2'd0;
      odd_q   <= 1'b0;
    end else begin
      phase_q <= phase_next;
      if (slot_last) begin
        odd_q <= !odd_q;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Per-stream read-ahead
  // ----------------------------------------------------------------------------
  // Each stream keeps the word of subcarrier n in the held register and the
  // next word in the landing register, which takes the memory output on every
  // edge. The memory holds its output between reads, so the landing register
  // keeps its word until the next read is issued. At most two words are held
  // or in flight.
  logic [STREAMS-1:0] read_q;
  logic [STREAMS-1:0] fetch_q;
  logic [STREAMS-1:0] landed_q;
  logic [STREAMS-1:0] held_q;
  logic [STREAMS-1:0] landed_next;
  logic [STREAMS-1:0] held_next;
  logic [63:0]        landed_word_q [STREAMS];
  logic [63:0]        held_word_q   [STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic take;
    logic room;
    logic issue;

    assign take  = landed_q[s] && (!held_q[s] || pop);
    assign room  = !(held_q[s] && landed_q[s]) && !(held_q[s] && fetch_q[s]) && !(landed_q[s] && fetch_q[s]);

    // The buffer's pointer moves on the edge after a read, so no read is
    // issued while one is being made.
    assign issue = rd_available[s] && !read_q[s] && room;

    assign landed_next[s] = fetch_q[s] || (landed_q[s] && !take);
    assign held_next[s]   = take || (held_q[s] && !pop);

    always_ff @(posedge clk) begin
      if (rst) begin
        read_q[s]   <= 1'b0;
        fetch_q[s]  <= 1'b0;
        landed_q[s] <= 1'b0;
        held_q[s]   <= 1'b0;
      end else begin
        read_q[s]   <= issue;
        fetch_q[s]  <= read_q[s];
        landed_q[s] <= landed_next[s];
        held_q[s]   <= held_next[s];
      end
    end

    always_ff @(posedge clk) begin
      landed_word_q[s] <= rd_data[64*s +: 64];
    end

    always_ff @(posedge clk) begin
      if (take) begin
        held_word_q[s] <= landed_word_q[s];
      end
    end

    a_landing_free: assert property (@(posedge clk) disable iff (rst)
      fetch_q[s] |-> !(landed_q[s] && !take));
  end

  assign rd_en = read_q;

  // ----------------------------------------------------------------------------
  // Data ready
  // ----------------------------------------------------------------------------
  // While a slot of an odd subcarrier runs, the next subcarrier lies in the
  // landing word, so the sequencer can start the next slot right after it.
  logic data_ready_q;
  logic next_in_landing;

  assign next_in_landing = phase_next != 2'd0 && odd_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_ready_q <= 1'b0;
    end else begin
      data_ready_q <= next_in_landing ? &landed_next : &held_next;
    end
  end

  assign data_ready = data_ready_q;

  // ----------------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------------
  logic                  out_valid_q;
  logic [1:0]            out_layer_q;
  logic                  out_new_subband_q;
  logic [CARRIERS*32-1:0] out_sample_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q       <= 1'b0;
      out_layer_q       <= 2'd0;
      out_new_subband_q <= 1'b0;
    end else begin
      out_valid_q       <= slot_start || phase_q != 2'd0;
      out_layer_q       <= phase_q;
      out_new_subband_q <= slot_start && slot_new_subband;
    end
  end

  // Layer l of carrier k comes from stream 4k + l, even subcarriers low
  for (genvar k = 0; k < CARRIERS; k++) begin : g_carrier
    logic [63:0] layer_word;

    assign layer_word = held_word_q[LAYERS*k + int'(phase_q)];

    always_ff @(posedge clk) begin
      out_sample_q[32*k +: 32] <= odd_q ? layer_word[63:32] : layer_word[31:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Flank pipeline register
  // ----------------------------------------------------------------------------
  logic                   flank_valid_q;
  logic [1:0]             flank_layer_q;
  logic                   flank_new_subband_q;
  logic [CARRIERS*32-1:0] flank_sample_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flank_valid_q       <= 1'b0;
      flank_layer_q       <= 2'd0;
      flank_new_subband_q <= 1'b0;
    end else begin
      flank_valid_q       <= out_valid_q;
      flank_layer_q       <= out_layer_q;
      flank_new_subband_q <= out_new_subband_q;
    end
  end

  always_ff @(posedge clk) begin
    flank_sample_q <= out_sample_q;
  end

  assign bc_valid       = flank_valid_q;
  assign bc_layer       = flank_layer_q;
  assign bc_new_subband = flank_new_subband_q;
  assign bc_sample      = flank_sample_q;

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------
  a_start_with_data: assert property (@(posedge clk) disable iff (rst)
    slot_start |-> data_ready && &held_q);

  a_start_spacing: assert property (@(posedge clk) disable iff (rst)
    slot_start |-> phase_q == 2'd0);

endmodule
