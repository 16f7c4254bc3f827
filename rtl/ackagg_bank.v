// Pair bank: state and window macros behind a read, merge, advance and
// write-back pipeline that takes one op a cycle and never stalls. Records and
// commands come from the crossbar station, and sweeps fill the empty slots
// once the init walk has zeroed both macros. A pair touched again two to four
// ops later is forwarded into M1 from the write-back register or one of two
// history registers. Acks leave from the ack register while credits for the
// east buffer and the link allow it.
module ackagg_bank #(
    parameter NUM_BANKS = 8,
    parameter BANK = 0,
    parameter PAIR_W = (NUM_BANKS <= 8) ? 10 : $clog2(128 * NUM_BANKS)
) (
    input                   clk,
    input                   rst,
    input                   scan_en,
    input                   op_valid,
    input  [1:0]            op_kind,
    input  [6:0]            op_row,
    input  [23:0]           op_seq,
    input  [7:0]            op_mask,
    input  [15:0]           threshold,
    input  [9:0]            age_limit,
    input  [10:0]           age_now,
    output reg              ack_valid,
    output reg [3:0]        ack_link,
    output reg [PAIR_W-1:0] ack_pair,
    output reg [23:0]       ack_seq,
    input                   credit_valid,
    input  [3:0]            credit_link,
    input  [15:0]           stop,
    output reg              init_done,
    output reg              ev_record,
    output reg              ev_duplicate,
    output reg              ev_beyond,
    output reg              ev_ack,
    output reg              cmd_done,
    output [63:0]           cmd_state,
    output [63:0]           cmd_window
);

    localparam EAST_DEPTH = 8;
    localparam LINK_CAP = 6;

    localparam KIND_RECORD = 2'd0;
    localparam KIND_OPEN = 2'd1;
    localparam KIND_READ = 2'd2;
    localparam KIND_SWEEP = 2'd3;

    // issue and bank input register (E4)
    reg        input_valid;
    reg [1:0]  input_kind;
    reg [6:0]  input_row;
    reg [23:0] input_seq;
    reg [7:0]  input_mask;

    // The sweep pointer doubles as the row counter of the init walk and
    // wraps to row 0 when the walk ends.
    reg [6:0] sweep_row;

    wire accept = op_valid & init_done;
    wire input_is_sweep = input_valid && input_kind == KIND_SWEEP;

    // A sweep one op ahead of a record for its row would miss the record's
    // write, so it is dropped. The pointer still moves past the row, because
    // the record checks the pair's age itself, and waiting would let a row
    // that is busy every third slot hold up the sweeps of the whole bank.
    wire cancel = input_is_sweep && accept && op_row == input_row;

    // A sweep never follows an op for its own row. It takes the next row
    // instead, so that one busy pair cannot hold up the sweeps of its bank.
    wire sweep_blocked = input_valid && input_row == sweep_row;
    wire [6:0] sweep_pick = sweep_blocked ? sweep_row + 7'd1 : sweep_row;
    wire sweep = init_done & ~op_valid;
    wire issue = accept | sweep;

    always @(posedge clk) begin
        if (rst) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= issue;
        end
    end

    wire input_clk;

    ackagg_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        input_kind <= accept ? op_kind : KIND_SWEEP;
        input_row <= accept ? op_row : sweep_pick;
    end

    wire op_clk;

    ackagg_clock_gate u_op_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (op_clk)
    );

    always @(posedge op_clk) begin
        input_seq <= op_seq;
        input_mask <= op_mask;
    end

    // sweep pointer and init walk
    wire pointer_load = rst | ~init_done | sweep | cancel;
    wire pointer_clk;

    ackagg_clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (pointer_load),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always @(posedge pointer_clk) begin
        if (rst) begin
            sweep_row <= 7'd0;
        end else if (cancel) begin
            sweep_row <= input_row + 7'd1;
        end else if (init_done) begin
            sweep_row <= sweep_pick + 7'd1;
        end else begin
            sweep_row <= sweep_row + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            init_done <= 1'b0;
        end else if (sweep_row == 7'd127) begin
            init_done <= 1'b1;
        end
    end

    // macros
    reg        result_valid;
    reg        result_write;
    reg [6:0]  result_row;
    reg [63:0] result_state;
    reg [63:0] result_window;
    reg        result_emit;
    reg        result_restamp;
    reg [10:0] result_age;

    // state word with the emit decision applied
    wire [23:0] result_last = result_emit ? result_state[23:0] : result_state[47:24];
    wire [10:0] result_stamp = (result_restamp & ~result_emit) ? result_age : result_state[58:48];
    wire [63:0] result_word = {result_state[63:59], result_stamp, result_last, result_state[23:0]};

    wire [6:0]  read_row = accept ? op_row : sweep_pick;
    wire        write_enable = ~init_done | (result_valid & result_write);
    wire [6:0]  write_row = init_done ? result_row : sweep_row;
    wire [63:0] macro_state;
    wire [63:0] macro_window;

    ackagg_sram_128x64 u_state_macro (
        .clk   (clk),
        .ren   (issue),
        .raddr (read_row),
        .rdata (macro_state),
        .wen   (write_enable),
        .waddr (write_row),
        .wdata (result_word & {64{init_done}})
    );

    ackagg_sram_128x64 u_window_macro (
        .clk   (clk),
        .ren   (issue),
        .raddr (read_row),
        .rdata (macro_window),
        .wen   (write_enable),
        .waddr (write_row),
        .wdata (result_window & {64{init_done}})
    );

    // read data register (E5)
    reg        m1_valid;
    reg        m1_write;
    reg [6:0]  m1_row;
    reg        history1_valid;
    reg [6:0]  history1_row;

    // forwarding hits for the op in the input register
    // Distance 2 is the op now in the M1 register, 3 the write-back register
    // and 4 the first history register, one stage younger each than where
    // they will be when this op reaches M1.
    wire hit_distance2 = m1_valid & m1_write & (m1_row == input_row);
    wire hit_distance3 = result_valid & result_write & (result_row == input_row);
    wire hit_distance4 = history1_valid & (history1_row == input_row);
    wire input_open = input_kind == KIND_OPEN;

    wire [4:0] source;
    assign source[4] = input_open;
    assign source[1] = ~input_open & hit_distance2;
    assign source[2] = ~input_open & ~hit_distance2 & hit_distance3;
    assign source[3] = ~input_open & ~hit_distance2 & ~hit_distance3 & hit_distance4;
    assign source[0] = ~input_open & ~hit_distance2 & ~hit_distance3 & ~hit_distance4;

    wire read_load = input_valid & ~cancel;

    reg        read_valid;
    reg [1:0]  read_kind;
    reg [6:0]  read_row_q;
    reg [23:0] read_seq;
    reg [7:0]  read_mask;
    reg [3:0]  read_port;
    reg [4:0]  read_source;
    reg [63:0] read_state;
    reg [63:0] read_window;

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= read_load;
        end
    end

    wire read_clk;

    ackagg_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_kind <= input_kind;
        read_row_q <= input_row;
        read_seq <= input_seq;
        read_mask <= (input_kind == KIND_RECORD) ? input_mask : 8'd0;
        read_port <= input_mask[3:0];
        read_source <= source;
        read_state <= macro_state;
        read_window <= macro_window;
    end

    // M1 and its register (E6)
    reg [63:0] history1_state;
    reg [63:0] history1_window;
    reg [63:0] history2_state;
    reg [63:0] history2_window;

    wire [63:0] merge_window;
    wire [63:0] merge_above;
    wire [23:0] merge_cum_seq;
    wire [17:0] merge_cum_high_next;
    wire [23:0] merge_last_fwd;
    wire [10:0] merge_age_stamp;
    wire        merge_fwd_pending;
    wire [3:0]  merge_port;
    wire        merge_lag_zero;
    wire        merge_due_early;
    wire        merge_due_now;
    wire        merge_due_below;
    wire        merge_due_run;
    wire [63:0] merge_threshold_range;
    wire [63:0] merge_last_range;
    wire        merge_beyond;
    wire        merge_duplicate;

    ackagg_bank_merge u_merge (
        .seq             (read_seq),
        .mask            (read_mask),
        .open_port       (read_port),
        .source          (read_source),
        .macro_state     (read_state),
        .macro_window    (read_window),
        .result_state    (result_state),
        .result_window   (result_window),
        .result_emit     (result_emit),
        .result_restamp  (result_restamp),
        .result_age      (result_age),
        .history1_state  (history1_state),
        .history1_window (history1_window),
        .history2_state  (history2_state),
        .history2_window (history2_window),
        .threshold       (threshold),
        .age_limit       (age_limit),
        .age_now         (age_now),
        .window          (merge_window),
        .above           (merge_above),
        .cum_seq         (merge_cum_seq),
        .cum_high_next   (merge_cum_high_next),
        .last_fwd        (merge_last_fwd),
        .age_stamp       (merge_age_stamp),
        .fwd_pending     (merge_fwd_pending),
        .port            (merge_port),
        .lag_zero        (merge_lag_zero),
        .due_early       (merge_due_early),
        .due_now         (merge_due_now),
        .due_below       (merge_due_below),
        .due_run         (merge_due_run),
        .threshold_range (merge_threshold_range),
        .last_range      (merge_last_range),
        .beyond          (merge_beyond),
        .duplicate       (merge_duplicate)
    );

    reg [1:0]  m1_kind;
    reg [63:0] m1_window;
    reg [63:0] m1_above;
    reg [23:0] m1_cum_seq;
    reg [17:0] m1_cum_high_next;
    reg [23:0] m1_last_fwd;
    reg [10:0] m1_age_stamp;
    reg        m1_fwd_pending;
    reg [3:0]  m1_port;
    reg        m1_lag_zero;
    reg        m1_due_early;
    reg        m1_due_now;
    reg        m1_due_below;
    reg        m1_due_run;
    reg [63:0] m1_threshold_range;
    reg [63:0] m1_last_range;
    reg        m1_beyond;
    reg        m1_duplicate;
    reg [10:0] m1_age;

    always @(posedge clk) begin
        if (rst) begin
            m1_valid <= 1'b0;
        end else begin
            m1_valid <= read_valid;
        end
    end

    wire m1_clk;

    ackagg_clock_gate u_m1_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (m1_clk)
    );

    always @(posedge m1_clk) begin
        m1_kind <= read_kind;
        m1_row <= read_row_q;
        m1_write <= read_kind != KIND_READ;
        m1_window <= merge_window;
        m1_above <= merge_above;
        m1_cum_seq <= merge_cum_seq;
        m1_cum_high_next <= merge_cum_high_next;
        m1_last_fwd <= merge_last_fwd;
        m1_age_stamp <= merge_age_stamp;
        m1_fwd_pending <= merge_fwd_pending;
        m1_port <= merge_port;
        m1_lag_zero <= merge_lag_zero;
        m1_due_early <= merge_due_early;
        m1_due_now <= merge_due_now;
        m1_due_below <= merge_due_below;
        m1_due_run <= merge_due_run;
        m1_threshold_range <= merge_threshold_range;
        m1_last_range <= merge_last_range;
        m1_beyond <= merge_beyond;
        m1_duplicate <= merge_duplicate;
        m1_age <= age_now;
    end

    // M2 and the write-back register (E7)
    reg [3:0]  credits;
    reg [2:0]  link_count [0:15];
    wire       result_ack = result_valid & result_emit;
    wire [3:0] result_link = result_state[63:60];

    // The counters take an emit one cycle late, from the write-back register,
    // to keep them off the M2 path. The check here counts that emit in.
    wire        credit_open = (credits > {3'd0, result_ack});
    wire [15:0] link_open;

    genvar link;
    generate
        for (link = 0; link < 16; link = link + 1) begin : g_link_open
            wire pending = result_ack && result_link == link;
            wire [3:0] outstanding = {1'b0, link_count[link]} + {3'd0, pending};
            assign link_open[link] = ~stop[link] & (outstanding < LINK_CAP);
        end
    endgenerate

    wire m1_may_emit = m1_valid & (m1_kind == KIND_RECORD || m1_kind == KIND_SWEEP);
    wire [23:0] advance_cum_seq;
    wire        advance_pending;
    wire        advance_restamp;
    wire [63:0] advance_window;
    wire        advance_emit;

    ackagg_bank_advance u_advance (
        .window          (m1_window),
        .above           (m1_above),
        .cum_seq         (m1_cum_seq),
        .cum_high_next   (m1_cum_high_next),
        .fwd_pending     (m1_fwd_pending),
        .port            (m1_port),
        .lag_zero        (m1_lag_zero),
        .may_emit        (m1_may_emit),
        .due_early       (m1_due_early),
        .due_now         (m1_due_now),
        .due_below       (m1_due_below),
        .due_run         (m1_due_run),
        .threshold_range (m1_threshold_range),
        .last_range      (m1_last_range),
        .link_open       (link_open),
        .credit_open     (credit_open),
        .cum_next        (advance_cum_seq),
        .pending_next    (advance_pending),
        .restamp         (advance_restamp),
        .window_next     (advance_window),
        .emit            (advance_emit)
    );

    reg [1:0] result_kind;
    reg       result_beyond;
    reg       result_duplicate;

    always @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= m1_valid;
        end
    end

    wire result_clk;

    ackagg_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (m1_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        result_kind <= m1_kind;
        result_row <= m1_row;
        result_write <= m1_write;
        result_state <= {m1_port, advance_pending, m1_age_stamp, m1_last_fwd, advance_cum_seq};
        result_window <= advance_window;
        result_emit <= advance_emit;
        result_restamp <= advance_restamp;
        result_age <= m1_age;
        result_beyond <= m1_beyond;
        result_duplicate <= m1_duplicate;
    end

    // credits for the east buffer
    wire credit_load = rst | result_ack | credit_valid;
    wire credit_clk;

    ackagg_clock_gate u_credit_gate (
        .clk         (clk),
        .enable      (credit_load),
        .test_enable (scan_en),
        .gated_clk   (credit_clk)
    );

    always @(posedge credit_clk) begin
        if (rst) begin
            credits <= EAST_DEPTH;
        end else begin
            credits <= credits - {3'd0, result_ack} + {3'd0, credit_valid};
        end
    end

    generate
        for (link = 0; link < 16; link = link + 1) begin : g_link_count
            wire taken = result_ack && result_link == link;
            wire returned = credit_valid && credit_link == link;

            always @(posedge credit_clk) begin
                if (rst) begin
                    link_count[link] <= 3'd0;
                end else begin
                    link_count[link] <= link_count[link] + {2'd0, taken} - {2'd0, returned};
                end
            end
        end
    endgenerate

    // write-back history (E8, E9)
    reg [6:0] history2_row;
    reg       history2_valid;

    always @(posedge clk) begin
        if (rst) begin
            history1_valid <= 1'b0;
            history2_valid <= 1'b0;
        end else begin
            history1_valid <= result_valid & result_write;
            history2_valid <= history1_valid;
        end
    end

    wire history1_clk;

    ackagg_clock_gate u_history1_gate (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gated_clk   (history1_clk)
    );

    always @(posedge history1_clk) begin
        history1_row <= result_row;
        history1_state <= result_word;
        history1_window <= result_window;
    end

    wire history2_clk;

    ackagg_clock_gate u_history2_gate (
        .clk         (clk),
        .enable      (history1_valid),
        .test_enable (scan_en),
        .gated_clk   (history2_clk)
    );

    always @(posedge history2_clk) begin
        history2_row <= history1_row;
        history2_state <= history1_state;
        history2_window <= history1_window;
    end

    // ack register, events and command results (E8)
    wire result_record = result_valid && result_kind == KIND_RECORD;
    wire result_command = result_valid && (result_kind == KIND_OPEN || result_kind == KIND_READ);
    wire result_read = result_valid && result_kind == KIND_READ;
    wire [PAIR_W-1:0] result_pair = result_row * NUM_BANKS + BANK;

    always @(posedge clk) begin
        if (rst) begin
            ack_valid <= 1'b0;
            ev_record <= 1'b0;
            ev_duplicate <= 1'b0;
            ev_beyond <= 1'b0;
            ev_ack <= 1'b0;
            cmd_done <= 1'b0;
        end else begin
            ack_valid <= result_ack;
            ev_record <= result_record;
            ev_duplicate <= result_record & result_duplicate;
            ev_beyond <= result_record & result_beyond;
            ev_ack <= result_ack;
            cmd_done <= result_command;
        end
    end

    wire ack_clk;

    ackagg_clock_gate u_ack_gate (
        .clk         (clk),
        .enable      (result_ack),
        .test_enable (scan_en),
        .gated_clk   (ack_clk)
    );

    always @(posedge ack_clk) begin
        ack_link <= result_link;
        ack_pair <= result_pair;
        ack_seq <= result_state[23:0];
    end

    // A READ also passes through the first history register without
    // marking it valid, so the result words are taken from there.
    reg command_read;

    always @(posedge clk) begin
        if (rst) begin
            command_read <= 1'b0;
        end else begin
            command_read <= result_read;
        end
    end

    assign cmd_state = history1_state & {64{command_read}};
    assign cmd_window = history1_window & {64{command_read}};

endmodule
