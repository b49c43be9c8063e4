--- a/tb/README.rst
+++ b/tb/README.rst
@@ -88,6 +88,25 @@
                            ``req_ready`` held high once the queues have settled. ``req_valid`` must be high at every
                            edge up to the one that takes the last line of the first lane to empty. Prints
                            ``FIGURE publish_idle_lanes_A_B``, the edges without a line, for each pair.
+``chain_slots``            the case of the design review's row C4: one lane of row 1 or 2 given changes to 56
+                           distinct lines from feed 0 while ``req_ready`` is low, then ``req_ready`` held high while
+                           feed 1 gives a lane of a row above a change to a new line every 2 to 8 cycles, in 16
+                           cases. ``req_valid`` must be high at every edge up to the one that takes the backlogged
+                           lane's last line. Prints ``FIGURE chain_slots_lanes_B_S_every_N``, the edges without a
+                           line, for backlogged lane B, sparse lane S and spacing N.
+``repeat_offer``           the case of the design review's row C5: twelve cases of two to four lanes of one row,
+                           four for each row, given changes to different numbers of distinct lines while
+                           ``req_ready`` is low (lane k of the row from feed k), then ``req_ready`` held high.
+                           ``req_valid`` must be high at every edge up to the one that takes the last line of the
+                           lane that holds the most. Prints ``FIGURE repeat_offer_case_N``, the edges without a
+                           line.
+``lane_shares``            eight rounds, each giving every lane 75 changes to distinct lines over two feeds in an
+                           order drawn for the round, with ``req_ready`` low for 2,500 cycles and then high. Up to
+                           the edge that takes the last line of the first lane to empty, every edge must carry a
+                           line. With one lane per slice every window of 30 lines must hold 8 lines of each lane of
+                           row 0, 4 of row 1 and 3 of row 2, and with two lanes every window of 12 lines must hold
+                           one line of each lane, within the tolerance below. Prints
+                           ``FIGURE lane_shares_round_R``, the largest difference in any window.
 =========================  =========================================================================================
 
 Every top run also checks the following: header address equal to the base in force plus instrument [7:0], tags
@@ -115,6 +134,32 @@
 accepts either outcome there, and the reset runs send only updates that repeat the stored fields while such a
 window is open, so either outcome leaves the same book.
 
+In run names and figures the lanes are numbered 2 × slice + bank. With one lane per slice that lane takes the lines
+of both banks, so ``repeat_offer`` adds the counts of a slice's two banks in that build, and ``lane_shares``
+numbers its lanes by slice.
+
+The tolerance of ``lane_shares`` follows from the weighted round-robin. With one lane per slice and every lane
+backlogged, row 0 serves its two lanes in turn, row 1 its two lanes and the chain's four slots, and row 2 its two
+lanes and the chain's eight slots, each in a fixed order. Each slot of the chain takes the next line of the register
+above, so the request channel repeats a pattern of 30 lines, and any 30 consecutive lines hold exactly 8 lines of
+each lane of row 0, 4 of row 1 and 3 of row 2. The exceptions are the 8 lines that the output register and the three
+chain registers hold when ``req_ready`` rises, which entered while the lanes were still filling. All of them leave
+within the first 30 lines, so a lane's count may differ from its share by up to 8 in the first window and must be
+exact in every later one. At its share a lane of row 0 with 75 lines completes 9 windows before it empties, and the
+run fails on fewer than 8.
+
+With two lanes per slice and every lane backlogged, each lane receives one twelfth of the request channel (the
+specification, section Publish chain and weighted round-robin). Row 0 serves its four lanes in turn, row 1 its four
+lanes and the chain's four slots, and row 2 its four lanes and the chain's eight slots, each in a fixed order. Any
+eight consecutive lines of row 1 hold one line of each of its lanes and four consecutive lines of row 0, one of each
+of its lanes, so any 12 consecutive lines on the request channel hold exactly one line of each of the twelve lanes.
+The 8 lines held when ``req_ready`` rises delay this pattern. The output register and row 2's chain register send
+theirs as lines 1 to 4. Row 1 sends its own two first, and row 0's two follow at its first two chain slots, after at
+most its four lanes, so they are at most row 1's eighth line. Row 2 takes the lines of row 1 at its chain slots,
+after at most its four lanes, and so sends the eighth as line 16 at the latest. A lane's count may therefore differ
+from its share by up to 8 in the first two windows of 12 lines and must be exact in every later one. A lane with 75
+lines completes 74 windows at its share and 66 when it also held all 8 lines, so the run fails on fewer than 66.
+
 Slice runs
 ==========
 
