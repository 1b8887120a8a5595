// Local copy of a domain reset, two registers from the unit it feeds
module reset_pipe (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  // keep stops synthesis from merging the copies back into one chip-wide net
  logic [1:0] stage;
  (* keep *) always_ff @(posedge clk) stage <= {stage[0], reset_in};
  assign reset_out = stage[1];

endmodule
