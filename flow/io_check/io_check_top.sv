// Pin legality top: the evb_top ports, the real clock_reset and the real I/O cells
module io_check_top
  import evb_pkg::*;
(
  input  logic reference_clock,
  input  logic detector_clock,
  input  logic board_reset_n,

  input  logic [LINKS-1:0] link_in,
  output logic trigger_throttle,
  output logic trigger_out_of_step,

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

  output logic [20:0] sram_a,
  inout  wire  [71:0] sram_dq,
  output logic sram_ce_n,
  output logic sram_we_n,
  output logic sram_adv_ld,
  output logic sram_oe_n,
  output logic sram_cen_n,
  output logic [1:0] sram_clk,
  output logic [7:0] sram_bw_n,

  input  logic qspi_sck,
  input  logic qspi_cs_n,
  inout  wire  [3:0] qspi_io,
  output logic host_interrupt_n,

  output logic [1:0] led,
  output logic [2:0] test_point
);

  // clocks and resets
  logic core_clk, core_reset, tx_clk, sram_clk_int, sram_capture_clk, sram_reset, sram_reset_cause, sram_reset_at_core;
  logic [PORTS-1:0] tx_reset, tx_reset_at_core, rx_reset, rx_clock_present;
  logic [1:0] link_eclk, link_sclk, link_reset, link_reset_at_core;
  logic [3:0] pll_locked;
  logic detector_clock_present, count_outage;
  logic [31:0] outage_cycles;
  logic full_reset_request;
  logic [1:0] link_reset_request;
  logic [PORTS-1:0] tx_reset_request, rx_reset_request;

  clock_reset clocks (
    .reference_clock, .detector_clock, .board_reset_n,
    .rx_clock(rgmii_rxc),
    .full_reset_request, .link_reset_request, .tx_reset_request, .rx_reset_request,
    .core_clock(core_clk), .core_reset,
    .tx_clock(tx_clk), .tx_reset, .tx_reset_at_core,
    .sram_clock(sram_clk_int), .sram_capture_clock(sram_capture_clk), .sram_reset, .sram_reset_cause, .sram_reset_at_core,
    .link_eclk, .link_sclk, .link_reset, .link_reset_at_core,
    .rx_reset,
    .pll_locked, .detector_clock_present, .rx_clock_present,
    .outage_cycles, .count_outage
  );

  // host pins in the core domain
  logic [3:0] qspi_in, qspi_out, qspi_oe;
  logic qspi_sck_seen, qspi_cs_seen, mdio_in, mdio_out, mdio_oe, phy_interrupt_seen;
  logic [31:0] core_count;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      core_count         <= '0;
      qspi_in            <= '0;
      qspi_sck_seen      <= 1'b0;
      qspi_cs_seen       <= 1'b1;
      mdio_in            <= 1'b1;
      phy_interrupt_seen <= 1'b1;
    end else begin
      core_count         <= core_count + 1'b1;
      qspi_in            <= qspi_io;
      qspi_sck_seen      <= qspi_sck;
      qspi_cs_seen       <= qspi_cs_n;
      mdio_in            <= mdio;
      phy_interrupt_seen <= phy_interrupt_n;
    end

  assign qspi_out = qspi_in ^ {4{qspi_sck_seen}};
  assign qspi_oe  = {4{!qspi_cs_seen}};
  assign mdio_out = core_count[4];
  assign mdio_oe  = core_count[5] && mdio_in;

  for (genvar i = 0; i < 4; i++) begin : g_qspi_io
    assign qspi_io[i] = qspi_oe[i] ? qspi_out[i] : 1'bz;
  end
  assign mdio = mdio_oe ? mdio_out : 1'bz;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      mdc                 <= 1'b0;
      host_interrupt_n    <= 1'b1;
      trigger_throttle    <= 1'b1;
      trigger_out_of_step <= 1'b1;
      full_reset_request  <= 1'b0;
      link_reset_request  <= '0;
      tx_reset_request    <= '0;
      rx_reset_request    <= '0;
    end else begin
      mdc                 <= core_count[3];
      host_interrupt_n    <= phy_interrupt_seen;
      trigger_throttle    <= core_count[20];
      trigger_out_of_step <= !detector_clock_present || |link_reset_at_core;
      full_reset_request  <= (&qspi_in) && !qspi_cs_seen && qspi_sck_seen;
      link_reset_request  <= qspi_in[1:0] & {2{qspi_cs_seen}};
      tx_reset_request    <= {PORTS{qspi_in[2] && qspi_cs_seen}} & core_count[PORTS-1:0];
      rx_reset_request    <= {PORTS{qspi_in[3] && qspi_cs_seen}} & core_count[PORTS-1:0];
    end

  assign phy_reset_n = !core_reset;
  assign led         = {count_outage, &pll_locked};

  // links: DELAYF and IDDRX2F on every pair
  logic [LINKS-1:0][3:0] link_bits;
  logic [1:0] link_fold;

  for (genvar i = 0; i < LINKS; i++) begin : g_link
    localparam int SIDE = i < LINKS / 2 ? 0 : 1;
    logic delayed, move;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(link_in[i]), .LOADN(!link_reset[SIDE]), .MOVE(move), .DIRECTION(1'b0), .Z(delayed), .CFLAG()
    );

    IDDRX2F deserializer (
      .D(delayed), .SCLK(link_sclk[SIDE]), .ECLK(link_eclk[SIDE]), .RST(link_reset[SIDE]), .ALIGNWD(1'b0),
      .Q0(link_bits[i][0]), .Q1(link_bits[i][1]), .Q2(link_bits[i][2]), .Q3(link_bits[i][3])
    );

    always_ff @(posedge link_sclk[SIDE] or posedge link_reset[SIDE])
      if (link_reset[SIDE]) move <= 1'b0;
      else                  move <= link_bits[i][0] && !link_bits[i][3];
  end

  for (genvar side = 0; side < 2; side++) begin : g_fold
    always_ff @(posedge link_sclk[side] or posedge link_reset[side])
      if (link_reset[side]) link_fold[side] <= 1'b0;
      else                  link_fold[side] <= ^link_bits[side*8 +: 8];
  end

  // RGMII: IDDRX1F and ODDRX1F on every port
  logic [PORTS-1:0] rx_fold;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [4:0] rise, fall;
    logic [4:0] rx_pins;
    logic [5:0] tx_rise, tx_fall;
    logic [5:0] tx_pins;

    assign rx_pins = {rgmii_rx_ctl[p], rgmii_rxd[p*4 +: 4]};

    for (genvar b = 0; b < 5; b++) begin : g_rx
      IDDRX1F capture (.D(rx_pins[b]), .SCLK(rgmii_rxc[p]), .RST(rx_reset[p]), .Q0(rise[b]), .Q1(fall[b]));
    end

    always_ff @(posedge rgmii_rxc[p] or posedge rx_reset[p])
      if (rx_reset[p]) rx_fold[p] <= 1'b0;
      else             rx_fold[p] <= ^{rise, fall};

    // txc is forwarded as a clock pattern, data toggle on a counter
    logic [7:0] tx_count;

    always_ff @(posedge tx_clk or posedge tx_reset[p])
      if (tx_reset[p]) tx_count <= '0;
      else             tx_count <= tx_count + 1'b1;

    assign tx_rise = {tx_count[5:1], 1'b1};
    assign tx_fall = {tx_count[6:2], 1'b0};

    for (genvar b = 0; b < 6; b++) begin : g_tx
      ODDRX1F launch (.SCLK(tx_clk), .RST(tx_reset[p]), .D0(tx_rise[b]), .D1(tx_fall[b]), .Q(tx_pins[b]));
    end

    assign rgmii_txc[p]         = tx_pins[0];
    assign rgmii_txd[p*4 +: 4]  = tx_pins[4:1];
    assign rgmii_tx_ctl[p]      = tx_pins[5];
  end

  // SRAM: registered outputs, capture on the shifted clock, forwarded clocks
  logic [20:0] address;
  logic [71:0] write_data, read_data;
  logic write_enable, read_fold;

  always_ff @(posedge sram_clk_int or posedge sram_reset)
    if (sram_reset) begin
      address      <= '0;
      write_data   <= '0;
      write_enable <= 1'b0;
    end else begin
      address      <= address + 1'b1;
      write_data   <= {write_data[70:0], ^read_data};
      write_enable <= address[3];
    end

  always_ff @(posedge sram_capture_clk or posedge sram_reset)
    if (sram_reset) read_data <= '0;
    else            read_data <= sram_dq;

  always_ff @(posedge sram_clk_int or posedge sram_reset)
    if (sram_reset) read_fold <= 1'b0;
    else            read_fold <= ^read_data;

  assign sram_a      = address;
  assign sram_dq     = write_enable ? write_data : 'z;
  assign sram_ce_n   = 1'b0;
  assign sram_we_n   = !write_enable;
  assign sram_adv_ld = 1'b0;
  assign sram_oe_n   = write_enable;
  assign sram_cen_n  = sram_reset;
  assign sram_bw_n   = {8{!write_enable}} ^ address[7:0];

  for (genvar i = 0; i < 2; i++) begin : g_sram_clock
    ODDRX1F forward (.SCLK(sram_clk_int), .RST(sram_reset), .D0(1'b1), .D1(1'b0), .Q(sram_clk[i]));
  end

  // everything else folds into the test points
  logic [2:0] fold;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) fold <= '0;
    else            fold <= {^link_fold ^ read_fold, ^rx_fold, ^outage_cycles ^ ^tx_reset_at_core ^ sram_reset_at_core};

  assign test_point = fold;

endmodule
