// Clocks and resets. The reference feeds PLL_UL (core and tx) and PLL_UR
// (sram), the detector clock feeds PLL_LL and PLL_LR, whose 150 MHz outputs
// become the edge clock of their side and, divided by two, its sclk. Every
// domain has its own reset, asserted asynchronously and released on its own
// clock. A PLL that loses lock resets only the domains it feeds, a lost detector
// clock resets both link sides until it is back and their PLLs have relocked,
// and a lost RXC resets its rx domain. The host resets the sram side by holding
// PLL_UR in reset. The board reset resets every domain.
module clock_reset
  import evb_pkg::*;
#(
  parameter int SRAM_CAPTURE_SHIFT     = 0,    // PLL_UR CLKOS delay in 1/32 sram periods, 0 for the sram clock
  parameter int REQUEST_CYCLES         = 16,   // host request stretch, core cycles
  parameter int ABSENT_CYCLES          = 32,   // core cycles without a monitor edge before a clock is lost
  parameter int DETECTOR_SETTLE_CYCLES = 256,  // link reset held after the detector clock returns
  parameter int SRAM_PLL_RESET_CYCLES  = 256   // PLL_UR held in reset for a host sram reset, core cycles
) (
  input  logic reference_clock,          // 25 MHz, ULC GPLL0 input
  input  logic detector_clock,           // 75 MHz forwarded, LLC GPLL0 input
  input  logic board_reset_n,
  input  logic [PORTS-1:0] rx_clock,     // RGMII RXC, PCLK inputs

  // host requests, core domain pulses
  input  logic full_reset_request,
  input  logic sram_reset_request,
  input  logic [1:0] link_reset_request,
  input  logic [PORTS-1:0] tx_reset_request,
  input  logic [PORTS-1:0] rx_reset_request,

  output logic core_clock,
  output logic core_reset,
  output logic tx_clock,
  output logic [PORTS-1:0] tx_reset,            // tx domain
  output logic [PORTS-1:0] tx_reset_at_core,    // core domain view
  output logic sram_clock,
  output logic sram_capture_clock,
  output logic sram_reset,
  output logic sram_reset_cause,     // asynchronous, for the synchronizers beside the SRAM pins
  output logic sram_reset_at_core,
  output logic [1:0] link_eclk,                 // left, right
  output logic [1:0] link_sclk,
  output logic [1:0] link_reset,                // sclk domain
  output logic [1:0] link_reset_at_core,
  output logic [PORTS-1:0] rx_reset,            // rx domain

  // status, core domain
  output logic [3:0] pll_locked,
  output logic detector_clock_present,
  output logic [PORTS-1:0] rx_clock_present,
  output logic [31:0] outage_cycles,            // length of the last detector clock outage
  output logic count_outage
);

  logic [3:0] lock;    // UL, UR, LL, LR

  // core 75 MHz and tx 125 MHz, VCO 750 MHz
  logic upper_left_feedback;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "75", FREQUENCY_PIN_CLKOS = "125" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(9), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0)
  ) pll_upper_left (
    .CLKI(reference_clock), .CLKFB(upper_left_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clock), .CLKOS(tx_clock), .CLKOS2(), .CLKOS3(), .CLKINTFB(upper_left_feedback),
    .LOCK(lock[0]), .INTLOCK(), .REFCLK()
  );

  // sram 133.33 MHz, input divided by 3, VCO 533.33 MHz
  localparam int CAPTURE_CPHASE = 3 + SRAM_CAPTURE_SHIFT / 8;
  localparam int CAPTURE_FPHASE = SRAM_CAPTURE_SHIFT % 8;

  logic upper_right_feedback, shifted_clock, sram_pll_hold;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "133.333333", FREQUENCY_PIN_CLKOS = "133.333333" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV(3), .CLKFB_DIV(16), .FEEDBK_PATH("INT_OP"), .PLLRST_ENA("ENABLED"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(CAPTURE_CPHASE), .CLKOS_FPHASE(CAPTURE_FPHASE)
  ) pll_upper_right (
    .CLKI(reference_clock), .CLKFB(upper_right_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(sram_pll_hold),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sram_clock), .CLKOS(shifted_clock), .CLKOS2(), .CLKOS3(), .CLKINTFB(upper_right_feedback),
    .LOCK(lock[1]), .INTLOCK(), .REFCLK()
  );

  if (SRAM_CAPTURE_SHIFT == 0) begin : g_capture_on_sram_clock
    assign sram_capture_clock = sram_clock;
  end else begin : g_capture_shifted
    assign sram_capture_clock = shifted_clock;
  end

  // link edge clocks 150 MHz, VCO 600 MHz
  logic [1:0] link_pll_clock, link_feedback;

  (* FREQUENCY_PIN_CLKI = "75", FREQUENCY_PIN_CLKOP = "150" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0)
  ) pll_lower_left (
    .CLKI(detector_clock), .CLKFB(link_feedback[0]),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(link_pll_clock[0]), .CLKOS(), .CLKOS2(), .CLKOS3(), .CLKINTFB(link_feedback[0]),
    .LOCK(lock[2]), .INTLOCK(), .REFCLK()
  );

  (* FREQUENCY_PIN_CLKI = "75", FREQUENCY_PIN_CLKOP = "150" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0)
  ) pll_lower_right (
    .CLKI(detector_clock), .CLKFB(link_feedback[1]),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(link_pll_clock[1]), .CLKOS(), .CLKOS2(), .CLKOS3(), .CLKINTFB(link_feedback[1]),
    .LOCK(lock[3]), .INTLOCK(), .REFCLK()
  );

  // board reset and host full reset
  logic board_reset;
  logic [$clog2(REQUEST_CYCLES + 1)-1:0] full_count;
  logic full_hold;

  assign board_reset = !board_reset_n;

  // The full reset stretch resets the core that asked for it, so only the
  // board reset clears it.
  always_ff @(posedge core_clock or posedge board_reset)
    if (board_reset)             full_count <= '0;
    else if (full_reset_request) full_count <= REQUEST_CYCLES[$bits(full_count)-1:0];
    else if (full_count != 0)    full_count <= full_count - 1'b1;

  always_ff @(posedge core_clock or posedge board_reset)
    if (board_reset) full_hold <= 1'b0;
    else             full_hold <= full_count != 0;

  // core
  reset_sync core_sync (.clk(core_clock), .reset_in(board_reset || full_hold || !lock[0]), .reset_out(core_reset));

  for (genvar i = 0; i < 4; i++) begin : g_lock_status
    sync_bit lock_sync (.clk(core_clock), .reset(core_reset), .d(lock[i]), .q(pll_locked[i]));
  end

  // host requests
  logic [1:0] link_hold;
  logic [PORTS-1:0] tx_hold, rx_hold;

  request_stretch #(.WIDTH(2), .CYCLES(REQUEST_CYCLES)) link_stretch (
    .clk(core_clock), .reset(core_reset), .request(link_reset_request), .hold(link_hold)
  );
  request_stretch #(.WIDTH(PORTS), .CYCLES(REQUEST_CYCLES)) tx_stretch (
    .clk(core_clock), .reset(core_reset), .request(tx_reset_request), .hold(tx_hold)
  );
  request_stretch #(.WIDTH(PORTS), .CYCLES(REQUEST_CYCLES)) rx_stretch (
    .clk(core_clock), .reset(core_reset), .request(rx_reset_request), .hold(rx_hold)
  );

  // tx ports
  for (genvar p = 0; p < PORTS; p++) begin : g_tx_reset
    logic tx_seen;

    reset_sync tx_sync (.clk(tx_clock), .reset_in(board_reset || !lock[0] || tx_hold[p]), .reset_out(tx_reset[p]));
    sync_bit #(.RESET_VALUE(1'b1)) tx_back (.clk(core_clock), .reset(core_reset), .d(tx_reset[p]), .q(tx_seen));

    always_ff @(posedge core_clock or posedge core_reset)
      if (core_reset) tx_reset_at_core[p] <= 1'b1;
      else            tx_reset_at_core[p] <= tx_hold[p] || tx_seen;
  end

  // sram
  logic sram_seen;

  // A host sram reset holds PLL_UR in reset, so its lock falls and the domain
  // resets and restarts as it does after a real loss of lock. The hold also
  // asserts the domain reset itself, because the clock may stop or glitch
  // before the lock output falls.
  request_stretch #(.WIDTH(1), .CYCLES(SRAM_PLL_RESET_CYCLES)) sram_stretch (
    .clk(core_clock), .reset(core_reset), .request(sram_reset_request), .hold(sram_pll_hold)
  );

  assign sram_reset_cause = board_reset || !lock[1] || sram_pll_hold;
  reset_sync sram_sync (.clk(sram_clock), .reset_in(sram_reset_cause), .reset_out(sram_reset));
  sync_bit #(.RESET_VALUE(1'b1)) sram_back (.clk(core_clock), .reset(core_reset), .d(sram_reset), .q(sram_seen));

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) sram_reset_at_core <= 1'b1;
    else            sram_reset_at_core <= sram_pll_hold || sram_seen;

  // detector clock monitor
  logic detector_was_present, outage_counting, detector_absent;

  clock_monitor #(.ABSENT_CYCLES(ABSENT_CYCLES)) detector_monitor (
    .monitored_clock(detector_clock), .monitored_reset(board_reset),
    .clk(core_clock), .reset(core_reset),
    .present(detector_clock_present)
  );

  // outage length and count
  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      detector_was_present <= 1'b0;
      outage_counting      <= 1'b0;
      count_outage         <= 1'b0;
      outage_cycles        <= '0;
    end else begin
      detector_was_present <= detector_clock_present;
      count_outage         <= detector_was_present && !detector_clock_present;
      if (detector_was_present && !detector_clock_present) begin
        outage_counting <= 1'b1;
        outage_cycles   <= 32'(ABSENT_CYCLES);
      end else if (outage_counting && detector_clock_present) begin
        outage_counting <= 1'b0;
      end else if (outage_counting && outage_cycles != '1) begin
        outage_cycles <= outage_cycles + 1'b1;
      end
    end

  // The link sides stay in reset for a while after the detector clock is back,
  // so that a PLL whose lock output lags the outage cannot release them early.
  logic [$clog2(DETECTOR_SETTLE_CYCLES + 1)-1:0] settle_count;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      detector_absent <= 1'b0;
      settle_count    <= '0;
    end else if (detector_was_present && !detector_clock_present) begin
      detector_absent <= 1'b1;
      settle_count    <= DETECTOR_SETTLE_CYCLES[$bits(settle_count)-1:0];
    end else if (detector_absent && detector_clock_present) begin
      if (settle_count != 0) settle_count    <= settle_count - 1'b1;
      else                   detector_absent <= 1'b0;
    end

  // link sides
  for (genvar side = 0; side < 2; side++) begin : g_link
    logic link_cause, link_hold_core, divider_reset, edge_stop, link_seen;
    logic [3:0] step;

    assign link_cause = board_reset || !lock[2 + side] || detector_absent || link_hold[side];

    // Start sequence of the gearing: the divider leaves reset while the edge
    // clock is stopped, then the edge clock starts, so that sclk and every
    // IDDRX2F of the side begin in step. It runs on the core clock, which is
    // there while the detector clock is not.
    reset_sync cause_sync (.clk(core_clock), .reset_in(link_cause), .reset_out(link_hold_core));

    always_ff @(posedge core_clock or posedge link_hold_core)
      if (link_hold_core) begin
        step          <= '0;
        divider_reset <= 1'b1;
        edge_stop     <= 1'b1;
      end else begin
        if (step != '1) step <= step + 1'b1;
        if (step == 4'd3) divider_reset <= 1'b0;
        if (step == 4'd7) edge_stop     <= 1'b0;
      end

    ECLKSYNCB edge_sync (.ECLKI(link_pll_clock[side]), .STOP(edge_stop), .ECLKO(link_eclk[side]));

    CLKDIVF #(.DIV("2.0")) divider (
      .CLKI(link_eclk[side]), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(link_sclk[side])
    );

    reset_sync link_sync (.clk(link_sclk[side]), .reset_in(link_cause || edge_stop), .reset_out(link_reset[side]));
    sync_bit #(.RESET_VALUE(1'b1)) link_back (.clk(core_clock), .reset(core_reset), .d(link_reset[side]), .q(link_seen));

    always_ff @(posedge core_clock or posedge core_reset)
      if (core_reset) link_reset_at_core[side] <= 1'b1;
      else            link_reset_at_core[side] <= edge_stop || link_seen;
  end

  // rx ports
  for (genvar p = 0; p < PORTS; p++) begin : g_rx
    logic rx_was_present, rx_lost;

    clock_monitor #(.ABSENT_CYCLES(ABSENT_CYCLES)) rx_monitor (
      .monitored_clock(rx_clock[p]), .monitored_reset(board_reset),
      .clk(core_clock), .reset(core_reset),
      .present(rx_clock_present[p])
    );

    always_ff @(posedge core_clock or posedge core_reset)
      if (core_reset) begin
        rx_was_present <= 1'b0;
        rx_lost        <= 1'b0;
      end else begin
        rx_was_present <= rx_clock_present[p];
        if (rx_was_present && !rx_clock_present[p]) rx_lost <= 1'b1;
        else if (rx_clock_present[p])               rx_lost <= 1'b0;
      end

    reset_sync rx_sync (.clk(rx_clock[p]), .reset_in(board_reset || rx_lost || rx_hold[p]), .reset_out(rx_reset[p]));
  end

endmodule

// Stretches a one-cycle request into a level that every reset_sync sees
module request_stretch #(
  parameter int WIDTH  = 1,
  parameter int CYCLES = 16
) (
  input  logic clk,
  input  logic reset,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] hold
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic [$clog2(CYCLES + 1)-1:0] count;

    always_ff @(posedge clk or posedge reset)
      if (reset)           count <= '0;
      else if (request[i]) count <= CYCLES[$bits(count)-1:0];
      else if (count != 0) count <= count - 1'b1;

    always_ff @(posedge clk or posedge reset)
      if (reset) hold[i] <= 1'b0;
      else       hold[i] <= count != 0 || request[i];
  end

endmodule

// Clock monitor. A divide-by-16 toggle on the monitored clock is synchronized
// into the core clock. The clock is present from the first toggle edge seen and
// lost after ABSENT_CYCLES core cycles without one. An edge is taken only between
// two samples of the toggle, never between its reset value and a sample.
module clock_monitor #(
  parameter int ABSENT_CYCLES = 32
) (
  input  logic monitored_clock,
  input  logic monitored_reset,
  input  logic clk,
  input  logic reset,
  output logic present
);

  // toggle on the monitored clock
  logic divider_reset;
  logic [3:0] divider;

  reset_sync divider_sync (.clk(monitored_clock), .reset_in(monitored_reset), .reset_out(divider_reset));

  always_ff @(posedge monitored_clock or posedge divider_reset)
    if (divider_reset) divider <= '0;
    else               divider <= divider + 1'b1;

  // watch from the core clock
  logic seen, seen_last;
  logic [2:0] warm;
  logic [$clog2(ABSENT_CYCLES + 1)-1:0] silence;

  sync_bit watch_sync (.clk(clk), .reset(reset), .d(divider[3]), .q(seen));

  // The toggle keeps its level while its clock is stopped, and the reset clears the synchronizer,
  // so the first samples after a reset can differ with no edge behind them. We compare only once
  // seen and seen_last both hold real samples, three cycles after the reset.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      warm      <= '0;
      seen_last <= 1'b0;
      silence   <= '0;
      present   <= 1'b0;
    end else begin
      warm      <= {warm[1:0], 1'b1};
      seen_last <= seen;
      if (warm[2] && seen != seen_last) begin
        silence <= '0;
        present <= 1'b1;
      end else if (silence != ABSENT_CYCLES[$bits(silence)-1:0]) begin
        silence <= silence + 1'b1;
      end else begin
        present <= 1'b0;
      end
    end

endmodule
