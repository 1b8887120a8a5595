// Port scheduler service stream, sent channel and port resets against a reference model
`timescale 1ns/1ps
module spec_service_tb;
  import evb_pkg::*;

  localparam int FRAMES = 6000;
  localparam int MAX_BYTES = 1514;
  localparam int LATENCY = 8;          // cycles from a service offer to the port's choice
  localparam int REPORT_BOUND = 400;   // cycles from a frame's last word to its sent report
  localparam int DROP_BOUND = 4000;    // cycles from a port reset to the reports of its dropped frames

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = ~clk;

  logic [PORTS-1:0] port_reset = '0;
  logic [PORTS-1:0][11:0] direct_room;
  logic frame_valid = 1'b0, frame_ready, frame_last = 1'b0;
  logic [127:0] frame_data = '0;
  frame_meta_t frame_meta = '0;
  logic service_valid = 1'b0, service_ready, service_last = 1'b0;
  logic [127:0] service_data = '0;
  frame_meta_t service_meta = '0;
  frame_class_t service_class = FRAME_DEFERRED;
  logic [PORTS-1:0] service_waiting = '0, service_resend = '0, service_claim = '0, service_open;
  logic [PORTS-1:0] tx_valid, tx_last;
  logic [PORTS-1:0] tx_ready = '0;
  logic [PORTS-1:0][63:0] tx_data;
  logic [PORTS-1:0][2:0] tx_last_bytes;
  logic sent_valid, sent_dropped;
  logic [SLOT_W-1:0] sent_slot;
  logic [DEST_W-1:0] sent_destination;
  frame_class_t sent_class;
  logic [PORTS-1:0] count_frame;

  port_scheduler dut (.*);

  // Frames as offered, the first four bytes carry the frame's number
  typedef struct {
    int port;
    frame_class_t kind;
    logic [SLOT_W-1:0] slot;
    logic [DEST_W-1:0] destination;
    int length;
    longint offered;                  // cycle of the first beat offered
    int stream_order;                 // position in the service stream
    longint done;                     // cycle its last word entered the MAC, or it was dropped
    bit in_port;                      // beat 2 taken, so beat 0 has left the scheduler's input buffer
    bit either;                       // a port reset leaves open whether it is sent or dropped
    bit settled;                      // started at the MAC or known dropped, out of its port's list
  } frame_t;

  frame_t frame [FRAMES];
  byte unsigned body [FRAMES][MAX_BYTES];
  int frames = 0;

  // Frames accepted for each port and not yet started, in order. We keep them in plain arrays,
  // because Verilator mishandles an array of queues.
  int direct_list [PORTS][FRAMES];
  int service_list [PORTS][FRAMES];
  int direct_head [PORTS], direct_tail [PORTS], service_head [PORTS], service_tail [PORTS];

  function automatic int direct_first(int p);
    for (int i = direct_head[p]; i < direct_tail[p]; i++)
      if (!frame[direct_list[p][i]].settled) return direct_list[p][i];
    return -1;
  endfunction

  function automatic int service_first(int p);
    for (int i = service_head[p]; i < service_tail[p]; i++)
      if (!frame[service_list[p][i]].settled) return service_list[p][i];
    return -1;
  endfunction

  // Expected sent reports. An open one (either) stands for a frame that may still be sent or
  // be reported dropped, and it matches only a dropped report.
  typedef enum {SENT, DROPPED, EITHER} outcome_t;
  typedef struct {
    int id;
    outcome_t outcome;
    longint due;                      // -1 for an open report
  } report_t;
  report_t reports [$];

  // Notices all carry slot 0, so two notices waiting for their reports never share a destination.
  // That keeps every report matched to exactly one frame.
  int notice_pending [64];

  int passed = 0, failed = 0;
  longint cycle = 0;
  int started [4], completed [4], dropped [4], reports_seen = 0, priority_cases = 0, worst_wait = 0, open_cases = 0, open_sent = 0;
  int last_service_started = -1;
  int service_count = 0;
  int stream_frame [FRAMES];

  typedef enum {RUNNING, IN_RESET, DRAINING} port_state_t;
  port_state_t state [PORTS];
  int ready_percent [PORTS];

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 30) $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic int new_frame(int port, frame_class_t kind, int length);
    int id;
    id = frames++;
    frame[id].port = port;
    frame[id].kind = kind;
    frame[id].slot = kind == FRAME_NOTICE ? '0 : SLOT_W'(id % 4095 + 1);
    frame[id].destination = DEST_W'($urandom_range(0, 63));
    if (kind == FRAME_NOTICE) begin
      while (notice_pending[frame[id].destination] > 0) frame[id].destination = DEST_W'($urandom_range(0, 63));
      notice_pending[frame[id].destination]++;
    end
    frame[id].length = length;
    frame[id].offered = -1;
    frame[id].stream_order = -1;
    frame[id].done = -1;
    frame[id].in_port = 1'b0;
    frame[id].either = 1'b0;
    frame[id].settled = 1'b0;
    for (int i = 0; i < MAX_BYTES; i++) body[id][i] = 8'($urandom);
    {body[id][0], body[id][1], body[id][2], body[id][3]} = 32'(id);
    return id;
  endfunction

  function automatic logic [127:0] beat_of(int id, int beat);
    logic [127:0] data;
    for (int i = 0; i < 16; i++)
      data[127 - 8 * i -: 8] = 16 * beat + i < frame[id].length ? body[id][16 * beat + i] : 8'($urandom);
    return data;
  endfunction

  function automatic int beats_of(int id);
    return (frame[id].length + 15) / 16;
  endfunction

  function automatic int random_length();
    int pick;
    pick = $urandom_range(0, 19);
    if (pick == 0) return MAX_BYTES;
    if (pick < 4) return $urandom_range(72, 90);
    return $urandom_range(72, 600);
  endfunction

  // A frame that must be reported dropped, in place of an open report if it had one
  task automatic expect_drop(int id);
    foreach (reports[i])
      if (reports[i].id == id && reports[i].outcome == EITHER) begin
        reports.delete(i);
        break;
      end
    reports.push_back('{id: id, outcome: DROPPED, due: cycle + DROP_BOUND});
    frame[id].settled = 1'b1;
    frame[id].done = cycle;
  endtask

  task automatic leave_open(int id);
    if (!frame[id].either) begin
      frame[id].either = 1'b1;
      open_cases++;
      reports.push_back('{id: id, outcome: EITHER, due: -1});
    end
  endtask

  // Where a port reset meets a frame. The scheduler decides when the frame's first beat leaves
  // its input buffer, which we do not see, so a frame still on its way in may go either way.
  task automatic meet_reset(int id);
    if (frame[id].in_port) expect_drop(id);
    else leave_open(id);
  endtask

  // after beat 2 is taken, beat 0 has left the input buffer
  task automatic beat_two_taken(int id);
    frame[id].in_port = 1'b1;
    if (state[frame[id].port] == IN_RESET && !frame[id].settled) expect_drop(id);
  endtask

  // Inputs change at the falling edge, and we look at every handshake 1 ns before the rising edge
  // where it happens.
  `define SAMPLE begin @(negedge clk); #4; end

  // Direct frames from the segmenter side
  int direct_to_send = 0;
  int direct_port_bias = -1;
  int direct_port_list [$];
  bit hold_mid_frame = 1'b0;           // both senders pause before beat 3 while this is set
  bit direct_paused = 1'b0, service_paused = 1'b0;

  initial begin
    int id, port;
    @(negedge clk);
    wait (!reset);
    forever begin
      if (direct_to_send == 0) begin
        @(negedge clk);
        continue;
      end
      port = direct_port_bias >= 0 && $urandom_range(0, 3) != 0 ? direct_port_bias : $urandom_range(0, PORTS - 1);
      if (direct_port_list.size() > 0) port = direct_port_list.pop_front();
      id = new_frame(port, FRAME_DIRECT, random_length());
      while (state[port] != RUNNING || direct_room[port] < 12'(beats_of(id) + 4)) @(negedge clk);
      for (int beat = 0; beat < beats_of(id); beat++) begin
        while ($urandom_range(0, 3) == 0) begin
          frame_valid = 1'b0;
          @(negedge clk);
        end
        while (hold_mid_frame && beat == 3) begin
          frame_valid = 1'b0;
          direct_paused = 1'b1;
          @(negedge clk);
        end
        direct_paused = 1'b0;
        frame_valid = 1'b1;
        frame_data = beat_of(id, beat);
        frame_last = beat == beats_of(id) - 1;
        frame_meta = '{port: PORT_W'(port), destination: frame[id].destination, slot: frame[id].slot,
                       length: 11'(frame[id].length)};
        #4;
        while (!frame_ready) begin
          @(negedge clk);
          #4;
        end
        if (beat == 0) begin
          frame[id].offered = cycle;
          direct_list[port][direct_tail[port]++] = id;
          if (state[port] != RUNNING) leave_open(id);
        end
        if (beat == 2) beat_two_taken(id);
        @(negedge clk);
      end
      frame_valid = 1'b0;
      frame_meta = '0;
      direct_to_send--;
    end
  end

  // Service frames, one stream for every port
  int service_to_send = 0;
  int service_port_list [$];           // ports to use in turn before random ones
  frame_class_t service_kind_list [$]; // and classes
  int stream_taken = -1;               // stream order of the last frame whose last beat was taken

  initial begin
    int id, port, held, head;
    int pushed [2];                    // frames of the last two beats taken, the older first
    frame_class_t kind;
    pushed = '{-1, -1};
    @(negedge clk);
    wait (!reset);
    forever begin
      if (service_to_send == 0) begin
        @(negedge clk);
        continue;
      end
      do begin
        port = service_port_list.size() > 0 ? service_port_list[0] : $urandom_range(0, PORTS - 1);
        if (state[port] == DRAINING) begin
          if (service_port_list.size() > 0) void'(service_port_list.pop_front());
          @(negedge clk);
        end
      end while (state[port] == DRAINING);
      if (service_port_list.size() > 0) void'(service_port_list.pop_front());
      kind = frame_class_t'($urandom_range(1, 3));
      if (service_kind_list.size() > 0) kind = service_kind_list.pop_front();
      id = new_frame(port, kind, kind == FRAME_NOTICE ? $urandom_range(72, 180) : random_length());
      frame[id].stream_order = service_count;
      stream_frame[service_count++] = id;
      for (int beat = 0; beat < beats_of(id); beat++) begin
        while ($urandom_range(0, 5) == 0) begin
          service_valid = 1'b0;
          @(negedge clk);
        end
        while (hold_mid_frame && beat == 3) begin
          service_valid = 1'b0;
          service_paused = 1'b1;
          @(negedge clk);
        end
        service_paused = 1'b0;
        service_valid = 1'b1;
        service_data = beat_of(id, beat);
        service_last = beat == beats_of(id) - 1;
        service_meta = '{port: PORT_W'(port), destination: frame[id].destination, slot: frame[id].slot,
                         length: 11'(frame[id].length)};
        service_class = kind;
        #4;
        if (beat == 0 && frame[id].offered < 0) begin
          frame[id].offered = cycle;
          service_list[port][service_tail[port]++] = id;
          if (state[port] != RUNNING) leave_open(id);
        end

        // While the stream waits, the input buffer holds the last two beats taken, and the older
        // one is at its head. A head beat whose port is in reset must be taken and dropped.
        held = 0;
        while (!service_ready) begin
          head = pushed[0];
          held = head >= 0 && state[frame[head].port] == IN_RESET ? held + 1 : 0;
          check(held < 16, $sformatf("service frame %0d for port %0d in reset holds the stream", head,
                                     head >= 0 ? frame[head].port : -1));
          @(negedge clk);
          #4;
        end
        pushed = '{pushed[1], id};
        if (beat == 2) beat_two_taken(id);
        if (beat == beats_of(id) - 1) stream_taken = frame[id].stream_order;
        @(negedge clk);
      end
      service_valid = 1'b0;
      service_to_send--;
    end
  end

  // MACs. They follow the port state 1 ns after the falling edge, so tx_ready is low in the first
  // cycle of a port reset, as the MAC's own reset makes it.
  always begin
    @(negedge clk);
    #1;
    for (int p = 0; p < PORTS; p++)
      tx_ready[p] = state[p] != IN_RESET && $urandom_range(0, 99) < ready_percent[p];
  end

  // Port monitors
  int current [PORTS];
  int previous [PORTS];
  int offset [PORTS];

  // A frame may start only as the first unsettled frame of its port's direct or service list, or
  // after open frames that are then known to be dropped.
  function automatic int position_of(int p, int id, bit direct);
    int length, entry;
    length = direct ? direct_tail[p] : service_tail[p];
    for (int i = direct ? direct_head[p] : service_head[p]; i < length; i++) begin
      entry = direct ? direct_list[p][i] : service_list[p][i];
      if (entry == id) return i;
      if (!frame[entry].settled && !frame[entry].either) return -1;
    end
    return -1;
  endfunction

  task automatic take_from_list(int p, int id, bit direct, int position);
    int entry;
    for (int i = direct ? direct_head[p] : service_head[p]; i < position; i++) begin
      entry = direct ? direct_list[p][i] : service_list[p][i];
      if (!frame[entry].settled) expect_drop(entry);
    end
    if (direct) direct_head[p] = position + 1;
    else service_head[p] = position + 1;
    if (frame[id].either) open_sent++;
    foreach (reports[i])
      if (reports[i].id == id && reports[i].outcome == EITHER) begin
        reports.delete(i);
        break;
      end
    frame[id].settled = 1'b1;
  endtask

  function automatic bit listed(int p, int id);
    if (id < 0 || id >= frames || frame[id].port != p || frame[id].settled || frame[id].offered < 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic start_frame(int p, int id);
    int wait_cycles, direct_position, service_position, waiting;
    bit direct;
    direct_position = position_of(p, id, 1'b1);
    service_position = direct_position >= 0 ? -1 : position_of(p, id, 1'b0);
    direct = direct_position >= 0;
    check(direct || service_position >= 0,
          $sformatf("port %0d starts frame %0d, expected direct %0d or service %0d", p, id, direct_first(p),
                    service_first(p)));

    // After a bad start we follow the frame if it is one of the port's own, out of order, and
    // otherwise skip to its last word, so one fault is reported once.
    if (!direct && service_position < 0) begin
      $display("- port %0d: bad start after frame %0d (%s, %0d bytes)", p, previous[p], frame[previous[p]].kind.name(),
               frame[previous[p]].length);
      if (listed(p, id)) begin
        frame[id].settled = 1'b1;
        foreach (reports[i])
          if (reports[i].id == id && reports[i].outcome == EITHER) begin
            reports.delete(i);
            break;
          end
        current[p] = id;
        offset[p] = 0;
      end else begin
        current[p] = -2;
        offset[p] = -1;
      end
      return;
    end

    // A waiting service frame goes ahead of the port's direct frames. We count its wait from the
    // later of its offer and the end of the service frame before it, which may hold the stream.
    // An open service frame may already have been dropped, so it is left out.
    waiting = service_first(p);
    if (direct && waiting >= 0 && !frame[waiting].either) begin
      int order;
      longint available;
      order = frame[waiting].stream_order;
      available = frame[waiting].offered;
      if (order > 0) available = frame[stream_frame[order - 1]].done < 0 ? cycle
                                 : (frame[stream_frame[order - 1]].done > available ? frame[stream_frame[order - 1]].done : available);
      wait_cycles = int'(cycle - available);
      check(wait_cycles <= LATENCY,
            $sformatf("port %0d starts direct frame %0d while service frame %0d has waited %0d cycles",
                      p, id, waiting, wait_cycles));
    end

    take_from_list(p, id, direct, direct ? direct_position : service_position);
    previous[p] = id;
    current[p] = id;
    offset[p] = 0;
    started[frame[id].kind]++;

    if (!direct) begin
      if (direct_first(p) >= 0 && frame[direct_first(p)].offered < frame[id].offered) priority_cases++;
      wait_cycles = int'(cycle - frame[id].offered);
      if (wait_cycles > worst_wait) worst_wait = wait_cycles;
      check(frame[id].stream_order > last_service_started,
            $sformatf("service frame %0d starts out of stream order", id));
      last_service_started = frame[id].stream_order;
    end
  endtask

  always begin
    `SAMPLE
    cycle++;
    if (!reset) for (int p = 0; p < PORTS; p++) begin
      if (state[p] == IN_RESET) begin
        current[p] = -1;
      end else if (tx_valid[p]) begin
        if (current[p] == -1) start_frame(p, int'(tx_data[p][63:32]));
        if (tx_ready[p] && current[p] == -2) begin
          if (tx_last[p]) current[p] = -1;
        end else if (tx_ready[p] && current[p] >= 0) begin
          int id, count;
          id = current[p];
          count = tx_last[p] ? int'(tx_last_bytes[p]) + 1 : 8;
          if (offset[p] >= 0) for (int i = 0; i < count; i++)
            check(offset[p] + i < frame[id].length && tx_data[p][63 - 8 * i -: 8] == body[id][offset[p] + i],
                  $sformatf("port %0d frame %0d byte %0d", p, id, offset[p] + i));
          if (offset[p] >= 0) offset[p] += 8;
          if (tx_last[p]) begin
            check(offset[p] < 0 || offset[p] - 8 + count == frame[id].length,
                  $sformatf("port %0d frame %0d ends at %0d bytes, length %0d", p, id, offset[p] - 8 + count,
                            frame[id].length));
            reports.push_back('{id: id, outcome: SENT, due: cycle + REPORT_BOUND});
            frame[id].done = cycle;
            completed[frame[id].kind]++;
            current[p] = -1;
          end
        end
      end
    end

    // sent channel, matched to the oldest frame with the same slot, destination and class
    if (!reset && sent_valid) begin
      int found, id;
      found = -1;
      reports_seen++;
      foreach (reports[i]) begin
        id = reports[i].id;
        if (found < 0 && frame[id].slot == sent_slot && frame[id].destination == sent_destination
            && frame[id].kind == sent_class && (sent_dropped ? reports[i].outcome != SENT : reports[i].outcome == SENT))
          found = i;
      end
      check(found >= 0, $sformatf("sent report slot %0d destination %0d class %s dropped %0d matches no frame",
                                  sent_slot, sent_destination, sent_class.name(), sent_dropped));
      if (found >= 0) begin
        id = reports[found].id;
        if (sent_dropped) begin
          dropped[frame[id].kind]++;
          frame[id].settled = 1'b1;
          if (frame[id].done < 0) frame[id].done = cycle;
        end
        if (frame[id].kind == FRAME_NOTICE) notice_pending[frame[id].destination]--;
        reports.delete(found);
      end
    end
    foreach (reports[i])
      if (reports[i].due == cycle)
        check(1'b0, $sformatf("no sent report for frame %0d (%s, port %0d, %s)", reports[i].id,
                              frame[reports[i].id].kind.name(), frame[reports[i].id].port, reports[i].outcome.name()));
  end

  // Port reset, with every frame of the port not yet through the MAC dropped
  task automatic port_reset_pulse(int p, int cycles);
    @(negedge clk);
    state[p] = IN_RESET;
    port_reset[p] = 1'b1;
    if (current[p] >= 0) expect_drop(current[p]);
    current[p] = -1;
    for (int i = direct_head[p]; i < direct_tail[p]; i++)
      if (!frame[direct_list[p][i]].settled) meet_reset(direct_list[p][i]);
    for (int i = service_head[p]; i < service_tail[p]; i++)
      if (!frame[service_list[p][i]].settled) meet_reset(service_list[p][i]);
    repeat (cycles) @(negedge clk);
    port_reset[p] = 1'b0;
    state[p] = DRAINING;
    do begin
      @(negedge clk);
      #1;
    end while (direct_room[p] == 0);
    @(negedge clk);
    state[p] = RUNNING;
  endtask

  function automatic bit ports_busy();
    for (int p = 0; p < PORTS; p++)
      if (current[p] != -1 || direct_first(p) >= 0 || service_first(p) >= 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((direct_to_send > 0 || service_to_send > 0 || reports.size() > 0 || ports_busy()) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("traffic did not drain: %0d direct, %0d service, %0d reports left",
                                    direct_to_send, service_to_send, reports.size()));
    foreach (reports[i])
      if (i < 4) $display("- no report yet for frame %0d (%s, port %0d, %s)", reports[i].id,
                          frame[reports[i].id].kind.name(), frame[reports[i].id].port, reports[i].outcome.name());
  endtask

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      state[p] = RUNNING;
      ready_percent[p] = 80;
      current[p] = -1;
      previous[p] = 0;
      direct_head[p] = 0;
      direct_tail[p] = 0;
      service_head[p] = 0;
      service_tail[p] = 0;
    end
    repeat (5) @(negedge clk);
    reset = 1'b0;
    repeat (20) @(negedge clk);

    // mixed traffic
    direct_to_send = 300;
    service_to_send = 150;
    for (int p = 0; p < PORTS; p++) ready_percent[p] = $urandom_range(30, 100);
    wait_idle(400000);

    // a backlog of direct frames on port 2, then service frames for it
    ready_percent[2] = 10;
    direct_port_bias = 2;
    direct_to_send = 60;
    repeat (2000) @(negedge clk);
    for (int i = 0; i < 12; i++) service_port_list.push_back(2);
    service_to_send = 12;
    repeat (3000) @(negedge clk);
    ready_percent[2] = 90;
    wait_idle(200000);
    direct_port_bias = -1;

    // port 0 stalls mid-frame while service frames for ports 0 and 1 wait behind each other
    ready_percent[0] = 0;
    service_port_list = {0, 1, 1, 0, 1};
    service_to_send = 5;
    repeat (600) @(negedge clk);
    check(service_to_send >= 4, "service frames behind port 0 must wait while port 0 is stalled");
    ready_percent[0] = 80;
    wait_idle(100000);

    // port resets under traffic, with service frames for the port in reset
    for (int r = 0; r < 12; r++) begin
      int p;
      p = $urandom_range(0, PORTS - 1);
      direct_to_send = 40;
      service_to_send = 30;
      repeat ($urandom_range(100, 1500)) @(negedge clk);
      fork
        port_reset_pulse(p, $urandom_range(60, 300));
        begin
          for (int i = 0; i < 6; i++) service_port_list.push_back(i % 2 == 0 ? p : (p + 1) % PORTS);
        end
      join
      wait_idle(200000);
    end

    // A direct and a service frame for one port pause before beat 3 until after a whole port
    // reset, with their first beats long gone from the input. Both are dropped, and their last
    // beats, offered after the drain, must not reach the port.
    begin
      int p;
      p = $urandom_range(0, PORTS - 1);
      hold_mid_frame = 1'b1;
      direct_port_list = {p};
      service_port_list = {p};
      direct_to_send = 1;
      service_to_send = 1;
      wait (direct_paused && service_paused);
      repeat (200) @(negedge clk);
      port_reset_pulse(p, $urandom_range(60, 300));
      repeat (20) @(negedge clk);
      hold_mid_frame = 1'b0;
      wait_idle(100000);
    end

    // A service frame for a port in reset, offered behind the last beat of a frame for a port
    // whose MAC stalls just then. It reaches the head of the service input only after the
    // reset and the drain, so the scheduler may send it.
    begin
      int p, q, order;
      p = $urandom_range(0, PORTS - 1);
      q = (p + 1) % PORTS;
      ready_percent[q] = 100;
      service_port_list = {q, p};
      service_kind_list = {FRAME_RESEND, FRAME_DEFERRED};
      order = service_count;
      service_to_send = 2;
      wait (stream_taken == order);
      ready_percent[q] = 0;
      port_reset_pulse(p, $urandom_range(60, 300));
      repeat (20) @(negedge clk);
      ready_percent[q] = 80;
      wait_idle(100000);
    end

    // one service frame of each class for a port held in reset, on an idle stream, so each
    // is taken and dropped while the reset lasts
    begin
      int p;
      p = $urandom_range(0, PORTS - 1);
      fork
        port_reset_pulse(p, 1000);
        begin
          repeat (20) @(negedge clk);
          service_port_list = {p, p, p};
          service_kind_list = {FRAME_DEFERRED, FRAME_RESEND, FRAME_NOTICE};
          service_to_send = 3;
        end
      join
      wait_idle(100000);
    end

    for (int k = 0; k < 4; k++) begin
      frame_class_t kind;
      kind = frame_class_t'(k);
      $display("- %-14s started %0d completed %0d dropped %0d", kind.name(), started[k], completed[k], dropped[k]);
    end
    $display("- %0d reports, %0d service frames ahead of older direct frames, longest service wait %0d cycles",
             reports_seen, priority_cases, worst_wait);
    $display("- %0d frames met a port reset on their way in, %0d of them sent", open_cases, open_sent);
    check(priority_cases > 10, "the priority case must have been exercised");
    for (int k = 0; k < 4; k++) check(completed[k] > 20 && dropped[k] > 0, $sformatf("class %0d exercised", k));
    for (int p = 0; p < PORTS; p++)
      check(direct_first(p) < 0 && service_first(p) < 0, $sformatf("port %0d left frames behind", p));
    $display("port_scheduler spec service: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL: timeout");
    $display("port_scheduler spec service: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
