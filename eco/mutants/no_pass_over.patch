# Deliberate mutant that removes the pass-over mask (space_offered = link_space)
--- a/rtl/ackagg_pass_over.v
+++ b/rtl/ackagg_pass_over.v
@@ -76,7 +76,7 @@
             hidden <= busy_next & {16{others}};
     end
 
-    assign space_offered = link_space & ~hidden;
+    assign space_offered = link_space;
 
     // lost offers, for the link's hot mark
     always @(posedge clk) begin
