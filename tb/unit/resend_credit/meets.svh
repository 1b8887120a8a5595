// Directed tests of requests that meet on one destination or entry

  // Known misses are outcomes that the design does not give yet. They are listed, and the run
  // still passes on them, as in the top-level testbench.
  int known_missed = 0;
  int known_missed_in [string];
  string known_misses [$];

  function automatic void known_miss(input bit condition, input string what);
    if (condition) passed++;
    else begin
      known_missed++;
      if (!known_missed_in.exists(test_name)) known_missed_in[test_name] = 0;
      known_missed_in[test_name]++;
      if (known_missed_in[test_name] <= 3) begin
        known_misses.push_back($sformatf("%s: %s", test_name, what));
        $display("KNOWN MISS %s @%0d: %s", test_name, cycle, what);
      end
    end
  endfunction

  // a credit message that leaves the reference limit alone, for messages that may be dropped
  task automatic credit_raw(input int d, input int port, input logic [31:0] limit);
    bytes_t b;
    b = message_header(MSG_CREDIT, 1, d);
    put(b, limit, 4);
    send(port, b, table_entry[d].ip, d);
  endtask

  // A destination table write in the current cycle, with no wait before or after it. The
  // caller is at a negative edge.
  task automatic table_write_now(input int d, input int port, input bit enable, input bit with_fresh = 0);
    previous_port[d] = int'(table_entry[d].port);
    port_changed_at[d] = cycle;
    table_write_valid = 1;
    table_write = '0;
    table_write.table_id = TABLE_DESTINATION;
    table_write.index = 6'(d);
    table_write.destination = make_destination(d, port, enable);
    @(negedge clk);
    table_write_valid = 0;
    if (with_fresh) fresh_valid = 0;

    // The reference changes once a lookup granted in the write's cycle has reached the index,
    // since the unit chose it on the old entry.
    @(negedge clk);
    table_entry[d] = table_write.destination;
  endtask

  function automatic int resend_requests_of(input logic [31:0] esn, input int packet);
    int n;
    n = 0;
    foreach (requests[i]) if (requests[i].resend && requests[i].esn == esn && requests[i].packet == packet) n++;
    return n;
  endfunction

  function automatic int rechecks_of(input logic [31:0] esn);
    int n;
    n = 0;
    foreach (lookups[i]) if (lookups[i].mode == LOOKUP_RECHECK && lookups[i].esn == esn) n++;
    return n;
  endfunction

  // ---------------------------------------------------------------------------------------
  // Overlapping ranges, the same range twice, and a second report while the first is in flight

  task automatic test_meet_overlapping_ranges();
    logic [31:0] e0;
    logic [31:0] no_singles [$];
    range_t ranges [$];
    int expected [3];
    start_test("meet_overlapping_ranges");
    set_destination(40, 1, 1);
    credit(40, 3);
    wait_messages();
    build_event(40, 3, 576, e0);
    wait_frames(40, 3, 6000);
    idle(200);

    // the first report is held at the framer's door while the second arrives
    resend_gate = 1;
    ranges.push_back('{esn: e0, first: 0, last: 1});
    ranges.push_back('{esn: e0, first: 1, last: 2});
    gap(40, ranges);
    wait_messages();
    idle(300);
    check(resend_valid, "first report's resend not waiting at the closed gate");
    ranges.delete();
    ranges.push_back('{esn: e0, first: 0, last: 1});
    ranges.push_back('{esn: e0, first: 0, last: 1});
    gap(40, ranges);
    wait_messages();
    idle(200);
    resend_gate = 0;

    expected = '{3, 4, 1};
    for (int i = 0; i < 20000 && (count_frames(e0, 0, FRAME_RESEND) < expected[0] ||
                                  count_frames(e0, 1, FRAME_RESEND) < expected[1] ||
                                  count_frames(e0, 2, FRAME_RESEND) < expected[2]); i++)
      @(negedge clk);
    idle(2000);
    for (int k = 0; k < 3; k++)
      check(count_frames(e0, k, FRAME_RESEND) == expected[k],
            $sformatf("packet %0d resent %0d times for %0d ranges that hold it", k,
                      count_frames(e0, k, FRAME_RESEND), expected[k]));
    check(pulse_total[0] == 4, $sformatf("count 120 is %0d for four accepted ranges", pulse_total[0]));
    check(count_notices(40, MSG_REFUSAL) == 0, "a refusal for overlapping ranges");

    // every range gave its read count back, so the tail passes the event once it is released
    release_message(40, e0, no_singles);
    wait_messages();
    wait_index(0, 4000, "event with four served ranges released");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Three reports for one destination in one cycle from three ports, 48 ranges for a queue of
  // 32. The intake takes them in turn, and the one that finds too little room is dropped whole.

  task automatic test_meet_reports_two_ports();
    logic [31:0] e [3];
    range_t ranges [$];
    int served, dropped_reports, drops_before;
    start_test("meet_reports_two_ports");
    set_destination(41, 2, 1);
    credit(41, 3);
    wait_messages();
    for (int j = 0; j < 3; j++) build_event(41, 1, 576, e[j]);
    wait_frames(41, 3, 6000);
    idle(200);

    resend_gate = 1;
    drops_before = drops;
    @(negedge clk);
    for (int j = 0; j < 3; j++) begin
      bytes_t b;
      b = message_header(MSG_GAP_REPORT, 16, 41);
      for (int i = 0; i < 16; i++) begin
        put(b, e[j], 4);
        put(b, 16'd0, 2);
        put(b, 16'd0, 2);
      end
      send(j == 2 ? 3 : j, b, table_entry[41].ip, 41);
    end
    wait_messages();
    idle(300);
    check(drops == drops_before + 1, $sformatf("%0d reports dropped for 48 ranges and a queue of 32", drops - drops_before));
    check(pulse_total[0] == 32, $sformatf("count 120 is %0d, expected 32", pulse_total[0]));
    resend_gate = 0;

    for (int i = 0; i < 60000; i++) begin
      served = 0;
      for (int j = 0; j < 3; j++) served += count_frames(e[j], 0, FRAME_RESEND);
      if (served >= 32) break;
      @(negedge clk);
    end
    idle(2000);
    dropped_reports = 0;
    for (int j = 0; j < 3; j++) begin
      int copies;
      copies = count_frames(e[j], 0, FRAME_RESEND);
      check(copies == 0 || copies == 16, $sformatf("report %0d queued in part, %0d of 16 ranges served", j, copies));
      if (copies == 0) dropped_reports++;
    end
    check(dropped_reports == 1, $sformatf("%0d reports left unserved, expected 1", dropped_reports));
    check(count_notices(41, MSG_REFUSAL) == 0, "a refusal for a dropped report");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // A release while a range is being read: the packet already issued and the one already
  // rechecked go out, the rest of the range stops without a notice

  task automatic test_meet_release_while_read();
    logic [31:0] e0;
    start_test("meet_release_while_read");
    set_destination(42, 3, 1);
    credit(42, 4);
    wait_messages();
    build_event(42, 4, 576, e0);
    wait_frames(42, 4, 6000);
    idle(200);

    resend_gate = 1;
    gap_one(42, e0, 0, 3);
    wait_messages();
    idle(400);
    check(resend_valid && rechecks_of(e0) == 2,
          $sformatf("range not held with packet 0 issued and packet 1 rechecked (%0d rechecks)", rechecks_of(e0)));
    single(42, e0);
    wait_messages();
    idle(200);
    resend_gate = 0;
    idle(4000);

    check(count_frames(e0, 0, FRAME_RESEND) == 1 && count_frames(e0, 1, FRAME_RESEND) == 1,
          "packets issued or rechecked before the release were not sent");
    check(count_frames(e0, 2, FRAME_RESEND) == 0 && count_frames(e0, 3, FRAME_RESEND) == 0,
          "packets rechecked after the release were sent");
    check(resend_requests_of(e0, 2) == 0 && resend_requests_of(e0, 3) == 0, "a packet after the release was read");
    check(count_notices(42, MSG_REFUSAL) == 0, "a refusal for a range stopped by a release");
    wait_index(0, 4000, "released event after its range stopped");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // A release while a resend read that failed in an sram reset waits to be issued again, and a
  // release after a range was refused

  task automatic test_meet_release_failed_read();
    logic [31:0] e0, e1;
    int reads_before;
    Notice n;
    start_test("meet_release_failed_read");
    set_destination(43, 4, 1);
    credit(43, 3);
    wait_messages();
    build_event(43, 2, 576, e0);
    wait_frames(43, 2, 6000);
    idle(200);

    hold_read = 1;
    reads_before = store_reads.size();
    gap_one(43, e0, 0, 0);
    wait_messages();
    for (int i = 0; i < 2000 && store_reads.size() == reads_before; i++) @(negedge clk);
    check(store_reads.size() == reads_before + 1, "no store read for the report");
    single(43, e0);
    wait_messages();
    idle(200);
    sram_reset();
    hold_read = 0;
    idle(3000);
    check(resend_requests_of(e0, 0) == 1, $sformatf("failed read of a released event issued %0d times",
                                                     resend_requests_of(e0, 0)));
    check(count_frames(e0, 0, FRAME_RESEND) == 0, "failed read of a released event was sent");
    check(count_notices(43, MSG_REFUSAL) == 0, "a refusal for a failed read of a released event");
    wait_index(0, 4000, "released event after its failed read");

    // refused as unwritten, then released: a later report of it is refused as released
    hold_store = 1;
    build_event(43, 1, 576, e1);
    wait_frames(43, 3, 6000);
    idle(100);
    gap_one(43, e1, 0, 0);
    wait_messages();
    wait_notice(43, MSG_REFUSAL, 1, 3000);
    expect_refusal(find_notice(43, MSG_REFUSAL, 0), 0, e1, 0, 0, 5, "sent, not written");
    single(43, e1);
    wait_messages();
    gap_one(43, e1, 0, 0);
    wait_messages();
    wait_notice(43, MSG_REFUSAL, 2, 3000);
    n = find_notice(43, MSG_REFUSAL, 1);
    expect_refusal(n, 0, e1, 0, 0, 1, "released after its refusal");
    hold_store = 0;
    wait_index(0, 4000, "event released after a refusal");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // A credit message and a disable of its destination. A write in the intake's check cycle
  // leaves the message judged on the old entry, a write a cycle earlier drops it. Either way
  // no fresh frame is decided while the destination is disabled.

  localparam int INTAKE_RECEIVE_STATE = 1;   // control_intake's state encoding
  localparam int INTAKE_WAIT_STATE = 2;
  localparam int INTAKE_SELECT_STATE = 3;

  task automatic disable_at_intake(input int d, input int port, input int state);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!(int'(dut.intake.state) == state && (state != INTAKE_WAIT_STATE ||
             (!dut.intake.item_valid && dut.intake.item_quiet))) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 2000, "intake never reached the chosen step");
    table_write_now(d, port, 0);
  endtask

  task automatic test_meet_credit_disable();
    logic [31:0] e0, e1;
    int drops_before, deferred_before;
    start_test("meet_credit_disable");
    set_destination(45, 5, 1);
    idle(50);

    // disable reaches the intake's copy before the check: dropped, no limit. The unit registers a
    // host write as it enters, so a write in the last wait cycle reaches the copy in the check
    // cycle itself, and the write is made while the message is received.
    drops_before = drops;
    credit_raw(45, 5, 32'd4);
    disable_at_intake(45, 5, INTAKE_RECEIVE_STATE);
    wait_messages();
    idle(100);
    check(drops == drops_before + 1, "credit judged after the disable was not dropped");
    set_destination(45, 5, 1);
    idle(50);
    check(!direct_allowed[45], "a dropped credit message raised the limit");

    // disable in the check cycle: taken, and the limit holds after the enable
    drops_before = drops;
    credit_raw(45, 5, 32'd4);
    disable_at_intake(45, 5, INTAKE_SELECT_STATE);
    wait_messages();
    idle(100);
    check(drops == drops_before, "credit judged on the entry before the disable was dropped");
    check(!direct_allowed[45], "direct_allowed high for a disabled destination");
    limit_reference[45] = 32'd4;
    set_destination(45, 5, 1);
    idle(50);
    check(direct_allowed[45], "limit taken during the disable not kept after the enable");

    // frames in a direct queue when the destination is disabled still leave
    port_pause[5] = 1;
    deferred_before = expected_pulse[3];
    build_event(45, 2, 576, e0);
    check(expected_pulse[3] == deferred_before, "credited frames deferred");
    set_destination(45, 5, 0);
    build_event(45, 2, 576, e1);
    port_pause[5] = 0;
    idle(3000);
    check(count_frames(e0, 0, FRAME_DIRECT) == 1 && count_frames(e0, 1, FRAME_DIRECT) == 1,
          "direct frames queued before the disable did not leave");
    check(count_frames(e1, 0, FRAME_DEFERRED) == 0 && count_frames(e1, 1, FRAME_DEFERRED) == 0,
          "a frame decided after the disable left");
    wait_index(0, 4000, "events of the disabled destination");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Two credit messages for one destination in one cycle from two ports: the serially greater
  // limit holds in either order

  task automatic test_meet_two_credits();
    logic [31:0] e0;
    start_test("meet_two_credits");
    set_destination(46, 0, 1);
    @(negedge clk);
    credit_raw(46, 1, 32'd9);
    credit_raw(46, 2, 32'd5);
    limit_reference[46] = 32'd9;
    wait_messages();
    build_event(46, 12, 576, e0);
    wait_frames(46, 12, 8000);
    idle(500);
    check(fresh_sent[46] == 9, $sformatf("%0d fresh frames for limits 9 and 5 in one cycle", fresh_sent[46]));

    @(negedge clk);
    credit_raw(46, 1, 32'd11);
    credit_raw(46, 2, 32'd14);
    limit_reference[46] = 32'd14;
    wait_messages();
    wait_frames(46, 12, 8000);
    idle(500);
    check(fresh_sent[46] == 12, $sformatf("%0d fresh frames for limits 11 and 14 in one cycle", fresh_sent[46]));
    check(direct_allowed[46], "limit 14 not kept after 12 frames");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // A destination table write in the cycle a direct frame of the destination is handed, or the
  // cycle after, when the drain takes the frame's port. The move must be seen either way, so
  // the next event waits for the old port.

  task automatic build_event_with_write(input int d, input int packets, input int write_packet, input int offset,
                                        input int new_port, output logic [31:0] esn);
    EventRecord e;
    int bytes;
    event_request_t request;
    request = '{destination: d, packets: packets, mtu: 576};
    esn = next_esn;
    @(negedge clk);
    e = new_event(request);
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
      if (k == write_packet && offset == 0) begin
        check(!fresh_frame.deferred, "frame handed with the table write was deferred");
        table_write_now(d, new_port, 1, 1);
      end else begin
        @(negedge clk);
        fresh_valid = 0;
        if (k == write_packet) table_write_now(d, new_port, 1);
      end
      repeat ((bytes + 15) / 16 + 1) @(negedge clk);
    end
    previous_esn[e.destination] = e.esn;
    has_previous[e.destination] = 1;
    close_valid = 1;
    close_end = STORE_ADDR_W'(e.base + (e.packets - 1) * e.stride + stored_words(e.last_frame_bytes));
    @(negedge clk);
    close_valid = 0;
  endtask

  task automatic test_meet_write_with_frame();
    logic [31:0] e [4];
    start_test("meet_write_with_frame");
    set_destination(47, 1, 1);
    credit(47, 40);
    wait_messages();
    for (int offset = 0; offset < 2; offset++) begin
      int old_port, new_port;
      old_port = offset == 0 ? 1 : 2;
      new_port = offset == 0 ? 2 : 1;
      port_pause[old_port] = 1;
      build_event_with_write(47, 2, 1, offset, new_port, e[2 * offset]);
      build_event(47, 2, 576, e[2 * offset + 1]);
      idle(1500);
      foreach (frames_out[i])
        check(frames_out[i].esn != e[2 * offset + 1],
              $sformatf("write %0d cycles after the frame: new port sent while the old one held frames", offset));
      port_pause[old_port] = 0;
      wait_frames(47, 4 * (offset + 1), 8000);
      idle(1500);
      check(fresh_sent[47] == 4 * (offset + 1), $sformatf("%0d fresh frames after move %0d", fresh_sent[47], offset));
      expect_port_order(e[2 * offset], e[2 * offset + 1], $sformatf("table write %0d cycles after a frame", offset));
    end
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Enable and disable that land during a cursor visit, between its pick of the destination,
  // its lookup and the result

  task automatic wait_cursor_lookup(input int d, input lookup_mode_t mode, output bit found);
    found = 0;
    for (int i = 0; i < 6000 && !found; i++) begin
      @(negedge clk);
      found = dut.lookup_grant_cursor && !dut.probe_valid && dut.cursor_destination == DEST_W'(d) &&
              dut.lookup_cursor.mode == mode;
    end
  endtask

  task automatic test_meet_disable_at_fetch();
    logic [31:0] e0;
    bit found;
    start_test("meet_disable_at_fetch");
    set_destination(48, 3, 1);
    build_event(48, 3, 576, e0);
    idle(200);

    // the disable reaches the cursor between its accepted FETCH and the result
    fork
      begin
        wait_cursor_lookup(48, LOOKUP_FETCH, found);
        if (found) table_write_now(48, 3, 0);
      end
      begin
        credit(48, 3);
        limit_reference[48] = 32'd3;
        wait_messages();
      end
    join
    check(found, "no FETCH lookup of the destination seen");
    idle(3000);

    // the accepted fetch goes on and is sent, and the two packets after it are passed
    check(fresh_sent[48] == 1, $sformatf("%0d frames sent for the fetch accepted before the disable", fresh_sent[48]));
    check(int'(index_used) == 0,
          $sformatf("disable between a FETCH lookup and its result: the released event still holds the tail (index holds %0d)",
                    index_used));
    end_test();
  endtask

  // the enable reaches the cursor between a PROBE of the disabled destination and the result
  task automatic test_meet_enable_at_probe();
    logic [31:0] e1;
    logic [31:0] no_singles [$];
    bit found;
    start_test("meet_enable_at_probe");
    set_destination(49, 3, 0);
    fork
      begin
        wait_cursor_lookup(49, LOOKUP_PROBE, found);
        if (found) table_write_now(49, 3, 1);
      end
      build_event(49, 6, 576, e1);
    join
    check(found, "no PROBE lookup of the disabled destination seen");
    idle(3000);
    check(fresh_sent[49] == 0, $sformatf("%0d deferred frames sent with a limit of 0", fresh_sent[49]));

    // Packet 0 is passed, as the PROBE chose, and the others are fetched once credit comes.
    // The tail then passes the event.
    credit(49, 10);
    wait_messages();
    wait_frames(49, 5, 6000);
    release_message(49, e1, no_singles);
    wait_messages();
    idle(3000);
    check(fresh_sent[49] == 5, $sformatf("%0d frames sent for the 5 packets after the passed one", fresh_sent[49]));
    check(int'(index_used) == 0,
          $sformatf("enable between a PROBE lookup and its result: the released event still holds the tail (index holds %0d, %0d frames sent)",
                    index_used, fresh_sent[49]));
    end_test();
  endtask

  localparam int CURSOR_READ_STATE = 1;      // resend_credit's cursor state encoding

  // The scan is at d with the cursor in CURSOR_PICK and nothing picked in this cycle, so d is the
  // candidate in the next cycle and picked in the one after. cursor_settled is high only in
  // CURSOR_PICK.
  task automatic wait_cursor_scan(input int d, output bit found);
    found = 0;
    for (int i = 0; i < 6000 && !found; i++) begin
      @(negedge clk);
      found = dut.cursor_settled && !dut.cursor_eligible && !dut.probe_valid && !dut.initializing &&
              dut.cursor_scan == DEST_W'(d) && dut.cursor_ready_vector[d];
    end
  endtask

  // The enable is written as the scan reaches the disabled destination. The unit's table copy
  // takes it a cycle later, so it reaches the enable flags in the cycle between the candidate
  // and the pick, and the visit sees the destination enabled from its first table read on. The
  // pick checked no credit, so the packet must be passed, not fetched against a limit of 0.
  task automatic test_meet_enable_at_pick();
    logic [31:0] e2;
    logic [31:0] no_singles [$];
    bit found, picked;
    start_test("meet_enable_at_pick");
    set_destination(50, 3, 0);
    picked = 0;
    fork
      begin
        wait_cursor_scan(50, found);
        if (found) begin
          table_write_now(50, 3, 1);
          picked = int'(dut.cursor_state) == CURSOR_READ_STATE && dut.cursor_destination == DEST_W'(50);
        end
      end
      build_event(50, 4, 576, e2);
    join
    check(found && picked, $sformatf("no pick of the disabled destination as its enable was written (scan seen %0d)", found));
    idle(3000);
    check(fresh_sent[50] == 0, $sformatf("%0d deferred frames sent with a limit of 0", fresh_sent[50]));

    credit(50, 10);
    wait_messages();
    wait_frames(50, 3, 6000);
    release_message(50, e2, no_singles);
    wait_messages();
    idle(3000);
    check(fresh_sent[50] == 3, $sformatf("%0d frames sent for the 3 packets after the passed one", fresh_sent[50]));
    check(int'(index_used) == 0,
          $sformatf("enable between the pick and the lookup: the event still holds the tail (index holds %0d, %0d frames sent)",
                    index_used, fresh_sent[50]));
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------

  task automatic run_meets();
    if (selected("meet_overlapping_ranges")) test_meet_overlapping_ranges();
    if (selected("meet_reports_two_ports")) test_meet_reports_two_ports();
    if (selected("meet_release_while_read")) test_meet_release_while_read();
    if (selected("meet_release_failed_read")) test_meet_release_failed_read();
    if (selected("meet_credit_disable")) test_meet_credit_disable();
    if (selected("meet_two_credits")) test_meet_two_credits();
    if (selected("meet_write_with_frame")) test_meet_write_with_frame();
    if (selected("meet_disable_at_fetch")) test_meet_disable_at_fetch();
    if (selected("meet_enable_at_probe")) test_meet_enable_at_probe();
    if (selected("meet_enable_at_pick")) test_meet_enable_at_pick();
  endtask

  final
    if (known_missed > 0) begin
      foreach (known_missed_in[name]) $display("KNOWN MISS %s: %0d checks", name, known_missed_in[name]);
      foreach (known_misses[i]) $display("KNOWN MISS %s", known_misses[i]);
      $display("known misses in %0d tests, %0d checks", known_missed_in.num(), known_missed);
    end
