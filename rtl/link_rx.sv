// Link receiver (interface fixed; body to be written)
module link_rx
  import evb_pkg::*;
#(
  parameter int LINK = 0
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
endmodule
