// Top-level testbench of evb_top
`timescale 1ns/1fs
module tb_top #(
  // shortened eye search, about 80 us to align instead of 470 us
  parameter int EYE_TAP_CYCLES = 32
);
  import evb_pkg::*;
  import evb_model_pkg::*;

  // Clocks and board reset
  logic reference_clock, detector_clock, board_reset_n;
  bit detector_running;
  real detector_half;

  initial begin
    reference_clock = 1'b0;
    detector_clock = 1'b0;
    detector_running = 1;
    detector_half = 500.0 / 75.0;
    board_reset_n = 1'b0;
  end

  always #20.0 reference_clock = !reference_clock;

  always begin
    #(detector_half);
    detector_clock = detector_running ? !detector_clock : 1'b0;
  end

  // Pins
  wire [LINKS-1:0] link_in;
  wire trigger_throttle, trigger_out_of_step;
  wire [PORTS-1:0] rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  wire [PORTS*4-1:0] rgmii_txd, rgmii_rxd;
  wire mdc, mdio, phy_reset_n;
  logic phy_interrupt_n;
  wire [20:0] sram_a;
  wire [71:0] sram_dq;
  wire sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_cen_n;
  wire [1:0] sram_clk;
  wire [7:0] sram_bw_n;
  wire qspi_sck, qspi_cs_n, host_interrupt_n;
  wire [3:0] qspi_io;
  wire [1:0] led;
  wire [2:0] test_point;

  pullup (mdio);
  initial phy_interrupt_n = 1'b1;

  evb_top #(.EYE_TAP_CYCLES(EYE_TAP_CYCLES)) dut (
    .reference_clock, .detector_clock, .board_reset_n,
    .link_in, .trigger_throttle, .trigger_out_of_step,
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl,
    .mdc, .mdio, .phy_reset_n, .phy_interrupt_n,
    .sram_a, .sram_dq, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_cen_n,
    .sram_clk, .sram_bw_n,
    .qspi_sck, .qspi_cs_n, .qspi_io, .host_interrupt_n,
    .led, .test_point
  );

  // Models on the pins
  for (genvar l = 0; l < LINKS; l++) begin : g_link
    link_source #(.LINK(l)) source (.detector_clock, .line(link_in[l]));
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rgmii_phy #(.PORT(p)) phy (
      .txc(rgmii_txc[p]), .txd(rgmii_txd[4*p +: 4]), .tx_ctl(rgmii_tx_ctl[p]),
      .rxc(rgmii_rxc[p]), .rxd(rgmii_rxd[4*p +: 4]), .rx_ctl(rgmii_rx_ctl[p])
    );
  end

  sram_chip #(.CHIP(0)) sram_low (
    .clk(sram_clk[0]), .address(sram_a), .data(sram_dq[31:0]), .parity(sram_dq[67:64]),
    .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld(sram_adv_ld), .oe_n(sram_oe_n), .cen_n(sram_cen_n),
    .bw_n(sram_bw_n[3:0])
  );

  sram_chip #(.CHIP(1)) sram_high (
    .clk(sram_clk[1]), .address(sram_a), .data(sram_dq[63:32]), .parity(sram_dq[71:68]),
    .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld(sram_adv_ld), .oe_n(sram_oe_n), .cen_n(sram_cen_n),
    .bw_n(sram_bw_n[7:4])
  );

  qspi_host host (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

  localparam logic [15:0] RESUME_EVENT_REGISTER = 16'h0016;

  // Test bookkeeping
  string test_name;
  real timeout_us;
  bit timed_out;
  string not_run [16];
  int not_run_count;
  real event_spacing [MAX_EVENTS];
  real late_delay;
  int store_checked_frames;
  logic [31:0] counters [COUNTERS];
  int fragments_at_reset [LINKS];
  int frames_at_reset;
  int events_at_reset;

  function automatic void report_not_run(input string what);
    if (not_run_count < 16) not_run[not_run_count] = what;
    not_run_count++;
  endfunction

  // Register access
  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    host.write_register(address, value);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    host.read_register(address, value);
    check(!has_unknown(value), $sformatf("register %h reads unknown bits", address));
  endtask

  // PHY transmit by port number
  task automatic phy_send(input int port);
    case (port)
      0: g_port[0].phy.send_frame();
      1: g_port[1].phy.send_frame();
      2: g_port[2].phy.send_frame();
      3: g_port[3].phy.send_frame();
      4: g_port[4].phy.send_frame();
      default: g_port[5].phy.send_frame();
    endcase
  endtask

  function automatic void phy_ppm(input int port, input real ppm);
    case (port)
      0: g_port[0].phy.set_ppm(ppm);
      1: g_port[1].phy.set_ppm(ppm);
      2: g_port[2].phy.set_ppm(ppm);
      3: g_port[3].phy.set_ppm(ppm);
      4: g_port[4].phy.set_ppm(ppm);
      default: g_port[5].phy.set_ppm(ppm);
    endcase
  endfunction

  function automatic int phy_frames_seen(input int port);
    case (port)
      0: return g_port[0].phy.frames_seen;
      1: return g_port[1].phy.frames_seen;
      2: return g_port[2].phy.frames_seen;
      3: return g_port[3].phy.frames_seen;
      4: return g_port[4].phy.frames_seen;
      default: return g_port[5].phy.frames_seen;
    endcase
  endfunction

  function automatic int phy_unknown_samples(input int port);
    case (port)
      0: return g_port[0].phy.unknown_samples;
      1: return g_port[1].phy.unknown_samples;
      2: return g_port[2].phy.unknown_samples;
      3: return g_port[3].phy.unknown_samples;
      4: return g_port[4].phy.unknown_samples;
      default: return g_port[5].phy.unknown_samples;
    endcase
  endfunction

  task automatic send_arp(input int port, input int padding);
    model.build_arp_request(port, 48'h02_00_00_00_0A_00 + port, 32'h0A_00_03_00 + port + 1);
    for (int i = 60; i < 60 + padding; i++) transmit[port][i] = 8'h00;
    transmit_length[port] = 60 + padding;
    arp_requests[port]++;
    phy_send(port);
  endtask

  // Board reset, wait for the register bus
  real reset_release;

  task automatic power_up();
    logic [31:0] value;
    int tries;

    board_reset_n = 1'b0;
    #(2000.0);
    board_reset_n = 1'b1;
    reset_release = $realtime;
    #(5000.0);

    value = 0;
    tries = 0;
    while (value !== EVB_ID && tries < 40) begin
      host.read_register(REG_ID, value);
      if (value !== EVB_ID) #(2000.0);
      tries++;
    end
    check(value == EVB_ID, $sformatf("ID register reads %h", value));
    register_read(REG_VERSION, value);
    check(value == 32'h0001_0000, $sformatf("VERSION register reads %h", value));

    // control outputs known after reset
    check(!has_unknown({trigger_throttle, trigger_out_of_step, host_interrupt_n, phy_reset_n, led, mdc}),
          "board outputs unknown after reset");
    check(!has_unknown({rgmii_txc, rgmii_tx_ctl}), "RGMII transmit control unknown after reset");
    check(!has_unknown({sram_ce_n, sram_cen_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_clk}),
          "SRAM control unknown after reset");
    check(trigger_throttle === 1'b1, "throttle asserted while run enable is 0");

    // unknown pins before and during reset are allowed, none after it
    g_port[0].phy.unknown_samples = 0;
    g_port[1].phy.unknown_samples = 0;
    g_port[2].phy.unknown_samples = 0;
    g_port[3].phy.unknown_samples = 0;
    g_port[4].phy.unknown_samples = 0;
    g_port[5].phy.unknown_samples = 0;
    sram_low.unknown_controls = 0;
    sram_high.unknown_controls = 0;
    check(phy_reset_n === 1'b1, "PHY reset released");
    check(host_interrupt_n === 1'b1, "host interrupt idle");
  endtask

  // Load the configuration of the model into the design
  task automatic configure();
    logic [31:0] value;

    register_write(REG_UDP_PORTS, {config_data_udp, config_control_udp});

    for (int p = 0; p < PORTS; p++) begin
      host.block[0] = {16'd0, port_mac[p][47:32]};
      host.block[1] = port_mac[p][31:0];
      host.block[2] = port_ip[p];
      host.write_block(REG_PORT_BASE + 16'(4 * p), 3);
    end

    for (int d = 0; d < DESTINATIONS; d++) begin
      if (destination_enable[d]) begin
        host.block[0] = {16'd0, destination_mac[d][47:32]};
        host.block[1] = destination_mac[d][31:0];
        host.block[2] = destination_ip[d];
        host.block[3] = {1'b1, 12'd0, 3'(destination_port[d]), destination_udp[d]};
        host.write_block(REG_DEST_BASE + 16'(4 * d), 4);
      end
    end

    for (int i = 0; i < config_assign_length; i++) host.block[i] = assign_table[i];
    host.write_block(REG_ASSIGN_BASE, config_assign_length);

    host.block[0] = {16'd0, config_link_enable};
    host.block[1] = config_mtu;
    host.block[2] = config_assign_length;
    host.block[3] = config_first_esn;
    host.block[4] = config_first_event;
    host.write_block(REG_LINK_ENABLE, 5);

    register_read(REG_MTU, value);
    check(value == config_mtu, $sformatf("MTU reads back %0d", value));
    register_read(REG_FIRST_ESN, value);
    check(value == config_first_esn, $sformatf("FIRST_ESN reads back %h", value));
    register_read(REG_RUN_EPOCH, value);
    config_run_epoch = value[7:0];
  endtask

  // Credit for every enabled destination, then start the run
  task automatic start_run();
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (destination_enable[d]) begin
        model.build_credit(d, 32'h1000_0000);
        phy_send(destination_port[d]);
      end
    end
    register_write(REG_CONTROL, 32'h1);
  endtask

  // No pin or register shows the links aligned after reset (out-of-step stays low during the
  // eye search), so we also wait align_us, set from the receivers' search time.
  real align_time;

  task automatic wait_links_ready(input real limit, input real earliest);
    real start;
    start = $realtime;
    while ((trigger_out_of_step !== 1'b0 || trigger_throttle !== 1'b0 || $realtime < earliest) &&
           $realtime - start < limit) #(1000.0);
    check(trigger_out_of_step === 1'b0, $sformatf("links in step within %0.0f us", limit / 1000.0));
    check(trigger_throttle === 1'b0, "throttle released after run enable");
  endtask

  // Trigger: issue events in order, never while throttle is asserted
  task automatic issue_events(input int first, input int last);
    real start;
    for (int e = first; e <= last; e++) begin
      start = $realtime;
      while (trigger_throttle !== 1'b0 && $realtime - start < 200000.0) #(100.0);
      check(trigger_throttle === 1'b0, $sformatf("throttle released before event %h", event_number[e]));
      model.commit_event(e);
      for (int l = 0; l < LINKS; l++) begin
        if (fragment_kind[e][l] != FRAGMENT_ABSENT && config_link_enable[l])
          model.queue_fragment(l, event_number[e], fragment_length[e][l], fragment_flags[e][l], fragment_kind[e][l],
                         $realtime + (fragment_kind[e][l] == FRAGMENT_LATE ? late_delay : 0.0));
      end
      if (event_spacing[e] > 0.0) #(event_spacing[e]);
    end
  endtask

  // Wait for the links to go quiet and every expected frame to arrive
  task automatic drain(input real limit);
    real start;
    start = $realtime;
    while (model.links_busy() && $realtime - start < limit) #(200.0);
    check(!model.links_busy(), "link sources drained");
    while (model.frames_missing() != 0 && $realtime - start < limit) #(200.0);
    #(5000.0);
    check(model.frames_missing() == 0, $sformatf("%0d of %0d frames not delivered", model.frames_missing(), frame_count));
    if (model.frames_missing() != 0) begin
      for (int d = 0; d < DESTINATIONS; d++)
        if (destination_enable[d])
          $display("%t destination %0d received %0d frames", $realtime, d, frames_received[d]);
    end
  endtask

  // Every frame stored bit-exactly with its descriptor and SECDED bits
  task automatic check_store(input int first, input string unwritten_known_miss = "");
    int unsigned address, words, bad_data, bad_check, unwritten, frames_bad;
    logic [35:0] low, high;
    logic [63:0] stored, expected, care;
    logic [7:0] check_bits;

    frames_bad = 0;
    for (int f = first; f < frame_count; f++) begin
      address = model.frame_store_address(f);
      words = model.frame_store_words(f);
      bad_data = 0;
      bad_check = 0;
      unwritten = 0;
      for (int w = 0; w < words; w++) begin
        if (!sram_low.written(21'(address + w)) || !sram_high.written(21'(address + w))) begin
          unwritten++;
        end else begin
          low = sram_low.peek(21'(address + w));
          high = sram_high.peek(21'(address + w));
          stored = {high[31:0], low[31:0]};
          check_bits = {high[35:32], low[35:32]};
          expected = model.store_word(f, w);
          care = model.store_care(f, w);
          if (has_unknown(stored) || ((stored ^ expected) & care) != 0) begin
            if (bad_data == 0)
              $display("%t store ESN %h packet %0d word %0d at %h is %h, expected %h", $realtime,
                       event_esn[frame_event[f]], frame_packet[f], w, address + w, stored, expected);
            bad_data++;
          end
          if (check_bits !== model.secded_bits(stored)) bad_check++;
        end
      end
      if (unwritten_known_miss != "")
        check_known_miss(unwritten == 0, $sformatf("store ESN %h packet %0d: %0d of %0d words at %h not yet written",
                                                   event_esn[frame_event[f]], frame_packet[f], unwritten, words, address),
                         unwritten_known_miss);
      else
        check(unwritten == 0, $sformatf("store ESN %h packet %0d: %0d of %0d words at %h never written",
                                        event_esn[frame_event[f]], frame_packet[f], unwritten, words, address));
      check(bad_data == 0, $sformatf("store ESN %h packet %0d: %0d words differ",
                                     event_esn[frame_event[f]], frame_packet[f], bad_data));
      check(bad_check == 0, $sformatf("store ESN %h packet %0d: %0d words with wrong SECDED bits",
                                      event_esn[frame_event[f]], frame_packet[f], bad_check));
      if (unwritten != 0 || bad_data != 0 || bad_check != 0) frames_bad++;
    end
    if (frames_bad != 0) $display("%t %0d stored frames wrong", $realtime, frames_bad);
    store_checked_frames = frame_count;

    check(sram_low.capacity_errors == 0 && sram_high.capacity_errors == 0, "SRAM model capacity");
    check(sram_low.unknown_controls == 0 && sram_high.unknown_controls == 0, "SRAM controls known at every edge");
    check(sram_low.setup_violations == 0 && sram_high.setup_violations == 0,
          $sformatf("SRAM setup violations %0d and %0d", sram_low.setup_violations, sram_high.setup_violations));
    check(sram_low.hold_violations == 0 && sram_high.hold_violations == 0,
          $sformatf("SRAM hold violations %0d and %0d", sram_low.hold_violations, sram_high.hold_violations));
    check(sram_low.partial_writes == 0 && sram_high.partial_writes == 0, "SRAM writes are whole words");
    check(sram_low.burst_wraps == 0 && sram_high.burst_wraps == 0, "SRAM bursts stay within four words");
    check(sram_low.unwritten_reads == 0 && sram_high.unwritten_reads == 0, "SRAM reads only written words");
  endtask

  // Counters and status against the model
  task automatic read_counters();
    host.read_block(REG_COUNTER_BASE, COUNT_FRAME_SENT + 1);
    for (int i = 0; i <= COUNT_FRAME_SENT; i++) counters[i] = host.block[i];
  endtask

  task automatic check_counters(input bit exact_ports);
    int built, frames, seen;
    logic [31:0] value;

    read_counters();
    built = 0;
    for (int e = 0; e < event_count; e++) if (event_built[e]) built++;
    check(counters[COUNT_EVENT] == built - events_at_reset,
          $sformatf("event counter %0d, expected %0d", counters[COUNT_EVENT], built - events_at_reset));
    check(counters[COUNT_FRAME_BUILT] == frame_count - frames_at_reset,
          $sformatf("frame counter %0d, expected %0d", counters[COUNT_FRAME_BUILT], frame_count - frames_at_reset));
    for (int l = 0; l < LINKS; l++) begin
      check(counters[COUNT_LINK_FRAGMENT + l] == link_sent[l] - fragments_at_reset[l],
            $sformatf("link %0d fragment counter %0d, expected %0d", l, counters[COUNT_LINK_FRAGMENT + l],
                      link_sent[l] - fragments_at_reset[l]));
      check(counters[COUNT_LINK_OVERFLOW + l] == 0, $sformatf("link %0d overflow counter %0d", l,
                                                             counters[COUNT_LINK_OVERFLOW + l]));
    end
    for (int p = 0; p < PORTS; p++) begin
      check(counters[COUNT_PORT_ARP + p] == arp_replies[p], $sformatf("port %0d ARP counter %0d, replies seen %0d",
                                                                     p, counters[COUNT_PORT_ARP + p], arp_replies[p]));
      seen = phy_frames_seen(p);
      if (exact_ports)
        check(counters[COUNT_PORT_TX + p] == seen, $sformatf("port %0d transmit counter %0d, PHY saw %0d", p,
                                                            counters[COUNT_PORT_TX + p], seen));
      check(counters[COUNT_PORT_RX_ERROR + p] == 0, $sformatf("port %0d receive errors %0d", p,
                                                             counters[COUNT_PORT_RX_ERROR + p]));
      check(phy_unknown_samples(p) == 0, $sformatf("port %0d unknown RGMII bits in %0d samples", p,
                                                  phy_unknown_samples(p)));
    end

    register_read(REG_STATUS, value);
    check(value[STATUS_PLL_LOCKED +: 4] == 4'hF, $sformatf("STATUS PLLs locked %b", value[STATUS_PLL_LOCKED +: 4]));
    check(value[STATUS_DETECTOR_CLOCK], "STATUS detector clock present");
    check(!value[STATUS_THROTTLE] && !value[STATUS_STALL], "STATUS no throttle or stall");
    check(value[STATUS_LINK_OUTAGE +: 2] == 0, "STATUS no link outage");
    check(value[STATUS_RX_CLOCK +: PORTS] == '1, $sformatf("STATUS receive clocks %b", value[STATUS_RX_CLOCK +: PORTS]));
    check(!value[STATUS_SRAM_RESET], "STATUS SRAM out of reset");
    register_read(REG_INTERRUPT_STATUS, value);
    check(value[4:2] == 0, $sformatf("INTERRUPT_STATUS %b: no throttle, SRAM reset or uncorrectable error", value[4:0]));
    check(host.unknown_reads == 0, "QSPI read data known");
  endtask

  // Counters, status and delay taps when something failed
  task automatic dump_state();
    logic [31:0] value;
    read_counters();
    for (int i = 0; i <= COUNT_FRAME_SENT; i++)
      if (counters[i] != 0) $display("counter %0d = %0d", i, counters[i]);
    host.read_register(REG_STATUS, value);
    $display("STATUS %h", value);
    host.read_register(REG_INTERRUPT_STATUS, value);
    $display("INTERRUPT_STATUS %h", value);
    host.read_block(16'h0030, LINKS);
    for (int l = 0; l < LINKS; l++) $display("link %0d delay tap %0d", l, host.block[l]);
    $display("trigger_throttle %b trigger_out_of_step %b", trigger_throttle, trigger_out_of_step);
  endtask

  // Final line and exit status
  task automatic finish_test();
    if (checks_failed != 0 && !timed_out) dump_state();
    for (int i = 0; i < not_run_count && i < 16; i++) $display("NOT RUN: %s", not_run[i]);
    $display("test %s at %0.1f us", test_name, $realtime / 1000.0);
    if (checks_known_missed != 0) $display("%0d known misses", checks_known_missed);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0 || checks_passed == 0) $fatal(1, "%s failed", test_name);
    $finish;
  endtask

  // Common set-up of the tests
  function automatic void use_destinations(input int count);
    for (int d = 0; d < count; d++) destination_enable[d] = 1;
  endfunction

  function automatic void small_event(input int e, input int seed);
    for (int l = 0; l < LINKS; l++)
      model.set_fragment(e, l, FRAGMENT_NORMAL, (seed * 7 + l * 13) % 97, 16'(seed * 16 + l));
  endfunction

  task automatic bring_up();
    power_up();
    configure();
    start_run();
    wait_links_ready(1500000.0, reset_release + align_time);
  endtask

  task automatic finish_traffic(input real limit, input bit exact_ports);
    drain(limit);
    check_store(store_checked_frames);
    check_counters(exact_ports);
  endtask

  // (a) a handful of short events across destinations and ports
  task automatic test_smoke();
    int e;
    logic [31:0] value;

    config_defaults();
    use_destinations(8);
    config_assign_length = 8;
    for (int i = 0; i < 8; i++) assign_table[i] = (i * 5) % 8;
    config_first_event = 100;
    config_first_esn = 32'h0000_1000;
    config_link_enable = 16'h7FFF;
    model_reset();

    for (int i = 0; i < 10; i++) begin
      e = model.new_event(100 + i);
      small_event(e, i);
      event_spacing[e] = 6000.0;
    end
    model.set_fragment(3, 0, FRAGMENT_NORMAL, 0, 16'h0);
    model.set_fragment(3, 1, FRAGMENT_NORMAL, 1, 16'h1);
    for (int l = 0; l < LINKS; l++) model.set_fragment(5, l, FRAGMENT_NORMAL, 90 + 9 * l, 16'hA5A5);
    event_spacing[5] = 12000.0;

    bring_up();

    // partial register write is discarded
    host.write_partial(REG_MTU, 32'd1000, 6);
    register_read(REG_MTU, value);
    check(value == config_mtu, $sformatf("partial write left MTU at %0d", value));

    fork
      send_arp(0, 0);
      send_arp(3, 0);
    join
    issue_events(0, event_count - 1);
    finish_traffic(200000.0, 1);
    check(arp_replies[0] == 1 && arp_replies[3] == 1, "ARP replies on ports 0 and 3");
  endtask

  // (b) drifting links, PHY clocks off by ppm, uneven spacing and link gaps
  task automatic test_drift();
    int e;

    config_defaults();
    use_destinations(12);
    config_assign_length = 12;
    for (int i = 0; i < 12; i++) assign_table[i] = (i * 7) % 12;
    model_reset();

    detector_half = 500.0 / 75.0 / (1.0 + 80.0e-6);
    phy_ppm(0, 100.0);
    phy_ppm(1, -100.0);
    phy_ppm(2, 50.0);
    phy_ppm(3, -50.0);
    phy_ppm(4, 25.0);
    phy_ppm(5, -25.0);
    g_link[0].source.set_drift(0.4, 9000.0);
    g_link[3].source.set_drift(0.6, 13000.0);
    g_link[7].source.set_drift(0.5, 7000.0);
    g_link[8].source.set_drift(0.6, 11000.0);
    g_link[12].source.set_drift(0.4, 17000.0);
    g_link[15].source.set_drift(0.6, 5000.0);

    for (int i = 0; i < 16; i++) begin
      e = model.new_event(i);
      small_event(e, i + 3);
      event_spacing[e] = 1500.0 + 700.0 * ((i * 5) % 7);
    end
    for (int l = 0; l < LINKS; l += 3) model.set_fragment(6, l, FRAGMENT_NORMAL, 400 + l, 16'h6);
    event_spacing[6] = 20000.0;

    bring_up();

    fork
      issue_events(0, event_count - 1);
      begin
        #(10000.0);
        for (int p = 0; p < PORTS; p++) begin
          send_arp(p, 0);
          #(3000.0);
        end
      end
    join
    finish_traffic(200000.0, 1);
    for (int p = 0; p < PORTS; p++) check(arp_replies[p] == 1, $sformatf("port %0d ARP reply under ppm offset", p));
  endtask

  // (c) CRC and code errors, a fragment timeout and a link without a fragment
  task automatic test_errors();
    int e;
    logic [31:0] crc_before [LINKS];
    logic [31:0] code_before [LINKS];
    logic [31:0] value;

    config_defaults();
    use_destinations(6);
    config_assign_length = 6;
    for (int i = 0; i < 6; i++) assign_table[i] = i;
    model_reset();

    for (int i = 0; i < 8; i++) begin
      e = model.new_event(32'h40 + i);
      small_event(e, i + 11);
      event_spacing[e] = 6000.0;
    end
    model.set_fragment(2, 2, FRAGMENT_CRC_ERROR, 40, 16'h2);
    model.set_fragment(2, 5, FRAGMENT_CODE_ERROR, 56, 16'h5);
    model.set_fragment(4, 9, FRAGMENT_LATE, 24, 16'h9);
    event_spacing[4] = 50000.0;
    model.set_fragment(5, 12, FRAGMENT_ABSENT, 0, 16'h0);
    model.set_fragment(6, 3, FRAGMENT_CRC_ERROR, 0, 16'h3);
    model.set_fragment(6, 12, FRAGMENT_CODE_ERROR, 8, 16'hC);
    late_delay = 30000.0;

    bring_up();
    register_write(REG_FRAGMENT_TIMEOUT, 32'd750);
    host.read_block(REG_COUNTER_BASE + COUNT_LINK_CRC, 32);
    for (int l = 0; l < LINKS; l++) begin
      crc_before[l] = host.block[l];
      code_before[l] = host.block[16 + l];
    end

    issue_events(0, event_count - 1);
    finish_traffic(200000.0, 1);

    for (int l = 0; l < LINKS; l++) begin
      check(counters[COUNT_LINK_CRC + l] - crc_before[l] >= link_sent_crc[l] &&
            counters[COUNT_LINK_CRC + l] - crc_before[l] <= link_sent_crc[l] + link_sent_code[l],
            $sformatf("link %0d CRC error counter rose by %0d, CRC errors sent %0d", l,
                      counters[COUNT_LINK_CRC + l] - crc_before[l], link_sent_crc[l]));
      check(counters[COUNT_LINK_CODE + l] - code_before[l] >= link_sent_code[l],
            $sformatf("link %0d code error counter rose by %0d, code errors sent %0d", l,
                      counters[COUNT_LINK_CODE + l] - code_before[l], link_sent_code[l]));
    end
    check(counters[COUNT_TIMEOUT] >= 1, $sformatf("timeout counter %0d", counters[COUNT_TIMEOUT]));
    check(counters[COUNT_DISCARD] >= 1, $sformatf("discard counter %0d after a late fragment", counters[COUNT_DISCARD]));
    register_read(REG_FRAGMENT_TIMEOUT, value);
    check(value == 750, $sformatf("FRAGMENT_TIMEOUT reads %0d", value));
  endtask

  // (d) the largest event, then another at once at line rate
  task automatic test_largest();
    int e;

    config_defaults();
    use_destinations(2);
    config_assign_length = 2;
    assign_table[0] = 0;
    assign_table[1] = 1;
    model_reset();

    for (int i = 0; i < 2; i++) begin
      e = model.new_event(i);
      for (int l = 0; l < LINKS; l++) model.set_fragment(e, l, FRAGMENT_NORMAL, MAX_FRAGMENT_BYTES, 16'(l));
      event_spacing[e] = 0.0;
    end

    bring_up();
    issue_events(0, 1);

    // the segmenter waits for no port, so both events are in the store soon after their last fragment
    while (model.links_busy()) #(1000.0);
    // Until deferral exists the segmenter waits for the port queues, so this is a listed miss
    #(100000.0);
    check_store(store_checked_frames, "DR-1, the segmenter still waits for its port's direct queue");

    drain(600000.0);
    check_store(0);
    check_counters(1);
    check(event_bytes[0] == MAX_EVENT_BYTES && event_packets[0] == 23,
          $sformatf("largest event %0d bytes in %0d packets", event_bytes[0], event_packets[0]));
  endtask

  // (e) event numbers and ESN across 2^32
  task automatic test_wrap();
    int e;
    logic [31:0] value;

    config_defaults();
    use_destinations(5);
    config_assign_length = 5;
    assign_table[0] = 2;
    assign_table[1] = 1;
    assign_table[2] = 0;
    assign_table[3] = 3;
    assign_table[4] = 2;
    config_first_event = 32'hFFFF_FFFD;
    config_first_esn = 32'hFFFF_FFFE;
    model_reset();

    for (int i = 0; i < 7; i++) begin
      e = model.new_event(32'hFFFF_FFFD + i);
      small_event(e, i + 20);
      event_spacing[e] = 5000.0;
    end

    // link 4 holds event 0 at its head while the others hold 0xFFFFFFFF
    model.set_fragment(2, 4, FRAGMENT_ABSENT, 0, 16'h0);
    event_spacing[1] = 0.0;
    event_spacing[2] = 0.0;

    bring_up();
    register_read(REG_FIRST_EVENT, value);
    check(value == config_first_event, $sformatf("FIRST_EVENT reads %h", value));
    issue_events(0, event_count - 1);
    finish_traffic(200000.0, 1);
  endtask

  // (f) resets of one domain in mid-traffic, and the first access after each
  task automatic test_resets();
    int e, replies, first_strict_frame;
    logic [31:0] value, epoch;
    real offset, start;

    config_defaults();
    use_destinations(6);
    config_assign_length = 6;
    for (int i = 0; i < 6; i++) assign_table[i] = i;
    model_reset();

    for (int i = 0; i < 36; i++) begin
      e = model.new_event(i);
      small_event(e, i + 30);
      event_spacing[e] = 2500.0;
    end

    bring_up();

    // receive reset of port 1 in the middle of a padded ARP request, while port 1 transmits
    fork
      issue_events(0, 11);
      begin
        #(4000.0);
        fork
          register_write(REG_CONTROL, 32'h1 | (32'h1 << (16 + 1)));
          begin
            #(300.0);
            send_arp(1, 400);
          end
        join
      end
    join
    drain(100000.0);
    check(arp_replies[1] == 0, "no ARP reply to a request cut by a receive reset");
    arp_requests[1] = 0;

    // ARP requests starting from before to well after the reset; the last two must be answered.
    // The fourth data byte of the write completes 1,080 ns after the transaction starts.
    for (int k = 0; k < 18; k++) begin
      offset = k < 16 ? -150.0 + 30.0 * k : (k == 16 ? 1000.0 : 3000.0);
      replies = arp_replies[1];
      fork
        register_write(REG_CONTROL, 32'h1 | (32'h1 << (16 + 1)));
        begin
          #(1080.0 + offset);
          send_arp(1, 0);
        end
      join
      #(6000.0);
      if (k >= 16) check(arp_replies[1] == replies + 1,
                         $sformatf("ARP request %0.0f ns after the receive reset write is answered", offset));
      if (arp_replies[1] == replies) arp_requests[1]--;
    end

    // transmit reset of port 2 while its frames are on the wire, then traffic after it
    for (int i = 12; i < 24; i++) begin
      for (int l = 0; l < LINKS; l++) model.set_fragment(i, l, FRAGMENT_NORMAL, 150 + l, 16'(i));
      event_spacing[i] = 3000.0;
    end
    loss_allowed[2] = 1;
    fork
      issue_events(12, 17);
      begin
        start = $realtime;
        while (rgmii_tx_ctl[2] !== 1'b1 && $realtime - start < 60000.0) #(10.0);
        check(rgmii_tx_ctl[2] === 1'b1, "port 2 transmits before its reset");
        #(2000.0);
        register_write(REG_CONTROL, 32'h1 | (32'h1 << (8 + 2)));
      end
    join
    #(10000.0);
    first_strict_frame = frame_count;
    issue_events(18, 23);
    drain(100000.0);
    for (int f = first_strict_frame; f < frame_count; f++)
      check(frame_state[f] == FRAME_RECEIVED, $sformatf("frame %0d after the transmit reset delivered", f));
    check(frame_count > first_strict_frame, "events follow the transmit reset");
    loss_allowed[2] = 0;

    // full reset: run epoch advances, ESN and sequences start again
    check_store(store_checked_frames);
    check_counters(0);
    register_read(REG_RUN_EPOCH, epoch);
    register_write(REG_CONTROL, 32'h1 << 1);
    value = 0;
    for (int tries = 0; tries < 20 && value !== EVB_ID; tries++) begin
      host.read_register(REG_ID, value);
      if (tries == 0) check(value == EVB_ID || value == 0, $sformatf("first read after full reset gives %h", value));
    end
    check(value == EVB_ID, "ID readable after full reset");
    register_read(REG_RUN_EPOCH, value);
    check(value == epoch + 1, $sformatf("RUN_EPOCH %0d after full reset, was %0d", value, epoch));

    for (int l = 0; l < LINKS; l++) fragments_at_reset[l] = link_sent[l];
    frames_at_reset = frame_count;
    events_at_reset = 0;
    for (int i = 0; i < event_count; i++) if (event_built[i]) events_at_reset++;
    for (int p = 0; p < PORTS; p++) begin
      arp_replies[p] = 0;
      arp_requests[p] = 0;
    end
    register_write(REG_CONTROL, 32'h0);
    config_first_esn = 32'h0000_0100;
    restart_expectations();
    for (int d = 0; d < DESTINATIONS; d++) next_frame[d] = frame_count;
    configure();
    start_run();
    wait_links_ready(100000.0, $realtime + 10000.0);
    issue_events(24, 29);
    drain(100000.0);

    // left link reset between events. The trigger goes on while the links realign, and the
    // merger resumes at the first event present on every link, so events start after the search.
    register_read(REG_INTERRUPT_STATUS, value);
    register_write(REG_INTERRUPT_STATUS, value);
    register_write(REG_CONTROL, 32'h1 | (32'h1 << 2));
    #(align_time);
    resume_pending = 1;
    issue_events(30, 35);
    finish_traffic(200000.0, 0);
    check(trigger_out_of_step === 1'b0, "links in step after the left link reset");
    register_read(RESUME_EVENT_REGISTER, value);
    check(value == event_number[30], $sformatf("RESUME_EVENT %0d after the left link reset", value));
    register_read(REG_INTERRUPT_STATUS, value);
    check(value[1:0] == 2'b11, $sformatf("INTERRUPT_STATUS %b shows the outage and the resume", value[4:0]));
    register_write(REG_INTERRUPT_STATUS, value);
    register_read(REG_INTERRUPT_STATUS, value);
    check(value[1:0] == 2'b00, "INTERRUPT_STATUS bits clear on a write of ones");

    report_not_run("sram-domain reset alone: only a PLL_UR unlock causes it, and no pin or register can unlock that PLL by itself");
    report_not_run("store access in the first cycle after an sram reset: same reason");
    report_not_run("core reset while destinations replay old release marks and credit limits: evb_top drops every control message, the resend and credit unit is not built");
    report_not_run("first cycle after a receive, transmit or link reset: approached by sweeping the start of traffic in 30 ns steps across the end of the reset, not hit by construction");
  endtask

  // (g) MTU 576, then a change of MTU between events
  task automatic test_mtu576();
    int e;

    config_defaults();
    use_destinations(6);
    config_assign_length = 6;
    for (int i = 0; i < 6; i++) assign_table[i] = 5 - i;
    config_mtu = 576;
    model_reset();

    for (int i = 0; i < 8; i++) begin
      e = model.new_event(i);
      small_event(e, i + 40);
      event_spacing[e] = 4000.0;
    end
    for (int l = 0; l < LINKS; l++) model.set_fragment(1, l, FRAGMENT_NORMAL, 300, 16'h1);
    event_spacing[1] = 15000.0;

    // exactly three full chunks: 32 + 4 x (8 + 368) = 1,536 bytes
    for (int l = 0; l < LINKS; l++) model.set_fragment(3, l, l < 4 ? FRAGMENT_NORMAL : FRAGMENT_ABSENT, 368, 16'h3);

    bring_up();
    issue_events(0, 5);
    drain(100000.0);
    check(event_bytes[3] == 1536 && event_packets[3] == 3, "event of three full 512-byte chunks");

    config_mtu = 1000;
    register_write(REG_MTU, 32'd1000);
    issue_events(6, 7);
    finish_traffic(200000.0, 1);
  endtask

  // Test selection and time-out

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 4000.0;
    if (!$value$plusargs("align_us=%f", align_time)) align_time = 120.0;
    align_time = align_time * 1000.0;
    checks_passed = 0;
    checks_failed = 0;
    checks_known_missed = 0;
    not_run_count = 0;
    store_checked_frames = 0;
    frames_at_reset = 0;
    events_at_reset = 0;
    late_delay = 0.0;
    for (int l = 0; l < LINKS; l++) fragments_at_reset[l] = 0;
    for (int i = 0; i < MAX_EVENTS; i++) event_spacing[i] = 0.0;
    config_defaults();
    model_reset();

    if (test_name == "smoke") test_smoke();
    else if (test_name == "drift") test_drift();
    else if (test_name == "errors") test_errors();
    else if (test_name == "largest") test_largest();
    else if (test_name == "wrap") test_wrap();
    else if (test_name == "resets") test_resets();
    else if (test_name == "mtu576") test_mtu576();
    else check(0, $sformatf("unknown test %s", test_name));
    finish_test();
  end

  initial begin
    #1;
    #(timeout_us * 1000.0);
    timed_out = 1;
    check(0, $sformatf("time-out after %0.0f us", timeout_us));
    finish_test();
  end

endmodule
