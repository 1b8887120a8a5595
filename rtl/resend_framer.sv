// Store-read framer
//
// Resend and deferred requests become whole-packet store reads, resends first, once the
// 512-beat staging buffer has room for the frame. A returned packet is written to the buffer
// while its descriptor is compared with the request and both checksums are summed, and the
// frame is passed on unchanged only if descriptor, ECC and checksums are good. Every request
// ends in exactly one completion, in issue order, after its frame has left or been dropped.
module resend_framer
  import evb_pkg::*;
  import framer_pkg::*;
(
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
  localparam int BUFFER_ROWS = 512;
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
    logic [8:0] row;                         // first buffer row of the frame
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

  // ---------------------------------------------------------------------------------------
  // Request slices

  logic resend_held, deferred_held, resend_take, deferred_take;
  framer_request_t resend_next, deferred_next;

  skid_buffer #(.WIDTH($bits(framer_request_t))) resend_slice (
    .clk, .reset,
    .in_valid(resend_valid), .in_ready(resend_ready), .in_data(resend_request),
    .out_valid(resend_held), .out_ready(resend_take), .out_data(resend_next));

  skid_buffer #(.WIDTH($bits(framer_request_t))) deferred_slice (
    .clk, .reset,
    .in_valid(deferred_valid), .in_ready(deferred_ready), .in_data(deferred_request),
    .out_valid(deferred_held), .out_ready(deferred_take), .out_data(deferred_next));

  // ---------------------------------------------------------------------------------------
  // Issue

  logic [4:0] issue_pointer, receive_pointer, verdict_pointer, retire_pointer;
  logic [9:0] buffer_free, freed_rows;
  logic [8:0] allocate_row;
  logic       read_slice_ready;
  logic       retire_done;
  logic [6:0] retire_sixteens;

  // A frame of b bytes reserves b / 16 + 1 rows, at most one more than it needs, so that the
  // room check and the updates carry no increment. Rows are freed a cycle after the record
  // retires.
  framer_request_t chosen;
  logic [6:0] chosen_sixteens;
  logic       resend_fits, deferred_fits, issue, records_full;

  assign chosen          = resend_held ? resend_next : deferred_next;
  assign chosen_sixteens = chosen.frame_bytes[10:4];
  assign resend_fits     = buffer_free > 10'(resend_next.frame_bytes[10:4]);
  assign deferred_fits   = buffer_free > 10'(deferred_next.frame_bytes[10:4]);
  assign records_full    = (issue_pointer - retire_pointer) == 5'(RECORDS);

  assign issue = read_slice_ready && !records_full &&
                 (resend_held ? resend_fits : deferred_held && deferred_fits);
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
    issued_record.row          = allocate_row;
  end

  always_ff @(posedge clk)
    if (issue)
      records[issue_pointer[3:0]] <= issued_record;

  // free - (s + 1) = free + ~s, computed beside the plain free so that issue only selects
  logic [9:0] free_after_issue, free_kept;

  assign free_after_issue = buffer_free + ~10'(chosen_sixteens) + freed_rows;
  assign free_kept        = buffer_free + freed_rows;

  always_ff @(posedge clk)
    if (reset) begin
      issue_pointer <= '0;
      allocate_row  <= '0;
      buffer_free   <= 10'(BUFFER_ROWS);
      freed_rows    <= '0;
    end else begin
      if (issue) begin
        issue_pointer <= issue_pointer + 5'd1;
        allocate_row  <= allocate_row - ~9'(chosen_sixteens);
      end
      buffer_free <= issue ? free_after_issue : free_kept;
      freed_rows  <= retire_done ? 10'(retire_sixteens) + 10'd1 : 10'd0;
    end

  // The store tag is the record number, so at most 16 reads are out.
  store_read_t issued_read;

  always_comb begin
    issued_read.addr  = chosen.address;
    issued_read.beats = frame_beats(chosen.frame_bytes) + 8'd1;
    issued_read.tag   = issue_pointer[3:0];
  end

  skid_buffer #(.WIDTH($bits(store_read_t))) read_slice (
    .clk, .reset,
    .in_valid(issue), .in_ready(read_slice_ready), .in_data(issued_read),
    .out_valid(read_valid), .out_ready(read_ready), .out_data(read_request));

  // ---------------------------------------------------------------------------------------
  // Receive

  // Room for every frame is reserved at issue, so read data is never held back.
  logic             beat_valid, fail_valid;
  store_read_data_t beat;

  always_ff @(posedge clk) begin
    if (reset) begin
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
  logic [8:0] write_row;
  logic       mismatch_seen, uncorrectable_seen;
  logic [15:0] udp_length;
  logic       udp_zero;

  // The record is read a cycle ahead into a register, which is safe because its first beat
  // comes at least three cycles after the record is written.
  logic [4:0] receive_pointer_next;

  assign receive_pointer_next = close ? receive_pointer + 5'd1 : receive_pointer;

  always_ff @(posedge clk)
    receiving <= records[receive_pointer_next[3:0]];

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
  logic [8:0]   stage_row;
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
    if (reset) begin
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

  always_ff @(posedge clk)
    if (reset) begin
      receive_pointer    <= '0;
      beat_count         <= '0;
      verdict_tail       <= '0;
      mismatch_seen      <= 1'b0;
      uncorrectable_seen <= 1'b0;
    end else begin
      if (beat_valid) begin
        beat_count         <= beat_count + 8'd1;
        uncorrectable_seen <= uncorrectable_seen || beat.uncorrectable;
        udp_length         <= udp_length_now;
        udp_zero           <= udp_zero_now;
        if (descriptor) begin
          mismatch_seen <= !descriptor_good;
          write_row     <= receiving.row;
        end else
          write_row     <= write_row + 9'd1;
      end
      if (close) begin
        receive_pointer    <= receive_pointer_next;
        verdict_tail       <= verdict_tail + 4'd1;
        beat_count         <= '0;
        uncorrectable_seen <= 1'b0;
      end
    end

  // ---------------------------------------------------------------------------------------
  // Checksums and verdict

  logic        udp_sum_valid, ip_sum_valid;
  logic [15:0] udp_sum, ip_sum;

  segmenter_checksum udp_checksum (
    .clk, .reset,
    .beat_valid(sum_beat_valid), .beat(udp_beat), .beat_first(sum_first), .beat_last(sum_last),
    .sum_valid(udp_sum_valid), .sum(udp_sum));

  segmenter_checksum ip_checksum (
    .clk, .reset,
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

  always_ff @(posedge clk)
    if (udp_sum_valid)
      outcomes[verdict_pointer[3:0]] <= outcome;

  always_ff @(posedge clk)
    if (reset) begin
      verdict_pointer <= '0;
      verdict_head    <= '0;
    end else if (udp_sum_valid) begin
      verdict_pointer <= verdict_pointer + 5'd1;
      verdict_head    <= verdict_head + 4'd1;
    end

  // ---------------------------------------------------------------------------------------
  // Retire: send or drop, then complete

  typedef enum logic [1:0] {RETIRE_IDLE, RETIRE_SEND, RETIRE_DRAIN, RETIRE_REPORT} retire_state_t;

  retire_state_t   retire_state;
  record_t         retiring;
  framer_outcome_t retiring_outcome;
  logic [8:0]      send_row;
  logic [7:0]      send_left;
  logic            last_accepted;

  assign retiring         = records[retire_pointer[3:0]];
  assign retiring_outcome = outcomes[retire_pointer[3:0]];
  assign retire_sixteens  = retiring.frame_bytes[10:4];

  // buffer memory, four EBRs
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

  always_ff @(posedge clk)
    if (reset) begin
      retire_state   <= RETIRE_IDLE;
      retire_pointer <= '0;
      buffer_q_valid <= 1'b0;
      last_accepted  <= 1'b0;
    end else begin
      last_accepted <= frame_valid && frame_ready && frame_last;
      if (advance)
        buffer_q_valid <= retire_state == RETIRE_SEND;

      case (retire_state)
        RETIRE_IDLE:
          if (retire_pointer != verdict_pointer) begin
            send_row  <= retiring.row;
            send_left <= frame_beats(retiring.frame_bytes);
            if (retiring_outcome == FRAMER_SENT)
              retire_state <= RETIRE_SEND;
            else
              retire_state <= RETIRE_REPORT;
          end
        RETIRE_SEND:
          if (advance) begin
            buffer_q_last <= send_left == 8'd1;
            send_row      <= send_row + 9'd1;
            send_left     <= send_left - 8'd1;
            if (send_left == 8'd1)
              retire_state <= RETIRE_DRAIN;
          end
        RETIRE_DRAIN:
          if (last_accepted)
            retire_state <= RETIRE_REPORT;
        RETIRE_REPORT:
          if (retire_done) begin
            retire_pointer <= retire_pointer + 5'd1;
            retire_state   <= RETIRE_IDLE;
          end
      endcase
    end

  frame_meta_t retiring_meta;

  always_comb begin
    retiring_meta.port        = retiring.port;
    retiring_meta.destination = retiring.destination;
    retiring_meta.slot        = retiring.esn[SLOT_W-1:0];
    retiring_meta.length      = retiring.frame_bytes;
  end

  skid_buffer #(.WIDTH(128 + 1 + $bits(frame_meta_t) + 1)) output_slice (
    .clk, .reset,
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
    .clk, .reset,
    .in_valid(retire_state == RETIRE_REPORT), .in_ready(completion_slice_ready), .in_data(finished),
    .out_valid(completion_valid), .out_ready(completion_ready), .out_data(completion));

endmodule
