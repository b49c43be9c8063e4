module mda_relay #(
    parameter WIDTH = 269,
    parameter TAG_LSB = 8,
    parameter TAG_W = 3
) (
    input                   clk,
    input                   reset,
    input                   scan_en,
    input                   allow,
    input                   in_valid,
    input                   in_keep,
    output                  in_ready,
    output                  in_ready_next,
    input  [WIDTH-1:0]      in_data,
    output                  out_valid,
    input                   out_ready,
    output [WIDTH-1:0]      out_data,
    output [1:0]            held_valid,
    output [2*TAG_W-1:0]    held_tag
);

    reg                 main_valid;
    reg                 skid_valid;
    reg                 ready;
    reg  [WIDTH-1:0]    main_data;
    reg  [WIDTH-1:0]    skid_data;

    // an accepted word that is not kept is dropped here, so in_keep stays off the clock gate enables
    wire accept = in_valid & ready;
    wire store = accept & in_keep;
    wire main_free = ~main_valid | out_ready;

    wire main_load = main_free & (skid_valid | accept);
    wire skid_load = ~skid_valid & accept & ~main_free;

    wire main_valid_next = skid_valid | store | (main_valid & ~out_ready);
    wire skid_valid_next = (skid_valid | store) & ~main_free;
    wire ready_next = allow & ~skid_valid_next;

    always @(posedge clk) begin
        if (reset) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready <= 1'b0;
        end else begin
            main_valid <= main_valid_next;
            skid_valid <= skid_valid_next;
            ready <= ready_next;
        end
    end

    // data registers
    wire main_clk;
    wire skid_clk;

    mda_clock_gate u_gate_main (
        .clk     (clk),
        .enable  (main_load),
        .scan_en (scan_en),
        .gclk    (main_clk)
    );

    mda_clock_gate u_gate_skid (
        .clk     (clk),
        .enable  (skid_load),
        .scan_en (scan_en),
        .gclk    (skid_clk)
    );

    always @(posedge main_clk) begin
        main_data <= skid_valid ? skid_data : in_data;
    end

    always @(posedge skid_clk) begin
        skid_data <= in_data;
    end

    assign in_ready = ready;
    assign in_ready_next = ready_next;
    assign out_valid = main_valid;
    assign out_data = main_data;

    assign held_valid = {skid_valid, main_valid};
    assign held_tag = {skid_data[TAG_LSB +: TAG_W], main_data[TAG_LSB +: TAG_W]};

endmodule
