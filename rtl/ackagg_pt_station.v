// Pass-through flit station
//
// One register stage of the 577-bit flit bus. The valid bit loads every
// cycle from the free-running clock, so a lone flit is followed by a low
// valid and never repeats. The flit is gated by the incoming valid. There is
// no reset because the bus belongs to the neighbours' pipeline and must keep
// flowing through rst_n.
module ackagg_pt_station (
    input              clk,
    input              scan_en,
    input              in_valid,
    input      [575:0] in_flit,
    output reg         out_valid,
    output     [575:0] out_flit
);

    // The flit is split over eight gates of 72 bits so that each gate can
    // sit with its own slice of the bus along the southern band.
    localparam GROUPS = 8;
    localparam GROUP_W = 576 / GROUPS;

    wire [GROUPS-1:0] flit_clk;

    // valid bit
    always @(posedge clk) begin
        out_valid <= in_valid;
    end

    // flit slices
    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            reg [GROUP_W-1:0] flit;

            ackagg_clock_gate u_flit_gate (
                .clk         (clk),
                .enable      (in_valid),
                .test_enable (scan_en),
                .gated_clk   (flit_clk[g])
            );

            always @(posedge flit_clk[g]) begin
                flit <= in_flit[g*GROUP_W +: GROUP_W];
            end

            assign out_flit[g*GROUP_W +: GROUP_W] = flit;
        end
    endgenerate

endmodule
