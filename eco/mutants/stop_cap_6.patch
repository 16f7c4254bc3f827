# Deliberate mutant that raises STOP_CAP from 3 to 6, so deferred pairs may keep up to six entries of a bank on a hot link
--- a/rtl/ackagg_bank.v
+++ b/rtl/ackagg_bank.v
@@ -41,7 +41,7 @@
 );
 
     localparam LINK_CAP = 6;
-    localparam STOP_CAP = 3;
+    localparam STOP_CAP = 6;
     // entries of all hot links together, so that a burst to a link whose
     // hot mark is still clear leaves at least one credit for the others
     localparam HOT_CAP = EAST_DEPTH - LINK_CAP - 1;
