// SRAM read capture: setup and hold at the input registers at the I/O budget's corners
`timescale 1ns/1ps
module tb_sram_capture;
  import evb_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL %0t %s", $time, what);
    end
  endtask

  // Corner figures of the I/O budget. The slow corner takes nextpnr's figures and a 32.5 ps
  // delay step, the fast one 70% of them and 17.5 ps. The board traces are 0.3 to 0.6 ns.
`ifdef FAST_CORNER
  localparam realtime SCALE = 0.7, STEP = 0.0175;
  localparam string CORNER = "fast";
`else
  localparam realtime SCALE = 1.0, STEP = 0.0325;
  localparam string CORNER = "slow";
`endif
  localparam realtime CLOCK_OUT = 0.863 + 1.842;   // ODDRX1F and output buffer
  localparam realtime SIGNAL_OUT = 1.109 + 1.842;  // OREG and output buffer
  localparam realtime INPUT_LATE = 0.94, INPUT_EARLY = 0.857;
  localparam realtime TRACE_LONG = 0.6, TRACE_SHORT = 0.3;
  localparam realtime SRAM_CLOCK_TO_DATA = 3.0, SRAM_DATA_HOLD = 1.3;
  localparam realtime SKEW = 0.5, REGISTER_SETUP = 0.378, REGISTER_HOLD = 0.285;

  // The SRAM model drives each word from the latest arrival to the earliest change of the
  // budget, seen through the long clock trace and the long return path.
  localparam realtime CLOCK_LATE   = SCALE * CLOCK_OUT + TRACE_LONG;
  localparam realtime CLOCK_EARLY  = SCALE * CLOCK_OUT + TRACE_SHORT;
  localparam realtime RETURN_LATE  = TRACE_LONG + SCALE * INPUT_LATE;
  localparam realtime RETURN_EARLY = TRACE_SHORT + SCALE * INPUT_EARLY;
  localparam realtime HOLD_SEEN    = SRAM_DATA_HOLD - (CLOCK_LATE - CLOCK_EARLY) - (RETURN_LATE - RETURN_EARLY);

  // clocks: core 75 MHz, sram 133.33 MHz
  logic clk = 0, sram_clk = 0;
  always #6.667 clk = !clk;
  initial begin
    #1.3;
    forever #3.75 sram_clk = !sram_clk;
  end

  logic reset = 1, sram_reset = 1;

  logic write_valid = 0, write_ready;
  store_write_t write_request;
  logic written_valid;
  logic [SLOT_W-1:0] written_slot;
  logic read_valid = 0, read_ready;
  store_read_t read_request;
  logic read_data_valid;
  store_read_data_t read_data;
  logic read_failed, write_lost;
  logic [3:0] read_failed_tag;
  logic [SLOT_W-1:0] write_lost_slot;
  logic [20:0] sram_address;
  wire  [71:0] sram_data;
  logic sram_chip_enable_n, sram_write_enable_n, sram_advance_load, sram_output_enable_n;
  logic sram_clock_enable_n;
  logic [1:0] sram_clock;
  logic [7:0] sram_byte_write_n;

  // CAPTURE_STEPS replaces the design's delay, to show the check failing outside the window.
