// Pair command slot, the seventeenth requester of every bank arbiter.
// A load pulse from control decodes the pair into bank and row and holds the command
// until the arbiter of that bank grants it. Commands for pairs beyond capacity are
// dropped and reported.
module ackagg_cmd_slot #(
    parameter NUM_BANKS = 8,
    parameter PAIR_W = (NUM_BANKS <= 8) ? 10 : $clog2(128 * NUM_BANKS),
    parameter BANK_W = $clog2(NUM_BANKS)
) (
    input clk,
    input rst,
    input cmd_load,
    input [1:0] cmd_kind,
    input [PAIR_W-1:0] cmd_pair,
    input [23:0] cmd_seq,
    input [3:0] cmd_port,
    output reg slot_valid,
    output reg [BANK_W-1:0] slot_bank,
    output reg [1:0] slot_kind,
    output reg [6:0] slot_row,
    output reg [23:0] slot_seq,
    output reg [3:0] slot_port,
    input [NUM_BANKS-1:0] slot_grant,
    output reg cmd_dropped
);

    localparam CAPACITY = 128 * NUM_BANKS;

    wire in_range = ({1'b0, cmd_pair} < CAPACITY);
    wire [PAIR_W-1:0] bank_index = cmd_pair % NUM_BANKS;
    wire [PAIR_W-1:0] row_index = cmd_pair / NUM_BANKS;
    wire take = cmd_load & in_range;

    // command fields
    always @(posedge clk) begin
        if (take) begin
            slot_bank <= bank_index[BANK_W-1:0];
            slot_kind <= cmd_kind;
            slot_row <= row_index[6:0];
            slot_seq <= cmd_seq;
            slot_port <= cmd_port;
        end
    end

    // slot state
    always @(posedge clk) begin
        if (rst) begin
            slot_valid <= 1'b0;
            cmd_dropped <= 1'b0;
        end else begin
            slot_valid <= take | (slot_valid & ~(|slot_grant));
            cmd_dropped <= cmd_load & ~in_range;
        end
    end

endmodule
