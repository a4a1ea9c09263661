// Control and test-mode runs

// Ring fields
localparam logic [1:0] OP_NONE = 2'b00, OP_WRITE = 2'b01, OP_READ = 2'b10, OP_NONE_HIGH = 2'b11;
localparam logic [1:0] REPLY_DONE = 2'b00, REPLY_REFUSED = 2'b01, REPLY_BUSY = 2'b10, REPLY_NONE = 2'b11;
localparam logic [1:0] SPACE_CONFIG = 2'd0, SPACE_WINDOW = 2'd1, SPACE_HISTORY = 2'd2, SPACE_RESERVED = 2'd3;

// Configuration addresses
localparam logic [11:0] ADDRESS_ID = 12'h00, ADDRESS_CONTROL = 12'h01, ADDRESS_BACKGROUND = 12'h02,
                        ADDRESS_GATE = 12'h03, ADDRESS_SERVO = 12'h04, ADDRESS_TRACKER = 12'h05,
                        ADDRESS_THRESHOLD = 12'h08, ADDRESS_STATUS = 12'h10, ADDRESS_LINK_STUCK0 = 12'h11,
                        ADDRESS_LINK_STUCK1 = 12'h12, ADDRESS_LINK_BRIDGE = 12'h13, ADDRESS_BIST = 12'h14,
                        ADDRESS_RANGE = 12'h15, ADDRESS_RATE = 12'h16, ADDRESS_COUNTERS = 12'h17;
localparam logic [31:0] ID_VALUE = 32'h414E_4C31;
localparam logic [31:0] CONTROL_RESET = 32'h0000_000F, BACKGROUND_RESET = 32'h0000_0008, GATE_RESET = 32'h0100_0400,
                        SERVO_RESET = 32'h0008_0004, TRACKER_RESET = 32'h0004_2080, THRESHOLD_RESET = 32'h0000_0100;
localparam logic [31:0] CONTROL_MASK = 32'h0000_000F, BACKGROUND_MASK = 32'h0000_000F, GATE_MASK = 32'hFFFF_07FF,
                        SERVO_MASK = 32'hFFFF_FFFF, TRACKER_MASK = 32'h00FF_FFFF;

// Adc stream kinds
localparam int STREAM_ZERO = 0, STREAM_NOISE = 1, STREAM_WALK = 2, STREAM_RANDOM = 3;

// Link faults
localparam int FAULT_NONE = 0, FAULT_STUCK0 = 1, FAULT_STUCK1 = 2, FAULT_WIRED_AND = 3, FAULT_WIRED_OR = 4,
               FAULT_DOMINANT_LOW = 5, FAULT_DOMINANT_HIGH = 6;

typedef struct {
  logic [15:0] header;
  logic [15:0] shot;
  logic [15:0] start;
  logic [15:0] width;
  int beats;
} record_summary_t;

// Shared bench state
realtime adc_period = 10.0, ring_period = 50.0;
realtime core_reset_min = 320.0, ring_reset_min = 200.0;
bit helpers_started = 0;
bit ring_from_adc = 0;
bit scan_noise = 0;
realtime mode_released = 0;
int stream_kind = STREAM_ZERO;
int walk_index = 0;
int fault_kind = FAULT_NONE;
int fault_line = 0;
record_summary_t observed_records[$];
int unsigned stream_errors = 0;
bit link_watch_enable = 0;
logic link_watch_expect = 1'b0;
realtime link_watch_from = 0;
int unsigned link_watch_window = 0;
int unsigned link_watch_failed_window = 0;
int unsigned link_watch_failures = 0;
int filter_count = N_FILTERS;
logic [31:0] window_words [int];
logic [31:0] staged_word0 = 0;

