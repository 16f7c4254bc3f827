diff -ruN a/tb/ackagg_tb.sv b/tb/ackagg_tb.sv
--- a/tb/ackagg_tb.sv
+++ b/tb/ackagg_tb.sv
@@ -180,6 +180,21 @@
   longint acks_per_link [LINKS];
   longint last_ack_cycle;
 
+  // Due acks of the traced pairs, each kept with its record's cycle until an
+  // ack of the pair covers it. A record whose cum_seq is covered by an ack
+  // of a later one had its own ack deferred.
+  bit trace_records;
+  logic [LINKS-1:0] trace_ports;
+  logic [23:0] trace_seq [PAIRS][$];
+  longint trace_cycle [PAIRS][$];
+  longint traced_records;
+  longint traced_covered;
+  longint traced_deferred;
+  longint traced_deferred_link [LINKS];
+  int traced_latency_max;
+  int traced_worst_pair;
+  longint traced_worst_cycle;
+
   // Sequences taken at the ingress, per pair. accepted_end is the first one
   // not yet taken and sent_end is one past the highest taken.
   logic [23:0] accepted_end [PAIRS];
@@ -320,6 +335,8 @@
     latency_min = 1 << 30;
     latency_max = 0;
     last_ack_cycle = 0;
+    trace_records = 1'b0;
+    trace_ports = '0;
     pt_latency_min = 1 << 30;
     pt_latency_max = 0;
     pt_flits = 0;
@@ -538,6 +555,11 @@
       exp_cycle[pair].push_back(cycle);
       exp_total++;
     end
+    if (trace_records && result.due && trace_ports[port[pair]]) begin
+      trace_seq[pair].push_back(result.ack);
+      trace_cycle[pair].push_back(cycle);
+      traced_records++;
+    end
     if (caught_up && cum_seq[pair] != last_ack[pair])
       pend_start[pair] = cycle;
   endtask
@@ -635,6 +657,7 @@
     int pair;
     logic [23:0] seq;
     logic [23:0] expected;
+    logic [23:0] covered;
     longint accepted_at;
     pair = int'(word[ACK_W-1:24]);
     seq = word[23:0];
@@ -669,6 +692,20 @@
         end
       end
     end
