// Port scheduler. Direct frames from the segmenter go whole into the queue of
// their port, and service frames (deferred, resend and notice) come on one
// stream for all ports and pass through a two-word buffer at their port to its
// gearbox, ahead of the queue at the port's next frame boundary. The framer
// sends a frame only to a port that is open for it. The port keeps its direct
// frames back while a resend waits for it, and takes deferred and direct frames
// in turn. Every frame is reported once on the sent channel, when its last word
// enters the MAC or when a port reset drops it.
module port_scheduler
  import evb_pkg::*;
#(
  parameter bit RESET_COPIES = 1'b0   // 1 in the device, where the reset input is the core reset
) (
  input  logic clk,
  input  logic reset,
  input  logic [PORTS-1:0] port_reset,        // core-domain view of each tx port reset

  // fresh frames from the segmenter
  output logic [PORTS-1:0][11:0] direct_room,
  input  logic frame_valid,
  output logic frame_ready,
  input  logic [127:0] frame_data,
  input  logic frame_last,
  input  frame_meta_t frame_meta,

  // service frames, meta and class held for the whole frame
  input  logic service_valid,
  output logic service_ready,
  input  logic [127:0] service_data,          // first byte in [127:120]
  input  logic service_last,
  input  frame_meta_t service_meta,
  input  frame_class_t service_class,

  // port handshake with the framer
  input  logic [PORTS-1:0] service_waiting,    // the framer holds a checked frame for the port
  input  logic [PORTS-1:0] service_resend,     // and a resend is among them
  input  logic [PORTS-1:0] service_claim,      // a framer frame for the port is on its way
  output logic [PORTS-1:0] service_open,       // the port would start a service frame now

  // frames into each MAC
  output logic [PORTS-1:0] tx_valid,
  input  logic [PORTS-1:0] tx_ready,
  output logic [PORTS-1:0][63:0] tx_data,     // first byte in [63:56]
  output logic [PORTS-1:0] tx_last,
  output logic [PORTS-1:0][2:0] tx_last_bytes, // bytes in the last beat minus one

  // accounting
  output logic sent_valid,
  output logic [SLOT_W-1:0] sent_slot,
  output logic [DEST_W-1:0] sent_destination,
  output frame_class_t sent_class,
  output logic sent_dropped,                  // with sent_valid: dropped by a port reset, never sent
  output logic [PORTS-1:0] count_frame
);

  localparam int ADDR_WIDTH = 9;
  localparam int DEPTH = 1 << ADDR_WIDTH;
  localparam int INPUT_BEATS = 2;             // beats the input skid buffer can hold
  localparam int META_W = $bits(frame_meta_t);

  // Reset copies. In the device the shared input and report logic and each port take their own
  // copy of the core reset, two registers from it, so that no reset net spans the unit. A
  // testbench drives them all.
  logic input_reset;
  logic [PORTS-1:0] port_core_reset;

  if (RESET_COPIES) begin : g_reset_copies
    reset_pipe input_copy (.clk, .reset_in(reset), .reset_out(input_reset));
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      reset_pipe port_copy (.clk, .reset_in(reset), .reset_out(port_core_reset[p]));
    end
  end else begin : g_reset_shared
    assign input_reset     = reset;
    assign port_core_reset = {PORTS{reset}};
  end

  // input register
  // The port also travels decoded, one bit per port, so that the ready
  // decision selects the port's state with an AND-OR instead of a multiplexer.
  logic beat_valid, beat_ready, beat_last;
  logic [127:0] beat_data;
  frame_meta_t beat_meta;
  logic [PORTS-1:0] frame_port_bit, beat_port_bit;

  always_comb
    for (int p = 0; p < PORTS; p++)
      frame_port_bit[p] = frame_meta.port == PORT_W'(p);

  skid_buffer #(.WIDTH(128 + 1 + META_W + PORTS)) input_buffer (
    .clk, .reset(input_reset),
    .in_valid(frame_valid), .in_ready(frame_ready), .in_data({frame_data, frame_last, frame_meta, frame_port_bit}),
    .out_valid(beat_valid), .out_ready(beat_ready), .out_data({beat_data, beat_last, beat_meta, beat_port_bit})
  );

  // Service input, two entries. The take only moves the read index, because
  // in a skid buffer it would drive the enables of all 170 data bits.
  localparam int SERVICE_W = 128 + 1 + META_W + 2 + 4 + PORTS;

  logic service_beat_valid, service_beat_ready, service_beat_last, service_push, service_take;
  logic [127:0] service_beat_data;
  frame_meta_t service_beat_meta;
  logic [1:0] service_beat_class_bits, service_count;
  frame_class_t service_beat_class;
  logic [3:0] service_last_bytes, service_beat_last_bytes;
  logic [PORTS-1:0] service_port_bit, service_beat_port_bit;
  logic [SERVICE_W-1:0] service_entry [2];
  logic service_write_index, service_read_index;

  assign service_last_bytes = service_meta.length[3:0] - 4'd1;

  always_comb
    for (int p = 0; p < PORTS; p++)
      service_port_bit[p] = service_meta.port == PORT_W'(p);

  assign service_ready = !service_count[1] && !input_reset;
  assign service_push  = service_valid && service_ready;
  assign service_beat_valid = service_count != '0;
  assign service_take  = service_beat_valid && service_beat_ready;

  always_ff @(posedge clk)
    if (service_push)
      service_entry[service_write_index] <=
        {service_data, service_last, service_meta, service_class, service_last_bytes, service_port_bit};

  always_ff @(posedge clk)
    if (input_reset) begin
      service_count       <= '0;
      service_write_index <= 1'b0;
      service_read_index  <= 1'b0;
    end else begin
      if (service_push)
        service_write_index <= !service_write_index;
      if (service_take)
        service_read_index <= !service_read_index;
      if (service_push && !service_take)
        service_count <= service_count + 2'd1;
      else if (service_take && !service_push)
        service_count <= service_count - 2'd1;
    end

  assign {service_beat_data, service_beat_last, service_beat_meta, service_beat_class_bits, service_beat_last_bytes,
          service_beat_port_bit} = service_entry[service_read_index];
  assign service_beat_class = frame_class_t'(service_beat_class_bits);

  // Only the port of the head beat takes service words, so the beat is split
  // into words here once rather than in every port.
  logic service_half, service_single, service_word_last;
  logic [63:0] service_word;

  assign service_single    = service_beat_last && !service_beat_last_bytes[3];
  assign service_word_last = service_beat_last && (service_half || service_single);
  assign service_word      = service_half ? service_beat_data[63:0] : service_beat_data[127:64];

  // ports
  logic [PORTS-1:0] write_valid, queue_read, drain_done;
  logic [PORTS-1:0] report_valid, report_taken, report_dropped;
  logic [PORTS-1:0] service_offer, service_room, service_step, hold_direct, service_idle;
  logic [PORTS-1:0][ADDR_WIDTH:0] used;
  logic [PORTS-1:0] in_reset, port_running, full;
  logic [PORTS-1:0][SLOT_W-1:0] report_slot;
  logic [PORTS-1:0][DEST_W-1:0] report_destination;
  frame_class_t [PORTS-1:0] report_class;
  logic [143:0] write_beat;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    scheduler_port #(.ADDR_WIDTH(ADDR_WIDTH)) port (
      .clk, .reset(port_core_reset[p]), .port_reset(port_reset[p]),
      .write_valid(write_valid[p]), .write_beat, .used(used[p]), .queue_read(queue_read[p]),
      .drain_done(drain_done[p]),
      .service_valid(service_offer[p]), .service_ready(service_room[p]), .service_word,
      .service_last(service_word_last), .service_last_bytes(service_beat_last_bytes[2:0]),
      .service_slot(service_beat_meta.slot), .service_destination(service_beat_meta.destination),
      .service_class(service_beat_class), .hold_direct(hold_direct[p]), .deferred_waiting(service_waiting[p]),
      .service_idle(service_idle[p]),
      .tx_valid(tx_valid[p]), .tx_ready(tx_ready[p]), .tx_data(tx_data[p]),
      .tx_last(tx_last[p]), .tx_last_bytes(tx_last_bytes[p]),
      .report_valid(report_valid[p]), .report_taken(report_taken[p]),
      .report_dropped(report_dropped[p]), .report_slot(report_slot[p]),
      .report_destination(report_destination[p]), .report_class(report_class[p]),
      .count_frame(count_frame[p])
    );

    // Room leaves out the beats that may sit in the input register, so a
    // frame that fitted when the segmenter looked always fits. Those beats
    // can take the queue past DEPTH - INPUT_BEATS, and the room is then 0.
    // The port reset clears the room directly, a cycle before the port's
    // registered in_reset, so that the segmenter stops as early as before.
    logic [11:0] room;
    assign room = 12'(DEPTH - INPUT_BEATS) - 12'(used[p]);

    always_ff @(posedge clk)
      if (port_core_reset[p] || port_reset[p] || in_reset[p] || room[11])
        direct_room[p] <= '0;
      else
        direct_room[p] <= room;

    // Exact central copies of the port's drain flag and queue-full flag, computed from the
    // same next-state terms. The port sits across the die, and its own flags would reach the
    // input and service enables through two long wires in one cycle. The drain copy is kept
    // inverted (port_running), because synthesis merges an identical register back into the
    // port's own, keep or not.
    always_ff @(posedge clk)
      if (port_core_reset[p])
        port_running[p] <= 1'b1;
      else if (port_reset[p])
        port_running[p] <= 1'b0;
      else if (drain_done[p])
        port_running[p] <= 1'b1;

    always_ff @(posedge clk)
      if (port_core_reset[p])
        full[p] <= 1'b0;
      else
        full[p] <= !queue_read[p] && (used[p][ADDR_WIDTH] || write_valid[p] && used[p] == (ADDR_WIDTH + 1)'(DEPTH - 1));
  end

  assign in_reset = ~port_running;

  // Side bits: the slot on the first beat, the destination and the byte
  // count of the last beat (minus one) on the last. Frames are at least 64
  // bytes, so the two differ.
  logic in_frame, discard_frame;
  logic [PORTS-1:0] frame_port;
  logic [3:0] last_beat_bytes;
  logic [14:0] side;
  logic discard_beat, input_report_valid, input_report_taken;
  logic [SLOT_W-1:0] input_report_slot;
  logic [DEST_W-1:0] input_report_destination;

  assign last_beat_bytes = 4'(beat_meta.length - 11'd1);
  assign side = beat_last ? {5'd0, beat_meta.destination, last_beat_bytes} : in_frame ? 15'd0 : {3'd0, beat_meta.slot};
  assign write_beat = {beat_last, side, beat_data};

  logic unused_meta;  // the ports travel decoded
  assign unused_meta = ^{beat_meta.port, service_beat_meta.port, service_beat_meta.length};

  // A frame whose port goes into reset at any point is thrown away from
  // there on; what already went into the queue is drained by the port.
  logic port_in_reset, port_full;
  assign port_in_reset = |(in_reset & beat_port_bit);
  assign port_full     = |(full & beat_port_bit);
  assign discard_beat  = discard_frame || port_in_reset;
  assign beat_ready    = discard_beat ? !(beat_last && input_report_valid) : !port_full;

  always_comb
    for (int p = 0; p < PORTS; p++)
      write_valid[p] = beat_valid && beat_port_bit[p] && !discard_frame && !in_reset[p] && !full[p];

  always_ff @(posedge clk) begin
    if (input_report_taken)
      input_report_valid <= 1'b0;

    if (in_frame && |(in_reset & frame_port))
      discard_frame <= 1'b1;

    if (beat_valid && beat_ready) begin
      in_frame   <= !beat_last;
      frame_port <= beat_port_bit;
      if (beat_last)
        discard_frame <= 1'b0;
      else if (discard_beat)
        discard_frame <= 1'b1;
      if (discard_beat && beat_last) begin
        input_report_valid       <= 1'b1;
        input_report_slot        <= beat_meta.slot;
        input_report_destination <= beat_meta.destination;
      end
    end

    if (input_reset) begin
      in_frame           <= 1'b0;
      discard_frame      <= 1'b0;
      input_report_valid <= 1'b0;
    end
  end

  // Service frames follow the same rule. A port in reset takes and drops
  // them, so the stream never waits on it, and once a frame is cut the rest
  // of it is dropped here even if the reset has ended. Whoever takes the
  // last beat, port or input, reports the frame.
  logic service_in_frame, service_discard_frame, service_discard_beat, service_port_in_reset;
  logic service_report_valid, service_report_taken;
  logic [PORTS-1:0] service_frame_port;
  logic [SLOT_W-1:0] service_report_slot;
  logic [DEST_W-1:0] service_report_destination;
  frame_class_t service_report_class;

  assign service_port_in_reset = |(in_reset & service_beat_port_bit);
  assign service_discard_beat  = service_discard_frame || service_port_in_reset;
  assign service_beat_ready    = service_discard_beat ? !(service_beat_last && service_report_valid)
                                                      : |service_step && (service_half || service_single);

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      service_offer[p] = service_beat_valid && service_beat_port_bit[p] && !service_discard_frame && !in_reset[p];
      service_step[p]  = service_offer[p] && service_room[p];
    end

  always_ff @(posedge clk) begin
    if (service_report_taken)
      service_report_valid <= 1'b0;

    if (service_in_frame && |(in_reset & service_frame_port))
      service_discard_frame <= 1'b1;

    if (service_take)
      service_half <= 1'b0;
    else if (|service_step)
      service_half <= 1'b1;

    if (service_take) begin
      service_in_frame   <= !service_beat_last;
      service_frame_port <= service_beat_port_bit;
      if (service_beat_last)
        service_discard_frame <= 1'b0;
      else if (service_discard_beat)
        service_discard_frame <= 1'b1;
      if (service_discard_beat && service_beat_last) begin
        service_report_valid       <= 1'b1;
        service_report_slot        <= service_beat_meta.slot;
        service_report_destination <= service_beat_meta.destination;
        service_report_class       <= service_beat_class;
      end
    end

    if (input_reset) begin
      service_in_frame      <= 1'b0;
      service_half          <= 1'b0;
      service_discard_frame <= 1'b0;
      service_report_valid  <= 1'b0;
    end
  end

  // A claimed port waits for the framer's frame and starts no direct frame
  // until its first beat is taken. A notice does not settle a claim.
  // The framer's claim is a decode of its pick, so it is registered here before
  // it reaches claimed. The registered copy already holds direct frames in the
  // cycle it arrives, which is when the claim took effect before. The claim still
  // closes service_open directly, an AND beside the port's far flags, so that the
  // port is never offered twice for one claim.
  logic [PORTS-1:0] claim_arrived, claimed, claim_settled;

  always_comb
    for (int p = 0; p < PORTS; p++)
      claim_settled[p] = service_take && !service_in_frame && service_beat_port_bit[p] &&
                         service_beat_class != FRAME_NOTICE;

  always_ff @(posedge clk)
    if (input_reset) begin
      claim_arrived <= '0;
      claimed       <= '0;
      service_open  <= '0;
    end else begin
      claim_arrived <= service_claim;
      claimed       <= (claimed & ~claim_settled) | claim_arrived;
      for (int p = 0; p < PORTS; p++)
        service_open[p] <= !claimed[p] && !claim_arrived[p] && !service_claim[p] && !(service_beat_valid && service_beat_port_bit[p]) &&
                           (in_reset[p] || service_idle[p] && tx_ready[p]);
    end

  assign hold_direct = claimed | claim_arrived | service_resend;

  // report channel, round robin over the ports and both inputs
  localparam int SOURCES = PORTS + 2;
  logic [SOURCES-1:0] request, grant, above_last, masked_request;
  logic [SOURCES-1:0][SLOT_W-1:0] source_slot;
  logic [SOURCES-1:0][DEST_W-1:0] source_destination;
  logic [SOURCES-1:0][1:0] source_class;
  logic [SOURCES-1:0] source_dropped;
  logic [SLOT_W-1:0] granted_slot;
  logic [DEST_W-1:0] granted_destination;
  logic [1:0] granted_class;
  logic granted_dropped;

  assign request            = {service_report_valid, input_report_valid, report_valid};
  assign source_slot        = {service_report_slot, input_report_slot, report_slot};
  assign source_destination = {service_report_destination, input_report_destination, report_destination};
  assign source_class       = {service_report_class, FRAME_DIRECT, report_class};
  assign source_dropped     = {2'b11, report_dropped};

  // round robin: the lowest request above the last grant, else the lowest one
  function automatic logic [SOURCES-1:0] lowest_one(input logic [SOURCES-1:0] value);
    logic [SOURCES-1:0] result;
    logic seen;
    seen = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      result[source] = value[source] && !seen;
      seen = seen || value[source];
    end
    return result;
  endfunction

  function automatic logic [SOURCES-1:0] sources_above(input logic [SOURCES-1:0] one_hot);
    logic [SOURCES-1:0] result;
    result[0] = 1'b0;
    for (int source = 1; source < SOURCES; source++)
      result[source] = result[source-1] || one_hot[source-1];
    return result;
  endfunction

  assign masked_request = request & above_last;
  assign grant = masked_request != '0 ? lowest_one(masked_request) : lowest_one(request);

  assign report_taken         = grant[PORTS-1:0];
  assign input_report_taken   = grant[PORTS];
  assign service_report_taken = grant[PORTS+1];

  // the grant is one-hot, so the granted fields are an AND-OR
  always_comb begin
    granted_slot        = '0;
    granted_destination = '0;
    granted_class       = '0;
    granted_dropped     = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      granted_slot        = granted_slot | (source_slot[source] & {SLOT_W{grant[source]}});
      granted_destination = granted_destination | (source_destination[source] & {DEST_W{grant[source]}});
      granted_class       = granted_class | (source_class[source] & {2{grant[source]}});
      granted_dropped     = granted_dropped | (source_dropped[source] && grant[source]);
    end
  end

  // The mask of the sources above the last grant is kept as a register, so
  // that no compare of source numbers sits in front of the grant.
  always_ff @(posedge clk) begin
    sent_valid <= grant != '0;
    if (grant != '0) begin
      above_last       <= sources_above(grant);
      sent_slot        <= granted_slot;
      sent_destination <= granted_destination;
      sent_class       <= frame_class_t'(granted_class);
      sent_dropped     <= granted_dropped;
    end

    // The class and dropped flag keep their reset, so that no unknown control output
    // leaves the unit after a reset.
    if (input_reset) begin
      above_last   <= '1 << 1;
      sent_valid   <= 1'b0;
      sent_class   <= FRAME_DIRECT;
      sent_dropped <= 1'b0;
    end
  end

endmodule
