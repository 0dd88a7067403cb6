// ============================================================================
// slot_sequencer.sv
// Slot starts, record prefetch and region wake control
// ============================================================================

module slot_sequencer
  import smap_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [5:0]              region_open,
  output logic [5:0]              wake,

  input  logic                    head_valid,
  input  logic [7:0]              head_base,
  input  logic [39:0]             head_beams,
  input  logic [1:0]              head_enables,
  input  logic [5:0]              head_subbands,
  input  logic [8:0]              head_sbsize,
  input  logic [7:0]              head_pre,
  input  logic [9:0]              head_post,
  input  logic                    head_closed,
  input  logic                    next_valid,
  input  logic [7:0]              next_base,
  input  logic [39:0]             next_beams,
  input  logic [(LANES/4)*6-1:0]  head_count,
  input  logic [(LANES/4)*6-1:0]  next_count,
  output logic                    head_pop,
  output logic                    ret_valid,
  output logic [7:0]              ret_base,

  input  logic                    data_ready,
  output logic                    slot_start,
  output logic                    slot_new_subband,
  output logic [(LANES/4)-1:0]    pf_valid,
  output logic [7:0]              pf_base,
  output logic [5:0]              pf_index,
  input  logic [LANES-1:0]        shadow_valid,

  output logic                    slot_valid,
  output logic [11:0]             slot_n,
  output logic [1:0]              slot_enables,
  output logic                    slot_fresh,
  output logic [39:0]             slot_beams,
  output logic [39:0]             slot_next_beams,
  output logic                    slot_next_known,
  output logic [7:0]              slot_pre,
  output logic [9:0]              slot_post
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int          CARRIERS      = LANES / 4;
  localparam int          COUNT_W       = 6;
  localparam int          READER        = 5;
  localparam int          EGRESS        = 4;
  localparam logic [11:0] LAST_N        = 12'(SUBCARRIERS - 1);
  localparam logic [3:0]  LAST_SC       = 4'(SUBCARRIERS / RBS - 1);
  localparam logic [1:0]  SLOT_GAP      = 2'd3;
  localparam logic [3:0]  READER_WAKE   = 4'd5;
  localparam logic [3:0]  EGRESS_WAKE   = 4'd14;
  localparam logic [3:0]  LANE_WAKE     = 4'd12;
  localparam int          RETURN_DELAY  = 4;

  // --------------------------------------------------------------------------
  // Position in the symbol
  // --------------------------------------------------------------------------
  logic [11:0]        n_q;
  logic [3:0]         sc_q;
  logic [8:0]         rb_q;
  logic [COUNT_W-1:0] sb_q;
  logic               first_q;
  logic               last_q;
  logic               tail_zone_q;
  logic               fresh_q;

  // Target of the next prefetch: record tgt_rec_q of the head set, or of the
  // next set once the head's last subband has started.
  logic               tgt_next_q;
  logic [COUNT_W-1:0] tgt_rec_q;

  logic               slot_start_q;
  logic               head_pop_q;
  logic [1:0]         gap_q;

  // Slot starts are at least four cycles apart and the position moves on at
  // the end of the start cycle, so every value prepared one cycle after a
  // start is current when the next start is decided.
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_zone_q <= 1'b0;
    end else begin
      tail_zone_q <= head_valid && 13'(n_q) + 13'(head_pre) >= 13'(SUBCARRIERS);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      n_q        <= '0;
      sc_q       <= '0;
      rb_q       <= '0;
      sb_q       <= '0;
      first_q    <= 1'b1;
      last_q     <= 1'b0;
      tgt_next_q <= 1'b0;
      tgt_rec_q  <= '0;
      fresh_q    <= 1'b1;
    end else if (slot_start_q) begin
      if (last_q) begin
        n_q        <= '0;
        sc_q       <= '0;
        rb_q       <= '0;
        sb_q       <= '0;
        first_q    <= 1'b1;
        last_q     <= 1'b0;
        tgt_next_q <= 1'b0;
        fresh_q    <= head_closed;
      end else begin
        n_q     <= n_q + 12'd1;
        last_q  <= n_q + 12'd1 == LAST_N;
        first_q <= 1'b0;
        if (sc_q == LAST_SC) begin
          sc_q <= '0;
          if (rb_q + 9'd1 == head_sbsize) begin
            rb_q    <= '0;
            sb_q    <= sb_q + COUNT_W'(1);
            first_q <= 1'b1;
          end else begin
            rb_q <= rb_q + 9'd1;
          end
        end else begin
          sc_q <= sc_q + 4'd1;
        end
        if (first_q) begin
          if (sb_q + COUNT_W'(1) < head_subbands) begin
            tgt_next_q <= 1'b0;
            tgt_rec_q  <= sb_q + COUNT_W'(1);
          end else begin
            tgt_next_q <= 1'b1;
            tgt_rec_q  <= '0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot start
  // --------------------------------------------------------------------------
  logic [CARRIERS-1:0] lanes_needed;
  logic [CARRIERS-1:0] lanes_ready;
  logic [5:0]          wake_q;
  logic [5:0]          open_ok;
  logic                records_ready;
  logic                hold_clear;
  logic                slot_want;
  logic                slot_go;

  assign open_ok       = region_open & wake_q;
  assign records_ready = !first_q || shadow_valid == '1;
  assign hold_clear    = !tail_zone_q || next_valid || head_closed;
  assign slot_want     = head_valid && gap_q == 2'd0 && data_ready && records_ready && hold_clear;

  // A disabled carrier's lanes are woken only for the slots that open a
  // subband, to keep their records in step. A slot that they catch while open
  // for another reason can stop in their pipeline, and its result is discarded.
  always_comb begin
    for (int k = 0; k < CARRIERS; k++) begin
      lanes_needed[k] = head_enables[k] || first_q;
      lanes_ready[k]  = !lanes_needed[k] || (open_ok[2*k] && open_ok[2*k+1]);
    end
  end

  assign slot_go = slot_want && open_ok[READER] && open_ok[EGRESS] && lanes_ready == '1;

  logic slot_new_subband_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_start_q       <= 1'b0;
      slot_new_subband_q <= 1'b0;
      head_pop_q         <= 1'b0;
      gap_q              <= '0;
    end else begin
      slot_start_q       <= slot_go;
      slot_new_subband_q <= slot_go && first_q;
      head_pop_q         <= slot_go && last_q;
      if (slot_go) begin
        gap_q <= SLOT_GAP;
      end else if (gap_q != 2'd0) begin
        gap_q <= gap_q - 2'd1;
      end
    end
  end

  assign slot_start       = slot_start_q;
  assign slot_new_subband = slot_new_subband_q;
  assign head_pop         = head_pop_q;

  // --------------------------------------------------------------------------
  // Set return
  // --------------------------------------------------------------------------
  logic [RETURN_DELAY-1:0] ret_delay_q;
  logic [7:0]              ret_base_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_delay_q <= '0;
    end else begin
      ret_delay_q <= {ret_delay_q[RETURN_DELAY-2:0], head_pop_q};
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop_q) begin
      ret_base_q <= head_base;
    end
  end

  assign ret_valid = ret_delay_q[RETURN_DELAY-1];
  assign ret_base  = ret_base_q;

  // --------------------------------------------------------------------------
  // Record prefetch
  // --------------------------------------------------------------------------
  logic                target_valid;
  logic [CARRIERS-1:0] pf_want;
  logic [CARRIERS-1:0] pf_go;
  logic [CARRIERS-1:0] pf_valid_q;
  logic [CARRIERS-1:0] pf_busy_q;
  logic [CARRIERS-1:0] shadow_full;
  logic [CARRIERS-1:0] shadow_empty;
  logic [COUNT_W-1:0]  target_count [CARRIERS];
  logic [7:0]          pf_base_q;
  logic [COUNT_W-1:0]  pf_index_q;

  assign target_valid = tgt_next_q ? next_valid : head_valid;

  // The target moves at the end of a start cycle, so no prefetch is issued in
  // that cycle and the address registers have caught up one cycle later.
  always_comb begin
    for (int k = 0; k < CARRIERS; k++) begin
      target_count[k] = tgt_next_q ? next_count[COUNT_W*k +: COUNT_W] : head_count[COUNT_W*k +: COUNT_W];
      shadow_full[k]  = shadow_valid[4*k +: 4] == 4'hf;
      shadow_empty[k] = shadow_valid[4*k +: 4] == 4'h0;
      pf_want[k]      = target_valid && target_count[k] > tgt_rec_q && !pf_busy_q[k] && shadow_empty[k];
      pf_go[k]        = pf_want[k] && !slot_start_q && open_ok[2*k] && open_ok[2*k+1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_valid_q <= '0;
      pf_busy_q  <= '0;
    end else begin
      pf_valid_q <= pf_go;
      pf_busy_q  <= (pf_busy_q & ~shadow_full) | pf_go;
    end
  end

  always_ff @(posedge clk) begin
    pf_base_q  <= tgt_next_q ? next_base : head_base;
    pf_index_q <= tgt_rec_q;
  end

  assign pf_valid = pf_valid_q;
  assign pf_base  = pf_base_q;
  assign pf_index = pf_index_q;

  // --------------------------------------------------------------------------
  // Region wake
  // --------------------------------------------------------------------------
  logic [3:0]          reader_left_q;
  logic [3:0]          egress_left_q;
  logic [3:0]          lane_left_q [CARRIERS];
  logic [5:0]          need;

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_left_q <= '0;
      egress_left_q <= '0;
      for (int k = 0; k < CARRIERS; k++) begin
        lane_left_q[k] <= '0;
      end
    end else begin
      if (slot_go) begin
        reader_left_q <= READER_WAKE;
        egress_left_q <= EGRESS_WAKE;
      end else begin
        if (reader_left_q != 4'd0) begin
          reader_left_q <= reader_left_q - 4'd1;
        end
        if (egress_left_q != 4'd0) begin
          egress_left_q <= egress_left_q - 4'd1;
        end
      end
      for (int k = 0; k < CARRIERS; k++) begin
        if (slot_go && lanes_needed[k]) begin
          lane_left_q[k] <= LANE_WAKE;
        end else if (lane_left_q[k] != 4'd0) begin
          lane_left_q[k] <= lane_left_q[k] - 4'd1;
        end
      end
    end
  end

  always_comb begin
    need         = '0;
    need[READER] = slot_want || reader_left_q != 4'd0;
    need[EGRESS] = slot_want || egress_left_q != 4'd0;
    for (int k = 0; k < CARRIERS; k++) begin
      need[2*k]   = (slot_want && lanes_needed[k]) || lane_left_q[k] != 4'd0 || pf_want[k] || pf_busy_q[k];
      need[2*k+1] = need[2*k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_q <= '0;
    end else begin
      wake_q <= need;
    end
  end

  assign wake = wake_q;

  // --------------------------------------------------------------------------
  // Slot descriptor
  // --------------------------------------------------------------------------
  // The token FIFO moves only at the end of a start cycle, so the head fields
  // describe the slot for the whole cycle in which slot_valid is high.
  assign slot_valid      = slot_start_q;
  assign slot_n          = n_q;
  assign slot_enables    = head_enables;
  assign slot_fresh      = fresh_q;
  assign slot_beams      = head_beams;
  assign slot_next_known = next_valid && !head_closed;
  assign slot_next_beams = slot_next_known ? next_beams : '0;
  assign slot_pre        = head_pre;
  assign slot_post       = head_post;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  a_slot_spacing: assert property (@(posedge clk) disable iff (rst)
    slot_start_q |=> !slot_start_q);

  a_slot_gap: assert property (@(posedge clk) disable iff (rst)
    slot_start_q |-> !$past(slot_start_q, 2) && !$past(slot_start_q, 3));

  a_slot_regions: assert property (@(posedge clk) disable iff (rst)
    slot_start_q |-> region_open[READER] && region_open[EGRESS]);

  a_slot_of_token: assert property (@(posedge clk) disable iff (rst)
    slot_start_q |-> head_valid);

  a_subband_records: assert property (@(posedge clk) disable iff (rst)
    slot_new_subband_q |-> shadow_valid == '1);

  a_prefetch_into_free: assert property (@(posedge clk) disable iff (rst)
    pf_valid_q != '0 |-> (pf_valid_q & ~shadow_empty) == '0);

  a_hold_on_tail: assert property (@(posedge clk) disable iff (rst)
    slot_start_q && 13'(n_q) + 13'(head_pre) >= 13'(SUBCARRIERS) |-> next_valid || head_closed);

endmodule
