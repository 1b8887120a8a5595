// Refusal and status notice frames
//
// Refusal items are kept in a 32-item ring, split into even and odd banks so that the two
// items a frame beat can span are read in the same cycle, and their checksum words are summed
// as they arrive. A send takes the items given so far, reads the destination's addresses from
// the own table copy and sums both headers one word a step. The frame then leaves in 128-bit
// beats through a fetch stage and the output register, while the items of the next notice can
// already be given.
module notice_builder
  import evb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  evb_config_t config_in,
  input  logic table_write_valid,
  input  table_write_t table_write,

  // refusal items of the notice being built, then a send
  input  logic refusal_item_valid,
  output logic refusal_item_ready,
  input  logic [31:0] refusal_esn,
  input  logic [15:0] refusal_first,
  input  logic [15:0] refusal_last,
  input  logic [7:0] refusal_reason,
  input  logic send_valid,
  output logic send_ready,
  input  logic send_status,              // 1 status notice, 0 refusal notice of the items given
  input  logic [DEST_W-1:0] send_destination,
  input  logic [PORT_W-1:0] send_port,
  input  logic [127:0] status_body,      // ESN, last packet, zero, sequence number, limit

  output logic notice_valid,
  input  logic notice_ready,
  output logic [127:0] notice_data,      // first byte in [127:120]
  output logic notice_last,
  output frame_meta_t notice_meta
);

  localparam int NOTICE_ITEMS_MAX = 16;
  localparam int PREPARE_STEPS = 19;
  localparam logic [7:0] TTL = 8'd64;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;

  typedef struct packed {
    logic [31:0] esn;
    logic [15:0] first;
    logic [15:0] last;
    logic [7:0]  reason;
  } refusal_t;

  // ---------------------------------------------------------------------------------------
  // Destination table copy, three words an entry: MAC high, MAC low and UDP port, IP

  logic        table_busy;
  logic [1:0]  table_word;
  logic [DEST_W-1:0] table_index;
  logic [47:0] table_mac;
  logic [31:0] table_ip;
  logic [15:0] table_udp;
  logic [31:0] table_write_data;
  logic [7:0]  table_read_address;
  logic [31:0] table_read_data;

  // Table writes come a register write apart, far more than the three cycles an entry takes.
  always_ff @(posedge clk)
    if (reset)
      table_busy <= 1'b0;
    else if (table_write_valid && table_write.table_id == TABLE_DESTINATION) begin
      table_busy  <= 1'b1;
      table_word  <= '0;
      table_index <= table_write.index;
      table_mac   <= table_write.destination.mac;
      table_ip    <= table_write.destination.ip;
      table_udp   <= table_write.destination.udp_port;
    end else if (table_busy) begin
      table_word <= table_word + 2'd1;
      if (table_word == 2'd2)
        table_busy <= 1'b0;
    end

  always_comb
    case (table_word)
      2'd0:    table_write_data = table_mac[47:16];
      2'd1:    table_write_data = {table_mac[15:0], table_udp};
      default: table_write_data = table_ip;
    endcase

  block_ram #(.WIDTH(32), .DEPTH(256)) table_memory (
    .clk,
    .write_enable(table_busy), .write_address({table_index, table_word}), .write_data(table_write_data),
    .read_enable(1'b1), .read_address(table_read_address), .read_data(table_read_data)
  );

  // ---------------------------------------------------------------------------------------
  // Refusal item ring and running sums of the items being collected

  refusal_t even_items [NOTICE_ITEMS_MAX];
  refusal_t odd_items [NOTICE_ITEMS_MAX];
  logic [4:0] fill_position, collect_start;
  logic [4:0] collect_count;
  logic       item_accept, send_accept;

  logic [19:0] esn_high_sum, esn_low_sum, first_sum, last_sum;
  logic [11:0] reason_sum;

  assign refusal_item_ready = collect_count != 5'(NOTICE_ITEMS_MAX) && !reset;
  assign item_accept        = refusal_item_valid && refusal_item_ready;

  always_ff @(posedge clk)
    if (item_accept) begin
      if (fill_position[0])
        odd_items[fill_position[4:1]] <= '{refusal_esn, refusal_first, refusal_last, refusal_reason};
      else
        even_items[fill_position[4:1]] <= '{refusal_esn, refusal_first, refusal_last, refusal_reason};
    end

  always_ff @(posedge clk)
    if (reset) begin
      fill_position <= '0;
      collect_start <= '0;
      collect_count <= '0;
      esn_high_sum  <= '0;
      esn_low_sum   <= '0;
      first_sum     <= '0;
      last_sum      <= '0;
      reason_sum    <= '0;
    end else if (send_accept && !send_status) begin
      collect_start <= fill_position;
      collect_count <= '0;
      esn_high_sum  <= '0;
      esn_low_sum   <= '0;
      first_sum     <= '0;
      last_sum      <= '0;
      reason_sum    <= '0;
    end else if (item_accept) begin
      fill_position <= fill_position + 5'd1;
      collect_count <= collect_count + 5'd1;
      esn_high_sum  <= esn_high_sum + 20'(refusal_esn[31:16]);
      esn_low_sum   <= esn_low_sum + 20'(refusal_esn[15:0]);
      first_sum     <= first_sum + 20'(refusal_first);
      last_sum      <= last_sum + 20'(refusal_last);
      reason_sum    <= reason_sum + 12'(refusal_reason);
    end

  // ---------------------------------------------------------------------------------------
  // Send

  typedef enum logic [1:0] {NOTICE_IDLE, NOTICE_PREPARE, NOTICE_FOLD, NOTICE_SEND} notice_state_t;
  notice_state_t state;
  logic       beat_load, fetch_last;
  logic [3:0] beat_index;

  // An item given with the send belongs to the notice, so the send waits for it. The item's
  // valid is looked at rather than its acceptance, to keep the ring's fill off this path.
  assign send_ready  = state == NOTICE_IDLE && !notice_valid && !refusal_item_valid && !reset;
  assign send_accept = send_valid && send_ready;

  // notice
  logic         status;
  logic [DEST_W-1:0] destination;
  logic [PORT_W-1:0] port;
  logic [127:0] body;
  logic [7:0]   epoch;
  logic [15:0]  source_udp;
  port_address_t source;
  logic [4:0]   items, item_start;
  logic [7:0]   body_bytes;
  logic [19:0]  sum_esn_high, sum_esn_low, sum_first, sum_last;
  logic [11:0]  sum_reason;

  // destination addresses from the table
  logic [47:0]  destination_mac;
  logic [31:0]  destination_ip;
  logic [15:0]  destination_udp;

  // lengths
  logic [15:0]  udp_length, ip_length;
  logic [10:0]  frame_bytes;
  logic [3:0]   final_beat;
  logic [7:0]   message_type, message_count;

  assign udp_length    = 16'd16 + 16'(body_bytes);
  assign ip_length     = 16'd36 + 16'(body_bytes);
  assign frame_bytes   = 11'd50 + 11'(body_bytes);
  assign message_type  = status ? MSG_STATUS : MSG_REFUSAL;
  assign message_count = status ? 8'd1 : 8'(items);

  // Icarus takes no variable index into a struct member, so we copy the addresses out first.
  port_address_t [PORTS-1:0] port_addresses;
  assign port_addresses = config_in.port_address;

  always_ff @(posedge clk)
    if (send_accept) begin
      status       <= send_status;
      destination  <= send_destination;
      port         <= send_port;
      body         <= status_body;
      epoch        <= config_in.run_epoch;
      source_udp   <= config_in.data_udp_port;
      source       <= send_port < PORT_W'(PORTS) ? port_addresses[send_port] : '0;
      items        <= collect_count;
      item_start   <= collect_start;
      body_bytes   <= send_status ? 8'd16 : {collect_count, 3'b000} + {1'b0, collect_count, 2'b00};
      sum_esn_high <= esn_high_sum;
      sum_esn_low  <= esn_low_sum;
      sum_first    <= first_sum;
      sum_last     <= last_sum;
      sum_reason   <= reason_sum;
    end

  // ---------------------------------------------------------------------------------------
  // Header checksums, one word a step into the UDP sum, the IP sum or both

  logic [4:0]  step;
  logic [2:0]  body_word;
  logic [20:0] udp_term, udp_term_held;
  logic [15:0] ip_term, ip_term_held;
  logic        term_held;
  logic [25:0] udp_sum;
  logic [19:0] ip_sum;
  logic [1:0]  fold_phase;
  logic [16:0] udp_fold, ip_fold;
  logic [15:0] udp_checksum, ip_checksum;

  assign table_read_address = {destination, step[1:0]};
  assign body_word          = 3'(step - 5'd11);

  always_comb begin
    udp_term = '0;
    ip_term  = '0;
    case (step)
      5'd0:  begin udp_term = 21'(udp_length);        ip_term = ip_length; end
      5'd1:  begin udp_term = 21'(udp_length);        ip_term = source.ip[31:16]; end
      5'd2:  begin udp_term = 21'(source_udp);        ip_term = source.ip[15:0]; end
      5'd3:  udp_term = 21'({message_type, MSG_VERSION});
      5'd4:  udp_term = 21'({epoch, message_count});
      5'd5:  udp_term = 21'({2'b00, destination, 8'h00});
      5'd6:  udp_term = 21'(source.ip[31:16]);
      5'd7:  udp_term = 21'(source.ip[15:0]);
      5'd8:  begin udp_term = 21'(destination_ip[31:16]); ip_term = destination_ip[31:16]; end
      5'd9:  begin udp_term = 21'(destination_ip[15:0]);  ip_term = destination_ip[15:0]; end
      5'd10: udp_term = 21'(destination_udp);
      default:
        if (status)
          udp_term = 21'(body[127 - 16*int'(body_word) -: 16]);
        else
          case (step)
            5'd11:   udp_term = 21'(sum_esn_high);
            5'd12:   udp_term = 21'(sum_esn_low);
            5'd13:   udp_term = 21'(sum_first);
            5'd14:   udp_term = 21'(sum_last);
            5'd15:   udp_term = {1'b0, sum_reason, 8'h00};
            default: udp_term = '0;
          endcase
    endcase
  end

  // table words arrive two cycles after their address
  always_ff @(posedge clk)
    if (state == NOTICE_PREPARE)
      case (step)
        5'd2:    destination_mac[47:16] <= table_read_data;
        5'd3:    {destination_mac[15:0], destination_udp} <= table_read_data;
        5'd4:    destination_ip <= table_read_data;
        default: ;
      endcase

  // The reset comes last, so that the sums and the steps carry none.
  always_ff @(posedge clk) begin
    term_held <= state == NOTICE_PREPARE && step < 5'(PREPARE_STEPS);
    udp_term_held <= udp_term;
    ip_term_held  <= ip_term;
    if (term_held) begin
      udp_sum <= udp_sum + 26'(udp_term_held);
      ip_sum  <= ip_sum + 20'(ip_term_held);
    end

    case (state)
      NOTICE_IDLE:
        if (send_accept && (send_status || collect_count != '0)) begin
          step    <= '0;
          udp_sum <= 26'(PROTOCOL_UDP);
          ip_sum  <= 20'h0C511;             // 0x4500 + 0x4000 + 0x4011
          state   <= NOTICE_PREPARE;
        end

      NOTICE_PREPARE:
        if (step == 5'(PREPARE_STEPS)) begin
          fold_phase <= '0;
          state      <= NOTICE_FOLD;
        end else
          step <= step + 5'd1;

      NOTICE_FOLD: begin
        fold_phase <= fold_phase + 2'd1;
        case (fold_phase)
          2'd0: begin
            udp_fold <= {1'b0, udp_sum[15:0]} + 17'(udp_sum[25:16]);
            ip_fold  <= {1'b0, ip_sum[15:0]} + 17'(ip_sum[19:16]);
          end
          2'd1: begin
            udp_fold <= 17'(udp_fold[15:0] + 16'(udp_fold[16]));
            ip_fold  <= 17'(ip_fold[15:0] + 16'(ip_fold[16]));
          end
          default: begin
            final_beat   <= 4'((frame_bytes - 11'd1) >> 4);
            udp_checksum <= udp_fold[15:0] == 16'hFFFF ? 16'hFFFF : ~udp_fold[15:0];
            ip_checksum  <= ~ip_fold[15:0];
            state        <= NOTICE_SEND;
          end
        endcase
      end

      NOTICE_SEND:
        if (beat_load && fetch_last)
          state <= NOTICE_IDLE;

      default: state <= NOTICE_IDLE;
    endcase

    if (reset) begin
      state     <= NOTICE_IDLE;
      term_held <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Frame beats, fetched a stage ahead of the output register

  localparam int SELECT_ETHERNET = 0;
  localparam int SELECT_IP = 1;
  localparam int SELECT_UDP = 2;
  localparam int SELECT_STATUS_HIGH = 3;
  localparam int SELECT_STATUS_LOW = 4;
  localparam int SELECT_ITEMS = 5;         // phases 0 to 2 at SELECT_ITEMS + phase
  localparam int SELECTS = 8;

  logic [1:0] phase;                     // body beat mod 3
  logic [4:0] position, offset;          // ring position of the first item in the beat, and its rank
  logic [3:0] even_row;
  refusal_t   even_item, odd_item, first_item, second_item;
  logic       fetch_load, fetch_valid, fetch_done;
  logic [SELECTS-1:0] fetch_select;
  refusal_t   fetch_first, fetch_second;

  assign beat_load  = fetch_valid && (!notice_valid || notice_ready);
  assign fetch_load = state == NOTICE_SEND && !fetch_done && (!fetch_valid || beat_load);

  // fetch

  // A beat holds parts of items position and position + 1, one from each bank.
  assign even_row  = position[4:1] + 4'(position[0]);
  assign even_item = even_items[even_row];
  assign odd_item  = odd_items[position[4:1]];

  always_comb begin
    first_item  = position[0] ? odd_item : even_item;
    second_item = position[0] ? even_item : odd_item;
    if (offset >= items)
      first_item = '0;
    if (offset + 5'd1 >= items)
      second_item = '0;
  end

  always_ff @(posedge clk)
    if (state != NOTICE_SEND) begin
      beat_index <= '0;
      phase      <= '0;
      position   <= item_start;
      offset     <= '0;
      fetch_done <= 1'b0;
    end else if (fetch_load) begin
      beat_index <= beat_index + 4'd1;
      fetch_done <= beat_index == final_beat;
      if (beat_index >= 4'd3) begin
        phase    <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
        position <= position + (phase == 2'd2 ? 5'd2 : 5'd1);
        offset   <= offset + (phase == 2'd2 ? 5'd2 : 5'd1);
      end
    end

  always_ff @(posedge clk)
    if (reset)
      fetch_valid <= 1'b0;
    else if (fetch_load)
      fetch_valid <= 1'b1;
    else if (beat_load)
      fetch_valid <= 1'b0;

  always_ff @(posedge clk)
    if (fetch_load) begin
      fetch_select <= '0;
      case (beat_index)
        4'd0:    fetch_select[SELECT_ETHERNET] <= 1'b1;
        4'd1:    fetch_select[SELECT_IP] <= 1'b1;
        4'd2:    fetch_select[SELECT_UDP] <= 1'b1;
        default:
          if (status)
            fetch_select[beat_index == 4'd3 ? SELECT_STATUS_HIGH : SELECT_STATUS_LOW] <= 1'b1;
          else
            fetch_select[SELECT_ITEMS + int'(phase)] <= 1'b1;
      endcase
      fetch_first  <= first_item;
      fetch_second <= second_item;
      fetch_last   <= beat_index == final_beat;
    end

  // output

  logic [95:0]  first_bytes;
  logic [79:0]  second_head;
  logic [127:0] beat_candidate [SELECTS];
  logic [127:0] beat;

  // twelve bytes an item: ESN, first, last, reason, three zero bytes
  assign first_bytes = {fetch_first, 24'd0};
  assign second_head = {fetch_second, 8'd0};

  // The body starts at frame byte 50, so four items fill three beats. A first phase beat
  // starts with two zero bytes, the message header's last ones or the previous item's.
  assign beat_candidate[SELECT_ETHERNET]    = {destination_mac, source.mac, 16'h0800, 8'h45, 8'h00};
  assign beat_candidate[SELECT_IP]          = {ip_length, 16'h0000, 16'h4000, TTL, PROTOCOL_UDP, ip_checksum,
                                               source.ip, destination_ip[31:16]};
  assign beat_candidate[SELECT_UDP]         = {destination_ip[15:0], source_udp, destination_udp, udp_length,
                                               udp_checksum, message_type, MSG_VERSION, epoch, message_count,
                                               2'b00, destination, 8'h00};
  assign beat_candidate[SELECT_STATUS_HIGH] = {16'd0, body[127:16]};
  assign beat_candidate[SELECT_STATUS_LOW]  = {body[15:0], 112'd0};
  assign beat_candidate[SELECT_ITEMS]       = {16'd0, first_bytes, second_head[79:64]};
  assign beat_candidate[SELECT_ITEMS + 1]   = {first_bytes[79:0], second_head[79:32]};
  assign beat_candidate[SELECT_ITEMS + 2]   = {first_bytes[47:0], second_head};

  always_comb begin
    beat = '0;
    for (int k = 0; k < SELECTS; k++)
      if (fetch_select[k])
        beat = beat | beat_candidate[k];
  end

  always_ff @(posedge clk)
    if (reset)
      notice_valid <= 1'b0;
    else if (beat_load)
      notice_valid <= 1'b1;
    else if (notice_ready)
      notice_valid <= 1'b0;

  always_ff @(posedge clk)
    if (beat_load) begin
      notice_data <= beat;
      notice_last <= fetch_last;
    end

  assign notice_meta = {port, destination, SLOT_W'(0), frame_bytes};

endmodule
