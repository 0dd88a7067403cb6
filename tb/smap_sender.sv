// ============================================================================
// smap_sender.sv
// Fronthaul sender keeping the beat order and credits
// ============================================================================

`timescale 1ns/1ps

module smap_sender (
  input  logic         fh_clk,
  input  logic         fh_rst_n,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic [8:0]   ingress_credit,
  output logic [255:0] ingress_data,
  output logic         ingress_valid
);

  import smap_model_pkg::*;
  import smap_tb_pkg::*;

  // ==========================================================================
  // State
  // ==========================================================================
  longint         cycle = 0;
  cycle_fifo      credit_pulse [CLASSES];
  symbol_progress active [int];
  symbol_progress class_symbol;
  symbol_progress stale_symbol;
  symbol_record   last_pushed;
  int             next_rank      = 0;
  bit             burst_break    = 1;
  longint         all_done_cycle = 0;
  bit             in_reset       = 0;
  bit             core_low       = 0;
  int             last_class     = -1;
  int             class_run      = 0;
  bit             burst_open     = 0;
  int             burst_stream   = 0;
  realtime        last_edge      = 0;
  realtime        edge_period    = 0;

  initial begin
    ingress_valid = 1'b0;
    ingress_data  = '0;
    class_symbol  = null;
    stale_symbol  = null;
    last_pushed   = null;
    for (int c = 0; c < CLASSES; c++)
      credit_pulse[c] = new();
    for (int i = 0; i < STREAMS; i++) begin
      stream_count[i]    = 0;
      stream_rb[i]       = 0;
      stream_sequence[i] = -1;
    end
  end

  // ==========================================================================
  // Credit and position queries
  // ==========================================================================
  function automatic bit credit_ready(int class_index);
    return credit_pulse[class_index].count > 0 &&
           credit_pulse[class_index].cycle_at(0) + longint'(credit_loop) <= cycle;
  endfunction

  function automatic int credits_ready(int class_index);
    int count;
    count = 0;
    for (int n = 0; n < credit_pulse[class_index].count; n++)
      if (credit_pulse[class_index].cycle_at(n) + longint'(credit_loop) <= cycle)
        count++;
    return count;
  endfunction

  function automatic void take_credit(int class_index);
    longint loop_length;
    loop_length = cycle - credit_pulse[class_index].cycle_at(0);
    credit_pulse[class_index].pop();
    beats_sent++;
    if (loop_length == longint'(credit_loop))
      beats_at_loop++;
  endfunction

  // Position of the leading stream of carrier k, counted from the symbol start
  function automatic int carrier_reach(symbol_progress progress, int k);
    int best;
    best = -100000;
    for (int l = 0; l < LAYERS; l++)
      if (stream_count[4 * k + l] - progress.base() > best)
        best = stream_count[4 * k + l] - progress.base();
    return best;
  endfunction

  function automatic bit precoder_due(symbol_progress progress, int k);
    int s;
    if (progress.precoders[k] >= 2 * progress.symbol.subbands)
      return 0;
    if (precoder_lookahead < 0)
      return 1;
    s = progress.precoders[k] / 2;
    return carrier_reach(progress, k) >= s * progress.symbol.size - progress.reach[k];
  endfunction

  function automatic void draw_reach(symbol_progress progress, int k);
    progress.reach[k] = precoder_lookahead;
    if (lookahead_spread > 0)
      progress.reach[k] += $urandom_range(lookahead_spread);
  endfunction

  // ==========================================================================
  // Set header
  // ==========================================================================
  function automatic bit header_allowed();
    int base;
    if (plan.size() == 0 || hold_headers || !core_rst_n)
      return 0;
    if (!ring_reset_headers && (!ring_rst_n || ($realtime < settle_until && !window_headers)))
      return 0;

    // The beat driven now is sampled on the next edge.
    if (restart_pending && release_edge_count + 1 < restart_edge)
      return 0;
    if (class_symbol != null)
      if (!class_symbol.class_done())
        return 0;
    if (active.size() >= 3)
      return 0;
    base = next_rank * RBS;
    case (header_policy)
      HEADER_EARLY:
        return 1;
      HEADER_JUST_IN_TIME: begin
        for (int i = 0; i < STREAMS; i++)
          if (stream_count[i] == base)
            return 1;
        return 0;
      end
      default:
        return lowest_count() == base && cycle >= all_done_cycle + header_delay;
    endcase
  endfunction

  function automatic logic [255:0] send_header();
    symbol_progress progress;
    symbol_record   symbol;
    symbol = plan.pop_front();
    symbol.latch(node_registers);
    header_sampled_at = $realtime + edge_period;
    if (mute_window_open(header_sampled_at))
      symbol.allow_mute(mute_before);
    if (symbol.enable == 2'b00)
      $fatal(1, "symbol %0d has both carriers disabled, which the checker cannot follow", symbol.serial);
    if (restart_pending || burst_break || last_pushed == null) begin
      symbol.start_kind = START_BREAK;
    end else begin
      symbol.start_kind       = START_CONTINUE;
      last_pushed.next_kind   = NEXT_SYMBOL;
      last_pushed.next_symbol = symbol;
    end
    if (restart_pending && hold_after_restart)
      hold_class = 1;
    restart_pending = 0;
    burst_break     = 0;
    last_pushed     = symbol;
    expected.push_back(symbol);
    headers_sent++;
    if (verbose)
      note($sformatf("set header of symbol %0d sent%s, enables %02b, subband size %0d, PRE %0d, POST %0d, MUTE %04b%s",
                     symbol.serial, symbol.start_kind == START_BREAK ? " (restart or new burst)" : "",
                     symbol.enable, symbol.size, symbol.pre, symbol.post, symbol.mute,
                     symbol.mute_open ? $sformatf(" or %04b", symbol.mute_other) : ""));

    progress = new(symbol, next_rank);
    next_rank++;
    for (int k = 0; k < CARRIERS; k++)
      draw_reach(progress, k);
    if (layer_gap > 0 && symbol.start_kind == START_BREAK && precoder_lookahead < 0) begin
      progress.gap_pending = 1;
      progress.layers_from = 64'h7fff_ffff_ffff_ffff;
    end
    active[progress.rank] = progress;
    class_symbol = progress;
    return symbol.set_beat();
  endfunction

  // ==========================================================================
  // Class 8 choice: header, precoder or closing header
  // ==========================================================================
  function automatic bit class_candidate(output logic [255:0] beat);
    symbol_progress progress;
    bit progress_open;
    int k_first;
    if (hold_class || !credit_ready(8))
      return 0;

    // Rest of the class 8 beats of the symbol that a reset cut off, and its
    // closing header, sent once the core side is up again and dropped there
    if (stale_symbol != null) begin
      if (!core_rst_n || release_edge_count < 3)
        return 0;
      for (int k = 0; k < CARRIERS; k++) begin
        if (stale_symbol.precoders[k] < 2 * stale_symbol.symbol.subbands) begin
          beat = stale_symbol.symbol.precoder_beat(k, stale_symbol.precoders[k] / 2,
                                                   stale_symbol.precoders[k] % 2);
          stale_symbol.precoders[k]++;
          take_credit(8);
          return 1;
        end
      end
      beat = stale_symbol.symbol.close_beat();
      stale_symbol = null;
      take_credit(8);
      return 1;
    end

    progress = class_symbol;
    if (progress == null)
      progress_open = 0;
    else
      progress_open = !progress.class_done();
    if (progress_open) begin
      k_first = carrier_reach(progress, 1) > carrier_reach(progress, 0) ? 1 : 0;
      for (int t = 0; t < CARRIERS; t++) begin
        int k;
        k = t == 0 ? k_first : 1 - k_first;
        if (precoder_due(progress, k)) begin
          int s;
          int p;
          s = progress.precoders[k] / 2;
          p = progress.precoders[k] % 2;
          beat = progress.symbol.precoder_beat(k, s, p);
          progress.precoders[k]++;
          if (p == 1)
            draw_reach(progress, k);
          take_credit(8);
          return 1;
        end
      end
      if (progress.symbol.close_after && !progress.close_sent &&
          progress.precoders[0] >= 2 * progress.symbol.subbands &&
          progress.precoders[1] >= 2 * progress.symbol.subbands) begin
        beat = progress.symbol.close_beat();
        progress.close_sent = 1;
        progress.symbol.next_kind = NEXT_CLOSE;
        burst_break = 1;
        last_pushed = null;
        if (progress.symbol.hold_after)
          hold_headers = 1;
        take_credit(8);
        return 1;
      end
      return 0;
    end

    if (header_allowed()) begin
      beat = send_header();
      take_credit(8);
      return 1;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Layer choice
  // ==========================================================================
  function automatic bit stream_allowed(int i);
    int rank;
    int rb;
    symbol_progress progress;
    if (hold_layers || !credit_ready(i))
      return 0;
    if (stream_count[i] + 1 - lowest_count() > lead_limit)
      return 0;
    rank = stream_count[i] / RBS;
    if (!active.exists(rank))
      return 0;
    progress = active[rank];
    if (cycle < progress.layers_from)
      return 0;
    rb = stream_count[i] % RBS;
    return progress.subband_ready(i / 4, subband_of(rb, progress.symbol.size));
  endfunction

  function automatic logic [255:0] send_layer(int i);
    int rank;
    int rb;
    symbol_progress progress;
    rank = stream_count[i] / RBS;
    rb   = stream_count[i] % RBS;
    progress = active[rank];
    take_credit(i);
    stream_count[i]++;
    return progress.symbol.layer_beat(i / 4, i % 4, rb);
  endfunction

  function automatic int pick_stream();
    int fast;
    int slow;
    int round;
    int best;
    int start;
    round = lowest_count() / rotate_every;
    fast  = round % STREAMS;
    slow  = (round * 5 + 3) % STREAMS;
    if (slow == fast)
      slow = (fast + 1) % STREAMS;

    // The fast stream sends its two credits in consecutive cycles.
    if (stream_order == ORDER_LEAD && credits_ready(fast) >= 2 &&
        stream_count[fast] + 2 - lowest_count() <= lead_limit && stream_allowed(fast)) begin
      burst_open   = 1;
      burst_stream = fast;
      return fast;
    end

    best  = -1;
    start = int'(cycle % STREAMS);
    for (int t = 0; t < STREAMS; t++) begin
      int i;
      i = (start + t) % STREAMS;
      if (stream_order == ORDER_LEAD && (i == slow || i == fast))
        continue;
      if (stream_allowed(i) && (best < 0 || stream_count[i] < stream_count[best]))
        best = i;
    end
    if (best < 0 && stream_order == ORDER_LEAD && stream_allowed(slow))
      best = slow;
    return best;
  endfunction

  // ==========================================================================
  // Bookkeeping after each beat
  // ==========================================================================
  function automatic void update_progress();
    int low;
    int high;
    low  = lowest_count();
    high = stream_count[0];
    for (int i = 1; i < STREAMS; i++)
      if (stream_count[i] > high)
        high = stream_count[i];
    if (high - low > max_lead_seen)
      max_lead_seen = high - low;

    foreach (active[rank]) begin
      symbol_progress progress;
      progress = active[rank];
      if (progress.gap_pending && progress.class_done()) begin
        progress.gap_pending = 0;
        progress.layers_from = cycle + layer_gap;
      end
    end

    while (active.size() > 0) begin
      int first;
      void'(active.first(first));
      if (low < (first + 1) * RBS)
        break;
      active.delete(first);
      symbols_finished++;
      all_done_cycle = cycle;
    end

    for (int i = 0; i < STREAMS; i++) begin
      int rank;
      rank = stream_count[i] / RBS;
      stream_rb[i]       = stream_count[i] % RBS;
      stream_sequence[i] = active.exists(rank) ? active[rank].symbol.serial : -1;
    end
    sender_idle = plan.size() == 0 && active.size() == 0;
  endfunction

  // ==========================================================================
  // Restart after a core or fh reset
  // ==========================================================================
  function automatic void restart_streams();
    int started;
    started = -1;
    for (int i = 0; i < STREAMS; i++) begin
      int rank;
      rank = stream_count[i] % RBS > 0 ? stream_count[i] / RBS : stream_count[i] / RBS - 1;
      if (rank > started)
        started = rank;
    end

    foreach (active[rank])
      if (rank > started)
        active.delete(rank);

    if (abandon_on_reset) begin
      for (int i = 0; i < STREAMS; i++)
        stream_count[i] = (started + 1) * RBS;
      active.delete();
    end else begin
      foreach (active[rank]) begin
        active[rank].precoders_done = 1;
        active[rank].gap_pending    = 0;
        active[rank].layers_from    = 0;
      end
    end

    next_rank       = started + 1;
    if (finish_after_reset && class_symbol != null)
      stale_symbol = class_symbol;
    class_symbol    = null;
    last_pushed     = null;
    restart_pending = 1;
    burst_break     = 1;
  endfunction

  // ==========================================================================
  // Per-cycle loop
  // ==========================================================================
  always @(posedge fh_clk or negedge fh_rst_n) begin
    logic [255:0] beat;
    bit           send;
    int           stream;

    if (!fh_rst_n) begin
      release_edge_count = 0;
      for (int c = 0; c < CLASSES; c++)
        credit_pulse[c].clear();
      if (!in_reset) begin
        in_reset = 1;
        restart_streams();
      end
      ingress_valid <= 1'b0;
      ingress_data  <= '0;
    end else begin
      in_reset = 0;
      cycle++;
      edge_period = $realtime - last_edge;
      last_edge   = $realtime;

      if (!core_rst_n && !core_low)
        restart_streams();
      core_low = !core_rst_n;

      // fh_clk edges since both resets are high
      if (!core_rst_n)
        release_edge_count = 0;
      else if (release_edge_count < 1000)
        release_edge_count++;

      for (int c = 0; c < CLASSES; c++)
        if (ingress_credit[c] && !credit_pulse[c].push(cycle - 1))
          fail($sformatf("sender holds more than 16 credits of class %0d", c));
      for (int c = 0; c < CLASSES; c++)
        class_credits[c] = credit_pulse[c].count;

      // second beat of a burst, then class 8, then the layer streams
      stream = -1;
      if (burst_open && stream_allowed(burst_stream))
        stream = burst_stream;
      burst_open = 0;
      if (stream < 0 && class_candidate(beat))
        stream = 8;
      if (stream < 0)
        stream = pick_stream();
      if (stream >= 0 && stream < 8)
        beat = send_layer(stream);
      send = stream >= 0;
      update_progress();

      class_run  = stream >= 0 && stream == last_class ? class_run + 1 : 1;
      last_class = stream;
      if (stream >= 0 && class_run > class_run_max[stream])
        class_run_max[stream] = class_run;

      ingress_valid <= send;
      ingress_data  <= send ? beat : '0;
    end
  end

endmodule
