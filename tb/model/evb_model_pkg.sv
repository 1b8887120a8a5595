// Reference model of the event-builder interface for the top-level testbench
`timescale 1ns/1fs
//
// Icarus 13 accepts no array properties in classes and miscompiles some expressions on class
// properties, so the classes below keep only scalar state and work on locals. Every table lives
// in package arrays instead.
package evb_model_pkg;
  import evb_pkg::*;

  localparam int MAX_EVENTS       = 256;
  localparam int MAX_TB_FRAMES    = 2048;
  localparam int FRAME_BUFFER     = 2048;
  localparam int STORE_WORD_COUNT = 2 * 1024 * 1024;

  // Fragment kinds per event and link
  localparam int FRAGMENT_ABSENT     = 0;  // link sends nothing for this event
  localparam int FRAGMENT_NORMAL     = 1;
  localparam int FRAGMENT_CRC_ERROR  = 2;
  localparam int FRAGMENT_CODE_ERROR = 3;  // invalid symbol in place of CRC byte 1
  localparam int FRAGMENT_LATE       = 4;  // sent after the fragment timeout, so discarded

  // Expected frame states
  localparam int FRAME_PENDING  = 0;
  localparam int FRAME_RECEIVED = 1;
  localparam int FRAME_LOST     = 2;  // skipped while loss was allowed on its port
  localparam int FRAME_MISSED   = 3;  // on the wire, but thrown away by its destination model
  localparam int FRAME_REFUSED  = 4;  // given up by its destination after a refusal notice

  // Check counters
  int checks_passed;
  int checks_failed;
  int checks_known_missed;
  int failures_shown;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      checks_passed++;
    end else begin
      checks_failed++;
      if (failures_shown < 200) $display("%t FAIL %s", $realtime, what);
      failures_shown++;
      $fflush();
    end
  endfunction

  // A check that fails for an open item of the known-issues list is counted and shown apart,
  // never as a pass; the reason names the item.
  function automatic void check_known_miss(input bit ok, input string what, input string reason);
    if (ok) begin
      checks_passed++;
    end else begin
      checks_known_missed++;
      if (failures_shown < 200) $display("%t KNOWN MISS (%s) %s", $realtime, reason, what);
      failures_shown++;
    end
  endfunction

  // Icarus 13 gets $isunknown wrong on concatenations of nets
  function automatic bit has_unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  // CRC-32, reflected
  class crc32_engine;
    bit [31:0] state;

    function new();
      state = 32'hFFFF_FFFF;
    endfunction

    function void add(input logic [7:0] data);
      bit [31:0] value;
      value = state ^ {24'd0, data};
      for (int i = 0; i < 8; i++) begin
        if (value[0]) value = (value >> 1) ^ 32'hEDB8_8320;
        else value = value >> 1;
      end
      state = value;
    endfunction

    function bit [31:0] result();
      bit [31:0] value;
      value = state;
      return ~value;
    endfunction
  endclass

  // Ones-complement sum of a byte stream
  class ones_sum;
    bit [31:0] sum;
    bit odd;
    bit [7:0] high;

    function new();
      sum = 0;
      odd = 0;
      high = 0;
    endfunction

    function void add(input logic [7:0] data);
      bit [31:0] value;
      value = sum;
      if (odd) begin
        value = value + {16'd0, high, data};
        odd = 0;
      end else begin
        high = data;
        odd = 1;
      end
      sum = value;
    endfunction

    function bit [15:0] checksum();
      bit [31:0] value;
      value = sum;
      if (odd) value = value + {16'd0, high, 8'd0};
      while (value[31:16] != 0) value = {16'd0, value[15:0]} + {16'd0, value[31:16]};
      return ~value[15:0];
    endfunction
  endclass

  // 8b/10b encoder, symbol bits {a,b,c,d,e,i,f,g,h,j}, a sent first
  function automatic logic [5:0] code_6b(input logic [4:0] value, input bit control);
    if (control && value == 5'd28) return 6'b001111;
    case (value)
      5'd0:  return 6'b100111;  5'd1:  return 6'b011101;  5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;  5'd4:  return 6'b110101;  5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;  5'd7:  return 6'b111000;  5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;  5'd10: return 6'b010101;  5'd11: return 6'b110100;
      5'd12: return 6'b001101;  5'd13: return 6'b101100;  5'd14: return 6'b011100;
      5'd15: return 6'b010111;  5'd16: return 6'b011011;  5'd17: return 6'b100011;
      5'd18: return 6'b010011;  5'd19: return 6'b110010;  5'd20: return 6'b001011;
      5'd21: return 6'b101010;  5'd22: return 6'b011010;  5'd23: return 6'b111010;
      5'd24: return 6'b110011;  5'd25: return 6'b100110;  5'd26: return 6'b010110;
      5'd27: return 6'b110110;  5'd28: return 6'b001110;  5'd29: return 6'b101110;
      5'd30: return 6'b011110;  default: return 6'b101011;
    endcase
  endfunction

  function automatic int ones_count(input logic [9:0] bits, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) count += bits[i];
    return count;
  endfunction

  class encoder_8b10b;
    bit negative;  // running disparity is negative

    function new();
      negative = 1;
    endfunction

    function logic [9:0] encode(input logic [7:0] data, input bit control);
      logic [5:0] six;
      logic [3:0] four;
      bit rd_negative;
      int ones;

      rd_negative = negative;

      // 5b/6b
      six = code_6b(data[4:0], control);
      ones = ones_count({4'd0, six}, 6);
      if (ones != 3 || six == 6'b111000) begin
        if (!rd_negative) six = ~six;
      end
      if (ones != 3) rd_negative = !rd_negative;

      // 3b/4b
      if (control) begin
        case (data[7:5])
          3'd0: four = 4'b1011;  3'd1: four = 4'b0110;  3'd2: four = 4'b1010;
          3'd3: four = 4'b1100;  3'd4: four = 4'b1101;  3'd5: four = 4'b0101;
          3'd6: four = 4'b1001;  default: four = 4'b0111;
        endcase
        if (!rd_negative) four = ~four;
      end else begin
        case (data[7:5])
          3'd0: four = 4'b1011;  3'd1: four = 4'b1001;  3'd2: four = 4'b0101;
          3'd3: four = 4'b1100;  3'd4: four = 4'b1101;  3'd5: four = 4'b1010;
          3'd6: four = 4'b0110;
          default: begin
            four = 4'b1110;
            if (rd_negative && (data[4:0] == 17 || data[4:0] == 18 || data[4:0] == 20)) four = 4'b0111;
            if (!rd_negative && (data[4:0] == 11 || data[4:0] == 13 || data[4:0] == 14)) four = 4'b0111;
          end
        endcase
        if (ones_count({6'd0, four}, 4) != 2 || four == 4'b1100) begin
          if (!rd_negative) four = ~four;
        end
      end
      if (ones_count({6'd0, four}, 4) != 2) rd_negative = !rd_negative;

      negative = rd_negative;
      return {six, four};
    endfunction

    // Invalid symbol that leaves the running disparity as it was and holds no comma
    function logic [9:0] code_violation();
      bit rd_negative;
      rd_negative = negative;
      return rd_negative ? 10'b101010_0000 : 10'b010101_1111;
    endfunction
  endclass

  // SECDED (72,64)
  function automatic int secded_position(input int bit_index);
    int position = 2;
    int found = -1;
    while (found < bit_index) begin
      position++;
      if ((position & (position - 1)) != 0) found++;
    end
    return position;
  endfunction

  logic [63:0] secded_mask [7];
  bit secded_ready;

  // Payload contents, a hash of link, event number and offset
  function automatic logic [7:0] payload_byte(input int link, input logic [31:0] event_number, input int offset);
    logic [31:0] value;
    value = event_number * 32'h9E37_79B1 ^ (link + 1) * 32'h85EB_CA6B ^ (offset + 1) * 32'hC2B2_AE35;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value[7:0];
  endfunction

  // Configuration as loaded into the design
  int unsigned config_mtu;
  int unsigned config_assign_length;
  logic [31:0] config_first_esn;
  logic [31:0] config_first_event;
  logic [15:0] config_link_enable;
  logic [15:0] config_data_udp;
  logic [15:0] config_control_udp;
  logic [7:0]  config_run_epoch;
  logic [47:0] port_mac [PORTS];
  logic [31:0] port_ip [PORTS];
  logic [47:0] destination_mac [DESTINATIONS];
  logic [31:0] destination_ip [DESTINATIONS];
  logic [15:0] destination_udp [DESTINATIONS];
  int unsigned destination_port [DESTINATIONS];
  bit destination_enable [DESTINATIONS];
  int unsigned assign_table [ASSIGN_ENTRIES];

  // Weighted tables, two banks. Tests that load a bank by its own registers set
  // table_banks_used, and events are then assigned from the active bank; the others keep the
  // release 1.0 table above, which is what the active bank 0 holds for them.
  localparam int TABLE_BANKS      = 2;
  localparam int TABLE_PERIOD_MAX = 1024;
  localparam int WEIGHT_MAX       = 16;
  bit table_banks_used;
  int table_active;
  bit table_pending;
  int table_switch_event;  // index of the first event assigned from the standby bank, -1 for none
  logic [31:0] table_switch_esn;
  int table_switches;
  int unsigned table_length [TABLE_BANKS];
  int unsigned table_destination [TABLE_BANKS][ASSIGN_ENTRIES];
  int unsigned table_weight [TABLE_BANKS][ASSIGN_ENTRIES];
  int unsigned table_map [TABLE_BANKS][TABLE_PERIOD_MAX];
  int table_balance [ASSIGN_ENTRIES];

  // Core reset of the tables: bank 0 active, both of length 1, weight 1 and destination 0
  function automatic void table_reset();
    table_active = 0;
    table_pending = 0;
    table_switch_event = -1;
    table_switch_esn = 0;
    table_switches = 0;
    for (int b = 0; b < TABLE_BANKS; b++) begin
      table_length[b] = 1;
      for (int i = 0; i < ASSIGN_ENTRIES; i++) begin
        table_destination[b][i] = 0;
        table_weight[b][i] = 1;
      end
    end
  endfunction

  function automatic bit table_weighted(input int b);
    for (int i = 0; i < ASSIGN_ENTRIES; i++) if (table_weight[b][i] != 1) return 1;
    return 0;
  endfunction

  function automatic int unsigned table_period(input int b);
    int unsigned period = 0;
    for (int i = 0; i < int'(table_length[b]); i++) period += table_weight[b][i];
    return period;
  endfunction

  // Earliest deadline first: position p goes to the entry, of those released at p
  // (x(i) T < (p + 1) w(i)), whose next position is due first, the smallest (x(i) + 1) / w(i),
  // the lowest entry on a tie. table_balance holds x(i).
  function automatic void table_build_map(input int b);
    int unsigned period;
    int picked;
    period = table_period(b);
    for (int i = 0; i < ASSIGN_ENTRIES; i++) table_balance[i] = 0;
    for (int p = 0; p < int'(period); p++) begin
      picked = -1;
      for (int i = 0; i < int'(table_length[b]); i++)
        if (table_balance[i] * int'(period) < (p + 1) * int'(table_weight[b][i]) &&
            (picked < 0 || (table_balance[i] + 1) * int'(table_weight[b][picked]) <
                           (table_balance[picked] + 1) * int'(table_weight[b][i])))
          picked = i;
      if (picked < 0) begin
        check(0, $sformatf("model map of bank %0d: no entry released at position %0d", b, p));
        picked = 0;
      end
      table_balance[picked]++;
      table_map[b][p] = picked;
    end
  endfunction

  function automatic int unsigned table_entry_of(input int b, input logic [31:0] number);
    if (!table_weighted(b)) return number % table_length[b];
    table_build_map(b);
    return table_map[b][number % table_period(b)];
  endfunction

  function automatic int unsigned table_assign(input logic [31:0] number);
    return table_destination[table_active][table_entry_of(table_active, number)];
  endfunction

  // Entries and length as written the release 1.0 way, into the active bank
  function automatic void table_from_assign();
    for (int i = 0; i < int'(config_assign_length); i++) table_destination[table_active][i] = assign_table[i];
    table_length[table_active] = config_assign_length;
  endfunction

  function automatic void config_defaults();
    config_mtu = 1500;
    config_assign_length = 1;
    config_first_esn = 0;
    config_first_event = 0;
    config_link_enable = 16'hFFFF;
    config_data_udp = 16'hC000;
    config_control_udp = 16'hC001;
    config_run_epoch = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_mac[p] = 48'h02_00_00_00_01_00 + p;
      port_ip[p] = 32'h0A_00_01_00 + p + 1;
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      destination_mac[d] = 48'h02_00_00_00_02_00 + d;
      destination_ip[d] = 32'h0A_00_02_00 + d + 1;
      destination_udp[d] = 16'hD000 + d;
      destination_port[d] = d % PORTS;
      destination_enable[d] = 0;
    end
    for (int i = 0; i < ASSIGN_ENTRIES; i++) assign_table[i] = 0;
    table_banks_used = 0;
    table_reset();
  endfunction

  // Events as sent on the links
  int event_count;
  logic [31:0] event_number [MAX_EVENTS];
  int fragment_kind [MAX_EVENTS][LINKS];
  int fragment_length [MAX_EVENTS][LINKS];
  logic [15:0] fragment_flags [MAX_EVENTS][LINKS];

  // Events as built by the merger
  bit event_built [MAX_EVENTS];
  logic [31:0] event_esn [MAX_EVENTS];
  int unsigned event_destination [MAX_EVENTS];
  int unsigned event_bytes [MAX_EVENTS];
  logic [7:0] event_flags [MAX_EVENTS];
  logic [15:0] event_present [MAX_EVENTS];
  logic [15:0] event_timed_out [MAX_EVENTS];
  logic [15:0] event_bad [MAX_EVENTS];
  logic [15:0] event_enabled [MAX_EVENTS];
  logic [7:0] event_epoch [MAX_EVENTS];
  int unsigned event_segment [MAX_EVENTS][LINKS];  // offset of the fragment header
  int unsigned event_chunk [MAX_EVENTS];
  int unsigned event_stride [MAX_EVENTS];
  int unsigned event_packets [MAX_EVENTS];
  int unsigned event_base [MAX_EVENTS];
  int unsigned event_first_frame [MAX_EVENTS];
  bit event_resume [MAX_EVENTS];

  // Frames
  int frame_count;
  int unsigned frame_event [MAX_TB_FRAMES];
  int unsigned frame_packet [MAX_TB_FRAMES];
  logic [31:0] frame_sequence [MAX_TB_FRAMES];
  logic [31:0] frame_previous_esn [MAX_TB_FRAMES];
  int unsigned frame_destination [MAX_TB_FRAMES];
  int unsigned frame_port [MAX_TB_FRAMES];
  logic [15:0] frame_ip_checksum [MAX_TB_FRAMES];
  logic [15:0] frame_udp_checksum [MAX_TB_FRAMES];
  bit frame_udp_exact [MAX_TB_FRAMES];
  int frame_state [MAX_TB_FRAMES];
  logic [47:0] frame_source_mac [MAX_TB_FRAMES];
  logic [31:0] frame_source_ip [MAX_TB_FRAMES];

  // Destination state
  logic [31:0] sequence_next [DESTINATIONS];
  logic [31:0] last_esn [DESTINATIONS];
  bit has_last_esn [DESTINATIONS];
  int next_frame [DESTINATIONS];
  int frames_received [DESTINATIONS];
  bit loss_allowed [PORTS];

  // Destination models. A range not answered is asked again after GAP_RETRY, one refused as
  // unwritten after UNWRITTEN_RETRY.
  localparam real GAP_RETRY       = 300000.0;
  localparam real UNWRITTEN_RETRY = 20000.0;
  int epoch_first_event;
  int epoch_first_frame;
  int next_commit;
  bit frame_seen [MAX_TB_FRAMES];
  logic [31:0] frame_first_crc [MAX_TB_FRAMES];
  int frame_copies [MAX_TB_FRAMES];
  bit frame_drop [MAX_TB_FRAMES];
  bit frame_want [MAX_TB_FRAMES];
  real frame_asked [MAX_TB_FRAMES];
  real frame_arrival [MAX_TB_FRAMES];
  real frame_resent_at [MAX_TB_FRAMES];
  logic [127:0] event_drop [MAX_EVENTS];   // packets its destination throws away on first arrival
  int unsigned event_region [MAX_EVENTS];
  bit event_released [MAX_EVENTS];
  real event_release_time [MAX_EVENTS];
  bit event_store_lost [MAX_EVENTS];

  int last_fresh [DESTINATIONS];
  int fresh_seen [DESTINATIONS];
  int resends_seen [DESTINATIONS];
  int frames_thrown [DESTINATIONS];
  logic [31:0] sequence_seen [DESTINATIONS];
  logic [31:0] limit_granted [DESTINATIONS];
  logic [31:0] limit_sent [DESTINATIONS];
  logic [31:0] mark_sent [DESTINATIONS];
  bit drop_all [DESTINATIONS];
  logic [31:0] first_limit [DESTINATIONS];
  bit auto_gap [DESTINATIONS];
  bit auto_release [DESTINATIONS];
  int credit_room [DESTINATIONS];
  bit duplicate_messages [DESTINATIONS];
  bit reorder_messages [DESTINATIONS];
  int refusals_seen [DESTINATIONS];
  int singles_sent;
  int status_seen [DESTINATIONS];

  // Gap report and release being built
  int gap_ranges;
  logic [31:0] gap_esn [GAP_RANGES_MAX];
  logic [15:0] gap_first [GAP_RANGES_MAX];
  logic [15:0] gap_last [GAP_RANGES_MAX];
  logic [31:0] release_mark;
  int release_singles;

  // Whole-event request being built
  localparam logic [7:0] WHOLE_REQUEST_TYPE = 8'h04;
  localparam logic [15:0] WHOLE_LAST = 16'hFFFF;  // last packet of a refused whole event
  logic [31:0] whole_esn [GAP_RANGES_MAX + 1];
  logic [31:0] release_single [RELEASE_SINGLES_MAX];

  // Notices received, one row per refusal item or status notice
  localparam int MAX_NOTICES = 1024;
  int notice_count;
  int notice_destination [MAX_NOTICES];
  bit notice_is_status [MAX_NOTICES];
  logic [31:0] notice_esn [MAX_NOTICES];
  logic [15:0] notice_first [MAX_NOTICES];
  logic [15:0] notice_last [MAX_NOTICES];
  logic [7:0] notice_reason [MAX_NOTICES];
  logic [31:0] notice_sequence [MAX_NOTICES];
  logic [31:0] notice_limit [MAX_NOTICES];
  real notice_time [MAX_NOTICES];

  // Store writes against the regions of unreleased events
  int store_stamp [STORE_WORD_COUNT];
  int store_writes_seen;
  int store_overwrites;
  logic [31:0] design_tail_esn;

  // Merger and store state
  int events_committed;
  logic [31:0] esn_next;
  int unsigned store_next_base;
  bit resume_pending;

  function automatic int padded8(input int length);
    return (length + 7) / 8 * 8;
  endfunction

  function automatic int unsigned store_packet_words(input int unsigned frame_bytes);
    int unsigned words;
    words = STORE_DESCRIPTOR_WORDS + (frame_bytes + 7) / 8;
    return (words + 1) / 2 * 2;
  endfunction

  function automatic int ones_count16(input logic [15:0] value);
    int count = 0;
    for (int i = 0; i < 16; i++) count += value[i];
    return count;
  endfunction

  // Fragment queues of the link sources
  localparam int LINK_QUEUE = 512;
  logic [31:0] queue_event [LINKS][LINK_QUEUE];
  int queue_length [LINKS][LINK_QUEUE];
  logic [15:0] queue_flags [LINKS][LINK_QUEUE];
  int queue_kind [LINKS][LINK_QUEUE];
  real queue_start [LINKS][LINK_QUEUE];
  int queue_head [LINKS];
  int queue_tail [LINKS];
  bit link_active [LINKS];
  int link_sent [LINKS];
  int link_sent_crc [LINKS];
  int link_sent_code [LINKS];
  int link_cut [LINKS];

  // Frames seen by the PHY models, with the time of the first preamble bit on the wire
  byte unsigned received [PORTS][FRAME_BUFFER];
  real received_start [PORTS];

  function automatic logic [47:0] received_field48(input int port, input int offset);
    logic [47:0] value;
    for (int i = 0; i < 6; i++) value = {value[39:0], 8'(received[port][offset + i])};
    return value;
  endfunction

  function automatic logic [31:0] received_field32(input int port, input int offset);
    logic [31:0] value;
    for (int i = 0; i < 4; i++) value = {value[23:0], 8'(received[port][offset + i])};
    return value;
  endfunction

  function automatic logic [15:0] received_field16(input int port, input int offset);
    return {8'(received[port][offset]), 8'(received[port][offset + 1])};
  endfunction

  function automatic string frame_field(input int unsigned offset);
    if (offset < 6) return "destination MAC";
    if (offset < 12) return "source MAC";
    if (offset < 14) return "ethertype";
    if (offset < 16) return "IPv4 version/TOS";
    if (offset < 18) return "IPv4 total length";
    if (offset < 20) return "IPv4 identification";
    if (offset < 22) return "IPv4 flags";
    if (offset < 24) return "IPv4 TTL/protocol";
    if (offset < 26) return "IPv4 checksum";
    if (offset < 30) return "IPv4 source";
    if (offset < 34) return "IPv4 destination";
    if (offset < 36) return "UDP source port";
    if (offset < 38) return "UDP destination port";
    if (offset < 40) return "UDP length";
    if (offset < 42) return "UDP checksum";
    if (offset < 43) return "version/flags";
    if (offset < 44) return "run epoch";
    if (offset < 46) return "packet index";
    if (offset < 48) return "packet count";
    if (offset < 52) return "ESN";
    if (offset < 56) return "event number";
    if (offset < 60) return "destination sequence";
    if (offset < 64) return "previous ESN";
    return "payload";
  endfunction

  // ARP replies expected from our ports
  int arp_requests [PORTS];
  int arp_replies [PORTS];
  logic [47:0] arp_requester_mac [PORTS];
  logic [31:0] arp_requester_ip [PORTS];

  // Frames for the PHY models to send, and when the last one ended on the wire
  byte unsigned transmit [PORTS][FRAME_BUFFER];
  int transmit_length [PORTS];
  real transmit_start [PORTS];
  real transmit_end [PORTS];

  // Predictions and checks, as methods so that Verilator keeps them out of line
  class reference_model;

    function int new_event(input logic [31:0] number);
      int l;
      int e;
      e = event_count;
      if (e >= MAX_EVENTS) begin
        check(0, "model event table full");
        return MAX_EVENTS - 1;
      end
      event_count++;
      event_number[e] = number;
      event_drop[e] = '0;
      event_built[e] = 0;
      for (l = 0; l < LINKS; l++) begin
        fragment_kind[e][l] = FRAGMENT_ABSENT;
        fragment_length[e][l] = 0;
        fragment_flags[e][l] = 0;
      end
      return e;
    endfunction

    function void set_fragment(input int e, input int link, input int kind, input int length,
                              input logic [15:0] flags);
      fragment_kind[e][link] = kind;
      fragment_length[e][link] = length;
      fragment_flags[e][link] = flags;
    endfunction

    function void queue_fragment(input int link, input logic [31:0] number, input int length,
                                input logic [15:0] flags, input int kind, input real start);
      int tail;
      tail = queue_tail[link];
      if ((tail + 1) % LINK_QUEUE == queue_head[link]) begin
        check(0, $sformatf("link %0d source queue full", link));
        return;
      end
      queue_event[link][tail] = number;
      queue_length[link][tail] = length;
      queue_flags[link][tail] = flags;
      queue_kind[link][tail] = kind;
      queue_start[link][tail] = start;
      queue_tail[link] = (tail + 1) % LINK_QUEUE;
    endfunction

    function bit links_busy();
      int l;
      for (l = 0; l < LINKS; l++) if (link_active[l] || queue_head[l] != queue_tail[l]) return 1;
      return 0;
    endfunction

    function logic [7:0] secded_bits(input logic [63:0] data);
      int i, j;
      logic [7:0] check_bits;
      int position;
      if (!secded_ready) begin
        for (i = 0; i < 7; i++) secded_mask[i] = '0;
        for (j = 0; j < 64; j++) begin
          position = secded_position(j);
          for (i = 0; i < 7; i++) if (position & (1 << i)) secded_mask[i][j] = 1'b1;
        end
        secded_ready = 1;
      end
      for (i = 0; i < 7; i++) check_bits[i] = ^(data & secded_mask[i]);
      check_bits[7] = (^data) ^ (^check_bits[6:0]);
      return check_bits;
    endfunction

    function bit fragment_present(input int e, input int link);
      int kind;
      kind = fragment_kind[e][link];
      return config_link_enable[link] &&
             (kind == FRAGMENT_NORMAL || kind == FRAGMENT_CRC_ERROR || kind == FRAGMENT_CODE_ERROR);
    endfunction

    function logic [7:0] fragment_status(input int e, input int link);
      case (fragment_kind[e][link])
        FRAGMENT_CRC_ERROR:  return 8'h01 << FRAG_CRC_ERROR;
        FRAGMENT_CODE_ERROR: return 8'h01 << FRAG_CODE_ERROR;
        default:             return 8'h00;
      endcase
    endfunction

    // A link without a fragment for event e is passed over, not timed out, when it delivers a later one
    function bit link_moves_past(input int e, input int link);
      int later;
      if (fragment_kind[e][link] == FRAGMENT_LATE) return 0;
      for (later = e + 1; later < event_count; later++)
        if (fragment_kind[later][link] != FRAGMENT_ABSENT) return 1;
      return 0;
    endfunction

    // Merge one event, in the order the merger builds them
    // Event bytes
    function logic [7:0] event_byte(input int e, input int unsigned offset);
      int l;
      logic [255:0] header;
      int unsigned start, length;
      int link;

      if (offset < EVENT_HEADER_BYTES) begin
        header = {32'(event_bytes[e]), event_number[e], event_esn[e], 8'd1, event_flags[e],
                  16'(ones_count16(event_present[e])), event_present[e], event_timed_out[e], event_bad[e],
                  event_enabled[e], event_epoch[e], 8'(event_destination[e]), 48'd0};
        return header[255 - 8 * offset -: 8];
      end

      link = -1;
      for (l = 0; l < LINKS; l++) if (event_present[e][l] && event_segment[e][l] <= offset) link = l;
      if (link < 0) return 8'h00;
      start = event_segment[e][link];
      length = fragment_length[e][link];
      offset = offset - start;
      case (offset)
        0: return 8'(link);
        1: return fragment_status(e, link);
        2: return fragment_flags[e][link][15:8];
        3: return fragment_flags[e][link][7:0];
        4: return 8'(length >> 8);
        5: return 8'(length);
        6: return event_number[e][15:8];
        7: return event_number[e][7:0];
        default: begin
          if (offset - 8 < length) return payload_byte(link, event_number[e], offset - 8);
          return 8'h00;
        end
      endcase
    endfunction

    // Bits of an event byte that the design must reproduce
    function logic [7:0] event_care(input int e, input int unsigned offset);
      int l;
      for (l = 0; l < LINKS; l++)
        if (event_present[e][l] && offset == event_segment[e][l] + 1 && fragment_kind[e][l] == FRAGMENT_CODE_ERROR)
          return 8'hF2;
      return 8'hFF;
    endfunction

    // Frame bytes
    function int unsigned frame_chunk(input int f);
      int e, k;
      e = frame_event[f];
      k = frame_packet[f];
      if (k == event_packets[e] - 1) return event_bytes[e] - k * event_chunk[e];
      return event_chunk[e];
    endfunction

    function int unsigned frame_length(input int f);
      return FRAME_HEADER_BYTES + frame_chunk(f);
    endfunction

    function logic [7:0] frame_byte(input int f, input int unsigned offset);
      logic [511:0] header;
      int e, d;
      int unsigned chunk;
      logic [7:0] flags;

      e = frame_event[f];
      d = frame_destination[f];
      chunk = frame_chunk(f);
      if (offset >= FRAME_HEADER_BYTES)
        return event_byte(e, frame_packet[f] * event_chunk[e] + offset - FRAME_HEADER_BYTES);

      flags = {EVB_VERSION, 3'd0, frame_packet[f] == event_packets[e] - 1};
      header = {destination_mac[d], frame_source_mac[f], 16'h0800,
                8'h45, 8'h00, 16'(20 + 8 + EVB_HEADER_BYTES + chunk), frame_sequence[f][15:0], 16'h4000,
                8'd64, 8'd17, frame_ip_checksum[f], frame_source_ip[f], destination_ip[d],
                config_data_udp, destination_udp[d], 16'(8 + EVB_HEADER_BYTES + chunk), frame_udp_checksum[f],
                flags, event_epoch[e], 16'(frame_packet[f]), 16'(event_packets[e]), event_esn[e],
                event_number[e], frame_sequence[f], frame_previous_esn[f]};
      return header[511 - 8 * offset -: 8];
    endfunction

    function logic [7:0] frame_care(input int f, input int unsigned offset);
      int e;
      e = frame_event[f];
      if (offset >= FRAME_HEADER_BYTES)
        return event_care(e, frame_packet[f] * event_chunk[e] + offset - FRAME_HEADER_BYTES);
      if ((offset == 40 || offset == 41) && !frame_udp_exact[f]) return 8'h00;
      return 8'hFF;
    endfunction

    function bit udp_payload_exact(input int f);
      int i;
      int unsigned length;
      bit exact;
      length = frame_length(f);
      exact = 1;
      for (i = FRAME_HEADER_BYTES; i < length; i++) if (frame_care(f, i) != 8'hFF) exact = 0;
      return exact;
    endfunction

    function logic [15:0] compute_ip_checksum(input int f);
      int i;
      ones_sum sum;
      sum = new;
      for (i = 14; i < 34; i++) sum.add(frame_byte(f, i));
      return sum.checksum();
    endfunction

    function logic [15:0] compute_udp_checksum(input int f);
      int i;
      ones_sum sum;
      logic [15:0] result;
      int unsigned length;
      sum = new;
      length = frame_length(f);
      for (i = 26; i < 34; i++) sum.add(frame_byte(f, i));
      sum.add(8'd0);
      sum.add(8'd17);
      for (i = 38; i < 40; i++) sum.add(frame_byte(f, i));
      for (i = 34; i < length; i++) sum.add(frame_byte(f, i));
      result = sum.checksum();
      return result == 16'h0000 ? 16'hFFFF : result;
    endfunction

    function void commit_event(input int e);
      int k, l;
      int unsigned offset, destination, chunk, count, last_bytes, region, frame;
      logic [15:0] present, timed_out, bad;

      events_committed++;
      if (e + 1 > next_commit) next_commit = e + 1;
      present = 0;
      timed_out = 0;
      bad = 0;
      offset = EVENT_HEADER_BYTES;
      for (l = 0; l < LINKS; l++) begin
        event_segment[e][l] = offset;
        if (fragment_present(e, l)) begin
          present[l] = 1'b1;
          if (fragment_status(e, l) != 0) bad[l] = 1'b1;
          offset += FRAGMENT_HEADER_BYTES + padded8(fragment_length[e][l]);
        end else if (config_link_enable[l] && !link_moves_past(e, l)) begin
          timed_out[l] = 1'b1;
        end
      end

      event_built[e] = present != 0;
      if (!event_built[e]) return;

      event_bytes[e] = offset;
      event_present[e] = present;
      event_timed_out[e] = timed_out;
      event_bad[e] = bad;
      event_enabled[e] = config_link_enable;
      event_epoch[e] = config_run_epoch;
      event_resume[e] = resume_pending;
      resume_pending = 0;
      event_flags[e] = {6'd0, timed_out != 0, event_resume[e]};
      if (table_banks_used && e == table_switch_event) begin
        table_active = 1 - table_active;
        table_pending = 0;
        table_switch_event = -1;
        table_switch_esn = esn_next;
        table_switches++;
      end
      event_esn[e] = esn_next;
      esn_next = esn_next + 1;
      if (table_banks_used) destination = table_assign(event_number[e]);
      else destination = assign_table[event_number[e] % config_assign_length];
      event_destination[e] = destination;

      // packets and store region
      chunk = chunk_bytes(11'(config_mtu));
      count = (event_bytes[e] + chunk - 1) / chunk;
      event_chunk[e] = chunk;
      event_packets[e] = count;
      event_stride[e] = stride_words(11'(config_mtu));
      last_bytes = FRAME_HEADER_BYTES + event_bytes[e] - (count - 1) * chunk;
      region = (count - 1) * event_stride[e] + store_packet_words(last_bytes);
      event_region[e] = region;
      event_released[e] = 0;
      event_release_time[e] = -1.0;
      event_store_lost[e] = 0;
      if (store_next_base + region > STORE_WORD_COUNT) store_next_base = 0;
      event_base[e] = store_next_base;
      store_next_base = store_next_base + region;
      store_next_base = (store_next_base + 1) / 2 * 2;
      if (store_next_base >= STORE_WORD_COUNT) store_next_base = 0;

      // frames
      event_first_frame[e] = frame_count;
      for (k = 0; k < count; k++) begin
        frame = frame_count;
        if (frame >= MAX_TB_FRAMES) begin
          check(0, "model frame table full");
          return;
        end
        frame_count++;
        frame_event[frame] = e;
        frame_packet[frame] = k;
        frame_destination[frame] = destination;
        frame_port[frame] = destination_port[destination];
        frame_source_mac[frame] = port_mac[destination_port[destination]];
        frame_source_ip[frame] = port_ip[destination_port[destination]];
        frame_sequence[frame] = sequence_next[destination];
        sequence_next[destination] = sequence_next[destination] + 1;
        frame_previous_esn[frame] = has_last_esn[destination] ? last_esn[destination] : event_esn[e];
        frame_state[frame] = FRAME_PENDING;
        frame_seen[frame] = 0;
        frame_copies[frame] = 0;
        frame_drop[frame] = k < 128 ? event_drop[e][k] : 1'b0;
        frame_want[frame] = 0;
        frame_asked[frame] = -1.0;
        frame_arrival[frame] = -1.0;
        frame_resent_at[frame] = -1.0;
        frame_ip_checksum[frame] = 0;
        frame_udp_checksum[frame] = 0;
        frame_ip_checksum[frame] = compute_ip_checksum(frame);
        frame_udp_checksum[frame] = compute_udp_checksum(frame);
        frame_udp_exact[frame] = udp_payload_exact(frame);
      end
      last_esn[destination] = event_esn[e];
      has_last_esn[destination] = 1;
    endfunction

    // Stored image of a frame
    function int unsigned frame_store_address(input int f);
      int e;
      e = frame_event[f];
      return (event_base[e] + frame_packet[f] * event_stride[e]) % STORE_WORD_COUNT;
    endfunction

    function int unsigned frame_store_words(input int f);
      return store_packet_words(frame_length(f));
    endfunction

    function logic [63:0] store_word(input int f, input int unsigned word);
      int i;
      logic [63:0] value;
      int e;
      int unsigned length, offset;
      e = frame_event[f];
      length = frame_length(f);
      if (word == 0) return {event_esn[e], 16'(frame_packet[f]), 16'(length)};
      if (word == 1)
        return {event_number[e], 8'(event_destination[e]),
                (frame_packet[f] == event_packets[e] - 1) ? STORE_FLAG_LAST : 8'h00, 16'(event_packets[e])};
      for (i = 0; i < 8; i++) begin
        offset = (word - STORE_DESCRIPTOR_WORDS) * 8 + i;
        value[63 - 8 * i -: 8] = offset < length ? frame_byte(f, offset) : 8'h00;
      end
      return value;
    endfunction

    function logic [63:0] store_care(input int f, input int unsigned word);
      int i;
      logic [63:0] value;
      int unsigned length, offset;
      if (word < STORE_DESCRIPTOR_WORDS) return '1;
      length = frame_length(f);
      for (i = 0; i < 8; i++) begin
        offset = (word - STORE_DESCRIPTOR_WORDS) * 8 + i;
        value[63 - 8 * i -: 8] = offset < length ? frame_care(f, offset) : 8'hFF;
      end
      return value;
    endfunction

    function void check_arp_reply(input int port, input int length);
      check(length >= 42, $sformatf("port %0d ARP reply length %0d", port, length));
      check(received_field48(port, 0) == arp_requester_mac[port], $sformatf("port %0d ARP reply destination", port));
      check(received_field48(port, 6) == port_mac[port], $sformatf("port %0d ARP reply source MAC", port));
      check(received_field16(port, 20) == 16'd2, $sformatf("port %0d ARP opcode", port));
      check(received_field48(port, 22) == port_mac[port], $sformatf("port %0d ARP sender MAC", port));
      check(received_field32(port, 28) == port_ip[port], $sformatf("port %0d ARP sender IP", port));
      check(received_field48(port, 32) == arp_requester_mac[port], $sformatf("port %0d ARP target MAC", port));
      check(received_field32(port, 38) == arp_requester_ip[port], $sformatf("port %0d ARP target IP", port));
      check(arp_replies[port] < arp_requests[port], $sformatf("port %0d ARP reply without request (%0d replies, %0d requests)", port, arp_replies[port], arp_requests[port]));
      arp_replies[port]++;
    endfunction

    // Destination models: every frame from a port is checked here. The caller passes the time,
    // because $realtime inside a package gives Icarus 13's simulation ticks (fs), not ns.
    function void check_frame(input int port, input int length, input real now);
      int d, i;
      logic [47:0] mac;
      int destination, f, expected_frame, mismatches, expected_length;
      logic [7:0] expected, care;
      logic [31:0] esn, crc;
      logic [15:0] packet;
      bit resend;
      ones_sum sum;
      crc32_engine copy_crc;

      if (received_field16(port, 12) == 16'h0806) begin
        check_arp_reply(port, length);
        return;
      end

      mac = received_field48(port, 0);
      destination = -1;
      for (d = 0; d < DESTINATIONS; d++) if (destination_enable[d] && destination_mac[d] == mac) destination = d;
      check(destination >= 0, $sformatf("port %0d frame to unknown MAC %h", port, mac));
      if (destination < 0) return;
      if (length > 45 && received_field16(port, 34) == config_data_udp &&
          (received[port][42] == MSG_REFUSAL || received[port][42] == MSG_STATUS)) begin
        check_notice(port, length, destination, now);
        return;
      end

      // fresh frames in order, anything else must be a copy of a frame already sent
      esn = received_field32(port, 48);
      packet = received_field16(port, 44);
      f = find_frame(destination, esn, packet);
      expected_frame = -1;
      for (i = next_frame[destination]; i < frame_count && expected_frame < 0; i++)
        if (frame_destination[i] == destination && frame_state[i] == FRAME_PENDING && !frame_seen[i]) expected_frame = i;
      if (f < 0) begin
        check(0, $sformatf("destination %0d unexpected frame ESN %h packet %0d", destination, esn, packet));
        return;
      end
      resend = 0;
      if (f != expected_frame) begin
        if (frame_seen[f] || frame_asked[f] >= 0.0) begin
          resend = 1;
        end else if (loss_allowed[port] && expected_frame >= 0 && f > expected_frame) begin
          for (i = expected_frame; i < f; i++)
            if (frame_destination[i] == destination && frame_state[i] == FRAME_PENDING && !frame_seen[i])
              frame_state[i] = FRAME_LOST;
        end else begin
          if (expected_frame >= 0)
            check(0, $sformatf("destination %0d order: got ESN %h packet %0d, expected ESN %h packet %0d",
                               destination, esn, packet, event_esn[frame_event[expected_frame]], frame_packet[expected_frame]));
          else
            check(0, $sformatf("destination %0d unexpected copy of ESN %h packet %0d", destination, esn, packet));
          return;
        end
      end

      check(frame_port[f] == port, $sformatf("destination %0d ESN %h packet %0d on port %0d, built for port %0d",
                                              destination, esn, packet, port, frame_port[f]));

      // every byte against the model
      check(length == frame_length(f), $sformatf("destination %0d ESN %h packet %0d length %0d, expected %0d",
                                                 destination, esn, packet, length, frame_length(f)));
      mismatches = 0;
      expected_length = frame_length(f);
      for (i = 0; i < length && i < expected_length; i++) begin
        expected = frame_byte(f, i);
        care = frame_care(f, i);
        if (((received[port][i] ^ expected) & care) != 0) begin
          if (mismatches < 4)
            check(0, $sformatf("destination %0d ESN %h packet %0d%s byte %0d (%s) is %h, expected %h",
                               destination, esn, packet, resend ? " resent" : "", i, frame_field(i),
                               received[port][i], expected));
          mismatches++;
        end
      end
      check(mismatches == 0, $sformatf("destination %0d ESN %h packet %0d: %0d bytes differ",
                                       destination, esn, packet, mismatches));

      // checksums over the bytes as received
      sum = new;
      for (i = 14; i < 34; i++) sum.add(received[port][i]);
      check(sum.checksum() == 16'h0000, $sformatf("destination %0d ESN %h packet %0d IPv4 header checksum",
                                                  destination, esn, packet));
      sum = new;
      for (i = 26; i < 34; i++) sum.add(received[port][i]);
      sum.add(8'd0);
      sum.add(8'd17);
      sum.add(received[port][38]);
      sum.add(received[port][39]);
      for (i = 34; i < length; i++) sum.add(received[port][i]);
      check(sum.checksum() == 16'h0000 && received_field16(port, 40) != 16'h0000,
            $sformatf("destination %0d ESN %h packet %0d UDP checksum", destination, esn, packet));

      copy_crc = new;
      for (i = 0; i < length; i++) copy_crc.add(received[port][i]);
      crc = copy_crc.result();

      if (resend) begin
        resends_seen[destination]++;
        frame_copies[f]++;
        if (frame_resent_at[f] < 0.0) frame_resent_at[f] = received_start[port];
        if (frame_seen[f])
          check(crc == frame_first_crc[f], $sformatf("destination %0d ESN %h packet %0d resend differs from the first copy",
                                                     destination, esn, packet));
        else
          check(frame_state[f] == FRAME_LOST, $sformatf("destination %0d ESN %h packet %0d resent before it was sent",
                                                        destination, esn, packet));
        if (frame_state[f] != FRAME_RECEIVED) begin
          frame_state[f] = FRAME_RECEIVED;
          frames_received[destination]++;
          destination_learn(destination, f, 0);
        end
        return;
      end

      frame_seen[f] = 1;
      frame_first_crc[f] = crc;
      frame_arrival[f] = received_start[port];
      next_frame[destination] = f + 1;
      fresh_seen[destination]++;
      check(!serial_less(limit_granted[destination], 32'(fresh_seen[destination])),
            $sformatf("destination %0d fresh frame %0d beyond its credit limit %0d", destination,
                      fresh_seen[destination], limit_granted[destination]));
      if (frame_drop[f] || drop_all[destination]) begin
        frame_drop[f] = 1;
        frame_state[f] = FRAME_MISSED;
        frames_thrown[destination]++;
        return;
      end
      frame_state[f] = FRAME_RECEIVED;
      frames_received[destination]++;
      destination_learn(destination, f, 1);
    endfunction

    function int find_frame(input int destination, input logic [31:0] esn, input int packet);
      int f;
      for (f = frame_count - 1; f >= epoch_first_frame; f--)
        if (frame_destination[f] == destination && event_esn[frame_event[f]] == esn && frame_packet[f] == packet)
          return f;
      return -1;
    endfunction

    function int find_event(input int destination, input logic [31:0] esn);
      int e;
      for (e = event_count - 1; e >= epoch_first_event; e--)
        if (event_built[e] && event_destination[e] == destination && event_esn[e] == esn) return e;
      return -1;
    endfunction

    function void want_packets(input int e, input int first, input int last);
      int k, f;
      for (k = first; k <= last && k < int'(event_packets[e]); k++) begin
        f = event_first_frame[e] + k;
        if (frame_state[f] != FRAME_RECEIVED && frame_state[f] != FRAME_REFUSED) frame_want[f] = 1;
      end
    endfunction

    function bit event_touched(input int e);
      int k, f;
      for (k = 0; k < int'(event_packets[e]); k++) begin
        f = event_first_frame[e] + k;
        if (frame_state[f] == FRAME_RECEIVED || frame_state[f] == FRAME_REFUSED || frame_want[f]) return 1;
      end
      return 0;
    endfunction

    function bit event_touched_received(input int e);
      int k;
      for (k = 0; k < int'(event_packets[e]); k++)
        if (frame_state[event_first_frame[e] + k] == FRAME_RECEIVED) return 1;
      return 0;
    endfunction

    function bit event_complete(input int e);
      int k, f;
      for (k = 0; k < int'(event_packets[e]); k++) begin
        f = event_first_frame[e] + k;
        if (frame_state[f] != FRAME_RECEIVED && frame_state[f] != FRAME_REFUSED) return 0;
      end
      return 1;
    endfunction

    // What a destination can tell from a frame: a packet index that jumps, the rest of an event it
    // left, and a whole event missing before this one, found from the previous ESN field. A missing
    // event is asked for its packet 0 only, since its packet count is not known yet.
    function void destination_learn(input int destination, input int f, input bit fresh);
      int e, k, last, last_event, previous;
      e = frame_event[f];
      k = frame_packet[f];
      frame_want[f] = 0;
      if (fresh) begin
        last = last_fresh[destination];
        if (last >= 0 && frame_event[last] == e) begin
          want_packets(e, frame_packet[last] + 1, k - 1);
        end else begin
          if (last >= 0) begin
            last_event = frame_event[last];
            want_packets(last_event, frame_packet[last] + 1, event_packets[last_event] - 1);
          end
          want_packets(e, 0, k - 1);
          if (frame_previous_esn[f] != event_esn[e] && (last < 0 || frame_previous_esn[f] != event_esn[frame_event[last]])) begin
            previous = find_event(destination, frame_previous_esn[f]);
            if (previous >= 0 && !event_touched(previous)) want_packets(previous, 0, 0);
          end
        end
        last_fresh[destination] = f;
        if (serial_less(sequence_seen[destination], frame_sequence[f] + 1)) sequence_seen[destination] = frame_sequence[f] + 1;
      end else begin
        last = last_fresh[destination];
        for (k = 0; k < int'(event_packets[e]); k++)
          if (event_first_frame[e] + k < last) want_packets(e, k, k);
        if (frame_previous_esn[f] != event_esn[e]) begin
          previous = find_event(destination, frame_previous_esn[f]);
          if (previous >= 0 && !event_touched(previous)) want_packets(previous, 0, 0);
        end
      end
    endfunction

    // Our notices, byte by byte
    function void check_notice(input int port, input int length, input int destination, input real now);
      int i, k, count, payload, e, f, row;
      logic [7:0] kind;
      logic [31:0] esn;
      logic [15:0] first, last;
      logic [7:0] reason;
      ones_sum sum;

      check(destination_port[destination] == port,
            $sformatf("destination %0d notice on port %0d, bound to %0d", destination, port, destination_port[destination]));
      kind = received[port][42];
      count = received[port][45];
      payload = kind == MSG_STATUS ? 24 : 8 + 12 * count;
      check(kind == MSG_STATUS ? count == 1 : count >= 1 && count <= GAP_RANGES_MAX,
            $sformatf("destination %0d notice %h with %0d items", destination, kind, count));
      check(length == 42 + payload, $sformatf("destination %0d notice %h length %0d, expected %0d", destination, kind,
                                              length, 42 + payload));
      if (length < 42 + payload) return;
      check(received_field48(port, 6) == port_mac[port] && received_field16(port, 12) == 16'h0800 &&
            received[port][14] == 8'h45 && received[port][15] == 8'h00,
            $sformatf("destination %0d notice Ethernet header", destination));
      check(received_field16(port, 16) == 16'(28 + payload) && received_field16(port, 18) == 16'h0000 &&
            received_field16(port, 20) == 16'h4000 && received[port][22] == 8'd64 && received[port][23] == 8'd17,
            $sformatf("destination %0d notice IPv4 length, identification, DF, TTL or protocol", destination));
      check(received_field32(port, 26) == port_ip[port] && received_field32(port, 30) == destination_ip[destination],
            $sformatf("destination %0d notice IPv4 addresses", destination));
      check(received_field16(port, 34) == config_data_udp && received_field16(port, 36) == destination_udp[destination] &&
            received_field16(port, 38) == 16'(8 + payload),
            $sformatf("destination %0d notice UDP ports or length", destination));
      check(received[port][43] == MSG_VERSION && received[port][44] == config_run_epoch &&
            received[port][46] == 8'(destination) && received[port][47] == 0 && received[port][48] == 0 &&
            received[port][49] == 0,
            $sformatf("destination %0d notice header: version %0d epoch %0d destination %0d", destination,
                      received[port][43], received[port][44], received[port][46]));
      sum = new;
      for (i = 14; i < 34; i++) sum.add(received[port][i]);
      check(sum.checksum() == 16'h0000, $sformatf("destination %0d notice IPv4 header checksum", destination));
      sum = new;
      for (i = 26; i < 34; i++) sum.add(received[port][i]);
      sum.add(8'd0);
      sum.add(8'd17);
      sum.add(received[port][38]);
      sum.add(received[port][39]);
      for (i = 34; i < length; i++) sum.add(received[port][i]);
      check(sum.checksum() == 16'h0000 && received_field16(port, 40) != 16'h0000,
            $sformatf("destination %0d notice UDP checksum", destination));

      if (kind == MSG_STATUS) begin
        status_seen[destination]++;
        check(received_field16(port, 56) == 16'h0000, $sformatf("destination %0d status notice zero field", destination));
        row = notice_count < MAX_NOTICES ? notice_count : MAX_NOTICES - 1;
        if (notice_count < MAX_NOTICES) notice_count++;
        notice_destination[row] = destination;
        notice_is_status[row] = 1;
        notice_esn[row] = received_field32(port, 50);
        notice_first[row] = 0;
        notice_last[row] = received_field16(port, 54);
        notice_reason[row] = 0;
        notice_sequence[row] = received_field32(port, 58);
        notice_limit[row] = received_field32(port, 62);
        notice_time[row] = now;
        $display("%t destination %0d status notice: ESN %h last packet %0d sequence %0d limit %0d", $realtime,
                 destination, notice_esn[row], notice_last[row], notice_sequence[row], notice_limit[row]);
        if (serial_less(sequence_seen[destination], notice_sequence[row] + 1))
          sequence_seen[destination] = notice_sequence[row] + 1;
        e = find_event(destination, notice_esn[row]);
        check(e >= 0, $sformatf("destination %0d status notice names ESN %h, not one of its events", destination,
                                notice_esn[row]));
        if (e >= 0) want_packets(e, 0, notice_last[row]);
        return;
      end

      refusals_seen[destination]++;
      for (i = 0; i < count; i++) begin
        esn = received_field32(port, 50 + 12 * i);
        first = received_field16(port, 54 + 12 * i);
        last = received_field16(port, 56 + 12 * i);
        reason = received[port][58 + 12 * i];
        check(reason >= REFUSE_RELEASED && reason <= REFUSE_CHECKSUM && received[port][59 + 12 * i] == 0 &&
              received[port][60 + 12 * i] == 0 && received[port][61 + 12 * i] == 0,
              $sformatf("destination %0d refusal item %0d reason %h", destination, i, reason));
        row = notice_count < MAX_NOTICES ? notice_count : MAX_NOTICES - 1;
        if (notice_count < MAX_NOTICES) notice_count++;
        notice_destination[row] = destination;
        notice_is_status[row] = 0;
        notice_esn[row] = esn;
        notice_first[row] = first;
        notice_last[row] = last;
        notice_reason[row] = reason;
        notice_sequence[row] = 0;
        notice_limit[row] = 0;
        notice_time[row] = now;
        $display("%t destination %0d refusal: ESN %h packets %0d to %0d reason %h", $realtime, destination, esn, first,
                 last, reason);
        check(reason != REFUSE_UNCORRECTABLE && reason != REFUSE_MISMATCH && reason != REFUSE_CHECKSUM,
              $sformatf("destination %0d ESN %h packets %0d to %0d dropped by the store-read framer, reason %h",
                        destination, esn, first, last, reason));
        e = find_event(destination, esn);
        if (e < 0) begin
          check(reason == REFUSE_UNKNOWN, $sformatf("destination %0d refusal %h for ESN %h, not one of its events",
                                                    destination, reason, esn));
          continue;
        end
        // A refused packet 0 of an event never received leaves its packet count unknown, so the
        // destination gives up the whole event.
        if (reason != REFUSE_UNWRITTEN && first == 0 && !event_touched_received(e)) last = 16'(event_packets[e] - 1);
        for (k = first; k <= last && k < int'(event_packets[e]); k++) begin
          f = event_first_frame[e] + k;
          if (reason == REFUSE_STORE_LOST) event_store_lost[e] = 1;
          if (reason == REFUSE_UNWRITTEN) begin
            if (frame_asked[f] >= 0.0) frame_asked[f] = now - GAP_RETRY + UNWRITTEN_RETRY;
          end else if (frame_state[f] != FRAME_RECEIVED) begin
            frame_state[f] = FRAME_REFUSED;
            frame_want[f] = 0;
          end
        end
      end
    endfunction

    // Up to 16 ranges of wanted packets, oldest first
    function int collect_gap_ranges(input int destination, input real now);
      int f, ranges;
      ranges = 0;
      for (f = epoch_first_frame; f < frame_count && ranges <= GAP_RANGES_MAX; f++) begin
        if (frame_destination[f] != destination || !frame_want[f]) continue;
        if (frame_state[f] == FRAME_RECEIVED || frame_state[f] == FRAME_REFUSED) begin
          frame_want[f] = 0;
          continue;
        end
        if (frame_asked[f] >= 0.0 && now - frame_asked[f] < GAP_RETRY) continue;
        if (ranges > 0 && gap_esn[ranges - 1] == event_esn[frame_event[f]] &&
            int'(gap_last[ranges - 1]) + 1 == int'(frame_packet[f])) begin
          gap_last[ranges - 1] = frame_packet[f];
        end else begin
          if (ranges == GAP_RANGES_MAX) break;
          gap_esn[ranges] = event_esn[frame_event[f]];
          gap_first[ranges] = frame_packet[f];
          gap_last[ranges] = frame_packet[f];
          ranges++;
        end
        frame_asked[f] = now;
      end
      gap_ranges = ranges;
      return ranges;
    endfunction

    // A cumulative mark over the leading complete events, singles for complete ones beyond it
    function bit collect_release(input int destination);
      int e;
      bit prefix, found;
      logic [31:0] mark;
      prefix = 1;
      found = 0;
      mark = mark_sent[destination];
      release_singles = 0;
      for (e = epoch_first_event; e < event_count; e++) begin
        if (!event_built[e] || event_destination[e] != destination) continue;
        if (!event_complete(e)) begin
          prefix = 0;
          continue;
        end
        if (prefix) begin
          mark = event_esn[e];
          found = 1;
        end else if (!event_released[e] && release_singles < RELEASE_SINGLES_MAX) begin
          release_single[release_singles] = event_esn[e];
          release_singles++;
        end
      end
      release_mark = mark;
      return (found && serial_less(mark_sent[destination], mark)) || release_singles > 0;
    endfunction

    function void release_taken(input int destination, input real now);
      int e, i;
      for (e = epoch_first_event; e < event_count; e++) begin
        if (!event_built[e] || event_destination[e] != destination || event_released[e]) continue;
        if (!serial_less(release_mark, event_esn[e])) begin
          event_released[e] = 1;
          event_release_time[e] = now;
        end
        for (i = 0; i < release_singles; i++)
          if (release_single[i] == event_esn[e]) begin
            event_released[e] = 1;
            event_release_time[e] = now;
          end
      end
      if (serial_less(mark_sent[destination], release_mark)) mark_sent[destination] = release_mark;
      singles_sent += release_singles;
    endfunction

    // A store write inside the region of an older event that is still held is an overwrite. The
    // writer is taken as the oldest event of the run whose region holds the word and that has not
    // written it yet.
    function void store_write_hook(input int unsigned address);
      int e, writer, older;
      store_writes_seen++;
      writer = -1;
      for (e = epoch_first_event; e < event_count && writer < 0; e++)
        if (event_built[e] && address - event_base[e] < event_region[e] && store_stamp[address] < e + 1) writer = e;
      if (writer < 0) return;
      for (older = epoch_first_event; older < writer; older++) begin
        if (event_built[older] && address - event_base[older] < event_region[older] &&
            !(event_released[older] && serial_less(event_esn[older], design_tail_esn))) begin
          if (store_overwrites < 8)
            $display("%t FAIL store word %h of ESN %h (released %0d, tail %h) overwritten by ESN %h", $realtime,
                     address, event_esn[older], event_released[older], design_tail_esn, event_esn[writer]);
          store_overwrites++;
        end
      end
      store_stamp[address] = writer + 1;
    endfunction

    // Frames still owed to a destination, fresh or recovered
    function int frames_unrecovered(input int skip_destination);
      int f;
      int missing = 0;
      for (f = epoch_first_frame; f < frame_count; f++)
        if (int'(frame_destination[f]) != skip_destination &&
            (frame_state[f] == FRAME_PENDING || frame_state[f] == FRAME_MISSED || frame_state[f] == FRAME_LOST)) missing++;
      return missing;
    endfunction

    // Frames of a destination that will not be sent, such as those of a disabled one
    function void give_up_destination(input int destination);
      int f;
      for (f = epoch_first_frame; f < frame_count; f++)
        if (int'(frame_destination[f]) == destination && frame_state[f] != FRAME_RECEIVED) begin
          frame_state[f] = FRAME_REFUSED;
          frame_want[f] = 0;
          event_released[frame_event[f]] = 1;
        end
    endfunction

    function int refusals_with(input int destination, input logic [31:0] esn, input logic [7:0] reason);
      int i, count;
      count = 0;
      for (i = 0; i < notice_count; i++)
        if (!notice_is_status[i] && notice_destination[i] == destination && notice_esn[i] == esn &&
            notice_reason[i] == reason) count++;
      return count;
    endfunction

    // Refusal items of whole-event requests: first packet 0 and last 0xFFFF, or the last packet
    // sent for a store-lost event
    function int whole_refusals_with(input int destination, input logic [31:0] esn, input logic [7:0] reason,
                                     input logic [15:0] last = WHOLE_LAST);
      int i, count;
      count = 0;
      for (i = 0; i < notice_count; i++)
        if (!notice_is_status[i] && notice_destination[i] == destination && notice_esn[i] == esn &&
            notice_reason[i] == reason && notice_first[i] == 0 && notice_last[i] == last) count++;
      return count;
    endfunction

    function int refusal_items(input int destination);
      int i, count;
      count = 0;
      for (i = 0; i < notice_count; i++) if (!notice_is_status[i] && notice_destination[i] == destination) count++;
      return count;
    endfunction

    // Frames that never arrived
    function int frames_missing();
      int f;
      int missing = 0;
      for (f = 0; f < frame_count; f++) if (frame_state[f] == FRAME_PENDING) missing++;
      return missing;
    endfunction

    function void put16(input int port, input int offset, input logic [15:0] value);
      transmit[port][offset] = value[15:8];
      transmit[port][offset + 1] = value[7:0];
    endfunction

    function void put32(input int port, input int offset, input logic [31:0] value);
      put16(port, offset, value[31:16]);
      put16(port, offset + 2, value[15:0]);
    endfunction

    function void put48(input int port, input int offset, input logic [47:0] value);
      put16(port, offset, value[47:32]);
      put32(port, offset + 2, value[31:0]);
    endfunction

    function void build_arp_request(input int port, input logic [47:0] mac, input logic [31:0] ip);
      int i;
      put48(port, 0, 48'hFFFF_FFFF_FFFF);
      put48(port, 6, mac);
      put16(port, 12, 16'h0806);
      put16(port, 14, 16'd1);
      put16(port, 16, 16'h0800);
      transmit[port][18] = 8'd6;
      transmit[port][19] = 8'd4;
      put16(port, 20, 16'd1);
      put48(port, 22, mac);
      put32(port, 28, ip);
      put48(port, 32, 48'd0);
      put32(port, 38, port_ip[port]);
      for (i = 42; i < 60; i++) transmit[port][i] = 8'h00;
      transmit_length[port] = 60;
      arp_requester_mac[port] = mac;
      arp_requester_ip[port] = ip;
    endfunction

    // Control message from a destination, payload already in transmit[port][42 ...]
    function void build_control_frame(input int port, input int destination, input int payload);
      int i;
      ones_sum sum;
      logic [15:0] checksum;
      int length;

      put48(port, 0, port_mac[port]);
      put48(port, 6, destination_mac[destination]);
      put16(port, 12, 16'h0800);
      transmit[port][14] = 8'h45;
      transmit[port][15] = 8'h00;
      put16(port, 16, 16'(28 + payload));
      put16(port, 18, 16'd0);
      put16(port, 20, 16'h4000);
      transmit[port][22] = 8'd64;
      transmit[port][23] = 8'd17;
      put16(port, 24, 16'd0);
      put32(port, 26, destination_ip[destination]);
      put32(port, 30, port_ip[port]);
      sum = new;
      for (i = 14; i < 34; i++) sum.add(transmit[port][i]);
      put16(port, 24, sum.checksum());

      put16(port, 34, destination_udp[destination]);
      put16(port, 36, config_control_udp);
      put16(port, 38, 16'(8 + payload));
      put16(port, 40, 16'd0);
      sum = new;
      for (i = 26; i < 34; i++) sum.add(transmit[port][i]);
      sum.add(8'd0);
      sum.add(8'd17);
      sum.add(transmit[port][38]);
      sum.add(transmit[port][39]);
      for (i = 34; i < 42 + payload; i++) sum.add(transmit[port][i]);
      checksum = sum.checksum();
      put16(port, 40, checksum == 0 ? 16'hFFFF : checksum);

      length = 42 + payload;
      while (length < 60) begin
        transmit[port][length] = 8'h00;
        length++;
      end
      transmit_length[port] = length;
    endfunction

    function void message_header(input int destination, input logic [7:0] kind, input logic [7:0] epoch,
                                  input int count);
      int i, port;
      port = destination_port[destination];
      transmit[port][42] = kind;
      transmit[port][43] = MSG_VERSION;
      transmit[port][44] = epoch;
      transmit[port][45] = 8'(count);
      transmit[port][46] = 8'(destination);
      for (i = 47; i < 50; i++) transmit[port][i] = 8'h00;
    endfunction

    function void build_credit(input int destination, input logic [31:0] limit, input logic [7:0] epoch);
      message_header(destination, MSG_CREDIT, epoch, 1);
      put32(destination_port[destination], 50, limit);
      build_control_frame(destination_port[destination], destination, 12);
    endfunction

    // Ranges from gap_esn, gap_first and gap_last
    function void build_gap_report(input int destination, input int ranges, input logic [7:0] epoch);
      int i, port;
      port = destination_port[destination];
      message_header(destination, MSG_GAP_REPORT, epoch, ranges);
      for (i = 0; i < ranges; i++) begin
        put32(port, 50 + 8 * i, gap_esn[i]);
        put16(port, 54 + 8 * i, gap_first[i]);
        put16(port, 56 + 8 * i, gap_last[i]);
      end
      build_control_frame(port, destination, 8 + 8 * ranges);
    endfunction

    // ESNs from whole_esn. The count is written as given, so that a test can send one out of range.
    function void build_whole_request(input int destination, input int count, input logic [7:0] epoch);
      int i, port;
      port = destination_port[destination];
      message_header(destination, WHOLE_REQUEST_TYPE, epoch, count);
      for (i = 0; i < count && i <= GAP_RANGES_MAX; i++) put32(port, 50 + 4 * i, whole_esn[i]);
      build_control_frame(port, destination, 8 + 4 * count);
    endfunction

    // Mark and singles from release_mark and release_single
    function void build_release(input int destination, input logic [7:0] epoch);
      int i, port;
      port = destination_port[destination];
      message_header(destination, MSG_RELEASE, epoch, release_singles);
      put32(port, 50, release_mark);
      for (i = 0; i < release_singles; i++) put32(port, 54 + 4 * i, release_single[i]);
      build_control_frame(port, destination, 12 + 4 * release_singles);
    endfunction
  endclass

  reference_model model;

  // Destination models at the start of a run epoch, with limits at 0 as after a core reset
  function automatic void restart_destinations();
    epoch_first_event = next_commit;
    epoch_first_frame = frame_count;
    for (int d = 0; d < DESTINATIONS; d++) begin
      resends_seen[d] = 0;
      refusals_seen[d] = 0;
      status_seen[d] = 0;
      last_fresh[d] = -1;
      fresh_seen[d] = 0;
      sequence_seen[d] = 0;
      limit_granted[d] = 0;
      limit_sent[d] = 0;
      mark_sent[d] = config_first_esn - 1;
    end
  endfunction

  // Core reset of the design: ESN, sequences and the store ring start again
  function automatic void model_reset();
    if (model == null) model = new;
    event_count = 0;
    events_committed = 0;
    next_commit = 0;
    frame_count = 0;
    esn_next = config_first_esn;
    store_next_base = 0;
    resume_pending = 0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      sequence_next[d] = 0;
      last_esn[d] = 0;
      has_last_esn[d] = 0;
      next_frame[d] = 0;
      frames_received[d] = 0;
    end
    for (int p = 0; p < PORTS; p++) loss_allowed[p] = 0;
    for (int e = 0; e < MAX_EVENTS; e++) event_drop[e] = '0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      drop_all[d] = 0;
      first_limit[d] = 32'h1000_0000;
      auto_gap[d] = 1;
      auto_release[d] = 1;
      credit_room[d] = 0;
      duplicate_messages[d] = 0;
      reorder_messages[d] = 0;
      frames_thrown[d] = 0;
    end
    notice_count = 0;
    singles_sent = 0;
    store_writes_seen = 0;
    store_overwrites = 0;
    design_tail_esn = 0;
    for (int w = 0; w < STORE_WORD_COUNT; w++) store_stamp[w] = 0;
    restart_destinations();
  endfunction

  // Test history kept across a core reset, only the expectations restart
  function automatic void restart_expectations();
    esn_next = config_first_esn;
    store_next_base = 0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      sequence_next[d] = 0;
      has_last_esn[d] = 0;
    end
    restart_destinations();
  endfunction

endpackage
