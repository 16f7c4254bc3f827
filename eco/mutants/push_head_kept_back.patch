# Deliberate mutant that makes a pushed entry a head only when its link had no entry, so one pushed as the last entry of its link leaves is never offered
--- a/rtl/ackagg_east_buffer.v
+++ b/rtl/ackagg_east_buffer.v
@@ -212,9 +212,7 @@
         end
     endgenerate
 
-    assign push_head = ~|push_link_entries
-                     | (~several(push_link_entries)
-                        & ((prop_grant[0] & |(first & push_link_entries)) | (prop_grant[1] & |(second & push_link_entries))));
+    assign push_head = ~|push_link_entries;
 
     always @(posedge clk) begin
         if (rst)
