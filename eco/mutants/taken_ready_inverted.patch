# Deliberate mutant that inverts first_counted and second_counted, so the count takes a granted entry for a busy link as a ready one that left, and a ready one as staying
--- a/rtl/ackagg_pass_over.v
+++ b/rtl/ackagg_pass_over.v
@@ -49,8 +49,8 @@
 
     // A granted offer may take the last entry of its link, so its link no
     // longer counts. The push counts when its link is not counted yet.
-    wire first_counted = ready_links[prop_link[3:0]];
-    wire second_counted = ready_links[prop_link[7:4]];
+    wire first_counted = ~ready_links[prop_link[3:0]];
+    wire second_counted = ~ready_links[prop_link[7:4]];
     wire push_new = push_valid & ~busy[push_link] & link_space[push_link] & ~ready_links[push_link];
 
     // links needed now for two after the edge: two, plus those that leave,
