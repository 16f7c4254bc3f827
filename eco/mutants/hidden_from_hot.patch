# Deliberate mutant that loads the hidden mask from the current hot marks in place of the next ones, so it lags the marks by a cycle
--- a/rtl/ackagg_pass_over.v
+++ b/rtl/ackagg_pass_over.v
@@ -73,7 +73,7 @@
         if (rst)
             hidden <= 16'h0000;
         else
-            hidden <= busy_next & {16{others}};
+            hidden <= busy & {16{others}};
     end
 
     assign space_offered = link_space & ~hidden;
