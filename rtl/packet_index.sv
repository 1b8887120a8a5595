// Packet index and release tracker
//
// The index is a ring of 4,096 entries in EBR, one per stored event at slot ESN mod 4096, and the
// store is a ring of 2M words whose head moves when an event is closed. An event is allocated only
// when a slot is free and the store has room for the largest possible region, so the segmenter
// never waits once it has started. Written and sent packets are counted per slot in two tables of
// their own, so both can be counted in the same cycle. The tail stays where it is until releases
// are tracked, so store and index only fill.
module packet_index
  import evb_pkg::*;
#(
  parameter logic [STORE_ADDR_W-1:0] RESET_ADDRESS = '0   // store head and tail after reset
) (
  input  logic clk,
  input  logic reset,
  /* verilator lint_off UNUSEDSIGNAL */  // only the stall and throttle levels are used here
  input  evb_config_t config_in,
  /* verilator lint_on UNUSEDSIGNAL */

  // allocation at event start, from the segmenter
  output logic allocate_ready,               // index and store have room for the largest event
  input  logic allocate_valid,
  /* verilator lint_off UNUSEDSIGNAL */  // slot and check bits only
  input  logic [31:0] allocate_esn,
  /* verilator lint_on UNUSEDSIGNAL */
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
  output logic throttle                      // at the throttle levels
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
  localparam int POINTER_W        = STORE_ADDR_W + 1;   // address and lap

  localparam logic [POINTER_W-1:0] STORE_SIZE = POINTER_W'(STORE_WORDS);

  // Entry fields fixed at allocation, plus the last-packet length from the close. Base, stride
  // and last-packet length are even, so their halves are kept. The slot gives ESN[11:0] and the
  // ring position gives the rest; esn_check keeps ESN[18:12] as a cross-check for lookups.
  typedef struct packed {
    logic [ESN_CHECK_W-1:0] esn_check;
    logic [DEST_W-1:0] destination;
    logic [STORE_ADDR_W-2:0] base_half;
    logic [COUNT_W-1:0] packets;
    logic [HALF_STRIDE_W-1:0] stride_half;
    logic [HALF_STRIDE_W-1:0] last_half;
  } entry_t;

  /* verilator lint_off UNUSEDSIGNAL */  // no reader until gap lookup and tail advance are built
  (* no_rw_check *) entry_t entries [INDEX_ENTRIES];
  /* verilator lint_on UNUSEDSIGNAL */

  // store ring pointers, lap in the top bit
  logic [POINTER_W-1:0] head, tail;
  logic [POINTER_W-1:0] next_base, room_end;
  logic wrap_before_next;

  always_comb begin
    wrap_before_next = 22'(head[STORE_ADDR_W-1:0]) + 22'(MAX_REGION_WORDS) > 22'(STORE_WORDS);
    next_base = wrap_before_next ? {~head[POINTER_W-1], {STORE_ADDR_W{1'b0}}} : head;
    room_end  = next_base + POINTER_W'(MAX_REGION_WORDS);
  end

  // open event
  logic open, close_pending;
  logic [SLOT_W-1:0] open_slot;
  entry_t open_entry;
  logic [POINTER_W-1:0] open_base;
  logic [STORE_ADDR_W-1:0] open_close_end;
  logic [COUNT_W-1:0] multiplier;
  logic [PRODUCT_W-1:0] multiplicand, last_offset;
  logic product_done;
  logic [POINTER_W-1:0] region_end, new_head;
  /* verilator lint_off UNUSEDSIGNAL */  // bit 0 is zero, stored packets are even
  logic [HALF_STRIDE_W:0] last_words;
  /* verilator lint_on UNUSEDSIGNAL */
  logic written_clear_pending, sent_clear_pending;

  logic ready_registered;
  assign allocate_ready = ready_registered && !reset;
  wire allocate = allocate_valid && allocate_ready;
  wire close_now = close_pending && product_done;

  // region end; a region ending exactly at the top of the store shows as 0
  always_comb begin
    region_end = open_close_end == '0 ? STORE_SIZE : {1'b0, open_close_end};
    last_words = region_end[HALF_STRIDE_W:0] - open_base[HALF_STRIDE_W:0] - last_offset[HALF_STRIDE_W:0];
    new_head   = {open_base[POINTER_W-1], {STORE_ADDR_W{1'b0}}} + region_end + POINTER_W'(region_end[0]);
  end

  // allocate and close
  always_ff @(posedge clk)
    if (reset) begin
      head          <= {1'b0, RESET_ADDRESS & ~STORE_ADDR_W'(1)};
      tail          <= {1'b0, RESET_ADDRESS & ~STORE_ADDR_W'(1)};
      open          <= 1'b0;
      close_pending <= 1'b0;
      product_done  <= 1'b0;
    end else begin
      if (allocate) begin
        open                   <= 1'b1;
        open_slot              <= allocate_esn[SLOT_W-1:0];
        open_base              <= next_base;
        head                   <= next_base;
        open_entry.esn_check   <= allocate_esn[SLOT_W +: ESN_CHECK_W];
        open_entry.destination <= allocate_destination;
        open_entry.base_half   <= next_base[STORE_ADDR_W-1:1];
        open_entry.packets     <= COUNT_W'(allocate_packets);
        open_entry.stride_half <= allocate_stride[HALF_STRIDE_W:1];
        open_entry.last_half   <= '0;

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
        close_pending         <= 1'b0;
        open                  <= 1'b0;
        head                  <= new_head;
        open_entry.last_half  <= last_words[HALF_STRIDE_W:1];
      end
    end

  // entry table: written at allocation and again with the last-packet length at the close
  logic entry_write;
  entry_t entry_data;

  always_comb begin
    entry_write = allocate || close_now;
    entry_data  = open_entry;
    if (allocate) begin
      entry_data.esn_check   = allocate_esn[SLOT_W +: ESN_CHECK_W];
      entry_data.destination = allocate_destination;
      entry_data.base_half   = next_base[STORE_ADDR_W-1:1];
      entry_data.packets     = COUNT_W'(allocate_packets);
      entry_data.stride_half = allocate_stride[HALF_STRIDE_W:1];
      entry_data.last_half   = '0;
    end else entry_data.last_half = last_words[HALF_STRIDE_W:1];
  end

  always_ff @(posedge clk)
    if (entry_write) entries[allocate ? allocate_esn[SLOT_W-1:0] : open_slot] <= entry_data;

  // Packet counts; the flag bit is store-lost for writes and released for sends. Lookups are
  // left unconnected until the gap lookup and the tail use them.
  /* verilator lint_off PINCONNECTEMPTY */
  index_counter_table #(.COUNT_W(COUNT_W)) written_table (
    .clk, .reset,
    .increment_valid(written_valid), .increment_slot(written_slot),
    .clear_valid(allocate), .clear_slot(allocate_esn[SLOT_W-1:0]),
    .clear_pending(written_clear_pending),
    .lookup_valid(1'b0), .lookup_ready(), .lookup_slot('0), .result_valid(), .result()
  );

  index_counter_table #(.COUNT_W(COUNT_W)) sent_table (
    .clk, .reset,
    .increment_valid(sent_valid), .increment_slot(sent_slot),
    .clear_valid(allocate), .clear_slot(allocate_esn[SLOT_W-1:0]),
    .clear_pending(sent_clear_pending),
    .lookup_valid(1'b0), .lookup_ready(), .lookup_slot('0), .result_valid(), .result()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // occupancy and allocation readiness
  logic [POINTER_W-1:0] room_needed;
  assign room_needed = room_end - tail;

  always_ff @(posedge clk)
    if (reset) begin
      index_used     <= '0;
      store_used     <= '0;
      ready_registered <= 1'b0;
      stall          <= 1'b0;
      throttle       <= 1'b0;
    end else begin
      index_used <= index_used + 13'(allocate);
      store_used <= head - tail;

      // ready drops for the cycle after an allocation, before open is seen
      ready_registered <= !allocate && !open && !written_clear_pending && !sent_clear_pending
                          && index_used < 13'(INDEX_ENTRIES) && room_needed <= STORE_SIZE;
      allocate_base    <= next_base[STORE_ADDR_W-1:0];

      stall    <= index_used >= config_in.stall_index_level || store_used >= config_in.stall_store_level;
      throttle <= index_used >= config_in.throttle_index_level || store_used >= config_in.throttle_store_level;
    end

endmodule
