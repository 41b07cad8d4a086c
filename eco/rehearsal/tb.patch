diff --git a/tb/hpe_bench.sv b/tb/hpe_bench.sv
index a0c3789..924e8c5 100644
--- a/tb/hpe_bench.sv
+++ b/tb/hpe_bench.sv
@@ -23,8 +23,8 @@ package hpe_bench_pkg;
 
   localparam bit [15:0] POWER_RESET = 16'd16;
 
-  // expected REVISION, metal revision 0 in bits 27:24
-  localparam bit [63:0] REVISION_VALUE = 64'h0000_0000_0012_4850;
+  // expected REVISION, metal revision 1 in bits 27:24
+  localparam bit [63:0] REVISION_VALUE = 64'h0000_0000_0112_4850;
 
   // SEQ values: domain off, waiting for the POWER count, running
   localparam bit [63:0] SEQ_OFF = 64'h0e;
