// Directed tests of tb_resend_credit

  // ---------------------------------------------------------------------------------------
  // Raw messages

  function automatic bytes_t raw_message(input logic [7:0] kind, input logic [7:0] version, input logic [7:0] epoch,
                                         input int count, input int d, input int body_bytes);
    bytes_t b;
    put(b, kind, 1);
    put(b, version, 1);
    put(b, epoch, 1);
    put(b, 8'(count), 1);
    put(b, 8'(d), 1);
    put(b, 24'd0, 3);
    for (int i = 0; i < body_bytes; i++) b.push_back(8'(i == body_bytes - 1 ? 100 : 0));
    return b;
  endfunction

  function automatic void corrupt_word(input int address, input logic [63:0] flip);
    memory[address] = memory[address] ^ flip;
  endfunction

  task automatic expect_drop(input string what, input int port, input bytes_t payload, input logic [31:0] source_ip);
    int drops_before, lookups_before, releases_before;
    drops_before = drops;
    lookups_before = lookups.size();
    releases_before = releases.size();
    send(port, payload, source_ip);
    wait_messages();
    idle(150);
    check(drops == drops_before + 1, $sformatf("%s: %0d drop pulses", what, drops - drops_before));
    check(lookups.size() == lookups_before && releases.size() == releases_before,
          $sformatf("%s: dropped message still acted", what));
  endtask

  // ---------------------------------------------------------------------------------------
  // Every drop rule of a control message, one bad message each

  task automatic test_message_drops();
    logic [31:0] e0;
    range_t ranges [$];
    bytes_t b;
    int drops_before, first_new;
    bit acted;
    start_test("message_drops");
    set_destination(3, 1, 1);
    set_destination(4, 1, 0);
    set_destination(5, 6, 1);
    set_destination(6, 7, 1);
    credit(3, 2);
    wait_messages();
    idle(50);
    check(drops == 0, "a valid credit counted as dropped");
    build_event(3, 2, 576, e0);
    wait_frames(3, 2, 4000);
    check(fresh_sent[3] == 2, "the two frames of the credited event did not leave");
    idle(100);

    // source, destination and header fields
    b = message_header(MSG_GAP_REPORT, 1, 3);
    put(b, e0, 4);
    put(b, 32'd0, 4);
    expect_drop("source IP of another destination", 1, b, table_entry[4].ip);
    expect_drop("disabled destination", 4, raw_message(MSG_CREDIT, 1, run_epoch, 1, 4, 4), table_entry[4].ip);
    expect_drop("destination on port 6", 5, raw_message(MSG_CREDIT, 1, run_epoch, 1, 5, 4), table_entry[5].ip);
    expect_drop("destination on port 7", 0, raw_message(MSG_CREDIT, 1, run_epoch, 1, 6, 4), table_entry[6].ip);
    expect_drop("destination index 64", 2, raw_message(MSG_CREDIT, 1, run_epoch, 1, 64, 4), table_entry[0].ip);
    expect_drop("destination index 200", 2, raw_message(MSG_CREDIT, 1, run_epoch, 1, 200, 4), table_entry[3].ip);
    expect_drop("previous epoch", 3, raw_message(MSG_CREDIT, 1, run_epoch - 8'd1, 1, 3, 4), table_entry[3].ip);
    expect_drop("next epoch", 3, raw_message(MSG_CREDIT, 1, run_epoch + 8'd1, 1, 3, 4), table_entry[3].ip);
    expect_drop("version 2", 3, raw_message(MSG_CREDIT, 2, run_epoch, 1, 3, 4), table_entry[3].ip);
    expect_drop("version 0", 3, raw_message(MSG_CREDIT, 0, run_epoch, 1, 3, 4), table_entry[3].ip);
    expect_drop("type 0x05", 3, raw_message(8'h05, 1, run_epoch, 1, 3, 4), table_entry[3].ip);
    expect_drop("type 0x81", 3, raw_message(MSG_REFUSAL, 1, run_epoch, 1, 3, 12), table_entry[3].ip);
    expect_drop("type 0x00", 3, raw_message(8'h00, 1, run_epoch, 1, 3, 4), table_entry[3].ip);

    // counts and lengths
    expect_drop("gap report of 0 ranges", 1, raw_message(MSG_GAP_REPORT, 1, run_epoch, 0, 3, 0), table_entry[3].ip);
    b = message_header(MSG_GAP_REPORT, 17, 3);
    for (int i = 0; i < 17; i++) begin
      put(b, e0, 4);
      put(b, 32'd0, 4);
    end
    expect_drop("gap report of 17 ranges", 1, b, table_entry[3].ip);
    expect_drop("release of 33 singles", 1, raw_message(MSG_RELEASE, 1, run_epoch, 33, 3, 4 + 33 * 4), table_entry[3].ip);
    expect_drop("credit of count 0", 1, raw_message(MSG_CREDIT, 1, run_epoch, 0, 3, 4), table_entry[3].ip);
    expect_drop("credit of count 2", 1, raw_message(MSG_CREDIT, 1, run_epoch, 2, 3, 8), table_entry[3].ip);
    b = message_header(MSG_GAP_REPORT, 1, 3);
    put(b, e0, 4);
    put(b, 32'd0, 4);
    put(b, 64'd0, 8);
    expect_drop("gap report 8 bytes long", 1, b, table_entry[3].ip);
    b = message_header(MSG_GAP_REPORT, 2, 3);
    put(b, e0, 4);
    put(b, 32'd0, 4);
    expect_drop("gap report 8 bytes short", 1, b, table_entry[3].ip);
    expect_drop("release 4 bytes short", 1, raw_message(MSG_RELEASE, 1, run_epoch, 2, 3, 8), table_entry[3].ip);
    expect_drop("release 4 bytes long", 1, raw_message(MSG_RELEASE, 1, run_epoch, 0, 3, 8), table_entry[3].ip);
    expect_drop("credit one byte long", 1, raw_message(MSG_CREDIT, 1, run_epoch, 1, 3, 5), table_entry[3].ip);
    expect_drop("credit one byte short", 1, raw_message(MSG_CREDIT, 1, run_epoch, 1, 3, 3), table_entry[3].ip);
    idle(50);
    check(!direct_allowed[3], "a dropped credit message raised the limit");

    // resend queue without room for every range
    resend_gate = 1;
    ranges.delete();
    for (int i = 0; i < 16; i++) ranges.push_back('{esn: e0, first: 0, last: 0});
    gap(3, ranges);
    gap(3, ranges);
    wait_messages();
    idle(600);
    drops_before = drops;
    first_new = lookups.size();
    ranges.delete();
    ranges.push_back('{esn: e0, first: 1, last: 1});
    ranges.push_back('{esn: e0, first: 1, last: 1});
    gap(3, ranges);
    wait_messages();
    idle(300);
    check(drops == drops_before + 1, $sformatf("report without queue room: %0d drop pulses", drops - drops_before));
    acted = 0;
    for (int i = first_new; i < lookups.size(); i++)
      if (lookups[i].mode == LOOKUP_RANGE) acted = 1;
    check(!acted, "report without queue room was looked up");
    resend_gate = 0;
    for (int i = 0; i < 20000 && count_frames(e0, 0, FRAME_RESEND) < 32; i++) @(negedge clk);
    idle(500);
    check(count_frames(e0, 0, FRAME_RESEND) == 32, $sformatf("%0d resends of the 32 queued ranges",
                                                             count_frames(e0, 0, FRAME_RESEND)));
    check(count_frames(e0, 1, FRAME_RESEND) == 0, "a range of the dropped report was resent");
    check(pulse_total[0] == 32, $sformatf("count 120 is %0d for 32 queued ranges", pulse_total[0]));

    // valid messages on all six ports at once, one bad one behind them
    for (int d = 30; d < 36; d++) set_destination(d, d % PORTS, 1);
    drops_before = drops;
    for (int d = 30; d < 36; d++) credit(d, 3);
    send(0, raw_message(MSG_CREDIT, 1, run_epoch, 1, 31, 4), table_entry[30].ip);
    credit(3, 3);
    wait_messages();
    idle(200);
    check(drops == drops_before + 1, $sformatf("six ports at once: %0d drop pulses, expected 1", drops - drops_before));
    for (int d = 30; d < 36; d++)
      check(direct_allowed[d], $sformatf("credit for destination %0d on port %0d not taken", d, d % PORTS));
    check(direct_allowed[3], "a valid credit after the drops was not taken");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Gap ranges: accepted, and refused for each reason the index gives

  task automatic test_gap_refusals();
    logic [31:0] e0, e1, e2, e3, e4, e5;
    range_t ranges [$];
    Notice n;
    start_test("gap_refusals");
    set_destination(7, 2, 1);
    set_destination(8, 2, 1);
    credit(7, 5);
    credit(8, 1);
    wait_messages();
    build_event(7, 2, 576, e0);
    build_event(7, 1, 1500, e1);
    build_event(8, 1, 576, e5);
    idle(200);
    hold_store = 1;
    build_event(7, 1, 576, e2);
    idle(100);
    sram_reset();
    build_event(7, 1, 576, e3);
    build_event(7, 2, 576, e4);
    wait_frames(7, 5, 4000);
    check(fresh_sent[7] == 5, $sformatf("%0d fresh frames for 5 credits", fresh_sent[7]));
    single(7, e1);
    wait_messages();
    idle(200);

    ranges.push_back('{esn: e0, first: 0, last: 1});
    ranges.push_back('{esn: e1, first: 0, last: 0});
    ranges.push_back('{esn: e0, first: 1, last: 0});
    ranges.push_back('{esn: e0, first: 0, last: 2});
    ranges.push_back('{esn: e5, first: 0, last: 0});
    ranges.push_back('{esn: next_esn + 32'd5, first: 0, last: 0});
    ranges.push_back('{esn: e2, first: 0, last: 0});
    ranges.push_back('{esn: e3, first: 0, last: 0});
    ranges.push_back('{esn: e4, first: 0, last: 1});
    gap(7, ranges);
    wait_messages();
    wait_notice(7, MSG_REFUSAL, 1, 4000);
    for (int i = 0; i < 4000 && (count_frames(e0, 0, FRAME_RESEND) == 0 || count_frames(e0, 1, FRAME_RESEND) == 0); i++)
      @(negedge clk);
    idle(300);
    check(count_notices(7, MSG_REFUSAL) == 1, $sformatf("%0d refusal notices for one report", count_notices(7, MSG_REFUSAL)));
    n = find_notice(7, MSG_REFUSAL, 0);
    check(n != null && n.count == 8, $sformatf("refusal notice of %0d items, expected 8", n == null ? 0 : n.count));
    expect_refusal(n, 0, e1, 0, 0, 1, "released");
    expect_refusal(n, 1, e0, 1, 0, 2, "first above last");
    expect_refusal(n, 2, e0, 0, 2, 2, "last beyond the packets");
    expect_refusal(n, 3, e5, 0, 0, 2, "other destination");
    expect_refusal(n, 4, next_esn + 32'd5, 0, 0, 2, "never allocated");
    expect_refusal(n, 5, e2, 0, 0, 3, "store-lost");
    expect_refusal(n, 6, e3, 0, 0, 5, "sent, not written");
    expect_refusal(n, 7, e4, 0, 1, 5, "not sent");
    check(count_frames(e0, 0, FRAME_RESEND) == 1 && count_frames(e0, 1, FRAME_RESEND) == 1,
          "the accepted range was not resent once");
    check(pulse_total[0] == 1 && pulse_total[1] == 8,
          $sformatf("count 120 %0d (1), count 121 %0d (8)", pulse_total[0], pulse_total[1]));

    // the unwritten packet is served once its write is acknowledged
    hold_store = 0;
    idle(100);
    gap_one(7, e3, 0, 0);
    wait_messages();
    for (int i = 0; i < 4000 && count_frames(e3, 0, FRAME_RESEND) == 0; i++) @(negedge clk);
    idle(200);
    check(count_frames(e3, 0, FRAME_RESEND) == 1, "written packet not resent after its refusal as unwritten");
    check(count_notices(7, MSG_REFUSAL) == 1, "a notice for an accepted range");

    // a whole report refused fills one notice of 16 items
    ranges.delete();
    for (int i = 0; i < 16; i++) ranges.push_back('{esn: next_esn + 32'(100 + i), first: i, last: i + 1});
    gap(7, ranges);
    wait_messages();
    wait_notice(7, MSG_REFUSAL, 2, 4000);
    idle(200);
    n = find_notice(7, MSG_REFUSAL, 1);
    check(count_notices(7, MSG_REFUSAL) == 2 && n != null && n.count == 16,
          $sformatf("16 refused ranges gave %0d notices, the last of %0d items", count_notices(7, MSG_REFUSAL) - 1,
                    n == null ? 0 : n.count));
    for (int i = 0; i < 16; i++) expect_refusal(n, i, next_esn + 32'(100 + i), i, i + 1, 2, "full notice");
    check(pulse_total[1] == 24, $sformatf("count 121 is %0d after 24 refused ranges", pulse_total[1]));
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Stored packets that the framer drops: 0x04, 0x06 and 0x07, resent or deferred

  task automatic test_bad_stored();
    logic [31:0] e0, e1;
    logic [31:0] no_singles [$];
    Notice n;
    int skips_of_e1, address;
    start_test("bad_stored");
    set_destination(9, 3, 1);
    credit(9, 3);
    wait_messages();
    build_event(9, 3, 576, e0);
    wait_frames(9, 3, 4000);
    build_event(9, 2, 576, e1);
    idle(200);
    corrupt_word(stored_address[frame_key(e0, 1)], 64'h0000_0001_0000_0000);
    corrupt_word(stored_address[frame_key(e0, 2)] + 12, 64'h0000_0100_0000_0000);
    corrupt_word(stored_address[frame_key(e1, 0)] + 20, 64'h0000_0000_0000_0001);
    address = stored_address[frame_key(e0, 0)] + 4;
    poisoned[address] = 1;

    gap_one(9, e0, 0, 2);
    wait_messages();
    wait_notice(9, MSG_REFUSAL, 3, 6000);
    idle(300);
    check(count_notices(9, MSG_REFUSAL) == 3, $sformatf("%0d refusal notices for three bad packets",
                                                         count_notices(9, MSG_REFUSAL)));
    for (int i = 0; i < 3; i++) begin
      n = find_notice(9, MSG_REFUSAL, i);
      check(n != null && n.count == 1, $sformatf("notice %0d for a bad packet has %0d items", i, n == null ? 0 : n.count));
    end
    expect_refusal(find_notice(9, MSG_REFUSAL, 0), 0, e0, 0, 0, 4, "uncorrectable");
    expect_refusal(find_notice(9, MSG_REFUSAL, 1), 0, e0, 1, 1, 6, "descriptor mismatch");
    expect_refusal(find_notice(9, MSG_REFUSAL, 2), 0, e0, 2, 2, 7, "checksum");
    for (int k = 0; k < 3; k++)
      check(count_frames(e0, k, FRAME_RESEND) == 0, $sformatf("bad packet %0d was resent", k));

    // deferred fetch of a bad packet: skip, notice, and the rest of the event goes on
    credit(9, 5);
    wait_messages();
    wait_frames(9, 4, 6000);
    wait_notice(9, MSG_REFUSAL, 4, 3000);
    idle(300);
    skips_of_e1 = 0;
    foreach (skips[i]) if (skips[i] == int'(e1[SLOT_W-1:0])) skips_of_e1++;
    check(skips_of_e1 == 1, $sformatf("%0d skips for the dropped deferred frame", skips_of_e1));
    expect_refusal(find_notice(9, MSG_REFUSAL, 3), 0, e1, 0, 0, 7, "deferred checksum");
    check(count_frames(e1, 0, FRAME_DEFERRED) == 0 && count_frames(e1, 1, FRAME_DEFERRED) == 1,
          "deferred frames of the event with a bad packet");
    check(pulse_total[1] == 4, $sformatf("count 121 is %0d for four refused packets", pulse_total[1]));

    // read counts were returned: release both events and the tail passes them
    release_message(9, e1, no_singles);
    wait_messages();
    wait_index(0, 3000, "bad packets released");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // The oldest new report goes first: a 16-range report from A, then one packet from B

  task automatic test_new_report_first();
    logic [31:0] a [4];
    logic [31:0] b0;
    range_t ranges [$];
    int first, b_at, a_second_at, a_count, done;
    start_test("new_report_first");
    set_destination(10, 4, 1);
    set_destination(11, 4, 1);
    credit(10, 16);
    credit(11, 1);
    wait_messages();
    for (int j = 0; j < 4; j++) build_event(10, 4, 576, a[j]);
    build_event(11, 1, 576, b0);
    wait_frames(10, 16, 20000);
    wait_frames(11, 1, 4000);
    idle(200);

    resend_gate = 1;
    for (int j = 0; j < 4; j++)
      for (int k = 0; k < 4; k++) ranges.push_back('{esn: a[j], first: k, last: k});
    gap(10, ranges);
    wait_messages();
    idle(600);
    gap_one(11, b0, 0, 0);
    wait_messages();
    idle(400);
    first = requests.size();
    check(resend_valid, "no resend request waiting behind the closed gate");
    resend_gate = 0;
    for (int i = 0; i < 40000; i++) begin
      done = 0;
      for (int j = 0; j < 4; j++)
        for (int k = 0; k < 4; k++) if (count_frames(a[j], k, FRAME_RESEND) > 0) done++;
      if (done == 16 && count_frames(b0, 0, FRAME_RESEND) > 0) break;
      @(negedge clk);
    end
    check(done == 16 && count_frames(b0, 0, FRAME_RESEND) == 1, $sformatf("%0d of 16 A packets and B resent", done));

    b_at = -1;
    a_second_at = -1;
    a_count = 0;
    for (int i = first; i < requests.size(); i++) begin
      if (!requests[i].resend) continue;
      if (requests[i].destination == 11 && b_at < 0) b_at = i;
      if (requests[i].destination == 10) begin
        a_count++;
        if (a_count == 2) a_second_at = i;
      end
    end
    check(requests.size() > first && requests[first].esn == a[0] && requests[first].packet == 0,
          "A's first range was not issued first");
    check(b_at >= 0 && a_second_at >= 0 && b_at < a_second_at,
          $sformatf("B's first frame issued at request %0d, A's second at %0d", b_at - first, a_second_at - first));
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Marks and singles reach the index and the tail moves

  task automatic test_release();
    logic [31:0] e [4];
    logic [31:0] singles [$];
    int releases_before;
    start_test("release");
    set_destination(12, 5, 1);
    credit(12, 8);
    wait_messages();
    for (int i = 0; i < 4; i++) build_event(12, 1, 576, e[i]);
    wait_frames(12, 4, 6000);
    idle(200);

    singles.push_back(e[3]);
    release_message(12, e[1], singles);
    wait_messages();
    idle(200);
    check(releases.size() == 2, $sformatf("%0d releases issued for a mark and a single", releases.size()));
    if (releases.size() >= 2) begin
      check(releases[0].mark && !releases[0].force_release && releases[0].esn == e[1] && releases[0].destination == 12,
            "the mark went to the index unchanged");
      check(!releases[1].mark && !releases[1].force_release && releases[1].esn == e[3] && releases[1].destination == 12,
            "the single went to the index unchanged");
    end
    wait_index(2, 2000, "mark over two events");
    check(tail_esn == e[2], $sformatf("tail at %h, expected %h", tail_esn, e[2]));

    singles.delete();
    release_message(12, e[3], singles);
    wait_messages();
    wait_index(0, 2000, "mark over every event");
    check(tail_esn == e[3] + 32'd1, $sformatf("tail at %h after every event released", tail_esn));

    releases_before = releases.size();
    for (int i = 0; i < 32; i++) singles.push_back(e[3] + 32'd200 + 32'(i));
    release_message(12, e[3], singles);
    wait_messages();
    idle(300);
    check(releases.size() == releases_before + 33, $sformatf("%0d releases for a mark and 32 singles", releases.size() - releases_before));
    for (int i = 0; i < 33 && releases_before + i < releases.size(); i++)
      check(releases[releases_before + i].mark == (i == 0)
            && releases[releases_before + i].esn == (i == 0 ? e[3] : e[3] + 32'd200 + 32'(i - 1)),
            $sformatf("release %0d of the long message out of order", i));
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Credit limits only rise, and no fresh frame goes beyond the limit

  task automatic test_credit_limit();
    logic [31:0] e0, e1;
    int deferred_before;
    start_test("credit_limit");
    set_destination(13, 0, 1);
    credit(13, 5);
    credit(13, 3);
    credit(13, 32'hFFFF_FFF0);
    wait_messages();
    idle(50);
    build_event(13, 8, 576, e0);
    wait_frames(13, 8, 4000);
    check(fresh_sent[13] == 5, $sformatf("%0d fresh frames for a limit of 5", fresh_sent[13]));
    check(expected_pulse[3] == 3, $sformatf("%0d of 8 frames deferred at a limit of 5", expected_pulse[3]));
    check(!direct_allowed[13], "direct_allowed high at the limit");

    credit(13, 7);
    wait_messages();
    wait_frames(13, 8, 4000);
    check(fresh_sent[13] == 7, $sformatf("%0d fresh frames for a limit of 7", fresh_sent[13]));
    credit(13, 6);
    wait_messages();
    idle(1000);
    check(fresh_sent[13] == 7, "a lower limit sent frames");
    credit(13, 8);
    wait_messages();
    wait_frames(13, 8, 4000);
    idle(100);
    check(fresh_sent[13] == 8, $sformatf("%0d fresh frames for a limit of 8", fresh_sent[13]));
    check(!direct_allowed[13], "direct_allowed high at the limit after the deferred frames");

    credit(13, 9);
    wait_messages();
    idle(50);
    check(direct_allowed[13], "direct_allowed low with credit and nothing deferred");
    deferred_before = expected_pulse[3];
    build_event(13, 1, 576, e1);
    check(expected_pulse[3] == deferred_before, "a credited frame after the deferred ones was deferred");
    wait_frames(13, 9, 4000);
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Deferred fetches wait for credit (deferred_fetch_credit)

  task automatic test_deferred_fetch_credit();
    logic [31:0] e0;
    start_test("deferred_fetch_credit");
    set_destination(27, 5, 1);
    build_event(27, 2, 576, e0);
    idle(2000);
    check(fresh_sent[27] == 0, "a frame left without credit");
    credit(27, 1);
    wait_messages();
    wait_frames(27, 1, 4000);
    idle(1000);
    check(fresh_sent[27] == 1 && fresh_frame_time(e0, 0) >= 0, "frame 0.0 with one credit");
    credit(27, 2);
    wait_messages();
    wait_frames(27, 2, 4000);
    check(fresh_frame_time(e0, 1) >= 0, "frame 0.1 with two credits");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // A deferred frame never overtakes a direct one (deferred_overtakes_direct)

  task automatic test_deferred_overtakes_direct();
    logic [31:0] e0;
    int lookups_before;
    bit fetched;
    start_test("deferred_overtakes_direct");
    set_destination(14, 1, 1);
    credit(14, 1);
    wait_messages();
    port_pause[1] = 1;
    build_event(14, 2, 576, e0);
    check(deferred_count(14) == 1, "frame 0.0 did not go direct on the one credit");
    lookups_before = lookups.size();
    credit(14, 2);
    wait_messages();
    idle(1500);
    fetched = 0;
    for (int i = lookups_before; i < lookups.size(); i++)
      if (lookups[i].mode == LOOKUP_FETCH) fetched = 1;
    check(!fetched, "the cursor fetched while the destination had a frame in the direct queue");
    port_pause[1] = 0;
    wait_frames(14, 2, 4000);
    check(fresh_frame_time(e0, 0) >= 0 && fresh_frame_time(e0, 1) > fresh_frame_time(e0, 0),
          "frame 0.1 did not follow 0.0");
    check(count_frames(e0, 1, FRAME_DEFERRED) == 1, "frame 0.1 was not deferred");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // The cursor passes over destinations that cannot fetch (cursor_skips_blocked)

  // Picks that the event table turns back, for a fetch of the destination already out or for
  // a port with its two deferred frames on their way
  int cursor_turned_back = 0;

  always @(posedge clk)
    if (!reset && dut.cursor_state == dut.CURSOR_INFO_DATA && dut.cursor_enabled &&
        (dut.cursor_in_flight || dut.deferred_full[dut.info_read[dut.INFO_W-1 -: PORT_W]]))
      cursor_turned_back++;

  // Eight destinations of port 3 hold deferred frames when their credit comes, and the store
  // holds its reads, so the port's two fetches stay out. The scan leaves the other six out, and
  // only a flag a cycle or two old can send the cursor to one of them.
  task automatic test_cursor_skips_blocked();
    logic [31:0] esn;
    int turned_start;
    start_test("cursor_skips_blocked");
    for (int d = 40; d < 48; d++) set_destination(d, 3, 1);
    for (int d = 40; d < 48; d++) build_event(d, 3, 576, esn);
    for (int d = 40; d < 48; d++)
      check(deferred_count(d) == 3, $sformatf("destination %0d: %0d frames deferred without credit", d, deferred_count(d)));
    hold_read = 1;
    turned_start = cursor_turned_back;
    for (int d = 40; d < 48; d++) credit(d, 3);
    wait_messages();
    idle(3000);
    check(cursor_turned_back - turned_start <= 4,
          $sformatf("cursor turned back %0d times with port 3 full", cursor_turned_back - turned_start));
    hold_read = 0;
    for (int d = 40; d < 48; d++) wait_frames(d, 3, 20000);
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Back to direct only after the last deferred frame is sent (direct_before_last_deferred)

  task automatic test_direct_before_last_deferred();
    logic [31:0] e0, e1, e2;
    int deferred_before;
    start_test("direct_before_last_deferred");
    set_destination(15, 2, 1);
    credit(15, 1);
    wait_messages();
    build_event(15, 2, 576, e0);
    wait_frames(15, 1, 4000);
    hold_read = 1;
    credit(15, 4);
    wait_messages();
    idle(300);
    build_event(15, 2, 576, e1);
    check(count_frames(e1, 0, FRAME_DIRECT) == 0 && deferred_count(15) == 3,
          $sformatf("event 1 not deferred behind a fetch in flight (%0d deferred)", deferred_count(15)));
    hold_read = 0;
    wait_frames(15, 4, 6000);
    check(fresh_frame_time(e0, 1) >= 0 && fresh_frame_time(e1, 0) > fresh_frame_time(e0, 1)
          && fresh_frame_time(e1, 1) > fresh_frame_time(e1, 0), "frames 0.1, 1.0, 1.1 out of order");

    credit(15, 6);
    wait_messages();
    idle(100);
    deferred_before = expected_pulse[3];
    build_event(15, 2, 576, e2);
    check(expected_pulse[3] == deferred_before, "destination did not return to the direct path");
    wait_frames(15, 6, 4000);
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // A failed read is issued again: resend and deferred, alone and in an sram reset

  task automatic test_read_failed();
    logic [31:0] e0, e1, e2;
    int asked, deferred_before, reads_before;
    start_test("read_failed");
    set_destination(16, 3, 1);
    credit(16, 2);
    wait_messages();
    build_event(16, 2, 576, e0);
    wait_frames(16, 2, 4000);
    idle(200);

    fail_once[frame_key(e0, 1)] = 1;
    gap_one(16, e0, 1, 1);
    wait_messages();
    for (int i = 0; i < 5000 && count_frames(e0, 1, FRAME_RESEND) == 0; i++) @(negedge clk);
    idle(200);
    asked = 0;
    foreach (requests[i]) if (requests[i].resend && requests[i].esn == e0 && requests[i].packet == 1) asked++;
    check(asked == 2, $sformatf("failed resend read requested %0d times", asked));
    check(count_frames(e0, 1, FRAME_RESEND) == 1, "failed resend read not sent after its reissue");

    build_event(16, 2, 576, e1);
    fail_once[frame_key(e1, 0)] = 1;
    credit(16, 4);
    wait_messages();
    wait_frames(16, 4, 6000);
    idle(200);
    asked = 0;
    foreach (requests[i]) if (!requests[i].resend && requests[i].esn == e1 && requests[i].packet == 0) asked++;
    check(asked == 2, $sformatf("failed deferred read requested %0d times", asked));
    check(count_frames(e1, 0, FRAME_DEFERRED) == 1 && count_frames(e1, 1, FRAME_DEFERRED) == 1,
          "deferred frames after a failed read");
    credit(16, 5);
    wait_messages();
    idle(50);
    check(direct_allowed[16], "a reissued fetch was charged twice");
    deferred_before = expected_pulse[3];
    build_event(16, 1, 576, e2);
    check(expected_pulse[3] == deferred_before, "fifth frame deferred with a limit of 5");

    // reads held in flight fail in an sram reset
    hold_read = 1;
    reads_before = store_reads.size();
    gap_one(16, e0, 0, 1);
    wait_messages();
    for (int i = 0; i < 2000 && store_reads.size() == reads_before; i++) @(negedge clk);
    check(store_reads.size() > reads_before, "no store read for the report");
    idle(100);
    sram_reset();
    hold_read = 0;
    for (int i = 0; i < 6000 && (count_frames(e0, 0, FRAME_RESEND) < 1 || count_frames(e0, 1, FRAME_RESEND) < 2); i++)
      @(negedge clk);
    check(count_frames(e0, 0, FRAME_RESEND) == 1 && count_frames(e0, 1, FRAME_RESEND) == 2,
          "reads failed in an sram reset were not resent");
    check(count_notices(16, MSG_REFUSAL) == 0, "a refusal for a failed read");
    end_test();
  endtask

  // A deferred fetch that fails in an sram reset keeps its place in the destination's order,
  // alone in flight and with the next fetch in flight beside it.
  task automatic test_read_failed_order();
    logic [31:0] e0, e1, e2, e3, e4, e5, other;
    int reads_before;
    start_test("read_failed_order");
    set_destination(29, 4, 1);
    build_event(29, 3, 576, e0);
    hold_read = 1;
    reads_before = store_reads.size();
    credit(29, 1);
    wait_messages();
    for (int i = 0; i < 2000 && store_reads.size() == reads_before; i++) @(negedge clk);
    check(store_reads.size() == reads_before + 1, "fetch of 0.0 not read");
    sram_reset();
    hold_read = 0;
    credit(29, 3);
    wait_messages();
    wait_frames(29, 3, 6000);
    check(fresh_sent[29] == 3 && fresh_frame_time(e0, 0) < fresh_frame_time(e0, 1)
          && fresh_frame_time(e0, 1) < fresh_frame_time(e0, 2), "event 0 out of order after a failed fetch");

    // With credit for all three, a destination keeps one fetch in the framer at a time, so a
    // failed one is always issued again ahead of its successors. Destination 32 on the same
    // port takes the port's second place, and destination 33 waits for the port's limit of two.
    set_destination(32, 4, 1);
    set_destination(33, 4, 1);
    build_event(29, 3, 576, e1);
    build_event(32, 1, 576, e4);
    build_event(33, 1, 576, e5);
    hold_read = 1;
    reads_before = store_reads.size();
    credit(29, 6);
    wait_messages();
    credit(32, 1);
    wait_messages();
    credit(33, 1);
    wait_messages();
    for (int i = 0; i < 2000 && store_reads.size() < reads_before + 3; i++) @(negedge clk);
    idle(200);
    check(store_reads.size() == reads_before + 2, $sformatf("%0d fetches read with three destinations on one port, expected two",
                                                            store_reads.size() - reads_before));
    check(count_reads_of(e1) == 1, $sformatf("%0d fetches of event 1 read at once, expected one", count_reads_of(e1)));
    sram_reset();
    hold_read = 0;
    wait_frames(29, 6, 6000);
    wait_frames(32, 1, 6000);
    wait_frames(33, 1, 6000);
    check(fresh_sent[32] == 1 && fresh_sent[33] == 1, "the other destinations' deferred frames were not sent");
    check(fresh_sent[29] == 6 && fresh_frame_time(e1, 0) < fresh_frame_time(e1, 1)
          && fresh_frame_time(e1, 1) < fresh_frame_time(e1, 2), "event 1 out of order after two failed fetches");

    // The failure of 2.1 is reported only after 2.0 has left, which frees the port's second
    // place for the cursor at about the same time.
    build_event(29, 3, 576, e2);
    port_pause[4] = 1;
    fail_once[frame_key(e2, 1)] = 1;
    credit(29, 9);
    wait_messages();
    idle(600);
    port_pause[4] = 0;
    wait_frames(29, 9, 6000);
    check(fresh_sent[29] == 9 && fresh_frame_time(e2, 0) < fresh_frame_time(e2, 1)
          && fresh_frame_time(e2, 1) < fresh_frame_time(e2, 2), "event 2 out of order after a failed fetch");

    // The failure of 3.0 is reported behind a frame of destination 37 that waits for its
    // port, while the cursor already has 3.1 in the framer.
    set_destination(37, 5, 1);
    build_event(37, 1, 576, other);
    build_event(29, 2, 576, e3);
    port_pause[5] = 1;
    credit(37, 1);
    wait_messages();
    idle(300);
    fail_once[frame_key(e3, 0)] = 1;
    credit(29, 11);
    wait_messages();
    idle(800);
    port_pause[5] = 0;
    wait_frames(29, 11, 6000);
    check(fresh_sent[29] == 11 && fresh_frame_time(e3, 0) < fresh_frame_time(e3, 1),
          "event 3 out of order after a failed fetch reported late");

    // The same, with the later fetch from destination 38 on the same port: the failed fetch
    // must be issued again, not the later one.
    set_destination(38, 4, 1);
    build_event(37, 1, 576, other);
    build_event(29, 1, 576, e4);
    build_event(38, 1, 576, e5);
    port_pause[5] = 1;
    credit(37, 2);
    wait_messages();
    idle(300);
    fail_once[frame_key(e4, 0)] = 1;
    credit(29, 12);
    wait_messages();
    idle(300);
    credit(38, 1);
    wait_messages();
    idle(800);
    port_pause[5] = 0;
    wait_frames(29, 12, 6000);
    wait_frames(38, 1, 6000);
    idle(500);
    check(count_frames(e4, 0, FRAME_DEFERRED) == 1 && count_frames(e5, 0, FRAME_DEFERRED) == 1,
          $sformatf("failed fetch beside another destination's: %0d and %0d deferred frames sent, expected one each",
                    count_frames(e4, 0, FRAME_DEFERRED), count_frames(e5, 0, FRAME_DEFERRED)));
    end_test();
  endtask

  // A gap report while the store is in an sram reset is queued as usual and read afterwards.
  task automatic test_gap_during_sram_reset();
    logic [31:0] e0;
    int reads_before;
    start_test("gap_during_sram_reset");
    set_destination(36, 0, 1);
    credit(36, 2);
    wait_messages();
    build_event(36, 2, 576, e0);
    wait_frames(36, 2, 4000);
    idle(200);
    sram_resetting = 1;
    reads_before = store_reads.size();
    gap_one(36, e0, 0, 1);
    wait_messages();
    idle(500);
    check(pulse_total[0] == 1 && count_notices(36, MSG_REFUSAL) == 0, "range refused during an sram reset");
    check(store_reads.size() == reads_before, "a store read taken during the reset");
    sram_resetting = 0;
    for (int i = 0; i < 4000 && (count_frames(e0, 0, FRAME_RESEND) == 0 || count_frames(e0, 1, FRAME_RESEND) == 0); i++)
      @(negedge clk);
    check(count_frames(e0, 0, FRAME_RESEND) == 1 && count_frames(e0, 1, FRAME_RESEND) == 1,
          "range queued during an sram reset not resent after it");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // A disabled destination: skips, forced releases, dropped messages

  task automatic test_disable();
    logic [31:0] e0, e1;
    int skips_of_e1, drops_before;
    bit forced;
    start_test("disable");
    set_destination(17, 4, 1);
    credit(17, 2);
    wait_messages();
    build_event(17, 2, 576, e0);
    build_event(17, 3, 576, e1);
    wait_frames(17, 2, 4000);
    idle(300);
    check(deferred_count(17) == 3, "event 1 not deferred");

    set_destination(17, 4, 0);
    idle(600);
    skips_of_e1 = 0;
    foreach (skips[i]) if (skips[i] == int'(e1[SLOT_W-1:0])) skips_of_e1++;
    check(skips_of_e1 == 3, $sformatf("%0d skips for three deferred frames", skips_of_e1));
    foreach (requests[i])
      check(requests[i].esn != e1, "a frame of the disabled destination was fetched");
    forced = 0;
    foreach (releases[i])
      if (releases[i].force_release && releases[i].mark && releases[i].esn == e1 && releases[i].destination == 17)
        forced = 1;
    check(forced, "no forced release mark at the newest event of the disabled destination");
    check(!direct_allowed[17], "direct_allowed high for a disabled destination");

    drops_before = drops;
    send(message_port(17), raw_message(MSG_CREDIT, 1, run_epoch, 1, 17, 4), table_entry[17].ip);
    wait_messages();
    idle(100);
    check(drops == drops_before + 1, "message of a disabled destination not dropped");
    wait_index(0, 4000, "events of a disabled destination");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Status notices

  function automatic void expect_status(input Notice n, input logic [31:0] esn, input int packet,
                                        input logic [31:0] limit, input int since, input string what);
    if (n == null) begin
      check(0, $sformatf("%s: no status notice", what));
      return;
    end
    check(n.status_esn == esn && n.status_packet == packet && n.status_limit == limit,
          $sformatf("%s: status names %h packet %0d limit %0d, expected %h packet %0d limit %0d", what,
                    n.status_esn, n.status_packet, n.status_limit, esn, packet, limit));
    check(n.at - since >= STATUS_CYCLES && n.at - since <= STATUS_CYCLES + 2000,
          $sformatf("%s: status %0d cycles after the last progress", what, n.at - since));
  endfunction

  // status_names_oldest, with every packet passed by the cursor as store-lost
  task automatic test_status_names_oldest();
    logic [31:0] e0, e1;
    int since;
    Notice n;
    start_test("status_names_oldest");
    set_destination(18, 5, 1);
    hold_store = 1;
    build_event(18, 2, 576, e0);
    build_event(18, 2, 576, e1);
    idle(100);
    sram_reset();
    hold_store = 0;
    credit(18, 4);
    wait_messages();
    since = message_done_at;
    idle(600);
    check(skips.size() == 4, $sformatf("%0d skips for four store-lost packets", skips.size()));
    foreach (requests[i]) check(requests[i].resend, "a store-lost packet was fetched");

    wait_notice(18, MSG_STATUS, 1, STATUS_CYCLES + 3000);
    n = find_notice(18, MSG_STATUS, 0);
    expect_status(n, e0, 1, 4, since, "first status");
    gap_one(18, e0, 0, 1);
    wait_messages();
    wait_notice(18, MSG_REFUSAL, 1, 3000);
    expect_refusal(find_notice(18, MSG_REFUSAL, 0), 0, e0, 0, 1, 3, "event 0 store-lost");
    single(18, e0);
    wait_messages();
    since = message_done_at;

    wait_notice(18, MSG_STATUS, 2, STATUS_CYCLES + 3000);
    n = find_notice(18, MSG_STATUS, 1);
    expect_status(n, e1, 1, 4, since, "second status");
    gap_one(18, e1, 0, 1);
    wait_messages();
    wait_notice(18, MSG_REFUSAL, 2, 3000);
    expect_refusal(find_notice(18, MSG_REFUSAL, 1), 0, e1, 0, 1, 3, "event 1 store-lost");
    single(18, e1);
    wait_messages();
    wait_index(0, 3000, "both store-lost events released");
    check(count_notices(18, MSG_STATUS) == 2, $sformatf("%0d status notices", count_notices(18, MSG_STATUS)));
    end_test();
  endtask

  // credit_exhaustion_status, with the repeat after another 75,000 cycles
  task automatic test_credit_exhaustion_status();
    logic [31:0] e0, e1;
    int since;
    Notice n, m;
    start_test("credit_exhaustion_status");
    set_destination(19, 0, 1);
    credit(19, 2);
    wait_messages();
    build_event(19, 2, 576, e0);
    build_event(19, 2, 576, e1);
    wait_frames(19, 2, 4000);
    idle(100);
    since = last_progress[19];

    wait_notice(19, MSG_STATUS, 1, STATUS_CYCLES + 3000);
    n = find_notice(19, MSG_STATUS, 0);
    expect_status(n, e0, 1, 2, since, "status");
    if (n != null) check(n.status_sequence == 1, $sformatf("status sequence %0d, last frame sent was 1", n.status_sequence));
    wait_notice(19, MSG_STATUS, 2, STATUS_CYCLES + 3000);
    m = find_notice(19, MSG_STATUS, 1);
    if (n != null) expect_status(m, e0, 1, 2, n.at, "repeated status");

    gap_one(19, e0, 0, 1);
    wait_messages();
    for (int i = 0; i < 4000 && (count_frames(e0, 0, FRAME_RESEND) == 0 || count_frames(e0, 1, FRAME_RESEND) == 0); i++)
      @(negedge clk);
    check(count_frames(e0, 0, FRAME_RESEND) == 1 && count_frames(e0, 1, FRAME_RESEND) == 1, "lost frames not resent");
    credit(19, 4);
    wait_messages();
    wait_frames(19, 4, 4000);
    idle(1000);
    check(fresh_sent[19] == 4 && count_frames(e1, 0, FRAME_DEFERRED) == 1 && count_frames(e1, 1, FRAME_DEFERRED) == 1,
          $sformatf("%0d fresh frames after a limit of 4", fresh_sent[19]));
    end_test();
  endtask

  // refusal_counts_for_credit
  task automatic test_refusal_counts_for_credit();
    logic [31:0] e0, e1;
    start_test("refusal_counts_for_credit");
    set_destination(25, 0, 1);
    credit(25, 2);
    wait_messages();
    hold_store = 1;
    build_event(25, 2, 576, e0);
    wait_frames(25, 2, 4000);
    sram_reset();
    hold_store = 0;
    build_event(25, 2, 576, e1);
    wait_notice(25, MSG_STATUS, 1, STATUS_CYCLES + 3000);
    expect_status(find_notice(25, MSG_STATUS, 0), e0, 1, 2, last_progress[25], "status");
    gap_one(25, e0, 0, 1);
    wait_messages();
    wait_notice(25, MSG_REFUSAL, 1, 3000);
    expect_refusal(find_notice(25, MSG_REFUSAL, 0), 0, e0, 0, 1, 3, "store-lost");
    single(25, e0);
    credit(25, 4);
    wait_messages();
    wait_frames(25, 4, 4000);
    check(count_frames(e1, 0, FRAME_DEFERRED) == 1 && count_frames(e1, 1, FRAME_DEFERRED) == 1,
          "deferred frames after the new limit");
    wait_index(1, 3000, "store-lost event released");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Throttle hold until every cursor has caught up

  task automatic test_throttle_hold();
    logic [31:0] e0;
    bit held;
    int waited;
    start_test("throttle_hold");
    set_destination(20, 1, 1);
    throttle_level = 1;
    idle(20);
    check(!throttle_hold, "throttle held with nothing deferred");
    throttle_level = 0;
    credit(20, 1);
    wait_messages();
    build_event(20, 3, 576, e0);
    idle(50);
    check(deferred_events == DEFERRED_W'(unfetched_events()) && deferred_events != '0,
          $sformatf("deferred_events %0d, %0d events with deferred frames not fetched", deferred_events,
                    unfetched_events()));
    throttle_level = 1;
    idle(10);
    check(throttle_hold, "throttle not held with deferred frames");
    throttle_level = 0;
    held = 1;
    for (int i = 0; i < 500; i++) begin
      @(negedge clk);
      held &= throttle_hold;
    end
    check(held, "throttle hold fell with the cursor behind");

    credit(20, 3);
    held = 1;
    while (deferred_count(20) > 0 && cycle < 10_000_000) begin
      @(negedge clk);
      held &= throttle_hold;
    end
    check(held, "throttle hold fell releases_before the last deferred frame was sent");
    waited = 0;
    while (throttle_hold && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    check(!throttle_hold, "throttle hold stayed with every cursor caught up");
    check(deferred_events == '0, $sformatf("deferred_events %0d with every cursor caught up", deferred_events));
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Protocol scenarios on the index and store

  // gap_before_written
  task automatic test_gap_before_written();
    logic [31:0] e0;
    start_test("gap_before_written");
    set_destination(21, 2, 1);
    credit(21, 2);
    wait_messages();
    hold_store = 1;
    build_event(21, 2, 576, e0);
    wait_frames(21, 2, 4000);
    gap_one(21, e0, 1, 1);
    wait_messages();
    wait_notice(21, MSG_REFUSAL, 1, 3000);
    expect_refusal(find_notice(21, MSG_REFUSAL, 0), 0, e0, 1, 1, 5, "unwritten");
    check(store_reads.size() == 0, "an unwritten packet was read");
    hold_store = 0;
    idle(100);
    gap_one(21, e0, 1, 1);
    wait_messages();
    for (int i = 0; i < 4000 && count_frames(e0, 1, FRAME_RESEND) == 0; i++) @(negedge clk);
    check(count_frames(e0, 1, FRAME_RESEND) == 1, "written packet not resent");
    end_test();
  endtask

  // store_lost_event_leaves
  task automatic test_store_lost_event_leaves();
    logic [31:0] e0, e1;
    start_test("store_lost_event_leaves");
    set_destination(22, 3, 1);
    credit(22, 4);
    wait_messages();
    hold_store = 1;
    build_event(22, 2, 576, e0);
    wait_frames(22, 2, 4000);
    sram_reset();
    hold_store = 0;
    gap_one(22, e0, 1, 1);
    wait_messages();
    wait_notice(22, MSG_REFUSAL, 1, 3000);
    expect_refusal(find_notice(22, MSG_REFUSAL, 0), 0, e0, 1, 1, 3, "store-lost");
    single(22, e0);
    wait_messages();
    wait_index(0, 3000, "store-lost event released");
    build_event(22, 2, 576, e1);
    wait_frames(22, 4, 4000);
    check(count_frames(e1, 0, FRAME_DIRECT) == 1 && count_frames(e1, 1, FRAME_DIRECT) == 1, "event 1 not sent direct");
    end_test();
  endtask

  // read_count_at_acceptance
  task automatic test_read_count_at_acceptance();
    logic [31:0] e0;
    int reads_before;
    start_test("read_count_at_acceptance");
    set_destination(23, 4, 1);
    credit(23, 2);
    wait_messages();
    build_event(23, 2, 576, e0);
    wait_frames(23, 2, 4000);
    idle(200);
    hold_read = 1;
    reads_before = store_reads.size();
    gap_one(23, e0, 1, 1);
    wait_messages();
    for (int i = 0; i < 2000 && store_reads.size() == reads_before; i++) @(negedge clk);
    check(store_reads.size() > reads_before, "accepted range never read");
    single(23, e0);
    wait_messages();
    idle(400);
    check(index_used == 1, $sformatf("index holds %0d entries with a read in flight", index_used));
    hold_read = 0;
    for (int i = 0; i < 4000 && count_frames(e0, 1, FRAME_RESEND) == 0; i++) @(negedge clk);
    check(count_frames(e0, 1, FRAME_RESEND) == 1, "read in flight not sent after its release");
    wait_index(0, 3000, "released event after its read");
    end_test();
  endtask

  // tail_waits_for_reads
  task automatic test_tail_waits_for_reads();
    logic [31:0] e0;
    int reads_before;
    start_test("tail_waits_for_reads");
    set_destination(24, 5, 1);
    credit(24, 2);
    wait_messages();
    build_event(24, 2, 576, e0);
    wait_frames(24, 2, 4000);
    idle(200);
    hold_read = 1;
    reads_before = store_reads.size();
    gap_one(24, e0, 1, 1);
    wait_messages();
    for (int i = 0; i < 2000 && store_reads.size() == reads_before; i++) @(negedge clk);
    check(store_reads.size() > reads_before, "accepted range never read");
    single(24, e0);
    wait_messages();
    idle(400);
    check(index_used == 1, $sformatf("index holds %0d entries with a read in flight", index_used));
    sram_reset();
    hold_read = 0;
    wait_index(0, 3000, "released event after its read failed");
    idle(2000);
    check(count_frames(e0, 1, FRAME_RESEND) == 0, "a released event was resent after its read failed");
    end_test();
  endtask

  // old_epoch_messages
  task automatic test_old_epoch_messages();
    logic [31:0] e0;
    bytes_t b;
    logic [31:0] old;
    start_test("old_epoch_messages");
    set_destination(26, 1, 1);
    credit(26, 2);
    wait_messages();
    build_event(26, 2, 576, e0);
    wait_frames(26, 2, 4000);

    // core reset: the epoch moves on and the run starts at the same ESN
    run_epoch = run_epoch + 8'd1;
    core_reset();
    set_destination(26, 1, 1);
    credit(26, 1);
    wait_messages();
    build_event(26, 2, 576, e0);
    old = run_epoch - 8'd1;
    b = raw_message(MSG_RELEASE, 1, 8'(old), 1, 26, 0);
    put(b, FIRST_ESN - 32'd100, 4);
    put(b, e0, 4);
    send(message_port(26), b, table_entry[26].ip);
    b = raw_message(MSG_CREDIT, 1, 8'(old), 1, 26, 0);
    put(b, 32'd100, 4);
    send(message_port(26), b, table_entry[26].ip);
    wait_messages();
    idle(2000);
    check(drops == 2, $sformatf("%0d drops for two messages of the old epoch", drops));
    check(fresh_frame_time(e0, 0) >= 0 && fresh_frame_time(e0, 1) < 0, "old-epoch credit or release acted");
    check(index_used == 1, $sformatf("index holds %0d entries", index_used));
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Egress port change while frames wait in the old port's direct queue

  task automatic test_port_change();
    logic [31:0] e0, e1, e2;
    int deferred_before;
    bit fetched;
    start_test("port_change");
    set_destination(28, 2, 1);
    credit(28, 10);
    wait_messages();
    port_pause[2] = 1;
    build_event(28, 2, 576, e0);
    set_destination(28, 3, 1);
    deferred_before = expected_pulse[3];
    build_event(28, 2, 576, e1);
    check(expected_pulse[3] == deferred_before + 2, "event on the new port not deferred behind the old port");
    idle(800);
    fetched = 0;
    foreach (requests[i]) if (requests[i].esn == e1) fetched = 1;
    check(!fetched, "event on the new port fetched while the old port held frames");
    port_pause[2] = 0;
    wait_frames(28, 4, 6000);
    check(fresh_frame_time(e1, 0) > fresh_frame_time(e0, 1) && fresh_frame_time(e0, 1) > 0,
          "new port overtook the old one");
    foreach (frames_out[i])
      if (frames_out[i].esn == e1) check(frames_out[i].port == 3, "event 1 left by the old port");
    idle(100);
    deferred_before = expected_pulse[3];
    build_event(28, 1, 576, e2);
    check(expected_pulse[3] == deferred_before, "destination did not return to direct on its new port");
    wait_frames(28, 5, 4000);
    idle(1000);
    expect_port_order(e0, e1, "direct destination moved");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Egress port change whose table write meets the last frame of an event in the drain: the
  // write lands a cycle before packet 1 of a two-packet event, with it (the bound-port bypass),
  // a cycle after it (in the cycle its route compare lands) or two cycles after it. The event
  // stays on the old port, and the next one must wait for the old MAC.

  task automatic test_port_change_meets_frame();
    logic [31:0] e0, e1;
    int spacing, first_at, d;
    bit seen;
    start_test("port_change_meets_frame");
    for (int offset = -1; offset <= 2; offset++) begin
      d = 41 + offset;
      set_destination(d, 2, 1);
      credit(d, 20);
      wait_messages();

      // cycles in which the unit takes packets 0 and 1
      e0 = next_esn;
      event_requests.push_back('{destination: d, packets: 2, mtu: 576});
      events_asked++;
      first_at = -1;
      spacing = -1;
      while (spacing < 0) begin
        @(posedge clk);
        if (fresh_valid && fresh_frame.destination == DEST_W'(d) && fresh_frame.packet == 16'd0)
          first_at = cycle;
        if (fresh_valid && fresh_frame.destination == DEST_W'(d) && fresh_frame.packet == 16'd1)
          spacing = cycle - first_at;
      end
      while (events_done != events_asked) @(negedge clk);
      build_event(d, 1, 576, e1);
      wait_frames(d, 3, 6000);
      idle(1000);

      // the same again with the table write placed against packet 1
      e0 = next_esn;
      event_requests.push_back('{destination: d, packets: 2, mtu: 576});
      events_asked++;
      seen = 0;
      while (!seen) begin
        @(posedge clk);
        seen = fresh_valid && fresh_frame.destination == DEST_W'(d) && fresh_frame.packet == 16'd0;
      end
      repeat (spacing + offset) @(negedge clk);
      previous_port[d] = int'(table_entry[d].port);
      port_changed_at[d] = cycle;
      table_write_valid = 1;
      table_write = '0;
      table_write.table_id = TABLE_DESTINATION;
      table_write.index = 6'(d);
      table_write.destination = make_destination(d, 3, 1);
      table_entry[d] = table_write.destination;
      @(posedge clk);
      check(fresh_valid == (offset == 0) && (offset != 0 || fresh_frame.packet == 16'd1),
            $sformatf("offset %0d: table write placed against packet 1", offset));
      @(negedge clk);
      table_write_valid = 0;
      while (events_done != events_asked) @(negedge clk);

      // The next event starts once the old frames have left the direct queue, so that only the
      // drain's moving flag holds it back while the old MAC sends them.
      while (direct_in_queue[d] != 0) @(negedge clk);
      idle(10);
      build_event(d, 2, 576, e1);
      wait_frames(d, 7, 8000);
      idle(1000);
      check(fresh_sent[d] == 7, $sformatf("offset %0d: %0d of 7 frames sent", offset, fresh_sent[d]));
      foreach (frames_out[i])
        if (frames_out[i].esn == e0) check(frames_out[i].port == 2, $sformatf("offset %0d: event 0 left by the new port", offset));
        else if (frames_out[i].esn == e1) check(frames_out[i].port == 3, $sformatf("offset %0d: event 1 left by the old port", offset));
      expect_port_order(e0, e1, $sformatf("table write %0d cycles after a frame", offset));
    end
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Egress port change of a destination on the deferred path. Its deferred frames still go out
  // on the old port, and the first frame on the new port must wait until the old MAC has sent
  // the last of them.

  // the first frame of newer must enter its MAC after the last frame of older left the old one
  function automatic void expect_port_order(input logic [31:0] older, input logic [31:0] newer, input string what);
    int older_end, newer_start, older_packet;
    older_end = -1;
    newer_start = -1;
    older_packet = -1;
    foreach (frames_out[i])
      if (frames_out[i].kind == FRAME_DIRECT || frames_out[i].kind == FRAME_DEFERRED) begin
        if (frames_out[i].esn == older && frames_out[i].packet > older_packet) begin
          older_packet = frames_out[i].packet;
          older_end = frames_out[i].wire_end;
        end
        if (frames_out[i].esn == newer && newer_start < 0) newer_start = frames_out[i].at;
      end
    check(older_end > 0 && newer_start > 0 && newer_start >= older_end,
          $sformatf("%s: first frame of ESN %h entered its MAC at %0d, last frame of ESN %h left the old MAC at %0d",
                    what, newer, newer_start, older, older_end));
  endfunction

  task automatic test_port_change_deferred();
    logic [31:0] e0, e1;
    start_test("port_change_deferred");
    set_destination(29, 2, 1);
    build_event(29, 2, 576, e0);
    set_destination(29, 3, 1);
    credit(29, 10);
    build_event(29, 2, 576, e1);
    check(expected_pulse[3] == 4, $sformatf("%0d frames deferred, expected all 4", expected_pulse[3]));
    wait_frames(29, 4, 8000);
    check(fresh_sent[29] == 4, $sformatf("%0d of 4 frames sent", fresh_sent[29]));
    foreach (frames_out[i])
      if (frames_out[i].esn == e0) check(frames_out[i].port == 2, "event 0 left by the new port");
      else if (frames_out[i].esn == e1) check(frames_out[i].port == 3, "event 1 left by the old port");
    idle(1000);
    expect_port_order(e0, e1, "deferred destination moved");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // A frame-sent pulse that crosses from the tx clock just after a tx port reset must not count
  // against a later frame, or a later port change would end one frame early.

  task automatic test_port_reset_late_pulse();
    logic [31:0] e0, e1;
    start_test("port_reset_late_pulse");
    set_destination(31, 2, 1);
    credit(31, 10);
    wait_messages();
    @(negedge clk);
    port_reset[2] = 1;
    idle(16);
    port_reset[2] = 0;
    idle(2);
    stray_left[2] = 1;
    idle(20);
    build_event(31, 1, 576, e0);
    set_destination(31, 3, 1);
    build_event(31, 1, 576, e1);
    wait_frames(31, 2, 8000);
    check(fresh_sent[31] == 2, $sformatf("%0d of 2 frames sent", fresh_sent[31]));
    idle(1000);
    expect_port_order(e0, e1, "moved after a port reset");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // A sent pulse every cycle beside a fresh frame every fifth cycle. The scheduler cannot send
  // this, and the sent FIFO's overflow check must stop the run. It is run alone by run.sh.

  task automatic test_sent_flood();
    start_test("sent_flood");
    set_destination(5, 0, 1);
    sent_flood_destination = 5;
    sent_flood = 1;
    for (int n = 0; n < 200; n++) begin
      @(negedge clk);
      fresh_valid = 1;
      fresh_frame = '0;
      fresh_frame.esn = next_esn;
      fresh_frame.packets = 16'd1;
      fresh_frame.last_frame_bytes = 11'd128;
      fresh_frame.destination = DEST_W'(5);
      fresh_frame.deferred = 1;
      @(negedge clk);
      fresh_valid = 0;
      idle(3);
    end
    sent_flood = 0;
    check(0, "1,000 sent pulses in 1,000 cycles beside 200 fresh frames left the sent FIFO short of full");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Random traffic: credits, reports, releases, sram resets, checked by the monitors

  task automatic test_random(input int events_total);
    logic [31:0] built [$];
    int owner [$];
    int d, packets, pick;
    logic [31:0] esn;
    range_t ranges [$];
    logic [31:0] singles [$];
    start_test("random");
    for (int i = 0; i < 6; i++) begin
      set_destination(40 + i, i % 3, 1);
      credit(40 + i, 32'($urandom_range(0, 6)));
    end
    wait_messages();
    for (int n = 0; n < events_total; n++) begin
      d = 40 + $urandom_range(0, 5);
      packets = $urandom_range(1, 4);
      build_event(d, packets, $urandom_range(0, 1) ? 576 : 1500, esn);
      built.push_back(esn);
      owner.push_back(d);
      if ($urandom_range(0, 3) == 0) credit(d, limit_reference[d] + 32'($urandom_range(1, 5)));
      if ($urandom_range(0, 9) == 0) set_destination(d, $urandom_range(0, 5), 1);
      if ($urandom_range(0, 3) == 0 && built.size() > 0) begin
        pick = $urandom_range(0, built.size() - 1);
        ranges.delete();
        ranges.push_back('{esn: built[pick], first: 0, last: $urandom_range(0, 3)});
        gap(owner[pick], ranges);
      end
      if ($urandom_range(0, 5) == 0 && built.size() > 4) begin
        pick = $urandom_range(0, built.size() - 4);
        singles.delete();
        singles.push_back(built[pick]);
        release_message(owner[pick], FIRST_ESN - 32'd100, singles);
      end
      if ($urandom_range(0, 40) == 0) begin
        hold_read = 1;
        idle($urandom_range(50, 400));
        sram_reset();
        hold_read = 0;
      end
      idle($urandom_range(0, 200));
    end
    for (int i = 0; i < 6; i++) credit(40 + i, limit_reference[40 + i] + 32'd1000);
    wait_messages();
    for (int i = 0; i < 400000 && deferred_all.size() > 0; i++) @(negedge clk);
    idle(2000);
    for (int i = 0; i < 6; i++)
      check(deferred_count(40 + i) == 0, $sformatf("destination %0d left %0d deferred frames", 40 + i,
                                                         deferred_count(40 + i)));
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------

  string only = "";

  // +test=a,b runs the named tests only
  function automatic bit selected(input string name);
    string list;
    if (only == "") return 1;
    list = {",", only, ","};
    for (int i = 0; i + name.len() + 2 <= list.len(); i++)
      if (list.substr(i, i + name.len() + 1) == {",", name, ","}) return 1;
    return 0;
  endfunction

  initial begin
    int random_events;
    void'($value$plusargs("test=%s", only));
    if (!$value$plusargs("random=%d", random_events)) random_events = 0;

    if (selected("message_drops")) test_message_drops();
    if (selected("gap_refusals")) test_gap_refusals();
    if (selected("bad_stored")) test_bad_stored();
    if (selected("new_report_first")) test_new_report_first();
    if (selected("release")) test_release();
    if (selected("credit_limit")) test_credit_limit();
    if (selected("deferred_fetch_credit")) test_deferred_fetch_credit();
    if (selected("deferred_overtakes_direct")) test_deferred_overtakes_direct();
    if (selected("direct_before_last_deferred")) test_direct_before_last_deferred();
    if (selected("cursor_skips_blocked")) test_cursor_skips_blocked();
    if (selected("read_failed")) test_read_failed();
    if (selected("read_failed_order")) test_read_failed_order();
    if (selected("gap_during_sram_reset")) test_gap_during_sram_reset();
    if (selected("disable")) test_disable();
    if (selected("throttle_hold")) test_throttle_hold();
    if (selected("gap_before_written")) test_gap_before_written();
    if (selected("store_lost_event_leaves")) test_store_lost_event_leaves();
    if (selected("read_count_at_acceptance")) test_read_count_at_acceptance();
    if (selected("tail_waits_for_reads")) test_tail_waits_for_reads();
    if (selected("old_epoch_messages")) test_old_epoch_messages();
    if (selected("port_change")) test_port_change();
    if (selected("port_change_deferred")) test_port_change_deferred();
    if (selected("port_change_meets_frame")) test_port_change_meets_frame();
    if (selected("port_reset_late_pulse")) test_port_reset_late_pulse();
    if (selected("status_names_oldest")) test_status_names_oldest();
    if (selected("credit_exhaustion_status")) test_credit_exhaustion_status();
    if (selected("refusal_counts_for_credit")) test_refusal_counts_for_credit();
    run_meets();
    run_whole();
    if (random_events > 0) test_random(random_events);
    if (only == "sent_flood") test_sent_flood();

    $display("");
    foreach (summary[i]) $display("  %s", summary[i]);
    $display("resend_credit: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // hung test
  initial begin
    int limit;
    if (!$value$plusargs("cycles=%d", limit)) limit = 3_000_000;
    wait (cycle > limit);
    $display("FAIL %s: no end after %0d cycles", test_name, limit);
    $display("resend_credit: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
