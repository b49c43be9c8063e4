module mda_stage_queue #(
    parameter INDEX_BITS = 7
) (
    input                       core_clk,
    input                       core_rst_n,
    input                       reserve,
    input  [INDEX_BITS-1:0]     lookup_index,
    input                       resolve,
    input                       changed,
    input  [511:0]              write_line,
    output                      space,
    input                       read_take,
    output                      read_issue,
    output [511:0]              read_line,
    output                      busy
);

    localparam LINES = 1 << INDEX_BITS;

    reg [LINES-1:0]         queued;
    reg [5:0]               slot [0:LINES-1];
    reg [INDEX_BITS-1:0]    owner [0:63];
    reg [5:0]               head;
    reg [5:0]               tail;
    reg [6:0]               count;
    reg [6:0]               reserved;

    // owners of the head slot and the one after it are kept in registers, off the clear path
    reg [INDEX_BITS-1:0]    head_owner;
    reg [INDEX_BITS-1:0]    next_owner;

    // table entry of the update at L3, looked up one stage early
    reg [INDEX_BITS-1:0]    index;
    reg                     found_queued;
    reg [5:0]               found_slot;

    // slots already promised to updates in flight count as taken, so a write-back never finds the queue full
    assign space = ~reserved[6];

    assign read_issue = (count != 7'd0) & read_take;

    // a change to the line in the head slot takes the tail on the edge that reads the head,
    // otherwise it would be written into a slot that is already on its way out
    wire enqueue = resolve & changed;
    wire head_leaving = read_issue & (found_slot == head);
    wire coalesce = enqueue & found_queued & ~head_leaving;
    wire allocate = enqueue & ~coalesce;
    wire [5:0] write_slot = coalesce ? found_slot : tail;

    // the lookup sees the table as this edge leaves it
    wire lookup_allocated = allocate & (lookup_index == index);
    wire lookup_cleared = read_issue & (lookup_index == head_owner);

    always @(posedge core_clk) begin
        index <= lookup_index;
        found_queued <= lookup_allocated | (queued[lookup_index] & ~lookup_cleared);
        found_slot <= lookup_allocated ? tail : slot[lookup_index];
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            head <= 6'd0;
            tail <= 6'd0;
            count <= 7'd0;
            reserved <= 7'd0;
        end else begin
            if (read_issue) begin
                head <= head + 6'd1;
            end
            if (allocate) begin
                tail <= tail + 6'd1;
            end
            count <= count + {6'd0, allocate} - {6'd0, read_issue};
            reserved <= reserved + {6'd0, reserve} - {6'd0, resolve & ~allocate} - {6'd0, read_issue};
        end
    end

    // an allocation to the line being read wins over its clear
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            queued <= {LINES{1'b0}};
        end else begin
            if (read_issue) begin
                queued[head_owner] <= 1'b0;
            end
            if (allocate) begin
                queued[index] <= 1'b1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (allocate) begin
            slot[index] <= tail;
            owner[tail] <= index;
        end
    end

    wire [5:0] after_next = head + 6'd2;
    wire allocate_head = allocate & (count == 7'd0);
    wire allocate_next = allocate & (count == 7'd1);
    wire allocate_after_next = allocate & (count == 7'd2);

    always @(posedge core_clk) begin
        if (read_issue) begin
            head_owner <= allocate_next ? index : next_owner;
            next_owner <= allocate_after_next ? index : owner[after_next];
        end else begin
            head_owner <= allocate_head ? index : head_owner;
            next_owner <= allocate_next ? index : next_owner;
        end
    end

    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : g_word
            mda_queue_ram u_ram (
                .clk          (core_clk),
                .read_enable  (read_issue),
                .read_addr    (head),
                .read_data    (read_line[64*word+63:64*word]),
                .write_enable (enqueue),
                .write_addr   (write_slot),
                .write_data   (write_line[64*word+63:64*word])
            );
        end
    endgenerate

    assign busy = (count != 7'd0);

endmodule
