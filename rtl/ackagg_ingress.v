// West ingress: arrival registers at the pins, the coalescer and one queue per link.
// A record taken at E0 waits one cycle in its link's arrival register, where the
// coalescer merges it with the other arrivals, and is written into the link's queue at E1.
// The queues are read by the bank arbiters, which pop entries through q_pop.
module ackagg_ingress #(
    parameter NUM_BANKS = 8,
    parameter PAIR_W = (NUM_BANKS <= 8) ? 10 : $clog2(128 * NUM_BANKS),
    parameter REC_W = PAIR_W + 32
) (
    input clk,
    input rst,
    input scan_en,
    input accept_enable,
    input [15:0] in_valid,
    input [16*REC_W-1:0] in_record,
    output [15:0] in_ready,
    output [63:0] q_valid,
    output [64*NUM_BANKS-1:0] q_bank,
    output [64*7-1:0] q_row,
    output [64*24-1:0] q_seq,
    output [64*8-1:0] q_mask,
    input [63:0] q_pop,
    output reg [4:0] ev_records,
    output reg [4:0] ev_merges,
    output reg [4:0] ev_dropped
);

    wire [15:0] accept = in_valid & in_ready;

    reg [15:0] arr_valid;
    wire [16*REC_W-1:0] arr_record;

    wire [15:0] wr_valid;
    wire [16*NUM_BANKS-1:0] wr_bank;
    wire [16*7-1:0] wr_row;
    wire [16*24-1:0] wr_seq;
    wire [16*8-1:0] wr_mask;
    wire [4:0] merge_count;
    wire [4:0] drop_count;

    // arrival registers
    always @(posedge clk) begin
        if (rst) begin
            arr_valid <= 16'b0;
        end else begin
            arr_valid <= accept;
        end
    end

    genvar link;
    generate
        for (link = 0; link < 16; link = link + 1) begin : g_link
            wire arrival_clk;

            ackagg_clock_gate u_arrival_gate (
                .clk(clk),
                .enable(accept[link]),
                .test_enable(scan_en),
                .gated_clk(arrival_clk)
            );

            reg [REC_W-1:0] record;

            always @(posedge arrival_clk) begin
                record <= in_record[REC_W*link +: REC_W];
            end

            assign arr_record[REC_W*link +: REC_W] = record;

            ackagg_ingress_queue #(
                .NUM_BANKS(NUM_BANKS)
            ) u_queue (
                .clk(clk),
                .rst(rst),
                .scan_en(scan_en),
                .accept_enable(accept_enable),
                .accept(accept[link]),
                .ready(in_ready[link]),
                .wr_valid(wr_valid[link]),
                .wr_bank(wr_bank[NUM_BANKS*link +: NUM_BANKS]),
                .wr_row(wr_row[7*link +: 7]),
                .wr_seq(wr_seq[24*link +: 24]),
                .wr_mask(wr_mask[8*link +: 8]),
                .pop(q_pop[4*link +: 4]),
                .q_valid(q_valid[4*link +: 4]),
                .q_bank(q_bank[4*NUM_BANKS*link +: 4*NUM_BANKS]),
                .q_row(q_row[28*link +: 28]),
                .q_seq(q_seq[96*link +: 96]),
                .q_mask(q_mask[32*link +: 32])
            );
        end
    endgenerate

    ackagg_coalescer #(
        .NUM_BANKS(NUM_BANKS),
        .PAIR_W(PAIR_W),
        .REC_W(REC_W)
    ) u_coalescer (
        .arr_valid(arr_valid),
        .arr_record(arr_record),
        .wr_valid(wr_valid),
        .wr_bank(wr_bank),
        .wr_row(wr_row),
        .wr_seq(wr_seq),
        .wr_mask(wr_mask),
        .merge_count(merge_count),
        .drop_count(drop_count)
    );

    // event counts
    reg [4:0] arrival_count;
    integer i;

    always @(*) begin
        arrival_count = 5'd0;
        for (i = 0; i < 16; i = i + 1) begin
            arrival_count = arrival_count + {4'd0, arr_valid[i]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            ev_records <= 5'd0;
            ev_merges <= 5'd0;
            ev_dropped <= 5'd0;
        end else begin
            ev_records <= arrival_count;
            ev_merges <= merge_count;
            ev_dropped <= drop_count;
        end
    end

endmodule
