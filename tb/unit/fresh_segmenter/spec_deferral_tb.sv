// Fresh segmenter deferral, fresh_frame reports and stored frames against a reference model
`timescale 1ns/1ps
module spec_deferral_tb;
  import evb_pkg::*;

  localparam int EVENTS = 160;
  localparam int MAX_EVENT = 3000;
  localparam int MAX_FRAME = 1600;
  localparam int TABLE = 10;
  localparam int STORE_SPAN = 1 << 16;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = ~clk;

  evb_config_t config_in;
  logic table_write_valid = 1'b0;
  table_write_t table_write = '0;
  logic event_valid = 1'b0, event_ready;
  event_desc_t event_desc = '0;
  logic word_valid = 1'b0, word_ready, word_last = 1'b0;
  logic [127:0] word = '0;
  logic allocate_ready = 1'b0, allocate_valid;
  logic [31:0] allocate_esn;
  logic [DEST_W-1:0] allocate_destination;
  logic [15:0] allocate_packets;
  logic [8:0] allocate_stride;
  logic [STORE_ADDR_W-1:0] allocate_base = '0;
  logic close_valid;
  logic [STORE_ADDR_W-1:0] close_end;
  logic store_valid, store_ready = 1'b0;
  store_write_t store_write;
  logic [PORTS-1:0][11:0] direct_room = '0;
  logic frame_valid, frame_ready = 1'b0, frame_last;
  logic [127:0] frame_data;
  frame_meta_t frame_meta;
  logic [DESTINATIONS-1:0] direct_allowed = '0;
  logic fresh_valid;
  fresh_frame_t fresh_frame;
  logic count_frame;

  fresh_segmenter dut (.*);

  int passed = 0, failed = 0;
  longint cycle = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 30) $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // Destination table: six plain entries, a second one on port 2, a disabled one and ports 6 and 7
  destination_t entry [TABLE];

  // Events as the merger hands them over
  typedef struct {
    logic [31:0] esn;
    logic [31:0] event_number;
    logic [DEST_W-1:0] destination;
    int length;
    int packets;
    logic [STORE_ADDR_W-1:0] base;
  } event_t;
  event_t events [EVENTS];
  byte unsigned event_bytes [EVENTS][MAX_EVENT];
  int events_sent = 0;

  // Frames in the order the segmenter builds them
  typedef struct {
    int event_index;
    int packet;
    int bytes;                 // frame bytes, 64 + chunk
    logic [31:0] sequence_number;
    logic [31:0] previous_esn;
    bit deferred;
  } frame_t;
  frame_t frame [EVENTS * 8];
  int frames_built = 0, frames_reported = 0;
  int direct_count = 0, deferred_count = 0;
  int deferred_reason [4];

  localparam int CHUNK = 512;           // MTU 576
  localparam int STRIDE = 74;

  // Frame bytes, built from the interface tables
  function automatic int chunk_of(int e, int k);
    int rest;
    rest = events[e].length - k * CHUNK;
    return rest < CHUNK ? rest : CHUNK;
  endfunction

  function automatic logic [15:0] ones_sum(logic [31:0] total, logic [15:0] value);
    total = total + 32'(value);
    return 16'(total[15:0] + 16'(total[31:16]));
  endfunction

  function automatic byte unsigned expected_byte(int f, int i, ref byte unsigned header [64]);
    if (i < 64) return header[i];
    return event_bytes[frame[f].event_index][frame[f].packet * CHUNK + i - 64];
  endfunction

  task automatic build_header(int f, output byte unsigned header [64]);
    int e, k, chunk, port;
    e = frame[f].event_index;
    k = frame[f].packet;
    chunk = chunk_of(e, k);
    port = entry[events[e].destination].port;
    for (int i = 0; i < 64; i++) header[i] = 0;
    {header[0], header[1], header[2], header[3], header[4], header[5]} = entry[events[e].destination].mac;
    if (port < PORTS)
      {header[6], header[7], header[8], header[9], header[10], header[11]} = config_in.port_address[port].mac;
    {header[12], header[13]} = 16'h0800;
    header[14] = 8'h45;
    {header[16], header[17]} = 16'(50 + chunk);
    {header[18], header[19]} = frame[f].sequence_number[15:0];
    {header[20], header[21]} = 16'h4000;
    header[22] = 8'd64;
    header[23] = 8'd17;
    if (port < PORTS) {header[26], header[27], header[28], header[29]} = config_in.port_address[port].ip;
    {header[30], header[31], header[32], header[33]} = entry[events[e].destination].ip;
    {header[34], header[35]} = config_in.data_udp_port;
    {header[36], header[37]} = entry[events[e].destination].udp_port;
    {header[38], header[39]} = 16'(30 + chunk);
    header[42] = {EVB_VERSION, 3'b000, k == events[e].packets - 1};
    header[43] = config_in.run_epoch;
    {header[44], header[45]} = 16'(k);
    {header[46], header[47]} = 16'(events[e].packets);
    {header[48], header[49], header[50], header[51]} = events[e].esn;
    {header[52], header[53], header[54], header[55]} = events[e].event_number;
    {header[56], header[57], header[58], header[59]} = frame[f].sequence_number;
    {header[60], header[61], header[62], header[63]} = frame[f].previous_esn;
  endtask

  // Checksums over the frame as seen, so ports 6 and 7, whose source address is not defined, are
  // still checked for consistency
  task automatic check_checksums(int f, ref byte unsigned seen [MAX_FRAME]);
    logic [15:0] sum;
    int chunk;
    chunk = frame[f].bytes - 64;
    sum = 0;
    for (int i = 14; i < 34; i += 2) if (i != 24) sum = ones_sum(sum, {seen[i], seen[i + 1]});
    check({seen[24], seen[25]} == ~sum, $sformatf("frame %0d IPv4 checksum %h, expected %h", f, {seen[24], seen[25]}, ~sum));
    sum = 0;
    for (int i = 26; i < 34; i += 2) sum = ones_sum(sum, {seen[i], seen[i + 1]});
    sum = ones_sum(sum, 16'd17);
    sum = ones_sum(sum, 16'(30 + chunk));
    for (int i = 34; i < frame[f].bytes; i += 2)
      if (i != 40) sum = ones_sum(sum, {seen[i], i + 1 < frame[f].bytes ? seen[i + 1] : 8'h00});
    sum = ~sum;
    if (sum == 16'h0000) sum = 16'hFFFF;
    check({seen[40], seen[41]} == sum, $sformatf("frame %0d UDP checksum %h, expected %h", f, {seen[40], seen[41]}, sum));
  endtask

  task automatic compare_frame(int f, ref byte unsigned seen [MAX_FRAME], input string where);
    byte unsigned header [64];
    int port, errors;
    build_header(f, header);
    port = entry[events[frame[f].event_index].destination].port;
    errors = 0;
    for (int i = 0; i < frame[f].bytes; i++) begin
      if (i == 24 || i == 25 || i == 40 || i == 41) continue;
      if (port >= PORTS && (i inside {[6:11]} || i inside {[26:29]})) continue;
      if (seen[i] != expected_byte(f, i, header)) begin
        errors++;
        if (errors <= 3) check(1'b0, $sformatf("%s frame %0d (event %0d packet %0d) byte %0d is %h, expected %h", where, f,
                                                frame[f].event_index, frame[f].packet, i, seen[i], expected_byte(f, i, header)));
      end
    end
    check(errors == 0, $sformatf("%s frame %0d: %0d bytes differ", where, f, errors));
    check_checksums(f, seen);
  endtask

  // Decision inputs, changed only in the cycle after a report so that each decision sees one value
  logic [PORTS-1:0][11:0] room_now;
  logic [DESTINATIONS-1:0] allowed_now;
  int room_mode = 0;       // 0 random near the threshold, 1 all zero, 2 all open

  function automatic bit expect_deferred(int f, output int reason);
    int e, beats;
    destination_t d;
    e = frame[f].event_index;
    d = entry[events[e].destination];
    beats = (frame[f].bytes + 15) / 16;
    reason = 0;
    if (!d.enable || d.port >= PORTS) reason = 1;
    else if (!allowed_now[events[e].destination]) reason = 2;
    else if (int'(room_now[d.port]) < beats + 4) reason = 3;
    return reason != 0;
  endfunction

  task automatic new_decision_inputs();
    for (int p = 0; p < PORTS; p++)
      room_now[p] = room_mode == 1 ? 12'd0 : room_mode == 2 ? 12'd600 : 12'($urandom_range(34, 44));
    for (int d = 0; d < DESTINATIONS; d++) allowed_now[d] = room_mode == 2 || $urandom_range(0, 5) != 0;
  endtask

  // Per-destination sequence numbers and previous ESN, as the frames are reported
  logic [31:0] sequence_count [DESTINATIONS];
  logic [31:0] previous [DESTINATIONS];
  bit seen_before [DESTINATIONS];

  // Monitors
  int report_event = 0, report_packet = 0;
  int direct_queue [$];
  byte unsigned direct_seen [MAX_FRAME];
  int direct_offset = 0;
  byte unsigned stored [EVENTS * 8][MAX_FRAME];
  int stored_words [EVENTS * 8];
  int allocations = 0, closes = 0;
  byte unsigned copy [MAX_FRAME];

  function automatic int frame_of(int e, int k);
    for (int f = 0; f < frames_built; f++)
      if (frame[f].event_index == e && frame[f].packet == k) return f;
    return -1;
  endfunction

  always begin
    @(negedge clk);
    #4;
    cycle++;
    if (!reset) begin

      // allocation and close
      if (allocate_valid && allocate_ready) begin
        event_t ev;
        ev = events[allocations];
        check(allocate_esn == ev.esn && allocate_destination == ev.destination && allocate_packets == 16'(ev.packets)
              && allocate_stride == 9'(STRIDE),
              $sformatf("allocation %0d: ESN %h destination %0d packets %0d stride %0d", allocations, allocate_esn,
                        allocate_destination, allocate_packets, allocate_stride));
        events[allocations].base = allocate_base;
        allocations++;
      end
      if (close_valid) begin
        int last_bytes, words;
        last_bytes = 64 + chunk_of(closes, events[closes].packets - 1);
        words = 2 + (last_bytes + 7) / 8;
        words += words % 2;
        check(close_end == STORE_ADDR_W'(events[closes].base + (events[closes].packets - 1) * STRIDE + words),
              $sformatf("event %0d close_end %h", closes, close_end));
        closes++;
      end

      // report and decision
      if (fresh_valid) begin
        int f, e, reason;
        bit deferred;
        e = report_event;
        f = frames_reported++;
        frame[f].event_index = e;
        frame[f].packet = report_packet;
        frame[f].bytes = 64 + chunk_of(e, report_packet);
        frame[f].sequence_number = sequence_count[events[e].destination];
        frame[f].previous_esn = seen_before[events[e].destination] ? previous[events[e].destination] : events[e].esn;
        frames_built = frames_reported;
        deferred = expect_deferred(f, reason);
        frame[f].deferred = deferred;
        deferred_reason[reason]++;
        if (deferred) deferred_count++;
        else begin
          direct_count++;
          direct_queue.push_back(f);
        end
        check(fresh_frame.esn == events[e].esn && fresh_frame.packet == 16'(report_packet)
              && fresh_frame.packets == 16'(events[e].packets)
              && fresh_frame.last_frame_bytes == 11'(64 + chunk_of(e, events[e].packets - 1))
              && fresh_frame.sequence_number == frame[f].sequence_number
              && fresh_frame.destination == events[e].destination
              && fresh_frame.port == entry[events[e].destination].port,
              $sformatf("fresh_frame %0d: ESN %h packet %0d/%0d last %0d sequence %0d destination %0d port %0d",
                        f, fresh_frame.esn, fresh_frame.packet, fresh_frame.packets, fresh_frame.last_frame_bytes,
                        fresh_frame.sequence_number, fresh_frame.destination, fresh_frame.port));
        check(fresh_frame.deferred == deferred,
              $sformatf("frame %0d (destination %0d, port %0d, %0d beats, room %0d, allowed %0d) deferred %0d, model %0d",
                        f, events[e].destination, entry[events[e].destination].port, (frame[f].bytes + 15) / 16,
                        entry[events[e].destination].port < PORTS ? room_now[entry[events[e].destination].port] : 0,
                        allowed_now[events[e].destination], fresh_frame.deferred, deferred));
        sequence_count[events[e].destination]++;
        if (report_packet == events[e].packets - 1) begin
          previous[events[e].destination] = events[e].esn;
          seen_before[events[e].destination] = 1'b1;
          report_event++;
          report_packet = 0;
        end else report_packet++;
        new_decision_inputs();
      end

      // store beats, placed by address
      if (store_valid && store_ready) begin
        int e, offset, k, f;
        e = -1;
        for (int i = 0; i < allocations; i++)
          if (int'(store_write.addr) >= int'(events[i].base)
              && int'(store_write.addr) < int'(events[i].base) + events[i].packets * STRIDE) e = i;
        check(e >= 0, $sformatf("store beat at %h outside every region", store_write.addr));
        if (e >= 0) begin
          offset = int'(store_write.addr) - int'(events[e].base);
          k = offset / STRIDE;
          offset = offset % STRIDE;
          f = frame_of(e, k);
          check(f >= 0, $sformatf("store beat for event %0d packet %0d ahead of its report", e, k));
          check(store_write.slot == SLOT_W'(events[e].esn), $sformatf("store beat slot %h", store_write.slot));
          if (f >= 0) begin
            if (offset == 0) begin
              check(store_write.data[127:64] == {events[e].esn, 16'(k), 16'(frame[f].bytes)}
                    && store_write.data[63:0] == {events[e].event_number, 2'b00, events[e].destination,
                                                  7'd0, k == events[e].packets - 1, 16'(events[e].packets)},
                    $sformatf("frame %0d descriptor %h", f, store_write.data));
            end else
              for (int i = 0; i < 16; i++)
                if ((offset - 2) * 8 + i < MAX_FRAME) stored[f][(offset - 2) * 8 + i] = store_write.data[127 - 8 * i -: 8];
            stored_words[f] += 2;
            if (store_write.last) begin
              int words;
              words = 2 + (frame[f].bytes + 7) / 8;
              words += words % 2;
              check(stored_words[f] == words && offset + 2 == words,
                    $sformatf("frame %0d stored as %0d words, expected %0d", f, stored_words[f], words));
              for (int i = frame[f].bytes; i < (words - 2) * 8; i++)
                check(stored[f][i] == 0, $sformatf("frame %0d padding byte %0d not zero", f, i));
              copy = stored[f];
              compare_frame(f, copy, "stored");
            end
          end
        end
      end

      // beats to the scheduler, only for frames decided direct
      if (frame_valid && frame_ready) begin
        int f;
        if (direct_queue.size() == 0) check(1'b0, "a beat reaches the scheduler with no direct frame due");
        else begin
          f = direct_queue[0];
          if (direct_offset == 0)
            check(frame_meta.port == PORT_W'(entry[events[frame[f].event_index].destination].port)
                  && frame_meta.destination == events[frame[f].event_index].destination
                  && frame_meta.slot == SLOT_W'(events[frame[f].event_index].esn)
                  && frame_meta.length == 11'(frame[f].bytes),
                  $sformatf("frame %0d meta port %0d destination %0d slot %h length %0d", f, frame_meta.port,
                            frame_meta.destination, frame_meta.slot, frame_meta.length));
          for (int i = 0; i < 16; i++)
            if (direct_offset + i < MAX_FRAME) direct_seen[direct_offset + i] = frame_data[127 - 8 * i -: 8];
          direct_offset += 16;
          if (frame_last) begin
            check(direct_offset == (frame[f].bytes + 15) / 16 * 16,
                  $sformatf("direct frame %0d has %0d beats", f, direct_offset / 16));
            compare_frame(f, direct_seen, "direct");
            void'(direct_queue.pop_front());
            direct_offset = 0;
          end
        end
      end
    end
  end

  // Inputs change at the falling edge
  always @(negedge clk) begin
    direct_room <= room_now;
    direct_allowed <= allowed_now;
    store_ready <= $urandom_range(0, 9) != 0;
    allocate_ready <= $urandom_range(0, 7) != 0;
    frame_ready <= room_mode == 1 ? 1'b0 : $urandom_range(0, 5) != 0;
  end

  // Merger side
  int event_limit = 0;
  logic [STORE_ADDR_W-1:0] next_base = '0;

  initial begin
    @(negedge clk);
    wait (!reset);
    forever begin
      if (events_sent >= event_limit) begin
        @(negedge clk);
        continue;
      end
      event_valid = 1'b1;
      event_desc = '{esn: events[events_sent].esn, event_number: events[events_sent].event_number,
                     destination: events[events_sent].destination, length: 16'(events[events_sent].length)};
      #4;
      while (!event_ready) begin
        @(negedge clk);
        #4;
      end
      @(negedge clk);
      event_valid = 1'b0;
      for (int beat = 0; beat < (events[events_sent].length + 15) / 16; beat++) begin
        while ($urandom_range(0, 7) == 0) begin
          word_valid = 1'b0;
          @(negedge clk);
        end
        word_valid = 1'b1;
        for (int i = 0; i < 16; i++)
          word[127 - 8 * i -: 8] = 16 * beat + i < events[events_sent].length ? event_bytes[events_sent][16 * beat + i] : 8'h00;
        word_last = beat == (events[events_sent].length + 15) / 16 - 1;
        #4;
        while (!word_ready) begin
          @(negedge clk);
          #4;
        end
        @(negedge clk);
      end
      word_valid = 1'b0;
      word_last = 1'b0;
      events_sent++;
    end
  end

  // The store region of each event follows the last, as the index would place it
  always @(negedge clk)
    allocate_base <= STORE_ADDR_W'((allocations * 8 * STRIDE) % STORE_SPAN);

  task automatic wait_events(int limit);
    int waited;
    waited = 0;
    while ((events_sent < event_limit || closes < event_limit || store_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("events stuck: %0d handed over, %0d closed of %0d", events_sent, closes, event_limit));
    repeat (40) @(negedge clk);
  endtask

  initial begin
    config_in = '0;
    config_in.mtu = 11'd576;
    config_in.run_enable = 1'b1;
    config_in.data_udp_port = 16'hC000;
    config_in.control_udp_port = 16'hC001;
    config_in.run_epoch = 8'h5A;
    for (int p = 0; p < PORTS; p++)
      config_in.port_address[p] = '{mac: 48'h02_00_00_00_10_00 + 48'(p), ip: 32'h0A00_0100 + 32'(p)};
    for (int d = 0; d < TABLE; d++) begin
      entry[d].mac = 48'h02_AA_00_00_00_00 + 48'(d * 257);
      entry[d].ip = 32'hC0A8_0000 + 32'(d * 3 + 1);
      entry[d].udp_port = 16'(5000 + d);
      entry[d].port = PORT_W'(d < PORTS ? d : 2);
      entry[d].enable = 1'b1;
    end
    entry[7].enable = 1'b0;
    entry[8].port = 3'd6;
    entry[9].port = 3'd7;
    for (int d = 0; d < DESTINATIONS; d++) begin
      sequence_count[d] = 0;
      seen_before[d] = 1'b0;
    end

    // events of every length class
    for (int e = 0; e < EVENTS; e++) begin
      int pick;
      events[e].esn = 32'hFFFF_FFF0 + 32'(e);
      events[e].event_number = 32'h0001_0000 + 32'(e * 3);
      events[e].destination = DEST_W'($urandom_range(0, TABLE - 1));
      pick = $urandom_range(0, 3);
      events[e].length = 8 * (pick == 0 ? $urandom_range(4, 12) : pick == 1 ? 64 * $urandom_range(1, 5) : $urandom_range(4, MAX_EVENT / 8));
      events[e].packets = (events[e].length + CHUNK - 1) / CHUNK;
      for (int i = 0; i < events[e].length; i++) event_bytes[e][i] = 8'($urandom);
    end

    room_mode = 2;
    new_decision_inputs();
    repeat (5) @(negedge clk);
    reset = 1'b0;
    repeat (200) @(negedge clk);
    for (int d = 0; d < TABLE; d++) begin
      table_write_valid = 1'b1;
      table_write = '{table_id: TABLE_DESTINATION, index: 6'(d), destination: entry[d], assign_destination: '0, bank: 1'b0, weight: '0};
      @(negedge clk);
    end
    table_write_valid = 1'b0;
    repeat (20) @(negedge clk);

    // open direct path, then decisions near the threshold, then no room at all
    event_limit = 30;
    wait_events(200000);
    room_mode = 0;
    new_decision_inputs();
    event_limit = 120;
    wait_events(400000);
    room_mode = 1;
    new_decision_inputs();
    event_limit = EVENTS;
    wait_events(200000);

    check(direct_queue.size() == 0, $sformatf("%0d direct frames never reached the scheduler", direct_queue.size()));
    check(frames_reported == frames_built && frames_reported > 0, "reports");
    for (int e = 0; e < EVENTS; e++)
      for (int k = 0; k < events[e].packets; k++) begin
        int f;
        f = frame_of(e, k);
        check(f >= 0 && stored_words[f] > 0, $sformatf("event %0d packet %0d never reported or stored", e, k));
      end
    check(deferred_reason[1] > 0 && deferred_reason[2] > 0 && deferred_reason[3] > 0 && direct_count > 20,
          "every deferral reason exercised");
    $display("- %0d events, %0d frames, %0d direct, %0d deferred (table %0d, not allowed %0d, room %0d)", closes,
             frames_reported, direct_count, deferred_count, deferred_reason[1], deferred_reason[2], deferred_reason[3]);
    $display("fresh_segmenter spec deferral: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: timeout");
    $display("fresh_segmenter spec deferral: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
