// Resend and credit unit under Icarus: no unknown control output after reset
`timescale 1ns/1ps
module tb_resend_credit_four_state;
  import evb_pkg::*;
  import framer_pkg::*;

  int passed = 0;
  int failed = 0;

  logic clk = 0;
  always #6.667 clk = !clk;

  logic reset = 1;
  evb_config_t config_in;
  logic table_write_valid = 0;
  table_write_t table_write = '0;

  logic [PORTS-1:0] message_valid = '0, message_ready, message_last = '0;
  logic [PORTS-1:0][63:0] message_data = '0;
  logic [PORTS-1:0][2:0] message_last_bytes = '0;
  logic [PORTS-1:0][31:0] message_source_ip = '0;

  logic [DESTINATIONS-1:0] direct_allowed;
  logic fresh_valid = 0;
  fresh_frame_t fresh_frame = '0;
  logic sent_valid = 0, sent_dropped = 0;
  logic [SLOT_W-1:0] sent_slot = '0;
  logic [DEST_W-1:0] sent_destination = '0;
  frame_class_t sent_class = FRAME_DIRECT;

  logic lookup_valid, lookup_queue_full, read_done_valid, read_fail_valid, release_valid, release_mark;
  logic release_force, skip_valid, resend_valid, deferred_valid, completion_ready, framer_frame_ready;
  lookup_mode_t lookup_mode;
  logic [31:0] lookup_esn, release_esn;
  logic [DEST_W-1:0] lookup_destination, release_destination;
  logic [15:0] lookup_first, lookup_last;
  logic [SLOT_W-1:0] read_done_slot, read_fail_slot, skip_slot;
  framer_request_t resend_request, deferred_request;
  logic service_valid, service_last, throttle_hold, count_message_dropped, count_whole_request;
  logic [127:0] service_data;
  frame_meta_t service_meta;
  frame_class_t service_class;
  logic [7:0] count_pulses;
  logic [DEFERRED_W-1:0] deferred_events;

  resend_credit dut (
    .clk, .reset, .config_in, .table_write_valid, .table_write,
    .message_valid, .message_ready, .message_data, .message_last, .message_last_bytes, .message_source_ip,
    .direct_allowed, .fresh_valid, .fresh_frame,
    .sent_valid, .sent_dropped, .sent_slot, .sent_destination, .sent_class,
    .port_frame_entered('0), .port_frame_left('0), .port_reset('0),
    .lookup_valid, .lookup_ready(1'b1), .lookup_mode, .lookup_esn, .lookup_destination, .lookup_first,
    .lookup_last, .lookup_queue_full, .lookup_result_valid(1'b0), .lookup_verdict('0), .lookup_base('0),
    .lookup_stride('0), .lookup_packets('0), .lookup_last_words('0), .lookup_sent('0),
    .read_done_valid, .read_done_ready(1'b1), .read_done_slot, .read_fail_valid, .read_fail_ready(1'b1),
    .read_fail_slot, .release_valid, .release_ready(1'b1), .release_mark, .release_force, .release_esn,
    .release_destination, .skip_valid, .skip_ready(1'b1), .skip_slot, .tail_esn('0),
    .resend_valid, .resend_ready(1'b1), .resend_request, .deferred_valid, .deferred_ready(1'b1),
    .deferred_request, .completion_valid(1'b0), .completion_ready, .completion('0),
    .framer_frame_valid(1'b0), .framer_frame_ready, .framer_frame_data('0), .framer_frame_last(1'b0),
    .framer_frame_meta('0), .framer_frame_resend(1'b0),
    .service_valid, .service_ready(1'b1), .service_data, .service_last, .service_meta, .service_class,
    .throttle_level(1'b0), .throttle_hold, .deferred_events, .count_message_dropped, .count_whole_request, .count_pulses);

  initial begin
    config_in = '0;
    config_in.run_enable = 1'b1;
    config_in.mtu = 11'd1500;
    config_in.run_epoch = 8'h21;
  end

  function automatic void check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL at %0t: %s", $time, what);
    end
  endfunction

  // every control output, and the fields that go with a valid
  bit watching = 0;

  always @(posedge clk)
    if (watching) begin
      // one signal at a time: Icarus gives a wrong $isunknown for the whole concatenation
      check(!($isunknown(message_ready) || $isunknown(direct_allowed) || $isunknown(lookup_valid) ||
              $isunknown(read_done_valid) || $isunknown(read_fail_valid) || $isunknown(release_valid) ||
              $isunknown(skip_valid) || $isunknown(resend_valid) || $isunknown(deferred_valid) ||
              $isunknown(completion_ready) || $isunknown(framer_frame_ready) || $isunknown(service_valid) ||
              $isunknown(throttle_hold) || $isunknown(deferred_events) || $isunknown(count_message_dropped) || $isunknown(count_whole_request) ||
              $isunknown(count_pulses)),
            "control output unknown");
      if (lookup_valid === 1'b1) check(!$isunknown({lookup_mode, lookup_esn, lookup_destination}), "lookup fields unknown");
      if (release_valid === 1'b1) check(!$isunknown({release_mark, release_force, release_esn, release_destination}),
                                        "release fields unknown");
      if (service_valid === 1'b1) check(!$isunknown({service_last, service_meta, service_class}), "service fields unknown");
    end

  task automatic beat(input int port, input logic [63:0] data, input bit last, input int bytes);
    message_valid[port] = 1;
    message_data[port] = data;
    message_last[port] = last;
    message_last_bytes[port] = 3'(bytes - 1);
    message_source_ip[port] = 32'h0A01_0003;
    do @(posedge clk); while (message_ready[port] !== 1'b1);
    #1;
    message_valid[port] = 0;
  endtask

  initial begin
    repeat (8) @(posedge clk);
    #1 reset = 0;
    watching = 1;
    repeat (100) @(posedge clk);

    // destination 3 on port 1
    #1;
    table_write_valid = 1;
    table_write.table_id = TABLE_DESTINATION;
    table_write.index = 6'd3;
    table_write.destination.ip = 32'h0A01_0003;
    table_write.destination.port = 3'd1;
    table_write.destination.enable = 1'b1;
    @(posedge clk);
    #1 table_write_valid = 0;
    repeat (20) @(posedge clk);

    // a credit of 4 frames
    #1;
    beat(1, {MSG_CREDIT, MSG_VERSION, 8'h21, 8'd1, 8'd3, 24'd0}, 0, 8);
    beat(1, {32'd4, 32'd0}, 1, 4);
    repeat (60) @(posedge clk);
    check(direct_allowed[3] === 1'b1, "no direct_allowed after a credit");

    // a direct frame and its sent report
    #1;
    fresh_valid = 1;
    fresh_frame.esn = 32'd0;
    fresh_frame.packets = 16'd1;
    fresh_frame.last_frame_bytes = 11'd128;
    fresh_frame.destination = 6'd3;
    fresh_frame.port = 3'd1;
    @(posedge clk);
    #1 fresh_valid = 0;
    repeat (20) @(posedge clk);
    #1;
    sent_valid = 1;
    sent_destination = 6'd3;
    @(posedge clk);
    #1 sent_valid = 0;
    repeat (300) @(posedge clk);

    $display("resend_credit four-state: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
