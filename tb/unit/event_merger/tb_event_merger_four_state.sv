// Event merger under Icarus: no unknown control output after reset, idle links
`timescale 1ns/1ps
module tb_event_merger_four_state #(
  parameter bit RESET_COPIES = 1'b0
);
  import evb_pkg::*;

  int passed = 0;
  int failed = 0;

  logic clk = 0;
  always #6.667 clk = !clk;

  logic reset = 1;
  evb_config_t config_value;
  table_write_t table_write;
  fragment_desc_t [LINKS-1:0] fragment;
  logic [LINKS-1:0][63:0] data;
  logic [LINKS-1:0] fragment_ready, data_ready, link_in_wait_set;
  logic event_valid, word_valid, word_last, out_of_step, count_event, count_timeout, count_discard;
  event_desc_t event_desc;
  logic [127:0] word;
  logic [31:0] resume_event;

  event_merger #(.RESET_COPIES(RESET_COPIES)) dut (
    .clk, .reset, .config_in(config_value), .table_write_valid(1'b0), .table_write,
    .table_length({7'd1, config_value.assign_length}), .table_weighted(2'b00), .table_switch_request(1'b0),
    .table_status(), .switch_esn(), .switch_taken(),
    .link_aligned('1), .link_outage('0), .fragment_valid('0), .fragment_ready, .fragment,
    .data_valid('0), .data_ready, .data, .stall(1'b0),
    .event_valid, .event_ready(1'b1), .event_desc, .word_valid, .word_ready(1'b1), .word, .word_last,
    .link_in_wait_set, .out_of_step, .resume_event, .count_event, .count_timeout, .count_discard);

  initial begin
    config_value = '0;
    config_value.link_enable = '1;
    config_value.assign_length = 7'd1;
    config_value.fragment_timeout = 24'd7500;
    config_value.realign_timeout = 24'd75000;
    config_value.dead_link_timeouts = 3'd3;
    table_write = '0;
    fragment = '0;
    data = '0;
    repeat (3) @(posedge clk);
    reset <= 0;
    repeat (40) begin
      @(negedge clk);
      if (^{fragment_ready, data_ready, event_valid, word_valid, out_of_step, link_in_wait_set,
            count_event, count_timeout, count_discard, resume_event} === 1'bx) begin
        failed++;
        $display("FAIL %0t unknown control output", $time);
      end else passed++;
    end
    if (fragment_ready !== '0 || data_ready !== '0 || event_valid !== 1'b0 || word_valid !== 1'b0) begin
      failed++;
      $display("FAIL transfer offered with idle links");
    end else passed++;
    $display("event_merger four-state: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "four-state check failed");
    $finish;
  end

endmodule
