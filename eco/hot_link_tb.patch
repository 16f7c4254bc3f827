diff -ruN a/tb/ackagg_tb.sv b/tb/ackagg_tb.sv
--- a/tb/ackagg_tb.sv
+++ b/tb/ackagg_tb.sv
@@ -178,8 +178,24 @@
   int latency_min;
   int latency_max;
   longint acks_per_link [LINKS];
+  longint acks_per_bank [NUM_BANKS];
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
@@ -320,6 +336,8 @@
     latency_min = 1 << 30;
     latency_max = 0;
     last_ack_cycle = 0;
+    trace_records = 1'b0;
+    trace_ports = '0;
     pt_latency_min = 1 << 30;
     pt_latency_max = 0;
     pt_flits = 0;
@@ -338,6 +356,8 @@
       accept_count[l] = 0;
       acks_per_link[l] = 0;
     end
+    for (int b = 0; b < NUM_BANKS; b++)
+      acks_per_bank[b] = 0;
     set_threshold(1);
     reset_state();
     clear_pair_tracking();
@@ -538,6 +558,11 @@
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
@@ -635,6 +660,7 @@
     int pair;
     logic [23:0] seq;
     logic [23:0] expected;
+    logic [23:0] covered;
     longint accepted_at;
     pair = int'(word[ACK_W-1:24]);
     seq = word[23:0];
@@ -645,6 +671,7 @@
       fail($sformatf("ack on link %0d for pair %0d beyond capacity", link, pair));
       return;
     end
