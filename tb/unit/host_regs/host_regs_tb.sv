// Unit testbench of host_regs
`timescale 1ns / 1ps
module host_regs_tb #(
  parameter bit RESET_COPIES = 1'b0
);
  import evb_pkg::*;

  logic clk = 0;
  always #6.667 clk = !clk;
  logic reset = 1;

  // QSPI bus with a pull-up
  logic qspi_sck = 0, qspi_cs_n = 1;
  logic [3:0] host_io = '0;
  logic host_oe = 0;
  logic [3:0] qspi_io_out, qspi_io_oe, qspi_io;
  assign qspi_io = host_oe ? host_io : (qspi_io_oe == 4'hF ? qspi_io_out : 4'hF);

  logic mdc, mdio_out, mdio_oe, mdio_in;
  logic phy_drive = 0, phy_value = 1;
  assign mdio_in = mdio_oe ? mdio_out : phy_drive ? phy_value : 1'b1;

  evb_config_t config_out;
  logic table_write_valid;
  table_write_t table_write;
  logic full_reset_request, sram_reset_request;
  logic [1:0] link_reset_request;
  logic [PORTS-1:0] tx_reset_request, rx_reset_request;
  logic host_interrupt_n;
  logic [31:0] status = '0;
  logic [12:0] index_used = 13'd1234;
  logic [STORE_ADDR_W:0] store_used = 22'h2A_5A5A;
  logic [DEFERRED_W-1:0] deferred_events = 13'h0C3A;
  logic [31:0] resume_event = 32'hDEAD_0001;
  logic [31:0] outage_cycles = 32'h0000_BEEF;
  logic [LINKS-1:0][6:0] delay_tap;
  logic [COUNTERS-1:0] count_pulses = '0;
  logic [LINKS-1:0] link_aligned = 16'hF0A5, link_wait_set = 16'h0FF3;

  for (genvar n = 0; n < LINKS; n++) begin : g_tap
    assign delay_tap[n] = 7'(3 * n + 1);
  end

  host_regs #(.RESET_COPIES(RESET_COPIES)) dut (
    .clk, .reset,
    .qspi_sck, .qspi_cs_n, .qspi_io_in(qspi_io), .qspi_io_out, .qspi_io_oe,
    .mdc, .mdio_in, .mdio_out, .mdio_oe,
    .config_out, .table_write_valid, .table_write,
    .full_reset_request, .sram_reset_request, .link_reset_request, .tx_reset_request, .rx_reset_request,
    .host_interrupt_n,
    .status, .index_used, .store_used, .deferred_events, .resume_event, .outage_cycles, .delay_tap,
    .link_aligned, .link_wait_set,
    .table_length(), .table_weighted(), .table_switch_request(),
    .table_status('0), .switch_esn(32'd0), .switch_taken(1'b0), .count_whole_request(1'b0),
    .count_pulses
  );

  int passed = 0, failed = 0;
  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // With the copies built, the sub-blocks enter and leave reset two edges after the reset input,
  // as every core unit does in the device. unit_reset is that view, made here rather than taken
  // from the design, so that a broken copy shows up.
  logic [1:0] reset_late = '1;
  always @(posedge clk) reset_late <= {reset_late[0], reset};

  function automatic bit unit_reset();
    return RESET_COPIES ? reset_late[1] : reset;
  endfunction

  task automatic wait_unit_reset(input bit level);
    if (RESET_COPIES) while (reset_late[1] != level) @(negedge clk);
  endtask

  // every sub-block reset against unit_reset
  int copy_mismatches = 0, unit_resets = 0, edges = 0;
  logic unit_reset_before = 1;
  always @(posedge clk) begin
    edges++;
    if (edges > 2) begin
      if ({dut.bus_reset, dut.config_reset, dut.address_reset, dut.counter_reset} !== {4{unit_reset()}}) begin
        if (copy_mismatches < 5) $display("FAIL %0t: sub-block resets %b, expected %b", $time,
          {dut.bus_reset, dut.config_reset, dut.address_reset, dut.counter_reset}, {4{unit_reset()}});
        copy_mismatches++;
      end
      if (unit_reset() && !unit_reset_before) unit_resets++;
      unit_reset_before <= unit_reset();
    end
  end

  // QSPI host, 12.5 MHz
  real HALF = 40.0;                // 12.5 MHz
  int contention = 0;
  always @(posedge qspi_sck) if (host_oe && qspi_io_oe != 0) contention++;

  task automatic nibble_out(input logic [3:0] value);
    host_io = value;
    #(HALF) qspi_sck = 1;
    #(HALF) qspi_sck = 0;
  endtask

  task automatic header(input logic [7:0] opcode, input logic [15:0] address);
    qspi_cs_n = 0;
    host_oe = 1;
    #(HALF);
    nibble_out(opcode[7:4]);
    nibble_out(opcode[3:0]);
    for (int i = 3; i >= 0; i--) nibble_out(address[4*i +: 4]);
  endtask

  task automatic finish_transaction();
    host_oe = 0;
    #(HALF) qspi_cs_n = 1;
    #(4 * HALF);
  endtask

  task automatic qspi_raw(input logic [3:0] nibbles[$]);
    qspi_cs_n = 0;
    host_oe = 1;
    #(HALF);
    foreach (nibbles[i]) nibble_out(nibbles[i]);
    finish_transaction();
  endtask

  task automatic qspi_write(input logic [15:0] address, input logic [31:0] values[$], input int nibbles_cut = 0);
    header(8'h02, address);
    foreach (values[r])
      for (int i = 7; i >= 0; i--)
        if (!(r == values.size() - 1 && i < nibbles_cut)) nibble_out(values[r][4*i +: 4]);
    finish_transaction();
  endtask

  task automatic qspi_read(input logic [15:0] address, input int count, output logic [31:0] values[$]);
    header(8'h03, address);
    host_oe = 0;
    repeat (4) begin
      #(HALF) qspi_sck = 1;
      #(HALF) qspi_sck = 0;
    end
    values = {};
    for (int r = 0; r < count; r++) begin
      logic [31:0] value;
      for (int i = 7; i >= 0; i--) begin
        #(HALF) qspi_sck = 1;
        value[4*i +: 4] = qspi_io;
        #(HALF) qspi_sck = 0;
      end
      values.push_back(value);
    end
    finish_transaction();
  endtask


  logic [31:0] got[$];
  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input string name);
    qspi_read(address, 1, got);
    check(got[0] === value, $sformatf("%s at %04h reads %08h, expected %08h", name, address, got[0], value));
  endtask

  task automatic write1(input logic [15:0] address, input logic [31:0] value);
    qspi_write(address, '{value});
  endtask

  // pulse monitors
  int full_resets = 0, sram_resets = 0, link_resets[2], tx_resets[PORTS], rx_resets[PORTS], loads = 0;
  int table_writes = 0;
  table_write_t last_table_write;
  always @(negedge clk) begin
    full_resets += int'(full_reset_request);
    sram_resets += int'(sram_reset_request);
    for (int i = 0; i < 2; i++) link_resets[i] += int'(link_reset_request[i]);
    for (int p = 0; p < PORTS; p++) begin
      tx_resets[p] += int'(tx_reset_request[p]);
      rx_resets[p] += int'(rx_reset_request[p]);
    end
    loads += int'(config_out.load_first);
    if (table_write_valid) begin
      table_writes++;
      last_table_write = table_write;
    end
  end

  // MDIO PHY model: records every bit at the MDC rising edge and answers reads
  logic mdio_bits[$];
  int mdc_rises = 0;
  realtime last_rise = 0, mdc_period = 0;
  logic [15:0] phy_register = 16'hA5C3;
  always @(posedge mdc) begin
    mdio_bits.push_back(mdio_in);
    if (last_rise != 0) mdc_period = $realtime - last_rise;
    last_rise = $realtime;
    mdc_rises++;
    // In a read the PHY leaves bit 46 to the pull-up, drives bit 47 low and
    // then the 16 data bits, each just after the rising edge before it.
    if (mdio_bits.size() >= 47 && mdio_bits.size() < 64 && mdio_bits[34] == 1'b1 && mdio_bits[35] == 1'b0) begin
      #20;
      phy_drive = 1;
      phy_value = mdio_bits.size() == 47 ? 1'b0 : phy_register[15 - (mdio_bits.size() - 48)];
    end else if (mdio_bits.size() >= 64 || mdio_bits.size() == 46) begin
      #20;
      phy_drive = 0;
    end
  end

  // Read latency on the register bus. The QSPI slave loads a register into its
  // shift register at the rising edge that launches its first nibble, so the
  // answer must be in before that edge.
  int read_age = -1, worst_read_latency = 0, late_launches = 0, read_answers = 0;
  always @(posedge clk)
    if (unit_reset()) read_age = -1;
    else begin
      if (dut.qspi.rising && read_age >= 0 &&
          ((dut.qspi.state == dut.qspi.DUMMY && dut.qspi.count == 3) ||
           (dut.qspi.state == dut.qspi.READ_DATA && dut.qspi.count == 7)))
        late_launches++;
      if (dut.read_valid && read_age >= 0) begin
        read_answers++;
        if (read_age > worst_read_latency) worst_read_latency = read_age;
        read_age = -1;
      end else if (read_age >= 0)
        read_age++;
      if (dut.bus_read_request) read_age = 1;
    end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic pulse_counter(input int index, input int times, input int spacing = 2);
    repeat (times) begin
      @(negedge clk);
      count_pulses[index] = 1;
      @(negedge clk);
      count_pulses[index] = 0;
      repeat (spacing - 2) @(negedge clk);
    end
  endtask

  initial begin
    logic [31:0] values[$];
    int earlier;

    wait_core(5);
    @(negedge clk);
    reset = 0;
    wait_unit_reset(0);

    // access in the first cycle after the reset ends
    qspi_read(REG_ID, 2, got);
    check(got[0] == 32'h4556_4231 && got[1] == 32'h0002_0000, "first access after reset: ID and VERSION");

    // reset values
    expect_register(REG_CONTROL, 0, "CONTROL");
    expect_register(REG_LINK_ENABLE, 32'hFFFF, "LINK_ENABLE");
    expect_register(REG_MTU, 1500, "MTU");
    expect_register(REG_ASSIGN_LENGTH, 1, "ASSIGN_LENGTH");
    expect_register(REG_FIRST_ESN, 0, "FIRST_ESN");
    expect_register(REG_FIRST_EVENT, 0, "FIRST_EVENT");
    expect_register(REG_FRAGMENT_TIMEOUT, 7500, "FRAGMENT_TIMEOUT");
    expect_register(REG_REALIGN_TIMEOUT, 75000, "REALIGN_TIMEOUT");
    expect_register(REG_THROTTLE_STORE, 1957888, "THROTTLE_STORE");
    expect_register(REG_THROTTLE_INDEX, 4031, "THROTTLE_INDEX");
    expect_register(REG_STALL_STORE, 2088960, "STALL_STORE");
    expect_register(REG_STALL_INDEX, 4095, "STALL_INDEX");
    expect_register(REG_UDP_PORTS, 32'hC000_C001, "UDP_PORTS");
    expect_register(REG_RUN_EPOCH, 1, "RUN_EPOCH after the first reset");
    expect_register(REG_DEAD_LINK, 2, "DEAD_LINK");
    expect_register(REG_THROTTLE_DEFERRED, 48, "THROTTLE_DEFERRED");
    expect_register(REG_INTERRUPT_STATUS, 0, "INTERRUPT_STATUS");
    expect_register(REG_INTERRUPT_ENABLE, 0, "INTERRUPT_ENABLE");
    expect_register(REG_MDIO, 0, "MDIO");
    expect_register(16'h0105, 0, "DESTINATION 1 word 1");
    expect_register(16'h0207, 0, "ASSIGN 7");
    expect_register(16'h0421, 0, "COUNTER 33");
    expect_register(16'h0023, 0, "PORT 0 word 3 (unused)");
    expect_register(16'h07FF, 0, "unmapped register");
    check(config_out.mtu == 1500 && config_out.assign_length == 1 && config_out.link_enable == 16'hFFFF &&
          config_out.fragment_timeout == 7500 && config_out.control_udp_port == 16'hC001 &&
          config_out.data_udp_port == 16'hC000 && config_out.run_epoch == 1 && !config_out.run_enable &&
          config_out.throttle_deferred_level == 48,
          "config_out reset values");

    // read-only inputs
    status = 32'h0001_2345;
    expect_register(REG_STATUS, 32'h0001_2345, "STATUS");
    expect_register(REG_INDEX_USED, 1234, "INDEX_USED");
    expect_register(REG_STORE_USED, 32'h2A_5A5A, "STORE_USED");
    expect_register(REG_DEFERRED_EVENTS, 32'h0C3A, "DEFERRED_EVENTS");
    expect_register(REG_RESUME_EVENT, 32'hDEAD_0001, "RESUME_EVENT");
    expect_register(REG_OUTAGE_CYCLES, 32'hBEEF, "OUTAGE_CYCLES");
    qspi_read(REG_DELAY_TAP_BASE, 16, got);
    begin
      bit taps_good = 1;
      foreach (got[n]) if (got[n] != 32'(3 * n + 1)) taps_good = 0;
      check(taps_good, "DELAY_TAP 0 to 15 in one burst");
    end

    // bursts whose registers change kind at every step, so that each read is decoded afresh
    qspi_read(REG_INTERRUPT_STATUS, 1, values);
    qspi_read(REG_UDP_PORTS, 13, got);
    check(got.size() == 13 && got[0] == 32'hC000_C001 && got[1] == 1 && got[2] == 2 && got[3] == values[0] &&
          got[4] == 0 && got[5] == 1234 && got[6] == 32'h2A_5A5A && got[7] == 32'hDEAD_0001 &&
          got[8] == 32'hBEEF && got[9] == 32'hF0A5 && got[10] == 32'h0FF3 && got[11] == 0 && got[12] == 48,
          $sformatf("burst from UDP_PORTS to 0x001B through live and stored registers: %p", got));
    qspi_read(16'h003E, 4, got);
    check(got.size() == 4 && got[0] == 0 && got[1] == 0 && got[2] == 1 && got[3] == 4,
          $sformatf("burst from 0x003E into DELAY_TAP: %p", got));
    qspi_read(16'h03FF, 2, got);
    check(got.size() == 2 && got[0] == 0 && got[1] == 0, $sformatf("burst from 0x03FF into the counters: %p", got));
    status = '0;

    // burst write and read back
    qspi_write(REG_LINK_ENABLE, '{32'h0000_5A5A, 32'd1400, 32'd17, 32'h1234_5678, 32'h9ABC_DEF0});
    qspi_read(REG_LINK_ENABLE, 5, got);
    check(got[0] == 32'h5A5A && got[1] == 1400 && got[2] == 17 && got[3] == 32'h1234_5678 && got[4] == 32'h9ABC_DEF0,
          "burst of five registers written and read back");
    check(config_out.link_enable == 16'h5A5A && config_out.mtu == 1400 && config_out.assign_length == 17 &&
          config_out.first_esn == 32'h1234_5678 && config_out.first_event == 32'h9ABC_DEF0, "config_out follows the burst");
    check(loads == 2, $sformatf("load_first pulsed for FIRST_ESN and FIRST_EVENT (%0d)", loads));

    // clamping and saturation
    write1(REG_MTU, 100);          expect_register(REG_MTU, 576, "MTU clamped up");
    write1(REG_MTU, 9000);         expect_register(REG_MTU, 1500, "MTU clamped down");
    write1(REG_ASSIGN_LENGTH, 0);  expect_register(REG_ASSIGN_LENGTH, 1, "ASSIGN_LENGTH clamped up");
    write1(REG_ASSIGN_LENGTH, 65); expect_register(REG_ASSIGN_LENGTH, 64, "ASSIGN_LENGTH clamped down");
    write1(REG_FRAGMENT_TIMEOUT, 32'hFFFF_FFFF);
    expect_register(REG_FRAGMENT_TIMEOUT, 32'hFF_FFFF, "FRAGMENT_TIMEOUT keeps its 24 bits");
    write1(REG_DEAD_LINK, 9);      expect_register(REG_DEAD_LINK, 1, "DEAD_LINK keeps its three bits");
    write1(REG_THROTTLE_STORE, 1000);
    expect_register(REG_THROTTLE_STORE, 1000, "THROTTLE_STORE");
    check(config_out.throttle_store_level == 1000, "config_out throttle level");
    write1(REG_THROTTLE_DEFERRED, 32'hFFFF_FFFF);
    expect_register(REG_THROTTLE_DEFERRED, 32'h1FFF, "THROTTLE_DEFERRED keeps its 13 bits");
    write1(REG_THROTTLE_DEFERRED, 40);
    expect_register(REG_THROTTLE_DEFERRED, 40, "THROTTLE_DEFERRED");
    check(config_out.throttle_deferred_level == 40, "config_out deferred throttle level");
    write1(REG_REALIGN_TIMEOUT, 32'hFFFF_FFFF);
    expect_register(REG_REALIGN_TIMEOUT, 32'hFF_FFFF, "REALIGN_TIMEOUT keeps its 24 bits");
    write1(REG_STALL_STORE, 32'hFFFF_FFFF);
    expect_register(REG_STALL_STORE, 32'h3F_FFFF, "STALL_STORE keeps its 22 bits");
    write1(REG_STALL_INDEX, 32'hFFFF_FFFF);
    expect_register(REG_STALL_INDEX, 32'h1FFF, "STALL_INDEX keeps its 13 bits");
    check(config_out.realign_timeout == 24'hFF_FFFF && config_out.stall_store_level == 22'h3F_FFFF &&
          config_out.stall_index_level == 13'h1FFF, "config_out realign timeout and stall levels");
    write1(REG_UDP_PORTS, 32'h1111_2222);
    check(config_out.data_udp_port == 16'h1111 && config_out.control_udp_port == 16'h2222, "UDP ports");

    // a partial register is discarded
    qspi_write(REG_FIRST_EVENT, '{32'hCAFE_F00D}, 2);
    expect_register(REG_FIRST_EVENT, 32'h9ABC_DEF0, "partial write discarded");

    // an unknown opcode is ignored until CS_N rises
    header(8'h12, REG_FIRST_EVENT);
    for (int i = 7; i >= 0; i--) nibble_out(4'(i));
    finish_transaction();
    expect_register(REG_FIRST_EVENT, 32'h9ABC_DEF0, "transaction with an unknown opcode ignored");

    // CONTROL: run enable and reset pulses
    write1(REG_CONTROL, 32'h003F_3F0F);
    wait_core(5);
    check(full_resets == 1 && link_resets[0] == 1 && link_resets[1] == 1, "full and link reset pulses");
    begin
      bit ports_good = 1;
      for (int p = 0; p < PORTS; p++) if (tx_resets[p] != 1 || rx_resets[p] != 1) ports_good = 0;
      check(ports_good, "tx and rx port reset pulses, one each");
    end
    expect_register(REG_CONTROL, 1, "CONTROL reads run enable only");
    check(config_out.run_enable, "run enable set");
    earlier = loads;
    write1(REG_FIRST_ESN, 5);
    check(loads == earlier && config_out.first_esn == 5, "FIRST_ESN while running: stored, no load pulse");
    write1(REG_CONTROL, 0);
    write1(REG_FIRST_ESN, 6);
    check(loads == earlier + 1, "FIRST_ESN while stopped: load pulse");

    // CONTROL bit 4: one sram reset pulse, nothing else
    check(sram_resets == 0, $sformatf("no sram reset pulse before bit 4 is written (%0d)", sram_resets));
    earlier = full_resets;
    write1(REG_CONTROL, 32'h0000_0011);
    wait_core(5);
    check(sram_resets == 1, $sformatf("one sram reset pulse (%0d)", sram_resets));
    check(full_resets == earlier && link_resets[0] == 1 && link_resets[1] == 1, "sram reset alone");
    expect_register(REG_CONTROL, 1, "CONTROL bit 4 reads 0");
    write1(REG_CONTROL, 32'h0000_0000);
    wait_core(5);
    check(sram_resets == 1 && !config_out.run_enable, "writing 0 gives no sram reset pulse");

    // link status inputs
    expect_register(REG_LINK_ALIGNED, 32'hF0A5, "LINK_ALIGNED");
    expect_register(REG_LINK_WAIT_SET, 32'h0FF3, "LINK_WAIT_SET");
    link_aligned = 16'h8001;
    link_wait_set = 16'hFFFF;
    qspi_read(REG_LINK_ALIGNED, 3, got);
    check(got[0] == 32'h8001 && got[1] == 32'hFFFF && got[2] == 0,
          $sformatf("LINK_ALIGNED, LINK_WAIT_SET, REFUSED_WRITE in a burst: %h %h %h", got[0], got[1], got[2]));
    write1(REG_LINK_ALIGNED, 32'h1234);
    expect_register(REG_LINK_ALIGNED, 32'h8001, "LINK_ALIGNED ignores writes");

    // port addresses
    qspi_write(16'h0020 + 4 * 5, '{32'hFFFF_0A0B, 32'h0C0D_0E0F, 32'hC0A8_0105});
    qspi_read(16'h0020 + 4 * 5, 3, got);
    check(got[0] == 32'h0A0B && got[1] == 32'h0C0D_0E0F && got[2] == 32'hC0A8_0105, "PORT 5 registers");
    check(config_out.port_address[5].mac == 48'h0A0B_0C0D_0E0F && config_out.port_address[5].ip == 32'hC0A8_0105,
          "config_out port 5 address");
    write1(16'h0020 + 4 * 5 + 3, 32'hFFFF_FFFF);
    qspi_read(16'h0020 + 4 * 5, 4, got);
    check(got[0] == 32'h0A0B && got[1] == 32'h0C0D_0E0F && got[2] == 32'hC0A8_0105 && got[3] == 0,
          $sformatf("PORT 5 word 3 reads 0 after a write, the others unchanged: %h %h %h %h", got[0], got[1], got[2], got[3]));
    check(config_out.port_address[5].mac == 48'h0A0B_0C0D_0E0F && config_out.port_address[5].ip == 32'hC0A8_0105,
          "config_out port 5 address after the write to word 3");

    // destination entry: sent whole on the write to word 3
    earlier = table_writes;
    qspi_write(16'h0100 + 4 * 9, '{32'hFFFF_1234, 32'h5678_9ABC, 32'hC0A8_0163});
    wait_core(10);
    check(table_writes == earlier, "no table write before word 3");
    write1(16'h0100 + 4 * 9 + 3, 32'h8FFD_C123);
    wait_core(10);
    check(table_writes == earlier + 1, "one table write for the entry");
    check(last_table_write.table_id == TABLE_DESTINATION && last_table_write.index == 9 &&
          last_table_write.destination.mac == 48'h1234_5678_9ABC && last_table_write.destination.ip == 32'hC0A8_0163 &&
          last_table_write.destination.udp_port == 16'hC123 && last_table_write.destination.port == 3'd5 &&
          last_table_write.destination.enable, "destination entry fields");
    qspi_read(16'h0100 + 4 * 9, 4, got);
    check(got[0] == 32'h1234 && got[1] == 32'h5678_9ABC && got[2] == 32'hC0A8_0163 && got[3] == 32'h8005_C123,
          "destination words read back masked");

    // control words with port 6 or 7 are refused
    expect_register(REG_REFUSED_WRITE, 0, "REFUSED_WRITE before any refusal");
    earlier = table_writes;
    write1(16'h0100 + 4 * 9 + 3, 32'h8006_0077);
    wait_core(10);
    check(table_writes == earlier, "port 6: no table write");
    qspi_read(16'h0100 + 4 * 9, 4, got);
    check(got[0] == 32'h1234 && got[1] == 32'h5678_9ABC && got[2] == 32'hC0A8_0163 && got[3] == 32'h8005_C123,
          "port 6: entry 9 unchanged");
    expect_register(REG_REFUSED_WRITE, 32'h8000_0127, "REFUSED_WRITE records destination 9 word 3");
    qspi_write(16'h0100 + 4 * 20, '{32'h0000_AAAA, 32'hBBBB_CCCC, 32'h0A00_0014, 32'h0007_0100});
    wait_core(10);
    check(table_writes == earlier, "port 7 at the end of a burst: no table write");
    qspi_read(16'h0100 + 4 * 20, 4, got);
    check(got[0] == 32'hAAAA && got[1] == 32'hBBBB_CCCC && got[2] == 32'h0A00_0014 && got[3] == 0,
          "port 7: words 0 to 2 of the burst kept, word 3 unchanged");
    expect_register(REG_REFUSED_WRITE, 32'h8000_0153, "REFUSED_WRITE holds the latest refusal");
    write1(16'h0100 + 4 * 33 + 3, 32'hFFFF_FFFF);
    qspi_read(16'h0100 + 4 * 33, 4, got);
    check(got[0] == 0 && got[1] == 0 && got[2] == 0 && got[3] == 0, "refused write leaves an unwritten entry at 0");
    write1(16'h0100 + 4 * 33 + 1, 32'h0102_0304);
    qspi_read(16'h0100 + 4 * 33, 4, got);
    check(got[0] == 0 && got[1] == 32'h0102_0304 && got[2] == 0 && got[3] == 0,
          "the first accepted write after a refusal still zeroes the entry");
    write1(16'h0100 + 4 * 20 + 3, 32'h0005_0100);
    wait_core(10);
    check(table_writes == earlier + 1 && last_table_write.index == 20 && last_table_write.destination.port == 3'd5 &&
          !last_table_write.destination.enable && last_table_write.destination.ip == 32'h0A00_0014,
          "port 5 after a refusal: the entry goes to the units");
    expect_register(REG_REFUSED_WRITE, 32'h8000_0187, "an accepted write leaves REFUSED_WRITE alone");
    earlier = table_writes;

    // assign entries
    qspi_write(16'h0200 + 62, '{32'hFFFF_FFE5, 32'd7});
    wait_core(5);
    check(last_table_write.table_id == TABLE_ASSIGN && last_table_write.index == 63 &&
          last_table_write.assign_destination == 6'd7, "assign table write");
    check(table_writes == earlier + 2, "one table write per assign entry");
    qspi_read(16'h0200 + 62, 2, got);
    check(got[0] == 32'h25 && got[1] == 7, "assign entries read back");

    // counters: a link counter at its highest rate, a fast counter every cycle
    fork
      pulse_counter(3, 40, 19);
      begin
        @(negedge clk);
        count_pulses[COUNT_FRAME_SENT] = 1;
        repeat (300) @(negedge clk);
        count_pulses[COUNT_FRAME_SENT] = 0;
      end
    join
    pulse_counter(127, 1);
    wait_core(200);                      // keeps counter 3 within seven events per sweep
    @(negedge clk);
    count_pulses = {COUNTERS{1'b1}};     // every counter at once
    repeat (3) @(negedge clk);
    count_pulses = '0;
    qspi_read(REG_COUNTER_BASE + 3, 1, got);
    check(got[0] == 43, $sformatf("COUNTER 3 = %0d, expected 43", got[0]));
    qspi_read(REG_COUNTER_BASE + COUNT_FRAME_SENT - 1, 3, got);
    check(got[0] == 3 && got[1] == 303 && got[2] == 3,
          $sformatf("COUNTERS 117 to 119 = %0d %0d %0d", got[0], got[1], got[2]));
    qspi_read(REG_COUNTER_BASE + 127, 1, got);
    check(got[0] == 4, "COUNTER 127");
    // a counter read while its input pulses, then read again when quiet
    fork
      pulse_counter(COUNT_MESSAGE_DROPPED, 200);
      begin
        wait_core(100);
        qspi_read(REG_COUNTER_BASE + COUNT_MESSAGE_DROPPED, 1, got);
      end
    join
    check(got[0] > 3 && got[0] <= 203, $sformatf("COUNTER 116 read in flight: %0d", got[0]));
    qspi_read(REG_COUNTER_BASE + COUNT_MESSAGE_DROPPED, 1, got);
    check(got[0] == 203, $sformatf("COUNTER 116 = %0d, expected 203", got[0]));
    // many reads of a counter while it counts, so that some meet the sweep
    // on the same counter one or two cycles apart
    begin
      int reads_good = 1, last_value, total;
      bit counting = 1;
      qspi_read(REG_COUNTER_BASE + COUNT_STORE_CORRECTED, 1, got);
      total = int'(got[0]);                // from the earlier steps
      last_value = total;
      fork
        begin
          while (counting) begin
            @(negedge clk);
            count_pulses[COUNT_STORE_CORRECTED] = $urandom_range(1);
            total += int'(count_pulses[COUNT_STORE_CORRECTED]);
          end
          @(negedge clk);                  // the last pulse is seen at the edge before
          count_pulses[COUNT_STORE_CORRECTED] = 0;
        end
        begin
          for (int r = 0; r < 150; r++) begin
            qspi_read(REG_COUNTER_BASE + COUNT_STORE_CORRECTED, 1, got);
            if (int'(got[0]) < last_value || int'(got[0]) > total) reads_good = 0;
            last_value = int'(got[0]);
          end
          counting = 0;
        end
      join
      wait_core(300);
      qspi_read(REG_COUNTER_BASE + COUNT_STORE_CORRECTED, 1, got);
      check(reads_good, "150 counter reads in flight never go back or ahead");
      check(int'(got[0]) == total, $sformatf("COUNTER 114 = %0d, expected %0d", got[0], total));
    end

    // wrap at 2^32
    dut.counter_ram.memory[60] = 32'hFFFF_FFFE;
    pulse_counter(60, 3);
    qspi_read(REG_COUNTER_BASE + 60, 1, got);
    check(got[0] == 1, $sformatf("COUNTER 60 wraps: %0d", got[0]));

    // Every counter of the map: c gets 1 + c % 7 pulses, all counting at once,
    // then the resend and credit counters take a pulse every cycle
    begin
      logic [31:0] first_counts[$], second_counts[$];
      bit map_good = 1, fast_good = 1;
      qspi_read(REG_COUNTER_BASE, COUNTERS, first_counts);
      for (int k = 0; k < 7; k++) begin
        @(negedge clk);
        for (int c = 0; c < COUNTERS; c++) count_pulses[c] = k <= c % 7;
        @(negedge clk);
        count_pulses = '0;
        repeat (20) @(negedge clk);
      end
      wait_core(300);
      qspi_read(REG_COUNTER_BASE, COUNTERS, second_counts);
      for (int c = 0; c < COUNTERS; c++)
        if (second_counts[c] - first_counts[c] != 32'(1 + c % 7)) begin
          map_good = 0;
          $display("- COUNTER %0d moved by %0d, expected %0d", c, second_counts[c] - first_counts[c], 1 + c % 7);
        end
      check(map_good, "every counter of the map counts its pulses");

      @(negedge clk);
      count_pulses[COUNT_RELEASE:COUNT_RANGE_QUEUED] = '1;
      repeat (250) @(negedge clk);
      count_pulses = '0;
      wait_core(300);
      qspi_read(REG_COUNTER_BASE + COUNT_RANGE_QUEUED, 8, first_counts);
      for (int c = 0; c < 8; c++)
        if (first_counts[c] - second_counts[COUNT_RANGE_QUEUED + c] != 250) fast_good = 0;
      check(fast_good, "COUNTERS 120 to 127 take a pulse in every cycle");
    end

    // interrupts
    check(host_interrupt_n, "no interrupt while none is enabled");
    write1(REG_INTERRUPT_STATUS, 32'h1F);    // events of the earlier steps
    expect_register(REG_INTERRUPT_STATUS, 0, "INTERRUPT_STATUS cleared");
    write1(REG_INTERRUPT_ENABLE, 32'h1F);
    status[STATUS_THROTTLE] = 1;
    wait_core(4);
    check(!host_interrupt_n, "throttle asserted raises the interrupt");
    expect_register(REG_INTERRUPT_STATUS, 32'h04, "INTERRUPT_STATUS bit 2");
    status[STATUS_LINK_OUTAGE] = 1;
    status[STATUS_OUT_OF_STEP] = 1;
    wait_core(2);
    status[STATUS_OUT_OF_STEP] = 0;
    status[STATUS_SRAM_RESET] = 1;
    pulse_counter(COUNT_STORE_UNCORRECTABLE, 1);
    expect_register(REG_INTERRUPT_STATUS, 32'h1F, "INTERRUPT_STATUS all five");
    write1(REG_INTERRUPT_STATUS, 32'h0B);
    expect_register(REG_INTERRUPT_STATUS, 32'h14, "write 1 clears");
    write1(REG_INTERRUPT_ENABLE, 32'h03);
    wait_core(3);
    check(host_interrupt_n, "masked status leaves the line high");
    write1(REG_INTERRUPT_STATUS, 32'h1F);
    status = '0;

    // MDIO write frame
    mdio_bits = {};
    write1(REG_MDIO, {2'b01, 5'd17, 5'd9, 4'd0, 16'hBEEF});
    expect_register(REG_MDIO, 32'h8000_0000, "MDIO busy");
    wait (mdio_bits.size() == 64);
    wait_core(40);
    begin
      logic [63:0] frame;
      foreach (mdio_bits[i]) frame[63 - i] = mdio_bits[i];
      check(frame == {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd17, 5'd9, 2'b10, 16'hBEEF},
            $sformatf("MDIO write frame %016h", frame));
      check(mdc_period > 390.0 && mdc_period < 410.0, $sformatf("MDC period %0.1f ns", mdc_period));
    end
    check(!mdc, "MDC idles low");
    expect_register(REG_MDIO, 32'h0000_0000, "MDIO idle after the write");

    // MDIO read frame
    mdio_bits = {};
    write1(REG_MDIO, {2'b10, 5'd3, 5'd2, 20'd0});
    wait (mdio_bits.size() == 64);
    wait_core(40);
    begin
      logic [45:0] head;
      for (int i = 0; i < 46; i++) head[45 - i] = mdio_bits[i];
      check(head == {32'hFFFF_FFFF, 2'b01, 2'b10, 5'd3, 5'd2}, "MDIO read frame header");
      check(mdio_bits[46] == 1'b1 && mdio_bits[47] == 1'b0, "MDIO read turnaround released, then low");
    end
    expect_register(REG_MDIO, 32'h0000_A5C3, "MDIO read data");

    // core reset: epoch advances, configuration and tables return to reset
    // values, and a write under way when the reset ends is ignored
    // (the tail after the reset would be a valid write of 1000 to MTU)
    fork
      qspi_raw('{4'hF, 4'hF, 4'h0, 4'h2, 4'h0, 4'h0, 4'h0, 4'h5, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h3, 4'hE, 4'h8});
      begin
        #(HALF + 2 * 80);
        @(negedge clk);
        reset = 1;
        wait_core(3);
        @(negedge clk);
        reset = 0;
      end
    join
    expect_register(REG_RUN_EPOCH, 2, "RUN_EPOCH after a second reset");
    expect_register(REG_REFUSED_WRITE, 0, "REFUSED_WRITE cleared by the core reset");
    expect_register(REG_MTU, 1500, "MTU back to its reset value");
    expect_register(REG_THROTTLE_DEFERRED, 48, "THROTTLE_DEFERRED back to its reset value");
    check(config_out.run_epoch == 2, "config_out run epoch");
    qspi_read(16'h0100 + 4 * 9, 4, got);
    check(got[0] == 0 && got[1] == 0 && got[2] == 0 && got[3] == 0, "destination 9 reads 0 after reset");
    // the table still holds destination 20's old words, which word 3 alone must not send
    earlier = table_writes;
    write1(16'h0100 + 4 * 20 + 3, 32'h8001_C123);
    check(table_writes == earlier + 1 && last_table_write.index == 20 && last_table_write.destination.mac == 0 &&
          last_table_write.destination.ip == 0 && last_table_write.destination.udp_port == 16'hC123,
          "word 3 alone after reset sends the entry with its other words zeroed");
    expect_register(16'h0200 + 63, 0, "assign 63 reads 0 after reset");
    write1(16'h0100 + 4 * 9 + 1, 32'h1111_2222);
    qspi_read(16'h0100 + 4 * 9, 4, got);
    check(got[0] == 0 && got[1] == 32'h1111_2222 && got[2] == 0 && got[3] == 0,
          "first write after reset zeroes the other words of the entry");
    qspi_read(REG_COUNTER_BASE + COUNT_FRAME_SENT, 1, got);
    check(got[0] == 0, "counters read 0 after reset");
    pulse_counter(100, 4);
    qspi_read(REG_COUNTER_BASE + 100, 1, got);
    check(got[0] == 4, $sformatf("counter counted in the first sweep: %0d", got[0]));

    // Reads started in the first cycle after a core reset: the bus request
    // comes after the table's valid flags are clear, and registers read their
    // reset or live values. A counter pulsed at once is read during the first
    // sweep, before the sweep has reached it.
    write1(REG_MTU, 1000);
    write1(16'h0100 + 4 * 2, 32'h0000_4444);
    begin
      int cycles_to_request;
      logic [31:0] counters_now[$];
      @(negedge clk);
      reset = 1;
      wait_core(3);
      @(negedge clk);
      reset = 0;
      wait_unit_reset(0);
      fork
        qspi_read(REG_MTU, 1, got);
        begin
          cycles_to_request = 0;
          while (!dut.bus_read_request) begin
            @(posedge clk);
            cycles_to_request++;
          end
          check(!dut.valid_clearing, "the first read request comes after the valid flags are cleared");
          check(cycles_to_request >= 16, $sformatf("first read request %0d cycles after the reset", cycles_to_request));
        end
      join
      check(got[0] == 1500, $sformatf("MTU read at the reset's end: %0d", got[0]));
      expect_register(16'h0100 + 4 * 2, 0, "DESTINATION 2 word 0 after the reset");
      expect_register(REG_LINK_WAIT_SET, 32'hFFFF, "LINK_WAIT_SET after the reset");

      @(negedge clk);
      reset = 1;
      wait_core(3);
      @(negedge clk);
      reset = 0;
      wait_unit_reset(0);
      count_pulses[COUNT_STATUS_NOTICE] = 1;
      fork
        qspi_read(REG_COUNTER_BASE + COUNT_RANGE_QUEUED, 8, counters_now);
        begin
          @(negedge clk);
          count_pulses[COUNT_STATUS_NOTICE] = 0;
          while (!dut.counter_read_request) @(negedge clk);
          check(dut.clearing && dut.sweep < COUNT_RANGE_QUEUED, "counters 120 to 127 read ahead of the first sweep");
        end
      join
      check(counters_now[COUNT_STATUS_NOTICE - COUNT_RANGE_QUEUED] == 1 && counters_now[0] == 0 && counters_now[7] == 0,
            $sformatf("a pulse in the first cycle after the reset is counted (%0d)",
                      counters_now[COUNT_STATUS_NOTICE - COUNT_RANGE_QUEUED]));
    end

    // a write whose transaction was under way when the reset began is ignored
    // and the host's next transaction works
    fork
      qspi_write(REG_MTU, '{32'd900});
      begin
        #(HALF + 3 * 80);
        @(negedge clk);
        reset = 1;
        wait_core(3);
        @(negedge clk);
        reset = 0;
      end
    join
    expect_register(REG_MTU, 1500, "write cut by a core reset is ignored");

    // a slower SCK, 4 MHz
    HALF = 125.0;
    qspi_write(REG_FIRST_EVENT, '{32'h0BAD_CAFE, 32'd9000});
    qspi_read(REG_FIRST_EVENT, 2, got);
    check(got[0] == 32'h0BAD_CAFE && got[1] == 32'd9000, "burst at 4 MHz SCK");
    HALF = 40.0;

    check(contention == 0, "no contention on the QSPI lines");
    check(late_launches == 0, $sformatf("%0d registers launched before the bus answered", late_launches));
    check(read_answers > 500 && worst_read_latency <= 8,
          $sformatf("%0d reads, worst bus latency %0d core cycles", read_answers, worst_read_latency));
    $display("- worst register read latency %0d core cycles over %0d reads", worst_read_latency, read_answers);

    check(dut.RESET_COPIES == RESET_COPIES && copy_mismatches == 0 && unit_resets > 0,
          $sformatf("reset copies %0d: %0d cycles with a sub-block reset off its view, %0d resets seen",
                    RESET_COPIES, copy_mismatches, unit_resets));

    $display("host_regs: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "host_regs unit test failed");
    $finish;
  end

  initial begin
    #5_000_000;
    $display("FAIL: time-out");
    $display("host_regs: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
