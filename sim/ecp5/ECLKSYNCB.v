// Behavioural model of the ECP5 ECLKSYNCB for simulation only
`timescale 1ns / 1ps

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // stop and restart while the clock is low, stopped until the first low phase
  reg stopped;

  initial stopped = 1'b1;

  always @(negedge ECLKI)
    stopped <= (STOP === 1'b1);

  assign ECLKO = ECLKI & !stopped;

endmodule
