# ============================================================================
# xcheck.patch
# Release 2.2: four-state check of the immediate mute's core copy
# ============================================================================
diff -ruN a/tb/smap_xcheck_tb.sv b/tb/smap_xcheck_tb.sv
--- a/tb/smap_xcheck_tb.sv
+++ b/tb/smap_xcheck_tb.sv
@@ -73,6 +73,10 @@
     if ($isunknown(egress_data))         begin errors++; $error("%s: egress_data %h", when, egress_data); end
     if ($isunknown(ring_out))            begin errors++; $error("%s: ring_out %h", when, ring_out); end
     if ($isunknown(scan_out))            begin errors++; $error("%s: scan_out %h", when, scan_out); end
+    // The immediate mute's core copy feeds the zero mask in every cycle, so
+    // it must be known from the core reset on, before any word flows.
+    if ($isunknown(dut.u_ring_node.cfg_immediate))
+      begin errors++; $error("%s: u_ring_node.cfg_immediate %b", when, dut.u_ring_node.cfg_immediate); end
   endtask
 
   // ---------------------------------------------------------------- sequence
