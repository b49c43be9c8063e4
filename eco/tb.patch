diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-26 06:34:08.521830704 +0000
+++ b/tb/README.rst	2026-12-26 06:34:08.529893503 +0000
@@ -70,13 +70,40 @@
                            (either merge order), and one feed's order kept beside another feed on the same lane.
 ``drain``                  ``STATUS`` drained stays 0 while ``req_ready`` holds lines of the slice, lines sent and
                            dropped add up, no line goes to the old base, and slices drain under full traffic.
+``feed_counters``          four feeds at full rate with 10% invalid updates under ``req_ready`` back-pressure, feeds
+                           and then slices disabled in turn (no update of a slice offered near its enable change),
+                           and ``req_ready`` held low for 500 cycles and then drained. A disabled feed's count must
+                           stand still, and at each idle point the rise of the four counts together must equal the
+                           updates merged plus the rise of ``DROP_INVALID`` and ``DROP_DISABLED``.
+``feed_counters_reset``    core reset alone in mid-traffic, ten times, with a read accepted at each of the first ten
+                           edges after the port falls (0 from the seventh), then the AXI reset alone, the
+                           time-of-day reset alone, and the core and AXI resets together. After each a read is
+                           offered in the first cycle after the reset ends and checked against the specification's
+                           table of feed counters across resets.
+``feed_counters_wrap``     the four counts loaded a few below 2\ :sup:`32` at a quiet edge, then each feed counted
+                           across the wrap in turn with its count read back to back, and the reconciliation checked
+                           across the wrap.
 =========================  =========================================================================================
 
 Every top run also checks the following: header address equal to the base in force plus instrument [7:0], tags
 consecutive from 0 after each core reset, no more than the two output-register lines of a slice after its disable
 and none after it read as drained, request lines held until ``req_ready``, feed ready low in reset, while the time
 is invalid and while the feed is disabled, AXI readies low in reset, the write address and data accepted together,
-``OKAY`` responses, readable registers equal to what was written, and at the end every counter and ``STATUS``.
+``OKAY`` responses, readable registers equal to what was written, every read of a ``FEEDN_ACCEPTED`` register, and
+at the end every counter and ``STATUS``.
+
+The model keeps the edge of every transfer on each feed port and the edges at which the core reset (its fourth
+edge) or a load set a count, and gives the count that a read accepted at edge C must return. ``axi_clk`` rises
+after ``core_clk`` here, so the bench is the zero-delay case of the read rule and expects the transfers up to
+C − 3 and none after.
+
+Traffic would take 3.7 s of core time to wrap a count, so ``feed_counters_wrap`` loads the count registers
+(``feed_count[f].u_accepted.total`` in ``mda_top``) by a ``force`` held over one ``core_clk`` edge at which no
+transfer is in flight, and releases them. A register keeps the loaded value until it next counts, and the model is
+given the same load at the same edge. The load changes no logic, so the increment, the copy on ``axi_clk`` and the
+read multiplexer that the run checks across the wrap are the design's own, and every count is read through the AXI
+port. This is the only place where the bench reaches inside the design, so the bench builds only on the RTL of
+release 1.1.
 
 Around an enable change or an AXI reset the specification leaves some outcomes open: the core sees the new value
 within four edges, and updates held under back-pressure may reach a disabled slice and publish. The scoreboard
diff -ruN a/tb/mda_tb.sv b/tb/mda_tb.sv
--- a/tb/mda_tb.sv	2026-12-26 06:34:08.522116450 +0000
+++ b/tb/mda_tb.sv	2026-12-26 06:34:08.673337429 +0000
@@ -145,6 +145,11 @@
   localparam int REG_DROP_DISABLED = 16'h34;
   localparam int REG_DROP_LINES = 16'h38;
   localparam int REG_LINK_SEQ = 16'h3C;
+  localparam int REG_FEED_ACCEPTED [4] = '{16'h18, 16'h1C, 16'h28, 16'h2C};
+
+  // axi_clk rises after core_clk here, so a copy on axi_clk takes the count after the coinciding core edge and a
+  // read accepted at edge C sees the transfers up to C - 3, one edge later than in silicon
+  localparam int FEED_READ_LAG = 3;
 
   real period_ns = 0.8696;
   real axi_offset_ns;
