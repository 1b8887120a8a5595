// Behavioural model of the ECP5 IDDRX1F input DDR register
module IDDRX1F (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";  // kept for the cell's port list; no GSR in simulation
  /* verilator lint_on UNUSEDPARAM */

  // The bit taken at a rising edge and the bit taken at the falling edge after it
  // leave together on the next rising edge, Q0 first in time.
  reg rising_sample;
  reg falling_sample;

  initial begin
    rising_sample  = 1'b0;
    falling_sample = 1'b0;
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rising_sample <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rising_sample <= D;
      Q0 <= rising_sample;
      Q1 <= falling_sample;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) falling_sample <= 1'b0;
    else     falling_sample <= D;

endmodule
