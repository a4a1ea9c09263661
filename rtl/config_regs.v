// Configuration registers
module config_regs #(
    parameter N_FILTERS = 6
) (
    input                     clock,
    input                     reset_n,
    input                     ring_reset_n,
    input                     request_toggle,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [63:0]             command,
    /* verilator lint_on UNUSEDSIGNAL */
    output                    acknowledge_toggle,
    output [1:0]              reply_status,
    output [31:0]             reply_data,
    input                     bist_mode,
    output                    shot_enable,
    output                    capture_enable,
    output                    readout_enable,
    output                    track_enable,
    output                    bist_start,
    output [3:0]              background_shift,
    output [10:0]             gate_width,
    output [15:0]             gate_lead,
    output [15:0]             false_alarm_target,
    output [15:0]             threshold_step,
    output [7:0]              alpha,
    output [7:0]              beta,
    output [7:0]              miss_limit,
    output                    threshold_write,
    output [2:0]              threshold_index,
    output [15:0]             threshold_value,
    input  [16*N_FILTERS-1:0] thresholds,
    input                     busy,
    input                     link_done,
    input                     link_fault,
    input  [31:0]             link_stuck0,
    input  [31:0]             link_stuck1,
    input  [31:0]             link_bridge,
    input                     bist_done,
    input  [8:0]              bist_fail,
    input                     tracking,
    input  [7:0]              miss_count,
    input                     gate_clipped,
    input  [15:0]             shot_number,
    input  [31:0]             range,
    input  [31:0]             rate,
    input  [15:0]             ignored_shots,
    input  [15:0]             skipped_captures,
    output                    memory_request,
    output                    memory_write,
    output                    memory_space,
    output [11:0]             memory_address,
    output [63:0]             memory_write_data,
    input                     memory_done,
    input  [31:0]             memory_read_data
);

    localparam [1:0] STATUS_DONE = 2'b00;
    localparam [1:0] STATUS_REFUSED = 2'b01;

    localparam [1:0] SPACE_CONFIG = 2'd0;
    localparam [1:0] SPACE_WINDOW = 2'd1;
    localparam [1:0] SPACE_HISTORY = 2'd2;

    localparam [31:0] CHIP_ID = 32'h414E_4C31;

    wire ring_synced_n;
    wire ring_in_reset = ~ring_synced_n;
    wire request_synced;

    // Handshake and held command
    reg        acknowledge;
    reg        taken_request;
    reg        ring_flush;
    reg        active;
    reg        command_write;
    reg [1:0]  command_space;
    reg [11:0] command_address;
    reg [31:0] command_data;
    reg [1:0]  status_register;
    reg [31:0] data_register;
    reg [31:0] read_data;
    reg        decoded;

    // Memory access
    reg        access_pending;
    reg [31:0] staging;

    // Configuration
    reg [3:0]  control;
    reg        bist_start_pulse;
    reg [3:0]  background;
    reg [10:0] width;
    reg [15:0] lead;
    reg [15:0] target;
    reg [15:0] step;
    reg [7:0]  alpha_register;
    reg [7:0]  beta_register;
    reg [7:0]  miss_register;
    reg        threshold_pulse;
    reg [2:0]  threshold_register_index;
    reg [15:0] threshold_register_value;

    // Decode
    reg        config_readable;
    reg        config_writable;
    reg [31:0] config_read_data;

    wire        take = ~active & (request_synced != acknowledge) & ~ring_in_reset & ~ring_flush;
    wire        command_read = ~command_write;
    wire        execute = active & decoded & ~access_pending;
    wire        address_low = command_address[11:5] == 7'd0;
    wire [4:0]  register_index = command_address[4:0];
    wire        threshold_address = address_low & (register_index[4:3] == 2'b01) & (register_index[2:0] < N_FILTERS);
    wire [15:0] threshold_read = thresholds[16*register_index[2:0] +: 16];

    wire window_access = command_space == SPACE_WINDOW && !bist_mode;
    wire history_access = command_space == SPACE_HISTORY && !bist_mode;
    wire memory_command = (window_access && (command_read || command_address[0])) || (history_access && command_read);
    wire staging_write = window_access && command_write && !command_address[0];
    wire config_read = command_space == SPACE_CONFIG && command_read && config_readable;
    wire config_write = command_space == SPACE_CONFIG && command_write && config_writable;

    // Synchronize the ring reset, assertion too
    // It clears this end of the handshake at one edge. An asynchronous clear here would reach the handshake and
    // the command copy at different times.
    sync_2ff u_ring_reset (
        .clock   (clock),
        .reset_n (reset_n),
        .data    (ring_reset_n),
        .synced  (ring_synced_n)
    );

    sync_2ff u_request_sync (
        .clock   (clock),
        .reset_n (reset_n),
        .data    (request_toggle),
        .synced  (request_synced)
    );

    // Hold off takes after a ring reset
    // The ring side clears its request only as it leaves reset, so takes wait until that cleared request has
    // crossed.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            ring_flush <= 1'b0;
        else
            ring_flush <= ring_in_reset | (ring_flush & request_synced);
    end

    // Decode configuration addresses
    always @(*) begin
        config_readable = address_low;
        config_writable = 1'b0;
        config_read_data = 32'd0;
        case (register_index)
            5'h00: config_read_data = CHIP_ID;
            5'h01: begin
                config_writable = address_low;
                config_read_data = {28'd0, control};
            end
            5'h02: begin
                config_writable = address_low;
                config_read_data = {28'd0, background};
            end
            5'h03: begin
                config_writable = address_low;
                config_read_data = {lead, 5'd0, width};
            end
            5'h04: begin
                config_writable = address_low;
                config_read_data = {step, target};
            end
            5'h05: begin
                config_writable = address_low;
                config_read_data = {8'd0, miss_register, beta_register, alpha_register};
            end
            5'h10: config_read_data = {shot_number, miss_count, 1'b0, gate_clipped, tracking, |bist_fail, bist_done, link_fault, link_done, busy};
            5'h11: config_read_data = link_stuck0;
            5'h12: config_read_data = link_stuck1;
            5'h13: config_read_data = link_bridge;
            5'h14: config_read_data = {15'd0, bist_done, 7'd0, bist_fail};
            5'h15: config_read_data = range;
            5'h16: config_read_data = rate;
            5'h17: config_read_data = {skipped_captures, ignored_shots};
            default: begin
                config_readable = threshold_address;
                config_writable = threshold_address;
                config_read_data = {16'd0, threshold_read};
            end
        endcase
    end

    // Copy a new command
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            command_write <= 1'b0;
            command_space <= 2'd0;
            command_address <= 12'd0;
            command_data <= 32'd0;
        end else if (take) begin
            command_write <= command[62];
            command_space <= command[61:60];
            command_address <= command[59:48];
            command_data <= command[31:0];
        end
    end

    // Track the request being served
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            taken_request <= 1'b0;
        else if (ring_in_reset)
            taken_request <= 1'b0;
        else if (take)
            taken_request <= request_synced;
    end

    // Answer by copying the served request level
    // After a ring reset both copies are zero, so a command finishing from before the reset leaves the toggle alone.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            acknowledge <= 1'b0;
        else if (ring_in_reset)
            acknowledge <= 1'b0;
        else if ((execute && !memory_command) || (access_pending && memory_done))
            acknowledge <= taken_request;
    end

    // Register the read data a cycle before the reply
    // The read multiplexer spans every register of the chip, so its output is registered and the command runs
    // one cycle after it is taken.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            decoded <= 1'b0;
            read_data <= 32'd0;
        end else begin
            decoded <= active & ~decoded & ~access_pending;
            read_data <= config_read ? config_read_data : 32'd0;
        end
    end

    // Execute
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            active <= 1'b0;
            access_pending <= 1'b0;
        end else if (!active) begin
            active <= take;
        end else if (execute && memory_command) begin
            access_pending <= 1'b1;
        end else if (execute) begin
            active <= 1'b0;
        end else if (memory_done) begin
            active <= 1'b0;
            access_pending <= 1'b0;
        end
    end

    // Hold the reply
    // A core reset leaves the reply alone, because the acknowledge of a command finished just before the reset
    // can still reach the ring side, which then loads this reply.
    always @(posedge clock) begin
        if (execute && !memory_command) begin
            status_register <= (config_read || config_write || staging_write) ? STATUS_DONE : STATUS_REFUSED;
            data_register <= read_data;
        end else if (active && memory_done) begin
            status_register <= STATUS_DONE;
            data_register <= command_write ? 32'd0 : memory_read_data;
        end
    end

    // Stage window word 0
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            staging <= 32'd0;
        else if (execute && staging_write)
            staging <= command_data;
    end

    // Write configuration registers
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            control <= 4'hF;
            bist_start_pulse <= 1'b0;
            background <= 4'd8;
            width <= 11'd1024;
            lead <= 16'h0100;
            target <= 16'h0004;
            step <= 16'h0008;
            alpha_register <= 8'h80;
            beta_register <= 8'h20;
            miss_register <= 8'h04;
            threshold_pulse <= 1'b0;
            threshold_register_index <= 3'd0;
            threshold_register_value <= 16'd0;
        end else begin
            bist_start_pulse <= 1'b0;
            threshold_pulse <= 1'b0;
            if (execute && config_write) begin
                case (register_index)
                    5'h01: begin
                        control <= command_data[3:0];
                        bist_start_pulse <= command_data[4];
                    end
                    5'h02: background <= command_data[3:0];
                    5'h03: begin
                        lead <= command_data[31:16];
                        width <= command_data[10:0];
                    end
                    5'h04: begin
                        target <= command_data[15:0];
                        step <= command_data[31:16];
                    end
                    5'h05: begin
                        alpha_register <= command_data[7:0];
                        beta_register <= command_data[15:8];
                        miss_register <= command_data[23:16];
                    end
                    default: begin
                        threshold_pulse <= 1'b1;
                        threshold_register_index <= register_index[2:0];
                        threshold_register_value <= command_data[15:0];
                    end
                endcase
            end
        end
    end

    assign acknowledge_toggle = acknowledge;
    assign reply_status = status_register;
    assign reply_data = data_register;

    assign shot_enable = control[0];
    assign capture_enable = control[1];
    assign readout_enable = control[2];
    assign track_enable = control[3];
    assign bist_start = bist_start_pulse;
    // Clamp the fields where they are used
    // The registers keep the value as written, so a read returns it unchanged.
    assign background_shift = (background < 4'd4) ? 4'd4 : (background > 4'd10) ? 4'd10 : background;
    assign gate_width = (width == 11'd0) ? 11'd1 : (width > 11'd1024) ? 11'd1024 : width;
    assign miss_limit = (miss_register == 8'd0) ? 8'd1 : miss_register;

    assign gate_lead = lead;
    assign false_alarm_target = target;
    assign threshold_step = step;
    assign alpha = alpha_register;
    assign beta = beta_register;
    assign threshold_write = threshold_pulse;
    assign threshold_index = threshold_register_index;
    assign threshold_value = threshold_register_value;

    assign memory_request = access_pending;
    assign memory_write = command_write;
    assign memory_space = command_space[1];
    assign memory_address = command_address;
    assign memory_write_data = {command_data, staging};

endmodule
