// Control intake: every drop rule once, the length edges, item order and the port rotation
`timescale 1ns/1ps
module tb_control_intake;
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
  logic reset = 1;
  always #5 clk = !clk;

  int beat_gap = 0;        // percent of cycles a port leaves without a beat
  int item_stall = 0;      // percent of cycles with item_ready low

  // ---------------------------------------------------------------------------------------
  // DUT

  evb_config_t config_in;
  logic table_write_valid = 0;
  table_write_t table_write;
  logic [PORTS-1:0] message_valid, message_ready, message_last;
  logic [PORTS-1:0][63:0] message_data;
  logic [PORTS-1:0][2:0] message_last_bytes;
  logic [PORTS-1:0][31:0] message_source_ip;
  logic [DESTINATIONS-1:0][5:0] resend_free;
  logic [DEST_W-1:0] room_destination;
  logic item_valid, item_ready;
  message_item_t item;
  logic count_message_dropped;

  control_intake dut (.*, .resend_room(resend_free[room_destination]));

  localparam logic [7:0] EPOCH = 8'h5A;

  initial begin
    config_in = '0;
    config_in.run_epoch = EPOCH;
    for (int d = 0; d < DESTINATIONS; d++) resend_free[d] = 6'd32;
  end

  // ---------------------------------------------------------------------------------------
  // Table model

  logic [31:0] table_ip [DESTINATIONS];
  bit table_enable [DESTINATIONS];
  int table_port [DESTINATIONS];
  bit table_written [DESTINATIONS];

  task automatic write_destination(input int d, input logic [31:0] ip, input bit enable, input int port);
    @(negedge clk);
    table_write_valid = 1;
    table_write = '0;
    table_write.table_id = TABLE_DESTINATION;
    table_write.index = 6'(d);
    table_write.destination.ip = ip;
    table_write.destination.mac = 48'h0200_0000_0000 | 48'(d);
    table_write.destination.udp_port = 16'(5000 + d);
    table_write.destination.enable = enable;
    table_write.destination.port = 3'(port);
    @(negedge clk);
    // an assign table write in between must leave the destination table alone
    table_write.table_id = TABLE_ASSIGN;
    table_write.destination.ip = 32'hDEAD_BEEF;
    @(negedge clk);
    table_write_valid = 0;
    table_ip[d] = ip;
    table_enable[d] = enable;
    table_port[d] = port;
    table_written[d] = 1;
  endtask

  // ---------------------------------------------------------------------------------------
  // Messages

  typedef byte unsigned bytes_t[$];

  // messages are kept by tag, and the port queues hold tags
  bytes_t message_bytes [int];
  logic [31:0] message_source [int];
  int message_port [int];
  int waiting [$];               // tags not yet offered, in send order
  int next_tag = 0;

  function automatic bytes_t header(input byte unsigned message_type, input byte unsigned version,
                                    input byte unsigned epoch, input byte unsigned count, input byte unsigned destination);
    bytes_t b;
    b = {message_type, version, epoch, count, destination, 8'h11, 8'h22, 8'h33};
    return b;
  endfunction

  function automatic void push32(ref bytes_t b, input logic [31:0] value);
    for (int i = 3; i >= 0; i--) b.push_back(value[8*i +: 8]);
  endfunction

  function automatic void push16(ref bytes_t b, input logic [15:0] value);
    b.push_back(value[15:8]);
    b.push_back(value[7:0]);
  endfunction

  function automatic bytes_t gap_report(input int destination, input int ranges, input int extra = 0,
                                        input byte unsigned epoch = EPOCH, input byte unsigned version = 1);
    bytes_t b;
    b = header(MSG_GAP_REPORT, version, epoch, 8'(ranges), 8'(destination));
    for (int k = 0; k < ranges; k++) begin
      push32(b, 32'h1000_0000 + 32'(destination << 16) + 32'(k));
      push16(b, 16'(k * 3));
      push16(b, 16'(k * 3 + 2));
    end
    for (int k = 0; k < extra; k++) b.push_back(8'hA5);
    for (int k = 0; k > extra; k--) void'(b.pop_back());
    return b;
  endfunction

  function automatic bytes_t release_message(input int destination, input int singles, input int extra = 0);
    bytes_t b;
    b = header(MSG_RELEASE, 1, EPOCH, 8'(singles), 8'(destination));
    push32(b, 32'h2000_0000 + 32'(destination));
    for (int k = 0; k < singles; k++) push32(b, 32'h3000_0000 + 32'(destination << 8) + 32'(k));
    for (int k = 0; k < extra; k++) b.push_back(8'h5A);
    for (int k = 0; k > extra; k--) void'(b.pop_back());
    return b;
  endfunction

  function automatic bytes_t credit_message(input int destination, input int count = 1, input int extra = 0);
    bytes_t b;
    b = header(MSG_CREDIT, 1, EPOCH, 8'(count), 8'(destination));
    push32(b, 32'h4000_0000 + 32'(destination));
    for (int k = 0; k < extra; k++) b.push_back(8'h77);
    for (int k = 0; k > extra; k--) void'(b.pop_back());
    return b;
  endfunction

  task automatic send(input int port, input bytes_t data, input logic [31:0] source_ip);
    message_bytes[next_tag] = data;
    message_source[next_tag] = source_ip;
    message_port[next_tag] = port;
    waiting.push_back(next_tag);
    next_tag++;
  endtask

  // ---------------------------------------------------------------------------------------
  // Reference: the outcome of a taken message

  typedef struct {
    message_item_kind_t kind;
    logic [31:0] value;
    logic [15:0] first, last;
  } expected_item_t;

  typedef struct {
    bit good;
    int port;
    int destination;
    expected_item_t items[$];
  } outcome_t;

  outcome_t outcomes [$];
  int item_in_message = 0;
  bit room_model = 0;
  int room_base = 32, room_taken = 0, room_seen = 0;
  function automatic int room_expected();
    int pending = 0;
    foreach (outcomes[i])
      if (outcomes[i].good && outcomes[i].destination == 3 && outcomes[i].items[0].kind == ITEM_GAP)
        pending += outcomes[i].items.size() - (i == 0 ? item_in_message : 0);
    return room_base - room_taken - pending;
  endfunction
  int taken_order [$];
  int good_messages = 0, dropped_messages = 0;

  function automatic logic [31:0] get32(input bytes_t b, input int at);
    return {b[at], b[at + 1], b[at + 2], b[at + 3]};
  endfunction

  function automatic outcome_t reference(input bytes_t b, input logic [31:0] source_ip, input int port);
    outcome_t o;
    int destination, count, length, expected_length;
    o.port = port;
    o.good = 0;
    length = b.size();
    if (length < 8) return o;
    destination = b[4];
    o.destination = destination;
    count = b[3];
    case (b[0])
      MSG_GAP_REPORT: expected_length = 8 + 8 * count;
      MSG_RELEASE:    expected_length = 12 + 4 * count;
      MSG_CREDIT:     expected_length = 12;
      default:        expected_length = -1;
    endcase
    if (destination >= DESTINATIONS) return o;
    if (!table_written[destination] || !table_enable[destination] || table_port[destination] >= PORTS) return o;
    if (table_ip[destination] != source_ip) return o;
    if (b[2] != EPOCH || b[1] != 1) return o;
    if (expected_length != length) return o;
    if (b[0] == MSG_GAP_REPORT && (count < 1 || count > 16)) return o;
    if (b[0] == MSG_GAP_REPORT && (room_model && destination == 3 ? room_expected() : int'(resend_free[destination])) < count)
      return o;
    if (b[0] == MSG_RELEASE && count > 32) return o;
    if (b[0] == MSG_CREDIT && count != 1) return o;
    o.good = 1;
    case (b[0])
      MSG_GAP_REPORT:
        for (int k = 0; k < count; k++)
          o.items.push_back('{ITEM_GAP, get32(b, 8 + 8*k), {b[12 + 8*k], b[13 + 8*k]}, {b[14 + 8*k], b[15 + 8*k]}});
      MSG_RELEASE: begin
        o.items.push_back('{ITEM_MARK, get32(b, 8), 16'd0, 16'd0});
        for (int k = 0; k < count; k++)
          o.items.push_back('{ITEM_SINGLE, get32(b, 12 + 4*k), 16'd0, 16'd0});
      end
      default:
        o.items.push_back('{ITEM_CREDIT, get32(b, 8), 16'd0, 16'd0});
    endcase
    return o;
  endfunction

  // ---------------------------------------------------------------------------------------
  // Port drivers

  int beat_of [PORTS];
  bit busy [PORTS];
  int current [PORTS];

  initial begin
    message_valid = '0;
    message_last = '0;
    message_data = '0;
    message_last_bytes = '0;
    message_source_ip = '0;
  end

  // the oldest waiting message of a port
  function automatic int waiting_on(input int port);
    foreach (waiting[i])
      if (message_port[waiting[i]] == port) return i;
    return -1;
  endfunction

  function automatic logic [63:0] beat_data(input bytes_t data, input int beat);
    logic [63:0] word;
    for (int i = 0; i < 8; i++)
      word[63 - 8*i -: 8] = (8*beat + i < data.size()) ? data[8*beat + i] : 8'hEE;
    return word;
  endfunction

  always @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      int beats;
      if (message_valid[p] && message_ready[p]) begin
        beat_of[p]++;
        // the outcome is decided when the last beat is taken, in the order messages are taken
        if (message_last[p]) begin
          busy[p] = 0;
          if (!reset) begin
            outcomes.push_back(reference(message_bytes[current[p]], message_source[current[p]], p));
            taken_order.push_back(p);
          end
        end
      end
      if (!busy[p] && waiting_on(p) >= 0) begin
        int at;
        at = waiting_on(p);
        current[p] = waiting[at];
        waiting.delete(at);
        busy[p] = 1;
        beat_of[p] = 0;
      end
      if (busy[p] && ($urandom_range(99) >= beat_gap || (message_valid[p] && !message_ready[p]))) begin
        int size;
        size = message_bytes[current[p]].size();
        beats = (size + 7) / 8;
        message_valid[p]      <= 1;
        message_data[p]       <= beat_data(message_bytes[current[p]], beat_of[p]);
        message_last[p]       <= beat_of[p] == beats - 1;
        message_last_bytes[p] <= 3'((size - 1) % 8);
        message_source_ip[p]  <= message_source[current[p]];
      end else begin
        message_valid[p] <= 0;
        message_last[p]  <= 0;
        message_data[p]  <= 64'hBAD0_BAD0_BAD0_BAD0;
      end
    end

  // ---------------------------------------------------------------------------------------
  // Room of destination 3 in the room phase: the testbench queue counts a gap item as taken
  // one cycle after it leaves, which the intake must allow for.

  always @(negedge clk)
    room_seen = room_taken;

  always @(posedge clk)
    if (room_model)
      resend_free[3] <= 6'(room_base - room_seen);

  // ---------------------------------------------------------------------------------------
  // Monitor

  int items_seen = 0, drops_seen = 0;

  always @(posedge clk) begin
    if (reset)
      check(message_ready == '0, "message_ready during reset");
    check($countones(message_ready) <= 1, "more than one port ready");

    if (!reset && count_message_dropped) begin
      drops_seen++;
      if (outcomes.size() == 0) check(0, "drop pulse without a taken message");
      else begin
        check(!outcomes[0].good, $sformatf("message from port %0d dropped, expected valid", outcomes[0].port));
        check(item_in_message == 0, "drop in the middle of a message's items");
        void'(outcomes.pop_front());
      end
    end

    if (!reset && item_valid && item_ready) begin
      items_seen++;
      if (outcomes.size() == 0) check(0, "item without a taken message");
      else if (!outcomes[0].good) begin
        check(0, $sformatf("item of a message that should be dropped, port %0d", outcomes[0].port));
        void'(outcomes.pop_front());
      end else begin
        expected_item_t e;
        e = outcomes[0].items[item_in_message];
        check(item.kind == e.kind, $sformatf("item kind %0d, expected %0d", item.kind, e.kind));
        check(item.value == e.value, $sformatf("item value %h, expected %h", item.value, e.value));
        if (e.kind == ITEM_GAP)
          check(item.first == e.first && item.last == e.last,
                $sformatf("gap range %0d..%0d, expected %0d..%0d", item.first, item.last, e.first, e.last));
        check(item.destination == DEST_W'(outcomes[0].destination), "item destination");
        check(item.port == PORT_W'(outcomes[0].port), "item port");
        check(item.first_item == (item_in_message == 0), "first_item flag");
        check(item.last_item == (item_in_message == outcomes[0].items.size() - 1), "last_item flag");
        item_in_message++;
        if (item.kind == ITEM_GAP && item.destination == 3) room_taken++;
        if (item_in_message == outcomes[0].items.size()) begin
          item_in_message = 0;
          void'(outcomes.pop_front());
        end
      end
    end
  end

  // a port once started is taken at one beat a cycle until its last beat
  bit under_way [PORTS];

  always @(posedge clk)
    for (int p = 0; p < PORTS; p++)
      if (reset)
        under_way[p] = 0;
      else begin
        if (under_way[p])
          check(message_ready[p], $sformatf("port %0d not ready in the middle of a message", p));
        if (message_valid[p] && message_ready[p])
          under_way[p] = !message_last[p];
      end

  // hold_last keeps the last item of a message waiting
  bit hold_last = 0;
  logic item_ready_random = 0;
  assign item_ready = item_ready_random && !(hold_last && item_valid && item.last_item);

  always @(posedge clk)
    item_ready_random <= $urandom_range(99) >= item_stall;

  // ---------------------------------------------------------------------------------------
  // Phases

  task automatic drain(input string phase);
    int cycles = 0;
    bit pending;
    do begin
      @(posedge clk);
      cycles++;
      pending = outcomes.size() > 0 || item_valid || waiting.size() > 0;
      for (int p = 0; p < PORTS; p++) pending |= busy[p];
    end while (pending && cycles < 20000);
    check(!pending, {phase, ": messages left after 20,000 cycles"});
    repeat (5) @(posedge clk);
  endtask

  function automatic int count_good();
    int good = 0;
    foreach (outcomes[i]) good += outcomes[i].good;
    return good;
  endfunction

  localparam logic [31:0] IP_BASE = 32'h0A00_0100;

  int drops_before, items_before;

  initial begin
    for (int d = 0; d < DESTINATIONS; d++) table_written[d] = 0;
    repeat (5) @(posedge clk);
    reset = 0;

    // destinations 0 to 4 good, 5 disabled, 6 on port 6, 7 never written, 8 on port 7
    for (int d = 0; d < 5; d++) write_destination(d, IP_BASE + 32'(d), 1, d);
    write_destination(5, IP_BASE + 5, 0, 1);
    write_destination(6, IP_BASE + 6, 1, 6);
    write_destination(8, IP_BASE + 8, 1, 7);
    write_destination(63, IP_BASE + 63, 1, 5);

    // valid messages of every type and length edge, one port
    drops_before = drops_seen;
    send(0, gap_report(0, 1), IP_BASE);
    send(0, gap_report(0, 16), IP_BASE);
    send(0, release_message(1, 0), IP_BASE + 1);
    send(0, release_message(1, 1), IP_BASE + 1);
    send(0, release_message(1, 2), IP_BASE + 1);
    send(0, release_message(1, 31), IP_BASE + 1);
    send(0, release_message(1, 32), IP_BASE + 1);
    send(0, credit_message(2), IP_BASE + 2);
    send(0, gap_report(63, 5), IP_BASE + 63);
    drain("valid messages");
    check(drops_seen == drops_before, "a valid message was dropped");
    $display("valid messages: %0d items", items_seen);

    // one drop per rule, each message otherwise good
    drops_before = drops_seen;
    items_before = items_seen;
    send(1, gap_report(0, 2), IP_BASE + 1);                          // source IP
    send(1, gap_report(5, 2), IP_BASE + 5);                          // disabled
    send(1, gap_report(6, 2), IP_BASE + 6);                          // port 6
    send(1, gap_report(8, 2), IP_BASE + 8);                          // port 7
    send(1, gap_report(7, 2), IP_BASE + 7);                          // never written
    begin
      bytes_t b;
      b = gap_report(0, 2);
      b[4] = 8'd64;                                                  // destination 64 aliases 0
      send(1, b, IP_BASE);
      b[4] = 8'd192;
      send(1, b, IP_BASE);
    end
    send(1, gap_report(0, 2, 0, EPOCH + 1), IP_BASE);                // epoch
    send(1, gap_report(0, 2, 0, EPOCH, 2), IP_BASE);                 // version
    send(1, gap_report(0, 2, 0, EPOCH, 0), IP_BASE);
    begin
      bytes_t b;
      b = credit_message(2);
      b[0] = 8'h05;                                                  // type
      send(1, b, IP_BASE + 2);
      b[0] = MSG_REFUSAL;
      send(1, b, IP_BASE + 2);
      b[0] = 8'h00;
      send(1, b, IP_BASE + 2);
    end
    send(1, gap_report(0, 0), IP_BASE);                              // gap count 0, 8 bytes
    send(1, gap_report(0, 17), IP_BASE);                             // gap count 17, 144 bytes
    send(1, release_message(1, 33), IP_BASE + 1);                    // release count 33, 144 bytes
    send(1, credit_message(2, 0), IP_BASE + 2);                      // credit count 0
    send(1, credit_message(2, 2), IP_BASE + 2);                      // credit count 2
    send(1, gap_report(0, 3, 8), IP_BASE);                           // one range too many
    send(1, gap_report(0, 3, -8), IP_BASE);                          // one range too few
    send(1, gap_report(0, 3, -1), IP_BASE);                          // a byte short
    send(1, gap_report(0, 3, 1), IP_BASE);                           // a byte long
    send(1, release_message(1, 4, 4), IP_BASE + 1);                  // a single too many
    send(1, release_message(1, 5, -4), IP_BASE + 1);                 // a single too few
    send(1, release_message(1, 0, -1), IP_BASE + 1);
    send(1, credit_message(2, 1, 4), IP_BASE + 2);                   // 16 bytes
    send(1, credit_message(2, 1, -4), IP_BASE + 2);                  // header only
    send(1, credit_message(2, 1, 100), IP_BASE + 2);                 // longer than any legal message
    begin
      bytes_t b, again;
      b = credit_message(2, 1, 244);                                 // a credit again at beat 32, 34 beats in all
      again = credit_message(2);
      foreach (again[i]) b.push_back(again[i]);
      send(1, b, IP_BASE + 2);
    end
    send(1, release_message(1, 32, 1000), IP_BASE + 1);              // drained, 1,132 bytes
    send(1, credit_message(2), IP_BASE + 2);                         // still taken after the drain
    drain("drop rules");
    check(drops_seen - drops_before == 30, $sformatf("%0d drops for 30 bad messages", drops_seen - drops_before));
    check(items_seen - items_before == 1, "only the last credit of the drop phase gives an item");

    // resend queue room
    drops_before = drops_seen;
    resend_free[3] = 6'd2;
    send(2, gap_report(3, 3), IP_BASE + 3);                          // dropped, room for 2
    send(2, gap_report(3, 2), IP_BASE + 3);                          // taken
    send(2, release_message(3, 3), IP_BASE + 3);                     // room is for gap reports only
    drain("room");
    check(drops_seen - drops_before == 1, "room check");

    // the room check waits for the lagging count of the previous report's last range
    drops_before = drops_seen;
    room_base = 3;
    room_taken = 0;
    room_model = 1;
    hold_last = 1;
    taken_order.delete();
    send(2, gap_report(3, 2), IP_BASE + 3);
    send(2, gap_report(3, 2), IP_BASE + 3);
    while (taken_order.size() < 2) @(posedge clk);
    repeat (10) @(posedge clk);
    hold_last = 0;
    drain("lagging room");
    check(drops_seen - drops_before == 1, "room counted with the last range of the previous report");
    room_model = 0;
    resend_free[3] = 6'd32;

    // every port at once, with item stalls: the ports are taken in turn
    item_stall = 40;
    while (outcomes.size() > 0) @(posedge clk);
    taken_order.delete();
    for (int round = 0; round < 4; round++)
      for (int p = 0; p < PORTS; p++) begin
        int d;
        d = $urandom_range(4);
        case ($urandom_range(2))
          0: send(p, gap_report(d, $urandom_range(1, 16)), IP_BASE + 32'(d));
          1: send(p, release_message(d, $urandom_range(32)), IP_BASE + 32'(d));
          default: send(p, credit_message(d), IP_BASE + 32'(d));
        endcase
      end
    drain("all ports");
    begin
      bit turns = 1;
      for (int i = 1; i < taken_order.size(); i++)
        if (taken_order[i] != (taken_order[i - 1] + 1) % PORTS) turns = 0;
      check(taken_order.size() == 4 * PORTS && turns, "ports taken in round-robin order");
    end

    // random mix of good and bad messages, with gaps between beats
    beat_gap = 30;
    for (int n = 0; n < 300; n++) begin
      int p, d;
      bytes_t b;
      p = $urandom_range(PORTS - 1);
      d = $urandom_range(9);
      case ($urandom_range(2))
        0: b = gap_report(d, $urandom_range(0, 17), $urandom_range(9) == 0 ? 8 : 0);
        1: b = release_message(d, $urandom_range(33), $urandom_range(9) == 0 ? -4 : 0);
        default: b = credit_message(d, $urandom_range(9) == 0 ? 2 : 1);
      endcase
      send(p, b, $urandom_range(7) == 0 ? IP_BASE : IP_BASE + 32'(d));
    end
    drain("random");

    // a reset forgets the table copy
    beat_gap = 0;
    item_stall = 0;
    @(negedge clk);
    reset = 1;
    repeat (3) @(negedge clk);
    reset = 0;
    for (int d = 0; d < DESTINATIONS; d++) table_written[d] = 0;
    drops_before = drops_seen;
    send(3, credit_message(2), IP_BASE + 2);
    drain("after reset");
    check(drops_seen - drops_before == 1, "a destination not written since reset is dropped");
    write_destination(2, IP_BASE + 2, 1, 2);
    send(3, credit_message(2), IP_BASE + 2);
    drain("rewritten");
    check(drops_seen - drops_before == 1, "a rewritten destination is taken");

    check(outcomes.size() == 0, "outcomes left over");
    $display("messages: %0d items, %0d dropped", items_seen, drops_seen);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
