# Deliberate mutant that keeps the slot of a granted second offer, so its entry is offered again after it left
--- a/rtl/ackagg_east_buffer.v
+++ b/rtl/ackagg_east_buffer.v
@@ -224,7 +224,7 @@
     end
 
     // occupancy: granted slots free up, the push fills one
-    wire [DEPTH-1:0] leave = ({DEPTH{prop_grant[0]}} & first) | ({DEPTH{prop_grant[1]}} & second);
+    wire [DEPTH-1:0] leave = {DEPTH{prop_grant[0]}} & first;
 
     always @(posedge clk) begin
         if (rst)
