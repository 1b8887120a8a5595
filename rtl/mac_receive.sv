// MAC receiver in the RXC domain. It finds the SFD, checks the FCS and
// filters on the fly: IPv4/UDP to our IP and control port goes to the RX FIFO
// as a source word (IP and port) and the UDP payload, and an ARP request for
// our IP is handed to the transmitter. The FIFO words of a frame are committed
// in the cycle after its end if the frame passed, and rolled back otherwise.
//
// Every check is one short carry chain or a few LUT levels from a register:
// lengths are loaded into down counters with a flag for their last step, the
// header sum defers its end-around carry by one word, and the expected address
// bytes come from rotating registers.
module mac_receive
  import evb_pkg::*;
  import mac_crc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  port_address_t address,
  input  logic [15:0] control_udp_port,

  // from the input DDR registers
  input  logic [3:0] rxd_rise,
  input  logic [3:0] rxd_fall,
  input  logic ctl_rise,
  input  logic ctl_fall,

  // RX FIFO words: source flag, last, bytes in the last word minus one, data
  output logic fifo_valid,
  input  logic fifo_ready,
  output logic [68:0] fifo_data,
  output logic fifo_commit,
  output logic fifo_rollback,

  // ARP request for the transmitter
  input  logic arp_busy,
  output logic arp_request,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,

  output logic count_frame,
  output logic count_error,
  output logic count_dropped
);

  localparam int MIN_FRAME_BYTES = 64;    // FCS included
  localparam int LONGEST_FRAME_BYTES = 1522;  // FCS and one VLAN tag included

  // line registers
  logic [7:0] next_byte, line_byte;
  logic line_valid, line_error;

  assign next_byte = {rxd_fall, rxd_rise};

  always_ff @(posedge clk) begin
    line_byte  <= next_byte;
    line_valid <= ctl_rise;
    line_error <= ctl_rise ^ ctl_fall;
  end

  typedef enum logic [1:0] {
    WAIT_IDLE, IDLE, PREAMBLE, FRAME
  } state_t;

  state_t state;
  logic [10:0] index;          // byte position after the SFD, wraps
  logic [5:0] position;        // the same up to 63, for the header fields
  logic long_enough, too_long, ip_length_reached;
  logic [10:0] ip_left;        // bytes to the last FCS byte of the IP length
  logic ip_left_one;
  logic [31:0] crc;
  logic crc_good, frame_error, frame_end;

  // filter state
  logic destination_ours, destination_broadcast;
  logic is_ipv4, is_arp;
  logic udp_match, arp_match;
  // one flag per check that failed on the last byte, applied a cycle later
  logic [9:0] udp_fail;
  logic [6:0] arp_fail;
  logic [7:0] previous_byte;
  logic [15:0] header_sum;
  logic header_carry;
  logic [10:0] udp_length_limit;
  logic high_zero, high_low, high_equal;
  logic [47:0] mac_expected;
  logic [31:0] ip_expected;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic [10:0] payload_left;
  logic payload_final, payload_done;
  logic flush, flush_last;
  logic [2:0] flush_bytes;
  logic overflow;
  logic [47:0] sender_mac;
  logic [31:0] sender_ip;

  // payload word
  logic [63:0] word;
  logic [2:0] lane;

  // Length bytes compared as they enter the line register, so that no
  // magnitude compare follows it. The UDP limit is set by byte 17, long
  // before the UDP length arrives.
  logic line_zero, line_below_5, line_equal_5, line_below_9, line_below_29, line_above_dc;
  logic line_below_limit, line_equal_limit, line_above_limit;

  // Preamble, SFD and control port bytes are also matched a stage early. An
  // 8-bit or 16-bit equality after the line register came out as a chain of
  // up to eight LUTs in the full design.
  logic line_preamble, line_sfd, line_port_high, line_port_low, previous_port_high;

  always_ff @(posedge clk) begin
    line_preamble    <= next_byte == 8'h55;
    line_sfd         <= next_byte == 8'hD5;
    line_port_high   <= next_byte == control_udp_port[15:8];
    line_port_low    <= next_byte == control_udp_port[7:0];
    line_zero        <= next_byte == 8'd0;
    line_below_5     <= next_byte < 8'h05;
    line_equal_5     <= next_byte == 8'h05;
    line_below_9     <= next_byte < 8'd9;
    line_below_29    <= next_byte < 8'd29;
    line_above_dc    <= next_byte > 8'hDC;
    line_below_limit <= next_byte < {5'd0, udp_length_limit[10:8]};
    line_equal_limit <= next_byte == {5'd0, udp_length_limit[10:8]};
    line_above_limit <= next_byte > udp_length_limit[7:0];
  end

  // header word plus the carry left by the word before, on one carry chain
  function automatic logic [16:0] carry_add(input logic [15:0] sum, input logic [15:0] value, input logic carry);
    return 17'(({1'b0, sum, 1'b1} + {1'b0, value, carry}) >> 1);
  endfunction


  // Header positions decoded one byte ahead, so that no field check needs a
  // compare on the position in the cycle that uses it.
  typedef struct packed {
    logic at_6;
    logic at_13;
    logic at_14;
    logic at_15;
    logic at_16;
    logic at_17;
    logic at_19;
    logic at_21;
    logic at_23;
    logic at_34;
    logic at_35;
    logic at_37;
    logic at_38;
    logic at_39;
    logic at_41;
    logic mac_field;
    logic sum_field;
    logic source_ip_field;
    logic our_ip_field;
    logic sender_mac_field;
    logic sender_ip_field;
    logic target_ip_field;
    logic payload_field;
  } fields_t;

  function automatic fields_t decode(input logic [5:0] value);
    fields_t result;
    result.at_6 = value == 6'd6;
    result.at_13 = value == 6'd13;
    result.at_14 = value == 6'd14;
    result.at_15 = value == 6'd15;
    result.at_16 = value == 6'd16;
    result.at_17 = value == 6'd17;
    result.at_19 = value == 6'd19;
    result.at_21 = value == 6'd21;
    result.at_23 = value == 6'd23;
    result.at_34 = value == 6'd34;
    result.at_35 = value == 6'd35;
    result.at_37 = value == 6'd37;
    result.at_38 = value == 6'd38;
    result.at_39 = value == 6'd39;
    result.at_41 = value == 6'd41;
    result.mac_field = value <= 6'd5;
    result.sum_field = value >= 6'd14 && value <= 6'd33;
    result.source_ip_field = value >= 6'd26 && value <= 6'd29;
    result.our_ip_field = value >= 6'd30 && value <= 6'd33;
    result.sender_mac_field = value >= 6'd22 && value <= 6'd27;
    result.sender_ip_field = value >= 6'd28 && value <= 6'd31;
    result.target_ip_field = value >= 6'd38 && value <= 6'd41;
    result.payload_field = value >= 6'd42;
    return result;
  endfunction

  // the same for the position after value, without adding one first
  function automatic fields_t decode_next(input logic [5:0] value);
    fields_t result;
    result.at_6 = value == 6'd5;
    result.at_13 = value == 6'd12;
    result.at_14 = value == 6'd13;
    result.at_15 = value == 6'd14;
    result.at_16 = value == 6'd15;
    result.at_17 = value == 6'd16;
    result.at_19 = value == 6'd18;
    result.at_21 = value == 6'd20;
    result.at_23 = value == 6'd22;
    result.at_34 = value == 6'd33;
    result.at_35 = value == 6'd34;
    result.at_37 = value == 6'd36;
    result.at_38 = value == 6'd37;
    result.at_39 = value == 6'd38;
    result.at_41 = value == 6'd40;
    result.mac_field = value <= 6'd4;
    result.sum_field = value >= 6'd13 && value <= 6'd32;
    result.source_ip_field = value >= 6'd25 && value <= 6'd28;
    result.our_ip_field = value >= 6'd29 && value <= 6'd32;
    result.sender_mac_field = value >= 6'd21 && value <= 6'd26;
    result.sender_ip_field = value >= 6'd27 && value <= 6'd30;
    result.target_ip_field = value >= 6'd37 && value <= 6'd40;
    result.payload_field = value >= 6'd41;
    return result;
  endfunction

  fields_t field;

  logic [15:0] byte_pair;
  assign byte_pair = {previous_byte, line_byte};

  logic frame_good, udp_complete, arp_complete;
  assign frame_good   = !frame_error && crc_good && long_enough && !too_long;
  assign udp_complete = udp_match && payload_done && !overflow && ip_length_reached;
  assign arp_complete = arp_match && field.payload_field;

  // A frame byte is flagged as it enters the line register, which keeps the
  // state decode off the enable of every field register.
  logic frame_byte;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      frame_byte <= 1'b0;
    else
      frame_byte <= ctl_rise && line_valid &&
                    (state == FRAME || (state == PREAMBLE && !line_error && line_sfd));

  // payload write
  logic payload_byte;
  assign payload_byte = frame_byte && udp_match && field.payload_field && !payload_done;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state                 <= WAIT_IDLE;
      index                 <= '0;
      position              <= '0;
      field                 <= '0;
      long_enough           <= 1'b0;
      too_long              <= 1'b0;
      ip_length_reached     <= 1'b0;
      ip_left               <= '0;
      ip_left_one           <= 1'b0;
      udp_length_limit      <= '0;
      high_zero             <= 1'b0;
      high_low              <= 1'b0;
      high_equal            <= 1'b0;
      crc                   <= CRC_INITIAL;
      crc_good              <= 1'b0;
      frame_error           <= 1'b0;
      frame_end             <= 1'b0;
      destination_ours      <= 1'b0;
      destination_broadcast <= 1'b0;
      is_ipv4               <= 1'b0;
      is_arp                <= 1'b0;
      udp_match             <= 1'b0;
      arp_match             <= 1'b0;
      udp_fail              <= '0;
      arp_fail              <= '0;
      previous_byte         <= '0;
      previous_port_high    <= 1'b0;
      header_sum            <= '0;
      header_carry          <= 1'b0;
      mac_expected          <= '0;
      ip_expected           <= '0;
      source_ip             <= '0;
      source_port           <= '0;
      payload_left          <= '0;
      payload_final         <= 1'b0;
      payload_done          <= 1'b0;
      flush                 <= 1'b0;
      flush_last            <= 1'b0;
      flush_bytes           <= '0;
      overflow              <= 1'b0;
      word                  <= '0;
      lane                  <= '0;
      sender_mac            <= '0;
      sender_ip             <= '0;
      fifo_valid            <= 1'b0;
      fifo_data             <= '0;
      fifo_commit           <= 1'b0;
      fifo_rollback         <= 1'b0;
      arp_request           <= 1'b0;
      count_frame           <= 1'b0;
      count_error           <= 1'b0;
      count_dropped         <= 1'b0;
    end else begin
      fifo_valid    <= 1'b0;
      fifo_commit   <= 1'b0;
      fifo_rollback <= 1'b0;
      arp_request   <= 1'b0;
      count_frame   <= 1'b0;
      count_error   <= 1'b0;
      count_dropped <= 1'b0;
      frame_end     <= 1'b0;
      crc_good      <= crc == CRC_RESIDUE;

      flush <= 1'b0;
      if (flush) begin
        fifo_valid <= 1'b1;
        fifo_data  <= {1'b0, flush_last, flush_bytes, word};
      end

      udp_fail <= '0;
      arp_fail <= '0;
      if (udp_fail != '0) udp_match <= 1'b0;
      if (arp_fail != '0) arp_match <= 1'b0;

      // a word the FIFO could not take loses the frame
      if (fifo_valid && !fifo_ready)
        overflow <= 1'b1;

      case (state)
        WAIT_IDLE:
          if (!line_valid) state <= IDLE;

        IDLE:
          if (line_valid) begin
            if (line_preamble) state <= PREAMBLE;
            else state <= WAIT_IDLE;
          end

        PREAMBLE: begin
          index                 <= '0;
          position              <= '0;
          field                 <= decode(6'd0);
          long_enough           <= 1'b0;
          too_long              <= 1'b0;
          ip_length_reached     <= 1'b0;
          ip_left               <= '0;
          ip_left_one           <= 1'b0;
          crc                   <= CRC_INITIAL;
          frame_error           <= 1'b0;
          destination_ours      <= 1'b1;
          destination_broadcast <= 1'b1;
          is_ipv4               <= 1'b0;
          is_arp                <= 1'b0;
          udp_match             <= 1'b1;
          arp_match             <= 1'b1;
          header_sum            <= '0;
          header_carry          <= 1'b0;
          mac_expected          <= address.mac;
          ip_expected           <= address.ip;
          payload_done          <= 1'b0;
          overflow              <= 1'b0;
          lane                  <= '0;
          if (!line_valid || line_error)
            state <= IDLE;
          else if (line_sfd)
            state <= FRAME;
          else if (!line_preamble)
            state <= WAIT_IDLE;
        end

        FRAME:
          if (!line_valid) begin
            state     <= IDLE;
            frame_end <= 1'b1;
          end

        default: state <= WAIT_IDLE;
      endcase

      // bytes of the frame
      if (frame_byte) begin
        index <= index + 1'b1;
        if (position != 6'd63) begin
          position <= position + 1'b1;
          field    <= decode_next(position);
        end

        // length flags, so that the end of the frame needs no wide compare
        if (index == 11'(MIN_FRAME_BYTES - 1)) long_enough <= 1'b1;
        if (index == 11'(LONGEST_FRAME_BYTES)) too_long <= 1'b1;

        // The IP length counts down from byte 17, and the flag for its last
        // step is taken a byte ahead, so that no compare follows the chain.
        if (field.at_17) begin
          ip_left     <= byte_pair[10:0];
          ip_left_one <= byte_pair[10:0] == 11'd1;
        end else begin
          ip_left     <= ip_left - 1'b1;
          ip_left_one <= ip_left == 11'd2;
        end
        if (ip_left_one) ip_length_reached <= 1'b1;

        crc           <= crc32_next(crc, line_byte);
        previous_byte      <= line_byte;
        previous_port_high <= line_port_high;
        if (line_error)
          frame_error <= 1'b1;

        // Ethernet header
        if (field.mac_field) begin
          if (line_byte != mac_expected[47:40]) destination_ours <= 1'b0;
          if (line_byte != 8'hFF) destination_broadcast <= 1'b0;
          mac_expected <= {mac_expected[39:0], mac_expected[47:40]};
        end
        if (field.at_6) begin
          if (!destination_ours) udp_fail[0] <= 1'b1;
          if (!destination_ours && !destination_broadcast) arp_fail[0] <= 1'b1;
        end
        if (field.at_13) begin
          is_ipv4 <= byte_pair == 16'h0800;
          is_arp  <= byte_pair == 16'h0806;
        end

        // IPv4 header checksum over bytes 14 to 33, carry deferred a word
        if (field.sum_field && position[0])
          {header_carry, header_sum} <= carry_add(header_sum, byte_pair, header_carry);

        // IPv4 and UDP fields
        if (field.at_14 && !is_ipv4) udp_fail[1] <= 1'b1;
        if (field.at_14 && line_byte != 8'h45) udp_fail[2] <= 1'b1;
        // Derived lengths keep 11 bits, which is exact for every length
        // that passes the range checks.
        if (field.at_17)
          udp_length_limit <= byte_pair[10:0] - 11'd20;
        if (field.at_39) begin
          payload_left  <= byte_pair[10:0] - 11'd8;
          payload_final <= byte_pair == 16'd9;
        end
        // Length limits are checked a byte at a time: the high byte is
        // compared first, so that no 16-bit compare sits in the byte path.
        if (field.at_16) begin
          high_zero  <= line_zero;
          high_low   <= line_below_5;
          high_equal <= line_equal_5;
        end
        if (field.at_38) begin
          high_zero  <= line_zero;
          high_low   <= line_below_limit;
          high_equal <= line_equal_limit;
        end
        if (field.at_17) begin
          if ((high_zero && line_below_29) || !(high_low || high_equal) || (high_equal && line_above_dc))
            udp_fail[3] <= 1'b1;  // IP length outside 29 to 1500
        end
        if (field.at_21 && byte_pair[13:0] != 14'd0) udp_fail[4] <= 1'b1;  // fragment
        if (field.at_23 && line_byte != 8'd17) udp_fail[5] <= 1'b1;
        if (field.source_ip_field)
          source_ip <= {source_ip[23:0], line_byte};
        if (field.our_ip_field || field.target_ip_field)
          ip_expected <= {ip_expected[23:0], ip_expected[31:24]};
        if (field.our_ip_field && line_byte != ip_expected[31:24])
          udp_fail[6] <= 1'b1;
        if (field.at_34 && header_sum != (header_carry ? 16'hFFFE : 16'hFFFF)) udp_fail[7] <= 1'b1;
        if (field.at_35) source_port <= byte_pair;
        if (field.at_37 && !(previous_port_high && line_port_low)) udp_fail[8] <= 1'b1;
        if (field.at_39) begin
          if ((high_zero && line_below_9) || !(high_low || high_equal) || (high_equal && line_above_limit))
            udp_fail[9] <= 1'b1;  // UDP length outside 9 to the IP length less 20
        end

        // source word ahead of the payload
        if (field.at_41 && udp_match) begin
          fifo_valid <= 1'b1;
          fifo_data  <= {1'b1, 1'b0, 3'd0, source_ip, source_port, 16'd0};
        end

        // payload words, each written to the FIFO on the cycle after it completes
        if (payload_byte) begin
          if (lane == 3'd0)
            word <= {line_byte, 56'd0};
          else
            word[63 - 8 * lane -: 8] <= line_byte;
          lane          <= lane + 1'b1;
          payload_left  <= payload_left - 1'b1;
          payload_final <= payload_left == 11'd2;
          if (lane == 3'd7 || payload_final) begin
            flush       <= 1'b1;
            flush_last  <= payload_final;
            flush_bytes <= lane;
            lane        <= '0;
          end
          if (payload_final)
            payload_done <= 1'b1;
        end

        // ARP request for our IP
        if (field.at_14 && !is_arp) arp_fail[1] <= 1'b1;
        if (field.at_15 && byte_pair != 16'h0001) arp_fail[2] <= 1'b1;  // Ethernet
        if (field.at_17 && byte_pair != 16'h0800) arp_fail[3] <= 1'b1;
        if (field.at_19 && byte_pair != 16'h0604) arp_fail[4] <= 1'b1;
        if (field.at_21 && byte_pair != 16'h0001) arp_fail[5] <= 1'b1;  // request
        if (field.sender_mac_field)
          sender_mac <= {sender_mac[39:0], line_byte};
        if (field.sender_ip_field)
          sender_ip <= {sender_ip[23:0], line_byte};
        if (field.target_ip_field && line_byte != ip_expected[31:24])
          arp_fail[6] <= 1'b1;
      end

      // Frame verdict, a cycle after the end so that the FCS compare has its
      // own stage. A new frame clears the flags only from its preamble on.
      if (frame_end) begin
        if (!frame_good) begin
          fifo_rollback <= 1'b1;
          count_error   <= 1'b1;
        end else if (udp_complete) begin
          fifo_commit <= 1'b1;
          count_frame <= 1'b1;
        end else if (arp_complete && !arp_busy) begin
          fifo_rollback <= 1'b1;
          arp_request   <= 1'b1;
          count_frame   <= 1'b1;
        end else begin
          fifo_rollback <= 1'b1;
          count_dropped <= 1'b1;
        end
      end
    end

  // Held until the transmitter takes it; not reset, so a reset alone cannot
  // change a request that the transmitter is reading.
  always_ff @(posedge clk)
    if (arp_request) begin
      arp_mac <= sender_mac;
      arp_ip  <= sender_ip;
    end

endmodule
