module mda_drain_monitor #(
    parameter UNITS = 11
) (
    input                       core_clk,
    input                       reset,
    input  [6*UNITS-1:0]        held_by_unit,
    input  [5:0]                slice_enable,
    output [5:0]                drained
);

    reg  [5:0] enable_q;
    reg  [5:0] held_q;
    reg  [5:0] held_any;
    integer    u;

    always @(*) begin
        held_any = 6'd0;
        for (u = 0; u < UNITS; u = u + 1) begin
            held_any = held_any | held_by_unit[6*u +: 6];
        end
    end

    // four quiet cycles in a row cover the gap while an update moves into a slice whose idle flag is registered
    reg  [2:0] quiet [0:5];
    reg  [5:0] drained_q;
    integer    i;

    always @(posedge core_clk) begin
        enable_q <= slice_enable;
        for (i = 0; i < 6; i = i + 1) begin
            if (reset) begin
                held_q[i] <= 1'b1;
                quiet[i] <= 3'd0;
                drained_q[i] <= 1'b0;
            end else begin
                held_q[i] <= held_any[i];
                if (enable_q[i] | held_q[i]) begin
                    quiet[i] <= 3'd0;
                end else if (~quiet[i][2]) begin
                    quiet[i] <= quiet[i] + 3'd1;
                end
                drained_q[i] <= quiet[i][2] & ~enable_q[i] & ~held_q[i];
            end
        end
    end

    assign drained = drained_q;

endmodule
