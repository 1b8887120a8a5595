// Event merger with weighted assign tables: maps read through the decisions, switches at every
// offset before a decision, and a core reset in the middle of a build
`timescale 1ns/1ps
module tb_weighted_tables;
  import evb_pkg::*;
  import assign_model_pkg::*;

  int passed = 0;
  int failed = 0;
  string phase = "setup";

  function automatic void check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 60) $display("FAIL %0t [%s] %s", $time, phase, what);
    end
  endfunction

  logic clk = 0;
  always #6.667 clk = !clk;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // device under test
  logic reset = 1;
  evb_config_t config_value;
  logic table_write_valid = 0;
  table_write_t table_write = '0;
  logic [1:0][6:0] table_length = {7'd1, 7'd1};
  logic [1:0] table_weighted = '0;
  logic table_switch_request = 0;
  table_status_t table_status;
  logic [31:0] switch_esn;
  logic switch_taken;
  logic [LINKS-1:0] link_aligned = '1, link_outage = '0;
  logic [LINKS-1:0] fragment_valid = '0, fragment_ready, data_valid = '0, data_ready;
  fragment_desc_t [LINKS-1:0] fragment = '0;
  logic [LINKS-1:0][63:0] data = '0;
  logic stall = 0;
  logic event_valid, event_ready = 1, word_valid, word_ready = 1, word_last;
  event_desc_t event_desc;
  logic [127:0] word;
  logic [LINKS-1:0] link_in_wait_set;
  logic out_of_step;
  logic [31:0] resume_event;
  logic count_event, count_timeout, count_discard;

  event_merger dut (
    .clk, .reset, .config_in(config_value), .table_write_valid, .table_write,
    .table_length, .table_weighted, .table_switch_request, .table_status, .switch_esn, .switch_taken,
    .link_aligned, .link_outage, .fragment_valid, .fragment_ready, .fragment,
    .data_valid, .data_ready, .data, .stall,
    .event_valid, .event_ready, .event_desc, .word_valid, .word_ready, .word, .word_last,
    .link_in_wait_set, .out_of_step, .resume_event, .count_event, .count_timeout, .count_discard);

  // ---------------------------------------------------------------------------------------
  // Link 0 alone, one 8-byte fragment per event, kept full so that decisions come back to back

  logic [31:0] link_queue [$];
  bit word_taken = 0;
  bit feeding = 0;
  logic [31:0] next_number;

  always @(posedge clk) begin
    if (reset) begin
      word_taken = 0;
    end else begin
      if (data_ready[0] && data_valid[0]) word_taken = 1;
      if (fragment_ready[0] && fragment_valid[0]) begin
        check(link_queue.size() > 0 && word_taken, "fragment taken before its word");
        void'(link_queue.pop_front());
        word_taken = 0;
      end
      while (feeding && link_queue.size() < 4) begin
        link_queue.push_back(next_number);
        next_number++;
      end
    end
    fragment_valid[0] <= !reset && link_queue.size() > 0;
    data_valid[0] <= !reset && link_queue.size() > 0 && !word_taken;
    fragment[0] <= '{event_number: link_queue.size() > 0 ? link_queue[0] : 32'hBAD0_0000, flags: 16'h0,
                     length: 12'd8, status: 4'h0};
    data[0] <= {32'hF00D_0000, link_queue.size() > 0 ? link_queue[0] : 32'd0};
  end

  // ---------------------------------------------------------------------------------------
  // Bank model

  int bank_destination [2][ENTRIES];
  int bank_weight [2][ENTRIES];
  int bank_length [2];
  int bank_map [2][$];

  function automatic void model_clear();
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        bank_destination[b][i] = 0;
        bank_weight[b][i] = 1;
      end
      bank_length[b] = 1;
      bank_map[b].delete();
    end
  endfunction

  function automatic int expected_entry(input int bank, input logic [31:0] number);
    return entry_of(longint'(number), bank_length[bank], bank_weight[bank], bank_map[bank]);
  endfunction

  function automatic int expected_destination(input int bank, input logic [31:0] number);
    return bank_destination[bank][expected_entry(bank, number)];
  endfunction

  // the host side: entry writes, length and the weighted flag as host_regs gives them
  task automatic write_entry(input int bank, input int index, input int destination_value, input int weight_value);
    @(negedge clk);
    table_write = '0;
    table_write.table_id = TABLE_ASSIGN;
    table_write.bank = 1'(bank);
    table_write.index = 6'(index);
    table_write.assign_destination = 6'(destination_value);
    table_write.weight = 5'(weight_value);
    table_write_valid = 1;
    @(negedge clk);
    table_write_valid = 0;
    bank_destination[bank][index] = destination_value;
    bank_weight[bank][index] = clamp_weight(weight_value);
  endtask

  task automatic set_length(input int bank, input int length);
    @(negedge clk);
    table_length[bank] = 7'(length);
    table_weighted[bank] = weighted(bank_weight[bank]);
    bank_length[bank] = clamp_length(length);
    build_map(bank_length[bank], bank_weight[bank], bank_map[bank]);
  endtask

  // a whole bank: destinations drawn from [low, high], distinct while there are enough
  task automatic load_bank(input int bank, input int length, input int weights [ENTRIES], input int low, input int high);
    int pool [$];
    for (int d = low; d <= high; d++) pool.push_back(d);
    pool.shuffle();
    for (int i = 0; i < ENTRIES; i++) write_entry(bank, i, pool[i % pool.size()], weights[i]);
    set_length(bank, length);
  endtask

  // ---------------------------------------------------------------------------------------
  // Decisions, events and the switch model

  // decision cycle of an event: the cycle before its count pulse
  longint decisions [$];
  longint decision_log [$];          // the last 64 decisions
  longint last_decision = -1, decision_period = 0;
  int switch_pulses = 0;
  longint switch_pulse_cycle = -1;

  always @(posedge clk)
    if (!reset) begin
      if (count_event) begin
        decisions.push_back(cycle - 1);
        decision_log.push_back(cycle - 1);
        if (decision_log.size() > 64) void'(decision_log.pop_front());
        if (last_decision >= 0) decision_period = cycle - 1 - last_decision;
        last_decision = cycle - 1;
      end
      if (switch_taken) begin
        switch_pulses++;
        switch_pulse_cycle = cycle;
      end
    end

  int active_model = 0;
  bit switch_open = 0;
  int switch_from, switch_to;
  longint switch_asked = -1, switch_complete = -1, build_began = -1;
  bit switch_weighted = 0;
  int switch_pulses_expected = 0;
  int ambiguous_events = 0;

  // build completion as the status shows it
  bit building_seen = 0;
  always @(posedge clk)
    if (!reset && switch_open && switch_weighted) begin
      if (table_status.building && !building_seen) begin
        building_seen = 1;
        build_began = cycle;
      end
      if (!table_status.building && building_seen && switch_complete < 0) switch_complete = cycle;
    end

  typedef struct {
    logic [31:0] number;
    logic [31:0] esn;
    int destination;
    int bank;
    longint decided;
  } seen_t;

  seen_t seen [$];
  logic [31:0] model_esn;
  int events_checked = 0;

  function automatic void judge_event(input event_desc_t desc, input longint decided);
    seen_t s;
    int expect_bank, old_destination, new_destination;
    bit may_be_new, may_be_old;
    s.number = desc.event_number;
    s.esn = desc.esn;
    s.destination = int'(desc.destination);
    s.decided = decided;
    check(desc.esn == model_esn, $sformatf("event %0d ESN %h, expected %h", desc.event_number, desc.esn, model_esn));
    model_esn++;

    if (!switch_open) begin
      may_be_old = 1;
      may_be_new = 0;
    end else begin
      // the switch takes effect at the first decision after the map is complete; the cycle
      // either side of completion may go either way
      may_be_old = switch_complete < 0 || decided <= switch_complete + 1;
      may_be_new = switch_complete >= 0 && decided >= switch_complete - 1;
    end
    old_destination = expected_destination(switch_open ? switch_from : active_model, desc.event_number);
    new_destination = switch_open ? expected_destination(switch_to, desc.event_number) : -1;

    if (may_be_new && s.destination == new_destination && !(may_be_old && s.destination == old_destination)) s.bank = switch_to;
    else if (may_be_old && s.destination == old_destination) s.bank = switch_open ? switch_from : active_model;
    else if (may_be_new && s.destination == new_destination) s.bank = switch_to;
    else s.bank = -1;
    if (may_be_old && may_be_new) ambiguous_events++;

    check(s.bank >= 0, $sformatf("event %0d (decided at %0d) to destination %0d; old bank %0d gives %0d%s%s", desc.event_number,
                                 decided, s.destination, switch_open ? switch_from : active_model, old_destination,
                                 switch_open ? $sformatf(", new bank %0d gives %0d", switch_to, new_destination) : "",
                                 switch_open ? $sformatf(" (switch asked at %0d, map complete at %0d)", switch_asked,
                                                         switch_complete) : ""));

    // the first event of the new bank closes the switch
    if (switch_open && s.bank == switch_to) begin
      switch_open = 0;
      active_model = switch_to;
      switch_pulses_expected++;
      check(switch_esn == desc.esn, $sformatf("SWITCH_ESN %h, first event of bank %0d has ESN %h", switch_esn, switch_to,
                                              desc.esn));
      check(switch_pulses == switch_pulses_expected, $sformatf("%0d switches counted, %0d taken", switch_pulses,
                                                               switch_pulses_expected));
      check(!table_status.pending && table_status.active == 1'(switch_to),
            $sformatf("after the switch to bank %0d: pending %0d, active %0d", switch_to, table_status.pending,
                      table_status.active));
    end
    seen.push_back(s);
    events_checked++;
  endfunction

  always @(posedge clk)
    if (!reset && event_valid && event_ready) begin
      if (decisions.size() == 0) check(0, $sformatf("event %0d without a decision", event_desc.event_number));
      else judge_event(event_desc, decisions.pop_front());
    end

  // pending and building as the switch model expects them
  always @(negedge clk)
    if (!reset) begin
      // pending from the request to the decision that takes it, which the switch pulse marks
      if (switch_open && switch_asked >= 0 && cycle >= switch_asked + 3 && switch_pulses == switch_pulses_expected && !switch_taken
          && !table_status.pending)
        check(0, $sformatf("switch asked at %0d not pending at %0d", switch_asked, cycle));
      if (table_status.pending && switch_pulses > switch_pulses_expected && cycle > switch_pulse_cycle + 1)
        check(0, $sformatf("a switch still pending after the switch pulse at %0d", switch_pulse_cycle));
      if (table_status.pending && !switch_open && switch_asked >= 0)
        check(0, "a switch pending after the model took it");
      if (table_status.building && !(switch_open && switch_weighted))
        check(0, $sformatf("a map is built with no switch to a weighted bank open (cycle %0d)", cycle));
      if (table_status.active != 1'(active_model) && !switch_open)
        check(0, $sformatf("active bank %0d, model %0d", table_status.active, active_model));
    end

  // ---------------------------------------------------------------------------------------
  // Switch requests

  task automatic ask_switch();
    @(negedge clk);
    table_switch_request = 1;
    if (!switch_open) begin
      switch_open = 1;
      switch_from = active_model;
      switch_to = 1 - active_model;
      switch_asked = cycle;
      switch_weighted = weighted(bank_weight[switch_to]);
      switch_complete = switch_weighted ? -1 : cycle;
      building_seen = 0;
      build_began = -1;
    end
    @(negedge clk);
    table_switch_request = 0;
  endtask

  task automatic wait_switch_closed(input string what, input longint limit);
    longint give_up = cycle + limit;
    while (switch_open && cycle < give_up) @(negedge clk);
    check(!switch_open, $sformatf("%s: switch asked at %0d not taken after %0d cycles", what, switch_asked, limit));
  endtask

  task automatic wait_events(input int count);
    int target = events_checked + count;
    longint give_up = cycle + 400 * count + 1000;
    while (events_checked < target && cycle < give_up) @(negedge clk);
    check(events_checked >= target, $sformatf("%0d events expected, %0d seen", count, events_checked - (target - count)));
  endtask

  // ---------------------------------------------------------------------------------------
  // Reset

  task automatic core_reset(input logic [31:0] first_event, input logic [31:0] first_esn);
    feeding = 0;
    @(negedge clk);
    reset = 1;
    config_value.first_event = first_event;
    config_value.first_esn = first_esn;
    repeat (4) @(negedge clk);
    link_queue.delete();
    decisions.delete();
    seen.delete();
    last_decision = -1;
    switch_open = 0;
    switch_asked = -1;
    active_model = 0;
    switch_pulses = 0;
    switch_pulses_expected = 0;
    model_esn = first_esn;
    next_number = first_event;
    // what host_regs does after a reset: lengths 1, unweighted, both banks cleared
    table_length = {7'd1, 7'd1};
    table_weighted = '0;
    @(negedge clk);
    reset = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      table_write = '0;
      table_write.table_id = TABLE_CLEAR;
      table_write.index = 6'(i);
      table_write_valid = 1;
      @(negedge clk);
    end
    table_write_valid = 0;
    model_clear();
  endtask

  // ---------------------------------------------------------------------------------------
  // Phase: maps read through the decisions

  task automatic map_through_decisions(input int length, input int weights [ENTRIES], input string what);
    int standby, total, first_index, positions_found;
    int observed [$];
    int inverse [DESTINATIONS];
    string why;
    phase = what;
    standby = 1 - active_model;
    load_bank(standby, length, weights, 0, 63);
    for (int d = 0; d < DESTINATIONS; d++) inverse[d] = -1;
    for (int i = 0; i < bank_length[standby]; i++) inverse[bank_destination[standby][i]] = i;
    total = weighted(bank_weight[standby]) ? period(bank_length[standby], bank_weight[standby]) : bank_length[standby];
    ask_switch();
    wait_switch_closed(what, 40000);
    if (switch_asked >= 0 && build_began >= 0 && switch_complete >= 0)
      $display("%s: L %0d, T %0d, map built in %0d cycles", what, bank_length[standby], total, switch_complete - build_began);
    first_index = seen.size();
    wait_events(total + 2);

    // the entry of every position, from the destinations of the events after the switch
    for (int p = 0; p < total; p++) observed.push_back(-1);
    positions_found = 0;
    for (int k = first_index; k < seen.size(); k++)
      if (seen[k].bank == standby) begin
        int position = int'(seen[k].number % 32'(total));
        if (observed[position] < 0) positions_found++;
        observed[position] = inverse[seen[k].destination];
      end
    check(positions_found == total, $sformatf("%s: %0d of %0d positions read", what, positions_found, total));
    if (weighted(bank_weight[standby])) begin
      int mismatches = 0;
      foreach (observed[p]) if (observed[p] != bank_map[standby][p]) mismatches++;
      check(mismatches == 0, $sformatf("%s: %0d positions differ from the interleave", what, mismatches));
      why = count_violation(observed, bank_length[standby], bank_weight[standby]);
      check(why == "", $sformatf("%s: count %s", what, why));
      why = entry_window_violation(observed, bank_length[standby], bank_weight[standby]);
      check(why == "", $sformatf("%s: window %s", what, why));
      why = balance_violation(observed, bank_length[standby], bank_weight[standby]);
      check(why == "", $sformatf("%s: lag %s", what, why));
    end
    // with every weight equal the events go as n mod L
    begin
      bit equal = 1;
      for (int i = 1; i < bank_length[standby]; i++) if (bank_weight[standby][i] != bank_weight[standby][0]) equal = 0;
      if (equal) begin
        int misses = 0;
        for (int k = first_index; k < seen.size(); k++)
          if (seen[k].bank == standby && seen[k].destination
                != bank_destination[standby][int'(seen[k].number % 32'(bank_length[standby]))]) misses++;
        check(misses == 0, $sformatf("%s: %0d events not at n mod L with every weight equal", what, misses));
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // Phase: a switch at a chosen offset before a decision

  bit covered [3][101];
  int trials = 0, second_requests = 0;
  longint longest_build = 0;

  // the standby bank for one of three kinds, destinations 0 to 31 in bank 0 and 32 to 63 in bank 1
  task automatic prepare_standby(input int kind);
    int standby = 1 - active_model;
    int weights [ENTRIES];
    int length;
    case (kind)
      0: begin
        length = 32;
        for (int i = 0; i < ENTRIES; i++) weights[i] = $urandom_range(8, 16);
      end
      1: begin
        length = $urandom_range(1, 4);
        for (int i = 0; i < ENTRIES; i++) weights[i] = $urandom_range(1, 3);
        weights[$urandom_range(0, length - 1)] = 2;
      end
      default: begin
        length = $urandom_range(1, 32);
        for (int i = 0; i < ENTRIES; i++) weights[i] = 1;
      end
    endcase
    load_bank(standby, length, weights, 32 * standby, 32 * standby + 31);
  endtask

  task automatic switch_at_offset(input int kind, input int offset, input bit second_request);
    longint decided, target;
    int events_before;
    prepare_standby(kind);

    // the next decisions fall every decision_period cycles
    events_before = events_checked;
    while (events_checked < events_before + 2) @(negedge clk);
    decided = last_decision;
    target = decided + decision_period;
    while (target - offset <= cycle + 1) target += decision_period;
    while (cycle < target - offset - 1) @(negedge clk);
    ask_switch();
    if (second_request) begin
      // only while the switch is still pending in the merger, before the decision that takes it
      repeat ($urandom_range(1, 20)) @(negedge clk);
      if (switch_open && switch_pulses == switch_pulses_expected && !switch_taken) begin
        @(negedge clk);
        table_switch_request = 1;
        @(negedge clk);
        table_switch_request = 0;
        second_requests++;
      end
    end
    wait_switch_closed($sformatf("kind %0d offset %0d", kind, offset), 30000);
    if (build_began >= 0 && switch_complete - build_began > longest_build) longest_build = switch_complete - build_began;
    wait_events(3);
    // every decision up to 100 cycles after the request is a decision at that offset
    foreach (decision_log[i])
      if (decision_log[i] >= switch_asked && decision_log[i] - switch_asked <= 100)
        covered[kind][decision_log[i] - switch_asked] = 1;
    trials++;
  endtask

  // ---------------------------------------------------------------------------------------

  int weights [ENTRIES];

  initial begin
    config_value = '0;
    config_value.link_enable = 16'h0001;
    config_value.mtu = 11'd1500;
    config_value.assign_length = 7'd1;
    config_value.fragment_timeout = 24'd7500;
    config_value.realign_timeout = 24'd75000;
    config_value.dead_link_timeouts = 3'd3;
    config_value.run_epoch = 8'h21;
    model_clear();

    // a bank never written sends every event to destination 0
    core_reset(32'd990, 32'h0000_0100);
    phase = "after reset";
    check(table_status == '0 && switch_esn == '0, $sformatf("after reset: status %b, SWITCH_ESN %h", table_status, switch_esn));
    feeding = 1;
    wait_events(6);

    // The review's case: (7, 2, 9) of length 3 active, a weighted bank asked 30 cycles before
    // the decision of event 1000, which must go to destination 2.
    phase = "switch 30 cycles before event 1000";
    for (int i = 0; i < ENTRIES; i++) weights[i] = 1;
    write_entry(0, 0, 7, 1);
    write_entry(0, 1, 2, 1);
    write_entry(0, 2, 9, 1);
    set_length(0, 3);
    for (int i = 0; i < ENTRIES; i++) weights[i] = $urandom_range(1, 16);
    load_bank(1, 32, weights, 32, 63);
    begin
      longint target;
      check(next_number <= 1003, "event 1000 passed before the case was set up");
      // decisions before 1000: the one of event 999 is seen, 1000 follows a period later
      while (!(seen.size() > 0 && seen[seen.size() - 1].number >= 32'd996)) @(negedge clk);
      target = last_decision + (1000 - longint'(seen[seen.size() - 1].number) - int'(decisions.size())) * decision_period;
      while (cycle < target - 30 - 1) @(negedge clk);
      ask_switch();
      wait_switch_closed("switch 30 cycles before event 1000", 40000);
      foreach (seen[k])
        if (seen[k].number == 32'd1000) begin
          check(seen[k].destination == 2, $sformatf("event 1000 to destination %0d, expected 2", seen[k].destination));
          check(switch_asked - seen[k].decided >= -40 && switch_asked - seen[k].decided <= -20,
                $sformatf("event 1000 decided %0d cycles after the switch was asked, 30 wanted",
                          seen[k].decided - switch_asked));
        end
    end

    // maps read through the decisions
    for (int i = 0; i < ENTRIES; i++) weights[i] = 16;
    map_through_decisions(64, weights, "every weight 16, L 64, through the decisions");
    for (int i = 0; i < ENTRIES; i++) weights[i] = 1;
    map_through_decisions(64, weights, "every weight 1, L 64, through the decisions");
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < ENTRIES; i++) weights[i] = $urandom_range(1, 16);
      map_through_decisions($urandom_range(2, 40), weights, $sformatf("random weights %0d, through the decisions", k));
    end
    for (int i = 0; i < ENTRIES; i++) weights[i] = i % 4 == 0 ? 0 : i % 4 == 1 ? 31 : $urandom_range(1, 16);
    map_through_decisions(64, weights, "weights 0 and 31 clamped, through the decisions");

    // a switch at every offset 0 to 100 before a decision, three kinds of standby bank
    phase = "offset sweep";
    $display("decision period %0d cycles", decision_period);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= 100; offset++)
        switch_at_offset(kind, offset, offset % 4 == 3);
    for (int round = 0; round < 3; round++)
      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset <= 100; offset++)
          if (!covered[kind][offset]) switch_at_offset(kind, offset, 0);
    for (int kind = 0; kind < 3; kind++) begin
      int missing = 0;
      for (int offset = 0; offset <= 100; offset++) if (!covered[kind][offset]) missing++;
      check(missing == 0, $sformatf("kind %0d: %0d offsets of 0 to 100 never reached", kind, missing));
    end
    check(second_requests > 0, "no switch asked while one was pending");
    $display("offset sweep: %0d trials, %0d second requests while pending, %0d events either side of a completion, longest build %0d cycles",
             trials, second_requests, ambiguous_events, longest_build);

    // A core reset in the middle of a build, then a release 1.0 load: bank 0, unweighted,
    // n mod L, with the weights of before the reset gone
    phase = "core reset in a build";
    // bank 1 active at the reset, and bank 0 weighted and being built
    if (active_model == 0) begin
      for (int i = 0; i < ENTRIES; i++) weights[i] = 1;
      load_bank(1, 20, weights, 32, 63);
      ask_switch();
      wait_switch_closed("switch to bank 1 before the reset", 1000);
      wait_events(2);
    end
    check(table_status.active, "bank 1 not active before the reset");
    for (int i = 0; i < ENTRIES; i++) weights[i] = $urandom_range(9, 16);
    load_bank(1 - active_model, 64, weights, 0, 63);
    ask_switch();
    repeat (200) @(negedge clk);
    check(table_status.building, "the build before the reset is not running");
    core_reset(32'd995, 32'h0000_7000);
    check(table_status == '0 && switch_esn == '0, $sformatf("after the reset: status %b, SWITCH_ESN %h", table_status,
                                                             switch_esn));
    phase = "release 1.0 load after a reset";
    write_entry(0, 0, 7, 1);
    write_entry(0, 1, 2, 1);
    write_entry(0, 2, 9, 1);
    set_length(0, 3);
    feeding = 1;
    wait_events(40);
    foreach (seen[k])
      check(seen[k].destination == bank_destination[0][int'(seen[k].number % 3)] && seen[k].bank == 0,
            $sformatf("event %0d to destination %0d after the reset", seen[k].number, seen[k].destination));
    foreach (seen[k])
      if (seen[k].number == 32'd1000) check(seen[k].destination == 2, "event 1000 not to destination 2 after the reset");
    check(switch_pulses == 0 && !table_status.pending, "the switch asked before the reset was taken after it");

    $display("tb_weighted_tables: %0d events checked", events_checked);
    $display("event_merger weighted: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "weighted tables testbench failed");
    $finish;
  end

  initial begin
    #300ms;
    $display("event_merger weighted: %0d passed, %0d failed (time-out)", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
