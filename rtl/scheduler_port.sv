// One port of the scheduler: a direct queue of 512 x 128-bit beats and a
// gearbox that feeds the MAC 64 bits at a time. The first beat of a frame
// carries its index slot in the side bits, the last beat its byte count.
// A port reset flushes the output word and drains the queue, and every frame
// dropped that way is reported once, with its dropped flag set.
//
// A beat leaves the EBR into its read register, and its last flag and side
// bits move on into a head register in the fabric, because the EBR output is
// too slow to drive the gearbox decisions. The data stays in the read
// register until the beat is done. Only one beat at a time is outside the
// EBR, so the room seen by the segmenter is the same as with a single head
// register.
module scheduler_port
  import evb_pkg::*;
#(
  parameter int ADDR_WIDTH = 9
) (
  input  logic clk,
  input  logic reset,
  input  logic port_reset,

  // queue write
  input  logic write_valid,
  input  logic [143:0] write_beat,           // last, side bits [14:0], data [127:0]
  output logic full,
  output logic [ADDR_WIDTH:0] used,
  output logic in_reset,

  // into the MAC
  output logic tx_valid,
  input  logic tx_ready,
  output logic [63:0] tx_data,
  output logic tx_last,
  output logic [2:0] tx_last_bytes,

  // sent or dropped frame report, held until taken
  output logic report_valid,
  input  logic report_taken,
  output logic report_dropped,
  output logic [SLOT_W-1:0] report_slot,
  output logic count_frame
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  // The queue takes no write while full, so a write never meets a read of
  // the same entry, and synthesis need not build read-first logic for it.
  (* no_rw_check *) logic [143:0] memory [DEPTH];
  logic [ADDR_WIDTH-1:0] write_pointer, read_pointer;
  logic [ADDR_WIDTH:0] stored;
  logic [143:0] read_word;
  logic [15:0] head_control;
  logic read_valid, head_valid, head_pop, fetch, advance, queue_empty;

  // The count of stored beats is kept as a register of its own, so full is
  // its top bit and the room needs a single subtraction.
  logic stored_none;
  assign stored_none = stored == '0;
  assign used        = stored;
  assign full        = stored[ADDR_WIDTH];

  // A beat is fetched only when no other beat is outside the EBR. That gives
  // a beat every four cycles, 2.4 Gb/s at 75 MHz against the 1 Gb/s of the port.
  assign fetch       = !stored_none && !read_valid && !head_valid;
  assign advance     = read_valid && !head_valid;
  assign queue_empty = stored_none && !read_valid && !head_valid;

  always_ff @(posedge clk)
    if (write_valid)
      memory[write_pointer] <= write_beat;

  always_ff @(posedge clk)
    if (fetch)
      read_word <= memory[read_pointer];

  always_ff @(posedge clk)
    if (advance)
      head_control <= read_word[143:128];

  always_ff @(posedge clk)
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_valid    <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      if (write_valid)
        write_pointer <= write_pointer + 1'b1;
      if (fetch)
        read_pointer <= read_pointer + 1'b1;
      if (write_valid && !fetch)
        stored <= stored + 1'b1;
      else if (fetch && !write_valid)
        stored <= stored - 1'b1;

      read_valid <= fetch;
      if (advance)
        head_valid <= 1'b1;
      else if (head_pop)
        head_valid <= 1'b0;
    end

  // head beat fields
  logic head_last, single_half;
  logic [14:0] head_side;
  assign head_last   = head_control[15];
  assign head_side   = head_control[14:0];
  assign single_half = head_last && !head_side[3];  // at most 8 bytes in the last beat

  logic unused_side;
  assign unused_side = ^head_side[14:12];

  // gearbox and drain
  logic draining, half, expect_first;
  logic [SLOT_W-1:0] frame_slot, out_slot;
  logic out_valid, out_last;
  logic [63:0] out_data;
  logic [2:0] out_last_bytes;
  logic present, accept, load, word_last, data_enable;
  logic [SLOT_W-1:0] head_slot;

  assign in_reset  = port_reset || draining;
  assign present   = out_valid && !in_reset && !(out_last && report_valid);
  assign accept    = present && tx_ready;
  assign load      = !in_reset && head_valid && (!out_valid || accept);

  // The output word is also overwritten when nothing is loaded into it, as
  // long as it is empty, taken or about to be dropped. That keeps the head
  // and reset state off the enable of its 64 registers.
  assign data_enable = !out_valid || (tx_ready && !(out_last && report_valid));

  assign word_last = head_last && (half || single_half);
  assign head_slot = expect_first ? head_side[SLOT_W-1:0] : frame_slot;

  logic drain_pop;
  assign drain_pop = in_reset && !out_valid && head_valid && !(head_last && report_valid);
  assign head_pop  = (load && (half || single_half)) || drain_pop;

  always_ff @(posedge clk)
    if (reset) begin
      draining       <= 1'b0;
      half           <= 1'b0;
      expect_first   <= 1'b1;
      frame_slot     <= '0;
      out_valid      <= 1'b0;
      out_data       <= '0;
      out_last       <= 1'b0;
      out_last_bytes <= '0;
      out_slot       <= '0;
      report_valid   <= 1'b0;
      report_dropped <= 1'b0;
      report_slot    <= '0;
      count_frame    <= 1'b0;
    end else begin
      count_frame <= 1'b0;
      if (report_taken)
        report_valid <= 1'b0;

      // a port reset starts a drain that ends once the queue is empty
      if (port_reset)
        draining <= 1'b1;
      else if (queue_empty && !out_valid)
        draining <= 1'b0;

      // frame bookkeeping at the head
      if (head_pop) begin
        if (expect_first)
          frame_slot <= head_side[SLOT_W-1:0];
        expect_first <= head_last;
      end

      if (data_enable)
        out_data <= half ? read_word[63:0] : read_word[127:64];

      if (load) begin
        out_valid      <= 1'b1;
        out_last       <= word_last;
        out_last_bytes <= head_side[2:0];
        out_slot       <= head_slot;
        half           <= !(half || single_half);
      end else if (accept)
        out_valid <= 1'b0;

      if (accept && out_last) begin
        report_valid   <= 1'b1;
        report_dropped <= 1'b0;
        report_slot    <= out_slot;
        count_frame    <= 1'b1;
      end

      // drop the output word, then the queue, reporting each last beat
      if (in_reset) begin
        half <= 1'b0;
        if (out_valid && (!out_last || !report_valid)) begin
          out_valid <= 1'b0;
          if (out_last) begin
            report_valid   <= 1'b1;
            report_dropped <= 1'b1;
            report_slot    <= out_slot;
          end
        end
        if (drain_pop && head_last) begin
          report_valid   <= 1'b1;
          report_dropped <= 1'b1;
          report_slot    <= head_slot;
        end
        if (queue_empty)
          expect_first <= 1'b1;
      end
    end

  assign tx_valid      = present;
  assign tx_data       = out_data;
  assign tx_last       = out_last;
  assign tx_last_bytes = out_last_bytes;

endmodule
