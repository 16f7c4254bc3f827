// Egress link output stage
//
// The output register drives the port, and two skid registers behind it
// catch what the link arbiter pushed while out_ready was low, so out_ready
// only reaches these three places. A push goes straight into the output
// register when it is empty or being accepted, which keeps the east end at
// one cycle. Space and stop are read from the skid valid bits.
module ackagg_egress_link #(
    parameter NUM_BANKS = 8,
    parameter PAIR_W = (NUM_BANKS <= 8) ? 10 : $clog2(128 * NUM_BANKS),
    parameter ACK_W = PAIR_W + 24
) (
    input                  clk,
    input                  rst,
    input                  scan_en,
    input                  push_valid,
    input      [ACK_W-1:0] push_ack,
    input                  out_ready,
    output reg             out_valid,
    output reg [ACK_W-1:0] out_ack,
    output                 space,
    output                 stop
);

    reg  [1:0]       skid_valid;
    reg  [ACK_W-1:0] skid_first;
    reg  [ACK_W-1:0] skid_second;

    wire             out_free;
    wire             out_load;
    wire             out_valid_next;
    wire             first_load;
    wire             first_valid_next;
    wire             second_load;
    wire             second_valid_next;
    wire [ACK_W-1:0] out_next;
    wire [ACK_W-1:0] first_next;
    wire             out_clk;
    wire             first_clk;
    wire             second_clk;

    assign out_free = ~out_valid | out_ready;

    // output register, fed from the skid first
    assign out_load = out_free & (skid_valid[0] | push_valid);
    assign out_valid_next = out_free ? (skid_valid[0] | push_valid) : 1'b1;
    assign out_next = skid_valid[0] ? skid_first : push_ack;

    // first skid entry
    assign first_load = out_free ? (skid_valid[0] & (skid_valid[1] | push_valid)) : (~skid_valid[0] & push_valid);
    assign first_valid_next = out_free ? (skid_valid[1] | (skid_valid[0] & push_valid)) : (skid_valid[0] | push_valid);
    assign first_next = (out_free & skid_valid[1]) ? skid_second : push_ack;

    // second skid entry
    assign second_load = push_valid & (out_free ? skid_valid[1] : (skid_valid[0] & ~skid_valid[1]));
    assign second_valid_next = out_free ? (skid_valid[1] & push_valid) : (skid_valid[1] | (skid_valid[0] & push_valid));

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            skid_valid <= 2'b00;
        end else begin
            out_valid <= out_valid_next;
            skid_valid <= {second_valid_next, first_valid_next};
        end
    end

    // Entries fill in order, so three held means the second skid entry is
    // valid and two or more means the first one is.
    assign space = ~skid_valid[1];
    assign stop = skid_valid[0];

    // data registers
    ackagg_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    ackagg_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (first_load),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    ackagg_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second_load),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always @(posedge out_clk) begin
        out_ack <= out_next;
    end

    always @(posedge first_clk) begin
        skid_first <= first_next;
    end

    always @(posedge second_clk) begin
        skid_second <= push_ack;
    end

endmodule
