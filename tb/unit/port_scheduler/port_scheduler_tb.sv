// Unit testbench of port_scheduler: per-port order, room, service frames, reports and port resets
`timescale 1ns / 1ps
module port_scheduler_tb #(
  parameter bit RESET_COPIES = 1'b0
);
  import evb_pkg::*;

  logic clk = 0;
  always #5 clk = !clk;
  logic reset = 1;
  logic [PORTS-1:0] port_reset = '0;

  logic [PORTS-1:0][11:0] direct_room;
  logic frame_valid = 0, frame_ready, frame_last = 0;
  logic [127:0] frame_data = '0;
  frame_meta_t frame_meta = '0;

  logic [PORTS-1:0] tx_valid, tx_ready, tx_last;
  logic [PORTS-1:0][63:0] tx_data;
  logic [PORTS-1:0][2:0] tx_last_bytes;
  logic service_valid = 0, service_ready, service_last = 0;
  logic [127:0] service_data = '0;
  frame_meta_t service_meta = '0;
  frame_class_t service_class = FRAME_RESEND;
  logic [PORTS-1:0] service_waiting = '0, service_resend = '0, service_claim = '0, service_open;

  logic sent_valid, sent_dropped;
  logic [SLOT_W-1:0] sent_slot;
  logic [DEST_W-1:0] sent_destination;
  frame_class_t sent_class;
  logic [PORTS-1:0] count_frame;

  port_scheduler #(.RESET_COPIES(RESET_COPIES)) dut (
    .clk, .reset, .port_reset,
    .direct_room, .frame_valid, .frame_ready, .frame_data, .frame_last, .frame_meta,
    .service_valid, .service_ready, .service_data, .service_last, .service_meta, .service_class,
    .service_waiting, .service_resend, .service_claim, .service_open,
    .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_last_bytes,
    .sent_valid, .sent_slot, .sent_destination, .sent_class, .sent_dropped, .count_frame
  );

  int passed = 0, failed = 0;
  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // With the copies built, the sub-blocks enter and leave reset two edges after the reset input,
  // as every core unit does in the device. unit_reset is that view, made here rather than taken
  // from the design, so that a broken copy shows up. The segmenter model follows it.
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
      if ({dut.input_reset, dut.port_core_reset} !== {(PORTS + 1){unit_reset()}}) begin
        if (copy_mismatches < 5) $display("FAIL %0t: sub-block resets %b, expected %b", $time,
          {dut.input_reset, dut.port_core_reset}, {(PORTS + 1){unit_reset()}});
        copy_mismatches++;
      end
      if (unit_reset() && !unit_reset_before) unit_resets++;
      unit_reset_before <= unit_reset();
    end
  end

  typedef byte unsigned bytes_t[$];
  typedef struct {
    bytes_t data;
    int port;
    int slot;
    int destination;
    frame_class_t kind;
  } frame_t;

  frame_t frames[int];            // direct frames by slot
  int next_slot = 0;

  // Service frames by their own number, since their slots repeat (a resend
  // has the slot of a direct frame, every notice has slot 0). They are told
  // apart on the sent channel by class, destination and slot together.
  frame_t service_frames[int];
  int next_service = 0;

  function automatic int key_of(input frame_class_t kind, input int destination, input int slot);
    return (int'(kind) << 20) | (destination << 12) | slot;
  endfunction

  // slots in the order given to each port, as rings (arrays of queues are avoided)
  int order[PORTS][4096];
  int order_head[PORTS], order_tail[PORTS];

  function automatic int order_size(input int port);
    return order_tail[port] - order_head[port];
  endfunction

  function automatic void order_clear(input int port);
    order_head[port] = order_tail[port];
  endfunction

  // A port reset drops every frame queued ahead of the next one sent, so the
  // slots reported dropped leave the head of the order.
  function automatic int order_settle(input int port);
    while (order_size(port) != 0 && reported_dropped.exists(order[port][order_head[port] % 4096]))
      order_head[port]++;
    return order_size(port);
  endfunction

  // service frames in stream order for each port
  int service_order[PORTS][1024];
  int service_head[PORTS], service_tail[PORTS];

  function automatic int service_size(input int port);
    return service_tail[port] - service_head[port];
  endfunction

  // Frames that a port reset may or may not drop are matched by content
  // wherever they come out.
  bit loose[int];

  // completions in order, direct frames by slot, service frames as -1 - number
  typedef struct {
    int port;
    int frame;
  } completion_t;
  completion_t completions[$];

  function automatic int completion_index(input int port, input int frame, input int from);
    for (int i = from; i < completions.size(); i++)
      if (completions[i].port == port && completions[i].frame == frame) return i;
    return -1;
  endfunction

  // MAC models
  int ready_percent[PORTS];
  byte unsigned assembling[PORTS][2048];
  int assembled[PORTS];
  bit completed_flag[int];        // slots whose last word entered the MAC
  int completed_key[int];         // service frames by key
  int mismatches = 0;
  int count_frames[PORTS];

  // The MAC side works on the falling edge: it picks its ready there and
  // records the word that the next rising edge will transfer. Like the MAC,
  // it is never ready while its tx port is in reset.
  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      tx_ready[p] = !port_reset[p] && $urandom_range(99) < ready_percent[p];
      if (tx_valid[p] && tx_ready[p]) begin
        int count;
        count = tx_last[p] ? int'(tx_last_bytes[p]) + 1 : 8;
        for (int b = 0; b < count; b++) begin
          if (assembled[p] < 2048) assembling[p][assembled[p]] = tx_data[p][63 - 8*b -: 8];
          assembled[p]++;
        end
        if (tx_last[p]) begin
          int number;
          bit matched;
          matched = 0;
          // the next service frame of the port, then the loose ones, then the queue head
          if (service_size(p) != 0) begin
            number = service_order[p][service_head[p] % 1024];
            if (same_data(service_frames[number].data, p)) begin
              service_head[p]++;
              matched = 1;
            end
          end
          if (!matched)
            foreach (loose[candidate])
              if (!matched && service_frames[candidate].port == p && same_data(service_frames[candidate].data, p)) begin
                number = candidate;
                matched = 1;
              end
          if (matched) begin
            int key;
            loose.delete(number);
            key = key_of(service_frames[number].kind, service_frames[number].destination, service_frames[number].slot);
            completed_key[key] = completed_key.exists(key) ? completed_key[key] + 1 : 1;
            completions.push_back('{p, -1 - number});
          end else if (order_settle(p) == 0) begin
            mismatches++;
            $display("FAIL %0t: port %0d sent a frame nobody queued (%0d bytes)", $time, p, assembled[p]);
          end else begin
            int slot;
            slot = order[p][order_head[p] % 4096];
            order_head[p]++;
            if (!same_data(frames[slot].data, p)) begin
              mismatches++;
              $display("FAIL %0t: port %0d frame of slot %0d differs (%0d bytes, expected %0d)", $time, p, slot,
                       assembled[p], frames[slot].data.size());
            end
            completed_flag[slot] = 1;
            completions.push_back('{p, slot});
          end
          assembled[p] = 0;
        end
      end
      // the MAC throws away a partial frame when its port is reset
      if (port_reset[p]) assembled[p] = 0;
      if (count_frame[p]) count_frames[p]++;
    end
  end

  // In every cycle after one with port_reset, the port offers nothing to its
  // MAC and takes neither a queue beat nor a service word. It may act on the
  // reset one cycle late, but never later.
  logic [PORTS-1:0] port_reset_before = '0;
  int reset_cycles = 0, reset_transfers = 0;
  always @(posedge clk) port_reset_before <= port_reset;
  always @(negedge clk)
    for (int p = 0; p < PORTS; p++)
      if (port_reset_before[p]) begin
        reset_cycles++;
        if (tx_valid[p] || dut.write_valid[p] || dut.service_offer[p]) begin
          if (reset_transfers < 5)
            $display("FAIL %0t: port %0d in reset offers a word (%b) or takes a beat (%b) or a service word (%b)",
                     $time, p, tx_valid[p], dut.write_valid[p], dut.service_offer[p]);
          reset_transfers++;
        end
      end

  // The central drain and full flags must equal the port's own in every cycle, and no beat
  // is written to a full queue.
  int copy_cycles = 0, copy_breaks = 0, full_cycles = 0, drain_cycles = 0, overflows = 0;
  for (genvar p = 0; p < PORTS; p++) begin : g_copy_watch
    always @(negedge clk)
      if (!unit_reset()) begin
        bit port_full;
        port_full = dut.g_port[p].port.stored == 10'd512;
        copy_cycles++;
        if (port_full) full_cycles++;
        if (dut.g_port[p].port.draining) drain_cycles++;
        if (dut.in_reset[p] != dut.g_port[p].port.draining || dut.full[p] != port_full) begin
          if (copy_breaks < 5)
            $display("FAIL %0t: port %0d central drain %b full %b, port drain %b full %b", $time, p,
                     dut.in_reset[p], dut.full[p], dut.g_port[p].port.draining, port_full);
          copy_breaks++;
        end
        if (dut.write_valid[p] && port_full) begin
          if (overflows < 5) $display("FAIL %0t: port %0d beat written to a full queue", $time, p);
          overflows++;
        end
      end
  end

  // The framer's claim reaches the ports a cycle later through a register (claim_arrived).
  // From that cycle until the claimed frame starts, or a port reset drops it, the port must
  // start no direct frame, so that the claimed frame waits behind one frame at most. This is
  // sampled on the rising edge, after the MAC model has picked its ready.
  int claim_windows = 0, claim_breaks = 0;

  for (genvar p = 0; p < PORTS; p++) begin : g_claim_watch
    bit pending = 0;
    always @(posedge clk) begin
      bit held, starts;
      held   = pending || dut.claim_arrived[p];
      starts = dut.g_port[p].port.load && dut.g_port[p].port.boundary;
      if (dut.claim_arrived[p] && !pending) claim_windows++;
      if (held && starts && !dut.g_port[p].port.use_service) begin
        if (claim_breaks < 5) $display("FAIL %0t: port %0d starts a direct frame while claimed", $time, p);
        claim_breaks++;
      end
      pending = held && !(starts && dut.g_port[p].port.use_service && dut.g_port[p].port.buffered_class != FRAME_NOTICE);
      if (unit_reset() || dut.g_port[p].port.draining) pending = 0;
    end
  end

  function automatic bit same_data(input bytes_t expected, input int port);
    if (expected.size() != assembled[port]) return 0;
    for (int k = 0; k < assembled[port]; k++)
      if (expected[k] != assembling[port][k]) return 0;
    return 1;
  endfunction

  // reports
  int reported_sent[int], reported_dropped[int];
  int service_sent[int], service_dropped[int], service_expected[int];
  int early_reports = 0, wrong_destinations = 0;
  always @(negedge clk)
    if (sent_valid) begin
      if (sent_class == FRAME_DIRECT) begin
        if (sent_dropped) reported_dropped[int'(sent_slot)]++;
        else begin
          reported_sent[int'(sent_slot)]++;
          if (!completed_flag.exists(int'(sent_slot))) early_reports++;
        end
        if (!frames.exists(int'(sent_slot)) || frames[int'(sent_slot)].destination != int'(sent_destination)) begin
          wrong_destinations++;
          $display("FAIL %0t: direct slot %0d reported with destination %0d", $time, sent_slot, sent_destination);
        end
      end else begin
        int key;
        key = key_of(sent_class, int'(sent_destination), int'(sent_slot));
        if (sent_dropped) service_dropped[key]++;
        else begin
          service_sent[key]++;
          if (!completed_key.exists(key) || completed_key[key] < service_sent[key]) early_reports++;
        end
      end
    end

  // segmenter model: a frame goes only when its port has room for all of it
  int mid_frame_stalls = 0;
  bit segmenter_reset = 0;
  bit in_frame = 0;
  always @(negedge clk)
    if (in_frame && frame_valid && !frame_ready) mid_frame_stalls++;

  function automatic int beats_of(input int length);
    return (length + 15) / 16;
  endfunction

  task automatic send_frame(input int port, input int length, input bit gaps = 1, input int cut_after = -1,
                            input bit ignore_room = 0);
    frame_t frame;
    int beats;
    frame.port = port;
    frame.slot = next_slot;
    frame.destination = $urandom_range(DESTINATIONS - 1);
    frame.kind = FRAME_DIRECT;
    next_slot = (next_slot + 1) % 4096;
    for (int i = 0; i < length; i++) frame.data.push_back(8'($urandom));
    frames[frame.slot] = frame;
    beats = beats_of(length);
    while (!ignore_room && direct_room[port] < 12'(beats)) @(posedge clk);
    order[port][order_tail[port] % 4096] = frame.slot;
    order_tail[port]++;
    in_frame = 1;
    for (int b = 0; b < beats; b++) begin
      logic [127:0] beat;
      beat = '0;
      for (int k = 0; k < 16; k++)
        if (16 * b + k < length) beat[127 - 8*k -: 8] = frame.data[16*b + k];
      // driven on the falling edge, where frame_ready also decides the transfer
      @(negedge clk);
      if (gaps) while ($urandom_range(4) == 0) begin
        frame_valid = 0;
        @(negedge clk);
      end
      frame_valid = 1;
      frame_data  = beat;
      frame_last  = b == beats - 1;
      frame_meta  = '{port: PORT_W'(port), destination: DEST_W'(frame.destination), slot: SLOT_W'(frame.slot),
                      length: 11'(length)};
      forever begin
        bit accepted;
        accepted = frame_ready;
        @(posedge clk);
        if (accepted || segmenter_reset) break;
        @(negedge clk);
      end
      if (segmenter_reset) break;         // a reset segmenter abandons its frame
      if (b == cut_after) begin
        port_reset[port] <= 1'b1;
      end
    end
    @(negedge clk);
    frame_valid = 0;
    in_frame = 0;
  endtask

  // Service stream model: one frame at a time, meta and class held for the
  // whole frame. A frame that a port reset may drop is given as loose.
  bit service_busy = 0, service_pause = 0;

  task automatic send_service(input int port, input int length, input frame_class_t kind, input int destination,
                              input int slot, input bit gaps = 1, input bit is_loose = 0);
    frame_t frame;
    int number, beats;
    frame.port = port;
    frame.slot = slot;
    frame.destination = destination;
    frame.kind = kind;
    for (int i = 0; i < length; i++) frame.data.push_back(8'($urandom));
    number = next_service++;
    service_frames[number] = frame;
    if (is_loose) loose[number] = 1;
    else begin
      service_order[port][service_tail[port] % 1024] = number;
      service_tail[port]++;
    end
    begin
      int key;
      key = key_of(kind, destination, slot);
      service_expected[key] = service_expected.exists(key) ? service_expected[key] + 1 : 1;
    end
    beats = beats_of(length);
    service_busy = 1;
    for (int b = 0; b < beats; b++) begin
      logic [127:0] beat;
      beat = '0;
      for (int k = 0; k < 16; k++)
        if (16 * b + k < length) beat[127 - 8*k -: 8] = frame.data[16*b + k];
      @(negedge clk);
      while (service_pause || gaps && $urandom_range(4) == 0) begin
        service_valid = 0;
        @(negedge clk);
      end
      service_valid = 1;
      service_data  = beat;
      service_last  = b == beats - 1;
      service_meta  = '{port: PORT_W'(port), destination: DEST_W'(destination), slot: SLOT_W'(slot),
                        length: 11'(length)};
      service_class = kind;
      forever begin
        bit accepted;
        accepted = service_ready;
        @(posedge clk);
        if (accepted || segmenter_reset) break;
        @(negedge clk);
      end
      if (segmenter_reset) break;
    end
    @(negedge clk);
    service_valid = 0;
    service_busy = 0;
  endtask

  function automatic frame_class_t random_class();
    case ($urandom_range(2))
      0: return FRAME_DEFERRED;
      1: return FRAME_RESEND;
      default: return FRAME_NOTICE;
    endcase
  endfunction

  // random service frame: a resend repeats the slot of a direct frame, a notice has slot 0
  task automatic send_random_service(input int port, input bit is_loose = 0);
    frame_class_t kind;
    int slot;
    kind = random_class();
    slot = kind == FRAME_NOTICE ? 0 : kind == FRAME_RESEND && next_slot > 0 ? $urandom_range(next_slot - 1)
                                                                             : $urandom_range(4095);
    send_service(port, $urandom_range(64, 1514), kind, $urandom_range(DESTINATIONS - 1), slot, 1, is_loose);
  endtask

  function automatic int key_of_service(input int number);
    return key_of(service_frames[number].kind, service_frames[number].destination, service_frames[number].slot);
  endfunction

  function automatic int count_of(input int table_value[int], input int key);
    return table_value.exists(key) ? table_value[key] : 0;
  endfunction

  // every service frame from number first on reported sent exactly as often as offered
  function automatic bit service_each_sent(input int first);
    for (int n = first; n < next_service; n++) begin
      int key;
      key = key_of_service(n);
      if (count_of(service_sent, key) != count_of(service_expected, key) || count_of(service_dropped, key) != 0)
        return 0;
    end
    return 1;
  endfunction

  // tallies of the service frames of one phase, taken while nothing is in flight
  function automatic void service_tally_clear();
    service_sent.delete();
    service_dropped.delete();
    service_expected.delete();
    completed_key.delete();
  endfunction

  task automatic wait_drained();
    int guard = 0;
    while (guard < 200000) begin
      bit busy = service_busy;
      for (int p = 0; p < PORTS; p++) if (order_settle(p) != 0 || service_size(p) != 0 || tx_valid[p]) busy = 1;
      if (!busy) break;
      @(posedge clk);
      guard++;
    end
    repeat (20) @(posedge clk);
  endtask

  function automatic bit each_once(input int first, input int last, input bit dropped);
    for (int s = first; s < last; s++) begin
      if (dropped) begin
        if (!reported_dropped.exists(s) || reported_dropped[s] != 1 || reported_sent.exists(s)) return 0;
      end else begin
        if (!reported_sent.exists(s) || reported_sent[s] != 1 || reported_dropped.exists(s)) return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int slot_start, total, service_start, completions_start;
    int queued_slots[$];
    int cut_points[6] = '{0, 8, 200, 704, 1384, 1392};
    for (int p = 0; p < PORTS; p++) ready_percent[p] = 70;
    repeat (5) @(posedge clk);
    reset = 0;
    wait_unit_reset(0);
    repeat (3) @(posedge clk);

    // room after reset
    begin
      bit all_full = 1;
      for (int p = 0; p < PORTS; p++) if (direct_room[p] != 12'd510) all_full = 0;
      check(all_full, "room: 510 free beats on every port after reset");
    end

    // random traffic on all ports
    slot_start = next_slot;
    for (int i = 0; i < 300; i++)
      send_frame($urandom_range(PORTS - 1), $urandom_range(72, 1514));
    wait_drained();
    total = next_slot - slot_start;
    check(mismatches == 0, $sformatf("traffic: %0d frames wrong or out of order", mismatches));
    check(each_once(slot_start, next_slot, 0), "traffic: every frame reported sent exactly once");
    check(early_reports == 0, "traffic: no report before the last word entered the MAC");
    check(mid_frame_stalls == 0, $sformatf("traffic: %0d stalls inside frames that had room", mid_frame_stalls));
    begin
      int counted = 0;
      for (int p = 0; p < PORTS; p++) counted += count_frames[p];
      check(counted == total, $sformatf("traffic: %0d of %0d frames counted", counted, total));
    end

    // Room falls by exactly the beats queued while the MAC holds off. The
    // first beat moves on to the head register and frees its entry.
    ready_percent[0] = 0;
    repeat (5) @(posedge clk);
    begin
      int expected_room = 511;
      bit room_good = 1;
      for (int i = 0; i < 6; i++) begin
        int length;
        length = 72 + 97 * i;
        send_frame(0, length, 0);
        repeat (4) @(posedge clk);
        expected_room -= beats_of(length);
        if (direct_room[0] != 12'(expected_room)) begin
          room_good = 0;
          $display("room %0d, expected %0d", direct_room[0], expected_room);
        end
      end
      check(room_good, "room: falls by the beats of each queued frame");
      // fill up: the segmenter model waits for room
      while (direct_room[0] >= 12'(beats_of(1514))) send_frame(0, 1514, 0);
      check(direct_room[0] < 12'(beats_of(1514)), "room: a full queue shows less room than a frame");
    end
    ready_percent[0] = 100;
    wait_drained();
    check(direct_room[0] == 12'd510, "room: back to 510 after draining");
    check(mismatches == 0, "room: frames intact");

    // Frames sent without regard to the room fill the queue to the last entry
    // and then stall at the input. The room reads 0 meanwhile, never a
    // wrapped value, and every frame comes out whole once the MAC takes them.
    ready_percent[1] = 0;
    repeat (5) @(posedge clk);
    slot_start = next_slot;
    fork
      for (int i = 0; i < 6; i++) send_frame(1, 1514, 0, -1, 1);
      begin
        int stalled = 0, guard = 0;
        bit room_zero = 1;
        while (stalled < 20 && guard < 5000) begin
          @(posedge clk);
          guard++;
          stalled = frame_valid && !frame_ready ? stalled + 1 : 0;
        end
        check(stalled == 20, "full queue: the input stalls once the queue is full");
        repeat (5) begin
          @(posedge clk);
          if (direct_room[1] != 12'd0) room_zero = 0;
        end
        check(room_zero, $sformatf("full queue: room 0 while full, read %0d", direct_room[1]));
        ready_percent[1] = 100;
      end
    join
    wait_drained();
    check(each_once(slot_start, next_slot, 0) && mismatches == 0, "full queue: every frame whole and reported once");
    check(direct_room[1] == 12'd510, "full queue: room back to 510 after draining");
    ready_percent[1] = 70;

    // port reset with a full queue and a frame half into the MAC
    ready_percent[2] = 0;
    slot_start = next_slot;
    for (int i = 0; i < 5; i++) send_frame(2, 400 + 8 * i, 0);
    ready_percent[2] = 100;
    repeat (12) @(posedge clk);
    ready_percent[2] = 0;
    repeat (30) @(posedge clk);
    port_reset[2] <= 1'b1;
    repeat (3) @(posedge clk);
    check(direct_room[2] == 12'd0, "port reset: no room while in reset");
    repeat (40) @(posedge clk);
    port_reset[2] <= 1'b0;
    for (int i = 0; i < 1000 && direct_room[2] != 12'd510; i++) @(posedge clk);
    repeat (10) @(posedge clk);
    begin
      int sent_count = 0, dropped_count = 0;
      bit once = 1;
      for (int s = slot_start; s < next_slot; s++) begin
        int both;
        both = (reported_sent.exists(s) ? reported_sent[s] : 0) + (reported_dropped.exists(s) ? reported_dropped[s] : 0);
        if (both != 1) once = 0;
        if (reported_sent.exists(s)) sent_count++;
        if (reported_dropped.exists(s)) dropped_count++;
      end
      check(once, "port reset: every frame reported exactly once");
      check(dropped_count >= 4, $sformatf("port reset: %0d frames dropped, %0d sent", dropped_count, sent_count));
      for (int s = slot_start; s < next_slot; s++)
        if (reported_sent.exists(s)) check(completed_flag.exists(s), "port reset: a frame reported sent was completed");
    end
    check(direct_room[2] == 12'd510, "port reset: room back after the drain");
    order_clear(2);
    assembled[2] = 0;
    ready_percent[2] = 100;

    // first frame right after the reset ends
    slot_start = next_slot;
    send_frame(2, 200, 0);
    wait_drained();
    check(each_once(slot_start, next_slot, 0) && mismatches == 0, "port reset: first frame after the reset sent whole");

    // port reset in the middle of a frame from the segmenter
    slot_start = next_slot;
    fork
      send_frame(4, 1000, 0, 20);
      begin
        while (port_reset[4] !== 1'b1) @(posedge clk);
        repeat (6) @(posedge clk);
        port_reset[4] <= 1'b0;
      end
    join
    repeat (60) @(posedge clk);
    check(each_once(slot_start, next_slot, 1), "port reset: a frame cut at the input is reported dropped once");
    order_clear(4);
    assembled[4] = 0;
    slot_start = next_slot;
    send_frame(4, 300, 0);
    send_frame(4, 90, 0);
    wait_drained();
    check(each_once(slot_start, next_slot, 0) && mismatches == 0, "port reset: frames after an input cut are whole");

    // reset of a port while the segmenter sends to other ports
    slot_start = next_slot;
    queued_slots = {};
    fork
      for (int i = 0; i < 60; i++) send_frame(i % 2 == 0 ? 1 : 3, $urandom_range(72, 600));
      begin
        repeat (200) @(posedge clk);
        port_reset[5] <= 1'b1;
        repeat (20) @(posedge clk);
        port_reset[5] <= 1'b0;
      end
    join
    wait_drained();
    check(each_once(slot_start, next_slot, 0) && mismatches == 0, "port reset: other ports unaffected");

    // Port resets in mid-traffic: direct and service frames stream to ports 0
    // and 1 while port 0 is reset four times at random points.
    begin
      int service_first, dropped_count, sent_count;
      bit once, whole, neighbour_sent;
      service_tally_clear();
      ready_percent[0] = 60;
      ready_percent[1] = 60;
      slot_start = next_slot;
      service_first = next_service;
      fork
        for (int i = 0; i < 40; i++) send_frame(i % 2, $urandom_range(64, 1514));
        for (int i = 0; i < 16; i++) begin
          frame_class_t kind;
          kind = random_class();
          repeat ($urandom_range(0, 100)) @(negedge clk);
          send_service(i % 2, $urandom_range(64, 1514), kind, 30 + i, kind == FRAME_NOTICE ? 0 : 600 + i, 1, i % 2 == 0);
        end
        for (int r = 0; r < 4; r++) begin
          repeat ($urandom_range(200, 900)) @(posedge clk);
          port_reset[0] <= 1'b1;
          repeat ($urandom_range(1, 24)) @(posedge clk);
          port_reset[0] <= 1'b0;
        end
      join
      wait_drained();
      once = 1;
      whole = 1;
      neighbour_sent = 1;
      dropped_count = 0;
      sent_count = 0;
      for (int s = slot_start; s < next_slot; s++) begin
        int sent, dropped;
        sent = reported_sent.exists(s) ? reported_sent[s] : 0;
        dropped = reported_dropped.exists(s) ? reported_dropped[s] : 0;
        if (sent + dropped != 1) once = 0;
        if ((sent == 1) != completed_flag.exists(s)) whole = 0;
        if (frames[s].port == 1 && sent != 1) neighbour_sent = 0;
        if (frames[s].port == 0) begin
          dropped_count += dropped;
          sent_count += sent;
        end
      end
      for (int n = service_first; n < next_service; n++) begin
        int key;
        key = key_of_service(n);
        if (count_of(service_sent, key) + count_of(service_dropped, key) != 1) once = 0;
        if (count_of(service_sent, key) != count_of(completed_key, key)) whole = 0;
        if (service_frames[n].port == 1 && count_of(service_sent, key) != 1) neighbour_sent = 0;
      end
      check(once, "mid-traffic reset: every frame reported exactly once");
      check(whole, "mid-traffic reset: a frame reported sent came out whole, a dropped one not at all");
      check(neighbour_sent, "mid-traffic reset: every frame of the other port sent");
      check(dropped_count > 0 && sent_count > 0,
            $sformatf("mid-traffic reset: %0d direct frames of the port dropped, %0d sent", dropped_count, sent_count));
      check(mismatches == 0 && direct_room[0] == 12'd510, "mid-traffic reset: frames intact, room back after the drain");
      loose.delete();
      ready_percent[0] = 70;
      ready_percent[1] = 70;
    end

    // Service frames of every class mixed with direct frames on every port.
    // Resends repeat direct slots and notices have slot 0, and neither may
    // count as a direct frame.
    service_tally_clear();
    early_reports = 0;
    slot_start = next_slot;
    service_start = next_service;
    completions_start = completions.size();
    for (int p = 0; p < PORTS; p++) count_frames[p] = 0;
    fork
      for (int i = 0; i < 200; i++) send_frame($urandom_range(PORTS - 1), $urandom_range(72, 1514));
      for (int i = 0; i < 90; i++) send_random_service($urandom_range(PORTS - 1));
    join
    wait_drained();
    check(mismatches == 0, $sformatf("mixed: %0d frames wrong or out of order", mismatches));
    check(each_once(slot_start, next_slot, 0), "mixed: every direct frame reported sent exactly once");
    check(service_each_sent(service_start), "mixed: every service frame reported sent once with its class, destination and slot");
    check(early_reports == 0, "mixed: no report before the last word entered the MAC");
    check(wrong_destinations == 0, "mixed: direct frames reported with their destination");
    begin
      int counted = 0, classes[4];
      for (int p = 0; p < PORTS; p++) counted += count_frames[p];
      check(counted == next_slot - slot_start + next_service - service_start,
            $sformatf("mixed: %0d frames counted, %0d sent", counted, next_slot - slot_start + next_service - service_start));
      classes = '{0, 0, 0, 0};
      for (int n = service_start; n < next_service; n++) classes[int'(service_frames[n].kind)]++;
      check(classes[1] > 0 && classes[2] > 0 && classes[3] > 0, "mixed: every service class was sent");
    end

    // service frames alone leave the direct queue untouched
    begin
      bit room_kept = 1;
      int watched = 0;
      service_tally_clear();
      service_start = next_service;
      fork
        for (int i = 0; i < 12; i++) send_random_service(5);
        do begin
          @(posedge clk);
          watched++;
          if (direct_room[5] != 12'd510) room_kept = 0;
        end while (service_busy || service_size(5) != 0);
      join
      wait_drained();
      check(room_kept && watched > 12 * 8, $sformatf("service: room of the port stays 510 while its service frames pass (%0d cycles)", watched));
      check(service_each_sent(service_start) && mismatches == 0, "service: frames alone sent whole and reported");
    end

    // A service frame for a port in the middle of a direct frame waits for
    // its end and goes ahead of the next one. The stream is held meanwhile,
    // so a frame for another port behind it waits too.
    service_tally_clear();
    ready_percent[0] = 0;
    repeat (5) @(posedge clk);
    slot_start = next_slot;
    service_start = next_service;
    completions_start = completions.size();
    for (int i = 0; i < 3; i++) send_frame(0, 1000, 0);
    ready_percent[0] = 100;
    while (assembled[0] < 200) @(posedge clk);
    ready_percent[0] = 0;
    fork
      begin
        send_service(0, 700, FRAME_RESEND, 9, slot_start + 1);
        send_service(3, 300, FRAME_NOTICE, 10, 0);
      end
      begin
        int held = 0;
        repeat (400) begin
          @(posedge clk);
          if (service_valid && !service_ready) held++;
        end
        check(held > 300, $sformatf("busy port: the stream is held (%0d of 400 cycles)", held));
        check(completion_index(0, slot_start, completions_start) < 0, "busy port: the direct frame under way is held");
        check(completion_index(3, -1 - (service_start + 1), completions_start) < 0,
              "busy port: the frame for another port waits behind");
        ready_percent[0] = 100;
      end
    join
    wait_drained();
    begin
      int direct_first, service_index, direct_second, direct_third;
      direct_first  = completion_index(0, slot_start, completions_start);
      service_index = completion_index(0, -1 - service_start, completions_start);
      direct_second = completion_index(0, slot_start + 1, completions_start);
      direct_third  = completion_index(0, slot_start + 2, completions_start);
      check(direct_first >= 0 && service_index > direct_first && direct_second > service_index && direct_third > direct_second,
            $sformatf("busy port: order direct, service, direct, direct (%0d %0d %0d %0d)", direct_first, service_index,
                      direct_second, direct_third));
    end
    check(each_once(slot_start, next_slot, 0) && service_each_sent(service_start) && mismatches == 0,
          "busy port: every frame whole and reported once");

    // At a boundary with direct frames queued, the service frame goes first.
    service_tally_clear();
    ready_percent[2] = 0;
    repeat (5) @(posedge clk);
    slot_start = next_slot;
    service_start = next_service;
    completions_start = completions.size();
    send_frame(2, 600, 0);
    send_frame(2, 90, 0);
    fork
      send_service(2, 64, FRAME_NOTICE, 33, 0, 0);
      begin
        repeat (60) @(posedge clk);
        ready_percent[2] = 100;
      end
    join
    wait_drained();
    begin
      int service_index, direct_first;
      service_index = completion_index(2, -1 - service_start, completions_start);
      direct_first  = completion_index(2, slot_start, completions_start);
      check(service_index >= 0 && direct_first > service_index, "boundary: the service frame goes ahead of the queue");
    end
    check(each_once(slot_start, next_slot, 0) && service_each_sent(service_start) && mismatches == 0,
          "boundary: every frame whole and reported once");
    ready_percent[2] = 70;

    // Port reset with a service frame under way, cut at several points from
    // before its first word to its last. A frame for the port in reset is
    // taken and dropped, so a frame for another port behind it goes out
    // while the reset lasts.
    foreach (cut_points[c]) begin
      int cut_frame, dropped_frame, other_frame, after_frame;
      bit other_in_reset, cut_reached;
      service_tally_clear();
      ready_percent[4] = 40;
      cut_frame = next_service;
      dropped_frame = cut_frame + 1;
      other_frame = cut_frame + 2;
      fork
        begin
          send_service(4, 1400, FRAME_RESEND, 20, 100 + c, 1, 1);
          send_service(4, 300, FRAME_DEFERRED, 21, 200 + c, 1, 1);
          send_service(5, 200, FRAME_NOTICE, 22, 0, 1, 0);
        end
        begin
          int guard;
          guard = 0;
          while (guard < 20000 && !(cut_points[c] == 0 ? service_valid && service_meta.port == 4
                                                        : assembled[4] >= cut_points[c])) begin
            @(posedge clk);
            guard++;
          end
          cut_reached = guard < 20000;
          port_reset[4] <= 1'b1;
          guard = 0;
          while (guard < 20000 && !completed_key.exists(key_of(FRAME_NOTICE, 22, 0))) begin
            @(posedge clk);
            guard++;
          end
          other_in_reset = port_reset[4];
          port_reset[4] <= 1'b0;
        end
      join
      // first service frame offered right after the reset, then one after the drain
      after_frame = next_service;
      send_service(4, 150, FRAME_RESEND, 23, 300 + c, 0, 1);
      for (int i = 0; i < 1000 && direct_room[4] != 12'd510; i++) @(posedge clk);
      send_service(4, 500, FRAME_DEFERRED, 24, 400 + c);
      ready_percent[4] = 100;
      wait_drained();
      repeat (20) @(posedge clk);
      check(other_in_reset && service_each_sent(other_frame), $sformatf("service reset %0d: the stream moves on while the port is in reset", c));
      begin
        bit once, sent_whole;
        once = 1;
        sent_whole = 1;
        for (int i = 0; i < 3; i++) begin
          int number, key;
          number = i == 0 ? cut_frame : i == 1 ? dropped_frame : after_frame;
          key = key_of_service(number);
          if (count_of(service_sent, key) + count_of(service_dropped, key) != 1) once = 0;
          if (count_of(service_sent, key) != count_of(completed_key, key)) sent_whole = 0;
        end
        check(once, $sformatf("service reset %0d: every frame reported exactly once", c));
        check(sent_whole, $sformatf("service reset %0d: a frame reported sent came out whole, a dropped one not at all", c));
        check(count_of(service_dropped, key_of_service(dropped_frame)) == 1,
              $sformatf("service reset %0d: a frame offered during the reset is dropped", c));
        check(cut_reached && count_of(service_dropped, key_of_service(cut_frame)) == 1,
              $sformatf("service reset %0d: the frame under way is dropped after %0d bytes", c, cut_points[c]));
      end
      check(mismatches == 0, $sformatf("service reset %0d: later frames whole", c));
      loose.delete();
      ready_percent[4] = 70;
    end

    // A short port reset while the stream pauses inside a service frame. No
    // beat of the frame passes during the reset, and its rest must still be
    // dropped afterwards rather than sent as a frame of its own.
    begin
      int paused_frame;
      service_tally_clear();
      ready_percent[3] = 100;
      paused_frame = next_service;
      fork
        begin
          send_service(3, 1200, FRAME_DEFERRED, 50, 500, 0, 1);
          send_service(3, 400, FRAME_RESEND, 51, 501);
        end
        begin
          while (assembled[3] < 320) @(posedge clk);
          service_pause = 1;
          repeat (20) @(posedge clk);
          port_reset[3] <= 1'b1;
          repeat (3) @(posedge clk);
          port_reset[3] <= 1'b0;
          for (int i = 0; i < 1000 && direct_room[3] != 12'd510; i++) @(posedge clk);
          service_pause = 0;
        end
      join
      wait_drained();
      check(count_of(service_dropped, key_of_service(paused_frame)) == 1 &&
            count_of(service_sent, key_of_service(paused_frame)) == 0,
            "paused service reset: the cut frame is reported dropped once");
      check(service_each_sent(paused_frame + 1) && mismatches == 0,
            "paused service reset: no stray frame, and the next one is whole");
      loose.delete();
      ready_percent[3] = 70;
    end

    // core reset in mid-traffic; the first frame is offered in the first cycle after it
    for (int p = 0; p < PORTS; p++) ready_percent[p] = 30;
    service_tally_clear();
    fork
      for (int i = 0; i < 12; i++) send_frame(i % PORTS, 400);
      begin
        for (int i = 0; i < 4 && !segmenter_reset; i++) send_random_service(i % PORTS, 1);
        while (!segmenter_reset) @(posedge clk);
        while (segmenter_reset) @(posedge clk);
        service_start = next_service;
        send_service(3, 256, FRAME_RESEND, 40, 77);
      end
      begin
        repeat (150) @(posedge clk);
        @(negedge clk);
        reset = 1;
        wait_unit_reset(1);
        segmenter_reset = 1;
        repeat (3) @(negedge clk);
        for (int p = 0; p < PORTS; p++) begin
          order_clear(p);
          service_head[p] = service_tail[p];
          assembled[p] = 0;
        end
        loose.delete();
        mismatches = 0;
        reset = 0;
        wait_unit_reset(0);
        segmenter_reset = 0;
      end
    join
    wait_drained();
    check(mismatches == 0, "core reset: frames sent after it whole and in order");
    check(completed_key.exists(key_of(FRAME_RESEND, 40, 77)) && service_sent[key_of(FRAME_RESEND, 40, 77)] == 1,
          "core reset: a service frame offered right after it is sent whole and reported");
    for (int p = 0; p < PORTS; p++) ready_percent[p] = 70;
    check(direct_room[0] == 12'd510 && direct_room[5] == 12'd510, "core reset: queues empty after it");
    slot_start = next_slot;
    for (int i = 0; i < 18; i++) send_frame(i % PORTS, $urandom_range(72, 900));
    wait_drained();
    check(each_once(slot_start, next_slot, 0) && mismatches == 0, "core reset: later frames whole and reported once");

    // A port with a resend waiting in the framer opens at its next boundary and starts no
    // direct frame until that frame, claimed, has come. The claimed frame goes out ahead of the
    // queue.
    begin
      int service_number, service_at, direct_at, words_while_held;
      bit opened;
      ready_percent[1] = 100;
      service_tally_clear();
      completions_start = completions.size();
      slot_start = next_slot;
      @(negedge clk);
      service_waiting[1] = 1'b1;
      service_resend[1] = 1'b1;
      for (int i = 0; i < 3; i++) send_frame(1, 600, 0);
      opened = 0;
      words_while_held = 0;
      for (int i = 0; i < 100; i++) begin
        @(negedge clk);
        if (service_open[1]) opened = 1;
        if (tx_valid[1]) words_while_held++;
      end
      check(opened && words_while_held == 0, $sformatf("claim: the port opens (%0d) and holds its direct frames (%0d words)",
                                                       opened, words_while_held));
      service_claim[1] = 1'b1;
      @(negedge clk);
      service_claim[1] = 1'b0;
      service_waiting[1] = 1'b0;
      service_resend[1] = 1'b0;
      opened = 0;
      for (int i = 0; i < 60; i++) begin
        @(negedge clk);
        if (service_open[1]) opened = 1;
        if (tx_valid[1]) words_while_held++;
      end
      check(!opened && words_while_held == 0,
            $sformatf("claim: closed while claimed (%0d), direct frames held (%0d words)", opened, words_while_held));
      service_number = next_service;
      send_service(1, 300, FRAME_RESEND, 9, 123, 0);
      wait_drained();
      service_at = completion_index(1, -1 - service_number, completions_start);
      direct_at = completion_index(1, slot_start, completions_start);
      check(service_at >= 0 && direct_at > service_at && each_once(slot_start, next_slot, 0) && mismatches == 0,
            $sformatf("claim: the claimed frame first (%0d), then the direct frames (%0d)", service_at, direct_at));
      opened = 0;
      for (int i = 0; i < 10; i++) begin
        @(negedge clk);
        if (service_open[1]) opened = 1;
      end
      check(opened, "claim: open again once idle");
    end

    // A claim that arrives as a direct beat reaches the head of an empty queue. The claim is
    // swept across the cycles around the beat's arrival, and the watch above sees whether a
    // direct frame slips in ahead of the claimed frame.
    begin
      int windows_before;
      windows_before = claim_windows;
      ready_percent[1] = 100;
      service_tally_clear();
      slot_start = next_slot;
      for (int offset = 0; offset < 8; offset++) begin
        fork
          send_frame(1, 100, 0);
          begin
            while (!frame_valid) @(negedge clk);
            repeat (offset) @(negedge clk);
            service_claim[1] = 1'b1;
            @(negedge clk);
            service_claim[1] = 1'b0;
          end
        join
        send_service(1, 200, FRAME_RESEND, 11, 400 + offset, 0);
        wait_drained();
      end
      check(claim_windows >= windows_before + 8 && each_once(slot_start, next_slot, 0) && mismatches == 0,
            $sformatf("claim race: %0d claims swept over a direct beat, frames whole", claim_windows - windows_before));
      ready_percent[1] = 70;
    end

    // Deferred frames waiting in the framer and direct frames in the queue take turns. The
    // last frame above was direct, so a deferred frame goes first.
    begin
      int first_service;
      bit alternates;
      service_tally_clear();
      completions_start = completions.size();
      slot_start = next_slot;
      first_service = next_service;
      @(negedge clk);
      service_waiting[1] = 1'b1;
      fork
        for (int i = 0; i < 3; i++) send_frame(1, 900, 0);
        for (int k = 0; k < 3; k++) begin
          // As in the framer, the waiting flag falls only after the claim has arrived.
          while (!service_open[1]) @(negedge clk);
          service_claim[1] = 1'b1;
          @(negedge clk);
          service_claim[1] = 1'b0;
          if (k == 2) service_waiting[1] = 1'b0;
          send_service(1, 700, FRAME_DEFERRED, 20 + k, 300 + k, 0);
        end
      join
      wait_drained();
      alternates = completions.size() == completions_start + 6;
      for (int i = 0; alternates && i < 6; i++)
        alternates = completions[completions_start + i].port == 1 &&
                     (i % 2 == 0 ? completions[completions_start + i].frame == -1 - (first_service + i / 2)
                                 : completions[completions_start + i].frame == slot_start + i / 2);
      check(alternates && mismatches == 0, "turns: deferred and direct frames alternate at the port");
      ready_percent[1] = 70;
    end

    check(reset_cycles > 0 && reset_transfers == 0,
          $sformatf("port reset: %0d cycles with a port in reset, %0d with a word offered or taken", reset_cycles,
                    reset_transfers));

    check(copy_breaks == 0 && overflows == 0 && full_cycles > 0 && drain_cycles > 0,
          $sformatf("central flags: %0d of %0d port cycles off the port's own (%0d full, %0d draining), %0d overflows",
                    copy_breaks, copy_cycles, full_cycles, drain_cycles, overflows));
    check(claim_windows > 0 && claim_breaks == 0,
          $sformatf("claim hold: %0d claims, %0d direct frames started while claimed", claim_windows, claim_breaks));

    check(dut.RESET_COPIES == RESET_COPIES && copy_mismatches == 0 && unit_resets > 0,
          $sformatf("reset copies %0d: %0d cycles with a sub-block reset off its view, %0d resets seen",
                    RESET_COPIES, copy_mismatches, unit_resets));

    $display("port_scheduler: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "port_scheduler unit test failed");
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL: time-out");
    $display("port_scheduler: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
