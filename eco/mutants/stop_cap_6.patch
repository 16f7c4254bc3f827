# Deliberate mutant that raises STOP_CAP from 3 to 6, so deferred pairs may keep up to six entries of a bank on a hot link
--- a/rtl/ackagg_bank.v
+++ b/rtl/ackagg_bank.v
@@ -41,7 +41,7 @@
 );
 
     localparam LINK_CAP = 6;
-    localparam STOP_CAP = 3;
+    localparam STOP_CAP = 6;
 
     localparam KIND_RECORD = 2'd0;
     localparam KIND_OPEN = 2'd1;
