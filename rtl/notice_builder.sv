// Refusal and status notice frames
//
// Refusal items are kept in a 32-item ring, and their checksum words are summed as they
// arrive. A send takes the items given so far and reads the destination's addresses from the
// own table copy. The frame is then made one 16-bit word a cycle by a single word selector,
// twice: once over the headers and the body into the checksums, and once into a shift
// register that hands each full 128-bit beat to the output register. The items of the next
// notice can already be given meanwhile.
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
  localparam logic [7:0] TTL = 8'd64;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;

  // frame words: headers up to 24, the body from 25 (frame byte 50)
  localparam logic [6:0] WORD_IP_FIRST    = 7'd7;
  localparam logic [6:0] WORD_IP_CHECKSUM = 7'd12;
  localparam logic [6:0] WORD_IP_LAST     = 7'd16;
  localparam logic [6:0] WORD_UDP_FIRST   = 7'd13;     // pseudo header from the source IP
  localparam logic [6:0] WORD_UDP_LENGTH  = 7'd19;     // counted twice, also in the pseudo header
  localparam logic [6:0] WORD_UDP_CHECKSUM = 7'd20;
  localparam logic [6:0] WORD_BODY        = 7'd25;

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

  (* ram_style = "distributed" *) refusal_t ring [2 * NOTICE_ITEMS_MAX];
  logic [4:0] fill_position, collect_start;
  logic [4:0] collect_count;
  logic       item_accept, send_accept;

  logic [19:0] esn_high_sum, esn_low_sum, first_sum, last_sum;
  logic [11:0] reason_sum;

  assign refusal_item_ready = collect_count != 5'(NOTICE_ITEMS_MAX) && !reset;
  assign item_accept        = refusal_item_valid && refusal_item_ready;

  always_ff @(posedge clk)
    if (item_accept)
      ring[fill_position] <= '{refusal_esn, refusal_first, refusal_last, refusal_reason};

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
  logic [19:0]  sum_esn_high, sum_esn_low, sum_first, sum_last;
  logic [11:0]  sum_reason;

  // destination addresses from the table
  logic [47:0]  destination_mac;
  logic [31:0]  destination_ip;
  logic [15:0]  destination_udp;

  // lengths, taken with the send so that no adder sits in front of the word selector
  logic [7:0]   body_bytes;
  logic [15:0]  udp_length, ip_length;
  logic [10:0]  frame_bytes;
  logic [6:0]   word_last;
  logic         body_done;          // the frame's words are out, only padding follows
  logic [3:0]   final_beat;
  logic [7:0]   message_type, message_count;

  assign body_bytes    = send_status ? 8'd16 : {collect_count, 3'b000} + {1'b0, collect_count, 2'b00};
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
      udp_length   <= 16'd16 + 16'(body_bytes);
      ip_length    <= 16'd36 + 16'(body_bytes);
      frame_bytes  <= 11'd50 + 11'(body_bytes);
      word_last    <= WORD_BODY + 7'(body_bytes[7:1]) - 7'd1;
      sum_esn_high <= esn_high_sum;
      sum_esn_low  <= esn_low_sum;
      sum_first    <= first_sum;
      sum_last     <= last_sum;
      sum_reason   <= reason_sum;
    end

  // ---------------------------------------------------------------------------------------
  // Frame words

  logic [6:0]  word_index;
  logic [2:0]  item_word;            // word of the item, six to an item
  logic [4:0]  item_position;
  logic [2:0]  body_word;
  logic [15:0] word;
  logic [15:0] ip_checksum, udp_checksum;
  refusal_t    item;

  // The item is read from the ring a cycle ahead. Its position moves on after the reason word,
  // since the sixth word of an item is zero and needs none of it.
  always_ff @(posedge clk)
    item <= ring[item_position];

  assign body_word = 3'(word_index - WORD_BODY);

  always_comb begin
    word = '0;
    if (body_done)
      word = '0;
    else if (word_index < WORD_BODY)
      case (word_index[4:0])
        5'd0:  word = destination_mac[47:32];
        5'd1:  word = destination_mac[31:16];
        5'd2:  word = destination_mac[15:0];
        5'd3:  word = source.mac[47:32];
        5'd4:  word = source.mac[31:16];
        5'd5:  word = source.mac[15:0];
        5'd6:  word = 16'h0800;
        5'd7:  word = 16'h4500;
        5'd8:  word = ip_length;
        5'd10: word = 16'h4000;
        5'd11: word = {TTL, PROTOCOL_UDP};
        5'd12: word = ip_checksum;
        5'd13: word = source.ip[31:16];
        5'd14: word = source.ip[15:0];
        5'd15: word = destination_ip[31:16];
        5'd16: word = destination_ip[15:0];
        5'd17: word = source_udp;
        5'd18: word = destination_udp;
        5'd19: word = udp_length;
        5'd20: word = udp_checksum;
        5'd21: word = {message_type, MSG_VERSION};
        5'd22: word = {epoch, message_count};
        5'd23: word = {2'b00, destination, 8'h00};
        default: word = '0;
      endcase
    else if (status)
      word = body[127 - 16*int'(body_word) -: 16];
    else
      case (item_word)
        3'd0:    word = item.esn[31:16];
        3'd1:    word = item.esn[15:0];
        3'd2:    word = item.first;
        3'd3:    word = item.last;
        3'd4:    word = {item.reason, 8'h00};
        default: word = '0;
      endcase
  end

  // ---------------------------------------------------------------------------------------
  // Checksums, one header or status body word a step into the UDP sum, the IP sum or both,
  // then the five item sums of a refusal

  logic [2:0]  sum_step;
  logic [20:0] udp_term, item_term;
  logic [15:0] ip_term, word_held;
  logic        word_ip, word_udp, word_udp_length, term_items;
  logic        term_held, prepare_items, prepare_done;
  logic [25:0] udp_sum;
  logic [19:0] ip_sum;
  logic [1:0]  fold_phase;
  logic [16:0] udp_fold, ip_fold;

  // table words arrive two cycles after their address
  assign table_read_address = {destination, word_index[1:0] - 2'd3};

  assign prepare_items = !status && word_index == WORD_BODY;
  assign prepare_done  = status ? word_index == word_last : prepare_items && sum_step == 3'd4;

  // The word and what it adds to are registered, and the sums pick the term from those, so the
  // word selector ends at a register as it does in the frame.
  always_ff @(posedge clk) begin
    word_held       <= word;
    word_ip         <= word_index <= WORD_IP_LAST && word_index != WORD_IP_CHECKSUM;
    word_udp_length <= word_index == WORD_UDP_LENGTH;
    word_udp        <= word_index >= WORD_UDP_FIRST && word_index != WORD_UDP_CHECKSUM;
    term_items      <= prepare_items;
    case (sum_step)
      3'd0:    item_term <= 21'(sum_esn_high);
      3'd1:    item_term <= 21'(sum_esn_low);
      3'd2:    item_term <= 21'(sum_first);
      3'd3:    item_term <= 21'(sum_last);
      default: item_term <= {1'b0, sum_reason, 8'h00};
    endcase
  end

  always_comb begin
    udp_term = '0;
    ip_term  = '0;
    if (term_items)
      udp_term = item_term;
    else begin
      if (word_ip)
        ip_term = word_held;
      if (word_udp_length)
        udp_term = {4'd0, word_held, 1'b0};
      else if (word_udp)
        udp_term = 21'(word_held);
    end
  end

  always_ff @(posedge clk)
    if (state == NOTICE_PREPARE)
      case (word_index)
        7'd9:    destination_mac[47:16] <= table_read_data;
        7'd10:   {destination_mac[15:0], destination_udp} <= table_read_data;
        7'd11:   destination_ip <= table_read_data;
        default: ;
      endcase

  // ---------------------------------------------------------------------------------------
  // Sequence and frame beats

  logic [111:0] assembly;             // the words of the beat so far
  logic         beat_full, advance, beat_last;

  assign beat_full = word_index[2:0] == 3'd7;
  assign beat_last = word_index[6:3] == final_beat;
  assign advance   = state == NOTICE_SEND && !(beat_full && notice_valid && !notice_ready);

  // The reset comes last, so that the sums, the words and the steps carry none.
  always_ff @(posedge clk) begin
    term_held <= state == NOTICE_PREPARE;
    if (term_held) begin
      udp_sum <= udp_sum + 26'(udp_term);
      ip_sum  <= ip_sum + 20'(ip_term);
    end

    if (advance) begin
      assembly   <= {assembly[95:0], word};
      word_index <= word_index + 7'd1;
      if (word_index == word_last)
        body_done <= 1'b1;
      if (word_index >= WORD_BODY) begin
        item_word <= item_word == 3'd5 ? 3'd0 : item_word + 3'd1;
        if (item_word == 3'd4)
          item_position <= item_position + 5'd1;
      end
    end

    if (advance && beat_full) begin
      notice_data  <= {assembly, word};
      notice_last  <= beat_last;
      notice_valid <= 1'b1;
    end else if (notice_ready)
      notice_valid <= 1'b0;

    case (state)
      NOTICE_IDLE:
        if (send_accept && (send_status || collect_count != '0)) begin
          word_index <= WORD_IP_FIRST;
          body_done  <= 1'b0;
          sum_step   <= '0;
          udp_sum    <= 26'(PROTOCOL_UDP);
          ip_sum     <= '0;
          state      <= NOTICE_PREPARE;
        end

      NOTICE_PREPARE:
        if (prepare_done) begin
          fold_phase <= '0;
          state      <= NOTICE_FOLD;
        end else if (prepare_items)
          sum_step <= sum_step + 3'd1;
        else
          word_index <= word_index + 7'd1;

      // the last term is added in the first fold cycle, which only reads the sums in the next
      NOTICE_FOLD: begin
        fold_phase <= fold_phase + 2'd1;
        case (fold_phase)
          2'd0: ;
          2'd1: begin
            udp_fold <= {1'b0, udp_sum[15:0]} + 17'(udp_sum[25:16]);
            ip_fold  <= {1'b0, ip_sum[15:0]} + 17'(ip_sum[19:16]);
          end
          2'd2: begin
            udp_fold <= 17'(udp_fold[15:0] + 16'(udp_fold[16]));
            ip_fold  <= 17'(ip_fold[15:0] + 16'(ip_fold[16]));
          end
          default: begin
            final_beat    <= 4'((frame_bytes - 11'd1) >> 4);
            udp_checksum  <= udp_fold[15:0] == 16'hFFFF ? 16'hFFFF : ~udp_fold[15:0];
            ip_checksum   <= ~ip_fold[15:0];
            word_index    <= '0;
            body_done     <= 1'b0;
            item_word     <= '0;
            item_position <= item_start;
            state         <= NOTICE_SEND;
          end
        endcase
      end

      NOTICE_SEND:
        if (advance && beat_full && beat_last)
          state <= NOTICE_IDLE;

      default: state <= NOTICE_IDLE;
    endcase

    if (reset) begin
      state        <= NOTICE_IDLE;
      term_held    <= 1'b0;
      notice_valid <= 1'b0;
    end
  end

  assign notice_meta = {port, destination, SLOT_W'(0), frame_bytes};

endmodule
