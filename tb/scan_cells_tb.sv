// Behaviour of the kit's scan flop, lockup latch and clock gate models
`timescale 1ns/1ps
module scan_cells_tb;

    reg clk = 1'b0;
    reg d = 1'b0;
    reg se = 1'b0;
    reg si = 1'b0;
    reg ena = 1'b0;
    reg gate_se = 1'b0;
    int faults = 0;
    int checks = 0;

    wire [3:1] qn;
    wire latch_q;
    wire gclk;

    SDFHx1_ASAP7_75t_L u_flop1 (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[1]));
    SDFHx2_ASAP7_75t_L u_flop2 (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[2]));
    SDFHx3_ASAP7_75t_L u_flop3 (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[3]));
    DLLx1_ASAP7_75t_L u_latch (.CLK(clk), .D(d), .Q(latch_q));
    ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(ena), .SE(gate_se), .GCLK(gclk));

    // A shift from a flop on the root clock into flops behind 24 inverters and
    // a clock gate, once through a lockup latch as where a chain changes
    // clock. Zero-delay clock trees must not let the capture see the new value.
    wire [24:0] tree;
    wire tree_gclk;
    wire launch_qn;
    wire lockup_q;
    wire capture_qn;
    wire direct_qn;
    reg shift_in = 1'b0;
    assign tree[0] = clk;
    genvar stage;
    for (stage = 0; stage < 24; stage = stage + 1) begin : g_tree
        INVx1_ASAP7_75t_SL u_inv (.A(tree[stage]), .Y(tree[stage + 1]));
    end
    ICGx1_ASAP7_75t_R u_tree_gate (.CLK(tree[24]), .ENA(1'b0), .SE(1'b1), .GCLK(tree_gclk));
    SDFHx1_ASAP7_75t_L u_launch (.CLK(clk), .D(1'b0), .SE(1'b1), .SI(shift_in), .QN(launch_qn));
    DLLx1_ASAP7_75t_L u_lockup (.CLK(clk), .D(launch_qn), .Q(lockup_q));
    SDFHx1_ASAP7_75t_L u_capture (.CLK(tree_gclk), .D(1'b1), .SE(1'b1), .SI(lockup_q), .QN(capture_qn));
    SDFHx1_ASAP7_75t_L u_direct (.CLK(tree_gclk), .D(1'b1), .SE(1'b1), .SI(launch_qn), .QN(direct_qn));

    task automatic expect_value(string what, logic actual, logic expected);
        checks++;
        if (actual !== expected) begin
            $display("t=%0t: %s is %b, expected %b", $time, what, actual, expected);
            faults++;
        end
    endtask

    task automatic rise();
        #1 clk = 1'b1;
        #1;
    endtask

    task automatic fall();
        #1 clk = 1'b0;
        #1;
    endtask

    initial begin
        // scan flops: SE picks SI or D, QN inverts, the falling edge holds
        for (int pass = 0; pass < 8; pass++) begin
            d = pass[0];
            si = pass[1];
            se = pass[2];
            rise();
            for (int drive = 1; drive <= 3; drive++)
                expect_value($sformatf("SDFHx%0d QN", drive), qn[drive], ~(se ? si : d));
            d = ~d;
            si = ~si;
            fall();
            for (int drive = 1; drive <= 3; drive++)
                expect_value($sformatf("SDFHx%0d QN after fall", drive), qn[drive], ~(se ? ~si : ~d));
        end

        // lockup latch: open while CLK is low, closed while high
        d = 1'b1;
        #1;
        expect_value("DLLx1 Q open", latch_q, 1'b1);
        d = 1'b0;
        #1;
        expect_value("DLLx1 Q open", latch_q, 1'b0);
        rise();
        d = 1'b1;
        #1;
        expect_value("DLLx1 Q closed", latch_q, 1'b0);
        fall();
        expect_value("DLLx1 Q reopened", latch_q, 1'b1);

        // clock gate: enable latched while CLK is low, SE forces the clock on
        ena = 1'b0;
        gate_se = 1'b0;
        #1;
        rise();
        expect_value("ICGx1 GCLK off", gclk, 1'b0);
        ena = 1'b1;
        #1;
        expect_value("ICGx1 GCLK while CLK high", gclk, 1'b0);
        fall();
        rise();
        expect_value("ICGx1 GCLK on", gclk, 1'b1);
        ena = 1'b0;
        #1;
        expect_value("ICGx1 GCLK holds while CLK high", gclk, 1'b1);
        fall();
        expect_value("ICGx1 GCLK low", gclk, 1'b0);
        rise();
        expect_value("ICGx1 GCLK off again", gclk, 1'b0);
        fall();
        gate_se = 1'b1;
        #1;
        rise();
        expect_value("ICGx1 GCLK by SE", gclk, 1'b1);
        fall();
        gate_se = 1'b0;

        // shift across the lockup latch into the deep clock tree
        for (int step = 0; step < 12; step++) begin
            logic previous;
            previous = launch_qn;
            shift_in = step[0] ^ step[2];
            rise();
            if (step > 1) begin
                expect_value("capture through the lockup latch", capture_qn, ~previous);
                expect_value("capture straight behind the clock tree", direct_qn, ~previous);
            end
            fall();
        end

        if (faults == 0)
            $display("PASS scan cells: %0d checks", checks);
        else
            $error("FAIL scan cells: %0d of %0d checks", faults, checks);
        $finish;
    end

endmodule
