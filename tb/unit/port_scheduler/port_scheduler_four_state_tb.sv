// Four-state check of port_scheduler: no unknown control output after reset, idle inputs
`timescale 1ns / 1ps
module port_scheduler_four_state_tb #(
  parameter bit RESET_COPIES = 1'b0
);
  import evb_pkg::*;

  logic clk = 0;
  always #5 clk = !clk;
  logic reset = 1;

  logic [PORTS-1:0][11:0] direct_room;
  logic frame_ready, service_ready, sent_valid, sent_dropped;
  logic [PORTS-1:0] tx_valid, tx_last, count_frame;
  logic [PORTS-1:0][63:0] tx_data;
  logic [PORTS-1:0][2:0] tx_last_bytes;
  logic [SLOT_W-1:0] sent_slot;
  logic [DEST_W-1:0] sent_destination;
  frame_class_t sent_class;
  frame_class_t idle_class = FRAME_RESEND;

  logic [PORTS-1:0] service_open;

  port_scheduler #(.RESET_COPIES(RESET_COPIES)) dut (
    .clk, .reset, .port_reset('0),
    .direct_room, .frame_valid(1'b0), .frame_ready, .frame_data(128'd0), .frame_last(1'b0), .frame_meta('0),
    .service_valid(1'b0), .service_ready, .service_data(128'd0), .service_last(1'b0), .service_meta('0),
    .service_class(idle_class), .service_waiting('0), .service_resend('0), .service_claim('0),
    .service_open,
    .tx_valid, .tx_ready('1), .tx_data, .tx_last, .tx_last_bytes,
    .sent_valid, .sent_slot, .sent_destination, .sent_class, .sent_dropped, .count_frame
  );

  integer passed = 0, failed = 0;
  initial begin
    repeat (5) @(posedge clk);
    reset = 0;
    repeat (40) begin
      @(negedge clk);
      if ((^{frame_ready, service_ready, sent_valid, sent_dropped, sent_class, tx_valid, tx_last, count_frame,
             direct_room, service_open}) === 1'bx) begin
        failed = failed + 1;
        $display("FAIL %0t: unknown control output", $time);
      end else
        passed = passed + 1;
    end
    $display("port_scheduler four-state: %0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
