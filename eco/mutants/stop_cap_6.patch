# Deliberate mutant that raises STOP_CAP from 2 to 6, so a deferred pair may keep up to six entries of a bank on a hot link
--- a/rtl/ackagg_bank.v
+++ b/rtl/ackagg_bank.v
@@ -41,7 +41,7 @@
 
     localparam EAST_DEPTH = 8;
     localparam LINK_CAP = 6;
-    localparam STOP_CAP = 2;
+    localparam STOP_CAP = 6;
 
     localparam KIND_RECORD = 2'd0;
     localparam KIND_OPEN = 2'd1;
