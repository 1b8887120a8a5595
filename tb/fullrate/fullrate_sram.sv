// Both store SRAMs as one 2M x 72 pipelined NoBL part, with the board delays of the I/O timing budget
`timescale 1ns/1fs
module fullrate_sram #(
  // Our clock output and trace (2.705 + 0.6), our address and control outputs and trace
  // (2.951 + 0.6), and the trace and our input buffer on the way back (0.6 + 0.94), all assumed.
  // Without them the read data would be gone before the capture edge that the budget sets.
  parameter real CLOCK_DELAY  = 3.305,
  parameter real SIGNAL_DELAY = 3.551,
  parameter real RETURN_DELAY = 1.54,
  parameter real CLOCK_TO_OUTPUT = 3.0,
  parameter real OUTPUT_HOLD     = 1.3
) (
  input  logic clk,
  input  logic [20:0] address,
  inout  wire  [71:0] data,
  input  logic ce_n,
  input  logic we_n,
  input  logic adv_ld,
  input  logic oe_n,
  input  logic cen_n
);

  localparam int WORDS = 1 << 21;

  logic [71:0] memory [WORDS];

  // Event that the testbench gave each word at allocation, plus one; 0 while never allocated
  int owner [WORDS];
  int writes, reads, stray_writes, first_stray;

  localparam int OP_NONE  = 0;
  localparam int OP_READ  = 1;
  localparam int OP_WRITE = 2;

  int stage1_op, stage2_op, burst_op, burst_count;
  logic [20:0] stage1_address, stage2_address, burst_address;
  logic [71:0] output_value;
  bit output_enable;

  assign data = (output_enable && oe_n === 1'b0) ? output_value : 'z;

  // Pins as the SRAM sees them
  wire clock_at_chip;
  wire [20:0] address_at_chip;
  wire [71:0] data_at_chip;
  wire ce_n_at_chip, we_n_at_chip, adv_ld_at_chip, cen_n_at_chip;

  assign #(CLOCK_DELAY) clock_at_chip = clk;
  assign #(SIGNAL_DELAY) address_at_chip = address;
  assign #(SIGNAL_DELAY) data_at_chip = data;
  assign #(SIGNAL_DELAY) ce_n_at_chip = ce_n;
  assign #(SIGNAL_DELAY) we_n_at_chip = we_n;
  assign #(SIGNAL_DELAY) adv_ld_at_chip = adv_ld;
  assign #(SIGNAL_DELAY) cen_n_at_chip = cen_n;

  initial begin
    stage1_op = OP_NONE;
    stage2_op = OP_NONE;
    burst_op = OP_NONE;
    output_enable = 0;
    first_stray = -1;
  end

  // Command at edge n, write data at edge n + 2, read data CLOCK_TO_OUTPUT after edge n + 1 and
  // held OUTPUT_HOLD past edge n + 2
  always @(posedge clock_at_chip) begin
    int op;
    logic [20:0] op_address;
    bit read_out;
    logic [20:0] read_address;

    if (cen_n_at_chip === 1'b0) begin
      if (stage2_op == OP_WRITE) begin
        memory[stage2_address] = data_at_chip;
        if (owner[stage2_address] == 0) begin
          if (first_stray < 0) first_stray = int'(stage2_address);
          stray_writes++;
        end
        writes++;
      end

      read_out = stage1_op == OP_READ;
      read_address = stage1_address;

      op = OP_NONE;
      op_address = address_at_chip;
      if (adv_ld_at_chip === 1'b0) begin
        if (ce_n_at_chip === 1'b0) op = we_n_at_chip ? OP_READ : OP_WRITE;
        burst_op = op;
        burst_address = address_at_chip;
        burst_count = 0;
      end else begin
        op = burst_op;
        burst_count++;
        op_address = {burst_address[20:2], 2'(burst_address[1:0] + burst_count)};
      end

      stage2_op = stage1_op;
      stage2_address = stage1_address;
      stage1_op = op;
      stage1_address = op_address;

      #(OUTPUT_HOLD + RETURN_DELAY);
      if (output_enable) output_value = 'x;
      #(CLOCK_TO_OUTPUT - OUTPUT_HOLD);
      output_enable = read_out;
      if (read_out) begin
        output_value = memory[read_address];
        reads++;
      end
    end
  end

endmodule
