// Sarawak-ACKAGG end-to-end acknowledgment aggregator slice.
// Records from 16 ingress links are coalesced, queued and granted to the pair banks, whose
// acknowledgments return through the east buffers to 16 egress links. The pass-through flit
// bus crosses the block in two register stations.
module ackagg (
    clk,
    rst_n,
    axi_clk,
    axi_rst_n,
    in_valid,
    in_ready,
    in_record,
    out_valid,
    out_ready,
    out_ack,
    pt_in_valid,
    pt_in_flit,
    pt_out_valid,
    pt_out_flit,
    s_axi_awvalid,
    s_axi_awready,
    s_axi_awaddr,
    s_axi_awprot,
    s_axi_wvalid,
    s_axi_wready,
    s_axi_wdata,
    s_axi_wstrb,
    s_axi_bvalid,
    s_axi_bready,
    s_axi_bresp,
    s_axi_arvalid,
    s_axi_arready,
    s_axi_araddr,
    s_axi_arprot,
    s_axi_rvalid,
    s_axi_rready,
    s_axi_rdata,
    s_axi_rresp,
    scan_en,
    scan_in,
    scan_out
);

    parameter NUM_BANKS = 8;

    localparam PAIR_W = (NUM_BANKS <= 8) ? 10 : $clog2(128 * NUM_BANKS);
    localparam BANK_W = $clog2(NUM_BANKS);
    localparam REC_W = PAIR_W + 32;
    localparam ACK_W = PAIR_W + 24;
    localparam OP_W = 2 + 7 + 24 + 8;
    localparam LINKS = 16;

    // clocks and resets
    input clk;
    input rst_n;
    input axi_clk;
    input axi_rst_n;

    // ingress links
    input [LINKS-1:0] in_valid;
    output [LINKS-1:0] in_ready;
    input [LINKS*REC_W-1:0] in_record;

    // egress links
    output [LINKS-1:0] out_valid;
    input [LINKS-1:0] out_ready;
    output [LINKS*ACK_W-1:0] out_ack;

    // pass-through
    input pt_in_valid;
    input [575:0] pt_in_flit;
    output pt_out_valid;
    output [575:0] pt_out_flit;

    // AXI4-Lite
    input s_axi_awvalid;
    output s_axi_awready;
    input [11:0] s_axi_awaddr;
    input [2:0] s_axi_awprot;
    input s_axi_wvalid;
    output s_axi_wready;
    input [31:0] s_axi_wdata;
    input [3:0] s_axi_wstrb;
    output s_axi_bvalid;
    input s_axi_bready;
    output [1:0] s_axi_bresp;
    input s_axi_arvalid;
    output s_axi_arready;
    input [11:0] s_axi_araddr;
    input [2:0] s_axi_arprot;
    output s_axi_rvalid;
    input s_axi_rready;
    output [31:0] s_axi_rdata;
    output [1:0] s_axi_rresp;

    // scan, stitched after placement
    input scan_en;
    input [7:0] scan_in;
    output [7:0] scan_out;

    assign scan_out = 8'b0;

    // resets and settings
    wire rst_west;
    wire rst_east;
    wire [NUM_BANKS-1:0] rst_bank;
    wire accept_enable;
    wire [15:0] threshold;
    wire [9:0] age_limit;
    wire [10:0] age_now;

    // pair commands
    wire cmd_load;
    wire [1:0] cmd_kind;
    wire [PAIR_W-1:0] cmd_pair;
    wire [23:0] cmd_seq;
    wire [3:0] cmd_port;
    wire cmd_dropped;
    wire slot_valid;
    wire [BANK_W-1:0] slot_bank;
    wire [1:0] slot_kind;
    wire [6:0] slot_row;
    wire [23:0] slot_seq;
    wire [3:0] slot_port;
    wire [NUM_BANKS-1:0] slot_grant;

    // queue contents
    wire [63:0] q_valid;
    wire [64*NUM_BANKS-1:0] q_bank;
    wire [64*7-1:0] q_row;
    wire [64*24-1:0] q_seq;
    wire [64*8-1:0] q_mask;
    wire [64*NUM_BANKS-1:0] grant_all;
    reg [63:0] q_pop;

    // events and status
    wire [4:0] ev_records;
    wire [4:0] ev_merges;
    wire [4:0] ev_dropped;
    wire [NUM_BANKS-1:0] bank_init_done;
    wire [NUM_BANKS-1:0] ev_record;
    wire [NUM_BANKS-1:0] ev_duplicate;
    wire [NUM_BANKS-1:0] ev_beyond;
    wire [NUM_BANKS-1:0] ev_ack;
    wire [NUM_BANKS-1:0] cmd_done;
    wire [64*NUM_BANKS-1:0] cmd_state;
    wire [64*NUM_BANKS-1:0] cmd_window;

    // east side
    wire [NUM_BANKS-1:0] prop_valid;
    wire [4*NUM_BANKS-1:0] prop_link;
    wire [ACK_W*NUM_BANKS-1:0] prop_ack;
    wire [NUM_BANKS*LINKS-1:0] link_grant;
    reg [NUM_BANKS-1:0] prop_grant;
    wire [LINKS-1:0] link_space;
    wire [LINKS-1:0] link_stop;
    wire [LINKS-1:0] push_valid;
    wire [LINKS*ACK_W-1:0] push_ack;

    ackagg_control #(
        .NUM_BANKS(NUM_BANKS)
    ) u_control (
        .clk(clk),
        .rst_n(rst_n),
        .axi_clk(axi_clk),
        .axi_rst_n(axi_rst_n),
        .scan_en(scan_en),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_awprot(s_axi_awprot),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_arprot(s_axi_arprot),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .rst_west(rst_west),
        .rst_east(rst_east),
        .rst_bank(rst_bank),
        .accept_enable(accept_enable),
        .threshold(threshold),
        .age_limit(age_limit),
        .age_now(age_now),
        .cmd_load(cmd_load),
        .cmd_kind(cmd_kind),
        .cmd_pair(cmd_pair),
        .cmd_seq(cmd_seq),
        .cmd_port(cmd_port),
        .bank_init_done(bank_init_done),
        .cmd_done(cmd_done),
        .cmd_state(cmd_state),
        .cmd_window(cmd_window),
        .ev_records(ev_records),
        .ev_merges(ev_merges),
        .ev_dropped(ev_dropped),
        .cmd_dropped(cmd_dropped),
        .ev_record(ev_record),
        .ev_duplicate(ev_duplicate),
        .ev_beyond(ev_beyond),
        .ev_ack(ev_ack)
    );

    // west: arrivals, coalescer, queues
    ackagg_ingress #(
        .NUM_BANKS(NUM_BANKS)
    ) u_ingress (
        .clk(clk),
        .rst(rst_west),
        .scan_en(scan_en),
        .accept_enable(accept_enable),
        .in_valid(in_valid),
        .in_record(in_record),
        .in_ready(in_ready),
        .q_valid(q_valid),
        .q_bank(q_bank),
        .q_row(q_row),
        .q_seq(q_seq),
        .q_mask(q_mask),
        .q_pop(q_pop),
        .ev_records(ev_records),
        .ev_merges(ev_merges),
        .ev_dropped(ev_dropped)
    );

    ackagg_cmd_slot #(
        .NUM_BANKS(NUM_BANKS)
    ) u_cmd_slot (
        .clk(clk),
        .rst(rst_west),
        .cmd_load(cmd_load),
        .cmd_kind(cmd_kind),
        .cmd_pair(cmd_pair),
        .cmd_seq(cmd_seq),
        .cmd_port(cmd_port),
        .slot_valid(slot_valid),
        .slot_bank(slot_bank),
        .slot_kind(slot_kind),
        .slot_row(slot_row),
        .slot_seq(slot_seq),
        .slot_port(slot_port),
        .slot_grant(slot_grant),
        .cmd_dropped(cmd_dropped)
    );

    // every entry is granted to one bank at most
    integer pop_bank;
    always @(*) begin
        q_pop = 64'b0;
        for (pop_bank = 0; pop_bank < NUM_BANKS; pop_bank = pop_bank + 1) begin
            q_pop = q_pop | grant_all[64*pop_bank +: 64];
        end
    end

    genvar bank;
    generate
        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_bank
            wire arb_valid;
            wire [1:0] arb_kind;
            wire [6:0] arb_row;
            wire [23:0] arb_seq;
            wire [7:0] arb_mask;
            wire op_valid;
            wire [OP_W-1:0] op_data;
            wire ack_valid;
            wire [3:0] ack_link;
            wire [PAIR_W-1:0] ack_pair;
            wire [23:0] ack_seq;
            wire ret_valid;
            wire [4+ACK_W-1:0] ret_data;
            wire east_credit_valid;
            wire [3:0] east_credit_link;
            wire credit_valid;
            wire [3:0] credit_link;
            wire stop_valid;
            wire [LINKS-1:0] stop;

            ackagg_bank_arbiter #(
                .NUM_BANKS(NUM_BANKS),
                .BANK(bank)
            ) u_arbiter (
                .clk(clk),
                .rst(rst_west),
                .scan_en(scan_en),
                .q_valid(q_valid),
                .q_bank(q_bank),
                .q_row(q_row),
                .q_seq(q_seq),
                .q_mask(q_mask),
                .grant(grant_all[64*bank +: 64]),
                .cmd_valid(slot_valid),
                .cmd_bank(slot_bank),
                .cmd_kind(slot_kind),
                .cmd_row(slot_row),
                .cmd_seq(slot_seq),
                .cmd_port(slot_port),
                .cmd_grant(slot_grant[bank]),
                .op_valid(arb_valid),
                .op_kind(arb_kind),
                .op_row(arb_row),
                .op_seq(arb_seq),
                .op_mask(arb_mask)
            );

            // ingress crossbar station, halfway to the bank
            ackagg_station #(
                .W(OP_W)
            ) u_xbar_station (
                .clk(clk),
                .rst(rst_bank[bank]),
                .scan_en(scan_en),
                .in_valid(arb_valid),
                .in_data({arb_kind, arb_row, arb_seq, arb_mask}),
                .out_valid(op_valid),
                .out_data(op_data)
            );

            ackagg_bank #(
                .NUM_BANKS(NUM_BANKS),
                .BANK(bank)
            ) u_bank (
                .clk(clk),
                .rst(rst_bank[bank]),
                .scan_en(scan_en),
                .op_valid(op_valid),
                .op_kind(op_data[OP_W-1 -: 2]),
                .op_row(op_data[38:32]),
                .op_seq(op_data[31:8]),
                .op_mask(op_data[7:0]),
                .threshold(threshold),
                .age_limit(age_limit),
                .age_now(age_now),
                .ack_valid(ack_valid),
                .ack_link(ack_link),
                .ack_pair(ack_pair),
                .ack_seq(ack_seq),
                .credit_valid(credit_valid),
                .credit_link(credit_link),
                .stop(stop),
                .init_done(bank_init_done[bank]),
                .ev_record(ev_record[bank]),
                .ev_duplicate(ev_duplicate[bank]),
                .ev_beyond(ev_beyond[bank]),
                .ev_ack(ev_ack[bank]),
                .cmd_done(cmd_done[bank]),
                .cmd_state(cmd_state[64*bank +: 64]),
                .cmd_window(cmd_window[64*bank +: 64])
            );

            // return crossbar station, halfway to the east
            ackagg_station #(
                .W(4 + ACK_W)
            ) u_ack_station (
                .clk(clk),
                .rst(rst_bank[bank]),
                .scan_en(scan_en),
                .in_valid(ack_valid),
                .in_data({ack_link, ack_pair, ack_seq}),
                .out_valid(ret_valid),
                .out_data(ret_data)
            );

            ackagg_east_buffer #(
                .NUM_BANKS(NUM_BANKS)
            ) u_east_buffer (
                .clk(clk),
                .rst(rst_east),
                .scan_en(scan_en),
                .push_valid(ret_valid),
                .push_link(ret_data[4+ACK_W-1 -: 4]),
                .push_ack(ret_data[ACK_W-1:0]),
                .link_space(link_space),
                .prop_valid(prop_valid[bank]),
                .prop_link(prop_link[4*bank +: 4]),
                .prop_ack(prop_ack[ACK_W*bank +: ACK_W]),
                .prop_grant(prop_grant[bank]),
                .credit_valid(east_credit_valid),
                .credit_link(east_credit_link)
            );

            // credits and stop bits travel back beside the return bus
            ackagg_station #(
                .W(4)
            ) u_credit_station (
                .clk(clk),
                .rst(rst_bank[bank]),
                .scan_en(scan_en),
                .in_valid(east_credit_valid),
                .in_data(east_credit_link),
                .out_valid(credit_valid),
                .out_data(credit_link)
            );

            ackagg_station #(
                .W(LINKS)
            ) u_stop_station (
                .clk(clk),
                .rst(rst_bank[bank]),
                .scan_en(scan_en),
                .in_valid(1'b1),
                .in_data(link_stop),
                .out_valid(stop_valid),
                .out_data(stop)
            );
        end
    endgenerate

    // a buffer's proposal goes to one link only
    integer grant_bank;
    integer grant_link;
    always @(*) begin
        prop_grant = {NUM_BANKS{1'b0}};
        for (grant_bank = 0; grant_bank < NUM_BANKS; grant_bank = grant_bank + 1) begin
            for (grant_link = 0; grant_link < LINKS; grant_link = grant_link + 1) begin
                prop_grant[grant_bank] = prop_grant[grant_bank] | link_grant[NUM_BANKS*grant_link + grant_bank];
            end
        end
    end

    genvar link;
    generate
        for (link = 0; link < LINKS; link = link + 1) begin : g_link
            ackagg_link_arbiter #(
                .NUM_BANKS(NUM_BANKS),
                .LINK(link)
            ) u_link_arbiter (
                .clk(clk),
                .rst(rst_east),
                .prop_valid(prop_valid),
                .prop_link(prop_link),
                .prop_ack(prop_ack),
                .grant(link_grant[NUM_BANKS*link +: NUM_BANKS]),
                .push_valid(push_valid[link]),
                .push_ack(push_ack[ACK_W*link +: ACK_W])
            );

            ackagg_egress_link #(
                .NUM_BANKS(NUM_BANKS)
            ) u_egress (
                .clk(clk),
                .rst(rst_east),
                .scan_en(scan_en),
                .push_valid(push_valid[link]),
                .push_ack(push_ack[ACK_W*link +: ACK_W]),
                .out_ready(out_ready[link]),
                .out_valid(out_valid[link]),
                .out_ack(out_ack[ACK_W*link +: ACK_W]),
                .space(link_space[link]),
                .stop(link_stop[link])
            );
        end
    endgenerate

    // pass-through, two stations in the southern band
    wire pt_mid_valid;
    wire [575:0] pt_mid_flit;

    ackagg_pt_station u_pt_a (
        .clk(clk),
        .scan_en(scan_en),
        .in_valid(pt_in_valid),
        .in_flit(pt_in_flit),
        .out_valid(pt_mid_valid),
        .out_flit(pt_mid_flit)
    );

    ackagg_pt_station u_pt_b (
        .clk(clk),
        .scan_en(scan_en),
        .in_valid(pt_mid_valid),
        .in_flit(pt_mid_flit),
        .out_valid(pt_out_valid),
        .out_flit(pt_out_flit)
    );

endmodule
