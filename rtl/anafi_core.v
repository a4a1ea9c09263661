// ANAFI-LAR core
module anafi_core #(
    parameter N_FILTERS = 6
) (
    input         adc_clk,
    input  [31:0] adc_data,
    input         ring_clk,
    input         ring_din,
    input         ring_frame,
    input         ring_rst_n,
    input         rst_n,
    input         shot_t0,
    input  [1:0]  test_mode,
    input         scan_en,
    input  [3:0]  scan_in,
    output        out_clk,
    output [15:0] out_data,
    output        out_valid,
    output        out_last,
    output        ring_dout,
    output        st_busy,
    output        st_link_fault,
    output        st_bist_done,
    output        st_bist_fail
);

    // Modes
    wire functional_mode = test_mode == 2'b00;
    wire link_mode = test_mode == 2'b01;
    wire bist_mode = test_mode == 2'b10;
    wire scan_mode = test_mode == 2'b11;

    // Leave scan_en to the scan chains, which are stitched after placement.
    wire unused_scan_enable = scan_en;

    // Core reset
    // Outside scan the reset is taken through a synchronizer, first holds every macro's enables low and clears
    // the registers one cycle later, so no memory write meets an address register being cleared.
    wire reset_synced;
    reg  hold_register;
    reg  reset_register;

    sync_2ff u_reset_sync (
        .clock   (adc_clk),
        .reset_n (1'b1),
        .data    (rst_n),
        .synced  (reset_synced)
    );

    always @(posedge adc_clk) begin
        hold_register <= ~reset_synced;
        reset_register <= ~hold_register;
    end

    wire core_reset_n = scan_mode ? rst_n : reset_register;
    wire memory_hold = scan_mode ? ~rst_n : hold_register;

    // Clocks
    wire ring_clock;
    wire bist_clock;

    clock_mux u_ring_clock_mux (
        .clock_0 (ring_clk),
        .clock_1 (adc_clk),
        .select  (scan_mode),
        .clock   (ring_clock)
    );

    clock_forward u_out_clock (
        .clock           (adc_clk),
        .forwarded_clock (out_clk)
    );

    clock_gate u_bist_gate (
        .clock       (adc_clk),
        .enable      (bist_mode),
        .test_enable (scan_mode),
        .gated_clock (bist_clock)
    );

    // Register ring
    wire        request_toggle;
    wire [63:0] command;
    wire        acknowledge_toggle;
    wire [1:0]  reply_status;
    wire [31:0] reply_data;

    ring_if u_ring_if (
        .ring_clock         (ring_clock),
        .ring_reset_n       (ring_rst_n),
        .scan_mode          (scan_mode),
        .core_reset_n       (core_reset_n),
        .ring_din           (ring_din),
        .ring_frame         (ring_frame),
        .ring_dout          (ring_dout),
        .request_toggle     (request_toggle),
        .command            (command),
        .acknowledge_toggle (acknowledge_toggle),
        .reply_status       (reply_status),
        .reply_data         (reply_data)
    );

    // Configuration and status
    wire                     shot_enable;
    wire                     capture_enable;
    wire                     readout_enable;
    wire                     track_enable;
    wire                     bist_start;
    wire [3:0]               background_shift;
    wire [10:0]              gate_width_setting;
    wire [15:0]              gate_lead;
    wire [15:0]              false_alarm_target;
    wire [15:0]              threshold_step;
    wire [7:0]               alpha;
    wire [7:0]               beta;
    wire [7:0]               miss_limit;
    wire                     threshold_write;
    wire [2:0]               threshold_index;
    wire [15:0]              threshold_value;
    wire [16*N_FILTERS-1:0]  next_thresholds;
    wire                     busy;
    wire                     link_done;
    wire                     link_fault;
    wire [31:0]              link_stuck0;
    wire [31:0]              link_stuck1;
    wire [31:0]              link_bridge;
    wire                     bist_done;
    wire [8:0]               bist_fail;
    wire                     tracking;
    wire [7:0]               miss_count;
    reg                      gate_clipped;
    wire [31:0]              range;
    wire [31:0]              rate;
    wire [15:0]              ignored_shots;
    reg  [15:0]              skipped_captures;
    wire                     memory_request;
    wire                     memory_write;
    wire                     memory_space;
    wire [11:0]              memory_address;
    wire [63:0]              memory_write_data;
    wire                     memory_done;
    reg  [31:0]              memory_read_data;
    reg  [15:0]              shot_number;

    config_regs #(
        .N_FILTERS (N_FILTERS)
    ) u_config_regs (
        .clock              (adc_clk),
        .reset_n            (core_reset_n),
        .ring_reset_n       (ring_rst_n),
        .request_toggle     (request_toggle),
        .command            (command),
        .acknowledge_toggle (acknowledge_toggle),
        .reply_status       (reply_status),
        .reply_data         (reply_data),
        .bist_mode          (bist_mode),
        .shot_enable        (shot_enable),
        .capture_enable     (capture_enable),
        .readout_enable     (readout_enable),
        .track_enable       (track_enable),
        .bist_start         (bist_start),
        .background_shift   (background_shift),
        .gate_width         (gate_width_setting),
        .gate_lead          (gate_lead),
        .false_alarm_target (false_alarm_target),
        .threshold_step     (threshold_step),
        .alpha              (alpha),
        .beta               (beta),
        .miss_limit         (miss_limit),
        .threshold_write    (threshold_write),
        .threshold_index    (threshold_index),
        .threshold_value    (threshold_value),
        .thresholds         (next_thresholds),
        .busy               (busy),
        .link_done          (link_done),
        .link_fault         (link_fault),
        .link_stuck0        (link_stuck0),
        .link_stuck1        (link_stuck1),
        .link_bridge        (link_bridge),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .tracking           (tracking),
        .miss_count         (miss_count),
        .gate_clipped       (gate_clipped),
        .shot_number        (shot_number),
        .range              (range),
        .rate               (rate),
        .ignored_shots      (ignored_shots),
        .skipped_captures   (skipped_captures),
        .memory_request     (memory_request),
        .memory_write       (memory_write),
        .memory_space       (memory_space),
        .memory_address     (memory_address),
        .memory_write_data  (memory_write_data),
        .memory_done        (memory_done),
        .memory_read_data   (memory_read_data)
    );

    // Settings of the shot
    wire        shot_start;
    reg         shot_capture_enable;
    reg         shot_readout_enable;
    reg         shot_track_enable;
    reg  [3:0]  shot_background_shift;
    reg  [10:0] shot_gate_width;
    reg  [15:0] shot_gate_lead;
    reg  [15:0] shot_target;
    reg  [15:0] shot_step;
    reg  [7:0]  shot_alpha;
    reg  [7:0]  shot_beta;
    reg  [7:0]  shot_miss_limit;
    reg         shot_seen;

    wire [15:0] next_shot_number = shot_seen ? shot_number + 16'd1 : 16'd0;

    // Latch the settings and number the shot
    always @(posedge adc_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            shot_capture_enable <= 1'b0;
            shot_readout_enable <= 1'b0;
            shot_track_enable <= 1'b0;
            shot_background_shift <= 4'd0;
            shot_gate_width <= 11'd0;
            shot_gate_lead <= 16'd0;
            shot_target <= 16'd0;
            shot_step <= 16'd0;
            shot_alpha <= 8'd0;
            shot_beta <= 8'd0;
            shot_miss_limit <= 8'd0;
            shot_seen <= 1'b0;
            shot_number <= 16'd0;
        end else if (shot_start) begin
            shot_capture_enable <= capture_enable;
            shot_readout_enable <= readout_enable;
            shot_track_enable <= track_enable;
            shot_background_shift <= background_shift;
            shot_gate_width <= gate_width_setting;
            shot_gate_lead <= gate_lead;
            shot_target <= false_alarm_target;
            shot_step <= threshold_step;
            shot_alpha <= alpha;
            shot_beta <= beta;
            shot_miss_limit <= miss_limit;
            shot_seen <= 1'b1;
            shot_number <= next_shot_number;
        end
    end

    // Ingest
    wire        shot_active;
    wire        update_done;
    wire        gate_valid;
    wire [15:0] gate_start;
    wire [10:0] gate_width;
    wire [59:0] samples;
    wire [31:0] codes;
    wire        noise;
    wire        gate;
    wire        gate_first;
    wire        gate_last;

    ingest u_ingest (
        .clock            (adc_clk),
        .reset_n          (core_reset_n),
        .scan_mode        (scan_mode),
        .functional_mode  (functional_mode),
        .link_mode        (link_mode),
        .adc_data         (adc_data),
        .shot_t0          (shot_t0),
        .shot_enable      (shot_enable),
        .shot_done        (update_done),
        .background_shift (shot_background_shift),
        .gate_valid       (gate_valid),
        .gate_start       (gate_start),
        .gate_width       (gate_width),
        .shot_start       (shot_start),
        .shot_active      (shot_active),
        .ignored_shots    (ignored_shots),
        .samples          (samples),
        .codes            (codes),
        .noise            (noise),
        .gate             (gate),
        .gate_first       (gate_first),
        .gate_last        (gate_last),
        .link_done        (link_done),
        .link_fault       (link_fault),
        .link_stuck0      (link_stuck0),
        .link_stuck1      (link_stuck1),
        .link_bridge      (link_bridge)
    );

    // Filter bank
    wire [60*N_FILTERS-1:0] filter_outputs;
    wire [35:0]             filter_side;

    filter_bank #(
        .N_FILTERS (N_FILTERS),
        .SIDE_BITS (36)
    ) u_filter_bank (
        .clock    (adc_clk),
        .reset_n  (core_reset_n),
        .x        (samples),
        .side_in  ({codes, noise, gate, gate_first, gate_last}),
        .y        (filter_outputs),
        .side_out (filter_side)
    );

    // Detector and servo
    wire [16*N_FILTERS-1:0] shot_thresholds;
    wire [4*N_FILTERS-1:0]  crossings;
    wire                    noise_word;
    wire [15*N_FILTERS-1:0] cycle_peaks;
    wire                    gate_open;
    wire                    gate_word;
    wire [9:0]              gate_index;
    wire                    gate_done;
    wire [N_FILTERS-1:0]    detected;
    wire                    result_valid;
    wire [2:0]              best_filter;
    wire [11:0]             best_edge;
    wire                    history_write;
    wire [191:0]            history_data;

    peak_detector #(
        .N_FILTERS (N_FILTERS)
    ) u_peak_detector (
        .clock        (adc_clk),
        .reset_n      (core_reset_n),
        .y            (filter_outputs),
        .noise        (filter_side[3]),
        .gate         (filter_side[2]),
        .gate_first   (filter_side[1]),
        .gate_last    (filter_side[0]),
        .thresholds   (shot_thresholds),
        .crossings    (crossings),
        .noise_word   (noise_word),
        .cycle_peaks  (cycle_peaks),
        .gate_open    (gate_open),
        .gate_word    (gate_word),
        .gate_index   (gate_index),
        .gate_done    (gate_done),
        .detected     (detected),
        .result_valid (result_valid),
        .best_filter  (best_filter),
        .best_edge    (best_edge)
    );

    threshold_servo #(
        .N_FILTERS (N_FILTERS)
    ) u_threshold_servo (
        .clock              (adc_clk),
        .reset_n            (core_reset_n),
        .shot_start         (shot_start),
        .crossings          (crossings),
        .noise_word         (noise_word),
        .gate_open          (gate_open),
        .gate_done          (gate_done),
        .false_alarm_target (shot_target),
        .threshold_step     (shot_step),
        .threshold_write    (threshold_write),
        .threshold_index    (threshold_index),
        .threshold_value    (threshold_value),
        .shot_thresholds    (shot_thresholds),
        .next_thresholds    (next_thresholds),
        .history_write      (history_write),
        .history_data       (history_data)
    );

    // Range tracker
    wire        window_read;
    wire [9:0]  window_entry;
    wire [31:0] window_read_0;
    wire [31:0] window_read_1;
    wire        gate_from_tracker;

    range_tracker u_range_tracker (
        .clock             (adc_clk),
        .reset_n           (core_reset_n),
        .scan_mode         (scan_mode),
        .functional_mode   (functional_mode),
        .shot_start        (shot_start),
        .track_enable      (shot_track_enable),
        .background_shift  (shot_background_shift),
        .tracked_width     (shot_gate_width),
        .gate_lead         (shot_gate_lead),
        .alpha             (shot_alpha),
        .beta              (shot_beta),
        .miss_limit        (shot_miss_limit),
        .result_valid      (result_valid),
        .detected          (|detected),
        .leading_edge      (best_edge),
        .next_entry        (next_shot_number[9:0]),
        .window_read       (window_read),
        .window_entry      (window_entry),
        .window_data       ({window_read_1, window_read_0}),
        .gate_valid        (gate_valid),
        .gate_start        (gate_start),
        .gate_width        (gate_width),
        .gate_from_tracker (gate_from_tracker),
        .tracking          (tracking),
        .miss_count        (miss_count),
        .range             (range),
        .rate              (rate),
        .update_done       (update_done)
    );

    // Capture word
    // The raw codes take one more register here to meet the per-cycle peaks at the detector's first stage.
    reg  [31:0] gate_codes;
    wire [95:0] peak_words;

    always @(posedge adc_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            gate_codes <= 32'd0;
        else
            gate_codes <= filter_side[35:4];
    end

    // Flag a clipped gate
    // A gate word is clipped when any of its four raw codes is 255. The flag belongs to the shot whose number
    // STATUS [31:16] shows: it clears with that number at the shot start and sets at the shot's first clipped
    // gate word. The shot's record takes it at the readout start, after the last gate word.
    wire [31:0] side_codes = filter_side[35:4];
    wire        word_clipped = (&side_codes[7:0]) | (&side_codes[15:8]) | (&side_codes[23:16]) |
                               (&side_codes[31:24]);

    always @(posedge adc_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            gate_clipped <= 1'b0;
        else if (shot_start)
            gate_clipped <= 1'b0;
        else if (functional_mode && filter_side[2] && word_clipped)
            gate_clipped <= 1'b1;
    end

    genvar f;
    generate
        for (f = 0; f < N_FILTERS; f = f + 1) begin : g_peak_word
            assign peak_words[16*f +: 16] = {cycle_peaks[15*f + 14], cycle_peaks[15*f +: 15]};
        end
        if (N_FILTERS < 6) begin : g_peak_spare
            assign peak_words[95:16*N_FILTERS] = {(96 - 16 * N_FILTERS){1'b0}};
        end
    endgenerate

    // Hold off capture for the pipeline after a readout
    // A gate word reaches capture eight cycles after the pins, so the readout's busy is stretched by as much to
    // skip every gate sampled before the last beat left.
    reg  [3:0] readout_tail;
    wire       readout_busy;
    wire       capture_blocked = readout_busy | (readout_tail != 4'd0);

    always @(posedge adc_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            readout_tail <= 4'd0;
        else if (readout_busy)
            readout_tail <= 4'd8;
        else if (readout_tail != 4'd0)
            readout_tail <= readout_tail - 4'd1;
    end

    // Capture and readout
    wire         shot_captured;
    wire         skipped;
    wire         readout_read;
    wire [9:0]   readout_address;
    wire         capture_memory_enable;
    wire         capture_memory_write;
    wire [9:0]   capture_memory_address;
    wire [127:0] capture_memory_write_data;
    wire [127:0] capture_read_data;
    wire [5:0]   detected_flags;

    capture u_capture (
        .clock               (adc_clk),
        .reset_n             (core_reset_n),
        .shot_capture_enable (shot_capture_enable),
        .gate_open           (gate_open),
        .word_valid          (gate_word),
        .word_index          (gate_index),
        .word_data           ({peak_words, gate_codes}),
        .readout_busy        (capture_blocked),
        .shot_captured       (shot_captured),
        .skipped             (skipped),
        .readout_read        (readout_read),
        .readout_address     (readout_address),
        .memory_enable       (capture_memory_enable),
        .memory_write        (capture_memory_write),
        .memory_address      (capture_memory_address),
        .memory_write_data   (capture_memory_write_data)
    );

    generate
        if (N_FILTERS < 6) begin : g_flag_spare
            assign detected_flags = {{(6 - N_FILTERS){1'b0}}, detected};
        end else begin : g_flag_full
            assign detected_flags = detected;
        end
    endgenerate

    readout u_readout (
        .clock            (adc_clk),
        .reset_n          (core_reset_n),
        .start            (update_done & shot_captured & shot_readout_enable),
        .shot_number      (shot_number),
        .gate_start       (gate_start),
        .gate_width       (gate_width),
        .flags            ({gate_from_tracker, gate_clipped, 3'd0, best_filter, 2'd0, detected_flags}),
        .leading_edge     ((|detected) ? {4'd0, best_edge} : 16'hFFFF),
        .range            (range),
        .busy             (readout_busy),
        .memory_read      (readout_read),
        .memory_address   (readout_address),
        .memory_read_data (capture_read_data),
        .out_data         (out_data),
        .out_valid        (out_valid),
        .out_last         (out_last)
    );

    // Count skipped captures
    always @(posedge adc_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            skipped_captures <= 16'd0;
        else if (skipped && skipped_captures != 16'hFFFF)
            skipped_captures <= skipped_captures + 16'd1;
    end

    // Memory BIST
    wire         bist_enable;
    wire         bist_memory_enable_1024;
    wire         bist_write_1024;
    wire         bist_read_1024;
    wire [9:0]   bist_address_1024;
    wire [31:0]  bist_write_data_1024;
    wire         bist_memory_enable_512;
    wire         bist_write_512;
    wire         bist_read_512;
    wire [8:0]   bist_address_512;
    wire [63:0]  bist_write_data_512;
    wire [191:0] history_read_data;

    mbist u_mbist (
        .clock                   (bist_clock),
        .reset_n                 (core_reset_n),
        .bist_mode               (bist_mode),
        .start                   (bist_start),
        .done                    (bist_done),
        .fail                    (bist_fail),
        .bist_enable             (bist_enable),
        .bist_memory_enable_1024 (bist_memory_enable_1024),
        .bist_write_1024         (bist_write_1024),
        .bist_read_1024          (bist_read_1024),
        .bist_address_1024       (bist_address_1024),
        .bist_write_data_1024    (bist_write_data_1024),
        .bist_memory_enable_512  (bist_memory_enable_512),
        .bist_write_512          (bist_write_512),
        .bist_read_512           (bist_read_512),
        .bist_address_512        (bist_address_512),
        .bist_write_data_512     (bist_write_data_512),
        .read_data_1024          ({window_read_1, window_read_0, capture_read_data}),
        .read_data_512           (history_read_data)
    );

    // Window and history arbiter
    // The tracker's read and the servo's write always go at once. A ring access waits for a free cycle, and its
    // data is in the wrappers' read registers two cycles after it is issued.
    reg ring_issued;
    reg ring_answer;

    wire       ring_waiting = memory_request & ~ring_issued & ~ring_answer;
    wire       ring_window = ring_waiting & ~memory_space & ~window_read;
    wire       ring_history = ring_waiting & memory_space & ~history_write;
    wire       window_word = memory_address[0];
    wire [1:0] history_macro = memory_address[2:1];
    wire [9:0] window_address = window_read ? window_entry : memory_address[10:1];
    wire [8:0] history_address = history_write ? shot_number[8:0] : memory_address[11:3];

    always @(posedge adc_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            ring_issued <= 1'b0;
            ring_answer <= 1'b0;
        end else begin
            ring_issued <= ring_window | ring_history;
            ring_answer <= ring_issued;
        end
    end

    assign memory_done = ring_answer;

    // Select the ring's read word
    wire [63:0] history_row = history_read_data[64*history_macro +: 64];

    always @(*) begin
        if (!memory_space)
            memory_read_data = window_word ? window_read_1 : window_read_0;
        else if (history_macro == 2'd3)
            memory_read_data = 32'd0;
        else
            memory_read_data = window_word ? history_row[63:32] : history_row[31:0];
    end

    // Capture macros
    sram_1024x32 u_capture_ram_0 (
        .clock              (adc_clk),
        .hold               (memory_hold),
        .enable             (capture_memory_enable),
        .write              (capture_memory_write),
        .address            (capture_memory_address),
        .write_data         (capture_memory_write_data[31:0]),
        .read_data          (capture_read_data[31:0]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable_1024),
        .bist_write         (bist_write_1024),
        .bist_read          (bist_read_1024),
        .bist_address       (bist_address_1024),
        .bist_write_data    (bist_write_data_1024)
    );

    sram_1024x32 u_capture_ram_1 (
        .clock              (adc_clk),
        .hold               (memory_hold),
        .enable             (capture_memory_enable),
        .write              (capture_memory_write),
        .address            (capture_memory_address),
        .write_data         (capture_memory_write_data[63:32]),
        .read_data          (capture_read_data[63:32]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable_1024),
        .bist_write         (bist_write_1024),
        .bist_read          (bist_read_1024),
        .bist_address       (bist_address_1024),
        .bist_write_data    (bist_write_data_1024)
    );

    sram_1024x32 u_capture_ram_2 (
        .clock              (adc_clk),
        .hold               (memory_hold),
        .enable             (capture_memory_enable),
        .write              (capture_memory_write),
        .address            (capture_memory_address),
        .write_data         (capture_memory_write_data[95:64]),
        .read_data          (capture_read_data[95:64]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable_1024),
        .bist_write         (bist_write_1024),
        .bist_read          (bist_read_1024),
        .bist_address       (bist_address_1024),
        .bist_write_data    (bist_write_data_1024)
    );

    sram_1024x32 u_capture_ram_3 (
        .clock              (adc_clk),
        .hold               (memory_hold),
        .enable             (capture_memory_enable),
        .write              (capture_memory_write),
        .address            (capture_memory_address),
        .write_data         (capture_memory_write_data[127:96]),
        .read_data          (capture_read_data[127:96]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable_1024),
        .bist_write         (bist_write_1024),
        .bist_read          (bist_read_1024),
        .bist_address       (bist_address_1024),
        .bist_write_data    (bist_write_data_1024)
    );

    // Window macros
    sram_1024x32 u_window_ram_0 (
        .clock              (adc_clk),
        .hold               (memory_hold),
        .enable             (window_read | (ring_window & (memory_write | ~window_word))),
        .write              (ring_window & memory_write),
        .address            (window_address),
        .write_data         (memory_write_data[31:0]),
        .read_data          (window_read_0),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable_1024),
        .bist_write         (bist_write_1024),
        .bist_read          (bist_read_1024),
        .bist_address       (bist_address_1024),
        .bist_write_data    (bist_write_data_1024)
    );

    sram_1024x32 u_window_ram_1 (
        .clock              (adc_clk),
        .hold               (memory_hold),
        .enable             (window_read | (ring_window & (memory_write | window_word))),
        .write              (ring_window & memory_write),
        .address            (window_address),
        .write_data         (memory_write_data[63:32]),
        .read_data          (window_read_1),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable_1024),
        .bist_write         (bist_write_1024),
        .bist_read          (bist_read_1024),
        .bist_address       (bist_address_1024),
        .bist_write_data    (bist_write_data_1024)
    );

    // History macros
    sram_512x64 u_history_ram_0 (
        .clock              (adc_clk),
        .hold               (memory_hold),
        .enable             (history_write | (ring_history & (history_macro == 2'd0))),
        .write              (history_write),
        .address            (history_address),
        .write_data         (history_data[63:0]),
        .read_data          (history_read_data[63:0]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable_512),
        .bist_write         (bist_write_512),
        .bist_read          (bist_read_512),
        .bist_address       (bist_address_512),
        .bist_write_data    (bist_write_data_512)
    );

    sram_512x64 u_history_ram_1 (
        .clock              (adc_clk),
        .hold               (memory_hold),
        .enable             (history_write | (ring_history & (history_macro == 2'd1))),
        .write              (history_write),
        .address            (history_address),
        .write_data         (history_data[127:64]),
        .read_data          (history_read_data[127:64]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable_512),
        .bist_write         (bist_write_512),
        .bist_read          (bist_read_512),
        .bist_address       (bist_address_512),
        .bist_write_data    (bist_write_data_512)
    );

    sram_512x64 u_history_ram_2 (
        .clock              (adc_clk),
        .hold               (memory_hold),
        .enable             (history_write | (ring_history & (history_macro == 2'd2))),
        .write              (history_write),
        .address            (history_address),
        .write_data         (history_data[191:128]),
        .read_data          (history_read_data[191:128]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable_512),
        .bist_write         (bist_write_512),
        .bist_read          (bist_read_512),
        .bist_address       (bist_address_512),
        .bist_write_data    (bist_write_data_512)
    );

    // Status pins, carrying the scan outputs in scan mode
    assign busy = shot_active | readout_busy;

    // Register the status pins
    // The pad into 10 pF takes over half the period, so only the scan multiplexer may follow these registers.
    reg [3:0] status_pins;

    always @(posedge adc_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            status_pins <= 4'd0;
        else
            status_pins <= {|bist_fail, bist_done, link_fault, busy};
    end

    assign st_busy = scan_mode ? scan_in[0] : status_pins[0];
    assign st_link_fault = scan_mode ? scan_in[1] : status_pins[1];
    assign st_bist_done = scan_mode ? scan_in[2] : status_pins[2];
    assign st_bist_fail = scan_mode ? scan_in[3] : status_pins[3];

endmodule
