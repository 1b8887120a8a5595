// One port of the scheduler. Direct frames wait whole in a queue of 512 x 128-bit
// beats, and a gearbox feeds them to the MAC 64 bits at a time. Service frames
// arrive already split into words in a two-word buffer, and at a frame boundary,
// once the MAC can take a new frame, one waiting there goes ahead of the queue head.
// A port reset drops the gearbox word, the service buffer and the queue, reporting
// every frame it drops once. The reset takes effect in the cycle after port_reset,
// from a register.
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
  output logic [ADDR_WIDTH:0] used,
  output logic queue_read,                   // a beat leaves the queue
  output logic drain_done,                   // a drain ends here unless port_reset holds it

  // service words into the buffer
  input  logic service_valid,
  output logic service_ready,                // registered
  input  logic [63:0] service_word,
  input  logic service_last,                 // last word of the frame
  input  logic [2:0] service_last_bytes,     // bytes in the last word minus one
  input  logic [SLOT_W-1:0] service_slot,
  input  logic [DEST_W-1:0] service_destination,
  input  frame_class_t service_class,
  input  logic hold_direct,                  // start no direct frame, a service frame is due
  input  logic deferred_waiting,             // a deferred frame waits, it takes turns with the queue
  output logic service_idle,                 // between frames, and no direct frame about to start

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
  output logic [DEST_W-1:0] report_destination,
  output frame_class_t report_class,
  output logic count_frame
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  // queue
  logic [ADDR_WIDTH-1:0] write_pointer, read_pointer;
  logic [ADDR_WIDTH:0] stored;
  logic [143:0] read_word;
  logic [15:0] head_control;
  logic stored_none, fetch, read_enable, array_valid, read_valid, head_valid, head_pop, queue_empty;

  assign stored_none = stored == '0;
  assign used        = stored;
  assign queue_read  = fetch;

  // A beat is fetched only when no other beat is outside the queue, so the
  // room seen by the segmenter counts the head as free. That gives a beat
  // every five cycles, 1.9 Gb/s at 75 MHz against the 1 Gb/s of the port.
  assign fetch       = !stored_none && !array_valid && !read_valid && !head_valid;
  assign read_enable = fetch || array_valid;
  assign queue_empty = stored_none && !array_valid && !read_valid && !head_valid;

  // The second cycle of a read also reads the next entry, which may be
  // written at that edge and is then undefined on the device. That word
  // reaches the output register only at the next fetch and is replaced a
  // cycle later, before the head is loaded, so nothing ever uses it.
  block_ram #(.WIDTH(144), .DEPTH(DEPTH)) queue (
    .clk,
    .write_enable(write_valid), .write_address(write_pointer), .write_data(write_beat),
    .read_enable, .read_address(read_pointer), .read_data(read_word)
  );

  // The data stays in the output register until its beat is done, while the
  // last flag and side bits move on into a fabric register, because they
  // steer the whole gearbox.
  always_ff @(posedge clk)
    if (read_valid)
      head_control <= read_word[143:128];

  always_ff @(posedge clk)
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      array_valid   <= 1'b0;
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

      array_valid <= fetch;
      read_valid  <= array_valid;
      if (read_valid)
        head_valid <= 1'b1;
      else if (head_pop)
        head_valid <= 1'b0;
    end

  // head beat fields: the slot on a first beat, destination and byte count on a last
  logic head_last;
  logic [14:0] head_side;
  logic [DEST_W-1:0] head_destination;
  assign head_last        = head_control[15];
  assign head_side        = head_control[14:0];
  assign head_destination = head_side[4 +: DEST_W];

  logic unused_side;
  assign unused_side = ^head_side[14:12];

  // Service word buffer, two entries. Its ready is a register, so the central service
  // input never waits on the MAC's tx_ready through this port's load decision. The offer
  // comes ungated and meets the ready here, so the entry enables do not wait on a round
  // trip to the central logic. The entries are kept in registers, because yosys
  // otherwise maps them to distributed RAM, which costs more LUT sites here.
  localparam int BUFFER_W = 64 + 1 + 3 + SLOT_W + DEST_W + $bits(frame_class_t);

  logic buffered_valid, buffered_ready, buffered_last, buffer_push;
  logic [63:0] buffered_word;
  logic [2:0] buffered_last_bytes;
  logic [SLOT_W-1:0] buffered_slot;
  logic [DEST_W-1:0] buffered_destination;
  frame_class_t buffered_class;
  (* ram_style = "registers" *) logic [BUFFER_W-1:0] buffer_entry [2];
  logic [1:0] buffer_count;
  logic buffer_write_index, buffer_read_index;

  assign service_ready  = !buffer_count[1] && !reset;
  assign buffer_push    = service_valid && service_ready;
  assign buffered_valid = buffer_count != '0;

  always_ff @(posedge clk)
    if (buffer_push)
      buffer_entry[buffer_write_index] <=
        {service_word, service_last, service_last_bytes, service_slot, service_destination, service_class};

  always_ff @(posedge clk)
    if (reset) begin
      buffer_count       <= '0;
      buffer_write_index <= 1'b0;
      buffer_read_index  <= 1'b0;
    end else begin
      if (buffer_push)
        buffer_write_index <= !buffer_write_index;
      if (buffered_ready)
        buffer_read_index <= !buffer_read_index;
      if (buffer_push && !buffered_ready)
        buffer_count <= buffer_count + 2'd1;
      else if (buffered_ready && !buffer_push)
        buffer_count <= buffer_count - 2'd1;
    end

  assign {buffered_word, buffered_last, buffered_last_bytes, buffered_slot, buffered_destination, buffered_class} =
    buffer_entry[buffer_read_index];

  // Deferred and direct frames are both fresh, so they take turns: after a deferred frame the
  // queue head goes next, and after a direct frame a waiting deferred frame does.
  logic direct_turn, holding;

  assign holding = hold_direct || (deferred_waiting && !direct_turn);

  // source of the next word
  logic direct_frame, service_frame, boundary, use_service, word_valid, head_single, head_done;

  assign boundary    = !direct_frame && !service_frame;
  assign use_service = service_frame || (boundary && buffered_valid);
  assign word_valid  = use_service ? buffered_valid : head_valid && !(boundary && holding);
  assign head_single = head_last && !head_side[3];  // at most 8 bytes in the last beat

  // gearbox and drain
  logic draining, half, expect_first;
  logic [SLOT_W-1:0] frame_slot, head_slot, out_slot;
  logic [DEST_W-1:0] out_destination;
  frame_class_t out_class;
  logic out_valid, out_last;
  logic [63:0] out_data;
  logic [2:0] out_last_bytes;
  logic in_reset, present, accept, load, word_last, data_enable, drain_pop, service_step, service_flush;

  // The port is idle for a service frame once the last word of its frame has gone, since only
  // then does tx_ready count that frame. Without a hold it would start its queue head at the
  // boundary, so it counts as idle only with the queue empty. A beat written now takes three
  // cycles to reach the head, longer than the framer needs to claim the port.
  assign service_idle = boundary && !out_valid && !buffered_valid && (holding || queue_empty);

  // The port reset comes from the clock and reset unit across the die, so it acts here only
  // through the drain register, a cycle late. The MAC's tx_ready is already low by then.
  assign in_reset = draining;
  assign present  = out_valid && !in_reset && !(out_last && report_valid);
  assign accept   = present && tx_ready;

  // A frame starts only while the MAC has room for a new one, so a service
  // frame that turns up while the MAC is full still goes ahead of the queue.
  assign load = !in_reset && word_valid && (!out_valid || accept) && (!boundary || tx_ready);

  // The output word is also overwritten when nothing is loaded into it, as
  // long as it is empty, taken or about to be dropped. That keeps the head
  // and reset state off the enable of its 64 registers.
  assign data_enable = !out_valid || (tx_ready && !(out_last && report_valid));

  assign word_last    = use_service ? buffered_last : head_last && (half || head_single);
  assign head_done    = load && !use_service && (half || head_single);
  assign service_step = load && use_service;
  assign head_slot    = expect_first ? head_side[SLOT_W-1:0] : frame_slot;

  // In a drain the service buffer empties before the queue, one report at a time.
  assign service_flush  = in_reset && !out_valid && buffered_valid && !(buffered_last && report_valid);
  assign buffered_ready = service_step || service_flush;
  assign drain_pop = in_reset && !out_valid && !buffered_valid && head_valid && !(head_last && report_valid);
  assign head_pop  = head_done || drain_pop;
  assign drain_done = queue_empty && !out_valid && !buffered_valid;

  always_ff @(posedge clk)
    if (data_enable)
      out_data <= use_service ? buffered_word : half ? read_word[63:0] : read_word[127:64];

  always_ff @(posedge clk) begin
    count_frame <= 1'b0;
    if (report_taken)
      report_valid <= 1'b0;

    // a port reset starts a drain that ends once the queue and the service buffer are empty
    if (port_reset)
      draining <= 1'b1;
    else if (drain_done)
      draining <= 1'b0;

    // frame bookkeeping at the head
    if (head_pop) begin
      if (expect_first)
        frame_slot <= head_side[SLOT_W-1:0];
      expect_first <= head_last;
    end

    if (load && boundary && (!use_service || buffered_class == FRAME_DEFERRED))
      direct_turn <= use_service;

    if (load) begin
      out_valid       <= 1'b1;
      out_last        <= word_last;
      out_last_bytes  <= use_service ? buffered_last_bytes : head_side[2:0];
      out_slot        <= use_service ? buffered_slot : head_slot;
      out_destination <= use_service ? buffered_destination : head_destination;
      if (!use_service)
        half <= !(half || head_single);
      direct_frame    <= !use_service && !word_last;
      service_frame   <= use_service && !word_last;
      if (use_service)
        out_class <= buffered_class;
      else
        out_class <= FRAME_DIRECT;
    end else if (accept)
      out_valid <= 1'b0;

    if (accept && out_last) begin
      report_valid       <= 1'b1;
      report_dropped     <= 1'b0;
      report_slot        <= out_slot;
      report_destination <= out_destination;
      report_class       <= out_class;
      count_frame        <= 1'b1;
    end

    // Drop the output word, then the service buffer, then the queue, reporting
    // each last word or beat. The rest of a service frame is dropped at the
    // service input.
    if (in_reset) begin
      half          <= 1'b0;
      direct_frame  <= 1'b0;
      service_frame <= 1'b0;
      if (out_valid && (!out_last || !report_valid)) begin
        out_valid <= 1'b0;
        if (out_last) begin
          report_valid       <= 1'b1;
          report_dropped     <= 1'b1;
          report_slot        <= out_slot;
          report_destination <= out_destination;
          report_class       <= out_class;
        end
      end
      if (service_flush && buffered_last) begin
        report_valid       <= 1'b1;
        report_dropped     <= 1'b1;
        report_slot        <= buffered_slot;
        report_destination <= buffered_destination;
        report_class       <= buffered_class;
      end
      if (drain_pop && head_last) begin
        report_valid       <= 1'b1;
        report_dropped     <= 1'b1;
        report_slot        <= head_slot;
        report_destination <= head_destination;
        report_class       <= FRAME_DIRECT;
      end
      if (queue_empty)
        expect_first <= 1'b1;
    end

    if (reset) begin
      draining           <= 1'b0;
      half               <= 1'b0;
      expect_first       <= 1'b1;
      direct_turn        <= 1'b0;
      direct_frame       <= 1'b0;
      service_frame      <= 1'b0;
      out_valid          <= 1'b0;
      out_last           <= 1'b0;
      report_valid       <= 1'b0;
      report_dropped     <= 1'b0;
      count_frame        <= 1'b0;
    end
  end

  assign tx_valid      = present;
  assign tx_data       = out_data;
  assign tx_last       = out_last;
  assign tx_last_bytes = out_last_bytes;

endmodule
