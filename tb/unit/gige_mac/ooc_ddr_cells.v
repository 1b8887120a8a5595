// Fabric stand-ins for IDDRX1F, ODDRX1F and DELAYG, for out-of-context timing only,
// where no I/O cell exists for the real DDR registers and delays to sit in
module IDDRX1F (input wire D, input wire SCLK, input wire RST, output reg Q0, output reg Q1);
  always @(posedge SCLK) begin
    Q0 <= D;
    Q1 <= D ^ RST;
  end
endmodule

module ODDRX1F (input wire SCLK, input wire RST, input wire D0, input wire D1, output reg Q);
  always @(posedge SCLK) Q <= D0 ^ D1 ^ RST;
endmodule

module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter integer DEL_VALUE = 0) (input wire A, output wire Z);
  assign Z = A;
endmodule
