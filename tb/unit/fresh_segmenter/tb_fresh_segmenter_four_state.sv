// Fresh segmenter under Icarus: no unknown control output after reset, then one event
`timescale 1ns/1ps
module tb_fresh_segmenter_four_state #(
  parameter bit RESET_COPIES = 1'b0
);
  import evb_pkg::*;

  int passed = 0;
  int failed = 0;

  logic clk = 0;
  always #5 clk = !clk;

  logic reset = 1;
  evb_config_t config_in;
  table_write_t table_write;
  logic event_valid = 0, event_ready;
  event_desc_t event_desc;
  logic word_valid = 0, word_ready, word_last = 0;
  logic [127:0] word = '0;
  logic allocate_valid, close_valid, store_valid, frame_valid, frame_last, fresh_valid, count_frame;
  logic [31:0] allocate_esn;
  logic [DEST_W-1:0] allocate_destination;
  logic [15:0] allocate_packets;
  logic [8:0] allocate_stride;
  logic [STORE_ADDR_W-1:0] close_end;
  store_write_t store_write;
  logic [PORTS-1:0][11:0] direct_room;
  logic [127:0] frame_data;
  frame_meta_t frame_meta;
  fresh_frame_t fresh_frame;

  fresh_segmenter #(.RESET_COPIES(RESET_COPIES)) dut (
    .clk, .reset, .config_in, .table_write_valid(1'b0), .table_write,
    .event_valid, .event_ready, .event_desc, .word_valid, .word_ready, .word, .word_last,
    .allocate_ready(1'b1), .allocate_valid, .allocate_esn, .allocate_destination,
    .allocate_packets, .allocate_stride, .allocate_base(21'h000100), .close_valid, .close_end,
    .store_valid, .store_ready(1'b1), .store_write,
    .direct_room, .frame_valid, .frame_ready(1'b1), .frame_data, .frame_last, .frame_meta,
    .direct_allowed('1), .fresh_valid, .fresh_frame, .count_frame);

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // control outputs known in every cycle once reset has been seen
  int store_beats = 0, reports = 0, frame_beats = 0;
  always @(negedge clk)
    if (!reset) begin
      check(^{event_ready, word_ready, allocate_valid, close_valid, store_valid, frame_valid,
              fresh_valid, count_frame} !== 1'bx, "control outputs known");
      if (store_valid === 1'b1) store_beats++;
      if (frame_valid === 1'b1) frame_beats++;
      if (fresh_valid === 1'b1) begin
        reports++;
        check(fresh_frame.deferred === 1'b1 && fresh_frame.packets === 16'd1 &&
              fresh_frame.last_frame_bytes === 11'd128, "report of a cleared destination, deferred");
      end
    end

  initial begin
    config_in = '0;
    config_in.mtu = 11'd1500;
    table_write = '0;
    for (int p = 0; p < PORTS; p++) direct_room[p] = 12'd512;
    event_desc = '0;
    repeat (3) @(posedge clk);
    reset <= 0;

    // The table is cleared in 128 cycles, so destination 0 is disabled and deferred.
    wait (event_ready === 1'b1);
    @(negedge clk);
    event_valid = 1;
    event_desc.esn = 32'd7;
    event_desc.event_number = 32'd1000;
    event_desc.destination = '0;
    event_desc.length = 16'd64;
    @(negedge clk);
    event_valid = 0;
    for (int beat = 0; beat < 4; beat++) begin
      word_valid = 1;
      word = {4{32'h0101_0101 * beat}};
      word_last = beat == 3;
      #1;
      while (word_ready !== 1'b1) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
    end
    word_valid = 0;
    repeat (200) @(negedge clk);

    check(store_beats == 9 && reports == 1 && frame_beats == 0,
          $sformatf("one stored packet (%0d beats), one report (%0d), no frame beat (%0d)",
                    store_beats, reports, frame_beats));
    $display("fresh_segmenter four-state: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "four-state check failed");
    $finish;
  end

  initial begin
    #100us;
    $display("fresh_segmenter four-state: %0d passed, %0d failed (time-out)", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
