// Store-read framer
//
// Resend and deferred requests become whole-packet store reads, resends first, once a staging
// slot is free. A returned packet is written to its slot while its descriptor is compared with
// the request and both checksums are summed, and only a frame that passes every check is passed
// on unchanged. Checked frames leave by port rather than in request order: we take the oldest
// resend, else the oldest deferred frame, whose port is open, so one busy port never holds the
// others. Every request ends in exactly one completion.
module resend_framer
  import evb_pkg::*;
  import framer_pkg::*;
#(
  parameter bit RESET_COPIES = 1'b0   // 1 in the device, where the reset input is the core reset
) (
  input  logic clk,                          // core
  input  logic reset,

  // requests, resends served first
  input  logic resend_valid,
  output logic resend_ready,
  input  framer_request_t resend_request,
  input  logic deferred_valid,
  output logic deferred_ready,
  input  framer_request_t deferred_request,

  // store read port
  output logic read_valid,
  input  logic read_ready,
  output store_read_t read_request,
  input  logic read_data_valid,
  output logic read_data_ready,
  input  store_read_data_t read_data,
  input  logic read_failed,
  input  logic [3:0] read_failed_tag,

  // port handshake with the scheduler
  input  logic [PORTS-1:0] port_open,        // the port would start a service frame now
  output logic [PORTS-1:0] port_waiting,     // a checked frame for the port waits here
  output logic [PORTS-1:0] port_resend,      // and it is a resend, or one of them is
  output logic [PORTS-1:0] port_claim,       // a frame for the port is on its way

  // frames toward the port scheduler
  output logic frame_valid,
  input  logic frame_ready,
  output logic [127:0] frame_data,           // first frame byte in [127:120]
  output logic frame_last,
  output frame_meta_t frame_meta,            // held for the whole frame
  output logic frame_resend,                 // held for the whole frame

  // one per request
  output logic completion_valid,
  input  logic completion_ready,
  output framer_completion_t completion
);

  localparam int RECORDS = 16;               // store tags, one per record
  localparam int SLOTS = 16;
  localparam int SLOT_ROWS = 64;
  localparam int BUFFER_ROWS = SLOTS * SLOT_ROWS;
  localparam int VERDICT_DEPTH = 8;
  localparam logic [10:0] HEADER_BYTES = 11'(FRAME_HEADER_BYTES);

  typedef struct packed {
    logic [FRAMER_TAG_W-1:0] tag;
    logic resend;
    logic [31:0] esn;
    logic [15:0] packet_index;
    logic [10:0] frame_bytes;
    logic [DEST_W-1:0] destination;
    logic [PORT_W-1:0] port;
    logic [3:0] slot;                        // first staging slot
    logic pair;                              // the frame takes the next slot too
  } record_t;

  typedef struct packed {
    logic failed;
    logic uncorrectable;
    logic mismatch;
    logic short_frame;
    logic udp_zero;
    logic [15:0] udp_length;
  } verdict_t;

  function automatic logic [7:0] frame_beats(input logic [10:0] bytes);
    return {1'b0, bytes[10:4]} + 8'(bytes[3:0] != 4'd0);
  endfunction

  // Reset copies. In the device the request, receive and retire sides each take their own copy
  // of the core reset, two registers from it, so that no reset net spans the unit. A testbench
  // drives them all.
  logic request_reset, receive_reset, retire_reset;

  if (RESET_COPIES) begin : g_reset_copies
    reset_pipe request_copy (.clk, .reset_in(reset), .reset_out(request_reset));
    reset_pipe receive_copy (.clk, .reset_in(reset), .reset_out(receive_reset));
    reset_pipe retire_copy (.clk, .reset_in(reset), .reset_out(retire_reset));
  end else begin : g_reset_shared
    assign {request_reset, receive_reset, retire_reset} = {3{reset}};
  end

  // ---------------------------------------------------------------------------------------
  // Request slices

  logic resend_held, deferred_held, resend_take, deferred_take;
  framer_request_t resend_next, deferred_next;

  skid_buffer #(.WIDTH($bits(framer_request_t))) resend_slice (
    .clk, .reset(request_reset),
    .in_valid(resend_valid), .in_ready(resend_ready), .in_data(resend_request),
    .out_valid(resend_held), .out_ready(resend_take), .out_data(resend_next));

  skid_buffer #(.WIDTH($bits(framer_request_t))) deferred_slice (
    .clk, .reset(request_reset),
    .in_valid(deferred_valid), .in_ready(deferred_ready), .in_data(deferred_request),
    .out_valid(deferred_held), .out_ready(deferred_take), .out_data(deferred_next));

  // ---------------------------------------------------------------------------------------
  // Issue

  logic [4:0] issue_pointer, receive_pointer, verdict_pointer;
  logic       read_slice_ready;
  logic       retire_done;

  // records held from issue to completion, and those whose outcome is known
  logic [RECORDS-1:0] held, judged, judged_sent, record_resend;
  logic [RECORDS-1:0][PORT_W-1:0] record_port;

  // A frame of up to 64 beats takes one slot of 64 rows, and a longer one an aligned pair. The
  // free slots are searched a cycle ahead, so no request is issued in the cycle after an issue.
  logic [SLOTS-1:0] slot_free;
  logic             single_found, pair_found, issued_last;
  logic [3:0]       single_slot, pair_slot;

  always_ff @(posedge clk) begin
    single_found <= 1'b0;
    pair_found   <= 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (slot_free[s]) begin
        single_found <= 1'b1;
        single_slot  <= 4'(s);
      end
    // a slot whose partner is taken, so that pairs stay whole for long frames
    for (int s = SLOTS - 1; s >= 0; s--)
      if (slot_free[s] && !slot_free[s ^ 1])
        single_slot <= 4'(s);
    for (int s = SLOTS - 2; s >= 0; s -= 2)
      if (slot_free[s] && slot_free[s + 1]) begin
        pair_found <= 1'b1;
        pair_slot  <= 4'(s);
      end
  end

  function automatic logic long_frame(input logic [10:0] bytes);
    return bytes > 11'(16 * SLOT_ROWS);
  endfunction

  // Records are freed out of order too, so a free one is searched the same way. The issue
  // order is kept apart, for the receive side and the verdicts.
  logic       record_found;
  logic [3:0] free_record;
  logic [3:0] issue_order [RECORDS];

  always_ff @(posedge clk) begin
    record_found <= 1'b0;
    for (int r = RECORDS - 1; r >= 0; r--)
      if (!held[r]) begin
        record_found <= 1'b1;
        free_record  <= 4'(r);
      end
  end

  framer_request_t chosen;
  logic       resend_fits, deferred_fits, issue;

  assign chosen        = resend_held ? resend_next : deferred_next;
  assign resend_fits   = long_frame(resend_next.frame_bytes) ? pair_found : single_found;
  assign deferred_fits = long_frame(deferred_next.frame_bytes) ? pair_found : single_found;

  // A deferred fetch is issued only while fewer than two reads were out a cycle earlier, so at
  // most three are out. The store returns reads in issue order, and while the merger catches up
  // after a timeout the writes leave reads about a third of the port, so a resend would
  // otherwise wait behind every fetch already issued.
  localparam int DEFERRED_AHEAD = 2;
  logic deferred_room;

  always_ff @(posedge clk)
    deferred_room <= 5'(issue_pointer - receive_pointer) < 5'(DEFERRED_AHEAD);

  assign issue = read_slice_ready && record_found && !issued_last &&
                 (resend_held ? resend_fits : deferred_held && deferred_fits && deferred_room);
  assign resend_take   = issue && resend_held;
  assign deferred_take = issue && !resend_held;

  record_t records [RECORDS];
  record_t issued_record;

  always_comb begin
    issued_record.tag          = chosen.tag;
    issued_record.resend       = resend_held;
    issued_record.esn          = chosen.esn;
    issued_record.packet_index = chosen.packet_index;
    issued_record.frame_bytes  = chosen.frame_bytes;
    issued_record.destination  = chosen.destination;
    issued_record.port         = chosen.port;
    issued_record.pair         = long_frame(chosen.frame_bytes);
    issued_record.slot         = issued_record.pair ? pair_slot : single_slot;
  end

  always_ff @(posedge clk)
    if (issue) begin
      records[free_record]            <= issued_record;
      record_port[free_record]        <= chosen.port;
      record_resend[free_record]      <= resend_held;
      issue_order[issue_pointer[3:0]] <= free_record;
    end

  // older[i][j]: record i was issued before record j
  logic [RECORDS-1:0] older [RECORDS];
  logic [RECORDS-1:0][RECORDS-1:0] age;
  logic [RECORDS-1:0] issued_bit;

  assign issued_bit = RECORDS'(1) << free_record;

  always_ff @(posedge clk)
    if (issue)
      for (int r = 0; r < RECORDS; r++)
        if (4'(r) == free_record)
          older[r] <= '0;
        else
          older[r] <= (older[r] & ~issued_bit) | ({RECORDS{held[r]}} & issued_bit);

  always_comb
    for (int r = 0; r < RECORDS; r++)
      age[r] = older[r];

  always_ff @(posedge clk)
    if (request_reset) begin
      issue_pointer <= '0;
      issued_last   <= 1'b0;
    end else begin
      issued_last <= issue;
      if (issue)
        issue_pointer <= issue_pointer + 5'd1;
    end

  // The store tag is the record number, so at most 16 reads are out.
  store_read_t issued_read;

  always_comb begin
    issued_read.addr  = chosen.address;
    issued_read.beats = frame_beats(chosen.frame_bytes) + 8'd1;
    issued_read.tag   = free_record;
  end

  skid_buffer #(.WIDTH($bits(store_read_t))) read_slice (
    .clk, .reset(request_reset),
    .in_valid(issue), .in_ready(read_slice_ready), .in_data(issued_read),
    .out_valid(read_valid), .out_ready(read_ready), .out_data(read_request));

  // ---------------------------------------------------------------------------------------
  // Receive

  // Room for every frame is reserved at issue, so read data is never held back.
  logic             beat_valid, fail_valid;
  store_read_data_t beat;

  always_ff @(posedge clk) begin
    if (receive_reset) begin
      read_data_ready <= 1'b0;
      beat_valid      <= 1'b0;
      fail_valid      <= 1'b0;
    end else begin
      read_data_ready <= 1'b1;
      beat_valid      <= read_data_valid && read_data_ready;
      fail_valid      <= read_failed;
    end
    beat <= read_data;
  end

  // Returned beats and failures come in issue order, one record at a time, so neither tag
  // is needed to find the record.
  logic [3:0] unused_fail_tag, unused_beat_tag;
  assign unused_fail_tag = read_failed_tag;
  assign unused_beat_tag = beat.tag;

  record_t    receiving;
  logic       close;
  logic [7:0] beat_count;                    // 0 is the descriptor
  logic [9:0] write_row;
  logic       mismatch_seen, uncorrectable_seen;
  logic [15:0] udp_length;
  logic       udp_zero;

  // The record is read a cycle ahead into a register, which is safe because its first beat
  // comes at least three cycles after the record is written.
  logic [4:0] receive_pointer_next;

  assign receive_pointer_next = close ? receive_pointer + 5'd1 : receive_pointer;

  always_ff @(posedge clk)
    receiving <= records[issue_order[receive_pointer_next[3:0]]];

  logic descriptor, frame_beat_0, frame_beat_1, frame_beat_2;
  logic descriptor_good;

  assign descriptor   = beat_count == 8'd0;
  assign frame_beat_0 = beat_count == 8'd1;
  assign frame_beat_1 = beat_count == 8'd2;
  assign frame_beat_2 = beat_count == 8'd3;
  assign close        = (beat_valid && beat.last) || fail_valid;

  assign descriptor_good = beat.data[127:96] == receiving.esn &&
                           beat.data[95:80]  == receiving.packet_index &&
                           beat.data[79:64]  == {5'd0, receiving.frame_bytes} &&
                           beat.data[31:24]  == 8'(receiving.destination);

  // bytes inside the frame
  logic [127:0] kept;
  logic [3:0]   tail_bytes;
  logic [15:0]  tail_keep;                   // bit 15 is byte 0

  logic [127:0] beat_data;

  assign beat_data  = beat.data;
  assign tail_bytes = receiving.frame_bytes[3:0];
  assign tail_keep  = ~(16'hFFFF >> tail_bytes);

  for (genvar i = 0; i < 16; i++) begin : g_byte
    assign kept[127 - 8*i -: 8] = (!descriptor && (!beat.last || tail_bytes == 4'd0 || tail_keep[15 - i]))
                                ? beat_data[127 - 8*i -: 8] : 8'd0;
  end

  // Frame beat 0 holds IPv4 bytes 14-15, beat 1 the IPv4 bytes 16-31 with the addresses of
  // the pseudo-header from byte 26, beat 2 the rest of the destination address, the UDP header
  // and the first payload bytes. The pseudo-header's protocol word goes in with the descriptor,
  // and its UDP length is added at the verdict.
  logic [127:0] udp_part, ip_part;

  always_comb
    for (int w = 0; w < 8; w++) begin
      udp_part[127 - 16*w -: 16] = (!descriptor && !frame_beat_0 && (!frame_beat_1 || w >= 5))
                                 ? kept[127 - 16*w -: 16] : 16'd0;
      ip_part[127 - 16*w -: 16]  = ((frame_beat_0 && w == 7) || frame_beat_1 || (frame_beat_2 && w == 0))
                                 ? kept[127 - 16*w -: 16] : 16'd0;
    end

  logic [15:0] udp_length_now;
  logic        udp_zero_now;

  assign udp_length_now = frame_beat_2 ? kept[79:64] : udp_length;
  assign udp_zero_now   = frame_beat_2 ? kept[63:48] == 16'd0 : udp_zero;

  // stage into the buffer and both sums
  logic         stage_write;
  logic [9:0]   stage_row;
  logic [127:0] stage_data;
  logic         sum_beat_valid, sum_first, sum_last;
  logic [127:0] udp_beat, ip_beat;

  always_ff @(posedge clk) begin
    stage_row      <= write_row;
    stage_data     <= kept;
    sum_first      <= descriptor;
    sum_last       <= close;
    udp_beat       <= beat_valid ? (udp_part | (descriptor ? {16'h0011, 112'd0} : 128'd0)) : 128'd0;
    ip_beat        <= beat_valid ? ip_part : 128'd0;
    if (receive_reset) begin
      stage_write    <= 1'b0;
      sum_beat_valid <= 1'b0;
    end else begin
      stage_write    <= beat_valid && !descriptor;
      sum_beat_valid <= beat_valid || fail_valid;
    end
  end

  // verdict queue, one entry per closed read
  verdict_t   verdict_queue [VERDICT_DEPTH];
  logic [3:0] verdict_head, verdict_tail;
  verdict_t   closing;

  always_comb begin
    closing.failed        = fail_valid;
    closing.uncorrectable = uncorrectable_seen || (beat_valid && beat.uncorrectable);
    closing.mismatch      = descriptor ? !descriptor_good : mismatch_seen;
    closing.short_frame   = receiving.frame_bytes < HEADER_BYTES;
    closing.udp_zero      = udp_zero_now;
    closing.udp_length    = udp_length_now;
  end

  always_ff @(posedge clk)
    if (close)
      verdict_queue[verdict_tail[2:0]] <= closing;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      beat_count         <= beat_count + 8'd1;
      uncorrectable_seen <= uncorrectable_seen || beat.uncorrectable;
      udp_length         <= udp_length_now;
      udp_zero           <= udp_zero_now;
      if (descriptor) begin
        mismatch_seen <= !descriptor_good;
        write_row     <= {receiving.slot, 6'd0};
      end else
        write_row     <= write_row + 10'd1;
    end
    if (close) begin
      receive_pointer    <= receive_pointer_next;
      verdict_tail       <= verdict_tail + 4'd1;
      beat_count         <= '0;
      uncorrectable_seen <= 1'b0;
    end

    if (receive_reset) begin
      receive_pointer    <= '0;
      beat_count         <= '0;
      verdict_tail       <= '0;
      mismatch_seen      <= 1'b0;
      uncorrectable_seen <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Checksums and verdict

  logic        udp_sum_valid, ip_sum_valid;
  logic [15:0] udp_sum, ip_sum;

  segmenter_checksum udp_checksum (
    .clk, .reset(receive_reset),
    .beat_valid(sum_beat_valid), .beat(udp_beat), .beat_first(sum_first), .beat_last(sum_last),
    .sum_valid(udp_sum_valid), .sum(udp_sum));

  segmenter_checksum ip_checksum (
    .clk, .reset(receive_reset),
    .beat_valid(sum_beat_valid), .beat(ip_beat), .beat_first(sum_first), .beat_last(sum_last),
    .sum_valid(ip_sum_valid), .sum(ip_sum));

  // Both sums see the same beats, so they are ready together.
  logic unused_ip_sum_valid;
  assign unused_ip_sum_valid = ip_sum_valid;

  // A good frame sums to 0xFFFF. With the UDP length still to add, the 17-bit total of a good
  // datagram is 0x0FFFF or 0x1FFFE. A zero UDP checksum field is ones-complement equal to
  // 0xFFFF but is never sent, so it is taken as an error.
  verdict_t        verdict;
  logic [16:0]     udp_total;
  logic            ip_good, udp_good;
  framer_outcome_t outcome;
  framer_outcome_t outcomes [RECORDS];
  logic [3:0]      verdict_record;

  assign verdict_record = issue_order[verdict_pointer[3:0]];

  assign verdict   = verdict_queue[verdict_head[2:0]];
  assign udp_total = {1'b0, udp_sum} + {1'b0, verdict.udp_length};
  assign ip_good   = ip_sum == 16'hFFFF;
  assign udp_good  = (udp_total == 17'h0FFFF || udp_total == 17'h1FFFE) && !verdict.udp_zero;

  always_comb
    if (verdict.failed)
      outcome = FRAMER_READ_FAILED;
    else if (verdict.uncorrectable)
      outcome = FRAMER_UNCORRECTABLE;
    else if (verdict.mismatch)
      outcome = FRAMER_MISMATCH;
    else if (verdict.short_frame || !ip_good || !udp_good)
      outcome = FRAMER_CHECKSUM;
    else
      outcome = FRAMER_SENT;

  // The outcome is registered before it reaches the record vectors, which the retire
  // choice reads across the unit.
  logic            judging;
  logic [3:0]      judged_record;
  framer_outcome_t judged_outcome;

  always_ff @(posedge clk) begin
    judging        <= udp_sum_valid;
    judged_record  <= verdict_record;
    judged_outcome <= outcome;
    if (receive_reset)
      judging <= 1'b0;
  end

  always_ff @(posedge clk)
    if (judging) begin
      outcomes[judged_record]    <= judged_outcome;
      judged_sent[judged_record] <= judged_outcome == FRAMER_SENT;
    end

  always_ff @(posedge clk)
    if (receive_reset) begin
      verdict_pointer <= '0;
      verdict_head    <= '0;
    end else if (udp_sum_valid) begin
      verdict_pointer <= verdict_pointer + 5'd1;
      verdict_head    <= verdict_head + 4'd1;
    end

  // ---------------------------------------------------------------------------------------
  // Retire: pick a record, send or drop it, then complete

  typedef enum logic [1:0] {RETIRE_IDLE, RETIRE_SEND, RETIRE_DRAIN, RETIRE_REPORT} retire_state_t;

  retire_state_t   retire_state;
  logic [3:0]      retire_index;
  record_t         retiring;
  framer_outcome_t retiring_outcome;
  logic [9:0]      send_row;
  logic [7:0]      send_left;
  logic            last_accepted;

  assign retiring         = records[retire_index];
  assign retiring_outcome = outcomes[retire_index];

  // Records that can go now: drops at once, checked frames once their port is open. Ports 6
  // and 7 never reach us, and count as open so that a stray request cannot wedge the framer.
  logic [7:0]         open_ports;
  logic [RECORDS-1:0] waiting, can_drop, can_resend, can_defer;

  assign open_ports = {2'b11, port_open};

  always_comb
    for (int r = 0; r < RECORDS; r++) begin
      waiting[r]    = held[r] && judged[r] && !(retire_state != RETIRE_IDLE && retire_index == 4'(r));
      can_drop[r]   = waiting[r] && !judged_sent[r];
      can_resend[r] = waiting[r] && judged_sent[r] && record_resend[r] && open_ports[record_port[r]];
      can_defer[r]  = waiting[r] && judged_sent[r] && !record_resend[r] && open_ports[record_port[r]];
    end

  // The choice takes two registered steps: the candidates, then the oldest of the first class
  // that has one. A pick is valid only if made in an idle cycle that took nothing, from
  // candidates sampled after the last record taken had left them.
  logic [RECORDS-1:0] drops, resends, deferrals;

  always_ff @(posedge clk) begin
    drops     <= can_drop;
    resends   <= can_resend;
    deferrals <= can_defer;
  end

  // the one candidate that no other candidate is older than
  function automatic logic [RECORDS-1:0] oldest(input logic [RECORDS-1:0] candidates,
                                                input logic [RECORDS-1:0][RECORDS-1:0] issued_before);
    logic [RECORDS-1:0] beaten;
    beaten = '0;
    for (int i = 0; i < RECORDS; i++)
      if (candidates[i])
        beaten = beaten | issued_before[i];
    return candidates & ~beaten;
  endfunction

  logic [RECORDS-1:0] pick;
  logic       pick_valid, pick_sent, retire_take;
  logic [3:0] pick_index;
  logic [PORT_W-1:0] pick_port;

  always_ff @(posedge clk) begin
    pick_valid <= !retire_reset && retire_state == RETIRE_IDLE && !retire_take && (drops | resends | deferrals) != '0;
    pick_sent  <= drops == '0;
    if (drops != '0)
      pick <= oldest(drops, age);
    else if (resends != '0)
      pick <= oldest(resends, age);
    else
      pick <= oldest(deferrals, age);
  end

  // the pick is one-hot
  always_comb begin
    pick_index = '0;
    pick_port  = '0;
    for (int r = 0; r < RECORDS; r++)
      if (pick[r]) begin
        pick_index = pick_index | 4'(r);
        pick_port  = pick_port | record_port[r];
      end
  end

  assign retire_take = retire_state == RETIRE_IDLE && pick_valid;

  record_t picked;
  assign picked = records[pick_index];

  always_comb
    for (int p = 0; p < PORTS; p++)
      port_claim[p] = retire_take && pick_sent && pick_port == PORT_W'(p);

  logic [PORTS-1:0] waiting_ports, resend_ports;

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      waiting_ports[p] = 1'b0;
      resend_ports[p]  = 1'b0;
      for (int r = 0; r < RECORDS; r++)
        if (waiting[r] && judged_sent[r] && record_port[r] == PORT_W'(p)) begin
          waiting_ports[p] = 1'b1;
          resend_ports[p]  = resend_ports[p] || record_resend[r];
        end
    end

  always_ff @(posedge clk)
    if (retire_reset) begin
      port_waiting <= '0;
      port_resend  <= '0;
    end else begin
      port_waiting <= waiting_ports;
      port_resend  <= resend_ports;
    end

  // buffer memory, eight EBRs
  logic [127:0] buffer [BUFFER_ROWS];
  logic [127:0] buffer_q;
  logic         buffer_q_valid, buffer_q_last;
  logic         output_slice_ready, advance;

  assign advance = !buffer_q_valid || output_slice_ready;

  always_ff @(posedge clk) begin
    if (stage_write)
      buffer[stage_row] <= stage_data;
    if (advance)
      buffer_q <= buffer[send_row];
  end

  // slots and records held
  logic [SLOTS-1:0] slot_taken, slot_returned;

  always_comb begin
    slot_taken    = '0;
    slot_returned = '0;
    if (issue) begin
      slot_taken[issued_record.slot] = 1'b1;
      if (issued_record.pair)
        slot_taken[issued_record.slot | 4'd1] = 1'b1;
    end
    if (retire_done) begin
      slot_returned[retiring.slot] = 1'b1;
      if (retiring.pair)
        slot_returned[retiring.slot | 4'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (request_reset) begin
      slot_free <= '1;
      held      <= '0;
      judged    <= '0;
    end else begin
      slot_free <= (slot_free & ~slot_taken) | slot_returned;
      if (issue)
        held[free_record] <= 1'b1;
      if (judging)
        judged[judged_record] <= 1'b1;
      if (retire_done) begin
        held[retire_index]   <= 1'b0;
        judged[retire_index] <= 1'b0;
      end
    end

  always_ff @(posedge clk) begin
    last_accepted <= frame_valid && frame_ready && frame_last;
    if (advance)
      buffer_q_valid <= retire_state == RETIRE_SEND;

    case (retire_state)
      RETIRE_IDLE:
        if (retire_take) begin
          retire_index <= pick_index;
          send_row     <= {picked.slot, 6'd0};
          send_left    <= frame_beats(picked.frame_bytes);
          if (pick_sent)
            retire_state <= RETIRE_SEND;
          else
            retire_state <= RETIRE_REPORT;
        end
      RETIRE_SEND:
        if (advance) begin
          buffer_q_last <= send_left == 8'd1;
          send_row      <= send_row + 10'd1;
          send_left     <= send_left - 8'd1;
          if (send_left == 8'd1)
            retire_state <= RETIRE_DRAIN;
        end
      RETIRE_DRAIN:
        if (last_accepted)
          retire_state <= RETIRE_REPORT;
      RETIRE_REPORT:
        if (retire_done)
          retire_state <= RETIRE_IDLE;
    endcase

    if (retire_reset) begin
      retire_state   <= RETIRE_IDLE;
      buffer_q_valid <= 1'b0;
      last_accepted  <= 1'b0;
    end
  end

  frame_meta_t retiring_meta;

  always_comb begin
    retiring_meta.port        = retiring.port;
    retiring_meta.destination = retiring.destination;
    retiring_meta.slot        = retiring.esn[SLOT_W-1:0];
    retiring_meta.length      = retiring.frame_bytes;
  end

  skid_buffer #(.WIDTH(128 + 1 + $bits(frame_meta_t) + 1)) output_slice (
    .clk, .reset(retire_reset),
    .in_valid(buffer_q_valid), .in_ready(output_slice_ready),
    .in_data({buffer_q, buffer_q_last, retiring_meta, retiring.resend}),
    .out_valid(frame_valid), .out_ready(frame_ready),
    .out_data({frame_data, frame_last, frame_meta, frame_resend}));

  // completions
  logic               completion_slice_ready;
  framer_completion_t finished;

  always_comb begin
    finished.tag          = retiring.tag;
    finished.resend       = retiring.resend;
    finished.outcome      = retiring_outcome;
    finished.esn          = retiring.esn;
    finished.packet_index = retiring.packet_index;
    finished.destination  = retiring.destination;
    finished.port         = retiring.port;
  end

  assign retire_done = retire_state == RETIRE_REPORT && completion_slice_ready;

  skid_buffer #(.WIDTH($bits(framer_completion_t))) completion_slice (
    .clk, .reset(retire_reset),
    .in_valid(retire_state == RETIRE_REPORT), .in_ready(completion_slice_ready), .in_data(finished),
    .out_valid(completion_valid), .out_ready(completion_ready), .out_data(completion));

endmodule
