# Deliberate mutant that holds the pass-over flag other at 1, so hot links are masked even when no other entry can leave
--- a/rtl/ackagg_pass_over.v
+++ b/rtl/ackagg_pass_over.v
@@ -54,7 +54,7 @@
             other <= one | push_ready;
     end
 
-    assign space_offered = link_space & ~(busy & {16{other}});
+    assign space_offered = link_space & ~(busy & {16{1'b1}});
 
     // lost offers, for the link's hot mark
     always @(posedge clk) begin
