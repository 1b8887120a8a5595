// Setup and hold of every pin we drive, seen at the SRAM behind the board delays
`timescale 1ns/1ps
module pin_timing #(
  parameter realtime CLOCK_DELAY  = 3.15,  // ODDRX1F, output buffer, trace (as tb/top/sram_chip.sv)
  parameter realtime SIGNAL_DELAY = 3.40,  // OREG, output buffer, trace
  parameter realtime SETUP        = 1.5,
  parameter realtime HOLD         = 0.5
) (
  input logic        clock,       // forwarded SRAM clock at our pin
  input logic [33:0] controls,    // address, chip enable, write enable, advance, output and clock enable, byte writes
  input logic [71:0] data,        // what we drive on the data pins
  input logic [71:0] driving      // our drivers on
);

  logic        clock_at;
  logic [33:0] controls_at;
  logic [143:0] data_at;

  // A delay line of its own for each group. Verilator reads the right side of a delayed
  // nonblocking assignment when it lands, which would merge two changes less than the delay
  // apart into the later one.
  realtime clock_due[$], controls_due[$], data_due[$];
  logic clock_queue[$];
  logic [33:0] controls_queue[$];
  logic [143:0] data_queue[$];
  event clock_changed, controls_changed, data_changed;

  always @(clock) begin
    clock_due.push_back($realtime + CLOCK_DELAY);
    clock_queue.push_back(clock);
    -> clock_changed;
  end

  always @(controls) begin
    controls_due.push_back($realtime + SIGNAL_DELAY);
    controls_queue.push_back(controls);
    -> controls_changed;
  end

  always @(data or driving) begin
    data_due.push_back($realtime + SIGNAL_DELAY);
    data_queue.push_back({driving, data & driving});
    -> data_changed;
  end

  initial forever begin
    if (clock_due.size() == 0) @(clock_changed);
    #(clock_due[0] - $realtime);
    clock_at = clock_queue.pop_front();
    void'(clock_due.pop_front());
  end

  initial forever begin
    if (controls_due.size() == 0) @(controls_changed);
    #(controls_due[0] - $realtime);
    controls_at = controls_queue.pop_front();
    void'(controls_due.pop_front());
  end

  initial forever begin
    if (data_due.size() == 0) @(data_changed);
    #(data_due[0] - $realtime);
    data_at = data_queue.pop_front();
    void'(data_due.pop_front());
  end

  // worst slacks since the last clear, and over the whole run
  realtime last_edge, last_change;
  realtime worst_setup, worst_hold, run_setup, run_hold;
  realtime worst_setup_at, worst_hold_at;
  int changes;

  task automatic clear();
    worst_setup = 1.0e9;
    worst_hold  = 1.0e9;
  endtask

  initial begin
    last_edge   = -1.0e9;
    last_change = -1.0e9;
    run_setup   = 1.0e9;
    run_hold    = 1.0e9;
    changes     = 0;
    clear();
  end

  function automatic void pin_change();
    realtime slack;
    slack = $realtime - last_edge - HOLD;
    if (slack < worst_hold) begin
      worst_hold = slack;
      worst_hold_at = $realtime;
    end
    if (slack < run_hold) run_hold = slack;
    last_change = $realtime;
    changes++;
  endfunction

  always @(controls_at) pin_change();
  always @(data_at) pin_change();

  always @(posedge clock_at) begin
    realtime slack;
    slack = $realtime - last_change - SETUP;
    if (slack < worst_setup) begin
      worst_setup = slack;
      worst_setup_at = $realtime;
    end
    if (slack < run_setup) run_setup = slack;
    last_edge = $realtime;
  end

endmodule
