# Deliberate mutant that removes the pass-over mask (space_offered = link_space)
--- a/rtl/ackagg_pass_over.v
+++ b/rtl/ackagg_pass_over.v
@@ -54,7 +54,7 @@
             other <= one | push_ready;
     end
 
-    assign space_offered = link_space & ~(busy & {16{other}});
+    assign space_offered = link_space;
 
     // lost offers, for the link's hot mark
     always @(posedge clk) begin
