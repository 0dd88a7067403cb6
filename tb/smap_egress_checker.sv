// ============================================================================
// smap_egress_checker.sv
// Egress samples, windows and beam commands against the model
// ============================================================================

`timescale 1ns/1ps

module smap_egress_checker (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fh_rst_n,
  input  logic         ring_rst_n,
  input  logic [127:0] egress_data,
  input  logic [3:0]   egress_valid,
  input  logic [3:0]   egress_symbol_start,
  input  logic [39:0]  beam_command,
  input  logic [3:0]   beam_strobe
);

  import smap_model_pkg::*;
  import smap_tb_pkg::*;

  // ==========================================================================
  // State
  // ==========================================================================
  symbol_record current;
  symbol_record previous;
  beam_tracker  tracker;
  int           subcarrier;
  bit           second_pending;
  longint       last_pair_start;
  cycle_fifo    strobes [CHAINS];
  logic [3:0]   strobe_last;
  logic [9:0]   command_last  [CHAINS];
  bit           armed;
  bit           flush_core;
  bit           flushed;
  int           reset_edges;
  realtime      edge_time;
  realtime      edge_before;
  realtime      pair_time;
  logic [1:0]   pair_choices [CHAINS];

  initial begin
    tracker         = new();
    current         = null;
    previous        = null;
    subcarrier      = 0;
    second_pending  = 0;
    last_pair_start = -1;
    strobe_last     = '0;
    armed           = 0;
    flush_core      = 0;
    flushed         = 0;
    reset_edges     = 0;
    edge_time       = 0;
    edge_before     = 0;
    pair_time       = 0;
    for (int c = 0; c < CHAINS; c++) begin
      strobes[c]      = new();
      command_last[c] = '0;
    end
  end

  // ==========================================================================
  // Reset flush
  // ==========================================================================
  function automatic void drop_expected();
    if (verbose)
      foreach (expected[i])
        if (!expected[i].finished)
          note($sformatf("symbol %0d dropped by the reset", expected[i].serial));
    foreach (expected[i])
      if (!expected[i].finished)
        expected[i].dropped = 1;
    expected.delete();
    current         = null;
    previous        = null;
    subcarrier      = 0;
    second_pending  = 0;
    last_pair_start = -1;
    // Beams become unknown and beam_command reads 0 after either reset.
    for (int c = 0; c < CHAINS; c++) begin
      strobes[c].clear();
      command_last[c] = '0;
    end
    tracker.forget();
    output_symbol = -1;
  endfunction

  // ==========================================================================
  // Immediate mute across resets
  // ==========================================================================
  always @(core_rst_n)
    if (immediate != null)
      immediate.core_reset();

  always @(negedge ring_rst_n)
    if (immediate != null)
      immediate.ring_reset();

  always @(posedge core_rst_n or posedge ring_rst_n)
    if (immediate != null && core_rst_n && ring_rst_n)
      immediate.released($realtime);

  // ==========================================================================
  // Switch windows and strobes
  // ==========================================================================
  function automatic void match_strobes(symbol_record symbol, longint window_start);
    for (int c = 0; c < CHAINS; c++) begin
      while (strobes[c].count > 0 && strobes[c].cycle_at(0) < window_start - 8) begin
        fail($sformatf("chain %0d strobe at cycle %0d is more than 8 cycles before the window of symbol %0d (cycle %0d)",
                       c, strobes[c].cycle_at(0), symbol.serial, window_start));
        strobes[c].pop();
      end
      if (symbol.switching[c]) begin
        if (strobes[c].count > 0 && strobes[c].cycle_at(0) <= window_start - 2) begin
          if (strobes[c].value_at(0) !== symbol.beam[c])
            fail($sformatf("chain %0d beam command %0d, expected %0d for symbol %0d",
                           c, strobes[c].value_at(0), symbol.beam[c], symbol.serial));
          strobes[c].pop();
        end else begin
          fail($sformatf("chain %0d switches into symbol %0d but no strobe came 2 to 8 cycles before cycle %0d",
                         c, symbol.serial, window_start));
        end
        tracker.commit(c, symbol.beam[c]);
      end else if (strobes[c].count > 0 && strobes[c].cycle_at(0) <= window_start - 2) begin
        fail($sformatf("chain %0d strobe at cycle %0d but the chain keeps its beam into symbol %0d",
                       c, strobes[c].cycle_at(0), symbol.serial));
        strobes[c].pop();
      end
    end
  endfunction

  function automatic void decide_switch(symbol_record earlier, symbol_record symbol, longint window_start);
    bit result [CHAINS];
    if (symbol.switch_known)
      return;
    tracker.switches(earlier, symbol, result);
    for (int c = 0; c < CHAINS; c++)
      symbol.switching[c] = result[c];
    symbol.switch_known = 1;
    match_strobes(symbol, window_start);
    tracker.known = 1;
  endfunction

  function automatic bit masked(int c, int n);
    if (current.switching[c] && in_post_window(n, current.post))
      return 1;
    if (current.next_kind != NEXT_SYMBOL || current.pre == 0 || !in_pre_window(n, current.pre))
      return 0;
    if (current.next_symbol == null)
      return 0;
    return current.next_symbol.switch_known && current.next_symbol.switching[c];
  endfunction

  function automatic void window_events(longint start);
    if (subcarrier == 0)
      decide_switch(current.start_kind == START_CONTINUE ? previous : null, current, start);
    if (current.pre > 0 && subcarrier == SUBCARRIERS - current.pre) begin
      if (current.next_kind == NEXT_UNKNOWN)
        fail($sformatf("subcarrier %0d of symbol %0d left before its switch window could be known (no following header sent)",
                       subcarrier, current.serial));
      else if (current.next_kind == NEXT_SYMBOL)
        decide_switch(current, current.next_symbol, start);
    end
  endfunction

  // ==========================================================================
  // Samples
  // ==========================================================================
  // A symbol whose header met a MUTE write keeps both values until a sample
  // fits one of them alone.
  function automatic void decide_mute(int k);
    bit fits [2];
    logic [3:0] choice [2];
    choice[0] = current.mute;
    choice[1] = current.mute_other;
    fits      = '{1, 1};
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] word;
      word = (!current.enable[k] || masked(c, subcarrier)) ? '0 : current.output_word(k, c, subcarrier);
      for (int j = 0; j < 2; j++)
        if (!(pair_choices[c][0] && egress_data[32 * c +: 32] === (choice[j][c] ? 32'd0 : word)) &&
            !(pair_choices[c][1] && egress_data[32 * c +: 32] === 32'd0))
          fits[j] = 0;
    end
    if (fits[0] != fits[1]) begin
      current.take_mute(fits[1]);
      if (verbose)
        note($sformatf("symbol %0d took MUTE %04b at subcarrier %0d", current.serial, current.mute, subcarrier));
    end else if (!fits[0]) begin
      fail($sformatf("symbol %0d subcarrier %0d carrier %0d: egress_data %032h fits neither MUTE %04b nor %04b",
                     current.serial, subcarrier, k, egress_data, choice[0], choice[1]));
    end
  endfunction

  function automatic void check_carrier(int k);
    bit settled;
    settled = 1;
    if (current.mute_open) begin
      decide_mute(k);
      settled = !current.mute_open;
    end
    for (int c = 0; c < CHAINS && settled; c++) begin
      logic [31:0] want;
      logic [31:0] got;
      logic [1:0]  fits;
      got = egress_data[32 * c +: 32];
      if (!current.enable[k] || masked(c, subcarrier) || current.muted(c))
        want = '0;
      else
        want = current.output_word(k, c, subcarrier);
      fits = pair_choices[c] & {got === 32'd0, got === want};
      if (fits == 2'b01 || fits == 2'b10) begin
        if (pair_choices[c] == 2'b11) begin
          immediate.count(immediate.chain[c].take(pair_time, fits[1]));
          if (verbose)
            note($sformatf("chain %0d immediate mute %0b from symbol %0d subcarrier %0d",
                           c, fits[1], current.serial, subcarrier));
        end
        pair_choices[c] = fits;
      end
      if (fits == 2'b00) begin
        string immediate_text;
        immediate_text = "";
        if (pair_choices[c] == 2'b11)
          immediate_text = " or 0 (immediate mute changing)";
        else if (pair_choices[c] == 2'b10) begin
          immediate_text = " (immediate mute)";
          want = '0;
        end
        fail($sformatf("symbol %0d subcarrier %0d carrier %0d chain %0d: egress_data %08h, expected %08h%s%s%s",
                       current.serial, subcarrier, k, c, got, want,
                       masked(c, subcarrier) ? " (switch window)" : "",
                       current.muted(c) ? " (muted)" : "",
                       immediate_text));
        if (c == 0 && k == 0)
          foreach (expected[i])
            if (expected[i] != current && expected[i].output_word(k, c, subcarrier) === got)
              note($sformatf("the word matches subcarrier %0d of symbol %0d", subcarrier, expected[i].serial));
      end
    end
    if (egress_valid !== {4{current.enable[k]}})
      fail($sformatf("symbol %0d subcarrier %0d carrier %0d: egress_valid %04b, expected %04b",
                     current.serial, subcarrier, k, egress_valid, {4{current.enable[k]}}));
  endfunction

  function automatic void finish_symbol();
    if (current.mute_open)
      note($sformatf("symbol %0d fits both MUTE %04b and %04b", current.serial, current.mute, current.mute_other));
    current.finished = 1;
    symbols_checked++;
    last_pair_cycle = core_cycle;
    last_pair_time  = $realtime;
    void'(expected.pop_front());
    previous   = current;
    current    = null;
    subcarrier = 0;
    output_symbol = -1;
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

  function automatic void start_pair(longint start, realtime start_time);
    if (last_pair_start >= 0 && start - last_pair_start < 4)
      fail($sformatf("pair of subcarrier %0d starts %0d cycles after the previous pair",
                     subcarrier, start - last_pair_start));
    last_pair_start = start;
    pair_time       = start_time;

    // immediate mute choices, shared by both carriers of the pair
    for (int c = 0; c < CHAINS; c++) begin
      immediate.chain[c].retire(pair_time);
      pair_choices[c] = immediate.chain[c].choices(pair_time);
    end
    if (subcarrier == 0) begin
      current.started = 1;
      symbols_started++;
      symbol_start_time = $realtime;
      if (first_pair_cycle < 0) begin
        first_pair_cycle = start;
        first_pair_time  = $realtime;
      end
    end
    output_symbol     = current.serial;
    output_subcarrier = subcarrier;
    last_output_time  = $realtime;
    window_events(start);
  endfunction

  function automatic void advance();
    subcarrier++;
    if (subcarrier == SUBCARRIERS)
      finish_symbol();
  endfunction

  function automatic void check_samples();
    bit active;
    active = (egress_valid != 4'b0000) || (egress_symbol_start != 4'b0000);

    if (second_pending) begin
      second_pending = 0;
      if (egress_symbol_start !== 4'b0000)
        fail($sformatf("egress_symbol_start high in the carrier 1 cycle of subcarrier %0d", subcarrier));
      check_carrier(1);
      advance();
      return;
    end

    if (!active)
      return;

    if (current == null && !fetch_symbol()) begin
      fail($sformatf("egress_valid %04b egress_symbol_start %04b with no symbol to send",
                     egress_valid, egress_symbol_start));
      return;
    end

    if (current.enable[0]) begin
      start_pair(core_cycle, edge_time);
      if (egress_symbol_start !== {4{subcarrier == 0}})
        fail($sformatf("symbol %0d subcarrier %0d: egress_symbol_start %04b", current.serial,
                       subcarrier, egress_symbol_start));
      check_carrier(0);
      second_pending = 1;
    end else if (egress_symbol_start != 4'b0000) begin
      if (subcarrier != 0)
        fail($sformatf("egress_symbol_start at subcarrier %0d of symbol %0d", subcarrier, current.serial));
      start_pair(core_cycle, edge_time);
      check_carrier(0);
      second_pending = 1;
    end else begin
      if (subcarrier == 0)
        fail($sformatf("symbol %0d starts without egress_symbol_start", current.serial));
      start_pair(core_cycle - 1, edge_before);
      check_carrier(1);
      advance();
    end
  endfunction

  // ==========================================================================
  // Beam outputs
  // ==========================================================================
  function automatic void observe_beams(bit check_hold, bit check_width = 1);
    for (int c = 0; c < CHAINS; c++) begin
      logic [9:0] command;
      command = beam_command[10 * c +: 10];
      if (beam_strobe[c]) begin
        if (check_width && strobe_last[c])
          fail($sformatf("beam_strobe[%0d] high for more than one cycle", c));
        if (!strobes[c].push(core_cycle, command))
          fail($sformatf("more than 16 strobes of chain %0d wait for a window", c));
      end else if (check_hold && command !== command_last[c]) begin
        fail($sformatf("beam_command[%0d] changed from %0d to %0d without a strobe", c,
                       command_last[c], command));
      end
      command_last[c] = command;
      if (strobes[c].count > 0 && strobes[c].cycle_at(0) < core_cycle - 64) begin
        fail($sformatf("chain %0d strobe at cycle %0d has no switch window", c, strobes[c].cycle_at(0)));
        strobes[c].pop();
      end
    end
    strobe_last = beam_strobe;
  endfunction

  // ==========================================================================
  // Per-cycle check
  // ==========================================================================
  // Outputs may still move in the first cycles of a reset: three for a core
  // reset, five for the flush that an fh reset causes.
  function automatic int flush_edge();
    return flush_core ? 3 : 5;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    edge_before = edge_time;
    edge_time   = $realtime;

    if (core_rst_n && fh_rst_n) begin
      reset_edges = 0;
      flush_core  = 0;
      flushed     = 0;
    end else begin
      reset_edges++;
      armed = 1;
      if (!core_rst_n)
        flush_core = 1;
    end

    if (!armed) begin
      ;
    end else if (reset_edges >= 1 && !flushed) begin
      observe_beams(0, 0);
      if (reset_edges >= flush_edge()) begin
        drop_expected();
        flushed = 1;
      end
    end else begin
      if (egress_valid !== 4'b0000 && egress_valid !== 4'b1111)
        fail($sformatf("egress_valid %04b differs between chains", egress_valid));
      if (egress_symbol_start !== 4'b0000 && egress_symbol_start !== 4'b1111)
        fail($sformatf("egress_symbol_start %04b differs between chains", egress_symbol_start));
      for (int c = 0; c < CHAINS; c++)
        if (!egress_valid[c] && egress_data[32 * c +: 32] !== 32'd0)
          fail($sformatf("egress_data[%0d] %08h while egress_valid is low", c, egress_data[32 * c +: 32]));

      if (reset_edges > 0) begin
        if (egress_valid !== 4'b0000 || egress_symbol_start !== 4'b0000 || beam_strobe !== 4'b0000)
          fail($sformatf("egress_valid %04b symbol_start %04b beam_strobe %04b on core_clk edge %0d of a reset",
                         egress_valid, egress_symbol_start, beam_strobe, reset_edges));
        observe_beams(1);
        strobe_last = '0;
      end else begin
        observe_beams(1);
        check_samples();
      end
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================
  function automatic void final_check();
    if (second_pending)
      fail("the run ended inside a pair");
    for (int c = 0; c < CHAINS; c++)
      if (strobes[c].count > 0)
        fail($sformatf("chain %0d has %0d strobes with no switch window", c, strobes[c].count));
    if (current != null)
      fail($sformatf("symbol %0d stopped at subcarrier %0d", current.serial, subcarrier));
    foreach (expected[i])
      if (!expected[i].dropped && !expected[i].finished)
        fail($sformatf("symbol %0d never left the east port", expected[i].serial));
  endfunction

endmodule
