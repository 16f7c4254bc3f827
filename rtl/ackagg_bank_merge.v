// Bank stage M1: forwarding select, window merge and threshold preparation.
// The youngest copy of the pair's state is chosen by a registered one-hot
// select, the record's mask bits are classified by their distance from
// cum_seq and merged into the window, and the threshold test is reduced to
// flags and two window ranges, so that M2 only checks whether the run of set
// bits covers a range.
module ackagg_bank_merge (
    input  [23:0] seq,
    input  [7:0]  mask,
    input  [3:0]  open_port,
    input  [4:0]  source,
    input  [63:0] macro_state,
    input  [63:0] macro_window,
    input  [63:0] result_state,
    input  [63:0] result_window,
    input         result_emit,
    input         result_restamp,
    input  [10:0] result_age,
    input  [63:0] history1_state,
    input  [63:0] history1_window,
    input  [63:0] history2_state,
    input  [63:0] history2_window,
    input  [15:0] threshold,
    input  [9:0]  age_limit,
    input  [10:0] age_now,
    output [63:0] window,
    output [63:0] above,
    output [23:0] cum_seq,
    output [17:0] cum_high_next,
    output [23:0] last_fwd,
    output [10:0] age_stamp,
    output        fwd_pending,
    output [3:0]  port,
    output        lag_zero,
    output        due_early,
    output        due_now,
    output        due_below,
    output        due_run,
    output [63:0] threshold_range,
    output [63:0] last_range,
    output        beyond,
    output        duplicate
);

    // forwarding select, youngest source first
    // The write-back register holds last_fwd and age_stamp from before its
    // emit decision, which is applied here through the selects.
    wire        result_keep_last = ~result_emit;
    wire        result_take_age = result_restamp & ~result_emit;
    wire [63:0] open_state = {open_port, 1'b0, 11'd0, seq, seq};

    wire [63:0] result_pick;
    assign result_pick[23:0] = {24{source[1]}};
    assign result_pick[47:24] = {24{source[1] & result_keep_last}};
    assign result_pick[58:48] = {11{source[1] & ~result_take_age}};
    assign result_pick[63:59] = {5{source[1]}};

    wire [63:0] result_update = {5'd0, {11{source[1] & result_take_age}} & result_age, {24{source[1] & result_emit}} & result_state[23:0], 24'd0};

    wire [63:0] state = ({64{source[0]}} & macro_state)
                      | (result_pick & result_state)
                      | result_update
                      | ({64{source[2]}} & history1_state)
                      | ({64{source[3]}} & history2_state)
                      | ({64{source[4]}} & open_state);

    wire [63:0] old_window = ({64{source[0]}} & macro_window)
                           | ({64{source[1]}} & result_window)
                           | ({64{source[2]}} & history1_window)
                           | ({64{source[3]}} & history2_window);

    assign cum_seq = state[23:0];
    assign last_fwd = state[47:24];
    assign age_stamp = state[58:48];
    assign fwd_pending = state[59];
    assign port = state[63:60];

    // distance of each mask bit from cum_seq
    // Bit k has distance delta + k. Only the low six bits can carry into the
    // high part, so each bit is classified from a few flags of delta. The
    // flags that the merge needs compare the high sum with zero and with all
    // ones bit by bit, which avoids a carry chain after the forwarding select.
    wire [23:0] delta = seq - cum_seq;
    wire        low_carry = (seq[5:0] >= cum_seq[5:0]);
    wire [17:0] high_a = seq[23:6];
    wire [17:0] high_b = ~cum_seq[23:6];
    wire [17:0] high_differ = high_a ^ high_b;
    wire [17:0] high_either = high_a | high_b;
    wire [17:0] high_both = high_a & high_b;
    wire        high_zero = (high_differ[0] == low_carry) && (high_differ[17:1] == high_either[16:0]);
    wire        high_ones = (high_differ[0] != low_carry) && (~high_differ[17:1] == high_both[16:0]);
    wire        middle_ones = (high_differ[0] != low_carry) && (~high_differ[16:1] == high_both[15:0]);

    wire [7:0] in_window;
    wire [7:0] late;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_class
            wire carry = ({1'b0, delta[5:0]} + k) > 7'd63;
            assign in_window[k] = carry ? high_ones : high_zero;
            assign late[k] = carry ? (delta[23] ^ middle_ones) : delta[23];
        end
    endgenerate

    wire [7:0] merged = mask & in_window;

    assign beyond = |(mask & ~in_window & ~late);
    assign duplicate = |(mask & late);

    // merge into the circular window at (seq + k) mod 64
    wire [63:0] set_bits;

    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : g_set
            wire [7:0] hit;
            for (k = 0; k < 8; k = k + 1) begin : g_hit
                wire [5:0] offset = i - k;
                assign hit[k] = merged[k] & (seq[5:0] == offset);
            end
            assign set_bits[i] = |hit;
            assign above[i] = (i >= cum_seq[5:0]);
        end
    endgenerate

    assign window = old_window | set_bits;
    assign cum_high_next = cum_seq[23:6] + 18'd1;

    // threshold preparation
    // The ack is due when (cum_new - last_fwd) mod 2^24 >= threshold. With
    // lag = cum_seq - last_fwd and count <= 64, this is a test of the run of
    // set bits at window position (last_fwd + threshold - 1) mod 64, unless
    // the lag is within 64 of wrapping, where position (last_fwd - 1) mod 64
    // marks the wrap as well.
    wire [23:0] lag = cum_seq - last_fwd;
    wire [23:0] lead = last_fwd - cum_seq;
    wire        behind = cum_seq < last_fwd;
    wire [16:0] lead_reach = {10'd0, lead[6:0]} + {1'b0, threshold};

    // lag >= threshold and lag + 64 >= threshold, each as one signed sum
    // with the 2^24 wrap of the lag added back when cum_seq < last_fwd
    wire signed [26:0] excess = $signed({3'd0, cum_seq}) - $signed({3'd0, last_fwd}) - $signed({11'd0, threshold});
    wire signed [26:0] excess_reach = $signed({3'd0, cum_seq}) - $signed({3'd0, last_fwd}) - $signed({11'd0, threshold}) + 27'sd64;
    wire        lag_at_threshold = behind ? (excess >= -27'sd16777216) : (excess >= 27'sd0);
    wire        lag_reach_threshold = behind ? (excess_reach >= -27'sd16777216) : (excess_reach >= 27'sd0);

    // lag within 64 of wrapping, high sum against all ones as above
    wire        lag_carry = (cum_seq[5:0] >= last_fwd[5:0]);
    wire [17:0] lag_a = cum_seq[23:6];
    wire [17:0] lag_b = ~last_fwd[23:6];
    wire [17:0] lag_differ = lag_a ^ lag_b;
    wire [17:0] lag_both = lag_a & lag_b;
    wire        wrap = (lag_differ[0] != lag_carry) && (~lag_differ[17:1] == lag_both[16:0]);

    assign lag_zero = (cum_seq == last_fwd);
    assign due_now = !wrap && lag_at_threshold;
    assign due_below = wrap;
    assign due_run = wrap ? (lead_reach <= 17'd64) : lag_reach_threshold;

    // circular ranges from cum_seq mod 64 up to each test position
    wire [5:0]  threshold_pos = last_fwd[5:0] + threshold[5:0] - 6'd1;
    wire [5:0]  last_pos = last_fwd[5:0] - 6'd1;
    wire [63:0] below_threshold;
    wire [63:0] below_last;

    generate
        for (i = 1; i < 64; i = i + 1) begin : g_range
            assign below_threshold[i] = (i <= threshold_pos);
            assign below_last[i] = (i <= last_pos);
        end
    endgenerate

    assign below_threshold[0] = 1'b1;
    assign below_last[0] = 1'b1;

    assign threshold_range = (threshold_pos >= cum_seq[5:0]) ? (above & below_threshold) : (above | below_threshold);
    assign last_range = (last_pos >= cum_seq[5:0]) ? (above & below_last) : (above | below_last);

    // expiry, for records and sweeps alike
    // A sweep passes over a row whose record is one slot away, so that
    // record must find the pair expired in its place.
    wire [10:0] age = age_now - age_stamp;
    wire        expired = !lag_zero && age >= {1'b0, age_limit};

    assign due_early = fwd_pending | beyond | expired;

endmodule
