--- a/tb/mda_chain_tb.sv
+++ b/tb/mda_chain_tb.sv
@@ -111,6 +111,8 @@
 
   // publish chain and link arbiter as in the top
   wire chain_valid [0:3];
+  wire chain_hold [0:3];
+  wire chain_fill [0:3];
   wire chain_ready [0:3];
   wire [522:0] chain_data [0:3];
   wire [31:0] chain_base [1:3];
@@ -123,6 +125,8 @@
   wire [31:0] link_sequence;
 
   assign chain_valid[0] = 1'b0;
+  assign chain_hold[0] = 1'b0;
+  assign chain_fill[0] = 1'b0;
   assign chain_data[0] = 523'd0;
 
   generate
@@ -139,10 +143,14 @@
         .pub_line(pub_line[2048*g +: 2048]),
         .pub_index(pub_index[32*g +: 32]),
         .chain_in_valid(chain_valid[g]),
+        .chain_in_hold(chain_hold[g]),
+        .chain_in_fill(chain_fill[g]),
         .chain_in_ready(chain_ready[g]),
         .chain_in_data(chain_data[g]),
         .base(base_copy),
         .out_valid(chain_valid[g+1]),
+        .out_hold(chain_hold[g+1]),
+        .out_fill(chain_fill[g+1]),
         .out_ready(chain_ready[g+1]),
         .out_data(chain_data[g+1]),
         .out_base(chain_base[g+1]),
@@ -218,50 +226,71 @@
     end
   end
 
-  // offers and chain register fill of each row, from the transfers at its ports
-  int chain_fill [3];
+  // offers, waiting lanes and chain register fill of each row, from the transfers at its ports
+  int register_lines [3];
   logic [LANES-1:0] valid_last;
   logic [LANES-1:0] offer_last;
   logic [LANES-1:0] waiting_last;
+  logic [LANES-1:0] taken_before_last;
   logic [LANES-1:0] repeat_held;
-  logic [2:0] above_last;
   int repeat_offers;
   int repeat_offers_held;
+  int slots_unused;
+  int slots_room_kept;
 
   always @(negedge core_clk) begin
     for (int row = 0; row < 3; row++) begin
       logic [3:0] offer;
-      logic [3:0] requests;
+      logic [3:0] waits;
+      logic [3:0] offered_empty;
       logic lane_in;
       logic chain_in;
       logic chain_out;
+      logic above_holds;
+      int lines_kept;
       offer = pub_ready[4*row +: 4];
-      requests = waiting_last[4*row +: 4] & ~offer_last[4*row +: 4];
       lane_in = |(offer & pub_valid[4*row +: 4]);
       chain_in = chain_valid[row] & chain_ready[row];
       chain_out = chain_valid[row+1] & chain_ready[row+1];
