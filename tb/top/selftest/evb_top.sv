// Stand-in for evb_top that answers from the reference model, to check the testbench itself
`timescale 1ns/1fs
module evb_top
  import evb_pkg::*;
  import evb_model_pkg::*;
#(
  parameter int EYE_TAP_CYCLES = 256
) (

  input  logic reference_clock,
  input  logic detector_clock,
  input  logic board_reset_n,
  input  logic [LINKS-1:0] link_in,
  output logic trigger_throttle,
  output logic trigger_out_of_step,
  output logic [PORTS-1:0] rgmii_txc,
  output logic [PORTS*4-1:0] rgmii_txd,
  output logic [PORTS-1:0] rgmii_tx_ctl,
  input  logic [PORTS-1:0] rgmii_rxc,
  input  logic [PORTS*4-1:0] rgmii_rxd,
  input  logic [PORTS-1:0] rgmii_rx_ctl,
  output logic mdc,
  inout  wire  mdio,
  output logic phy_reset_n,
  input  logic phy_interrupt_n,
  output logic [20:0] sram_a,
  inout  wire  [71:0] sram_dq,
  output logic sram_ce_n,
  output logic sram_we_n,
  output logic sram_adv_ld,
  output logic sram_oe_n,
  output logic sram_cen_n,
  output logic [1:0] sram_clk,
  output logic [7:0] sram_bw_n,
  input  logic qspi_sck,
  input  logic qspi_cs_n,
  inout  wire  [3:0] qspi_io,
  output logic host_interrupt_n,
  output logic [1:0] led,
  output logic [2:0] test_point
);

  // With +echo_corrupt one frame, one stored word and one set of check bits are wrong
  bit corrupt;
  logic tx_clock, sram_clock;
  initial begin
    corrupt = $test$plusargs("echo_corrupt");
    tx_clock = 1'b0;
    sram_clock = 1'b0;
  end
  always #4.0 tx_clock = !tx_clock;
  always #3.75 sram_clock = !sram_clock;

  assign mdc = 1'b0;
  assign mdio = 1'bz;
  assign phy_reset_n = 1'b1;
  assign host_interrupt_n = 1'b1;
  assign led = 2'b00;
  assign test_point = 3'b000;
  assign rgmii_txc = {PORTS{tx_clock}};
  assign sram_clk = {2{sram_clock}};

  // Registers
  logic [31:0] registers [4096];
  bit run_enable, resume_armed;
  int realigns;
  logic [7:0] epoch;
  int resume_index, event_base, frame_base;
  int fragment_base [LINKS];
  int transmitted [PORTS];
  int arp_sent [PORTS];
  int arp_base [PORTS];
  real out_of_step_until;
  bit rx_reset_request [PORTS];
  bit tx_reset_request [PORTS];

  initial begin
    for (int i = 0; i < 4096; i++) registers[i] = 0;
    registers[REG_MTU] = 1500;
    registers[REG_LINK_ENABLE] = 32'hFFFF;
    registers[REG_FRAGMENT_TIMEOUT] = 7500;
    run_enable = 0;
    realigns = 1;
    resume_armed = 0;
    epoch = 0;
    event_base = 0;
    frame_base = 0;
    out_of_step_until = 0.0;
    for (int l = 0; l < LINKS; l++) fragment_base[l] = 0;
    for (int p = 0; p < PORTS; p++) begin
      transmitted[p] = 0;
      arp_sent[p] = 0;
      arp_base[p] = 0;
      rx_reset_request[p] = 0;
      tx_reset_request[p] = 0;
    end
  end

  always @(posedge tx_clock) begin
    trigger_throttle = !run_enable || !board_reset_n;
    trigger_out_of_step = !run_enable || $realtime < out_of_step_until;
  end

  function automatic int built_events();
    int count = 0;
    for (int e = 0; e < event_count; e++) if (event_built[e]) count++;
    return count;
  endfunction

  function automatic logic [31:0] register_value(input logic [15:0] address);
    int count, index;
    case (address)
      REG_ID:        return EVB_ID;
      REG_VERSION:   return 32'h0001_0000;
      REG_STATUS:    return {16'd0, 6'h3F, 2'b00, 2'b00, !run_enable, 1'b1, 4'hF};
      REG_RUN_EPOCH: return {24'd0, epoch};
      REG_LINK_ALIGNED: return $realtime < out_of_step_until ? 32'd0 : {16'd0, registers[REG_LINK_ENABLE][15:0]};
      16'h0016:      return resume_armed && resume_index < event_count ? event_number[resume_index] : 32'd0;
      default: ;
    endcase
    if (address >= REG_COUNTER_BASE && address < REG_COUNTER_BASE + COUNTERS) begin
      index = address - REG_COUNTER_BASE;
      if (index < COUNT_LINK_CRC) return link_sent[index] - fragment_base[index];
      if (index < COUNT_LINK_CODE) return link_sent_crc[index - COUNT_LINK_CRC];
      if (index < COUNT_LINK_OVERFLOW) return link_sent_code[index - COUNT_LINK_CODE];
      if (index >= COUNT_LINK_REALIGN && index < COUNT_LINK_REALIGN + LINKS) return realigns;
      if (index == COUNT_EVENT) return built_events() - event_base;
      if (index == COUNT_TIMEOUT || index == COUNT_DISCARD) begin
        count = 0;
        for (int e = 0; e < event_count; e++) if (event_built[e] && event_timed_out[e] != 0) count++;
        return count;
      end
      if (index == COUNT_FRAME_BUILT) return frame_count - frame_base;
      if (index >= COUNT_PORT_TX && index < COUNT_PORT_TX + PORTS) return transmitted[index - COUNT_PORT_TX];
      if (index >= COUNT_PORT_ARP && index < COUNT_PORT_ARP + PORTS)
        return arp_sent[index - COUNT_PORT_ARP] - arp_base[index - COUNT_PORT_ARP];
      return 0;
    end
    if (address < 4096) return registers[address];
    return 0;
  endfunction

  function automatic void register_write(input logic [15:0] address, input logic [31:0] value);
    if (address == REG_CONTROL) begin
      run_enable = value[0];
      if (value[1]) begin
        epoch++;
        run_enable = 0;
        event_base = built_events();
        frame_base = frame_count;
        for (int l = 0; l < LINKS; l++) fragment_base[l] = link_sent[l];
        for (int p = 0; p < PORTS; p++) arp_base[p] = arp_sent[p];
      end
      if (value[2]) begin
        registers[REG_INTERRUPT_STATUS] = registers[REG_INTERRUPT_STATUS] | 32'h3;
        realigns++;
        resume_armed = 1;
        resume_index = events_committed;
        out_of_step_until = $realtime + 3000.0;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (value[16 + p]) rx_reset_request[p] = 1;
        if (value[8 + p]) tx_reset_request[p] = 1;
      end
      return;
    end
    if (address == REG_INTERRUPT_STATUS) begin
      registers[address] = registers[address] & ~value;
      return;
    end
    if (address < 4096) registers[address] = value;
  endfunction

  // QSPI slave on the SCK edges
  logic [3:0] qspi_out;
  bit qspi_drive;
  int nibbles;
  logic [7:0] opcode;
  logic [15:0] qspi_address;
  logic [31:0] shift, read_word;

  assign qspi_io = qspi_drive ? qspi_out : 4'bzzzz;

  initial qspi_drive = 0;

  always @(negedge qspi_cs_n) begin
    nibbles = 0;
    qspi_drive = 0;
  end

  always @(posedge qspi_cs_n) qspi_drive = 0;

  always @(posedge qspi_sck) begin
    if (qspi_cs_n === 1'b0) begin
      if (nibbles < 2) opcode = {opcode[3:0], qspi_io};
      else if (nibbles < 6) qspi_address = {qspi_address[11:0], qspi_io};
      else if (opcode == 8'h02) begin
        shift = {shift[27:0], qspi_io};
        if ((nibbles - 6) % 8 == 7) begin
          register_write(qspi_address, shift);
          qspi_address++;
        end
      end
      nibbles++;
    end
  end

  always @(negedge qspi_sck) begin
    int k;
    if (qspi_cs_n === 1'b0 && opcode == 8'h03 && nibbles >= 10) begin
      k = nibbles - 10;
      if (k % 8 == 0) read_word = register_value(qspi_address + 16'(k / 8));
      qspi_out = read_word[4 * (7 - k % 8) +: 4];
      qspi_drive = 1;
    end
  end

  // Frames of the model out of each port, and ARP replies
  byte unsigned reply [PORTS][64];
  bit reply_pending [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    byte unsigned wire_frame [2048];
    int next_frame_index, length, corrupt_offset;
    logic [31:0] fcs;
    crc32_engine crc;

    initial begin
      rgmii_tx_ctl[p] = 1'b0;
      rgmii_txd[4*p +: 4] = 4'h0;
      next_frame_index = 0;
      reply_pending[p] = 0;
    end

    task automatic transmit_wire();
      crc = new;
      for (int i = 8; i < length; i++) crc.add(wire_frame[i]);
      fcs = crc.result();
      for (int i = 0; i < 4; i++) wire_frame[length + i] = fcs[8 * i +: 8];
      tx_reset_request[p] = 0;
      for (int i = 0; i < length + 4 && !tx_reset_request[p]; i++) begin
        @(posedge tx_clock);
        rgmii_tx_ctl[p] = 1'b1;
        rgmii_txd[4*p +: 4] = wire_frame[i][3:0];
        @(negedge tx_clock);
        rgmii_txd[4*p +: 4] = wire_frame[i][7:4];
      end
      @(posedge tx_clock);
      rgmii_tx_ctl[p] = 1'b0;
      transmitted[p]++;
      repeat (12) @(posedge tx_clock);
    endtask

    initial begin
      #(1000.0);
      forever begin
        if (reply_pending[p]) begin
          for (int i = 0; i < 7; i++) wire_frame[i] = 8'h55;
          wire_frame[7] = 8'hD5;
          for (int i = 0; i < 60; i++) wire_frame[8 + i] = reply[p][i];
          length = 68;
          reply_pending[p] = 0;
          arp_sent[p]++;
          transmit_wire();
        end else if (next_frame_index < frame_count) begin
          if (frame_port[next_frame_index] == p) begin
            for (int i = 0; i < 7; i++) wire_frame[i] = 8'h55;
            wire_frame[7] = 8'hD5;
            length = model.frame_length(next_frame_index);
            for (int i = 0; i < length; i++) wire_frame[8 + i] = model.frame_byte(next_frame_index, i);
            if (corrupt && next_frame_index == 1) wire_frame[8 + 70] = wire_frame[8 + 70] ^ 8'h10;
            length = length + 8;
            transmit_wire();
          end
          next_frame_index++;
        end else begin
          @(posedge tx_clock);
        end
      end
    end

    // ARP requests in
    byte unsigned in_frame [2048];
    int in_length;
    logic [3:0] low_nibble;
    logic low_ctl;
    bit receiving, dropped;

    initial begin
      receiving = 0;
      in_length = 0;
    end

    always @(posedge rgmii_rxc[p]) begin
      low_nibble = rgmii_rxd[4*p +: 4];
      low_ctl = rgmii_rx_ctl[p];
      if (rx_reset_request[p]) begin
        rx_reset_request[p] = 0;
        dropped = 1;
      end
    end

    always @(negedge rgmii_rxc[p]) begin
      if (low_ctl === 1'b1) begin
        if (!receiving) begin
          receiving = 1;
          dropped = 0;
          in_length = 0;
        end
        if (in_length < 2048) in_frame[in_length] = {rgmii_rxd[4*p +: 4], low_nibble};
        in_length++;
      end else if (receiving) begin
        receiving = 0;
        if (!dropped && in_length >= 50 && in_frame[7] == 8'hD5 && in_frame[20] == 8'h08 && in_frame[21] == 8'h06 &&
            in_frame[29] == 8'h01) begin
          for (int i = 0; i < 60; i++) reply[p][i] = 8'h00;
          for (int i = 0; i < 6; i++) begin
            reply[p][i] = in_frame[8 + 6 + i];
            reply[p][6 + i] = 8'(port_mac[p] >> (40 - 8 * i));
            reply[p][22 + i] = 8'(port_mac[p] >> (40 - 8 * i));
            reply[p][32 + i] = in_frame[8 + 22 + i];
          end
          reply[p][12] = 8'h08;
          reply[p][13] = 8'h06;
          for (int i = 14; i < 20; i++) reply[p][i] = in_frame[8 + i];
          reply[p][20] = 8'h00;
          reply[p][21] = 8'h02;
          for (int i = 0; i < 4; i++) begin
            reply[p][28 + i] = 8'(port_ip[p] >> (24 - 8 * i));
            reply[p][38 + i] = in_frame[8 + 28 + i];
          end
          reply_pending[p] = 1;
        end
      end
    end
  end

  // Stored images through the SRAM pins: command at one edge, data two edges later
  localparam int RING = 8192;
  logic [20:0] ring_address [RING];
  logic [71:0] ring_data [RING];
  int ring_head, ring_tail, stored_frames;
  logic [71:0] data_pipe [2];
  bit write_pipe [2];
  logic [71:0] dq_out;
  bit dq_drive;

  assign sram_dq = dq_drive ? dq_out : 72'bz;

  initial begin
    ring_head = 0;
    ring_tail = 0;
    stored_frames = 0;
    write_pipe[0] = 0;
    write_pipe[1] = 0;
    dq_drive = 0;
    sram_cen_n = 1'b1;
    sram_ce_n = 1'b1;
    sram_we_n = 1'b1;
    sram_adv_ld = 1'b0;
    sram_oe_n = 1'b1;
    sram_bw_n = 8'hFF;
    sram_a = '0;
  end

  // image words into the ring
  initial begin
    logic [63:0] word;
    logic [7:0] check_bits;
    #(1000.0);
    forever begin
      if (stored_frames < frame_count &&
          RING - 1 - (ring_tail - ring_head + RING) % RING >= model.frame_store_words(stored_frames)) begin
        for (int w = 0; w < model.frame_store_words(stored_frames); w++) begin
          word = model.store_word(stored_frames, w);
          if (corrupt && stored_frames == 2 && w == 5) word[17] = !word[17];
          check_bits = model.secded_bits(word);
          if (corrupt && stored_frames == 3 && w == 3) check_bits[2] = !check_bits[2];
          ring_address[ring_tail] = 21'((model.frame_store_address(stored_frames) + w) % STORE_WORD_COUNT);
          ring_data[ring_tail] = {check_bits, word};
          ring_tail = (ring_tail + 1) % RING;
        end
        stored_frames++;
      end else begin
        @(posedge sram_clock);
      end
    end
  end

  // outputs change on the falling edge, half a cycle from the SRAM clock
  always @(negedge sram_clock) begin
    if (write_pipe[1]) begin
      dq_out = {data_pipe[1][71:64], data_pipe[1][63:0]};
      dq_drive = 1;
    end else begin
      dq_drive = 0;
    end
    write_pipe[1] = write_pipe[0];
    data_pipe[1] = data_pipe[0];
    sram_cen_n = 1'b0;
    sram_adv_ld = 1'b0;
    if (ring_head != ring_tail) begin
      sram_a = ring_address[ring_head];
      sram_ce_n = 1'b0;
      sram_we_n = 1'b0;
      sram_bw_n = 8'h00;
      write_pipe[0] = 1;
      data_pipe[0] = ring_data[ring_head];
      ring_head = (ring_head + 1) % RING;
    end else begin
      sram_ce_n = 1'b1;
      sram_we_n = 1'b1;
      write_pipe[0] = 0;
    end
  end

endmodule
