// Gigabit MAC with RGMII (interface fixed; body to be written)
module gige_mac
  import evb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic core_clk,
  input  logic core_reset,
  input  logic tx_clk,              // 125 MHz
  input  logic tx_reset,
  input  logic rx_clk,              // from rgmii_rxc through the PCLK input
  input  logic rx_reset,
  input  port_address_t address,    // core domain, static while running
  input  logic [15:0] control_udp_port,

  // transmit, core side
  input  logic tx_valid,
  output logic tx_ready,
  input  logic [63:0] tx_data,
  input  logic tx_last,
  input  logic [2:0] tx_last_bytes,

  // received control messages, core side: UDP payload with its source
  output logic rx_valid,
  input  logic rx_ready,
  output logic [63:0] rx_data,
  output logic rx_last,
  output logic [2:0] rx_last_bytes,
  output logic [31:0] rx_source_ip,   // valid with rx_valid
  output logic [15:0] rx_source_port,

  // RGMII pins
  output logic rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic rgmii_tx_ctl,
  input  logic [3:0] rgmii_rxd,
  input  logic rgmii_rx_ctl,

  // core-domain pulses
  output logic count_tx_frame,
  output logic count_rx_frame,
  output logic count_rx_error,
  output logic count_rx_dropped,
  output logic count_arp_reply
);
endmodule
