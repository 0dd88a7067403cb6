// ============================================================================
// smap_tb_pkg.sv
// Testbench settings, common state and error reporting
// ============================================================================

`timescale 1ns/1ps

package smap_tb_pkg;

  import smap_model_pkg::*;

  // ==========================================================================
  // Sender settings
  // ==========================================================================
  typedef enum int {HEADER_EARLY, HEADER_JUST_IN_TIME, HEADER_LATE} header_policy_t;
  typedef enum int {ORDER_BALANCED, ORDER_LEAD} stream_order_t;

  int             credit_loop        = 2;
  int             lead_limit         = 16;
  int             precoder_lookahead = -1;
  int             lookahead_spread   = 0;
  header_policy_t header_policy      = HEADER_EARLY;
  int             header_delay       = 0;
  stream_order_t  stream_order       = ORDER_BALANCED;
  int             rotate_every       = 33;
  int             layer_gap          = 0;
  bit             hold_headers       = 0;
  bit             hold_layers        = 0;
  bit             hold_class         = 0;
  bit             hold_after_restart = 0;
  bit             finish_after_reset = 0;
  bit             ring_reset_headers = 0;
  logic           scan_test_mode     = 1'b0;
  realtime        settle_until       = 0;
  int             restart_edge       = 8;

  bit             abandon_on_reset   = 0;
  bit             window_headers     = 0;

  // ==========================================================================
  // Small FIFO of cycle stamps
  // ==========================================================================
  // Unpacked arrays of queues were miscompiled by the simulator in the sender,
  // so per-class and per-chain FIFOs are objects with fixed storage.
  class cycle_fifo;
    longint     cycles [16];
    logic [9:0] values [16];
    int         head;
    int         count;

    function new();
      clear();
    endfunction

    function void clear();
      head  = 0;
      count = 0;
    endfunction

    function bit push(longint cycle, logic [9:0] value = '0);
      if (count == 16)
        return 0;
      cycles[(head + count) % 16] = cycle;
      values[(head + count) % 16] = value;
      count++;
      return 1;
    endfunction

    function longint cycle_at(int n);
      return cycles[(head + n) % 16];
    endfunction

    function logic [9:0] value_at(int n);
      return values[(head + n) % 16];
    endfunction

    function void pop();
      if (count > 0) begin
        head = (head + 1) % 16;
        count--;
      end
    endfunction
  endclass

  // ==========================================================================
  // Sender view of one symbol
  // ==========================================================================
  class symbol_progress;
    symbol_record symbol;
    int           rank;
    int           precoders [CARRIERS];
    int           reach [CARRIERS];
    bit           precoders_done;
    bit           close_sent;
    bit           gap_pending;
    longint       layers_from;

    function new(symbol_record record, int position);
      symbol         = record;
      rank           = position;
      precoders_done = 0;
      close_sent     = 0;
      gap_pending    = 0;
      layers_from    = 0;
      for (int k = 0; k < CARRIERS; k++) begin
        precoders[k] = 0;
        reach[k]     = 0;
      end
    endfunction

    function int base();
      return rank * RBS;
    endfunction

    function bit subband_ready(int k, int s);
      return precoders_done || precoders[k] >= 2 * s + 2;
    endfunction

    function bit class_done();
      if (precoders_done)
        return 1;
      for (int k = 0; k < CARRIERS; k++)
        if (precoders[k] < 2 * symbol.subbands)
          return 0;
      return !symbol.close_after || close_sent;
    endfunction
  endclass

  // ==========================================================================
  // Common state
  // ==========================================================================
  symbol_record   plan [$];
  symbol_record   expected [$];
  ring_registers  node_registers;
  int             next_sequence      = 0;

  // sender progress
  int             stream_sequence [STREAMS];
  int             stream_rb       [STREAMS];
  int             stream_count    [STREAMS];
  int             headers_sent       = 0;
  int             symbols_finished   = 0;
  bit             restart_pending    = 0;
  int             release_edge_count = 0;
  int             restart_edge_seen  = 0;
  bit             sender_idle        = 1;
  int             class_credits   [CLASSES];
  int             max_lead_seen      = 0;
  int             beats_at_loop      = 0;
  int             beats_sent         = 0;
  int             class_run_max   [CLASSES];
  realtime        header_sampled_at  = 0;

  // checker progress
  longint         core_cycle         = 0;
  int             symbols_checked    = 0;
  int             symbols_started    = 0;
  longint         first_pair_cycle   = -1;
  longint         last_pair_cycle    = -1;
  realtime        first_pair_time    = 0;
  realtime        last_pair_time     = 0;
  realtime        last_output_time   = 0;
  realtime        symbol_start_time  = 0;
  int             output_symbol      = -1;
  int             output_subcarrier  = 0;

  // ==========================================================================
  // MUTE write window
  // ==========================================================================
  // A set header taken within 16 ring_clk cycles after byte 3 of a MUTE write
  // may latch the value from before or after the write.
  localparam real MUTE_WINDOW_NS = 160.0;

  realtime        mute_written_at    = -1.0e9;
  logic [3:0]     mute_before        = '0;

  // immediate mute state, made by the top module
  immediate_mute  immediate;

  // ==========================================================================
  // Errors
  // ==========================================================================
  bit             verbose            = 0;
  int             errors             = 0;
  int             error_limit        = 25;
  string          test_name          = "workload";

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns core cycle %0d [%s]: %s", $realtime, core_cycle, test_name, message);
    if (errors == error_limit) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns [%s]: %s", $realtime, test_name, message);
  endfunction

  // ==========================================================================
  // MUTE writes against set headers
  // ==========================================================================
  function automatic bit mute_window_open(realtime sampled);
    return sampled - mute_written_at <= MUTE_WINDOW_NS;
  endfunction

  // Byte 3 of a MUTE write. Headers sent but not yet on the east port may
  // still be taken after it.
  function automatic void mute_written(logic [3:0] old_value, logic [3:0] new_value);
    foreach (expected[i])
      if (!expected[i].dropped && !expected[i].started) begin
        if (expected[i].mute_open)
          fail($sformatf("bench: MUTE written again while symbol %0d may hold either of two values",
                         expected[i].serial));
        if (expected[i].mute != new_value)
          note($sformatf("symbol %0d may take MUTE %04b or %04b: its header was sent before byte 3 and it has not left yet",
                         expected[i].serial, expected[i].mute, new_value));
        expected[i].allow_mute(new_value);
      end
    mute_written_at = $realtime;
    mute_before     = old_value;
  endfunction

  // A ring reset ends the window, since the core side then takes the reset
  // value.
  function automatic void forget_mute_write();
    mute_written_at = -1.0e9;
  endfunction

  // ==========================================================================
  // Symbol plans
  // ==========================================================================
  function automatic symbol_record new_symbol(logic [9:0] beams [CHAINS], logic [1:0] enables,
                                              logic [8:0] subband_size, int exponent_max = 6);
    symbol_record symbol;
    symbol = new(next_sequence);
    next_sequence++;
    symbol.set_fields(beams, enables, subband_size);
    symbol.fill_layers(exponent_max);
    symbol.fill_precoders();
    return symbol;
  endfunction

  function automatic symbol_record plan_symbol(logic [9:0] beams [CHAINS], logic [1:0] enables,
                                               logic [8:0] subband_size, bit close_after = 0,
                                               bit hold_after = 0);
    symbol_record symbol;
    symbol = new_symbol(beams, enables, subband_size);
    symbol.close_after = close_after;
    symbol.hold_after  = hold_after;
    plan.push_back(symbol);
    return symbol;
  endfunction

  function automatic void same_beams(output logic [9:0] beams [CHAINS], input int base);
    for (int c = 0; c < CHAINS; c++)
      beams[c] = 10'(base + 37 * c);
  endfunction

  function automatic void random_beams(output logic [9:0] beams [CHAINS]);
    for (int c = 0; c < CHAINS; c++)
      beams[c] = 10'($urandom);
  endfunction

  // Symbols whose header is out but whose output has not started yet
  function automatic int headers_not_started();
    int count;
    count = 0;
    foreach (expected[i])
      if (!expected[i].dropped && !expected[i].started)
        count++;
    return count;
  endfunction

  // Serial of the latest symbol whose set header is out
  function automatic int next_serial_planned();
    return expected.size() > 0 ? expected[expected.size() - 1].serial : -1;
  endfunction

  function automatic int lowest_count();
    int low;
    low = stream_count[0];
    for (int i = 1; i < STREAMS; i++)
      if (stream_count[i] < low)
        low = stream_count[i];
    return low;
  endfunction

endpackage
