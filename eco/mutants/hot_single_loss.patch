# Deliberate mutant that starts the hot mark on any single lost offer (|lost_here in place of several_lost)
--- a/rtl/ackagg_hot_link.v
+++ b/rtl/ackagg_hot_link.v
@@ -31,7 +31,7 @@
     reg [2:0] count;
 
     wire several_lost = |(lost_here & (lost_here - {{(2*NUM_BANKS-1){1'b0}}, 1'b1}));
-    wire start = several_lost | full;
+    wire start = (|lost_here) | full;
     wire again = (|lost_here) & (count != 3'd0);
 
     always @(posedge clk) begin
