// Unit testbench for the EHXPLLL, ECLKSYNCB and CLKDIVF models
`timescale 1ns / 1ps

module ecp5_models_tb;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0t: %s", $time, message);
  endtask

  // average period over 32 cycles and the last high time
  `define MEASURE(name, clock, period_expected, high_expected) \
    begin \
      real first, rise, period, high; \
      @(posedge clock); \
      first = $realtime; \
      repeat (32) @(posedge clock); \
      period = ($realtime - first) / 32.0; \
      rise = $realtime; \
      @(negedge clock); \
      high = $realtime - rise; \
      if (period < (period_expected) - 0.002 || period > (period_expected) + 0.002 || \
          high < (high_expected) - 0.002 || high > (high_expected) + 0.002) \
        fail($sformatf("%s period %f high %f, expected %f and %f", name, period, high, period_expected, high_expected)); \
      else \
        $display("ok: %s period %f ns, high %f ns", name, period, high); \
    end

  // reference 25 MHz
  logic reference = 1'b0;
  logic reference_running = 1'b1;

  always begin
    #20.0;
    reference = reference_running ? !reference : 1'b0;
  end

  // PLL with external feedback on CLKOP, odd dividers and a reset input
  logic pll_reset = 1'b0;
  logic op, os, os2, os3, lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"), .PLLRST_ENA("ENABLED"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(25), .CLKOS_CPHASE(24), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(7), .CLKOS2_CPHASE(6), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("DISABLED")
  ) pll_op (
    .CLKI(reference), .CLKFB(op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_reset),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(op), .CLKOS(os), .CLKOS2(os2), .CLKOS3(os3), .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PLL with feedback on CLKOS: 25 MHz x 4 on CLKOS, VCO 600 MHz, CLKOP 200 MHz
  logic fb_op, fb_os, fb_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOS"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0)
  ) pll_os (
    .CLKI(reference), .CLKFB(fb_os), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(fb_op), .CLKOS(fb_os), .CLKOS2(), .CLKOS3(), .LOCK(fb_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // edge clock 100 MHz, its stop and three dividers
  logic edge_in = 1'b0;
  logic stop = 1'b0;
  logic edge_out, divide_2, divide_35, divide_4;
  logic divider_reset = 1'b1;
  logic align = 1'b0;

  always #5.0 edge_in = !edge_in;

  ECLKSYNCB edge_sync (.ECLKI(edge_in), .STOP(stop), .ECLKO(edge_out));
  CLKDIVF #(.DIV("2.0")) divider_2 (.CLKI(edge_out), .RST(divider_reset), .ALIGNWD(align), .CDIVX(divide_2));
  CLKDIVF #(.DIV("3.5")) divider_35 (.CLKI(edge_out), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(divide_35));
  CLKDIVF #(.DIV("4.0")) divider_4 (.CLKI(edge_out), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(divide_4));

  // no runt pulse on the stopped edge clock
  real edge_rise = 0.0;

  int edge_pulses = 0;

  always @(posedge edge_out) begin
    edge_rise = $realtime;
    edge_pulses++;
  end
  always @(negedge edge_out)
    if ($realtime - edge_rise < 4.99) fail($sformatf("runt edge clock pulse of %f ns", $realtime - edge_rise));

  real rise_before, rise_after;

  initial begin
    // lock and frequencies
    wait (lock && fb_lock);
    $display("ok: locked at %0t", $time);
    `MEASURE("CLKOP 125 MHz", op, 8.0, 4.0)
    `MEASURE("CLKOS 25 MHz", os, 40.0, 20.0)
    `MEASURE("CLKOS2 89.3 MHz", os2, 11.2, 5.6)
    `MEASURE("feedback on CLKOS, CLKOP 200 MHz", fb_op, 5.0, 2.5)
    `MEASURE("feedback on CLKOS, CLKOS 100 MHz", fb_os, 10.0, 5.0)
    if (os3 !== 1'b0) fail("disabled CLKOS3 toggles");

    // CLKOP rises with the reference
    @(posedge reference);
    #0.001;
    if (op !== 1'b1) fail("CLKOP not aligned to the reference");

    // PLL reset input
    pll_reset = 1'b1;
    #100;
    if (lock) fail("lock held during RST");
    pll_reset = 1'b0;
    wait (lock);
    $display("ok: relocked after RST at %0t", $time);

    // loss of the reference
    reference_running = 1'b0;
    #200;
    if (lock || fb_lock) fail("lock held without a reference");
    #200;
    if (op !== 1'b0 || os !== 1'b0) fail("outputs not stopped with the reference");
    reference_running = 1'b1;
    wait (lock && fb_lock);
    `MEASURE("CLKOP after the outage", op, 8.0, 4.0)

    // dividers
    #12 divider_reset = 1'b0;
    `MEASURE("divide by 2", divide_2, 20.0, 10.0)
    `MEASURE("divide by 3.5", divide_35, 35.0, 20.0)
    `MEASURE("divide by 4", divide_4, 40.0, 20.0)

    // ALIGNWD slips the divided clock by one input cycle
    @(posedge divide_2);
    rise_before = $realtime;
    @(negedge edge_out) align = 1'b1;
    @(negedge edge_out) align = 1'b0;
    @(posedge divide_2);
    @(posedge divide_2);
    rise_after = $realtime;
    if (rise_after - rise_before < 49.99 || rise_after - rise_before > 50.01)
      fail($sformatf("ALIGNWD gave %f ns over two cycles, expected 50", rise_after - rise_before));
    else
      $display("ok: ALIGNWD slipped one input cycle");

    // edge clock stop and restart
    @(negedge edge_in) #1 stop = 1'b1;
    #10;
    edge_pulses = 0;
    #100;
    if (edge_pulses != 0) fail($sformatf("%0d edge clock pulses while stopped", edge_pulses));
    @(posedge edge_in) #1 stop = 1'b0;
    #100;
    if (edge_pulses < 9) fail("edge clock did not restart");

    if (errors == 0) $display("PASS ecp5_models");
    else             $display("FAIL ecp5_models: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL ecp5_models: time-out");
    $finish;
  end

endmodule
