// Unit testbench of gige_mac: core-side frames out through an RGMII PHY model,
// frames in from the model, FCS checked by an independent bit-serial CRC
`timescale 1ns / 1ps
module gige_mac_tb #(
  parameter int  RX_DELAY_STEPS     = 0,      // run.sh passes the design's value or a variant
  // RXC from the pin to the input registers, less the data's own input buffer
  parameter real RX_INSERTION       = 2.10,
  parameter real WINDOW_SETUP       = 0.353,
  parameter real WINDOW_HOLD        = 0.215,
  parameter real WINDOW_UNCERTAINTY = 1.14
);
  import evb_pkg::*;

  // clocks
  logic core_clk = 0, tx_clk = 0, rx_clk = 0;
  always #6.667 core_clk = !core_clk;
  always #4.000 tx_clk = !tx_clk;
  always #3.998 rx_clk = !rx_clk;

  // RXC as the input registers see it, after the clock network
  logic rx_clk_inserted;
  assign #(RX_INSERTION) rx_clk_inserted = rx_clk;  // shorter than a half period

  logic core_reset = 1, tx_reset = 1, rx_reset = 1;
  logic tx_reset_at_core;

  // the core view of the tx reset, sampled as clock_reset does
  sync_bit #(.RESET_VALUE(1'b1)) tx_view (.clk(core_clk), .reset(core_reset), .d(tx_reset), .q(tx_reset_at_core));

  localparam logic [47:0] OUR_MAC = 48'h02_12_34_56_78_9A;
  localparam logic [31:0] OUR_IP = 32'hC0_A8_01_0A;
  localparam logic [15:0] CONTROL_PORT = 16'hC001;
  localparam logic [47:0] PEER_MAC = 48'h02_00_00_00_00_07;
  localparam logic [31:0] PEER_IP = 32'hC0_A8_01_63;

  port_address_t address;
  logic [31:0] address_ip = OUR_IP;
  assign address = '{mac: OUR_MAC, ip: address_ip};

  logic tx_valid = 0, tx_ready, tx_last = 0;
  logic [63:0] tx_data = '0;
  logic [2:0] tx_last_bytes = '0;
  logic rx_valid, rx_ready = 1, rx_last;
  logic [63:0] rx_data;
  logic [2:0] rx_last_bytes;
  logic [31:0] rx_source_ip;
  logic [15:0] rx_source_port;
  logic rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic [3:0] rgmii_rxd = '0;
  logic rgmii_rx_ctl = 0;
  logic count_tx_frame, count_rx_frame, count_rx_error, count_rx_dropped, count_arp_reply;

  gige_mac #(.PORT(0), .RX_DELAY_STEPS(RX_DELAY_STEPS)) dut (
    .core_clk, .core_reset, .tx_clk, .tx_reset, .tx_reset_at_core, .rx_clk(rx_clk_inserted), .rx_reset,
    .address, .control_udp_port(CONTROL_PORT),
    .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_last_bytes,
    .rx_valid, .rx_ready, .rx_data, .rx_last, .rx_last_bytes, .rx_source_ip, .rx_source_port,
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .rgmii_rxd, .rgmii_rx_ctl,
    .count_tx_frame, .count_rx_frame, .count_rx_error, .count_rx_dropped, .count_arp_reply
  );

  rgmii_receive_window #(.SETUP(WINDOW_SETUP), .HOLD(WINDOW_HOLD), .UNCERTAINTY(WINDOW_UNCERTAINTY))
    receive_window (.clock(dut.rx_clk), .data(dut.rx_delayed));

  initial
    if (RX_DELAY_STEPS <= 0) $fatal(1, "gige_mac_tb needs RX_DELAY_STEPS, the design's value or a variant");

  // results
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // independent CRC: bit-serial, unreflected register, bits fed LSB first
  function automatic logic [31:0] serial_crc(input byte unsigned data[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[k])
      for (int i = 0; i < 8; i++) begin
        logic feedback;
        feedback = crc[31] ^ data[k][i];
        crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
      end
    return crc;
  endfunction

  // FCS bytes in wire order
  function automatic void append_fcs(ref byte unsigned data[$]);
    logic [31:0] crc;
    crc = serial_crc(data);
    for (int k = 0; k < 4; k++) begin
      byte unsigned value;
      for (int i = 0; i < 8; i++) value[i] = !crc[31 - 8 * k - i];
      data.push_back(value);
    end
  endfunction

  function automatic bit fcs_good(input byte unsigned data[$]);
    byte unsigned body[$];
    if (data.size() < 5) return 0;
    body = data[0:data.size()-5];
    append_fcs(body);
    return body == data;
  endfunction

  // counters
  int tx_frames = 0, rx_frames = 0, rx_errors = 0, rx_dropped = 0, arp_replies = 0;
  always @(posedge core_clk) begin
    tx_frames   += int'(count_tx_frame);
    rx_frames   += int'(count_rx_frame);
    rx_errors   += int'(count_rx_error);
    rx_dropped  += int'(count_rx_dropped);
    arp_replies += int'(count_arp_reply);
  end

  // PHY model, transmit side: the PHY delays TXC by 2 ns and samples there
  typedef byte unsigned bytes_t[$];
  bytes_t wire_frames[$];     // frames seen on TXD, preamble and FCS removed
  int wire_bad = 0;           // frames with a bad preamble or FCS
  int wire_short_gap = 0;
  int wire_started = 0;
  realtime wire_start_times[$];
  byte unsigned current[$];
  logic [3:0] rise_nibble;
  logic rise_ctl, previous_enable = 0;
  int idle_bytes = 100;

  always @(posedge rgmii_txc) begin
    #2;
    rise_nibble = rgmii_txd;
    rise_ctl    = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    byte unsigned value;
    logic fall_ctl;
    #2;
    value    = {rgmii_txd, rise_nibble};
    fall_ctl = rgmii_tx_ctl;
    if (rise_ctl) begin
      if (!previous_enable) begin
        current = {};
        wire_started++;
        wire_start_times.push_back($realtime);
        if (idle_bytes < 12) wire_short_gap++;
      end
      if (fall_ctl != rise_ctl) wire_bad++;  // TX_ER
      current.push_back(value);
    end else begin
      if (previous_enable) begin
        bit preamble_good;
        preamble_good = current.size() >= 12 && current[7] == 8'hD5;
        for (int i = 0; i < 7 && preamble_good; i++) preamble_good = current[i] == 8'h55;
        if (!preamble_good || !fcs_good(current[8:$]))
          wire_bad++;
        else
          wire_frames.push_back(current[8:current.size()-5]);
        idle_bytes = 0;
      end
      idle_bytes++;
    end
    previous_enable = rise_ctl;
  end

  // PHY model, receive side: data centred on RXC, as from an RGMII-ID PHY
  typedef struct packed {
    logic [7:0] value;
    logic valid;
    logic error;
  } line_t;
  line_t line_queue[$];
  line_t line_now;
  bit loopback = 0;

  always @(negedge rx_clk) begin
    #2;
    if (line_queue.size() != 0) line_now = line_queue.pop_front();
    else line_now = '{value: 8'h00, valid: 1'b0, error: 1'b0};
    rgmii_rxd    = line_now.value[3:0];
    rgmii_rx_ctl = line_now.valid;
  end

  always @(posedge rx_clk) begin
    #2;
    rgmii_rxd    = line_now.value[7:4];
    rgmii_rx_ctl = line_now.valid ^ line_now.error;
  end

  task automatic send_line(input byte unsigned frame[$], input bit corrupt_fcs = 0, input int error_at = -1);
    byte unsigned data[$];
    data = frame;
    append_fcs(data);
    if (corrupt_fcs) data[data.size()-1] ^= 8'h01;
    for (int i = 0; i < 7; i++) line_queue.push_back('{value: 8'h55, valid: 1'b1, error: 1'b0});
    line_queue.push_back('{value: 8'hD5, valid: 1'b1, error: 1'b0});
    foreach (data[i]) line_queue.push_back('{value: data[i], valid: 1'b1, error: i == error_at});
    for (int i = 0; i < 12; i++) line_queue.push_back('{value: 8'h00, valid: 1'b0, error: 1'b0});
  endtask

  // loopback: frames on TXD come back on RXD
  always @(posedge tx_clk)
    if (loopback && wire_frames.size() != 0) send_line(wire_frames.pop_front());

  // frame builders
  function automatic bytes_t ethernet(input logic [47:0] destination, input logic [47:0] source,
                                      input logic [15:0] ether_type);
    bytes_t data;
    for (int i = 5; i >= 0; i--) data.push_back(destination[8*i +: 8]);
    for (int i = 5; i >= 0; i--) data.push_back(source[8*i +: 8]);
    data.push_back(ether_type[15:8]);
    data.push_back(ether_type[7:0]);
    return data;
  endfunction

  function automatic bytes_t udp_frame(input logic [47:0] destination_mac, input logic [31:0] source_ip,
                                       input logic [31:0] destination_ip, input logic [15:0] source_port,
                                       input logic [15:0] destination_port, input bytes_t payload,
                                       input logic [15:0] fragment = 16'h4000, input bit break_checksum = 0,
                                       input int udp_length = -1, input int ip_length = -1,
                                       input logic [15:0] identification = 16'h1234,
                                       input logic [15:0] checksum_offset = 16'h0000);
    bytes_t data, ip;
    logic [31:0] sum;
    int total;
    total = 28 + payload.size();
    data = ethernet(destination_mac, PEER_MAC, 16'h0800);
    if (ip_length >= 0) begin
      ip = '{8'h45, 8'h00, 8'(ip_length >> 8), 8'(ip_length), identification[15:8], identification[7:0],
             fragment[15:8], fragment[7:0], 8'd64, 8'd17, 8'h00, 8'h00};
    end else begin
      ip = '{8'h45, 8'h00, total[15:8], total[7:0], identification[15:8], identification[7:0],
             fragment[15:8], fragment[7:0], 8'd64, 8'd17, 8'h00, 8'h00};
    end
    for (int i = 3; i >= 0; i--) ip.push_back(source_ip[8*i +: 8]);
    for (int i = 3; i >= 0; i--) ip.push_back(destination_ip[8*i +: 8]);
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {ip[i], ip[i+1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = ~sum;
    if (break_checksum) sum ^= 32'h0100;
    sum = 32'(sum[15:0] + checksum_offset);
    ip[10] = sum[15:8];
    ip[11] = sum[7:0];
    data = {data, ip};
    data.push_back(source_port[15:8]);
    data.push_back(source_port[7:0]);
    data.push_back(destination_port[15:8]);
    data.push_back(destination_port[7:0]);
    if (udp_length < 0) udp_length = total - 20;
    data.push_back(8'(udp_length >> 8));
    data.push_back(8'(udp_length));
    data.push_back(8'h00);
    data.push_back(8'h00);
    data = {data, payload};
    while (data.size() < 60) data.push_back(8'h00);
    return data;
  endfunction

  // The receiver adds the header words with the carry of each addition
  // deferred to the next one. This gives its final carry and sum, so that the
  // tests can pick headers that end in either carry state.
  function automatic logic [16:0] deferred_sum(input bytes_t frame);
    logic [16:0] state;
    state = '0;
    for (int i = 14; i < 34; i += 2)
      state = 17'({1'b0, state[15:0]} + {1'b0, frame[i], frame[i+1]} + {16'd0, state[16]});
    return state;
  endfunction

  function automatic bytes_t arp_reply();
    bytes_t reply;
    reply = ethernet(PEER_MAC, OUR_MAC, 16'h0806);
    reply = {reply, '{8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h02}};
    for (int i = 5; i >= 0; i--) reply.push_back(OUR_MAC[8*i +: 8]);
    for (int i = 3; i >= 0; i--) reply.push_back(OUR_IP[8*i +: 8]);
    for (int i = 5; i >= 0; i--) reply.push_back(PEER_MAC[8*i +: 8]);
    for (int i = 3; i >= 0; i--) reply.push_back(PEER_IP[8*i +: 8]);
    while (reply.size() < 60) reply.push_back(8'h00);
    return reply;
  endfunction

  function automatic bytes_t arp_request(input logic [31:0] target_ip, input logic [47:0] destination);
    bytes_t data;
    data = ethernet(destination, PEER_MAC, 16'h0806);
    data = {data, '{8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h01}};
    for (int i = 5; i >= 0; i--) data.push_back(PEER_MAC[8*i +: 8]);
    for (int i = 3; i >= 0; i--) data.push_back(PEER_IP[8*i +: 8]);
    for (int i = 0; i < 6; i++) data.push_back(8'h00);
    for (int i = 3; i >= 0; i--) data.push_back(target_ip[8*i +: 8]);
    while (data.size() < 60) data.push_back(8'h00);
    return data;
  endfunction

  function automatic bytes_t random_bytes(input int length);
    bytes_t data;
    for (int i = 0; i < length; i++) data.push_back(8'($urandom));
    return data;
  endfunction

  // core side, transmit
  int entered = 0;
  int max_held = 0;
  bit abandon = 0;
  always @(posedge core_clk) begin
    if (entered - wire_started > max_held) max_held = entered - wire_started;
  end

  // Words are driven on the falling edge, and tx_ready is read there too: it
  // only changes on the rising edge, so its value then decides the transfer.
  task automatic push_frame(input bytes_t frame, input bit stalls = 1);
    int words;
    words = (frame.size() + 7) / 8;
    for (int w = 0; w < words; w++) begin
      logic [63:0] word;
      bit accepted;
      word = '0;
      for (int b = 0; b < 8; b++)
        if (8 * w + b < frame.size()) word[63 - 8*b -: 8] = frame[8*w + b];
      @(negedge core_clk);
      if (stalls) while ($urandom_range(3) == 0) begin
        tx_valid = 1'b0;
        @(negedge core_clk);
      end
      tx_valid      = 1'b1;
      tx_data       = word;
      tx_last       = w == words - 1;
      tx_last_bytes = 3'((frame.size() - 1) % 8);
      forever begin
        accepted = tx_ready;
        @(posedge core_clk);
        if (accepted || abandon) break;
        @(negedge core_clk);
      end
      if (abandon) break;
      if (w == 0) entered++;
    end
    @(negedge core_clk);
    tx_valid = 1'b0;
  endtask

  // core side, receive
  typedef struct {
    bytes_t payload;
    logic [31:0] source_ip;
    logic [15:0] source_port;
  } message_t;
  message_t messages[$];
  bytes_t collecting;
  bit rx_stalls = 0;
  bit rx_hold = 0;

  always @(posedge core_clk) begin
    if (rx_valid && rx_ready) begin
      int count;
      count = rx_last ? int'(rx_last_bytes) + 1 : 8;
      for (int b = 0; b < count; b++) collecting.push_back(rx_data[63 - 8*b -: 8]);
      if (rx_last) begin
        messages.push_back('{payload: collecting, source_ip: rx_source_ip, source_port: rx_source_port});
        collecting = {};
      end
    end
    rx_ready <= rx_hold ? 1'b0 : rx_stalls ? ($urandom_range(2) != 0) : 1'b1;
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_line_idle();
    while (line_queue.size() != 0) @(posedge rx_clk);
    wait_core(100);
  endtask

  // tests
  initial begin
    bytes_t frames[$];
    bytes_t expected;
    int lengths[$];
    int errors_before, dropped_before, frames_before;

    repeat (10) @(posedge core_clk);
    core_reset = 0;
    tx_reset = 0;
    rx_reset = 0;
    wait_core(20);

    // the testbench CRC itself
    begin
      bytes_t data;
      data = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      append_fcs(data);
      check({data[12], data[11], data[10], data[9]} == 32'hCBF4_3926, "testbench FCS of 123456789 is CBF43926");
    end

    // transmit: padding, FCS, preamble, gap, whole frames
    lengths = '{20, 59, 60, 61, 64, 72, 100, 333, 1514, 1514, 80};
    foreach (lengths[i]) frames.push_back(random_bytes(lengths[i]));
    fork
      foreach (frames[i]) push_frame(frames[i]);
    join
    wait (wire_frames.size() == frames.size() || $time > 2_000_000);
    wait_core(50);
    check(wire_frames.size() == frames.size(), $sformatf("transmit: %0d of %0d frames on the wire", wire_frames.size(), frames.size()));
    foreach (frames[i]) begin
      expected = frames[i];
      while (expected.size() < 60) expected.push_back(8'h00);
      if (i < wire_frames.size())
        check(wire_frames[i] == expected, $sformatf("transmit: frame %0d of %0d bytes intact and padded", i, lengths[i]));
    end
    check(wire_bad == 0, $sformatf("transmit: %0d frames with bad preamble or FCS", wire_bad));
    check(wire_short_gap == 0, "transmit: every gap at least 12 bytes");
    check(tx_frames == frames.size(), $sformatf("transmit: %0d tx counts", tx_frames));
    check(max_held == 2, $sformatf("transmit: at most two frames held, most seen %0d", max_held));
    wire_frames = {};

    // receive: control messages to our port, with and without padding
    lengths = '{1, 7, 8, 9, 18, 136, 140};
    foreach (lengths[i]) begin
      frames[i] = random_bytes(lengths[i]);
      send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1000 + 16'(i), CONTROL_PORT, frames[i]));
    end
    wait_line_idle();
    check(messages.size() == lengths.size(), $sformatf("receive: %0d of %0d messages", messages.size(), lengths.size()));
    foreach (messages[i]) begin
      check(messages[i].payload == frames[i], $sformatf("receive: message %0d payload of %0d bytes", i, lengths[i]));
      check(messages[i].source_ip == PEER_IP && messages[i].source_port == 16'h1000 + 16'(i),
            $sformatf("receive: message %0d source", i));
    end
    check(rx_frames == lengths.size(), "receive: rx frame counts");
    messages = {};

    // the largest message, IP length 1500
    frames[0] = random_bytes(1472);
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1001, CONTROL_PORT, frames[0]));
    wait_line_idle();
    wait_core(300);  // the FIFO publishes a committed frame one word per RXC cycle
    check(messages.size() == 1 && messages[0].payload == frames[0], "receive: message of 1472 bytes");
    messages = {};

    // filter drops
    dropped_before = rx_dropped;
    frames_before = rx_frames;
    send_line(udp_frame(48'h02_00_00_00_00_99, PEER_IP, OUR_IP, 16'h1000, CONTROL_PORT, random_bytes(16)));
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP + 1, 16'h1000, CONTROL_PORT, random_bytes(16)));
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1000, CONTROL_PORT + 1, random_bytes(16)));
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1000, CONTROL_PORT ^ 16'h0100, random_bytes(16)));
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1000, {CONTROL_PORT[7:0], CONTROL_PORT[15:8]}, random_bytes(16)));
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1000, CONTROL_PORT, random_bytes(16), 16'h4000, 1));
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1000, CONTROL_PORT, random_bytes(16), 16'h2000));
    send_line({ethernet(OUR_MAC, PEER_MAC, 16'h86DD), random_bytes(60)});
    send_line(arp_request(OUR_IP + 5, {48{1'b1}}));
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1000, CONTROL_PORT, random_bytes(16), 16'h4000, 0, 8 + 17));
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1000, CONTROL_PORT, random_bytes(16), 16'h4000, 0, 8));
    wait_line_idle();
    check(messages.size() == 0, "filter: nothing delivered");
    check(rx_dropped - dropped_before == 11, $sformatf("filter: %0d of 11 dropped and counted", rx_dropped - dropped_before));
    check(rx_frames == frames_before, "filter: no frame counted as received");
    check(wire_frames.size() == 0, "filter: no ARP reply for another IP");

    // IP length beyond the end of the frame, at the boundary and after a
    // frame whose IP length of 0 would end at byte 17
    dropped_before = rx_dropped;
    frames_before = rx_frames;
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1000, CONTROL_PORT, random_bytes(18), 16'h4000, 0, -1, 47));
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1000, CONTROL_PORT, random_bytes(16), 16'h4000, 0, -1, 200));
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1000, CONTROL_PORT, random_bytes(16), 16'h4000, 0, -1, 0));
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1000, CONTROL_PORT, random_bytes(16), 16'h4000, 0, -1, 200));
    wait_line_idle();
    check(messages.size() == 0, "IP length: no frame shorter than its IP length delivered");
    check(rx_dropped - dropped_before == 4, $sformatf("IP length: %0d of 4 dropped and counted", rx_dropped - dropped_before));
    check(rx_frames == frames_before, "IP length: no frame counted as received");
    frames[0] = random_bytes(18);
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1002, CONTROL_PORT, frames[0], 16'h4000, 0, -1, 46));
    wait_line_idle();
    check(messages.size() == 1 && messages[0].payload == frames[0], "IP length: exactly the frame length accepted");
    messages = {};

    // UDP length at, one below and one above its limit, the IP length less 20.
    // One below delivers the UDP length's own payload. The limit 256 puts the
    // three lengths on both sides of a step of the high byte.
    begin
      int limits[2] = '{308, 256};
      foreach (limits[k]) begin
        bytes_t payload;
        payload = random_bytes(limits[k] - 8);
        dropped_before = rx_dropped;
        frames_before = rx_frames;
        for (int delta = -1; delta <= 1; delta++)
          send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1100 + 16'(delta + 1), CONTROL_PORT, payload, 16'h4000, 0,
                              limits[k] + delta));
        wait_line_idle();
        wait_core(100);
        check(messages.size() == 2 && messages[0].payload == payload[0 : limits[k] - 10] && messages[1].payload == payload,
              $sformatf("UDP length limit %0d: one below and at the limit delivered with their payloads", limits[k]));
        check(rx_dropped - dropped_before == 1 && rx_frames - frames_before == 2,
              $sformatf("UDP length limit %0d: one above dropped and counted", limits[k]));
        messages = {};
      end
    end

    // IP length 1501 is dropped. A frame of 1522 bytes with its FCS (4 bytes
    // after an IP length of 1500) is received, and one of 1523 is an error.
    begin
      bytes_t payload, frame;
      payload = random_bytes(1472);
      dropped_before = rx_dropped;
      errors_before = rx_errors;
      send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1200, CONTROL_PORT, random_bytes(1473)));
      frame = udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1201, CONTROL_PORT, payload);
      for (int i = 0; i < 4; i++) frame.push_back(8'hA5);
      send_line(frame);
      frame.push_back(8'hA5);
      send_line(frame);
      wait_line_idle();
      wait_core(300);
      check(rx_dropped - dropped_before == 1, "frame length: IP length 1501 dropped");
      check(messages.size() == 1 && messages[0].payload == payload && messages[0].source_port == 16'h1201,
            "frame length: 1522 bytes received");
      check(rx_errors - errors_before == 1, $sformatf("frame length: %0d errors, 1523 bytes must be one",
                                                      rx_errors - errors_before));
      messages = {};
    end

    // Header checksum ending with and without a deferred carry, each also
    // with its checksum field one higher (a sum of 0x0001). The sum can end
    // with a carry only when its last word, the low half of our address, is
    // 0xFFFF, and then it always does.
    begin
      bytes_t frame, payload;
      logic [31:0] ours[2];
      logic [16:0] wanted[2];
      ours = '{{OUR_IP[31:16], 16'hFFFF}, OUR_IP};
      wanted = '{17'h1_FFFE, 17'h0_FFFF};
      foreach (ours[k]) begin
        address_ip = ours[k];
        payload = random_bytes(20);
        frame = udp_frame(OUR_MAC, PEER_IP, ours[k], 16'h5000, CONTROL_PORT, payload);
        check(deferred_sum(frame) == wanted[k], $sformatf("header sum: test header %0d ends as intended", k));
        dropped_before = rx_dropped;
        send_line(frame);
        send_line(udp_frame(OUR_MAC, PEER_IP, ours[k], 16'h5000, CONTROL_PORT, payload, 16'h4000, 0, -1, -1, 16'h1234,
                            16'h0001));
        wait_line_idle();
        check(messages.size() == 1 && messages[0].payload == payload,
              $sformatf("header sum: good header %0d accepted", k));
        check(rx_dropped - dropped_before == 1, $sformatf("header sum: sum of 0x0001 with header %0d dropped", k));
        messages = {};
      end
      address_ip = OUR_IP;
    end

    // FCS error and RX_ER
    errors_before = rx_errors;
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1000, CONTROL_PORT, random_bytes(32)), 1);
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h1000, CONTROL_PORT, random_bytes(32)), 0, 50);
    send_line(random_bytes(30));
    wait_line_idle();
    check(messages.size() == 0, "errors: nothing delivered");
    check(rx_errors - errors_before == 3, $sformatf("errors: %0d of 3 counted", rx_errors - errors_before));

    // ARP reply
    send_line(arp_request(OUR_IP, {48{1'b1}}));
    wait_line_idle();
    wait (wire_frames.size() != 0 || $time > 4_000_000);
    check(wire_frames.size() == 1, "ARP: one reply");
    if (wire_frames.size() != 0) begin
      check(wire_frames[0] == arp_reply(), "ARP: reply fields");
      wire_frames = {};
    end
    wait_core(20);
    check(arp_replies == 1, "ARP: reply counted");

    // ARP reply merged between frames of a busy transmitter
    frames = {};
    for (int i = 0; i < 4; i++) frames.push_back(random_bytes(400));
    fork
      foreach (frames[i]) push_frame(frames[i], 0);
      begin
        wait_core(60);
        send_line(arp_request(OUR_IP, OUR_MAC));
      end
    join
    wait (wire_frames.size() == 5 || $time > 8_000_000);
    wait_core(50);
    check(wire_frames.size() == 5, "ARP between frames: four frames and a reply");
    begin
      int data_seen = 0, reply_at = -1;
      foreach (wire_frames[i])
        if (wire_frames[i].size() == 60 && wire_frames[i][12] == 8'h08 && wire_frames[i][13] == 8'h06) begin
          reply_at = i;
          check(wire_frames[i] == arp_reply(), "ARP between frames: reply fields");
        end else if (data_seen < 4) check(wire_frames[i] == frames[data_seen++], "ARP between frames: frame intact");
      check(data_seen == 4, "ARP between frames: order of data frames");
      check(reply_at > 0 && reply_at < 4, $sformatf("ARP between frames: reply at %0d, between two data frames", reply_at));
    end
    check(wire_bad == 0, "ARP between frames: no bad frame on the wire");
    check(wire_short_gap == 0, "ARP between frames: every gap at least 12 bytes");
    check(arp_replies == 2, "ARP between frames: reply counted");
    wire_frames = {};

    // loopback through the PHY model, with a stalling reader
    rx_stalls = 1;
    loopback = 1;
    frames = {};
    for (int i = 0; i < 5; i++) begin
      frames.push_back(random_bytes(64 + 97 * i));
      push_frame(udp_frame(OUR_MAC, OUR_IP, OUR_IP, 16'hC000, CONTROL_PORT, frames[i]));
    end
    wait (messages.size() == 5 || $time > 12_000_000);
    check(messages.size() == 5, "loopback: five messages back");
    foreach (messages[i])
      check(messages[i].payload == frames[i] && messages[i].source_ip == OUR_IP && messages[i].source_port == 16'hC000,
            $sformatf("loopback: message %0d", i));
    loopback = 0;
    rx_stalls = 0;
    messages = {};

    // rx reset in mid-frame: committed messages stay, the cut frame is lost
    rx_hold = 1;
    frames = {};
    frames.push_back(random_bytes(40));
    frames.push_back(random_bytes(200));
    frames.push_back(random_bytes(24));
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h2000, CONTROL_PORT, frames[0]));
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h2001, CONTROL_PORT, frames[1]));
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h2002, CONTROL_PORT, frames[2]));
    while (line_queue.size() > 12 + 24 + 68 + 8 + 150) @(posedge rx_clk);
    @(posedge rx_clk);
    rx_reset = 1;
    repeat (5) @(posedge rx_clk);
    rx_reset = 0;
    wait_line_idle();
    rx_hold = 0;
    wait_core(200);
    check(messages.size() == 2, $sformatf("rx reset: %0d of 2 messages", messages.size()));
    if (messages.size() == 2) begin
      check(messages[0].payload == frames[0] && messages[0].source_port == 16'h2000, "rx reset: message before the reset kept");
      check(messages[1].payload == frames[2] && messages[1].source_port == 16'h2002, "rx reset: message after the reset");
    end
    messages = {};

    // RX FIFO full: whole messages only, the rest dropped and counted
    rx_hold = 1;
    dropped_before = rx_dropped;
    frames = {};
    for (int i = 0; i < 40; i++) begin
      frames.push_back(random_bytes(136));
      send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'(16'h3000 + i), CONTROL_PORT, frames[i]));
    end
    wait_line_idle();
    rx_hold = 0;
    wait_core(1000);
    begin
      int kept;
      bit whole = 1;
      kept = messages.size();
      foreach (messages[i])
        if (messages[i].payload != frames[i] || messages[i].source_port != 16'(16'h3000 + i)) whole = 0;
      check(kept > 20 && kept < 40, $sformatf("RX FIFO full: %0d of 40 messages kept", kept));
      check(whole, "RX FIFO full: kept messages whole and in order");
      check(rx_dropped - dropped_before == 40 - kept, $sformatf("RX FIFO full: %0d dropped and counted",
                                                              rx_dropped - dropped_before));
    end
    messages = {};
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h3100, CONTROL_PORT, frames[0]));
    wait_line_idle();
    check(messages.size() == 1 && messages[0].payload == frames[0], "RX FIFO full: next message after draining");
    messages = {};

    // tx reset in mid-frame: the sender abandons the frame, the next one is whole
    frames = {};
    frames.push_back(random_bytes(1400));
    frames.push_back(random_bytes(300));
    wire_bad = 0;
    fork
      push_frame(frames[0], 0);
      begin
        while (!dut.transmitter.line_enable) @(posedge tx_clk);
        repeat (300) @(posedge tx_clk);
        abandon = 1;
        tx_reset = 1;
        repeat (4) @(posedge tx_clk);
        tx_reset = 0;
        wait_core(10);
        abandon = 0;
      end
    join
    wait_core(20);
    wire_frames = {};
    push_frame(frames[1]);
    wait (wire_frames.size() == 1 || $time > 20_000_000);
    wait_core(20);
    check(wire_frames.size() == 1 && wire_frames[0] == frames[1], "tx reset: next frame whole on the wire");
    check(wire_bad == 1, $sformatf("tx reset: the cut frame fails its FCS (%0d bad)", wire_bad));

    // core reset while a frame goes out and a message comes in; the first
    // frame is offered in the first cycle after the reset ends
    frames = {};
    frames.push_back(random_bytes(1200));
    frames.push_back(random_bytes(90));
    frames.push_back(random_bytes(48));
    wire_bad = 0;
    rx_hold = 1;
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h4000, CONTROL_PORT, frames[2]));
    wait_line_idle();                    // committed, waiting in the RX FIFO
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h4001, CONTROL_PORT, random_bytes(300)));
    fork
      push_frame(frames[0], 0);
      begin
        while (!dut.transmitter.line_enable) @(posedge tx_clk);
        repeat (200) @(posedge tx_clk);
        abandon = 1;
        @(negedge core_clk);
        core_reset = 1;
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        core_reset = 0;
        abandon = 0;
      end
    join
    rx_hold = 0;
    wire_frames = {};
    messages = {};
    push_frame(frames[1], 0);
    wait (wire_frames.size() == 1 || $time > 29_000_000);
    wait_line_idle();
    check(wire_frames.size() == 1 && wire_frames[0] == frames[1], "core reset: first frame after it whole on the wire");
    check(wire_bad == 1, $sformatf("core reset: only the cut frame is bad on the wire (%0d)", wire_bad));
    check(messages.size() == 0, "core reset: received messages dropped with the RX FIFO");
    send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'h4002, CONTROL_PORT, frames[2]));
    wait_line_idle();
    check(messages.size() == 1 && messages[0].payload == frames[2] && messages[0].source_port == 16'h4002,
          "core reset: next message received whole");

    // ARP request just after a full-size frame has started: the reply follows that frame and
    // its gap, 1,539 byte times, and the request itself takes 72 byte times on the wire.
    begin
      realtime asked;
      frames = {};
      for (int i = 0; i < 2; i++) frames.push_back(random_bytes(1514));
      wire_frames = {};
      wire_start_times = {};
      fork
        foreach (frames[i]) push_frame(frames[i], 0);
        begin
          while (!dut.transmitter.line_enable) @(posedge tx_clk);
          repeat (40) @(posedge tx_clk);
          @(negedge rx_clk);
          asked = $realtime;
          send_line(arp_request(OUR_IP, OUR_MAC));
        end
      join
      wait (wire_frames.size() == 3 || $time > 40_000_000);
      wait_core(20);
      check(wire_frames.size() == 3 && wire_frames[1] == arp_reply(), "ARP behind a full frame: reply second");
      if (wire_start_times.size() >= 2)
        check(wire_start_times[1] - asked < 8.0 * (72 + 1539 + 8),
              $sformatf("ARP behind a full frame: reply starts %0.1f ns after the request", wire_start_times[1] - asked));
      wire_frames = {};
    end

    // rx reset released just after an RXC edge, as from the register of the reset copy at the
    // top level, with the preamble sampled on the very next edge. We step the release through
    // the core clock period, first with an ARP request and then with a control message.
    for (int offset = 0; offset < 16; offset++) begin
      bit message;
      int replies_before, frames_before;
      message = offset >= 8;
      frames[0] = random_bytes(24);
      replies_before = arp_replies;
      frames_before = rx_frames;
      wire_frames = {};
      messages = {};

      @(posedge rx_clk);
      rx_reset = 1;
      repeat (6) @(posedge rx_clk);
      @(posedge core_clk);
      #(1.667 * (offset % 8));
      @(posedge rx_clk);
      #0.1 rx_reset = 0;
      @(negedge rx_clk);
      if (message)
        send_line(udp_frame(OUR_MAC, PEER_IP, OUR_IP, 16'(16'h6000 + offset), CONTROL_PORT, frames[0]));
      else
        send_line(arp_request(OUR_IP, {48{1'b1}}));
      wait_line_idle();

      if (message) begin
        check(messages.size() == 1 && messages[0].payload == frames[0],
              $sformatf("first rx edge: message at core phase %0d received", offset % 8));
        check(rx_frames == frames_before + 1, $sformatf("first rx edge: message at core phase %0d counted", offset % 8));
      end else begin
        wait (wire_frames.size() != 0 || $time > 40_000_000);
        wait_core(20);
        check(wire_frames.size() == 1 && wire_frames[0] == arp_reply(),
              $sformatf("first rx edge: ARP request at core phase %0d answered", offset % 8));
        check(arp_replies == replies_before + 1, $sformatf("first rx edge: reply at core phase %0d counted", offset % 8));
      end
    end

    // receive window at the input registers, over every frame above
    $display("receive window, %0d steps: %0d data edges, worst setup slack %0.3f ns, worst hold slack %0.3f ns",
             RX_DELAY_STEPS, receive_window.data_edges, receive_window.worst_setup, receive_window.worst_hold);
    check(receive_window.violations == 0,
          $sformatf("receive window: %0d setup or hold violations at the input registers", receive_window.violations));
    check(receive_window.data_edges > 10000,
          $sformatf("receive window: only %0d data edges checked", receive_window.data_edges));

    $display("gige_mac: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "gige_mac unit test failed");
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL: time-out");
    $display("gige_mac: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