@@ -266,6 +271,20 @@
   bit [31:0] expected_tag;
   bit tag_restart;
 
+  // feed counters
+  mda_feed_counts feed_counts;
+  int feed_reads;
+  int feed_reads_on_change;
+  int merged_count;
+  bit idle_known;
+  bit [31:0] idle_accepted [4];
+  bit [31:0] idle_invalid;
+  bit [31:0] idle_disabled;
+  int idle_merged;
+  int idle_points;
+  bit [31:0] feed_preload [4];
+  bit [31:0] feed_values [4];
+
   // time and reset tracking
   int core_cycle;
   int axi_cycle;
@@ -275,6 +294,8 @@
   int tod_release_edges = 1000;
   int axi_reset_edges;
   int axi_release_edges = 1000;
+  int core_reset_start;
+  int last_read_edge;
   real release_time;
   bit waiting_ready;
   real stamp_lag;
@@ -343,6 +364,12 @@
     if (!core_rst_n) begin
       core_reset_edges++;
       core_release_edges = 0;
+      if (core_reset_edges == 1)
+        core_reset_start = core_cycle - 1;
+
+      // the core logic, and with it the feed counts, is reset from the fourth edge
+      if (core_reset_edges == 4)
+        feed_counts.core_reset(core_cycle);
     end else begin
       core_reset_edges = 0;
       core_release_edges++;
