# Deliberate mutant that loads the buffers' copies of the space bits from the current skid bits in place of the next ones, so a buffer may offer a link whose skid has just filled
--- a/rtl/ackagg.v
+++ b/rtl/ackagg.v
@@ -304,7 +304,7 @@
                 if (rst_east)
                     bank_space <= {LINKS{1'b1}};
                 else
-                    bank_space <= link_space_next;
+                    bank_space <= link_space;
             end
 
             ackagg_bank_arbiter #(
