// Checks of the DELAYF and IDDRX2F models, for Icarus and Verilator
`timescale 1ps / 1ps
module tb_ecp5_models;

  integer passed = 0, failed = 0;

  task check(input condition, input [8*64-1:0] what);
    if (condition)
      passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("%0t FAIL: %0s", $time, what);
    end
  endtask

  // delay cell
  reg a = 1'b0, load_n = 1'b0, move = 1'b0, direction = 1'b0;
  wire z, limit;
  time rise_in, rise_out;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
    .A(a), .LOADN(load_n), .MOVE(move), .DIRECTION(direction), .Z(z), .CFLAG(limit));

  always @(posedge z)
    rise_out = $time;

  task step(input integer count, input down);
    integer i;
    begin
      direction = down;
      #100;
      for (i = 0; i < count; i = i + 1) begin
        move = 1'b1;
        #100;
        move = 1'b0;
        #100;
      end
    end
  endtask

  // delay of one rising edge, in picoseconds
  task measure(output integer delay_ps);
    begin
      a = 1'b0;
      #5000;
      a = 1'b1;
      rise_in = $time;
      #5000;
      delay_ps = rise_out - rise_in;
    end
  endtask

  // deserializer
  reg eclk = 1'b0, sclk = 1'b0, d = 1'b0, reset = 1'b1, align = 1'b0;
  wire q0, q1, q2, q3;
  reg [63:0] pattern = 64'hF0E1_D2C3_B4A5_9687;
  integer bit_index = 0;

  IDDRX2F deserializer (
    .D(d), .SCLK(sclk), .ECLK(eclk), .RST(reset), .ALIGNWD(align),
    .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));

  // 300 Mb/s data, each bit centred between the eclk edges that sample it
  initial begin
    #100000;
    forever begin
      #1666;
      eclk = !eclk;
      if (eclk)
        sclk = !sclk;
      #1667;
      d = pattern[63 - (bit_index % 64)];
      bit_index = bit_index + 1;
    end
  end

  reg [3:0] words [0:31];
  integer word_count = 0;

  always @(posedge sclk)
    if (!reset && word_count < 32) begin
      words[word_count] = {q0, q1, q2, q3};
      word_count = word_count + 1;
    end

  // the words, joined, must hold the pattern at some bit offset
  function integer offset_of(input dummy);
    integer offset, w, b, ok, found;
    reg [127:0] stream;
    begin
      stream = 128'd0;
      for (w = 8; w < 40; w = w + 1)
        if (w < 32)
          stream = {stream[123:0], words[w]};
      found = -1;
      for (offset = 0; offset < 64; offset = offset + 1) begin
        ok = 1;
        for (b = 0; b < 64; b = b + 1)
          if (stream[95 - b] !== pattern[63 - ((b + offset) % 64)])
            ok = 0;
        if (ok && found < 0)
          found = offset;
      end
      offset_of = found;
    end
  endfunction

  integer delay_ps, first_offset, second_offset;

  initial begin
    #1000;
    load_n = 1'b1;

    // taps of 25 ps, limits, LOADN
    measure(delay_ps);
    check(delay_ps == 0, "DELAYF: tap 0 is no delay");
    step(1, 1'b0);
    measure(delay_ps);
    check(delay_ps == 25, "DELAYF: one tap is 25 ps");
    step(63, 1'b0);
    measure(delay_ps);
    check(delay_ps == 64 * 25, "DELAYF: tap 64");
    step(80, 1'b0);
    measure(delay_ps);
    check(delay_ps == 127 * 25, "DELAYF: stops at tap 127");
    check(limit === 1'b1, "DELAYF: CFLAG at the top");
    step(27, 1'b1);
    measure(delay_ps);
    check(delay_ps == 100 * 25, "DELAYF: steps down");
    load_n = 1'b0;
    #100;
    load_n = 1'b1;
    measure(delay_ps);
    check(delay_ps == 0, "DELAYF: LOADN returns to the initial tap");
    step(1, 1'b1);
    check(limit === 1'b1, "DELAYF: CFLAG at the bottom");

    // edges closer together than the delay all come through
    step(120, 1'b0);
    a = 1'b0;
    #5000;
    a = 1'b1;
    #1000;
    a = 1'b0;
    #1000;
    a = 1'b1;
    #(120 * 25 - 2000 + 10);
    check(z === 1'b1, "DELAYF: first of three close edges");
    #1000;
    check(z === 1'b0, "DELAYF: second of three close edges");
    #1000;
    check(z === 1'b1, "DELAYF: third of three close edges");

    // bit order, then one ALIGNWD pulse moves the word boundary by one bit
    #20000;
    reset = 1'b0;
    wait (word_count == 32);
    first_offset = offset_of(0);
    check(first_offset >= 0, "IDDRX2F: Q0 to Q3 carry the bits oldest first");
    @(posedge sclk);
    align <= 1'b1;
    @(posedge sclk);
    align <= 1'b0;
    repeat (4) @(posedge sclk);
    word_count = 0;
    wait (word_count == 32);
    second_offset = offset_of(0);
    check(second_offset >= 0 && (second_offset - first_offset + 64) % 4 == 3,
          "IDDRX2F: ALIGNWD moves the boundary one bit earlier");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "model checks failed");
    $finish;
  end

endmodule
