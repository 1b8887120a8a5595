// Request and completion formats of the store-read framer
package framer_pkg;

  import evb_pkg::STORE_ADDR_W;
  import evb_pkg::DEST_W;
  import evb_pkg::PORT_W;

  localparam int FRAMER_TAG_W = 8;

  // One stored packet to read back, as the index describes it
  typedef struct packed {
    logic [STORE_ADDR_W-1:0] address;  // even word address of the stored packet
    logic [31:0] esn;
    logic [15:0] packet_index;
    logic [10:0] frame_bytes;          // expected frame length, destination MAC to end of UDP payload
    logic [DEST_W-1:0] destination;
    logic [PORT_W-1:0] port;           // egress port
    logic [FRAMER_TAG_W-1:0] tag;      // the requester's own, returned in the completion
  } framer_request_t;

  // In order of precedence when a frame has more than one fault
  typedef enum logic [2:0] {
    FRAMER_SENT          = 3'd0,       // passed on unchanged
    FRAMER_READ_FAILED   = 3'd1,       // read failed in an sram reset, issue it again
    FRAMER_UNCORRECTABLE = 3'd2,       // a beat of the stored packet had an uncorrectable word
    FRAMER_MISMATCH      = 3'd3,       // descriptor disagrees with the request
    FRAMER_CHECKSUM      = 3'd4        // IPv4 header or UDP checksum wrong, or frame shorter than its headers
  } framer_outcome_t;

  typedef struct packed {
    logic [FRAMER_TAG_W-1:0] tag;
    logic resend;                      // 1 resend, 0 deferred fetch
    framer_outcome_t outcome;
    logic [31:0] esn;
    logic [15:0] packet_index;
    logic [DEST_W-1:0] destination;
    logic [PORT_W-1:0] port;
  } framer_completion_t;

endpackage
