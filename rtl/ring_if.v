// Register ring interface
module ring_if (
    input         ring_clock,
    input         ring_reset_n,
    input         scan_mode,
    input         core_reset_n,
    input         ring_din,
    input         ring_frame,
    output        ring_dout,
    output        request_toggle,
    output [63:0] command,
    input         acknowledge_toggle,
    input  [1:0]  reply_status,
    input  [31:0] reply_data
);

    localparam [1:0] STATUS_REFUSED = 2'b01;
    localparam [1:0] STATUS_BUSY = 2'b10;
    localparam [1:0] STATUS_NONE = 2'b11;

    wire ring_synced_n;
    wire core_synced_n;
    wire acknowledge_synced;
    reg  acknowledge_seen;

    reg [63:0] shift_register;
    reg        in_frame;
    reg        reply_pending;
    reg        restarted;
    reg        request;
    reg [15:0] command_header;
    reg [31:0] command_data;

    wire [1:0] operation = shift_register[63:62];
    wire       operation_none = operation[1] == operation[0];
    wire       core_in_reset = ~core_synced_n;
    wire       outstanding = request ^ acknowledge_seen;
    wire       take = ~ring_frame & in_frame & ~operation_none & ~outstanding;
    wire       clear_request = core_in_reset | (ring_synced_n & restarted);

    // Release the ring reset
    reset_sync u_ring_reset (
        .clock          (ring_clock),
        .reset_n        (ring_reset_n),
        .scan_mode      (scan_mode),
        .synced_reset_n (ring_synced_n)
    );

    // Synchronize the core reset, assertion too
    // It clears this end of the handshake at one edge, in step with the replies that read it.
    sync_2ff u_core_reset (
        .clock   (ring_clock),
        .reset_n (1'b1),
        .data    (core_reset_n),
        .synced  (core_synced_n)
    );

    sync_2ff u_acknowledge_sync (
        .clock   (ring_clock),
        .reset_n (ring_synced_n),
        .data    (acknowledge_toggle),
        .synced  (acknowledge_synced)
    );

    // Judge the acknowledge one stage after the core reset
    // A core reset clears the acknowledge toggle at once, and that change must never answer the outstanding
    // command. The toggle crosses one ring_clk stage more than the reset, so a reset that reaches its synchronizer
    // less than a ring_clk period after the cleared toggle reaches its own is seen first, whichever path is faster.
    always @(posedge ring_clock or negedge ring_synced_n) begin
        if (!ring_synced_n)
            acknowledge_seen <= 1'b0;
        else
            acknowledge_seen <= acknowledge_synced;
    end

    // Shift frames and load replies
    // While a reply waits with ring_frame low, bits 61:48 still hold the space and address of its command.
    always @(posedge ring_clock or negedge ring_synced_n) begin
        if (!ring_synced_n) begin
            shift_register <= {STATUS_NONE, 62'd0};
            in_frame <= 1'b0;
            reply_pending <= 1'b0;
        end else if (ring_frame) begin
            shift_register <= {shift_register[62:0], ring_din};
            in_frame <= 1'b1;
        end else if (in_frame) begin
            in_frame <= 1'b0;
            if (operation_none) begin
                shift_register <= {STATUS_NONE, shift_register[61:48], 48'd0};
                reply_pending <= 1'b0;
            end else if (core_in_reset || outstanding) begin
                shift_register <= {STATUS_REFUSED, shift_register[61:48], 48'd0};
                reply_pending <= 1'b0;
            end else begin
                shift_register <= {STATUS_BUSY, shift_register[61:48], 48'd0};
                reply_pending <= 1'b1;
            end
        end else if (reply_pending) begin
            if (core_in_reset) begin
                shift_register[63:62] <= STATUS_REFUSED;
                reply_pending <= 1'b0;
            end else if (!outstanding) begin
                shift_register <= {reply_status, shift_register[61:48], 16'd0, reply_data};
                reply_pending <= 1'b0;
            end
        end
    end

    // Mark the first cycle out of ring reset
    always @(posedge ring_clock or negedge ring_synced_n) begin
        if (!ring_synced_n)
            restarted <= 1'b1;
        else
            restarted <= 1'b0;
    end

    // Hold the command and toggle the request
    // A ring reset alone leaves the held command and the request alone until this side leaves reset, since the
    // core can still take them until it sees the reset. Both are then cleared at one edge, as they are while the
    // core reset is seen, which also gives them a value at power-up.
    always @(posedge ring_clock) begin
        if (clear_request) begin
            request <= 1'b0;
            command_header <= 16'd0;
            command_data <= 32'd0;
        end else if (take) begin
            request <= ~request;
            command_header <= shift_register[63:48];
            command_data <= shift_register[31:0];
        end
    end

    assign ring_dout = shift_register[63];
    assign request_toggle = request;
    assign command = {command_header, 16'd0, command_data};

endmodule
