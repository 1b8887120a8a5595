// Control intake: whole-event requests (type 0x04), every acceptance rule and the items they give
`timescale 1ns/1ps
module tb_whole_request;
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

  evb_config_t config_in;
  logic table_write_valid = 0;
  table_write_t table_write;
  logic [PORTS-1:0] message_valid = '0, message_ready, message_last = '0;
  logic [PORTS-1:0][63:0] message_data = '0;
  logic [PORTS-1:0][2:0] message_last_bytes = '0;
  logic [PORTS-1:0][31:0] message_source_ip = '0;
  logic [DESTINATIONS-1:0][5:0] resend_free;
  logic [DEST_W-1:0] room_destination;
  logic item_valid, item_ready;
  message_item_t item;
  logic count_message_dropped;

  control_intake dut (.*, .resend_room(resend_free[room_destination]));

  localparam logic [7:0] EPOCH = 8'h3C;
  localparam logic [31:0] IP_BASE = 32'h0A00_0200;

  initial begin
    config_in = '0;
    config_in.run_epoch = EPOCH;
    for (int d = 0; d < DESTINATIONS; d++) resend_free[d] = 6'd32;
  end

  // destination table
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
    table_write_valid = 0;
    table_ip[d] = ip;
    table_enable[d] = enable;
    table_port[d] = port;
    table_written[d] = 1;
  endtask

  // ---------------------------------------------------------------------------------------
  // Messages

  typedef byte unsigned bytes_t[$];

  function automatic void push32(ref bytes_t b, input logic [31:0] value);
    for (int i = 3; i >= 0; i--) b.push_back(value[8*i +: 8]);
  endfunction

  // count ESNs after the header; extra bytes added (or taken off when negative)
  function automatic bytes_t whole_request(input int destination, input int count, input int esns = -1,
                                           input int extra = 0, input byte unsigned epoch = EPOCH,
                                           input byte unsigned version = 1);
    bytes_t b;
    b = {MSG_WHOLE_EVENT, version, epoch, 8'(count), 8'(destination), 8'h00, 8'h00, 8'h00};
    if (esns < 0) esns = count;
    for (int k = 0; k < esns; k++) push32(b, 32'hC000_0000 + 32'(destination << 16) + 32'($urandom_range(0, 65535)));
    for (int k = 0; k < extra; k++) b.push_back(8'h5A);
    for (int k = 0; k > extra; k--) void'(b.pop_back());
    return b;
  endfunction

  function automatic bytes_t gap_report(input int destination, input int ranges);
    bytes_t b;
    b = {MSG_GAP_REPORT, 8'd1, EPOCH, 8'(ranges), 8'(destination), 8'h00, 8'h00, 8'h00};
    for (int k = 0; k < ranges; k++) begin
      push32(b, 32'hD000_0000 + 32'(k));
      push32(b, {16'(k), 16'(k + 1)});
    end
    return b;
  endfunction

  function automatic logic [31:0] get32(input bytes_t b, input int at);
    return {b[at], b[at + 1], b[at + 2], b[at + 3]};
  endfunction

  // ---------------------------------------------------------------------------------------
  // Reference

  typedef struct {
    bit good;
    int port;
    int destination;
    message_item_kind_t kind [$];
    logic [31:0] value [$];
    logic [15:0] first [$], last [$];
    string name;
  } outcome_t;

  outcome_t outcomes [$];
  int item_in_message = 0;

  // room as the reference sees it; room_lag makes the bench's queue count an item one cycle
  // after it leaves, as the resend queue does
  bit room_lag = 0;
  int room_taken [DESTINATIONS];

  function automatic int room_of(input int d);
    return int'(resend_free[d]);
  endfunction

  // items of messages already taken that have not left the intake yet
  function automatic int pending_items(input int d);
    int count = 0;
    if (!room_lag) return 0;
    foreach (outcomes[i])
      if (outcomes[i].good && outcomes[i].destination == d) count += outcomes[i].kind.size() - (i == 0 ? item_in_message : 0);
    return count;
  endfunction

  function automatic outcome_t reference(input bytes_t b, input logic [31:0] source_ip, input int port, input string name);
    outcome_t o;
    int destination, count, expected_length;
    o.port = port;
    o.good = 0;
    o.name = name;
    if (b.size() < 8) return o;
    destination = b[4];
    o.destination = destination;
    count = b[3];
    case (b[0])
      MSG_WHOLE_EVENT: expected_length = 8 + 4 * count;
      MSG_GAP_REPORT:  expected_length = 8 + 8 * count;
      default:         expected_length = -1;
    endcase
    if (destination >= DESTINATIONS) return o;
    if (!table_written[destination] || !table_enable[destination] || table_port[destination] >= PORTS) return o;
    if (table_ip[destination] != source_ip) return o;
    if (b[2] != EPOCH || b[1] != 1) return o;
    if (expected_length != b.size()) return o;
    if (count < 1 || count > 16) return o;
    if (room_of(destination) - room_taken[destination] - pending_items(destination) < count) return o;
    o.good = 1;
    for (int k = 0; k < count; k++)
      if (b[0] == MSG_WHOLE_EVENT) begin
        o.kind.push_back(ITEM_WHOLE);
        o.value.push_back(get32(b, 8 + 4 * k));
        o.first.push_back(16'h0000);
        o.last.push_back(16'hFFFF);
      end else begin
        o.kind.push_back(ITEM_GAP);
        o.value.push_back(get32(b, 8 + 8 * k));
        o.first.push_back(16'(get32(b, 12 + 8 * k) >> 16));
        o.last.push_back(16'(get32(b, 12 + 8 * k)));
      end
    return o;
  endfunction

  // ---------------------------------------------------------------------------------------
  // One driver: a message goes in on its port once the one before it is decided

  bytes_t pending_bytes [$];
  logic [31:0] pending_source [$];
  int pending_port [$];
  string pending_name [$];
  bit sending = 0;

  task automatic send(input int port, input bytes_t data, input logic [31:0] source_ip, input string name);
    pending_bytes.push_back(data);
    pending_source.push_back(source_ip);
    pending_port.push_back(port);
    pending_name.push_back(name);
  endtask

  bytes_t current;
  logic [31:0] current_source;
  int current_port, beat, beats;
  string current_name;

  always @(posedge clk) begin
    if (sending && message_valid[current_port] && message_ready[current_port]) begin
      if (message_last[current_port]) begin
        outcomes.push_back(reference(current, current_source, current_port, current_name));
        sending = 0;
      end else beat++;
    end
    if (!sending && pending_bytes.size() > 0 && (room_lag || (outcomes.size() == 0 && !item_valid))) begin
      current = pending_bytes.pop_front();
      current_source = pending_source.pop_front();
      current_port = pending_port.pop_front();
      current_name = pending_name.pop_front();
      beat = 0;
      beats = (current.size() + 7) / 8;
      sending = 1;
    end
    message_valid <= '0;
    message_last <= '0;
    if (sending) begin
      logic [63:0] word;
      for (int i = 0; i < 8; i++)
        word[63 - 8*i -: 8] = 8*beat + i < current.size() ? current[8*beat + i] : 8'hEE;
      message_valid[current_port] <= 1;
      message_data[current_port] <= word;
      message_last[current_port] <= beat == beats - 1;
      message_last_bytes[current_port] <= 3'((current.size() - 1) % 8);
      message_source_ip[current_port] <= current_source;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Monitor

  int items_seen = 0, drops_seen = 0, whole_items = 0;
  bit hold_last = 0;
  assign item_ready = !(hold_last && item_valid && item.last_item);

  always @(posedge clk) begin
    if (!reset && count_message_dropped) begin
      drops_seen++;
      if (outcomes.size() == 0) check(0, "drop pulse without a message");
      else begin
        check(!outcomes[0].good, $sformatf("%s: dropped, expected taken", outcomes[0].name));
        check(item_in_message == 0, $sformatf("%s: dropped after %0d items", outcomes[0].name, item_in_message));
        void'(outcomes.pop_front());
      end
    end

    if (!reset && item_valid && item_ready) begin
      items_seen++;
      if (outcomes.size() == 0) check(0, "item without a message");
      else if (!outcomes[0].good) begin
        check(0, $sformatf("%s: item given, expected dropped", outcomes[0].name));
        void'(outcomes.pop_front());
      end else begin
        automatic int k = item_in_message;
        automatic string name = outcomes[0].name;
        check(item.kind == outcomes[0].kind[k], $sformatf("%s: item %0d kind %0d, expected %0d", name, k, item.kind,
                                                          outcomes[0].kind[k]));
        check(item.value == outcomes[0].value[k], $sformatf("%s: item %0d ESN %h, expected %h", name, k, item.value,
                                                            outcomes[0].value[k]));
        check(item.first == outcomes[0].first[k] && item.last == outcomes[0].last[k],
              $sformatf("%s: item %0d range %h..%h, expected %h..%h", name, k, item.first, item.last,
                        outcomes[0].first[k], outcomes[0].last[k]));
        check(item.destination == DEST_W'(outcomes[0].destination) && item.port == PORT_W'(outcomes[0].port),
              $sformatf("%s: item %0d destination %0d port %0d", name, k, item.destination, item.port));
        check(item.first_item == (k == 0) && item.last_item == (k == outcomes[0].kind.size() - 1),
              $sformatf("%s: item %0d first/last flags %b%b", name, k, item.first_item, item.last_item));
        if (item.kind == ITEM_WHOLE) whole_items++;
        if (room_lag) room_taken[item.destination]++;
        item_in_message++;
        if (item_in_message == outcomes[0].kind.size()) begin
          item_in_message = 0;
          void'(outcomes.pop_front());
        end
      end
    end
  end

  // the lagging queue count: an item leaves the room one cycle after it is taken
  always @(posedge clk)
    if (room_lag)
      for (int d = 0; d < DESTINATIONS; d++)
        if (room_taken[d] > 0 && !(item_valid && item_ready && item.destination == DEST_W'(d))) begin
          resend_free[d] <= resend_free[d] - 6'(room_taken[d]);
          room_taken[d] = 0;
        end

  task automatic drain(input string phase);
    int cycles = 0;
    while ((pending_bytes.size() > 0 || sending || outcomes.size() > 0 || item_valid) && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    check(cycles < 20000, $sformatf("%s: messages left after 20,000 cycles (%0d waiting, %0d outcomes, sending %0d of %0d bytes)",
                                    phase, pending_bytes.size(), outcomes.size(), sending, current.size()));
    repeat (5) @(posedge clk);
  endtask

  int drops_before, items_before;

  task automatic expect_drops(input string phase, input int drops, input int items);
    drain(phase);
    check(drops_seen - drops_before == drops && items_seen - items_before == items,
          $sformatf("%s: %0d drops and %0d items, expected %0d and %0d", phase, drops_seen - drops_before,
                    items_seen - items_before, drops, items));
    drops_before = drops_seen;
    items_before = items_seen;
  endtask

  initial begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      table_written[d] = 0;
      room_taken[d] = 0;
    end
    repeat (5) @(posedge clk);
    reset = 0;

    // destinations 0 to 5 good, 9 disabled, 10 on port 6, 11 on port 7, 12 never written
    for (int d = 0; d < 6; d++) write_destination(d, IP_BASE + 32'(d), 1, d);
    write_destination(9, IP_BASE + 9, 0, 1);
    write_destination(10, IP_BASE + 10, 1, 6);
    write_destination(11, IP_BASE + 11, 1, 7);
    write_destination(63, IP_BASE + 63, 1, 2);
    drops_before = 0;
    items_before = 0;

    // every count 1 to 16, on every port
    for (int count = 1; count <= 16; count++)
      send(count % PORTS, whole_request(count % 6, count), IP_BASE + 32'(count % 6), $sformatf("count %0d", count));
    send(4, whole_request(63, 3), IP_BASE + 63, "destination 63");
    expect_drops("counts 1 to 16", 0, 136 + 3);

    // count and length
    send(0, whole_request(1, 0), IP_BASE + 1, "count 0, 8 bytes");
    send(0, whole_request(1, 0, 1), IP_BASE + 1, "count 0 with one ESN");
    send(0, whole_request(1, 17), IP_BASE + 1, "count 17, 76 bytes");
    send(0, whole_request(1, 17, 16), IP_BASE + 1, "count 17 with 16 ESNs");
    send(0, whole_request(1, 255), IP_BASE + 1, "count 255");
    send(0, whole_request(1, 3, 3, -1), IP_BASE + 1, "count 3, a byte short");
    send(0, whole_request(1, 3, 3, 1), IP_BASE + 1, "count 3, a byte long");
    send(0, whole_request(1, 3, 2), IP_BASE + 1, "count 3 with 2 ESNs");
    send(0, whole_request(1, 3, 4), IP_BASE + 1, "count 3 with 4 ESNs");
    send(0, whole_request(1, 2, 4), IP_BASE + 1, "count 2 at the length of a gap report of 2");
    send(0, whole_request(1, 16, 17), IP_BASE + 1, "count 16 with 17 ESNs");
    send(0, whole_request(1, 1, 1, -4), IP_BASE + 1, "header only");
    begin
      bytes_t b = gap_report(1, 2);
      b[0] = MSG_WHOLE_EVENT;
      send(0, b, IP_BASE + 1, "type 0x04 with a gap report body of 2");
    end
    expect_drops("count and length", 13, 0);

    // header rules, as for a gap report
    send(1, whole_request(0, 2), IP_BASE + 1, "source IP of another destination");
    send(1, whole_request(9, 2), IP_BASE + 9, "disabled destination");
    send(1, whole_request(10, 2), IP_BASE + 10, "destination on port 6");
    send(1, whole_request(11, 2), IP_BASE + 11, "destination on port 7");
    send(1, whole_request(12, 2), IP_BASE + 12, "destination never written");
    send(1, whole_request(64, 2), IP_BASE, "destination 64");
    send(1, whole_request(0, 2, -1, 0, EPOCH + 8'd1), IP_BASE, "next epoch");
    send(1, whole_request(0, 2, -1, 0, EPOCH, 2), IP_BASE, "version 2");
    send(1, whole_request(0, 2, -1, 0, EPOCH, 0), IP_BASE, "version 0");
    expect_drops("header rules", 9, 0);

    // room of the destination's resend queue for every item
    resend_free[3] = 6'd2;
    send(2, whole_request(3, 3), IP_BASE + 3, "3 ESNs, room for 2");
    send(2, whole_request(3, 2), IP_BASE + 3, "2 ESNs, room for 2");
    expect_drops("room for 2", 1, 2);
    resend_free[3] = 6'd0;
    send(2, whole_request(3, 1), IP_BASE + 3, "1 ESN, no room");
    expect_drops("no room", 1, 0);
    resend_free[3] = 6'd16;
    send(2, whole_request(3, 16), IP_BASE + 3, "16 ESNs, room for 16");
    resend_free[4] = 6'd15;
    send(2, whole_request(4, 16), IP_BASE + 4, "16 ESNs, room for 15");
    expect_drops("room for 16", 1, 16);

    // the room check allows for the last item of the message before it, counted a cycle late
    resend_free[3] = 6'd3;
    room_lag = 1;
    hold_last = 1;
    send(3, whole_request(3, 2), IP_BASE + 3, "first of two, room for 3");
    send(3, whole_request(3, 2), IP_BASE + 3, "second of two, room for 1");
    fork
      begin
        repeat (200) @(posedge clk);
        hold_last = 0;
      end
    join_none
    expect_drops("lagging room", 1, 2);
    resend_free[3] = 6'd3;
    send(3, gap_report(3, 2), IP_BASE + 3, "gap report of 2, room for 3");
    send(3, whole_request(3, 2), IP_BASE + 3, "whole request of 2 after it, room for 1");
    hold_last = 1;
    fork
      begin
        repeat (200) @(posedge clk);
        hold_last = 0;
      end
    join_none
    expect_drops("room after a gap report", 1, 2);
    room_lag = 0;
    for (int d = 0; d < DESTINATIONS; d++) resend_free[d] = 6'd32;

    // random mix on every port
    for (int n = 0; n < 200; n++) begin
      automatic int d = $urandom_range(0, 12);
      automatic int count = $urandom_range(0, 17);
      automatic int extra = $urandom_range(0, 9) == 0 ? int'($urandom_range(0, 10)) - 5 : 0;
      resend_free[d] = 6'($urandom_range(0, 3) == 0 ? $urandom_range(0, 17) : 32);
      send($urandom_range(0, PORTS - 1), $urandom_range(0, 4) == 0 ? gap_report(d, count) : whole_request(d, count, -1, extra),
           $urandom_range(0, 9) == 0 ? IP_BASE : IP_BASE + 32'(d), $sformatf("random %0d", n));
      drain("random");
    end

    check(outcomes.size() == 0, "outcomes left over");
    $display("whole-event requests: %0d items (%0d whole), %0d dropped", items_seen, whole_items, drops_seen);
    $display("control_intake whole: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL timeout");
    $display("control_intake whole: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
