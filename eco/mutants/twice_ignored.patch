# Deliberate mutant that drops a granted offer's link from the pass-over count even where the link holds another entry, so the mask drops while the buffer still holds entries for two other links
--- a/rtl/ackagg_pass_over.v
+++ b/rtl/ackagg_pass_over.v
@@ -65,8 +65,8 @@
     // counted yet.
     wire first_refilled = push_valid & (push_link == prop_link[3:0]);
     wire second_refilled = push_valid & (push_link == prop_link[7:4]);
-    wire first_counted = ready_links[prop_link[3:0]] & ~ready_twice[prop_link[3:0]] & ~first_refilled;
-    wire second_counted = ready_links[prop_link[7:4]] & ~ready_twice[prop_link[7:4]] & ~second_refilled;
+    wire first_counted = ready_links[prop_link[3:0]] & ~first_refilled;
+    wire second_counted = ready_links[prop_link[7:4]] & ~second_refilled;
     wire push_new = push_valid & ~busy[push_link] & link_space[push_link] & ~ready_links[push_link];
 
     // links needed now for two after the edge: two, plus those that leave,
