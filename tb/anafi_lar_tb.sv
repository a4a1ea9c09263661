// ANAFI-LAR top-level testbench

`timescale 1ns / 1ps

module anafi_lar_tb;
  import anafi_model_pkg::*;

  // Pins
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic shot_t0 = 1'b0;
  logic [1:0] test_mode = 2'b00;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  logic [31:0] adc_word = 32'h0;
  logic [31:0] adc_data = 32'h0;
  logic ring_din = 1'b0;
  logic ring_frame = 1'b0;
  wire out_clk;
  wire out_valid;
  wire out_last;
  wire ring_dout;
  wire st_busy;
  wire st_link_fault;
  wire st_bist_done;
  wire st_bist_fail;
  wire [15:0] out_data;

  // Run settings
  int unsigned errors = 0;
  string test_name = "";
  int seed = 1;
  real period_ns = 10.0;
  real drive_delay_ns = 2.0;
  bit clocks_ready = 1'b0;
  longint edge_count = 0;
  realtime first_edge_time = 0;

  localparam real RING_PERIOD_NS = 50.0;
  localparam int MODEL_LAG = 4;
  localparam int MARKER_WIDTH = 4;
  localparam int ECHO_LENGTH = 7;
  localparam int VIRUS_WORDS = 4096;
  localparam longint WATCHDOG_CYCLES = 1000000;
  localparam string VIRUS_FILE = "tests/cases/power_virus.hex";

  anafi_lar dut (
    .adc_clk(adc_clk),
    .adc_data(adc_data),
    .ring_clk(ring_clk),
    .ring_din(ring_din),
    .ring_frame(ring_frame),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .shot_t0(shot_t0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .ring_dout(ring_dout),
    .st_busy(st_busy),
    .st_link_fault(st_link_fault),
    .st_bist_done(st_bist_done),
    .st_bist_fail(st_bist_fail)
  );

  // Clocks
  initial begin
    wait (clocks_ready);
    forever #(period_ns / 2.0) adc_clk = ~adc_clk;
  end

  // Keep ring edges away from adc_clk edges
  initial begin
    wait (clocks_ready);
    #13.0;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  task automatic bench_error(input string message);
    errors++;
    $display("ERROR: %0t: %s", $time, message);
  endtask

  task automatic wait_adc(input int cycles);
    repeat (cycles) @(posedge adc_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic core_reset(input int adc_cycles);
    @(posedge adc_clk);
    #(drive_delay_ns);
    rst_n = 1'b0;
    repeat (adc_cycles) @(posedge adc_clk);
    #(drive_delay_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int ring_cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (ring_cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Register ring
  longint frame_low_edge = 0;

  task automatic ring_frame_transfer(input logic [63:0] command, output logic [63:0] reply, input int gap = 8);
    for (int i = 63; i >= 0; i--) begin
      @(negedge ring_clk);
      reply[i] = ring_dout;
      ring_frame = 1'b1;
      ring_din = command[i];
    end
    @(negedge ring_clk);
    ring_frame = 1'b0;
    ring_din = 1'b0;
    frame_low_edge = edge_count;
    repeat (gap) @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [1:0] space, input logic [11:0] address, input logic [31:0] data,
                            output logic [1:0] status);
    logic [63:0] reply;
    ring_frame_transfer({2'b01, space, address, 16'h0000, data}, reply);
    ring_frame_transfer(64'h0, reply);
    status = reply[63:62];
  endtask

  task automatic ring_read(input logic [1:0] space, input logic [11:0] address, output logic [31:0] data,
                           output logic [1:0] status);
    logic [63:0] reply;
    ring_frame_transfer({2'b10, space, address, 16'h0000, 32'h0}, reply);
    ring_frame_transfer(64'h0, reply);
    status = reply[63:62];
    data = reply[31:0];
  endtask

  // Word driver
  bit stimulus_on = 1'b0;
  bit stimulus_virus = 1'b0;
  int stimulus_background = 0;
  int stimulus_noise = 0;
  logic [31:0] noise_state = 32'h1;
  logic [31:0] stimulus_next_word = 32'h0;
  logic stimulus_next_marker = 1'b0;
  longint marker_edges[$];
  typedef struct {
    longint first_sample;
    int amplitude;
  } echo_t;
  echo_t echoes[$];
  int echo_shape[ECHO_LENGTH] = '{1, 3, 6, 8, 6, 3, 1};
  longint full_scale_samples[$];
  logic [31:0] virus_words[VIRUS_WORDS];
  int virus_next = 0;

  function automatic int noise_sample();
    int total;
    total = 0;
    if (stimulus_noise == 0) return 0;
    for (int term = 0; term < 4; term++) begin
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      total += int'(noise_state % (2 * stimulus_noise + 1)) - stimulus_noise;
    end
    return total;
  endfunction

  // Compose the word sampled at an edge
  function automatic void stimulus_word(input longint edge_index, output logic [31:0] word, output logic marker);
    word = 32'h0;
    if (stimulus_virus) begin
      word = virus_words[virus_next];
      virus_next = (virus_next + 1) % VIRUS_WORDS;
    end else begin
      for (int s = 0; s < 4; s++) begin
        longint sample;
        int value;
        sample = 4 * edge_index + s;
        value = stimulus_background + noise_sample();
        foreach (echoes[i]) begin
          longint offset;
          offset = sample - echoes[i].first_sample;
          if (offset >= 0 && offset < ECHO_LENGTH) value += echoes[i].amplitude * echo_shape[offset] / 8;
        end
        if (value < 0) value = 0;
        if (value > 255) value = 255;
        foreach (full_scale_samples[i]) if (full_scale_samples[i] == sample) value = 255;
        word[8 * s +: 8] = value[7:0];
      end
      while (echoes.size() > 0 && echoes[0].first_sample + ECHO_LENGTH < 4 * edge_index) void'(echoes.pop_front());
      while (full_scale_samples.size() > 0 && full_scale_samples[0] < 4 * edge_index) void'(full_scale_samples.pop_front());
    end
    while (marker_edges.size() > 0 && marker_edges[0] + MARKER_WIDTH <= edge_index) void'(marker_edges.pop_front());
    marker = (marker_edges.size() > 0 && marker_edges[0] <= edge_index);
  endfunction

  always @(posedge adc_clk) begin
    edge_count = edge_count + 1;
    if (edge_count == 1) first_edge_time = $realtime;
    if (stimulus_on) begin
      stimulus_word(edge_count + 1, stimulus_next_word, stimulus_next_marker);
      adc_word = stimulus_next_word;
    end
    #(drive_delay_ns);
    adc_data = adc_word;
    if (stimulus_on) shot_t0 = stimulus_next_marker;
  end

  function automatic realtime edge_time(longint edge_index);
    return first_edge_time + (edge_index - 1) * period_ns;
  endfunction

  // Check that out_clk follows adc_clk
  int unsigned forward_faults = 0;

  always @(adc_clk) begin
    #(period_ns / 8.0);
    if (out_clk !== adc_clk) begin
      forward_faults++;
      if (forward_faults <= 3) bench_error($sformatf("out_clk is %b with adc_clk %b", out_clk, adc_clk));
    end
  end

  // Stream monitor
  logic [15:0] record_beats[$];
  logic [15:0] records[$];
  int unsigned record_lengths[$];
  int unsigned record_offsets[$];
  longint record_last_edges[$];
  int unsigned records_seen = 0;
  longint record_first_edge = -1;
  longint last_valid_edge = -1;
  bit monitor_armed = 1'b0;
  int release_count = 0;
  bit stream_checks = 1'b0;
  int unsigned stream_faults = 0;

  task automatic stream_fault(input string message);
    stream_faults++;
    if (stream_faults <= 10) bench_error(message);
  endtask

  // Hold beat 4 to the filters that the design has
  // The model compares the same bits, but this check holds whatever the candidate histories expect. It holds only
  // where the stream is checked at all, since a mode change into scan shifts the stream registers' contents out.
  int unsigned flag_records = 0;
  int unsigned flag_detections = 0;
  int unsigned best_counts[8] = '{default: 0};

  task automatic check_record_flags(input logic [15:0] shot, input logic [15:0] flags);
    logic [5:0] detected;
    int best;
    detected = flags[5:0];
    best = int'(flags[10:8]);
    flag_records++;
    if (detected != 0) begin
      flag_detections++;
      best_counts[best]++;
    end
    if ((detected >> N_FILTERS) != 0)
      stream_fault($sformatf("record of shot %0d flags %b with %0d filters", shot, detected, N_FILTERS));
    if (detected == 0 && best != 0)
      stream_fault($sformatf("record of shot %0d names best filter %0d with no detection", shot, best));
    if (detected != 0 && (best >= N_FILTERS || !detected[best]))
      stream_fault($sformatf("record of shot %0d names best filter %0d, flags %b", shot, best, detected));
  endtask

  // Sample the stream mid-cycle, one beat per edge
  task automatic observe_stream();
    if (rst_n !== 1'b1) begin
      if (record_beats.size() > 0) $display("monitor: %0d beats of a record dropped by the core reset", record_beats.size());
      record_beats.delete();
      monitor_armed = 0;
      release_count = 0;
      return;
    end
    if (!monitor_armed) begin
      release_count++;
      if (release_count >= 8) monitor_armed = 1;
      return;
    end
    if (out_valid === 1'b1) begin
      if (record_beats.size() == 0) record_first_edge = edge_count;
      else if (stream_checks && last_valid_edge != edge_count - 1)
        stream_fault($sformatf("record beat %0d follows a gap of %0d cycles", record_beats.size(),
                               edge_count - last_valid_edge - 1));
      record_beats.push_back(out_data);
      last_valid_edge = edge_count;
      if (out_last === 1'b1) begin
        if (stream_checks && record_beats.size() > 4) check_record_flags(record_beats[1], record_beats[4]);
        record_offsets.push_back(records.size());
        foreach (record_beats[b]) records.push_back(record_beats[b]);
        record_lengths.push_back(record_beats.size());
        record_last_edges.push_back(edge_count);
        records_seen++;
        environment.observed_records++;
        environment.last_record_end = edge_count;
        $display("monitor: record %0d, shot %0d, %0d beats, edges %0d to %0d", records_seen - 1,
                 record_beats.size() > 1 ? record_beats[1] : 16'hFFFF, record_beats.size(), record_first_edge,
                 edge_count);
        record_beats.delete();
      end
    end else if (stream_checks) begin
      if (out_valid !== 1'b0) stream_fault($sformatf("out_valid is %b", out_valid));
      else if (out_data !== 16'h0000) stream_fault($sformatf("out_data %h while out_valid is low", out_data));
      else if (out_last !== 1'b0) stream_fault("out_last high while out_valid is low");
    end
  endtask

  // Candidate models
  anafi_environment environment = new();
  anafi_model candidates[$];
  bit model_on = 1'b0;
  longint model_edge = 0;
  int unsigned busy_faults = 0;
  logic busy_levels[256];
  int record_serial[int];
  int split_count = 0;

  typedef struct {
    longint edge_index;
    logic [31:0] word;
    logic marker;
    logic reset_level;
  } sampled_word_t;
  sampled_word_t word_queue[$];

  function automatic anafi_model primary();
    return candidates[0];
  endfunction

  // Step every candidate over one sampled word, splitting where either outcome is allowed
  task automatic advance_models(input sampled_word_t entry);
    anafi_model next_candidates[$];
    foreach (candidates[i]) begin
      anafi_model candidate;
      anafi_model variants[$];
      int picks[$];
      int choices;
      candidate = candidates[i];
      choices = candidate.open_choices(entry.edge_index, entry.marker, entry.reset_level);
      for (int pick = 7; pick >= 0; pick--) begin
        if ((pick & ~choices) != 0) continue;
        if (pick == 0) variants.push_back(candidate);
        else begin
          split_count++;
          variants.push_back(candidate.copy($sformatf("%s.%0d", candidate.name, split_count)));
        end
        picks.push_back(pick);
      end
      foreach (variants[v]) begin
        int used;
        used = variants[v].step(entry.edge_index, entry.word, entry.marker, entry.reset_level, picks[v]);
        if ((picks[v] & ~used) == 0) next_candidates.push_back(variants[v]);
      end
    end
    if (next_candidates.size() > 16) begin
      bench_error($sformatf("%0d candidate histories open at once", next_candidates.size()));
      next_candidates = next_candidates[0:15];
    end
    candidates = next_candidates;
    model_edge = entry.edge_index;

    // Report what the models noted
    foreach (candidates[i]) begin
      while (candidates[i].notes.size() > 0)
        $display("model %s: %s", candidates[i].name, candidates[i].notes.pop_front());
      while (candidates[i].problems.size() > 0)
        bench_error($sformatf("model %s: %s", candidates[i].name, candidates[i].problems.pop_front()));
    end

    // Check st_busy
    begin
      bit allowed;
      bit judged;
      logic level;
      level = busy_levels[entry.edge_index % 256];
      allowed = 0;
      judged = 1;
      foreach (candidates[i]) begin
        int required;
        required = candidates[i].busy_required(entry.edge_index);
        if (required < 0) judged = 0;
        else if (level === required[0]) allowed = 1;
      end
      if (judged && !allowed) begin
        busy_faults++;
        if (busy_faults <= 10)
          bench_error($sformatf("st_busy is %b at edge %0d, expected %0d", level, entry.edge_index,
                                primary().busy_required(entry.edge_index)));
      end
    end
  endtask

  // Compare finished records with the candidates' expectations
  task automatic compare_records();
    forever begin
      int index;
      bit waiting;
      int best;
      int best_differences;
      int differences[$];
      anafi_model keep[$];
      string report[$];
      string best_report[$];

      if (candidates.size() == 0) return;
      index = primary().records_checked;

      // Drop expectations that never came
      if (index >= records_seen) begin
        foreach (candidates[i])
          if (candidates[i].expected_due.size() > 0 && candidates[i].expected_due[0] < model_edge) keep.push_back(candidates[i]);
        if (keep.size() == 0) return;
        if (keep.size() < candidates.size()) begin
          anafi_model rest[$];
          foreach (candidates[i]) begin
            bit overdue;
            overdue = 0;
            foreach (keep[k]) if (keep[k] == candidates[i]) overdue = 1;
            if (!overdue) rest.push_back(candidates[i]);
          end
          foreach (keep[i]) $display("model %s: dropped, its record of shot %0d never came", keep[i].name,
                                     keep[i].expected_beats[1]);
          candidates = rest;
        end else begin
          bench_error($sformatf("record of shot %0d (%0d beats) never came", primary().expected_beats[1],
                                primary().expected_lengths[0]));
          foreach (candidates[i]) candidates[i].drop_expectation();
        end
        continue;
      end

      // Wait until every candidate has judged the record
      waiting = 0;
      foreach (candidates[i])
        if (candidates[i].expected_lengths.size() == 0 && model_edge < record_last_edges[index] + 400) waiting = 1;
      if (waiting) return;

      best = 0;
      best_differences = -1;
      foreach (candidates[i]) begin
        int count;
        report.delete();
        if (candidates[i].expected_lengths.size() == 0) begin
          count = 1000000;
          report.push_back($sformatf("record %0d (shot %0d, %0d beats) was not expected", index,
                                     records[record_offsets[index] + 1], record_lengths[index]));
        end else begin
          count = candidates[i].compare_record(records, record_offsets[index], record_lengths[index], report);
        end
        differences.push_back(count);
        if (count == 0) keep.push_back(candidates[i]);
        if (best_differences < 0 || count < best_differences) begin
          best = i;
          best_differences = count;
          best_report = report;
        end
      end

      if (keep.size() == 0) begin
        foreach (best_report[r]) bench_error(best_report[r]);
        if (best_differences > 8 && best_differences < 1000000)
          bench_error($sformatf("record %0d differs in %0d beats in all", index, best_differences));
        keep.push_back(candidates[best]);
      end else if (keep.size() < candidates.size()) begin
        foreach (candidates[i])
          if (differences[i] != 0) $display("model %s: dropped by record %0d", candidates[i].name, index);
      end
      if (keep[0].expected_lengths.size() > 0) record_serial[index] = keep[0].expected_serials[0];
      foreach (keep[i]) begin
        if (keep[i].expected_lengths.size() > 0) keep[i].retire_record(best_differences == 0);
        else keep[i].records_checked++;
      end
      candidates = keep;
    end
  endtask

  task automatic feed_models();
    sampled_word_t entry;
    busy_levels[edge_count % 256] = st_busy;
    entry.edge_index = edge_count + 1;
    entry.word = adc_data;
    entry.marker = shot_t0;
    entry.reset_level = rst_n;
    word_queue.push_back(entry);
    while (word_queue.size() > 0 && word_queue[0].edge_index <= edge_count - MODEL_LAG)
      advance_models(word_queue.pop_front());
    compare_records();
  endtask

  always @(negedge adc_clk) begin
    observe_stream();
    if (model_on) feed_models();
  end

  // Register and history checks against the candidates
  task automatic compare_register(input int address, input logic [31:0] seen, input string label);
    anafi_model keep[$];
    logic [31:0] value;
    logic [31:0] mask;
    string expected;
    bit judged;
    judged = 0;
    expected = "";
    foreach (candidates[i]) begin
      if (!candidates[i].read_register(address, value, mask)) continue;
      judged = 1;
      if (((seen ^ value) & mask) == 0) keep.push_back(candidates[i]);
      else if (expected == "") expected = $sformatf("%08h", value & mask);
    end
    if (!judged) return;
    if (keep.size() == 0) begin
      bench_error($sformatf("%s reads %08h, expected %s", label, seen, expected));
      return;
    end
    if (keep.size() < candidates.size())
      $display("models: %s kept by %s, %0d of %0d", keep[0].name, label, keep.size(), candidates.size());
    candidates = keep;
  endtask

  task automatic compare_history_row(input int row, input logic [31:0] seen[N_FILTERS]);
    anafi_model keep[$];
    foreach (candidates[i]) begin
      bit same;
      same = 1;
      for (int f = 0; f < N_FILTERS; f++) if (candidates[i].history[row][f] !== seen[f]) same = 0;
      if (same) keep.push_back(candidates[i]);
    end
    if (keep.size() == 0) begin
      for (int f = 0; f < N_FILTERS; f++)
        if (primary().history[row][f] !== seen[f])
          bench_error($sformatf("history row %0d filter %0d reads noise %0d threshold %0d, expected noise %0d threshold %0d",
                                row, f, seen[f][31:16], $signed(seen[f][15:0]), primary().history[row][f][31:16],
                                $signed(primary().history[row][f][15:0])));
      foreach (candidates[i]) candidates[i].note_row(row);
      return;
    end
    if (keep.size() < candidates.size())
      $display("models: %s kept by history row %0d, %0d of %0d", keep[0].name, row, keep.size(), candidates.size());
    candidates = keep;
    foreach (candidates[i]) candidates[i].credit_row(row);
  endtask

  // Ring commands
  function automatic logic [63:0] write_command(input int space, input int address, input logic [31:0] data);
    return {2'b01, space[1:0], address[11:0], 16'h0000, data};
  endfunction

  function automatic logic [63:0] read_command(input int space, input int address);
    return {2'b10, space[1:0], address[11:0], 16'h0000, 32'h0};
  endfunction

  function automatic logic [63:0] entry_start_command(input int entry, input int start, input int width);
    return write_command(1, 2 * entry, {width[15:0], start[15:0]});
  endfunction

  function automatic logic [63:0] entry_slope_command(input int entry, input int slope);
    return write_command(1, 2 * entry + 1, slope);
  endfunction

  longint frame_end_edges[$];

  // Settle a command once its reply has shifted out
  task automatic settle_command(input logic [63:0] command, input logic [63:0] reply, input int commit,
                                input longint done_edge);
    logic [1:0] status;
    status = reply[63:62];
    if (status != 2'b00)
      bench_error($sformatf("ring command %016h answered %016h", command, reply));
    else if (reply[61:32] !== {command[61:48], 16'h0000})
      bench_error($sformatf("ring reply %016h names another command than %016h", reply, command));
    if (commit >= 0) environment.close_commit(commit, done_edge, status != 2'b00);
    if (command[63:62] == 2'b01 && command[61:60] == 2'd0 && status == 2'b00)
      foreach (candidates[i]) candidates[i].write_register(int'(command[59:48]), command[31:0]);
  endtask

  // Shift a list of commands, one frame each, then a none frame; reply i answers command i
  task automatic ring_sequence(input logic [63:0] commands[$], output logic [63:0] replies[$]);
    logic [63:0] reply;
    int commits[$];
    longint frame_cycles;
    frame_cycles = longint'(64.0 * RING_PERIOD_NS / period_ns);
    replies.delete();
    frame_end_edges.delete();
    for (int i = 0; i <= commands.size(); i++) begin
      logic [63:0] command;
      longint frame_start;
      command = (i < commands.size()) ? commands[i] : 64'h0;
      frame_start = edge_count;
      commits.push_back(-1);
      if (i < commands.size() && command[63:62] == 2'b01 && command[61:60] == 2'd1) begin
        if (command[48] == 1'b0) environment.staging = command[31:0];
        else commits[i] = environment.open_commit(int'(command[58:49]), command[31:0], frame_start + frame_cycles - 2);
      end
      ring_frame_transfer(command, reply);
      frame_end_edges.push_back(frame_low_edge);
      if (i > 0) begin
        replies.push_back(reply);
        settle_command(commands[i - 1], reply, commits[i - 1], frame_start);
      end
    end
  endtask

  task automatic ring_commands(input logic [63:0] commands[$]);
    logic [63:0] replies[$];
    ring_sequence(commands, replies);
  endtask

  // Read history rows and registers in one sequence and compare them
  task automatic read_and_compare(input int rows[$], input int addresses[$], input string label);
    logic [63:0] commands[$];
    logic [63:0] replies[$];
    int index;
    foreach (rows[r])
      for (int f = 0; f < N_FILTERS; f++) commands.push_back(read_command(2, (rows[r] % HISTORY_ROWS) * 8 + f));
    foreach (addresses[a]) commands.push_back(read_command(0, addresses[a]));
    ring_sequence(commands, replies);
    index = 0;
    foreach (rows[r]) begin
      logic [31:0] seen[N_FILTERS];
      string pairs;
      pairs = "";
      for (int f = 0; f < N_FILTERS; f++) begin
        seen[f] = replies[index++][31:0];
        pairs = {pairs, $sformatf(" %0d/%0d", seen[f][31:16], $signed(seen[f][15:0]))};
      end
      $display("%s: history row %0d, noise/threshold%s", label, rows[r], pairs);
      compare_history_row(rows[r] % HISTORY_ROWS, seen);
    end
    foreach (addresses[a])
      compare_register(addresses[a], replies[index++][31:0], $sformatf("%s register %02h", label, addresses[a]));
  endtask

  // Shots
  task automatic launch_shot(input longint start_edge);
    if (start_edge <= edge_count + 1) bench_error($sformatf("marker at edge %0d scheduled too late", start_edge));
    marker_edges.push_back(start_edge);
  endtask

  task automatic add_echo(input longint start_edge, input int range_samples, input int amplitude);
    echo_t echo;
    echo.first_sample = 4 * start_edge + range_samples;
    echo.amplitude = amplitude;
    echoes.push_back(echo);
  endtask

  task automatic wait_model(input longint edge_index);
    while (model_edge < edge_index) @(negedge adc_clk);
  endtask

  task automatic wait_shot(input longint start_edge, input string label);
    string thresholds;
    wait_model(start_edge);
    thresholds = "";
    for (int f = 0; f < N_FILTERS; f++) thresholds = {thresholds, $sformatf(" %0d", primary().threshold_used[f])};
    if (!primary().shot_active || primary().shot_start != start_edge)
      bench_error($sformatf("%s: marker at edge %0d started no shot in the model", label, start_edge));
    else
      $display("%s: shot %0d at edge %0d, gate %0d words from %0d, %s, thresholds%s%s", label,
               primary().shot_count - 1, start_edge, primary().gate_width, primary().gate_start,
               primary().gate_from_tracker ? "tracked" : "from the window table", thresholds,
               (candidates.size() > 1) ? $sformatf(" (first of %0d candidates)", candidates.size()) : "");
  endtask

  // Pick a filter's threshold from a list over the widths 2, 4, 8, 16, 32 and 64
  // With six filters this is the list in order, and with fewer each filter keeps the value of its width.
  function automatic int threshold_by_width(input int thresholds[RECORD_FILTERS], input int f);
    return thresholds[$clog2(filter_width(f)) - 1];
  endfunction

  // Wait for the stream to start a record
  task automatic wait_record_start(input int limit, output longint first_edge);
    int waited;
    waited = 0;
    while (record_beats.size() == 0 && waited < limit) begin
      @(negedge adc_clk);
      waited++;
    end
    first_edge = (record_beats.size() > 0) ? record_first_edge : -1;
  endtask

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit pending;
      pending = 0;
      foreach (candidates[i]) if (candidates[i].expected_lengths.size() > 0 || candidates[i].shot_active) pending = 1;
      if (!pending && record_beats.size() == 0) break;
      @(negedge adc_clk);
      waited++;
    end
  endtask

  task automatic begin_run(input string label);
    anafi_model first;

    // Start from an empty record log, since a run can hold several parts, each with a model of its own
    record_beats.delete();
    records.delete();
    record_lengths.delete();
    record_offsets.delete();
    record_last_edges.delete();
    records_seen = 0;

    environment = new();
    first = new(environment, "model");
    candidates.delete();
    candidates.push_back(first);
    model_on = 1;
    stream_checks = 1;
    stimulus_on = 1;
    noise_state = 32'h9E37_79B9 ^ seed;
    $display("%s: seed %0d, adc_clk %0.2f ns", label, seed, period_ns);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_adc(40);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge adc_clk);
    #(drive_delay_ns);
    rst_n = 1'b1;
    wait_adc(20);
  endtask

  // Let records drain and settle every open expectation
  task automatic end_run(input string label);
    wait_quiet(20000);
    wait_model(edge_count);

    // Give a record that no candidate expects time to be judged
    for (int waited = 0; waited < 500 && primary().records_checked < records_seen; waited++) @(negedge adc_clk);
    compare_records();
    foreach (candidates[i])
      if (candidates[i].expected_lengths.size() > 0)
        bench_error($sformatf("model %s still expects %0d records", candidates[i].name, candidates[i].expected_lengths.size()));
    if (record_beats.size() > 0) bench_error($sformatf("a record of %0d beats never ended", record_beats.size()));
    $display("%s: %0d records seen, %0d matched, %0d history rows matched, %0d candidate histories left", label,
             records_seen, primary().matched_records, primary().matched_rows, candidates.size());
    $display("%s: %0d matched records had no detection, beat 4 compared in all 16 bits", label,
             primary().matched_undetected);
    begin
      string bests;
      bests = "";
      for (int f = 0; f < N_FILTERS; f++) bests = {bests, $sformatf(" %0d", best_counts[f])};
      $display("%s: beat 4 of %0d records held to %0d filters, %0d with a detection, best filter counts%s", label,
               flag_records, N_FILTERS, flag_detections, bests);
    end
  endtask

  function automatic int range_samples_of(anafi_model model);
    return (model.range + model.rate) / 256;
  endfunction

  `include "control_tests.svh"

  // Sustained workload
  task automatic run_workload();
    localparam int CAPTURED_SHOTS = 12;
    localparam int FIRST_RANGE = 34400;
    localparam int RANGE_STEP = 61;
    localparam int ENTRY_START = 8580;
    localparam int STEADY_FIRST = 1;
    localparam int STEADY_LAST = 11;
    int thresholds[RECORD_FILTERS] = '{15, 21, 30, 42, 60, 85};
    logic [63:0] commands[$];
    longint start;
    longint gate_last;
    int period_min;
    int echo_range;
    longint span_first;
    longint span_last;
    longint span_words;
    longint steady_first;
    longint steady_last;
    real rate;

    begin_run("workload");
    stimulus_background = 20;
    stimulus_noise = 2;
    power_up();

    // Program the first shot's window
    ring_commands({entry_start_command(0, ENTRY_START, 1024), entry_slope_command(0, 50 * 256)});
    core_reset(40);

    // Open tracked gates 16 words ahead of the echo, so that noise seldom leads it
    ring_commands({write_command(0, REGISTER_GATE, 32'h0010_0400)});
    wait_adc(8);

    start = edge_count + 8;
    for (int shot = 0; shot <= CAPTURED_SHOTS; shot++) begin
      echo_range = FIRST_RANGE + RANGE_STEP * shot;
      launch_shot(start);
      add_echo(start, echo_range, 140);
      if (shot == STEADY_FIRST) steady_first = start;
      if (shot == STEADY_LAST) steady_last = start;
      wait_shot(start, "workload");
      gate_last = primary().gate_last_edge();

      // Tighten the thresholds and slow the servo after shot 0, capture nothing on the final shot
      commands.delete();
      if (shot == 0) begin
        for (int f = 0; f < N_FILTERS; f++)
          commands.push_back(write_command(0, REGISTER_THRESHOLD + f, threshold_by_width(thresholds, f)));
        commands.push_back(write_command(0, REGISTER_SERVO, 32'h0002_0004));
      end
      if (shot == CAPTURED_SHOTS - 1) commands.push_back(write_command(0, REGISTER_CONTROL, 32'h0000_000D));
      if (commands.size() > 0) ring_commands(commands);

      // Check the previous shot while this one runs
      if (shot > 0) read_and_compare('{shot - 1}, '{REGISTER_RANGE, REGISTER_RATE}, $sformatf("after shot %0d", shot - 1));
      if (edge_count + 8 >= gate_last) bench_error("workload: reads ran into the gate");

      wait_model(gate_last + 1);
      if (!primary().last_detected || primary().last_range < echo_range - 2 || primary().last_range > echo_range + 8)
        bench_error($sformatf("workload: shot %0d measured %0d, echo at %0d", shot, primary().last_range, echo_range));
      start = gate_last + 140;
    end

    // Check the final shot
    wait_model(gate_last + 140);
    read_and_compare('{CAPTURED_SHOTS}, '{REGISTER_RANGE, REGISTER_RATE}, "final");
    end_run("workload");

    // Measure the readout limit on full gates
    period_min = 0;
    foreach (record_serial[index]) begin
      int serial;
      int period;
      serial = record_serial[index];
      if (primary().serial_width[serial] != MAX_GATE) continue;
      period = int'(record_last_edges[index] + CAPTURE_MARGIN - primary().serial_gate_edge[serial]);
      if (period_min == 0 || period < period_min) period_min = period;
    end

    // Rate over the span from the first shot's word 0 to the last word compared
    span_first = primary().first_shot_edge;
    span_last = primary().checked_last_edge;
    span_words = (span_first >= 0 && span_last >= span_first) ? span_last - span_first + 1 : 0;
    if (span_words == 0) bench_error("workload: no word compared after the first shot start");
    rate = (span_words > 0) ? primary().checked_samples * 1000.0 / (span_words * period_ns) : 0.0;
    $display("workload: window from edge %0d (%0.1f ns) to edge %0d (%0.1f ns), %0d of its %0d samples checked",
             span_first, edge_time(span_first), span_last, edge_time(span_last) + period_ns, primary().checked_samples,
             4 * span_words);
    $display("FIGURE sample_rate_msps %0.1f", rate);
    $display("FIGURE shot_period_min_cycles %0d", period_min);

    // Power window: whole shot periods after the threshold writes and before capture stops
    $display("FIGURE workload_window_start_ns %0.1f", edge_time(steady_first));
    $display("FIGURE workload_window_end_ns %0.1f", edge_time(steady_last));
  endtask

  // Power virus
  task automatic run_power_virus();
    logic [63:0] commands[$];
    longint start;
    longint gate_first;
    longint gate_last;

    begin_run("power_virus");
    $readmemh(VIRUS_FILE, virus_words);
    stimulus_virus = 1;
    power_up();

    // Program a full gate for shot 0
    ring_commands({entry_start_command(0, 100, MAX_GATE), entry_slope_command(0, 0)});
    core_reset(40);
    wait_adc(40);

    // Put every filter over its threshold
    for (int f = 0; f < N_FILTERS; f++) commands.push_back(write_command(0, REGISTER_THRESHOLD + f, 32'h0000_8000));
    ring_commands(commands);

    start = edge_count + 8;
    launch_shot(start);
    wait_shot(start, "power_virus");
    gate_first = start + primary().gate_start;
    gate_last = primary().gate_last_edge();
    $display("FIGURE pv_window_start_ns %0.1f", edge_time(gate_first));
    $display("FIGURE pv_window_end_ns %0.1f", edge_time(gate_last) + period_ns);

    wait_model(gate_last + 1);
    if (primary().detected_flags() != 6'((1 << N_FILTERS) - 1))
      bench_error($sformatf("power_virus: detected flags %b, every filter should be over threshold", primary().detected_flags()));
    wait_model(gate_last + 140);
    wait_quiet(12000);
    read_and_compare('{0}, '{REGISTER_RANGE, REGISTER_RATE, REGISTER_COUNTERS, REGISTER_STATUS}, "power_virus");
    end_run("power_virus");
    $display("power_virus: %0d cycles in all", edge_count);
    if (edge_count >= 50000) bench_error("power_virus: run exceeds 50,000 cycles");
  endtask

  // High background with noise
  task automatic run_sunlit();
    localparam int SHOTS = 6;
    int thresholds[RECORD_FILTERS] = '{24, 32, 45, 64, 90, 128};
    logic [63:0] commands[$];
    longint start;
    longint gate_last;
    int rows[$];
    int echo_range;

    begin_run("sunlit");
    stimulus_background = 170;
    stimulus_noise = 3;
    power_up();
    ring_commands({entry_start_command(0, 300, 32), entry_slope_command(0, 3 * 256)});
    core_reset(40);
    wait_adc(40);

    // Narrow tracked gates, the widest background window, a slow servo and thresholds near the noise
    commands = {write_command(0, REGISTER_GATE, 32'h0008_0020), write_command(0, REGISTER_BACKGROUND, 32'h0000_000A),
                write_command(0, REGISTER_SERVO, 32'h0004_0008)};
    for (int f = 0; f < N_FILTERS; f++)
      commands.push_back(write_command(0, REGISTER_THRESHOLD + f, threshold_by_width(thresholds, f)));
    ring_commands(commands);

    start = edge_count + 8;
    for (int shot = 0; shot < SHOTS; shot++) begin
      stimulus_background = 170 + 5 * shot;
      echo_range = 1250 + 3 * shot + ((shot % 2) ? 2 : -1);
      launch_shot(start);
      add_echo(start, echo_range, 60);
      wait_shot(start, "sunlit");
      gate_last = primary().gate_last_edge();
      wait_model(gate_last + 1);

      // Require the echo, not the background step, to make the leading edge
      if (!primary().last_detected)
        bench_error($sformatf("sunlit: shot %0d found no echo", shot));
      else if (primary().last_range < echo_range - 2 || primary().last_range > echo_range + 8)
        bench_error($sformatf("sunlit: shot %0d measured range %0d, echo at %0d", shot, primary().last_range, echo_range));
      else
        $display("sunlit: shot %0d, background %0d, echo at %0d, measured %0d with filter %0d", shot,
                 stimulus_background, echo_range, primary().last_range, primary().last_best);
      rows.push_back(shot);
      start = gate_last + 340;
    end

    // Drive the servo into both limits, then take a shot without readout
    wait_model(gate_last + 140);
    wait_quiet(4000);
    ring_commands({write_command(0, REGISTER_SERVO, 32'h9C40_0008), write_command(0, REGISTER_THRESHOLD, 32'h0000_03E8)});
    for (int shot = SHOTS; shot < SHOTS + 2; shot++) begin
      if (shot == SHOTS + 1) ring_commands({write_command(0, REGISTER_CONTROL, 32'h0000_000B)});
      stimulus_background = 170 + 5 * shot;
      start = edge_count + 8;
      launch_shot(start);
      add_echo(start, 4 * (primary().next_start + 10), 60);
      wait_shot(start, "sunlit");
      gate_last = primary().gate_last_edge();
      wait_model(gate_last + 140);
      rows.push_back(shot);
    end
    wait_quiet(4000);
    read_and_compare(rows, '{REGISTER_RANGE, REGISTER_RATE, REGISTER_COUNTERS, REGISTER_STATUS}, "sunlit");
    end_run("sunlit");
  endtask

  // Tracker, fallback and window rewrites
  task automatic run_tracker();
    localparam int RACES = 8;
    int thresholds[RECORD_FILTERS] = '{20, 28, 40, 55, 80, 110};
    int race_offsets[RACES] = '{-20, 10, 13, 16, 19, 22, 25, 35};
    longint commit_delay;
    logic [63:0] commands[$];
    longint start;
    longint gate_last;
    longint race_target;
    int shot;
    int plain_entry;
    int raced_entry;

    begin_run("tracker");
    stimulus_background = 30;
    stimulus_noise = 1;
    power_up();

    // Program the window table: the first gate, a clamped re-acquisition window, the race entries
    commands = {entry_start_command(0, 200, 16), entry_slope_command(0, 5 * 256),
                entry_start_command(6, 40, 0), entry_slope_command(6, -20 * 256),
                entry_start_command(11, 120, 16), entry_slope_command(11, 7 * 256)};
    for (int race = 0; race < RACES; race++) begin
      commands.push_back(entry_start_command(12 + 2 * race, 100 + race, 16));
      commands.push_back(entry_slope_command(12 + 2 * race, 1000 + race));
      commands.push_back(entry_start_command(13 + 2 * race, (race == RACES - 1) ? 150 : 120, (race == RACES - 1) ? 2000 : 12));
      commands.push_back(entry_slope_command(13 + 2 * race, 300 + race));
    end
    ring_commands(commands);
    core_reset(40);
    wait_adc(40);

    // Short tracked gates, quick gains, fallback after three misses, thresholds held far above the noise
    commands = {write_command(0, REGISTER_GATE, 32'h0006_0010), write_command(0, REGISTER_TRACKER, 32'h0003_40C0),
                write_command(0, REGISTER_SERVO, 32'h0000_0004)};
    for (int f = 0; f < N_FILTERS; f++)
      commands.push_back(write_command(0, REGISTER_THRESHOLD + f, threshold_by_width(thresholds, f)));
    ring_commands(commands);

    // Acquire, track, coast through misses, fall back, re-acquire at the minimum gate, fall back again
    start = edge_count + 8;
    for (shot = 0; shot <= 10; shot++) begin
      int echo_range;
      int deltas[11] = '{2, 13, -9, 0, 0, 0, -2, 7, 0, 0, 0};
      bit echo;
      echo = !(shot inside {3, 4, 5, 8, 9, 10});
      if (primary().next_from_tracker) echo_range = range_samples_of(primary()) + deltas[shot];
      else echo_range = 4 * (primary().next_start + 6) + deltas[shot];

      // Keep the echo inside a clamped gate
      if (echo_range < 4 * primary().next_start + 2) echo_range = 4 * primary().next_start + 2;
      if (echo_range > 4 * (primary().next_start + primary().next_width) - 10)
        echo_range = 4 * (primary().next_start + primary().next_width) - 10;
      if (primary().next_width == 1) echo_range = 4 * primary().next_start - 2;
      launch_shot(start);
      if (echo) add_echo(start, echo_range, 100);
      wait_shot(start, "tracker");
      gate_last = primary().gate_last_edge();
      wait_model(gate_last + 1);
      $display("tracker: shot %0d %s, range %0d rate %0d misses %0d, %s", shot, primary().last_detected ? "detected" : "missed",
               primary().range, primary().rate, primary().misses, primary().tracking ? "tracking" : "in fallback");
      if (echo != primary().last_detected) bench_error($sformatf("tracker: shot %0d detection %0d, echo %0d", shot,
                                                                 primary().last_detected, echo));
      start = gate_last + 140;
      if (shot inside {2, 5, 7, 10}) begin
        wait_model(gate_last + 140);
        read_and_compare('{}, '{REGISTER_RANGE, REGISTER_RATE, REGISTER_STATUS}, $sformatf("after shot %0d", shot));
        start = edge_count + 8;
      end
      if (shot == 9) begin
        wait_model(gate_last + 140);
        ring_commands({write_command(0, REGISTER_CONTROL, 32'h0000_0007)});
        start = edge_count + 8;
      end
    end
    if (primary().tracking) bench_error("tracker: still tracking after the second miss streak");

    // Rewrite each raced entry while the tracker reads it
    commit_delay = longint'(138.0 * RING_PERIOD_NS / period_ns);
    for (int race = 0; race < RACES; race++) begin
      int gate_length;
      plain_entry = 11 + 2 * race;
      raced_entry = plain_entry + 1;

      // Plain shot whose update reads the raced entry, timed against the staging and commit frames
      gate_length = primary().next_start + primary().next_width;
      start = edge_count + commit_delay + 40 - gate_length - race_offsets[race];
      if (start < edge_count + 8) start = edge_count + 8;
      gate_last = start + gate_length - 1;
      race_target = gate_last + race_offsets[race];
      launch_shot(start);
      add_echo(start, 4 * (primary().next_start + 3), 100);
      while (edge_count < race_target - commit_delay) @(negedge adc_clk);
      ring_commands({entry_start_command(raced_entry, 106, 20), entry_slope_command(raced_entry, -2000 - race)});
      $display("tracker: entry %0d rewritten, commit frame ended %0d cycles after the gate of shot %0d closed",
               raced_entry, frame_end_edges[1] - gate_last, plain_entry);

      // Raced shot, with its echo inside both the old and the new window
      wait_model(gate_last + 1);
      start = (edge_count + 8 > gate_last + 140) ? edge_count + 8 : gate_last + 140;
      launch_shot(start);
      add_echo(start, 4 * 110 + 1, 100);
      wait_shot(start, "tracker");
      foreach (candidates[i]) if (candidates[i].gate_last_edge() > gate_last) gate_last = candidates[i].gate_last_edge();
      wait_model(gate_last + 140);
      wait_quiet(2000);
      read_and_compare('{}, '{REGISTER_RATE, REGISTER_RANGE}, $sformatf("after raced entry %0d", raced_entry));
      $display("tracker: shot %0d took the %s entry %0d", raced_entry, (primary().rate < 0) ? "new" : "old", raced_entry);
      start = edge_count + 8;
    end

    // Take a last window entry whose width of 2000 words is held to 1024
    launch_shot(start);
    add_echo(start, 4 * (primary().next_start + 20), 100);
    wait_shot(start, "tracker");
    if (primary().gate_width != MAX_GATE) bench_error($sformatf("tracker: model gate width %0d", primary().gate_width));
    gate_last = primary().gate_last_edge();
    wait_model(gate_last + 140);
    wait_quiet(12000);
    read_and_compare('{}, '{REGISTER_RANGE, REGISTER_RATE, REGISTER_COUNTERS, REGISTER_STATUS}, "tracker");

    // Restart on a still target, with the fallback entry of shot 256 in place
    ring_commands({entry_start_command(0, 100, 8), entry_slope_command(0, 0), entry_start_command(256, 100, 1),
                   entry_slope_command(256, 0)});
    core_reset(40);
    wait_adc(40);

    // One-word tracked gates with no lead, the longest miss limit, no capture
    commands = {write_command(0, REGISTER_GATE, 32'h0000_0001), write_command(0, REGISTER_TRACKER, 32'h00FF_40C0),
                write_command(0, REGISTER_SERVO, 32'h0000_0004), write_command(0, REGISTER_CONTROL, 32'h0000_0009)};
    for (int f = 0; f < N_FILTERS; f++)
      commands.push_back(write_command(0, REGISTER_THRESHOLD + f, threshold_by_width(thresholds, f)));
    ring_commands(commands);

    // Acquire, then miss 255 times to fallback and once more at the saturated count
    start = edge_count + 8;
    launch_shot(start);
    add_echo(start, 4 * 103, 100);
    wait_shot(start, "tracker");
    gate_last = primary().gate_last_edge();
    start = gate_last + 140;
    for (shot = 1; shot <= 256; shot++) begin
      launch_shot(start);
      wait_model(start);
      if (!primary().shot_active) bench_error($sformatf("tracker: miss streak shot %0d did not start", shot));
      gate_last = primary().gate_last_edge();
      start = gate_last + 140;
      if (shot % 64 == 0) begin
        wait_model(gate_last + 1);
        $display("tracker: miss streak at shot %0d, misses %0d, %s", shot, primary().misses,
                 primary().tracking ? "tracking" : "in fallback");
      end
    end
    wait_model(gate_last + 140);
    if (primary().misses != 255 || primary().tracking)
      bench_error($sformatf("tracker: model ends the miss streak with %0d misses", primary().misses));
    read_and_compare('{255, 256 % HISTORY_ROWS}, '{REGISTER_STATUS, REGISTER_RANGE, REGISTER_RATE}, "miss streak");
    end_run("tracker");
  endtask

  // Gates during readouts, markers during shots
  task automatic run_shot_collisions();
    localparam int LONG_WIDTH = 64;
    localparam int LONG_RECORD = 8 + 8 * LONG_WIDTH;
    logic [63:0] commands[$];
    longint start;
    longint gate_last;
    longint first_beat;
    longint record_end;
    int skipped_before;
    int records_before;
    int offsets[3] = '{70, 20, -10};

    begin_run("shot_collisions");
    stimulus_background = 25;
    stimulus_noise = 2;
    power_up();

    // Long records on even shots, short gates on odd shots
    // Entries 10 to 13 serve the shots with readout off; entries 14 and 15 serve the final marker check.
    commands.delete();
    for (int entry = 0; entry <= 15; entry++) begin
      int gate_start;
      int gate_width;
      gate_start = (entry % 2 == 0 || entry inside {9, 11, 13}) ? 88 : (entry == 1 ? 100 : 300);
      gate_width = (entry inside {8, 10}) ? 2 * LONG_WIDTH : (entry % 2 == 0) ? LONG_WIDTH : 8;
      commands.push_back(entry_start_command(entry, gate_start, gate_width));
      commands.push_back(entry_slope_command(entry, entry * 256));
    end
    ring_commands(commands);
    core_reset(40);
    wait_adc(40);
    ring_commands({write_command(0, REGISTER_CONTROL, 32'h0000_0007)});

    // Shot 0, with markers in its pre-gate and in its gate
    start = edge_count + 8;
    launch_shot(start);
    add_echo(start, 4 * 100, 90);
    launch_shot(start + 30);
    launch_shot(start + 88 + 20);
    wait_shot(start, "shot_collisions");
    gate_last = primary().gate_last_edge();

    // Shot 1 starts 129 cycles after shot 0's gate and opens its gate during shot 0's record
    start = gate_last + 129;
    launch_shot(start);
    add_echo(start, 4 * 103, 90);
    wait_shot(start, "shot_collisions");
    gate_last = primary().gate_last_edge();
    wait_model(gate_last + 140);
    read_and_compare('{1}, '{REGISTER_RANGE, REGISTER_RATE, REGISTER_COUNTERS}, "after the skipped shot");

    // Open odd gates at a set distance from the even shot's last beat
    foreach (offsets[pair]) begin
      int even_shot;
      even_shot = 2 + 2 * pair;
      wait_quiet(4000);
      for (int waited = 0; waited < 4000 && candidates.size() > 1; waited++) @(negedge adc_clk);
      start = edge_count + 8;
      launch_shot(start);
      add_echo(start, 4 * 100, 90);
      wait_shot(start, "shot_collisions");
      wait_record_start(2000, first_beat);
      if (first_beat < 0) begin
        bench_error($sformatf("shot_collisions: no record from shot %0d", even_shot));
        continue;
      end
      record_end = first_beat + LONG_RECORD - 1;
      start = record_end + offsets[pair] - 300;
      launch_shot(start);
      add_echo(start, 4 * 303, 90);
      wait_shot(start, "shot_collisions");
      $display("shot_collisions: gate of shot %0d opens %0d cycles after the last beat of shot %0d", even_shot + 1,
               offsets[pair], even_shot);
      gate_last = primary().gate_last_edge();
      wait_model(gate_last + 140);
      wait_quiet(3000);
      read_and_compare('{even_shot + 1}, '{REGISTER_COUNTERS, REGISTER_STATUS}, $sformatf("after shot %0d", even_shot + 1));
    end

    // Open a gate with capture off during a readout, which the skipped count leaves alone
    // The CONTROL write is taken after the long shot's start, so only the short shot after it runs without capture.
    wait_quiet(4000);
    for (int waited = 0; waited < 4000 && candidates.size() > 1; waited++) @(negedge adc_clk);
    start = edge_count + 200;
    launch_shot(start);
    add_echo(start, 4 * 100, 90);
    fork
      ring_commands({write_command(0, REGISTER_CONTROL, 32'h0000_0005)});
      wait_record_start(2000, first_beat);
    join
    if (first_beat < 0) bench_error("shot_collisions: no record from shot 8");
    else begin
      record_end = first_beat + 8 + 16 * LONG_WIDTH - 1;
      start = record_end - 88 - 100;
      launch_shot(start);
      add_echo(start, 4 * 90, 90);
      wait_shot(start, "shot_collisions");
      $display("shot_collisions: gate of shot 9 opens with capture off, 100 cycles before the last beat of shot 8");
      gate_last = primary().gate_last_edge();
      wait_model(gate_last + 140);
      wait_quiet(3000);
      read_and_compare('{9}, '{REGISTER_COUNTERS, REGISTER_STATUS}, "after shot 9");
    end
    ring_commands({write_command(0, REGISTER_CONTROL, 32'h0000_0007)});

    // Open a gate with capture on and readout off during a readout
    // ANAFI-LAR interface, sections Shot record stream and Collisions, and register COUNTERS: the shot is a skipped
    // capture and counts in COUNTERS [31:16] although its readout is off, and no record is sent for it. The CONTROL
    // write is taken after the start of shot 10, whose record is long, so only shot 11 runs with readout off.
    wait_quiet(4000);
    for (int waited = 0; waited < 4000 && candidates.size() > 1; waited++) @(negedge adc_clk);
    skipped_before = primary().skipped_captures;
    records_before = records_seen;
    start = edge_count + 200;
    launch_shot(start);
    add_echo(start, 4 * 100, 90);
    fork
      ring_commands({write_command(0, REGISTER_CONTROL, 32'h0000_0003)});
      wait_record_start(2000, first_beat);
    join
    if (frame_end_edges[0] < start)
      bench_error($sformatf("shot_collisions: CONTROL frame ended at edge %0d, before shot 10 started at edge %0d",
                            frame_end_edges[0], start));
    if (first_beat < 0) bench_error("shot_collisions: no record from shot 10");
    else begin
      record_end = first_beat + 8 + 16 * LONG_WIDTH - 1;
      start = record_end - 88 - 100;
      launch_shot(start);
      add_echo(start, 4 * 90, 90);
      wait_shot(start, "shot_collisions");
      $display("shot_collisions: gate of shot 11 opens with capture on and readout off, %s",
               "100 cycles before the last beat of shot 10");
      gate_last = primary().gate_last_edge();
      wait_model(gate_last + 140);
      wait_quiet(3000);
      if (primary().skipped_captures != skipped_before + 1)
        bench_error($sformatf("shot_collisions: model counts %0d skipped captures after shot 11, expected %0d",
                              primary().skipped_captures, skipped_before + 1));
      read_and_compare('{11}, '{REGISTER_COUNTERS, REGISTER_STATUS}, "after shot 11");
      if (records_seen != records_before + 1)
        bench_error($sformatf("shot_collisions: %0d records after shot 10 started, expected only the record of shot 10",
                              records_seen - records_before));
      for (int index = records_before; index < records_seen; index++)
        if (records[record_offsets[index] + 1] == 16'd11)
          bench_error("shot_collisions: a record of shot 11 left the chip with readout off");
      $display("shot_collisions: shot 11 skipped with readout off, %0d skipped captures in the model, %0d %s",
               primary().skipped_captures, records_seen - records_before, "record since shot 10");
    end

    // A captured shot with readout off keeps no later gate from being captured
    // Shot 12 is captured with readout off. CONTROL turns readout on after its start, and shot 13 opens its gate
    // where a record of shot 12 would still stream out. The interface requires the capture of shot 13
    // (section Shot record stream), so the model expects its record, and the skipped count stays.
    wait_quiet(4000);
    for (int waited = 0; waited < 4000 && candidates.size() > 1; waited++) @(negedge adc_clk);
    skipped_before = primary().skipped_captures;
    records_before = records_seen;
    start = edge_count + 8;
    launch_shot(start);
    add_echo(start, 4 * 100, 90);
    wait_shot(start, "shot_collisions");
    gate_last = primary().gate_last_edge();
    begin
      logic [63:0] reply;
      logic [63:0] command;
      longint second_start;

      // The write has executed once the gap after its frame has passed, before the reply is shifted out,
      // so the model takes it there (section Command and reply)
      command = write_command(0, REGISTER_CONTROL, 32'h0000_0007);
      ring_frame_transfer(command, reply);
      foreach (candidates[i]) candidates[i].write_register(REGISTER_CONTROL, 32'h0000_0007);
      second_start = edge_count + 8;
      if (second_start <= gate_last + PROGRESS_TAIL)
        bench_error($sformatf("shot_collisions: shot 13 planned at edge %0d, inside shot 12 up to edge %0d",
                              second_start, gate_last + PROGRESS_TAIL));
      if (second_start + 88 >= gate_last + LONG_RECORD)
        bench_error($sformatf("shot_collisions: gate of shot 13 at edge %0d would open after a record of shot 12",
                              second_start + 88));
      launch_shot(second_start);
      add_echo(second_start, 4 * 90, 90);
      wait_shot(second_start, "shot_collisions");
      $display("shot_collisions: gate of shot 13 opens %0d cycles after the last gate word of shot 12 (readout off)",
               second_start + 88 - gate_last);
      gate_last = primary().gate_last_edge();
      ring_frame_transfer(64'h0, reply);
      settle_command(command, reply, -1, 0);
    end
    wait_model(gate_last + 140);
    wait_quiet(4000);
    read_and_compare('{12, 13}, '{REGISTER_COUNTERS, REGISTER_STATUS}, "after shot 13");
    if (primary().skipped_captures != skipped_before)
      bench_error("shot_collisions: model skipped a capture after a shot with readout off");
    begin
      bit seen12;
      bit seen13;
      seen12 = 0;
      seen13 = 0;
      for (int index = records_before; index < records_seen; index++) begin
        if (records[record_offsets[index] + 1] == 16'd12) seen12 = 1;
        if (records[record_offsets[index] + 1] == 16'd13) seen13 = 1;
      end
      if (seen12) bench_error("shot_collisions: a record of shot 12 left the chip with readout off");
      if (!seen13) bench_error("shot_collisions: no record of shot 13 after a captured shot with readout off");
      else $display("shot_collisions: shot 13 captured after shot 12 with readout off, no record of shot 12");
    end

    // A marker 60 cycles after the last gate word, inside the open margin
    wait_quiet(4000);
    start = edge_count + 8;
    launch_shot(start);
    add_echo(start, 4 * 100, 90);
    wait_shot(start, "shot_collisions");
    gate_last = primary().gate_last_edge();
    launch_shot(gate_last + 60);
    wait_model(gate_last + 600);
    wait_quiet(8000);
    read_and_compare('{}, '{REGISTER_COUNTERS, REGISTER_STATUS, REGISTER_RANGE, REGISTER_RATE}, "final");
    end_run("shot_collisions");
  endtask

  // Clipped gate run
  task automatic clip_word(input longint edge_index, input logic [3:0] lanes);
    for (int s = 0; s < 4; s++) if (lanes[s]) full_scale_samples.push_back(4 * edge_index + s);
    full_scale_samples.sort();
  endtask

  // Fire a shot with full-scale words at gate words offset from G, and hold the model to the expected flag
  task automatic clipped_shot(input longint start, input int words[$], input logic [3:0] lanes[$], input bit expected,
                              input string label, output longint gate_last, input int marker_word = -1);
    longint gate_first;
    gate_first = start + primary().next_start;
    foreach (words[i]) clip_word(gate_first + words[i], lanes[i]);
    launch_shot(start);
    if (marker_word >= 0) launch_shot(gate_first + marker_word);
    wait_shot(start, "saturation");
    gate_last = primary().gate_last_edge();
    if (start + primary().gate_start != gate_first)
      bench_error($sformatf("saturation: %s opens its gate at edge %0d, planned %0d", label,
                            start + primary().gate_start, gate_first));
    wait_model(gate_last + 1);
    $display("saturation: shot %0d, %s, model flag %0d", primary().last_shot_number, label, primary().clipped);
    if (primary().clipped != expected)
      bench_error($sformatf("saturation: model flags shot %0d (%s) %0d, expected %0d", primary().last_shot_number,
                            label, primary().clipped, expected));
  endtask

  // Read registers once the shot's update has ended and compare them with the model
  task automatic check_after_shot(input longint gate_last, input int addresses[$], input string label);
    wait_model(gate_last + 140);
    read_and_compare('{}, addresses, label);
    $display("saturation: registers %s compared, model shot %0d flag %0d", label, primary().last_shot_number,
             primary().clipped);
  endtask

  // Restart the model after a mode change
  // The new model starts at the record count of the stream, because records are indexed from the run's start.
  task automatic restart_model();
    anafi_model first;
    word_queue.delete();
    environment = new();
    first = new(environment, "model");
    first.records_checked = records_seen;
    candidates.delete();
    candidates.push_back(first);
    model_on = 1;
  endtask

  // Confirm that markers start nothing in a test mode
  task automatic markers_ignored(input string mode_name);
    for (int marker = 0; marker < 3; marker++) begin
      launch_shot(edge_count + 8);
      for (int cycle = 0; cycle < 300; cycle++) begin
        @(negedge adc_clk);
        if (st_busy !== 1'b0) begin
          bench_error($sformatf("saturation: st_busy rose after a marker in %s mode", mode_name));
          break;
        end
      end
    end
  endtask

  task automatic run_saturation();
    localparam int SHORT_WIDTH = 8;
    localparam int LONG_WIDTH = 160;
    localparam int NEAR_START = 200;
    localparam int FAR_START = 1200;
    localparam int SKIP_START = 300;
    localparam int SKIP_WIDTH = 16;
    logic [63:0] commands[$];
    longint start;
    longint gate_last;
    int records_before;
    int cycles;

    begin_run("saturation");
    measure_clocks();
    stimulus_background = 20;
    stimulus_noise = 2;
    power_up();

    // One window entry per shot number
    for (int entry = 0; entry < 16; entry++) begin
      int gate_start;
      int gate_width;
      gate_start = NEAR_START;
      gate_width = SHORT_WIDTH;
      if (entry == 6) gate_start = FAR_START;
      if (entry == 9 || entry == 11) gate_width = LONG_WIDTH;
      if (entry == 10 || entry == 12) begin
        gate_start = SKIP_START;
        gate_width = SKIP_WIDTH;
      end
      commands.push_back(entry_start_command(entry, gate_start, gate_width));
      commands.push_back(entry_slope_command(entry, 0));
    end
    ring_commands(commands);
    core_reset(40);
    wait_adc(40);

    // Tracker off so every gate comes from the table, thresholds held where a single full-scale sample detects
    commands = {write_command(0, REGISTER_CONTROL, 32'h0000_0007), write_command(0, REGISTER_SERVO, 32'h0000_0004)};
    for (int f = 0; f < N_FILTERS; f++) commands.push_back(write_command(0, REGISTER_THRESHOLD + f, 100));
    ring_commands(commands);

    // Clean shot, then a clipped middle word in lane 0, then clean again
    start = edge_count + 8;
    clipped_shot(start, '{}, '{}, 0, "clean gate", gate_last);
    check_after_shot(gate_last, '{REGISTER_STATUS}, "after clean shot 0");
    clipped_shot(edge_count + 8, '{3}, '{4'b0001}, 1, "lane 0 of gate word 3", gate_last);
    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 1");
    clipped_shot(edge_count + 8, '{}, '{}, 0, "clean gate after a clipped one", gate_last);
    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 2");

    // First and last gate words, each lane once
    clipped_shot(edge_count + 8, '{0}, '{4'b0010}, 1, "lane 1 of the first gate word", gate_last);
    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 3");
    clipped_shot(edge_count + 8, '{SHORT_WIDTH - 1}, '{4'b0100}, 1, "lane 2 of the last gate word", gate_last);
    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 4");

    // A marker inside the gate is ignored and leaves the shot number and the flag alone
    clipped_shot(edge_count + 8, '{5}, '{4'b1000}, 1, "lane 3 of gate word 5, marker in the gate", gate_last, 2);
    check_after_shot(gate_last, '{REGISTER_STATUS, REGISTER_COUNTERS}, "after shot 5 and its ignored marker");

    // Full-scale words just outside the gate; STATUS read before the gate shows the new shot with the flag clear
    start = edge_count + 8;
    clip_word(start + FAR_START - 1, 4'b1111);
    clip_word(start + FAR_START + SHORT_WIDTH, 4'b1111);
    launch_shot(start);
    wait_shot(start, "saturation");
    read_and_compare('{}, '{REGISTER_STATUS}, "shot 6 before its gate");
    if (edge_count + 8 >= start + FAR_START - 1) bench_error("saturation: STATUS read ran into the gate of shot 6");
    else $display("saturation: STATUS of shot 6 read %0d cycles before its gate", start + FAR_START - edge_count);
    gate_last = primary().gate_last_edge();
    wait_model(gate_last + 1);
    $display("saturation: shot 6, full-scale words G-1 and G+W, model flag %0d", primary().clipped);
    if (primary().clipped) bench_error("saturation: model flags shot 6, whose full-scale words lie outside the gate");
    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 6");

    // Capture off: the flag still sets
    ring_commands({write_command(0, REGISTER_CONTROL, 32'h0000_0005)});
    records_before = records_seen;
    clipped_shot(edge_count + 8, '{2}, '{4'b0001}, 1, "lane 0 of gate word 2, capture off", gate_last);
    check_after_shot(gate_last, '{REGISTER_STATUS, REGISTER_COUNTERS}, "after shot 7");
    if (records_seen != records_before) bench_error("saturation: a record left the chip with capture off");
    ring_commands({write_command(0, REGISTER_CONTROL, 32'h0000_0007)});

    // A strong echo that clips its own peak
    start = edge_count + 8;
    add_echo(start, 4 * (NEAR_START + 3) + 1, 250);
    clipped_shot(start, '{}, '{}, 1, "echo clipped at its peak", gate_last);
    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 8");

    // Clipped long record, then a clean gate opening while it streams
    wait_quiet(4000);
    clipped_shot(edge_count + 8, '{100}, '{4'b0100}, 1, "lane 2 of gate word 100, long record", gate_last);
    start = gate_last + 140;
    clipped_shot(start, '{}, '{}, 0, "clean gate during the clipped record", gate_last);
    if (primary().skipped_captures != 1) bench_error("saturation: model did not skip the capture of shot 10");
    wait_model(gate_last + 12);
    $display("saturation: STATUS read starts with %0d beats of the record of shot 9 out", record_beats.size());
    read_and_compare('{}, '{REGISTER_STATUS, REGISTER_COUNTERS}, "shot 10, skipped during the record of shot 9");

    // Clean long record, then a clipped gate opening while it streams
    wait_quiet(4000);
    clipped_shot(edge_count + 8, '{}, '{}, 0, "clean long record", gate_last);
    start = gate_last + 140;
    clipped_shot(start, '{0, SKIP_WIDTH - 1}, '{4'b0010, 4'b1000}, 1, "first and last gate words during the clean record",
                 gate_last);
    if (primary().skipped_captures != 2) bench_error("saturation: model did not skip the capture of shot 12");
    wait_model(gate_last + 12);
    $display("saturation: STATUS read starts with %0d beats of the record of shot 11 out", record_beats.size());
    read_and_compare('{}, '{REGISTER_STATUS, REGISTER_COUNTERS}, "shot 12, skipped during the record of shot 11");

    // The next accepted shot clears the skipped shot's flag
    wait_quiet(4000);
    clipped_shot(edge_count + 8, '{}, '{}, 0, "clean gate after a skipped clipped one", gate_last);
    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 13");

    // A core reset clears the flag
    clipped_shot(edge_count + 8, '{4}, '{4'b0001}, 1, "lane 0 of gate word 4, before a core reset", gate_last);
    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 14");
    wait_quiet(4000);
    core_reset(40);
    wait_adc(40);
    read_and_compare('{}, '{REGISTER_STATUS}, "after the core reset");

    // Link check mode: every code 255, markers ignored
    wait_quiet(4000);
    model_on = 0;
    stimulus_background = 255;
    stimulus_noise = 0;
    records_before = records_seen;
    enter_mode(2'b01);
    wait_adc(200);
    markers_ignored("link check");
    check_register(SPACE_CONFIG, ADDRESS_LINK_STUCK1, 32'hFFFF_FFFF, "LINK_STUCK1 with every code 255");
    check_register(SPACE_CONFIG, ADDRESS_STATUS, 32'h0000_0006, "STATUS in link check mode with every code 255");
    $display("saturation: link check mode with every code 255 checked");

    // Memory BIST mode: every code 255, markers ignored
    enter_mode(2'b10);
    fork
      wait_bist_done(mode_released, 30000, "BIST with every code 255", cycles);
      markers_ignored("memory BIST");
    join
    check_bist_result("BIST with every code 255");
    if (records_seen != records_before) bench_error("saturation: a record left the chip in a test mode");
    $display("saturation: memory BIST mode with every code 255 checked");

    // Back in functional mode: the BIST cleared the window table, so write entries 0 and 1 again
    stimulus_background = 20;
    stimulus_noise = 2;
    enter_mode(2'b00);
    restart_model();
    wait_adc(40);
    ring_commands({entry_start_command(0, NEAR_START, SHORT_WIDTH), entry_slope_command(0, 0),
                   entry_start_command(1, NEAR_START, SHORT_WIDTH), entry_slope_command(1, 0)});
    core_reset(40);
    wait_adc(40);
    commands = {write_command(0, REGISTER_CONTROL, 32'h0000_0007), write_command(0, REGISTER_SERVO, 32'h0000_0004)};
    for (int f = 0; f < N_FILTERS; f++) commands.push_back(write_command(0, REGISTER_THRESHOLD + f, 100));
    ring_commands(commands);
    read_and_compare('{}, '{REGISTER_STATUS}, "functional mode after the test modes");
    clipped_shot(edge_count + 8, '{1}, '{4'b1000}, 1, "lane 3 of gate word 1, after the test modes", gate_last);
    check_after_shot(gate_last, '{REGISTER_STATUS}, "after shot 0 of the new mode");

    // Readout off with capture on: the flag still sets and no record leaves
    ring_commands({write_command(0, REGISTER_CONTROL, 32'h0000_0003)});
    wait_quiet(4000);
    records_before = records_seen;
    clipped_shot(edge_count + 8, '{6}, '{4'b0100}, 1, "lane 2 of gate word 6, readout off", gate_last);
    check_after_shot(gate_last, '{REGISTER_STATUS, REGISTER_COUNTERS}, "after shot 1 of the new mode");
    if (records_seen != records_before || record_beats.size() > 0)
      bench_error("saturation: a record left the chip with readout off");
    else $display("saturation: no record with readout off");
    end_run("saturation");
  endtask

  // Watchdog
  initial begin
    wait (clocks_ready);
    #(WATCHDOG_CYCLES * period_ns);
    bench_error($sformatf("watchdog: %0d adc_clk cycles without an end", WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $finish;
  end

  // Run dispatcher
  // Each run starts from its own initial block, so that Verilator compiles every run as a separate coroutine
  // and no single function holds the whole bench.
  bit run_started = 1'b0;
  bit run_known = 1'b0;

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    drive_delay_ns = (period_ns / 4.0 < 2.0) ? period_ns / 4.0 : 2.0;
    $display("bench: model built for %0d filters", N_FILTERS);
    if (N_FILTERS < 4 || N_FILTERS > RECORD_FILTERS) bench_error($sformatf("model built for %0d filters", N_FILTERS));
    run_known = test_name inside {"workload", "power_virus", "sunlit", "tracker", "shot_collisions", "link", "bist",
                                  "resets", "modes", "ring", "bist_macros", "saturation"};
    clocks_ready = 1;
    run_started = 1;
    if (!run_known) begin
      bench_error($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "power_virus") begin
      run_power_virus();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "sunlit") begin
      run_sunlit();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "tracker") begin
      // First shot after the documented power-up, at the start of the run
      run_power_up();
      run_tracker();

      // RANGE and RATE reads across tracked updates, after a core reset of their own
      run_range_read();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "shot_collisions") begin
      run_shot_collisions();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "link") begin
      run_link();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bist") begin
      run_bist();

      // Restart checks, from a mode entry of their own
      run_bist_restart();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bist_macros") begin
      run_bist_macros();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "modes") begin
      run_modes();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ring") begin
      run_ring();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "saturation") begin
      run_saturation();
      finish_run();
    end
  end

endmodule
