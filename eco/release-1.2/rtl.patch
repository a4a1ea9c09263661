diff -ru a/rtl/anafi_core.v b/rtl/anafi_core.v
--- a/rtl/anafi_core.v
+++ b/rtl/anafi_core.v
@@ -128,6 +128,7 @@
     wire [8:0]               bist_fail;
     wire                     tracking;
     wire [7:0]               miss_count;
+    reg                      gate_clipped;
     wire [31:0]              range;
     wire [31:0]              rate;
     wire [15:0]              ignored_shots;
@@ -181,6 +182,7 @@
         .bist_fail          (bist_fail),
         .tracking           (tracking),
         .miss_count         (miss_count),
+        .gate_clipped       (gate_clipped),
         .shot_number        (shot_number),
         .range              (range),
         .rate               (rate),
@@ -415,6 +417,23 @@
             gate_codes <= filter_side[35:4];
     end
 
+    // Flag a clipped gate (release 1.2)
+    // A gate word is clipped when any of its four raw codes is 255. The flag belongs to the shot whose number
+    // STATUS [31:16] shows: it clears with that number at the shot start and sets at the shot's first clipped
+    // gate word. The shot's record takes it at the readout start, after the last gate word.
+    wire [31:0] side_codes = filter_side[35:4];
+    wire        word_clipped = (&side_codes[7:0]) | (&side_codes[15:8]) | (&side_codes[23:16]) |
+                               (&side_codes[31:24]);
+
+    always @(posedge adc_clk or negedge core_reset_n) begin
+        if (!core_reset_n)
+            gate_clipped <= 1'b0;
+        else if (shot_start)
+            gate_clipped <= 1'b0;
+        else if (functional_mode && filter_side[2] && word_clipped)
+            gate_clipped <= 1'b1;
+    end
+
     genvar f;
     generate
         for (f = 0; f < N_FILTERS; f = f + 1) begin : g_peak_word
@@ -487,7 +506,7 @@
         .shot_number      (shot_number),
         .gate_start       (gate_start),
         .gate_width       (gate_width),
-        .flags            ({gate_from_tracker, 4'd0, best_filter, 2'd0, detected_flags}),
+        .flags            ({gate_from_tracker, gate_clipped, 3'd0, best_filter, 2'd0, detected_flags}),
         .leading_edge     ((|detected) ? {4'd0, best_edge} : 16'hFFFF),
         .range            (range),
         .busy             (readout_busy),
diff -ru a/rtl/config_regs.v b/rtl/config_regs.v
--- a/rtl/config_regs.v
+++ b/rtl/config_regs.v
@@ -41,6 +41,7 @@
     input  [8:0]              bist_fail,
     input                     tracking,
     input  [7:0]              miss_count,
+    input                     gate_clipped,
     input  [15:0]             shot_number,
     input  [31:0]             range,
     input  [31:0]             rate,
@@ -164,7 +165,7 @@
                 config_writable = address_low;
                 config_read_data = {8'd0, miss_register, beta_register, alpha_register};
             end
-            5'h10: config_read_data = {shot_number, miss_count, 2'd0, tracking, |bist_fail, bist_done, link_fault, link_done, busy};
+            5'h10: config_read_data = {shot_number, miss_count, 1'b0, gate_clipped, tracking, |bist_fail, bist_done, link_fault, link_done, busy};
             5'h11: config_read_data = link_stuck0;
             5'h12: config_read_data = link_stuck1;
             5'h13: config_read_data = link_bridge;
