// a synchronizer that passes the release of a reset but never its assertion,
// so that every domain leaves power-up without having been reset
module mda_sync (
    input  clk,
    input  d,
    output q
);

    reg meta;
    reg stable;

    always @(posedge clk) begin
        if (d) begin
            meta <= 1'b1;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
