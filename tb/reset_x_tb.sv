// Control outputs in four states after the minimum resets
`timescale 1ns/1ps
module reset_x_tb;

    localparam real HIGH_NS = 0.470;
    localparam real LOW_NS = 0.471;
    localparam int IDLE_CYCLES = 400;
    localparam int READY_LIMIT = 400;
    localparam int IN_READY_LIMIT = 40;
    localparam int REG_CTRL = 12'h000;
    localparam int REG_STATUS = 12'h004;

    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    logic rst_n = 1'b0;
    logic axi_rst_n = 1'b0;

    logic [15:0] in_valid = 16'b0;
    logic [671:0] in_record;
    logic [15:0] out_ready = 16'hffff;
    logic pt_in_valid = 1'b0;
    logic [575:0] pt_in_flit;
    logic s_axi_awvalid = 1'b0;
    logic [11:0] s_axi_awaddr = 12'h5a4;
    logic s_axi_wvalid = 1'b0;
    logic [31:0] s_axi_wdata = 32'h3c3c_a5a5;
    logic s_axi_bready = 1'b0;
    logic s_axi_arvalid = 1'b0;
    logic [11:0] s_axi_araddr = 12'ha58;
    logic s_axi_rready = 1'b0;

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
    wire [7:0] scan_out;

    int rst_cycles = 16;
    int axi_rst_cycles = 2;
    int cycle = 0;
    int faults = 0;
    int write_cycle = -1;
    int in_ready_cycle = -1;
    bit checking = 1'b0;
    string phase = "reset";

    // clocks: axi_clk rises with every other clk rising edge
    initial begin
        forever begin
            #(LOW_NS);
            clk = 1'b1;
            axi_clk = ~axi_clk;
            cycle = cycle + 1;
            #(HIGH_NS);
            clk = 1'b0;
        end
    end

    // data inputs at a fixed pattern
    initial begin
        for (int i = 0; i < 672; i++)
            in_record[i] = ((i * 7) % 5) < 2;
        for (int i = 0; i < 576; i++)
            pt_in_flit[i] = ((i * 11) % 3) == 0;
    end

    ackagg dut (
        .clk(clk),
        .rst_n(rst_n),
        .axi_clk(axi_clk),
        .axi_rst_n(axi_rst_n),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_record(in_record),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_ack(out_ack),
        .pt_in_valid(pt_in_valid),
        .pt_in_flit(pt_in_flit),
        .pt_out_valid(pt_out_valid),
        .pt_out_flit(pt_out_flit),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_awprot(3'b010),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(4'hf),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_arprot(3'b010),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .scan_en(1'b0),
        .scan_in(8'b0),
        .scan_out(scan_out)
    );

    // control outputs, sampled at every falling edge of clk
    localparam int CONTROLS = 9;
    string control_name [CONTROLS] = '{"in_ready", "out_valid", "pt_out_valid", "s_axi_awready",
                                       "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
                                       "s_axi_bresp/rresp while valid"};
    int control_faults [CONTROLS];
    int first_known [CONTROLS];
    int data_unknown_max [string];

    function automatic bit [CONTROLS-1:0] unknown_controls();
        bit [CONTROLS-1:0] unknown;
        unknown[0] = $isunknown(in_ready);
        unknown[1] = $isunknown(out_valid);
        unknown[2] = $isunknown(pt_out_valid);
        unknown[3] = $isunknown(s_axi_awready);
        unknown[4] = $isunknown(s_axi_wready);
        unknown[5] = $isunknown(s_axi_bvalid);
        unknown[6] = $isunknown(s_axi_arready);
        unknown[7] = $isunknown(s_axi_rvalid);
        unknown[8] = (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
                     || (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp));
        return unknown;
    endfunction

    function automatic int unknown_bits(logic [1023:0] value, int width);
        int count = 0;
        for (int i = 0; i < width; i++)
            if ($isunknown(value[i]))
                count++;
        return count;
    endfunction

    task automatic note_data(string name, int count);
        if (!data_unknown_max.exists(name) || count > data_unknown_max[name])
            data_unknown_max[name] = count;
    endtask

    initial begin
        for (int i = 0; i < CONTROLS; i++) begin
            control_faults[i] = 0;
            first_known[i] = -1;
        end
    end

    always @(negedge clk) begin
        bit [CONTROLS-1:0] unknown;
        unknown = unknown_controls();
        for (int i = 0; i < CONTROLS; i++) begin
            if (!unknown[i] && first_known[i] < 0)
                first_known[i] = cycle;
            if (unknown[i])
                first_known[i] = -1;
            if (checking && unknown[i]) begin
                if (control_faults[i] < 3)
                    $display("cycle %0d (%s): %s unknown", cycle, phase, control_name[i]);
                control_faults[i]++;
                faults++;
            end
        end
        if (write_cycle >= 0 && in_ready_cycle < 0 && in_ready === 16'hffff)
            in_ready_cycle = cycle;
        if (checking) begin
            note_data("out_ack", unknown_bits(1024'(out_ack), 544));
            note_data("pt_out_flit", unknown_bits(1024'(pt_out_flit), 576));
            if (s_axi_rvalid === 1'b1)
                note_data("s_axi_rdata while rvalid", unknown_bits(1024'(s_axi_rdata), 32));
            note_data("s_axi_bresp", unknown_bits(1024'(s_axi_bresp), 2));
            note_data("s_axi_rresp", unknown_bits(1024'(s_axi_rresp), 2));
            note_data("scan_out", unknown_bits(1024'(scan_out), 8));
        end
    end

    function automatic void fail(string message);
        $display("cycle %0d (%s): %s", cycle, phase, message);
        faults++;
    endfunction

    // AXI4-Lite master, inputs change at a falling edge of clk ahead of an axi_clk rising edge
    task automatic axi_tick();
        do
            @(negedge clk);
        while (axi_clk !== 1'b0);
    endtask

    task automatic axi_write(logic [11:0] address, logic [31:0] data);
        bit address_done = 1'b0;
        bit data_done = 1'b0;
        int wait_cycles = 0;
        axi_tick();
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        while (!(address_done && data_done) || s_axi_bvalid !== 1'b1) begin
            if (s_axi_awvalid && s_axi_awready === 1'b1)
                address_done = 1'b1;
            if (s_axi_wvalid && s_axi_wready === 1'b1)
                data_done = 1'b1;
            if (address_done && data_done && write_cycle < 0)
                write_cycle = cycle + 1;
            axi_tick();
            if (address_done)
                s_axi_awvalid = 1'b0;
            if (data_done)
                s_axi_wvalid = 1'b0;
            if (++wait_cycles > 64) begin
                fail($sformatf("write of %h not answered", address));
                break;
            end
        end
        axi_tick();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(logic [11:0] address, output logic [31:0] data);
        int wait_cycles = 0;
        axi_tick();
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        data = 'x;
        while (s_axi_rvalid !== 1'b1) begin
            if (s_axi_arvalid && s_axi_arready === 1'b1) begin
                axi_tick();
                s_axi_arvalid = 1'b0;
            end else begin
                axi_tick();
            end
            if (++wait_cycles > 64) begin
                fail($sformatf("read of %h not answered", address));
                break;
            end
        end
        data = s_axi_rdata;
        axi_tick();
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
    endtask

    task automatic idle(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    initial begin
        logic [31:0] status;
        int waited;
        int release_cycle;
        void'($value$plusargs("rst_cycles=%d", rst_cycles));
        void'($value$plusargs("axi_rst_cycles=%d", axi_rst_cycles));

        // both resets from time zero, each at its own length
        fork
            begin
                repeat (rst_cycles) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (axi_rst_cycles) @(posedge axi_clk);
                axi_tick();
                axi_rst_n = 1'b1;
            end
        join
        release_cycle = cycle;

        // From the first cycle after rst_n every control output must be known.
        @(posedge clk);
        @(negedge clk);
        checking = 1'b1;
        $display("resets released after %0d clk and %0d axi_clk cycles, checks from cycle %0d",
                 rst_cycles, axi_rst_cycles, cycle);

        phase = "idle";
        idle(IDLE_CYCLES);
        if (in_ready !== 16'b0 || out_valid !== 16'b0)
            fail($sformatf("in_ready %h and out_valid %h before enable", in_ready, out_valid));

        phase = "status";
        waited = 0;
        do begin
            axi_read(REG_STATUS, status);
            waited++;
        end while (status[0] !== 1'b1 && waited < READY_LIMIT / 8);
        if (status[0] !== 1'b1)
            fail($sformatf("STATUS reads %h, READY not set", status));

        phase = "enable";
        axi_write(REG_CTRL, 32'h1);
        waited = 0;
        while (in_ready_cycle < 0 && waited < IN_READY_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        if (in_ready_cycle < 0)
            fail($sformatf("in_ready is %h %0d cycles after the CTRL write", in_ready, cycle - write_cycle));
        else
            $display("in_ready rose on every link at cycle %0d, %0d clk cycles after the CTRL write was taken",
                     in_ready_cycle, in_ready_cycle - write_cycle);

        phase = "enabled";
        idle(IDLE_CYCLES);
        axi_read(REG_CTRL, status);
        if (status[0] !== 1'b1)
            fail($sformatf("CTRL reads %h after enable", status));
        checking = 1'b0;

        for (int i = 0; i < CONTROLS; i++)
            if (first_known[i] < 0)
                $display("%s: %0d unknown samples, unknown at the end", control_name[i], control_faults[i]);
            else
                $display("%s: %0d unknown samples, known from cycle %0d", control_name[i], control_faults[i],
                         first_known[i]);
        foreach (data_unknown_max[name])
            $display("%s: at most %0d unknown bits (not judged)", name, data_unknown_max[name]);
        if (faults == 0)
            $display("PASS reset x: control outputs known from cycle %0d to %0d", release_cycle + 1, cycle);
        else
            $error("FAIL reset x: %0d faults", faults);
        $finish;
    end

endmodule
