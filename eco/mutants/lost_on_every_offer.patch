# Deliberate mutant that registers every offer as lost, granted or not, so two buffers that share a link make it hot
--- a/rtl/ackagg_pass_over.v
+++ b/rtl/ackagg_pass_over.v
@@ -61,7 +61,7 @@
         if (rst)
             lost <= 1'b0;
         else
-            lost <= prop_valid & ~prop_grant;
+            lost <= prop_valid;
     end
 
     always @(posedge clk) begin
