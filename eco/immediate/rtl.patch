# ============================================================================
# rtl.patch
# Release 2.2: immediate chain mute and revision 0x03
# ============================================================================
diff -ruN a/rtl/beam_tracker.sv b/rtl/beam_tracker.sv
--- a/rtl/beam_tracker.sv
+++ b/rtl/beam_tracker.sv
@@ -18,6 +18,7 @@
   input  logic [7:0]                  slot_pre,
   input  logic [9:0]                  slot_post,
   input  logic [CHAINS-1:0]           head_mute,
+  input  logic [CHAINS-1:0]           immediate_mute,
   output logic                        m_valid,
   output logic [CHAINS-1:0]           m_zero,
   output logic [1:0]                  m_enables,
@@ -214,7 +215,9 @@
   end
 
   assign m_valid        = mask_valid_q[MASK_STAGES-1];
-  assign m_zero         = mask_q[MASK_STAGES-1].zero | mute_q;
+  // The immediate mute comes from a core_clk register outside this region's
+  // gate, and acts on the word in this stage from the edge that loads it.
+  assign m_zero         = mask_q[MASK_STAGES-1].zero | mute_q | immediate_mute;
   assign m_enables      = mask_q[MASK_STAGES-1].enables;
   assign m_symbol_start = mask_q[MASK_STAGES-1].symbol_start;
 
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -19,6 +19,7 @@
   output logic [7:0] cfg_pre,
   output logic [9:0] cfg_post,
   output logic [3:0] cfg_mute,
+  output logic [3:0] cfg_immediate,
   output logic       cfg_valid
 );
 
@@ -40,6 +41,7 @@
   logic [7:0]  pre_q;
   logic [9:0]  post_q;
   logic [3:0]  mute_q;
+  logic [3:0]  immediate_q;
 
   function automatic logic [15:0] register_value(
     input logic [7:0] address,
@@ -48,7 +50,8 @@
     input logic [8:0] subband,
     input logic [7:0] pre,
     input logic [9:0] post,
-    input logic [3:0] mute
+    input logic [3:0] mute,
+    input logic [3:0] immediate
   );
     case (address)
       REG_ID:       return {ID_VALUE[15:8], revision};
