// AXI4-Lite slave and register file on axi_clk
//
// Write address and data are taken in either order into one-entry holding registers, and
// the write is performed once both are held and no write response is pending. A read
// address is held for one cycle, the read data register is loaded in the next and stays
// until accepted. Pair commands and ENABLE writes leave as pulses one axi_clk cycle long,
// next to a phase toggle that lets the core side sample each pulse once.
module ackagg_axi_slave #(
    parameter NUM_BANKS = 8,
    parameter PAIR_W = (NUM_BANKS <= 8) ? 10 : $clog2(128 * NUM_BANKS)
) (
    input                   axi_clk,
    input                   axi_rst_n,
    input                   axi_rst_bus,
    input                   axi_rst_regs,
    input                   scan_en,

    input                   s_axi_awvalid,
    output                  s_axi_awready,
    input  [11:0]           s_axi_awaddr,
    input  [2:0]            s_axi_awprot,
    input                   s_axi_wvalid,
    output                  s_axi_wready,
    input  [31:0]           s_axi_wdata,
    input  [3:0]            s_axi_wstrb,
    output                  s_axi_bvalid,
    input                   s_axi_bready,
    output [1:0]            s_axi_bresp,
    input                   s_axi_arvalid,
    output                  s_axi_arready,
    input  [11:0]           s_axi_araddr,
    input  [2:0]            s_axi_arprot,
    output                  s_axi_rvalid,
    input                   s_axi_rready,
    output reg [31:0]       s_axi_rdata,
    output [1:0]            s_axi_rresp,

    output reg [15:0]       threshold,
    output reg [9:0]        age_limit,
    output reg [2:0]        age_shift,
    output reg [PAIR_W-1:0] command_pair,
    output reg [23:0]       command_seq,
    output reg [3:0]        command_port,
    output reg              request_phase,
    output reg              command_request,
    output reg [1:0]        request_kind,
    output reg              enable_request,
    output reg              enable_value,

    input                   core_ready,
    input                   core_busy,
    input                   core_aborted,
    input                   core_enable,
    input  [63:0]           result_state,
    input  [63:0]           result_window,
    input  [31:0]           count_records,
    input  [31:0]           count_merges,
    input  [31:0]           count_duplicates,
    input  [31:0]           count_beyond,
    input  [31:0]           count_acks,
    input  [31:0]           count_dropped
);

    // register words (byte address / 4)
    localparam WORD_CTRL         = 10'h000;
    localparam WORD_STATUS       = 10'h001;
    localparam WORD_THRESHOLD    = 10'h002;
    localparam WORD_AGE_LIMIT    = 10'h003;
    localparam WORD_AGE_SHIFT    = 10'h004;
    localparam WORD_CMD          = 10'h008;
    localparam WORD_CMD_PAIR     = 10'h009;
    localparam WORD_CMD_SEQ      = 10'h00A;
    localparam WORD_CMD_PORT     = 10'h00B;
    localparam WORD_STATE_LO     = 10'h00C;
    localparam WORD_STATE_HI     = 10'h00D;
    localparam WORD_WINDOW_LO    = 10'h00E;
    localparam WORD_WINDOW_HI    = 10'h00F;
    localparam WORD_RECORDS      = 10'h010;
    localparam WORD_MERGES       = 10'h011;
    localparam WORD_DUPLICATES   = 10'h012;
    localparam WORD_BEYOND       = 10'h013;
    localparam WORD_ACKS         = 10'h014;
    localparam WORD_DROPPED      = 10'h015;

    localparam KIND_OPEN = 2'd1;
    localparam KIND_READ = 2'd2;

    localparam COMMAND_IDLE    = 2'd0;
    localparam COMMAND_REQUEST = 2'd1;
    localparam COMMAND_WAIT    = 2'd2;

    reg         aw_full;
    reg         w_full;
    reg         bvalid;
    reg  [11:0] write_addr;
    reg  [31:0] write_data;
    reg  [3:0]  write_strb;
    reg         ar_full;
    reg         rvalid;
    reg  [11:0] read_addr;
    reg  [1:0]  command_state;
    reg         command_aborted;
    reg         result_shown;
    reg  [31:0] read_value;

    wire        bus_open;
    wire        aw_fire;
    wire        w_fire;
    wire        b_fire;
    wire        ar_fire;
    wire        r_fire;
    wire        write_go;
    wire [9:0]  write_word;
    wire [31:0] byte_mask;
    wire [31:0] merged_threshold;
    wire [31:0] merged_age_limit;
    wire [31:0] merged_age_shift;
    wire [31:0] merged_pair;
    wire [31:0] merged_seq;
    wire [31:0] merged_port;
    wire        write_command;
    wire        command_busy;
    wire        command_kind_valid;
    wire        aw_clk;
    wire        w_clk;
    wire        ar_clk;
    wire        r_clk;
    wire        threshold_clk;
    wire        age_limit_clk;
    wire        age_shift_clk;
    wire        pair_clk;
    wire        seq_clk;
    wire        port_clk;

    // channel outputs
    // Handshakes are also qualified with the pin, so nothing is taken at an edge where
    // axi_rst_n is already low but its registered copy has not reached the slave yet.
    assign bus_open = ~axi_rst_bus;

    assign s_axi_awready = ~aw_full & bus_open;
    assign s_axi_wready = ~w_full & bus_open;
    assign s_axi_bvalid = bvalid & bus_open;
    assign s_axi_bresp = 2'b00;
    assign s_axi_arready = ~ar_full & ~rvalid & bus_open;
    assign s_axi_rvalid = rvalid & bus_open;
    assign s_axi_rresp = 2'b00;

    assign aw_fire = s_axi_awvalid & s_axi_awready & axi_rst_n;
    assign w_fire = s_axi_wvalid & s_axi_wready & axi_rst_n;
    assign b_fire = s_axi_bvalid & s_axi_bready & axi_rst_n;
    assign ar_fire = s_axi_arvalid & s_axi_arready & axi_rst_n;
    assign r_fire = s_axi_rvalid & s_axi_rready & axi_rst_n;

    // write channel
    assign write_go = aw_full & w_full & ~bvalid;

    always @(posedge axi_clk) begin
        if (axi_rst_bus) begin
            aw_full <= 1'b0;
            w_full <= 1'b0;
            bvalid <= 1'b0;
        end else begin
            if (aw_fire)
                aw_full <= 1'b1;
            else if (write_go)
                aw_full <= 1'b0;
            if (w_fire)
                w_full <= 1'b1;
            else if (write_go)
                w_full <= 1'b0;
            if (write_go)
                bvalid <= 1'b1;
            else if (b_fire)
                bvalid <= 1'b0;
        end
    end

    ackagg_clock_gate u_aw_gate (
        .clk         (axi_clk),
        .enable      (aw_fire),
        .test_enable (scan_en),
        .gated_clk   (aw_clk)
    );

    always @(posedge aw_clk) begin
        write_addr <= s_axi_awaddr;
    end

    ackagg_clock_gate u_w_gate (
        .clk         (axi_clk),
        .enable      (w_fire),
        .test_enable (scan_en),
        .gated_clk   (w_clk)
    );

    always @(posedge w_clk) begin
        write_data <= s_axi_wdata;
        write_strb <= s_axi_wstrb;
    end

    // byte merge and zero substitution
    assign write_word = write_addr[11:2];
    assign byte_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};

    assign merged_threshold = ({16'd0, threshold} & ~byte_mask) | (write_data & byte_mask);
    assign merged_age_limit = ({22'd0, age_limit} & ~byte_mask) | (write_data & byte_mask);
    assign merged_age_shift = ({29'd0, age_shift} & ~byte_mask) | (write_data & byte_mask);
    assign merged_pair = ({{(32-PAIR_W){1'b0}}, command_pair} & ~byte_mask) | (write_data & byte_mask);
    assign merged_seq = ({8'd0, command_seq} & ~byte_mask) | (write_data & byte_mask);
    assign merged_port = ({28'd0, command_port} & ~byte_mask) | (write_data & byte_mask);

    // settings registers
    ackagg_clock_gate u_threshold_gate (
        .clk         (axi_clk),
        .enable      ((write_go & (write_word == WORD_THRESHOLD)) | axi_rst_regs),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    always @(posedge threshold_clk) begin
        if (axi_rst_regs)
            threshold <= 16'd1;
        else if (merged_threshold[15:0] == 16'd0)
            threshold <= 16'd1;
        else
            threshold <= merged_threshold[15:0];
    end

    ackagg_clock_gate u_age_limit_gate (
        .clk         (axi_clk),
        .enable      ((write_go & (write_word == WORD_AGE_LIMIT)) | axi_rst_regs),
        .test_enable (scan_en),
        .gated_clk   (age_limit_clk)
    );

    always @(posedge age_limit_clk) begin
        if (axi_rst_regs)
            age_limit <= 10'd64;
        else if (merged_age_limit[9:0] == 10'd0)
            age_limit <= 10'd1;
        else
            age_limit <= merged_age_limit[9:0];
    end

    ackagg_clock_gate u_age_shift_gate (
        .clk         (axi_clk),
        .enable      ((write_go & (write_word == WORD_AGE_SHIFT)) | axi_rst_regs),
        .test_enable (scan_en),
        .gated_clk   (age_shift_clk)
    );

    always @(posedge age_shift_clk) begin
        if (axi_rst_regs)
            age_shift <= 3'd0;
        else
            age_shift <= merged_age_shift[2:0];
    end

    // command field registers
    ackagg_clock_gate u_pair_gate (
        .clk         (axi_clk),
        .enable      ((write_go & (write_word == WORD_CMD_PAIR)) | axi_rst_regs),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    always @(posedge pair_clk) begin
        if (axi_rst_regs)
            command_pair <= {PAIR_W{1'b0}};
        else
            command_pair <= merged_pair[PAIR_W-1:0];
    end

    ackagg_clock_gate u_seq_gate (
        .clk         (axi_clk),
        .enable      ((write_go & (write_word == WORD_CMD_SEQ)) | axi_rst_regs),
        .test_enable (scan_en),
        .gated_clk   (seq_clk)
    );

    always @(posedge seq_clk) begin
        if (axi_rst_regs)
            command_seq <= 24'd0;
        else
            command_seq <= merged_seq[23:0];
    end

    ackagg_clock_gate u_port_gate (
        .clk         (axi_clk),
        .enable      ((write_go & (write_word == WORD_CMD_PORT)) | axi_rst_regs),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        if (axi_rst_regs)
            command_port <= 4'd0;
        else
            command_port <= merged_port[3:0];
    end

    // phase toggle for the core side
    always @(posedge axi_clk) begin
        if (axi_rst_bus)
            request_phase <= 1'b0;
        else
            request_phase <= ~request_phase;
    end

    // ENABLE write pulse
    always @(posedge axi_clk) begin
        if (axi_rst_bus) begin
            enable_request <= 1'b0;
            enable_value <= 1'b0;
        end else begin
            enable_request <= write_go & (write_word == WORD_CTRL) & write_strb[0];
            enable_value <= write_data[0];
        end
    end

    // pair commands
    // core_busy, core_ready and core_aborted are clk registers read here directly, a
    // timed half-period path. core_busy is seen high at the end of the request cycle
    // exactly when the core took the request.
    assign command_busy = (command_state != COMMAND_IDLE) | core_busy;
    assign command_kind_valid = (write_data[1:0] == KIND_OPEN) | (write_data[1:0] == KIND_READ);
    assign write_command = write_go & (write_word == WORD_CMD) & write_strb[0] & command_kind_valid & ~command_busy;

    always @(posedge axi_clk) begin
        if (axi_rst_bus) begin
            command_state <= COMMAND_IDLE;
            command_request <= 1'b0;
            command_aborted <= 1'b0;
            result_shown <= 1'b0;
        end else begin
            case (command_state)
                COMMAND_IDLE: begin
                    if (write_command & ~core_ready) begin
                        command_aborted <= 1'b1;
                    end else if (write_command) begin
                        command_state <= COMMAND_REQUEST;
                        command_request <= 1'b1;
                    end
                end
                COMMAND_REQUEST: begin
                    command_request <= 1'b0;
                    if (core_busy) begin
                        command_state <= COMMAND_WAIT;
                    end else begin
                        command_state <= COMMAND_IDLE;
                        command_aborted <= 1'b1;
                    end
                end
                default: begin
                    if (~core_busy) begin
                        command_state <= COMMAND_IDLE;
                        command_aborted <= core_aborted;
                        if (~core_aborted & (request_kind == KIND_READ))
                            result_shown <= 1'b1;
                    end
                end
            endcase
        end
    end

    always @(posedge axi_clk) begin
        if (write_command)
            request_kind <= write_data[1:0];
    end

    // read channel
    always @(posedge axi_clk) begin
        if (axi_rst_bus) begin
            ar_full <= 1'b0;
            rvalid <= 1'b0;
        end else begin
            if (ar_fire)
                ar_full <= 1'b1;
            else
                ar_full <= 1'b0;
            if (ar_full)
                rvalid <= 1'b1;
            else if (r_fire)
                rvalid <= 1'b0;
        end
    end

    ackagg_clock_gate u_ar_gate (
        .clk         (axi_clk),
        .enable      (ar_fire),
        .test_enable (scan_en),
        .gated_clk   (ar_clk)
    );

    always @(posedge ar_clk) begin
        read_addr <= s_axi_araddr;
    end

    // read multiplexer
    // Counters, results and status come straight from clk registers, a timed path.
    always @(*) begin
        read_value = 32'd0;
        case (read_addr[11:2])
            WORD_CTRL:       read_value[0] = core_enable;
            WORD_STATUS:     read_value[3:0] = {core_enable, command_aborted, command_busy, core_ready};
            WORD_THRESHOLD:  read_value[15:0] = threshold;
            WORD_AGE_LIMIT:  read_value[9:0] = age_limit;
            WORD_AGE_SHIFT:  read_value[2:0] = age_shift;
            WORD_CMD_PAIR:   read_value[PAIR_W-1:0] = command_pair;
            WORD_CMD_SEQ:    read_value[23:0] = command_seq;
            WORD_CMD_PORT:   read_value[3:0] = command_port;
            WORD_STATE_LO:   read_value = result_shown ? result_state[31:0] : 32'd0;
            WORD_STATE_HI:   read_value = result_shown ? result_state[63:32] : 32'd0;
            WORD_WINDOW_LO:  read_value = result_shown ? result_window[31:0] : 32'd0;
            WORD_WINDOW_HI:  read_value = result_shown ? result_window[63:32] : 32'd0;
            WORD_RECORDS:    read_value = count_records;
            WORD_MERGES:     read_value = count_merges;
            WORD_DUPLICATES: read_value = count_duplicates;
            WORD_BEYOND:     read_value = count_beyond;
            WORD_ACKS:       read_value = count_acks;
            WORD_DROPPED:    read_value = count_dropped;
            default:         read_value = 32'd0;
        endcase
    end

    ackagg_clock_gate u_r_gate (
        .clk         (axi_clk),
        .enable      (ar_full),
        .test_enable (scan_en),
        .gated_clk   (r_clk)
    );

    always @(posedge r_clk) begin
        s_axi_rdata <= read_value;
    end

endmodule
