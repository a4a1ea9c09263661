diff -ru a/tb/anafi_lar_tb.sv b/tb/anafi_lar_tb.sv
--- a/tb/anafi_lar_tb.sv
+++ b/tb/anafi_lar_tb.sv
@@ -160,6 +160,7 @@
   } echo_t;
   echo_t echoes[$];
   int echo_shape[ECHO_LENGTH] = '{1, 3, 6, 8, 6, 3, 1};
+  longint full_scale_samples[$];
   logic [31:0] virus_words[VIRUS_WORDS];
   int virus_next = 0;
 
@@ -195,9 +196,11 @@
         end
         if (value < 0) value = 0;
         if (value > 255) value = 255;
+        foreach (full_scale_samples[i]) if (full_scale_samples[i] == sample) value = 255;
         word[8 * s +: 8] = value[7:0];
       end
       while (echoes.size() > 0 && echoes[0].first_sample + ECHO_LENGTH < 4 * edge_index) void'(echoes.pop_front());
+      while (full_scale_samples.size() > 0 && full_scale_samples[0] < 4 * edge_index) void'(full_scale_samples.pop_front());
     end
     while (marker_edges.size() > 0 && marker_edges[0] + MARKER_WIDTH <= edge_index) void'(marker_edges.pop_front());
     marker = (marker_edges.size() > 0 && marker_edges[0] <= edge_index);
@@ -712,7 +715,7 @@
     return (model.range + model.rate) / 256;
   endfunction
 
-  `include "tb/control_tests.svh"
+  `include "control_tests.svh"
 
   // Sustained workload
   task automatic run_workload();
@@ -1192,6 +1195,244 @@
     end_run("shot_collisions");
   endtask
 
