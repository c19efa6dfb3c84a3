--- a/rtl/tre_engine.sv
+++ b/rtl/tre_engine.sv
@@ -285,6 +285,7 @@
   tre_merge merge (
     .clk              (clk),
     .rst              (rst),
+    .test_mode        (test_mode),
     .head0_valid      (head_valid[0]),
     .head0_flow       (head_flow[0]),
     .head0_segs       (head_segs[0]),
--- a/rtl/tre_merge.sv
+++ b/rtl/tre_merge.sv
@@ -8,6 +8,7 @@
 module tre_merge (
   input  logic        clk,
   input  logic        rst,
+  input  logic        test_mode,
 
   // lane 0 head
   input  logic        head0_valid,
@@ -135,7 +136,7 @@
     if (rst) begin
       rel_valid <= 1'b0;
     end else begin
-      rel_valid <= formatted_valid;
+      rel_valid <= formatted_valid && !test_mode;
     end
   end
 
