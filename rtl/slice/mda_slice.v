`include "mda_defs.vh"

module mda_slice (
    input                       core_clk,
    input                       core_rst_n,
    input                       cfg_enable,
    output                      cfg_idle,
    input                       upd0_valid,
    output                      upd0_ready,
    input  [`MDA_UPD_W-1:0]     upd0_data,
    input                       upd1_valid,
    output                      upd1_ready,
    input  [`MDA_UPD_W-1:0]     upd1_data,
    output                      pub0_valid,
    input                       pub0_ready,
    output [511:0]              pub0_line,
    output [7:0]                pub0_index,
    output                      pub1_valid,
    input                       pub1_ready,
    output [511:0]              pub1_line,
    output [7:0]                pub1_index,
    input                       scan_en,
    input  [`MDA_SLICE_CHAINS-1:0] scan_in,
    output [`MDA_SLICE_CHAINS-1:0] scan_out
);

    // chains are stitched after synthesis
    assign scan_out = {`MDA_SLICE_CHAINS{1'b0}};

    reg enable;
    reg idle;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            enable <= 1'b0;
        end else begin
            enable <= cfg_enable;
        end
    end

    // input buffers
    wire                    head0_valid;
    wire [`MDA_UPD_W-1:0]   head0_data;
    wire                    head0_pop;
    wire                    head1_valid;
    wire [`MDA_UPD_W-1:0]   head1_data;
    wire                    head1_pop;

    mda_lane_input u_input0 (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .upd_valid  (upd0_valid),
        .upd_ready  (upd0_ready),
        .upd_data   (upd0_data),
        .head_valid (head0_valid),
        .head_data  (head0_data),
        .head_pop   (head0_pop)
    );

    mda_lane_input u_input1 (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .upd_valid  (upd1_valid),
        .upd_ready  (upd1_ready),
        .upd_data   (upd1_data),
        .head_valid (head1_valid),
        .head_data  (head1_data),
        .head_pop   (head1_pop)
    );

    wire lanes_busy;

    generate
        if (`MDA_LANES == 2) begin : g_two_lanes
            wire [1:0] lane_busy;

            mda_slice_lane #(
                .INDEX_BITS (7)
            ) u_lane0 (
                .core_clk   (core_clk),
                .core_rst_n (core_rst_n),
                .scan_en    (scan_en),
                .enable     (enable),
                .head_valid (head0_valid),
                .head_data  (head0_data),
                .head_pop   (head0_pop),
                .pub_valid  (pub0_valid),
                .pub_ready  (pub0_ready),
                .pub_line   (pub0_line),
                .pub_index  (pub0_index),
                .busy       (lane_busy[0])
            );

            mda_slice_lane #(
                .INDEX_BITS (7)
            ) u_lane1 (
                .core_clk   (core_clk),
                .core_rst_n (core_rst_n),
                .scan_en    (scan_en),
                .enable     (enable),
                .head_valid (head1_valid),
                .head_data  (head1_data),
                .head_pop   (head1_pop),
                .pub_valid  (pub1_valid),
                .pub_ready  (pub1_ready),
                .pub_line   (pub1_line),
                .pub_index  (pub1_index),
                .busy       (lane_busy[1])
            );

            assign lanes_busy = |lane_busy;
        end else begin : g_one_lane
            // round-robin between the two input buffers
            reg  prefer1;
            wire grant1 = head1_valid & (~head0_valid | prefer1);
            wire merged_valid = head0_valid | head1_valid;
            wire [`MDA_UPD_W-1:0] merged_data = grant1 ? head1_data : head0_data;
            wire merged_pop;

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    prefer1 <= 1'b0;
                end else if (merged_pop) begin
                    prefer1 <= ~grant1;
                end
            end

            assign head0_pop = merged_pop & ~grant1;
            assign head1_pop = merged_pop & grant1;

            mda_slice_lane #(
                .INDEX_BITS (8)
            ) u_lane0 (
                .core_clk   (core_clk),
                .core_rst_n (core_rst_n),
                .scan_en    (scan_en),
                .enable     (enable),
                .head_valid (merged_valid),
                .head_data  (merged_data),
                .head_pop   (merged_pop),
                .pub_valid  (pub0_valid),
                .pub_ready  (pub0_ready),
                .pub_line   (pub0_line),
                .pub_index  (pub0_index),
                .busy       (lanes_busy)
            );

            assign pub1_valid = 1'b0;
            assign pub1_line = 512'd0;
            assign pub1_index = 8'd0;
        end
    endgenerate

    // idle only when nothing is held and nothing arrives on this edge
    wire accepting = (upd0_valid & upd0_ready) | (upd1_valid & upd1_ready);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            idle <= 1'b1;
        end else begin
            idle <= ~head0_valid & ~head1_valid & ~lanes_busy & ~accepting;
        end
    end

    assign cfg_idle = idle;

endmodule
