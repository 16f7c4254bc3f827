// East buffer at the end of one return bus
//
// Eight entries of {link, ack} kept in arrival order, position 0 oldest.
// Every cycle we offer the oldest entry whose egress link has room, so a
// held link only parks its own entries while the others keep moving. When
// the link arbiter takes the offer the entry is removed, the younger ones
// close the gap, and the link goes back to the bank as a credit.
module ackagg_east_buffer #(
    parameter NUM_BANKS = 8,
    parameter PAIR_W = (NUM_BANKS <= 8) ? 10 : $clog2(128 * NUM_BANKS),
    parameter ACK_W = PAIR_W + 24
) (
    input              clk,
    input              rst,
    input              scan_en,
    input              push_valid,
    input  [3:0]       push_link,
    input  [ACK_W-1:0] push_ack,
    input  [15:0]      link_space,
    output             prop_valid,
    output [3:0]       prop_link,
    output [ACK_W-1:0] prop_ack,
    input              prop_grant,
    output reg         credit_valid,
    output reg [3:0]   credit_link
);

    localparam DEPTH = 8;
    localparam WORD_W = 4 + ACK_W;

    reg  [DEPTH-1:0]        valid;
    wire [DEPTH*WORD_W-1:0] words;
    wire [DEPTH:0]          valid_ext;
    wire [DEPTH-1:0]        eligible;
    wire [DEPTH:0]          eligible_seen;
    wire [DEPTH-1:0]        select;
    wire [DEPTH-1:0]        shift;
    wire [DEPTH-1:0]        load_push;
    wire [DEPTH-1:0]        valid_next;
    wire [WORD_W-1:0]       push_word;
    wire [DEPTH*WORD_W-1:0] select_words;

    assign valid_ext = {1'b0, valid};
    assign eligible_seen[0] = 1'b0;
    assign push_word = {push_link, push_ack};

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            reg  [WORD_W-1:0] word;
            wire [3:0]        link;
            wire              last_valid;
            wire              first_free;
            wire              enable;
            wire              entry_clk;
            wire [WORD_W-1:0] word_next;

            assign words[i*WORD_W +: WORD_W] = word;
            assign link = word[WORD_W-1 -: 4];

            // offer
            assign eligible[i] = valid[i] & link_space[link];
            assign eligible_seen[i+1] = eligible_seen[i] | eligible[i];
            assign select[i] = eligible[i] & ~eligible_seen[i];
            assign select_words[i*WORD_W +: WORD_W] = {WORD_W{select[i]}} & word;

            // The popped entry and every younger one move down by one.
            assign shift[i] = prop_grant & eligible_seen[i+1];

            // A push goes behind the youngest entry that remains.
            assign last_valid = valid_ext[i] & ~valid_ext[i+1];
            if (i == 0) begin : g_head
                assign first_free = ~valid_ext[i];
            end else begin : g_body
                assign first_free = ~valid_ext[i] & valid_ext[i-1];
            end
            assign load_push[i] = push_valid & (prop_grant ? last_valid : first_free);

            assign valid_next[i] = load_push[i] | (shift[i] ? valid_ext[i+1] : valid_ext[i]);

            // entry storage
            if (i == DEPTH - 1) begin : g_tail
                assign enable = load_push[i];
                assign word_next = push_word;
            end else begin : g_move
                assign enable = load_push[i] | (shift[i] & valid_ext[i+1]);
                assign word_next = load_push[i] ? push_word : words[(i+1)*WORD_W +: WORD_W];
            end

            ackagg_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= word_next;
            end
        end
    endgenerate

    // oldest eligible entry
    reg [WORD_W-1:0] prop_word;
    integer k;

    always @* begin
        prop_word = {WORD_W{1'b0}};
        for (k = 0; k < DEPTH; k = k + 1) begin
            prop_word = prop_word | select_words[k*WORD_W +: WORD_W];
        end
    end

    assign prop_valid = eligible_seen[DEPTH];
    assign prop_link = prop_word[WORD_W-1 -: 4];
    assign prop_ack = prop_word[ACK_W-1:0];

    // occupancy
    always @(posedge clk) begin
        if (rst)
            valid <= {DEPTH{1'b0}};
        else
            valid <= valid_next;
    end

    // credit back to the bank
    always @(posedge clk) begin
        if (rst)
            credit_valid <= 1'b0;
        else
            credit_valid <= prop_grant;
    end

    always @(posedge clk) begin
        credit_link <= prop_link;
    end

endmodule
