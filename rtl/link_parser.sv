// Fragment parser of one link.
// Every byte between SOF and EOF goes into the CRC and through a four-byte delay,
// so the four bytes still held at EOF are the CRC and never reach the FIFO. The
// bytes that leave the delay are packed into words, the header word first, and a
// fragment is committed one cycle after its end by writing its kept length and
// status into the header word. An overflow or loss of lock drops the fragment.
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
  localparam logic [12:0] HEADER_AND_CRC = 13'd12;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] next_byte);
    logic [31:0] next;
    next = crc ^ {24'd0, next_byte};
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  typedef enum logic [1:0] {IDLE, BODY, SKIP} state_t;

  state_t      state;
  logic [12:0] count;                    // bytes since SOF
  logic [12:0] limit;                    // count that truncates
  logic [15:0] length_field;
  logic        oversize, code_seen, any_word;
  logic [31:0] delay_line;
  logic [2:0]  lane;
  logic [31:0] crc;
  logic [63:0] packed_word;

  // Taken from count and crc one cycle after they change. Code groups are at
  // least two cycles apart while the link is locked, so they are always current.
  logic        at_limit, delay_full, header_done, crc_good, length_good;
  logic [11:0] kept;                     // at most 2,048

  logic       start_of_fragment, end_of_fragment, data_byte, started, byte_bad;
  logic [7:0] byte_value;
  logic       truncate, ended, stored, flush, overflow;
  logic       word_request, flush_request, commit_request;
  logic [3:0] end_status;

  always_ff @(posedge clk) begin
    at_limit    <= count == limit;
    delay_full  <= count >= 13'd4;
    header_done <= count >= HEADER_AND_CRC;
    kept        <= count >= HEADER_AND_CRC ? 12'(count - HEADER_AND_CRC) : 12'd0;
    length_good <= count >= HEADER_AND_CRC && {3'd0, count - HEADER_AND_CRC} == length_field;
    crc_good    <= crc == CRC_RESIDUE;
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
      end_status[FRAG_CRC_ERROR]    = !crc_good;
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
      flush_request  <= flush;
      commit_request <= ended;
      write_commit   <= commit_request && !overflow;
      if (ended)
        patch <= {kept, end_status};

      // an overflow on the last word of the previous fragment leaves this one alone
      if (start_of_fragment)
        state <= BODY;
      else if (overflow && !flush_request)
        state <= SKIP;
      else if (ended)
        state <= truncate ? SKIP : IDLE;

      if (state == BODY && data_byte && !truncate) begin
        count <= count + 1'b1;
        crc   <= crc_step(crc, byte_value);
        if (byte_bad)
          code_seen <= 1'b1;
        if (count == 13'd4 || count == 13'd5)
          length_field <= {length_field[7:0], byte_value};
        if (count == 13'd7) begin
          oversize <= length_field > 16'(MAX_FRAGMENT_BYTES);
          limit    <= (length_field > 16'(MAX_FRAGMENT_BYTES) ? 13'(MAX_FRAGMENT_BYTES)
                                                               : length_field[12:0]) + HEADER_AND_CRC;
        end
        delay_line <= {delay_line[23:0], byte_value};
      end

      // a new fragment, possibly right after the one this SOF cut
      if (start_of_fragment) begin
        count     <= '0;
        limit     <= '1;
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
