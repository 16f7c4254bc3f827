# Deliberate mutant that hides hot links only while the buffer holds entries for two other links, so two hot heads older than the one free entry take both offers
--- a/rtl/ackagg_pass_over.v
+++ b/rtl/ackagg_pass_over.v
@@ -101,10 +101,10 @@
 
     always @* begin
         case (prop_grant)
-            2'b00: others = at_least[base] | (at_least[one_base] & busy_at_least[busy_base]);
-            2'b01: others = at_least[first_leaves] | (at_least[one_first] & busy_at_least[busy_first]);
-            2'b10: others = at_least[second_leaves] | (at_least[one_second] & busy_at_least[busy_second]);
-            default: others = at_least[both_leave] | (at_least[one_both] & busy_at_least[busy_both]);
+            2'b00: others = at_least[base];
+            2'b01: others = at_least[first_leaves];
+            2'b10: others = at_least[second_leaves];
+            default: others = at_least[both_leave];
         endcase
     end
 
