--- a/tb/README.rst	2026-12-27 19:24:03.724117532 +0000
+++ b/tb/README.rst	2026-12-27 19:24:03.726749749 +0000
@@ -83,6 +83,11 @@
 ``feed_counters_wrap``     the four counts loaded a few below 2\ :sup:`32` at a quiet edge, then each feed counted
                            across the wrap in turn with its count read back to back, and the reconciliation checked
                            across the wrap.
+``publish_rows``           two lanes in different rows, for each pair of rows twice and every lane once, each lane
+                           given changes to 40 distinct lines from its own feed while ``req_ready`` is low, then
+                           ``req_ready`` held high once the queues have settled. ``req_valid`` must be high at every
+                           edge up to the one that takes the last line of the first lane to empty. Prints
+                           ``FIGURE publish_idle_lanes_A_B``, the edges without a line, for each pair.
 =========================  =========================================================================================
 
 Every top run also checks the following: header address equal to the base in force plus instrument [7:0], tags
--- a/tb/mda_tb.sv	2026-12-27 19:24:03.724035108 +0000
+++ b/tb/mda_tb.sv	2026-12-27 19:24:03.726632680 +0000
@@ -1759,6 +1759,90 @@
     idle_point();
   endtask
 
+  // two lanes in different rows backlogged behind req_ready, then released: while both still hold lines the
+  // channel must carry one on every edge, counted up to the edge that takes the last line of the first lane to empty
+  localparam int PUBLISH_LINES = 40;
+
+  task automatic publish_pair(int feed_first, int lane_first, int lane_second);
+    int lanes [2];
+    int feeds [2];
+    int start [2];
+    int sent [2];
+    int first_line;
+    int waited;
+    int cycles;
+    int idle;
+    int other;
+    string name;
+    lanes = '{lane_first, lane_second};
+    feeds = '{feed_first, (feed_first + 1) % 4};
+    name = $sformatf("rows %0d and %0d, lanes %0d and %0d", lanes[0] / 4, lanes[1] / 4, lanes[0], lanes[1]);
+    drain(2000);
+    req_ready_percent = 0;
+    wait_cycles(2);
+
+    // changes to distinct lines, so each lane holds one line per update
+    for (int k = 0; k < 2; k++) begin
+      start[k] = feed_accepts[feeds[k]];
+      first_line = $urandom_range(0, 128 - PUBLISH_LINES);
+      for (int line = 0; line < PUBLISH_LINES; line++)
+        feed_queue[feeds[k]].push_back(stimulus.word({lanes[k][3:0], 7'(first_line + line)}, SIDE_TRADE,
+                                                     {$urandom, $urandom}, $urandom));
+    end
+    waited = 0;
+    while (waited < 1000 && (feed_accepts[feeds[0]] - start[0] < PUBLISH_LINES
+                             || feed_accepts[feeds[1]] - start[1] < PUBLISH_LINES)) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (waited >= 1000)
+      fail($sformatf("%s: updates not accepted with req_ready low", name));
+    wait_cycles(40);
+
+    // req_ready held high from the next edge
+    sent = '{0, 0};
+    cycles = 0;
+    idle = 0;
+    other = 0;
+    waited = 0;
+    req_ready_percent = 100;
+    while (sent[0] < PUBLISH_LINES && sent[1] < PUBLISH_LINES && waited < 1000) begin
+      @(negedge core_clk);
+      waited++;
+      if (req_ready !== 1'b1)
+        continue;
+      cycles++;
+      if (req_valid !== 1'b1)
+        idle++;
+      else if (req_data[458:455] == lanes[0][3:0])
+        sent[0]++;
+      else if (req_data[458:455] == lanes[1][3:0])
+        sent[1]++;
+      else
+        other++;
+    end
+    $display("%s: %0d and %0d lines in %0d cycles, %0d cycles without a line", name, sent[0], sent[1], cycles, idle);
+    $display("FIGURE publish_idle_lanes_%0d_%0d %0d", lanes[0], lanes[1], idle);
+    if (waited >= 1000)
+      fail($sformatf("%s: %0d and %0d of %0d lines sent after %0d cycles", name, sent[0], sent[1], PUBLISH_LINES,
+                     cycles));
+    else if (idle != 0)
+      fail($sformatf("%s: %0d of %0d cycles without a line while both lanes held lines (%0d and %0d lines sent)",
+                     name, idle, cycles, sent[0], sent[1]));
+    if (other != 0)
+      fail($sformatf("%s: %0d lines of other lanes", name, other));
+    drain(2000);
+  endtask
+
+  // each pair of rows twice, every lane once
+  task automatic test_publish_rows();
+    int pairs [6][2] = '{'{1, 6}, '{4, 11}, '{2, 8}, '{3, 5}, '{7, 10}, '{0, 9}};
+    configure(4'hF, 6'h3F);
+    wait_time_valid();
+    foreach (pairs[c])
+      publish_pair(c % 4, pairs[c][0], pairs[c][1]);
+  endtask
+
   // sequence
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1811,6 +1895,7 @@
       "feed_counters": test_feed_counters();
       "feed_counters_reset": test_feed_counters_reset();
       "feed_counters_wrap": test_feed_counters_wrap();
+      "publish_rows": test_publish_rows();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish();
