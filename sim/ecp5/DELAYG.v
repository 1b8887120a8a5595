// Behavioural model of the ECP5 fixed input delay cell, taps of 25 ps
`timescale 1ps / 1ps
module DELAYG #(
  /* verilator lint_off UNUSEDPARAM */
  // Only the user-defined mode is modelled.
  parameter DEL_MODE = "USER_DEFINED",
  /* verilator lint_on UNUSEDPARAM */
  parameter integer DEL_VALUE = 0
) (
  input  wire A,
  output reg  Z
);

  localparam integer TAP_PS = 25;

  // transport delay, so every edge of A comes through
  /* verilator lint_off ZERODLY */
  always @(A)
    Z <= #(DEL_VALUE * TAP_PS) A;
  /* verilator lint_on ZERODLY */

endmodule
