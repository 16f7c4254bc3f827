# Deliberate mutant that offers entries that are not the oldest of their link, so the second offer may name the first offer's link
--- a/rtl/ackagg_east_buffer.v
+++ b/rtl/ackagg_east_buffer.v
@@ -133,7 +133,7 @@
             // The first offer has no older eligible head, the second
             // exactly one.
             wire [DEPTH-1:0] eligible_elders;
-            assign eligible[i] = head[i] & link_space[links[4*i +: 4]];
+            assign eligible[i] = valid[i] & link_space[links[4*i +: 4]];
             assign eligible_elders = eligible & elders;
             assign first[i] = eligible[i] & ~|eligible_elders;
             assign second[i] = eligible[i] & |eligible_elders & ~several(eligible_elders);
