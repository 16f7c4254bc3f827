# Deliberate mutant that never makes the east buffer's second offer, so each buffer sends one entry a cycle
--- a/rtl/ackagg_east_buffer.v
+++ b/rtl/ackagg_east_buffer.v
@@ -136,7 +136,7 @@
             assign eligible[i] = head[i] & link_space[links[4*i +: 4]];
             assign eligible_elders = eligible & elders;
             assign first[i] = eligible[i] & ~|eligible_elders;
-            assign second[i] = eligible[i] & |eligible_elders & ~several(eligible_elders);
+            assign second[i] = 1'b0;
 
             // A slot turns head when the older entry of its link leaves. At
             // most one entry of a link leaves in a cycle, because the two
