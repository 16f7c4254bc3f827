// First requester at or above the pointer, wrapping to the lowest when none is above
module ackagg_round_robin_pick #(
    parameter WIDTH = 17
) (
    input [WIDTH-1:0] request,
    input [WIDTH-1:0] upper_mask,
    output reg [WIDTH-1:0] first
);

    // The pointer is held as a thermometer mask (ones from the pointer up), so the
    // precedence of every requester over every other comes straight from registers and
    // the late requests pass through one flat AND-OR per requester.
    reg blocked;
    reg ahead;
    integer i;
    integer j;

    always @(*) begin
        for (i = 0; i < WIDTH; i = i + 1) begin
            blocked = 1'b0;
            for (j = 0; j < WIDTH; j = j + 1) begin
                if (j < i) begin
                    ahead = ~upper_mask[i] | upper_mask[j];
                end else if (j > i) begin
                    ahead = upper_mask[j] & ~upper_mask[i];
                end else begin
                    ahead = 1'b0;
                end
                blocked = blocked | (request[j] & ahead);
            end
            first[i] = request[i] & ~blocked;
        end
    end

endmodule
