# Deliberate mutant that loads the hot count with 3'd1 in place of 3'd7, so a link stays hot for one cycle after its last event in place of seven
--- a/rtl/ackagg_hot_link.v
+++ b/rtl/ackagg_hot_link.v
@@ -38,7 +38,7 @@
         if (rst)
             count <= 3'd0;
         else if (start | again)
-            count <= 3'd7;
+            count <= 3'd1;
         else if (count != 3'd0)
             count <= count - 3'd1;
     end
