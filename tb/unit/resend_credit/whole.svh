// Directed tests of whole-event requests (message type 0x04)

  int whole_requests_counted = 0;

  always @(posedge clk)
    if (!reset && count_whole_request) whole_requests_counted++;

  task automatic whole_request(input int d, input logic [31:0] esns [$]);
    bytes_t b;
    b = message_header(MSG_WHOLE_EVENT, esns.size(), d);
    foreach (esns[i]) put(b, esns[i], 4);
    send(message_port(d), b, table_entry[d].ip, d);
  endtask

  task automatic whole_one(input int d, input logic [31:0] esn);
    logic [31:0] esns [$];
    esns.push_back(esn);
    whole_request(d, esns);
  endtask

  function automatic int whole_requests_of(input logic [31:0] esn, input int packet, input int from);
    int count = 0;
    for (int i = from; i < requests.size(); i++)
      if (requests[i].resend && requests[i].esn == esn && requests[i].packet == packet) count++;
    return count;
  endfunction

  function automatic int first_request_of(input logic [31:0] esn, input int packet, input int from);
    for (int i = from; i < requests.size(); i++)
      if (requests[i].resend && requests[i].esn == esn && requests[i].packet == packet) return i;
    return -1;
  endfunction

  task automatic wait_resent(input logic [31:0] esn, input int packets, input int limit);
    int done;
    for (int i = 0; i < limit; i++) begin
      done = 0;
      for (int k = 0; k < packets; k++) if (count_frames(esn, k, FRAME_RESEND) > 0) done++;
      if (done == packets) break;
      @(negedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // Every outcome of the lookup, in one message: the refused items in the notice with first 0
  // and last 0xFFFF, the accepted one resent from packet 0 to the last packet sent

  task automatic test_whole_outcomes();
    logic [31:0] sent_all, released, other, lost, none_sent, unwritten;
    logic [31:0] esns [$];
    Notice n;
    int counted_before;
    start_test("whole_outcomes");
    counted_before = whole_requests_counted;
    set_destination(7, 2, 1);
    set_destination(8, 2, 1);
    credit(7, 6);
    credit(8, 1);
    wait_messages();
    build_event(7, 3, 576, sent_all);
    build_event(7, 1, 576, released);
    build_event(8, 1, 576, other);
    idle(200);
    hold_store = 1;
    build_event(7, 1, 576, lost);
    idle(100);
    sram_reset();
    build_event(7, 1, 576, unwritten);
    wait_frames(7, 6, 6000);
    build_event(7, 2, 576, none_sent);             // no credit left: deferred, nothing sent
    idle(200);
    check(fresh_sent[7] == 6, $sformatf("%0d fresh frames for 6 credits", fresh_sent[7]));
    single(7, released);
    wait_messages();
    idle(200);

    esns = '{sent_all, released, other, next_esn + 32'd9, lost, none_sent, unwritten};
    whole_request(7, esns);
    wait_messages();
    wait_notice(7, MSG_REFUSAL, 1, 4000);
    wait_resent(sent_all, 3, 6000);
    idle(300);
    check(whole_requests_counted - counted_before == 1,
          $sformatf("%0d whole-event requests counted for one message", whole_requests_counted - counted_before));
    check(count_notices(7, MSG_REFUSAL) == 1, $sformatf("%0d refusal notices for one request", count_notices(7, MSG_REFUSAL)));
    n = find_notice(7, MSG_REFUSAL, 0);
    check(n != null && n.count == 6, $sformatf("refusal notice of %0d items, expected 6", n == null ? 0 : n.count));
    expect_refusal(n, 0, released, 0, 16'hFFFF, 1, "whole: released");
    expect_refusal(n, 1, other, 0, 16'hFFFF, 2, "whole: other destination");
    expect_refusal(n, 2, next_esn + 32'd9, 0, 16'hFFFF, 2, "whole: never allocated");
    expect_refusal(n, 3, lost, 0, 16'd0, 3, "whole: store lost, up to its one packet sent");
    expect_refusal(n, 4, none_sent, 0, 16'hFFFF, 5, "whole: nothing sent");
    expect_refusal(n, 5, unwritten, 0, 16'hFFFF, 5, "whole: sent, not written");
    for (int k = 0; k < 3; k++)
      check(count_frames(sent_all, k, FRAME_RESEND) == 1,
            $sformatf("whole: packet %0d of the accepted event resent %0d times", k, count_frames(sent_all, k, FRAME_RESEND)));
    check(pulse_total[0] == 1 && pulse_total[1] == 6,
          $sformatf("whole: count 120 %0d (1), count 121 %0d (6)", pulse_total[0], pulse_total[1]));
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // An event half sent: the request resends packets 0 and 1, and packets 2 and 3 leave later
  // as deferred frames, each packet exactly once of each kind

  task automatic test_whole_partly_sent();
    logic [31:0] e;
    start_test("whole_partly_sent");
    set_destination(9, 3, 1);
    credit(9, 2);
    wait_messages();
    build_event(9, 4, 576, e);
    wait_frames(9, 2, 4000);
    idle(300);
    check(fresh_sent[9] == 2, $sformatf("%0d fresh frames for 2 credits", fresh_sent[9]));
    whole_one(9, e);
    wait_messages();
    wait_resent(e, 2, 6000);
    idle(300);
    credit(9, 4);
    wait_messages();
    wait_frames(9, 4, 8000);
    idle(600);
    for (int k = 0; k < 4; k++) begin
      int fresh = count_frames(e, k, FRAME_DIRECT) + count_frames(e, k, FRAME_DEFERRED);
      check(fresh == 1, $sformatf("whole, partly sent: packet %0d sent fresh %0d times", k, fresh));
      check(count_frames(e, k, FRAME_RESEND) == (k < 2 ? 1 : 0),
            $sformatf("whole, partly sent: packet %0d resent %0d times, expected %0d", k, count_frames(e, k, FRAME_RESEND),
                      k < 2 ? 1 : 0));
    end
    check(count_notices(9, MSG_REFUSAL) == 0, "whole, partly sent: a refusal notice");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // New messages: the first frame of a whole-event request goes ahead of the range its
  // destination has under way, the rest follows that range in order, nothing is sent twice

  task automatic test_whole_new_first();
    logic [31:0] a, b;
    int first, a2_at, b0_at, b1_at, a_last_at;
    start_test("whole_new_first");
    set_destination(13, 5, 1);
    credit(13, 40);
    wait_messages();
    build_event(13, 20, 576, a);
    build_event(13, 3, 576, b);
    wait_frames(13, 23, 40000);
    idle(300);

    resend_gate = 1;
    gap_one(13, a, 0, 19);
    wait_messages();
    idle(400);
    whole_one(13, b);
    wait_messages();
    idle(400);
    first = requests.size();
    resend_gate = 0;
    wait_resent(a, 20, 40000);
    wait_resent(b, 3, 10000);
    idle(300);
    for (int k = 0; k < 20; k++)
      check(whole_requests_of(a, k, first) == 1, $sformatf("whole, new first: A packet %0d requested %0d times", k,
                                                             whole_requests_of(a, k, first)));
    for (int k = 0; k < 3; k++)
      check(whole_requests_of(b, k, first) == 1, $sformatf("whole, new first: B packet %0d requested %0d times", k,
                                                             whole_requests_of(b, k, first)));
    a2_at = first_request_of(a, 2, first);
    a_last_at = first_request_of(a, 19, first);
    b0_at = first_request_of(b, 0, first);
    b1_at = first_request_of(b, 1, first);
    check(requests.size() > first && requests[first].esn == a && requests[first].packet == 0,
          "whole, new first: the gap report's first frame did not go first");
    // A's packet 1 may already be rechecked behind packet 0 at the closed gate, as the next
    // packet of a range under way, so B's first packet must come before A's packet 2
    check(b0_at >= 0 && a2_at >= 0 && b0_at < a2_at,
          $sformatf("whole, new first: B packet 0 at request %0d, A packet 2 at %0d", b0_at - first, a2_at - first));
    check(b1_at > a_last_at, $sformatf("whole, new first: B packet 1 at request %0d, ahead of A packet 19 at %0d",
                                       b1_at - first, a_last_at - first));

    // with the gate open the range of A is under way when B's request comes
    first = requests.size();
    gap_one(13, a, 0, 19);
    for (int i = 0; i < 20000 && whole_requests_of(a, 2, first) == 0; i++) @(negedge clk);
    whole_one(13, b);
    wait_messages();
    for (int i = 0; i < 40000 && (whole_requests_of(a, 19, first) == 0 || whole_requests_of(b, 2, first) == 0); i++)
      @(negedge clk);
    idle(300);
    b0_at = first_request_of(b, 0, first);
    a_last_at = first_request_of(a, 19, first);
    check(b0_at >= 0 && a_last_at >= 0 && b0_at < a_last_at,
          $sformatf("whole, new first: B packet 0 at request %0d, not ahead of A's range under way (packet 19 at %0d)",
                    b0_at - first, a_last_at - first));
    for (int k = 0; k < 3; k++)
      check(whole_requests_of(b, k, first) == 1, $sformatf("whole, new first (open gate): B packet %0d requested %0d times",
                                                             k, whole_requests_of(b, k, first)));
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // Meets: a gap report for the same event (both queued, the packet named by both sent twice)
  // and a release after the range is queued (dropped at its recheck, without a notice)

  task automatic test_whole_meets();
    logic [31:0] e, f;
    int first;
    start_test("whole_meets");
    set_destination(14, 0, 1);
    credit(14, 12);
    wait_messages();
    build_event(14, 3, 576, e);
    build_event(14, 4, 576, f);
    wait_frames(14, 7, 8000);
    idle(300);

    first = requests.size();
    gap_one(14, e, 1, 1);
    whole_one(14, e);
    wait_messages();
    wait_resent(e, 3, 8000);
    idle(600);
    check(count_frames(e, 1, FRAME_RESEND) == 2, $sformatf("whole meets gap: packet 1 resent %0d times, expected 2",
                                                          count_frames(e, 1, FRAME_RESEND)));
    check(count_frames(e, 0, FRAME_RESEND) == 1 && count_frames(e, 2, FRAME_RESEND) == 1,
          "whole meets gap: packets 0 and 2 not resent once each");

    resend_gate = 1;
    whole_one(14, f);
    wait_messages();
    idle(300);
    single(14, f);
    wait_messages();
    idle(300);
    resend_gate = 0;
    idle(3000);
    // the packet at the gate and the next one, rechecked before the release, may still go out
    check(count_frames(f, 0, FRAME_RESEND) <= 1 && count_frames(f, 1, FRAME_RESEND) <= 1
          && count_frames(f, 2, FRAME_RESEND) == 0 && count_frames(f, 3, FRAME_RESEND) == 0,
          $sformatf("whole meets release: %0d, %0d, %0d and %0d frames of packets 0 to 3 resent after the release",
                    count_frames(f, 0, FRAME_RESEND), count_frames(f, 1, FRAME_RESEND), count_frames(f, 2, FRAME_RESEND),
                    count_frames(f, 3, FRAME_RESEND)));
    check(count_notices(14, MSG_REFUSAL) == 0, "whole meets release: a notice for a range dropped at its recheck");
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------
  // A gap report right behind a whole-event request of the same destination: its first frame
  // goes out as soon as the port takes another resend, not behind the rest of the whole event.
  // The request's first frame comes from the FIFO of new messages and the range under way can
  // have one more packet in the framer before the report is queued, which is the port's limit
  // of two. So the report's first frame is at most the second port frame after the request's.

  // Position on a port of the first frame of a kind for (esn, packet), and the cycle it entered
  function automatic int port_position(input int port, input logic [31:0] esn, input int packet,
                                       input frame_class_t kind, input int from_cycle, output int at);
    int position = 0;
    at = -1;
    foreach (frames_out[i]) begin
      if (frames_out[i].port != port || frames_out[i].at < from_cycle) continue;
      if (frames_out[i].kind == kind && frames_out[i].esn == esn && frames_out[i].packet == packet) begin
        at = frames_out[i].at;
        return position;
      end
      position++;
    end
    return -1;
  endfunction

  task automatic test_whole_then_gap();
    localparam int D = 15, PORT = 1;
    int delays [3] = '{0, 40, 200};
    logic [31:0] e, f;
    int from, whole_position, gap_position, whole_at, gap_at;
    start_test("whole_then_gap");
    set_destination(D, PORT, 1);
    credit(D, 40);
    wait_messages();
    build_event(D, 23, 1500, e);
    build_event(D, 2, 1500, f);
    wait_frames(D, 25, 60000);
    idle(2000);

    foreach (delays[i]) begin
      from = cycle;
      whole_one(D, e);
      wait_messages();
      idle(delays[i]);
      gap_one(D, f, 1, 1);
      wait_messages();
      for (int j = 0; j < 60000 && (count_frames(e, 22, FRAME_RESEND) <= i || count_frames(f, 1, FRAME_RESEND) <= i); j++)
        @(negedge clk);
      idle(2000);
      whole_position = port_position(PORT, e, 0, FRAME_RESEND, from, whole_at);
      gap_position = port_position(PORT, f, 1, FRAME_RESEND, from, gap_at);
      $display("whole_then_gap: report %0d cycles after the request, its frame %0d port frames and %0d cycles after the request's first",
               delays[i] + 40, gap_position - whole_position, gap_at - whole_at);
      check(whole_position >= 0 && gap_position >= 0,
            $sformatf("whole then gap (%0d cycles): request's first frame at %0d, report's at %0d", delays[i] + 40,
                      whole_position, gap_position));
      check(gap_position - whole_position <= 2,
            $sformatf("whole then gap (%0d cycles): report's first frame %0d port frames after the request's first, %0d cycles",
                      delays[i] + 40, gap_position - whole_position, gap_at - whole_at));
      for (int k = 0; k < 23; k++)
        check(count_frames(e, k, FRAME_RESEND) == i + 1,
              $sformatf("whole then gap: packet %0d of the whole event resent %0d times in %0d requests", k,
                        count_frames(e, k, FRAME_RESEND), i + 1));
      check(count_frames(f, 1, FRAME_RESEND) == i + 1 && count_frames(f, 0, FRAME_RESEND) == 0,
            $sformatf("whole then gap: report's packet resent %0d times in %0d reports", count_frames(f, 1, FRAME_RESEND), i + 1));
    end
    check(count_notices(D, MSG_REFUSAL) == 0, "whole then gap: a refusal notice");
    end_test();
  endtask

  // The same pair of messages behind a new message for another port, which is held shut with
  // two resends of its own in the framer. The held message must not keep the report back.
  task automatic test_whole_then_gap_held();
    localparam int D = 15, PORT = 1, HELD = 16, HELD_PORT = 2;
    logic [31:0] e, f, h;
    int from, whole_position, gap_position, whole_at, gap_at;
    start_test("whole_then_gap_held");
    set_destination(D, PORT, 1);
    set_destination(HELD, HELD_PORT, 1);
    credit(D, 40);
    credit(HELD, 10);
    wait_messages();
    build_event(HELD, 4, 1500, h);
    build_event(D, 23, 1500, e);
    build_event(D, 2, 1500, f);
    wait_frames(HELD, 4, 20000);
    wait_frames(D, 25, 60000);
    idle(2000);

    port_pause[HELD_PORT] = 1;
    gap_one(HELD, h, 0, 3);
    wait_messages();
    idle(1000);
    gap_one(HELD, h, 2, 2);
    wait_messages();
    from = cycle;
    whole_one(D, e);
    wait_messages();
    gap_one(D, f, 1, 1);
    wait_messages();
    idle(6000);
    port_pause[HELD_PORT] = 0;
    for (int j = 0; j < 60000 && (count_frames(e, 22, FRAME_RESEND) == 0 || count_frames(f, 1, FRAME_RESEND) == 0
                                  || count_frames(h, 3, FRAME_RESEND) == 0); j++)
      @(negedge clk);
    idle(2000);

    whole_position = port_position(PORT, e, 0, FRAME_RESEND, from, whole_at);
    gap_position = port_position(PORT, f, 1, FRAME_RESEND, from, gap_at);
    $display("whole_then_gap_held: report's frame %0d port frames and %0d cycles after the request's first",
             gap_position - whole_position, gap_at - whole_at);
    check(whole_position >= 0 && gap_position >= 0 && gap_position - whole_position <= 2,
          $sformatf("whole then gap, other port held: report's first frame %0d port frames after the request's first, %0d cycles",
                    gap_position - whole_position, gap_at - whole_at));
    for (int k = 0; k < 23; k++)
      check(count_frames(e, k, FRAME_RESEND) == 1,
            $sformatf("whole then gap, other port held: packet %0d resent %0d times", k, count_frames(e, k, FRAME_RESEND)));
    check(count_frames(f, 1, FRAME_RESEND) == 1, "whole then gap, other port held: report's packet not resent once");
    for (int k = 0; k < 4; k++)
      check(count_frames(h, k, FRAME_RESEND) == (k == 2 ? 2 : 1),
            $sformatf("whole then gap, other port held: held packet %0d resent %0d times", k, count_frames(h, k, FRAME_RESEND)));
    end_test();
  endtask

  // Two new messages for a held port, with another port's messages behind them: whenever the held
  // port opens, the older one goes first. The port is opened at every offset over a few passes.
  task automatic test_new_order_per_port();
    localparam int A = 20, B = 21, C = 22, HELD_PORT = 2, OTHER_PORT = 1;
    logic [31:0] a_busy, a, b, c;
    int from, a_position, b_position, a_at, b_at;
    start_test("new_order_per_port");
    set_destination(A, HELD_PORT, 1);
    set_destination(B, HELD_PORT, 1);
    set_destination(C, OTHER_PORT, 1);
    credit(A, 10);
    credit(B, 10);
    credit(C, 10);
    wait_messages();
    build_event(A, 2, 576, a_busy);
    build_event(A, 1, 576, a);
    build_event(B, 1, 576, b);
    build_event(C, 3, 576, c);
    wait_frames(A, 3, 20000);
    wait_frames(B, 1, 20000);
    wait_frames(C, 3, 20000);
    idle(1000);

    for (int offset = 0; offset < 48; offset += 3) begin
      from = cycle;
      port_pause[HELD_PORT] = 1;
      gap_one(A, a_busy, 0, 1);
      wait_messages();
      idle(300);
      gap_one(A, a, 0, 0);
      wait_messages();
      gap_one(B, b, 0, 0);
      gap_one(C, c, 0, 2);
      wait_messages();
      idle(offset);
      port_pause[HELD_PORT] = 0;
      for (int j = 0; j < 20000 && (count_frames(b, 0, FRAME_RESEND) <= offset / 3 || count_frames(c, 2, FRAME_RESEND) <= offset / 3);
           j++)
        @(negedge clk);
      idle(500);
      a_position = port_position(HELD_PORT, a, 0, FRAME_RESEND, from, a_at);
      b_position = port_position(HELD_PORT, b, 0, FRAME_RESEND, from, b_at);
      check(a_position >= 0 && b_position > a_position,
            $sformatf("new order per port, port opened %0d cycles late: older message's frame at %0d, newer at %0d",
                      offset, a_position, b_position));
    end
    end_test();
  endtask

  task automatic run_whole();
    if (selected("whole_outcomes")) test_whole_outcomes();
    if (selected("whole_partly_sent")) test_whole_partly_sent();
    if (selected("whole_new_first")) test_whole_new_first();
    if (selected("whole_meets")) test_whole_meets();
    if (selected("whole_then_gap")) test_whole_then_gap();
    if (selected("whole_then_gap_held")) test_whole_then_gap_held();
    if (selected("new_order_per_port")) test_new_order_per_port();
  endtask
