# Deliberate mutant that ignores credit_valid[1] in the bank's credit count, so every second offer that leaves loses its credit
--- a/rtl/ackagg_bank.v
+++ b/rtl/ackagg_bank.v
@@ -526,7 +526,7 @@
         if (rst) begin
             credits <= EAST_DEPTH;
         end else begin
-            credits <= credits - {3'd0, result_ack} + {3'd0, credit_valid[0]} + {3'd0, credit_valid[1]};
+            credits <= credits - {3'd0, result_ack} + {3'd0, credit_valid[0]};
         end
     end
 
