diff -ruN a/rtl/beam_tracker.sv b/rtl/beam_tracker.sv
--- a/rtl/beam_tracker.sv
+++ b/rtl/beam_tracker.sv
@@ -17,6 +17,7 @@
   input  logic                        slot_next_known,
   input  logic [7:0]                  slot_pre,
   input  logic [9:0]                  slot_post,
+  input  logic [CHAINS-1:0]           head_mute,
   output logic                        m_valid,
   output logic [CHAINS-1:0]           m_zero,
   output logic [1:0]                  m_enables,
@@ -199,8 +200,19 @@
     end
   end
 
+  // Chain mute of the symbol, taken from the head token in S+10 of
+  // subcarrier 0. The head is that symbol's token until its last slot
+  // starts, and the value is held here after the token has gone.
+  logic [CHAINS-1:0] mute_q;
+
+  always_ff @(posedge clk) begin
+    if (mask_valid_q[MASK_STAGES-2] && mask_q[MASK_STAGES-2].symbol_start) begin
+      mute_q <= head_mute;
+    end
+  end
+
   assign m_valid        = mask_valid_q[MASK_STAGES-1];
-  assign m_zero         = mask_q[MASK_STAGES-1].zero;
+  assign m_zero         = mask_q[MASK_STAGES-1].zero | mute_q;
   assign m_enables      = mask_q[MASK_STAGES-1].enables;
   assign m_symbol_start = mask_q[MASK_STAGES-1].symbol_start;
 
diff -ruN a/rtl/precoder_loader.sv b/rtl/precoder_loader.sv
--- a/rtl/precoder_loader.sv
+++ b/rtl/precoder_loader.sv
@@ -23,6 +23,7 @@
   input  logic [8:0]                cfg_subband,
   input  logic [7:0]                cfg_pre,
   input  logic [9:0]                cfg_post,
+  input  logic [3:0]                cfg_mute,
   input  logic                      cfg_valid,
 
   output logic                      head_valid,
@@ -35,6 +36,7 @@
   output logic [7:0]                head_pre,
   output logic [9:0]                head_post,
   output logic                      head_closed,
+  output logic [3:0]                head_mute,
   output logic                      next_valid,
   output logic [7:0]                next_base,
   output logic [39:0]               next_beams,
@@ -288,6 +290,24 @@
     end
   end
 
