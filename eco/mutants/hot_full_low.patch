# Deliberate mutant that ties the hot mark's full input low, so a full skid alone never makes its link hot
--- a/rtl/ackagg.v
+++ b/rtl/ackagg.v
@@ -498,7 +498,7 @@
                 .rst(rst_east),
                 .lost(offer_lost),
                 .lost_link(offer_lost_link),
-                .full(link_stop[link]),
+                .full(1'b0),
                 .hot(link_hot[link]),
                 .hot_next(link_hot_next[link])
             );
