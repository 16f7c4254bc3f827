# Deliberate mutant that registers every offer as lost, granted or not, so two buffers that share a link make it hot
--- a/rtl/ackagg_pass_over.v
+++ b/rtl/ackagg_pass_over.v
@@ -83,7 +83,7 @@
         if (rst)
             lost <= 2'b00;
         else
-            lost <= prop_valid & ~prop_grant;
+            lost <= prop_valid;
     end
 
     always @(posedge clk) begin
