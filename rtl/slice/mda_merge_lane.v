`include "mda_defs.vh"

module mda_merge_lane #(
    parameter INDEX_BITS = 7
) (
    input                       core_clk,
    input                       core_rst_n,
    input                       scan_en,
    input                       enable,
    input                       issue,
    input  [`MDA_UPD_W-1:0]     issue_data,
    output                      busy,
    output                      writeback_valid,
    output                      writeback_changed,
    output [511:0]              writeback_line,
    output [INDEX_BITS-1:0]     merge_index
);

    localparam LINES = 1 << INDEX_BITS;
    localparam BANKS = 1 << (INDEX_BITS - 7);

    // words 0 to 3 and the low half of word 4 are the only ones an update can keep,
    // so only these 288 bits are read back and forwarded
    localparam BASE_W = 288;
    localparam GROUPS = 9;

    // pipeline valids
    reg l1_valid;
    reg l2_valid;
    reg l3_valid;
    reg history1_valid;

    // line tables
    reg [LINES-1:0] line_valid;
    reg [LINES-1:0] published;

    // L1 registers
    reg [`MDA_UPD_W-1:0]    l1_data;
    reg [2:0]               l1_match;
    reg                     l1_line_valid;
    reg                     l1_published;

    // L2 registers
    reg [`MDA_UPD_W-1:0]    l2_data;
    reg [BASE_W-1:0]        read_line;
    reg [GROUPS-1:0]        l2_take;
    reg [GROUPS-1:0]        l2_from_l3;
    reg [GROUPS-1:0]        l2_from_history1;
    reg [GROUPS-1:0]        l2_from_history2;
    reg [GROUPS-1:0]        l2_from_read;
    reg [3:0]               l2_mask;
    reg                     l2_published;

    // L3 and history registers
    reg [511:0]             l3_line;
    reg [INDEX_BITS-1:0]    l3_index;
    reg [3:0]               l3_mask;
    reg                     l3_changed;
    reg                     l3_published;
    reg [BASE_W-1:0]        history1_line;
    reg                     history1_published;
    reg [BASE_W-1:0]        history2_line;
    reg                     history2_published;

    wire [INDEX_BITS-1:0] issue_index = issue_data[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] l1_index = l1_data[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] l2_index = l2_data[INDEX_BITS-1:0];

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            l1_valid <= 1'b0;
            l2_valid <= 1'b0;
            l3_valid <= 1'b0;
            history1_valid <= 1'b0;
        end else begin
            l1_valid <= issue;
            l2_valid <= l1_valid;
            l3_valid <= l2_valid;
            history1_valid <= l3_valid;
        end
    end

    // L0: compare against the three older updates in flight
    wire match_l1 = l1_valid & (issue_index == l1_index);
    wire match_l2 = l2_valid & (issue_index == l2_index);
    wire match_l3 = l3_valid & (issue_index == l3_index);

    wire l1_clk;

    mda_clock_gate u_gate_l1 (
        .clk     (core_clk),
        .enable  (issue),
        .scan_en (scan_en),
        .gclk    (l1_clk)
    );

    always @(posedge l1_clk) begin
        l1_data <= issue_data;
        l1_match <= {match_l3, match_l2, match_l1};
        l1_line_valid <= line_valid[issue_index];
        l1_published <= published[issue_index] & enable;
    end

    // book SRAMs, word k of every line in SRAM k
    wire [BASE_W-1:0] bank_read [0:BANKS-1];
    wire [7:0]        written = {4'hf, l3_mask};

    genvar bank;
    genvar word;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
            wire issue_here;
            wire writeback_here;

            if (BANKS == 1) begin : g_single
                assign issue_here = issue;
                assign writeback_here = l3_valid;
            end else begin : g_split
                assign issue_here = issue & (issue_index[7] == bank);
                assign writeback_here = l3_valid & (l3_index[7] == bank);
            end

            for (word = 0; word < 8; word = word + 1) begin : g_word
                wire [63:0] read_data;

                // words 5 to 7 and the high half of word 4 are always replaced, so they are never read
                if (word < 4) begin : g_full
                    assign bank_read[bank][64*word+63:64*word] = read_data;
                end else if (word == 4) begin : g_half
                    assign bank_read[bank][287:256] = read_data[31:0];
                end

                mda_book_ram u_ram (
                    .clk          (core_clk),
                    .read_enable  (issue_here & (word < 5)),
                    .read_addr    (issue_index[6:0]),
                    .read_data    (read_data),
                    .write_enable (writeback_here & written[word]),
                    .write_addr   (l3_index[6:0]),
                    .write_data   (l3_line[64*word+63:64*word])
                );
            end
        end
    endgenerate

    wire [BASE_W-1:0] sram_line;

    generate
        if (BANKS == 1) begin : g_read_single
            assign sram_line = bank_read[0];
        end else begin : g_read_split
            reg l1_bank;
            assign sram_line = l1_bank ? bank_read[1] : bank_read[0];

            always @(posedge l1_clk) begin
                l1_bank <= issue_index[7];
            end
        end
    endgenerate

    // L1: one-hot forward select, youngest first
    wire from_l3 = l1_match[0];
    wire from_history1 = ~l1_match[0] & l1_match[1];
    wire from_history2 = ~l1_match[0] & ~l1_match[1] & l1_match[2];
    wire from_read = ~|l1_match;

    wire [1:0] l1_side = l1_data[12:11];
    wire l1_bid = (l1_side == 2'd0);
    wire l1_ask = (l1_side == 2'd1);
    wire l1_trade = (l1_side == 2'd2);

    // groups of 32 bits: word 0 (bid price), word 1 (ask price), word 2 (trade price),
    // word 3 low (bid size), word 3 high (ask size), word 4 low (trade size)
    wire [GROUPS-1:0] l1_take = {l1_trade, l1_ask, l1_bid, {2{l1_trade}}, {2{l1_ask}}, {2{l1_bid}}};

    // words 4 to 7 are written by every update
    wire [3:0] side_mask = {l1_bid | l1_ask, l1_trade, l1_ask, l1_bid};

    // a line never written since reset is written whole
    wire l1_known = ~from_read | l1_line_valid;

    wire l2_clk;

    mda_clock_gate u_gate_l2 (
        .clk     (core_clk),
        .enable  (l1_valid),
        .scan_en (scan_en),
        .gclk    (l2_clk)
    );

    always @(posedge l2_clk) begin
        l2_data <= l1_data;
        read_line <= l1_line_valid ? sram_line : {BASE_W{1'b0}};
        l2_take <= l1_take;
        l2_from_l3 <= {GROUPS{from_l3}};
        l2_from_history1 <= {GROUPS{from_history1}};
        l2_from_history2 <= {GROUPS{from_history2}};
        l2_from_read <= {GROUPS{from_read}};
        l2_mask <= l1_known ? side_mask : 4'hf;
        l2_published <= l1_published & enable;
    end

    // L2: base line from the youngest match, field merge, change compare
    wire [BASE_W-1:0] base_line;
    wire [BASE_W-1:0] merged_line;

    wire [1:0]  l2_side = l2_data[12:11];
    wire [31:0] l2_sequence = l2_data[44:13];
    wire [63:0] l2_price = l2_data[108:45];
    wire [31:0] l2_size = l2_data[140:109];
    wire [63:0] l2_exchange_time = l2_data[204:141];
    wire [63:0] l2_receive_time = l2_data[268:205];
    wire [10:0] l2_instrument = l2_data[10:0];

    wire [BASE_W-1:0] update_fields = {l2_size, l2_size, l2_size, l2_price, l2_price, l2_price};

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            wire [31:0] base = ({32{l2_from_l3[group]}} & l3_line[32*group+31:32*group])
                             | ({32{l2_from_history1[group]}} & history1_line[32*group+31:32*group])
                             | ({32{l2_from_history2[group]}} & history2_line[32*group+31:32*group])
                             | ({32{l2_from_read[group]}} & read_line[32*group+31:32*group]);

            assign base_line[32*group+31:32*group] = base;
            assign merged_line[32*group+31:32*group] = l2_take[group] ? update_fields[32*group+31:32*group] : base;
        end
    endgenerate

    wire l2_bid = (l2_side == 2'd0);
    wire l2_ask = (l2_side == 2'd1);
    wire l2_trade = (l2_side == 2'd2);

    wire bid_differs = (l2_price != base_line[63:0]) | (l2_size != base_line[223:192]);
    wire ask_differs = (l2_price != base_line[127:64]) | (l2_size != base_line[255:224]);

    wire found_published = enable & ((l2_from_l3[0] & l3_published)
                                   | (l2_from_history1[0] & history1_published)
                                   | (l2_from_history2[0] & history2_published)
                                   | (l2_from_read[0] & l2_published));

    wire l2_changed = l2_trade | (l2_bid & bid_differs) | (l2_ask & ask_differs) | ~found_published;

    wire [63:0] word7 = {51'd0, l2_side, l2_instrument};

    wire l3_clk;

    mda_clock_gate u_gate_l3 (
        .clk     (core_clk),
        .enable  (l2_valid),
        .scan_en (scan_en),
        .gclk    (l3_clk)
    );

    always @(posedge l3_clk) begin
        l3_line <= {word7, l2_receive_time, l2_exchange_time, l2_sequence, merged_line};
        l3_index <= l2_index;
        l3_mask <= l2_mask;
        l3_changed <= l2_changed;
        l3_published <= enable;
    end

    // history of the lines written one and two edges earlier. The published bit travels with
    // the line and is cleared in every stage while the slice is disabled, as the table is.
    wire history1_clk;
    wire history2_clk;

    mda_clock_gate u_gate_history1 (
        .clk     (core_clk),
        .enable  (l3_valid),
        .scan_en (scan_en),
        .gclk    (history1_clk)
    );

    mda_clock_gate u_gate_history2 (
        .clk     (core_clk),
        .enable  (history1_valid),
        .scan_en (scan_en),
        .gclk    (history2_clk)
    );

    always @(posedge history1_clk) begin
        history1_line <= l3_line[BASE_W-1:0];
        history1_published <= l3_published & enable;
    end

    always @(posedge history2_clk) begin
        history2_line <= history1_line;
        history2_published <= history1_published & enable;
    end

    // L3: table updates on write-back
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            line_valid <= {LINES{1'b0}};
        end else if (l3_valid) begin
            line_valid[l3_index] <= 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n || !enable) begin
            published <= {LINES{1'b0}};
        end else if (l3_valid && l3_published) begin
            published[l3_index] <= 1'b1;
        end
    end

    assign busy = l1_valid | l2_valid | l3_valid;
    assign writeback_valid = l3_valid;
    assign writeback_changed = l3_changed;
    assign writeback_line = l3_line;
    assign merge_index = l2_index;

endmodule