+
+      // terms of the cycle before
+      waits = ~offer_last[4*row +: 4] & (waiting_last[4*row +: 4]
+              | (taken_before_last[4*row +: 4] & valid_last[4*row +: 4]));
+      above_holds = chain_valid[row];
+
+      // the register keeps room for an offered lane's line, also when the lane shows none
+      offered_empty = offer_last[4*row +: 4] & ~valid_last[4*row +: 4];
+      lines_kept = register_lines[row] + (offered_empty != 4'd0);
+
       if (row_reset[row] !== 1'b0) begin
-        chain_fill[row] = 0;
+        register_lines[row] = 0;
         repeat_held[4*row +: 4] = 4'd0;
       end else begin
         if ($countones(offer) > 1)
           fail($sformatf("row %0d offers one slot to lanes %b", row, offer));
-        if (offer != 4'd0 && chain_fill[row] >= 2)
+        if (offer != 4'd0 && register_lines[row] >= 2)
           fail($sformatf("row %0d offers a slot to lanes %b with its chain register full", row, offer));
         if (lane_in && chain_in)
           fail($sformatf("row %0d takes a lane's line and the chain's at one edge", row));
-        if (chain_valid[row+1] !== (chain_fill[row] != 0))
+        if (chain_valid[row+1] !== (register_lines[row] != 0))
           fail($sformatf("row %0d chain register valid %b holding %0d lines", row, chain_valid[row+1],
-                         chain_fill[row]));
+                         register_lines[row]));
+
+        // hold and fill for the row below: a line that stays and a line that enters
+        if (chain_fill[row+1] !== (lane_in || chain_in))
+          fail($sformatf("row %0d out_fill %b at edge %0d, a lane's line taken %b, the chain's %b", row,
+                         chain_fill[row+1], cycle + 1, lane_in, chain_in));
+        if (chain_hold[row+1] !== (register_lines[row] - chain_out > 0))
+          fail($sformatf("row %0d out_hold %b at edge %0d, %0d lines held before it, %0d leaving",
+                         row, chain_hold[row+1], cycle + 1, register_lines[row], chain_out));
 
-        // a lane that has delivered is offered the next slot again when no other lane of its row has its request
-        // flop set and the register above holds no line, and the slot after when its row's register had no room
+        // repeat offer, or the slot after it without room
         for (int lane = 4 * row; lane < 4 * row + 4; lane++) begin
           bit delivered_last;
           delivered_last = valid_last[lane] && offer_last[lane];
-          if ((delivered_last || repeat_held[lane]) && (requests & ~(4'b1 << (lane % 4))) == 4'd0
-              && !above_last[row]) begin
-            if (chain_fill[row] < 2) begin
+          if ((delivered_last || repeat_held[lane]) && (waits & ~(4'b1 << (lane % 4))) == 4'd0
+              && !above_holds) begin
+            if (register_lines[row] < 2) begin
               if (!offer[lane % 4] && delivered_last)
                 fail($sformatf("lane %0d delivered at edge %0d, alone in its row, not offered the slot at edge %0d",
                                lane, cycle, cycle + 1));
@@ -279,13 +308,25 @@
           end
         end
 
-        chain_fill[row] = chain_fill[row] + lane_in + chain_in - chain_out;
-        if (chain_fill[row] > 2)
+        // a slot goes unused only without room or with no lane waiting and the register above empty, since a
+        // repeat offer that finds its lane empty is made only in the second case
+        if (!lane_in && !chain_in && (waits != 4'd0 || above_holds)) begin
+          if (lines_kept < 2) begin
+            slots_unused++;
+            fail($sformatf("row %0d: slot of edge %0d unused, waiting lanes %b, register above %s, %0d lines held",
+                           row, cycle + 1, waits, above_holds ? "holding a line" : "empty", register_lines[row]));
+          end else if (register_lines[row] < 2) begin
+            slots_room_kept++;
+          end
+        end
+
+        register_lines[row] = register_lines[row] + lane_in + chain_in - chain_out;
+        if (register_lines[row] > 2)
           fail($sformatf("row %0d chain register given a third line", row));
       end
     end
-    above_last = {chain_valid[2], chain_valid[1], chain_valid[0]};
     waiting_last = valid_last & ~offer_last;
+    taken_before_last = valid_last & offer_last;
     valid_last = pub_valid;
     offer_last = pub_ready;
   end
@@ -536,6 +577,8 @@
     drain(20000);
     $display("FIGURE repeat_offers %0d", repeat_offers);
     $display("FIGURE repeat_offers_held %0d", repeat_offers_held);
+    $display("FIGURE slots_unused %0d", slots_unused);
+    $display("FIGURE slots_room_kept %0d", slots_room_kept);
     $display("lines checked %0d", lines_checked);
     if (lines_checked == 0)
       fail("no line was checked");
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -172,17 +172,22 @@
 From release 1.3 the testbench ``mda_chain_tb`` drives the publish chain alone: the three row stages and the link
 arbiter, connected as in ``mda_top``, with each of the twelve lanes fed by a slice's own publish port behind a queue
 that the bench fills. Each line carries its lane and its number within the lane. The bench reads only the ports
-of the stages, the arbiter and the publish ports, so it runs unchanged on the chain of release 1.2 and of release
-1.3. ``make chain-bench`` builds it from release 1.3's copy of the sources and runs the three runs below, which
-together take about a minute. ``make chain-bench-bad`` runs ``backlog`` on release 1.2's copy, which must fail
-with edges without a line (176 subsets and 864 edges with ``req_ready`` high). Release 1.2's chain also misses
-the repeat offer to the slot after one without room, which release 1.3 adds.
+of the stages, the arbiter and the publish ports, which from release 1.4 include the stages' ``chain_in_hold``,
+``chain_in_fill``, ``out_hold`` and ``out_fill``. ``make slot-bench`` builds it from release 1.4's copy of the
+sources and runs the three runs below, which together take about a minute and a half. ``make slot-bench-bad`` runs
+``take_bound`` with release 1.3's stage given release 1.4's ports (``tests/cases/slot_bench_bad``), which must fail
+with unused slots.
 
 Every run checks each lane's lines on the request channel whole and in order, each header's tag and address, and
 at the end that every line was sent. At each row it checks that at most one lane holds an offer, that no offer is
 made while the row's chain register holds two lines, and that a lane's line and the chain's never enter it at one
-edge. It also checks the take bound and the repeat offer of the interface specification (section Slice ports),
-with each lane's request flop taken as a line that was shown and not offered in the cycle before.
+edge. It checks that ``out_hold`` and ``out_fill`` tell whether the row's chain register holds a line after each
+edge. It also checks the take bound, the repeat offer and the unused slots of the interface specification (section
+Slice ports), with each lane's request flop taken as a line that was shown and not offered in the cycle before, a
+lane whose previous line was taken at the last edge as waiting when it shows a line, and the room that the chain
+register keeps for the line of an offered lane as kept also when that lane shows none. ``FIGURE slots_unused``
+counts the slots that go unused in other cases, and ``FIGURE slots_room_kept`` those that go unused because of room
+kept so.
 
 =========================  =========================================================================================
 Run                        What it does and checks
