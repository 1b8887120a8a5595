// Unit testbench of port_scheduler: per-port order, room, reports and port resets
`timescale 1ns / 1ps
module port_scheduler_tb;
  import evb_pkg::*;

  logic clk = 0;
  always #5 clk = !clk;
  logic reset = 1;
  logic [PORTS-1:0] port_reset = '0;

  logic [PORTS-1:0][11:0] direct_room;
  logic frame_valid = 0, frame_ready, frame_last = 0;
  logic [127:0] frame_data = '0;
  frame_meta_t frame_meta = '0;

  logic [PORTS-1:0] tx_valid, tx_ready, tx_last;
  logic [PORTS-1:0][63:0] tx_data;
  logic [PORTS-1:0][2:0] tx_last_bytes;
  logic sent_valid, sent_dropped;
  logic [SLOT_W-1:0] sent_slot;
  logic [PORTS-1:0] count_frame;

  port_scheduler dut (
    .clk, .reset, .port_reset,
    .direct_room, .frame_valid, .frame_ready, .frame_data, .frame_last, .frame_meta,
    .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_last_bytes,
    .sent_valid, .sent_slot, .sent_dropped, .count_frame
  );

  int passed = 0, failed = 0;
  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  typedef byte unsigned bytes_t[$];
  typedef struct {
    bytes_t data;
    int port;
    int slot;
  } frame_t;

  frame_t frames[int];            // by slot
  int next_slot = 0;

  // slots in the order given to each port, as rings (arrays of queues are avoided)
  int order[PORTS][4096];
  int order_head[PORTS], order_tail[PORTS];

  function automatic int order_size(input int port);
    return order_tail[port] - order_head[port];
  endfunction

  function automatic void order_clear(input int port);
    order_head[port] = order_tail[port];
  endfunction

  // MAC models
  int ready_percent[PORTS];
  byte unsigned assembling[PORTS][2048];
  int assembled[PORTS];
  bit completed_flag[int];        // slots whose last word entered the MAC
  int mismatches = 0;
  int count_frames[PORTS];

  // The MAC side works on the falling edge: it picks its ready there and
  // records the word that the next rising edge will transfer.
  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      tx_ready[p] = $urandom_range(99) < ready_percent[p];
      if (tx_valid[p] && tx_ready[p]) begin
        int count;
        count = tx_last[p] ? int'(tx_last_bytes[p]) + 1 : 8;
        for (int b = 0; b < count; b++) begin
          if (assembled[p] < 2048) assembling[p][assembled[p]] = tx_data[p][63 - 8*b -: 8];
          assembled[p]++;
        end
        if (tx_last[p]) begin
          if (order_size(p) == 0) begin
            mismatches++;
            $display("FAIL %0t: port %0d sent a frame nobody queued", $time, p);
          end else begin
            int slot;
            bit same;
            slot = order[p][order_head[p] % 4096];
            order_head[p]++;
            same = frames[slot].data.size() == assembled[p];
            for (int k = 0; k < assembled[p] && same; k++) same = frames[slot].data[k] == assembling[p][k];
            if (!same) begin
              mismatches++;
              $display("FAIL %0t: port %0d frame of slot %0d differs (%0d bytes, expected %0d)", $time, p, slot,
                       assembled[p], frames[slot].data.size());
            end
            completed_flag[slot] = 1;
          end
          assembled[p] = 0;
        end
      end
      if (count_frame[p]) count_frames[p]++;
    end
  end

  // reports
  int reported_sent[int], reported_dropped[int];
  int early_reports = 0;
  always @(negedge clk)
    if (sent_valid) begin
      if (sent_dropped) reported_dropped[int'(sent_slot)]++;
      else begin
        reported_sent[int'(sent_slot)]++;
        if (!completed_flag.exists(int'(sent_slot))) early_reports++;
      end
    end

  // segmenter model: a frame goes only when its port has room for all of it
  int mid_frame_stalls = 0;
  bit segmenter_reset = 0;
  bit in_frame = 0;
  always @(negedge clk)
    if (in_frame && frame_valid && !frame_ready) mid_frame_stalls++;

  function automatic int beats_of(input int length);
    return (length + 15) / 16;
  endfunction

  task automatic send_frame(input int port, input int length, input bit gaps = 1, input int cut_after = -1,
                            input bit ignore_room = 0);
    frame_t frame;
    int beats;
    frame.port = port;
    frame.slot = next_slot;
    next_slot = (next_slot + 1) % 4096;
    for (int i = 0; i < length; i++) frame.data.push_back(8'($urandom));
    frames[frame.slot] = frame;
    beats = beats_of(length);
    while (!ignore_room && direct_room[port] < 12'(beats)) @(posedge clk);
    order[port][order_tail[port] % 4096] = frame.slot;
    order_tail[port]++;
    in_frame = 1;
    for (int b = 0; b < beats; b++) begin
      logic [127:0] beat;
      beat = '0;
      for (int k = 0; k < 16; k++)
        if (16 * b + k < length) beat[127 - 8*k -: 8] = frame.data[16*b + k];
      // driven on the falling edge, where frame_ready also decides the transfer
      @(negedge clk);
      if (gaps) while ($urandom_range(4) == 0) begin
        frame_valid = 0;
        @(negedge clk);
      end
      frame_valid = 1;
      frame_data  = beat;
      frame_last  = b == beats - 1;
      frame_meta  = '{port: PORT_W'(port), destination: DEST_W'(port * 3), slot: SLOT_W'(frame.slot),
                      length: 11'(length)};
      forever begin
        bit accepted;
        accepted = frame_ready;
        @(posedge clk);
        if (accepted || segmenter_reset) break;
        @(negedge clk);
      end
      if (segmenter_reset) break;         // a reset segmenter abandons its frame
      if (b == cut_after) begin
        port_reset[port] <= 1'b1;
      end
    end
    @(negedge clk);
    frame_valid = 0;
    in_frame = 0;
  endtask

  task automatic wait_drained();
    int guard = 0;
    while (guard < 200000) begin
      bit busy = 0;
      for (int p = 0; p < PORTS; p++) if (order_size(p) != 0 || tx_valid[p]) busy = 1;
      if (!busy) break;
      @(posedge clk);
      guard++;
    end
    repeat (20) @(posedge clk);
  endtask

  function automatic bit each_once(input int first, input int last, input bit dropped);
    for (int s = first; s < last; s++) begin
      if (dropped) begin
        if (!reported_dropped.exists(s) || reported_dropped[s] != 1 || reported_sent.exists(s)) return 0;
      end else begin
        if (!reported_sent.exists(s) || reported_sent[s] != 1 || reported_dropped.exists(s)) return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int slot_start, total;
    int queued_slots[$];
    for (int p = 0; p < PORTS; p++) ready_percent[p] = 70;
    repeat (5) @(posedge clk);
    reset = 0;
    repeat (3) @(posedge clk);

    // room after reset
    begin
      bit all_full = 1;
      for (int p = 0; p < PORTS; p++) if (direct_room[p] != 12'd510) all_full = 0;
      check(all_full, "room: 510 free beats on every port after reset");
    end

    // random traffic on all ports
    slot_start = next_slot;
    for (int i = 0; i < 300; i++)
      send_frame($urandom_range(PORTS - 1), $urandom_range(72, 1514));
    wait_drained();
    total = next_slot - slot_start;
    check(mismatches == 0, $sformatf("traffic: %0d frames wrong or out of order", mismatches));
    check(each_once(slot_start, next_slot, 0), "traffic: every frame reported sent exactly once");
    check(early_reports == 0, "traffic: no report before the last word entered the MAC");
    check(mid_frame_stalls == 0, $sformatf("traffic: %0d stalls inside frames that had room", mid_frame_stalls));
    begin
      int counted = 0;
      for (int p = 0; p < PORTS; p++) counted += count_frames[p];
      check(counted == total, $sformatf("traffic: %0d of %0d frames counted", counted, total));
    end

    // Room falls by exactly the beats queued while the MAC holds off. The
    // first beat moves on to the head register and frees its entry.
    ready_percent[0] = 0;
    repeat (5) @(posedge clk);
    begin
      int expected_room = 511;
      bit room_good = 1;
      for (int i = 0; i < 6; i++) begin
        int length;
        length = 72 + 97 * i;
        send_frame(0, length, 0);
        repeat (4) @(posedge clk);
        expected_room -= beats_of(length);
        if (direct_room[0] != 12'(expected_room)) begin
          room_good = 0;
          $display("room %0d, expected %0d", direct_room[0], expected_room);
        end
      end
      check(room_good, "room: falls by the beats of each queued frame");
      // fill up: the segmenter model waits for room
      while (direct_room[0] >= 12'(beats_of(1514))) send_frame(0, 1514, 0);
      check(direct_room[0] < 12'(beats_of(1514)), "room: a full queue shows less room than a frame");
    end
    ready_percent[0] = 100;
    wait_drained();
    check(direct_room[0] == 12'd510, "room: back to 510 after draining");
    check(mismatches == 0, "room: frames intact");

    // Frames sent without regard to the room fill the queue to the last entry
    // and then stall at the input. The room reads 0 meanwhile, never a
    // wrapped value, and every frame comes out whole once the MAC takes them.
    ready_percent[1] = 0;
    repeat (5) @(posedge clk);
    slot_start = next_slot;
    fork
      for (int i = 0; i < 6; i++) send_frame(1, 1514, 0, -1, 1);
      begin
        int stalled = 0, guard = 0;
        bit room_zero = 1;
        while (stalled < 20 && guard < 5000) begin
          @(posedge clk);
          guard++;
          stalled = frame_valid && !frame_ready ? stalled + 1 : 0;
        end
        check(stalled == 20, "full queue: the input stalls once the queue is full");
        repeat (5) begin
          @(posedge clk);
          if (direct_room[1] != 12'd0) room_zero = 0;
        end
        check(room_zero, $sformatf("full queue: room 0 while full, read %0d", direct_room[1]));
        ready_percent[1] = 100;
      end
    join
    wait_drained();
    check(each_once(slot_start, next_slot, 0) && mismatches == 0, "full queue: every frame whole and reported once");
    check(direct_room[1] == 12'd510, "full queue: room back to 510 after draining");
    ready_percent[1] = 70;

    // port reset with a full queue and a frame half into the MAC
    ready_percent[2] = 0;
    slot_start = next_slot;
    for (int i = 0; i < 5; i++) send_frame(2, 400 + 8 * i, 0);
    ready_percent[2] = 100;
    repeat (12) @(posedge clk);
    ready_percent[2] = 0;
    repeat (30) @(posedge clk);
    port_reset[2] <= 1'b1;
    repeat (3) @(posedge clk);
    check(direct_room[2] == 12'd0, "port reset: no room while in reset");
    repeat (40) @(posedge clk);
    port_reset[2] <= 1'b0;
    for (int i = 0; i < 1000 && direct_room[2] != 12'd510; i++) @(posedge clk);
    repeat (10) @(posedge clk);
    begin
      int sent_count = 0, dropped_count = 0;
      bit once = 1;
      for (int s = slot_start; s < next_slot; s++) begin
        int both;
        both = (reported_sent.exists(s) ? reported_sent[s] : 0) + (reported_dropped.exists(s) ? reported_dropped[s] : 0);
        if (both != 1) once = 0;
        if (reported_sent.exists(s)) sent_count++;
        if (reported_dropped.exists(s)) dropped_count++;
      end
      check(once, "port reset: every frame reported exactly once");
      check(dropped_count >= 4, $sformatf("port reset: %0d frames dropped, %0d sent", dropped_count, sent_count));
      for (int s = slot_start; s < next_slot; s++)
        if (reported_sent.exists(s)) check(completed_flag.exists(s), "port reset: a frame reported sent was completed");
    end
    check(direct_room[2] == 12'd510, "port reset: room back after the drain");
    order_clear(2);
    assembled[2] = 0;
    ready_percent[2] = 100;

    // first frame right after the reset ends
    slot_start = next_slot;
    send_frame(2, 200, 0);
    wait_drained();
    check(each_once(slot_start, next_slot, 0) && mismatches == 0, "port reset: first frame after the reset sent whole");

    // port reset in the middle of a frame from the segmenter
    slot_start = next_slot;
    fork
      send_frame(4, 1000, 0, 20);
      begin
        while (port_reset[4] !== 1'b1) @(posedge clk);
        repeat (6) @(posedge clk);
        port_reset[4] <= 1'b0;
      end
    join
    repeat (60) @(posedge clk);
    check(each_once(slot_start, next_slot, 1), "port reset: a frame cut at the input is reported dropped once");
    order_clear(4);
    assembled[4] = 0;
    slot_start = next_slot;
    send_frame(4, 300, 0);
    send_frame(4, 90, 0);
    wait_drained();
    check(each_once(slot_start, next_slot, 0) && mismatches == 0, "port reset: frames after an input cut are whole");

    // reset of a port while the segmenter sends to other ports
    slot_start = next_slot;
    queued_slots = {};
    fork
      for (int i = 0; i < 60; i++) send_frame(i % 2 == 0 ? 1 : 3, $urandom_range(72, 600));
      begin
        repeat (200) @(posedge clk);
        port_reset[5] <= 1'b1;
        repeat (20) @(posedge clk);
        port_reset[5] <= 1'b0;
      end
    join
    wait_drained();
    check(each_once(slot_start, next_slot, 0) && mismatches == 0, "port reset: other ports unaffected");

    // core reset in mid-traffic; the first frame is offered in the first cycle after it
    for (int p = 0; p < PORTS; p++) ready_percent[p] = 30;
    fork
      for (int i = 0; i < 12; i++) send_frame(i % PORTS, 400);
      begin
        repeat (150) @(posedge clk);
        @(negedge clk);
        reset = 1;
        segmenter_reset = 1;
        repeat (3) @(negedge clk);
        for (int p = 0; p < PORTS; p++) begin
          order_clear(p);
          assembled[p] = 0;
        end
        mismatches = 0;
        reset = 0;
        segmenter_reset = 0;
      end
    join
    wait_drained();
    check(mismatches == 0, "core reset: frames sent after it whole and in order");
    for (int p = 0; p < PORTS; p++) ready_percent[p] = 70;
    check(direct_room[0] == 12'd510 && direct_room[5] == 12'd510, "core reset: queues empty after it");
    slot_start = next_slot;
    for (int i = 0; i < 18; i++) send_frame(i % PORTS, $urandom_range(72, 900));
    wait_drained();
    check(each_once(slot_start, next_slot, 0) && mismatches == 0, "core reset: later frames whole and reported once");

    $display("port_scheduler: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "port_scheduler unit test failed");
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL: time-out");
    $display("port_scheduler: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