@@ -397,6 +424,7 @@
       return;
     end
     update = pack_update(word, 64'd0);
+    merged_count++;
     void'(board.accept(update));
     recent_sequence.push_back(word[63:32]);
     recent_time.push_back(edge_time);
@@ -494,6 +522,7 @@
       end
       if (feed_valid[feed] && feed_ready[feed] === 1'b1) begin
         on_accept(feed, feed_data[feed], edge_time, edge_index);
+        feed_counts.transfer(feed, edge_index);
         feed_accepts[feed]++;
         offered[feed] = 1'b0;
         if (waiting_ready) begin
@@ -673,11 +702,14 @@
     #0.1 s_axi_bready = 1'b0;
   endtask
 
-  task automatic axi_read(bit [15:0] address, output bit [31:0] data);
+  task automatic axi_read(bit [15:0] address, output bit [31:0] data, input bit at_once = 1'b0);
     int read_edge;
+    int core_edge;
     data = 32'hDEAD_BEEF;
-    @(posedge axi_clk);
-    #0.1;
+    if (!at_once) begin
+      @(posedge axi_clk);
+      #0.1;
+    end
     if (!axi_rst_n)
       return;
     s_axi_araddr = address;
@@ -693,6 +725,8 @@
     end
     read_edge = axi_cycle + 1;
     @(posedge axi_clk);
+    core_edge = core_cycle;
+    last_read_edge = core_edge;
     #0.1;
     s_axi_arvalid = 1'b0;
     s_axi_rready = $urandom_range(0, 2) != 0;
@@ -713,10 +747,11 @@
     #0.1 s_axi_rready = 1'b0;
 
     // registers with a known value
-    if (address[15:6] != 0 || address[5:2] inside {6, 7, 10, 11, [15:15]}) begin
-      if (address[15:6] != 0 || address[5:2] inside {6, 7, 10, 11})
-        if (data !== 32'd0)
-          fail($sformatf("unmapped address %h read %h", address, data));
+    if (address[15:6] != 0) begin
+      if (data !== 32'd0)
+        fail($sformatf("unmapped address %h read %h", address, data));
+    end else if (address[5:2] inside {6, 7, 10, 11}) begin
+      check_feed_read(int'(address[5:2]) - (address[5:2] < 10 ? 6 : 8), data, core_edge);
     end else if (address[5:2] <= 5 || address[5:2] == 8) begin
       if (data !== registers[address[5:2]].value_before(read_edge))
         fail($sformatf("register %h read %h, expected %h", address, data,
@@ -734,6 +769,22 @@
     end
   endtask
 
+  // a read of FEEDN_ACCEPTED accepted at edge C holds every transfer up to C - FEED_READ_LAG and none after
+  function void check_feed_read(int feed, bit [31:0] value, int read_edge);
+    bit [31:0] expected;
+    bit [31:0] earlier;
+    bit [31:0] later;
+    expected = feed_counts.count_through(feed, read_edge - FEED_READ_LAG);
+    earlier = feed_counts.count_through(feed, read_edge - FEED_READ_LAG - 1);
+    later = feed_counts.count_through(feed, read_edge - FEED_READ_LAG + 1);
+    feed_reads++;
+    if (earlier != expected && later != expected)
+      feed_reads_on_change++;
+    if (value !== expected)
+      fail($sformatf("FEED%0d_ACCEPTED accepted at edge %0d reads %0d, expected %0d (%0d an edge earlier, %0d later)",
+                     feed, read_edge, value, expected, earlier, later));
+  endfunction
+
   task automatic wait_cycles(int count);
     repeat (count) @(posedge core_clk);
   endtask
@@ -748,10 +799,18 @@
   // resets, asserted between clock edges
   task automatic pulse_core(int cycles);
     #($urandom_range(50, 800) / 1000.0);
+    core_reset_fall();
+    #(cycles * period_ns);
+    core_reset_release();
+  endtask
+
+  function void core_reset_fall();
     core_rst_n = 1'b0;
     board.core_reset();
     tag_restart = 1'b1;
-    #(cycles * period_ns);
+  endfunction
+
+  function void core_reset_release();
     core_rst_n = 1'b1;
     reset_released();
     expected_invalid = 0;
@@ -760,7 +819,7 @@
     expected_lines_dropped = 0;
     lines_dropped_known = 1'b1;
     link_count = 0;
-  endtask
+  endfunction
 
   task automatic pulse_axi(int cycles);
     #($urandom_range(50, 1600) / 1000.0);
@@ -846,6 +905,14 @@
     expected_lines_dropped = value;
     lines_dropped_known = 1'b1;
     check_counter(REG_LINK_SEQ, link_count, 0, "LINK_SEQ");
+    read_feed_counts(4);
+  endtask
+
+  // reads of the four feed counters in turn, each checked by axi_read
+  task automatic read_feed_counts(int count);
+    bit [31:0] value;
+    for (int k = 0; k < count; k++)
+      axi_read(16'(REG_FEED_ACCEPTED[k % 4]), value);
   endtask
 
   task automatic finish();
@@ -860,7 +927,7 @@
     for (int s = 0; s < 6; s++)
       if (status[s] !== !slice_on[s])
         fail($sformatf("slice %0d drained bit %0d at the end", s, status[s]));
-    $display("accepted %0d lines checked %0d", accepted_total, board.lines_checked);
+    $display("accepted %0d lines checked %0d feed counter reads %0d", accepted_total, board.lines_checked, feed_reads);
     if (board.lines_checked == 0)
       fail("no line was checked");
     if (failures == 0)
@@ -1061,9 +1128,9 @@
   task automatic test_axi();
     bit [31:0] value;
     bit [15:0] address;
-    bit [15:0] unmapped [$] = '{16'h18, 16'h1C, 16'h28, 16'h2C, 16'h40, 16'h100, 16'h1000, 16'hFFFC};
+    bit [15:0] unmapped [$] = '{16'h40, 16'h100, 16'h1000, 16'hFFFC};
 
-    // reset values and unmapped addresses
+    // reset values, feed counters and unmapped addresses
     wait_time_valid();
     wait_cycles(8);
     for (int r = 0; r < 16; r++)
@@ -1071,6 +1138,7 @@
     axi_read(REG_STATUS, value);
     if (value !== 32'h13F)
       fail($sformatf("STATUS after reset reads %h", value));
+    read_feed_counts(4);
     foreach (unmapped[k])
       axi_read(unmapped[k], value);
 
@@ -1082,6 +1150,7 @@
       for (int r = 0; r < 16; r++)
         axi_read(16'(4 * r), value);
       axi_write(16'h24 + 4 * $urandom_range(0, 7), $urandom);
+      axi_write(16'(REG_FEED_ACCEPTED[$urandom_range(0, 3)]), $urandom);
       axi_write(unmapped[$urandom_range(0, unmapped.size() - 1)], $urandom);
       axi_write(16'h40 + 4 * $urandom_range(0, 5), $urandom);
       for (int r = 0; r < 16; r++)
@@ -1408,6 +1477,288 @@
     review_feed_order();
   endtask
 
+  // between idle points the four counts together rise by the updates merged and the rise of DROP_INVALID and
+  // DROP_DISABLED
+  task automatic idle_point();
+    bit [31:0] accepted [4];
+    bit [31:0] invalid;
+    bit [31:0] disabled;
+    bit [31:0] rise;
+    bit [31:0] owed;
+    drain(6000);
+    wait_cycles(4);
+    for (int feed = 0; feed < 4; feed++)
+      axi_read(16'(REG_FEED_ACCEPTED[feed]), accepted[feed]);
+    axi_read(REG_DROP_INVALID, invalid);
+    axi_read(REG_DROP_DISABLED, disabled);
+    if (idle_known) begin
+      rise = '0;
+      for (int feed = 0; feed < 4; feed++)
+        rise += accepted[feed] - idle_accepted[feed];
+      owed = 32'(merged_count - idle_merged) + (invalid - idle_invalid) + (disabled - idle_disabled);
+      if (uncertain_disabled != 0)
+        fail("updates met a slice enable change between idle points, so the updates merged are not known");
+      else if (rise != owed)
+        fail($sformatf("feed counts rose by %0d between idle points, merged %0d, dropped %0d invalid and %0d disabled",
+                       rise, merged_count - idle_merged, invalid - idle_invalid, disabled - idle_disabled));
+      idle_points++;
+    end
+    check_counters();
+    idle_accepted = accepted;
+    idle_invalid = invalid;
+    idle_disabled = disabled;
+    idle_merged = merged_count;
+    idle_known = 1'b1;
+  endtask
+
+  // a slice enable changed while no update of the slice is offered, so that every update is known to be merged or
+  // dropped
+  task automatic set_slice(int slice, bit enable);
+    stimulus.slice_paused[slice] = 1'b1;
+    while ((offered[0] && head[0][10:8] == slice) || (offered[1] && head[1][10:8] == slice)
+           || (offered[2] && head[2][10:8] == slice) || (offered[3] && head[3][10:8] == slice))
+      @(posedge core_clk);
+    wait_cycles(2);
+    if (enable) begin
+      axi_write(REG_ENABLE, registers[8].current() | (32'h100 << slice));
+    end else begin
+      lines_dropped_known = 1'b0;
+      axi_write(REG_ENABLE, registers[8].current() & ~(32'h100 << slice));
+    end
+    wait_cycles(8);
+    stimulus.slice_paused[slice] = 1'b0;
+  endtask
+
+  task automatic test_feed_counters();
+    bit [31:0] stopped;
+    bit [31:0] value;
+    configure(4'hF, 6'h3F);
+    wait_time_valid();
+    stimulus.invalid_percent = 10;
+    idle_point();
+
+    // every feed at full rate under back-pressure
+    set_traffic(1, 100, 100, 40);
+    read_feed_counts(32);
+    idle_point();
+
+    // feeds disabled in turn, each with its update left offered
+    for (int feed = 0; feed < 4; feed++) begin
+      set_traffic(1, 100, 100, $urandom_range(40, 80));
+      wait_cycles(40);
+      axi_write(REG_ENABLE, registers[8].current() & ~(32'h1 << feed));
+      read_feed_counts(8);
+      axi_read(16'(REG_FEED_ACCEPTED[feed]), stopped);
+      wait_cycles(30);
+      axi_read(16'(REG_FEED_ACCEPTED[feed]), value);
+      if (value !== stopped)
+        fail($sformatf("FEED%0d_ACCEPTED rose from %0d to %0d while the feed was disabled", feed, stopped, value));
+      axi_write(REG_ENABLE, registers[8].current() | (32'h1 << feed));
+      read_feed_counts(4);
+    end
+    idle_point();
+
+    // slices disabled in turn, with updates for the disabled slice
+    stimulus.disabled_percent = 25;
+    for (int slice = 0; slice < 6; slice++) begin
+      set_traffic(1, 100, 100, $urandom_range(50, 90));
+      wait_cycles(30);
+      set_slice(slice, 1'b0);
+      read_feed_counts(8);
+      set_slice(slice, 1'b1);
+    end
+    stimulus.disabled_percent = 0;
+    idle_point();
+
+    // req_ready held low for a while, then drained
+    set_traffic(1, 100, 100, 100);
+    req_low_cycles = 500;
+    read_feed_counts(40);
+    idle_point();
+
+    $display("idle points reconciled %0d, feed counter reads %0d, %0d of them on a changing count", idle_points,
+             feed_reads, feed_reads_on_change);
+    if (feed_reads_on_change == 0)
+      fail("no feed counter read fell where its count was changing");
+  endtask
+
+  // the four counts read one after another, the first offered at once
+  task automatic read_at_release(int first);
+    for (int k = 0; k < 4; k++)
+      axi_read(16'(REG_FEED_ACCEPTED[(first + k) % 4]), feed_values[(first + k) % 4], k == 0);
+  endtask
+
+  task automatic test_feed_counters_reset();
+    bit [31:0] value;
+    bit [31:0] held [4];
+    bit window [11];
+    int target;
+    int read_delay;
+    int fall_delay;
+    int offset;
+    int length;
+    int first;
+    real fall_time;
+    configure(4'hF, 6'h3F);
+    wait_time_valid();
+    stimulus.invalid_percent = 5;
+
+    // core reset alone, with a read accepted at each of the first ten edges after the port falls and one offered
+    // in the first cycle after it rises
+    for (int round = 0; round < 10; round++) begin
+      set_traffic(1, 100, 100, $urandom_range(50, 100));
+      wait_cycles($urandom_range(80, 160));
+      target = round + 1;
+      read_delay = target <= 6 ? 0 : 2 * ((target - 3) / 2);
+      fall_delay = (target <= 6 ? 6 : read_delay + 4) - target;
+      first = round % 4;
+      @(posedge axi_clk);
+      fork
+        begin
+          wait_cycles(fall_delay);
+          #($urandom_range(50, 800) / 1000.0);
+          fall_time = $realtime;
+          core_reset_fall();
+        end
+        begin
+          wait_cycles(read_delay);
+          axi_read(16'(REG_FEED_ACCEPTED[first]), value);
+        end
+      join
+      offset = last_read_edge - core_reset_start;
+      if (offset >= 1 && offset <= 10)
+        window[offset] = 1'b1;
+      if (offset >= 7 && value !== 32'd0)
+        fail($sformatf("FEED%0d_ACCEPTED reads %0d when accepted at edge %0d of a core reset", first, value, offset));
+      length = 16;
+      while (fall_time + length * period_ns <= $realtime)
+        length++;
+      #(fall_time + length * period_ns - $realtime);
+      core_reset_release();
+      read_at_release(first);
+      if (feed_values[first] !== 32'd0)
+        fail($sformatf("FEED%0d_ACCEPTED reads %0d in the first cycle after a core reset", first, feed_values[first]));
+    end
+    for (int k = 1; k <= 10; k++)
+      if (!window[k])
+        fail($sformatf("no read was accepted at edge %0d of a core reset", k));
+
+    // AXI reset alone, counts go on and stop with the feeds disabled
+    set_traffic(1, 100, 100, 80);
+    wait_cycles(150);
+    guard_on();
+    @(posedge axi_clk);
+    pulse_axi(8 + $urandom_range(0, 6));
+    read_at_release(1);
+    wait_cycles(30);
+    for (int feed = 0; feed < 4; feed++) begin
+      axi_read(16'(REG_FEED_ACCEPTED[feed]), value);
+      if (value !== feed_values[feed])
+        fail($sformatf("FEED%0d_ACCEPTED went from %0d to %0d with the feeds disabled by an AXI reset", feed,
+                       feed_values[feed], value));
+    end
+    configure(4'hF, 6'h3F);
+    wait_cycles(20);
+    stimulus.guard = 1'b0;
+
+    // time-of-day reset alone, counts held while the feeds wait
+    set_traffic(1, 100, 100, 80);
+    wait_cycles(150);
+    @(posedge core_clk);
+    #(period_ns / 2.0);
+    tod_rst_n = 1'b0;
+    fall_time = $realtime;
+    wait_cycles(12);
+    for (int feed = 0; feed < 4; feed++)
+      axi_read(16'(REG_FEED_ACCEPTED[feed]), held[feed]);
+    length = 8;
+    while (fall_time + length * TOD_PERIOD <= $realtime)
+      length++;
+    #(fall_time + length * TOD_PERIOD - $realtime);
+    tod_rst_n = 1'b1;
+    reset_released();
+    read_at_release(2);
+    if (feed_values[2] !== held[2])
+      fail($sformatf("FEED2_ACCEPTED reads %0d after a time-of-day reset and %0d during it", feed_values[2], held[2]));
+
+    // core and AXI resets together, counts 0 until the feeds are enabled
+    set_traffic(1, 100, 100, 80);
+    wait_cycles(150);
+    guard_on();
+    @(posedge axi_clk);
+    fork
+      pulse_core(16 + $urandom_range(0, 8));
+      pulse_axi(8 + $urandom_range(0, 4));
+    join
+    read_at_release(3);
+    wait_cycles(40);
+    for (int feed = 0; feed < 4; feed++) begin
+      axi_read(16'(REG_FEED_ACCEPTED[feed]), value);
+      if (feed_values[feed] !== 32'd0 || value !== 32'd0)
+        fail($sformatf("FEED%0d_ACCEPTED reads %0d and %0d after core and AXI resets with the feeds disabled", feed,
+                       feed_values[feed], value));
+    end
+    configure(4'hF, 6'h3F);
+    wait_cycles(20);
+    stimulus.guard = 1'b0;
+    wait_cycles(100);
+    read_feed_counts(8);
+  endtask
+
+  // the count registers are loaded only in the wrap run's own build, since no other run may reach inside the design
+`ifdef MDA_TB_PRELOAD
+  `include "mda_tb_preload.svh"
+`else
+  task automatic load_feed_counts(output int load_edge);
+    load_edge = core_cycle;
+    fail("the wrap run needs the build with MDA_TB_PRELOAD, which loads the count registers");
+  endtask
+`endif
+
+  task automatic test_feed_counters_wrap();
+    bit [31:0] value;
+    bit unwrapped [4];
+    bit wrapped [4];
+    int load_edge;
+    configure(4'hF, 6'h3F);
+    wait_time_valid();
+    stimulus.invalid_percent = 5;
+    set_traffic(1, 100, 100, 100);
+    wait_cycles(100);
+    drain(4000);
+
+    // traffic would take 3.7 s to wrap a count, so the count registers are loaded just below 2^32 by a force held
+    // over one quiet edge, and a released register keeps the forced value until it next counts
+    for (int feed = 0; feed < 4; feed++)
+      feed_preload[feed] = 32'hFFFF_FFFF - $urandom_range(4, 12);
+    wait_cycles(4);
+    load_feed_counts(load_edge);
+    for (int feed = 0; feed < 4; feed++)
+      feed_counts.load(feed, feed_preload[feed], load_edge);
+    for (int feed = 0; feed < 4; feed++) begin
+      axi_read(16'(REG_FEED_ACCEPTED[feed]), value);
+      if (value !== feed_preload[feed])
+        fail($sformatf("FEED%0d_ACCEPTED reads %0d after a load of %0d", feed, value, feed_preload[feed]));
+    end
+    idle_point();
+
+    // each feed in turn across the wrap, its count read back to back
+    for (int feed = 0; feed < 4; feed++) begin
+      set_traffic(1, 0, 0, 100);
+      feed_rate[feed] = 30;
+      for (int k = 0; k < 16; k++) begin
+        axi_read(16'(REG_FEED_ACCEPTED[feed]), value);
+        if (value >= feed_preload[feed])
+          unwrapped[feed] = 1'b1;
+        else
+          wrapped[feed] = 1'b1;
+      end
+      if (!unwrapped[feed] || !wrapped[feed])
+        fail($sformatf("reads of FEED%0d_ACCEPTED from %0d did not span the wrap", feed, feed_preload[feed]));
+    end
+    idle_point();
+  endtask
+
   // sequence
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1415,6 +1766,7 @@
     void'($urandom(seed * 7919 + test_name.len()));
     axi_offset_ns = $urandom_range(1, 30) / 1000.0;
     board = new();
+    feed_counts = new();
     board.compare_mask[447:384] = '0;
     board.drop_disabled_lines = 1'b1;
     stimulus = new();
@@ -1456,6 +1808,9 @@
       "reset_min": test_reset_min();
       "review": test_review();
       "drain": test_drain();
+      "feed_counters": test_feed_counters();
+      "feed_counters_reset": test_feed_counters_reset();
+      "feed_counters_wrap": test_feed_counters_wrap();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish();
diff -ruN a/tb/mda_tb_preload.svh b/tb/mda_tb_preload.svh
--- a/tb/mda_tb_preload.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/mda_tb_preload.svh	2026-12-26 06:34:10.910936273 +0000
@@ -0,0 +1,14 @@
+  task automatic load_feed_counts(output int load_edge);
+    @(negedge core_clk);
+    force dut.feed_count[0].u_accepted.total = feed_preload[0];
+    force dut.feed_count[1].u_accepted.total = feed_preload[1];
+    force dut.feed_count[2].u_accepted.total = feed_preload[2];
+    force dut.feed_count[3].u_accepted.total = feed_preload[3];
+    @(posedge core_clk);
+    load_edge = core_cycle;
+    @(negedge core_clk);
+    release dut.feed_count[0].u_accepted.total;
+    release dut.feed_count[1].u_accepted.total;
+    release dut.feed_count[2].u_accepted.total;
+    release dut.feed_count[3].u_accepted.total;
+  endtask
diff -ruN a/model/ref/mda_ref_pkg.sv b/model/ref/mda_ref_pkg.sv
--- a/model/ref/mda_ref_pkg.sv	2026-12-26 06:34:08.522534223 +0000
+++ b/model/ref/mda_ref_pkg.sv	2026-12-26 06:34:08.529554708 +0000
@@ -306,4 +306,62 @@
     endfunction
   endclass
 
+  // transfers of each feed by edge, for FEEDN_ACCEPTED
+  class mda_feed_counts;
+    int transfer_edges [4][$];
+    int load_edges [4][$];
+    bit [31:0] load_values [4][$];
+
+    function void transfer(int feed, int edge_index);
+      transfer_edges[feed].push_back(edge_index);
+      if (transfer_edges[feed].size() > 4096)
+        settle(feed, edge_index - 1024);
+    endfunction
+
+    // the register holds value after this edge, and transfers before it are not added
+    function void load(int feed, bit [31:0] value, int edge_index);
+      load_edges[feed].push_back(edge_index);
+      load_values[feed].push_back(value);
+    endfunction
+
+    function void core_reset(int edge_index);
+      for (int feed = 0; feed < 4; feed++)
+        load(feed, 32'd0, edge_index);
+    endfunction
+
+    // a count that holds every transfer at last_edge or earlier and none after it, wrapping at 2^32
+    function bit [31:0] count_through(int feed, int last_edge);
+      bit [31:0] count;
+      bit loaded;
+      int start;
+      count = '0;
+      loaded = 1'b0;
+      start = 0;
+      for (int k = 0; k < load_edges[feed].size(); k++)
+        if (load_edges[feed][k] <= last_edge + 1 && (!loaded || load_edges[feed][k] >= start)) begin
+          loaded = 1'b1;
+          start = load_edges[feed][k];
+          count = load_values[feed][k];
+        end
+      for (int k = 0; k < transfer_edges[feed].size(); k++)
+        if ((!loaded || transfer_edges[feed][k] >= start) && transfer_edges[feed][k] <= last_edge)
+          count++;
+      return count;
+    endfunction
+
+    // older entries folded into one load at edge_index
+    function void settle(int feed, int edge_index);
+      bit [31:0] count;
+      count = count_through(feed, edge_index - 1);
+      while (transfer_edges[feed].size() > 0 && transfer_edges[feed][0] < edge_index)
+        void'(transfer_edges[feed].pop_front());
+      while (load_edges[feed].size() > 0 && load_edges[feed][0] <= edge_index) begin
+        void'(load_edges[feed].pop_front());
+        void'(load_values[feed].pop_front());
+      end
+      load_edges[feed].push_front(edge_index);
+      load_values[feed].push_front(count);
+    endfunction
+  endclass
+
 endpackage
