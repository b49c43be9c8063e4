`include "mda_defs.vh"

module mda_ingress (
    input                       core_clk,
    input                       reset,
    input                       reset_sync,
    input                       scan_en,
    input                       feed_enable,
    input  [5:0]                slice_enable,
    input                       time_valid_next,
    input  [63:0]               time_now,
    input                       feed_valid,
    output                      feed_ready,
    input  [255:0]              feed_data,
    output                      out_valid,
    input                       out_ready,
    output [`MDA_UPD_W+6:0]     out_data,
    output                      drop_invalid,
    output                      drop_disabled,
    output [5:0]                held
);

    // enables are registered here, in the core domain, from the register file
    reg       feed_enable_q;
    reg [5:0] slice_enable_q;

    always @(posedge core_clk) begin
        feed_enable_q <= feed_enable;
        slice_enable_q <= slice_enable;
    end

    // stamp and pack
    wire [`MDA_UPD_W-1:0] update = {
        time_now,
        feed_data[255:192],
        feed_data[159:128],
        feed_data[127:64],
        feed_data[63:32],
        feed_data[12:0]
    };

    // reserved feed bits are not read
    wire [18:0] unused_reserved_low = feed_data[31:13];
    wire [31:0] unused_reserved_high = feed_data[191:160];

    // decode
    wire [2:0] slice = feed_data[10:8];
    wire [1:0] side = feed_data[12:11];
    wire [7:0] enable_by_slice = {2'b00, slice_enable_q};
    wire invalid = (side == 2'd3) | (slice[2:1] == 2'd3);
    wire disabled = ~invalid & ~enable_by_slice[slice];
    wire accept = feed_valid & feed_ready;

    // route travels with the update: row one-hot from instrument [10:9], lane in the row from [8:7]
    wire [2:0] row_hit = {slice[2:1] == 2'd2, slice[2:1] == 2'd1, slice[2:1] == 2'd0};
    wire [3:0] lane_hit = {feed_data[8:7] == 2'd3, feed_data[8:7] == 2'd2, feed_data[8:7] == 2'd1, feed_data[8:7] == 2'd0};

    // the ready flop falls on the edge after the synchronized reset rises, one edge before the logic resets
    wire allow = ~reset_sync & feed_enable_q & time_valid_next;

    wire [1:0] held_valid;
    wire [5:0] held_slice;
    wire       unused_ready_next;

    mda_relay #(
        .WIDTH   (`MDA_UPD_W + 7),
        .TAG_LSB (8),
        .TAG_W   (3)
    ) u_port (
        .clk           (core_clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .allow         (allow),
        .in_valid      (feed_valid),
        .in_keep       (~invalid & ~disabled),
        .in_ready      (feed_ready),
        .in_ready_next (unused_ready_next),
        .in_data       ({row_hit, lane_hit, update}),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_data      (out_data),
        .held_valid    (held_valid),
        .held_tag      (held_slice)
    );

    mda_held_summary #(
        .ENTRIES (2)
    ) u_held (
        .core_clk    (core_clk),
        .entry_valid (held_valid),
        .entry_slice (held_slice),
        .busy        (6'd0),
        .held        (held)
    );

    assign drop_invalid = accept & invalid;
    assign drop_disabled = accept & disabled;

endmodule
