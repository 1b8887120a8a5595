// Fresh segmenter (interface fixed; body to be written)
module fresh_segmenter
  import evb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  evb_config_t config_in,
  input  logic table_write_valid,
  input  table_write_t table_write,

  // events from the merger
  input  logic event_valid,
  output logic event_ready,
  input  event_desc_t event_desc,
  input  logic word_valid,
  output logic word_ready,
  input  logic [127:0] word,
  input  logic word_last,

  // index allocation
  input  logic allocate_ready,
  output logic allocate_valid,
  output logic [31:0] allocate_esn,
  output logic [DEST_W-1:0] allocate_destination,
  output logic [15:0] allocate_packets,
  output logic [8:0]  allocate_stride,
  input  logic [STORE_ADDR_W-1:0] allocate_base,
  output logic close_valid,
  output logic [STORE_ADDR_W-1:0] close_end,

  // store writes
  output logic store_valid,
  input  logic store_ready,
  output store_write_t store_write,

  // frames to the port scheduler
  input  logic [PORTS-1:0][11:0] direct_room,  // free 128-bit beats in each direct queue
  output logic frame_valid,
  input  logic frame_ready,
  output logic [127:0] frame_data,             // first frame byte in [127:120]
  output logic frame_last,
  output frame_meta_t frame_meta,              // held for the whole frame

  output logic count_frame
);
endmodule
