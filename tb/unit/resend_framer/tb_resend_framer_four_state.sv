// Store-read framer under Icarus: no unknown control output after reset, through one request
`timescale 1ns/1ps
module tb_resend_framer_four_state #(
  parameter bit RESET_COPIES = 1'b0
);
  import evb_pkg::*;
  import framer_pkg::*;

  int passed = 0;
  int failed = 0;

  logic clk = 0;
  always #6.667 clk = !clk;

  logic reset = 1;
  logic resend_valid = 0, resend_ready, deferred_valid = 0, deferred_ready;
  framer_request_t resend_request, deferred_request;
  logic read_valid, read_ready = 0;
  store_read_t read_request;
  logic read_data_valid = 0, read_data_ready;
  store_read_data_t read_data;
  logic read_failed = 0;
  logic [3:0] read_failed_tag = 0;
  logic frame_valid, frame_ready = 1, frame_last, frame_resend;
  logic [127:0] frame_data;
  frame_meta_t frame_meta;
  logic completion_valid, completion_ready = 1;
  framer_completion_t completion;
  logic [PORTS-1:0] port_open = '1, port_waiting, port_resend, port_claim;

  resend_framer #(.RESET_COPIES(RESET_COPIES)) dut (.*);

  // A request whose stored descriptor names another ESN: read, staged, dropped and completed.
  initial begin
    resend_request = '0;
    resend_request.esn = 32'd1;
    resend_request.frame_bytes = 11'd72;
    resend_request.tag = 8'd5;
    deferred_request = '0;
    read_data = '0;
    repeat (3) @(posedge clk);
    reset <= 0;
    repeat (10) @(posedge clk);
    resend_valid <= 1;
    @(posedge clk);
    while (!resend_ready) @(posedge clk);
    resend_valid <= 0;
    read_ready <= 1;
    @(posedge clk);
    while (!read_valid) @(posedge clk);
    @(posedge clk);
    read_ready <= 0;
    for (int beat = 0; beat < 6; beat++) begin
      read_data_valid <= 1;
      read_data.tag <= read_request.tag;
      read_data.last <= beat == 5;
      @(posedge clk);
    end
    read_data_valid <= 0;
  end

  logic completed = 0;

  always @(negedge clk)
    if (!reset) begin
      if (^{resend_ready, deferred_ready, read_valid, read_data_ready, frame_valid, completion_valid,
           port_waiting, port_resend, port_claim} === 1'bx) begin
        failed++;
        $display("FAIL %0t unknown control output", $time);
      end else passed++;
      if (completion_valid && completion_ready) begin
        completed = 1;
        if (completion.tag === 8'd5 && completion.outcome === FRAMER_MISMATCH) passed++;
        else begin
          failed++;
          $display("FAIL %0t completion tag %0d outcome %0d", $time, completion.tag, completion.outcome);
        end
      end
      if (frame_valid) begin
        failed++;
        $display("FAIL %0t a dropped frame went out", $time);
      end
    end

  initial begin
    #4000;
    if (!completed) begin
      failed++;
      $display("FAIL no completion");
    end
    $display("resend_framer four-state: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
