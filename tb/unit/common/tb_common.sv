// Common blocks: async_fifo across unrelated clocks with resets, skid_buffer under random stalls
`timescale 1ns/1ps
module tb_common;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // clocks
  logic write_clk = 0, read_clk = 0;
  always #6.1 write_clk = !write_clk;
  always #3.7 read_clk  = !read_clk;

  // async_fifo
  logic write_reset = 1, read_reset = 1;
  logic write_valid = 0, write_ready, read_valid, read_ready = 0;
  logic [15:0] write_data = 0, read_data;
  logic [4:0] write_level, read_level;

  async_fifo #(.WIDTH(16), .ADDR_WIDTH(4)) fifo (
    .write_clk, .write_reset, .write_valid, .write_ready, .write_data, .write_level,
    .read_clk, .read_reset, .read_valid, .read_ready, .read_data, .read_level);

  logic [15:0] expected [$];
  logic [15:0] next_value = 0;
  bit flushing = 0;

  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      check(!write_reset && !flushing, "write accepted during reset");
      expected.push_back(write_data);
    end
    write_valid <= $urandom_range(0, 3) != 0;
    if (write_valid && write_ready) next_value = next_value + 1;
    write_data <= next_value;
  end

  always @(posedge read_clk) begin
    if (read_valid && read_ready) begin
      check(!read_reset && !flushing, "read presented during reset");
      if (expected.size() == 0) check(0, $sformatf("read with nothing written %h rr=%b flush=%b wp=%h rp=%h wgs=%h", read_data, read_reset, fifo.read_flush, fifo.write_pointer, fifo.read_pointer, fifo.write_gray_sync));
      else check(read_data == expected.pop_front(), $sformatf("read %h", read_data));
    end
    read_ready <= $urandom_range(0, 4) != 0;
  end

  // skid_buffer
  logic skid_clk = 0;
  always #5 skid_clk = !skid_clk;
  logic skid_reset = 1, in_valid = 0, in_ready, out_valid, out_ready = 0;
  logic [7:0] in_data = 0, out_data, skid_next = 0;
  logic [7:0] skid_expected [$];

  skid_buffer #(.WIDTH(8)) skid (
    .clk(skid_clk), .reset(skid_reset), .in_valid, .in_ready, .in_data,
    .out_valid, .out_ready, .out_data);

  always @(posedge skid_clk) begin
    if (in_valid && in_ready) begin
      skid_expected.push_back(in_data);
      skid_next = skid_next + 1;
    end
    if (out_valid && out_ready) begin
      if (skid_expected.size() == 0) check(0, "skid output with nothing in");
      else check(out_data == skid_expected.pop_front(), "skid order");
    end
    in_valid  <= !skid_reset && $urandom_range(0, 2) != 0;
    in_data   <= skid_next;
    out_ready <= $urandom_range(0, 2) != 0;
  end


  initial begin
    #100 write_reset = 0; read_reset = 0; skid_reset = 0;
    #20000;

    // write-side reset alone: both sides empty, nothing accepted meanwhile
    @(negedge write_clk);
    flushing = 1;
    write_reset = 1;
    expected.delete();
    repeat (5) @(posedge write_clk);
    write_reset = 0;
    repeat (2) @(posedge read_clk);
    check(!read_valid, "read side empty after write reset");
    flushing = 0;
    #20000;

    // read-side reset alone
    @(negedge read_clk);
    flushing = 1;
    read_reset = 1;
    expected.delete();
    repeat (5) @(posedge read_clk);
    read_reset = 0;
    repeat (2) @(posedge read_clk);
    flushing = 0;
    #20000;

    check(passed > 2000, $sformatf("enough transfers checked (%0d)", passed));
    check(skid_expected.size() < 3, "skid drains");
    $display("common: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "failures");
    $finish;
  end

endmodule
