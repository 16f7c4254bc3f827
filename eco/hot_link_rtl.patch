diff -ruN a/rtl/ackagg.v b/rtl/ackagg.v
--- a/rtl/ackagg.v
+++ b/rtl/ackagg.v
@@ -154,6 +154,9 @@
     reg [NUM_BANKS-1:0] prop_grant;
     wire [LINKS-1:0] link_space;
     wire [LINKS-1:0] link_stop;
+    wire [LINKS-1:0] link_hot;
+    wire [NUM_BANKS-1:0] offer_lost;
+    wire [4*NUM_BANKS-1:0] offer_lost_link;
     wire [LINKS-1:0] push_valid;
     wire [LINKS*ACK_W-1:0] push_ack;
 
@@ -283,6 +286,10 @@
             wire [3:0] credit_link;
             wire stop_valid;
             wire [LINKS-1:0] stop;
+            wire [LINKS-1:0] hot;
+            wire [7:0] entry_valid;
+            wire [31:0] entry_link;
+            wire [LINKS-1:0] space_offered;
 
             ackagg_bank_arbiter #(
                 .NUM_BANKS(NUM_BANKS),
@@ -346,6 +353,7 @@
                 .credit_valid(credit_valid),
                 .credit_link(credit_link),
                 .stop(stop),
+                .hot(hot),
                 .init_done(bank_init_done[bank]),
                 .ev_record(ev_record[bank]),
                 .ev_duplicate(ev_duplicate[bank]),
@@ -378,13 +386,32 @@
                 .push_valid(ret_valid),
                 .push_link(ret_data[4+ACK_W-1 -: 4]),
                 .push_ack(ret_data[ACK_W-1:0]),
-                .link_space(link_space),
+                .link_space(space_offered),
                 .prop_valid(prop_valid[bank]),
                 .prop_link(prop_link[4*bank +: 4]),
                 .prop_ack(prop_ack[ACK_W*bank +: ACK_W]),
                 .prop_grant(prop_grant[bank]),
                 .credit_valid(east_credit_valid),
-                .credit_link(east_credit_link)
+                .credit_link(east_credit_link),
+                .entry_valid(entry_valid),
+                .entry_link(entry_link)
+            );
+
+            ackagg_pass_over u_pass_over (
+                .clk(clk),
+                .rst(rst_east),
+                .push_valid(ret_valid),
+                .push_link(ret_data[4+ACK_W-1 -: 4]),
+                .prop_valid(prop_valid[bank]),
+                .prop_link(prop_link[4*bank +: 4]),
+                .prop_grant(prop_grant[bank]),
+                .entry_valid(entry_valid),
+                .entry_link(entry_link),
+                .link_space(link_space),
+                .busy(link_hot),
+                .space_offered(space_offered),
+                .lost(offer_lost[bank]),
+                .lost_link(offer_lost_link[4*bank +: 4])
             );
 
             // credits and stop bits travel back beside the return bus
@@ -401,15 +428,15 @@
             );
 
             ackagg_station #(
-                .W(LINKS)
+                .W(2 * LINKS)
             ) u_stop_station (
                 .clk(clk),
                 .rst(rst_bank[bank]),
                 .scan_en(scan_en),
                 .in_valid(1'b1),
-                .in_data(link_stop),
+                .in_data({link_hot, link_stop}),
                 .out_valid(stop_valid),
-                .out_data(stop)
+                .out_data({hot, stop})
             );
         end
     endgenerate
@@ -443,6 +470,18 @@
                 .push_ack(push_ack[ACK_W*link +: ACK_W])
             );
 
