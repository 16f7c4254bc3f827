# Deliberate mutant that drops credit_spare, so a hot link may take a bank's last credit
--- a/rtl/ackagg_bank.v
+++ b/rtl/ackagg_bank.v
@@ -391,8 +391,8 @@
             // A held link gets nothing more. A hot link gets one entry, and a
             // second one for a pair that is already pending, so that every
             // pair of the link takes its turn; it never gets the last credit.
-            assign link_open[link] = ~stop[link] & (hot[link] ? (outstanding == 4'd0) & credit_spare : (outstanding < LINK_CAP));
-            assign link_open_pending[link] = ~stop[link] & (hot[link] ? (outstanding < STOP_CAP) & credit_spare : (outstanding < LINK_CAP));
+            assign link_open[link] = ~stop[link] & (hot[link] ? (outstanding == 4'd0) : (outstanding < LINK_CAP));
+            assign link_open_pending[link] = ~stop[link] & (hot[link] ? (outstanding < STOP_CAP) : (outstanding < LINK_CAP));
         end
     endgenerate
 
