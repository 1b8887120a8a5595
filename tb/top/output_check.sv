// Four-state check of the control outputs of evb_top, sampled in their own clock domains
`timescale 1ns/1fs
module output_check
  import evb_pkg::*;
  import evb_model_pkg::*;
#(
  parameter int SETTLE_CYCLES = 8
) (
  // output domains and their resets
  input logic core_clock,
  input logic core_reset,
  input logic tx_clock,
  input logic [PORTS-1:0] tx_reset,
  input logic sram_clock,
  input logic sram_reset,

  // bus enables inside the design
  input logic [3:0] qspi_enable,
  input logic mdio_enable,
  input logic [71:0] sram_data_off,

  // pins
  input logic trigger_throttle,
  input logic trigger_out_of_step,
  input logic mdc,
  input logic mdio,
  input logic phy_reset_n,
  input logic host_interrupt_n,
  input logic [1:0] led,
  input logic [2:0] test_point,
  input logic [3:0] qspi_io,
  input logic [PORTS-1:0] rgmii_txc,
  input logic [PORTS*4-1:0] rgmii_txd,
  input logic [PORTS-1:0] rgmii_tx_ctl,
  input logic [20:0] sram_a,
  input logic [71:0] sram_dq,
  input logic sram_ce_n,
  input logic sram_we_n,
  input logic sram_adv_ld,
  input logic sram_oe_n,
  input logic sram_cen_n,
  input logic [1:0] sram_clk,
  input logic [7:0] sram_bw_n
);

  // Checked pins and enables, each tallied on its own
  typedef enum int {
    THROTTLE, OUT_OF_STEP, MDC, MDIO_ENABLE, MDIO_DATA, PHY_RESET, HOST_INTERRUPT, LED, TEST_POINT,
    QSPI_ENABLE, QSPI_DATA, TXC, TX_CTL, TXD, ADDRESS, CHIP_ENABLE, WRITE_ENABLE, ADVANCE_LOAD,
    OUTPUT_ENABLE, CLOCK_ENABLE, SRAM_CLOCK, BYTE_WRITE, DATA_ENABLE, SRAM_DATA, SIGNALS
  } signal_t;

  string names [SIGNALS] = '{
    "trigger_throttle", "trigger_out_of_step", "mdc", "MDIO output enable", "mdio while driven",
    "phy_reset_n", "host_interrupt_n", "led", "test_point", "QSPI output enables", "qspi_io while driven",
    "rgmii_txc", "rgmii_tx_ctl", "rgmii_txd while TX_EN", "sram_a", "sram_ce_n", "sram_we_n", "sram_adv_ld",
    "sram_oe_n", "sram_cen_n", "sram_clk", "sram_bw_n", "SRAM data output enables", "sram_dq while driven"
  };

  // Tallies read by the testbench at the end of a test
  longint core_samples, sram_samples;
  longint tx_samples [PORTS];
  longint enabled_data_samples;
  longint unknown_samples;
  longint unknowns [SIGNALS];
  real first_unknown [SIGNALS];
  real last_unknown [SIGNALS];

  // The first unknown sample of each signal is shown, and the rest only counted
  function automatic void sample(input signal_t signal, input logic [71:0] value, input int index = -1);
    if (!has_unknown({56'd0, value})) return;
    unknown_samples++;
    if (unknowns[signal] == 0) begin
      first_unknown[signal] = $realtime;
      if (index < 0) $display("%t FAIL four-state: %s is %b", $realtime, names[signal], value);
      else $display("%t FAIL four-state: %s, bit %0d", $realtime, names[signal], index);
    end
    unknowns[signal]++;
    last_unknown[signal] = $realtime;
  endfunction

  // A bus may float or carry unknown data only while its own enable is off
  function automatic void sample_enabled(input signal_t signal, input logic enable, input logic value, input int index);
    if (enable !== 1'b1) return;
    enabled_data_samples++;
    sample(signal, {71'd0, value}, index);
  endfunction

  // Cycles since each reset was released. An unknown reset counts as asserted, so a reset that
  // never settles leaves its domain without samples.
  int core_settled, sram_settled;
  int tx_settled [PORTS];

  always @(posedge core_clock)
    core_settled <= core_reset === 1'b0 ? core_settled + (core_settled <= SETTLE_CYCLES) : 0;
  always @(posedge sram_clock)
    sram_settled <= sram_reset === 1'b0 ? sram_settled + (sram_settled <= SETTLE_CYCLES) : 0;
  for (genvar p = 0; p < PORTS; p++) begin : g_tx_settled
    always @(posedge tx_clock)
      tx_settled[p] <= tx_reset[p] === 1'b0 ? tx_settled[p] + (tx_settled[p] <= SETTLE_CYCLES) : 0;
  end

  // core domain, in the middle of the cycle
  always @(negedge core_clock) begin
    if (core_reset === 1'b0 && core_settled > SETTLE_CYCLES) begin
      core_samples++;
      sample(THROTTLE, {71'd0, trigger_throttle});
      sample(OUT_OF_STEP, {71'd0, trigger_out_of_step});
      sample(MDC, {71'd0, mdc});
      sample(MDIO_ENABLE, {71'd0, mdio_enable});
      sample(PHY_RESET, {71'd0, phy_reset_n});
      sample(HOST_INTERRUPT, {71'd0, host_interrupt_n});
      sample(LED, {70'd0, led});
      sample(TEST_POINT, {69'd0, test_point});
      sample(QSPI_ENABLE, {68'd0, qspi_enable});
      sample_enabled(MDIO_DATA, mdio_enable, mdio, 0);
      for (int i = 0; i < 4; i++) sample_enabled(QSPI_DATA, qspi_enable[i], qspi_io[i], i);
    end
  end

  // Transmit and SRAM pins change on both edges (DDR cells and forwarded clocks), so each half
  // cycle is sampled a nanosecond after its edge, where the behavioural cells have settled.
  for (genvar p = 0; p < PORTS; p++) begin : g_tx
    always @(tx_clock) begin
      #(1.0);
      if (tx_reset[p] === 1'b0 && tx_settled[p] > SETTLE_CYCLES) begin
        tx_samples[p]++;
        sample(TXC, {71'd0, rgmii_txc[p]}, p);
        sample(TX_CTL, {71'd0, rgmii_tx_ctl[p]}, p);
        if (rgmii_tx_ctl[p] === 1'b1)
          for (int i = 0; i < 4; i++) sample_enabled(TXD, 1'b1, rgmii_txd[4 * p + i], 4 * p + i);
      end
    end
  end

  always @(sram_clock) begin
    #(1.0);
    if (sram_reset === 1'b0 && sram_settled > SETTLE_CYCLES) begin
      sram_samples++;
      sample(ADDRESS, {51'd0, sram_a});
      sample(CHIP_ENABLE, {71'd0, sram_ce_n});
      sample(WRITE_ENABLE, {71'd0, sram_we_n});
      sample(ADVANCE_LOAD, {71'd0, sram_adv_ld});
      sample(OUTPUT_ENABLE, {71'd0, sram_oe_n});
      sample(CLOCK_ENABLE, {71'd0, sram_cen_n});
      sample(SRAM_CLOCK, {70'd0, sram_clk});
      sample(BYTE_WRITE, {64'd0, sram_bw_n});
      sample(DATA_ENABLE, sram_data_off);
      if (sram_data_off !== '1)
        for (int i = 0; i < 72; i++) sample_enabled(SRAM_DATA, sram_data_off[i] === 1'b0, sram_dq[i], i);
    end
  end

  function automatic longint tx_total();
    longint total = 0;
    for (int p = 0; p < PORTS; p++) total += tx_samples[p];
    return total;
  endfunction

  // End of test: every domain sampled and no unknown seen
  function automatic void report();
    $display("four-state check from %0d cycles after each reset: %0d core, %0d tx and %0d sram samples, %0d enabled data bits, %0d unknown",
             SETTLE_CYCLES, core_samples, tx_total(), sram_samples, enabled_data_samples, unknown_samples);
    for (int s = 0; s < SIGNALS; s++)
      if (unknowns[s] != 0)
        $display("four-state check: %s unknown in %0d samples from %0.3f to %0.3f us", names[s], unknowns[s],
                 first_unknown[s] / 1000.0, last_unknown[s] / 1000.0);
`ifdef VERILATOR
    $display("four-state check: a two-state simulator cannot show unknowns, so this run proves only that the check sampled");
`endif
    check(core_samples > 0, "four-state check sampled the core outputs");
    for (int p = 0; p < PORTS; p++)
      check(tx_samples[p] > 0, $sformatf("four-state check sampled the port %0d transmit pins", p));
    check(sram_samples > 0, "four-state check sampled the SRAM outputs");
    check(unknown_samples == 0, $sformatf("four-state check: %0d samples with an unknown output", unknown_samples));
  endfunction

endmodule