+            ackagg_hot_link #(
+                .NUM_BANKS(NUM_BANKS),
+                .LINK(link)
+            ) u_hot (
+                .clk(clk),
+                .rst(rst_east),
+                .lost(offer_lost),
+                .lost_link(offer_lost_link),
+                .full(link_stop[link]),
+                .hot(link_hot[link])
+            );
+
             ackagg_egress_link #(
                 .NUM_BANKS(NUM_BANKS)
             ) u_egress (
diff -ruN a/rtl/ackagg_bank.v b/rtl/ackagg_bank.v
--- a/rtl/ackagg_bank.v
+++ b/rtl/ackagg_bank.v
@@ -28,6 +28,7 @@
     input                   credit_valid,
     input  [3:0]            credit_link,
     input  [15:0]           stop,
+    input  [15:0]           hot,
     output reg              init_done,
     output reg              ev_record,
     output reg              ev_duplicate,
@@ -40,6 +41,7 @@
 
     localparam EAST_DEPTH = 8;
     localparam LINK_CAP = 6;
+    localparam STOP_CAP = 2;
 
     localparam KIND_RECORD = 2'd0;
     localparam KIND_OPEN = 2'd1;
@@ -376,14 +378,21 @@
     // The counters take an emit one cycle late, from the write-back register,
     // to keep them off the M2 path. The check here counts that emit in.
     wire        credit_open = (credits > {3'd0, result_ack});
+    wire        credit_spare = (credits > {3'd0, result_ack} + 4'd1);
     wire [15:0] link_open;
+    wire [15:0] link_open_pending;
 
     genvar link;
     generate
         for (link = 0; link < 16; link = link + 1) begin : g_link_open
             wire pending = result_ack && result_link == link;
             wire [3:0] outstanding = {1'b0, link_count[link]} + {3'd0, pending};
-            assign link_open[link] = ~stop[link] & (outstanding < LINK_CAP);
+
+            // A held link gets nothing more. A hot link gets one entry, and a
+            // second one for a pair that is already pending, so that every
+            // pair of the link takes its turn; it never gets the last credit.
+            assign link_open[link] = ~stop[link] & (hot[link] ? (outstanding == 4'd0) & credit_spare : (outstanding < LINK_CAP));
+            assign link_open_pending[link] = ~stop[link] & (hot[link] ? (outstanding < STOP_CAP) & credit_spare : (outstanding < LINK_CAP));
         end
     endgenerate
 
@@ -410,6 +419,7 @@
         .threshold_range (m1_threshold_range),
         .last_range      (m1_last_range),
         .link_open       (link_open),
+        .link_open_pending (link_open_pending),
         .credit_open     (credit_open),
         .cum_next        (advance_cum_seq),
         .pending_next    (advance_pending),
diff -ruN a/rtl/ackagg_bank_advance.v b/rtl/ackagg_bank_advance.v
--- a/rtl/ackagg_bank_advance.v
+++ b/rtl/ackagg_bank_advance.v
@@ -22,6 +22,7 @@
     input  [63:0] threshold_range,
     input  [63:0] last_range,
     input  [15:0] link_open,
+    input  [15:0] link_open_pending,
     input         credit_open,
     output [23:0] cum_next,
     output        pending_next,
@@ -91,7 +92,7 @@
     wire due_count = due_now | (due_below & ~reach_last) | (due_run & reach_threshold);
     wire due = may_emit & (due_early | due_count);
 
-    assign emit = due & credit_open & link_open[port];
+    assign emit = due & credit_open & (fwd_pending ? link_open_pending[port] : link_open[port]);
     assign pending_next = (fwd_pending & ~may_emit) | (due & ~emit);
     assign restamp = lag_zero & moved;
 
diff -ruN a/rtl/ackagg_east_buffer.v b/rtl/ackagg_east_buffer.v
--- a/rtl/ackagg_east_buffer.v
+++ b/rtl/ackagg_east_buffer.v
@@ -22,7 +22,9 @@
     output [ACK_W-1:0] prop_ack,
     input              prop_grant,
     output reg         credit_valid,
-    output reg [3:0]   credit_link
+    output reg [3:0]   credit_link,
+    output [7:0]       entry_valid,
+    output [31:0]      entry_link
 );
 
     localparam DEPTH = 8;
@@ -57,6 +59,7 @@
 
             assign words[i*WORD_W +: WORD_W] = word;
             assign link = word[WORD_W-1 -: 4];
+            assign entry_link[4*i +: 4] = link;
 
             // offer
             assign eligible[i] = valid[i] & link_space[link];
@@ -115,6 +118,8 @@
     assign prop_link = prop_word[WORD_W-1 -: 4];
     assign prop_ack = prop_word[ACK_W-1:0];
 
+    assign entry_valid = valid;
+
     // occupancy
     always @(posedge clk) begin
         if (rst)
diff -ruN a/rtl/ackagg_hot_link.v b/rtl/ackagg_hot_link.v
--- a/rtl/ackagg_hot_link.v
+++ b/rtl/ackagg_hot_link.v
@@ -0,0 +1,47 @@
+// Hot mark of one egress link
+//
+// A link becomes hot when two east buffers lose offers for it in one cycle,
+// so that three or more offered it an entry, or when its skid holds two
+// entries. It stays hot for eight cycles after the last such event or lost
+// offer. Two buffers alone that share a link keep it free, since the link
+// then carries what they offer without a cap. The banks read the mark as a stop
+// bit, and the east buffers pass the link over while they can send to others.
+module ackagg_hot_link #(
+    parameter NUM_BANKS = 8,
+    parameter LINK = 0
+) (
+    input                    clk,
+    input                    rst,
+    input  [NUM_BANKS-1:0]   lost,
+    input  [4*NUM_BANKS-1:0] lost_link,
+    input                    full,
+    output                   hot
+);
+
+    wire [NUM_BANKS-1:0] lost_here;
+
+    genvar b;
+    generate
+        for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_bank
+            assign lost_here[b] = lost[b] & (lost_link[4*b +: 4] == LINK);
+        end
+    endgenerate
+
+    reg [2:0] count;
+
+    wire several_lost = |(lost_here & (lost_here - {{(NUM_BANKS-1){1'b0}}, 1'b1}));
+    wire start = several_lost | full;
+    wire again = (|lost_here) & (count != 3'd0);
+
+    always @(posedge clk) begin
+        if (rst)
+            count <= 3'd0;
+        else if (start | again)
+            count <= 3'd7;
+        else if (count != 3'd0)
+            count <= count - 3'd1;
+    end
+
+    assign hot = (count != 3'd0);
+
+endmodule
diff -ruN a/rtl/ackagg_link_arbiter.v b/rtl/ackagg_link_arbiter.v
--- a/rtl/ackagg_link_arbiter.v
+++ b/rtl/ackagg_link_arbiter.v
@@ -69,7 +69,7 @@
         if (rst)
             upper <= {NUM_BANKS{1'b1}};
         else if (push_valid)
-            upper <= ~grant_seen[NUM_BANKS:1];
+            upper <= grant_seen[NUM_BANKS-1:0];
     end
 
 endmodule
diff -ruN a/rtl/ackagg_pass_over.v b/rtl/ackagg_pass_over.v
--- a/rtl/ackagg_pass_over.v
+++ b/rtl/ackagg_pass_over.v
@@ -0,0 +1,71 @@
+// Pass-over of busy links at one east buffer
+//
+// A link is busy while it is hot (offers for it lose, or its skid was full a
+// few cycles ago). While the buffer holds an entry that it can send to a link
+// that is not busy, we hide the space of the busy links from it, so it sends
+// that entry first and the busy links take only its idle cycles. The flag
+// that such an entry exists is a register, so the only logic on the buffer's
+// offer path is the gate on each space bit. Whether this cycle's offer leaves
+// is known only late, from the link arbiters, so the flag is prepared for
+// both cases and the grant selects.
+module ackagg_pass_over (
+    input             clk,
+    input             rst,
+    input             push_valid,
+    input      [3:0]  push_link,
+    input             prop_valid,
+    input      [3:0]  prop_link,
+    input             prop_grant,
+    input      [7:0]  entry_valid,
+    input      [31:0] entry_link,
+    input      [15:0] link_space,
+    input      [15:0] busy,
+    output     [15:0] space_offered,
+    output reg        lost,
+    output reg [3:0]  lost_link
+);
+
+    reg other;
+
+    // entries that a link which is not busy can take
+    wire [7:0] ready;
+
+    genvar i;
+    generate
+        for (i = 0; i < 8; i = i + 1) begin : g_entry
+            wire [3:0] link = entry_link[4*i +: 4];
+            assign ready[i] = entry_valid[i] & ~busy[link] & link_space[link];
+        end
+    endgenerate
+
+    // The granted entry leaves, and it is one of the ready ones unless its
+    // link is busy.
+    wire several = |(ready & (ready - 8'd1));
+    wire one = |ready;
+    wire push_ready = push_valid & ~busy[push_link] & link_space[push_link];
+    wire taken_ready = ~busy[prop_link];
+
+    always @(posedge clk) begin
+        if (rst)
+            other <= 1'b0;
+        else if (prop_grant)
+            other <= several | (one & ~taken_ready) | push_ready;
+        else
+            other <= one | push_ready;
+    end
+
+    assign space_offered = link_space & ~(busy & {16{other}});
+
+    // lost offers, for the link's hot mark
+    always @(posedge clk) begin
+        if (rst)
+            lost <= 1'b0;
+        else
+            lost <= prop_valid & ~prop_grant;
+    end
+
+    always @(posedge clk) begin
+        lost_link <= prop_link;
+    end
+
+endmodule
