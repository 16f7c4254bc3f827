# Deliberate mutant that closes the AXI outputs with the reset tree's leaf alone, so they fall one edge after axi_rst_n is first sampled low
--- a/rtl/ackagg_axi_slave.v
+++ b/rtl/ackagg_axi_slave.v
@@ -143,7 +143,7 @@
         axi_pin <= ~axi_rst_n;
     end
 
-    assign bus_open = ~axi_rst_bus & ~axi_pin;
+    assign bus_open = ~axi_rst_bus;
 
     assign s_axi_awready = ~aw_full & bus_open;
     assign s_axi_wready = ~w_full & bus_open;