--- a/tb/mda_tb.sv
+++ b/tb/mda_tb.sv
@@ -1,4 +1,5 @@
 `timescale 1ns/1ps
+`include "mda_defs.vh"
 
 class top_stimulus;
   mda_ref_pkg::mda_book book;
@@ -139,6 +140,7 @@
   import mda_ref_pkg::*;
 
   localparam real TOD_PERIOD = 3.2;
+  localparam int LANES = `MDA_LANES;
   localparam int REG_ENABLE = 16'h20;
   localparam int REG_STATUS = 16'h24;
   localparam int REG_DROP_INVALID = 16'h30;
@@ -1843,6 +1845,333 @@
       publish_pair(c % 4, pairs[c][0], pairs[c][1]);
   endtask
 
+  // lanes are 2 x slice + bank, and one lane per slice takes both banks
+  function automatic int lane_key(int lane);
+    return LANES == 2 ? lane : lane / 2;
+  endfunction
+
+  function automatic bit [10:0] lane_instrument(int lane, int line);
+    return {3'(lane / 2), 1'(lane % 2), 7'(line)};
+  endfunction
+
+  // backlog behind a low req_ready
+  task automatic hold_lanes(int lanes [4], int counts [4], string name);
+    int start [4];
+    int first_line;
+    int waited;
+    bit pending;
+    drain(2000);
+    req_ready_percent = 0;
+    wait_cycles(2);
+    for (int feed = 0; feed < 4; feed++) begin
+      start[feed] = feed_accepts[feed];
+      first_line = $urandom_range(0, 128 - counts[feed]);
+      for (int line = 0; line < counts[feed]; line++)
+        feed_queue[feed].push_back(stimulus.word(lane_instrument(lanes[feed], first_line + line), SIDE_TRADE,
+                                                 {$urandom, $urandom}, $urandom));
+    end
+    waited = 0;
+    pending = 1'b1;
+    while (pending && waited < 1000) begin
+      @(posedge core_clk);
+      waited++;
+      pending = 1'b0;
+      for (int feed = 0; feed < 4; feed++)
+        if (feed_accepts[feed] - start[feed] < counts[feed])
+          pending = 1'b1;
+    end
+    if (pending)
+      fail($sformatf("%s: updates not accepted with req_ready low", name));
+    wait_cycles(40);
+  endtask
+
+  // chain slots under a sparse lane
+  localparam int CHAIN_BACKLOG_LINES = 56;
+
+  task automatic chain_slots_case(int backlogged, int sparse, int spacing);
+    int lanes [4];
+    int counts [4];
+    int sent_backlogged;
+    int sent_sparse;
+    int sparse_line;
+    int cycles;
+    int idle;
+    int other;
+    int waited;
+    string name;
+    name = $sformatf("lane %0d backlogged, lane %0d every %0d cycles", backlogged, sparse, spacing);
+    lanes = '{backlogged, sparse, 0, 0};
+    counts = '{CHAIN_BACKLOG_LINES, 0, 0, 0};
+    hold_lanes(lanes, counts, name);
+
+    // sparse changes start with req_ready
+    sent_backlogged = 0;
+    sent_sparse = 0;
+    sparse_line = 0;
+    cycles = 0;
+    idle = 0;
+    other = 0;
+    waited = 0;
+    req_ready_percent = 100;
+    while (sent_backlogged < CHAIN_BACKLOG_LINES && waited < 1000) begin
+      @(negedge core_clk);
+      waited++;
+      if (req_ready !== 1'b1)
+        continue;
+      if (cycles % spacing == 0) begin
+        feed_queue[1].push_back(stimulus.word(lane_instrument(sparse, sparse_line % 128), SIDE_TRADE,
+                                              {$urandom, $urandom}, $urandom));
+        sparse_line++;
+      end
+      cycles++;
+      if (req_valid !== 1'b1)
+        idle++;
+      else if (req_data[458:455] == backlogged[3:0])
+        sent_backlogged++;
+      else if (req_data[458:455] == sparse[3:0])
+        sent_sparse++;
+      else
+        other++;
+    end
+    $display("%s: %0d and %0d lines in %0d cycles, %0d cycles without a line", name, sent_backlogged, sent_sparse,
+             cycles, idle);
+    $display("FIGURE chain_slots_lanes_%0d_%0d_every_%0d %0d", backlogged, sparse, spacing, idle);
+    if (waited >= 1000)
+      fail($sformatf("%s: %0d of %0d lines sent after %0d cycles", name, sent_backlogged, CHAIN_BACKLOG_LINES,
+                     cycles));
+    else if (idle != 0)
+      fail($sformatf("%s: %0d of %0d cycles without a line while the backlogged lane held lines", name, idle,
+                     cycles));
+    if (other != 0)
+      fail($sformatf("%s: %0d lines of other lanes", name, other));
+    drain(2000);
+  endtask
+
+  // backlogged lane in row 1 or 2, sparse lane above
+  task automatic test_chain_slots();
+    int cases [16][3] = '{'{5, 3, 3}, '{5, 3, 4}, '{5, 3, 2}, '{5, 3, 5}, '{5, 3, 6}, '{5, 3, 8}, '{11, 0, 2},
+                          '{11, 0, 3}, '{11, 0, 4}, '{9, 6, 3}, '{9, 6, 4}, '{9, 6, 6}, '{4, 1, 5}, '{4, 1, 8},
+                          '{10, 2, 3}, '{10, 2, 4}};
+    configure(4'hF, 6'h3F);
+    wait_time_valid();
+    foreach (cases[c])
+      chain_slots_case(cases[c][0], cases[c][1], cases[c][2]);
+  endtask
+
+  // lanes of one row emptying in turn
+  task automatic repeat_offer_case(int number, int row, int counts [4]);
+    int lanes [4];
+    int held [12];
+    int sent [12];
+    int largest;
+    int lane;
+    int key;
+    int cycles;
+    int idle;
+    int other;
+    int waited;
+    string name;
+    name = $sformatf("case %0d, lanes %0d to %0d with %0d, %0d, %0d and %0d lines", number, 4 * row, 4 * row + 3,
+                     counts[0], counts[1], counts[2], counts[3]);
+    held = '{default: 0};
+    sent = '{default: 0};
+    for (int k = 0; k < 4; k++) begin
+      lanes[k] = 4 * row + k;
+      key = lane_key(lanes[k]);
+      held[key] += counts[k];
+    end
+    largest = 0;
+    foreach (held[k])
+      if (held[k] > held[largest])
+        largest = k;
+    hold_lanes(lanes, counts, name);
+
+    cycles = 0;
+    idle = 0;
+    other = 0;
+    waited = 0;
+    req_ready_percent = 100;
+    while (sent[largest] < held[largest] && waited < 1000) begin
+      @(negedge core_clk);
+      waited++;
+      if (req_ready !== 1'b1)
+        continue;
+      cycles++;
+      lane = req_data[458:455];
+      if (req_valid !== 1'b1)
+        idle++;
+      else if (lane / 4 != row || counts[lane % 4] == 0)
+        other++;
+      else begin
+        key = lane_key(lane);
+        sent[key]++;
+      end
+    end
+    $display("%s: %0d lines in %0d cycles, %0d cycles without a line", name, cycles - idle, cycles, idle);
+    $display("FIGURE repeat_offer_case_%0d %0d", number, idle);
+    if (waited >= 1000)
+      fail($sformatf("%s: %0d of %0d lines of the largest lane sent after %0d cycles", name, sent[largest],
+                     held[largest], cycles));
+    else if (idle != 0)
+      fail($sformatf("%s: %0d of %0d cycles without a line before the largest lane emptied", name, idle, cycles));
+    if (other != 0)
+      fail($sformatf("%s: %0d lines of other lanes", name, other));
+    drain(2000);
+  endtask
+
+  // lane k of the row on feed k
+  task automatic test_repeat_offer();
+    int cases [12][5] = '{'{0, 0, 56, 25, 26}, '{0, 40, 0, 0, 12}, '{0, 30, 20, 45, 10}, '{0, 0, 0, 33, 17},
+                          '{1, 12, 46, 0, 0}, '{1, 0, 25, 38, 0}, '{1, 21, 9, 14, 40}, '{1, 5, 0, 0, 44},
+                          '{2, 28, 0, 27, 0}, '{2, 0, 60, 3, 0}, '{2, 16, 31, 24, 8}, '{2, 0, 19, 0, 36}};
+    configure(4'hF, 6'h3F);
+    wait_time_valid();
+    foreach (cases[c])
+      repeat_offer_case(c + 1, cases[c][0], '{cases[c][1], cases[c][2], cases[c][3], cases[c][4]});
+  endtask
+
+  // shares under full load
+  localparam int SHARE_LINES = 75;
+  localparam int SHARE_ROUNDS = 8;
+
+  // one lane per slice, a pattern of 30 lines
+  localparam int SHARE_WINDOW = 30;
+
+  // the output register and the three chain registers hold 8 lines when req_ready rises, which entered while the
+  // lanes were filling and all leave within the first window, so only that window may be off by up to 8 lines
+  localparam int SHARE_FIRST_TOLERANCE = 8;
+  localparam int SHARE_WINDOWS_LEAST = 8;
+
+  // two lanes per slice, a pattern of 12 lines
+  localparam int SHARE_LANE_WINDOW = 12;
+
+  // the 8 lines held when req_ready rises delay the pattern and can leave as late as line 16, so the first two
+  // windows may be off by up to 8 lines
+  localparam int SHARE_LANE_TOLERANT_WINDOWS = 2;
+  localparam int SHARE_LANE_WINDOWS_LEAST = 66;
+
+  task automatic lane_shares_round(int round);
+    int expected [$];
+    int order [$];
+    int first_line [$];
+    int sent [$];
+    int window [$];
+    int window_lines;
+    int tolerant_windows;
+    int windows_least;
+    int in_window;
+    int windows;
+    int worst;
+    int deviation;
+    int lane;
+    bit [10:0] instrument;
+    int cycles;
+    int idle;
+    int waited;
+    bit held_all;
+    string counts;
+
+    // lines of each lane in a window
+    if (LANES == 2) begin
+      expected = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
+      window_lines = SHARE_LANE_WINDOW;
+      tolerant_windows = SHARE_LANE_TOLERANT_WINDOWS;
+      windows_least = SHARE_LANE_WINDOWS_LEAST;
+    end else begin
+      expected = '{8, 8, 4, 4, 3, 3};
+      window_lines = SHARE_WINDOW;
+      tolerant_windows = 1;
+      windows_least = SHARE_WINDOWS_LEAST;
+    end
+    drain(4000);
+    req_ready_percent = 0;
+    wait_cycles(2);
+
+    // each lane on two feeds, order drawn per round
+    foreach (expected[l])
+      order.push_back(l);
+    order.shuffle();
+    foreach (expected[l])
+      first_line.push_back($urandom_range(0, 255));
+    for (int k = 0; k < SHARE_LINES; k++)
+      foreach (order[j]) begin
+        lane = order[j];
+        instrument = LANES == 2 ? lane_instrument(lane, first_line[lane] + k) : {3'(lane), 8'(first_line[lane] + k)};
+        feed_queue[(j + 2 * k) % 4].push_back(stimulus.word(instrument, SIDE_TRADE, {$urandom, $urandom}, $urandom));
+      end
+    wait_cycles(2500);
+
+    foreach (expected[l]) begin
+      sent.push_back(0);
+      window.push_back(0);
+    end
+    in_window = 0;
+    windows = 0;
+    worst = 0;
+    cycles = 0;
+    idle = 0;
+    waited = 0;
+    held_all = 1'b1;
+    req_ready_percent = 100;
+    while (held_all && waited < 4000) begin
+      @(negedge core_clk);
+      waited++;
+      if (req_ready !== 1'b1)
+        continue;
+      cycles++;
+      if (req_valid !== 1'b1) begin
+        idle++;
+        continue;
+      end
+      lane = LANES == 2 ? req_data[458:455] : req_data[458:456];
+      sent[lane]++;
+      window[lane]++;
+      in_window++;
+      if (sent[lane] == SHARE_LINES)
+        held_all = 1'b0;
+      if (in_window == window_lines) begin
+        windows++;
+        foreach (window[s]) begin
+          deviation = window[s] > expected[s] ? window[s] - expected[s] : expected[s] - window[s];
+          worst = deviation > worst ? deviation : worst;
+          if (deviation > (windows <= tolerant_windows ? SHARE_FIRST_TOLERANCE : 0))
+            fail($sformatf("round %0d: lane %0d sent %0d of lines %0d to %0d, due %0d", round, s, window[s],
+                           window_lines * (windows - 1) + 1, window_lines * windows, expected[s]));
+          window[s] = 0;
+        end
+        in_window = 0;
+      end
+    end
+    foreach (sent[s])
+      if (s == 0)
+        counts = $sformatf("%0d", sent[s]);
+      else if (s == sent.size() - 1)
+        counts = {counts, $sformatf(" and %0d", sent[s])};
+      else
+        counts = {counts, $sformatf(", %0d", sent[s])};
+    $display("round %0d: %0d windows, lines per lane %s in %0d cycles, %0d without a line", round, windows, counts,
+             cycles, idle);
+    $display("FIGURE lane_shares_round_%0d %0d", round, worst);
+    if (waited >= 4000)
+      fail($sformatf("round %0d: no lane emptied after %0d cycles", round, cycles));
+    else if (windows < windows_least)
+      fail($sformatf("round %0d: a lane emptied after %0d windows", round, windows));
+    if (idle != 0)
+      fail($sformatf("round %0d: %0d of %0d cycles without a line while every lane held lines", round, idle, cycles));
+    drain(4000);
+  endtask
+
+  task automatic test_lane_shares();
+    if (LANES != 1 && LANES != 2) begin
+      fail($sformatf("the run checks one or two lanes per slice, and this build has %0d", LANES));
+      return;
+    end
+    configure(4'hF, 6'h3F);
+    wait_time_valid();
+    for (int round = 0; round < SHARE_ROUNDS; round++)
+      lane_shares_round(round);
+  endtask
+
   // sequence
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1896,6 +2225,9 @@
       "feed_counters_reset": test_feed_counters_reset();
       "feed_counters_wrap": test_feed_counters_wrap();
       "publish_rows": test_publish_rows();
+      "chain_slots": test_chain_slots();
+      "repeat_offer": test_repeat_offer();
+      "lane_shares": test_lane_shares();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish();
