--- a/rtl/top/mda_regfile.v
+++ b/rtl/top/mda_regfile.v
@@ -26,6 +26,7 @@
     input  [31:0]   drop_disabled_count,
     input  [31:0]   drop_line_count,
     input  [31:0]   link_sequence,
+    input  [127:0]  feed_accepted_count,
     output [191:0]  base,
     output [3:0]    feed_enable,
     output [5:0]    slice_enable
@@ -136,6 +137,7 @@
     reg  [31:0] drop_disabled_q;
     reg  [31:0] drop_line_q;
     reg  [31:0] link_sequence_q;
+    reg  [127:0] feed_accepted_q;
 
     always @(posedge axi_clk) begin
         drained_q <= drained;
@@ -144,6 +146,7 @@
         drop_disabled_q <= drop_disabled_count;
         drop_line_q <= drop_line_count;
         link_sequence_q <= link_sequence;
+        feed_accepted_q <= feed_accepted_count;
     end
 
     always @(*) begin
@@ -157,8 +160,12 @@
                 4'd3: read_value = base[127:96];
                 4'd4: read_value = base[159:128];
                 4'd5: read_value = base[191:160];
+                4'd6: read_value = feed_accepted_q[31:0];
+                4'd7: read_value = feed_accepted_q[63:32];
                 4'd8: read_value = {18'd0, slice_enable_q, 4'd0, feed_enable_q};
                 4'd9: read_value = {23'd0, time_valid_q, 2'd0, drained_q & ~slice_enable_q};
+                4'd10: read_value = feed_accepted_q[95:64];
+                4'd11: read_value = feed_accepted_q[127:96];
                 4'd12: read_value = drop_invalid_q;
                 4'd13: read_value = drop_disabled_q;
                 4'd14: read_value = drop_line_q;
--- a/rtl/top/mda_top.v
+++ b/rtl/top/mda_top.v
@@ -113,6 +113,7 @@
     wire [31:0]  drop_disabled_count;
     wire [31:0]  drop_line_count;
     wire [31:0]  link_sequence;
+    wire [127:0] feed_accepted_count;
 
     // time of day
     wire [63:0] time_now;
@@ -444,6 +445,20 @@
         .count    (drop_disabled_count)
     );
 
+    // accepted feed transfers
+    generate
+        for (f = 0; f < 4; f = f + 1) begin : feed_count
+            mda_event_counter #(
+                .INPUTS (1)
+            ) u_accepted (
+                .core_clk (core_clk),
+                .reset    (core_reset),
+                .event_in (feed_valid[f] & feed_ready[f]),
+                .count    (feed_accepted_count[32*f +: 32])
+            );
+        end
+    endgenerate
+
     // drained status
     mda_drain_monitor #(
         .UNITS (11)
@@ -484,6 +499,7 @@
         .drop_disabled_count (drop_disabled_count),
         .drop_line_count     (drop_line_count),
         .link_sequence       (link_sequence),
+        .feed_accepted_count (feed_accepted_count),
         .base                (base),
         .feed_enable         (feed_enable),
         .slice_enable        (slice_enable)
