`include "mda_defs.vh"

module mda_top (
    input                       core_clk,
    input                       axi_clk,
    input                       tod_clk,
    input                       core_rst_n,
    input                       axi_rst_n,
    input                       tod_rst_n,
    input                       feed0_valid,
    output                      feed0_ready,
    input  [255:0]              feed0_data,
    input                       feed1_valid,
    output                      feed1_ready,
    input  [255:0]              feed1_data,
    input                       feed2_valid,
    output                      feed2_ready,
    input  [255:0]              feed2_data,
    input                       feed3_valid,
    output                      feed3_ready,
    input  [255:0]              feed3_data,
    output                      req_valid,
    input                       req_ready,
    output [511:0]              req_data,
    output [63:0]               req_header,
    input  [15:0]               s_axi_awaddr,
    input                       s_axi_awvalid,
    output                      s_axi_awready,
    input  [31:0]               s_axi_wdata,
    input  [3:0]                s_axi_wstrb,
    input                       s_axi_wvalid,
    output                      s_axi_wready,
    output                      s_axi_bvalid,
    input                       s_axi_bready,
    output [1:0]                s_axi_bresp,
    input  [15:0]               s_axi_araddr,
    input                       s_axi_arvalid,
    output                      s_axi_arready,
    output                      s_axi_rvalid,
    input                       s_axi_rready,
    output [31:0]               s_axi_rdata,
    output [1:0]                s_axi_rresp,
    input  [63:0]               tod_time,
    input                       scan_en,
    input  [`MDA_SCAN_W-1:0]    scan_in,
    output [`MDA_SCAN_W-1:0]    scan_out
);

    localparam W = `MDA_UPD_W;
    localparam RW = W + 7;
    localparam SLICE_SCAN_W = 6 * `MDA_SLICE_CHAINS;

    genvar f;
    genvar r;

    // resets
    wire core_reset_n_sync;
    wire tod_reset_n_core;
    wire axi_reset_n_sync;
    wire tod_reset_n_sync;
    wire core_reset_n_tod;

    mda_sync u_core_reset_sync (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (core_reset_n_sync)
    );

    mda_sync u_tod_reset_core_sync (
        .clk (core_clk),
        .d   (tod_rst_n),
        .q   (tod_reset_n_core)
    );

    mda_sync u_axi_reset_sync (
        .clk (axi_clk),
        .d   (axi_rst_n),
        .q   (axi_reset_n_sync)
    );

    mda_sync u_tod_reset_sync (
        .clk (tod_clk),
        .d   (tod_rst_n),
        .q   (tod_reset_n_sync)
    );

    mda_sync u_core_reset_tod_sync (
        .clk (tod_clk),
        .d   (core_rst_n),
        .q   (core_reset_n_tod)
    );

    // the logic resets one edge after the synchronizer, so that the ready outputs are already low;
    // the rows and the link arbiter keep their own copies and the slices one more
    wire core_reset_request = ~core_reset_n_sync;
    reg  core_reset;
    reg  axi_reset;

    always @(posedge core_clk) begin
        core_reset <= core_reset_request;
    end

    always @(posedge axi_clk) begin
        axi_reset <= ~axi_reset_n_sync;
    end

    // configuration
    wire [191:0] base;
    wire [3:0]   feed_enable;
    wire [5:0]   slice_enable;
    wire [5:0]   drained;
    wire [31:0]  drop_invalid_count;
    wire [31:0]  drop_disabled_count;
    wire [31:0]  drop_line_count;
    wire [31:0]  link_sequence;

    // time of day
    wire [63:0] time_now;
    wire        time_valid;
    wire        time_valid_next;

    mda_time_fifo u_time (
        .tod_clk         (tod_clk),
        .write_reset     (~tod_reset_n_sync | ~core_reset_n_tod),
        .tod_time        (tod_time),
        .core_clk        (core_clk),
        .read_reset      (core_reset | ~tod_reset_n_core),
        .scan_en         (scan_en),
        .time_now        (time_now),
        .time_valid      (time_valid),
        .time_valid_next (time_valid_next)
    );

    // ingress
    wire [3:0]      feed_valid = {feed3_valid, feed2_valid, feed1_valid, feed0_valid};
    wire [3:0]      feed_ready;
    wire [1023:0]   feed_data = {feed3_data, feed2_data, feed1_data, feed0_data};
    wire [3:0]      drop_invalid;
    wire [3:0]      drop_disabled;
    wire [65:0]     held;

    wire [3:0]      bus_valid [0:3];
    wire [3:0]      bus_ready [0:3];
    wire [4*RW-1:0] bus_data [0:3];

    generate
        for (f = 0; f < 4; f = f + 1) begin : feed
            mda_ingress u_ingress (
                .core_clk        (core_clk),
                .reset           (core_reset),
                .reset_sync      (core_reset_request),
                .scan_en         (scan_en),
                .feed_enable     (feed_enable[f]),
                .slice_enable    (slice_enable),
                .time_valid_next (time_valid_next),
                .time_now        (time_now),
                .feed_valid      (feed_valid[f]),
                .feed_ready      (feed_ready[f]),
                .feed_data       (feed_data[256*f +: 256]),
                .out_valid       (bus_valid[0][f]),
                .out_ready       (bus_ready[0][f]),
                .out_data        (bus_data[0][RW*f +: RW]),
                .drop_invalid    (drop_invalid[f]),
                .drop_disabled   (drop_disabled[f]),
                .held            (held[6*f +: 6])
            );
        end
    endgenerate

    assign feed0_ready = feed_ready[0];
    assign feed1_ready = feed_ready[1];
    assign feed2_ready = feed_ready[2];
    assign feed3_ready = feed_ready[3];

    // rows of the update spine; lane l of row r is port l%2 of slice 2r+l/2
    wire [11:0]     lane_valid;
    wire [11:0]     lane_ready;
    wire [12*W-1:0] lane_data;
    wire [2:0]      row_reset;
    wire [5:0]      slice_reset_n;
    wire [5:0]      slice_enable_q;
    wire [5:0]      slice_idle;

    generate
        for (r = 0; r < 3; r = r + 1) begin : row
            mda_row #(
                .ROW (r)
            ) u_row (
                .core_clk       (core_clk),
                .reset_request  (core_reset_request),
                .reset          (row_reset[r]),
                .scan_en        (scan_en),
                .slice_enable   (slice_enable[2*r +: 2]),
                .slice_enable_q (slice_enable_q[2*r +: 2]),
                .slice_reset_n  (slice_reset_n[2*r +: 2]),
                .slice_idle     (slice_idle[2*r +: 2]),
                .in_valid       (bus_valid[r]),
                .in_ready       (bus_ready[r]),
                .in_data        (bus_data[r]),
                .pass_valid     (bus_valid[r+1]),
                .pass_ready     (bus_ready[r+1]),
                .pass_data      (bus_data[r+1]),
                .lane_valid     (lane_valid[4*r +: 4]),
                .lane_ready     (lane_ready[4*r +: 4]),
                .lane_data      (lane_data[4*W*r +: 4*W]),
                .held           (held[24 + 6*r +: 6])
            );
        end
    endgenerate

    // the last row passes nothing on
    assign bus_ready[3] = 4'd0;

    wire [3:0]      unused_pass_valid = bus_valid[3];
    wire [4*RW-1:0] unused_pass_data = bus_data[3];

    // slices
    wire [11:0]     pub_valid;
    wire [11:0]     pub_ready;
    wire [6143:0]   pub_line;
    wire [95:0]     pub_index;

    mda_slice u_slice0 (
        .core_clk   (core_clk),
        .core_rst_n (slice_reset_n[0]),
        .cfg_enable (slice_enable_q[0]),
        .cfg_idle   (slice_idle[0]),
        .upd0_valid (lane_valid[0]),
        .upd0_ready (lane_ready[0]),
        .upd0_data  (lane_data[W*0 +: W]),
        .upd1_valid (lane_valid[1]),
        .upd1_ready (lane_ready[1]),
        .upd1_data  (lane_data[W*1 +: W]),
        .pub0_valid (pub_valid[0]),
        .pub0_ready (pub_ready[0]),
        .pub0_line  (pub_line[512*0 +: 512]),
        .pub0_index (pub_index[8*0 +: 8]),
        .pub1_valid (pub_valid[1]),
        .pub1_ready (pub_ready[1]),
        .pub1_line  (pub_line[512*1 +: 512]),
        .pub1_index (pub_index[8*1 +: 8]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[32*0 +: 32]),
        .scan_out   (scan_out[32*0 +: 32])
    );

    mda_slice u_slice1 (
        .core_clk   (core_clk),
        .core_rst_n (slice_reset_n[1]),
        .cfg_enable (slice_enable_q[1]),
        .cfg_idle   (slice_idle[1]),
        .upd0_valid (lane_valid[2]),
        .upd0_ready (lane_ready[2]),
        .upd0_data  (lane_data[W*2 +: W]),
        .upd1_valid (lane_valid[3]),
        .upd1_ready (lane_ready[3]),
        .upd1_data  (lane_data[W*3 +: W]),
        .pub0_valid (pub_valid[2]),
        .pub0_ready (pub_ready[2]),
        .pub0_line  (pub_line[512*2 +: 512]),
        .pub0_index (pub_index[8*2 +: 8]),
        .pub1_valid (pub_valid[3]),
        .pub1_ready (pub_ready[3]),
        .pub1_line  (pub_line[512*3 +: 512]),
        .pub1_index (pub_index[8*3 +: 8]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[32*1 +: 32]),
        .scan_out   (scan_out[32*1 +: 32])
    );

    mda_slice u_slice2 (
        .core_clk   (core_clk),
        .core_rst_n (slice_reset_n[2]),
        .cfg_enable (slice_enable_q[2]),
        .cfg_idle   (slice_idle[2]),
        .upd0_valid (lane_valid[4]),
        .upd0_ready (lane_ready[4]),
        .upd0_data  (lane_data[W*4 +: W]),
        .upd1_valid (lane_valid[5]),
        .upd1_ready (lane_ready[5]),
        .upd1_data  (lane_data[W*5 +: W]),
        .pub0_valid (pub_valid[4]),
        .pub0_ready (pub_ready[4]),
        .pub0_line  (pub_line[512*4 +: 512]),
        .pub0_index (pub_index[8*4 +: 8]),
        .pub1_valid (pub_valid[5]),
        .pub1_ready (pub_ready[5]),
        .pub1_line  (pub_line[512*5 +: 512]),
        .pub1_index (pub_index[8*5 +: 8]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[32*2 +: 32]),
        .scan_out   (scan_out[32*2 +: 32])
    );

    mda_slice u_slice3 (
        .core_clk   (core_clk),
        .core_rst_n (slice_reset_n[3]),
        .cfg_enable (slice_enable_q[3]),
        .cfg_idle   (slice_idle[3]),
        .upd0_valid (lane_valid[6]),
        .upd0_ready (lane_ready[6]),
        .upd0_data  (lane_data[W*6 +: W]),
        .upd1_valid (lane_valid[7]),
        .upd1_ready (lane_ready[7]),
        .upd1_data  (lane_data[W*7 +: W]),
        .pub0_valid (pub_valid[6]),
        .pub0_ready (pub_ready[6]),
        .pub0_line  (pub_line[512*6 +: 512]),
        .pub0_index (pub_index[8*6 +: 8]),
        .pub1_valid (pub_valid[7]),
        .pub1_ready (pub_ready[7]),
        .pub1_line  (pub_line[512*7 +: 512]),
        .pub1_index (pub_index[8*7 +: 8]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[32*3 +: 32]),
        .scan_out   (scan_out[32*3 +: 32])
    );

    mda_slice u_slice4 (
        .core_clk   (core_clk),
        .core_rst_n (slice_reset_n[4]),
        .cfg_enable (slice_enable_q[4]),
        .cfg_idle   (slice_idle[4]),
        .upd0_valid (lane_valid[8]),
        .upd0_ready (lane_ready[8]),
        .upd0_data  (lane_data[W*8 +: W]),
        .upd1_valid (lane_valid[9]),
        .upd1_ready (lane_ready[9]),
        .upd1_data  (lane_data[W*9 +: W]),
        .pub0_valid (pub_valid[8]),
        .pub0_ready (pub_ready[8]),
        .pub0_line  (pub_line[512*8 +: 512]),
        .pub0_index (pub_index[8*8 +: 8]),
        .pub1_valid (pub_valid[9]),
        .pub1_ready (pub_ready[9]),
        .pub1_line  (pub_line[512*9 +: 512]),
        .pub1_index (pub_index[8*9 +: 8]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[32*4 +: 32]),
        .scan_out   (scan_out[32*4 +: 32])
    );

    mda_slice u_slice5 (
        .core_clk   (core_clk),
        .core_rst_n (slice_reset_n[5]),
        .cfg_enable (slice_enable_q[5]),
        .cfg_idle   (slice_idle[5]),
        .upd0_valid (lane_valid[10]),
        .upd0_ready (lane_ready[10]),
        .upd0_data  (lane_data[W*10 +: W]),
        .upd1_valid (lane_valid[11]),
        .upd1_ready (lane_ready[11]),
        .upd1_data  (lane_data[W*11 +: W]),
        .pub0_valid (pub_valid[10]),
        .pub0_ready (pub_ready[10]),
        .pub0_line  (pub_line[512*10 +: 512]),
        .pub0_index (pub_index[8*10 +: 8]),
        .pub1_valid (pub_valid[11]),
        .pub1_ready (pub_ready[11]),
        .pub1_line  (pub_line[512*11 +: 512]),
        .pub1_index (pub_index[8*11 +: 8]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[32*5 +: 32]),
        .scan_out   (scan_out[32*5 +: 32])
    );

    // publish chain, north to south
    wire            chain_valid [0:3];
    wire            chain_ready [0:3];
    wire [522:0]    chain_data [0:3];
    wire [31:0]     chain_base [1:3];
    wire [191:0]    base_copy;

    assign chain_valid[0] = 1'b0;
    assign chain_data[0] = 523'd0;

    wire unused_chain_ready = chain_ready[0];
    wire [63:0] unused_chain_base = {chain_base[1], chain_base[2]};

    generate
        for (r = 0; r < 3; r = r + 1) begin : chain
            mda_chain_stage #(
                .ROW  (r),
                .LAST (r == 2)
            ) u_stage (
                .core_clk       (core_clk),
                .reset          (row_reset[r]),
                .scan_en        (scan_en),
                .pub_valid      (pub_valid[4*r +: 4]),
                .pub_ready      (pub_ready[4*r +: 4]),
                .pub_line       (pub_line[2048*r +: 2048]),
                .pub_index      (pub_index[32*r +: 32]),
                .chain_in_valid (chain_valid[r]),
                .chain_in_ready (chain_ready[r]),
                .chain_in_data  (chain_data[r]),
                .base           (base_copy),
                .out_valid      (chain_valid[r+1]),
                .out_ready      (chain_ready[r+1]),
                .out_data       (chain_data[r+1]),
                .out_base       (chain_base[r+1]),
                .held           (held[42 + 6*r +: 6])
            );
        end
    endgenerate

    // link arbiter and request channel
    mda_link_arbiter u_link (
        .core_clk        (core_clk),
        .axi_clk         (axi_clk),
        .reset_request   (core_reset_request),
        .scan_en         (scan_en),
        .slice_enable    (slice_enable),
        .base            (base),
        .base_copy       (base_copy),
        .chain_valid     (chain_valid[3]),
        .chain_ready     (chain_ready[3]),
        .chain_data      (chain_data[3]),
        .chain_base      (chain_base[3]),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_data        (req_data),
        .req_header      (req_header),
        .drop_line_count (drop_line_count),
        .link_sequence   (link_sequence),
        .held            (held[60 +: 6])
    );

    // drop counters of the ingress
    mda_event_counter #(
        .INPUTS (4)
    ) u_drop_invalid (
        .core_clk (core_clk),
        .reset    (core_reset),
        .event_in (drop_invalid),
        .count    (drop_invalid_count)
    );

    mda_event_counter #(
        .INPUTS (4)
    ) u_drop_disabled (
        .core_clk (core_clk),
        .reset    (core_reset),
        .event_in (drop_disabled),
        .count    (drop_disabled_count)
    );

    // drained status
    mda_drain_monitor #(
        .UNITS (11)
    ) u_drain (
        .core_clk     (core_clk),
        .reset        (core_reset),
        .held_by_unit (held),
        .slice_enable (slice_enable),
        .drained      (drained)
    );

    // register file
    mda_regfile u_regfile (
        .axi_clk             (axi_clk),
        .reset               (axi_reset),
        .reset_sync          (~axi_reset_n_sync),
        .scan_en             (scan_en),
        .s_axi_awaddr        (s_axi_awaddr),
        .s_axi_awvalid       (s_axi_awvalid),
        .s_axi_awready       (s_axi_awready),
        .s_axi_wdata         (s_axi_wdata),
        .s_axi_wstrb         (s_axi_wstrb),
        .s_axi_wvalid        (s_axi_wvalid),
        .s_axi_wready        (s_axi_wready),
        .s_axi_bvalid        (s_axi_bvalid),
        .s_axi_bready        (s_axi_bready),
        .s_axi_bresp         (s_axi_bresp),
        .s_axi_araddr        (s_axi_araddr),
        .s_axi_arvalid       (s_axi_arvalid),
        .s_axi_arready       (s_axi_arready),
        .s_axi_rvalid        (s_axi_rvalid),
        .s_axi_rready        (s_axi_rready),
        .s_axi_rdata         (s_axi_rdata),
        .s_axi_rresp         (s_axi_rresp),
        .drained             (drained),
        .time_valid          (time_valid),
        .drop_invalid_count  (drop_invalid_count),
        .drop_disabled_count (drop_disabled_count),
        .drop_line_count     (drop_line_count),
        .link_sequence       (link_sequence),
        .base                (base),
        .feed_enable         (feed_enable),
        .slice_enable        (slice_enable)
    );

    // the top's own chains are stitched by the flow
    wire [`MDA_SCAN_W-SLICE_SCAN_W-1:0] unused_scan_in = scan_in[`MDA_SCAN_W-1:SLICE_SCAN_W];

    assign scan_out[`MDA_SCAN_W-1:SLICE_SCAN_W] = {(`MDA_SCAN_W - SLICE_SCAN_W){1'b0}};

endmodule
