// Event merger
//
// A scan visits one link head per cycle and, in a pass over the 16 links, finds the oldest event
// number, the links that hold it, the links that have moved past it and when its first fragment
// arrived. When every link of the wait set is accounted for, or the fragment timeout has
// run out, the event is decided on a pass that saw no head change: its header is written from the
// descriptors alone, and two lanes (links 0-7 and 8-15) copy the fragments into a ring of 3,072
// rows of 128 bits, which is read out to the segmenter while it fills. After a link outage the
// same scan looks for the first event number that every aligned link holds. Each event takes its
// destination from the active bank of the assign table, chosen at the decision, which is also
// where a pending switch to the standby bank is taken once that bank's map is complete.
module event_merger
  import evb_pkg::*;
#(
  parameter bit RESET_COPIES = 1'b0   // 1 in the device, where the reset input is the core reset
) (
  input  logic clk,
  input  logic reset,
  /* verilator lint_off UNUSEDSIGNAL */  // merger settings and assignment entries only
  input  evb_config_t config_in,
  input  logic table_write_valid,
  input  table_write_t table_write,
  /* verilator lint_on UNUSEDSIGNAL */

  // assign table banks
  input  logic [1:0][6:0] table_length,      // 1 to 64, bank 1 in [1]
  input  logic [1:0] table_weighted,
  input  logic table_switch_request,
  output table_status_t table_status,
  output logic [31:0] switch_esn,
  output logic switch_taken,

  // links
  input  logic [LINKS-1:0] link_aligned,
  input  logic [LINKS-1:0] link_outage,     // link side in reset
  input  logic [LINKS-1:0] fragment_valid,
  output logic [LINKS-1:0] fragment_ready,
  input  fragment_desc_t [LINKS-1:0] fragment,
  input  logic [LINKS-1:0] data_valid,
  output logic [LINKS-1:0] data_ready,
  input  logic [LINKS-1:0][63:0] data,

  // store and index high-water stall
  input  logic stall,

  // events to the segmenter
  output logic event_valid,
  input  logic event_ready,
  output event_desc_t event_desc,
  output logic word_valid,
  input  logic word_ready,
  output logic [127:0] word,                 // first event byte in [127:120]
  output logic word_last,

  // status
  output logic [LINKS-1:0] link_in_wait_set,
  output logic out_of_step,
  output logic [31:0] resume_event,
  output logic count_event,
  output logic count_timeout,
  output logic count_discard
);

  localparam int BUFFER_ROWS = 3072;            // 48 KiB
  localparam int ROW_W       = 12;
  localparam int OFFSET_W    = 13;              // event words, up to 4,116
  localparam int ABSOLUTE_W  = 16;              // rows since reset, for distances
  localparam int HEADER_WORDS = EVENT_HEADER_BYTES / 8;

  typedef enum logic [1:0] {RUN, ALIGN, SYNC} mode_t;
  typedef enum logic [1:0] {IDLE, DIVIDE, HEADER} state_t;

  mode_t mode;
  state_t state;

  // Reset copies. In the device the scan and decision, the build, each copy lane and the reader
  // take their own copy of the core reset, two registers from it, so that no reset net spans
  // the unit. A testbench drives them all.
  logic scan_reset, build_reset, read_reset;
  logic [1:0] lane_reset;

  if (RESET_COPIES) begin : g_reset_copies
    reset_pipe scan_copy (.clk, .reset_in(reset), .reset_out(scan_reset));
    reset_pipe build_copy (.clk, .reset_in(reset), .reset_out(build_reset));
    reset_pipe read_copy (.clk, .reset_in(reset), .reset_out(read_reset));
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      reset_pipe lane_copy (.clk, .reset_in(reset), .reset_out(lane_reset[lane]));
    end
  end else begin : g_reset_shared
    assign {scan_reset, build_reset, read_reset} = {3{reset}};
    assign lane_reset = {2{reset}};
  end

  logic [31:0] now;
  logic [LINKS-1:0] enabled;
  assign enabled = config_in.link_enable;

  always_ff @(posedge clk)
    if (scan_reset) now <= '0;
    else now <= now + 1'b1;

  // link heads: arrival and head changes
  logic [LINKS-1:0] head_known, fresh, arrival, taken, visited;
  logic [LINKS-1:0] bad;
  logic head_change;

  always_comb begin
    taken       = fragment_ready & fragment_valid;
    arrival     = fragment_valid & ~head_known;
    head_change = |((arrival | taken) & enabled);
    for (int i = 0; i < LINKS; i++) bad[i] = fragment[i].status != '0;
  end

  always_ff @(posedge clk)
    if (scan_reset) begin
      head_known <= '0;
      fresh      <= '0;
    end else begin
      head_known <= fragment_valid & ~taken;
      fresh      <= (fresh & ~visited) | arrival;
    end

  // lanes
  logic [1:0] lane_busy, lane_discarded, lane_request, lane_grant, lane_column;
  logic [1:0][7:0] lane_claimed;
  logic [1:0][ROW_W-1:0] lane_row;
  logic [1:0][63:0] lane_data;
  logic [1:0][OFFSET_W-1:0] lane_position;
  logic [LINKS-1:0] claimed;
  logic lanes_idle;   // registered: idle in the last cycle and no job started in it

  assign claimed    = {lane_claimed[1], lane_claimed[0]};

  // scan: visit
  logic [4:0] scan_count;
  logic [3:0] visit_link;
  logic visit_active;
  logic [LINKS-1:0] sync_set, in_wait;
  logic [LINKS-1:0] eligible;

  assign visit_active = scan_count < 5'(LINKS);
  assign visit_link   = scan_count[3:0];

  always_comb begin
    eligible = fragment_valid & enabled & ~claimed;
    if (mode == SYNC) eligible &= sync_set;
    if (mode == ALIGN) eligible = '0;
    visited = '0;
    if (visit_active) visited[visit_link] = 1'b1;
  end

  always_ff @(posedge clk)
    if (scan_reset) scan_count <= '0;
    else scan_count <= scan_count == 5'(LINKS + 1) ? '0 : scan_count + 1'b1;

  // Scan stage 1: arrival stamp and order against the last event built. A head is stamped when the
  // scan first sees it, at most one pass after it arrived, so the fragment timeout may run up to
  // 18 cycles long; decisions are taken at pass ends anyway.
  logic look_active, look_eligible, look_fresh, look_in_wait;
  logic [3:0] look_link;
  logic [31:0] look_event;
  logic [31:0] stamps [LINKS];
  logic [31:0] look_stamp;
  logic [31:0] last_built;

  // the visited link is selected by AND-OR with the one-hot visit, fewer LUT4s than a multiplexer
  logic [31:0] visit_event;
  always_comb begin
    visit_event = '0;
    for (int i = 0; i < LINKS; i++) visit_event = visit_event | (fragment[i].event_number & {32{visited[i]}});
  end

  always_ff @(posedge clk) begin
    look_active   <= visit_active && !scan_reset;
    look_link     <= visit_link;
    look_eligible <= (eligible & visited) != '0;
    look_fresh    <= (fresh & visited) != '0;
    look_in_wait  <= (in_wait & visited) != '0;
    look_event    <= visit_event;
  end

  always_comb begin
    look_stamp  = look_fresh ? now : stamps[look_link];
  end

  always_ff @(posedge clk)
    if (look_active && look_fresh) stamps[look_link] <= look_stamp;

  // scan stage 2: classify against the pass target
  logic judge_active, judge_eligible, judge_in_wait, judge_stale;
  logic [3:0] judge_link;
  logic [31:0] judge_event, judge_stamp;

  always_ff @(posedge clk) begin
    judge_active   <= look_active && !scan_reset;
    judge_link     <= look_link;
    judge_eligible <= look_eligible;
    judge_in_wait  <= look_in_wait;
    judge_stale    <= !serial_less(last_built, look_event);
    judge_event    <= look_event;
    judge_stamp    <= look_stamp;
  end

  // pass accumulators
  logic target_valid, stale_seen, changed, dirty;
  logic [31:0] target, start;
  logic [LINKS-1:0] present, moved;

  logic next_target_valid, next_stale_seen, next_changed;
  logic [31:0] next_target, next_start;
  // Serial order by the sign of the difference: the same as serial_less except for two numbers
  // exactly half the range apart, and a shorter path than its zero test.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] target_difference, stamp_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LINKS-1:0] next_present, next_moved, judge_bit;
  logic judge_older, judge_same, judge_earlier, take_new, discard_request;
  logic [LINKS-1:0] rejoin;

  always_comb begin
    judge_bit = '0;
    judge_bit[judge_link] = 1'b1;
    target_difference = judge_event - target;
    judge_older = target_difference[31];
    judge_same  = judge_event == target;
    stamp_difference = judge_stamp - start;
    judge_earlier = stamp_difference[31];

    // a pass starts empty, except for the resume target
    next_target_valid = target_valid;
    next_target       = target;
    next_start        = start;
    next_present      = present;
    next_moved        = moved;
    next_stale_seen   = stale_seen;
    next_changed      = changed;
    if (judge_active && judge_link == '0) begin
      if (mode != SYNC) next_target_valid = 1'b0;
      next_present    = '0;
      next_moved      = '0;
      next_stale_seen = 1'b0;
      next_changed    = 1'b0;
    end

    discard_request = 1'b0;
    rejoin = '0;
    take_new = 1'b0;

    if (judge_active && judge_eligible) begin
      if (mode == SYNC) begin
        // resume target: the newest head, older heads are discarded
        if (!next_target_valid || (!judge_older && !judge_same)) begin
          next_target_valid = 1'b1;
          next_target       = judge_event;
          next_present      = judge_bit;
          next_changed      = 1'b1;
        end else if (judge_older) begin
          discard_request = 1'b1;
          next_changed    = 1'b1;
        end else next_present = next_present | judge_bit;
      end else if (judge_stale) begin
        discard_request = 1'b1;
        next_stale_seen = 1'b1;
      end else begin
        if (!judge_in_wait) rejoin = judge_bit;

        take_new = !next_target_valid || judge_older;
        if (take_new) begin
          next_target_valid = 1'b1;
          next_target       = judge_event;
          next_start        = judge_stamp;
          next_moved        = next_moved | next_present;
          next_present      = '0;
        end else if (!judge_same) next_moved = next_moved | judge_bit;

        if (take_new || judge_same) begin
          next_present = next_present | judge_bit;
          if (!take_new && judge_earlier) next_start = judge_stamp;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    target_valid  <= next_target_valid;
    target        <= next_target;
    start         <= next_start;
    present       <= next_present;
    moved         <= next_moved;
    stale_seen    <= next_stale_seen;
    changed       <= next_changed;
    if (mode == ALIGN) target_valid <= 1'b0;

    if (scan_reset) begin
      target_valid <= 1'b0;
      changed      <= 1'b0;
      stale_seen   <= 1'b0;
    end
  end

  // Pass result, taken from the accumulators in the cycle after the last link is judged. A pass
  // is clean when no head changed from its first visit to its end.
  logic pass_done, pass_clean, pass_target_valid;
  logic [31:0] pass_target, pass_start;
  logic [LINKS-1:0] pass_present, pass_moved;
  wire pass_end = scan_count == '0;

  always_ff @(posedge clk) begin
    dirty     <= scan_count == '0 ? head_change : dirty || head_change;
    pass_done <= pass_end;
    if (pass_end) begin
      pass_clean        <= !dirty && !head_change && !stale_seen && !changed;
      pass_target_valid <= target_valid;
      pass_target       <= target;
      pass_start        <= start;
      pass_present      <= present;
      pass_moved        <= moved;
    end

    if (scan_reset) begin
      dirty     <= 1'b1;
      pass_done <= 1'b0;
    end
  end

  // event queue towards the reader: the event being read and the event being built
  typedef struct packed {
    event_desc_t desc;
    logic [ROW_W-1:0] base_row;
    logic [ROW_W-1:0] rows;
    logic odd;                    // last row holds one word
  } queued_event_t;

  queued_event_t [1:0] queue;
  logic [1:0] queue_count;
  logic queue_push, queue_pop;
  queued_event_t queue_in;

  // decision
  logic [LINKS-1:0] waiting;
  logic decide, decide_ready, expired;
  logic [LINKS-1:0] decision_waiting;
  logic [LINKS-1:0][2:0] streak;
  logic [31:0] esn_next;
  logic resume_pending;

  logic [31:0] event_number, event_esn;
  logic [LINKS-1:0] event_present, event_timed_out, event_bad, event_enabled;
  logic [4:0] event_count;
  logic [OFFSET_W-1:0] event_words, event_words_low;
  logic [7:0] event_flags;
  logic [DEST_W-1:0] event_destination;
  logic build_active, header_done, copy_started;

  always_comb begin
    waiting   = in_wait & enabled & ~pass_present & ~pass_moved;
    expired   = now - pass_start >= 32'(config_in.fragment_timeout);
    decide_ready = state == IDLE && mode == RUN && pass_done && pass_clean && pass_target_valid
                   && lanes_idle && !build_active && !stall && queue_count != 2'd2
                   && (waiting == '0 || expired);
  end

  // The decision acts a cycle after the pass result is judged; the pass registers hold still
  // for another 16 cycles and nothing else leaves the IDLE state.
  always_ff @(posedge clk) begin
    decide           <= decide_ready && !scan_reset;
    decision_waiting <= waiting;
  end

  // outage, realignment and resume
  logic [LINKS-1:0] outage_previous, aligned;
  assign aligned = link_aligned & ~link_outage;
  logic outage_begins, resume;
  logic [23:0] realign_count;
  logic realign_expired;

  always_ff @(posedge clk)
    if (scan_reset) realign_expired <= 1'b0;
    else realign_expired <= realign_count >= config_in.realign_timeout && !outage_begins;

  always_comb begin
    outage_begins   = |(link_outage & ~outage_previous & enabled);
    resume = mode == SYNC && state == IDLE && pass_done && pass_clean && pass_target_valid
             && (pass_present == sync_set || realign_expired);
  end

  always_ff @(posedge clk)
    if (scan_reset) begin
      mode            <= RUN;
      outage_previous <= '1;
      realign_count   <= '0;
      sync_set        <= '0;
      resume_event    <= '0;
    end else begin
      outage_previous <= link_outage;
      if (realign_count != '1) realign_count <= realign_count + 1'b1;

      if (outage_begins) begin
        mode          <= ALIGN;
        realign_count <= '0;
      end else if (mode == ALIGN) begin
        // the realign time runs once some link is back
        if ((enabled & aligned) == '0) realign_count <= '0;
        if (state == IDLE && lanes_idle && !build_active
            && ((enabled & ~aligned) == '0 || realign_expired)) begin
          mode          <= SYNC;
          sync_set      <= enabled & aligned;
          realign_count <= '0;
        end
      end else if (resume) begin
        mode         <= RUN;
        resume_event <= pass_target;
      end
    end

  assign out_of_step = mode != RUN;

  // wait set, dead links, ESN, last event built
  always_ff @(posedge clk)
    if (scan_reset) begin
      in_wait        <= '1;
      streak         <= '0;
      last_built     <= config_in.first_event - 1'b1;
      esn_next       <= config_in.first_esn;
      resume_pending <= 1'b0;
    end else begin
      for (int i = 0; i < LINKS; i++)
        if (rejoin[i]) begin
          in_wait[i] <= 1'b1;
          streak[i]  <= '0;
        end

      if (decide) begin
        last_built     <= pass_target;
        esn_next       <= esn_next + 1'b1;
        resume_pending <= 1'b0;
        for (int i = 0; i < LINKS; i++)
          if (in_wait[i] && enabled[i]) begin
            if (decision_waiting[i]) begin
              streak[i] <= streak[i] + 1'b1;
              if (config_in.dead_link_timeouts != '0 && streak[i] + 1'b1 >= config_in.dead_link_timeouts) begin
                in_wait[i] <= 1'b0;
                streak[i]  <= '0;
              end
            end else streak[i] <= '0;
          end
      end

      if (resume) begin
        last_built     <= pass_target - 1'b1;
        resume_pending <= 1'b1;
        in_wait        <= pass_present;
        streak         <= '0;
      end

      if (config_in.load_first) begin
        last_built <= config_in.first_event - 1'b1;
        esn_next   <= config_in.first_esn;
      end
    end

  // Decided event and destination: the event number mod L for an unweighted bank, mod T for a
  // weighted one, one bit per cycle for 32 cycles. A weighted bank then reads the entry from its
  // map at count 32, and the destination of the entry is read at count 34. We copy the length at
  // the decision, since a host write during the division would otherwise give the remainder of
  // neither length.
  logic [31:0] dividend;
  logic [9:0] remainder;
  logic [10:0] divisor, remainder_shifted;
  logic [5:0] divide_count;
  logic event_bank, event_weighted;
  logic [5:0] map_entry, event_entry;
  logic [DEST_W-1:0] entry_destination;

  assign remainder_shifted = {remainder, dividend[31]};
  assign event_entry = event_weighted ? map_entry : remainder[5:0];

  // bank switch
  logic active_bank, standby_bank, switch_pending, map_building, switch_ready, switch_now, chosen_bank;
  logic [1:0][10:0] map_period;
  logic build_start;

  assign standby_bank = !active_bank;
  assign switch_ready = switch_pending && !map_building;
  assign switch_now   = state == IDLE && decide && switch_ready;
  assign chosen_bank  = active_bank ^ switch_now;
  assign build_start  = table_switch_request && !switch_pending && table_weighted[standby_bank];

  always_ff @(posedge clk) begin
    switch_taken <= 1'b0;
    if (table_switch_request && !switch_pending) switch_pending <= 1'b1;
    if (switch_now) begin
      active_bank    <= standby_bank;
      switch_pending <= 1'b0;
      switch_esn     <= esn_next;
      switch_taken   <= 1'b1;
    end

    if (build_reset) begin
      active_bank    <= 1'b0;
      switch_pending <= 1'b0;
      switch_esn     <= '0;
      switch_taken   <= 1'b0;
    end
  end

  always_comb begin
    table_status.building = map_building;
    table_status.pending  = switch_pending;
    table_status.active   = active_bank;
  end

  assign_map tables (
    .clk, .reset(build_reset),
    .table_write_valid, .table_write,
    .build_start, .build_bank(standby_bank), .build_length(table_length[standby_bank]),
    .building(map_building), .period(map_period),
    .map_bank(event_bank), .map_position(remainder), .map_entry,
    .destination_bank(event_bank), .destination_entry(event_entry), .destination(entry_destination)
  );

  // buffer placement, in rows
  logic [ROW_W-1:0] next_base_row, build_base_row, header_row, upper_row;
  logic [ABSOLUTE_W-1:0] next_base_absolute, build_floor, read_absolute;
  logic [1:0][OFFSET_W-1:0] measured_words;
  logic [OFFSET_W-1:0] room_rows;
  logic [ROW_W-1:0] readable_rows;
  logic [OFFSET_W-1:0] event_rows;
  logic [1:0] header_step;

  assign event_rows = (event_words + 1'b1) >> 1;

  function automatic logic [ROW_W-1:0] row_add(input logic [ROW_W-1:0] row, input logic [OFFSET_W-1:0] rows);
    logic [OFFSET_W:0] sum;
    sum = (OFFSET_W + 1)'(row) + (OFFSET_W + 1)'(rows);
    return sum >= (OFFSET_W + 1)'(BUFFER_ROWS) ? ROW_W'(sum - (OFFSET_W + 1)'(BUFFER_ROWS)) : ROW_W'(sum);
  endfunction

  function automatic logic [ROW_W-1:0] row_next(input logic [ROW_W-1:0] row);
    return row == ROW_W'(BUFFER_ROWS - 1) ? '0 : row + 1'b1;
  endfunction

  logic copy_start;
  logic [1:0] discard_start;
  logic [OFFSET_W-1:0] high_offset;
  assign high_offset = OFFSET_W'(HEADER_WORDS) + event_words_low;

  always_ff @(posedge clk) begin
    case (state)
      IDLE:
        if (decide) begin
          state           <= DIVIDE;
          event_number    <= pass_target;
          event_esn       <= esn_next;
          event_present   <= pass_present;
          event_timed_out <= decision_waiting;
          event_bad       <= pass_present & bad;
          event_enabled   <= enabled;
          event_count     <= 5'($countones(pass_present));
          event_flags     <= '0;
          event_flags[EVENT_FLAG_RESUME]  <= resume_pending;
          event_flags[EVENT_FLAG_TIMEOUT] <= decision_waiting != '0;
          dividend        <= pass_target;
          divisor         <= table_weighted[chosen_bank] ? map_period[chosen_bank]
                             : table_length[chosen_bank] == '0 ? 11'd1 : 11'(table_length[chosen_bank]);
          event_bank      <= chosen_bank;
          event_weighted  <= table_weighted[chosen_bank];
          remainder       <= '0;
          divide_count    <= '0;
        end

      DIVIDE: begin
        if (!divide_count[5]) begin
          dividend  <= dividend << 1;
          remainder <= 10'(remainder_shifted >= divisor ? remainder_shifted - divisor : remainder_shifted);
        end
        divide_count <= divide_count + 1'b1;

        // the lanes have measured their halves well before this step
        if (divide_count == 6'd24) begin
          event_words     <= OFFSET_W'(HEADER_WORDS) + measured_words[0] + measured_words[1];
          event_words_low <= measured_words[0];
        end

        if (divide_count == 6'd34) begin
          state               <= HEADER;
          event_destination   <= entry_destination;
          build_active        <= 1'b1;
          header_done         <= 1'b0;
          copy_started        <= 1'b0;
          header_step         <= '0;
          build_base_row      <= next_base_row;
          header_row          <= next_base_row;
          build_floor         <= next_base_absolute - ABSOLUTE_W'(BUFFER_ROWS);
          next_base_row       <= row_add(next_base_row, event_rows);
          next_base_absolute  <= next_base_absolute + ABSOLUTE_W'(event_rows);
        end
      end

      HEADER: begin
        // room_rows follows the new base one cycle late, so the first cycle only waits
        if (header_step == 2'd0) begin
          header_step <= 2'd1;
          upper_row   <= row_add(build_base_row, high_offset >> 1);
        end else if (header_step == 2'd1 && room_rows >= OFFSET_W'(2)) begin
          header_step <= 2'd2;
          header_row  <= row_next(header_row);
        end else if (header_step == 2'd2) begin
          header_step <= 2'd3;
          header_row  <= row_next(header_row);
          state       <= IDLE;
        end
      end

      default: state <= IDLE;
    endcase

    // header rows reach the buffer a cycle after their write
    if (copy_start) copy_started <= 1'b1;
    if (copy_start) header_done <= 1'b1;
    if (copy_started && lanes_idle) begin
      build_active <= 1'b0;
      copy_started <= 1'b0;
    end

    if (build_reset) begin
      state              <= IDLE;
      build_active       <= 1'b0;
      header_done        <= 1'b0;
      copy_started       <= 1'b0;
      next_base_row      <= '0;
      next_base_absolute <= '0;
      header_step        <= '0;
    end
  end

  // the destination is known two cycles after the division
  assign queue_push = state == DIVIDE && divide_count == 6'd34;
  assign copy_start = state == HEADER && header_step == 2'd2;

  always_comb begin
    queue_in.desc.esn          = event_esn;
    queue_in.desc.event_number = event_number;
    queue_in.desc.destination  = entry_destination;
    queue_in.desc.length       = 16'(event_words) << 3;
    queue_in.base_row          = next_base_row;
    queue_in.rows              = ROW_W'(event_rows);
    queue_in.odd               = event_words[0];
  end

  // event header, four words
  logic [3:0][63:0] header_words;

  always_comb begin
    header_words[0] = {16'd0, 16'(event_words) << 3, event_number};
    header_words[1] = {event_esn, 8'd1, event_flags, 11'd0, event_count};
    header_words[2] = {event_present, event_timed_out, event_bad, event_enabled};
    header_words[3] = {config_in.run_epoch, 2'd0, event_destination, 48'd0};
  end

  // lanes, discards only between events
  always_comb begin
    discard_start = '0;
    if (discard_request && state == IDLE && !build_active && lanes_idle)
      discard_start[judge_link[3]] = 1'b1;
  end

  // Icarus evaluates a genvar ternary in a port connection as unknown, so the lanes pick their
  // start from these pairs instead.
  logic [1:0][OFFSET_W-1:0] lane_offset;
  logic [1:0][ROW_W-1:0] lane_start_row;

  assign lane_offset    = {high_offset, OFFSET_W'(HEADER_WORDS)};
  assign lane_start_row = {upper_row, row_next(header_row)};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic busy, discarded, request, column;
    logic [7:0] claimed_links, ready, taken_links;
    logic [OFFSET_W-1:0] measured, position;
    logic [ROW_W-1:0] row;
    logic [63:0] word_out;
    fragment_desc_t [7:0] lane_fragments;
    logic [7:0][63:0] lane_words;

    for (genvar link = 0; link < 8; link++) begin : g_link
      assign lane_fragments[link] = fragment[8 * lane + link];
      assign lane_words[link]     = data[8 * lane + link];
    end

    merger_lane #(
      .FIRST_LINK(8 * lane), .BUFFER_ROWS(BUFFER_ROWS), .ROW_W(ROW_W), .OFFSET_W(OFFSET_W)
    ) copy_lane (
      .clk, .reset(lane_reset[lane]),
      .copy_start,
      .copy_mask(event_present[8 * lane +: 8]),
      .copy_offset(lane_offset[lane]),
      .copy_row(lane_start_row[lane]),
      .event_low(event_number[15:0]),
      .measure_start(state == DIVIDE && divide_count == '0),
      .measured_words(measured),
      .discard_start(discard_start[lane]),
      .discard_link(judge_link[2:0]),
      .busy,
      .claimed(claimed_links),
      .discarded,
      .fragment(lane_fragments),
      .data_valid(data_valid[8 * lane +: 8]),
      .data_ready(ready),
      .fragment_ready(taken_links),
      .data(lane_words),
      .room_rows,
      .write_request(request),
      .write_grant(lane_grant[lane]),
      .write_column(column),
      .write_row(row),
      .write_data(word_out),
      .position
    );

  end

  assign measured_words = {g_lane[1].measured, g_lane[0].measured};
  assign lane_busy      = {g_lane[1].busy, g_lane[0].busy};
  assign lane_claimed   = {g_lane[1].claimed_links, g_lane[0].claimed_links};
  assign lane_discarded = {g_lane[1].discarded, g_lane[0].discarded};
  // no transfer is offered while in reset
  logic [LINKS-1:0] lane_in_reset;
  assign lane_in_reset  = {{8{lane_reset[1]}}, {8{lane_reset[0]}}};
  assign data_ready     = {g_lane[1].ready, g_lane[0].ready} & ~lane_in_reset;
  assign fragment_ready = {g_lane[1].taken_links, g_lane[0].taken_links} & ~lane_in_reset;
  assign lane_request   = {g_lane[1].request, g_lane[0].request};
  assign lane_column    = {g_lane[1].column, g_lane[0].column};
  assign lane_row       = {g_lane[1].row, g_lane[0].row};
  assign lane_data      = {g_lane[1].word_out, g_lane[0].word_out};
  assign lane_position  = {g_lane[1].position, g_lane[0].position};

  // column arbitration: the lower lane first
  always_comb begin
    lane_grant[0] = lane_request[0];
    lane_grant[1] = lane_request[1] && !(lane_request[0] && lane_column[0] == lane_column[1]);
  end

  // buffer write, registered
  logic [1:0] column_write;
  logic [1:0][ROW_W-1:0] column_write_row;
  logic [1:0][63:0] column_write_data;

  always_ff @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      column_write[column] <= 1'b0;
      if (state == HEADER && header_step != 2'd0 && (header_step == 2'd2 || room_rows >= OFFSET_W'(2))
          && header_step != 2'd3) begin
        column_write[column]      <= header_step == 2'd1 || header_step == 2'd2;
        column_write_row[column]  <= header_row;
        column_write_data[column] <= header_words[(header_step == 2'd1 ? 0 : 2) + column];
      end else if (lane_grant[0] && lane_column[0] == column[0]) begin
        column_write[column]      <= 1'b1;
        column_write_row[column]  <= lane_row[0];
        column_write_data[column] <= lane_data[0];
      end else if (lane_grant[1] && lane_column[1] == column[0]) begin
        column_write[column]      <= 1'b1;
        column_write_row[column]  <= lane_row[1];
        column_write_data[column] <= lane_data[1];
      end
      if (build_reset) column_write[column] <= 1'b0;
    end
  end

  // Event buffer, two columns of 64-bit words, even words in column 0. Each column is a bank of
  // 2,048 rows and one of 1,024, which map without a read multiplexer of their own (8 and 4 EBR).
  // A row is read only after both its words are written and rewritten only after it is read, so
  // a read never meets a write.
  localparam int LOW_ROWS = 2048;

  logic [1:0][63:0] read_low, read_high;
  logic read_issue, read_from_high;
  logic [ROW_W-1:0] read_row;

  for (genvar column = 0; column < 2; column++) begin : g_column
    (* no_rw_check *) logic [63:0] low_bank [LOW_ROWS];
    (* no_rw_check *) logic [63:0] high_bank [BUFFER_ROWS - LOW_ROWS];

    always_ff @(posedge clk) begin
      if (column_write[column] && !column_write_row[column][ROW_W-1])
        low_bank[column_write_row[column][ROW_W-2:0]] <= column_write_data[column];
      if (read_issue) read_low[column] <= low_bank[read_row[ROW_W-2:0]];
    end

    always_ff @(posedge clk) begin
      if (column_write[column] && column_write_row[column][ROW_W-1])
        high_bank[column_write_row[column][ROW_W-3:0]] <= column_write_data[column];
      if (read_issue) read_high[column] <= high_bank[read_row[ROW_W-3:0]];
    end
  end

  logic [63:0] read_even, read_odd;

  always_ff @(posedge clk)
    if (read_issue) read_from_high <= read_row[ROW_W-1];

  assign read_even = read_from_high ? read_high[0] : read_low[0];
  assign read_odd  = read_from_high ? read_high[1] : read_low[1];

  // write room and read limit of the event being built, a cycle late on both sides
  // complete rows: below the lower lane while it works, then below the upper lane
  logic [ROW_W-1:0] frontier;

  always_comb begin
    if (lane_busy[0] || !copy_started) frontier = lane_position[0][OFFSET_W-1:1];
    else frontier = lane_position[1][OFFSET_W-1:1];
  end

  always_ff @(posedge clk)
    if (build_reset) begin
      room_rows     <= '0;
      readable_rows <= '0;
    end else begin
      room_rows <= OFFSET_W'(read_absolute - build_floor);
      if (!header_done || queue_push) readable_rows <= '0;
      else if (copy_started && lanes_idle) readable_rows <= ROW_W'(event_rows);
      else readable_rows <= frontier;
    end

  // reader
  // The row count and its limits are judged a cycle ahead, so that the buffer read enable
  // depends on registers and the segmenter's ready only.
  typedef enum logic {OFFER, STREAM} read_state_t;
  read_state_t read_state;
  logic [ROW_W-1:0] read_count, read_limit, next_read_count;
  logic held_valid, held_last, held_odd, word_take, held_take, more_rows, last_row, word_out_valid;

  assign word_valid = word_out_valid && !read_reset;

  always_comb begin
    // the oldest queued event is still being built only when it is the only one
    read_limit  = build_active && queue_count == 2'd1 ? readable_rows : queue[0].rows;
    word_take   = word_out_valid && word_ready;
    held_take   = held_valid && (!word_out_valid || word_ready);
    read_issue  = read_state == STREAM && more_rows && (!held_valid || held_take);
    queue_pop   = read_issue && last_row;
    event_valid = read_state == OFFER && queue_count != '0 && !word_out_valid && !held_valid && !read_reset;
    event_desc  = queue[0].desc;
    next_read_count = event_valid && event_ready ? '0 : read_count + ROW_W'(read_issue);
  end

  always_ff @(posedge clk) begin
    // queue
    if (queue_push && !queue_pop) begin
      queue[queue_count == '0 ? 0 : 1] <= queue_in;
      queue_count <= queue_count + 1'b1;
    end else if (queue_pop && !queue_push) begin
      queue[0]    <= queue[1];
      queue_count <= queue_count - 1'b1;
    end else if (queue_pop && queue_push) begin
      if (queue_count == 2'd2) begin
        queue[0] <= queue[1];
        queue[1] <= queue_in;
      end else queue[0] <= queue_in;
    end

    // rows
    read_count <= next_read_count;
    more_rows  <= next_read_count < read_limit && !queue_pop;
    last_row   <= next_read_count == queue[0].rows - 1'b1;
    if (event_valid && event_ready) begin
      read_state <= STREAM;
      read_row   <= queue[0].base_row;
    end
    if (read_issue) begin
      read_row      <= row_next(read_row);
      read_absolute <= read_absolute + 1'b1;
      held_last     <= queue_pop;
      held_odd      <= queue_pop && queue[0].odd;
      if (queue_pop) read_state <= OFFER;
    end

    if (read_issue) held_valid <= 1'b1;
    else if (held_take) held_valid <= 1'b0;

    // output word
    if (held_take) begin
      word_out_valid <= 1'b1;
      word       <= {read_even, held_odd ? 64'd0 : read_odd};
      word_last  <= held_last;
    end else if (word_take) word_out_valid <= 1'b0;

    if (read_reset) begin
      read_state    <= OFFER;
      read_count    <= '0;
      more_rows     <= 1'b0;
      held_valid    <= 1'b0;
      word_out_valid <= 1'b0;
      read_absolute <= '0;
      queue_count   <= '0;
    end
  end

  // status and counters
  assign link_in_wait_set = in_wait & enabled;

  always_ff @(posedge clk)
    if (build_reset) lanes_idle <= 1'b0;
    else lanes_idle <= lane_busy == '0 && !copy_start && discard_start == '0
                       && !(state == DIVIDE && divide_count == '0);

  always_ff @(posedge clk)
    if (build_reset) begin
      count_event   <= 1'b0;
      count_timeout <= 1'b0;
      count_discard <= 1'b0;
    end else begin
      count_event   <= decide;
      count_timeout <= decide && decision_waiting != '0;
      count_discard <= |lane_discarded;
    end

endmodule
