`include "mda_defs.vh"

module mda_lane_input (
    input                       core_clk,
    input                       core_rst_n,
    input                       scan_en,
    input                       upd_valid,
    output                      upd_ready,
    input  [`MDA_UPD_W-1:0]     upd_data,
    output                      head_valid,
    output [`MDA_UPD_W-1:0]     head_data,
    input                       head_pop
);

    reg  [1:0]              count;
    reg                     ready;
    reg  [`MDA_UPD_W-1:0]   entry0;
    reg  [`MDA_UPD_W-1:0]   entry1;

    wire push = upd_valid & ready;
    wire pop = head_pop;

    // entry0 is always the head, so the issue path sees a plain register. It loads on every pop,
    // which leaves harmless data in an empty buffer but keeps the gate enable short.
    wire load0 = pop | (push & (count == 2'd0));
    wire load1 = push & ~pop & (count == 2'd1);
    wire shift = count[1];

    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            count <= 2'd0;
            ready <= 1'b0;
        end else begin
            count <= count_next;
            ready <= (count_next != 2'd2);
        end
    end

    // entry registers
    wire entry0_clk;
    wire entry1_clk;

    mda_clock_gate u_gate0 (
        .clk     (core_clk),
        .enable  (load0),
        .scan_en (scan_en),
        .gclk    (entry0_clk)
    );

    mda_clock_gate u_gate1 (
        .clk     (core_clk),
        .enable  (load1),
        .scan_en (scan_en),
        .gclk    (entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry0 <= shift ? entry1 : upd_data;
    end

    always @(posedge entry1_clk) begin
        entry1 <= upd_data;
    end

    assign upd_ready = ready;
    assign head_valid = (count != 2'd0);
    assign head_data = entry0;

endmodule
