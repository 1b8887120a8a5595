// Event merger: link models, a segmenter model and a reference of the expected events
`timescale 1ns/1ps
module tb_event_merger #(
  parameter bit RESET_COPIES = 1'b0
);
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

  logic clk = 0;
  always #6.667 clk = !clk;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // device under test
  logic reset = 1;
  evb_config_t config_value;
  logic table_write_valid = 0;
  table_write_t table_write;
  logic [LINKS-1:0] link_aligned = '1, link_outage = '0;
  logic [LINKS-1:0] fragment_valid = '0, fragment_ready, data_valid = '0, data_ready;
  fragment_desc_t [LINKS-1:0] fragment;
  logic [LINKS-1:0][63:0] data;
  logic stall = 0;
  logic event_valid, event_ready = 0, word_valid, word_ready = 0, word_last;
  event_desc_t event_desc;
  logic [127:0] word;
  logic [LINKS-1:0] link_in_wait_set;
  logic out_of_step;
  logic [31:0] resume_event;
  logic count_event, count_timeout, count_discard;

  event_merger #(.RESET_COPIES(RESET_COPIES)) dut (
    .clk, .reset, .config_in(config_value), .table_write_valid, .table_write,
    .table_length({7'd1, config_value.assign_length}), .table_weighted(2'b00), .table_switch_request(1'b0),
    .table_status(), .switch_esn(), .switch_taken(),
    .link_aligned, .link_outage, .fragment_valid, .fragment_ready, .fragment,
    .data_valid, .data_ready, .data, .stall,
    .event_valid, .event_ready, .event_desc, .word_valid, .word_ready, .word, .word_last,
    .link_in_wait_set, .out_of_step, .resume_event, .count_event, .count_timeout, .count_discard);

  // With the copies built, the sub-blocks enter and leave reset two edges after the reset input,
  // as every core unit does in the device. unit_reset is that view, made here rather than taken
  // from the design, so that a broken copy shows up.
  localparam int RESET_DELAY = RESET_COPIES ? 2 : 0;
  logic [1:0] reset_late = '1;
  always @(posedge clk) reset_late <= {reset_late[0], reset};

  function automatic bit unit_reset();
    return RESET_COPIES ? reset_late[1] : reset;
  endfunction

  // every sub-block reset against unit_reset
  int copy_mismatches = 0, unit_resets = 0;
  logic unit_reset_before = 1;
  always @(posedge clk)
    if (cycle >= 2) begin
      if ({dut.scan_reset, dut.build_reset, dut.read_reset, dut.lane_reset} !== {5{unit_reset()}}) begin
        if (copy_mismatches < 5) $display("FAIL %0t sub-block resets %b, expected %b", $time,
          {dut.scan_reset, dut.build_reset, dut.read_reset, dut.lane_reset}, {5{unit_reset()}});
        copy_mismatches++;
      end
      if (unit_reset() && !unit_reset_before) unit_resets++;
      unit_reset_before <= unit_reset();
    end

  // one fragment on its link
  class Fragment;
    int link;
    logic [31:0] event_number;
    logic [15:0] flags;
    int length;
    logic [3:0] status;
    longint arrival;
    logic [63:0] words [];

    function new(int link_number, logic [31:0] number, int bytes, longint when);
      link = link_number;
      event_number = number;
      length = bytes;
      arrival = when;
      flags = 16'($urandom);
      status = $urandom_range(0, 9) == 0 ? 4'($urandom_range(1, 15)) : 4'd0;
      words = new[(bytes + 7) / 8];
      foreach (words[i]) begin
        words[i] = {$urandom, $urandom};
        if (i == words.size() - 1 && bytes % 8 != 0) words[i] &= ~(64'hFFFF_FFFF_FFFF_FFFF >> (8 * (bytes % 8)));
      end
    endfunction
  endclass

  class Expected;
    logic [31:0] event_number, esn;
    logic [5:0] destination;
    logic [15:0] present, timed_out, enabled;
    logic [7:0] flags;
    Fragment fragments [LINKS];
  endclass

  Fragment link_queue [LINKS][$];
  Expected expected [$];
  int word_index [LINKS];

  // link models: the head fragment shows once it has arrived, its words with random gaps
  int data_gap_percent = 10;

  always @(posedge clk) begin
    for (int i = 0; i < LINKS; i++) begin
      if (data_ready[i] && data_valid[i]) begin
        if (!fragment_valid[i] || link_queue[i].size() == 0 || word_index[i] >= link_queue[i][0].words.size())
          check(0, $sformatf("link %0d: word taken beyond its fragment", i));
        word_index[i]++;
      end
      if (fragment_ready[i] && fragment_valid[i] && link_queue[i].size() == 0)
        check(0, $sformatf("link %0d: descriptor taken from an empty link", i));
      else if (fragment_ready[i] && fragment_valid[i]) begin
        if (word_index[i] != link_queue[i][0].words.size())
          check(0, $sformatf("link %0d: fragment %h taken after %0d of %0d words", i, link_queue[i][0].event_number,
                             word_index[i], link_queue[i][0].words.size()));
        void'(link_queue[i].pop_front());
        word_index[i] = 0;
      end
      if (fragment_ready[i] && !fragment_valid[i]) check(0, $sformatf("link %0d: ready without a fragment", i));
    end

    for (int i = 0; i < LINKS; i++) begin
      if (link_queue[i].size() > 0 && link_queue[i][0].arrival <= cycle) begin
        automatic Fragment head = link_queue[i][0];
        fragment_valid[i] <= 1;
        fragment[i] <= '{event_number: head.event_number, flags: head.flags, length: 12'(head.length), status: head.status};
        data_valid[i] <= word_index[i] < head.words.size() && $urandom_range(0, 99) >= data_gap_percent;
        data[i] <= word_index[i] < head.words.size() ? head.words[word_index[i]] : 64'hDEAD_BEEF_DEAD_BEEF;
      end else begin
        fragment_valid[i] <= 0;
        data_valid[i] <= 0;
        fragment[i] <= '{event_number: 32'hBAD0_0000, flags: 16'h0, length: 12'h0, status: 4'h0};
      end
    end
  end

  // segmenter model
  int event_ready_percent = 80, word_ready_percent = 80;
  bit in_event = 0;
  event_desc_t current_desc;
  logic [63:0] received [$];
  int received_events = 0;

  task automatic check_event();
    Expected expect_now;
    int offset = 4;
    int length = int'(current_desc.length);
    bit ok = 1;
    string why = "";
    if (expected.size() == 0) begin
      check(0, $sformatf("event %h arrived, none expected", current_desc.event_number));
      return;
    end
    expect_now = expected.pop_front();
    if (current_desc.event_number != expect_now.event_number || current_desc.esn != expect_now.esn
        || current_desc.destination != expect_now.destination) begin
      ok = 0;
      why = $sformatf("descriptor %h/%h/%0d expected %h/%h/%0d", current_desc.event_number, current_desc.esn,
                      current_desc.destination, expect_now.event_number, expect_now.esn, expect_now.destination);
    end
    if (received.size() != (length + 15) / 16 * 2) begin
      ok = 0;
      why = {why, $sformatf(" %0d words for %0d bytes", received.size(), length)};
    end else begin
      logic [15:0] bad = '0;
      int count = 0;
      int expected_length = 32;
      for (int i = 0; i < LINKS; i++)
        if (expect_now.fragments[i] != null) begin
          count++;
          expected_length += 8 + 8 * expect_now.fragments[i].words.size();
          if (expect_now.fragments[i].status != 0) bad[i] = 1;
        end
      if (length != expected_length) begin ok = 0; why = {why, $sformatf(" length %0d expected %0d", length, expected_length)}; end
      if (received[0] != {32'(expected_length), expect_now.event_number}) begin ok = 0; why = {why, " header word 0"}; end
      if (received[1] != {expect_now.esn, 8'd1, expect_now.flags, 16'(count)}) begin
        ok = 0; why = {why, $sformatf(" header word 1 %h flags %h", received[1], expect_now.flags)};
      end
      if (received[2] != {expect_now.present, expect_now.timed_out, bad, expect_now.enabled}) begin
        ok = 0; why = {why, $sformatf(" header word 2 %h expected %h", received[2],
                                     {expect_now.present, expect_now.timed_out, bad, expect_now.enabled})};
      end
      if (received[3] != {config_value.run_epoch, 2'd0, expect_now.destination, 48'd0}) begin ok = 0; why = {why, " header word 3"}; end
      if (ok) for (int i = 0; i < LINKS; i++)
        if (expect_now.fragments[i] != null) begin
          automatic Fragment f = expect_now.fragments[i];
          if (received[offset] != {8'(i), 4'd0, f.status, f.flags, 16'(f.length), expect_now.event_number[15:0]}) begin
            ok = 0; why = {why, $sformatf(" fragment header of link %0d", i)};
          end
          offset++;
          foreach (f.words[k]) begin
            if (received[offset] != f.words[k] && ok) begin
              ok = 0; why = {why, $sformatf(" payload of link %0d word %0d", i, k)};
            end
            offset++;
          end
        end
      if (length % 16 == 8 && received[received.size() - 1] != 64'd0) begin ok = 0; why = {why, " padding"}; end
    end
    check(ok, $sformatf("event %h: %s", expect_now.event_number, why));
    received_events++;
  endtask

  always @(posedge clk) begin
    if (event_valid && event_ready) begin
      if (in_event) check(0, "event descriptor inside an event");
      in_event = 1;
      current_desc = event_desc;
      received = {};
    end
    if (word_valid && word_ready) begin
      if (!in_event) check(0, "word outside an event");
      received.push_back(word[127:64]);
      received.push_back(word[63:0]);
      if (word_last) begin
        in_event = 0;
        check_event();
      end
    end
    event_ready <= $urandom_range(0, 99) < event_ready_percent;
    word_ready  <= $urandom_range(0, 99) < word_ready_percent;
  end

  // counters
  int events_counted = 0, timeouts_counted = 0, discards_counted = 0;
  always @(posedge clk) begin
    if (count_event) events_counted++;
    if (count_timeout) timeouts_counted++;
    if (count_discard) discards_counted++;
  end

  // reference of the wait set, ESN and destination
  logic [15:0] model_wait = '1;
  int model_streak [LINKS];
  logic [31:0] model_esn;
  logic [5:0] model_assign [64];
  int model_assign_length = 1;
  int expected_discards = 0;

  function automatic void expect_event(logic [31:0] number, Fragment fragments [LINKS], logic [15:0] moved,
                                       bit resume);
    Expected e = new();
    logic [15:0] enabled = config_value.link_enable;
    e.event_number = number;
    e.present = '0;
    for (int i = 0; i < LINKS; i++) begin
      e.fragments[i] = fragments[i];
      if (fragments[i] != null) e.present[i] = 1;
    end
    for (int i = 0; i < LINKS; i++)
      if (!model_wait[i] && e.present[i]) begin
        model_wait[i] = 1;
        model_streak[i] = 0;
      end
    e.timed_out = model_wait & enabled & ~e.present & ~moved;
    for (int i = 0; i < LINKS; i++)
      if (model_wait[i] && enabled[i]) begin
        if (e.timed_out[i]) begin
          model_streak[i]++;
          if (model_streak[i] >= int'(config_value.dead_link_timeouts)) begin
            model_wait[i] = 0;
            model_streak[i] = 0;
          end
        end else model_streak[i] = 0;
      end
    e.enabled = enabled;
    e.flags = {6'd0, e.timed_out != 0, resume};
    e.esn = model_esn;
    model_esn++;
    e.destination = model_assign[number % model_assign_length];
    expected.push_back(e);
  endfunction

  // one event on the links: length -1 leaves the link out, delay is per link
  function automatic int random_length();
    int pick = $urandom_range(0, 9);
    if (pick == 0) return 2048;
    if (pick == 1) return $urandom_range(0, 16);
    return $urandom_range(0, 2048);
  endfunction

  function automatic void schedule(logic [31:0] number, int lengths [LINKS], longint delays [LINKS],
                                   logic [15:0] moved, bit resume, bit expect_it);
    Fragment fragments [LINKS];
    for (int i = 0; i < LINKS; i++) begin
      fragments[i] = null;
      if (lengths[i] >= 0) begin
        fragments[i] = new(i, number, lengths[i], cycle + delays[i]);
        link_queue[i].push_back(fragments[i]);
      end
    end
    if (expect_it) expect_event(number, fragments, moved, resume);
  endfunction

  task automatic wait_drained(string phase, longint limit);
    longint give_up = cycle + limit;
    bit empty;
    do begin
      @(posedge clk);
      empty = expected.size() == 0 && !in_event;
      for (int i = 0; i < LINKS; i++) if (link_queue[i].size() != 0) empty = 0;
    end while (!empty && cycle < give_up);
    check(empty, $sformatf("%s: drained (%0d events still expected)", phase, expected.size()));
    repeat (50) @(posedge clk);
    check(discards_counted == expected_discards,
          $sformatf("%s: %0d discards counted, %0d expected", phase, discards_counted, expected_discards));
    check(events_counted == received_events,
          $sformatf("%s: %0d events counted, %0d received", phase, events_counted, received_events));
    $display("%s: %0d events so far, %0d timeouts, %0d discards, cycle %0d", phase, received_events,
             timeouts_counted, discards_counted, cycle);
  endtask

  task automatic write_assign(int index, int destination);
    table_write <= '0;
    table_write.table_id <= TABLE_ASSIGN;
    table_write.index <= 6'(index);
    table_write.assign_destination <= 6'(destination);
    table_write_valid <= 1;
    @(posedge clk);
    table_write_valid <= 0;
    model_assign[index] = 6'(destination);
  endtask

  task automatic load_first(logic [31:0] first_event, logic [31:0] first_esn);
    config_value.first_event <= first_event;
    config_value.first_esn <= first_esn;
    @(posedge clk);
    config_value.load_first <= 1;
    @(posedge clk);
    config_value.load_first <= 0;
    model_esn = first_esn;
  endtask

  // events on every link, back to back or spaced
  task automatic stream(logic [31:0] first, int events, int spacing_low, int spacing_high, int delay_spread);
    longint at = 0;
    for (int n = 0; n < events; n++) begin
      int lengths [LINKS];
      longint delays [LINKS];
      for (int i = 0; i < LINKS; i++) begin
        lengths[i] = random_length();
        delays[i] = at + $urandom_range(0, delay_spread);
      end
      schedule(first + n, lengths, delays, '0, 0, 1);
      at += $urandom_range(spacing_low, spacing_high);
    end
  endtask

  // stall watch: no event may be decided from two cycles after stall rises until it falls
  longint stall_since = -1;
  always @(posedge clk) begin
    if (stall && stall_since < 0) stall_since = cycle;
    if (!stall) stall_since = -1;
    if (stall && stall_since >= 0 && cycle > stall_since + 2 && count_event)
      check(0, "event decided while stall is high");
  end

  // out_of_step watch
  bit out_of_step_seen = 0;
  always @(posedge clk) if (out_of_step) out_of_step_seen = 1;

  logic [31:0] next_number;

  // host writes timed against the merger's division
  task automatic wait_negedge_until_decide();
    do @(negedge clk); while (!dut.decide);
  endtask

  task automatic wait_negedge_until_step(int step);
    // by name, because Verilator 5.046 aborts on dut.DIVIDE once the merger has non-default parameters
    do @(negedge clk); while (!(dut.state.name() == "DIVIDE" && dut.divide_count == 6'(step)));
  endtask

  initial begin
    config_value = '0;
    config_value.link_enable = '1;
    config_value.mtu = 11'd1500;
    config_value.assign_length = 7'd1;
    config_value.first_esn = 32'h0000_1000;
    config_value.first_event = 32'd100;
    config_value.fragment_timeout = 24'd7500;
    config_value.realign_timeout = 24'd75000;
    config_value.dead_link_timeouts = 3'd3;
    config_value.run_epoch = 8'h5A;
    for (int i = 0; i < 64; i++) model_assign[i] = 0;
    for (int i = 0; i < LINKS; i++) model_streak[i] = 0;
    model_esn = 32'h0000_1000;
    repeat (5) @(posedge clk);
    reset <= 0;
    repeat (5) @(posedge clk);

    // assignment table, 5 entries
    for (int i = 0; i < 64; i++) write_assign(i, (i * 7 + 3) % 64);
    config_value.assign_length <= 7'd5;
    model_assign_length = 5;
    @(posedge clk);

    // random lengths on every link, back to back, slow segmenter
    event_ready_percent = 70;
    word_ready_percent = 60;
    stream(100, 120, 0, 2500, 400);
    wait_drained("random stream", 3_000_000);
    check(!out_of_step_seen, "no out_of_step without an outage");

    // 16 x 2,048 bytes followed at once by another, through the buffer wrap
    begin
      int lengths [LINKS];
      longint delays [LINKS];
      for (int i = 0; i < LINKS; i++) begin lengths[i] = 2048; delays[i] = 0; end
      for (int n = 0; n < 4; n++) schedule(220 + n, lengths, delays, '0, 0, 1);
      word_ready_percent = 12;   // slow enough for the lanes to reach the reader
      wait_drained("largest events back to back", 200_000);
    end

    // a 2,048-byte fragment 69 us after 100-byte fragments on the other links: one event
    begin
      int lengths [LINKS];
      longint delays [LINKS];
      word_ready_percent = 90;
      for (int i = 0; i < LINKS; i++) begin lengths[i] = 100; delays[i] = 10; end
      lengths[9] = 2048;
      delays[9] = 10 + 5175;
      schedule(224, lengths, delays, '0, 0, 1);
      for (int i = 0; i < LINKS; i++) begin lengths[i] = 64; delays[i] = 6000; end
      schedule(225, lengths, delays, '0, 0, 1);
      wait_drained("late large fragment", 50_000);
      check(timeouts_counted == 0, "late large fragment: no timeout");
    end

    // missing fragments, dead link, rejoin, late (stale) fragment, a link that moved past
    config_value.fragment_timeout <= 24'd600;
    @(posedge clk);
    next_number = 226;
    begin
      automatic longint at = 20;
      for (int n = 0; n < 40; n++) begin
        int lengths [LINKS];
        longint delays [LINKS];
        logic [15:0] moved = '0;
        for (int i = 0; i < LINKS; i++) begin
          lengths[i] = $urandom_range(0, 9) == 0 ? -1 : $urandom_range(0, 400);
          delays[i] = at + $urandom_range(0, 100);
        end
        if (n >= 5 && n < 11) lengths[5] = -1;         // link 5 silent for six events
        if (n == 11) lengths[5] = 40;                  // and back
        if (n == 20) begin                             // link 3 late: built without it, then discarded
          lengths[3] = -1;
        end
        begin
          automatic bit none = 1;
          for (int i = 0; i < LINKS; i++) if (lengths[i] >= 0) none = 0;
          if (none) lengths[0] = 8;
        end
        schedule(next_number, lengths, delays, moved, 0, 1);
        if (n == 20) begin
          automatic Fragment late = new(3, next_number, 24, cycle + at + 600 + 500);
          link_queue[3].push_back(late);
          expected_discards++;
        end
        next_number++;
        at += 2000;
      end
      wait_drained("missing fragments and timeouts", 400_000);
      check(timeouts_counted > 3, $sformatf("timeouts counted: %0d", timeouts_counted));
    end

    // link 7 skips an event but already holds the next one: no timeout, not waited for
    begin
      int lengths [LINKS];
      longint delays [LINKS];
      automatic int timeouts_before = timeouts_counted;
      Fragment fragments [LINKS];
      for (int i = 0; i < LINKS; i++) begin lengths[i] = 64; delays[i] = 30 + i; end
      lengths[7] = -1;
      schedule(next_number, lengths, delays, 16'h0080, 0, 1);
      for (int i = 0; i < LINKS; i++) begin lengths[i] = 80; delays[i] = 100 + i; end
      delays[7] = 0;
      schedule(next_number + 1, lengths, delays, '0, 0, 1);
      next_number += 2;
      wait_drained("moved past", 50_000);
      check(timeouts_counted == timeouts_before, "moved past: no timeout");
    end

    // stale fragments: an old event number and a duplicate after its event
    begin
      int lengths [LINKS];
      longint delays [LINKS];
      automatic Fragment old_fragment = new(4, next_number - 10, 100, cycle);
      link_queue[4].push_back(old_fragment);
      expected_discards++;
      for (int i = 0; i < LINKS; i++) begin lengths[i] = 48; delays[i] = 20; end
      schedule(next_number, lengths, delays, '0, 0, 1);
      begin
        automatic Fragment duplicate = new(6, next_number, 48, cycle + 3000);
        link_queue[6].push_back(duplicate);
        expected_discards++;
      end
      for (int i = 0; i < LINKS; i++) begin lengths[i] = 48; delays[i] = 3100; end
      schedule(next_number + 1, lengths, delays, '0, 0, 1);
      next_number += 2;
      wait_drained("stale fragments", 50_000);
    end

    // A disabled link is neither waited for nor read; what it holds is stale once it is enabled
    // again. Words arrive with long gaps here.
    begin
      int lengths [LINKS];
      longint delays [LINKS];
      data_gap_percent = 70;
      config_value.link_enable[6] <= 1'b0;
      @(posedge clk);
      for (int n = 0; n < 4; n++) begin
        automatic Fragment held = new(6, next_number + n, 200, cycle + 10);
        link_queue[6].push_back(held);
        for (int i = 0; i < LINKS; i++) begin lengths[i] = i == 6 ? -1 : $urandom_range(0, 600); delays[i] = 10 + 300 * n; end
        schedule(next_number + n, lengths, delays, '0, 0, 1);
      end
      for (int wait_cycles = 0; wait_cycles < 40000 && (expected.size() != 0 || in_event); wait_cycles++)
        @(posedge clk);
      repeat (200) @(posedge clk);
      check(expected.size() == 0 && link_queue[6].size() == 4, "disabled link: events built, its fragments left alone");
      config_value.link_enable[6] <= 1'b1;
      expected_discards += 4;
      next_number += 4;
      for (int i = 0; i < LINKS; i++) begin lengths[i] = 100; delays[i] = 100; end
      schedule(next_number, lengths, delays, '0, 0, 1);
      next_number++;
      wait_drained("disabled link", 50_000);
      data_gap_percent = 10;
    end

    // stall holds new events back
    config_value.fragment_timeout <= 24'd7500;
    stall <= 1;
    stream(next_number, 10, 50, 200, 50);
    repeat (4000) @(posedge clk);
    check(expected.size() == 10, $sformatf("stall: %0d of 10 events still held", expected.size()));
    stall <= 0;
    next_number += 10;
    wait_drained("stall", 200_000);

    // event numbers and ESN across 2^32
    wait_drained("before wrap", 1000);
    begin
      automatic Fragment old_fragment = new(2, 32'hFFFF_FFF0, 16, cycle);
      link_queue[2].push_back(old_fragment);
      expected_discards++;
    end
    load_first(32'hFFFF_FFF8, 32'hFFFF_FFFE);
    stream(32'hFFFF_FFF8, 16, 0, 300, 100);
    next_number = 32'h0000_0008;
    wait_drained("2^32 wrap", 1_000_000);

    // link outage on the right side: events stop, left fragments pile up and are discarded
    begin
      int lengths [LINKS];
      longint delays [LINKS];
      automatic int discards_before = discards_counted;
      link_outage[15:8] <= '1;
      link_aligned[15:8] <= '0;
      repeat (20) @(posedge clk);
      check(out_of_step, "outage: out_of_step high");
      for (int n = 0; n < 5; n++) begin
        for (int i = 0; i < LINKS; i++) begin lengths[i] = i < 8 ? 200 : -1; delays[i] = 100 * n; end
        schedule(next_number + n, lengths, delays, '0, 0, 0);
      end
      expected_discards += 5 * 8;
      repeat (2000) @(posedge clk);
      check(out_of_step && expected.size() == 0, "outage: nothing built");
      link_outage[15:8] <= '0;
      link_aligned[15:8] <= '1;
      repeat (500) @(posedge clk);
      check(out_of_step, "outage: out_of_step held until a common event");
      model_wait = '1;
      for (int i = 0; i < LINKS; i++) model_streak[i] = 0;
      for (int n = 5; n < 9; n++) begin
        for (int i = 0; i < LINKS; i++) begin lengths[i] = 120; delays[i] = 200 * (n - 5) + 3 * i; end
        schedule(next_number + n, lengths, delays, '0, n == 5, 1);
      end
      wait_drained("outage and resume", 200_000);
      check(!out_of_step, "resume: out_of_step low");
      check(resume_event == next_number + 5, $sformatf("resume_event %h expected %h", resume_event, next_number + 5));
      check(discards_counted - discards_before == 40, "outage: 40 fragments discarded");
      next_number += 9;
    end

    // a link that does not realign is left out after the realign timeout
    begin
      int lengths [LINKS];
      longint delays [LINKS];
      config_value.realign_timeout <= 24'd3000;
      link_outage[15:8] <= '1;
      link_aligned[15:8] <= '0;
      repeat (100) @(posedge clk);
      link_outage[15:8] <= 8'b0001_0000;
      link_aligned[15:8] <= 8'b1110_1111;
      for (int n = 0; n < 3; n++) begin
        for (int i = 0; i < LINKS; i++) begin lengths[i] = i == 12 ? -1 : 56; delays[i] = 500 + 1000 * n; end
        schedule(next_number + n, lengths, delays, '0, n == 0, 0);
      end
      model_wait = 16'hEFFF;
      for (int n = 0; n < 3; n++) begin
        Fragment fragments [LINKS];
        for (int i = 0; i < LINKS; i++) fragments[i] = null;
        for (int i = 0; i < LINKS; i++)
          if (i != 12) foreach (link_queue[i][k]) if (link_queue[i][k].event_number == next_number + n) fragments[i] = link_queue[i][k];
        expect_event(next_number + n, fragments, '0, n == 0);
      end
      wait_drained("realign timeout", 100_000);
      check(!link_in_wait_set[12] && link_in_wait_set[11], "realign timeout: link 12 left the wait set");
      check(resume_event == next_number, "realign timeout: resume event");
      next_number += 3;

      // link 12 comes back and joins again with its next fragment
      link_outage[12] <= 0;
      link_aligned[12] <= 1;
      repeat (100) @(posedge clk);
      for (int i = 0; i < LINKS; i++) begin lengths[i] = 72; delays[i] = 10; end
      schedule(next_number, lengths, delays, '0, 0, 1);
      next_number++;
      wait_drained("link back after realign timeout", 50_000);
      check(link_in_wait_set[12], "link 12 joined the wait set again");
      config_value.realign_timeout <= 24'd75000;
    end

    // Outage while a lane copies: the event in progress is finished from the fragments already
    // complete, nothing more is built until the resume.
    begin
      int lengths [LINKS];
      longint delays [LINKS];
      automatic int discards_before = discards_counted;
      word_ready_percent = 20;
      for (int i = 0; i < LINKS; i++) begin lengths[i] = 2048; delays[i] = 0; end
      schedule(next_number, lengths, delays, '0, 0, 1);
      wait (in_event && current_desc.event_number == next_number && received.size() > 64);
      link_outage[15:8] <= '1;
      link_aligned[15:8] <= '0;
      for (int n = 1; n < 4; n++) begin
        for (int i = 0; i < LINKS; i++) begin lengths[i] = i < 8 ? 64 : -1; delays[i] = 100 * n; end
        schedule(next_number + n, lengths, delays, '0, 0, 0);
      end
      expected_discards += 3 * 8;
      for (int wait_cycles = 0; wait_cycles < 100000 && (expected.size() != 0 || in_event); wait_cycles++)
        @(posedge clk);
      check(expected.size() == 0 && out_of_step, "outage in mid-copy: the event in progress finished");
      repeat (1000) @(posedge clk);
      link_outage[15:8] <= '0;
      link_aligned[15:8] <= '1;
      word_ready_percent = 80;
      model_wait = '1;
      for (int i = 0; i < LINKS; i++) model_streak[i] = 0;
      for (int n = 4; n < 6; n++) begin
        for (int i = 0; i < LINKS; i++) begin lengths[i] = 88; delays[i] = 300 + 200 * (n - 4); end
        schedule(next_number + n, lengths, delays, '0, n == 4, 1);
      end
      wait_drained("outage in mid-copy", 100_000);
      check(resume_event == next_number + 4 && !out_of_step, "outage in mid-copy: resumed at the first common event");
      check(discards_counted - discards_before == 24, "outage in mid-copy: 24 fragments discarded");
      next_number += 6;
    end

    // ASSIGN_LENGTH written while an event is divided: the event keeps the length it had at the
    // decision. A write seen in the decision cycle itself still applies.
    begin
      int lengths [LINKS];
      longint delays [LINKS];
      automatic int misses_before = failed;
      for (int trial = 0; trial < 32; trial++) begin
        automatic int old_length = $urandom_range(1, 64);
        automatic int new_length = 1 + (old_length + $urandom_range(0, 62)) % 64;
        automatic bit at_decision = trial % 4 == 0;
        automatic int step = $urandom_range(0, 31);
        config_value.assign_length <= 7'(old_length);
        repeat (2) @(posedge clk);
        model_assign_length = at_decision ? new_length : old_length;
        for (int i = 0; i < LINKS; i++) begin lengths[i] = $urandom_range(0, 64); delays[i] = 0; end
        schedule(next_number, lengths, delays, '0, 0, 1);
        next_number += 1 + $urandom_range(0, 1000);
        if (at_decision) wait_negedge_until_decide();
        else wait_negedge_until_step(step);
        config_value.assign_length = 7'(new_length);
        model_assign_length = new_length;
        for (int wait_cycles = 0; wait_cycles < 5000 && (expected.size() != 0 || in_event); wait_cycles++)
          @(posedge clk);
      end
      wait_drained("assign length written in the division", 20_000);
      check(failed == misses_before, "assign length written in the division: no destination from a mixed length");
      config_value.assign_length <= 7'd5;
      model_assign_length = 5;
      @(posedge clk);
    end

    // Rate: 16 fragments of 300 bytes (about the mean event) already waiting, segmenter always
    // ready. 100 kHz at 75 MHz allows 750 cycles per event.
    begin
      int lengths [LINKS];
      longint delays [LINKS];
      automatic longint started = cycle;
      automatic int events_before = received_events;
      event_ready_percent = 100;
      word_ready_percent = 100;
      data_gap_percent = 0;
      for (int n = 0; n < 40; n++) begin
        for (int i = 0; i < LINKS; i++) begin lengths[i] = 300; delays[i] = 0; end
        schedule(next_number + n, lengths, delays, '0, 0, 1);
      end
      next_number += 40;
      wait_drained("rate", 100_000);
      check(received_events - events_before == 40, "rate: 40 events");
      $display("rate: %0d cycles per event of 16 x 300 bytes", (cycle - 50 - started) / 40);
      check((cycle - 50 - started) / 40 <= 750, "rate: at least 100 kHz for the mean event");
      data_gap_percent = 10;
      event_ready_percent = 80;
      word_ready_percent = 80;
    end

    // Reset in the middle of a copy; the links start empty with it, as their core side does.
    // A fragment waits in the first cycle after the reset.
    begin
      int lengths [LINKS];
      longint delays [LINKS];
      word_ready_percent = 30;
      for (int i = 0; i < LINKS; i++) begin lengths[i] = 2048; delays[i] = 0; end
      schedule(next_number, lengths, delays, '0, 0, 1);
      wait (in_event && current_desc.event_number == next_number && received.size() > 100);
      @(posedge clk);
      reset <= 1;
      repeat (2 + RESET_DELAY) @(posedge clk);
      for (int i = 0; i < LINKS; i++) link_queue[i] = {};
      for (int i = 0; i < LINKS; i++) word_index[i] = 0;
      expected = {};
      @(posedge clk);
      in_event = 0;
      model_esn = config_value.first_esn;
      model_wait = '1;
      for (int i = 0; i < LINKS; i++) model_streak[i] = 0;
      events_counted = received_events;
      config_value.first_event <= 32'h0000_7000;
      config_value.first_esn <= 32'h0000_0042;
      model_esn = 32'h0000_0042;
      for (int i = 0; i < LINKS; i++) begin lengths[i] = 24 * i; delays[i] = 0; end
      schedule(32'h0000_6FFF, lengths, delays, '0, 0, 0);
      expected_discards = discards_counted + 16;
      schedule(32'h0000_7000, lengths, delays, '0, 0, 1);
      @(posedge clk);
      reset <= 0;
      check(fragment_ready == '0 && data_ready == '0 && !event_valid, "no transfer during reset");
      word_ready_percent = 80;
      wait_drained("reset in mid-copy", 50_000);
    end

    check(dut.RESET_COPIES == RESET_COPIES && copy_mismatches == 0 && unit_resets > 0,
          $sformatf("reset copies %0d: %0d cycles with a sub-block reset off its view, %0d resets seen",
                    RESET_COPIES, copy_mismatches, unit_resets));

    $display("event_merger: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "event_merger testbench failed");
    $finish;
  end

  initial begin
    #200ms;
    $display("event_merger: %0d passed, %0d failed (time-out)", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
