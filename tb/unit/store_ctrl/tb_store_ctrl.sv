// Store controller with sram_phy against the SRAM model: writes, reads, ECC, sram resets
`timescale 1ns/1ps
module tb_store_ctrl;
  import evb_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 40) $display("FAIL %0t %s", $time, what);
    end
  endtask

  // clocks: core 75 MHz, sram 133.33 MHz, capture clock leading the sram clock by 0.94 ns
  // sram_clock_held stops both sram clocks low, to fill the store from the core side. They
  // resume in their old phase, which sram_phase keeps.
  logic clk = 0, sram_clk = 0, sram_capture_clk = 0;
  logic sram_phase = 0;
  bit sram_clock_held = 0;
  always #6.667 clk = !clk;
  initial begin
    #1.3;
    forever #3.75 begin
      sram_phase = !sram_phase;
      sram_clk = sram_phase && !sram_clock_held;
    end
  end
  initial begin
    #(1.3 + 3.75 + 6.56);
    forever begin
      sram_capture_clk = !sram_clock_held;
      #3.75;
      sram_capture_clk = 0;
      #3.75;
    end
  end

  logic reset = 1, sram_reset = 1;
  logic sram_reset_cause;

  // The pin groups' synchronizers see sram_reset itself here, where it has no synchronizer ahead.
  assign sram_reset_cause = sram_reset;

  int write_gap = 0, read_gap = 0, data_stall = 0;

  // ---------------------------------------------------------------------------------------
  // DUT and SRAM

  logic write_valid = 0, write_ready;
  store_write_t write_request;
  logic written_valid;
  logic [SLOT_W-1:0] written_slot;
  logic read_valid = 0, read_ready;
  store_read_t read_request;
  logic read_data_valid, read_data_ready = 0;
  store_read_data_t read_data;
  logic read_failed;
  logic [3:0] read_failed_tag;
  logic write_lost;
  logic [SLOT_W-1:0] write_lost_slot;
  logic count_corrected, count_uncorrectable;
  logic [20:0] sram_address;
  wire  [71:0] sram_data;
  logic sram_chip_enable_n, sram_write_enable_n, sram_advance_load, sram_output_enable_n;
  logic sram_clock_enable_n;
  logic [1:0] sram_clock;
  logic [7:0] sram_byte_write_n;

  store_ctrl #(.CAPTURE_SHIFTED(`CAPTURE_SHIFTED)) dut (.*);

  // A command issued while one of its pin groups is held in reset would reach the SRAM torn.
  int torn_commands = 0;
  always @(posedge sram_clk)
    if (dut.phy.command_valid && |dut.phy.pin_reset) torn_commands++;

  logic [71:0] fpga_driving;
  for (genvar i = 0; i < 72; i++) begin : g_drive
    assign fpga_driving[i] = !dut.phy.g_data[i].pin.off_q;
  end

  sram_model sram (
    .address(sram_address), .data(sram_data), .chip_enable_n(sram_chip_enable_n),
    .write_enable_n(sram_write_enable_n), .advance_load(sram_advance_load),
    .output_enable_n(sram_output_enable_n), .clock_enable_n(sram_clock_enable_n),
    .clock(sram_clock), .byte_write_n(sram_byte_write_n), .fpga_driving,
    .quiet(sram_reset_recent));

  // Writes cut by an sram reset are corrupt at the SRAM; the model overlooks their timing.
  logic sram_reset_recent;
  always @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) sram_reset_recent <= 1;
    else if (sram_reset_recent && !sram_reset) sram_reset_recent <= 0;

  // ---------------------------------------------------------------------------------------
  // Reference: SECDED written out from the code's definition

  function automatic int position(input int j);
    int count = 0;
    for (int p = 3; p < 128; p++)
      if ((p & (p - 1)) != 0) begin
        if (count == j) return p;
        count++;
      end
    return 0;
  endfunction

  function automatic logic [71:0] encode(input logic [63:0] d);
    logic [7:0] c = '0;
    for (int j = 0; j < 64; j++)
      for (int i = 0; i < 7; i++)
        if ((position(j) >> i) & 1) c[i] ^= d[j];
    c[7] = ^{d, c[6:0]};
    return {c, d};
  endfunction

  // ---------------------------------------------------------------------------------------
  // Packets

  typedef struct {
    logic [STORE_ADDR_W-1:0] address;
    int beats;
    logic [SLOT_W-1:0] slot;
    logic [127:0] data[$];
    int resets_before;           // sram resets begun before its first beat was taken
  } packet_t;

  packet_t write_queue[$];       // to send
  packet_t sent[$];              // last beat accepted, acknowledgement due
  packet_t stored[$];            // acknowledged, can be read back
  int acknowledged = 0, lost = 0, acknowledged_before_fill = 0;
  logic [SLOT_W-1:0] slot_next = 0;
  logic [STORE_ADDR_W-1:0] address_next = 21'h1F_F000;

  function automatic packet_t make_packet(input int beats);
    packet_t p;
    p.address = address_next;
    p.beats = beats;
    p.slot = slot_next++;
    for (int i = 0; i < beats; i++) p.data.push_back({$urandom, $urandom, $urandom, $urandom});
    address_next = address_next + STORE_ADDR_W'(2 * beats + 2 * $urandom_range(0, 3));
    return p;
  endfunction

  // The store sees the sram reset through a two-register synchronizer, so it may take requests
  // at the first two core edges at which the reset is high, and never later.
  // A reset counts for a packet from the first core edge that sees it.
  int sram_resets = 0, sram_reset_edges = 0;

  function automatic bit store_refuses();
    return reset || sram_reset_edges >= 2;
  endfunction

  always @(posedge clk)
    if (sram_reset) begin
      sram_reset_edges <= sram_reset_edges + 1;
      if (sram_reset_edges == 0) sram_resets <= sram_resets + 1;
    end else
      sram_reset_edges <= 0;

  // A packet that meets an sram reset may be written whole and acknowledged, or reported lost.
  // A loss needs a reset after its first beat was taken, and an acknowledgement needs every
  // word in the SRAM.
  int beat_index = 0;

  always @(posedge clk) begin
    if (write_valid && write_ready) begin
      check(!store_refuses(), "write accepted while a side is in reset");
      if (beat_index == 0) write_queue[0].resets_before = sram_resets;
      beat_index++;
      if (beat_index == write_queue[0].beats) begin
        sent.push_back(write_queue[0]);
        void'(write_queue.pop_front());
        beat_index = 0;
      end
    end
  end

  always @(negedge clk) begin
    if (write_queue.size() > 0 && (write_valid && !write_ready || $urandom_range(0, 99) >= write_gap)) begin
      write_valid <= 1;
      write_request.addr <= write_queue[0].address + STORE_ADDR_W'(2 * beat_index);
      write_request.data <= write_queue[0].data[beat_index];
      write_request.last <= beat_index == write_queue[0].beats - 1;
      write_request.slot <= write_queue[0].slot;
    end else
      write_valid <= 0;
  end

  // acknowledgements in order; the last word must be in the SRAM already
  always @(posedge clk) if (!reset) begin
    if (written_valid) begin
      if (sent.size() == 0) check(0, "acknowledgement with nothing sent");
      else begin
        packet_t p;
        logic [20:0] last_word;
        p = sent.pop_front();
        check(written_slot == p.slot, $sformatf("acknowledged slot %0d, expected %0d", written_slot, p.slot));
        last_word = p.address + 21'(2 * p.beats - 1);
        check(sram.has(last_word) && sram.peek(last_word) == encode(p.data[p.beats - 1][63:0]),
              "acknowledged packet's last word is in the SRAM");
        if (p.resets_before != sram_resets)
          for (int k = 0; k < p.beats; k++)
            check(sram.has(p.address + 21'(2 * k)) && sram.peek(p.address + 21'(2 * k)) == encode(p.data[k][127:64])
                  && sram.has(p.address + 21'(2 * k + 1)) && sram.peek(p.address + 21'(2 * k + 1)) == encode(p.data[k][63:0]),
                  $sformatf("packet %0d acknowledged across an sram reset, beat %0d in the SRAM", p.slot, k));
        stored.push_back(p);
        acknowledged++;
      end
    end
    if (write_lost) begin
      lost++;
      if (sent.size() == 0) check(0, "write_lost with nothing sent");
      else begin
        packet_t p;
        p = sent.pop_front();
        check(write_lost_slot == p.slot, $sformatf("lost slot %0d, expected %0d", write_lost_slot, p.slot));
        check(p.resets_before != sram_resets, $sformatf("packet %0d lost with no sram reset since its first beat", p.slot));
      end
    end
    check(!(written_valid && write_lost), "written and lost together");
  end

  // No crossing FIFO drops a word. The acknowledgement and read data FIFOs are written by
  // pulses that cannot wait, so they must never be full then, apart from the words that a
  // reset of either side flushes anyway. The request and credit FIFOs are
  // written only with write_ready, and a beat refused by the write buffer must stay in the
  // encoder stage. The two kinds of lost report never meet.
  int full_writes = 0, lost_pairs = 0;
  bit buffer_refused = 0;
  logic [164:0] refused_beat;

  task automatic full_write(input string which);
    full_writes++;
    check(0, $sformatf("%s written while full", which));
  endtask

  always @(posedge clk) if (!reset) begin
    if (buffer_refused && !dut.sram_down
        && !(dut.write_buffer.write_valid && dut.write_buffer.write_data == refused_beat))
      full_write("write buffer (beat not held)");
    buffer_refused = dut.write_buffer.write_valid && !dut.write_buffer.write_ready;
    refused_beat = dut.write_buffer.write_data;
    if (dut.request_fifo.write_valid && !dut.request_fifo.write_ready) full_write("request FIFO");
    if (dut.credit_fifo.write_valid && !dut.credit_fifo.write_ready) full_write("credit FIFO");
    if (dut.popped_lost && dut.discard_lost) begin
      lost_pairs++;
      check(0, "two losses reported in one cycle");
    end
  end

  always @(posedge sram_clk) if (!sram_reset) begin
    if (dut.ack_fifo.write_valid && !dut.ack_fifo.write_room
        && !dut.ack_fifo.write_flush && !dut.ack_fifo.read_flush_at_write)
      full_write("acknowledgement FIFO");
    if (dut.data_fifo.write_valid && !dut.data_fifo.write_room
        && !dut.data_fifo.write_flush && !dut.data_fifo.read_flush_at_write)
      full_write("read data FIFO");
  end

  // A slot goes into the pending list a cycle after its last beat is taken. Its
  // acknowledgement must never reach the core before that, so the acknowledgements seen at
  // the core never outnumber the slots in the list. The shortest time from a slot's entry
  // to its acknowledgement shows the margin.
  int early_acks = 0, shortest_ack = 1 << 30;
  int full_flag_wrong = 0, empty_flag_wrong = 0, most_pending = 0;
  longint core_cycle = 0;
  longint pushed_at[$];

  always @(posedge clk) begin
    core_cycle++;
    if (reset) pushed_at.delete();
    else begin
      // the registered full flag against the count of listed slots and the one being pushed
      automatic int listed = int'(10'(dut.pending_tail - dut.pending_head)) + int'(dut.push_valid);
      if (dut.pending_full !== (listed == 512) || listed > 512) full_flag_wrong++;
      if (dut.pending_empty !== (dut.pending_head == dut.pending_tail)) begin
        empty_flag_wrong++;
        if (empty_flag_wrong < 5)
          $display("FAIL %0t pending empty flag %0b with head %0d and tail %0d", $time,
                   dut.pending_empty, dut.pending_head, dut.pending_tail);
      end
      if (listed > most_pending) most_pending = listed;
      if (!dut.recovering && !dut.sram_down
          && int'(dut.ack_fifo.read_level) > int'(10'(dut.pending_tail - dut.pending_head))) begin
        early_acks++;
        if (early_acks < 5)
          $display("FAIL %0t %0d acknowledgements seen with %0d slots pending", $time,
                   dut.ack_fifo.read_level, 10'(dut.pending_tail - dut.pending_head));
      end
      if (dut.pending_pop && pushed_at.size() > 0) begin
        if (dut.ack_pop && core_cycle - pushed_at[0] < shortest_ack)
          shortest_ack = int'(core_cycle - pushed_at[0]);
        void'(pushed_at.pop_front());
      end
      if (dut.push_valid) pushed_at.push_back(core_cycle);
    end
  end

  // deepest levels seen, to show that the stress phase fills them
  int deepest_data = 0, deepest_ack = 0, deepest_buffer = 0;
  always @(posedge sram_clk) begin
    if (int'(dut.data_fifo.write_level) > deepest_data) deepest_data = int'(dut.data_fifo.write_level);
    if (int'(dut.ack_fifo.write_level) > deepest_ack) deepest_ack = int'(dut.ack_fifo.write_level);
  end
  always @(posedge clk)
    if (int'(dut.write_buffer.write_level) > deepest_buffer) deepest_buffer = int'(dut.write_buffer.write_level);

  // ---------------------------------------------------------------------------------------
  // Reads

  typedef struct {
    packet_t packet;
    int first_beat;
    int beats;
    logic [3:0] tag;
    bit corrected[$];
    bit uncorrectable[$];
    int received;
  } read_t;

  read_t read_queue[$];          // to request
  read_t outstanding[$];
  int reads_done = 0, reads_failed = 0;
  int corrected_seen = 0, uncorrectable_seen = 0;
  logic [3:0] tag_next = 0;

  function automatic read_t make_read(input packet_t p, input int first, input int beats);
    read_t r;
    r.packet = p;
    r.first_beat = first;
    r.beats = beats;
    r.tag = tag_next++;
    r.received = 0;
    for (int i = 0; i < beats; i++) begin
      r.corrected.push_back(0);
      r.uncorrectable.push_back(0);
    end
    return r;
  endfunction

  always @(negedge clk) begin
    if (read_queue.size() > 0 && (read_valid && !read_ready || $urandom_range(0, 99) >= read_gap)) begin
      read_valid <= 1;
      read_request.addr <= read_queue[0].packet.address + STORE_ADDR_W'(2 * read_queue[0].first_beat);
      read_request.beats <= 8'(read_queue[0].beats);
      read_request.tag <= read_queue[0].tag;
    end else
      read_valid <= 0;
    read_data_ready <= $urandom_range(0, 99) >= data_stall;
  end

  always @(posedge clk) begin
    if (read_valid && read_ready) begin
      check(!store_refuses(), "read accepted while a side is in reset");
      outstanding.push_back(read_queue.pop_front());
    end

    if (read_data_valid && read_data_ready && !reset) begin
      if (outstanding.size() == 0) check(0, "read data with nothing outstanding");
      else begin
        read_t r;
        int k;
        r = outstanding[0];
        k = r.received;
        check(read_data.tag == r.tag, $sformatf("read tag %0d, expected %0d", read_data.tag, r.tag));
        if (!r.uncorrectable[k])
          check(read_data.data == r.packet.data[r.first_beat + k],
                $sformatf("read data tag %0d beat %0d: %h expected %h", r.tag, k, read_data.data, r.packet.data[r.first_beat + k]));
        check(read_data.corrected == r.corrected[k], $sformatf("corrected flag tag %0d beat %0d", r.tag, k));
        check(read_data.uncorrectable == r.uncorrectable[k],
              $sformatf("uncorrectable flag tag %0d beat %0d", r.tag, k));
        check(read_data.last == (k == r.beats - 1), "read last flag");
        outstanding[0].received++;
        if (read_data.last) begin
          void'(outstanding.pop_front());
          reads_done++;
        end
      end
    end

    if (read_failed && !reset) begin
      if (outstanding.size() == 0) check(0, "read_failed with nothing outstanding");
      else begin
        check(read_failed_tag == outstanding[0].tag,
              $sformatf("failed tag %0d, expected %0d", read_failed_tag, outstanding[0].tag));
        void'(outstanding.pop_front());
        reads_failed++;
      end
    end

    if (count_corrected) corrected_seen++;
    if (count_uncorrectable) uncorrectable_seen++;
  end

  // The sequencer's registered read_claims must equal what it stands for in every cycle.
  int claims_wrong = 0;
  always @(posedge sram_clk)
    if (!dut.phy.sequencer_reset && dut.phy.read_claims !==
        (dut.phy.read_burst_open && dut.phy.read_candidate || dut.phy.read_second && !dut.phy.write_second))
      claims_wrong++;

  // The write FIFO refills its latch only once it is empty, which costs nothing because the
  // sequencer never takes beats in consecutive cycles.
  int consecutive_takes = 0;
  logic take_before = 0;
  always @(posedge sram_clk) begin
    if (dut.phy_write_take && take_before) begin
      consecutive_takes++;
      if (consecutive_takes == 1) $display("FAIL %0t write beats taken in consecutive sram cycles", $time);
    end
    take_before = dut.phy_write_take;
  end

  // Reads never hold off a waiting write for more than one burst of 32 words.
  int reads_ahead_of_write = 0, longest_wait = 0;
  always @(posedge sram_clk) begin
    if (!dut.phy.write_candidate || dut.phy.issue_write) reads_ahead_of_write = 0;
    else if (dut.phy.issue_read) reads_ahead_of_write++;
    if (reads_ahead_of_write > longest_wait) longest_wait = reads_ahead_of_write;
  end

  // ---------------------------------------------------------------------------------------
  // Steps

  task automatic wait_quiet();
    int quiet = 0;
    while (quiet < 100) begin
      @(posedge clk);
      if (write_queue.size() == 0 && sent.size() == 0 && read_queue.size() == 0 &&
          outstanding.size() == 0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic write_packets(input int count, input int min_beats, input int max_beats);
    for (int i = 0; i < count; i++)
      write_queue.push_back(make_packet($urandom_range(min_beats, max_beats)));
  endtask

  task automatic read_back_all();
    foreach (stored[i]) begin
      int first = $urandom_range(0, stored[i].beats - 1);
      read_queue.push_back(make_read(stored[i], 0, stored[i].beats));
      read_queue.push_back(make_read(stored[i], first, stored[i].beats - first));
      while (read_queue.size() > 6) @(posedge clk);
    end
  endtask

  // sram_reset comes from a three-stage reset_sync, so it lasts at least three cycles.
  task automatic sram_reset_pulse(input int cycles);
    @(negedge sram_clk);
    sram_reset = 1;
    repeat (cycles) @(negedge sram_clk);
    sram_reset = 0;
  endtask

  // The first cycle in which write_ready or read_ready rises after a reset must take the
  // request that has waited through the reset.
  // Only the first rise in each watch counts: the write port's register slice may take
  // its ready away and back again in mid-packet.
  bit watch_first = 0;
  bit write_was_ready = 0, read_was_ready = 0;
  bit write_counted = 0, read_counted = 0;
  int first_writes = 0, first_reads = 0;
  always @(posedge clk) begin
    if (!watch_first) begin
      write_counted = 0;
      read_counted  = 0;
    end
    if (watch_first && !write_counted && write_ready && !write_was_ready) begin
      write_counted = 1;
      if (write_valid) first_writes++;
    end
    if (watch_first && !read_counted && read_ready && !read_was_ready) begin
      read_counted = 1;
      if (read_valid) first_reads++;
    end
    write_was_ready = write_ready;
    read_was_ready = read_ready;
  end

  initial begin
    repeat (10) @(posedge sram_clk);
    sram_reset = 0;
    repeat (5) @(posedge clk);
    reset = 0;
    repeat (10) @(posedge clk);

    $display("phase 1: writes and reads, no stalls");
    write_packets(20, 1, 95);
    wait_quiet();
    read_back_all();
    wait_quiet();
    check(acknowledged == 20 && reads_done == 40, $sformatf("phase 1 counts %0d %0d", acknowledged, reads_done));

    $display("phase 2: writes and reads together, stalls on every side");
    write_gap = 40; read_gap = 40; data_stall = 50;
    stored.delete();
    write_packets(40, 1, 95);
    while (stored.size() < 10) @(posedge clk);
    read_back_all();
    wait_quiet();
    read_back_all();
    wait_quiet();

    $display("phase 3: single-bit errors corrected, double-bit errors detected");
    write_gap = 0; read_gap = 0; data_stall = 20;
    stored.delete();
    write_packets(12, 4, 20);
    wait_quiet();
    foreach (stored[i]) begin
      read_t r;
      r = make_read(stored[i], 0, stored[i].beats);
      for (int k = 0; k < r.beats; k++) begin
        automatic int kind = $urandom_range(0, 2);   // none, one bit, two bits
        automatic int word = $urandom_range(0, 1);
        automatic logic [20:0] word_address = stored[i].address + 21'(2 * k + word);
        if (kind == 1) begin
          sram.flip(word_address, 72'd1 << $urandom_range(0, 71));
          r.corrected[k] = 1;
        end else if (kind == 2) begin
          automatic int first_bit = $urandom_range(0, 71);
          automatic int second_bit = (first_bit + $urandom_range(1, 71)) % 72;
          sram.flip(word_address, (72'd1 << first_bit) | (72'd1 << second_bit));
          r.uncorrectable[k] = 1;
        end
      end
      read_queue.push_back(r);
    end
    wait_quiet();
    check(corrected_seen > 0 && uncorrectable_seen > 0,
          $sformatf("ECC counters moved (%0d corrected, %0d uncorrectable)", corrected_seen, uncorrectable_seen));
    // each check bit and each data bit alone
    begin
      packet_t p;
      p = make_packet(36);
      write_queue.push_back(p);
      wait_quiet();
      begin
        read_t r;
        r = make_read(p, 0, 36);
        for (int k = 0; k < 36; k++) begin
          sram.flip(p.address + 21'(2 * k), 72'd1 << (2 * k));
          sram.flip(p.address + 21'(2 * k + 1), 72'd1 << (2 * k + 1));
          r.corrected[k] = 1;
        end
        read_queue.push_back(r);
      end
      wait_quiet();
    end

    $display("phase 4: sram reset in mid-write");
    stored.delete();
    write_gap = 10; data_stall = 0;
    for (int round = 0; round < 6; round++) begin
      write_packets(30, 5, 95);
      repeat ($urandom_range(50, 600)) @(posedge clk);
      sram_reset_pulse($urandom_range(3, 30));
      wait_quiet();
    end
    check(lost > 0, $sformatf("sram resets lost packets (%0d lost)", lost));
    // what was acknowledged after the resets reads back intact
    begin
      packet_t keep[$];
      keep = stored;
      stored.delete();
      foreach (keep[i]) if (i % 3 == 0) stored.push_back(keep[i]);
    end
    read_back_all();
    wait_quiet();

    $display("phase 5: sram reset in mid-read");
    stored.delete();
    write_packets(20, 40, 95);
    wait_quiet();
    for (int round = 0; round < 6; round++) begin
      data_stall = 30 * (round % 3);
      read_back_all();
      repeat ($urandom_range(5, 300)) @(posedge clk);
      sram_reset_pulse($urandom_range(3, 20));
      wait_quiet();
      // Addresses written before a reset hold their data, so everything stays readable.
    end
    check(reads_failed > 0, $sformatf("sram resets failed reads (%0d failed)", reads_failed));

    $display("phase 6: a write and a read waiting through a reset are taken in the first cycle after");
    data_stall = 0; write_gap = 0; read_gap = 0;
    for (int round = 0; round < 4; round++) begin
      packet_t p;
      stored.delete();
      write_packets(2, 3, 10);
      wait_quiet();
      p = make_packet(4);
      fork
        sram_reset_pulse(8);
        begin
          // queued once the store has seen the reset, so that both wait through it
          do @(negedge clk); while (!store_refuses());
          watch_first = 1;
          write_queue.push_back(p);
          read_queue.push_back(make_read(stored[0], 0, stored[0].beats));
        end
      join
      wait_quiet();
      watch_first = 0;
      stored.delete();
      stored.push_back(p);
      read_back_all();
      wait_quiet();
    end
    check(first_writes == 4 && first_reads == 4,
          $sformatf("requests taken in the first ready cycle (%0d writes, %0d reads)", first_writes, first_reads));

    $display("phase 7: core reset alone, in mid-traffic, 20 times");
    stored.delete();
    write_packets(10, 5, 40);
    wait_quiet();
    begin
      packet_t keep[$];
      keep = stored;
      for (int round = 0; round < 20; round++) begin
        data_stall = 10 * (round % 4);
        stored = keep;
        // short packets half the time, so that a last beat is often waiting at the reset
        if (round % 2 == 0) write_packets(40, 1, 2);
        else write_packets(10, 5, 60);
        read_back_all();
        repeat (round % 2 == 0 ? $urandom_range(5, 60) : $urandom_range(20, 400)) @(posedge clk);
        @(negedge clk);
        reset = 1;
        write_queue.delete(); sent.delete(); read_queue.delete(); outstanding.delete();
        beat_index = 0;
        // a write and a read wait through the reset and must go in at its first ready cycle
        @(negedge clk);
        watch_first = 1;
        write_queue.push_back(make_packet(3));
        read_queue.push_back(make_read(keep[0], 0, keep[0].beats));
        repeat ($urandom_range(2, 7)) @(negedge clk);
        reset = 0;
        wait_quiet();
        watch_first = 0;
      end
      stored = keep;
    end
    check(first_writes == 24 && first_reads == 24,
          $sformatf("after core resets, requests taken in the first ready cycle (%0d writes, %0d reads)",
                    first_writes - 4, first_reads - 4));
    write_packets(5, 3, 30);
    wait_quiet();
    read_back_all();
    wait_quiet();

    $display("phase 8: read data held back until the data FIFO is full, long write bursts, then both at once");
    stored.delete();
    data_stall = 0; write_gap = 0; read_gap = 0;
    write_packets(12, 90, 95);
    wait_quiet();
    data_stall = 100;
    foreach (stored[i]) read_queue.push_back(make_read(stored[i], 0, stored[i].beats));
    repeat (3000) @(posedge clk);
    check(deepest_data >= 500, $sformatf("read data FIFO filled to %0d words", deepest_data));
    data_stall = 0;
    wait_quiet();
    // short packets back to back, so that acknowledgements come as fast as the sequencer allows
    write_packets(300, 1, 1);
    wait_quiet();
    write_packets(40, 60, 95);
    data_stall = 90;
    repeat (200) @(posedge clk);
    read_back_all();
    data_stall = 0;
    wait_quiet();
    check(deepest_buffer >= 300, $sformatf("write buffer filled to %0d beats", deepest_buffer));
    check(full_writes == 0 && lost_pairs == 0,
          $sformatf("%0d writes into a full crossing FIFO, %0d cycles with two losses", full_writes, lost_pairs));

    $display("phase 9: sram clock held while one-beat packets fill the pending list");
    stored.delete();
    data_stall = 0; write_gap = 0; read_gap = 0;
    @(negedge sram_clk);
    sram_clock_held = 1;
    acknowledged_before_fill = acknowledged;
    write_packets(600, 1, 1);
    repeat (1500) @(posedge clk);
    check(most_pending == 512 && dut.pending_full && !write_ready,
          $sformatf("pending list filled to %0d slots and held", most_pending));
    sram_clock_held = 0;
    wait_quiet();
    check(acknowledged == acknowledged_before_fill + 600,
          $sformatf("%0d of 600 packets acknowledged after the fill", acknowledged - acknowledged_before_fill));
    read_back_all();
    wait_quiet();

    check(claims_wrong == 0, $sformatf("%0d sram cycles with read_claims wrong", claims_wrong));
    check(consecutive_takes == 0, $sformatf("%0d write beats taken in consecutive sram cycles", consecutive_takes));
    check(full_flag_wrong == 0, $sformatf("%0d cycles with the pending full flag wrong", full_flag_wrong));
    check(empty_flag_wrong == 0, $sformatf("%0d cycles with the pending empty flag wrong", empty_flag_wrong));
    check(early_acks == 0, $sformatf("%0d cycles with an acknowledgement ahead of its slot", early_acks));
    check(shortest_ack > 1 && shortest_ack < 1 << 30,
          $sformatf("shortest time from a slot's entry to its acknowledgement: %0d core cycles", shortest_ack));
    check(sram.errors == 0, $sformatf("SRAM model saw %0d protocol errors", sram.errors));
    check(torn_commands == 0, $sformatf("%0d commands issued while a pin group was in reset", torn_commands));
    check(longest_wait <= 33 && longest_wait >= 20,
          $sformatf("longest run of reads ahead of a waiting write: %0d words", longest_wait));
    $display("acknowledged %0d, lost %0d, reads %0d, failed %0d, corrected %0d, uncorrectable %0d, SRAM words written %0d read %0d, longest read run ahead of a write %0d words",
             acknowledged, lost, reads_done, reads_failed, corrected_seen, uncorrectable_seen,
             sram.words_written, sram.words_read, longest_wait);
    $display("deepest levels: write buffer %0d beats, acknowledgement FIFO %0d, read data FIFO %0d words",
             deepest_buffer, deepest_ack, deepest_data);
    $display("shortest time from a slot's entry in the pending list to its acknowledgement: %0d core cycles",
             shortest_ack);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "store_ctrl unit test failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "store_ctrl unit test timed out");
  end

endmodule
