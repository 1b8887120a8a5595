// Shared sizes, formats and register map of the event-builder interface
package evb_pkg;

  // Sizes
  localparam int LINKS            = 16;
  localparam int PORTS            = 6;
  localparam int DESTINATIONS     = 64;
  localparam int ASSIGN_ENTRIES   = 64;
  localparam int INDEX_ENTRIES    = 4096;
  localparam int STORE_WORDS      = 2 * 1024 * 1024;  // 72-bit words, 64 data + 8 check
  localparam int STORE_ADDR_W     = 21;
  localparam int SLOT_W           = 12;                // index slot = ESN mod 4096
  localparam int DEST_W           = 6;
  localparam int PORT_W           = 3;
  localparam int DEFERRED_W       = 13;                // events with deferred frames, at most the index's 4,096

  localparam int MAX_FRAGMENT_BYTES = 2048;
  localparam int MTU_MIN            = 576;
  localparam int MTU_MAX            = 1500;
  localparam int FRAME_HEADER_BYTES = 64;            // Ethernet 14, IPv4 20, UDP 8, event builder 22
  localparam int EVB_HEADER_BYTES   = 22;
  localparam int EVENT_HEADER_BYTES = 32;
  localparam int FRAGMENT_HEADER_BYTES = 8;
  localparam int STORE_DESCRIPTOR_WORDS = 2;         // 128-bit descriptor ahead of each stored frame
  localparam int MAX_FRAME_BYTES    = 14 + MTU_MAX;  // without preamble and FCS
  localparam int MAX_EVENT_BYTES    = EVENT_HEADER_BYTES + LINKS * (FRAGMENT_HEADER_BYTES + MAX_FRAGMENT_BYTES);

  // Link symbols (8b/10b control characters)
  localparam logic [7:0] K28_5 = 8'hBC;  // comma, idle fill
  localparam logic [7:0] K27_7 = 8'hFB;  // start of fragment
  localparam logic [7:0] K29_7 = 8'hFD;  // end of fragment

  // Fragment status bits, set by link_rx
  localparam int FRAG_CRC_ERROR   = 0;
  localparam int FRAG_CODE_ERROR  = 1;
  localparam int FRAG_TRUNCATED   = 2;   // length field exceeded, EOF missing or payload too long
  localparam int FRAG_LENGTH_ERROR = 3;  // payload byte count differs from the length field

  // Complete fragment, pushed by link_rx after EOF
  typedef struct packed {
    logic [31:0] event_number;
    logic [15:0] flags;         // front-end flags, copied from the fragment header
    logic [11:0] length;        // payload bytes, 0 to 2048
    logic [3:0]  status;        // FRAG_* bits
  } fragment_desc_t;            // 64 bits

  // One merged event, pushed by event_merger ahead of its data words
  typedef struct packed {
    logic [31:0] esn;
    logic [31:0] event_number;
    logic [DEST_W-1:0] destination;
    logic [15:0] length;        // event bytes, header included, multiple of 8
  } event_desc_t;

  // First-beat metadata of a frame on the way to a port
  typedef struct packed {
    logic [PORT_W-1:0] port;
    logic [DEST_W-1:0] destination;
    logic [SLOT_W-1:0] slot;
    logic [10:0] length;        // frame bytes, destination MAC to end of UDP payload
  } frame_meta_t;

  // Where a frame on its way to a port comes from
  typedef enum logic [1:0] {
    FRAME_DIRECT   = 2'd0,    // fresh, through the port's direct queue
    FRAME_DEFERRED = 2'd1,    // fresh, fetched from the store by the deferred cursor
    FRAME_RESEND   = 2'd2,    // read back for a gap report
    FRAME_NOTICE   = 2'd3     // refusal or status notice, never stored
  } frame_class_t;

  // One fresh frame as the segmenter decides it, reported once with its first beat
  typedef struct packed {
    logic [31:0] esn;
    logic [15:0] packet;              // packet index within the event
    logic [15:0] packets;             // packet count of the event
    logic [10:0] last_frame_bytes;    // frame bytes of the event's last packet
    logic [31:0] sequence_number;     // destination sequence number of this frame
    logic [DEST_W-1:0] destination;
    logic [PORT_W-1:0] port;          // egress port of the event, as the table gave it
    logic deferred;                   // stored only, for the deferred cursor to fetch
  } fresh_frame_t;

  // Packet index lookups
  typedef enum logic [2:0] {
    LOOKUP_RANGE   = 3'd0,    // gap range, accepted raises the read count
    LOOKUP_FETCH   = 3'd1,    // deferred fetch of packet lookup_last, accepted raises the read count
    LOOKUP_RECHECK = 3'd2,    // queued range about to be read: verdict and geometry only
    LOOKUP_PROBE   = 3'd3,    // status notice: live, released and sent count only
    LOOKUP_WHOLE   = 3'd4     // whole event, packets 0 to sent - 1; accepted raises the read count
  } lookup_mode_t;

  // Items of a valid control message, in message order
  typedef enum logic [2:0] {
    ITEM_GAP    = 3'd0,       // one gap range
    ITEM_MARK   = 3'd1,       // cumulative release mark, first item of a release
    ITEM_SINGLE = 3'd2,       // single released ESN
    ITEM_CREDIT = 3'd3,       // absolute credit limit
    ITEM_WHOLE  = 3'd4        // whole-event request, first 0 and last 0xFFFF
  } message_item_kind_t;

  typedef struct packed {
    message_item_kind_t kind;
    logic [DEST_W-1:0] destination;
    logic [PORT_W-1:0] port;          // port the message came in on
    logic [31:0] value;               // ESN, mark or credit limit
    logic [15:0] first;               // gap range and whole event only
    logic [15:0] last;
    logic first_item;                 // first item of its message
    logic last_item;                  // last item of its message
  } message_item_t;

  // One 128-bit beat into the store: two 72-bit words at addr and addr + 1
  typedef struct packed {
    logic [STORE_ADDR_W-1:0] addr;  // even word address
    logic [127:0] data;             // data[127:64] is the lower address
    logic last;                     // last beat of a stored packet
    logic [SLOT_W-1:0] slot;        // acknowledged back with last
  } store_write_t;

  // Store read request, whole stored packets
  typedef struct packed {
    logic [STORE_ADDR_W-1:0] addr;  // even word address
    logic [7:0] beats;              // 128-bit beats, 1 to 255
    logic [3:0] tag;                // returned with every beat
  } store_read_t;

  typedef struct packed {
    logic [127:0] data;
    logic [3:0] tag;
    logic last;
    logic corrected;                // single-bit error corrected in this beat
    logic uncorrectable;            // double-bit error detected in this beat
  } store_read_data_t;

  // Stored descriptor, the two words ahead of every stored frame
  //   word 0: ESN[63:32], packet index[31:16], frame bytes[15:0]
  //   word 1: event number[63:32], destination[31:24], flags[23:16], packet count[15:0]
  localparam logic [7:0] STORE_FLAG_LAST = 8'h01;

  // Event builder header flags, low nibble of byte 0; the high nibble is the version
  localparam logic [3:0] EVB_VERSION     = 4'h1;
  localparam int         EVB_FLAG_LAST   = 0;

  // Event header flags
  localparam int EVENT_FLAG_RESUME  = 0;  // first event after a link outage
  localparam int EVENT_FLAG_TIMEOUT = 1;  // at least one enabled link timed out

  // Control messages on the control UDP port
  localparam logic [7:0] MSG_GAP_REPORT  = 8'h01;
  localparam logic [7:0] MSG_RELEASE     = 8'h02;
  localparam logic [7:0] MSG_CREDIT      = 8'h03;
  localparam logic [7:0] MSG_WHOLE_EVENT = 8'h04;
  localparam logic [7:0] MSG_REFUSAL     = 8'h81;
  localparam logic [7:0] MSG_STATUS      = 8'h82;
  localparam logic [7:0] MSG_VERSION     = 8'h01;
  localparam int GAP_RANGES_MAX          = 16;
  localparam int RELEASE_SINGLES_MAX     = 32;
  localparam int WHOLE_EVENTS_MAX        = 16;

  localparam logic [7:0] REFUSE_RELEASED      = 8'h01;
  localparam logic [7:0] REFUSE_UNKNOWN       = 8'h02;
  localparam logic [7:0] REFUSE_STORE_LOST    = 8'h03;
  localparam logic [7:0] REFUSE_UNCORRECTABLE = 8'h04;
  localparam logic [7:0] REFUSE_UNWRITTEN     = 8'h05;
  localparam logic [7:0] REFUSE_MISMATCH      = 8'h06;  // stored descriptor differs from the index
  localparam logic [7:0] REFUSE_CHECKSUM      = 8'h07;  // stored frame fails a checksum

  // Host configuration
  typedef struct packed {
    logic [47:0] mac;
    logic [31:0] ip;
  } port_address_t;

  typedef struct packed {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] udp_port;
    logic [PORT_W-1:0] port;
    logic enable;
  } destination_t;

  typedef struct packed {
    logic run_enable;
    logic [LINKS-1:0] link_enable;
    logic [10:0] mtu;
    logic [6:0] assign_length;        // 1 to 64
    logic [31:0] first_esn;
    logic [31:0] first_event;
    logic load_first;                 // one-cycle pulse after a write to FIRST_ESN or FIRST_EVENT
    logic [23:0] fragment_timeout;    // core cycles from the first fragment of an event
    logic [23:0] realign_timeout;     // core cycles
    logic [2:0]  dead_link_timeouts;  // consecutive timeouts that drop a link from the wait set
    logic [STORE_ADDR_W:0] throttle_store_level;  // store words in use
    logic [12:0] throttle_index_level;            // index entries in use
    logic [DEFERRED_W-1:0] throttle_deferred_level;  // events with deferred frames left to fetch
    logic [STORE_ADDR_W:0] stall_store_level;
    logic [12:0] stall_index_level;
    logic [15:0] data_udp_port;
    logic [15:0] control_udp_port;
    logic [7:0]  run_epoch;
    port_address_t [PORTS-1:0] port_address;
  } evb_config_t;

  // Table writes from the host, one entry field per cycle
  typedef enum logic [1:0] {
    TABLE_DESTINATION = 2'd0,
    TABLE_ASSIGN      = 2'd1,    // destination and weight of one entry of one bank
    TABLE_CLEAR       = 2'd2     // entry index of both banks to destination 0, weight 1
  } table_id_t;

  typedef struct packed {
    table_id_t table_id;
    logic [5:0] index;
    destination_t destination;   // valid for TABLE_DESTINATION
    logic [DEST_W-1:0] assign_destination;  // valid for TABLE_ASSIGN
    logic bank;                  // valid for TABLE_ASSIGN
    logic [4:0] weight;          // valid for TABLE_ASSIGN, 1 to 16
  } table_write_t;

  // Assign table banks as the merger holds them
  typedef struct packed {
    logic building;              // standby bank's map being built
    logic pending;               // switch asked and not yet taken
    logic active;                // active bank
  } table_status_t;

  // Register map, 32-bit registers at 16-bit word addresses
  localparam logic [15:0] REG_ID                = 16'h0000;  // reads 0x45564231
  localparam logic [15:0] REG_VERSION           = 16'h0001;
  localparam logic [15:0] REG_CONTROL           = 16'h0002;
  localparam logic [15:0] REG_STATUS            = 16'h0003;
  localparam logic [15:0] REG_LINK_ENABLE       = 16'h0004;
  localparam logic [15:0] REG_MTU               = 16'h0005;
  localparam logic [15:0] REG_ASSIGN_LENGTH     = 16'h0006;
  localparam logic [15:0] REG_FIRST_ESN         = 16'h0007;
  localparam logic [15:0] REG_FIRST_EVENT       = 16'h0008;
  localparam logic [15:0] REG_FRAGMENT_TIMEOUT  = 16'h0009;
  localparam logic [15:0] REG_REALIGN_TIMEOUT   = 16'h000A;
  localparam logic [15:0] REG_THROTTLE_STORE    = 16'h000B;
  localparam logic [15:0] REG_THROTTLE_INDEX    = 16'h000C;
  localparam logic [15:0] REG_STALL_STORE       = 16'h000D;
  localparam logic [15:0] REG_STALL_INDEX       = 16'h000E;
  localparam logic [15:0] REG_UDP_PORTS         = 16'h000F;  // data port [31:16], control port [15:0]
  localparam logic [15:0] REG_RUN_EPOCH         = 16'h0010;
  localparam logic [15:0] REG_DEAD_LINK         = 16'h0011;
  localparam logic [15:0] REG_INTERRUPT_STATUS  = 16'h0012;
  localparam logic [15:0] REG_INTERRUPT_ENABLE  = 16'h0013;
  localparam logic [15:0] REG_INDEX_USED        = 16'h0014;
  localparam logic [15:0] REG_STORE_USED        = 16'h0015;  // words
  localparam logic [15:0] REG_RESUME_EVENT      = 16'h0016;
  localparam logic [15:0] REG_OUTAGE_CYCLES     = 16'h0017;
  localparam logic [15:0] REG_LINK_ALIGNED      = 16'h0018;  // [15:0] link n aligned
  localparam logic [15:0] REG_LINK_WAIT_SET     = 16'h0019;  // [15:0] links the merger waits for
  localparam logic [15:0] REG_REFUSED_WRITE     = 16'h001A;  // [31] a write was refused, [15:0] its address
  localparam logic [15:0] REG_THROTTLE_DEFERRED = 16'h001B;  // events with deferred frames left to fetch
  localparam logic [15:0] REG_DEFERRED_EVENTS   = 16'h001C;
  localparam logic [15:0] REG_PORT_BASE         = 16'h0020;  // + 4 x port: MAC high, MAC low, IP
  localparam logic [15:0] REG_DELAY_TAP_BASE    = 16'h0040;  // + link; 0x0030 would overlap ports 4 and 5
  localparam logic [15:0] REG_TABLE_CONTROL     = 16'h0050;  // write [0] asks a switch, read bank state
  localparam logic [15:0] REG_SWITCH_ESN        = 16'h0051;
  localparam logic [15:0] REG_TABLE_LENGTH_BASE = 16'h0052;  // + bank
  localparam logic [15:0] REG_WHOLE_REQUESTS    = 16'h0054;
  localparam logic [15:0] REG_TABLE_SWITCHES    = 16'h0055;
  localparam logic [15:0] REG_DEST_BASE         = 16'h0100;  // + 4 x destination: MAC high, MAC low, IP, control
  localparam logic [15:0] REG_ASSIGN_BASE       = 16'h0200;  // + entry of the active bank
  localparam logic [15:0] REG_TABLE_ENTRY_BASE  = 16'h0300;  // + 64 x bank + entry
  localparam logic [15:0] REG_COUNTER_BASE      = 16'h0400;  // read-only counters
  localparam logic [15:0] REG_MDIO              = 16'h0800;

  localparam logic [31:0] EVB_ID = 32'h4556_4231;  // "EVB1"


  // Counter map, one 32-bit counter per pulse input of host_regs
  localparam int COUNTERS              = 128;
  localparam int COUNT_LINK_FRAGMENT   = 0;    // + link
  localparam int COUNT_LINK_CRC        = 16;   // + link
  localparam int COUNT_LINK_CODE       = 32;   // + link
  localparam int COUNT_LINK_OVERFLOW   = 48;   // + link
  localparam int COUNT_LINK_REALIGN    = 64;   // + link
  localparam int COUNT_EVENT           = 80;
  localparam int COUNT_TIMEOUT         = 81;
  localparam int COUNT_DISCARD         = 82;
  localparam int COUNT_FRAME_BUILT     = 83;
  localparam int COUNT_PORT_TX         = 84;   // + port
  localparam int COUNT_PORT_RX         = 90;   // + port
  localparam int COUNT_PORT_RX_ERROR   = 96;   // + port
  localparam int COUNT_PORT_RX_DROPPED = 102;  // + port
  localparam int COUNT_PORT_ARP        = 108;  // + port
  localparam int COUNT_STORE_CORRECTED = 114;
  localparam int COUNT_STORE_UNCORRECTABLE = 115;
  localparam int COUNT_MESSAGE_DROPPED = 116;
  localparam int COUNT_OUTAGE          = 117;
  localparam int COUNT_FRAME_SENT      = 118;
  localparam int COUNT_FRAME_DROPPED   = 119;  // thrown away by a tx port reset
  localparam int COUNT_RANGE_QUEUED    = 120;  // gap ranges put on a resend queue
  localparam int COUNT_RANGE_REFUSED   = 121;  // gap ranges and read-back packets refused
  localparam int COUNT_FRAME_RESENT    = 122;  // resent frames handed to a port
  localparam int COUNT_FRAME_DEFERRED  = 123;  // fresh frames deferred to the store
  localparam int COUNT_FRAME_FETCHED   = 124;  // deferred frames handed to a port
  localparam int COUNT_REFUSAL_NOTICE  = 125;
  localparam int COUNT_STATUS_NOTICE   = 126;
  localparam int COUNT_RELEASE         = 127;  // release marks and single ESNs taken

  // Status register bits
  localparam int STATUS_PLL_LOCKED      = 0;   // four bits: core and tx, sram, left link, right link
  localparam int STATUS_DETECTOR_CLOCK  = 4;
  localparam int STATUS_THROTTLE        = 5;
  localparam int STATUS_OUT_OF_STEP     = 6;
  localparam int STATUS_STALL           = 7;
  localparam int STATUS_LINK_OUTAGE     = 8;   // two bits, left and right
  localparam int STATUS_RX_CLOCK        = 10;  // six bits
  localparam int STATUS_SRAM_RESET      = 16;
  localparam int STATUS_DEFERRED_LEVEL  = 17;  // deferred events at their throttle level
  localparam int STATUS_THROTTLE_HOLD   = 18;

  // Serial-number comparison of 32-bit counters (RFC 1982 style)
  function automatic logic serial_less(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = b - a;
    return (difference != 32'd0) && !difference[31];
  endfunction

  // Payload chunk for an MTU: the largest multiple of 16 within MTU - 50
  function automatic logic [10:0] chunk_bytes(input logic [10:0] mtu);
    logic [10:0] room;
    room = mtu - 11'd50;
    return {room[10:4], 4'b0000};
  endfunction

  // Store stride of a packet for an MTU, in 64-bit words
  function automatic logic [8:0] stride_words(input logic [10:0] mtu);
    logic [10:0] chunk;
    chunk = chunk_bytes(mtu);
    return 9'(STORE_DESCRIPTOR_WORDS + FRAME_HEADER_BYTES / 8) + 9'(chunk[10:3]);
  endfunction

endpackage
