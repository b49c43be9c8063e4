module mda_link_arbiter (
    input               core_clk,
    input               axi_clk,
    input               reset_request,
    input               scan_en,
    input  [5:0]        slice_enable,
    input  [191:0]      base,
    output [191:0]      base_copy,
    input               chain_valid,
    output              chain_ready,
    input  [522:0]      chain_data,
    input  [31:0]       chain_base,
    output              req_valid,
    input               req_ready,
    output [511:0]      req_data,
    output [63:0]       req_header,
    output [31:0]       drop_line_count,
    output [31:0]       link_sequence,
    output [5:0]        held
);

    // reset and enables are registered here, at the south end, in the core domain
    reg          reset;
    reg  [5:0]   enable_q;

    always @(posedge core_clk) begin
        reset <= reset_request;
        enable_q <= slice_enable;
    end

    // the bases are copied on axi_clk, which keeps their flops on the register file's chain; a base only
    // changes while its slice is disabled and drained, so the copy may lag by a cycle
    reg  [191:0] base_q;

    always @(posedge axi_clk) begin
        base_q <= base;
    end

    assign base_copy = base_q;

    // chain entry is {line, index, slice}
    wire [511:0] line = chain_data[522:11];
    wire [7:0] index = chain_data[10:3];
    wire [2:0] slice = chain_data[2:0];

    // slices 6 and 7 never reach the chain
    wire [7:0] enable_by_slice = {2'b00, enable_q};
    wire enabled = enable_by_slice[slice];

    wire [31:0] address = chain_base + {24'd0, index};

    // link sequence tag
    reg  [31:0] tag;
    wire        ready;
    wire        send = chain_valid & enabled & ready;

    always @(posedge core_clk) begin
        if (reset) begin
            tag <= 32'd0;
        end else if (send) begin
            tag <= tag + 32'd1;
        end
    end

    // output register, entry is {line, header, slice}
    wire [578:0] out_entry;
    wire [1:0]   held_valid;
    wire [5:0]   held_slice;
    wire         unused_ready_next;

    mda_relay #(
        .WIDTH   (579),
        .TAG_LSB (0),
        .TAG_W   (3)
    ) u_output (
        .clk           (core_clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .allow         (1'b1),
        .in_valid      (chain_valid & enabled),
        .in_keep       (1'b1),
        .in_ready      (ready),
        .in_ready_next (unused_ready_next),
        .in_data       ({line, tag, address, slice}),
        .out_valid     (req_valid),
        .out_ready     (req_ready),
        .out_data      (out_entry),
        .held_valid    (held_valid),
        .held_tag      (held_slice)
    );

    assign req_data = out_entry[578:67];
    assign req_header = out_entry[66:3];

    // the stored slice only feeds the drain monitor through held_slice
    wire [2:0] unused_out_slice = out_entry[2:0];

    assign chain_ready = ~enabled | ready;
    assign link_sequence = tag;

    // lines of a disabled slice
    mda_event_counter #(
        .INPUTS (1)
    ) u_drop_lines (
        .core_clk (core_clk),
        .reset    (reset),
        .event_in (chain_valid & ~enabled),
        .count    (drop_line_count)
    );

    mda_held_summary #(
        .ENTRIES (2)
    ) u_held (
        .core_clk    (core_clk),
        .entry_valid (held_valid),
        .entry_slice (held_slice),
        .busy        (6'd0),
        .held        (held)
    );

endmodule
