// Gigabit MAC for one RGMII port. Frames from the core collect in a frame
// FIFO that releases only whole frames, cross to the 125 MHz transmit clock,
// and are framed and sent with ARP replies between them. The receiver runs on
// RXC, keeps only control messages (IPv4/UDP to our IP and control port) and
// hands them to the core through a second frame FIFO.
//
// TXC is forwarded edge aligned with TXD and RXD is sampled on the RXC edges,
// so the PHY must add the RGMII clock delays in both directions (RGMII-ID).
module gige_mac
  import evb_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0,           // every port is built the same
  /* verilator lint_on UNUSEDPARAM */
  parameter int RX_DELAY_STEPS = 66   // DELAYG steps on every receive input, from the I/O budget
) (
  input  logic core_clk,
  input  logic core_reset,
  input  logic tx_clk,              // 125 MHz
  input  logic tx_reset,
  input  logic tx_reset_at_core,    // the tx reset's core view, from clock_reset
  input  logic rx_clk,              // from rgmii_rxc through the PCLK input
  /* verilator lint_off SYNCASYNCNET */
  input  logic rx_reset,            // asserted and released on rx_clk, the receiver's async reset too
  /* verilator lint_on SYNCASYNCNET */
  input  port_address_t address,    // core domain, static while running
  input  logic [15:0] control_udp_port,

  // transmit, core side
  input  logic tx_valid,
  output logic tx_ready,
  input  logic [63:0] tx_data,
  input  logic tx_last,
  input  logic [2:0] tx_last_bytes,

  // received control messages, core side: UDP payload with its source
  output logic rx_valid,
  input  logic rx_ready,
  output logic [63:0] rx_data,
  output logic rx_last,
  output logic [2:0] rx_last_bytes,
  output logic [31:0] rx_source_ip,   // valid with rx_valid
  output logic [15:0] rx_source_port,

  // RGMII pins
  output logic rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic rgmii_tx_ctl,
  input  logic [3:0] rgmii_rxd,
  input  logic rgmii_rx_ctl,

  // core-domain pulses
  output logic count_tx_frame,
  output logic count_rx_frame,
  output logic count_rx_error,
  output logic count_rx_dropped,
  output logic count_arp_reply
);

  // The address and control port are read in the tx and rx domains without
  // synchronizers. The host sets them before the port is used, so they are
  // treated as static (false paths).

  localparam int FRAMES_HELD_MAX = 2;

  // The TX FIFO sits in the core domain (512 x 68, two EBR) and publishes
  // whole frames only. A small FIFO in distributed RAM carries the words to
  // the tx clock, because the EBR output is too slow to use at that clock.
  // The mover keeps it ahead of the transmitter (one word per core cycle
  // against one per eight tx cycles), so a frame never runs dry once started.
  logic core_reset_at_tx;

  // The TX FIFO takes the same core view of the tx reset as the scheduler, a register that rises
  // with the host's request. A view set asynchronously here would change between core edges
  // and could tear the scheduler and drain state behind tx_ready. The tx side samples the core
  // reset for the same reason.
  sync_bit #(.RESET_VALUE(1'b1)) core_reset_sync (
    .clk(tx_clk), .reset(tx_reset), .d(core_reset), .q(core_reset_at_tx));

  logic tx_fifo_ready, tx_write_flush;
  logic stored_valid, stored_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic stored_flush;                      // the mover has no state to reset
  logic [4:0] line_write_level, line_read_level;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [67:0] stored_word;

  mac_frame_fifo #(.WIDTH(68), .ADDR_WIDTH(9)) tx_fifo (
    .write_clk(core_clk), .write_reset(core_reset),
    .write_valid(tx_valid && tx_ready), .write_ready(tx_fifo_ready),
    .write_data({tx_last, tx_last_bytes, tx_data}),
    .write_commit(tx_valid && tx_ready && tx_last), .write_rollback(1'b0),
    .write_flush(tx_write_flush),
    .read_clk(core_clk), .read_reset(tx_reset_at_core),
    .read_valid(stored_valid), .read_ready(stored_ready), .read_data(stored_word),
    .read_flush(stored_flush)
  );

  logic tx_word_valid, tx_word_ready;
  logic [67:0] tx_word;
  logic tx_frame_taken;

  async_fifo #(.WIDTH(68), .ADDR_WIDTH(4)) line_fifo (
    .write_clk(core_clk), .write_reset(core_reset),
    .write_valid(stored_valid), .write_ready(stored_ready), .write_data(stored_word), .write_level(line_write_level),
    .read_clk(tx_clk), .read_reset(tx_reset),
    .read_valid(tx_word_valid), .read_ready(tx_word_ready), .read_data(tx_word), .read_level(line_read_level)
  );

  // tx side reset: the transmitter and its frame count, also a qualifier of TX_EN
  /* verilator lint_off SYNCASYNCNET */
  logic transmit_reset;
  /* verilator lint_on SYNCASYNCNET */
  assign transmit_reset = tx_reset || core_reset_at_tx;

  // Frames held in the TX FIFO, counted from the first word in to the last
  // word out, are kept to two so that a resend waits behind at most one frame.
  // A frame cut by a flush is forgotten, and the sender must not resume it.
  logic [2:0] frames_entered, frames_taken_gray, frames_taken_at_core;
  (* async_reg = "true" *) logic [2:0] frames_taken_meta, frames_taken_sync;
  logic tx_in_frame, frame_room;

  always_ff @(posedge tx_clk or posedge transmit_reset)
    if (transmit_reset) frames_taken_gray <= '0;
    else if (tx_frame_taken) frames_taken_gray <= gray_increment(frames_taken_gray);

  always_ff @(posedge core_clk or posedge tx_write_flush)
    if (tx_write_flush) begin
      frames_taken_meta <= '0;
      frames_taken_sync <= '0;
    end else begin
      frames_taken_meta <= frames_taken_gray;
      frames_taken_sync <= frames_taken_meta;
    end

  assign frames_taken_at_core = gray_to_binary(frames_taken_sync);

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] gray_increment(input logic [2:0] gray);
    logic [2:0] value;
    value = gray_to_binary(gray) + 3'd1;
    return value ^ (value >> 1);
  endfunction

  logic tx_accept, tx_in_frame_next;
  logic [2:0] frames_entered_next;
  assign tx_accept           = tx_valid && tx_ready;
  assign tx_in_frame_next    = tx_accept ? !tx_last : tx_in_frame;
  assign frames_entered_next = frames_entered + 3'(tx_accept && !tx_in_frame);

  always_ff @(posedge core_clk or posedge tx_write_flush)
    if (tx_write_flush) begin
      tx_in_frame    <= 1'b0;
      frames_entered <= '0;
      frame_room     <= 1'b0;
    end else begin
      tx_in_frame    <= tx_in_frame_next;
      frames_entered <= frames_entered_next;
      frame_room     <= tx_in_frame_next ||
                        (frames_entered_next - frames_taken_at_core) < 3'(FRAMES_HELD_MAX);
    end

  assign tx_ready = tx_fifo_ready && frame_room;

  // ARP request from the receiver, toggle handshake. The toggles and their
  // synchronizers have no reset, so a reset of one side alone cannot fake a request.
  // Each toggle ignores its side while that side is in reset. The reset clears the
  // request and taken flags at once on the device, but a simulation that starts
  // registers at random clears them only at the first clock edge, which the toggles
  // also see.
  /* verilator lint_off PROCASSINIT */
  logic arp_request, arp_taken, arp_busy, arp_pending;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic arp_request_toggle = 1'b0;
  logic arp_taken_toggle = 1'b0;
  (* async_reg = "true" *) logic [1:0] arp_request_at_tx = 2'b00;
  (* async_reg = "true" *) logic [1:0] arp_taken_at_rx = 2'b00;

  always_ff @(posedge rx_clk) begin
    if (arp_request && !rx_reset) arp_request_toggle <= !arp_request_toggle;
    arp_taken_at_rx <= {arp_taken_at_rx[0], arp_taken_toggle};
  end
  assign arp_busy = arp_request_toggle != arp_taken_at_rx[1];

  always_ff @(posedge tx_clk) begin
    if (arp_taken && !transmit_reset) arp_taken_toggle <= !arp_taken_toggle;
    arp_request_at_tx <= {arp_request_at_tx[0], arp_request_toggle};
  end
  /* verilator lint_on PROCASSINIT */
  assign arp_pending = (arp_request_at_tx[1] != arp_taken_toggle) && !arp_taken;

  // transmitter
  logic [7:0] line_byte;
  logic line_enable;
  logic frame_sent, arp_sent;

  mac_transmit transmitter (
    .clk(tx_clk), .reset(transmit_reset), .address,
    .word_valid(tx_word_valid), .word_ready(tx_word_ready),
    .word_data(tx_word[63:0]), .word_last(tx_word[67]), .word_last_bytes(tx_word[66:64]),
    .frame_taken(tx_frame_taken),
    .arp_pending, .arp_mac, .arp_ip, .arp_taken,
    .line_byte, .line_enable,
    .frame_sent, .arp_sent
  );

  // RGMII transmit pins: low nibble and TX_EN on the rising edge, high
  // nibble and TX_EN xor TX_ER (TX_ER is never used) on the falling edge.
  // TX_EN is held low through a tx reset, as the ARP toggles are.
  logic tx_enable;
  assign tx_enable = line_enable && !transmit_reset;

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F txd_register (.SCLK(tx_clk), .RST(1'b0), .D0(line_byte[i]), .D1(line_byte[i+4]), .Q(rgmii_txd[i]));
  end
  ODDRX1F tx_ctl_register (.SCLK(tx_clk), .RST(1'b0), .D0(tx_enable), .D1(tx_enable), .Q(rgmii_tx_ctl));
  ODDRX1F txc_register (.SCLK(tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  // RGMII receive pins
  // RXC reaches the IDDRX1F cells through the primary clock network, about
  // 3 ns after the pin (assumed), which would cost the data its hold. Every
  // input is delayed by RX_DELAY_STEPS DELAYG steps, the centre of the receive
  // window that the I/O timing budget derives over both corners.
  //
  // The delay is given as a step count in the USER_DEFINED mode. Synthesis
  // attaches the default DEL_VALUE of 0 to every DELAYG, and nextpnr takes
  // that value over a named mode's, so a named mode would get no delay at all.
  logic [4:0] rx_pins, rx_delayed;
  logic [3:0] rxd_rise, rxd_fall;
  logic ctl_rise, ctl_fall;

  assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_rx_delay
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_STEPS)) input_delay (.A(rx_pins[i]), .Z(rx_delayed[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F rxd_register (.D(rx_delayed[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
  end
  IDDRX1F rx_ctl_register (.D(rx_delayed[4]), .SCLK(rx_clk), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  // receiver
  logic rx_fifo_valid, rx_fifo_ready, rx_commit, rx_rollback;
  logic [68:0] rx_fifo_data;
  logic rx_counted_frame, rx_counted_error, rx_counted_dropped;

  mac_receive receiver (
    .clk(rx_clk), .reset(rx_reset), .address, .control_udp_port,
    .rxd_rise, .rxd_fall, .ctl_rise, .ctl_fall,
    .fifo_valid(rx_fifo_valid), .fifo_ready(rx_fifo_ready), .fifo_data(rx_fifo_data),
    .fifo_commit(rx_commit), .fifo_rollback(rx_rollback),
    .arp_busy, .arp_request, .arp_mac, .arp_ip,
    .count_frame(rx_counted_frame), .count_error(rx_counted_error), .count_dropped(rx_counted_dropped)
  );

  // RX FIFO: 512 x 69, two EBR. An rx reset rolls back the frame in progress
  // but keeps the committed messages, so only a core reset empties it.
  logic rx_word_valid, rx_word_ready;
  logic [68:0] rx_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic rx_write_flush, rx_read_flush;  // nothing else to reset on either side
  /* verilator lint_on UNUSEDSIGNAL */

  mac_frame_fifo #(.WIDTH(69), .ADDR_WIDTH(9)) rx_fifo (
    .write_clk(rx_clk), .write_reset(1'b0),
    .write_valid(rx_fifo_valid), .write_ready(rx_fifo_ready), .write_data(rx_fifo_data),
    .write_commit(rx_commit), .write_rollback(rx_rollback || rx_reset),
    .write_flush(rx_write_flush),
    .read_clk(core_clk), .read_reset(core_reset),
    .read_valid(rx_word_valid), .read_ready(rx_word_ready), .read_data(rx_word),
    .read_flush(rx_read_flush)
  );

  // The FIFO's block RAM output has no register, and the control intake that reads all six
  // ports sits in the middle of the die, so a register slice here keeps the RAM read, its
  // fetch enable and the intake's port choice in separate cycles.
  logic rx_slice_valid, rx_slice_ready;
  logic [68:0] rx_slice;

  skid_buffer #(.WIDTH(69)) rx_slice_buffer (
    .clk(core_clk), .reset(core_reset),
    .in_valid(rx_word_valid), .in_ready(rx_word_ready), .in_data(rx_word),
    .out_valid(rx_slice_valid), .out_ready(rx_slice_ready), .out_data(rx_slice)
  );

  // core side: the source word of each message is taken into the source registers
  logic rx_source_word;
  assign rx_source_word = rx_slice[68];
  assign rx_slice_ready = rx_source_word || rx_ready;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      rx_source_ip   <= '0;
      rx_source_port <= '0;
    end else if (rx_slice_valid && rx_source_word) begin
      rx_source_ip   <= rx_slice[63:32];
      rx_source_port <= rx_slice[31:16];
    end

  assign rx_valid      = rx_slice_valid && !rx_source_word;
  assign rx_data       = rx_slice[63:0];
  assign rx_last       = rx_slice_valid && rx_slice[67];  // known after reset, when the slice's data is not
  assign rx_last_bytes = rx_slice[66:64];

  // counters into the core domain
  mac_pulse_sync tx_frame_pulse (.source_clk(tx_clk), .source_pulse(frame_sent),
    .destination_clk(core_clk), .destination_pulse(count_tx_frame));
  mac_pulse_sync arp_pulse (.source_clk(tx_clk), .source_pulse(arp_sent),
    .destination_clk(core_clk), .destination_pulse(count_arp_reply));
  mac_pulse_sync rx_frame_pulse (.source_clk(rx_clk), .source_pulse(rx_counted_frame),
    .destination_clk(core_clk), .destination_pulse(count_rx_frame));
  mac_pulse_sync rx_error_pulse (.source_clk(rx_clk), .source_pulse(rx_counted_error),
    .destination_clk(core_clk), .destination_pulse(count_rx_error));
  mac_pulse_sync rx_dropped_pulse (.source_clk(rx_clk), .source_pulse(rx_counted_dropped),
    .destination_clk(core_clk), .destination_pulse(count_rx_dropped));

endmodule
