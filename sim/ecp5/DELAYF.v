// Behavioural model of the ECP5 input delay cell, 128 taps of 25 ps
`timescale 1ps / 1ps
module DELAYF #(
  /* verilator lint_off UNUSEDPARAM */
  // Only the user-defined mode is modelled.
  parameter DEL_MODE = "USER_DEFINED",
  /* verilator lint_on UNUSEDPARAM */
  parameter integer DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  localparam integer TAP_PS = 25;
  localparam integer TAPS   = 128;
  localparam integer SLOTS  = 64;

  integer tap;

  initial tap = DEL_VALUE;

  // LOADN low holds the initial tap; a MOVE pulse steps at its falling edge
  always @(negedge LOADN or negedge MOVE)
    if (!LOADN)
      tap <= DEL_VALUE;
    else if (!DIRECTION && tap < TAPS - 1)
      tap <= tap + 1;
    else if (DIRECTION && tap > 0)
      tap <= tap - 1;

  assign CFLAG = DIRECTION ? tap == 0 : tap == TAPS - 1;

  // Transport delay through a queue of edges, so that every edge of A comes out
  // even when several are inside the delay. An edge never overtakes the one
  // before it when the delay shrinks.
  reg [63:0] due [0:SLOTS-1];
  reg        level [0:SLOTS-1];
  reg [63:0] last_due;
  integer    written, taken;
  event      queued;

  initial begin
    last_due = 64'd0;
    written  = 0;
    taken    = 0;
  end

  always @(A) begin
    last_due = $time + tap * TAP_PS > last_due ? $time + tap * TAP_PS : last_due;
    due[written % SLOTS]   = last_due;
    level[written % SLOTS] = A;
    written = written + 1;
    -> queued;
  end

  initial begin
    Z = 1'b0;
    forever begin
      if (taken == written)
        @(queued);
      /* verilator lint_off ZERODLY */
      // never zero, the wait is skipped for an edge already due
      if (due[taken % SLOTS] > $time)
        #(due[taken % SLOTS] - $time);
      /* verilator lint_on ZERODLY */
      Z = level[taken % SLOTS];
      taken = taken + 1;
    end
  end

endmodule
