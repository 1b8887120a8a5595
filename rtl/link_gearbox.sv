// Link gearbox, four bits per sclk cycle into 10-bit code groups.
// We keep the newest bits in a short history and count how many of them are not
// yet part of a code group; a code group leaves whenever ten are waiting. A comma
// found at any bit position sets that count so that its code group starts the
// next symbol, so the symbol boundary follows the last comma seen. While the link
// is locked a comma off the boundary is only reported, because a bit error can
// look like a comma and must not shift every symbol after it.
module link_gearbox (
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] bits,           // bits[3] is the oldest
  input  logic       hold,           // keep the boundary
  output logic       symbol_valid,
  output logic [9:0] symbol,         // abcdei fghj, a first on the wire
  output logic       comma_kept,     // comma on the current boundary
  output logic       comma_moved     // comma on another boundary, now followed
);

  logic [3:0]  bits_held;
  logic [8:0]  history;              // newest bit in bit 0
  logic [3:0]  waiting;              // bits not yet in a code group
  logic [12:0] next_history;
  logic [3:0]  next_waiting, grown;
  logic [3:0]  comma_at;             // comma whose bit a is at age 6 + k
  logic        comma_found, moved;

  assign next_history = {history, bits_held};
  assign grown = waiting + 4'd4;

  // comma search over the four new start positions
  always_comb begin
    for (int k = 0; k < 4; k++)
      comma_at[k] = next_history[6 + k -: 7] == 7'b0011111 || next_history[6 + k -: 7] == 7'b1100000;
    comma_found = |comma_at;
    next_waiting = grown;
    for (int k = 0; k < 4; k++)
      if (comma_at[k])
        next_waiting = 4'(7 + k);
    moved = comma_found && next_waiting != grown;
    if (hold)
      next_waiting = grown;
  end

  always_ff @(posedge clk) begin
    bits_held <= bits;
    history   <= next_history[8:0];
    case (next_waiting)
      4'd11:   symbol <= next_history[10:1];
      4'd12:   symbol <= next_history[11:2];
      4'd13:   symbol <= next_history[12:3];
      default: symbol <= next_history[9:0];
    endcase
  end

  always_ff @(posedge clk)
    if (reset) begin
      waiting      <= '0;
      symbol_valid <= 1'b0;
      comma_kept   <= 1'b0;
      comma_moved  <= 1'b0;
    end else begin
      comma_kept  <= comma_found && !moved;
      comma_moved <= moved;

      symbol_valid <= next_waiting >= 4'd10;
      if (next_waiting >= 4'd10)
        waiting <= next_waiting - 4'd10;
      else
        waiting <= next_waiting;
    end

endmodule
