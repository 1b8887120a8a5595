// SECDED (72,64) encoder and decoder of the store words
//
// Data bit j sits at Hamming position p(j), the j-th integer from 3 up that is not a power
// of two. Check bit i (0 to 6) is the parity of the data bits whose position has bit i set,
// and check bit 7 is the parity of all 64 data bits and check bits 0 to 6. The decoder
// registers the syndrome and the overall parity, then corrects in the cycle after.

package secded_pkg;

  function automatic logic [6:0] position(input int bit_index);
    int count;
    count = 0;
    for (int p = 3; p < 128; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == bit_index) return 7'(p);
        count++;
      end
    end
    return 7'd0;
  endfunction

  function automatic logic [6:0] hamming_checks(input logic [63:0] data);
    logic [6:0] checks;
    logic [6:0] place;
    checks = '0;
    for (int j = 0; j < 64; j++) begin
      place = position(j);
      for (int i = 0; i < 7; i++)
        if (place[i]) checks[i] ^= data[j];
    end
    return checks;
  endfunction

  // Check bit 7 is the parity of the data and check bits 0 to 6. A data bit enters it once
  // directly and once through each check bit it feeds, so only the bits whose position has
  // an even number of ones remain, and the encoder takes it from the data alone.
  function automatic logic [63:0] overall_mask();
    for (int j = 0; j < 64; j++)
      overall_mask[j] = !(^position(j));
  endfunction

endpackage


module secded_encode
  import secded_pkg::*;
(
  input  logic [63:0] data,
  output logic [71:0] word
);

  localparam logic [63:0] OVERALL = overall_mask();

  logic [6:0] checks;

  assign checks = hamming_checks(data);
  assign word   = {^(data & OVERALL), checks, data};

endmodule


module secded_decode
  import secded_pkg::*;
(
  input  logic        clk,
  input  logic        enable,     // advance the syndrome register
  input  logic [71:0] word,
  output logic [63:0] data,       // corrected, one cycle after word
  output logic        corrected,
  output logic        uncorrectable
);

  // syndrome stage
  logic [63:0] data_held;
  logic [6:0]  syndrome;
  logic        parity_error;

  always_ff @(posedge clk)
    if (enable) begin
      data_held    <= word[63:0];
      syndrome     <= hamming_checks(word[63:0]) ^ word[70:64];
      parity_error <= ^word;
    end

  // correction stage
  logic [63:0] flip;
  logic        data_position;

  always_comb begin
    flip = '0;
    data_position = 1'b0;
    for (int j = 0; j < 64; j++)
      if (syndrome == position(j)) begin
        flip[j] = parity_error;
        data_position = 1'b1;
      end
  end

  // A bad overall parity with a syndrome beyond position 71 is an odd number of
  // errors above one, so it is reported rather than miscorrected.
  logic check_position;
  assign check_position = (syndrome & (syndrome - 7'd1)) == 7'd0;

  assign data          = data_held ^ flip;
  assign corrected     = parity_error && (data_position || check_position);
  assign uncorrectable = parity_error ? !(data_position || check_position) : (syndrome != 7'd0);

endmodule
