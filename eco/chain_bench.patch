--- a/tb/README.rst
+++ b/tb/README.rst
@@ -135,6 +135,54 @@
 ``random_stall +seed=3``   the same with heavy back-pressure.
 =========================  =========================================================================================
 
+Chain runs
+==========
+
+From release 1.3 the testbench ``mda_chain_tb`` drives the publish chain alone: the three row stages and the link
+arbiter, connected as in ``mda_top``, with each of the twelve lanes fed by a slice's own publish port behind a queue
+that the bench fills. Each line carries its lane and its number within the lane. The bench reads only the ports
+of the stages, the arbiter and the publish ports, so it runs unchanged on the chain of release 1.2 and of release
+1.3. ``make chain-bench`` builds it from release 1.3's copy of the sources and runs the three runs below, which
+together take about a minute. ``make chain-bench-bad`` runs ``backlog`` on release 1.2's copy, which must fail
+with edges without a line (176 subsets and 864 edges with ``req_ready`` high). Release 1.2's chain also misses
+the repeat offer to the slot after one without room, which release 1.3 adds.
+
+Every run checks each lane's lines on the request channel whole and in order, each header's tag and address, and
+at the end that every line was sent. At each row it checks that at most one lane holds an offer, that no offer is
+made while the row's chain register holds two lines, and that a lane's line and the chain's never enter it at one
+edge. It also checks the take bound and the repeat offer of the interface specification (section Slice ports),
+with each lane's request flop taken as a line that was shown and not offered in the cycle before.
+
+=========================  =========================================================================================
+Run                        What it does and checks
+=========================  =========================================================================================
+``backlog``                every one of the 4,095 subsets of the lanes, each lane given 40 lines behind a low
+                           ``req_ready``, which then stays high, and the same again with ``req_ready`` high on every
+                           second edge. Every edge with ``req_ready`` high must carry a line up to the one that takes
+                           the last line of the first lane to empty. Prints ``FIGURE backlog_idle_subsets_P`` and
+                           ``FIGURE backlog_idle_edges_P`` for each pass P.
+``take_bound``             sixteen phases of 1,500 cycles, each lane given lines at random at a rate of 0 to 1 a
+                           cycle and ``req_ready`` high at 100, 85, 50 or 20% of the edges. Prints the lines checked
+                           against the take bound and those taken at t + 2 and at t + 3. Then all twelve lanes given
+                           300 lines each and released with ``req_ready`` high and at 50%: up to the first lane to
+                           empty, every lane must send between 0.98 and 1.02 of a twelfth of the lines.
+``held_offer``             lane 8 given four lines behind a low ``req_ready``, then one line on lane 4 that appears
+                           after edge t, with ``req_ready`` high from edge t + 2. The same follows for every lane of
+                           rows 1 and 2 behind every lane of a row above. The line must reach the request channel
+                           at edge t + 6 from row 1 and t + 7 from row 0. Prints ``FIGURE held_offer_misses``.
+=========================  =========================================================================================
+
+The edge that ``held_offer`` expects follows from the specification. The line enters its row's chain register at
+t + 3, the earliest edge that the interface specification (section Slice ports) allows and the one that the
+latency table of the specification (section Latency and throughput) counts for a line without contention. The
+table adds one edge for each chain register below and one for the output register, so the line is sampled on the
+request channel at t + 7 − r for row r. The four lines ahead of it leave at edges t + 2 to t + 5, so a line from
+row 1 follows them without a gap. Release 1.2's chain meets these edges. A repeat offer kept for a lane that holds
+no line takes the slot in which the chain would pass the line on, and makes it one edge late.
+
+Under full load the weighted round-robin gives each lane one slot in twelve, so only the lines already in the
+registers when the count starts move a lane's share, by a line or two of the 300.
+
 Mutants
 =======
 
