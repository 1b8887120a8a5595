// Ones-complement sum of a payload chunk, eight 16-bit words per beat
//
// Each beat is reduced to two vectors in a carry-save tree, the two are added in the next
// stage, and the result is accumulated in 27 bits without folding. The end-around carries
// are folded once, after the chunk's last beat. The sum of a chunk appears five cycles
// after its last beat.
module segmenter_checksum (
  input  logic         clk,
  input  logic         reset,
  input  logic         beat_valid,
  input  logic [127:0] beat,
  input  logic         beat_first,   // first beat of a chunk
  input  logic         beat_last,    // last beat of a chunk
  output logic         sum_valid,
  output logic [15:0]  sum           // folded, not complemented
);

  // 720 words of 0xFFFF (1,440 bytes) stay below 2^26.
  localparam int ACCUMULATOR_W = 27;
  localparam int TREE_W = 19;

  typedef logic [TREE_W-1:0] tree_t;
  typedef logic [ACCUMULATOR_W-1:0] accumulator_t;

  function automatic tree_t add3_sum(input tree_t a, input tree_t b, input tree_t c);
    return a ^ b ^ c;
  endfunction

  function automatic tree_t add3_carry(input tree_t a, input tree_t b, input tree_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // beat tree, eight words to two
  tree_t word [8];
  tree_t level1_sum [2], level1_carry [2];
  tree_t level2_sum [2], level2_carry [2];
  tree_t level3_sum, level3_carry, level4_sum, level4_carry;

  always_comb begin
    for (int i = 0; i < 8; i++)
      word[i] = tree_t'(beat[127 - 16*i -: 16]);

    level1_sum[0]   = add3_sum(word[0], word[1], word[2]);
    level1_carry[0] = add3_carry(word[0], word[1], word[2]);
    level1_sum[1]   = add3_sum(word[3], word[4], word[5]);
    level1_carry[1] = add3_carry(word[3], word[4], word[5]);

    level2_sum[0]   = add3_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_carry[0] = add3_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_sum[1]   = add3_sum(level1_carry[1], word[6], word[7]);
    level2_carry[1] = add3_carry(level1_carry[1], word[6], word[7]);

    level3_sum   = add3_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
    level3_carry = add3_carry(level2_sum[0], level2_carry[0], level2_sum[1]);

    level4_sum   = add3_sum(level3_sum, level3_carry, level2_carry[1]);
    level4_carry = add3_carry(level3_sum, level3_carry, level2_carry[1]);
  end

  // tree register
  logic  tree_valid, tree_first, tree_last;
  tree_t tree_sum, tree_carry;

  always_ff @(posedge clk) begin
    tree_valid <= beat_valid && !reset;
    tree_first <= beat_first;
    tree_last  <= beat_last;
    tree_sum   <= level4_sum;
    tree_carry <= level4_carry;
  end

  // pair resolution
  logic pair_valid, pair_first, pair_last;
  logic [TREE_W-1:0] pair;

  always_ff @(posedge clk) begin
    pair_valid <= tree_valid && !reset;
    pair_first <= tree_first;
    pair_last  <= tree_last;
    pair       <= tree_sum + tree_carry;
  end

  // accumulator
  accumulator_t total;
  logic total_ready, folded_ready;

  always_ff @(posedge clk) begin
    total_ready <= pair_valid && pair_last && !reset;
    if (pair_valid)
      total <= (pair_first ? '0 : total) + accumulator_t'(pair);
  end

  // folds
  logic [16:0] folded;

  always_ff @(posedge clk) begin
    folded_ready <= total_ready && !reset;
    sum_valid    <= folded_ready && !reset;
    if (total_ready)
      folded <= {1'b0, total[15:0]} + 17'(total[ACCUMULATOR_W-1:16]);
    if (folded_ready)
      sum <= folded[15:0] + 16'(folded[16]);
  end

endmodule
