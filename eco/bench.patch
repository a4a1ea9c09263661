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
@@ -706,13 +709,15 @@
     if (record_beats.size() > 0) bench_error($sformatf("a record of %0d beats never ended", record_beats.size()));
     $display("%s: %0d records seen, %0d matched, %0d history rows matched, %0d candidate histories left", label,
              records_seen, primary().matched_records, primary().matched_rows, candidates.size());
+    $display("%s: %0d matched records had no detection, beat 4 compared in all 16 bits", label,
+             primary().matched_undetected);
   endtask
 
   function automatic int range_samples_of(anafi_model model);
     return (model.range + model.rate) / 256;
   endfunction
 
-  `include "tb/control_tests.svh"
+  `include "control_tests.svh"
 
   // Sustained workload
   task automatic run_workload();
@@ -1084,6 +1089,8 @@
     longint gate_last;
     longint first_beat;
     longint record_end;
+    int skipped_before;
+    int records_before;
     int offsets[3] = '{70, 20, -10};
 
     begin_run("shot_collisions");
@@ -1092,12 +1099,13 @@
     power_up();
 
     // Long records on even shots, short gates on odd shots
+    // Entries 10 to 13 serve the shots with readout off; entries 14 and 15 serve the final marker check.
     commands.delete();
-    for (int entry = 0; entry <= 11; entry++) begin
+    for (int entry = 0; entry <= 15; entry++) begin
       int gate_start;
       int gate_width;
-      gate_start = (entry % 2 == 0 || entry == 9) ? 88 : (entry == 1 ? 100 : 300);
-      gate_width = (entry == 8) ? 2 * LONG_WIDTH : (entry % 2 == 0) ? LONG_WIDTH : 8;
+      gate_start = (entry % 2 == 0 || entry inside {9, 11, 13}) ? 88 : (entry == 1 ? 100 : 300);
+      gate_width = (entry inside {8, 10}) ? 2 * LONG_WIDTH : (entry % 2 == 0) ? LONG_WIDTH : 8;
       commands.push_back(entry_start_command(entry, gate_start, gate_width));
       commands.push_back(entry_slope_command(entry, entry * 256));
     end
