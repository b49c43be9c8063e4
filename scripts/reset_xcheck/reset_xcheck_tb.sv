`timescale 1ps/1ps

module reset_xcheck_tb;

    // clocks: axi_clk is core_clk divided by two, its edge 10 ps behind
    localparam int CORE_HALF = 435;
    localparam int TOD_HALF = 1600;
    localparam int AXI_SKEW = 10;

    // minimum reset lengths in cycles of each reset's own clock
    localparam int CORE_RESET_CYCLES = 16;
    localparam int AXI_RESET_CYCLES = 8;
    localparam int TOD_RESET_CYCLES = 8;

    localparam int WAIT_LIMIT = 64;

    logic core_clk = 1'b0;
    logic axi_clk = 1'b0;
    logic tod_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic axi_rst_n = 1'b0;
    logic tod_rst_n = 1'b0;

    logic feed0_valid = 1'b0;
    logic feed1_valid = 1'b0;
    logic feed2_valid = 1'b0;
    logic feed3_valid = 1'b0;
    wire feed0_ready;
    wire feed1_ready;
    wire feed2_ready;
    wire feed3_ready;
    logic [255:0] feed0_data = 'x;
    logic [255:0] feed1_data = 'x;
    logic [255:0] feed2_data = 'x;
    logic [255:0] feed3_data = 'x;

    wire req_valid;
    logic req_ready = 1'b0;
    wire [511:0] req_data;
    wire [63:0] req_header;

    logic [15:0] s_axi_awaddr = 'x;
    logic s_axi_awvalid = 1'b0;
    wire s_axi_awready;
    logic [31:0] s_axi_wdata = 'x;
    logic [3:0] s_axi_wstrb = 'x;
    logic s_axi_wvalid = 1'b0;
    wire s_axi_wready;
    wire s_axi_bvalid;
    logic s_axi_bready = 1'b0;
    wire [1:0] s_axi_bresp;
    logic [15:0] s_axi_araddr = 'x;
    logic s_axi_arvalid = 1'b0;
    wire s_axi_arready;
    wire s_axi_rvalid;
    logic s_axi_rready = 1'b0;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;

    logic [63:0] tod_time = 64'd1000;
    logic scan_en = 1'b0;
    logic [215:0] scan_in = 'x;
    wire [215:0] scan_out;

    always #CORE_HALF core_clk = ~core_clk;
    always #TOD_HALF tod_clk = ~tod_clk;
    always @(posedge core_clk) axi_clk <= #AXI_SKEW ~axi_clk;
    always @(posedge tod_clk) tod_time <= tod_time + 64'd3200;

    mda_top dut (.*);

    // control outputs of each domain, watched once its reset has acted
    wire [4:0] core_controls = {feed3_ready, feed2_ready, feed1_ready, feed0_ready, req_valid};
    wire [8:0] axi_controls = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                               s_axi_bresp, s_axi_rresp};
    bit core_armed = 1'b0;
    bit axi_armed = 1'b0;
    int unknowns = 0;
    int samples = 0;
    int accepted = 0;
    int published = 0;
    string phase = "power-up";

    always @(negedge core_clk) begin
        if (core_armed) begin
            samples++;
            if ($isunknown(core_controls)) begin
                unknowns++;
                if (unknowns <= 10) begin
                    $display("%0t %s: core control outputs %b (feed3..0 ready, req_valid)", $time, phase,
                             core_controls);
                end
            end
        end
        if (axi_armed) begin
            samples++;
            if ($isunknown(axi_controls)) begin
                unknowns++;
                if (unknowns <= 10) begin
                    $display("%0t %s: axi control outputs %b (aw, w, b, ar, r, bresp, rresp)", $time, phase,
                             axi_controls);
                end
            end
        end
    end

    // traffic counts, for the record only
    always @(posedge core_clk) begin
        accepted <= accepted + (feed0_valid & feed0_ready) + (feed1_valid & feed1_ready)
                    + (feed2_valid & feed2_ready) + (feed3_valid & feed3_ready);
        published <= published + (req_valid & req_ready);
    end

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
        int waited = 0;
        @(negedge core_clk);
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hf;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < WAIT_LIMIT);
        @(negedge core_clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_awaddr = 'x;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
        repeat (4) @(posedge axi_clk);
    endtask

    task automatic axi_read(input logic [15:0] address);
        int waited = 0;
        @(negedge core_clk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (s_axi_arready !== 1'b1 && waited < WAIT_LIMIT);
        @(negedge core_clk);
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 'x;
        repeat (4) @(posedge axi_clk);
    endtask

    task automatic configure();
        for (int slice = 0; slice < 6; slice++) begin
            axi_write(16'(4 * slice), 32'h1000 * (slice + 1));
        end
        axi_write(16'h20, 32'h3f0f);
        axi_read(16'h24);
    endtask

    // a valid update for a random slice, lane and side
    function automatic logic [255:0] update();
        logic [255:0] data = '0;
        data[10:8] = 3'($urandom_range(0, 5));
        data[7:0] = 8'($urandom);
        data[12:11] = 2'($urandom_range(0, 2));
        data[63:32] = $urandom;
        data[127:64] = {$urandom, $urandom};
        data[159:128] = $urandom;
        data[255:192] = {$urandom, $urandom};
        return data;
    endfunction

    // feeds offer updates on random cycles, the channel stalls at random
    bit traffic = 1'b0;
    bit power_up = 1'b1;
    always @(negedge core_clk) begin
        if (traffic) begin
            if (!feed0_valid || feed0_ready === 1'b1) begin
                feed0_valid = $urandom_range(0, 3) != 0;
                feed0_data = feed0_valid ? update() : 'x;
            end
            if (!feed1_valid || feed1_ready === 1'b1) begin
                feed1_valid = $urandom_range(0, 3) != 0;
                feed1_data = feed1_valid ? update() : 'x;
            end
            if (!feed2_valid || feed2_ready === 1'b1) begin
                feed2_valid = $urandom_range(0, 3) != 0;
                feed2_data = feed2_valid ? update() : 'x;
            end
            if (!feed3_valid || feed3_ready === 1'b1) begin
                feed3_valid = $urandom_range(0, 3) != 0;
                feed3_data = feed3_valid ? update() : 'x;
            end
            req_ready = $urandom_range(0, 7) != 0;
        end else begin
            feed0_valid = 1'b0;
            feed1_valid = 1'b0;
            feed2_valid = 1'b0;
            feed3_valid = 1'b0;
            feed0_data = 'x;
            feed1_data = 'x;
            feed2_data = 'x;
            feed3_data = 'x;
            req_ready = !power_up;
        end
    end

    task automatic pulse_core();
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic pulse_axi();
        @(negedge axi_clk);
        axi_rst_n = 1'b0;
        repeat (AXI_RESET_CYCLES) @(negedge axi_clk);
        axi_rst_n = 1'b1;
    endtask

    task automatic pulse_tod();
        @(negedge tod_clk);
        tod_rst_n = 1'b0;
        repeat (TOD_RESET_CYCLES) @(negedge tod_clk);
        tod_rst_n = 1'b1;
    endtask

    initial begin
        void'($urandom(20261225));

        // power-up: every reset from time zero for its minimum length, from an unknown state,
        // with no ready input high that would clear a valid output without a reset
        fork
            begin
                repeat (CORE_RESET_CYCLES) @(negedge core_clk);
                core_rst_n = 1'b1;
                core_armed = 1'b1;
            end
            begin
                repeat (AXI_RESET_CYCLES) @(negedge axi_clk);
                axi_rst_n = 1'b1;
                axi_armed = 1'b1;
            end
            begin
                repeat (TOD_RESET_CYCLES) @(negedge tod_clk);
                tod_rst_n = 1'b1;
            end
        join
        repeat (40) @(negedge core_clk);
        power_up = 1'b0;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;

        phase = "configuration";
        configure();
        phase = "traffic";
        traffic = 1'b1;
        repeat (200) @(negedge core_clk);

        // each reset alone in mid-traffic, then all together
        phase = "core reset";
        pulse_core();
        repeat (100) @(negedge core_clk);

        phase = "axi reset";
        fork
            pulse_axi();
            axi_write(16'h04, 32'h5000);
        join
        repeat (40) @(negedge core_clk);
        configure();
        repeat (100) @(negedge core_clk);

        phase = "time-of-day reset";
        pulse_tod();
        repeat (100) @(negedge core_clk);

        phase = "all resets";
        fork
            pulse_core();
            pulse_axi();
            pulse_tod();
        join
        repeat (40) @(negedge core_clk);
        configure();
        repeat (100) @(negedge core_clk);
        traffic = 1'b0;
        repeat (100) @(negedge core_clk);

        if (unknowns == 0 && samples > 0) begin
            $display("reset x check: %0d samples, no unknown control output, %0d updates in, %0d lines out PASS",
                     samples, accepted, published);
        end else begin
            $display("reset x check: %0d of %0d samples with an unknown control output FAIL", unknowns, samples);
            $error("control output unknown after reset");
        end
        $finish;
    end

endmodule
