// Control message intake
//
// We take one whole message at a time from the six RX FIFOs, in round-robin order and at one
// beat a cycle. Each beat is registered first, then the header goes to registers and the data
// beats to a small distributed RAM. Once the last beat is in, the checks run in two registered
// steps against the own copy of the destination table, and a valid message is read back as
// items in message order, while an invalid one only gives its drop pulse.
module control_intake
  import evb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  evb_config_t config_in,
  input  logic table_write_valid,
  input  table_write_t table_write,

  // control messages from the MAC RX FIFOs
  input  logic [PORTS-1:0] message_valid,
  output logic [PORTS-1:0] message_ready,
  input  logic [PORTS-1:0][63:0] message_data,       // first byte in [63:56]
  input  logic [PORTS-1:0] message_last,
  input  logic [PORTS-1:0][2:0] message_last_bytes,  // bytes in the last beat minus one
  input  logic [PORTS-1:0][31:0] message_source_ip,  // held for the whole message

  // free ranges of one destination's resend queue, read at room_destination
  output logic [DEST_W-1:0] room_destination,
  input  logic [5:0] resend_room,

  output logic item_valid,
  input  logic item_ready,
  output message_item_t item,
  output logic count_message_dropped
);

  // A release with 32 singles is the longest legal message, 140 bytes in 18 beats. Beats 1 to
  // 16 go to the buffer rows 0 to 15, and the single ESN in the top half of beat 17 to a register.
  localparam int BUFFER_ROWS = 16;
  localparam logic [4:0] BEATS_SATURATED = 5'd31;

  // ---------------------------------------------------------------------------------------
  // Destination table copy: IP, enable and port

  typedef struct packed {
    logic [31:0] ip;
    logic enable;
    logic [PORT_W-1:0] port;
  } table_entry_t;

  // The entry read is timed from the registered destination, which would let synthesis take
  // a whole block RAM for 64 words, so we keep it in distributed RAM.
  (* ram_style = "distributed" *) table_entry_t table_memory [DESTINATIONS];
  logic [DESTINATIONS-1:0] table_written;
  logic table_update;

  assign table_update = table_write_valid && table_write.table_id == TABLE_DESTINATION;

  always_ff @(posedge clk)
    if (table_update)
      table_memory[table_write.index] <= {table_write.destination.ip, table_write.destination.enable,
                                          table_write.destination.port};

  // The RAM keeps its contents through a reset, so an entry counts only once written again.
  always_ff @(posedge clk)
    if (reset)
      table_written <= '0;
    else if (table_update)
      table_written[table_write.index] <= 1'b1;

  // ---------------------------------------------------------------------------------------
  // States

  typedef enum logic [2:0] {
    INTAKE_IDLE, INTAKE_RECEIVE, INTAKE_WAIT, INTAKE_SELECT, INTAKE_COMPARE, INTAKE_DECIDE, INTAKE_EMIT
  } intake_state_t;

  intake_state_t state;

  // message
  logic [PORT_W-1:0] port, last_port;
  logic [PORTS-1:0] port_select;
  logic [DESTINATIONS-1:0] destination_select;
  logic [4:0]  beats;
  logic [2:0]  last_bytes;
  logic [7:0]  message_type, version, epoch, count, destination;
  logic [31:0] source_ip;
  logic [31:0] final_single;

  // data beats
  logic [63:0] buffer [BUFFER_ROWS];
  logic        beat_accept;
  logic        beat_valid;
  logic [63:0] beat;
  logic [31:0] beat_source_ip;
  logic [2:0]  beat_last_bytes;

  // checks
  table_entry_t entry;
  logic [5:0]  room;
  logic        written;
  logic        item_quiet;
  logic        source_good, destination_good, epoch_good, version_good, shape_good;
  logic        destination_range, gap_form, release_shape, credit_shape;
  logic        message_good;

  // items
  logic [5:0]  item_index, item_final;
  logic [63:0] item_row;
  logic [31:0] item_word;
  logic        item_load;

  // ---------------------------------------------------------------------------------------
  // Round-robin choice of the next port

  // The choice reads a registered copy of the ports' valid flags, so that the six ports'
  // wires across the die and the round-robin logic fall in separate cycles. A port's valid
  // falls only when its word is taken, which happens in INTAKE_RECEIVE alone and at least
  // four cycles before INTAKE_IDLE, so the copy seen in INTAKE_IDLE is never stale; were it
  // so, INTAKE_RECEIVE would only wait for the port's next word.
  logic              grant_found;
  logic [PORT_W-1:0] grant_port;
  logic [PORTS-1:0]  message_seen;

  always_ff @(posedge clk)
    message_seen <= reset ? '0 : message_valid;

  always_comb begin
    grant_found = 1'b0;
    grant_port  = last_port;
    for (int step = 1; step <= PORTS; step++) begin
      logic [PORT_W:0] candidate;
      candidate = {1'b0, last_port} + (PORT_W + 1)'(step);
      if (candidate >= (PORT_W + 1)'(PORTS))
        candidate = candidate - (PORT_W + 1)'(PORTS);
      if (!grant_found && message_seen[candidate[PORT_W-1:0]]) begin
        grant_found = 1'b1;
        grant_port  = candidate[PORT_W-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Receive

  always_comb
    for (int p = 0; p < PORTS; p++)
      message_ready[p] = state == INTAKE_RECEIVE && port_select[p] && !reset;

  assign beat_accept = state == INTAKE_RECEIVE && |(message_valid & port_select);

  // Every beat taken is registered before it is stored, to keep the six-way port selection
  // off the buffer and header enables. The source IP is registered with it, since the FIFO may
  // show the next message's by the time a one-beat message is stored.
  logic [63:0] port_data;
  logic [31:0] port_source_ip;
  logic [2:0]  port_last_bytes;

  always_comb begin
    port_data       = '0;
    port_source_ip  = '0;
    port_last_bytes = '0;
    for (int p = 0; p < PORTS; p++)
      if (port_select[p]) begin
        port_data       = port_data | message_data[p];
        port_source_ip  = port_source_ip | message_source_ip[p];
        port_last_bytes = port_last_bytes | message_last_bytes[p];
      end
  end

  always_ff @(posedge clk) begin
    beat_valid      <= beat_accept && !reset;
    beat            <= port_data;
    beat_source_ip  <= port_source_ip;
    beat_last_bytes <= port_last_bytes;
  end

  // header and data beats
  always_ff @(posedge clk)
    if (beat_valid && beats >= 5'd1 && beats <= 5'(BUFFER_ROWS))
      buffer[4'(beats - 5'd1)] <= beat;

  always_ff @(posedge clk)
    if (beat_valid) begin
      if (beats == 5'd0) begin
        message_type       <= beat[63:56];
        version            <= beat[55:48];
        epoch              <= beat[47:40];
        count              <= beat[39:32];
        destination        <= beat[31:24];
        destination_select <= DESTINATIONS'(1) << beat[24 +: DEST_W];
        source_ip          <= beat_source_ip;
      end
      if (beats == 5'(BUFFER_ROWS + 1))
        final_single <= beat[63:32];
      if (beats != BEATS_SATURATED)
        beats <= beats + 5'd1;
      last_bytes <= beat_last_bytes;
    end else if (state == INTAKE_IDLE)
      beats <= '0;

  // ---------------------------------------------------------------------------------------
  // Checks in two steps: the table entry and the room are selected in INTAKE_SELECT and
  // compared in INTAKE_COMPARE, with the checks that need no table in the first step

  assign room_destination = destination[DEST_W-1:0];

  always_ff @(posedge clk)
    if (state == INTAKE_SELECT) begin
      entry   <= table_memory[destination[DEST_W-1:0]];
      room    <= resend_room;
      written <= |(table_written & destination_select);
    end

  // Each type's exact payload length, as beats and bytes in the last beat: gap report
  // 8 + 8 x count, whole-event request 8 + 4 x count, release 12 + 4 x count, credit 12. Both
  // kinds of resend request take their room in the queue, so gap_form stands for either.
  always_ff @(posedge clk)
    if (state == INTAKE_SELECT) begin
      destination_range <= destination[7:DEST_W] == '0;
      epoch_good        <= epoch == config_in.run_epoch;
      version_good      <= version == MSG_VERSION;
      gap_form          <= message_type == MSG_GAP_REPORT && count >= 8'd1 && count <= 8'(GAP_RANGES_MAX) &&
                           beats == 5'(count) + 5'd1 && last_bytes == 3'd7 ||
                           message_type == MSG_WHOLE_EVENT && count >= 8'd1 && count <= 8'(WHOLE_EVENTS_MAX) &&
                           beats == 5'd1 + 5'(count[5:1]) + 5'(count[0]) && last_bytes == (count[0] ? 3'd3 : 3'd7);
      release_shape     <= message_type == MSG_RELEASE && count <= 8'(RELEASE_SINGLES_MAX) &&
                           beats == 5'd2 + 5'(count[5:1]) && last_bytes == (count[0] ? 3'd7 : 3'd3);
      credit_shape      <= message_type == MSG_CREDIT && count == 8'd1 &&
                           beats == 5'd2 && last_bytes == 3'd3;
    end

  always_ff @(posedge clk)
    if (state == INTAKE_COMPARE) begin
      source_good      <= source_ip == entry.ip;
      destination_good <= destination_range && written && entry.enable && entry.port < PORT_W'(PORTS);
      shape_good       <= gap_form && room >= count[5:0] || release_shape || credit_shape;
    end

  assign message_good = source_good && destination_good && epoch_good && version_good && shape_good;

  // ---------------------------------------------------------------------------------------
  // Sequence

  // The reset comes last, so that the message's own registers carry none.
  always_ff @(posedge clk) begin
    item_quiet <= !item_valid;
    count_message_dropped <= 1'b0;

    case (state)
      INTAKE_IDLE:
        if (grant_found) begin
          port        <= grant_port;
          port_select <= PORTS'(1) << grant_port;
          last_port   <= grant_port;
          state       <= INTAKE_RECEIVE;
        end

      INTAKE_RECEIVE:
        if (beat_accept && |(message_last & port_select))
          state <= INTAKE_WAIT;

      // The room is selected only once the previous message's last item has been gone for
      // two cycles, because resend_free counts an item up to a cycle after it is taken.
      INTAKE_WAIT:
        if (!item_valid && item_quiet)
          state <= INTAKE_SELECT;

      INTAKE_SELECT:
        state <= INTAKE_COMPARE;

      INTAKE_COMPARE:
        state <= INTAKE_DECIDE;

      INTAKE_DECIDE:
        if (message_good)
          state <= INTAKE_EMIT;
        else begin
          count_message_dropped <= 1'b1;
          state <= INTAKE_IDLE;
        end

      INTAKE_EMIT:
        if (item_load && item_index == item_final)
          state <= INTAKE_IDLE;

      default: state <= INTAKE_IDLE;
    endcase

    if (reset) begin
      state       <= INTAKE_IDLE;
      port_select <= '0;
      last_port   <= PORT_W'(PORTS - 1);
      item_quiet  <= 1'b0;
      count_message_dropped <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Items, in message order

  // Gap range k is row k. Release item j (mark first) and whole event j are half j[0] of
  // row j >> 1.
  logic [3:0] item_row_index;
  logic whole_event;

  assign whole_event    = message_type == MSG_WHOLE_EVENT;
  assign item_row_index = message_type == MSG_GAP_REPORT ? item_index[3:0] : item_index[4:1];
  assign item_row       = buffer[item_row_index];
  assign item_word      = item_index[5] ? final_single :
                          (message_type != MSG_GAP_REPORT && item_index[0]) ? item_row[31:0] : item_row[63:32];
  assign item_load      = state == INTAKE_EMIT && (!item_valid || item_ready);

  always_ff @(posedge clk)
    if (state == INTAKE_DECIDE) begin
      item_index <= '0;
      case (message_type)
        MSG_GAP_REPORT, MSG_WHOLE_EVENT: item_final <= count[5:0] - 6'd1;
        MSG_RELEASE:    item_final <= count[5:0];
        default:        item_final <= '0;
      endcase
    end else if (item_load)
      item_index <= item_index + 6'd1;

  always_ff @(posedge clk)
    if (reset)
      item_valid <= 1'b0;
    else if (item_load)
      item_valid <= 1'b1;
    else if (item_ready)
      item_valid <= 1'b0;

  always_ff @(posedge clk)
    if (item_load) begin
      case (message_type)
        MSG_GAP_REPORT:  item.kind <= ITEM_GAP;
        MSG_WHOLE_EVENT: item.kind <= ITEM_WHOLE;
        MSG_RELEASE:     item.kind <= message_item_kind_t'(item_index == '0 ? ITEM_MARK : ITEM_SINGLE);
        default:         item.kind <= ITEM_CREDIT;
      endcase
      item.destination <= destination[DEST_W-1:0];
      item.port        <= port;
      item.value       <= item_word;
      item.first       <= whole_event ? 16'h0000 : item_row[31:16];
      item.last        <= whole_event ? 16'hFFFF : item_row[15:0];
      item.first_item  <= item_index == '0;
      item.last_item   <= item_index == item_final;
    end

endmodule
