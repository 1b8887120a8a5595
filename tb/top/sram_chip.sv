// One 2M x 36 pipelined NoBL (ZBT) synchronous SRAM with sparse storage
`timescale 1ns/1fs
module sram_chip
  import evb_model_pkg::*;
#(
  parameter int  CHIP = 0,
  parameter real CLOCK_TO_OUTPUT = 3.0,
  parameter real OUTPUT_HOLD = 1.3,
  parameter real SETUP = 1.5,
  parameter real HOLD = 0.5
) (
  input  logic clk,
  input  logic [20:0] address,
  inout  wire  [31:0] data,
  inout  wire  [3:0] parity,
  input  logic ce_n,
  input  logic we_n,
  input  logic adv_ld,
  input  logic oe_n,
  input  logic cen_n,
  input  logic [3:0] bw_n
);

  localparam int SLOTS = 1 << 17;
  localparam int OP_NONE  = 0;
  localparam int OP_READ  = 1;
  localparam int OP_WRITE = 2;

  // Sparse storage, open addressing on the word address
  logic [20:0] slot_address [SLOTS];
  logic [35:0] slot_data [SLOTS];
  bit slot_used [SLOTS];
  int words_used, capacity_errors;

  function automatic int find_slot(input logic [20:0] word_address, input bit create);
    int slot;
    slot = int'(word_address) % SLOTS;
    for (int probe = 0; probe < SLOTS; probe++) begin
      if (!slot_used[slot]) begin
        if (!create) return -1;
        slot_used[slot] = 1;
        slot_address[slot] = word_address;
        slot_data[slot] = 'x;
        words_used++;
        return slot;
      end
      if (slot_address[slot] == word_address) return slot;
      slot = (slot + 1) % SLOTS;
    end
    return -1;
  endfunction

  function automatic bit written(input logic [20:0] word_address);
    return find_slot(word_address, 0) >= 0;
  endfunction

  function automatic logic [35:0] peek(input logic [20:0] word_address);
    int slot;
    slot = find_slot(word_address, 0);
    if (slot < 0) return 'x;
    return slot_data[slot];
  endfunction

  function automatic void store(input logic [20:0] word_address, input logic [35:0] value, input logic [3:0] enables_n);
    int slot;
    logic [35:0] word;
    slot = find_slot(word_address, 1);
    if (slot < 0) begin
      capacity_errors++;
      return;
    end
    word = slot_data[slot];
    for (int b = 0; b < 4; b++) begin
      if (!enables_n[b]) begin
        word[8 * b +: 8] = value[8 * b +: 8];
        word[32 + b] = value[32 + b];
      end
    end
    slot_data[slot] = word;
  endfunction

  // Pipeline: command at edge n and write data at edge n + 2. Read data is driven CLOCK_TO_OUTPUT
  // after edge n + 1 and held until OUTPUT_HOLD after edge n + 2, as in the NoBL data sheets;
  // read_latency 3 moves it one cycle later.
  int read_latency;
  int stage1_op, stage2_op, burst_op, burst_count;
  logic [20:0] stage1_address, stage2_address, burst_address;
  logic [3:0] stage1_bw_n, stage2_bw_n;
  logic [35:0] output_value;
  bit output_enable;
  int writes, reads, partial_writes, burst_wraps, unknown_controls;
  int setup_violations, hold_violations, unwritten_reads;
  real last_input_change, last_data_change, last_edge, last_write_edge;

  assign data = (output_enable && oe_n === 1'b0) ? output_value[31:0] : 'z;
  assign parity = (output_enable && oe_n === 1'b0) ? output_value[35:32] : 'z;

  initial begin
    read_latency = $test$plusargs("sram_read_late") ? 3 : 2;
    stage1_op = OP_NONE;
    stage2_op = OP_NONE;
    burst_op = OP_NONE;
    output_enable = 0;
    output_value = '0;
    last_input_change = -100.0;
    last_data_change = -100.0;
    last_edge = -100.0;
    last_write_edge = -100.0;
  end

  // Input timing against the clock
  always @(address or ce_n or we_n or adv_ld or cen_n or bw_n) begin
    if ($realtime > 0.0 && $realtime - last_edge < HOLD) hold_violations++;
    last_input_change = $realtime;
  end

  always @(data or parity) begin
    if (!output_enable && $realtime - last_write_edge < HOLD) hold_violations++;
    last_data_change = $realtime;
  end

  always @(posedge clk) begin
    logic [35:0] write_value;
    int op;
    logic [20:0] op_address;
    bit read_out;
    logic [20:0] read_address;

    last_edge = $realtime;
    if (has_unknown(cen_n)) unknown_controls++;
    if (cen_n === 1'b0) begin
      if ($realtime - last_input_change < SETUP) setup_violations++;
      write_value = {parity, data};

      // complete the write of two edges ago
      if (stage2_op == OP_WRITE) begin
        if ($realtime - last_data_change < SETUP) setup_violations++;
        if (stage2_bw_n != 4'b0000) partial_writes++;
        store(stage2_address, write_value, stage2_bw_n);
        if (CHIP == 0) model.store_write_hook(int'(stage2_address));
        last_write_edge = $realtime;
        writes++;
      end

      // read whose data goes out after this edge
      read_out = read_latency == 2 ? stage1_op == OP_READ : stage2_op == OP_READ;
      read_address = read_latency == 2 ? stage1_address : stage2_address;

      // decode this edge
      op = OP_NONE;
      op_address = address;
      if (has_unknown({ce_n, adv_ld, we_n})) unknown_controls++;
      if (adv_ld === 1'b0) begin
        if (ce_n === 1'b0) op = we_n ? OP_READ : OP_WRITE;
        burst_op = op;
        burst_address = address;
        burst_count = 0;
      end else begin
        op = burst_op;
        burst_count++;
        if (burst_count % 4 == 0 && op != OP_NONE) burst_wraps++;
        op_address = {burst_address[20:2], 2'(burst_address[1:0] + burst_count)};
      end

      stage2_op = stage1_op;
      stage2_address = stage1_address;
      stage2_bw_n = stage1_bw_n;
      stage1_op = op;
      stage1_address = op_address;
      stage1_bw_n = bw_n;

      // output register
      #(OUTPUT_HOLD);
      if (output_enable) output_value = 'x;
      #(CLOCK_TO_OUTPUT - OUTPUT_HOLD);
      output_enable = read_out;
      if (read_out) begin
        if (!written(read_address)) unwritten_reads++;
        output_value = peek(read_address);
        reads++;
      end
    end
  end

endmodule
