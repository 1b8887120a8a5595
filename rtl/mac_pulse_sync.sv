// Pulse crossing by toggle, for pulses at least four destination cycles apart
module mac_pulse_sync (
  input  logic source_clk,
  input  logic source_pulse,
  input  logic destination_clk,
  output logic destination_pulse
);

  // No reset on either side: a reset of one domain alone would otherwise
  // show up as a toggle and count a pulse that never happened.
  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  (* async_reg = "true" *) logic [2:0] chain = 3'b000;

  always_ff @(posedge source_clk)
    if (source_pulse) toggle <= !toggle;

  always_ff @(posedge destination_clk)
    chain <= {chain[1:0], toggle};
  /* verilator lint_on PROCASSINIT */

  assign destination_pulse = chain[2] ^ chain[1];

endmodule