@@ -1178,6 +1186,108 @@
     end
     ring_commands({write_command(0, REGISTER_CONTROL, 32'h0000_0007)});
 
+    // Open a gate with capture on and readout off during a readout
+    // ANAFI-LAR interface, sections Shot record stream and Collisions, and register COUNTERS: the shot is a skipped
+    // capture and counts in COUNTERS [31:16] although its readout is off, and no record is sent for it. The CONTROL
+    // write is taken after the start of shot 10, whose record is long, so only shot 11 runs with readout off.
+    wait_quiet(4000);
+    for (int waited = 0; waited < 4000 && candidates.size() > 1; waited++) @(negedge adc_clk);
+    skipped_before = primary().skipped_captures;
+    records_before = records_seen;
+    start = edge_count + 200;
+    launch_shot(start);
+    add_echo(start, 4 * 100, 90);
+    fork
+      ring_commands({write_command(0, REGISTER_CONTROL, 32'h0000_0003)});
+      wait_record_start(2000, first_beat);
+    join
+    if (frame_end_edges[0] < start)
+      bench_error($sformatf("shot_collisions: CONTROL frame ended at edge %0d, before shot 10 started at edge %0d",
+                            frame_end_edges[0], start));
+    if (first_beat < 0) bench_error("shot_collisions: no record from shot 10");
+    else begin
+      record_end = first_beat + 8 + 16 * LONG_WIDTH - 1;
+      start = record_end - 88 - 100;
+      launch_shot(start);
+      add_echo(start, 4 * 90, 90);
+      wait_shot(start, "shot_collisions");
+      $display("shot_collisions: gate of shot 11 opens with capture on and readout off, %s",
+               "100 cycles before the last beat of shot 10");
+      gate_last = primary().gate_last_edge();
+      wait_model(gate_last + 140);
+      wait_quiet(3000);
+      if (primary().skipped_captures != skipped_before + 1)
+        bench_error($sformatf("shot_collisions: model counts %0d skipped captures after shot 11, expected %0d",
+                              primary().skipped_captures, skipped_before + 1));
+      read_and_compare('{11}, '{REGISTER_COUNTERS, REGISTER_STATUS}, "after shot 11");
+      if (records_seen != records_before + 1)
+        bench_error($sformatf("shot_collisions: %0d records after shot 10 started, expected only the record of shot 10",
+                              records_seen - records_before));
+      for (int index = records_before; index < records_seen; index++)
+        if (records[record_offsets[index] + 1] == 16'd11)
+          bench_error("shot_collisions: a record of shot 11 left the chip with readout off");
+      $display("shot_collisions: shot 11 skipped with readout off, %0d skipped captures in the model, %0d %s",
+               primary().skipped_captures, records_seen - records_before, "record since shot 10");
+    end
+
+    // A captured shot with readout off keeps no later gate from being captured
+    // Shot 12 is captured with readout off. CONTROL turns readout on after its start, and shot 13 opens its gate
+    // where a record of shot 12 would still stream out. The interface requires the capture of shot 13
+    // (section Shot record stream), so the model expects its record, and the skipped count stays.
+    wait_quiet(4000);
+    for (int waited = 0; waited < 4000 && candidates.size() > 1; waited++) @(negedge adc_clk);
+    skipped_before = primary().skipped_captures;
+    records_before = records_seen;
+    start = edge_count + 8;
+    launch_shot(start);
+    add_echo(start, 4 * 100, 90);
+    wait_shot(start, "shot_collisions");
+    gate_last = primary().gate_last_edge();
+    begin
+      logic [63:0] reply;
+      logic [63:0] command;
+      longint second_start;
+
+      // The write has executed once the gap after its frame has passed, before the reply is shifted out,
+      // so the model takes it there (section Command and reply)
+      command = write_command(0, REGISTER_CONTROL, 32'h0000_0007);
+      ring_frame_transfer(command, reply);
+      foreach (candidates[i]) candidates[i].write_register(REGISTER_CONTROL, 32'h0000_0007);
+      second_start = edge_count + 8;
+      if (second_start <= gate_last + PROGRESS_TAIL)
+        bench_error($sformatf("shot_collisions: shot 13 planned at edge %0d, inside shot 12 up to edge %0d",
+                              second_start, gate_last + PROGRESS_TAIL));
+      if (second_start + 88 >= gate_last + LONG_RECORD)
+        bench_error($sformatf("shot_collisions: gate of shot 13 at edge %0d would open after a record of shot 12",
+                              second_start + 88));
+      launch_shot(second_start);
+      add_echo(second_start, 4 * 90, 90);
+      wait_shot(second_start, "shot_collisions");
+      $display("shot_collisions: gate of shot 13 opens %0d cycles after the last gate word of shot 12 (readout off)",
+               second_start + 88 - gate_last);
+      gate_last = primary().gate_last_edge();
+      ring_frame_transfer(64'h0, reply);
+      settle_command(command, reply, -1, 0);
+    end
+    wait_model(gate_last + 140);
+    wait_quiet(4000);
+    read_and_compare('{12, 13}, '{REGISTER_COUNTERS, REGISTER_STATUS}, "after shot 13");
+    if (primary().skipped_captures != skipped_before)
+      bench_error("shot_collisions: model skipped a capture after a shot with readout off");
+    begin
+      bit seen12;
+      bit seen13;
+      seen12 = 0;
+      seen13 = 0;
+      for (int index = records_before; index < records_seen; index++) begin
+        if (records[record_offsets[index] + 1] == 16'd12) seen12 = 1;
+        if (records[record_offsets[index] + 1] == 16'd13) seen13 = 1;
+      end
+      if (seen12) bench_error("shot_collisions: a record of shot 12 left the chip with readout off");
+      if (!seen13) bench_error("shot_collisions: no record of shot 13 after a captured shot with readout off");
+      else $display("shot_collisions: shot 13 captured after shot 12 with readout off, no record of shot 12");
+    end
+
     // A marker 60 cycles after the last gate word, inside the open margin
     wait_quiet(4000);
     start = edge_count + 8;
@@ -1192,6 +1302,244 @@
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
@@ -1219,7 +1567,7 @@
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
     drive_delay_ns = (period_ns / 4.0 < 2.0) ? period_ns / 4.0 : 2.0;
     run_known = test_name inside {"workload", "power_virus", "sunlit", "tracker", "shot_collisions", "link", "bist",
-                                  "resets", "modes", "ring", "bist_restart", "bist_macros"};
+                                  "resets", "modes", "ring", "bist_macros", "saturation"};
     clocks_ready = 1;
     run_started = 1;
     if (!run_known) begin
@@ -1280,6 +1628,9 @@
     wait (run_started);
     if (test_name == "bist") begin
       run_bist();
+
+      // Restart checks, from a mode entry of their own
+      run_bist_restart();
       finish_run();
     end
   end
@@ -1294,14 +1645,6 @@
 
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
@@ -1323,5 +1666,13 @@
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
 
@@ -244,6 +245,7 @@
     longint first_shot_edge;
     longint checked_last_edge;
     int matched_records;
+    int matched_undetected;
     int matched_rows;
 
     function new(anafi_environment shared, string label);
@@ -259,6 +261,7 @@
       first_shot_edge = -1;
       checked_last_edge = -1;
       matched_records = 0;
+      matched_undetected = 0;
       matched_rows = 0;
       shot_serial = 0;
       clear_core();
@@ -311,6 +314,7 @@
       gate_from_tracker = 0;
       gate_slope = 0;
       capturing = 0;
+      clipped = 0;
       last_detected = 0;
       last_best = 0;
       last_range = 0;
@@ -372,7 +376,7 @@
         REGISTER_SERVO: value = servo;
         REGISTER_TRACKER: value = tracker;
         REGISTER_STATUS: begin
-          value = {last_shot_number[15:0], misses[7:0], 2'b00, tracking, 5'b00000};
+          value = {last_shot_number[15:0], misses[7:0], 1'b0, clipped, tracking, 5'b00000};
           mask = 32'hFFFF_FFFE;
         end
         REGISTER_RANGE: value = range;
@@ -575,6 +579,7 @@
       gate_slope = next_slope;
       window_sum = 0;
       capturing = 0;
+      clipped = 0;
       last_shot_number = shot_count;
       if (first_shot_edge < 0) first_shot_edge = edge_index;
       serial_width[shot_serial] = gate_width;
@@ -638,6 +643,7 @@
           capture_peak[f][gate_word] = cycle_peak[15:0];
         end
         capture_raw[gate_word] = word;
+        foreach (codes[s]) if (codes[s] == 255) clipped = 1;
         if (shot_word == gate_start + gate_width - 1) used |= finish_shot(edge_index, choice);
       end
       return used;
@@ -665,6 +671,7 @@
           best_margin = peak[f] - threshold_used[f];
         end
       end
+      // With no detection the best filter reads 0 (ANAFI-LAR interface, section Shot record stream)
       last_detected = (best >= 0);
       last_best = (best >= 0) ? best : 0;
       measured = (best >= 0) ? 4 * gate_start + leading_edge[best] : 0;
@@ -725,7 +732,8 @@
         expected_beats.push_back(number[15:0]);
         expected_beats.push_back(gate_start[15:0]);
         expected_beats.push_back(gate_width[15:0]);
-        expected_beats.push_back({gate_from_tracker, 4'b0000, last_best[2:0], 2'b00, detected_flags()});
+        // Beat 4: bits 7:6 and 13:11 are reserved and read 0, flags of missing filters read 0
+        expected_beats.push_back({gate_from_tracker, clipped, 3'b000, last_best[2:0], 2'b00, detected_flags()});
         expected_beats.push_back(last_detected ? leading_edge[best][15:0] : 16'hFFFF);
         expected_beats.push_back(range[31:16]);
         expected_beats.push_back(range[15:0]);
@@ -760,10 +768,11 @@
     endfunction
 
     // Compare one observed record; returns the number of differing beats
+    // Every beat is compared in all 16 bits, beat 4 too, with or without a detection: the interface fixes its
+    // reserved bits and the best filter of a shot that detected nothing (section Shot record stream).
     function int compare_record(ref logic [15:0] beats[$], input int first, int length, ref string report[$]);
       int expected_length;
       int differences;
-      logic [15:0] mask;
       expected_length = expected_lengths[0];
       differences = 0;
       if (length != expected_length) begin
@@ -772,9 +781,7 @@
         differences++;
       end
       for (int b = 0; b < expected_length && b < length; b++) begin
-        mask = 16'hFFFF;
-        if (b == 4 && !expected_detected[0]) mask = 16'h80FF;
-        if (((beats[first + b] ^ expected_beats[b]) & mask) != 0) begin
+        if (beats[first + b] !== expected_beats[b]) begin
           if (differences < 8)
             report.push_back($sformatf("record of shot %0d beat %0d (%s): seen %04h, expected %04h",
                                        expected_beats[1], b, beat_name(b), beats[first + b], expected_beats[b]));
@@ -787,7 +794,9 @@
     // Drop the oldest expected record and credit its samples
     function void retire_record(bit matched);
       int serial;
+      bit undetected;
       serial = expected_serials[0];
+      undetected = !expected_detected[0];
       for (int b = 0; b < expected_lengths[0]; b++) void'(expected_beats.pop_front());
       void'(expected_lengths.pop_front());
       void'(expected_serials.pop_front());
@@ -798,6 +807,7 @@
       if (matched) begin
         checked_samples += 4 * serial_width[serial];
         matched_records++;
+        if (undetected) matched_undetected++;
       end
     endfunction
 
diff -ru a/tb/control_tests.svh b/tb/control_tests.svh
--- a/tb/control_tests.svh
+++ b/tb/control_tests.svh
@@ -1007,8 +1007,7 @@
 
 // Operations, busy replies, refusals
 task automatic ring_operations();
-  logic [63:0] command, reply, first, second, busy_reply, expected_done;
-  logic [127:0] seen;
+  logic [63:0] command, reply, busy_reply, expected_done;
   int first_final;
   bit final_seen;
 
@@ -1062,23 +1061,129 @@
   check_register(SPACE_CONFIG, ADDRESS_GATE, 32'h0200_0123, "GATE written after a busy reply");
   write_register(SPACE_CONFIG, ADDRESS_GATE, GATE_RESET);
 
-  // Take a second command two ring cycles after a history read, before its answer
-  first = command_word(OP_READ, SPACE_HISTORY, 12'h001, 0);
-  busy_reply = reply_word(REPLY_BUSY, SPACE_HISTORY, 12'h001, 0);
-  second = {busy_reply[62:0], 1'b1};
-  expected_done = reply_word(REPLY_DONE, SPACE_HISTORY, 12'h001, 0);
+  // Short frames taken while a command may be outstanding
+  outstanding_trials();
+endtask
+
+// Outstanding commands (ANAFI-LAR interface, section Command and reply)
+// A command that goes to the core is outstanding from its take up to the ring_clk edge at which its final reply is
+// loaded, or would be loaded with ring_frame low. A take before that edge is refused, and a take at that edge or
+// later is judged as usual. The interface bounds that edge from above only (the final reply is in place within the
+// 8 cycles between frames) and gives no minimum latency for the final reply. So a take one to three ring edges
+// after the previous take is not required to be refused at any given edge: each trial below accepts both outcomes
+// that the text allows, and checks what each one implies. What the text fixes in every outcome is required:
+// - the short frame shifts out the first reply of the previous command, {busy, space, address, 0},
+// - the final reply of the previous command is never shifted out, since a refused take or an operation none
+//   replaces it and an executed command loads its own replies,
+// - the previous command still executes, and a refused command is never executed later.
+// The short frame makes its command of the bits already in the shift register, the first reply, and the bits
+// shifted in (section Register ring).
+
+// Compose the command that a short frame makes from the first reply of a command
+function automatic logic [63:0] short_frame_command(input logic [63:0] previous, input int length,
+                                                    input logic [127:0] bits);
+  logic [63:0] first_reply;
+  logic [63:0] command;
+  first_reply = reply_word(REPLY_BUSY, previous[61:60], previous[59:48], 0);
+  command = first_reply;
+  for (int i = length - 1; i >= 0; i--) command = {command[62:0], bits[i]};
+  return command;
+endfunction
+
+// Send a command, then a frame of `length` bits at the first falling edge after the command's take, and collect
+// the reply that the next full frame shifts out 8 cycles later. outcome: 0 refused, 1 executed, 2 none, -1 other.
+task automatic short_frame_trial(input string label, input logic [63:0] first, input int length,
+                                 input logic [127:0] bits, output logic [63:0] second, output int outcome);
+  logic [63:0] reply, first_reply;
+  logic [127:0] seen;
+  first_reply = reply_word(REPLY_BUSY, first[61:60], first[59:48], 0);
+  second = short_frame_command(first, length, bits);
+
+  // The take of the first command is the first ring edge with ring_frame low; the short frame shifts from the next
   exchange(first, reply, 1);
-  shift_frame({127'h0, 1'b1}, 1, seen);
+  shift_frame(bits, length, seen);
+  for (int i = 0; i < length; i++)
+    if (seen[length - 1 - i] !== first_reply[63 - i])
+      bench_error($sformatf("%s: bit %0d of the first reply shifts out as %b, expected %b of %h", label, 63 - i,
+                            seen[length - 1 - i], first_reply[63 - i], first_reply));
   repeat (8) ring_posedge();
-  exchange(command_word(OP_READ, SPACE_CONFIG, ADDRESS_BACKGROUND, 0), reply);
-  if (reply[63:62] === REPLY_REFUSED)
-    expect_reply("command taken while one is outstanding", second, reply, REPLY_REFUSED);
-  else if (reply[63:32] !== expected_done[63:32])
-    bench_error($sformatf("after a command taken while one was outstanding, %h shifts out", reply));
   exchange(64'h0, reply);
-  expect_reply("BACKGROUND after a refused write", command_word(OP_READ, SPACE_CONFIG, ADDRESS_BACKGROUND, 0), reply,
-               REPLY_DONE, 1, BACKGROUND_RESET);
-  $display("control: %0t command %h taken while one was outstanding, refused", $time, second);
+
+  // Accept only the replies the text allows for the second take
+  outcome = -1;
+  if (second[63:62] == OP_NONE || second[63:62] == OP_NONE_HIGH) begin
+    // An operation none is answered none and replaces the waiting reply. The same section also says that a take
+    // before the final reply's edge is refused, and does not say which rule wins, so a refusal is accepted too.
+    if (reply === reply_word(REPLY_NONE, second[61:60], second[59:48], 0)) outcome = 2;
+    else if (reply === reply_word(REPLY_REFUSED, second[61:60], second[59:48], 0)) outcome = 0;
+  end else begin
+    if (reply === reply_word(REPLY_REFUSED, second[61:60], second[59:48], 0)) outcome = 0;
+    else if (second[63:62] == OP_WRITE && reply === reply_word(REPLY_DONE, second[61:60], second[59:48], 0))
+      outcome = 1;
+  end
+  if (outcome < 0) begin
+    if (reply[63:62] !== REPLY_BUSY && reply[61:48] === first[61:48] && reply[61:48] !== second[61:48])
+      bench_error($sformatf("%s: the final reply %h of the first command %h shifted out after a take of %h", label,
+                            reply, first, second));
+    else
+      bench_error($sformatf("%s: a %0d-bit frame taken after %h makes %h, and the next frame shifts out %h, %s",
+                            label, length, first, second, reply, "neither a refusal nor an allowed answer to it"));
+  end
+  $display("control: %0t %s: %0d-bit frame taken %0d ring edges after the take of %h makes %h, %s", $time, label,
+           length, length + 1, first, second,
+           outcome == 0 ? "refused" : outcome == 1 ? "executed" : outcome == 2 ? "answered none" : "not allowed");
+endtask
+
+task automatic outstanding_trials();
+  logic [63:0] first, second, reply;
+  logic [31:0] held, word0, word1;
+  int outcome;
+
+  // Trial 1: a 1-bit frame two edges after a history read's take makes a write of 1 to BACKGROUND.
+  // Refused: BACKGROUND keeps its value. Executed: BACKGROUND reads 1. The history read's execution cannot be seen
+  // at the pins, which trial 2 covers with a write.
+  first = command_word(OP_READ, SPACE_HISTORY, 12'h001, 0);
+  if (short_frame_command(first, 1, 128'h1) !== command_word(OP_WRITE, SPACE_CONFIG, ADDRESS_BACKGROUND, 32'h1))
+    bench_error("trial 1 does not make a write of BACKGROUND");
+  access(command_word(OP_READ, SPACE_CONFIG, ADDRESS_BACKGROUND, 0), reply);
+  held = reply[31:0];
+  short_frame_trial("history read, then a 1-bit frame", first, 1, 128'h1, second, outcome);
+  if (outcome == 0) check_register(SPACE_CONFIG, ADDRESS_BACKGROUND, held, "BACKGROUND after a refused write");
+  else if (outcome == 1) begin
+    check_register(SPACE_CONFIG, ADDRESS_BACKGROUND, 32'h1, "BACKGROUND after an executed write");
+    write_register(SPACE_CONFIG, ADDRESS_BACKGROUND, held);
+  end
+
+  // Trial 2: a 2-bit frame three edges after the take of a window commit (entry 0, word 1) makes a write of 3 to
+  // SERVO. Whatever the outcome, the commit executes, so entry 0 reads the staged word 0 and the new slope.
+  // Refused: SERVO keeps its value. Executed: SERVO reads 3.
+  word0 = window_words.exists(0) ? window_words[0] ^ 32'h5A5A_A5A5 : 32'h0040_0155;
+  word1 = window_words.exists(1) ? window_words[1] ^ 32'h5A5A_A5A5 : 32'hFFFF_F3A0;
+  first = command_word(OP_WRITE, SPACE_WINDOW, 12'h001, word1);
+  if (short_frame_command(first, 2, 128'h3) !== command_word(OP_WRITE, SPACE_CONFIG, ADDRESS_SERVO, 32'h3))
+    bench_error("trial 2 does not make a write of SERVO");
+  access(command_word(OP_READ, SPACE_CONFIG, ADDRESS_SERVO, 0), reply);
+  held = reply[31:0];
+  write_register(SPACE_WINDOW, 12'h000, word0);
+  short_frame_trial("window commit, then a 2-bit frame", first, 2, 128'h3, second, outcome);
+  window_words[0] = word0;
+  window_words[1] = word1;
+  check_register(SPACE_WINDOW, 12'h000, word0, "window word 0 committed before a short frame");
+  check_register(SPACE_WINDOW, 12'h001, word1, "window word 1 committed before a short frame");
+  if (outcome == 0) check_register(SPACE_CONFIG, ADDRESS_SERVO, held, "SERVO after a refused write");
+  else if (outcome == 1) begin
+    check_register(SPACE_CONFIG, ADDRESS_SERVO, 32'h3, "SERVO after an executed write");
+    write_register(SPACE_CONFIG, ADDRESS_SERVO, held);
+  end
+
+  // Trial 3: a 1-bit frame two edges after the take of a GATE write makes an operation none. Its take replaces the
+  // reply that the write waits for, and the write still executes, so GATE reads the value written.
+  first = command_word(OP_WRITE, SPACE_CONFIG, ADDRESS_GATE, 32'h0300_0155);
+  if (short_frame_command(first, 1, 128'h0) !== command_word(OP_NONE, SPACE_CONFIG, 12'h006, 32'h0))
+    bench_error("trial 3 does not make an operation none");
+  short_frame_trial("GATE write, then a 1-bit frame", first, 1, 128'h0, second, outcome);
+  check_register(SPACE_CONFIG, ADDRESS_GATE, 32'h0300_0155, "GATE written before an operation none");
+  write_register(SPACE_CONFIG, ADDRESS_GATE, GATE_RESET);
 endtask
 
 // Shots with known gates
@@ -1847,11 +1952,16 @@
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
@@ -1876,15 +1986,25 @@
 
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
