// Event-builder network interface, top level with the real I/O cells
module evb_top
  import evb_pkg::*;
#(
  // Link clock cycles the eye search spends on each delay tap. Simulation shortens it to
  // reach alignment in tens of microseconds; the device keeps the default.
  parameter int EYE_TAP_CYCLES = 256
) (
  // clocks and reset
  input  logic reference_clock,
  input  logic detector_clock,       // LVDS
  input  logic board_reset_n,

  // front-end links and trigger, LVDS
  input  logic [LINKS-1:0] link_in,
  output logic trigger_throttle,
  output logic trigger_out_of_step,

  // RGMII ports and PHY management
  output logic [PORTS-1:0] rgmii_txc,
  output logic [PORTS*4-1:0] rgmii_txd,
  output logic [PORTS-1:0] rgmii_tx_ctl,
  input  logic [PORTS-1:0] rgmii_rxc,
  input  logic [PORTS*4-1:0] rgmii_rxd,
  input  logic [PORTS-1:0] rgmii_rx_ctl,
  output logic mdc,
  inout  wire  mdio,
  output logic phy_reset_n,
  input  logic phy_interrupt_n,

  // store SRAMs
  output logic [20:0] sram_a,
  inout  wire  [71:0] sram_dq,
  output logic sram_ce_n,
  output logic sram_we_n,
  output logic sram_adv_ld,
  output logic sram_oe_n,
  output logic sram_cen_n,
  output logic [1:0] sram_clk,
  output logic [7:0] sram_bw_n,

  // host
  input  logic qspi_sck,
  input  logic qspi_cs_n,
  inout  wire  [3:0] qspi_io,
  output logic host_interrupt_n,

  // board
  output logic [1:0] led,
  output logic [2:0] test_point
);

  // clocks and resets
  logic core_clk, core_reset;
  logic tx_clk;
  logic [PORTS-1:0] tx_reset, tx_reset_at_core, rx_reset;
  logic sram_clk_int, sram_capture_clk, sram_reset, sram_reset_cause, sram_reset_at_core;
  logic [1:0] link_eclk, link_sclk, link_reset, link_reset_at_core;
  logic [3:0] pll_locked;
  logic detector_clock_present;
  logic [PORTS-1:0] rx_clock_present;
  logic [31:0] outage_cycles;
  logic count_outage;

  logic full_reset_request, sram_reset_request;
  logic [1:0] link_reset_request;
  logic [PORTS-1:0] tx_reset_request, rx_reset_request;

  clock_reset clocks (
    .reference_clock, .detector_clock, .board_reset_n,
    .rx_clock(rgmii_rxc),
    .full_reset_request, .sram_reset_request, .link_reset_request, .tx_reset_request, .rx_reset_request,
    .core_clock(core_clk), .core_reset,
    .tx_clock(tx_clk), .tx_reset, .tx_reset_at_core,
    .sram_clock(sram_clk_int), .sram_capture_clock(sram_capture_clk), .sram_reset, .sram_reset_cause, .sram_reset_at_core,
    .link_eclk, .link_sclk, .link_reset, .link_reset_at_core,
    .rx_reset,
    .pll_locked, .detector_clock_present, .rx_clock_present,
    .outage_cycles, .count_outage
  );

  // Every core unit sees the core reset two registers late, so that the reset does not cross
  // the die in the cycle it is used. The link receivers, the MACs, the store and the resend
  // unit each take one copy from here. The merger, segmenter, index, scheduler, host registers
  // and framer take core_reset itself and, with RESET_COPIES, keep a copy for each of their
  // sub-blocks.
  localparam int CORE_UNITS = LINKS + PORTS + 2;
  localparam int RESET_STORE = LINKS + PORTS, RESET_CREDIT = RESET_STORE + 1;
  logic [CORE_UNITS-1:0] unit_reset;

  for (genvar u = 0; u < CORE_UNITS; u++) begin : g_unit_reset
    reset_pipe copy (.clk(core_clk), .reset_in(core_reset), .reset_out(unit_reset[u]));
  end

  // host registers
  evb_config_t config_value;
  logic table_write_valid;
  table_write_t table_write;
  logic [1:0][6:0] table_length;
  logic [1:0] table_weighted;
  logic table_switch_request, switch_taken, count_whole_request;
  table_status_t table_status;
  logic [31:0] switch_esn;
  logic [COUNTERS-1:0] count_pulses;
  logic [31:0] status;
  logic [3:0] qspi_out, qspi_oe;
  logic mdio_out, mdio_oe;
  logic [12:0] index_used;
  logic [STORE_ADDR_W:0] store_used;
  logic [DEFERRED_W-1:0] deferred_events;
  logic [31:0] resume_event;
  logic [LINKS-1:0][6:0] delay_tap;

  // delay taps cross from the link clocks as monitor values; a tap moves by one step at most
  // every 256 link cycles, so a value seen unchanged on two core cycles is a settled one
  logic [LINKS-1:0][6:0] delay_tap_core;

  for (genvar i = 0; i < LINKS; i++) begin : g_tap
    (* async_reg = "true" *) logic [6:0] tap_meta, tap_sync;
    logic [6:0] tap_previous;

    always_ff @(posedge core_clk) begin
      tap_meta     <= delay_tap[i];
      tap_sync     <= tap_meta;
      tap_previous <= tap_sync;
      if (tap_sync == tap_previous)
        delay_tap_core[i] <= tap_sync;
    end
  end

  // status inputs come from across the die, so the host registers read a registered copy
  logic [31:0] status_held, resume_event_held, outage_cycles_held;
  logic [12:0] index_used_held;
  logic [STORE_ADDR_W:0] store_used_held;
  logic [DEFERRED_W-1:0] deferred_events_held;
  logic [LINKS-1:0] link_aligned_held, link_wait_set_held;
  logic [LINKS-1:0] link_aligned, link_in_wait_set;

  always_ff @(posedge core_clk) begin
    status_held          <= status;
    index_used_held      <= index_used;
    store_used_held      <= store_used;
    deferred_events_held <= deferred_events;
    resume_event_held    <= resume_event;
    outage_cycles_held   <= outage_cycles;
    link_aligned_held    <= link_aligned;
    link_wait_set_held   <= link_in_wait_set;
  end

  host_regs #(.RESET_COPIES(1'b1)) host (
    .clk(core_clk), .reset(core_reset),
    .qspi_sck, .qspi_cs_n, .qspi_io_in(qspi_io), .qspi_io_out(qspi_out), .qspi_io_oe(qspi_oe),
    .mdc, .mdio_in(mdio), .mdio_out, .mdio_oe,
    .config_out(config_value), .table_write_valid, .table_write,
    .full_reset_request, .sram_reset_request, .link_reset_request, .tx_reset_request, .rx_reset_request,
    .host_interrupt_n,
    .status(status_held), .index_used(index_used_held), .store_used(store_used_held),
    .deferred_events(deferred_events_held),
    .resume_event(resume_event_held), .outage_cycles(outage_cycles_held), .delay_tap(delay_tap_core),
    .link_aligned(link_aligned_held), .link_wait_set(link_wait_set_held),
    .table_length, .table_weighted, .table_switch_request,
    .table_status, .switch_esn, .switch_taken, .count_whole_request,
    .count_pulses
  );

  for (genvar i = 0; i < 4; i++) begin : g_qspi_io
    assign qspi_io[i] = qspi_oe[i] ? qspi_out[i] : 1'bz;
  end
  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // link receivers
  logic [LINKS-1:0] fragment_valid, fragment_ready, data_valid, data_ready;
  fragment_desc_t [LINKS-1:0] fragment;
  logic [LINKS-1:0][63:0] link_data;
  logic [LINKS-1:0] link_outage, link_locked;

  for (genvar i = 0; i < LINKS; i++) begin : g_link
    localparam int SIDE = i < LINKS / 2 ? 0 : 1;

    // each receiver keeps its own copy of its side's reset, which must assert without the clock
    logic receiver_reset;
    reset_copy link_reset_copy (.clk(link_sclk[SIDE]), .reset_in(link_reset[SIDE]), .reset_out(receiver_reset));

    link_rx #(.LINK(i), .EYE_TAP_CYCLES(EYE_TAP_CYCLES)) receiver (
      .pad(link_in[i]), .eclk(link_eclk[SIDE]), .sclk(link_sclk[SIDE]),
      .link_reset(receiver_reset), .delay_tap(delay_tap[i]),
      .core_clk, .core_reset(unit_reset[i]),
      .aligned(link_locked[i]),
      .fragment_valid(fragment_valid[i]), .fragment_ready(fragment_ready[i]), .fragment(fragment[i]),
      .data_valid(data_valid[i]), .data_ready(data_ready[i]), .data(link_data[i]),
      .count_fragment(count_pulses[COUNT_LINK_FRAGMENT + i]),
      .count_crc_error(count_pulses[COUNT_LINK_CRC + i]),
      .count_code_error(count_pulses[COUNT_LINK_CODE + i]),
      .count_overflow(count_pulses[COUNT_LINK_OVERFLOW + i]),
      .count_realign(count_pulses[COUNT_LINK_REALIGN + i])
    );

    // A side reset stops sclk, so the eye's lock flag keeps its last value until the side
    // restarts. The core takes the link as aligned only while its side is out of reset, and the
    // eye clears the flag on the first sclk edges of the restart, before the side leaves reset.
    assign link_aligned[i] = link_locked[i] && !link_reset_at_core[SIDE];

    // Only a side reset stops the merger. A single link that loses its alignment times out and
    // leaves the wait set as a dead link does, because the live links' FIFOs would fill long
    // before a realignment ends.
    assign link_outage[i] = link_reset_at_core[SIDE];
  end

  // event merger
  logic stall, throttle;
  logic event_valid, event_ready, word_valid, word_ready, word_last;
  event_desc_t event_desc;
  logic [127:0] word;
  logic out_of_step;

  event_merger #(.RESET_COPIES(1'b1)) merger (
    .clk(core_clk), .reset(core_reset), .config_in(config_value),
    .table_write_valid, .table_write,
    .table_length, .table_weighted, .table_switch_request, .table_status, .switch_esn, .switch_taken,
    .link_aligned, .link_outage,
    .fragment_valid, .fragment_ready, .fragment,
    .data_valid, .data_ready, .data(link_data),
    .stall,
    .event_valid, .event_ready, .event_desc,
    .word_valid, .word_ready, .word, .word_last,
    .link_in_wait_set, .out_of_step, .resume_event,
    .count_event(count_pulses[COUNT_EVENT]),
    .count_timeout(count_pulses[COUNT_TIMEOUT]),
    .count_discard(count_pulses[COUNT_DISCARD])
  );

  // fresh segmenter and packet index
  logic allocate_ready, allocate_valid, close_valid;
  logic [31:0] allocate_esn;
  logic [DEST_W-1:0] allocate_destination;
  logic [15:0] allocate_packets;
  logic [8:0] allocate_stride;
  logic [STORE_ADDR_W-1:0] allocate_base, close_end;
  logic store_valid, store_ready;
  store_write_t store_write;
  logic [PORTS-1:0][11:0] direct_room;
  logic frame_valid, frame_ready, frame_last;
  logic [127:0] frame_data;
  frame_meta_t frame_meta;
  logic written_valid, sent_valid, sent_dropped;
  logic write_lost;
  logic [SLOT_W-1:0] write_lost_slot;
  logic [SLOT_W-1:0] written_slot, sent_slot;
  logic [DEST_W-1:0] sent_destination;
  frame_class_t sent_class;
  logic [DESTINATIONS-1:0] direct_allowed;
  logic fresh_valid;
  fresh_frame_t fresh_frame;

  fresh_segmenter #(.RESET_COPIES(1'b1)) segmenter (
    .clk(core_clk), .reset(core_reset), .config_in(config_value),
    .table_write_valid, .table_write,
    .event_valid, .event_ready, .event_desc,
    .word_valid, .word_ready, .word, .word_last,
    .allocate_ready, .allocate_valid, .allocate_esn, .allocate_destination,
    .allocate_packets, .allocate_stride, .allocate_base,
    .close_valid, .close_end,
    .store_valid, .store_ready, .store_write,
    .direct_room, .frame_valid, .frame_ready, .frame_data, .frame_last, .frame_meta,
    .direct_allowed, .fresh_valid, .fresh_frame,
    .count_frame(count_pulses[COUNT_FRAME_BUILT])
  );

  // resend and credit unit to the index
  logic lookup_valid, lookup_ready, lookup_queue_full, lookup_result_valid;
  lookup_mode_t lookup_mode;
  logic [31:0] lookup_esn;
  logic [DEST_W-1:0] lookup_destination;
  logic [15:0] lookup_first, lookup_last, lookup_packets, lookup_sent;
  logic [2:0] lookup_verdict;
  logic [STORE_ADDR_W-1:0] lookup_base;
  logic [8:0] lookup_stride, lookup_last_words;
  logic read_done_valid, read_done_ready, read_fail_valid, read_fail_ready;
  logic [SLOT_W-1:0] read_done_slot, read_fail_slot;
  logic release_valid, release_ready, release_mark, release_force;
  logic [31:0] release_esn, tail_esn;
  logic [DEST_W-1:0] release_destination;
  logic skip_valid, skip_ready;
  logic [SLOT_W-1:0] skip_slot;
  logic index_sent_valid;

  // resends, notices and the reset drops of them are not new packets, so the index counts
  // only direct and deferred frames as sent
  assign index_sent_valid = sent_valid && (sent_class == FRAME_DIRECT || sent_class == FRAME_DEFERRED);

  packet_index #(.RESET_COPIES(1'b1)) index (
    .clk(core_clk), .reset(core_reset), .config_in(config_value),
    .allocate_ready, .allocate_valid, .allocate_esn, .allocate_destination,
    .allocate_packets, .allocate_stride, .allocate_base,
    .close_valid, .close_end,
    .written_valid, .written_slot, .sent_valid(index_sent_valid), .sent_slot,
    .index_used, .store_used, .stall, .throttle,
    .write_lost, .write_lost_slot,
    .skip_valid, .skip_ready, .skip_slot,
    .lookup_valid, .lookup_ready, .lookup_mode, .lookup_esn, .lookup_destination,
    .lookup_first, .lookup_last, .lookup_queue_full, .lookup_result_valid, .lookup_verdict,
    .lookup_base, .lookup_stride, .lookup_packets, .lookup_last_words, .lookup_sent,
    .read_done_valid, .read_done_ready, .read_done_slot,
    .read_fail_valid, .read_fail_ready, .read_fail_slot,
    .release_valid, .release_ready, .release_mark, .release_force, .release_esn, .release_destination,
    .tail_esn
  );

  // The store decides its write ready from the SRAM side's state, and the segmenter's
  // output stage moves its buffer read on it, so a register slice sits between them.
  logic store_slice_valid, store_slice_ready;
  store_write_t store_slice_write;

  skid_buffer #(.WIDTH($bits(store_write_t))) store_slice (
    .clk(core_clk), .reset(unit_reset[RESET_STORE]),
    .in_valid(store_valid), .in_ready(store_ready), .in_data(store_write),
    .out_valid(store_slice_valid), .out_ready(store_slice_ready), .out_data(store_slice_write));

  // store
  logic read_valid, read_ready, read_data_valid, read_data_ready, read_failed;
  store_read_t read_request;
  store_read_data_t read_data;
  logic [3:0] read_failed_tag;

  store_ctrl store (
    .clk(core_clk), .reset(unit_reset[RESET_STORE]), .sram_clk(sram_clk_int), .sram_reset, .sram_reset_cause, .sram_capture_clk,
    .write_valid(store_slice_valid), .write_ready(store_slice_ready), .write_request(store_slice_write),
    .written_valid, .written_slot,
    .read_valid, .read_ready, .read_request,
    .read_data_valid, .read_data_ready, .read_data,
    .read_failed, .read_failed_tag, .write_lost, .write_lost_slot,
    .count_corrected(count_pulses[COUNT_STORE_CORRECTED]),
    .count_uncorrectable(count_pulses[COUNT_STORE_UNCORRECTABLE]),
    .sram_address(sram_a), .sram_data(sram_dq),
    .sram_chip_enable_n(sram_ce_n), .sram_write_enable_n(sram_we_n),
    .sram_advance_load(sram_adv_ld), .sram_output_enable_n(sram_oe_n),
    .sram_clock_enable_n(sram_cen_n), .sram_clock(sram_clk), .sram_byte_write_n(sram_bw_n)
  );

  // ports
  logic [PORTS-1:0] tx_valid, tx_ready, tx_last;
  logic [PORTS-1:0][63:0] tx_data;
  logic [PORTS-1:0][2:0] tx_last_bytes;
  logic [PORTS-1:0] port_count_frame;
  logic service_valid, service_ready, service_last;
  logic [127:0] service_data;
  frame_meta_t service_meta;
  frame_class_t service_class;
  logic [PORTS-1:0] service_waiting, service_resend, service_claim, service_open;

  port_scheduler #(.RESET_COPIES(1'b1)) scheduler (
    .clk(core_clk), .reset(core_reset), .port_reset(tx_reset_at_core),
    .direct_room, .frame_valid, .frame_ready, .frame_data, .frame_last, .frame_meta,
    .service_valid, .service_ready, .service_data, .service_last, .service_meta, .service_class,
    .service_waiting, .service_resend, .service_claim, .service_open,
    .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_last_bytes,
    .sent_valid, .sent_slot, .sent_dropped, .sent_destination, .sent_class,
    .count_frame(port_count_frame)
  );

  // a frame thrown away by a port reset counts as handed to its port: it stays in the store for resends
  assign count_pulses[COUNT_FRAME_SENT]    = sent_valid && !sent_dropped;
  assign count_pulses[COUNT_FRAME_DROPPED] = sent_valid && sent_dropped;

  logic [PORTS-1:0] rx_valid, rx_ready;
  logic [PORTS-1:0][63:0] rx_data;
  logic [PORTS-1:0] rx_last;
  logic [PORTS-1:0][2:0] rx_last_bytes;
  logic [PORTS-1:0][31:0] rx_source_ip;
  logic [PORTS-1:0][15:0] rx_source_port;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    // local copies of the port resets, next to the MAC rather than at clock_reset
    logic mac_tx_reset, mac_rx_reset;
    reset_pipe tx_reset_copy (.clk(tx_clk), .reset_in(tx_reset[p]), .reset_out(mac_tx_reset));
    // The rx copy is asserted on RXC, because the reset steers the RX FIFO's write pointers,
    // which keep the committed messages through it. A stopped RXC moves nothing meanwhile.
    reset_pipe rx_reset_copy (.clk(rgmii_rxc[p]), .reset_in(rx_reset[p]), .reset_out(mac_rx_reset));

    gige_mac #(.PORT(p)) mac (
      .core_clk, .core_reset(unit_reset[LINKS + p]),
      .tx_clk, .tx_reset(mac_tx_reset), .tx_reset_at_core(tx_reset_at_core[p]),
      .rx_clk(rgmii_rxc[p]), .rx_reset(mac_rx_reset),
      .address(config_value.port_address[p]), .control_udp_port(config_value.control_udp_port),
      .tx_valid(tx_valid[p]), .tx_ready(tx_ready[p]), .tx_data(tx_data[p]),
      .tx_last(tx_last[p]), .tx_last_bytes(tx_last_bytes[p]),
      .rx_valid(rx_valid[p]), .rx_ready(rx_ready[p]), .rx_data(rx_data[p]), .rx_last(rx_last[p]),
      .rx_last_bytes(rx_last_bytes[p]), .rx_source_ip(rx_source_ip[p]), .rx_source_port(rx_source_port[p]),
      .rgmii_txc(rgmii_txc[p]), .rgmii_txd(rgmii_txd[p*4 +: 4]), .rgmii_tx_ctl(rgmii_tx_ctl[p]),
      .rgmii_rxd(rgmii_rxd[p*4 +: 4]), .rgmii_rx_ctl(rgmii_rx_ctl[p]),
      .count_tx_frame(count_pulses[COUNT_PORT_TX + p]),
      .count_rx_frame(count_pulses[COUNT_PORT_RX + p]),
      .count_rx_error(count_pulses[COUNT_PORT_RX_ERROR + p]),
      .count_rx_dropped(count_pulses[COUNT_PORT_RX_DROPPED + p]),
      .count_arp_reply(count_pulses[COUNT_PORT_ARP + p])
    );
  end

  // store-read framer
  logic resend_valid, resend_ready, deferred_valid, deferred_ready, completion_valid, completion_ready;
  framer_pkg::framer_request_t resend_request, deferred_request;
  framer_pkg::framer_completion_t completion;
  logic framer_frame_valid, framer_frame_ready, framer_frame_last, framer_frame_resend;
  logic [127:0] framer_frame_data;
  frame_meta_t framer_frame_meta;

  resend_framer #(.RESET_COPIES(1'b1)) framer (
    .clk(core_clk), .reset(core_reset),
    .resend_valid, .resend_ready, .resend_request,
    .deferred_valid, .deferred_ready, .deferred_request,
    .read_valid, .read_ready, .read_request,
    .read_data_valid, .read_data_ready, .read_data, .read_failed, .read_failed_tag,
    .port_open(service_open), .port_waiting(service_waiting), .port_resend(service_resend),
    .port_claim(service_claim),
    .frame_valid(framer_frame_valid), .frame_ready(framer_frame_ready), .frame_data(framer_frame_data),
    .frame_last(framer_frame_last), .frame_meta(framer_frame_meta), .frame_resend(framer_frame_resend),
    .completion_valid, .completion_ready, .completion
  );

  // resend and credit unit
  logic throttle_hold, deferred_throttle;

  resend_credit credit (
    .clk(core_clk), .reset(unit_reset[RESET_CREDIT]), .config_in(config_value),
    .table_write_valid, .table_write,
    .message_valid(rx_valid), .message_ready(rx_ready), .message_data(rx_data), .message_last(rx_last),
    .message_last_bytes(rx_last_bytes), .message_source_ip(rx_source_ip),
    .direct_allowed, .fresh_valid, .fresh_frame,
    .sent_valid, .sent_dropped, .sent_slot, .sent_destination, .sent_class,
    .port_frame_entered(tx_valid & tx_ready & tx_last), .port_frame_left(count_pulses[COUNT_PORT_TX +: PORTS]),
    .port_reset(tx_reset_at_core),
    .lookup_valid, .lookup_ready, .lookup_mode, .lookup_esn, .lookup_destination,
    .lookup_first, .lookup_last, .lookup_queue_full,
    .lookup_result_valid, .lookup_verdict, .lookup_base, .lookup_stride,
    .lookup_packets, .lookup_last_words, .lookup_sent,
    .read_done_valid, .read_done_ready, .read_done_slot,
    .read_fail_valid, .read_fail_ready, .read_fail_slot,
    .release_valid, .release_ready, .release_mark, .release_force, .release_esn, .release_destination,
    .skip_valid, .skip_ready, .skip_slot, .tail_esn,
    .resend_valid, .resend_ready, .resend_request,
    .deferred_valid, .deferred_ready, .deferred_request,
    .completion_valid, .completion_ready, .completion,
    .framer_frame_valid, .framer_frame_ready, .framer_frame_data, .framer_frame_last,
    .framer_frame_meta, .framer_frame_resend,
    .service_valid, .service_ready, .service_data, .service_last, .service_meta, .service_class,
    .throttle_level(throttle || deferred_throttle), .throttle_hold, .deferred_events,
    .count_message_dropped(count_pulses[COUNT_MESSAGE_DROPPED]),
    .count_whole_request,
    .count_pulses(count_pulses[COUNT_RANGE_QUEUED +: 8])
  );

  assign count_pulses[COUNT_OUTAGE] = count_outage;

  // The deferred backlog throttles as well, because a backlog that the store port cannot read
  // beside full fresh writes never shrinks, however far the store is below its own level.
  always_ff @(posedge core_clk)
    if (core_reset)
      deferred_throttle <= 1'b0;
    else
      deferred_throttle <= deferred_events >= config_value.throttle_deferred_level;

  // trigger outputs, registered in the core domain
  // Throttle also holds while the store is in reset, because nothing can be stored then, and the
  // links count as out of step until every enabled one has aligned once after a reset.
  logic links_pending;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      trigger_throttle    <= 1'b1;
      trigger_out_of_step <= 1'b1;
      links_pending       <= 1'b1;
    end else begin
      trigger_throttle    <= throttle || deferred_throttle || throttle_hold || sram_reset_at_core ||
                             !config_value.run_enable;
      trigger_out_of_step <= out_of_step || links_pending;
      if ((config_value.link_enable & ~link_aligned) == '0) links_pending <= 1'b0;
    end

  // status word
  always_comb begin
    status = '0;
    status[STATUS_PLL_LOCKED +: 4]      = pll_locked;
    status[STATUS_DETECTOR_CLOCK]       = detector_clock_present;
    status[STATUS_THROTTLE]             = trigger_throttle;
    status[STATUS_OUT_OF_STEP]          = out_of_step;
    status[STATUS_STALL]                = stall;
    status[STATUS_LINK_OUTAGE +: 2]     = link_reset_at_core;
    status[STATUS_RX_CLOCK +: PORTS]    = rx_clock_present;
    status[STATUS_SRAM_RESET]           = sram_reset_at_core;
    status[STATUS_DEFERRED_LEVEL]       = deferred_throttle;
    status[STATUS_THROTTLE_HOLD]        = throttle_hold;
  end

  // board outputs
  assign phy_reset_n = !core_reset;
  assign led         = {trigger_throttle, &pll_locked};
  assign test_point  = {out_of_step, phy_interrupt_n, detector_clock_present};

endmodule
