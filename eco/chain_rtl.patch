--- a/rtl/top/mda_chain_stage.v
+++ b/rtl/top/mda_chain_stage.v
@@ -76,7 +76,20 @@
     wire [CHAIN_SLOTS-1:0] unused_chain_grant = grant[N-1:4];
 
     // with nobody waiting, the lane just served is offered again, which keeps a lone busy lane at full rate
-    wire [3:0] offer_next = (|request) ? grant[3:0] : lane_take;
+    reg  [3:0] withheld;
+    wire [3:0] offer_again = lane_take | withheld;
+    wire [3:0] offer_next = (|request) ? grant[3:0] : offer_again;
+
+    // A repeat offer that the full chain register holds back is made in the next cycle instead. The lane's
+    // request flop is still clear then, since the lane held an offer, and the lane would miss two slots.
+    // Later on the request flop stands for the lane.
+    always @(posedge core_clk) begin
+        if (reset) begin
+            withheld <= 4'd0;
+        end else begin
+            withheld <= lane_take & {4{~room_next & ~(|request)}};
+        end
+    end
 
     // pub_ready has a copy of its own, so the slice port does not share a net with the wide lane mux
     always @(posedge core_clk) begin
