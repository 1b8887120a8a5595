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

  localparam integer WIDTH = DATA_WIDTH_B;
  localparam WIDE = WIDTH == 36;
  localparam integer LOW_BITS = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 :
                                WIDTH == 4  ? 2 : WIDTH == 2  ? 1 : 0;
  localparam integer WORDS = 16384 >> LOW_BITS;
  localparam integer WORD_BITS = 14 - LOW_BITS;
  /* verilator lint_off WIDTHEXPAND */
  localparam OUTREG_A = REGMODE_A == "OUTREG";
  localparam OUTREG_B = REGMODE_B == "OUTREG";
  /* verilator lint_on WIDTHEXPAND */

  // The model covers the configurations block_ram uses and stops on any other.
  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || !(WIDTH == 1 || WIDTH == 2 || WIDTH == 4 || WIDTH == 9 ||
        WIDTH == 18 || WIDTH == 36))
      $fatal(1, "DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (RESETMODE != "SYNC" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
        WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL")
      $fatal(1, "DP16KD model: only synchronous reset, no chip select and NORMAL write mode");
    if (!(REGMODE_A == "NOREG" || OUTREG_A) || !(REGMODE_B == "NOREG" || OUTREG_B))
      $fatal(1, "DP16KD model: REGMODE must be NOREG or OUTREG");
  end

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

  // Port B reads the word port A writes at the same edge as X. Port A's clock is taken as
  // high at that edge, which is pessimistic for unrelated clocks.
  always @(posedge CLKA)
    if (CEA && WEA)
      memory[word_a] <= (memory[word_a] & ~mask_a) | (write_word_a & mask_a);

  always @(posedge CLKB) begin
    if (CEB) begin
      if (WEB)
        $fatal(1, "DP16KD model: port B writes are not modelled");
      if (CLKA && CEA && WEA && word_a == word_b)
        latch_b <= {36{1'bx}};
      else
        latch_b <= memory[word_b];
    end
    if (RSTB) begin
      if (OUTREG_B) register_b <= 36'd0;
      else latch_b <= 36'd0;
    end else if (OCEB)
      register_b <= latch_b;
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
