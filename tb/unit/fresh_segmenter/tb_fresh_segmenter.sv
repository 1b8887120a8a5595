// Fresh segmenter: frames, stored packets and direct or deferred decisions against a model
`timescale 1ns/1ps
module tb_fresh_segmenter #(
  parameter bit RESET_COPIES = 1'b0
);
  import evb_pkg::*;

  int passed = 0;
  int failed = 0;
  int shown = 40;   // +shown=N prints more failures

  initial void'($value$plusargs("shown=%d", shown));

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < shown) $display("FAIL %0t %s", $time, what);
    end
  endtask

  logic clk = 0;
  logic reset = 1;
  always #5 clk = !clk;

  // stimulus knobs, changed per phase
  int store_stall = 0;       // percent of cycles with store_ready low
  int frame_stall = 0;
  int word_gap = 0;
  int allocate_stall = 0;
  int room_capacity = 512;
  int drain_percent = 100;
  int event_gap = 20;
  int allowed_churn = 0;     // percent of cycles in which one destination's direct_allowed is redrawn
  int allowed_percent = 100; // chance that a redrawn bit is 1
  bit follow_reports = 0;    // clear direct_allowed 1 to 3 cycles after a deferred report, as the credit unit does
  bit room_random = 0;       // direct room drawn from room_low..room_high every cycle, not from occupancy
  int room_low = 0, room_high = 0;

  // ---------------------------------------------------------------------------------------
  // DUT

  evb_config_t config_in;
  logic table_write_valid = 0;
  table_write_t table_write;
  logic event_valid = 0, event_ready;
  event_desc_t event_desc;
  logic word_valid = 0, word_ready, word_last;
  logic [127:0] word;
  logic allocate_ready = 0, allocate_valid;
  logic [31:0] allocate_esn;
  logic [DEST_W-1:0] allocate_destination;
  logic [15:0] allocate_packets;
  logic [8:0] allocate_stride;
  logic [STORE_ADDR_W-1:0] allocate_base;
  logic close_valid;
  logic [STORE_ADDR_W-1:0] close_end;
  logic store_valid, store_ready = 0;
  store_write_t store_write;
  logic [PORTS-1:0][11:0] direct_room;
  logic frame_valid, frame_ready = 0, frame_last;
  logic [127:0] frame_data;
  frame_meta_t frame_meta;
  logic [DESTINATIONS-1:0] direct_allowed = '1;
  logic fresh_valid;
  fresh_frame_t fresh_frame;
  logic count_frame;

  fresh_segmenter #(.RESET_COPIES(RESET_COPIES)) dut (.*);

  // With the copies built, the sub-blocks enter and leave reset two edges after the reset input,
  // as every core unit does in the device. unit_reset is that view, made here rather than taken
  // from the design, so that a broken copy shows up. The checkers below watch the unit through it.
  logic [1:0] reset_late = '1;
  always @(posedge clk) reset_late <= {reset_late[0], reset};

  function automatic bit unit_reset();
    return RESET_COPIES ? reset_late[1] : reset;
  endfunction

  task automatic wait_unit_reset(input bit level);
    if (RESET_COPIES) while (reset_late[1] != level) @(negedge clk);
  endtask

  // every sub-block reset against unit_reset
  int copy_mismatches = 0, unit_resets = 0, edges = 0;
  logic unit_reset_before = 1;
  always @(posedge clk) begin
    edges++;
    if (edges > 2) begin
      if ({dut.writer_reset, dut.header_reset, dut.emit_reset} !== {3{unit_reset()}}) begin
        if (copy_mismatches < 5) $display("FAIL %0t sub-block resets %b, expected %b", $time,
          {dut.writer_reset, dut.header_reset, dut.emit_reset}, {3{unit_reset()}});
        copy_mismatches++;
      end
      if (unit_reset() && !unit_reset_before) unit_resets++;
      unit_reset_before <= unit_reset();
    end
  end

  // ---------------------------------------------------------------------------------------
  // Reference model

  typedef byte unsigned bytes_t[$];

  destination_t table_model [DESTINATIONS];
  int unsigned sequence_model [DESTINATIONS];
  logic [31:0] previous_model [DESTINATIONS];
  bit seen_model [DESTINATIONS];

  typedef struct {
    bytes_t data;       // store beats or frame beats, 16 bytes each
    logic [STORE_ADDR_W-1:0] address;
    logic [SLOT_W-1:0] slot;
    frame_meta_t meta;
    bit event_last;
    string name;
  } packet_t;

  packet_t store_expected[$];
  packet_t frame_expected[$];
  logic [STORE_ADDR_W-1:0] close_expected[$];

  // Every frame is reported and decided in order; a direct one joins frame_expected then.
  typedef struct {
    fresh_frame_t report;
    bit enabled;
    int beats;
    packet_t frame;
  } decision_t;

  decision_t decision_expected[$];

  typedef struct {
    event_desc_t desc;
    bytes_t payload;
  } event_t;

  event_t event_queue[$];      // waiting for the handshake
  event_t word_queue[$];       // accepted, words to send
  bit allocation_wait[$];      // events accepted and not yet allocated
  logic [10:0] mtu_at_accept[$];

  function automatic int ones_sum(input bytes_t b, input int first, input int count, input int start);
    int unsigned s = start;
    for (int i = first; i < first + count; i += 2) begin
      int unsigned w = {b[i], (i + 1 < first + count) ? b[i+1] : 8'd0};
      s += w;
      s = (s & 16'hFFFF) + (s >> 16);
    end
    return s;
  endfunction

  function automatic void put16(ref bytes_t b, input logic [15:0] v);
    b.push_back(v[15:8]); b.push_back(v[7:0]);
  endfunction

  function automatic void put32(ref bytes_t b, input logic [31:0] v);
    put16(b, v[31:16]); put16(b, v[15:0]);
  endfunction

  function automatic void put48(ref bytes_t b, input logic [47:0] v);
    put16(b, v[47:32]); put32(b, v[31:0]);
  endfunction

  // Frames of one event, built from the formats by hand
  int dry_checksum;   // UDP checksum of packet 0 from a dry run, before the zero rule

  function automatic void expect_event(input event_t ev, input logic [10:0] mtu,
                                       input logic [STORE_ADDR_W-1:0] base, input bit dry = 0);
    int length = ev.desc.length;
    int chunk = ((int'(mtu) - 50) / 16) * 16;
    int count = (length + chunk - 1) / chunk;
    int stride = 2 + 8 + chunk / 8;
    int d = ev.desc.destination;
    destination_t entry = table_model[d];
    port_address_t source = entry.port < PORTS ? config_in.port_address[entry.port] : '0;
    logic [31:0] previous = seen_model[d] ? previous_model[d] : ev.desc.esn;
    logic [STORE_ADDR_W-1:0] last_address;
    int last_frame_bytes = 64 + length - (count - 1) * chunk;

    if (!seen_model[d]) sequence_model[d] = 0;
    for (int k = 0; k < count; k++) begin
      bytes_t frame_bytes, descriptor, padded;
      packet_t stored, sent;
      int size = (k == count - 1) ? length - k * chunk : chunk;
      int udp_length = 8 + 22 + size;
      int ip_checksum, udp_checksum;
      logic [31:0] sequence_number = sequence_model[d];
      int pseudo;

      // Ethernet
      put48(frame_bytes, entry.mac);
      put48(frame_bytes, source.mac);
      put16(frame_bytes, 16'h0800);
      // IPv4
      frame_bytes.push_back(8'h45); frame_bytes.push_back(8'h00);
      put16(frame_bytes, 16'(20 + udp_length));
      put16(frame_bytes, sequence_number[15:0]);
      put16(frame_bytes, 16'h4000);
      frame_bytes.push_back(8'd64); frame_bytes.push_back(8'd17);
      put16(frame_bytes, 16'h0000);
      put32(frame_bytes, source.ip);
      put32(frame_bytes, entry.ip);
      // UDP
      put16(frame_bytes, config_in.data_udp_port);
      put16(frame_bytes, entry.udp_port);
      put16(frame_bytes, 16'(udp_length));
      put16(frame_bytes, 16'h0000);
      // event builder header
      frame_bytes.push_back({4'h1, 3'b000, k == count - 1});
      frame_bytes.push_back(config_in.run_epoch);
      put16(frame_bytes, 16'(k));
      put16(frame_bytes, 16'(count));
      put32(frame_bytes, ev.desc.esn);
      put32(frame_bytes, ev.desc.event_number);
      put32(frame_bytes, sequence_number);
      put32(frame_bytes, previous);
      for (int i = 0; i < size; i++)
        frame_bytes.push_back(ev.payload[k * chunk + i]);

      ip_checksum = 16'hFFFF & ~ones_sum(frame_bytes, 14, 20, 0);
      frame_bytes[24] = ip_checksum[15:8];
      frame_bytes[25] = ip_checksum[7:0];
      begin
        bytes_t header;
        put32(header, source.ip); put32(header, entry.ip);
        put16(header, 16'h0011); put16(header, 16'(udp_length));
        pseudo = ones_sum(header, 0, 12, 0);
      end
      udp_checksum = 16'hFFFF & ~ones_sum(frame_bytes, 34, udp_length, pseudo);
      if (dry) begin
        dry_checksum = udp_checksum;
        return;
      end
      if (udp_checksum == 0) udp_checksum = 16'hFFFF;
      frame_bytes[40] = udp_checksum[15:8];
      frame_bytes[41] = udp_checksum[7:0];

      // frame to the port
      padded = frame_bytes;
      while (padded.size() % 16 != 0) padded.push_back(8'h00);
      sent.data = padded;
      sent.meta = '{port: entry.port, destination: DEST_W'(d), slot: ev.desc.esn[SLOT_W-1:0],
                    length: 11'(frame_bytes.size())};
      sent.name = $sformatf("frame esn %0d packet %0d/%0d", ev.desc.esn, k, count);
      begin
        decision_t decision;
        decision.report = '{esn: ev.desc.esn, packet: 16'(k), packets: 16'(count),
                            last_frame_bytes: 11'(last_frame_bytes), sequence_number: sequence_number,
                            destination: DEST_W'(d), port: entry.port, deferred: 1'b0};
        decision.enabled = entry.enable;
        decision.beats = padded.size() / 16;
        decision.frame = sent;
        decision_expected.push_back(decision);
      end

      // stored packet
      put32(descriptor, ev.desc.esn); put16(descriptor, 16'(k)); put16(descriptor, 16'(frame_bytes.size()));
      put32(descriptor, ev.desc.event_number); descriptor.push_back(8'(d));
      descriptor.push_back({7'd0, k == count - 1}); put16(descriptor, 16'(count));
      stored.data = {descriptor, padded};
      stored.address = base + STORE_ADDR_W'(k * stride);
      stored.slot = ev.desc.esn[SLOT_W-1:0];
      stored.event_last = (k == count - 1);
      stored.name = $sformatf("store esn %0d packet %0d/%0d", ev.desc.esn, k, count);
      store_expected.push_back(stored);
      last_address = stored.address + STORE_ADDR_W'(stored.data.size() / 8);

      sequence_model[d]++;
    end
    close_expected.push_back(last_address);
    previous_model[d] = ev.desc.esn;
    seen_model[d] = 1;
  endfunction

  // ---------------------------------------------------------------------------------------
  // Event source

  int unsigned next_esn = 32'hFFFF_FFF0;   // crosses the wrap
  int events_sent = 0;

  function automatic event_t make_event(input int length, input int destination, input bit dirty_tail);
    event_t ev;
    ev.desc.esn = next_esn++;
    ev.desc.event_number = $urandom;
    ev.desc.destination = DEST_W'(destination);
    ev.desc.length = 16'(length);
    for (int i = 0; i < length; i++) ev.payload.push_back(8'($urandom));
    // optional garbage in the unused half of the last beat, which must never be sent
    if (length % 16 == 8)
      for (int i = 0; i < 8; i++) ev.payload.push_back(dirty_tail ? 8'($urandom) : 8'h00);
    return ev;
  endfunction

  logic [STORE_ADDR_W-1:0] base_next = 21'h1FFF00;
  int word_index = 0;
  logic [STORE_ADDR_W-1:0] base_queue[$];

  always @(posedge clk) begin
    if (!unit_reset()) begin
      // descriptor handshake
      if (event_valid && event_ready && first_after_reset) begin
        first_taken++;
        first_after_reset = 0;
      end
      if (event_valid && event_ready) begin
        word_queue.push_back(event_queue.pop_front());
        mtu_at_accept.push_back(config_in.mtu);
        allocation_wait.push_back(1);
      end

      // allocation
      if (allocate_valid && allocate_ready) begin
        event_t ev;
        logic [10:0] mtu;
        int chunk;
        ev = word_queue[word_queue.size() - allocation_wait.size()];
        mtu = mtu_at_accept.pop_front();
        chunk = ((int'(mtu) - 50) / 16) * 16;
        check(allocate_esn == ev.desc.esn, $sformatf("allocate esn %h", allocate_esn));
        check(allocate_destination == ev.desc.destination, "allocate destination");
        check(allocate_packets == 16'((ev.desc.length + chunk - 1) / chunk),
              $sformatf("allocate packets %0d length %0d", allocate_packets, ev.desc.length));
        check(allocate_stride == 9'(2 + 8 + chunk / 8), "allocate stride");
        void'(allocation_wait.pop_front());
        expect_event(ev, mtu, allocate_base);
        base_next = allocate_base + STORE_ADDR_W'(2 * ((ev.desc.length / 16) + 8 * allocate_packets + 4));
      end

      // words
      if (word_valid && word_ready && word_queue.size() == 0)
        check(0, "word taken with no event accepted");
      else if (word_valid && word_ready) begin
        word_index++;
        if (word_index * 16 >= word_queue[0].payload.size()) begin
          void'(word_queue.pop_front());
          word_index = 0;
        end
      end
    end
  end

  // nothing is taken while in reset
  bit first_after_reset = 0;
  int first_taken = 0;
  always @(posedge clk)
    if (unit_reset()) begin
      if (event_ready || word_ready) check(0, "event or word taken during reset");
    end else if (first_after_reset && !event_ready && event_valid && !dut.clearing)
      check(0, "event waiting after the tables were cleared");

  // drive inputs after the edge
  always @(negedge clk) begin
    event_valid <= event_queue.size() > 0 && $urandom_range(0, 99) >= event_gap;
    if (event_queue.size() > 0) event_desc <= event_queue[0].desc;

    allocate_ready <= $urandom_range(0, 99) >= allocate_stall;
    allocate_base  <= base_next;

    if (word_queue.size() > 0) begin
      word_valid <= $urandom_range(0, 99) >= word_gap;
      for (int i = 0; i < 16; i++)
        word[127 - 8*i -: 8] <= word_queue[0].payload[word_index * 16 + i];
      word_last <= (word_index + 1) * 16 >= word_queue[0].payload.size();
    end else begin
      word_valid <= $urandom_range(0, 3) == 0;   // garbage while nothing is due
      word <= {4{$urandom}};
      word_last <= 1'b0;
    end

    store_ready <= $urandom_range(0, 99) >= store_stall;
    frame_ready <= $urandom_range(0, 99) >= frame_stall;
  end

  // ---------------------------------------------------------------------------------------
  // Direct queue model

  int occupancy [PORTS];
  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (occupancy[p] > 0 && $urandom_range(0, 99) < drain_percent) occupancy[p]--;
      direct_room[p] <= room_random ? 12'($urandom_range(room_low, room_high)) : 12'(room_capacity - occupancy[p]);
    end
    if (frame_valid && frame_ready && frame_meta.port < PORTS) begin
      occupancy[frame_meta.port]++;
      if (occupancy[frame_meta.port] > room_capacity && !room_random)
        check(0, $sformatf("direct queue of port %0d overfilled", frame_meta.port));
    end
  end

  // ---------------------------------------------------------------------------------------
  // direct_allowed, redrawn at random or following the reports

  int clear_at [DESTINATIONS];
  int cycle_count = 0;

  initial for (int d = 0; d < DESTINATIONS; d++) clear_at[d] = -1;

  always @(posedge clk) begin
    cycle_count++;
    if (!unit_reset() && fresh_valid && fresh_frame.deferred && follow_reports)
      clear_at[fresh_frame.destination] = cycle_count + $urandom_range(0, 2);
  end

  always @(negedge clk) begin
    if ($urandom_range(0, 99) < allowed_churn)
      direct_allowed[$urandom_range(0, DESTINATIONS - 1)] <= $urandom_range(0, 99) < allowed_percent;
    for (int d = 0; d < DESTINATIONS; d++)
      if (clear_at[d] == cycle_count) direct_allowed[d] <= 1'b0;
  end

  // ---------------------------------------------------------------------------------------
  // Decisions and reports

  // The inputs are sampled in the cycle the segmenter decides, and the report must follow
  // before the frame's first store beat and before the next decision.
  typedef struct {
    logic [DESTINATIONS-1:0] allowed;
    logic [PORTS-1:0][11:0] room;
  } sample_t;

  sample_t samples[$];

  function automatic string report_text(input fresh_frame_t r);
    return $sformatf("esn %0d packet %0d/%0d last frame %0d bytes sequence %0d destination %0d port %0d deferred %b",
                     r.esn, r.packet, r.packets, r.last_frame_bytes, r.sequence_number, r.destination,
                     r.port, r.deferred);
  endfunction

  int decisions = 0, reports = 0;
  time last_report = 0;
  int direct_count = 0, deferred_count = 0;
  int deferred_disabled = 0, deferred_no_port = 0, deferred_refused = 0, deferred_room = 0;
  int room_exact_direct = 0, room_short_deferred = 0;
  int store_packets_started = 0;

  always @(posedge clk) begin
    // by name, because Verilator 5.046 aborts on dut.EMIT_DECIDE once the unit has non-default parameters
    if (!unit_reset() && dut.emit_state.name() == "EMIT_DECIDE") begin
      check(reports == decisions, "report of the previous frame ahead of the next decision");
      samples.push_back('{allowed: direct_allowed, room: direct_room});
      decisions++;
    end

    if (!unit_reset() && fresh_valid) begin
      check(reports == 0 || $time - last_report >= 50ns, "reports at least 5 cycles apart");
      last_report = $time;
      reports++;
      if (decision_expected.size() == 0 || samples.size() == 0) check(0, "report without a frame");
      else begin
        decision_t e;
        sample_t sample;
        fresh_frame_t wanted;
        bit port_exists, room_enough, direct;
        e = decision_expected.pop_front();
        sample = samples.pop_front();
        port_exists = e.report.port < PORTS;
        room_enough = port_exists && int'(sample.room[e.report.port]) >= e.beats + 4;
        direct = e.enabled && port_exists && sample.allowed[e.report.destination] && room_enough;
        wanted = e.report;
        wanted.deferred = !direct;
        check(fresh_frame === wanted,
              $sformatf("report: got %s, expected %s", report_text(fresh_frame), report_text(wanted)));
        if (direct) begin
          frame_expected.push_back(e.frame);
          direct_count++;
          if (int'(sample.room[e.report.port]) == e.beats + 4) room_exact_direct++;
        end else begin
          deferred_count++;
          if (!e.enabled) deferred_disabled++;
          else if (!port_exists) deferred_no_port++;
          else if (!sample.allowed[e.report.destination]) deferred_refused++;
          else deferred_room++;
          if (e.enabled && port_exists && sample.allowed[e.report.destination] &&
              int'(sample.room[e.report.port]) == e.beats + 3)
            room_short_deferred++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // A beat offered and not taken stays, unchanged, until it is taken

  bit store_waiting = 0, frame_waiting = 0;
  store_write_t store_offered;
  logic [127:0] frame_offered;
  logic frame_offered_last;
  frame_meta_t frame_offered_meta;
  int holds_checked = 0;

  always @(posedge clk) begin
    if (!unit_reset() && store_waiting) begin
      check(store_valid && store_write == store_offered, "store beat withdrawn or changed before it was taken");
      holds_checked++;
    end
    if (!unit_reset() && frame_waiting) begin
      check(frame_valid && frame_data == frame_offered && frame_last == frame_offered_last &&
            frame_meta == frame_offered_meta, "frame beat withdrawn or changed before it was taken");
      holds_checked++;
    end
    store_waiting      = !unit_reset() && store_valid && !store_ready;
    frame_waiting      = !unit_reset() && frame_valid && !frame_ready;
    store_offered      = store_write;
    frame_offered      = frame_data;
    frame_offered_last = frame_last;
    frame_offered_meta = frame_meta;
  end

  // ---------------------------------------------------------------------------------------
  // Output checkers

  int store_beat = 0;
  int frame_beat = 0;
  int store_packets_checked = 0, frame_packets_checked = 0, closes_checked = 0;
  bit store_packet_good = 1, frame_packet_good = 1;
  bit frame_start = 1;

  always @(posedge clk) begin
    if (!unit_reset() && store_valid && store_ready) begin
      if (store_expected.size() == 0) check(0, "unexpected store beat");
      else begin
        packet_t e;
        logic [127:0] expected_beat;
        e = store_expected[0];
        if (store_beat == 0) begin
          store_packets_started++;
          check(reports >= store_packets_started, "report no later than the first store beat");
        end
        for (int i = 0; i < 16; i++) expected_beat[127 - 8*i -: 8] = e.data[store_beat * 16 + i];
        if (store_write.data !== expected_beat ||
            store_write.addr !== e.address + STORE_ADDR_W'(2 * store_beat) ||
            store_write.slot !== e.slot ||
            store_write.last !== (store_beat == e.data.size() / 16 - 1)) begin
          if (store_packet_good)
            $display("  %s beat %0d: got %h addr %h last %b, expected %h addr %h", e.name, store_beat,
                     store_write.data, store_write.addr, store_write.last, expected_beat,
                     e.address + STORE_ADDR_W'(2 * store_beat));
          store_packet_good = 0;
        end
        store_beat++;
        if (store_beat == e.data.size() / 16) begin
          check(store_packet_good, e.name);
          store_packets_checked++;
          store_packet_good = 1;
          store_beat = 0;
          void'(store_expected.pop_front());
        end
      end
    end

    if (!unit_reset() && close_valid) begin
      if (close_expected.size() == 0) check(0, "unexpected close");
      else begin
        logic [STORE_ADDR_W-1:0] e;
        e = close_expected.pop_front();
        check(close_end == e, $sformatf("close_end %h expected %h", close_end, e));
        check(store_beat == 0 && store_valid && store_ready && store_write.last, "close with the last beat");
        closes_checked++;
      end
    end

    if (unit_reset()) frame_start = 1;
    else if (frame_valid && frame_ready) begin
      if (frame_start)
        check(table_model[frame_meta.destination].enable && frame_meta.port < PORTS,
              $sformatf("no frame to the scheduler for destination %0d, disabled or on port 6 or 7",
                        frame_meta.destination));
      frame_start = frame_last;
    end

    if (!unit_reset() && frame_valid && frame_ready) begin
      if (frame_expected.size() == 0) check(0, "unexpected frame beat");
      else begin
        packet_t e;
        logic [127:0] expected_beat;
        e = frame_expected[0];
        for (int i = 0; i < 16; i++) expected_beat[127 - 8*i -: 8] = e.data[frame_beat * 16 + i];
        if (frame_data !== expected_beat || frame_meta !== e.meta ||
            frame_last !== (frame_beat == e.data.size() / 16 - 1)) begin
          if (frame_packet_good)
            $display("  %s beat %0d: got %h meta %h last %b, expected %h meta %h", e.name, frame_beat,
                     frame_data, frame_meta, frame_last, expected_beat, e.meta);
          frame_packet_good = 0;
        end
        frame_beat++;
        if (frame_beat == e.data.size() / 16) begin
          check(frame_packet_good, e.name);
          frame_packets_checked++;
          frame_packet_good = 1;
          frame_beat = 0;
          void'(frame_expected.pop_front());
        end
      end
    end
  end

  // checksums of every sent frame verified on their own, without the model
  bytes_t received;
  int zero_rule_seen = 0;
  always @(posedge clk)
    if (!unit_reset() && frame_valid && frame_ready) begin
      for (int i = 0; i < 16; i++) received.push_back(frame_data[127 - 8*i -: 8]);
      if (frame_last) begin
        int length, udp_length;
        bytes_t pseudo;
        length = frame_meta.length;
        udp_length = {received[38], received[39]};
        pseudo.delete();
        for (int i = 26; i < 34; i++) pseudo.push_back(received[i]);
        put16(pseudo, 16'h0011); put16(pseudo, 16'(udp_length));
        check(ones_sum(received, 14, 20, 0) == 16'hFFFF, "IPv4 header checksum verifies");
        check(udp_length == length - 34, "UDP length matches the frame length");
        if (received[40] == 8'hFF && received[41] == 8'hFF) zero_rule_seen++;
        check(ones_sum(received, 34, udp_length, ones_sum(pseudo, 0, 12, 0)) == 16'hFFFF,
              $sformatf("UDP checksum verifies (sum %h, pseudo %h, length %0d)",
                        ones_sum(received, 34, udp_length, ones_sum(pseudo, 0, 12, 0)),
                        ones_sum(pseudo, 0, 12, 0), udp_length));
        received.delete();
      end
    end

  // ---------------------------------------------------------------------------------------
  // Table and configuration

  task automatic write_destination(input int index, input destination_t entry);
    @(negedge clk);
    table_write_valid <= 1;
    table_write.table_id <= TABLE_DESTINATION;
    table_write.index <= 6'(index);
    table_write.destination <= entry;
    table_write.assign_destination <= '0;
    @(negedge clk);
    table_write_valid <= 0;
    table_model[index] = entry;
    repeat ($urandom_range(0, 40)) @(negedge clk);
  endtask

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      if (event_queue.size() == 0 && word_queue.size() == 0 && store_expected.size() == 0 &&
          frame_expected.size() == 0 && decision_expected.size() == 0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic run_events(input int count, input int min_length, input int max_length, input bit dirty);
    for (int i = 0; i < count; i++) begin
      int length = 8 * $urandom_range(min_length / 8, max_length / 8);
      event_queue.push_back(make_event(length, $urandom_range(0, 15), dirty));
      events_sent++;
      while (event_queue.size() > 2) @(posedge clk);
    end
  endtask

  task automatic run_lengths(input int lengths[$]);
    foreach (lengths[i]) begin
      event_queue.push_back(make_event(lengths[i], $urandom_range(0, 15), 1));
      events_sent++;
      while (event_queue.size() > 2) @(posedge clk);
    end
  endtask

  // MTU changes at random while events stream; the model takes it at each handshake
  bit mtu_wander = 0;
  always @(negedge clk)
    if (mtu_wander && $urandom_range(0, 99) == 0)
      config_in.mtu <= $urandom_range(0, 1) ? 11'd1500 : 11'(576 + 16 * $urandom_range(0, 57));

  initial begin
    config_in = '0;
    config_in.mtu = 11'd1500;
    config_in.run_epoch = 8'h5A;
    config_in.data_udp_port = 16'hC000;
    for (int p = 0; p < PORTS; p++) begin
      config_in.port_address[p].mac = {16'h0200, 32'(p * 32'h01010101 + 32'h10203040)};
      config_in.port_address[p].ip = {8'd10, 8'd0, 8'(p), 8'd1};
    end
    for (int d = 0; d < DESTINATIONS; d++) table_model[d] = '0;

    repeat (5) @(negedge clk);
    reset = 0;
    repeat (5) @(negedge clk);

    for (int d = 0; d < 16; d++)
      write_destination(d, '{mac: {16'h0A00, 32'($urandom)}, ip: {8'd192, 8'd168, 8'(d / 6), 8'(d)},
                             udp_port: 16'(16'hD000 + d), port: 3'(d % PORTS), enable: 1'b1});

    $display("phase 1: MTU 1500, selected lengths, no stalls");
    run_lengths('{8, 16, 24, 32, 1432, 1440, 1448, 1456, 2880, 2888, 32928, 32920, 5024, 40});
    wait_idle();

    $display("phase 2: MTU 576, selected lengths, stalls on every output");
    config_in.mtu = 11'd576;
    store_stall = 30; frame_stall = 30; word_gap = 30; allocate_stall = 50;
    run_lengths('{8, 504, 512, 520, 1024, 1032, 32928, 4096, 16, 8});
    wait_idle();

    $display("phase 3: MTU 1500, random lengths, heavy stalls, tight direct queues");
    config_in.mtu = 11'd1500;
    store_stall = 60; frame_stall = 60; word_gap = 50; allocate_stall = 80;
    room_capacity = 100; drain_percent = 30;
    run_events(30, 8, 8000, 1);
    wait_idle();

    $display("phase 3b: room drawn around one full frame and its margin");
    room_random = 1; room_low = 95; room_high = 100; frame_stall = 20; store_stall = 0;
    run_events(12, 8000, 12000, 0);
    wait_idle();
    room_random = 0;

    $display("phase 4: MTU wandering, table writes during traffic, direct_allowed churning");
    room_capacity = 512; drain_percent = 100;
    store_stall = 20; frame_stall = 10; word_gap = 10; allocate_stall = 10;
    allowed_churn = 30; allowed_percent = 60;
    mtu_wander = 1;
    fork
      run_events(40, 8, 32928, 0);
      for (int i = 0; i < 20; i++)
        write_destination(32 + i, '{mac: 48'($urandom), ip: $urandom, udp_port: 16'($urandom),
                                    port: 3'($urandom_range(0, 5)), enable: 1'b1});
    join
    wait_idle();
    mtu_wander = 0;
    allowed_churn = 0;
    direct_allowed = '1;

    $display("phase 5: table rewritten between events, destinations disabled or on ports 6 and 7");
    config_in.mtu = 11'd1500;
    write_destination(3, '{mac: 48'h0A0B0C0D0E0F, ip: 32'hC0A80303, udp_port: 16'hD333, port: 3'd7, enable: 1'b1});
    write_destination(4, '{mac: 48'h0A0B0C0D0E10, ip: 32'hC0A80304, udp_port: 16'hD444, port: 3'd6, enable: 1'b0});
    write_destination(5, '{mac: 48'h0A0B0C0D0E11, ip: 32'hC0A80305, udp_port: 16'hD555, port: 3'd2, enable: 1'b0});
    write_destination(6, '{mac: 48'h0A0B0C0D0E12, ip: 32'hC0A80306, udp_port: 16'hD666, port: 3'd6, enable: 1'b1});
    run_events(16, 8, 4000, 1);
    for (int d = 3; d <= 6; d++)
      event_queue.push_back(make_event(8 * $urandom_range(1, 400), d, 1));
    events_sent += 4;
    wait_idle();
    check(deferred_disabled > 0 && deferred_no_port > 0, "disabled destinations and ports 6 and 7 deferred");

    $display("phase 6: back-to-back short events without stalls");
    store_stall = 0; frame_stall = 0; word_gap = 0; allocate_stall = 0;
    run_events(60, 8, 64, 0);
    wait_idle();

    $display("phase 7: payloads whose UDP checksum computes to zero");
    for (int i = 0; i < 4; i++) begin
      event_t ev;
      int last_word, length;
      length = 8 * $urandom_range(1, 150);
      ev = make_event(length, 9, 0);
      expect_event(ev, config_in.mtu, '0, 1);
      // Adding the checksum into the last payload word makes the sum all ones.
      last_word = {ev.payload[length - 2], ev.payload[length - 1]} + dry_checksum;
      last_word = (last_word & 16'hFFFF) + (last_word >> 16);
      ev.payload[length - 2] = 8'(last_word >> 8);
      ev.payload[length - 1] = 8'(last_word);
      expect_event(ev, config_in.mtu, '0, 1);
      check(dry_checksum == 0, "crafted payload gives a zero UDP checksum");
      event_queue.push_back(ev);
      events_sent++;
      wait_idle();
      check(zero_rule_seen == i + 1, "checksum sent as 0xFFFF");
    end

    $display("phase 8: core reset in mid-traffic, an event waiting through it");
    store_stall = 20; frame_stall = 20; word_gap = 10; allocate_stall = 10; event_gap = 0;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 8; i++) begin
        event_queue.push_back(make_event(8 * $urandom_range(1, 1200), $urandom_range(0, 15), 0));
        events_sent++;
      end
      repeat ($urandom_range(200, 3000)) @(posedge clk);
      @(negedge clk);
      reset = 1;
      wait_unit_reset(1);
      event_queue.delete(); word_queue.delete(); allocation_wait.delete(); mtu_at_accept.delete();
      store_expected.delete(); frame_expected.delete(); close_expected.delete();
      decision_expected.delete(); samples.delete();
      reports = 0; decisions = 0; store_packets_started = 0;
      store_beat = 0; frame_beat = 0; store_packet_good = 1; frame_packet_good = 1; word_index = 0;
      received.delete();
      for (int p = 0; p < PORTS; p++) occupancy[p] = 0;
      for (int d = 0; d < DESTINATIONS; d++) begin
        seen_model[d] = 0;
        table_model[d] = '0;
      end
      events_sent = closes_checked;
      // destination 20 is never loaded, so this event needs no table
      event_queue.push_back(make_event(8 * $urandom_range(1, 300), 20, 0));
      events_sent++;
      repeat (5) @(negedge clk);
      first_after_reset = 1;
      reset = 0;
      wait_idle();
      for (int d = 0; d < 16; d++)
        write_destination(d, '{mac: {16'h0A00, 32'($urandom)}, ip: {8'd192, 8'd168, 8'(d / 6), 8'(d)},
                               udp_port: 16'(16'hD000 + d), port: 3'(d % PORTS), enable: 1'b1});
    end
    check(first_taken == 3, $sformatf("event taken at the first ready cycle after each reset (%0d of 3)", first_taken));
    run_events(20, 8, 20000, 1);
    wait_idle();

    $display("phase 9: direct_allowed follows the reports, tight queues, stalls");
    store_stall = 30; frame_stall = 40; word_gap = 20; allocate_stall = 20; event_gap = 20;
    room_capacity = 200; drain_percent = 40;
    allowed_churn = 20; allowed_percent = 100; follow_reports = 1;
    run_events(40, 8, 12000, 1);
    wait_idle();
    follow_reports = 0; allowed_churn = 0;

    check(store_expected.size() == 0 && frame_expected.size() == 0 && close_expected.size() == 0,
          "every expected packet seen");
    check(holds_checked > 1000, $sformatf("stalled beats held (%0d checked)", holds_checked));
    check(closes_checked == events_sent, $sformatf("one close per event (%0d of %0d)", closes_checked, events_sent));
    check(decision_expected.size() == 0 && samples.size() == 0, "every frame decided and reported");
    check(deferred_refused > 0 && deferred_room > 0, "frames deferred for direct_allowed and for room");
    check(room_exact_direct > 0 && room_short_deferred > 0,
          $sformatf("room at the margin: %0d direct with exactly enough, %0d deferred one beat short",
                    room_exact_direct, room_short_deferred));
    $display("events %0d, stored packets %0d, frames %0d", events_sent, store_packets_checked,
             frame_packets_checked);
    $display("decisions: %0d direct, %0d deferred (%0d disabled, %0d port 6 or 7, %0d not allowed, %0d room)",
             direct_count, deferred_count, deferred_disabled, deferred_no_port, deferred_refused, deferred_room);
    check(dut.RESET_COPIES == RESET_COPIES && copy_mismatches == 0 && unit_resets > 0,
          $sformatf("reset copies %0d: %0d cycles with a sub-block reset off its view, %0d resets seen",
                    RESET_COPIES, copy_mismatches, unit_resets));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "fresh_segmenter unit test failed");
    $finish;
  end

  initial begin
    #200ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "fresh_segmenter unit test timed out");
  end

endmodule
