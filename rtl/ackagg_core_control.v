// Core-side control on clk: readiness, enable, pair commands and settings
//
// Requests from the AXI slave are pulses held for one axi_clk cycle. We sample them only
// at the clk edge in the middle of an axi_clk cycle, found by comparing the slave's phase
// toggle with its value one clk cycle earlier, so each pulse is seen exactly once whatever
// the reset history. A command is taken only while the core is ready, sent to the west
// command slot, and ends at the first cmd_done of any bank (or a drop by the slot).
module ackagg_core_control #(
    parameter NUM_BANKS = 8,
    parameter PAIR_W = (NUM_BANKS <= 8) ? 10 : $clog2(128 * NUM_BANKS)
) (
    input                       clk,
    input                       rst,
    input                       scan_en,

    input                       request_phase,
    input                       command_request,
    input  [1:0]                request_kind,
    input  [PAIR_W-1:0]         request_pair,
    input  [23:0]               request_seq,
    input  [3:0]                request_port,
    input                       enable_request,
    input                       enable_value,
    input  [15:0]               threshold_setting,
    input  [9:0]                age_limit_setting,
    input  [2:0]                age_shift_setting,

    input  [NUM_BANKS-1:0]      bank_init_done,
    input  [NUM_BANKS-1:0]      cmd_done,
    input  [64*NUM_BANKS-1:0]   cmd_state,
    input  [64*NUM_BANKS-1:0]   cmd_window,
    input                       cmd_dropped,

    output reg                  core_ready,
    output reg                  core_busy,
    output reg                  core_aborted,
    output reg                  core_enable,
    output reg [63:0]           result_state,
    output reg [63:0]           result_window,

    output reg                  accept_enable,
    output reg [15:0]           threshold,
    output reg [9:0]            age_limit,
    output reg [2:0]            age_shift,
    output reg                  cmd_load,
    output reg [1:0]            cmd_kind,
    output reg [PAIR_W-1:0]     cmd_pair,
    output reg [23:0]           cmd_seq,
    output reg [3:0]            cmd_port
);

    localparam KIND_READ = 2'd2;

    reg         phase_seen;
    wire        request_edge;
    wire        take;
    wire        any_done;
    wire        capture;
    wire        field_clk;
    wire        result_clk;
    reg  [63:0] done_state;
    reg  [63:0] done_window;
    integer     b;

    // request sampling point
    always @(posedge clk) begin
        phase_seen <= request_phase;
    end

    assign request_edge = request_phase ^ phase_seen;
    assign take = request_edge & command_request & core_ready & ~core_busy;

    // readiness and enable
    always @(posedge clk) begin
        if (rst)
            core_ready <= 1'b0;
        else
            core_ready <= &bank_init_done;
    end

    always @(posedge clk) begin
        if (rst)
            core_enable <= 1'b0;
        else if (request_edge & enable_request & ~enable_value)
            core_enable <= 1'b0;
        else if (request_edge & enable_request & core_ready)
            core_enable <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst)
            accept_enable <= 1'b0;
        else
            accept_enable <= core_ready & core_enable;
    end

    // command sequencing
    assign any_done = |cmd_done;

    always @(posedge clk) begin
        if (rst) begin
            cmd_load <= 1'b0;
            core_busy <= 1'b0;
        end else begin
            cmd_load <= take;
            if (take)
                core_busy <= 1'b1;
            else if (any_done | cmd_dropped)
                core_busy <= 1'b0;
        end
    end

    // A command counts as aborted from the moment it is taken until its cmd_done, so a
    // reset that clears core_busy leaves the flag set without touching it.
    always @(posedge clk) begin
        if (take)
            core_aborted <= 1'b1;
        else if (core_busy & any_done)
            core_aborted <= 1'b0;
    end

    // command fields to the west slot
    ackagg_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
    );

    always @(posedge field_clk) begin
        cmd_kind <= request_kind;
        cmd_pair <= request_pair;
        cmd_seq <= request_seq;
        cmd_port <= request_port;
    end

    // READ result, banks drive zero when not done
    always @(*) begin
        done_state = 64'd0;
        done_window = 64'd0;
        for (b = 0; b < NUM_BANKS; b = b + 1) begin
            done_state = done_state | cmd_state[64*b +: 64];
            done_window = done_window | cmd_window[64*b +: 64];
        end
    end

    assign capture = core_busy & any_done & (cmd_kind == KIND_READ);

    ackagg_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        result_state <= done_state;
        result_window <= done_window;
    end

    // settings for the banks
    always @(posedge clk) begin
        threshold <= threshold_setting;
        age_limit <= age_limit_setting;
        age_shift <= age_shift_setting;
    end

endmodule
