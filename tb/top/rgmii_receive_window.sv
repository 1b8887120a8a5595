// Setup and hold of the RGMII receive inputs at their IDDRX1F cells
//
// The PHY models change the data exactly in the middle between two RXC edges,
// but the budget lets a real PHY, the trace, the input buffer and the clock
// skew move each change by up to UNCERTAINTY either way. So every data edge
// seen here stands for a window of that width, and the window must clear the
// clock edge before it by HOLD and the clock edge after it by SETUP.
`timescale 1ns / 1ps
module rgmii_receive_window #(
  parameter real SETUP       = 0.353,  // IDDRX1F, nextpnr model, slow corner
  parameter real HOLD        = 0.215,
  parameter real UNCERTAINTY = 1.14    // each side of a data edge, slow corner
) (
  input logic       clock,   // RXC at the input registers
  input logic [4:0] data     // RXD and RX_CTL at the input registers
);

  int  data_edges = 0;
  int  violations = 0;
  real worst_setup = 1.0e9;
  real worst_hold  = 1.0e9;

  realtime last_clock, last_data;
  bit      clock_seen = 0, data_waiting = 0;
  logic    clock_before = 1'bx;

  function automatic void record(input string side, input real slack);
    if (slack < 0.0) begin
      if (violations < 5)
        $display("%t receive window: %s slack %0.3f ns at the input registers", $realtime, side, slack);
      violations++;
    end
  endfunction

  // data edge: hold against the clock edge before it
  always @(data) begin
    real slack;
    if (!(data_waiting && $realtime == last_data)) begin
      if (clock_seen) begin
        slack = $realtime - UNCERTAINTY - last_clock - HOLD;
        if (slack < worst_hold) worst_hold = slack;
        record("hold", slack);
      end
      data_edges++;
    end
    last_data    = $realtime;
    data_waiting = 1;
  end

  // clock edge: setup against the data edge before it, if any since the last clock edge
  always @(clock) begin
    real slack;
    if ((clock_before === 1'b0 && clock === 1'b1) || (clock_before === 1'b1 && clock === 1'b0)) begin
      if (data_waiting) begin
        slack = $realtime - last_data - UNCERTAINTY - SETUP;
        if (slack < worst_setup) worst_setup = slack;
        record("setup", slack);
      end
      data_waiting = 0;
      last_clock   = $realtime;
      clock_seen   = 1;
    end
    clock_before = clock;
  end

endmodule
