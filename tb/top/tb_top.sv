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

  // The detector_late test powers up with the detector clock stopped
  string first_test;

  initial begin
    reference_clock = 1'b0;
    detector_clock = 1'b0;
    if (!$value$plusargs("test=%s", first_test)) first_test = "";
    detector_running = first_test != "detector_late";
    detector_half = 500.0 / 75.0;
    board_reset_n = 1'b0;
  end

  always #20.0 reference_clock = !reference_clock;

  // Rising edges are counted, so that a test can stop the clock low after the edge that leaves
  // the clock monitor's divide-by-16 at a chosen count
  int detector_edges = 0;
  int detector_stop_phase = -1;

  always begin
    #(detector_half);
    detector_clock = detector_running ? !detector_clock : 1'b0;
    if (detector_clock) detector_edges++;
    if (!detector_clock && detector_stop_phase >= 0 && detector_edges % 16 == detector_stop_phase) begin
      detector_running = 0;
      detector_stop_phase = -1;
    end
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

  // The netlist keeps the eye search of the shipped image (256 cycles a tap), so a gate-level run
  // needs a longer +align_us.
`ifdef EVB_GATE_LEVEL
  evb_top dut (
`else
  evb_top #(.EYE_TAP_CYCLES(EYE_TAP_CYCLES)) dut (
`endif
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

  // A receive clock is stopped and restarted only while the PHY's own clock is low, so the
  // design never sees a short pulse. Its rising edges are counted as the detector clock's are.
  wire [PORTS-1:0] phy_rxc;
  bit [PORTS-1:0] rxc_stopped = '0;
  bit [PORTS-1:0] rxc_restart = '0;
  int rxc_edges [PORTS];
  int rxc_stop_phase [PORTS];

  initial
    for (int p = 0; p < PORTS; p++) begin
      rxc_edges[p] = 0;
      rxc_stop_phase[p] = -1;
    end

  assign rgmii_rxc = phy_rxc & ~rxc_stopped;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rgmii_phy #(.PORT(p)) phy (
      .txc(rgmii_txc[p]), .txd(rgmii_txd[4*p +: 4]), .tx_ctl(rgmii_tx_ctl[p]),
      .rxc(phy_rxc[p]), .rxd(rgmii_rxd[4*p +: 4]), .rx_ctl(rgmii_rx_ctl[p])
    );

    always @(posedge rgmii_rxc[p]) rxc_edges[p]++;

    always @(negedge phy_rxc[p])
      if (rxc_restart[p]) begin
        rxc_stopped[p] = 0;
        rxc_restart[p] = 0;
      end else if (rxc_stop_phase[p] >= 0 && rxc_edges[p] % 16 == rxc_stop_phase[p]) begin
        rxc_stopped[p] = 1;
        rxc_stop_phase[p] = -1;
      end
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

  // Design signals that the checks watch. The stand-in of the self-test has none of them.
  logic probe_core_clock, probe_core_reset, probe_host_reset;
  logic probe_sram_reset, probe_store_valid, probe_store_ready;
  logic [PORTS-1:0] probe_tx_reset, probe_tx_valid, probe_tx_ready, probe_rx_reset;
  logic [1:0] probe_link_reset;
  logic [21:0] probe_store_used, probe_throttle_store;
  logic [12:0] probe_index_used, probe_throttle_index;
  logic [DEFERRED_W-1:0] probe_deferred_events, probe_throttle_deferred;
  logic [31:0] probe_tail_esn;
  logic probe_route_collision, probe_torn_command, probe_early_ack, probe_ack_taken;
  logic [4:0] probe_sent_used;
  logic probe_tx_clock, probe_sram_clock, probe_sram_side_reset, probe_mdio_enable;
  logic [PORTS-1:0] probe_transmit_reset;
  logic [3:0] probe_qspi_enable;
  logic [71:0] probe_sram_data_off;

`ifdef EVB_STAND_IN
  assign probe_core_clock = reference_clock;
  assign probe_core_reset = !board_reset_n;
  assign probe_host_reset = !board_reset_n;
  assign probe_sram_reset = 1'b0;
  assign probe_store_valid = 1'b0;
  assign probe_store_ready = 1'b1;
  assign probe_tx_reset = '0;
  assign probe_tx_valid = '0;
  assign probe_tx_ready = '1;
  assign probe_rx_reset = '0;
  assign probe_link_reset = '0;
  assign probe_store_used = '0;
  assign probe_throttle_store = '1;
  assign probe_index_used = '0;
  assign probe_throttle_index = '1;
  assign probe_deferred_events = '0;
  assign probe_throttle_deferred = '1;
  assign probe_tail_esn = '0;
  assign probe_route_collision = 1'b0;
  assign probe_torn_command = 1'b0;
  assign probe_early_ack = 1'b0;
  assign probe_ack_taken = 1'b0;
  assign probe_sent_used = '0;
  assign probe_tx_clock = dut.tx_clock;
  assign probe_sram_clock = dut.sram_clock;
  assign probe_sram_side_reset = !board_reset_n;
  assign probe_transmit_reset = {PORTS{!board_reset_n}};
  assign probe_mdio_enable = 1'b0;
  assign probe_qspi_enable = {4{dut.qspi_drive}};
  assign probe_sram_data_off = {72{!dut.dq_drive}};
