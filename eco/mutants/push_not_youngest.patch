# Deliberate mutant that leaves the age matrix alone on a push into the lower slot of a pair, so a new entry may count as older than one that was already waiting
--- a/rtl/ackagg_east_buffer.v
+++ b/rtl/ackagg_east_buffer.v
@@ -167,8 +167,6 @@
             for (b = a + 1; b < DEPTH; b = b + 1) begin
                 if (push_slot[b])
                     ahead[DEPTH*a + b] <= 1'b1;
-                else if (push_slot[a])
-                    ahead[DEPTH*a + b] <= 1'b0;
             end
         end
     end
