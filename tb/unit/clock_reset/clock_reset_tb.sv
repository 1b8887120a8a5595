// Unit testbench for clock_reset
`timescale 1ns / 1ps

`ifndef CAPTURE_SHIFT
`define CAPTURE_SHIFT 8
`endif

module clock_reset_tb;
  import evb_pkg::*;

  localparam real REFERENCE_PERIOD = 40.0;
  localparam real DETECTOR_PERIOD  = 13.333;

  real detector_half = DETECTOR_PERIOD / 2;
  localparam real RX_PERIOD        = 8.0;

  logic reference_clock = 1'b0;
  logic detector_clock = 1'b0;
  logic board_reset_n = 1'b0;
  logic [PORTS-1:0] rx_clock = '0;
  logic full_reset_request = 1'b0;
  logic sram_reset_request = 1'b0;
  logic [1:0] link_reset_request = '0;
  logic [PORTS-1:0] tx_reset_request = '0;
  logic [PORTS-1:0] rx_reset_request = '0;

  logic core_clock, core_reset, tx_clock, sram_clock, sram_capture_clock, sram_reset, sram_reset_cause, sram_reset_at_core;
  logic [PORTS-1:0] tx_reset, tx_reset_at_core, rx_reset, rx_clock_present;
  logic [1:0] link_eclk, link_sclk, link_reset, link_reset_at_core;
  logic [3:0] pll_locked;
  logic detector_clock_present, count_outage;
  logic [31:0] outage_cycles;

  clock_reset #(.SRAM_CAPTURE_SHIFT(`CAPTURE_SHIFT)) dut (.*);

  // stimulus clocks
  logic detector_running = 1'b1;
  logic [PORTS-1:0] rx_running = '1;

  always #(REFERENCE_PERIOD / 2) reference_clock = !reference_clock;

  always begin
    #(detector_half);
    if (detector_running) detector_clock = !detector_clock;
    else                  detector_clock = 1'b0;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_rx
    always begin
      #(RX_PERIOD / 2 + 0.1 * p);
      if (rx_running[p]) rx_clock[p] = !rx_clock[p];
      else               rx_clock[p] = 1'b0;
    end
  end

  // checks
  int errors = 0;
  int outage_pulses = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0t: %s", $time, message);
  endtask

  always @(posedge core_clock)
    if (!core_reset && count_outage) outage_pulses++;

  // average period over 64 cycles, within TOLERANCE
  `define MEASURE_WITHIN(name, clock, expected, TOLERANCE) \
    begin \
      real first, period; \
      @(posedge clock); \
      first = $realtime; \
      repeat (64) @(posedge clock); \
      period = ($realtime - first) / 64.0; \
      if (period < (expected) * (1.0 - (TOLERANCE)) || period > (expected) * (1.0 + (TOLERANCE))) \
        fail($sformatf("%s period %f, expected %f", name, period, expected)); \
      else \
        $display("ok: %s period %f ns", name, period); \
    end

  `define MEASURE(name, clock, expected) `MEASURE_WITHIN(name, clock, expected, 0.001)

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clock);
  endtask

  task automatic expect_quiet(input string name, input logic value);
    if (value !== 1'b0) fail($sformatf("%s asserted", name));
  endtask

  // Resets must not release before their PLL is locked.
  always @(negedge core_reset)
    if ($time > 0 && dut.lock[0] !== 1'b1) fail("core reset released without PLL_UL lock");
  always @(negedge sram_reset)
    if ($time > 0 && dut.lock[1] !== 1'b1) fail("sram reset released without PLL_UR lock");

  // The SRAM pin groups synchronize sram_reset_cause themselves, so it must be high whenever
  // the domain reset is asserted and must never end after it.
  always @(posedge sram_reset)
    if ($time > 0 && sram_reset_cause !== 1'b1) fail("sram reset asserted without its cause");
  always @(negedge sram_reset)
    if ($time > 0 && sram_reset_cause !== 1'b0) fail("sram reset released while its cause is asserted");

  always @(negedge link_reset[0])
    if ($time > 0 && dut.lock[2] !== 1'b1) fail("left link reset released without PLL_LL lock");
  always @(negedge link_reset[1])
    if ($time > 0 && dut.lock[3] !== 1'b1) fail("right link reset released without PLL_LR lock");

  // The core view of a link reset ends only after the sclk domain's reset.
  for (genvar side = 0; side < 2; side++) begin : g_link_order
    always @(negedge link_reset_at_core[side])
      if ($time > 0 && link_reset[side] !== 1'b0) fail($sformatf("link %0d core view released first", side));
  end

  // The divider leaves reset while the edge clock is stopped.
  always @(negedge dut.g_link[0].divider_reset)
    if ($time > 0 && dut.g_link[0].edge_stop !== 1'b1) fail("left divider released with the edge clock running");
  always @(negedge dut.g_link[1].divider_reset)
    if ($time > 0 && dut.g_link[1].edge_stop !== 1'b1) fail("right divider released with the edge clock running");

  // No glitch on the left edge clock while its side runs, also when the
  // detector clock drifts.
  real eclk_edge = 0.0;
  int eclk_pulses = 0;

  always @(link_eclk[0]) begin
    if (!link_reset[0] && dut.lock[2] && detector_running && eclk_edge > 0.0) begin
      eclk_pulses++;
      if ($realtime - eclk_edge < 3.2 || $realtime - eclk_edge > 3.5)
        fail($sformatf("edge clock pulse of %f ns", $realtime - eclk_edge));
    end
    eclk_edge = $realtime;
  end

  real capture_delay;
  time return_time;
  time outage_start;
  int outage_true;
  time sram_request_time;

  initial begin
    // power-up and lock
    #200;
    board_reset_n = 1'b1;
    fork
      begin
        wait (pll_locked == 4'hF && !core_reset && !sram_reset && link_reset == 2'b00
              && tx_reset == '0 && rx_reset == '0 && rx_clock_present == '1 && detector_clock_present);
      end
      begin
        #20000;
        fail("not every domain left reset within 20 us");
      end
    join_any
    disable fork;
    $display("ok: all domains out of reset at %0t", $time);

    if (tx_reset_at_core !== '0 || link_reset_at_core !== '0 || sram_reset_at_core !== 1'b0)
      fail("core views of the resets still asserted");
    if (^{outage_cycles, count_outage, pll_locked} === 1'bx) fail("status output unknown after reset");

    `MEASURE("core", core_clock, 13.3333)
    `MEASURE("tx", tx_clock, 8.0)
    `MEASURE("sram", sram_clock, 7.5)
    `MEASURE("sram capture", sram_capture_clock, 7.5)
    `MEASURE("left eclk", link_eclk[0], 6.6665)
    `MEASURE("right eclk", link_eclk[1], 6.6665)
    `MEASURE("left sclk", link_sclk[0], 13.333)
    `MEASURE("right sclk", link_sclk[1], 13.333)

    // capture clock lags by CAPTURE_SHIFT/32 of the sram period
    @(posedge sram_clock);
    capture_delay = $realtime;
    if (`CAPTURE_SHIFT != 0) @(posedge sram_capture_clock);
    else if (sram_capture_clock !== 1'b1) fail("capture clock is not the sram clock");
    capture_delay = $realtime - capture_delay;
    if (capture_delay < `CAPTURE_SHIFT * 7.5 / 32 - 0.01 || capture_delay > `CAPTURE_SHIFT * 7.5 / 32 + 0.01)
      fail($sformatf("capture shift %f ns", capture_delay));
    else
      $display("ok: capture shift %f ns", capture_delay);

    // detector clock 450 ppm slow, then back
    detector_half = 6.670;
    wait_core(100);
    `MEASURE_WITHIN("drifted left sclk", link_sclk[0], 13.340, 0.00002)
    if (!dut.lock[2] || !dut.lock[3]) fail("link PLL lost lock on a 450 ppm drift");
    detector_half = DETECTOR_PERIOD / 2;
    wait_core(100);
    if (eclk_pulses < 1000) fail($sformatf("only %0d edge clock pulses checked", eclk_pulses));

    // host requests
    @(posedge core_clock) tx_reset_request[2] <= 1'b1;
    @(posedge core_clock) tx_reset_request[2] <= 1'b0;
    wait_core(3);
    if (tx_reset !== 6'b000100 || tx_reset_at_core !== 6'b000100) fail("tx request did not reset port 2 alone");
    wait_core(60);
    if (tx_reset !== '0 || tx_reset_at_core !== '0) fail("tx port 2 stayed in reset");

    @(posedge core_clock) rx_reset_request[3] <= 1'b1;
    @(posedge core_clock) rx_reset_request[3] <= 1'b0;
    wait_core(3);
    if (rx_reset !== 6'b001000) fail("rx request did not reset port 3 alone");
    wait_core(60);
    if (rx_reset !== '0) fail("rx port 3 stayed in reset");

    @(posedge core_clock) link_reset_request[0] <= 1'b1;
    @(posedge core_clock) link_reset_request[0] <= 1'b0;
    wait_core(3);
    if (link_reset !== 2'b01 || link_reset_at_core !== 2'b01) fail("link request did not reset the left side alone");
    wait_core(60);
    if (link_reset !== '0 || link_reset_at_core !== '0) fail("left link side stayed in reset");
    expect_quiet("core reset", core_reset);
    expect_quiet("sram reset", sram_reset);

    // host full reset, core alone
    @(posedge core_clock) full_reset_request <= 1'b1;
    @(posedge core_clock) full_reset_request <= 1'b0;
    wait_core(4);
    if (!core_reset) fail("full reset request did not reset the core");
    if (sram_reset || link_reset !== 2'b00 || tx_reset !== '0 || rx_reset !== '0)
      fail("full reset request reset another domain");
    wait (!core_reset);
    $display("ok: core reset released at %0t", $time);
    wait (detector_clock_present && rx_clock_present == '1 && link_reset_at_core == 2'b00);
    wait_core(8);

    // detector clock outage
    outage_pulses = 0;
    outage_start = $time;
    detector_running = 1'b0;
    wait_core(40);
    if (detector_clock_present) fail("detector clock still present");
    if (link_reset !== 2'b11 || link_reset_at_core !== 2'b11) fail("links not reset by the outage");
    if (dut.lock[2] || dut.lock[3]) fail("link PLLs still locked");
    expect_quiet("core reset", core_reset);
    expect_quiet("sram reset", sram_reset);
    if (tx_reset !== '0 || rx_reset !== '0) fail("outage reset a tx or rx domain");
    #4000;
    outage_true = int'(($time - outage_start) / DETECTOR_PERIOD);
    detector_running = 1'b1;
    wait (detector_clock_present);
    if (link_reset !== 2'b11) fail("links released as soon as the clock returned");
    wait (link_reset == 2'b00 && link_reset_at_core == 2'b00);
    $display("ok: links released at %0t, outage %0d cycles measured %0d", $time, outage_true, outage_cycles);
    if (outage_pulses != 1) fail($sformatf("%0d outage pulses", outage_pulses));
    if (outage_cycles + 4 < outage_true || outage_cycles > outage_true + 12)
      fail($sformatf("outage length %0d for %0d cycles", outage_cycles, outage_true));

    // outage with PLL lock outputs that lag the input, as silicon may
    force dut.lock[3:2] = 2'b11;
    wait_core(8);
    detector_running = 1'b0;
    wait_core(60);
    if (link_reset !== 2'b11) fail("links not reset by the clock monitor alone");
    #2000;
    detector_running = 1'b1;
    wait (detector_clock_present);
    return_time = $time;
    release dut.lock[3:2];
    wait (link_reset == 2'b00);
    if ($time - return_time < 256 * 13.333) fail("links released before the settle time");
    $display("ok: links released %0t after the clock returned", $time - return_time);

    // rx clock loss
    rx_running[1] = 1'b0;
    wait_core(40);
    if (rx_clock_present[1] || rx_reset !== 6'b000010) fail("rx clock 1 loss not seen");
    if (link_reset !== '0 || core_reset || sram_reset) fail("rx loss reset another domain");
    #1000;
    rx_running[1] = 1'b1;
    wait (rx_clock_present[1]);
    wait_core(8);
    if (rx_reset !== '0) fail("rx port 1 stayed in reset");

    // host sram reset: PLL_UR is held in reset, its lock falls, the sram side
    // alone resets and comes back once the PLL has relocked
    if (sram_reset || sram_reset_at_core || !pll_locked[1]) fail("sram side not running before its request");
    @(posedge core_clock) sram_reset_request <= 1'b1;
    sram_request_time = $time;
    @(posedge core_clock) sram_reset_request <= 1'b0;
    wait_core(2);
    if (!sram_reset_at_core) fail("core view of the sram reset not raised two cycles after the request");
    wait_core(1);
    if (dut.lock[1] !== 1'b0) fail("PLL_UR still locked while held in reset");
    if (!sram_reset) fail("sram request did not reset the sram domain");
    if (core_reset || link_reset !== '0 || tx_reset !== '0 || rx_reset !== '0)
      fail("sram request reset another domain");
    wait_core(100);
    if (pll_locked[1]) fail("STATUS view of the PLL_UR lock did not fall");
    if (!sram_reset || !sram_reset_at_core || !dut.sram_pll_hold) fail("sram reset ended early");
    begin
      int sram_edges;
      sram_edges = 0;
      fork
        begin
          #1000;
        end
        forever @(posedge sram_clock) sram_edges++;
      join_any
      disable fork;
      if (sram_edges != 0) fail($sformatf("sram clock ran while PLL_UR was held (%0d edges)", sram_edges));
    end
    fork
      wait (!sram_reset && !sram_reset_at_core);
      begin
        #20000;
        fail("sram side stayed in reset after its request");
      end
    join_any
    disable fork;
    if ($time - sram_request_time < 256 * 13.333)
      fail($sformatf("sram side released %0t after the request", $time - sram_request_time));
    $display("ok: sram side released %0t after the host request", $time - sram_request_time);
    wait_core(4);
    if (!pll_locked[1] || dut.lock[1] !== 1'b1) fail("PLL_UR not relocked");
    `MEASURE("sram after its reset", sram_clock, 7.5)
    expect_quiet("core reset", core_reset);
    if (link_reset !== '0 || tx_reset !== '0 || rx_reset !== '0) fail("sram request reset another domain");

    // board reset, every domain
    #100;
    board_reset_n = 1'b0;
    #50;
    if (!core_reset || !sram_reset || link_reset !== 2'b11 || tx_reset !== '1 || rx_reset !== '1)
      fail("board reset missed a domain");
    #200;
    board_reset_n = 1'b1;
    wait (!core_reset && !sram_reset && link_reset == 2'b00 && tx_reset == '0 && rx_reset == '0);
    $display("ok: board reset released at %0t", $time);

    #100;
    if (errors == 0) $display("PASS clock_reset");
    else             $display("FAIL clock_reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL clock_reset: time-out");
    $finish;
  end

endmodule
