--- a/rtl/prx_post_sat.sv
+++ b/rtl/prx_post_sat.sv
@@ -5,10 +5,12 @@
   output logic [7:0] posterior
 );
 
-  logic overflow;
+  logic above;
+  logic below;
 
-  // Clamp a two's complement sum to -128..+127
-  assign overflow = sum[8] ^ sum[7];
-  assign posterior = overflow ? {sum[8], {7{~sum[8]}}} : sum[7:0];
+  // Clamp a two's complement sum to -127..+127
+  assign above = !sum[8] && sum[7];
+  assign below = sum[8] && (sum[7:0] <= 8'h80);
+  assign posterior = above ? 8'h7F : (below ? 8'h81 : sum[7:0]);
 
 endmodule
--- a/model/ldpc.py
+++ b/model/ldpc.py
@@ -120,7 +120,7 @@
 
 
 def post_sat(value):
-    return np.clip(value, -128, 127)
+    return np.clip(value, -127, 127)
 
 
 def magnitude(difference):
