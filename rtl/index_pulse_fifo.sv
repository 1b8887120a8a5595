// Slot queue for count pulses of the packet index, passing a pulse straight through when empty
//
// Up to 64 entries the queue is distributed RAM read straight out. A deeper queue keeps its
// entries in a block RAM behind four registers, which the RAM refills two cycles after each
// read, so that the slot still leaves from a register.
module index_pulse_fifo
  import evb_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic clk,
  input  logic reset,
  input  logic in_valid,
  input  logic [SLOT_W-1:0] in_slot,
  output logic out_valid,
  input  logic out_ready,
  output logic [SLOT_W-1:0] out_slot,
  output logic overflow                  // a pulse arrived while full and was dropped
);

  localparam int POINTER_W = $clog2(DEPTH);

  if (DEPTH <= 64) begin : g_small
    logic [SLOT_W-1:0] memory [DEPTH];
    logic [POINTER_W-1:0] head, tail;
    logic [POINTER_W:0] level;
    logic empty;

    wire full    = level == (POINTER_W + 1)'(DEPTH);
    wire pop     = out_valid && out_ready && !empty;
    wire through = in_valid && empty && out_ready;
    wire push    = in_valid && !through && (!full || pop);

    assign out_valid = !empty || in_valid;
    assign out_slot  = empty ? in_slot : memory[head];
    assign overflow  = in_valid && !through && full && !pop;

    always_ff @(posedge clk)
      if (push) memory[tail] <= in_slot;

    always_ff @(posedge clk)
      if (reset) begin
        head  <= '0;
        tail  <= '0;
        level <= '0;
        empty <= 1'b1;
      end else begin
        if (push) tail <= tail + 1'b1;
        if (pop) head <= head + 1'b1;
        if (push && !pop) begin
          level <= level + 1'b1;
          empty <= 1'b0;
        end else if (pop && !push) begin
          level <= level - 1'b1;
          empty <= level == (POINTER_W + 1)'(1);
        end
      end

  end else begin : g_block
    localparam int FRONT = 4;

    // front registers, oldest at front_head
    logic [SLOT_W-1:0] front [FRONT];
    logic [1:0] front_head, front_tail;
    logic [2:0] front_level;

    // block RAM ring, and reads on their way to the front
    logic [POINTER_W-1:0] back_head, back_tail;
    logic [POINTER_W:0] back_level;
    logic [1:0] reading;
    logic [SLOT_W-1:0] read_slot;

    logic front_empty, back_empty, all_empty, through, pop, to_front, to_back, issue, arrive;
    logic [2:0] front_level_next;
    logic [POINTER_W:0] back_level_next;

    // The queue is empty from a register, because out_valid feeds the issue priority.
    always_comb begin
      front_empty = front_level == '0;
      back_empty  = back_level == '0 && reading == '0;
      through     = in_valid && all_empty && out_ready;
      pop         = out_ready && !front_empty;

      // A pulse goes to the front only while nothing older waits in the RAM or on its way out of it.
      to_front    = in_valid && !through && back_empty && (front_level != 3'(FRONT) || pop);
      to_back     = in_valid && !through && !to_front && back_level != (POINTER_W + 1)'(DEPTH);
      overflow    = in_valid && !through && !to_front && !to_back;

      // a read only when the front has room for it and for those already on their way
      issue       = back_level != '0 && 3'(front_level) + 3'(reading[0]) + 3'(reading[1]) < 3'(FRONT);
      arrive      = reading[1];

      front_level_next = front_level + 3'(to_front || arrive) - 3'(pop);
      back_level_next  = back_level + (POINTER_W + 1)'(to_back) - (POINTER_W + 1)'(issue);
    end

    assign out_valid = !front_empty || (in_valid && all_empty);
    assign out_slot  = front_empty ? in_slot : front[front_head];

    block_ram #(.WIDTH(SLOT_W), .DEPTH(DEPTH)) back (
      .clk,
      .write_enable(to_back), .write_address(back_tail), .write_data(in_slot),
      .read_enable(1'b1), .read_address(back_head), .read_data(read_slot));

    always_ff @(posedge clk)
      if (to_front || arrive) front[front_tail] <= arrive ? read_slot : in_slot;

    always_ff @(posedge clk)
      if (reset) begin
        front_head  <= '0;
        front_tail  <= '0;
        front_level <= '0;
        back_head   <= '0;
        back_tail   <= '0;
        back_level  <= '0;
        reading     <= '0;
        all_empty   <= 1'b1;
      end else begin
        if (to_front || arrive) front_tail <= front_tail + 1'b1;
        if (pop) front_head <= front_head + 1'b1;
        front_level <= front_level_next;

        if (to_back) back_tail <= back_tail + 1'b1;
        if (issue) back_head <= back_head + 1'b1;
        back_level <= back_level_next;
        reading    <= {reading[0], issue};
        all_empty  <= front_level_next == '0 && back_level_next == '0 && !reading[0] && !issue;
      end
  end

endmodule
