// ============================================================================
// ring_node.sv
// Register ring node and configuration handshake to the core
// ============================================================================

module ring_node
  import smap_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic       core_down,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,

  input  logic       core_clk,
  input  logic       core_rst,
  output logic [1:0] cfg_carriers,
  output logic [8:0] cfg_subband,
  output logic [7:0] cfg_pre,
  output logic [9:0] cfg_post,
  output logic [3:0] cfg_mute,
  output logic [3:0] cfg_immediate,
  output logic       cfg_valid
);

  // ----------------------------------------------------------------------------
  // Reset values
  // ----------------------------------------------------------------------------
  localparam logic [1:0] CARRIERS_RESET = 2'b11;
  localparam logic [3:0] MUTE_RESET     = 4'd0;
  localparam logic [8:0] SUBBAND_RESET  = 9'd6;
  localparam logic [7:0] PRE_RESET      = 8'd0;
  localparam logic [9:0] POST_RESET     = 10'd0;
  localparam int         CONFIG_W       = 2 + 9 + 8 + 10 + 4;

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------
  logic [1:0]  carriers_q;
  logic [8:0]  subband_q;
  logic [7:0]  pre_q;
  logic [9:0]  post_q;
  logic [3:0]  mute_q;
  logic [3:0]  immediate_q;

  function automatic logic [15:0] register_value(
    input logic [7:0] address,
    input logic [7:0] revision,
    input logic [1:0] carriers,
    input logic [8:0] subband,
    input logic [7:0] pre,
    input logic [9:0] post,
    input logic [3:0] mute,
    input logic [3:0] immediate
  );
    case (address)
      REG_ID:       return {ID_VALUE[15:8], revision};
      REG_CARRIERS: return {14'd0, carriers};
      REG_SUBBAND:  return {7'd0, subband};
      REG_PRE:      return {8'd0, pre};
      REG_POST:     return {6'd0, post};
      REG_MUTE:     return {8'd0, immediate, mute};
      default:      return 16'd0;
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Frame tracking
  // ----------------------------------------------------------------------------
  // position_q is the index within its frame of the byte now on ring_in, 0
  // outside a frame. The framing is followed through a ring reset, so that a
  // frame that straddles the release is dropped to its end rather than read
  // from the middle. Three bytes in a row with bit 7 clear hold no command
  // byte, so the byte after them is outside a frame whatever came before.
  // That finds the framing after power-up, when the count starts unknown.
  logic [1:0]  position_q;
  logic [1:0]  head_history_q;
  logic        idle_run;
  logic        frame_drop_q;
  logic        frame_mine_q;
  logic        frame_write_q;
  logic [7:0]  address_q;
  logic [1:0]  data_high_q;
  logic        command;

  assign command  = position_q == 2'd0 && ring_in[7];
  assign idle_run = head_history_q == 2'b00 && !ring_in[7];

  always_ff @(posedge ring_clk) begin
    head_history_q <= {head_history_q[0], ring_in[7]};
  end

  // Frames that start in reset are dropped
  always_ff @(posedge ring_clk) begin
    if (command) begin
      position_q    <= 2'd1;
      frame_drop_q  <= ring_rst;
      frame_mine_q  <= ring_in[5:0] == RING_NODE_ID;
      frame_write_q <= ring_in[6];
    end else begin
      if (idle_run) begin
        position_q <= 2'd0;
      end else if (position_q != 2'd0) begin
        position_q <= position_q + 2'd1;
      end
      if (ring_rst) begin
        frame_drop_q <= 1'b1;
      end
    end
  end

  // Address and data bytes
  always_ff @(posedge ring_clk) begin
    if (position_q == 2'd1) begin
      address_q    <= ring_in;
    end
    if (position_q == 2'd2) begin
      data_high_q  <= ring_in[1:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Register writes
  // ----------------------------------------------------------------------------
  logic        write_accept;
  logic [9:0]  write_value;
  logic        register_write;

  assign write_accept   = !ring_rst && position_q == 2'd3 && frame_mine_q && frame_write_q && !frame_drop_q;
  assign write_value    = {data_high_q, ring_in};
  assign register_write = write_accept && address_q >= REG_CARRIERS && address_q <= REG_MUTE;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      carriers_q <= CARRIERS_RESET;
      subband_q  <= SUBBAND_RESET;
      pre_q      <= PRE_RESET;
      post_q     <= POST_RESET;
      mute_q      <= MUTE_RESET;
      immediate_q <= MUTE_RESET;
    end else if (write_accept) begin
      case (address_q)
        REG_CARRIERS: carriers_q <= write_value[1:0];
        REG_SUBBAND:  subband_q  <= write_value[8:0];
        REG_PRE:      pre_q      <= write_value[7:0];
        REG_POST:     post_q     <= write_value[9:0];
        REG_MUTE: begin
          mute_q      <= write_value[3:0];
          immediate_q <= write_value[7:4];
        end
        default:      ;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Ring output
  // ----------------------------------------------------------------------------
  logic        read_reply;
  logic [15:0] read_value;

  // The ID register's low byte is its revision field. Each bit comes from a
  // tie cell of its own, which a metal-only change can replace by the spare
  // tie cell of the other value beside it.
  logic [7:0]  revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    revision_tie #(.VALUE(ID_VALUE[bit_index])) u_bit (.value(revision[bit_index]));
  end
  logic [7:0]  ring_out_q;

  assign read_reply = frame_mine_q && !frame_write_q && !frame_drop_q;
  assign read_value = register_value(address_q, revision, carriers_q, subband_q, pre_q, post_q, mute_q, immediate_q);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_q <= 8'd0;
    end else if (position_q != 2'd0 && frame_drop_q) begin
      ring_out_q <= 8'd0;
    end else if (read_reply && position_q == 2'd2) begin
      ring_out_q <= read_value[15:8];
    end else if (read_reply && position_q == 2'd3) begin
      ring_out_q <= read_value[7:0];
    end else begin
      ring_out_q <= ring_in;
    end
  end

  assign ring_out = ring_out_q;

  // ----------------------------------------------------------------------------
  // Configuration handshake, ring side
  // ----------------------------------------------------------------------------
  // Four-phase request and acknowledge. The transfer register is loaded with
  // the request and holds until the acknowledge has fallen again. A change
  // during a transfer leaves pending set, so the newest values follow.
  logic                request_q;
  logic                pending_q;
  logic                acknowledge_q;
  logic                acknowledge_seen;
  logic                start;
  logic [CONFIG_W-1:0] transfer_q;
  logic [3:0]          transfer_immediate_q;

  assign start = pending_q && !request_q && !acknowledge_seen && !core_down;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_q <= 1'b0;
      pending_q <= 1'b1;
    end else begin
      if (core_down) begin
        request_q <= 1'b0;
      end else if (start) begin
        request_q <= 1'b1;
      end else if (acknowledge_seen) begin
        request_q <= 1'b0;
      end
      pending_q <= register_write || core_down || (pending_q && !start);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      transfer_q           <= {mute_q, post_q, pre_q, subband_q, carriers_q};
      transfer_immediate_q <= immediate_q;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (acknowledge_q),
    .q   (acknowledge_seen)
  );

  // ----------------------------------------------------------------------------
  // Configuration handshake, core side
  // ----------------------------------------------------------------------------
  logic request_seen;
  logic capture;

  sync_cell u_request_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (request_q),
    .q   (request_seen)
  );

  assign capture = request_seen && !acknowledge_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_seen;
    end
  end

  // First transfer since the core reset, set together with its values
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_valid <= 1'b0;
    end else if (capture) begin
      cfg_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_carriers <= CARRIERS_RESET;
      cfg_subband  <= SUBBAND_RESET;
      cfg_pre      <= PRE_RESET;
      cfg_post     <= POST_RESET;
      cfg_mute     <= MUTE_RESET;
    end else if (capture) begin
      {cfg_mute, cfg_post, cfg_pre, cfg_subband, cfg_carriers} <= transfer_q;
    end
  end

  // The immediate mute is read in every cycle, so its copy is cleared by the
  // core reset like the values above, and kept through an fh reset.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_immediate <= MUTE_RESET;
    end else if (capture) begin
      cfg_immediate <= transfer_immediate_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------
  a_transfer_held: assert property (@(posedge core_clk) disable iff (core_rst)
    capture |-> $stable(transfer_q) && $stable(transfer_immediate_q));

  a_request_held: assert property (@(posedge ring_clk) disable iff (ring_rst || core_down)
    request_q && !acknowledge_seen |=> request_q);

endmodule
