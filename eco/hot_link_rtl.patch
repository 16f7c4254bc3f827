diff -ruN a/rtl/ackagg.v b/rtl/ackagg.v
--- a/rtl/ackagg.v
+++ b/rtl/ackagg.v
@@ -49,6 +49,7 @@
     localparam ACK_W = PAIR_W + 24;
     localparam OP_W = 2 + 7 + 24 + 8;
     localparam LINKS = 16;
+    localparam EAST_DEPTH = 12;
 
     // clocks and resets
     input clk;
@@ -147,13 +148,19 @@
     wire [64*NUM_BANKS-1:0] cmd_window;
 
     // east side
-    wire [NUM_BANKS-1:0] prop_valid;
-    wire [4*NUM_BANKS-1:0] prop_link;
-    wire [ACK_W*NUM_BANKS-1:0] prop_ack;
-    wire [NUM_BANKS*LINKS-1:0] link_grant;
-    reg [NUM_BANKS-1:0] prop_grant;
+    wire [2*NUM_BANKS-1:0] prop_valid;
+    wire [8*NUM_BANKS-1:0] prop_link;
+    wire [2*ACK_W*NUM_BANKS-1:0] prop_ack;
+    wire [2*LINKS*NUM_BANKS-1:0] prop_request;
+    wire [2*NUM_BANKS*LINKS-1:0] link_grant;
+    reg [2*NUM_BANKS-1:0] prop_grant;
     wire [LINKS-1:0] link_space;
+    wire [LINKS-1:0] link_space_next;
     wire [LINKS-1:0] link_stop;
+    wire [LINKS-1:0] link_hot;
+    wire [LINKS-1:0] link_hot_next;
+    wire [2*NUM_BANKS-1:0] offer_lost;
+    wire [8*NUM_BANKS-1:0] offer_lost_link;
     wire [LINKS-1:0] push_valid;
     wire [LINKS*ACK_W-1:0] push_ack;
 
@@ -277,12 +284,31 @@
             wire [23:0] ack_seq;
             wire ret_valid;
             wire [4+ACK_W-1:0] ret_data;
-            wire east_credit_valid;
-            wire [3:0] east_credit_link;
-            wire credit_valid;
-            wire [3:0] credit_link;
+            wire [1:0] east_credit_valid;
+            wire [7:0] east_credit_link;
+            wire credit_beat;
+            wire [9:0] credit_data;
+            wire [1:0] credit_valid;
+            wire [7:0] credit_link;
             wire stop_valid;
             wire [LINKS-1:0] stop;
+            wire [LINKS-1:0] hot;
+            wire [EAST_DEPTH-1:0] entry_valid;
+            wire [EAST_DEPTH-1:0] entry_head;
+            wire [4*EAST_DEPTH-1:0] entry_link;
+            wire [LINKS-1:0] space_offered;
+
+            // A copy of the links' space bits for this bank's east buffer.
+            // The skid bits drive every buffer's offers at the start of the
+            // east end's longest path, and one copy a bank cuts their fanout.
+            reg [LINKS-1:0] bank_space;
+
+            always @(posedge clk) begin
+                if (rst_east)
+                    bank_space <= {LINKS{1'b1}};
+                else
+                    bank_space <= link_space_next;
+            end
 
             ackagg_bank_arbiter #(
                 .NUM_BANKS(NUM_BANKS),
@@ -326,7 +352,8 @@
 
             ackagg_bank #(
                 .NUM_BANKS(NUM_BANKS),
-                .BANK(bank)
+                .BANK(bank),
+                .EAST_DEPTH(EAST_DEPTH)
             ) u_bank (
                 .clk(clk),
                 .rst(rst_bank[bank]),
@@ -346,6 +373,7 @@
                 .credit_valid(credit_valid),
                 .credit_link(credit_link),
                 .stop(stop),
+                .hot(hot),
                 .init_done(bank_init_done[bank]),
                 .ev_record(ev_record[bank]),
                 .ev_duplicate(ev_duplicate[bank]),
@@ -370,7 +398,8 @@
             );
 
             ackagg_east_buffer #(
-                .NUM_BANKS(NUM_BANKS)
+                .NUM_BANKS(NUM_BANKS),
+                .DEPTH(EAST_DEPTH)
             ) u_east_buffer (
                 .clk(clk),
                 .rst(rst_east),
@@ -378,71 +407,119 @@
                 .push_valid(ret_valid),
                 .push_link(ret_data[4+ACK_W-1 -: 4]),
                 .push_ack(ret_data[ACK_W-1:0]),
-                .link_space(link_space),
-                .prop_valid(prop_valid[bank]),
-                .prop_link(prop_link[4*bank +: 4]),
-                .prop_ack(prop_ack[ACK_W*bank +: ACK_W]),
-                .prop_grant(prop_grant[bank]),
+                .link_space(space_offered),
+                .prop_valid(prop_valid[2*bank +: 2]),
+                .prop_link(prop_link[8*bank +: 8]),
+                .prop_ack(prop_ack[2*ACK_W*bank +: 2*ACK_W]),
+                .prop_request(prop_request[2*LINKS*bank +: 2*LINKS]),
+                .prop_grant(prop_grant[2*bank +: 2]),
                 .credit_valid(east_credit_valid),
-                .credit_link(east_credit_link)
+                .credit_link(east_credit_link),
+                .entry_valid(entry_valid),
+                .entry_head(entry_head),
+                .entry_link(entry_link)
+            );
+
+            ackagg_pass_over #(
+                .DEPTH(EAST_DEPTH)
+            ) u_pass_over (
+                .clk(clk),
+                .rst(rst_east),
+                .push_valid(ret_valid),
+                .push_link(ret_data[4+ACK_W-1 -: 4]),
+                .prop_valid(prop_valid[2*bank +: 2]),
+                .prop_link(prop_link[8*bank +: 8]),
+                .prop_grant(prop_grant[2*bank +: 2]),
+                .entry_valid(entry_valid),
+                .entry_head(entry_head),
+                .entry_link(entry_link),
+                .link_space(bank_space),
+                .busy(link_hot),
+                .busy_next(link_hot_next),
+                .space_offered(space_offered),
+                .lost(offer_lost[2*bank +: 2]),
+                .lost_link(offer_lost_link[8*bank +: 8])
             );
 
             // credits and stop bits travel back beside the return bus
             ackagg_station #(
