module mda_held_summary #(
    parameter ENTRIES = 2
) (
    input                       core_clk,
    input  [ENTRIES-1:0]        entry_valid,
    input  [3*ENTRIES-1:0]      entry_slice,
    input  [5:0]                busy,
    output [5:0]                held
);

    reg  [5:0] held_now;
    reg  [5:0] held_q;
    integer    e;
    integer    s;

    always @(*) begin
        for (s = 0; s < 6; s = s + 1) begin
            held_now[s] = busy[s];
            for (e = 0; e < ENTRIES; e = e + 1) begin
                held_now[s] = held_now[s] | (entry_valid[e] & (entry_slice[3*e +: 3] == s[2:0]));
            end
        end
    end

    // registered where the entries are, so that the drain monitor only joins flops
    always @(posedge core_clk) begin
        held_q <= held_now;
    end

    assign held = held_q;

endmodule
