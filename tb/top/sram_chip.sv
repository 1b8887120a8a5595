// One 2M x 36 pipelined NoBL (ZBT) synchronous SRAM with sparse storage, behind its board traces
`timescale 1ns/1fs
module sram_chip
  import evb_model_pkg::*;
#(
  parameter int  CHIP = 0,
  parameter real CLOCK_TO_OUTPUT = 3.0,
  parameter real OUTPUT_HOLD = 1.3,
  parameter real SETUP = 1.5,
  parameter real HOLD = 0.5,
  parameter real CLOCK_DELAY = 3.15,    // ODDRX1F, output buffer, trace
  parameter real SIGNAL_DELAY = 3.40,   // OREG, output buffer, trace
  parameter real RETURN_DELAY = 1.35    // trace and input buffer, up to the DELAYG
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

  // The FPGA's I/O cells have no delay in simulation, so we put the I/O budget's output and
  // trace delays here. Without them read data reaches the input registers 4.5 ns early and
  // is already gone at the third edge, where the design takes it.
  logic clock_at;
  logic [20:0] address_at;
  logic [35:0] data_at;
  logic ce_n_at, we_n_at, adv_ld_at, oe_n_at, cen_n_at;
  logic [3:0] bw_n_at;

  always @(clk)    clock_at   <= #(CLOCK_DELAY) clk;
  always @(address) address_at <= #(SIGNAL_DELAY) address;
  always @(data or parity) data_at <= #(SIGNAL_DELAY) {parity, data};
  always @(ce_n)   ce_n_at    <= #(SIGNAL_DELAY) ce_n;
  always @(we_n)   we_n_at    <= #(SIGNAL_DELAY) we_n;
  always @(adv_ld) adv_ld_at  <= #(SIGNAL_DELAY) adv_ld;
  always @(oe_n)   oe_n_at    <= #(SIGNAL_DELAY) oe_n;
  always @(cen_n)  cen_n_at   <= #(SIGNAL_DELAY) cen_n;
  always @(bw_n)   bw_n_at    <= #(SIGNAL_DELAY) bw_n;

  // A change made at time 0 can be missed in Verilator, which left a stand-in's idle pins looking
  // like a write, so we take the copies from the pins once just after it.
  initial begin
    #(0.01);
    clock_at   <= clk;
    address_at <= address;
    data_at    <= {parity, data};
    ce_n_at    <= ce_n;
    we_n_at    <= we_n;
    adv_ld_at  <= adv_ld;
    oe_n_at    <= oe_n;
    cen_n_at   <= cen_n;
    bw_n_at    <= bw_n;
  end

  // read data back at the FPGA pins
  logic drive_back;
  logic [35:0] value_back;

  always @(output_enable or oe_n_at) drive_back <= #(RETURN_DELAY) output_enable && oe_n_at === 1'b0;
  always @(output_value) value_back <= #(RETURN_DELAY) output_value;

  assign data = drive_back ? value_back[31:0] : 'z;
  assign parity = drive_back ? value_back[35:32] : 'z;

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

  // Input timing against the clock, with the first violation of each kind shown
  function automatic void violation(input bit setup, input real margin);
    if (setup ? setup_violations == 0 : hold_violations == 0)
      $display("%t SRAM chip %0d %s violation, %0.3f ns", $realtime, CHIP, setup ? "setup" : "hold", margin);
    if (setup) setup_violations++;
    else hold_violations++;
  endfunction

  always @(address_at or ce_n_at or we_n_at or adv_ld_at or cen_n_at or bw_n_at) begin
    if ($realtime > 0.0 && $realtime - last_edge < HOLD) violation(0, $realtime - last_edge);
    last_input_change = $realtime;
  end

  always @(data_at) begin
    if (!output_enable && $realtime - last_write_edge < HOLD) violation(0, $realtime - last_write_edge);
    last_data_change = $realtime;
  end

  always @(posedge clock_at) begin
    logic [35:0] write_value;
    int op;
    logic [20:0] op_address;
    bit read_out;
    logic [20:0] read_address;

    last_edge = $realtime;
    if (has_unknown(cen_n_at)) unknown_controls++;
    if (cen_n_at === 1'b0) begin
      if ($realtime - last_input_change < SETUP) violation(1, $realtime - last_input_change);
      write_value = data_at;

      // complete the write of two edges ago
      if (stage2_op == OP_WRITE) begin
        if ($realtime - last_data_change < SETUP) violation(1, $realtime - last_data_change);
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
      op_address = address_at;
      if (has_unknown({ce_n_at, adv_ld_at, we_n_at})) unknown_controls++;
      if (adv_ld_at === 1'b0) begin
        if (ce_n_at === 1'b0) op = we_n_at ? OP_READ : OP_WRITE;
        burst_op = op;
        burst_address = address_at;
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
      stage1_bw_n = bw_n_at;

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
