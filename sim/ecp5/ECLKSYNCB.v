// Behavioural model of the ECP5 ECLKSYNCB for simulation only
`timescale 1ns / 1ps

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // stop and restart while the clock is low
  reg stopped;

  initial stopped = 1'b0;

  always @(negedge ECLKI)
    stopped <= (STOP === 1'b1);

  assign ECLKO = ECLKI & !stopped;

endmodule
