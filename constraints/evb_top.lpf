# reference clock, ULC GPLL0 input
LOCATE COMP "reference_clock" SITE "C2";
IOBUF PORT "reference_clock" IO_TYPE=LVCMOS25;
FREQUENCY PORT "reference_clock" 25 MHZ;

# detector clock, LLC GPLL0 input
LOCATE COMP "detector_clock" SITE "W2";
IOBUF PORT "detector_clock" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "detector_clock" 75 MHZ;

# links 0 to 7, bank 6
LOCATE COMP "link_in[0]" SITE "P4";
IOBUF PORT "link_in[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[1]" SITE "R4";
IOBUF PORT "link_in[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[2]" SITE "V4";
IOBUF PORT "link_in[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[3]" SITE "W4";
IOBUF PORT "link_in[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[4]" SITE "T3";
IOBUF PORT "link_in[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[5]" SITE "P2";
IOBUF PORT "link_in[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[6]" SITE "V1";
IOBUF PORT "link_in[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[7]" SITE "V3";
IOBUF PORT "link_in[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# links 8 to 15, bank 3
LOCATE COMP "link_in[8]" SITE "P23";
IOBUF PORT "link_in[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[9]" SITE "R23";
IOBUF PORT "link_in[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[10]" SITE "V23";
IOBUF PORT "link_in[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[11]" SITE "W23";
IOBUF PORT "link_in[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[12]" SITE "T24";
IOBUF PORT "link_in[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[13]" SITE "P25";
IOBUF PORT "link_in[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[14]" SITE "V26";
IOBUF PORT "link_in[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in[15]" SITE "V24";
IOBUF PORT "link_in[15]" IO_TYPE=LVDS DIFFRESISTOR=100;

# trigger, true LVDS outputs
LOCATE COMP "trigger_throttle" SITE "L25";
IOBUF PORT "trigger_throttle" IO_TYPE=LVDS;
LOCATE COMP "trigger_out_of_step" SITE "N26";
IOBUF PORT "trigger_out_of_step" IO_TYPE=LVDS;

# RGMII port 0
LOCATE COMP "rgmii_rxc[0]" SITE "H3";
IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "J3";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "K2";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "J1";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "K3";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[0]" SITE "L3";
IOBUF PORT "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[0]" SITE "N1";
IOBUF PORT "rgmii_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "N2";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "N3";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "M3";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "P6";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[0]" SITE "N4";
IOBUF PORT "rgmii_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;

# RGMII port 1
LOCATE COMP "rgmii_rxc[1]" SITE "H2";
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[4]" SITE "H1";
IOBUF PORT "rgmii_rxd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[5]" SITE "L2";
IOBUF PORT "rgmii_rxd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[6]" SITE "M1";
IOBUF PORT "rgmii_rxd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[7]" SITE "K1";
IOBUF PORT "rgmii_rxd[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[1]" SITE "L1";
IOBUF PORT "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[1]" SITE "R6";
IOBUF PORT "rgmii_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[4]" SITE "T4";
IOBUF PORT "rgmii_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[5]" SITE "U6";
IOBUF PORT "rgmii_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[6]" SITE "U4";
IOBUF PORT "rgmii_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[7]" SITE "W5";
IOBUF PORT "rgmii_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[1]" SITE "W6";
IOBUF PORT "rgmii_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;

# RGMII port 2
LOCATE COMP "rgmii_rxc[2]" SITE "K4";
IOBUF PORT "rgmii_rxc[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[8]" SITE "L4";
IOBUF PORT "rgmii_rxd[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[9]" SITE "K5";
IOBUF PORT "rgmii_rxd[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[10]" SITE "J4";
IOBUF PORT "rgmii_rxd[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[11]" SITE "M6";
IOBUF PORT "rgmii_rxd[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[2]" SITE "M4";
IOBUF PORT "rgmii_rx_ctl[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[2]" SITE "F5";
IOBUF PORT "rgmii_txc[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[8]" SITE "F4";
IOBUF PORT "rgmii_txd[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[9]" SITE "H5";
IOBUF PORT "rgmii_txd[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[10]" SITE "H6";
IOBUF PORT "rgmii_txd[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[11]" SITE "F2";
IOBUF PORT "rgmii_txd[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[2]" SITE "F1";
IOBUF PORT "rgmii_tx_ctl[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
FREQUENCY PORT "rgmii_rxc[2]" 125 MHZ;

# RGMII port 3
LOCATE COMP "rgmii_rxc[3]" SITE "N6";
IOBUF PORT "rgmii_rxc[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[12]" SITE "N5";
IOBUF PORT "rgmii_rxd[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[13]" SITE "J6";
IOBUF PORT "rgmii_rxd[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[14]" SITE "K6";
IOBUF PORT "rgmii_rxd[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[15]" SITE "H4";
IOBUF PORT "rgmii_rxd[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[3]" SITE "L5";
IOBUF PORT "rgmii_rx_ctl[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[3]" SITE "E4";
IOBUF PORT "rgmii_txc[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[12]" SITE "F3";
IOBUF PORT "rgmii_txd[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[13]" SITE "D2";
IOBUF PORT "rgmii_txd[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[14]" SITE "E1";
IOBUF PORT "rgmii_txd[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[15]" SITE "E3";
IOBUF PORT "rgmii_txd[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[3]" SITE "D1";
IOBUF PORT "rgmii_tx_ctl[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
FREQUENCY PORT "rgmii_rxc[3]" 125 MHZ;

