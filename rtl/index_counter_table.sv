// Per-slot packet counter of the packet index, kept in one EBR
//
// Each slot holds a count and one flag. An increment reads the slot, adds one and writes it back
// two cycles later, so the two writes still in flight are forwarded to the read result. A clear
// (at allocation) waits for a cycle without an increment; an increment for the slot of a waiting
// clear counts from zero and retires the clear. A lookup takes a free cycle of the same port and
// returns the forwarded value two cycles later.
module index_counter_table
  import evb_pkg::*;
#(
  parameter int COUNT_W = 7
) (
  input  logic clk,
  input  logic reset,
  input  logic increment_valid,
  input  logic [SLOT_W-1:0] increment_slot,
  input  logic clear_valid,
  input  logic [SLOT_W-1:0] clear_slot,
  output logic clear_pending,
  input  logic lookup_valid,
  output logic lookup_ready,
  input  logic [SLOT_W-1:0] lookup_slot,
  output logic result_valid,
  output logic [COUNT_W:0] result            // flag, count
);

  typedef struct packed {
    logic flag;
    logic [COUNT_W-1:0] count;
  } counter_t;

  // a slot read in the cycle it is written is taken from the forwarding registers instead
  (* no_rw_check *) counter_t memory [INDEX_ENTRIES];
  counter_t read_data;

  logic [SLOT_W-1:0] clear_pending_slot;

  // issue: increment, then a waiting clear, then a lookup
  logic issue_valid, issue_clear, issue_absorb, issue_lookup;
  logic [SLOT_W-1:0] issue_slot;

  always_comb begin
    lookup_ready = !increment_valid && !clear_pending;
    issue_lookup = lookup_valid && lookup_ready;
    issue_valid  = increment_valid || clear_pending;
    issue_clear  = !increment_valid;
    issue_slot   = increment_valid ? increment_slot : clear_pending ? clear_pending_slot : lookup_slot;
    issue_absorb = increment_valid && clear_pending && increment_slot == clear_pending_slot;
  end

  always_ff @(posedge clk)
    if (reset) clear_pending <= 1'b0;
    else if (clear_valid) begin
      clear_pending      <= 1'b1;
      clear_pending_slot <= clear_slot;
    end else if (!increment_valid || issue_absorb) clear_pending <= 1'b0;

  // pipeline registers
  logic read_valid, read_clear, read_absorb, read_lookup;
  logic [SLOT_W-1:0] read_slot;
  logic modify_valid, modify_clear, modify_absorb, modify_lookup;
  logic [SLOT_W-1:0] modify_slot;
  counter_t modify_read;
  logic [1:0] forward_valid;
  logic [1:0][SLOT_W-1:0] forward_slot;
  counter_t [1:0] forward_value;

  // modify, newest write first
  counter_t modify_base, modify_value;

  always_comb begin
    modify_base = modify_read;
    if (forward_valid[1] && forward_slot[1] == modify_slot) modify_base = forward_value[1];
    if (forward_valid[0] && forward_slot[0] == modify_slot) modify_base = forward_value[0];
    if (modify_absorb) modify_base = '0;

    modify_value = modify_base;
    modify_value.count = modify_base.count + 1'b1;
    if (modify_clear) modify_value = '0;
  end

  // memory, read before write
  always_ff @(posedge clk) begin
    read_data <= memory[issue_slot];
    if (modify_valid) memory[modify_slot] <= modify_value;
  end

  assign result_valid = modify_lookup;
  assign result       = modify_base;

  always_ff @(posedge clk)
    if (reset) begin
      read_valid    <= 1'b0;
      read_lookup   <= 1'b0;
      modify_valid  <= 1'b0;
      modify_lookup <= 1'b0;
      forward_valid <= '0;
    end else begin
      read_valid    <= issue_valid;
      read_lookup   <= issue_lookup;
      read_clear    <= issue_clear;
      read_absorb   <= issue_absorb;
      read_slot     <= issue_slot;

      modify_valid  <= read_valid;
      modify_lookup <= read_lookup;
      modify_clear  <= read_clear;
      modify_absorb <= read_absorb;
      modify_slot   <= read_slot;
      modify_read   <= read_data;

      forward_valid <= {forward_valid[0], modify_valid};
      forward_slot  <= {forward_slot[0], modify_slot};
      forward_value <= {forward_value[0], modify_value};
    end

endmodule
