// Resend, credit and deferral unit
//
// Valid control messages arrive as items. Gap ranges and whole events are looked up in the index
// and queued for resend or refused in one notice per message, releases go to the index, and
// credit limits go to the credit engine, which also keeps the deferral counts and drives
// direct_allowed. Two sequencers share the index lookups, the event table and the framer. The
// resend issuer sends the first packet of the oldest new message first and then serves the queues
// round robin one packet at a time, and the deferred cursor walks each deferred destination's
// events in order, as well as a silent destination's events for its status notice.
module resend_credit
  import evb_pkg::*;
  import framer_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  evb_config_t config_in,
  input  logic table_write_valid,
  input  table_write_t table_write,

  // control messages from the six MAC RX FIFOs (UDP payloads, 8 bytes a beat)
  input  logic [PORTS-1:0] message_valid,
  output logic [PORTS-1:0] message_ready,
  input  logic [PORTS-1:0][63:0] message_data,
  input  logic [PORTS-1:0] message_last,
  input  logic [PORTS-1:0][2:0] message_last_bytes,
  input  logic [PORTS-1:0][31:0] message_source_ip,

  // fresh frames
  output logic [DESTINATIONS-1:0] direct_allowed,
  input  logic fresh_valid,
  input  fresh_frame_t fresh_frame,

  // frames leaving through the scheduler
  input  logic sent_valid,
  input  logic sent_dropped,
  /* verilator lint_off UNUSEDSIGNAL */  // the destination and class say enough
  input  logic [SLOT_W-1:0] sent_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DEST_W-1:0] sent_destination,
  input  frame_class_t sent_class,

  // frames into and out of each MAC, for destinations that change port
  input  logic [PORTS-1:0] port_frame_entered,
  input  logic [PORTS-1:0] port_frame_left,
  input  logic [PORTS-1:0] port_reset,

  // packet index
  output logic lookup_valid,
  input  logic lookup_ready,
  output lookup_mode_t lookup_mode,
  output logic [31:0] lookup_esn,
  output logic [DEST_W-1:0] lookup_destination,
  output logic [15:0] lookup_first,
  output logic [15:0] lookup_last,
  output logic lookup_queue_full,
  input  logic lookup_result_valid,
  input  logic [2:0] lookup_verdict,
  input  logic [STORE_ADDR_W-1:0] lookup_base,
  input  logic [8:0] lookup_stride,
  input  logic [15:0] lookup_packets,
  /* verilator lint_off UNUSEDSIGNAL */  // frame lengths come from the event table
  input  logic [8:0] lookup_last_words,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] lookup_sent,
  output logic read_done_valid,
  input  logic read_done_ready,
  output logic [SLOT_W-1:0] read_done_slot,
  output logic read_fail_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic read_fail_ready,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLOT_W-1:0] read_fail_slot,
  output logic release_valid,
  input  logic release_ready,
  output logic release_mark,
  output logic release_force,
  output logic [31:0] release_esn,
  output logic [DEST_W-1:0] release_destination,
  output logic skip_valid,
  input  logic skip_ready,
  output logic [SLOT_W-1:0] skip_slot,
  input  logic [31:0] tail_esn,

  // store-read framer
  output logic resend_valid,
  input  logic resend_ready,
  output framer_request_t resend_request,
  output logic deferred_valid,
  input  logic deferred_ready,
  output framer_request_t deferred_request,
  input  logic completion_valid,
  output logic completion_ready,
  input  framer_completion_t completion,
  input  logic framer_frame_valid,
  output logic framer_frame_ready,
  input  logic [127:0] framer_frame_data,
  input  logic framer_frame_last,
  input  frame_meta_t framer_frame_meta,
  input  logic framer_frame_resend,

  // service stream to the scheduler
  output logic service_valid,
  input  logic service_ready,
  output logic [127:0] service_data,
  output logic service_last,
  output frame_meta_t service_meta,
  output frame_class_t service_class,

  // throttle
  input  logic throttle_level,
  output logic throttle_hold,
  output logic [DEFERRED_W-1:0] deferred_events,   // events with deferred frames left to fetch

  output logic count_message_dropped,
  output logic count_whole_request,
  output logic [7:0] count_pulses
);

  // Host table writes are registered once as they enter, so the host's bus ends here and every
  // copy in the unit takes a write in the same cycle.
  logic unit_table_valid;
  table_write_t unit_table_write;

  always_ff @(posedge clk) begin
    unit_table_valid <= table_write_valid && !reset;
    unit_table_write <= table_write;
  end

  localparam int PACKET_W       = 7;               // 65 packets at most, at MTU 576
  localparam int QUEUE_RANGES   = 32;
  localparam int QUEUE_W        = $clog2(QUEUE_RANGES);
  localparam int RECORDS        = 16;
  localparam int RECORD_W       = $clog2(RECORDS);
  localparam int MESSAGE_LOOKUPS = 8;
  localparam int STATUS_PERIOD  = 75000;
  localparam int STAMP_W        = 17;
  localparam int LINK_CHECK_W   = 4;
  localparam int PORT_DEFERRED  = 2;               // deferred frames per port in framer and scheduler

  localparam logic [PACKET_W-1:0] CURSOR_END = '1;  // past the last packet, follow the link

  localparam logic [2:0] VERDICT_ACCEPTED   = 3'd0;
  localparam logic [2:0] VERDICT_RELEASED   = REFUSE_RELEASED[2:0];
  localparam logic [2:0] VERDICT_UNKNOWN    = REFUSE_UNKNOWN[2:0];
  localparam logic [2:0] VERDICT_STORE_LOST = REFUSE_STORE_LOST[2:0];
  localparam logic [2:0] VERDICT_UNWRITTEN  = REFUSE_UNWRITTEN[2:0];
  localparam logic [2:0] VERDICT_QUEUE_FULL = 3'd7;

  localparam int COUNT_QUEUED   = COUNT_RANGE_QUEUED - COUNT_RANGE_QUEUED;
  localparam int COUNT_REFUSED  = COUNT_RANGE_REFUSED - COUNT_RANGE_QUEUED;
  localparam int COUNT_RESENT   = COUNT_FRAME_RESENT - COUNT_RANGE_QUEUED;
  localparam int COUNT_DEFERRED = COUNT_FRAME_DEFERRED - COUNT_RANGE_QUEUED;
  localparam int COUNT_FETCHED  = COUNT_FRAME_FETCHED - COUNT_RANGE_QUEUED;
  localparam int COUNT_REFUSALS = COUNT_REFUSAL_NOTICE - COUNT_RANGE_QUEUED;
  localparam int COUNT_STATUS   = COUNT_STATUS_NOTICE - COUNT_RANGE_QUEUED;
  localparam int COUNT_RELEASES = COUNT_RELEASE - COUNT_RANGE_QUEUED;

  // ---------------------------------------------------------------------------------------
  // Reset copies

  // Each sub-unit takes its own registered copy of the reset, so that no one reset net has to
  // reach the whole unit. They leave reset two cycles after the rest, well inside the start-up
  // clear.
  logic engine_reset, drain_reset, intake_reset, notices_reset;

  reset_pipe engine_reset_copy (.clk, .reset_in(reset), .reset_out(engine_reset));
  reset_pipe drain_reset_copy (.clk, .reset_in(reset), .reset_out(drain_reset));
  reset_pipe intake_reset_copy (.clk, .reset_in(reset), .reset_out(intake_reset));
  reset_pipe notices_reset_copy (.clk, .reset_in(reset), .reset_out(notices_reset));

  // ---------------------------------------------------------------------------------------
  // Start-up clear of the distributed RAMs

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

  // ---------------------------------------------------------------------------------------
  // Destination table copy

  logic [DESTINATIONS-1:0] enabled, same_port;
  logic [DESTINATIONS-1:0] port_member [PORTS];
  logic table_update, table_enable;

  assign table_update = unit_table_valid && unit_table_write.table_id == TABLE_DESTINATION;
  assign table_enable = unit_table_write.destination.enable && unit_table_write.destination.port < PORT_W'(PORTS);

  always_ff @(posedge clk)
    if (reset)
      enabled <= '0;
    else if (table_update)
      enabled[unit_table_write.index] <= table_enable;

  // one vector per port of its enabled destinations, for the turns at the cursor
  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++)
      if (reset)
        port_member[p] <= '0;
      else if (table_update)
        port_member[p][unit_table_write.index] <= table_enable && unit_table_write.destination.port == PORT_W'(p);

  // copies in distributed RAM, read at one address: the notice port, and the table port and
  // last fresh port for same_port
  (* ram_style = "distributed" *) logic [PORT_W-1:0] notice_port [DESTINATIONS];
  (* ram_style = "distributed" *) logic [PORT_W-1:0] table_port_copy [DESTINATIONS];
  (* ram_style = "distributed" *) logic [PORT_W-1:0] fresh_port [DESTINATIONS];

  always_ff @(posedge clk)
    if (table_update) begin
      notice_port[unit_table_write.index]     <= unit_table_write.destination.port;
      table_port_copy[unit_table_write.index] <= unit_table_write.destination.port;
    end

  // fresh frames, one cycle late as in the credit engine
  logic fresh_held, fresh_first;
  fresh_frame_t fresh_q;

  // The first-frame compare is made ahead of the register, because fresh_first selects the
  // read address of the newest ESNs.
  always_ff @(posedge clk) begin
    fresh_held  <= fresh_valid && !reset;
    fresh_first <= fresh_valid && fresh_frame.packet == '0 && !reset;
    fresh_q     <= fresh_frame;
  end

  always_ff @(posedge clk)
    if (fresh_held)
      fresh_port[fresh_q.destination] <= fresh_q.port;

  // same_port is the table port compared with the port of the last fresh frame. We keep the
  // result as a flag, set again whenever either port is written, instead of 64 comparators.
  // It matters only while a direct frame of the destination is queued, which has set it.
  logic table_same, fresh_same;

  assign table_same = unit_table_write.destination.port ==
                      (fresh_held && fresh_q.destination == unit_table_write.index ? fresh_q.port
                                                                               : fresh_port[unit_table_write.index]);
  assign fresh_same = table_port_copy[fresh_q.destination] == fresh_q.port;

  always_ff @(posedge clk)
    for (int d = 0; d < DESTINATIONS; d++)
      if (table_update && unit_table_write.index == DEST_W'(d))
        same_port[d] <= table_same;
      else if (fresh_held && fresh_q.destination == DEST_W'(d))
        same_port[d] <= fresh_same;

  // The tail is registered once here. A slot of an event that is known to be live (a queued
  // range holds its read count, a cursor event has unsent packets) gives back its whole ESN.
  logic [31:0] tail;

  always_ff @(posedge clk)
    tail <= tail_esn;

  function automatic logic [DESTINATIONS-1:0] one_hot(input logic [DEST_W-1:0] index);
    logic [DESTINATIONS-1:0] select;
    for (int d = 0; d < DESTINATIONS; d++)
      select[d] = index == DEST_W'(d);
    return select;
  endfunction

  // frame bytes of a packet that is not the event's last
  function automatic logic [10:0] full_frame_bytes(input logic [8:0] stride);
    logic [8:0] chunk_words;
    chunk_words = stride - 9'(STORE_DESCRIPTOR_WORDS + FRAME_HEADER_BYTES / 8);
    return 11'(FRAME_HEADER_BYTES) + {chunk_words[7:0], 3'b000};
  endfunction

  function automatic logic [31:0] esn_of(input logic [SLOT_W-1:0] slot, input logic [31:0] tail_now);
    return tail_now + 32'(SLOT_W'(slot - tail_now[SLOT_W-1:0]));
  endfunction

  // ---------------------------------------------------------------------------------------
  // Event table: port and last frame bytes of each event, and the link to the next event of
  // the same destination with a few ESN bits of its owner

  // Every frame length is a multiple of 8, so the table keeps it in words.
  localparam int INFO_W = PORT_W + 8;
  localparam int LINK_W = LINK_CHECK_W + SLOT_W;

  logic [SLOT_W-1:0] table_read_slot;
  logic [INFO_W-1:0] info_read;
  logic [LINK_W-1:0] link_read;
  logic link_write;
  logic [SLOT_W-1:0] link_address;
  logic [LINK_W-1:0] link_data;

  block_ram #(.WIDTH(INFO_W), .DEPTH(INDEX_ENTRIES)) info_memory (
    .clk,
    .write_enable(fresh_first), .write_address(fresh_q.esn[SLOT_W-1:0]),
    .write_data({fresh_q.port, fresh_q.last_frame_bytes[10:3]}),
    .read_enable(1'b1), .read_address(table_read_slot), .read_data(info_read));

  block_ram #(.WIDTH(LINK_W), .DEPTH(INDEX_ENTRIES)) link_memory (
    .clk,
    .write_enable(link_write), .write_address(link_address), .write_data(link_data),
    .read_enable(1'b1), .read_address(table_read_slot), .read_data(link_read));

  // Chain of each destination's events: the oldest that the status walk still has to look
  // at, and the newest built. A link is written only while the previous event is live, since
  // a freed event's slot may already hold another destination's event.
  (* ram_style = "distributed" *) logic [31:0] chain_head [DESTINATIONS];
  (* ram_style = "distributed" *) logic [31:0] chain_newest [DESTINATIONS];
  logic [DESTINATIONS-1:0] chain_valid;
  logic [31:0] newest_old;
  logic chain_live;
  logic walk_write;
  logic [DEST_W-1:0] walk_destination;
  logic [31:0] walk_head;
  logic walk_write_taken;

  logic [31:0] newest_read;
  logic [DEST_W-1:0] newest_read_destination, force_scan, force_candidate;

  // The link and a new chain head are written two cycles after the event's first frame, with
  // the old newest ESN read in the first and compared with the tail in the second. That is
  // still before the cursor can see the destination's next deferred frame.
  logic link_read_step, link_step, newest_read_valid, newest_valid, newest_freed;
  logic [31:0] newest_read_old, link_read_esn, link_esn;
  logic [DEST_W-1:0] link_read_destination, link_destination;

  // One read port, which the link takes at an event's first frame and the status walk and the
  // forced marks otherwise.
  assign newest_read = chain_newest[fresh_first ? fresh_q.destination : newest_read_destination];

  always_ff @(posedge clk) begin
    link_read_step        <= fresh_first && !reset;
    newest_read_old       <= newest_read;
    newest_read_valid     <= chain_valid[fresh_q.destination];
    link_read_esn         <= fresh_q.esn;
    link_read_destination <= fresh_q.destination;

    link_step        <= link_read_step && !reset;
    newest_old       <= newest_read_old;
    newest_valid     <= newest_read_valid;
    newest_freed     <= serial_less(newest_read_old, tail);
    link_esn         <= link_read_esn;
    link_destination <= link_read_destination;
  end

  assign chain_live   = newest_valid && !newest_freed;
  assign link_write   = link_step && chain_live;
  assign link_address = newest_old[SLOT_W-1:0];
  assign link_data    = {newest_old[SLOT_W+LINK_CHECK_W-1:SLOT_W], link_esn[SLOT_W-1:0]};

  assign walk_write_taken = walk_write && !(link_step && !chain_live);

  always_ff @(posedge clk)
    if (fresh_first)
      chain_newest[fresh_q.destination] <= fresh_q.esn;

  always_ff @(posedge clk)
    if (link_step && !chain_live)
      chain_head[link_destination] <= link_esn;
    else if (walk_write_taken)
      chain_head[walk_destination] <= walk_head;

  always_ff @(posedge clk)
    if (reset)
      chain_valid <= '0;
    else if (fresh_first)
      chain_valid[fresh_q.destination] <= 1'b1;

  // Event table reads: the resend issuer first, then the cursor. Data comes two cycles later.
  logic table_want_resend, table_want_cursor, table_grant_resend, table_grant_cursor;
  logic [SLOT_W-1:0] table_slot_resend, table_slot_cursor;

  assign table_grant_resend = table_want_resend;
  assign table_grant_cursor = table_want_cursor && !table_want_resend;
  assign table_read_slot    = table_grant_resend ? table_slot_resend : table_slot_cursor;

  // ---------------------------------------------------------------------------------------
  // Credit engine

  logic [DESTINATIONS-1:0] fetch_open, pending, deferred, idle;
  logic [DESTINATIONS-1:0] engine_direct_allowed, port_moving;
  logic step_valid, step_ready, step_pass, step_fetch, step_charge, step_drop;
  logic [DEST_W-1:0] step_destination;
  logic [SLOT_W-1:0] step_cursor_slot;
  logic [PACKET_W-1:0] step_cursor_packet;
  logic credit_valid, credit_ready;
  logic [DEST_W-1:0] cursor_read_destination, status_destination;
  logic [SLOT_W-1:0] cursor_slot;
  logic [PACKET_W-1:0] cursor_packet;
  logic [31:0] status_handed, status_limit;
  logic status_request, status_valid;
  message_item_t item, item_q;

  credit_engine #(.PACKET_W(PACKET_W)) engine (
    .clk, .reset(engine_reset), .enabled, .same_port,
    .fresh_valid, .fresh_frame,
    .sent_valid, .sent_destination, .sent_class,
    .step_valid, .step_ready, .step_destination, .step_pass, .step_fetch, .step_charge, .step_drop,
    .step_cursor_slot, .step_cursor_packet,
    .credit_valid, .credit_ready, .credit_destination(item_q.destination), .credit_limit(item_q.value),
    .direct_allowed(engine_direct_allowed), .fetch_open, .pending, .deferred, .idle,
    .pending_events(deferred_events),
    .cursor_destination(cursor_read_destination), .cursor_slot, .cursor_packet,
    .status_request, .status_destination, .status_valid, .status_handed, .status_limit);

  // A destination's frames go to one port at a time. A frame for another port waits until the
  // last port has sent every frame of the destination: a direct frame is deferred, and a fetch
  // is held back (see the cursor).
  logic [DESTINATIONS-1:0] egress_busy;
  logic fetch_settling;
  logic [DEST_W-1:0] settling_destination;
  logic record_take_cursor;
  logic [PORT_W-1:0] fetch_port;
  logic [DEST_W-1:0] cursor_destination;
  logic cursor_busy;
  logic [PORT_W-1:0] cursor_route;

  egress_drain drain (
    .clk, .reset(drain_reset),
    .table_update, .table_destination(unit_table_write.index), .table_port(unit_table_write.destination.port),
    .fresh_valid(fresh_valid && !fresh_frame.deferred), .fresh_destination(fresh_frame.destination),
    .fresh_port(fresh_frame.port),
    .fetch_valid(record_take_cursor), .fetch_destination(cursor_destination), .fetch_port,
    .idle, .fetch_settling, .settling_destination,
    .frame_entered(port_frame_entered), .frame_left(port_frame_left), .port_reset,
    .query_destination(cursor_destination), .query_busy(cursor_busy), .query_route(cursor_route),
    .busy(egress_busy), .moving(port_moving));

  assign direct_allowed = engine_direct_allowed & ~port_moving;

  // ---------------------------------------------------------------------------------------
  // Message intake and the free ranges of each resend queue

  logic item_valid, item_ready;
  logic [DEST_W-1:0] room_destination;
  logic [5:0] resend_room;

  control_intake intake (
    .clk, .reset(intake_reset), .config_in, .table_write_valid(unit_table_valid), .table_write(unit_table_write),
    .message_valid, .message_ready, .message_data, .message_last, .message_last_bytes,
    .message_source_ip, .room_destination, .resend_room,
    .item_valid, .item_ready, .item, .count_message_dropped);

  // One change of a free count a cycle: a gap item taken (which reserves its place before the
  // index has answered), a range leaving its queue, or a range refused. The item goes first,
  // so the intake's ready comes from registers.
  logic free_pop, free_refuse, free_reserve;
  logic [DEST_W-1:0] free_pop_destination, free_refuse_destination;
  logic free_refuse_grant;
  logic [DEST_W-1:0] free_destination;

  assign free_refuse_grant  = free_refuse && !free_pop && !free_reserve;
  assign free_destination   = free_reserve ? item.destination :
                              free_pop ? free_pop_destination : free_refuse_destination;

  // The change is made a cycle after it is chosen, which the intake allows for. The count of
  // each of the three possible destinations is read in the cycle of the choice, from a RAM copy
  // of its own, and the count of the change in hand replaces it when that change is for the
  // same destination, because its write comes too late for the read.
  logic [5:0] free_next, free_written, free_base;
  (* ram_style = "distributed" *) logic [5:0] free_copy_item [DESTINATIONS];
  (* ram_style = "distributed" *) logic [5:0] free_copy_pop [DESTINATIONS];
  (* ram_style = "distributed" *) logic [5:0] free_copy_refuse [DESTINATIONS];
  (* ram_style = "distributed" *) logic [5:0] free_copy_room [DESTINATIONS];
  logic [5:0] free_read_item, free_read_pop, free_read_refuse;
  logic free_forward_item, free_forward_pop, free_forward_refuse;
  logic free_change, free_up, free_from_item, free_from_pop;
  logic [DEST_W-1:0] free_change_destination;

  always_ff @(posedge clk) begin
    free_change             <= (free_pop || free_refuse || free_reserve) && !reset;
    free_up                 <= !free_reserve;
    free_from_item          <= free_reserve;
    free_from_pop           <= free_pop;
    free_change_destination <= free_destination;
    free_written            <= free_next;

    free_read_item      <= free_copy_item[item.destination];
    free_read_pop       <= free_copy_pop[free_pop_destination];
    free_read_refuse    <= free_copy_refuse[free_refuse_destination];
    free_forward_item   <= free_change && free_change_destination == item.destination;
    free_forward_pop    <= free_change && free_change_destination == free_pop_destination;
    free_forward_refuse <= free_change && free_change_destination == free_refuse_destination;
  end

  always_comb
    if (free_from_item)
      free_base = free_forward_item ? free_written : free_read_item;
    else if (free_from_pop)
      free_base = free_forward_pop ? free_written : free_read_pop;
    else
      free_base = free_forward_refuse ? free_written : free_read_refuse;

  assign free_next = free_base + (free_up ? 6'd1 : 6'h3F);

  always_ff @(posedge clk)
    if (initializing) begin
      free_copy_item[init_index]   <= 6'(QUEUE_RANGES);
      free_copy_pop[init_index]    <= 6'(QUEUE_RANGES);
      free_copy_refuse[init_index] <= 6'(QUEUE_RANGES);
      free_copy_room[init_index]   <= 6'(QUEUE_RANGES);
    end else if (free_change) begin
      free_copy_item[free_change_destination]   <= free_next;
      free_copy_pop[free_change_destination]    <= free_next;
      free_copy_refuse[free_change_destination] <= free_next;
      free_copy_room[free_change_destination]   <= free_next;
    end

  // The intake may check a message while the copies are still being cleared, and every queue
  // is empty then.
  assign resend_room = initializing ? 6'(QUEUE_RANGES) : free_copy_room[room_destination];

  // ---------------------------------------------------------------------------------------
  // Index lookups: resend rechecks, then cursor fetches and probes, then gap ranges. Results
  // come back in order, so a small FIFO says whose each one is.

  typedef enum logic [1:0] {CLIENT_MESSAGE, CLIENT_RESEND, CLIENT_CURSOR, CLIENT_COMPLETION} client_t;

  typedef struct packed {
    lookup_mode_t mode;
    logic [31:0] esn;
    logic [DEST_W-1:0] destination;
    logic [15:0] first;
    logic [15:0] last;
    logic queue_full;
  } lookup_t;

  lookup_t lookup_resend, lookup_cursor, lookup_message, lookup_completion, lookup_chosen;
  logic lookup_want_resend, lookup_want_cursor, lookup_want_message, lookup_want_completion;
  logic lookup_load, lookup_grant_resend, lookup_grant_cursor, lookup_grant_message, lookup_grant_completion;
  client_t lookup_client;

  assign lookup_load          = (!lookup_valid || lookup_ready) && !initializing;
  assign lookup_grant_completion = lookup_load && lookup_want_completion;
  assign lookup_grant_resend  = lookup_load && lookup_want_resend && !lookup_want_completion;
  assign lookup_grant_cursor  = lookup_load && lookup_want_cursor && !lookup_want_resend && !lookup_want_completion;
  assign lookup_grant_message = lookup_load && lookup_want_message && !lookup_want_resend && !lookup_want_cursor &&
                                !lookup_want_completion;

  always_comb begin
    lookup_chosen = lookup_message;
    lookup_client = CLIENT_MESSAGE;
    if (lookup_want_completion) begin
      lookup_chosen = lookup_completion;
      lookup_client = CLIENT_COMPLETION;
    end else if (lookup_want_resend) begin
      lookup_chosen = lookup_resend;
      lookup_client = CLIENT_RESEND;
    end else if (lookup_want_cursor) begin
      lookup_chosen = lookup_cursor;
      lookup_client = CLIENT_CURSOR;
    end
  end

  always_ff @(posedge clk)
    if (reset)
      lookup_valid <= 1'b0;
    else if (lookup_load)
      lookup_valid <= lookup_want_resend || lookup_want_cursor || lookup_want_message || lookup_want_completion;

  always_ff @(posedge clk)
    if (lookup_load) begin
      lookup_mode        <= lookup_chosen.mode;
      lookup_esn         <= lookup_chosen.esn;
      lookup_destination <= lookup_chosen.destination;
      lookup_first       <= lookup_chosen.first;
      lookup_last        <= lookup_chosen.last;
      lookup_queue_full  <= lookup_chosen.queue_full;
    end

  // result routing
  client_t route_memory [16];
  logic [4:0] route_write, route_read;
  client_t route_head;
  logic lookup_taken;

  assign lookup_taken = lookup_load && (lookup_want_resend || lookup_want_cursor || lookup_want_message ||
                                        lookup_want_completion);
  assign route_head   = route_memory[route_read[3:0]];

  always_ff @(posedge clk)
    if (lookup_taken)
      route_memory[route_write[3:0]] <= lookup_client;

  always_ff @(posedge clk)
    if (reset) begin
      route_write <= '0;
      route_read  <= '0;
    end else begin
      if (lookup_taken)
        route_write <= route_write + 5'd1;
      if (lookup_result_valid)
        route_read <= route_read + 5'd1;
    end

  logic result_resend, result_cursor, result_message, result_completion;

  assign result_resend  = lookup_result_valid && route_head == CLIENT_RESEND;
  assign result_cursor  = lookup_result_valid && route_head == CLIENT_CURSOR;
  assign result_message = lookup_result_valid && route_head == CLIENT_MESSAGE;
  assign result_completion = lookup_result_valid && route_head == CLIENT_COMPLETION;

  // ---------------------------------------------------------------------------------------
  // Items: gap ranges to the index, releases to the index, credit limits to the engine

  typedef struct packed {
    logic [31:0] esn;
    logic [DEST_W-1:0] destination;
    logic [15:0] first;
    logic [15:0] last;
    logic whole;
    logic first_item;
    logic last_item;
  } range_context_t;

  range_context_t context_memory [MESSAGE_LOOKUPS];
  logic [2:0] verdict_memory [MESSAGE_LOOKUPS];
  logic [PACKET_W-1:0] sent_last_memory [MESSAGE_LOOKUPS];
  logic [PACKET_W-1:0] sent_last_fifo_head, sent_last_head;
  logic [$clog2(MESSAGE_LOOKUPS):0] context_write, context_read, verdict_write;
  logic context_pop;
  range_context_t range_fifo_head, range_head;
  logic [2:0] verdict_fifo_head, verdict_head;
  logic verdict_waiting, range_valid;

  // queue pointers, kept here for the room check
  logic [QUEUE_W:0] queue_write_pointer [DESTINATIONS];
  logic [QUEUE_W:0] queue_read_pointer [DESTINATIONS];

  // Items are taken into a register, one every other cycle at most. A gap range reserves its
  // place in the queue as it is taken, which needs the free-count port. The intake is opened
  // by its own copy of the start-up flag, since that one is loaded everywhere.
  logic intake_open;

  always_ff @(posedge clk)
    intake_open <= !reset && !initializing;

  logic item_held, item_gap, item_release, item_credit, item_progress, item_done;
  logic release_item_load, release_free;

  assign item_ready   = !item_held && intake_open && !reset;
  assign free_reserve = item_valid && item_ready && (item.kind == ITEM_GAP || item.kind == ITEM_WHOLE);

  always_ff @(posedge clk) begin
    item_progress       <= item_valid && item_ready && item.first_item && !reset;
    count_whole_request <= item_valid && item_ready && item.first_item && item.kind == ITEM_WHOLE && !reset;
  end

  always_ff @(posedge clk)
    if (reset)
      item_held <= 1'b0;
    else if (item_valid && item_ready)
      item_held <= 1'b1;
    else if (item_done)
      item_held <= 1'b0;

  always_ff @(posedge clk)
    if (item_valid && item_ready)
      item_q <= item;

  assign item_gap     = item_held && (item_q.kind == ITEM_GAP || item_q.kind == ITEM_WHOLE);
  assign item_release = item_held && (item_q.kind == ITEM_MARK || item_q.kind == ITEM_SINGLE);
  assign item_credit  = item_held && item_q.kind == ITEM_CREDIT;
  assign item_done    = lookup_grant_message || release_item_load || (item_credit && credit_ready);

  assign lookup_want_message = item_gap &&
                               context_write - context_read != ($clog2(MESSAGE_LOOKUPS)+1)'(MESSAGE_LOOKUPS);
  // Room for the range was reserved when the intake counted it, so the index never has to
  // refuse a range for a full queue.
  always_comb begin
    lookup_message.mode        = lookup_mode_t'(item_q.kind == ITEM_WHOLE ? LOOKUP_WHOLE : LOOKUP_RANGE);
    lookup_message.esn         = item_q.value;
    lookup_message.destination = item_q.destination;
    lookup_message.first       = item_q.first;
    lookup_message.last        = item_q.last;
    lookup_message.queue_full  = 1'b0;
  end

  assign release_free      = !release_valid || release_ready;
  assign release_item_load = item_release && release_free;
  assign credit_valid      = item_credit;


  range_context_t context_entry;

  always_comb begin
    context_entry.esn         = item_q.value;
    context_entry.destination = item_q.destination;
    context_entry.first       = item_q.first;
    context_entry.last        = item_q.last;
    context_entry.whole       = item_q.kind == ITEM_WHOLE;
    context_entry.first_item  = item_q.first_item;
    context_entry.last_item   = item_q.last_item;
  end

  always_ff @(posedge clk)
    if (lookup_grant_message)
      context_memory[context_write[$clog2(MESSAGE_LOOKUPS)-1:0]] <= context_entry;

  // An accepted whole event is queued up to the last packet sent at its lookup.
  always_ff @(posedge clk)
    if (result_message) begin
      verdict_memory[verdict_write[$clog2(MESSAGE_LOOKUPS)-1:0]]   <= lookup_verdict;
      sent_last_memory[verdict_write[$clog2(MESSAGE_LOOKUPS)-1:0]] <= PACKET_W'(lookup_sent - 16'd1);
    end

  always_ff @(posedge clk)
    if (reset) begin
      context_write <= '0;
      context_read  <= '0;
      verdict_write <= '0;
    end else begin
      if (lookup_grant_message)
        context_write <= context_write + 1'b1;
      if (result_message)
        verdict_write <= verdict_write + 1'b1;
      if (context_pop)
        context_read <= context_read + 1'b1;
    end

  assign range_fifo_head   = context_memory[context_read[$clog2(MESSAGE_LOOKUPS)-1:0]];
  assign verdict_fifo_head = verdict_memory[context_read[$clog2(MESSAGE_LOOKUPS)-1:0]];
  assign sent_last_fifo_head = sent_last_memory[context_read[$clog2(MESSAGE_LOOKUPS)-1:0]];
  assign verdict_waiting = verdict_write != context_read;

  // ---------------------------------------------------------------------------------------
  // Notice builder, owned by one source from its first refusal item to its send

  typedef enum logic [1:0] {OWNER_NONE, OWNER_MESSAGE, OWNER_COMPLETION, OWNER_STATUS} owner_t;

  owner_t notice_owner;
  logic notice_want_message, notice_want_completion, notice_want_status;
  logic owner_message, owner_completion, owner_status;
  logic refusal_item_valid, refusal_item_ready;
  logic [31:0] refusal_esn;
  logic [15:0] refusal_first, refusal_last;
  logic [7:0] refusal_reason;
  logic send_valid, send_ready, send_status;
  logic [DEST_W-1:0] notice_destination;
  logic [PORT_W-1:0] notice_send_port;
  logic [127:0] status_body, status_body_next;
  logic notice_valid, notice_ready, notice_last;
  logic [127:0] notice_data;
  frame_meta_t notice_meta;

  // message and completion refusals, status notice
  logic message_item_give, message_send_give, message_item_taken;
  logic completion_item_give, completion_send_give;
  logic status_send_give;
  logic [31:0] completion_esn;
  logic [15:0] completion_packet;
  logic [7:0] completion_reason;
  logic [DEST_W-1:0] completion_destination, status_send_destination, report_destination;

  assign owner_message    = notice_owner == OWNER_MESSAGE ||
                            (notice_owner == OWNER_NONE && notice_want_message && !notice_want_completion);
  assign owner_completion = notice_owner == OWNER_COMPLETION ||
                            (notice_owner == OWNER_NONE && notice_want_completion);
  assign owner_status     = notice_owner == OWNER_STATUS ||
                            (notice_owner == OWNER_NONE && notice_want_status &&
                             !notice_want_completion && !notice_want_message);

  always_ff @(posedge clk)
    if (reset)
      notice_owner <= OWNER_NONE;
    else if (send_valid && send_ready)
      notice_owner <= OWNER_NONE;
    else if (notice_owner == OWNER_NONE) begin
      if (notice_want_completion)   notice_owner <= OWNER_COMPLETION;
      else if (notice_want_message) notice_owner <= OWNER_MESSAGE;
      else if (notice_want_status)  notice_owner <= OWNER_STATUS;
    end

  // The builder's inputs come from registers: one refusal item, then the send. An owner hands
  // over an item or a send by loading its register, and keeps the builder until the send is
  // taken. The send is offered a cycle after it is loaded, once the destination's port has
  // been read from the registered destination, to keep the owner choice off the port table.
  logic item_slot_load, send_slot_load, send_slot_status, send_slot_pending;
  logic [DEST_W-1:0] send_slot_destination;

  assign item_slot_load = !refusal_item_valid && !send_valid && !send_slot_pending && !reset &&
                          (owner_completion ? completion_item_give : owner_message && message_item_give);
  assign send_slot_load = !send_valid && !send_slot_pending && !refusal_item_valid && !reset &&
                          ((owner_completion && completion_send_give) || (owner_message && message_send_give) ||
                           (owner_status && status_send_give));

  always_comb begin
    send_slot_destination = status_send_destination;
    send_slot_status      = !owner_completion && !owner_message;
    if (owner_completion)
      send_slot_destination = completion_destination;
    else if (owner_message)
      send_slot_destination = report_destination;
  end

  always_ff @(posedge clk)
    if (reset) begin
      refusal_item_valid <= 1'b0;
      send_slot_pending  <= 1'b0;
      send_valid         <= 1'b0;
    end else begin
      if (item_slot_load)
        refusal_item_valid <= 1'b1;
      else if (refusal_item_ready)
        refusal_item_valid <= 1'b0;
      send_slot_pending <= send_slot_load;
      if (send_slot_pending)
        send_valid <= 1'b1;
      else if (send_ready)
        send_valid <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (item_slot_load) begin
      refusal_esn    <= owner_completion ? completion_esn : range_head.esn;
      refusal_first  <= owner_completion ? completion_packet : range_head.first;
      refusal_last   <= owner_completion ? completion_packet : range_head.last;
      // A store-lost whole event is refused up to its last packet sent, since the destination
      // counts a store-lost refusal's packets against its credit.
      if (!owner_completion && range_head.whole && verdict_head == VERDICT_STORE_LOST)
        refusal_last <= 16'(sent_last_head);
      refusal_reason <= owner_completion ? completion_reason : {5'd0, verdict_head};
    end
    if (send_slot_load) begin
      send_status        <= send_slot_status;
      notice_destination <= send_slot_destination;
      status_body        <= status_body_next;
    end
    if (send_slot_pending)
      notice_send_port <= notice_port[notice_destination];
  end

  notice_builder notices (
    .clk, .reset(notices_reset), .config_in, .table_write_valid(unit_table_valid), .table_write(unit_table_write),
    .refusal_item_valid, .refusal_item_ready, .refusal_esn, .refusal_first, .refusal_last,
    .refusal_reason, .send_valid, .send_ready, .send_status, .send_destination(notice_destination),
    .send_port(notice_send_port), .status_body,
    .notice_valid, .notice_ready, .notice_data, .notice_last, .notice_meta);

  // ---------------------------------------------------------------------------------------
  // Gap results: onto the queue, or into the report's refusal notice

  logic [QUEUE_W+DEST_W-1:0] queue_write_address, queue_read_address;
  logic [SLOT_W+2*PACKET_W-1:0] queue_write_data, queue_read_data;
  logic queue_write_resend, queue_push;
  logic [QUEUE_W+DEST_W-1:0] queue_rewrite_address;
  logic [SLOT_W+2*PACKET_W-1:0] queue_rewrite_data;

  logic report_refused, report_new_taken, message_sending;
  logic [QUEUE_W:0] head_queue_used;
  logic head_accepted, head_refused, head_fits, head_done;
  logic [DESTINATIONS-1:0] queued, draining;
  logic new_push;
  logic [6:0] new_write, new_read, new_look;
  logic [63:0] new_served;
  logic new_done, new_finished, new_pass, new_step, new_restart, new_move;
  logic [PORT_W-1:0] new_pass_port;

  typedef struct packed {
    logic [DEST_W-1:0] destination;
    logic [QUEUE_W:0] position;       // queue place of the message's first range, with its lap
  } new_message_t;

  new_message_t new_memory [64];
  logic count_queued, count_message_refused;

  // The result in hand is registered, and its queue's fill is read in the cycle after, in
  // which nothing is pushed. A pop meanwhile only makes the fill look larger.
  // The next result is loaded a cycle after the last one is done, to keep the done decision
  // off the FIFO's read pointer.
  logic range_load, range_settled;

  assign range_load = verdict_waiting && !range_valid;

  always_ff @(posedge clk)
    if (reset) begin
      range_valid   <= 1'b0;
      range_settled <= 1'b0;
    end else begin
      if (range_load || head_done)
        range_valid <= range_load;
      range_settled <= range_valid && !head_done;
    end

  always_ff @(posedge clk) begin
    if (range_load) begin
      range_head     <= range_fifo_head;
      verdict_head   <= verdict_fifo_head;
      sent_last_head <= sent_last_fifo_head;
    end
    head_queue_used <= queue_write_pointer[range_head.destination] - queue_read_pointer[range_head.destination];
  end

  assign head_accepted   = verdict_head == VERDICT_ACCEPTED;
  assign head_refused    = verdict_head != VERDICT_ACCEPTED && verdict_head != VERDICT_QUEUE_FULL;
  assign head_fits       = !head_queue_used[QUEUE_W];

  assign notice_want_message = range_settled && !message_sending && head_refused;
  assign message_item_give   = range_settled && !message_sending && head_refused && !free_pop && !free_reserve;
  assign message_item_taken  = item_slot_load && !owner_completion;
  assign message_send_give   = message_sending;
  assign free_refuse         = range_settled && !message_sending && !(head_accepted && head_fits) &&
                               (!head_refused || message_item_taken);
  assign free_refuse_destination = range_head.destination;
  assign queue_push          = range_settled && !message_sending && head_accepted && head_fits && !queue_write_resend;

  always_comb begin
    head_done = 1'b0;
    if (range_settled && !message_sending) begin
      if (head_accepted && head_fits)
        head_done = !queue_write_resend;
      else if (head_refused)
        head_done = message_item_taken && free_refuse_grant;
      else
        head_done = free_refuse_grant;
    end
  end

  assign context_pop = range_load;
  assign count_queued = queue_push;
  assign count_message_refused = head_done && !(head_accepted && head_fits);

  // The first queued range of every message is new if the FIFO has room. The FIFO keeps the
  // range's queue place, so that its first packet can go ahead of the range under way.
  assign new_push = queue_push && !report_new_taken && new_write - new_read != 7'd64;

  always_ff @(posedge clk)
    if (head_done)
      report_destination <= range_head.destination;

  always_ff @(posedge clk)
    if (reset) begin
      report_refused   <= 1'b0;
      report_new_taken <= 1'b0;
      message_sending  <= 1'b0;
    end else if (message_sending) begin
      if (send_slot_load && owner_message) begin
        message_sending <= 1'b0;
        report_refused  <= 1'b0;
      end
    end else if (head_done) begin
      if (range_head.last_item) begin
        report_new_taken <= 1'b0;
        report_refused   <= 1'b0;
        message_sending  <= report_refused || head_refused;
      end else begin
        if (head_refused)
          report_refused <= 1'b1;
        if (queue_push)
          report_new_taken <= 1'b1;
      end
    end

  assign queue_write_address = queue_write_resend ? queue_rewrite_address
                               : {range_head.destination, queue_write_pointer[range_head.destination][QUEUE_W-1:0]};
  assign queue_write_data    = queue_write_resend ? queue_rewrite_data
                               : {range_head.esn[SLOT_W-1:0], range_head.first[PACKET_W-1:0],
                                  range_head.whole ? sent_last_head : range_head.last[PACKET_W-1:0]};

  block_ram #(.WIDTH(SLOT_W + 2*PACKET_W), .DEPTH(DESTINATIONS * QUEUE_RANGES)) queue_memory (
    .clk,
    .write_enable(queue_write_resend || queue_push), .write_address(queue_write_address),
    .write_data(queue_write_data),
    .read_enable(1'b1), .read_address(queue_read_address), .read_data(queue_read_data));

  always_ff @(posedge clk)
    if (initializing)
      queue_write_pointer[init_index] <= '0;
    else if (queue_push)
      queue_write_pointer[range_head.destination] <= queue_write_pointer[range_head.destination] + 1'b1;

  always_ff @(posedge clk)
    if (new_push)
      new_memory[new_write[5:0]] <= {range_head.destination, queue_write_pointer[range_head.destination]};

  // ---------------------------------------------------------------------------------------
  // Records of requests in the framer, one per tag, and the retry FIFO for failed reads. A
  // record keeps its own tag, since a failed read goes out again from the record as it is.

  framer_request_t record_request [RECORDS];
  logic [RECORDS-1:0] record_valid, record_resend;
  logic [DEST_W-1:0] record_destination [RECORDS];
  logic [PORT_W-1:0] record_port [RECORDS];
  logic [RECORD_W-1:0] record_free_index;
  logic record_available;
  logic record_take_resend;
  framer_request_t new_request_resend, new_request_cursor;
  logic record_finish, complete_checking;
  logic [RECORD_W-1:0] record_finish_index;

  // The free record is found a cycle ahead, so no record is taken in the cycle after a take.
  always_ff @(posedge clk) begin
    record_available <= 1'b0;
    for (int r = RECORDS - 1; r >= 0; r--)
      if (!record_valid[r]) begin
        record_available  <= !reset && !(record_take_resend || record_take_cursor);
        record_free_index <= RECORD_W'(r);
      end
  end

  // The request is built whole with its tag, because Icarus cannot write one member of a
  // variably indexed array element.
  framer_request_t record_entry;

  always_comb begin
    record_entry     = record_take_resend ? new_request_resend : new_request_cursor;
    record_entry.tag = FRAMER_TAG_W'(record_free_index);
  end

  always_ff @(posedge clk)
    if (record_take_resend || record_take_cursor) begin
      record_request[record_free_index]     <= record_entry;
      record_resend[record_free_index]      <= record_take_resend;
      record_destination[record_free_index] <= record_take_resend ? new_request_resend.destination
                                                                  : new_request_cursor.destination;
      record_port[record_free_index]        <= record_take_resend ? new_request_resend.port
                                                                  : new_request_cursor.port;
    end

  always_ff @(posedge clk)
    if (reset)
      record_valid <= '0;
    else begin
      if (record_finish)
        record_valid[record_finish_index] <= 1'b0;
      if (record_take_resend || record_take_cursor)
        record_valid[record_free_index] <= 1'b1;
    end

  // retries, at most one per record
  logic [RECORD_W:0] retry_memory [RECORDS];
  logic [RECORD_W:0] retry_write, retry_read;
  logic retry_push, retry_push_resend, retry_waiting, retry_resend, retry_take;
  logic [RECORD_W-1:0] retry_push_index, retry_head;

  // The head is registered for timing. It is read at the pointer that the next cycle will
  // have, and a push into that place goes straight to it.
  logic [RECORD_W:0] retry_read_next, retry_write_next;

  assign retry_read_next  = retry_read + (RECORD_W+1)'(retry_take);
  assign retry_write_next = retry_write + (RECORD_W+1)'(retry_push);

  always_ff @(posedge clk) begin
    retry_waiting <= !reset && retry_write_next != retry_read_next;
    if (retry_push && retry_write == retry_read_next)
      {retry_resend, retry_head} <= {retry_push_resend, retry_push_index};
    else
      {retry_resend, retry_head} <= retry_memory[retry_read_next[RECORD_W-1:0]];
  end

  always_ff @(posedge clk)
    if (retry_push)
      retry_memory[retry_write[RECORD_W-1:0]] <= {retry_push_resend, retry_push_index};

  always_ff @(posedge clk)
    if (reset) begin
      retry_write <= '0;
      retry_read  <= '0;
    end else begin
      if (retry_push)
        retry_write <= retry_write + 1'b1;
      if (retry_take)
        retry_read <= retry_read + 1'b1;
    end

  // request registers toward the framer
  logic resend_load_free, deferred_load_free;
  logic issue_resend, issue_cursor;

  assign resend_load_free   = !resend_valid || resend_ready;
  assign deferred_load_free = !deferred_valid || deferred_ready;
  assign retry_take         = retry_waiting && (retry_resend ? resend_load_free : deferred_load_free);
  assign record_take_resend = issue_resend && record_available && resend_load_free && !complete_checking &&
                              !(retry_waiting && retry_resend);
  assign record_take_cursor = issue_cursor && record_available && deferred_load_free &&
                              !(retry_waiting && !retry_resend) && !record_take_resend;

  // Here and in the sequencers below the reset comes last, so that only the valid and state
  // registers carry one.
  always_ff @(posedge clk) begin
    if (retry_take && retry_resend) begin
      resend_valid   <= 1'b1;
      resend_request <= record_request[retry_head];
    end else if (record_take_resend) begin
      resend_valid   <= 1'b1;
      resend_request <= new_request_resend;
      resend_request.tag <= FRAMER_TAG_W'(record_free_index);
    end else if (resend_ready)
      resend_valid <= 1'b0;

    if (retry_take && !retry_resend) begin
      deferred_valid   <= 1'b1;
      deferred_request <= record_request[retry_head];
    end else if (record_take_cursor) begin
      deferred_valid   <= 1'b1;
      deferred_request <= new_request_cursor;
      deferred_request.tag <= FRAMER_TAG_W'(record_free_index);
    end else if (deferred_ready)
      deferred_valid <= 1'b0;

    if (reset) begin
      resend_valid   <= 1'b0;
      deferred_valid <= 1'b0;
    end
  end

  // Resend frames per port in the framer, closed to the issuer at two or more. The counts follow
  // the records' valid flags, and closed is registered from them: the issuer takes no record in
  // the cycles before it looks at it.
  logic [RECORD_W:0] port_resends [8];
  logic resend_finish;
  logic [PORT_W-1:0] resend_finish_port;

  assign resend_finish      = record_finish && record_resend[record_finish_index];
  assign resend_finish_port = record_port[record_finish_index];

  always_ff @(posedge clk)
    for (int p = 0; p < 8; p++)
      if (reset)
        port_resends[p] <= '0;
      else
        port_resends[p] <= port_resends[p]
                           + (RECORD_W+1)'(record_take_resend && new_request_resend.port == PORT_W'(p))
                           - (RECORD_W+1)'(resend_finish && resend_finish_port == PORT_W'(p));

  logic [RECORDS-1:0][DEST_W-1:0] record_destination_packed;

  always_comb
    for (int r = 0; r < RECORDS; r++) begin
      record_destination_packed[r] = record_destination[r];
    end

  // deferred frames per port, from fetch to the end of their service frame
  logic [PORTS-1:0][1:0] port_deferred;
  logic deferred_fetched, deferred_left, deferred_dropped;
  logic [PORT_W-1:0] deferred_fetched_port, deferred_left_port, deferred_dropped_port;

  always_ff @(posedge clk)
    if (reset)
      port_deferred <= '0;
    else
      for (int p = 0; p < PORTS; p++)
        port_deferred[p] <= port_deferred[p]
                            + 2'(deferred_fetched && deferred_fetched_port == PORT_W'(p))
                            - 2'(deferred_left && deferred_left_port == PORT_W'(p))
                            - 2'(deferred_dropped && deferred_dropped_port == PORT_W'(p));

  // ---------------------------------------------------------------------------------------
  // Outputs to the index: read done and skip

  logic done_want_completion, done_want_resend, skip_want_completion, skip_want_cursor;
  logic [SLOT_W-1:0] done_slot_completion, done_slot_resend, skip_slot_completion, skip_slot_cursor;
  logic done_free, skip_free;
  logic done_grant_completion, done_grant_resend, skip_grant_completion, skip_grant_cursor;

  assign done_free = !read_done_valid || read_done_ready;
  assign skip_free = !skip_valid || skip_ready;
  assign done_grant_completion = done_free && done_want_completion;
  assign done_grant_resend     = done_free && done_want_resend && !done_want_completion;
  assign skip_grant_completion = skip_free && skip_want_completion;
  assign skip_grant_cursor     = skip_free && skip_want_cursor && !skip_want_completion;

  always_ff @(posedge clk) begin
    if (done_grant_completion || done_grant_resend) begin
      read_done_valid <= 1'b1;
      read_done_slot  <= done_grant_completion ? done_slot_completion : done_slot_resend;
    end else if (read_done_ready)
      read_done_valid <= 1'b0;

    if (skip_grant_completion || skip_grant_cursor) begin
      skip_valid <= 1'b1;
      skip_slot  <= skip_grant_completion ? skip_slot_completion : skip_slot_cursor;
    end else if (skip_ready)
      skip_valid <= 1'b0;

    if (reset) begin
      read_done_valid <= 1'b0;
      skip_valid      <= 1'b0;
    end
  end

  // Every failed read is issued again, so a range or a fetch always ends with read done.
  assign read_fail_valid = 1'b0;
  assign read_fail_slot  = '0;

  // ---------------------------------------------------------------------------------------
  // Resend issuer

  typedef enum logic [3:0] {
    ISSUE_PICK, ISSUE_QUEUE, ISSUE_QUEUE_WAIT, ISSUE_QUEUE_DATA, ISSUE_INFO, ISSUE_INFO_WAIT,
    ISSUE_INFO_DATA, ISSUE_LOOKUP, ISSUE_RESULT, ISSUE_OFFSET, ISSUE_REQUEST, ISSUE_ADVANCE,
    ISSUE_FINISH, ISSUE_DONE, ISSUE_SERVED
  } issue_state_t;

  issue_state_t issue_state;
  logic [DEST_W-1:0] issue_destination, issue_scan;
  logic [QUEUE_W:0] issue_position, new_offset, new_used;
  new_message_t new_head, new_candidate;
  logic [SLOT_W-1:0] issue_slot;
  logic [PACKET_W-1:0] issue_packet, issue_last;
  logic [PORT_W-1:0] issue_port;
  logic [10:0] issue_last_bytes;
  logic [STORE_ADDR_W-1:0] issue_base;
  logic [8:0] issue_stride;
  logic [15:0] issue_packets;
  logic issue_offset_start, issue_offset_busy;
  logic [STORE_ADDR_W-1:0] issue_offset;
  logic new_waiting, new_eligible, scan_eligible, issue_finishing, issue_outstanding;
  logic issue_from_new, new_skip, issue_enabled, new_live;
  logic [SLOT_W-1:0] drain_slot [DESTINATIONS];

  resend_offset #(.PACKET_W(PACKET_W)) resend_product (
    .clk, .start(issue_offset_start), .packet(issue_packet), .stride(lookup_stride),
    .busy(issue_offset_busy), .offset(issue_offset));

  logic [DESTINATIONS-1:0] issue_ready_vector;
  assign issue_ready_vector = queued & ~draining;

  // A port is also closed to a new message once an older one for it has been passed over in this
  // pass, so the new messages of a port keep their order. The round robin stays off a port that
  // had one passed over in this pass or the last, so that the port's next free place goes to
  // the new message and not to the range under way.
  logic [7:0] new_pass_blocked, new_port_waiting, issue_port_closed;

  always_ff @(posedge clk)
    for (int p = 0; p < 8; p++)
      issue_port_closed[p] <= port_resends[p] >= (RECORD_W+1)'(2) || new_pass_blocked[p] ||
                              (!issue_from_new && new_port_waiting[p]);

  // The candidates are registered. A pick uses them only after a cycle in ISSUE_PICK, since
  // the issuer's own last step may have changed the flags they were taken from. The new message
  // under the look pointer is registered once more for timing, so a move of it costs two cycles.
  logic pick_settled, new_moved, new_head_served, new_stale;
  logic [DEST_W-1:0] scan_candidate;

  always_ff @(posedge clk) begin
    new_head        <= new_memory[new_look[5:0]];
    new_head_served <= new_served[new_look[5:0]];
    new_waiting     <= new_write != new_look;
    new_moved       <= new_move;
  end

  always_ff @(posedge clk) begin
    new_candidate  <= new_head;
    new_eligible   <= new_waiting && !new_head_served;
    new_stale      <= new_waiting && new_head_served;
    scan_candidate <= issue_scan;
    scan_eligible  <= issue_ready_vector[issue_scan];
    pick_settled   <= issue_state == ISSUE_PICK && !reset && !new_move && !new_moved &&
                      !(pick_settled && ((new_eligible && !new_skip) || scan_eligible));
  end

  // The look pointer walks the new messages in arrival order, and a pass starts again at the
  // oldest one left. A message is served once its first packet is issued, or once its range
  // turns out to be gone, emptied, disabled or released. One whose port is busy is passed over
  // for the rest of the pass, so it never holds back a message for another port. A message served
  // behind an older one stays in the FIFO, marked, until the read pointer steps over it.
  assign new_done     = issue_state == ISSUE_SERVED || (issue_state == ISSUE_ADVANCE && issue_from_new);
  assign new_finished = new_done || (issue_state == ISSUE_PICK && pick_settled && new_stale);
  assign new_step     = new_finished || new_pass;
  assign new_restart  = new_look == new_write && new_look != new_read;
  assign new_move     = new_step || new_restart;

  // the pass-over is registered, off the event table's read data
  always_ff @(posedge clk) begin
    new_pass      <= issue_state == ISSUE_INFO_DATA && issue_from_new && issue_enabled &&
                     issue_port_closed[info_read[INFO_W-1 -: PORT_W]] && !reset;
    new_pass_port <= info_read[INFO_W-1 -: PORT_W];
  end

  assign queue_read_address = {issue_destination, issue_from_new ? issue_position[QUEUE_W-1:0]
                                                                  : queue_read_pointer[issue_destination][QUEUE_W-1:0]};
  assign table_want_resend  = issue_state == ISSUE_INFO;
  assign table_slot_resend  = issue_slot;
  assign lookup_want_resend = issue_state == ISSUE_LOOKUP;

  always_comb begin
    lookup_resend.mode        = LOOKUP_RECHECK;
    lookup_resend.esn         = esn_of(issue_slot, tail);
    lookup_resend.destination = issue_destination;
    lookup_resend.first       = 16'(issue_packet);
    lookup_resend.last        = 16'(issue_last);
    lookup_resend.queue_full  = 1'b0;
  end

  assign issue_offset_start = issue_state == ISSUE_RESULT && result_resend;
  assign issue_resend       = issue_state == ISSUE_REQUEST;

  always_comb begin
    new_request_resend.address      = issue_base + issue_offset;
    new_request_resend.esn          = esn_of(issue_slot, tail);
    new_request_resend.packet_index = 16'(issue_packet);
    new_request_resend.frame_bytes  = 16'(issue_packet) == issue_packets - 16'd1 ? issue_last_bytes
                                      : full_frame_bytes(issue_stride);
    new_request_resend.destination  = issue_destination;
    new_request_resend.port         = issue_port;
    new_request_resend.tag          = '0;
  end

  // Resends of the destination still in the framer, registered for timing. The issuer spends a
  // cycle in ISSUE_FINISH before it looks, and no record is finished while it is there, so the
  // registered value is exact when the range ends.
  logic finish_settled;

  always_ff @(posedge clk) begin
    finish_settled    <= issue_state == ISSUE_FINISH && !reset;
    issue_outstanding <= 1'b0;
    for (int r = 0; r < RECORDS; r++)
      if (record_valid[r] && record_resend[r] && record_destination_packed[r] == issue_destination)
        issue_outstanding <= 1'b1;
  end

  // head rewrite, and the end of a range
  assign queue_write_resend    = issue_state == ISSUE_ADVANCE;
  assign queue_rewrite_address = {issue_destination, issue_position[QUEUE_W-1:0]};
  assign queue_rewrite_data    = {issue_slot, issue_packet + 1'b1, issue_last};
  assign issue_finishing       = issue_state == ISSUE_FINISH && finish_settled && !free_reserve;
  assign free_pop              = issue_finishing;
  assign free_pop_destination  = issue_destination;
  assign done_want_resend      = issue_state == ISSUE_DONE;
  assign done_slot_resend      = issue_slot;

  always_ff @(posedge clk)
    if (initializing)
      queue_read_pointer[init_index] <= '0;
    else if (issue_finishing)
      queue_read_pointer[issue_destination] <= queue_read_pointer[issue_destination] + 1'b1;

  always_ff @(posedge clk)
    if (issue_finishing)
      drain_slot[issue_destination] <= issue_slot;

  always_ff @(posedge clk) begin
    case (issue_state)
      ISSUE_PICK:
        if (pick_settled && !initializing) begin
          if (new_eligible && !new_skip) begin
            issue_destination <= new_candidate.destination;
            issue_position    <= new_candidate.position;
            issue_from_new    <= 1'b1;
            issue_state       <= ISSUE_QUEUE;
          end else begin
            issue_scan <= issue_scan + 1'b1;
            new_skip   <= 1'b0;
            if (scan_eligible) begin
              issue_destination <= scan_candidate;
              issue_from_new    <= 1'b0;
              issue_state       <= ISSUE_QUEUE;
            end
          end
        end

      // A new message's place is still in the queue if it lies within the fill seen while
      // its entry is read, so no push in that cycle can have written it.
      ISSUE_QUEUE: begin
        issue_enabled <= enabled[issue_destination];
        if (!issue_from_new)
          issue_position <= queue_read_pointer[issue_destination];
        new_offset  <= issue_position - queue_read_pointer[issue_destination];
        new_used    <= queue_write_pointer[issue_destination] - queue_read_pointer[issue_destination];
        issue_state <= ISSUE_QUEUE_WAIT;
      end
      ISSUE_QUEUE_WAIT: begin
        new_live    <= new_offset < new_used;
        issue_state <= ISSUE_QUEUE_DATA;
      end

      // A range whose first packet went out from the FIFO may be left empty, and it ends when
      // its turn comes.
      ISSUE_QUEUE_DATA: begin
        {issue_slot, issue_packet, issue_last} <= queue_read_data;
        if (issue_from_new && !new_live)
          issue_state <= ISSUE_SERVED;
        else if (queue_read_data[PACKET_W +: PACKET_W] > queue_read_data[PACKET_W-1:0])
          issue_state <= issue_state_t'(issue_from_new ? ISSUE_SERVED : ISSUE_FINISH);
        else
          issue_state <= ISSUE_INFO;
      end

      ISSUE_INFO:      issue_state <= ISSUE_INFO_WAIT;
      ISSUE_INFO_WAIT: issue_state <= ISSUE_INFO_DATA;
      ISSUE_INFO_DATA: begin
        {issue_port, issue_last_bytes} <= {info_read, 3'b000};
        if (!issue_enabled)
          issue_state <= issue_state_t'(issue_from_new ? ISSUE_SERVED : ISSUE_FINISH);
        else if (issue_port_closed[info_read[INFO_W-1 -: PORT_W]]) begin
          new_skip    <= issue_from_new;
          issue_state <= ISSUE_PICK;
        end
        else
          issue_state <= ISSUE_LOOKUP;
      end

      ISSUE_LOOKUP:
        if (lookup_grant_resend)
          issue_state <= ISSUE_RESULT;

      // a released range stops here, and so does one the index no longer knows
      ISSUE_RESULT:
        if (result_resend) begin
          issue_base    <= lookup_base;
          issue_stride  <= lookup_stride;
          issue_packets <= lookup_packets;
          if (lookup_verdict == VERDICT_RELEASED || lookup_verdict == VERDICT_UNKNOWN)
            issue_state <= issue_state_t'(issue_from_new ? ISSUE_SERVED : ISSUE_FINISH);
          else
            issue_state <= ISSUE_OFFSET;
        end

      ISSUE_OFFSET:
        if (!issue_offset_busy)
          issue_state <= ISSUE_REQUEST;

      // A packet from the FIFO only takes its range's first packet off, and the range is
      // finished in its turn.
      ISSUE_REQUEST:
        if (record_take_resend)
          issue_state <= issue_state_t'(issue_packet == issue_last && !issue_from_new ? ISSUE_FINISH
                                                                                       : ISSUE_ADVANCE);

      ISSUE_ADVANCE: issue_state <= ISSUE_PICK;
      ISSUE_SERVED:  issue_state <= ISSUE_PICK;

      ISSUE_FINISH:
        if (issue_finishing)
          issue_state <= issue_state_t'(issue_outstanding ? ISSUE_PICK : ISSUE_DONE);

      ISSUE_DONE:
        if (done_grant_resend)
          issue_state <= ISSUE_PICK;

      default: issue_state <= ISSUE_PICK;
    endcase

    if (reset) begin
      issue_state <= ISSUE_PICK;
      issue_scan  <= '0;
      new_skip    <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Deferred cursor and status walk

  typedef enum logic [4:0] {
    CURSOR_PICK, CURSOR_READ, CURSOR_LINK, CURSOR_LINK_WAIT, CURSOR_LINK_DATA, CURSOR_INFO,
    CURSOR_INFO_WAIT, CURSOR_INFO_DATA, CURSOR_LOOKUP, CURSOR_RESULT, CURSOR_OFFSET,
    CURSOR_REQUEST, CURSOR_SKIP, CURSOR_STEP,
    WALK_START, WALK_LOOKUP, WALK_RESULT, WALK_LINK, WALK_LINK_WAIT, WALK_LINK_DATA, WALK_HEAD,
    WALK_NOTICE
  } cursor_state_t;

  cursor_state_t cursor_state;
  logic [DEST_W-1:0] cursor_scan;
  logic [SLOT_W-1:0] fetch_slot;
  logic [PACKET_W-1:0] fetch_packet;
  logic [10:0] fetch_last_bytes;
  logic [STORE_ADDR_W-1:0] fetch_base;
  logic [8:0] fetch_stride;
  logic [15:0] fetch_packets;
  logic fetch_skip, fetch_charge, fetch_issued;
  logic cursor_offset_start, cursor_offset_busy;
  logic [STORE_ADDR_W-1:0] cursor_offset;
  logic cursor_eligible;
  logic probe_valid, probe_request;
  logic [DEST_W-1:0] probe_destination, probe_request_destination;
  logic step_from_completion;
  logic [31:0] walk_esn, walk_newest;
  logic [15:0] walk_sent;
  logic fetch_unknown, cursor_enabled, cursor_in_flight, walk_chain_valid;
  logic candidate_enabled, cursor_fetching, visit_fetching;

  // We keep one fetch of a destination in the framer at a time. A fetch whose read fails is
  // read again behind anything issued after it, so a second fetch could overtake it. The
  // records are matched in one cycle and counted in the next, still ahead of CURSOR_INFO_DATA.
  logic [RECORDS-1:0] cursor_records;

  always_ff @(posedge clk) begin
    cursor_enabled <= enabled[cursor_destination];
    for (int r = 0; r < RECORDS; r++)
      cursor_records[r] <= record_valid[r] && !record_resend[r] && record_destination_packed[r] == cursor_destination;
    cursor_in_flight <= cursor_records != '0;
  end

  // A visit fetches only if its destination was enabled at the pick, where its credit was
  // checked, and is still enabled at the lookup. The mode is then held for the result, because
  // an accepted FETCH has taken a read count in the index and a PROBE has not.
  assign visit_fetching = cursor_fetching && cursor_enabled;

  always_ff @(posedge clk)
    if (cursor_state == CURSOR_PICK)
      cursor_fetching <= candidate_enabled;
    else if (cursor_state == CURSOR_LOOKUP)
      cursor_fetching <= visit_fetching;

  resend_offset #(.PACKET_W(PACKET_W)) deferred_product (
    .clk, .start(cursor_offset_start), .packet(fetch_packet), .stride(lookup_stride),
    .busy(cursor_offset_busy), .offset(cursor_offset));

  // A fetch for another port than the destination's last one waits until that port has sent
  // its frames, and the destination is left out of the scan meanwhile. The ports that would
  // hold a fetch back are worked out before the event's port is read, for timing.
  logic [DESTINATIONS-1:0] move_waiting;
  logic [7:0] route_blocked, deferred_full;
  logic move_hold;

  always_ff @(posedge clk) begin
    route_blocked <= '0;
    deferred_full <= '0;
    for (int p = 0; p < 8; p++)
      route_blocked[p] <= cursor_busy && cursor_route != PORT_W'(p);
    for (int p = 0; p < PORTS; p++)
      deferred_full[p] <= port_deferred[p] >= 2'(PORT_DEFERRED);
  end

  always_ff @(posedge clk) begin
    move_hold <= cursor_state == CURSOR_INFO_DATA && cursor_fetching && route_blocked[info_read[INFO_W-1 -: PORT_W]];
    move_waiting <= (move_waiting & egress_busy) | (one_hot(cursor_destination) & {DESTINATIONS{move_hold}});

    if (reset) begin
      move_hold    <= 1'b0;
      move_waiting <= '0;
    end
  end

  // The engine counts a fetch in flight a few cycles after its step, and until then the drain
  // does not take the destination's flags as idle.
  localparam int STEP_FLAG_CYCLES = 4;
  logic [2:0] settle_count;

  always_ff @(posedge clk)
    if (reset)
      settle_count <= '0;
    else if (record_take_cursor || (cursor_state == CURSOR_STEP && fetch_issued))
      settle_count <= 3'(STEP_FLAG_CYCLES);
    else if (settle_count != '0)
      settle_count <= settle_count - 3'd1;

  always_ff @(posedge clk)
    if (record_take_cursor)
      settling_destination <= cursor_destination;

  assign fetch_settling = settle_count != '0;

  // A disabled destination's frames are only passed, so it needs no credit.
  logic [DESTINATIONS-1:0] cursor_ready_vector;
  assign cursor_ready_vector = pending & (~enabled | (fetch_open & ~move_waiting));
  logic cursor_settled;
  logic [DEST_W-1:0] cursor_candidate;

  // The destinations of a port take turns. The scan runs over all 64, so without turns a port
  // whose fetch slot frees up would nearly always go to its lowest-numbered ready destination.
  // One that has had its step waits until every other ready destination of its port has had
  // one, and a port starts a new round once none is left. The step is registered before it
  // marks its destination, for timing, which adds a cycle of age, but the scan has moved on
  // from the destination last served by then.
  logic [DESTINATIONS-1:0] served;
  logic [PORTS-1:0] round_open;
  logic [7:0] round_open_wide;
  logic served_step;
  logic [DEST_W-1:0] served_destination;
  logic [PORT_W-1:0] scan_port;

  always_ff @(posedge clk) begin
    served_step        <= cursor_state == CURSOR_STEP && step_ready && !step_from_completion && !reset;
    served_destination <= cursor_destination;
  end

  // round_open follows reset registers, and the cursor looks at it only once the start-up clear
  // is over, so it has no reset of its own. Only enabled destinations take turns, since the
  // others' frames are only passed.
  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++)
      round_open[p] <= (cursor_ready_vector & ~served & port_member[p]) != '0;

  assign round_open_wide = 8'(round_open);
  assign scan_port       = table_port_copy[cursor_scan];

  always_ff @(posedge clk)
    if (reset)
      served <= '0;
    else
      for (int d = 0; d < DESTINATIONS; d++) begin
        logic round_closed;
        round_closed = 1'b0;
        for (int p = 0; p < PORTS; p++)
          round_closed |= port_member[p][d] && !round_open[p];
        if (served_step && served_destination == DEST_W'(d))
          served[d] <= 1'b1;
        else if (round_closed)
          served[d] <= 1'b0;
      end

  // The scan leaves out a destination with its fetch out and one whose table port has its
  // deferred frames on their way, because the event table would only turn the cursor back from
  // them. At MTU 576 those picks took most of the cursor's cycles, and ports idled with deferred
  // frames waiting. The event's own port is still checked before the lookup. A fetch is marked
  // out from its take until its record finishes, and a destination has one at a time.
  logic [DESTINATIONS-1:0] fetch_out, fetch_blocked;

  always_ff @(posedge clk)
    if (reset)
      fetch_out <= '0;
    else
      for (int d = 0; d < DESTINATIONS; d++)
        if (record_take_cursor && cursor_destination == DEST_W'(d))
          fetch_out[d] <= 1'b1;
        else if (record_finish && !record_resend[record_finish_index] &&
                 record_destination[record_finish_index] == DEST_W'(d))
          fetch_out[d] <= 1'b0;

  always_ff @(posedge clk)
    for (int d = 0; d < DESTINATIONS; d++) begin
      logic port_full;
      port_full = 1'b0;
      for (int p = 0; p < PORTS; p++)
        port_full |= port_member[p][d] && deferred_full[p];
      fetch_blocked[d] <= enabled[d] && (fetch_out[d] || port_full);
    end

  always_ff @(posedge clk) begin
    cursor_candidate  <= cursor_scan;
    candidate_enabled <= enabled[cursor_scan];
    cursor_eligible   <= cursor_ready_vector[cursor_scan] && !fetch_blocked[cursor_scan] &&
                         !(served[cursor_scan] && enabled[cursor_scan] && round_open_wide[scan_port]);
    cursor_settled    <= cursor_state == CURSOR_PICK && !reset && !probe_valid && !(cursor_settled && cursor_eligible);
  end

  assign cursor_read_destination = cursor_destination;
  assign table_want_cursor       = cursor_state == CURSOR_LINK || cursor_state == CURSOR_INFO || cursor_state == WALK_LINK;
  assign table_slot_cursor       = cursor_state == WALK_LINK ? walk_esn[SLOT_W-1:0] : fetch_slot;
  assign lookup_want_cursor      = cursor_state == CURSOR_LOOKUP || cursor_state == WALK_LOOKUP;
  assign cursor_offset_start     = cursor_state == CURSOR_RESULT && result_cursor;
  assign issue_cursor            = cursor_state == CURSOR_REQUEST;

  always_comb begin
    lookup_cursor.mode        = lookup_mode_t'(visit_fetching ? LOOKUP_FETCH : LOOKUP_PROBE);
    lookup_cursor.esn         = esn_of(fetch_slot, tail);
    lookup_cursor.destination = cursor_destination;
    lookup_cursor.first       = 16'(fetch_packet);
    lookup_cursor.last        = 16'(fetch_packet);
    lookup_cursor.queue_full  = 1'b0;
    if (cursor_state == WALK_LOOKUP) begin
      lookup_cursor.mode  = LOOKUP_PROBE;
      lookup_cursor.esn   = walk_esn;
      lookup_cursor.first = '0;
      lookup_cursor.last  = '0;
    end
  end

  always_comb begin
    new_request_cursor.address      = fetch_base + cursor_offset;
    new_request_cursor.esn          = esn_of(fetch_slot, tail);
    new_request_cursor.packet_index = 16'(fetch_packet);
    new_request_cursor.frame_bytes  = 16'(fetch_packet) == fetch_packets - 16'd1 ? fetch_last_bytes
                                      : full_frame_bytes(fetch_stride);
    new_request_cursor.destination  = cursor_destination;
    new_request_cursor.port         = fetch_port;
    new_request_cursor.tag          = '0;
  end

  assign deferred_fetched      = record_take_cursor;
  assign deferred_fetched_port = fetch_port;

  // the cursor's step: past the last packet it waits at the end for the link
  logic [PACKET_W-1:0] next_packet;
  assign next_packet = 16'(fetch_packet) + 16'd1 < fetch_packets ? fetch_packet + 1'b1 : CURSOR_END;

  logic step_want_cursor;
  assign step_want_cursor = cursor_state == CURSOR_STEP;
  assign skip_want_cursor = cursor_state == CURSOR_SKIP;
  assign skip_slot_cursor = fetch_slot;

  // status walk
  assign walk_write       = cursor_state == WALK_HEAD;
  assign newest_read_destination = cursor_state == WALK_START ? cursor_destination : force_candidate;
  assign walk_destination = cursor_destination;
  assign walk_head        = walk_esn;
  assign notice_want_status      = cursor_state == WALK_NOTICE;
  assign status_request          = cursor_state == WALK_NOTICE;
  assign status_send_give        = cursor_state == WALK_NOTICE && status_valid;
  assign status_send_destination = cursor_destination;
  assign status_destination      = cursor_destination;
  assign status_body_next        = {walk_esn, walk_sent - 16'd1, 16'd0, status_handed - 32'd1, status_limit};

  always_ff @(posedge clk) begin
    case (cursor_state)
      CURSOR_PICK:
        if (probe_valid) begin
          cursor_destination <= probe_destination;
          walk_chain_valid   <= chain_valid[probe_destination];
          cursor_state       <= WALK_START;
        end else if (cursor_settled && !initializing) begin
          cursor_scan <= cursor_scan + 1'b1;
          if (cursor_eligible) begin
            cursor_destination <= cursor_candidate;
            cursor_state       <= CURSOR_READ;
          end
        end

      CURSOR_READ: begin
        fetch_slot   <= cursor_slot;
        fetch_packet <= cursor_packet;
        cursor_state <= cursor_state_t'(cursor_packet == CURSOR_END ? CURSOR_LINK : CURSOR_INFO);
      end

      CURSOR_LINK:      if (table_grant_cursor) cursor_state <= CURSOR_LINK_WAIT;
      CURSOR_LINK_WAIT: cursor_state <= CURSOR_LINK_DATA;
      CURSOR_LINK_DATA: begin
        fetch_slot   <= link_read[SLOT_W-1:0];
        fetch_packet <= '0;
        cursor_state <= CURSOR_INFO;
      end

      CURSOR_INFO:      if (table_grant_cursor) cursor_state <= CURSOR_INFO_WAIT;
      CURSOR_INFO_WAIT: cursor_state <= CURSOR_INFO_DATA;
      CURSOR_INFO_DATA: begin
        {fetch_port, fetch_last_bytes} <= {info_read, 3'b000};
        if (cursor_fetching && (cursor_in_flight || deferred_full[info_read[INFO_W-1 -: PORT_W]] ||
                                route_blocked[info_read[INFO_W-1 -: PORT_W]]))
          cursor_state <= CURSOR_PICK;
        else
          cursor_state <= CURSOR_LOOKUP;
      end

      CURSOR_LOOKUP:
        if (lookup_grant_cursor)
          cursor_state <= CURSOR_RESULT;

      CURSOR_RESULT:
        if (result_cursor) begin
          fetch_base    <= lookup_base;
          fetch_stride  <= lookup_stride;
          fetch_packets <= lookup_packets;
          fetch_issued  <= 1'b0;
          fetch_unknown <= lookup_verdict == VERDICT_UNKNOWN;
          if (!cursor_fetching) begin
            fetch_skip   <= lookup_verdict != VERDICT_UNKNOWN;
            fetch_charge <= 1'b0;
            cursor_state <= cursor_state_t'(lookup_verdict != VERDICT_UNKNOWN ? CURSOR_SKIP : CURSOR_STEP);
          end else if (lookup_verdict == VERDICT_ACCEPTED) begin
            fetch_skip   <= 1'b0;
            fetch_charge <= 1'b1;
            cursor_state <= CURSOR_OFFSET;
          end else if (lookup_verdict == VERDICT_STORE_LOST) begin
            fetch_skip   <= 1'b1;
            fetch_charge <= 1'b1;
            cursor_state <= CURSOR_SKIP;
          end else if (lookup_verdict == VERDICT_UNWRITTEN)
            cursor_state <= CURSOR_PICK;
          else begin
            fetch_skip   <= 1'b0;
            fetch_charge <= 1'b0;
            cursor_state <= CURSOR_STEP;
          end
        end

      CURSOR_OFFSET:
        if (!cursor_offset_busy)
          cursor_state <= CURSOR_REQUEST;

      CURSOR_REQUEST:
        if (record_take_cursor) begin
          fetch_issued <= 1'b1;
          cursor_state <= CURSOR_STEP;
        end

      CURSOR_SKIP:
        if (skip_grant_cursor)
          cursor_state <= CURSOR_STEP;

      CURSOR_STEP:
        if (step_ready && !step_from_completion)
          cursor_state <= CURSOR_PICK;

      // status walk from the oldest event that may still be unreleased
      WALK_START:
        if (!fresh_first) begin
          walk_esn    <= chain_head[cursor_destination];
          walk_newest <= newest_read;
          if (walk_chain_valid)
            cursor_state <= WALK_LOOKUP;
          else begin
            probe_valid  <= 1'b0;
            cursor_state <= CURSOR_PICK;
          end
        end

      WALK_LOOKUP:
        if (lookup_grant_cursor)
          cursor_state <= WALK_RESULT;

      WALK_RESULT:
        if (result_cursor) begin
          walk_sent <= lookup_sent;
          if (lookup_verdict == VERDICT_ACCEPTED) begin
            if (lookup_sent != '0)
              cursor_state <= WALK_NOTICE;
            else begin
              probe_valid  <= 1'b0;
              cursor_state <= CURSOR_PICK;
            end
          end else if (walk_esn == walk_newest) begin
            probe_valid  <= 1'b0;
            cursor_state <= CURSOR_PICK;
          end else
            cursor_state <= WALK_LINK;
        end

      WALK_LINK:      if (table_grant_cursor) cursor_state <= WALK_LINK_WAIT;
      WALK_LINK_WAIT: cursor_state <= WALK_LINK_DATA;

      // A link whose check bits differ belongs to a later owner of the slot, so the chain is
      // broken there and the walk goes on from the newest event.
      WALK_LINK_DATA: begin
        if (link_read[LINK_W-1 -: LINK_CHECK_W] == walk_esn[SLOT_W+LINK_CHECK_W-1:SLOT_W])
          walk_esn <= walk_esn + 32'(SLOT_W'(link_read[SLOT_W-1:0] - walk_esn[SLOT_W-1:0]));
        else
          walk_esn <= walk_newest;
        cursor_state <= WALK_HEAD;
      end

      WALK_HEAD:
        if (walk_write_taken)
          cursor_state <= WALK_LOOKUP;

      WALK_NOTICE:
        if (send_slot_load && owner_status) begin
          probe_valid  <= 1'b0;
          cursor_state <= CURSOR_PICK;
        end

      default: cursor_state <= CURSOR_PICK;
    endcase

    if (probe_request)
      probe_valid <= 1'b1;

    if (reset) begin
      cursor_state <= CURSOR_PICK;
      cursor_scan  <= '0;
      probe_valid  <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (probe_request)
      probe_destination <= probe_request_destination;

  // ---------------------------------------------------------------------------------------
  // Completions

  typedef enum logic [2:0] {
    COMPLETE_IDLE, COMPLETE_ASK, COMPLETE_ANSWER, COMPLETE_ITEM, COMPLETE_SEND, COMPLETE_CHECK,
    COMPLETE_FINAL, COMPLETE_OUTPUTS
  } complete_state_t;

  complete_state_t complete_state;
  framer_completion_t complete_q;
  logic complete_done_pending, complete_skip_pending, complete_step_pending;
  logic [SLOT_W-1:0] complete_slot;
  logic complete_drain, complete_others;
  logic complete_dropped, complete_abandon, complete_retry;

  assign completion_ready = complete_state == COMPLETE_IDLE && !reset;
  assign complete_dropped = complete_q.outcome != FRAMER_SENT && complete_q.outcome != FRAMER_READ_FAILED;
  assign complete_retry   = complete_q.outcome == FRAMER_READ_FAILED && !complete_abandon;

  // A resend whose read failed is checked again first, and one whose event has been released
  // meanwhile ends there like a range not yet started. A failed fetch is always read again.
  assign lookup_want_completion = complete_state == COMPLETE_ASK;

  always_comb begin
    lookup_completion.mode        = LOOKUP_RECHECK;
    lookup_completion.esn         = complete_q.esn;
    lookup_completion.destination = complete_q.destination;
    lookup_completion.first       = complete_q.packet_index;
    lookup_completion.last        = complete_q.packet_index;
    lookup_completion.queue_full  = 1'b0;
  end


  assign notice_want_completion = complete_state == COMPLETE_ITEM;
  assign completion_item_give   = complete_state == COMPLETE_ITEM;
  assign completion_send_give   = complete_state == COMPLETE_SEND;
  assign completion_esn         = complete_q.esn;
  assign completion_packet      = complete_q.packet_index;
  assign completion_destination = complete_q.destination;

  always_comb
    case (complete_q.outcome)
      FRAMER_UNCORRECTABLE: completion_reason = REFUSE_UNCORRECTABLE;
      FRAMER_MISMATCH:      completion_reason = REFUSE_MISMATCH;
      default:              completion_reason = REFUSE_CHECKSUM;
    endcase

  // another resend of the same destination still in the framer
  always_comb begin
    complete_others = 1'b0;
    for (int r = 0; r < RECORDS; r++)
      if (record_valid[r] && record_resend[r] && record_destination_packed[r] == complete_q.destination &&
          RECORD_W'(r) != complete_q.tag[RECORD_W-1:0])
        complete_others = 1'b1;
  end

  // The other records are counted in COMPLETE_CHECK, and no resend record is taken from then
  // until COMPLETE_FINAL, so the count still holds there.
  logic complete_others_held;
  logic [DESTINATIONS-1:0] complete_select;

  assign complete_checking = complete_state == COMPLETE_CHECK || complete_state == COMPLETE_FINAL;

  always_ff @(posedge clk) begin
    complete_others_held <= complete_others;
    complete_select      <= one_hot(complete_q.destination);
  end

  assign complete_drain = complete_q.resend && |(draining & complete_select) && !complete_others_held;

  assign record_finish       = complete_state == COMPLETE_FINAL && issue_state != ISSUE_FINISH && !complete_retry;
  assign record_finish_index = complete_q.tag[RECORD_W-1:0];
  assign retry_push          = complete_state == COMPLETE_FINAL && issue_state != ISSUE_FINISH && complete_retry;
  assign retry_push_index    = complete_q.tag[RECORD_W-1:0];
  assign retry_push_resend   = complete_q.resend;

  assign done_want_completion = complete_state == COMPLETE_OUTPUTS && complete_done_pending;
  assign done_slot_completion = complete_slot;
  assign skip_want_completion = complete_state == COMPLETE_OUTPUTS && complete_skip_pending;
  assign skip_slot_completion = complete_slot;
  assign deferred_dropped      = record_finish && !complete_q.resend && complete_dropped;
  assign deferred_dropped_port = complete_q.port;

  always_ff @(posedge clk) begin
    case (complete_state)
      COMPLETE_IDLE:
        if (completion_valid) begin
          complete_q       <= completion;
          complete_abandon <= 1'b0;
          if (completion.outcome == FRAMER_READ_FAILED)
            complete_state <= complete_state_t'(completion.resend ? COMPLETE_ASK : COMPLETE_CHECK);
          else if (completion.outcome != FRAMER_SENT)
            complete_state <= COMPLETE_ITEM;
          else
            complete_state <= COMPLETE_CHECK;
        end

      COMPLETE_ASK:
        if (lookup_grant_completion)
          complete_state <= COMPLETE_ANSWER;

      COMPLETE_ANSWER:
        if (result_completion) begin
          complete_abandon <= lookup_verdict == VERDICT_RELEASED || lookup_verdict == VERDICT_UNKNOWN;
          complete_state   <= COMPLETE_CHECK;
        end

      COMPLETE_ITEM:
        if (owner_completion && item_slot_load)
          complete_state <= COMPLETE_SEND;

      COMPLETE_SEND:
        if (owner_completion && send_slot_load)
          complete_state <= COMPLETE_CHECK;

      COMPLETE_CHECK: complete_state <= COMPLETE_FINAL;

      // The drain decision is made here or in the issuer's finish, never both at once.
      COMPLETE_FINAL:
        if (issue_state != ISSUE_FINISH) begin
          complete_slot         <= complete_q.esn[SLOT_W-1:0];
          complete_done_pending <= 1'b0;
          complete_skip_pending <= 1'b0;
          complete_step_pending <= 1'b0;
          if (complete_retry)
            complete_state <= COMPLETE_IDLE;
          else begin
            complete_state <= COMPLETE_OUTPUTS;
            if (complete_q.resend) begin
              complete_done_pending <= complete_drain;
              if (complete_drain)
                complete_slot <= drain_slot[complete_q.destination];
            end else begin
              complete_done_pending <= 1'b1;
              complete_skip_pending <= complete_dropped;
              complete_step_pending <= complete_dropped;
            end
          end
        end

      COMPLETE_OUTPUTS: begin
        if (done_grant_completion)
          complete_done_pending <= 1'b0;
        if (skip_grant_completion)
          complete_skip_pending <= 1'b0;
        if (step_from_completion && step_ready)
          complete_step_pending <= 1'b0;
        if ((!complete_done_pending || done_grant_completion) &&
            (!complete_skip_pending || skip_grant_completion) &&
            (!complete_step_pending || (step_from_completion && step_ready)))
          complete_state <= COMPLETE_IDLE;
      end

      default: complete_state <= COMPLETE_IDLE;
    endcase

    if (reset)
      complete_state <= COMPLETE_IDLE;
  end

  // steps to the credit engine: the completion's drop, else the cursor's pass
  assign step_from_completion = complete_state == COMPLETE_OUTPUTS && complete_step_pending;
  assign step_valid           = step_from_completion || step_want_cursor;
  assign step_destination     = step_from_completion ? complete_q.destination : cursor_destination;
  assign step_drop            = step_from_completion;
  assign step_pass            = !step_from_completion;
  assign step_fetch           = !step_from_completion && fetch_issued;
  assign step_charge          = !step_from_completion && fetch_charge && (fetch_issued || fetch_skip);
  assign step_cursor_slot     = fetch_slot;
  assign step_cursor_packet   = next_packet;

  // ---------------------------------------------------------------------------------------
  // Queue flags: ranges waiting and ranges draining

  logic [QUEUE_W:0] issue_queue_used;
  logic [DESTINATIONS-1:0] issue_select, head_select;

  assign issue_select = one_hot(issue_destination);
  assign head_select  = one_hot(range_head.destination);
  // The fill is registered, and a push in that cycle keeps the flag up.
  logic issue_push_seen;

  always_ff @(posedge clk) begin
    issue_queue_used <= queue_write_pointer[issue_destination] - queue_read_pointer[issue_destination];
    issue_push_seen  <= queue_push && range_head.destination == issue_destination;
  end

  always_ff @(posedge clk)
    if (reset) begin
      queued      <= '0;
      draining    <= '0;
      new_write   <= '0;
      new_read    <= '0;
      new_look    <= '0;
      new_pass_blocked <= '0;
      new_port_waiting <= '0;
    end else begin
      queued      <= queued & ~(issue_select & {DESTINATIONS{issue_finishing && issue_queue_used == (QUEUE_W+1)'(1) &&
                                                                !issue_push_seen}})
                     | (head_select & {DESTINATIONS{queue_push}});
      draining    <= draining & ~(complete_select & {DESTINATIONS{record_finish && complete_drain}})
                     | (issue_select & {DESTINATIONS{issue_finishing && issue_outstanding}});

      if (new_push)
        new_write <= new_write + 7'd1;
      if (new_finished && new_look == new_read)
        new_read <= new_read + 7'd1;

      if (new_step)
        new_look <= new_look + 7'd1;
      else if (new_restart)
        new_look <= new_read;

      if (new_look == new_write && !new_step) begin
        new_pass_blocked <= '0;
        new_port_waiting <= new_restart ? new_pass_blocked : '0;
      end else if (new_pass)
        new_pass_blocked[new_pass_port] <= 1'b1;
    end

  // A message is written at the write pointer and served at the look pointer, never the same place.
  always_ff @(posedge clk) begin
    if (new_push)
      new_served[new_write[5:0]] <= 1'b0;
    if (new_done)
      new_served[new_look[5:0]] <= 1'b1;
  end

  // ---------------------------------------------------------------------------------------
  // Releases: items from messages, and forced marks for disabled destinations

  logic [DESTINATIONS-1:0] force_wanted;
  logic force_load;

  // The wanted bit is registered with its index. Only a load clears it, and each index comes
  // round once in 64 cycles, so the registered bit is still true. One that cannot go out at
  // once is visited again on the next pass.
  logic force_hit;

  always_ff @(posedge clk) begin
    force_hit       <= force_wanted[force_scan] && !reset;
    force_candidate <= force_scan;
  end

  assign force_load = force_hit && release_free && !item_release && cursor_state != WALK_START && !fresh_first;

  always_ff @(posedge clk)
    if (reset) begin
      force_wanted <= '0;
      force_scan   <= '0;
    end else begin
      force_scan   <= force_scan + 1'b1;
      force_wanted <= (force_wanted & chain_valid & ~(one_hot(force_candidate) & {DESTINATIONS{force_load}}))
                      | (one_hot(fresh_q.destination) & {DESTINATIONS{fresh_first && !enabled[fresh_q.destination]}})
                      | (one_hot(unit_table_write.index) & chain_valid & {DESTINATIONS{table_update && !table_enable}});
    end

  always_ff @(posedge clk) begin
    if (release_item_load) begin
      release_valid       <= 1'b1;
      release_mark        <= item_q.kind == ITEM_MARK;
      release_force       <= 1'b0;
      release_esn         <= item_q.value;
      release_destination <= item_q.destination;
    end else if (force_load) begin
      release_valid       <= 1'b1;
      release_mark        <= 1'b1;
      release_force       <= 1'b1;
      release_esn         <= newest_read;
      release_destination <= force_candidate;
    end else if (release_ready)
      release_valid <= 1'b0;

    if (reset)
      release_valid <= 1'b0;
  end

  // ---------------------------------------------------------------------------------------
  // Progress and status timing

  logic [DESTINATIONS-1:0] progress;
  logic [STAMP_W-1:0] now;
  logic [STAMP_W-1:0] stamp_memory [DESTINATIONS];
  logic [DEST_W-1:0] status_scan, status_checked;
  logic [STAMP_W-1:0] status_age;
  logic status_expired, status_progress, status_probe;
  logic [DESTINATIONS-1:0] probe_vector;
  logic sent_progress;

  assign sent_progress  = sent_valid && !sent_dropped && sent_class != FRAME_NOTICE;
  // one destination a cycle: its age is registered, and acted on in the next cycle
  assign status_age = now - stamp_memory[status_scan];

  always_ff @(posedge clk) begin
    status_checked  <= status_scan;
    status_expired  <= status_age >= STAMP_W'(STATUS_PERIOD);
    status_progress <= progress[status_scan];
    status_probe    <= probe_vector[status_scan];
  end

  assign probe_vector   = enabled & chain_valid;
  assign probe_request  = status_probe && !status_progress && status_expired && !probe_valid &&
                          !initializing;
  assign probe_request_destination = status_checked;

  always_ff @(posedge clk)
    if (status_progress || (status_expired && !probe_valid))
      stamp_memory[status_checked] <= now;

  // Every destination starts with a progress mark, so the first pass of the scan loads its stamp.
  always_ff @(posedge clk)
    if (reset) begin
      progress    <= '1;
      now         <= '0;
      status_scan <= '0;
    end else begin
      now         <= now + 1'b1;
      status_scan <= status_scan + 1'b1;
      progress    <= progress & ~one_hot(status_scan)
                     | (one_hot(sent_destination) & {DESTINATIONS{sent_progress}})
                     | (one_hot(item_q.destination) & {DESTINATIONS{item_progress}});
    end

  // ---------------------------------------------------------------------------------------
  // Service stream: whole framer frames and notices, taken in turn

  typedef enum logic [1:0] {SOURCE_NONE, SOURCE_FRAMER, SOURCE_NOTICE} source_t;

  source_t source_locked, source;
  logic prefer_notice;
  logic slice_valid, slice_ready, slice_last;
  logic [127:0] slice_data;
  frame_meta_t slice_meta;
  frame_class_t slice_class;

  always_comb begin
    source = source_locked;
    if (source_locked == SOURCE_NONE) begin
      if (notice_valid && (prefer_notice || !framer_frame_valid))
        source = SOURCE_NOTICE;
      else if (framer_frame_valid)
        source = SOURCE_FRAMER;
    end
  end

  always_comb begin
    slice_valid = 1'b0;
    slice_data  = framer_frame_data;
    slice_last  = framer_frame_last;
    slice_meta  = framer_frame_meta;
    slice_class = frame_class_t'(framer_frame_resend ? FRAME_RESEND : FRAME_DEFERRED);
    if (source == SOURCE_FRAMER)
      slice_valid = framer_frame_valid;
    else if (source == SOURCE_NOTICE) begin
      slice_valid = notice_valid;
      slice_data  = notice_data;
      slice_last  = notice_last;
      slice_meta  = notice_meta;
      slice_class = FRAME_NOTICE;
    end
  end

  assign framer_frame_ready = source == SOURCE_FRAMER && slice_ready;
  assign notice_ready       = source == SOURCE_NOTICE && slice_ready;

  always_ff @(posedge clk)
    if (reset) begin
      source_locked <= SOURCE_NONE;
      prefer_notice <= 1'b0;
    end else if (slice_valid && slice_ready) begin
      source_locked <= source_t'(slice_last ? SOURCE_NONE : source);
      if (slice_last)
        prefer_notice <= source == SOURCE_FRAMER;
    end

  assign deferred_left      = framer_frame_valid && framer_frame_ready && framer_frame_last && !framer_frame_resend;
  assign deferred_left_port = framer_frame_meta.port;

  skid_buffer #(.WIDTH(128 + 1 + $bits(frame_meta_t) + $bits(frame_class_t))) service_slice (
    .clk, .reset,
    .in_valid(slice_valid), .in_ready(slice_ready), .in_data({slice_data, slice_last, slice_meta, slice_class}),
    .out_valid(service_valid), .out_ready(service_ready),
    .out_data({service_data, service_last, service_meta, service_class}));

  // ---------------------------------------------------------------------------------------
  // Throttle hold and counts

  always_ff @(posedge clk)
    if (reset)
      throttle_hold <= 1'b0;
    else if (throttle_hold)
      throttle_hold <= |deferred;
    else
      throttle_hold <= throttle_level && |deferred;

  always_ff @(posedge clk)
    if (reset)
      count_pulses <= '0;
    else begin
      count_pulses[COUNT_QUEUED]   <= count_queued;
      count_pulses[COUNT_REFUSED]  <= count_message_refused || (record_finish && complete_dropped) ||
                                      (cursor_state == CURSOR_STEP && step_ready && !step_from_completion && fetch_unknown);
      count_pulses[COUNT_RESENT]   <= sent_valid && !sent_dropped && sent_class == FRAME_RESEND;
      count_pulses[COUNT_DEFERRED] <= fresh_held && fresh_q.deferred;
      count_pulses[COUNT_FETCHED]  <= sent_valid && !sent_dropped && sent_class == FRAME_DEFERRED;
      count_pulses[COUNT_REFUSALS] <= send_valid && send_ready && !send_status;
      count_pulses[COUNT_STATUS]   <= send_valid && send_ready && send_status;
      count_pulses[COUNT_RELEASES] <= release_valid && release_ready;
    end

endmodule
