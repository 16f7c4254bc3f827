// Reset pin registers and pipelined reset fan-out for both clock domains
//
// rst_n must be held low for at least 16 clk cycles, which covers the 15 stages that can
// hold work (west 3, both stations 2, bank pipeline with its macro write about 8, east 2).
// axi_rst_n must be held low for at least 2 axi_clk cycles, the depth of its tree, because
// the AXI slave qualifies its handshakes with the pin until the registered reset arrives.
module ackagg_reset_tree #(
    parameter NUM_BANKS = 8
) (
    input                      clk,
    input                      rst_n,
    input                      axi_clk,
    input                      axi_rst_n,
    output reg                 rst_west,
    output reg                 rst_east,
    output reg [NUM_BANKS-1:0] rst_bank,
    output reg                 rst_core,
    output reg                 rst_count,
    output reg                 axi_rst_bus,
    output reg                 axi_rst_regs
);

    reg core_pin;
    reg west_branch;
    reg bank_branch;
    reg east_branch;
    reg control_branch;
    reg axi_pin;

    // clk domain: pin, branch, leaf
    // All leaves of one domain are at the same depth, so every unit enters and leaves
    // reset in the same cycle.
    always @(posedge clk) begin
        core_pin <= ~rst_n;
    end

    always @(posedge clk) begin
        west_branch <= core_pin;
        bank_branch <= core_pin;
        east_branch <= core_pin;
        control_branch <= core_pin;
    end

    always @(posedge clk) begin
        rst_west <= west_branch;
        rst_bank <= {NUM_BANKS{bank_branch}};
        rst_east <= east_branch;
        rst_core <= control_branch;
        rst_count <= control_branch;
    end

    // axi_clk domain: pin, leaf
    always @(posedge axi_clk) begin
        axi_pin <= ~axi_rst_n;
    end

    always @(posedge axi_clk) begin
        axi_rst_bus <= axi_pin;
        axi_rst_regs <= axi_pin;
    end

endmodule
