// ============================================================================
// beam_tracker.sv
// Beam state, switch window mask and beam commands
// ============================================================================

module beam_tracker
  import smap_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        slot_valid,
  input  logic [11:0]                 slot_n,
  input  logic [1:0]                  slot_enables,
  input  logic                        slot_fresh,
  input  logic [CHAINS*BEAM_BITS-1:0] slot_beams,
  input  logic [CHAINS*BEAM_BITS-1:0] slot_next_beams,
  input  logic                        slot_next_known,
  input  logic [7:0]                  slot_pre,
  input  logic [9:0]                  slot_post,
  input  logic [CHAINS-1:0]           head_mute,
  input  logic [CHAINS-1:0]           immediate_mute,
  output logic                        m_valid,
  output logic [CHAINS-1:0]           m_zero,
  output logic [1:0]                  m_enables,
  output logic                        m_symbol_start,
  output logic [CHAINS*BEAM_BITS-1:0] beam_command,
  output logic [CHAINS-1:0]           beam_strobe,
  output logic                        busy
);

  // --------------------------------------------------------------------------
  // Pipeline depth
  // --------------------------------------------------------------------------
  // The decision is registered in cycle S+3. The mask must be valid in S+11
  // (lane cycle 8), and the strobe port register is loaded at the end of S+12.
  localparam int DECIDE_CYCLE = 3;
  localparam int MASK_CYCLE   = MAC_LATENCY + 2;
  localparam int MASK_STAGES  = MASK_CYCLE - DECIDE_CYCLE + 1;

  localparam logic [12:0] SYMBOL_END = 13'(SUBCARRIERS);

  // --------------------------------------------------------------------------
  // Descriptor register (S+1)
  // --------------------------------------------------------------------------
  // Slots start at least four cycles apart, so these hold through S+4 and the
  // decision stage reads the beams from here.
  logic                        a_valid;
  logic [11:0]                 a_n;
  logic [1:0]                  a_enables;
  logic [CHAINS*BEAM_BITS-1:0] a_beams;
  logic [CHAINS*BEAM_BITS-1:0] a_next_beams;
  logic                        a_next_known;
  logic [7:0]                  a_pre;
  logic [9:0]                  a_post;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      a_n          <= slot_n;
      a_enables    <= slot_enables;
      a_beams      <= slot_beams;
      a_next_beams <= slot_next_beams;
      a_next_known <= slot_next_known;
      a_pre        <= slot_pre;
      a_post       <= slot_post;
    end
  end

  // --------------------------------------------------------------------------
  // Beam state
  // --------------------------------------------------------------------------
  // beam_q is the beam each chain is switched to, updated at decision time.
  // post_flag_q marks a chain that switched into the current symbol,
  // pre_flag_q one whose switch at the coming boundary has started, and
  // window_q a window that still has slots to run.
  logic [CHAINS*BEAM_BITS-1:0] beam_q;
  logic [CHAINS-1:0]           known_q;
  logic [CHAINS-1:0]           post_flag_q;
  logic [CHAINS-1:0]           pre_flag_q;
  logic [CHAINS-1:0]           window_q;

  // --------------------------------------------------------------------------
  // Position and beam compares (S+2)
  // --------------------------------------------------------------------------
  logic              b_valid;
  logic              b_first;
  logic [12:0]       b_pre_sum;
  logic [12:0]       b_post_left;
  logic [CHAINS-1:0] b_new_differs;
  logic [CHAINS-1:0] b_next_differs;
  logic              b_next_known;
  logic [1:0]        b_enables;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_first      <= a_n == 12'd0;
    b_pre_sum    <= {1'b0, a_n} + {5'd0, a_pre};
    b_post_left  <= {3'd0, a_post} - {1'b0, a_n};
    b_next_known <= a_next_known;
    b_enables    <= a_enables;
    for (int c = 0; c < CHAINS; c++) begin
      b_new_differs[c]  <= a_beams[BEAM_BITS*c +: BEAM_BITS] != beam_q[BEAM_BITS*c +: BEAM_BITS];
      b_next_differs[c] <= a_next_beams[BEAM_BITS*c +: BEAM_BITS] != a_beams[BEAM_BITS*c +: BEAM_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Switch decision (S+2)
  // --------------------------------------------------------------------------
  // A switch starts its window at slot 3168 - PRE of the old symbol when the
  // next symbol is known there, otherwise at subcarrier 0 of the new symbol.
  logic              pre_start;
  logic              in_pre;
  logic              in_post;
  logic              post_more;
  logic [CHAINS-1:0] strobe_new;
  logic [CHAINS-1:0] strobe_pre;
  logic [CHAINS-1:0] post_now;
  logic [CHAINS-1:0] pre_now;
  logic [CHAINS-1:0] zero;
  logic [CHAINS-1:0] window_next;

  assign pre_start = b_pre_sum == SYMBOL_END;
  assign in_pre    = b_pre_sum >= SYMBOL_END;
  assign in_post   = !b_post_left[12] && (b_post_left[11:0] != 12'd0);
  assign post_more = !b_post_left[12] && (b_post_left[11:1] != 11'd0);

  assign strobe_new  = {CHAINS{b_first}} & (~known_q | b_new_differs);
  assign strobe_pre  = {CHAINS{pre_start & b_next_known}} & b_next_differs;
  assign post_now    = b_first ? (strobe_new | pre_flag_q) : post_flag_q;
  assign pre_now     = pre_start ? strobe_pre : (pre_flag_q & ~{CHAINS{b_first}});
  assign zero        = (post_now & {CHAINS{in_post}}) | (pre_now & {CHAINS{in_pre}});
  assign window_next = pre_now | (post_now & {CHAINS{post_more}});

  always_ff @(posedge clk) begin
    if (rst) begin
      known_q     <= '0;
      post_flag_q <= '0;
      pre_flag_q  <= '0;
      window_q    <= '0;
    end else if (b_valid) begin
      known_q     <= known_q | strobe_new;
      post_flag_q <= post_now;
      pre_flag_q  <= pre_now;
      window_q    <= window_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      if (b_valid && strobe_new[c]) begin
        beam_q[BEAM_BITS*c +: BEAM_BITS] <= a_beams[BEAM_BITS*c +: BEAM_BITS];
      end else if (b_valid && strobe_pre[c]) begin
        beam_q[BEAM_BITS*c +: BEAM_BITS] <= a_next_beams[BEAM_BITS*c +: BEAM_BITS];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Mask delay line (S+3 to S+11)
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [CHAINS-1:0] strobe;
    logic [CHAINS-1:0] zero;
    logic [1:0]        enables;
    logic              symbol_start;
  } mask_t;

  logic [MASK_STAGES-1:0] mask_valid_q;
  mask_t                  mask_q [MASK_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_valid_q <= '0;
    end else begin
      mask_valid_q <= {mask_valid_q[MASK_STAGES-2:0], b_valid};
    end
  end

  always_ff @(posedge clk) begin
    mask_q[0].strobe       <= strobe_new | strobe_pre;
    mask_q[0].zero         <= zero;
    mask_q[0].enables      <= b_enables;
    mask_q[0].symbol_start <= b_first;
    for (int i = 1; i < MASK_STAGES; i++) begin
      mask_q[i] <= mask_q[i-1];
    end
  end

  // Chain mute of the symbol, taken from the head token in S+10 of
  // subcarrier 0. The head is that symbol's token until its last slot
  // starts, and the value is held here after the token has gone.
  logic [CHAINS-1:0] mute_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mute_q <= '0;
    end else if (mask_valid_q[MASK_STAGES-2] && mask_q[MASK_STAGES-2].symbol_start) begin
      mute_q <= head_mute;
    end
  end

  assign m_valid        = mask_valid_q[MASK_STAGES-1];
  // The immediate mute comes from a core_clk register outside this region's
  // gate, and acts on the word in this stage from the edge that loads it.
  assign m_zero         = mask_q[MASK_STAGES-1].zero | mute_q | immediate_mute;
  assign m_enables      = mask_q[MASK_STAGES-1].enables;
  assign m_symbol_start = mask_q[MASK_STAGES-1].symbol_start;

  // --------------------------------------------------------------------------
  // Beam command ports (loaded at the end of S+12)
  // --------------------------------------------------------------------------
  // The next change of beam_q for a chain is thousands of slots away, so the
  // command is copied from it when the strobe leaves the delay line.
  logic [CHAINS-1:0] strobe_late_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_late_q <= '0;
      beam_strobe   <= '0;
    end else begin
      strobe_late_q <= mask_q[MASK_STAGES-1].strobe & {CHAINS{m_valid}};
      beam_strobe   <= strobe_late_q;
    end
  end

  // The flush is the only reset here, so an fh reset clears the command too
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      if (rst) begin
        beam_command[BEAM_BITS*c +: BEAM_BITS] <= '0;
      end else if (strobe_late_q[c]) begin
        beam_command[BEAM_BITS*c +: BEAM_BITS] <= beam_q[BEAM_BITS*c +: BEAM_BITS];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= a_valid | b_valid | (|mask_valid_q) | (|strobe_late_q) | (|beam_strobe) | (|window_q);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  slot_spacing : assert property (@(posedge clk) disable iff (rst)
    slot_valid |-> !$past(slot_valid, 1) && !$past(slot_valid, 2) && !$past(slot_valid, 3));

  fresh_symbol : assert property (@(posedge clk) disable iff (rst)
    slot_valid && slot_fresh && slot_n == 12'd0 |-> pre_flag_q == '0);

  // A chain's beam_q must not change while its last strobe is in flight
  for (genvar i = 0; i < MASK_STAGES; i++) begin : g_strobe_single
    strobe_single : assert property (@(posedge clk) disable iff (rst)
      b_valid && mask_valid_q[i] |-> ((strobe_new | strobe_pre) & mask_q[i].strobe) == '0);
  end

  strobe_late_single : assert property (@(posedge clk) disable iff (rst)
    b_valid |-> ((strobe_new | strobe_pre) & strobe_late_q) == '0);

endmodule
