// Register station for one bus segment
module ackagg_station #(
    parameter W = 8
) (
    input              clk,
    input              rst,
    input              scan_en,
    input              in_valid,
    input  [W-1:0]     in_data,
    output reg         out_valid,
    output reg [W-1:0] out_data
);

    wire data_clk;

    // valid bit
    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;
    end

    // data, loaded only with a valid beat
    ackagg_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        out_data <= in_data;
    end

endmodule
