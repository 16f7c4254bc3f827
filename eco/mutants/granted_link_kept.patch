# Deliberate mutant that keeps a granted offer's link in the pass-over count, so links whose last entry just left still hide the busy links
--- a/rtl/ackagg_pass_over.v
+++ b/rtl/ackagg_pass_over.v
@@ -56,9 +56,9 @@
     // links needed now for two after the edge: two, plus those that leave,
     // less a new one pushed
     wire [2:0] base = push_new ? 3'd1 : 3'd2;
-    wire [2:0] first_leaves = base + {2'd0, first_counted};
-    wire [2:0] second_leaves = base + {2'd0, second_counted};
-    wire [2:0] both_leave = base + {2'd0, first_counted} + {2'd0, second_counted};
+    wire [2:0] first_leaves = base;
+    wire [2:0] second_leaves = base;
+    wire [2:0] both_leave = base;
 
     always @* begin
         case (prop_grant)
