# Deliberate mutant that counts ready entries in place of ready links, so two entries for one free link hide the busy links although they fill one offer only
--- a/rtl/ackagg_pass_over.v
+++ b/rtl/ackagg_pass_over.v
@@ -31,6 +31,7 @@
 
     // links that are not busy, have space and hold an entry
     reg [15:0] ready_links;
+    reg [7:0]  ready_entries;
     integer i;
 
     always @* begin
@@ -39,13 +40,16 @@
             ready_links = ready_links | ({16{entry_valid[i]}} & (16'h0001 << entry_link[4*i +: 4]));
         end
         ready_links = ready_links & ~busy & link_space;
+        for (i = 0; i < 8; i = i + 1) begin
+            ready_entries[i] = entry_valid[i] & ready_links[entry_link[4*i +: 4]];
+        end
     end
 
-    // at least one to four ready links
-    wire [15:0] ready_two = ready_links & (ready_links - 16'h0001);
-    wire [15:0] ready_three = ready_two & (ready_two - 16'h0001);
-    wire [15:0] ready_four = ready_three & (ready_three - 16'h0001);
-    wire [4:0]  at_least = {|ready_four, |ready_three, |ready_two, |ready_links, 1'b1};
+    // at least one to four ready entries
+    wire [7:0] ready_two = ready_entries & (ready_entries - 8'h01);
+    wire [7:0] ready_three = ready_two & (ready_two - 8'h01);
+    wire [7:0] ready_four = ready_three & (ready_three - 8'h01);
+    wire [4:0] at_least = {|ready_four, |ready_three, |ready_two, |ready_entries, 1'b1};
 
     // A granted offer may take the last entry of its link, so its link no
     // longer counts. The push counts when its link is not counted yet.
