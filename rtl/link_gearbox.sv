// Link gearbox, four bits per sclk cycle into 10-bit code groups.
// We keep the newest bits in a short history and count how many of them are not
// yet part of a code group; a code group leaves whenever ten are waiting. Commas
// are searched at every bit position, and a comma found in one cycle sets that
// count in the next, so that its code group starts the next symbol. While the
// link is locked a comma off the boundary is only reported, because a bit error
// can look like a comma and must not shift every symbol after it.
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
  logic [9:0]  history;              // newest bit in bit 0
  logic [13:0] next_history;
  logic [3:0]  grown, grown_wrapped;  // bits not yet in a code group, and that plus ten
  logic [3:0]  next_waiting, comma_start, left;
  logic [3:0]  comma_at;             // comma whose bit a is at age 6 + k
  logic        comma_seen, on_boundary;

  assign next_history = {history, bits_held};

  // comma search over the four new start positions
  always_comb
    for (int k = 0; k < 4; k++)
      comma_at[k] = next_history[6 + k -: 7] == 7'b0011111 || next_history[6 + k -: 7] == 7'b1100000;

  // the comma seen last cycle has aged by four bits
  assign on_boundary  = comma_start == grown || comma_start == grown_wrapped;
  assign next_waiting = comma_seen && !on_boundary && !hold ? comma_start : grown;
  assign left         = next_waiting >= 4'd10 ? next_waiting - 4'd10 : next_waiting;

  always_ff @(posedge clk) begin
    bits_held <= bits;
    history   <= next_history[9:0];
    case (next_waiting)
      4'd11:   symbol <= next_history[10:1];
      4'd12:   symbol <= next_history[11:2];
      4'd13:   symbol <= next_history[12:3];
      4'd14:   symbol <= next_history[13:4];
      default: symbol <= next_history[9:0];
    endcase
  end

  always_ff @(posedge clk)
    if (reset) begin
      grown         <= 4'd4;
      grown_wrapped <= 4'd14;
      comma_seen    <= 1'b0;
      symbol_valid  <= 1'b0;
      comma_kept    <= 1'b0;
      comma_moved   <= 1'b0;
    end else begin
      comma_seen  <= comma_at != 4'd0;
      comma_start <= comma_at[3] ? 4'd14 : comma_at[2] ? 4'd13 : comma_at[1] ? 4'd12 : 4'd11;
      comma_kept  <= comma_seen && on_boundary;
      comma_moved <= comma_seen && !on_boundary;

      symbol_valid  <= next_waiting >= 4'd10;
      grown         <= left + 4'd4;
      grown_wrapped <= left + 4'd14;

    end

endmodule