+    while (trace_seq[pair].size() != 0 && seq_not_before(trace_seq[pair][0], seq)) begin
+      covered = trace_seq[pair].pop_front();
+      accepted_at = trace_cycle[pair].pop_front();
+      traced_covered++;
+      if (covered != seq) begin
+        traced_deferred++;
+        traced_deferred_link[link]++;
+      end
+      if (cycle - accepted_at > traced_latency_max) begin
+        traced_latency_max = int'(cycle - accepted_at);
+        traced_worst_pair = pair;
+        traced_worst_cycle = accepted_at;
+      end
+    end
     if (expiry_check && !free_order[pair] && pend_start[pair] >= 0)
       judge_expiry(pair, 1'b1);
     if (min_pending_age > 0 && !free_order[pair] && pend_start[pair] >= 0 && cycle - pend_start[pair] < min_pending_age)
@@ -2060,6 +2097,183 @@
     wait_exact_drain(400);
     check_counters();
     check_pair_state(pair_at(5, 41));
+
+    // one link asked for two acks a cycle
+    test_hot_link(5);
+  endtask
+
+  // Spread traffic: ingress link b carries one record a cycle for bank b.
+  // Each bank has two pairs on every egress link (rows 40 + link and
+  // 56 + link), and its records for one link take turns between them, so no
+  // pair comes in two cycles running. Records that are not for the hot link
+  // go to the bank's own links 2b and 2b + 1, as in the workload, so the bank
+  // that owns the hot link sends it more than a quarter.
+  localparam int SPREAD_FIXED = 0;
+  localparam int SPREAD_RANDOM = 1;
+  localparam int SPREAD_ANY_LINK = 2;
+
+  task automatic queue_spread(int hot, int order, int cycles);
+    int link;
+    int others;
+    bit second [LINKS];
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      others = 0;
+      for (int l = 0; l < LINKS; l++)
+        second[l] = 1'b0;
+      for (int n = 0; n < cycles; n++) begin
+        case (order)
+          // every fourth record hot, two banks in each cycle
+          SPREAD_FIXED: begin
+            if ((n + b) % 4 == 0) begin
+              link = hot;
+            end else begin
+              link = 2 * b + others % 2;
+              others++;
+            end
+          end
+          SPREAD_RANDOM: link = ($urandom_range(3) == 0) ? hot : 2 * b + $urandom_range(1);
+          default: link = $urandom_range(LINKS - 1);
+        endcase
+        push_fresh(b, pair_at(b, 40 + 16 * int'(second[link]) + link), 8, 0);
+        second[link] = !second[link];
+      end
+    end
+  endtask
+
+  function automatic longint link_acks(int hot);
+    return (hot < 0) ? count_acks : acks_per_link[hot];
+  endfunction
+
+  // One phase of spread traffic, measured over a window after a warm-up.
+  // Acks of the pairs on links other than the hot one are traced from the
+  // records taken in the window to the acks that cover them. The hot link's
+  // rate leaves out the cycles in which it is held, and with no hot link
+  // (hot < 0) every link is traced and the rate is that of all acks.
+  task automatic spread_phase(int hot, int order, int window_cycles, int hold_from, int hold_cycles,
+                              output longint records, output real link_rate, output int latency_max,
+                              output real deferred_pct, output longint uncovered);
+    int warmup;
+    longint acks_start;
+    longint acks_held;
+    longint acks_released;
+    warmup = 200;
+    queue_spread(hot, order, warmup + window_cycles + 10);
+    repeat (warmup) @(negedge clk);
+
+    for (int p = 0; p < PAIRS; p++) begin
+      trace_seq[p].delete();
+      trace_cycle[p].delete();
+    end
+    traced_records = 0;
+    traced_covered = 0;
+    traced_deferred = 0;
+    traced_latency_max = 0;
+    for (int l = 0; l < LINKS; l++)
+      traced_deferred_link[l] = 0;
+    trace_ports = (hot < 0) ? '1 : ~LINKS'(1 << hot);
+    trace_records = 1'b1;
+    measure_records = 0;
+    measure_active = 1'b1;
+    acks_start = link_acks(hot);
+    repeat (hold_from) @(negedge clk);
+    acks_held = link_acks(hot);
+    if (hold_cycles > 0)
+      hold_mask = LINKS'(1 << hot);
+    repeat (hold_cycles) @(negedge clk);
+    hold_mask = '0;
+    acks_released = link_acks(hot);
+    repeat (window_cycles - hold_from - hold_cycles) @(negedge clk);
+    measure_active = 1'b0;
+    trace_records = 1'b0;
+    records = measure_records;
+    link_rate = real'(acks_held - acks_start + link_acks(hot) - acks_released) / real'(window_cycles - hold_cycles);
+
+    wait_links_idle(400);
+    wait_flush(2000);
+    check_counters();
+    latency_max = traced_latency_max;
+    deferred_pct = (traced_records == 0) ? 0.0 : 100.0 * real'(traced_deferred) / real'(traced_records);
+    uncovered = traced_records - traced_covered;
+  endtask
+
+  // Targets are judged once every phase has printed its figures.
+  task automatic judge_spread(string phase, int window_cycles, longint records, real hot_rate, int latency_max,
+                              real deferred_pct, longint uncovered, real deferred_limit, bit latency_bound,
+                              inout string misses[$]);
+    string links;
+    if (records < 8 * window_cycles)
+      misses.push_back($sformatf("%s phase takes %0d records in %0d cycles, below 8.0 a cycle", phase, records, window_cycles));
+    if (hot_rate < 0.80)
+      misses.push_back($sformatf("%s phase: hot link carries %0.3f acks a cycle, below 0.80", phase, hot_rate));
+    if (latency_bound && latency_max > MAX_LATENCY)
+      misses.push_back($sformatf("%s phase: a record on another link acknowledged after %0d cycles, over %0d (pair %0d on link %0d, taken at cycle %0d)",
+                                 phase, latency_max, MAX_LATENCY, traced_worst_pair, port[traced_worst_pair], traced_worst_cycle));
+    if (deferred_pct > deferred_limit) begin
+      links = "";
+      for (int l = 0; l < LINKS; l++)
+        if (traced_deferred_link[l] != 0)
+          links = {links, $sformatf(" %0d:%0d", l, traced_deferred_link[l])};
+      misses.push_back($sformatf("%s phase: %0.3f%% of other-link acks deferred, over %0.1f%% (link:count%s)",
+                                 phase, deferred_pct, deferred_limit, links));
+    end
+    if (uncovered != 0)
+      misses.push_back($sformatf("%s phase: %0d records on other links never acknowledged", phase, uncovered));
+  endtask
+
+  // Every bank sends a quarter of its records to the hot link at threshold 1,
+  // over two acks a cycle for a link that carries one, and the rest to its
+  // own two links. The records come in a fixed order, then in the same order
+  // with the hot link held for 1,000 cycles, then with each record's link
+  // drawn at random. A case with no hot link, every record's link drawn over
+  // all sixteen, runs first.
+  task automatic test_hot_link(int hot);
+    string misses [$];
+    longint records;
+    real link_rate;
+    int latency_max;
+    real deferred_pct;
+    longint uncovered;
+    watchdog_limit = cycle + 20000;
+    exact_acks = 1'b0;
+    ready_percent = 100;
+    for (int b = 0; b < NUM_BANKS; b++)
+      for (int l = 0; l < LINKS; l++)
+        open_pair_command(pair_at(b, 56 + l), 24'($urandom()), 4'(l));
+
+    // every record's link drawn over all sixteen, no hot link
+    spread_phase(-1, SPREAD_ANY_LINK, 2000, 0, 0, records, link_rate, latency_max, deferred_pct, uncovered);
+    $display("FIGURE random_link_acks_per_cycle %0.3f", link_rate);
+    $display("FIGURE random_link_deferred_pct %0.3f", deferred_pct);
+    $display("random links: %0d records in 2000 cycles, latency up to %0d cycles", records, latency_max);
+
+    spread_phase(hot, SPREAD_FIXED, 2000, 0, 0, records, link_rate, latency_max, deferred_pct, uncovered);
+    $display("FIGURE hot_link_fixed_records_per_cycle %0.3f", real'(records) / 2000.0);
+    $display("FIGURE hot_link_fixed_hot_acks_per_cycle %0.3f", link_rate);
+    $display("FIGURE hot_link_fixed_other_latency_max %0d", latency_max);
+    $display("FIGURE hot_link_fixed_other_deferred_pct %0.3f", deferred_pct);
+    judge_spread("fixed", 2000, records, link_rate, latency_max, deferred_pct, uncovered, 0.0, 1'b1, misses);
+
+    // Held in cycles 1,000 to 1,999 of the window, so the hot link's rate is
+    // that of the 1,000 cycles before and the 1,000 after.
+    spread_phase(hot, SPREAD_FIXED, 3000, 1000, 1000, records, link_rate, latency_max, deferred_pct, uncovered);
+    $display("held phase: link %0d held in cycles 1000 to 1999 of a 3000-cycle window, its rate taken over the other 2000", hot);
+    $display("FIGURE hot_link_held_records_per_cycle %0.3f", real'(records) / 3000.0);
+    $display("FIGURE hot_link_held_hot_acks_per_cycle %0.3f", link_rate);
+    $display("FIGURE hot_link_held_other_latency_max %0d", latency_max);
+    $display("FIGURE hot_link_held_other_deferred_pct %0.3f", deferred_pct);
+    judge_spread("held", 3000, records, link_rate, latency_max, deferred_pct, uncovered, 0.0, 1'b1, misses);
+
+    spread_phase(hot, SPREAD_RANDOM, 2000, 0, 0, records, link_rate, latency_max, deferred_pct, uncovered);
+    $display("FIGURE hot_link_random_records_per_cycle %0.3f", real'(records) / 2000.0);
+    $display("FIGURE hot_link_random_hot_acks_per_cycle %0.3f", link_rate);
+    $display("FIGURE hot_link_random_other_latency_max %0d", latency_max);
+    $display("FIGURE hot_link_random_other_deferred_pct %0.3f", deferred_pct);
+    judge_spread("random", 2000, records, link_rate, latency_max, deferred_pct, uncovered, 2.0, 1'b0, misses);
+
+    check_pair_state(pair_at(2, 40 + hot));
+    check_pair_state(pair_at(6, 56 + 13));
+    foreach (misses[i])
+      fail(misses[i]);
   endtask
 
   // a link whose head is barred by the same-pair rule still gets its turn
diff -ruN a/tb/files.f b/tb/files.f
--- a/tb/files.f
+++ b/tb/files.f
@@ -25,3 +25,4 @@
 $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
 tb/ackagg_model.sv
 tb/ackagg_tb.sv
+-y rtl
