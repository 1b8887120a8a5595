// Host registers over QSPI (interface fixed; body to be written)
module host_regs
  import evb_pkg::*;
(
  input  logic clk,                 // core
  input  logic reset,

  // QSPI slave pins, oversampled
  input  logic qspi_sck,
  input  logic qspi_cs_n,
  input  logic [3:0] qspi_io_in,
  output logic [3:0] qspi_io_out,
  output logic [3:0] qspi_io_oe,

  // MDIO master
  output logic mdc,
  input  logic mdio_in,
  output logic mdio_out,
  output logic mdio_oe,

  // configuration
  output evb_config_t config_out,
  output logic table_write_valid,
  output table_write_t table_write,
  output logic full_reset_request,           // host full reset, one pulse
  output logic [1:0] link_reset_request,     // left, right
  output logic [PORTS-1:0] tx_reset_request,
  output logic [PORTS-1:0] rx_reset_request,
  output logic host_interrupt_n,

  // status and counters from the units
  input  logic [31:0] status,
  input  logic [12:0] index_used,
  input  logic [STORE_ADDR_W:0] store_used,
  input  logic [31:0] resume_event,
  input  logic [31:0] outage_cycles,
  input  logic [LINKS-1:0][6:0] delay_tap,
  input  logic [COUNTERS-1:0] count_pulses    // one increment each, COUNT_* map
);
endmodule