`elsif EVB_GATE_LEVEL
  // Yosys keeps these names in the flattened netlist. The store and MAC handshakes lose theirs, so
  // the checks of transfers taken during a domain reset are not run.
  evb_config_t gate_config;

  initial
    if ($bits(dut.config_value) != $bits(evb_config_t))
      $fatal(1, "netlist config_value has %0d bits, evb_config_t %0d", $bits(dut.config_value), $bits(evb_config_t));

  assign gate_config = dut.config_value;
  assign probe_core_clock = dut.core_clk;
  assign probe_core_reset = dut.core_reset;
  assign probe_host_reset = dut.\host.bus_reset ;
  assign probe_sram_reset = dut.sram_reset_at_core;
  assign probe_store_valid = 1'b0;
  assign probe_store_ready = 1'b0;
  assign probe_tx_reset = dut.tx_reset_at_core;
  assign probe_tx_valid = '0;
  assign probe_tx_ready = '0;
  assign probe_rx_reset = {dut.\g_port[5].mac_rx_reset , dut.\g_port[4].mac_rx_reset , dut.\g_port[3].mac_rx_reset ,
                           dut.\g_port[2].mac_rx_reset , dut.\g_port[1].mac_rx_reset , dut.\g_port[0].mac_rx_reset };
  assign probe_link_reset = dut.link_reset;
  assign probe_store_used = dut.store_used;
  assign probe_throttle_store = gate_config.throttle_store_level;
  assign probe_index_used = dut.index_used;
  assign probe_throttle_index = gate_config.throttle_index_level;
  assign probe_deferred_events = '0;
  assign probe_throttle_deferred = '1;
  assign probe_tail_esn = dut.tail_esn;
  assign probe_route_collision = 1'b0;
  assign probe_torn_command = 1'b0;
  assign probe_early_ack = 1'b0;
  assign probe_ack_taken = 1'b0;
  assign probe_sent_used = '0;
`else
  assign probe_core_clock = dut.core_clk;
  assign probe_core_reset = dut.core_reset;
  assign probe_host_reset = dut.host.bus_reset;
  assign probe_sram_reset = dut.sram_reset_at_core;
  assign probe_store_valid = dut.store_slice_valid;
  // a fresh frame's route write in the cycle the drain still writes a held fetch route is lost
  assign probe_route_collision = dut.credit.drain.route_held && dut.credit.drain.fresh_handed;
  // a command issued while one of the SRAM pin groups is still in reset reaches the SRAM torn
  assign probe_torn_command = dut.store.phy.command_valid && |dut.store.phy.pin_reset;
  // an acknowledgement must not reach the core before its packet's slot is in the pending list:
  // the acknowledgements readable there never outnumber the listed slots
  assign probe_early_ack = !dut.store.recovering && !dut.store.sram_down
                           && int'(dut.store.ack_fifo.read_level) > int'(10'(dut.store.pending_tail - dut.store.pending_head));
  assign probe_ack_taken = dut.store.ack_pop;
  // the credit engine's sent FIFO has 16 entries and is derived never to hold more than 13
  assign probe_sent_used = dut.credit.engine.sent_write - dut.credit.engine.sent_read;
  assign probe_store_ready = dut.store_slice_ready;
  assign probe_tx_reset = dut.tx_reset_at_core;
  assign probe_tx_valid = dut.tx_valid;
  assign probe_tx_ready = dut.tx_ready;
  assign probe_rx_reset = {dut.g_port[5].mac_rx_reset, dut.g_port[4].mac_rx_reset, dut.g_port[3].mac_rx_reset,
                           dut.g_port[2].mac_rx_reset, dut.g_port[1].mac_rx_reset, dut.g_port[0].mac_rx_reset};
  assign probe_link_reset = dut.link_reset;
  assign probe_store_used = dut.store_used;
  assign probe_throttle_store = dut.config_value.throttle_store_level;
  assign probe_index_used = dut.index_used;
  assign probe_throttle_index = dut.config_value.throttle_index_level;
  assign probe_deferred_events = dut.deferred_events;
  assign probe_throttle_deferred = dut.config_value.throttle_deferred_level;
  assign probe_tail_esn = dut.tail_esn;
  assign probe_tx_clock = dut.tx_clk;
  assign probe_sram_clock = dut.sram_clk_int;
  assign probe_sram_side_reset = dut.sram_reset;
  assign probe_mdio_enable = dut.mdio_oe;
  assign probe_qspi_enable = dut.qspi_oe;
  for (genvar p = 0; p < PORTS; p++) begin : g_transmit_probe
    assign probe_transmit_reset[p] = dut.g_port[p].mac.transmit_reset;
  end
  for (genvar i = 0; i < 72; i++) begin : g_data_probe
    assign probe_sram_data_off[i] = dut.store.phy.g_data[i].pin.off_q;
  end
`endif

  // Control outputs known in every sample from a few cycles after each reset. The transmit pins
  // of a port follow its MAC's transmit reset, which a core reset asserts as well.
`ifndef EVB_GATE_LEVEL
  output_check outputs (
    .core_clock(probe_core_clock), .core_reset(probe_core_reset),
    .tx_clock(probe_tx_clock), .tx_reset(probe_transmit_reset),
    .sram_clock(probe_sram_clock), .sram_reset(probe_sram_side_reset),
    .qspi_enable(probe_qspi_enable), .mdio_enable(probe_mdio_enable), .sram_data_off(probe_sram_data_off),
    .trigger_throttle, .trigger_out_of_step, .mdc, .mdio, .phy_reset_n, .host_interrupt_n, .led, .test_point,
    .qspi_io, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .sram_a, .sram_dq, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_cen_n, .sram_clk, .sram_bw_n
  );
`endif

  // Whole-event requests leaving the intake, and the store's read port
  logic probe_whole_item, probe_read_valid, probe_read_ready;
  logic [DEST_W-1:0] probe_item_destination;

`ifdef EVB_STAND_IN
  assign probe_whole_item = 1'b0;
  assign probe_item_destination = '0;
  assign probe_read_valid = 1'b0;
  assign probe_read_ready = 1'b0;
`elsif EVB_GATE_LEVEL
  assign probe_whole_item = 1'b0;
  assign probe_item_destination = '0;
  assign probe_read_valid = 1'b0;
  assign probe_read_ready = 1'b0;
`else
  assign probe_whole_item = dut.credit.item_valid && dut.credit.item_ready && dut.credit.item.first_item &&
                            dut.credit.item.kind == ITEM_WHOLE;
  assign probe_item_destination = dut.credit.item.destination;
  assign probe_read_valid = dut.read_valid;
  assign probe_read_ready = dut.read_ready;
`endif

  // Clock monitors: their divide-by-16 counts and the rx clock present bits of STATUS, which no pin
  // shows. Neither the stand-in nor the netlist has them.
  bit monitor_probes;
  logic [3:0] probe_detector_divider;
  logic [PORTS-1:0][3:0] probe_rx_divider;
  logic [PORTS-1:0] probe_rx_clock_present;

`ifdef EVB_STAND_IN
  assign monitor_probes = 0;
  assign probe_detector_divider = '0;
  assign probe_rx_divider = '0;
  assign probe_rx_clock_present = '0;
`elsif EVB_GATE_LEVEL
  assign monitor_probes = 0;
  assign probe_detector_divider = '0;
  assign probe_rx_divider = '0;
  assign probe_rx_clock_present = '0;
`else
  assign monitor_probes = 1;
  assign probe_detector_divider = dut.clocks.detector_monitor.divider;
  assign probe_rx_clock_present = dut.rx_clock_present;
  for (genvar p = 0; p < PORTS; p++) begin : g_monitor_probe
    assign probe_rx_divider[p] = dut.clocks.g_rx[p].rx_monitor.divider;
  end
`endif

  // The time and the core cycle after the last sram reset of each destination's latest request
  real whole_item_time [DESTINATIONS];
  int whole_item_cycle [DESTINATIONS];
  int cycles_since_sram_reset, sram_reset_read_cycles, whole_reads_in_reset;

  always @(posedge probe_core_clock) begin
    cycles_since_sram_reset = probe_sram_reset === 1'b1 ? 0 : cycles_since_sram_reset + 1;
    sram_reset_read_cycles = probe_sram_reset === 1'b1 ? sram_reset_read_cycles + 1 : 0;
    if (sram_reset_read_cycles > 3 && probe_read_valid === 1'b1 && probe_read_ready === 1'b1) whole_reads_in_reset++;
    if (probe_whole_item === 1'b1) begin
      whole_item_time[probe_item_destination] = $realtime;
      whole_item_cycle[probe_item_destination] = cycles_since_sram_reset;
    end
  end

  // Throttle ahead of the stall level. The pin follows a level crossing by three cycles, so it must
  // be high from the fourth cycle at or above a throttle level.
  int cycles_at_level, throttle_late, throttle_crossings;

  always @(posedge probe_core_clock) begin
    design_tail_esn = probe_tail_esn;
    if (probe_core_reset !== 1'b0 || has_unknown({probe_store_used, probe_index_used})) begin
      cycles_at_level = 0;
    end else if (probe_store_used >= probe_throttle_store || probe_index_used >= probe_throttle_index) begin
      if (cycles_at_level == 0) throttle_crossings++;
      cycles_at_level++;
      if (cycles_at_level > 4 && trigger_throttle !== 1'b1) begin
        if (throttle_late == 0)
          $display("%t FAIL throttle low with the store at %0d words and the index at %0d entries", $realtime,
                   probe_store_used, probe_index_used);
        throttle_late++;
      end
    end else begin
      cycles_at_level = 0;
    end
  end

  // The same for the events with deferred frames left to fetch and their throttle level
  int cycles_at_deferred_level, deferred_crossings;

  always @(posedge probe_core_clock)
    if (probe_core_reset !== 1'b0 || has_unknown({probe_deferred_events, probe_throttle_deferred})) begin
      cycles_at_deferred_level = 0;
    end else if (probe_deferred_events >= probe_throttle_deferred) begin
      if (cycles_at_deferred_level == 0) deferred_crossings++;
      cycles_at_deferred_level++;
      if (cycles_at_deferred_level > 4 && trigger_throttle !== 1'b1) begin
        if (throttle_late == 0)
          $display("%t FAIL throttle low with %0d deferred events at the level %0d", $realtime, probe_deferred_events,
                   probe_throttle_deferred);
        throttle_late++;
      end
    end else begin
      cycles_at_deferred_level = 0;
    end

  // No store or MAC transfer while the domain behind it is in reset. The core sees a reset two or
  // three cycles after the domain enters it, so those cycles are left out.
  int sram_reset_cycles, sram_reset_accepts;
  int route_collisions;
  int torn_commands;
  int early_acks, acks_taken;
  int sent_used_deepest;
  int tx_reset_cycles [PORTS];
  int tx_reset_accepts [PORTS];

  always @(posedge probe_core_clock) begin
    sram_reset_cycles = probe_sram_reset === 1'b1 ? sram_reset_cycles + 1 : 0;
    if (sram_reset_cycles > 3 && probe_store_valid === 1'b1 && probe_store_ready === 1'b1) sram_reset_accepts++;
    if (probe_route_collision === 1'b1) route_collisions++;
    if (probe_core_reset === 1'b0 && probe_early_ack === 1'b1) early_acks++;
    if (probe_core_reset === 1'b0 && probe_ack_taken === 1'b1) acks_taken++;
    if (probe_core_reset === 1'b0 && int'(probe_sent_used) > sent_used_deepest) sent_used_deepest = probe_sent_used;
    for (int p = 0; p < PORTS; p++) begin
      tx_reset_cycles[p] = probe_tx_reset[p] === 1'b1 ? tx_reset_cycles[p] + 1 : 0;
      if (tx_reset_cycles[p] > 3 && probe_tx_valid[p] === 1'b1 && probe_tx_ready[p] === 1'b1) tx_reset_accepts[p]++;
    end
  end

  always @(posedge probe_sram_clock)
    if (probe_torn_command === 1'b1) torn_commands++;

  // Release edges of the domain resets, in their own clocks, and the first transfer after each
  real core_released, host_released, sram_released;
  real tx_released [PORTS];
  real rx_released [PORTS];
  real link_released [2];

  always @(negedge probe_core_reset) core_released = $realtime;
  always @(negedge probe_host_reset) host_released = $realtime;
  always @(negedge probe_sram_reset) sram_released = $realtime;
  for (genvar p = 0; p < PORTS; p++) begin : g_reset_watch
    always @(negedge probe_tx_reset[p]) tx_released[p] = $realtime;
    always @(negedge probe_rx_reset[p]) rx_released[p] = $realtime;
  end
  always @(negedge probe_link_reset[0]) link_released[0] = $realtime;
  always @(negedge probe_link_reset[1]) link_released[1] = $realtime;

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

  // One message at a time from all destination models, since they build in shared buffers
  bit message_lock;

  task automatic acquire_messages();
    while (message_lock) #(100.0);
    message_lock = 1;
  endtask

  task automatic send_arp(input int port, input int padding, input bit locked = 0);
    if (!locked) acquire_messages();
    model.build_arp_request(port, 48'h02_00_00_00_0A_00 + port, 32'h0A_00_03_00 + port + 1);
    for (int i = 60; i < 60 + padding; i++) transmit[port][i] = 8'h00;
    transmit_length[port] = 60 + padding;
    arp_requests[port]++;
    phy_send(port);
    message_lock = 0;
  endtask

  // Control messages of the destination models. A stale message carries the previous run epoch.
  task automatic send_credit(input int destination, input logic [31:0] limit, input bit stale = 0);
    acquire_messages();
    model.build_credit(destination, limit, stale ? config_run_epoch - 8'd1 : config_run_epoch);
    phy_send(destination_port[destination]);
    if (duplicate_messages[destination]) phy_send(destination_port[destination]);
    if (!stale && destination_enable[destination]) begin
      if (serial_less(limit_granted[destination], limit)) limit_granted[destination] = limit;
      if (serial_less(limit_sent[destination], limit)) limit_sent[destination] = limit;
    end
    message_lock = 0;
  endtask

  task automatic send_release(input int destination, input bit stale = 0, input logic [31:0] stale_mark = 0);
    logic [31:0] previous_mark;
    acquire_messages();
    if (stale) begin
      release_mark = stale_mark;
      release_singles = 0;
      model.build_release(destination, config_run_epoch - 8'd1);
      phy_send(destination_port[destination]);
      message_lock = 0;
      return;
    end
    previous_mark = mark_sent[destination];
    void'(model.collect_release(destination));
    model.build_release(destination, config_run_epoch);
    model.release_taken(destination, $realtime);
    phy_send(destination_port[destination]);
    if (duplicate_messages[destination]) phy_send(destination_port[destination]);

    // a copy of the previous mark arrives after the new one
    if (reorder_messages[destination]) begin
      release_mark = previous_mark;
      release_singles = 0;
      model.build_release(destination, config_run_epoch);
      phy_send(destination_port[destination]);
    end
    message_lock = 0;
  endtask

  task automatic send_gap_report(input int destination);
    acquire_messages();
    if (model.collect_gap_ranges(destination, $realtime) > 0) begin
      model.build_gap_report(destination, gap_ranges, config_run_epoch);
      phy_send(destination_port[destination]);
      if (duplicate_messages[destination]) phy_send(destination_port[destination]);
    end
    message_lock = 0;
  endtask

  // A gap report of the test's own ranges
  logic [31:0] manual_esn [GAP_RANGES_MAX];
  logic [15:0] manual_first [GAP_RANGES_MAX];
  logic [15:0] manual_last [GAP_RANGES_MAX];

  task automatic send_manual_gaps(input int destination, input int ranges, input bit locked = 0);
    int f;
    if (!locked) acquire_messages();
    for (int i = 0; i < ranges; i++) begin
      gap_esn[i] = manual_esn[i];
      gap_first[i] = manual_first[i];
      gap_last[i] = manual_last[i];
      for (int k = manual_first[i]; k <= manual_last[i] && k < 128; k++) begin
        f = model.find_frame(destination, manual_esn[i], k);
        if (f >= 0 && frame_asked[f] < 0.0) frame_asked[f] = $realtime;
      end
    end
    model.build_gap_report(destination, ranges, config_run_epoch);
    phy_send(destination_port[destination]);
    message_lock = 0;
  endtask

  task automatic send_gap(input int destination, input logic [31:0] esn, input int first, input int last);
    manual_esn[0] = esn;
    manual_first[0] = 16'(first);
    manual_last[0] = 16'(last);
    send_manual_gaps(destination, 1);
  endtask

  // Destination models answer on their own: gaps, releases and, with a room set, credit
  bit agents_paused;

  int agents_started [DESTINATIONS];
  bit agent_wanted [DESTINATIONS];

  task automatic destination_agent(input int destination);
    logic [31:0] limit, previous;
    agents_started[destination]++;
    forever begin
      #(10000.0);
      if (agents_paused || !destination_enable[destination]) continue;
      if (auto_gap[destination]) send_gap_report(destination);
      if (auto_release[destination] && model.collect_release(destination)) send_release(destination);
      if (credit_room[destination] > 0) begin
        limit = sequence_seen[destination] + credit_room[destination];
        if (serial_less(limit_sent[destination], limit)) begin
          previous = limit_sent[destination];
          send_credit(destination, limit);
          if (reorder_messages[destination]) send_credit(destination, previous);
        end
      end
    end
  endtask

  // Icarus 13 gives every process forked in this loop the same copy of a loop-local automatic
  // variable, so each agent would serve the last destination. An agent therefore takes its number
  // from agent_next before the loop goes on.
  int agent_next;
  bit agent_taken;

  task automatic start_agents();
    for (int d = 0; d < DESTINATIONS; d++)
      if (destination_enable[d]) begin
        agent_wanted[d] = 1;
        agent_next = d;
        agent_taken = 0;
        fork
          begin
            int destination;
            destination = agent_next;
            agent_taken = 1;
            destination_agent(destination);
          end
        join_none
        wait (agent_taken);
      end
  endtask

  // Board reset, wait for the register bus
  real reset_release;
  string unknown_output;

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
    check(value == 32'h0002_0000, $sformatf("VERSION register reads %h", value));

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
    if ($value$plusargs("unknown_output=%s", unknown_output)) force_unknown_output();
  endtask

  // With +unknown_output=NAME one control pin reads unknown for 200 ns once every domain is
  // sampled, and the test ends there, so that the four-state check is seen to fail. NAME is
  // trigger_throttle, rgmii_tx_ctl (port 2), sram_ce_n, or none for the same run unforced.
  task force_unknown_output();
    real start;
`ifdef VERILATOR
    check(0, "+unknown_output needs a four-state simulator");
`else
    start = $realtime;
    while ((outputs.core_samples == 0 || outputs.tx_samples[2] == 0 || outputs.sram_samples == 0) &&
           $realtime - start < 100000.0) #(100.0);
    $display("%t forcing %s unknown", $realtime, unknown_output);
    if (unknown_output == "trigger_throttle") force trigger_throttle = 1'bx;
    else if (unknown_output == "rgmii_tx_ctl") force rgmii_tx_ctl[2] = 1'bx;
    else if (unknown_output == "sram_ce_n") force sram_ce_n = 1'bx;
    else if (unknown_output != "none") check(0, $sformatf("+unknown_output=%s names no forced pin", unknown_output));
    #(200.0);
    release trigger_throttle;
    release rgmii_tx_ctl[2];
    release sram_ce_n;
    #(200.0);
`endif
    finish_test();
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
    for (int d = 0; d < DESTINATIONS; d++)
      if (destination_enable[d] && first_limit[d] != 0) send_credit(d, first_limit[d]);
    register_write(REG_CONTROL, 32'h1);
  endtask

  // Every enabled link aligned, from LINK_ALIGNED, within limit (align_us after a board reset)
  real align_time;

  task automatic wait_links_ready(input real limit, input bit in_step = 1);
    real start;
    logic [31:0] value;
    start = $realtime;
    value = 0;
    while ((value[LINKS-1:0] & config_link_enable) != config_link_enable && $realtime - start < limit) begin
      #(5000.0);
      register_read(REG_LINK_ALIGNED, value);
    end
    check((value[LINKS-1:0] & config_link_enable) == config_link_enable,
          $sformatf("LINK_ALIGNED %h within %0.0f us", value[LINKS-1:0], limit / 1000.0));
    // after a realignment the merger stays out of step until the next event reaches every link head
    if (!in_step) return;
    while ((trigger_out_of_step !== 1'b0 || trigger_throttle !== 1'b0) && $realtime - start < limit + 50000.0) #(1000.0);
    check(trigger_out_of_step === 1'b0, "links in step once aligned");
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
      if (event_store_lost[frame_event[f]]) continue;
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
    host.read_block(REG_COUNTER_BASE, COUNTERS);
    for (int i = 0; i < COUNTERS; i++) counters[i] = host.block[i];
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
    for (int i = 0; i < COUNTERS; i++)
      if (counters[i] != 0) $display("counter %0d = %0d", i, counters[i]);
    host.read_register(REG_STATUS, value);
    $display("STATUS %h", value);
    host.read_register(REG_INTERRUPT_STATUS, value);
    $display("INTERRUPT_STATUS %h", value);
    host.read_block(REG_DELAY_TAP_BASE, LINKS);
    for (int l = 0; l < LINKS; l++) $display("link %0d delay tap %0d", l, host.block[l]);
    $display("trigger_throttle %b trigger_out_of_step %b", trigger_throttle, trigger_out_of_step);
  endtask

  // Final line and exit status
  task automatic finish_test();
    int agents_wrong;
    agents_wrong = 0;
    for (int d = 0; d < DESTINATIONS; d++) if (agents_started[d] != int'(agent_wanted[d])) agents_wrong++;
    check(agents_wrong == 0, $sformatf("%0d destinations without exactly one agent of their own", agents_wrong));
    check(store_overwrites == 0, $sformatf("%0d store words of unreleased events overwritten in %0d writes",
                                           store_overwrites, store_writes_seen));
    check(throttle_late == 0, $sformatf("throttle low at a throttle level in %0d cycles", throttle_late));
`ifdef EVB_GATE_LEVEL
    report_not_run("store writes while the sram side is in reset (store handshake not in the netlist)");
    report_not_run("MAC words while a port is in tx reset (MAC handshakes not in the netlist)");
    report_not_run("egress drain route writes lost to a collision (drain signals not in the netlist)");
    report_not_run("credit engine sent FIFO depth (FIFO pointers not in the netlist)");
    report_not_run("store acknowledgements ahead of their pending slots (store list not in the netlist)");
    report_not_run("throttle at the deferred event level (deferred count not in the netlist)");
    report_not_run("four-state output check (a two-state Verilator build)");
`else
    outputs.report();
    check(route_collisions == 0, $sformatf("egress drain lost %0d route writes", route_collisions));
    check(torn_commands == 0, $sformatf("%0d SRAM commands issued while a pin group was in reset", torn_commands));
    $display("store acknowledgements taken %0d", acks_taken);
    check(early_acks == 0, $sformatf("store acknowledgements ahead of their pending slots in %0d cycles (%0d taken)",
                                     early_acks, acks_taken));
`ifndef EVB_STAND_IN
    $display("credit engine sent FIFO deepest %0d", sent_used_deepest);
    check(sent_used_deepest <= 13, $sformatf("credit engine sent FIFO held %0d frames at most (13 derived)",
                                             sent_used_deepest));
`endif
    check(sram_reset_accepts == 0, $sformatf("store took %0d writes while its sram side was in reset", sram_reset_accepts));
    for (int p = 0; p < PORTS; p++)
      check(tx_reset_accepts[p] == 0, $sformatf("port %0d MAC took %0d words while in tx reset", p, tx_reset_accepts[p]));
`endif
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
    wait_links_ready(align_time);
    start_agents();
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
    #(100000.0);
    check_store(store_checked_frames);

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
    int e, replies, first_strict_frame, unknown_before;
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
    agents_paused = 1;
    register_read(REG_RUN_EPOCH, epoch);
    register_write(REG_CONTROL, 32'h1 << 1);

    // A read that starts while the host registers are still in reset is ignored to its end, and
    // nothing drives the bus, which reads z in Icarus and 0 in Verilator. That read is no unknown
    // answer, but it must have started before the release.
    value = 0;
    for (int tries = 0; tries < 20 && value !== EVB_ID; tries++) begin
      unknown_before = host.unknown_reads;
      host.read_register(REG_ID, value);
      if (tries == 0) begin
        check(value === EVB_ID || ((value === '0 || value === 'z) && host.transaction_start < host_released),
              $sformatf("first read after full reset gives %h, started %0.1f ns after the host registers left reset",
                        value, host.transaction_start - host_released));
        if (value === 'z) host.unknown_reads = unknown_before;
        $display("%t first read after the full reset gives %h, started %0.1f ns after the host registers left reset",
                 $realtime, value, host.transaction_start - host_released);
      end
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
    wait_links_ready(100000.0);
    agents_paused = 0;
    issue_events(24, 29);
    drain(100000.0);

    // left link reset between events. The trigger goes on while the links realign, and the
    // merger resumes at the first event present on every link, so events start after the search.
    register_read(REG_INTERRUPT_STATUS, value);
    register_write(REG_INTERRUPT_STATUS, value);
    register_write(REG_CONTROL, 32'h1 | (32'h1 << 2));
    #(20000.0);
    wait_links_ready(align_time, 0);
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

  // Helpers of the resend, credit and reset tests
  function automatic void sized_event(input int e, input int seed, input int length);
    for (int l = 0; l < LINKS; l++) model.set_fragment(e, l, FRAGMENT_NORMAL, length, 16'(seed * 16 + l));
  endfunction

  // Every frame delivered, either fresh or recovered by a resend, or refused for good
  task automatic wait_recovered(input real limit, input int skip_destination = -1);
    real start;
    start = $realtime;
    while (model.links_busy() && $realtime - start < limit) #(1000.0);
    while (model.frames_unrecovered(skip_destination) != 0 && $realtime - start < limit) #(2000.0);
    check(model.frames_unrecovered(skip_destination) == 0,
          $sformatf("%0d frames neither delivered nor recovered", model.frames_unrecovered(skip_destination)));
    if (model.frames_unrecovered(skip_destination) != 0)
      for (int f = epoch_first_frame; f < frame_count; f++)
        if (frame_state[f] != FRAME_RECEIVED && frame_state[f] != FRAME_REFUSED &&
            int'(frame_destination[f]) != skip_destination && f < epoch_first_frame + 4000)
          $display("  destination %0d ESN %h packet %0d state %0d asked %0.0f", frame_destination[f],
                   event_esn[frame_event[f]], frame_packet[f], frame_state[f], frame_asked[f]);
  endtask

  task automatic wait_index_empty(input real limit);
    real start;
    logic [31:0] index, store;
    start = $realtime;
    index = 1;
    store = 1;
    while ((index != 0 || store != 0) && $realtime - start < limit) begin
      #(5000.0);
      register_read(REG_INDEX_USED, index);
      register_read(REG_STORE_USED, store);
    end
    check(index == 0 && store == 0, $sformatf("INDEX_USED %0d and STORE_USED %0d once every event is released",
                                              index, store));
  endtask

  // Destinations whose frames were thrown away got them back as resends
  function automatic void check_thrown_recovered();
    int recovered = 0;
    for (int f = epoch_first_frame; f < frame_count; f++)
      if (frame_drop[f]) begin
        check(frame_state[f] == FRAME_RECEIVED && frame_copies[f] >= 1,
              $sformatf("destination %0d ESN %h packet %0d thrown away and not resent (state %0d)",
                        frame_destination[f], event_esn[frame_event[f]], frame_packet[f], frame_state[f]));
        recovered++;
      end
    check(recovered > 0, "some frames were thrown away and resent");
  endfunction

  // Counters of the resend and credit unit against the destination models
  function automatic void check_resend_counters(input bit all_fetched = 1);
    int resent, refusals, statuses;
    resent = 0;
    refusals = 0;
    statuses = 0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      resent += resends_seen[d];
      refusals += refusals_seen[d];
      statuses += status_seen[d];
    end
    check(counters[COUNT_FRAME_RESENT] == resent, $sformatf("resent frame counter %0d, destinations got %0d",
                                                             counters[COUNT_FRAME_RESENT], resent));
    check(counters[COUNT_REFUSAL_NOTICE] == refusals, $sformatf("refusal notice counter %0d, destinations got %0d",
                                                                 counters[COUNT_REFUSAL_NOTICE], refusals));
    check(counters[COUNT_STATUS_NOTICE] == statuses, $sformatf("status notice counter %0d, destinations got %0d",
                                                                counters[COUNT_STATUS_NOTICE], statuses));
    if (all_fetched)
      check(counters[COUNT_FRAME_FETCHED] == counters[COUNT_FRAME_DEFERRED],
            $sformatf("%0d frames deferred, %0d fetched", counters[COUNT_FRAME_DEFERRED], counters[COUNT_FRAME_FETCHED]));
    else
      check(counters[COUNT_FRAME_FETCHED] <= counters[COUNT_FRAME_DEFERRED],
            $sformatf("%0d frames deferred, %0d fetched", counters[COUNT_FRAME_DEFERRED], counters[COUNT_FRAME_FETCHED]));
  endfunction

  // Full reset over QSPI. The next transaction starts with CS_N falling in the first core cycle
  // after the host registers leave reset, and reads ID or, with write_mtu, writes MTU.
  task automatic full_reset(input bit write_mtu);
    logic [31:0] value, epoch;
    register_read(REG_RUN_EPOCH, epoch);
    agents_paused = 1;
    fork
      register_write(REG_CONTROL, 32'h1 << 1);
      begin
        wait (probe_host_reset === 1'b1);
        host.hold_start = 1;
        fork
          if (write_mtu) host.write_register(REG_MTU, 32'd1000);
          else host.read_register(REG_ID, value);
          begin
            wait (probe_host_reset === 1'b0);
            host.hold_start = 0;
          end
        join
      end
    join
    host.hold_start = 0;
    check(host.transaction_start >= host_released && host.transaction_start - host_released < 13.0,
          $sformatf("QSPI transaction %0.1f ns after the host registers left reset", host.transaction_start - host_released));
    if (write_mtu) begin
      register_read(REG_MTU, value);
      check(value == 1000, $sformatf("MTU written in the first cycle after a core reset reads %0d", value));
    end else begin
      check(value == EVB_ID, $sformatf("ID read in the first cycle after a core reset gives %h", value));
    end
    register_read(REG_RUN_EPOCH, value);
    check(value == epoch + 1, $sformatf("RUN_EPOCH %0d after full reset, was %0d", value, epoch));
  endtask

  // New run after a core reset, with the old history kept for the counters
  task automatic restart_run();
    for (int l = 0; l < LINKS; l++) fragments_at_reset[l] = link_sent[l];
    frames_at_reset = frame_count;
    events_at_reset = 0;
    for (int i = 0; i < event_count; i++) if (event_built[i]) events_at_reset++;
    for (int p = 0; p < PORTS; p++) begin
      arp_replies[p] = 0;
      arp_requests[p] = 0;
    end
    register_write(REG_CONTROL, 32'h0);
    restart_expectations();
    for (int d = 0; d < DESTINATIONS; d++) next_frame[d] = frame_count;
    configure();
    start_run();
    wait_links_ready(100000.0);
    agents_paused = 0;
  endtask

  // (h) gap reports, resent frames bit-identical, refusals as unknown, released and unwritten
  task automatic test_resend();
    int e;
    real start;

    config_defaults();
    use_destinations(6);
    config_assign_length = 6;
    for (int i = 0; i < 6; i++) assign_table[i] = i;
    model_reset();
    first_limit[5] = 0;

    for (int i = 0; i < 18; i++) begin
      e = model.new_event(i);
      sized_event(e, i + 50, 176);
      event_spacing[e] = 8000.0;
    end
    event_drop[1] = 128'b010;
    event_drop[3] = 128'b100;
    event_drop[8] = 128'b111;
    event_drop[12] = 128'b001;

    bring_up();
    issue_events(0, 17);
    wait_recovered(400000.0, 5);

    // Destination 5 has no credit, so its event 5 is stored and unsent and holds the tail. The
    // events of destination 0 behind it stay in the index once released.
    start = $realtime;
    while (!event_released[6] && $realtime - start < 100000.0) #(2000.0);
    check(event_released[6], "destination 0 released event 6");
    #(20000.0);
    send_gap(0, event_esn[6], 0, 0);
    send_gap(0, event_esn[0], 3, 4);
    send_gap(0, event_esn[1], 0, 0);
    send_gap(0, event_esn[2], 2, 1);
    send_gap(5, event_esn[5], 0, 0);
    #(30000.0);
    check(model.refusals_with(0, event_esn[6], REFUSE_RELEASED) == 1, "gap for a released event refused as released");
    check(model.refusals_with(0, event_esn[0], REFUSE_UNKNOWN) == 1, "gap past the last packet refused as unknown");
    check(model.refusals_with(0, event_esn[1], REFUSE_UNKNOWN) == 1, "gap for another destination's event refused as unknown");
    check(model.refusals_with(0, event_esn[2], REFUSE_UNKNOWN) == 1, "gap with first above last refused as unknown");
    check(model.refusals_with(5, event_esn[5], REFUSE_UNWRITTEN) == 1, "gap for a frame not yet sent refused as unwritten");
    check(fresh_seen[5] == 0, "destination 5 gets nothing without credit");

    send_credit(5, 32'd1000);
    wait_recovered(400000.0);
    check_thrown_recovered();
    finish_traffic(100000.0, 1);
    check_resend_counters();
    check(counters[COUNT_RANGE_REFUSED] >= 5, $sformatf("ranges refused %0d", counters[COUNT_RANGE_REFUSED]));
    check(counters[COUNT_RANGE_QUEUED] >= 4, $sformatf("ranges queued %0d", counters[COUNT_RANGE_QUEUED]));
    check(counters[COUNT_FRAME_DEFERRED] >= 9, $sformatf("frames deferred %0d", counters[COUNT_FRAME_DEFERRED]));
    wait_index_empty(100000.0);
  endtask

  // (i) releases by mark and by single ESN, the index at its throttle level and back to empty
  task automatic test_release();
    int e;
    real start;
    logic [31:0] value;

    config_defaults();
    use_destinations(4);
    config_assign_length = 4;
    for (int i = 0; i < 4; i++) assign_table[i] = i;
    model_reset();

    for (int i = 0; i < 24; i++) begin
      e = model.new_event(i);
      sized_event(e, i + 70, 100);
      event_spacing[e] = 6000.0;
    end

    // destination 1 holds its events, destination 2 asks late for a lost packet and releases singles
    auto_release[1] = 0;
    auto_gap[2] = 0;
    event_drop[2] = 128'b10;

    bring_up();
    register_write(REG_THROTTLE_INDEX, 32'd10);
    fork
      issue_events(0, 23);
      begin
        start = $realtime;
        while (trigger_throttle !== 1'b1 && $realtime - start < 300000.0) #(1000.0);
        check(trigger_throttle === 1'b1, "throttle at the index throttle level while destination 1 holds its events");
        register_read(REG_INDEX_USED, value);
        check(value >= 10, $sformatf("INDEX_USED %0d at the throttle level 10", value));
        register_read(REG_STORE_USED, value);
        check(value > 0, $sformatf("STORE_USED %0d while events are held", value));
        register_read(REG_STATUS, value);
        check(value[STATUS_THROTTLE], "STATUS shows the throttle");
        check(singles_sent > 0, $sformatf("destination 2 released %0d single ESNs past its missing packet", singles_sent));
        register_read(REG_INTERRUPT_STATUS, value);
        check(value[2], $sformatf("INTERRUPT_STATUS %b shows the throttle", value[4:0]));
        register_write(REG_INTERRUPT_STATUS, value);

        // the tail passes event 1, then waits at event 2 until its packet is recovered
        auto_release[1] = 1;
        auto_gap[2] = 1;
      end
    join
    drain(200000.0);
    wait_recovered(300000.0);
    check_thrown_recovered();
    wait_index_empty(150000.0);
    check(throttle_crossings > 0, "the index reached its throttle level");

    // the throttle can rise again while the index hovers at its level
    register_read(REG_INTERRUPT_STATUS, value);
    register_write(REG_INTERRUPT_STATUS, value);
    finish_traffic(100000.0, 1);
    check_resend_counters();
    check(counters[COUNT_RELEASE] >= singles_sent + 4, $sformatf("releases taken %0d, singles sent %0d",
                                                                counters[COUNT_RELEASE], singles_sent));
  endtask

  // (j) frames deferred and sent in order as little credit returns, and a destination without
  // credit while the others go on
  task automatic test_credit();
    int e, held;
    real grant;

    config_defaults();
    use_destinations(4);
    config_assign_length = 4;
    for (int i = 0; i < 4; i++) assign_table[i] = i;
    model_reset();
    first_limit[0] = 2;
    credit_room[0] = 2;
    reorder_messages[0] = 1;
    first_limit[1] = 0;
    duplicate_messages[3] = 1;

    for (int i = 0; i < 20; i++) begin
      e = model.new_event(i);
      sized_event(e, i + 90, 100);
      event_spacing[e] = 5000.0;
    end

    bring_up();
    issue_events(0, 19);
    #(150000.0);
    held = 0;
    for (int f = 0; f < frame_count; f++)
      if ((frame_destination[f] == 2 || frame_destination[f] == 3) && frame_state[f] != FRAME_RECEIVED) held++;
    check(held == 0, $sformatf("%0d frames of destinations 2 and 3 held behind destination 1 without credit", held));
    check(fresh_seen[1] == 0, $sformatf("destination 1 got %0d frames without credit", fresh_seen[1]));
    read_counters();
    check(counters[COUNT_FRAME_DEFERRED] >= 10, $sformatf("frames deferred %0d", counters[COUNT_FRAME_DEFERRED]));

    grant = $realtime;
    send_credit(1, 32'd1000);
    wait_recovered(300000.0);
    for (int f = 0; f < frame_count; f++)
      if (frame_destination[f] == 1 && frame_state[f] == FRAME_RECEIVED)
        check(frame_arrival[f] > grant, "destination 1 frame after its grant");
    check(fresh_seen[0] == 10 && fresh_seen[1] == 10, $sformatf("destinations 0 and 1 got %0d and %0d of 10 frames",
                                                               fresh_seen[0], fresh_seen[1]));
    finish_traffic(100000.0, 1);
    check_resend_counters();
    wait_index_empty(100000.0);
  endtask

  // (k) eleven destinations on port 0, every event stored at once while the port catches up
  task automatic test_deferral();
    int e;

    config_defaults();
    use_destinations(11);
    for (int d = 0; d < 11; d++) destination_port[d] = 0;
    config_assign_length = 11;
    for (int i = 0; i < 11; i++) assign_table[i] = i;
    model_reset();

    for (int i = 0; i < 11; i++) begin
      e = model.new_event(i);
      sized_event(e, i + 110, 300);
      event_spacing[e] = 10000.0;
    end

    bring_up();
    issue_events(0, 10);
    while (model.links_busy()) #(1000.0);
    #(100000.0);
    check_store(store_checked_frames);
    read_counters();
    check(counters[COUNT_FRAME_DEFERRED] > 0, $sformatf("frames deferred %0d", counters[COUNT_FRAME_DEFERRED]));
    finish_traffic(800000.0, 1);
    check_resend_counters();
    wait_index_empty(100000.0);
  endtask

  // (l) every credited frame lost, and a status notice naming the oldest sent, unreleased event
  task automatic test_status();
    int e, row;
    real last_sent;

    config_defaults();
    use_destinations(2);
    config_assign_length = 1;
    assign_table[0] = 0;
    model_reset();
    first_limit[0] = 2;
    drop_all[0] = 1;

    for (int i = 0; i < 2; i++) begin
      e = model.new_event(i);
      sized_event(e, i + 130, 100);
      event_spacing[e] = 20000.0;
    end

    bring_up();
    issue_events(0, 0);
    while (fresh_seen[0] < 2 && $realtime < 2000000.0) #(1000.0);
    drop_all[0] = 0;
    last_sent = frame_arrival[1];
    issue_events(1, 1);

    while (status_seen[0] == 0 && $realtime - last_sent < 1300000.0) #(5000.0);
    check(status_seen[0] == 1, $sformatf("%0d status notices within 1.3 ms", status_seen[0]));
    row = -1;
    for (int i = 0; i < notice_count; i++) if (notice_is_status[i] && row < 0) row = i;
    if (row >= 0) begin
      check(notice_esn[row] == event_esn[0] && notice_last[row] == 1 && notice_sequence[row] == 1 &&
            notice_limit[row] == 2, $sformatf("status notice ESN %h last packet %0d sequence %0d limit %0d",
                                              notice_esn[row], notice_last[row], notice_sequence[row], notice_limit[row]));
      // the design counts from the last word into the MAC, up to one frame time ahead of the wire
      check(notice_time[row] - last_sent > 980000.0 && notice_time[row] - last_sent < 1100000.0,
            $sformatf("status notice %0.1f us after the last frame", (notice_time[row] - last_sent) / 1000.0));
    end
    check(fresh_seen[0] == 2, $sformatf("destination 0 got %0d frames on a limit of 2", fresh_seen[0]));

    credit_room[0] = 2;
    wait_recovered(300000.0);
    check_thrown_recovered();
    check(fresh_seen[0] == 4, $sformatf("destination 0 got %0d fresh frames on a limit of 4", fresh_seen[0]));
    finish_traffic(100000.0, 1);
    check_resend_counters();
    wait_index_empty(100000.0);
  endtask

  // (m) sram-domain reset during writes, then during resend reads
  int sram_wait_cycles;
  bit sram_write_waiting;

  task automatic sram_reset_first_access();
    fork
      register_write(REG_CONTROL, 32'h1 | (32'h1 << 4));
      begin
        wait (probe_sram_reset === 1'b1);
        wait (probe_sram_reset === 1'b0);
        sram_write_waiting = probe_store_valid === 1'b1;
        sram_wait_cycles = 0;
        while (!(probe_store_valid === 1'b1 && probe_store_ready === 1'b1) && sram_wait_cycles < 10000) begin
          @(posedge probe_core_clock);
          sram_wait_cycles++;
        end
      end
    join
    $display("%t store takes a write %0d core cycles after the sram reset, waiting at the release %0d", $realtime,
             sram_wait_cycles, sram_write_waiting);
  endtask

  task automatic test_sram_reset();
    int e, lost;
    real start;
    logic [31:0] value;

    config_defaults();
    use_destinations(6);
    config_assign_length = 6;
    for (int i = 0; i < 6; i++) assign_table[i] = i;
    model_reset();

    for (int i = 0; i < 12; i++) begin
      e = model.new_event(i);
      sized_event(e, i + 150, 300);
      event_spacing[e] = 6000.0;
      event_drop[e] = 128'b10;
    end

    bring_up();

    // during writes
    fork
      issue_events(0, 5);
      begin
        #(15000.0);
        start = $realtime;
        while (probe_store_valid !== 1'b1 && $realtime - start < 50000.0) #(10.0);
        sram_reset_first_access();
      end
    join
    check(sram_write_waiting, "a store write was waiting when the sram reset ended");
    wait_recovered(400000.0);
    lost = 0;
    for (int i = 0; i < 6; i++) if (event_store_lost[i]) lost++;
    check(lost > 0, "a reset during writes leaves a store-lost event, refused as store lost");
    register_read(REG_INTERRUPT_STATUS, value);
    check(value[3], $sformatf("INTERRUPT_STATUS %b shows the sram reset", value[4:0]));
    register_write(REG_INTERRUPT_STATUS, value);

    // six reports in flight, then the reset
    for (int d = 0; d < 6; d++) auto_gap[d] = 0;
    issue_events(6, 11);
    drain(200000.0);
    for (int d = 0; d < 6; d++) send_gap_report(d);
    sram_reset_first_access();
    for (int d = 0; d < 6; d++) auto_gap[d] = 1;
    wait_recovered(400000.0);
    for (int f = event_first_frame[6]; f < frame_count; f++)
      if (frame_drop[f])
        check(frame_state[f] == FRAME_RECEIVED, $sformatf("ESN %h packet %0d resent after a read failed in the sram reset",
                                                          event_esn[frame_event[f]], frame_packet[f]));
    wait_index_empty(150000.0);
    register_read(REG_INTERRUPT_STATUS, value);
    register_write(REG_INTERRUPT_STATUS, value);
    finish_traffic(100000.0, 1);
    check_resend_counters();
  endtask

  // (n) detector clock outage with resends and releases going on, then realignment and resume
  task automatic test_outage();
    int e;
    real outage_start, outage_end;
    logic [31:0] value, index;

    config_defaults();
    use_destinations(6);
    config_assign_length = 6;
    for (int i = 0; i < 6; i++) assign_table[i] = i;
    model_reset();

    for (int i = 0; i < 12; i++) begin
      e = model.new_event(i);
      sized_event(e, i + 170, 176);
      event_spacing[e] = 6000.0;
    end
    // Each event has three packets. A destination finds a lost packet only from a later one, and
    // neither destination gets another event before the outage, so no last packet is dropped.
    event_drop[4] = 128'b010;
    event_drop[5] = 128'b001;
    auto_gap[4] = 0;
    auto_gap[5] = 0;
    auto_release[3] = 0;

    bring_up();
    issue_events(0, 7);
    drain(200000.0);
    register_read(REG_INTERRUPT_STATUS, value);
    register_write(REG_INTERRUPT_STATUS, value);

    outage_start = $realtime;
    detector_running = 0;
    #(3000.0);
    check(trigger_out_of_step === 1'b1, "out of step during the outage");
    register_read(REG_STATUS, value);
    check(value[STATUS_LINK_OUTAGE +: 2] == 2'b11 && !value[STATUS_DETECTOR_CLOCK],
          $sformatf("STATUS %h during the outage", value));
    auto_gap[4] = 1;
    auto_gap[5] = 1;
    auto_release[3] = 1;
    #(60000.0);
    for (int f = 0; f < frame_count; f++)
      if (frame_drop[f])
        check(frame_resent_at[f] > outage_start, $sformatf("ESN %h packet %0d resent during the outage",
                                                           event_esn[frame_event[f]], frame_packet[f]));
    register_read(REG_INDEX_USED, index);
    check(index == 0, $sformatf("INDEX_USED %0d after releases during the outage", index));
    outage_end = $realtime;
    detector_running = 1;

    #(20000.0);
    wait_links_ready(align_time, 0);
    resume_pending = 1;
    issue_events(8, 11);
    finish_traffic(200000.0, 0);
    check_resend_counters();
    check(counters[COUNT_OUTAGE] == 1, $sformatf("outage counter %0d", counters[COUNT_OUTAGE]));
    register_read(RESUME_EVENT_REGISTER, value);
    check(value == event_number[8], $sformatf("RESUME_EVENT %0d after the outage", value));
    register_read(REG_OUTAGE_CYCLES, value);
    check(value > (outage_end - outage_start) * 0.075 * 0.95 && value < (outage_end - outage_start) * 0.075 * 1.05,
          $sformatf("OUTAGE_CYCLES %0d for %0.1f us", value, (outage_end - outage_start) / 1000.0));
    register_read(REG_INTERRUPT_STATUS, value);
    check(value[1:0] == 2'b11, $sformatf("INTERRUPT_STATUS %b shows the outage and the resume", value[4:0]));
    register_read(REG_LINK_WAIT_SET, value);
    check(value[LINKS-1:0] == config_link_enable, $sformatf("LINK_WAIT_SET %h after the resume", value[LINKS-1:0]));
  endtask

  // Watches of the outage and monitor tests, every core cycle: trigger_out_of_step must stay high,
  // and a stopped clock must not be shown present
  bit watch_out_of_step = 0;
  real out_of_step_fell = -1.0;
  bit watch_detector = 0;
  int detector_shown = 0;
  real detector_shown_at = -1.0;
  bit [PORTS-1:0] watch_rxc = '0;
  int rxc_shown [PORTS];

  initial for (int p = 0; p < PORTS; p++) rxc_shown[p] = 0;

  always @(posedge probe_core_clock) begin
    if (watch_out_of_step && trigger_out_of_step !== 1'b1 && out_of_step_fell < 0.0) out_of_step_fell = $realtime;
    if (watch_detector && test_point[0] !== 1'b0) begin
      if (detector_shown == 0) detector_shown_at = $realtime;
      detector_shown++;
    end
    for (int p = 0; p < PORTS; p++)
      if (watch_rxc[p] && probe_rx_clock_present[p] !== 1'b0) rxc_shown[p]++;
  end

  // LINK_ALIGNED against the link side resets. STATUS is read first, so a side that it shows in
  // reset was still in reset when LINK_ALIGNED was sampled, or has left it since then, and no
  // link of it can be aligned before a whole eye search has passed.
  real eye_search_shortest;
  real side_reset_seen [2] = '{-1.0e12, -1.0e12};
  int side_reset_reads [2] = '{0, 0};
  int early_reads = 0;
  logic [31:0] polled_status, polled_aligned;
  real missing_read_start, first_link_read, all_links_read;

  // 128 taps, each settled for 16 sclk cycles and measured for EYE_TAP_CYCLES. The netlist keeps
  // the longer search of the shipped image, so this bound holds there too.
  function automatic void set_eye_search_shortest();
    eye_search_shortest = 128.0 * (16 + EYE_TAP_CYCLES) * 2.0 * detector_half;
  endfunction

  task automatic poll_link_state();
    real status_start;
    logic [LINKS-1:0] side_links, seen;

    register_read(REG_STATUS, polled_status);
    status_start = host.transaction_start;
    register_read(REG_LINK_ALIGNED, polled_aligned);
    for (int side = 0; side < 2; side++) begin
      side_links = LINKS'({(LINKS / 2){1'b1}}) << (side * LINKS / 2);
      seen = polled_aligned[LINKS-1:0] & side_links;
      if (polled_status[STATUS_LINK_OUTAGE + side]) begin
        side_reset_seen[side] = status_start;
        side_reset_reads[side]++;
        check(seen == '0, $sformatf("LINK_ALIGNED %h while STATUS %h shows link side %0d in reset",
                                    polled_aligned[LINKS-1:0], polled_status, side));
      end else if (host.transaction_end < side_reset_seen[side] + eye_search_shortest) begin
        early_reads++;
        check(seen == '0, $sformatf("LINK_ALIGNED %h %0.1f us after link side %0d was last seen in reset (eye search at least %0.1f us)",
                                    polled_aligned[LINKS-1:0], (host.transaction_end - side_reset_seen[side]) / 1000.0,
                                    side, eye_search_shortest / 1000.0));
      end
    end
  endtask

  // Poll until STATUS shows both link sides out of reset and every enabled link reads aligned,
  // noting the start of the last LINK_ALIGNED read that still missed one and when the first and
  // the last link were seen
  task automatic poll_until_aligned(input real limit);
    real start;
    start = $realtime;
    missing_read_start = -1.0;
    first_link_read = -1.0;
    all_links_read = -1.0;
    forever begin
      poll_link_state();
      if (first_link_read < 0.0 && (polled_aligned[LINKS-1:0] & config_link_enable) != 0)
        first_link_read = host.transaction_end;
      if ((polled_aligned[LINKS-1:0] & config_link_enable) == config_link_enable &&
          polled_status[STATUS_LINK_OUTAGE +: 2] == 2'b00) begin
        all_links_read = host.transaction_end;
        break;
      end
      missing_read_start = host.transaction_start;
      if ($realtime - start > limit) break;
    end
    check(all_links_read >= 0.0, $sformatf("LINK_ALIGNED %h with STATUS %h within %0.0f us", polled_aligned[LINKS-1:0],
                                           polled_status, limit / 1000.0));
  endtask

  // Full reset with run enable, as a host writes it, then the register bus back. Reads that start
  // during the reset are ignored, and nothing drives the bus then.
  task automatic core_reset_write();
    logic [31:0] value;
    int unknown_before;

    register_write(REG_CONTROL, 32'h3);
    value = 0;
    unknown_before = host.unknown_reads;
    for (int tries = 0; tries < 20 && value !== EVB_ID; tries++) host.read_register(REG_ID, value);
    host.unknown_reads = unknown_before;
    check(value == EVB_ID, $sformatf("ID reads %h after the full reset", value));
  endtask

  function automatic string after_return(input real time_seen, input real return_time);
    if (time_seen < 0.0) return "never";
    return $sformatf("%0.2f us after the clock returned", (time_seen - return_time) / 1000.0);
  endfunction

  task automatic check_no_outage(input string when);
    logic [31:0] count, cycles;
    register_read(REG_COUNTER_BASE + 16'(COUNT_OUTAGE), count);
    register_read(REG_OUTAGE_CYCLES, cycles);
    check(count == 0, $sformatf("COUNTER 117 reads %0d %s", count, when));
    check(cycles == 0, $sformatf("OUTAGE_CYCLES reads %0d %s", cycles, when));
  endtask

  // Detector clock outage with every link aligned and no traffic, LINK_ALIGNED polled against the
  // side resets through the outage and the eye search after it
  task automatic test_outage_aligned();
    real stop_time, return_time, side_free [2];
    logic [31:0] value;

    config_defaults();
    model_reset();
    set_eye_search_shortest();
    bring_up();
    register_read(REG_INTERRUPT_STATUS, value);
    register_write(REG_INTERRUPT_STATUS, value);

    detector_running = 0;
    stop_time = $realtime;
    while ($realtime - stop_time < 25000.0) poll_link_state();
    check(side_reset_reads[0] > 0 && side_reset_reads[1] > 0,
          $sformatf("STATUS showed the link sides in reset in %0d and %0d reads of the outage",
                    side_reset_reads[0], side_reset_reads[1]));
    check(!polled_status[STATUS_DETECTOR_CLOCK], $sformatf("STATUS %h shows the detector clock absent", polled_status));

    detector_running = 1;
    @(posedge detector_clock);
    return_time = $realtime;
    side_free = '{-1.0, -1.0};
    all_links_read = -1.0;
    fork
      poll_until_aligned(align_time);
      while (all_links_read < 0.0 && $realtime - return_time < align_time + 20000.0) begin
        for (int side = 0; side < 2; side++)
          if (side_free[side] < 0.0 && probe_link_reset[side] === 1'b0) side_free[side] = $realtime;
        #(10.0);
      end
    join
    check(early_reads > 0, $sformatf("%0d LINK_ALIGNED reads within the shortest eye search after a side left reset",
                                     early_reads));
    $display("%t outage %0.1f us: link sides out of reset %s and %s, first link seen aligned %s, all %s (eye search at least %0.1f us)",
             $realtime, (return_time - stop_time) / 1000.0, after_return(side_free[0], return_time),
             after_return(side_free[1], return_time), after_return(first_link_read, return_time),
             after_return(all_links_read, return_time), eye_search_shortest / 1000.0);

    register_read(REG_STATUS, value);
    check(value[STATUS_DETECTOR_CLOCK] && value[STATUS_LINK_OUTAGE +: 2] == 2'b00,
          $sformatf("STATUS %h after the realignment", value));
    register_read(REG_COUNTER_BASE + 16'(COUNT_OUTAGE), value);
    check(value == 1, $sformatf("COUNTER 117 reads %0d after one outage", value));
    register_read(REG_OUTAGE_CYCLES, value);
    check(value > (return_time - stop_time) * 0.075 * 0.95 && value < (return_time - stop_time) * 0.075 * 1.05,
          $sformatf("OUTAGE_CYCLES %0d for %0.1f us", value, (return_time - stop_time) / 1000.0));
    register_read(REG_INTERRUPT_STATUS, value);
    check(value[0], $sformatf("INTERRUPT_STATUS %b shows the link sides entering reset", value[4:0]));
  endtask

  // A full reset 3 to 8 us into each of 16 detector clock outages, stopped one detector period
  // apart in the clock monitor's divide-by-16. The links realign after the first and the last.
  task automatic test_outage_core_reset();
    real stop_time, reset_time, return_time, present_again;
    logic [15:0] phases_seen;
    logic [31:0] value;
    int divider_value;

    config_defaults();
    model_reset();
    set_eye_search_shortest();
    bring_up();
    phases_seen = '0;

    for (int trial = 0; trial < 16; trial++) begin
      detector_stop_phase = trial;
      wait (!detector_running);
      stop_time = $realtime;
      divider_value = probe_detector_divider;
      phases_seen[probe_detector_divider] = 1'b1;
      #(3000.0 + 5000.0 * trial / 15);

      if (trial <= 1) begin
        out_of_step_fell = -1.0;
        watch_out_of_step = 1;
      end
      detector_shown = 0;
      watch_detector = 1;
      reset_time = $realtime;
      core_reset_write();
      while ($realtime - stop_time < 22000.0) begin
        poll_link_state();
        check(!polled_status[STATUS_DETECTOR_CLOCK],
              $sformatf("STATUS %h after the full reset, the detector clock stopped at count %0d", polled_status, divider_value));
      end
      check_no_outage("after the full reset, the detector clock stopped");
      while ($realtime - stop_time < 25000.0) #(100.0);

      detector_running = 1;
      @(posedge detector_clock);
      return_time = $realtime;
      watch_detector = 0;
      check(detector_shown == 0, $sformatf("test_point[0] high in %0d core cycles from %0.3f us after the full reset was written, the detector clock stopped at count %0d",
                                           detector_shown, (detector_shown_at - reset_time) / 1000.0, divider_value));
      while (test_point[0] !== 1'b1 && $realtime - return_time < 2000.0) #(10.0);
      present_again = $realtime;
      check(test_point[0] === 1'b1, "test_point[0] high within 2 us of the detector clock's return");
      register_read(REG_STATUS, value);
      check(value[STATUS_DETECTOR_CLOCK], $sformatf("STATUS %h shows the detector clock back", value));
      check_no_outage("after the detector clock returned");

      if (trial == 0 || trial == 15) begin
        poll_until_aligned(align_time);
        watch_out_of_step = 0;
        check(out_of_step_fell < 0.0 || (out_of_step_fell > missing_read_start &&
                                         out_of_step_fell > return_time + eye_search_shortest),
              $sformatf("trigger_out_of_step fell %0.1f us after the clock returned, before every link was aligned (last read missing one at %0.1f us)",
                        (out_of_step_fell - return_time) / 1000.0, (missing_read_start - return_time) / 1000.0));
        check_no_outage("after the links realigned");
        $display("%t trials up to %0d: trigger_out_of_step high from the full reset write, falling %s, every link seen aligned %s",
                 $realtime, trial, after_return(out_of_step_fell, return_time), after_return(all_links_read, return_time));
      end
      $display("%t trial %0d: stopped at count %0d, full reset %0.1f us into the outage, clock back after %0.1f us, test_point[0] high %0.0f ns after its return",
               $realtime, trial, divider_value, (reset_time - stop_time) / 1000.0, (return_time - stop_time) / 1000.0,
               present_again - return_time);
    end

    if (monitor_probes) check(phases_seen == '1, $sformatf("detector monitor counts %b reached by the stops", phases_seen));
    else report_not_run("detector monitor counts reached by the stops (no monitor signals in this build)");
  endtask

  // Receive clocks stopped, then a full reset: the STATUS rx clock present bit of every stopped
  // port stays 0 until its RXC returns. Port 2 alone, then ports 0, 3 and 5, at each of 16 counts.
  logic [15:0] rxc_phases_seen [PORTS];

  task automatic rxc_trial(input logic [PORTS-1:0] ports, input int phase);
    real stop_time;
    logic [31:0] value;
    logic [PORTS-1:0] present;
    int divider_value [PORTS];

    for (int p = 0; p < PORTS; p++) if (ports[p]) rxc_stop_phase[p] = phase;
    wait ((rxc_stopped & ports) == ports);
    stop_time = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      divider_value[p] = probe_rx_divider[p];
      if (ports[p]) rxc_phases_seen[p][probe_rx_divider[p]] = 1'b1;
    end
    #(1000.0);
    register_read(REG_STATUS, value);
    present = value[STATUS_RX_CLOCK +: PORTS];
    check(present == ~ports, $sformatf("STATUS rx clocks present %b with %b stopped, before the full reset", present, ports));

    for (int p = 0; p < PORTS; p++) rxc_shown[p] = 0;
    watch_rxc = ports;
    core_reset_write();
    #(1000.0);
    register_read(REG_STATUS, value);
    present = value[STATUS_RX_CLOCK +: PORTS];
    check(present == ~ports, $sformatf("STATUS rx clocks present %b with %b stopped, after the full reset", present, ports));
    while ($realtime - stop_time < 8000.0) #(100.0);

    rxc_restart = ports;
    wait ((rxc_stopped & ports) == '0);
    watch_rxc = '0;
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        check(rxc_shown[p] == 0, $sformatf("port %0d rx clock present in %0d core cycles after the full reset, its RXC stopped at count %0d",
                                           p, rxc_shown[p], divider_value[p]));
    #(1000.0);
    register_read(REG_STATUS, value);
    present = value[STATUS_RX_CLOCK +: PORTS];
    check(present == '1, $sformatf("STATUS rx clocks present %b 1 us after the RXC of %b returned", present, ports));
  endtask

  task automatic test_rxc_core_reset();
    logic [31:0] value;
    logic [PORTS-1:0] several;

    config_defaults();
    model_reset();
    bring_up();
    if (!monitor_probes) check(0, "rx clock present bits need the design's monitor signals, which this build lacks");
    register_read(REG_STATUS, value);
    check(value[STATUS_RX_CLOCK +: PORTS] == '1, $sformatf("STATUS %h shows every RXC present", value));
    for (int p = 0; p < PORTS; p++) rxc_phases_seen[p] = '0;

    for (int phase = 0; phase < 16; phase++) rxc_trial(6'b000100, phase);
    several = 6'b101001;
    for (int phase = 0; phase < 16; phase++) rxc_trial(several, phase);

    for (int p = 0; p < PORTS; p++)
      if (p == 2 || several[p])
        check(rxc_phases_seen[p] == '1, $sformatf("port %0d rx monitor counts %b reached by the stops", p, rxc_phases_seen[p]));
    $display("%t %0d full resets with stopped receive clocks, rx monitor counts reached: port 0 %b, 2 %b, 3 %b, 5 %b",
             $realtime, 32, rxc_phases_seen[0], rxc_phases_seen[2], rxc_phases_seen[3], rxc_phases_seen[5]);
  endtask

  // Power-up before the detector clock runs: both link sides in reset, nothing aligned, then the
  // first alignment once the clock starts
  task automatic test_detector_late();
    real start, return_time;
    logic [31:0] value;

    config_defaults();
    model_reset();
    set_eye_search_shortest();
    check(!detector_running && detector_edges == 0, "detector clock held off from power-up");
    power_up();
    start = $realtime;
    while ($realtime - start < 20000.0) begin
      poll_link_state();
      check(polled_status[STATUS_LINK_OUTAGE +: 2] == 2'b11 && !polled_status[STATUS_DETECTOR_CLOCK],
            $sformatf("STATUS %h without the detector clock", polled_status));
      check(trigger_out_of_step === 1'b1, "trigger_out_of_step high before any link has aligned");
    end
    $display("%t %0d STATUS and LINK_ALIGNED reads without the detector clock, the last %h and %h", $realtime,
             side_reset_reads[0], polled_status, polled_aligned);
    check_no_outage("before the detector clock started");

    detector_running = 1;
    @(posedge detector_clock);
    return_time = $realtime;
    poll_until_aligned(align_time);
    check(early_reads > 0, $sformatf("%0d LINK_ALIGNED reads within the shortest eye search after a side left reset",
                                     early_reads));
    $display("%t detector clock started at %0.1f us: first link seen aligned %0.1f us later, all %0.1f us later",
             $realtime, return_time / 1000.0, (first_link_read - return_time) / 1000.0, (all_links_read - return_time) / 1000.0);
    register_read(REG_STATUS, value);
    check(value[STATUS_DETECTOR_CLOCK] && value[STATUS_LINK_OUTAGE +: 2] == 2'b00,
          $sformatf("STATUS %h once the links are aligned", value));
    check_no_outage("after the detector clock started");
  endtask

  // (o) a 16-range report from A, then a one-packet report from B on the same port, whose first
  // resent byte must leave within 100 us of the end of its report
  task automatic test_dr4();
    int e, frame_b;
    real report_end, start;

    config_defaults();
    destination_enable[0] = 1;
    destination_enable[6] = 1;
    destination_enable[12] = 1;
    config_assign_length = 32;
    for (int i = 0; i < 32; i++) assign_table[i] = i < 16 ? 0 : (i == 16 ? 6 : 12);
    model_reset();
    for (int i = 0; i < 27; i++) begin
      e = model.new_event(i);
      sized_event(e, i + 190, i < 17 ? 100 : 300);
      event_spacing[e] = i < 17 ? 5000.0 : 12000.0;
    end
    auto_gap[0] = 0;
    auto_gap[6] = 0;
    auto_release[0] = 0;
    auto_release[6] = 0;

    bring_up();
    issue_events(0, 16);

    // The 34 frames of A and B keep port 0 busy for about 280 us, which ends some 210 us after
    // the last event is issued.
    drain(300000.0);
    frame_b = event_first_frame[16];

    fork
      issue_events(17, 26);
      begin
        #(20000.0);
        for (int i = 0; i < 16; i++) begin
          manual_esn[i] = event_esn[i];
          manual_first[i] = 0;
          manual_last[i] = 1;
        end
        send_manual_gaps(0, 16);
        #(1000.0);
        send_gap(6, event_esn[16], 0, 0);
        report_end = transmit_end[0];
        start = $realtime;
        while (frame_resent_at[frame_b] < 0.0 && $realtime - start < 400000.0) #(1000.0);
        check(frame_resent_at[frame_b] > report_end && frame_resent_at[frame_b] - report_end < 100000.0,
              $sformatf("B resent %0.1f us after its report", (frame_resent_at[frame_b] - report_end) / 1000.0));
        $display("%t B's first resent byte %0.1f us after its report", $realtime,
                 (frame_resent_at[frame_b] - report_end) / 1000.0);
      end
    join
    start = $realtime;
    while (resends_seen[0] < 32 && $realtime - start < 600000.0) #(2000.0);
    check(resends_seen[0] == 32, $sformatf("A got %0d of 32 resent frames", resends_seen[0]));
    auto_release[0] = 1;
    auto_release[6] = 1;

    // A's 32 resends, B's and destination 12's deferred frames all leave by port 0, which
    // needed up to about 300 us more than the usual drain after the service path changed.
    finish_traffic(900000.0, 1);
    check_resend_counters();
    wait_index_empty(100000.0);
  endtask

  // (p) core reset while destinations replay the old run's marks and limits
  task automatic test_epoch();
    int e;
    logic [31:0] value, dropped;

    config_defaults();
    use_destinations(2);
    config_assign_length = 2;
    assign_table[0] = 0;
    assign_table[1] = 1;
    model_reset();
    for (int i = 0; i < 10; i++) begin
      e = model.new_event(i);
      sized_event(e, i + 210, 100);
      event_spacing[e] = 6000.0;
    end

    bring_up();
    issue_events(0, 5);
    drain(200000.0);
    wait_index_empty(100000.0);
    check_store(store_checked_frames);

    full_reset(0);
    first_limit[0] = 2;
    restart_run();
    agents_paused = 1;
    read_counters();
    dropped = counters[COUNT_MESSAGE_DROPPED];

    // the new run starts at the same ESN, so the old mark would release its events
    send_release(0, 1, event_esn[5]);
    send_credit(0, 32'd100, 1);
    issue_events(6, 9);
    #(60000.0);
    check(fresh_seen[0] == 2, $sformatf("destination 0 got %0d frames on a limit of 2", fresh_seen[0]));
    register_read(REG_INDEX_USED, value);
    check(value == 4, $sformatf("INDEX_USED %0d: the old mark released nothing", value));
    register_read(REG_COUNTER_BASE + COUNT_MESSAGE_DROPPED, value);
    check(value == dropped + 2, $sformatf("%0d messages of the old epoch dropped", value - dropped));

    agents_paused = 0;
    send_credit(0, 32'd100);
    wait_recovered(200000.0);
    finish_traffic(100000.0, 0);
    check_resend_counters();
    wait_index_empty(100000.0);
  endtask

  // (q) a destination disabled while it holds events, and a write with port 6 refused
  task automatic test_disable();
    int e;
    logic [31:0] value, dropped;

    config_defaults();
    use_destinations(4);
    config_assign_length = 4;
    for (int i = 0; i < 4; i++) assign_table[i] = i;
    model_reset();
    first_limit[2] = 0;
    auto_release[2] = 0;
    for (int i = 0; i < 16; i++) begin
      e = model.new_event(i);
      sized_event(e, i + 230, 100);
      event_spacing[e] = 5000.0;
    end

    bring_up();
    issue_events(0, 11);
    wait_recovered(200000.0, 2);
    register_read(REG_INDEX_USED, value);
    check(value >= 3, $sformatf("INDEX_USED %0d with destination 2 holding three events", value));

    destination_enable[2] = 0;
    register_write(REG_DEST_BASE + 16'(4 * 2 + 3), {1'b0, 12'd0, 3'(destination_port[2]), destination_udp[2]});
    model.give_up_destination(2);
    wait_index_empty(100000.0);

    read_counters();
    dropped = counters[COUNT_MESSAGE_DROPPED];
    send_credit(2, 32'd1000);
    #(10000.0);
    register_read(REG_COUNTER_BASE + COUNT_MESSAGE_DROPPED, value);
    check(value == dropped + 1, $sformatf("%0d messages of the disabled destination dropped", value - dropped));

    register_write(REG_DEST_BASE + 16'(4 * 3 + 3), {1'b1, 12'd0, 3'd6, destination_udp[3]});
    register_read(REG_REFUSED_WRITE, value);
    check(value == {1'b1, 15'd0, REG_DEST_BASE + 16'(4 * 3 + 3)}, $sformatf("REFUSED_WRITE %h", value));

    issue_events(12, 15);
    while (model.links_busy()) #(1000.0);
    #(20000.0);
    model.give_up_destination(2);
    finish_traffic(200000.0, 1);
    check(frame_state[event_first_frame[15]] == FRAME_RECEIVED, "destination 3 still on port 3 after the refused write");
    check_resend_counters(0);
    wait_index_empty(100000.0);
  endtask

  // (r) a destination moved to another port between events
  task automatic test_egress();
    int e;
    real old_last, new_first;

    config_defaults();
    use_destinations(4);
    config_assign_length = 4;
    for (int i = 0; i < 4; i++) assign_table[i] = i;
    model_reset();
    for (int i = 0; i < 16; i++) begin
      e = model.new_event(i);
      sized_event(e, i + 250, i % 4 == 1 ? 300 : 100);
      event_spacing[e] = 3000.0;
    end

    bring_up();
    issue_events(0, 7);
    while (model.links_busy()) #(1000.0);
    #(8000.0);
    check(frames_received[1] < 8, "destination 1 still has frames on port 1 when it moves");
    destination_port[1] = 4;
    register_write(REG_DEST_BASE + 16'(4 * 1 + 3), {1'b1, 12'd0, 3'd4, destination_udp[1]});
    issue_events(8, 15);
    finish_traffic(300000.0, 1);

    old_last = 0.0;
    new_first = 1.0e12;
    for (int f = 0; f < frame_count; f++)
      if (frame_destination[f] == 1) begin
        check(frame_state[f] == FRAME_RECEIVED, $sformatf("destination 1 ESN %h packet %0d delivered on port %0d",
                                                          event_esn[frame_event[f]], frame_packet[f], frame_port[f]));
        if (frame_port[f] == 1 && frame_arrival[f] > old_last) old_last = frame_arrival[f];
        if (frame_port[f] == 4 && frame_arrival[f] >= 0.0 && frame_arrival[f] < new_first) new_first = frame_arrival[f];
      end
    check(new_first < 1.0e12 && new_first > old_last, $sformatf("first frame on port 4 at %0.1f us, last on port 1 at %0.1f us",
                                                              new_first / 1000.0, old_last / 1000.0));
    check_resend_counters();
    wait_index_empty(100000.0);
  endtask

  // (s) each domain reset alone in mid-traffic, with an access in its first cycle afterwards
  int tx_wait_cycles [PORTS];

  task automatic rx_reset_first_access(input int port);
    int replies;
    real released;
    replies = arp_replies[port];
    acquire_messages();
    fork
      register_write(REG_CONTROL, 32'h1 | (32'h1 << (16 + port)));
      begin
        wait (probe_rx_reset[port] === 1'b1);
        wait (probe_rx_reset[port] === 1'b0);
        released = $realtime;
        send_arp(port, 0, 1);
      end
    join
    check(transmit_start[port] > released && transmit_start[port] - released < 8.5,
          $sformatf("port %0d request starts %0.1f ns after its rx reset", port, transmit_start[port] - released));
    // the reply may wait for a whole frame on the wire and its gap, 1,539 byte times (12.3 us)
    while (arp_replies[port] == replies && $realtime - released < 16000.0) #(100.0);
    check(arp_replies[port] == replies + 1, $sformatf("port %0d answers a request in the first cycle after its rx reset", port));
  endtask

  task automatic tx_reset_first_access(input int port);
    real start;
    loss_allowed[port] = 1;
    start = $realtime;
    while (rgmii_tx_ctl[port] !== 1'b1 && $realtime - start < 30000.0) #(10.0);
    check(rgmii_tx_ctl[port] === 1'b1, $sformatf("port %0d transmits before its tx reset", port));
    fork
      register_write(REG_CONTROL, 32'h1 | (32'h1 << (8 + port)));
      begin
        wait (probe_tx_reset[port] === 1'b1);
        wait (probe_tx_reset[port] === 1'b0);
        tx_wait_cycles[port] = 0;
        while (!(probe_tx_valid[port] === 1'b1 && probe_tx_ready[port] === 1'b1) && tx_wait_cycles[port] < 5000) begin
          @(posedge probe_core_clock);
          tx_wait_cycles[port]++;
        end
      end
    join
    $display("%t port %0d takes a frame %0d core cycles after its tx reset", $realtime, port, tx_wait_cycles[port]);
    check(tx_wait_cycles[port] < 5000, $sformatf("port %0d takes a waiting frame after its tx reset", port));
  endtask

  task automatic link_reset_first_access(input int side, input int e);
    logic [31:0] value;
    register_read(REG_INTERRUPT_STATUS, value);
    register_write(REG_INTERRUPT_STATUS, value);
    fork
      register_write(REG_CONTROL, 32'h1 | (32'h1 << (2 + side)));
      begin
        wait (probe_link_reset[side] === 1'b1);
        wait (probe_link_reset[side] === 1'b0);

        // A fragment starts on every link of the side at once. The receivers are still searching
        // the eye, so it must not reach an event.
        for (int l = 8 * side; l < 8 * side + 8; l++) model.queue_fragment(l, event_number[e], 64, 16'h5A5A, FRAGMENT_NORMAL, $realtime);
      end
    join
    while (model.links_busy()) #(1000.0);
    for (int l = 8 * side; l < 8 * side + 8; l++) link_sent[l]--;
    #(20000.0);
    wait_links_ready(align_time, 0);
    resume_pending = 1;
  endtask

  task automatic test_first_cycle();
    int e, first_kept;
    real start;
    logic [31:0] value;

    config_defaults();
    use_destinations(6);
    config_assign_length = 6;
    for (int i = 0; i < 6; i++) assign_table[i] = i;
    model_reset();
    for (int i = 0; i < 70; i++) begin
      e = model.new_event(i);
      sized_event(e, i + 270, 100);
      event_spacing[e] = 3000.0;
    end

    bring_up();
    fork
      issue_events(0, 49);
      begin
        #(10000.0);
        for (int p = 0; p < PORTS; p++) tx_reset_first_access(p);
        start = $realtime;
        while (probe_store_valid !== 1'b1 && $realtime - start < 20000.0) #(10.0);
        first_kept = next_commit;
        sram_reset_first_access();
        check(sram_write_waiting, "a store write was waiting when the sram reset ended");

        // Events under way in the reset can be store-lost, and nothing here asks the design which
        // ones are, so their store image is left out of the check.
        for (int i = first_kept - 8; i < next_commit; i++) if (i >= 0) event_store_lost[i] = 1;
        for (int p = 0; p < PORTS; p++) rx_reset_first_access(p);
      end
    join
    wait_recovered(400000.0);
    for (int p = 0; p < PORTS; p++) loss_allowed[p] = 0;

    // Link sides between events. Events 50 and 55 are never committed, since their fragments are
    // lost in the eye search.
    link_reset_first_access(0, 50);
    issue_events(51, 54);
    drain(200000.0);
    register_read(RESUME_EVENT_REGISTER, value);
    check(value == event_number[51], $sformatf("RESUME_EVENT %0d after the left link reset", value));
    link_reset_first_access(1, 55);
    issue_events(56, 59);
    wait_recovered(200000.0);
    register_read(RESUME_EVENT_REGISTER, value);
    check(value == event_number[56], $sformatf("RESUME_EVENT %0d after the right link reset", value));

    // core and QSPI host, a read and then a write in the first cycle
    check_store(store_checked_frames);
    check_counters(0);
    full_reset(0);
    restart_run();
    full_reset(1);
    restart_run();
    issue_events(60, 69);
    wait_recovered(200000.0);
    finish_traffic(100000.0, 0);
    check_resend_counters();
  endtask

  // (t) events with deferred frames at THROTTLE_DEFERRED assert the throttle, which is then held
  // until every cursor has caught up, and a write moves the level
  task automatic wait_deferred(input int expected);
    real start;
    logic [31:0] value;
    start = $realtime;
    value = 32'hFFFF_FFFF;
    while (value != 32'(expected) && $realtime - start < 100000.0) begin
      #(2000.0);
      register_read(REG_DEFERRED_EVENTS, value);
    end
    check(value == 32'(expected), $sformatf("DEFERRED_EVENTS %0d, expected %0d", value, expected));
  endtask

  function automatic int frames_of(input int destination);
    int count;
    count = 0;
    for (int f = 0; f < frame_count; f++) if (int'(frame_destination[f]) == destination) count++;
    return count;
  endfunction

  task automatic expect_throttle(input bit level, input bit held, input string what);
    logic [31:0] value;
    #(1000.0);
    register_read(REG_STATUS, value);
    check(trigger_throttle === (level || held) && value[STATUS_THROTTLE] == (level || held) &&
          value[STATUS_DEFERRED_LEVEL] == level && value[STATUS_THROTTLE_HOLD] == held,
          $sformatf("%s: trigger_throttle %b, STATUS throttle %b, deferred level %b, hold %b", what, trigger_throttle,
                    value[STATUS_THROTTLE], value[STATUS_DEFERRED_LEVEL], value[STATUS_THROTTLE_HOLD]));
  endtask

  task automatic test_backlog();
    int e;
    real start;
    logic [31:0] value;

    config_defaults();
    use_destinations(3);
    config_assign_length = 1;
    assign_table[0] = 1;
    model_reset();
    first_limit[1] = 0;
    first_limit[2] = 0;

    // 1,824-byte events, two frames each at MTU 1500
    for (int i = 0; i < 8; i++) begin
      e = model.new_event(i);
      sized_event(e, i + 300, 100);
      event_spacing[e] = 10000.0;
    end

    bring_up();
    register_read(REG_THROTTLE_DEFERRED, value);
    check(value == 32'd48, $sformatf("THROTTLE_DEFERRED reset value %0d", value));

    // destination 1 has no credit, so its events wait in the store below the level
    register_write(REG_THROTTLE_DEFERRED, 32'd100);
    issue_events(0, 3);
    check(frames_of(1) == 8, $sformatf("destination 1 has %0d frames, 8 planned", frames_of(1)));
    wait_deferred(4);
    expect_throttle(0, 0, "4 deferred events below the level 100");

    // the level written below the backlog asserts the throttle, and the hold keeps it after the
    // level goes back up
    register_write(REG_THROTTLE_DEFERRED, 32'd4);
    expect_throttle(1, 1, "4 deferred events at the level 4");
    register_write(REG_THROTTLE_DEFERRED, 32'd100);
    expect_throttle(0, 1, "4 deferred events below the level 100 again");

    // credit lets the cursor catch up, and the throttle falls once it has
    send_credit(1, 32'd1000);
    wait_deferred(0);
    expect_throttle(0, 0, "every deferred frame fetched");
    start = $realtime;
    while (fresh_seen[1] != 8 && $realtime - start < 100000.0) #(1000.0);
    check(fresh_seen[1] == 8, $sformatf("destination 1 got %0d of 8 frames", fresh_seen[1]));

    // New events go to destination 2, which has no credit. One and two events stay below the
    // level 3, and the third brings the backlog to it exactly.
    assign_table[0] = 2;
    register_write(REG_ASSIGN_BASE, 32'd2);
    register_write(REG_THROTTLE_DEFERRED, 32'd3);
    issue_events(4, 4);
    wait_deferred(1);
    expect_throttle(0, 0, "1 deferred event below the level 3");
    issue_events(5, 5);
    wait_deferred(2);
    expect_throttle(0, 0, "2 deferred events below the level 3");
    issue_events(6, 6);
    wait_deferred(3);
    expect_throttle(1, 1, "3 deferred events at the level 3");
    register_read(REG_INTERRUPT_STATUS, value);
    check(value[2], $sformatf("INTERRUPT_STATUS %b shows the throttle", value[4:0]));
    register_write(REG_INTERRUPT_STATUS, value);

    send_credit(2, 32'd1000);
    wait_deferred(0);
    expect_throttle(0, 0, "destination 2 caught up");
    check(deferred_crossings >= 2, $sformatf("the deferred events reached their level %0d times", deferred_crossings));

    // a last event on the direct path, then every frame and counter against the model
    issue_events(7, 7);
    wait_recovered(200000.0);
    finish_traffic(100000.0, 1);
    check(counters[COUNT_FRAME_DEFERRED] == 14, $sformatf("frames deferred %0d, 14 expected",
                                                         counters[COUNT_FRAME_DEFERRED]));
    check_resend_counters();
    wait_index_empty(100000.0);
  endtask

  // Field upgrade
  // Registers of the weighted tables and whole-event requests
  localparam logic [15:0] TABLE_CONTROL_REGISTER  = 16'h0050;
  localparam logic [15:0] SWITCH_ESN_REGISTER     = 16'h0051;
  localparam logic [15:0] TABLE_LENGTH_REGISTER   = 16'h0052;  // + bank
  localparam logic [15:0] WHOLE_REQUESTS_REGISTER = 16'h0054;
  localparam logic [15:0] TABLE_SWITCHES_REGISTER = 16'h0055;
  localparam logic [15:0] TABLE_ENTRY_REGISTER    = 16'h0300;  // + 64 x bank + entry

  function automatic logic [31:0] table_entry_value(input int bank, input int entry);
    return {11'd0, 5'(table_weight[bank][entry]), 10'd0, 6'(table_destination[bank][entry])};
  endfunction

  // REFUSED_WRITE after a table write: the write's own address if refused, else as it was
  task automatic check_refused(input logic [15:0] address, input bit refused, input logic [31:0] previous,
                               input string what);
    logic [31:0] value;
    register_read(REG_REFUSED_WRITE, value);
    if (refused)
      check(value == {1'b1, 15'd0, address}, $sformatf("%s refused: REFUSED_WRITE %h", what, value));
    else
      check(value == previous, $sformatf("%s taken: REFUSED_WRITE %h, was %h", what, value, previous));
  endtask

  // A weight that changes is refused in the active bank, and in the standby bank while a switch
  // is pending. Weights are clamped to 1..16.
  task automatic table_entry_write(input int bank, input int entry, input int destination, input int weight);
    logic [15:0] address;
    logic [31:0] previous, value;
    int unsigned clamped;
    bit refused;
    address = TABLE_ENTRY_REGISTER + 16'(64 * bank + entry);
    clamped = weight < 1 ? 1 : (weight > WEIGHT_MAX ? WEIGHT_MAX : weight);
    refused = clamped != table_weight[bank][entry] && (bank == table_active || table_pending);
    register_read(REG_REFUSED_WRITE, previous);
    register_write(address, {11'd0, 5'(weight), 10'd0, 6'(destination)});
    check_refused(address, refused, previous, $sformatf("bank %0d entry %0d weight %0d", bank, entry, weight));
    if (!refused) begin
      table_destination[bank][entry] = destination;
      table_weight[bank][entry] = clamped;
    end
    register_read(address, value);
    check(value == table_entry_value(bank, entry), $sformatf("bank %0d entry %0d reads %h, expected %h", bank, entry,
                                                             value, table_entry_value(bank, entry)));
  endtask

  // A length is refused for the active bank while it is weighted, and for the standby bank while
  // a switch is pending. ASSIGN_LENGTH names the active bank.
  task automatic table_length_write(input int bank, input int length, input bit by_assign_length = 0);
    logic [15:0] address;
    logic [31:0] previous, value;
    int unsigned clamped;
    bit refused;
    if (by_assign_length) bank = table_active;
    address = by_assign_length ? REG_ASSIGN_LENGTH : TABLE_LENGTH_REGISTER + 16'(bank);
    clamped = length < 1 ? 1 : (length > ASSIGN_ENTRIES ? ASSIGN_ENTRIES : length);
    refused = bank == table_active ? table_weighted(bank) : table_pending;
    register_read(REG_REFUSED_WRITE, previous);
    register_write(address, 32'(length));
    check_refused(address, refused, previous, $sformatf("bank %0d length %0d", bank, length));
    if (!refused) table_length[bank] = clamped;
    register_read(TABLE_LENGTH_REGISTER + 16'(bank), value);
    check(value == table_length[bank], $sformatf("TABLE_LENGTH %0d reads %0d, expected %0d", bank, value,
                                                 table_length[bank]));
    register_read(REG_ASSIGN_LENGTH, value);
    check(value == table_length[table_active], $sformatf("ASSIGN_LENGTH reads %0d, active bank %0d has %0d", value,
                                                         table_active, table_length[table_active]));
  endtask

  // ASSIGN i: the destination of entry i of the active bank, never refused
  task automatic assign_write(input int entry, input int destination);
    logic [31:0] previous, value;
    register_read(REG_REFUSED_WRITE, previous);
    register_write(REG_ASSIGN_BASE + 16'(entry), 32'(destination));
    check_refused(REG_ASSIGN_BASE + 16'(entry), 0, previous, $sformatf("ASSIGN %0d", entry));
    table_destination[table_active][entry] = destination;
    register_read(REG_ASSIGN_BASE + 16'(entry), value);
    check(value == destination, $sformatf("ASSIGN %0d reads %0d, expected %0d", entry, value, destination));
    register_read(TABLE_ENTRY_REGISTER + 16'(64 * table_active + entry), value);
    check(value == table_entry_value(table_active, entry), $sformatf("ASSIGN %0d: active bank entry reads %h", entry,
                                                                     value));
  endtask

  // A switch asked while one is pending is ignored. The test names the first event that the
  // model assigns from the new bank.
  task automatic table_switch(input int first_event);
    register_write(TABLE_CONTROL_REGISTER, 32'h1);
    if (!table_pending) begin
      table_pending = 1;
      table_switch_event = first_event;
    end
  endtask

  task automatic check_table_status(input string what, input int building = 0);
    logic [31:0] value;
    register_read(TABLE_CONTROL_REGISTER, value);
    check(value[0] == table_active[0] && value[1] == table_pending && (building < 0 || value[2] == building) &&
          value[4] == table_weighted(0) && value[5] == table_weighted(1),
          $sformatf("%s: TABLE_CONTROL %b, expected active %0d pending %0d building %0d weighted %b%b", what, value[5:0],
                    table_active, table_pending, building, table_weighted(1), table_weighted(0)));
    register_read(SWITCH_ESN_REGISTER, value);
    check(value == table_switch_esn, $sformatf("%s: SWITCH_ESN %h, expected %h", what, value, table_switch_esn));
    register_read(TABLE_SWITCHES_REGISTER, value);
    check(value == table_switches, $sformatf("%s: TABLE_SWITCHES %0d, expected %0d", what, value, table_switches));
  endtask

  // Both banks' entries and lengths read back against the model
  task automatic check_tables(input string what);
    int wrong;
    logic [31:0] value;
    for (int b = 0; b < TABLE_BANKS; b++) begin
      host.read_block(TABLE_ENTRY_REGISTER + 16'(64 * b), ASSIGN_ENTRIES);
      wrong = 0;
      for (int i = 0; i < ASSIGN_ENTRIES; i++)
        if (host.block[i] !== table_entry_value(b, i)) begin
          if (wrong == 0) $display("%t bank %0d entry %0d reads %h, expected %h", $realtime, b, i, host.block[i],
                                   table_entry_value(b, i));
          wrong++;
        end
      check(wrong == 0, $sformatf("%s: %0d entries of bank %0d differ", what, wrong, b));
      register_read(TABLE_LENGTH_REGISTER + 16'(b), value);
      check(value == table_length[b], $sformatf("%s: TABLE_LENGTH %0d reads %0d, expected %0d", what, b, value,
                                                table_length[b]));
    end
  endtask

  // A switch asked between two events that are far enough apart for the map to be built: it
  // must be waiting for the decision, map complete, before the later event is issued.
  task automatic switch_between(input int e, input real delay, input real settle);
    wait (next_commit > e);
    #(delay);
    table_switch(e + 1);
    #(settle);
    check_table_status($sformatf("switch asked before event %0d, map complete", e + 1), 0);
  endtask

  // Whole-event request of whole_esn[0 .. count - 1]
  task automatic send_whole(input int destination, input int count, input bit stale = 0);
    acquire_messages();
    model.build_whole_request(destination, count, stale ? config_run_epoch - 8'd1 : config_run_epoch);
    phy_send(destination_port[destination]);
    message_lock = 0;
  endtask

  task automatic send_whole_one(input int destination, input logic [31:0] esn);
    whole_esn[0] = esn;
    send_whole(destination, 1);
  endtask

  // Resent copies of every packet of an event: one each below resent_packets, none above, and
  // one more for the packet a gap report also named
  function automatic void check_event_copies(input int e, input int resent_packets, input int twice, input string what);
    int f, expected, wrong;
    wrong = 0;
    for (int k = 0; k < int'(event_packets[e]); k++) begin
      f = event_first_frame[e] + k;
      expected = (k < resent_packets ? 1 : 0) + (k == twice ? 1 : 0);
      if (frame_copies[f] != expected || frame_state[f] != FRAME_RECEIVED) begin
        if (wrong < 4)
          $display("%t %s: ESN %h packet %0d resent %0d times, expected %0d (state %0d)", $realtime, what, event_esn[e],
                   k, frame_copies[f], expected, frame_state[f]);
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d packets of ESN %h with the wrong copies", what, wrong, event_packets[e],
                                event_esn[e]));
  endfunction

  task automatic wait_copies(input int e, input int first, input int last, input real limit);
    real start;
    bit waiting;
    start = $realtime;
    waiting = 1;
    while (waiting && $realtime - start < limit) begin
      #(1000.0);
      waiting = 0;
      for (int k = first; k <= last; k++) if (frame_copies[event_first_frame[e] + k] == 0) waiting = 1;
    end
  endtask

  function automatic real first_resent(input int e);
    real first = -1.0;
    for (int k = 0; k < int'(event_packets[e]); k++)
      if (frame_resent_at[event_first_frame[e] + k] >= 0.0 &&
          (first < 0.0 || frame_resent_at[event_first_frame[e] + k] < first))
        first = frame_resent_at[event_first_frame[e] + k];
    return first;
  endfunction

  task automatic read_register_delta(input logic [15:0] address, input logic [31:0] previous, input int expected,
                                     input string what);
    logic [31:0] value;
    register_read(address, value);
    check(value - previous == 32'(expected), $sformatf("%s rose by %0d, expected %0d", what, value - previous, expected));
  endtask

  // (u) a weighted bank over more than two full patterns with every event checked, switches
  // asked between events in mid-traffic, and the outcome of each kind of table write
  task automatic test_weighted();
    int e;
    bit map_right;
    int expected_map [5] = '{0, 0, 1, 0, 2};

    config_defaults();
    use_destinations(8);
    config_assign_length = 6;
    for (int i = 0; i < 6; i++) assign_table[i] = (i * 5) % 8;
    model_reset();
    table_banks_used = 1;

    // the model's interleave against the worked example, weights (3, 1, 1)
    table_length[1] = 3;
    table_weight[1][0] = 3;
    table_build_map(1);
    map_right = 1;
    for (int p = 0; p < 5; p++) if (table_map[1][p] != expected_map[p]) map_right = 0;
    check(map_right && table_period(1) == 5, "model map of the weights (3, 1, 1) is 0, 0, 1, 0, 2");
    table_reset();
    table_from_assign();

    // bank 0 as release 1.0 for events 0 to 11, bank 1 (period 32) for 12 to 79, then bank 0
    // reloaded with period 9 from event 80 to 101
    for (int i = 0; i < 102; i++) begin
      e = model.new_event(i);
      small_event(e, i + 400);
      event_spacing[e] = 5000.0;
    end
    event_spacing[11] = 80000.0;
    event_spacing[45] = 80000.0;
    event_spacing[79] = 80000.0;

    bring_up();

    // bank 1 while it is the standby bank, one weight written as 0 and one above 16
    table_entry_write(1, 0, 1, 5);
    table_entry_write(1, 1, 3, 1);
    table_entry_write(1, 2, 6, 3);
    table_entry_write(1, 3, 0, 0);
    table_entry_write(1, 4, 2, 4);
    table_entry_write(1, 5, 1, 2);
    table_entry_write(1, 6, 5, 20);
    table_length_write(1, 7);
    check(table_period(1) == 32, $sformatf("bank 1 period %0d", table_period(1)));

    // the active bank takes no weight, but a destination with its weight unchanged
    table_entry_write(0, 2, 4, 2);
    table_entry_write(0, 5, 3, 1);
    check_table_status("bank 1 loaded");

    fork
      issue_events(0, 101);
      begin
        // while the switch is pending, a second one is ignored, the standby bank takes a
        // destination but no weight or length
        wait (next_commit > 11);
        #(20000.0);
        table_switch(12);
        table_switch(12);
        table_entry_write(1, 3, 4, 1);
        table_entry_write(1, 1, 3, 2);
        table_length_write(1, 6);
        check_table_status("switch pending, map complete", 0);
        check(next_commit == 12, "table writes of the pending switch done before event 12");

        wait (next_commit > 12);
        #(8000.0);
        check_table_status("bank 1 active");
        check(table_switch_esn == event_esn[12], "the model switched at event 12");

        // bank 0 reloaded as the standby bank in mid-traffic
        table_entry_write(0, 0, 4, 2);
        table_entry_write(0, 1, 0, 2);
        table_entry_write(0, 2, 7, 1);
        table_entry_write(0, 3, 3, 3);
        table_entry_write(0, 4, 5, 1);
        table_length_write(0, 5);
        check(table_period(0) == 9, $sformatf("bank 0 period %0d", table_period(0)));

        // the weighted active bank between two events: destinations taken, weights and lengths not
        wait (next_commit > 45);
        #(20000.0);
        assign_write(2, 7);
        table_entry_write(1, 4, 4, 4);
        table_entry_write(1, 0, 1, 6);
        table_length_write(1, 5, 1);
        table_length_write(1, 5);
        check_table_status("bank 1 active after its writes");
        check(next_commit == 46, "writes to the active bank done before event 46");

        switch_between(79, 20000.0, 30000.0);
        check(next_commit == 80, "switch back asked before event 80");
        wait (next_commit > 80);
        #(8000.0);
        check_table_status("bank 0 active again");
        check(table_switch_esn == event_esn[80], "the model switched back at event 80");
      end
    join

    wait_recovered(400000.0);
    finish_traffic(200000.0, 1);
    check_table_status("after the traffic");
    check_tables("after the traffic");
    check_resend_counters();
    wait_index_empty(100000.0);
  endtask

  // (v) a core reset after a weighted load, then a release 1.0 load, and a switch asked in the
  // first core cycle after a core reset
  task automatic full_reset_switch();
    logic [31:0] value, epoch;
    register_read(REG_RUN_EPOCH, epoch);
    agents_paused = 1;
    fork
      register_write(REG_CONTROL, 32'h1 << 1);
      begin
        wait (probe_host_reset === 1'b1);
        host.hold_start = 1;
        fork
          host.write_register(TABLE_CONTROL_REGISTER, 32'h1);
          begin
            wait (probe_host_reset === 1'b0);
            host.hold_start = 0;
          end
        join
      end
    join
    host.hold_start = 0;
    check(host.transaction_start >= host_released && host.transaction_start - host_released < 13.0,
          $sformatf("QSPI transaction %0.1f ns after the host registers left reset", host.transaction_start - host_released));
    register_read(REG_RUN_EPOCH, value);
    check(value == epoch + 1, $sformatf("RUN_EPOCH %0d after full reset, was %0d", value, epoch));
  endtask

  task automatic test_weighted_reset();
    int e, differ;
    logic [31:0] value;

    config_defaults();
    use_destinations(10);
    config_assign_length = 3;
    assign_table[0] = 7;
    assign_table[1] = 2;
    assign_table[2] = 9;
    config_first_event = 1000;
    model_reset();
    table_banks_used = 1;
    table_from_assign();

    // 0 to 3 as release 1.0, 4 to 15 from weighted bank 1, 16 to 31 from weighted bank 0, then
    // after the core reset 32 to 39 as release 1.0 again, numbered from 1000 once more
    for (int i = 0; i < 32; i++) begin
      e = model.new_event(1000 + i);
      small_event(e, i + 500);
      event_spacing[e] = 5000.0;
    end
    for (int i = 0; i < 8; i++) begin
      e = model.new_event(1000 + i);
      small_event(e, i + 540);
      event_spacing[e] = 5000.0;
    end
    for (int i = 0; i < 16; i++) begin
      e = model.new_event(2000 + i);
      small_event(e, i + 560);
      event_spacing[e] = 5000.0;
    end

    bring_up();
    issue_events(0, 3);
    check(event_destination[0] == 2, $sformatf("event 1000 goes to destination %0d as release 1.0", event_destination[0]));

    table_entry_write(1, 0, 7, 3);
    table_entry_write(1, 1, 2, 1);
    table_entry_write(1, 2, 9, 2);
    table_length_write(1, 3);
    table_switch(4);
    #(20000.0);
    issue_events(4, 15);
    check_table_status("weighted bank 1 active");

    table_entry_write(0, 0, 3, 2);
    table_entry_write(0, 1, 8, 5);
    table_entry_write(0, 2, 9, 1);
    table_entry_write(0, 7, 6, 9);
    table_switch(16);
    #(20000.0);
    issue_events(16, 31);
    check_table_status("weighted bank 0 active");
    differ = 0;
    for (int i = 16; i < 32; i++) if (event_destination[i] != table_destination[0][event_number[i] % 3]) differ++;
    check(differ > 0, $sformatf("%0d of 16 events of the weighted bank 0 differ from n mod 3", differ));
    wait_recovered(300000.0);
    wait_index_empty(100000.0);
    check_store(store_checked_frames);
    check_counters(1);

    // core reset: both banks back to length 1, weight 1, destination 0, bank 0 active
    full_reset(0);
    table_reset();
    check_table_status("after the core reset");
    check_tables("after the core reset");
    restart_run();
    table_from_assign();
    check_tables("release 1.0 load after the core reset");
    issue_events(32, 39);
    check(event_destination[32] == 2, $sformatf("event 1000 after the core reset goes to destination %0d",
                                                event_destination[32]));
    wait_recovered(200000.0);
    wait_index_empty(100000.0);
    check_store(store_checked_frames);
    check_counters(0);

    // a switch asked in the first core cycle after a core reset is pending until the first
    // decision, bank 1 needing no map, and the standby bank takes a destination meanwhile
    full_reset_switch();
    table_reset();
    table_pending = 1;
    table_switch_event = 40;
    check_table_status("switch asked in the first cycle after a core reset");
    table_entry_write(1, 0, 6, 1);
    table_entry_write(1, 0, 6, 2);
    table_length_write(1, 2);
    config_first_event = 2000;
    config_first_esn = 32'h0000_0200;
    restart_run();
    table_from_assign();
    issue_events(40, 43);
    check_table_status("bank 1 active after the first event");
    for (int i = 40; i < 44; i++)
      check(event_destination[i] == 6, $sformatf("event %0d to destination %0d from bank 1", event_number[i],
                                                 event_destination[i]));

    // a release 1.0 load now goes to bank 1
    #(20000.0);
    assign_table[0] = 1;
    assign_table[1] = 4;
    assign_table[2] = 3;
    assign_table[3] = 5;
    for (int i = 0; i < 4; i++) assign_write(i, assign_table[i]);
    table_length_write(0, 4, 1);
    check(table_active == 1 && table_length[1] == 4, "ASSIGN_LENGTH wrote the active bank 1");
    issue_events(44, 55);
    wait_recovered(200000.0);
    finish_traffic(100000.0, 0);
    check_tables("at the end");
    check_resend_counters();
    wait_index_empty(100000.0);
  endtask

  // (w) whole-event requests: a fully sent event with a gap report for one of its packets too,
  // an event thrown away on arrival, a partly sent one with deferred frames still to come,
  // refusals as released, unknown and unwritten, and messages that the intake drops
  task automatic test_whole();
    int e, f, unsent;
    logic [31:0] whole_before, queued_before, refused_before, dropped_before;
    logic [31:0] unknown_esn;
    real start, granted;

    config_defaults();
    use_destinations(6);
    config_assign_length = 6;
    for (int i = 0; i < 6; i++) assign_table[i] = i;
    model_reset();

    // two rounds over destinations 0 to 5, event 8 of 12 packets, then events 12 and 13
    for (int i = 0; i < 14; i++) begin
      e = model.new_event(i);
      sized_event(e, i + 600, i == 8 ? 1000 : 300);
      event_spacing[e] = 8000.0;
    end
    event_drop[3] = 128'hF;
    auto_gap[3] = 0;
    first_limit[2] = 9;
    first_limit[5] = 0;
    auto_release[0] = 0;
    auto_release[1] = 0;

    bring_up();
    register_read(WHOLE_REQUESTS_REGISTER, whole_before);
    read_counters();
    queued_before = counters[COUNT_RANGE_QUEUED];
    refused_before = counters[COUNT_RANGE_REFUSED];
    dropped_before = counters[COUNT_MESSAGE_DROPPED];

    issue_events(0, 11);
    while (model.links_busy()) #(1000.0);
    #(60000.0);
    check(event_packets[8] == 12 && fresh_seen[2] == 9,
          $sformatf("destination 2 got %0d frames, 5 of the %0d of event 8", fresh_seen[2], event_packets[8]));

    // event 1 sent whole and packet 2 of it asked again by a gap report, event 3 thrown away,
    // event 8 sent up to packet 4
    send_whole_one(1, event_esn[1]);
    #(2000.0);
    send_gap(1, event_esn[1], 2, 2);
    send_whole_one(3, event_esn[3]);
    send_whole_one(2, event_esn[8]);
    wait_copies(1, 0, 3, 200000.0);
    wait_copies(3, 0, 3, 200000.0);
    wait_copies(8, 0, 4, 200000.0);
    #(50000.0);
    check_event_copies(1, 4, 2, "whole event 1 and a gap for its packet 2");
    check_event_copies(3, 4, -1, "whole event 3 thrown away on arrival");
    unsent = 0;
    for (int k = 0; k < 12; k++) begin
      f = event_first_frame[8] + k;
      if (frame_copies[f] != (k < 5 ? 1 : 0) || frame_seen[f] != (k < 5)) unsent++;
    end
    check(unsent == 0, $sformatf("partly sent event 8: %0d packets resent or sent beyond the 5 sent at the request",
                                 unsent));

    // events 0 to 4 released, so the tail passes them and stops at event 5, which has no packet
    // sent; event 6 is released behind it
    auto_release[1] = 1;
    send_release(0);
    start = $realtime;
    while (!(event_released[0] && event_released[1] && event_released[2] && event_released[3] && event_released[4] &&
             event_released[6]) && $realtime - start < 100000.0) #(2000.0);
    check(event_released[0] && event_released[1] && event_released[2] && event_released[3] && event_released[4] &&
          event_released[6], "events 0 to 4 and 6 released");
    issue_events(12, 13);
    start = $realtime;
    while (fresh_seen[0] < 12 && $realtime - start < 100000.0) #(1000.0);
    #(20000.0);

    unknown_esn = esn_next + 32'd40;
    whole_esn[0] = event_esn[6];
    whole_esn[1] = event_esn[7];
    whole_esn[2] = event_esn[0];
    whole_esn[3] = unknown_esn;
    whole_esn[4] = event_esn[12];
    send_whole(0, 5);
    send_whole_one(5, event_esn[5]);

    // dropped at the intake: 17 ESNs, none, and the previous epoch
    for (int i = 0; i < 17; i++) whole_esn[i] = event_esn[4];
    send_whole(4, 17);
    send_whole(4, 0);
    send_whole(4, 1, 1);
    wait_copies(12, 0, 3, 200000.0);
    #(30000.0);

    check(model.whole_refusals_with(0, event_esn[6], REFUSE_RELEASED) == 1, "whole request for a released event refused 0x01");
    check(model.whole_refusals_with(0, event_esn[7], REFUSE_UNKNOWN) == 1, "whole request for another destination's event refused 0x02");
    check(model.whole_refusals_with(0, event_esn[0], REFUSE_UNKNOWN) == 1, "whole request for an event the tail passed refused 0x02");
    check(model.whole_refusals_with(0, unknown_esn, REFUSE_UNKNOWN) == 1, "whole request for an ESN never built refused 0x02");
    check(model.whole_refusals_with(5, event_esn[5], REFUSE_UNWRITTEN) == 1, "whole request for an event with no packet sent refused 0x05");
    check(model.refusal_items(0) == 4 && model.refusal_items(5) == 1 && refusals_seen[0] == 1 && refusals_seen[5] == 1,
          $sformatf("refusal items %0d and %0d in %0d and %0d notices", model.refusal_items(0), model.refusal_items(5),
                    refusals_seen[0], refusals_seen[5]));
    for (int d = 1; d < 5; d++) check(refusals_seen[d] == 0, $sformatf("destination %0d got %0d refusal notices", d, refusals_seen[d]));
    check_event_copies(12, 4, -1, "whole event 12 beside four refused ESNs");

    read_register_delta(WHOLE_REQUESTS_REGISTER, whole_before, 5, "WHOLE_REQUESTS");
    read_counters();
    check(counters[COUNT_RANGE_QUEUED] - queued_before == 5, $sformatf("ranges queued %0d, 4 whole events and a gap",
                                                                      counters[COUNT_RANGE_QUEUED] - queued_before));
    check(counters[COUNT_RANGE_REFUSED] - refused_before == 5, $sformatf("ranges refused %0d, 5 whole events",
                                                                        counters[COUNT_RANGE_REFUSED] - refused_before));
    check(counters[COUNT_MESSAGE_DROPPED] - dropped_before == 3, $sformatf("messages dropped %0d, 3 sent",
                                                                          counters[COUNT_MESSAGE_DROPPED] - dropped_before));

    // the deferred packets of event 8 come once each, fresh
    granted = $realtime;
    send_credit(2, 32'd1000);
    send_credit(5, 32'd1000);
    auto_gap[3] = 1;
    auto_release[0] = 1;
    wait_recovered(300000.0);
    check_event_copies(8, 5, -1, "partly sent event 8");
    for (int k = 5; k < 12; k++)
      check(frame_arrival[event_first_frame[8] + k] > granted, $sformatf("event 8 packet %0d sent fresh after the credit", k));
    check_thrown_recovered();
    finish_traffic(100000.0, 1);
    check_resend_counters();
    wait_index_empty(100000.0);
  endtask

  // (x) whole-event requests and SRAM-side resets: one looked up during a reset, whose reads wait
  // for its end, one looked up in the first core cycle after a reset, and an event store-lost
  // by a reset during its writes
  real sram_reset_rise;

  always @(posedge probe_sram_reset) sram_reset_rise = $realtime;

  task automatic test_whole_sram();
    int e, tries, read_wait, unsent;
    bit read_waiting;
    logic [31:0] status;
    real start, request_end, request_length, lead, reset_length;

    config_defaults();
    use_destinations(6);
    config_assign_length = 6;
    for (int i = 0; i < 6; i++) assign_table[i] = i;
    model_reset();
    for (int i = 0; i < 12; i++) begin
      e = model.new_event(i);
      if (i == 6) for (int l = 0; l < LINKS; l++) model.set_fragment(e, l, FRAGMENT_NORMAL, MAX_FRAGMENT_BYTES, 16'(l));
      else sized_event(e, i + 650, 300);
      event_spacing[e] = 6000.0;
    end
    auto_release[0] = 0;
    auto_release[1] = 0;
    auto_release[2] = 0;

    bring_up();
    issue_events(0, 5);
    drain(200000.0);

    // reset while the largest event is written, and a request of destination 1 in it
    fork
      issue_events(6, 6);
      begin
        wait (next_commit > 6);
        start = $realtime;
        while (!frame_seen[event_first_frame[6]] && $realtime - start < 200000.0) #(10.0);
        fork
          sram_reset_first_access();
          begin
            wait (probe_sram_reset === 1'b1);
            send_whole_one(1, event_esn[1]);
            request_end = transmit_end[1];
            request_length = transmit_end[1] - transmit_start[1];
          end
          begin
            wait (probe_sram_reset === 1'b1);
            wait (probe_sram_reset === 1'b0);
            read_waiting = probe_read_valid === 1'b1;
            read_wait = 0;
            while (!(probe_read_valid === 1'b1 && probe_read_ready === 1'b1) && read_wait < 10000) begin
              @(posedge probe_core_clock);
              read_wait++;
            end
          end
        join
      end
    join
    reset_length = sram_released - sram_reset_rise;
    $display("%t sram reset of %0.1f us; request looked up %0.1f us into it; store read taken %0d cycles after it, waiting at the release %0d",
             $realtime, reset_length / 1000.0, (whole_item_time[1] - sram_reset_rise) / 1000.0, read_wait, read_waiting);
    check(sram_write_waiting, "a store write was waiting when the sram reset ended");
    check(whole_item_time[1] > sram_reset_rise && whole_item_time[1] < sram_released,
          "the whole-event request was looked up during the sram reset");
    check(read_waiting && read_wait < 10000, "its store read waited for the end of the sram reset");
    check(whole_reads_in_reset == 0, $sformatf("store took %0d reads while its sram side was in reset", whole_reads_in_reset));
    wait_copies(1, 0, 3, 200000.0);
    check(first_resent(1) > sram_released, "event 1 resent after the sram reset");

    // The largest event had writes in flight, so its request is refused as store lost, up to its
    // last packet sent. Its deferred packets are passed over unsent and count as sent, so the
    // refusal names every packet and lets the destination give up those it lacks.
    while (model.links_busy()) #(1000.0);
    #(100000.0);
    unsent = 0;
    for (int k = 0; k < int'(event_packets[6]); k++) if (!frame_seen[event_first_frame[6] + k]) unsent++;
    send_whole_one(0, event_esn[6]);
    #(30000.0);
    check(model.whole_refusals_with(0, event_esn[6], REFUSE_STORE_LOST, 16'(event_packets[6] - 1)) == 1,
          $sformatf("whole request for the event written across the sram reset refused 0x03, packets 0 to %0d",
                    event_packets[6] - 1));
    drain(100000.0);

    // Requests of destination 2 timed to leave the intake in the first core cycle after a reset,
    // from the length of the first reset and the intake's delay of the first request. The
    // crossing from the receive clock moves that delay by a cycle, so a miss is corrected and
    // tried again.
    lead = whole_item_time[1] - request_end;
    agents_paused = 1;
    for (tries = 1; tries <= 4; tries++) begin
      fork
        register_write(REG_CONTROL, 32'h1 | (32'h1 << 4));
        begin
          wait (probe_sram_reset === 1'b1);
          #(reset_length - lead - request_length);
          send_whole_one(2, event_esn[2]);
        end
      join
      wait (probe_sram_reset === 1'b0);
      #(20000.0);
      $display("%t request %0d looked up in core cycle %0d after the sram reset", $realtime, tries, whole_item_cycle[2]);
      if (whole_item_cycle[2] == 1) break;
      lead = lead + whole_item_time[2] - sram_released - 1000.0 / 75.0;
    end
    agents_paused = 0;
    check(whole_item_cycle[2] == 1, $sformatf("a whole-event request looked up in the first core cycle after an sram reset (%0d tries)", tries));
    start = $realtime;
    while (frame_copies[event_first_frame[2] + event_packets[2] - 1] < (tries > 4 ? 4 : tries) &&
           $realtime - start < 200000.0) #(1000.0);
    #(30000.0);
    check_event_copies(1, 4, -1, "whole event 1 looked up in the sram reset");
    for (int k = 0; k < int'(event_packets[2]); k++)
      check(frame_copies[event_first_frame[2] + k] == (tries > 4 ? 4 : tries),
            $sformatf("event 2 packet %0d resent %0d times for %0d requests", k, frame_copies[event_first_frame[2] + k],
                      tries > 4 ? 4 : tries));

    auto_release[0] = 1;
    auto_release[1] = 1;
    auto_release[2] = 1;
    issue_events(7, 11);
    wait_recovered(300000.0);
    register_read(REG_INTERRUPT_STATUS, status);
    register_write(REG_INTERRUPT_STATUS, status);
    finish_traffic(100000.0, 1);
    check_resend_counters(0);
    check(counters[COUNT_FRAME_DEFERRED] - counters[COUNT_FRAME_FETCHED] == unsent,
          $sformatf("%0d frames deferred, %0d fetched, %0d of the store-lost event passed over", counters[COUNT_FRAME_DEFERRED],
                    counters[COUNT_FRAME_FETCHED], unsent));
    wait_index_empty(150000.0);
  endtask

  // (y) U-3: at full fresh load of the largest events, destination 0 loses its event E whole
  // and packet 3 of its next event, then asks for E by a whole-event request and for the packet
  // by a gap report. The first resent byte of each must leave within 100 us of its message.
  task automatic u3_latency(input int mtu);
    int e, lost;
    real whole_end, gap_end, start;
    logic [31:0] previous;

    config_defaults();
    use_destinations(6);
    config_assign_length = 6;
    for (int i = 0; i < 6; i++) assign_table[i] = i;
    config_mtu = mtu;
    model_reset();
    for (int i = 0; i < 11; i++) begin
      e = model.new_event(i);
      for (int l = 0; l < LINKS; l++) model.set_fragment(e, l, FRAGMENT_NORMAL, MAX_FRAGMENT_BYTES, 16'(i * 16 + l));
      event_spacing[e] = 0.0;
    end
    event_drop[0] = '1;
    event_drop[6] = 128'b1000;
    auto_gap[0] = 0;
    auto_release[0] = 0;

    bring_up();
    register_read(WHOLE_REQUESTS_REGISTER, previous);
    fork
      issue_events(0, 10);
      begin
        wait (next_commit > 6);
        lost = event_first_frame[6] + 3;
        start = $realtime;
        while (!frame_seen[lost + 1] && $realtime - start < 900000.0) #(100.0);
        check(frame_seen[lost + 1], "destination 0 got packet 4 of its second event");
        check(model.links_busy(), "fresh events still arriving when the messages are sent");
        whole_esn[0] = event_esn[0];
        send_whole(0, 1);
        whole_end = transmit_end[0];
        #(1000.0);
        send_gap(0, event_esn[6], 3, 3);
        gap_end = transmit_end[0];
        start = $realtime;
        while ((first_resent(0) < 0.0 || frame_resent_at[lost] < 0.0) && $realtime - start < 500000.0) #(1000.0);
        $display("%t MTU %0d: first resent byte %0.1f us after the whole-event request for ESN %h (%0d packets), %0.1f us after the gap report",
                 $realtime, mtu, (first_resent(0) - whole_end) / 1000.0, event_esn[0], event_packets[0],
                 (frame_resent_at[lost] - gap_end) / 1000.0);
        check(first_resent(0) > whole_end && first_resent(0) - whole_end < 100000.0,
              $sformatf("whole-event request answered %0.1f us after it arrived", (first_resent(0) - whole_end) / 1000.0));
        check(frame_resent_at[lost] > gap_end && frame_resent_at[lost] - gap_end < 100000.0,
              $sformatf("gap report behind it answered %0.1f us after it arrived", (frame_resent_at[lost] - gap_end) / 1000.0));
        check(model.links_busy(), "fresh events still arriving when both are answered");
      end
    join
    wait_copies(0, 0, event_packets[0] - 1, 800000.0);
    auto_gap[0] = 1;
    auto_release[0] = 1;
    wait_recovered(800000.0);
    check_event_copies(0, event_packets[0], -1, "whole event lost on arrival");
    check_event_copies(6, 0, 3, "packet 3 of the next event");
    finish_traffic(400000.0, 1);
    check_resend_counters();
    read_register_delta(WHOLE_REQUESTS_REGISTER, previous, 1, "WHOLE_REQUESTS");
    wait_index_empty(200000.0);
  endtask

  // Replay of the release protocol scenarios in tests/cases/protocol, one per run
  // (+test=scenario_NAME). Holding store acknowledgements or read data has no counterpart at the
  // pins, so those steps force the store's acknowledgement pop and the framer's read data ready
  // low. Every observation is taken at the pins by the destination models. Icarus cannot force a
  // variable that has a continuous assignment, so the holds are left to Verilator.
`ifdef EVB_STAND_IN
  `define SCENARIO_NO_PROBES
`elsif EVB_GATE_LEVEL
  `define SCENARIO_NO_PROBES
`elsif VERILATOR
`else
  `define SCENARIO_NO_PROBES
`endif

  localparam real SCENARIO_EXPECT_LIMIT = 500000.0;
  localparam real SCENARIO_NEVER_SETTLE = 50000.0;
  localparam int SCENARIO_EVENTS = 64;

  int scenario_events [SCENARIO_EVENTS];  // scenario event number to model event
  int scenario_event_count;
  int scenario_written [INDEX_ENTRIES];   // store acknowledgements per index slot
  string scenario_keys [$];               // observations, and how often expect lines took them
  int scenario_taken [$];
  string scenario_nevers [$];
  bit scenario_never_global [$];          // placed before the first step, so held to the end
  string scenario_words [$];              // the line being replayed, in words
  string scenario_name;
  bit scenario_stale;
  int scenario_expects;
  int scenario_packets;

`ifndef SCENARIO_NO_PROBES
  always @(posedge probe_core_clock)
    if (dut.written_valid === 1'b1) scenario_written[dut.written_slot]++;
`endif

  function automatic int scenario_number(input string text);
    string digits;
    if (text.len() > 2 && text.substr(0, 1) == "0x") begin
      digits = text.substr(2, text.len() - 1);
      return digits.atohex();
    end
    return text.atoi();
  endfunction

  function automatic real scenario_time(input string text);
    int digits = 0;
    string unit, value;
    while (digits < text.len() && ((text[digits] >= "0" && text[digits] <= "9") || text[digits] == ".")) digits++;
    unit = text.substr(digits, text.len() - 1);
    value = text.substr(0, digits - 1);
    if (unit == "ms") return value.atoreal() * 1.0e6;
    if (unit == "us") return value.atoreal() * 1.0e3;
    if (unit == "ns") return value.atoreal();
    check(0, $sformatf("%s: time %s has no unit ms, us or ns", scenario_name, text));
    return 0.0;
  endfunction

  function automatic int scenario_used(input string key);
    foreach (scenario_keys[i]) if (scenario_keys[i] == key) return i;
    scenario_keys.push_back(key);
    scenario_taken.push_back(0);
    return scenario_keys.size() - 1;
  endfunction

  // model event of a scenario event, -1 if it has not been issued
  function automatic int scenario_event(input string text);
    int number = scenario_number(text);
    if (number < 0 || number >= scenario_event_count) return -1;
    if (next_commit <= scenario_events[number]) return -1;
    return scenario_events[number];
  endfunction

  // E.K as the scenario event E and the packet K
  function automatic int scenario_dot(input string text);
    for (int i = 0; i < text.len(); i++) if (text[i] == ".") return i;
    check(0, $sformatf("%s: %s is not a packet E.K", scenario_name, text));
    return 0;
  endfunction

  // model frame of E.K, -1 if the event has not been issued
  function automatic int scenario_frame(input string text);
    int dot, e, packet;
    dot = scenario_dot(text);
    e = scenario_event(text.substr(0, dot - 1));
    packet = scenario_number(text.substr(dot + 1, text.len() - 1));
    if (e < 0) return -1;
    if (packet >= int'(event_packets[e])) begin
      check(0, $sformatf("%s: %s names a packet beyond the %0d of its event", scenario_name, text, event_packets[e]));
      return -1;
    end
    return event_first_frame[e] + packet;
  endfunction

  function automatic logic [31:0] scenario_esn(input string text);
    int e = scenario_event(text);
    check(e >= 0, $sformatf("%s: event %s named before it is issued", scenario_name, text));
    return e >= 0 ? event_esn[e] : 32'h0;
  endfunction

  function automatic logic [7:0] scenario_reason(input string text);
    case (text)
      "released": return REFUSE_RELEASED;
      "unknown": return REFUSE_UNKNOWN;
      "store-lost": return REFUSE_STORE_LOST;
      "unwritten": return REFUSE_UNWRITTEN;
      default: check(0, $sformatf("%s: unknown refusal reason %s", scenario_name, text));
    endcase
    return 8'h00;
  endfunction

  function automatic void scenario_split(input string line);
    string word = "";
    scenario_words = {};
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") break;
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0) scenario_words.push_back(word);
        word = "";
      end else begin
        word = {word, $sformatf("%c", line[i])};
      end
    end
    if (word.len() > 0) scenario_words.push_back(word);
  endfunction

  function automatic string scenario_join(input int from);
    string text = "";
    for (int i = from; i < scenario_words.size(); i++) text = i == from ? scenario_words[i] : {text, " ", scenario_words[i]};
    return text;
  endfunction

  function automatic string scenario_word(input int index);
    if (index < scenario_words.size()) return scenario_words[index];
    return "";
  endfunction

  // How often the observation in the words from "from" on has happened so far. Every one is a
  // count that only grows.
  function automatic int scenario_count(input int from);
    int f, count, size;
    logic [31:0] esn;
    string kind;
    count = 0;
    size = scenario_words.size() - from;
    kind = scenario_word(from);
    case (kind)
      "frame": begin
        f = scenario_frame(scenario_word(from + 1));
        return f >= 0 && frame_seen[f] ? 1 : 0;
      end
      "resend": begin
        f = scenario_frame(scenario_word(from + 1));
        return f >= 0 ? frame_copies[f] : 0;
      end
      "refusal": begin
        if (size != 6 || scenario_event(scenario_word(from + 2)) < 0) return 0;
        esn = event_esn[scenario_event(scenario_word(from + 2))];
        for (int i = 0; i < notice_count; i++)
          if (!notice_is_status[i] && notice_destination[i] == scenario_number(scenario_word(from + 1)) &&
              notice_esn[i] == esn && notice_first[i] == 16'(scenario_number(scenario_word(from + 3))) &&
              notice_last[i] == 16'(scenario_number(scenario_word(from + 4))) &&
              notice_reason[i] == scenario_reason(scenario_word(from + 5))) count++;
        return count;
      end
      "status": begin
        if (size != 3 || scenario_event(scenario_word(from + 2)) < 0) return 0;
        esn = event_esn[scenario_event(scenario_word(from + 2))];
        for (int i = 0; i < notice_count; i++)
          if (notice_is_status[i] && notice_destination[i] == scenario_number(scenario_word(from + 1)) &&
              notice_esn[i] == esn) count++;
        return count;
      end
      "frames": begin
        if (size != 5 || scenario_word(from + 1) != "to" || scenario_word(from + 3) != "above") begin
          check(0, $sformatf("%s: unparsed observation %s", scenario_name, scenario_join(from)));
          return 0;
        end
        return fresh_seen[scenario_number(scenario_word(from + 2))] > scenario_number(scenario_word(from + 4)) ? 1 : 0;
      end
      default: check(0, $sformatf("%s: unknown observation %s", scenario_name, scenario_join(from)));
    endcase
    return 0;
  endfunction

  // expect line in scenario_words
  task automatic scenario_expect();
    string key;
    real start;
    int first, second, row;
    logic [31:0] value, wanted;
    key = scenario_join(1);
    start = $realtime;
    scenario_expects++;
    if (scenario_words.size() == 3 && scenario_words[1] == "index") begin
      wanted = 32'(scenario_number(scenario_words[2]));
      value = 32'hFFFF_FFFF;
      while (value != wanted && $realtime - start < SCENARIO_EXPECT_LIMIT) begin
        register_read(REG_INDEX_USED, value);
        if (value != wanted) #(2000.0);
      end
      check(value == wanted, $sformatf("%s: expect %s, INDEX_USED reads %0d", scenario_name, key, value));
      $display("%t %s: %s", $realtime, scenario_name, key);
      return;
    end
    if (scenario_words.size() == 4 && scenario_words[1] == "after") begin
      first = scenario_frame(scenario_words[2]);
      second = scenario_frame(scenario_words[3]);
      while (!(first >= 0 && second >= 0 && frame_seen[first] && frame_seen[second]) &&
             $realtime - start < SCENARIO_EXPECT_LIMIT) begin
        #(1000.0);
        first = scenario_frame(scenario_words[2]);
        second = scenario_frame(scenario_words[3]);
      end
      check(first >= 0 && second >= 0 && frame_seen[first] && frame_seen[second] &&
            frame_arrival[first] < frame_arrival[second], $sformatf("%s: expect %s", scenario_name, key));
      return;
    end
    row = scenario_used(key);
    while (scenario_count(1) <= scenario_taken[row] && $realtime - start < SCENARIO_EXPECT_LIMIT) #(1000.0);
    check(scenario_count(1) > scenario_taken[row],
          $sformatf("%s: expect %s within %0.0f us (seen %0d times, %0d expected before)", scenario_name, key,
                    SCENARIO_EXPECT_LIMIT / 1000.0, scenario_count(1), scenario_taken[row]));
    $display("%t %s: %s", $realtime, scenario_name, key);
    scenario_taken[row]++;
  endtask

  // A never line holds until the next other step, and for SCENARIO_NEVER_SETTLE at least, since
  // the design answers some time after the step that the model takes at once.
  task automatic scenario_close_nevers(input bit final_close);
    int open, row;
    string kept [$];
    bit kept_global [$];
    open = 0;
    foreach (scenario_nevers[i]) if (final_close || !scenario_never_global[i]) open++;
    if (open == 0) return;
    #(SCENARIO_NEVER_SETTLE);
    foreach (scenario_nevers[i]) begin
      if (scenario_never_global[i] && !final_close) begin
        kept.push_back(scenario_nevers[i]);
        kept_global.push_back(1'b1);
        continue;
      end
      scenario_split(scenario_nevers[i]);
      row = scenario_used(scenario_nevers[i]);
      check(scenario_count(0) <= scenario_taken[row],
            $sformatf("%s: never %s (seen %0d times, %0d expected)", scenario_name, scenario_nevers[i], scenario_count(0),
                      scenario_taken[row]));
    end
    scenario_nevers = kept;
    scenario_never_global = kept_global;
  endtask

  // Control messages from the scenario, with the previous run epoch after an "old epoch" line
  task automatic scenario_release(input int destination, input logic [31:0] esn, input bit single);
    logic [7:0] epoch;
    epoch = scenario_stale ? config_run_epoch - 8'd1 : config_run_epoch;
    acquire_messages();
    release_mark = single ? mark_sent[destination] : esn;
    release_singles = single ? 1 : 0;
    release_single[0] = esn;
    model.build_release(destination, epoch);
    if (!scenario_stale) model.release_taken(destination, $realtime);
    phy_send(destination_port[destination]);
    message_lock = 0;
  endtask

  task automatic scenario_gap(input int destination, input logic [31:0] esn, input int first, input int last);
    acquire_messages();
    gap_esn[0] = esn;
    gap_first[0] = 16'(first);
    gap_last[0] = 16'(last);
    model.build_gap_report(destination, 1, scenario_stale ? config_run_epoch - 8'd1 : config_run_epoch);
    phy_send(destination_port[destination]);
    message_lock = 0;
  endtask

  // Store acknowledgements held from the one after packet K of event E on. The packet is passed
  // in scenario_hold_packet, because the forked call would see its argument only once the
  // replay has moved on to the next line.
  string scenario_hold_packet;

  task automatic scenario_hold_store_after();
`ifdef SCENARIO_NO_PROBES
    check(0, $sformatf("%s: hold store needs the store's signals", scenario_name));
`else
    int dot, e, slot, count;
    string packet;
    packet = scenario_hold_packet;
    dot = scenario_dot(packet);
    e = scenario_events[scenario_number(packet.substr(0, dot - 1)) % SCENARIO_EVENTS];
    count = scenario_number(packet.substr(dot + 1, packet.len() - 1)) + 1;
    wait (next_commit > e);
    slot = int'(event_esn[e] % INDEX_ENTRIES);
    while (scenario_written[slot] < count) @(posedge probe_core_clock);
    force dut.store.ack_pop = 1'b0;
    $display("%t %s: store acknowledgements held after %s", $realtime, scenario_name, packet);
`endif
  endtask

  // step line in scenario_words
  task automatic scenario_step();
    string step, first, second;
    int e, dot;
    real start;
    step = scenario_join(0);
    first = scenario_word(1);
    second = scenario_word(2);
    case (scenario_words[0])
      "event": begin
        e = scenario_number(first) < scenario_event_count ? scenario_events[scenario_number(first)] : -1;
        check(e == next_commit, $sformatf("%s: events must be issued in order (%s)", scenario_name, step));
        issue_events(e, e);
        check(int'(event_destination[e]) == scenario_number(second) && int'(event_packets[e]) == scenario_packets,
              $sformatf("%s: event %s to destination %0d with %0d packets", scenario_name, first,
                        event_destination[e], event_packets[e]));
        start = $realtime;
        while (model.links_busy() && $realtime - start < 100000.0) #(1000.0);
        #(20000.0);
      end
      "hold": begin
`ifdef SCENARIO_NO_PROBES
        check(0, $sformatf("%s: %s needs the design's signals", scenario_name, step));
`else
        if (scenario_words.size() == 4 && first == "store" && second == "after") begin
          scenario_hold_packet = scenario_word(3);
          fork
            scenario_hold_store_after();
          join_none
        end else if (step == "hold store") begin
          force dut.store.ack_pop = 1'b0;
        end else if (step == "hold read") begin
          force dut.framer.read_data_ready = 1'b0;
        end else begin
          check(0, $sformatf("%s: unknown step %s", scenario_name, step));
        end
`endif
      end
      "release": begin
`ifdef SCENARIO_NO_PROBES
        check(0, $sformatf("%s: %s needs the design's signals", scenario_name, step));
`else
        if (step == "release store") release dut.store.ack_pop;
        else if (step == "release read") release dut.framer.read_data_ready;
        else check(0, $sformatf("%s: unknown step %s", scenario_name, step));
`endif
      end
      // the reset ends a hold of the store, whose acknowledgements are lost with their writes
      "sram": begin
        fork
          register_write(REG_CONTROL, 32'h1 | (32'h1 << 4));
          begin
            wait (probe_sram_reset === 1'b1);
            wait (probe_sram_reset === 1'b0);
          end
        join
`ifndef SCENARIO_NO_PROBES
        release dut.store.ack_pop;
`endif
        #(10000.0);
      end
      "lose": begin
        if (first == "all") begin
          drop_all[scenario_number(second)] = 1;
        end else begin
          dot = scenario_dot(first);
          e = scenario_events[scenario_number(first.substr(0, dot - 1)) % SCENARIO_EVENTS];
          if (next_commit > e) frame_drop[event_first_frame[e] + scenario_number(first.substr(dot + 1, first.len() - 1))] = 1;
          else event_drop[e][scenario_number(first.substr(dot + 1, first.len() - 1))] = 1'b1;
        end
      end
      "keep": drop_all[scenario_number(second)] = 0;
      "credit": begin
        send_credit(scenario_number(first), 32'(scenario_number(second)), scenario_stale);
        scenario_stale = 0;
      end
      "whole": begin
        whole_esn[0] = scenario_esn(second);
        send_whole(scenario_number(first), 1, scenario_stale);
        scenario_stale = 0;
      end
      "gap": begin
        scenario_gap(scenario_number(first), scenario_esn(second), scenario_number(scenario_word(3)),
                     scenario_number(scenario_word(4)));
        scenario_stale = 0;
      end
      "single", "mark": begin
        scenario_release(scenario_number(first), scenario_esn(second), scenario_words[0] == "single");
        scenario_stale = 0;
      end
      "old": scenario_stale = 1;
      default: check(0, $sformatf("%s: step %s cannot be replayed at the pins", scenario_name, step));
    endcase
    $display("%t %s: %s", $realtime, scenario_name, step);
  endtask

  task automatic test_scenario();
    int file, e, destinations, events, length;
    string line, folder, lines [$];
    bit started;

    // +scenario_dir=DIR reads a copy of the files elsewhere, to see a check fail on an edited one
    scenario_name = test_name.substr(9, test_name.len() - 1);
    if (!$value$plusargs("scenario_dir=%s", folder)) folder = "tests/cases/protocol";
    file = $fopen({folder, "/", scenario_name, ".txt"}, "r");
    if (file == 0) begin
      check(0, {scenario_name, ": scenario file not found"});
      return;
    end
    while ($fgets(line, file)) lines.push_back(line);
    $fclose(file);

    // events and set-up first, since the assign table is loaded before the run
    config_defaults();
    config_first_esn = 32'h0000_0FFE;
    destinations = 1;
    events = 0;
    foreach (lines[i]) begin
      scenario_split(lines[i]);
      if (scenario_words.size() == 3 && scenario_words[0] == "event") begin
        if (scenario_number(scenario_words[1]) != events || events >= SCENARIO_EVENTS)
          check(0, $sformatf("%s: events must be numbered 0, 1, ... up to %0d", scenario_name, SCENARIO_EVENTS - 1));
        assign_table[events] = scenario_number(scenario_words[2]);
        if (scenario_number(scenario_words[2]) + 1 > destinations) destinations = scenario_number(scenario_words[2]) + 1;
        events++;
      end
    end
    config_assign_length = events > 0 ? events : 1;
    use_destinations(destinations);
    for (int d = 0; d < destinations; d++) destination_port[d] = 0;
    model_reset();
    scenario_packets = 2;
    foreach (lines[i]) begin
      scenario_split(lines[i]);
      if (scenario_words.size() == 0 || scenario_words[0] != "setup") continue;
      if (scenario_words.size() == 4 && scenario_words[1] == "credit")
        first_limit[scenario_number(scenario_words[2])] = 32'(scenario_number(scenario_words[3]));
      else if (scenario_words.size() == 3 && scenario_words[1] == "packets")
        scenario_packets = scenario_number(scenario_words[2]);
      else
        check(0, $sformatf("%s: set-up %s not replayed", scenario_name, scenario_join(1)));
    end

    // every link carries an equal fragment, sized for half a packet in the last one
    length = ((2 * scenario_packets - 1) * int'(chunk_bytes(11'(config_mtu))) / 2 - EVENT_HEADER_BYTES) / LINKS
             - FRAGMENT_HEADER_BYTES;
    length = length / 8 * 8;
    for (int i = 0; i < events && i < SCENARIO_EVENTS; i++) begin
      e = model.new_event(i);
      sized_event(e, i + 700, length);
      event_spacing[e] = 0.0;
      scenario_events[i] = e;
    end
    scenario_event_count = events;

    power_up();
    configure();
    start_run();
    wait_links_ready(align_time);

    started = 0;
    foreach (lines[i]) begin
      scenario_split(lines[i]);
      if (scenario_words.size() == 0 || scenario_words[0] == "setup") continue;
      if (scenario_words[0] == "expect") begin
        scenario_expect();
      end else if (scenario_words[0] == "never") begin
        scenario_nevers.push_back(scenario_join(1));
        scenario_never_global.push_back(!started);
      end else if (scenario_words[0] == "wait") begin
        #(scenario_time(scenario_word(1)));
      end else begin
        scenario_close_nevers(0);
        started = 1;
        scenario_split(lines[i]);
        scenario_step();
      end
    end
    scenario_close_nevers(1);
    check(scenario_expects > 0, $sformatf("%s: %0d expect lines", scenario_name, scenario_expects));
  endtask

  // Test selection and time-out
  bit tests_ready, test_known;
  string test_names [30] = '{"smoke", "drift", "errors", "largest", "wrap", "resets", "mtu576", "resend", "release",
                            "credit", "deferral", "status", "sram_reset", "outage", "dr4", "epoch", "disable", "egress",
                            "first_cycle", "backlog", "weighted", "weighted_reset", "whole", "whole_sram", "u3_mtu1500",
                            "u3_mtu576", "outage_aligned", "outage_core_reset", "rxc_core_reset", "detector_late"};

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

    test_known = 0;
    foreach (test_names[i]) if (test_name == test_names[i]) test_known = 1;
    if (test_name.len() > 9 && test_name.substr(0, 8) == "scenario_") test_known = 1;
    if (!test_known) begin
      check(0, $sformatf("unknown test %s", test_name));
      finish_test();
    end
    tests_ready = 1;
  end

  // Each test runs in a process of its own. Verilator inlines every task into its process, and
  // one process holding all of them made a single C++ function too large to compile in time.
  initial begin
    wait (tests_ready);
    if (test_name == "smoke") begin
      test_smoke();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "drift") begin
      test_drift();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "errors") begin
      test_errors();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "largest") begin
      test_largest();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "wrap") begin
      test_wrap();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "resets") begin
      test_resets();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "mtu576") begin
      test_mtu576();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "resend") begin
      test_resend();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "release") begin
      test_release();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "credit") begin
      test_credit();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "deferral") begin
      test_deferral();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "status") begin
      test_status();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "sram_reset") begin
      test_sram_reset();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "outage") begin
      test_outage();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "dr4") begin
      test_dr4();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "epoch") begin
      test_epoch();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "disable") begin
      test_disable();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "egress") begin
      test_egress();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "first_cycle") begin
      test_first_cycle();
      finish_test();
    end
  end


  initial begin
    wait (tests_ready);
    if (test_name == "backlog") begin
      test_backlog();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "weighted") begin
      test_weighted();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "weighted_reset") begin
      test_weighted_reset();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "whole") begin
      test_whole();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "whole_sram") begin
      test_whole_sram();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "u3_mtu1500") begin
      u3_latency(1500);
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "u3_mtu576") begin
      u3_latency(576);
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "outage_aligned") begin
      test_outage_aligned();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "outage_core_reset") begin
      test_outage_core_reset();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "rxc_core_reset") begin
      test_rxc_core_reset();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name == "detector_late") begin
      test_detector_late();
      finish_test();
    end
  end

  initial begin
    wait (tests_ready);
    if (test_name.len() > 9 && test_name.substr(0, 8) == "scenario_") begin
      test_scenario();
      finish_test();
    end
  end

  initial begin
    #1;
    #(timeout_us * 1000.0);
    timed_out = 1;
    check(0, $sformatf("time-out after %0.0f us", timeout_us));
    finish_test();
  end

endmodule