function automatic logic [63:0] command_word(logic [1:0] op, logic [1:0] space, logic [11:0] address,
                                             logic [31:0] data);
  return {op, space, address, 16'h0000, data};
endfunction

function automatic logic [63:0] reply_word(logic [1:0] status, logic [1:0] space, logic [11:0] address,
                                           logic [31:0] data);
  return {status, space, address, 16'h0000, data};
endfunction

function automatic string status_name(logic [1:0] status);
  case (status)
    REPLY_DONE: return "done";
    REPLY_REFUSED: return "refused";
    REPLY_BUSY: return "busy";
    default: return "none";
  endcase
endfunction

function automatic logic [31:0] walk_word(int index);
  return index == 0 ? 32'h0 : 32'h1 << (index - 1);
endfunction

function automatic logic [31:0] apply_fault(logic [31:0] word, int kind, int line);
  logic both;
  case (kind)
    FAULT_STUCK0: word[line] = 1'b0;
    FAULT_STUCK1: word[line] = 1'b1;
    FAULT_WIRED_AND: begin both = word[line] & word[line + 1]; word[line] = both; word[line + 1] = both; end
    FAULT_WIRED_OR: begin both = word[line] | word[line + 1]; word[line] = both; word[line + 1] = both; end
    FAULT_DOMINANT_LOW: word[line + 1] = word[line];
    FAULT_DOMINANT_HIGH: word[line] = word[line + 1];
    default: ;
  endcase
  return word;
endfunction

function automatic string fault_name(int kind, int line);
  case (kind)
    FAULT_STUCK0: return $sformatf("line %0d stuck at 0", line);
    FAULT_STUCK1: return $sformatf("line %0d stuck at 1", line);
    FAULT_WIRED_AND: return $sformatf("wired-AND bridge %0d-%0d", line, line + 1);
    FAULT_WIRED_OR: return $sformatf("wired-OR bridge %0d-%0d", line, line + 1);
    FAULT_DOMINANT_LOW: return $sformatf("bridge %0d driving %0d", line, line + 1);
    FAULT_DOMINANT_HIGH: return $sformatf("bridge %0d driving %0d", line + 1, line);
    default: return "no fault";
  endcase
endfunction

// Judge one block of the faulty walking-one sequence as the link check defines it
function automatic void expected_link_flags(int kind, int line, output logic [31:0] stuck0,
                                            output logic [31:0] stuck1, output logic [31:0] bridge);
  int high_count [32];
  logic [31:0] word;
  logic [30:0] together;
  together = '0;
  foreach (high_count[i]) high_count[i] = 0;
  for (int index = 0; index < 33; index++) begin
    word = apply_fault(walk_word(index), kind, line);
    for (int i = 0; i < 32; i++) high_count[i] += word[i];
    together |= word[30:0] & word[31:1];
  end
  for (int i = 0; i < 32; i++) begin
    stuck0[i] = high_count[i] == 0;
    stuck1[i] = high_count[i] == 33;
  end
  bridge = {1'b0, together & ~stuck1[30:0] & ~stuck1[31:1]};
endfunction

// Clock edges of the ring domain, which runs from adc_clk in scan mode
task automatic ring_negedge();
  if (ring_from_adc) @(negedge adc_clk);
  else @(negedge ring_clk);
endtask

task automatic ring_posedge();
  if (ring_from_adc) @(posedge adc_clk);
  else @(posedge ring_clk);
endtask

// Measure both clock periods
task automatic measure_clocks();
  realtime first;
  @(posedge adc_clk);
  first = $realtime;
  repeat (4) @(posedge adc_clk);
  adc_period = ($realtime - first) / 4;
  @(posedge ring_clk);
  first = $realtime;
  repeat (2) @(posedge ring_clk);
  ring_period = ($realtime - first) / 2;
  core_reset_min = 32 * adc_period > 4 * ring_period ? 32 * adc_period : 4 * ring_period;
  ring_reset_min = 4 * ring_period > 8 * adc_period ? 4 * ring_period : 8 * adc_period;
  $display("control: adc_clk %0.2f ns, ring_clk %0.2f ns, minimum resets %0.1f ns core, %0.1f ns ring",
           adc_period, ring_period, core_reset_min, ring_reset_min);
endtask

// Drive adc_word once per cycle
task automatic adc_stream();
  forever begin
    @(posedge adc_clk);
    if (scan_noise) scan_in <= 4'($urandom);
    case (stream_kind)
      STREAM_ZERO: adc_word <= 32'h0;
      STREAM_NOISE: adc_word <= $urandom & 32'h0101_0101;
      STREAM_WALK: begin
        adc_word <= apply_fault(walk_word(walk_index), fault_kind, fault_line);
        walk_index = walk_index == 32 ? 0 : walk_index + 1;
      end
      default: adc_word <= $urandom;
    endcase
  end
endtask

// Collect stream records, sampled mid-cycle
task automatic record_monitor();
  record_summary_t current;
  logic [15:0] beats [8];
  int count = 0;
  forever begin
    @(negedge out_clk);
    if (!rst_n) begin
      count = 0;
      continue;
    end
    if (test_mode == 2'b11) continue;
    if (!out_valid) begin
      if (out_last !== 1'b0 || out_data !== 16'h0) begin
        stream_errors++;
        if (stream_errors <= 5)
          bench_error($sformatf("stream idle shows out_last %b out_data %h", out_last, out_data));
      end
      continue;
    end
    if (count < 8) beats[count] = out_data;
    count++;
    if (count >= 8 && count > 8 + 8 * beats[3] && beats[3] != 0) begin
      stream_errors++;
      if (stream_errors <= 5) bench_error($sformatf("record of width %0d runs past its length", beats[3]));
    end
    if (out_last) begin
      current.header = beats[0];
      current.shot = beats[1];
      current.start = beats[2];
      current.width = beats[3];
      current.beats = count;
      observed_records.push_back(current);
      if (beats[0] != 16'hA5A5 || count != 8 + 8 * beats[3]) begin
        stream_errors++;
        bench_error($sformatf("record header %h, width %0d, %0d beats", beats[0], beats[3], count));
      end
      count = 0;
    end
  end
endtask

// Judge st_link_fault against the expected level once the window has settled
task automatic link_watch();
  forever begin
    @(posedge adc_clk);
    if (link_watch_enable && $realtime >= link_watch_from && st_link_fault !== link_watch_expect &&
        link_watch_failed_window != link_watch_window) begin
      link_watch_failed_window = link_watch_window;
      link_watch_failures++;
      bench_error($sformatf("st_link_fault %b, expected %b", st_link_fault, link_watch_expect));
    end
  end
endtask

task automatic start_helpers();
  if (helpers_started) return;
  helpers_started = 1;
  measure_clocks();
  fork
    adc_stream();
    record_monitor();
    link_watch();
  join_none
endtask

// Shift a frame of `length` bits, most significant first, collecting ring_dout before each shift
task automatic shift_frame(input logic [127:0] bits, input int length, output logic [127:0] seen,
                           input bit start_now = 0);
  seen = '0;
  for (int i = length - 1; i >= 0; i--) begin
    if (!(start_now && i == length - 1)) ring_negedge();
    seen[i] = ring_dout;
    ring_frame = 1'b1;
    ring_din = bits[i];
  end
  ring_negedge();
  ring_frame = 1'b0;
  ring_din = 1'b0;
endtask

// Reference model on the ring run
logic [63:0] followed_command = 64'h0, sent_command = 64'h0;
int followed_commit = -1, sent_commit = -1;

task automatic start_model();
  anafi_model first;
  environment = new();
  first = new(environment, "model");
  candidates.delete();
  candidates.push_back(first);
  followed_command = 64'h0;
  followed_commit = -1;
  model_on = 1;
  $display("control: %0t reference model follows the chip", $time);
endtask

// Announce a window write to the model before its frame
// The model fixes each tracker read as it steps, so a commit is entered before its frame shifts, open from the
// earliest edge its take can come, and the staging word is assumed written.
task automatic follow_command(input logic [63:0] command, input longint frame_start);
  sent_command = command;
  sent_commit = -1;
  if (command[63:62] != OP_WRITE || command[61:60] != SPACE_WINDOW) return;
  if (!command[48]) environment.staging = command[31:0];
  else sent_commit = environment.open_commit(int'(command[58:49]), command[31:0],
                                             frame_start + longint'(64.0 * ring_period / adc_period) - 2);
endtask

// Settle the command answered by this frame's reply
task automatic follow_reply(input logic [63:0] reply, input longint frame_start);
  bit final_reply;
  final_reply = reply[63:62] != REPLY_BUSY && reply[61:48] == followed_command[61:48];
  if (followed_commit >= 0)
    environment.close_commit(followed_commit, final_reply ? frame_start : edge_count,
                             final_reply && reply[63:62] != REPLY_DONE);
  if (followed_command[63:62] == OP_WRITE && followed_command[61:60] == SPACE_CONFIG && final_reply &&
      reply[63:62] == REPLY_DONE)
    foreach (candidates[i]) candidates[i].write_register(int'(followed_command[59:48]), followed_command[31:0]);
  followed_command = sent_command;
  followed_commit = sent_commit;
endtask

// Send a command and collect the reply left by the one before
task automatic exchange(input logic [63:0] command, output logic [63:0] reply, input int gap = 8);
  logic [127:0] seen;
  longint frame_start;
  frame_start = edge_count;
  if (model_on) follow_command(command, frame_start);
  shift_frame({64'h0, command}, 64, seen);
  reply = seen[63:0];
  if (model_on) follow_reply(reply, frame_start);
  repeat (gap) ring_posedge();
endtask

task automatic access(input logic [63:0] command, output logic [63:0] reply);
  logic [63:0] previous;
  exchange(command, previous);
  exchange(64'h0, reply);
endtask

// Compare a reply with the one expected
task automatic expect_reply(input string label, input logic [63:0] command, input logic [63:0] reply,
                            input logic [1:0] status, input bit check_data = 0, input logic [31:0] data = 0);
  logic [31:0] expected_data;
  expected_data = (status == REPLY_DONE && command[63:62] == OP_READ && check_data) ? data : 32'h0;
  if (reply[63:62] !== status)
    bench_error($sformatf("%s: status %s, expected %s (reply %h)", label, status_name(reply[63:62]),
                          status_name(status), reply));
  else if (reply[61:32] !== {command[61:48], 16'h0000})
    bench_error($sformatf("%s: reply %h does not echo space and address of %h", label, reply, command));
  else if ((check_data || status != REPLY_DONE || command[63:62] != OP_READ) && reply[31:0] !== expected_data)
    bench_error($sformatf("%s: data %h, expected %h", label, reply[31:0], expected_data));
endtask

task automatic check_register(input logic [1:0] space, input logic [11:0] address, input logic [31:0] expected,
                              input string label);
  logic [63:0] command, reply;
  command = command_word(OP_READ, space, address, 0);
  access(command, reply);
  expect_reply(label, command, reply, REPLY_DONE, 1, expected);
endtask

task automatic write_register(input logic [1:0] space, input logic [11:0] address, input logic [31:0] data);
  logic [63:0] command, reply;
  command = command_word(OP_WRITE, space, address, data);
  access(command, reply);
  expect_reply($sformatf("write %0d:%h", space, address), command, reply, REPLY_DONE);
  if (space == SPACE_WINDOW && reply[63:62] == REPLY_DONE) begin
    if (!address[0]) staged_word0 = data;
    else begin
      window_words[address - 1] = staged_word0;
      window_words[address] = data;
    end
  end
endtask

task automatic expect_refused(input logic [1:0] op, input logic [1:0] space, input logic [11:0] address,
                              input logic [31:0] data, input string label);
  logic [63:0] command, reply;
  command = command_word(op, space, address, data);
  access(command, reply);
  expect_reply(label, command, reply, REPLY_REFUSED);
endtask

// Send a list of commands, one frame each, and collect the reply to each
task automatic command_list(input logic [63:0] commands[$], output logic [63:0] replies[$],
                            output logic [63:0] leading);
  logic [63:0] reply;
  replies = {};
  foreach (commands[i]) begin
    exchange(commands[i], reply);
    if (i > 0) replies.push_back(reply);
    else leading = reply;
  end
  exchange(64'h0, reply);
  replies.push_back(reply);
endtask

// Send a list of commands and compare each reply with its expected status and read data
task automatic check_list(input logic [63:0] commands[$], input logic [1:0] statuses[$], input logic [31:0] values[$],
                          input string label);
  logic [63:0] replies[$], leading;
  command_list(commands, replies, leading);
  foreach (commands[i])
    expect_reply($sformatf("%s, command %h", label, commands[i]), commands[i], replies[i], statuses[i], 1,
                 values[i]);
endtask

task automatic read_list_leading(input logic [1:0] space, input logic [11:0] addresses[$],
                                 output logic [63:0] replies[$], output logic [63:0] leading);
  logic [63:0] commands[$];
  foreach (addresses[i]) commands.push_back(command_word(OP_READ, space, addresses[i], 0));
  command_list(commands, replies, leading);
endtask

task automatic read_list(input logic [1:0] space, input logic [11:0] addresses[$], output logic [63:0] replies[$]);
  logic [63:0] leading;
  read_list_leading(space, addresses, replies, leading);
endtask

task automatic write_window(input int entry, input logic [31:0] word0, input logic [31:0] word1);
  write_register(SPACE_WINDOW, 12'(entry * 2), word0);
  write_register(SPACE_WINDOW, 12'(entry * 2 + 1), word1);
endtask

// Enter a mode: both resets low, change test_mode, keep the ring reset two more ring cycles, release
task automatic enter_mode(input logic [1:0] mode, input bit quiet = 0);
  realtime asserted;
  scan_en = 1'b0;
  rst_n = 1'b0;
  #(($urandom_range(0, 30) / 10.0) * 1ns);
  ring_rst_n = 1'b0;
  asserted = $realtime;
  ring_frame = 1'b0;
  ring_din = 1'b0;
  repeat ($urandom_range(0, 2)) @(posedge ring_clk);
  #(($urandom_range(1, 9) / 10.0) * ring_period * 1ns);
  test_mode = mode;
  ring_from_adc = mode == 2'b11;
  repeat (2) @(posedge ring_clk);
  #(($urandom_range(1, 9) / 10.0) * ring_period * 1ns);
  if ($realtime - asserted < ring_reset_min) #((ring_reset_min - ($realtime - asserted)) * 1ns);
  ring_rst_n = 1'b1;
  if ($realtime - asserted < core_reset_min) #((core_reset_min - ($realtime - asserted)) * 1ns);
  #(($urandom_range(0, 20) / 10.0) * 1ns);
  rst_n = 1'b1;
  mode_released = $realtime;
  if (!quiet)
    $display("control: %0t mode %b entered", $time, mode);
endtask

// Fire one laser marker, three to five adc cycles wide
task automatic fire_shot();
  @(posedge adc_clk);
  #((adc_period * 0.3) * 1ns);
  shot_t0 = 1'b1;
  repeat ($urandom_range(3, 5)) @(posedge adc_clk);
  #((adc_period * 0.3) * 1ns);
  shot_t0 = 1'b0;
endtask

// Wait for the next record, with a time-out in adc cycles
task automatic wait_record(input int limit, output record_summary_t record, output bit found);
  int known = observed_records.size();
  found = 0;
  for (int cycle = 0; cycle < limit; cycle++) begin
    @(posedge adc_clk);
    if (observed_records.size() > known) begin
      record = observed_records[known];
      found = 1;
      return;
    end
  end
endtask

// Link check run
task automatic link_expect(input logic level);
  link_watch_window++;
  link_watch_expect = level;
  link_watch_from = $realtime + (3 * 33 + 2) * adc_period;
  link_watch_enable = 1;
endtask

function automatic logic [11:0] link_register_of(int kind);
  case (kind)
    FAULT_STUCK0, FAULT_WIRED_AND: return ADDRESS_LINK_STUCK0;
    FAULT_STUCK1: return ADDRESS_LINK_STUCK1;
    default: return ADDRESS_LINK_BRIDGE;
  endcase
endfunction

task automatic run_link();
  int kinds[$], lines[$];
  logic [31:0] stuck0, stuck1, bridge, expected;
  logic [63:0] reply, command, pending_command;
  logic [31:0] pending_expected;
  string pending_label;
  bit pending;
  int injected = 0, flagged = 0, register_checks = 0, failures_before, errors_before;
  int records_before;
  logic [11:0] address;

  start_helpers();

  // Start the walking-one sequence at a random phase
  walk_index = $urandom_range(0, 32);
  fault_kind = FAULT_NONE;
  stream_kind = STREAM_WALK;
  enter_mode(2'b01);
  repeat ($urandom_range(0, 40)) @(posedge adc_clk);
  link_expect(1'b0);
  link_watch_from = $realtime;

  // Check the fault-free sequence
  begin
    logic [11:0] addresses[$];
    logic [63:0] replies[$];
    logic [31:0] values[4];
    repeat (200) @(posedge adc_clk);
    addresses = {ADDRESS_STATUS, ADDRESS_LINK_STUCK0, ADDRESS_LINK_STUCK1, ADDRESS_LINK_BRIDGE};
    read_list(SPACE_CONFIG, addresses, replies);
    values = '{32'h2, 32'h0, 32'h0, 32'h0};
    foreach (addresses[i])
      expect_reply($sformatf("fault-free register %h", addresses[i]), command_word(OP_READ, SPACE_CONFIG,
                   addresses[i], 0), replies[i], REPLY_DONE, 1, values[i]);
    $display("control: %0t link fault-free sequence judged clean", $time);
  end

  // Check that shots are ignored
  records_before = observed_records.size();
  repeat (3) begin
    fire_shot();
    repeat (300) begin
      @(posedge adc_clk);
      if (st_busy !== 1'b0) begin
        bench_error("st_busy rose after a shot marker in link check mode");
        break;
      end
    end
  end
  if (observed_records.size() != records_before) bench_error("a record left the chip in link check mode");

  // Check that ring writes execute
  write_register(SPACE_CONFIG, ADDRESS_GATE, 32'h0123_0456);
  check_register(SPACE_CONFIG, ADDRESS_GATE, 32'h0123_0456, "GATE in link check mode");

  // List every single fault
  for (int line = 0; line < 32; line++) begin
    kinds.push_back(FAULT_STUCK0); lines.push_back(line);
    kinds.push_back(FAULT_STUCK1); lines.push_back(line);
  end
  for (int line = 0; line < 31; line++) begin
    kinds.push_back(FAULT_WIRED_AND); lines.push_back(line);
    kinds.push_back(FAULT_WIRED_OR); lines.push_back(line);
    kinds.push_back(FAULT_DOMINANT_LOW); lines.push_back(line);
    kinds.push_back(FAULT_DOMINANT_HIGH); lines.push_back(line);
  end

  // Inject each fault for one frame, then clear it for one frame
  pending = 0;
  foreach (kinds[index]) begin
    bit full_check, summary_holds;
    expected_link_flags(kinds[index], lines[index], stuck0, stuck1, bridge);

    // Hold the judged flags to the summary under the flag table
    case (kinds[index])
      FAULT_STUCK0: summary_holds = {stuck0 ^ (32'h1 << lines[index]), stuck1, bridge} == 0;
      FAULT_STUCK1: summary_holds = {stuck0, stuck1 ^ (32'h1 << lines[index]), bridge} == 0;
      FAULT_WIRED_AND: summary_holds = {stuck0 ^ (32'h3 << lines[index]), stuck1, bridge} == 0;
      default: summary_holds = {stuck0, stuck1, bridge ^ (32'h1 << lines[index])} == 0;
    endcase
    if (!summary_holds) bench_error($sformatf("%s judged against the flag table differs from its summary",
                                             fault_name(kinds[index], lines[index])));
    full_check = lines[index] == 0 || lines[index] >= 30 || lines[index] == 15 || $urandom_range(0, 7) == 0;
    failures_before = link_watch_failures;
    errors_before = errors;

    // Inject
    ring_negedge();
    fault_kind = kinds[index];
    fault_line = lines[index];
    injected++;
    link_expect(1'b1);
    address = link_register_of(kinds[index]);
    command = command_word(OP_READ, SPACE_CONFIG, address, 0);
    exchange(command, reply);
    if (pending) expect_reply(pending_label, pending_command, reply, REPLY_DONE, 1, pending_expected);
    expected = address == ADDRESS_LINK_STUCK0 ? stuck0 : address == ADDRESS_LINK_STUCK1 ? stuck1 : bridge;
    pending_command = command;
    pending_expected = expected;
    pending_label = $sformatf("%s, register %h", fault_name(kinds[index], lines[index]), address);
    pending = 1;
    register_checks++;
    if (full_check) begin
      logic [11:0] others[4];
      logic [31:0] values[4];
      others = '{ADDRESS_LINK_STUCK0, ADDRESS_LINK_STUCK1, ADDRESS_LINK_BRIDGE, ADDRESS_STATUS};
      values = '{stuck0, stuck1, bridge, 32'h6};
      foreach (others[i]) begin
        if (others[i] == address) continue;
        command = command_word(OP_READ, SPACE_CONFIG, others[i], 0);
        exchange(command, reply);
        expect_reply(pending_label, pending_command, reply, REPLY_DONE, 1, pending_expected);
        pending_command = command;
        pending_expected = values[i];
        pending_label = $sformatf("%s, register %h", fault_name(kinds[index], lines[index]), others[i]);
        register_checks++;
      end
    end

    // Clear
    ring_negedge();
    fault_kind = FAULT_NONE;
    link_expect(1'b0);
    command = command_word(OP_READ, SPACE_CONFIG, ADDRESS_STATUS, 0);
    exchange(command, reply);
    expect_reply(pending_label, pending_command, reply, REPLY_DONE, 1, pending_expected);
    pending_command = command;
    pending_expected = 32'h2;
    pending_label = $sformatf("STATUS after clearing %s", fault_name(kinds[index], lines[index]));
    if (link_watch_failures == failures_before && errors == errors_before) flagged++;
    if (index % 47 == 46)
      $display("control: %0t link %0d faults injected, %0d flagged", $time, injected, flagged);
  end
  exchange(64'h0, reply);
  expect_reply(pending_label, pending_command, reply, REPLY_DONE, 1, pending_expected);
  link_watch_enable = 0;

  $display("control: link %0d faults injected, %0d flagged on st_link_fault and registers, %0d register reads",
           injected, flagged, register_checks);
  if (flagged != injected) bench_error($sformatf("link check flagged %0d of %0d faults", flagged, injected));
endtask

// Memory BIST run
task automatic wait_bist_done(input realtime started, input int limit, input string label, output int cycles);
  cycles = 0;
  while (st_bist_done !== 1'b1) begin
    @(posedge adc_clk);
    if (st_bist_fail === 1'b1 && st_bist_done !== 1'b1) begin
      bench_error($sformatf("%s: st_bist_fail high before st_bist_done", label));
      break;
    end
    if ($realtime - started >= limit * adc_period) begin
      bench_error($sformatf("%s: st_bist_done not high after %0d cycles", label, limit));
      return;
    end
  end
  cycles = int'(($realtime - started) / adc_period);
  $display("control: %0t %s: BIST done after %0d cycles, fail %b", $time, label, cycles, st_bist_fail);
  if (cycles < 10240 || cycles > 12000)
    bench_error($sformatf("%s: BIST took %0d cycles, expected about 10,300", label, cycles));
  if (st_bist_fail !== 1'b0) bench_error($sformatf("%s: st_bist_fail high", label));
endtask

task automatic check_bist_result(input string label);
  logic [11:0] addresses[$];
  logic [63:0] replies[$];
  addresses = {ADDRESS_BIST, ADDRESS_STATUS};
  read_list(SPACE_CONFIG, addresses, replies);
  expect_reply({label, ": BIST register"}, command_word(OP_READ, SPACE_CONFIG, ADDRESS_BIST, 0), replies[0],
               REPLY_DONE, 1, 32'h0001_0000);
  expect_reply({label, ": STATUS"}, command_word(OP_READ, SPACE_CONFIG, ADDRESS_STATUS, 0), replies[1],
               REPLY_DONE, 1, 32'h0000_0008);
endtask

task automatic run_bist();
  int cycles;
  realtime started;
  logic [63:0] command, reply;

  start_helpers();
  stream_kind = STREAM_NOISE;

  // Run after reset release
  enter_mode(2'b10);
  started = $realtime;
  fork
    wait_bist_done(started, 30000, "BIST after reset", cycles);
    begin
      fire_shot();
      repeat (400) begin
        @(posedge adc_clk);
        if (st_busy !== 1'b0) begin
          bench_error("st_busy rose after a shot marker in memory BIST mode");
          break;
        end
      end
    end
  join
  check_bist_result("BIST after reset");

  // Check the ring in memory BIST mode
  expect_refused(OP_READ, SPACE_WINDOW, 12'h006, 0, "window read in memory BIST mode");
  expect_refused(OP_WRITE, SPACE_WINDOW, 12'h006, 32'h0040_0123, "window word 0 write in memory BIST mode");
  expect_refused(OP_WRITE, SPACE_WINDOW, 12'h007, 32'h0000_5A5A, "window word 1 write in memory BIST mode");
  expect_refused(OP_READ, SPACE_HISTORY, 12'h01B, 0, "history read in memory BIST mode");
  write_register(SPACE_CONFIG, ADDRESS_TRACKER, 32'h0003_1040);
  check_register(SPACE_CONFIG, ADDRESS_TRACKER, 32'h0003_1040, "TRACKER in memory BIST mode");
  check_register(SPACE_CONFIG, ADDRESS_ID, ID_VALUE, "ID in memory BIST mode");

  // Restart through CONTROL bit 4
  command = command_word(OP_WRITE, SPACE_CONFIG, ADDRESS_CONTROL, 32'h0000_001F);
  started = 0;
  fork
    begin
      @(negedge st_bist_done);
      started = $realtime;
    end
  join_none
  exchange(command, reply);
  if (started == 0) begin
    bench_error("st_bist_done still high after the restart write");
    started = $realtime;
  end
  exchange(command_word(OP_READ, SPACE_CONFIG, ADDRESS_BIST, 0), reply);
  expect_reply("CONTROL write with BIST start", command, reply, REPLY_DONE);
  exchange(command_word(OP_READ, SPACE_CONFIG, ADDRESS_CONTROL, 0), reply);
  expect_reply("BIST register while running", command_word(OP_READ, SPACE_CONFIG, ADDRESS_BIST, 0), reply,
               REPLY_DONE, 1, 32'h0);
  exchange(64'h0, reply);
  expect_reply("CONTROL bit 4 reads as 0", command_word(OP_READ, SPACE_CONFIG, ADDRESS_CONTROL, 0), reply,
               REPLY_DONE, 1, 32'h0000_000F);
  wait_bist_done(started, 30000, "BIST after CONTROL bit 4", cycles);
  check_bist_result("BIST after CONTROL bit 4");

  // Leave for functional mode: the last March element leaves every word zero
  enter_mode(2'b00);
  begin
    logic [11:0] addresses[$];
    logic [63:0] replies[$];
    addresses = {12'h000, 12'h001, 12'h006, 12'h007, 12'h3FE, 12'h7FF};
    read_list(SPACE_WINDOW, addresses, replies);
    foreach (addresses[i])
      expect_reply($sformatf("window word %h after BIST", addresses[i]),
                   command_word(OP_READ, SPACE_WINDOW, addresses[i], 0), replies[i], REPLY_DONE, 1, 32'h0);
    addresses = {12'h000, 12'h01B, 12'h7FB, 12'hFF9};
    read_list(SPACE_HISTORY, addresses, replies);
    foreach (addresses[i])
      expect_reply($sformatf("history word %h after BIST", addresses[i]),
                   command_word(OP_READ, SPACE_HISTORY, addresses[i], 0), replies[i], REPLY_DONE, 1, 32'h0);
  end
  check_register(SPACE_CONFIG, ADDRESS_BIST, 32'h0, "BIST register in functional mode");

  // Check that CONTROL bit 4 starts nothing in functional mode
  write_register(SPACE_CONFIG, ADDRESS_CONTROL, 32'h0000_0010);
  repeat (11000) begin
    @(posedge adc_clk);
    if (st_bist_done !== 1'b0 || st_bist_fail !== 1'b0) begin
      bench_error("BIST outputs rose in functional mode");
      break;
    end
  end
  check_register(SPACE_CONFIG, ADDRESS_CONTROL, 32'h0, "CONTROL after bit 4 in functional mode");
  check_register(SPACE_CONFIG, ADDRESS_BIST, 32'h0, "BIST register after bit 4 in functional mode");
  $display("control: %0t BIST run finished", $time);
endtask

// Fault each macro in turn and read which flag the BIST sets
task automatic run_bist_macros();
  logic [63:0] command, reply;
  logic [31:0] expected;
  int cycles;
  realtime started;
  string names[9] = '{"capture 0", "capture 1", "capture 2", "capture 3", "window 0", "window 1", "history 0",
                      "history 1", "history 2"};
  start_helpers();
  stream_kind = STREAM_NOISE;
  command = command_word(OP_WRITE, SPACE_CONFIG, ADDRESS_CONTROL, 32'h0000_001F);
  for (int target = 0; target < 9; target++) begin
    macro_faults::stuck_macro = target;
    macro_faults::stuck_bit = 7 * target + 3;
    macro_faults::stuck_level = target[0];
    expected = 32'h0001_0000 | (32'h1 << target);

    // Start the run by the mode entry, then by CONTROL bit 4
    if (target == 0) begin
      enter_mode(2'b10);
      started = $realtime;
    end else begin
      exchange(command, reply, 0);
      started = $realtime;
      repeat (8) ring_posedge();
      exchange(64'h0, reply);
      expect_reply("CONTROL write with BIST start", command, reply, REPLY_DONE);
      while (st_bist_done !== 1'b0 && $realtime - started < 200 * adc_period) @(posedge adc_clk);
    end

    // Wait for the end and read the flags
    while (st_bist_done !== 1'b1 && $realtime - started < 30000 * adc_period) @(posedge adc_clk);
    cycles = int'(($realtime - started) / adc_period);
    if (st_bist_done !== 1'b1) bench_error($sformatf("%s faulted: st_bist_done not high", names[target]));
    if (st_bist_fail !== 1'b1) bench_error($sformatf("%s faulted: st_bist_fail low", names[target]));
    exchange(command_word(OP_READ, SPACE_CONFIG, ADDRESS_BIST, 0), reply);
    exchange(64'h0, reply);
    $display("control: %0t %s faulted at bit %0d stuck at %0d: BIST register %h after %0d cycles", $time,
             names[target], macro_faults::stuck_bit, macro_faults::stuck_level, reply[31:0], cycles);
    expect_reply($sformatf("BIST register with %s faulted", names[target]),
                 command_word(OP_READ, SPACE_CONFIG, ADDRESS_BIST, 0), reply, REPLY_DONE, 1, expected);
  end
  macro_faults::stuck_macro = -1;
endtask

// Restart the memory BIST while it runs
task automatic run_bist_restart();
  int cycles, cut_cycles;
  realtime released, written, fallen;
  logic [63:0] command, reply;

  start_helpers();
  stream_kind = STREAM_NOISE;
  enter_mode(2'b10);
  released = $realtime;

  // Write CONTROL bit 4 about 3,000 cycles into the run
  repeat (3000) @(posedge adc_clk);
  if (st_bist_done !== 1'b0) bench_error("BIST done before the restart write");
  command = command_word(OP_WRITE, SPACE_CONFIG, ADDRESS_CONTROL, 32'h0000_001F);
  exchange(command, reply, 0);
  written = $realtime;
  repeat (8) ring_posedge();
  exchange(64'h0, reply);
  expect_reply("CONTROL write with BIST start while BIST runs", command, reply, REPLY_DONE);
  $display("control: %0t CONTROL bit 4 written %0d cycles after the release", $time,
           int'((written - released) / adc_period));

  // Expect a whole run after the write
  wait_bist_done(written, 30000, "BIST restarted while running", cycles);
  check_bist_result("BIST restarted while running");
  cut_cycles = cycles;

  // Restart from idle with the same write
  fallen = 0;
  fork
    begin
      @(negedge st_bist_done);
      fallen = $realtime;
    end
  join_none
  exchange(command, reply, 0);
  written = $realtime;
  repeat (8) ring_posedge();
  exchange(64'h0, reply);
  expect_reply("CONTROL write with BIST start after the run", command, reply, REPLY_DONE);
  if (fallen == 0) bench_error("st_bist_done still high after the restart write");
  wait_bist_done(written, 30000, "BIST restarted from idle", cycles);
  check_bist_result("BIST restarted from idle");

  // Compare the two restarts
  // A start during a run is held, stops the march and keeps the BIST ports released for two cycles before the
  // new run, so that run ends four cycles later than one started from idle.
  $display("control: %0t a restart during a run ends %0d cycles after one from idle", $time, cut_cycles - cycles);
  if (cut_cycles - cycles != 4)
    bench_error($sformatf("restart during a run ends %0d cycles after one from idle, expected 4", cut_cycles - cycles));
endtask

// Register ring run
function automatic logic [31:0] register_reset_value(logic [11:0] address, output bit listed);
  listed = 1;
  case (address)
    ADDRESS_ID: return ID_VALUE;
    ADDRESS_CONTROL: return CONTROL_RESET;
    ADDRESS_BACKGROUND: return BACKGROUND_RESET;
    ADDRESS_GATE: return GATE_RESET;
    ADDRESS_SERVO: return SERVO_RESET;
    ADDRESS_TRACKER: return TRACKER_RESET;
    ADDRESS_STATUS, ADDRESS_LINK_STUCK0, ADDRESS_LINK_STUCK1, ADDRESS_LINK_BRIDGE, ADDRESS_BIST, ADDRESS_RANGE,
    ADDRESS_RATE, ADDRESS_COUNTERS: return 32'h0;
    default: begin
      listed = address >= ADDRESS_THRESHOLD && address < ADDRESS_THRESHOLD + filter_count;
      return listed ? THRESHOLD_RESET : 32'h0;
    end
  endcase
endfunction

// Read every configuration address up to 0x17 and compare with the reset values
task automatic check_reset_values(input string label);
  logic [11:0] addresses[$];
  logic [63:0] replies[$];
  logic [31:0] value;
  bit listed;
  for (int address = 0; address < 'h18; address++) addresses.push_back(12'(address));
  read_list(SPACE_CONFIG, addresses, replies);
  foreach (addresses[i]) begin
    value = register_reset_value(addresses[i], listed);
    expect_reply($sformatf("%s, register %h", label, addresses[i]),
                 command_word(OP_READ, SPACE_CONFIG, addresses[i], 0), replies[i],
                 listed ? REPLY_DONE : REPLY_REFUSED, 1, value);
  end
endtask

// Count the THRESHOLD registers that answer
task automatic find_filter_count();
  logic [11:0] addresses[$];
  logic [63:0] replies[$];
  for (int f = 0; f < 8; f++) addresses.push_back(ADDRESS_THRESHOLD + 12'(f));
  read_list(SPACE_CONFIG, addresses, replies);
  filter_count = 0;
  while (filter_count < 8 && replies[filter_count][63:62] == REPLY_DONE) filter_count++;
  for (int f = filter_count; f < 8; f++)
    if (replies[f][63:62] != REPLY_REFUSED)
      bench_error($sformatf("THRESHOLD %0d answers %s after %0d filters", f, status_name(replies[f][63:62]),
                            filter_count));
  if (filter_count < 4 || filter_count > 6) bench_error($sformatf("%0d THRESHOLD registers", filter_count));
  if (filter_count != N_FILTERS)
    bench_error($sformatf("%0d THRESHOLD registers, the model has %0d filters", filter_count, N_FILTERS));
  $display("control: %0d filters answer on the ring", filter_count);
endtask

task automatic ring_register_map();
  logic [11:0] unlisted[$];
  logic [11:0] rw_address[5];
  logic [31:0] rw_mask[5], rw_reset[5], value;
  logic [11:0] ro_address[$];
  logic [63:0] commands[$];
  logic [1:0] statuses[$];
  logic [31:0] values[$];

  find_filter_count();
  check_reset_values("reset value");

  // Refuse unlisted addresses, reading and writing
  unlisted = {12'h006, 12'h007, 12'h018, 12'h01F, 12'h020, 12'h021, 12'h030, 12'h041, 12'h081, 12'h101, 12'h201,
              12'h401, 12'h801, 12'hFFF, 12'h803, 12'h208};
  for (int f = filter_count; f < 8; f++) unlisted.push_back(ADDRESS_THRESHOLD + 12'(f));
  repeat (3) unlisted.push_back(12'($urandom_range('h18, 'hFFF)));
  foreach (unlisted[i]) begin
    commands.push_back(command_word(OP_READ, SPACE_CONFIG, unlisted[i], 0));
    commands.push_back(command_word(OP_WRITE, SPACE_CONFIG, unlisted[i], 32'h0));
  end

  // Refuse writes to read-only registers
  ro_address = {ADDRESS_ID, ADDRESS_STATUS, ADDRESS_LINK_STUCK0, ADDRESS_LINK_STUCK1, ADDRESS_LINK_BRIDGE,
                ADDRESS_BIST, ADDRESS_RANGE, ADDRESS_RATE, ADDRESS_COUNTERS};
  foreach (ro_address[i]) commands.push_back(command_word(OP_WRITE, SPACE_CONFIG, ro_address[i], 32'hFFFF_FFFF));
  foreach (commands[i]) begin
    statuses.push_back(REPLY_REFUSED);
    values.push_back(32'h0);
  end
  check_list(commands, statuses, values, "refusal");
  check_reset_values("after refused writes");
  $display("control: %0t %0d unlisted addresses and %0d read-only registers refused", $time, unlisted.size(),
           ro_address.size());

  // Write and read back every read-write register
  rw_address = '{ADDRESS_CONTROL, ADDRESS_BACKGROUND, ADDRESS_GATE, ADDRESS_SERVO, ADDRESS_TRACKER};
  rw_mask = '{CONTROL_MASK, BACKGROUND_MASK, GATE_MASK, SERVO_MASK, TRACKER_MASK};
  rw_reset = '{CONTROL_RESET, BACKGROUND_RESET, GATE_RESET, SERVO_RESET, TRACKER_RESET};
  commands = {};
  statuses = {};
  values = {};
  foreach (rw_address[i]) begin
    logic [31:0] patterns[4];
    patterns = '{32'hFFFF_FFFF, 32'h0, $urandom, $urandom};
    foreach (patterns[p]) begin
      commands.push_back(command_word(OP_WRITE, SPACE_CONFIG, rw_address[i], patterns[p]));
      commands.push_back(command_word(OP_READ, SPACE_CONFIG, rw_address[i], 0));
      values.push_back(32'h0);
      values.push_back(patterns[p] & rw_mask[i]);
    end
  end

  // Check that each register is its own
  foreach (rw_address[i]) begin
    commands.push_back(command_word(OP_WRITE, SPACE_CONFIG, rw_address[i], 32'h0));
    values.push_back(32'h0);
  end
  foreach (rw_address[i]) begin
    value = $urandom | 32'h0000_0101;
    commands.push_back(command_word(OP_WRITE, SPACE_CONFIG, rw_address[i], value));
    values.push_back(32'h0);
    foreach (rw_address[j]) begin
      commands.push_back(command_word(OP_READ, SPACE_CONFIG, rw_address[j], 0));
      values.push_back(j == i ? value & rw_mask[j] : 32'h0);
    end
    commands.push_back(command_word(OP_WRITE, SPACE_CONFIG, rw_address[i], 32'h0));
    values.push_back(32'h0);
  end
  foreach (rw_address[i]) begin
    commands.push_back(command_word(OP_WRITE, SPACE_CONFIG, rw_address[i], rw_reset[i]));
    values.push_back(32'h0);
  end
  foreach (commands[i]) statuses.push_back(REPLY_DONE);
  check_list(commands, statuses, values, "read-write register");
  $display("control: %0t register map checked", $time);
endtask

// Window table staging
task automatic ring_window_staging();
  int entries[$];
  logic [31:0] words[$];
  logic [11:0] addresses[$];
  logic [63:0] replies[$];
  int entry, other;
  logic [31:0] a0, a1, b0, b1, c1;

  entry = $urandom_range(2, 1021);
  other = entry + 1;
  a0 = $urandom; a1 = $urandom; b0 = $urandom; b1 = $urandom; c1 = $urandom;

  // Commit an entry, then stage a new word 0 alone
  write_window(entry, a0, a1);
  check_register(SPACE_WINDOW, 12'(entry * 2), a0, "window word 0 after commit");
  check_register(SPACE_WINDOW, 12'(entry * 2 + 1), a1, "window word 1 after commit");
  write_register(SPACE_WINDOW, 12'(entry * 2), b0);
  check_register(SPACE_WINDOW, 12'(entry * 2), a0, "window word 0 with a new word 0 only staged");
  check_register(SPACE_WINDOW, 12'(entry * 2 + 1), a1, "window word 1 with a new word 0 only staged");

  // Commit with word 1
  write_register(SPACE_WINDOW, 12'(entry * 2 + 1), b1);
  check_register(SPACE_WINDOW, 12'(entry * 2), b0, "window word 0 after second commit");
  check_register(SPACE_WINDOW, 12'(entry * 2 + 1), b1, "window word 1 after second commit");

  // Commit the next entry from the same staging register
  write_register(SPACE_WINDOW, 12'(other * 2 + 1), c1);
  check_register(SPACE_WINDOW, 12'(other * 2), b0, "staging register kept for the next commit");
  check_register(SPACE_WINDOW, 12'(other * 2 + 1), c1, "slope of the next commit");
  check_register(SPACE_WINDOW, 12'(entry * 2 + 1), b1, "first entry after the next commit");

  // Give each address bit its own entry
  entries = {0, 1023};
  for (int bit_index = 0; bit_index < 10; bit_index++) entries.push_back(1 << bit_index);
  foreach (entries[i]) begin
    words.push_back({6'(i), 10'(entries[i]), 16'($urandom)});
    words.push_back({6'(i), 10'(entries[i]), 16'($urandom) | 16'h1});
    write_window(entries[i], words[2 * i], words[2 * i + 1]);
  end
  foreach (entries[i]) begin
    addresses.push_back(12'(entries[i] * 2));
    addresses.push_back(12'(entries[i] * 2 + 1));
  end
  read_list(SPACE_WINDOW, addresses, replies);
  foreach (addresses[i])
    expect_reply($sformatf("window address %h", addresses[i]), command_word(OP_READ, SPACE_WINDOW, addresses[i], 0),
                 replies[i], REPLY_DONE, 1, words[i]);
  $display("control: %0t window table staging and addressing checked", $time);
endtask

// Operations, busy replies, refusals
task automatic ring_operations();
  logic [63:0] command, reply, busy_reply, expected_done;
  int first_final;
  bit final_seen;

  // Answer operation none with status none
  command = command_word(OP_NONE, SPACE_CONFIG, ADDRESS_CONTROL, 32'hFFFF_FFF0);
  access(command, reply);
  expect_reply("operation 00", command, reply, REPLY_NONE);
  command = command_word(OP_NONE_HIGH, SPACE_CONFIG, ADDRESS_CONTROL, 32'h0);
  access(command, reply);
  expect_reply("operation 11", command, reply, REPLY_NONE);
  command = command_word(OP_NONE_HIGH, SPACE_WINDOW, 12'h7FF, 32'h1234_5678);
  access(command, reply);
  expect_reply("operation 11 on the window table", command, reply, REPLY_NONE);
  check_register(SPACE_CONFIG, ADDRESS_CONTROL, CONTROL_RESET, "CONTROL after operations none");
  check_register(SPACE_WINDOW, 12'h7FF, window_words[12'h7FF], "window word after operation 11");

  // Refuse history writes and space 3
  expect_refused(OP_WRITE, SPACE_HISTORY, 12'h009, 32'h1234_5678, "history write");
  expect_refused(OP_WRITE, SPACE_HISTORY, 12'hFF8, 32'h0, "history write to the last row");
  expect_refused(OP_READ, SPACE_RESERVED, 12'h000, 0, "space 3 read");
  expect_refused(OP_READ, SPACE_RESERVED, 12'h001, 0, "space 3 read of address 1");
  expect_refused(OP_WRITE, SPACE_RESERVED, 12'h001, 32'h0, "space 3 write");
  expect_refused(OP_WRITE, SPACE_RESERVED, 12'hABC, 32'hFFFF_FFFF, "space 3 write of address ABC");
  check_register(SPACE_CONFIG, ADDRESS_CONTROL, CONTROL_RESET, "CONTROL after space 3 writes");

  // Sweep the gap after a read: busy until the final reply is in place
  command = command_word(OP_READ, SPACE_CONFIG, ADDRESS_ID, 0);
  busy_reply = reply_word(REPLY_BUSY, SPACE_CONFIG, ADDRESS_ID, 0);
  expected_done = reply_word(REPLY_DONE, SPACE_CONFIG, ADDRESS_ID, ID_VALUE);
  final_seen = 0;
  first_final = 0;
  for (int gap = 1; gap <= 8; gap++) begin
    exchange(command, reply, gap);
    exchange(64'h0, reply);
    if (reply === expected_done) begin
      if (!final_seen) first_final = gap;
      final_seen = 1;
    end else if (reply !== busy_reply || final_seen)
      bench_error($sformatf("gap of %0d cycles shifts out %h", gap, reply));
  end
  if (!final_seen || first_final > 8) bench_error("no final reply with a gap of 8 cycles");
  $display("control: %0t final reply in place after a gap of %0d cycles, busy before", $time, first_final);

  // Take a write after a busy reply
  exchange(command, reply, 1);
  command = command_word(OP_WRITE, SPACE_CONFIG, ADDRESS_GATE, 32'h0200_0123);
  exchange(command, reply);
  if (reply !== busy_reply) bench_error($sformatf("short gap shifts out %h, expected busy", reply));
  exchange(64'h0, reply);
  expect_reply("write after a busy reply", command, reply, REPLY_DONE);
  check_register(SPACE_CONFIG, ADDRESS_GATE, 32'h0200_0123, "GATE written after a busy reply");
  write_register(SPACE_CONFIG, ADDRESS_GATE, GATE_RESET);

  // Short frames taken while a command may be outstanding
  outstanding_trials();
endtask

// Outstanding commands (ANAFI-LAR interface, section Command and reply)
// A command that goes to the core is outstanding from its take up to the ring_clk edge at which its final reply is
// loaded, or would be loaded with ring_frame low. A take before that edge is refused, and a take at that edge or
// later is judged as usual. The interface bounds that edge from above only (the final reply is in place within the
// 8 cycles between frames) and gives no minimum latency for the final reply. So a take one to three ring edges
// after the previous take is not required to be refused at any given edge: each trial below accepts both outcomes
// that the text allows, and checks what each one implies. What the text fixes in every outcome is required:
// - the short frame shifts out the first reply of the previous command, {busy, space, address, 0},
// - the final reply of the previous command is never shifted out, since a refused take or an operation none
//   replaces it and an executed command loads its own replies,
// - the previous command still executes, and a refused command is never executed later.
// The short frame makes its command of the bits already in the shift register, the first reply, and the bits
// shifted in (section Register ring).

// Compose the command that a short frame makes from the first reply of a command
function automatic logic [63:0] short_frame_command(input logic [63:0] previous, input int length,
                                                    input logic [127:0] bits);
  logic [63:0] first_reply;
  logic [63:0] command;
  first_reply = reply_word(REPLY_BUSY, previous[61:60], previous[59:48], 0);
  command = first_reply;
  for (int i = length - 1; i >= 0; i--) command = {command[62:0], bits[i]};
  return command;
endfunction

// Send a command, then a frame of `length` bits at the first falling edge after the command's take, and collect
// the reply that the next full frame shifts out 8 cycles later. outcome: 0 refused, 1 executed, 2 none, -1 other.
task automatic short_frame_trial(input string label, input logic [63:0] first, input int length,
                                 input logic [127:0] bits, output logic [63:0] second, output int outcome);
  logic [63:0] reply, first_reply;
  logic [127:0] seen;
  first_reply = reply_word(REPLY_BUSY, first[61:60], first[59:48], 0);
  second = short_frame_command(first, length, bits);

  // The take of the first command is the first ring edge with ring_frame low; the short frame shifts from the next
  exchange(first, reply, 1);
  shift_frame(bits, length, seen);
  for (int i = 0; i < length; i++)
    if (seen[length - 1 - i] !== first_reply[63 - i])
      bench_error($sformatf("%s: bit %0d of the first reply shifts out as %b, expected %b of %h", label, 63 - i,
                            seen[length - 1 - i], first_reply[63 - i], first_reply));
  repeat (8) ring_posedge();
  exchange(64'h0, reply);

  // Accept only the replies the text allows for the second take
  outcome = -1;
  if (second[63:62] == OP_NONE || second[63:62] == OP_NONE_HIGH) begin
    // An operation none is answered none and replaces the waiting reply. The same section also says that a take
    // before the final reply's edge is refused, and does not say which rule wins, so a refusal is accepted too.
    if (reply === reply_word(REPLY_NONE, second[61:60], second[59:48], 0)) outcome = 2;
    else if (reply === reply_word(REPLY_REFUSED, second[61:60], second[59:48], 0)) outcome = 0;
  end else begin
    if (reply === reply_word(REPLY_REFUSED, second[61:60], second[59:48], 0)) outcome = 0;
    else if (second[63:62] == OP_WRITE && reply === reply_word(REPLY_DONE, second[61:60], second[59:48], 0))
      outcome = 1;
  end
  if (outcome < 0) begin
    if (reply[63:62] !== REPLY_BUSY && reply[61:48] === first[61:48] && reply[61:48] !== second[61:48])
      bench_error($sformatf("%s: the final reply %h of the first command %h shifted out after a take of %h", label,
                            reply, first, second));
    else
      bench_error($sformatf("%s: a %0d-bit frame taken after %h makes %h, and the next frame shifts out %h, %s",
                            label, length, first, second, reply, "neither a refusal nor an allowed answer to it"));
  end
  $display("control: %0t %s: %0d-bit frame taken %0d ring edges after the take of %h makes %h, %s", $time, label,
           length, length + 1, first, second,
           outcome == 0 ? "refused" : outcome == 1 ? "executed" : outcome == 2 ? "answered none" : "not allowed");
endtask

task automatic outstanding_trials();
  logic [63:0] first, second, reply;
  logic [31:0] held, word0, word1;
  int outcome;

  // Trial 1: a 1-bit frame two edges after a history read's take makes a write of 1 to BACKGROUND.
  // Refused: BACKGROUND keeps its value. Executed: BACKGROUND reads 1. The history read's execution cannot be seen
  // at the pins, which trial 2 covers with a write.
  first = command_word(OP_READ, SPACE_HISTORY, 12'h001, 0);
  if (short_frame_command(first, 1, 128'h1) !== command_word(OP_WRITE, SPACE_CONFIG, ADDRESS_BACKGROUND, 32'h1))
    bench_error("trial 1 does not make a write of BACKGROUND");
  access(command_word(OP_READ, SPACE_CONFIG, ADDRESS_BACKGROUND, 0), reply);
  held = reply[31:0];
  short_frame_trial("history read, then a 1-bit frame", first, 1, 128'h1, second, outcome);
  if (outcome == 0) check_register(SPACE_CONFIG, ADDRESS_BACKGROUND, held, "BACKGROUND after a refused write");
  else if (outcome == 1) begin
    check_register(SPACE_CONFIG, ADDRESS_BACKGROUND, 32'h1, "BACKGROUND after an executed write");
    write_register(SPACE_CONFIG, ADDRESS_BACKGROUND, held);
  end

  // Trial 2: a 2-bit frame three edges after the take of a window commit (entry 0, word 1) makes a write of 3 to
  // SERVO. Whatever the outcome, the commit executes, so entry 0 reads the staged word 0 and the new slope.
  // Refused: SERVO keeps its value. Executed: SERVO reads 3.
  word0 = window_words.exists(0) ? window_words[0] ^ 32'h5A5A_A5A5 : 32'h0040_0155;
  word1 = window_words.exists(1) ? window_words[1] ^ 32'h5A5A_A5A5 : 32'hFFFF_F3A0;
  first = command_word(OP_WRITE, SPACE_WINDOW, 12'h001, word1);
  if (short_frame_command(first, 2, 128'h3) !== command_word(OP_WRITE, SPACE_CONFIG, ADDRESS_SERVO, 32'h3))
    bench_error("trial 2 does not make a write of SERVO");
  access(command_word(OP_READ, SPACE_CONFIG, ADDRESS_SERVO, 0), reply);
  held = reply[31:0];
  write_register(SPACE_WINDOW, 12'h000, word0);
  short_frame_trial("window commit, then a 2-bit frame", first, 2, 128'h3, second, outcome);
  window_words[0] = word0;
  window_words[1] = word1;
  check_register(SPACE_WINDOW, 12'h000, word0, "window word 0 committed before a short frame");
  check_register(SPACE_WINDOW, 12'h001, word1, "window word 1 committed before a short frame");
  if (outcome == 0) check_register(SPACE_CONFIG, ADDRESS_SERVO, held, "SERVO after a refused write");
  else if (outcome == 1) begin
    check_register(SPACE_CONFIG, ADDRESS_SERVO, 32'h3, "SERVO after an executed write");
    write_register(SPACE_CONFIG, ADDRESS_SERVO, held);
  end

  // Trial 3: a 1-bit frame two edges after the take of a GATE write makes an operation none. Its take replaces the
  // reply that the write waits for, and the write still executes, so GATE reads the value written.
  first = command_word(OP_WRITE, SPACE_CONFIG, ADDRESS_GATE, 32'h0300_0155);
  if (short_frame_command(first, 1, 128'h0) !== command_word(OP_NONE, SPACE_CONFIG, 12'h006, 32'h0))
    bench_error("trial 3 does not make an operation none");
  short_frame_trial("GATE write, then a 1-bit frame", first, 1, 128'h0, second, outcome);
  check_register(SPACE_CONFIG, ADDRESS_GATE, 32'h0300_0155, "GATE written before an operation none");
  write_register(SPACE_CONFIG, ADDRESS_GATE, GATE_RESET);
endtask

// Shots with known gates
int next_shot = 0;

// Threshold the next shot will take, as the model holds it
function automatic logic [15:0] model_next_threshold(int f);
  return primary().threshold_fresh[f] ? primary().threshold_register[f] : 16'(primary().servo_threshold[f]);
endfunction

// Read history rows and compare them with the model
task automatic check_history_rows(input int rows[$], input string label);
  logic [11:0] addresses[$];
  logic [63:0] replies[$];
  logic [31:0] seen[N_FILTERS];
  foreach (rows[r])
    for (int f = 0; f < N_FILTERS; f++) addresses.push_back({9'(rows[r] % 512), 3'(f)});
  read_list(SPACE_HISTORY, addresses, replies);
  foreach (rows[r]) begin
    for (int f = 0; f < N_FILTERS; f++) begin
      expect_reply($sformatf("%s, history row %0d filter %0d", label, rows[r], f),
                   command_word(OP_READ, SPACE_HISTORY, addresses[r * N_FILTERS + f], 0),
                   replies[r * N_FILTERS + f], REPLY_DONE);
      seen[f] = replies[r * N_FILTERS + f][31:0];
    end
    compare_history_row(rows[r] % 512, seen);
  end
  $display("control: %0t %s: %0d history rows compared with the model", $time, label, rows.size());
endtask

// Fire a shot and check its record's gate
task automatic shot_with_gate(input int start, input int width, input string label, output record_summary_t record);
  bit found;
  int waited;
  fire_shot();
  wait_record(start + 9 * width + 1000, record, found);
  if (!found) begin
    bench_error($sformatf("%s: no record for shot %0d", label, next_shot));
    record.start = 16'(start);
  end else if (record.shot != 16'(next_shot) || (start >= 0 && record.start != 16'(start)) ||
               (width >= 0 && record.width != 16'(width)))
    bench_error($sformatf("%s: record of shot %0d gate %0d width %0d, expected shot %0d gate %0d width %0d", label,
                          record.shot, record.start, record.width, next_shot, start, width));
  next_shot++;
  waited = 0;
  while (st_busy !== 1'b0 && waited < 2000) begin
    @(posedge adc_clk);
    waited++;
  end
  if (st_busy !== 1'b0) bench_error($sformatf("%s: st_busy still high after the record", label));
  repeat (20) @(posedge adc_clk);
endtask

// Commit a run of window entries from one staged word 0, one frame per entry
task automatic commit_entries(input int first, input int count, input logic [31:0] word0);
  logic [63:0] command, reply, previous;
  write_register(SPACE_WINDOW, 12'(first * 2), word0);
  previous = 0;
  for (int entry = first; entry < first + count; entry++) begin
    command = command_word(OP_WRITE, SPACE_WINDOW, 12'((entry % 1024) * 2 + 1), 32'(entry));
    exchange(command, reply);
    if (previous != 0) expect_reply("window commit", previous, reply, REPLY_DONE);
    previous = command;
    window_words[(entry % 1024) * 2] = word0;
    window_words[(entry % 1024) * 2 + 1] = 32'(entry);
  end
  exchange(64'h0, reply);
  expect_reply("window commit", previous, reply, REPLY_DONE);
endtask

// Send a frame whose command is taken a given number of adc cycles after a shot's word 0
task automatic exchange_after_shot(input logic [63:0] command, input int delay, output logic [63:0] reply);
  realtime ring_fall, adc_rise, frame_start, take, word0, lead;
  @(negedge ring_clk);
  ring_fall = $realtime;
  @(posedge adc_clk);
  adc_rise = $realtime;
  lead = delay * adc_period - 64.5 * ring_period;
  if (lead < 0) lead = 0;
  frame_start = ring_fall + ($floor((lead + 2 * adc_period) / ring_period) + 2) * ring_period;
  take = frame_start + 64.5 * ring_period;
  word0 = adc_rise + $ceil((take - delay * adc_period - adc_rise) / adc_period - 0.001) * adc_period;
  fork
    begin
      #((frame_start - ring_period / 2 - $realtime) * 1ns);
      exchange(command, reply);
    end
    begin
      #((word0 - 0.7 * adc_period - $realtime) * 1ns);
      shot_t0 = 1'b1;
      #((4 * adc_period) * 1ns);
      shot_t0 = 1'b0;
    end
  join
endtask

// Collision trials: one adc delay from a shot's word 0 to a ring command's take
task automatic window_collision_trial(input int delay, output bit took_new);
  record_summary_t record;
  logic [63:0] command, reply;
  logic [31:0] new_word0, slope;
  int target;
  target = (next_shot + 1) % 1024;
  new_word0 = {16'd2, 16'd320};
  slope = $urandom;
  write_register(SPACE_WINDOW, 12'(target * 2), new_word0);
  command = command_word(OP_WRITE, SPACE_WINDOW, 12'(target * 2 + 1), slope);
  fork
    exchange_after_shot(command, delay, reply);
    begin
      record_summary_t timed;
      bit found;
      @(posedge shot_t0);
      wait_record(4000, timed, found);
      if (!found || timed.start != 300 || timed.width != 4)
        bench_error($sformatf("window collision at %0d: timed shot record gate %0d width %0d", delay, timed.start,
                              timed.width));
    end
  join
  exchange(64'h0, reply);
  expect_reply($sformatf("window commit at %0d cycles after word 0", delay), command, reply, REPLY_DONE);
  window_words[target * 2] = new_word0;
  window_words[target * 2 + 1] = slope;
  next_shot++;
  while (st_busy !== 1'b0) @(posedge adc_clk);
  repeat (20) @(posedge adc_clk);
  shot_with_gate(-1, -1, "shot after a window commit", record);
  took_new = record.start == 320 && record.width == 2;
  if (!took_new && !(record.start == 300 && record.width == 4))
    bench_error($sformatf("window collision at %0d: gate %0d width %0d is neither entry", delay, record.start,
                          record.width));
endtask

task automatic history_collision_trial(input int delay, output bit took_new, output bit decided);
  logic [63:0] first, reply, old_reply, timed_reply;
  logic [11:0] address;
  int shot;
  shot = next_shot;
  address = {9'(shot % 512), 3'(filter_count - 1)};
  first = command_word(OP_READ, SPACE_HISTORY, address, 0);
  exchange(first, reply);
  fork
    exchange_after_shot(first, delay, old_reply);
    begin
      record_summary_t timed;
      bit found;
      @(posedge shot_t0);
      wait_record(4000, timed, found);
      if (!found) bench_error($sformatf("history collision at %0d: no record", delay));
    end
  join
  while (st_busy !== 1'b0) @(posedge adc_clk);
  next_shot++;
  exchange(first, timed_reply);
  exchange(64'h0, reply);
  expect_reply("history read before the shot", first, old_reply, REPLY_DONE);
  expect_reply($sformatf("history read %0d cycles after word 0", delay), first, timed_reply, REPLY_DONE);
  expect_reply("history read after the shot", first, reply, REPLY_DONE);
  decided = old_reply[31:0] != reply[31:0];
  took_new = timed_reply[31:0] == reply[31:0];
  if (timed_reply[31:0] != reply[31:0] && timed_reply[31:0] != old_reply[31:0])
    bench_error($sformatf("history read %0d cycles after word 0 returns %h, neither old %h nor new %h", delay,
                          timed_reply[31:0], old_reply[31:0], reply[31:0]));
endtask

// Find the first delay with the late outcome, and repeat both sides of it
task automatic collision_search(input bit history, input int low, input int high);
  bit result, decided, low_result;
  int middle, trials = 0;
  string name;
  name = history ? "history read" : "window commit";
  decided = 1;
  if (history) history_collision_trial(low, result, decided); else window_collision_trial(low, result);
  low_result = result;
  if (history) history_collision_trial(high, result, decided); else window_collision_trial(high, result);
  if (result == low_result) begin
    $display("control: %0t %s gives the same outcome %0d and %0d cycles after word 0", $time, name, low, high);
    return;
  end
  while (high - low > 1) begin
    middle = (low + high) / 2;
    if (history) history_collision_trial(middle, result, decided); else window_collision_trial(middle, result);
    trials++;
    if (!decided) continue;
    if (result == low_result) low = middle; else high = middle;
  end
  for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
    if (history) history_collision_trial(low, result, decided); else window_collision_trial(low, result);
    if (decided && result != low_result) bench_error($sformatf("%s at %0d cycles changed outcome", name, low));
    if (history) history_collision_trial(high, result, decided); else window_collision_trial(high, result);
    if (decided && result == low_result) bench_error($sformatf("%s at %0d cycles changed outcome", name, high));
  end
  $display("control: %0t %s outcome changes between %0d and %0d cycles after word 0 (%0s first)", $time, name,
           low, high, low_result ? "new" : "old");
endtask

task automatic ring_shots();
  record_summary_t record;
  int k_values[9];
  int rows[$];
  logic signed [15:0] written [8];
  logic [11:0] addresses[$];
  logic [63:0] replies[$];

  // Fill the window table for every planned shot, then restart the core so shot 0 reads entry 0
  start_model();
  commit_entries(0, 32, {16'd4, 16'd300});
  enter_mode(2'b00);
  next_shot = 0;
  write_register(SPACE_CONFIG, ADDRESS_CONTROL, 32'h0000_0007);
  write_register(SPACE_CONFIG, ADDRESS_SERVO, 32'hFFFF_0008);
  written = '{16'sd96, -16'sd5, 16'sh7FFF, -16'sh8000, 16'sd0, -16'sd1, 16'sd3, 16'sd3};
  for (int f = 0; f < filter_count; f++)
    write_register(SPACE_CONFIG, ADDRESS_THRESHOLD + 12'(f), 32'(written[f]) & 32'hFFFF);

  // Shots 0 to 2: thresholds written, saturated by the servo, written again
  // The stream is all zero, so a filter crosses on every sample outside the gates exactly when its threshold is
  // negative, and the words between two shots count with the earlier shot's threshold.
  shot_with_gate(300, 4, "shot 0", record);
  write_register(SPACE_CONFIG, ADDRESS_SERVO, 32'h0003_0040);
  shot_with_gate(300, 4, "shot 1", record);
  write_register(SPACE_CONFIG, ADDRESS_THRESHOLD + 12'd2, 32'd77);
  shot_with_gate(300, 4, "shot 2", record);
  check_history_rows('{0, 1, 2}, "shots 0 to 2");

  // Pick the best filter by margin alone
  // With zero codes every peak is zero and the margin is minus the threshold, so filter 2 wins by 1,200 over
  // filter 0, while bit 11 of the margins and bit 12 of the thresholds would each pick another filter.
  written = '{-16'sd5000, -16'sd2500, -16'sd6200, 16'sh7FFF, 16'sh7FFF, 16'sh7FFF, 16'sd0, 16'sd0};
  for (int f = 0; f < filter_count; f++)
    write_register(SPACE_CONFIG, ADDRESS_THRESHOLD + 12'(f), 32'(written[f]) & 32'hFFFF);
  shot_with_gate(300, 4, "shot with margins 5000, 2500 and 6200", record);
  if (primary().last_best != 2) bench_error($sformatf("model: best filter %0d by margin, expected 2", primary().last_best));

  // Probe the clamp of k through the lowest gate start of the next shot
  k_values = '{0, 3, 4, 5, 7, 9, 10, 11, 15};
  foreach (k_values[i]) begin
    int k, lowest;
    k = k_values[i] < 4 ? 4 : k_values[i] > 10 ? 10 : k_values[i];
    lowest = 24 + (1 << (k - 2));
    write_register(SPACE_CONFIG, ADDRESS_BACKGROUND, 32'(k_values[i]));
    check_register(SPACE_CONFIG, ADDRESS_BACKGROUND, 32'(k_values[i]), "BACKGROUND holds the value written");
    write_window(next_shot + 1, {16'd4, 16'd0}, 32'h0);
    shot_with_gate(300, 4, $sformatf("shot before gate start 0 with k = %0d", k_values[i]), record);
    shot_with_gate(lowest, 4, $sformatf("gate start 0 with k = %0d", k_values[i]), record);
  end
  write_register(SPACE_CONFIG, ADDRESS_BACKGROUND, 32'd8);
  $display("control: %0t gate start clamps checked", $time);

  // Clamp the entry width
  write_window(next_shot + 1, {16'd0, 16'd300}, 32'h0);
  write_window(next_shot + 2, {16'd1025, 16'd300}, 32'h0);
  shot_with_gate(300, 4, "shot before width 0", record);
  shot_with_gate(300, 1, "entry width 0", record);
  shot_with_gate(300, 1024, "entry width 1025", record);
  $display("control: %0t entry width clamps checked", $time);

  // Check the collisions the pins can show
  commit_entries(next_shot, 60, {16'd4, 16'd300});
  collision_search(0, 0, 700);
  collision_search(1, 0, 700);

  // Read STATUS inside a shot, with a marker that the shot ignores
  begin
    logic [63:0] command, reply;
    logic [31:0] slope;
    int shot;
    shot = next_shot;
    command = command_word(OP_READ, SPACE_CONFIG, ADDRESS_STATUS, 0);
    fork
      exchange_after_shot(command, 100, reply);
      begin
        bit found;
        @(posedge shot_t0);
        repeat (60) @(posedge adc_clk);
        fire_shot();
        wait_record(4000, record, found);
        if (!found) bench_error("no record for the shot read inside");
      end
    join
    while (st_busy !== 1'b0) @(posedge adc_clk);
    next_shot++;
    addresses = {ADDRESS_COUNTERS, ADDRESS_RANGE, ADDRESS_RATE, ADDRESS_STATUS};
    read_list_leading(SPACE_CONFIG, addresses, replies, reply);
    expect_reply("STATUS inside a shot", command, reply, REPLY_DONE, 1, {16'(shot), 16'h0001});
    slope = window_words[(shot % 1024) * 2 + 1];

    // Every shot since shot 1 detects at gate sample 0, so fallback takes r = 256 x 4G and v = slope
    foreach (addresses[i])
      expect_reply($sformatf("register %h after shot %0d", addresses[i], shot),
                   command_word(OP_READ, SPACE_CONFIG, addresses[i], 0), replies[i], REPLY_DONE, 1,
                   i == 0 ? 32'h1 : i == 1 ? 32'(1024 * int'(record.start)) : i == 2 ? slope : {16'(shot), 16'h0});
  end

  // Compare the servo thresholds and the history rows left behind
  wait_model(edge_count);
  addresses = {};
  for (int f = 0; f < filter_count; f++) addresses.push_back(ADDRESS_THRESHOLD + 12'(f));
  read_list(SPACE_CONFIG, addresses, replies);
  foreach (addresses[i])
    expect_reply($sformatf("THRESHOLD %0d after %0d shots", i, next_shot),
                 command_word(OP_READ, SPACE_CONFIG, addresses[i], 0), replies[i], REPLY_DONE, 1,
                 32'(model_next_threshold(i)));
  for (int shot = 3; shot < next_shot; shot++) rows.push_back(shot);
  check_history_rows(rows, "every later shot");
  $display("control: %0t %0d shots run on the ring settings", $time, next_shot);
endtask

task automatic run_ring();
  start_helpers();
  stream_kind = STREAM_ZERO;
  enter_mode(2'b00);
  ring_register_map();
  ring_window_staging();
  ring_operations();
  ring_shots();
  end_run("ring");
endtask

// Reset run
localparam int RESET_CORE = 0, RESET_RING = 1, RESET_BOTH = 2;
int epoch_shots = 0, epoch_ignored = 0;
int core_reset_count = 0, ring_reset_count = 0;
logic [31:0] servo_candidates[$];
realtime core_reset_released = -1;

function automatic string reset_name(int kind);
  return kind == RESET_CORE ? "core reset" : kind == RESET_RING ? "ring reset" : "both resets";
endfunction

// Pulse the chosen resets at exactly their minimum lengths from now
task automatic pulse_resets(input int kind, input bit release_together = 0);
  realtime core_length, ring_length;
  core_length = core_reset_min;
  ring_length = (kind == RESET_BOTH && release_together) ? core_reset_min : ring_reset_min;
  fork
    if (kind != RESET_RING) begin
      rst_n = 1'b0;
      core_reset_count++;
      servo_candidates = {SERVO_RESET};
      epoch_shots = 0;
      epoch_ignored = 0;
      core_reset_released = -1;
      #(core_length * 1ns);
      if (st_busy !== 1'b0 || out_valid !== 1'b0 || st_link_fault !== 1'b0 || st_bist_done !== 1'b0)
        bench_error($sformatf("%s: status or stream outputs high at the end of the reset", reset_name(kind)));
      rst_n = 1'b1;
      core_reset_released = $realtime;
    end
    if (kind != RESET_CORE) begin
      ring_rst_n = 1'b0;
      ring_reset_count++;
      #(ring_length * 1ns);
      ring_rst_n = 1'b1;
    end
  join
endtask

// Start a frame so that its first shift is the first ring edge after now
task automatic first_frame(input logic [63:0] command, output logic [67:0] seen);
  logic [127:0] bits, samples;
  bits = {60'h0, 4'h0, command};
  shift_frame(bits, 68, samples, (ring_from_adc ? adc_clk : ring_clk) === 1'b0);
  seen = samples[67:0];
endtask

// After a ring reset the first frame sees the none reply, late by up to four edges held in reset
task automatic expect_cleared_reply(input logic [67:0] seen, input string label);
  int ones;
  ones = 0;
  while (ones < 68 && seen[67 - ones]) ones++;
  if (ones < 2 || ones > 6 || (seen & ((68'h1 << (68 - ones)) - 1)) != 0)
    bench_error($sformatf("%s: first frame shifts out %h, expected the none reply", label, seen));
endtask

// Random start state: registers, a shot and an ignored marker
task automatic random_start(output logic [31:0] values[5]);
  logic [63:0] commands[$];
  logic [63:0] reply, previous;
  logic [11:0] addresses[5];
  logic [31:0] masks[5];
  addresses = '{ADDRESS_CONTROL, ADDRESS_BACKGROUND, ADDRESS_GATE, ADDRESS_SERVO, ADDRESS_TRACKER};
  masks = '{CONTROL_MASK, BACKGROUND_MASK, GATE_MASK, SERVO_MASK, TRACKER_MASK};
  foreach (addresses[i]) begin
    values[i] = $urandom & masks[i];
    if (addresses[i] == ADDRESS_CONTROL) values[i] |= 32'h1;
    if (addresses[i] == ADDRESS_BACKGROUND) values[i] = 32'($urandom_range(4, 8));
    commands.push_back(command_word(OP_WRITE, SPACE_CONFIG, addresses[i], values[i]));
  end
  previous = 0;
  foreach (commands[i]) begin
    exchange(commands[i], reply);
    if (i > 0) expect_reply("random start write", previous, reply, REPLY_DONE);
    previous = commands[i];
  end
  exchange(64'h0, reply);
  expect_reply("random start write", previous, reply, REPLY_DONE);

  // Fire a shot and a marker inside it
  fork
    fire_shot();
    begin
      repeat (40) @(posedge adc_clk);
      fire_shot();
    end
  join
  epoch_shots++;
  epoch_ignored++;
  repeat (600) @(posedge adc_clk);
endtask

task automatic reset_from_random_state(input int kind);
  logic [31:0] values[5];
  logic [11:0] addresses[$];
  logic [63:0] replies[$], reply, id_read, leading;
  logic [67:0] seen;
  logic [31:0] expected, status_expected;
  bit listed;
  string label;
  label = $sformatf("%s from a random state", reset_name(kind));
  random_start(values);

  // Leave the reply to an ID read in the shift register
  id_read = command_word(OP_READ, SPACE_CONFIG, ADDRESS_ID, 0);
  exchange(id_read, reply);
  repeat ($urandom_range(0, 9)) @(posedge adc_clk);
  #(($urandom_range(1, 99) / 10.0) * 1ns);
  pulse_resets(kind, 1'($urandom_range(0, 1)));

  // Access in the first ring cycle after the release
  first_frame(command_word(OP_READ, SPACE_CONFIG, ADDRESS_STATUS, 0), seen);
  repeat (8) ring_posedge();
  if (kind == RESET_CORE) begin
    if (seen[67:4] !== reply_word(REPLY_DONE, SPACE_CONFIG, ADDRESS_ID, ID_VALUE))
      bench_error($sformatf("%s: shift register not kept, first frame shifts out %h", label, seen[67:4]));
  end else expect_cleared_reply(seen, label);

  // Compare every register with its reset value, or with the state a ring reset keeps
  status_expected = kind == RESET_RING ? {16'(epoch_shots - 1), 8'(epoch_shots), 8'h0} : 32'h0;
  for (int address = 0; address < 'h18; address++) addresses.push_back(12'(address));
  read_list_leading(SPACE_CONFIG, addresses, replies, leading);
  expect_reply({label, ": first access"}, command_word(OP_READ, SPACE_CONFIG, ADDRESS_STATUS, 0), leading,
               REPLY_DONE, 1, status_expected);
  foreach (addresses[i]) begin
    expected = register_reset_value(addresses[i], listed);
    if (kind == RESET_RING)
      case (addresses[i])
        ADDRESS_CONTROL: expected = values[0];
        ADDRESS_BACKGROUND: expected = values[1];
        ADDRESS_GATE: expected = values[2];
        ADDRESS_SERVO: expected = values[3];
        ADDRESS_TRACKER: expected = values[4];
        ADDRESS_STATUS: expected = status_expected;
        ADDRESS_COUNTERS: expected = 32'(epoch_ignored);
        default: ;
      endcase
    if (kind == RESET_RING && addresses[i] >= ADDRESS_THRESHOLD && addresses[i] < ADDRESS_THRESHOLD + 8) continue;
    expect_reply($sformatf("%s, register %h", label, addresses[i]),
                 command_word(OP_READ, SPACE_CONFIG, addresses[i], 0), replies[i],
                 listed ? REPLY_DONE : REPLY_REFUSED, 1, expected);
  end
  $display("control: %0t %s checked", $time, label);
endtask

// Assert a reset at a given adc delay from the take of a write, then access in the first ring cycle after it
logic [31:0] gate_value = GATE_RESET;

int sweep_done = 0, sweep_refused = 0, sweep_new = 0, sweep_old = 0, neighbour_reads = 0;

// Entries one address bit away from a commit's target
function automatic void neighbour_addresses(input int entry, output logic [11:0] addresses[$]);
  addresses = {};
  for (int b = 0; b < 10; b++) begin
    addresses.push_back(12'((entry ^ (1 << b)) * 2));
    addresses.push_back(12'((entry ^ (1 << b)) * 2 + 1));
  end
endfunction

// Check that a commit cut by a core reset left every neighbour of its target alone
task automatic check_neighbours(input int entry, input string label);
  logic [11:0] addresses[$];
  logic [63:0] replies[$];
  neighbour_addresses(entry, addresses);
  read_list(SPACE_WINDOW, addresses, replies);
  foreach (addresses[i])
    expect_reply($sformatf("%s: entry %0d word %0d, one address bit from the target", label, addresses[i] >> 1,
                           addresses[i][0]), command_word(OP_READ, SPACE_WINDOW, addresses[i], 0), replies[i],
                 REPLY_DONE, 1, window_words[addresses[i]]);
  neighbour_reads += addresses.size();
endtask

task automatic reset_in_handshake(input int kind, input int delay, input bit window_write, input int entry);
  logic [63:0] command, servo_write, leading;
  logic [63:0] follow[$], replies[$];
  logic [67:0] seen;
  logic [31:0] old0, old1, new0, slope, marker, servo;
  logic [1:0] status;
  realtime take, assert_at;
  bit together, new_seen, old_seen;
  string label;

  label = $sformatf("%s %0d cycles after the take of a %s", reset_name(kind), delay,
                    window_write ? "window commit" : "GATE write");
  old0 = window_words[entry * 2];
  old1 = window_words[entry * 2 + 1];
  if (window_write) begin
    new0 = {16'($urandom_range(1, 64)), 16'($urandom_range(100, 900))};
    slope = $urandom;
    write_register(SPACE_WINDOW, 12'(entry * 2), new0);
    command = command_word(OP_WRITE, SPACE_WINDOW, 12'(entry * 2 + 1), slope);
  end else begin
    marker = ($urandom & GATE_MASK) | 32'h1;
    command = command_word(OP_WRITE, SPACE_CONFIG, ADDRESS_GATE, marker);
  end

  // Shift the write, and assert the reset around its take
  @(posedge ring_clk);
  take = $realtime + ring_period / 2 + 64.5 * ring_period;
  assert_at = take + (delay + $urandom_range(0, 99) / 100.0) * adc_period;
  together = 1'($urandom_range(0, 1));
  fork
    begin
      logic [127:0] samples;
      shift_frame({64'h0, command}, 64, samples);
    end
    begin
      #((assert_at - $realtime) * 1ns);
      pulse_resets(kind, together);
    end
  join

  // Access in the first ring cycle after the release
  servo = $urandom;
  servo_write = command_word(OP_WRITE, SPACE_CONFIG, ADDRESS_SERVO, servo);
  first_frame(servo_write, seen);
  repeat (8) ring_posedge();
  if (window_write)
    follow = {command_word(OP_READ, SPACE_WINDOW, 12'(entry * 2 + 1), 0),
              command_word(OP_READ, SPACE_WINDOW, 12'(entry * 2), 0),
              command_word(OP_READ, SPACE_CONFIG, ADDRESS_SERVO, 0),
              command_word(OP_READ, SPACE_WINDOW, 12'(entry * 2 + 1), 0)};
  else
    follow = {command_word(OP_READ, SPACE_CONFIG, ADDRESS_GATE, 0),
              command_word(OP_READ, SPACE_CONFIG, ADDRESS_SERVO, 0),
              command_word(OP_READ, SPACE_CONFIG, ADDRESS_GATE, 0)};
  command_list(follow, replies, leading);

  // Judge the reply to the write
  status = seen[67:66];
  if (kind == RESET_CORE) begin
    if (status != REPLY_DONE && status != REPLY_REFUSED)
      bench_error($sformatf("%s: reply %h", label, seen[67:4]));
    else expect_reply(label, command, seen[67:4], status);
    if (status == REPLY_DONE) sweep_done++;
    if (status == REPLY_REFUSED) sweep_refused++;
    if (delay <= -10 && status != REPLY_REFUSED) bench_error($sformatf("%s: taken in reset but %s", label,
                                                                       status_name(status)));
  end else expect_cleared_reply(seen, label);
  expect_reply({label, ": first access after the reset"}, servo_write, leading, REPLY_DONE);
  foreach (follow[i])
    expect_reply($sformatf("%s: read %0d", label, i), follow[i], replies[i], REPLY_DONE);
  if (replies[window_write ? 2 : 1][31:0] !== servo)
    bench_error($sformatf("%s: SERVO %h, written %h", label, replies[window_write ? 2 : 1][31:0], servo));

  // Judge what the write left
  if (window_write) begin
    new_seen = replies[1][31:0] === new0 && replies[0][31:0] === slope;
    old_seen = replies[1][31:0] === old0 && replies[0][31:0] === old1;
    if (!new_seen && !old_seen)
      bench_error($sformatf("%s: entry %h %h is neither old %h %h nor new %h %h", label, replies[1][31:0],
                            replies[0][31:0], old0, old1, new0, slope));
    if (kind == RESET_CORE && status == REPLY_DONE && !new_seen)
      bench_error($sformatf("%s: answered done but the entry was not written", label));
    if (delay <= -10 && !old_seen) bench_error($sformatf("%s: entry written though the write came in reset", label));
    if (replies[3][31:0] !== replies[0][31:0])
      bench_error($sformatf("%s: entry changed later to %h", label, replies[3][31:0]));
    if (new_seen) sweep_new++;
    else sweep_old++;
    window_words[entry * 2] = replies[1][31:0];
    window_words[entry * 2 + 1] = replies[3][31:0];
    if (kind != RESET_RING) check_neighbours(entry, label);
  end else begin
    if (kind != RESET_RING && replies[0][31:0] !== GATE_RESET)
      bench_error($sformatf("%s: GATE %h after the core reset", label, replies[0][31:0]));
    if (kind == RESET_RING && replies[0][31:0] !== gate_value && replies[0][31:0] !== marker)
      bench_error($sformatf("%s: GATE %h is neither old %h nor written %h", label, replies[0][31:0], gate_value,
                            marker));
    if (kind == RESET_RING && delay <= -10 && replies[0][31:0] !== gate_value)
      bench_error($sformatf("%s: GATE written though the frame ended in the ring reset", label));
    if (replies[2][31:0] !== replies[0][31:0])
      bench_error($sformatf("%s: GATE changed later to %h", label, replies[2][31:0]));
    gate_value = replies[2][31:0];
  end
endtask

// Core reset across the history write of a shot
// The row goes to three macros in one write, so the reset must leave it whole: every filter old or every filter new.
task automatic reset_in_history_write(input int delay, input logic [15:0] base, inout logic [31:0] row[N_FILTERS],
                                      inout int written_count);
  logic [63:0] commands[$], replies[$], leading;
  logic [11:0] addresses[$];
  logic [31:0] fresh[N_FILTERS], seen[N_FILTERS];
  longint word0;
  bit old_seen, new_seen;
  string label;
  label = $sformatf("core reset %0d cycles after the last gate word", delay);

  // Give the even filters new thresholds, one in each history macro
  for (int f = 0; f < N_FILTERS; f++) fresh[f] = {16'h0, f % 2 == 0 ? base + 16'(f) : THRESHOLD_RESET[15:0]};
  for (int f = 0; f < N_FILTERS; f += 2)
    commands.push_back(command_word(OP_WRITE, SPACE_CONFIG, ADDRESS_THRESHOLD + 12'(f), fresh[f]));
  command_list(commands, replies, leading);
  foreach (commands[i]) expect_reply({label, ": threshold write"}, commands[i], replies[i], REPLY_DONE);

  // Fire shot 0, whose gate from entry 0 ends at word 303, and cut its history write
  fork
    fire_shot();
    begin
      @(posedge shot_t0);
      word0 = edge_count + 1;
      while (edge_count < word0 + 303 + delay) @(posedge adc_clk);
      #(($urandom_range(20, 80) / 100.0) * adc_period * 1ns);
      pulse_resets(RESET_CORE);
    end
  join

  // Read row 0
  for (int f = 0; f < N_FILTERS; f++) addresses.push_back(12'(f));
  read_list(SPACE_HISTORY, addresses, replies);
  foreach (addresses[f]) begin
    expect_reply({label, ": history read"}, command_word(OP_READ, SPACE_HISTORY, addresses[f], 0), replies[f],
                 REPLY_DONE);
    seen[f] = replies[f][31:0];
  end
  old_seen = seen == row;
  new_seen = seen == fresh;
  if (!old_seen && !new_seen) begin
    string words;
    words = "";
    foreach (seen[f]) words = {words, $sformatf(" %h", seen[f])};
    bench_error($sformatf("%s: history row 0 is%s, neither whole old nor whole new", label, words));
  end
  if (new_seen) written_count++;
  row = seen;
endtask

task automatic history_write_sweep();
  logic [11:0] addresses[$];
  logic [63:0] replies[$];
  logic [31:0] row[N_FILTERS];
  int written_count = 0;
  for (int f = 0; f < N_FILTERS; f++) addresses.push_back(12'(f));
  read_list(SPACE_HISTORY, addresses, replies);
  foreach (addresses[f]) row[f] = replies[f][31:0];
  for (int delay = 2; delay <= 14; delay++)
    reset_in_history_write(delay, 16'(16'h0400 + 16 * delay), row, written_count);
  $display("control: %0t core reset swept across a history write: row written in %0d of 13 cuts", $time,
           written_count);
  if (written_count == 0 || written_count == 13)
    bench_error("core reset sweep across the history write never cut it");
endtask

// Ring traffic, shots and resets together
bit traffic_stop = 0;
event traffic_taken;
int traffic_accesses = 0, traffic_refused = 0, traffic_records = 0;

task automatic traffic_ring();
  logic [63:0] command, reply;
  logic [31:0] data;
  logic [31:0] earlier[$];
  int choice, core_before, ring_before;
  bit core_hit, ring_hit, known;
  while (!traffic_stop) begin
    choice = $urandom_range(0, 3);

    // Keep the threshold step at zero so that no shot detects and the tracker stays on the window table
    data = $urandom & 32'h0000_FFFF;
    case (choice)
      0: command = command_word(OP_READ, SPACE_CONFIG, ADDRESS_ID, 0);
      1: command = command_word(OP_READ, SPACE_CONFIG, ADDRESS_STATUS, 0);
      2: command = command_word(OP_WRITE, SPACE_CONFIG, ADDRESS_SERVO, data);
      default: command = command_word(OP_READ, SPACE_CONFIG, ADDRESS_SERVO, 0);
    endcase
    core_before = core_reset_count;
    ring_before = ring_reset_count;
    core_hit = !rst_n;
    ring_hit = !ring_rst_n;
    earlier = servo_candidates;
    exchange(command, reply, 0);
    -> traffic_taken;
    repeat (8) ring_posedge();
    exchange(64'h0, reply);
    core_hit |= !rst_n || core_reset_count != core_before;
    ring_hit |= !ring_rst_n || ring_reset_count != ring_before;
    traffic_accesses++;
    if (ring_hit) begin
      if (choice == 2) servo_candidates.push_back(data);
      continue;
    end
    if (reply[63:62] == REPLY_REFUSED && core_hit) begin
      expect_reply("traffic access refused in a core reset", command, reply, REPLY_REFUSED);
      traffic_refused++;
      continue;
    end
    expect_reply($sformatf("traffic access %h", command), command, reply, REPLY_DONE);
    if (reply[63:62] != REPLY_DONE) continue;
    case (choice)
      0: if (reply[31:0] !== ID_VALUE) bench_error($sformatf("traffic: ID reads %h", reply[31:0]));
      2: begin
        if (!core_hit) servo_candidates = {};
        servo_candidates.push_back(data);
      end
      3: begin
        known = 0;
        foreach (servo_candidates[i]) if (servo_candidates[i] === reply[31:0]) known = 1;
        if (core_hit) foreach (earlier[i]) if (earlier[i] === reply[31:0]) known = 1;
        if (!known) bench_error($sformatf("traffic: SERVO reads %h, not a value written since the last core reset",
                                          reply[31:0]));
        else if (!core_hit) servo_candidates = {reply[31:0]};
      end
      default: ;
    endcase
  end
endtask

task automatic traffic_shots();
  record_summary_t record;
  bit found;
  int core_before, expected_shot;
  while (!traffic_stop) begin
    while (st_busy !== 1'b0 || !rst_n || $realtime - core_reset_released < 100 * adc_period) @(posedge adc_clk);
    core_before = core_reset_count;
    expected_shot = epoch_shots;
    fire_shot();
    wait_record(1500, record, found);
    if (core_reset_count != core_before) begin
      repeat ($urandom_range(0, 100)) @(posedge adc_clk);
      continue;
    end
    epoch_shots++;
    if (!found) bench_error($sformatf("traffic: no record for shot %0d", expected_shot));
    else begin
      traffic_records++;
      if (record.shot != 16'(expected_shot) || record.start != 16'd300 || record.width != 16'd4)
        bench_error($sformatf("traffic: record of shot %0d gate %0d width %0d, expected shot %0d gate 300 width 4",
                              record.shot, record.start, record.width, expected_shot));
    end
    repeat ($urandom_range(0, 100)) @(posedge adc_clk);
  end
endtask

task automatic traffic_resets();
  int kinds[$];
  kinds = {RESET_CORE, RESET_RING, RESET_BOTH, RESET_RING, RESET_CORE, RESET_BOTH};
  kinds.shuffle();
  foreach (kinds[i]) begin
    repeat ($urandom_range(1500, 4000)) @(posedge adc_clk);

    // Aim at the handshake of the next ring command
    @(traffic_taken);
    repeat ($urandom_range(0, 8)) @(posedge adc_clk);
    #(($urandom_range(1, 99) / 10.0) * 1ns);
    $display("control: %0t %s in traffic", $time, reset_name(kinds[i]));
    pulse_resets(kinds[i], 1'($urandom_range(0, 1)));
  end
  repeat (2000) @(posedge adc_clk);
  traffic_stop = 1;
endtask

// Release the core reset a set number of adc cycles before the take of an ID read
// rst_n rises 0.3 periods after an adc_clk edge, clear of the 2 ns band, so the core leaves reset at the fourth edge
// after it. Ring edges are numbered from that release, and a take at edge 1 or 2 is refused, at edge 3 or later
// executed. A first ring edge less than 4 ns after the release may not count yet, so a trial whose verdict hangs on
// that edge accepts either status.
task automatic release_trial(input int lead, output int edges, output bit executed);
  localparam realtime RING_BAND_NS = 4.0;
  logic [63:0] command, reply;
  realtime take, core_released, first_edge;
  int lowest;
  string label;
  command = command_word(OP_READ, SPACE_CONFIG, ADDRESS_ID, 0);
  @(posedge adc_clk);
  #((adc_period * 0.3) * 1ns);
  rst_n = 1'b0;
  @(posedge ring_clk);
  take = $realtime + 65 * ring_period;
  core_released = take;
  fork
    begin
      logic [127:0] samples;
      shift_frame({64'h0, command}, 64, samples);
    end
    begin
      #((take - lead * adc_period - $realtime) * 1ns);
      @(posedge adc_clk);
      #((adc_period * 0.3) * 1ns);
      rst_n = 1'b1;
      repeat (4) @(posedge adc_clk);
      core_released = $realtime;
    end
  join

  // Count the ring edges from the core's release to the take
  edges = take > core_released ? int'($floor((take - core_released) / ring_period)) + 1 : 0;
  first_edge = take - (edges - 1) * ring_period - core_released;
  lowest = (edges > 0 && first_edge < RING_BAND_NS) ? edges - 1 : edges;
  label = $sformatf("read taken %0d ring edges after the core release, first edge %0.1f ns after it", edges,
                    first_edge);
  repeat (8) ring_posedge();
  exchange(64'h0, reply);
  executed = reply[63:62] == REPLY_DONE;

  // Expect only what the release numbering decides
  if (lowest >= 3) begin
    expect_reply(label, command, reply, REPLY_DONE, 1, ID_VALUE);
  end else if (edges <= 2) begin
    expect_reply(label, command, reply, REPLY_REFUSED);
  end else begin
    $display("control: %0t lead %0d, %s: either status allowed, %s seen", $time, lead, label,
             status_name(reply[63:62]));
    if (executed) expect_reply(label, command, reply, REPLY_DONE, 1, ID_VALUE);
    else expect_reply(label, command, reply, REPLY_REFUSED);
  end
endtask

task automatic release_sweep();
  int edges, refused_count, executed_count;
  bit executed;
  refused_count = 0;
  executed_count = 0;
  for (int lead = 6; lead <= 22; lead++) begin
    release_trial(lead, edges, executed);
    if (executed) executed_count++;
    else refused_count++;
  end
  $display("control: %0t core release swept across the take of a read: %0d refused, %0d executed", $time,
           refused_count, executed_count);
  if (refused_count == 0 || executed_count == 0) bench_error("core release sweep found no boundary");
endtask

task automatic run_resets();
  int kinds[3];
  int entry;
  start_helpers();
  stream_kind = STREAM_ZERO;
  enter_mode(2'b00);
  commit_entries(0, 64, {16'd4, 16'd300});
  enter_mode(2'b00);
  epoch_shots = 0;
  epoch_ignored = 0;

  // Each reset from a random state
  kinds = '{RESET_CORE, RESET_RING, RESET_BOTH};
  kinds.shuffle();
  foreach (kinds[i]) reset_from_random_state(kinds[i]);
  enter_mode(2'b00);

  // Each reset across the handshake of a write
  entry = $urandom_range(100, 1000);
  write_window(entry, 32'h0004_0200, 32'h0000_1234);
  gate_value = GATE_RESET;

  // Give the target's neighbours known contents, keeping the entries the traffic shots read
  begin
    logic [11:0] addresses[$];
    neighbour_addresses(entry, addresses);
    foreach (addresses[i])
      if (!addresses[i][0] && !window_words.exists(addresses[i]))
        write_window(addresses[i] >> 1, {16'(i / 2 + 1), 4'h0, addresses[i]}, $urandom);
  end

  // Commits in reset, in every cycle around the macro write and once later; GATE writes over the whole handshake
  foreach (kinds[i]) begin
    sweep_done = 0;
    sweep_refused = 0;
    sweep_new = 0;
    sweep_old = 0;
    neighbour_reads = 0;
    for (int step = 0; step < 26; step++) begin
      int index, delay;
      index = step / 2;
      if (step % 2 == 1) delay = -10 + 4 * index + $urandom_range(0, 3);
      else if (index == 0) delay = -10;
      else if (index < 12) delay = -6 + index;
      else delay = $urandom_range(6, 41);
      reset_in_handshake(kinds[i], delay, step % 2 == 0, entry);
    end
    $display("control: %0t %s swept across the write handshake: %0d done, %0d refused, entry new %0d, old %0d, %0d neighbour words read",
             $time, reset_name(kinds[i]), sweep_done, sweep_refused, sweep_new, sweep_old, neighbour_reads);
  end
  enter_mode(2'b00);

  // Core reset across a history write
  history_write_sweep();

  // Resets in the middle of shots and ring traffic
  epoch_shots = 0;
  core_reset_released = $realtime;
  servo_candidates = {SERVO_RESET};
  traffic_stop = 0;
  fork
    traffic_ring();
    traffic_shots();
    traffic_resets();
  join
  $display("control: %0t traffic: %0d ring accesses, %0d refused in core resets, %0d records", $time,
           traffic_accesses, traffic_refused, traffic_records);
  if (traffic_records < 5) bench_error($sformatf("only %0d records in the traffic", traffic_records));
  check_register(SPACE_CONFIG, ADDRESS_ID, ID_VALUE, "ID after the traffic");
  write_register(SPACE_CONFIG, ADDRESS_GATE, 32'h0010_0020);
  check_register(SPACE_CONFIG, ADDRESS_GATE, 32'h0010_0020, "GATE after the traffic");

  // Core release against the take of a command
  release_sweep();
endtask

// Mode run
task automatic junk_in_scan(input int cycles);
  stream_kind = STREAM_RANDOM;
  for (int cycle = 0; cycle < cycles; cycle++) begin
    @(negedge adc_clk);
    if ($urandom_range(0, 15) == 0) scan_en = ~scan_en;
    ring_frame = $urandom_range(0, 3) != 0;
    ring_din = 1'($urandom_range(0, 1));
    if ($urandom_range(0, 63) == 0) shot_t0 = ~shot_t0;
  end
  @(negedge adc_clk);
  scan_en = 1'b0;
  ring_frame = 1'b0;
  ring_din = 1'b0;
  shot_t0 = 1'b0;
endtask

// Leave a write of TRACKER in flight while the mode changes
task automatic change_mode_in_handshake(input logic [1:0] mode);
  logic [63:0] command, leading;
  logic [63:0] replies[$];
  logic [67:0] seen;
  realtime take, assert_at;
  int delay;
  string label;
  delay = $urandom_range(0, 24) - 6;
  label = $sformatf("mode %b to %b", test_mode, mode);
  command = command_word(OP_WRITE, SPACE_CONFIG, ADDRESS_TRACKER, 32'h00AB_CDEF);
  if (ring_from_adc) begin
    @(posedge adc_clk);
    take = $realtime + adc_period / 2 + 64.5 * adc_period;
  end else begin
    @(posedge ring_clk);
    take = $realtime + ring_period / 2 + 64.5 * ring_period;
  end
  assert_at = take + (delay + $urandom_range(0, 99) / 100.0) * adc_period;
  fork
    begin
      logic [127:0] samples;
      shift_frame({64'h0, command}, 64, samples);
    end
    begin
      #((assert_at - $realtime) * 1ns);
      link_watch_enable = 0;
      fault_kind = FAULT_NONE;
      walk_index = $urandom_range(0, 32);
      stream_kind = mode == 2'b01 ? STREAM_WALK : mode == 2'b10 ? STREAM_NOISE : STREAM_ZERO;
      enter_mode(mode, 1);
    end
  join
  $display("control: %0t %s with a TRACKER write %0d cycles from its take", $time, label, delay);

  // The first frame finds the shift register cleared, and the write gone
  // Scan mode runs no ring commands, so there the registers are read by the next change, after leaving scan.
  first_frame(command_word(OP_READ, SPACE_CONFIG, ADDRESS_TRACKER, 0), seen);
  repeat (8) ring_posedge();
  expect_cleared_reply(seen, label);
  if (mode == 2'b11) return;
  command_list('{command_word(OP_READ, SPACE_CONFIG, ADDRESS_CONTROL, 0)}, replies, leading);
  expect_reply({label, ": TRACKER"}, command_word(OP_READ, SPACE_CONFIG, ADDRESS_TRACKER, 0), leading, REPLY_DONE, 1,
               TRACKER_RESET);
  expect_reply({label, ": CONTROL"}, command_word(OP_READ, SPACE_CONFIG, ADDRESS_CONTROL, 0), replies[0],
               REPLY_DONE, 1, CONTROL_RESET);
endtask

task automatic visit_functional();
  record_summary_t record;
  logic [11:0] addresses[$];
  logic [63:0] replies[$];
  bit listed;
  stream_kind = STREAM_ZERO;
  scan_noise = 1;
  if (st_link_fault !== 1'b0 || st_bist_done !== 1'b0 || st_bist_fail !== 1'b0 || st_busy !== 1'b0)
    bench_error("status outputs high in functional mode");
  addresses = {ADDRESS_GATE, ADDRESS_SERVO, ADDRESS_STATUS, ADDRESS_LINK_STUCK0, ADDRESS_BIST, ADDRESS_THRESHOLD};
  read_list(SPACE_CONFIG, addresses, replies);
  foreach (addresses[i])
    expect_reply($sformatf("functional after a mode change, register %h", addresses[i]),
                 command_word(OP_READ, SPACE_CONFIG, addresses[i], 0), replies[i], REPLY_DONE, 1,
                 register_reset_value(addresses[i], listed));

  // Restart the core on known entries, then fire a shot
  write_window(0, {16'd4, 16'd300}, 32'h0);
  write_window(1, {16'd4, 16'd300}, 32'h0);
  pulse_resets(RESET_CORE);
  repeat (100) @(posedge adc_clk);
  next_shot = 0;
  shot_with_gate(300, 4, "shot after a mode change", record);
  scan_noise = 0;
endtask

task automatic visit_link();
  logic [11:0] addresses[$];
  logic [63:0] replies[$];
  int line;
  scan_noise = 1;
  link_expect(1'b0);
  link_watch_from = mode_released;
  repeat (150) @(posedge adc_clk);
  line = $urandom_range(0, 31);
  fault_kind = FAULT_STUCK1;
  fault_line = line;
  link_expect(1'b1);
  addresses = {ADDRESS_STATUS, ADDRESS_LINK_STUCK1};
  read_list(SPACE_CONFIG, addresses, replies);
  expect_reply("link check after a mode change, STATUS", command_word(OP_READ, SPACE_CONFIG, ADDRESS_STATUS, 0),
               replies[0], REPLY_DONE, 1, 32'h6);
  expect_reply("link check after a mode change, LINK_STUCK1",
               command_word(OP_READ, SPACE_CONFIG, ADDRESS_LINK_STUCK1, 0), replies[1], REPLY_DONE, 1, 32'h1 << line);
  fault_kind = FAULT_NONE;
  link_expect(1'b0);
  repeat (150) @(posedge adc_clk);
  link_watch_enable = 0;
  scan_noise = 0;
endtask

task automatic visit_bist(input bit finish);
  int cycles;
  scan_noise = 1;
  expect_refused(OP_READ, SPACE_WINDOW, 12'h000, 0, "window read in memory BIST mode after a mode change");
  if (finish) begin
    wait_bist_done(mode_released, 30000, "BIST after a mode change", cycles);
    check_bist_result("BIST after a mode change");
  end else if (st_bist_done !== 1'b0) bench_error("st_bist_done high soon after entering memory BIST mode");
  scan_noise = 0;
endtask

task automatic run_modes();
  int modes[$];
  int bist_visits = 0;
  start_helpers();
  stream_kind = STREAM_ZERO;
  enter_mode(2'b00);
  modes = {1, 0, 2, 0, 3, 1, 2, 1, 3, 2, 3, 0};
  foreach (modes[i]) begin
    logic [1:0] mode;
    mode = 2'(modes[i]);
    change_mode_in_handshake(mode);
    case (mode)
      2'b00: visit_functional();
      2'b01: visit_link();
      2'b10: begin
        visit_bist(bist_visits != 1);
        bist_visits++;
      end
      default: junk_in_scan($urandom_range(200, 400));
    endcase
  end
  $display("control: %0t %0d mode changes checked", $time, modes.size());
endtask

// Power-up run
localparam int POWER_UP_CASES = 3;

// Hold both resets low for their minimum times, then release the ring and then the core
task automatic guide_power_up(output longint core_released);
  rst_n = 1'b0;
  ring_rst_n = 1'b0;
  wait_adc(40);
  @(negedge ring_clk);
  ring_rst_n = 1'b1;
  @(posedge adc_clk);
  #(drive_delay_ns);
  rst_n = 1'b1;
  repeat (4) @(posedge adc_clk);
  core_released = edge_count;
endtask

// Expected gate of an entry, held to the limits of the k in force
function automatic void entry_gate(input logic [31:0] word0, input int k, output int start, output int width);
  width = clamp_width(int'(word0[31:16]));
  start = int'(word0[15:0]);
  if (start < 24 + (1 << (k - 2))) start = 24 + (1 << (k - 2));
  if (start > 65535 - width) start = 65535 - width;
endfunction

// Power up as the integration guide says and check the gate of shot 0 against entry 0
task automatic power_up_case(input string label, input logic [31:0] word0, input logic [31:0] slope,
                             input int background_value);
  logic [63:0] commands[$];
  longint core_released;
  longint start;
  longint gate_last;
  int k;
  int expected_start;
  int expected_width;
  int records_before;
  int index;

  // Power up
  guide_power_up(core_released);
  wait_ring(3);
  $display("power_up: %s, core left reset at edge %0d, configuring from edge %0d", label, core_released, edge_count);

  // Write entry 0, then the registers with CONTROL last
  commands = {entry_start_command(0, int'(word0[15:0]), int'(word0[31:16])), entry_slope_command(0, slope)};
  if (background_value >= 0) commands.push_back(write_command(0, REGISTER_BACKGROUND, background_value));
  commands.push_back(write_command(0, REGISTER_CONTROL, 32'h0000_0007));
  ring_commands(commands);
  k = (background_value >= 0) ? background_shift(background_value) : 8;
  entry_gate(word0, k, expected_start, expected_width);

  // Send the first marker
  records_before = records_seen;
  start = edge_count + 8;
  if (start < core_released + 64) start = core_released + 64;
  launch_shot(start);
  wait_shot(start, "power_up");
  if (primary().shot_count != 1) bench_error($sformatf("power_up: %s, model starts shot %0d, expected shot 0", label,
                                                        primary().shot_count - 1));
  gate_last = primary().gate_last_edge();
  wait_model(gate_last + 140);
  wait_quiet(12000);

  // Compare beats 2 and 3 of shot 0's record with the entry
  if (records_seen != records_before + 1) begin
    bench_error($sformatf("power_up: %s, %0d records after the marker, expected the record of shot 0", label,
                          records_seen - records_before));
    return;
  end
  index = record_offsets[records_before];
  $display("power_up: %s, record of shot %0d has gate start %0d width %0d, entry 0 gives %0d and %0d at k = %0d", label,
           records[index + 1], records[index + 2], records[index + 3], expected_start, expected_width, k);
  if (records[index + 1] != 16'd0)
    bench_error($sformatf("power_up: %s, first record is of shot %0d, expected shot 0", label, records[index + 1]));
  if (records[index + 2] != 16'(expected_start) || records[index + 3] != 16'(expected_width))
    bench_error($sformatf("power_up: %s, shot 0 has beat 2 = %0d and beat 3 = %0d, entry 0 written as %08h gives %0d and %0d",
                          label, records[index + 2], records[index + 3], word0, expected_start, expected_width));
  read_and_compare('{0}, '{REGISTER_RANGE, REGISTER_RATE, REGISTER_STATUS}, $sformatf("power_up: %s", label));
endtask

task automatic run_power_up();
  logic [31:0] entries[POWER_UP_CASES] = '{32'h000A_0053, 32'h0018_012C, 32'h000A_0053};
  logic [31:0] slopes[POWER_UP_CASES] = '{32'h0, 32'h0000_0500, 32'h0};
  int backgrounds[POWER_UP_CASES] = '{4, -1, -1};
  string labels[POWER_UP_CASES] = '{"G 83 W 10 at k = 4", "G 300 W 24, slope 5", "G 83 W 10 at k = 8, held to G 88"};

  begin_run("power_up");
  measure_clocks();
  stimulus_background = 20;
  stimulus_noise = 2;

  // Power up once per entry; the table keeps the previous case's entry 0 through the resets
  for (int i = 0; i < POWER_UP_CASES; i++) power_up_case(labels[i], entries[i], slopes[i], backgrounds[i]);
  end_run("power_up");
endtask

// Range read run
localparam int RANGE_OFFSET_FIRST = 10;
localparam int RANGE_OFFSET_LAST = 66;
localparam int RANGE_LEAD = 8;
localparam int RANGE_WIDTH = 32;
localparam int RANGE_DRIFT = -3;

bit range_frame_high = 1'b0;
longint range_take_edge = -1;

// Note the adc_clk edge before each take
always @(posedge ring_clk) begin
  if (ring_frame === 1'b1) range_frame_high = 1'b1;
  else if (range_frame_high) begin
    range_frame_high = 1'b0;
    range_take_edge = edge_count;
  end
end

// Time a read's take to a given offset after a tracked shot's last gate word, and judge the value it returns
// The shot is placed after the frame is planned, since the ring edges fall only every fifth adc_clk edge.
task automatic tracked_read_trial(input int address, input int offset, input int shot, inout int echo_range,
                                  output int measured, output bit discriminating);
  logic [63:0] command;
  logic [63:0] reply;
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] prediction;
  string name;
  longint planned_take;
  longint start;
  longint gate_last;
  int gate_length;

  name = (address == REGISTER_RANGE) ? "RANGE" : "RATE";
  old_value = (address == REGISTER_RANGE) ? primary().range : primary().rate;
  prediction = primary().range + primary().rate;
  if (!primary().tracking) bench_error($sformatf("range_read: shot %0d is not tracked", shot));

  // Plan the take, then the shot around it
  @(negedge ring_clk);
  planned_take = edge_count + longint'((65.5 * RING_PERIOD_NS) / period_ns);
  gate_length = primary().next_start + primary().next_width;
  start = planned_take - offset - gate_length + 1;
  echo_range += RANGE_DRIFT + ((shot % 2 == 0) ? 3 : -3);
  if (echo_range < 4 * primary().next_start + 4) echo_range = 4 * primary().next_start + 4;
  if (echo_range > 4 * (primary().next_start + primary().next_width) - 12)
    echo_range = 4 * (primary().next_start + primary().next_width) - 12;
  launch_shot(start);
  add_echo(start, echo_range, 100);

  // Read, then fetch the reply with a none frame
  command = read_command(0, address);
  ring_frame_transfer(command, reply, 8);
  measured = int'(range_take_edge - (start + gate_length - 1));
  ring_frame_transfer(64'h0, reply);
  gate_last = primary().gate_last_edge();
  wait_model(gate_last + 140);
  if (!primary().last_detected) bench_error($sformatf("range_read: shot %0d found no echo", shot));
  new_value = (address == REGISTER_RANGE) ? primary().range : primary().rate;
  discriminating = (address == REGISTER_RANGE) ? (prediction != old_value && prediction != new_value)
                                               : (old_value != new_value);

  // Judge the reply
  if (reply[63:62] != REPLY_DONE || reply[61:32] != {command[61:48], 16'h0000})
    bench_error($sformatf("range_read: %s read at offset %0d answered %016h", name, measured, reply));
  else if (reply[31:0] != old_value && reply[31:0] != new_value) begin
    if (address == REGISTER_RANGE && reply[31:0] == prediction)
      bench_error($sformatf("range_read: RANGE taken %0d cycles after the last gate word of shot %0d reads %08h, the prediction r + v; old r %08h, new r %08h, v %0d",
                            measured, shot, reply[31:0], old_value, new_value, $signed(primary().rate)));
    else
      bench_error($sformatf("range_read: %s taken %0d cycles after the last gate word of shot %0d reads %08h, expected old %08h or new %08h",
                            name, measured, shot, reply[31:0], old_value, new_value));
  end else
    $display("range_read: %s at offset %0d, shot %0d, reads %08h (%s), old %08h new %08h", name, measured, shot,
             reply[31:0], (reply[31:0] == old_value) ? "old" : "new", old_value, new_value);
endtask

task automatic run_range_read();
  int thresholds[RECORD_FILTERS] = '{20, 28, 40, 55, 80, 110};
  int addresses[2] = '{REGISTER_RANGE, REGISTER_RATE};
  logic [63:0] commands[$];
  bit covered[2][int];
  int discriminating_count[2] = '{0, 0};
  longint start;
  longint gate_last;
  int echo_range;
  int shot;

  begin_run("range_read");
  measure_clocks();
  stimulus_background = 30;
  stimulus_noise = 1;
  power_up();

  // Program shot 0's window before a core reset, so that it is in place at the release
  ring_commands({entry_start_command(0, 200, RANGE_WIDTH), entry_slope_command(0, RANGE_DRIFT * 256)});
  core_reset(40);
  wait_adc(40);

  // Narrow tracked gates, quick gains, thresholds held far above the noise
  commands = {write_command(0, REGISTER_GATE, {16'(RANGE_LEAD), 16'(RANGE_WIDTH)}),
              write_command(0, REGISTER_TRACKER, 32'h0003_40C0), write_command(0, REGISTER_SERVO, 32'h0000_0004)};
  for (int f = 0; f < N_FILTERS; f++)
    commands.push_back(write_command(0, REGISTER_THRESHOLD + f, threshold_by_width(thresholds, f)));
  ring_commands(commands);

  // Acquire in fallback
  start = edge_count + 8;
  echo_range = 4 * (200 + 10);
  launch_shot(start);
  add_echo(start, echo_range, 100);
  wait_shot(start, "range_read");
  gate_last = primary().gate_last_edge();
  wait_model(gate_last + 140);
  if (!primary().tracking) bench_error("range_read: shot 0 did not start tracking");

  // Sweep the take across the update of each register
  shot = 1;
  foreach (addresses[a]) begin
    for (int offset = RANGE_OFFSET_FIRST; offset <= RANGE_OFFSET_LAST; offset++) begin
      int measured;
      bit discriminating;
      tracked_read_trial(addresses[a], offset, shot, echo_range, measured, discriminating);
      covered[a][measured] = 1;
      if (discriminating) discriminating_count[a]++;
      shot++;
    end
  end

  // Require every offset to have been hit, and most trials to tell the prediction apart
  foreach (addresses[a]) begin
    int missing;
    missing = 0;
    for (int offset = RANGE_OFFSET_FIRST; offset <= RANGE_OFFSET_LAST; offset++) if (!covered[a].exists(offset)) missing++;
    if (missing > 0) bench_error($sformatf("range_read: register %02h missed %0d offsets of %0d to %0d", addresses[a],
                                           missing, RANGE_OFFSET_FIRST, RANGE_OFFSET_LAST));
    if (2 * discriminating_count[a] < RANGE_OFFSET_LAST - RANGE_OFFSET_FIRST + 1)
      bench_error($sformatf("range_read: only %0d trials on register %02h could tell the values apart", discriminating_count[a],
                            addresses[a]));
    $display("range_read: register %02h read at %0d offsets, %0d trials told old, new and predicted apart", addresses[a],
             covered[a].size(), discriminating_count[a]);
  end
  read_and_compare('{}, '{REGISTER_RANGE, REGISTER_RATE, REGISTER_STATUS}, "range_read");
  end_run("range_read");
endtask
