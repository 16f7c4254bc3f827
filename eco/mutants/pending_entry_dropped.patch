# Deliberate mutant that drops the second entry for a deferred pair, so every pair of a hot link gets one entry at most
--- a/rtl/ackagg_bank_advance.v
+++ b/rtl/ackagg_bank_advance.v
@@ -92,7 +92,7 @@
     wire due_count = due_now | (due_below & ~reach_last) | (due_run & reach_threshold);
     wire due = may_emit & (due_early | due_count);
 
-    assign emit = due & credit_open & (fwd_pending ? link_open_pending[port] : link_open[port]);
+    assign emit = due & credit_open & link_open[port];
     assign pending_next = (fwd_pending & ~may_emit) | (due & ~emit);
     assign restamp = lag_zero & moved;
 
