// Range tracker
module range_tracker (
    input         clock,
    input         reset_n,
    input         scan_mode,
    input         functional_mode,
    input         shot_start,
    input         track_enable,
    input  [3:0]  background_shift,
    input  [10:0] tracked_width,
    input  [15:0] gate_lead,
    input  [7:0]  alpha,
    input  [7:0]  beta,
    input  [7:0]  miss_limit,
    input         result_valid,
    input         detected,
    input  [11:0] leading_edge,
    input  [9:0]  next_entry,
    output        window_read,
    output [9:0]  window_entry,
    input  [63:0] window_data,
    output        gate_valid,
    output [15:0] gate_start,
    output [10:0] gate_width,
    output        gate_from_tracker,
    output        tracking,
    output [7:0]  miss_count,
    output [31:0] range,
    output [31:0] rate,
    output        update_done
);

    localparam [3:0] READ = 4'd0;
    localparam [3:0] WAIT = 4'd1;
    localparam [3:0] LOAD = 4'd2;
    localparam [3:0] IDLE = 4'd3;
    localparam [3:0] DECIDE = 4'd4;
    localparam [3:0] ERROR = 4'd5;
    localparam [3:0] ALPHA = 4'd6;
    localparam [3:0] UPDATE_RANGE = 4'd7;
    localparam [3:0] BETA = 4'd8;
    localparam [3:0] UPDATE_RATE = 4'd9;
    localparam [3:0] PREDICT = 4'd10;

    reg [3:0] state;
    reg [3:0] next_state;
    reg       high_half;
    reg [1:0] select_a;
    reg [1:0] select_b;
    reg [1:0] next_select_a;
    reg [1:0] next_select_b;

    // Tracker state and adder registers, on the gated clock
    reg [31:0] range_register;
    reg [31:0] range_work;
    reg [31:0] rate_register;
    reg [31:0] error;
    reg [31:0] product;
    reg [2:0]  product_bit;
    reg [7:0]  multiplier;
    reg [21:0] prediction;
    reg [18:0] measured;
    reg        detection;
    reg        tracking_register;
    reg [7:0]  misses;
    reg [15:0] entry_start;
    reg [15:0] entry_width;
    reg [31:0] entry_slope;
    reg        first_read;

    // Gate of the coming shot
    reg        finalize_first;
    reg        finalize_second;
    reg        valid_register;
    reg [22:0] candidate;
    reg [10:0] candidate_width;
    reg        from_tracker;
    reg [15:0] start_register;
    reg [10:0] width_register;

    reg [32:0] operand_a;
    reg [32:0] operand_b;
    reg        carry_in;
    reg [15:0] low_sum;
    reg        low_carry;
    reg [8:0]  minimum_start;

    // Add in two halves
    // A 33-bit add with its operand select does not fit one cycle at the slow corner, so every adder step takes
    // two cycles, the low 16 bits first, and its result is written in the second.
    wire [16:0] low_total = {1'b0, operand_a[15:0]} + {1'b0, operand_b[15:0]} + {16'd0, carry_in};
    wire [16:0] high_total = operand_a[32:16] + operand_b[32:16] + {16'd0, low_carry};
    wire [32:0] sum = {high_total, low_sum};
    wire        adding = (state == DECIDE) | (state == ERROR) | (state == ALPHA) | (state == UPDATE_RANGE) | (state == BETA) | (state == UPDATE_RATE) | (state == PREDICT);
    wire        step = ~adding | high_half;

    wire        arithmetic_clock;
    wire [8:0]  misses_next = {1'b0, misses} + 9'd1;
    wire [7:0]  misses_saturated = misses_next[8] ? 8'hFF : misses_next[7:0];
    wire        limit_reached = misses_next >= {1'b0, miss_limit};

    // Stop the arithmetic clock between updates
    clock_gate u_arithmetic_gate (
        .clock       (clock),
        .enable      ((state != IDLE) | result_valid),
        .test_enable (scan_mode),
        .gated_clock (arithmetic_clock)
    );

    // Select the adder operands
    always @(*) begin
        case (select_a)
            2'd1: operand_a = {6'd0, measured, 8'd0};
            2'd2: operand_a = {product[31], product};
            2'd3: operand_a = {rate_register[31], rate_register};
            default: operand_a = {range_work[31], range_work};
        endcase
        case (select_b)
            2'd1: operand_b = {~range_work[31], ~range_work};
            2'd2: operand_b = multiplier[0] ? {error[31], error} : 33'd0;
            2'd3: operand_b = {product[31], product};
            default: operand_b = {rate_register[31], rate_register};
        endcase
        carry_in = select_b == 2'd1;
    end

    // Step through the update
    always @(*) begin
        next_state = state;
        if (step) begin
            case (state)
                READ: next_state = functional_mode ? WAIT : IDLE;
                WAIT: next_state = LOAD;
                LOAD: next_state = IDLE;
                IDLE: next_state = result_valid ? DECIDE : ((first_read & shot_start) ? READ : IDLE);
                DECIDE: next_state = (tracking_register && detection) ? ERROR : PREDICT;
                ERROR: next_state = ALPHA;
                ALPHA: next_state = (product_bit == 3'd7) ? UPDATE_RANGE : ALPHA;
                UPDATE_RANGE: next_state = BETA;
                BETA: next_state = (product_bit == 3'd7) ? UPDATE_RATE : BETA;
                UPDATE_RATE: next_state = PREDICT;
                PREDICT: next_state = READ;
                default: next_state = IDLE;
            endcase
        end
    end

    // Decode the operands of the next step
    always @(*) begin
        case (next_state)
            ERROR: begin
                next_select_a = 2'd1;
                next_select_b = 2'd1;
            end
            ALPHA, BETA: begin
                next_select_a = 2'd2;
                next_select_b = 2'd2;
            end
            UPDATE_RANGE: begin
                next_select_a = 2'd0;
                next_select_b = 2'd3;
            end
            UPDATE_RATE: begin
                next_select_a = 2'd3;
                next_select_b = 2'd3;
            end
            default: begin
                next_select_a = 2'd0;
                next_select_b = 2'd0;
            end
        endcase
    end

    // Register the state with its operand selects
    // The selects come straight from registers because each one fans out to all 33 bits of the adder input.
    // The first shot after a reset reads its entry at its own start, so that a table written after the release
    // is used.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            first_read <= 1'b1;
            high_half <= 1'b0;
            select_a <= 2'd0;
            select_b <= 2'd0;
        end else begin
            state <= next_state;
            if (state == LOAD)
                first_read <= 1'b0;
            high_half <= adding & ~high_half;
            select_a <= next_select_a;
            select_b <= next_select_b;
        end
    end

    // Keep the low half of the sum
    always @(posedge arithmetic_clock or negedge reset_n) begin
        if (!reset_n) begin
            low_sum <= 16'd0;
            low_carry <= 1'b0;
        end else if (!high_half) begin
            low_sum <= low_total[15:0];
            low_carry <= low_total[16];
        end
    end

    // Update range, rate and misses
    // Each multiply adds the error for one bit of alpha or beta and halves the partial product, so after eight
    // steps the product is already shifted right by eight with the floor of an arithmetic shift. The adder works
    // on range_work, which holds the prediction while a detection is applied, so RANGE changes once per update.
    always @(posedge arithmetic_clock or negedge reset_n) begin
        if (!reset_n) begin
            range_register <= 32'd0;
            range_work <= 32'd0;
            rate_register <= 32'd0;
            error <= 32'd0;
            product <= 32'd0;
            product_bit <= 3'd0;
            multiplier <= 8'd0;
            prediction <= 22'd0;
            measured <= 19'd0;
            detection <= 1'b0;
            tracking_register <= 1'b0;
            misses <= 8'd0;
        end else if (step) begin
            case (state)
                IDLE: begin
                    if (result_valid) begin
                        measured <= {1'b0, start_register, 2'b00} + {7'd0, leading_edge};
                        detection <= detected;
                    end
                end
                DECIDE: begin
                    if (tracking_register) begin
                        range_work <= sum[31:0];
                        if (!detection) begin
                            range_register <= sum[31:0];
                            misses <= misses_saturated;
                            if (limit_reached)
                                tracking_register <= 1'b0;
                        end
                    end else if (detection) begin
                        range_register <= {5'd0, measured, 8'd0};
                        range_work <= {5'd0, measured, 8'd0};
                        rate_register <= entry_slope;
                        misses <= 8'd0;
                        tracking_register <= track_enable;
                    end else begin
                        misses <= misses_saturated;
                    end
                end
                ERROR: begin
                    error <= sum[31:0];
                    product <= 32'd0;
                    product_bit <= 3'd0;
                    multiplier <= alpha;
                end
                ALPHA, BETA: begin
                    product <= sum[32:1];
                    product_bit <= product_bit + 3'd1;
                    multiplier <= {1'b0, multiplier[7:1]};
                end
                UPDATE_RANGE: begin
                    range_register <= sum[31:0];
                    range_work <= sum[31:0];
                    product <= 32'd0;
                    multiplier <= beta;
                end
                UPDATE_RATE: begin
                    rate_register <= sum[31:0];
                    misses <= 8'd0;
                end
                PREDICT: begin
                    prediction <= sum[31:10];
                end
                default: begin
                end
            endcase
        end
    end

    // Load the window entry for the next shot
    always @(posedge arithmetic_clock or negedge reset_n) begin
        if (!reset_n) begin
            entry_start <= 16'd0;
            entry_width <= 16'd0;
            entry_slope <= 32'd0;
        end else if (state == LOAD) begin
            entry_start <= window_data[15:0];
            entry_width <= window_data[31:16];
            entry_slope <= window_data[63:32];
        end
    end

    // Pick the lowest gate start of the shot's background window
    always @(*) begin
        case (background_shift)
            4'd4: minimum_start = 9'd28;
            4'd5: minimum_start = 9'd32;
            4'd6: minimum_start = 9'd40;
            4'd7: minimum_start = 9'd56;
            4'd8: minimum_start = 9'd88;
            4'd9: minimum_start = 9'd152;
            default: minimum_start = 9'd280;
        endcase
    end

    wire [10:0] entry_width_held = (entry_width == 16'd0) ? 11'd1 : ((entry_width > 16'd1024) ? 11'd1024 : entry_width[10:0]);
    wire [15:0] maximum_start = ~{5'd0, candidate_width};
    wire        below_minimum = $signed(candidate) < $signed({14'd0, minimum_start});
    wire        above_maximum = $signed(candidate) > $signed({7'd0, maximum_start});

    // Fix the gate in the two cycles after the shot start, or after the first shot's read
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            finalize_first <= 1'b0;
            finalize_second <= 1'b0;
            valid_register <= 1'b0;
            candidate <= 23'd0;
            candidate_width <= 11'd1;
            from_tracker <= 1'b0;
            start_register <= 16'd0;
            width_register <= 11'd1;
        end else begin
            finalize_first <= first_read ? (state == LOAD) : shot_start;
            finalize_second <= finalize_first;
            valid_register <= finalize_second;
            if (finalize_first) begin
                candidate <= tracking_register ? ({prediction[21], prediction} - {7'd0, gate_lead}) : {7'd0, entry_start};
                candidate_width <= tracking_register ? tracked_width : entry_width_held;
                from_tracker <= tracking_register;
            end
            if (finalize_second) begin
                start_register <= below_minimum ? {7'd0, minimum_start} : (above_maximum ? maximum_start : candidate[15:0]);
                width_register <= candidate_width;
            end
        end
    end

    assign window_read = (state == READ) & functional_mode;
    assign window_entry = first_read ? 10'd0 : next_entry;
    assign gate_valid = valid_register;
    assign gate_start = start_register;
    assign gate_width = width_register;
    assign gate_from_tracker = from_tracker;
    assign tracking = tracking_register;
    assign miss_count = misses;
    assign range = range_register;
    assign rate = rate_register;
    assign update_done = (state == LOAD) & ~first_read;

endmodule
