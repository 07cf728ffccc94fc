diff -ru a/rtl/tracker_lane.sv b/rtl/tracker_lane.sv
--- a/rtl/tracker_lane.sv	2026-12-26 20:38:32.711713395 +0000
+++ b/rtl/tracker_lane.sv	2026-12-26 20:38:32.715285321 +0000
@@ -156,14 +156,19 @@
     logic        moved;
     logic        realign_trigger;
     logic        realign;
+    logic        quality_realigned;
     logic [15:0] pass_displacement;
     logic        loop_open;
 
-    function automatic logic [6:0] clamp_offset(input logic [7:0] value);
-        if ($signed(value) > $signed({1'b0, LIMIT})) begin
-            return LIMIT;
-        end else if ($signed(value) < -$signed({1'b0, LIMIT})) begin
-            return -LIMIT;
+    // The decision clamps at 16. Seeds keep the clamp of 32, which never
+    // acts, since every offset that can become a seed is within 16.
+    localparam logic [6:0] TARGET_LIMIT = 7'd16;
+
+    function automatic logic [6:0] clamp_offset(input logic [7:0] value, input logic [6:0] limit);
+        if ($signed(value) > $signed({1'b0, limit})) begin
+            return limit;
+        end else if ($signed(value) < -$signed({1'b0, limit})) begin
+            return -limit;
         end
         return value[6:0];
     endfunction
@@ -240,7 +245,7 @@
     assign previous_usable = head_index != 8'd0 && !previous_low;
     assign stored_usable = seed_valid && seed_quality >= head_quality_threshold;
     assign seed_choice = previous_usable ? previous_offset : (stored_usable ? seed_offset : 7'd0);
-    assign seed_clamped = clamp_offset({seed_choice[6], seed_choice});
+    assign seed_clamped = clamp_offset({seed_choice[6], seed_choice}, LIMIT);
 
     // Limit offsets so that the reference start stays inside its line
     assign span_after = head_windows_m1 - head_index;
@@ -317,12 +322,12 @@
 
     // Move by the whole-sample shift within the clamp
     assign shifted_sum = {offset_effective[6], offset_effective} + {pass_whole_shift[6], pass_whole_shift};
-    assign target = clamp_offset(shifted_sum);
+    assign target = clamp_offset(shifted_sum, TARGET_LIMIT);
     assign moved = target != offset_effective;
     assign pass_displacement = {offset_effective[6], offset_effective, 8'd0} + pass_delta;
 
-    // Realign only near the alias limit, else finish the window
-    assign realign_trigger = pass_near_alias;
+    // Realign near the alias limit or on low quality, else finish the window
+    assign realign_trigger = pass_near_alias || pass_low_quality;
     assign realign = realign_trigger && moved && pass_index != 2'd2;
 
     // Decide in the last step of the pass loop
@@ -371,6 +376,17 @@
         end
     end
 
+    // Flag a realignment on low quality alone. Clear the flag as the previous
+    // window is reported, so that an underrun window, which makes no pass,
+    // reports 0.
+    always_ff @(posedge clk) begin
+        if (underrun_step) begin
+            quality_realigned <= 1'b0;
+        end else if (decide && realign && !pass_near_alias) begin
+            quality_realigned <= 1'b1;
+        end
+    end
+
     // Report the window in the first cycle of the next frame. The last pass
     // decides in the cycle of the pop, so the window's tags are kept apart
     // from those of the window that the pop takes.
@@ -389,8 +405,7 @@
 
     assign result_displacement = displacement;
     assign result_quality = quality;
-    // Leave the spare flag at 0
-    assign result_spare = 1'b0;
+    assign result_spare = quality_realigned;
     assign result_first = report_index == 8'd0;
     assign result_window = report_index;
 
