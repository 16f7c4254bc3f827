# Deliberate mutant that counts ready entries in place of ready links, so two entries for one free link hide the busy links although they fill one offer only
--- a/rtl/ackagg_pass_over.v
+++ b/rtl/ackagg_pass_over.v
@@ -40,6 +40,7 @@
     reg [15:0] held_links;
     reg [15:0] held_twice;
     reg [15:0] entry_hit;
+    reg [7:0]  ready_entries;
     wire [15:0] ready_links = held_links & ~busy & link_space;
     wire [15:0] ready_twice = held_twice & ready_links;
     integer i;
@@ -52,13 +53,16 @@
             held_links = held_links | entry_hit;
             held_twice = held_twice | (entry_hit & {16{~entry_head[i]}});
         end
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
 
     // A granted offer leaves when it takes its link's last entry and the
     // push is for another link. The push counts when its link is not
