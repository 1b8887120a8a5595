// Packet index: allocation and store wrap, and the entry pipeline against an in-order reference
`timescale 1ns/1ps
module tb_packet_index #(
  parameter bit RESET_COPIES = 1'b0
);
  import evb_pkg::*;

  int passed = 0;
  bit verbose = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 40) $display("FAIL %0t %s", $time, what);
    end
  endtask

  // the store starts near its top so that the first events already wrap
  localparam int START_ADDRESS = STORE_WORDS - 12000;
  localparam int LARGEST_REGION = 4766;   // 65 packets at MTU 576: 64 x 74 + 30

  // operations as the pipeline numbers them
  localparam int OP_BUBBLE = 0, OP_ALLOCATE = 1, OP_CLOSE = 2, OP_WRITTEN = 3, OP_LOST = 4, OP_SENT = 5,
                 OP_LOOKUP = 6, OP_READ_DONE = 7, OP_RELEASE = 8, OP_MARK = 9, OP_ADVANCE = 10;
  localparam int VERDICT_ACCEPTED = 0, VERDICT_RELEASED = 1, VERDICT_UNKNOWN = 2, VERDICT_STORE_LOST = 3,
                 VERDICT_UNWRITTEN = 5, VERDICT_QUEUE_FULL = 7;

  logic clk = 0;
  always #6.667 clk = !clk;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic reset = 1;
  evb_config_t config_value;
  logic allocate_ready, allocate_valid = 0;
  logic [31:0] allocate_esn = 0;
  logic [DEST_W-1:0] allocate_destination = 0;
  logic [15:0] allocate_packets = 0;
  logic [8:0] allocate_stride = 0;
  logic [STORE_ADDR_W-1:0] allocate_base;
  logic close_valid = 0;
  logic [STORE_ADDR_W-1:0] close_end = 0;
  logic written_valid = 0, sent_valid = 0, write_lost = 0;
  logic [SLOT_W-1:0] written_slot = 0, sent_slot = 0, write_lost_slot = 0;
  logic [12:0] index_used;
  logic [STORE_ADDR_W:0] store_used;
  logic stall, throttle;
  logic skip_valid = 0, skip_ready;
  logic [SLOT_W-1:0] skip_slot = 0;
  logic lookup_valid = 0, lookup_ready, lookup_queue_full = 0;
  lookup_mode_t lookup_mode = LOOKUP_RANGE;
  logic [31:0] lookup_esn = 0;
  logic [DEST_W-1:0] lookup_destination = 0;
  logic [15:0] lookup_first = 0, lookup_last = 0;
  logic lookup_result_valid;
  logic [2:0] lookup_verdict;
  logic [STORE_ADDR_W-1:0] lookup_base;
  logic [8:0] lookup_stride, lookup_last_words;
  logic [15:0] lookup_packets, lookup_sent;
  logic read_done_valid = 0, read_done_ready, read_fail_valid = 0, read_fail_ready;
  logic [SLOT_W-1:0] read_done_slot = 0, read_fail_slot = 0;
  logic release_valid = 0, release_ready, release_mark = 0, release_force = 0;
  logic [31:0] release_esn = 0;
  logic [DEST_W-1:0] release_destination = 0;
  logic [31:0] tail_esn;

  packet_index #(.RESET_ADDRESS(STORE_ADDR_W'(START_ADDRESS)), .RESET_COPIES(RESET_COPIES)) dut (
    .clk, .reset, .config_in(config_value),
    .allocate_ready, .allocate_valid, .allocate_esn, .allocate_destination,
    .allocate_packets, .allocate_stride, .allocate_base, .close_valid, .close_end,
    .written_valid, .written_slot, .sent_valid, .sent_slot,
    .index_used, .store_used, .stall, .throttle,
    .write_lost, .write_lost_slot, .skip_valid, .skip_ready, .skip_slot,
    .lookup_valid, .lookup_ready, .lookup_mode, .lookup_esn, .lookup_destination, .lookup_first,
    .lookup_last, .lookup_queue_full, .lookup_result_valid, .lookup_verdict, .lookup_base,
    .lookup_stride, .lookup_packets, .lookup_last_words, .lookup_sent,
    .read_done_valid, .read_done_ready, .read_done_slot, .read_fail_valid, .read_fail_ready, .read_fail_slot,
    .release_valid, .release_ready, .release_mark, .release_force, .release_esn, .release_destination, .tail_esn);

  // With the copies built, the sub-blocks enter and leave reset two edges after the reset input,
  // as every core unit does in the device. unit_reset is that view, made here rather than taken
  // from the design, so that a broken copy shows up. The drivers and checkers go by it.
  logic [1:0] reset_late = '1;
  always @(posedge clk) reset_late <= {reset_late[0], reset};

  function automatic bit unit_reset();
    return RESET_COPIES ? reset_late[1] : reset;
  endfunction

  task automatic wait_unit_reset(input bit level);
    if (RESET_COPIES) while (reset_late[1] != level) @(negedge clk);
  endtask

  // every sub-block reset against unit_reset
  int copy_mismatches = 0, unit_resets = 0;
  logic unit_reset_before = 1;
  always @(posedge clk)
    if (cycle >= 2) begin
      if ({dut.allocate_reset, dut.queue_reset, dut.slice_reset, dut.pipeline_reset} !== {4{unit_reset()}}) begin
        if (copy_mismatches < 5) $display("FAIL %0t sub-block resets %b, expected %b", $time,
          {dut.allocate_reset, dut.queue_reset, dut.slice_reset, dut.pipeline_reset}, {4{unit_reset()}});
        copy_mismatches++;
      end
      if (unit_reset() && !unit_reset_before) unit_resets++;
      unit_reset_before <= unit_reset();
    end

  // the entry layout of packet_index, to read its RAM
  typedef struct packed {
    logic [6:0] esn_check;
    logic [DEST_W-1:0] destination;
    logic [STORE_ADDR_W-2:0] base_half;
    logic [6:0] packets;
    logic [6:0] stride_half;
    logic [6:0] last_half;
    logic [6:0] settled;
    logic [6:0] sent;
    logic released;
    logic lost;
    logic [5:0] reads;
  } index_entry_t;

  function automatic index_entry_t entry_at(int slot);
    return index_entry_t'(dut.entries[slot]);
  endfunction

  // No count pulse may ever be dropped, whatever the test.
  int overflows = 0;
  always @(posedge clk)
    if (!unit_reset() && (dut.sent_overflow || dut.written_overflow || dut.lost_overflow)) begin
      overflows++;
      check(0, $sformatf("count queue overflow: sent %b written %b lost %b", dut.sent_overflow,
                         dut.written_overflow, dut.lost_overflow));
    end

  // reference: store ring with lap bit, entry contents, packet counts
  longint model_head, model_tail;
  int model_entries;
  int entry_destination [int], entry_base [int], entry_packets [int], entry_stride [int], entry_last [int];
  int entry_esn [int];

  function automatic int reference_region(int mtu, int event_bytes);
    int chunk = ((mtu - 50) / 16) * 16;
    int stride = 2 + 8 + chunk / 8;
    int packets = (event_bytes + chunk - 1) / chunk;
    int last_frame_words = (64 + event_bytes - (packets - 1) * chunk + 7) / 8;
    int last_words = 2 + last_frame_words;
    if (last_words % 2) last_words++;
    return (packets - 1) * stride + last_words;
  endfunction

  function automatic longint model_next_base();
    longint address = model_head % STORE_WORDS;
    if (address + LARGEST_REGION > STORE_WORDS) return (model_head / STORE_WORDS + 1) * STORE_WORDS;
    return model_head;
  endfunction

  function automatic bit model_ready();
    return model_entries < INDEX_ENTRIES && model_next_base() + LARGEST_REGION - model_tail <= STORE_WORDS;
  endfunction

  task automatic set_levels(int stall_index, int stall_store, int throttle_index, int throttle_store);
    config_value.stall_index_level    = 13'(stall_index);
    config_value.stall_store_level    = 22'(stall_store);
    config_value.throttle_index_level = 13'(throttle_index);
    config_value.throttle_store_level = 22'(throttle_store);
  endtask

  task automatic do_reset(bit [31:0] first_esn);
    release dut.tail;
    release dut.tail_minus_one;
    config_value.first_esn = first_esn;
    reset = 1;
    wait_unit_reset(1);
    repeat (4) @(posedge clk);
    reset <= 0;
    wait_unit_reset(0);
    model_head = START_ADDRESS;
    model_tail = START_ADDRESS;
    model_entries = 0;
    written_count.delete();
    sent_count.delete();
    repeat (70) @(posedge clk);
  endtask

  // occupancy outputs against the model, once they have settled
  task automatic check_occupancy(string where);
    longint used;
    repeat (16) @(posedge clk);
    used = model_head - model_tail;
    check(index_used == 13'(model_entries), $sformatf("%s: index_used %0d expected %0d", where, index_used, model_entries));
    check(store_used == 22'(used), $sformatf("%s: store_used %0d expected %0d", where, store_used, used));
    check(allocate_ready == model_ready(), $sformatf("%s: allocate_ready %b expected %b", where, allocate_ready, model_ready()));
    check(stall == (model_entries >= config_value.stall_index_level || used >= config_value.stall_store_level),
          $sformatf("%s: stall %b", where, stall));
    check(throttle == (model_entries >= config_value.throttle_index_level || used >= config_value.throttle_store_level),
          $sformatf("%s: throttle %b", where, throttle));
  endtask

  // Requests wait in queues and are presented one per port and cycle. Pulse ports fire once per
  // entry; handshake ports hold valid until ready.
  typedef struct {
    bit [2:0] mode;            // lookup_mode_t
    bit [31:0] esn;
    int destination;
    int first;
    int last;
    bit queue_full;
  } lookup_request_t;

  typedef struct {
    bit mark;
    bit forced;
    bit [31:0] esn;
    int destination;
  } release_request_t;

  lookup_request_t lookup_requests [$];
  release_request_t release_requests [$];
  int written_requests [$], sent_requests [$], lost_requests [$];
  int skip_requests [$], read_done_requests [$], read_fail_requests [$];
  int requested [11];          // per operation, as the ports took them
  int issued [11];             // per operation, as READ saw them

  // the allocation tests drive written and sent pulses of their own
  bit pulses_on = 0;
  int directed_slot = -1;
  int directed_plan [$];
  int live_slots [$];
  int pulse_slot_previous = 0;
  int written_count [int];
  int sent_count [int];

  always @(posedge clk) begin
    written_valid <= 0;
    sent_valid <= 0;
    write_lost <= 0;
    directed_slot = directed_plan.size() > 0 ? directed_plan.pop_front() : -1;
    if (directed_slot >= 0) begin
      written_valid <= 1;
      written_slot <= SLOT_W'(directed_slot);
      sent_valid <= 1;
      sent_slot <= SLOT_W'(directed_slot);
      written_count[directed_slot]++;
      sent_count[directed_slot]++;
      requested[OP_WRITTEN]++;
      requested[OP_SENT]++;
    end else if (pulses_on && live_slots.size() > 0) begin
      int pick, other, target;
      pick = live_slots[$urandom_range(0, live_slots.size() - 1)];
      other = live_slots[$urandom_range(0, live_slots.size() - 1)];
      if ($urandom_range(0, 3) == 0) pick = pulse_slot_previous;
      if ($urandom_range(0, 2) == 0) begin
        written_valid <= 1;
        written_slot <= SLOT_W'(pick);
        written_count[pick] = (written_count.exists(pick) ? written_count[pick] : 0) + 1;
        requested[OP_WRITTEN]++;
      end
      if ($urandom_range(0, 2) == 0) begin
        target = $urandom_range(0, 1) ? pick : other;
        sent_valid <= 1;
        sent_slot <= SLOT_W'(target);
        sent_count[target] = (sent_count.exists(target) ? sent_count[target] : 0) + 1;
        requested[OP_SENT]++;
      end
      pulse_slot_previous = pick;
    end else if (!unit_reset()) begin
      if (written_requests.size() > 0) begin
        written_valid <= 1;
        written_slot <= SLOT_W'(written_requests.pop_front());
        requested[OP_WRITTEN]++;
      end
      if (sent_requests.size() > 0) begin
        sent_valid <= 1;
        sent_slot <= SLOT_W'(sent_requests.pop_front());
        requested[OP_SENT]++;
      end
      if (lost_requests.size() > 0) begin
        write_lost <= 1;
        write_lost_slot <= SLOT_W'(lost_requests.pop_front());
        requested[OP_LOST]++;
      end
    end
  end

  always @(posedge clk) begin
    if (unit_reset()) begin
      lookup_valid <= 0;
      release_valid <= 0;
      skip_valid <= 0;
      read_done_valid <= 0;
      read_fail_valid <= 0;
    end else begin
      if (!lookup_valid || lookup_ready) begin
        if (lookup_valid) requested[OP_LOOKUP]++;
        lookup_valid <= 0;
        if (lookup_requests.size() > 0) begin
          lookup_request_t request;
          request = lookup_requests.pop_front();
          lookup_valid <= 1;
          lookup_mode <= lookup_mode_t'(request.mode);
          lookup_esn <= request.esn;
          lookup_destination <= DEST_W'(request.destination);
          lookup_first <= 16'(request.first);
          lookup_last <= 16'(request.last);
          lookup_queue_full <= request.queue_full;
        end
      end
      if (!release_valid || release_ready) begin
        if (release_valid) requested[release_mark ? OP_MARK : OP_RELEASE]++;
        release_valid <= 0;
        if (release_requests.size() > 0) begin
          release_request_t request;
          request = release_requests.pop_front();
          release_valid <= 1;
          release_mark <= request.mark;
          release_force <= request.forced;
          release_esn <= request.esn;
          release_destination <= DEST_W'(request.destination);
        end
      end
      if (!skip_valid || skip_ready) begin
        if (skip_valid) requested[OP_SENT]++;
        skip_valid <= skip_requests.size() > 0;
        if (skip_requests.size() > 0) skip_slot <= SLOT_W'(skip_requests.pop_front());
      end
      if (!read_done_valid || read_done_ready) begin
        if (read_done_valid) requested[OP_READ_DONE]++;
        read_done_valid <= read_done_requests.size() > 0;
        if (read_done_requests.size() > 0) read_done_slot <= SLOT_W'(read_done_requests.pop_front());
      end
      if (!read_fail_valid || read_fail_ready) begin
        if (read_fail_valid) requested[OP_READ_DONE]++;
        read_fail_valid <= read_fail_requests.size() > 0;
        if (read_fail_requests.size() > 0) read_fail_slot <= SLOT_W'(read_fail_requests.pop_front());
      end
    end
  end

  // allocations and closes, each from a queue of its own
  typedef struct {
    bit [31:0] esn;
    int destination;
    int packets;
    int stride;
    int close_delay;
    int region_words;          // close at base + region_words
  } allocation_t;

  typedef struct {
    longint due;
    longint end_address;
  } close_t;

  allocation_t allocations [$];
  int pending_close_delay = 0;
  longint pending_region_words = 0;
  close_t closes [$];
  int allocations_done = 0;
  longint allocated_edge = 0;
  longint allocated_base = 0;

  always @(posedge clk) begin
    bit taken;
    taken = allocate_valid && allocate_ready;
    if (taken) begin
      allocations_done++;
      allocated_edge = cycle + 1;
      allocated_base = longint'(allocate_base);
      requested[OP_ALLOCATE]++;
      closes.push_back('{cycle + 1 + pending_close_delay,
                         (longint'(allocate_base) + pending_region_words) % STORE_WORDS});
    end
    if (unit_reset()) allocate_valid <= 0;
    else if (!allocate_valid || taken) begin
      allocate_valid <= 0;
      if (allocations.size() > 0) begin
        allocation_t allocation;
        allocation = allocations.pop_front();
        allocate_valid <= 1;
        allocate_esn <= allocation.esn;
        allocate_destination <= DEST_W'(allocation.destination);
        allocate_packets <= 16'(allocation.packets);
        allocate_stride <= 9'(allocation.stride);
        pending_close_delay = allocation.close_delay;
        pending_region_words = allocation.region_words;
      end
    end
  end

  always @(posedge clk) begin
    close_valid <= 0;
    if (!unit_reset() && closes.size() > 0 && cycle + 1 >= closes[0].due) begin
      close_t close;
      close = closes.pop_front();
      close_valid <= 1;
      close_end <= STORE_ADDR_W'(close.end_address);
      requested[OP_CLOSE]++;
    end
  end

  function automatic bit requests_waiting();
    return lookup_requests.size() > 0 || release_requests.size() > 0 || written_requests.size() > 0
        || sent_requests.size() > 0 || lost_requests.size() > 0 || skip_requests.size() > 0
        || read_done_requests.size() > 0 || read_fail_requests.size() > 0
        || lookup_valid || release_valid || skip_valid || read_done_valid || read_fail_valid
        || allocations.size() > 0 || closes.size() > 0 || allocate_valid || close_valid;
  endfunction

  // one event: allocate, check the base, close after a while
  task automatic run_event(int esn, int mtu, int packets, int last_words, bit keep_live);
    int chunk = ((mtu - 50) / 16) * 16;
    int stride = 2 + 8 + chunk / 8;
    int slot = esn & (INDEX_ENTRIES - 1);
    longint base, region_end;
    int wait_cycles = 0;
    int done = allocations_done;

    while (!allocate_ready) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 100) begin
        check(0, $sformatf("esn %0d: allocate_ready never came", esn));
        return;
      end
    end
    base = model_next_base();
    check(allocate_base == STORE_ADDR_W'(base % STORE_WORDS),
          $sformatf("esn %0d: base %0d expected %0d", esn, allocate_base, base % STORE_WORDS));
    region_end = base % STORE_WORDS + longint'(packets - 1) * stride + last_words;
    allocations.push_back('{32'(esn), $urandom_range(0, DESTINATIONS - 1), packets, stride, $urandom_range(1, 12),
                           region_end - base % STORE_WORDS});
    while (allocations_done == done) @(posedge clk);
    entry_destination[slot] = int'(allocate_destination);
    entry_base[slot] = int'(base % STORE_WORDS);
    entry_packets[slot] = packets;
    entry_stride[slot] = stride;
    entry_esn[slot] = esn;
    model_entries++;
    model_head = base;
    written_count[slot] = 0;
    sent_count[slot] = 0;
    if (keep_live) live_slots.push_back(slot);
    if (live_slots.size() > 8) void'(live_slots.pop_front());

    while (closes.size() > 0 || close_valid) @(posedge clk);
    @(posedge clk);
    model_head = base - base % STORE_WORDS + region_end;
    entry_last[slot] = last_words;
  endtask

  task automatic random_event(int esn, bit keep_live);
    int mtu = $urandom_range(0, 2) == 0 ? 576 : $urandom_range(MTU_MIN, MTU_MAX);
    int chunk = ((mtu - 50) / 16) * 16;
    int stride = 2 + 8 + chunk / 8;
    int event_bytes = 32 + 8 * $urandom_range(0, (MAX_EVENT_BYTES - 32) / 8);
    int packets = (event_bytes + chunk - 1) / chunk;
    int last_words = reference_region(mtu, event_bytes) - (packets - 1) * stride;
    run_event(esn, mtu, packets, last_words, keep_live);
  endtask

  // Reference of the pipeline: every operation is applied at once, in the order READ takes them,
  // with whole 32-bit ESNs and every mark raised as the tail passes. Decisions are compared when
  // the pipeline makes them, the table whenever it is checked.
  typedef struct {
    bit valid;
    bit [31:0] esn;
    int destination;
    int base_half;
    int packets;
    int stride_half;
    int last_half;
    int settled;
    int sent;
    bit released;
    bit lost;
    int reads;
  } shadow_entry_t;

  typedef struct {
    int verdict;
    int mode;
    int sent;                  // lookup_sent as answered
    int slot;
    bit [31:0] esn;
    shadow_entry_t entry;
  } expected_lookup_t;

  shadow_entry_t shadow [int];
  bit [31:0] shadow_tail;
  bit [31:0] shadow_mark [DESTINATIONS];
  bit [31:0] shadow_newest [DESTINATIONS];
  int shadow_live;
  expected_lookup_t expected_lookups [$];
  bit expected_freed [$];
  expected_lookup_t lookup_results [$];     // what the pipeline answered, for the request drivers
  int protocol_errors = 0;                  // operations the drivers should never have made
  int verdicts_seen [8];
  int frees_seen = 0, bypass_one_ahead = 0, bypass_two_ahead = 0, marks_taken = 0;
  int forced_marks = 0;
  int modes_seen [4];
  longint issue_cycle [11] = '{default: -100};
  int advance_pairs = 0;

  function automatic bit [31:0] dut_mark(int destination);
    case (destination / 16)
      0: return dut.g_mark_bank[0].marks[destination % 16];
      1: return dut.g_mark_bank[1].marks[destination % 16];
      2: return dut.g_mark_bank[2].marks[destination % 16];
      default: return dut.g_mark_bank[3].marks[destination % 16];
    endcase
  endfunction

  function automatic bit shadow_released(shadow_entry_t entry);
    return entry.released || !serial_less(shadow_mark[entry.destination], entry.esn);
  endfunction

  function automatic int shadow_verdict(shadow_entry_t entry, bit [31:0] esn, int destination, int first,
                                        int last, int mode, bit queue_full);
    bit known = entry.valid && entry.esn == esn && entry.destination == destination;
    if (mode == LOOKUP_PROBE) begin
      if (!known) return VERDICT_UNKNOWN;
      if (shadow_released(entry)) return VERDICT_RELEASED;
      return VERDICT_ACCEPTED;
    end
    if (mode == LOOKUP_WHOLE) begin
      if (!known) return VERDICT_UNKNOWN;
      if (shadow_released(entry)) return VERDICT_RELEASED;
      if (entry.sent == 0) return VERDICT_UNWRITTEN;
      if (entry.lost) return VERDICT_STORE_LOST;
      if (entry.sent - 1 >= entry.settled) return VERDICT_UNWRITTEN;
      if (queue_full) return VERDICT_QUEUE_FULL;
      return VERDICT_ACCEPTED;
    end
    if (!known || first > last || last >= entry.packets) return VERDICT_UNKNOWN;
    if (mode != LOOKUP_FETCH && shadow_released(entry)) return VERDICT_RELEASED;
    if (mode == LOOKUP_RANGE && last >= entry.sent) return VERDICT_UNWRITTEN;
    if (entry.lost) return VERDICT_STORE_LOST;
    if (mode == LOOKUP_RECHECK) return VERDICT_ACCEPTED;
    if (last >= entry.settled) return VERDICT_UNWRITTEN;
    if (mode == LOOKUP_RANGE && queue_full) return VERDICT_QUEUE_FULL;
    return VERDICT_ACCEPTED;
  endfunction

  task automatic shadow_clear();
    shadow.delete();
    shadow_tail = config_value.first_esn;
    for (int d = 0; d < DESTINATIONS; d++) begin
      shadow_mark[d] = config_value.first_esn - 1;
      shadow_newest[d] = config_value.first_esn - 1;
    end
    shadow_live = 0;
    expected_lookups = {};
    expected_freed = {};
    lookup_results = {};
  endtask

  function automatic shadow_entry_t shadow_at(int slot);
    shadow_entry_t empty;
    empty.valid = 0;
    if (shadow.exists(slot)) return shadow[slot];
    return empty;
  endfunction

  // one operation as READ took it
  task automatic shadow_apply();
    int operation = int'(dut.ram_stage.operation);
    int slot = int'(dut.ram_stage.slot);
    bit [31:0] esn = dut.ram_stage.esn;
    int destination = int'(dut.ram_stage.destination);
    shadow_entry_t entry = shadow_at(slot);

    issued[operation]++;
    if (verbose) $display("  edge %0d: operation %0d slot %0d", cycle, operation, slot);
    if (operation == OP_ADVANCE && cycle - issue_cycle[OP_ADVANCE] < 3) advance_pairs++;
    issue_cycle[operation] = cycle;
    case (operation)
      OP_ALLOCATE: begin
        if (entry.valid) protocol_errors++;
        entry.valid = 1;
        entry.esn = esn;
        entry.destination = destination;
        entry.base_half = int'(dut.ram_stage.base_half);
        entry.packets = int'(dut.ram_stage.packets);
        entry.stride_half = int'(dut.ram_stage.stride_half);
        entry.last_half = 0;
        entry.settled = 0;
        entry.sent = 0;
        entry.released = 0;
        entry.lost = 0;
        entry.reads = 0;
        shadow_live++;
      end
      OP_CLOSE: if (entry.valid) entry.last_half = int'(dut.ram_stage.last_half);
      OP_WRITTEN, OP_LOST: begin
        if (!entry.valid || entry.settled >= entry.packets) protocol_errors++;
        entry.settled++;
        if (operation == OP_LOST) entry.lost = 1;
      end
      OP_SENT: begin
        if (!entry.valid || entry.sent >= entry.packets) protocol_errors++;
        entry.sent++;
        shadow_newest[entry.destination] = entry.esn;
      end
      OP_LOOKUP: begin
        expected_lookup_t expected;
        int mode = int'(dut.ram_stage.mode);
        expected.verdict = shadow_verdict(entry, esn, destination, int'(dut.ram_stage.first),
                                          int'(dut.ram_stage.last), mode, dut.ram_stage.queue_full);
        expected.mode = mode;
        expected.slot = slot;
        expected.esn = esn;
        expected.entry = entry;
        if (mode < 4) modes_seen[mode]++;
        if (expected.verdict == VERDICT_ACCEPTED && (mode == LOOKUP_RANGE || mode == LOOKUP_FETCH || mode == LOOKUP_WHOLE))
          entry.reads++;
        expected_lookups.push_back(expected);
      end
      OP_READ_DONE: begin
        if (!entry.valid || entry.reads == 0) protocol_errors++;
        else entry.reads--;
      end
      OP_RELEASE:
        if (entry.valid && entry.esn == esn && entry.destination == destination) entry.released = 1;
      OP_MARK:
        if (serial_less(shadow_mark[destination], esn)
            && (dut.ram_stage.forced || !serial_less(shadow_newest[destination], esn))) begin
          shadow_mark[destination] = esn;
          marks_taken++;
          if (dut.ram_stage.forced && serial_less(shadow_newest[destination], esn)) forced_marks++;
        end
      OP_ADVANCE: begin
        bit freed;
        check(slot == int'(shadow_tail[SLOT_W-1:0]),
              $sformatf("advance reads slot %0d, tail %h", slot, shadow_tail));
        slot = int'(shadow_tail[SLOT_W-1:0]);
        entry = shadow_at(slot);
        freed = entry.valid && entry.esn == shadow_tail && shadow_released(entry) && entry.reads == 0
                && entry.settled == entry.packets && entry.sent == entry.packets;
        expected_freed.push_back(freed);
        if (freed) begin
          entry.valid = 0;
          for (int d = 0; d < DESTINATIONS; d++) begin
            if (serial_less(shadow_mark[d], shadow_tail)) shadow_mark[d] = shadow_tail;
            if (serial_less(shadow_newest[d], shadow_tail)) shadow_newest[d] = shadow_tail;
          end
          shadow_tail++;
          shadow_live--;
        end
      end
      default: ;
    endcase
    if (operation != OP_BUBBLE && operation != OP_MARK) shadow[slot] = entry;
  endtask

  // Sampled between edges: the RAM stage holds the operation taken at the last edge, DECIDE the
  // one before, and the lookup result belongs to the one before that.
  bit monitor_on = 0;

  always @(negedge clk) begin
    if (unit_reset() || dut.initializing) shadow_clear();
    else if (monitor_on) begin
      if (int'(dut.decide_stage.operation) == OP_ADVANCE) begin
        bit expected;
        expected = expected_freed.size() > 0 ? expected_freed.pop_front() : 1'bx;
        check(dut.freed === expected, $sformatf("tail advance at %h: freed %b, reference %b", dut.tail, dut.freed, expected));
        if (dut.freed) frees_seen++;
      end
      if (int'(dut.decide_stage.operation) != OP_BUBBLE && int'(dut.decide_stage.operation) != OP_MARK) begin
        if (dut.decide_from_last) bypass_one_ahead++;
        else if (dut.decide_from_second) bypass_two_ahead++;
      end
      if (lookup_result_valid) begin
        expected_lookup_t expected, answer;
        if (expected_lookups.size() == 0) check(0, "lookup result without a lookup");
        else begin
          expected = expected_lookups.pop_front();
          check(int'(lookup_verdict) == expected.verdict,
                $sformatf("lookup of %h: verdict %0d, reference %0d", expected.esn, lookup_verdict, expected.verdict));
          verdicts_seen[lookup_verdict]++;
          if (expected.verdict != VERDICT_UNKNOWN)
            check(lookup_base == STORE_ADDR_W'(2 * expected.entry.base_half)
                  && lookup_stride == 9'(2 * expected.entry.stride_half)
                  && lookup_packets == 16'(expected.entry.packets)
                  && lookup_last_words == 9'(2 * expected.entry.last_half)
                  && lookup_sent == 16'(expected.entry.sent),
                  $sformatf("lookup of %h: entry fields", expected.esn));
          answer = expected;
          answer.verdict = int'(lookup_verdict);
          answer.sent = int'(lookup_sent);
          lookup_results.push_back(answer);
        end
      end
      if (int'(dut.ram_stage.operation) != OP_BUBBLE) shadow_apply();
    end
  end

  // table, tail and counts against the reference, for slots not in the pipeline
  task automatic compare_table(string where);
    bit table_ok = 1;
    @(negedge clk);
    #1;
    foreach (shadow[slot]) begin
      shadow_entry_t expected = shadow[slot];
      bit in_flight = (int'(dut.ram_stage.operation) != OP_BUBBLE && int'(dut.ram_stage.slot) == slot)
                   || (int'(dut.decide_stage.operation) != OP_BUBBLE && int'(dut.decide_stage.slot) == slot);
      if (expected.valid && !in_flight) begin
        bit dut_released = entry_at(slot).released
                           || !serial_less(dut_mark(int'(entry_at(slot).destination)), expected.esn);
        if (entry_at(slot).esn_check != expected.esn[SLOT_W +: 7]
            || int'(entry_at(slot).destination) != expected.destination
            || int'(entry_at(slot).base_half) != expected.base_half
            || int'(entry_at(slot).packets) != expected.packets
            || int'(entry_at(slot).stride_half) != expected.stride_half
            || int'(entry_at(slot).last_half) != expected.last_half
            || int'(entry_at(slot).settled) != expected.settled
            || int'(entry_at(slot).sent) != expected.sent
            || entry_at(slot).lost != expected.lost
            || int'(entry_at(slot).reads) != expected.reads
            || entry_at(slot).released != expected.released
            || dut_released != shadow_released(expected)) begin
          table_ok = 0;
          if (failed < 40)
            $display("%s: slot %0d esn %h settled %0d/%0d sent %0d/%0d reads %0d/%0d released %b/%b lost %b/%b",
                     where, slot, expected.esn, entry_at(slot).settled, expected.settled, entry_at(slot).sent,
                     expected.sent, entry_at(slot).reads, expected.reads, dut_released, shadow_released(expected),
                     entry_at(slot).lost, expected.lost);
        end
      end
    end
    check(table_ok, $sformatf("%s: entry table matches the reference", where));
    if (int'(dut.ram_stage.operation) != OP_ADVANCE && int'(dut.decide_stage.operation) != OP_ADVANCE
        && int'(dut.read_stage.operation) != OP_ALLOCATE && int'(dut.ram_stage.operation) != OP_ALLOCATE
        && int'(dut.decide_stage.operation) != OP_ALLOCATE && !dut.freed_q)
      check(dut.tail == shadow_tail && int'(dut.live_count) == shadow_live && int'(index_used) == shadow_live,
            $sformatf("%s: tail %h/%h live %0d index_used %0d reference %0d", where, dut.tail, shadow_tail,
                      dut.live_count, index_used, shadow_live));
  endtask

  // allocation for the pipeline tests: small events at MTU 1500, closed after close_delay cycles
  localparam int STRIDE = 190;

  task automatic allocate_event(bit [31:0] esn, int destination, int packets, int close_delay, int stride = STRIDE);
    int done = allocations_done;
    int guard = 0;
    allocations.push_back('{esn, destination, packets, stride, close_delay, (packets - 1) * stride + 14});
    while (allocations_done == done && guard < 300) begin
      @(posedge clk);
      guard++;
    end
    check(allocations_done != done, $sformatf("esn %h: allocate_ready never came", esn));
  endtask

  task automatic reset_index(bit [31:0] first_esn);
    release dut.tail;
    release dut.tail_minus_one;
    reset = 1;
    wait_unit_reset(1);
    config_value.first_esn = first_esn;
    lookup_requests = {};
    release_requests = {};
    written_requests = {};
    sent_requests = {};
    lost_requests = {};
    skip_requests = {};
    read_done_requests = {};
    read_fail_requests = {};
    allocations = {};
    closes = {};
    for (int operation = 0; operation < 11; operation++) begin
      requested[operation] = 0;
      issued[operation] = 0;
    end
    repeat (4) @(posedge clk);
    reset <= 0;
    wait_unit_reset(0);
    repeat (70) @(posedge clk);
    check(!dut.initializing && allocate_ready, "index ready after its initialization");
  endtask

  function automatic int slot_of(bit [31:0] esn);
    return int'(esn[SLOT_W-1:0]);
  endfunction

  // every request issued once, and nothing the drivers should not have asked for
  task automatic check_requests(string where);
    repeat (10) @(posedge clk);
    for (int operation = OP_ALLOCATE; operation <= OP_MARK; operation++) begin
      check(requested[operation] == issued[operation],
            $sformatf("%s: operation %0d requested %0d times, issued %0d", where, operation,
                      requested[operation], issued[operation]));
      requested[operation] = 0;
      issued[operation] = 0;
    end
    check(protocol_errors == 0, $sformatf("%s: %0d operations on entries that could not take them", where, protocol_errors));
    check(advance_pairs == 0, $sformatf("%s: %0d tail advances less than three cycles apart", where, advance_pairs));
    protocol_errors = 0;
    advance_pairs = 0;
  endtask

  task automatic wait_quiet(int cycles = 12);
    int guard = 0;
    while (requests_waiting() && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    repeat (cycles) @(posedge clk);
  endtask

  // lookup and wait for its own verdict; answered_sent keeps its lookup_sent
  int answered_sent;

  task automatic lookup(bit [31:0] esn, int destination, int first, int last, output int verdict,
                        input int mode = LOOKUP_RANGE, input bit queue_full = 0);
    lookup_request_t request;
    int guard = 0;
    request.mode = 3'(mode);
    request.esn = esn;
    request.destination = destination;
    request.first = first;
    request.last = last;
    request.queue_full = queue_full;
    lookup_results = {};
    lookup_requests.push_back(request);
    while (lookup_results.size() == 0 && guard < 1000) begin
      @(posedge clk);
      guard++;
    end
    answered_sent = -1;
    verdict = -1;
    if (lookup_results.size() > 0) begin
      answered_sent = lookup_results[0].sent;
      verdict = lookup_results.pop_front().verdict;
    end
  endtask

  task automatic release_one(bit mark, bit [31:0] esn, int destination, bit forced = 0);
    release_request_t request;
    request.mark = mark;
    request.forced = forced;
    request.esn = esn;
    request.destination = destination;
    release_requests.push_back(request);
  endtask

  // once the requests are in, wait until the entry count has held for 40 cycles
  task automatic expect_index(int expected, string where);
    int stable = 0, guard = 0;
    logic [12:0] seen;
    wait_quiet(4);
    seen = index_used;
    while (stable < 40 && guard < 3000) begin
      @(posedge clk);
      guard++;
      if (index_used == seen) stable++;
      else begin
        stable = 0;
        seen = index_used;
      end
    end
    check(int'(index_used) == expected, $sformatf("%s: index_used %0d, expected %0d (tail %h)", where, index_used,
                                                  expected, tail_esn));
  endtask

  task automatic expect_entry(bit [31:0] esn, int written, int sent, int reads, bit released, string where);
    int slot = slot_of(esn);
    bit dut_released;
    wait_quiet(16);
    dut_released = entry_at(slot).released || !serial_less(dut_mark(int'(entry_at(slot).destination)), esn);
    check(int'(entry_at(slot).settled) == written && int'(entry_at(slot).sent) == sent
          && int'(entry_at(slot).reads) == reads && dut_released == released,
          $sformatf("%s: entry %h written %0d sent %0d reads %0d released %b, expected %0d %0d %0d %b", where, esn,
                    entry_at(slot).settled, entry_at(slot).sent, entry_at(slot).reads, dut_released,
                    written, sent, reads, released));
  endtask

  task automatic expect_verdict(int verdict, int expected, string where);
    check(verdict == expected, $sformatf("%s: verdict %0d, expected %0d", where, verdict, expected));
  endtask

  // Random traffic on every port at once, a few events live so that one slot often sees
  // operations in consecutive cycles. The drivers keep each request legal.
  typedef struct {
    int destination;
    int packets;
    int settled_requested;
    int sent_requested;
    int reads_open;
    int lookups_open;
  } driver_event_t;

  driver_event_t events [longint];
  bit allocating = 0;
  int allocation_mark = 0;
  bit [31:0] pending_esn;
  int pending_destination, pending_packets;

  function automatic longint pick_event();
    longint keys [$];
    foreach (events[key]) keys.push_back(key);
    if (keys.size() == 0) return -1;
    return keys[$urandom_range(0, keys.size() - 1)];
  endfunction

  task automatic take_results();
    while (lookup_results.size() > 0) begin
      expected_lookup_t result = lookup_results.pop_front();
      longint key = longint'(result.esn);
      if (events.exists(key)) begin
        if (events[key].lookups_open > 0) events[key].lookups_open--;
        if (result.verdict == VERDICT_ACCEPTED && (result.mode == LOOKUP_RANGE || result.mode == LOOKUP_FETCH))
          events[key].reads_open++;
      end
    end
  endtask

  task automatic forget_freed();
    longint keys [$];
    foreach (events[key]) if (serial_less(32'(key), tail_esn)) keys.push_back(key);
    foreach (keys[i]) begin
      if (events[keys[i]].reads_open != 0) check(0, $sformatf("event %h freed with reads open", keys[i]));
      events.delete(keys[i]);
    end
  endtask

  task automatic random_pipeline(bit [31:0] first_esn, int cycles, int max_live, string name);
    bit [31:0] next_esn = first_esn;
    int guard;
    reset_index(first_esn);
    events.delete();
    monitor_on = 1;

    for (int step = 0; step < cycles; step++) begin
      longint key;
      @(posedge clk);
      take_results();
      forget_freed();

      if (allocating && allocations_done != allocation_mark) begin
        events[longint'(pending_esn)] = '{pending_destination, pending_packets, 0, 0, 0, 0};
        next_esn = pending_esn + 1;
        allocating = 0;
      end
      if (!allocating && events.size() < max_live && $urandom_range(0, 5) == 0) begin
        pending_esn = next_esn;
        pending_destination = $urandom_range(0, 7) == 0 ? 63 : $urandom_range(0, 3);
        pending_packets = $urandom_range(1, 3);
        allocation_mark = allocations_done;
        allocations.push_back('{pending_esn, pending_destination, pending_packets, STRIDE, $urandom_range(0, 6),
                                (pending_packets - 1) * STRIDE + 14});
        allocating = 1;
      end

      key = pick_event();
      if (key >= 0 && $urandom_range(0, 99) < 30 && events[key].settled_requested < events[key].packets) begin
        if ($urandom_range(0, 9) == 0) lost_requests.push_back(slot_of(32'(key)));
        else written_requests.push_back(slot_of(32'(key)));
        events[key].settled_requested++;
      end

      key = pick_event();
      if (key >= 0 && $urandom_range(0, 99) < 25 && events[key].sent_requested < events[key].packets) begin
        if ($urandom_range(0, 6) == 0) skip_requests.push_back(slot_of(32'(key)));
        else sent_requests.push_back(slot_of(32'(key)));
        events[key].sent_requested++;
      end

      if ($urandom_range(0, 99) < 20) begin
        lookup_request_t request;
        key = pick_event();
        if (key >= 0 && $urandom_range(0, 9) < 7) begin
          request.esn = 32'(key);
          request.destination = $urandom_range(0, 9) < 9 ? events[key].destination : $urandom_range(0, 3);
          request.first = $urandom_range(0, events[key].packets - 1);
          request.last = request.first + $urandom_range(0, 1);
          if ($urandom_range(0, 9) == 0) request.last = events[key].packets;
          if ($urandom_range(0, 19) == 0) request.first = request.last + 1;
        end else begin
          request.esn = tail_esn - 3 + $urandom_range(0, next_esn - tail_esn + 6);
          request.destination = $urandom_range(0, 3);
          request.first = 0;
          request.last = $urandom_range(0, 2);
        end
        case ($urandom_range(0, 9))
          0, 1: request.mode = LOOKUP_FETCH;
          2: request.mode = LOOKUP_RECHECK;
          3: request.mode = LOOKUP_PROBE;
          default: request.mode = LOOKUP_RANGE;
        endcase
        if (request.mode == LOOKUP_FETCH) request.first = request.last;
        request.queue_full = $urandom_range(0, 9) == 0;
        if (!events.exists(longint'(request.esn))) lookup_requests.push_back(request);
        else if (events[longint'(request.esn)].reads_open + events[longint'(request.esn)].lookups_open < 24) begin
          events[longint'(request.esn)].lookups_open++;
          lookup_requests.push_back(request);
        end
      end

      key = pick_event();
      if (key >= 0 && $urandom_range(0, 99) < 20 && events[key].reads_open > 0) begin
        if ($urandom_range(0, 9) < 7) read_done_requests.push_back(slot_of(32'(key)));
        else read_fail_requests.push_back(slot_of(32'(key)));
        events[key].reads_open--;
      end

      key = pick_event();
      if (key >= 0 && $urandom_range(0, 99) < 6)
        release_one(0, 32'(key), $urandom_range(0, 9) < 9 ? events[key].destination : $urandom_range(0, 3));
      if ($urandom_range(0, 99) < 4)
        release_one(1, tail_esn - 2 + $urandom_range(0, next_esn - tail_esn + 3), $urandom_range(0, 3),
                    $urandom_range(0, 3) == 0);

      if (step % 500 == 499) compare_table($sformatf("%s, cycle %0d", name, step));
    end

    // drain: finish every count and read, release everything
    guard = 0;
    while (allocating && allocations_done == allocation_mark && guard < 1000) begin
      @(posedge clk);
      guard++;
    end
    if (allocating) begin
      events[longint'(pending_esn)] = '{pending_destination, pending_packets, 0, 0, 0, 0};
      next_esn = pending_esn + 1;
      allocating = 0;
    end
    foreach (events[key]) begin
      repeat (events[key].packets - events[key].settled_requested) written_requests.push_back(slot_of(32'(key)));
      repeat (events[key].packets - events[key].sent_requested) sent_requests.push_back(slot_of(32'(key)));
      events[key].settled_requested = events[key].packets;
      events[key].sent_requested = events[key].packets;
      release_one(0, 32'(key), events[key].destination);
    end
    guard = 0;
    while ((index_used != 0 || requests_waiting()) && guard < 20000) begin
      @(posedge clk);
      guard++;
      take_results();
      foreach (events[key])
        while (events[key].reads_open > 0) begin
          read_done_requests.push_back(slot_of(32'(key)));
          events[key].reads_open--;
        end
      forget_freed();
    end
    repeat (20) @(posedge clk);
    compare_table({name, ", drained"});
    check(index_used == 0 && store_used == 0 && dut.live_count == 0 && tail_esn == next_esn,
          $sformatf("%s: drained index_used %0d store_used %0d tail %h next %h", name, index_used, store_used,
                    tail_esn, next_esn));
    check(next_esn - first_esn > 100, $sformatf("%s: %0d events", name, next_esn - first_esn));
    check_requests(name);
    monitor_on = 0;
  endtask

  // one event with every packet written and sent
  task automatic complete_event(bit [31:0] esn, int destination, int packets);
    allocate_event(esn, destination, packets, 0);
    repeat (packets) begin
      written_requests.push_back(slot_of(esn));
      sent_requests.push_back(slot_of(esn));
    end
    wait_quiet();
  endtask

  // Release and gap report for one ESN in the same cycle: the release goes first.
  task automatic same_cycle_release_and_lookup(bit [31:0] base_esn);
    lookup_request_t request;
    reset_index(base_esn);
    monitor_on = 1;
    complete_event(base_esn, 3, 1);
    request = '{0, base_esn, 3, 0, 0, 0};
    lookup_results = {};
    @(posedge clk);
    lookup_requests.push_back(request);
    release_one(0, base_esn, 3);
    wait_quiet();
    check(lookup_results.size() == 1 && lookup_results[0].verdict == VERDICT_RELEASED,
          "release and lookup in one cycle: the lookup sees the release");
    check(issue_cycle[OP_LOOKUP] == issue_cycle[OP_RELEASE] + 1, "release and lookup in one cycle: issued back to back");
    expect_index(0, "release and lookup in one cycle");
    check_requests("release and lookup in one cycle");
    monitor_on = 0;
  endtask

  // An operation on the slot that the previous one, or the one before, still holds in the
  // pipeline: written then lookup at distances 1, 2 and 3, lookup then read end at 1 and 2, and
  // sent then sent at 1.
  task automatic back_to_back(bit [31:0] base_esn);
    int verdict;
    reset_index(base_esn);
    monitor_on = 1;
    for (int distance = 1; distance <= 3; distance++) begin
      bit [31:0] esn = base_esn + distance - 1;
      int before_write = bypass_one_ahead, before_last = bypass_two_ahead;
      allocate_event(esn, 1, 1, 0);
      sent_requests.push_back(slot_of(esn));
      wait_quiet();
      // a lookup waits two edges in its slice, a pulse one, so the lookup follows at distance
      lookup_results = {};
      written_requests.push_back(slot_of(esn));
      repeat (distance - 1) @(posedge clk);
      lookup_requests.push_back('{0, esn, 1, 0, 0, 0});
      wait_quiet();
      verdict = lookup_results.size() > 0 ? lookup_results[0].verdict : -1;
      check(issue_cycle[OP_LOOKUP] - issue_cycle[OP_WRITTEN] == distance,
            $sformatf("written then lookup: distance %0d, wanted %0d", issue_cycle[OP_LOOKUP] - issue_cycle[OP_WRITTEN], distance));
      expect_verdict(verdict, VERDICT_ACCEPTED, $sformatf("lookup %0d cycles after the write acknowledgement", distance));
      if (distance == 1) check(bypass_one_ahead > before_write, "written then lookup: bypass of the entry written one cycle before");
      if (distance == 2) check(bypass_two_ahead > before_last, "written then lookup: bypass of the entry written two cycles before");
      expect_entry(esn, 1, 1, 1, 0, $sformatf("written then lookup at %0d", distance));
      read_done_requests.push_back(slot_of(esn));
      expect_entry(esn, 1, 1, 0, 0, "read done");
    end

    // lookup, then the read end at once; a read end waits two edges in its slice as well
    for (int distance = 1; distance <= 2; distance++) begin
      bit [31:0] esn = base_esn + 3 + distance - 1;
      allocate_event(esn, 2, 1, 0);
      written_requests.push_back(slot_of(esn));
      sent_requests.push_back(slot_of(esn));
      wait_quiet();
      lookup_requests.push_back('{0, esn, 2, 0, 0, 0});
      repeat (distance) @(posedge clk);
      read_done_requests.push_back(slot_of(esn));
      wait_quiet();
      check(issue_cycle[OP_READ_DONE] - issue_cycle[OP_LOOKUP] == distance,
            $sformatf("lookup then read end: distance %0d", issue_cycle[OP_READ_DONE] - issue_cycle[OP_LOOKUP]));
      expect_entry(esn, 1, 1, 0, 0, $sformatf("lookup then read end at %0d", distance));
    end

    // two frames of one event handed over in consecutive cycles
    begin
      bit [31:0] esn = base_esn + 5;
      allocate_event(esn, 2, 2, 0);
      sent_requests.push_back(slot_of(esn));
      sent_requests.push_back(slot_of(esn));
      written_requests.push_back(slot_of(esn));
      written_requests.push_back(slot_of(esn));
      expect_entry(esn, 2, 2, 0, 0, "sent twice back to back");
    end
    compare_table("back to back");
    for (int i = 0; i < 6; i++) release_one(0, base_esn + i, i < 3 ? 1 : 2);
    expect_index(0, "back to back, released");
    check_requests("back to back");
    monitor_on = 0;
  endtask

  // Marks across 2^32: ESNs FFFFFFFD to 2, all for destination 0.
  task automatic mark_wrap();
    bit [31:0] first = 32'hFFFF_FFFD;
    int verdict;
    reset_index(first);
    monitor_on = 1;
    for (int i = 0; i < 5; i++) complete_event(first + i, 0, 1);
    allocate_event(first + 5, 0, 1, 0);
    written_requests.push_back(slot_of(first + 5));
    release_one(1, 32'hFFFF_FFFF, 0);
    expect_index(3, "mark FFFFFFFF");
    check(tail_esn == 32'h0000_0000, $sformatf("mark FFFFFFFF: tail %h", tail_esn));
    lookup(32'h0000_0000, 0, 0, 0, verdict);
    expect_verdict(verdict, VERDICT_ACCEPTED, "ESN 0 above the mark FFFFFFFF");
    read_done_requests.push_back(slot_of(0));
    release_one(1, 32'h0000_0002, 0);      // above the newest sent ESN, ignored
    expect_index(3, "mark above the newest sent");
    release_one(1, 32'h0000_0001, 0);
    expect_index(1, "mark 1");
    check(tail_esn == 32'h0000_0002, $sformatf("mark 1: tail %h", tail_esn));
    lookup(32'h0000_0002, 0, 0, 0, verdict);
    expect_verdict(verdict, VERDICT_UNWRITTEN, "ESN 2 not sent yet");
    sent_requests.push_back(slot_of(2));
    release_one(1, 32'h0000_0002, 0);
    expect_index(0, "mark 2 after its frame was sent");
    check_requests("mark wrap");
    monitor_on = 0;
  endtask

  // Store-lost: lost before written in the check order, and the entry leaves once released
  // and sent, without being written.
  task automatic store_lost(bit [31:0] first);
    int verdict;
    reset_index(first);
    monitor_on = 1;
    allocate_event(first, 5, 2, 0);
    written_requests.push_back(slot_of(first));
    lost_requests.push_back(slot_of(first));
    sent_requests.push_back(slot_of(first));
    wait_quiet();
    lookup(first, 5, 0, 0, verdict);
    expect_verdict(verdict, VERDICT_STORE_LOST, "store-lost, packet 0 written");
    lookup(first, 5, 1, 1, verdict);
    expect_verdict(verdict, VERDICT_UNWRITTEN, "store-lost, packet 1 not sent");
    lookup(first, 5, 1, 1, verdict, 1);
    expect_verdict(verdict, VERDICT_STORE_LOST, "store-lost, deferred fetch");
    release_one(0, first, 5);
    expect_index(1, "store-lost, released, one packet unsent");
    skip_requests.push_back(slot_of(first));
    expect_index(0, "store-lost, the cursor passed the last packet");
    check_requests("store-lost");
    monitor_on = 0;
  endtask

  // The mark of an idle destination falls 2^31 behind unless the sweep raises it. The tail is
  // loaded near 2^31 as if destination 0 had freed every ESN before it.
  task automatic mark_sweep(bit [31:0] jump);
    reset_index(0);
    monitor_on = 1;
    complete_event(0, 0, 1);
    release_one(0, 0, 0);
    expect_index(0, "mark sweep, first event");
    load_tail(jump);
    for (int operation = 0; operation < 11; operation++) begin
      requested[operation] = 0;
      issued[operation] = 0;
    end
    complete_event(jump, 1, 1);
    expect_index(1, "mark sweep, idle destination's event stays");
    expect_entry(jump, 1, 1, 0, 0, "mark sweep");
    check(dut_mark(1) == jump - 1, $sformatf("mark sweep: mark of destination 1 is %h", dut_mark(1)));
    check_requests("mark sweep");
    monitor_on = 0;
  endtask

  // Rechecks and probes: verdicts without count changes, and the sent count with every answer.
  task automatic lookup_modes(bit [31:0] first);
    int verdict;
    reset_index(first);
    monitor_on = 1;
    allocate_event(first, 4, 3, 0);
    repeat (2) written_requests.push_back(slot_of(first));
    sent_requests.push_back(slot_of(first));
    wait_quiet();

    lookup(first, 4, 0, 2, verdict, LOOKUP_RECHECK);
    expect_verdict(verdict, VERDICT_ACCEPTED, "recheck skips the sent and written checks");
    check(answered_sent == 1, $sformatf("recheck: lookup_sent %0d, expected 1", answered_sent));
    expect_entry(first, 2, 1, 0, 0, "recheck leaves the read count");
    lookup(first, 4, 0, 2, verdict, LOOKUP_RANGE);
    expect_verdict(verdict, VERDICT_UNWRITTEN, "range beyond the sent packets");
    lookup(first, 4, 0, 0, verdict, LOOKUP_RANGE, 1);
    expect_verdict(verdict, VERDICT_QUEUE_FULL, "range with the queue full");
    lookup(first, 4, 0, 2, verdict, LOOKUP_RECHECK, 1);
    expect_verdict(verdict, VERDICT_ACCEPTED, "recheck skips the queue check");
    lookup(first, 4, 0, 3, verdict, LOOKUP_RECHECK);
    expect_verdict(verdict, VERDICT_UNKNOWN, "recheck beyond the packet count");
    lookup(first, 4, 2, 1, verdict, LOOKUP_RECHECK);
    expect_verdict(verdict, VERDICT_UNKNOWN, "recheck with first above last");
    lookup(first, 5, 0, 0, verdict, LOOKUP_RECHECK);
    expect_verdict(verdict, VERDICT_UNKNOWN, "recheck for another destination");
    lookup(first, 4, 9, 2, verdict, LOOKUP_PROBE);
    expect_verdict(verdict, VERDICT_ACCEPTED, "probe ignores the range");
    check(answered_sent == 1, $sformatf("probe: lookup_sent %0d, expected 1", answered_sent));
    lookup(first, 5, 0, 0, verdict, LOOKUP_PROBE);
    expect_verdict(verdict, VERDICT_UNKNOWN, "probe for another destination");
    lookup(first + 1, 4, 0, 0, verdict, LOOKUP_PROBE);
    expect_verdict(verdict, VERDICT_UNKNOWN, "probe of an ESN not allocated");
    expect_entry(first, 2, 1, 0, 0, "rechecks and probes leave the read count");

    // store-lost: a recheck refuses, a probe does not look
    allocate_event(first + 1, 4, 2, 0);
    lost_requests.push_back(slot_of(first + 1));
    repeat (2) sent_requests.push_back(slot_of(first + 1));
    wait_quiet();
    lookup(first + 1, 4, 1, 1, verdict, LOOKUP_RECHECK);
    expect_verdict(verdict, VERDICT_STORE_LOST, "recheck of a store-lost event");
    lookup(first + 1, 4, 0, 0, verdict, LOOKUP_PROBE);
    expect_verdict(verdict, VERDICT_ACCEPTED, "probe of a store-lost event");
    check(answered_sent == 2, $sformatf("probe: lookup_sent %0d, expected 2", answered_sent));

    // released: both refuse, the fetch still serves
    release_one(0, first, 4);
    sent_requests.push_back(slot_of(first));
    wait_quiet();
    lookup(first, 4, 0, 0, verdict, LOOKUP_RECHECK);
    expect_verdict(verdict, VERDICT_RELEASED, "recheck of a released event");
    lookup(first, 4, 0, 0, verdict, LOOKUP_PROBE);
    expect_verdict(verdict, VERDICT_RELEASED, "probe of a released event");
    check(answered_sent == 2, $sformatf("probe of a released event: lookup_sent %0d, expected 2", answered_sent));
    lookup(first, 4, 1, 1, verdict, LOOKUP_FETCH);
    expect_verdict(verdict, VERDICT_ACCEPTED, "fetch of a released event");
    expect_entry(first, 2, 2, 1, 1, "only the fetch raised the read count");
    read_done_requests.push_back(slot_of(first));
    written_requests.push_back(slot_of(first));
    sent_requests.push_back(slot_of(first));
    expect_index(1, "released event freed, store-lost one stays");
    lost_requests.push_back(slot_of(first + 1));
    release_one(0, first + 1, 4);
    expect_index(0, "store-lost event released");
    compare_table("lookup modes");
    check_requests("lookup modes");
    monitor_on = 0;
  endtask

  // Forced marks: taken above the newest sent ESN, still only serially above the mark, and a
  // mark at the newest event built releases every event of a disabled destination once its
  // frames are passed.
  task automatic forced_marks_directed(bit [31:0] first);
    reset_index(first);
    monitor_on = 1;
    for (int i = 0; i < 3; i++) begin
      allocate_event(first + i, 6, 2, 0);
      repeat (2) written_requests.push_back(slot_of(first + i));
    end
    wait_quiet();
    release_one(1, first + 1, 6);
    expect_index(3, "plain mark above the newest sent is ignored");
    check(dut_mark(6) == first - 1, $sformatf("plain mark: mark %h", dut_mark(6)));
    release_one(1, first + 1, 6, 1);
    wait_quiet();
    check(dut_mark(6) == first + 1, $sformatf("forced mark: mark %h, expected %h", dut_mark(6), first + 1));
    expect_entry(first, 2, 0, 0, 1, "forced mark releases an unsent event");
    expect_index(3, "released events wait for their frames");
    release_one(1, first, 6, 1);
    wait_quiet();
    check(dut_mark(6) == first + 1, $sformatf("forced mark below the mark: mark %h", dut_mark(6)));
    repeat (2) sent_requests.push_back(slot_of(first));
    repeat (2) skip_requests.push_back(slot_of(first + 1));
    expect_index(1, "events under the forced mark leave once passed");
    release_one(1, first + 3, 6, 1);
    wait_quiet();
    check(dut_mark(6) == first + 3, $sformatf("mark ahead of the events: mark %h", dut_mark(6)));
    repeat (2) skip_requests.push_back(slot_of(first + 2));
    expect_index(0, "mark ahead of the events releases the rest");
    complete_event(first + 3, 6, 1);
    expect_index(0, "an event at the forced mark leaves once sent");
    complete_event(first + 4, 6, 1);
    expect_index(1, "an event above the forced mark stays");
    release_one(0, first + 4, 6);
    expect_index(0, "and leaves on its own release");
    check_requests("forced marks");
    monitor_on = 0;
  endtask

  // An sram reset reports every pending write lost on consecutive cycles. Here 520 lost pulses
  // (eight largest events at MTU 576) arrive in 520 cycles while a port drain sends a frame in
  // each of them, so the sent queue takes every issue slot and the lost queue holds the burst.
  task automatic lost_burst(bit [31:0] first);
    int peak = 0, guard = 0;
    reset_index(first);
    monitor_on = 1;
    for (int i = 0; i < 8; i++) allocate_event(first + i, i, 65, 0, 74);
    wait_quiet();
    for (int i = 0; i < 8; i++)
      repeat (65) begin
        lost_requests.push_back(slot_of(first + i));
        sent_requests.push_back(slot_of(first + i));
      end
    while ((lost_requests.size() > 0 || requested[OP_LOST] != issued[OP_LOST]) && guard < 5000) begin
      @(negedge clk);
      guard++;
      if (requested[OP_LOST] - issued[OP_LOST] > peak) peak = requested[OP_LOST] - issued[OP_LOST];
    end
    check(peak >= 500, $sformatf("lost burst: at most %0d lost pulses waited", peak));
    wait_quiet();
    for (int i = 0; i < 8; i++) expect_entry(first + i, 65, 65, 0, 0, $sformatf("lost burst, event %0d", i));
    compare_table("lost burst");
    for (int i = 0; i < 8; i++) release_one(0, first + i, i);
    expect_index(0, "lost burst, released");
    check(overflows == 0, $sformatf("lost burst: %0d cycles with a dropped pulse", overflows));
    check_requests("lost burst");
    monitor_on = 0;
  endtask

  // Replay of the index cycle scenarios of tests/cases/protocol. Each scripted operation is
  // timed to enter the pipeline one cycle after the one before, so a pulse is queued one edge
  // and a sliced request two edges ahead of it. An allocation waits for allocate_ready, and the
  // event is closed four cycles after it. The pipeline tries a tail advance in every free cycle
  // that its spacing rule allows, so an "advance" line is a free cycle, and an "idle" line may
  // hold an advance too. The outcome is checked, not which bypass served it.
  typedef struct {
    longint pick;
    int kind;                  // 0 written, 1 sent, 2 lookup, 3 read done, 4 single, 5 mark, 6 whole
    bit [31:0] esn;
    int destination;
    int packet;
  } action_t;

  action_t actions [$];

  always @(negedge clk) begin
    action_t waiting [$];
    action_t action;
    waiting = {};
    foreach (actions[i]) begin
      action = actions[i];
      if (action.pick > cycle + 1) waiting.push_back(action);
      else case (action.kind)
        0: written_requests.push_back(slot_of(action.esn));
        1: sent_requests.push_back(slot_of(action.esn));
        2: lookup_requests.push_back('{0, action.esn, action.destination, 0, action.packet, 0});
        3: read_done_requests.push_back(slot_of(action.esn));
        4: release_one(0, action.esn, action.destination);
        5: release_one(1, action.esn, action.destination);
        6: lookup_requests.push_back('{LOOKUP_WHOLE, action.esn, action.destination, 0, 16'hFFFF, 0});
        default: ;
      endcase
    end
    actions = waiting;
  end

  // The tail is forced in steps of 2^29, each followed by enough cycles for the sweep to
  // raise every mark, as if the events between had been freed. The force holds until the next
  // reset, so the scenario after it must not free an entry.
  task automatic load_tail(bit [31:0] esn);
    bit [31:0] step_tail;
    wait_quiet();
    step_tail = dut.tail;
    monitor_on = 0;
    while (step_tail != esn) begin
      step_tail = esn - step_tail > 32'h2000_0000 ? step_tail + 32'h2000_0000 : esn;
      force dut.tail = step_tail;
      force dut.tail_minus_one = step_tail - 1;
      repeat (200) @(posedge clk);
    end
    shadow_clear();
    shadow_tail = esn;
    for (int d = 0; d < DESTINATIONS; d++) begin
      shadow_mark[d] = esn - 1;
      shadow_newest[d] = esn - 1;
    end
    monitor_on = 1;
  endtask

  task automatic replay(string name);
    string folder, line, word, what;
    int file;
    longint first_value, second_value, third_value;
    longint target = 0, last_lookup = -1;
    int results_before = 0, slipped = 0, lines = 0;
    bit [31:0] next_esn = 0;

    // +scenario_dir=DIR reads a copy of the files elsewhere, to see a check fail on an edited one
    if (!$value$plusargs("scenario_dir=%s", folder)) folder = "tests/cases/protocol";
    file = $fopen({folder, "/", name, ".txt"}, "r");
    if (file == 0) begin
      check(0, {name, ": scenario file not found"});
      return;
    end
    reset_index(0);
    monitor_on = 1;
    lookup_results = {};
    while ($fgets(line, file)) begin
      int fields, hash;
      hash = -1;
      for (int i = 0; i < line.len(); i++) if (line[i] == "#" && hash < 0) hash = i;
      if (hash >= 0) line = line.substr(0, hash - 1);
      // padded, since a line shorter than the format would not scan at all
      fields = $sscanf({line, " 0 0 0"}, "%s %s %d %d %d", word, what, first_value, second_value, third_value);
      if (fields < 2) continue;
      lines++;
      if (verbose) $display("%s: %s %s (%0d fields)", name, word, what, fields);

      if (word == "cycle") begin
        action_t action;
        int latency = 0;
        case (what)
          "allocate": begin
            bit [31:0] esn = 32'(first_value);
            while (actions.size() > 0 || cycle <= target) @(posedge clk);
            if (esn != next_esn) load_tail(esn);
            @(posedge clk);
            #1;
            while (!allocate_ready || allocations.size() > 0 || allocate_valid || closes.size() > 0 || close_valid) begin
              @(posedge clk);
              #1;
            end
            allocations.push_back('{esn, int'(second_value), 1, STRIDE, 4, 14});
            target = cycle + 2;
            next_esn = esn + 1;
          end
          "written": begin action.kind = 0; action.esn = 32'(first_value); latency = 1; end
          "sent": begin action.kind = 1; action.esn = 32'(first_value); latency = 1; end
          "lookup": begin
            action.kind = 2;
            action.destination = int'(first_value);
            action.esn = 32'(second_value);
            action.packet = int'(third_value);
            latency = 2;
            last_lookup = target + 1;
            results_before = lookup_results.size();
          end
          "whole": begin
            action.kind = 6;
            action.destination = int'(first_value);
            action.esn = 32'(second_value);
            latency = 2;
            last_lookup = target + 1;
            results_before = lookup_results.size();
          end
          "read_done": begin action.kind = 3; action.esn = 32'(first_value); latency = 2; end
          "single": begin action.kind = 4; action.destination = int'(first_value); action.esn = 32'(second_value); latency = 2; end
          "mark": begin action.kind = 5; action.destination = int'(first_value); action.esn = 32'(second_value); latency = 2; end
          "advance", "idle": target++;
          default: check(0, {name, ": unknown step ", what});
        endcase
        if (latency > 0) begin
          target++;
          if (target - latency < cycle + 1) begin
            target = cycle + 1 + latency;
            slipped++;
          end
          action.pick = target - latency;
          actions.push_back(action);
        end
      end else if (word == "expect") begin
        while (actions.size() > 0 || cycle <= target + 3) @(posedge clk);
        case (what)
          "accept", "refuse": begin
            string detail;
            int verdict = lookup_results.size() > results_before ? lookup_results[results_before].verdict : -1;
            int wanted = -1;
            longint last_packet = -1;
            if (what == "accept" && $sscanf(line, "expect accept last %d", last_packet) == 1) begin
              check(verdict == VERDICT_ACCEPTED && lookup_results[results_before].sent - 1 == last_packet,
                    $sformatf("%s: lookup verdict %0d, last packet %0d, expected accept last %0d", name, verdict,
                              verdict >= 0 ? lookup_results[results_before].sent - 1 : -1, last_packet));
            end else if (what == "refuse" && $sscanf(line, "expect refuse %s", detail) == 1) begin
              case (detail)
                "released": wanted = VERDICT_RELEASED;
                "unknown": wanted = VERDICT_UNKNOWN;
                "store-lost": wanted = VERDICT_STORE_LOST;
                "unwritten": wanted = VERDICT_UNWRITTEN;
                "queue-full": wanted = VERDICT_QUEUE_FULL;
                default: check(0, {name, ": unknown refusal reason ", detail});
              endcase
              check(verdict == wanted, $sformatf("%s: lookup verdict %0d, expected refuse %s (%0d)", name, verdict,
                                                 detail, wanted));
            end else begin
              check(verdict >= 0 && (verdict == VERDICT_ACCEPTED) == (what == "accept"),
                    $sformatf("%s: lookup verdict %0d, expected %s", name, verdict, what));
            end
          end
          "index": expect_index(int'(first_value), name);
          "entry": begin
            int written, sent, reads, released;
            longint esn;
            fields = $sscanf(line, "expect entry %d written %d sent %d reads %d released %d", esn, written, sent,
                             reads, released);
            check(fields == 5, {name, ": unparsed line ", line});
            expect_entry(32'(esn), written, sent, reads, released != 0, name);
          end
          default: check(0, {name, ": unknown expectation ", what});
        endcase
      end else check(0, {name, ": unparsed line ", line});
    end
    $fclose(file);
    check(lines > 5, $sformatf("%s: %0d steps read", name, lines));
    $display("%s: %0d steps, %0d moved by a port's latency", name, lines, slipped);
    wait_quiet();
    check_requests(name);
    monitor_on = 0;
  endtask

  // Scenarios of tests/cases/protocol that the index alone can show, two packets per event.
  // Frames lost on the wire still count as handed to the port, an sram reset reports each
  // pending write lost, and a held store acknowledges nothing until it is let go.
  task automatic protocol_scenarios(bit [31:0] first);
    int verdict;

    // gap_before_written
    reset_index(first);
    monitor_on = 1;
    allocate_event(first, 0, 2, 0);
    repeat (2) sent_requests.push_back(slot_of(first));
    wait_quiet();
    lookup(first, 0, 1, 1, verdict);
    expect_verdict(verdict, VERDICT_UNWRITTEN, "gap_before_written: store held");
    repeat (2) written_requests.push_back(slot_of(first));
    wait_quiet();
    lookup(first, 0, 1, 1, verdict);
    expect_verdict(verdict, VERDICT_ACCEPTED, "gap_before_written: store let go");
    check_requests("gap_before_written");

    // read_count_at_acceptance and tail_waits_for_reads
    for (int failing = 0; failing < 2; failing++) begin
      string name = failing ? "tail_waits_for_reads" : "read_count_at_acceptance";
      bit [31:0] esn = first + 1 + failing;
      complete_event(esn, 0, 2);
      lookup(esn, 0, 1, 1, verdict);
      expect_verdict(verdict, VERDICT_ACCEPTED, {name, ": range accepted"});
      release_one(0, esn, 0);
      if (!failing) begin
        release_one(0, first, 0);
        read_done_requests.push_back(slot_of(first));
      end
      expect_index(1, {name, ": released, read pending"});
      if (failing) read_fail_requests.push_back(slot_of(esn));
      else read_done_requests.push_back(slot_of(esn));
      expect_index(0, {name, ": read ended"});
    end
    check_requests("read count scenarios");

    // store_lost_event_leaves
    allocate_event(first + 3, 0, 2, 0);
    repeat (2) sent_requests.push_back(slot_of(first + 3));
    repeat (2) lost_requests.push_back(slot_of(first + 3));
    wait_quiet();
    lookup(first + 3, 0, 1, 1, verdict);
    expect_verdict(verdict, VERDICT_STORE_LOST, "store_lost_event_leaves: refusal");
    release_one(0, first + 3, 0);
    expect_index(0, "store_lost_event_leaves: released");
    complete_event(first + 4, 0, 2);
    expect_index(1, "store_lost_event_leaves: next event");
    release_one(0, first + 4, 0);
    expect_index(0, "store_lost_event_leaves: next event released");
    check_requests("store_lost_event_leaves");

    // refusal_counts_for_credit: event 5 sent and lost, event 6 written and deferred
    allocate_event(first + 5, 0, 2, 0);
    repeat (2) sent_requests.push_back(slot_of(first + 5));
    repeat (2) lost_requests.push_back(slot_of(first + 5));
    allocate_event(first + 6, 0, 2, 0);
    repeat (2) written_requests.push_back(slot_of(first + 6));
    wait_quiet();
    lookup(first + 5, 0, 0, 1, verdict);
    expect_verdict(verdict, VERDICT_STORE_LOST, "refusal_counts_for_credit: refusal");
    release_one(0, first + 5, 0);
    repeat (2) sent_requests.push_back(slot_of(first + 6));
    expect_index(1, "refusal_counts_for_credit");
    release_one(0, first + 6, 0);
    expect_index(0, "refusal_counts_for_credit: drained");
    check_requests("refusal_counts_for_credit");

    // status_names_oldest: both events store-lost, the cursor passes all four packets
    allocate_event(first + 7, 0, 2, 0);
    allocate_event(first + 8, 0, 2, 0);
    repeat (2) lost_requests.push_back(slot_of(first + 7));
    repeat (2) lost_requests.push_back(slot_of(first + 8));
    repeat (2) skip_requests.push_back(slot_of(first + 7));
    repeat (2) skip_requests.push_back(slot_of(first + 8));
    wait_quiet();
    for (int i = 7; i <= 8; i++) begin
      lookup(first + i, 0, 0, 1, verdict);
      expect_verdict(verdict, VERDICT_STORE_LOST, $sformatf("status_names_oldest: event %0d refused", i - 7));
      release_one(0, first + i, 0);
      expect_index(8 - i, $sformatf("status_names_oldest: event %0d released", i - 7));
    end
    check_requests("status_names_oldest");

    // credit_exhaustion_status: frames of event 9 lost on the wire, event 10 deferred
    complete_event(first + 9, 0, 2);
    allocate_event(first + 10, 0, 2, 0);
    repeat (2) written_requests.push_back(slot_of(first + 10));
    wait_quiet();
    lookup(first + 9, 0, 0, 1, verdict);
    expect_verdict(verdict, VERDICT_ACCEPTED, "credit_exhaustion_status: resend accepted");
    read_done_requests.push_back(slot_of(first + 9));
    repeat (2) sent_requests.push_back(slot_of(first + 10));
    expect_index(2, "credit_exhaustion_status: nothing released");
    release_one(1, first + 10, 0);
    expect_index(0, "credit_exhaustion_status: mark over both");
    check_requests("credit_exhaustion_status");
    monitor_on = 0;
  endtask

  // entry table and counts against the allocation model, after the queues have drained
  task automatic check_entries(string where);
    bit entry_ok = 1;
    bit count_ok = 1;
    repeat (40) @(posedge clk);
    foreach (entry_base[slot]) begin
      if (entry_at(slot).base_half != 20'(entry_base[slot] / 2) ||
          entry_at(slot).destination != DEST_W'(entry_destination[slot]) ||
          entry_at(slot).packets != 7'(entry_packets[slot]) ||
          entry_at(slot).stride_half != 7'(entry_stride[slot] / 2) ||
          entry_at(slot).last_half != 7'(entry_last[slot] / 2) ||
          entry_at(slot).esn_check != 7'(entry_esn[slot] >> 12)) begin
        entry_ok = 0;
        if (failed < 40) $display("entry %0d: base %0d/%0d packets %0d/%0d last %0d/%0d", slot,
          entry_at(slot).base_half * 2, entry_base[slot], entry_at(slot).packets, entry_packets[slot],
          entry_at(slot).last_half * 2, entry_last[slot]);
      end
    end
    check(entry_ok, $sformatf("%s: entry table", where));
    foreach (written_count[slot])
      if (entry_at(slot).settled != 7'(written_count[slot] % 128)) begin
        count_ok = 0;
        if (failed < 40) $display("slot %0d written %0d expected %0d", slot, entry_at(slot).settled, written_count[slot]);
      end
    foreach (sent_count[slot])
      if (entry_at(slot).sent != 7'(sent_count[slot] % 128)) begin
        count_ok = 0;
        if (failed < 40) $display("slot %0d sent %0d expected %0d", slot, entry_at(slot).sent, sent_count[slot]);
      end
    check(count_ok, $sformatf("%s: written and sent counts", where));
    entry_base.delete();
  endtask

  task automatic allocation_tests();
    set_levels(4095, 2088960, 4031, 1957888);
    check(dut.MAX_REGION_WORDS == LARGEST_REGION && reference_region(576, MAX_EVENT_BYTES) == LARGEST_REGION,
          $sformatf("largest region %0d", dut.MAX_REGION_WORDS));
    for (int mtu = MTU_MIN; mtu <= MTU_MAX; mtu++)
      if (reference_region(mtu, MAX_EVENT_BYTES) > LARGEST_REGION) check(0, $sformatf("region at MTU %0d", mtu));

    // random events across the store wrap, with packet pulses
    do_reset(32'hFFFF_FF80);
    check_occupancy("after reset");
    check(allocate_base == STORE_ADDR_W'(START_ADDRESS), "base after reset");
    pulses_on = 1;
    for (int esn = 0; esn < 300; esn++) begin
      random_event(32'hFFFF_FF80 + esn, 1);
      if (esn % 50 == 49) begin
        pulses_on = 0;
        check_occupancy($sformatf("random events to %0d", esn));
        check_entries($sformatf("random events to %0d", esn));
        pulses_on = 1;
      end
    end
    pulses_on = 0;
    check(model_head > STORE_WORDS, "the random run crossed the store wrap");

    // Pulses for a new event as soon as it is closed, mixed with a burst for another
    // slot, two pulses a cycle, so that they wait in the count queues.
    begin
      int fresh_esn = 300 + 32'hFFFF_FF80;
      int fresh_slot = fresh_esn & (INDEX_ENTRIES - 1);
      live_slots = {};
      run_event(fresh_esn, 1500, 3, 40, 0);
      repeat (5) directed_plan.push_back(fresh_slot);
      repeat (12) directed_plan.push_back(5);
      repeat (6) directed_plan.push_back(fresh_slot);
      while (directed_plan.size() > 0) @(posedge clk);
      check_entries("same slot directed");
    end

    // store fills: nothing is released, so allocate_ready must drop once the largest region no longer fits
    do_reset(1000);
    set_levels(4095, 1500000, 4031, 1000000);
    begin
      int esn = 1000;
      int events = 0;
      while (model_ready() && events < 1000) begin
        run_event(esn, 576, 65, 30, 0);
        esn++;
        events++;
      end
      check(events > 400 && events < 450, $sformatf("store full after %0d largest events", events));
      check_occupancy("store full");
      repeat (50) @(posedge clk);
      check(!allocate_ready, "store full: allocate_ready stays low");
    end

    // index fills with small events
    do_reset(77);
    set_levels(4000, 2088960, 3990, 1957888);
    begin
      int esn = 77;
      while (model_entries < INDEX_ENTRIES) begin
        run_event(esn, 1500, 1, 14, 0);
        esn++;
        if (model_entries == 3989 || model_entries == 3990 || model_entries == 3999 || model_entries == 4000)
          check_occupancy($sformatf("index at %0d", model_entries));
      end
      check_occupancy("index full");
      repeat (50) @(posedge clk);
      check(!allocate_ready && index_used == 13'd4096, "index full: allocate_ready low at 4,096 entries");
      check(stall && throttle, "index full: stall and throttle");
      check_entries("index full");
    end
  endtask

  // +only=random, directed, queues, scenarios or allocation runs one group; +verbose lists replayed steps
  initial begin
    string only;
    if (!$value$plusargs("only=%s", only)) only = "";
    verbose = $test$plusargs("verbose");
    config_value = '0;
    set_levels(4095, 2088960, 4031, 1957888);

    // pipeline against the reference, with random traffic across both wraps
    if (only == "" || only == "random") begin
      random_pipeline(32'hFFFF_FF80, 30000, 3, "random across 2^32");
      random_pipeline(32'h7FFF_FF80, 20000, 6, "random across 2^31");
      random_pipeline(32'h0000_0FD0, 20000, 2, "random, two events live");
      check(bypass_one_ahead > 100 && bypass_two_ahead > 100,
            $sformatf("random runs: %0d and %0d bypasses", bypass_one_ahead, bypass_two_ahead));
      foreach (modes_seen[mode])
        check(modes_seen[mode] > 200, $sformatf("random runs: lookup mode %0d seen %0d times", mode, modes_seen[mode]));
      check(forced_marks > 5, $sformatf("random runs: %0d forced marks above the newest sent", forced_marks));
      check(frees_seen > 300 && marks_taken > 10,
            $sformatf("random runs: %0d frees, %0d marks taken", frees_seen, marks_taken));
      foreach (verdicts_seen[verdict])
        if (verdict != 4 && verdict != 6)
          check(verdicts_seen[verdict] > 5, $sformatf("random runs: verdict %0d seen %0d times", verdict, verdicts_seen[verdict]));
    end

    // directed cases
    if (only == "" || only == "directed") begin
      same_cycle_release_and_lookup(32'h1234_0FFF);
      back_to_back(32'hFFFF_FFFE);
      mark_wrap();
      store_lost(32'h0000_0FFE);
      mark_sweep(32'h8000_0002);
      lookup_modes(32'h0000_0FFE);
      forced_marks_directed(32'hFFFF_FFF0);
    end

    // count queues under bursts
    if (only == "" || only == "queues") lost_burst(32'h0000_0F00);

    // protocol scenarios, and the index cycle scenarios of the pipeline model
    if (only == "" || only == "scenarios") begin
      int one_ahead, two_ahead;
      protocol_scenarios(32'hFFFF_FFFC);
      one_ahead = bypass_one_ahead;
      replay("index_bypass_write");
      check(bypass_one_ahead > one_ahead, "index_bypass_write: bypass of the entry written one cycle before");
      one_ahead = bypass_one_ahead;
      two_ahead = bypass_two_ahead;
      replay("index_bypass_last_written");
      check(bypass_two_ahead + bypass_one_ahead > two_ahead + one_ahead, "index_bypass_last_written: bypass taken");
      replay("index_advance_pair");
      one_ahead = bypass_one_ahead;
      replay("index_whole_bypass");
      check(bypass_one_ahead > one_ahead, "index_whole_bypass: bypass of the entry written one cycle before");
      replay("index_whole_released");
      replay("index_mark_sweep");
    end

    // allocation, store wrap and fill
    if (only == "" || only == "allocation") allocation_tests();

    check(dut.RESET_COPIES == RESET_COPIES && copy_mismatches == 0 && unit_resets > 0,
          $sformatf("reset copies %0d: %0d cycles with a sub-block reset off its view, %0d resets seen",
                    RESET_COPIES, copy_mismatches, unit_resets));

    $display("packet_index: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "packet_index testbench failed");
    $finish;
  end

  initial begin
    #80ms;
    $display("packet_index: %0d passed, %0d failed (time-out)", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
