// ANAFI-LAR reference model

// Macro faults

package macro_faults;

  string names[9] = '{"u_capture_ram_0", "u_capture_ram_1", "u_capture_ram_2", "u_capture_ram_3", "u_window_ram_0",
                      "u_window_ram_1", "u_history_ram_0", "u_history_ram_1", "u_history_ram_2"};
  int stuck_macro = -1;
  int stuck_bit = 0;
  bit stuck_level = 1'b0;

  // Find the macro that an instance path names
  function automatic int index_of(string path);
    foreach (names[i])
      for (int start = 0; start + names[i].len() <= path.len(); start++)
        if (path.substr(start, start + names[i].len() - 1) == names[i]) return i;
    return -1;
  endfunction

endpackage

package anafi_model_pkg;

  // Filter count of the design under test
  // A bench build for another count defines ANAFI_N_FILTERS, because a package parameter cannot be overridden.
`ifndef ANAFI_N_FILTERS
`define ANAFI_N_FILTERS 6
`endif
  localparam int N_FILTERS = `ANAFI_N_FILTERS;
  localparam int RECORD_FILTERS = 6;
  localparam int HISTORY_ROWS = 512;
  localparam int WINDOW_ENTRIES = 1024;
  localparam int MAX_GATE = 1024;
  localparam int SAMPLE_RING = 128;

  localparam logic [31:0] CHIP_ID = 32'h414E_4C31;

  // Configuration addresses
  localparam int REGISTER_ID = 'h00;
  localparam int REGISTER_CONTROL = 'h01;
  localparam int REGISTER_BACKGROUND = 'h02;
  localparam int REGISTER_GATE = 'h03;
  localparam int REGISTER_SERVO = 'h04;
  localparam int REGISTER_TRACKER = 'h05;
  localparam int REGISTER_THRESHOLD = 'h08;
  localparam int REGISTER_STATUS = 'h10;
  localparam int REGISTER_RANGE = 'h15;
  localparam int REGISTER_RATE = 'h16;
  localparam int REGISTER_COUNTERS = 'h17;

  // Outcomes left open, one bit each
  localparam int CHOICE_MARKER = 1;
  localparam int CHOICE_CAPTURE = 2;
  localparam int CHOICE_WINDOW = 4;

  // Shot-in-progress tail and capture margin, in adc_clk cycles
  localparam int PROGRESS_TAIL = 128;
  localparam int CAPTURE_MARGIN = 64;

  // Edges either side of shot 0's word 0 in which its read of entry 0 may fall
  localparam int FIRST_READ_MARGIN = 8;

  function automatic int filter_width(int f);
    return 2 << ((5 * f) / (N_FILTERS - 1));
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int clamp_width(int width);
    if (width < 1) return 1;
    if (width > MAX_GATE) return MAX_GATE;
    return width;
  endfunction

  function automatic int background_shift(logic [31:0] background);
    int k;
    k = int'(background[3:0]);
    if (k < 4) k = 4;
    if (k > 10) k = 10;
    return k;
  endfunction

  // Window table commits seen on the ring
  typedef struct {
    int entry;
    logic [31:0] word0;
    logic [31:0] slope;
    longint start_edge;
    longint done_edge;
    bit refused;
  } window_commit_t;

  // Facts shared by every candidate model
  class anafi_environment;
    longint observed_records;
    longint last_record_end;
    logic [31:0] staging;
    window_commit_t commits[$];

    function new();
      observed_records = 0;
      last_record_end = -1;
      staging = 0;
    endfunction

    // Start a commit of the staging register into an entry
    function int open_commit(int entry, logic [31:0] slope, longint start_edge);
      window_commit_t commit;
      commit.entry = entry;
      commit.word0 = staging;
      commit.slope = slope;
      commit.start_edge = start_edge;
      commit.done_edge = -1;
      commit.refused = 0;
      commits.push_back(commit);
      return commits.size() - 1;
    endfunction

    function void close_commit(int index, longint done_edge, bit refused);
      commits[index].done_edge = done_edge;
      commits[index].refused = refused;
    endfunction

    // Look up an entry read somewhere in [first_edge, last_edge]
    function void entry_at(int entry, longint first_edge, longint last_edge,
                           output bit old_known, output logic [31:0] old_word0, output logic [31:0] old_slope,
                           output bit racing, output logic [31:0] new_word0, output logic [31:0] new_slope);
      old_known = 0;
      old_word0 = 0;
      old_slope = 0;
      racing = 0;
      new_word0 = 0;
      new_slope = 0;
      foreach (commits[i]) begin
        if (commits[i].entry != entry || commits[i].refused) continue;
        if (commits[i].done_edge >= 0 && commits[i].done_edge < first_edge) begin
          old_known = 1;
          old_word0 = commits[i].word0;
          old_slope = commits[i].slope;
        end else if (commits[i].start_edge <= last_edge) begin
          racing = 1;
          new_word0 = commits[i].word0;
          new_slope = commits[i].slope;
        end
      end
    endfunction
  endclass

  class anafi_model;
    anafi_environment environment;
    string name;
    string notes[$];
    string problems[$];

    // Registers as written
    logic [31:0] control;
    logic [31:0] background;
    logic [31:0] gate;
    logic [31:0] servo;
    logic [31:0] tracker;
    logic [15:0] threshold_register[N_FILTERS];
    bit threshold_fresh[N_FILTERS];

    // Settings latched at the shot start
    int shot_shift;
    bit shot_capture;
    bit shot_readout;
    bit shot_track;
    int shot_target;
    int shot_step;
    int shot_alpha;
    int shot_beta;
    int shot_limit;
    int shot_gate_width;
    int shot_lead;

    // Sample path
    int sample_ring[SAMPLE_RING];
    longint sample_index;
    int filter_sum[N_FILTERS];
    int held_mean;
    int window_sum;

    // Shot in progress
    bit in_reset;
    bit marker_level;
    bit shot_active;
    longint shot_start;
    longint progress_end;
    int shot_count;
    int shot_serial;
    int gate_start;
    int gate_width;
    bit gate_from_tracker;
    int gate_slope;
    int threshold_used[N_FILTERS];
    int servo_threshold[N_FILTERS];
    int noise_count[N_FILTERS];
    bit counting_after_gate;
    longint last_gate_edge;
    bit detected[N_FILTERS];
    int leading_edge[N_FILTERS];
    int peak[N_FILTERS];
    bit capturing;
    bit clipped;
    logic [31:0] capture_raw[MAX_GATE];
    logic [15:0] capture_peak[N_FILTERS][MAX_GATE];

    // Results of the last finished shot
    bit last_detected;
    int last_best;
    int last_range;

    // Tracker
    int range;
    int rate;
    int misses;
    bit tracking;
    int next_start;
    int next_width;
    int next_slope;
    bit next_from_tracker;
    bit next_known;

    // Counters and status
    int ignored_markers;
    int skipped_captures;
    int last_shot_number;

    // History memory, kept through a core reset
    logic [31:0] history[HISTORY_ROWS][N_FILTERS];
    int history_serial[HISTORY_ROWS];

    // Expected records not yet compared
    logic [15:0] expected_beats[$];
    int expected_lengths[$];
    int expected_serials[$];
    bit expected_detected[$];
    longint expected_due[$];
    int records_expected;
    int records_checked;

    // Shots of the run, for the checked-sample count
    int serial_width[int];
    longint serial_counted_words[int];
    longint serial_gate_edge[int];
    bit serial_pregate_checked[int];
    longint checked_samples;
    longint first_shot_edge;
    longint checked_last_edge;
    int matched_records;
    int matched_undetected;
    int matched_rows;

    function new(anafi_environment shared, string label);
      environment = shared;
      name = label;
      foreach (history[row]) begin
        history_serial[row] = -1;
        foreach (history[row][f]) history[row][f] = 0;
      end
      records_expected = 0;
      records_checked = 0;
      checked_samples = 0;
      first_shot_edge = -1;
      checked_last_edge = -1;
      matched_records = 0;
      matched_undetected = 0;
      matched_rows = 0;
      shot_serial = 0;
      clear_core();
      in_reset = 1;
    endfunction

    // Copy every field; the environment stays shared
    function anafi_model copy(string label);
      anafi_model twin;
      twin = new this;
      twin.name = label;
      return twin;
    endfunction

    function void note(string text);
      notes.push_back(text);
    endfunction

    // Clear what a core reset clears
    function void clear_core();
      control = 32'h0000_000F;
      background = 32'h0000_0008;
      gate = 32'h0100_0400;
      servo = 32'h0008_0004;
      tracker = 32'h0004_2080;
      for (int f = 0; f < N_FILTERS; f++) begin
        threshold_register[f] = 16'h0100;
        threshold_fresh[f] = 0;
        servo_threshold[f] = 256;
        threshold_used[f] = 256;
        noise_count[f] = 0;
        detected[f] = 0;
        leading_edge[f] = 4095;
        peak[f] = 0;
        filter_sum[f] = 0;
      end
      foreach (sample_ring[i]) sample_ring[i] = 0;
      sample_index = 0;
      counting_after_gate = 0;
      last_gate_edge = 0;
      held_mean = 0;
      window_sum = 0;
      marker_level = 0;
      shot_active = 0;
      shot_start = 0;
      progress_end = -1;
      shot_count = 0;
      gate_start = 0;
      gate_width = 1;
      gate_from_tracker = 0;
      gate_slope = 0;
      capturing = 0;
      clipped = 0;
      last_detected = 0;
      last_best = 0;
      last_range = 0;
      range = 0;
      rate = 0;
      misses = 0;
      tracking = 0;
      next_start = 0;
      next_width = 1;
      next_slope = 0;
      next_from_tracker = 0;
      next_known = 0;
      ignored_markers = 0;
      skipped_captures = 0;
      last_shot_number = 0;
      latch_settings();
    endfunction

    function void latch_settings();
      shot_shift = background_shift(background);
      shot_capture = control[1];
      shot_readout = control[2];
      shot_track = control[3];
      shot_target = int'(servo[15:0]);
      shot_step = int'(servo[31:16]);
      shot_alpha = int'(tracker[7:0]);
      shot_beta = int'(tracker[15:8]);
      shot_limit = (tracker[23:16] == 0) ? 1 : int'(tracker[23:16]);
      shot_gate_width = clamp_width(int'(gate[10:0]));
      shot_lead = int'(gate[31:16]);
    endfunction

    // Apply a register write that the ring has executed
    function void write_register(int address, logic [31:0] data);
      case (address)
        REGISTER_CONTROL: control = data & 32'h0000_000F;
        REGISTER_BACKGROUND: background = data & 32'h0000_000F;
        REGISTER_GATE: gate = data & 32'hFFFF_07FF;
        REGISTER_SERVO: servo = data;
        REGISTER_TRACKER: tracker = data & 32'h00FF_FFFF;
        default: begin
          if (address >= REGISTER_THRESHOLD && address < REGISTER_THRESHOLD + N_FILTERS) begin
            threshold_register[address - REGISTER_THRESHOLD] = data[15:0];
            threshold_fresh[address - REGISTER_THRESHOLD] = 1;
          end
        end
      endcase
    endfunction

    // Expected read value and the bits it fixes
    function bit read_register(int address, output logic [31:0] value, output logic [31:0] mask);
      value = 0;
      mask = 32'hFFFF_FFFF;
      case (address)
        REGISTER_ID: value = CHIP_ID;
        REGISTER_CONTROL: value = control & 32'h0000_000F;
        REGISTER_BACKGROUND: value = background;
        REGISTER_GATE: value = gate;
        REGISTER_SERVO: value = servo;
        REGISTER_TRACKER: value = tracker;
        REGISTER_STATUS: begin
          value = {last_shot_number[15:0], misses[7:0], 1'b0, clipped, tracking, 5'b00000};
          mask = 32'hFFFF_FFFE;
        end
        REGISTER_RANGE: value = range;
        REGISTER_RATE: value = rate;
        REGISTER_COUNTERS: value = {skipped_captures[15:0], ignored_markers[15:0]};
        default: return 0;
      endcase
      return 1;
    endfunction

    function int gate_minimum(int shift);
      return 24 + (1 << (shift - 2));
    endfunction

    // Gate of the next shot from the window table
    function int read_window(int entry, longint first_edge, longint last_edge, int shift, int choice);
      bit old_known;
      bit racing;
      logic [31:0] old_word0;
      logic [31:0] old_slope;
      logic [31:0] new_word0;
      logic [31:0] new_slope;
      logic [31:0] word0;
      logic [31:0] slope;
      int used;
      used = 0;
      environment.entry_at(entry, first_edge, last_edge, old_known, old_word0, old_slope, racing, new_word0, new_slope);
      next_known = old_known;
      word0 = old_word0;
      slope = old_slope;
      if (racing && old_known) begin
        used = CHOICE_WINDOW;
        if ((choice & CHOICE_WINDOW) != 0) begin
          word0 = new_word0;
          slope = new_slope;
        end
        note($sformatf("entry %0d read during its rewrite, taking the %s entry", entry,
                       ((choice & CHOICE_WINDOW) != 0) ? "new" : "old"));
      end else if (racing) begin
        next_known = 1;
        word0 = new_word0;
        slope = new_slope;
      end
      take_entry(word0, slope, shift);
      return used;
    endfunction

    // Hold an entry's gate to the spec's limits
    function void take_entry(logic [31:0] word0, logic [31:0] slope, int shift);
      next_width = clamp_width(int'(word0[31:16]));
      next_start = int'(word0[15:0]);
      if (next_start < gate_minimum(shift)) next_start = gate_minimum(shift);
      if (next_start > 65535 - next_width) next_start = 65535 - next_width;
      next_slope = int'(slope);
      next_from_tracker = 0;
    endfunction

    // Show shot 0's gate as entry 0 stands now
    // The tracker reads entry 0 only at shot 0's start, so until then the bench plans on the latest commit.
    function void preview_first_gate(longint edge_index);
      bit old_known;
      bit racing;
      logic [31:0] old_word0;
      logic [31:0] old_slope;
      logic [31:0] new_word0;
      logic [31:0] new_slope;
      environment.entry_at(0, edge_index, edge_index, old_known, old_word0, old_slope, racing, new_word0, new_slope);
      next_known = old_known || racing;
      if (racing) take_entry(new_word0, new_slope, background_shift(background));
      else take_entry(old_word0, old_slope, background_shift(background));
    endfunction

    // Window of edges in which shot 0's read of entry 0 may fall, around its word 0
    function void first_read_span(longint edge_index, output longint first_edge, output longint last_edge);
      first_edge = edge_index - FIRST_READ_MARGIN;
      last_edge = edge_index + FIRST_READ_MARGIN;
    endfunction

    function longint gate_last_edge();
      return shot_start + gate_start + gate_width - 1;
    endfunction

    // Which decisions this edge leaves open
    function int open_choices(longint edge_index, bit marker, bit reset_level);
      int choices;
      longint word;
      bit old_known;
      bit racing;
      logic [31:0] scratch0;
      logic [31:0] scratch1;
      logic [31:0] scratch2;
      logic [31:0] scratch3;
      longint first_edge;
      longint last_edge;
      choices = 0;
      if (!reset_level) return 0;
      if (!in_reset && !shot_active && shot_count == 0 && marker && !marker_level && control[0] &&
          marker_outcome(edge_index) != 0) begin
        first_read_span(edge_index, first_edge, last_edge);
        environment.entry_at(0, first_edge, last_edge, old_known, scratch0, scratch1, racing, scratch2, scratch3);
        if (racing && old_known) choices |= CHOICE_WINDOW;
      end
      if (marker && !marker_level && control[0] && marker_outcome(edge_index) == 2) choices |= CHOICE_MARKER;
      if (shot_active) begin
        word = edge_index - shot_start;
        if (word == gate_start && shot_capture && capture_outcome(edge_index) == 2) choices |= CHOICE_CAPTURE;
        if (word == gate_start + gate_width - 1) begin
          environment.entry_at(shot_count % WINDOW_ENTRIES, edge_index, edge_index + PROGRESS_TAIL,
                               old_known, scratch0, scratch1, racing, scratch2, scratch3);
          if (racing && old_known) choices |= CHOICE_WINDOW;
        end
      end
      return choices;
    endfunction

    // Marker outcome: 0 ignored, 1 taken, 2 either
    function int marker_outcome(longint edge_index);
      if (shot_active) begin
        if (edge_index < gate_last_edge()) return 0;
        return 2;
      end
      if (edge_index <= progress_end) return 2;
      return 1;
    endfunction

    // Capture outcome at the gate: 0 skipped, 1 captured, 2 either
    function int capture_outcome(longint edge_index);
      if (records_expected > environment.observed_records) return 0;
      if (environment.last_record_end < 0) return 1;
      if (environment.last_record_end > edge_index) return 0;
      if (edge_index - environment.last_record_end >= CAPTURE_MARGIN) return 1;
      return 2;
    endfunction

    // Take one word sampled at an adc_clk edge; returns the decisions it used
    function int step(longint edge_index, logic [31:0] word, bit marker, bit reset_level, int choice);
      int used;
      bit start_now;
      int outcome;
      int codes[4];
      int outputs[N_FILTERS][4];
      longint shot_word;

      used = 0;
      start_now = 0;

      // Hold in reset
      if (!reset_level) begin
        if (!in_reset) note($sformatf("core reset at edge %0d", edge_index));
        clear_core();
        in_reset = 1;
        return 0;
      end

      // Leave reset; shot 0's gate waits for its start
      if (in_reset) begin
        in_reset = 0;
        marker_level = marker;
      end

      // Judge a rising marker
      if (marker && !marker_level && control[0]) begin
        outcome = marker_outcome(edge_index);
        if (outcome == 2) begin
          used |= CHOICE_MARKER;
          outcome = ((choice & CHOICE_MARKER) != 0) ? 1 : 0;
          note($sformatf("marker at edge %0d in the open margin, %s", edge_index, outcome ? "taken" : "ignored"));
        end
        if (outcome == 1) start_now = 1;
        else if (ignored_markers < 65535) ignored_markers++;
      end
      marker_level = marker;

      // Switch to the new mean at word G-16
      if (shot_active) begin
        shot_word = edge_index - shot_start;
        if (shot_word == gate_start - 16) held_mean = (window_sum * 64) >>> shot_shift;
      end

      // Run the filter bank
      for (int s = 0; s < 4; s++) begin
        int x;
        codes[s] = int'(word[8 * s +: 8]);
        x = 64 * codes[s] - held_mean;
        for (int f = 0; f < N_FILTERS; f++) begin
          filter_sum[f] += x - sample_ring[(sample_index + SAMPLE_RING - filter_width(f)) % SAMPLE_RING];
          outputs[f][s] = (filter_sum[f] + 32) >>> 6;
        end
        sample_ring[sample_index % SAMPLE_RING] = x;
        sample_index++;
      end

      // Count crossings between a gate and the next shot against the gate's thresholds
      if (!shot_active && counting_after_gate && !start_now) count_crossings(outputs);

      // Account the word to the running shot
      if (shot_active) used |= shot_word_update(edge_index, word, codes, outputs, choice);

      // Follow entry 0 until shot 0 reads it
      if (!start_now && !shot_active && shot_count == 0) preview_first_gate(edge_index);

      // Start a shot on this word
      if (start_now) begin
        used |= start_shot(edge_index, choice);
        used |= shot_word_update(edge_index, word, codes, outputs, choice);
      end
      return used;
    endfunction

    function void count_crossings(int outputs[N_FILTERS][4]);
      for (int f = 0; f < N_FILTERS; f++)
        for (int s = 0; s < 4; s++)
          if (outputs[f][s] > threshold_used[f] && noise_count[f] < 65535) noise_count[f]++;
    endfunction

    function int start_shot(longint edge_index, int choice);
      int used;
      longint first_edge;
      longint last_edge;
      used = 0;
      latch_settings();

      // Read entry 0 for shot 0 at its start, with the settings it latched
      if (shot_count == 0) begin
        first_read_span(edge_index, first_edge, last_edge);
        used |= read_window(0, first_edge, last_edge, shot_shift, choice);
      end

      for (int f = 0; f < N_FILTERS; f++) begin
        threshold_used[f] = threshold_fresh[f] ? int'($signed(threshold_register[f])) : servo_threshold[f];
        threshold_fresh[f] = 0;
        if (!counting_after_gate) noise_count[f] = 0;
        detected[f] = 0;
        leading_edge[f] = 4095;
        peak[f] = -32768;
      end
      if (!next_known) problems.push_back($sformatf("shot %0d takes its gate from an unwritten window entry", shot_count));
      shot_active = 1;
      shot_start = edge_index;
      gate_start = next_start;
      gate_width = next_width;
      gate_from_tracker = next_from_tracker;
      gate_slope = next_slope;
      window_sum = 0;
      capturing = 0;
      clipped = 0;
      last_shot_number = shot_count;
      if (first_shot_edge < 0) first_shot_edge = edge_index;
      serial_width[shot_serial] = gate_width;
      serial_gate_edge[shot_serial] = edge_index + gate_start;
      serial_counted_words[shot_serial] = gate_start + (counting_after_gate ? edge_index - last_gate_edge - 1 : 0);
      serial_pregate_checked[shot_serial] = 0;
      counting_after_gate = 0;
      shot_count++;
      shot_serial++;
      return used;
    endfunction

    function int shot_word_update(longint edge_index, logic [31:0] word, int codes[4], int outputs[N_FILTERS][4], int choice);
      longint shot_word;
      int window_first;
      int used;
      int outcome;
      used = 0;
      shot_word = edge_index - shot_start;
      window_first = gate_start - 16 - (1 << (shot_shift - 2));

      // Sum the pre-gate window
      if (shot_word >= window_first && shot_word <= gate_start - 17)
        for (int s = 0; s < 4; s++) window_sum += codes[s];

      // Count noise crossings before the gate
      if (shot_word < gate_start) begin
        count_crossings(outputs);
        return used;
      end

      // Decide the capture at the gate's first word
      if (shot_word == gate_start && shot_capture) begin
        outcome = capture_outcome(edge_index);
        if (outcome == 2) begin
          used |= CHOICE_CAPTURE;
          outcome = ((choice & CHOICE_CAPTURE) != 0) ? 1 : 0;
          note($sformatf("gate at edge %0d opens %0d cycles after the last beat, %s", edge_index,
                         edge_index - environment.last_record_end, outcome ? "captured" : "skipped"));
        end
        capturing = (outcome == 1);
        if (!capturing && skipped_captures < 65535) skipped_captures++;
      end

      // Detect inside the gate
      if (shot_word < gate_start + gate_width) begin
        int gate_word;
        gate_word = int'(shot_word) - gate_start;
        for (int f = 0; f < N_FILTERS; f++) begin
          int cycle_peak;
          cycle_peak = -32768;
          for (int s = 0; s < 4; s++) begin
            int position;
            position = 4 * gate_word + s;
            if (outputs[f][s] > threshold_used[f] && !detected[f]) begin
              detected[f] = 1;
              leading_edge[f] = position;
            end
            if (outputs[f][s] > peak[f]) peak[f] = outputs[f][s];
            if (outputs[f][s] > cycle_peak) cycle_peak = outputs[f][s];
          end
          capture_peak[f][gate_word] = cycle_peak[15:0];
        end
        capture_raw[gate_word] = word;
        foreach (codes[s]) if (codes[s] == 255) clipped = 1;
        if (shot_word == gate_start + gate_width - 1) used |= finish_shot(edge_index, choice);
      end
      return used;
    endfunction

    function int finish_shot(longint edge_index, int choice);
      int best;
      int best_margin;
      int measured;
      int prediction;
      int error;
      int row;
      int number;
      int used;
      longint start;
      used = 0;
      number = shot_count - 1;

      // Pick the best filter
      best = -1;
      best_margin = 0;
      for (int f = 0; f < N_FILTERS; f++) begin
        if (detected[f] && (best < 0 || peak[f] - threshold_used[f] > best_margin)) begin
          best = f;
          best_margin = peak[f] - threshold_used[f];
        end
      end
      // With no detection the best filter reads 0 (ANAFI-LAR interface, section Shot record stream)
      last_detected = (best >= 0);
      last_best = (best >= 0) ? best : 0;
      measured = (best >= 0) ? 4 * gate_start + leading_edge[best] : 0;
      last_range = measured;

      // Step the servo
      for (int f = 0; f < N_FILTERS; f++) begin
        if (noise_count[f] > shot_target) servo_threshold[f] = saturate16(longint'(threshold_used[f]) + shot_step);
        else if (noise_count[f] < shot_target) servo_threshold[f] = saturate16(longint'(threshold_used[f]) - shot_step);
        else servo_threshold[f] = threshold_used[f];
      end

      // Write the history row
      row = number % HISTORY_ROWS;
      for (int f = 0; f < N_FILTERS; f++) history[row][f] = {noise_count[f][15:0], threshold_used[f][15:0]};
      history_serial[row] = shot_serial - 1;

      // Update the tracker
      prediction = range + rate;
      if (tracking) begin
        if (last_detected) begin
          error = 256 * measured - prediction;
          range = prediction + int'((longint'(shot_alpha) * longint'(error)) >>> 8);
          rate = rate + int'((longint'(shot_beta) * longint'(error)) >>> 8);
          misses = 0;
        end else begin
          range = prediction;
          if (misses < 255) misses++;
          if (misses >= shot_limit) tracking = 0;
        end
      end else begin
        if (last_detected) begin
          range = 256 * measured;
          rate = gate_slope;
          misses = 0;
          tracking = shot_track;
        end else if (misses < 255) misses++;
      end

      // Fix the next gate
      if (tracking) begin
        prediction = range + rate;
        next_width = shot_gate_width;
        start = longint'(prediction >>> 10) - shot_lead;
        if (start < gate_minimum(shot_shift)) start = gate_minimum(shot_shift);
        if (start > 65535 - next_width) start = 65535 - next_width;
        next_start = int'(start);
        next_slope = 0;
        next_from_tracker = 1;
        next_known = 1;
      end else begin
        used |= read_window(shot_count % WINDOW_ENTRIES, edge_index, edge_index + PROGRESS_TAIL, shot_shift, choice);
      end

      // Queue the shot record
      if (capturing && shot_readout) begin
        expected_beats.push_back(16'hA5A5);
        expected_beats.push_back(number[15:0]);
        expected_beats.push_back(gate_start[15:0]);
        expected_beats.push_back(gate_width[15:0]);
        // Beat 4: bits 7:6 and 13:11 are reserved and read 0, flags of missing filters read 0
        expected_beats.push_back({gate_from_tracker, clipped, 3'b000, last_best[2:0], 2'b00, detected_flags()});
        expected_beats.push_back(last_detected ? leading_edge[best][15:0] : 16'hFFFF);
        expected_beats.push_back(range[31:16]);
        expected_beats.push_back(range[15:0]);
        for (int c = 0; c < gate_width; c++) begin
          expected_beats.push_back(capture_raw[c][15:0]);
          expected_beats.push_back(capture_raw[c][31:16]);
          for (int f = 0; f < RECORD_FILTERS; f++)
            expected_beats.push_back((f < N_FILTERS) ? capture_peak[f][c] : 16'h0000);
        end
        expected_lengths.push_back(8 + 8 * gate_width);
        expected_serials.push_back(shot_serial - 1);
        expected_detected.push_back(last_detected);
        expected_due.push_back(edge_index + 600 + 8 * gate_width);
        records_expected++;
      end

      // Count the words after the gate towards the next shot
      for (int f = 0; f < N_FILTERS; f++) noise_count[f] = 0;
      counting_after_gate = 1;
      last_gate_edge = edge_index;

      shot_active = 0;
      capturing = 0;
      progress_end = edge_index + PROGRESS_TAIL;
      return used;
    endfunction

    function logic [5:0] detected_flags();
      logic [5:0] flags;
      flags = 0;
      for (int f = 0; f < N_FILTERS; f++) flags[f] = detected[f];
      return flags;
    endfunction

    // Compare one observed record; returns the number of differing beats
    // Every beat is compared in all 16 bits, beat 4 too, with or without a detection: the interface fixes its
    // reserved bits and the best filter of a shot that detected nothing (section Shot record stream).
    function int compare_record(ref logic [15:0] beats[$], input int first, int length, ref string report[$]);
      int expected_length;
      int differences;
      expected_length = expected_lengths[0];
      differences = 0;
      if (length != expected_length) begin
        report.push_back($sformatf("record of shot %0d has %0d beats, expected %0d",
                                   expected_beats[1], length, expected_length));
        differences++;
      end
      for (int b = 0; b < expected_length && b < length; b++) begin
        if (beats[first + b] !== expected_beats[b]) begin
          if (differences < 8)
            report.push_back($sformatf("record of shot %0d beat %0d (%s): seen %04h, expected %04h",
                                       expected_beats[1], b, beat_name(b), beats[first + b], expected_beats[b]));
          differences++;
        end
      end
      return differences;
    endfunction

    // Drop the oldest expected record and credit its samples
    function void retire_record(bit matched);
      int serial;
      bit undetected;
      serial = expected_serials[0];
      undetected = !expected_detected[0];
      for (int b = 0; b < expected_lengths[0]; b++) void'(expected_beats.pop_front());
      void'(expected_lengths.pop_front());
      void'(expected_serials.pop_front());
      void'(expected_detected.pop_front());
      void'(expected_due.pop_front());
      records_checked++;
      note_checked(serial_gate_edge[serial] + serial_width[serial] - 1);
      if (matched) begin
        checked_samples += 4 * serial_width[serial];
        matched_records++;
        if (undetected) matched_undetected++;
      end
    endfunction

    // Forget an expected record that never came
    function void drop_expectation();
      for (int b = 0; b < expected_lengths[0]; b++) void'(expected_beats.pop_front());
      void'(expected_lengths.pop_front());
      void'(expected_serials.pop_front());
      void'(expected_detected.pop_front());
      void'(expected_due.pop_front());
      records_expected--;
    endfunction

    // Credit the words before a shot's gate once its history row matched
    function void credit_row(int row);
      int serial;
      serial = history_serial[row];
      if (serial < 0 || serial_pregate_checked[serial]) return;
      serial_pregate_checked[serial] = 1;
      checked_samples += 4 * serial_counted_words[serial];
      matched_rows++;
      note_row(row);
    endfunction

    // Extend the checked span to a word, whether it matched or not
    function void note_checked(longint edge_index);
      if (edge_index > checked_last_edge) checked_last_edge = edge_index;
    endfunction

    function void note_row(int row);
      if (history_serial[row] >= 0) note_checked(serial_gate_edge[history_serial[row]] - 1);
    endfunction

    // Busy level required at an edge: 1 high, 0 low, -1 either
    function int busy_required(longint edge_index);
      if (in_reset) return -1;
      if (shot_active) return (edge_index >= shot_start + 8) ? 1 : -1;
      if (edge_index <= progress_end + 8) return -1;
      if (records_expected > environment.observed_records) return -1;
      if (environment.last_record_end >= 0 && edge_index <= environment.last_record_end + 8) return -1;
      return 0;
    endfunction

    // Name a record beat for messages
    static function string beat_name(int beat);
      string fields[8];
      int word;
      int lane;
      fields = '{"marker", "shot number", "gate start", "gate width", "flags", "leading edge", "range high", "range low"};
      if (beat < 8) return fields[beat];
      word = (beat - 8) / 8;
      lane = (beat - 8) % 8;
      if (lane < 2) return $sformatf("word %0d raw %s", word, lane ? "high" : "low");
      return $sformatf("word %0d peak of filter %0d", word, lane - 2);
    endfunction
  endclass

endpackage
