// ============================================================================
// smap_ring_master.sv
// Register ring master and forwarding check
// ============================================================================

`timescale 1ns/1ps

module smap_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in,
  input  logic [7:0] ring_out
);

  import smap_model_pkg::*;
  import smap_tb_pkg::*;

  typedef struct {
    logic [7:0] value;
    int         tag;
  } ring_byte_t;

  typedef struct {
    logic [7:0] value;
    bit         known;
    bit         no_command;
    int         tag;
  } ring_want_t;

  // ==========================================================================
  // State
  // ==========================================================================
  ring_byte_t tx [$];
  ring_byte_t driven;
  ring_want_t want;
  logic [15:0] mute_old;
  bit         reset_at_launch;
  bit         filler        = 1;
  int         next_tag      = 1;
  int         release_edges = 0;
  int         frame_position = -1;
  bit         frame_dropped;
  logic [7:0] frame_command;
  logic [7:0] frame_address;
  logic [7:0] frame_high;
  logic [15:0] frame_value;
  logic [7:0] observed [int];
  int         frames_dropped = 0;
  int         frames_served  = 0;

  initial begin
    ring_in         = 8'h00;
    driven          = '{8'h00, 0};
    want            = '{8'h00, 0, 0, 0};
    reset_at_launch = 1;
    node_registers  = new();
  end

  // ==========================================================================
  // Node model for the byte sampled at this edge
  // ==========================================================================
  // In test mode the reset pin acts directly, without the synchronizer's
  // two edges, so no frame is dropped after release.
  function automatic ring_want_t node_byte(ring_byte_t in_byte);
    ring_want_t result;
    bit         for_node;
    bit         settling;
    result   = '{in_byte.value, 1, 0, in_byte.tag};
    settling = release_edges <= 2 && scan_test_mode !== 1'b1;

    if (frame_position < 0) begin
      if (settling)
        result.known = 0;
      if (in_byte.value[7]) begin
        frame_position = 0;
        frame_command  = in_byte.value;
        frame_dropped  = settling;
        if (frame_dropped) begin
          frames_dropped++;
          result = '{8'h00, 0, 1, in_byte.tag};
        end
      end
      return result;
    end

    frame_position++;
    for_node = frame_command[5:0] == NODE_ID && !frame_dropped;
    if (frame_dropped)
      result = '{8'h00, 0, 1, in_byte.tag};
    case (frame_position)
      1: frame_address = in_byte.value;
      2: begin
        frame_high  = in_byte.value;
        frame_value = node_registers.read(frame_address);
        if (for_node && !frame_command[6])
          result.value = frame_value[15:8];
      end
      default: begin
        if (for_node && !frame_command[6])
          result.value = frame_value[7:0];
        if (for_node && frame_command[6]) begin
          mute_old = node_registers.mute;
          node_registers.write(frame_address, {frame_high, in_byte.value});
          if (frame_address == ADDR_MUTE)
            mute_written(mute_old[3:0], node_registers.mute[3:0]);
          immediate.written($realtime, mute_old[7:4], node_registers.mute[7:4]);
          if (settle_until < $realtime + 180.0)
            settle_until = $realtime + 180.0;
        end
        if (!frame_dropped)
          frames_served++;
        frame_position = -1;
      end
    endcase
    return result;
  endfunction

  // ==========================================================================
  // Per-cycle loop
  // ==========================================================================
  bit reset_seen_since_edge = 0;

  always @(negedge ring_rst_n) begin
    reset_seen_since_edge = 1;
    forget_mute_write();
  end

  always @(posedge ring_clk) begin
    // output launched at the previous edge
    if (reset_at_launch) begin
      if (!reset_seen_since_edge && ring_out !== 8'h00)
        fail($sformatf("ring_out %02h during ring reset", ring_out));
    end else if (reset_seen_since_edge) begin
      ;
    end else if (want.no_command) begin
      if (ring_out[7] !== 1'b0)
        fail($sformatf("ring_out %02h forwards a frame that should be dropped", ring_out));
    end else if (want.known && ring_out !== want.value) begin
      fail($sformatf("ring_out %02h, expected %02h", ring_out, want.value));
    end
    if (want.tag != 0)
      observed[want.tag] = ring_out;

    // byte sampled by the node at this edge
    reset_at_launch       = !ring_rst_n;
    reset_seen_since_edge = 0;
    if (!ring_rst_n) begin
      release_edges  = 0;
      frame_position = -1;
      node_registers.reset();
      want = '{8'h00, 1, 0, driven.tag};
    end else begin
      release_edges++;
      want = node_byte(driven);
    end

    // next byte
    if (tx.size() > 0)
      driven = tx.pop_front();
    else
      driven = '{filler ? 8'($urandom_range(127)) : 8'h00, 0};
    ring_in <= driven.value;
  end

  // ==========================================================================
  // Frames
  // ==========================================================================
  task automatic queue_frame(input logic [7:0] command, input logic [7:0] address,
                             input logic [15:0] data, output int first_tag);
    first_tag = next_tag;
    tx.push_back('{command, next_tag});
    tx.push_back('{address, next_tag + 1});
    tx.push_back('{data[15:8], next_tag + 2});
    tx.push_back('{data[7:0], next_tag + 3});
    next_tag += 4;
  endtask

  task automatic wait_tag(int tag);
    int guard;
    guard = 0;
    while (!observed.exists(tag)) begin
      @(posedge ring_clk);
      guard++;
      if (guard > 2000) begin
        fail($sformatf("ring byte %0d never came back", tag));
        return;
      end
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data,
                       input logic [5:0] node = NODE_ID);
    int tag;
    queue_frame({2'b11, node}, address, data, tag);
    wait_tag(tag + 3);
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] data,
                      input logic [5:0] node = NODE_ID);
    int tag;
    queue_frame({2'b10, node}, address, 16'h0000, tag);
    wait_tag(tag + 3);
    data = {observed[tag + 2], observed[tag + 3]};
  endtask

  // Reads every register and compares with the model
  task automatic read_all();
    logic [15:0] value;
    for (int address = 0; address < 7; address++) begin
      read(8'(address), value);
      if (value !== node_registers.read(8'(address)))
        fail($sformatf("register %02h reads %04h, expected %04h", address, value,
                       node_registers.read(8'(address))));
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

endmodule
