// Notice builder: refusal and status frames checked byte by byte, with both checksums recomputed
`timescale 1ns/1ps
module tb_notice_builder;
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

  int item_gap = 0;        // percent of cycles the driver leaves without an item
  int notice_stall = 0;    // percent of cycles with notice_ready low

  // ---------------------------------------------------------------------------------------
  // DUT

  evb_config_t config_in;
  logic table_write_valid = 0;
  table_write_t table_write;
  logic refusal_item_valid = 0, refusal_item_ready;
  logic [31:0] refusal_esn = 0;
  logic [15:0] refusal_first = 0, refusal_last = 0;
  logic [7:0] refusal_reason = 0;
  logic send_valid = 0, send_ready, send_status = 0;
  logic [DEST_W-1:0] send_destination = 0;
  logic [PORT_W-1:0] send_port = 0;
  logic [127:0] status_body = 0;
  logic notice_valid, notice_ready = 0, notice_last;
  logic [127:0] notice_data;
  frame_meta_t notice_meta;

  notice_builder dut (.*);

  localparam logic [7:0] EPOCH = 8'hC3;
  localparam logic [15:0] DATA_UDP = 16'hB00C;

  initial begin
    config_in = '0;
    config_in.run_epoch = EPOCH;
    config_in.data_udp_port = DATA_UDP;
    config_in.control_udp_port = 16'h1111;
    for (int p = 0; p < PORTS; p++) begin
      config_in.port_address[p].mac = 48'h0250_4000_0000 + 48'(p * 17);
      config_in.port_address[p].ip  = 32'hC0A8_0A00 + 32'(p * 3 + 1);
    end
  end

  // ---------------------------------------------------------------------------------------
  // Table model

  logic [47:0] table_mac [DESTINATIONS];
  logic [31:0] table_ip [DESTINATIONS];
  logic [15:0] table_udp [DESTINATIONS];

  task automatic write_destination(input int d);
    @(negedge clk);
    table_mac[d] = {16'h0A1B, $urandom};
    table_ip[d]  = $urandom;
    table_udp[d] = 16'($urandom);
    table_write_valid = 1;
    table_write = '0;
    table_write.table_id = TABLE_DESTINATION;
    table_write.index = 6'(d);
    table_write.destination.mac = table_mac[d];
    table_write.destination.ip = table_ip[d];
    table_write.destination.udp_port = table_udp[d];
    table_write.destination.enable = 1;
    table_write.destination.port = 3'(d % PORTS);
    @(negedge clk);
    table_write_valid = 0;
    // an assign table write must not touch the destination table
    repeat (4) @(negedge clk);
    table_write_valid = 1;
    table_write.table_id = TABLE_ASSIGN;
    table_write.index = 6'(d);
    table_write.destination = '1;
    @(negedge clk);
    table_write_valid = 0;
    repeat (4) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------------------
  // Reference frames

  typedef byte unsigned bytes_t[$];

  typedef struct packed {
    logic [31:0] esn;
    logic [15:0] first, last;
    logic [7:0] reason;
  } refusal_t;

  refusal_t given [$];             // items given since the last refusal send
  bytes_t expected_frames [$];
  int expected_ports [$], expected_destinations [$];

  function automatic void put(ref bytes_t b, input logic [31:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--) b.push_back(value[8*i +: 8]);
  endfunction

  function automatic logic [15:0] ones_sum(input bytes_t b, input int from, input int to, input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = from; i < to; i += 2)
      sum += {b[i], (i + 1 < to) ? b[i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  // a frame as the interface specification lays it out, checksums from the bytes
  function automatic bytes_t build_frame(input bit status, input int destination, input int port,
                                         input refusal_t items[$], input logic [127:0] body);
    bytes_t b;
    int count, body_bytes;
    logic [15:0] sum;
    logic [31:0] pseudo;
    count = status ? 1 : items.size();
    body_bytes = status ? 16 : 12 * items.size();
    put(b, table_mac[destination][47:16], 4);
    put(b, table_mac[destination][15:0], 2);
    put(b, config_in.port_address[port].mac[47:16], 4);
    put(b, config_in.port_address[port].mac[15:0], 2);
    put(b, 16'h0800, 2);
    put(b, 8'h45, 1);
    put(b, 8'h00, 1);
    put(b, 36 + body_bytes, 2);
    put(b, 16'h0000, 2);
    put(b, 16'h4000, 2);
    put(b, 64, 1);
    put(b, 17, 1);
    put(b, 16'h0000, 2);                                  // IP checksum, 24-25
    put(b, config_in.port_address[port].ip, 4);
    put(b, table_ip[destination], 4);
    put(b, DATA_UDP, 2);
    put(b, table_udp[destination], 2);
    put(b, 16 + body_bytes, 2);
    put(b, 16'h0000, 2);                                  // UDP checksum, 40-41
    put(b, status ? MSG_STATUS : MSG_REFUSAL, 1);
    put(b, 1, 1);
    put(b, EPOCH, 1);
    put(b, count, 1);
    put(b, destination, 1);
    put(b, 0, 3);
    if (status) begin
      put(b, body[127:96], 4);
      put(b, body[95:64], 4);
      put(b, body[63:32], 4);
      put(b, body[31:0], 4);
    end else
      foreach (items[i]) begin
        put(b, items[i].esn, 4);
        put(b, items[i].first, 2);
        put(b, items[i].last, 2);
        put(b, items[i].reason, 1);
        put(b, 0, 3);
      end
    sum = ~ones_sum(b, 14, 34, 0);
    b[24] = sum[15:8];
    b[25] = sum[7:0];
    pseudo = {16'h0, config_in.port_address[port].ip[31:16]} + config_in.port_address[port].ip[15:0] +
             table_ip[destination][31:16] + table_ip[destination][15:0] + 32'd17 + 32'(16 + body_bytes);
    sum = ~ones_sum(b, 34, b.size(), pseudo);
    if (sum == 16'h0000) sum = 16'hFFFF;
    b[40] = sum[15:8];
    b[41] = sum[7:0];
    return b;
  endfunction

  // ---------------------------------------------------------------------------------------
  // Driver

  task automatic give_item(input refusal_t value);
    @(negedge clk);
    while ($urandom_range(99) < item_gap) @(negedge clk);
    refusal_item_valid = 1;
    {refusal_esn, refusal_first, refusal_last, refusal_reason} = value;
    @(posedge clk);
    while (!refusal_item_ready) @(posedge clk);
    given.push_back(value);
    #1 refusal_item_valid = 0;
  endtask

  task automatic send(input bit status, input int destination, input int port, input logic [127:0] body = '0);
    @(negedge clk);
    send_valid = 1;
    send_status = status;
    send_destination = 6'(destination);
    send_port = 3'(port);
    status_body = body;
    @(posedge clk);
    while (!send_ready) @(posedge clk);
    if (status || given.size() > 0) begin
      expected_frames.push_back(build_frame(status, destination, port, given, body));
      expected_ports.push_back(port);
      expected_destinations.push_back(destination);
    end
    if (!status) given.delete();
    #1 send_valid = 0;
  endtask

  function automatic refusal_t random_item();
    refusal_t r;
    r.esn = $urandom;
    r.first = 16'($urandom);
    r.last = 16'($urandom);
    r.reason = $urandom_range(9) == 0 ? 8'hFF : 8'($urandom_range(1, 7));
    return r;
  endfunction

  // ---------------------------------------------------------------------------------------
  // Monitor

  bytes_t received;
  frame_meta_t first_meta;
  int frames = 0, beats_in_frame = 0;

  always @(posedge clk)
    notice_ready <= $urandom_range(99) >= notice_stall;

  always @(posedge clk) begin
    if (reset)
      check(!send_ready && !refusal_item_ready, "ready during reset");
    if (!reset && notice_valid && notice_ready) begin
      if (beats_in_frame == 0) first_meta = notice_meta;
      check(notice_meta == first_meta, "meta changed within a frame");
      for (int i = 0; i < 16; i++) received.push_back(notice_data[127 - 8*i -: 8]);
      beats_in_frame++;
      if (notice_last) begin
        bytes_t e;
        int length;
        frames++;
        if (expected_frames.size() == 0) check(0, "frame not expected");
        else begin
          e = expected_frames.pop_front();
          length = e.size();
          check(notice_meta.length == 11'(length), $sformatf("meta length %0d, expected %0d", notice_meta.length, length));
          check(notice_meta.slot == '0, "meta slot");
          check(notice_meta.port == PORT_W'(expected_ports.pop_front()), "meta port");
          check(notice_meta.destination == DEST_W'(expected_destinations.pop_front()), "meta destination");
          check(beats_in_frame == (length + 15) / 16, $sformatf("%0d beats for %0d bytes", beats_in_frame, length));
          for (int i = 0; i < received.size(); i++) begin
            byte unsigned want;
            want = i < length ? e[i] : 8'h00;
            if (received[i] !== want) begin
              check(0, $sformatf("frame %0d byte %0d is %h, expected %h", frames, i, received[i], want));
              break;
            end
          end
          // both checksums once more, straight from the received bytes
          if (received.size() >= length && length >= 50) begin
            logic [31:0] pseudo;
            check(ones_sum(received, 14, 34, 0) == 16'hFFFF, "IPv4 header sum of the received frame");
            pseudo = {16'h0, received[26], received[27]} + {received[28], received[29]} +
                     {received[30], received[31]} + {received[32], received[33]} + 32'd17 +
                     {received[38], received[39]};
            check(ones_sum(received, 34, length, pseudo) == 16'hFFFF, "UDP sum of the received frame");
            check({received[40], received[41]} != 16'h0000, "UDP checksum sent as 0");
          end
        end
        received.delete();
        beats_in_frame = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Phases

  task automatic drain(input string phase);
    int cycles = 0;
    while ((expected_frames.size() > 0 || notice_valid) && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    check(expected_frames.size() == 0, {phase, ": frames missing"});
    repeat (5) @(posedge clk);
  endtask

  int frames_before;

  // releases the stall of the full ring test after 50 cycles
  bit ring_watch = 0;
  int ring_cycles = 0;

  always @(posedge clk)
    if (ring_watch && ring_cycles == 50) begin
      check(!refusal_item_ready, "ring full with two notices of sixteen items");
      notice_stall = 0;
      ring_watch = 0;
    end else if (ring_watch)
      ring_cycles++;

  initial begin
    repeat (5) @(posedge clk);
    #1 reset = 0;
    for (int d = 0; d < 8; d++) write_destination(d);
    write_destination(63);

    // every refusal size, then a status notice
    for (int n = 1; n <= 16; n++) begin
      for (int k = 0; k < n; k++) give_item(random_item());
      send(0, n % 8, n % PORTS);
    end
    send(1, 63, 5, {32'h1234_5678, 16'h00AB, 16'h0000, 32'h0000_0FFF, 32'h8000_0001});
    drain("sizes");

    // a refusal send without items builds nothing
    frames_before = frames;
    send(0, 1, 1);
    repeat (40) @(posedge clk);
    check(frames == frames_before && !notice_valid, "no frame for a refusal without items");

    // a UDP sum of 0xFFFF, whose checksum is sent as 0xFFFF
    begin
      bytes_t b;
      logic [127:0] body;
      logic [15:0] sum;
      body = {32'h0102_0304, 16'h0506, 16'h0000, 32'h0708_090A, 32'h0B0C_0000};
      b = build_frame(1, 2, 2, given, body);
      b[40] = 0;
      b[41] = 0;
      sum = ones_sum(b, 34, b.size(), {16'h0, b[26], b[27]} + {b[28], b[29]} + {b[30], b[31]} +
                                      {b[32], b[33]} + 32'd17 + {b[38], b[39]});
      body[15:0] = ~sum;
      send(1, 2, 2, body);
      check(expected_frames[$][40] == 8'hFF && expected_frames[$][41] == 8'hFF, "reference gives 0xFFFF");
      drain("checksum 0xFFFF");
    end

    // stalls, with the next notice's items given while a frame waits
    item_gap = 30;
    notice_stall = 60;
    for (int round = 0; round < 200; round++) begin
      if ($urandom_range(3) == 0)
        send(1, $urandom_range(7), $urandom_range(PORTS - 1), {$urandom, $urandom, $urandom, $urandom});
      else begin
        int n;
        n = $urandom_range(1, 16);
        for (int k = 0; k < n; k++) give_item(random_item());
        send(0, $urandom_range(7), $urandom_range(PORTS - 1));
      end
    end
    drain("stalls");

    // items of a refusal stay while a status notice goes out first
    notice_stall = 0;
    for (int k = 0; k < 5; k++) give_item(random_item());
    send(1, 4, 4, {4{32'hA5A5_5A5A}});
    for (int k = 0; k < 3; k++) give_item(random_item());
    send(0, 4, 4);
    drain("status between items");

    // an item offered in the same cycle as the send belongs to the notice
    give_item(random_item());
    begin
      refusal_t extra;
      bit item_done = 0, send_done = 0;
      extra = random_item();
      @(negedge clk);
      refusal_item_valid = 1;
      {refusal_esn, refusal_first, refusal_last, refusal_reason} = extra;
      send_valid = 1;
      send_status = 0;
      send_destination = 6'd3;
      send_port = 3'd3;
      while (!send_done) begin
        @(posedge clk);
        if (refusal_item_valid && refusal_item_ready) begin
          given.push_back(extra);
          item_done = 1;
        end
        if (send_valid && send_ready) begin
          check(item_done, "send taken ahead of an item offered with it");
          expected_frames.push_back(build_frame(0, 3, 3, given, '0));
          expected_ports.push_back(3);
          expected_destinations.push_back(3);
          given.delete();
          send_done = 1;
        end
        #1;
        if (item_done) refusal_item_valid = 0;
        if (send_done) send_valid = 0;
      end
    end
    drain("item with the send");

    // a full ring: sixteen items wait while sixteen more go out
    notice_stall = 100;
    for (int k = 0; k < 16; k++) give_item(random_item());
    send(0, 5, 5);
    for (int k = 0; k < 16; k++) give_item(random_item());
    ring_watch = 1;
    send(0, 6, 0);
    drain("full ring");

    $display("notices: %0d frames", frames);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
