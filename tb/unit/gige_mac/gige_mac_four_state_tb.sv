// Four-state check of gige_mac: no unknown control output after reset, idle inputs
`timescale 1ns / 1ps
module gige_mac_four_state_tb;
  import evb_pkg::*;

  logic core_clk = 0, tx_clk = 0, rx_clk = 0;
  always #6.667 core_clk = !core_clk;
  always #4.000 tx_clk = !tx_clk;
  always #3.998 rx_clk = !rx_clk;
  logic core_reset = 1, tx_reset = 1, rx_reset = 1;
  logic tx_reset_at_core;

  // the core view of the tx reset, sampled as clock_reset does
  sync_bit #(.RESET_VALUE(1'b1)) tx_view (.clk(core_clk), .reset(core_reset), .d(tx_reset), .q(tx_reset_at_core));

  logic tx_ready, rx_valid, rx_last, rgmii_txc, rgmii_tx_ctl;
  logic [63:0] rx_data;
  logic [2:0] rx_last_bytes;
  logic [31:0] rx_source_ip;
  logic [15:0] rx_source_port;
  logic [3:0] rgmii_txd;
  logic count_tx_frame, count_rx_frame, count_rx_error, count_rx_dropped, count_arp_reply;

  port_address_t address;
  assign address.mac = 48'h02_00_00_00_00_01;
  assign address.ip  = 32'h0A00_0001;

  gige_mac dut (
    .core_clk, .core_reset, .tx_clk, .tx_reset, .tx_reset_at_core, .rx_clk, .rx_reset,
    .address, .control_udp_port(16'hC001),
    .tx_valid(1'b0), .tx_ready, .tx_data(64'd0), .tx_last(1'b0), .tx_last_bytes(3'd0),
    .rx_valid, .rx_ready(1'b1), .rx_data, .rx_last, .rx_last_bytes, .rx_source_ip, .rx_source_port,
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .rgmii_rxd(4'd0), .rgmii_rx_ctl(1'b0),
    .count_tx_frame, .count_rx_frame, .count_rx_error, .count_rx_dropped, .count_arp_reply
  );

  logic [10:0] controls;
  assign controls = {tx_ready, rx_valid, rx_last, rgmii_tx_ctl, rgmii_txd[0], count_tx_frame, count_rx_frame,
                     count_rx_error, count_rx_dropped, count_arp_reply, rgmii_txc};

  integer passed = 0, failed = 0;
  initial begin
    repeat (8) @(posedge core_clk);
    core_reset = 0;
    tx_reset = 0;
    rx_reset = 0;
    repeat (40) begin
      @(negedge core_clk);
      if ((^controls) === 1'bx) begin
        failed = failed + 1;
        $display("FAIL %0t: unknown control output %b", $time, controls);
      end else
        passed = passed + 1;
    end
    $display("gige_mac four-state: %0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
