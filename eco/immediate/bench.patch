# ============================================================================
# bench.patch
# Release 2.2: testbench and model of the immediate chain mute
# ============================================================================
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -84,7 +84,7 @@
       "+test=config +seed=4",
       "+test=beams +seed=5",
       "+test=bursts +seed=6",
-      "+test=late +seed=7",
+      "+test=immediate +seed=7",
       "+test=core_reset +seed=8 +restart_field=0",
       "+test=fh_reset +seed=9",
       "+test=ring_reset +seed=10",
diff -ruN a/model/smap_model_pkg.sv b/model/smap_model_pkg.sv
--- a/model/smap_model_pkg.sv
+++ b/model/smap_model_pkg.sv
@@ -107,7 +107,7 @@
   localparam logic [7:0]  ADDR_PRE      = 8'h03;
   localparam logic [7:0]  ADDR_POST     = 8'h04;
   localparam logic [7:0]  ADDR_MUTE     = 8'h05;
-  localparam logic [15:0] ID_VALUE      = 16'h5302;
+  localparam logic [15:0] ID_VALUE      = 16'h5303;
 
   class ring_registers;
     logic [15:0] carriers;
@@ -146,7 +146,7 @@
         ADDR_SUBBAND:  subband  = {7'd0, data[8:0]};
         ADDR_PRE:      pre      = {8'd0, data[7:0]};
         ADDR_POST:     post     = {6'd0, data[9:0]};
-        ADDR_MUTE:     mute     = {12'd0, data[3:0]};
+        ADDR_MUTE:     mute     = {8'd0, data[7:0]};
         default:       ;
       endcase
     endfunction
@@ -382,6 +382,180 @@
     endfunction
   endclass
 
+  // ==========================================================================
+  // Immediate chain mute
+  // ==========================================================================
+  // The core copy of MUTE bits 7:4 is loaded at an edge that the ports fix
+  // only within bounds. Each change of a chain therefore carries two pair
+  // times: pairs up to old_until keep the old value, pairs from new_from on
+  // carry the new one, and the chain changes once in between.
+  localparam realtime NEVER = 1.0e15;
+
+  class immediate_chain;
+    bit      value;
+    bit      change_value [$];
+    realtime old_until    [$];
+    realtime new_from     [$];
+
+    function new();
+      value = 0;
+    endfunction
+
+    function bit last_value();
+      return change_value.size() > 0 ? change_value[change_value.size() - 1] : value;
+    endfunction
+
+    function void add(bit next, realtime old_limit, realtime new_limit);
+      if (next == last_value())
+        return;
+      change_value.push_back(next);
+      old_until.push_back(old_limit);
+      new_from.push_back(new_limit);
+    endfunction
+
+    function void drop_first();
+      value = change_value.pop_front();
+      void'(old_until.pop_front());
+      void'(new_from.pop_front());
+    endfunction
+
+    // All changes, from a point that every later word follows
+    function void settle();
+      while (change_value.size() > 0)
+        drop_first();
+    endfunction
+
+    // Changes that every pair from time t on must show
+    function void retire(realtime t);
+      while (change_value.size() > 0 && t >= new_from[0])
+        drop_first();
+    endfunction
+
+    // A pair at time t may show the first q changes
+    function bit allowed(int q, realtime t);
+      for (int j = 0; j < change_value.size(); j++)
+        if (j < q ? t <= old_until[j] : t >= new_from[j])
+          return 0;
+      return 1;
+    endfunction
+
+    function bit value_at(int q);
+      return q == 0 ? value : change_value[q - 1];
+    endfunction
+
+    // Bit 0: the pair may be unmuted, bit 1: it may be muted
+    function logic [1:0] choices(realtime t);
+      logic [1:0] result;
+      result = '0;
+      for (int q = 0; q <= change_value.size(); q++)
+        if (allowed(q, t))
+          result |= value_at(q) ? 2'b10 : 2'b01;
+      return result;
+    endfunction
+
+    // The pair at time t showed one value. The earliest place that fits is
+    // taken, so that no later change is ruled out. Returns 1 when the pair
+    // lies inside a window and kept the old value there, 2 when it took the
+    // new one there, else 0.
+    function int take(realtime t, bit shown);
+      int q;
+      int result;
+      q = -1;
+      for (int p = 0; p <= change_value.size() && q < 0; p++)
+        if (allowed(p, t) && value_at(p) == shown)
+          q = p;
+      if (q < 0)
+        return 0;
+      result = 0;
+      for (int j = 0; j < change_value.size(); j++)
+        if (t > old_until[j] && t < new_from[j])
+          result = j < q ? 2 : 1;
+      repeat (q)
+        drop_first();
+      return result;
+    endfunction
+
+    // Bounds of a ring reset's clear, once the release is known
+    function void place_pending(realtime old_limit, realtime new_limit);
+      for (int j = 0; j < change_value.size(); j++)
+        if (old_until[j] == NEVER) begin
+          old_until[j] = old_limit;
+          new_from[j]  = new_limit;
+        end
+    endfunction
+  endclass
+
+  class immediate_mute;
+    immediate_chain chain [CHAINS];
+    real            core_period;
+    real            ring_period;
+    realtime        busy_until;
+    int             kept_inside;
+    int             taken_inside;
+
+    function new();
+      for (int c = 0; c < CHAINS; c++)
+        chain[c] = new();
+      core_period  = 0.626;
+      ring_period  = 10.0;
+      busy_until   = NEVER;
+      kept_inside  = 0;
+      taken_inside = 0;
+    endfunction
+
+    // Byte 3 of a write frame for the node, sampled at ring_clk edge e.
+    // A word keeps the old value while its mask stage begins no later than
+    // e + Tr + 2 Tc, and takes the new one from the latest copy edge on. A
+    // pair starts 4 to 6 cycles after its mask stage and is seen one cycle
+    // later, which gives the pair times below.
+    function void written(realtime e, logic [3:0] old_bits, logic [3:0] new_bits);
+      realtime latest;
+      if (e <= busy_until)
+        latest = e + 8.0 * ring_period + 4.0 * core_period;
+      else
+        latest = e + ring_period + 4.0 * core_period;
+      for (int c = 0; c < CHAINS; c++)
+        if (new_bits[c] != old_bits[c])
+          chain[c].add(new_bits[c], e + ring_period + 7.0 * core_period, latest + 7.0 * core_period);
+
+      // A transfer takes about seven ring_clk cycles and a write made during
+      // one waits for the next. Both are given room beyond that.
+      if (e <= busy_until)
+        busy_until = e + 18.0 * ring_period;
+      else
+        busy_until = e + 10.0 * ring_period;
+    endfunction
+
+    function void ring_reset();
+      for (int c = 0; c < CHAINS; c++)
+        chain[c].add(0, NEVER, NEVER);
+      busy_until = NEVER;
+    endfunction
+
+    // A core reset drops every word in flight, and the restart header waits
+    // for a transfer after release, so later words carry the register value.
+    function void core_reset();
+      for (int c = 0; c < CHAINS; c++)
+        chain[c].settle();
+      busy_until = NEVER;
+    endfunction
+
+    // Both resets high at time t. The copy takes the transfer after release
+    // within 16 ring_clk cycles.
+    function void released(realtime t);
+      for (int c = 0; c < CHAINS; c++)
+        chain[c].place_pending(t + 5.0 * core_period, t + 16.0 * ring_period + 7.0 * core_period);
+      busy_until = t + 26.0 * ring_period;
+    endfunction
+
+    function void count(int kind);
+      if (kind == 1)
+        kept_inside++;
+      else if (kind == 2)
+        taken_inside++;
+    endfunction
+  endclass
+
   // ==========================================================================
   // Beam tracker
   // ==========================================================================
diff -ruN a/tb/smap_egress_checker.sv b/tb/smap_egress_checker.sv
--- a/tb/smap_egress_checker.sv
+++ b/tb/smap_egress_checker.sv
@@ -9,6 +9,7 @@
   input  logic         core_clk,
   input  logic         core_rst_n,
   input  logic         fh_rst_n,
+  input  logic         ring_rst_n,
   input  logic [127:0] egress_data,
   input  logic [3:0]   egress_valid,
   input  logic [3:0]   egress_symbol_start,
@@ -35,6 +36,10 @@
   bit           flush_core;
   bit           flushed;
   int           reset_edges;
+  realtime      edge_time;
+  realtime      edge_before;
+  realtime      pair_time;
+  logic [1:0]   pair_choices [CHAINS];
 
   initial begin
     tracker         = new();
@@ -48,6 +53,9 @@
     flush_core      = 0;
     flushed         = 0;
     reset_edges     = 0;
+    edge_time       = 0;
+    edge_before     = 0;
+    pair_time       = 0;
     for (int c = 0; c < CHAINS; c++) begin
       strobes[c]      = new();
       command_last[c] = '0;
@@ -81,6 +89,21 @@
   endfunction
 
   // ==========================================================================
+  // Immediate mute across resets
+  // ==========================================================================
+  always @(core_rst_n)
+    if (immediate != null)
+      immediate.core_reset();
+
+  always @(negedge ring_rst_n)
+    if (immediate != null)
+      immediate.ring_reset();
+
+  always @(posedge core_rst_n or posedge ring_rst_n)
+    if (immediate != null && core_rst_n && ring_rst_n)
+      immediate.released($realtime);
+
+  // ==========================================================================
   // Switch windows and strobes
   // ==========================================================================
   function automatic void match_strobes(symbol_record symbol, longint window_start);
@@ -158,7 +181,8 @@
       logic [31:0] word;
       word = (!current.enable[k] || masked(c, subcarrier)) ? '0 : current.output_word(k, c, subcarrier);
       for (int j = 0; j < 2; j++)
-        if (egress_data[32 * c +: 32] !== (choice[j][c] ? 32'd0 : word))
+        if (!(pair_choices[c][0] && egress_data[32 * c +: 32] === (choice[j][c] ? 32'd0 : word)) &&
+            !(pair_choices[c][1] && egress_data[32 * c +: 32] === 32'd0))
           fits[j] = 0;
     end
     if (fits[0] != fits[1]) begin
@@ -181,16 +205,36 @@
     for (int c = 0; c < CHAINS && settled; c++) begin
       logic [31:0] want;
       logic [31:0] got;
+      logic [1:0]  fits;
       got = egress_data[32 * c +: 32];
       if (!current.enable[k] || masked(c, subcarrier) || current.muted(c))
         want = '0;
       else
         want = current.output_word(k, c, subcarrier);
-      if (got !== want) begin
-        fail($sformatf("symbol %0d subcarrier %0d carrier %0d chain %0d: egress_data %08h, expected %08h%s%s",
+      fits = pair_choices[c] & {got === 32'd0, got === want};
+      if (fits == 2'b01 || fits == 2'b10) begin
+        if (pair_choices[c] == 2'b11) begin
+          immediate.count(immediate.chain[c].take(pair_time, fits[1]));
+          if (verbose)
+            note($sformatf("chain %0d immediate mute %0b from symbol %0d subcarrier %0d",
+                           c, fits[1], current.serial, subcarrier));
+        end
+        pair_choices[c] = fits;
+      end
+      if (fits == 2'b00) begin
+        string immediate_text;
+        immediate_text = "";
+        if (pair_choices[c] == 2'b11)
+          immediate_text = " or 0 (immediate mute changing)";
+        else if (pair_choices[c] == 2'b10) begin
+          immediate_text = " (immediate mute)";
+          want = '0;
+        end
+        fail($sformatf("symbol %0d subcarrier %0d carrier %0d chain %0d: egress_data %08h, expected %08h%s%s%s",
                        current.serial, subcarrier, k, c, got, want,
                        masked(c, subcarrier) ? " (switch window)" : "",
-                       current.muted(c) ? " (muted)" : ""));
+                       current.muted(c) ? " (muted)" : "",
+                       immediate_text));
         if (c == 0 && k == 0)
           foreach (expected[i])
             if (expected[i] != current && expected[i].output_word(k, c, subcarrier) === got)
@@ -226,11 +270,18 @@
     return 1;
   endfunction
 
-  function automatic void start_pair(longint start);
+  function automatic void start_pair(longint start, realtime start_time);
     if (last_pair_start >= 0 && start - last_pair_start < 4)
       fail($sformatf("pair of subcarrier %0d starts %0d cycles after the previous pair",
                      subcarrier, start - last_pair_start));
     last_pair_start = start;
+    pair_time       = start_time;
+
+    // immediate mute choices, shared by both carriers of the pair
+    for (int c = 0; c < CHAINS; c++) begin
+      immediate.chain[c].retire(pair_time);
+      pair_choices[c] = immediate.chain[c].choices(pair_time);
+    end
     if (subcarrier == 0) begin
       current.started = 1;
       symbols_started++;
@@ -275,7 +326,7 @@
     end
 
     if (current.enable[0]) begin
-      start_pair(core_cycle);
+      start_pair(core_cycle, edge_time);
       if (egress_symbol_start !== {4{subcarrier == 0}})
         fail($sformatf("symbol %0d subcarrier %0d: egress_symbol_start %04b", current.serial,
                        subcarrier, egress_symbol_start));
@@ -284,13 +335,13 @@
     end else if (egress_symbol_start != 4'b0000) begin
       if (subcarrier != 0)
         fail($sformatf("egress_symbol_start at subcarrier %0d of symbol %0d", subcarrier, current.serial));
-      start_pair(core_cycle);
+      start_pair(core_cycle, edge_time);
       check_carrier(0);
       second_pending = 1;
     end else begin
       if (subcarrier == 0)
         fail($sformatf("symbol %0d starts without egress_symbol_start", current.serial));
-      start_pair(core_cycle - 1);
+      start_pair(core_cycle - 1, edge_before);
       check_carrier(1);
       advance();
     end
@@ -332,6 +383,8 @@
 
   always @(posedge core_clk) begin
     core_cycle++;
+    edge_before = edge_time;
+    edge_time   = $realtime;
 
     if (core_rst_n && fh_rst_n) begin
       reset_edges = 0;
diff -ruN a/tb/smap_mute_reset_tb.sv b/tb/smap_mute_reset_tb.sv
--- a/tb/smap_mute_reset_tb.sv
+++ b/tb/smap_mute_reset_tb.sv
@@ -90,6 +90,7 @@
     .core_clk            (core_clk),
     .core_rst_n          (core_rst_n),
     .fh_rst_n            (fh_rst_n),
+    .ring_rst_n          (ring_rst_n),
     .egress_data         (egress_data),
     .egress_valid        (egress_valid),
     .egress_symbol_start (egress_symbol_start),
@@ -365,6 +366,9 @@
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     test_name = {"mute_", kind_name};
+    immediate = new();
+    immediate.core_period = CORE_PERIOD_NS;
+    immediate.ring_period = RING_PERIOD_NS;
 
     // The model checker reports every wrong sample, thousands for one wrongly
     // muted chain, so the limit is raised to let every step report.
diff -ruN a/tb/smap_ring_master.sv b/tb/smap_ring_master.sv
--- a/tb/smap_ring_master.sv
+++ b/tb/smap_ring_master.sv
@@ -103,6 +103,7 @@
           node_registers.write(frame_address, {frame_high, in_byte.value});
           if (frame_address == ADDR_MUTE)
             mute_written(mute_old[3:0], node_registers.mute[3:0]);
+          immediate.written($realtime, mute_old[7:4], node_registers.mute[7:4]);
           if (settle_until < $realtime + 180.0)
             settle_until = $realtime + 180.0;
         end
diff -ruN a/tb/smap_tb.sv b/tb/smap_tb.sv
--- a/tb/smap_tb.sv
+++ b/tb/smap_tb.sv
@@ -127,6 +127,7 @@
     .core_clk            (core_clk),
     .core_rst_n          (core_rst_n),
     .fh_rst_n            (fh_rst_n),
+    .ring_rst_n          (ring_rst_n),
     .egress_data         (egress_data),
     .egress_valid        (egress_valid),
     .egress_symbol_start (egress_symbol_start),
@@ -371,6 +372,9 @@
     verbose = $test$plusargs("verbose");
     void'($value$plusargs("restart_edge=%d", restart_edge));
     void'($urandom(seed));
+    immediate = new();
+    immediate.core_period = core_period_ns;
+    immediate.ring_period = RING_PERIOD_NS;
     $display("RUN test %s seed %0d core period %0.5f ns", test_name, seed, core_period_ns);
     run_test(test_name);
   end
diff -ruN a/tb/smap_tb_pkg.sv b/tb/smap_tb_pkg.sv
--- a/tb/smap_tb_pkg.sv
+++ b/tb/smap_tb_pkg.sv
@@ -174,6 +174,9 @@
   realtime        mute_written_at    = -1.0e9;
   logic [3:0]     mute_before        = '0;
 
+  // immediate mute state, made by the top module
+  immediate_mute  immediate;
+
   // ==========================================================================
   // Errors
   // ==========================================================================
diff -ruN a/tb/smap_tb_tests.svh b/tb/smap_tb_tests.svh
--- a/tb/smap_tb_tests.svh
+++ b/tb/smap_tb_tests.svh
@@ -204,7 +204,7 @@
   // ==========================================================================
   // Precoders at their latest place
   // ==========================================================================
-  task automatic test_late();
+  task automatic late_symbols();
     logic [9:0] beams [CHAINS];
     credit_loop        = 2;
     precoder_lookahead = 0;
@@ -214,6 +214,10 @@
     void'(plan_symbol(beams, 2'b11, 9'd32));
     void'(plan_symbol(beams, 2'b11, 9'd6));
     void'(plan_symbol(beams, 2'b11, 9'd11, 1));
+  endtask
+
+  task automatic test_late();
+    late_symbols();
     finish_run(100000.0);
   endtask
 
@@ -567,12 +571,12 @@
     u_ring.write(ADDR_PRE, 16'hffff);
     u_ring.write(ADDR_POST, 16'hffff);
     u_ring.read_all();
-    expect_register(ADDR_ID, 16'h5302);
-    expect_register(ADDR_MUTE, 16'h000f);
+    expect_register(ADDR_ID, 16'h5303);
+    expect_register(ADDR_MUTE, 16'h00ff);
     u_ring.write(ADDR_MUTE, 16'ha5a5);
-    expect_register(ADDR_MUTE, 16'h0005);
+    expect_register(ADDR_MUTE, 16'h00a5);
     u_ring.write(ADDR_MUTE, 16'h5a5a);
-    expect_register(ADDR_MUTE, 16'h000a);
+    expect_register(ADDR_MUTE, 16'h005a);
     u_ring.write(ADDR_CARRIERS, 16'h0001);
     u_ring.write(ADDR_SUBBAND, 16'd12);
     u_ring.write(ADDR_PRE, 16'd20);
@@ -730,6 +734,97 @@
   endtask
 
   // ==========================================================================
+  // Immediate chain mute in mid-symbol
+  // ==========================================================================
+  // MUTE written with bits 3:0 kept and bits 15:8 set, so that only the
+  // immediate bits change, then read back while the symbol runs
+  task automatic immediate_write(logic [3:0] chains, bit read_back = 0);
+    logic [15:0] value;
+    value = {8'($urandom), chains, node_registers.mute[3:0]};
+    u_ring.write(ADDR_MUTE, value);
+    if (read_back)
+      expect_register(ADDR_MUTE, {8'h00, value[7:0]});
+  endtask
+
+  // The same write queued right behind another frame, so that it meets the
+  // transfer of that frame
+  task automatic immediate_write_busy(logic [3:0] chains);
+    int tag;
+    u_ring.queue_frame({2'b11, NODE_ID}, ADDR_CARRIERS, node_registers.carriers, tag);
+    immediate_write(chains);
+  endtask
+
+  task automatic immediate_writes(logic [3:0] values [], int busy_every);
+    foreach (values[i]) begin
+      #(real'($urandom_range(450, 150)) + real'($urandom_range(999)) / 1000.0);
+      if (busy_every > 0 && i % busy_every == busy_every - 1)
+        immediate_write_busy(values[i]);
+      else
+        immediate_write(values[i], i % 4 == 1);
+    end
+  endtask
+
+  // The bench allows twelve runs, so the late scenario runs first here and
+  // keeps its own checks.
+  task automatic test_immediate();
+    logic [9:0] beams [CHAINS];
+    logic [3:0] first_values []  = '{4'b0001, 4'b0011, 4'b0010, 4'b0110, 4'b0110, 4'b0100,
+                                     4'b1100, 4'b1111, 4'b0111, 4'b0101, 4'b1101, 4'b1000,
+                                     4'b1010, 4'b0000, 4'b0001, 4'b0000};
+    logic [3:0] second_values [] = '{4'b0010, 4'b1011, 4'b1001, 4'b0001, 4'b0000, 4'b1110,
+                                     4'b0100, 4'b0101, 4'b0000};
+    logic [3:0] third_values []  = '{4'b0110, 4'b0010, 4'b0000, 4'b1100, 4'b0100};
+    int         restart;
+
+    late_symbols();
+    wait_checked(4, 80000.0);
+
+    // chain 3 muted by its symbol bit as well, windows at every boundary
+    u_ring.write(ADDR_PRE, 16'd40);
+    u_ring.write(ADDR_POST, 16'd60);
+    u_ring.write(ADDR_MUTE, 16'h0008);
+    expect_register(ADDR_ID, 16'h5303);
+    same_beams(beams, 20);
+    void'(plan_symbol(beams, 2'b11, 9'd0));
+    beams[0] += 1;
+    beams[1] += 1;
+    void'(plan_symbol(beams, 2'b10, 9'd12));
+    beams[2] += 1;
+    void'(plan_symbol(beams, 2'b11, 9'd0));
+    wait_output(symbols_checked, 100);
+    immediate_writes(first_values, 5);
+
+    // a ring reset with chains 1 and 2 muted at once
+    immediate_write(4'b0110, 1);
+    #(real'($urandom_range(300, 100)));
+    pulse_resets(0, 0, 1);
+    u_ring.idle(4);
+    expect_register(ADDR_MUTE, 16'h0000);
+    u_ring.write(ADDR_PRE, 16'd40);
+    u_ring.write(ADDR_POST, 16'd60);
+    immediate_writes(second_values, 4);
+
+    // a core reset with chains 0 and 3 muted at once, which the restart
+    // symbol must keep
+    immediate_write(4'b1001, 1);
+    restart = next_sequence;
+    plan.delete();
+    beams[3] += 1;
+    void'(plan_symbol(beams, 2'b11, 9'd0));
+    void'(plan_symbol(beams, 2'b11, 9'd0, 1));
+    pulse_resets(1, 0, 0);
+    wait_output(restart, 300);
+    immediate_writes(third_values, 0);
+
+    wait_checked(symbols_checked + 1, 60000.0);
+    note($sformatf("immediate mute inside its window: %0d pairs kept the old value, %0d took the new one",
+                   immediate.kept_inside, immediate.taken_inside));
+    if (immediate.kept_inside == 0 || immediate.taken_inside == 0)
+      fail("the writes did not give both outcomes inside an immediate mute window");
+    finish_run(100000.0);
+  endtask
+
+  // ==========================================================================
   // Dispatch
   // ==========================================================================
   task automatic run_test(string name);
@@ -746,6 +841,7 @@
       "ring_reset":   test_ring_reset();
       "reset_sweep":  test_reset_sweep();
       "random_start": test_random_start();
+      "immediate":    test_immediate();
       default: begin
         $display("BENCH FAIL unknown test %s", name);
         $finish;
