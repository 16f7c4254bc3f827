# Deliberate mutant that never makes the next entry of a link its head when the head leaves, so that entry is never offered
--- a/rtl/ackagg_east_buffer.v
+++ b/rtl/ackagg_east_buffer.v
@@ -149,7 +149,7 @@
             assign next_in_link[i] = valid[i] & |link_elders & ~several(link_elders);
             assign leaves = (prop_grant[0] & first[i]) | (prop_grant[1] & second[i]);
             assign elder_leaves = (prop_grant[0] & |(first & link_elders)) | (prop_grant[1] & |(second & link_elders));
-            assign head_next[i] = (head[i] & ~leaves) | (next_in_link[i] & elder_leaves) | (push_slot[i] & push_valid & push_head);
+            assign head_next[i] = (head[i] & ~leaves) | (push_slot[i] & push_valid & push_head);
 
             // storage, written only by a push
             assign load = push_valid & push_slot[i];
