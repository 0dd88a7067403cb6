// ============================================================================
// ingress_unpack.sv
// Ingress staging, credits, restart filter and BFP expansion
// ============================================================================

module ingress_unpack
  import smap_pkg::*;
#(
  parameter int STREAMS = 8,
  parameter int CLASSES = STREAMS + 1
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst,
  input  logic                  core_down,

  input  logic [BEAT_W-1:0]     ingress_data,
  input  logic                  ingress_valid,
  output logic [CLASSES-1:0]    ingress_credit,

  output logic [STREAMS-1:0]    lb_wr_valid,
  output logic [STREAMS*64-1:0] lb_wr_data,
  input  logic [STREAMS-1:0]    lb_wr_ready,
  input  logic [STREAMS-1:0]    lb_nonempty,

  output logic                  pb_wr_valid,
  output logic [PBEAT_W-1:0]    pb_wr_data,
  input  logic                  pb_wr_ready,
  input  logic                  pb_nonempty,

  output logic                  fh_pending
);

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------
  localparam int STREAM_BITS = $clog2(STREAMS);
  localparam int LAYER_W     = EXPONENT_HI + 1;
  localparam int CONTROL     = CLASSES - 1;

  // ----------------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------------
  logic              beat_valid_q;
  logic [BEAT_W-1:0] beat_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= ingress_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= ingress_data;
  end

  // ----------------------------------------------------------------------------
  // Header decode
  // ----------------------------------------------------------------------------
  logic [1:0]             beat_type;
  logic [STREAM_BITS-1:0] beat_stream;
  logic [7:0]             beat_symbol;
  logic [8:0]             beat_index;
  logic                   layer_beat;
  logic                   control_beat;
  logic                   set_header;

  assign beat_type    = beat_q[TYPE_HI:TYPE_LO];
  assign beat_stream  = STREAM_BITS'({beat_q[CARRIER_BIT], beat_q[LAYER_HI:LAYER_LO]});
  assign beat_symbol  = beat_q[SYMBOL_HI:SYMBOL_LO];
  assign beat_index   = beat_q[INDEX_HI:INDEX_LO];
  assign layer_beat   = beat_valid_q && beat_type == BEAT_LAYER;
  assign control_beat = beat_valid_q && beat_type != BEAT_LAYER;
  assign set_header   = beat_type == BEAT_SET;

  // ----------------------------------------------------------------------------
  // Restart filter
  // ----------------------------------------------------------------------------
  // After any clear, beats are dropped until a set header arrives with the core
  // side up. Each stream then waits for resource block 0 of that symbol, so
  // that no stream resumes in the middle of a symbol.
  logic               restart_wait_q;
  logic [7:0]         restart_symbol_q;
  logic [STREAMS-1:0] stream_wait_q;
  logic               take_restart;
  logic               control_accept;
  logic               restart_block;
  logic               layer_accept;

  assign take_restart   = control_beat && set_header && restart_wait_q && !core_down;
  assign control_accept = control_beat && !core_down && (!restart_wait_q || set_header);
  assign restart_block  = beat_index == '0 && beat_symbol == restart_symbol_q;
  assign layer_accept   = layer_beat && !core_down && !restart_wait_q
                          && (!stream_wait_q[beat_stream] || restart_block);

  always_ff @(posedge clk) begin
    if (rst || core_down) begin
      restart_wait_q <= 1'b1;
    end else if (take_restart) begin
      restart_wait_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_restart) begin
      restart_symbol_q <= beat_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || core_down) begin
      stream_wait_q <= '1;
    end else if (layer_accept) begin
      stream_wait_q[beat_stream] <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Credit return
  // ----------------------------------------------------------------------------
  // A class can owe at most two credits, so two bits hold what is still to be
  // pulsed. The reset value of two issues the fresh credits after release.
  logic [CLASSES-1:0] push;
  logic [CLASSES-1:0] drop;
  logic [1:0]         released [CLASSES];
  logic [CLASSES-1:0] occupied;
  logic [1:0]         owed_q   [CLASSES];
  logic [1:0]         owed_sum [CLASSES];
  logic [CLASSES-1:0] credit_q;

  for (genvar i = 0; i < CLASSES; i++) begin : g_credit
    assign owed_sum[i] = owed_q[i] + released[i] + {1'b0, drop[i]};

    always_ff @(posedge clk) begin
      if (rst) begin
        owed_q[i]   <= 2'd2;
        credit_q[i] <= 1'b0;
      end else begin
        owed_q[i]   <= owed_sum[i] - {1'b0, owed_sum[i] != 2'd0};
        credit_q[i] <= owed_sum[i] != 2'd0;
      end
    end

    a_credit_bound: assert property (@(posedge clk) disable iff (rst)
      3'(owed_q[i]) + 3'(released[i]) + 3'(drop[i]) <= 3'd2);
  end

  assign ingress_credit = credit_q;

  // ----------------------------------------------------------------------------
  // Layer streams: staging, expansion and buffer write
  // ----------------------------------------------------------------------------
  logic [STREAMS-1:0]    write_valid_q;
  logic [STREAMS*64-1:0] write_data_q;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic               head_valid;
    logic [LAYER_W-1:0] head_data;
    logic [2:0]         phase_q;
    logic               start;
    logic               emit;
    logic               last;
    logic [35:0]        pair;
    logic [63:0]        expanded;

    assign push[s] = layer_accept && beat_stream == s;
    assign drop[s] = layer_beat && beat_stream == s && !layer_accept;

    staging_pair #(.WIDTH(LAYER_W)) u_slots (
      .clk        (clk),
      .scan_en    (scan_en),
      .rst        (rst),
      .flush      (core_down),
      .push       (push[s]),
      .push_data  (beat_q[LAYER_W-1:0]),
      .pop        (last),
      .head_valid (head_valid),
      .head_data  (head_data),
      .released   (released[s]),
      .occupied   (occupied[s])
    );

    // Burst phases: 0 idle, 1 to 5 words 1 to 5, 6 last word in flight.
    // A new burst waits for phase 0 so that the buffer's free count has seen
    // every word of the previous one when lb_wr_ready is sampled.
    assign start = phase_q == 3'd0 && head_valid && lb_wr_ready[s] && !core_down;
    assign emit  = start || (phase_q != 3'd0 && phase_q != 3'd6);
    assign last  = phase_q == 3'd5 && !core_down;

    always_ff @(posedge clk) begin
      if (rst || core_down) begin
        phase_q <= 3'd0;
      end else if (start) begin
        phase_q <= 3'd1;
      end else if (phase_q == 3'd6) begin
        phase_q <= 3'd0;
      end else if (phase_q != 3'd0) begin
        phase_q <= phase_q + 3'd1;
      end
    end

    // Word select
    always_comb begin
      case (phase_q)
        3'd1:    pair = head_data[1*36 +: 36];
        3'd2:    pair = head_data[2*36 +: 36];
        3'd3:    pair = head_data[3*36 +: 36];
        3'd4:    pair = head_data[4*36 +: 36];
        3'd5:    pair = head_data[5*36 +: 36];
        default: pair = head_data[0*36 +: 36];
      endcase
    end

    bfp_expander u_expander (
      .samples  (pair),
      .exponent (head_data[EXPONENT_HI:EXPONENT_LO]),
      .word     (expanded)
    );

    // Buffer write register
    always_ff @(posedge clk) begin
      if (rst || core_down) begin
        write_valid_q[s] <= 1'b0;
      end else begin
        write_valid_q[s] <= emit;
      end
    end

    always_ff @(posedge clk) begin
      write_data_q[64*s +: 64] <= expanded;
    end

    a_start_settled: assert property (@(posedge clk) disable iff (rst || core_down)
      start |-> !write_valid_q[s]);
  end

  assign lb_wr_valid = write_valid_q;
  assign lb_wr_data  = write_data_q;

  // ----------------------------------------------------------------------------
  // Control class: set, precoder and closing headers to the precoder FIFO
  // ----------------------------------------------------------------------------
  logic               control_valid;
  logic [PBEAT_W-1:0] control_data;

  assign push[CONTROL] = control_accept;
  assign drop[CONTROL] = control_beat && !control_accept;

  staging_pair #(.WIDTH(PBEAT_W)) u_control_slots (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst        (rst),
    .flush      (core_down),
    .push       (push[CONTROL]),
    .push_data  ({beat_q[BEAT_W-1:224], beat_q[191:0]}),
    .pop        (pb_wr_valid && pb_wr_ready),
    .head_valid (control_valid),
    .head_data  (control_data),
    .released   (released[CONTROL]),
    .occupied   (occupied[CONTROL])
  );

  assign pb_wr_valid = control_valid && !core_down;
  assign pb_wr_data  = control_data;

  // ----------------------------------------------------------------------------
  // Pending work for the core side clock region
  // ----------------------------------------------------------------------------
  logic pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= |occupied || |lb_nonempty || pb_nonempty;
    end
  end

  assign fh_pending = pending_q;

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------
  a_restart_streams: assert property (@(posedge clk) disable iff (rst)
    restart_wait_q |-> &stream_wait_q);

endmodule
