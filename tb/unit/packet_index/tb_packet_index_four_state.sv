// Packet index under Icarus: no unknown control output after reset
`timescale 1ns/1ps
module tb_packet_index_four_state #(
  parameter bit RESET_COPIES = 1'b0
);
  import evb_pkg::*;

  int passed = 0;
  int failed = 0;

  logic clk = 0;
  always #6.667 clk = !clk;

  logic reset = 1;
  evb_config_t config_value;
  logic allocate_ready, stall, throttle;
  logic [STORE_ADDR_W-1:0] allocate_base;
  logic [12:0] index_used;
  logic [STORE_ADDR_W:0] store_used;
  logic skip_ready, lookup_ready, lookup_result_valid, read_done_ready, read_fail_ready, release_ready;
  logic [2:0] lookup_verdict;
  logic [STORE_ADDR_W-1:0] lookup_base;
  logic [8:0] lookup_stride, lookup_last_words;
  logic [15:0] lookup_packets, lookup_sent;
  logic [31:0] tail_esn;

  packet_index #(.RESET_COPIES(RESET_COPIES)) dut (
    .clk, .reset, .config_in(config_value),
    .allocate_ready, .allocate_valid(1'b0), .allocate_esn('0), .allocate_destination('0),
    .allocate_packets('0), .allocate_stride('0), .allocate_base, .close_valid(1'b0), .close_end('0),
    .written_valid(1'b0), .written_slot('0), .sent_valid(1'b0), .sent_slot('0),
    .index_used, .store_used, .stall, .throttle,
    .write_lost(1'b0), .write_lost_slot('0), .skip_valid(1'b0), .skip_ready, .skip_slot('0),
    .lookup_valid(1'b0), .lookup_ready, .lookup_mode(lookup_mode_t'(2'd0)), .lookup_esn('0), .lookup_destination('0),
    .lookup_first('0), .lookup_last('0), .lookup_queue_full(1'b0), .lookup_result_valid, .lookup_verdict,
    .lookup_base, .lookup_stride, .lookup_packets, .lookup_last_words, .lookup_sent,
    .read_done_valid(1'b0), .read_done_ready, .read_done_slot('0),
    .read_fail_valid(1'b0), .read_fail_ready, .read_fail_slot('0),
    .release_valid(1'b0), .release_ready, .release_mark(1'b0), .release_force(1'b0), .release_esn('0), .release_destination('0),
    .tail_esn);

  initial begin
    config_value = '0;
    config_value.stall_index_level = 13'd4095;
    config_value.stall_store_level = 22'd2088960;
    config_value.throttle_index_level = 13'd4031;
    config_value.throttle_store_level = 22'd1957888;
    repeat (3) @(posedge clk);
    reset <= 0;
    // the marks take 64 cycles to load after reset
    repeat (100) begin
      @(negedge clk);
      if (^{allocate_ready, stall, throttle, index_used, store_used, skip_ready, lookup_ready, lookup_result_valid,
            read_done_ready, read_fail_ready, release_ready, tail_esn} === 1'bx) begin
        failed++;
        $display("FAIL %0t unknown control output", $time);
      end else passed++;
    end
    if (allocate_ready !== 1'b1 || allocate_base !== '0 || stall !== 1'b0 || throttle !== 1'b0 || tail_esn !== '0) begin
      failed++;
      $display("FAIL empty index: ready %b base %h", allocate_ready, allocate_base);
    end else passed++;
    $display("packet_index four-state: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "four-state check failed");
    $finish;
  end

endmodule
