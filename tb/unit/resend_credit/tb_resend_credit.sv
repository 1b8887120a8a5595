// Resend and credit unit with the real packet index and store-read framer
`timescale 1ns/1ps
module tb_resend_credit;
  import evb_pkg::*;
  import framer_pkg::*;

  // ---------------------------------------------------------------------------------------
  // Results

  string test_name = "setup";
  int passed = 0, failed = 0;
  int test_passed_start = 0, test_failed_start = 0;
  string summary [$];

  logic clk = 0;
  logic reset = 1;
  always #5 clk = !clk;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // A test that shows a known defect sets known_defect, and its failed checks are listed as
  // known misses (meets.svh) instead of failures.
  bit known_defect = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) passed++;
    else if (known_defect) known_miss(0, what);
    else begin
      failed++;
      if (failed < 300) $display("FAIL %s @%0d: %s", test_name, cycle, what);
    end
  endfunction

  // ---------------------------------------------------------------------------------------
  // Configuration

  localparam logic [31:0] FIRST_ESN = 32'hFFFF_FFFA;   // the ESN wraps early in every test
  localparam int STATUS_CYCLES = 75_000;

  evb_config_t config_in;
  logic [7:0] run_epoch = 8'h5A;

  always_comb begin
    config_in = '0;
    config_in.run_enable = 1'b1;
    config_in.link_enable = '1;
    config_in.mtu = 11'd576;
    config_in.assign_length = 7'd1;
    config_in.first_esn = FIRST_ESN;
    config_in.fragment_timeout = 24'd7500;
    config_in.realign_timeout = 24'd75000;
    config_in.dead_link_timeouts = 3'd2;
    config_in.throttle_store_level = 22'd1957888;
    config_in.throttle_index_level = 13'd4031;
    config_in.stall_store_level = 22'd2088960;
    config_in.stall_index_level = 13'd4095;
    config_in.data_udp_port = 16'hC000;
    config_in.control_udp_port = 16'hC001;
    config_in.run_epoch = run_epoch;
    for (int p = 0; p < PORTS; p++) begin
      config_in.port_address[p].mac = 48'h0200_0000_1000 + 48'(p);
      config_in.port_address[p].ip  = 32'h0A00_0010 + 32'(p);
    end
  end

  // ---------------------------------------------------------------------------------------
  // Units

  logic table_write_valid = 0;
  table_write_t table_write = '0;

  logic [PORTS-1:0] message_valid = '0, message_ready, message_last = '0;
  logic [PORTS-1:0][63:0] message_data = '0;
  logic [PORTS-1:0][2:0] message_last_bytes = '0;
  logic [PORTS-1:0][31:0] message_source_ip = '0;

  logic [DESTINATIONS-1:0] direct_allowed;
  logic fresh_valid = 0;
  fresh_frame_t fresh_frame = '0;

  logic sent_valid = 0, sent_dropped = 0;
  logic [SLOT_W-1:0] sent_slot = '0;
  logic [DEST_W-1:0] sent_destination = '0;
  frame_class_t sent_class = FRAME_DIRECT;
  logic [PORTS-1:0] port_frame_entered = '0, port_frame_left = '0, port_reset = '0;

  logic lookup_valid, lookup_ready;
  lookup_mode_t lookup_mode;
  logic [31:0] lookup_esn;
  logic [DEST_W-1:0] lookup_destination;
  logic [15:0] lookup_first, lookup_last;
  logic lookup_queue_full;
  logic lookup_result_valid;
  logic [2:0] lookup_verdict;
  logic [STORE_ADDR_W-1:0] lookup_base;
  logic [8:0] lookup_stride, lookup_last_words;
  logic [15:0] lookup_packets, lookup_sent;
  logic read_done_valid, read_done_ready, read_fail_valid, read_fail_ready;
  logic [SLOT_W-1:0] read_done_slot, read_fail_slot;
  logic release_valid, release_ready, release_mark, release_force;
  logic [31:0] release_esn;
  logic [DEST_W-1:0] release_destination;
  logic skip_valid, skip_ready;
  logic [SLOT_W-1:0] skip_slot;
  logic [31:0] tail_esn;

  logic resend_valid, resend_ready, deferred_valid, deferred_ready;
  framer_request_t resend_request, deferred_request;
  logic completion_valid, completion_ready;
  framer_completion_t completion;
  logic framer_frame_valid, framer_frame_ready, framer_frame_last, framer_frame_resend;
  logic [127:0] framer_frame_data;
  frame_meta_t framer_frame_meta;

  logic service_valid, service_ready = 0, service_last;
  logic [127:0] service_data;
  frame_meta_t service_meta;
  frame_class_t service_class;

  logic throttle_level = 0, throttle_hold;
  logic [DEFERRED_W-1:0] deferred_events;
  logic count_message_dropped;
  logic count_whole_request;
  logic [7:0] count_pulses;

  resend_credit dut (.*);

  // A gate between the unit and the framer's resend port. Closing it is a framer stall as far
  // as the unit can tell, which lets a test line requests up behind it.
  logic resend_gate = 0;
  logic framer_resend_valid, framer_resend_ready, framer_deferred_valid, framer_deferred_ready;

  assign framer_resend_valid   = resend_valid && !resend_gate;
  assign resend_ready          = framer_resend_ready && !resend_gate;
  assign framer_deferred_valid = deferred_valid;
  assign deferred_ready        = framer_deferred_ready;

  logic read_valid, read_ready = 0;
  store_read_t read_request;
  logic read_data_valid = 0, read_data_ready;
  store_read_data_t read_data = '0;
  logic read_failed = 0;
  logic [3:0] read_failed_tag = '0;

  logic [PORTS-1:0] framer_port_open = '0;

  resend_framer framer (
    .clk, .reset,
    .resend_valid(framer_resend_valid), .resend_ready(framer_resend_ready), .resend_request,
    .deferred_valid(framer_deferred_valid), .deferred_ready(framer_deferred_ready), .deferred_request,
    .read_valid, .read_ready, .read_request, .read_data_valid, .read_data_ready, .read_data,
    .read_failed, .read_failed_tag,
    .port_open(framer_port_open), .port_waiting(), .port_resend(), .port_claim(),
    .frame_valid(framer_frame_valid), .frame_ready(framer_frame_ready), .frame_data(framer_frame_data),
    .frame_last(framer_frame_last), .frame_meta(framer_frame_meta), .frame_resend(framer_frame_resend),
    .completion_valid, .completion_ready, .completion);

  logic allocate_ready, allocate_valid = 0;
  logic [31:0] allocate_esn = '0;
  logic [DEST_W-1:0] allocate_destination = '0;
  logic [15:0] allocate_packets = '0;
  logic [8:0] allocate_stride = '0;
  logic [STORE_ADDR_W-1:0] allocate_base;
  logic close_valid = 0;
  logic [STORE_ADDR_W-1:0] close_end = '0;
  logic written_valid = 0, write_lost = 0;
  logic [SLOT_W-1:0] written_slot = '0, write_lost_slot = '0;
  logic index_sent_valid;
  logic [12:0] index_used;
  logic [STORE_ADDR_W:0] store_used;
  logic index_stall, index_throttle;

  assign index_sent_valid = sent_valid && (sent_class == FRAME_DIRECT || sent_class == FRAME_DEFERRED);

  packet_index index (
    .clk, .reset, .config_in,
    .allocate_ready, .allocate_valid, .allocate_esn, .allocate_destination, .allocate_packets,
    .allocate_stride, .allocate_base, .close_valid, .close_end,
    .written_valid, .written_slot, .sent_valid(index_sent_valid), .sent_slot,
    .index_used, .store_used, .stall(index_stall), .throttle(index_throttle),
    .write_lost, .write_lost_slot, .skip_valid, .skip_ready, .skip_slot,
    .lookup_valid, .lookup_ready, .lookup_mode, .lookup_esn, .lookup_destination, .lookup_first,
    .lookup_last, .lookup_queue_full, .lookup_result_valid, .lookup_verdict, .lookup_base,
    .lookup_stride, .lookup_packets, .lookup_last_words, .lookup_sent,
    .read_done_valid, .read_done_ready, .read_done_slot, .read_fail_valid, .read_fail_ready, .read_fail_slot,
    .release_valid, .release_ready, .release_mark, .release_force, .release_esn, .release_destination,
    .tail_esn);

  // ---------------------------------------------------------------------------------------
  // Byte strings and checksums

  typedef byte unsigned bytes_t[$];

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + 16'(total[16]);
  endfunction

  function automatic logic [15:0] ones_sum(input bytes_t b, input int first, input int count,
                                           input logic [15:0] start);
    logic [15:0] sum;
    sum = start;
    for (int i = 0; i < count; i += 2)
      sum = ones_add(sum, {b[first + i], (i + 1 < count) ? b[first + i + 1] : 8'd0});
    return sum;
  endfunction

  function automatic void put(ref bytes_t b, input logic [63:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--)
      b.push_back(value[8*i +: 8]);
  endfunction

  function automatic logic [63:0] get(input bytes_t b, input int first, input int bytes);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < bytes; i++)
      value = {value[55:0], b[first + i]};
    return value;
  endfunction

  // IPv4 header checksum over bytes 14..33 with the field taken as zero
  function automatic logic [15:0] ip_checksum(input bytes_t f);
    bytes_t copy;
    copy = f;
    copy[24] = 0;
    copy[25] = 0;
    return ~ones_sum(copy, 14, 20, 16'd0);
  endfunction

  // UDP checksum with the field taken as zero; a computed 0 goes out as 0xFFFF
  function automatic logic [15:0] udp_checksum(input bytes_t f);
    bytes_t copy;
    logic [15:0] sum;
    copy = f;
    copy[40] = 0;
    copy[41] = 0;
    sum = ones_sum(copy, 26, 8, 16'd0);
    sum = ones_add(sum, 16'd17);
    sum = ones_add(sum, {copy[38], copy[39]});
    sum = ~ones_sum(copy, 34, copy.size() - 34, sum);
    return sum == 16'd0 ? 16'hFFFF : sum;
  endfunction

  function automatic bit same_bytes(input bytes_t a, input bytes_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  function automatic longint frame_key(input logic [31:0] esn, input int packet);
    return {16'd0, esn, 16'(packet)};
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------------------
  // Destination table

  destination_t table_entry [DESTINATIONS];
  int in_use [$];
  int limit_stable_since [DESTINATIONS];

  function automatic destination_t make_destination(input int d, input int port, input bit enable);
    destination_t entry;
    entry.mac      = 48'h0200_0000_2000 + 48'(d);
    entry.ip       = 32'h0A01_0000 + 32'(d);
    entry.udp_port = 16'h5000 + 16'(d);
    entry.port     = 3'(port);
    entry.enable   = enable;
    return entry;
  endfunction

  int previous_port [DESTINATIONS];
  int port_changed_at [DESTINATIONS];

  task automatic set_destination(input int d, input int port, input bit enable);
    @(negedge clk);
    previous_port[d] = int'(table_entry[d].port);
    port_changed_at[d] = cycle;
    table_write_valid = 1;
    table_write = '0;
    table_write.table_id = TABLE_DESTINATION;
    table_write.index = 6'(d);
    table_write.destination = make_destination(d, port, enable);
    table_entry[d] = table_write.destination;
    if (!(d inside {in_use})) begin
      in_use.push_back(d);
      limit_stable_since[d] = cycle;
    end
    @(negedge clk);
    table_write_valid = 0;

    // A host register write over QSPI takes far longer than this.
    idle(20);
  endtask

  // ---------------------------------------------------------------------------------------
  // Reference state

  class EventRecord;
    logic [31:0] esn;
    logic [31:0] event_number;
    int destination, port, packets, stride, chunk, base, last_frame_bytes;
  endclass

  class Pending;
    logic [31:0] esn;
    int packet, port;
    bit claimed;                               // fetch accepted and charged
    bit lost_pass;                             // store-lost verdict, charged, skip to come
    bit requested;                             // handed to the framer
    bit completed;                             // the framer has passed it on
    bit dropped;                               // the framer dropped it, skip to come
    bit probed;                                // PROBE lookup seen while unclaimed, a pass may follow
    int destination;
  endclass

  class FrameRecord;
    bytes_t bytes;
    frame_meta_t meta;
    logic [31:0] esn;
    int packet, port;
  endclass

  // Arrays of queues of class handles lose their handles in this simulator, so frames and
  // deferred entries of every port and destination share one queue each.
  FrameRecord direct_frames [$];
  bit hold_read = 0;
  bit fail_all_reads = 0;

  EventRecord events [longint];
  bytes_t stored_frame [longint];
  int stored_address [longint];
  longint packet_at [int];                     // stored packet by its first word address
  logic [63:0] memory [int];
  bit poisoned [int];                          // beat address with an uncorrectable word

  logic [31:0] next_esn;
  int next_sequence [DESTINATIONS];
  logic [31:0] previous_esn [DESTINATIONS];
  bit has_previous [DESTINATIONS];
  int last_fresh_port [DESTINATIONS];

  logic [31:0] limit_reference [DESTINATIONS];
  logic [31:0] charged [DESTINATIONS];
  int direct_in_queue [DESTINATIONS];
  Pending deferred_all [$];
  int last_fresh_sequence [DESTINATIONS];
  int fresh_sent [DESTINATIONS];
  int last_progress [DESTINATIONS];

  function automatic bit credit_ok(input int d);
    return serial_less(charged[d], limit_reference[d]);
  endfunction

  function automatic int deferred_in_flight(input int port);
    int count;
    count = 0;
    foreach (deferred_all[i])
        if (deferred_all[i].claimed && !deferred_all[i].completed && deferred_all[i].port == port) count++;
    return count;
  endfunction

  // events with deferred frames that no fetch or skip has passed yet
  function automatic int unfetched_events();
    bit seen [logic [31:0]];
    foreach (deferred_all[i])
      if (!deferred_all[i].claimed && !deferred_all[i].lost_pass) seen[deferred_all[i].esn] = 1;
    return seen.num();
  endfunction

  function automatic int deferred_count(input int d);
    int count;
    count = 0;
    foreach (deferred_all[i])
      if (deferred_all[i].destination == d) count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------------------
  // Logs

  class Notice;
    int kind, destination, port, epoch, count, at;
    logic [31:0] esn [$];
    int first [$], last [$], reason [$];
    logic [31:0] status_esn, status_sequence, status_limit;
    int status_packet;
  endclass

  class Request;
    logic [31:0] esn;
    int packet, destination, at;
    bit resend;
  endclass

  class Lookup;
    lookup_mode_t mode;
    logic [31:0] esn;
    int destination, first, last, at, verdict;
  endclass

  class Release;
    bit mark, force_release;
    logic [31:0] esn;
    int destination, at;
  endclass

  class Sent;
    logic [31:0] esn;
    int packet, destination, port, at;
    int wire_end = -1;                         // cycle its MAC finished sending it
    frame_class_t kind;
  endclass

  Notice notices [$];
  Request requests [$];
  Lookup lookups [$];
  Lookup lookups_waiting [$];
  Release releases [$];
  Sent frames_out [$];
  int skips [$];
  int store_reads [$];                         // first word address of each read taken
  int drops = 0;
  int pulse_total [8];
  int expected_pulse [8];

  // ---------------------------------------------------------------------------------------
  // Frames

  function automatic bytes_t build_frame(input int d, input int port, input logic [31:0] esn,
                                         input logic [31:0] event_number, input int packet,
                                         input int packets, input int chunk, input int sequence_number,
                                         input logic [31:0] previous);
    bytes_t f;
    logic [15:0] sum;
    put(f, table_entry[d].mac, 6);
    put(f, config_in.port_address[port].mac, 6);
    put(f, 16'h0800, 2);
    put(f, 8'h45, 1);
    put(f, 8'h00, 1);
    put(f, 16'(20 + 8 + 22 + chunk), 2);
    put(f, 16'(sequence_number), 2);
    put(f, 16'h4000, 2);
    put(f, 8'd64, 1);
    put(f, 8'd17, 1);
    put(f, 16'd0, 2);
    put(f, config_in.port_address[port].ip, 4);
    put(f, table_entry[d].ip, 4);
    put(f, config_in.data_udp_port, 2);
    put(f, table_entry[d].udp_port, 2);
    put(f, 16'(8 + 22 + chunk), 2);
    put(f, 16'd0, 2);
    put(f, {4'h1, 3'd0, 1'(packet == packets - 1)}, 1);
    put(f, run_epoch, 1);
    put(f, 16'(packet), 2);
    put(f, 16'(packets), 2);
    put(f, esn, 4);
    put(f, event_number, 4);
    put(f, 32'(sequence_number), 4);
    put(f, previous, 4);
    for (int i = 0; i < chunk; i++)
      f.push_back(8'($urandom));
    sum = ip_checksum(f);
    f[24] = sum[15:8];
    f[25] = sum[7:0];
    sum = udp_checksum(f);
    f[40] = sum[15:8];
    f[41] = sum[7:0];
    return f;
  endfunction

  function automatic int stored_words(input int frame_bytes);
    int words;
    words = 2 + (frame_bytes + 7) / 8;
    return words + words % 2;
  endfunction

  // descriptor, then the frame eight bytes a word, zero-padded to an even word count
  function automatic void store_packet(input int address, input EventRecord e, input int packet,
                                       input bytes_t f);
    int words;
    logic [63:0] word;
    words = stored_words(f.size());
    memory[address % STORE_WORDS] = {e.esn, 16'(packet), 16'(f.size())};
    memory[(address + 1) % STORE_WORDS] = {e.event_number, 8'(e.destination),
                                           packet == e.packets - 1 ? STORE_FLAG_LAST : 8'h00,
                                           16'(e.packets)};
    for (int w = 0; w < words - 2; w++) begin
      word = '0;
      for (int i = 0; i < 8; i++)
        word[63 - 8*i -: 8] = (8*w + i < f.size()) ? f[8*w + i] : 8'd0;
      memory[(address + 2 + w) % STORE_WORDS] = word;
    end
    stored_frame[frame_key(e.esn, packet)] = f;
    stored_address[frame_key(e.esn, packet)] = address % STORE_WORDS;
    packet_at[address % STORE_WORDS] = frame_key(e.esn, packet);
  endfunction

  // ---------------------------------------------------------------------------------------
  // Segmenter and store write side

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [31:0] due;
  } write_t;

  write_t pending_writes [$];
  bit hold_store = 0;
  bit sram_resetting = 0;
  int lost_requests = 0;
  int write_delay = 12;

  // written acknowledgements in write order; in an sram reset every pending write is lost
  always @(posedge clk) begin
    written_valid <= 1'b0;
    write_lost <= 1'b0;
    if (reset)
      pending_writes.delete();
    else if (lost_requests > 0 && pending_writes.size() > 0) begin
      write_t lost;
      lost = pending_writes.pop_front();
      write_lost <= 1'b1;
      write_lost_slot <= lost.slot;
    end else begin
      if (lost_requests > 0) lost_requests = 0;
      if (!hold_store && pending_writes.size() > 0 && pending_writes[0].due <= 32'(cycle)) begin
        write_t done;
        done = pending_writes.pop_front();
        written_valid <= 1'b1;
        written_slot <= done.slot;
      end
    end
  end

  int event_number_next = 1000;

  // Tests queue events for the segmenter thread, so the timed code exists once.
  typedef struct {
    int destination, packets, mtu;
  } event_request_t;

  event_request_t event_requests [$];
  int events_asked = 0, events_done = 0;

  task automatic build_event(input int d, input int packets, input int mtu, output logic [31:0] esn);
    esn = next_esn;
    event_requests.push_back('{destination: d, packets: packets, mtu: mtu});
    events_asked++;
    while (events_done != events_asked) @(negedge clk);
  endtask

  function automatic EventRecord new_event(input event_request_t request);
    EventRecord e;
    e = new;
    e.esn = next_esn;
    e.event_number = 32'(event_number_next++);
    e.destination = request.destination;
    e.port = table_entry[request.destination].port;
    e.packets = request.packets;
    e.chunk = int'(chunk_bytes(11'(request.mtu)));
    e.stride = int'(stride_words(11'(request.mtu)));
    e.last_frame_bytes = 64 + (request.packets == 1 ? 16 * $urandom_range(2, e.chunk / 16)
                                                      : 8 * $urandom_range(1, e.chunk / 8));
    next_esn = next_esn + 1;
    return e;
  endfunction

  // Builds and stores packet k, decides it against direct_allowed and reports it. Returns the
  // frame bytes, for the store write time.
  function automatic int fresh_packet(input EventRecord e, input int k);
    bytes_t f;
    int d, port;
    bit direct;
    d = e.destination;
    port = e.port;
    f = build_frame(d, port, e.esn, e.event_number, k, e.packets, k == e.packets - 1 ? e.last_frame_bytes - 64 : e.chunk,
                    next_sequence[d], has_previous[d] ? previous_esn[d] : e.esn);
    store_packet(e.base + k * e.stride, e, k, f);

    // decision, with the unit's view checked against the reference
    direct = direct_allowed[d] && table_entry[d].enable && table_entry[d].port < 6;
    if (direct_allowed[d]) begin
      check(deferred_count(d) == 0,
            $sformatf("direct_allowed[%0d] with %0d deferred frames outstanding", d, deferred_count(d)));
      check(credit_ok(d), $sformatf("direct_allowed[%0d] without credit (limit %0d, charged %0d)",
                                    d, limit_reference[d], charged[d]));
      check(table_entry[d].enable && table_entry[d].port < 6, $sformatf("direct_allowed[%0d] while disabled", d));
      check(port == last_fresh_port[d] || direct_in_queue[d] == 0,
            $sformatf("direct_allowed[%0d] on a new port with frames in the old direct queue", d));
    end
    fresh_valid = 1;
    fresh_frame.esn = e.esn;
    fresh_frame.packet = 16'(k);
    fresh_frame.packets = 16'(e.packets);
    fresh_frame.last_frame_bytes = 11'(e.last_frame_bytes);
    fresh_frame.sequence_number = 32'(next_sequence[d]);
    fresh_frame.destination = DEST_W'(d);
    fresh_frame.port = 3'(port);
    fresh_frame.deferred = !direct;

    if (direct) begin
      FrameRecord r;
      r = new;
      r.bytes = f;
      r.meta.port = 3'(port);
      r.meta.destination = DEST_W'(d);
      r.meta.slot = e.esn[SLOT_W-1:0];
      r.meta.length = 11'(f.size());
      r.esn = e.esn;
      r.packet = k;
      r.port = port;
      charged[d] = charged[d] + 1;
      direct_in_queue[d]++;
      direct_frames.push_back(r);
    end else begin
      Pending entry;
      entry = new;
      entry.esn = e.esn;
      entry.packet = k;
      entry.port = port;
      entry.destination = d;
      deferred_all.push_back(entry);
      expected_pulse[3]++;
    end
    last_fresh_port[d] = port;
    next_sequence[d]++;
    pending_writes.push_back('{slot: e.esn[SLOT_W-1:0], due: 32'(cycle + write_delay)});
    return f.size();
  endfunction

  // segmenter: allocation, one report per frame at the pace of its store writes, close
  initial forever begin
    @(negedge clk);
    if (event_requests.size() > 0 && !reset) begin
      EventRecord e;
      int bytes;
      e = new_event(event_requests.pop_front());
      while (!allocate_ready) @(negedge clk);
      allocate_valid = 1;
      allocate_esn = e.esn;
      allocate_destination = DEST_W'(e.destination);
      allocate_packets = 16'(e.packets);
      allocate_stride = 9'(e.stride);
      e.base = int'(allocate_base);
      events[longint'(e.esn)] = e;
      @(negedge clk);
      allocate_valid = 0;

      for (int k = 0; k < e.packets; k++) begin
        bytes = fresh_packet(e, k);
        @(negedge clk);
        fresh_valid = 0;
        repeat ((bytes + 15) / 16 + 1) @(negedge clk);
      end

      previous_esn[e.destination] = e.esn;
      has_previous[e.destination] = 1;
      close_valid = 1;
      close_end = STORE_ADDR_W'(e.base + (e.packets - 1) * e.stride + stored_words(e.last_frame_bytes));
      @(negedge clk);
      close_valid = 0;
      events_done++;
    end
  end

  // every pending write is reported lost, and reads in flight fail
  task automatic sram_reset();
    sram_resetting = 1;
    lost_requests = 1;
    fail_all_reads = 1;
    repeat (40) @(negedge clk);
    while (pending_writes.size() > 0 || fail_all_reads) @(negedge clk);
    sram_resetting = 0;
  endtask

  // ---------------------------------------------------------------------------------------
  // Store read side

  class ReadJob;
    int address, beats, tag, ready_at, sent;
    bit fail;
  endclass

  ReadJob read_jobs [$];
  bit fail_once [longint];
  int read_latency = 10;

  always @(posedge clk) begin
    read_failed <= 1'b0;
    if (reset) begin
      read_jobs.delete();
      read_ready <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      // accept
      if (read_valid && read_ready) begin
        ReadJob job;
        longint key;
        job = new;
        job.address = int'(read_request.addr);
        job.beats = int'(read_request.beats);
        job.tag = int'(read_request.tag);
        job.ready_at = cycle + read_latency;
        job.sent = 0;
        store_reads.push_back(job.address);
        if (!packet_at.exists(job.address))
          check(0, $sformatf("store read at %0d, not a stored packet", job.address));
        else begin
          key = packet_at[job.address];
          check(job.beats == stored_words(stored_frame[key].size()) / 2,
                $sformatf("store read of %0d beats for a packet of %0d words", job.beats,
                          stored_words(stored_frame[key].size())));
          check(!serial_less(key[47:16], tail_esn),
                $sformatf("store read of freed ESN %h (tail %h)", key[47:16], tail_esn));
          if (fail_once.exists(key)) begin
            job.fail = 1;
            fail_once.delete(key);
          end
        end
        read_jobs.push_back(job);
      end

      // return beats or failures in order
      if (read_data_valid && read_data_ready) begin
        read_jobs[0].sent++;
        if (read_jobs[0].sent == read_jobs[0].beats) void'(read_jobs.pop_front());
      end
      read_data_valid <= 1'b0;
      if (fail_all_reads && read_jobs.size() == 0) fail_all_reads = 0;
      if (fail_all_reads && read_jobs.size() > 0 && read_jobs[0].sent == 0) begin
        ReadJob job;
        job = read_jobs.pop_front();
        read_failed <= 1'b1;
        read_failed_tag <= 4'(job.tag);
      end else if (read_jobs.size() > 0 && (!hold_read || read_jobs[0].sent > 0) && cycle >= read_jobs[0].ready_at) begin
        ReadJob job;
        int address;
        job = read_jobs[0];
        if (job.fail && job.sent == 0) begin
          void'(read_jobs.pop_front());
          read_failed <= 1'b1;
          read_failed_tag <= 4'(job.tag);
        end else begin
          address = (job.address + 2 * job.sent) % STORE_WORDS;
          read_data_valid <= 1'b1;
          read_data.data <= {memory.exists(address) ? memory[address] : 64'd0,
                             memory.exists(address + 1) ? memory[address + 1] : 64'd0};
          read_data.tag <= 4'(job.tag);
          read_data.last <= job.sent == job.beats - 1;
          read_data.corrected <= 1'b0;
          read_data.uncorrectable <= poisoned.exists(address);
        end
      end
      read_ready <= !sram_resetting && !fail_all_reads && $urandom_range(0, 9) != 0;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Scheduler and ports

  bit port_pause [PORTS];
  int port_loading [PORTS];
  FrameRecord loading_frames [$];              // frames moving into a MAC, one a port
  int mac_held [PORTS];                        // frames in the MAC, at most two
  int mac_wire [PORTS][2];                     // wire cycles left of each
  bit service_active = 0, service_just_finished = 0, service_toggle = 0;
  int service_port = 0;
  bytes_t service_bytes;
  frame_meta_t service_first_meta;
  frame_class_t service_first_class;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [DEST_W-1:0] destination;
    frame_class_t kind;
  } sent_event_t;

  sent_event_t sent_events [$];

  // Frames in the MACs in arrival order, and the frame-entered and frame-left pulses of this
  // cycle. A test may add a frame-left pulse that no frame caused (stray_left).
  Sent mac_frames [$];
  bit mac_entered [PORTS];
  bit mac_left [PORTS];
  bit stray_left [PORTS];
  bit sent_flood = 0;                          // a sent pulse every cycle, which no scheduler sends
  int sent_flood_destination = 0;

  // The credit engine's sent FIFO has no ready, so a pulse that finds it full is lost.
  localparam int SENT_FIFO_DEPTH = 16;
  logic [4:0] sent_fifo_used;

  assign sent_fifo_used = dut.engine.sent_write - dut.engine.sent_read;

  always @(posedge clk)
    if (!reset && dut.engine.sent_any && int'(sent_fifo_used) >= SENT_FIFO_DEPTH)
      $error("credit engine sent FIFO overflow: a sent pulse found all %0d entries in use", SENT_FIFO_DEPTH);

  function automatic bit port_free(input int p);
    return port_loading[p] == 0 && mac_held[p] < 2 && !port_pause[p]
           && !(service_active && service_port == p);
  endfunction

  // the framer releases a frame only toward a port that the scheduler model would start it on
  always @(posedge clk)
    for (int p = 0; p < PORTS; p++)
      framer_port_open[p] <= !reset && port_free(p);

  function automatic void frame_left(input FrameRecord r, input frame_class_t kind, input int port);
    Sent s;
    int d;
    longint key;
    d = int'(r.meta.destination);
    s = new;
    s.destination = d;
    s.port = port;
    s.kind = kind;
    s.at = cycle;

    // a destination's fresh frames use one port at a time: none may enter a MAC while an
    // earlier one is still in another port's MAC or direct queue
    if (kind == FRAME_DIRECT || kind == FRAME_DEFERRED) begin
      bit elsewhere;
      elsewhere = 0;
      foreach (mac_frames[i])
        if (mac_frames[i].destination == d && mac_frames[i].port != port &&
            (mac_frames[i].kind == FRAME_DIRECT || mac_frames[i].kind == FRAME_DEFERRED)) elsewhere = 1;
      foreach (loading_frames[i])
        if (int'(loading_frames[i].meta.destination) == d && loading_frames[i].port != port) elsewhere = 1;
      foreach (direct_frames[i])
        if (int'(direct_frames[i].meta.destination) == d && direct_frames[i].port != port) elsewhere = 1;
      check(!elsewhere, $sformatf("%s frame of destination %0d entered the MAC of port %0d while an earlier one was on another port",
                                  kind.name(), d, port));
    end
    mac_frames.push_back(s);
    mac_entered[port] = 1;
    sent_events.push_back('{slot: r.meta.slot, destination: r.meta.destination, kind: kind});
    if (mac_held[port] < 2) mac_wire[port][mac_held[port]] = ((r.bytes.size() + 24) * 3) / 5;
    check(mac_held[port] < 2, $sformatf("third frame into the MAC of port %0d", port));
    mac_held[port]++;
    check(r.bytes.size() == int'(r.meta.length),
          $sformatf("%s frame of %0d bytes with meta length %0d", kind.name(), r.bytes.size(), r.meta.length));

    if (kind == FRAME_NOTICE) begin
      s.esn = '0;
      s.packet = -1;
      frames_out.push_back(s);
      parse_notice(r.bytes, r.meta, port);
      return;
    end

    if (r.bytes.size() < 64) begin
      check(0, $sformatf("%s frame of %0d bytes", kind.name(), r.bytes.size()));
      return;
    end
    s.esn = get(r.bytes, 48, 4);
    s.packet = int'(get(r.bytes, 44, 2));
    key = frame_key(s.esn, s.packet);
    frames_out.push_back(s);
    last_progress[d] = cycle;

    if (!stored_frame.exists(key)) begin
      check(0, $sformatf("%s frame of ESN %h packet %0d that was never built", kind.name(), s.esn, s.packet));
      return;
    end
    check(same_bytes(r.bytes, stored_frame[key]),
          $sformatf("%s frame of ESN %h packet %0d differs from the stored frame", kind.name(), s.esn, s.packet));
    check(int'(r.meta.destination) == events[longint'(s.esn)].destination && port == events[longint'(s.esn)].port
          && r.meta.slot == s.esn[SLOT_W-1:0],
          $sformatf("%s frame of ESN %h: meta port %0d destination %0d slot %h", kind.name(), s.esn,
                    port, r.meta.destination, r.meta.slot));

    if (kind == FRAME_DIRECT || kind == FRAME_DEFERRED) begin
      int sequence_number;
      sequence_number = int'(get(r.bytes, 56, 4));
      check(sequence_number > last_fresh_sequence[d],
            $sformatf("fresh frame %0d of destination %0d after %0d (ESN %h packet %0d, %s)", sequence_number, d,
                      last_fresh_sequence[d], s.esn, s.packet, kind.name()));
      last_fresh_sequence[d] = sequence_number;
      fresh_sent[d]++;
    end
    if (kind == FRAME_DIRECT) direct_in_queue[d]--;
    if (kind == FRAME_DEFERRED) begin
      int found;
      found = -1;
      foreach (deferred_all[i])
        if (found < 0 && deferred_all[i].destination == d && deferred_all[i].esn == s.esn
            && deferred_all[i].packet == s.packet) found = i;
      check(found >= 0 && deferred_all[found >= 0 ? found : 0].requested,
            $sformatf("deferred frame ESN %h packet %0d left without a fetch", s.esn, s.packet));
      if (found >= 0) deferred_all.delete(found);
      expected_pulse[4]++;
    end
    if (kind == FRAME_RESEND) expected_pulse[2]++;
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      service_active = 0;
      service_just_finished = 0;
      service_bytes.delete();
      service_ready <= 1'b0;
      sent_valid <= 1'b0;
      sent_events.delete();
      loading_frames.delete();
      mac_frames.delete();
      port_frame_entered <= '0;
      port_frame_left <= '0;
      for (int p = 0; p < PORTS; p++) begin
        port_loading[p] = 0;
        mac_held[p] = 0;
        mac_entered[p] = 0;
        mac_left[p] = 0;
        stray_left[p] = 0;
      end
    end else begin
      // service beats
      service_just_finished = 0;
      if (service_valid && service_ready) begin
        if (service_bytes.size() == 0) begin
          service_first_meta = service_meta;
          service_first_class = service_class;
        end else
          check(service_meta == service_first_meta && service_class == service_first_class,
                "service meta or class changed inside a frame");
        for (int i = 15; i >= 0; i--) service_bytes.push_back(service_data[8*i +: 8]);
        if (service_last) begin
          FrameRecord r;
          r = new;
          r.meta = service_first_meta;
          check(service_bytes.size() == 16 * ((int'(service_first_meta.length) + 15) / 16),
                $sformatf("service frame of %0d beats for %0d bytes", service_bytes.size() / 16,
                          service_first_meta.length));
          while (service_bytes.size() > int'(service_first_meta.length)) void'(service_bytes.pop_back());
          r.bytes = service_bytes;
          check(service_first_class != FRAME_DIRECT, "service frame of class DIRECT");
          frame_left(r, service_first_class, service_port);
          service_bytes.delete();
          service_active = 0;
          service_just_finished = 1;
        end
      end
      if (!service_active && !service_just_finished && service_valid) begin
        if (int'(service_meta.port) >= PORTS)
          check(0, $sformatf("service frame for port %0d", service_meta.port));
        else if (port_free(int'(service_meta.port))) begin
          service_active = 1;
          service_port = int'(service_meta.port);
        end
      end
      service_toggle = !service_toggle;
      service_ready <= service_active && service_toggle;

      // direct frames, behind a waiting service frame of the same port
      for (int p = 0; p < PORTS; p++) begin
        if (port_loading[p] > 0) begin
          port_loading[p]--;
          if (port_loading[p] == 0) begin
            FrameRecord r;
            int found;
            found = -1;
            foreach (loading_frames[i]) if (found < 0 && loading_frames[i].port == p) found = i;
            r = loading_frames[found];
            loading_frames.delete(found);
            frame_left(r, FRAME_DIRECT, p);
          end
        end else if (port_free(p) && !(!service_active && service_valid && int'(service_meta.port) == p)) begin
          int found;
          found = -1;
          foreach (direct_frames[i]) if (found < 0 && direct_frames[i].port == p) found = i;
          if (found >= 0) begin
            FrameRecord r;
            r = direct_frames[found];
            direct_frames.delete(found);
            loading_frames.push_back(r);
            port_loading[p] = 2 * ((r.bytes.size() + 15) / 16);
          end
        end
        if (mac_held[p] > 0) begin
          mac_wire[p][0]--;
          if (mac_wire[p][0] <= 0) begin
            int found;
            mac_wire[p][0] = mac_wire[p][1];
            mac_held[p]--;
            mac_left[p] = 1;
            found = -1;
            foreach (mac_frames[i]) if (found < 0 && mac_frames[i].port == p) found = i;
            if (found >= 0) begin
              mac_frames[found].wire_end = cycle;
              mac_frames.delete(found);
            end
          end
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        port_frame_entered[p] <= mac_entered[p];
        port_frame_left[p] <= mac_left[p] || stray_left[p];
        mac_entered[p] = 0;
        mac_left[p] = 0;
        stray_left[p] = 0;
      end

      // sent channel, one report a cycle
      sent_valid <= 1'b0;
      if (sent_flood) begin
        sent_valid <= 1'b1;
        sent_slot <= '0;
        sent_destination <= DEST_W'(sent_flood_destination);
        sent_class <= FRAME_DIRECT;
      end else if (sent_events.size() > 0) begin
        sent_event_t e;
        e = sent_events.pop_front();
        sent_valid <= 1'b1;
        sent_slot <= e.slot;
        sent_destination <= e.destination;
        sent_class <= e.kind;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Notices

  function automatic void parse_notice(input bytes_t f, input frame_meta_t meta, input int port);
    Notice n;
    int d, kind, count, expected_bytes;
    logic [15:0] field;
    string where;
    n = new;
    d = int'(meta.destination);
    n.destination = d;
    n.port = port;
    n.at = cycle;
    where = $sformatf("notice to destination %0d", d);
    if (f.size() < 50) begin
      check(0, $sformatf("%s of %0d bytes", where, f.size()));
      return;
    end

    check(meta.slot == '0, $sformatf("%s with slot %h", where, meta.slot));
    // a notice built just before a port change may still leave by the old port
    check(port == int'(table_entry[d].port) || (port == previous_port[d] && cycle - port_changed_at[d] < 3000),
          $sformatf("%s on port %0d, table port %0d", where, port, table_entry[d].port));
    check(get(f, 0, 6) == 64'(table_entry[d].mac), $sformatf("%s: destination MAC %h", where, get(f, 0, 6)));
    check(get(f, 6, 6) == 64'(config_in.port_address[port].mac), $sformatf("%s: source MAC %h", where, get(f, 6, 6)));
    check(get(f, 12, 2) == 64'h0800 && f[14] == 8'h45 && f[15] == 8'h00, $sformatf("%s: type or IPv4 version", where));
    check(get(f, 16, 2) == 64'(f.size() - 14), $sformatf("%s: IPv4 length %0d for %0d bytes", where, get(f, 16, 2), f.size()));
    check(get(f, 18, 2) == 0, $sformatf("%s: identification %h", where, get(f, 18, 2)));
    check(get(f, 20, 2) == 64'h4000 && f[22] == 8'd64 && f[23] == 8'd17, $sformatf("%s: flags, TTL or protocol", where));
    field = 16'(get(f, 24, 2));
    check(field == ip_checksum(f), $sformatf("%s: IPv4 checksum %h, expected %h", where, field, ip_checksum(f)));
    check(get(f, 26, 4) == 64'(config_in.port_address[port].ip),
          $sformatf("%s: source IP %h, port IP %h", where, get(f, 26, 4), config_in.port_address[port].ip));
    check(get(f, 30, 4) == 64'(table_entry[d].ip),
          $sformatf("%s: destination IP %h, table IP %h", where, get(f, 30, 4), table_entry[d].ip));
    check(get(f, 34, 2) == 64'(config_in.data_udp_port), $sformatf("%s: source UDP port %h", where, get(f, 34, 2)));
    check(get(f, 36, 2) == 64'(table_entry[d].udp_port), $sformatf("%s: destination UDP port %h", where, get(f, 36, 2)));
    check(get(f, 38, 2) == 64'(f.size() - 34), $sformatf("%s: UDP length %0d", where, get(f, 38, 2)));
    field = 16'(get(f, 40, 2));
    check(field == udp_checksum(f), $sformatf("%s: UDP checksum %h, expected %h", where, field, udp_checksum(f)));

    kind = f[42];
    count = f[45];
    n.kind = kind;
    n.epoch = f[44];
    n.count = count;
    check(f[43] == MSG_VERSION && f[44] == run_epoch && int'(f[46]) == d
          && f[47] == 0 && f[48] == 0 && f[49] == 0,
          $sformatf("%s: header %0h %0h %0h %0h %0h", where, f[42], f[43], f[44], f[45], f[46]));
    if (kind == MSG_REFUSAL) begin
      expected_bytes = 42 + 8 + 12 * count;
      check(count >= 1 && count <= 16, $sformatf("%s: refusal count %0d", where, count));
      check(f.size() == expected_bytes, $sformatf("%s: refusal of %0d items in %0d bytes", where, count, f.size()));
      for (int i = 0; i < count && 50 + 12 * i + 12 <= f.size(); i++) begin
        n.esn.push_back(32'(get(f, 50 + 12 * i, 4)));
        n.first.push_back(int'(get(f, 54 + 12 * i, 2)));
        n.last.push_back(int'(get(f, 56 + 12 * i, 2)));
        n.reason.push_back(f[58 + 12 * i]);
        check(get(f, 59 + 12 * i, 3) == 0, $sformatf("%s: item %0d padding", where, i));
      end
      expected_pulse[5]++;
    end else if (kind == MSG_STATUS) begin
      check(count == 1 && f.size() == 42 + 8 + 16, $sformatf("%s: status count %0d, %0d bytes", where, count, f.size()));
      n.status_esn = 32'(get(f, 50, 4));
      n.status_packet = int'(get(f, 54, 2));
      check(get(f, 56, 2) == 0, $sformatf("%s: status padding", where));
      n.status_sequence = 32'(get(f, 58, 4));
      n.status_limit = 32'(get(f, 62, 4));
      expected_pulse[6]++;
    end else
      check(0, $sformatf("%s of type %h", where, kind));
    notices.push_back(n);
  endfunction

  // ---------------------------------------------------------------------------------------
  // Monitors at the unit's ports

  always @(posedge clk) begin
    if (!reset) begin
      // The unit may count a deferred frame out of the framer at its completion, a few cycles
      // before the frame reaches the sent channel.
      if (completion_valid && completion_ready && !completion.resend && completion.outcome != FRAMER_READ_FAILED)
        foreach (deferred_all[i])
          if (deferred_all[i].esn == completion.esn && deferred_all[i].packet == int'(completion.packet_index)) begin
            if (completion.outcome == FRAMER_SENT) deferred_all[i].completed = 1;
            else deferred_all[i].dropped = 1;
          end

      // lookups, and their results in order
      if (lookup_valid && lookup_ready) begin
        Lookup l;
        int d;
        l = new;
        l.mode = lookup_mode;
        l.esn = lookup_esn;
        l.destination = int'(lookup_destination);
        l.first = int'(lookup_first);
        l.last = int'(lookup_last);
        l.at = cycle;
        l.verdict = -1;
        lookups.push_back(l);
        lookups_waiting.push_back(l);
        d = l.destination;

        // The cursor passes a packet of a destination that was disabled when it picked it or at
        // its lookup, whatever the enable is by the time of the skip. A status walk's PROBE of
        // packet 0 marks it too.
        if (lookup_mode == LOOKUP_PROBE)
          foreach (deferred_all[i])
            if (deferred_all[i].destination == d && deferred_all[i].esn == lookup_esn
                && deferred_all[i].packet == int'(lookup_last) && !deferred_all[i].claimed)
              deferred_all[i].probed = 1;
        if (lookup_mode == LOOKUP_FETCH) begin
          int next;
          next = -1;
          foreach (deferred_all[i])
            if (next < 0 && deferred_all[i].destination == d && !deferred_all[i].claimed && !deferred_all[i].lost_pass)
              next = i;
          check(next >= 0 && deferred_all[next >= 0 ? next : 0].esn == lookup_esn
                && deferred_all[next >= 0 ? next : 0].packet == int'(lookup_last),
                $sformatf("fetch of ESN %h packet %0d for destination %0d out of order", lookup_esn, lookup_last, d));
          check(direct_in_queue[d] == 0,
                $sformatf("fetch for destination %0d with %0d frames in a direct queue", d, direct_in_queue[d]));
          check(credit_ok(d), $sformatf("fetch for destination %0d without credit (limit %0d, charged %0d)",
                                        d, limit_reference[d], charged[d]));
          check(table_entry[d].enable, $sformatf("fetch for disabled destination %0d", d));
          // the frames of an event go by the port it was built for, which a port change leaves
          if (next >= 0)
            check(deferred_in_flight(deferred_all[next].port) < 2,
                  $sformatf("fetch for destination %0d with two deferred frames on port %0d", d, deferred_all[next].port));
        end
      end
      if (lookup_result_valid) begin
        if (lookups_waiting.size() == 0) check(0, "lookup result without a lookup");
        else begin
          Lookup l;
          l = lookups_waiting.pop_front();
          l.verdict = int'(lookup_verdict);
          if (l.mode == LOOKUP_FETCH) fetch_verdict(l);
        end
      end

      // framer requests as they pass the gates
      if (resend_valid && resend_ready) log_request(resend_request, 1);
      if (deferred_valid && deferred_ready) log_request(deferred_request, 0);

      // skips, releases
      if (skip_valid && skip_ready) log_skip(int'(skip_slot));
      if (release_valid && release_ready) begin
        Release r;
        r = new;
        r.mark = release_mark;
        r.force_release = release_force;
        r.esn = release_esn;
        r.destination = int'(release_destination);
        r.at = cycle;
        releases.push_back(r);
        expected_pulse[7]++;
      end

      // counters
      if (count_message_dropped) drops++;
      for (int i = 0; i < 8; i++)
        if (count_pulses[i]) pulse_total[i]++;

      // A destination without credit, deferred frames or an enable must lose direct_allowed
      // within 3 cycles of the reason, counted from the edge that delivers it. Only the
      // destinations a test uses are watched here; end_test looks at the others.
      foreach (in_use[i]) begin
        int d;
        bit should_block;
        d = in_use[i];
        should_block = !credit_ok(d) || deferred_count(d) > 0 || !table_entry[d].enable || table_entry[d].port >= 6;
        if (!should_block) limit_stable_since[d] = cycle;
        else if (cycle - limit_stable_since[d] > 4 && direct_allowed[d])
          check(0, $sformatf("direct_allowed[%0d] high: credit %0d, deferred %0d, enable %0d",
                             d, credit_ok(d), deferred_count(d), table_entry[d].enable));
      end
    end
  end

  function automatic void log_request(input framer_request_t request, input bit resend);
    Request r;
    EventRecord e;
    longint key;
    int d;
    r = new;
    r.esn = request.esn;
    r.packet = int'(request.packet_index);
    r.destination = int'(request.destination);
    r.resend = resend;
    r.at = cycle;
    requests.push_back(r);
    key = frame_key(request.esn, int'(request.packet_index));
    if (!events.exists(longint'(request.esn)) || !stored_frame.exists(key)) begin
      check(0, $sformatf("%s request for ESN %h packet %0d never built", resend ? "resend" : "deferred",
                         request.esn, request.packet_index));
      return;
    end
    e = events[longint'(request.esn)];
    check(int'(request.address) == stored_address[key] && int'(request.frame_bytes) == stored_frame[key].size()
          && int'(request.destination) == e.destination && int'(request.port) == e.port,
          $sformatf("%s request for ESN %h packet %0d: address %0d (%0d), bytes %0d (%0d), destination %0d, port %0d (%0d)",
                    resend ? "resend" : "deferred", request.esn, request.packet_index, request.address,
                    stored_address[key], request.frame_bytes, stored_frame[key].size(), request.destination,
                    request.port, e.port));
    if (resend) return;

    // deferred frames reach the framer in cursor order, each after its accepted fetch
    d = e.destination;
    begin
      int found;
      bit older_open;
      found = -1;
      older_open = 0;
      foreach (deferred_all[i]) begin
        if (deferred_all[i].destination != d) continue;
        if (found < 0 && deferred_all[i].esn == request.esn && deferred_all[i].packet == int'(request.packet_index))
          found = i;
        if (found < 0 && !deferred_all[i].requested && !deferred_all[i].lost_pass) older_open = 1;
      end
      if (found < 0) begin
        check(0, $sformatf("deferred request for ESN %h packet %0d, not deferred", request.esn, request.packet_index));
        return;
      end
      check(deferred_all[found].claimed,
            $sformatf("deferred request for ESN %h packet %0d without an accepted fetch", request.esn, request.packet_index));
      if (!deferred_all[found].requested)
        check(!older_open, $sformatf("deferred request for ESN %h packet %0d ahead of an older deferred frame",
                                     request.esn, request.packet_index));
      deferred_all[found].requested = 1;
    end
  endfunction

  // The cursor charges a fetch when the index accepts it or finds the event store-lost.
  function automatic void fetch_verdict(input Lookup l);
    int d, found;
    d = l.destination;
    found = -1;
    foreach (deferred_all[i])
      if (found < 0 && deferred_all[i].destination == d && deferred_all[i].esn == l.esn && deferred_all[i].packet == l.last)
        found = i;
    if (found < 0) return;
    if (l.verdict == 0 || l.verdict == int'(REFUSE_STORE_LOST)) begin
      check(!deferred_all[found].claimed && !deferred_all[found].lost_pass,
            $sformatf("second accepted fetch of ESN %h packet %0d", l.esn, l.last));
      charged[d] = charged[d] + 1;
      if (l.verdict == 0) deferred_all[found].claimed = 1;
      else deferred_all[found].lost_pass = 1;
    end
  endfunction

  // A skip passes the oldest deferred frame of its slot that is not in the framer or on its way
  // out: a store-lost or disabled pass when it was never fetched, else a fetch that the framer
  // dropped. A fetch made before a disable can still be in the framer while the packets after
  // it are passed.
  function automatic void log_skip(input int slot);
    int found;
    skips.push_back(slot);
    found = -1;
    foreach (deferred_all[i])
      if (found < 0 && deferred_all[i].esn[SLOT_W-1:0] == SLOT_W'(slot)
          && (!deferred_all[i].requested || deferred_all[i].dropped)) found = i;
    if (found < 0) begin
      check(0, $sformatf("skip of slot %h with no deferred frame", slot));
      return;
    end
    check(deferred_all[found].lost_pass || deferred_all[found].dropped || deferred_all[found].probed,
          $sformatf("skip of ESN %h packet %0d, neither store-lost, dropped nor disabled",
                    deferred_all[found].esn, deferred_all[found].packet));
    deferred_all.delete(found);
  endfunction

  // ---------------------------------------------------------------------------------------
  // Control messages

  class Message;
    bytes_t payload;
    logic [31:0] source_ip;
    int destination, port;
  endclass

  Message outgoing [$];
  bit driver_busy [PORTS];
  int message_done_at = 0;

  for (genvar p = 0; p < PORTS; p++) begin : g_driver
    Message current;
    int beat;

    always @(posedge clk) begin
      if (reset) begin
        current = null;
        message_valid[p] <= 1'b0;
      end else begin
        if (message_valid[p] && message_ready[p]) begin
          if (message_last[p]) begin
            message_done_at = cycle;
            if (current.destination >= 0) last_progress[current.destination] = cycle;
            current = null;
          end else
            beat++;
        end
        if (current == null) begin
          int found;
          found = -1;
          foreach (outgoing[i]) if (found < 0 && outgoing[i].port == p) found = i;
          if (found >= 0) begin
            current = outgoing[found];
            outgoing.delete(found);
            beat = 0;
          end
        end
        if (current != null) begin
          int left;
          logic [63:0] word;
          left = current.payload.size() - 8 * beat;
          word = '0;
          for (int i = 0; i < 8; i++)
            if (i < left) word[63 - 8*i -: 8] = current.payload[8 * beat + i];
          message_valid[p] <= 1'b1;
          message_data[p] <= word;
          message_last[p] <= left <= 8;
          message_last_bytes[p] <= 3'((left > 8 ? 8 : left) - 1);
          message_source_ip[p] <= current.source_ip;
        end else
          message_valid[p] <= 1'b0;
      end
      driver_busy[p] = current != null;
    end
  end

  function automatic bytes_t message_header(input logic [7:0] kind, input int count, input int d);
    bytes_t b;
    put(b, kind, 1);
    put(b, MSG_VERSION, 1);
    put(b, run_epoch, 1);
    put(b, 8'(count), 1);
    put(b, 8'(d), 1);
    put(b, 24'd0, 3);
    return b;
  endfunction

  // progress_of is the destination whose progress the message counts as, -1 for a bad one
  task automatic send(input int port, input bytes_t payload, input logic [31:0] source_ip, input int progress_of = -1);
    Message m;
    m = new;
    m.payload = payload;
    m.source_ip = source_ip;
    m.destination = progress_of;
    m.port = port;
    outgoing.push_back(m);
  endtask

  function automatic int message_port(input int d);
    return d % PORTS;
  endfunction

  typedef struct {
    logic [31:0] esn;
    int first;
    int last;
  } range_t;

  task automatic gap(input int d, input range_t ranges [$]);
    bytes_t b;
    b = message_header(MSG_GAP_REPORT, ranges.size(), d);
    foreach (ranges[i]) begin
      put(b, ranges[i].esn, 4);
      put(b, 16'(ranges[i].first), 2);
      put(b, 16'(ranges[i].last), 2);
    end
    send(message_port(d), b, table_entry[d].ip, d);
  endtask

  task automatic gap_one(input int d, input logic [31:0] esn, input int first, input int last);
    range_t ranges [$];
    ranges.push_back('{esn: esn, first: first, last: last});
    gap(d, ranges);
  endtask

  task automatic release_message(input int d, input logic [31:0] mark, input logic [31:0] singles [$]);
    bytes_t b;
    b = message_header(MSG_RELEASE, singles.size(), d);
    put(b, mark, 4);
    foreach (singles[i]) put(b, singles[i], 4);
    send(message_port(d), b, table_entry[d].ip, d);
  endtask

  // a single release with the mark left below everything
  task automatic single(input int d, input logic [31:0] esn);
    logic [31:0] singles [$];
    singles.push_back(esn);
    release_message(d, FIRST_ESN - 32'd100, singles);
  endtask

  task automatic credit(input int d, input logic [31:0] limit);
    bytes_t b;
    b = message_header(MSG_CREDIT, 1, d);
    put(b, limit, 4);
    send(message_port(d), b, table_entry[d].ip, d);
    if (serial_less(limit_reference[d], limit)) limit_reference[d] = limit;
  endtask

  // until every message is in, plus the time the unit takes to act on the last one
  task automatic wait_messages();
    bit busy;
    do begin
      @(negedge clk);
      busy = 0;
      for (int p = 0; p < PORTS; p++)
        if (driver_busy[p]) busy = 1;
      if (outgoing.size() > 0) busy = 1;
    end while (busy);
    idle(40);
  endtask

  // ---------------------------------------------------------------------------------------
  // Test frame

  task automatic start_test(input string name);
    test_name = name;
    test_passed_start = passed;
    test_failed_start = failed;
    core_reset();
  endtask

  // every unit and model back to its reset state, with the counts of the test kept
  task automatic core_reset();
    reset = 1;
    clear_bench();
    repeat (4) @(negedge clk);
    reset = 0;
    repeat (80) @(negedge clk);
  endtask

  function automatic void clear_bench();
    resend_gate = 0;
    hold_store = 0;
    hold_read = 0;
    fail_all_reads = 0;
    lost_requests = 0;
    sram_resetting = 0;
    throttle_level = 0;
    fail_once.delete();
    events.delete();
    stored_frame.delete();
    stored_address.delete();
    packet_at.delete();
    memory.delete();
    poisoned.delete();
    notices.delete();
    requests.delete();
    lookups.delete();
    lookups_waiting.delete();
    releases.delete();
    frames_out.delete();
    skips.delete();
    store_reads.delete();
    drops = 0;
    for (int i = 0; i < 8; i++) begin
      pulse_total[i] = 0;
      expected_pulse[i] = 0;
    end
    next_esn = FIRST_ESN;
    in_use.delete();
    deferred_all.delete();
    direct_frames.delete();
    outgoing.delete();
    for (int d = 0; d < DESTINATIONS; d++) begin
      table_entry[d] = '0;
      next_sequence[d] = 0;
      has_previous[d] = 0;
      last_fresh_port[d] = -1;
      limit_reference[d] = '0;
      charged[d] = '0;
      direct_in_queue[d] = 0;
      last_fresh_sequence[d] = -1;
      fresh_sent[d] = 0;
      last_progress[d] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_pause[p] = 0;
    end
    event_requests.delete();
    events_asked = 0;
    events_done = 0;
  endfunction

  // counters that follow from the frames and requests seen
  task automatic end_test();
    idle(300);
    end_checks();
  endtask

  function automatic void end_checks();
    int failures;
    bit others_low;
    others_low = 1;
    for (int d = 0; d < DESTINATIONS; d++)
      if (!(d inside {in_use}) && direct_allowed[d]) others_low = 0;
    check(others_low, "direct_allowed high for a destination never written");
    check(deferred_events == DEFERRED_W'(unfetched_events()),
          $sformatf("deferred_events %0d, %0d events with deferred frames not fetched", deferred_events,
                    unfetched_events()));
    check(pulse_total[2] == expected_pulse[2], $sformatf("count 122 (resent sent) %0d, frames %0d", pulse_total[2], expected_pulse[2]));
    check(pulse_total[3] == expected_pulse[3], $sformatf("count 123 (deferred) %0d, frames %0d", pulse_total[3], expected_pulse[3]));
    check(pulse_total[4] == expected_pulse[4], $sformatf("count 124 (deferred sent) %0d, frames %0d", pulse_total[4], expected_pulse[4]));
    check(pulse_total[5] == expected_pulse[5], $sformatf("count 125 (refusal notices) %0d, notices %0d", pulse_total[5], expected_pulse[5]));
    check(pulse_total[6] == expected_pulse[6], $sformatf("count 126 (status notices) %0d, notices %0d", pulse_total[6], expected_pulse[6]));
    check(pulse_total[7] == expected_pulse[7], $sformatf("count 127 (releases) %0d, issued %0d", pulse_total[7], expected_pulse[7]));
    failures = failed - test_failed_start;
    summary.push_back($sformatf("%-28s %s  (%0d checks, %0d failed)", test_name, failures == 0 ? "pass" : "FAIL",
                                passed - test_passed_start + failures, failures));
    $display("test %s: %s", test_name, failures == 0 ? "pass" : "FAIL");
  endfunction

  // ---------------------------------------------------------------------------------------
  // Queries

  function automatic int count_frames(input logic [31:0] esn, input int packet, input frame_class_t kind);
    int n;
    n = 0;
    foreach (frames_out[i])
      if (frames_out[i].kind == kind && frames_out[i].esn == esn && frames_out[i].packet == packet) n++;
    return n;
  endfunction

  function automatic int fresh_frame_time(input logic [31:0] esn, input int packet);
    foreach (frames_out[i])
      if ((frames_out[i].kind == FRAME_DIRECT || frames_out[i].kind == FRAME_DEFERRED)
          && frames_out[i].esn == esn && frames_out[i].packet == packet)
        return frames_out[i].at;
    return -1;
  endfunction

  function automatic int count_notices(input int d, input int kind);
    int n;
    n = 0;
    foreach (notices[i])
      if (notices[i].destination == d && notices[i].kind == kind) n++;
    return n;
  endfunction

  // the n-th notice of a kind for d, or null
  function automatic Notice find_notice(input int d, input int kind, input int n);
    foreach (notices[i])
      if (notices[i].destination == d && notices[i].kind == kind) begin
        if (n == 0) return notices[i];
        n--;
      end
    return null;
  endfunction

  function automatic void expect_refusal(input Notice n, input int item, input logic [31:0] esn, input int first,
                                         input int last, input int reason, input string what);
    if (n == null || item >= n.esn.size()) begin
      check(0, $sformatf("%s: no refusal item %0d", what, item));
      return;
    end
    check(n.esn[item] == esn && n.first[item] == first && n.last[item] == last && n.reason[item] == reason,
          $sformatf("%s: item %0d is %h %0d-%0d reason %0d, expected %h %0d-%0d reason %0d", what, item,
                    n.esn[item], n.first[item], n.last[item], n.reason[item], esn, first, last, reason));
  endfunction

  task automatic wait_index(input int entries, input int limit, input string what);
    int waited;
    waited = 0;
    while (int'(index_used) != entries && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(int'(index_used) == entries, $sformatf("%s: index holds %0d entries, expected %0d", what, index_used, entries));
  endtask

  // store reads taken so far that fall in an event's region
  function automatic int count_reads_of(input logic [31:0] esn);
    EventRecord e;
    int count;
    count = 0;
    if (!events.exists(longint'(esn))) return 0;
    e = events[longint'(esn)];
    foreach (store_reads[i])
      for (int k = 0; k < e.packets; k++)
        if (store_reads[i] == (e.base + k * e.stride) % STORE_WORDS) count++;
    return count;
  endfunction

  task automatic wait_frames(input int d, input int total, input int limit);
    int waited;
    waited = 0;
    while (fresh_sent[d] < total && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_notice(input int d, input int kind, input int count, input int limit);
    int waited;
    waited = 0;
    while (count_notices(d, kind) < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  `include "tests.svh"
  `include "meets.svh"
  `include "whole.svh"

endmodule
