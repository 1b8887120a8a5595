// Per-destination credit, direct-queue and deferral counts
//
// The counts behind direct_allowed and the deferred cursor are kept per destination in
// distributed RAM, and the credit limits and handed counts in block RAMs. One operation a cycle
// is chosen. Its counts are read into registers in the next cycle and changed and written back
// in the one after, with the counts just written forwarded to an operation on the same
// destination. The flags are taken from the new counts as they are written, and the flag
// vectors and direct_allowed a cycle later.
module credit_engine
  import evb_pkg::*;
#(
  parameter int PACKET_W = 7
) (
  input  logic clk,
  input  logic reset,
  input  logic [DESTINATIONS-1:0] enabled,       // enabled, port below 6
  input  logic [DESTINATIONS-1:0] same_port,     // table port is the port of the last fresh frame

  input  logic fresh_valid,
  input  fresh_frame_t fresh_frame,

  input  logic sent_valid,
  input  logic [DEST_W-1:0] sent_destination,
  input  frame_class_t sent_class,

  // cursor steps and deferred drops
  input  logic step_valid,
  output logic step_ready,
  input  logic [DEST_W-1:0] step_destination,
  input  logic step_pass,                        // one deferred frame fetched or skipped
  input  logic step_fetch,                       // it went to the framer
  input  logic step_charge,                      // it counts against credit
  input  logic step_drop,                        // a fetched frame was dropped by the framer
  input  logic [SLOT_W-1:0] step_cursor_slot,
  input  logic [PACKET_W-1:0] step_cursor_packet,

  input  logic credit_valid,
  output logic credit_ready,
  input  logic [DEST_W-1:0] credit_destination,
  input  logic [31:0] credit_limit,

  output logic [DESTINATIONS-1:0] direct_allowed,
  output logic [DESTINATIONS-1:0] fetch_open,    // credit left and no frame in a direct queue
  output logic [DESTINATIONS-1:0] pending,       // deferred frames left to fetch
  output logic [DESTINATIONS-1:0] deferred,      // deferred frames left to fetch or in flight
  output logic [DESTINATIONS-1:0] idle,          // no frame in a direct queue or in flight
  output logic [DEFERRED_W-1:0] pending_events,  // events with deferred frames left to fetch

  input  logic [DEST_W-1:0] cursor_destination,
  output logic [SLOT_W-1:0] cursor_slot,
  output logic [PACKET_W-1:0] cursor_packet,
  input  logic status_request,
  input  logic [DEST_W-1:0] status_destination,
  output logic status_valid,                     // both counts read since the request rose
  output logic [31:0] status_handed,             // fresh frames sent or passed
  output logic [31:0] status_limit
);

  // A stored packet takes at least 12 words, so the store holds fewer than 2^18 frames.
  localparam int PENDING_W  = 18;
  localparam int INFLIGHT_W = 5;
  localparam int DIRECT_W   = 8;
  localparam int SENT_DEPTH = 16;

  typedef struct packed {
    logic [31:0] remaining;                      // limit minus frames charged
    logic [DIRECT_W-1:0] direct;                 // frames in a direct queue
    logic [PENDING_W-1:0] pending;
    logic [INFLIGHT_W-1:0] inflight;
  } counts_t;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [PACKET_W-1:0] packet;
  } cursor_t;

  // start-up clear
  logic initializing;
  logic [DEST_W-1:0] init_index;

  always_ff @(posedge clk)
    if (reset) begin
      initializing <= 1'b1;
      init_index   <= '0;
    end else if (initializing) begin
      init_index <= init_index + 1'b1;
      if (init_index == DEST_W'(DESTINATIONS - 1))
        initializing <= 1'b0;
    end

  // Sent frames can come every cycle with no ready, so they wait in a FIFO. The engine serves
  // them ahead of everything but fresh frames, which come at most every fifth cycle. A frame
  // dropped by a port reset counts as handed to the port, as in the index.
  //
  // The FIFO has no overflow check, because it cannot fill. Every frame has at least five beats.
  // A port reads its direct queue at one beat in four cycles, and the service stream and the
  // segmenter carry one beat a cycle, so in n cycles at most 0.3n + 6 direct frames leave the
  // queues, 0.2n + 1 service frames and 0.2n + 1 dropped fresh frames are reported, besides the
  // ten reports that the scheduler and this input can hold. With n - (0.2n + 1) served, the
  // FIFO grows by at most 19 - 0.1n in any n cycles, and never by more than the 0.2n + 1 fresh
  // frames, which keeps it at 13 or fewer. The unit testbench checks it on every run.
  logic [DEST_W:0] sent_entry;
  (* ram_style = "distributed" *) logic [DEST_W:0] sent_memory [SENT_DEPTH];
  logic [$clog2(SENT_DEPTH):0] sent_write, sent_read;
  logic sent_waiting, sent_take, sent_any;

  always_ff @(posedge clk) begin
    sent_any   <= sent_valid && !reset && (sent_class == FRAME_DIRECT || sent_class == FRAME_DEFERRED);
    sent_entry <= {sent_class == FRAME_DEFERRED, sent_destination};
  end

  always_ff @(posedge clk)
    if (sent_any)
      sent_memory[sent_write[$clog2(SENT_DEPTH)-1:0]] <= sent_entry;

  always_ff @(posedge clk)
    if (reset) begin
      sent_write <= '0;
      sent_read  <= '0;
    end else begin
      if (sent_any)
        sent_write <= sent_write + 1'b1;
      if (sent_take)
        sent_read <= sent_read + 1'b1;
    end

  assign sent_waiting = sent_write != sent_read;

  logic [DEST_W:0] sent_head;
  assign sent_head = sent_memory[sent_read[$clog2(SENT_DEPTH)-1:0]];

  // Credit messages: the limit only rises, and the rise goes to the engine as a delta. The
  // limits are in a block RAM, whose old limit comes two cycles after the message is taken.
  // The difference is registered before the compare, and one message at a time is in these
  // four steps, so a read never misses the write of the message before.
  logic credit_accept, credit_read, credit_fetch, credit_compare, credit_held, credit_take;
  logic [DEST_W-1:0] credit_read_destination, fetch_destination, compare_destination, credit_held_destination;
  logic [31:0] credit_read_limit, fetch_limit, limit_old, compare_limit, compare_delta, credit_delta;
  logic limit_raised;

  assign credit_ready  = !credit_read && !credit_fetch && !credit_compare && !credit_held && !initializing && !reset;
  assign credit_accept = credit_valid && credit_ready;

  // A status notice reads its limit in any cycle that takes no credit message and writes no
  // limit, because a read of the address being written is undefined.
  logic status_limit_read, status_limit_fetch, status_limit_taken;

  block_ram #(.WIDTH(32), .DEPTH(DESTINATIONS)) limit_memory (
    .clk,
    .write_enable(initializing || limit_raised),
    .write_address(initializing ? init_index : compare_destination),
    .write_data(initializing ? 32'd0 : compare_limit),
    .read_enable(1'b1), .read_address(credit_accept ? credit_destination : status_destination),
    .read_data(limit_old));

  always_ff @(posedge clk) begin
    if (credit_accept) begin
      credit_read_destination <= credit_destination;
      credit_read_limit       <= credit_limit;
    end
    credit_read  <= credit_accept;
    credit_fetch <= credit_read && !reset;
    fetch_destination <= credit_read_destination;
    fetch_limit       <= credit_read_limit;

    status_limit_read  <= status_request && !credit_accept && !limit_raised && !initializing;
    status_limit_fetch <= status_request && status_limit_read;
    if (status_limit_fetch)
      status_limit <= limit_old;
    status_limit_taken <= status_request && (status_limit_taken || status_limit_fetch);
  end

  always_ff @(posedge clk) begin
    credit_compare      <= credit_fetch && !reset;
    compare_destination <= fetch_destination;
    compare_limit       <= fetch_limit;
    compare_delta       <= fetch_limit - limit_old;
  end

  assign limit_raised = credit_compare && compare_delta != '0 && !compare_delta[31];

  always_ff @(posedge clk) begin
    if (limit_raised) begin
      credit_held             <= 1'b1;
      credit_held_destination <= compare_destination;
      credit_delta            <= compare_delta;
    end else if (credit_take)
      credit_held <= 1'b0;

    if (reset)
      credit_held <= 1'b0;
  end

  // One operation a cycle: fresh frames first, then sent frames, cursor steps and credit
  // rises. A fresh frame is taken straight from the port so that direct_allowed follows it in
  // four cycles.
  typedef struct packed {
    logic [DEST_W-1:0] destination;
    logic [31:0] remaining_add;
    logic direct_up, direct_down;
    logic pending_up, pending_down;
    logic inflight_up, inflight_down;
    logic handed_up;
    logic cursor_start;                          // first deferred frame sets the cursor if none is left
    logic cursor_step;
    cursor_t cursor;
  } operation_t;

  logic fresh_take, step_take;
  logic operation_valid;
  operation_t chosen, operation;

  always_comb begin
    fresh_take  = fresh_valid && !initializing && !reset;
    sent_take   = sent_waiting && !fresh_take && !initializing;
    step_take   = step_valid && !fresh_take && !sent_waiting && !initializing;
    credit_take = credit_held && !fresh_take && !sent_waiting && !step_valid && !initializing;

    chosen               = '0;
    chosen.destination   = credit_held_destination;
    chosen.remaining_add = credit_delta;
    chosen.cursor.slot   = step_cursor_slot;
    chosen.cursor.packet = step_cursor_packet;
    if (fresh_take) begin
      chosen.destination   = fresh_frame.destination;
      chosen.remaining_add = fresh_frame.deferred ? 32'd0 : '1;
      chosen.direct_up     = !fresh_frame.deferred;
      chosen.pending_up    = fresh_frame.deferred;
      chosen.cursor_start  = fresh_frame.deferred;
      chosen.cursor.slot   = fresh_frame.esn[SLOT_W-1:0];
      chosen.cursor.packet = fresh_frame.packet[PACKET_W-1:0];
    end else if (sent_take) begin
      chosen.destination   = sent_head[DEST_W-1:0];
      chosen.remaining_add = '0;
      chosen.handed_up     = 1'b1;
      chosen.inflight_down = sent_head[DEST_W];
      chosen.direct_down   = !sent_head[DEST_W];
    end else if (step_take) begin
      chosen.destination   = step_destination;
      chosen.remaining_add = step_charge ? '1 : 32'd0;
      chosen.pending_down  = step_pass;
      chosen.cursor_step   = step_pass;
      chosen.inflight_up   = step_fetch;
      chosen.inflight_down = step_drop;
      chosen.handed_up     = (step_pass && !step_fetch) || step_drop;
    end
  end

  assign step_ready = step_take;

  // read, change and write back the counts of one destination
  (* ram_style = "distributed" *) counts_t counts_memory [DESTINATIONS];
  (* ram_style = "distributed" *) cursor_t cursor_memory [DESTINATIONS];

  // The counts are read into registers a cycle after the choice and changed and written back
  // in the cycle after that. An operation that follows one on the same destination takes the
  // counts just written, because the RAM read missed them.
  logic change_valid, forward_counts;
  operation_t change;
  counts_t counts_read, counts, counts_new, written_counts;

  always_ff @(posedge clk) begin
    operation_valid <= (fresh_take || sent_take || step_take || credit_take) && !reset;
    operation       <= chosen;

    change_valid    <= operation_valid && !reset;
    change          <= operation;
    counts_read     <= counts_memory[operation.destination];
    forward_counts  <= change_valid && change.destination == operation.destination;
  end

  always_comb begin
    counts                = forward_counts ? written_counts : counts_read;
    counts_new.remaining  = counts.remaining + change.remaining_add;
    counts_new.direct     = counts.direct + DIRECT_W'(change.direct_up) - DIRECT_W'(change.direct_down);
    counts_new.pending    = counts.pending + PENDING_W'(change.pending_up) - PENDING_W'(change.pending_down);
    counts_new.inflight   = counts.inflight + INFLIGHT_W'(change.inflight_up) - INFLIGHT_W'(change.inflight_down);
  end

  always_ff @(posedge clk)
    written_counts <= counts_new;

  // A destination fetches in order and stays deferred until nothing is left, so an event has
  // deferred frames left exactly while its last packet is pending. Whether the frame is its
  // event's last is registered beside the choice, out of its path, and the cursor marks a step
  // past the last packet with the end marker (all ones).
  logic fresh_last, step_last, event_up, event_down;

  always_ff @(posedge clk) begin
    fresh_last <= fresh_frame.packet + 16'd1 == fresh_frame.packets;
    step_last  <= &step_cursor_packet;
    event_up   <= operation.pending_up && fresh_last;
    event_down <= operation.pending_down && step_last;
  end

  always_ff @(posedge clk)
    if (reset)
      pending_events <= '0;
    else if (change_valid)
      pending_events <= pending_events + DEFERRED_W'(event_up) - DEFERRED_W'(event_down);

  always_ff @(posedge clk)
    if (initializing)
      counts_memory[init_index] <= '0;
    else if (change_valid)
      counts_memory[change.destination] <= counts_new;

  // The handed counts are only read for status notices, so they have a pipeline and a block
  // RAM of their own. A count comes two cycles after its read and is written back in that
  // cycle. It takes the two writes that its read missed from registers, the later one first.
  // A status notice reads in any cycle without a handed frame, the same way.
  logic handed_up, handed_wait_up, handed_wait_status, handed_change, handed_take_status;
  logic [DEST_W-1:0] handed_wait_destination, handed_destination, handed_last_destination;
  logic handed_last, handed_older, handed_last_valid;
  logic [31:0] handed_read, handed, handed_new, handed_last_value, handed_older_value;

  assign handed_up = operation_valid && operation.handed_up;

  block_ram #(.WIDTH(32), .DEPTH(DESTINATIONS)) handed_memory (
    .clk,
    .write_enable(initializing || handed_change),
    .write_address(initializing ? init_index : handed_destination),
    .write_data(initializing ? 32'd0 : handed_new),
    .read_enable(1'b1), .read_address(handed_up ? operation.destination : status_destination),
    .read_data(handed_read));

  always_ff @(posedge clk) begin
    handed_wait_up          <= handed_up && !reset;
    handed_wait_status      <= !handed_up && status_request;
    handed_wait_destination <= handed_up ? operation.destination : status_destination;

    handed_change      <= handed_wait_up && !reset;
    handed_take_status <= handed_wait_status && status_request;
    handed_destination <= handed_wait_destination;
    handed_last        <= handed_change && handed_destination == handed_wait_destination;
    handed_older       <= handed_last_valid && handed_last_destination == handed_wait_destination;

    handed_last_valid       <= handed_change && !reset;
    handed_last_destination <= handed_destination;
    handed_last_value       <= handed_new;
    handed_older_value      <= handed_last_value;
  end

  always_comb begin
    handed = handed_read;
    if (handed_last)
      handed = handed_last_value;
    else if (handed_older)
      handed = handed_older_value;
    handed_new = handed + 32'd1;
  end

  logic status_handed_taken;

  always_ff @(posedge clk) begin
    if (handed_take_status)
      status_handed <= handed;
    status_handed_taken <= status_request && (status_handed_taken || handed_take_status);
  end

  assign status_valid = status_limit_taken && status_handed_taken;

  // The cursor is written a cycle later, from registers. The cursor reads it only after the
  // pending flag of the same operation is up, which is no sooner.
  logic cursor_write;
  logic [DEST_W-1:0] cursor_write_destination;
  cursor_t cursor_write_value;

  always_ff @(posedge clk) begin
    cursor_write             <= change_valid && !reset &&
                                (change.cursor_step || (change.cursor_start && counts.pending == '0));
    cursor_write_destination <= change.destination;
    cursor_write_value       <= change.cursor;
  end

  always_ff @(posedge clk)
    if (cursor_write)
      cursor_memory[cursor_write_destination] <= cursor_write_value;

  assign {cursor_slot, cursor_packet} = cursor_memory[cursor_destination];

  // The destination's own flags are taken from the new counts as they are written, and the
  // vectors and direct_allowed a cycle later, because the vectors fan out across the unit.
  // direct_allowed then follows a fresh frame in four cycles, still ahead of the next decision,
  // which comes at least five cycles after the report. Each vector keeps the combination of
  // counts that its users need, so that no per-destination logic combines them again.
  logic [DESTINATIONS-1:0] flag_select;
  logic flag_credit_ok, flag_direct_empty, flag_pending, flag_deferred, flag_in_flight;
  logic flag_any_port, flag_same_port;

  always_ff @(posedge clk) begin
    flag_select       <= change_valid && !reset ? DESTINATIONS'(1) << change.destination : '0;
    flag_credit_ok    <= counts_new.remaining != '0 && !counts_new.remaining[31];
    flag_direct_empty <= counts_new.direct == '0;
    flag_pending      <= counts_new.pending != '0;
    flag_deferred     <= counts_new.pending != '0 || counts_new.inflight != '0;
    flag_in_flight    <= counts_new.inflight != '0;
  end

  // direct frames allowed whatever the port, and while the table port is the last fresh port
  logic [DESTINATIONS-1:0] any_port, same_port_ok;
  logic [DESTINATIONS-1:0] any_port_next, same_port_next;

  assign flag_any_port  = flag_credit_ok && !flag_deferred && flag_direct_empty;
  assign flag_same_port = flag_credit_ok && !flag_deferred;

  always_comb
    for (int d = 0; d < DESTINATIONS; d++) begin
      any_port_next[d]  = flag_select[d] ? flag_any_port : any_port[d];
      same_port_next[d] = flag_select[d] ? flag_same_port : same_port_ok[d];
    end

  always_ff @(posedge clk)
    if (reset) begin
      fetch_open     <= '0;
      pending        <= '0;
      deferred       <= '0;
      idle           <= '1;
      any_port       <= '0;
      same_port_ok   <= '0;
      direct_allowed <= '0;
    end else begin
      for (int d = 0; d < DESTINATIONS; d++)
        if (flag_select[d]) begin
          fetch_open[d] <= flag_credit_ok && flag_direct_empty;
          pending[d]    <= flag_pending;
          deferred[d]   <= flag_deferred;
          idle[d]       <= flag_direct_empty && !flag_in_flight;
        end
      any_port       <= any_port_next;
      same_port_ok   <= same_port_next;
      direct_allowed <= enabled & (any_port_next | (same_port_next & same_port));
    end

endmodule
