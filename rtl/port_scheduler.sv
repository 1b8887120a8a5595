// Port scheduler (interface fixed; body to be written)
module port_scheduler
  import evb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [PORTS-1:0] port_reset,        // core-domain view of each tx port reset

  // fresh frames from the segmenter
  output logic [PORTS-1:0][11:0] direct_room,
  input  logic frame_valid,
  output logic frame_ready,
  input  logic [127:0] frame_data,
  input  logic frame_last,
  input  frame_meta_t frame_meta,

  // frames into each MAC
  output logic [PORTS-1:0] tx_valid,
  input  logic [PORTS-1:0] tx_ready,
  output logic [PORTS-1:0][63:0] tx_data,     // first byte in [63:56]
  output logic [PORTS-1:0] tx_last,
  output logic [PORTS-1:0][2:0] tx_last_bytes, // bytes in the last beat minus one

  // accounting
  output logic sent_valid,
  output logic [SLOT_W-1:0] sent_slot,
  output logic [PORTS-1:0] count_frame
);
endmodule
