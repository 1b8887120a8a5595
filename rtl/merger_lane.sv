// Copy lane of the event merger for eight links
//
// A copy job walks its link mask in ascending order and writes, for each fragment, the 8-byte
// fragment header and then the payload words into consecutive event words, one per granted cycle.
// A discard job reads one fragment's words without writing them. The descriptor is taken from its
// link together with the last payload word.
module merger_lane
  import evb_pkg::*;
#(
  parameter int FIRST_LINK  = 0,
  parameter int BUFFER_ROWS = 3072,
  parameter int ROW_W       = 12,
  parameter int OFFSET_W    = 13
) (
  input  logic clk,
  input  logic reset,

  // jobs
  input  logic copy_start,
  input  logic [7:0] copy_mask,
  input  logic [OFFSET_W-1:0] copy_offset,  // event word of the first fragment header
  input  logic [ROW_W-1:0] copy_row,        // buffer row of that word
  input  logic [15:0] event_low,
  input  logic discard_start,
  input  logic [2:0] discard_link,
  output logic busy,
  output logic [7:0] claimed,
  output logic discarded,

  // links
  input  fragment_desc_t [7:0] fragment,
  input  logic [7:0] data_valid,
  output logic [7:0] data_ready,
  output logic [7:0] fragment_ready,
  input  logic [7:0][63:0] data,

  // event buffer
  input  logic [OFFSET_W-1:0] room_rows,    // event rows that may be written
  output logic write_request,
  input  logic write_grant,
  output logic write_column,
  output logic [ROW_W-1:0] write_row,
  output logic [63:0] write_data,
  output logic [OFFSET_W-1:0] position
);

  logic discarding, in_fragment, header_pending;
  logic [7:0] remaining;
  logic [2:0] link;
  logic [8:0] words_left;
  logic [ROW_W-1:0] copy_row_current;

  // next link of the mask
  logic [2:0] next_link;
  always_comb begin
    next_link = '0;
    for (int i = 7; i >= 0; i--)
      if (remaining[i]) next_link = 3'(i);
  end

  // current fragment
  /* verilator lint_off UNUSEDSIGNAL */  // the event number comes from the decision
  fragment_desc_t current;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0] payload_words;
  logic room, step, last_word;

  assign write_request = in_fragment && !discarding && room && (header_pending || data_valid[link]);

  always_comb begin
    current       = fragment[link];
    payload_words = 9'((13'(current.length) + 13'd7) >> 3);
    room          = {1'b0, position[OFFSET_W-1:1]} < room_rows;

    write_column = position[0];
    write_row    = copy_row_current;
    write_data   = header_pending
                   ? {8'(FIRST_LINK + int'(link)), 4'd0, current.status, current.flags,
                      4'd0, current.length, event_low}
                   : data[link];

    step = in_fragment && (discarding ? (header_pending || data_valid[link]) : write_request && write_grant);
    last_word = header_pending ? payload_words == '0 : words_left == 9'd1;

    data_ready     = '0;
    fragment_ready = '0;
    if (step && !header_pending) data_ready[link] = 1'b1;
    if (step && last_word) fragment_ready[link] = 1'b1;

    busy    = in_fragment || remaining != '0;
    claimed = remaining;
    if (in_fragment) claimed[link] = 1'b1;
  end

  always_ff @(posedge clk)
    if (reset) begin
      in_fragment <= 1'b0;
      remaining   <= '0;
      discarding  <= 1'b0;
      discarded   <= 1'b0;
    end else begin
      discarded <= step && last_word && discarding;

      // jobs
      if (copy_start) begin
        remaining        <= copy_mask;
        discarding       <= 1'b0;
        position         <= copy_offset;
        copy_row_current <= copy_row;
      end else if (discard_start) begin
        remaining  <= 8'(1) << discard_link;
        discarding <= 1'b1;
      end else if (!in_fragment && remaining != '0) begin
        link           <= next_link;
        remaining[next_link] <= 1'b0;
        in_fragment    <= 1'b1;
        header_pending <= 1'b1;
      end

      // one word
      if (step) begin
        if (header_pending) begin
          header_pending <= 1'b0;
          words_left     <= payload_words;
        end else words_left <= words_left - 9'd1;
        if (last_word) in_fragment <= 1'b0;

        if (!discarding) begin
          position <= position + 1'b1;
          if (position[0]) copy_row_current <= copy_row_current == ROW_W'(BUFFER_ROWS - 1) ? '0 : copy_row_current + 1'b1;
        end
      end
    end

endmodule
