// ============================================================================
// smap_ring_frame_tb.sv
// Ring frames straddling the release of ring_rst_n
// ============================================================================

`timescale 1ns/1ps

module smap_ring_frame_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam real CORE_PERIOD_NS = 0.626;
  localparam real FH_PERIOD_NS   = 2.56;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real FH_PHASE_NS    = 0.31;
  localparam real RING_PHASE_NS  = 1.13;

  logic core_clk = 1'b0;
  logic fh_clk   = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

  initial begin
    #(FH_PHASE_NS);
    forever #(FH_PERIOD_NS / 2.0) fh_clk = !fh_clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         core_rst_n = 1'b1;
  logic         fh_rst_n   = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [8:0]   ingress_credit;
  logic [127:0] egress_data;
  logic [3:0]   egress_valid;
  logic [3:0]   egress_symbol_start;
  logic [39:0]  beam_command;
  logic [3:0]   beam_strobe;
  logic [7:0]   ring_in = 8'h00;
  logic [7:0]   ring_out;
  logic [15:0]  scan_out;

  smap dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fh_clk              (fh_clk),
    .fh_rst_n            (fh_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ingress_data        (256'd0),
    .ingress_valid       (1'b0),
    .ingress_credit      (ingress_credit),
    .egress_data         (egress_data),
    .egress_valid        (egress_valid),
    .egress_symbol_start (egress_symbol_start),
    .beam_command        (beam_command),
    .beam_strobe         (beam_strobe),
    .ring_in             (ring_in),
    .ring_out            (ring_out),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (16'h0000),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Frames and byte schedule
  // ==========================================================================
  // A slot is one ring_clk rising edge of a case. Slot 0 is the 1st edge
  // after ring_rst_n rises and slot -1 the last edge before it. The edge
  // number in section 3.4 of the interface specification is the slot below 0
  // and the slot plus 1 from 0 on. ring_rst_n is low on the edges of slots
  // RESET_SLOT to -1.
  localparam int FIRST_SLOT = -14;
  localparam int RESET_SLOT = -10;
  localparam int NODE_ID    = 1;
  localparam int REGISTERS  = 6;

  typedef struct {
    string      name;
    logic [7:0] bytes [4];
    bit         readback;
  } frame_t;

  typedef struct {
    logic [7:0] value;
    int         frame;
    int         index;
  } slot_byte_t;

  frame_t     frames [$];
  slot_byte_t schedule [int];
  int         last_slot;

  function automatic int edge_number(int slot);
    return slot < 0 ? slot : slot + 1;
  endfunction

  function automatic frame_t make_frame(string name, logic [7:0] command, logic [7:0] address,
                                        logic [15:0] data, bit readback = 0);
    frame_t frame;
    frame.name     = name;
    frame.bytes    = '{command, address, data[15:8], data[7:0]};
    frame.readback = readback;
    return frame;
  endfunction

  function automatic void place_frame(frame_t frame, int slot);
    frames.push_back(frame);
    for (int i = 0; i < 4; i++)
      schedule[slot + i] = '{frame.bytes[i], frames.size() - 1, i};
    if (slot + 3 > last_slot)
      last_slot = slot + 3;
  endfunction

  function automatic void place_idle(logic [7:0] value, int slot);
    schedule[slot] = '{value, -1, 0};
    if (slot > last_slot)
      last_slot = slot;
  endfunction

  function automatic logic [7:0] byte_at(int slot);
    return schedule.exists(slot) ? schedule[slot].value : 8'h00;
  endfunction

  // ==========================================================================
  // Register model
  // ==========================================================================
  logic [15:0] registers [REGISTERS];

  function automatic void reset_registers();
    registers = '{16'h5303, 16'h0003, 16'h0006, 16'h0000, 16'h0000, 16'h0000};
  endfunction

  function automatic logic [15:0] register_read(logic [7:0] address);
    return address < REGISTERS ? registers[address] : 16'h0000;
  endfunction

  function automatic void register_write(logic [7:0] address, logic [15:0] value);
    case (address)
      8'h01:   registers[1] = value & 16'h0003;
      8'h02:   registers[2] = value & 16'h01ff;
      8'h03:   registers[3] = value & 16'h00ff;
      8'h04:   registers[4] = value & 16'h03ff;
      8'h05:   registers[5] = value & 16'h00ff;
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================
  int    cases         = 0;
  int    failures      = 0;
  int    failed_cases  = 0;
  int    dropped_count = 0;
  int    served_count  = 0;
  string first_failure = "";
  string case_name;
  bit    reported      = 0;

  function automatic void fail(string text);
    string line;
    line = $sformatf("%s: %s", case_name, text);
    $display("ERROR [%0t]: %s", $time, line);
    if (failures == 0)
      first_failure = line;
    failures++;
  endfunction

  task automatic report();
    if (failures == 0 && cases > 0)
      $display("RING FRAME PASS %0d cases", cases);
    else if (failures == 0)
      $display("RING FRAME FAIL no case ran");
    else
      $display("RING FRAME FAIL %s", first_failure);
    reported = 1;
    $finish;
  endtask

  final begin
    if (!reported)
      $display("RING FRAME FAIL run stopped after %0d cases", cases);
  end

  initial begin
    #200000.0;
    fail("watchdog, run did not end");
    report();
  end

  // ==========================================================================
  // Expected ring_out and register effect of each byte
  // ==========================================================================
  // A byte of a dropped frame sampled after the release must leave as 0. An
  // idle byte sampled on the 1st or 2nd edge after the release is not
  // checked, because the interface specification gives its value only in
  // reset. The two reply bytes of a read-back frame are judged together.
  logic [7:0] observed [int];
  bit         frame_dropped [int];

  task automatic judge_case();
    int          position;
    int          frame;
    bit          dropped;
    bit          in_reset;
    bit          settling;
    bit          check;
    logic [7:0]  expected;
    logic [7:0]  command;
    logic [7:0]  address;
    logic [7:0]  high;
    logic [15:0] value;
    logic [15:0] read_back;
    string       where;

    position = -1;
    frame    = -1;
    for (int slot = FIRST_SLOT; slot <= last_slot; slot++) begin
      in_reset = slot >= RESET_SLOT && slot < 0;
      settling = slot == 0 || slot == 1;
      if (slot == RESET_SLOT)
        reset_registers();
      expected = byte_at(slot);
      check    = 1;
      where    = "idle byte";

      // frame position
      if (position < 0 && expected[7]) begin
        position = 0;
        frame    = schedule.exists(slot) ? schedule[slot].frame : -1;
        command  = expected;
        dropped  = in_reset || settling;
        frame_dropped[frame] = dropped;
      end else if (position >= 0) begin
        position++;
      end else if (settling) begin
        check = 0;
      end

      // frame bytes
      if (position >= 0) begin
        where = $sformatf("%s byte %0d", frame >= 0 ? frames[frame].name : "stray frame", position);
        case (position)
          1: address = expected;
          2: begin
            high  = expected;
            value = register_read(address);
            if (!dropped && command[5:0] == NODE_ID && !command[6])
              expected = value[15:8];
          end
          3: begin
            if (!dropped && command[5:0] == NODE_ID && !command[6])
              expected = value[7:0];
            if (!dropped && command[5:0] == NODE_ID && command[6])
              register_write(address, {high, expected});
          end
          default: ;
        endcase
        if (dropped)
          expected = 8'h00;
      end
      if (in_reset)
        expected = 8'h00;

      // compare
      if (position >= 2 && frame >= 0 && frames[frame].readback && !dropped) begin
        read_back = {observed[slot - 1], observed[slot]};
        if (position == 3 && read_back !== value)
          fail($sformatf("register %02h reads %04h through the ring, expected %04h", address, read_back, value));
      end else if (check && observed[slot] !== expected) begin
        fail($sformatf("%s sampled on edge %0d leaves ring_out %02h, expected %02h%s", where,
                       edge_number(slot), observed[slot], expected, dropped && position >= 0 ? " (dropped frame)" : ""));
      end
      if (position == 3)
        position = -1;
    end
  endtask

  // ==========================================================================
  // One case
  // ==========================================================================
  // ring_rst_n moves 3 ns after a ring_clk edge, clear of the edges. ring_in
  // is driven 1 ns after the edge and ring_out read then.
  task automatic run_case(string name);
    case_name = name;
    observed.delete();
    frame_dropped.delete();
    @(posedge ring_clk);
    #1.0;
    ring_in = byte_at(FIRST_SLOT);
    for (int slot = FIRST_SLOT; slot <= last_slot; slot++) begin
      @(posedge ring_clk);
      #1.0;
      observed[slot] = ring_out;
      ring_in = byte_at(slot + 1);
      if (slot == RESET_SLOT - 1) begin
        #2.0;
        ring_rst_n = 1'b0;
      end
      if (slot == -1) begin
        #2.0;
        ring_rst_n = 1'b1;
      end
    end
    judge_case();
    cases++;
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================
  // The straddling frame's command byte is sampled from the 3rd edge before
  // the release to the 3rd edge after it. Each is followed, back to back or
  // after one idle byte, by a well-formed frame, and then by a read of every
  // register. Address and data bytes with bit 7 set would open a frame if
  // the node lost the framing at the release. Back to back after a command
  // byte on the 3rd edge before the release, the next command byte comes on
  // the 2nd edge after it, so that frame is dropped too.
  frame_t straddlers [3];
  frame_t followers  [2];

  initial begin
    int      slot;
    int      follower_slot;
    int      command_slot;
    int      failures_before;
    string   name;
    frame_t  readback;

    straddlers[0] = make_frame("write PRE 00c1",       8'hc1, 8'h03, 16'h00c1);
    straddlers[1] = make_frame("write SUBBAND 81c3",   8'hc1, 8'h02, 16'h81c3);
    straddlers[2] = make_frame("read PRE, data c1c1",  8'h81, 8'h03, 16'hc1c1);
    followers[0]  = make_frame("write MUTE 000a",      8'hc1, 8'h05, 16'h000a);
    followers[1]  = make_frame("read SUBBAND",         8'h81, 8'h02, 16'h0000);

    // power-up, then idle bytes to set the framing
    #0.05;
    core_rst_n = 1'b0;
    fh_rst_n   = 1'b0;
    ring_rst_n = 1'b0;
    #100.0;
    core_rst_n = 1'b1;
    fh_rst_n   = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    foreach (straddlers[s])
      foreach (followers[f])
        for (int gap = 0; gap < 2; gap++)
          for (int command_edge = -3; command_edge <= 3; command_edge++) begin
            if (command_edge == 0)
              continue;
            command_slot = command_edge < 0 ? command_edge : command_edge - 1;
            name = $sformatf("%s on edge %0d, %s, %s", straddlers[s].name, command_edge,
                             gap == 0 ? "back to back" : "idle byte between", followers[f].name);

            frames.delete();
            schedule.delete();
            last_slot = FIRST_SLOT;
            reset_registers();

            place_frame(straddlers[s], command_slot);
            follower_slot = command_slot + 4 + gap;
            if (gap == 1)
              place_idle(8'h02, command_slot + 4);
            place_frame(followers[f], follower_slot);
            slot = follower_slot + 7;
            for (int address = 0; address < REGISTERS; address++) begin
              readback = make_frame($sformatf("read of register %02h", address), 8'h81, 8'(address), 16'h0000, 1);
              place_frame(readback, slot);
              slot += 4;
            end
            place_idle(8'h00, slot + 3);

            failures_before = failures;
            run_case(name);

            // straddling frame dropped from the 3rd edge before to the 2nd after
            if (frame_dropped[0] != (command_edge <= 2))
              fail("bench schedule puts the straddling frame on the wrong side of the release");
            failed_cases  += failures != failures_before;
            dropped_count += frame_dropped[0];
            served_count  += !frame_dropped[1];
            $display("%s %s: straddling frame %s, next frame %s", failures == failures_before ? "PASS" : "FAIL",
                     name, frame_dropped[0] ? "dropped" : "served", frame_dropped[1] ? "dropped" : "served");
          end

    $display("%0d straddling frames dropped, %0d next frames served, %0d of %0d cases failed",
             dropped_count, served_count, failed_cases, cases);
    report();
  end

endmodule
