// Link receiver under Icarus: no unknown control output after reset, idle link
`timescale 1ps / 1ps
module tb_link_rx_four_state;
  import evb_pkg::*;

  int passed = 0;
  int failed = 0;

  logic eclk = 1'b0, sclk = 1'b0, core_clk = 1'b0;
  logic link_reset = 1'b1, core_reset = 1'b1;
  logic pad = 1'b0;

  always begin
    #3333;
    eclk = !eclk;
    if (eclk)
      sclk = !sclk;
  end

  always #6750 core_clk = !core_clk;

  // idle commas, K28.5 of both disparities
  logic [19:0] idle = 20'b0011111010_1100000101;
  int bit_index = 0;

  always @(negedge eclk or posedge eclk) begin
    #1200;
    pad = idle[19 - (bit_index % 20)];
    bit_index++;
  end

  logic [6:0] delay_tap;
  logic aligned, fragment_valid, data_valid;
  fragment_desc_t fragment;
  logic [63:0] data;
  logic count_fragment, count_crc_error, count_code_error, count_overflow, count_realign;

  link_rx dut (
    .pad, .eclk, .sclk, .link_reset, .delay_tap,
    .core_clk, .core_reset, .aligned,
    .fragment_valid, .fragment_ready(1'b1), .fragment,
    .data_valid, .data_ready(1'b1), .data,
    .count_fragment, .count_crc_error, .count_code_error, .count_overflow, .count_realign);

  initial begin
    repeat (4) @(posedge core_clk);
    core_reset <= 1'b0;
    @(posedge sclk);
    link_reset <= 1'b0;
    repeat (60) begin
      @(negedge core_clk);
      if (^{aligned, fragment_valid, data_valid, count_fragment, count_crc_error, count_code_error,
            count_overflow, count_realign, delay_tap} === 1'bx) begin
        failed++;
        $display("FAIL %0t unknown control output", $time);
      end else
        passed++;
    end
    if (fragment_valid !== 1'b0 || data_valid !== 1'b0) begin
      failed++;
      $display("FAIL transfer offered on an idle link");
    end else
      passed++;
    $display("link_rx four-state: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "four-state check failed");
    $finish;
  end

endmodule
