// Link receiver: the input delay and 1:4 deserializer of the pad, and the logic behind them
module link_rx
  import evb_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  // Only names the instance, every link behaves alike.
  parameter int LINK = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int EYE_TAP_CYCLES = 256
) (
  // link side
  input  logic pad,               // LVDS input buffer output
  input  logic eclk,              // 150 MHz edge clock of this side
  input  logic sclk,              // 75 MHz link clock of this side
  input  logic link_reset,        // asserted at once, released on sclk; detector clock loss or host command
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

  link_logic #(.EYE_TAP_CYCLES(EYE_TAP_CYCLES)) receiver (
    .sclk, .link_reset, .sampled, .delay_load_n, .delay_move, .delay_direction, .delay_tap,
    .core_clk, .core_reset, .aligned,
    .fragment_valid, .fragment_ready, .fragment, .data_valid, .data_ready, .data,
    .count_fragment, .count_crc_error, .count_code_error, .count_overflow, .count_realign);

endmodule
