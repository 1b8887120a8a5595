// Known-answer checks of the reference model primitives
`timescale 1ns/1fs
module model_check;
  import evb_pkg::*;
  import evb_model_pkg::*;

  crc32_engine crc;
  ones_sum sum;
  encoder_8b10b encoder;
  logic [9:0] symbol;
  logic [9:0] seen [1024];
  int disparity, run, longest;
  bit last_bit, bad_input;
  byte unsigned ip_header [20];
  string text;

  initial begin
    bad_input = $test$plusargs("bad_input");
    model_reset();

    // CRC-32 of "123456789"
    crc = new;
    text = "123456789";
    for (int i = 0; i < 9; i++) crc.add(text[i]);
    check(crc.result() == (bad_input ? 32'hCBF4_3927 : 32'hCBF4_3926), $sformatf("CRC-32 check value %h", crc.result()));

    // residue over data and CRC sent LSB first
    crc = new;
    for (int i = 0; i < 9; i++) crc.add(text[i]);
    begin
      logic [31:0] value;
      value = crc.result();
      for (int i = 0; i < 4; i++) crc.add(value[8 * i +: 8]);
      check(~crc.result() == 32'hDEBB_20E3, $sformatf("CRC-32 residue %h", ~crc.result()));
    end

    // IPv4 header checksum
    ip_header = '{8'h45, 8'h00, 8'h00, 8'h73, 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h11,
                  8'h00, 8'h00, 8'hC0, 8'hA8, 8'h00, 8'h01, 8'hC0, 8'hA8, 8'h00, 8'hC7};
    sum = new;
    for (int i = 0; i < 20; i++) sum.add(ip_header[i]);
    check(sum.checksum() == 16'hB861, $sformatf("IPv4 checksum %h", sum.checksum()));

    // SECDED check bits
    check(model.secded_bits(64'h0) == 8'h00, "SECDED of 0");
    check(model.secded_bits(64'h1) == 8'h83, "SECDED of bit 0");
    check(model.secded_bits(64'h8000_0000_0000_0000) == 8'hC7, "SECDED of bit 63");
    check(model.secded_bits(64'h0123_4567_89AB_CDEF) == 8'h9C, "SECDED of 0123456789ABCDEF");
    check(model.secded_bits(64'hFFFF_FFFF_FFFF_FFFF) == 8'hFF, "SECDED of all ones");
    check(model.secded_bits(64'hDEAD_BEEF_CAFE_F00D) == 8'hB8, "SECDED of DEADBEEFCAFEF00D");

    // 8b/10b symbols
    encoder = new;
    check(encoder.encode(K28_5, 1) == 10'b001111_1010, "K28.5 from RD-");
    check(encoder.encode(K28_5, 1) == 10'b110000_0101, "K28.5 from RD+");
    encoder = new;
    check(encoder.encode(K27_7, 1) == 10'b110110_1000, "K27.7 from RD-");
    encoder = new;
    check(encoder.encode(K29_7, 1) == 10'b101110_1000, "K29.7 from RD-");
    encoder = new;
    check(encoder.encode(8'h00, 0) == 10'b100111_0100, "D0.0 from RD-");
    encoder = new;
    check(encoder.encode(8'hB5, 0) == 10'b101010_1010, "D21.5");
    encoder = new;
    check(encoder.encode(8'hF1, 0) == 10'b100011_0111, "D17.7 from RD- takes A7");

    // every data byte from both disparities gives a distinct code
    for (int i = 0; i < 1024; i++) seen[i] = 10'd0;
    disparity = 0;
    for (int start = 0; start < 2; start++) begin
      for (int value = 0; value < 256; value++) begin
        encoder = new;
        if (start == 1) void'(encoder.encode(K28_5, 1));
        symbol = encoder.encode(8'(value), 0);
        if (seen[symbol] != 0 && seen[symbol] != 10'(value + 1)) disparity++;
        seen[symbol] = 10'(value + 1);
      end
    end
    check(disparity == 0, $sformatf("8b/10b data codes collide %0d times", disparity));

    // running disparity and run length over a long stream
    encoder = new;
    disparity = -1;
    longest = 0;
    run = 0;
    last_bit = 0;
    for (int i = 0; i < 20000; i++) begin
      if (i % 97 == 0) symbol = encoder.encode(K28_5, 1);
      else symbol = encoder.encode(payload_byte(3, 32'(i), i), 0);
      disparity += 2 * ones_count(symbol, 10) - 10;
      if (disparity != -1 && disparity != 1) begin
        check(0, $sformatf("running disparity %0d at symbol %0d", disparity, i));
        disparity = encoder.negative ? -1 : 1;
      end
      for (int b = 9; b >= 0; b--) begin
        if (symbol[b] == last_bit) run++;
        else run = 1;
        last_bit = symbol[b];
        if (run > longest) longest = run;
      end
    end
    check(longest <= 5, $sformatf("8b/10b run length %0d", longest));

    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0 || checks_passed == 0) $fatal(1, "model check failed");
    $finish;
  end
endmodule
