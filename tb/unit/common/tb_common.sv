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

  // clocks, periods changed between phases
  realtime write_half = 6.1, read_half = 3.7;
  logic write_clk = 0, read_clk = 0;
  always #(write_half) write_clk = !write_clk;
  always #(read_half)  read_clk  = !read_clk;

  // ---------------------------------------------------------------------------------------
  // async_fifo

  localparam int DEPTH = 16;

  typedef enum {RANDOM, ALWAYS, NEVER} mode_t;
  mode_t write_mode = RANDOM, read_mode = RANDOM;

  logic write_reset = 1, read_reset = 1;
  logic write_valid = 0, write_ready, read_valid, read_ready = 0;
  logic [15:0] write_data = 0, read_data;
  logic [4:0] write_level, read_level;

  async_fifo #(.WIDTH(16), .ADDR_WIDTH(4)) fifo (
    .write_clk, .write_reset, .write_valid, .write_ready, .write_data, .write_level,
    .read_clk, .read_reset, .read_valid, .read_ready, .read_data, .read_level);

  // The same FIFO with its output register in slices, each on its own copy of read_ready,
  // must show exactly what the plain one shows.
  logic sliced_ready, sliced_valid;
  logic [15:0] sliced_data;
  int sliced_differs = 0;

  async_fifo #(.WIDTH(16), .ADDR_WIDTH(4), .READ_COPIES(3), .SLICE_WIDTH(6)) sliced_fifo (
    .write_clk, .write_reset, .write_valid, .write_ready(sliced_ready), .write_data, .write_level(),
    .read_clk, .read_reset, .read_valid(sliced_valid), .read_ready({3{read_ready}}),
    .read_data(sliced_data), .read_level());

  always @(negedge read_clk)
    if (sliced_valid !== read_valid || read_valid && sliced_data !== read_data) sliced_differs++;
  always @(negedge write_clk)
    if (sliced_ready !== write_ready) sliced_differs++;

  // Outside resets the read side never sees more words than were written and not yet read,
  // also after its pointers wrap.
  bit level_watch = 0;
  int level_over = 0;
  always @(negedge read_clk)
    if (level_watch && int'(read_level) > expected.size()) level_over++;

  logic [15:0] expected [$];
  logic [15:0] next_value = 0;
  int writes = 0, reads = 0;
  int write_cycles = 0, read_cycles = 0;
  int write_budget = -1;   // words still to offer, -1 for no limit

  // The other side's reset reaches write_ready and read_valid at the next edge of our own
  // clock, and a transfer at that edge is lost with the contents. From the edge after, nothing
  // may be accepted or presented until the reset has ended.
  // A reset shorter than our period still counts for our next edge.
  int read_reset_edges = 0, write_reset_edges = 0;
  bit read_reset_recent = 0, write_reset_recent = 0;
  always @(posedge write_clk) read_reset_edges  <= read_reset  ? read_reset_edges + 1 : 0;
  always @(posedge read_clk)  write_reset_edges <= write_reset ? write_reset_edges + 1 : 0;
  always @(posedge read_reset)  read_reset_recent  = 1;
  always @(posedge write_reset) write_reset_recent = 1;

  // writer and scoreboard input
  always @(posedge write_clk) begin
    write_cycles++;
    if (write_reset || read_reset && read_reset_edges > 0)
      check(!write_ready, "write side ready during a reset");
    if (write_valid && write_ready && (read_reset || read_reset_recent)) begin
      next_value = next_value + 1;
      writes++;
      if (write_budget > 0) write_budget--;
    end else if (write_valid && write_ready) begin
      expected.push_back(write_data);
      next_value = next_value + 1;
      writes++;
      if (write_budget > 0) write_budget--;
    end
    read_reset_recent = read_reset;
    case (write_mode)
      RANDOM:  write_valid <= $urandom_range(0, 3) != 0;
      ALWAYS:  write_valid <= 1'b1;
      default: write_valid <= 1'b0;
    endcase
    if (write_budget == 0) write_valid <= 1'b0;
    write_data <= next_value;
  end

  // reader and scoreboard output
  always @(posedge read_clk) begin
    read_cycles++;
    if (read_reset || write_reset && write_reset_edges > 0)
      check(!read_valid, "read side presents during a reset");
    if (read_valid && read_ready && (write_reset || write_reset_recent))
      reads++;
    else if (read_valid && read_ready) begin
      reads++;
      if (expected.size() == 0) check(0, $sformatf("read %h with nothing written", read_data));
      else check(read_data == expected.pop_front(), $sformatf("read %h out of order", read_data));
    end
    write_reset_recent = write_reset;
    case (read_mode)
      RANDOM:  read_ready <= $urandom_range(0, 4) != 0;
      ALWAYS:  read_ready <= 1'b1;
      default: read_ready <= 1'b0;
    endcase
  end

  // Pulses a reset across exactly one edge of its own clock and forgets what was written.
  task automatic pulse_write_reset(input int cycles);
    @(negedge write_clk);
    write_reset = 1;
    expected.delete();
    repeat (cycles) @(negedge write_clk);
    write_reset = 0;
  endtask

  task automatic pulse_read_reset(input int cycles);
    @(negedge read_clk);
    read_reset = 1;
    expected.delete();
    repeat (cycles) @(negedge read_clk);
    read_reset = 0;
  endtask

  // Stops writing, reads everything out and checks that nothing is left or lost.
  task automatic drain(input string phase);
    write_mode = NEVER;
    read_mode  = ALWAYS;
    repeat (40) @(posedge read_clk);
    repeat (40) @(posedge write_clk);
    check(expected.size() == 0, $sformatf("%s: %0d words written and never read", phase, expected.size()));
    check(!read_valid, $sformatf("%s: read_valid with nothing left", phase));
    check(read_level == 0 && write_level == 0,
          $sformatf("%s: levels %0d and %0d when empty", phase, write_level, read_level));
  endtask

  task automatic set_clocks(input realtime write_period, input realtime read_period);
    write_half = write_period / 2;
    read_half  = read_period / 2;
    repeat (4) @(posedge write_clk);
  endtask

  // ---------------------------------------------------------------------------------------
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

  // ---------------------------------------------------------------------------------------
  // Phases

  int count;
  logic [15:0] first_word;

  initial begin
    #100 write_reset = 0; read_reset = 0; skid_reset = 0;

    $display("phase 1: random traffic, unrelated clocks");
    #200 level_watch = 1;
    #19800 level_watch = 0;
    check(level_over == 0, $sformatf("read_level above the words written in %0d read cycles", level_over));

    $display("phase 2: write reset of five cycles, then read reset of five, in mid-traffic");
    pulse_write_reset(5);
    #20000;
    pulse_read_reset(5);
    #20000;

    // One edge of either side is shorter than two edges of the other at these periods.
    $display("phase 3: resets of one cycle on either side, 40 times, in mid-traffic");
    for (int i = 0; i < 40; i++) begin
      #($urandom_range(50, 900));
      if (i % 2 == 0) pulse_write_reset(1);
      else            pulse_read_reset(1);
    end
    #5000;
    drain("after short resets");

    $display("phase 4: full boundary, reader stopped");
    read_mode  = NEVER;
    write_mode = ALWAYS;
    count = writes;
    repeat (100) @(posedge write_clk);
    check(writes - count == DEPTH + 2,
          $sformatf("%0d words taken into a stopped FIFO, expected %0d (memory and two output stages)",
                    writes - count, DEPTH + 2));
    check(!write_ready, "write_ready while full");
    check(write_level == 5'(DEPTH), $sformatf("write_level %0d when full", write_level));
    check(read_level == 5'(DEPTH), $sformatf("read_level %0d when full (saturates)", read_level));
    check(read_valid && read_data == expected[0], "oldest word shown while full");
    drain("full boundary");

    $display("phase 5: empty boundary, one word shown ahead and taken once");
    read_mode    = NEVER;
    write_budget = 1;
    write_mode   = ALWAYS;
    repeat (20) @(posedge read_clk);
    check(expected.size() == 1, "exactly one word written");
    first_word = expected[0];
    check(read_valid && read_data == first_word, "single word shown ahead");
    check(read_level == 5'd1, $sformatf("read_level %0d with one word", read_level));
    write_mode   = NEVER;
    write_budget = -1;
    @(negedge read_clk);
    read_mode = ALWAYS;
    repeat (20) @(posedge read_clk);
    check(expected.size() == 0 && !read_valid, "single word taken once, then empty");

    $display("phase 6: throughput with both sides always ready");
    set_clocks(10.0, 10.0);
    write_mode = ALWAYS;
    read_mode  = ALWAYS;
    repeat (50) @(posedge read_clk);
    count = reads;
    repeat (2000) @(posedge read_clk);
    check(reads - count >= 1998, $sformatf("equal clocks: %0d words in 2000 cycles", reads - count));
    drain("equal clocks");

    set_clocks(10.0, 7.0);
    write_mode = ALWAYS;
    read_mode  = ALWAYS;
    repeat (50) @(posedge write_clk);
    count = writes;
    repeat (2000) @(posedge write_clk);
    check(writes - count >= 1998, $sformatf("faster reader: %0d words in 2000 write cycles", writes - count));
    drain("faster reader");

    set_clocks(7.0, 10.0);
    write_mode = ALWAYS;
    read_mode  = ALWAYS;
    repeat (50) @(posedge read_clk);
    count = reads;
    repeat (2000) @(posedge read_clk);
    check(reads - count >= 1998, $sformatf("faster writer: %0d words in 2000 read cycles", reads - count));
    drain("faster writer");

    $display("phase 7: random traffic again, then a reset of each side while full");
    set_clocks(12.2, 7.4);
    write_mode = RANDOM;
    read_mode  = RANDOM;
    #20000;
    read_mode = NEVER;
    #2000;
    pulse_read_reset(1);
    read_mode = RANDOM;
    #20000;
    read_mode = NEVER;
    #2000;
    pulse_write_reset(1);
    read_mode = RANDOM;
    #20000;
    drain("end");

    check(sliced_differs == 0, $sformatf("sliced FIFO differed from the plain one in %0d cycles", sliced_differs));
    check(passed > 5000, $sformatf("enough transfers checked (%0d)", passed));
    check(skid_expected.size() < 3, "skid drains");
    $display("common: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "failures");
    $finish;
  end

endmodule
