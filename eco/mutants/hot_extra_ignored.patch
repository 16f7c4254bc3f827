# Deliberate mutant that leaves the emit in the write-back register out of the hot links' entries, so the cap admits one entry too many
--- a/rtl/ackagg_bank.v
+++ b/rtl/ackagg_bank.v
@@ -404,7 +404,7 @@
     reg        hot_room_q;
     reg        hot_room_short_q;
     wire       hot_extra = result_ack & hot[result_link];
-    wire       hot_room = hot_extra ? hot_room_short_q : hot_room_q;
+    wire       hot_room = hot_room_q;
     integer    hot_i;
 
     always @* begin
