# Deliberate mutant that drops credit_spare, so a hot link may take a bank's last credit
--- a/rtl/ackagg_bank.v
+++ b/rtl/ackagg_bank.v
@@ -404,8 +404,8 @@
             // of the bank holds the turn for the link, the last entry waits
             // for that pair, so the pairs of the link take turns in the order
             // of their records. A hot link never gets the last credit.
-            assign link_open[link] = ~stop[link] & (hot[link] ? (outstanding == 4'd0) & credit_spare : (outstanding < LINK_CAP));
-            assign link_open_pending[link] = ~stop[link] & (hot[link] ? (outstanding < STOP_CAP) & ~second_reserved & credit_spare : (outstanding < LINK_CAP));
+            assign link_open[link] = ~stop[link] & (hot[link] ? (outstanding == 4'd0) : (outstanding < LINK_CAP));
+            assign link_open_pending[link] = ~stop[link] & (hot[link] ? (outstanding < STOP_CAP) & ~second_reserved : (outstanding < LINK_CAP));
             assign link_turn_blocked[link] = ~stop[link] & hot[link] & second_reserved & credit_spare;
         end
     endgenerate
