// Packet index whole-event lookups against a reference model, every outcome in order
`timescale 1ns/1ps
module spec_whole_tb;
  import evb_pkg::*;

  localparam logic [31:0] FIRST = 32'hFFFF_FFF6;  // ESNs wrap through 0 early in the run
  localparam int EVENTS = 1024;
  localparam logic [8:0] STRIDE = 9'd74;
  localparam int RANDOM_STEPS = 2500;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = ~clk;

  evb_config_t config_in;

  logic allocate_ready, allocate_valid = 1'b0;
  logic [31:0] allocate_esn = '0;
  logic [DEST_W-1:0] allocate_destination = '0;
  logic [15:0] allocate_packets = '0;
  logic [8:0] allocate_stride = '0;
  logic [STORE_ADDR_W-1:0] allocate_base;
  logic close_valid = 1'b0;
  logic [STORE_ADDR_W-1:0] close_end = '0;

  logic written_valid = 1'b0, sent_valid = 1'b0, write_lost = 1'b0;
  logic [SLOT_W-1:0] written_slot = '0, sent_slot = '0, write_lost_slot = '0;
  logic [12:0] index_used;
  logic [STORE_ADDR_W:0] store_used;
  logic stall, throttle;

  logic skip_valid = 1'b0, skip_ready;
  logic [SLOT_W-1:0] skip_slot = '0;
  logic lookup_valid = 1'b0, lookup_ready;
  lookup_mode_t lookup_mode = LOOKUP_RANGE;
  logic [31:0] lookup_esn = '0;
  logic [DEST_W-1:0] lookup_destination = '0;
  logic [15:0] lookup_first = '0, lookup_last = '0;
  logic lookup_queue_full = 1'b0;
  logic lookup_result_valid;
  logic [2:0] lookup_verdict;
  logic [STORE_ADDR_W-1:0] lookup_base;
  logic [8:0] lookup_stride;
  logic [15:0] lookup_packets;
  logic [8:0] lookup_last_words;
  logic [15:0] lookup_sent;
  logic read_done_valid = 1'b0, read_done_ready;
  logic [SLOT_W-1:0] read_done_slot = '0;
  logic read_fail_valid = 1'b0, read_fail_ready;
  logic [SLOT_W-1:0] read_fail_slot = '0;
  logic release_valid = 1'b0, release_ready;
  logic release_mark = 1'b0, release_force = 1'b0;
  logic [31:0] release_esn = '0;
  logic [DEST_W-1:0] release_destination = '0;
  logic [31:0] tail_esn;

  packet_index dut (.*);

  // Reference model, one record per ESN offset from FIRST
  typedef struct {
    logic [DEST_W-1:0] destination;
    int packets;
    int written;
    int lost;
    int sent;
    int reads;
    bit released;
    logic [STORE_ADDR_W-1:0] base;
    int last_words;
  } entry_t;

  entry_t entry [EVENTS];
  int allocated = 0;               // events allocated so far
  int tail = 0;                    // offset of the oldest live event
  logic [31:0] mark [DESTINATIONS];
  logic [31:0] newest_sent [DESTINATIONS];

  int passed = 0, failed = 0;
  int verdict_seen [5][8];
  string mode_name [5] = '{"RANGE", "FETCH", "RECHECK", "PROBE", "WHOLE"};
  int frees = 0, marks_taken = 0, marks_refused = 0, forced_taken = 0;

  function automatic logic [31:0] esn_of(int n);
    return FIRST + 32'(n);
  endfunction

  function automatic bit live(int n);
    return n >= tail && n < allocated;
  endfunction

  // ESNs compare by the sign of their difference
  function automatic bit at_or_below(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = b - a;
    return !difference[31];
  endfunction

  function automatic bit is_released(int n);
    return entry[n].released || at_or_below(esn_of(n), mark[entry[n].destination]);
  endfunction

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 30) $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Expected verdict, n is the offset the ESN names (may be outside the live window)
  function automatic logic [2:0] expected_verdict(lookup_mode_t mode, int n, logic [DEST_W-1:0] destination,
                                                  int first, int last, bit queue_full);
    bit known;
    known = live(n) && entry[n].destination == destination;
    case (mode)
      LOOKUP_RANGE: begin
        if (!known || first > last || last >= entry[n].packets) return 3'd2;
        if (is_released(n)) return 3'd1;
        if (last >= entry[n].sent) return 3'd5;
        if (entry[n].lost != 0) return 3'd3;
        if (last >= entry[n].written) return 3'd5;
        if (queue_full) return 3'd7;
        return 3'd0;
      end
      LOOKUP_FETCH: begin
        if (!known || last >= entry[n].packets) return 3'd2;
        if (entry[n].lost != 0) return 3'd3;
        if (last >= entry[n].written) return 3'd5;
        return 3'd0;
      end
      LOOKUP_RECHECK: begin
        if (!known || first > last || last >= entry[n].packets) return 3'd2;
        if (is_released(n)) return 3'd1;
        if (entry[n].lost != 0) return 3'd3;
        return 3'd0;
      end
      LOOKUP_WHOLE: begin
        if (!known) return 3'd2;
        if (is_released(n)) return 3'd1;
        if (entry[n].sent == 0) return 3'd5;
        if (entry[n].lost != 0) return 3'd3;
        if (entry[n].sent > entry[n].written) return 3'd5;
        if (queue_full) return 3'd7;
        return 3'd0;
      end
      default: begin
        if (!known) return 3'd2;
        if (is_released(n)) return 3'd1;
        return 3'd0;
      end
    endcase
  endfunction

  function automatic bit freeable(int n);
    return is_released(n) && entry[n].reads == 0 && entry[n].written + entry[n].lost == entry[n].packets
           && entry[n].sent == entry[n].packets;
  endfunction

  // Expected lookup results, in order
  typedef struct {
    logic [2:0] verdict;
    bit entry_known;
    int n;
    int sent;
    lookup_mode_t mode;
  } result_t;
  result_t expected [$];

  always @(negedge clk) if (!reset && lookup_result_valid) begin
    result_t want;
    if (expected.size() == 0) check(1'b0, "lookup result with none outstanding");
    else begin
      want = expected.pop_front();
      verdict_seen[want.mode][lookup_verdict]++;
      check(lookup_verdict == want.verdict,
            $sformatf("%s ESN %h verdict %0d, model %0d", want.mode.name(), esn_of(want.n), lookup_verdict, want.verdict));
      if (want.entry_known) begin
        check(lookup_sent == 16'(want.sent),
              $sformatf("%s ESN %h lookup_sent %0d, model %0d", want.mode.name(), esn_of(want.n), lookup_sent, want.sent));
        check(lookup_base == entry[want.n].base && lookup_stride == STRIDE
              && lookup_packets == 16'(entry[want.n].packets) && lookup_last_words == 9'(entry[want.n].last_words),
              $sformatf("%s ESN %h geometry base %h stride %0d packets %0d last %0d", want.mode.name(),
                        esn_of(want.n), lookup_base, lookup_stride, lookup_packets, lookup_last_words));
      end
    end
  end

  // Drivers change inputs at the falling edge and look at ready just after it, so the transfer is
  // the next rising edge and we never race the design's own registers.
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  `define TAKEN(ready) begin #1; while (!(ready)) begin @(negedge clk); #1; end @(negedge clk); end

  task automatic allocate(logic [DEST_W-1:0] destination, int packets, int last_words);
    int n;
    n = allocated;
    allocate_valid = 1'b1;
    allocate_esn = esn_of(n);
    allocate_destination = destination;
    allocate_packets = 16'(packets);
    allocate_stride = STRIDE;
    #1;
    while (!allocate_ready) begin
      @(negedge clk);
      #1;
    end
    entry[n] = '{destination: destination, packets: packets, written: 0, lost: 0, sent: 0, reads: 0,
                 released: 1'b0, base: allocate_base, last_words: last_words};
    @(negedge clk);
    allocate_valid = 1'b0;
    allocated++;
    idle(3);
    close_valid = 1'b1;
    close_end = allocate_base + STORE_ADDR_W'((packets - 1) * STRIDE + last_words);
    @(negedge clk);
    close_valid = 1'b0;
    idle(2);
  endtask

  task automatic pulse_written(int n);
    written_valid = 1'b1;
    written_slot = esn_of(n) % INDEX_ENTRIES;
    @(negedge clk);
    written_valid = 1'b0;
    entry[n].written++;
  endtask

  task automatic pulse_sent(int n);
    sent_valid = 1'b1;
    sent_slot = esn_of(n) % INDEX_ENTRIES;
    @(negedge clk);
    sent_valid = 1'b0;
    entry[n].sent++;
    if (!at_or_below(esn_of(n), newest_sent[entry[n].destination])) newest_sent[entry[n].destination] = esn_of(n);
  endtask

  task automatic pulse_lost(int n);
    write_lost = 1'b1;
    write_lost_slot = esn_of(n) % INDEX_ENTRIES;
    @(negedge clk);
    write_lost = 1'b0;
    entry[n].lost++;
  endtask

  task automatic skip(int n);
    skip_valid = 1'b1;
    skip_slot = esn_of(n) % INDEX_ENTRIES;
    `TAKEN(skip_ready)
    skip_valid = 1'b0;
    entry[n].sent++;
  endtask

  task automatic lookup(lookup_mode_t mode, int n, logic [DEST_W-1:0] destination, int first, int last,
                        bit queue_full = 1'b0);
    result_t want;
    wait_frees();
    want.mode = mode;
    want.n = n;
    want.verdict = expected_verdict(mode, n, destination, first, last, queue_full);
    want.entry_known = live(n) && entry[n].destination == destination;
    want.sent = want.entry_known ? entry[n].sent : 0;
    lookup_valid = 1'b1;
    lookup_mode = mode;
    lookup_esn = esn_of(n);
    lookup_destination = destination;
    lookup_first = 16'(first);
    lookup_last = 16'(last);
    lookup_queue_full = queue_full;
    `TAKEN(lookup_ready)
    expected.push_back(want);
    lookup_valid = 1'b0;
    if (want.verdict == 3'd0 && (mode == LOOKUP_RANGE || mode == LOOKUP_FETCH || mode == LOOKUP_WHOLE)) entry[n].reads++;
    idle(4);
  endtask

  task automatic read_finish(int n, bit failed_read);
    if (failed_read) begin
      read_fail_valid = 1'b1;
      read_fail_slot = esn_of(n) % INDEX_ENTRIES;
    end else begin
      read_done_valid = 1'b1;
      read_done_slot = esn_of(n) % INDEX_ENTRIES;
    end
    `TAKEN(failed_read ? read_fail_ready : read_done_ready)
    read_fail_valid = 1'b0;
    read_done_valid = 1'b0;
    entry[n].reads--;
  endtask

  task automatic release_single(int n, logic [DEST_W-1:0] destination);
    release_valid = 1'b1;
    release_mark = 1'b0;
    release_force = 1'b0;
    release_esn = esn_of(n);
    release_destination = destination;
    `TAKEN(release_ready)
    release_valid = 1'b0;
    if (live(n) && entry[n].destination == destination) entry[n].released = 1'b1;
  endtask

  task automatic release_to(logic [31:0] esn, logic [DEST_W-1:0] destination, bit forced);
    bit taken;
    release_valid = 1'b1;
    release_mark = 1'b1;
    release_force = forced;
    release_esn = esn;
    release_destination = destination;
    `TAKEN(release_ready)
    release_valid = 1'b0;
    release_mark = 1'b0;
    release_force = 1'b0;
    taken = !at_or_below(esn, mark[destination]) && (forced || at_or_below(esn, newest_sent[destination]));
    if (taken) begin
      mark[destination] = esn;
      if (forced) forced_taken++;
      else marks_taken++;
    end else marks_refused++;
  endtask

  // Frees at the tail as the model sees them. The index needs about three cycles for each, so a
  // lookup waits for the frees before it to finish.
  int frees_pending = 0;

  task automatic model_free();
    while (tail < allocated && freeable(tail)) begin
      tail++;
      frees++;
      frees_pending++;
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (!at_or_below(esn_of(tail) - 1, mark[d])) mark[d] = esn_of(tail) - 1;
      if (!at_or_below(esn_of(tail) - 1, newest_sent[d])) newest_sent[d] = esn_of(tail) - 1;
    end
  endtask

  task automatic wait_frees();
    model_free();
    if (frees_pending > 0) idle(3 * frees_pending + 12);
    frees_pending = 0;
  endtask

  task automatic settle_and_compare(string where);
    idle(20);
    wait_frees();
    idle(4);
    check(tail_esn == esn_of(tail), $sformatf("%s: tail_esn %h, model %h", where, tail_esn, esn_of(tail)));
    check(index_used == 13'(allocated - tail), $sformatf("%s: index_used %0d, model %0d", where, index_used, allocated - tail));
    check(expected.size() == 0, $sformatf("%s: %0d lookup results missing", where, expected.size()));
  endtask

  // Every outcome of the whole-event lookup, in the order of the table, each set up through the
  // index's own ports. A whole lookup names no range, so first and last are left at 0 and 0xFFFF.
  task automatic whole(int n, logic [DEST_W-1:0] destination, bit queue_full = 1'b0);
    lookup(LOOKUP_WHOLE, n, destination, 0, 16'hFFFF, queue_full);
  endtask

  task automatic directed();
    int n, m;

    // unknown, nothing sent, accepted, queue full, sent beyond written
    allocate(6'd1, 3, 40);
    n = allocated - 1;
    whole(n, 6'd1);                                  // nothing written, nothing sent
    whole(n, 6'd2);                                  // other destination
    whole(n + 1, 6'd1);                              // free slot, never allocated
    whole(n + INDEX_ENTRIES, 6'd1);                  // slot holds another ESN
    whole(n - INDEX_ENTRIES, 6'd1);
    pulse_written(n);
    pulse_written(n);
    idle(8);
    whole(n, 6'd1);                                  // written, nothing sent
    pulse_sent(n);
    idle(8);
    whole(n, 6'd1);                                  // packet 0 sent and written: range 0..0
    pulse_sent(n);
    idle(8);
    whole(n, 6'd1);                                  // range 0..1
    whole(n, 6'd1, 1'b1);                            // queue full
    whole(n, 6'd2, 1'b1);                            // unknown ahead of queue full
    pulse_sent(n);
    idle(8);
    whole(n, 6'd1);                                  // packet 2 sent, not written
    whole(n, 6'd1, 1'b1);                            // unwritten ahead of queue full
    pulse_written(n);
    idle(8);
    whole(n, 6'd1);                                  // every packet: range 0..2

    // released by its own bit: refused, and the reads of the accepted lookups hold the tail
    release_single(n, 6'd1);
    idle(8);
    whole(n, 6'd1);                                  // released
    whole(n, 6'd3);                                  // unknown ahead of released
    settle_and_compare("whole reads held");
    check(entry[n].reads == 3 && tail_esn == esn_of(n),
          $sformatf("whole reads: %0d reads in flight and the tail at %h, the entry must stay", entry[n].reads, tail_esn));
    while (entry[n].reads > 1) read_finish(n, entry[n].reads % 2 == 0);
    settle_and_compare("one whole read left");
    check(tail_esn == esn_of(n), "the tail passed an entry with a whole-event read in flight");
    read_finish(n, 1'b0);
    settle_and_compare("whole reads done");
    check(tail_esn == esn_of(n) + 1, "the entry did not leave once its whole-event reads were done");
    whole(n, 6'd1);                                  // freed: the slot is free
    settle_and_compare("freed");

    // nothing sent beats store lost; store lost beats sent beyond written
    allocate(6'd7, 4, 74);
    n = allocated - 1;
    allocate(6'd7, 4, 74);
    m = allocated - 1;
    pulse_written(n);
    repeat (3) pulse_lost(n);
    idle(8);
    whole(n, 6'd7);                                  // store lost, nothing sent
    pulse_written(m);
    pulse_sent(m);
    pulse_sent(m);
    pulse_sent(m);
    repeat (3) pulse_lost(m);
    idle(8);
    whole(m, 6'd7);                                  // store lost with packets sent beyond written
    whole(m, 6'd7, 1'b1);
    release_single(m, 6'd7);
    idle(8);
    whole(m, 6'd7);                                  // released ahead of store lost

    // released by the destination's mark, and released ahead of nothing sent
    for (int k = 0; k < 4; k++) allocate(6'd2, 2, 20);
    n = allocated - 4;
    pulse_written(n);
    pulse_sent(n);
    pulse_written(n + 1);
    pulse_sent(n + 1);
    idle(8);
    release_to(esn_of(n + 1), 6'd2, 1'b0);
    idle(8);
    for (int k = 0; k < 4; k++) whole(n + k, 6'd2);  // marked twice, then nothing sent twice
    release_to(esn_of(n + 3), 6'd2, 1'b1);
    idle(8);
    for (int k = 0; k < 4; k++) whole(n + k, 6'd2);  // every one under the forced mark
    whole(n + 3, 6'd1);

    // refused lookups count no read: everything done, the entries leave
    for (int k = 0; k < 4; k++) begin
      while (entry[n + k].written + entry[n + k].lost < entry[n + k].packets) pulse_written(n + k);
      while (entry[n + k].sent < entry[n + k].packets) pulse_sent(n + k);
    end
    while (entry[n - 2].sent < entry[n - 2].packets) skip(n - 2);
    while (entry[n - 1].sent < entry[n - 1].packets) skip(n - 1);
    release_single(n - 2, 6'd7);
    settle_and_compare("refused whole lookups");
    check(tail_esn == esn_of(n + 4), $sformatf("tail at %h after refused whole lookups, expected %h", tail_esn, esn_of(n + 4)));
  endtask

  // Random traffic. A destination's frames leave in ESN order, and the index relies on it for the
  // newest-sent ESN, so sent pulses and skips go to the destination's oldest unsent event.
  function automatic int next_unsent(logic [DEST_W-1:0] destination);
    for (int i = tail; i < allocated; i++)
      if (entry[i].destination == destination && entry[i].sent < entry[i].packets) return i;
    return -1;
  endfunction

  task automatic random_step();
    int n, choice, live_count, k, first;
    logic [DEST_W-1:0] destination;
    lookup_mode_t mode;
    live_count = allocated - tail;
    choice = $urandom_range(0, 99);
    n = live_count == 0 ? allocated : tail + $urandom_range(0, live_count - 1);

    if (live_count == 0 || (choice < 8 && live_count < 24 && allocated < EVENTS - 1)) begin
      k = $urandom_range(1, 5);
      destination = $urandom_range(0, 3) == 0 ? 6'd7 : 6'($urandom_range(1, 2));
      allocate(destination, k, 2 * $urandom_range(5, 37));
    end else if (choice < 22) begin
      if (entry[n].written + entry[n].lost < entry[n].packets && entry[n].lost == 0) pulse_written(n);
    end else if (choice < 42) begin
      k = next_unsent(entry[n].destination);
      if (k >= 0) begin
        if (entry[k].lost != 0) skip(k);
        else pulse_sent(k);
      end
    end else if (choice < 44) begin
      if (entry[n].destination == 6'd7 && entry[n].written < entry[n].packets)
        while (entry[n].written + entry[n].lost < entry[n].packets) pulse_lost(n);
    end else if (choice < 52) begin
      release_single(n, $urandom_range(0, 7) == 0 ? 6'd2 : entry[n].destination);
    end else if (choice < 58) begin
      destination = 6'($urandom_range(1, 2));
      release_to(esn_of(n) + 32'($urandom_range(0, 2)) - 32'd1, destination, $urandom_range(0, 3) == 0);
    end else if (choice < 90) begin
      mode = $urandom_range(0, 1) == 0 ? LOOKUP_WHOLE : lookup_mode_t'($urandom_range(0, 3));
      first = $urandom_range(0, 5);
      lookup(mode,
             $urandom_range(0, 9) == 0 ? n + $urandom_range(0, 1) * INDEX_ENTRIES - $urandom_range(0, 1) * 2 : n,
             $urandom_range(0, 9) == 0 ? 6'd2 : entry[n].destination,
             first, mode == LOOKUP_FETCH ? first : $urandom_range(0, 5),
             mode != LOOKUP_FETCH && $urandom_range(0, 7) == 0);
    end else begin
      for (int i = tail; i < allocated; i++)
        if (entry[i].reads > 0) begin
          read_finish(i, $urandom_range(0, 3) == 0);
          break;
        end
    end
    idle($urandom_range(6, 9));
  endtask

  // Drive everything left to completion, so the model and the tail empty together
  task automatic drain();
    for (int i = tail; i < allocated; i++) begin
      while (entry[i].reads > 0) read_finish(i, 1'b0);
      while (entry[i].written + entry[i].lost < entry[i].packets) pulse_written(i);
      while (entry[i].sent < entry[i].packets)
        if (entry[i].lost != 0) skip(i); else pulse_sent(i);
      if (!is_released(i)) release_single(i, entry[i].destination);
      idle(2);
    end
    settle_and_compare("drain");
    check(tail == allocated, "everything drains");
  endtask

  initial begin
    config_in = '0;
    config_in.first_esn = FIRST;
    config_in.mtu = 11'd576;
    config_in.run_enable = 1'b1;
    config_in.throttle_store_level = 22'd1957888;
    config_in.stall_store_level = 22'd2088960;
    config_in.throttle_index_level = 13'd4031;
    config_in.stall_index_level = 13'd4095;
    for (int d = 0; d < DESTINATIONS; d++) begin
      mark[d] = FIRST - 1;
      newest_sent[d] = FIRST - 1;
    end

    idle(5);
    reset = 1'b0;
    idle(80);
    check(tail_esn == FIRST, $sformatf("tail after reset %h", tail_esn));

    directed();
    for (int step = 0; step < RANDOM_STEPS; step++) begin
      random_step();
      if (step % 16 == 15) settle_and_compare($sformatf("step %0d", step));
    end
    drain();

    for (int m = 0; m < 5; m++)
      $display("- %-14s verdicts 0:%0d 1:%0d 2:%0d 3:%0d 5:%0d 7:%0d", mode_name[m],
               verdict_seen[m][0], verdict_seen[m][1], verdict_seen[m][2], verdict_seen[m][3],
               verdict_seen[m][5], verdict_seen[m][7]);
    $display("- %0d events, %0d freed, marks %0d taken %0d forced %0d refused",
             allocated, frees, marks_taken, forced_taken, marks_refused);
    for (int v = 0; v < 8; v++)
      check(verdict_seen[LOOKUP_WHOLE][v] > 0 || !(v inside {0, 1, 2, 3, 5, 7}), $sformatf("WHOLE verdict %0d never seen", v));
    $display("packet_index whole: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: timeout");
    $display("packet_index whole: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
