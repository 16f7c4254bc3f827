# After-release probe of test=backpressure (+release_probe): holds of one to four links under the rotating load, with the records grouped by their distance from the last release; latency is measured, not judged
--- a/tb/ackagg_tb.sv
+++ b/tb/ackagg_tb.sv
@@ -225,8 +225,9 @@
   // first record of the phase. Otherwise, with hold turns, group 0 holds the
   // records taken while every link has been free for more than
   // RELEASE_SETTLE cycles, and group 1 + i those of the free links during
-  // turn i. With neither every record is in group 0.
-  localparam int GROUPS = 10;
+  // turn i. With neither every record is in group 0. The release probe
+  // needs 1,001 groups.
+  localparam int GROUPS = 1024;
   localparam int RELEASE_SETTLE = 20;
 
   // A deferred ack that a sweep sends meets the acks of that cycle's records,
@@ -241,6 +242,7 @@
   logic [LINKS-1:0] turn_held [$];
   int turn_from [$];
   int turn_to [$];
+  bit release_turns;
   int trace_group [PAIR_SLOTS][$];
   longint group_taken [GROUPS];
   longint group_covered [GROUPS];
@@ -2134,6 +2136,10 @@
       test_east_phases();
       return;
     end
+    if ($test$plusargs("release_probe")) begin
+      test_release_probe();
+      return;
+    end
     // every bank has two pairs on the held link
     other = 0;
     for (int b = 0; b < NUM_BANKS; b++)
@@ -2424,6 +2430,7 @@
     turn_held.delete();
     turn_from.delete();
     turn_to.delete();
+    release_turns = 1'b0;
     for (int g = 0; g < GROUPS; g++) begin
       group_taken[g] = 0;
       group_covered[g] = 0;
@@ -2452,6 +2459,8 @@
     longint next_from;
     int group;
     offset = taken - first_record_cycle;
+    if (release_turns)
+      return release_group_of(link, offset);
     if (group_bounds.size() != 0) begin
       group = -1;
       foreach (group_bounds[g])
@@ -3722,6 +3731,229 @@
       fail(misses[i]);
   endtask
 
