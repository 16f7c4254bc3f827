// Scan shift of the netlist through all eight chains
`timescale 1ns/1ps
module scan_shift_tb;

`include "scan_chains.svh"

    localparam int CHAINS = 8;
    localparam int CYCLES = 2 * LONGEST_CHAIN + 512;
    localparam real HALF_PERIOD = 5.0;

    reg clk = 1'b0;
    reg axi_clk = 1'b0;
    reg [7:0] scan_in = 8'b0;
    wire [7:0] scan_out;

    wire [15:0] in_ready;
    wire [15:0] out_valid;
    wire [543:0] out_ack;
    wire pt_out_valid;
    wire [575:0] pt_out_flit;
    wire s_axi_awready;
    wire s_axi_wready;
    wire s_axi_bvalid;
    wire [1:0] s_axi_bresp;
    wire s_axi_arready;
    wire s_axi_rvalid;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;

    // Both clocks run at 100 MHz in phase, as in the shift mode.
    always #(HALF_PERIOD) begin
        clk = ~clk;
        axi_clk = ~axi_clk;
    end

    // functional inputs held by the tester
    ackagg dut (
        .clk(clk),
        .rst_n(1'b1),
        .axi_clk(axi_clk),
        .axi_rst_n(1'b1),
        .in_valid(16'b0),
        .in_ready(in_ready),
        .in_record(672'b0),
        .out_valid(out_valid),
        .out_ready(16'hffff),
        .out_ack(out_ack),
        .pt_in_valid(1'b0),
        .pt_in_flit(576'b0),
        .pt_out_valid(pt_out_valid),
        .pt_out_flit(pt_out_flit),
        .s_axi_awvalid(1'b0),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(12'b0),
        .s_axi_awprot(3'b0),
        .s_axi_wvalid(1'b0),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(32'b0),
        .s_axi_wstrb(4'b0),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(1'b0),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(1'b0),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(12'b0),
        .s_axi_arprot(3'b0),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(1'b0),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // pattern, one LFSR per chain
    bit [CHAINS-1:0] pattern [CYCLES];
    bit [31:0] lfsr [CHAINS];

    int compared [CHAINS];
    int mismatches [CHAINS];
    int unknown [CHAINS];
    int reported;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
        end
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0040_0007 : 32'h0);
                pattern[cycle][chain] = lfsr[chain][0];
            end
        end
    end

    // Each cycle the input changes at the falling edge and the output is read
    // 1 ns before the rising edge, so the bit read in cycle c left scan_in in
    // cycle c - length.
    initial begin
        reported = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            compared[chain] = 0;
            mismatches[chain] = 0;
            unknown[chain] = 0;
        end

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            scan_in = pattern[cycle];
            #(HALF_PERIOD - 1.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int length;
                logic expected;
                length = CHAIN_LENGTH[chain];
                if (cycle >= length) begin
                    expected = pattern[cycle - length][chain] ^ CHAIN_INVERTS[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if ($isunknown(scan_out[chain]))
                            unknown[chain]++;
                        else
                            mismatches[chain]++;
                        if (reported < 10) begin
                            $display("cycle %0d chain %0d: scan_out %b, expected %b", cycle, chain, scan_out[chain], expected);
                            reported++;
                        end
                    end
                end
            end
            #(HALF_PERIOD + 1.0);
        end

        begin
            int faults;
            faults = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                $display("chain %0d: length %0d, %s, %0d bits compared, %0d wrong, %0d unknown",
                         chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "non-inverting",
                         compared[chain], mismatches[chain], unknown[chain]);
                faults += mismatches[chain] + unknown[chain];
                if (compared[chain] <= CHAIN_LENGTH[chain])
                    faults++;
            end
            if (faults == 0)
                $display("PASS scan shift: %0d cycles on %0d chains", CYCLES, CHAINS);
            else
                $error("FAIL scan shift: %0d faults", faults);
        end
        $finish;
    end

endmodule
