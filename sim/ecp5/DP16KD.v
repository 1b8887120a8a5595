// Behavioural model of the ECP5 DP16KD block RAM as a simple dual-port RAM: port A writes,
// port B reads, both at one width
module DP16KD (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA,
  input  wire CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB,
  input  wire CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter integer DATA_WIDTH_A = 18;
  parameter integer DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  /* verilator lint_off UNUSEDPARAM */
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter GSR = "ENABLED";             // no GSR in simulation
  /* verilator lint_on UNUSEDPARAM */
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";

  // Initial contents as a netlist passes them. Only zero is accepted and the array is not
  // loaded, so it starts as the simulator starts memories (zero in Verilator, X in Icarus).
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;
  localparam INITIALIZED = |{INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
                            INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
                            INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
                            INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
                            INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
                            INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
                            INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
                            INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};

  localparam integer WIDTH = DATA_WIDTH_B;
  localparam WIDE = WIDTH == 36;
  localparam integer LOW_BITS = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 :
                                WIDTH == 4  ? 2 : WIDTH == 2  ? 1 : 0;
  localparam integer WORDS = 16384 >> LOW_BITS;
  localparam integer WORD_BITS = 14 - LOW_BITS;
  /* verilator lint_off WIDTHEXPAND */
  localparam OUTREG_A = REGMODE_A == "OUTREG";
  localparam OUTREG_B = REGMODE_B == "OUTREG";
  localparam ASYNC_RESET = RESETMODE == "ASYNC";
  /* verilator lint_on WIDTHEXPAND */

  // The model covers the configurations of block_ram and of Yosys's block RAM mapping and stops
  // on any other.
  /* verilator lint_off WIDTHEXPAND */
  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || !(WIDTH == 1 || WIDTH == 2 || WIDTH == 4 || WIDTH == 9 ||
        WIDTH == 18 || WIDTH == 36))
      $fatal(1, "DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (!(RESETMODE == "SYNC" || RESETMODE == "ASYNC") || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD model: no chip select decoding");
    // The write mode sets what a port reads while it writes. Port B never writes here and port
    // A's read path is not modelled, so every mode behaves alike.
    if (!(WRITEMODE_A == "NORMAL" || WRITEMODE_A == "READBEFOREWRITE" || WRITEMODE_A == "WRITETHROUGH") ||
        !(WRITEMODE_B == "NORMAL" || WRITEMODE_B == "READBEFOREWRITE" || WRITEMODE_B == "WRITETHROUGH"))
      $fatal(1, "DP16KD model: unknown write mode");
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD model: inverted clocks are not modelled");
    if (INITIALIZED)
      $fatal(1, "DP16KD model: initial contents other than zero are not modelled");
    if (!(REGMODE_A == "NOREG" || OUTREG_A) || !(REGMODE_B == "NOREG" || OUTREG_B))
      $fatal(1, "DP16KD model: REGMODE must be NOREG or OUTREG");
  end
  /* verilator lint_on WIDTHEXPAND */

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [7:0] unused = {CSA2, CSA1, CSA0, CSB2, CSB1, CSB0, OCEA, RSTA};
  /* verilator lint_on UNUSEDSIGNAL */

  wire [WORD_BITS-1:0] word_a = address_a[13:LOW_BITS];
  wire [WORD_BITS-1:0] word_b = address_b[13:LOW_BITS];

  // At 18 bits the two low address bits enable the 9-bit bytes, at 36 bits the four low bits
  // of port A do.
  function [35:0] byte_mask(input [13:0] address);
    integer i;
    begin
      byte_mask = 36'd0;
      if (WIDTH == 36)
        for (i = 0; i < 4; i = i + 1) byte_mask[i*9 +: 9] = {9{address[i]}};
      else if (WIDTH == 18)
        for (i = 0; i < 2; i = i + 1) byte_mask[i*9 +: 9] = {9{address[i]}};
      else
        byte_mask = {36{1'b1}} >> (36 - WIDTH);
    end
  endfunction

  // 36 bits: port A writes {DIB, DIA} and port B reads {DOB, DOA}
  wire [35:0] write_word_a = WIDE ? {in_b, in_a} : {18'd0, in_a};
  wire [35:0] mask_a = byte_mask(address_a);

  reg [35:0] memory [0:WORDS-1];
  reg [35:0] latch_b, register_b;

  // Port B reads the bytes that port A writes at the same edge as X, and the other bytes of
  // that word as stored. Port A's clock is taken as high at that edge, which is pessimistic for
  // unrelated clocks. Yosys's 36-bit mapping holds WEA high and writes through the byte
  // enables alone, so a read beside an idle write port must not count as a collision.
  always @(posedge CLKA)
    if (CEA && WEA)
      memory[word_a] <= (memory[word_a] & ~mask_a) | (write_word_a & mask_a);

  // RESETMODE ASYNC clears the output as soon as RSTB rises and holds it while RSTB is high
  wire async_reset_b = ASYNC_RESET ? RSTB : 1'b0;

  always @(posedge CLKB or posedge async_reset_b) begin
    if (async_reset_b) begin
      if (OUTREG_B) register_b <= 36'd0;
      else latch_b <= 36'd0;
    end else begin
      if (CEB) begin
        if (WEB)
          $fatal(1, "DP16KD model: port B writes are not modelled");
        if (CLKA && CEA && WEA && word_a == word_b)
          latch_b <= (memory[word_b] & ~mask_a) | ({36{1'bx}} & mask_a);
        else
          latch_b <= memory[word_b];
      end
      if (RSTB) begin
        if (OUTREG_B) register_b <= 36'd0;
        else latch_b <= 36'd0;
      end else if (OCEB)
        register_b <= latch_b;
    end
  end

  // Port A's own read path is not modelled, so its outputs are X below 36 bits. At 36 bits
  // both halves of port B's read word come out.
  wire [35:0] out_b = OUTREG_B ? register_b : latch_b;
  wire [17:0] pins_a = WIDE ? out_b[17:0] : {18{1'bx}};
  wire [17:0] pins_b = WIDE ? out_b[35:18] : out_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = pins_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = pins_b;

endmodule
