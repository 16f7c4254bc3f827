// Control unit: AXI4-Lite registers, core-side control, event counters and resets
module ackagg_control #(
    parameter NUM_BANKS = 8,
    parameter PAIR_W = (NUM_BANKS <= 8) ? 10 : $clog2(128 * NUM_BANKS)
) (
    input                       clk,
    input                       rst_n,
    input                       axi_clk,
    input                       axi_rst_n,
    input                       scan_en,

    input                       s_axi_awvalid,
    output                      s_axi_awready,
    input  [11:0]               s_axi_awaddr,
    input  [2:0]                s_axi_awprot,
    input                       s_axi_wvalid,
    output                      s_axi_wready,
    input  [31:0]               s_axi_wdata,
    input  [3:0]                s_axi_wstrb,
    output                      s_axi_bvalid,
    input                       s_axi_bready,
    output [1:0]                s_axi_bresp,
    input                       s_axi_arvalid,
    output                      s_axi_arready,
    input  [11:0]               s_axi_araddr,
    input  [2:0]                s_axi_arprot,
    output                      s_axi_rvalid,
    input                       s_axi_rready,
    output [31:0]               s_axi_rdata,
    output [1:0]                s_axi_rresp,

    output                      rst_west,
    output                      rst_east,
    output [NUM_BANKS-1:0]      rst_bank,

    output                      accept_enable,
    output [15:0]               threshold,
    output [9:0]                age_limit,
    output [10:0]               age_now,

    output                      cmd_load,
    output [1:0]                cmd_kind,
    output [PAIR_W-1:0]         cmd_pair,
    output [23:0]               cmd_seq,
    output [3:0]                cmd_port,

    input  [NUM_BANKS-1:0]      bank_init_done,
    input  [NUM_BANKS-1:0]      cmd_done,
    input  [64*NUM_BANKS-1:0]   cmd_state,
    input  [64*NUM_BANKS-1:0]   cmd_window,

    input  [4:0]                ev_records,
    input  [4:0]                ev_merges,
    input  [4:0]                ev_dropped,
    input                       cmd_dropped,
    input  [NUM_BANKS-1:0]      ev_record,
    input  [NUM_BANKS-1:0]      ev_duplicate,
    input  [NUM_BANKS-1:0]      ev_beyond,
    input  [NUM_BANKS-1:0]      ev_ack
);

    wire              rst_core;
    wire              rst_count;
    wire              axi_rst_bus;
    wire              axi_rst_regs;

    wire [15:0]       threshold_setting;
    wire [9:0]        age_limit_setting;
    wire [2:0]        age_shift_setting;
    wire [2:0]        age_shift;
    wire [PAIR_W-1:0] command_pair;
    wire [23:0]       command_seq;
    wire [3:0]        command_port;
    wire              request_phase;
    wire              command_request;
    wire [1:0]        request_kind;
    wire              enable_request;
    wire              enable_value;

    wire              core_ready;
    wire              core_busy;
    wire              core_aborted;
    wire              core_enable;
    wire [63:0]       result_state;
    wire [63:0]       result_window;

    wire [31:0]       count_records;
    wire [31:0]       count_merges;
    wire [31:0]       count_duplicates;
    wire [31:0]       count_beyond;
    wire [31:0]       count_acks;
    wire [31:0]       count_dropped;

    // resets
    ackagg_reset_tree #(
        .NUM_BANKS(NUM_BANKS)
    ) u_reset_tree (
        .clk          (clk),
        .rst_n        (rst_n),
        .axi_clk      (axi_clk),
        .axi_rst_n    (axi_rst_n),
        .rst_west     (rst_west),
        .rst_east     (rst_east),
        .rst_bank     (rst_bank),
        .rst_core     (rst_core),
        .rst_count    (rst_count),
        .axi_rst_bus  (axi_rst_bus),
        .axi_rst_regs (axi_rst_regs)
    );

    // AXI side
    ackagg_axi_slave #(
        .NUM_BANKS(NUM_BANKS),
        .PAIR_W(PAIR_W)
    ) u_axi_slave (
        .axi_clk          (axi_clk),
        .axi_rst_n        (axi_rst_n),
        .axi_rst_bus      (axi_rst_bus),
        .axi_rst_regs     (axi_rst_regs),
        .scan_en          (scan_en),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awprot     (s_axi_awprot),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arprot     (s_axi_arprot),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .threshold        (threshold_setting),
        .age_limit        (age_limit_setting),
        .age_shift        (age_shift_setting),
        .command_pair     (command_pair),
        .command_seq      (command_seq),
        .command_port     (command_port),
        .request_phase    (request_phase),
        .command_request  (command_request),
        .request_kind     (request_kind),
        .enable_request   (enable_request),
        .enable_value     (enable_value),
        .core_ready       (core_ready),
        .core_busy        (core_busy),
        .core_aborted     (core_aborted),
        .core_enable      (core_enable),
        .result_state     (result_state),
        .result_window    (result_window),
        .count_records    (count_records),
        .count_merges     (count_merges),
        .count_duplicates (count_duplicates),
        .count_beyond     (count_beyond),
        .count_acks       (count_acks),
        .count_dropped    (count_dropped)
    );

    // core side
    ackagg_core_control #(
        .NUM_BANKS(NUM_BANKS),
        .PAIR_W(PAIR_W)
    ) u_core_control (
        .clk               (clk),
        .rst               (rst_core),
        .scan_en           (scan_en),
        .request_phase     (request_phase),
        .command_request   (command_request),
        .request_kind      (request_kind),
        .request_pair      (command_pair),
        .request_seq       (command_seq),
        .request_port      (command_port),
        .enable_request    (enable_request),
        .enable_value      (enable_value),
        .threshold_setting (threshold_setting),
        .age_limit_setting (age_limit_setting),
        .age_shift_setting (age_shift_setting),
        .bank_init_done    (bank_init_done),
        .cmd_done          (cmd_done),
        .cmd_state         (cmd_state),
        .cmd_window        (cmd_window),
        .cmd_dropped       (cmd_dropped),
        .core_ready        (core_ready),
        .core_busy         (core_busy),
        .core_aborted      (core_aborted),
        .core_enable       (core_enable),
        .result_state      (result_state),
        .result_window     (result_window),
        .accept_enable     (accept_enable),
        .threshold         (threshold),
        .age_limit         (age_limit),
        .age_shift         (age_shift),
        .cmd_load          (cmd_load),
        .cmd_kind          (cmd_kind),
        .cmd_pair          (cmd_pair),
        .cmd_seq           (cmd_seq),
        .cmd_port          (cmd_port)
    );

    ackagg_age_counter u_age_counter (
        .clk       (clk),
        .rst       (rst_core),
        .age_shift (age_shift),
        .age_now   (age_now)
    );

    // event counters
    // ev_record repeats ev_records at the banks and is not counted again.
    ackagg_event_counter #(
        .COUNT_W(5),
        .PULSE_W(1)
    ) u_count_records (
        .clk         (clk),
        .rst         (rst_count),
        .event_count (ev_records),
        .event_pulse (1'b0),
        .total       (count_records)
    );

    ackagg_event_counter #(
        .COUNT_W(5),
        .PULSE_W(1)
    ) u_count_merges (
        .clk         (clk),
        .rst         (rst_count),
        .event_count (ev_merges),
        .event_pulse (1'b0),
        .total       (count_merges)
    );

    ackagg_event_counter #(
        .COUNT_W(1),
        .PULSE_W(NUM_BANKS)
    ) u_count_duplicates (
        .clk         (clk),
        .rst         (rst_count),
        .event_count (1'b0),
        .event_pulse (ev_duplicate),
        .total       (count_duplicates)
    );

    ackagg_event_counter #(
        .COUNT_W(1),
        .PULSE_W(NUM_BANKS)
    ) u_count_beyond (
        .clk         (clk),
        .rst         (rst_count),
        .event_count (1'b0),
        .event_pulse (ev_beyond),
        .total       (count_beyond)
    );

    ackagg_event_counter #(
        .COUNT_W(1),
        .PULSE_W(NUM_BANKS)
    ) u_count_acks (
        .clk         (clk),
        .rst         (rst_count),
        .event_count (1'b0),
        .event_pulse (ev_ack),
        .total       (count_acks)
    );

    ackagg_event_counter #(
        .COUNT_W(5),
        .PULSE_W(1)
    ) u_count_dropped (
        .clk         (clk),
        .rst         (rst_count),
        .event_count (ev_dropped),
        .event_pulse (cmd_dropped),
        .total       (count_dropped)
    );

endmodule
