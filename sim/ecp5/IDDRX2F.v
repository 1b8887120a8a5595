// Behavioural model of the ECP5 1:4 input deserializer, Q0 the oldest bit
`timescale 1ps / 1ps
module IDDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  // The global set/reset is not modelled.
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q0,
  output reg  Q1,
  output reg  Q2,
  output reg  Q3
);

  reg  [5:0] history;                // newest sample in bit 0
  reg  [3:0] word;
  reg  [1:0] slip;
  wire [6:0] samples = {history, D};

  initial begin
    history = 6'd0;
    word    = 4'd0;
    slip    = 2'd0;
  end

  // Samples on both ECLK edges. The word is taken at the ECLK falling edge in the
  // low half of SCLK, half an ECLK period away from the SCLK edge that loads Q.
  always @(posedge ECLK or negedge ECLK) begin
    history <= samples[5:0];
    if (!ECLK && !SCLK)
      case (slip)
        2'd0:    word <= samples[3:0];
        2'd1:    word <= samples[4:1];
        2'd2:    word <= samples[5:2];
        default: word <= samples[6:3];
      endcase
  end

  // ALIGNWD moves the word boundary one bit earlier
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      {Q0, Q1, Q2, Q3} <= 4'd0;
      slip <= 2'd0;
    end else begin
      {Q0, Q1, Q2, Q3} <= word;
      if (ALIGNWD)
        slip <= slip + 2'd1;
    end

endmodule
