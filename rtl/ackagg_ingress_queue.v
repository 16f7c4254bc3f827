// Four-entry compacting record queue of one ingress link.
// Position 0 holds the oldest entry. Any subset of entries can be popped in a cycle,
// the survivors move down in order and the coalesced arrival is appended behind them.
// The registered ready flag leaves room for the record still in the arrival register.
module ackagg_ingress_queue #(
    parameter NUM_BANKS = 8
) (
    input clk,
    input rst,
    input scan_en,
    input accept_enable,
    input accept,
    output reg ready,
    input wr_valid,
    input [NUM_BANKS-1:0] wr_bank,
    input [6:0] wr_row,
    input [23:0] wr_seq,
    input [7:0] wr_mask,
    input [3:0] pop,
    output [3:0] q_valid,
    output [4*NUM_BANKS-1:0] q_bank,
    output [4*7-1:0] q_row,
    output [4*24-1:0] q_seq,
    output [4*8-1:0] q_mask
);

    localparam ENTRY_W = NUM_BANKS + 39;

    reg [3:0] valid;
    wire [ENTRY_W-1:0] entry [0:3];

    wire [ENTRY_W-1:0] arrival = {wr_bank, wr_row, wr_seq, wr_mask};

    // Valid entries always fill positions 0 upwards, so an entry moves down by the
    // number of pops below it and the selects need only the pop bits.
    wire [3:0] stay = valid & ~pop;
    wire pops_01_one = pop[0] ^ pop[1];
    wire pops_012_none = ~pop[0] & ~pop[1] & ~pop[2];
    wire pops_012_one = (pops_01_one & ~pop[2]) | (~pop[0] & ~pop[1] & pop[2]);
    wire pops_012_two = (pop[0] & pop[1] & ~pop[2]) | (pops_01_one & pop[2]);
    wire pops_012_all = pop[0] & pop[1] & pop[2];

    // compaction select, entry j to position p
    wire [3:0] select0 = {stay[3] & pops_012_all, stay[2] & pop[0] & pop[1], stay[1] & pop[0], stay[0]};
    wire [3:0] select1 = {stay[3] & pops_012_two, stay[2] & pops_01_one, stay[1] & ~pop[0], 1'b0};
    wire [3:0] select2 = {stay[3] & pops_012_one, stay[2] & ~pop[0] & ~pop[1], 2'b0};
    wire [3:0] select3 = {stay[3] & pops_012_none, 3'b0};

    wire [3:0] occupied = {|select3, |select2, |select1, |select0};

    reg [ENTRY_W-1:0] entry_next [0:3];
    reg [3:0] select;
    integer p;
    integer j;

    always @(*) begin
        for (p = 0; p < 4; p = p + 1) begin
            case (p)
                0: select = select0;
                1: select = select1;
                2: select = select2;
                default: select = select3;
            endcase
            entry_next[p] = {ENTRY_W{1'b0}};
            for (j = p; j < 4; j = j + 1) begin
                entry_next[p] = entry_next[p] | ({ENTRY_W{select[j]}} & entry[j]);
            end
            if (!occupied[p]) begin
                entry_next[p] = arrival;
            end
        end
    end

    // Entries are clocked whenever the queue holds anything or an arrival comes. A hold
    // then selects the entry itself, and the gate enable stays off the late pop path.
    wire load = wr_valid | valid[0];
    wire queue_clk;

    ackagg_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(queue_clk)
    );

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_entry
            reg [ENTRY_W-1:0] data;

            always @(posedge queue_clk) begin
                data <= entry_next[g];
            end

            assign entry[g] = data;

            assign q_valid[g] = valid[g];
            assign q_mask[8*g +: 8] = entry[g][7:0];
            assign q_seq[24*g +: 24] = entry[g][31:8];
            assign q_row[7*g +: 7] = entry[g][38:32];
            assign q_bank[NUM_BANKS*g +: NUM_BANKS] = entry[g][ENTRY_W-1:39];
        end
    endgenerate

    // valid bits and ready
    always @(posedge clk) begin
        if (rst) begin
            valid <= 4'b0;
            ready <= 1'b0;
        end else begin
            valid <= occupied | ({occupied[2:0], 1'b1} & {4{wr_valid}});
            if (accept) begin
                ready <= accept_enable & ~occupied[2] & ~(occupied[1] & wr_valid);
            end else begin
                ready <= accept_enable & ~occupied[3] & ~(occupied[2] & wr_valid);
            end
        end
    end

endmodule
