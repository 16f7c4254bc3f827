// 32-bit event counter fed by a binary count and a vector of pulses
module ackagg_event_counter #(
    parameter COUNT_W = 5,
    parameter PULSE_W = 8
) (
    input                clk,
    input                rst,
    input  [COUNT_W-1:0] event_count,
    input  [PULSE_W-1:0] event_pulse,
    output [31:0]        total
);

    localparam SUM_W = $clog2((1 << COUNT_W) + PULSE_W);

    reg [COUNT_W-1:0] count_q;
    reg [PULSE_W-1:0] pulse_q;
    reg [SUM_W-1:0]   sum_q;
    reg [SUM_W-1:0]   sum;
    reg [15:0]        total_low;
    reg               low_carry;
    reg [15:0]        low_seen;
    reg [15:0]        total_high;
    wire [16:0]       low_sum;
    integer i;

    // input registers
    always @(posedge clk) begin
        if (rst) begin
            count_q <= {COUNT_W{1'b0}};
            pulse_q <= {PULSE_W{1'b0}};
        end else begin
            count_q <= event_count;
            pulse_q <= event_pulse;
        end
    end

    // per-cycle sum
    always @(*) begin
        sum = {{(SUM_W-COUNT_W){1'b0}}, count_q};
        for (i = 0; i < PULSE_W; i = i + 1)
            sum = sum + {{(SUM_W-1){1'b0}}, pulse_q[i]};
    end

    always @(posedge clk) begin
        if (rst)
            sum_q <= {SUM_W{1'b0}};
        else
            sum_q <= sum;
    end

    // accumulate
    // The upper half adds the carry of the lower half one cycle later, and the total shows
    // the lower half one cycle late as well, so both halves always belong to the same sum.
    assign low_sum = {1'b0, total_low} + {{(17-SUM_W){1'b0}}, sum_q};

    always @(posedge clk) begin
        if (rst) begin
            total_low <= 16'd0;
            low_carry <= 1'b0;
            low_seen <= 16'd0;
            total_high <= 16'd0;
        end else begin
            total_low <= low_sum[15:0];
            low_carry <= low_sum[16];
            low_seen <= total_low;
            total_high <= total_high + {15'd0, low_carry};
        end
    end

    assign total = {total_high, low_seen};

endmodule
