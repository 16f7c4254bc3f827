// Transaction-level reference model of the pair state
`timescale 1ns/1ps
package ackagg_model;

  localparam int NUM_BANKS = 8;
  localparam int PAIR_W = (NUM_BANKS <= 8) ? 10 : $clog2(128 * NUM_BANKS);
  localparam int PAIRS = 128 * NUM_BANKS;
  localparam int REC_W = PAIR_W + 32;
  localparam int ACK_W = PAIR_W + 24;
  localparam int WINDOW = 64;
  localparam int SEQ_HALF = 1 << 23;

  typedef struct packed {
    logic [PAIR_W-1:0] pair;
    logic [23:0] seq;
    logic [7:0] mask;
  } record_t;

  typedef struct packed {
    bit due;
    bit duplicate;
    bit beyond;
    bit advanced;
    logic [23:0] ack;
  } result_t;

  // pair state
  logic [23:0] cum_seq [PAIRS];
  logic [23:0] last_fwd [PAIRS];
  logic [63:0] window [PAIRS];
  logic [3:0] port [PAIRS];
  int unsigned threshold;

  function automatic int bank_of(int pair);
    return pair % NUM_BANKS;
  endfunction

  function automatic int row_of(int pair);
    return pair / NUM_BANKS;
  endfunction

  function automatic int pair_at(int bank, int row);
    return row * NUM_BANKS + bank;
  endfunction

  // distance b - a modulo 2^24
  function automatic logic [23:0] seq_distance(logic [23:0] a, logic [23:0] b);
    return b - a;
  endfunction

  // true when b is not behind a (within half the sequence space)
  function automatic bit seq_not_before(logic [23:0] a, logic [23:0] b);
    return seq_distance(a, b) < SEQ_HALF;
  endfunction

  // the state every bank holds after its init walk
  function automatic void reset_state();
    for (int p = 0; p < PAIRS; p++) begin
      cum_seq[p] = '0;
      last_fwd[p] = '0;
      window[p] = '0;
      port[p] = '0;
    end
  endfunction

  function automatic void set_threshold(int unsigned value);
    threshold = (value == 0) ? 1 : value;
  endfunction

  function automatic void open_pair(int pair, logic [23:0] seq, logic [3:0] link);
    cum_seq[pair] = seq;
    last_fwd[pair] = seq;
    window[pair] = '0;
    port[pair] = link;
  endfunction

  // One record op: merge each set bit, advance past the run of received
  // sequences, and decide whether an ack is due. The model assumes that a due
  // ack is emitted, so it is exact only while no ack is held back.
  function automatic result_t apply_record(int pair, logic [23:0] seq, logic [7:0] mask);
    result_t result;
    logic [23:0] bit_seq;
    logic [23:0] distance;
    logic [23:0] cum_before;

    result = '0;
    cum_before = cum_seq[pair];
    for (int k = 0; k < 8; k++) begin
      if (mask[k]) begin
        bit_seq = seq + 24'(k);
        distance = bit_seq - cum_seq[pair];
        if (distance < WINDOW)
          window[pair][bit_seq[5:0]] = 1'b1;
        else if (distance < SEQ_HALF)
          result.beyond = 1'b1;
        else
          result.duplicate = 1'b1;
      end
    end

    while (window[pair][cum_seq[pair][5:0]]) begin
      window[pair][cum_seq[pair][5:0]] = 1'b0;
      cum_seq[pair] = cum_seq[pair] + 24'd1;
    end

    result.advanced = (cum_seq[pair] != cum_before);
    result.due = result.beyond || (32'(seq_distance(last_fwd[pair], cum_seq[pair])) >= threshold);
    result.ack = cum_seq[pair];
    if (result.due)
      last_fwd[pair] = cum_seq[pair];
    return result;
  endfunction

  // state word as a READ command returns it, without the age stamp
  function automatic logic [63:0] state_word(int pair, bit fwd_pending);
    return {port[pair], fwd_pending, 11'd0, last_fwd[pair], cum_seq[pair]};
  endfunction

  localparam logic [63:0] STATE_COMPARE_MASK = {4'hf, 1'b1, 11'd0, 24'hffffff, 24'hffffff};

endpackage