+    acks_per_bank[bank_of(pair)]++;
     if (link != int'(port[pair]))
       fail($sformatf("ack {pair %0d, seq %h} on link %0d, pair's port is %0d", pair, seq, link, port[pair]));
     if (!seq_not_before(last_ack[pair], seq))
@@ -669,6 +696,20 @@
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
@@ -2060,6 +2101,400 @@
     wait_exact_drain(400);
     check_counters();
     check_pair_state(pair_at(5, 41));
+
+    // one link asked for two acks a cycle
+    test_hot_link(5);
+
+    test_shared_link(9);
+    test_fair_link(13);
+    test_held_links(3, 16'h0f00);
+    test_hot_credit(3, 16'h0f00);
+    test_hot_pairs(5);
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
+  endtask
+
+  task automatic start_trace(logic [LINKS-1:0] ports);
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
+    trace_ports = ports;
+    trace_records = 1'b1;
+  endtask
+
+  // Banks 0 and 1 send every ack to one link, one a cycle each. Their two
+  // buffers never lose more than one offer in a cycle, so the link does not
+  // become hot, keeps LINK_CAP and runs at its own limit of one a cycle.
+  task automatic test_shared_link(int link);
+    longint acks_start;
+    real rate;
+    watchdog_limit = cycle + 6000;
+    for (int b = 0; b < 2; b++)
+      for (int n = 0; n < 700; n++)
+        push_fresh(b, pair_at(b, 40 + 16 * (n % 2) + link), 8, 0);
+    repeat (100) @(negedge clk);
+    acks_start = acks_per_link[link];
+    repeat (500) @(negedge clk);
+    rate = real'(acks_per_link[link] - acks_start) / 500.0;
+    $display("shared link: link %0d carries %0.3f acks a cycle from banks 0 and 1", link, rate);
+    if (rate < 0.95)
+      fail($sformatf("link %0d shared by two banks carries %0.3f acks a cycle, below 0.95", link, rate));
+    wait_links_idle(400);
+    wait_flush(2000);
+    check_counters();
+    check_pair_state(pair_at(1, 56 + link));
+  endtask
+
+  // All eight banks send every record to one link, so that their buffers
+  // offer it in most cycles. The link arbiter's pointer moves past each
+  // buffer that it grants, so every bank gets its turn on the link.
+  task automatic test_fair_link(int link);
+    longint start [NUM_BANKS];
+    longint count;
+    longint total;
+    longint least;
+    int least_bank;
+    watchdog_limit = cycle + 6000;
+    for (int b = 0; b < NUM_BANKS; b++)
+      for (int k = 0; k < 450; k++)
+        push_fresh(b, pair_at(b, 40 + 16 * (k % 2) + link), 8, 0);
+    repeat (100) @(negedge clk);
+    for (int b = 0; b < NUM_BANKS; b++)
+      start[b] = acks_per_bank[b];
+    repeat (300) @(negedge clk);
+    total = 0;
+    least = 1 << 30;
+    least_bank = 0;
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      count = acks_per_bank[b] - start[b];
+      total += count;
+      if (count < least) begin
+        least = count;
+        least_bank = b;
+      end
+    end
+    $display("fair link: link %0d carries %0d acks in 300 cycles from eight banks, bank %0d the fewest with %0d",
+             link, total, least_bank, least);
+    if (least * 16 < total)
+      fail($sformatf("bank %0d gets %0d of the %0d acks on link %0d in 300 cycles, below half its share",
+                     least_bank, least, total, link));
+    wait_links_idle(1000);
+    wait_flush(2000);
+    check_counters();
+    check_pair_state(pair_at(7, 56 + link));
+  endtask
+
+  // The bank's records go to four held links, well past what their skids
+  // take. A held link gets no new entries, so the bank keeps its credits and
+  // its records for the free links still go out at once.
+  task automatic test_held_links(int bank, logic [LINKS-1:0] held);
+    int held_links [$];
+    int free_links [$];
+    int link;
+    watchdog_limit = cycle + 6000;
+    for (int l = 0; l < LINKS; l++)
+      if (held[l])
+        held_links.push_back(l);
+      else
+        free_links.push_back(l);
+    hold_mask = held;
+    for (int n = 0; n < 16 * held_links.size(); n++) begin
+      link = held_links[n % held_links.size()];
+      push_fresh(bank, pair_at(bank, 40 + 16 * ((n / held_links.size()) % 2) + link), 8, 0);
+    end
+    wait_links_idle(400);
+    repeat (20) @(negedge clk);
+
+    // one record at a time for each free link
+    start_trace(~held);
+    foreach (free_links[i]) begin
+      push_fresh(bank, pair_at(bank, 40 + free_links[i]), 8, 0);
+      repeat (MAX_LATENCY + 3) @(negedge clk);
+    end
+    trace_records = 1'b0;
+    $display("held links: links %h held, %0d of %0d records of bank %0d for free links acknowledged, latency up to %0d cycles",
+             held, traced_covered, traced_records, bank, traced_latency_max);
+    if (traced_latency_max > MAX_LATENCY)
+      fail($sformatf("record of bank %0d for link %0d acknowledged after %0d cycles with links %h held, over %0d",
+                     bank, port[traced_worst_pair], traced_latency_max, held, MAX_LATENCY));
+    if (traced_covered != traced_records)
+      fail($sformatf("%0d of %0d records of bank %0d for free links not acknowledged while links %h are held",
+                     traced_records - traced_covered, traced_records, bank, held));
+    if (traced_deferred != 0)
+      fail($sformatf("%0d acks of bank %0d for free links deferred while links %h are held", traced_deferred, bank, held));
+
+    hold_mask = '0;
+    wait_links_idle(400);
+    wait_flush(2000);
+    check_counters();
+    check_pair_state(pair_at(bank, 40 + held_links[0]));
+    check_pair_state(pair_at(bank, 40 + free_links[0]));
+  endtask
+
+  // Every bank sends its records to four links in turn, and each of the four
+  // has out_ready low one cycle in five, so that its skid fills again before
+  // the hot mark runs out. A bank could then keep two entries for each link,
+  // all eight of its credits, but a hot link never takes the last credit, and
+  // a held one takes none. One record in 16 of the bank is for a free link,
+  // and its own ack must be emitted. Two pairs take turns on the free links,
+  // so that an ack deferred at full load goes out only with its pair's next
+  // record, which covers it.
+  task automatic test_hot_credit(int bank, logic [LINKS-1:0] hot);
+    int hot_links [$];
+    int free_links [$];
+    int link;
+    int free_count;
+    int n;
+    watchdog_limit = cycle + 6000;
+    for (int l = 0; l < LINKS; l++)
+      if (hot[l])
+        hot_links.push_back(l);
+      else
+        free_links.push_back(l);
+    start_trace(~hot);
+    free_count = 0;
+    for (int b = 0; b < NUM_BANKS; b++)
+      for (int k = 0; k < 600; k++) begin
+        if (b == bank && k >= 100 && k % 16 == 0) begin
+          push_fresh(b, pair_at(b, 40 + free_links[free_count % 2]), 8, 0);
+          free_count++;
+        end else begin
+          link = hot_links[(k + b) % hot_links.size()];
+          push_fresh(b, pair_at(b, 40 + 16 * ((k / hot_links.size()) % 2) + link), 8, 0);
+        end
+      end
+
+    n = 0;
+    while (links_busy() && n < 1500) begin
+      hold_mask = (n % 5 == 0) ? hot : '0;
+      @(negedge clk);
+      n++;
+    end
+    hold_mask = '0;
+    wait_links_idle(100);
+    trace_records = 1'b0;
+    wait_flush(2000);
+    $display("hot credit: links %h hot, %0d of %0d records of bank %0d for free links acknowledged, %0d deferred, latency up to %0d cycles",
+             hot, traced_covered, traced_records, bank, traced_deferred, traced_latency_max);
+    if (traced_deferred != 0)
+      fail($sformatf("%0d of %0d acks of bank %0d for free links deferred while links %h are hot",
+                     traced_deferred, traced_records, bank, hot));
+    if (traced_covered != traced_records)
+      fail($sformatf("%0d of %0d records of bank %0d for free links never acknowledged",
+                     traced_records - traced_covered, traced_records, bank));
+    check_counters();
+    check_pair_state(pair_at(bank, 40 + hot_links[0]));
+    check_pair_state(pair_at(bank, 40 + free_links[0]));
+  endtask
+
+  // The spread traffic of the fixed phase again, in which the records of each
+  // bank for the hot link take turns between two pairs. A hot link's second
+  // entry goes to a pair that is already deferred, so both pairs of every
+  // bank are acknowledged while the load lasts.
+  task automatic test_hot_pairs(int hot);
+    logic [23:0] acked [NUM_BANKS][2];
+    int idle;
+    int pair;
+    watchdog_limit = cycle + 6000;
+    queue_spread(hot, SPREAD_FIXED, 700);
+    repeat (200) @(negedge clk);
+    for (int b = 0; b < NUM_BANKS; b++)
+      for (int j = 0; j < 2; j++)
+        acked[b][j] = last_ack[pair_at(b, 40 + 16 * j + hot)];
+    repeat (400) @(negedge clk);
+    idle = 0;
+    for (int b = 0; b < NUM_BANKS; b++)
+      for (int j = 0; j < 2; j++) begin
+        pair = pair_at(b, 40 + 16 * j + hot);
+        if (last_ack[pair] == acked[b][j]) begin
+          idle++;
+          fail($sformatf("pair %0d of bank %0d on hot link %0d has no ack in 400 cycles of load", pair, b, hot));
+        end
+      end
+    $display("hot pairs: %0d of %0d pairs on hot link %0d without an ack in 400 cycles of load", idle, 2 * NUM_BANKS, hot);
+    wait_links_idle(400);
+    wait_flush(2000);
+    check_counters();
+    check_pair_state(pair_at(4, 56 + hot));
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
