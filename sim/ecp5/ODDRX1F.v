// Behavioural model of the ECP5 ODDRX1F output DDR register
module ODDRX1F (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";  // kept for the cell's port list; no GSR in simulation
  /* verilator lint_on UNUSEDPARAM */

  // D0 and D1 are taken on the rising edge; D0 is driven while SCLK is high
  // and D1 while it is low, so D0 leaves first.
  reg first;
  reg second;

  initial begin
    first  = 1'b0;
    second = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  assign Q = SCLK ? first : second;

endmodule
