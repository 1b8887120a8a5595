// Local copy of a domain reset, two registers from the unit it feeds
module reset_pipe (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  // Starts set, as the configuration loads it, so that the unit is in reset from the first
  // edge. keep stops synthesis from merging the copies back into one chip-wide net.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] stage = 2'b11;
  /* verilator lint_on PROCASSINIT */
  (* keep *) always_ff @(posedge clk) stage <= {stage[0], reset_in};
  assign reset_out = stage[1];

endmodule
