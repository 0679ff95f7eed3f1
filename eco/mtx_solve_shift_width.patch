--- a/rtl/mtx_solve.sv
+++ b/rtl/mtx_solve.sv
@@ -496,8 +496,8 @@
   logic signed [47:0] init_im;
 
   always_ff @(posedge clk) begin
-    init_re <= forward_b ? (48'(h_re[row_b]) <<< (5'd18 + 5'(shift))) : (48'(v_re[row_b]) <<< 14);
-    init_im <= forward_b ? (48'(h_im[row_b]) <<< (5'd18 + 5'(shift))) : (48'(v_im[row_b]) <<< 14);
+    init_re <= forward_b ? (48'(h_re[row_b]) <<< (6'd18 + 6'(shift))) : (48'(v_re[row_b]) <<< 14);
+    init_im <= forward_b ? (48'(h_im[row_b]) <<< (6'd18 + 6'(shift))) : (48'(v_im[row_b]) <<< 14);
   end
 
   function automatic logic [47:0] prefix_sum(input logic [47:0] x, input logic [47:0] y);
