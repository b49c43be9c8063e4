`include "mda_defs.vh"

module mda_slice_lane #(
    parameter INDEX_BITS = 7
) (
    input                       core_clk,
    input                       core_rst_n,
    input                       scan_en,
    input                       enable,
    input                       head_valid,
    input  [`MDA_UPD_W-1:0]     head_data,
    output                      head_pop,
    output                      pub_valid,
    input                       pub_ready,
    output [511:0]              pub_line,
    output [7:0]                pub_index,
    output                      busy
);

    wire                    queue_space;
    wire                    merge_busy;
    wire                    writeback_valid;
    wire                    writeback_changed;
    wire [INDEX_BITS-1:0]   merge_index;
    wire [511:0]            writeback_line;
    wire                    read_take;
    wire                    read_issue;
    wire [511:0]            read_line;
    wire                    queue_busy;
    wire                    publish_busy;

    // issue only with a queue slot held for this update
    wire issue = head_valid & queue_space;

    mda_merge_lane #(
        .INDEX_BITS (INDEX_BITS)
    ) u_merge (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .enable            (enable),
        .issue             (issue),
        .issue_data        (head_data),
        .busy              (merge_busy),
        .writeback_valid   (writeback_valid),
        .writeback_changed (writeback_changed),
        .writeback_line    (writeback_line),
        .merge_index       (merge_index)
    );

    mda_stage_queue #(
        .INDEX_BITS (INDEX_BITS)
    ) u_queue (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .reserve      (issue),
        .lookup_index (merge_index),
        .resolve      (writeback_valid),
        .changed      (writeback_changed),
        .write_line   (writeback_line),
        .space        (queue_space),
        .read_take    (read_take),
        .read_issue   (read_issue),
        .read_line    (read_line),
        .busy         (queue_busy)
    );

    mda_publish_port u_publish (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .read_issue (read_issue),
        .read_line  (read_line),
        .read_take  (read_take),
        .pub_valid  (pub_valid),
        .pub_ready  (pub_ready),
        .pub_line   (pub_line),
        .pub_index  (pub_index),
        .busy       (publish_busy)
    );

    assign head_pop = issue;
    assign busy = merge_busy | queue_busy | publish_busy;

endmodule
