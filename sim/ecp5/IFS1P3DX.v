// Behavioural model of the ECP5 input register with clock enable and asynchronous clear
module IFS1P3DX (
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  input  wire CD,
  output reg  Q
);
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";  // kept for the cell's port list; no GSR in simulation
  /* verilator lint_on UNUSEDPARAM */

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;

endmodule
