// Store controller (interface fixed; body to be written)
module store_ctrl
  import evb_pkg::*;
(
  input  logic clk,                 // core
  input  logic reset,
  input  logic sram_clk,
  input  logic sram_reset,
  input  logic sram_capture_clk,    // PLL_UR CLKOS, phase set by the I/O budget

  input  logic write_valid,
  output logic write_ready,
  input  store_write_t write_request,
  output logic written_valid,       // one per stored packet, in write order
  output logic [SLOT_W-1:0] written_slot,

  input  logic read_valid,
  output logic read_ready,
  input  store_read_t read_request,
  output logic read_data_valid,
  input  logic read_data_ready,
  output store_read_data_t read_data,
  output logic read_failed,         // sram reset: every outstanding read of this tag has failed
  output logic [3:0] read_failed_tag,
  output logic write_lost,          // sram reset: this written packet was not stored
  output logic [SLOT_W-1:0] write_lost_slot,

  output logic count_corrected,
  output logic count_uncorrectable,

  // SRAM pins, through sram_phy
  output logic [20:0] sram_address,
  inout  wire  [71:0] sram_data,
  output logic sram_chip_enable_n,
  output logic sram_write_enable_n,
  output logic sram_advance_load,
  output logic sram_output_enable_n,
  output logic sram_clock_enable_n,
  output logic [1:0] sram_clock,
  output logic [7:0] sram_byte_write_n
);
endmodule
