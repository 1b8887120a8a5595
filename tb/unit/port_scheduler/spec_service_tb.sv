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
    return direct_head[p] == direct_tail[p] ? -1 : direct_list[p][direct_head[p]];
  endfunction

  function automatic int service_first(int p);
    return service_head[p] == service_tail[p] ? -1 : service_list[p][service_head[p]];
  endfunction

  typedef struct {
    int id;
    bit dropped;
    longint due;
  } report_t;
  report_t reports [$];

  int passed = 0, failed = 0;
  longint cycle = 0;
  int started [4], completed [4], dropped [4], reports_seen = 0, priority_cases = 0, worst_wait = 0;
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
    frame[id].length = length;
    frame[id].offered = -1;
    frame[id].stream_order = -1;
    frame[id].done = -1;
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

  task automatic expect_drop(int id);
    reports.push_back('{id: id, dropped: 1'b1, due: cycle + DROP_BOUND});
    frame[id].done = cycle;
    dropped[frame[id].kind]++;
  endtask

  // Inputs change at the falling edge, and we look at every handshake 1 ns before the rising edge
  // where it happens.
  `define SAMPLE begin @(negedge clk); #4; end

  // Direct frames from the segmenter side
  int direct_to_send = 0;
  int direct_port_bias = -1;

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
      id = new_frame(port, FRAME_DIRECT, random_length());
      while (state[port] != RUNNING || direct_room[port] < 12'(beats_of(id) + 4)) @(negedge clk);
      for (int beat = 0; beat < beats_of(id); beat++) begin
        while ($urandom_range(0, 3) == 0) begin
          frame_valid = 1'b0;
          @(negedge clk);
        end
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
          if (state[port] == RUNNING) direct_list[port][direct_tail[port]++] = id;
          else expect_drop(id);
        end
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

  initial begin
    int id, port, held;
    frame_class_t kind;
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
      id = new_frame(port, kind, kind == FRAME_NOTICE ? $urandom_range(72, 180) : random_length());
      frame[id].stream_order = service_count;
      stream_frame[service_count++] = id;
      for (int beat = 0; beat < beats_of(id); beat++) begin
        while ($urandom_range(0, 5) == 0) begin
          service_valid = 1'b0;
          @(negedge clk);
        end
        service_valid = 1'b1;
        service_data = beat_of(id, beat);
        service_last = beat == beats_of(id) - 1;
        service_meta = '{port: PORT_W'(port), destination: frame[id].destination, slot: frame[id].slot,
                         length: 11'(frame[id].length)};
        service_class = kind;
        #4;
        if (beat == 0 && frame[id].offered < 0) begin
          frame[id].offered = cycle;
          if (state[port] == IN_RESET) expect_drop(id);
          else service_list[port][service_tail[port]++] = id;
        end
        held = 0;
        while (!service_ready) begin
          held = state[port] == IN_RESET ? held + 1 : 0;
          check(held < 16, $sformatf("service frame %0d beat %0d for port %0d in reset not taken", id, beat, port));
          @(negedge clk);
          #4;
        end
        @(negedge clk);
      end
      service_valid = 1'b0;
      service_to_send--;
    end
  end

  // MACs
  always @(negedge clk)
    for (int p = 0; p < PORTS; p++)
      tx_ready[p] <= state[p] != IN_RESET && $urandom_range(0, 99) < ready_percent[p];

  // Port monitors
  int current [PORTS];
  int previous [PORTS];
  int offset [PORTS];

  task automatic start_frame(int p, int id);
    int wait_cycles;
    bit direct;
    direct = direct_first(p) == id;
    check(direct || service_first(p) == id,
          $sformatf("port %0d starts frame %0h, expected direct %0d or service %0d", p, id, direct_first(p),
                    service_first(p)));

    // After a bad start we take the port's next direct frame as the one damaged and skip its bytes,
    // so one fault is reported once.
    if (!direct && service_first(p) != id) begin
      $display("- port %0d: bad start after frame %0d (%s, %0d bytes)", p, previous[p], frame[previous[p]].kind.name(),
               previous[p] >= 0 ? frame[previous[p]].length : 0);
      current[p] = direct_first(p) >= 0 ? direct_first(p) : service_first(p);
      if (direct_first(p) >= 0) direct_head[p]++;
      else if (service_first(p) >= 0) service_head[p]++;
      offset[p] = -1;
      return;
    end
    if (direct) direct_head[p]++;
    else service_head[p]++;
    previous[p] = id;
    current[p] = id;
    offset[p] = 0;
    started[frame[id].kind]++;

    // A waiting service frame goes ahead of the port's direct frames. We count its wait from the
    // later of its offer and the end of the service frame before it, which may hold the stream.
    if (direct && service_first(p) >= 0) begin
      int waiting, order;
      longint available;
      waiting = service_first(p);
      order = frame[waiting].stream_order;
      available = frame[waiting].offered;
      if (order > 0) available = frame[stream_frame[order - 1]].done < 0 ? cycle
                                 : (frame[stream_frame[order - 1]].done > available ? frame[stream_frame[order - 1]].done : available);
      wait_cycles = int'(cycle - available);
      check(wait_cycles <= LATENCY,
            $sformatf("port %0d starts direct frame %0d while service frame %0d has waited %0d cycles",
                      p, id, waiting, wait_cycles));
    end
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
        if (current[p] < 0) start_frame(p, int'(tx_data[p][63:32]));
        if (tx_ready[p] && current[p] >= 0) begin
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
            reports.push_back('{id: id, dropped: 1'b0, due: cycle + REPORT_BOUND});
            frame[id].done = cycle;
            completed[frame[id].kind]++;
            current[p] = -1;
          end
        end
      end
    end

    // sent channel, matched to the oldest frame with the same slot, destination and class
    if (!reset && sent_valid) begin
      int found;
      found = -1;
      reports_seen++;
      foreach (reports[i])
        if (found < 0 && frame[reports[i].id].slot == sent_slot && frame[reports[i].id].destination == sent_destination
            && frame[reports[i].id].kind == sent_class && reports[i].dropped == sent_dropped)
          found = i;
      check(found >= 0, $sformatf("sent report slot %0d destination %0d class %s dropped %0d matches no frame",
                                  sent_slot, sent_destination, sent_class.name(), sent_dropped));
      if (found >= 0) reports.delete(found);
    end
    foreach (reports[i])
      if (reports[i].due == cycle)
        check(1'b0, $sformatf("no sent report for frame %0d (%s, port %0d, dropped %0d)", reports[i].id,
                              frame[reports[i].id].kind.name(), frame[reports[i].id].port, reports[i].dropped));
  end

  // Port reset, with every frame of the port not yet through the MAC dropped
  task automatic port_reset_pulse(int p, int cycles);
    @(negedge clk);
    state[p] = IN_RESET;
    port_reset[p] = 1'b1;
    if (current[p] >= 0) expect_drop(current[p]);
    current[p] = -1;
    while (direct_first(p) >= 0) expect_drop(direct_list[p][direct_head[p]++]);
    while (service_first(p) >= 0) expect_drop(service_list[p][service_head[p]++]);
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

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((direct_to_send > 0 || service_to_send > 0 || reports.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("traffic did not drain: %0d direct, %0d service, %0d reports left",
                                    direct_to_send, service_to_send, reports.size()));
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

    for (int k = 1; k < 4; k++)
      $display("- %-14s started %0d completed %0d dropped %0d", frame_class_t'(k), started[k], completed[k], dropped[k]);
    $display("- %-14s started %0d completed %0d dropped %0d", FRAME_DIRECT, started[0], completed[0], dropped[0]);
    $display("- %0d reports, %0d service frames ahead of older direct frames, longest service wait %0d cycles",
             reports_seen, priority_cases, worst_wait);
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
