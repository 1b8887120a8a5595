// Reset synchronizer, asserted asynchronously and released on the clock
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  // The chain starts set, which is where the global set/reset leaves an asynchronously set
  // flip-flop after configuration. A simulation that starts every register at random then
  // still has the domain in reset before its clock has run.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  // keep stops synthesis from merging synchronizers of the same reset placed apart
  (* keep *) always_ff @(posedge clk or posedge reset_in)
    if (reset_in) chain <= '1;
    else          chain <= {chain[STAGES-2:0], 1'b0};

  assign reset_out = chain[STAGES-1];

endmodule
