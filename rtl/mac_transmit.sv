// MAC transmitter in the tx clock domain. It starts a frame only when the
// whole frame is in the TX FIFO (the FIFO publishes frames whole), so it never
// underruns. Every frame gets preamble, SFD, padding to 60 bytes, the FCS and
// a 12-byte gap; a pending ARP reply is sent between frames, ahead of the FIFO.
// The next source word, FIFO or ARP, is chosen a cycle ahead into a register,
// and the load that takes it is decided a cycle ahead too, so the eight-byte
// shifter loads from flip-flops only.
module mac_transmit
  import evb_pkg::*;
  import mac_crc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  port_address_t address,

  // frames from the TX FIFO, first byte in [63:56]
  input  logic word_valid,
  output logic word_ready,
  input  logic [63:0] word_data,
  input  logic word_last,
  input  logic [2:0] word_last_bytes,
  output logic frame_taken,            // last word of a frame is on its way out

  // ARP reply request
  input  logic arp_pending,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic arp_taken,

  // byte stream to the output DDR registers
  output logic [7:0] line_byte,
  output logic line_enable,

  output logic frame_sent,
  output logic arp_sent
);

  localparam int MIN_DATA_BYTES = 60;
  localparam int GAP_BYTES      = 12;

  typedef enum logic [2:0] {
    IDLE, PREAMBLE, DATA, PAD, FCS, GAP
  } state_t;

  state_t state;
  logic [3:0] step;                  // preamble, FCS and gap byte count
  logic [5:0] data_count;            // bytes sent after the SFD, counted up to 59
  logic data_enough;                 // 59 or more sent, so the next byte reaches 60
  logic [63:0] shifter;
  logic [2:0] lane;
  logic [2:0] lane_limit;
  logic word_is_last;
  logic sending_arp;
  logic [2:0] arp_word_index;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [31:0] crc;

  // ARP reply words
  logic [63:0] arp_word;
  always_comb
    case (arp_word_index)
      3'd0:    arp_word = {reply_mac, address.mac[47:32]};
      3'd1:    arp_word = {address.mac[31:0], 16'h0806, 16'h0001};
      3'd2:    arp_word = {16'h0800, 8'd6, 8'd4, 16'h0002, address.mac[47:32]};
      3'd3:    arp_word = {address.mac[31:0], address.ip};
      3'd4:    arp_word = {reply_mac, reply_ip[31:16]};
      default: arp_word = {reply_ip[15:0], 48'd0};
    endcase

  // staging register for the next FIFO word
  logic staged_valid, staged_last;
  logic [63:0] staged_word;
  logic [2:0] staged_last_bytes;
  logic stage_take;

  // Next source word, ready a cycle after its inputs settle. A load empties
  // the staging register or moves the ARP index, and the next load is eight
  // cycles later, so the register always holds the word that load takes.
  logic [63:0] next_word;
  logic next_last;
  logic [2:0] next_limit;

  always_ff @(posedge clk) begin
    next_word  <= sending_arp ? arp_word : staged_word;
    next_last  <= sending_arp ? arp_word_index == 3'd5 : staged_last;
    next_limit <= sending_arp ? 3'd1 : staged_last ? staged_last_bytes : 3'd7;
  end

  // A load comes at the SFD and after the eighth byte of every word but the
  // last. A word that is not the last is eight bytes long, so its load
  // follows lane 6.
  logic load_word, load_soon;
  logic data_done;
  assign data_done = (state == DATA) && (lane == lane_limit) && word_is_last;
  assign load_soon = ((state == PREAMBLE) && (step == 4'd6)) ||
                     ((state == DATA) && !word_is_last && (lane == 3'd6));

  always_ff @(posedge clk or posedge reset)
    if (reset) load_word <= 1'b0;
    else load_word <= load_soon;

  // The staging register refills on the cycle after it empties, well before
  // the next load eight cycles later, so the FIFO pop does not wait on load_word.
  assign stage_take  = load_word && !sending_arp;
  assign word_ready  = !staged_valid;
  assign frame_taken = stage_take && staged_last;

  always_ff @(posedge clk)
    if (word_valid && word_ready) begin
      staged_word       <= word_data;
      staged_last       <= word_last;
      staged_last_bytes <= word_last_bytes;
    end

  always_ff @(posedge clk or posedge reset)
    if (reset)
      staged_valid <= 1'b0;
    else if (word_valid && word_ready)
      staged_valid <= 1'b1;
    else if (stage_take)
      staged_valid <= 1'b0;

  // byte on the line this cycle
  logic [7:0] out_byte;
  logic out_enable;
  always_comb begin
    out_byte   = 8'h00;
    out_enable = 1'b1;
    case (state)
      PREAMBLE: out_byte = (step == 4'd7) ? 8'hD5 : 8'h55;
      DATA:     out_byte = shifter[63:56];
      PAD:      out_byte = 8'h00;
      FCS:      out_byte = ~crc[7:0];
      default:  out_enable = 1'b0;
    endcase
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      line_byte   <= '0;
      line_enable <= 1'b0;
    end else begin
      line_byte   <= out_byte;
      line_enable <= out_enable;
    end

  // framing
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state          <= IDLE;
      step           <= '0;
      data_count     <= '0;
      data_enough    <= 1'b0;
      shifter        <= '0;
      lane           <= '0;
      lane_limit     <= '0;
      word_is_last   <= 1'b0;
      sending_arp    <= 1'b0;
      arp_word_index <= '0;
      reply_mac      <= '0;
      reply_ip       <= '0;
      crc            <= CRC_INITIAL;
      arp_taken      <= 1'b0;
      frame_sent     <= 1'b0;
      arp_sent       <= 1'b0;
    end else begin
      arp_taken  <= 1'b0;
      frame_sent <= 1'b0;
      arp_sent   <= 1'b0;

      // source word
      if (load_word) begin
        shifter        <= next_word;
        word_is_last   <= next_last;
        lane_limit     <= next_limit;
        lane           <= '0;
        arp_word_index <= arp_word_index + 1'b1;
      end else if (state == DATA) begin
        shifter <= {shifter[55:0], 8'h00};
        lane    <= lane + 1'b1;
      end

      case (state)
        IDLE: begin
          step           <= '0;
          data_count     <= '0;
          data_enough    <= 1'b0;
          crc            <= CRC_INITIAL;
          arp_word_index <= '0;
          if (arp_pending) begin
            sending_arp <= 1'b1;
            reply_mac   <= arp_mac;
            reply_ip    <= arp_ip;
            arp_taken   <= 1'b1;
            state       <= PREAMBLE;
          end else if (staged_valid) begin
            sending_arp <= 1'b0;
            state       <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          step <= step + 1'b1;
          if (step == 4'd7)
            state <= DATA;
        end

        DATA: begin
          crc        <= crc32_next(crc, out_byte);
          if (!data_enough) begin
            data_count  <= data_count + 1'b1;
            data_enough <= data_count == 6'(MIN_DATA_BYTES - 2);
          end
          if (data_done) begin
            if (!data_enough) state <= PAD;
            else state <= FCS;
          end
          step <= '0;
        end

        PAD: begin
          crc        <= crc32_next(crc, 8'h00);
          data_count  <= data_count + 1'b1;
          data_enough <= data_count == 6'(MIN_DATA_BYTES - 2);
          if (data_enough)
            state <= FCS;
        end

        FCS: begin
          crc  <= {8'hFF, crc[31:8]};
          step <= step + 1'b1;
          if (step == 4'd3) begin
            step       <= '0;
            frame_sent <= 1'b1;
            arp_sent   <= sending_arp;
            state      <= GAP;
          end
        end

        GAP: begin
          step <= step + 1'b1;
          if (step == 4'(GAP_BYTES - 1))
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

endmodule
