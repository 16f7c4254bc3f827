// Round-robin arbiter of one egress link over the east buffers' offers
module ackagg_link_arbiter #(
    parameter NUM_BANKS = 8,
    parameter LINK = 0,
    parameter PAIR_W = (NUM_BANKS <= 8) ? 10 : $clog2(128 * NUM_BANKS),
    parameter ACK_W = PAIR_W + 24
) (
    input                        clk,
    input                        rst,
    input  [NUM_BANKS-1:0]       prop_valid,
    input  [4*NUM_BANKS-1:0]     prop_link,
    input  [ACK_W*NUM_BANKS-1:0] prop_ack,
    output [NUM_BANKS-1:0]       grant,
    output                       push_valid,
    output [ACK_W-1:0]           push_ack
);

    // Buffers at or above the round-robin pointer, as a thermometer mask.
    reg  [NUM_BANKS-1:0] upper;

    wire [NUM_BANKS-1:0] request;
    wire [NUM_BANKS-1:0] upper_request;
    wire [NUM_BANKS:0]   request_seen;
    wire [NUM_BANKS:0]   upper_seen;
    wire [NUM_BANKS:0]   grant_seen;
    wire [NUM_BANKS-1:0] first_request;
    wire [NUM_BANKS-1:0] first_upper;
    wire [ACK_W*NUM_BANKS-1:0] granted_acks;

    assign request_seen[0] = 1'b0;
    assign upper_seen[0] = 1'b0;
    assign grant_seen[0] = 1'b0;

    genvar b;
    generate
        for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_bank
            // offers for this link
            assign request[b] = prop_valid[b] & (prop_link[4*b +: 4] == LINK);
            assign upper_request[b] = request[b] & upper[b];

            // first request from the pointer on, else first overall
            assign request_seen[b+1] = request_seen[b] | request[b];
            assign upper_seen[b+1] = upper_seen[b] | upper_request[b];
            assign first_request[b] = request[b] & ~request_seen[b];
            assign first_upper[b] = upper_request[b] & ~upper_seen[b];
            assign grant[b] = upper_seen[NUM_BANKS] ? first_upper[b] : first_request[b];
            assign grant_seen[b+1] = grant_seen[b] | grant[b];

            assign granted_acks[ACK_W*b +: ACK_W] = {ACK_W{grant[b]}} & prop_ack[ACK_W*b +: ACK_W];
        end
    endgenerate

    // push to the egress link
    reg [ACK_W-1:0] granted_ack;
    integer k;

    always @* begin
        granted_ack = {ACK_W{1'b0}};
        for (k = 0; k < NUM_BANKS; k = k + 1) begin
            granted_ack = granted_ack | granted_acks[ACK_W*k +: ACK_W];
        end
    end

    assign push_valid = request_seen[NUM_BANKS];
    assign push_ack = granted_ack;

    // pointer moves just past the winner
    always @(posedge clk) begin
        if (rst)
            upper <= {NUM_BANKS{1'b1}};
        else if (push_valid)
            upper <= ~grant_seen[NUM_BANKS:1];
    end

endmodule
