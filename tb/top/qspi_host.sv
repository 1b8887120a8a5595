// QSPI host: mode 0, four lines, register reads and writes
`timescale 1ns/1fs
module qspi_host
  import evb_model_pkg::*;
(
  output logic sck,
  output logic cs_n,
  inout  wire  [3:0] io
);

  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [7:0] OPCODE_READ  = 8'h03;

  real half_period;
  logic [3:0] io_out;
  bit io_drive, busy, request;
  int unknown_reads;
  real transaction_start, transaction_end;

  // While set, a transaction waits with CS_N high, so that a test can start it on an event
  bit hold_start;

  // Registers of a block transfer
  logic [31:0] block [256];

  assign io = io_drive ? io_out : 'z;

  initial begin
    half_period = 40.0;  // 12.5 MHz, the highest SCK allowed
    sck = 1'b0;
    cs_n = 1'b1;
    io_drive = 0;
    io_out = 4'h0;
    busy = 0;
    request = 0;
    hold_start = 0;
  end

  task automatic clock_out(input logic [3:0] value);
    io_out = value;
    io_drive = 1;
    #(half_period);
    sck = 1'b1;
    #(half_period);
    sck = 1'b0;
  endtask

  task automatic clock_in(output logic [3:0] value);
    #(half_period);
    sck = 1'b1;
    value = io;
    #(half_period);
    sck = 1'b0;
  endtask

  // One transaction at a time, served by a single process
  logic [7:0] request_opcode;
  logic [15:0] request_address;
  int request_count, request_nibbles;

  task automatic transfer(input logic [7:0] opcode, input logic [15:0] address, input int count, input int nibbles);
    while (busy) #(half_period);
    busy = 1;
    request_opcode = opcode;
    request_address = address;
    request_count = count;
    request_nibbles = nibbles;
    request = 1;
    wait (request == 0);
    busy = 0;
  endtask

  always begin
    logic [3:0] nibble;
    wait (request == 1);
    wait (hold_start == 0);
    cs_n = 1'b0;
    transaction_start = $realtime;
    clock_out(request_opcode[7:4]);
    clock_out(request_opcode[3:0]);
    for (int i = 3; i >= 0; i--) clock_out(request_address[4 * i +: 4]);
    if (request_opcode == OPCODE_WRITE) begin
      for (int n = 0; n < request_nibbles; n++) clock_out(block[n / 8][4 * (7 - n % 8) +: 4]);
    end else begin
      io_drive = 0;
      for (int i = 0; i < 4; i++) clock_in(nibble);
      for (int n = 0; n < 8 * request_count; n++) begin
        clock_in(nibble);
        block[n / 8][4 * (7 - n % 8) +: 4] = nibble;
        if (n % 8 == 7 && has_unknown(block[n / 8])) unknown_reads++;
      end
    end
    #(half_period);
    io_drive = 0;
    cs_n = 1'b1;
    transaction_end = $realtime;
    #(4 * half_period);
    request = 0;
  end

  task automatic write_block(input logic [15:0] address, input int count);
    transfer(OPCODE_WRITE, address, count, 8 * count);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    while (busy) #(half_period);
    block[0] = value;
    transfer(OPCODE_WRITE, address, 1, 8);
  endtask

  task automatic read_block(input logic [15:0] address, input int count);
    transfer(OPCODE_READ, address, count, 0);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    transfer(OPCODE_READ, address, 1, 0);
    value = block[0];
  endtask

  // A write cut short before its fourth data byte
  task automatic write_partial(input logic [15:0] address, input logic [31:0] value, input int nibbles);
    while (busy) #(half_period);
    block[0] = value;
    transfer(OPCODE_WRITE, address, 1, nibbles);
  endtask

endmodule
