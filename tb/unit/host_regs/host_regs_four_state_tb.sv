// Four-state check of host_regs: no unknown control output after reset, idle inputs
`timescale 1ns / 1ps
module host_regs_four_state_tb #(
  parameter bit RESET_COPIES = 1'b0
);
  import evb_pkg::*;

  logic clk = 0;
  always #6.667 clk = !clk;
  logic reset = 1;

  logic [3:0] qspi_io_out, qspi_io_oe;
  logic mdc, mdio_out, mdio_oe, table_write_valid, full_reset_request, sram_reset_request, host_interrupt_n;
  evb_config_t config_out;
  table_write_t table_write;
  logic [1:0] link_reset_request;
  logic [PORTS-1:0] tx_reset_request, rx_reset_request;

  host_regs #(.RESET_COPIES(RESET_COPIES)) dut (
    .clk, .reset,
    .qspi_sck(1'b0), .qspi_cs_n(1'b1), .qspi_io_in(4'hF), .qspi_io_out, .qspi_io_oe,
    .mdc, .mdio_in(1'b1), .mdio_out, .mdio_oe,
    .config_out, .table_write_valid, .table_write,
    .full_reset_request, .sram_reset_request, .link_reset_request, .tx_reset_request, .rx_reset_request,
    .host_interrupt_n,
    .status(32'd0), .index_used(13'd0), .store_used('0), .deferred_events('0), .resume_event(32'd0), .outage_cycles(32'd0),
    .delay_tap('0), .link_aligned('0), .link_wait_set('0),
    .table_length(), .table_weighted(), .table_switch_request(),
    .table_status('0), .switch_esn(32'd0), .switch_taken(1'b0), .count_whole_request(1'b0),
    .count_pulses('0)
  );

  integer passed = 0, failed = 0;
  initial begin
    repeat (5) @(posedge clk);
    reset = 0;
    repeat (40) begin
      @(negedge clk);
      if ((^{qspi_io_oe, mdc, mdio_oe, table_write_valid, full_reset_request, sram_reset_request, link_reset_request,
             tx_reset_request, rx_reset_request, host_interrupt_n, config_out}) === 1'bx) begin
        failed = failed + 1;
        $display("FAIL %0t: unknown control output", $time);
      end else
        passed = passed + 1;
    end
    $display("host_regs four-state: %0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
