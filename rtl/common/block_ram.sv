// Simple dual-port block RAM with a registered output
//
// A read address taken at one edge gives its data after the second edge: the first edge
// reads the array, the second loads the output register, and read_enable stalls both. On the
// device the output register is the block RAM's own, so the data leaves it with a flip-flop's
// clock-to-output. A read of the address written at the same edge is undefined on the device
// (X in the DP16KD model, the old data here), so no consumer may use the data of such a read.
module block_ram #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512
) (
  input  logic clk,

  input  logic write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0] write_data,

  input  logic read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0] read_data
);

`ifndef BLOCK_RAM_DP16KD

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] array_data;

  always_ff @(posedge clk)
    if (write_enable)
      memory[write_address] <= write_data;

  always_ff @(posedge clk)
    if (read_enable) begin
      array_data <= memory[read_address];
      read_data  <= array_data;
    end

`else

  // Synthesis defines BLOCK_RAM_DP16KD, because Yosys does not map the second stage into the
  // DP16KD output register. Each tile takes the shallowest aspect that holds DEPTH words, so no
  // multiplexer follows the register.
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int TILE_WIDTH = DEPTH <= 512  ? 36 :
                              DEPTH <= 1024 ? 18 :
                              DEPTH <= 2048 ? 9  :
                              DEPTH <= 4096 ? 4  :
                              DEPTH <= 8192 ? 2  : 1;
  localparam int TILES = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;

  if (DEPTH > 16384) begin : g_too_deep
    $error("block_ram: DEPTH %0d is deeper than one DP16KD", DEPTH);
  end

  logic [TILES*TILE_WIDTH-1:0] write_padded;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES*TILE_WIDTH-1:0] read_padded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_padded = (TILES*TILE_WIDTH)'(write_data);
  assign read_data    = read_padded[WIDTH-1:0];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    block_ram_tile #(.WIDTH(TILE_WIDTH), .ADDRESS_WIDTH(ADDRESS_WIDTH)) tile (
      .clk, .write_enable, .write_address, .write_data(write_padded[t*TILE_WIDTH +: TILE_WIDTH]),
      .read_enable, .read_address, .read_data(read_padded[t*TILE_WIDTH +: TILE_WIDTH])
    );
  end

`endif

endmodule

`ifdef BLOCK_RAM_DP16KD

// One DP16KD as a pseudo dual-port RAM: port A writes, port B reads through its output register
/* verilator lint_off DECLFILENAME */
module block_ram_tile #(
  parameter int WIDTH = 36,
  parameter int ADDRESS_WIDTH = 9
) (
  input  logic clk,
  input  logic write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic read_enable,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0] read_data
);

  // Word address in the top bits. At 18 and 36 bits the low address bits of the write port
  // are its byte enables, held on.
  localparam int LOW_BITS = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 :
                            WIDTH == 4  ? 2 : WIDTH == 2  ? 1 : 0;
  localparam logic [13:0] BYTE_ENABLES = WIDTH == 36 ? 14'b1111 : WIDTH == 18 ? 14'b11 : 14'b0;

  logic [13:0] address_a, address_b;
  logic [35:0] data_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] data_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign address_a = 14'(write_address) << LOW_BITS | BYTE_ENABLES;
  assign address_b = 14'(read_address) << LOW_BITS;
  assign data_in   = 36'(write_data);
  assign read_data = data_out[WIDTH-1:0];

  // Below 36 bits port B reads on its own outputs. At 36 bits the read word comes out on both
  // ports' outputs and the write word goes in on both ports' inputs.
  logic [17:0] in_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] out_a, out_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign in_b     = WIDTH == 36 ? data_in[35:18] : '0;
  assign data_out = WIDTH == 36 ? {out_b, out_a} : 36'(out_b);

  DP16KD #(
    .DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH),
    .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .GSR("DISABLED")
  ) ram (
    .CLKA(clk), .CEA(write_enable), .OCEA(read_enable), .WEA(write_enable), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
    .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
    .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
    .ADA1(address_a[1]), .ADA0(address_a[0]),
    .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]), .DIA14(data_in[14]),
    .DIA13(data_in[13]), .DIA12(data_in[12]), .DIA11(data_in[11]), .DIA10(data_in[10]),
    .DIA9(data_in[9]), .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]),
    .DIA5(data_in[5]), .DIA4(data_in[4]), .DIA3(data_in[3]), .DIA2(data_in[2]),
    .DIA1(data_in[1]), .DIA0(data_in[0]),
    .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]),
    .DOA13(out_a[13]), .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]),
    .DOA9(out_a[9]), .DOA8(out_a[8]), .DOA7(out_a[7]), .DOA6(out_a[6]),
    .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]), .DOA2(out_a[2]),
    .DOA1(out_a[1]), .DOA0(out_a[0]),

    .CLKB(clk), .CEB(read_enable), .OCEB(read_enable), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
    .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
    .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
    .ADB1(address_b[1]), .ADB0(address_b[0]),
    .DIB17(in_b[17]), .DIB16(in_b[16]), .DIB15(in_b[15]), .DIB14(in_b[14]),
    .DIB13(in_b[13]), .DIB12(in_b[12]), .DIB11(in_b[11]), .DIB10(in_b[10]),
    .DIB9(in_b[9]), .DIB8(in_b[8]), .DIB7(in_b[7]), .DIB6(in_b[6]),
    .DIB5(in_b[5]), .DIB4(in_b[4]), .DIB3(in_b[3]), .DIB2(in_b[2]),
    .DIB1(in_b[1]), .DIB0(in_b[0]),
    .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]),
    .DOB13(out_b[13]), .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]),
    .DOB9(out_b[9]), .DOB8(out_b[8]), .DOB7(out_b[7]), .DOB6(out_b[6]),
    .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]), .DOB2(out_b[2]),
    .DOB1(out_b[1]), .DOB0(out_b[0])
  );

endmodule

`endif
