# Deliberate mutant that lets hot links take entries beyond the bank's cap on their entries together, so a burst to a link whose mark is clear can take the credits left for the free links
--- a/rtl/ackagg_bank.v
+++ b/rtl/ackagg_bank.v
@@ -404,7 +404,7 @@
     reg        hot_room_q;
     reg        hot_room_short_q;
     wire       hot_extra = result_ack & hot[result_link];
-    wire       hot_room = hot_extra ? hot_room_short_q : hot_room_q;
+    wire       hot_room = 1'b1;
     integer    hot_i;
 
     always @* begin
