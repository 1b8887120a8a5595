// Clocks and resets (interface fixed; body to be written)
module clock_reset
  import evb_pkg::*;
(
  input  logic reference_clock,          // 25 MHz, ULC GPLL0 input
  input  logic detector_clock,           // 75 MHz forwarded, LLC GPLL0 input
  input  logic board_reset_n,
  input  logic [PORTS-1:0] rx_clock,     // RGMII RXC, PCLK inputs

  // host requests, core domain pulses
  input  logic full_reset_request,
  input  logic [1:0] link_reset_request,
  input  logic [PORTS-1:0] tx_reset_request,
  input  logic [PORTS-1:0] rx_reset_request,

  output logic core_clock,
  output logic core_reset,
  output logic tx_clock,
  output logic [PORTS-1:0] tx_reset,            // tx domain
  output logic [PORTS-1:0] tx_reset_at_core,    // core domain view
  output logic sram_clock,
  output logic sram_capture_clock,
  output logic sram_reset,
  output logic sram_reset_at_core,
  output logic [1:0] link_eclk,                 // left, right
  output logic [1:0] link_sclk,
  output logic [1:0] link_reset,                // sclk domain
  output logic [1:0] link_reset_at_core,
  output logic [PORTS-1:0] rx_reset,            // rx domain

  // status, core domain
  output logic [3:0] pll_locked,
  output logic detector_clock_present,
  output logic [PORTS-1:0] rx_clock_present,
  output logic [31:0] outage_cycles,            // length of the last detector clock outage
  output logic count_outage
);
endmodule