@@ -56,7 +59,7 @@
       REG_SUBBAND:  return {7'd0, subband};
       REG_PRE:      return {8'd0, pre};
       REG_POST:     return {6'd0, post};
-      REG_MUTE:     return {12'd0, mute};
+      REG_MUTE:     return {8'd0, immediate, mute};
       default:      return 16'd0;
     endcase
   endfunction
@@ -133,14 +136,18 @@
       subband_q  <= SUBBAND_RESET;
       pre_q      <= PRE_RESET;
       post_q     <= POST_RESET;
-      mute_q     <= MUTE_RESET;
+      mute_q      <= MUTE_RESET;
+      immediate_q <= MUTE_RESET;
     end else if (write_accept) begin
       case (address_q)
         REG_CARRIERS: carriers_q <= write_value[1:0];
         REG_SUBBAND:  subband_q  <= write_value[8:0];
         REG_PRE:      pre_q      <= write_value[7:0];
         REG_POST:     post_q     <= write_value[9:0];
-        REG_MUTE:     mute_q     <= write_value[3:0];
+        REG_MUTE: begin
+          mute_q      <= write_value[3:0];
+          immediate_q <= write_value[7:4];
+        end
         default:      ;
       endcase
     end
@@ -163,7 +170,7 @@
   logic [7:0]  ring_out_q;
 
   assign read_reply = frame_mine_q && !frame_write_q && !frame_drop_q;
-  assign read_value = register_value(address_q, revision, carriers_q, subband_q, pre_q, post_q, mute_q);
+  assign read_value = register_value(address_q, revision, carriers_q, subband_q, pre_q, post_q, mute_q, immediate_q);
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
@@ -193,6 +200,7 @@
   logic                acknowledge_seen;
   logic                start;
   logic [CONFIG_W-1:0] transfer_q;
+  logic [3:0]          transfer_immediate_q;
 
   assign start = pending_q && !request_q && !acknowledge_seen && !core_down;
 
@@ -214,7 +222,8 @@
 
   always_ff @(posedge ring_clk) begin
     if (start) begin
-      transfer_q <= {mute_q, post_q, pre_q, subband_q, carriers_q};
+      transfer_q           <= {mute_q, post_q, pre_q, subband_q, carriers_q};
+      transfer_immediate_q <= immediate_q;
     end
   end
 
@@ -269,11 +278,21 @@
     end
   end
 
+  // The immediate mute is read in every cycle, so its copy is cleared by the
+  // core reset like the values above, and kept through an fh reset.
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      cfg_immediate <= MUTE_RESET;
+    end else if (capture) begin
+      cfg_immediate <= transfer_immediate_q;
+    end
+  end
+
   // ----------------------------------------------------------------------------
   // Checks
   // ----------------------------------------------------------------------------
   a_transfer_held: assert property (@(posedge core_clk) disable iff (core_rst)
-    capture |-> $stable(transfer_q));
+    capture |-> $stable(transfer_q) && $stable(transfer_immediate_q));
 
   a_request_held: assert property (@(posedge ring_clk) disable iff (ring_rst || core_down)
     request_q && !acknowledge_seen |=> request_q);
diff -ruN a/rtl/smap.sv b/rtl/smap.sv
--- a/rtl/smap.sv
+++ b/rtl/smap.sv
@@ -133,22 +133,24 @@
   logic [7:0] cfg_pre;
   logic [9:0] cfg_post;
   logic [3:0] cfg_mute;
+  logic [3:0] cfg_immediate;
   logic       cfg_valid;
 
   ring_node u_ring_node (
-    .ring_clk     (ring_clk),
-    .ring_rst     (ring_rst),
-    .core_down    (ring_core_down),
-    .ring_in      (ring_in),
-    .ring_out     (ring_out),
-    .core_clk     (core_clk),
-    .core_rst     (core_rst),
-    .cfg_carriers (cfg_carriers),
-    .cfg_subband  (cfg_subband),
-    .cfg_pre      (cfg_pre),
-    .cfg_post     (cfg_post),
-    .cfg_mute     (cfg_mute),
-    .cfg_valid    (cfg_valid)
+    .ring_clk      (ring_clk),
+    .ring_rst      (ring_rst),
+    .core_down     (ring_core_down),
+    .ring_in       (ring_in),
+    .ring_out      (ring_out),
+    .core_clk      (core_clk),
+    .core_rst      (core_rst),
+    .cfg_carriers  (cfg_carriers),
+    .cfg_subband   (cfg_subband),
+    .cfg_pre       (cfg_pre),
+    .cfg_post      (cfg_post),
+    .cfg_mute      (cfg_mute),
+    .cfg_immediate (cfg_immediate),
+    .cfg_valid     (cfg_valid)
   );
 
   // --------------------------------------------------------------------------
@@ -413,6 +415,7 @@
     .slot_pre        (slot_pre),
     .slot_post       (slot_post),
     .head_mute       (head_mute),
+    .immediate_mute  (cfg_immediate),
     .m_valid         (m_valid),
     .m_zero          (m_zero),
     .m_enables       (m_enables),
diff -ruN a/rtl/smap_pkg.sv b/rtl/smap_pkg.sv
--- a/rtl/smap_pkg.sv
+++ b/rtl/smap_pkg.sv
@@ -58,7 +58,7 @@
   localparam logic [7:0] REG_PRE       = 8'h03;
   localparam logic [7:0] REG_POST      = 8'h04;
   localparam logic [7:0] REG_MUTE      = 8'h05;
-  localparam logic [15:0] ID_VALUE     = 16'h5302;
+  localparam logic [15:0] ID_VALUE     = 16'h5303;
 
   // ---------------------------------------------------------------- pipeline
   localparam int MAC_LATENCY   = 9;
