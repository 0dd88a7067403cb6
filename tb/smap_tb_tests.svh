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
    if (rate < 710.0)
      fail($sformatf("sustained rate %0.2f million subcarriers per second, at least 710 needed", rate));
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
    if (rate < 700.0)
      fail($sformatf("rate %0.2f with the credit loop at 16 cycles", rate));
    finish_run();
  endtask

  // ==========================================================================
  // Carrier enables and subband sizes changed between symbols
  // ==========================================================================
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
  task automatic test_late();
    logic [9:0] beams [CHAINS];
    credit_loop        = 2;
    precoder_lookahead = 0;
    initial_reset();
    same_beams(beams, 500);
    void'(plan_symbol(beams, 2'b11, 9'd0));
    void'(plan_symbol(beams, 2'b11, 9'd32));
    void'(plan_symbol(beams, 2'b11, 9'd6));
    void'(plan_symbol(beams, 2'b11, 9'd11, 1));
    finish_run(100000.0);
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================
  task automatic test_core_reset();
    logic [9:0] beams [CHAINS];
    int         sent;
    credit_loop = 2;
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
    plan.delete();
    void'(plan_symbol(beams, 2'b11, 9'd0));
    void'(plan_symbol(beams, 2'b11, 9'd0));
    pulse_resets(1, 0, 0);
    wait_checked(2);

    // defaults again, then the restart header in the first cycle after release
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
    note($sformatf("restart header sent, tail streams at resource blocks %p", stream_rb));
    hold_layers = 0;
    finish_run(100000.0);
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

  task automatic test_ring_reset();
    logic [9:0]  beams [CHAINS];
    logic [15:0] value;
    int          tag;
    credit_loop = 2;
    initial_reset();
    u_ring.idle(4);

    // frames for other nodes, read-only and unused addresses, field masks
    u_ring.write(ADDR_PRE, 16'h1234, 6'd2);
    u_ring.read(ADDR_ID, value, 6'd5);
    u_ring.write(ADDR_ID, 16'h0000);
    u_ring.write(8'h05, 16'hffff);
    u_ring.write(8'h85, 16'hffff);
    u_ring.write(ADDR_SUBBAND, 16'hffff);
    u_ring.write(ADDR_PRE, 16'hffff);
    u_ring.write(ADDR_POST, 16'hffff);
    u_ring.read_all();
    u_ring.write(ADDR_CARRIERS, 16'h0001);
    u_ring.write(ADDR_SUBBAND, 16'd12);
    u_ring.write(ADDR_PRE, 16'd20);
    u_ring.write(ADDR_POST, 16'd30);
    u_ring.read_all();

    same_beams(beams, 200);
    hold_headers = 1;
    void'(plan_symbol(beams, 2'b11, 9'd0));
    release_headers();
    wait_headers_sent(1);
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

    // first frames after release: dropped on edges 1 and 2, served from edge 3
    ring_first_frame(1, ADDR_CARRIERS, 16'h0002);
    ring_first_frame(2, ADDR_PRE, 16'h0005);
    ring_first_frame(3, ADDR_SUBBAND, 16'd24);
    u_ring.idle(12);
    u_ring.read_all();
    if (node_registers.subband != 16'd24 || node_registers.pre != 16'd0)
      fail("model of the first frames after a ring reset");

    beams[0] += 1;
    void'(plan_symbol(beams, 2'b11, 9'd0));
    void'(plan_symbol(beams, 2'b11, 9'd0, 1));
    release_headers();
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
      default: begin
        $display("BENCH FAIL unknown test %s", name);
        $finish;
      end
    endcase
  endtask