`ifdef CAPTURE_STEPS
  store_ctrl #(.CAPTURE_DELAY(`CAPTURE_STEPS)) dut (
`else
  store_ctrl dut (
`endif
    .clk, .reset, .sram_clk, .sram_reset, .sram_reset_cause(sram_reset), .sram_capture_clk(sram_clk),
    .write_valid, .write_ready, .write_request, .written_valid, .written_slot,
    .read_valid, .read_ready, .read_request, .read_data_valid, .read_data_ready(1'b1), .read_data,
    .read_failed, .read_failed_tag, .write_lost, .write_lost_slot,
    .count_corrected(), .count_uncorrectable(),
    .sram_address, .sram_data, .sram_chip_enable_n, .sram_write_enable_n, .sram_advance_load,
    .sram_output_enable_n, .sram_clock_enable_n, .sram_clock, .sram_byte_write_n
  );

  logic [71:0] fpga_driving, at_register;
  for (genvar i = 0; i < 72; i++) begin : g_pin
    assign fpga_driving[i] = !dut.phy.g_data[i].pin.off_q;
    assign at_register[i] = dut.phy.g_data[i].pin.delayed;
  end

  sram_model #(
    .CLOCK_DELAY(CLOCK_LATE), .SIGNAL_DELAY(SCALE * SIGNAL_OUT + 0.45), .RETURN_DELAY(RETURN_LATE),
    .CLOCK_TO_DATA(SRAM_CLOCK_TO_DATA), .DATA_HOLD(HOLD_SEEN), .LOW_Z(HOLD_SEEN)
  ) sram (
    .address(sram_address), .data(sram_data), .chip_enable_n(sram_chip_enable_n),
    .write_enable_n(sram_write_enable_n), .advance_load(sram_advance_load),
    .output_enable_n(sram_output_enable_n), .clock_enable_n(sram_clock_enable_n),
    .clock(sram_clock), .byte_write_n(sram_byte_write_n), .fpga_driving, .quiet(sram_reset));

  // ---------------------------------------------------------------------------------------
  // Window check at the input registers. Every data edge is moved by the corner's share of
  // the delay cell (the model steps by 25 ps), and a captured word must have settled SETUP
  // before the earliest capture edge and stay until HOLD after the latest one.

  realtime extra_delay;
  initial extra_delay = dut.CAPTURE_DELAY * (STEP - 0.025);

  realtime last_change = -1.0e9, capture_time = 0.0;
  realtime worst_setup = 1.0e9, worst_hold = 1.0e9;
  bit capture_pending = 0;
  int captures = 0, setup_violations = 0, hold_violations = 0;

  always @(at_register) begin
    automatic realtime seen = $realtime + extra_delay;
    if (capture_pending) begin
      automatic realtime slack = seen - (capture_time + SKEW) - REGISTER_HOLD;
      if (slack < worst_hold) worst_hold = slack;
      if (slack < 0.0) begin
        hold_violations++;
        if (hold_violations == 1)
          $display("%0t read capture: hold slack %0.3f ns at the input registers", $time, slack);
      end
      capture_pending = 0;
    end
    last_change = seen;
  end

  always @(posedge sram_clk) if (dut.phy.read_stage_valid[2]) begin
    automatic realtime slack = $realtime - SKEW - REGISTER_SETUP - last_change;
    if (slack < worst_setup) worst_setup = slack;
    if (slack < 0.0) begin
      setup_violations++;
      if (setup_violations == 1)
        $display("%0t read capture: setup slack %0.3f ns at the input registers", $time, slack);
    end
    capture_time = $realtime;
    capture_pending = 1;
    captures++;
  end

  // ---------------------------------------------------------------------------------------
  // Traffic: packets of eight beats written once, then read back in bursts and singly

  localparam int BEATS = 8, PACKETS = 64;

  function automatic logic [127:0] beat_data(input int packet, input int beat);
    return {32'(packet * 32'h0100_0193) ^ 32'(beat * 32'h85EB_CA6B), 32'(packet), 32'(beat * 32'h9E37_79B1),
            ~32'(packet ^ beat)};
  endfunction

  int written = 0, reads_done = 0, read_errors = 0, beat_received = 0;
  int outstanding[$];

  task automatic write_packet(input int packet);
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      write_valid = 1;
      write_request.addr = STORE_ADDR_W'(packet * 2 * BEATS + 2 * beat);
      write_request.data = beat_data(packet, beat);
      write_request.last = beat == BEATS - 1;
      write_request.slot = SLOT_W'(packet);
      @(posedge clk);
      while (!write_ready) @(posedge clk);
    end
    @(negedge clk);
    write_valid = 0;
  endtask

  task automatic read_packet(input int packet);
    @(negedge clk);
    read_valid = 1;
    read_request.addr = STORE_ADDR_W'(packet * 2 * BEATS);
    read_request.beats = 8'(BEATS);
    read_request.tag = 4'(packet);
    @(posedge clk);
    while (!read_ready) @(posedge clk);
    outstanding.push_back(packet);
    @(negedge clk);
    read_valid = 0;
  endtask

  always @(posedge clk) begin
    if (written_valid) written++;
    if (read_data_valid) begin
      if (read_data.data !== beat_data(outstanding[0], beat_received) || read_data.corrected || read_data.uncorrectable) begin
        read_errors++;
        if (read_errors < 5)
          $display("FAIL %0t packet %0d beat %0d read back %h", $time, outstanding[0], beat_received, read_data.data);
      end
      beat_received++;
      if (read_data.last) begin
        void'(outstanding.pop_front());
        beat_received = 0;
        reads_done++;
      end
    end
  end

  initial begin
    repeat (10) @(posedge sram_clk);
    sram_reset = 0;
    repeat (5) @(posedge clk);
    reset = 0;
    repeat (20) @(posedge clk);

    for (int p = 0; p < PACKETS; p++) write_packet(p);
    wait (written == PACKETS);
    for (int round = 0; round < 4; round++)
      for (int p = 0; p < PACKETS; p++) begin
        read_packet(p);
        if (round % 2 == 1) wait (outstanding.size() == 0);
      end
    wait (outstanding.size() == 0);
    repeat (50) @(posedge clk);

    $display("read capture, %s corner, %0d delay steps of %0.1f ps: %0d captures, worst setup slack %0.3f ns, worst hold slack %0.3f ns",
             CORNER, dut.CAPTURE_DELAY, STEP * 1000.0, captures, worst_setup, worst_hold);
    check(captures == 4 * PACKETS * BEATS * 2, $sformatf("%0d words captured", captures));
    check(read_errors == 0, $sformatf("%0d beats read back wrong", read_errors));
    check(sram.errors == 0, $sformatf("SRAM model saw %0d protocol errors", sram.errors));
    check(setup_violations == 0, $sformatf("read capture: %0d setup violations at the input registers", setup_violations));
    check(hold_violations == 0, $sformatf("read capture: %0d hold violations at the input registers", hold_violations));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sram capture test failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "sram capture test timed out");
  end

endmodule