+  // Chain mute of each base, loaded when a set header takes that base. The
+  // copy of the head token's base stays valid until the base is taken again,
+  // 4 cycles after the head is popped at the symbol's last slot.
+  logic [3:0] base_mute_q [SETS];
+
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < SETS; i++) begin
+      if (take_header && take_mask[i]) begin
+        base_mute_q[i] <= cfg_mute;
+      end
+    end
+  end
+
+  // Set 3 never occurs, so the select is an AND-OR of the set's bits.
+  assign head_mute = ({4{token_q[0].set == 2'd0}} & base_mute_q[0])
+                   | ({4{token_q[0].set[0]}}      & base_mute_q[1])
+                   | ({4{token_q[0].set[1]}}      & base_mute_q[2]);
+
   // Head and next token
   always_comb begin
     head_valid    = token_count_q != 2'd0;
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -18,6 +18,7 @@
   output logic [8:0] cfg_subband,
   output logic [7:0] cfg_pre,
   output logic [9:0] cfg_post,
+  output logic [3:0] cfg_mute,
   output logic       cfg_valid
 );
 
@@ -37,6 +38,7 @@
   logic [8:0]  subband_q;
   logic [7:0]  pre_q;
   logic [9:0]  post_q;
+  logic [3:0]  mute_q;
 
   function automatic logic [15:0] register_value(
     input logic [7:0] address,
@@ -44,7 +46,8 @@
     input logic [1:0] carriers,
     input logic [8:0] subband,
     input logic [7:0] pre,
-    input logic [9:0] post
+    input logic [9:0] post,
+    input logic [3:0] mute
   );
     case (address)
       REG_ID:       return {ID_VALUE[15:8], revision};
@@ -52,6 +55,7 @@
       REG_SUBBAND:  return {7'd0, subband};
       REG_PRE:      return {8'd0, pre};
       REG_POST:     return {6'd0, post};
+      REG_MUTE:     return {12'd0, mute};
       default:      return 16'd0;
     endcase
   endfunction
@@ -114,7 +118,7 @@
 
   assign write_accept   = !ring_rst && position_q == 2'd3 && frame_mine_q && frame_write_q && !frame_drop_q;
   assign write_value    = {data_high_q, ring_in};
-  assign register_write = write_accept && address_q >= REG_CARRIERS && address_q <= REG_POST;
+  assign register_write = write_accept && address_q >= REG_CARRIERS && address_q <= REG_MUTE;
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
@@ -133,6 +137,16 @@
     end
   end
 
+  // The chain mute register is built from spare flops, which have no reset
+  // pin, so its reset is a synchronous clear like that of the others.
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      mute_q <= 4'd0;
+    end else if (write_accept && address_q == REG_MUTE) begin
+      mute_q <= write_value[3:0];
+    end
+  end
+
   // ----------------------------------------------------------------------------
   // Ring output
   // ----------------------------------------------------------------------------
@@ -150,7 +164,7 @@
   logic [7:0]  ring_out_q;
 
   assign read_reply = frame_mine_q && !frame_write_q && !frame_drop_q;
-  assign read_value = register_value(address_q, revision, carriers_q, subband_q, pre_q, post_q);
+  assign read_value = register_value(address_q, revision, carriers_q, subband_q, pre_q, post_q, mute_q);
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
@@ -180,6 +194,7 @@
   logic                acknowledge_seen;
   logic                start;
   logic [CONFIG_W-1:0] transfer_q;
+  logic [3:0]          transfer_mute_q;
 
   assign start = pending_q && !request_q && !acknowledge_seen && !core_down;
 
@@ -205,6 +220,12 @@
     end
   end
 
+  always_ff @(posedge ring_clk) begin
+    if (start) begin
+      transfer_mute_q <= mute_q;
+    end
+  end
+
   sync_cell u_acknowledge_sync (
     .clk (ring_clk),
     .rst (ring_rst),
@@ -255,11 +276,20 @@
     end
   end
 
+  // No reset: after a core reset the loader takes no set header until the
+  // first transfer has loaded this copy, and no transfer loads it during
+  // the reset.
+  always_ff @(posedge core_clk) begin
+    if (capture && !core_rst) begin
+      cfg_mute <= transfer_mute_q;
+    end
+  end
+
   // ----------------------------------------------------------------------------
   // Checks
   // ----------------------------------------------------------------------------
   a_transfer_held: assert property (@(posedge core_clk) disable iff (core_rst)
-    capture |-> $stable(transfer_q));
+    capture |-> $stable(transfer_q) && $stable(transfer_mute_q));
 
   a_request_held: assert property (@(posedge ring_clk) disable iff (ring_rst || core_down)
     request_q && !acknowledge_seen |=> request_q);
diff -ruN a/rtl/smap.sv b/rtl/smap.sv
--- a/rtl/smap.sv
+++ b/rtl/smap.sv
@@ -132,6 +132,7 @@
   logic [8:0] cfg_subband;
   logic [7:0] cfg_pre;
   logic [9:0] cfg_post;
+  logic [3:0] cfg_mute;
   logic       cfg_valid;
 
   ring_node u_ring_node (
@@ -146,6 +147,7 @@
     .cfg_subband  (cfg_subband),
     .cfg_pre      (cfg_pre),
     .cfg_post     (cfg_post),
+    .cfg_mute     (cfg_mute),
     .cfg_valid    (cfg_valid)
   );
 
@@ -217,6 +219,7 @@
   logic [7:0]            head_pre;
   logic [9:0]            head_post;
   logic                  head_closed;
+  logic [3:0]            head_mute;
   logic                  next_valid;
   logic [7:0]            next_base;
   logic [39:0]           next_beams;
@@ -246,6 +249,7 @@
     .cfg_subband   (cfg_subband),
     .cfg_pre       (cfg_pre),
     .cfg_post      (cfg_post),
+    .cfg_mute      (cfg_mute),
     .cfg_valid     (cfg_valid),
     .head_valid    (head_valid),
     .head_base     (head_base),
@@ -257,6 +261,7 @@
     .head_pre      (head_pre),
     .head_post     (head_post),
     .head_closed   (head_closed),
+    .head_mute     (head_mute),
     .next_valid    (next_valid),
     .next_base     (next_base),
     .next_beams    (next_beams),
@@ -407,6 +412,7 @@
     .slot_next_known (slot_next_known),
     .slot_pre        (slot_pre),
     .slot_post       (slot_post),
+    .head_mute       (head_mute),
     .m_valid         (m_valid),
     .m_zero          (m_zero),
     .m_enables       (m_enables),
diff -ruN a/rtl/smap_pkg.sv b/rtl/smap_pkg.sv
--- a/rtl/smap_pkg.sv
+++ b/rtl/smap_pkg.sv
@@ -57,7 +57,8 @@
   localparam logic [7:0] REG_SUBBAND   = 8'h02;
   localparam logic [7:0] REG_PRE       = 8'h03;
   localparam logic [7:0] REG_POST      = 8'h04;
-  localparam logic [15:0] ID_VALUE     = 16'h5301;
+  localparam logic [7:0] REG_MUTE      = 8'h05;
+  localparam logic [15:0] ID_VALUE     = 16'h5302;
 
   // ---------------------------------------------------------------- pipeline
   localparam int MAC_LATENCY   = 9;
