// Credit engine's sent FIFO fed by the real port scheduler at its fastest
`timescale 1ns/1ps
module tb_sent_fifo;
  import evb_pkg::*;

  int passed = 0, failed = 0;

  logic clk = 0;
  logic reset = 1;
  always #5 clk = !clk;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic void check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 100) $display("FAIL @%0d: %s", cycle, what);
    end
  endfunction

  // ---------------------------------------------------------------------------------------
  // Units

  logic [PORTS-1:0] port_reset = '0;
  logic [PORTS-1:0][11:0] direct_room;
  logic frame_valid = 0, frame_ready, frame_last = 0;
  logic [127:0] frame_data = '0;
  frame_meta_t frame_meta = '0;

  logic service_valid = 0, service_ready, service_last = 0;
  logic [127:0] service_data = '0;
  frame_meta_t service_meta = '0;
  frame_class_t service_class = FRAME_DEFERRED;
  logic [PORTS-1:0] service_waiting = '0, service_claim = '0, service_open;

  logic [PORTS-1:0] tx_valid, tx_ready = '0, tx_last;
  logic [PORTS-1:0][63:0] tx_data;
  logic [PORTS-1:0][2:0] tx_last_bytes;

  logic sent_valid, sent_dropped;
  logic [SLOT_W-1:0] sent_slot;
  logic [DEST_W-1:0] sent_destination;
  frame_class_t sent_class;

  port_scheduler scheduler (
    .clk, .reset, .port_reset,
    .direct_room, .frame_valid, .frame_ready, .frame_data, .frame_last, .frame_meta,
    .service_valid, .service_ready, .service_data, .service_last, .service_meta, .service_class,
    .service_waiting, .service_resend('0), .service_claim, .service_open,
    .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_last_bytes,
    .sent_valid, .sent_slot, .sent_destination, .sent_class, .sent_dropped,
    .count_frame());

  logic fresh_valid = 0;
  fresh_frame_t fresh_frame = '0;
  logic credit_valid = 0, credit_ready;
  logic [DEST_W-1:0] credit_destination = '0;
  logic [31:0] credit_limit = '0;
  logic [DESTINATIONS-1:0] direct_allowed;
  logic status_request = 0, status_valid;
  logic [DEST_W-1:0] status_destination = '0;
  logic [31:0] status_handed;

  credit_engine engine (
    .clk, .reset, .enabled('1), .same_port('1),
    .fresh_valid, .fresh_frame,
    .sent_valid, .sent_destination, .sent_class,
    .step_valid(1'b0), .step_ready(), .step_destination('0), .step_pass(1'b0), .step_fetch(1'b0),
    .step_charge(1'b0), .step_drop(1'b0), .step_cursor_slot('0), .step_cursor_packet('0),
    .credit_valid, .credit_ready, .credit_destination, .credit_limit,
    .direct_allowed, .fetch_open(), .pending(), .deferred(), .idle(),
    .cursor_destination('0), .cursor_slot(), .cursor_packet(),
    .status_request, .status_destination, .status_valid, .status_handed, .status_limit());

  // ---------------------------------------------------------------------------------------
  // Traffic plan
  //
  // Destinations 0 to 23 have credit and go direct, four to a port (port = destination mod 6).
  // Destinations 32 to 63 never get credit, so their frames are always deferred, and the
  // service frames are deferred frames of destinations 36 to 59.

  localparam int FRAME_BEATS = 5;              // the shortest frame
  localparam int FRAME_BYTES = 80;
  localparam int CREDITED = 24;
  localparam int EMPTY_ROOM = 510;             // direct_room of an empty queue
  localparam int FILL_BEATS = 60;              // queued per port before the resets
  localparam int RESET_CYCLES = 8;

  int sent_bound = 13;                         // the depth derived for the FIFO
  int reach = 3;                               // the sweep must drive it at least this deep
  bit ignore_room = 0;                         // direct frames into ports in reset, which the segmenter never sends

  typedef enum {SEGMENTER_OFF, SEGMENTER_FILL, SEGMENTER_RESET} segmenter_mode_t;
  segmenter_mode_t segmenter_mode = SEGMENTER_OFF;
  bit service_on = 0;
  int next_reset_port = -1;                    // the segmenter aims a direct frame at it
  int fill_port = 0;
  int credited_turn [PORTS];
  int deferred_turn = 0;
  int service_turn = 0;
  int slot_counter = 0;

  // ---------------------------------------------------------------------------------------
  // Segmenter: one decision at least every five cycles, reported in the cycle after it, with
  // the frame's beats one a cycle from then. A direct frame needs room for all its beats and
  // the destination's direct_allowed.

  int since_decision = 100;
  int beats_left = 0;
  frame_meta_t current_meta;

  function automatic bit direct_ok(input int port, input int destination);
    return int'(direct_room[port]) >= FRAME_BEATS && direct_allowed[destination];
  endfunction

  function automatic int credited_destination(input int port);
    return port + PORTS * (credited_turn[port] % (CREDITED / PORTS));
  endfunction

  always @(posedge clk) begin
    fresh_valid <= 1'b0;
    if (reset) begin
      frame_valid <= 1'b0;
      beats_left = 0;
      since_decision = 100;
    end else begin
      if (frame_valid && frame_ready) beats_left--;
      since_decision++;

      if (beats_left == 0 && since_decision >= FRAME_BEATS && segmenter_mode != SEGMENTER_OFF) begin
        int port, destination;
        bit direct;
        direct = 0;
        port = 0;
        destination = 0;
        if (segmenter_mode == SEGMENTER_FILL) begin
          for (int i = 0; i < PORTS && !direct; i++) begin
            port = (fill_port + i) % PORTS;
            destination = credited_destination(port);
            direct = direct_ok(port, destination);
          end
          if (direct) fill_port = (port + 1) % PORTS;
        end else if (next_reset_port >= 0) begin
          port = next_reset_port;
          destination = credited_destination(port);
          direct = direct_ok(port, destination);
        end else if (ignore_room) begin
          for (int i = 0; i < PORTS && !direct; i++) begin
            port = (fill_port + i) % PORTS;
            destination = credited_destination(port);
            direct = direct_room[port] == '0;
          end
          if (direct) fill_port = (port + 1) % PORTS;
        end
        if (direct)
          credited_turn[port]++;
        else begin
          destination = 32 + deferred_turn % 32;
          port = destination % PORTS;
          deferred_turn++;
        end

        slot_counter++;
        since_decision = 0;
        fresh_valid <= 1'b1;
        fresh_frame <= '0;
        fresh_frame.esn <= 32'(slot_counter);
        fresh_frame.packets <= 16'd1;
        fresh_frame.last_frame_bytes <= 11'(FRAME_BYTES);
        fresh_frame.sequence_number <= 32'(slot_counter);
        fresh_frame.destination <= DEST_W'(destination);
        fresh_frame.port <= PORT_W'(port);
        fresh_frame.deferred <= !direct;
        if (direct) begin
          beats_left = FRAME_BEATS;
          current_meta.port = PORT_W'(port);
          current_meta.destination = DEST_W'(destination);
          current_meta.slot = SLOT_W'(slot_counter);
          current_meta.length = 11'(FRAME_BYTES);
        end
      end

      frame_valid <= beats_left > 0;
      frame_last <= beats_left == 1;
      frame_meta <= current_meta;
      frame_data <= {96'(current_meta), 32'(beats_left)};
    end
  end

  // ---------------------------------------------------------------------------------------
  // Framer: claims an open port, then offers the frame's beats one a cycle. Ports in reset
  // count as open and drop what they are given.

  int service_left = 0;
  int service_started = 0;

  always @(posedge clk) begin
    service_claim <= '0;
    if (reset) begin
      service_valid <= 1'b0;
      service_waiting <= '0;
      service_left = 0;
    end else begin
      if (service_valid && service_ready) service_left--;
      if (service_left == 0) begin
        service_valid <= 1'b0;
        service_waiting <= '0;
        if (service_on) begin
          int port;
          port = -1;
          for (int i = 0; i < PORTS && port < 0; i++)
            if (service_open[(service_turn + i) % PORTS]) port = (service_turn + i) % PORTS;
          service_waiting[service_turn % PORTS] <= 1'b1;
          if (port >= 0) begin
            int destination;
            destination = 36 + port + PORTS * ((service_started / PORTS) % 4);
            service_turn = port + 1;
            service_claim[port] <= 1'b1;
            service_meta.port <= PORT_W'(port);
            service_meta.destination <= DEST_W'(destination);
            service_meta.slot <= SLOT_W'(service_started);
            service_meta.length <= 11'(FRAME_BYTES);
            service_class <= FRAME_DEFERRED;
            service_left = FRAME_BEATS + 1;    // the claim cycle first
            service_started++;
          end
        end
      end else begin
        if (service_left == FRAME_BEATS + 1) service_left--;
        service_valid <= 1'b1;
        service_last <= service_left == 1;
        service_data <= {96'(service_started), 32'(service_left)};
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // MACs: two frames held at most, from the first word in to the last word on the wire, and
  // a frame takes (bytes + 25) byte times of 8 ns on the wire, 0.6 core cycles a byte.

  int mac_held [PORTS];
  bit mac_in_frame [PORTS];
  int mac_leaves [PORTS][2];                   // cycle each held frame is off the wire, oldest first
  int mac_wire_free [PORTS];

  always @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      if (reset || port_reset[p]) begin
        mac_held[p] = 0;
        mac_in_frame[p] = 0;
        mac_wire_free[p] = cycle;
        tx_ready[p] <= 1'b0;
      end else begin
        if (mac_held[p] > 0 && !(mac_held[p] == 1 && mac_in_frame[p]) && mac_leaves[p][0] <= cycle) begin
          mac_leaves[p][0] = mac_leaves[p][1];
          mac_held[p]--;
        end
        if (tx_valid[p] && tx_ready[p]) begin
          if (!mac_in_frame[p]) mac_held[p]++;
          mac_in_frame[p] = !tx_last[p];
          if (tx_last[p]) begin
            mac_wire_free[p] = (mac_wire_free[p] > cycle ? mac_wire_free[p] : cycle) + ((FRAME_BYTES + 25) * 3) / 5;
            mac_leaves[p][mac_held[p] - 1] = mac_wire_free[p] + 3;
          end
        end
        tx_ready[p] <= mac_in_frame[p] || mac_held[p] < 2;
      end
    end

  // ---------------------------------------------------------------------------------------
  // Sent FIFO depth and the reports behind it

  logic [4:0] sent_used;
  assign sent_used = engine.sent_write - engine.sent_read;

  int trial_peak = 0;
  int reported [DESTINATIONS];

  always @(posedge clk)
    if (!reset) begin
      if (int'(sent_used) > trial_peak) trial_peak = int'(sent_used);
      if (sent_valid && (sent_class == FRAME_DIRECT || sent_class == FRAME_DEFERRED))
        reported[sent_destination]++;
    end

  // ---------------------------------------------------------------------------------------
  // Trials

  task automatic send_credit(input int destination, input logic [31:0] limit);
    credit_valid <= 1'b1;
    credit_destination <= DEST_W'(destination);
    credit_limit <= limit;
    do @(posedge clk); while (!credit_ready);
    credit_valid <= 1'b0;
    @(posedge clk);
  endtask

  task automatic read_handed(input int destination, output logic [31:0] handed);
    status_request <= 1'b1;
    status_destination <= DEST_W'(destination);
    do @(posedge clk); while (!status_valid);
    handed = status_handed;
    status_request <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  function automatic bit queues_filled();
    for (int p = 0; p < PORTS; p++)
      if (int'(direct_room[p]) > EMPTY_ROOM - FILL_BEATS) return 0;
    return 1;
  endfunction

  // Reset every port in one cycle (stagger 0), port p stagger x p cycles after port 0, or each
  // port in the cycle its MAC takes the last word of a frame (stagger -1) or the word before
  // it, which leaves the last word to the reset (stagger -2).
  task automatic reset_ports(input int stagger);
    bit [PORTS-1:0] started;
    int remaining [PORTS];
    int words [PORTS];
    int waited;
    bit due;
    started = '0;
    waited = 0;
    for (int p = 0; p < PORTS; p++) begin
      remaining[p] = 0;
      words[p] = 0;
    end
    while ((started != '1 || remaining.sum() != 0) && waited < 2000) begin
      for (int p = 0; p < PORTS; p++) begin
        if (remaining[p] > 0) begin
          remaining[p]--;
          if (remaining[p] == 0) port_reset[p] <= 1'b0;
        end
        due = 0;
        if (tx_valid[p] && tx_ready[p]) begin
          words[p] = tx_last[p] ? 0 : words[p] + 1;
          due = stagger == -1 ? tx_last[p] : stagger == -2 && words[p] == FRAME_BYTES / 8 - 1;
        end
        if (stagger >= 0) due = waited >= stagger * p;
        if (!started[p] && due) begin
          started[p] = 1;
          remaining[p] = RESET_CYCLES;
          port_reset[p] <= 1'b1;
        end
      end
      next_reset_port = -1;
      for (int p = 0; p < PORTS && next_reset_port < 0; p++)
        if (!started[p]) next_reset_port = p;
      @(posedge clk);
      waited++;
    end
    check(started == '1, $sformatf("stagger %0d: every port reset (%b)", stagger, started));
    next_reset_port = -1;
  endtask

  task automatic run_trial(input int delay, input int stagger, output int peak);
    logic [31:0] handed;
    int waited;
    string where;
    where = $sformatf("delay %0d stagger %0d", delay, stagger);

    reset <= 1'b1;
    segmenter_mode = SEGMENTER_OFF;
    service_on = 0;
    service_started = 0;
    service_turn = 0;
    fill_port = 0;
    deferred_turn = 0;
    for (int p = 0; p < PORTS; p++) credited_turn[p] = 0;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (70) @(posedge clk);
    for (int d = 0; d < CREDITED; d++) send_credit(d, 32'd1_000_000);
    repeat (10) @(posedge clk);
    trial_peak = 0;
    for (int d = 0; d < DESTINATIONS; d++) reported[d] = 0;

    // fill every direct queue at the segmenter's full rate
    segmenter_mode = SEGMENTER_FILL;
    waited = 0;
    while (!queues_filled() && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(queues_filled(), $sformatf("%s: queues filled", where));
    repeat (delay) @(posedge clk);

    // resets, with deferred frames from then on and the service stream into the draining ports
    segmenter_mode = SEGMENTER_RESET;
    service_on = 1;
    reset_ports(stagger);
    for (int p = 0; p < PORTS; p++) begin
      waited = 0;
      while (direct_room[p] == '0 && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      check(direct_room[p] != '0, $sformatf("%s: port %0d drained", where, p));
    end

    // settle, then every report must have reached the handed count
    segmenter_mode = SEGMENTER_OFF;
    service_on = 0;
    repeat (100) @(posedge clk);
    check(sent_used == '0, $sformatf("%s: sent FIFO empty at the end, %0d left", where, sent_used));
    for (int d = 0; d < DESTINATIONS; d++) begin
      read_handed(d, handed);
      check(int'(handed) == reported[d], $sformatf("%s: destination %0d handed %0d of %0d reports", where, d,
                                                   handed, reported[d]));
    end
    peak = trial_peak;
  endtask

  // overflow: a report that finds all 16 entries in use is lost
  always @(posedge clk)
    if (!reset && engine.sent_any && int'(sent_used) >= 16) check(0, "sent FIFO overflow");

  // The reset time is swept over two rounds of the fill pattern for each reset pattern. The
  // sweep reaches a depth of 3, which reach keeps as a floor, so that a change that takes the
  // load off the FIFO fails here.
  initial begin
    int peak, sweep_peak, worst_delay, worst_stagger;
    int stagger_peak [int];
    string note;
    void'($value$plusargs("sent_bound=%d", sent_bound));
    void'($value$plusargs("reach=%d", reach));
    ignore_room = $test$plusargs("ignore_room");

    sweep_peak = 0;
    worst_delay = 0;
    worst_stagger = 0;
    for (int stagger = -2; stagger <= 6; stagger++) begin
      stagger_peak[stagger] = 0;
      for (int delay = 0; delay < 2 * PORTS * FRAME_BEATS; delay++) begin
        run_trial(delay, stagger, peak);
        if (peak > stagger_peak[stagger]) stagger_peak[stagger] = peak;
        if (peak > sweep_peak) begin
          sweep_peak = peak;
          worst_delay = delay;
          worst_stagger = stagger;
        end
      end
      $display("stagger %0d: deepest %0d", stagger, stagger_peak[stagger]);
    end
    note = ignore_room ? ", direct frames into ports in reset" : "";
    $display("sent FIFO deepest %0d (delay %0d, stagger %0d)%s", sweep_peak, worst_delay, worst_stagger, note);
    check(sweep_peak <= sent_bound, $sformatf("sent FIFO held %0d, above the bound of %0d", sweep_peak, sent_bound));
    check(sweep_peak >= reach, $sformatf("sent FIFO reached only %0d, the sweep is built to reach %0d", sweep_peak, reach));
    $display("sent_fifo: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sent_fifo failed");
    $finish;
  end

endmodule
