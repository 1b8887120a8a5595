// Packet index and release tracker (interface fixed; body to be written)
module packet_index
  import evb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  evb_config_t config_in,

  // allocation at event start, from the segmenter
  output logic allocate_ready,               // index and store have room for the largest event
  input  logic allocate_valid,
  input  logic [31:0] allocate_esn,
  input  logic [DEST_W-1:0] allocate_destination,
  input  logic [15:0] allocate_packets,
  input  logic [8:0]  allocate_stride,
  output logic [STORE_ADDR_W-1:0] allocate_base,  // valid while allocate_ready
  input  logic close_valid,                  // event fully handed to the store
  input  logic [STORE_ADDR_W-1:0] close_end, // first word after the event's region

  // packet accounting
  input  logic written_valid,                // store write acknowledged by the sram side
  input  logic [SLOT_W-1:0] written_slot,
  input  logic sent_valid,                   // frame handed to a port
  input  logic [SLOT_W-1:0] sent_slot,

  // occupancy
  output logic [12:0] index_used,
  output logic [STORE_ADDR_W:0] store_used,
  output logic stall,                        // at the stall levels
  output logic throttle                      // at the throttle levels
);
endmodule
