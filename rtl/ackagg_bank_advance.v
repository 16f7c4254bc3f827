// Bank stage M2: advance cum_seq over the run of set bits and decide the ack.
// The run starts at window bit cum_seq mod 64 and may wrap past bit 63. It is
// found with two prefix ANDs instead of a rotate: one over the bits at and
// above the start, one from bit 0 for the wrapped part. The run mask gives
// the cleared window, the new low bits of cum_seq and the carry into its high
// bits. The threshold test only asks whether the window is full over the two
// ranges that M1 prepared. The emit decision is not applied to last_fwd and
// age_stamp here but by every reader of the write-back register.
module ackagg_bank_advance (
    input  [63:0] window,
    input  [63:0] above,
    input  [23:0] cum_seq,
    input  [17:0] cum_high_next,
    input         fwd_pending,
    input  [3:0]  port,
    input         lag_zero,
    input         may_emit,
    input         due_early,
    input         due_now,
    input         due_below,
    input         due_run,
    input  [63:0] threshold_range,
    input  [63:0] last_range,
    input  [15:0] link_open,
    input         credit_open,
    output [23:0] cum_next,
    output        pending_next,
    output        restamp,
    output [63:0] window_next,
    output        emit
);

    // prefix ANDs, six levels
    wire [63:0] from_start [0:6];
    wire [63:0] from_zero [0:6];

    assign from_start[0] = window | ~above;
    assign from_zero[0] = window;

    genvar level;
    genvar i;
    generate
        for (level = 0; level < 6; level = level + 1) begin : g_level
            for (i = 0; i < 64; i = i + 1) begin : g_bit
                if (i >= (1 << level)) begin : g_and
                    assign from_start[level + 1][i] = from_start[level][i] & from_start[level][i - (1 << level)];
                    assign from_zero[level + 1][i] = from_zero[level][i] & from_zero[level][i - (1 << level)];
                end else begin : g_pass
                    assign from_start[level + 1][i] = from_start[level][i];
                    assign from_zero[level + 1][i] = from_zero[level][i];
                end
            end
        end
    endgenerate

    wire [63:0] start_run = from_start[6];
    wire [63:0] zero_run = from_zero[6];
    wire        wrapped = start_run[63];
    wire        full = zero_run[63];

    // run of set bits from cum_seq mod 64
    wire [63:0] run = (above & start_run) | (~above & zero_run & {64{wrapped}});
    wire [63:0] first = above & ~{above[62:0], 1'b0};
    wire [63:0] stop_bit = ~run & (first | {run[62:0], run[63]});

    assign window_next = window & ~run;

    // new cum_seq, low bits from the first clear bit
    wire [5:0] stop_pos;

    genvar b;
    generate
        for (b = 0; b < 6; b = b + 1) begin : g_encode
            wire [63:0] weight;
            for (i = 0; i < 64; i = i + 1) begin : g_weight
                assign weight[i] = ((i >> b) & 1) == 1;
            end
            assign stop_pos[b] = |(stop_bit & weight);
        end
    endgenerate

    wire [5:0]  cum_low = full ? cum_seq[5:0] : stop_pos;
    wire [17:0] cum_high = wrapped ? cum_high_next : cum_seq[23:6];
    assign cum_next = {cum_high, cum_low};

    // threshold test on the window
    wire reach_threshold = &(window | ~threshold_range);
    wire reach_last = &(window | ~last_range);
    wire moved = |(window & first);

    wire due_count = due_now | (due_below & ~reach_last) | (due_run & reach_threshold);
    wire due = may_emit & (due_early | due_count);

    assign emit = due & credit_open & link_open[port];
    assign pending_next = (fwd_pending & ~may_emit) | (due & ~emit);
    assign restamp = lag_zero & moved;

endmodule
