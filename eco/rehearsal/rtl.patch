diff --git a/rtl/hpe_ao.sv b/rtl/hpe_ao.sv
index b56d5f3..a88c2a8 100644
--- a/rtl/hpe_ao.sv
+++ b/rtl/hpe_ao.sv
@@ -362,7 +362,7 @@ module hpe_ao
   logic [3:0] metal_revision;
 
   hpe_tie_bit #(
-    .VALUE(1'b0)
+    .VALUE(1'b1)
   ) u_metal_revision_0 (
     .value(metal_revision[0])
   );