-                .W(4)
+                .W(10)
             ) u_credit_station (
                 .clk(clk),
                 .rst(rst_bank[bank]),
                 .scan_en(scan_en),
-                .in_valid(east_credit_valid),
-                .in_data(east_credit_link),
-                .out_valid(credit_valid),
-                .out_data(credit_link)
+                .in_valid(|east_credit_valid),
+                .in_data({east_credit_valid[1], east_credit_link[7:4], east_credit_valid[0], east_credit_link[3:0]}),
+                .out_valid(credit_beat),
+                .out_data(credit_data)
             );
 
+            assign credit_valid = {credit_data[9], credit_data[4]} & {2{credit_beat}};
+            assign credit_link = {credit_data[8:5], credit_data[3:0]};
+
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
 
-    // a buffer's proposal goes to one link only
-    integer grant_bank;
+    // each offer of a buffer goes to one link only
+    integer grant_offer;
     integer grant_link;
     always @(*) begin
-        prop_grant = {NUM_BANKS{1'b0}};
-        for (grant_bank = 0; grant_bank < NUM_BANKS; grant_bank = grant_bank + 1) begin
+        prop_grant = {2*NUM_BANKS{1'b0}};
+        for (grant_offer = 0; grant_offer < 2 * NUM_BANKS; grant_offer = grant_offer + 1) begin
             for (grant_link = 0; grant_link < LINKS; grant_link = grant_link + 1) begin
-                prop_grant[grant_bank] = prop_grant[grant_bank] | link_grant[NUM_BANKS*grant_link + grant_bank];
+                prop_grant[grant_offer] = prop_grant[grant_offer] | link_grant[2*NUM_BANKS*grant_link + grant_offer];
             end
         end
     end
 
     genvar link;
+    genvar ask;
     generate
         for (link = 0; link < LINKS; link = link + 1) begin : g_link
+            // the offers that ask this link, two for each buffer
+            wire [2*NUM_BANKS-1:0] link_asks;
+
+            for (ask = 0; ask < 2 * NUM_BANKS; ask = ask + 1) begin : g_ask
+                assign link_asks[ask] = prop_request[LINKS*ask + link];
+            end
+
             ackagg_link_arbiter #(
                 .NUM_BANKS(NUM_BANKS),
                 .LINK(link)
             ) u_link_arbiter (
                 .clk(clk),
                 .rst(rst_east),
-                .prop_valid(prop_valid),
-                .prop_link(prop_link),
+                .asks(link_asks),
                 .prop_ack(prop_ack),
-                .grant(link_grant[NUM_BANKS*link +: NUM_BANKS]),
+                .grant(link_grant[2*NUM_BANKS*link +: 2*NUM_BANKS]),
                 .push_valid(push_valid[link]),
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
+                .hot(link_hot[link]),
+                .hot_next(link_hot_next[link])
+            );
+
             ackagg_egress_link #(
                 .NUM_BANKS(NUM_BANKS)
             ) u_egress (
@@ -455,6 +532,7 @@
                 .out_valid(out_valid[link]),
                 .out_ack(out_ack[ACK_W*link +: ACK_W]),
                 .space(link_space[link]),
+                .space_next(link_space_next[link]),
                 .stop(link_stop[link])
             );
         end
diff -ruN a/rtl/ackagg_axi_slave.v b/rtl/ackagg_axi_slave.v
--- a/rtl/ackagg_axi_slave.v
+++ b/rtl/ackagg_axi_slave.v
@@ -135,7 +135,15 @@
     // channel outputs
     // Handshakes are also qualified with the pin, so nothing is taken at an edge where
     // axi_rst_n is already low but its registered copy has not reached the slave yet.
-    assign bus_open = ~axi_rst_bus;
+    // The outputs are closed by a first register of the pin as well, so they fall at
+    // the first edge that samples axi_rst_n low, one edge ahead of the tree's leaf.
+    reg axi_pin;
+
+    always @(posedge axi_clk) begin
+        axi_pin <= ~axi_rst_n;
+    end
+
+    assign bus_open = ~axi_rst_bus & ~axi_pin;
 
     assign s_axi_awready = ~aw_full & bus_open;
     assign s_axi_wready = ~w_full & bus_open;
diff -ruN a/rtl/ackagg_bank.v b/rtl/ackagg_bank.v
--- a/rtl/ackagg_bank.v
+++ b/rtl/ackagg_bank.v
@@ -8,6 +8,7 @@
 module ackagg_bank #(
     parameter NUM_BANKS = 8,
     parameter BANK = 0,
+    parameter EAST_DEPTH = 12,
     parameter PAIR_W = (NUM_BANKS <= 8) ? 10 : $clog2(128 * NUM_BANKS)
 ) (
     input                   clk,
@@ -25,9 +26,10 @@
     output reg [3:0]        ack_link,
     output reg [PAIR_W-1:0] ack_pair,
     output reg [23:0]       ack_seq,
-    input                   credit_valid,
-    input  [3:0]            credit_link,
+    input  [1:0]            credit_valid,
+    input  [7:0]            credit_link,
     input  [15:0]           stop,
+    input  [15:0]           hot,
     output reg              init_done,
     output reg              ev_record,
     output reg              ev_duplicate,
@@ -38,8 +40,11 @@
     output [63:0]           cmd_window
 );
 
-    localparam EAST_DEPTH = 8;
     localparam LINK_CAP = 6;
+    localparam STOP_CAP = 3;
+    // entries of all hot links together, so that a burst to a link whose
+    // hot mark is still clear leaves at least one credit for the others
+    localparam HOT_CAP = EAST_DEPTH - LINK_CAP - 1;
 
     localparam KIND_RECORD = 2'd0;
     localparam KIND_OPEN = 2'd1;
@@ -376,14 +381,67 @@
     // The counters take an emit one cycle late, from the write-back register,
     // to keep them off the M2 path. The check here counts that emit in.
     wire        credit_open = (credits > {3'd0, result_ack});
+    wire        credit_spare = (credits > {3'd0, result_ack} + 4'd1);
     wire [15:0] link_open;
+    wire [15:0] link_open_pending;
+    wire [15:0] link_turn_blocked;
+
+    // turn for the last entry of a hot link
+    reg       turn_held;
+    reg [6:0] turn_row;
+    reg [3:0] turn_link;
+    reg [2:0] turn_refused;
+
+    wire turn_other = turn_held & (turn_row != m1_row);
+
+    // Room for one more hot entry. The sum of the hot links' entries is
+    // registered, from the marks and counts of the cycle before, so that it
+    // stays off the M2 path; the emit in the write-back register, which that
+    // sum does not hold yet, selects the flag with one entry less of room.
+    // A link whose mark has just come is counted a cycle late, which only
+    // the LINK_CAP entries of a burst can be.
+    reg  [3:0] hot_entries;
+    reg        hot_room_q;
+    reg        hot_room_short_q;
+    wire       hot_extra = result_ack & hot[result_link];
+    wire       hot_room = hot_extra ? hot_room_short_q : hot_room_q;
+    integer    hot_i;
+
+    always @* begin
+        hot_entries = 4'd0;
+        for (hot_i = 0; hot_i < 16; hot_i = hot_i + 1)
+            if (hot[hot_i])
+                hot_entries = hot_entries + {1'b0, link_count[hot_i]};
+        hot_entries = hot_entries + {3'd0, hot_extra};
+    end
+
+    always @(posedge clk) begin
+        if (rst) begin
+            hot_room_q <= 1'b1;
+            hot_room_short_q <= 1'b1;
+        end else begin
+            hot_room_q <= hot_entries < HOT_CAP;
+            hot_room_short_q <= hot_entries < HOT_CAP - 1;
+        end
+    end
 
     genvar link;
     generate
         for (link = 0; link < 16; link = link + 1) begin : g_link_open
             wire pending = result_ack && result_link == link;
             wire [3:0] outstanding = {1'b0, link_count[link]} + {3'd0, pending};
-            assign link_open[link] = ~stop[link] & (outstanding < LINK_CAP);
+            wire second_taken = turn_other & (turn_link == link);
+            wire second_reserved = (outstanding == STOP_CAP - 1) & second_taken;
+
+            // A held link gets nothing more. A hot link gets one entry, and
+            // two more for pairs that are already pending. While another pair
+            // of the bank holds the turn for the link, the last entry waits
+            // for that pair, so the pairs of the link take turns in the order
+            // of their records. A hot link never gets the last credit, and
+            // the hot links together never more than HOT_CAP entries.
+            assign link_open[link] = ~stop[link] & (hot[link] ? (outstanding == 4'd0) & credit_spare & hot_room : (outstanding < LINK_CAP));
+            assign link_open_pending[link] = ~stop[link] & (hot[link] ? (outstanding < STOP_CAP) & ~second_reserved & credit_spare & hot_room : (outstanding < LINK_CAP));
+            assign link_turn_blocked[link] = ~stop[link] & hot[link] & second_reserved & credit_spare & hot_room;
         end
     endgenerate
 
@@ -410,6 +468,7 @@
         .threshold_range (m1_threshold_range),
         .last_range      (m1_last_range),
         .link_open       (link_open),
+        .link_open_pending (link_open_pending),
         .credit_open     (credit_open),
         .cum_next        (advance_cum_seq),
         .pending_next    (advance_pending),
@@ -421,6 +480,7 @@
     reg [1:0] result_kind;
     reg       result_beyond;
     reg       result_duplicate;
+    reg       result_turn_blocked;
 
     always @(posedge clk) begin
         if (rst) begin
@@ -450,10 +510,44 @@
         result_age <= m1_age;
         result_beyond <= m1_beyond;
         result_duplicate <= m1_duplicate;
+        result_turn_blocked <= m1_may_emit & m1_fwd_pending & credit_open & link_turn_blocked[m1_port];
+    end
+
+    // turn update from the write-back register
+    // The turn goes to the first pair of a hot link that the bank defers
+    // while no turn is held. It is given up once that pair is no longer
+    // deferred for the link, when the link cools, and at the eighth other
+    // deferred pair refused while the last entry is free, so that a pair
+    // whose records have stopped does not keep the entry.
+    wire result_pending = result_state[59];
+    wire result_may_emit = result_kind == KIND_RECORD || result_kind == KIND_SWEEP;
+    wire turn_take = result_valid & result_may_emit & result_pending & ~result_emit & hot[result_link];
+    wire turn_done = result_valid & (result_row == turn_row) & ~(result_pending & (result_link == turn_link));
+    wire turn_lapse = result_valid & result_turn_blocked & (turn_refused == 3'd7);
+    wire turn_pass = result_valid & result_turn_blocked;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            turn_held <= 1'b0;
+        end else if (turn_held) begin
+            turn_held <= ~(turn_done | turn_lapse | ~hot[turn_link]);
+        end else begin
+            turn_held <= turn_take;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (~turn_held & turn_take) begin
+            turn_row <= result_row;
+            turn_link <= result_link;
+            turn_refused <= 3'd0;
+        end else if (turn_pass) begin
+            turn_refused <= turn_refused + 3'd1;
+        end
     end
 
     // credits for the east buffer
-    wire credit_load = rst | result_ack | credit_valid;
+    wire credit_load = rst | result_ack | (|credit_valid);
     wire credit_clk;
 
     ackagg_clock_gate u_credit_gate (
@@ -467,14 +561,14 @@
         if (rst) begin
             credits <= EAST_DEPTH;
         end else begin
-            credits <= credits - {3'd0, result_ack} + {3'd0, credit_valid};
+            credits <= credits - {3'd0, result_ack} + {3'd0, credit_valid[0]} + {3'd0, credit_valid[1]};
         end
     end
 
     generate
         for (link = 0; link < 16; link = link + 1) begin : g_link_count
             wire taken = result_ack && result_link == link;
-            wire returned = credit_valid && credit_link == link;
+            wire returned = (credit_valid[0] && credit_link[3:0] == link) || (credit_valid[1] && credit_link[7:4] == link);
 
             always @(posedge credit_clk) begin
                 if (rst) begin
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
@@ -1,132 +1,267 @@
 // East buffer at the end of one return bus
 //
-// Eight entries of {link, ack} kept in arrival order, position 0 oldest.
-// Every cycle we offer the oldest entry whose egress link has room, so a
-// held link only parks its own entries while the others keep moving. When
-// the link arbiter takes the offer the entry is removed, the younger ones
-// close the gap, and the link goes back to the bank as a credit.
+// Twelve slots of {link, ack}. A push takes the lowest free slot and an age
+// matrix keeps the order of arrival, so entries never move and a slot's
+// register is written only by the push. Every cycle we offer two entries: the
+// oldest one whose egress link has room, and the oldest one after it for
+// another link with room. The bank pushes at most one entry a cycle, so a
+// buffer that fell behind catches up as soon as its links are free. Each offer
+// is the oldest entry of its link, so a link's acknowledgments leave in order.
+// Each granted entry frees its slot and goes back to the bank as a credit.
 module ackagg_east_buffer #(
     parameter NUM_BANKS = 8,
     parameter PAIR_W = (NUM_BANKS <= 8) ? 10 : $clog2(128 * NUM_BANKS),
-    parameter ACK_W = PAIR_W + 24
+    parameter ACK_W = PAIR_W + 24,
+    parameter DEPTH = 12
 ) (
-    input              clk,
-    input              rst,
-    input              scan_en,
-    input              push_valid,
-    input  [3:0]       push_link,
-    input  [ACK_W-1:0] push_ack,
-    input  [15:0]      link_space,
-    output             prop_valid,
-    output [3:0]       prop_link,
-    output [ACK_W-1:0] prop_ack,
-    input              prop_grant,
-    output reg         credit_valid,
-    output reg [3:0]   credit_link
+    input                clk,
+    input                rst,
+    input                scan_en,
+    input                push_valid,
+    input  [3:0]         push_link,
+    input  [ACK_W-1:0]   push_ack,
+    input  [15:0]        link_space,
+    output [1:0]         prop_valid,
+    output [7:0]         prop_link,
+    output [2*ACK_W-1:0] prop_ack,
+    output [31:0]        prop_request,
+    input  [1:0]         prop_grant,
+    output reg [1:0]     credit_valid,
+    output reg [7:0]     credit_link,
+    output [DEPTH-1:0]   entry_valid,
+    output [DEPTH-1:0]   entry_head,
+    output [4*DEPTH-1:0] entry_link
 );
 
-    localparam DEPTH = 8;
     localparam WORD_W = 4 + ACK_W;
 
     reg  [DEPTH-1:0]        valid;
     wire [DEPTH*WORD_W-1:0] words;
-    wire [DEPTH:0]          valid_ext;
+    wire [DEPTH*4-1:0]      links;
     wire [DEPTH-1:0]        eligible;
-    wire [DEPTH:0]          eligible_seen;
-    wire [DEPTH-1:0]        select;
-    wire [DEPTH-1:0]        shift;
-    wire [DEPTH-1:0]        load_push;
-    wire [DEPTH-1:0]        valid_next;
-    wire [WORD_W-1:0]       push_word;
-    wire [DEPTH*WORD_W-1:0] select_words;
-
-    assign valid_ext = {1'b0, valid};
-    assign eligible_seen[0] = 1'b0;
-    assign push_word = {push_link, push_ack};
+    wire [DEPTH-1:0]        free_seen;
+    wire [DEPTH-1:0]        push_slot;
+    wire [DEPTH-1:0]        first;
+    wire [DEPTH-1:0]        second;
+    wire [DEPTH-1:0]        next_in_link;
+    wire [DEPTH-1:0]        head_next;
+    wire [DEPTH*DEPTH-1:0]  older;
+
+    // Heads: the oldest entry of each link in the buffer. Only heads are
+    // offered, so the two offers always name two links and the second offer
+    // needs no compare of links on the late path.
+    reg [DEPTH-1:0] head;
+    wire [DEPTH-1:0] push_link_entries;
+    wire             push_head;
+
+    // at least two bits set, in groups of four so that it stays shallow
+    localparam GROUPS = (DEPTH + 3) / 4;
+
+    function automatic several(input [DEPTH-1:0] bits);
+        reg [4*GROUPS-1:0] padded;
+        reg [GROUPS-1:0]   any_in;
+        reg [GROUPS-1:0]   two_in;
+        reg                two_groups;
+        integer g;
+        integer a;
+        integer b;
+        begin
+            padded = {{(4*GROUPS-DEPTH){1'b0}}, bits};
+            two_groups = 1'b0;
+            for (g = 0; g < GROUPS; g = g + 1) begin
+                any_in[g] = |padded[4*g +: 4];
+                two_in[g] = 1'b0;
+                for (a = 0; a < 4; a = a + 1)
+                    for (b = a + 1; b < 4; b = b + 1)
+                        two_in[g] = two_in[g] | (padded[4*g + a] & padded[4*g + b]);
+            end
+            for (a = 0; a < GROUPS; a = a + 1)
+                for (b = a + 1; b < GROUPS; b = b + 1)
+                    two_groups = two_groups | (any_in[a] & any_in[b]);
+            several = (|two_in) | two_groups;
+        end
+    endfunction
+
+    // Age matrix: ahead[i][j], for i < j, is set while slot i is older than
+    // slot j. A push makes its slot younger than every other.
+    reg [DEPTH*DEPTH-1:0] ahead;
+
+    genvar i, j;
+    generate
+        for (i = 0; i < DEPTH; i = i + 1) begin : g_order
+            for (j = 0; j < DEPTH; j = j + 1) begin : g_other
+                if (j < i) begin : g_lower
+                    assign older[DEPTH*i + j] = ahead[DEPTH*j + i];
+                end else if (j > i) begin : g_upper
+                    assign older[DEPTH*i + j] = ~ahead[DEPTH*i + j];
+                end else begin : g_self
+                    assign older[DEPTH*i + j] = 1'b0;
+                end
+            end
+        end
+    endgenerate
+
+    // older[DEPTH*i + j] is set while slot j is older than slot i
+
+    // push into the lowest free slot
+    assign free_seen[0] = 1'b0;
+    generate
+        for (i = 0; i < DEPTH; i = i + 1) begin : g_free
+            if (i > 0) begin : g_next
+                assign free_seen[i] = free_seen[i-1] | ~valid[i-1];
+            end
+            assign push_slot[i] = ~valid[i] & ~free_seen[i];
+        end
+    endgenerate
 
-    genvar i;
     generate
         for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
             reg  [WORD_W-1:0] word;
-            wire [3:0]        link;
-            wire              last_valid;
-            wire              first_free;
-            wire              enable;
+            wire [DEPTH-1:0]  elders;
+            wire [DEPTH-1:0]  other_link;
+            wire              load;
             wire              entry_clk;
-            wire [WORD_W-1:0] word_next;
 
             assign words[i*WORD_W +: WORD_W] = word;
-            assign link = word[WORD_W-1 -: 4];
+            assign links[4*i +: 4] = word[WORD_W-1 -: 4];
+            assign entry_link[4*i +: 4] = links[4*i +: 4];
+            assign elders = older[DEPTH*i +: DEPTH];
 
-            // offer
-            assign eligible[i] = valid[i] & link_space[link];
-            assign eligible_seen[i+1] = eligible_seen[i] | eligible[i];
-            assign select[i] = eligible[i] & ~eligible_seen[i];
-            assign select_words[i*WORD_W +: WORD_W] = {WORD_W{select[i]}} & word;
-
-            // The popped entry and every younger one move down by one.
-            assign shift[i] = prop_grant & eligible_seen[i+1];
-
-            // A push goes behind the youngest entry that remains.
-            assign last_valid = valid_ext[i] & ~valid_ext[i+1];
-            if (i == 0) begin : g_head
-                assign first_free = ~valid_ext[i];
-            end else begin : g_body
-                assign first_free = ~valid_ext[i] & valid_ext[i-1];
-            end
-            assign load_push[i] = push_valid & (prop_grant ? last_valid : first_free);
-
-            assign valid_next[i] = load_push[i] | (shift[i] ? valid_ext[i+1] : valid_ext[i]);
-
-            // entry storage
-            if (i == DEPTH - 1) begin : g_tail
-                assign enable = load_push[i];
-                assign word_next = push_word;
-            end else begin : g_move
-                assign enable = load_push[i] | (shift[i] & valid_ext[i+1]);
-                assign word_next = load_push[i] ? push_word : words[(i+1)*WORD_W +: WORD_W];
+            for (j = 0; j < DEPTH; j = j + 1) begin : g_compare
+                assign other_link[j] = (links[4*j +: 4] != links[4*i +: 4]);
             end
 
+            // The first offer has no older eligible head, the second
+            // exactly one.
+            wire [DEPTH-1:0] eligible_elders;
+            assign eligible[i] = head[i] & link_space[links[4*i +: 4]];
+            assign eligible_elders = eligible & elders;
+            assign first[i] = eligible[i] & ~|eligible_elders;
+            assign second[i] = eligible[i] & |eligible_elders & ~several(eligible_elders);
+
+            // A slot turns head when the older entry of its link leaves. At
+            // most one entry of a link leaves in a cycle, because the two
+            // offers name two links. The cases are prepared from the offers
+            // and the grants select, as they arrive late.
+            wire [DEPTH-1:0] link_elders;
+            wire             leaves;
+            wire             elder_leaves;
+            assign link_elders = valid & elders & ~other_link;
+            assign next_in_link[i] = valid[i] & |link_elders & ~several(link_elders);
+            assign leaves = (prop_grant[0] & first[i]) | (prop_grant[1] & second[i]);
+            assign elder_leaves = (prop_grant[0] & |(first & link_elders)) | (prop_grant[1] & |(second & link_elders));
+            assign head_next[i] = (head[i] & ~leaves) | (next_in_link[i] & elder_leaves) | (push_slot[i] & push_valid & push_head);
+
+            // storage, written only by a push
+            assign load = push_valid & push_slot[i];
+
             ackagg_clock_gate u_entry_gate (
                 .clk         (clk),
-                .enable      (enable),
+                .enable      (load),
                 .test_enable (scan_en),
                 .gated_clk   (entry_clk)
             );
 
             always @(posedge entry_clk) begin
-                word <= word_next;
+                word <= {push_link, push_ack};
             end
         end
     endgenerate
 
-    // oldest eligible entry
-    reg [WORD_W-1:0] prop_word;
-    integer k;
+    // the two offers
+    reg [WORD_W-1:0] first_word;
+    reg [WORD_W-1:0] second_word;
+    integer n;
 
     always @* begin
-        prop_word = {WORD_W{1'b0}};
-        for (k = 0; k < DEPTH; k = k + 1) begin
-            prop_word = prop_word | select_words[k*WORD_W +: WORD_W];
+        first_word = {WORD_W{1'b0}};
+        second_word = {WORD_W{1'b0}};
+        for (n = 0; n < DEPTH; n = n + 1) begin
+            first_word = first_word | ({WORD_W{first[n]}} & words[n*WORD_W +: WORD_W]);
+            second_word = second_word | ({WORD_W{second[n]}} & words[n*WORD_W +: WORD_W]);
+        end
+    end
+
+    // The offers' requests by link, decoded from the slots, so that a link
+    // arbiter needs no compare of the offered link on its path.
+    wire [15:0] first_request;
+    wire [15:0] second_request;
+    genvar l;
+
+    generate
+        for (l = 0; l < 16; l = l + 1) begin : g_request
+            wire [DEPTH-1:0] on_link;
+            for (j = 0; j < DEPTH; j = j + 1) begin : g_slot
+                assign on_link[j] = (links[4*j +: 4] == l);
+            end
+            assign first_request[l] = |(first & on_link);
+            assign second_request[l] = |(second & on_link);
+        end
+    endgenerate
+
+    assign prop_request = {second_request, first_request};
+    assign prop_valid = {|second, |eligible};
+    assign prop_link = {second_word[WORD_W-1 -: 4], first_word[WORD_W-1 -: 4]};
+    assign prop_ack = {second_word[ACK_W-1:0], first_word[ACK_W-1:0]};
+
+    assign entry_valid = valid;
+    assign entry_head = head;
+
+    // A pushed entry is a head when no entry of its link stays.
+    generate
+        for (i = 0; i < DEPTH; i = i + 1) begin : g_push_link
+            assign push_link_entries[i] = valid[i] & (links[4*i +: 4] == push_link);
         end
+    endgenerate
+
+    assign push_head = ~|push_link_entries
+                     | (~several(push_link_entries)
+                        & ((prop_grant[0] & |(first & push_link_entries)) | (prop_grant[1] & |(second & push_link_entries))));
+
+    always @(posedge clk) begin
+        if (rst)
+            head <= {DEPTH{1'b0}};
+        else
+            head <= head_next;
     end
 
-    assign prop_valid = eligible_seen[DEPTH];
-    assign prop_link = prop_word[WORD_W-1 -: 4];
-    assign prop_ack = prop_word[ACK_W-1:0];
+    // occupancy: granted slots free up, the push fills one
+    wire [DEPTH-1:0] leave = ({DEPTH{prop_grant[0]}} & first) | ({DEPTH{prop_grant[1]}} & second);
 
-    // occupancy
     always @(posedge clk) begin
         if (rst)
             valid <= {DEPTH{1'b0}};
         else
-            valid <= valid_next;
+            valid <= (valid & ~leave) | ({DEPTH{push_valid}} & push_slot);
+    end
+
+    // age order, updated with a push only
+    wire order_clk;
+    integer a;
+    integer b;
+
+    ackagg_clock_gate u_order_gate (
+        .clk         (clk),
+        .enable      (push_valid),
+        .test_enable (scan_en),
+        .gated_clk   (order_clk)
+    );
+
+    always @(posedge order_clk) begin
+        for (a = 0; a < DEPTH; a = a + 1) begin
+            for (b = a + 1; b < DEPTH; b = b + 1) begin
+                if (push_slot[b])
+                    ahead[DEPTH*a + b] <= 1'b1;
+                else if (push_slot[a])
+                    ahead[DEPTH*a + b] <= 1'b0;
+            end
+        end
     end
 
-    // credit back to the bank
+    // credits back to the bank
     always @(posedge clk) begin
         if (rst)
-            credit_valid <= 1'b0;
+            credit_valid <= 2'b00;
         else
             credit_valid <= prop_grant;
     end
diff -ruN a/rtl/ackagg_egress_link.v b/rtl/ackagg_egress_link.v
--- a/rtl/ackagg_egress_link.v
+++ b/rtl/ackagg_egress_link.v
@@ -19,6 +19,7 @@
     output reg             out_valid,
     output reg [ACK_W-1:0] out_ack,
     output                 space,
+    output                 space_next,
     output                 stop
 );
 
@@ -68,6 +69,7 @@
     // Entries fill in order, so three held means the second skid entry is
     // valid and two or more means the first one is.
     assign space = ~skid_valid[1];
+    assign space_next = ~second_valid_next;
     assign stop = skid_valid[0];
 
     // data registers
diff -ruN a/rtl/ackagg_hot_link.v b/rtl/ackagg_hot_link.v
--- a/rtl/ackagg_hot_link.v
+++ b/rtl/ackagg_hot_link.v
@@ -0,0 +1,61 @@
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
+    input  [2*NUM_BANKS-1:0] lost,
+    input  [8*NUM_BANKS-1:0] lost_link,
+    input                    full,
+    output                   hot,
+    output                   hot_next
+);
+
+    wire [2*NUM_BANKS-1:0] lost_here;
+
+    genvar b;
+    generate
+        for (b = 0; b < 2 * NUM_BANKS; b = b + 1) begin : g_offer
+            assign lost_here[b] = lost[b] & (lost_link[4*b +: 4] == LINK);
+        end
+    endgenerate
+
+    reg [2:0] count;
+
+    wire several_lost = |(lost_here & (lost_here - {{(2*NUM_BANKS-1){1'b0}}, 1'b1}));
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
+    // The mark is a register of its own, equal to a count above zero, since
+    // it gates the space bits at the start of the east buffers' offer path.
+    reg hot_mark;
+
+    assign hot_next = start | again | (count > 3'd1);
+
+    always @(posedge clk) begin
+        if (rst)
+            hot_mark <= 1'b0;
+        else
+            hot_mark <= hot_next;
+    end
+
+    assign hot = hot_mark;
+
+endmodule
diff -ruN a/rtl/ackagg_link_arbiter.v b/rtl/ackagg_link_arbiter.v
--- a/rtl/ackagg_link_arbiter.v
+++ b/rtl/ackagg_link_arbiter.v
@@ -1,4 +1,8 @@
 // Round-robin arbiter of one egress link over the east buffers' offers
+//
+// Each buffer offers two entries a cycle, always for two different links, so
+// a buffer asks this link with one offer at most. The grant goes back on the
+// offer that asked.
 module ackagg_link_arbiter #(
     parameter NUM_BANKS = 8,
     parameter LINK = 0,
@@ -7,10 +11,9 @@
 ) (
     input                        clk,
     input                        rst,
-    input  [NUM_BANKS-1:0]       prop_valid,
-    input  [4*NUM_BANKS-1:0]     prop_link,
-    input  [ACK_W*NUM_BANKS-1:0] prop_ack,
-    output [NUM_BANKS-1:0]       grant,
+    input  [2*NUM_BANKS-1:0]       asks,
+    input  [2*ACK_W*NUM_BANKS-1:0] prop_ack,
+    output [2*NUM_BANKS-1:0]       grant,
     output                       push_valid,
     output [ACK_W-1:0]           push_ack
 );
@@ -19,6 +22,9 @@
     reg  [NUM_BANKS-1:0] upper;
 
     wire [NUM_BANKS-1:0] request;
+    wire [NUM_BANKS-1:0] first_asks;
+    wire [NUM_BANKS-1:0] second_asks;
+    wire [NUM_BANKS-1:0] bank_grant;
     wire [NUM_BANKS-1:0] upper_request;
     wire [NUM_BANKS:0]   request_seen;
     wire [NUM_BANKS:0]   upper_seen;
@@ -35,7 +41,9 @@
     generate
         for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_bank
             // offers for this link
-            assign request[b] = prop_valid[b] & (prop_link[4*b +: 4] == LINK);
+            assign first_asks[b] = asks[2*b];
+            assign second_asks[b] = asks[2*b+1];
+            assign request[b] = first_asks[b] | second_asks[b];
             assign upper_request[b] = request[b] & upper[b];
 
             // first request from the pointer on, else first overall
@@ -43,10 +51,13 @@
             assign upper_seen[b+1] = upper_seen[b] | upper_request[b];
             assign first_request[b] = request[b] & ~request_seen[b];
             assign first_upper[b] = upper_request[b] & ~upper_seen[b];
-            assign grant[b] = upper_seen[NUM_BANKS] ? first_upper[b] : first_request[b];
-            assign grant_seen[b+1] = grant_seen[b] | grant[b];
+            assign bank_grant[b] = upper_seen[NUM_BANKS] ? first_upper[b] : first_request[b];
+            assign grant_seen[b+1] = grant_seen[b] | bank_grant[b];
+            assign grant[2*b] = bank_grant[b] & first_asks[b];
+            assign grant[2*b+1] = bank_grant[b] & second_asks[b];
 
-            assign granted_acks[ACK_W*b +: ACK_W] = {ACK_W{grant[b]}} & prop_ack[ACK_W*b +: ACK_W];
+            assign granted_acks[ACK_W*b +: ACK_W] = {ACK_W{grant[2*b]}} & prop_ack[2*ACK_W*b +: ACK_W]
+                                                 | {ACK_W{grant[2*b+1]}} & prop_ack[2*ACK_W*b+ACK_W +: ACK_W];
         end
     endgenerate
 
@@ -69,7 +80,7 @@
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
@@ -0,0 +1,109 @@
+// Pass-over of busy links at one east buffer
+//
+// A link is busy while it is hot (offers for it lose, or its skid was full a
+// few cycles ago). While the buffer holds entries for two or more links that
+// are not busy, we hide the space of the busy links from it, so both of its
+// offers go to those links and the busy links take only the offers that are
+// left over. Counting links and not entries matters: two entries for one link
+// fill only one offer, and the other must stay free for the busy links. A
+// granted offer takes one entry, so its link still counts when it holds
+// another or the push adds one. The hidden links are a register, loaded from
+// the next hot marks, so the only logic on the buffer's offer path is the
+// gate on each space bit.
+module ackagg_pass_over #(
+    parameter DEPTH = 12
+) (
+    input             clk,
+    input             rst,
+    input             push_valid,
+    input      [3:0]  push_link,
+    input      [1:0]  prop_valid,
+    input      [7:0]  prop_link,
+    input      [1:0]  prop_grant,
+    input      [DEPTH-1:0]   entry_valid,
+    input      [DEPTH-1:0]   entry_head,
+    input      [4*DEPTH-1:0] entry_link,
+    input      [15:0] link_space,
+    input      [15:0] busy,
+    input      [15:0] busy_next,
+    output     [15:0] space_offered,
+    output reg [1:0]  lost,
+    output reg [7:0]  lost_link
+);
+
+    reg [15:0] hidden;
+    reg        others;
+
+    // links that are not busy, have space and hold an entry, and those of
+    // them that hold two or more: an entry that is not its link's head has
+    // an older one beside it
+    reg [15:0] held_links;
+    reg [15:0] held_twice;
+    reg [15:0] entry_hit;
+    wire [15:0] ready_links = held_links & ~busy & link_space;
+    wire [15:0] ready_twice = held_twice & ready_links;
+    integer i;
+
+    always @* begin
+        held_links = 16'h0000;
+        held_twice = 16'h0000;
+        for (i = 0; i < DEPTH; i = i + 1) begin
+            entry_hit = {16{entry_valid[i]}} & (16'h0001 << entry_link[4*i +: 4]);
+            held_links = held_links | entry_hit;
+            held_twice = held_twice | (entry_hit & {16{~entry_head[i]}});
+        end
+    end
+
+    // at least one to four ready links
+    wire [15:0] ready_two = ready_links & (ready_links - 16'h0001);
+    wire [15:0] ready_three = ready_two & (ready_two - 16'h0001);
+    wire [15:0] ready_four = ready_three & (ready_three - 16'h0001);
+    wire [4:0]  at_least = {|ready_four, |ready_three, |ready_two, |ready_links, 1'b1};
+
+    // A granted offer leaves when it takes its link's last entry and the
+    // push is for another link. The push counts when its link is not
+    // counted yet.
+    wire first_refilled = push_valid & (push_link == prop_link[3:0]);
+    wire second_refilled = push_valid & (push_link == prop_link[7:4]);
+    wire first_counted = ready_links[prop_link[3:0]] & ~ready_twice[prop_link[3:0]] & ~first_refilled;
+    wire second_counted = ready_links[prop_link[7:4]] & ~ready_twice[prop_link[7:4]] & ~second_refilled;
+    wire push_new = push_valid & ~busy[push_link] & link_space[push_link] & ~ready_links[push_link];
+
+    // links needed now for two after the edge: two, plus those that leave,
+    // less a new one pushed
+    wire [2:0] base = push_new ? 3'd1 : 3'd2;
+    wire [2:0] first_leaves = base + {2'd0, first_counted};
+    wire [2:0] second_leaves = base + {2'd0, second_counted};
+    wire [2:0] both_leave = base + {2'd0, first_counted} + {2'd0, second_counted};
+
+    always @* begin
+        case (prop_grant)
+            2'b00: others = at_least[base];
+            2'b01: others = at_least[first_leaves];
+            2'b10: others = at_least[second_leaves];
+            default: others = at_least[both_leave];
+        endcase
+    end
+
+    always @(posedge clk) begin
+        if (rst)
+            hidden <= 16'h0000;
+        else
+            hidden <= busy_next & {16{others}};
+    end
+
+    assign space_offered = link_space & ~hidden;
+
+    // lost offers, for the link's hot mark
+    always @(posedge clk) begin
+        if (rst)
+            lost <= 2'b00;
+        else
+            lost <= prop_valid & ~prop_grant;
+    end
+
+    always @(posedge clk) begin
+        lost_link <= prop_link;
+    end
+
+endmodule
