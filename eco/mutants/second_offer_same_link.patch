# Deliberate mutant that drops the same-link term of the second offer, so it may ask the link of the first offer or of another older entry
--- a/rtl/ackagg_east_buffer.v
+++ b/rtl/ackagg_east_buffer.v
@@ -101,7 +101,7 @@
             // entry's link, and they all share one link, which holds when
             // none of them sees an older eligible entry of another link.
             assign mixed[i] = eligible[i] & |(eligible & elders & other_link);
-            assign second[i] = eligible[i] & |(eligible & elders) & ~|(eligible & elders & ~other_link)
+            assign second[i] = eligible[i] & |(eligible & elders)
                              & ~|(mixed & elders);
 
             // storage, written only by a push