+  // Clipped gate run
+  task automatic clip_word(input longint edge_index, input logic [3:0] lanes);
+    for (int s = 0; s < 4; s++) if (lanes[s]) full_scale_samples.push_back(4 * edge_index + s);
+    full_scale_samples.sort();
+  endtask
+
+  // Fire a shot with full-scale words at gate words offset from G, and hold the model to the expected flag
+  task automatic clipped_shot(input longint start, input int words[$], input logic [3:0] lanes[$], input bit expected,
+                              input string label, output longint gate_last, input int marker_word = -1);
+    longint gate_first;
+    gate_first = start + primary().next_start;
+    foreach (words[i]) clip_word(gate_first + words[i], lanes[i]);
+    launch_shot(start);
+    if (marker_word >= 0) launch_shot(gate_first + marker_word);
+    wait_shot(start, "saturation");
+    gate_last = primary().gate_last_edge();
+    if (start + primary().gate_start != gate_first)
+      bench_error($sformatf("saturation: %s opens its gate at edge %0d, planned %0d", label,
+                            start + primary().gate_start, gate_first));
+    wait_model(gate_last + 1);
+    $display("saturation: shot %0d, %s, model flag %0d", primary().last_shot_number, label, primary().clipped);
+    if (primary().clipped != expected)
+      bench_error($sformatf("saturation: model flags shot %0d (%s) %0d, expected %0d", primary().last_shot_number,
+                            label, primary().clipped, expected));
+  endtask
+
+  // Read registers once the shot's update has ended and compare them with the model
+  task automatic check_after_shot(input longint gate_last, input int addresses[$], input string label);
+    wait_model(gate_last + 140);
+    read_and_compare('{}, addresses, label);
+    $display("saturation: registers %s compared, model shot %0d flag %0d", label, primary().last_shot_number,
+             primary().clipped);
+  endtask
+
+  // Restart the model after a mode change
+  // The new model starts at the record count of the stream, because records are indexed from the run's start.
+  task automatic restart_model();
+    anafi_model first;
+    word_queue.delete();
+    environment = new();
+    first = new(environment, "model");
+    first.records_checked = records_seen;
+    candidates.delete();
+    candidates.push_back(first);
+    model_on = 1;
+  endtask
+
+  // Confirm that markers start nothing in a test mode
+  task automatic markers_ignored(input string mode_name);
+    for (int marker = 0; marker < 3; marker++) begin
+      launch_shot(edge_count + 8);
+      for (int cycle = 0; cycle < 300; cycle++) begin
+        @(negedge adc_clk);
+        if (st_busy !== 1'b0) begin
+          bench_error($sformatf("saturation: st_busy rose after a marker in %s mode", mode_name));
+          break;
+        end
+      end
+    end
+  endtask
+
+  task automatic run_saturation();
+    localparam int SHORT_WIDTH = 8;
+    localparam int LONG_WIDTH = 160;
+    localparam int NEAR_START = 200;
+    localparam int FAR_START = 1200;
+    localparam int SKIP_START = 300;
+    localparam int SKIP_WIDTH = 16;
+    logic [63:0] commands[$];
+    longint start;
+    longint gate_last;
+    int records_before;
+    int cycles;
+
+    begin_run("saturation");
+    measure_clocks();
+    stimulus_background = 20;
+    stimulus_noise = 2;
+    power_up();
+
+    // One window entry per shot number
+    for (int entry = 0; entry < 16; entry++) begin
+      int gate_start;
+      int gate_width;
+      gate_start = NEAR_START;
+      gate_width = SHORT_WIDTH;
+      if (entry == 6) gate_start = FAR_START;
+      if (entry == 9 || entry == 11) gate_width = LONG_WIDTH;
+      if (entry == 10 || entry == 12) begin
+        gate_start = SKIP_START;
+        gate_width = SKIP_WIDTH;
+      end
+      commands.push_back(entry_start_command(entry, gate_start, gate_width));
+      commands.push_back(entry_slope_command(entry, 0));
+    end
+    ring_commands(commands);
+    core_reset(40);
+    wait_adc(40);
+
+    // Tracker off so every gate comes from the table, thresholds held where a single full-scale sample detects
+    commands = {write_command(0, REGISTER_CONTROL, 32'h0000_0007), write_command(0, REGISTER_SERVO, 32'h0000_0004)};
+    for (int f = 0; f < N_FILTERS; f++) commands.push_back(write_command(0, REGISTER_THRESHOLD + f, 100));
+    ring_commands(commands);
+
+    // Clean shot, then a clipped middle word in lane 0, then clean again
+    start = edge_count + 8;
+    clipped_shot(start, '{}, '{}, 0, "clean gate", gate_last);
+    check_after_shot(gate_last, '{REGISTER_STATUS}, "after clean shot 0");
+    clipped_shot(edge_count + 8, '{3}, '{4'b0001}, 1, "lane 0 of gate word 3", gate_last);
+    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 1");
+    clipped_shot(edge_count + 8, '{}, '{}, 0, "clean gate after a clipped one", gate_last);
+    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 2");
+
+    // First and last gate words, each lane once
+    clipped_shot(edge_count + 8, '{0}, '{4'b0010}, 1, "lane 1 of the first gate word", gate_last);
+    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 3");
+    clipped_shot(edge_count + 8, '{SHORT_WIDTH - 1}, '{4'b0100}, 1, "lane 2 of the last gate word", gate_last);
+    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 4");
+
+    // A marker inside the gate is ignored and leaves the shot number and the flag alone
+    clipped_shot(edge_count + 8, '{5}, '{4'b1000}, 1, "lane 3 of gate word 5, marker in the gate", gate_last, 2);
+    check_after_shot(gate_last, '{REGISTER_STATUS, REGISTER_COUNTERS}, "after shot 5 and its ignored marker");
+
+    // Full-scale words just outside the gate; STATUS read before the gate shows the new shot with the flag clear
+    start = edge_count + 8;
+    clip_word(start + FAR_START - 1, 4'b1111);
+    clip_word(start + FAR_START + SHORT_WIDTH, 4'b1111);
+    launch_shot(start);
+    wait_shot(start, "saturation");
+    read_and_compare('{}, '{REGISTER_STATUS}, "shot 6 before its gate");
+    if (edge_count + 8 >= start + FAR_START - 1) bench_error("saturation: STATUS read ran into the gate of shot 6");
+    else $display("saturation: STATUS of shot 6 read %0d cycles before its gate", start + FAR_START - edge_count);
+    gate_last = primary().gate_last_edge();
+    wait_model(gate_last + 1);
+    $display("saturation: shot 6, full-scale words G-1 and G+W, model flag %0d", primary().clipped);
+    if (primary().clipped) bench_error("saturation: model flags shot 6, whose full-scale words lie outside the gate");
+    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 6");
+
+    // Capture off: the flag still sets
+    ring_commands({write_command(0, REGISTER_CONTROL, 32'h0000_0005)});
+    records_before = records_seen;
+    clipped_shot(edge_count + 8, '{2}, '{4'b0001}, 1, "lane 0 of gate word 2, capture off", gate_last);
+    check_after_shot(gate_last, '{REGISTER_STATUS, REGISTER_COUNTERS}, "after shot 7");
+    if (records_seen != records_before) bench_error("saturation: a record left the chip with capture off");
+    ring_commands({write_command(0, REGISTER_CONTROL, 32'h0000_0007)});
+
+    // A strong echo that clips its own peak
+    start = edge_count + 8;
+    add_echo(start, 4 * (NEAR_START + 3) + 1, 250);
+    clipped_shot(start, '{}, '{}, 1, "echo clipped at its peak", gate_last);
+    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 8");
+
+    // Clipped long record, then a clean gate opening while it streams
+    wait_quiet(4000);
+    clipped_shot(edge_count + 8, '{100}, '{4'b0100}, 1, "lane 2 of gate word 100, long record", gate_last);
+    start = gate_last + 140;
+    clipped_shot(start, '{}, '{}, 0, "clean gate during the clipped record", gate_last);
+    if (primary().skipped_captures != 1) bench_error("saturation: model did not skip the capture of shot 10");
+    wait_model(gate_last + 12);
+    $display("saturation: STATUS read starts with %0d beats of the record of shot 9 out", record_beats.size());
+    read_and_compare('{}, '{REGISTER_STATUS, REGISTER_COUNTERS}, "shot 10, skipped during the record of shot 9");
+
+    // Clean long record, then a clipped gate opening while it streams
+    wait_quiet(4000);
+    clipped_shot(edge_count + 8, '{}, '{}, 0, "clean long record", gate_last);
+    start = gate_last + 140;
+    clipped_shot(start, '{0, SKIP_WIDTH - 1}, '{4'b0010, 4'b1000}, 1, "first and last gate words during the clean record",
+                 gate_last);
+    if (primary().skipped_captures != 2) bench_error("saturation: model did not skip the capture of shot 12");
+    wait_model(gate_last + 12);
+    $display("saturation: STATUS read starts with %0d beats of the record of shot 11 out", record_beats.size());
+    read_and_compare('{}, '{REGISTER_STATUS, REGISTER_COUNTERS}, "shot 12, skipped during the record of shot 11");
+
+    // The next accepted shot clears the skipped shot's flag
+    wait_quiet(4000);
+    clipped_shot(edge_count + 8, '{}, '{}, 0, "clean gate after a skipped clipped one", gate_last);
+    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 13");
+
+    // A core reset clears the flag
+    clipped_shot(edge_count + 8, '{4}, '{4'b0001}, 1, "lane 0 of gate word 4, before a core reset", gate_last);
+    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 14");
+    wait_quiet(4000);
+    core_reset(40);
+    wait_adc(40);
+    read_and_compare('{}, '{REGISTER_STATUS}, "after the core reset");
+
+    // Link check mode: every code 255, markers ignored
+    wait_quiet(4000);
+    model_on = 0;
+    stimulus_background = 255;
+    stimulus_noise = 0;
+    records_before = records_seen;
+    enter_mode(2'b01);
+    wait_adc(200);
+    markers_ignored("link check");
+    check_register(SPACE_CONFIG, ADDRESS_LINK_STUCK1, 32'hFFFF_FFFF, "LINK_STUCK1 with every code 255");
+    check_register(SPACE_CONFIG, ADDRESS_STATUS, 32'h0000_0006, "STATUS in link check mode with every code 255");
+    $display("saturation: link check mode with every code 255 checked");
+
+    // Memory BIST mode: every code 255, markers ignored
+    enter_mode(2'b10);
+    fork
+      wait_bist_done(mode_released, 30000, "BIST with every code 255", cycles);
+      markers_ignored("memory BIST");
+    join
+    check_bist_result("BIST with every code 255");
+    if (records_seen != records_before) bench_error("saturation: a record left the chip in a test mode");
+    $display("saturation: memory BIST mode with every code 255 checked");
+
+    // Back in functional mode: the BIST cleared the window table, so write entries 0 and 1 again
+    stimulus_background = 20;
+    stimulus_noise = 2;
+    enter_mode(2'b00);
+    restart_model();
+    wait_adc(40);
+    ring_commands({entry_start_command(0, NEAR_START, SHORT_WIDTH), entry_slope_command(0, 0),
+                   entry_start_command(1, NEAR_START, SHORT_WIDTH), entry_slope_command(1, 0)});
+    core_reset(40);
+    wait_adc(40);
+    commands = {write_command(0, REGISTER_CONTROL, 32'h0000_0007), write_command(0, REGISTER_SERVO, 32'h0000_0004)};
+    for (int f = 0; f < N_FILTERS; f++) commands.push_back(write_command(0, REGISTER_THRESHOLD + f, 100));
+    ring_commands(commands);
+    read_and_compare('{}, '{REGISTER_STATUS}, "functional mode after the test modes");
+    clipped_shot(edge_count + 8, '{1}, '{4'b1000}, 1, "lane 3 of gate word 1, after the test modes", gate_last);
+    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 0 of the new mode");
+
+    // Readout off with capture on: the flag still sets and no record leaves
+    ring_commands({write_command(0, REGISTER_CONTROL, 32'h0000_0003)});
+    wait_quiet(4000);
+    records_before = records_seen;
+    clipped_shot(edge_count + 8, '{6}, '{4'b0100}, 1, "lane 2 of gate word 6, readout off", gate_last);
+    check_after_shot(gate_last, '{REGISTER_STATUS, REGISTER_COUNTERS}, "after shot 1 of the new mode");
+    if (records_seen != records_before || record_beats.size() > 0)
+      bench_error("saturation: a record left the chip with readout off");
+    else $display("saturation: no record with readout off");
+    end_run("saturation");
+  endtask
+
   // Watchdog
   initial begin
     wait (clocks_ready);
@@ -1219,7 +1460,7 @@
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
     drive_delay_ns = (period_ns / 4.0 < 2.0) ? period_ns / 4.0 : 2.0;
     run_known = test_name inside {"workload", "power_virus", "sunlit", "tracker", "shot_collisions", "link", "bist",
-                                  "resets", "modes", "ring", "bist_restart", "bist_macros"};
+                                  "resets", "modes", "ring", "bist_macros", "saturation"};
     clocks_ready = 1;
     run_started = 1;
     if (!run_known) begin
@@ -1280,6 +1521,9 @@
     wait (run_started);
     if (test_name == "bist") begin
       run_bist();
+
+      // Restart checks, from a mode entry of their own
+      run_bist_restart();
       finish_run();
     end
   end
@@ -1294,14 +1538,6 @@
 
   initial begin
     wait (run_started);
-    if (test_name == "bist_restart") begin
-      run_bist_restart();
-      finish_run();
-    end
-  end
-
-  initial begin
-    wait (run_started);
     if (test_name == "resets") begin
       run_resets();
       finish_run();
@@ -1323,5 +1559,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "saturation") begin
+      run_saturation();
+      finish_run();
+    end
+  end
 
 endmodule
diff -ru a/tb/anafi_model.sv b/tb/anafi_model.sv
--- a/tb/anafi_model.sv
+++ b/tb/anafi_model.sv
@@ -198,6 +198,7 @@
     int leading_edge[N_FILTERS];
     int peak[N_FILTERS];
     bit capturing;
+    bit clipped;
     logic [31:0] capture_raw[MAX_GATE];
     logic [15:0] capture_peak[N_FILTERS][MAX_GATE];
 
@@ -311,6 +312,7 @@
       gate_from_tracker = 0;
       gate_slope = 0;
       capturing = 0;
+      clipped = 0;
       last_detected = 0;
       last_best = 0;
       last_range = 0;
@@ -372,7 +374,7 @@
         REGISTER_SERVO: value = servo;
         REGISTER_TRACKER: value = tracker;
         REGISTER_STATUS: begin
-          value = {last_shot_number[15:0], misses[7:0], 2'b00, tracking, 5'b00000};
+          value = {last_shot_number[15:0], misses[7:0], 1'b0, clipped, tracking, 5'b00000};
           mask = 32'hFFFF_FFFE;
         end
         REGISTER_RANGE: value = range;
@@ -575,6 +577,7 @@
       gate_slope = next_slope;
       window_sum = 0;
       capturing = 0;
+      clipped = 0;
       last_shot_number = shot_count;
       if (first_shot_edge < 0) first_shot_edge = edge_index;
       serial_width[shot_serial] = gate_width;
@@ -638,6 +641,7 @@
           capture_peak[f][gate_word] = cycle_peak[15:0];
         end
         capture_raw[gate_word] = word;
+        foreach (codes[s]) if (codes[s] == 255) clipped = 1;
         if (shot_word == gate_start + gate_width - 1) used |= finish_shot(edge_index, choice);
       end
       return used;
@@ -725,7 +729,7 @@
         expected_beats.push_back(number[15:0]);
         expected_beats.push_back(gate_start[15:0]);
         expected_beats.push_back(gate_width[15:0]);
-        expected_beats.push_back({gate_from_tracker, 4'b0000, last_best[2:0], 2'b00, detected_flags()});
+        expected_beats.push_back({gate_from_tracker, clipped, 3'b000, last_best[2:0], 2'b00, detected_flags()});
         expected_beats.push_back(last_detected ? leading_edge[best][15:0] : 16'hFFFF);
         expected_beats.push_back(range[31:16]);
         expected_beats.push_back(range[15:0]);
@@ -773,7 +777,7 @@
       end
       for (int b = 0; b < expected_length && b < length; b++) begin
         mask = 16'hFFFF;
-        if (b == 4 && !expected_detected[0]) mask = 16'h80FF;
+        if (b == 4 && !expected_detected[0]) mask = 16'hC0FF;
         if (((beats[first + b] ^ expected_beats[b]) & mask) != 0) begin
           if (differences < 8)
             report.push_back($sformatf("record of shot %0d beat %0d (%s): seen %04h, expected %04h",
diff -ru a/tb/control_tests.svh b/tb/control_tests.svh
--- a/tb/control_tests.svh
+++ b/tb/control_tests.svh
@@ -1847,11 +1847,16 @@
 endtask
 
 // Release the core reset a set number of adc cycles before the take of an ID read
-// The core leaves reset at the fourth adc_clk edge after rst_n rises, and the ring side sees that through two
-// ring_clk flops, so a command taken at the third ring_clk edge after it is the first to be executed.
+// rst_n rises 0.3 periods after an adc_clk edge, clear of the 2 ns band, so the core leaves reset at the fourth edge
+// after it. Ring edges are numbered from that release, and a take at edge 1 or 2 is refused, at edge 3 or later
+// executed. A first ring edge less than 4 ns after the release may not count yet, so a trial whose verdict hangs on
+// that edge accepts either status.
 task automatic release_trial(input int lead, output int edges, output bit executed);
+  localparam realtime RING_BAND_NS = 4.0;
   logic [63:0] command, reply;
-  realtime take, core_released;
+  realtime take, core_released, first_edge;
+  int lowest;
+  string label;
   command = command_word(OP_READ, SPACE_CONFIG, ADDRESS_ID, 0);
   @(posedge adc_clk);
   #((adc_period * 0.3) * 1ns);
@@ -1876,15 +1881,25 @@
 
   // Count the ring edges from the core's release to the take
   edges = take > core_released ? int'($floor((take - core_released) / ring_period)) + 1 : 0;
+  first_edge = take - (edges - 1) * ring_period - core_released;
+  lowest = (edges > 0 && first_edge < RING_BAND_NS) ? edges - 1 : edges;
+  label = $sformatf("read taken %0d ring edges after the core release, first edge %0.1f ns after it", edges,
+                    first_edge);
   repeat (8) ring_posedge();
   exchange(64'h0, reply);
   executed = reply[63:62] == REPLY_DONE;
-  if (edges >= 3)
-    expect_reply($sformatf("read taken %0d ring edges after the core release", edges), command, reply, REPLY_DONE, 1,
-                 ID_VALUE);
-  else
-    expect_reply($sformatf("read taken %0d ring edges after the core release", edges), command, reply,
-                 REPLY_REFUSED);
+
+  // Expect only what the release numbering decides
+  if (lowest >= 3) begin
+    expect_reply(label, command, reply, REPLY_DONE, 1, ID_VALUE);
+  end else if (edges <= 2) begin
+    expect_reply(label, command, reply, REPLY_REFUSED);
+  end else begin
+    $display("control: %0t lead %0d, %s: either status allowed, %s seen", $time, lead, label,
+             status_name(reply[63:62]));
+    if (executed) expect_reply(label, command, reply, REPLY_DONE, 1, ID_VALUE);
+    else expect_reply(label, command, reply, REPLY_REFUSED);
+  end
 endtask
 
 task automatic release_sweep();
