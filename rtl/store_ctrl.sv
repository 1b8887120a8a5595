// Store controller, core side
//
// Write beats come in through a register slice, are SECDED-encoded word by word in their own
// stage, and wait in a block RAM buffer before they cross to the SRAM sequencer in sram_phy.
// The slot of every packet waits in a list until the sequencer reports the packet's last
// word issued. Read requests cross the other way with their tags, and the returned words
// are corrected before they leave. When the SRAM side resets we report every listed slot
// as lost and every outstanding tag as failed, and accept nothing until both lists are empty.
module store_ctrl
  import evb_pkg::*;
#(
  parameter bit IO_CELLS        = 1'b1,
  parameter int CAPTURE_DELAY   = 53,
  parameter bit CAPTURE_SHIFTED = 1'b0
) (
  input  logic clk,                 // core
  input  logic reset,
  input  logic sram_clk,
  input  logic sram_reset,
  input  logic sram_reset_cause,    // unused: the pin groups follow sram_reset
  input  logic sram_capture_clk,    // PLL_UR CLKOS, phase set by the I/O budget

  input  logic write_valid,
  output logic write_ready,
  input  store_write_t write_request,
  output logic written_valid,       // one per stored packet, in write order
  output logic [SLOT_W-1:0] written_slot,

  input  logic read_valid,
  output logic read_ready,
  input  store_read_t read_request,
  output logic read_data_valid,
  input  logic read_data_ready,
  output store_read_data_t read_data,
  output logic read_failed,         // sram reset: every outstanding read of this tag has failed
  output logic [3:0] read_failed_tag,
  output logic write_lost,          // sram reset: this written packet was not stored
  output logic [SLOT_W-1:0] write_lost_slot,

  output logic count_corrected,
  output logic count_uncorrectable,

  // SRAM pins, through sram_phy
  output logic [20:0] sram_address,
  inout  wire  [71:0] sram_data,
  output logic sram_chip_enable_n,
  output logic sram_write_enable_n,
  output logic sram_advance_load,
  output logic sram_output_enable_n,
  output logic sram_clock_enable_n,
  output logic [1:0] sram_clock,
  output logic [7:0] sram_byte_write_n
);

  localparam int PENDING_DEPTH = 512;
  localparam int TAGS = 16;

  // ---------------------------------------------------------------------------------------
  // Resets seen across

  logic sram_down;   // sram side in reset, seen here
  logic abort;       // core in reset, seen at the sram side

  // sram_down is sampled, so it steers the lists, counts and flags below only at a core edge.
  // The store takes requests for up to two more edges after the sram reset rises. A packet whose
  // first beat the encoder took before then is cut and reported lost, one waiting in the slice
  // is written whole after the reset, and every read and listed slot is failed as usual.
  sync_bit #(.RESET_VALUE(1'b1)) sram_reset_sync (
    .clk, .reset(1'b0), .d(sram_reset), .q(sram_down));

  // The sram side takes its reset from two local copies, one beside the crossing FIFOs and one
  // for the sequencer and pins, so that the chip-wide sram reset net ends at the copies and
  // the synchronizer here. The copies are plain registers, so they also assert on an sram
  // edge. Everything that feeds the SRAM pins, the FIFOs' sram sides included, then leaves
  // its state on an edge, and no command can reach the pins half reset.
  logic fifo_sram_reset, phy_sram_reset;

  reset_pipe fifo_reset_copy (.clk(sram_clk), .reset_in(sram_reset), .reset_out(fifo_sram_reset));
  reset_pipe phy_reset_copy (.clk(sram_clk), .reset_in(sram_reset), .reset_out(phy_sram_reset));
  // abort is sampled, so it steers the sequencer's staged beat and read counts only at an sram
  // edge. Set without the clock, it could tear those registers, which outlive the core reset.
  sync_bit #(.RESET_VALUE(1'b1)) core_reset_sync (
    .clk(sram_clk), .reset(1'b0), .d(reset), .q(abort));

  logic recovering;
  logic pending_empty, tags_empty;

  always_ff @(posedge clk)
    if (reset)
      recovering <= 1'b0;
    else if (sram_down)
      recovering <= 1'b1;
    else if (pending_empty && tags_empty)
      recovering <= 1'b0;

  logic accept_enable;
  assign accept_enable = !reset && !sram_down && !recovering;

  // ---------------------------------------------------------------------------------------
  // Write path

  // register slice at the port
  logic         slice_ready;
  logic         beat_valid, beat_ready, beat_taken;
  store_write_t beat;

  skid_buffer #(.WIDTH($bits(store_write_t))) write_slice (
    .clk, .reset,
    .in_valid(write_valid && accept_enable), .in_ready(slice_ready), .in_data(write_request),
    .out_valid(beat_valid), .out_ready(beat_ready), .out_data(beat));

  assign write_ready = slice_ready && accept_enable;

  // The encoder stage moves on only when the buffer takes its beat.
  logic write_fifo_ready, encoded_move;
  logic in_packet, discard;
  logic pending_full;

  assign beat_ready = accept_enable && encoded_move && !pending_full;
  assign beat_taken = beat_valid && beat_ready;

  // A packet cut by an sram reset is taken to its end and dropped, then reported lost.
  logic discard_lost;
  logic [SLOT_W-1:0] discard_slot;

  always_ff @(posedge clk) begin
    discard_lost <= beat_taken && discard && beat.last;
    discard_slot <= beat.slot;
    if (beat_taken)
      in_packet <= !beat.last;
    if (sram_down && in_packet)
      discard <= 1'b1;
    else if (beat_taken && beat.last)
      discard <= 1'b0;

    if (reset) begin
      in_packet    <= 1'b0;
      discard      <= 1'b0;
      discard_lost <= 1'b0;
    end
  end

  // encoder stage
  logic        encoded_valid, encoded_last;
  logic [19:0] encoded_address;
  logic [71:0] encoded_first, encoded_second, code_first, code_second;

  secded_encode encode_first  (.data(beat.data[127:64]), .word(code_first));
  secded_encode encode_second (.data(beat.data[63:0]),   .word(code_second));

  assign encoded_move = !encoded_valid || write_fifo_ready;

  // A beat held here when the sram side goes down is dropped with the buffer's contents.
  always_ff @(posedge clk)
    if (reset || sram_down)
      encoded_valid <= 1'b0;
    else if (encoded_move)
      encoded_valid <= beat_taken && !discard;

  always_ff @(posedge clk)
    if (beat_taken) begin
      encoded_address <= beat.addr[STORE_ADDR_W-1:1];
      encoded_first   <= code_first;
      encoded_second  <= code_second;
      encoded_last    <= beat.last;
    end

  // Write beats wait in a block RAM buffer on the core clock and cross in a small FIFO of
  // distributed RAM. A block RAM read on the sram clock would spend 5 ns of the 5.6 ns out
  // of context in the memory's own clock to output. The buffer is flushed while the sram
  // side is down, as the crossing FIFO is, so no beat from before an sram reset is written
  // after it.
  logic buffer_reset;
  logic buffer_valid, buffer_ready;
  logic [164:0] encoded_beat, buffer_beat;

  always_ff @(posedge clk)
    buffer_reset <= reset || sram_down;

  // The beat is laid out by data pin group, both words' nine bits of a group side by side
  // and the address and last flag at the top, so that each group's part of the write FIFO's
  // output register is one slice of it.
  always_comb begin
    for (int g = 0; g < 8; g++)
      encoded_beat[18*g +: 18] = {encoded_first[9*g +: 9], encoded_second[9*g +: 9]};
    encoded_beat[164:144] = {encoded_address, encoded_last};
  end

  async_fifo #(.WIDTH(20 + 144 + 1), .ADDR_WIDTH(9)) write_buffer (
    .write_clk(clk), .write_reset(buffer_reset),
    .write_valid(encoded_valid), .write_ready(write_fifo_ready),
    .write_data(encoded_beat),
    .write_level(),
    .read_clk(clk), .read_reset(buffer_reset),
    .read_valid(buffer_valid), .read_ready(buffer_ready),
    .read_data(buffer_beat),
    .read_level()
  );

  // sram side of the write FIFO
  logic         phy_write_valid, phy_write_take, phy_write_last;
  logic [9:0]   phy_write_take_copy;
  logic [19:0]  phy_write_address;
  logic [143:0] phy_write_words;
  logic [164:0] phy_write_beat;

  // The sequencer takes a beat at most every second cycle, so the FIFO refills its latch only
  // once it is empty.
  async_fifo #(.WIDTH(20 + 144 + 1), .ADDR_WIDTH(4), .READ_COPIES(10), .SLICE_WIDTH(18),
               .ALTERNATE_READS(1'b1)) write_fifo (
    .write_clk(clk), .write_reset(reset),
    .write_valid(buffer_valid), .write_ready(buffer_ready),
    .write_data(buffer_beat),
    .write_level(),
    .read_clk(sram_clk), .read_reset(fifo_sram_reset),
    .read_valid(phy_write_valid), .read_ready(phy_write_take_copy),
    .read_data(phy_write_beat),
    .read_level()
  );

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      phy_write_words[72 + 9*g +: 9] = phy_write_beat[18*g + 9 +: 9];
      phy_write_words[9*g +: 9]      = phy_write_beat[18*g +: 9];
    end
    {phy_write_address, phy_write_last} = phy_write_beat[164:144];
  end

  // Acknowledgements, one per packet whose last word has been issued. An acknowledgement
  // cannot wait, so the sequencer starts a write beat only while the FIFO's level and the
  // acknowledgements still in its pipeline leave room. Beats start at most every second
  // cycle, so with the registered room the sum never passes 13 and the FIFO, ready up to 14,
  // always takes them.
  logic phy_ack_valid, ack_fifo_ready, ack_valid, ack_pop;
  logic [4:0] ack_level;
  logic [2:0] acks_in_flight;
  logic ack_unused;
  logic ack_room;

  always_ff @(posedge sram_clk or posedge phy_sram_reset)
    if (phy_sram_reset)
      acks_in_flight <= '0;
    else if (abort)
      acks_in_flight <= '0;
    else
      acks_in_flight <= acks_in_flight + 3'(phy_write_take && phy_write_last) - 3'(phy_ack_valid);

  always_ff @(posedge sram_clk)
    ack_room <= ack_fifo_ready && ack_level + 5'(acks_in_flight) <= 5'd12;

  async_fifo #(.WIDTH(1), .ADDR_WIDTH(4)) ack_fifo (
    .write_clk(sram_clk), .write_reset(fifo_sram_reset),
    .write_valid(phy_ack_valid), .write_ready(ack_fifo_ready), .write_data(1'b1),
    .write_level(ack_level),
    .read_clk(clk), .read_reset(reset),
    .read_valid(ack_valid), .read_ready(ack_pop), .read_data(ack_unused),
    .read_level()
  );

  // slots waiting for their acknowledgement
  logic [SLOT_W-1:0] pending [PENDING_DEPTH];
  logic [9:0] pending_head, pending_tail;
  logic [9:0] pending_count;
  logic [SLOT_W-1:0] pending_q;
  logic pending_push, pending_pop, popped_ack, popped_lost;
  logic push_valid;
  logic [SLOT_W-1:0] push_slot;

  // The slot is written a cycle after its last beat is taken, so that the block RAM's
  // inputs come from registers. Its acknowledgement comes back only after the beat has
  // crossed the write buffer, the write FIFO and the SRAM pipeline, so it always finds the
  // slot listed. The count includes the slot in the push register, so the full flag is exact.
  // The list's empty flag is a register too, following the listed slots, so that the pop
  // is one LUT of registers. With the head compare in front of it, the pop crossed the die
  // three times between the acknowledgement FIFO and the counts.
  logic [9:0] listed_count;

  assign pending_push = beat_taken && !discard && beat.last;
  assign ack_pop      = ack_valid && !recovering && !sram_down && !pending_empty;
  assign pending_pop  = ack_pop || (recovering && !pending_empty);

  always_ff @(posedge clk) begin
    push_slot <= beat.slot;
    if (push_valid)
      pending[pending_tail[8:0]] <= push_slot;
    if (pending_pop)
      pending_q <= pending[pending_head[8:0]];
  end

  always_ff @(posedge clk)
    if (reset) begin
      push_valid    <= 1'b0;
      pending_head  <= '0;
      pending_tail  <= '0;
      pending_count <= '0;
      pending_full  <= 1'b0;
      listed_count  <= '0;
      pending_empty <= 1'b1;
      popped_ack    <= 1'b0;
      popped_lost   <= 1'b0;
    end else begin
      push_valid <= pending_push;
      if (push_valid)
        pending_tail <= pending_tail + 10'd1;
      if (pending_pop)
        pending_head <= pending_head + 10'd1;

      // full flag from the next count, decoded from registers ahead of the push
      if (pending_push && !pending_pop) begin
        pending_count <= pending_count + 10'd1;
        pending_full  <= pending_count == 10'(PENDING_DEPTH - 1);
      end else if (pending_pop && !pending_push) begin
        pending_count <= pending_count - 10'd1;
        pending_full  <= 1'b0;
      end

      if (push_valid && !pending_pop) begin
        listed_count  <= listed_count + 10'd1;
        pending_empty <= 1'b0;
      end else if (pending_pop && !push_valid) begin
        listed_count  <= listed_count - 10'd1;
        pending_empty <= listed_count == 10'd1;
      end

      popped_ack  <= ack_pop;
      popped_lost <= pending_pop && !ack_pop;
    end

  assign written_valid   = popped_ack;
  assign written_slot    = pending_q;
  assign write_lost      = popped_lost || discard_lost;
  assign write_lost_slot = popped_lost ? pending_q : discard_slot;

  // ---------------------------------------------------------------------------------------
  // Read requests and outstanding tags

  logic request_fifo_ready, read_accept;
  logic [3:0] tag_list [TAGS];
  logic [4:0] tag_head, tag_tail;
  logic tag_pop, tag_drain;

  assign tags_empty  = tag_head == tag_tail;
  assign read_ready  = accept_enable && request_fifo_ready && (tag_tail - tag_head) != 5'(TAGS);
  assign read_accept = read_valid && read_ready;
  assign tag_drain   = recovering && !tags_empty;

  always_ff @(posedge clk) begin
    if (read_accept) begin
      tag_list[tag_tail[3:0]] <= read_request.tag;
      tag_tail <= tag_tail + 5'd1;
    end
    if (tag_pop || tag_drain)
      tag_head <= tag_head + 5'd1;
    read_failed     <= tag_drain;
    read_failed_tag <= tag_list[tag_head[3:0]];

    if (reset) begin
      tag_head    <= '0;
      tag_tail    <= '0;
      read_failed <= 1'b0;
    end
  end

  logic        phy_request_valid, phy_request_take;
  logic [19:0] phy_request_address;
  logic [7:0]  phy_request_beats;
  logic [3:0]  phy_request_tag;

  async_fifo #(.WIDTH(20 + 8 + 4), .ADDR_WIDTH(4)) request_fifo (
    .write_clk(clk), .write_reset(reset),
    .write_valid(read_accept), .write_ready(request_fifo_ready),
    .write_data({read_request.addr[STORE_ADDR_W-1:1], read_request.beats, read_request.tag}),
    .write_level(),
    .read_clk(sram_clk), .read_reset(fifo_sram_reset),
    .read_valid(phy_request_valid), .read_ready(phy_request_take),
    .read_data({phy_request_address, phy_request_beats, phy_request_tag}),
    .read_level()
  );

  // ---------------------------------------------------------------------------------------
  // Read data: crossing, syndrome, correction

  logic         phy_data_valid, phy_data_last;
  logic [143:0] phy_data_words;
  logic [3:0]   phy_data_tag;

  logic         data_fifo_valid, data_fifo_pop;
  logic [143:0] data_fifo_words;
  logic [3:0]   data_fifo_tag;
  logic         data_fifo_last;

  // The sequencer holds no more reads than its 508 credits, and a credit comes back only after
  // its beat has left the FIFO and crossed in the credit FIFO, several sram cycles later
  // than the FIFO's own read pointer reaches the write side, also with that pointer decoded
  // over two cycles. So the FIFO, ready up to 510 words, always has room.
  async_fifo #(.WIDTH(144 + 4 + 1), .ADDR_WIDTH(9), .STAGED_READ_POINTER(1'b1)) data_fifo (
    .write_clk(sram_clk), .write_reset(fifo_sram_reset),
    .write_valid(phy_data_valid), .write_ready(),
    .write_data({phy_data_words, phy_data_tag, phy_data_last}),
    .write_level(),
    .read_clk(clk), .read_reset(reset),
    .read_valid(data_fifo_valid), .read_ready(data_fifo_pop),
    .read_data({data_fifo_words, data_fifo_tag, data_fifo_last}),
    .read_level()
  );

  logic advance, flush;
  logic syndrome_valid, syndrome_last;
  logic [3:0] syndrome_tag;
  logic [63:0] corrected_first, corrected_second;
  logic corrected_flag [2], uncorrectable_flag [2];

  // A beat leaves the data FIFO only when its credit token can be written.
  logic credit_fifo_ready;

  assign flush         = sram_down || recovering;
  assign advance       = !read_data_valid || read_data_ready;
  assign data_fifo_pop = advance && !flush && credit_fifo_ready;

  // The FIFO's output is a register, so the syndrome is taken from it directly.
  secded_decode decode_first (
    .clk, .enable(advance), .word(data_fifo_words[143:72]),
    .data(corrected_first), .corrected(corrected_flag[0]), .uncorrectable(uncorrectable_flag[0]));
  secded_decode decode_second (
    .clk, .enable(advance), .word(data_fifo_words[71:0]),
    .data(corrected_second), .corrected(corrected_flag[1]), .uncorrectable(uncorrectable_flag[1]));

  always_ff @(posedge clk)
    if (reset || flush) begin
      syndrome_valid  <= 1'b0;
      read_data_valid <= 1'b0;
    end else if (advance) begin
      syndrome_valid          <= data_fifo_valid && data_fifo_pop;
      syndrome_tag            <= data_fifo_tag;
      syndrome_last           <= data_fifo_last;
      read_data_valid         <= syndrome_valid;
      read_data.data          <= {corrected_first, corrected_second};
      read_data.tag           <= syndrome_tag;
      read_data.last          <= syndrome_last;
      read_data.corrected     <= corrected_flag[0] || corrected_flag[1];
      read_data.uncorrectable <= uncorrectable_flag[0] || uncorrectable_flag[1];
    end

  // Every beat taken from the data FIFO returns a credit to the sequencer, which never
  // has more reads out than the FIFO has room for. The token FIFO is emptied every sram
  // cycle, faster than tokens come.
  logic credit_return, credit_unused;

  async_fifo #(.WIDTH(1), .ADDR_WIDTH(4)) credit_fifo (
    .write_clk(clk), .write_reset(reset),
    .write_valid(data_fifo_pop && data_fifo_valid), .write_ready(credit_fifo_ready), .write_data(1'b1),
    .write_level(),
    .read_clk(sram_clk), .read_reset(fifo_sram_reset),
    .read_valid(credit_return), .read_ready(1'b1), .read_data(credit_unused),
    .read_level()
  );

  logic delivered;
  assign delivered           = read_data_valid && read_data_ready;
  assign tag_pop             = delivered && read_data.last && !tags_empty;
  assign count_corrected     = delivered && read_data.corrected;
  assign count_uncorrectable = delivered && read_data.uncorrectable;

  // ---------------------------------------------------------------------------------------
  // SRAM sequencer and I/O

  sram_phy #(.IO_CELLS(IO_CELLS), .CAPTURE_DELAY(CAPTURE_DELAY), .CAPTURE_SHIFTED(CAPTURE_SHIFTED)) phy (
    .sram_clk, .sram_reset(phy_sram_reset), .sram_capture_clk, .abort,
    .write_valid(phy_write_valid), .write_take(phy_write_take), .write_take_copy(phy_write_take_copy),
    .write_beat_address(phy_write_address), .write_words(phy_write_words), .write_last(phy_write_last),
    .ack_room, .ack_valid(phy_ack_valid),
    .request_valid(phy_request_valid), .request_take(phy_request_take),
    .request_beat_address(phy_request_address), .request_beats(phy_request_beats),
    .request_tag(phy_request_tag),
    .credit_return, .data_valid(phy_data_valid), .data_words(phy_data_words),
    .data_tag(phy_data_tag), .data_last(phy_data_last),
    .sram_address, .sram_data, .sram_chip_enable_n, .sram_write_enable_n, .sram_advance_load,
    .sram_output_enable_n, .sram_clock_enable_n, .sram_clock, .sram_byte_write_n
  );

endmodule