+  // release probe groups
+  localparam int RELEASE_WINDOW = 200;
+  localparam int RELEASE_HOLD_MAX = 600;
+  localparam int RELEASED_GROUP = 1;
+  localparam int FREE_AFTER_GROUP = RELEASED_GROUP + RELEASE_WINDOW;
+  localparam int FREE_DURING_GROUP = FREE_AFTER_GROUP + RELEASE_WINDOW;
+
+  // drive_turns sets out_ready one edge ahead of the record offsets, so in
+  // them a turn holds its links from turn_from - 1 to turn_to - 2.
+  function automatic int release_group_of(int link, longint offset);
+    longint start;
+    longint released;
+    int turn;
+    // held links, from MAX_LATENCY before the hold
+    foreach (turn_held[i])
+      if (turn_held[i][link] && offset + MAX_LATENCY >= turn_from[i] - 1 && offset < turn_to[i] - 1)
+        return -1;
+    turn = -1;
+    foreach (turn_from[i])
+      if (offset >= turn_from[i] - 1)
+        turn = i;
+    if (turn < 0)
+      return 0;
+    // free links during the hold
+    start = turn_from[turn] - 1;
+    released = turn_to[turn] - 1;
+    if (offset < released)
+      return (offset - start < RELEASE_HOLD_MAX) ? FREE_DURING_GROUP + int'(offset - start) : 0;
+    if (offset - released >= RELEASE_WINDOW)
+      return 0;
+    // after the release
+    return (turn_held[turn][link] ? RELEASED_GROUP : FREE_AFTER_GROUP) + int'(offset - released);
+  endfunction
+
+  // out_ready against the turns
+  task automatic watch_turn_edges(int cycles, output int mismatches);
+    logic [LINKS-1:0] expected;
+    longint offset;
+    mismatches = 0;
+    while (first_record_cycle < 0)
+      @(posedge clk);
+    do begin
+      @(negedge clk);
+      #(SAMPLE_NS);
+      offset = cycle - first_record_cycle;
+      expected = '0;
+      foreach (turn_held[i])
+        if (offset >= turn_from[i] - 1 && offset < turn_to[i] - 1)
+          expected = expected | turn_held[i];
+      if (out_ready !== ~expected) begin
+        if (mismatches < 5)
+          $display("release probe: offset %0d, out_ready %h, turns give %h", offset, out_ready, ~expected);
+        mismatches++;
+      end
+    end while (offset < cycles - 2);
+  endtask
+
+  // one class of groups
+  task automatic release_class(string name, int first, int size, output longint taken,
+                               output int missed_last, output int over_last, output int latency_max);
+    longint covered;
+    longint late;
+    longint deferred;
+    int shown;
+    taken = 0;
+    covered = 0;
+    late = 0;
+    deferred = 0;
+    missed_last = -1;
+    over_last = -1;
+    latency_max = 0;
+    shown = 0;
+    for (int g = first; g < first + size; g++) begin
+      taken += group_taken[g];
+      covered += group_covered[g];
+      late += group_late[g];
+      deferred += group_deferred[g];
+      if (group_latency_max[g] > latency_max)
+        latency_max = group_latency_max[g];
+      if (group_latency_max[g] > MAX_LATENCY)
+        over_last = g - first;
+      if (group_late[g] + group_deferred[g] != 0) begin
+        missed_last = g - first;
+        if (shown < 1000)
+          $display("release probe: %s at %0d: %0d records, %0d late, %0d deferred, latency up to %0d (pair %0d taken at cycle %0d)",
+                   name, g - first, group_taken[g], group_late[g], group_deferred[g], group_latency_max[g],
+                   group_worst_pair[g], group_worst_cycle[g]);
+        shown++;
+      end
+    end
+    $display("release probe: %s: %0d records, %0d late, %0d deferred, %0d never acknowledged, latency up to %0d, last late or deferred at %0d, last over %0d cycles at %0d",
+             name, taken, late, deferred, taken - covered, latency_max, missed_last, MAX_LATENCY, over_last);
+    if (taken == 0)
+      fail($sformatf("release probe: no %s traced", name));
+    if (covered != taken)
+      fail($sformatf("release probe: %0d of %0d %s never acknowledged", taken - covered, taken, name));
+  endtask
+
+  // Measures the tail after a release, latency not judged (+release_probe)
+  task automatic test_release_probe();
+    int from;
+    int length;
+    int count;
+    int first;
+    int cycles;
+    int shift;
+    int mismatches;
+    int longest_stall;
+    logic [LINKS-1:0] held;
+    longint taken;
+    longint settling_taken;
+    longint settling_missed;
+    longint settled_taken;
+    longint settled_missed;
+    int missed_last;
+    int over_last;
+    int latency_max;
+    int released_missed;
+    int released_latency;
+    int after_missed;
+    int after_latency;
+    int during_missed;
+    int during_over;
+    int during_latency;
+    // pairs as in the rotating links
+    watchdog_limit = cycle + 100000;
+    exact_acks = 1'b0;
+    ready_percent = 100;
+    hold_mask = '0;
+    for (int b = 0; b < NUM_BANKS; b++)
+      for (int row = 0; row < 2 * LINKS; row++)
+        open_pair_command(pair_at(b, row), 24'($urandom()), 4'(row % LINKS));
+    shift = $urandom_range(LINKS - 1);
+
+    // sixteen hold turns
+    start_trace('1);
+    release_turns = 1'b1;
+    from = RELEASE_WINDOW;
+    for (int turn = 0; turn < 16; turn++) begin
+      count = $urandom_range(4, 1);
+      length = $urandom_range(RELEASE_HOLD_MAX, 300);
+      held = '0;
+      if ($urandom_range(1) == 0) begin
+        first = $urandom_range(LINKS - 1);
+        for (int i = 0; i < count; i++)
+          held[(first + i) % LINKS] = 1'b1;
+      end else begin
+        while ($countones(held) < count)
+          held[$urandom_range(LINKS - 1)] = 1'b1;
+      end
+      turn_held.push_back(held);
+      turn_from.push_back(from);
+      turn_to.push_back(from + length);
+      $display("release probe: turn %0d holds links %h for %0d cycles from offset %0d", turn, held, length, from - 1);
+      from += length + RELEASE_WINDOW;
+    end
+    cycles = from;
+    watchdog_limit = cycle + cycles + 40000;
+    $display("release probe: %0d banks, shift %0d, %0d cycles", NUM_BANKS, shift, cycles);
+    clear_stalls();
+    queue_rotation(cycles, shift, 1'b1, 1'b0);
+    fork
+      drive_turns(cycles);
+      watch_turn_edges(cycles, mismatches);
+    join
+    wait_links_idle(400);
+    trace_records = 1'b0;
+    wait_flush(3000);
+    check_counters();
+
+    // per class
+    longest_stall = 0;
+    for (int l = 0; l < LINKS; l++)
+      if (stall_max[l] > longest_stall)
+        longest_stall = stall_max[l];
+    $display("release probe: %0d records outside the turns, latency up to %0d, %0d late, %0d deferred; longest ingress stall %0d cycles",
+             group_taken[0], group_latency_max[0], group_late[0], group_deferred[0], longest_stall);
+    release_class("released links after the release", RELEASED_GROUP, RELEASE_WINDOW, taken,
+                  released_missed, over_last, released_latency);
+    $display("FIGURE release_probe_released_records %0d", taken);
+    release_class("free links after the release", FREE_AFTER_GROUP, RELEASE_WINDOW, taken,
+                  after_missed, over_last, after_latency);
+    $display("FIGURE release_probe_free_after_records %0d", taken);
+    release_class("free links during the hold", FREE_DURING_GROUP, RELEASE_HOLD_MAX, taken,
+                  during_missed, during_over, during_latency);
+    $display("FIGURE release_probe_free_during_records %0d", taken);
+
+    // hold settle split
+    settling_taken = 0;
+    settling_missed = 0;
+    settled_taken = 0;
+    settled_missed = 0;
+    for (int h = 0; h < RELEASE_HOLD_MAX; h++)
+      if (h < RELEASE_SETTLE) begin
+        settling_taken += group_taken[FREE_DURING_GROUP + h];
+        settling_missed += group_late[FREE_DURING_GROUP + h] + group_deferred[FREE_DURING_GROUP + h];
+      end else begin
+        settled_taken += group_taken[FREE_DURING_GROUP + h];
+        settled_missed += group_late[FREE_DURING_GROUP + h] + group_deferred[FREE_DURING_GROUP + h];
+      end
+    $display("release probe: free links during the hold, first %0d cycles: %0d records, %0d late or deferred; later: %0d records, %0d late or deferred",
+             RELEASE_SETTLE, settling_taken, settling_missed, settled_taken, settled_missed);
+
+    // figures
+    $display("FIGURE release_probe_released_missed_d_max %0d", released_missed);
+    $display("FIGURE release_probe_released_latency_max %0d", released_latency);
+    $display("FIGURE release_probe_free_after_missed_d_max %0d", after_missed);
+    $display("FIGURE release_probe_free_after_latency_max %0d", after_latency);
+    $display("FIGURE release_probe_hold_missed_after_settle %0d", settled_missed);
+    $display("FIGURE release_probe_hold_clean_from %0d", during_missed + 1);
+    $display("FIGURE release_probe_hold_within_from %0d", during_over + 1);
+    $display("FIGURE release_probe_hold_latency_max %0d", during_latency);
+    $display("FIGURE release_probe_ingress_stall_max %0d", longest_stall);
+
+    // tracing checks
+    if (mismatches != 0)
+      fail($sformatf("release probe: out_ready differs from the turns in %0d cycles", mismatches));
+    if (traced_unordered != 0)
+      fail($sformatf("release probe: %0d records not traced, their pairs' acks lag a window behind", traced_unordered));
+    check_pair_state(pair_at(0, 7));
+    check_pair_state(pair_at(NUM_BANKS - 1, LINKS + 11));
+  endtask
+
   // Every bank sends its records of the cycles with c mod 4 = 0 to the hot
   // link, rows hot and hot + 16 in turn, and its others to a link of its
   // own, so the buffers offer the hot link only in those cycles. Each of a
