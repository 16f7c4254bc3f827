// Self-checking top-level testbench of the acknowledgment aggregator
`timescale 1ns/1ps
module ackagg_tb;
  import ackagg_model::*;

  // minimum reset lengths, in cycles of each reset's own clock
  localparam int RST_N_CYCLES = 16;
  localparam int AXI_RST_N_CYCLES = 2;

  // Edges after the first one that samples a reset low, by which its ports
  // are idle. The core is in reset within four clk edges. The AXI slave takes
  // nothing while the pin is low, and its outputs fall once the second
  // register of its tree has the reset.
  localparam int RST_N_REACH = 4;
  localparam int AXI_RST_N_REACH = 1;

  localparam int LINKS = 16;
  localparam int FLIT_W = 576;
  localparam int MAX_LATENCY = 13;
  localparam int WALK_TIMEOUT = 2000;
  // record to ack, plus one for the record behind a cancelled sweep
  localparam int EXPIRY_LATENCY = 13;
  localparam real SAMPLE_NS = 0.2;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_AGE_LIMIT = 12'h00c;
  localparam logic [11:0] REG_AGE_SHIFT = 12'h010;
  localparam logic [11:0] REG_CMD = 12'h020;
  localparam logic [11:0] REG_CMD_PAIR = 12'h024;
  localparam logic [11:0] REG_CMD_SEQ = 12'h028;
  localparam logic [11:0] REG_CMD_PORT = 12'h02c;
  localparam logic [11:0] REG_RESULT_STATE_LO = 12'h030;
  localparam logic [11:0] REG_RESULT_STATE_HI = 12'h034;
  localparam logic [11:0] REG_RESULT_WINDOW_LO = 12'h038;
  localparam logic [11:0] REG_RESULT_WINDOW_HI = 12'h03c;
  localparam logic [11:0] REG_CNT_RECORDS = 12'h040;
  localparam logic [11:0] REG_CNT_MERGES = 12'h044;
  localparam logic [11:0] REG_CNT_DUPLICATES = 12'h048;
  localparam logic [11:0] REG_CNT_BEYOND = 12'h04c;
  localparam logic [11:0] REG_CNT_ACKS = 12'h050;
  localparam logic [11:0] REG_CNT_DROPPED = 12'h054;

  localparam logic [1:0] CMD_OPEN = 2'd1;
  localparam logic [1:0] CMD_READ = 2'd2;

  // clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  real period_ns = 0.941;
  real high_ns = 0.470;
  real low_ns = 0.471;
  longint cycle = 0;

  // design ports
  logic [LINKS-1:0] in_valid = '0;
  logic [LINKS-1:0] in_ready;
  logic [LINKS*REC_W-1:0] in_record = '0;
  logic [LINKS-1:0] out_valid;
  logic [LINKS-1:0] out_ready = '0;
  logic [LINKS*ACK_W-1:0] out_ack;
  logic pt_in_valid = 1'b0;
  logic [FLIT_W-1:0] pt_in_flit = '0;
  logic pt_out_valid;
  logic [FLIT_W-1:0] pt_out_flit;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [7:0] scan_out;

  ackagg dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_record(in_record),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_ack(out_ack),
    .pt_in_valid(pt_in_valid),
    .pt_in_flit(pt_in_flit),
    .pt_out_valid(pt_out_valid),
    .pt_out_flit(pt_out_flit),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  int errors;
  longint watchdog_limit;

  // record driver
  record_t rec_queue [LINKS][$];
  int gap_queue [LINKS][$];
  bit fresh_queue [LINKS][$];
  bit offer_busy [LINKS];
  record_t offer [LINKS];
  int stall_run [LINKS];
  int stall_max [LINKS];
  longint accept_count [LINKS];
  logic [23:0] next_seq [PAIRS];

  // run settings
  bit exact_acks;
  int ready_percent;
  logic [LINKS-1:0] hold_mask;
  int pt_percent;
  bit pt_bursts;
  int min_pending_age;
  int max_pending_age;
  logic [LINKS-1:0] pending_exempt;
  int max_stall_allowed;

  // reset tracking
  int core_reset_edges;
  int axi_reset_edges;
  bit core_quiet;
  bit known_check;

  // counts since the last rst_n
  longint count_records;
  longint count_merges;
  longint count_duplicates;
  longint count_beyond;
  longint count_acks;
  longint measure_records;
  bit measure_active;

  // ack checking
  logic [23:0] last_ack [PAIRS];
  longint pend_start [PAIRS];
  logic [23:0] exp_seq [PAIRS][$];
  longint exp_cycle [PAIRS][$];
  int exp_total;
  int latency_min;
  int latency_max;
  longint acks_per_link [LINKS];
  longint last_ack_cycle;

  // Sequences taken at the ingress, per pair. accepted_end is the first one
  // not yet taken and sent_end is one past the highest taken.
  logic [23:0] accepted_end [PAIRS];
  logic [23:0] sent_end [PAIRS];
  bit accepted_seq [PAIRS][int];

  // Order tracking since each pair's last sync point (open, reset, flush).
  // A pair whose records come on several links, with a record that some
  // grant order could find beyond the window or duplicate, is in free order.
  bit free_order [PAIRS];
  bit resent [PAIRS];
  logic [LINKS-1:0] pair_links [PAIRS];
  int pair_beyond [PAIRS];
  int pair_duplicates [PAIRS];
  int pair_maybe_beyond [PAIRS];
  int pair_sure_duplicates [PAIRS];
  int pair_maybe_duplicates [PAIRS];
  longint beyond_slack;
  longint duplicate_slack;

  // Expiry bound. In the expiry run each bank is fed by the link of its own
  // number, so a cycle without a handshake on that link is an idle slot of
  // the bank four edges later.
  bit expiry_check;
  int expiry_cycles;
  int expiry_slots;
  longint idle_slots [NUM_BANKS][$];
  bit expiry_late [PAIRS];
  int expiry_acked_pair [$];
  longint expiry_acked_start [$];
  longint expiry_acked_cycle [$];

  // pass-through
  logic [FLIT_W-1:0] pt_expected [$];
  longint pt_sent [$];
  int pt_latency_min;
  int pt_latency_max;
  longint pt_flits;
  int pt_mode_left;
  int pt_mode_percent;

  // ---------------------------------------------------------------
  // clocks: axi_clk rises with every other clk rising edge
  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      cycle = cycle + 1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish(0);
  endtask

  function automatic logic [7:0] low_mask(int bits);
    return 8'((9'd1 << bits) - 9'd1);
  endfunction

  // ---------------------------------------------------------------
  // bench state
  task automatic restart_order(int pair);
    free_order[pair] = 1'b0;
    pair_links[pair] = '0;
    pair_beyond[pair] = 0;
    pair_duplicates[pair] = 0;
    pair_maybe_beyond[pair] = 0;
    pair_sure_duplicates[pair] = 0;
    pair_maybe_duplicates[pair] = 0;
  endtask

  task automatic restart_accepted(int pair);
    resent[pair] = 1'b0;
    accepted_end[pair] = cum_seq[pair];
    sent_end[pair] = cum_seq[pair];
    accepted_seq[pair].delete();
    restart_order(pair);
  endtask

  task automatic clear_pair_tracking();
    for (int p = 0; p < PAIRS; p++) begin
      last_ack[p] = cum_seq[p];
      pend_start[p] = -1;
      exp_seq[p].delete();
      exp_cycle[p].delete();
      next_seq[p] = cum_seq[p];
      restart_accepted(p);
    end
    exp_total = 0;
    count_records = 0;
    count_merges = 0;
    count_duplicates = 0;
    count_beyond = 0;
    count_acks = 0;
    beyond_slack = 0;
    duplicate_slack = 0;
  endtask

  task automatic init_bench();
    errors = 0;
    watchdog_limit = 20000;
    exact_acks = 0;
    ready_percent = 100;
    hold_mask = '0;
    pt_percent = 50;
    pt_bursts = 0;
    min_pending_age = 0;
    max_pending_age = 0;
    pending_exempt = '0;
    max_stall_allowed = 0;
    expiry_check = 1'b0;
    expiry_slots = 128;
    core_reset_edges = 0;
    axi_reset_edges = 0;
    core_quiet = 1'b1;
    known_check = 1'b0;
    measure_records = 0;
    measure_active = 1'b0;
    latency_min = 1 << 30;
    latency_max = 0;
    last_ack_cycle = 0;
    pt_latency_min = 1 << 30;
    pt_latency_max = 0;
    pt_flits = 0;
    pt_mode_left = 0;
    pt_mode_percent = 50;
    pt_expected.delete();
    pt_sent.delete();
    for (int l = 0; l < LINKS; l++) begin
      rec_queue[l].delete();
      gap_queue[l].delete();
      fresh_queue[l].delete();
      offer_busy[l] = 1'b0;
      offer[l] = '0;
      stall_run[l] = 0;
      stall_max[l] = 0;
      accept_count[l] = 0;
      acks_per_link[l] = 0;
    end
    set_threshold(1);
    reset_state();
    clear_pair_tracking();
  endtask

  // ---------------------------------------------------------------
  // record traffic
  task automatic push_record(int link, int pair, logic [23:0] seq, logic [7:0] mask, int gap);
    record_t r;
    r.pair = PAIR_W'(pair);
    r.seq = seq;
    r.mask = mask;
    rec_queue[link].push_back(r);
    gap_queue[link].push_back(gap);
    fresh_queue[link].push_back(1'b0);
  endtask

  // A fresh record takes the pair's next sequences when it is first offered,
  // so records of one pair on several links stay within the window.
  task automatic push_fresh(int link, int pair, int bits, int gap);
    record_t r;
    r.pair = PAIR_W'(pair);
    r.seq = '0;
    r.mask = low_mask(bits);
    rec_queue[link].push_back(r);
    gap_queue[link].push_back(gap);
    fresh_queue[link].push_back(1'b1);
  endtask

  // random traffic over a list of pairs, fresh sequences
  task automatic queue_traffic(logic [LINKS-1:0] links, int percent, int cycles, int pairs[$], int max_bits);
    int gap;
    for (int l = 0; l < LINKS; l++) begin
      if (links[l]) begin
        gap = 0;
        for (int t = 0; t < cycles; t++) begin
          if ($urandom_range(99) < percent) begin
            push_fresh(l, pairs[$urandom_range(pairs.size() - 1)], $urandom_range(max_bits, 1), gap);
            gap = 0;
          end else begin
            gap++;
          end
        end
      end
    end
  endtask

  function automatic bit links_busy();
    for (int l = 0; l < LINKS; l++)
      if (offer_busy[l] || rec_queue[l].size() != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Offers are withdrawn after this cycle's handshakes are taken, and fresh
  // sequences restart at each pair's first missing one so that no hole stays.
  task automatic drop_traffic();
    #(SAMPLE_NS + 0.05);
    for (int l = 0; l < LINKS; l++) begin
      rec_queue[l].delete();
      gap_queue[l].delete();
      fresh_queue[l].delete();
      offer_busy[l] = 1'b0;
    end
    for (int p = 0; p < PAIRS; p++)
      next_seq[p] = cum_seq[p];
  endtask

  // queued records are dropped, offered ones still go in
  task automatic stop_traffic();
    for (int l = 0; l < LINKS; l++) begin
      rec_queue[l].delete();
      gap_queue[l].delete();
      fresh_queue[l].delete();
    end
  endtask

  task automatic sync_next_seq();
    for (int p = 0; p < PAIRS; p++)
      next_seq[p] = cum_seq[p];
  endtask

  task automatic restart_pending_clock();
    for (int p = 0; p < PAIRS; p++)
      if (pend_start[p] >= 0)
        pend_start[p] = cycle;
  endtask

  task automatic wait_links_idle(int timeout);
    int n;
    n = 0;
    while (links_busy()) begin
      @(negedge clk);
      n++;
      if (n > timeout) begin
        fail("ingress links do not take the offered records");
        drop_traffic();
      end
    end
  endtask

  function automatic bit was_accepted(int pair, logic [23:0] seq);
    return !seq_not_before(accepted_end[pair], seq) || accepted_seq[pair].exists(int'(seq));
  endfunction

  task automatic note_accepted(int pair, logic [23:0] seq, logic [7:0] mask);
    logic [23:0] bit_seq;
    for (int k = 0; k < 8; k++) begin
      bit_seq = seq + 24'(k);
      if (mask[k] && !was_accepted(pair, bit_seq)) begin
        accepted_seq[pair][int'(bit_seq)] = 1'b1;
        if (seq_not_before(sent_end[pair], bit_seq + 24'd1))
          sent_end[pair] = bit_seq + 24'd1;
      end
    end
    while (accepted_seq[pair].exists(int'(accepted_end[pair]))) begin
      accepted_seq[pair].delete(int'(accepted_end[pair]));
      accepted_end[pair] = accepted_end[pair] + 24'd1;
    end
  endtask

  // The last ack taken is a floor of the pair's cum_seq whenever the op
  // reaches its bank, and a sequence never taken before is not received.
  task automatic classify_any_order(int pair, logic [23:0] seq, logic [7:0] mask,
                                    output bit maybe_beyond, output bit sure_duplicate, output bit maybe_duplicate);
    logic [23:0] bit_seq;
    logic [23:0] distance;
    maybe_beyond = 1'b0;
    sure_duplicate = 1'b0;
    maybe_duplicate = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (mask[k]) begin
        bit_seq = seq + 24'(k);
        distance = seq_distance(last_ack[pair], bit_seq);
        if (distance >= SEQ_HALF)
          sure_duplicate = 1'b1;
        else if (distance >= WINDOW)
          maybe_beyond = 1'b1;
        if (distance >= SEQ_HALF || was_accepted(pair, bit_seq))
          maybe_duplicate = 1'b1;
      end
    end
  endtask

  // From here on the pair is checked only against what every grant order
  // gives, and the model's counts for it since the sync point become bounds.
  task automatic make_free(int pair);
    free_order[pair] = 1'b1;
    count_beyond -= pair_beyond[pair];
    count_duplicates -= pair_duplicates[pair];
    count_duplicates += pair_sure_duplicates[pair];
    beyond_slack += pair_maybe_beyond[pair];
    duplicate_slack += pair_maybe_duplicates[pair] - pair_sure_duplicates[pair];
    exp_total -= exp_seq[pair].size();
    exp_seq[pair].delete();
    exp_cycle[pair].delete();
    pend_start[pair] = -1;
  endtask

  // One record op as the bank applies it. Runs with exact acks keep each
  // pair on one link or wait for each ack, so their order is fixed.
  task automatic apply_op(int link, int pair, logic [23:0] seq, logic [7:0] mask);
    result_t result;
    bit caught_up;
    bit maybe_beyond;
    bit sure_duplicate;
    bit maybe_duplicate;

    classify_any_order(pair, seq, mask, maybe_beyond, sure_duplicate, maybe_duplicate);
    note_accepted(pair, seq, mask);
    pair_links[pair][link] = 1'b1;
    pair_maybe_beyond[pair] += int'(maybe_beyond);
    pair_sure_duplicates[pair] += int'(sure_duplicate);
    pair_maybe_duplicates[pair] += int'(maybe_duplicate);

    if (free_order[pair]) begin
      count_duplicates += int'(sure_duplicate);
      beyond_slack += int'(maybe_beyond);
      duplicate_slack += int'(maybe_duplicate) - int'(sure_duplicate);
    end else if (!exact_acks && $countones(pair_links[pair]) > 1 && pair_maybe_beyond[pair] + pair_maybe_duplicates[pair] != 0) begin
      make_free(pair);
    end
    if (free_order[pair]) begin
      cum_seq[pair] = accepted_end[pair];
      return;
    end

    caught_up = (cum_seq[pair] == last_ack[pair]);
    result = apply_record(pair, seq, mask);
    pair_duplicates[pair] += int'(result.duplicate);
    pair_beyond[pair] += int'(result.beyond);
    if (result.duplicate)
      count_duplicates++;
    if (result.beyond)
      count_beyond++;
    if (exact_acks && result.due) begin
      exp_seq[pair].push_back(result.ack);
      exp_cycle[pair].push_back(cycle);
      exp_total++;
    end
    if (caught_up && cum_seq[pair] != last_ack[pair])
      pend_start[pair] = cycle;
  endtask

  // Records accepted on one edge with equal pair and base merge into the
  // lowest link's record, as the coalescer does.
  task automatic take_records(logic [LINKS-1:0] accepted);
    record_t merged [LINKS];
    bit leader [LINKS];
    for (int l = 0; l < LINKS; l++) begin
      leader[l] = 1'b0;
      merged[l] = offer[l];
      if (accepted[l]) begin
        count_records++;
        accept_count[l]++;
        if (measure_active)
          measure_records++;
        leader[l] = 1'b1;
        for (int m = 0; m < l; m++) begin
          if (leader[m] && merged[m].pair == offer[l].pair && merged[m].seq == offer[l].seq) begin
            merged[m].mask = merged[m].mask | offer[l].mask;
            leader[l] = 1'b0;
            count_merges++;
            break;
          end
        end
      end
    end
    for (int l = 0; l < LINKS; l++)
      if (leader[l])
        apply_op(l, int'(merged[l].pair), merged[l].seq, merged[l].mask);
  endtask

  task automatic record_driver();
    logic [LINKS-1:0] accepted;
    bit quiet;
    forever begin
      @(negedge clk);
      for (int l = 0; l < LINKS; l++) begin
        if (!offer_busy[l] && rec_queue[l].size() != 0) begin
          if (gap_queue[l][0] > 0) begin
            gap_queue[l][0] = gap_queue[l][0] - 1;
          end else begin
            offer[l] = rec_queue[l].pop_front();
            void'(gap_queue[l].pop_front());
            if (fresh_queue[l].pop_front()) begin
              offer[l].seq = next_seq[offer[l].pair];
              next_seq[offer[l].pair] = next_seq[offer[l].pair] + 24'($countones(offer[l].mask));
            end
            offer_busy[l] = 1'b1;
          end
        end
        in_valid[l] = offer_busy[l];
        in_record[l*REC_W +: REC_W] = offer[l];
      end

      #(SAMPLE_NS);
      quiet = known_check && (core_quiet || (rst_n == 1'b0 && core_reset_edges > RST_N_REACH));
      if (known_check && $isunknown(in_ready))
        fail($sformatf("in_ready unknown: %b", in_ready));
      if (quiet && in_ready !== '0)
        fail($sformatf("in_ready %h while the core is in reset, walking or not enabled", in_ready));
      accepted = known_check ? (in_valid & in_ready) : '0;
      for (int l = 0; l < LINKS; l++) begin
        if (in_valid[l] && in_ready[l] !== 1'b1) begin
          stall_run[l]++;
          if (!quiet && rst_n && stall_run[l] > stall_max[l])
            stall_max[l] = stall_run[l];
          if (max_stall_allowed > 0 && !quiet && rst_n && stall_run[l] == max_stall_allowed + 1)
            fail($sformatf("link %0d waits more than %0d cycles for in_ready", l, max_stall_allowed));
        end else begin
          stall_run[l] = 0;
        end
      end
      if (rst_n == 1'b0)
        core_reset_edges++;
      else
        core_reset_edges = 0;
      if (expiry_check)
        for (int b = 0; b < NUM_BANKS; b++)
          if (!accepted[b])
            idle_slots[b].push_back(cycle);
      if (accepted != '0) begin
        take_records(accepted);
        for (int l = 0; l < LINKS; l++)
          if (accepted[l])
            offer_busy[l] = 1'b0;
      end
    end
  endtask

  // ---------------------------------------------------------------
  // acknowledgments
  task automatic check_ack(int link, logic [ACK_W-1:0] word);
    int pair;
    logic [23:0] seq;
    logic [23:0] expected;
    longint accepted_at;
    pair = int'(word[ACK_W-1:24]);
    seq = word[23:0];
    count_acks++;
    acks_per_link[link]++;
    last_ack_cycle = cycle;
    if (pair >= PAIRS) begin
      fail($sformatf("ack on link %0d for pair %0d beyond capacity", link, pair));
      return;
    end
    if (link != int'(port[pair]))
      fail($sformatf("ack {pair %0d, seq %h} on link %0d, pair's port is %0d", pair, seq, link, port[pair]));
    if (!seq_not_before(last_ack[pair], seq))
      fail($sformatf("ack {pair %0d, seq %h} goes back from %h", pair, seq, last_ack[pair]));
    if (!seq_not_before(seq, cum_seq[pair]))
      fail($sformatf("ack {pair %0d, seq %h} covers a sequence not received (first missing %h%s)",
                     pair, seq, cum_seq[pair], free_order[pair] ? " at the ingress" : ""));
    if (exact_acks) begin
      if (exp_seq[pair].size() == 0) begin
        fail($sformatf("unexpected ack {pair %0d, seq %h} on link %0d", pair, seq, link));
      end else begin
        expected = exp_seq[pair].pop_front();
        accepted_at = exp_cycle[pair].pop_front();
        exp_total--;
        if (expected != seq) begin
          fail($sformatf("ack for pair %0d: expected seq %h, got %h", pair, expected, seq));
        end else begin
          if (cycle - accepted_at < latency_min)
            latency_min = int'(cycle - accepted_at);
          if (cycle - accepted_at > latency_max)
            latency_max = int'(cycle - accepted_at);
        end
      end
    end
    if (expiry_check && !free_order[pair] && pend_start[pair] >= 0)
      judge_expiry(pair, 1'b1);
    if (min_pending_age > 0 && !free_order[pair] && pend_start[pair] >= 0 && cycle - pend_start[pair] < min_pending_age)
      fail($sformatf("pair %0d acknowledged %0d cycles after it became pending, the age limit allows %0d",
                     pair, cycle - pend_start[pair], min_pending_age));
    last_ack[pair] = seq;
    if (seq == cum_seq[pair] || free_order[pair])
      pend_start[pair] = -1;
    else
      pend_start[pair] = cycle;
  endtask

  // An op that enters the bank expiry_cycles or more after the one that made
  // the pair pending finds it expired. Every idle slot moves the sweep pointer
  // on by at least one row, and a row that the pointer passes is read by the
  // sweep or by the record next to it, so the pair is found within
  // expiry_slots idle slots of its bank. Counting starts one slot late, so
  // that the record ahead of a barred sweep is old enough too.
  function automatic longint expiry_deadline(int pair);
    int bank;
    int low;
    int high;
    int middle;
    longint due_slot;
    bank = bank_of(pair);
    due_slot = pend_start[pair] + expiry_cycles + 1;
    low = 0;
    high = idle_slots[bank].size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (idle_slots[bank][middle] < due_slot)
        low = middle + 1;
      else
        high = middle;
    end
    if (low + expiry_slots > idle_slots[bank].size())
      return -1;
    return idle_slots[bank][low + expiry_slots - 1] + EXPIRY_LATENCY;
  endfunction

  task automatic judge_expiry(int pair, bit acked);
    longint deadline;
    longint age;
    deadline = expiry_deadline(pair);
    age = cycle - pend_start[pair];
    if (acked) begin
      expiry_acked_pair.push_back(pair);
      expiry_acked_start.push_back(pend_start[pair]);
      expiry_acked_cycle.push_back(cycle);
      if (deadline >= 0 && cycle > deadline && !expiry_late[pair])
        fail($sformatf("pair %0d acknowledged %0d cycles after it became pending, %0d past its bound",
                       pair, age, cycle - deadline));
      expiry_late[pair] = 1'b0;
    end else if (deadline >= 0 && cycle > deadline && !expiry_late[pair]) begin
      fail($sformatf("pair %0d pending for %0d cycles, past its bound of %0d (seq %h, last ack %h)",
                     pair, age, deadline - pend_start[pair], cum_seq[pair], last_ack[pair]));
      expiry_late[pair] = 1'b1;
    end
  endtask

  task automatic start_expiry_check(int age_limit);
    expiry_cycles = age_limit * 16;
    expiry_acked_pair.delete();
    expiry_acked_start.delete();
    expiry_acked_cycle.delete();
    for (int b = 0; b < NUM_BANKS; b++)
      idle_slots[b].delete();
    for (int p = 0; p < PAIRS; p++)
      expiry_late[p] = 1'b0;
    expiry_check = 1'b1;
  endtask

  // Each ack taken while the check ran, against the bound that the idle slots
  // after it give. Bounds that reach past the end of the check are not known.
  task automatic report_expiry(string phase);
    longint deadline;
    longint age;
    longint worst_age;
    longint worst_bound;
    longint least_margin;
    int unknown;
    int pair;
    longint saved;
    worst_age = -1;
    worst_bound = -1;
    least_margin = 1 << 30;
    unknown = 0;
    foreach (expiry_acked_pair[i]) begin
      pair = expiry_acked_pair[i];
      saved = pend_start[pair];
      pend_start[pair] = expiry_acked_start[i];
      deadline = expiry_deadline(pair);
      pend_start[pair] = saved;
      age = expiry_acked_cycle[i] - expiry_acked_start[i];
      if (deadline < 0) begin
        unknown++;
      end else if (deadline - expiry_acked_cycle[i] < least_margin) begin
        least_margin = deadline - expiry_acked_cycle[i];
      end
      if (age > worst_age) begin
        worst_age = age;
        worst_bound = (deadline < 0) ? -1 : deadline - expiry_acked_start[i];
      end
    end
    expiry_check = 1'b0;
    $display("expiry %s: %0d acks, oldest pending pair acknowledged after %0d cycles, its bound %0d; least margin %0d cycles; %0d idle slots a round, %0d bounds not known",
             phase, expiry_acked_pair.size(), worst_age, worst_bound, least_margin, expiry_slots, unknown);
  endtask

  task automatic ack_monitor();
    bit quiet;
    forever begin
      @(negedge clk);
      for (int l = 0; l < LINKS; l++) begin
        if (hold_mask[l])
          out_ready[l] = 1'b0;
        else if (ready_percent >= 100)
          out_ready[l] = 1'b1;
        else
          out_ready[l] = ($urandom_range(99) < ready_percent);
      end

      #(SAMPLE_NS);
      quiet = known_check && (core_quiet || (rst_n == 1'b0 && core_reset_edges > RST_N_REACH));
      if (known_check && $isunknown(out_valid))
        fail($sformatf("out_valid unknown: %b", out_valid));
      if (known_check && $isunknown(scan_out))
        fail("scan_out unknown");
      if (quiet && out_valid !== '0)
        fail($sformatf("out_valid %h while the core is in reset, walking or not enabled", out_valid));
      for (int l = 0; l < LINKS; l++)
        if (known_check && out_valid[l] === 1'b1 && out_ready[l])
          check_ack(l, out_ack[l*ACK_W +: ACK_W]);

      if (expiry_check && cycle % 16 == 0)
        for (int p = 0; p < PAIRS; p++)
          if (pend_start[p] >= 0 && !free_order[p])
            judge_expiry(p, 1'b0);

      if (max_pending_age > 0 && cycle % 16 == 0) begin
        for (int p = 0; p < PAIRS; p++) begin
          if (pend_start[p] >= 0 && !pending_exempt[port[p]] && cycle - pend_start[p] > max_pending_age) begin
            fail($sformatf("pair %0d pending for %0d cycles (seq %h, last ack %h)", p, cycle - pend_start[p], cum_seq[p], last_ack[p]));
            pend_start[p] = cycle;
          end
        end
      end

      if (cycle > watchdog_limit) begin
        fail($sformatf("watchdog: run exceeds %0d cycles", watchdog_limit));
        finish_run();
      end
      if (errors >= 20)
        finish_run();
    end
  endtask

  task automatic wait_exact_drain(int timeout);
    int n;
    n = 0;
    while (exp_total != 0 && n < timeout) begin
      @(negedge clk);
      n++;
    end
    if (exp_total != 0) begin
      fail($sformatf("%0d expected acks never arrived", exp_total));
      for (int p = 0; p < PAIRS; p++)
        if (exp_seq[p].size() != 0)
          $display("  pair %0d still waits for seq %h (accepted at cycle %0d)", p, exp_seq[p][0], exp_cycle[p][0]);
    end
    wait_quiet(40);
  endtask

  // Pairs in free order are left to the retransmission below. A pair whose
  // missing sequences were sent again must reach the last sequence sent.
  function automatic bit pair_pending(int pair);
    if (free_order[pair])
      return 1'b0;
    return last_ack[pair] != cum_seq[pair] || (resent[pair] && last_ack[pair] != sent_end[pair]);
  endfunction

  function automatic int pending_pairs();
    int n;
    n = 0;
    for (int p = 0; p < PAIRS; p++)
      if (pair_pending(p))
        n++;
    return n;
  endfunction

  function automatic int free_pairs();
    int n;
    n = 0;
    for (int p = 0; p < PAIRS; p++)
      if (free_order[p])
        n++;
    return n;
  endfunction

  task automatic wait_acknowledged(int timeout);
    int n;
    n = 0;
    while (pending_pairs() != 0 && n < timeout) begin
      repeat (8) @(negedge clk);
      n += 8;
    end
  endtask

  // We act as the upstream sender here. A READ shows what the bank holds, and
  // every sequence not yet received is sent again in order on the pair's port.
  task automatic resend_missing(int pair);
    logic [63:0] state;
    logic [63:0] window_bits;
    logic [23:0] acked_before;
    logic [23:0] bank_cum;
    logic [23:0] bank_fwd;
    logic [23:0] bit_seq;
    logic [23:0] base;
    logic [7:0] mask;
    int left;
    bit aborted;

    acked_before = last_ack[pair];
    read_pair(pair, state, window_bits, aborted);
    if (aborted) begin
      fail($sformatf("READ of pair %0d aborted", pair));
      return;
    end
    bank_cum = state[23:0];
    bank_fwd = state[47:24];
    if (state[63:60] !== port[pair])
      fail($sformatf("READ pair %0d: port %0d, opened with %0d", pair, state[63:60], port[pair]));
    if (bank_fwd !== acked_before && bank_fwd !== last_ack[pair])
      fail($sformatf("READ pair %0d: last_fwd %h, last ack taken %h", pair, bank_fwd, last_ack[pair]));
    if (!seq_not_before(bank_fwd, bank_cum) || !seq_not_before(bank_cum, accepted_end[pair]))
      fail($sformatf("READ pair %0d: cum_seq %h outside last_fwd %h to first sequence not taken %h",
                     pair, bank_cum, bank_fwd, accepted_end[pair]));
    for (int i = 0; i < WINDOW; i++) begin
      bit_seq = bank_cum + 24'(i);
      if (window_bits[bit_seq[5:0]] && (i == 0 || !was_accepted(pair, bit_seq)))
        fail($sformatf("READ pair %0d: window bit for %h set, cum_seq %h", pair, bit_seq, bank_cum));
    end

    cum_seq[pair] = bank_cum;
    last_fwd[pair] = bank_fwd;
    window[pair] = window_bits;
    restart_order(pair);
    resent[pair] = 1'b1;
    pend_start[pair] = (bank_cum == last_ack[pair]) ? -1 : cycle;
    if (!seq_not_before(bank_cum, sent_end[pair]))
      return;

    bit_seq = bank_cum;
    while (bit_seq != sent_end[pair]) begin
      if (seq_distance(bank_cum, bit_seq) < WINDOW && window_bits[bit_seq[5:0]]) begin
        bit_seq = bit_seq + 24'd1;
      end else begin
        base = bit_seq;
        mask = '0;
        left = int'(seq_distance(base, sent_end[pair]));
        for (int k = 0; k < 8 && k < left; k++) begin
          bit_seq = base + 24'(k);
          if (!(seq_distance(bank_cum, bit_seq) < WINDOW && window_bits[bit_seq[5:0]]))
            mask[k] = 1'b1;
        end
        push_record(int'(port[pair]), pair, base, mask, 0);
        bit_seq = base + 24'((left < 8) ? left : 8);
      end
    end
  endtask

  // After traffic stops every pair is acknowledged up to its last sequence.
  // Queued records drain within the wait before the READs.
  task automatic wait_flush(int timeout);
    int count;
    wait_acknowledged(timeout);
    count = free_pairs();
    if (count != 0) begin
      repeat (150) @(negedge clk);
      for (int p = 0; p < PAIRS; p++)
        if (free_order[p])
          resend_missing(p);
      $display("retransmission: %0d pairs in free order sent their missing sequences again", count);
      wait_links_idle(4000);
      wait_acknowledged(timeout);
    end
    if (pending_pairs() != 0) begin
      fail($sformatf("%0d pairs never acknowledged up to their last sequence", pending_pairs()));
      for (int p = 0; p < PAIRS; p++)
        if (pair_pending(p))
          $display("  pair %0d: received up to %h, last sent %h, last ack %h", p, cum_seq[p], sent_end[p] - 24'd1, last_ack[p]);
    end
    wait_quiet(40);
    for (int p = 0; p < PAIRS; p++) begin
      restart_order(p);
      resent[p] = 1'b0;
    end
  endtask

  task automatic wait_quiet(int cycles);
    int n;
    n = 0;
    while (cycle - last_ack_cycle < cycles && n < 4000) begin
      @(negedge clk);
      n++;
    end
  endtask

  // ---------------------------------------------------------------
  // pass-through
  task automatic passthrough_process();
    logic [FLIT_W-1:0] flit;
    logic [FLIT_W-1:0] expected;
    longint sent;
    forever begin
      @(negedge clk);
      for (int w = 0; w < FLIT_W / 32; w++)
        flit[w*32 +: 32] = $urandom();
      if (pt_bursts && pt_mode_left == 0) begin
        case ($urandom_range(4))
          0: pt_mode_percent = 0;
          1: pt_mode_percent = 10;
          2: pt_mode_percent = 50;
          3: pt_mode_percent = 90;
          default: pt_mode_percent = 100;
        endcase
        pt_mode_left = $urandom_range(40, 1);
      end
      if (pt_mode_left > 0)
        pt_mode_left--;
      pt_in_valid = ($urandom_range(99) < (pt_bursts ? pt_mode_percent : pt_percent));
      pt_in_flit = flit;
      if (pt_in_valid && cycle >= 2) begin
        pt_expected.push_back(flit);
        pt_sent.push_back(cycle);
      end

      #(SAMPLE_NS);
      if (cycle >= 2 && $isunknown(pt_out_valid))
        fail("pt_out_valid unknown");
      if (cycle >= 4) begin
        if ($isunknown(pt_out_valid)) begin
          fail("pt_out_valid unknown");
        end else if (pt_out_valid) begin
          if (pt_expected.size() == 0) begin
            fail("pass-through flit out with none sent (repeated flit)");
          end else begin
            expected = pt_expected.pop_front();
            sent = pt_sent.pop_front();
            pt_flits++;
            if (pt_out_flit !== expected)
              fail($sformatf("pass-through flit sent at cycle %0d comes out changed, repeated or out of order", sent));
            if (cycle - sent < pt_latency_min)
              pt_latency_min = int'(cycle - sent);
            if (cycle - sent > pt_latency_max)
              pt_latency_max = int'(cycle - sent);
          end
        end
        while (pt_sent.size() != 0 && cycle - pt_sent[0] > 3) begin
          fail($sformatf("pass-through flit sent at cycle %0d lost", pt_sent[0]));
          void'(pt_expected.pop_front());
          void'(pt_sent.pop_front());
        end
      end
    end
  endtask

  // ---------------------------------------------------------------
  // AXI4-Lite master, driven half a clk cycle ahead of each axi_clk rising edge
  task automatic axi_tick();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic axi_monitor();
    bit in_reset;
    forever begin
      axi_tick();
      #(SAMPLE_NS);
      if (known_check && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("AXI ready or valid output unknown");
      in_reset = known_check && axi_rst_n == 1'b0 && axi_reset_edges > AXI_RST_N_REACH;
      if (in_reset && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail("AXI channel active while axi_rst_n is asserted");
      if (axi_rst_n == 1'b0)
        axi_reset_edges++;
      else
        axi_reset_edges = 0;
    end
  endtask

  // Writes and reads give up waiting for a response that an axi_rst_n has
  // cleared, and return abandoned. No handshake counts while the pin is low,
  // because the slave takes nothing then.
  task automatic axi_write_status(logic [11:0] address, logic [31:0] data, bit aligned, output bit abandoned);
    bit address_done;
    bit data_done;
    bit reset_seen;
    int n;
    abandoned = 1'b0;
    reset_seen = 1'b0;
    if (!aligned)
      axi_tick();
    s_axi_awaddr = address;
    s_axi_awprot = 3'b000;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    n = 0;
    while (!(address_done && data_done)) begin
      #(SAMPLE_NS);
      if (s_axi_awvalid && s_axi_awready === 1'b1 && axi_rst_n)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1 && axi_rst_n)
        data_done = 1'b1;
      axi_tick();
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      n++;
      if (n > 200) begin
        fail($sformatf("AXI write to %h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        abandoned = 1'b1;
        return;
      end
    end
    n = 0;
    forever begin
      #(SAMPLE_NS);
      if (axi_rst_n == 1'b0)
        reset_seen = 1'b1;
      if (s_axi_bvalid === 1'b1 && axi_rst_n) begin
        if (s_axi_bresp !== 2'b00)
          fail($sformatf("AXI write to %h answered %b", address, s_axi_bresp));
        axi_tick();
        break;
      end
      axi_tick();
      n++;
      if (reset_seen && axi_rst_n == 1'b1) begin
        abandoned = 1'b1;
        break;
      end
      if (n > 200) begin
        fail($sformatf("AXI write to %h has no response", address));
        abandoned = 1'b1;
        break;
      end
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit abandoned;
    axi_write_status(address, data, 1'b0, abandoned);
  endtask

  task automatic axi_read_status(logic [11:0] address, bit aligned, output logic [31:0] data, output bit abandoned);
    bit reset_seen;
    int n;
    abandoned = 1'b0;
    reset_seen = 1'b0;
    data = '0;
    if (!aligned)
      axi_tick();
    s_axi_araddr = address;
    s_axi_arprot = 3'b000;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    n = 0;
    forever begin
      #(SAMPLE_NS);
      if (s_axi_arready === 1'b1 && axi_rst_n) begin
        axi_tick();
        break;
      end
      axi_tick();
      n++;
      if (n > 200) begin
        fail($sformatf("AXI read of %h not accepted", address));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        abandoned = 1'b1;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    n = 0;
    forever begin
      #(SAMPLE_NS);
      if (axi_rst_n == 1'b0)
        reset_seen = 1'b1;
      if (s_axi_rvalid === 1'b1 && axi_rst_n) begin
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00)
          fail($sformatf("AXI read of %h answered %b", address, s_axi_rresp));
        if ($isunknown(s_axi_rdata))
          fail($sformatf("AXI read of %h returns unknown bits %h", address, s_axi_rdata));
        axi_tick();
        break;
      end
      axi_tick();
      n++;
      if (reset_seen && axi_rst_n == 1'b1) begin
        abandoned = 1'b1;
        break;
      end
      if (n > 200) begin
        fail($sformatf("AXI read of %h has no response", address));
        abandoned = 1'b1;
        break;
      end
    end
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    bit abandoned;
    axi_read_status(address, 1'b0, data, abandoned);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // ---------------------------------------------------------------
  // control and pair commands
  task automatic wait_ready();
    logic [31:0] status;
    int n;
    n = 0;
    do begin
      axi_read(REG_STATUS, status);
      n++;
    end while (status[0] !== 1'b1 && n < WALK_TIMEOUT / 4);
    if (status[0] !== 1'b1)
      fail("STATUS.READY never rises after reset");
  endtask

  task automatic set_enable();
    int n;
    core_quiet = 1'b0;
    axi_write(REG_CTRL, 32'd1);
    n = 0;
    while (in_ready !== '1 && n < 64) begin
      @(negedge clk);
      n++;
    end
    if (in_ready !== '1)
      fail($sformatf("in_ready %h after CTRL.ENABLE was set", in_ready));
  endtask

  task automatic configure(int threshold_value, int age_limit, int age_shift);
    axi_write(REG_THRESHOLD, threshold_value);
    axi_write(REG_AGE_LIMIT, age_limit);
    axi_write(REG_AGE_SHIFT, age_shift);
    set_threshold(threshold_value);
  endtask

  // Pairs already past a lowered threshold are due at their next sweep.
  task automatic change_threshold(int value);
    axi_write(REG_THRESHOLD, value);
    set_threshold(value);
    if (exact_acks) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (32'(seq_distance(last_fwd[p], cum_seq[p])) >= threshold) begin
          exp_seq[p].push_back(cum_seq[p]);
          exp_cycle[p].push_back(cycle);
          exp_total++;
          last_fwd[p] = cum_seq[p];
        end
      end
    end
  endtask

  task automatic wait_command(output bit aborted);
    logic [31:0] status;
    int n;
    n = 0;
    do begin
      axi_read(REG_STATUS, status);
      n++;
    end while (status[1] !== 1'b0 && n < 100);
    if (status[1] !== 1'b0)
      fail("STATUS.CMD_BUSY never clears");
    aborted = status[2];
  endtask

  task automatic run_command(logic [1:0] kind, int pair, logic [23:0] seq, logic [3:0] link, output bit aborted);
    axi_write(REG_CMD_PAIR, pair);
    axi_write(REG_CMD_SEQ, seq);
    axi_write(REG_CMD_PORT, link);
    axi_write(REG_CMD, kind);
    wait_command(aborted);
  endtask

  task automatic open_pair_command(int pair, logic [23:0] seq, logic [3:0] link);
    bit aborted;
    run_command(CMD_OPEN, pair, seq, link, aborted);
    if (aborted)
      fail($sformatf("OPEN of pair %0d aborted with the core ready", pair));
    open_pair(pair, seq, link);
    last_ack[pair] = seq;
    next_seq[pair] = seq;
    pend_start[pair] = -1;
    restart_accepted(pair);
    exp_total -= exp_seq[pair].size();
    exp_seq[pair].delete();
    exp_cycle[pair].delete();
  endtask

  task automatic read_pair(int pair, output logic [63:0] state, output logic [63:0] window_bits, output bit aborted);
    logic [31:0] value;
    run_command(CMD_READ, pair, 24'd0, 4'd0, aborted);
    axi_read(REG_RESULT_STATE_LO, value);
    state[31:0] = value;
    axi_read(REG_RESULT_STATE_HI, value);
    state[63:32] = value;
    axi_read(REG_RESULT_WINDOW_LO, value);
    window_bits[31:0] = value;
    axi_read(REG_RESULT_WINDOW_HI, value);
    window_bits[63:32] = value;
  endtask

  // READ of a quiet pair against the model
  task automatic check_pair_state(int pair);
    logic [63:0] state;
    logic [63:0] window_bits;
    logic [63:0] expected;
    bit aborted;
    read_pair(pair, state, window_bits, aborted);
    if (aborted) begin
      fail($sformatf("READ of pair %0d aborted", pair));
      return;
    end
    expected = {port[pair], 1'b0, 11'd0, last_ack[pair], cum_seq[pair]};
    if ((state & STATE_COMPARE_MASK) !== expected)
      fail($sformatf("READ pair %0d: state %h, expected port %0d pending 0 last_fwd %h cum_seq %h",
                     pair, state, port[pair], last_ack[pair], cum_seq[pair]));
    if (window_bits !== window[pair])
      fail($sformatf("READ pair %0d: window %h, expected %h", pair, window_bits, window[pair]));
  endtask

  // A counter that depends on the grant order lies within the bounds that
  // every order gives, and its value is then taken as the new base.
  task automatic expect_bounded(logic [11:0] address, inout longint base, inout longint slack, input string name);
    logic [31:0] value;
    logic [31:0] above;
    axi_read(address, value);
    above = value - 32'(base);
    if ($isunknown(value) || above > 32'(slack)) begin
      if (slack == 0)
        fail($sformatf("%s reads %h, expected %h", name, value, 32'(base)));
      else
        fail($sformatf("%s reads %h, expected %h to %h", name, value, 32'(base), 32'(base + slack)));
    end else if (slack != 0) begin
      $display("%s reads %0d, bounds %0d to %0d", name, value, 32'(base), 32'(base + slack));
      base = base + longint'(above);
    end
    slack = 0;
  endtask

  task automatic check_counters();
    expect_register(REG_CNT_RECORDS, 32'(count_records), "CNT_RECORDS");
    expect_register(REG_CNT_MERGES, 32'(count_merges), "CNT_MERGES");
    expect_bounded(REG_CNT_DUPLICATES, count_duplicates, duplicate_slack, "CNT_DUPLICATES");
    expect_bounded(REG_CNT_BEYOND, count_beyond, beyond_slack, "CNT_BEYOND");
    expect_register(REG_CNT_ACKS, 32'(count_acks), "CNT_ACKS");
    expect_register(REG_CNT_DROPPED, 32'd0, "CNT_DROPPED");
  endtask

  // ---------------------------------------------------------------
  // resets
  task automatic core_reset_release();
    rst_n = 1'b1;
    core_quiet = 1'b1;
    reset_state();
    clear_pair_tracking();
  endtask

  task automatic pulse_rst_n(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    core_reset_release();
  endtask

  task automatic pulse_axi_rst_n(int cycles);
    axi_rst_n = 1'b0;
    repeat (cycles) @(posedge axi_clk);
    axi_tick();
    axi_rst_n = 1'b1;
  endtask

  // both resets from one negedge ahead of an axi_clk rising edge
  task automatic pulse_both(int cycles, int axi_cycles);
    axi_tick();
    fork
      pulse_rst_n(cycles);
      pulse_axi_rst_n(axi_cycles);
    join
  endtask

  // power-on: both resets together at their minimum length, then the walk
  task automatic start_run(int threshold_value, int age_limit, int age_shift);
    wait_ready();
    configure(threshold_value, age_limit, age_shift);
    expect_register(REG_THRESHOLD, threshold_value, "THRESHOLD");
    set_enable();
  endtask

  // ---------------------------------------------------------------
  // workload: eight records a cycle, one link per bank
  task automatic test_workload();
    int rows [4] = '{5, 6, 77, 78};
    int warmup;
    int window_cycles;
    int pair;
    int bank;
    real rate;
    watchdog_limit = 14000;
    start_run(8, 1023, 7);
    exact_acks = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++)
      for (int i = 0; i < 4; i++)
        open_pair_command(pair_at(b, rows[i]), 24'($urandom()), 4'(2 * b + i % 2));

    // each bank's acks alternate between links 2b and 2b+1
    warmup = 100;
    window_cycles = 2000;
    for (int b = 0; b < NUM_BANKS; b++)
      for (int n = 0; n < warmup + window_cycles + 100; n++)
        push_fresh(b, pair_at(b, rows[n % 2]), 8, 0);
    repeat (warmup) @(negedge clk);
    measure_records = 0;
    measure_active = 1'b1;
    repeat (window_cycles) @(negedge clk);
    measure_active = 1'b0;
    rate = real'(measure_records) / real'(window_cycles);
    $display("FIGURE records_per_cycle %0.3f", rate);
    if (measure_records < 8 * window_cycles)
      fail($sformatf("workload takes %0d records in %0d cycles, below 8.0 a cycle", measure_records, window_cycles));
    wait_links_idle(400);
    wait_exact_drain(400);
    check_counters();

    // head-of-line pattern: link pairs on two banks each, banks 0 1 0 1 and 0 0 1 1
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < warmup + 1000 + 100; n++) begin
        bank = 2 * k + n % 2;
        push_fresh(8 + 2 * k, pair_at(bank, rows[(n / 2) % 2]), 8, 0);
        bank = 2 * k + (n / 2) % 2;
        push_fresh(9 + 2 * k, pair_at(bank, rows[2 + n % 2]), 8, 0);
      end
    end
    repeat (warmup) @(negedge clk);
    measure_records = 0;
    measure_active = 1'b1;
    repeat (1000) @(negedge clk);
    measure_active = 1'b0;
    $display("head-of-line pattern: %0d records in 1000 cycles", measure_records);
    if (measure_records < 8 * 1000)
      fail($sformatf("head-of-line pattern takes %0d records in 1000 cycles, below 8 a cycle", measure_records));
    wait_links_idle(400);
    wait_exact_drain(400);
    check_counters();
    for (int b = 0; b < NUM_BANKS; b += 3) begin
      pair = pair_at(b, rows[b % 4]);
      check_pair_state(pair);
    end
  endtask

  // latency: single records that each reach the threshold
  task automatic test_latency();
    int pairs [LINKS];
    int link;
    int pair;
    logic [7:0] mask;
    watchdog_limit = 8000;
    start_run(1, 1023, 7);
    exact_acks = 1'b1;
    for (int l = 0; l < LINKS; l++) begin
      pairs[l] = pair_at(l % NUM_BANKS, 10 + l);
      open_pair_command(pairs[l], 24'($urandom()), 4'(LINKS - 1 - l));
    end
    for (int n = 0; n < 96; n++) begin
      if (n == 48) begin
        change_threshold(8);
      end
      link = (n * 5) % LINKS;
      pair = pairs[(n * 3 + n / 16) % LINKS];
      mask = (n < 48) ? (8'($urandom()) | 8'h01) : 8'hff;
      push_record(link, pair, cum_seq[pair], mask, 0);
      wait_links_idle(50);
      for (int t = 0; t < 60 && exp_total != 0; t++)
        @(negedge clk);
      if (exp_total != 0)
        fail($sformatf("no ack for the record on link %0d, pair %0d", link, pair));
      repeat ($urandom_range(3)) @(negedge clk);
    end
    $display("FIGURE ack_latency_max_cycles %0d", latency_max);
    $display("ack latency from %0d to %0d cycles", latency_min, latency_max);
    if (latency_max > MAX_LATENCY)
      fail($sformatf("ack latency %0d cycles exceeds %0d", latency_max, MAX_LATENCY));
    if (latency_max == 0)
      fail("no ack latency measured");
    wait_exact_drain(100);
    check_counters();
  endtask

  // pass-through: random valid pattern, across both resets
  task automatic test_passthrough();
    int pairs[$];
    watchdog_limit = 8000;
    pt_bursts = 1'b1;
    start_run(2, 4, 0);
    for (int p = 0; p < 64; p++)
      pairs.push_back(p * 13 % PAIRS);
    queue_traffic(16'h0f0f, 20, 800, pairs, 4);
    repeat (600) @(negedge clk);
    pulse_rst_n(RST_N_CYCLES);
    drop_traffic();
    wait_ready();
    repeat (100) @(negedge clk);
    set_enable();
    queue_traffic(16'hf0f0, 20, 600, pairs, 4);
    repeat (400) @(negedge clk);
    pulse_axi_rst_n(AXI_RST_N_CYCLES);
    repeat (300) @(negedge clk);
    pulse_both(RST_N_CYCLES, AXI_RST_N_CYCLES);
    drop_traffic();
    repeat (400) @(negedge clk);
    pt_bursts = 1'b0;
    pt_percent = 100;
    repeat (100) @(negedge clk);
    pt_percent = 0;
    repeat (10) @(negedge clk);
    $display("FIGURE passthrough_min_cycles %0d", pt_latency_min);
    $display("FIGURE passthrough_max_cycles %0d", pt_latency_max);
    $display("pass-through carried %0d flits", pt_flits);
    if (pt_latency_min != 2 || pt_latency_max != 2)
      fail($sformatf("pass-through takes %0d to %0d cycles, not exactly 2", pt_latency_min, pt_latency_max));
  endtask

  // same-pair hazards at distances 1 to 5, records and sweeps
  task automatic test_hazard();
    int send [PAIRS];
    int group [3];
    int pair;
    int pairs[$];
    int row;
    int step;
    int gap;
    watchdog_limit = 16000;
    start_run(4, 1023, 7);

    // one link per bank, three pairs each, exact order
    exact_acks = 1'b1;
    for (int b = 0; b < 4; b++)
      for (int j = 0; j < 3; j++) begin
        pair = pair_at(b, 20 + j);
        open_pair_command(pair, 24'hfffff0 + 24'(8 * j), 4'(4 * b + j));
        send[pair] = 32'(cum_seq[pair]);
      end
    for (int b = 0; b < 4; b++) begin
      for (int n = 0; n < 1200; n++) begin
        if (n % 40 == 0) begin
          group[0] = pair_at(b, 20 + $urandom_range(2));
          group[1] = pair_at(b, 20 + $urandom_range(2));
          group[2] = pair_at(b, 20 + $urandom_range(2));
        end
        pair = group[$urandom_range(2)];
        gap = (n < 600) ? 0 : (($urandom_range(9) < 4) ? $urandom_range(3, 1) : 0);
        push_record(b, pair, 24'(send[pair] + $urandom_range(16) - 6), 8'($urandom_range(255, 1)), gap);
        send[pair] += 4;
      end
    end
    wait_links_idle(6000);
    wait_exact_drain(200);
    check_counters();
    for (int b = 0; b < 4; b++)
      for (int j = 0; j < 3; j++)
        check_pair_state(pair_at(b, 20 + j));

    // one pair on several links, random out_ready, sweeps expire pairs
    exact_acks = 1'b0;
    ready_percent = 70;
    configure(3, 2, 1);
    for (int b = 4; b < 8; b++)
      for (int j = 0; j < 2; j++) begin
        pair = pair_at(b, 30 + j);
        open_pair_command(pair, 24'($urandom()), 4'(2 * b + j));
        pairs.push_back(pair);
      end
    queue_traffic(16'hff00, 40, 1500, pairs, 4);
    wait_links_idle(3000);
    wait_flush(2000);
    ready_percent = 100;
    wait_quiet(40);
    check_counters();
    foreach (pairs[i])
      check_pair_state(pairs[i]);

    // one pair per bank from all sixteen links
    pairs.delete();
    for (int b = 0; b < NUM_BANKS; b++) begin
      pair = pair_at(b, 35);
      open_pair_command(pair, 24'($urandom()), 4'(15 - 2 * b));
      pairs.push_back(pair);
    end
    queue_traffic('1, 20, 1000, pairs, 8);
    wait_links_idle(3000);
    wait_flush(2000);
    ready_percent = 100;
    wait_quiet(40);
    check_counters();
    check_pair_state(pairs[1]);

    // sweeps chase records through the rows of banks 0 and 1
    configure(16'hffff, 1, 0);
    sync_next_seq();
    max_pending_age = 1200;
    for (int b = 0; b < 2; b++) begin
      row = $urandom_range(127);
      gap = 0;
      for (int t = 0; t < 2500; t++) begin
        if ((t % 2 == 0) ^ ($urandom_range(9) == 0)) begin
          step = $urandom_range(9);
          row = (row + ((step == 0) ? 0 : (step == 1) ? 2 : 1)) % 128;
          push_fresh(b, pair_at(b, row), $urandom_range(8, 1), gap);
          gap = 0;
        end else begin
          gap++;
        end
      end
    end
    wait_links_idle(6000);
    wait_flush(1500);
    max_pending_age = 0;
    check_counters();
    check_pair_state(pair_at(0, 5));
    check_pair_state(pair_at(1, 64));
  endtask

  // coalescing: equal and unequal bases on 2 to 16 links in one cycle
  task automatic test_coalesce();
    int pairs[$];
    int used [PAIRS];
    int links [LINKS];
    int link_count;
    int block_count;
    int block_pair [3];
    logic [23:0] block_base [3];
    logic [7:0] masks [LINKS];
    int block_of [LINKS];
    int pair;
    int step;
    int pick;
    int swap;
    watchdog_limit = 12000;
    start_run(8, 2, 0);
    ready_percent = 80;
    for (int b = 0; b < NUM_BANKS; b++)
      for (int j = 0; j < 2; j++) begin
        pair = pair_at(b, 40 + j);
        open_pair_command(pair, 24'($urandom()), 4'(2 * b + j));
        pairs.push_back(pair);
      end
    for (int b = 0; b < NUM_BANKS; b++)
      for (int j = 0; j < 2; j++)
        pairs.push_back(pair_at(b, 90 + j));
    for (int p = 0; p < PAIRS; p++)
      used[p] = -100;

    for (step = 0; step < 500; step++) begin
      wait_links_idle(200);
      link_count = (step % 7 == 0) ? 16 : $urandom_range(16, 2);
      block_count = $urandom_range(3, 1);
      if (block_count > link_count)
        block_count = link_count;
      // pairs unused for four steps, and a second block of one pair for unequal bases
      for (int k = 0; k < block_count; k++) begin
        if (k > 0 && $urandom_range(1) == 1) begin
          block_pair[k] = block_pair[k - 1];
          block_base[k] = block_base[k - 1] + 24'd8;
        end else begin
          do
            pick = pairs[$urandom_range(pairs.size() - 1)];
          while (step - used[pick] < 5 || (k > 0 && pick == block_pair[0]) || (k > 1 && pick == block_pair[1]));
          block_pair[k] = pick;
          block_base[k] = next_seq[pick];
          used[pick] = step;
        end
        next_seq[block_pair[k]] = block_base[k] + 24'd8;
      end
      // random distinct links, each block gets at least one
      for (int l = 0; l < LINKS; l++)
        links[l] = l;
      for (int l = LINKS - 1; l > 0; l--) begin
        pick = $urandom_range(l);
        swap = links[l];
        links[l] = links[pick];
        links[pick] = swap;
      end
      for (int i = 0; i < link_count; i++) begin
        block_of[i] = (i < block_count) ? i : $urandom_range(block_count - 1);
        masks[i] = 8'h00;
      end
      // every bit of a block goes to one of its links, and some bits twice
      for (int k = 0; k < block_count; k++)
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          do
            pick = $urandom_range(link_count - 1);
          while (block_of[pick] != k);
          masks[pick][bit_index] = 1'b1;
        end
      for (int i = 0; i < link_count; i++) begin
        if (masks[i] == 8'h00 || $urandom_range(3) == 0)
          masks[i][$urandom_range(7)] = 1'b1;
        push_record(links[i], block_pair[block_of[i]], block_base[block_of[i]], masks[i], 0);
      end
      // the next block of the first pair on a free link one cycle later
      if (link_count < LINKS && $urandom_range(2) == 0) begin
        push_record(links[link_count], block_pair[0], next_seq[block_pair[0]], 8'hff, 1);
        next_seq[block_pair[0]] = next_seq[block_pair[0]] + 24'd8;
      end
      repeat ($urandom_range(2)) @(negedge clk);
    end
    wait_links_idle(200);
    wait_flush(2000);

    // one pair with a different base on each of 2 to 16 links in one cycle
    for (int burst = 0; burst < 80; burst++) begin
      pair = pairs[burst % 4];
      link_count = $urandom_range(16, 2);
      for (int l = 0; l < LINKS; l++)
        links[l] = l;
      for (int l = LINKS - 1; l > 0; l--) begin
        pick = $urandom_range(l);
        swap = links[l];
        links[l] = links[pick];
        links[pick] = swap;
      end
      for (int i = 0; i < link_count; i++)
        push_fresh(links[i], pair, $urandom_range(2, 1), 0);
      if (link_count < LINKS && $urandom_range(1) == 0)
        push_fresh(links[link_count], pair, $urandom_range(2, 1), 1);
      wait_links_idle(200);
      repeat ($urandom_range(12)) @(negedge clk);
    end
    wait_flush(2000);
    ready_percent = 100;
    wait_quiet(40);
    if (count_merges == 0)
      fail("no arrivals merged");
    $display("coalescing: %0d records, %0d merged", count_records, count_merges);
    check_counters();
    for (int i = 0; i < 6; i++)
      check_pair_state(pairs[i * 5]);
  endtask

  // window edges, the 2^24 wrap with late duplicates, and a held beyond-window ack
  task automatic test_window();
    int pairs [LINKS];
    int pair;
    int offset;
    int category;
    logic [23:0] base;
    watchdog_limit = 12000;
    start_run(1, 1023, 7);
    exact_acks = 1'b1;
    for (int l = 0; l < LINKS; l++) begin
      pairs[l] = pair_at(l % NUM_BANKS, 50 + l / NUM_BANKS);
      if (l < 8)
        base = 24'hffffff - 24'($urandom_range(100));
      else if (l < 12)
        base = 24'($urandom_range(40));
      else
        base = 24'($urandom());
      open_pair_command(pairs[l], base, 4'(l));
    end

    // one record for a pair at cum_seq 100 acknowledging 157 lies inside the window
    open_pair_command(pairs[12], 24'd100, 4'd12);
    push_record(12, pairs[12], 24'd157, 8'h01, 0);
    // cum_seq wraps to 10, then a late duplicate just below the wrap
    open_pair_command(pairs[13], 24'hfffffa, 4'd13);
    push_record(13, pairs[13], 24'hfffffa, 8'hff, 0);
    push_record(13, pairs[13], 24'h000002, 8'hff, 2);
    push_record(13, pairs[13], 24'hfffffe, 8'hff, 2);
    wait_links_idle(100);
    wait_exact_drain(100);
    if (cum_seq[pairs[13]] != 24'd10)
      fail("wrap case set up wrongly");

    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        change_threshold(5);
      end
      for (int round = 0; round < 60; round++) begin
        for (int l = 0; l < LINKS; l++) begin
          pair = pairs[l];
          category = $urandom_range(99);
          if (category < 35)
            offset = $urandom_range(64, 56) - $urandom_range(7);
          else if (category < 65)
            offset = $urandom_range(8) - 4;
          else if (category < 75)
            offset = SEQ_HALF - $urandom_range(8);
          else if (category < 85)
            offset = -$urandom_range(80, 1);
          else
            offset = $urandom_range(55, 9);
          push_record(l, pair, cum_seq[pair] + 24'(offset), 8'($urandom_range(255, 1)), 0);
        end
        wait_links_idle(100);
      end
      wait_exact_drain(200);
      check_counters();
      for (int l = 0; l < LINKS; l++)
        check_pair_state(pairs[l]);
    end

    // a beyond-window ack for a held link is sent once the link runs again
    change_threshold(1);
    hold_mask = 16'h8000;
    for (int j = 0; j < 13; j++)
      open_pair_command(pair_at(3, 60 + j), 24'd0, 4'd15);
    for (int j = 0; j < 12; j++)
      push_record(j % 8, pair_at(3, 60 + j), 24'd0, 8'h01, 2);
    wait_links_idle(100);
    repeat (40) @(negedge clk);
    push_record(0, pair_at(3, 72), 24'd100, 8'h01, 0);
    wait_links_idle(100);
    repeat (300) @(negedge clk);
    if (exp_total < 13)
      fail($sformatf("%0d acks outstanding with the link held, expected at least 13", exp_total));
    hold_mask = '0;
    wait_exact_drain(1000);
    check_counters();
    check_pair_state(pair_at(3, 72));

    // A pending lag below the threshold, then runs of one sequence that
    // reach it. Records two cycles apart leave no slot for a sweep of the row.
    change_threshold(4);
    for (int l = 0; l < NUM_BANKS; l++)
      for (int n = 0; n < 16; n++)
        push_record(l, pairs[l], cum_seq[pairs[l]] + 24'(n), 8'h01, (n == 0) ? 0 : 1);
    wait_links_idle(100);
    wait_exact_drain(200);
    check_counters();
    check_pair_state(pairs[5]);

    // A run that starts at bit 63, wraps and stops at a hole, for every hole
    // position and in every bank. Two pairs a bank take turns on its link.
    change_threshold(1);
    for (int b = 0; b < NUM_BANKS; b++)
      for (int j = 0; j < 2; j++)
        open_pair_command(pair_at(b, 110 + j), {18'($urandom()), 6'd63}, 4'(2 * b + j));
    for (int hole = 0; hole < 63; hole++) begin
      for (int b = 0; b < NUM_BANKS; b++)
        for (int k = 0; k < 10; k++)
          for (int j = 0; j < 2; j++)
            push_wrap_record(b, pair_at(b, 110 + j), hole, k);
      wait_links_idle(100);
    end
    wait_exact_drain(200);
    check_counters();
    check_pair_state(pair_at(4, 110));
    check_pair_state(pair_at(3, 111));
  endtask

  // Step k of the wrap case for a pair whose cum_seq sits at window bit 63.
  // Steps 0 to 7 set bits 0 to 62 except the hole, step 8 sets bit 63 so
  // that the run wraps to the hole, and step 9 fills the hole.
  task automatic push_wrap_record(int link, int pair, int hole, int step);
    logic [23:0] base;
    logic [7:0] mask;
    base = cum_seq[pair];
    if (step < 8) begin
      mask = (step == 7) ? 8'h7f : 8'hff;
      if (hole / 8 == step)
        mask[hole % 8] = 1'b0;
      push_record(link, pair, base + 24'(1 + 8 * step), mask, 0);
    end else if (step == 8) begin
      push_record(link, pair, base, 8'h01, 0);
    end else begin
      push_record(link, pair, base + 24'(1 + hole), 8'h01, 0);
    end
  endtask

  // Expiry at about 90% load with the age limit near the top of its range.
  // Rows 0 to 7 of each bank are busy, and four quiet rows get one record
  // each and are found only by sweeps. The quiet rows lie 32 apart, so one of
  // them is always at least 96 rows ahead of the sweep pointer.
  task automatic test_expiry();
    int age_limit;
    int previous [LINKS];
    int quiet_rows [4] = '{16, 48, 80, 112};
    int quiet_start;
    int row;
    int gap;
    int cycles;
    int busy;
    int other;
    int quiet_pair;
    watchdog_limit = 40000;
    age_limit = 1000;
    void'($value$plusargs("expiry_slots=%d", expiry_slots));
    start_run(16'hffff, age_limit, 0);
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int r = 0; r < 8; r++)
        open_pair_command(pair_at(b, r), 24'($urandom()), 4'(2 * b + r % 2));
      foreach (quiet_rows[j])
        open_pair_command(pair_at(b, quiet_rows[j]), 24'($urandom()), 4'(2 * b + 1));
    end

    // Busy rows at random, never one row twice in a row. The quiet rows
    // become pending 2,000 cycles later than the busy ones, so that their
    // acks do not meet the busy rows' acks at the per-link cap.
    cycles = age_limit * 16 + 4400;
    quiet_start = 2000;
    min_pending_age = (age_limit - 1) * 16;
    start_expiry_check(age_limit);
    for (int l = 0; l < NUM_BANKS; l++) begin
      previous[l] = -1;
      gap = 0;
      for (int t = 0; t < cycles; t++) begin
        if (t >= quiet_start && t < quiet_start + 4) begin
          push_fresh(l, pair_at(l, quiet_rows[t - quiet_start]), 8, gap);
          previous[l] = quiet_rows[t - quiet_start];
          gap = 0;
        end else if ($urandom_range(9) != 0) begin
          do
            row = $urandom_range(7);
          while (row == previous[l]);
          previous[l] = row;
          push_fresh(l, pair_at(l, row), 8, gap);
          gap = 0;
        end else begin
          gap++;
        end
      end
    end
    wait_links_idle(cycles + 2000);
    report_expiry("under load");
    min_pending_age = 0;
    if (count_acks < 12 * NUM_BANKS)
      fail($sformatf("only %0d pairs expired under load", count_acks));
    axi_write(REG_AGE_LIMIT, 1);
    wait_flush(1500);
    check_counters();
    check_pair_state(pair_at(2, 3));
    check_pair_state(pair_at(5, quiet_rows[2]));

    // Row 1 every third slot with row 2 between, so that every sweep of row 1
    // meets a record of its row one slot behind and is cancelled. A quiet row
    // must still be found within one round.
    age_limit = 8;
    axi_write(REG_AGE_LIMIT, age_limit);
    quiet_pair = pair_at(0, 40);
    open_pair_command(quiet_pair, 24'($urandom()), 4'd3);
    busy = pair_at(0, 1);
    other = pair_at(0, 2);
    min_pending_age = (age_limit - 1) * 16;
    start_expiry_check(age_limit);
    for (int n = 0; n < 540; n++) begin
      push_fresh(0, busy, 1, (n == 0 || n == 151) ? 0 : 1);
      push_fresh(0, other, 1, 0);
      if (n == 150)
        push_fresh(0, quiet_pair, 1, 0);
    end
    wait_links_idle(2000);
    report_expiry("with cancelled sweeps");
    min_pending_age = 0;
    if (last_ack[quiet_pair] != cum_seq[quiet_pair])
      fail($sformatf("quiet pair %0d not acknowledged while the sweeps of row 1 were cancelled", quiet_pair));
    axi_write(REG_AGE_LIMIT, 1);
    wait_flush(1500);
    check_counters();
    check_pair_state(quiet_pair);
  endtask

  // one egress link held for 1000 cycles while the others run
  task automatic test_backpressure();
    int pairs[$];
    int pair;
    int held;
    int other;
    longint count_before [LINKS];
    watchdog_limit = 24000;
    held = 5;
    start_run(1, 2, 0);
    // every bank has two pairs on the held link
    other = 0;
    for (int b = 0; b < NUM_BANKS; b++)
      for (int j = 0; j < 4; j++) begin
        pair = pair_at(b, 100 + j);
        if (j < 2) begin
          open_pair_command(pair, 24'($urandom()), 4'(held));
        end else begin
          if (other == held)
            other++;
          open_pair_command(pair, 24'($urandom()), 4'(other));
          other = (other + 1) % LINKS;
        end
        pairs.push_back(pair);
      end
    max_stall_allowed = 24;
    pending_exempt = 16'(1 << held);
    max_pending_age = 600;
    ready_percent = 90;
    queue_traffic('1, 20, 1600, pairs, 8);
    repeat (300) @(negedge clk);
    for (int l = 0; l < LINKS; l++)
      count_before[l] = acks_per_link[l];
    hold_mask = 16'(1 << held);
    repeat (1000) @(negedge clk);
    for (int l = 0; l < LINKS; l++)
      if (l != held && acks_per_link[l] - count_before[l] < 20)
        fail($sformatf("link %0d carries %0d acks while link %0d is held", l, acks_per_link[l] - count_before[l], held));
    hold_mask = '0;
    wait_links_idle(1000);
    restart_pending_clock();
    pending_exempt = '0;
    wait_flush(1500);
    check_counters();
    check_pair_state(pairs[0]);
    check_pair_state(pairs[3]);

    // random out_ready everywhere at a higher load
    axi_write(REG_THRESHOLD, 4);
    set_threshold(4);
    ready_percent = 40;
    max_pending_age = 0;
    max_stall_allowed = 0;
    queue_traffic('1, 40, 1500, pairs, 4);
    wait_links_idle(4000);
    ready_percent = 100;
    wait_flush(2000);
    check_counters();
    check_pair_state(pairs[9]);

    // one pair per bank and link, exact acks
    exact_acks = 1'b1;
    axi_write(REG_THRESHOLD, 1);
    set_threshold(1);
    for (int b = 0; b < NUM_BANKS; b++)
      for (int l = 0; l < LINKS; l++)
        open_pair_command(pair_at(b, 40 + l), 24'($urandom()), 4'(l));

    // Four acks in seven cycles from each bank to one link, so the bank has
    // up to four entries outstanding for it, well below the cap. The banks
    // aim at different links in each round.
    for (int k = 0; k < LINKS; k++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        pair = pair_at(b, 40 + (b + k) % LINKS);
        push_fresh(b, pair, 8, 0);
        for (int n = 0; n < 3; n++)
          push_fresh(b, pair, 8, 1);
      end
      wait_links_idle(100);
    end
    wait_exact_drain(400);
    check_counters();

    // every bank offers acks for one link in the same cycles
    for (int k = 0; k < LINKS; k++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        pair = pair_at(b, 40 + k);
        push_fresh(b, pair, 8, 0);
        push_fresh(b, pair, 8, 1);
      end
      wait_links_idle(100);
      repeat (16) @(negedge clk);
    end
    wait_exact_drain(400);
    check_counters();
    check_pair_state(pair_at(5, 41));
  endtask

  // a link whose head is barred by the same-pair rule still gets its turn
  task automatic test_starvation();
    int p;
    int q;
    int pairs[$];
    int pair;
    longint count_before [LINKS];
    bit aborted;
    logic [63:0] state;
    logic [63:0] window_bits;
    longint started;
    logic [23:0] acked;
    watchdog_limit = 20000;
    start_run(1, 2, 0);
    p = pair_at(0, 1);
    q = pair_at(0, 2);
    open_pair_command(p, 24'd1000, 4'd3);
    open_pair_command(q, 24'd2000, 4'd4);
    for (int n = 0; n < 1200; n++) begin
      push_fresh(0, p, 1, 0);
      push_fresh(1, p, 1, 0);
      push_fresh(2, q, 8, 0);
    end
    repeat (100) @(negedge clk);
    for (int l = 0; l < 3; l++)
      count_before[l] = accept_count[l];
    repeat (800) @(negedge clk);
    for (int l = 0; l < 3; l++) begin
      $display("starvation pattern: link %0d takes %0d records in 800 cycles, longest wait %0d", l, accept_count[l] - count_before[l], stall_max[l]);
      if (accept_count[l] - count_before[l] < 120)
        fail($sformatf("link %0d takes only %0d records in 800 cycles", l, accept_count[l] - count_before[l]));
    end
    stop_traffic();
    wait_links_idle(200);
    wait_flush(1000);
    check_counters();

    // commands reach a bank that four links keep busy
    max_stall_allowed = 40;
    for (int j = 0; j < 8; j++) begin
      pair = pair_at(1, 1 + j);
      open_pair_command(pair, 24'($urandom()), 4'(j));
      pairs.push_back(pair);
    end
    for (int l = 4; l < 8; l++)
      for (int n = 0; n < 700; n++)
        push_fresh(l, pairs[(n + 2 * l) % 8], 2, 0);
    repeat (50) @(negedge clk);
    for (int j = 0; j < 4; j++) begin
      started = cycle;
      read_pair(pair_at(1, 100 + j), state, window_bits, aborted);
      if (aborted || cycle - started > 400)
        fail($sformatf("READ under load aborted or slow (%0d cycles)", cycle - started));
      if ((state & STATE_COMPARE_MASK) !== 64'd0 || window_bits !== 64'd0)
        fail($sformatf("READ of an unused pair returns %h %h", state, window_bits));
      acked = last_ack[pairs[j]];
      read_pair(pairs[j], state, window_bits, aborted);
      if (state[63:60] !== port[pairs[j]] || !seq_not_before(acked, state[23:0]) || !seq_not_before(state[23:0], cum_seq[pairs[j]]))
        fail($sformatf("READ under load of pair %0d returns %h", pairs[j], state));
    end
    open_pair_command(pair_at(1, 110), 24'h123456, 4'd9);
    wait_links_idle(3000);
    wait_flush(1000);
    check_counters();
    check_pair_state(pair_at(1, 110));

    // hot pairs on all links, random out_ready
    pairs.delete();
    for (int b = 0; b < NUM_BANKS; b++)
      for (int j = 0; j < 2; j++) begin
        pair = pair_at(b, 3 + j);
        pairs.push_back(pair);
      end
    max_stall_allowed = 64;
    ready_percent = 60;
    axi_write(REG_THRESHOLD, 2);
    set_threshold(2);
    queue_traffic('1, 45, 1500, pairs, 2);
    wait_links_idle(4000);
    ready_percent = 100;
    max_stall_allowed = 0;
    wait_flush(1500);
    check_counters();

    // all sixteen links against one bank, exact acks
    exact_acks = 1'b1;
    axi_write(REG_THRESHOLD, 1);
    set_threshold(1);
    contend_bank(2, 4);
    contend_bank(6, 1);
  endtask

  // Every link keeps its queue full of records for one bank, each link with
  // its own pairs and its own egress port, and the grants are checked for
  // fairness at the ingress.
  task automatic contend_bank(int bank, int pairs_per_link);
    longint count_before [LINKS];
    longint taken;
    longint fewest;
    longint most;
    int spread_allowed;
    int window_cycles;
    int pair;
    longint started;
    logic [23:0] acked;
    logic [63:0] state;
    logic [63:0] window_bits;
    bit aborted;

    for (int l = 0; l < LINKS; l++)
      for (int j = 0; j < pairs_per_link; j++)
        open_pair_command(pair_at(bank, 64 + pairs_per_link * l + j), 24'($urandom()), 4'(l));
    for (int l = 0; l < LINKS; l++)
      for (int n = 0; n < 80; n++) begin
        pair = pair_at(bank, 64 + pairs_per_link * l + n % pairs_per_link);
        push_fresh(l, pair, 8, 0);
      end

    // Rotation keeps the grants of any two links within one of each other.
    // A link's queue and arrival register hold up to five records, and that
    // occupancy may differ at each end of the window.
    spread_allowed = 1 + 2 * 5;
    window_cycles = 320;
    repeat (40) @(negedge clk);
    for (int l = 0; l < LINKS; l++)
      count_before[l] = accept_count[l];
    repeat (window_cycles) @(negedge clk);
    fewest = window_cycles;
    most = 0;
    for (int l = 0; l < LINKS; l++) begin
      taken = accept_count[l] - count_before[l];
      if (taken < fewest)
        fewest = taken;
      if (taken > most)
        most = taken;
    end
    $display("bank %0d contention: links take %0d to %0d records in %0d cycles", bank, fewest, most, window_cycles);
    if (most - fewest > spread_allowed)
      fail($sformatf("bank %0d grants unfairly: links take %0d to %0d records in %0d cycles", bank, fewest, most, window_cycles));
    if (fewest == 0)
      fail($sformatf("a link takes no record for bank %0d in %0d cycles", bank, window_cycles));

    // The command slot follows link 15 in the rotation. When link 15 has just
    // been granted the pair, the command is barred at its turn and only the
    // kept turn lets it through.
    pair = pair_at(bank, 64 + pairs_per_link * (LINKS - 1));
    acked = last_ack[pair];
    started = cycle;
    read_pair(pair, state, window_bits, aborted);
    if (aborted || cycle - started > 400)
      fail($sformatf("READ of pair %0d against bank %0d contention aborted or slow (%0d cycles)", pair, bank, cycle - started));
    if (state[63:60] !== port[pair] || !seq_not_before(acked, state[23:0]) || !seq_not_before(state[23:0], cum_seq[pair]))
      fail($sformatf("READ of pair %0d against bank %0d contention returns %h", pair, bank, state));

    stop_traffic();
    wait_links_idle(200);
    wait_exact_drain(400);
    check_counters();
    check_pair_state(pair_at(bank, 64 + pairs_per_link * 7));
  endtask

  // rst_n alone in mid-traffic and in the walk, commands across it
  task automatic test_reset_core();
    int pairs[$];
    int pair;
    logic [31:0] value;
    bit aborted;
    int aborted_count;
    int offered_pair;
    bit abandoned;
    watchdog_limit = 16000;
    start_run(3, 2, 0);
    for (int j = 0; j < 16; j++) begin
      pair = pair_at(j % NUM_BANKS, 7 + j / NUM_BANKS);
      open_pair_command(pair, 24'($urandom()), 4'(15 - j));
      pairs.push_back(pair);
    end
    queue_traffic('1, 30, 2000, pairs, 8);
    repeat (300) @(negedge clk);

    // A long rst_n in mid-traffic while AXI keeps answering. A record is
    // offered from inside the reset through its first cycle after.
    offered_pair = pair_at(6, 99);
    axi_tick();
    fork
      pulse_rst_n(3 * RST_N_CYCLES);
      begin
        repeat (RST_N_CYCLES) @(negedge clk);
        drop_traffic();
        push_record(3, offered_pair, 24'd0, 8'h01, 0);
        expect_register(REG_THRESHOLD, 32'd3, "THRESHOLD during rst_n");
      end
    join

    // an AXI read in the first cycle after rst_n
    axi_read_status(REG_STATUS, 1'b1, value, abandoned);
    if (value[0] !== 1'b0)
      fail("STATUS.READY set right after rst_n");
    run_command(CMD_OPEN, pairs[0], 24'd5, 4'd1, aborted);
    if (!aborted)
      fail("OPEN during the walk not aborted");
    wait_ready();

    // not enabled: commands work, in_ready stays low
    expect_register(REG_CTRL, 32'd0, "CTRL after rst_n");
    axi_read(REG_STATUS, value);
    if (value[3] !== 1'b0)
      fail("STATUS.ENABLED set after rst_n");
    check_counters();
    expect_register(REG_THRESHOLD, 32'd3, "THRESHOLD after rst_n");
    foreach (pairs[j])
      if (j < 8)
        open_pair_command(pairs[j], 24'(1000 * j), 4'(j));
    check_pair_state(pairs[2]);
    repeat (50) @(negedge clk);
    set_enable();
    expect_register(REG_CTRL, 32'd1, "CTRL.ENABLE");
    pairs = pairs[0:7];
    queue_traffic('1, 20, 400, pairs, 8);
    wait_links_idle(2000);
    wait_flush(1000);
    check_counters();
    if (last_ack[offered_pair] != 24'd1)
      fail("record offered in the first cycle after rst_n not acknowledged");

    // commands in every cycle of the walk, rst_n at minimum length
    aborted_count = 0;
    axi_write(REG_CMD_PAIR, pair_at(0, 5));
    for (int k = 0; k < 12; k++) begin
      pulse_rst_n(RST_N_CYCLES);
      repeat (k) @(negedge clk);
      value = 0;
      while (value[0] !== 1'b1) begin
        axi_write(REG_CMD, (k % 2 == 0) ? CMD_READ : CMD_OPEN);
        axi_read(REG_STATUS, value);
        if (value[0] !== 1'b1) begin
          if (value[1] !== 1'b0 || value[2] !== 1'b1)
            fail($sformatf("command in the walk: STATUS %h, expected aborted and not busy", value));
          aborted_count++;
        end
      end
      wait_command(aborted);
    end
    $display("reset: %0d commands aborted in the walk", aborted_count);

    // OPEN in flight when rst_n arrives
    for (int k = 0; k < 8; k++) begin
      axi_write(REG_CMD_PAIR, pair_at(k, 9));
      axi_write(REG_CMD_SEQ, 24'h55);
      axi_write(REG_CMD_PORT, 2);
      fork
        axi_write(REG_CMD, CMD_OPEN);
        begin
          repeat (2 * k + 1) @(negedge clk);
          pulse_rst_n(RST_N_CYCLES);
        end
      join
      wait_ready();
      wait_command(aborted);
      check_pair_state(pair_at(k, 9));
    end

    // traffic again after the last reset, with an AXI write in its first cycle
    axi_tick();
    pulse_rst_n(RST_N_CYCLES);
    axi_write_status(REG_THRESHOLD, 2, 1'b1, abandoned);
    set_threshold(2);
    wait_ready();
    set_enable();
    pairs.delete();
    for (int j = 0; j < 8; j++)
      pairs.push_back(pair_at(j, 2));
    queue_traffic('1, 20, 300, pairs, 8);
    wait_links_idle(1000);
    wait_flush(1000);
    check_counters();
  endtask

  // axi_rst_n alone in mid-traffic: registers return to reset values, the core runs on
  task automatic test_reset_axi();
    int pairs[$];
    int pair;
    logic [31:0] value;
    bit aborted;
    bit abandoned;
    longint records_before;
    logic [63:0] state;
    logic [63:0] window_bits;
    watchdog_limit = 12000;
    start_run(4, 5, 2);
    for (int j = 0; j < 8; j++) begin
      pair = pair_at(j, 11);
      open_pair_command(pair, 24'($urandom()), 4'(2 * j + 1));
      pairs.push_back(pair);
    end
    queue_traffic('1, 20, 1500, pairs, 8);
    repeat (200) @(negedge clk);

    // a read offered through the reset completes after it
    records_before = count_records;
    set_threshold(1);
    axi_tick();
    fork
      pulse_axi_rst_n(3 * AXI_RST_N_CYCLES);
      begin
        repeat (AXI_RST_N_REACH) axi_tick();
        axi_read_status(REG_THRESHOLD, 1'b1, value, abandoned);
        if (abandoned || value !== 32'd1)
          fail($sformatf("THRESHOLD read through axi_rst_n returns %h", value));
      end
    join
    if (count_records == records_before)
      fail("no record accepted during axi_rst_n");
    expect_register(REG_AGE_LIMIT, 32'd64, "AGE_LIMIT after axi_rst_n");
    expect_register(REG_AGE_SHIFT, 32'd0, "AGE_SHIFT after axi_rst_n");
    expect_register(REG_CMD_PAIR, 32'd0, "CMD_PAIR after axi_rst_n");
    expect_register(REG_CTRL, 32'd1, "CTRL.ENABLE after axi_rst_n");

    // a write in the first cycle after the reset ends
    pulse_axi_rst_n(AXI_RST_N_CYCLES);
    axi_write_status(REG_THRESHOLD, 6, 1'b1, abandoned);
    set_threshold(6);
    expect_register(REG_THRESHOLD, 32'd6, "THRESHOLD written after axi_rst_n");
    axi_write(REG_AGE_LIMIT, 3);
    wait_links_idle(3000);
    wait_flush(1500);
    check_counters();

    // OPEN of a quiet pair to its own state, axi_rst_n in each cycle of the command
    pair = pairs[3];
    for (int k = 0; k < 24; k++) begin
      axi_write(REG_CMD_PAIR, pair);
      axi_write(REG_CMD_SEQ, cum_seq[pair]);
      axi_write(REG_CMD_PORT, port[pair]);
      axi_tick();
      fork
        axi_write_status(REG_CMD, CMD_OPEN, 1'b1, abandoned);
        begin
          repeat (k) @(negedge clk);
          pulse_axi_rst_n(AXI_RST_N_CYCLES);
        end
      join
      wait_command(aborted);
      check_pair_state(pair);
    end
    check_counters();
  endtask

  // resets at minimum length, alone and together, in each cycle of a command
  task automatic test_reset_transfer();
    int pair;
    logic [31:0] value;
    bit aborted;
    bit abandoned;
    longint started;
    int transfer;
    watchdog_limit = 40000;
    start_run(1, 64, 0);
    pair = pair_at(5, 33);
    open_pair_command(pair, 24'h000777, 4'd7);

    // length of one command from the CMD write to its completion
    axi_write(REG_CMD_PAIR, pair);
    axi_write(REG_CMD_SEQ, 24'h000777);
    axi_write(REG_CMD_PORT, 7);
    started = cycle;
    axi_write(REG_CMD, CMD_READ);
    wait_command(aborted);
    transfer = int'(cycle - started);
    $display("reset transfer: one READ takes %0d cycles from the CMD write", transfer);
    if (transfer > 40)
      transfer = 40;

    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k <= transfer; k++) begin
        axi_write(REG_CMD_PAIR, pair);
        axi_write(REG_CMD_SEQ, 24'h000777);
        axi_write(REG_CMD_PORT, 7);
        axi_tick();
        fork
          axi_write_status(REG_CMD, CMD_OPEN, 1'b1, abandoned);
          begin
            repeat (k) @(negedge clk);
            case (kind)
              0: pulse_rst_n(RST_N_CYCLES);
              1: pulse_axi_rst_n(AXI_RST_N_CYCLES);
              default: begin
                fork
                  pulse_rst_n(RST_N_CYCLES);
                  pulse_axi_rst_n(AXI_RST_N_CYCLES);
                join
              end
            endcase
          end
        join
        // an access in the first cycle after the reset
        axi_read_status(REG_STATUS, axi_clk == 1'b0, value, abandoned);
        if (kind != 1)
          wait_ready();
        wait_command(aborted);
        if (kind != 1) begin
          check_pair_state(pair);
          open_pair_command(pair, 24'h000777, 4'd7);
        end
        check_pair_state(pair);
      end
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------
  initial begin
    int seed;
    init_bench();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    fork
      record_driver();
      ack_monitor();
      axi_monitor();
      passthrough_process();
    join_none

    // both resets together at their minimum length from the first edge
    repeat (RST_N_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    known_check = 1'b1;

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "passthrough": test_passthrough();
      "hazard": test_hazard();
      "coalesce": test_coalesce();
      "window": test_window();
      "expiry": test_expiry();
      "backpressure": test_backpressure();
      "starvation": test_starvation();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_transfer": test_reset_transfer();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(negedge clk);
    finish_run();
  end

endmodule