# RGMII port 4
LOCATE COMP "rgmii_rxc[4]" SITE "H24";
IOBUF PORT "rgmii_rxc[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[16]" SITE "J24";
IOBUF PORT "rgmii_rxd[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[17]" SITE "K25";
IOBUF PORT "rgmii_rxd[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[18]" SITE "J26";
IOBUF PORT "rgmii_rxd[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[19]" SITE "K24";
IOBUF PORT "rgmii_rxd[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[4]" SITE "L24";
IOBUF PORT "rgmii_rx_ctl[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[4]" SITE "P21";
IOBUF PORT "rgmii_txc[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[16]" SITE "N23";
IOBUF PORT "rgmii_txd[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[17]" SITE "R21";
IOBUF PORT "rgmii_txd[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[18]" SITE "T23";
IOBUF PORT "rgmii_txd[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[19]" SITE "U21";
IOBUF PORT "rgmii_txd[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[4]" SITE "U23";
IOBUF PORT "rgmii_tx_ctl[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
FREQUENCY PORT "rgmii_rxc[4]" 125 MHZ;

# RGMII port 5
LOCATE COMP "rgmii_rxc[5]" SITE "H25";
IOBUF PORT "rgmii_rxc[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[20]" SITE "H26";
IOBUF PORT "rgmii_rxd[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[21]" SITE "K26";
IOBUF PORT "rgmii_rxd[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[22]" SITE "L26";
IOBUF PORT "rgmii_rxd[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[23]" SITE "N24";
IOBUF PORT "rgmii_rxd[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[5]" SITE "M24";
IOBUF PORT "rgmii_rx_ctl[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[5]" SITE "W22";
IOBUF PORT "rgmii_txc[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[20]" SITE "W21";
IOBUF PORT "rgmii_txd[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[21]" SITE "R24";
IOBUF PORT "rgmii_txd[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[22]" SITE "P24";
IOBUF PORT "rgmii_txd[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[23]" SITE "T25";
IOBUF PORT "rgmii_txd[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[5]" SITE "R26";
IOBUF PORT "rgmii_tx_ctl[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
FREQUENCY PORT "rgmii_rxc[5]" 125 MHZ;

