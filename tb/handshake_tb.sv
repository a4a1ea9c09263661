// Ring handshake reset bench

`timescale 1ns / 1ps

module handshake_tb;

  localparam int N_FILTERS = 6;
  localparam realtime ADC_HALF = 5.0;
  localparam realtime RING_HALF = 25.0;
  localparam realtime STEP = 0.1;
  localparam int PRINTED_FAILURES = 4;

  // Commands of the trials
  localparam logic [63:0] HELD_COMMAND = {2'b01, 2'd0, 12'h008, 16'h0000, 32'h0000_1234};
  localparam logic [63:0] CROSSING_COMMAND = {2'b01, 2'd0, 12'h00D, 16'h0000, 32'h0000_5A5A};
  localparam logic [63:0] PROBE_COMMAND = {2'b01, 2'd0, 12'h00A, 16'h0000, 32'h0000_2222};
  localparam logic [63:0] READ_COMMAND = {2'b10, 2'd0, 12'h008, 16'h0000, 32'h0000_0000};
  localparam logic [63:0] GATE_COMMAND = {2'b01, 2'd0, 12'h003, 16'h0000, 32'h0200_0200};
  localparam logic [63:0] NO_OPERATION = 64'd0;

  // Reply status
  localparam logic [1:0] STATUS_DONE = 2'b00;
  localparam logic [1:0] STATUS_REFUSED = 2'b01;
  localparam logic [1:0] STATUS_NONE = 2'b11;

  // Clocks, 2.5 ns between an adc_clk edge and the next ring_clk edge
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  realtime ring_lag = 0.0;
  realtime ring_half;

  always #(ADC_HALF) adc_clk = ~adc_clk;

  // Stretch the next ring_clk half period by ring_lag once, to move the phase
  initial begin
    #(2.0 * ADC_HALF - 2.5);
    forever begin
      ring_half = RING_HALF + ring_lag;
      ring_lag = 0.0;
      #(ring_half) ring_clk = ~ring_clk;
    end
  end

  // Pins and the core's nets between the two units
  logic ring_rst_n = 1'b0;
  logic core_reset_n = 1'b0;
  logic ring_din = 1'b0;
  logic ring_frame = 1'b0;
  wire ring_dout;
  wire request_toggle;
  wire [63:0] command;
  wire [63:0] command_skewed;
  wire acknowledge_toggle;
  wire [1:0] reply_status;
  wire [31:0] reply_data;

  wire shot_enable;
  wire capture_enable;
  wire readout_enable;
  wire track_enable;
  wire bist_start;
  wire [3:0] background_shift;
  wire [10:0] gate_width;
  wire [15:0] gate_lead;
  wire [15:0] false_alarm_target;
  wire [15:0] threshold_step;
  wire [7:0] alpha;
  wire [7:0] beta;
  wire [7:0] miss_limit;
  wire threshold_write;
  wire [2:0] threshold_index;
  wire [15:0] threshold_value;
  wire memory_request;
  wire memory_write;
  wire memory_space;
  wire [11:0] memory_address;
  wire [63:0] memory_write_data;
  logic memory_done = 1'b0;
  logic [16 * N_FILTERS - 1:0] thresholds_held;

  // Let the core reset reach the ring side late
  // With +core_reset_late=<ns> the core_reset_n of ring_if follows that of config_regs by that time in both
  // directions, as a longer route to u_core_reset would. Without it ring_if takes core_reset_n directly.
  realtime core_reset_lateness = 0.0;
  logic core_reset_late_n = 1'b0;
  wire ring_core_reset_n = (core_reset_lateness > 0.0) ? core_reset_late_n : core_reset_n;

  always @(core_reset_n) core_reset_late_n <= #(core_reset_lateness) core_reset_n;

  ring_if u_ring_if (
    .ring_clock         (ring_clk),
    .ring_reset_n       (ring_rst_n),
    .scan_mode          (1'b0),
    .core_reset_n       (ring_core_reset_n),
    .ring_din           (ring_din),
    .ring_frame         (ring_frame),
    .ring_dout          (ring_dout),
    .request_toggle     (request_toggle),
    .command            (command),
    .acknowledge_toggle (acknowledge_toggle),
    .reply_status       (reply_status),
    .reply_data         (reply_data)
  );

  // Give each command wire its own delay, 0 to 0.3 ns
  // The held command crosses on plain wires, so a clear reaches the core's side bit by bit.
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 64; bit_index++) begin : g_skew
      assign #(0.1 * ((bit_index * 5) % 4)) command_skewed[bit_index] = command[bit_index];
    end
  endgenerate

  config_regs #(
    .N_FILTERS (N_FILTERS)
  ) u_config_regs (
    .clock              (adc_clk),
    .reset_n            (core_reset_n),
    .ring_reset_n       (ring_rst_n),
    .request_toggle     (request_toggle),
    .command            (command_skewed),
    .acknowledge_toggle (acknowledge_toggle),
    .reply_status       (reply_status),
    .reply_data         (reply_data),
    .bist_mode          (1'b0),
    .shot_enable        (shot_enable),
    .capture_enable     (capture_enable),
    .readout_enable     (readout_enable),
    .track_enable       (track_enable),
    .bist_start         (bist_start),
    .background_shift   (background_shift),
    .gate_width         (gate_width),
    .gate_lead          (gate_lead),
    .false_alarm_target (false_alarm_target),
    .threshold_step     (threshold_step),
    .alpha              (alpha),
    .beta               (beta),
    .miss_limit         (miss_limit),
    .threshold_write    (threshold_write),
    .threshold_index    (threshold_index),
    .threshold_value    (threshold_value),
    .thresholds         (thresholds_held),
    .busy               (1'b0),
    .link_done          (1'b0),
    .link_fault         (1'b0),
    .link_stuck0        (32'd0),
    .link_stuck1        (32'd0),
    .link_bridge        (32'd0),
    .bist_done          (1'b0),
    .bist_fail          (9'd0),
    .tracking           (1'b0),
    .miss_count         (8'd0),
    .gate_clipped       (1'b0),
    .shot_number        (16'd0),
    .range              (32'd0),
    .rate               (32'd0),
    .ignored_shots      (16'd0),
    .skipped_captures   (16'd0),
    .memory_request     (memory_request),
    .memory_write       (memory_write),
    .memory_space       (memory_space),
    .memory_address     (memory_address),
    .memory_write_data  (memory_write_data),
    .memory_done        (memory_done),
    .memory_read_data   (32'd0)
  );

  // Answer every memory access in the next cycle
  always @(posedge adc_clk) memory_done <= memory_request & ~memory_done;

  // Hold the servo's next thresholds
  // Ring writes set them and the core reset returns them to 0x0100, so a read answered with a value from after
  // the reset differs from the value held at its execution.
  always @(posedge adc_clk or negedge core_reset_n) begin
    if (!core_reset_n) thresholds_held <= {N_FILTERS{16'h0100}};
    else if (threshold_write === 1'b1) thresholds_held[16 * threshold_index +: 16] <= threshold_value;
  end

  // Executed commands, as the configuration outputs show them
  bit executed_threshold[$];
  int executed_address[$];
  logic [15:0] executed_data[$];
  string executed_text[$];
  realtime executed_time[$];

  task automatic note_execution(input bit threshold, input int address, input logic [15:0] data, input string text);
    executed_threshold.push_back(threshold);
    executed_address.push_back(address);
    executed_data.push_back(data);
    executed_text.push_back(text);
    executed_time.push_back($realtime);
  endtask

  task automatic forget_executions();
    executed_threshold.delete();
    executed_address.delete();
    executed_data.delete();
    executed_text.delete();
    executed_time.delete();
  endtask

  bit settings_known = 1'b0;
  logic memory_seen = 1'b0;
  logic [3:0] control_seen;
  logic [3:0] background_seen;
  logic [26:0] gate_seen;
  logic [31:0] servo_seen;
  logic [23:0] tracker_seen;

  wire [3:0] control_now = {track_enable, readout_enable, capture_enable, shot_enable};
  wire [26:0] gate_now = {gate_lead, gate_width};
  wire [31:0] servo_now = {threshold_step, false_alarm_target};
  wire [23:0] tracker_now = {miss_limit, beta, alpha};

  // Name the registers whose outputs changed
  function automatic string changed_registers();
    string text;
    text = "";
    if (control_now !== control_seen || bist_start === 1'b1) text = {text, $sformatf(" CONTROL %h", control_now)};
    if (background_shift !== background_seen) text = {text, $sformatf(" BACKGROUND k %0d", background_shift)};
    if (gate_now !== gate_seen) text = {text, $sformatf(" GATE lead %h width %0d", gate_lead, gate_width)};
    if (servo_now !== servo_seen) text = {text, $sformatf(" SERVO %h", servo_now)};
    if (tracker_now !== tracker_seen) text = {text, $sformatf(" TRACKER %h", tracker_now)};
    return text;
  endfunction

  // Sample the outputs after each adc_clk edge; a core reset only sets a new reference
  always @(posedge adc_clk) begin
    #1;
    if (core_reset_n !== 1'b1) settings_known = 1'b0;
    else begin
      if (settings_known && changed_registers() != "")
        note_execution(0, -1, 0, $sformatf("write of%s", changed_registers()));
      control_seen = control_now;
      background_seen = background_shift;
      gate_seen = gate_now;
      servo_seen = servo_now;
      tracker_seen = tracker_now;
      settings_known = 1'b1;
      if (threshold_write === 1'b1)
        note_execution(1, 8 + threshold_index, threshold_value,
                       $sformatf("write of THRESHOLD %0d = %h", threshold_index, threshold_value));
      if (memory_request === 1'b1 && memory_seen !== 1'b1)
        note_execution(0, -1, 0, $sformatf("memory %s of space %0d address %h", memory_write ? "write" : "read",
                                           memory_space ? 2 : 1, memory_address));
      memory_seen = memory_request;
    end
  end

  // Ring frames, each shifting out the reply to the frame before
  task automatic send_frame(input logic [63:0] bits, output logic [63:0] shown, output realtime take_time);
    for (int i = 63; i >= 0; i--) begin
      @(negedge ring_clk);
      shown[i] = ring_dout;
      ring_frame = 1'b1;
      ring_din = bits[i];
    end
    @(negedge ring_clk);
    ring_frame = 1'b0;
    ring_din = 1'b0;
    @(posedge ring_clk);
    take_time = $realtime;
  endtask

  // Both resets low, then the ring released, then the core
  task automatic restart();
    ring_frame = 1'b0;
    ring_din = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_n = 1'b0;
    #400;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge adc_clk);
    #1;
    core_reset_n = 1'b1;
    repeat (6) @(posedge ring_clk);
  endtask

  // Release the reset of the trial after its minimum time
  task automatic release_reset(input bit ring_reset);
    if (ring_reset) begin
      #250;
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end else begin
      #400;
      @(posedge adc_clk);
      #1;
      core_reset_n = 1'b1;
    end
    repeat (8) @(posedge ring_clk);
  endtask

  // Commands sent in the trial and the replies that the next frames showed
  logic [63:0] sent[$];
  logic [63:0] replies[$];
  localparam int MOST_SENT = 4;
  bit answer_known[MOST_SENT];
  logic [31:0] answer[MOST_SENT];
  string failures[$];
  realtime core_reset_fell = -1;

  // Send a command and keep the reply to the previous one
  task automatic exchange(input logic [63:0] bits, output realtime take_time);
    logic [63:0] shown;

    send_frame(bits, shown, take_time);
    if (sent.size() > 0) replies.push_back(shown);
    sent.push_back(bits);
  endtask

  function automatic string command_name(input logic [63:0] bits);
    if (bits[63:62] == 2'b10) return $sformatf("read of THRESHOLD %0d", bits[59:48] - 8);
    return $sformatf("write of THRESHOLD %0d = %h", bits[59:48] - 8, bits[15:0]);
  endfunction

  // Hold the executions to the commands sent: each as sent, and at most once
  task automatic judge();
    int used[$];
    foreach (sent[i]) used.push_back(0);
    foreach (executed_text[e]) begin
      int match;
      bit twice;
      match = -1;
      twice = 0;
      foreach (sent[i]) begin
        logic [63:0] candidate;
        candidate = sent[i];
        if (!executed_threshold[e] || candidate[59:48] != executed_address[e] || candidate[15:0] != executed_data[e])
          continue;
        if (used[i] == 0 && match < 0) match = i;
        else twice = 1;
      end
      if (match >= 0 && match < sent.size() - 1 && core_reset_fell >= 0 && executed_time[e] > core_reset_fell)
        failures.push_back($sformatf("%s, sent before the core reset, executed after it", executed_text[e]));
      if (match >= 0) begin
        used[match] = used[match] + 1;
        answer_known[match] = 1'b1;
        answer[match] = 32'd0;
      end else if (twice) failures.push_back($sformatf("%s executed a second time", executed_text[e]));
      else failures.push_back($sformatf("%s executed, which no frame sent", executed_text[e]));
    end
    if (used[sent.size() - 1] == 0)
      failures.push_back($sformatf("the command after the reset, %h, never executed", sent[sent.size() - 1]));
  endtask

  // Hold the replies to the interface: done with the command's own data, refused with zero data, or none
  // None is only allowed after a ring reset, which clears the shift register, and the probe must be done.
  task automatic judge_replies(input bit ring_reset);
    foreach (replies[i]) begin
      logic [63:0] command;
      logic [63:0] reply;
      string name;

      command = sent[i];
      reply = replies[i];
      name = command_name(command);
      if (reply[63:62] === STATUS_DONE) begin
        if (!answer_known[i]) failures.push_back($sformatf("%s answered done, never executed", name));
        else if (reply[31:0] !== answer[i])
          failures.push_back($sformatf("%s answered done with data %h, not %h", name, reply[31:0], answer[i]));
      end else if (reply[63:62] === STATUS_REFUSED) begin
        if (reply[31:0] !== 32'd0) failures.push_back($sformatf("%s refused with data %h", name, reply[31:0]));
      end else if (reply[63:62] === STATUS_NONE) begin
        if (!ring_reset) failures.push_back($sformatf("%s answered none without a ring reset", name));
        if (reply[47:0] !== 48'd0 || (reply[61:48] !== 14'd0 && reply[61:48] !== command[61:48]))
          failures.push_back($sformatf("%s answered none as %h", name, reply));
      end else begin
        failures.push_back($sformatf("%s answered with status %b", name, reply[63:62]));
      end
      if (reply[63:62] !== STATUS_NONE && (reply[61:48] !== command[61:48] || reply[47:32] !== 16'd0))
        failures.push_back($sformatf("%s answered as %h, another command's reply", name, reply));
      if (i == replies.size() - 1 && reply[63:62] !== STATUS_DONE)
        failures.push_back($sformatf("the command after the reset, %s, answered %b, not done", name, reply[63:62]));
    end
  endtask

  // One trial: reach the state, assert the reset at the offset, then send a probe command
  // State a: the held command has executed and its acknowledge is back. State b: the command is taken and its
  // request is crossing. State c: as a, with a second command taken within half a ring_clk period of the reset.
  // State d: as a, then a THRESHOLD read of the held value has executed and its acknowledge is crossing.
  // Offsets count from an adc_clk edge (ring reset, state a), from a ring_clk edge (core reset, state a), from the
  // take (state b), from half a period before the take (state c) or from the read's execution (state d).
  localparam int HELD = 0, CROSSING = 1, TAKING = 2, READING = 3;

  task automatic assert_reset(input bit ring_reset);
    if (ring_reset) ring_rst_n = 1'b0;
    else begin
      core_reset_n = 1'b0;
      core_reset_fell = $realtime;
    end
  endtask

  // Wait for the read's execution and note the threshold it read
  // The acknowledge toggles at the edge at which the core executes the read and loads its reply.
  task automatic await_read();
    logic acknowledge_before;
    logic [63:0] read;

    acknowledge_before = acknowledge_toggle;
    read = sent[sent.size() - 1];
    fork
      wait (acknowledge_toggle !== acknowledge_before);
      repeat (20) @(posedge adc_clk);
    join_any
    disable fork;
    if (acknowledge_toggle === acknowledge_before) failures.push_back("the read did not execute before the reset");
    else begin
      answer_known[sent.size() - 1] = 1'b1;
      answer[sent.size() - 1] = {16'd0, thresholds_held[16 * (read[59:48] - 8) +: 16]};
    end
  endtask

  task automatic trial(input bit ring_reset, input int state, input realtime offset);
    realtime take_time;
    logic [63:0] shown;

    restart();
    forget_executions();
    sent.delete();
    replies.delete();
    foreach (answer_known[i]) answer_known[i] = 1'b0;
    failures.delete();
    core_reset_fell = -1;
    exchange((state == CROSSING) ? CROSSING_COMMAND : HELD_COMMAND, take_time);

    // Reach the state and assert the reset
    if (state == CROSSING) begin
      #(offset);
      assert_reset(ring_reset);
    end else begin
      repeat (6) @(posedge ring_clk);
      if (executed_text.size() != 1) failures.push_back("the first command did not execute once before the reset");
      if (state == TAKING) begin
        fork
          exchange(CROSSING_COMMAND, take_time);
          begin
            @(negedge ring_clk);
            #(64.0 * 2.0 * RING_HALF + offset);
            assert_reset(ring_reset);
          end
        join
      end else if (state == READING) begin
        exchange(READ_COMMAND, take_time);
        await_read();
        #(offset);
        assert_reset(ring_reset);
      end else begin
        if (ring_reset) @(posedge adc_clk);
        else @(posedge ring_clk);
        #(offset);
        assert_reset(ring_reset);
      end
    end
    release_reset(ring_reset);

    // Probe the handshake
    exchange(PROBE_COMMAND, take_time);
    repeat (8) @(posedge ring_clk);

    // Shift out the probe's reply
    send_frame(NO_OPERATION, shown, take_time);
    replies.push_back(shown);
    judge();
    judge_replies(ring_reset);
  endtask

  // Sweep one reset over one state
  int total_failing = 0;
  string variant = "as written";

  task automatic sweep(input bit ring_reset, input int state, input int offsets);
    string cases;
    string label;
    int failing;
    int printed;
    realtime first_failing;
    realtime last_failing;

    cases = "abcd";
    label = $sformatf("%s reset, case %s", ring_reset ? "ring" : "core", cases.substr(state, state));
    failing = 0;
    printed = 0;
    first_failing = -1;
    last_failing = -1;
    for (int step = 0; step < offsets; step++) begin
      realtime offset;
      offset = STEP / 2.0 + STEP * step;
      trial(ring_reset, state, offset);
      if (failures.size() == 0) continue;
      failing++;
      if (first_failing < 0) first_failing = offset;
      last_failing = offset;
      foreach (failures[f])
        if (printed++ < PRINTED_FAILURES)
          $display("FAIL %s, %s, offset %0.2f ns: %s", variant, label, offset, failures[f]);
    end
    total_failing += failing;
    if (failing == 0) $display("handshake: %s, %s, %0d offsets, none failing", variant, label, offsets);
    else
      $display("handshake: %s, %s, %0d offsets, %0d failing from %0.2f to %0.2f ns", variant, label, offsets, failing,
               first_failing, last_failing);
  endtask

  // Time the final reply across the phase of the take to the last adc_clk rising edge
  // Each frame follows the one before after exactly FRAME_GAP cycles with ring_frame low, the take being the
  // first, so the final reply must be loaded by the seventh edge after the take to be shifted out by the next
  // frame. Bit 63 is set in the busy reply and clear in a done one, so the load is the edge at which ring_dout falls.
  localparam int FRAME_GAP = 8;

  int latency_failing;
  int latency_printed;
  string latency_failed;

  // Note a failure, counting each command once
  // The failures of one command are always noted one after the other.
  task automatic fail_latency(input string name, input realtime phase, input string text);
    string trial;

    trial = $sformatf("%s at %0.2f", name, phase);
    if (trial != latency_failed) latency_failing++;
    latency_failed = trial;
    if (latency_printed++ < PRINTED_FAILURES)
      $display("FAIL %s, reply latency, %s, phase %0.2f ns: %s", variant, name, phase, text);
  endtask

  task automatic time_replies(input int phases);
    logic [63:0] commands[2];
    string names[2];
    int tally[2][FRAME_GAP];
    realtime earliest_phase[2][FRAME_GAP];
    realtime latest_phase[2][FRAME_GAP];
    bit expecting;
    logic [63:0] expected;
    string expected_name;
    realtime expected_phase;
    logic [63:0] shown;
    realtime take_time;

    commands[0] = GATE_COMMAND;
    commands[1] = READ_COMMAND;
    names[0] = "write of GATE";
    names[1] = "read of THRESHOLD 0";
    foreach (tally[c, e]) tally[c][e] = 0;
    latency_failing = 0;
    latency_printed = 0;
    latency_failed = "";
    expecting = 1'b0;
    restart();

    for (int step = 0; step < phases; step++) begin
      // Move the take a step later against adc_clk
      ring_lag = (step == 0) ? STEP / 2.0 : STEP;

      foreach (commands[c]) begin
        realtime phase;
        int edges;

        // Send the command and check the reply to the one before
        send_frame(commands[c], shown, take_time);
        phase = ((longint'(take_time * 1000.0) - longint'(ADC_HALF * 1000.0)) % longint'(2.0 * ADC_HALF * 1000.0))
                / 1000.0;
        if (expecting && shown !== expected)
          fail_latency(expected_name, expected_phase, $sformatf("answered %h, not %h", shown, expected));

        // Count the edges up to the load of the final reply
        #1;
        if (ring_dout !== 1'b1) fail_latency(names[c], phase, "not answered busy at its take");
        edges = 0;
        for (int count = 1; count < FRAME_GAP; count++) begin
          @(posedge ring_clk);
          #1;
          if (edges == 0 && ring_dout === 1'b0) edges = count;
        end
        if (edges == 0) fail_latency(names[c], phase, $sformatf("final reply not loaded by edge %0d", FRAME_GAP - 1));
        else begin
          if (tally[c][edges] == 0 || phase < earliest_phase[c][edges]) earliest_phase[c][edges] = phase;
          if (tally[c][edges] == 0 || phase > latest_phase[c][edges]) latest_phase[c][edges] = phase;
          tally[c][edges]++;
        end

        expecting = 1'b1;
        expected = {STATUS_DONE, commands[c][61:48], 16'd0, (c == 1) ? {16'd0, thresholds_held[15:0]} : 32'd0};
        expected_name = names[c];
        expected_phase = phase;
      end
    end

    // Shift out the last reply
    send_frame(NO_OPERATION, shown, take_time);
    if (shown !== expected)
      fail_latency(expected_name, expected_phase, $sformatf("answered %h, not %h", shown, expected));

    // Report the edges of the load for each command
    foreach (commands[c]) begin
      string text;
      int least;
      int most;

      text = "";
      least = 0;
      most = 0;
      for (int e = 1; e < FRAME_GAP; e++) begin
        if (tally[c][e] == 0) continue;
        if (least == 0) least = e;
        most = e;
        text = {text, $sformatf(", %0d at %0d phases from %0.2f to %0.2f ns", e, tally[c][e], earliest_phase[c][e],
                                latest_phase[c][e])};
      end
      if (least == 0)
        $display("handshake: %s, reply latency, %s, %0d phases, final reply never loaded by edge %0d", variant,
                 names[c], phases, FRAME_GAP - 1);
      else
        $display("handshake: %s, reply latency, %s, %0d phases, final reply loaded %0d to %0d ring_clk edges %s%s",
                 variant, names[c], phases, least, most, "after the take", text);
    end
    total_failing += latency_failing;
  endtask

  initial begin
    string sweeps;

    sweeps = "resets";
    void'($value$plusargs("variant=%s", variant));
    void'($value$plusargs("sweeps=%s", sweeps));
    if ($value$plusargs("core_reset_late=%f", core_reset_lateness))
      $display("handshake: %s, core_reset_n reaches ring_if %0.3f ns late", variant, core_reset_lateness);

    if (sweeps == "resets") begin
      // Ring reset across an adc_clk period, and across three after the take
      sweep(1, HELD, int'(2.0 * ADC_HALF / STEP));
      sweep(1, CROSSING, int'(6.0 * ADC_HALF / STEP));

      // Core reset across a ring_clk period, from a ring edge, from the take and around a second take
      sweep(0, HELD, int'(2.0 * RING_HALF / STEP));
      sweep(0, CROSSING, int'(2.0 * RING_HALF / STEP));
      sweep(0, TAKING, int'(2.0 * RING_HALF / STEP));

      // Core reset across two ring_clk periods from a read's execution, while its acknowledge crosses three stages
      sweep(0, READING, int'(4.0 * RING_HALF / STEP));
    end else if (sweeps == "take") begin
      // Core reset around a second take only
      sweep(0, TAKING, int'(2.0 * RING_HALF / STEP));
    end else if (sweeps == "latency") begin
      time_replies(int'(2.0 * ADC_HALF / STEP));
    end else begin
      $display("FAIL %s: no sweep set %s", variant, sweeps);
      total_failing++;
    end

    if (total_failing == 0) $display("HANDSHAKE PASS %s", variant);
    else $display("HANDSHAKE FAIL %s: %0d failing trials", variant, total_failing);
    $finish;
  end

endmodule
