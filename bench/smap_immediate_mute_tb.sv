// ============================================================================
// smap_immediate_mute_tb.sv
// Immediate chain mute against its copy edge
// ============================================================================

`timescale 1ns/1ps

module smap_immediate_mute_tb;

  import smap_model_pkg::*;
  import smap_tb_pkg::*;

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

  // A case can hold ring_clk low once until ring_rise_at, which moves its
  // next write against core_clk in steps finer than a ring_clk period. The
  // clocks are asynchronous, so a longer low phase is legal.
  realtime ring_rise_at = 0.0;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      if (ring_rise_at > $realtime)
        #(ring_rise_at - $realtime);
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design and sender
  // ==========================================================================
  logic         core_rst_n = 1'b1;
  logic         fh_rst_n   = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [255:0] ingress_data;
  logic         ingress_valid;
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
    .ingress_data        (ingress_data),
    .ingress_valid       (ingress_valid),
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

  smap_sender u_sender (
    .fh_clk         (fh_clk),
    .fh_rst_n       (fh_rst_n),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .ingress_credit (ingress_credit),
    .ingress_data   (ingress_data),
    .ingress_valid  (ingress_valid)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  localparam int PRINT_LIMIT = 40;

  int    checks        = 0;
  int    failures      = 0;
  longint words_checked = 0;
  string first_failure = "";
  string case_name     = "power-up";
  bit    reported      = 0;

  function automatic void miss(string text);
    string line;
    line = $sformatf("%s: %s", case_name, text);
    if (failures < PRINT_LIMIT)
      $display("ERROR %0.3f ns [%s]", $realtime, line);
    if (failures == 0)
      first_failure = line;
    failures++;
  endfunction

  function automatic void pass(string text);
    checks++;
    $display("NOTE %0.3f ns [%s]: %s", $realtime, case_name, text);
  endfunction

  function automatic void verify(bit good, string text);
    checks++;
    if (!good)
      miss(text);
  endfunction

  task automatic report();
    if (errors > 0 && failures == 0)
      miss($sformatf("%0d errors from the sender", errors));
    $display("NOTE %0d east port words compared with the model", words_checked);
    if (failures == 0 && checks > 0 && words_checked > 0)
      $display("IMMEDIATE MUTE PASS %0d checks", checks);
    else if (failures == 0)
      $display("IMMEDIATE MUTE FAIL no check ran");
    else
      $display("IMMEDIATE MUTE FAIL %0d failures, first %s", failures, first_failure);
    reported = 1;
    $finish;
  endtask

  final begin
    if (!reported)
      $display("IMMEDIATE MUTE FAIL run stopped in case %s after %0d checks, %0d failures", case_name,
               checks, failures);
  end

  initial begin
    #3000000.0;
    miss("watchdog, run did not end");
    report();
  end

  // ==========================================================================
  // Register model
  // ==========================================================================
  // The model package holds MUTE bits 3:0 and release 2.1's ID, so bits 7:4
  // and the ID are kept here.
  localparam logic [15:0] ID_RELEASE = 16'h5303;

  logic [3:0] immediate_register = 4'h0;

  // Set while a case sends set headers close to MUTE writes on purpose
  bit         header_race        = 0;

  // Byte 3 of a write, at the edge that samples it
  function automatic void register_written(logic [7:0] address, logic [15:0] data);
    logic [15:0] old;
    old = node_registers.mute;
    node_registers.write(address, data);
    if (address == ADDR_MUTE) begin
      immediate_register = data[7:4];
      mute_written(old[3:0], data[3:0]);
      if (old[3:0] != data[3:0] && !header_race)
        settle_until = $realtime + 200.0;
    end else begin
      settle_until = $realtime + 200.0;
    end
  endfunction

  // ==========================================================================
  // Ring frames
  // ==========================================================================
  // Byte i of a frame is driven at edge n0 + i and sampled at edge n0 + i + 1.
  // The node sends a byte out at the edge that samples it, so ring_out is
  // read at the falling edge after.

  task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [15:0] data,
                            output realtime byte3_at, output logic [15:0] reply);
    logic [7:0] bytes [4];
    logic [7:0] back  [4];
    bytes = '{command, address, data[15:8], data[7:0]};
    @(posedge ring_clk);
    ring_in <= bytes[0];
    for (int i = 0; i < 4; i++) begin
      @(posedge ring_clk);
      if (i == 3) begin
        byte3_at = $realtime;
        if (command[6] && command[5:0] == NODE_ID)
          register_written(address, data);
      end
      ring_in <= i < 3 ? bytes[i + 1] : 8'h00;
      @(negedge ring_clk);
      back[i] = ring_out;
    end
    reply = {back[2], back[3]};
    checks++;
    if (back[0] !== bytes[0] || back[1] !== bytes[1] || (command[6] && reply !== data))
      miss($sformatf("frame %02h %02h %04h left the node as %02h %02h %04h", command, address, data,
                     back[0], back[1], reply));
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data, output realtime byte3_at);
    logic [15:0] reply;
    ring_frame({2'b11, NODE_ID}, address, data, byte3_at, reply);
  endtask

  task automatic expect_read(logic [7:0] address, logic [15:0] value);
    realtime     byte3_at;
    logic [15:0] reply;
    ring_frame({2'b10, NODE_ID}, address, 16'h0000, byte3_at, reply);
    if (reply !== value)
      verify(0, $sformatf("register %02h reads %04h, expected %04h", address, reply, value));
    else
      pass($sformatf("register %02h reads %04h", address, reply));
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Core side: copy edges and the mask stage
  // ==========================================================================
  // Everything on core_clk is sampled at the falling edge, so a value read
  // there is the value in the cycle that the rising edge before began.
  typedef struct {
    longint     cycle;
    realtime    at;
    logic [3:0] from;
    logic [3:0] to;
    bit         claimed;
  } copy_edge_t;

  typedef struct {
    longint     cycle;
    realtime    at;
    logic [3:0] immediate;
    longint     index;
  } mask_word_t;

  longint     core_cycles    = 0;
  realtime    core_edge_at   = 0.0;
  int         reset_edges    = 0;
  bit         flush_core     = 0;
  bit         flushed        = 0;
  bit         armed          = 0;
  logic [3:0] copy_value     = 4'bxxxx;
  copy_edge_t copy_edges [$];
  mask_word_t mask_words [$];
  mask_word_t mask_recent [$];
  longint     mask_count     = 0;
  realtime    mask_last_at   = 0.0;

  always @(posedge core_clk) begin
    core_cycles++;
    core_edge_at = $realtime;
    if (core_rst_n === 1'b1 && fh_rst_n === 1'b1) begin
      reset_edges = 0;
      flush_core  = 0;
      flushed     = 0;
    end else begin
      reset_edges++;
      if (core_rst_n !== 1'b1)
        flush_core = 1;
    end
  end

  function automatic int mask_position();
    return mask_count == 0 ? -1 : int'((mask_count - 1) % SUBCARRIERS);
  endfunction

  function automatic void flush_words();
    mask_words.delete();
    mask_recent.delete();
    mask_count = 0;
  endfunction

  // Mask-stage words around a copy edge. The phase is the number of cycles
  // from the start of the last word before the edge to the edge, counted
  // where the two words around it are 4 cycles apart: 1 is the word in the
  // cycle before the edge, 4 a word that begins at the edge.
  function automatic int phase_at(longint cycle, output longint next_index);
    longint last_cycle;
    longint next_cycle;
    last_cycle = -1;
    next_cycle = -1;
    next_index = -1;
    foreach (mask_recent[i]) begin
      if (mask_recent[i].cycle < cycle)
        last_cycle = mask_recent[i].cycle;
      else if (next_cycle < 0) begin
        next_cycle = mask_recent[i].cycle;
        next_index = mask_recent[i].index;
      end
    end
    if (last_cycle < 0 || next_cycle < 0)
      return 0;
    if (next_cycle - last_cycle != 4)
      return -1;
    return int'(cycle - last_cycle);
  endfunction

  // ==========================================================================
  // East port against the model
  // ==========================================================================
  symbol_record current;
  symbol_record previous;
  beam_tracker  tracker;
  int           subcarrier;
  bit           second_pending;
  logic [3:0]   pair_immediate;
  longint       pair_mask_index;
  int           symbols_done = 0;

  realtime      last_pair_at;
  realtime      last_nonzero_at [CHAINS];
  realtime      last_forced_at  [CHAINS];
  realtime      last_true_at    [CHAINS];
  int           window_words_after_clear = 0;
  bit           watch_window_clear = 0;

  initial begin
    tracker        = new();
    current        = null;
    previous       = null;
    subcarrier     = 0;
    second_pending = 0;
    last_pair_at   = 0.0;
    for (int c = 0; c < CHAINS; c++) begin
      last_nonzero_at[c] = 0.0;
      last_forced_at[c]  = 0.0;
      last_true_at[c]    = 0.0;
    end
  end

  function automatic void drop_expected();
    foreach (expected[i])
      if (!expected[i].finished)
        expected[i].dropped = 1;
    expected.delete();
    current        = null;
    previous       = null;
    subcarrier     = 0;
    second_pending = 0;
    tracker.forget();
  endfunction

  function automatic void decide_switch(symbol_record earlier, symbol_record symbol);
    bit result [CHAINS];
    if (symbol.switch_known)
      return;
    tracker.switches(earlier, symbol, result);
    for (int c = 0; c < CHAINS; c++) begin
      symbol.switching[c] = result[c];
      if (result[c])
        tracker.commit(c, symbol.beam[c]);
    end
    symbol.switch_known = 1;
    tracker.known = 1;
  endfunction

  function automatic bit in_window(int c, int n);
    if (current.switching[c] && in_post_window(n, current.post))
      return 1;
    if (current.next_kind != NEXT_SYMBOL || current.pre == 0 || !in_pre_window(n, current.pre))
      return 0;
    if (current.next_symbol == null)
      return 0;
    return current.next_symbol.switch_known && current.next_symbol.switching[c];
  endfunction

  function automatic bit base_zero(int k, int c, int n, logic [3:0] mute);
    return !current.enable[k] || in_window(c, n) || mute[c];
  endfunction

  // Value of chain c with a given symbol mute and immediate mute
  function automatic logic [31:0] word_for(int k, int c, logic [3:0] mute, logic [3:0] immediate);
    if (base_zero(k, c, subcarrier, mute) || immediate[c])
      return 32'd0;
    return current.output_word(k, c, subcarrier);
  endfunction

  // A symbol whose header met a write of bits 3:0 keeps both values until a
  // word fits only one of them.
  function automatic void decide_mute(int k);
    bit fits [2];
    logic [3:0] choice [2];
    choice[0] = current.mute;
    choice[1] = current.mute_other;
    fits      = '{1, 1};
    for (int c = 0; c < CHAINS; c++)
      for (int j = 0; j < 2; j++)
        if (egress_data[32 * c +: 32] !== word_for(k, c, choice[j], pair_immediate))
          fits[j] = 0;
    if (fits[0] != fits[1]) begin
      current.take_mute(fits[1]);
      $display("NOTE %0.3f ns [%s]: symbol %0d took MUTE bits 3:0 %04b at subcarrier %0d", $realtime,
               case_name, current.serial, current.mute, subcarrier);
    end
  endfunction

  function automatic void check_carrier(int k);
    if (current.mute_open)
      decide_mute(k);
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] got;
      logic [31:0] want;
      logic [31:0] true_word;
      bit          zero;
      got       = egress_data[32 * c +: 32];
      zero      = base_zero(k, c, subcarrier, current.mute);
      true_word = zero ? 32'd0 : current.output_word(k, c, subcarrier);
      want      = pair_immediate[c] ? 32'd0 : true_word;
      words_checked++;
      if (got !== want && !current.mute_open)
        miss($sformatf("symbol %0d subcarrier %0d carrier %0d chain %0d (mask word %0d, immediate %04b): %08h, expected %08h%s",
                       current.serial, subcarrier, k, c, pair_mask_index, pair_immediate, got, want,
                       in_window(c, subcarrier) ? " in a switch window" : ""));
      if (got !== 32'd0)
        last_nonzero_at[c] = core_edge_at;
      if (got === 32'd0 && !zero && true_word != 32'd0)
        last_forced_at[c] = core_edge_at;
      if (got !== 32'd0 && got === true_word)
        last_true_at[c] = core_edge_at;
      if (watch_window_clear && c == 0 && in_window(c, subcarrier) && !pair_immediate[c])
        window_words_after_clear++;
    end
    if (egress_valid !== {4{current.enable[k]}})
      miss($sformatf("symbol %0d subcarrier %0d carrier %0d: egress_valid %04b, expected %04b",
                     current.serial, subcarrier, k, egress_valid, {4{current.enable[k]}}));
  endfunction

  function automatic bit fetch_symbol();
    while (expected.size() > 0 && expected[0].dropped)
      void'(expected.pop_front());
    if (expected.size() == 0)
      return 0;
    current    = expected[0];
    subcarrier = 0;
    return 1;
  endfunction

  function automatic void start_pair(longint start);
    mask_word_t word;
    if (mask_words.size() == 0) begin
      miss($sformatf("pair of subcarrier %0d of symbol %0d left with no word in the mask stage before it",
                     subcarrier, current.serial));
      pair_immediate  = 4'b0000;
      pair_mask_index = -1;
    end else begin
      word = mask_words.pop_front();
      if (start - word.cycle < 4 || start - word.cycle > 6)
        miss($sformatf("pair of subcarrier %0d of symbol %0d starts %0d cycles after its mask stage",
                       subcarrier, current.serial, start - word.cycle));
      pair_immediate  = word.immediate;
      pair_mask_index = word.index;
    end
    if (subcarrier == 0) begin
      current.started = 1;
      decide_switch(current.start_kind == START_CONTINUE ? previous : null, current);
    end
    if (current.pre > 0 && subcarrier == SUBCARRIERS - current.pre && current.next_kind == NEXT_SYMBOL)
      decide_switch(current, current.next_symbol);
    last_pair_at = core_edge_at;
  endfunction

  function automatic void advance();
    subcarrier++;
    if (subcarrier == SUBCARRIERS) begin
      if (current.mute_open)
        miss($sformatf("symbol %0d fits both MUTE %04b and %04b", current.serial, current.mute,
                       current.mute_other));
      current.finished = 1;
      symbols_done++;
      void'(expected.pop_front());
      previous   = current;
      current    = null;
      subcarrier = 0;
    end
  endfunction

  function automatic void check_pairs();
    bit active;
    active = egress_valid != 4'b0000 || egress_symbol_start != 4'b0000;
    if (second_pending) begin
      second_pending = 0;
      if (egress_symbol_start !== 4'b0000)
        miss($sformatf("egress_symbol_start high in the carrier 1 cycle of subcarrier %0d", subcarrier));
      check_carrier(1);
      advance();
      return;
    end
    if (!active) begin
      if (egress_data !== '0 || egress_valid !== 4'b0000)
        miss($sformatf("egress_data %032h egress_valid %04b outside a pair", egress_data, egress_valid));
      return;
    end
    if (current == null && !fetch_symbol()) begin
      miss($sformatf("egress_valid %04b with no symbol to send", egress_valid));
      return;
    end
    if (current.enable[0] || egress_symbol_start != 4'b0000) begin
      start_pair(core_cycles);
      if (egress_symbol_start !== {4{subcarrier == 0}})
        miss($sformatf("symbol %0d subcarrier %0d: egress_symbol_start %04b", current.serial, subcarrier,
                       egress_symbol_start));
      check_carrier(0);
      second_pending = 1;
    end else begin
      start_pair(core_cycles - 1);
      check_carrier(1);
      advance();
    end
  endfunction

  // Outputs may still move in the first cycles of a reset: three for a core
  // reset, five for the flush that an fh reset causes.
  always @(negedge core_clk) begin
    logic [3:0] probe;
    probe = dut.u_ring_node.cfg_immediate;
    if (armed && probe !== copy_value)
      copy_edges.push_back('{core_cycles, core_edge_at, copy_value, probe, 0});
    copy_value = probe;

    if (armed && reset_edges > 0) begin
      if (!flushed && reset_edges >= (flush_core ? 3 : 5)) begin
        drop_expected();
        flush_words();
        flushed = 1;
      end
      if (flushed) begin
        flush_words();
        if (egress_valid !== 4'b0000 || egress_symbol_start !== 4'b0000)
          miss($sformatf("egress_valid %04b egress_symbol_start %04b in cycle %0d of a reset", egress_valid,
                         egress_symbol_start, reset_edges));
      end
    end else if (armed) begin
      if (dut.u_beam_tracker.m_valid === 1'b1) begin
        mask_word_t word;
        word = '{core_cycles, core_edge_at, probe, mask_count};
        mask_words.push_back(word);
        mask_recent.push_back(word);
        if (mask_recent.size() > 256)
          void'(mask_recent.pop_front());
        mask_count++;
        mask_last_at = core_edge_at;
      end
      check_pairs();
    end
  end

  // ==========================================================================
  // Writes of MUTE and their copy edge
  // ==========================================================================
  localparam real TR           = RING_PERIOD_NS;
  localparam real TC           = CORE_PERIOD_NS;
  localparam real EARLIEST_NS  = TR + 2.0 * TC;
  localparam real LATEST_NS    = TR + 4.0 * TC;
  localparam real LATEST_BUSY  = 8.0 * TR + 4.0 * TC;
  localparam real EAST_NS      = 87.0;
  localparam real EAST_WAIT_NS = 1000.0;
  localparam real TIE_NS       = 0.0005;

  typedef struct {
    realtime    e_at;
    logic [3:0] old_bits;
    logic [3:0] new_bits;
    bit         busy;
    bit         found;
    longint     c_cycle;
    realtime    c_at;
    int         phase;
    longint     next_index;
  } write_t;

  real        worst_copy_ns  = 0.0;
  real        worst_busy_ns  = 0.0;
  real        worst_east_ns  = 0.0;
  int         phase_hits [2][5];

  // The edge of a write is looked for once its latest bound has passed.
  task automatic find_copy_edge(inout write_t w);
    realtime latest;
    int      edges;
    latest = w.e_at + (w.busy ? LATEST_BUSY : LATEST_NS);
    if ($realtime < latest + 2.0 * TC)
      #(latest + 2.0 * TC - $realtime);
    w.found = 0;
    edges   = 0;
    foreach (copy_edges[i])
      if (!copy_edges[i].claimed && copy_edges[i].at > w.e_at - TIE_NS && copy_edges[i].at <= latest + TIE_NS) begin
        edges++;
        if (!w.found && copy_edges[i].to === w.new_bits && copy_edges[i].from === w.old_bits) begin
          copy_edges[i].claimed = 1;
          w.found   = 1;
          w.c_cycle = copy_edges[i].cycle;
          w.c_at    = copy_edges[i].at;
        end
      end
    checks++;
    if (w.old_bits === w.new_bits) begin
      if (edges != 0)
        miss($sformatf("a write of the same bits 7:4 %04b moved the copy", w.new_bits));
      return;
    end
    if (!w.found) begin
      miss($sformatf("copy did not go from %04b to %04b by E + %0.2f ns (E at %0.3f ns)", w.old_bits, w.new_bits,
                     latest - w.e_at, w.e_at));
      return;
    end
    if (edges != 1)
      miss($sformatf("copy moved %0d times after the write to %04b", edges, w.new_bits));
    if (w.c_at <= w.e_at + EARLIEST_NS + TIE_NS)
      miss($sformatf("copy edge %0.3f ns after E, earliest allowed is after %0.3f ns", w.c_at - w.e_at, EARLIEST_NS));
    if (w.busy && w.c_at - w.e_at > worst_busy_ns)
      worst_busy_ns = w.c_at - w.e_at;
    if (!w.busy && w.c_at - w.e_at > worst_copy_ns)
      worst_copy_ns = w.c_at - w.e_at;
  endtask

  // Words around the edge, once the next one has reached the mask stage
  task automatic measure_phase(inout write_t w);
    realtime guard;
    guard = $realtime + 100.0;
    w.phase      = 0;
    w.next_index = -1;
    if (!w.found)
      return;
    while ($realtime < guard) begin
      w.phase = phase_at(w.c_cycle, w.next_index);
      if (w.next_index >= 0)
        break;
      @(negedge core_clk);
    end
    if (w.phase >= 1 && w.phase <= 4)
      phase_hits[(w.new_bits & ~w.old_bits) != 4'h0 ? 0 : 1][w.phase]++;
  endtask

  // East port 1 us after E: a chain that was muted sent no non-zero sample
  // later than 87 ns after E, and a chain that was cleared no forced zero,
  // and sent true samples again where the case expects it.
  task automatic check_east(write_t w, logic [3:0] returns);
    realtime limit;
    bit      traffic;
    limit = w.e_at + EAST_NS;
    if ($realtime < w.e_at + EAST_WAIT_NS)
      #(w.e_at + EAST_WAIT_NS - $realtime);
    traffic = last_pair_at > limit;
    for (int c = 0; c < CHAINS; c++) begin
      if (w.old_bits[c] === w.new_bits[c])
        continue;
      checks++;
      if (w.new_bits[c]) begin
        if (last_nonzero_at[c] > limit)
          miss($sformatf("chain %0d sent a non-zero sample %0.3f ns after E of its mute", c,
                         last_nonzero_at[c] - w.e_at));
        else if (last_nonzero_at[c] > w.e_at && last_nonzero_at[c] - w.e_at > worst_east_ns)
          worst_east_ns = last_nonzero_at[c] - w.e_at;
      end else begin
        if (last_forced_at[c] > limit)
          miss($sformatf("chain %0d sent a forced zero %0.3f ns after E of its clear", c, last_forced_at[c] - w.e_at));
        else if (last_forced_at[c] > w.e_at && last_forced_at[c] - w.e_at > worst_east_ns)
          worst_east_ns = last_forced_at[c] - w.e_at;
        if (returns[c] && traffic && last_true_at[c] <= limit)
          miss($sformatf("chain %0d sent no true sample within 1 us of E of its clear", c));
      end
    end
  endtask

  task automatic mute_write(logic [15:0] value, bit busy, output write_t w);
    logic [15:0] reply;
    w.old_bits = immediate_register;
    w.new_bits = value[7:4];
    w.busy     = busy;
    ring_frame({2'b11, NODE_ID}, ADDR_MUTE, value, w.e_at, reply);
    find_copy_edge(w);
    measure_phase(w);
  endtask

  function automatic string describe(write_t w);
    if (!w.found)
      return $sformatf("MUTE bits 7:4 %04b to %04b, no copy edge", w.old_bits, w.new_bits);
    return $sformatf("MUTE bits 7:4 %04b to %04b, C %0.3f ns after E, phase %0d, first new word %0d (subcarrier %0d)",
                     w.old_bits, w.new_bits, w.c_at - w.e_at, w.phase, w.next_index,
                     w.next_index < 0 ? -1 : int'(w.next_index % SUBCARRIERS));
  endfunction

  // One write, judged at its copy edge and at the east port
  task automatic mute_case(logic [15:0] value, logic [3:0] returns, output write_t w);
    mute_write(value, 0, w);
    check_east(w, returns);
    pass(describe(w));
  endtask

  // Starts a write with its first byte driven at the ring_clk edge `delay`
  // ns after the mask stage of the word at `position` of a symbol.
  task automatic aimed_case(int position, real delay, logic [15:0] value, logic [3:0] returns, output write_t w);
    realtime anchor;
    wait_position(position);
    anchor = mask_last_at;
    @(negedge ring_clk);
    ring_rise_at = anchor + delay;
    mute_case(value, returns, w);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  localparam real WAIT_LIMIT_NS = 200000.0;

  bit         feeding = 0;
  logic [9:0] feed_beams [CHAINS];

  always @(posedge fh_clk)
    if (feeding && plan.size() == 0)
      void'(plan_symbol(feed_beams, 2'b11, 9'd0));

  task automatic start_traffic(logic [9:0] beams [CHAINS]);
    feed_beams = beams;
    feeding    = 1;
  endtask

  task automatic wait_idle();
    realtime start;
    start = $realtime;
    while (!(plan.size() == 0 && sender_idle && expected.size() == 0 && current == null) &&
           $realtime - start < WAIT_LIMIT_NS)
      @(posedge core_clk);
    if ($realtime - start >= WAIT_LIMIT_NS)
      miss($sformatf("traffic did not end: %0d symbols planned, %0d waiting", plan.size(), expected.size()));
    #300.0;
  endtask

  task automatic stop_traffic();
    feeding = 0;
    @(posedge fh_clk);
    void'(plan_symbol(feed_beams, 2'b11, 9'd0, 1));
    wait_idle();
  endtask

  task automatic burst(logic [9:0] beams [CHAINS], int count);
    for (int i = 0; i < count; i++)
      void'(plan_symbol(beams, 2'b11, 9'd0, i == count - 1));
    wait_idle();
  endtask

  task automatic wait_position(int position);
    realtime start;
    start = $realtime;
    @(negedge core_clk);
    while (mask_position() != position && $realtime - start < WAIT_LIMIT_NS)
      @(negedge core_clk);
    if (mask_position() != position)
      miss($sformatf("word %0d of a symbol never reached the mask stage", position));
  endtask

  task automatic wait_symbols(int count);
    int      target;
    realtime start;
    target = symbols_done + count;
    start  = $realtime;
    while (symbols_done < target && $realtime - start < WAIT_LIMIT_NS)
      @(posedge core_clk);
    if (symbols_done < target)
      miss("symbols stopped leaving the east port");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // A reset edge on a clock edge is a race in simulation, so resets move
  // 2 ns after a ring_clk edge and a few picoseconds clear of core_clk and
  // fh_clk.
  function automatic bit near_clock_edge();
    longint now_ps;
    longint core_half_ps;
    longint fh_phase_ps;
    longint fh_half_ps;
    now_ps       = longint'($realtime * 1000.0);
    core_half_ps = longint'(CORE_PERIOD_NS * 500.0);
    fh_phase_ps  = longint'(FH_PHASE_NS * 1000.0);
    fh_half_ps   = longint'(FH_PERIOD_NS * 500.0);
    for (longint d = -2; d <= 2; d++)
      if ((now_ps + d) % core_half_ps == 0 || (now_ps + d - fh_phase_ps) % fh_half_ps == 0)
        return 1;
    return 0;
  endfunction

  task automatic clear_of_edges();
    @(posedge ring_clk);
    #2.0;
    while (near_clock_edge())
      #0.003;
  endtask

  function automatic int claim_edges(realtime from, realtime to, logic [3:0] value, output realtime at);
    int count;
    count = 0;
    at    = 0.0;
    foreach (copy_edges[i])
      if (!copy_edges[i].claimed && copy_edges[i].at > from && copy_edges[i].at <= to) begin
        count++;
        if (copy_edges[i].to === value && at == 0.0) begin
          copy_edges[i].claimed = 1;
          at = copy_edges[i].at;
        end
      end
    return count;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  logic [9:0] beams_a [CHAINS];
  logic [9:0] beams_b [CHAINS];
  logic [9:0] beams_c [CHAINS];

  task automatic power_up();
    #0.05;
    core_rst_n = 1'b0;
    fh_rst_n   = 1'b0;
    ring_rst_n = 1'b0;
    #100.0;
    clear_of_edges();
    core_rst_n = 1'b1;
    fh_rst_n   = 1'b1;
    ring_rst_n = 1'b1;
    settle_until = $realtime + 250.0;
    ring_idle(30);
    armed = 1;
    copy_value = dut.u_ring_node.cfg_immediate;
    verify(copy_value === 4'h0, $sformatf("copy reads %04b after power-up", copy_value));
  endtask

  // Register reads and writes with no traffic
  task automatic register_case();
    write_t w;
    case_name = "registers";
    expect_read(ADDR_ID, ID_RELEASE);
    expect_read(ADDR_MUTE, 16'h0000);
    mute_case(16'hfff0, 4'h0, w);
    expect_read(ADDR_MUTE, 16'h00f0);
    mute_case(16'h5a00, 4'h0, w);
    expect_read(ADDR_MUTE, 16'h0000);
    mute_case(16'h00a5, 4'h0, w);
    expect_read(ADDR_MUTE, 16'h00a5);
    mute_case(16'h0000, 4'h0, w);
    expect_read(ADDR_MUTE, 16'h0000);
    expect_read(ADDR_ID, ID_RELEASE);
  endtask

  // Writes moved in half core_clk steps against the word cadence, set and
  // clear in turn, until C has fallen in every phase of both. Each write is
  // anchored to a word 40 words ahead, away from the symbol boundary.
  task automatic phase_case();
    write_t w;
    int     step;
    int     anchor;
    real    delay;
    bit     covered;
    case_name = "phase sweep";
    start_traffic(beams_a);
    wait_symbols(1);
    step    = 0;
    covered = 0;
    while (!covered && step < 48) begin
      anchor = mask_position() + 40;
      if (anchor < 60 || anchor > SUBCARRIERS - 100)
        anchor = 60;
      delay = 16.0 + real'(step / 2 % 8) * TC / 2.0 + real'(step / 16) * 0.11;
      aimed_case(anchor, delay, step % 2 == 0 ? 16'h0020 : 16'h0000, 4'b0010, w);
      step++;
      covered = step >= 16;
      for (int p = 1; p <= 4; p++)
        if (phase_hits[0][p] == 0 || phase_hits[1][p] == 0)
          covered = 0;
    end
    for (int p = 1; p <= 4; p++) begin
      verify(phase_hits[0][p] > 0, $sformatf("no set landed in phase %0d after %0d writes", p, step));
      verify(phase_hits[1][p] > 0, $sformatf("no clear landed in phase %0d after %0d writes", p, step));
    end
    pass($sformatf("%0d writes, sets in phases 1 to 4: %0d %0d %0d %0d, clears: %0d %0d %0d %0d", step,
                   phase_hits[0][1], phase_hits[0][2], phase_hits[0][3], phase_hits[0][4],
                   phase_hits[1][1], phase_hits[1][2], phase_hits[1][3], phase_hits[1][4]));
  endtask

  // C near the start, in the middle and near the end of a symbol, and
  // across the boundary to the next. The anchor is moved by the error of
  // the last try until C falls between subcarrier 3167 and the next 0.
  localparam int LEAD_WORDS = 26;

  task automatic symbol_point_case();
    write_t w;
    int     targets [3];
    int     hits [2];
    int     position;
    int     anchor;
    real    delay;
    int     tries;
    bit     set;
    case_name = "symbol points";
    targets = '{20, SUBCARRIERS / 2, SUBCARRIERS - 60};
    set = 1;
    for (int round = 0; round < 2; round++)
      foreach (targets[i]) begin
        aimed_case((targets[i] - LEAD_WORDS + SUBCARRIERS) % SUBCARRIERS, 18.0, set ? 16'h0040 : 16'h0000,
                   4'b0100, w);
        position = w.next_index < 0 ? -1 : int'(w.next_index % SUBCARRIERS);
        verify(position >= targets[i] - 60 && position <= targets[i] + 60,
               $sformatf("C aimed at subcarrier %0d fell at %0d", targets[i], position));
        set = !set;
      end

    case_name = "symbol boundary";
    anchor = SUBCARRIERS - LEAD_WORDS;
    delay  = 18.0;
    hits   = '{0, 0};
    tries  = 0;
    while ((hits[0] == 0 || hits[1] == 0) && tries < 24) begin
      aimed_case(anchor, delay, set ? 16'h0040 : 16'h0000, 4'b0100, w);
      tries++;
      position = w.next_index < 0 ? -1 : int'(w.next_index % SUBCARRIERS);
      if (position == 0 && w.phase != 0) begin
        hits[set ? 0 : 1]++;
      end else if (position >= 0) begin
        delay -= real'(position < SUBCARRIERS / 2 ? position : position - SUBCARRIERS) * 2.5;
        while (delay < 15.0) begin
          anchor--;
          delay += 2.5;
        end
        while (delay > 40.0) begin
          anchor++;
          delay -= 2.5;
        end
      end
      set = !set;
    end
    verify(hits[0] > 0 && hits[1] > 0,
           $sformatf("C fell between two symbols for %0d sets and %0d clears in %0d tries", hits[0], hits[1], tries));
    pass($sformatf("C fell between two symbols for %0d sets and %0d clears in %0d tries", hits[0], hits[1], tries));
    if (!set)
      mute_case(16'h0000, 4'b0100, w);
  endtask

  // A second write right behind the first, while the first one's transfer
  // is in progress
  task automatic busy_case(logic [15:0] first, logic [15:0] second);
    write_t      w1;
    write_t      w2;
    logic [15:0] reply;
    case_name = $sformatf("transfer in progress, %04h then %04h", first, second);
    wait_position(1000);
    w1.old_bits = immediate_register;
    w1.new_bits = first[7:4];
    w1.busy     = 0;
    ring_frame({2'b11, NODE_ID}, ADDR_MUTE, first, w1.e_at, reply);
    w2.old_bits = immediate_register;
    w2.new_bits = second[7:4];
    w2.busy     = 1;
    ring_frame({2'b11, NODE_ID}, ADDR_MUTE, second, w2.e_at, reply);
    find_copy_edge(w1);
    find_copy_edge(w2);
    measure_phase(w1);
    measure_phase(w2);
    check_east(w2, 4'b1111);
    if (((w1.old_bits ^ w1.new_bits) & (w2.old_bits ^ w2.new_bits)) == 4'h0)
      check_east(w1, 4'b1111);
    pass($sformatf("first: %s", describe(w1)));
    pass($sformatf("second, %0.1f ns later%s: %s", w2.e_at - w1.e_at,
                   w2.c_at - w2.e_at > LATEST_NS ? ", held until the first transfer ended" : "", describe(w2)));
  endtask

  // Symbol mute bit and immediate bit on one chain
  task automatic symbol_mute_case();
    write_t  w;
    realtime byte3_at;
    case_name = "symbol mute";
    write_register(ADDR_MUTE, 16'h0004, byte3_at);
    ring_idle(30);
    start_traffic(beams_a);
    wait_symbols(1);
    aimed_case(500, 18.0, 16'h0044, 4'b0000, w);
    aimed_case(1500, 18.0, 16'h0004, 4'b0000, w);
    aimed_case(2500, 18.0, 16'h0024, 4'b0000, w);
    aimed_case(3000, 18.0, 16'h0004, 4'b0010, w);
    stop_traffic();
    write_register(ADDR_MUTE, 16'h0000, byte3_at);
    expect_read(ADDR_MUTE, 16'h0000);
  endtask

  // One carrier disabled by CARRIERS
  task automatic carrier_case(logic [1:0] carriers);
    write_t  w;
    realtime byte3_at;
    case_name = $sformatf("CARRIERS %02b", carriers);
    write_register(ADDR_CARRIERS, {14'd0, carriers}, byte3_at);
    ring_idle(30);
    start_traffic(beams_a);
    wait_symbols(1);
    aimed_case(400, 18.0, 16'h0090, 4'b0000, w);
    aimed_case(1400, 18.0, 16'h0000, 4'b1001, w);
    stop_traffic();
    write_register(ADDR_CARRIERS, 16'h0003, byte3_at);
  endtask

  // Switch window of chains 0 and 1 from the last PRE subcarriers of one
  // symbol to the first POST of the next. Chain 0 is cleared inside both
  // parts and must stay zero to the end of the window, while chain 2, which
  // does not switch, is cleared in the same writes and comes back at once.
  localparam int PRE_SLOTS  = 200;
  localparam int POST_SLOTS = 1000;

  task automatic window_case();
    write_t  w;
    realtime byte3_at;
    case_name = "switch window";
    write_register(ADDR_PRE, PRE_SLOTS, byte3_at);
    write_register(ADDR_POST, POST_SLOTS, byte3_at);
    ring_idle(30);
    void'(plan_symbol(beams_a, 2'b11, 9'd0));
    void'(plan_symbol(beams_b, 2'b11, 9'd0));
    void'(plan_symbol(beams_b, 2'b11, 9'd0, 1));
    wait_position(2000);
    mute_case(16'h0050, 4'h0, w);
    watch_window_clear = 1;
    aimed_case(SUBCARRIERS - PRE_SLOTS + 40 - LEAD_WORDS, 18.0, 16'h0000, 4'b0100, w);
    aimed_case(300, 18.0, 16'h0050, 4'h0, w);
    aimed_case(POST_SLOTS - 260, 18.0, 16'h0000, 4'b0100, w);
    watch_window_clear = 0;
    verify(window_words_after_clear > 300,
           $sformatf("only %0d window words of chain 0 left after a clear", window_words_after_clear));
    pass($sformatf("%0d window words of chain 0 left zero after its clear", window_words_after_clear));
    wait_idle();
    write_register(ADDR_PRE, 16'h0000, byte3_at);
    write_register(ADDR_POST, 16'h0000, byte3_at);
    ring_idle(30);
  endtask

  // A write of bits 3:0 and 7:4 near the set header of the next symbol. The
  // header is held and let go at a chosen time against E; the symbol tells
  // which bits 3:0 its header latched, and the search closes on the offset
  // where that changes, the write in the header's core cycle. Bits 7:4 act
  // from their copy edge throughout. The sender drives a released header at
  // the next fh_clk edge and the block samples it one edge later, 3.8 ns
  // after the release on average.
  localparam real HEADER_DELAY_NS = 3.8;

  task automatic header_case();
    write_t       w;
    real          offset;
    real          new_max;
    real          old_min;
    realtime      release_at;
    realtime      sampled;
    logic [15:0]  value;
    logic [15:0]  reply;
    symbol_record symbol;
    int           sent;
    int           extra;
    bit           took_new;
    bit           seen_new;
    bit           seen_old;
    case_name = "set header";
    new_max  = -1.0e9;
    old_min  = 1.0e9;
    seen_new = 0;
    seen_old = 0;
    value    = 16'h0000;
    header_race = 1;
    start_traffic(beams_a);
    wait_symbols(1);
    hold_headers = 1;
    for (int round = 0; round < 12; round++) begin
      if (round == 0)
        offset = -200.0;
      else if (!seen_new)
        offset = -40.0;
      else if (!seen_old)
        offset = 100.0;
      else if (old_min - new_max <= 2.0 * TC)
        break;
      else
        offset = (new_max + old_min) / 2.0;

      // every header out has started, and its symbol is on its way out
      while (headers_not_started() > 0 || expected.size() == 0)
        @(posedge core_clk);
      if (mask_position() < 1200)
        wait_position(1200);
      value = value == 16'h0000 ? 16'h0018 : 16'h0000;
      sent  = headers_sent;
      extra = offset > 40.0 ? int'((offset - 40.0) / TR) + 1 : 0;
      @(posedge ring_clk);
      release_at = $realtime + TR * real'(extra) + 50.0 - offset - HEADER_DELAY_NS;
      w.old_bits = immediate_register;
      w.new_bits = value[7:4];
      w.busy     = 0;
      fork
        begin
          ring_idle(extra);
          ring_frame({2'b11, NODE_ID}, ADDR_MUTE, value, w.e_at, reply);
        end
        begin
          if (release_at > $realtime)
            #(release_at - $realtime);
          hold_headers = 0;
          while (headers_sent == sent)
            @(posedge fh_clk);
          hold_headers = 1;
          symbol  = expected[expected.size() - 1];
          sampled = header_sampled_at;
        end
      join
      find_copy_edge(w);
      measure_phase(w);
      check_east(w, 4'b0001);
      while (!symbol.started && !symbol.dropped)
        @(posedge core_clk);
      wait_words(64);
      offset   = w.e_at - sampled;
      took_new = symbol.mute === value[3:0];
      if (symbol.mute_open)
        miss($sformatf("symbol %0d did not show which MUTE bits 3:0 it took", symbol.serial));
      if (offset < -160.0)
        verify(took_new, $sformatf("header sampled %0.1f ns after E took the old bits 3:0", -offset));
      if (took_new) begin
        seen_new = 1;
        if (offset > new_max)
          new_max = offset;
      end else begin
        seen_old = 1;
        if (offset < old_min)
          old_min = offset;
      end
      pass($sformatf("E %0.1f ns after the header's sample: symbol %0d took the %s bits 3:0; %s", offset, symbol.serial,
                     took_new ? "new" : "old", describe(w)));
    end
    hold_headers = 0;
    header_race  = 0;
    verify(seen_new && seen_old, "the header's latch was not found: one of the two outcomes never came");
    pass($sformatf("header latch between E - header sample of %0.2f ns (new) and %0.2f ns (old)", new_max, old_min));
    stop_traffic();
    if (value != 16'h0000) begin
      mute_case(16'h0000, 4'b0000, w);
      ring_idle(30);
    end
  endtask

  task automatic wait_words(int count);
    longint  target;
    realtime start;
    target = mask_count + count;
    start  = $realtime;
    while (mask_count < target && $realtime - start < WAIT_LIMIT_NS)
      @(negedge core_clk);
  endtask

  // A write while the egress region is closed: no traffic for 2 us, far
  // longer than the 17 cycles that a region stays open after its last
  // work, then a symbol whose first word must carry the new value.
  task automatic closed_gate_case(logic [15:0] value);
    write_t     w;
    longint     words;
    logic [3:0] first;
    case_name = $sformatf("closed gate, MUTE %04h", value);
    wait_idle();
    words = mask_count;
    #2000.0;
    verify(mask_count == words, "words reached the mask stage with no traffic");
    mute_write(value, 0, w);
    verify(mask_count == words, "words reached the mask stage with no traffic");
    void'(plan_symbol(beams_a, 2'b11, 9'd0, 1));
    wait_words(1);
    first = mask_recent.size() > 0 ? mask_recent[mask_recent.size() - 1].immediate : 4'bxxxx;
    verify(first === value[7:4], $sformatf("first word after the gate opened took %04b", first));
    wait_idle();
    pass($sformatf("first word after the gate opened took %04b; %s", first, describe(w)));
  endtask

  // Each reset alone while chain 1 is muted
  task automatic reset_case(string kind);
    write_t  w;
    realtime fell;
    realtime rose;
    realtime at;
    int      moves;
    case_name = $sformatf("%s reset", kind);
    start_traffic(beams_a);
    wait_symbols(1);
    aimed_case(800, 18.0, 16'h0020, 4'b0000, w);
    wait_position(2000);
    clear_of_edges();
    fell = $realtime;
    case (kind)
      "core": core_rst_n = 1'b0;
      "fh":   fh_rst_n   = 1'b0;
      default: begin
        ring_rst_n = 1'b0;
        node_registers.reset();
        immediate_register = 4'h0;
        forget_mute_write();
      end
    endcase
    #100.0;
    clear_of_edges();
    rose = $realtime;
    case (kind)
      "core": core_rst_n = 1'b1;
      "fh":   fh_rst_n   = 1'b1;
      default: ring_rst_n = 1'b1;
    endcase
    settle_until = $realtime + 300.0;
    #(16.0 * TR + 2.0 * TC);

    case (kind)
      "core": begin
        moves = claim_edges(fell, rose, 4'b0000, at);
        verify(at != 0.0 && moves == 1, $sformatf("copy moved %0d times in the core reset, cleared %s", moves,
                                                  at != 0.0 ? "yes" : "no"));
        moves = claim_edges(rose, rose + 16.0 * TR + TIE_NS, 4'b0010, at);
        verify(at != 0.0 && moves == 1, $sformatf("copy did not take 0010 again within 16 ring_clk cycles (%0d moves)", moves));
        verify(mask_recent.size() == 0 || mask_recent[0].at >= at - TIE_NS,
               "a word reached the mask stage before the copy was loaded again");
        pass($sformatf("copy cleared in the reset and loaded %0.1f ns after release", at - rose));
      end
      "fh": begin
        moves = claim_edges(fell, $realtime, 4'bxxxx, at);
        verify(moves == 0, $sformatf("copy moved %0d times around an fh reset", moves));
        pass("copy kept through the fh reset");
      end
      default: begin
        moves = claim_edges(fell, rose, 4'bxxxx, at);
        verify(moves == 0, $sformatf("copy moved %0d times in the ring reset", moves));
        moves = claim_edges(rose, rose + 16.0 * TR + TIE_NS, 4'b0000, at);
        verify(at != 0.0 && moves == 1,
               $sformatf("copy did not clear within 16 ring_clk cycles after release (%0d moves)", moves));
        #(EAST_WAIT_NS);
        verify(last_forced_at[1] <= at + 7.0 * TC + TIE_NS,
               $sformatf("chain 1 forced to zero %0.1f ns after its copy cleared", last_forced_at[1] - at));
        verify(last_true_at[1] > at, "chain 1 sent no true sample after the ring reset");
        pass($sformatf("copy cleared %0.1f ns after release", at - rose));
      end
    endcase
    ring_idle(30);
    expect_read(ADDR_MUTE, kind == "ring" ? 16'h0000 : 16'h0020);
    wait_symbols(2);
    if (kind != "ring") begin
      verify(last_nonzero_at[1] < fell, "chain 1 sent a non-zero sample after the reset");
      aimed_case(1000, 18.0, 16'h0000, 4'b0010, w);
    end
    stop_traffic();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    write_t w;
    test_name   = "immediate_mute";
    error_limit = 1000000;
    void'($urandom(7));
    node_registers = new();
    same_beams(beams_a, 40);
    same_beams(beams_b, 40);
    beams_b[0] = 10'd500;
    beams_b[1] = 10'd501;
    same_beams(beams_c, 90);

    power_up();
    register_case();

    case_name = "first burst";
    burst(beams_a, 1);
    phase_case();
    symbol_point_case();
    busy_case(16'h0020, 16'h0060);
    busy_case(16'h0010, 16'h0000);
    stop_traffic();

    closed_gate_case(16'h0080);
    closed_gate_case(16'h0000);
    symbol_mute_case();
    carrier_case(2'b01);
    carrier_case(2'b10);
    window_case();
    header_case();
    reset_case("core");
    reset_case("fh");
    reset_case("ring");

    case_name = "end";
    foreach (copy_edges[i])
      if (!copy_edges[i].claimed)
        miss($sformatf("copy moved from %04b to %04b at %0.3f ns with no write or reset", copy_edges[i].from,
                       copy_edges[i].to, copy_edges[i].at));
    verify(expected.size() == 0 && current == null, "symbols left on the east port at the end");
    pass($sformatf("latest copy edge %0.2f ns after E with no transfer in progress (bound %0.2f), %0.2f ns with one (bound %0.2f); last old sample %0.2f ns after E (bound %0.1f)",
                   worst_copy_ns, LATEST_NS, worst_busy_ns, LATEST_BUSY, worst_east_ns, EAST_NS));
    report();
  end

endmodule
