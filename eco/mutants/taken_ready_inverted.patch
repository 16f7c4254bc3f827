# Deliberate mutant that inverts taken_ready, so the flag takes a granted entry for a busy link as a ready one that left
--- a/rtl/ackagg_pass_over.v
+++ b/rtl/ackagg_pass_over.v
@@ -43,7 +43,7 @@
     wire several = |(ready & (ready - 8'd1));
     wire one = |ready;
     wire push_ready = push_valid & ~busy[push_link] & link_space[push_link];
-    wire taken_ready = ~busy[prop_link];
+    wire taken_ready = busy[prop_link];
 
     always @(posedge clk) begin
         if (rst)
