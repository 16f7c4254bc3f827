# Deliberate mutant that holds the pass-over flag others at 1, so busy links are hidden even when no other link can take an entry
--- a/rtl/ackagg_pass_over.v
+++ b/rtl/ackagg_pass_over.v
@@ -73,7 +73,7 @@
         if (rst)
             hidden <= 16'h0000;
         else
-            hidden <= busy_next & {16{others}};
+            hidden <= busy_next;
     end
 
     assign space_offered = link_space & ~hidden;
