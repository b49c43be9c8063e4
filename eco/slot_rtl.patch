--- a/rtl/top.f
+++ b/rtl/top.f
@@ -1,5 +1,6 @@
 rtl/top/mda_relay.v
 rtl/top/mda_round_robin.v
+rtl/top/mda_late_round_robin.v
 rtl/top/mda_held_summary.v
 rtl/top/mda_ingress.v
 rtl/top/mda_row.v
--- a/rtl/top/mda_chain_stage.v
+++ b/rtl/top/mda_chain_stage.v
@@ -10,10 +10,14 @@
     input  [2047:0]     pub_line,
     input  [31:0]       pub_index,
     input               chain_in_valid,
+    input               chain_in_hold,
+    input               chain_in_fill,
     output              chain_in_ready,
     input  [522:0]      chain_in_data,
     input  [191:0]      base,
     output              out_valid,
+    output              out_hold,
+    output              out_fill,
     input               out_ready,
     output [522:0]      out_data,
     output [31:0]       out_base,
@@ -40,7 +44,7 @@
     assign pub_ready = offer_port;
     assign chain_in_ready = ready & ~offered;
 
-    // pub_valid arrives late from the slice, so the arbiter sees it one cycle later. A lane left
+    // pub_valid arrives late from the slice, so the arbiter sees a new line one cycle later. A lane left
     // waiting at the last edge keeps its valid until it is offered a slot.
     always @(posedge core_clk) begin
         if (reset) begin
@@ -50,6 +54,18 @@
         end
     end
 
+    // The lane that delivered a line at the last edge has a clear request flop. Whether it holds another
+    // line is its valid of this cycle, which only selects between grants worked out from flops.
+    reg  [3:0] took;
+
+    always @(posedge core_clk) begin
+        if (reset) begin
+            took <= 4'd0;
+        end else begin
+            took <= lane_take;
+        end
+    end
+
     // room for one more line after this edge, assuming an offered lane delivers
     wire main_valid = held_valid[0];
     wire skid_valid = held_valid[1];
@@ -57,37 +73,53 @@
     wire store_bound = ready & (offered | chain_in_valid);
     wire room_next = ~((skid_valid | store_bound) & ~main_free);
 
