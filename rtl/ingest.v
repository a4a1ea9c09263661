// ADC ingest
module ingest (
    input         clock,
    input         reset_n,
    input         scan_mode,
    input         functional_mode,
    input         link_mode,
    input  [31:0] adc_data,
    input         shot_t0,
    input         shot_enable,
    input         shot_done,
    input  [3:0]  background_shift,
    input         gate_valid,
    input  [15:0] gate_start,
    input  [10:0] gate_width,
    output        shot_start,
    output        shot_active,
    output [15:0] ignored_shots,
    output [59:0] samples,
    output [31:0] codes,
    output        noise,
    output        gate,
    output        gate_first,
    output        gate_last,
    output        link_done,
    output        link_fault,
    output [31:0] link_stuck0,
    output [31:0] link_stuck1,
    output [31:0] link_bridge
);

    // Word stages
    reg [31:0] pad_data;
    reg [31:0] data_1;
    reg [31:0] data_2;
    reg [31:0] data_3;
    reg [9:0]  word_sum;

    // Shot start
    wire       marker;
    reg        marker_seen;
    reg        active;
    reg        start_register;
    reg [15:0] ignored;

    // Word position in the shot
    reg        counting;
    reg        started;
    reg [15:0] word_count;
    reg        gate_known;
    reg [15:0] window_first;
    reg [15:0] window_last;
    reg [10:0] last_index;

    // Word tags at the subtract stage
    reg       window_3;
    reg       window_first_3;
    reg       window_last_3;
    reg       noise_3;
    reg       gate_3;
    reg       gate_first_3;
    reg [9:0] gate_index_3;

    // Background
    reg [17:0] window_sum;
    reg [13:0] mean;
    reg [13:0] new_mean;
    reg [8:0]  window_offset;

    // Output stage
    reg [59:0] sample_register;
    reg [31:0] code_register;
    reg        noise_4;
    reg        gate_4;
    reg        gate_first_4;
    reg        gate_last_4;

    wire rise = marker & ~marker_seen;
    wire accept = rise & functional_mode & shot_enable & ~active;
    wire ignore = rise & functional_mode & active;

    wire hit_window_first = gate_known & counting & (word_count == window_first);
    wire hit_window_last = gate_known & counting & (word_count == window_last);
    wire hit_gate = gate_known & counting & (word_count == gate_start);
    wire gate_end_3 = gate_3 & ({1'b0, gate_index_3} == last_index);

    wire [17:0] window_total = window_sum + {8'd0, word_sum};

    // Register the pads
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            pad_data <= 32'd0;
        else
            pad_data <= adc_data;
    end

    // Synchronize the shot marker
    sync_2ff u_marker_sync (
        .clock   (clock),
        .reset_n (reset_n),
        .data    (shot_t0),
        .synced  (marker)
    );

    // Accept or count the marker
    // The synchronizer delays the marker by one edge more than the pad register delays the data, so the word
    // in data_1 is word 0 when the rising edge shows.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            marker_seen <= 1'b0;
            active <= 1'b0;
            start_register <= 1'b0;
            ignored <= 16'd0;
        end else begin
            marker_seen <= marker;
            start_register <= accept;
            if (accept)
                active <= 1'b1;
            else if (shot_done)
                active <= 1'b0;
            if (ignore && ignored != 16'hFFFF)
                ignored <= ignored + 16'd1;
        end
    end

    // Delay the data to the shot start
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            data_1 <= 32'd0;
            data_2 <= 32'd0;
        end else begin
            data_1 <= pad_data;
            data_2 <= data_1;
        end
    end

    // Count words up to the gate
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            counting <= 1'b0;
            started <= 1'b0;
            word_count <= 16'd0;
        end else if (accept) begin
            counting <= 1'b1;
            started <= 1'b1;
            word_count <= 16'd0;
        end else if (counting) begin
            counting <= ~hit_gate;
            word_count <= word_count + 16'd1;
        end
    end

    // Pick the window offset 16 + 2^(k-2)
    always @(*) begin
        case (background_shift)
            4'd4: window_offset = 9'd20;
            4'd5: window_offset = 9'd24;
            4'd6: window_offset = 9'd32;
            4'd7: window_offset = 9'd48;
            4'd8: window_offset = 9'd80;
            4'd9: window_offset = 9'd144;
            default: window_offset = 9'd272;
        endcase
    end

    // Take the gate from the tracker
    // The tracker fixes the gate three cycles after the shot start (six for the first shot after a reset), and the
    // earliest word these marks can hit is word 8, because the gate never starts before 24 + 2^(k-2).
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            gate_known <= 1'b0;
            window_first <= 16'd0;
            window_last <= 16'd0;
            last_index <= 11'd0;
        end else if (accept) begin
            gate_known <= 1'b0;
        end else if (gate_valid) begin
            gate_known <= 1'b1;
            window_first <= gate_start - {7'd0, window_offset};
            window_last <= gate_start - 16'd17;
            last_index <= gate_width - 11'd1;
        end
    end

    // Tag the words
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            data_3 <= 32'd0;
            word_sum <= 10'd0;
            window_3 <= 1'b0;
            window_first_3 <= 1'b0;
            window_last_3 <= 1'b0;
            noise_3 <= 1'b0;
            gate_3 <= 1'b0;
            gate_first_3 <= 1'b0;
            gate_index_3 <= 10'd0;
        end else begin
            data_3 <= data_2;
            word_sum <= {2'b00, data_2[7:0]} + {2'b00, data_2[15:8]} + {2'b00, data_2[23:16]} + {2'b00, data_2[31:24]};
            window_3 <= hit_window_first | (window_3 & ~window_last_3);
            window_first_3 <= hit_window_first;
            window_last_3 <= hit_window_last;
            noise_3 <= started & ~hit_gate & ~(gate_3 & ~gate_end_3);
            gate_3 <= hit_gate | (gate_3 & ~gate_end_3);
            gate_first_3 <= hit_gate;
            gate_index_3 <= hit_gate ? 10'd0 : (gate_3 ? gate_index_3 + 10'd1 : gate_index_3);
        end
    end

    // Scale the window sum to the new mean, 64 sum / 2^k
    always @(*) begin
        case (background_shift)
            4'd4: new_mean = {window_total[11:0], 2'b00};
            4'd5: new_mean = {window_total[12:0], 1'b0};
            4'd6: new_mean = window_total[13:0];
            4'd7: new_mean = window_total[14:1];
            4'd8: new_mean = window_total[15:2];
            4'd9: new_mean = window_total[16:3];
            default: new_mean = window_total[17:4];
        endcase
    end

    // Sum the pre-gate window and switch the mean after its last word
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            window_sum <= 18'd0;
            mean <= 14'd0;
        end else begin
            if (window_first_3)
                window_sum <= {8'd0, word_sum};
            else if (window_3)
                window_sum <= window_total;
            if (window_last_3)
                mean <= new_mean;
        end
    end

    // Remove the background, x = 64 c - M
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sample_register <= 60'd0;
            code_register <= 32'd0;
            noise_4 <= 1'b0;
            gate_4 <= 1'b0;
            gate_first_4 <= 1'b0;
            gate_last_4 <= 1'b0;
        end else begin
            sample_register[14:0] <= {1'b0, data_3[7:0], 6'd0} - {1'b0, mean};
            sample_register[29:15] <= {1'b0, data_3[15:8], 6'd0} - {1'b0, mean};
            sample_register[44:30] <= {1'b0, data_3[23:16], 6'd0} - {1'b0, mean};
            sample_register[59:45] <= {1'b0, data_3[31:24], 6'd0} - {1'b0, mean};
            code_register <= data_3;
            noise_4 <= noise_3;
            gate_4 <= gate_3;
            gate_first_4 <= gate_first_3;
            gate_last_4 <= gate_end_3;
        end
    end

    assign shot_start = start_register;
    assign shot_active = active;
    assign ignored_shots = ignored;
    assign samples = sample_register;
    assign codes = code_register;
    assign noise = noise_4;
    assign gate = gate_4;
    assign gate_first = gate_first_4;
    assign gate_last = gate_last_4;

    // Link check
    // The check runs on its own gated clock, so outside link mode its registers keep their reset values.
    wire link_clock;

    reg        link_started;
    reg [5:0]  block_word;
    reg [31:0] seen_high;
    reg [31:0] seen_low;
    reg [30:0] seen_pair;
    reg [31:0] stuck0;
    reg [31:0] stuck1;
    reg [30:0] bridge;
    reg        done_register;
    reg        fault_register;

    wire [31:0] block_high = seen_high | pad_data;
    wire [31:0] block_low = seen_low | ~pad_data;
    wire [30:0] block_pair = seen_pair | (pad_data[30:0] & pad_data[31:1]);
    wire [31:0] block_stuck0 = ~block_high;
    wire [31:0] block_stuck1 = ~block_low;
    wire [30:0] block_bridge = block_pair & ~block_stuck1[30:0] & ~block_stuck1[31:1];

    clock_gate u_link_gate (
        .clock       (clock),
        .enable      (link_mode),
        .test_enable (scan_mode),
        .gated_clock (link_clock)
    );

    // Judge blocks of 33 words
    // The pad register holds its reset value for the first cycle after the release, so judging starts one
    // cycle later, with the first word sampled.
    always @(posedge link_clock or negedge reset_n) begin
        if (!reset_n) begin
            link_started <= 1'b0;
            block_word <= 6'd0;
            seen_high <= 32'd0;
            seen_low <= 32'd0;
            seen_pair <= 31'd0;
            stuck0 <= 32'd0;
            stuck1 <= 32'd0;
            bridge <= 31'd0;
            done_register <= 1'b0;
            fault_register <= 1'b0;
        end else if (!link_started) begin
            link_started <= 1'b1;
        end else if (block_word == 6'd32) begin
            block_word <= 6'd0;
            seen_high <= 32'd0;
            seen_low <= 32'd0;
            seen_pair <= 31'd0;
            stuck0 <= block_stuck0;
            stuck1 <= block_stuck1;
            bridge <= block_bridge;
            done_register <= 1'b1;
            fault_register <= (|block_stuck0) | (|block_stuck1) | (|block_bridge);
        end else begin
            block_word <= block_word + 6'd1;
            seen_high <= block_high;
            seen_low <= block_low;
            seen_pair <= block_pair;
        end
    end

    assign link_done = done_register;
    assign link_fault = fault_register;
    assign link_stuck0 = stuck0;
    assign link_stuck1 = stuck1;
    assign link_bridge = {1'b0, bridge};

endmodule