--- /dev/null
+++ b/tb/mda_chain_tb.sv
@@ -0,0 +1,572 @@
+`timescale 1ns/1ps
+
+module mda_chain_tb;
+
+  localparam int LANES = 12;
+  localparam int BACKLOG_LINES = 40;
+  localparam int SETTLE_CYCLES = 30;
+  localparam int FULL_LOAD_LINES = 300;
+
+  // shares under full load, in thousandths of a twelfth
+  localparam int SHARE_LOW = 980;
+  localparam int SHARE_HIGH = 1020;
+
+  real period_ns = 0.8696;
+  string test_name = "backlog";
+  int seed = 1;
+  int failures;
+
+  bit core_clk;
+  bit axi_clk;
+  int cycle;
+  logic reset_request = 1'b1;
+  logic [2:0] row_reset = 3'b111;
+  logic port_reset_n = 1'b0;
+  logic req_ready = 1'b0;
+  logic [191:0] base;
+
+  function void fail(string text);
+    failures++;
+    if (failures <= 25)
+      $display("BENCH FAIL %0t %s: %s", $realtime, test_name, text);
+  endfunction
+
+  // clocks
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    forever begin
+      #(period_ns / 2.0) core_clk = 1'b1;
+      #(period_ns / 2.0) core_clk = 1'b0;
+    end
+  end
+
+  always @(posedge core_clk) begin
+    cycle <= cycle + 1;
+    axi_clk <= #0.01 ~axi_clk;
+  end
+
+  // reset copies as the top registers them, the rows one edge after the request and the slices one more
+  always @(posedge core_clk) begin
+    row_reset <= {3{reset_request}};
+    port_reset_n <= ~row_reset[0];
+  end
+
+  // lane sources: a counted queue in front of the slice's publish port
+  int arrived [LANES];
+  int issued [LANES];
+  logic [511:0] read_line [LANES];
+  wire [LANES-1:0] read_take;
+  wire [LANES-1:0] port_busy;
+  wire [LANES-1:0] pub_valid;
+  wire [LANES-1:0] pub_ready;
+  wire [512*LANES-1:0] pub_line;
+  wire [8*LANES-1:0] pub_index;
+
+  // a line is drawn from its lane and number, which word 0 holds, so the scoreboard needs no copy of it, and its
+  // index byte is {bank, line} as in word 7 of a book line
+  function automatic logic [511:0] make_line(int lane, int number);
+    logic [511:0] line;
+    logic [31:0] state;
+    state = seed ^ (lane << 24) ^ (number * 32'h9E37_79B9);
+    for (int word = 0; word < 16; word++) begin
+      state = state ^ (state << 13);
+      state = state ^ (state >> 17);
+      state = state ^ (state << 5);
+      line[32*word +: 32] = state;
+    end
+    line[31:0] = number;
+    line[39:32] = lane[7:0];
+    line[455:448] = {lane[0], number[6:0]};
+    return line;
+  endfunction
+
+  genvar g;
+
+  generate
+    for (g = 0; g < LANES; g++) begin : source
+      wire read_issue = port_reset_n & (arrived[g] != issued[g]) & read_take[g];
+
+      always @(posedge core_clk) begin
+        if (read_issue) begin
+          read_line[g] <= make_line(g, issued[g]);
+          issued[g] <= issued[g] + 1;
+        end
+      end
+
+      mda_publish_port u_port (
+        .core_clk(core_clk),
+        .core_rst_n(port_reset_n),
+        .scan_en(1'b0),
+        .read_issue(read_issue),
+        .read_line(read_line[g]),
+        .read_take(read_take[g]),
+        .pub_valid(pub_valid[g]),
+        .pub_ready(pub_ready[g]),
+        .pub_line(pub_line[512*g +: 512]),
+        .pub_index(pub_index[8*g +: 8]),
+        .busy(port_busy[g])
+      );
+    end
+  endgenerate
+
+  // publish chain and link arbiter as in the top
+  wire chain_valid [0:3];
+  wire chain_ready [0:3];
+  wire [522:0] chain_data [0:3];
+  wire [31:0] chain_base [1:3];
+  wire [191:0] base_copy;
+  wire [5:0] held [0:3];
+  wire req_valid;
+  wire [511:0] req_data;
+  wire [63:0] req_header;
+  wire [31:0] drop_line_count;
+  wire [31:0] link_sequence;
+
+  assign chain_valid[0] = 1'b0;
+  assign chain_data[0] = 523'd0;
+
+  generate
+    for (g = 0; g < 3; g++) begin : chain
+      mda_chain_stage #(
+        .ROW(g),
+        .LAST(g == 2)
+      ) u_stage (
+        .core_clk(core_clk),
+        .reset(row_reset[g]),
+        .scan_en(1'b0),
+        .pub_valid(pub_valid[4*g +: 4]),
+        .pub_ready(pub_ready[4*g +: 4]),
+        .pub_line(pub_line[2048*g +: 2048]),
+        .pub_index(pub_index[32*g +: 32]),
+        .chain_in_valid(chain_valid[g]),
+        .chain_in_ready(chain_ready[g]),
+        .chain_in_data(chain_data[g]),
+        .base(base_copy),
+        .out_valid(chain_valid[g+1]),
+        .out_ready(chain_ready[g+1]),
+        .out_data(chain_data[g+1]),
+        .out_base(chain_base[g+1]),
+        .held(held[g])
+      );
+    end
+  endgenerate
+
+  mda_link_arbiter u_link (
+    .core_clk(core_clk),
+    .axi_clk(axi_clk),
+    .reset_request(reset_request),
+    .scan_en(1'b0),
+    .slice_enable(6'h3F),
+    .base(base),
+    .base_copy(base_copy),
+    .chain_valid(chain_valid[3]),
+    .chain_ready(chain_ready[3]),
+    .chain_data(chain_data[3]),
+    .chain_base(chain_base[3]),
+    .req_valid(req_valid),
+    .req_ready(req_ready),
+    .req_data(req_data),
+    .req_header(req_header),
+    .drop_line_count(drop_line_count),
+    .link_sequence(link_sequence),
+    .held(held[3])
+  );
+
+  // the monitors sample at the falling edge after edge cycle, so a transfer seen there happens at edge cycle + 1
+
+  // request channel: each lane's lines in order with their header, and the edges without a line
+  int link_tag;
+  int lines_checked;
+  int delivered [LANES];
+  int delivered_edge [LANES];
+  bit window_open;
+  logic [LANES-1:0] window_lanes;
+  int window_lines [LANES];
+  int window_idle;
+
+  int lane_sent;
+  logic [511:0] line_due;
+  logic [31:0] address_due;
+
+  always @(negedge core_clk) begin
+    if (req_ready === 1'b1 && req_valid === 1'b1) begin
+      lane_sent = req_data[39:32];
+      if (lane_sent >= LANES || delivered[lane_sent] >= issued[lane_sent]) begin
+        fail($sformatf("line %0d of lane %0d on the request channel, which that lane has not sent", req_data[31:0],
+                       lane_sent));
+      end else begin
+        line_due = make_line(lane_sent, delivered[lane_sent]);
+        address_due = base[32*(lane_sent/2) +: 32] + {24'd0, line_due[455:448]};
+        if (req_data !== line_due)
+          fail($sformatf("lane %0d: request line %0d differs from line %0d, the lane's next", lane_sent,
+                         req_data[31:0], delivered[lane_sent]));
+        if (req_header !== {link_tag[31:0], address_due})
+          fail($sformatf("lane %0d line %0d: header %h where %h is due", lane_sent, delivered[lane_sent], req_header,
+                         {link_tag[31:0], address_due}));
+        delivered[lane_sent]++;
+        delivered_edge[lane_sent] = cycle + 1;
+        lines_checked++;
+        if (window_open) begin
+          window_lines[lane_sent]++;
+          if (window_lanes[lane_sent] && delivered[lane_sent] == arrived[lane_sent])
+            window_open = 1'b0;
+        end
+      end
+      link_tag++;
+    end else if (req_ready === 1'b1 && window_open) begin
+      window_idle++;
+    end
+  end
+
+  // offers and chain register fill of each row, from the transfers at its ports
+  int chain_fill [3];
+  logic [LANES-1:0] valid_last;
+  logic [LANES-1:0] offer_last;
+  logic [LANES-1:0] waiting_last;
+  logic [LANES-1:0] repeat_held;
+  logic [2:0] above_last;
+  int repeat_offers;
+  int repeat_offers_held;
+
+  always @(negedge core_clk) begin
+    for (int row = 0; row < 3; row++) begin
+      logic [3:0] offer;
+      logic [3:0] requests;
+      logic lane_in;
+      logic chain_in;
+      logic chain_out;
+      offer = pub_ready[4*row +: 4];
+      requests = waiting_last[4*row +: 4] & ~offer_last[4*row +: 4];
+      lane_in = |(offer & pub_valid[4*row +: 4]);
+      chain_in = chain_valid[row] & chain_ready[row];
+      chain_out = chain_valid[row+1] & chain_ready[row+1];
+      if (row_reset[row] !== 1'b0) begin
+        chain_fill[row] = 0;
+        repeat_held[4*row +: 4] = 4'd0;
+      end else begin
+        if ($countones(offer) > 1)
+          fail($sformatf("row %0d offers one slot to lanes %b", row, offer));
+        if (offer != 4'd0 && chain_fill[row] >= 2)
+          fail($sformatf("row %0d offers a slot to lanes %b with its chain register full", row, offer));
+        if (lane_in && chain_in)
+          fail($sformatf("row %0d takes a lane's line and the chain's at one edge", row));
+        if (chain_valid[row+1] !== (chain_fill[row] != 0))
+          fail($sformatf("row %0d chain register valid %b holding %0d lines", row, chain_valid[row+1],
+                         chain_fill[row]));
+
+        // a lane that has delivered is offered the next slot again when no other lane of its row has its request
+        // flop set and the register above holds no line, and the slot after when its row's register had no room
+        for (int lane = 4 * row; lane < 4 * row + 4; lane++) begin
+          bit delivered_last;
+          delivered_last = valid_last[lane] && offer_last[lane];
+          if ((delivered_last || repeat_held[lane]) && (requests & ~(4'b1 << (lane % 4))) == 4'd0
+              && !above_last[row]) begin
+            if (chain_fill[row] < 2) begin
+              if (!offer[lane % 4] && delivered_last)
+                fail($sformatf("lane %0d delivered at edge %0d, alone in its row, not offered the slot at edge %0d",
+                               lane, cycle, cycle + 1));
+              else if (!offer[lane % 4])
+                fail($sformatf("lane %0d not offered the slot at edge %0d after the one before had no room", lane,
+                               cycle + 1));
+              repeat_offers += delivered_last;
+              repeat_offers_held += repeat_held[lane];
+              repeat_held[lane] = 1'b0;
+            end else begin
+              repeat_held[lane] = delivered_last;
+            end
+          end else begin
+            repeat_held[lane] = 1'b0;
+          end
+        end
+
+        chain_fill[row] = chain_fill[row] + lane_in + chain_in - chain_out;
+        if (chain_fill[row] > 2)
+          fail($sformatf("row %0d chain register given a third line", row));
+      end
+    end
+    above_last = {chain_valid[2], chain_valid[1], chain_valid[0]};
+    waiting_last = valid_last & ~offer_last;
+    valid_last = pub_valid;
+    offer_last = pub_ready;
+  end
+
+  // take bound: a line that appears after edge t while its lane holds no offer is taken at t + 3 at the
+  // earliest, or at t + 2 when the lane's previous line was taken at edge t
+  int appear_edge [LANES];
+  bit appear_after_take [LANES];
+  logic [LANES-1:0] valid_before;
+  logic [LANES-1:0] taken_before;
+  int bound_lines;
+  int bound_at_two;
+  int bound_at_three;
+
+  always @(negedge core_clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (port_reset_n !== 1'b1) begin
+        appear_edge[lane] = -1;
+      end else begin
+        if (pub_valid[lane] && (!valid_before[lane] || taken_before[lane])) begin
+          appear_edge[lane] = pub_ready[lane] ? -1 : cycle;
+          appear_after_take[lane] = taken_before[lane];
+        end
+        if (pub_valid[lane] && pub_ready[lane] && appear_edge[lane] >= 0) begin
+          int earliest;
+          earliest = appear_edge[lane] + (appear_after_take[lane] ? 2 : 3);
+          bound_lines++;
+          if (cycle + 1 < earliest)
+            fail($sformatf("lane %0d: line shown after edge %0d taken at edge %0d, before edge %0d", lane,
+                           appear_edge[lane], cycle + 1, earliest));
+          else if (cycle + 1 == appear_edge[lane] + 2)
+            bound_at_two++;
+          else if (cycle + 1 == appear_edge[lane] + 3)
+            bound_at_three++;
+          appear_edge[lane] = -1;
+        end
+      end
+    end
+    valid_before = pub_valid;
+    taken_before = pub_valid & pub_ready;
+  end
+
+  // stimulus steps just after each rising edge
+  task automatic step();
+    @(posedge core_clk);
+    #(period_ns / 8.0);
+  endtask
+
+  function automatic bit lanes_empty();
+    for (int lane = 0; lane < LANES; lane++)
+      if (delivered[lane] != arrived[lane])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  task automatic drain(int limit);
+    int waited;
+    waited = 0;
+    req_ready = 1'b1;
+    while (!lanes_empty() && waited < limit) begin
+      step();
+      waited++;
+    end
+    if (!lanes_empty())
+      fail($sformatf("lines still held after %0d cycles with req_ready high", limit));
+  endtask
+
+  // every line is sent before a reset, so the tag restarts with nothing in flight, and lines that a fault kept
+  // back are written off once the reset holds the publish ports
+  task automatic reset_chain();
+    drain(20000);
+    req_ready = 1'b0;
+    reset_request = 1'b1;
+    repeat (4) step();
+    for (int lane = 0; lane < LANES; lane++) begin
+      arrived[lane] = issued[lane];
+      delivered[lane] = issued[lane];
+    end
+    reset_request = 1'b0;
+    link_tag = 0;
+    repeat (3) step();
+  endtask
+
+  task automatic open_window(logic [LANES-1:0] lanes);
+    window_lanes = lanes;
+    window_idle = 0;
+    for (int lane = 0; lane < LANES; lane++)
+      window_lines[lane] = 0;
+    window_open = 1'b1;
+  endtask
+
+  // every subset of the lanes gets its lines behind a low req_ready, and once it rises, every edge with req_ready
+  // high must carry a line up to the one that takes the last line of the first lane to empty
+  task automatic backlog_pass(bit toggle, string name);
+    int subsets_idle;
+    int idle_edges;
+    int waited;
+    subsets_idle = 0;
+    idle_edges = 0;
+    for (int subset = 1; subset < (1 << LANES); subset++) begin
+      reset_chain();
+      for (int lane = 0; lane < LANES; lane++)
+        if (subset[lane])
+          arrived[lane] += BACKLOG_LINES;
+      repeat (SETTLE_CYCLES) step();
+      open_window(subset[LANES-1:0]);
+      waited = 0;
+      while (window_open && waited < 4 * LANES * BACKLOG_LINES) begin
+        req_ready = toggle ? !req_ready : 1'b1;
+        step();
+        waited++;
+      end
+      if (window_open)
+        fail($sformatf("lanes %03h, %s: no lane emptied after %0d cycles", subset, name, waited));
+      window_open = 1'b0;
+      if (window_idle != 0) begin
+        subsets_idle++;
+        idle_edges += window_idle;
+        fail($sformatf("lanes %03h, %s: %0d edges without a line", subset, name, window_idle));
+      end
+    end
+    $display("FIGURE backlog_idle_subsets_%s %0d", name, subsets_idle);
+    $display("FIGURE backlog_idle_edges_%s %0d", name, idle_edges);
+  endtask
+
+  task automatic test_backlog();
+    backlog_pass(1'b0, "ready_high");
+    backlog_pass(1'b1, "ready_toggling");
+  endtask
+
+  // all lanes backlogged, and each lane's lines up to the first lane to empty against a twelfth of them all
+  task automatic full_load(int ready_percent);
+    int waited;
+    int total;
+    int share;
+    int share_low;
+    int share_high;
+    reset_chain();
+    for (int lane = 0; lane < LANES; lane++)
+      arrived[lane] += FULL_LOAD_LINES;
+    repeat (SETTLE_CYCLES) step();
+    open_window('1);
+    waited = 0;
+    while (window_open && waited < 8 * LANES * FULL_LOAD_LINES) begin
+      req_ready = $urandom_range(0, 99) < ready_percent;
+      step();
+      waited++;
+    end
+    window_open = 1'b0;
+    total = 0;
+    for (int lane = 0; lane < LANES; lane++)
+      total += window_lines[lane];
+    share_low = 1 << 30;
+    share_high = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      share = (window_lines[lane] * LANES * 1000) / (total > 0 ? total : 1);
+      share_low = share < share_low ? share : share_low;
+      share_high = share > share_high ? share : share_high;
+      if (share < SHARE_LOW || share > SHARE_HIGH)
+        fail($sformatf("req_ready %0d%%: lane %0d sent %0d of %0d lines, %0d thousandths of its twelfth",
+                       ready_percent, lane, window_lines[lane], total, share));
+    end
+    $display("FIGURE full_load_lines_ready_%0d %0d", ready_percent, total);
+    $display("FIGURE full_load_share_low_ready_%0d %0d", ready_percent, share_low);
+    $display("FIGURE full_load_share_high_ready_%0d %0d", ready_percent, share_high);
+  endtask
+
+  // random arrivals at rates from none to one line a cycle, under back-pressure from none to heavy
+  task automatic test_take_bound();
+    int rates [6] = '{0, 10, 40, 90, 250, 1000};
+    int ready_percents [4] = '{100, 85, 50, 20};
+    int rate [LANES];
+    int ready_percent;
+    reset_chain();
+    for (int phase = 0; phase < 16; phase++) begin
+      for (int lane = 0; lane < LANES; lane++)
+        rate[lane] = rates[$urandom_range(0, 5)];
+      ready_percent = ready_percents[phase % 4];
+      repeat (1500) begin
+        for (int lane = 0; lane < LANES; lane++)
+          if ($urandom_range(0, 999) < rate[lane])
+            arrived[lane]++;
+        req_ready = $urandom_range(0, 99) < ready_percent;
+        step();
+      end
+      drain(20000);
+    end
+    $display("FIGURE take_bound_lines %0d", bound_lines);
+    $display("FIGURE take_bound_at_t2 %0d", bound_at_two);
+    $display("FIGURE take_bound_at_t3 %0d", bound_at_three);
+    if (bound_lines == 0)
+      fail("no line appeared on a lane without an offer");
+    full_load(100);
+    full_load(50);
+  endtask
+
+  // the backlogged lane holds four lines in the chain and output registers under a low req_ready, and a line
+  // appears on the second lane, in a row above, after edge t, with req_ready high from edge t + 2
+  int held_offer_cases;
+  int held_offer_misses;
+
+  task automatic held_offer_case(int backlogged, int second);
+    int appear;
+    int due;
+    int waited;
+    reset_chain();
+    arrived[backlogged] += 4;
+    repeat (SETTLE_CYCLES) step();
+    arrived[second] += 1;
+    waited = 0;
+    while (pub_valid[second] !== 1'b1 && waited < 10) begin
+      step();
+      waited++;
+    end
+    appear = cycle;
+    if (pub_ready[second] !== 1'b0)
+      fail($sformatf("lane %0d offered a slot before its first line", second));
+    step();
+    req_ready = 1'b1;
+
+    // taken into its row's chain register at t + 3 and one register further each edge, the line is due on the
+    // request channel at t + 7 - row, but not before the four lines ahead, which leave at t + 2 to t + 5
+    due = appear + 7 - second / 4;
+    due = due > appear + 6 ? due : appear + 6;
+    repeat (20) step();
+    held_offer_cases++;
+    $display("lane %0d behind lane %0d: line shown after edge %0d, sent at edge %0d, due at %0d", second,
+             backlogged, appear, delivered_edge[second], due);
+    if (delivered_edge[second] != due) begin
+      held_offer_misses++;
+      fail($sformatf("lane %0d behind lane %0d: line sent at edge %0d, due at %0d", second, backlogged,
+                     delivered_edge[second], due));
+    end
+  endtask
+
+  // lane 4 behind lane 8 first, then every lane of rows 1 and 2 behind every lane of a row above
+  task automatic test_held_offer();
+    held_offer_case(8, 4);
+    for (int backlogged = 4; backlogged < LANES; backlogged++)
+      for (int second = 0; second < 4 * (backlogged / 4); second++)
+        if (backlogged != 8 || second != 4)
+          held_offer_case(backlogged, second);
+    $display("FIGURE held_offer_cases %0d", held_offer_cases);
+    $display("FIGURE held_offer_misses %0d", held_offer_misses);
+  endtask
+
+  task automatic finish();
+    drain(20000);
+    $display("FIGURE repeat_offers %0d", repeat_offers);
+    $display("FIGURE repeat_offers_held %0d", repeat_offers_held);
+    $display("lines checked %0d", lines_checked);
+    if (lines_checked == 0)
+      fail("no line was checked");
+    if (failures == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL %0d errors", failures);
+    $finish;
+  endtask
+
+  // sequence
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    for (int slice = 0; slice < 6; slice++)
+      base[32*slice +: 32] = 32'h0100_0000 * (slice + 1) + 32'h0000_0340 * slice;
+    case (test_name)
+      "backlog": test_backlog();
+      "take_bound": test_take_bound();
+      "held_offer": test_held_offer();
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+    finish();
+  end
+
+  // watchdog
+  initial begin
+    #20000000;
+    $display("BENCH FAIL watchdog in %s at cycle %0d", test_name, cycle);
+    $finish;
+  end
+
+endmodule
