module mda_chain_stage #(
    parameter ROW = 0,
    parameter LAST = 0
) (
    input               core_clk,
    input               reset,
    input               scan_en,
    input  [3:0]        pub_valid,
    output [3:0]        pub_ready,
    input  [2047:0]     pub_line,
    input  [31:0]       pub_index,
    input               chain_in_valid,
    input               chain_in_hold,
    input               chain_in_fill,
    output              chain_in_ready,
    input  [522:0]      chain_in_data,
    input  [191:0]      base,
    output              out_valid,
    output              out_hold,
    output              out_fill,
    input               out_ready,
    output [522:0]      out_data,
    output [31:0]       out_base,
    output [5:0]        held
);

    // the chain carries the lines of the rows above, four lanes each, so it gets their share of the slots
    localparam CHAIN_SLOTS = (ROW > 0) ? 4 * ROW : 1;
    localparam N = 4 + CHAIN_SLOTS;

    // pub_ready is a flop: the next slot is offered to one lane a cycle ahead, and the chain register
    // keeps room for it, so neither ready depends on a valid of the same cycle
    reg  [3:0] offer;
    reg  [3:0] offer_port;
    reg  [3:0] waiting;
    wire       ready;
    wire [1:0] held_valid;

    wire       offered = |offer;
    wire [3:0] lane_take = offer & pub_valid;
    wire       lane_taken = |lane_take;
    wire       chain_take = chain_in_valid & ready & ~offered;

    assign pub_ready = offer_port;
    assign chain_in_ready = ready & ~offered;

    // pub_valid arrives late from the slice, so the arbiter sees it one cycle later. A lane left
    // waiting at the last edge keeps its valid until it is offered a slot.
    always @(posedge core_clk) begin
        if (reset) begin
            waiting <= 4'd0;
        end else begin
            waiting <= pub_valid & ~offer;
        end
    end

    // room for one more line after this edge, assuming an offered lane delivers
    wire main_valid = held_valid[0];
    wire skid_valid = held_valid[1];
    wire main_free = ~main_valid | out_ready;
    wire store_bound = ready & (offered | chain_in_valid);
    wire room_next = ~((skid_valid | store_bound) & ~main_free);

    wire [1:0] unused_next = {chain_in_hold, chain_in_fill};
    assign out_hold = skid_valid | (main_valid & ~out_ready);
    assign out_fill = ready & (lane_taken | chain_take);

    // weighted round-robin for the next slot; the chain asks for its slots while its register is valid,
    // because whether the row above refills it is not known a cycle ahead
    wire [N-1:0] request = {{CHAIN_SLOTS{chain_in_valid}}, waiting & ~offer};
    wire [N-1:0] grant;

    mda_round_robin #(
        .N (N)
    ) u_arbiter (
        .clk     (core_clk),
        .reset   (reset),
        .request (request),
        .advance (room_next & (|request)),
        .grant   (grant)
    );

    // a grant to the chain offers no lane, and the chain takes the slot
    wire [CHAIN_SLOTS-1:0] unused_chain_grant = grant[N-1:4];

    // with nobody waiting, the lane just served is offered again, which keeps a lone busy lane at full rate
    reg  [3:0] withheld;
    wire [3:0] offer_again = lane_take | withheld;
    wire [3:0] offer_next = (|request) ? grant[3:0] : offer_again;

    // A repeat offer that the full chain register holds back is made in the next cycle instead. The lane's
    // request flop is still clear then, since the lane held an offer, and the lane would miss two slots.
    // Later on the request flop stands for the lane.
    always @(posedge core_clk) begin
        if (reset) begin
            withheld <= 4'd0;
        end else begin
            withheld <= lane_take & {4{~room_next & ~(|request)}};
        end
    end

    // pub_ready has a copy of its own, so the slice port does not share a net with the wide lane mux
    always @(posedge core_clk) begin
        if (reset) begin
            offer <= 4'd0;
            offer_port <= 4'd0;
        end else begin
            offer <= offer_next & {4{room_next}};
            offer_port <= offer_next & {4{room_next}};
        end
    end

    // entry is {line, index, slice}; the lane mux is steered by the offer flops
    wire [522:0] lane_entry [0:3];

    genvar l;

    generate
        for (l = 0; l < 4; l = l + 1) begin : lane
            localparam [2:0] SLICE_ID = 2 * ROW + l / 2;
            assign lane_entry[l] = {pub_line[l*512 +: 512], pub_index[l*8 +: 8], SLICE_ID};
        end
    endgenerate

    wire [522:0] lane_selected = ({523{offer[0]}} & lane_entry[0])
                               | ({523{offer[1]}} & lane_entry[1])
                               | ({523{offer[2]}} & lane_entry[2])
                               | ({523{offer[3]}} & lane_entry[3]);

    wire [522:0] selected = offered ? lane_selected : chain_in_data;

    // base of the entry's slice, so the link arbiter only adds the index; a lane's slice is fixed
    reg  [31:0] chain_base;

    always @(*) begin
        case (chain_in_data[2:0])
            3'd1: chain_base = base[63:32];
            3'd2: chain_base = base[95:64];
            3'd3: chain_base = base[127:96];
            3'd4: chain_base = base[159:128];
            3'd5: chain_base = base[191:160];
            default: chain_base = base[31:0];
        endcase
    end

    wire [31:0] lane_base = (offer[0] | offer[1]) ? base[64*ROW +: 32] : base[64*ROW+32 +: 32];
    wire [31:0] selected_base = offered ? lane_base : chain_base;

    wire [5:0] held_slice;
    wire       unused_ready_next;

    // only the last stage carries the base beside its entry
    generate
        if (LAST) begin : with_base
            wire [554:0] entry;

            mda_relay #(
                .WIDTH   (555),
                .TAG_LSB (0),
                .TAG_W   (3)
            ) u_chain (
                .clk           (core_clk),
                .reset         (reset),
                .scan_en       (scan_en),
                .allow         (1'b1),
                .in_valid      (lane_taken | chain_take),
                .in_keep       (1'b1),
                .in_ready      (ready),
                .in_ready_next (unused_ready_next),
                .in_data       ({selected_base, selected}),
                .out_valid     (out_valid),
                .out_ready     (out_ready),
                .out_data      (entry),
                .held_valid    (held_valid),
                .held_tag      (held_slice)
            );

            assign out_data = entry[522:0];
            assign out_base = entry[554:523];
        end else begin : without_base
            wire [31:0] unused_base = selected_base;

            mda_relay #(
                .WIDTH   (523),
                .TAG_LSB (0),
                .TAG_W   (3)
            ) u_chain (
                .clk           (core_clk),
                .reset         (reset),
                .scan_en       (scan_en),
                .allow         (1'b1),
                .in_valid      (lane_taken | chain_take),
                .in_keep       (1'b1),
                .in_ready      (ready),
                .in_ready_next (unused_ready_next),
                .in_data       (selected),
                .out_valid     (out_valid),
                .out_ready     (out_ready),
                .out_data      (out_data),
                .held_valid    (held_valid),
                .held_tag      (held_slice)
            );

            assign out_base = 32'd0;
        end
    endgenerate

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
