// Behavioural model of the ECP5 output register with clock enable and asynchronous preset
module OFS1P3BX (
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  input  wire PD,
  output reg  Q
);
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";  // kept for the cell's port list; no GSR in simulation
  /* verilator lint_on UNUSEDPARAM */

  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;

endmodule
