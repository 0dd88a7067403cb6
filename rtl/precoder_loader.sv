// ============================================================================
// precoder_loader.sv
// Precoder beat loader, set tokens and free list
// ============================================================================

module precoder_loader
  import smap_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                      fh_clk,
  input  logic                      fh_rst,
  input  logic                      pb_wr_valid,
  input  logic [PBEAT_W-1:0]        pb_wr_data,
  output logic                      pb_wr_ready,
  output logic                      pb_nonempty,

  input  logic                      clk,
  input  logic                      gclk,
  input  logic                      rst,
  input  logic [5:0]                region_open,
  input  logic [1:0]                cfg_carriers,
  input  logic [8:0]                cfg_subband,
  input  logic [7:0]                cfg_pre,
  input  logic [9:0]                cfg_post,
  input  logic [3:0]                cfg_mute,
  input  logic                      cfg_valid,

  output logic                      head_valid,
  output logic [7:0]                head_base,
  output logic [7:0]                head_symbol,
  output logic [39:0]               head_beams,
  output logic [1:0]                head_enables,
  output logic [5:0]                head_subbands,
  output logic [8:0]                head_sbsize,
  output logic [7:0]                head_pre,
  output logic [9:0]                head_post,
  output logic                      head_closed,
  output logic [3:0]                head_mute,
  output logic                      next_valid,
  output logic [7:0]                next_base,
  output logic [39:0]               next_beams,
  output logic [(LANES/4)*6-1:0]    head_count,
  output logic [(LANES/4)*6-1:0]    next_count,
  input  logic                      head_pop,
  input  logic                      ret_valid,
  input  logic [7:0]                ret_base,

  output logic [LANES-1:0]          rec_valid,
  output logic [7:0]                rec_base,
  output logic [5:0]                rec_index,
  output logic [2*RECORD_BITS-1:0]  rec_data,
  input  logic [LANES-1:0]          rec_ready,
  input  logic [LANES-1:0]          rec_done,
  output logic                      busy
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int         CARRIERS     = LANES / 4;
  localparam int         SETS         = 3;
  localparam int         COUNT_W      = 6;
  localparam int         PAYLOAD_W    = 2 * RECORD_BITS;
  localparam int         HEADER_SHIFT = BEAT_W - PBEAT_W;
  localparam logic [1:0] CARRIER_MASK = (CARRIERS > 1) ? 2'b11 : 2'b01;

  // Fields of a precoder class beat that the core side uses
  typedef struct packed {
    logic [1:0]           kind;
    logic                 carrier;
    logic                 pair;
    logic [7:0]           symbol;
    logic [COUNT_W-1:0]   index;
    logic [PAYLOAD_W-1:0] payload;
  } beat_t;

  typedef struct packed {
    logic [1:0]         set;
    logic [7:0]         symbol;
    logic [39:0]        beams;
    logic [1:0]         enables;
    logic [8:0]         sbsize;
    logic [COUNT_W-1:0] subbands;
    logic [7:0]         pre;
    logic [9:0]         post;
  } token_t;

  function automatic logic [7:0] base_of(input logic [1:0] set);
    return 8'(set * SET_WORDS);
  endfunction

  function automatic logic [1:0] set_of(input logic [7:0] base);
    if (base == 8'(SET_WORDS)) begin
      return 2'd1;
    end
    if (base == 8'(2 * SET_WORDS)) begin
      return 2'd2;
    end
    return 2'd0;
  endfunction

  function automatic logic [8:0] clamp_size(input logic [8:0] size);
    if (size < 9'(MIN_SUBBAND)) begin
      return 9'(MIN_SUBBAND);
    end
    if (size > 9'(RBS)) begin
      return 9'(RBS);
    end
    return size;
  endfunction

  // ceil(264 / S) without a divider: j * S < 264 holds exactly for j below the
  // count, so the comparisons form a thermometer code. Sizes outside 6..264
  // give the count of their clamped size.
  function automatic logic [COUNT_W-1:0] subband_count(input logic [8:0] size);
    logic [MAX_SUBBANDS-1:0] more;
    logic [MAX_SUBBANDS-1:0] top;
    logic [COUNT_W-1:0]      count;
    more[0] = 1'b1;
    for (int j = 1; j < MAX_SUBBANDS; j++) begin
      more[j] = size <= 9'((RBS - 1) / j);
    end
    top   = more & ~(more >> 1);
    count = '0;
    for (int j = 0; j < MAX_SUBBANDS; j++) begin
      if (top[j]) begin
        count = count | COUNT_W'(j + 1);
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Precoder FIFO
  // --------------------------------------------------------------------------
  beat_t fifo_in;
  beat_t fifo_out;
  logic  fifo_pop;
  logic  fifo_nonempty;
  logic  fifo_waiting;
  logic  beat_load;

  assign fifo_in.kind    = pb_wr_data[TYPE_HI-HEADER_SHIFT:TYPE_LO-HEADER_SHIFT];
  assign fifo_in.carrier = pb_wr_data[CARRIER_BIT-HEADER_SHIFT];
  assign fifo_in.pair    = pb_wr_data[PAIR_BIT-HEADER_SHIFT];
  assign fifo_in.symbol  = pb_wr_data[SYMBOL_HI-HEADER_SHIFT:SYMBOL_LO-HEADER_SHIFT];
  assign fifo_in.index   = pb_wr_data[INDEX_LO-HEADER_SHIFT +: COUNT_W];
  assign fifo_in.payload = pb_wr_data[PAYLOAD_W-1:0];

  precoder_fifo #(.WIDTH($bits(beat_t))) u_fifo (
    .wr_clk      (fh_clk),
    .wr_rst      (fh_rst),
    .wr_valid    (pb_wr_valid),
    .wr_data     (fifo_in),
    .wr_ready    (pb_wr_ready),
    .wr_nonempty (pb_nonempty),
    .rd_clk      (clk),
    .rd_rst      (rst),
    .rd_en       (fifo_pop),
    .rd_data     (fifo_out),
    .rd_nonempty (fifo_nonempty),
    .rd_waiting  (fifo_waiting)
  );

  // --------------------------------------------------------------------------
  // Set tokens and free list (ungated)
  // --------------------------------------------------------------------------
  token_t             token_q  [SETS];
  logic [SETS-1:0]    closed_q;
  logic [COUNT_W-1:0] count_q  [SETS][CARRIERS];
  logic [1:0]         token_count_q;
  logic [SETS-1:0]    free_q;
  logic [1:0]         tail;
  logic [1:0]         take_set;
  logic [SETS-1:0]    take_mask;
  logic [SETS-1:0]    return_mask;
  token_t             new_token;

  logic               take_header;
  logic               take_closing;
  logic               count_update;

  // A precoder beat always follows its set header, so the token FIFO is never
  // empty when the tail is used; the empty case reads entry 0 to stay in range.
  assign tail = (token_count_q == 2'd0) ? 2'd0 : token_count_q - 2'd1;

  always_comb begin
    take_set  = 2'd0;
    take_mask = '0;
    for (int i = SETS - 1; i >= 0; i--) begin
      if (free_q[i]) begin
        take_set  = 2'(i);
        take_mask = SETS'(1) << i;
      end
    end
  end

  assign return_mask = ret_valid ? SETS'(1) << set_of(ret_base) : '0;

  // Configuration sizes are prepared one cycle ahead; a header taken in that
  // cycle sees the value from before the write, as for any same-cycle write.
  logic [8:0]         cfg_sbsize_q;
  logic [COUNT_W-1:0] cfg_subbands_q;
  logic               cfg_ready_q;

  always_ff @(posedge clk) begin
    cfg_sbsize_q   <= clamp_size(cfg_subband);
    cfg_subbands_q <= subband_count(cfg_subband);
  end

  // The subband size is decoded one cycle after the register arrives, so a
  // header is taken only from the cycle after the configuration is valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ready_q <= 1'b0;
    end else begin
      cfg_ready_q <= cfg_valid;
    end
  end

  // Token FIFO with the head in entry 0
  token_t             token_next  [SETS];
  logic [SETS-1:0]    closed_edit;
  logic [SETS-1:0]    closed_next;
  logic [COUNT_W-1:0] count_edit  [SETS][CARRIERS];
  logic [COUNT_W-1:0] count_next  [SETS][CARRIERS];
  logic [1:0]         push_slot;

  beat_t beat_q;

  assign push_slot = head_pop ? token_count_q - 2'd1 : token_count_q;

  always_comb begin
    closed_edit = closed_q;
    count_edit  = count_q;
    for (int i = 0; i < SETS; i++) begin
      if (2'(i) == tail) begin
        if (take_closing && token_count_q != 2'd0) begin
          closed_edit[i] = 1'b1;
        end
        for (int k = 0; k < CARRIERS; k++) begin
          if (count_update && beat_q.carrier == 1'(k)) begin
            count_edit[i][k] = beat_q.index + COUNT_W'(1);
          end
        end
      end
    end

    token_next  = token_q;
    closed_next = closed_edit;
    count_next  = count_edit;
    if (head_pop) begin
      for (int i = 0; i < SETS - 1; i++) begin
        token_next[i]  = token_q[i+1];
        closed_next[i] = closed_edit[i+1];
        count_next[i]  = count_edit[i+1];
      end
    end

    if (take_header) begin
      for (int i = 0; i < SETS; i++) begin
        if (2'(i) == push_slot) begin
          token_next[i]  = new_token;
          closed_next[i] = 1'b0;
          for (int k = 0; k < CARRIERS; k++) begin
            count_next[i][k] = '0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    token_q <= token_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_count_q <= 2'd0;
      free_q        <= '1;
      closed_q      <= '0;
      for (int i = 0; i < SETS; i++) begin
        for (int k = 0; k < CARRIERS; k++) begin
          count_q[i][k] <= '0;
        end
      end
    end else begin
      token_count_q <= token_count_q + 2'(take_header) - 2'(head_pop);
      free_q        <= (free_q & ~(take_header ? take_mask : '0)) | return_mask;
      closed_q      <= closed_next;
      count_q       <= count_next;
    end
  end

  // Chain mute of each base, loaded when a set header takes that base. The
  // copy of the head token's base stays valid until the base is taken again,
  // 4 cycles after the head is popped at the symbol's last slot. A flush
  // clears it with the free list; the configuration copy that it is loaded
  // from keeps its value until a core reset.
  logic [3:0] base_mute_q [SETS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < SETS; i++) begin
      if (rst) begin
        base_mute_q[i] <= 4'd0;
      end else if (take_header && take_mask[i]) begin
        base_mute_q[i] <= cfg_mute;
      end
    end
  end

  // Set 3 never occurs, so the select is an AND-OR of the set's bits.
  assign head_mute = ({4{token_q[0].set == 2'd0}} & base_mute_q[0])
                   | ({4{token_q[0].set[0]}}      & base_mute_q[1])
                   | ({4{token_q[0].set[1]}}      & base_mute_q[2]);

  // Head and next token
  always_comb begin
    head_valid    = token_count_q != 2'd0;
    head_base     = base_of(token_q[0].set);
    head_symbol   = token_q[0].symbol;
    head_beams    = token_q[0].beams;
    head_enables  = token_q[0].enables;
    head_subbands = token_q[0].subbands;
    head_sbsize   = token_q[0].sbsize;
    head_pre      = token_q[0].pre;
    head_post     = token_q[0].post;
    head_closed   = closed_q[0];
    next_valid    = token_count_q[1];
    next_base     = base_of(token_q[1].set);
    next_beams    = token_q[1].beams;
    for (int k = 0; k < CARRIERS; k++) begin
      head_count[COUNT_W*k +: COUNT_W] = count_q[0][k];
      next_count[COUNT_W*k +: COUNT_W] = count_q[1][k];
    end
  end

  // --------------------------------------------------------------------------
  // Beat stage (region R5)
  // --------------------------------------------------------------------------
  // Every exchange with the ungated tables happens in a cycle in which R5 is
  // open, so both sides see the same edge.
  logic               beat_valid_q;
  logic               beat_new_q;
  logic [LANES-1:0]   rec_valid_q;
  logic [LANES-1:0]   pending_q;
  logic [7:0]         rec_base_q;
  logic [COUNT_W-1:0] rec_index_q;
  logic               writes_q;
  logic [8:0]         hdr_sbsize_q;
  logic [COUNT_W-1:0] hdr_subbands_q;
  logic               hdr_default_q;

  logic               stage_open;
  logic               is_precoder;
  logic               is_header;
  logic               is_closing;
  logic               carrier_served;
  logic               decode;
  logic               settled;
  logic               issue;
  logic               finish_beat;
  logic               drop_beat;
  logic               release_beat;
  logic [LANES-1:0]   issue_mask;
  logic [LANES-1:0]   accepted;
  logic [8:0]         hdr_field;

  assign stage_open     = region_open[5];
  assign is_precoder    = beat_q.kind == BEAT_PRECODER;
  assign is_header      = beat_q.kind == BEAT_SET;
  assign is_closing     = beat_q.kind == BEAT_CLOSE;
  assign carrier_served = CARRIERS > 1 || !beat_q.carrier;
  assign decode         = beat_valid_q && beat_new_q;
  assign settled        = beat_valid_q && !beat_new_q;
  assign issue          = decode && is_precoder && carrier_served && token_count_q != 2'd0;
  assign issue_mask     = LANES'(2'b11) << {beat_q.carrier, beat_q.pair, 1'b0};
  assign hdr_field      = beat_q.payload[SBSIZE_LO +: SBSIZE_BITS];

  assign fifo_pop       = !beat_valid_q && fifo_nonempty && stage_open;
  assign beat_load      = !beat_valid_q && fifo_waiting && stage_open;
  assign take_header    = settled && is_header && free_q != '0 && cfg_ready_q && stage_open;
  assign take_closing   = settled && is_closing && stage_open;
  assign finish_beat    = settled && is_precoder && pending_q == '0 && stage_open;
  assign drop_beat      = settled && beat_q.kind == BEAT_LAYER && stage_open;
  assign count_update   = finish_beat && writes_q && beat_q.pair;
  assign release_beat   = take_header || take_closing || finish_beat || drop_beat;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      accepted[i] = rec_valid_q[i] && rec_ready[i] && region_open[(i / 4) * 2 + (i % 4) / 2];
    end
  end

  // The beat register loads without the flush term, which would otherwise
  // reach the load enables of all its bits from the reset synchronizer. A
  // word taken during a flush is never read, because the flush holds
  // beat_valid_q low until the next pop loads the register again.
  always_ff @(posedge gclk) begin
    if (beat_load) begin
      beat_q <= fifo_out;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
      beat_new_q   <= 1'b0;
      rec_valid_q  <= '0;
      pending_q    <= '0;
      writes_q     <= 1'b0;
    end else begin
      beat_new_q  <= fifo_pop;
      rec_valid_q <= rec_valid_q & ~accepted;
      pending_q   <= pending_q & ~rec_done;
      if (fifo_pop) begin
        beat_valid_q <= 1'b1;
        writes_q     <= 1'b0;
      end else if (release_beat) begin
        beat_valid_q <= 1'b0;
      end
      if (issue) begin
        rec_valid_q <= issue_mask;
        pending_q   <= issue_mask;
        writes_q    <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      rec_base_q  <= base_of(token_q[tail].set);
      rec_index_q <= beat_q.index;
    end
    if (decode) begin
      hdr_sbsize_q   <= clamp_size(hdr_field);
      hdr_subbands_q <= subband_count(hdr_field);
      hdr_default_q  <= hdr_field == '0;
    end
  end

  assign rec_valid = rec_valid_q;
  assign rec_base  = rec_base_q;
  assign rec_index = rec_index_q;
  assign rec_data  = beat_q.payload;
  assign busy      = fifo_nonempty || beat_valid_q;

  // Token taken from a set header, with the configuration of this cycle
  always_comb begin
    new_token.set      = take_set;
    new_token.symbol   = beat_q.symbol;
    new_token.beams    = beat_q.payload[CHAINS*BEAM_BITS-1:0];
    new_token.enables  = beat_q.payload[ENABLE_LO +: 2] & cfg_carriers & CARRIER_MASK;
    new_token.sbsize   = hdr_default_q ? cfg_sbsize_q : hdr_sbsize_q;
    new_token.subbands = hdr_default_q ? cfg_subbands_q : hdr_subbands_q;
    new_token.pre      = cfg_pre;
    new_token.post     = cfg_post;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  a_lane_writes_with_stage: assert property (@(posedge clk) disable iff (rst)
    (rec_valid_q != '0 || rec_done != '0) |-> stage_open);

  a_token_room: assert property (@(posedge clk) disable iff (rst)
    take_header |-> token_count_q != 2'd3);

  a_pop_of_token: assert property (@(posedge clk) disable iff (rst)
    head_pop |-> head_valid);

  a_return_of_used_set: assert property (@(posedge clk) disable iff (rst)
    ret_valid |-> ret_base == base_of(set_of(ret_base)) && !free_q[set_of(ret_base)]);

  a_sets_accounted: assert property (@(posedge clk) disable iff (rst)
    32'(token_count_q) + 32'($countones(free_q)) <= SETS);

  // The beat register loads during a flush too, so its readers must all
  // wait for a valid beat.
  a_records_from_valid_beat: assert property (@(posedge clk) disable iff (rst)
    rec_valid_q != '0 |-> beat_valid_q);

  a_beats_in_order: assert property (@(posedge clk) disable iff (rst)
    issue && stage_open |-> count_q[tail][beat_q.carrier & (CARRIERS > 1)] == beat_q.index);

endmodule
