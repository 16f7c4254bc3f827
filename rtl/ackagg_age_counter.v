// Free-running 11-bit age counter, one tick every 2^(4+age_shift) clk cycles
module ackagg_age_counter (
    input             clk,
    input             rst,
    input      [2:0]  age_shift,
    output reg [10:0] age_now
);

    reg  [10:0] prescale;
    reg         tick;
    wire [10:0] tick_mask;

    assign tick_mask = (11'd16 << age_shift) - 11'd1;

    // prescaler and tick
    always @(posedge clk) begin
        if (rst) begin
            prescale <= 11'd0;
            tick <= 1'b0;
        end else begin
            prescale <= prescale + 11'd1;
            tick <= (prescale & tick_mask) == tick_mask;
        end
    end

    always @(posedge clk) begin
        if (rst)
            age_now <= 11'd0;
        else if (tick)
            age_now <= age_now + 11'd1;
    end

endmodule
