# Deliberate mutant that drops push_ready from the flag, so a pushed entry for a free link does not mask the hot links
--- a/rtl/ackagg_pass_over.v
+++ b/rtl/ackagg_pass_over.v
@@ -49,9 +49,9 @@
         if (rst)
             other <= 1'b0;
         else if (prop_grant)
-            other <= several | (one & ~taken_ready) | push_ready;
+            other <= several | (one & ~taken_ready);
         else
-            other <= one | push_ready;
+            other <= one;
     end
 
     assign space_offered = link_space & ~(busy & {16{other}});
