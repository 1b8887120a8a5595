// Full-rate testbench of evb_top: 16 links at line rate, 64 destinations, outages, dead links, weighted tables and whole-event requests
`timescale 1ns/1fs
module fullrate_tb #(
  parameter int EYE_TAP_CYCLES = 32
);
  import evb_pkg::*;
  import fullrate_pkg::*;

  localparam int EVENT_RING   = 16384;
  localparam int PACKETS_MAX  = 32;
  localparam int RANGE_RING   = 65536;
  localparam int REPORT_RING  = 65536;
  localparam int LINK_QUEUE   = 64;
  localparam int WIRE_MAX     = 1600;
  localparam int PORT_SPAN    = 11;   // destinations per port, the clustered table
  localparam real BIT_TIME    = 1000.0 / 75.0 / 4.0;
  localparam real LINK_PHASE  = 1.0;
  localparam real GAP_RETRY   = 300000.0;
  localparam real UNWRITTEN_RETRY = 20000.0;

  localparam logic [31:0] FIRST_ESN   = 32'h0000_1000;
  localparam logic [31:0] FIRST_EVENT = 32'h0000_0100;
  localparam logic [15:0] DATA_UDP    = 16'hC000;
  localparam logic [15:0] CONTROL_UDP = 16'hC001;

  // Run settings, from plusargs
  string run_name;
  int mtu, small_bytes, large_bytes, large_in, credit_room, event_khz, resend_mbps;
  int throttle_store;  // store throttle level in words, 0 keeps the reset value
  int throttle_deferred;  // deferred event throttle level, 0 keeps the reset value
  int traffic_us, pause_start_us, pause_us, drain_us, progress_us, agent_us, align_us, seed;
  int outage_at_us, outage_us, restart_us, restart_stagger_us, dead_link, dead_at_us, dead_link_setting;
  bit dead_silent, outage_idle, outage_quiet;
  string wrong;
  int chunk, stride;
  int loss_threshold;  // draw share of a lost frame, of 65,536
  real event_period;

  real latency_limit;  // first resent byte after a message, 100 us unless +latency_limit_us

  // Clocks and board reset
  logic reference_clock, detector_clock, board_reset_n;

  initial begin
    reference_clock = 1'b0;
    detector_clock = 1'b0;
    board_reset_n = 1'b0;
  end

  always #20.0 reference_clock = !reference_clock;
  // the detector clock stops, low, for an outage
  bit detector_running = 1'b1;
  always #(500.0 / 75.0) detector_clock = detector_running ? !detector_clock : 1'b0;

  // Pins
  logic [LINKS-1:0] link_in;
  wire trigger_throttle, trigger_out_of_step;
  wire [PORTS-1:0] rgmii_txc, rgmii_tx_ctl;
  wire [PORTS*4-1:0] rgmii_txd;
  wire [PORTS-1:0] rgmii_rxc;
  logic [PORTS*4-1:0] rgmii_rxd;
  logic [PORTS-1:0] rgmii_rx_ctl;
  wire mdc, mdio, phy_reset_n;
  wire [20:0] sram_a;
  wire [71:0] sram_dq;
  wire sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_cen_n;
  wire [1:0] sram_clk;
  wire [7:0] sram_bw_n;
  logic qspi_sck, qspi_cs_n;
  wire [3:0] qspi_io;
  wire host_interrupt_n;
  wire [1:0] led;
  wire [2:0] test_point;

  pullup (mdio);

  evb_top #(.EYE_TAP_CYCLES(EYE_TAP_CYCLES)) dut (
    .reference_clock, .detector_clock, .board_reset_n,
    .link_in, .trigger_throttle, .trigger_out_of_step,
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl,
    .mdc, .mdio, .phy_reset_n, .phy_interrupt_n(1'b1),
    .sram_a, .sram_dq, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_cen_n,
    .sram_clk, .sram_bw_n,
    .qspi_sck, .qspi_cs_n, .qspi_io, .host_interrupt_n,
    .led, .test_point
  );

  fullrate_sram sram (
    .clk(sram_clk[0]), .address(sram_a), .data(sram_dq), .ce_n(sram_ce_n), .we_n(sram_we_n),
    .adv_ld(sram_adv_ld), .oe_n(sram_oe_n), .cen_n(sram_cen_n)
  );

  // Run state shared by the processes below
  bit traffic_on, trigger_on, paused;
  real traffic_start, traffic_stop;
  logic [7:0] run_epoch;
  int failures;

  function automatic void fail(input string what, inout int count, input int shown = 5);
    if (count < shown) $display("%t ERROR %s", $realtime, what);
    count++;
    failures++;
  endfunction

  // Events

  int events_issued, large_events, slots_skipped;
  int event_fragment [EVENT_RING];
  int event_length [EVENT_RING];
  int event_packets [EVENT_RING];
  int event_base [EVENT_RING];
  bit event_released [EVENT_RING];
  int received_count [EVENT_RING];
  bit seen [EVENT_RING][PACKETS_MAX];
  bit received [EVENT_RING][PACKETS_MAX];
  bit [31:0] first_fcs [EVENT_RING][PACKETS_MAX];
  int first_length [EVENT_RING][PACKETS_MAX];
  int asked_range [EVENT_RING][PACKETS_MAX];

  // What the merger made of each event. An event number that it passed over gets no ESN.
  int event_esn_index [EVENT_RING];
  int esn_event [EVENT_RING];
  bit [LINKS-1:0] event_wire [EVENT_RING];
  bit [LINKS-1:0] event_present [EVENT_RING], event_timed_out [EVENT_RING];
  bit [7:0] event_flags [EVENT_RING];
  bit [31:0] event_previous [EVENT_RING];
  int event_links [EVENT_RING][LINKS];
  int esns_built, last_decided = -1;

  // per destination: events built, and the time each event was decided
  int destination_built [DESTINATIONS];
  real event_decided [EVENT_RING];
  int unweighted_order_errors;

  function automatic bit built(input int e);
    return event_esn_index[e % EVENT_RING] >= 0;
  endfunction

  // events are decided in order, so one below the last decided without an ESN was passed over
  function automatic bit lost(input int e);
    return e < last_decided && !built(e);
  endfunction

  function automatic bit [31:0] esn_of(input int e);
    return FIRST_ESN + 32'(event_esn_index[e % EVENT_RING]);
  endfunction

  function automatic int event_of_esn(input bit [31:0] esn);
    int n;
    n = int'(esn - FIRST_ESN);
    if (n < 0 || n >= esns_built) return -1;
    return esn_event[n % EVENT_RING];
  endfunction

  // +wrong=name,name breaks the expectation of the named checks, to show that they can fail
  function automatic bit wrong_has(input string name);
    string item;
    int start;
    start = 0;
    for (int i = 0; i <= wrong.len(); i++) begin
      if (i == wrong.len() || wrong[i] == ",") begin
        item = wrong.substr(start, i - 1);
        if (item == name) return 1;
        start = i + 1;
      end
    end
    return 0;
  endfunction

  // Assign table. By default the host loads ASSIGN i = i with a length of 64 into bank 0, as in
  // release 1.0. +table_weight=w or +table_weights=w0,w1,... put destination i and its weight in
  // entry i of bank 1 instead, and the host switches to bank 1 before the traffic starts.
  localparam int PATTERN_MAX = 1024;
  localparam logic [15:0] TABLE_CONTROL_ADDRESS  = 16'h0050;
  localparam logic [15:0] SWITCH_ESN_ADDRESS     = 16'h0051;
  localparam logic [15:0] TABLE_LENGTH_ADDRESS   = 16'h0052;
  localparam logic [15:0] WHOLE_REQUESTS_ADDRESS = 16'h0054;
  localparam logic [15:0] TABLE_SWITCHES_ADDRESS = 16'h0055;
  localparam logic [15:0] TABLE_ENTRY_ADDRESS    = 16'h0300;
  localparam logic [7:0] WHOLE_REQUEST = 8'h04;

  bit table_mode, table_weighted, order_unweighted;
  int table_length, table_period;
  int table_weight [ASSIGN_ENTRIES], table_destination [ASSIGN_ENTRIES];
  int model_weight [ASSIGN_ENTRIES], model_destination [ASSIGN_ENTRIES];
  int pattern_entry [PATTERN_MAX];  // entry of each position
  int pattern_next [PATTERN_MAX];   // positions on to the next one of the same destination
  int destination_weight [DESTINATIONS], destination_entries [DESTINATIONS];

  // The model's own earliest-deadline-first map, from model_weight, which +wrong can spoil
  function automatic void table_build();
    int picks [ASSIGN_ENTRIES];
    int best, d;
    bit weighted, released;

    weighted = 0;
    for (int i = 0; i < ASSIGN_ENTRIES; i++) if (model_weight[i] != 1) weighted = 1;
    table_period = 0;
    for (int i = 0; i < table_length; i++) table_period += weighted ? model_weight[i] : 1;
    if (table_period > PATTERN_MAX) $fatal(1, "table period %0d", table_period);

    for (int i = 0; i < ASSIGN_ENTRIES; i++) picks[i] = 0;
    for (int p = 0; p < table_period; p++) begin
      if (!weighted) begin
        pattern_entry[p] = p;
        continue;
      end

      // released entries only, the earliest deadline (x + 1) / w first, the lowest entry on a tie
      best = -1;
      for (int i = 0; i < table_length; i++) begin
        released = picks[i] * table_period < (p + 1) * model_weight[i];
        if (released && (best < 0 || (picks[i] + 1) * model_weight[best] < (picks[best] + 1) * model_weight[i]))
          best = i;
      end
      if (best < 0) $fatal(1, "no entry released at position %0d of %0d", p, table_period);
      picks[best]++;
      pattern_entry[p] = best;
    end

    for (int p = 0; p < table_period; p++) begin
      d = model_destination[pattern_entry[p]];
      pattern_next[p] = table_period;
      for (int step = 1; step < table_period; step++)
        if (model_destination[pattern_entry[(p + step) % table_period]] == d) begin
          pattern_next[p] = step;
          break;
        end
    end

    for (int j = 0; j < DESTINATIONS; j++) begin
      destination_weight[j] = 0;
      destination_entries[j] = 0;
    end
    for (int i = 0; i < table_length; i++) begin
      destination_weight[model_destination[i]] += weighted ? model_weight[i] : 1;
      destination_entries[model_destination[i]]++;
    end
  endfunction

  function automatic int position_of(input int e);
    return int'((FIRST_EVENT + 32'(e)) % 32'(table_period));
  endfunction

  function automatic int destination_of(input int e);
    return model_destination[pattern_entry[position_of(e)]];
  endfunction

  // the destination's next event after e
  function automatic int next_of(input int e);
    return e + pattern_next[position_of(e)];
  endfunction

  // release 1.0's order, entry n mod L, which an all-equal weighted table must keep
  function automatic int unweighted_destination(input int e);
    return table_destination[int'((FIRST_EVENT + 32'(e)) % 32'(table_length))];
  endfunction

  // Clustered table by default, +spread_ports deals the destinations out over the ports
  bit spread_ports;

  // +sizes_even makes every destination's events large in turn, one in large_in, staggered over
  // the destinations, so that each port's share of the bytes is its share of the destinations
  bit sizes_even;

  // With a table of the bench's own, a destination's own events count the turns, so that its
  // port's share of the bytes stays its share of the weight
  int destination_issued [DESTINATIONS];

  function automatic bit even_large(input int e);
    if (table_mode) return (destination_issued[destination_of(e)] + destination_of(e)) % large_in == 0;
    return (int'((FIRST_EVENT + 32'(e)) / DESTINATIONS) + destination_of(e)) % large_in == 0;
  endfunction

  function automatic int port_of(input int destination);
    return spread_ports ? destination % PORTS : destination / PORT_SPAN;
  endfunction

  function automatic int padded(input int bytes);
    return (bytes + 7) / 8 * 8;
  endfunction

  function automatic int chunk_of(input int e, input int packet);
    int left;
    left = event_length[e % EVENT_RING] - packet * chunk;
    return left < chunk ? left : chunk;
  endfunction

  function automatic bit [15:0] fragment_flags(input int link, input bit [31:0] event_number);
    return {8'(link), event_number[7:0] ^ 8'h5A};
  endfunction

  // Byte of the event as the merger builds it
  function automatic bit [7:0] event_byte(input int e, input int offset);
    bit [31:0] event_number;
    int slot, length, segment, link, place;
    bit [255:0] header;
    bit [63:0] fragment_header;

    slot = e % EVENT_RING;
    event_number = FIRST_EVENT + 32'(e);
    length = event_fragment[slot];
    if (offset < EVENT_HEADER_BYTES) begin
      header = {32'(event_length[slot]), event_number, esn_of(e), 8'd1, event_flags[slot],
                16'($countones(event_present[slot])), 16'(event_present[slot]), 16'(event_timed_out[slot]), 16'h0000,
                16'hFFFF, run_epoch, 8'(destination_of(e)), 48'd0};
      return header[255 - 8 * offset -: 8];
    end
    segment = FRAGMENT_HEADER_BYTES + padded(length);
    link = event_links[slot][(offset - EVENT_HEADER_BYTES) / segment];
    place = (offset - EVENT_HEADER_BYTES) % segment;
    if (place < FRAGMENT_HEADER_BYTES) begin
      fragment_header = {8'(link), 8'd0, fragment_flags(link, event_number), 16'(length), event_number[15:0]};
      return fragment_header[63 - 8 * place -: 8];
    end
    place -= FRAGMENT_HEADER_BYTES;
    return place < length ? payload_byte(link, event_number, place) : 8'd0;
  endfunction

  // Links, four bits of each per detector clock cycle

  bit [9:0] symbol [LINKS];
  int bits_left [LINKS];
  bit negative [LINKS];
  bit in_fragment [LINKS];
  int position [LINKS];
  bit [31:0] link_crc [LINKS];
  int commas_owed [LINKS];
  int queue_event [LINKS][LINK_QUEUE];
  int queue_head [LINKS], queue_tail [LINKS];
  int fragments_sent [LINKS];
  int link_backlog_peak;

  // A dead front end sends commas only, or nothing at all once silent
  bit link_dead [LINKS], link_silent [LINKS];
  int fragments_cut;

  // After an outage a front end may send commas for longer than it must, and drop what was triggered meanwhile
  real restart_at [LINKS];

  initial begin
    for (int l = 0; l < LINKS; l++) begin
      bits_left[l] = (l * 3) % 10;
      negative[l] = 1;
      symbol[l] = 10'b0011111010;
    end
    link_in = '0;
  end

  function automatic bit [9:0] encode(input int link, input bit [7:0] value, input bit control);
    int index;
    index = {control, negative[link], value};
    negative[link] = negative_after[index];
    return code_table[index];
  endfunction

  function automatic bit [9:0] next_symbol(input int link);
    int e, length;
    bit [7:0] value;
    bit [63:0] header;
    bit [31:0] event_number, crc;

    if (commas_owed[link] > 0) begin
      commas_owed[link]--;
      return encode(link, K28_5, 1);
    end

    if ($realtime < restart_at[link] && !in_fragment[link]) begin
      queue_head[link] = queue_tail[link];
      return encode(link, K28_5, 1);
    end

    if (link_dead[link] && !in_fragment[link]) begin
      link_silent[link] = dead_silent;
      return encode(link, K28_5, 1);
    end

    if (!in_fragment[link]) begin
      if (queue_head[link] == queue_tail[link]) return encode(link, K28_5, 1);
      in_fragment[link] = 1;
      position[link] = 0;
      link_crc[link] = 32'hFFFF_FFFF;
      return encode(link, K27_7, 1);
    end

    e = queue_event[link][queue_head[link]];
    length = event_fragment[e % EVENT_RING];
    event_number = FIRST_EVENT + 32'(e);
    if (position[link] < 8 + length) begin
      if (position[link] < 8) begin
        header = {event_number, 16'(length), fragment_flags(link, event_number)};
        value = header[63 - 8 * position[link] -: 8];
      end else begin
        value = payload_byte(link, event_number, position[link] - 8);
      end
      link_crc[link] = crc_step(link_crc[link], value);
      position[link]++;
      return encode(link, value, 0);
    end

    if (position[link] < 12 + length) begin
      crc = ~link_crc[link];
      value = crc[8 * (position[link] - 8 - length) +: 8];
      position[link]++;
      return encode(link, value, 0);
    end

    fragments_sent[link]++;
    event_wire[e % EVENT_RING][link] = 1'b1;
    queue_head[link] = (queue_head[link] + 1) % LINK_QUEUE;
    in_fragment[link] = 0;
    commas_owed[link] = 1;
    return encode(link, K29_7, 1);
  endfunction

  always @(posedge detector_clock) begin
    #(LINK_PHASE);
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < LINKS; l++) begin
        if (bits_left[l] == 0) begin
          symbol[l] = next_symbol(l);
          bits_left[l] = 10;
        end
        bits_left[l]--;
        link_in[l] = link_silent[l] ? 1'b0 : symbol[l][bits_left[l]];
      end
      if (b < 3) #(BIT_TIME);
    end
  end

  // At a clock stop the front end gives up the fragment it was sending and owes the 64 commas
  // that follow the clock's return
  function automatic void front_end_stop();
    for (int l = 0; l < LINKS; l++) begin
      if (in_fragment[l]) begin
        in_fragment[l] = 0;
        queue_head[l] = (queue_head[l] + 1) % LINK_QUEUE;
        fragments_cut++;
      end
      commas_owed[l] = 64;
    end
  endfunction

  // Trigger, one event per slot while throttle is low and the detector clock runs

  function automatic void issue_event();
    int e, slot, length, backlog;
    bit large_fragment;

    e = events_issued;
    slot = e % EVENT_RING;

    // large events at a share of one in large_in, never more than two away from it
    large_fragment = mix(32'(e) ^ 32'(seed)) % 32'(large_in) == 0;
    if (large_events * large_in > e + 2 * large_in) large_fragment = 0;
    if (large_events * large_in + 2 * large_in < e) large_fragment = 1;
    if (sizes_even) large_fragment = even_large(e);
    if (large_fragment) large_events++;
    destination_issued[destination_of(e)]++;

    length = large_fragment ? large_bytes : small_bytes;
    event_fragment[slot] = length;
    event_length[slot] = EVENT_HEADER_BYTES + LINKS * (FRAGMENT_HEADER_BYTES + padded(length));
    event_packets[slot] = (event_length[slot] + chunk - 1) / chunk;
    event_released[slot] = 0;
    received_count[slot] = 0;
    event_esn_index[slot] = -1;
    event_wire[slot] = '0;
    for (int k = 0; k < PACKETS_MAX; k++) begin
      seen[slot][k] = 0;
      received[slot][k] = 0;
      asked_range[slot][k] = -1;
    end

    for (int l = 0; l < LINKS; l++) begin
      if (link_dead[l]) continue;
      backlog = (queue_tail[l] - queue_head[l] + LINK_QUEUE) % LINK_QUEUE;
      if (backlog > link_backlog_peak) link_backlog_peak = backlog;
      if (backlog == LINK_QUEUE - 1) $fatal(1, "link %0d queue full", l);
      queue_event[l][queue_tail[l]] = e;
      queue_tail[l] = (queue_tail[l] + 1) % LINK_QUEUE;
    end
    events_issued++;
  endfunction

  int outage_slots;

  task automatic run_trigger();
    while (trigger_on) begin
      if (!detector_running) outage_slots++;
      else if (trigger_throttle === 1'b0) issue_event();
      else slots_skipped++;
      #(event_period);
    end
  endtask

  // Merger decisions, in event order. The expected header follows from the fragments that went out
  // whole on the wire and from the rules of the wait set.
  bit [LINKS-1:0] model_wait = '1;
  int model_streak [LINKS];
  bit resume_expected;
  int resume_seen = -1, decided_before_resume = -1, decision_errors, timeouts_expected;
  real resume_time;
  bit [31:0] destination_last_esn [DESTINATIONS];
  bit destination_started [DESTINATIONS];

  function automatic void decision(input bit [31:0] event_number);
    int e, slot, count, destination;

    e = int'(event_number - FIRST_EVENT);
    if (e < 0 || e >= events_issued || e <= last_decided) begin
      fail($sformatf("merger decided event %h after event %h", event_number, FIRST_EVENT + 32'(last_decided)),
           decision_errors);
      return;
    end
    slot = e % EVENT_RING;
    event_esn_index[slot] = esns_built;
    esn_event[esns_built % EVENT_RING] = e;
    esns_built++;

    event_present[slot] = event_wire[slot];
    if (wrong_has("dead_present") && dead_link >= 0) event_present[slot][dead_link] = 1'b1;
    event_flags[slot] = 8'd0;

    // after a realignment the wait set is the links that hold the resume event
    if (resume_expected) begin
      resume_expected = 0;
      resume_seen = e;
      decided_before_resume = last_decided;
      resume_time = $realtime;
      event_flags[slot][EVENT_FLAG_RESUME] = !wrong_has("resume_flag");
      model_wait = event_present[slot];
      for (int l = 0; l < LINKS; l++) model_streak[l] = 0;
    end
    last_decided = e;

    event_timed_out[slot] = ~event_present[slot] & model_wait;
    if (event_timed_out[slot] != '0) begin
      event_flags[slot][EVENT_FLAG_TIMEOUT] = 1'b1;
      timeouts_expected++;
    end
    for (int l = 0; l < LINKS; l++) begin
      if (event_present[slot][l]) begin
        model_wait[l] = 1'b1;
        model_streak[l] = 0;
      end else if (model_wait[l]) begin
        model_streak[l]++;
        if (dead_link_setting != 0 && model_streak[l] >= dead_link_setting) begin
          model_wait[l] = 1'b0;
          model_streak[l] = 0;
        end
      end
    end

    count = 0;
    for (int l = 0; l < LINKS; l++) if (event_present[slot][l]) event_links[slot][count++] = l;
    event_length[slot] = EVENT_HEADER_BYTES + count * (FRAGMENT_HEADER_BYTES + padded(event_fragment[slot]));
    event_packets[slot] = (event_length[slot] + chunk - 1) / chunk;

    destination = destination_of(e);
    destination_built[destination]++;
    event_decided[slot] = $realtime;
    event_previous[slot] = destination_started[destination] ? destination_last_esn[destination] : esn_of(e);
    destination_started[destination] = 1;
    destination_last_esn[destination] = esn_of(e);
  endfunction

  function automatic void descriptor(input event_desc_t desc);
    int e;
    e = int'(desc.event_number - FIRST_EVENT);
    if (order_unweighted && e >= 0 && e < events_issued &&
        int'(desc.destination) != (wrong_has("order_unweighted") ? 1 : 0) + unweighted_destination(e))
      fail($sformatf("event %h to destination %0d, release 1.0's order gives %0d", desc.event_number, desc.destination,
                     unweighted_destination(e)), unweighted_order_errors);
    if (e < 0 || e >= events_issued || !built(e) || desc.esn != esn_of(e) + 32'(wrong_has("descriptor")) ||
        int'(desc.destination) != destination_of(e) || int'(desc.length) != event_length[e % EVENT_RING])
      fail($sformatf("event descriptor ESN %h event %h destination %0d length %0d", desc.esn, desc.event_number,
                     desc.destination, desc.length), decision_errors);
  endfunction

  always @(posedge dut.core_clk) begin
    if (dut.core_reset === 1'b0) begin
      if (dut.merger.decide === 1'b1) decision(dut.merger.pass_target);
      if (dut.event_valid === 1'b1 && dut.event_ready === 1'b1) descriptor(dut.event_desc);
    end
  end

  // Peak fill of each link FIFO in words, fragment under way included
  int fifo_peak [LINKS];

  // the credit engine's sent FIFO, derived never to hold more than 13 of its 16 entries
  int sent_peak;

  always @(posedge dut.core_clk)
    if (dut.core_reset === 1'b0 && int'(5'(dut.credit.engine.sent_write - dut.credit.engine.sent_read)) > sent_peak)
      sent_peak = int'(5'(dut.credit.engine.sent_write - dut.credit.engine.sent_read));

  for (genvar l = 0; l < LINKS; l++) begin : g_fifo_peak
    always @(posedge dut.core_clk)
      if (traffic_on && int'(dut.g_link[l].receiver.receiver.fifo.used) > fifo_peak[l])
        fifo_peak[l] = int'(dut.g_link[l].receiver.receiver.fifo.used);
  end

  // Store and index levels, throttle and overwrites

  int store_peak, index_peak, cycles_at_level, throttle_late, stall_cycles;
  int deferred_peak, cycles_at_deferred_level, deferred_late;
  real deferred_peak_time;
  int overwrites, allocation_errors, allocations;
  int store_wraps, previous_base;
  int min_wraps;  // store wraps the case must reach
  real store_peak_time, index_peak_time;

  // throttle edges after traffic starts
  localparam int EDGES_SHOWN = 32;
  int throttle_edges;
  real throttle_edge_time [EDGES_SHOWN];
  real throttle_high_time, throttle_rose_at;

  function automatic void allocation(input bit [31:0] esn, input int base, input int packets, input int stride_words);
    int e, slot, last_bytes, last_words, region_end, previous;
    bit [31:0] tail;

    allocations++;
    e = event_of_esn(esn);
    slot = e % EVENT_RING;
    if (e < 0 || packets != event_packets[slot] || stride_words != stride) begin
      fail($sformatf("allocation of ESN %h: %0d packets, stride %0d", esn, packets, stride_words), allocation_errors);
      return;
    end

    last_bytes = FRAME_HEADER_BYTES + chunk_of(e, packets - 1);
    last_words = STORE_DESCRIPTOR_WORDS + (last_bytes + 7) / 8;
    last_words += last_words % 2;
    region_end = base + (packets - 1) * stride + last_words;
    if (region_end > STORE_WORDS) begin
      fail($sformatf("region of ESN %h at %h runs past the store", esn, base), allocation_errors);
      region_end = STORE_WORDS;
    end

    event_base[slot] = base;
    if (allocations > 1 && base < previous_base) store_wraps++;
    previous_base = base;
    tail = dut.tail_esn;
    for (int w = base; w < region_end; w++) begin
      previous = sram.owner[w] - 1;
      if (previous >= 0 && !(event_released[previous % EVENT_RING] && serial_less(esn_of(previous), tail)))
        fail($sformatf("ESN %h allocated word %h of unreleased ESN %h (tail %h)", esn, w, esn_of(previous), tail),
             overwrites);
      sram.owner[w] = e + 1;
    end
  endfunction

  always @(posedge dut.core_clk) begin
    int store_used, index_used;
    if (dut.core_reset === 1'b0) begin
      store_used = int'(dut.store_used);
      index_used = int'(dut.index_used);
      if (dut.allocate_valid && dut.allocate_ready)
        allocation(dut.allocate_esn, int'(dut.allocate_base), int'(dut.allocate_packets), int'(dut.allocate_stride));

      if (store_used > store_peak) begin
        store_peak = store_used;
        store_peak_time = $realtime;
      end
      if (index_used > index_peak) begin
        index_peak = index_used;
        index_peak_time = $realtime;
      end

      // the pin must be high from the fourth cycle at a throttle level
      if (store_used >= int'(dut.config_value.throttle_store_level) ||
          index_used >= int'(dut.config_value.throttle_index_level)) begin
        cycles_at_level++;
        if (cycles_at_level > 4 && trigger_throttle !== 1'b1) fail("throttle low at a throttle level", throttle_late);
      end else begin
        cycles_at_level = 0;
      end

      // the same for the events with deferred frames left to fetch
      if (int'(dut.deferred_events) > deferred_peak) begin
        deferred_peak = int'(dut.deferred_events);
        deferred_peak_time = $realtime;
      end
      if (dut.deferred_events >= dut.config_value.throttle_deferred_level) begin
        cycles_at_deferred_level++;
        if (cycles_at_deferred_level > 4 && trigger_throttle !== 1'b1)
          fail($sformatf("throttle low with %0d deferred events", dut.deferred_events), deferred_late);
      end else begin
        cycles_at_deferred_level = 0;
      end

      if (store_used >= int'(dut.config_value.stall_store_level) ||
          index_used >= int'(dut.config_value.stall_index_level))
        stall_cycles++;
    end
  end

  always @(trigger_throttle) begin
    if (traffic_on) begin
      if (throttle_edges < EDGES_SHOWN) throttle_edge_time[throttle_edges] = $realtime;
      throttle_edges++;
      if (trigger_throttle === 1'b1) throttle_rose_at = $realtime;
      else throttle_high_time += $realtime - throttle_rose_at;
    end
  end

  // Frames leaving on rgmii_txd

  // Every port forwards the same transmit clock; the PHY delays it by 2 ns
  wire txc_delayed;
  assign #(2.0) txc_delayed = rgmii_txc[0];

  bit [7:0] wire_bytes [PORTS][WIRE_MAX];
  int wire_length [PORTS];
  bit in_frame [PORTS], frame_error [PORTS];
  real frame_start [PORTS];
  logic [3:0] rise_data [PORTS];
  logic rise_ctl [PORTS];

  always @(posedge txc_delayed) begin
    for (int p = 0; p < PORTS; p++) begin
      rise_data[p] = rgmii_txd[4 * p +: 4];
      rise_ctl[p] = rgmii_tx_ctl[p];
    end
  end

  always @(negedge txc_delayed) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rise_ctl[p] === 1'b1) begin
        if (!in_frame[p]) begin
          in_frame[p] = 1;
          wire_length[p] = 0;
          frame_error[p] = 0;
          // the first nibble left the pins half a cycle and the PHY delay ago
          frame_start[p] = $realtime - 6.0;
        end
        if ((rise_ctl[p] ^ rgmii_tx_ctl[p]) !== 1'b0) frame_error[p] = 1;
        if (wire_length[p] < WIRE_MAX) wire_bytes[p][wire_length[p]] = {rgmii_txd[4 * p +: 4], rise_data[p]};
        wire_length[p]++;
      end else if (in_frame[p]) begin
        in_frame[p] = 0;
        frame_done(p);
      end
    end
  end

  // Throughput, per port
  longint fresh_bytes [PORTS], fresh_wire [PORTS], resend_bytes [PORTS], resend_wire [PORTS];
  int fresh_frames [PORTS], resend_frames [PORTS], notice_frames [PORTS];
  longint interval_fresh [PORTS], interval_resend;

  // Check counts
  int wire_errors, header_errors, content_errors, order_errors, credit_errors, identical_errors;
  int unknown_frames, duplicates, unasked_resends, refused_packets, refusal_notices, unwritten_refusals;
  int status_notices, notice_errors;

  // Destination state
  int next_event [DESTINATIONS], next_packet [DESTINATIONS];
  bit [31:0] next_sequence [DESTINATIONS], fresh_count [DESTINATIONS], limit_sent [DESTINATIONS];
  // Lists per destination, as rings: packets to ask for, unwritten packets to ask for again, ranges
  // asked. Verilator loses pops from arrays of queues, so plain arrays are used.
  localparam int LIST = 1024;
  int missing_list [DESTINATIONS][LIST];
  int missing_head [DESTINATIONS], missing_tail [DESTINATIONS];
  int retry_list [DESTINATIONS][LIST];
  real retry_time [DESTINATIONS][LIST];
  int retry_head [DESTINATIONS], retry_tail [DESTINATIONS];
  int active_list [DESTINATIONS][LIST];
  int active_head [DESTINATIONS], active_tail [DESTINATIONS];

  function automatic void missing_push(input int destination, input int entry);
    if (missing_tail[destination] - missing_head[destination] == LIST) $fatal(1, "missing list full");
    missing_list[destination][missing_tail[destination] % LIST] = entry;
    missing_tail[destination]++;
  endfunction
  int outstanding [DESTINATIONS];
  int release_next [DESTINATIONS];
  bit [31:0] mark_sent [DESTINATIONS];

  // Gap ranges and reports
  int ranges_asked, reports_sent, reasks;
  int range_destination [RANGE_RING], range_event [RANGE_RING], range_first [RANGE_RING], range_last [RANGE_RING];
  int range_left [RANGE_RING], range_report [RANGE_RING];
  real range_time [RANGE_RING];
  real report_end [REPORT_RING], report_first [REPORT_RING];
  int latency_samples, latency_over;
  real latency_worst, latency_sum, latency_interval_worst;

  // Messages by kind: gap report, whole-event request, and a gap report sent right after a request
  localparam int KIND_GAP = 0;
  localparam int KIND_WHOLE = 1;
  localparam int KIND_AFTER_WHOLE = 2;
  int report_kind [REPORT_RING];
  bit report_refused [REPORT_RING];
  int kind_samples [3];
  real kind_worst [3];

  // Delivery per destination, from the decision to the first copy of the event's last packet
  real delivery_sum [DESTINATIONS], delivery_worst [DESTINATIONS];
  int delivery_count [DESTINATIONS];

  // Whole-event requests (+whole_requests). A destination that loses an event drops every packet
  // of it and asks for the event whole once its last packet has passed. One lost event in
  // companion_in also costs one packet of the destination's next event, and the request then
  // waits for that loss so that a gap report for it follows the request at once.
  localparam int WHOLE_LIST = 64;
  bit whole_requests;
  int companion_in, whole_share_min;
  bit whole_lost [EVENT_RING], whole_waits [EVENT_RING];
  bit range_whole [RANGE_RING];
  int whole_list [DESTINATIONS][WHOLE_LIST];
  real whole_after [DESTINATIONS][WHOLE_LIST];
  int whole_count [DESTINATIONS];
  localparam real COMPANION_WAIT = 800000.0;
  int companion_for [DESTINATIONS];
  real companion_since [DESTINATIONS];
  bit companion_due [DESTINATIONS];
  int whole_messages, whole_items, whole_refusals, companion_reports;
  longint whole_asked_bytes;

  function automatic void whole_push(input int destination, input int e, input real after);
    if (whole_count[destination] == WHOLE_LIST) $fatal(1, "whole-event list of destination %0d full", destination);
    whole_list[destination][whole_count[destination]] = e;
    whole_after[destination][whole_count[destination]] = after;
    whole_count[destination]++;
  endfunction

  function automatic int field16(input int p, input int at);
    return int'({wire_bytes[p][8 + at], wire_bytes[p][9 + at]});
  endfunction

  function automatic bit [31:0] field32(input int p, input int at);
    return {wire_bytes[p][8 + at], wire_bytes[p][9 + at], wire_bytes[p][10 + at], wire_bytes[p][11 + at]};
  endfunction

  function automatic bit [15:0] fold(input bit [31:0] sum);
    while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic void frame_done(input int p);
    int length, destination, udp_length;
    bit [31:0] crc, sum;
    bit [7:0] kind;

    if (wire_length[p] > WIRE_MAX || wire_length[p] < 8 + 60 + 4 || frame_error[p]) begin
      fail($sformatf("port %0d frame of %0d wire bytes, error %0d", p, wire_length[p], frame_error[p]), wire_errors);
      return;
    end
    crc = 32'hFFFF_FFFF;
    for (int i = 8; i < wire_length[p]; i++) crc = crc_step(crc, wire_bytes[p][i]);
    if (wire_bytes[p][7] != 8'hD5 || ~crc != 32'h2144_DF1C) begin
      fail($sformatf("port %0d preamble or FCS", p), wire_errors);
      return;
    end
    length = wire_length[p] - 12;

    // Ethernet, IPv4 and UDP headers, both checksums
    destination = wire_bytes[p][8 + 5];
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += 32'(field16(p, i));
    udp_length = field16(p, 38);
    if ({field32(p, 0), 16'(field16(p, 4))} != 48'h02_00_00_00_02_00 + 48'(destination) || destination >= DESTINATIONS ||
        {field32(p, 6), 16'(field16(p, 10))} != 48'h02_00_00_00_01_00 + 48'(p) || field16(p, 12) != 16'h0800 ||
        fold(sum) != 16'hFFFF || field16(p, 14) != 16'h4500 || field16(p, 16) != length - 14 ||
        field32(p, 26) != 32'h0A_00_01_00 + 32'(p + 1) || field32(p, 30) != 32'h0A_00_02_00 + 32'(destination + 1) ||
        field16(p, 34) != DATA_UDP || field16(p, 36) != 16'hD000 + 16'(destination) || udp_length != length - 34 ||
        port_of(destination) != p) begin
      fail($sformatf("port %0d frame headers (destination %0d, %0d bytes)", p, destination, length), header_errors);
      return;
    end
    sum = {16'd0, field16(p, 26)} + field16(p, 28) + field16(p, 30) + field16(p, 32) + 32'd17 + 32'(udp_length);
    for (int i = 34; i < length; i += 2)
      sum += {16'd0, wire_bytes[p][8 + i], i + 1 < length ? wire_bytes[p][9 + i] : 8'd0};
    if (fold(sum) != 16'hFFFF) begin
      fail($sformatf("port %0d UDP checksum, destination %0d", p, destination), header_errors);
      return;
    end

    kind = wire_bytes[p][8 + 42];
    if (kind == MSG_REFUSAL || kind == MSG_STATUS) notice(p, destination, length);
    else if (kind[7:4] == EVB_VERSION) data_frame(p, destination, length, ~crc);
    else fail($sformatf("port %0d frame of unknown kind %h", p, kind), unknown_frames);
  endfunction

  function automatic void data_frame(input int p, input int destination, input int length, input bit [31:0] fcs);
    int packet, packets, e, slot, bytes, offset, bad;
    bit [31:0] esn, sequence_number, previous;

    packet = field16(p, 44);
    packets = field16(p, 46);
    esn = field32(p, 48);
    sequence_number = field32(p, 56);
    previous = field32(p, 60);
    e = event_of_esn(esn);
    slot = e % EVENT_RING;
    if (e < 0 || packet >= PACKETS_MAX || length < FRAME_HEADER_BYTES) begin
      fail($sformatf("port %0d frame of unknown ESN %h packet %0d", p, esn, packet), unknown_frames);
      return;
    end
    bytes = chunk_of(e, packet);

    // a copy of a frame already seen must be identical to the first
    if (seen[slot][packet]) begin
      resend_frames[p]++;
      interval_resend += bytes;
      frame_measured(p, bytes, 1);
      if (trigger_on) begin
        resend_bytes[p] += bytes;
        resend_wire[p] += wire_length[p] + 12;
      end
      if (fcs != first_fcs[slot][packet] || length != first_length[slot][packet])
        fail($sformatf("resend of ESN %h packet %0d differs from the first copy", esn, packet), identical_errors);
      if (received[slot][packet]) begin
        duplicates++;
      end else if (asked_range[slot][packet] < 0) begin
        fail($sformatf("resend of ESN %h packet %0d that nobody asked for", esn, packet), unasked_resends);
      end else begin
        // a resend that answers a report sent while the detector clock is stopped
        if (outage_active && report_end[range_report[asked_range[slot][packet] % RANGE_RING] % REPORT_RING] > outage_start)
          outage_resends++;
        resend_arrived(p, slot, packet);
      end
      return;
    end

    // fresh frame: header, contents, order and credit
    fresh_frames[p]++;
    interval_fresh[p] += bytes;
    frame_measured(p, bytes, 0);
    if (trigger_on) begin
      fresh_bytes[p] += bytes;
      fresh_wire[p] += wire_length[p] + 12;
    end
    seen[slot][packet] = 1;
    first_fcs[slot][packet] = fcs;
    first_length[slot][packet] = length;

    if (destination_of(e) != destination || packets != event_packets[slot] || packet >= packets ||
        length != FRAME_HEADER_BYTES + bytes || wire_bytes[p][8 + 42] != {EVB_VERSION, 3'd0, packet == packets - 1} ||
        wire_bytes[p][8 + 43] != run_epoch || field32(p, 52) != FIRST_EVENT + 32'(e) ||
        field16(p, 18) != int'(sequence_number[15:0]) ||
        previous != event_previous[slot]) begin
      fail($sformatf("port %0d ESN %h packet %0d event-builder header", p, esn, packet), header_errors);
    end else begin
      bad = 0;
      for (int i = 0; i < bytes; i++) begin
        offset = packet * chunk + i;
        if (wire_bytes[p][8 + 64 + i] != event_byte(e, offset)) bad++;
      end
      if (bad != 0) fail($sformatf("ESN %h packet %0d: %0d event bytes differ", esn, packet, bad), content_errors);
    end

    skip_lost(destination);
    if (e != next_event[destination] || packet != next_packet[destination] ||
        sequence_number != next_sequence[destination])
      fail($sformatf("destination %0d got event %h packet %0d sequence %0d, expected event %h packet %0d sequence %0d",
                     destination, FIRST_EVENT + 32'(e), packet, sequence_number, FIRST_EVENT + 32'(next_event[destination]),
                     next_packet[destination], next_sequence[destination]), order_errors);
    if (!serial_less(fresh_count[destination], limit_sent[destination]))
      fail($sformatf("destination %0d fresh frame %0d beyond its limit %0d", destination, fresh_count[destination] + 1,
                     limit_sent[destination]), credit_errors);
    fresh_count[destination]++;
    next_sequence[destination] = sequence_number + 1;
    next_event[destination] = e;
    next_packet[destination] = packet + 1;
    if (packet + 1 >= event_packets[slot]) begin
      next_event[destination] = next_of(e);
      next_packet[destination] = 0;
    end

    // the destination pretends to lose fresh frames at the asked resend rate
    if (whole_requests) begin
      if (!whole_loss(destination, e, packet, bytes)) begin
        received[slot][packet] = 1;
        received_count[slot]++;
      end
    end else if (fresh_lost(esn, packet, bytes)) begin
      missing_push(destination, e * PACKETS_MAX + packet);
    end else begin
      received[slot][packet] = 1;
      received_count[slot]++;
    end

    // the time from the decision to the event's last packet, per destination
    if (packet == packets - 1) begin
      real delay;
      delay = $realtime - event_decided[slot];
      delivery_sum[destination] += delay;
      delivery_count[destination]++;
      if (delay > delivery_worst[destination]) delivery_worst[destination] = delay;
    end
  endfunction

  // a destination's next event skips those that the merger passed over
  function automatic void skip_lost(input int destination);
    while (next_packet[destination] == 0 && lost(next_event[destination])) next_event[destination] = next_of(next_event[destination]);
  endfunction

  // a message answered by a refusal notice has no first resent byte to time
  function automatic void refused_report(input int slot, input int packet);
    if (asked_range[slot][packet] >= 0)
      report_refused[range_report[asked_range[slot][packet] % RANGE_RING] % REPORT_RING] = 1;
  endfunction

  function automatic void resolve(input int slot, input int packet);
    int id;
    id = asked_range[slot][packet];
    asked_range[slot][packet] = -1;
    if (id < 0) return;
    range_left[id % RANGE_RING]--;
    if (range_left[id % RANGE_RING] == 0) outstanding[range_destination[id % RANGE_RING]]--;
  endfunction

  function automatic void resend_arrived(input int p, input int slot, input int packet);
    int id, report;
    real latency;
    id = asked_range[slot][packet];
    report = range_report[id % RANGE_RING];
    if (report_first[report % REPORT_RING] < 0.0 && report_end[report % REPORT_RING] > 0.0) begin
      report_first[report % REPORT_RING] = frame_start[p];
      latency = frame_start[p] - report_end[report % REPORT_RING];
      latency_samples++;
      latency_sum += latency;
      kind_samples[report_kind[report % REPORT_RING]]++;
      if (latency > kind_worst[report_kind[report % REPORT_RING]]) kind_worst[report_kind[report % REPORT_RING]] = latency;
      if (latency > latency_worst) latency_worst = latency;
      if (latency > latency_interval_worst) latency_interval_worst = latency;
      if (latency > latency_limit) begin
        if (latency_over < 5)
          $display("%t ERROR resend latency %0.1f us for report %0d of destination %0d on port %0d, sent at %0.1f us",
                   $realtime, latency / 1000.0, report, range_destination[id % RANGE_RING], p,
                   (report_end[report % REPORT_RING] - traffic_start) / 1000.0);
        latency_over++;
        failures++;
      end
    end
    resolve(slot, packet);
    received[slot][packet] = 1;
    received_count[slot]++;
  endfunction

  function automatic void notice(input int p, input int destination, input int length);
    int count, e, slot, first, last;
    bit [31:0] esn;
    bit [7:0] reason;

    notice_frames[p]++;
    count = wire_bytes[p][8 + 45];
    if (wire_bytes[p][8 + 43] != MSG_VERSION || wire_bytes[p][8 + 44] != run_epoch ||
        wire_bytes[p][8 + 46] != 8'(destination) || field16(p, 34) != DATA_UDP) begin
      fail($sformatf("port %0d notice header to destination %0d", p, destination), notice_errors);
      return;
    end
    if (wire_bytes[p][8 + 42] == MSG_STATUS) begin
      status_notices++;
      return;
    end

    refusal_notices++;
    if (count < 1 || count > GAP_RANGES_MAX || length != 50 + 12 * count) begin
      fail($sformatf("port %0d refusal notice of %0d items in %0d bytes", p, count, length), notice_errors);
      return;
    end
    for (int i = 0; i < count; i++) begin
      esn = field32(p, 50 + 12 * i);
      first = field16(p, 54 + 12 * i);
      last = field16(p, 56 + 12 * i);
      reason = wire_bytes[p][8 + 58 + 12 * i];
      e = event_of_esn(esn);
      slot = e % EVENT_RING;
      if (e >= 0 && first == 0 && last == 16'hFFFF) begin
        whole_refusals++;
        for (int k = 0; k < event_packets[slot]; k++) begin
          if (received[slot][k]) continue;
          refused_report(slot, k);
          resolve(slot, k);
        end
        if (reason == REFUSE_UNWRITTEN) begin
          unwritten_refusals++;
          whole_push(destination, e, $realtime + UNWRITTEN_RETRY);
        end else begin
          fail($sformatf("destination %0d: whole event ESN %h refused with reason %h", destination, esn, reason),
               refused_packets);
          for (int k = 0; k < event_packets[slot]; k++) begin
            if (received[slot][k]) continue;
            received[slot][k] = 1;
            received_count[slot]++;
          end
        end
        continue;
      end
      if (e < 0 || last >= PACKETS_MAX || first > last) begin
        fail($sformatf("refusal of unknown ESN %h packets %0d to %0d", esn, first, last), notice_errors);
        continue;
      end
      for (int k = first; k <= last; k++) begin
        if (received[slot][k]) continue;
        refused_report(slot, k);
        resolve(slot, k);
        if (reason == REFUSE_UNWRITTEN) begin
          unwritten_refusals++;
          if (retry_tail[destination] - retry_head[destination] == LIST) $fatal(1, "retry list full");
          retry_list[destination][retry_tail[destination] % LIST] = e * PACKETS_MAX + k;
          retry_time[destination][retry_tail[destination] % LIST] = $realtime + UNWRITTEN_RETRY;
          retry_tail[destination]++;
        end else begin
          fail($sformatf("destination %0d: ESN %h packet %0d refused with reason %h", destination, esn, k, reason),
               refused_packets);
          received[slot][k] = 1;
          received_count[slot]++;
        end
      end
    end
  endfunction

  // Control messages into rgmii_rxd, one queue per port

  localparam int PORT_FRAMES = 256;
  bit [7:0] port_frame [PORTS][PORT_FRAMES][WIRE_MAX];
  int port_frame_length [PORTS][PORT_FRAMES];
  int port_frame_report [PORTS][PORT_FRAMES];
  int port_head [PORTS], port_tail [PORTS];
  int messages_sent [PORTS];

  bit [7:0] message [200];

  // UDP payload in message[0 .. bytes - 1], from the destination to its port's control UDP port
  function automatic void send_message(input int destination, input int bytes, input int report);
    int p, total, ip_length, padded_length, slot;
    bit [7:0] frame [WIRE_MAX];
    bit [31:0] sum, crc;
    bit [15:0] ip_checksum;

    p = port_of(destination);
    ip_length = 20 + 8 + bytes;
    {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} = 48'h02_00_00_00_01_00 + 48'(p);
    {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} = 48'h02_00_00_00_02_00 + 48'(destination);
    {frame[12], frame[13]} = 16'h0800;
    {frame[14], frame[15], frame[16], frame[17]} = {16'h4500, 16'(ip_length)};
    {frame[18], frame[19], frame[20], frame[21]} = {16'h0000, 16'h4000};
    {frame[22], frame[23], frame[24], frame[25]} = {8'd64, 8'd17, 16'h0000};
    {frame[26], frame[27], frame[28], frame[29]} = 32'h0A_00_02_00 + 32'(destination + 1);
    {frame[30], frame[31], frame[32], frame[33]} = 32'h0A_00_01_00 + 32'(p + 1);
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {16'd0, frame[i], frame[i + 1]};
    ip_checksum = ~fold(sum);
    {frame[24], frame[25]} = ip_checksum;
    {frame[34], frame[35], frame[36], frame[37]} = {16'hD000 + 16'(destination), CONTROL_UDP};
    {frame[38], frame[39], frame[40], frame[41]} = {16'(8 + bytes), 16'h0000};
    for (int i = 0; i < bytes; i++) frame[42 + i] = message[i];
    total = 42 + bytes;
    padded_length = total < 60 ? 60 : total;
    for (int i = total; i < padded_length; i++) frame[i] = 8'd0;

    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < padded_length; i++) crc = crc_step(crc, frame[i]);
    crc = ~crc;
    if (port_tail[p] - port_head[p] == PORT_FRAMES) $fatal(1, "port %0d message queue full", p);
    slot = port_tail[p] % PORT_FRAMES;
    for (int i = 0; i < 7; i++) port_frame[p][slot][i] = 8'h55;
    port_frame[p][slot][7] = 8'hD5;
    for (int i = 0; i < padded_length; i++) port_frame[p][slot][8 + i] = frame[i];
    for (int i = 0; i < 4; i++) port_frame[p][slot][8 + padded_length + i] = crc[8 * i +: 8];
    port_frame_length[p][slot] = padded_length + 12;
    port_frame_report[p][slot] = report;
    port_tail[p]++;
  endfunction

  function automatic void message_header(input bit [7:0] kind, input int count, input int destination);
    {message[0], message[1], message[2], message[3]} = {kind, MSG_VERSION, run_epoch, 8'(count)};
    {message[4], message[5], message[6], message[7]} = {8'(destination), 24'd0};
  endfunction

  function automatic void send_credit(input int destination, input bit [31:0] limit);
    message_header(MSG_CREDIT, 1, destination);
    {message[8], message[9], message[10], message[11]} = limit;
    send_message(destination, 12, -1);
    limit_sent[destination] = limit;
  endfunction

  // Receive clock of our own for all six ports; the PHY delays it by 2 ns
  logic rx_clock;
  initial rx_clock = 1'b0;
  always #4.0 rx_clock = !rx_clock;
  assign #(2.0) rgmii_rxc = {PORTS{rx_clock}};

  bit [7:0] rx_frame [PORTS][WIRE_MAX];
  int rx_length [PORTS], rx_position [PORTS], rx_idle [PORTS], rx_report [PORTS];
  bit rx_active [PORTS];

  initial begin
    rgmii_rxd = {PORTS{4'b1101}};
    rgmii_rx_ctl = '0;
  end

  always @(posedge rx_clock) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rx_active[p]) begin
        rgmii_rx_ctl[p] = 1'b0;
        rgmii_rxd[4 * p +: 4] = 4'b1101;  // in-band status: link up, 1000 Mb/s, full duplex
        if (rx_idle[p] > 0) begin
          rx_idle[p]--;
        end else if (port_tail[p] != port_head[p]) begin
          rx_length[p] = port_frame_length[p][port_head[p] % PORT_FRAMES];
          rx_report[p] = port_frame_report[p][port_head[p] % PORT_FRAMES];
          for (int i = 0; i < rx_length[p]; i++) rx_frame[p][i] = port_frame[p][port_head[p] % PORT_FRAMES][i];
          port_head[p]++;
          rx_position[p] = 0;
          rx_active[p] = 1;
        end
      end
      if (rx_active[p]) begin
        rgmii_rx_ctl[p] = 1'b1;
        rgmii_rxd[4 * p +: 4] = rx_frame[p][rx_position[p]][3:0];
      end
    end
  end

  always @(negedge rx_clock) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rx_active[p]) begin
        rgmii_rxd[4 * p +: 4] = rx_frame[p][rx_position[p]][7:4];
        rx_position[p]++;
        if (rx_position[p] == rx_length[p]) begin
          rx_active[p] = 0;
          rx_idle[p] = 12;
          messages_sent[p]++;
          // the last nibble leaves the pins at the next rising edge
          if (rx_report[p] >= 0) report_end[rx_report[p] % REPORT_RING] = $realtime + 4.0;
        end
      end
    end
  end

  // Destination agents: gap reports, releases and credit

  function automatic bit complete(input int e);
    return received_count[e % EVENT_RING] == event_packets[e % EVENT_RING];
  endfunction

  // Unwritten refusals come back after their wait, ranges without an answer after theirs. A
  // whole event asked again goes out in the same turn, before its first copies can come back
  // unowned.
  function automatic void reask(input int destination);
    int id;

    while (retry_head[destination] != retry_tail[destination] &&
           retry_time[destination][retry_head[destination] % LIST] <= $realtime) begin
      missing_push(destination, retry_list[destination][retry_head[destination] % LIST]);
      retry_head[destination]++;
    end
    while (active_head[destination] != active_tail[destination]) begin
      id = active_list[destination][active_head[destination] % LIST] % RANGE_RING;
      if (range_left[id] > 0 && $realtime - range_time[id] < GAP_RETRY) break;
      active_head[destination]++;
      if (range_left[id] == 0) continue;
      reasks++;
      for (int i = range_first[id]; i <= range_last[id]; i++) begin
        if (!received[range_event[id] % EVENT_RING][i] && asked_range[range_event[id] % EVENT_RING][i] == id) begin
          asked_range[range_event[id] % EVENT_RING][i] = -1;
          if (!range_whole[id]) missing_push(destination, range_event[id] * PACKETS_MAX + i);
        end
      end
      if (range_whole[id]) whole_push(destination, range_event[id], $realtime);
      range_left[id] = 0;
      outstanding[destination]--;
    end
  endfunction

  function automatic void gap_report(input int destination);
    int count, entry, e, k, id, report;
    int range_e [GAP_RANGES_MAX], range_a [GAP_RANGES_MAX], range_b [GAP_RANGES_MAX];

    reask(destination);

    // ranges of consecutive packets, as many as the destination's resend queue has room for
    count = 0;
    while (missing_head[destination] != missing_tail[destination]) begin
      entry = missing_list[destination][missing_head[destination] % LIST];
      e = entry / PACKETS_MAX;
      k = entry % PACKETS_MAX;
      if (received[e % EVENT_RING][k] || asked_range[e % EVENT_RING][k] >= 0) begin
        missing_head[destination]++;
        continue;
      end
      if (count > 0 && range_e[count - 1] == e && range_b[count - 1] == k - 1) begin
        range_b[count - 1] = k;
      end else begin
        if (count == GAP_RANGES_MAX || outstanding[destination] + count + 1 > 32) break;
        range_e[count] = e;
        range_a[count] = k;
        range_b[count] = k;
        count++;
      end
      missing_head[destination]++;
    end
    if (count == 0) return;

    report = reports_sent++;
    report_end[report % REPORT_RING] = -1.0;
    report_first[report % REPORT_RING] = -1.0;
    report_kind[report % REPORT_RING] = companion_due[destination] ? KIND_AFTER_WHOLE : KIND_GAP;
    report_refused[report % REPORT_RING] = 0;
    if (companion_due[destination]) companion_reports++;
    companion_due[destination] = 0;
    message_header(MSG_GAP_REPORT, count, destination);
    for (int i = 0; i < count; i++) begin
      {message[8 + 8 * i], message[9 + 8 * i], message[10 + 8 * i], message[11 + 8 * i]} = esn_of(range_e[i]);
      {message[12 + 8 * i], message[13 + 8 * i]} = 16'(range_a[i]);
      {message[14 + 8 * i], message[15 + 8 * i]} = 16'(range_b[i]);
      id = ranges_asked++;
      range_destination[id % RANGE_RING] = destination;
      range_event[id % RANGE_RING] = range_e[i];
      range_first[id % RANGE_RING] = range_a[i];
      range_last[id % RANGE_RING] = range_b[i];
      range_left[id % RANGE_RING] = range_b[i] - range_a[i] + 1;
      range_report[id % RANGE_RING] = report;
      range_time[id % RANGE_RING] = $realtime;
      range_whole[id % RANGE_RING] = 0;
      for (int j = range_a[i]; j <= range_b[i]; j++) asked_range[range_e[i] % EVENT_RING][j] = id;
      asked_range_bytes(range_e[i], range_a[i], range_b[i]);
      if (active_tail[destination] - active_head[destination] == LIST) $fatal(1, "range list full");
      active_list[destination][active_tail[destination] % LIST] = id;
      active_tail[destination]++;
      outstanding[destination]++;
    end
    send_message(destination, 8 + 8 * count, report);
  endfunction

  // Whole-event request of the events whose last packet has passed, as many as the resend queue
  // has room for; it asks for every packet of the event, and those still missing are tracked
  function automatic void whole_request(input int destination);
    int count, kept, e, slot, id, report, missing;
    int items [GAP_RANGES_MAX];

    // a destination gives up waiting for its next event after COMPANION_WAIT, so that the
    // requests held at the trigger's stop do not all go out at once
    if (companion_for[destination] >= 0 && $realtime - companion_since[destination] > COMPANION_WAIT) begin
      whole_waits[companion_for[destination] % EVENT_RING] = 0;
      companion_for[destination] = -1;
    end

    count = 0;
    kept = 0;
    for (int i = 0; i < whole_count[destination]; i++) begin
      e = whole_list[destination][i];
      slot = e % EVENT_RING;
      missing = event_packets[slot] - received_count[slot];
      if (missing == 0) continue;
      if (count < GAP_RANGES_MAX && outstanding[destination] + count + 1 <= 32 && whole_after[destination][i] <= $realtime &&
          !whole_waits[slot] && seen[slot][event_packets[slot] - 1]) begin
        items[count++] = e;
      end else begin
        whole_list[destination][kept] = e;
        whole_after[destination][kept] = whole_after[destination][i];
        kept++;
      end
    end
    whole_count[destination] = kept;
    if (count == 0) return;

    report = reports_sent++;
    report_end[report % REPORT_RING] = -1.0;
    report_first[report % REPORT_RING] = -1.0;
    report_kind[report % REPORT_RING] = KIND_WHOLE;
    report_refused[report % REPORT_RING] = 0;
    message_header(WHOLE_REQUEST, count, destination);
    for (int i = 0; i < count; i++) begin
      e = items[i];
      slot = e % EVENT_RING;
      {message[8 + 4 * i], message[9 + 4 * i], message[10 + 4 * i], message[11 + 4 * i]} = esn_of(e);
      id = ranges_asked++;
      range_destination[id % RANGE_RING] = destination;
      range_event[id % RANGE_RING] = e;
      range_first[id % RANGE_RING] = 0;
      range_last[id % RANGE_RING] = event_packets[slot] - 1;
      range_left[id % RANGE_RING] = event_packets[slot] - received_count[slot];
      range_report[id % RANGE_RING] = report;
      range_time[id % RANGE_RING] = $realtime;
      range_whole[id % RANGE_RING] = 1;
      for (int k = 0; k < event_packets[slot]; k++) if (!received[slot][k]) asked_range[slot][k] = id;
      asked_range_bytes(e, 0, event_packets[slot] - 1);
      for (int k = 0; k < event_packets[slot]; k++) whole_asked_bytes += chunk_of(e, k);
      if (active_tail[destination] - active_head[destination] == LIST) $fatal(1, "range list full");
      active_list[destination][active_tail[destination] % LIST] = id;
      active_tail[destination]++;
      outstanding[destination]++;
    end
    whole_messages++;
    whole_items += count;
    send_message(destination, 8 + 4 * count, report);
  endfunction

  function automatic void release_events(input int destination);
    int e, singles;
    bit advanced;

    advanced = 0;
    skip_lost(destination);
    while (release_next[destination] < next_event[destination] &&
           (lost(release_next[destination]) || complete(release_next[destination]))) begin
      e = release_next[destination];
      release_next[destination] = next_of(e);
      if (lost(e)) continue;
      mark_sent[destination] = esn_of(e);
      event_released[e % EVENT_RING] = 1;
      advanced = 1;
    end

    singles = 0;
    for (e = next_of(release_next[destination]); e < next_event[destination] && singles < RELEASE_SINGLES_MAX;
         e = next_of(e)) begin
      if (built(e) && !event_released[e % EVENT_RING] && complete(e)) begin
        {message[12 + 4 * singles], message[13 + 4 * singles], message[14 + 4 * singles], message[15 + 4 * singles]} =
          esn_of(e);
        event_released[e % EVENT_RING] = 1;
        singles++;
      end
    end
    if (!advanced && singles == 0) return;
    message_header(MSG_RELEASE, singles, destination);
    {message[8], message[9], message[10], message[11]} = mark_sent[destination];
    send_message(destination, 12 + 4 * singles, -1);
  endfunction

  int credit_messages;

  function automatic void agent(input int destination);
    if (outage_quiet && !detector_running) return;
    if (whole_requests) begin
      reask(destination);
      whole_request(destination);
    end
    gap_report(destination);
    if (paused) return;
    release_events(destination);
    if (limit_sent[destination] - fresh_count[destination] <= 32'(credit_room / 2)) begin
      send_credit(destination, fresh_count[destination] + 32'(credit_room));
      credit_messages++;
    end
  endfunction

  task automatic run_agents();
    int d;
    d = 0;
    while (traffic_on) begin
      agent(d);
      d = (d + 1) % DESTINATIONS;
      #(agent_us * 1000.0 / DESTINATIONS);
    end
  endtask

  // QSPI host, mode 0 at 12.5 MHz

  logic [3:0] qspi_out;
  bit qspi_drive;
  logic [31:0] block [256];

  assign qspi_io = qspi_drive ? qspi_out : 'z;

  initial begin
    qspi_sck = 1'b0;
    qspi_cs_n = 1'b1;
    qspi_drive = 0;
  end

  task automatic qspi_clock_out(input logic [3:0] value);
    qspi_out = value;
    qspi_drive = 1;
    #40.0;
    qspi_sck = 1'b1;
    #40.0;
    qspi_sck = 1'b0;
  endtask

  task automatic qspi_clock_in(output logic [3:0] value);
    #40.0;
    qspi_sck = 1'b1;
    value = qspi_io;
    #40.0;
    qspi_sck = 1'b0;
  endtask

  task automatic qspi_transfer(input logic [7:0] opcode, input logic [15:0] address, input int count);
    logic [3:0] nibble;
    qspi_cs_n = 1'b0;
    qspi_clock_out(opcode[7:4]);
    qspi_clock_out(opcode[3:0]);
    for (int i = 3; i >= 0; i--) qspi_clock_out(address[4 * i +: 4]);
    if (opcode == 8'h02) begin
      for (int n = 0; n < 8 * count; n++) qspi_clock_out(block[n / 8][4 * (7 - n % 8) +: 4]);
    end else begin
      qspi_drive = 0;
      for (int i = 0; i < 4; i++) qspi_clock_in(nibble);
      for (int n = 0; n < 8 * count; n++) begin
        qspi_clock_in(nibble);
        block[n / 8][4 * (7 - n % 8) +: 4] = nibble;
      end
    end
    #40.0;
    qspi_drive = 0;
    qspi_cs_n = 1'b1;
    #160.0;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    block[0] = value;
    qspi_transfer(8'h02, address, 1);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    qspi_transfer(8'h03, address, 1);
    value = block[0];
  endtask

  // Assign table in bank 1, and the switch to it

  int table_readback_errors;
  logic [31:0] table_control_built, switch_control, switch_esn, switch_count, switch_refused;
  real switch_asked, map_built_at, switch_seen_at;
  bit switch_done;

  task automatic table_load();
    logic [31:0] value;

    for (int i = 0; i < ASSIGN_ENTRIES; i++)
      block[i] = {11'd0, 5'(table_weight[i]), 10'd0, 6'(table_destination[i])};
    qspi_transfer(8'h02, TABLE_ENTRY_ADDRESS + 16'(ASSIGN_ENTRIES), ASSIGN_ENTRIES);
    register_write(TABLE_LENGTH_ADDRESS + 16'd1, 32'(table_length));

    qspi_transfer(8'h03, TABLE_ENTRY_ADDRESS + 16'(ASSIGN_ENTRIES), ASSIGN_ENTRIES);
    for (int i = 0; i < ASSIGN_ENTRIES; i++)
      if ((block[i] & 32'h001F_003F) != {11'd0, 5'(table_weight[i]), 10'd0, 6'(table_destination[i])})
        fail($sformatf("TABLE_ENTRY 1, %0d reads %h", i, block[i]), table_readback_errors);
    register_read(TABLE_LENGTH_ADDRESS + 16'd1, value);
    if (value[6:0] != 7'(table_length)) fail($sformatf("TABLE_LENGTH 1 reads %0d", value[6:0]), table_readback_errors);

    // the switch stays pending until the first decision, so only the build is waited for here
    register_write(TABLE_CONTROL_ADDRESS, 32'h1);
    switch_asked = $realtime;
    do register_read(TABLE_CONTROL_ADDRESS, value);
    while (value[2] !== 1'b0 && $realtime - switch_asked < 2.0e6);
    map_built_at = $realtime;
    table_control_built = value;
    $display("TABLE switch asked, TABLE_CONTROL %h after %0.1f us", value, (map_built_at - switch_asked) / 1000.0);
  endtask

  task automatic run_table_switch();
    logic [31:0] value;
    real start;
    start = $realtime;
    do begin
      #2000.0;
      register_read(TABLE_CONTROL_ADDRESS, value);
    end while (value[1] !== 1'b0 && $realtime - start < 1.0e6);
    switch_seen_at = $realtime;
    switch_control = value;
    register_read(SWITCH_ESN_ADDRESS, switch_esn);
    register_read(TABLE_SWITCHES_ADDRESS, switch_count);
    register_read(REG_REFUSED_WRITE, switch_refused);
    $display("TABLE switch taken, seen %0.1f us into the traffic: TABLE_CONTROL %h SWITCH_ESN %h TABLE_SWITCHES %0d",
             (switch_seen_at - traffic_start) / 1000.0, switch_control, switch_esn, switch_count);
    switch_done = 1;
  endtask

  // Detector clock outage

  int outage_resends, out_of_step_low, outage_lanes_busy = -1;
  logic outage_pin, resumed_pin;
  logic [31:0] outage_status, outage_interrupts, releases_before, releases_after, index_before, index_after;
  logic [31:0] resumed_status, resumed_interrupts, resumed_aligned, resumed_wait_set, resume_register, outage_register;
  real outage_start, outage_end, link_reset_delay, aligned_time;
  bit outage_active, resumed, outage_done;

  // the lanes must be copying when the link sides enter reset
  always @(posedge dut.core_clk) begin
    if (outage_active) begin
      if (outage_lanes_busy < 0 && dut.link_reset_at_core !== 2'b00) begin
        outage_lanes_busy = dut.merger.lane_busy != 2'b00;
        link_reset_delay = $realtime - outage_start;
      end
      if ($realtime - outage_start > 1000.0 && trigger_out_of_step !== 1'b1) out_of_step_low++;
    end
    if (outage_end > 0.0 && $realtime - outage_end > 10000.0 && aligned_time == 0.0 && dut.link_aligned === 16'hFFFF)
      aligned_time = $realtime;
  end

  // the first event decided after out-of-step falls is the resume event
  always @(negedge dut.merger.out_of_step) if (traffic_on) resume_expected = 1;

  task automatic run_outage();
    #(outage_at_us * 1000.0);
    register_read(REG_INTERRUPT_STATUS, outage_interrupts);
    register_write(REG_INTERRUPT_STATUS, outage_interrupts);

    // stop as the lanes start an event, or once they have been idle for 200 cycles
    if (outage_idle) begin
      for (int idle = 0; idle < 200; ) begin
        @(posedge dut.core_clk);
        idle = dut.merger.lane_busy === 2'b00 && dut.merger.build_active === 1'b0 ? idle + 1 : 0;
      end
    end else begin
      do @(posedge dut.core_clk); while (dut.merger.copy_start !== 1'b1);
    end
    detector_running = 0;
    front_end_stop();
    outage_start = $realtime;
    outage_active = 1;
    $display("OUTAGE from %0.1f us, %0d us long", (outage_start - traffic_start) / 1000.0, outage_us);

    #5000.0;
    register_read(REG_STATUS, outage_status);
    register_read(REG_INTERRUPT_STATUS, outage_interrupts);
    outage_pin = host_interrupt_n;
    register_write(REG_INTERRUPT_STATUS, outage_interrupts);
    register_read(REG_COUNTER_BASE + 16'(COUNT_RELEASE), releases_before);
    register_read(REG_INDEX_USED, index_before);
    #(outage_start + outage_us * 1000.0 - 5000.0 - $realtime);
    register_read(REG_COUNTER_BASE + 16'(COUNT_RELEASE), releases_after);
    register_read(REG_INDEX_USED, index_after);
    #(outage_start + outage_us * 1000.0 - $realtime);
    detector_running = 1;
    outage_end = $realtime;
    for (int l = 0; l < LINKS; l++) restart_at[l] = outage_end + 1000.0 * (restart_us + restart_stagger_us * l);
    outage_active = 0;
    $display("OUTAGE ends at %0.1f us", (outage_end - traffic_start) / 1000.0);

    while (dut.merger.out_of_step !== 1'b0 && $realtime - outage_end < 3.0e6) #1000.0;
    resumed = dut.merger.out_of_step === 1'b0;
    #20000.0;
    register_read(REG_STATUS, resumed_status);
    register_read(REG_INTERRUPT_STATUS, resumed_interrupts);
    resumed_pin = host_interrupt_n;
    register_read(REG_LINK_ALIGNED, resumed_aligned);
    register_read(REG_LINK_WAIT_SET, resumed_wait_set);
    register_read(REG_RESUME_EVENT, resume_register);
    register_read(REG_OUTAGE_CYCLES, outage_register);
    $display("RESUMED %0b at %0.1f us", resumed, (resume_time - traffic_start) / 1000.0);
    outage_done = 1;
  endtask

  // Dead link: its front end finishes the fragment under way, then sends commas or nothing
  real dead_time;

  task automatic run_dead_link();
    #(dead_at_us * 1000.0);
    link_dead[dead_link] = 1;
    dead_time = $realtime;
    if (dead_silent) $display("DEAD link %0d from %0.1f us, silent", dead_link, (dead_time - traffic_start) / 1000.0);
    else $display("DEAD link %0d from %0.1f us, commas only", dead_link, (dead_time - traffic_start) / 1000.0);
  endtask

  // Progress and results

  function automatic real gbps(input longint bytes, input real nanoseconds);
    return nanoseconds > 0.0 ? 8.0 * real'(bytes) / nanoseconds : 0.0;
  endfunction

  function automatic int reports_late();
    int late;
    late = 0;
    for (int r = (reports_sent > 4096 ? reports_sent - 4096 : 0); r < reports_sent; r++)
      if (report_end[r % REPORT_RING] > 0.0 && report_first[r % REPORT_RING] < 0.0 &&
          $realtime - report_end[r % REPORT_RING] > latency_limit)
        late++;
    return late;
  endfunction

  // deferred frames left to fetch, from the credit engine's counts, at each progress line
  int deferred_frames_peak;

  function automatic int deferred_frames();
    int total;
    total = 0;
    for (int d = 0; d < DESTINATIONS; d++) total += int'(dut.credit.engine.counts_memory[d].pending);
    if (total > deferred_frames_peak) deferred_frames_peak = total;
    return total;
  endfunction

  task automatic run_progress();
    real last;
    string ports;
    longint fresh_total;
    last = $realtime;
    while (traffic_on) begin
      #(progress_us * 1000.0);
      ports = "";
      fresh_total = 0;
      for (int p = 0; p < PORTS; p++) begin
        ports = {ports, $sformatf(" %0.3f", gbps(interval_fresh[p], $realtime - last))};
        fresh_total += interval_fresh[p];
        interval_fresh[p] = 0;
      end
      $display("PROGRESS %0.0f us events %0d skipped %0d | fresh %0.3f Gb/s ports%s | resend %0.3f Gb/s | store %0d peak %0d | index %0d peak %0d | deferred %0d peak %0d, frames %0d | reports %0d latency worst %0.1f us (interval %0.1f) mean %0.1f us late %0d | throttle %0b edges %0d | failures %0d",
               ($realtime - traffic_start) / 1000.0, events_issued, slots_skipped, gbps(fresh_total, $realtime - last),
               ports, gbps(interval_resend, $realtime - last), int'(dut.store_used), store_peak, int'(dut.index_used),
               index_peak, int'(dut.deferred_events), deferred_peak, deferred_frames(), latency_samples, latency_worst / 1000.0, latency_interval_worst / 1000.0,
               latency_samples > 0 ? latency_sum / latency_samples / 1000.0 : 0.0, reports_late(), trigger_throttle,
               throttle_edges, failures);
      $fflush();
      interval_resend = 0;
      latency_interval_worst = 0.0;
      last = $realtime;
    end
  endtask

  // Resend path, a millisecond at a time: what the destinations asked for, what came back, and
  // where the design held it (resend queues, framer records, store port, credit)

  int measure_from_us;                 // the steady window starts here, after traffic starts
  int resend_min_mbps, fresh_min_share;
  int store_port_max_mbps, deferred_read_max_mbps;  // store port budget, checked when set
  bit throttle_free;
  longint asked_bytes, asked_packets;  // payload of the packets named in gap ranges
  longint seen_fresh_bytes, seen_fresh_wire, seen_resend_bytes, seen_resend_wire;
  longint read_resend_bytes, read_deferred_bytes, fresh_reported, fresh_deferred;
  longint store_cycles, store_write_words, store_read_words, store_read_waits;
  longint queue_range_sum, deferred_frame_sum, stalled_frame_sum;
  int measure_samples, queue_range_peak, new_report_peak, resend_record_peak, fetch_record_peak;
  int deferred_frame_peak, stalled_frame_peak, stalled_destination_peak;
  longint destination_deferred_sum [DESTINATIONS];
  int destination_deferred_peak [DESTINATIONS];

  // Losses: the destinations lose fresh frames at resend_mbps of payload while the trigger runs,
  // whatever share of the fresh frames that takes. An allowance accrues at that rate, and a frame
  // is lost when the allowance covers its payload and a draw picks it. The draw takes half again
  // the share that the rate needs, so the losses fall at random among the frames and still add
  // up to the rate over every millisecond. The allowance is capped at about 90 us of losses, so
  // a lull in fresh frames does not turn into a burst of them later.
  localparam real LOSS_SPREAD = 1.5;
  localparam real LOSS_ALLOWANCE_MAX = 16384.0;
  real loss_allowance, loss_accrued_at;

  function automatic void loss_accrue();
    if (trigger_on)
      loss_allowance += ($realtime - (loss_accrued_at > traffic_start ? loss_accrued_at : traffic_start)) *
                        resend_mbps / 8000.0;
    loss_accrued_at = $realtime;
    if (loss_allowance > LOSS_ALLOWANCE_MAX) loss_allowance = LOSS_ALLOWANCE_MAX;
  endfunction

  function automatic bit fresh_lost(input bit [31:0] esn, input int packet, input int bytes);
    bit [31:0] draw;
    loss_accrue();
    draw = mix(esn ^ (32'(packet) << 24) ^ 32'(seed * 7919));
    if (loss_allowance < real'(bytes) || int'(draw[15:0]) >= loss_threshold) return 0;
    loss_allowance -= real'(bytes);
    return 1;
  endfunction

  // A whole event is drawn at its first packet and charged whole, so the allowance may run into
  // debt; large events are then lost in their share, not only when the allowance happens to be high.
  function automatic bit whole_loss(input int destination, input int e, input int packet, input int bytes);
    int slot;
    bit [31:0] draw;
    slot = e % EVENT_RING;
    if (packet == 0) begin
      whole_lost[slot] = 0;
      whole_waits[slot] = 0;
      loss_accrue();
      draw = mix(esn_of(e) ^ 32'(seed * 7919));
      if (companion_for[destination] < 0 && loss_allowance > 0.0 && int'(draw[15:0]) < loss_threshold) begin
        whole_lost[slot] = 1;
        loss_allowance -= real'(event_length[slot]);
        if (companion_in > 0 && int'(draw[31:16]) % companion_in == 0) begin
          whole_waits[slot] = 1;
          companion_for[destination] = e;
          companion_since[destination] = $realtime;
        end
        whole_push(destination, e, $realtime);
      end
    end
    if (whole_lost[slot]) return 1;

    if (companion_for[destination] >= 0 && companion_for[destination] != e) begin
      whole_waits[companion_for[destination] % EVENT_RING] = 0;
      companion_for[destination] = -1;
      companion_due[destination] = 1;
      loss_allowance -= real'(bytes);
      missing_push(destination, e * PACKETS_MAX + packet);
      return 1;
    end
    return 0;
  endfunction

  function automatic void asked_range_bytes(input int e, input int first, input int last);
    for (int k = first; k <= last; k++) asked_bytes += chunk_of(e, k);
    asked_packets += last - first + 1;
  endfunction

  function automatic void frame_measured(input int p, input int bytes, input bit resend);
    if (resend) begin
      seen_resend_bytes += bytes;
      seen_resend_wire += wire_length[p] + 12;
    end else begin
      seen_fresh_bytes += bytes;
      seen_fresh_wire += wire_length[p] + 12;
    end
  endfunction

  // a stored packet is its two descriptor words and the frame, padded to an even word count
  function automatic int stored_bytes(input int frame_bytes);
    return 16 + (frame_bytes + 15) / 16 * 16;
  endfunction

  // The store port in its own clock: words written, words read, and cycles in which a read was
  // waiting (taken by the sequencer or queued for it) but no read word went out
  always @(posedge dut.sram_clk_int)
    if (traffic_on) begin
      store_cycles++;
      if (dut.store.phy.issue_write === 1'b1) store_write_words++;
      if (dut.store.phy.issue_read === 1'b1) store_read_words++;
      else if (dut.store.phy.reading === 1'b1 || dut.store.phy.request_valid === 1'b1) store_read_waits++;
    end

  // Store reads come back in issue order, so a FIFO of issue times gives each read's time to its
  // last beat. Framer requests are matched to their completions by tag.
  localparam int READS_TRACKED = 64;
  real read_issued [READS_TRACKED];
  int read_issue_count, read_done_count;
  real read_latency_worst, request_latency_worst [2];
  real read_latency_sum, request_latency_sum [2];
  int request_latency_count [2];
  real request_issued [16];

  always @(posedge dut.core_clk)
    if (traffic_on && dut.core_reset === 1'b0) begin
      if (dut.read_valid === 1'b1 && dut.read_ready === 1'b1) begin
        read_issued[read_issue_count % READS_TRACKED] = $realtime;
        read_issue_count++;
      end
      if (dut.read_data_valid === 1'b1 && dut.read_data_ready === 1'b1 && dut.read_data.last === 1'b1 &&
          read_done_count < read_issue_count) begin
        read_latency_sum += $realtime - read_issued[read_done_count % READS_TRACKED];
        if ($realtime - read_issued[read_done_count % READS_TRACKED] > read_latency_worst)
          read_latency_worst = $realtime - read_issued[read_done_count % READS_TRACKED];
        read_done_count++;
      end
      if (dut.read_failed === 1'b1) read_done_count = read_issue_count;
      if (dut.resend_valid === 1'b1 && dut.resend_ready === 1'b1)
        request_issued[dut.resend_request.tag[3:0]] = $realtime;
      if (dut.deferred_valid === 1'b1 && dut.deferred_ready === 1'b1)
        request_issued[dut.deferred_request.tag[3:0]] = $realtime;
      if (dut.completion_valid === 1'b1 && dut.completion_ready === 1'b1) begin
        request_latency_sum[dut.completion.resend] += $realtime - request_issued[dut.completion.tag[3:0]];
        request_latency_count[dut.completion.resend]++;
        if ($realtime - request_issued[dut.completion.tag[3:0]] > request_latency_worst[dut.completion.resend])
          request_latency_worst[dut.completion.resend] = $realtime - request_issued[dut.completion.tag[3:0]];
      end
    end

  // A port idles with a backlog when its wire is quiet while one of its destinations has
  // deferred frames to fetch or resend ranges queued, as last sampled
  bit port_backlog [PORTS];
  longint port_cycles [PORTS], port_idle_backlog [PORTS], port_deferred_sum [PORTS];

  // Why an idle port with deferred frames has none on its way, sampled with the counts: two
  // fetches of the port already out (full), a checked frame waiting in the framer (waiting),
  // every deferred destination of the port with its one fetch out (serial), or a deferred
  // destination without a fetch (cursor)
  longint idle_full, idle_waiting, idle_serial, idle_cursor, idle_samples, idle_destinations;
  longint idle_full_unissued;           // of idle_full, with a fetch not yet issued to the store

  // core cycles in which a deferred fetch waited in the framer for the store reads ahead of it,
  // and in which the cursor waited to hand a fetch over
  longint fetch_held_cycles, cursor_request_cycles, core_cycles;

  // the cursor's picks: turned back at the event table for a fetch of the destination already
  // out, for a port with its two fetches out, or for a port change, and those that fetched
  longint cursor_back_flight, cursor_back_full, cursor_back_route, cursor_fetches, cursor_pick_cycles;

  always @(posedge dut.core_clk)
    if (traffic_on && dut.core_reset === 1'b0) begin
      core_cycles++;
      if (dut.framer.deferred_held === 1'b1 && dut.framer.resend_held === 1'b0 && dut.framer.deferred_room === 1'b0)
        fetch_held_cycles++;
      if (dut.credit.issue_cursor === 1'b1 && dut.credit.record_take_cursor === 1'b0) cursor_request_cycles++;
      if (dut.credit.cursor_state == dut.credit.CURSOR_PICK) cursor_pick_cycles++;
      if (dut.credit.cursor_state == dut.credit.CURSOR_INFO_DATA && dut.credit.cursor_enabled) begin
        if (dut.credit.cursor_in_flight) cursor_back_flight++;
        else if (dut.credit.deferred_full[dut.credit.info_read[dut.credit.INFO_W-1 -: PORT_W]]) cursor_back_full++;
        else if (dut.credit.route_blocked[dut.credit.info_read[dut.credit.INFO_W-1 -: PORT_W]]) cursor_back_route++;
      end
      if (dut.credit.record_take_cursor === 1'b1) cursor_fetches++;
    end

  always @(negedge txc_delayed)
    if (traffic_on)
      for (int p = 0; p < PORTS; p++) begin
        port_cycles[p]++;
        if (!in_frame[p] && port_backlog[p]) port_idle_backlog[p]++;
      end

  // Queued resend ranges, framer records and the engine's deferral counts, once a microsecond.
  // A deferred frame is credit-stalled while its destination has no credit left.
  function automatic void resend_sample();
    int ranges, waiting, resend_records, fetch_records, deferred_frames, stalled_frames, stalled, pending;
    bit [31:0] remaining;

    ranges = 0;
    deferred_frames = 0;
    stalled_frames = 0;
    stalled = 0;
    for (int p = 0; p < PORTS; p++) port_backlog[p] = 0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      ranges += int'(6'(dut.credit.queue_write_pointer[d] - dut.credit.queue_read_pointer[d]));
      pending = int'(dut.credit.engine.counts_memory[d].pending);
      remaining = dut.credit.engine.counts_memory[d].remaining;
      deferred_frames += pending;
      destination_deferred_sum[d] += pending;
      if (pending > destination_deferred_peak[d]) destination_deferred_peak[d] = pending;
      port_deferred_sum[port_of(d)] += pending;
      if (pending > 0 || dut.credit.queue_write_pointer[d] != dut.credit.queue_read_pointer[d])
        port_backlog[port_of(d)] = 1;
      if (pending > 0 && (remaining == 0 || remaining[31])) begin
        stalled_frames += pending;
        stalled++;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      int backlogged, fetching;
      if (in_frame[p]) continue;
      backlogged = 0;
      fetching = 0;
      for (int d = 0; d < DESTINATIONS; d++) begin
        if (port_of(d) != p || dut.credit.engine.counts_memory[d].pending == 0) continue;
        backlogged++;
        for (int r = 0; r < 16; r++)
          if (dut.credit.record_valid[r] && !dut.credit.record_resend[r] && int'(dut.credit.record_destination[r]) == d) begin
            fetching++;
            break;
          end
      end
      if (backlogged == 0) continue;
      idle_samples++;
      idle_destinations += backlogged;
      if (dut.credit.port_deferred[p] >= 2) begin
        int issued;
        idle_full++;
        issued = 0;
        for (int r = 0; r < 16; r++)
          if (dut.framer.held[r] && !dut.framer.record_resend[r] && int'(dut.framer.record_port[r]) == p) issued++;
        if (issued < 2) idle_full_unissued++;
      end
      else if (dut.service_waiting[p]) idle_waiting++;
      else if (fetching == backlogged) idle_serial++;
      else idle_cursor++;
    end
    waiting = int'(7'(dut.credit.new_write - dut.credit.new_read));
    resend_records = $countones(dut.credit.record_valid & dut.credit.record_resend);
    fetch_records = $countones(dut.credit.record_valid & ~dut.credit.record_resend);

    measure_samples++;
    queue_range_sum += ranges;
    deferred_frame_sum += deferred_frames;
    stalled_frame_sum += stalled_frames;
    if (ranges > queue_range_peak) queue_range_peak = ranges;
    if (waiting > new_report_peak) new_report_peak = waiting;
    if (resend_records > resend_record_peak) resend_record_peak = resend_records;
    if (fetch_records > fetch_record_peak) fetch_record_peak = fetch_records;
    if (deferred_frames > deferred_frame_peak) deferred_frame_peak = deferred_frames;
    if (stalled_frames > stalled_frame_peak) stalled_frame_peak = stalled_frames;
    if (stalled > stalled_destination_peak) stalled_destination_peak = stalled;
  endfunction

  int sample_phase;

  always @(posedge dut.core_clk)
    if (traffic_on && dut.core_reset === 1'b0) begin
      if (dut.resend_valid === 1'b1 && dut.resend_ready === 1'b1)
        read_resend_bytes += stored_bytes(int'(dut.resend_request.frame_bytes));
      if (dut.deferred_valid === 1'b1 && dut.deferred_ready === 1'b1)
        read_deferred_bytes += stored_bytes(int'(dut.deferred_request.frame_bytes));
      if (dut.fresh_valid === 1'b1) begin
        fresh_reported++;
        if (dut.fresh_frame.deferred) fresh_deferred++;
      end
      sample_phase++;
      if (sample_phase == 75) begin
        sample_phase = 0;
        resend_sample();
      end
    end

  // Totals at a point in time, so that a line or the steady window is their difference
  typedef struct {
    real at;
    longint offered_bytes, offered_wire, asked_bytes, asked_packets, fresh_bytes, fresh_wire, resend_bytes, resend_wire;
    longint read_resend, read_deferred, fresh_reported, fresh_deferred;
    longint store_cycles, store_write, store_read, store_waits;
    longint queue_sum, deferred_sum, stalled_sum;
    int samples, reports, ranges, issued;
  } measure_t;

  int offered_counted;
  longint offered_bytes, offered_wire;

  // per port: wire bytes of the events triggered for it, and the fresh and resent wire bytes
  // that left it, at the window's start and end
  longint offered_port_wire [PORTS];
  longint port_start [3][PORTS], port_end [3][PORTS];

  function automatic void port_snapshot(output longint snapshot [3][PORTS]);
    for (int p = 0; p < PORTS; p++) begin
      snapshot[0][p] = offered_port_wire[p];
      snapshot[1][p] = fresh_wire[p];
      snapshot[2][p] = resend_wire[p];
    end
  endfunction
  measure_t window_start, window_end;
  bit window_started, window_ended;

  function automatic measure_t measure_now();
    measure_t m;
    // event data and wire bytes of the events triggered so far, as whole events
    for (; offered_counted < events_issued; offered_counted++) begin
      int bytes, event_wire_bytes;
      bytes = EVENT_HEADER_BYTES + LINKS * (FRAGMENT_HEADER_BYTES + padded(event_fragment[offered_counted % EVENT_RING]));
      event_wire_bytes = bytes + (bytes + chunk - 1) / chunk * (FRAME_HEADER_BYTES + 24);
      offered_bytes += bytes;
      offered_wire += event_wire_bytes;
      offered_port_wire[port_of(destination_of(offered_counted))] += event_wire_bytes;
    end
    m.at = $realtime;
    m.offered_bytes = offered_bytes;
    m.offered_wire = offered_wire;
    m.asked_bytes = asked_bytes;
    m.asked_packets = asked_packets;
    m.fresh_bytes = seen_fresh_bytes;
    m.fresh_wire = seen_fresh_wire;
    m.resend_bytes = seen_resend_bytes;
    m.resend_wire = seen_resend_wire;
    m.read_resend = read_resend_bytes;
    m.read_deferred = read_deferred_bytes;
    m.fresh_reported = fresh_reported;
    m.fresh_deferred = fresh_deferred;
    m.store_cycles = store_cycles;
    m.store_write = store_write_words;
    m.store_read = store_read_words;
    m.store_waits = store_read_waits;
    m.queue_sum = queue_range_sum;
    m.deferred_sum = deferred_frame_sum;
    m.stalled_sum = stalled_frame_sum;
    m.samples = measure_samples;
    m.reports = reports_sent;
    m.ranges = ranges_asked;
    m.issued = events_issued;
    return m;
  endfunction

  function automatic real share(input longint part, input longint whole);
    return whole > 0 ? 100.0 * real'(part) / real'(whole) : 0.0;
  endfunction

  function automatic real mean(input longint sum, input int count);
    return count > 0 ? real'(sum) / real'(count) : 0.0;
  endfunction

  task automatic run_resend_measure();
    measure_t last, now;
    string ports;
    longint last_idle [PORTS], last_cycles [PORTS], last_deferred [PORTS];
    int last_reads;
    last = measure_now();
    while (traffic_on) begin
      #1.0e6;
      now = measure_now();
      $display("RESEND %0.0f us | offered fresh %0.3f Gb/s | fresh %0.3f | asked %0d reports %0d ranges %0d packets %0.3f Gb/s | resent %0.3f Gb/s (wire %0.3f) | reads resend %0.3f deferred %0.3f Gb/s | store write %0.1f%% read %0.1f%% read waiting %0.1f%% | queued ranges mean %0.1f peak %0d, new reports peak %0d, records resend peak %0d fetch peak %0d | deferred frames mean %0.1f peak %0d, credit-stalled mean %0.1f peak %0d on %0d destinations | fresh deferred %0d of %0d",
               (now.at - traffic_start) / 1000.0, gbps(now.offered_bytes - last.offered_bytes, now.at - last.at),
               gbps(now.fresh_bytes - last.fresh_bytes, now.at - last.at), now.reports - last.reports,
               now.ranges - last.ranges, now.asked_packets - last.asked_packets,
               gbps(now.asked_bytes - last.asked_bytes, now.at - last.at),
               gbps(now.resend_bytes - last.resend_bytes, now.at - last.at),
               gbps(now.resend_wire - last.resend_wire, now.at - last.at),
               gbps(now.read_resend - last.read_resend, now.at - last.at),
               gbps(now.read_deferred - last.read_deferred, now.at - last.at),
               share(now.store_write - last.store_write, now.store_cycles - last.store_cycles),
               share(now.store_read - last.store_read, now.store_cycles - last.store_cycles),
               share(now.store_waits - last.store_waits, now.store_cycles - last.store_cycles),
               mean(now.queue_sum - last.queue_sum, now.samples - last.samples), queue_range_peak, new_report_peak,
               resend_record_peak, fetch_record_peak, mean(now.deferred_sum - last.deferred_sum, now.samples - last.samples),
               deferred_frame_peak, mean(now.stalled_sum - last.stalled_sum, now.samples - last.samples), stalled_frame_peak,
               stalled_destination_peak, now.fresh_deferred - last.fresh_deferred, now.fresh_reported - last.fresh_reported);
      ports = "";
      for (int p = 0; p < PORTS; p++) begin
        ports = {ports, $sformatf(" | %0d: idle with backlog %0.1f%% deferred mean %0.1f", p,
                                  share(port_idle_backlog[p] - last_idle[p], port_cycles[p] - last_cycles[p]),
                                  mean(port_deferred_sum[p] - last_deferred[p], now.samples - last.samples))};
        last_idle[p] = port_idle_backlog[p];
        last_cycles[p] = port_cycles[p];
        last_deferred[p] = port_deferred_sum[p];
      end
      $display("IDLE %0.0f us | %0d samples of an idle port with deferred frames, %0.1f deferred destinations each | two fetches out %0d (%0d with one not yet issued to the store), frame waiting in the framer %0d, one fetch out for each destination %0d, destination without a fetch %0d",
               (now.at - traffic_start) / 1000.0, idle_samples, mean(idle_destinations, int'(idle_samples)), idle_full, idle_full_unissued,
               idle_waiting, idle_serial, idle_cursor);
      $display("FETCH %0.0f us | deferred fetch held for the reads ahead %0.1f%%, cursor waiting to hand over a fetch %0.1f%% of core cycles",
               (now.at - traffic_start) / 1000.0, share(fetch_held_cycles, core_cycles), share(cursor_request_cycles, core_cycles));
      {idle_samples, idle_destinations, idle_full, idle_full_unissued, idle_waiting, idle_serial, idle_cursor} = '0;
      $display("CURSOR %0.0f us | %0d fetches, turned back %0d for a fetch out, %0d for a full port, %0d for a port change, picking %0.1f%% of core cycles",
               (now.at - traffic_start) / 1000.0, cursor_fetches, cursor_back_flight, cursor_back_full, cursor_back_route,
               share(cursor_pick_cycles, core_cycles));
      {cursor_fetches, cursor_back_flight, cursor_back_full, cursor_back_route, cursor_pick_cycles} = '0;
      {fetch_held_cycles, cursor_request_cycles, core_cycles} = '0;
      $display("LATENCY %0.0f us | store read mean %0.2f worst %0.2f us | framer resend mean %0.2f worst %0.2f us, fetch mean %0.2f worst %0.2f us%s",
               (now.at - traffic_start) / 1000.0,
               (read_done_count - last_reads) > 0 ? read_latency_sum / (read_done_count - last_reads) / 1000.0 : 0.0,
               read_latency_worst / 1000.0,
               request_latency_count[1] > 0 ? request_latency_sum[1] / request_latency_count[1] / 1000.0 : 0.0,
               request_latency_worst[1] / 1000.0,
               request_latency_count[0] > 0 ? request_latency_sum[0] / request_latency_count[0] / 1000.0 : 0.0,
               request_latency_worst[0] / 1000.0, ports);
      $fflush();
      last_reads = read_done_count;
      read_latency_sum = 0.0;
      read_latency_worst = 0.0;
      for (int c = 0; c < 2; c++) begin
        request_latency_sum[c] = 0.0;
        request_latency_count[c] = 0;
        request_latency_worst[c] = 0.0;
      end
      queue_range_peak = 0;
      new_report_peak = 0;
      resend_record_peak = 0;
      fetch_record_peak = 0;
      deferred_frame_peak = 0;
      stalled_frame_peak = 0;
      stalled_destination_peak = 0;
      last = now;
    end
  endtask

  initial begin
    wait (traffic_on);
    fork run_resend_measure(); join_none
    #(measure_from_us * 1000.0);
    window_start = measure_now();
    port_snapshot(port_start);
    window_started = 1;
    wait (!trigger_on);
    window_end = measure_now();
    port_snapshot(port_end);
    window_ended = 1;
  end

  // Offered and delivered rates over the steady window, from measure_from_us to the trigger's stop
  function automatic void resend_summary();
    real span;
    if (!window_started || !window_ended || window_end.at <= window_start.at) begin
      $display("RESULT steady window not measured (from %0d us, trigger stopped at %0.1f us)", measure_from_us,
               (traffic_stop - traffic_start) / 1000.0);
      failures++;
      return;
    end
    span = window_end.at - window_start.at;
    $display("RESULT steady window %0.0f to %0.0f us, %0d events triggered", (window_start.at - traffic_start) / 1000.0,
             (window_end.at - traffic_start) / 1000.0, window_end.issued - window_start.issued);
    $display("RESULT steady fresh offered %0.3f Gb/s (wire %0.3f), delivered %0.3f Gb/s (wire %0.3f)",
             gbps(window_end.offered_bytes - window_start.offered_bytes, span),
             gbps(window_end.offered_wire - window_start.offered_wire, span),
             gbps(window_end.fresh_bytes - window_start.fresh_bytes, span),
             gbps(window_end.fresh_wire - window_start.fresh_wire, span));
    $display("RESULT steady resend asked %0.3f Gb/s (%0d reports, %0d ranges, %0d packets), delivered %0.3f Gb/s (wire %0.3f, store reads %0.3f)",
             gbps(window_end.asked_bytes - window_start.asked_bytes, span), window_end.reports - window_start.reports,
             window_end.ranges - window_start.ranges, window_end.asked_packets - window_start.asked_packets,
             gbps(window_end.resend_bytes - window_start.resend_bytes, span),
             gbps(window_end.resend_wire - window_start.resend_wire, span),
             gbps(window_end.read_resend - window_start.read_resend, span));
    $display("RESULT steady store port write %0.1f%% read %0.1f%% read waiting %0.1f%% of its cycles, deferred reads %0.3f Gb/s, fresh frames deferred %0d of %0d",
             share(window_end.store_write - window_start.store_write, window_end.store_cycles - window_start.store_cycles),
             share(window_end.store_read - window_start.store_read, window_end.store_cycles - window_start.store_cycles),
             share(window_end.store_waits - window_start.store_waits, window_end.store_cycles - window_start.store_cycles),
             gbps(window_end.read_deferred - window_start.read_deferred, span),
             window_end.fresh_deferred - window_start.fresh_deferred, window_end.fresh_reported - window_start.fresh_reported);
    begin
      real writes, deferred_reads, resend_reads, all_reads;
      writes = gbps(8 * (window_end.store_write - window_start.store_write), span);
      all_reads = gbps(8 * (window_end.store_read - window_start.store_read), span);
      deferred_reads = gbps(window_end.read_deferred - window_start.read_deferred, span);
      resend_reads = gbps(window_end.read_resend - window_start.read_resend, span);
      $display("RESULT steady store port load %0.3f Gb/s: writes %0.3f, deferred reads %0.3f, resend reads %0.3f (read words %0.3f); fresh frames deferred %0.1f%%",
               writes + all_reads, writes, deferred_reads, resend_reads, all_reads,
               share(window_end.fresh_deferred - window_start.fresh_deferred,
                     window_end.fresh_reported - window_start.fresh_reported));
      if (store_port_max_mbps > 0)
        check_at_most("store_port", "steady store port load in Mb/s", longint'(1000.0 * (writes + all_reads)),
                      store_port_max_mbps);
      if (deferred_read_max_mbps > 0)
        check_at_most("deferred_reads", "steady deferred reads in Mb/s", longint'(1000.0 * deferred_reads),
                      deferred_read_max_mbps);
    end
    $display("RESULT steady queued resend ranges mean %0.1f, deferred frames mean %0.1f, credit-stalled frames mean %0.1f",
             mean(window_end.queue_sum - window_start.queue_sum, window_end.samples - window_start.samples),
             mean(window_end.deferred_sum - window_start.deferred_sum, window_end.samples - window_start.samples),
             mean(window_end.stalled_sum - window_start.stalled_sum, window_end.samples - window_start.samples));

    for (int p = 0; p < PORTS; p++)
      $display("RESULT steady port %0d offered fresh wire %0.3f Gb/s, sent fresh wire %0.3f and resend wire %0.3f, %0.1f%% of the line",
               p, gbps(port_end[0][p] - port_start[0][p], span), gbps(port_end[1][p] - port_start[1][p], span),
               gbps(port_end[2][p] - port_start[2][p], span),
               100.0 * gbps(port_end[1][p] - port_start[1][p] + port_end[2][p] - port_start[2][p], span));

    // rates that a case asks for, in Mb/s of payload and in tenths of a percent of the offer
    if (resend_min_mbps > 0)
      check_above("resend_rate", "steady resend payload delivered in Mb/s",
                  longint'(gbps(window_end.resend_bytes - window_start.resend_bytes, span) * 1000.0), resend_min_mbps);
    if (fresh_min_share > 0)
      check_above("fresh_rate", "steady fresh delivered, per mille of the offer",
                  longint'(1000.0 * real'(window_end.fresh_bytes - window_start.fresh_bytes) /
                           real'(window_end.offered_bytes - window_start.offered_bytes)), fresh_min_share);
    if (throttle_free)
      check_value("throttle_free", "trigger_throttle edges in the traffic", throttle_edges, 0);
  endfunction

  // Stored descriptors of every event whose region nobody has taken since
  int descriptor_errors;

  function automatic void check_descriptors();
    int base, bytes;
    logic [71:0] word0, word1;
    bit [63:0] expected0, expected1;
    for (int e = 0; e < events_issued; e++) begin
      if (!built(e)) continue;
      base = event_base[e % EVENT_RING];
      if (sram.owner[base] != e + 1) continue;
      for (int k = 0; k < event_packets[e % EVENT_RING]; k++) begin
        bytes = FRAME_HEADER_BYTES + chunk_of(e, k);
        word0 = sram.memory[base + k * stride];
        word1 = sram.memory[base + k * stride + 1];
        expected0 = {esn_of(e), 16'(k), 16'(bytes)};
        expected1 = {FIRST_EVENT + 32'(e), 8'(destination_of(e)), 7'd0, k == event_packets[e % EVENT_RING] - 1,
                     16'(event_packets[e % EVENT_RING])};
        if (word0[63:0] !== expected0 || word1[63:0] !== expected1)
          fail($sformatf("stored descriptor of ESN %h packet %0d at %h is %h %h, expected %h %h", esn_of(e), k,
                         base + k * stride, word0[63:0], word1[63:0], expected0, expected1), descriptor_errors);
      end
    end
  endfunction

  function automatic bit delivered();
    for (int e = 0; e < events_issued; e++) if (!lost(e) && !complete(e)) return 0;
    return 1;
  endfunction

  function automatic void check_count(input string what, input int count);
    $display("CHECK %-52s %0d %s", what, count, count == 0 ? "pass" : "FAIL");
  endfunction

  // Checks that count as failures here. Each has a name for +wrong, which breaks its expectation.
  function automatic void check_value(input string name, input string what, input longint observed, input longint expected,
                                      input bit hex = 0);
    if (wrong_has(name)) expected ^= 1;
    if (hex) $display("CHECK %-52s %0h expected %0h %s", what, observed, expected, observed == expected ? "pass" : "FAIL");
    else $display("CHECK %-52s %0d expected %0d %s", what, observed, expected, observed == expected ? "pass" : "FAIL");
    if (observed != expected) failures++;
  endfunction

  function automatic void check_above(input string name, input string what, input longint observed, input longint minimum);
    if (wrong_has(name)) minimum = observed + 1;
    $display("CHECK %-52s %0d at least %0d %s", what, observed, minimum, observed >= minimum ? "pass" : "FAIL");
    if (observed < minimum) failures++;
  endfunction

  function automatic void check_at_most(input string name, input string what, input longint observed, input longint maximum);
    if (wrong_has(name)) maximum = observed - 1;
    $display("CHECK %-52s %0d at most %0d %s", what, observed, maximum, observed <= maximum ? "pass" : "FAIL");
    if (observed > maximum) failures++;
  endfunction

  function automatic void check_near(input string name, input string what, input longint observed, input longint expected,
                                     input longint tolerance);
    if (wrong_has(name)) expected += 2 * tolerance + 1;
    $display("CHECK %-52s %0d expected %0d +- %0d %s", what, observed, expected, tolerance,
             observed >= expected - tolerance && observed <= expected + tolerance ? "pass" : "FAIL");
    if (observed < expected - tolerance || observed > expected + tolerance) failures++;
  endfunction

  // Every destination's received events against its share of the weight. Over any W consecutive
  // positions an entry of weight w is picked fewer than W w / T + 2 and more than W w / T - 2
  // times, so a destination of k entries is within 2k of its share, and a port likewise.
  task automatic table_summary();
    int outside, port_outside, complete_events, bound, port;
    int port_count [PORTS], port_entries [PORTS], port_weight [PORTS], destination_complete [DESTINATIONS];
    real expected;

    check_count("table entries or length read back wrong", table_readback_errors);
    check_value("table_built", "TABLE_CONTROL [5:4], [2:0] with the map built", {table_control_built[5:4], table_control_built[2:0]},
                {table_weighted, 1'b0, 3'b010}, 1);
    check_value("switch_done", "switch taken within 1 ms of the traffic", switch_done && switch_control[1] == 1'b0, 1);
    check_value("table_active", "TABLE_CONTROL [2:0] after the switch", switch_control[2:0], 3'b001, 1);
    check_value("switch_esn", "SWITCH_ESN", switch_esn, FIRST_ESN, 1);
    check_value("switches", "TABLE_SWITCHES", switch_count, 1);
    check_value("refused_write", "REFUSED_WRITE [31]", switch_refused[31], 0);
    if (order_unweighted) check_count("events off release 1.0's order (n mod L)", unweighted_order_errors);

    for (int d = 0; d < DESTINATIONS; d++) destination_complete[d] = 0;
    complete_events = 0;
    for (int e = 0; e < events_issued; e++)
      if (built(e) && complete(e)) begin
        destination_complete[destination_of(e)]++;
        complete_events++;
      end

    $display("RESULT table: %0d events received over %0d positions of the period %0d", complete_events, esns_built,
             table_period);
    outside = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_count[p] = 0;
      port_entries[p] = 0;
      port_weight[p] = 0;
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (destination_entries[d] == 0) continue;
      expected = real'(esns_built) * destination_weight[d] / table_period;
      bound = wrong_has("share") ? 0 : 2 * destination_entries[d];
      if (real'(destination_complete[d]) >= expected + bound || real'(destination_complete[d]) <= expected - bound) begin
        outside++;
        $display("%t ERROR destination %0d received %0d events, its share is %0.2f", $realtime, d, destination_complete[d],
                 expected);
      end
      port = port_of(d);
      port_count[port] += destination_complete[d];
      port_entries[port] += destination_entries[d];
      port_weight[port] += destination_weight[d];
      $display("RESULT destination %0d port %0d weight %0d: events built %0d received %0d, share %0.2f | deferred frames mean %0.2f peak %0d | last packet after the decision mean %0.1f worst %0.1f us",
               d, port_of(d), destination_weight[d], destination_built[d], destination_complete[d], expected,
               mean(destination_deferred_sum[d], measure_samples), destination_deferred_peak[d],
               delivery_count[d] > 0 ? delivery_sum[d] / delivery_count[d] / 1000.0 : 0.0, delivery_worst[d] / 1000.0);
    end
    port_outside = 0;
    for (int p = 0; p < PORTS; p++) begin
      expected = real'(esns_built) * port_weight[p] / table_period;
      if (real'(port_count[p]) >= expected + 2 * port_entries[p] || real'(port_count[p]) <= expected - 2 * port_entries[p])
        port_outside++;
      $display("RESULT table port %0d: %0d entries, share %0.4f, events received %0d against %0.1f", p, port_entries[p],
               real'(port_weight[p]) / table_period, port_count[p], expected);
    end
    check_count("destinations outside their share's bound", outside);
    check_count("ports outside their share's bound", port_outside);
    failures += outside + port_outside;
  endtask

  task automatic whole_summary();
    logic [31:0] accepted;
    int unanswered;
    register_read(WHOLE_REQUESTS_ADDRESS, accepted);
    $display("RESULT whole-event requests %0d with %0d events, %0d refused whole, %0d gap reports right after one, whole share of the payload asked %0.1f%%",
             whole_messages, whole_items, whole_refusals, companion_reports, share(whole_asked_bytes, asked_bytes));
    check_value("whole_requests", "WHOLE_REQUESTS against the requests sent", accepted, whole_messages);
    check_above("whole_share", "whole-event share of the payload asked, per mille",
                asked_bytes > 0 ? 1000 * whole_asked_bytes / asked_bytes : 0, whole_share_min);
    check_above("after_whole", "gap reports answered right after a request", kind_samples[KIND_AFTER_WHOLE], 1);
    unanswered = 0;
    for (int r = (reports_sent > REPORT_RING ? reports_sent - REPORT_RING : 0); r < reports_sent; r++)
      if (report_end[r % REPORT_RING] > 0.0 && report_first[r % REPORT_RING] < 0.0 && !report_refused[r % REPORT_RING])
        unanswered++;
    check_value("answered", "messages sent with neither a resend nor a refusal", unanswered, 0);
  endtask

  task automatic summary(input real window);
    longint fresh_total, resend_total, fresh_wire_total, resend_wire_total;
    int incomplete, unseen, link_errors, unbuilt, received_fragments, built_fragments, live_overflows, without_dead;
    int live_peak, live_peak_link;
    bit [LINKS-1:0] live_links, expected_aligned;
    logic [31:0] counters [COUNTERS];
    logic [31:0] end_aligned, end_wait_set, end_resume, end_status;

    $display("RESULT run %s, MTU %0d, %0d kHz, traffic %0d us, pause %0d us from %0d us, window %0.1f us",
             run_name, mtu, event_khz, traffic_us, pause_us, pause_start_us, window / 1000.0);
    $display("RESULT events issued %0d (%0d large), slots skipped for throttle %0d, link queue peak %0d",
             events_issued, large_events, slots_skipped, link_backlog_peak);
    $display("RESULT events built %0d, passed over %0d, ESNs %h to %h", esns_built, events_issued - esns_built,
             FIRST_ESN, FIRST_ESN + 32'(esns_built - 1));
    fresh_total = 0;
    resend_total = 0;
    fresh_wire_total = 0;
    resend_wire_total = 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("RESULT port %0d fresh %0.3f Gb/s (%0d frames, wire %0.3f Gb/s) resend %0.3f Gb/s (%0d frames, wire %0.3f Gb/s) notices %0d",
               p, gbps(fresh_bytes[p], window), fresh_frames[p], gbps(fresh_wire[p], window), gbps(resend_bytes[p], window),
               resend_frames[p], gbps(resend_wire[p], window), notice_frames[p]);
      fresh_total += fresh_bytes[p];
      resend_total += resend_bytes[p];
      fresh_wire_total += fresh_wire[p];
      resend_wire_total += resend_wire[p];
    end
    $display("RESULT total fresh %0.3f Gb/s (wire %0.3f) resend %0.3f Gb/s (wire %0.3f)", gbps(fresh_total, window),
             gbps(fresh_wire_total, window), gbps(resend_total, window), gbps(resend_wire_total, window));
    $display("RESULT store peak %0d words at %0.1f us, index peak %0d entries at %0.1f us, cycles at a stall level %0d",
             store_peak, (store_peak_time - traffic_start) / 1000.0, index_peak, (index_peak_time - traffic_start) / 1000.0,
             stall_cycles);
    $display("RESULT deferred events peak %0d at %0.1f us, throttle level %0d, deferred frames peak %0d at the progress lines",
             deferred_peak, (deferred_peak_time - traffic_start) / 1000.0, int'(dut.config_value.throttle_deferred_level),
             deferred_frames_peak);
    $display("RESULT allocations %0d, store wraps %0d", allocations, store_wraps);
    $display("RESULT gap reports %0d, ranges %0d, re-asked %0d, unwritten refusals %0d, duplicates %0d, status notices %0d",
             reports_sent, ranges_asked, reasks, unwritten_refusals, duplicates, status_notices);
    $display("RESULT resend latency worst %0.2f us, mean %0.2f us over %0d reports, over 100 us %0d, unanswered after 100 us %0d",
             latency_worst / 1000.0, latency_samples > 0 ? latency_sum / latency_samples / 1000.0 : 0.0,
             latency_samples, latency_over, reports_late());
    if (whole_requests)
      $display("RESULT first resent byte worst %0.2f us over %0d gap reports, %0.2f us over %0d whole-event requests, %0.2f us over %0d gap reports right after a request",
               kind_worst[KIND_GAP] / 1000.0, kind_samples[KIND_GAP], kind_worst[KIND_WHOLE] / 1000.0,
               kind_samples[KIND_WHOLE], kind_worst[KIND_AFTER_WHOLE] / 1000.0, kind_samples[KIND_AFTER_WHOLE]);
    resend_summary();
    $display("RESULT control messages sent per port %0d %0d %0d %0d %0d %0d, credit messages %0d",
             messages_sent[0], messages_sent[1], messages_sent[2], messages_sent[3], messages_sent[4], messages_sent[5],
             credit_messages);
    $display("RESULT trigger_throttle edges %0d, high for %0.1f us", throttle_edges, throttle_high_time / 1000.0);
    for (int i = 0; i < throttle_edges && i < EDGES_SHOWN; i++)
      $display("RESULT throttle %s at %0.1f us", i % 2 == 0 ? "rose" : "fell",
               (throttle_edge_time[i] - traffic_start) / 1000.0);

    incomplete = 0;
    unseen = 0;
    for (int e = 0; e < events_issued; e++) begin
      if (!built(e)) continue;
      if (!complete(e)) incomplete++;
      for (int k = 0; k < event_packets[e % EVENT_RING]; k++) if (!seen[e % EVENT_RING][k]) unseen++;
    end
    $display("RESULT at the end %0d events not complete at their destination, %0d frames never on the wire",
             incomplete, unseen);
    for (int d = 0; d < DESTINATIONS; d++) begin
      skip_lost(d);
      if (next_event[d] < events_issued) begin
        int waiting;
        waiting = 0;
        for (int e = next_event[d]; e < events_issued; e = next_of(e)) waiting++;
        $display("RESULT destination %0d waits for event %h packet %0d, %0d of its events unseen or incomplete", d,
                 FIRST_EVENT + 32'(next_event[d]), next_packet[d], waiting);
      end
    end

    qspi_transfer(8'h03, REG_COUNTER_BASE, COUNTERS);
    for (int i = 0; i < COUNTERS; i++) counters[i] = block[i];
    for (int i = 0; i < COUNTERS; i++) if (counters[i] != 0) $display("COUNTER %0d = %0d", i, counters[i]);
    register_read(REG_LINK_ALIGNED, end_aligned);
    register_read(REG_LINK_WAIT_SET, end_wait_set);
    register_read(REG_RESUME_EVENT, end_resume);
    register_read(REG_STATUS, end_status);

    // Events passed over by the merger, and where the received fragments went
    unbuilt = 0;
    built_fragments = 0;
    without_dead = 0;
    for (int e = 0; e < events_issued; e++) begin
      if (built(e)) begin
        built_fragments += $countones(event_present[e % EVENT_RING]);
        if (dead_link >= 0 && !event_present[e % EVENT_RING][dead_link]) without_dead++;
      end else if (!(resume_seen >= 0 && e > decided_before_resume && e < resume_seen) || wrong_has("lost_window")) begin
        unbuilt++;
      end
    end
    received_fragments = 0;
    for (int l = 0; l < LINKS; l++) received_fragments += int'(counters[COUNT_LINK_FRAGMENT + l]);
    if (resume_seen >= 0)
      $display("RESULT resume at event %h at %0.1f us, %0d events passed over from %h", FIRST_EVENT + 32'(resume_seen),
               (resume_time - traffic_start) / 1000.0, resume_seen - decided_before_resume - 1,
               FIRST_EVENT + 32'(decided_before_resume + 1));
    if (aligned_time > 0.0)
      $display("RESULT links aligned %0.1f us after the clock returned, resume %0.1f us later",
               (aligned_time - outage_end) / 1000.0, (resume_time - aligned_time) / 1000.0);
    $display("RESULT fragments received %0d, in built events %0d, discarded %0d (COUNTER 82)", received_fragments,
             built_fragments, counters[COUNT_DISCARD]);
    live_peak = 0;
    live_peak_link = 0;
    for (int l = 0; l < LINKS; l++) begin
      if (l != dead_link && fifo_peak[l] > live_peak) begin
        live_peak = fifo_peak[l];
        live_peak_link = l;
      end
    end
    $display("RESULT link FIFO peak %0d words on link %0d, of 1,023", live_peak, live_peak_link);
    $display("RESULT at the end LINK_ALIGNED %h LINK_WAIT_SET %h RESUME_EVENT %h STATUS %h trigger_out_of_step %b",
             end_aligned[LINKS-1:0], end_wait_set[LINKS-1:0], end_resume, end_status, trigger_out_of_step);

    check_descriptors();
    check_count("stored descriptors that differ", descriptor_errors);
    check_count("frames with bad preamble, FCS or length", wire_errors);
    check_count("frames with wrong headers or checksums", header_errors);
    check_count("fresh frames with wrong event bytes", content_errors);
    check_count("frames of unknown kind or ESN", unknown_frames);
    check_count("fresh frames out of destination order", order_errors);
    check_count("fresh frames beyond the credit limit", credit_errors);
    check_count("resends not identical to the first copy", identical_errors);
    check_count("resends nobody asked for", unasked_resends);
    check_count("packets refused other than unwritten", refused_packets);
    check_count("notices with wrong headers", notice_errors);
    check_count("store words of unreleased events reallocated", overwrites);
    check_count("store writes outside an allocated region", sram.stray_writes);
    check_count("allocations that disagree with the event", allocation_errors);
    check_count("cycles with throttle low at a throttle level", throttle_late);
    check_count("cycles with throttle low at the deferred level", deferred_late);
    check_count("cycles at a stall level", stall_cycles);
    check_count("resend latency over 100 us", latency_over);

    // figures from the design's counters are not in the failure count yet
    link_errors = 0;
    live_overflows = 0;
    for (int l = 0; l < LINKS; l++) begin
      if (l == dead_link) continue;
      link_errors += int'(counters[COUNT_LINK_OVERFLOW + l] + counters[COUNT_LINK_CRC + l] + counters[COUNT_LINK_CODE + l]);
      live_overflows += int'(counters[COUNT_LINK_OVERFLOW + l]);
    end
    check_count("messages dropped (COUNTER 116)", int'(counters[COUNT_MESSAGE_DROPPED]));
    check_count("events issued but not built, outside a realignment", unbuilt);
    check_count("link overflow, CRC or code errors (COUNTER 16-63)", link_errors);
    check_count("events not complete at their destination", incomplete);
    failures += int'(counters[COUNT_MESSAGE_DROPPED]) + unbuilt + link_errors + incomplete;

    check_count("merger decisions or descriptors out of order", decision_errors);
    if (min_wraps > 0) check_above("wraps", "store wraps (allocations below the previous base)", store_wraps, min_wraps);
    check_value("built", "events built against COUNTER 80", esns_built, int'(counters[COUNT_EVENT]));
    check_at_most("sent_peak", "credit engine sent FIFO peak", sent_peak, 13);
    if (table_mode) table_summary();
    if (whole_requests) whole_summary();
    check_value("fragments", "fragments received less built and discarded", received_fragments,
                built_fragments + int'(counters[COUNT_DISCARD]));
    expected_aligned = '1;
    live_links = '1;
    if (dead_link >= 0) begin
      live_links[dead_link] = 1'b0;
      if (dead_silent) expected_aligned[dead_link] = 1'b0;
    end
    check_value("aligned", "LINK_ALIGNED at the end", end_aligned[LINKS-1:0], expected_aligned, 1);
    check_value("wait_set", "LINK_WAIT_SET at the end", end_wait_set[LINKS-1:0], live_links, 1);
    if (resume_seen >= 0 || outage_us > 0)
      check_value("resume_event", "RESUME_EVENT against the first event after the resume", end_resume,
                  resume_seen < 0 ? -1 : FIRST_EVENT + 32'(resume_seen), 1);

    // a single dead link, silent or not, never stops the merger for a realignment
    if (dead_link >= 0 && outage_us == 0) begin
      check_value("no_realign", "realignments for a single dead link", resume_seen >= 0, 0);
      check_value("pin_status", "trigger_out_of_step and STATUS bit 6 at the end", {trigger_out_of_step, end_status[6]},
                  2'b00, 1);
    end

    // Detector clock outage
    if (outage_us > 0) begin
      $display("RESULT outage %0.1f us, link sides in reset %0.2f us after the stop, %0d resends answering its reports",
               (outage_end - outage_start) / 1000.0, link_reset_delay / 1000.0, outage_resends);
      $display("RESULT during the outage STATUS %h INTERRUPT_STATUS %h host_interrupt_n %b, COUNTER 127 %0d to %0d, INDEX_USED %0d to %0d",
               outage_status, outage_interrupts, outage_pin, releases_before, releases_after, index_before, index_after);
      $display("RESULT after the resume STATUS %h INTERRUPT_STATUS %h host_interrupt_n %b LINK_ALIGNED %h LINK_WAIT_SET %h RESUME_EVENT %h OUTAGE_CYCLES %0d",
               resumed_status, resumed_interrupts, resumed_pin, resumed_aligned[LINKS-1:0], resumed_wait_set[LINKS-1:0],
               resume_register, outage_register);
      check_value("lanes", "lanes copying when the link sides entered reset", outage_lanes_busy, 1);
      check_above("outage_resends", "resends answering reports sent in the outage", outage_resends, 1);
      check_above("outage_releases", "releases taken during the outage (COUNTER 127)",
                  longint'(releases_after) - longint'(releases_before), 1);
      check_above("outage_index", "INDEX_USED fall during the outage", longint'(index_before) - longint'(index_after), 1);
      check_value("out_of_step", "cycles with trigger_out_of_step low in the outage", out_of_step_low, 0);
      check_value("outage_status", "STATUS [9:8], [6] and [4] during the outage",
                  {outage_status[STATUS_LINK_OUTAGE +: 2], outage_status[STATUS_OUT_OF_STEP], outage_status[STATUS_DETECTOR_CLOCK]},
                  4'b1110, 1);
      check_value("outage_interrupt", "INTERRUPT_STATUS [1:0], host_interrupt_n in the outage",
                  {outage_interrupts[1:0], outage_pin}, 3'b010, 1);
      check_value("outage_count", "outages counted (COUNTER 117)", counters[COUNT_OUTAGE], 1);
      check_near("outage_cycles", "OUTAGE_CYCLES against the stop, within 1%", outage_register,
                 longint'((outage_end - outage_start) * 0.075), longint'((outage_end - outage_start) * 0.075 * 0.01));
      check_value("resumed", "merger resumed after the outage", resumed, 1);
      if (restart_stagger_us > 0)
        check_above("discards", "fragments discarded in the resume search (COUNTER 82)", counters[COUNT_DISCARD], 1);
      check_value("resumed_aligned", "LINK_ALIGNED after the resume", resumed_aligned[LINKS-1:0], 16'hFFFF, 1);
      check_value("resumed_wait_set", "LINK_WAIT_SET after the resume", resumed_wait_set[LINKS-1:0], 16'hFFFF, 1);
      check_value("resumed_status", "STATUS [9:8] and [6] after the resume",
                  {resumed_status[STATUS_LINK_OUTAGE +: 2], resumed_status[STATUS_OUT_OF_STEP]}, 3'b000, 1);
      check_value("resumed_interrupt", "INTERRUPT_STATUS [1:0], host_interrupt_n after resume",
                  {resumed_interrupts[1:0], resumed_pin}, 3'b100, 1);
      check_value("resumed_register", "RESUME_EVENT read after the resume", resume_register,
                  resume_seen < 0 ? -1 : FIRST_EVENT + 32'(resume_seen), 1);
    end

    // Dead link
    if (dead_link >= 0) begin
      $display("RESULT dead link %0d: %0d events built without it, %0d with a timeout (COUNTER 81), the model expects %0d",
               dead_link, without_dead, counters[COUNT_TIMEOUT], timeouts_expected);
      $display("RESULT dead link %0d: fragments %0d, CRC %0d, code errors %0d, overflows %0d, eye searches %0d", dead_link,
               counters[COUNT_LINK_FRAGMENT + dead_link], counters[COUNT_LINK_CRC + dead_link],
               counters[COUNT_LINK_CODE + dead_link], counters[COUNT_LINK_OVERFLOW + dead_link],
               counters[COUNT_LINK_REALIGN + dead_link]);
      check_value("overflow", "fragments dropped on the live links (COUNTER 48-63)", live_overflows, 0);
      // 768 + 2 x 3,000 bytes with DEAD_LINK 2, as the specification derives it
      check_at_most("fifo_peak", "live link FIFO peak in words", live_peak, 846);
      check_value("timeouts", "events with a timeout (COUNTER 81) against the model", counters[COUNT_TIMEOUT],
                  timeouts_expected);
      check_above("without_dead", "events built without the dead link", without_dead, 1);
    end
  endtask

  // Run

  function automatic void table_settings();
    string list;
    int weight, count, value;
    bit digits;

    for (int i = 0; i < ASSIGN_ENTRIES; i++) begin
      table_weight[i] = 1;
      table_destination[i] = i;
    end
    table_length = ASSIGN_ENTRIES;
    table_mode = 0;
    if ($value$plusargs("table_weight=%d", weight)) begin
      table_mode = 1;
      for (int i = 0; i < ASSIGN_ENTRIES; i++) table_weight[i] = weight;
    end
    if ($value$plusargs("table_weights=%s", list)) begin
      table_mode = 1;
      count = 0;
      value = 0;
      digits = 0;
      for (int c = 0; c <= list.len(); c++) begin
        if (c < list.len() && list[c] >= "0" && list[c] <= "9") begin
          value = 10 * value + int'(list[c] - "0");
          digits = 1;
        end else if (digits) begin
          if (count == ASSIGN_ENTRIES) $fatal(1, "more than %0d table weights", ASSIGN_ENTRIES);
          table_weight[count++] = value;
          value = 0;
          digits = 0;
        end
      end
      if (count == 0) $fatal(1, "no table weights in %s", list);
      table_length = count;
    end
    order_unweighted = $test$plusargs("order_unweighted");
    for (int i = 0; i < ASSIGN_ENTRIES; i++) begin
      if (table_weight[i] < 1 || table_weight[i] > 16) $fatal(1, "entry %0d weight %0d", i, table_weight[i]);
      model_weight[i] = table_weight[i];
      model_destination[i] = table_destination[i];
    end
    table_weighted = 0;
    for (int i = 0; i < ASSIGN_ENTRIES; i++) if (table_weight[i] != 1) table_weighted = 1;

    // planted model errors, for showing that the checks catch a wrong assignment
    if (wrong_has("model_destination")) model_destination[5] = 6;
    if (wrong_has("model_weight")) model_weight[0] = model_weight[0] == 16 ? 15 : model_weight[0] + 1;
    table_build();
  endfunction

  function automatic void table_report();
    int port_weight [PORTS], port_entries [PORTS], port;
    string weights;

    if (!table_mode) return;
    weights = "";
    for (int i = 0; i < table_length; i++) weights = {weights, $sformatf(" %0d", table_weight[i])};
    $display("SETTINGS table in bank 1, %0d entries (entry i to destination i), %s, period %0d, weights%s",
             table_length, table_weighted ? "weighted" : "unweighted", table_period, weights);
    for (int p = 0; p < PORTS; p++) begin
      port_weight[p] = 0;
      port_entries[p] = 0;
    end
    for (int i = 0; i < table_length; i++) begin
      port = port_of(table_destination[i]);
      port_weight[port] += table_weighted ? table_weight[i] : 1;
      port_entries[port]++;
    end
    for (int p = 0; p < PORTS; p++)
      $display("SETTINGS port %0d: %0d entries, weight %0d of %0d, share %0.4f (11/64 = 0.1719)", p, port_entries[p],
               port_weight[p], table_period, real'(port_weight[p]) / real'(table_period));
  endfunction

  function automatic void settings();
    real fresh_wire_rate, fresh_data_rate;
    int large_length, small_length;
    int large_wire, small_wire, packets;

    if (!$value$plusargs("name=%s", run_name)) run_name = "fullrate";
    if (!$value$plusargs("mtu=%d", mtu)) mtu = 1500;
    if (!$value$plusargs("small_bytes=%d", small_bytes)) small_bytes = 150;
    if (!$value$plusargs("large_bytes=%d", large_bytes)) large_bytes = 690;
    if (!$value$plusargs("large_in=%d", large_in)) large_in = 4;
    if (!$value$plusargs("credit_room=%d", credit_room)) credit_room = 24;
    if (!$value$plusargs("event_khz=%d", event_khz)) event_khz = 100;
    if (!$value$plusargs("resend_mbps=%d", resend_mbps)) resend_mbps = 1500;
    if (!$value$plusargs("traffic_us=%d", traffic_us)) traffic_us = 10000;
    if (!$value$plusargs("measure_from_us=%d", measure_from_us)) measure_from_us = traffic_us < 5000 ? traffic_us / 5 : 1000;
    if (!$value$plusargs("resend_min_mbps=%d", resend_min_mbps)) resend_min_mbps = 0;
    if (!$value$plusargs("fresh_min_share=%d", fresh_min_share)) fresh_min_share = 0;
    throttle_free = $test$plusargs("throttle_free");
    if (!$value$plusargs("store_port_max_mbps=%d", store_port_max_mbps)) store_port_max_mbps = 0;
    if (!$value$plusargs("deferred_read_max_mbps=%d", deferred_read_max_mbps)) deferred_read_max_mbps = 0;
    begin
      int limit_us;
      if (!$value$plusargs("latency_limit_us=%d", limit_us)) limit_us = 100;
      latency_limit = 1000.0 * limit_us;
    end
    whole_requests = $test$plusargs("whole_requests");
    if (!$value$plusargs("companion_in=%d", companion_in)) companion_in = 0;
    if (!$value$plusargs("whole_share_min=%d", whole_share_min)) whole_share_min = 0;
    if (!$value$plusargs("pause_start_us=%d", pause_start_us)) pause_start_us = 0;
    if (!$value$plusargs("pause_us=%d", pause_us)) pause_us = 0;
    if (!$value$plusargs("drain_us=%d", drain_us)) drain_us = 500;
    if (!$value$plusargs("progress_us=%d", progress_us)) progress_us = 100;
    if (!$value$plusargs("agent_us=%d", agent_us)) agent_us = 50;
    if (!$value$plusargs("align_us=%d", align_us)) align_us = 400;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("throttle_store=%d", throttle_store)) throttle_store = 0;
    if (!$value$plusargs("throttle_deferred=%d", throttle_deferred)) throttle_deferred = 0;
    if (!$value$plusargs("min_wraps=%d", min_wraps)) min_wraps = 0;
    spread_ports = $test$plusargs("spread_ports");
    sizes_even = $test$plusargs("sizes_even");
    if (!$value$plusargs("outage_at_us=%d", outage_at_us)) outage_at_us = 0;
    if (!$value$plusargs("outage_us=%d", outage_us)) outage_us = 0;
    if (!$value$plusargs("restart_us=%d", restart_us)) restart_us = 0;
    if (!$value$plusargs("restart_stagger_us=%d", restart_stagger_us)) restart_stagger_us = 0;
    if (!$value$plusargs("dead_link=%d", dead_link)) dead_link = -1;
    if (!$value$plusargs("dead_at_us=%d", dead_at_us)) dead_at_us = 0;
    if (!$value$plusargs("dead_link_setting=%d", dead_link_setting)) dead_link_setting = 2;
    if (!$value$plusargs("wrong=%s", wrong)) wrong = "";
    table_settings();
    dead_silent = $test$plusargs("dead_silent");
    outage_idle = $test$plusargs("outage_idle");
    outage_quiet = $test$plusargs("outage_quiet");
    if (outage_us > 0 && outage_us < 50) $fatal(1, "an outage of %0d us is too short for the register reads", outage_us);

    event_period = 1.0e6 / event_khz;
    chunk = 16 * ((mtu - 50) / 16);
    stride = STORE_DESCRIPTOR_WORDS + 8 + chunk / 8;

    // wire bytes of an event: frames plus preamble, FCS and gap
    large_length = EVENT_HEADER_BYTES + LINKS * (FRAGMENT_HEADER_BYTES + padded(large_bytes));
    packets = (large_length + chunk - 1) / chunk;
    if (packets > PACKETS_MAX) $fatal(1, "large events of %0d packets", packets);
    large_wire = large_length + packets * (FRAME_HEADER_BYTES + 24);
    small_length = EVENT_HEADER_BYTES + LINKS * (FRAGMENT_HEADER_BYTES + padded(small_bytes));
    packets = (small_length + chunk - 1) / chunk;
    small_wire = small_length + packets * (FRAME_HEADER_BYTES + 24);
    fresh_wire_rate = 8.0 * event_khz * 1.0e3 * (real'(large_wire) + real'(small_wire) * (large_in - 1)) / large_in;
    fresh_data_rate = 8.0 * event_khz * 1.0e3 * (real'(large_length) + real'(small_length) * (large_in - 1)) / large_in;
    loss_threshold = int'(65536.0 * LOSS_SPREAD * resend_mbps * 1.0e6 / fresh_data_rate);
    if (loss_threshold > 65535) loss_threshold = 65535;
    $display("SETTINGS %s: MTU %0d chunk %0d stride %0d, fragments %0d and %0d bytes (one in %0d large), %0d kHz, fresh data %0.3f Gb/s (wire %0.3f), resend ask %0d Mb/s of payload, draw %0.4f, credit room %0d, agents every %0d us, %s table",
             run_name, mtu, chunk, stride, small_bytes, large_bytes, large_in, event_khz, fresh_data_rate / 1.0e9,
             fresh_wire_rate / 1.0e9, resend_mbps, loss_threshold / 65536.0, credit_room, agent_us,
             spread_ports ? "spread" : "clustered");
    if (sizes_even) $display("SETTINGS large events in turn at every destination");
    if (whole_requests)
      $display("SETTINGS destinations ask lost events whole (type 0x04), one in %0d with a gap report for the next event after it",
               companion_in);
    if (outage_us > 0)
      $display("SETTINGS detector clock stopped at %0d us for %0d us, link n restarts %0d + %0d n us after it%s%s",
               outage_at_us, outage_us, restart_us, restart_stagger_us, outage_idle ? ", lanes idle" : "",
               outage_quiet ? ", destinations quiet meanwhile" : "");
    if (dead_link >= 0)
      $display("SETTINGS link %0d dead from %0d us (%0s), DEAD_LINK %0d", dead_link, dead_at_us,
               dead_silent ? "silent" : "commas", dead_link_setting);
    table_report();
    if (wrong != "") $display("SETTINGS expectations broken on purpose: %s", wrong);
    $fflush();
  endfunction

  task automatic configure();
    logic [31:0] value;
    int tries;

    board_reset_n = 1'b0;
    #2000.0;
    board_reset_n = 1'b1;
    #5000.0;
    value = 0;
    tries = 0;
    while (value !== EVB_ID && tries < 40) begin
      register_read(REG_ID, value);
      if (value !== EVB_ID) #2000.0;
      tries++;
    end
    if (value !== EVB_ID) $fatal(1, "ID register reads %h", value);

    register_write(REG_UDP_PORTS, {DATA_UDP, CONTROL_UDP});
    for (int p = 0; p < PORTS; p++) begin
      block[0] = 32'h0000_0200;
      block[1] = 32'h0000_0100 + 32'(p);
      block[2] = 32'h0A_00_01_00 + 32'(p + 1);
      qspi_transfer(8'h02, REG_PORT_BASE + 16'(4 * p), 3);
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      block[0] = 32'h0000_0200;
      block[1] = 32'h0000_0200 + 32'(d);
      block[2] = 32'h0A_00_02_00 + 32'(d + 1);
      block[3] = {1'b1, 12'd0, 3'(port_of(d)), 16'hD000 + 16'(d)};
      qspi_transfer(8'h02, REG_DEST_BASE + 16'(4 * d), 4);
    end
    for (int i = 0; i < ASSIGN_ENTRIES; i++) block[i] = 32'(i);
    qspi_transfer(8'h02, REG_ASSIGN_BASE, ASSIGN_ENTRIES);
    block[0] = 32'h0000_FFFF;
    block[1] = 32'(mtu);
    block[2] = 32'(ASSIGN_ENTRIES);
    block[3] = FIRST_ESN;
    block[4] = FIRST_EVENT;
    qspi_transfer(8'h02, REG_LINK_ENABLE, 5);

    if (throttle_store > 0) register_write(REG_THROTTLE_STORE, 32'(throttle_store));
    if (throttle_deferred > 0) register_write(REG_THROTTLE_DEFERRED, 32'(throttle_deferred));
    register_write(REG_DEAD_LINK, 32'(dead_link_setting));
    register_write(REG_INTERRUPT_ENABLE, 32'h3);

    if (table_mode) table_load();

    register_read(REG_MTU, value);
    if (value != 32'(mtu)) $fatal(1, "MTU reads back %0d", value);
    register_read(REG_RUN_EPOCH, value);
    run_epoch = value[7:0];
  endtask

  initial begin
    real start, window;
    logic [31:0] value;

    crc_table_fill();
    code_table_fill();
    settings();
    for (int d = 0; d < DESTINATIONS; d++) begin
      // a destination that no entry names waits for no event
      next_event[d] = 32'h7FFF_0000;
      for (int e = table_period - 1; e >= 0; e--) if (destination_of(e) == d) next_event[d] = e;
      release_next[d] = next_event[d];
      mark_sent[d] = FIRST_ESN - 1;
      companion_for[d] = -1;
    end

    configure();
    for (int d = 0; d < DESTINATIONS; d++) send_credit(d, 32'(credit_room));
    register_write(REG_CONTROL, 32'h1);

    // every link aligned, then the trigger outputs low
    start = $realtime;
    value = 0;
    while (value[LINKS-1:0] != 16'hFFFF && $realtime - start < align_us * 1000.0) begin
      #5000.0;
      register_read(REG_LINK_ALIGNED, value);
    end
    if (value[LINKS-1:0] != 16'hFFFF) $fatal(1, "LINK_ALIGNED %h after %0d us", value[LINKS-1:0], align_us);
    while ((trigger_out_of_step !== 1'b0 || trigger_throttle !== 1'b0) && $realtime - start < align_us * 1000.0 + 50000.0)
      #1000.0;
    if (trigger_out_of_step !== 1'b0 || trigger_throttle !== 1'b0) $fatal(1, "trigger outputs high after alignment");
    $display("ALIGNED at %0.1f us, traffic starts", $realtime / 1000.0);
    $fflush();

    traffic_start = $realtime;
    traffic_on = 1;
    trigger_on = 1;
    fork
      run_trigger();
      run_agents();
      run_progress();
    join_none
    if (outage_us > 0) fork run_outage(); join_none
    if (table_mode) fork run_table_switch(); join_none
    if (dead_link >= 0) fork run_dead_link(); join_none

    if (pause_us > 0) begin
      #(pause_start_us * 1000.0);
      paused = 1;
      $display("PAUSE from %0.1f us: destinations stop credit and releases", ($realtime - traffic_start) / 1000.0);
      #(pause_us * 1000.0);
      paused = 0;
      $display("PAUSE ends at %0.1f us", ($realtime - traffic_start) / 1000.0);
      #((traffic_us - pause_start_us - pause_us) * 1000.0);
    end else begin
      #(traffic_us * 1000.0);
    end
    // the outage's register reads finish before the summary's
    if (outage_us > 0 && !outage_done) begin
      $display("TRAFFIC goes on until the outage task has read the resume");
      wait (outage_done);
    end
    trigger_on = 0;
    window = $realtime - traffic_start;
    traffic_stop = $realtime;
    $display("TRIGGER stops at %0.1f us, draining for at most %0d us", window / 1000.0, drain_us);
    while ($realtime - traffic_stop < drain_us * 1000.0 && !delivered()) #10000.0;
    $display("DRAINED %0b after %0.1f us", delivered(), ($realtime - traffic_stop) / 1000.0);
    if (trigger_throttle === 1'b1) throttle_high_time += $realtime - throttle_rose_at;
    traffic_on = 0;

    summary(window);
    $display("%0d failures", failures);
    if (failures != 0) $fatal(1, "%s: %0d failures", run_name, failures);
    $finish;
  end

endmodule