# PHY management
LOCATE COMP "mdc" SITE "AE25";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "mdio" SITE "AD25";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "AE26";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_interrupt_n" SITE "AD26";
IOBUF PORT "phy_interrupt_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# SRAM address and control, bank 2
LOCATE COMP "sram_a[0]" SITE "C25";
IOBUF PORT "sram_a[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[1]" SITE "C26";
IOBUF PORT "sram_a[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[2]" SITE "C23";
IOBUF PORT "sram_a[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[3]" SITE "C24";
IOBUF PORT "sram_a[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[4]" SITE "D23";
IOBUF PORT "sram_a[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[5]" SITE "D24";
IOBUF PORT "sram_a[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[6]" SITE "B26";
IOBUF PORT "sram_a[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[7]" SITE "B24";
IOBUF PORT "sram_a[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[8]" SITE "D25";
IOBUF PORT "sram_a[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[9]" SITE "E26";
IOBUF PORT "sram_a[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[10]" SITE "E24";
IOBUF PORT "sram_a[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[11]" SITE "D26";
IOBUF PORT "sram_a[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[12]" SITE "F25";
IOBUF PORT "sram_a[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[13]" SITE "F26";
IOBUF PORT "sram_a[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[14]" SITE "E23";
IOBUF PORT "sram_a[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[15]" SITE "F24";
IOBUF PORT "sram_a[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[16]" SITE "F22";
IOBUF PORT "sram_a[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[17]" SITE "F23";
IOBUF PORT "sram_a[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[18]" SITE "H22";
IOBUF PORT "sram_a[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[19]" SITE "H21";
IOBUF PORT "sram_a[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[20]" SITE "J21";
IOBUF PORT "sram_a[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_ce_n" SITE "K21";
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_we_n" SITE "H23";
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_adv_ld" SITE "L22";
IOBUF PORT "sram_adv_ld" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_oe_n" SITE "K22";
IOBUF PORT "sram_oe_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_cen_n" SITE "J23";
IOBUF PORT "sram_cen_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_clk[0]" SITE "N21";
IOBUF PORT "sram_clk[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_clk[1]" SITE "N22";
IOBUF PORT "sram_clk[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# SRAM byte writes, banks 2 and 7
LOCATE COMP "sram_bw_n[0]" SITE "M21";
IOBUF PORT "sram_bw_n[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_bw_n[1]" SITE "M23";
IOBUF PORT "sram_bw_n[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_bw_n[2]" SITE "K23";
IOBUF PORT "sram_bw_n[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_bw_n[3]" SITE "L23";
IOBUF PORT "sram_bw_n[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_bw_n[4]" SITE "D4";
IOBUF PORT "sram_bw_n[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_bw_n[5]" SITE "D3";
IOBUF PORT "sram_bw_n[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_bw_n[6]" SITE "B1";
IOBUF PORT "sram_bw_n[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_bw_n[7]" SITE "B3";
IOBUF PORT "sram_bw_n[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# SRAM data, banks 0 and 1
LOCATE COMP "sram_dq[0]" SITE "A2";
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[1]" SITE "A3";
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[2]" SITE "B4";
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[3]" SITE "A4";
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[4]" SITE "D5";
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[5]" SITE "C5";
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[6]" SITE "E6";
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[7]" SITE "D6";
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[8]" SITE "C6";
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[9]" SITE "B6";
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[10]" SITE "A5";
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[11]" SITE "A6";
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[12]" SITE "A8";
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[13]" SITE "A9";
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[14]" SITE "B8";
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[15]" SITE "C8";
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[16]" SITE "E8";
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[17]" SITE "D8";
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[18]" SITE "D9";
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[19]" SITE "C9";
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[20]" SITE "E10";
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[21]" SITE "D10";
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[22]" SITE "C10";
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[23]" SITE "B10";
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[24]" SITE "A10";
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[25]" SITE "A11";
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[26]" SITE "C11";
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[27]" SITE "B11";
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[28]" SITE "E11";
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[29]" SITE "D11";
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[30]" SITE "A12";
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[31]" SITE "A13";
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[32]" SITE "E13";
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[33]" SITE "E14";
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[34]" SITE "D13";
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[35]" SITE "D14";
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[36]" SITE "C13";
IOBUF PORT "sram_dq[36]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[37]" SITE "C14";
IOBUF PORT "sram_dq[37]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[38]" SITE "B13";
IOBUF PORT "sram_dq[38]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[39]" SITE "B14";
IOBUF PORT "sram_dq[39]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[40]" SITE "A14";
IOBUF PORT "sram_dq[40]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[41]" SITE "A15";
IOBUF PORT "sram_dq[41]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[42]" SITE "D16";
IOBUF PORT "sram_dq[42]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[43]" SITE "E16";
IOBUF PORT "sram_dq[43]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[44]" SITE "B16";
IOBUF PORT "sram_dq[44]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[45]" SITE "C16";
IOBUF PORT "sram_dq[45]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[46]" SITE "A16";
IOBUF PORT "sram_dq[46]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[47]" SITE "A17";
IOBUF PORT "sram_dq[47]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[48]" SITE "B17";
IOBUF PORT "sram_dq[48]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[49]" SITE "C17";
IOBUF PORT "sram_dq[49]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[50]" SITE "D17";
IOBUF PORT "sram_dq[50]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[51]" SITE "E17";
IOBUF PORT "sram_dq[51]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[52]" SITE "C18";
IOBUF PORT "sram_dq[52]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[53]" SITE "D18";
IOBUF PORT "sram_dq[53]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[54]" SITE "E19";
IOBUF PORT "sram_dq[54]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[55]" SITE "D19";
IOBUF PORT "sram_dq[55]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[56]" SITE "C19";
IOBUF PORT "sram_dq[56]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[57]" SITE "B19";
IOBUF PORT "sram_dq[57]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[58]" SITE "A18";
IOBUF PORT "sram_dq[58]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[59]" SITE "A19";
IOBUF PORT "sram_dq[59]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[60]" SITE "A21";
IOBUF PORT "sram_dq[60]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[61]" SITE "A22";
IOBUF PORT "sram_dq[61]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[62]" SITE "B21";
IOBUF PORT "sram_dq[62]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[63]" SITE "C21";
IOBUF PORT "sram_dq[63]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[64]" SITE "D21";
IOBUF PORT "sram_dq[64]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[65]" SITE "E21";
IOBUF PORT "sram_dq[65]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[66]" SITE "C22";
IOBUF PORT "sram_dq[66]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[67]" SITE "D22";
IOBUF PORT "sram_dq[67]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[68]" SITE "A23";
IOBUF PORT "sram_dq[68]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[69]" SITE "B23";
IOBUF PORT "sram_dq[69]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[70]" SITE "A24";
IOBUF PORT "sram_dq[70]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[71]" SITE "A25";
IOBUF PORT "sram_dq[71]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# host
LOCATE COMP "qspi_sck" SITE "AA22";
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS25;
LOCATE COMP "qspi_cs_n" SITE "AA23";
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "qspi_io[0]" SITE "AB24";
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "qspi_io[1]" SITE "AA24";
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "qspi_io[2]" SITE "AB25";
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "qspi_io[3]" SITE "AA25";
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "host_interrupt_n" SITE "AC26";
IOBUF PORT "host_interrupt_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# board
LOCATE COMP "board_reset_n" SITE "AF25";
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "AB26";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "AA26";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "test_point[0]" SITE "U26";
IOBUF PORT "test_point[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "test_point[1]" SITE "T26";
IOBUF PORT "test_point[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "test_point[2]" SITE "W25";
IOBUF PORT "test_point[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