-    // weighted round-robin for the next slot; the chain asks for its slots while its register is valid,
-    // because whether the row above refills it is not known a cycle ahead
-    wire [N-1:0] request = {{CHAIN_SLOTS{chain_in_valid}}, waiting & ~offer};
-    wire [N-1:0] grant;
-
-    mda_round_robin #(
-        .N (N)
+    // whether the chain register holds a line after this edge, for the row below: a line that stays, from
+    // this row's flops, or a line that enters, from the register above or a lane of this row (late)
+    assign out_hold = skid_valid | (main_valid & ~out_ready);
+    assign out_fill = ready & (lane_taken | chain_take);
+
+    // weighted round-robin for the next slot. The chain asks for its slots when the register above will
+    // hold a line in that slot, so a slot granted to the chain is filled. Whether a line enters that register
+    // and whether the lane that has just delivered holds another line arrive late, so they select between
+    // four grants.
+    wire [N-1:0] request_early = {{CHAIN_SLOTS{chain_in_hold}}, waiting & ~offer};
+    wire [N-1:0] request_lane = {{CHAIN_SLOTS{1'b0}}, took & ~offer};
+    wire [N-1:0] request_chain = {{CHAIN_SLOTS{1'b1}}, 4'd0};
+    wire         late_lane = |(took & ~offer & pub_valid);
+    wire         late_chain = chain_in_fill;
+
+    wire [3:0]   grant;
+    wire         requested;
+
+    mda_late_round_robin #(
+        .N      (N),
+        .SERVED (4)
     ) u_arbiter (
-        .clk     (core_clk),
-        .reset   (reset),
-        .request (request),
-        .advance (room_next & (|request)),
-        .grant   (grant)
+        .clk           (core_clk),
+        .reset         (reset),
+        .request_early (request_early),
+        .request_a     (request_lane),
+        .request_b     (request_chain),
+        .late_a        (late_lane),
+        .late_b        (late_chain),
+        .enable        (room_next),
+        .grant         (grant),
+        .requested     (requested)
     );
 
-    // a grant to the chain offers no lane, and the chain takes the slot
-    wire [CHAIN_SLOTS-1:0] unused_chain_grant = grant[N-1:4];
-
-    // with nobody waiting, the lane just served is offered again, which keeps a lone busy lane at full rate
+    // A grant to the chain offers no lane, and the chain takes the slot. With nobody asking, the lane just
+    // served is offered again, which keeps a lone busy lane at full rate.
     reg  [3:0] withheld;
     wire [3:0] offer_again = lane_take | withheld;
-    wire [3:0] offer_next = (|request) ? grant[3:0] : offer_again;
+    wire [3:0] offer_next = requested ? grant : offer_again;
 
-    // A repeat offer that the full chain register holds back is made in the next cycle instead. The lane's
-    // request flop is still clear then, since the lane held an offer, and the lane would miss two slots.
-    // Later on the request flop stands for the lane.
+    // A repeat offer that the full chain register holds back is made in the next cycle instead, on the
+    // same terms.
     always @(posedge core_clk) begin
         if (reset) begin
             withheld <= 4'd0;
         end else begin
-            withheld <= lane_take & {4{~room_next & ~(|request)}};
+            withheld <= lane_take & {4{~room_next & ~requested}};
         end
     end
 
--- a/rtl/top/mda_top.v
+++ b/rtl/top/mda_top.v
@@ -367,15 +367,20 @@
 
     // publish chain, north to south
     wire            chain_valid [0:3];
+    wire            chain_hold [0:3];
+    wire            chain_fill [0:3];
     wire            chain_ready [0:3];
     wire [522:0]    chain_data [0:3];
     wire [31:0]     chain_base [1:3];
     wire [191:0]    base_copy;
 
     assign chain_valid[0] = 1'b0;
+    assign chain_hold[0] = 1'b0;
+    assign chain_fill[0] = 1'b0;
     assign chain_data[0] = 523'd0;
 
     wire unused_chain_ready = chain_ready[0];
+    wire [1:0] unused_chain_next = {chain_hold[3], chain_fill[3]};
     wire [63:0] unused_chain_base = {chain_base[1], chain_base[2]};
 
     generate
@@ -392,10 +397,14 @@
                 .pub_line       (pub_line[2048*r +: 2048]),
                 .pub_index      (pub_index[32*r +: 32]),
                 .chain_in_valid (chain_valid[r]),
+                .chain_in_hold  (chain_hold[r]),
+                .chain_in_fill  (chain_fill[r]),
                 .chain_in_ready (chain_ready[r]),
                 .chain_in_data  (chain_data[r]),
                 .base           (base_copy),
                 .out_valid      (chain_valid[r+1]),
+                .out_hold       (chain_hold[r+1]),
+                .out_fill       (chain_fill[r+1]),
                 .out_ready      (chain_ready[r+1]),
                 .out_data       (chain_data[r+1]),
                 .out_base       (chain_base[r+1]),
--- a/rtl/top/mda_late_round_robin.v
+++ b/rtl/top/mda_late_round_robin.v
@@ -0,0 +1,68 @@
+module mda_late_round_robin #(
+    parameter N = 8,
+    parameter SERVED = 4
+) (
+    input               clk,
+    input               reset,
+    input  [N-1:0]      request_early,
+    input  [N-1:0]      request_a,
+    input  [N-1:0]      request_b,
+    input               late_a,
+    input               late_b,
+    input               enable,
+    output [SERVED-1:0] grant,
+    output              requested
+);
+
+    // Round-robin over request_early, with request_a added when late_a is high and request_b when late_b is
+    // high. The late inputs arrive late in the cycle, so the grant and the next pointer are worked out for all
+    // four cases and the late inputs only select among them. Requests above the last grant go first. Only the
+    // grants of the first SERVED requests leave the module.
+    reg  [N-1:0] above;
+
+    function [N-1:0] first;
+        input [N-1:0] request;
+        input [N-1:0] mask;
+        reg   [N-1:0] masked;
+        begin
+            masked = request & mask;
+            first = (|masked) ? (masked & (~masked + {{(N-1){1'b0}}, 1'b1}))
+                              : (request & (~request + {{(N-1){1'b0}}, 1'b1}));
+        end
+    endfunction
+
+    wire [N-1:0] request_0 = request_early;
+    wire [N-1:0] request_1 = request_early | request_a;
+    wire [N-1:0] request_2 = request_early | request_b;
+    wire [N-1:0] request_3 = request_early | request_a | request_b;
+
+    wire [N-1:0] grant_0 = first(request_0, above);
+    wire [N-1:0] grant_1 = first(request_1, above);
+    wire [N-1:0] grant_2 = first(request_2, above);
+    wire [N-1:0] grant_3 = first(request_3, above);
+
+    wire [N-1:0] above_0 = (enable & (|request_0)) ? ~((grant_0 << 1) - {{(N-1){1'b0}}, 1'b1}) : above;
+    wire [N-1:0] above_1 = (enable & (|request_1)) ? ~((grant_1 << 1) - {{(N-1){1'b0}}, 1'b1}) : above;
+    wire [N-1:0] above_2 = (enable & (|request_2)) ? ~((grant_2 << 1) - {{(N-1){1'b0}}, 1'b1}) : above;
+    wire [N-1:0] above_3 = (enable & (|request_3)) ? ~((grant_3 << 1) - {{(N-1){1'b0}}, 1'b1}) : above;
+
+    wire [1:0] late = {late_b, late_a};
+
+    wire [N-1:0] grant_late = (late == 2'd3) ? grant_3 : (late == 2'd2) ? grant_2 : (late == 2'd1) ? grant_1 : grant_0;
+    wire [N-1:0] unused_grant = grant_late;
+
+    assign grant = grant_late[SERVED-1:0];
+    assign requested = (late == 2'd3) ? (|request_3) : (late == 2'd2) ? (|request_2)
+                     : (late == 2'd1) ? (|request_1) : (|request_0);
+
+    wire [N-1:0] above_next = (late == 2'd3) ? above_3 : (late == 2'd2) ? above_2 : (late == 2'd1) ? above_1 : above_0;
+
+    always @(posedge clk) begin
+        if (reset) begin
+            above <= {N{1'b1}};
+        end else begin
+            above <= above_next;
+        end
+    end
+
+endmodule
