// Fragment parser of one link.
// Every byte between SOF and EOF goes into the CRC, a nibble per cycle, and
// through a four-byte delay, so the four bytes still held at EOF are the CRC and
// never reach the FIFO. The bytes that leave the delay are packed into words, the
// header word first, and a fragment is committed after its end by writing its
// kept length and status over the header length field. An overflow or loss of
// lock drops the fragment.
module link_parser
  import evb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,            // link locked

  input  logic        byte_valid,
  input  logic [7:0]  value,
  input  logic        control,
  input  logic        code_error,

  output logic        write_word,
  output logic [63:0] word,
  output logic        write_commit,
  output logic [15:0] patch,             // kept length and status, over the header length field
  output logic        write_abort,
  input  logic        write_room,

  output logic        count_fragment,
  output logic        count_crc_error,
  output logic        count_overflow
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [3:0] nibble);
    logic [31:0] next;
    next = crc ^ {28'd0, nibble};
    for (int i = 0; i < 4; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  typedef enum logic [1:0] {IDLE, BODY, SKIP} state_t;

  state_t      state;
  logic [12:0] position;                 // bytes since SOF less the 12 of header and CRC
  logic [11:0] limit;                    // position that truncates
  logic [15:0] length_field;
  logic        oversize, code_seen, any_word;
  logic [31:0] delay_line;
  logic [2:0]  lane;
  logic [31:0] crc;
  logic        high_nibble;
  logic [63:0] packed_word;

  // Taken from the position one cycle after it changes. Code groups are at least
  // two cycles apart while the link is locked, so they are always current.
  logic        at_limit, delay_full, length_good;
  logic        header_done;
  logic [11:0] kept;                     // at most 2,048

  logic       start_of_fragment, end_of_fragment, data_byte, started, byte_bad;
  logic [7:0] byte_value;
  logic       truncate, ended, stored, flush, overflow;
  logic       word_request, flush_request, commit_request;
  logic [3:0] end_status;

  assign header_done = !position[12];

  always_ff @(posedge clk) begin
    at_limit    <= header_done && position[11:0] == limit;
    delay_full  <= $signed(position) >= -13'sd8;
    kept        <= header_done ? position[11:0] : 12'd0;
    length_good <= header_done && {4'd0, position[11:0]} == length_field;
  end

  // symbol classes, one stage after the decoder
  always_ff @(posedge clk)
    if (reset) begin
      start_of_fragment <= 1'b0;
      end_of_fragment   <= 1'b0;
      data_byte         <= 1'b0;
    end else begin
      start_of_fragment <= byte_valid && control && !code_error && value == K27_7;
      end_of_fragment   <= byte_valid && control && !code_error && value == K29_7;
      data_byte         <= byte_valid && !(control && !code_error && (value == K27_7 || value == K29_7));
      byte_value        <= value;
      byte_bad          <= control || code_error;
      started           <= start_of_fragment;
    end

  // fragment end and what it keeps
  assign truncate = state == BODY && data_byte && at_limit;
  assign ended    = state == BODY && (start_of_fragment || end_of_fragment || truncate);
  assign stored   = state == BODY && data_byte && !at_limit && delay_full;

  always_comb begin
    end_status = '0;
    end_status[FRAG_CODE_ERROR] = code_seen;
    end_status[FRAG_TRUNCATED]  = oversize || !end_of_fragment;
    if (end_of_fragment) begin
      end_status[FRAG_CRC_ERROR]    = crc != CRC_RESIDUE;
      end_status[FRAG_LENGTH_ERROR] = !header_done || !length_good;
    end
  end

  // A word is written in the cycle after its last byte, from the packed word.
  // The last partial word of a fragment goes the same way, and the commit
  // follows one cycle later.
  assign flush      = ended && (lane != 3'd0 || !any_word);
  assign write_word = word_request;
  assign word       = packed_word;
  assign overflow   = word_request && !write_room;

  always_ff @(posedge clk)
    if (reset || !enable) begin
      state          <= IDLE;
      word_request   <= 1'b0;
      commit_request <= 1'b0;
      write_commit   <= 1'b0;
    end else begin
      word_request   <= (stored && lane == 3'd7) || flush;
      commit_request <= ended;
      write_commit   <= commit_request && !overflow;

      // an overflow on the last word of the previous fragment leaves this one alone
      if (start_of_fragment)
        state <= BODY;
      else if (overflow && !flush_request)
        state <= SKIP;
      else if (ended && truncate)
        state <= SKIP;
      else if (ended)
        state <= IDLE;
    end

  // Fragment contents take no reset or lock, because every SOF sets them up again and only
  // the state above lets them reach the FIFO. That keeps the reset on a dozen registers.
  always_ff @(posedge clk) begin
    flush_request <= flush;
    if (ended)
      patch <= {kept, end_status};

    high_nibble <= 1'b0;
    if (high_nibble)
      crc <= crc_step(crc, byte_value[7:4]);

    if (state == BODY && data_byte && !truncate) begin
      position    <= position + 1'b1;
      crc         <= crc_step(crc, byte_value[3:0]);
      high_nibble <= 1'b1;
      if (byte_bad)
        code_seen <= 1'b1;
      if (position == -13'sd8 || position == -13'sd7)
        length_field <= {length_field[7:0], byte_value};
      if (position == -13'sd5) begin
        oversize <= length_field > 16'(MAX_FRAGMENT_BYTES);
        limit    <= length_field > 16'(MAX_FRAGMENT_BYTES) ? 12'(MAX_FRAGMENT_BYTES) : length_field[11:0];
      end
      delay_line <= {delay_line[23:0], byte_value};
    end

    // a new fragment, possibly right after the one this SOF cut
    if (start_of_fragment) begin
      position  <= -13'sd12;
      crc       <= '1;
      code_seen <= 1'b0;
      oversize  <= 1'b0;
    end
  end

  // lane counter and the words written so far
  always_ff @(posedge clk)
    if (start_of_fragment || reset) begin
      lane     <= '0;
      any_word <= 1'b0;
    end else if (stored) begin
      lane <= lane + 1'b1;
      if (lane == 3'd7)
        any_word <= 1'b1;
    end

  // Byte lanes, cleared when a word starts. A new fragment clears them one cycle
  // after its SOF, once the last word of a fragment cut by that SOF is written.
  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic clear;
    if (k == 0) begin : g_first
      assign clear = started;
    end else begin : g_rest
      assign clear = started || (stored && lane == 3'd0);
    end

    always_ff @(posedge clk)
      if (clear)
        packed_word[63 - 8*k -: 8] <= '0;
      else if (stored && lane == 3'(k))
        packed_word[63 - 8*k -: 8] <= delay_line[31:24];
  end

  // a commit still pending when lock or reset goes is dropped with the rest
  assign write_abort     = reset || !enable || overflow;
  assign count_fragment  = write_commit && !write_abort;
  assign count_crc_error = count_fragment && patch[FRAG_CRC_ERROR];
  assign count_overflow  = overflow && enable && !reset;

endmodule
