# Deliberate mutant that drops credit_spare, so a hot link may take a bank's last credit
--- a/rtl/ackagg_bank.v
+++ b/rtl/ackagg_bank.v
@@ -439,8 +439,8 @@
             // for that pair, so the pairs of the link take turns in the order
             // of their records. A hot link never gets the last credit, and
             // the hot links together never more than HOT_CAP entries.
-            assign link_open[link] = ~stop[link] & (hot[link] ? (outstanding == 4'd0) & credit_spare & hot_room : (outstanding < LINK_CAP));
-            assign link_open_pending[link] = ~stop[link] & (hot[link] ? (outstanding < STOP_CAP) & ~second_reserved & credit_spare & hot_room : (outstanding < LINK_CAP));
+            assign link_open[link] = ~stop[link] & (hot[link] ? (outstanding == 4'd0) & hot_room : (outstanding < LINK_CAP));
+            assign link_open_pending[link] = ~stop[link] & (hot[link] ? (outstanding < STOP_CAP) & ~second_reserved & hot_room : (outstanding < LINK_CAP));
             assign link_turn_blocked[link] = ~stop[link] & hot[link] & second_reserved & credit_spare & hot_room;
         end
     endgenerate
