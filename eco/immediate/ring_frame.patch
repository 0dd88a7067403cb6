# ============================================================================
# ring_frame.patch
# Release 2.2: register values of the ring frame bench
# ============================================================================
diff -ruN a/bench/smap_ring_frame_tb.sv b/bench/smap_ring_frame_tb.sv
--- a/bench/smap_ring_frame_tb.sv
+++ b/bench/smap_ring_frame_tb.sv
@@ -137,7 +137,7 @@
   logic [15:0] registers [REGISTERS];
 
   function automatic void reset_registers();
-    registers = '{16'h5302, 16'h0003, 16'h0006, 16'h0000, 16'h0000, 16'h0000};
+    registers = '{16'h5303, 16'h0003, 16'h0006, 16'h0000, 16'h0000, 16'h0000};
   endfunction
 
   function automatic logic [15:0] register_read(logic [7:0] address);
@@ -150,7 +150,7 @@
       8'h02:   registers[2] = value & 16'h01ff;
       8'h03:   registers[3] = value & 16'h00ff;
       8'h04:   registers[4] = value & 16'h03ff;
-      8'h05:   registers[5] = value & 16'h000f;
+      8'h05:   registers[5] = value & 16'h00ff;
       default: ;
     endcase
   endfunction
