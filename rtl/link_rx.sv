// Link receiver.
// The pad passes an adjustable delay into a 1:4 deserializer, and a gearbox cuts
// the bits into 10-bit code groups at the boundary set by the last comma. The eye
// search picks the delay tap from the decoded stream, and while the link is locked
// the parser writes fragments into a FIFO that the core side reads by descriptor.
module link_rx
  import evb_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  // Only names the instance, every link behaves alike.
  parameter int LINK = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  // link side
  input  logic pad,               // LVDS input buffer output
  input  logic eclk,              // 150 MHz edge clock of this side
  input  logic sclk,              // 75 MHz link clock of this side
  input  logic link_reset,        // synchronous to sclk; detector clock loss or host command
  output logic [6:0] delay_tap,   // sclk domain, for the host monitor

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

  // input delay and deserializer
  logic       pad_delayed, delay_load_n, delay_move, delay_direction;
  logic [3:0] sampled;

  /* verilator lint_off PINCONNECTEMPTY */
  // The delay limit flag is not needed, because the search counts its own taps.
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) input_delay (
    .A(pad), .LOADN(delay_load_n), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(pad_delayed), .CFLAG());
  /* verilator lint_on PINCONNECTEMPTY */

  IDDRX2F deserializer (
    .D(pad_delayed), .SCLK(sclk), .ECLK(eclk), .RST(link_reset), .ALIGNWD(1'b0),
    .Q0(sampled[3]), .Q1(sampled[2]), .Q2(sampled[1]), .Q3(sampled[0]));

  // code groups and bytes
  logic       symbol_valid, comma_kept, comma_moved, locked, search_started;
  logic [9:0] symbol;
  logic       byte_valid, control, code_error, symbol_error;
  logic [7:0] value;

  link_gearbox gearbox (
    .clk(sclk), .reset(link_reset), .bits(sampled), .hold(locked),
    .symbol_valid, .symbol, .comma_kept, .comma_moved);

  dec8b10b decoder (
    .clk(sclk), .reset(link_reset), .symbol_valid, .symbol,
    .byte_valid, .value, .control, .code_error);

  assign symbol_error = byte_valid &&
                        (code_error || (control && value != K28_5 && value != K27_7 && value != K29_7));

  // eye search
  link_eye eye (
    .clk(sclk), .reset(link_reset), .symbol_error, .comma_kept, .comma_moved,
    .delay_load_n, .delay_move, .delay_direction, .tap(delay_tap),
    .locked, .search_started);

  // fragments into the FIFO
  logic        write_word, write_commit, write_abort, write_room, write_flush;
  logic [63:0] word;
  logic [15:0] patch;
  logic        fragment_done, crc_error, overflow;

  link_parser parser (
    .clk(sclk), .reset(link_reset || write_flush), .enable(locked),
    .byte_valid, .value, .control, .code_error,
    .write_word, .word, .write_commit, .patch, .write_abort, .write_room,
    .count_fragment(fragment_done), .count_crc_error(crc_error), .count_overflow(overflow));

  link_fifo fifo (
    .write_clk(sclk), .write_word, .word, .write_commit, .patch, .write_abort,
    .write_room, .write_flush,
    .read_clk(core_clk), .read_reset(core_reset),
    .fragment_valid, .fragment_ready, .fragment, .data_valid, .data_ready, .data);

  // status into the core domain
  sync_bit aligned_sync (.clk(core_clk), .reset(core_reset), .d(locked), .q(aligned));

  logic [4:0] link_events, core_pulses;

  assign link_events = {search_started, overflow, symbol_error && locked, crc_error, fragment_done};

  for (genvar i = 0; i < 5; i++) begin : g_count
    link_event_sync count_sync (
      .source_clk(sclk), .source_reset(write_flush), .source_event(link_events[i]),
      .destination_clk(core_clk), .destination_reset(core_reset), .destination_pulse(core_pulses[i]));
  end

  assign {count_realign, count_overflow, count_code_error, count_crc_error, count_fragment} = core_pulses;

endmodule
