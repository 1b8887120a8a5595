// Behavioural model of the ECP5 CLKDIVF for simulation only
`timescale 1ns / 1ps

// Behavioural code: blocking assignments and run-time delays are intended.
// verilator lint_off BLKSEQ

module CLKDIVF (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  parameter GSR = "DISABLED";
  parameter DIV = "2.0";

  // input half-cycles per output cycle
  localparam integer HALVES = (DIV == "3.5") ? 7 : (DIV == "4.0") ? 8 : 4;

  reg     divided;
  reg     started;
  reg     align_seen;
  integer half;
  integer slip;

  initial begin
    divided    = 1'b0;
    started    = 1'b0;
    align_seen = 1'b0;
    half       = 0;
    slip       = 0;
  end

  // ALIGNWD slips the output by one input cycle
  always @(CLKI or posedge RST) begin
    if (RST === 1'b1) begin
      divided    = 1'b0;
      started    = 1'b0;
      align_seen = 1'b0;
      half       = 0;
      slip       = 0;
    end else if (!started) begin
      if (CLKI === 1'b1) begin
        started = 1'b1;
        half    = 0;
        divided = 1'b1;
      end
    end else begin
      if (CLKI === 1'b1 && ALIGNWD === 1'b1 && !align_seen)
        slip = 2;
      if (CLKI === 1'b1)
        align_seen = (ALIGNWD === 1'b1);
      if (slip > 0)
        slip = slip - 1;
      else begin
        half    = (half + 1) % HALVES;
        divided = (half < (HALVES + 1) / 2);
      end
    end
  end

  assign CDIVX = divided;

endmodule

// verilator lint_on BLKSEQ
