// Packet index and release tracker
//
// The index is a ring of 4,096 entries in EBR, one per stored event at slot ESN mod 4096, and the
// store is a ring of 2M words whose head moves when an event is closed and whose tail follows the
// oldest live event. Every operation on an entry (allocation, close, counts, lookups, read ends,
// releases and tail advances) takes one slot of a pipeline: READ presents the slot to the RAM, RAM
// reads it, and DECIDE takes the entry from the one written last cycle or the cycle before when
// either holds the same slot, decides, writes the tail and marks, and writes the entry back.
// Count pulses that cannot wait are queued, and a sweep raises the marks to the tail, so that no
// mark falls half the ESN range behind.
module packet_index
  import evb_pkg::*;
#(
  parameter logic [STORE_ADDR_W-1:0] RESET_ADDRESS = '0,  // store head and tail after reset
  parameter bit RESET_COPIES = 1'b0   // 1 in the device, where the reset input is the core reset
) (
  input  logic clk,
  input  logic reset,
  /* verilator lint_off UNUSEDSIGNAL */  // only the levels and the first ESN are used here
  input  evb_config_t config_in,
  /* verilator lint_on UNUSEDSIGNAL */

  // allocation at event start, from the segmenter
  output logic allocate_ready,               // index and store have room for the largest event
  input  logic allocate_valid,
  input  logic [31:0] allocate_esn,
  input  logic [DEST_W-1:0] allocate_destination,
  input  logic [15:0] allocate_packets,
  input  logic [8:0]  allocate_stride,
  output logic [STORE_ADDR_W-1:0] allocate_base,  // valid while allocate_ready
  input  logic close_valid,                  // event fully handed to the store
  input  logic [STORE_ADDR_W-1:0] close_end, // first word after the event's region

  // packet accounting
  input  logic written_valid,                // store write acknowledged by the sram side
  input  logic [SLOT_W-1:0] written_slot,
  input  logic sent_valid,                   // frame handed to a port
  input  logic [SLOT_W-1:0] sent_slot,

  // occupancy
  output logic [12:0] index_used,
  output logic [STORE_ADDR_W:0] store_used,
  output logic stall,                        // at the stall levels
  output logic throttle,                     // at the throttle levels

  // release tracking, from store_ctrl and resend_credit
  input  logic write_lost,                   // store write lost in an sram reset
  input  logic [SLOT_W-1:0] write_lost_slot,
  input  logic skip_valid,                   // unsent packet of a store-lost event passed by the cursor
  output logic skip_ready,
  input  logic [SLOT_W-1:0] skip_slot,
  input  logic lookup_valid,
  output logic lookup_ready,
  input  lookup_mode_t lookup_mode,
  input  logic [31:0] lookup_esn,
  input  logic [DEST_W-1:0] lookup_destination,
  input  logic [15:0] lookup_first,
  input  logic [15:0] lookup_last,
  input  logic lookup_queue_full,            // the destination's resend queue has no room
  output logic lookup_result_valid,          // two cycles after the lookup is taken
  output logic [2:0] lookup_verdict,         // 0 accepted, 7 queue full, else the refusal reason
  output logic [STORE_ADDR_W-1:0] lookup_base,
  output logic [8:0] lookup_stride,
  output logic [15:0] lookup_packets,
  output logic [8:0] lookup_last_words,
  output logic [15:0] lookup_sent,
  input  logic read_done_valid,              // last read of a range, or a fetch, returned
  output logic read_done_ready,
  input  logic [SLOT_W-1:0] read_done_slot,
  input  logic read_fail_valid,              // the same, failed in an sram reset
  output logic read_fail_ready,
  input  logic [SLOT_W-1:0] read_fail_slot,
  input  logic release_valid,
  output logic release_ready,
  input  logic release_mark,                 // cumulative mark, else a single ESN
  input  logic release_force,                // with release_mark: no newest-sent check
  input  logic [31:0] release_esn,
  input  logic [DEST_W-1:0] release_destination,
  output logic [31:0] tail_esn               // oldest ESN that may still be in the index
);

  // Largest region of one event, over every MTU. The region grows with the event, so the
  // largest event sets it; at MTU 576 that is 65 packets and 4,766 words.
  function automatic int region_words(input logic [10:0] mtu, input int event_bytes);
    int chunk, stride, packets, last_words;
    chunk      = int'(chunk_bytes(mtu));
    stride     = int'(stride_words(mtu));
    packets    = (event_bytes + chunk - 1) / chunk;
    last_words = STORE_DESCRIPTOR_WORDS + (FRAME_HEADER_BYTES + event_bytes - (packets - 1) * chunk + 7) / 8;
    last_words = last_words + last_words % 2;
    return (packets - 1) * stride + last_words;
  endfunction

  function automatic int largest_region();
    int largest = 0;
    for (int mtu = MTU_MIN; mtu <= MTU_MAX; mtu++)
      if (region_words(11'(mtu), MAX_EVENT_BYTES) > largest) largest = region_words(11'(mtu), MAX_EVENT_BYTES);
    return largest;
  endfunction

  localparam int MAX_REGION_WORDS = largest_region();
  localparam int MAX_PACKETS      = (MAX_EVENT_BYTES + int'(chunk_bytes(11'(MTU_MIN))) - 1) / int'(chunk_bytes(11'(MTU_MIN)));
  localparam int COUNT_W          = $clog2(MAX_PACKETS + 1);
  localparam int HALF_STRIDE_W    = $clog2(int'(stride_words(11'(MTU_MAX))) / 2 + 1);
  localparam int PRODUCT_W        = $clog2(MAX_PACKETS * int'(stride_words(11'(MTU_MAX))));
  localparam int ESN_CHECK_W      = 7;
  localparam int READS_W          = 6;      // 32 queued ranges and one fetch per entry
  localparam int POINTER_W        = STORE_ADDR_W + 1;   // address and lap
  localparam int LOST_DEPTH       = 1024;

  localparam logic [POINTER_W-1:0] STORE_SIZE = POINTER_W'(STORE_WORDS);

  localparam logic [2:0] VERDICT_ACCEPTED   = 3'd0;
  localparam logic [2:0] VERDICT_RELEASED   = REFUSE_RELEASED[2:0];
  localparam logic [2:0] VERDICT_UNKNOWN    = REFUSE_UNKNOWN[2:0];
  localparam logic [2:0] VERDICT_STORE_LOST = REFUSE_STORE_LOST[2:0];
  localparam logic [2:0] VERDICT_UNWRITTEN  = REFUSE_UNWRITTEN[2:0];
  localparam logic [2:0] VERDICT_QUEUE_FULL = 3'd7;

  // One entry per slot. The slot gives ESN[11:0] and the window from the tail gives the rest;
  // esn_check keeps ESN[18:12] as a cross-check. Base, stride and last-packet length are even, so
  // their halves are kept. settled counts writes acknowledged or lost, so with lost clear it is
  // the written count.
  typedef struct packed {
    logic [ESN_CHECK_W-1:0] esn_check;
    logic [DEST_W-1:0] destination;
    logic [STORE_ADDR_W-2:0] base_half;
    logic [COUNT_W-1:0] packets;
    logic [HALF_STRIDE_W-1:0] stride_half;
    logic [HALF_STRIDE_W-1:0] last_half;
    logic [COUNT_W-1:0] settled;
    logic [COUNT_W-1:0] sent;
    logic released;
    logic lost;
    logic [READS_W-1:0] reads;
  } entry_t;

  typedef enum logic [3:0] {
    OP_BUBBLE, OP_ALLOCATE, OP_CLOSE, OP_WRITTEN, OP_LOST, OP_SENT, OP_LOOKUP, OP_READ_DONE,
    OP_RELEASE, OP_MARK, OP_ADVANCE
  } operation_t;

  // An operation as it enters READ: slot, request ESN and destination, lookup range, and the
  // fields that an allocation or a close writes.
  typedef struct packed {
    operation_t operation;
    logic [SLOT_W-1:0] slot;
    logic [31:0] esn;
    logic [DEST_W-1:0] destination;
    logic [15:0] first;
    logic [15:0] last;
    lookup_mode_t mode;
    logic queue_full;
    logic forced;
    logic [STORE_ADDR_W-2:0] base_half;
    logic [COUNT_W-1:0] packets;
    logic [HALF_STRIDE_W-1:0] stride_half;
    logic [HALF_STRIDE_W-1:0] last_half;
  } request_t;

  // Reset copies. In the device each sub-block takes its own copy of the core reset, two
  // registers from it, so that no reset net spans the unit. A testbench drives them all.
  logic allocate_reset, queue_reset, slice_reset, pipeline_reset;

  if (RESET_COPIES) begin : g_reset_copies
    reset_pipe allocate_copy (.clk, .reset_in(reset), .reset_out(allocate_reset));
    reset_pipe queue_copy (.clk, .reset_in(reset), .reset_out(queue_reset));
    reset_pipe slice_copy (.clk, .reset_in(reset), .reset_out(slice_reset));
    reset_pipe pipeline_copy (.clk, .reset_in(reset), .reset_out(pipeline_reset));
  end else begin : g_reset_shared
    assign {allocate_reset, queue_reset, slice_reset, pipeline_reset} = {4{reset}};
  end

  // store ring pointers, lap in the top bit
  logic [POINTER_W-1:0] head, store_tail;
  logic [POINTER_W-1:0] next_base, next_base_q, room_end_q;
  logic [2:0] head_quiet;
  logic wrap_before_next;

  always_comb begin
    wrap_before_next = 22'(head[STORE_ADDR_W-1:0]) + 22'(MAX_REGION_WORDS) > 22'(STORE_WORDS);
    next_base = wrap_before_next ? {~head[POINTER_W-1], {STORE_ADDR_W{1'b0}}} : head;
  end

  // open event
  logic open, close_pending;
  logic [SLOT_W-1:0] open_slot;
  logic [POINTER_W-1:0] open_base;
  logic [STORE_ADDR_W-1:0] open_close_end;
  logic [COUNT_W-1:0] multiplier;
  logic [PRODUCT_W-1:0] multiplicand, last_offset;
  logic product_done, close_now;
  logic [POINTER_W-1:0] region_end, new_head;
  /* verilator lint_off UNUSEDSIGNAL */  // bit 0 is zero, stored packets are even
  logic [HALF_STRIDE_W:0] last_words;
  /* verilator lint_on UNUSEDSIGNAL */

  logic ready_registered, initializing;
  assign allocate_ready = ready_registered && !allocate_reset;
  wire allocate = allocate_valid && allocate_ready;

  // region end; a region ending exactly at the top of the store shows as 0
  always_comb begin
    region_end = open_close_end == '0 ? STORE_SIZE : {1'b0, open_close_end};
    last_words = region_end[HALF_STRIDE_W:0] - open_base[HALF_STRIDE_W:0] - last_offset[HALF_STRIDE_W:0];
    new_head   = {open_base[POINTER_W-1], {STORE_ADDR_W{1'b0}}} + region_end + POINTER_W'(region_end[0]);
  end

  // allocate and close
  always_ff @(posedge clk) begin
    if (allocate) begin
      open         <= 1'b1;
      open_slot    <= allocate_esn[SLOT_W-1:0];
      open_base    <= next_base_q;
      head         <= next_base_q;
      multiplier   <= COUNT_W'(allocate_packets - 16'd1);
      multiplicand <= PRODUCT_W'(allocate_stride);
      last_offset  <= '0;
      product_done <= 1'b0;
    end else if (!product_done) begin
      if (multiplier[0]) last_offset <= last_offset + multiplicand;
      multiplier   <= multiplier >> 1;
      multiplicand <= multiplicand << 1;
      product_done <= multiplier == '0;
    end

    // close waits for the last-packet offset
    if (close_valid && open) begin
      close_pending  <= 1'b1;
      open_close_end <= close_end;
    end

    if (close_now) begin
      close_pending <= 1'b0;
      open          <= 1'b0;
      head          <= new_head;
    end

    // Close is offered from a register, because it heads the issue priority.
    close_now <= !close_now && (close_pending || close_valid && open)
                 && !allocate && (product_done || multiplier == '0);

    if (allocate_reset) begin
      head          <= {1'b0, RESET_ADDRESS & ~STORE_ADDR_W'(1)};
      open          <= 1'b0;
      close_pending <= 1'b0;
      product_done  <= 1'b0;
      close_now     <= 1'b0;
    end
  end

  // count queues
  logic sent_queued, written_queued, lost_queued;
  logic sent_take, written_take, lost_take;
  logic [SLOT_W-1:0] sent_queued_slot, written_queued_slot, lost_queued_slot;
  /* verilator lint_off UNUSEDSIGNAL */  // watched by the testbench
  logic sent_overflow, written_overflow, lost_overflow;
  /* verilator lint_on UNUSEDSIGNAL */

  index_pulse_fifo #(.DEPTH(32)) sent_queue (
    .clk, .reset(queue_reset), .in_valid(sent_valid), .in_slot(sent_slot),
    .out_valid(sent_queued), .out_ready(sent_take), .out_slot(sent_queued_slot), .overflow(sent_overflow));

  index_pulse_fifo #(.DEPTH(32)) written_queue (
    .clk, .reset(queue_reset), .in_valid(written_valid), .in_slot(written_slot),
    .out_valid(written_queued), .out_ready(written_take), .out_slot(written_queued_slot),
    .overflow(written_overflow));

  // An sram reset reports up to 513 packets lost on consecutive cycles: the 512 that the store
  // may hold unacknowledged and the one it was taking. Sent and written pulses go first, so in
  // the worst case nothing drains meanwhile, and we give the lost queue a whole block RAM.
  index_pulse_fifo #(.DEPTH(LOST_DEPTH)) lost_queue (
    .clk, .reset(queue_reset), .in_valid(write_lost), .in_slot(write_lost_slot),
    .out_valid(lost_queued), .out_ready(lost_take), .out_slot(lost_queued_slot), .overflow(lost_overflow));

  // request against one version of an entry
  typedef struct packed {
    logic tag;                 // ESN[18:12] and destination match
    logic below_packets;       // last packet below the count, sent and settled
    logic below_sent;
    logic below_settled;
    logic released;
    logic lost;
    logic no_reads;            // no read in flight, every packet settled, every packet sent
    logic all_settled;
    logic all_sent;
    logic tail_tag;            // ESN[18:12] of the tail
    logic none_sent;           // no packet sent
    logic sent_unsettled;      // a sent packet not yet settled
  } checks_t;

  // The RAM's entry leaves the block RAM late in the RAM stage, so its checks are split. The RAM
  // stage compares the fields two bits at a time, and DECIDE joins the pairs.
  localparam int PAIRS     = (COUNT_W + 1) / 2;
  localparam int TAG_W     = ESN_CHECK_W + DEST_W;
  localparam int TAG_PAIRS = (TAG_W + 1) / 2;

  typedef struct packed {
    logic [PAIRS-1:0] less;
    logic [PAIRS-1:0] equal;
  } compare_t;

  typedef struct packed {
    logic [TAG_PAIRS-1:0] tag;
    compare_t packets;
    compare_t sent;
    compare_t settled;
    logic [PAIRS-1:0] all_settled;
    logic [PAIRS-1:0] all_sent;
    logic [PAIRS-1:0] tail_tag;
    logic [1:0] no_reads;
    logic released;
    logic lost;
    logic [1:0] none_sent;
    compare_t settled_sent;
  } pairs_t;

  // pipeline registers
  request_t read_stage, ram_stage;
  /* verilator lint_off UNUSEDSIGNAL */  // the range is checked in the RAM stage
  request_t decide_stage;
  /* verilator lint_on UNUSEDSIGNAL */
  logic decide_from_last, decide_from_second;
  logic [31:0] decide_slot_esn;
  logic decide_in_window, decide_at_tail, decide_below_mark, decide_range_bad, decide_last_high;
  logic freed_q;
  checks_t checks_ram, checks_last, checks_second, decide_checks;
  pairs_t ram_pairs;
  logic [31:0] ram_window_offset, ram_mark, ram_newest;
  logic [12:0] ram_live;
  logic decide_writes, last_valid;
  logic [SLOT_W-1:0] last_slot;
  entry_t ram_read, ram_data, last_entry, second_entry, entry;

  // tail, marks and counts
  logic [31:0] tail, tail_minus_one;
  logic [12:0] live_count;
  logic freed;
  logic [DEST_W-1:0] mark_sweep, newest_sweep;
  logic [6:0] initialize_count;

  // request slices, so that no ready depends on another unit's valid in the same cycle
  typedef struct packed {
    lookup_mode_t mode;
    logic [31:0] esn;
    logic [DEST_W-1:0] destination;
    logic [15:0] first;
    logic [15:0] last;
    logic queue_full;
  } lookup_t;

  typedef struct packed {
    logic mark;
    logic forced;
    logic [31:0] esn;
    logic [DEST_W-1:0] destination;
  } release_t;

  logic skip_waiting, read_fail_waiting, read_done_waiting, release_waiting, lookup_waiting;
  logic skip_take, read_fail_take, read_done_take, release_take, lookup_take;
  logic [SLOT_W-1:0] skip_waiting_slot, read_fail_waiting_slot, read_done_waiting_slot;
  lookup_t lookup_waiting_request;
  release_t release_waiting_request;

  skid_buffer #(.WIDTH(SLOT_W)) skip_slice (
    .clk, .reset(slice_reset), .in_valid(skip_valid), .in_ready(skip_ready), .in_data(skip_slot),
    .out_valid(skip_waiting), .out_ready(skip_take), .out_data(skip_waiting_slot));

  skid_buffer #(.WIDTH(SLOT_W)) read_fail_slice (
    .clk, .reset(slice_reset), .in_valid(read_fail_valid), .in_ready(read_fail_ready), .in_data(read_fail_slot),
    .out_valid(read_fail_waiting), .out_ready(read_fail_take), .out_data(read_fail_waiting_slot));

  skid_buffer #(.WIDTH(SLOT_W)) read_done_slice (
    .clk, .reset(slice_reset), .in_valid(read_done_valid), .in_ready(read_done_ready), .in_data(read_done_slot),
    .out_valid(read_done_waiting), .out_ready(read_done_take), .out_data(read_done_waiting_slot));

  skid_buffer #(.WIDTH($bits(release_t))) release_slice (
    .clk, .reset(slice_reset), .in_valid(release_valid), .in_ready(release_ready),
    .in_data({release_mark, release_force, release_esn, release_destination}),
    .out_valid(release_waiting), .out_ready(release_take), .out_data(release_waiting_request));

  skid_buffer #(.WIDTH($bits(lookup_t))) lookup_slice (
    .clk, .reset(slice_reset), .in_valid(lookup_valid), .in_ready(lookup_ready),
    .in_data({lookup_mode, lookup_esn, lookup_destination, lookup_first, lookup_last, lookup_queue_full}),
    .out_valid(lookup_waiting), .out_ready(lookup_take), .out_data(lookup_waiting_request));

  // issue, in this order: allocation, close, count queues, cursor skips, read ends, releases,
  // lookups, and a tail advance when nothing else is waiting
  localparam int SOURCES = 11;
  localparam int GRANT_ALLOCATE = 0, GRANT_CLOSE = 1, GRANT_SENT = 2, GRANT_WRITTEN = 3, GRANT_LOST = 4,
                 GRANT_SKIP = 5, GRANT_READ_FAIL = 6, GRANT_READ_DONE = 7, GRANT_RELEASE = 8, GRANT_LOOKUP = 9,
                 GRANT_ADVANCE = 10;

  request_t issue;
  logic advance_allowed, index_occupied;
  logic [SOURCES-1:0] request, grant;
  logic [SOURCES-1:0][SLOT_W-1:0] source_slot;
  logic [SLOT_W-1:0] advance_slot;

  // An advance waits for the two before it to write the tail, and for a mark written by the
  // operation just ahead, which its RAM cycle could not see. It reads the tail that DECIDE
  // writes in this cycle.
  assign advance_allowed = index_occupied && read_stage.operation != OP_ADVANCE
                           && read_stage.operation != OP_MARK && ram_stage.operation != OP_ADVANCE;
  assign advance_slot = freed ? tail[SLOT_W-1:0] + 1'b1 : tail[SLOT_W-1:0];

  function automatic logic [SOURCES-1:0] higher(input int source);
    return SOURCES'((1 << source) - 1);
  endfunction

  // The count queues and the returns are each summed on a kept net, so that synthesis builds
  // the lookup and advance grants as a shallow tree instead of one long priority chain.
  localparam logic [SOURCES-1:0] COUNT_SOURCES  = higher(GRANT_SKIP);
  localparam logic [SOURCES-1:0] RETURN_SOURCES = higher(GRANT_LOOKUP) & ~COUNT_SOURCES;

  (* keep *) logic counts_busy;
  (* keep *) logic returns_busy;
  logic [SOURCES-1:0] above;

  assign counts_busy  = |(request & COUNT_SOURCES);
  assign returns_busy = |(request & RETURN_SOURCES);

  always_comb begin
    request = '0;
    request[GRANT_ALLOCATE] = allocate;
    request[GRANT_CLOSE]    = close_now;
    if (!initializing) begin
      request[GRANT_SENT]      = sent_queued;
      request[GRANT_WRITTEN]   = written_queued;
      request[GRANT_LOST]      = lost_queued;
      request[GRANT_SKIP]      = skip_waiting;
      request[GRANT_READ_FAIL] = read_fail_waiting;
      request[GRANT_READ_DONE] = read_done_waiting;
      request[GRANT_RELEASE]   = release_waiting;
      request[GRANT_LOOKUP]    = lookup_waiting;
      request[GRANT_ADVANCE]   = advance_allowed;
    end
  end

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      above = request & higher(source);
      if (source >= GRANT_SKIP) above = above & ~COUNT_SOURCES;
      if (source >= GRANT_LOOKUP) above = above & ~RETURN_SOURCES;
      grant[source] = request[source] && !(|above) && !(source >= GRANT_SKIP && counts_busy)
                      && !(source >= GRANT_LOOKUP && returns_busy);
    end

    source_slot = '0;
    source_slot[GRANT_ALLOCATE]  = allocate_esn[SLOT_W-1:0];
    source_slot[GRANT_CLOSE]     = open_slot;
    source_slot[GRANT_SENT]      = sent_queued_slot;
    source_slot[GRANT_WRITTEN]   = written_queued_slot;
    source_slot[GRANT_LOST]      = lost_queued_slot;
    source_slot[GRANT_SKIP]      = skip_waiting_slot;
    source_slot[GRANT_READ_FAIL] = read_fail_waiting_slot;
    source_slot[GRANT_READ_DONE] = read_done_waiting_slot;
    source_slot[GRANT_RELEASE]   = release_waiting_request.esn[SLOT_W-1:0];
    source_slot[GRANT_LOOKUP]    = lookup_waiting_request.esn[SLOT_W-1:0];
    source_slot[GRANT_ADVANCE]   = advance_slot;

    issue = '0;
    for (int source = 0; source < SOURCES; source++)
      if (grant[source]) issue.slot = issue.slot | source_slot[source];

    issue.operation = OP_BUBBLE;
    if (grant[GRANT_ALLOCATE]) issue.operation = OP_ALLOCATE;
    if (grant[GRANT_CLOSE]) issue.operation = OP_CLOSE;
    if (grant[GRANT_SENT] || grant[GRANT_SKIP]) issue.operation = OP_SENT;
    if (grant[GRANT_WRITTEN]) issue.operation = OP_WRITTEN;
    if (grant[GRANT_LOST]) issue.operation = OP_LOST;
    if (grant[GRANT_READ_FAIL] || grant[GRANT_READ_DONE]) issue.operation = OP_READ_DONE;
    if (grant[GRANT_RELEASE]) issue.operation = OP_RELEASE;
    if (grant[GRANT_RELEASE] && release_waiting_request.mark) issue.operation = OP_MARK;
    if (grant[GRANT_LOOKUP]) issue.operation = OP_LOOKUP;
    if (grant[GRANT_ADVANCE]) issue.operation = OP_ADVANCE;

    issue.esn         = lookup_waiting_request.esn;
    issue.destination = lookup_waiting_request.destination;
    if (grant[GRANT_ALLOCATE]) begin
      issue.esn         = allocate_esn;
      issue.destination = allocate_destination;
    end
    if (grant[GRANT_RELEASE]) begin
      issue.esn         = release_waiting_request.esn;
      issue.destination = release_waiting_request.destination;
    end
    issue.first       = lookup_waiting_request.first;
    issue.last        = lookup_waiting_request.last;
    issue.mode        = lookup_waiting_request.mode;
    issue.queue_full  = lookup_waiting_request.queue_full;
    issue.forced      = release_waiting_request.forced;
    issue.base_half   = next_base_q[STORE_ADDR_W-1:1];
    issue.packets     = COUNT_W'(allocate_packets);
    issue.stride_half = allocate_stride[HALF_STRIDE_W:1];
    issue.last_half   = last_words[HALF_STRIDE_W:1];

    sent_take      = grant[GRANT_SENT];
    written_take   = grant[GRANT_WRITTEN];
    lost_take      = grant[GRANT_LOST];
    skip_take      = grant[GRANT_SKIP];
    read_fail_take = grant[GRANT_READ_FAIL];
    read_done_take = grant[GRANT_READ_DONE];
    release_take   = grant[GRANT_RELEASE];
    lookup_take    = grant[GRANT_LOOKUP];
  end

  // READ: the operation chosen last cycle presents its slot to the RAM
  //
  // RAM: the RAM reads the entry, which goes straight into a register for DECIDE because the
  // block RAM without its output register takes half the cycle to its output. The marks of the
  // request's destination and of the tail entry's destination are read here as well.
  //
  // DECIDE: the entry comes from the entry written last cycle or the one before when either
  // holds the same slot, since the RAM read missed both. The entry checks, the operation, the
  // tail and mark are decided, and the entry is written back at the end of the cycle.

  // Every operation but a mark writes its entry back, changed or not, so the bypass selects
  // follow from the slots alone.
  function automatic logic writes_entry(input operation_t operation);
    return operation != OP_BUBBLE && operation != OP_MARK;
  endfunction

  entry_t next_entry;

  assign decide_writes = writes_entry(decide_stage.operation);

  // The entry RAM feeds a register alone, so it does without block_ram's output register, and
  // the RAM stage keeps its one cycle from address to register.
  (* no_rw_check *) entry_t entries [INDEX_ENTRIES];

  always_ff @(posedge clk) begin
    ram_read <= entries[read_stage.slot];
    if (decide_writes) entries[decide_stage.slot] <= next_entry;
  end

  // Tail entry destinations
  //
  // A copy of the destinations is read at the advance's slot while it is issued, so that the
  // tail entry's mark can be read in the RAM stage from a register. Only an allocation changes
  // a destination, so the copy takes allocations alone. Its read misses or meets the
  // allocations of three cycles, which are bypassed into the RAM stage, newest first, with the
  // selects made in READ.
  logic [DEST_W-1:0] destination_read;
  logic allocated_last, tail_bypassed;
  logic [SLOT_W-1:0] allocated_last_slot;
  logic [DEST_W-1:0] allocated_last_destination, tail_bypass_destination;

  block_ram #(.WIDTH(DEST_W), .DEPTH(INDEX_ENTRIES)) destinations (
    .clk,
    .write_enable(decide_stage.operation == OP_ALLOCATE), .write_address(decide_stage.slot),
    .write_data(decide_stage.destination),
    .read_enable(1'b1), .read_address(advance_slot), .read_data(destination_read));

  always_ff @(posedge clk) begin
    allocated_last             <= decide_stage.operation == OP_ALLOCATE;
    allocated_last_slot        <= decide_stage.slot;
    allocated_last_destination <= decide_stage.destination;

    tail_bypassed           <= 1'b1;
    tail_bypass_destination <= allocated_last_destination;
    if (ram_stage.operation == OP_ALLOCATE && ram_stage.slot == read_stage.slot)
      tail_bypass_destination <= ram_stage.destination;
    else if (decide_stage.operation == OP_ALLOCATE && decide_stage.slot == read_stage.slot)
      tail_bypass_destination <= decide_stage.destination;
    else if (!(allocated_last && allocated_last_slot == read_stage.slot))
      tail_bypassed <= 1'b0;

    if (pipeline_reset) begin
      allocated_last <= 1'b0;
      tail_bypassed  <= 1'b0;
    end
  end

  // Marks are kept in four banks of 16 so that the tail entry's mark can be registered from
  // the banks before the last select. Newest sent ESNs are kept in block RAM and read for marks
  // only. A port that the RAM stage does not need serves the sweep.
  logic [31:0] newest [DESTINATIONS];
  logic newest_written;
  logic [DEST_W-1:0] newest_written_address;
  logic [31:0] newest_written_data, newest_seen, decide_newest;
  logic ram_needs_mark, ram_needs_newest, mark_sweep_read, newest_sweep_read, mark_sweep_write, newest_sweep_write;
  logic mark_sweep_pending, newest_sweep_pending, mark_sweep_stale, newest_sweep_stale;
  logic [31:0] mark_sweep_value, newest_sweep_value;
  logic [DEST_W-1:0] mark_read_address, newest_read_address, tail_destination;
  logic [DEST_W-1:0] mark_sweep_next, newest_sweep_next, newest_read_address_next;
  logic [1:0] tail_bank_q;
  logic [31:0] mark_read, newest_read;
  logic [3:0] tail_bank_covers;
  logic tail_covered;
  logic [3:0][31:0] tail_banks, sweep_banks;
  logic mark_write, newest_write, mark_taken;
  logic [DEST_W-1:0] mark_write_address, newest_write_address;
  logic [31:0] mark_write_data, newest_write_data;

  always_comb begin
    ram_needs_mark      = ram_stage.operation == OP_LOOKUP || ram_stage.operation == OP_MARK;
    ram_needs_newest    = ram_stage.operation == OP_MARK;
    mark_read           = sweep_banks[mark_read_address[5:4]];
    newest_seen         = newest_written && newest_written_address == newest_read_address
                          ? newest_written_data : newest_read;

    // The sweep reads a mark through a free port in one cycle and raises it in the next, unless
    // DECIDE writes one then, the RAM stage reads one, or the mark changed in between.
    mark_sweep_read     = !ram_needs_mark;
    newest_sweep_read   = !ram_needs_newest;
    mark_sweep_write    = mark_sweep_pending && !mark_sweep_stale && !ram_needs_mark
                          && ram_stage.operation != OP_ADVANCE && decide_stage.operation != OP_MARK;
    newest_sweep_write  = newest_sweep_pending && !newest_sweep_stale && !ram_needs_newest
                          && decide_stage.operation != OP_SENT;
    mark_sweep_next     = initializing || mark_sweep_write ? mark_sweep + 1'b1 : mark_sweep;
    newest_sweep_next   = initializing || newest_sweep_write ? newest_sweep + 1'b1 : newest_sweep;
    newest_read_address_next = read_stage.operation == OP_MARK ? read_stage.destination : newest_sweep_next;
  end

  assign tail_destination = tail_bypassed ? tail_bypass_destination : destination_read;

  for (genvar bank = 0; bank < 4; bank++) begin : g_mark_bank
    logic [31:0] marks [16];

    always_ff @(posedge clk)
      if (mark_write && mark_write_address[5:4] == 2'(bank)) marks[mark_write_address[3:0]] <= mark_write_data;

    assign tail_banks[bank]  = marks[tail_destination[3:0]];
    assign sweep_banks[bank] = marks[mark_read_address[3:0]];
  end

  // Marks and ESNs are compared by the sign of their difference, which differs from serial_less
  // only at exactly half the range apart; the sweep keeps every mark far closer to the tail.
  function automatic logic at_or_below(input logic [31:0] lower, input logic [31:0] upper);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = upper - lower;
    return !difference[31];
  endfunction

  assign tail_covered = tail_bank_covers[tail_bank_q];

  always_ff @(posedge clk) begin
    if (newest_write) newest[newest_write_address] <= newest_write_data;
    newest_read            <= newest[newest_read_address_next];
    newest_written         <= newest_write;
    newest_written_address <= newest_write_address;
    newest_written_data    <= newest_write_data;
  end

  always_ff @(posedge clk) begin
    read_stage   <= issue;
    ram_stage    <= read_stage;
    decide_stage <= ram_stage;
    ram_data     <= ram_read;

    decide_from_last   <= decide_writes && decide_stage.slot == ram_stage.slot;
    decide_from_second <= last_valid && last_slot == ram_stage.slot;
    last_valid   <= decide_writes;
    last_slot    <= decide_stage.slot;
    last_entry   <= next_entry;
    second_entry <= last_entry;

    // Each bank's mark is compared with the tail in the RAM stage, and DECIDE chooses the
    // bank. The tail holds from the RAM stage of an advance to its DECIDE, since no advance
    // runs closer than three cycles, and no mark is written at the end of that RAM stage,
    // since an advance never follows a mark or another advance this closely.
    for (int bank = 0; bank < 4; bank++) tail_bank_covers[bank] <= at_or_below(tail, tail_banks[bank]);
    mark_read_address   <= read_stage.operation == OP_LOOKUP || read_stage.operation == OP_MARK
                           ? read_stage.destination : mark_sweep_next;
    newest_read_address <= newest_read_address_next;
    tail_bank_q        <= tail_destination[5:4];
    decide_slot_esn <= tail + 32'(SLOT_W'(ram_stage.slot - tail[SLOT_W-1:0]));

    // Request checks that need no entry are made here. The window is taken from the tail and
    // live count as they will be in DECIDE, except for an entry freed at the edge, which
    // DECIDE takes off with freed_q.
    decide_in_window     <= ram_window_offset < 32'(ram_live);
    decide_at_tail       <= ram_stage.esn == tail;
    decide_below_mark    <= !at_or_below(ram_stage.esn, ram_mark);
    decide_newest        <= ram_newest;
    decide_range_bad     <= ram_stage.first > ram_stage.last;
    decide_last_high     <= ram_stage.last[15:COUNT_W] != '0;
    freed_q              <= freed;

    // The entry checks of a lookup or advance against the bypassed versions are made here,
    // and against the RAM's in DECIDE. The tail does not move between an advance's RAM
    // stage and its DECIDE.
    checks_last   <= check_entry(next_entry, ram_stage);
    checks_second <= check_entry(last_entry, ram_stage);
    ram_pairs     <= compare_entry(ram_read, ram_stage);

    if (pipeline_reset) begin
      read_stage.operation   <= OP_BUBBLE;
      freed_q                <= 1'b0;
      ram_stage.operation    <= OP_BUBBLE;
      decide_stage.operation <= OP_BUBBLE;
      last_valid             <= 1'b0;
    end
  end

  function automatic compare_t compare_counts(input logic [COUNT_W-1:0] lower, input logic [COUNT_W-1:0] upper);
    compare_t result;
    logic [PAIRS-1:0] less, equal;
    logic [2*PAIRS-1:0] a, b;
    a = (2*PAIRS)'(lower);
    b = (2*PAIRS)'(upper);
    for (int pair = 0; pair < PAIRS; pair++) begin
      less[pair]  = a[2*pair +: 2] < b[2*pair +: 2];
      equal[pair] = a[2*pair +: 2] == b[2*pair +: 2];
    end
    result.less  = less;
    result.equal = equal;
    return result;
  endfunction

  function automatic logic joined_less(input compare_t pairs);
    logic [PAIRS-1:0] less, equal;
    logic result;
    less   = pairs.less;
    equal  = pairs.equal;
    result = 1'b0;
    for (int pair = 0; pair < PAIRS; pair++) result = less[pair] || equal[pair] && result;
    return result;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic pairs_t compare_entry(input entry_t candidate, input request_t asked);
  /* verilator lint_on UNUSEDSIGNAL */
    pairs_t result;
    compare_t settled_packets, sent_packets, tail_check;
    logic [2*TAG_PAIRS-1:0] tag, asked_tag;
    logic [TAG_PAIRS-1:0] tag_equal;
    tag       = (2*TAG_PAIRS)'({candidate.esn_check, candidate.destination});
    asked_tag = (2*TAG_PAIRS)'({asked.esn[SLOT_W +: ESN_CHECK_W], asked.destination});
    for (int pair = 0; pair < TAG_PAIRS; pair++) tag_equal[pair] = tag[2*pair +: 2] == asked_tag[2*pair +: 2];
    result.tag         = tag_equal;
    result.packets     = compare_counts(asked.last[COUNT_W-1:0], candidate.packets);
    result.sent        = compare_counts(asked.last[COUNT_W-1:0], candidate.sent);
    result.settled     = compare_counts(asked.last[COUNT_W-1:0], candidate.settled);
    settled_packets    = compare_counts(candidate.settled, candidate.packets);
    sent_packets       = compare_counts(candidate.sent, candidate.packets);
    tail_check         = compare_counts(candidate.esn_check, tail[SLOT_W +: ESN_CHECK_W]);
    result.all_settled = settled_packets.equal;
    result.all_sent    = sent_packets.equal;
    result.tail_tag    = tail_check.equal;
    result.no_reads    = {candidate.reads[READS_W-1:READS_W/2] == '0, candidate.reads[READS_W/2-1:0] == '0};
    result.released    = candidate.released;
    result.lost        = candidate.lost;
    result.none_sent   = {candidate.sent[COUNT_W-1:COUNT_W/2] == '0, candidate.sent[COUNT_W/2-1:0] == '0};
    result.settled_sent = compare_counts(candidate.settled, candidate.sent);
    return result;
  endfunction

  function automatic checks_t join_pairs(input pairs_t pairs);
    checks_t result;
    result.tag           = &pairs.tag;
    result.below_packets = joined_less(pairs.packets);
    result.below_sent    = joined_less(pairs.sent);
    result.below_settled = joined_less(pairs.settled);
    result.released      = pairs.released;
    result.lost          = pairs.lost;
    result.no_reads      = &pairs.no_reads;
    result.all_settled   = &pairs.all_settled;
    result.all_sent      = &pairs.all_sent;
    result.tail_tag      = &pairs.tail_tag;
    result.none_sent     = &pairs.none_sent;
    result.sent_unsettled = joined_less(pairs.settled_sent);
    return result;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic checks_t check_entry(input entry_t candidate, input request_t asked);
  /* verilator lint_on UNUSEDSIGNAL */
    checks_t result;
    result.tag           = candidate.esn_check == asked.esn[SLOT_W +: ESN_CHECK_W]
                           && candidate.destination == asked.destination;
    result.below_packets = asked.last[COUNT_W-1:0] < candidate.packets;
    result.below_sent    = asked.last[COUNT_W-1:0] < candidate.sent;
    result.below_settled = asked.last[COUNT_W-1:0] < candidate.settled;
    result.released      = candidate.released;
    result.lost          = candidate.lost;
    result.no_reads      = candidate.reads == '0;
    result.all_settled   = candidate.settled == candidate.packets;
    result.all_sent      = candidate.sent == candidate.packets;
    result.tail_tag      = candidate.esn_check == tail[SLOT_W +: ESN_CHECK_W];
    result.none_sent     = candidate.sent == '0;
    result.sent_unsettled = candidate.settled < candidate.sent;
    return result;
  endfunction

  // request checks in the RAM stage, with the mark and newest sent ESN written at this edge
  always_comb begin
    ram_window_offset = ram_stage.esn - tail;
    ram_live   = live_count + 13'(decide_stage.operation == OP_ALLOCATE);
    ram_mark   = mark_taken && decide_stage.destination == ram_stage.destination ? decide_stage.esn : mark_read;
    ram_newest = decide_stage.operation == OP_SENT && entry.destination == ram_stage.destination
                 ? decide_slot_esn : newest_seen;
  end

  // DECIDE
  logic known, range_known, released_request, advance_valid, accepted;
  logic [2:0] verdict;

  always_comb begin
    checks_ram = join_pairs(ram_pairs);
    entry = ram_data;
    decide_checks = checks_ram;
    if (decide_from_second) begin
      entry = second_entry;
      decide_checks = checks_second;
    end
    if (decide_from_last) begin
      entry = last_entry;
      decide_checks = checks_last;
    end
  end

  always_comb begin
    known = decide_in_window && !(freed_q && decide_at_tail) && decide_checks.tag;
    released_request = decide_checks.released || !decide_below_mark;

    range_known = known && !decide_range_bad && !decide_last_high && decide_checks.below_packets;

    // A gap range is checked for tag and range, release, sent, store loss, written and queue, in
    // that order. A whole event is checked the same way as the range from packet 0 to the last
    // one sent, without a range of its own. A fetch skips release, sent and queue, a recheck
    // keeps tag, range, release and store loss, and a probe only tag and release.
    verdict = VERDICT_ACCEPTED;
    case (decide_stage.mode)
      LOOKUP_RANGE:
        if (!range_known) verdict = VERDICT_UNKNOWN;
        else if (released_request) verdict = VERDICT_RELEASED;
        else if (!decide_checks.below_sent) verdict = VERDICT_UNWRITTEN;
        else if (decide_checks.lost) verdict = VERDICT_STORE_LOST;
        else if (!decide_checks.below_settled) verdict = VERDICT_UNWRITTEN;
        else if (decide_stage.queue_full) verdict = VERDICT_QUEUE_FULL;
      LOOKUP_FETCH:
        if (!range_known) verdict = VERDICT_UNKNOWN;
        else if (decide_checks.lost) verdict = VERDICT_STORE_LOST;
        else if (!decide_checks.below_settled) verdict = VERDICT_UNWRITTEN;
      LOOKUP_RECHECK:
        if (!range_known) verdict = VERDICT_UNKNOWN;
        else if (released_request) verdict = VERDICT_RELEASED;
        else if (decide_checks.lost) verdict = VERDICT_STORE_LOST;
      LOOKUP_WHOLE:
        if (!known) verdict = VERDICT_UNKNOWN;
        else if (released_request) verdict = VERDICT_RELEASED;
        else if (decide_checks.none_sent) verdict = VERDICT_UNWRITTEN;
        else if (decide_checks.lost) verdict = VERDICT_STORE_LOST;
        else if (decide_checks.sent_unsettled) verdict = VERDICT_UNWRITTEN;
        else if (decide_stage.queue_full) verdict = VERDICT_QUEUE_FULL;
      default:
        if (!known) verdict = VERDICT_UNKNOWN;
        else if (released_request) verdict = VERDICT_RELEASED;
    endcase

    // the read count follows an accepted range, whole event or fetch, as one product
    accepted = !decide_checks.lost
               && (range_known && decide_checks.below_settled
                   && (decide_stage.mode == LOOKUP_FETCH
                       || (decide_stage.mode == LOOKUP_RANGE && !released_request && decide_checks.below_sent
                           && !decide_stage.queue_full))
                   || decide_stage.mode == LOOKUP_WHOLE && known && !released_request && !decide_checks.none_sent
                      && !decide_checks.sent_unsettled && !decide_stage.queue_full);

    // tail advance: the entry at the tail, released, no read, every packet settled and sent
    advance_valid  = live_count != '0 && decide_checks.tail_tag;
    freed          = decide_stage.operation == OP_ADVANCE && advance_valid
                     && (decide_checks.released || tail_covered)
                     && decide_checks.no_reads && decide_checks.all_settled && decide_checks.all_sent;
    mark_taken     = decide_stage.operation == OP_MARK && decide_below_mark
                     && (decide_stage.forced || at_or_below(decide_stage.esn, decide_newest));

    next_entry = entry;
    case (decide_stage.operation)
      OP_ALLOCATE: begin
        next_entry.esn_check   = decide_stage.esn[SLOT_W +: ESN_CHECK_W];
        next_entry.destination = decide_stage.destination;
        next_entry.base_half   = decide_stage.base_half;
        next_entry.packets     = decide_stage.packets;
        next_entry.stride_half = decide_stage.stride_half;
        next_entry.last_half   = '0;
        next_entry.settled     = '0;
        next_entry.sent        = '0;
        next_entry.released    = 1'b0;
        next_entry.lost        = 1'b0;
        next_entry.reads       = '0;
      end
      OP_CLOSE:     next_entry.last_half = decide_stage.last_half;
      OP_WRITTEN:   next_entry.settled = entry.settled + 1'b1;
      OP_LOST: begin
        next_entry.settled = entry.settled + 1'b1;
        next_entry.lost    = 1'b1;
      end
      OP_SENT:      next_entry.sent = entry.sent + 1'b1;
      OP_LOOKUP:    if (accepted) next_entry.reads = entry.reads + 1'b1;
      OP_READ_DONE: if (entry.reads != '0) next_entry.reads = entry.reads - 1'b1;
      OP_RELEASE:   if (known) next_entry.released = 1'b1;
      default: ;
    endcase
  end

  // mark and newest-sent writes: DECIDE first, else the sweep raises its destination to the tail
  always_comb begin
    mark_write         = 1'b0;
    mark_write_address = mark_sweep;
    mark_write_data    = tail_minus_one;
    if (initializing) begin
      mark_write = 1'b1;
      mark_write_data = config_in.first_esn - 1'b1;
    end else if (mark_taken) begin
      mark_write         = 1'b1;
      mark_write_address = decide_stage.destination;
      mark_write_data    = decide_stage.esn;
    end else if (mark_sweep_write) begin
      mark_write = !at_or_below(tail_minus_one, mark_sweep_value);
      mark_write_address = mark_sweep;
    end

    newest_write         = 1'b0;
    newest_write_address = newest_sweep;
    newest_write_data    = tail_minus_one;
    if (initializing) begin
      newest_write = 1'b1;
      newest_write_data = config_in.first_esn - 1'b1;
    end else if (decide_stage.operation == OP_SENT) begin
      newest_write         = 1'b1;
      newest_write_address = entry.destination;
      newest_write_data    = decide_slot_esn;
    end else if (newest_sweep_write)
      newest_write = !at_or_below(tail_minus_one, newest_sweep_value);
  end

  assign tail_esn = tail;

  always_ff @(posedge clk) begin
    lookup_result_valid <= decide_stage.operation == OP_LOOKUP;
    lookup_verdict      <= verdict;
    lookup_base         <= {entry.base_half, 1'b0};
    lookup_stride       <= 9'({entry.stride_half, 1'b0});
    lookup_packets      <= 16'(entry.packets);
    lookup_last_words   <= 9'({entry.last_half, 1'b0});
    lookup_sent         <= 16'(entry.sent);

    live_count <= live_count + 13'(decide_stage.operation == OP_ALLOCATE) - 13'(freed);

    // sweep: read, then raise and step on, or read the same destination again
    mark_sweep_value   <= mark_read;
    newest_sweep_value <= newest_seen;
    mark_sweep_stale   <= mark_write && mark_write_address == mark_sweep;
    newest_sweep_stale <= newest_write && newest_write_address == newest_sweep;
    mark_sweep   <= mark_sweep_next;
    newest_sweep <= newest_sweep_next;
    mark_sweep_pending   <= !initializing && !mark_sweep_write && mark_sweep_read;
    newest_sweep_pending <= !initializing && !newest_sweep_write && newest_sweep_read;

    // Marks are loaded with the tail after reset and after a new first ESN on an empty index.
    if (initializing) begin
      initialize_count <= initialize_count + 1'b1;
      initializing     <= initialize_count != 7'(DESTINATIONS - 1);
    end else if (config_in.load_first && index_used == '0) begin
      initialize_count <= '0;
      initializing     <= 1'b1;
      mark_sweep       <= '0;
      newest_sweep     <= '0;
      mark_sweep_pending   <= 1'b0;
      newest_sweep_pending <= 1'b0;
    end

    if (pipeline_reset) begin
      lookup_result_valid <= 1'b0;
      live_count          <= '0;
      initialize_count    <= '0;
      initializing        <= 1'b1;
      mark_sweep          <= '0;
      newest_sweep        <= '0;
      mark_sweep_pending  <= 1'b0;
      newest_sweep_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (pipeline_reset || initializing) begin
      tail           <= config_in.first_esn;
      tail_minus_one <= config_in.first_esn - 1'b1;
    end else if (freed) begin
      tail           <= tail + 1'b1;
      tail_minus_one <= tail;
    end

  // The store tail follows the base of the tail entry each time an advance reads it, and the
  // head once the last live entry leaves. It moves a cycle after the decision, which only delays
  // the room it frees.
  logic advance_seen, last_freed;
  logic [STORE_ADDR_W-1:0] tail_base;

  always_ff @(posedge clk) begin
    advance_seen <= decide_stage.operation == OP_ADVANCE && advance_valid;
    last_freed   <= freed && live_count == 13'd1;
    tail_base    <= {entry.base_half, 1'b0};
    if (last_freed) store_tail <= head;
    else if (advance_seen)
      store_tail <= {store_tail[POINTER_W-1] ^ (tail_base < store_tail[STORE_ADDR_W-1:0]), tail_base};

    if (allocate_reset) begin
      advance_seen <= 1'b0;
      last_freed   <= 1'b0;
      store_tail   <= {1'b0, RESET_ADDRESS & ~STORE_ADDR_W'(1)};
    end
  end

  // occupancy and allocation readiness
  // The next base and the room it needs follow the head two cycles behind it, and allocation
  // waits until they have caught up.
  logic [POINTER_W-1:0] room_needed;
  assign room_needed = room_end_q - store_tail;

  always_ff @(posedge clk) begin
    next_base_q <= next_base;
    room_end_q  <= next_base_q + POINTER_W'(MAX_REGION_WORDS);
  end

  always_ff @(posedge clk) begin
    index_used <= index_used + 13'(allocate) - 13'(freed_q);
    index_occupied <= index_used != '0;
    store_used <= head - store_tail;

    // ready drops for the cycle after an allocation, before open is seen
    head_quiet       <= allocate || close_now ? '0 : {head_quiet[1:0], 1'b1};
    ready_registered <= !allocate && !open && !initializing && head_quiet[2]
                        && index_used < 13'(INDEX_ENTRIES) && room_needed <= STORE_SIZE;
    allocate_base    <= next_base_q[STORE_ADDR_W-1:0];

    stall    <= index_used >= config_in.stall_index_level || store_used >= config_in.stall_store_level;
    throttle <= index_used >= config_in.throttle_index_level || store_used >= config_in.throttle_store_level;

    if (allocate_reset) begin
      index_used       <= '0;
      index_occupied   <= 1'b0;
      store_used       <= '0;
      ready_registered <= 1'b0;
      head_quiet       <= '0;
      stall            <= 1'b0;
      throttle         <= 1'b0;
    end
  end

endmodule
