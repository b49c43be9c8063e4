module mda_event_counter #(
    parameter INPUTS = 4
) (
    input                   core_clk,
    input                   reset,
    input  [INPUTS-1:0]     event_in,
    output [31:0]           count
);

    // events are registered first to keep the adder off the input paths
    reg  [INPUTS-1:0]   event_q;
    reg  [31:0]         total;
    reg  [2:0]          step;
    integer             i;

    always @(*) begin
        step = 3'd0;
        for (i = 0; i < INPUTS; i = i + 1) begin
            step = step + {2'b00, event_q[i]};
        end
    end

    always @(posedge core_clk) begin
        if (reset) begin
            event_q <= {INPUTS{1'b0}};
            total <= 32'd0;
        end else begin
            event_q <= event_in;
            total <= (&total) ? total : total + {29'd0, step};
        end
    end

    assign count = total;

endmodule
