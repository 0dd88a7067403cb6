# ============================================================================
# bench.patch
# MUTE and ID 0x5302 in the reference model and the testbench
# ============================================================================
diff --git a/model/smap_model_pkg.sv b/model/smap_model_pkg.sv
index 9560bcb..9259d5c 100644
--- a/model/smap_model_pkg.sv
+++ b/model/smap_model_pkg.sv
@@ -106,13 +106,15 @@ package smap_model_pkg;
   localparam logic [7:0]  ADDR_SUBBAND  = 8'h02;
   localparam logic [7:0]  ADDR_PRE      = 8'h03;
   localparam logic [7:0]  ADDR_POST     = 8'h04;
-  localparam logic [15:0] ID_VALUE      = 16'h5301;
+  localparam logic [7:0]  ADDR_MUTE     = 8'h05;
+  localparam logic [15:0] ID_VALUE      = 16'h5302;
 
   class ring_registers;
     logic [15:0] carriers;
     logic [15:0] subband;
     logic [15:0] pre;
     logic [15:0] post;
+    logic [15:0] mute;
 
     function new();
       reset();
@@ -123,6 +125,7 @@ package smap_model_pkg;
       subband  = 16'h0006;
       pre      = 16'h0000;
       post     = 16'h0000;
+      mute     = 16'h0000;
     endfunction
 
     function logic [15:0] read(logic [7:0] address);
@@ -132,6 +135,7 @@ package smap_model_pkg;
         ADDR_SUBBAND:  return subband;
         ADDR_PRE:      return pre;
         ADDR_POST:     return post;
+        ADDR_MUTE:     return mute;
         default:       return 16'h0000;
       endcase
     endfunction
