// ============================================================================
// smap_tb_tests.svh
// Scenarios of the stream mapper testbench
// ============================================================================

  // ==========================================================================
  // Sustained full load
  // ==========================================================================
  task automatic test_workload();
    logic [9:0] beams [CHAINS];
    real        rate;
    credit_loop = 2;
    initial_reset();
    same_beams(beams, 100);
    for (int s = 0; s < 4; s++)
      void'(plan_symbol(beams, 2'b11, 9'd0, s == 3));
    wait_checked(4, 80000.0);
    rate = rate_msc(4);
    $display("FIGURE msc_per_s %0.2f", rate);
    $display("FIGURE steady_from_ns %0.1f", first_pair_time);
    $display("FIGURE steady_to_ns %0.1f", last_pair_time);
    if (rate < REQUIRED_MSC_PER_S)
      fail($sformatf("sustained rate %0.2f million subcarriers per second, at least %0.1f needed",
                     rate, REQUIRED_MSC_PER_S));
    finish_run();
  endtask

  // ==========================================================================
  // Streams at the lead limit, each class in back-to-back bursts
  // ==========================================================================
  task automatic test_lead();
    logic [9:0] beams [CHAINS];
    credit_loop  = 1;
    lead_limit   = 16;
    stream_order = ORDER_LEAD;
    rotate_every = 20;
    initial_reset();
    for (int s = 0; s < 3; s++) begin
      random_beams(beams);
      void'(plan_symbol(beams, 2'b11, 9'd0, s == 2));
    end
    wait_checked(3, 80000.0);
    if (max_lead_seen != 16)
      fail($sformatf("the sender reached a lead of %0d, not the limit of 16", max_lead_seen));
    for (int c = 0; c < CLASSES; c++)
      if (class_run_max[c] < 2)
        fail($sformatf("class %0d never sent two beats in consecutive cycles", c));
    note($sformatf("longest back-to-back runs per class %p", class_run_max));
    finish_run();
  endtask

  // ==========================================================================
  // Credit loop at its stated maximum
  // ==========================================================================
  task automatic test_credit_loop();
    logic [9:0] beams [CHAINS];
    real        rate;
    credit_loop        = 16;
    precoder_lookahead = 4;
    lookahead_spread   = 8;
    initial_reset();
    same_beams(beams, 300);
    for (int s = 0; s < 3; s++)
      void'(plan_symbol(beams, 2'b11, 9'd0, s == 2));
    wait_checked(3, 80000.0);
    rate = rate_msc(3);
    note($sformatf("credit loop %0d cycles: %0.2f million subcarriers per second", credit_loop, rate));
    if (rate < REQUIRED_MSC_PER_S)
      fail($sformatf("rate %0.2f million subcarriers per second with the credit loop at %0d cycles, at least %0.1f needed",
                     rate, credit_loop, REQUIRED_MSC_PER_S));
    finish_run();
  endtask

  // ==========================================================================
  // Carrier enables and subband sizes changed between symbols
  // ==========================================================================
  // MUTE written while the previous symbol leaves, and the next header held
  // until the write has settled
  task automatic mute_symbol(logic [15:0] value, logic [9:0] beams [CHAINS], logic [1:0] enables);
    int sent;
    change_register(ADDR_MUTE, value);
    sent = headers_sent;
    void'(plan_symbol(beams, enables, 9'd0));
    release_headers();
    wait_headers_sent(sent + 1);
  endtask

  task automatic test_config();
    logic [9:0] beams [CHAINS];
    credit_loop        = 3;
    precoder_lookahead = 0;
    lookahead_spread   = 10;
    initial_reset();
    same_beams(beams, 7);
    void'(plan_symbol(beams, 2'b11, 9'd0));
    void'(plan_symbol(beams, 2'b01, 9'd12));
    void'(plan_symbol(beams, 2'b10, 9'd3));
    void'(plan_symbol(beams, 2'b11, 9'd300));
    wait_headers_sent(4);

    change_register(ADDR_SUBBAND, 16'd32);
    change_register(ADDR_CARRIERS, 16'h0002);
    void'(plan_symbol(beams, 2'b11, 9'd0));
    release_headers();
    wait_headers_sent(5);

    // chain mutes set and cleared between symbols in traffic
    change_register(ADDR_CARRIERS, 16'h0003);
    mute_symbol(16'h0001, beams, 2'b11);
    mute_symbol(16'h0006, beams, 2'b10);
    mute_symbol(16'h0008, beams, 2'b11);
    mute_symbol(16'h000f, beams, 2'b11);
    change_register(ADDR_MUTE, 16'h0000);

    change_register(ADDR_CARRIERS, 16'h0001);
    void'(plan_symbol(beams, 2'b11, 9'd17, 1));
    release_headers();
    finish_run(100000.0);
  endtask

  // ==========================================================================
  // Beam change on every symbol, windows across boundaries, late headers
  // ==========================================================================
  task automatic test_beams();
    logic [9:0] beams [CHAINS];
    header_policy = HEADER_LATE;
    header_delay  = 120;
    credit_loop   = 2;
    initial_reset();
    u_ring.write(ADDR_PRE, 16'd200);
    u_ring.write(ADDR_POST, 16'd300);

    random_beams(beams);
    void'(plan_symbol(beams, 2'b11, 9'd0));
    beams[0] += 1;
    beams[1] += 2;
    beams[2] += 3;
    void'(plan_symbol(beams, 2'b11, 9'd0));
    random_beams(beams);
    void'(plan_symbol(beams, 2'b11, 9'd0));

    // pause with the window of the third boundary running across it
    wait_headers_sent(3);
    hold_headers = 1;
    random_beams(beams);
    void'(plan_symbol(beams, 2'b11, 9'd0));
    while (symbols_finished < 3)
      @(posedge fh_clk);
    #3000.0;
    release_headers();
    wait_headers_sent(4);

    // chain 0 muted and switching, chain 1 switching, chain 2 muted
    change_register(ADDR_MUTE, 16'h0005);
    beams[0] += 1;
    beams[1] += 1;
    void'(plan_symbol(beams, 2'b11, 9'd0));
    release_headers();
    wait_headers_sent(5);

    change_register(ADDR_MUTE, 16'h0000);
    change_register(ADDR_PRE, 16'd255);
    change_register(ADDR_POST, 16'd1023);
    beams[3] += 5;
    void'(plan_symbol(beams, 2'b11, 9'd0, 1));
    release_headers();
    finish_run(100000.0);
  endtask

  // ==========================================================================
  // Bursts: closing header, pause and sets loaded while the lanes are idle
  // ==========================================================================
  task automatic test_bursts();
    logic [9:0] beams [CHAINS];
    realtime    closed;
    credit_loop = 2;
    layer_gap   = 400;
    initial_reset();
    u_ring.write(ADDR_PRE, 16'd50);
    u_ring.write(ADDR_POST, 16'd300);

    same_beams(beams, 40);
    void'(plan_symbol(beams, 2'b11, 9'd0));
    beams[1] += 9;
    void'(plan_symbol(beams, 2'b11, 9'd0, 1, 1));

    // the last symbol of the burst must leave while no set header follows
    while (!hold_headers)
      @(posedge fh_clk);
    closed = $realtime;
    while (symbols_checked < 2 && $realtime - closed < 30000.0)
      @(posedge fh_clk);
    if (symbols_checked < 2)
      fail("the symbol before the closing header did not leave while no header followed");
    #2000.0;

    beams[0] += 3;
    beams[2] += 4;
    void'(plan_symbol(beams, 2'b11, 9'd0));
    beams[3] += 1;
    void'(plan_symbol(beams, 2'b11, 9'd0, 1));
    release_headers();
    finish_run(100000.0);
  endtask

  // ==========================================================================
  // Precoders at their latest place
  // ==========================================================================
  task automatic late_symbols();
    logic [9:0] beams [CHAINS];
    credit_loop        = 2;
    precoder_lookahead = 0;
    initial_reset();
    same_beams(beams, 500);
    void'(plan_symbol(beams, 2'b11, 9'd0));
    void'(plan_symbol(beams, 2'b11, 9'd32));
    void'(plan_symbol(beams, 2'b11, 9'd6));
    void'(plan_symbol(beams, 2'b11, 9'd11, 1));
  endtask

  task automatic test_late();
    late_symbols();
    finish_run(100000.0);
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================
  task automatic test_core_reset();
    logic [9:0] beams [CHAINS];
    int         sent;
    int         restart_field;
    credit_loop = 2;

    // The restart symbols carry their subband size in the header field. With
    // +restart_field=0 they use the SUBBAND register instead, which the
    // restart header must then latch after waiting for the configuration.
    restart_field = 12;
    void'($value$plusargs("restart_field=%d", restart_field));
    initial_reset();
    u_ring.write(ADDR_SUBBAND, 16'd12);
    u_ring.write(ADDR_PRE, 16'd40);
    u_ring.write(ADDR_POST, 16'd60);

    // carrier 1 disabled while the core is reset in mid-symbol
    same_beams(beams, 60);
    void'(plan_symbol(beams, 2'b01, 9'd0));
    void'(plan_symbol(beams, 2'b01, 9'd0));
    wait_checked(1);
    wait_stream(0, 1, 137);
    note($sformatf("core reset with streams at resource blocks %p", stream_rb));
    // the cut symbol's class 8 beats go on after release, ahead of the
    // restart header, and must be dropped
    plan.delete();
    void'(plan_symbol(beams, 2'b11, 9'(restart_field)));
    void'(plan_symbol(beams, 2'b11, 9'd0));
    finish_after_reset = 1;
    pulse_resets(1, 0, 0);
    wait_checked(2);
    finish_after_reset = 0;

    // MUTE resent to the core side for the restart header
    change_register(ADDR_MUTE, 16'h0006);
    void'(plan_symbol(beams, 2'b11, 9'd0));
    release_headers();
    wait_output(next_sequence - 1, 600);
    plan.delete();
    void'(plan_symbol(beams, 2'b11, 9'(restart_field)));
    pulse_resets(1, 0, 0);
    u_ring.read_all();
    wait_output(next_sequence - 1, 100);
    change_register(ADDR_MUTE, 16'h0000);

    // defaults again, then the restart header sampled on the 8th fh_clk edge
    // after release, the earliest edge on which it must be taken
    change_register(ADDR_SUBBAND, 16'd6);
    change_register(ADDR_PRE, 16'd0);
    change_register(ADDR_POST, 16'd0);
    wait_stream(3, next_serial_planned(), 258);
    hold_layers = 1;
    beams[2] += 1;
    void'(plan_symbol(beams, 2'b11, 9'd0, 1));
    sent = headers_sent;
    pulse_resets(1, 0, 0);
    hold_headers = 0;
    wait_headers_sent(sent + 1);
    @(posedge fh_clk);
    #0.1;
    if (restart_edge_seen != restart_edge)
      fail($sformatf("restart header sampled on fh_clk edge %0d after release, not on edge %0d",
                     restart_edge_seen, restart_edge));
    note($sformatf("restart header sent, tail streams at resource blocks %p", stream_rb));
    hold_layers = 0;
    finish_run(100000.0);
  endtask

  // ==========================================================================
  // MUTE write against the set header latch
  // ==========================================================================
  // Each probe is the restart header after an fh reset, sampled a chosen time
  // after byte 3 of a MUTE write. The probe symbol runs until its samples
  // show which value it latched, and the next fh reset drops it. A restart
  // header with no write near it then shows the value that the core side
  // kept, so a write lost against the latch is caught. These restart headers
  // meet an idle core, and their output must start and run exactly as that of
  // the first one, which is unmuted, within two core_clk cycles.
  logic [3:0] sweep_values [4] = '{4'b0000, 4'b1111, 4'b0011, 4'b1100};
  int         sweep_index      = 0;
  realtime    fh_rise          = 0;
  real        start_reference  = -1.0;
  real        pace_reference   = -1.0;

  always @(posedge fh_clk)
    fh_rise = $realtime;

  task automatic wait_symbol_shown(symbol_record symbol, int subcarrier);
    realtime start;
    start = $realtime;
    while (!(symbol.started && !symbol.mute_open &&
             (output_symbol != symbol.serial || output_subcarrier >= subcarrier))) begin
      @(posedge core_clk);
      if ($realtime - start > 5000.0) begin
        fail($sformatf("probe symbol %0d never showed its MUTE value", symbol.serial));
        return;
      end
    end
  endtask

  // Output start and subcarrier 24 of a restart symbol, from its header
  function automatic void check_restart_timing(symbol_record symbol);
    real start;
    real pace;
    start = symbol_start_time - header_sampled_at;
    pace  = last_output_time - symbol_start_time;
    if (verbose)
      note($sformatf("symbol %0d, MUTE %04b: output %0.3f ns after its header, subcarrier 24 %0.3f ns later",
                     symbol.serial, symbol.mute, start, pace));
    if (start_reference < 0.0) begin
      if (symbol.mute == 4'b0000) begin
        start_reference = start;
        pace_reference  = pace;
      end
    end else if (start - start_reference > 2.0 * core_period_ns || start_reference - start > 2.0 * core_period_ns ||
                 pace - pace_reference > 2.0 * core_period_ns || pace_reference - pace > 2.0 * core_period_ns) begin
      fail($sformatf("symbol %0d with MUTE %04b leaves %0.3f ns after its header and reaches subcarrier 24 %0.3f ns later, unmuted %0.3f and %0.3f ns",
                     symbol.serial, symbol.mute, start, pace, start_reference, pace_reference));
    end
  endfunction

  task automatic mute_probe(real offset_ns, logic [9:0] beams [CHAINS], output bit took_new,
                            output real achieved_ns);
    symbol_record probe;
    symbol_record check;
    logic [3:0]   value;
    realtime      base;
    realtime      queue_at;
    realtime      release_at;
    real          best_error;
    int           sent;
    int           tag;

    value       = sweep_values[sweep_index % 4];
    sweep_index++;
    hold_headers   = 1;
    window_headers = 1;
    probe = plan_symbol(beams, 2'b11, 9'd264);
    while (release_edge_count < 12)
      @(posedge fh_clk);

    // Byte 3 of a frame queued just after a ring_clk edge is sampled five
    // edges later. Of the next 32 edges, the one whose phase against fh_clk
    // comes closest to the offset is taken.
    @(posedge ring_clk);
    base       = $realtime;
    best_error = 1.0e9;
    for (int m = 0; m < 32; m++) begin
      realtime byte3;
      realtime sample;
      longint  edges;
      real     error;
      byte3  = base + 10.0 * m + 50.0;
      edges  = longint'((byte3 + offset_ns - fh_rise) / FH_PERIOD_NS);
      sample = fh_rise + FH_PERIOD_NS * real'(edges);
      error  = sample - byte3 - offset_ns;
      if (error < 0.0)
        error = -error;
      if (sample - 2.0 * FH_PERIOD_NS + 0.3 > base + 0.5 && error < best_error) begin
        best_error = error;
        queue_at   = base + 10.0 * m + 1.0;
        release_at = sample - 2.0 * FH_PERIOD_NS + 0.3;
      end
    end

    sent = headers_sent;
    fork
      begin
        #(queue_at - $realtime);
        u_ring.queue_frame({2'b11, NODE_ID}, ADDR_MUTE, {12'd0, value}, tag);
      end
      begin
        #(release_at - $realtime);
        hold_headers = 0;
      end
    join
    wait_headers_sent(sent + 1);
    hold_headers   = 1;
    window_headers = 0;
    u_ring.wait_tag(tag + 3);
    achieved_ns = header_sampled_at - mute_written_at;

    wait_symbol_shown(probe, 12);
    took_new = probe.mute == value;
    plan.delete();
    pulse_resets(0, 1, 0);

    // value held by the core side
    check = plan_symbol(beams, 2'b11, 9'd264);
    hold_headers = 0;
    wait_symbol_shown(check, 24);
    check_restart_timing(check);
    hold_headers = 1;
    plan.delete();
    pulse_resets(0, 1, 0);
  endtask

  // The search runs from a header sampled 40 ns before byte 3 to one sampled
  // 161 ns after it, which must take the new value. Halving finds where the
  // taken value changes, and the header is then stepped across that point in
  // steps shorter than a core_clk cycle.
  task automatic mute_sweep(logic [9:0] beams [CHAINS]);
    real   low;
    real   high;
    real   middle;
    real   achieved;
    bit    took_new;
    bit    early_new;
    string pattern;

    plan.delete();
    pulse_resets(0, 1, 0);
    low  = -40.0;
    high = 161.0;
    mute_probe(low, beams, early_new, achieved);
    note($sformatf("MUTE probe %0.2f ns after byte 3: %s", achieved, early_new ? "new" : "old"));
    mute_probe(high, beams, took_new, achieved);
    note($sformatf("MUTE probe %0.2f ns after byte 3: %s", achieved, took_new ? "new" : "old"));
    if (!took_new)
      fail($sformatf("header sampled %0.2f ns after byte 3 of a MUTE write took the old value", achieved));
    if (early_new)
      high = low;
    while (high - low > 2.0) begin
      middle = (low + high) / 2.0;
      mute_probe(middle, beams, took_new, achieved);
      note($sformatf("MUTE probe %0.2f ns after byte 3: %s", achieved, took_new ? "new" : "old"));
      if (took_new)
        high = middle;
      else
        low = middle;
    end

    pattern = "";
    for (real offset = low - 2.0; offset <= high + 2.0; offset += 0.2) begin
      mute_probe(offset, beams, took_new, achieved);
      pattern = {pattern, $sformatf(" %0.2f:%s", achieved, took_new ? "new" : "old")};
    end
    note($sformatf("MUTE latch across the write, ns after byte 3:%s", pattern));
  endtask

  // ==========================================================================
  // fh reset alone
  // ==========================================================================
  task automatic test_fh_reset();
    logic [9:0] beams [CHAINS];
    realtime    start;
    credit_loop = 1;
    initial_reset();
    same_beams(beams, 80);
    void'(plan_symbol(beams, 2'b11, 9'd0));
    void'(plan_symbol(beams, 2'b11, 9'd0));
    wait_checked(1);

    // both beats of stream 0 staged and no credit of it in the sender
    wait_stream(0, 1, 100);
    start = $realtime;
    while (!(class_credits[0] == 0 && u_ingress.outstanding[0] == 0) && $realtime - start < 5000.0)
      @(posedge fh_clk);
    if (class_credits[0] != 0)
      fail("stream 0 never ran out of credits");
    plan.delete();
    beams[1] += 1;
    void'(plan_symbol(beams, 2'b11, 9'd0));
    pulse_resets(0, 1, 0);
    wait_checked(2);

    // MUTE kept through an fh reset, then written against restart headers
    abandon_on_reset = 1;
    change_register(ADDR_MUTE, 16'h0009);
    void'(plan_symbol(beams, 2'b11, 9'd0));
    release_headers();
    wait_output(next_sequence - 1, 300);
    plan.delete();
    void'(plan_symbol(beams, 2'b11, 9'd0));
    pulse_resets(0, 1, 0);
    u_ring.read_all();
    wait_output(next_sequence - 1, 100);
    mute_sweep(beams);
    change_register(ADDR_MUTE, 16'h0000);
    release_headers();
    abandon_on_reset = 0;

    // a longer fh reset while the core is in mid-symbol
    beams[3] += 7;
    void'(plan_symbol(beams, 2'b11, 9'd0));
    wait_output(next_sequence - 1, 2000);
    plan.delete();
    void'(plan_symbol(beams, 2'b11, 9'd0, 1));
    pulse_resets(0, 1, 0, 0.0, 100.0);
    finish_run(100000.0);
  endtask

  // ==========================================================================
  // Ring reset alone and the first frames after it
  // ==========================================================================
  // The command byte of the frame is sampled on the given edge after release.
  task automatic ring_first_frame(int edge_number, logic [7:0] address, logic [15:0] data);
    int tag;
    @(posedge ring_clk);
    #1.0;
    off_edge();
    ring_rst_n = 1'b0;
    node_registers.reset();
    fork
      begin
        repeat (8) @(posedge ring_clk);
        #2.0;
        ring_rst_n = 1'b1;
      end
      begin
        repeat (6 + edge_number) @(posedge ring_clk);
        #1.0;
        u_ring.queue_frame({2'b11, NODE_ID}, address, data, tag);
      end
    join
    u_ring.wait_tag(tag + 3);
    settle_until = $realtime + 250.0;
  endtask

  // Register value against a literal, apart from the model
  task automatic expect_register(logic [7:0] address, logic [15:0] value);
    logic [15:0] read_value;
    u_ring.read(address, read_value);
    if (read_value !== value)
      fail($sformatf("register %02h reads %04h, expected %04h", address, read_value, value));
  endtask

  task automatic test_ring_reset();
    logic [9:0]  beams [CHAINS];
    logic [15:0] value;
    int          tag;
    int          sent;
    credit_loop = 2;
    initial_reset();
    u_ring.idle(4);

    // frames for other nodes, read-only and unused addresses, field masks
    u_ring.write(ADDR_PRE, 16'h1234, 6'd2);
    u_ring.read(ADDR_ID, value, 6'd5);
    u_ring.write(ADDR_ID, 16'h0000);
    u_ring.write(ADDR_MUTE, 16'hffff);
    u_ring.write(8'h06, 16'hffff);
    u_ring.write(8'h85, 16'hffff);
    u_ring.write(ADDR_SUBBAND, 16'hffff);
    u_ring.write(ADDR_PRE, 16'hffff);
    u_ring.write(ADDR_POST, 16'hffff);
    u_ring.read_all();
    expect_register(ADDR_ID, 16'h5303);
    expect_register(ADDR_MUTE, 16'h00ff);
    u_ring.write(ADDR_MUTE, 16'ha5a5);
    expect_register(ADDR_MUTE, 16'h00a5);
    u_ring.write(ADDR_MUTE, 16'h5a5a);
    expect_register(ADDR_MUTE, 16'h005a);
    u_ring.write(ADDR_CARRIERS, 16'h0001);
    u_ring.write(ADDR_SUBBAND, 16'd12);
    u_ring.write(ADDR_PRE, 16'd20);
    u_ring.write(ADDR_POST, 16'd30);
    u_ring.write(ADDR_MUTE, 16'h0000);
    u_ring.read_all();

    same_beams(beams, 200);
    hold_headers = 1;
    void'(plan_symbol(beams, 2'b11, 9'd0));
    release_headers();
    wait_headers_sent(1);
    hold_headers = 1;

    // a muted symbol taken before the ring reset keeps its MUTE through it
    change_register(ADDR_MUTE, 16'h0006);
    void'(plan_symbol(beams, 2'b11, 9'd0));
    release_headers();
    wait_headers_sent(2);
    hold_headers = 1;
    wait_output(0, 1200);

    // a write during the reset is ignored
    @(posedge ring_clk);
    fork
      pulse_resets(0, 0, 1);
      begin
        #20.0;
        u_ring.queue_frame(8'hc1, ADDR_CARRIERS, 16'h0002, tag);
      end
    join
    u_ring.idle(4);
    u_ring.read_all();
    expect_register(ADDR_MUTE, 16'h0000);

    // first frames after release: dropped on edges 1 and 2, served from edge 3
    ring_first_frame(1, ADDR_CARRIERS, 16'h0002);
    ring_first_frame(2, ADDR_PRE, 16'h0005);
    ring_first_frame(3, ADDR_SUBBAND, 16'd24);
    u_ring.idle(12);
    u_ring.read_all();
    if (node_registers.subband != 16'd24 || node_registers.pre != 16'd0)
      fail("model of the first frames after a ring reset");

    // in test mode a frame on the first edge after release is served
    scan_test_mode = 1'b1;
    ring_first_frame(1, ADDR_SUBBAND, 16'd24);
    u_ring.idle(4);
    scan_test_mode = 1'b0;
    u_ring.idle(4);
    u_ring.read_all();
    if (node_registers.subband != 16'd24)
      fail("model of the first frame after a ring reset in test mode");

    beams[0] += 1;
    void'(plan_symbol(beams, 2'b11, 9'd0));
    void'(plan_symbol(beams, 2'b11, 9'd0, 1));
    release_headers();
    wait_checked(4);

    // first MUTE frames after release; the served one must not reach the
    // restart header after both resets below
    ring_first_frame(2, ADDR_MUTE, 16'h000f);
    u_ring.idle(4);
    expect_register(ADDR_MUTE, 16'h0000);
    ring_first_frame(3, ADDR_MUTE, 16'h0009);
    u_ring.idle(20);
    expect_register(ADDR_MUTE, 16'h0009);

    // Core and ring reset, the ring released 320 ns after the core. The
    // restart header is sent during the ring reset and nothing follows it, so
    // only the header keeps the loader awake until the configuration arrives.
    // A write made after that must not reach the header.
    hold_layers = 1;
    beams[1] += 1;
    void'(plan_symbol(beams, 2'b11, 9'd0, 1));
    sent               = headers_sent;
    ring_reset_headers = 1;
    hold_after_restart = 1;
    pulse_resets(1, 0, 1, 80.0, 0.0, 400.0);
    if (headers_sent != sent + 1)
      fail("the restart header was not sent during the ring reset");
    #200.0;
    u_ring.write(ADDR_CARRIERS, 16'h0001);
    #300.0;
    ring_reset_headers = 0;
    hold_after_restart = 0;
    hold_class         = 0;
    hold_layers        = 0;
    finish_run(100000.0);
  endtask

  // ==========================================================================
  // Resets at minimum length swept across the clock phases
  // ==========================================================================
  task automatic test_reset_sweep();
    logic [9:0] beams [CHAINS];
    int         started;
    credit_loop      = 2;
    abandon_on_reset = 1;
    initial_reset();
    same_beams(beams, 900);
    for (int s = 0; s < 3; s++)
      void'(plan_symbol(beams, 2'b11, 9'd0));
    wait_output(0, 1000);

    for (int kind = 0; kind < 4; kind++) begin
      for (int step = 0; step < 6; step++) begin
        #(real'($urandom_range(700, 250)));
        while (plan.size() < 3) begin
          beams[step % 4] += 1;
          void'(plan_symbol(beams, 2'b11, 9'd0));
        end
        @(posedge ring_clk);
        #(real'(step) * 1.71 + real'(kind) * 0.37 + 0.011);
        case (kind)
          0: pulse_resets(1, 0, 0);
          1: pulse_resets(0, 1, 0);
          2: pulse_resets(0, 0, 1);
          default: pulse_resets(1, 1, 1);
        endcase
      end
      started = symbols_started;
      while (symbols_started == started)
        @(posedge fh_clk);
      wait_output(output_symbol, 1500);
    end

    plan.delete();
    void'(plan_symbol(beams, 2'b11, 9'd0, 1));
    finish_run(100000.0);
  endtask

  // ==========================================================================
  // Random start state, all resets together at their minimum lengths
  // ==========================================================================
  task automatic test_random_start();
    logic [9:0] beams [CHAINS];
    credit_loop = 2;
    #0.05;
    pulse_resets(1, 1, 1);
    u_ring.idle(4);
    u_ring.write(ADDR_POST, 16'd100);
    random_beams(beams);
    void'(plan_symbol(beams, 2'b11, 9'd0));
    void'(plan_symbol(beams, 2'b11, 9'd0));
    wait_checked(1);
    wait_output(1, 1500);
    plan.delete();
    random_beams(beams);
    void'(plan_symbol(beams, 2'b11, 9'd0));
    void'(plan_symbol(beams, 2'b11, 9'd0, 1));
    pulse_resets(1, 1, 1);
    finish_run(100000.0);
  endtask

  // ==========================================================================
  // Immediate chain mute in mid-symbol
  // ==========================================================================
  // MUTE written with bits 3:0 kept and bits 15:8 set, so that only the
  // immediate bits change, then read back while the symbol runs
  task automatic immediate_write(logic [3:0] chains, bit read_back = 0);
    logic [15:0] value;
    value = {8'($urandom), chains, node_registers.mute[3:0]};
    u_ring.write(ADDR_MUTE, value);
    if (read_back)
      expect_register(ADDR_MUTE, {8'h00, value[7:0]});
  endtask

  // The same write queued right behind another frame, so that it meets the
  // transfer of that frame
  task automatic immediate_write_busy(logic [3:0] chains);
    int tag;
    u_ring.queue_frame({2'b11, NODE_ID}, ADDR_CARRIERS, node_registers.carriers, tag);
    immediate_write(chains);
  endtask

  task automatic immediate_writes(logic [3:0] values [], int busy_every);
    foreach (values[i]) begin
      #(real'($urandom_range(450, 150)) + real'($urandom_range(999)) / 1000.0);
      if (busy_every > 0 && i % busy_every == busy_every - 1)
        immediate_write_busy(values[i]);
      else
        immediate_write(values[i], i % 4 == 1);
    end
  endtask

  // The bench allows twelve runs, so the late scenario runs first here and
  // keeps its own checks.
  task automatic test_immediate();
    logic [9:0] beams [CHAINS];
    logic [3:0] first_values []  = '{4'b0001, 4'b0011, 4'b0010, 4'b0110, 4'b0110, 4'b0100,
                                     4'b1100, 4'b1111, 4'b0111, 4'b0101, 4'b1101, 4'b1000,
                                     4'b1010, 4'b0000, 4'b0001, 4'b0000};
    logic [3:0] second_values [] = '{4'b0010, 4'b1011, 4'b1001, 4'b0001, 4'b0000, 4'b1110,
                                     4'b0100, 4'b0101, 4'b0000};
    logic [3:0] third_values []  = '{4'b0110, 4'b0010, 4'b0000, 4'b1100, 4'b0100};
    int         restart;

    late_symbols();
    wait_checked(4, 80000.0);

    // chain 3 muted by its symbol bit as well, windows at every boundary
    u_ring.write(ADDR_PRE, 16'd40);
    u_ring.write(ADDR_POST, 16'd60);
    u_ring.write(ADDR_MUTE, 16'h0008);
    expect_register(ADDR_ID, 16'h5303);
    same_beams(beams, 20);
    void'(plan_symbol(beams, 2'b11, 9'd0));
    beams[0] += 1;
    beams[1] += 1;
    void'(plan_symbol(beams, 2'b10, 9'd12));
    beams[2] += 1;
    void'(plan_symbol(beams, 2'b11, 9'd0));
    wait_output(symbols_checked, 100);
    immediate_writes(first_values, 5);

    // a ring reset with chains 1 and 2 muted at once
    immediate_write(4'b0110, 1);
    #(real'($urandom_range(300, 100)));
    pulse_resets(0, 0, 1);
    u_ring.idle(4);
    expect_register(ADDR_MUTE, 16'h0000);
    u_ring.write(ADDR_PRE, 16'd40);
    u_ring.write(ADDR_POST, 16'd60);
    immediate_writes(second_values, 4);

    // a core reset with chains 0 and 3 muted at once, which the restart
    // symbol must keep
    immediate_write(4'b1001, 1);
    restart = next_sequence;
    plan.delete();
    beams[3] += 1;
    void'(plan_symbol(beams, 2'b11, 9'd0));
    void'(plan_symbol(beams, 2'b11, 9'd0, 1));
    pulse_resets(1, 0, 0);
    wait_output(restart, 300);
    immediate_writes(third_values, 0);

    wait_checked(symbols_checked + 1, 60000.0);
    note($sformatf("immediate mute inside its window: %0d pairs kept the old value, %0d took the new one",
                   immediate.kept_inside, immediate.taken_inside));
    if (immediate.kept_inside == 0 || immediate.taken_inside == 0)
      fail("the writes did not give both outcomes inside an immediate mute window");
    finish_run(100000.0);
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "lead":         test_lead();
      "credit_loop":  test_credit_loop();
      "config":       test_config();
      "beams":        test_beams();
      "bursts":       test_bursts();
      "late":         test_late();
      "core_reset":   test_core_reset();
      "fh_reset":     test_fh_reset();
      "ring_reset":   test_ring_reset();
      "reset_sweep":  test_reset_sweep();
      "random_start": test_random_start();
      "immediate":    test_immediate();
      default: begin
        $display("BENCH FAIL unknown test %s", name);
        $finish;
      end
    endcase
  endtask
