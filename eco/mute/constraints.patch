# ============================================================================
# constraints.patch
# Crossing bounds of the chain mute transfer bits by spare name
# ============================================================================
diff -ruN a/constraints/smap_func.sdc b/constraints/smap_func.sdc
--- a/constraints/smap_func.sdc
+++ b/constraints/smap_func.sdc
@@ -38,3 +38,15 @@
 set_false_path -from [get_ports {scan_in[*]}]
 # scan_out is read by the tester only in shift mode.
 set_false_path -to [get_ports {scan_out[*]}]
+
+# ---------------------------------------------------------------- ring to core: chain mute
+# The four MUTE transfer bits are the spare flops of group g09, and the core
+# copy is the spare flops of group g06. They cross like the configuration
+# that they travel with, so they are named here to keep their bound when the
+# clock pair's constraints change.
+set mute_transfer [get_cells {spare_g09_sdfh_0 spare_g09_sdfh_1 spare_g09_sdfh_2 spare_g09_sdfh_3}]
+set mute_copy     [get_cells {spare_g06_sdfh_0 spare_g06_sdfh_1 spare_g06_sdfh_2 spare_g06_sdfh_3}]
+# ring to core: MUTE held stable under the request, taken one core period after it at most.
+set_max_delay -ignore_clock_latency $core_ring_bound -from $mute_transfer -to $mute_copy
+# ring to core: MUTE taken only after the synchronized request, so no hold requirement.
+set_false_path -hold -from $mute_transfer -to $mute_copy
diff -ruN a/constraints/smap_shift.sdc b/constraints/smap_shift.sdc
--- a/constraints/smap_shift.sdc
+++ b/constraints/smap_shift.sdc
@@ -27,3 +27,15 @@
 set_input_delay {*}$fh_outside   -min 0    -add_delay [get_ports scan_en]
 set_input_delay {*}$ring_outside -max 2000 -add_delay [get_ports scan_en]
 set_input_delay {*}$ring_outside -min 0    -add_delay [get_ports scan_en]
+
+# ---------------------------------------------------------------- ring to core: chain mute
+# The four MUTE transfer bits are the spare flops of group g09, and the core
+# copy is the spare flops of group g06. They cross like the configuration
+# that they travel with, so they are named here to keep their bound when the
+# clock pair's constraints change.
+set mute_transfer [get_cells {spare_g09_sdfh_0 spare_g09_sdfh_1 spare_g09_sdfh_2 spare_g09_sdfh_3}]
+set mute_copy     [get_cells {spare_g06_sdfh_0 spare_g06_sdfh_1 spare_g06_sdfh_2 spare_g06_sdfh_3}]
+# ring to core: MUTE held stable under the request, taken one core period after it at most.
+set_max_delay -ignore_clock_latency $core_ring_bound -from $mute_transfer -to $mute_copy
+# ring to core: MUTE taken only after the synchronized request, so no hold requirement.
+set_false_path -hold -from $mute_transfer -to $mute_copy
