// Four-state reset bench

`timescale 1ns / 1ps

module four_state_tb;
  parameter int RING_RESET_NS = 400;
  parameter int CORE_RESET_NS = 500;
  parameter int SETTLE_NS = 1000;
  parameter int CHECK_CYCLES = 200;
  parameter int BIST_CYCLES = 10600;
  parameter int REPORT_LIMIT = 5;

  localparam logic [31:0] ADC_IDLE = 32'h0808_0808;
  localparam int OUTPUTS = 9;

  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [1:0] test_mode = 2'b00;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  logic [31:0] adc_data = ADC_IDLE;
  logic ring_din = 1'b0;
  logic ring_frame = 1'b0;
  logic shot_t0 = 1'b0;
  wire out_clk;
  wire [15:0] out_data;
  wire out_valid;
  wire out_last;
  wire ring_dout;
  wire st_busy;
  wire st_link_fault;
  wire st_bist_done;
  wire st_bist_fail;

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

  // Register probes of this netlist
  `include "four_state_probes.svh"

  // Mode of this run
  // The mode comes from +mode= at run time, so that one compiled model serves all four modes. In scan mode
  // adc_clk runs at the 40 ns shift period, and in memory BIST mode the check lasts until the BIST has ended.
  string mode_name = "";
  real adc_half_ns = 5.0;
  int check_cycles = CHECK_CYCLES;
  bit mode_ready = 1'b0;

  // Clocks
  // The ring clock starts 3.7 ns late so that its edges never meet an adc_clk edge.
  initial begin
    wait (mode_ready);
    forever #(adc_half_ns) adc_clk = ~adc_clk;
  end

  initial begin
    wait (mode_ready);
    #3.7;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // Outputs under check
  string names [OUTPUTS] = '{"ring_dout", "out_clk", "out_valid", "out_last", "out_data[15:0]", "st_busy",
                             "st_link_fault", "st_bist_done", "st_bist_fail"};

  wire [23:0] watched = {ring_dout, out_clk, out_valid, out_last, out_data, st_busy, st_link_fault, st_bist_done,
                         st_bist_fail};
  int lowest [OUTPUTS] = '{23, 22, 21, 20, 4, 3, 2, 1, 0};
  int width [OUTPUTS] = '{1, 1, 1, 1, 16, 1, 1, 1, 1};

  // Keep these functions static, since Icarus returned wrong values from their automatic form
  function bit is_unknown(input int index);
    is_unknown = 1'b0;
    for (int bit_index = lowest[index]; bit_index < lowest[index] + width[index]; bit_index++)
      if (watched[bit_index] !== 1'b0 && watched[bit_index] !== 1'b1) is_unknown = 1'b1;
  endfunction

  function string value_text(input int index);
    value_text = "";
    for (int bit_index = lowest[index] + width[index] - 1; bit_index >= lowest[index]; bit_index--)
      value_text = {value_text, $sformatf("%b", watched[bit_index])};
    if (width[index] > 1) value_text = {$sformatf("%0d'b", width[index]), value_text};
  endfunction

  // Track when each output last became known
  real known_since [OUTPUTS];
  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples [OUTPUTS];

  initial for (int index = 0; index < OUTPUTS; index++) known_since[index] = -1.0;

  always @(watched) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (is_unknown(index)) known_since[index] = -1.0;
      else if (known_since[index] < 0.0) known_since[index] = $realtime;
    end
    if (checking) check_outputs("change");
  end

  // Report every output that is X or Z
  task automatic check_outputs(input string event_name);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (is_unknown(index)) begin
        unknown_samples[index]++;
        if (unknown_samples[index] <= REPORT_LIMIT)
          $display("  UNKNOWN %s = %s at %0.1f ns (%s)", names[index], value_text(index), $realtime, event_name);
      end
    end
  endtask

  // Note the end of the memory BIST
  real bist_done_at = -1.0;

  always @(posedge st_bist_done)
    if (mode_name == "bist" && checking && bist_done_at < 0.0) bist_done_at = $realtime;

  initial begin
    int unknown;
    real check_start;

    // Pick the mode while both resets are low
    // The name is compared with if, since Icarus does not match a string in a case statement.
    if (!$value$plusargs("mode=%s", mode_name)) mode_name = "";
    if (mode_name == "func") begin
      test_mode = 2'b00;
    end else if (mode_name == "link") begin
      test_mode = 2'b01;
    end else if (mode_name == "bist") begin
      test_mode = 2'b10;
      check_cycles = BIST_CYCLES;
    end else if (mode_name == "scan") begin
      test_mode = 2'b11;
      adc_half_ns = 20.0;
    end else begin
      $display("MODE ERROR: no mode \"%s\", give +mode=func, link, bist or scan", mode_name);
      $finish;
    end
    mode_ready = 1'b1;
    $display("MODE %s: test_mode %b, adc_clk %0.1f ns, adc_data %h, ring and shot inputs low, scan_en low",
             mode_name, test_mode, 2.0 * adc_half_ns, ADC_IDLE);
    $display("RESET both low at 0 ns, %0d registers in the netlist", REGISTERS);
    #1.0;
    $display("REGISTERS at 1.0 ns: %0d of %0d unknown", unknown_registers(0), REGISTERS);

    // Release the ring reset and then the core reset
    #(RING_RESET_NS - 1.0);
    ring_rst_n = 1'b1;
    $display("RESET ring_rst_n released at %0.1f ns", $realtime);
    #(CORE_RESET_NS - RING_RESET_NS);
    rst_n = 1'b1;
    $display("RESET rst_n released at %0.1f ns", $realtime);

    // Run idle after the release
    #SETTLE_NS;
    $display("OUTPUTS at %0.1f ns:", $realtime);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (known_since[index] < 0.0) $display("  %-15s %s, unknown", names[index], value_text(index));
      else $display("  %-15s %s, known since %0.1f ns", names[index], value_text(index), known_since[index]);
    end
    unknown = unknown_registers(10);
    $display("REGISTERS at %0.1f ns: %0d of %0d unknown", $realtime, unknown, REGISTERS);

    // Check every output on both edges of both clocks
    check_start = $realtime;
    $display("CHECK START at %0.1f ns, %0d adc_clk cycles", check_start, check_cycles);
    checking = 1'b1;
    check_outputs("check start");
    fork
      begin
        repeat (check_cycles) begin
          @(negedge adc_clk);
          samples++;
          check_outputs("adc_clk fall");
          @(posedge adc_clk);
          samples++;
          check_outputs("adc_clk rise");
        end
      end
      forever begin
        @(ring_clk);
        samples++;
        check_outputs("ring_clk edge");
      end
    join_any
    disable fork;
    checking = 1'b0;

    // Summarize
    if (mode_name == "bist") begin
      if (bist_done_at < 0.0) $display("BIST not done at %0.1f ns", $realtime);
      else $display("BIST done at %0.1f ns, st_bist_fail %b", bist_done_at, st_bist_fail);
    end
    unknown = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown += unknown_samples[index];
      if (unknown_samples[index] > 0)
        $display("  %s unknown in %0d checks", names[index], unknown_samples[index]);
    end
    $display("CHECK DONE at %0.1f ns, %0d samples over %0.1f ns, %0d unknown", $realtime, samples,
             $realtime - check_start, unknown);
    if (unknown == 0) $display("RESULT PASS");
    else $display("RESULT FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    wait (mode_ready);
    #(2 * (CORE_RESET_NS + SETTLE_NS + 4.0 * adc_half_ns * check_cycles));
    $display("RESULT FAIL timeout at %0.1f ns", $realtime);
    $finish;
  end
endmodule
