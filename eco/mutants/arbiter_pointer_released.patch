# Deliberate mutant that restores release 1.2's link arbiter pointer, which favours the lowest-numbered buffer
--- a/rtl/ackagg_link_arbiter.v
+++ b/rtl/ackagg_link_arbiter.v
@@ -81,7 +81,7 @@
         if (rst)
             upper <= {NUM_BANKS{1'b1}};
         else if (push_valid)
-            upper <= grant_seen[NUM_BANKS-1:0];
+            upper <= ~grant_seen[NUM_BANKS:1];
     end
 
 endmodule
