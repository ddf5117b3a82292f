--- a/rtl/shg_bin_mapper.sv
+++ b/rtl/shg_bin_mapper.sv
@@ -102,13 +102,18 @@
 
   // Stage 2: radial bin, range check, bank fold
   logic signed [11:0] radial;
+  logic               same_index;
   logic               in_range;
 
-  assign radial   = s1_radial_sum >>> radial_shift;
-  assign in_range = s1_view[8:4] == 5'd0
-                 && radial[11:5] == 7'd0
-                 && s1_ring_ok
-                 && s1_plane_ok;
+  // Both crystals share a transaxial index exactly when the registered sum
+  // equals the offset, so the test needs no register of its own.
+  assign radial     = s1_radial_sum >>> radial_shift;
+  assign same_index = s1_radial_sum == $signed({radial_offset[10], radial_offset});
+  assign in_range   = s1_view[8:4] == 5'd0
+                   && radial[11:5] == 7'd0
+                   && !same_index
+                   && s1_ring_ok
+                   && s1_plane_ok;
 
   logic s2_valid;
   logic s2_in_range;
