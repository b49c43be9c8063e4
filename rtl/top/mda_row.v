`include "mda_defs.vh"

module mda_row #(
    parameter ROW = 0
) (
    input                           core_clk,
    input                           reset_request,
    output                          reset,
    input                           scan_en,
    input  [1:0]                    slice_enable,
    output [1:0]                    slice_enable_q,
    output [1:0]                    slice_reset_n,
    input  [1:0]                    slice_idle,
    input  [3:0]                    in_valid,
    output [3:0]                    in_ready,
    input  [4*(`MDA_UPD_W+7)-1:0]   in_data,
    output [3:0]                    pass_valid,
    input  [3:0]                    pass_ready,
    output [4*(`MDA_UPD_W+7)-1:0]   pass_data,
    output [3:0]                    lane_valid,
    input  [3:0]                    lane_ready,
    output [4*`MDA_UPD_W-1:0]       lane_data,
    output [5:0]                    held
);

    localparam W = `MDA_UPD_W;
    localparam RW = W + 7;

    // reset and enables for this row, registered beside its slices
    reg       reset_q;
    reg [1:0] slice_reset_n_q;
    reg [1:0] enable_q;

    always @(posedge core_clk) begin
        reset_q <= reset_request;
        slice_reset_n_q <= {2{~reset_q}};
        enable_q <= slice_enable;
    end

    assign reset = reset_q;
    assign slice_reset_n = slice_reset_n_q;
    assign slice_enable_q = enable_q;

    // feed relays; an entry is {row one-hot, lane one-hot, update}
    wire [3:0]      head_valid;
    wire [3:0]      head_ready;
    wire [4*RW-1:0] head;
    wire [3:0]      here;
    wire [3:0]      to_lane [0:3];
    wire [7:0]      held_valid;
    wire [23:0]     held_slice;

    genvar f;
    genvar l;

    generate
        for (f = 0; f < 4; f = f + 1) begin : feed
            wire unused_ready_next;

            mda_relay #(
                .WIDTH   (RW),
                .TAG_LSB (8),
                .TAG_W   (3)
            ) u_relay (
                .clk           (core_clk),
                .reset         (reset_q),
                .scan_en       (scan_en),
                .allow         (1'b1),
                .in_valid      (in_valid[f]),
                .in_keep       (1'b1),
                .in_ready      (in_ready[f]),
                .in_ready_next (unused_ready_next),
                .in_data       (in_data[f*RW +: RW]),
                .out_valid     (head_valid[f]),
                .out_ready     (head_ready[f]),
                .out_data      (head[f*RW +: RW]),
                .held_valid    (held_valid[2*f +: 2]),
                .held_tag      (held_slice[6*f +: 6])
            );

            assign here[f] = head[f*RW + W + 4 + ROW];

            for (l = 0; l < 4; l = l + 1) begin : request
                assign to_lane[l][f] = head_valid[f] & here[f] & head[f*RW + W + l];
            end
        end
    endgenerate

    assign pass_valid = head_valid & ~here;
    assign pass_data = head;

    // per-lane round-robin and lane port registers
    wire [3:0] taken [0:3];

    generate
        for (l = 0; l < 4; l = l + 1) begin : lane
            reg             port_valid;
            reg  [W-1:0]    port_data;
            wire [3:0]      grant;
            wire [W-1:0]    selected;

            wire port_free = ~port_valid | lane_ready[l];
            wire load = port_free & (|to_lane[l]);

            mda_round_robin #(
                .N (4)
            ) u_arbiter (
                .clk     (core_clk),
                .reset   (reset_q),
                .request (to_lane[l]),
                .advance (load),
                .grant   (grant)
            );

            assign taken[l] = grant & {4{port_free}};

            assign selected = ({W{grant[0]}} & head[0*RW +: W])
                            | ({W{grant[1]}} & head[1*RW +: W])
                            | ({W{grant[2]}} & head[2*RW +: W])
                            | ({W{grant[3]}} & head[3*RW +: W]);

            always @(posedge core_clk) begin
                if (reset_q) begin
                    port_valid <= 1'b0;
                end else begin
                    port_valid <= load | (port_valid & ~lane_ready[l]);
                end
            end

            wire port_clk;

            mda_clock_gate u_gate_port (
                .clk     (core_clk),
                .enable  (load),
                .scan_en (scan_en),
                .gclk    (port_clk)
            );

            always @(posedge port_clk) begin
                port_data <= selected;
            end

            assign lane_valid[l] = port_valid;
            assign lane_data[l*W +: W] = port_data;
        end
    endgenerate

    // a head leaves on its lane grant or on the next row's relay
    assign head_ready = (here & (taken[0] | taken[1] | taken[2] | taken[3])) | (~here & pass_ready);

    // what this row holds, by slice; lanes 0 and 1 feed slice 2*ROW, lanes 2 and 3 slice 2*ROW+1
    wire [1:0] row_busy = {lane_valid[3] | lane_valid[2] | ~slice_idle[1], lane_valid[1] | lane_valid[0] | ~slice_idle[0]};

    mda_held_summary #(
        .ENTRIES (8)
    ) u_held (
        .core_clk    (core_clk),
        .entry_valid (held_valid),
        .entry_slice (held_slice),
        .busy        ({4'd0, row_busy} << (2 * ROW)),
        .held        (held)
    );

endmodule
