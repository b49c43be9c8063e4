module mda_time_fifo (
    input           tod_clk,
    input           write_reset,
    input  [63:0]   tod_time,
    input           core_clk,
    input           read_reset,
    input           scan_en,
    output [63:0]   time_now,
    output          time_valid,
    output          time_valid_next
);

    // time-of-day side
    reg  [63:0] tod_time_q;
    reg  [2:0]  write_pointer;
    reg  [2:0]  write_gray;
    wire [255:0] entries;
    wire [2:0]  read_gray_sync;

    always @(posedge tod_clk) begin
        tod_time_q <= tod_time;
    end

    wire full = write_gray == {~read_gray_sync[2:1], read_gray_sync[0]};
    wire write = ~write_reset & ~full;
    wire [2:0] write_pointer_next = write_pointer + 3'd1;

    always @(posedge tod_clk) begin
        if (write_reset) begin
            write_pointer <= 3'd0;
            write_gray <= 3'd0;
        end else if (write) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[2:1]};
        end
    end

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : slot
            localparam [1:0] SLOT_ID = k;
            reg  [63:0] value;
            wire        slot_clk;

            mda_clock_gate u_gate_slot (
                .clk     (tod_clk),
                .enable  (write & (write_pointer[1:0] == SLOT_ID)),
                .scan_en (scan_en),
                .gclk    (slot_clk)
            );

            always @(posedge slot_clk) begin
                value <= tod_time_q;
            end

            assign entries[64*k +: 64] = value;
        end
    endgenerate

    // pointer crossings
    reg  [2:0] read_pointer;
    reg  [2:0] read_gray;
    wire [2:0] write_gray_sync;

    generate
        for (k = 0; k < 3; k = k + 1) begin : pointer_sync
            mda_sync u_write_gray_sync (
                .clk (core_clk),
                .d   (write_gray[k]),
                .q   (write_gray_sync[k])
            );

            mda_sync u_read_gray_sync (
                .clk (tod_clk),
                .d   (read_gray[k]),
                .q   (read_gray_sync[k])
            );
        end
    endgenerate

    // core side
    reg  [63:0] time_q;
    reg         valid_q;

    wire empty = read_gray == write_gray_sync;
    wire read = ~read_reset & ~empty;
    wire [2:0] read_pointer_next = read_pointer + 3'd1;
    wire valid_next = ~read_reset & (valid_q | read);

    always @(posedge core_clk) begin
        if (read_reset) begin
            read_pointer <= 3'd0;
            read_gray <= 3'd0;
        end else if (read) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[2:1]};
        end
    end

    always @(posedge core_clk) begin
        valid_q <= valid_next;
    end

    wire time_clk;

    mda_clock_gate u_gate_time (
        .clk     (core_clk),
        .enable  (read),
        .scan_en (scan_en),
        .gclk    (time_clk)
    );

    // the entry is stable here: its write preceded the pointer that made it visible by two core edges
    always @(posedge time_clk) begin
        time_q <= entries[64*read_pointer[1:0] +: 64];
    end

    assign time_now = time_q;
    assign time_valid = valid_q;
    assign time_valid_next = valid_next;

endmodule