@@ -142,6 +146,7 @@ package smap_model_pkg;
         ADDR_SUBBAND:  subband  = {7'd0, data[8:0]};
         ADDR_PRE:      pre      = {8'd0, data[7:0]};
         ADDR_POST:     post     = {6'd0, data[9:0]};
+        ADDR_MUTE:     mute     = {12'd0, data[3:0]};
         default:       ;
       endcase
     endfunction
@@ -151,6 +156,7 @@ package smap_model_pkg;
       subband  = other.subband;
       pre      = other.pre;
       post     = other.post;
+      mute     = other.mute;
     endfunction
   endclass
 
@@ -175,6 +181,12 @@ package smap_model_pkg;
     int          subbands;
     int          pre;
     int          post;
+    logic [3:0]  mute;
+
+    // A header taken close to a MUTE write may hold either value, and the
+    // checker keeps both until the samples tell them apart.
+    bit          mute_open;
+    logic [3:0]  mute_other;
 
     // burst context
     start_kind_t start_kind;
@@ -209,6 +221,9 @@ package smap_model_pkg;
       started      = 0;
       finished     = 0;
       switch_known = 0;
+      mute         = '0;
+      mute_open    = 0;
+      mute_other   = '0;
     endfunction
 
     function void set_fields(logic [9:0] beams [CHAINS], logic [1:0] enables, logic [8:0] subband_size);
@@ -225,6 +240,26 @@ package smap_model_pkg;
       subbands = subband_count(size);
       pre      = int'(registers.pre[7:0]);
       post     = int'(registers.post[9:0]);
+      mute     = registers.mute[3:0];
+      mute_open = 0;
+    endfunction
+
+    // Either MUTE value is allowed until the samples decide
+    function void allow_mute(logic [3:0] value);
+      if (value == mute)
+        return;
+      mute_open  = 1;
+      mute_other = value;
+    endfunction
+
+    function void take_mute(bit other);
+      if (other)
+        mute = mute_other;
+      mute_open = 0;
+    endfunction
+
+    function bit muted(int c);
+      return mute[c];
     endfunction
 
     // Layer samples, mostly unsaturated, with saturating blocks mixed in
diff --git a/tb/smap_egress_checker.sv b/tb/smap_egress_checker.sv
index e29d276..9e6f948 100644
--- a/tb/smap_egress_checker.sv
+++ b/tb/smap_egress_checker.sv
@@ -146,19 +146,51 @@ module smap_egress_checker (
   // ==========================================================================
   // Samples
   // ==========================================================================
-  function automatic void check_carrier(int k);
+  // A symbol whose header met a MUTE write keeps both values until a sample
+  // fits one of them alone.
+  function automatic void decide_mute(int k);
+    bit fits [2];
+    logic [3:0] choice [2];
+    choice[0] = current.mute;
+    choice[1] = current.mute_other;
+    fits      = '{1, 1};
     for (int c = 0; c < CHAINS; c++) begin
+      logic [31:0] word;
+      word = (!current.enable[k] || masked(c, subcarrier)) ? '0 : current.output_word(k, c, subcarrier);
+      for (int j = 0; j < 2; j++)
+        if (egress_data[32 * c +: 32] !== (choice[j][c] ? 32'd0 : word))
+          fits[j] = 0;
+    end
+    if (fits[0] != fits[1]) begin
+      current.take_mute(fits[1]);
+      if (verbose)
+        note($sformatf("symbol %0d took MUTE %04b at subcarrier %0d", current.serial, current.mute, subcarrier));
+    end else if (!fits[0]) begin
+      fail($sformatf("symbol %0d subcarrier %0d carrier %0d: egress_data %032h fits neither MUTE %04b nor %04b",
+                     current.serial, subcarrier, k, egress_data, choice[0], choice[1]));
+    end
+  endfunction
+
+  function automatic void check_carrier(int k);
+    bit settled;
+    settled = 1;
+    if (current.mute_open) begin
+      decide_mute(k);
+      settled = !current.mute_open;
+    end
+    for (int c = 0; c < CHAINS && settled; c++) begin
       logic [31:0] want;
       logic [31:0] got;
       got = egress_data[32 * c +: 32];
-      if (!current.enable[k] || masked(c, subcarrier))
+      if (!current.enable[k] || masked(c, subcarrier) || current.muted(c))
         want = '0;
       else
         want = current.output_word(k, c, subcarrier);
       if (got !== want) begin
-        fail($sformatf("symbol %0d subcarrier %0d carrier %0d chain %0d: egress_data %08h, expected %08h%s",
+        fail($sformatf("symbol %0d subcarrier %0d carrier %0d chain %0d: egress_data %08h, expected %08h%s%s",
                        current.serial, subcarrier, k, c, got, want,
-                       masked(c, subcarrier) ? " (switch window)" : ""));
+                       masked(c, subcarrier) ? " (switch window)" : "",
+                       current.muted(c) ? " (muted)" : ""));
         if (c == 0 && k == 0)
           foreach (expected[i])
             if (expected[i] != current && expected[i].output_word(k, c, subcarrier) === got)
@@ -171,6 +203,8 @@ module smap_egress_checker (
   endfunction
 
   function automatic void finish_symbol();
+    if (current.mute_open)
+      note($sformatf("symbol %0d fits both MUTE %04b and %04b", current.serial, current.mute, current.mute_other));
     current.finished = 1;
     symbols_checked++;
     last_pair_cycle = core_cycle;
@@ -200,6 +234,7 @@ module smap_egress_checker (
     if (subcarrier == 0) begin
       current.started = 1;
       symbols_started++;
+      symbol_start_time = $realtime;
       if (first_pair_cycle < 0) begin
         first_pair_cycle = start;
         first_pair_time  = $realtime;
diff --git a/tb/smap_ring_master.sv b/tb/smap_ring_master.sv
index 5ee9fd6..d481552 100644
--- a/tb/smap_ring_master.sv
+++ b/tb/smap_ring_master.sv
@@ -33,6 +33,7 @@ module smap_ring_master (
   ring_byte_t tx [$];
   ring_byte_t driven;
   ring_want_t want;
+  logic [15:0] mute_old;
   bit         reset_at_launch;
   bit         filler        = 1;
   int         next_tag      = 1;
@@ -98,7 +99,10 @@ module smap_ring_master (
         if (for_node && !frame_command[6])
           result.value = frame_value[7:0];
         if (for_node && frame_command[6]) begin
+          mute_old = node_registers.mute;
           node_registers.write(frame_address, {frame_high, in_byte.value});
+          if (frame_address == ADDR_MUTE)
+            mute_written(mute_old[3:0], node_registers.mute[3:0]);
           if (settle_until < $realtime + 180.0)
             settle_until = $realtime + 180.0;
         end
@@ -115,8 +119,10 @@ module smap_ring_master (
   // ==========================================================================
   bit reset_seen_since_edge = 0;
 
-  always @(negedge ring_rst_n)
+  always @(negedge ring_rst_n) begin
     reset_seen_since_edge = 1;
+    forget_mute_write();
+  end
 
   always @(posedge ring_clk) begin
     // output launched at the previous edge
@@ -199,7 +205,7 @@ module smap_ring_master (
   // Reads every register and compares with the model
   task automatic read_all();
     logic [15:0] value;
-    for (int address = 0; address < 6; address++) begin
+    for (int address = 0; address < 7; address++) begin
       read(8'(address), value);
       if (value !== node_registers.read(8'(address)))
         fail($sformatf("register %02h reads %04h, expected %04h", address, value,
diff --git a/tb/smap_sender.sv b/tb/smap_sender.sv
index d41cead..30a6dab 100644
--- a/tb/smap_sender.sv
+++ b/tb/smap_sender.sv
@@ -36,6 +36,8 @@ module smap_sender (
   int             class_run      = 0;
   bit             burst_open     = 0;
   int             burst_stream   = 0;
+  realtime        last_edge      = 0;
+  realtime        edge_period    = 0;
 
   initial begin
     ingress_valid = 1'b0;
@@ -111,7 +113,7 @@ module smap_sender (
     int base;
     if (plan.size() == 0 || hold_headers || !core_rst_n)
       return 0;
-    if (!ring_reset_headers && (!ring_rst_n || $realtime < settle_until))
+    if (!ring_reset_headers && (!ring_rst_n || ($realtime < settle_until && !window_headers)))
       return 0;
 
     // The beat driven now is sampled on the next edge.
@@ -142,6 +144,9 @@ module smap_sender (
     symbol_record   symbol;
     symbol = plan.pop_front();
     symbol.latch(node_registers);
+    header_sampled_at = $realtime + edge_period;
+    if (mute_window_open(header_sampled_at))
+      symbol.allow_mute(mute_before);
     if (symbol.enable == 2'b00)
       $fatal(1, "symbol %0d has both carriers disabled, which the checker cannot follow", symbol.serial);
     if (restart_pending || burst_break || last_pushed == null) begin
@@ -159,9 +164,10 @@ module smap_sender (
     expected.push_back(symbol);
     headers_sent++;
     if (verbose)
-      note($sformatf("set header of symbol %0d sent%s, enables %02b, subband size %0d, PRE %0d, POST %0d",
+      note($sformatf("set header of symbol %0d sent%s, enables %02b, subband size %0d, PRE %0d, POST %0d, MUTE %04b%s",
                      symbol.serial, symbol.start_kind == START_BREAK ? " (restart or new burst)" : "",
-                     symbol.enable, symbol.size, symbol.pre, symbol.post));
+                     symbol.enable, symbol.size, symbol.pre, symbol.post, symbol.mute,
+                     symbol.mute_open ? $sformatf(" or %04b", symbol.mute_other) : ""));
 
     progress = new(symbol, next_rank);
     next_rank++;
@@ -422,6 +428,8 @@ module smap_sender (
     end else begin
       in_reset = 0;
       cycle++;
+      edge_period = $realtime - last_edge;
+      last_edge   = $realtime;
 
       if (!core_rst_n && !core_low)
         restart_streams();
diff --git a/tb/smap_tb_pkg.sv b/tb/smap_tb_pkg.sv
index 3b2230d..6bdf512 100644
--- a/tb/smap_tb_pkg.sv
+++ b/tb/smap_tb_pkg.sv
@@ -35,6 +35,7 @@ package smap_tb_pkg;
   int             restart_edge       = 8;
 
   bit             abandon_on_reset   = 0;
+  bit             window_headers     = 0;
 
   // ==========================================================================
   // Small FIFO of cycle stamps
@@ -148,6 +149,7 @@ package smap_tb_pkg;
   int             beats_at_loop      = 0;
   int             beats_sent         = 0;
   int             class_run_max   [CLASSES];
+  realtime        header_sampled_at  = 0;
 
   // checker progress
   longint         core_cycle         = 0;
@@ -158,9 +160,20 @@ package smap_tb_pkg;
   realtime        first_pair_time    = 0;
   realtime        last_pair_time     = 0;
   realtime        last_output_time   = 0;
+  realtime        symbol_start_time  = 0;
   int             output_symbol      = -1;
   int             output_subcarrier  = 0;
 
+  // ==========================================================================
+  // MUTE write window
+  // ==========================================================================
+  // A set header taken within 16 ring_clk cycles after byte 3 of a MUTE write
+  // may latch the value from before or after the write.
+  localparam real MUTE_WINDOW_NS = 160.0;
+
+  realtime        mute_written_at    = -1.0e9;
+  logic [3:0]     mute_before        = '0;
+
   // ==========================================================================
   // Errors
   // ==========================================================================
@@ -182,6 +195,36 @@ package smap_tb_pkg;
     $display("NOTE %0.3f ns [%s]: %s", $realtime, test_name, message);
   endfunction
 
+  // ==========================================================================
+  // MUTE writes against set headers
+  // ==========================================================================
+  function automatic bit mute_window_open(realtime sampled);
+    return sampled - mute_written_at <= MUTE_WINDOW_NS;
+  endfunction
+
+  // Byte 3 of a MUTE write. Headers sent but not yet on the east port may
+  // still be taken after it.
+  function automatic void mute_written(logic [3:0] old_value, logic [3:0] new_value);
+    foreach (expected[i])
+      if (!expected[i].dropped && !expected[i].started) begin
+        if (expected[i].mute_open)
+          fail($sformatf("bench: MUTE written again while symbol %0d may hold either of two values",
+                         expected[i].serial));
+        if (expected[i].mute != new_value)
+          note($sformatf("symbol %0d may take MUTE %04b or %04b: its header was sent before byte 3 and it has not left yet",
+                         expected[i].serial, expected[i].mute, new_value));
+        expected[i].allow_mute(new_value);
+      end
+    mute_written_at = $realtime;
+    mute_before     = old_value;
+  endfunction
+
+  // A ring reset ends the window, since the core side then takes the reset
+  // value.
+  function automatic void forget_mute_write();
+    mute_written_at = -1.0e9;
+  endfunction
+
   // ==========================================================================
   // Symbol plans
   // ==========================================================================
diff --git a/tb/smap_tb_tests.svh b/tb/smap_tb_tests.svh
index e2f1fe0..e806ab5 100644
--- a/tb/smap_tb_tests.svh
+++ b/tb/smap_tb_tests.svh
@@ -72,6 +72,17 @@
   // ==========================================================================
   // Carrier enables and subband sizes changed between symbols
   // ==========================================================================
+  // MUTE written while the previous symbol leaves, and the next header held
+  // until the write has settled
+  task automatic mute_symbol(logic [15:0] value, logic [9:0] beams [CHAINS], logic [1:0] enables);
+    int sent;
+    change_register(ADDR_MUTE, value);
+    sent = headers_sent;
+    void'(plan_symbol(beams, enables, 9'd0));
+    release_headers();
+    wait_headers_sent(sent + 1);
+  endtask
+
   task automatic test_config();
     logic [9:0] beams [CHAINS];
     credit_loop        = 3;
@@ -91,6 +102,14 @@
     release_headers();
     wait_headers_sent(5);
 
+    // chain mutes set and cleared between symbols in traffic
+    change_register(ADDR_CARRIERS, 16'h0003);
+    mute_symbol(16'h0001, beams, 2'b11);
+    mute_symbol(16'h0006, beams, 2'b10);
+    mute_symbol(16'h0008, beams, 2'b11);
+    mute_symbol(16'h000f, beams, 2'b11);
+    change_register(ADDR_MUTE, 16'h0000);
+
     change_register(ADDR_CARRIERS, 16'h0001);
     void'(plan_symbol(beams, 2'b11, 9'd17, 1));
     release_headers();
@@ -129,6 +148,15 @@
     release_headers();
     wait_headers_sent(4);
 
+    // chain 0 muted and switching, chain 1 switching, chain 2 muted
+    change_register(ADDR_MUTE, 16'h0005);
+    beams[0] += 1;
+    beams[1] += 1;
+    void'(plan_symbol(beams, 2'b11, 9'd0));
+    release_headers();
+    wait_headers_sent(5);
+
+    change_register(ADDR_MUTE, 16'h0000);
     change_register(ADDR_PRE, 16'd255);
     change_register(ADDR_POST, 16'd1023);
     beams[3] += 5;
@@ -225,6 +253,18 @@
     wait_checked(2);
     finish_after_reset = 0;
 
+    // MUTE resent to the core side for the restart header
+    change_register(ADDR_MUTE, 16'h0006);
+    void'(plan_symbol(beams, 2'b11, 9'd0));
+    release_headers();
+    wait_output(next_sequence - 1, 600);
+    plan.delete();
+    void'(plan_symbol(beams, 2'b11, 9'(restart_field)));
+    pulse_resets(1, 0, 0);
+    u_ring.read_all();
+    wait_output(next_sequence - 1, 100);
+    change_register(ADDR_MUTE, 16'h0000);
+
     // defaults again, then the restart header sampled on the 8th fh_clk edge
     // after release, the earliest edge on which it must be taken
     change_register(ADDR_SUBBAND, 16'd6);
@@ -248,6 +288,178 @@
     finish_run(100000.0);
   endtask
 
+  // ==========================================================================
+  // MUTE write against the set header latch
+  // ==========================================================================
+  // Each probe is the restart header after an fh reset, sampled a chosen time
+  // after byte 3 of a MUTE write. The probe symbol runs until its samples
+  // show which value it latched, and the next fh reset drops it. A restart
+  // header with no write near it then shows the value that the core side
+  // kept, so a write lost against the latch is caught. These restart headers
+  // meet an idle core, and their output must start and run exactly as that of
+  // the first one, which is unmuted, within two core_clk cycles.
+  logic [3:0] sweep_values [4] = '{4'b0000, 4'b1111, 4'b0011, 4'b1100};
+  int         sweep_index      = 0;
+  realtime    fh_rise          = 0;
+  real        start_reference  = -1.0;
+  real        pace_reference   = -1.0;
+
+  always @(posedge fh_clk)
+    fh_rise = $realtime;
+
+  task automatic wait_symbol_shown(symbol_record symbol, int subcarrier);
+    realtime start;
+    start = $realtime;
+    while (!(symbol.started && !symbol.mute_open &&
+             (output_symbol != symbol.serial || output_subcarrier >= subcarrier))) begin
+      @(posedge core_clk);
+      if ($realtime - start > 5000.0) begin
+        fail($sformatf("probe symbol %0d never showed its MUTE value", symbol.serial));
+        return;
+      end
+    end
+  endtask
+
+  // Output start and subcarrier 24 of a restart symbol, from its header
+  function automatic void check_restart_timing(symbol_record symbol);
+    real start;
+    real pace;
+    start = symbol_start_time - header_sampled_at;
+    pace  = last_output_time - symbol_start_time;
+    if (verbose)
+      note($sformatf("symbol %0d, MUTE %04b: output %0.3f ns after its header, subcarrier 24 %0.3f ns later",
+                     symbol.serial, symbol.mute, start, pace));
+    if (start_reference < 0.0) begin
+      if (symbol.mute == 4'b0000) begin
+        start_reference = start;
+        pace_reference  = pace;
+      end
+    end else if (start - start_reference > 2.0 * core_period_ns || start_reference - start > 2.0 * core_period_ns ||
+                 pace - pace_reference > 2.0 * core_period_ns || pace_reference - pace > 2.0 * core_period_ns) begin
+      fail($sformatf("symbol %0d with MUTE %04b leaves %0.3f ns after its header and reaches subcarrier 24 %0.3f ns later, unmuted %0.3f and %0.3f ns",
+                     symbol.serial, symbol.mute, start, pace, start_reference, pace_reference));
+    end
+  endfunction
+
+  task automatic mute_probe(real offset_ns, logic [9:0] beams [CHAINS], output bit took_new,
+                            output real achieved_ns);
+    symbol_record probe;
+    symbol_record check;
+    logic [3:0]   value;
+    realtime      base;
+    realtime      queue_at;
+    realtime      release_at;
+    real          best_error;
+    int           sent;
+    int           tag;
+
+    value       = sweep_values[sweep_index % 4];
+    sweep_index++;
+    hold_headers   = 1;
+    window_headers = 1;
+    probe = plan_symbol(beams, 2'b11, 9'd264);
+    while (release_edge_count < 12)
+      @(posedge fh_clk);
+
+    // Byte 3 of a frame queued just after a ring_clk edge is sampled five
+    // edges later. Of the next 32 edges, the one whose phase against fh_clk
+    // comes closest to the offset is taken.
+    @(posedge ring_clk);
+    base       = $realtime;
+    best_error = 1.0e9;
+    for (int m = 0; m < 32; m++) begin
+      realtime byte3;
+      realtime sample;
+      longint  edges;
+      real     error;
+      byte3  = base + 10.0 * m + 50.0;
+      edges  = longint'((byte3 + offset_ns - fh_rise) / FH_PERIOD_NS);
+      sample = fh_rise + FH_PERIOD_NS * real'(edges);
+      error  = sample - byte3 - offset_ns;
+      if (error < 0.0)
+        error = -error;
+      if (sample - 2.0 * FH_PERIOD_NS + 0.3 > base + 0.5 && error < best_error) begin
+        best_error = error;
+        queue_at   = base + 10.0 * m + 1.0;
+        release_at = sample - 2.0 * FH_PERIOD_NS + 0.3;
+      end
+    end
+
+    sent = headers_sent;
+    fork
+      begin
+        #(queue_at - $realtime);
+        u_ring.queue_frame({2'b11, NODE_ID}, ADDR_MUTE, {12'd0, value}, tag);
+      end
+      begin
+        #(release_at - $realtime);
+        hold_headers = 0;
+      end
+    join
+    wait_headers_sent(sent + 1);
+    hold_headers   = 1;
+    window_headers = 0;
+    u_ring.wait_tag(tag + 3);
+    achieved_ns = header_sampled_at - mute_written_at;
+
+    wait_symbol_shown(probe, 12);
+    took_new = probe.mute == value;
+    plan.delete();
+    pulse_resets(0, 1, 0);
+
+    // value held by the core side
+    check = plan_symbol(beams, 2'b11, 9'd264);
+    hold_headers = 0;
+    wait_symbol_shown(check, 24);
+    check_restart_timing(check);
+    hold_headers = 1;
+    plan.delete();
+    pulse_resets(0, 1, 0);
+  endtask
+
+  // The search runs from a header sampled 40 ns before byte 3 to one sampled
+  // 161 ns after it, which must take the new value. Halving finds where the
+  // taken value changes, and the header is then stepped across that point in
+  // steps shorter than a core_clk cycle.
+  task automatic mute_sweep(logic [9:0] beams [CHAINS]);
+    real   low;
+    real   high;
+    real   middle;
+    real   achieved;
+    bit    took_new;
+    bit    early_new;
+    string pattern;
+
+    plan.delete();
+    pulse_resets(0, 1, 0);
+    low  = -40.0;
+    high = 161.0;
+    mute_probe(low, beams, early_new, achieved);
+    note($sformatf("MUTE probe %0.2f ns after byte 3: %s", achieved, early_new ? "new" : "old"));
+    mute_probe(high, beams, took_new, achieved);
+    note($sformatf("MUTE probe %0.2f ns after byte 3: %s", achieved, took_new ? "new" : "old"));
+    if (!took_new)
+      fail($sformatf("header sampled %0.2f ns after byte 3 of a MUTE write took the old value", achieved));
+    if (early_new)
+      high = low;
+    while (high - low > 2.0) begin
+      middle = (low + high) / 2.0;
+      mute_probe(middle, beams, took_new, achieved);
+      note($sformatf("MUTE probe %0.2f ns after byte 3: %s", achieved, took_new ? "new" : "old"));
+      if (took_new)
+        high = middle;
+      else
+        low = middle;
+    end
+
+    pattern = "";
+    for (real offset = low - 2.0; offset <= high + 2.0; offset += 0.2) begin
+      mute_probe(offset, beams, took_new, achieved);
+      pattern = {pattern, $sformatf(" %0.2f:%s", achieved, took_new ? "new" : "old")};
+    end
+    note($sformatf("MUTE latch across the write, ns after byte 3:%s", pattern));
+  endtask
+
   // ==========================================================================
   // fh reset alone
   // ==========================================================================
@@ -274,6 +486,22 @@
     pulse_resets(0, 1, 0);
     wait_checked(2);
 
+    // MUTE kept through an fh reset, then written against restart headers
+    abandon_on_reset = 1;
+    change_register(ADDR_MUTE, 16'h0009);
+    void'(plan_symbol(beams, 2'b11, 9'd0));
+    release_headers();
+    wait_output(next_sequence - 1, 300);
+    plan.delete();
+    void'(plan_symbol(beams, 2'b11, 9'd0));
+    pulse_resets(0, 1, 0);
+    u_ring.read_all();
+    wait_output(next_sequence - 1, 100);
+    mute_sweep(beams);
+    change_register(ADDR_MUTE, 16'h0000);
+    release_headers();
+    abandon_on_reset = 0;
+
     // a longer fh reset while the core is in mid-symbol
     beams[3] += 7;
     void'(plan_symbol(beams, 2'b11, 9'd0));
@@ -311,6 +539,14 @@
     settle_until = $realtime + 250.0;
   endtask
 
+  // Register value against a literal, apart from the model
+  task automatic expect_register(logic [7:0] address, logic [15:0] value);
+    logic [15:0] read_value;
+    u_ring.read(address, read_value);
+    if (read_value !== value)
+      fail($sformatf("register %02h reads %04h, expected %04h", address, read_value, value));
+  endtask
+
   task automatic test_ring_reset();
     logic [9:0]  beams [CHAINS];
     logic [15:0] value;
@@ -324,16 +560,24 @@
     u_ring.write(ADDR_PRE, 16'h1234, 6'd2);
     u_ring.read(ADDR_ID, value, 6'd5);
     u_ring.write(ADDR_ID, 16'h0000);
-    u_ring.write(8'h05, 16'hffff);
+    u_ring.write(ADDR_MUTE, 16'hffff);
+    u_ring.write(8'h06, 16'hffff);
     u_ring.write(8'h85, 16'hffff);
     u_ring.write(ADDR_SUBBAND, 16'hffff);
     u_ring.write(ADDR_PRE, 16'hffff);
     u_ring.write(ADDR_POST, 16'hffff);
     u_ring.read_all();
+    expect_register(ADDR_ID, 16'h5302);
+    expect_register(ADDR_MUTE, 16'h000f);
+    u_ring.write(ADDR_MUTE, 16'ha5a5);
+    expect_register(ADDR_MUTE, 16'h0005);
+    u_ring.write(ADDR_MUTE, 16'h5a5a);
+    expect_register(ADDR_MUTE, 16'h000a);
     u_ring.write(ADDR_CARRIERS, 16'h0001);
     u_ring.write(ADDR_SUBBAND, 16'd12);
     u_ring.write(ADDR_PRE, 16'd20);
     u_ring.write(ADDR_POST, 16'd30);
+    u_ring.write(ADDR_MUTE, 16'h0000);
     u_ring.read_all();
 
     same_beams(beams, 200);
@@ -342,6 +586,13 @@
     release_headers();
     wait_headers_sent(1);
     hold_headers = 1;
+
+    // a muted symbol taken before the ring reset keeps its MUTE through it
+    change_register(ADDR_MUTE, 16'h0006);
+    void'(plan_symbol(beams, 2'b11, 9'd0));
+    release_headers();
+    wait_headers_sent(2);
+    hold_headers = 1;
     wait_output(0, 1200);
 
     // a write during the reset is ignored
@@ -355,6 +606,7 @@
     join
     u_ring.idle(4);
     u_ring.read_all();
+    expect_register(ADDR_MUTE, 16'h0000);
 
     // first frames after release: dropped on edges 1 and 2, served from edge 3
     ring_first_frame(1, ADDR_CARRIERS, 16'h0002);
@@ -379,7 +631,16 @@
     void'(plan_symbol(beams, 2'b11, 9'd0));
     void'(plan_symbol(beams, 2'b11, 9'd0, 1));
     release_headers();
-    wait_checked(3);
+    wait_checked(4);
+
+    // first MUTE frames after release; the served one must not reach the
+    // restart header after both resets below
+    ring_first_frame(2, ADDR_MUTE, 16'h000f);
+    u_ring.idle(4);
+    expect_register(ADDR_MUTE, 16'h0000);
+    ring_first_frame(3, ADDR_MUTE, 16'h0009);
+    u_ring.idle(20);
+    expect_register(ADDR_MUTE, 16'h0009);
 
     // Core and ring reset, the ring released 320 ns after the core. The
     // restart header is sent during the ring reset and nothing follows it, so
