// Link receiver logic behind the deserializer.
// A gearbox cuts the deserialized bits into 10-bit code groups at the boundary
// set by the last comma, and the eye search steps the input delay while it judges
// the decoded stream. While the link is locked the parser writes fragments into a
// FIFO that the core side reads by descriptor.
module link_logic
  import evb_pkg::*;
#(
  parameter int EYE_TAP_CYCLES = 256
) (
  // link side
  input  logic       sclk,
  input  logic       link_reset,
  input  logic [3:0] sampled,          // sampled[3] is the oldest bit
  output logic       delay_load_n,
  output logic       delay_move,
  output logic       delay_direction,
  output logic [6:0] delay_tap,

  // core side
  input  logic core_clk,
  input  logic core_reset,
  output logic aligned,           // core domain level
  output logic fragment_valid,
  input  logic fragment_ready,
  output fragment_desc_t fragment,
  output logic data_valid,        // payload words of the oldest complete fragment, 8 bytes each
  input  logic data_ready,
  output logic [63:0] data,       // first payload byte in [63:56]
  output logic count_fragment,    // one-cycle pulses in the core domain
  output logic count_crc_error,
  output logic count_code_error,
  output logic count_overflow,
  output logic count_realign
);

  // code groups and bytes
  logic       symbol_valid, comma_kept, comma_moved, locked, search_started;
  logic [9:0] symbol;
  logic       byte_valid, control, code_error, symbol_error;
  logic [7:0] value;

  // The side reset is asserted without sclk, for the deserializer and the aligned flag. The logic
  // takes clocked copies, because a reset that arrives inside the setup window of an sclk edge
  // would tear the FIFO pointers that it steers, and those outlive the reset.
  logic logic_reset;

  reset_pipe logic_reset_copy (.clk(sclk), .reset_in(link_reset), .reset_out(logic_reset));

  link_gearbox gearbox (
    .clk(sclk), .reset(logic_reset), .bits(sampled), .hold(locked),
    .symbol_valid, .symbol, .comma_kept, .comma_moved);

  dec8b10b decoder (
    .clk(sclk), .reset(logic_reset), .symbol_valid, .symbol,
    .byte_valid, .value, .control, .code_error);

  assign symbol_error = byte_valid &&
                        (code_error || (control && value != K28_5 && value != K27_7 && value != K29_7));

  // eye search
  link_eye #(.TAP_CYCLES(EYE_TAP_CYCLES)) eye (
    .clk(sclk), .reset(logic_reset), .symbol_error, .comma_kept, .comma_moved,
    .delay_load_n, .delay_move, .delay_direction, .tap(delay_tap),
    .locked, .search_started);

  // fragments into the FIFO
  logic        write_word, write_commit, write_abort, write_room;
  /* verilator lint_off SYNCASYNCNET */
  logic        write_flush;          // FIFO link side, and sampled into the parser's reset
  logic        read_flush;           // FIFO core side, and the reset of the count crossings
  /* verilator lint_on SYNCASYNCNET */
  logic [63:0] word;
  logic [15:0] patch;
  logic        fragment_done, crc_error, overflow;

  // The parser has its own copy of its reset beside it. The FIFO's flush register sits with the
  // FIFO and its crossings, and took a long wire to reach the parser directly.
  logic parser_reset;

  reset_pipe parser_reset_copy (.clk(sclk), .reset_in(link_reset || write_flush), .reset_out(parser_reset));

  link_parser parser (
    .clk(sclk), .reset(parser_reset), .enable(locked),
    .byte_valid, .value, .control, .code_error,
    .write_word, .word, .write_commit, .patch, .write_abort, .write_room,
    .count_fragment(fragment_done), .count_crc_error(crc_error), .count_overflow(overflow));

  link_fifo fifo (
    .write_clk(sclk), .write_word, .word, .write_commit, .patch, .write_abort,
    .write_room, .write_flush,
    .read_clk(core_clk), .read_reset(core_reset), .read_flush,
    .fragment_valid, .fragment_ready, .fragment, .data_valid, .data_ready, .data);

  // status into the core domain
  // The flag is cleared at once by the side reset, which can stop sclk with the eye still locked.
  // It stays clear until the reset ends, and by then the clocked reset has left the eye searching.
  logic aligned_flag;

  always_ff @(posedge sclk or posedge link_reset)
    if (link_reset) aligned_flag <= 1'b0;
    else            aligned_flag <= locked;

  sync_bit aligned_sync (.clk(core_clk), .reset(core_reset), .d(aligned_flag), .q(aligned));

  logic [4:0] link_events, core_pulses;

  assign link_events = {search_started, overflow, symbol_error && locked, crc_error, fragment_done};

  // Code errors can come every other symbol, so their count has room for a burst.
  // The other events are far apart and cross as toggles. The core side of each count
  // stays in reset until the link side flush has been seen, as the FIFO's core side does.
  // A simulation that starts registers at random clears the link side count only at its
  // first sclk edge, which comes after the core reset at power-up.
  for (genvar i = 0; i < 5; i++) begin : g_count
    link_event_sync #(.WIDTH(i == 2 ? 3 : 1)) count_sync (
      .source_clk(sclk), .source_reset(write_flush), .source_event(link_events[i]),
      .destination_clk(core_clk), .destination_reset(read_flush), .destination_pulse(core_pulses[i]));
  end

  assign {count_realign, count_overflow, count_code_error, count_crc_error, count_fragment} = core_pulses;

endmodule
