// Slot queue for count pulses of the packet index, passing a pulse straight through when empty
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

endmodule
