module mda_regfile (
    input           axi_clk,
    input           reset,
    input           reset_sync,
    input           scan_en,
    input  [15:0]   s_axi_awaddr,
    input           s_axi_awvalid,
    output          s_axi_awready,
    input  [31:0]   s_axi_wdata,
    input  [3:0]    s_axi_wstrb,
    input           s_axi_wvalid,
    output          s_axi_wready,
    output          s_axi_bvalid,
    input           s_axi_bready,
    output [1:0]    s_axi_bresp,
    input  [15:0]   s_axi_araddr,
    input           s_axi_arvalid,
    output          s_axi_arready,
    output          s_axi_rvalid,
    input           s_axi_rready,
    output [31:0]   s_axi_rdata,
    output [1:0]    s_axi_rresp,
    input  [5:0]    drained,
    input           time_valid,
    input  [31:0]   drop_invalid_count,
    input  [31:0]   drop_disabled_count,
    input  [31:0]   drop_line_count,
    input  [31:0]   link_sequence,
    output [191:0]  base,
    output [3:0]    feed_enable,
    output [5:0]    slice_enable
);

    // write channel, address and data taken together
    reg  write_ready;
    reg  write_response;

    wire write_fire = s_axi_awvalid & write_ready;

    always @(posedge axi_clk) begin
        if (reset) begin
            write_response <= 1'b0;
        end else begin
            write_response <= write_fire | (write_response & ~s_axi_bready);
        end
    end

    // the ready flops fall on the edge after the synchronized reset rises, one edge before the logic resets
    always @(posedge axi_clk) begin
        write_ready <= ~reset_sync & s_axi_awvalid & s_axi_wvalid & ~write_ready & ~write_response;
    end

    // byte lanes of a word are selected by wstrb alone
    wire [1:0]  unused_write_byte = s_axi_awaddr[1:0];
    wire [1:0]  unused_read_byte = s_axi_araddr[1:0];

    wire        write_word_ok = s_axi_awaddr[15:6] == 10'd0;
    wire [3:0]  write_word = s_axi_awaddr[5:2];
    wire [31:0] byte_mask = {{8{s_axi_wstrb[3]}}, {8{s_axi_wstrb[2]}}, {8{s_axi_wstrb[1]}}, {8{s_axi_wstrb[0]}}};

    // base registers
    genvar s;

    generate
        for (s = 0; s < 6; s = s + 1) begin : slice
            localparam [3:0] WORD_ID = s;
            reg  [31:0] base_q;
            wire base_write = write_fire & write_word_ok & (write_word == WORD_ID);
            wire base_clk;

            mda_clock_gate u_gate_base (
                .clk     (axi_clk),
                .enable  (reset | base_write),
                .scan_en (scan_en),
                .gclk    (base_clk)
            );

            always @(posedge base_clk) begin
                if (reset) begin
                    base_q <= 32'd0;
                end else begin
                    base_q <= (base_q & ~byte_mask) | (s_axi_wdata & byte_mask);
                end
            end

            assign base[32*s +: 32] = base_q;
        end
    endgenerate

    // enables
    reg  [3:0] feed_enable_q;
    reg  [5:0] slice_enable_q;
    wire enable_write = write_fire & write_word_ok & (write_word == 4'd8);

    always @(posedge axi_clk) begin
        if (reset) begin
            feed_enable_q <= 4'd0;
            slice_enable_q <= 6'd0;
        end else if (enable_write) begin
            if (s_axi_wstrb[0]) begin
                feed_enable_q <= s_axi_wdata[3:0];
            end
            if (s_axi_wstrb[1]) begin
                slice_enable_q <= s_axi_wdata[13:8];
            end
        end
    end

    assign feed_enable = feed_enable_q;
    assign slice_enable = slice_enable_q;

    // read channel
    reg         read_ready;
    reg         read_response;
    reg  [31:0] read_data;
    reg  [31:0] read_value;

    wire read_fire = s_axi_arvalid & read_ready;

    always @(posedge axi_clk) begin
        if (reset) begin
            read_response <= 1'b0;
        end else begin
            read_response <= read_fire | (read_response & ~s_axi_rready);
        end
    end

    always @(posedge axi_clk) begin
        read_ready <= ~reset_sync & s_axi_arvalid & ~read_ready & ~read_response;
    end

    // counters and status are registered here from their core_clk flops, over the timed synchronous path
    reg  [5:0]  drained_q;
    reg         time_valid_q;
    reg  [31:0] drop_invalid_q;
    reg  [31:0] drop_disabled_q;
    reg  [31:0] drop_line_q;
    reg  [31:0] link_sequence_q;

    always @(posedge axi_clk) begin
        drained_q <= drained;
        time_valid_q <= time_valid;
        drop_invalid_q <= drop_invalid_count;
        drop_disabled_q <= drop_disabled_count;
        drop_line_q <= drop_line_count;
        link_sequence_q <= link_sequence;
    end

    always @(*) begin
        if (s_axi_araddr[15:6] != 10'd0) begin
            read_value = 32'd0;
        end else begin
            case (s_axi_araddr[5:2])
                4'd0: read_value = base[31:0];
                4'd1: read_value = base[63:32];
                4'd2: read_value = base[95:64];
                4'd3: read_value = base[127:96];
                4'd4: read_value = base[159:128];
                4'd5: read_value = base[191:160];
                4'd8: read_value = {18'd0, slice_enable_q, 4'd0, feed_enable_q};
                4'd9: read_value = {23'd0, time_valid_q, 2'd0, drained_q & ~slice_enable_q};
                4'd12: read_value = drop_invalid_q;
                4'd13: read_value = drop_disabled_q;
                4'd14: read_value = drop_line_q;
                4'd15: read_value = link_sequence_q;
                default: read_value = 32'd0;
            endcase
        end
    end

    wire read_clk;

    mda_clock_gate u_gate_read (
        .clk     (axi_clk),
        .enable  (read_fire),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= read_value;
    end

    assign s_axi_awready = write_ready;
    assign s_axi_wready = write_ready;
    assign s_axi_bvalid = write_response;
    assign s_axi_bresp = 2'b00;
    assign s_axi_arready = read_ready;
    assign s_axi_rvalid = read_response;
    assign s_axi_rdata = read_data;
    assign s_axi_rresp = 2'b00;

endmodule
