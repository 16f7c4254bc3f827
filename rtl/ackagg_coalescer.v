// Coalescer at E1.
// We compare the 16 arrival records of one cycle and merge those with equal pair and
// equal base sequence into the lowest-numbered link's record by ORing their masks.
// Each surviving record is decoded into a one-hot bank and a row and written into its
// own link's queue, and records for pairs beyond capacity are dropped.
module ackagg_coalescer #(
    parameter NUM_BANKS = 8,
    parameter PAIR_W = (NUM_BANKS <= 8) ? 10 : $clog2(128 * NUM_BANKS),
    parameter REC_W = PAIR_W + 32
) (
    input [15:0] arr_valid,
    input [16*REC_W-1:0] arr_record,
    output reg [15:0] wr_valid,
    output reg [16*NUM_BANKS-1:0] wr_bank,
    output reg [16*7-1:0] wr_row,
    output reg [16*24-1:0] wr_seq,
    output reg [16*8-1:0] wr_mask,
    output reg [4:0] merge_count,
    output reg [4:0] drop_count
);

    localparam KEY_W = PAIR_W + 24;
    localparam CAPACITY = 128 * NUM_BANKS;

    integer i;
    integer j;

    reg [PAIR_W-1:0] pair [0:15];
    reg [KEY_W-1:0] key [0:15];
    reg [7:0] mask [0:15];
    reg [15:0] in_range;
    reg [15:0] merged_away;
    reg [15:0] dropped;
    reg [7:0] merged_mask;
    reg [PAIR_W-1:0] bank_index;
    reg [PAIR_W-1:0] row_index;
    reg same;

    always @(*) begin
        // unpack
        for (i = 0; i < 16; i = i + 1) begin
            pair[i] = arr_record[REC_W*i+32 +: PAIR_W];
            key[i] = arr_record[REC_W*i+8 +: KEY_W];
            mask[i] = arr_record[REC_W*i +: 8];
            in_range[i] = ({1'b0, pair[i]} < CAPACITY);
        end

        // merge into the lowest link of each group
        merged_away = 16'b0;
        for (i = 0; i < 16; i = i + 1) begin
            merged_mask = mask[i];
            for (j = 0; j < 16; j = j + 1) begin
                same = arr_valid[i] & arr_valid[j] & in_range[i] & in_range[j] & (key[i] == key[j]);
                if (j < i && same) begin
                    merged_away[i] = 1'b1;
                end
                if (j > i && same) begin
                    merged_mask = merged_mask | mask[j];
                end
            end
            wr_mask[8*i +: 8] = merged_mask;
        end

        dropped = arr_valid & ~in_range;
        wr_valid = arr_valid & in_range & ~merged_away;

        // bank and row decode
        for (i = 0; i < 16; i = i + 1) begin
            bank_index = pair[i] % NUM_BANKS;
            row_index = pair[i] / NUM_BANKS;
            for (j = 0; j < NUM_BANKS; j = j + 1) begin
                wr_bank[NUM_BANKS*i+j] = (bank_index == j[PAIR_W-1:0]);
            end
            wr_row[7*i +: 7] = row_index[6:0];
            wr_seq[24*i +: 24] = key[i][23:0];
        end

        // event counts
        merge_count = 5'd0;
        drop_count = 5'd0;
        for (i = 0; i < 16; i = i + 1) begin
            merge_count = merge_count + {4'd0, merged_away[i]};
            drop_count = drop_count + {4'd0, dropped[i]};
        end
    end

endmodule
