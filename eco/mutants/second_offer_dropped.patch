# Deliberate mutant that never makes the east buffer's second offer, so each buffer sends one entry a cycle
--- a/rtl/ackagg_east_buffer.v
+++ b/rtl/ackagg_east_buffer.v
@@ -134,7 +134,7 @@
         end
     end
 
-    assign prop_valid = {|second, |eligible};
+    assign prop_valid = {1'b0, |eligible};
     assign prop_link = {second_word[WORD_W-1 -: 4], first_word[WORD_W-1 -: 4]};
     assign prop_ack = {second_word[ACK_W-1:0], first_word[ACK_W-1:0]};
 
