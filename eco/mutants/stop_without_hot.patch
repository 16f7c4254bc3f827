# Deliberate mutant that feeds the stop station link_stop alone, so the banks never read a link as hot
--- a/rtl/ackagg.v
+++ b/rtl/ackagg.v
@@ -454,7 +454,7 @@
                 .rst(rst_bank[bank]),
                 .scan_en(scan_en),
                 .in_valid(1'b1),
-                .in_data({link_hot, link_stop}),
+                .in_data({{LINKS{1'b0}}, link_stop}),
                 .out_valid(stop_valid),
                 .out_data({hot, stop})
             );
