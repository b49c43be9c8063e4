module mda_round_robin #(
    parameter N = 4
) (
    input               clk,
    input               reset,
    input  [N-1:0]      request,
    input               advance,
    output [N-1:0]      grant
);

    // requests above the last grant go first
    reg  [N-1:0] above;

    wire [N-1:0] masked = request & above;
    wire [N-1:0] masked_first = masked & (~masked + {{(N-1){1'b0}}, 1'b1});
    wire [N-1:0] plain_first = request & (~request + {{(N-1){1'b0}}, 1'b1});

    assign grant = (|masked) ? masked_first : plain_first;

    wire [N-1:0] up_to_grant = {grant[N-2:0], 1'b0} - {{(N-1){1'b0}}, 1'b1};

    always @(posedge clk) begin
        if (reset) begin
            above <= {N{1'b1}};
        end else if (advance) begin
            above <= ~up_to_grant;
        end
    end

endmodule
