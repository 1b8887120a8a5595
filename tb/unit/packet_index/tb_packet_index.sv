// Packet index: allocation, store wrap, full store and index, packet counts against a reference
`timescale 1ns/1ps
module tb_packet_index;
  import evb_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 30) $display("FAIL %0t %s", $time, what);
    end
  endtask

  // the store starts near its top so that the first events already wrap
  localparam int START_ADDRESS = STORE_WORDS - 12000;
  localparam int LARGEST_REGION = 4766;   // 65 packets at MTU 576: 64 x 74 + 30

  logic clk = 0;
  always #6.667 clk = !clk;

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
  logic written_valid = 0, sent_valid = 0;
  logic [SLOT_W-1:0] written_slot = 0, sent_slot = 0;
  logic [12:0] index_used;
  logic [STORE_ADDR_W:0] store_used;
  logic stall, throttle;

  packet_index #(.RESET_ADDRESS(STORE_ADDR_W'(START_ADDRESS))) dut (
    .clk, .reset, .config_in(config_value),
    .allocate_ready, .allocate_valid, .allocate_esn, .allocate_destination,
    .allocate_packets, .allocate_stride, .allocate_base, .close_valid, .close_end,
    .written_valid, .written_slot, .sent_valid, .sent_slot,
    .index_used, .store_used, .stall, .throttle);

  // reference: store ring with lap bit, entry contents, packet counts
  longint model_head, model_tail;
  int model_entries;
  int written_count [int];
  int sent_count [int];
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

  task automatic do_reset();
    reset = 1;
    repeat (4) @(posedge clk);
    reset <= 0;
    model_head = START_ADDRESS;
    model_tail = START_ADDRESS;
    model_entries = 0;
    written_count.delete();
    sent_count.delete();
    repeat (3) @(posedge clk);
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

  // random packet pulses on known slots; same slot in the same cycle and back to back on purpose
  bit pulses_on = 0;
  int directed_slot = -1;
  int live_slots [$];
  int pulse_slot_previous = 0;

  always @(posedge clk) begin
    written_valid <= 0;
    sent_valid <= 0;
    if (directed_slot >= 0) begin
      written_valid <= 1;
      written_slot <= SLOT_W'(directed_slot);
      sent_valid <= 1;
      sent_slot <= SLOT_W'(directed_slot);
      written_count[directed_slot]++;
      sent_count[directed_slot]++;
    end else if (pulses_on && live_slots.size() > 0) begin
      int pick, other, target;
      pick = live_slots[$urandom_range(0, live_slots.size() - 1)];
      other = live_slots[$urandom_range(0, live_slots.size() - 1)];
      if ($urandom_range(0, 3) == 0) pick = pulse_slot_previous;
      if ($urandom_range(0, 2) != 0) begin
        written_valid <= 1;
        written_slot <= SLOT_W'(pick);
        written_count[pick] = (written_count.exists(pick) ? written_count[pick] : 0) + 1;
      end
      if ($urandom_range(0, 2) != 0) begin
        target = $urandom_range(0, 1) ? pick : other;
        sent_valid <= 1;
        sent_slot <= SLOT_W'(target);
        sent_count[target] = (sent_count.exists(target) ? sent_count[target] : 0) + 1;
      end
      pulse_slot_previous = pick;
    end
  end

  // one event: allocate, check the base, close after a while
  task automatic run_event(int esn, int mtu, int packets, int last_words, bit keep_live);
    int chunk = ((mtu - 50) / 16) * 16;
    int stride = 2 + 8 + chunk / 8;
    int slot = esn & (INDEX_ENTRIES - 1);
    longint base, region_end;
    int wait_cycles = 0;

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
    allocate_valid <= 1;
    allocate_esn <= 32'(esn);
    allocate_destination <= DEST_W'($urandom);
    allocate_packets <= 16'(packets);
    allocate_stride <= 9'(stride);
    @(posedge clk);
    allocate_valid <= 0;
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

    repeat ($urandom_range(0, 12)) @(posedge clk);
    region_end = base % STORE_WORDS + longint'(packets - 1) * stride + last_words;
    close_valid <= 1;
    close_end <= STORE_ADDR_W'(region_end % STORE_WORDS);
    @(posedge clk);
    close_valid <= 0;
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

  // entry table and counts against the model, after the pipelines have drained
  task automatic check_entries(string where);
    bit entry_ok = 1;
    bit count_ok = 1;
    repeat (6) @(posedge clk);
    foreach (entry_base[slot]) begin
      if (dut.entries[slot].base_half != 20'(entry_base[slot] / 2) ||
          dut.entries[slot].destination != DEST_W'(entry_destination[slot]) ||
          dut.entries[slot].packets != 7'(entry_packets[slot]) ||
          dut.entries[slot].stride_half != 7'(entry_stride[slot] / 2) ||
          dut.entries[slot].last_half != 7'(entry_last[slot] / 2) ||
          dut.entries[slot].esn_check != 7'(entry_esn[slot] >> 12)) begin
        entry_ok = 0;
        if (failed < 30) $display("entry %0d: base %0d/%0d packets %0d/%0d last %0d/%0d", slot,
          dut.entries[slot].base_half * 2, entry_base[slot], dut.entries[slot].packets, entry_packets[slot],
          dut.entries[slot].last_half * 2, entry_last[slot]);
      end
    end
    check(entry_ok, $sformatf("%s: entry table", where));
    foreach (written_count[slot])
      if (dut.written_table.memory[slot] != 8'(written_count[slot] % 128)) begin
        count_ok = 0;
        if (failed < 30) $display("slot %0d written %0d expected %0d", slot, dut.written_table.memory[slot], written_count[slot]);
      end
    foreach (sent_count[slot])
      if (dut.sent_table.memory[slot] != 8'(sent_count[slot] % 128)) begin
        count_ok = 0;
        if (failed < 30) $display("slot %0d sent %0d expected %0d", slot, dut.sent_table.memory[slot], sent_count[slot]);
      end
    check(count_ok, $sformatf("%s: written and sent counts", where));
    entry_base.delete();
  endtask

  // Counter table on its own. The reference applies an increment or clear when it is issued to
  // the table, so a lookup must see every earlier one, including the two still in the pipeline.
  bit table_test_on = 0;
  logic table_increment = 0, table_clear = 0, table_lookup = 0;
  logic [SLOT_W-1:0] table_increment_slot = 0, table_clear_slot = 0, table_lookup_slot = 0;
  logic table_clear_pending, table_lookup_ready, table_result_valid;
  logic [7:0] table_result;
  int table_model [4];
  int table_expected [$];
  int table_lookups = 0, table_lookup_errors = 0, table_absorbed = 0;
  int table_pending_clear = -1;

  index_counter_table #(.COUNT_W(7)) counter_table (
    .clk, .reset(!table_test_on),
    .increment_valid(table_increment), .increment_slot(table_increment_slot),
    .clear_valid(table_clear), .clear_slot(table_clear_slot), .clear_pending(table_clear_pending),
    .lookup_valid(table_lookup), .lookup_ready(table_lookup_ready), .lookup_slot(table_lookup_slot),
    .result_valid(table_result_valid), .result(table_result));

  always @(posedge clk) begin
    if (!table_test_on) begin
      table_increment <= 0; table_clear <= 0; table_lookup <= 0;
      for (int i = 0; i < 4; i++) table_model[i] = 0;
      table_expected = {};
      table_pending_clear = -1;
    end else begin
      int slot;
      // what the table does in the cycle that ends, in its own priority order
      if (table_result_valid) begin
        table_lookups++;
        if (table_expected.size() == 0 || int'(table_result) != table_expected.pop_front()) table_lookup_errors++;
      end
      if (table_increment) begin
        slot = int'(table_increment_slot);
        if (table_pending_clear == slot) begin
          table_model[slot] = 0;
          table_pending_clear = -1;
          table_absorbed++;
        end
        table_model[slot] = (table_model[slot] + 1) % 128;
      end else if (table_pending_clear >= 0) begin
        table_model[table_pending_clear] = 0;
        table_pending_clear = -1;
      end else if (table_lookup && table_lookup_ready) table_expected.push_back(table_model[table_lookup_slot]);
      if (table_clear) table_pending_clear = int'(table_clear_slot);

      // next requests: a clear only when none waits, as after an allocation
      table_increment <= $urandom_range(0, 3) != 0;
      table_increment_slot <= SLOT_W'($urandom_range(0, 3));
      table_clear <= !table_clear && !table_clear_pending && table_pending_clear < 0 && $urandom_range(0, 20) == 0;
      table_clear_slot <= SLOT_W'($urandom_range(0, 3));
      table_lookup <= 1;
      table_lookup_slot <= SLOT_W'($urandom_range(0, 3));
    end
  end

  initial begin
    config_value = '0;
    set_levels(4095, 2088960, 4031, 1957888);
    check(dut.MAX_REGION_WORDS == LARGEST_REGION && reference_region(576, MAX_EVENT_BYTES) == LARGEST_REGION,
          $sformatf("largest region %0d", dut.MAX_REGION_WORDS));
    for (int mtu = MTU_MIN; mtu <= MTU_MAX; mtu++)
      if (reference_region(mtu, MAX_EVENT_BYTES) > LARGEST_REGION) check(0, $sformatf("region at MTU %0d", mtu));

    // random events across the store wrap, with packet pulses
    do_reset();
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

    // A slot left with counts is allocated while increments for another slot hold its clear back,
    // then counted again at once.
    begin
      int fresh_esn = 300 + 32'hFFFF_FF80;
      int fresh_slot = fresh_esn & (INDEX_ENTRIES - 1);
      live_slots = {};
      fork
        begin
          directed_slot = fresh_slot;
          repeat (5) @(posedge clk);
          directed_slot = 5;
          repeat (25) @(posedge clk);
          directed_slot = fresh_slot;
          repeat (6) @(posedge clk);
          directed_slot = -1;
        end
        begin
          repeat (9) @(posedge clk);
          run_event(fresh_esn, 1500, 3, 40, 0);
        end
      join
      check_entries("same slot directed");
    end

    // store fills: tail does not move, so allocate_ready must drop once the largest region no longer fits
    do_reset();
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
    do_reset();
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

    // counter table alone: increments, clears and lookups on a few slots, every cycle
    table_test_on = 1;
    repeat (20000) @(posedge clk);
    table_test_on = 0;
    repeat (5) @(posedge clk);
    check(table_lookups > 1000 && table_lookup_errors == 0,
          $sformatf("counter table: %0d lookups, %0d wrong", table_lookups, table_lookup_errors));
    check(table_absorbed > 10, $sformatf("counter table: %0d increments met a waiting clear", table_absorbed));

    $display("packet_index: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "packet_index testbench failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("packet_index: %0d passed, %0d failed (time-out)", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
