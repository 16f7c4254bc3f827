# Deliberate mutant that lets any deferred pair take a hot link's last entry while another pair holds the turn, so the pairs of the link no longer take turns
--- a/rtl/ackagg_bank.v
+++ b/rtl/ackagg_bank.v
@@ -440,7 +440,7 @@
             // of their records. A hot link never gets the last credit, and
             // the hot links together never more than HOT_CAP entries.
             assign link_open[link] = ~stop[link] & (hot[link] ? (outstanding == 4'd0) & credit_spare & hot_room : (outstanding < LINK_CAP));
-            assign link_open_pending[link] = ~stop[link] & (hot[link] ? (outstanding < STOP_CAP) & ~second_reserved & credit_spare & hot_room : (outstanding < LINK_CAP));
+            assign link_open_pending[link] = ~stop[link] & (hot[link] ? (outstanding < STOP_CAP) & credit_spare & hot_room : (outstanding < LINK_CAP));
             assign link_turn_blocked[link] = ~stop[link] & hot[link] & second_reserved & credit_spare & hot_room;
         end
     endgenerate
