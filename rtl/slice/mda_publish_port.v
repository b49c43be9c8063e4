module mda_publish_port (
    input           core_clk,
    input           core_rst_n,
    input           scan_en,
    input           read_issue,
    input  [511:0]  read_line,
    output          read_take,
    output          pub_valid,
    input           pub_ready,
    output [511:0]  pub_line,
    output [7:0]    pub_index,
    output          busy
);

    // the queue SRAM holds its read data until the next read, so it serves as the stage before the output register
    reg          read_valid;
    reg          out_valid;
    reg [511:0]  out_line;

    wire advance = read_valid & (~out_valid | pub_ready);

    assign read_take = ~read_valid | ~out_valid | pub_ready;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            read_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            read_valid <= read_issue | (read_valid & ~advance);
            out_valid <= advance | (out_valid & ~pub_ready);
        end
    end

    wire out_clk;

    mda_clock_gate u_gate_out (
        .clk     (core_clk),
        .enable  (advance),
        .scan_en (scan_en),
        .gclk    (out_clk)
    );

    always @(posedge out_clk) begin
        out_line <= read_line;
    end

    assign pub_valid = out_valid;
    assign pub_line = out_line;

    // {bank, line} is instrument [7:0], held in word 7 of the line
    assign pub_index = out_line[455:448];

    assign busy = read_valid | out_valid;

endmodule
