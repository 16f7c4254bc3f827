// Ingress crossbar arbiter of one bank, with its select register (E2).
// Every link offers its oldest queue entry for this bank whose row differs from the row
// granted here in the previous cycle, and the command slot is the seventeenth requester.
// The grant is combinational and pops the queue entry in the same cycle. A requester that
// was passed over only because of the row rule keeps the round-robin pointer, so it wins
// in the next cycle.
module ackagg_bank_arbiter #(
    parameter NUM_BANKS = 8,
    parameter BANK = 0,
    parameter BANK_W = $clog2(NUM_BANKS)
) (
    input clk,
    input rst,
    input scan_en,
    input [63:0] q_valid,
    input [64*NUM_BANKS-1:0] q_bank,
    input [64*7-1:0] q_row,
    input [64*24-1:0] q_seq,
    input [64*8-1:0] q_mask,
    output [63:0] grant,
    input cmd_valid,
    input [BANK_W-1:0] cmd_bank,
    input [1:0] cmd_kind,
    input [6:0] cmd_row,
    input [23:0] cmd_seq,
    input [3:0] cmd_port,
    output cmd_grant,
    output reg op_valid,
    output reg [1:0] op_kind,
    output reg [6:0] op_row,
    output reg [23:0] op_seq,
    output reg [7:0] op_mask
);

    localparam REQUESTERS = 17;

    reg [63:0] in_bank;
    reg [63:0] free;
    reg [63:0] oldest;
    reg [REQUESTERS-1:0] request;
    reg [REQUESTERS-1:0] barred;
    reg [REQUESTERS-1:0] upper_mask;
    integer e;
    integer link;

    wire [REQUESTERS-1:0] winner;
    wire [REQUESTERS-1:0] first;

    // candidates per link
    always @(*) begin
        for (e = 0; e < 64; e = e + 1) begin
            in_bank[e] = q_valid[e] & q_bank[NUM_BANKS*e+BANK];
            free[e] = in_bank[e] & (~op_valid | (q_row[7*e +: 7] != op_row));
        end
        for (link = 0; link < 16; link = link + 1) begin
            oldest[4*link] = free[4*link];
            oldest[4*link+1] = free[4*link+1] & ~free[4*link];
            oldest[4*link+2] = free[4*link+2] & ~(|free[4*link +: 2]);
            oldest[4*link+3] = free[4*link+3] & ~(|free[4*link +: 3]);
            request[link] = |free[4*link +: 4];
            barred[link] = ~request[link] & (|in_bank[4*link +: 4]);
        end
        request[16] = cmd_valid & (cmd_bank == BANK) & (~op_valid | (cmd_row != op_row));
        barred[16] = cmd_valid & (cmd_bank == BANK) & ~request[16];
    end

    // round robin
    ackagg_round_robin_pick #(
        .WIDTH(REQUESTERS)
    ) u_grant_pick (
        .request(request),
        .upper_mask(upper_mask),
        .first(winner)
    );

    genvar g;
    generate
        for (g = 0; g < 64; g = g + 1) begin : g_grant
            assign grant[g] = winner[g/4] & oldest[g];
        end
    endgenerate

    assign cmd_grant = winner[16];

    wire granted = |request;

    // The pointer stops at the first requester passed over by the row rule alone, and
    // otherwise moves just past the winner. Both are found by one search over requests
    // and barred requesters, because a barred requester never requests.
    ackagg_round_robin_pick #(
        .WIDTH(REQUESTERS)
    ) u_pointer_pick (
        .request(request | barred),
        .upper_mask(upper_mask),
        .first(first)
    );

    reg [REQUESTERS-1:0] at_or_above;
    wire [REQUESTERS-1:0] above = {at_or_above[REQUESTERS-2:0], 1'b0};
    integer span;

    always @(*) begin
        at_or_above = first;
        for (span = 1; span < REQUESTERS; span = span * 2) begin
            at_or_above = at_or_above | (at_or_above << span);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            upper_mask <= {REQUESTERS{1'b1}};
        end else if (granted) begin
            if (|(first & barred)) begin
                upper_mask <= at_or_above;
            end else begin
                upper_mask <= above;
            end
        end
    end

    // op select
    reg [6:0] row_next;
    reg [23:0] seq_next;
    reg [7:0] mask_next;

    always @(*) begin
        row_next = {7{cmd_grant}} & cmd_row;
        seq_next = {24{cmd_grant}} & cmd_seq;
        mask_next = {8{cmd_grant}} & {4'b0, cmd_port};
        for (e = 0; e < 64; e = e + 1) begin
            row_next = row_next | ({7{grant[e]}} & q_row[7*e +: 7]);
            seq_next = seq_next | ({24{grant[e]}} & q_seq[24*e +: 24]);
            mask_next = mask_next | ({8{grant[e]}} & q_mask[8*e +: 8]);
        end
    end

    // select register
    wire select_clk;

    ackagg_clock_gate u_select_gate (
        .clk(clk),
        .enable(granted),
        .test_enable(scan_en),
        .gated_clk(select_clk)
    );

    always @(posedge select_clk) begin
        op_kind <= cmd_grant ? cmd_kind : 2'd0;
        op_row <= row_next;
        op_seq <= seq_next;
        op_mask <= mask_next;
    end

    always @(posedge clk) begin
        if (rst) begin
            op_valid <= 1'b0;
        end else begin
            op_valid <= granted;
        end
    end

endmodule
