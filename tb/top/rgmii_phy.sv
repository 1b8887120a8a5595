// Gigabit PHY on one RGMII port, with its own receive clock
`timescale 1ns/1fs
module rgmii_phy
  import evb_pkg::*;
  import evb_model_pkg::*;
#(
  parameter int  PORT = 0,
  parameter real CLOCK_DELAY = 2.0,  // RGMII-ID: the PHY delays the clock in both directions
  // The design's RXC reaches its input registers with no delay in simulation, so the model
  // adds the budget's clock insertion, less the data's input buffer, to the RXC it drives.
  parameter real RX_INSERTION = 2.10
) (
  input  logic txc,
  input  logic [3:0] txd,
  input  logic tx_ctl,
  output logic rxc,
  output logic [3:0] rxd,
  output logic rx_ctl
);

  // Frames from the design
  byte unsigned wire_bytes [FRAME_BUFFER + 16];
  int wire_length, idle_bytes, frames_seen, frames_cut;
  bit in_frame, frame_error, overflow, seen_any;
  logic [3:0] rise_data;
  logic rise_ctl;
  logic txc_delayed;
  int unknown_samples;
  real frame_start;

  assign #(CLOCK_DELAY) txc_delayed = txc;

  always @(posedge txc_delayed) begin
    rise_data = txd;
    rise_ctl = tx_ctl;
  end

  always @(negedge txc_delayed) begin
    logic enable, error;
    enable = rise_ctl;
    error = rise_ctl ^ tx_ctl;
    if (has_unknown({rise_ctl, tx_ctl}) || (enable && has_unknown({txd, rise_data}))) unknown_samples++;
    if (enable === 1'b1) begin
      if (!in_frame) begin
        in_frame = 1;
        frame_start = $realtime;
        wire_length = 0;
        frame_error = 0;
        overflow = 0;
      end
      if (error) frame_error = 1;
      if (wire_length < FRAME_BUFFER + 16) begin
        wire_bytes[wire_length] = {txd, rise_data};
        wire_length++;
      end else begin
        overflow = 1;
      end
    end else begin
      if (in_frame) begin
        in_frame = 0;
        end_of_frame();
        idle_bytes = 0;
      end
      idle_bytes++;
    end
  end

  function automatic void end_of_frame();
    crc32_engine crc;
    bit preamble_good, fcs_good, cut;
    int length;

    preamble_good = wire_length >= 8 && wire_bytes[7] == 8'hD5;
    for (int i = 0; i < 7 && i < wire_length; i++) if (wire_bytes[i] != 8'h55) preamble_good = 0;
    crc = new;
    for (int i = 8; i < wire_length; i++) crc.add(wire_bytes[i]);
    fcs_good = wire_length >= 12 && crc.result() == 32'h2144_DF1C;
    length = wire_length - 12;
    frames_seen++;

    // a frame cut by a transmit reset is allowed while loss is allowed
    cut = !preamble_good || !fcs_good || frame_error || overflow || length < 60;
    if (cut && loss_allowed[PORT]) begin
      frames_cut++;
      return;
    end

    check(preamble_good, $sformatf("port %0d preamble or SFD", PORT));
    check(fcs_good, $sformatf("port %0d FCS", PORT));
    check(!frame_error, $sformatf("port %0d TX_ER asserted in a frame", PORT));
    check(!overflow && length >= 60 && length <= 1514, $sformatf("port %0d frame length %0d", PORT, length));
    check(!seen_any || idle_bytes >= 12, $sformatf("port %0d interframe gap %0d bytes", PORT, idle_bytes));
    seen_any = 1;
    if (!preamble_good || !fcs_good || overflow || length < 14) return;

    for (int i = 0; i < length; i++) received[PORT][i] = wire_bytes[8 + i];
    received_start[PORT] = frame_start;
    model.check_frame(PORT, length, $realtime);
  endfunction

  // Receive clock of our own, with an offset in ppm
  real half_period;
  logic rxc_source;
  bit sending, request;
  int frames_sent;

  // Two delays, each shorter than a half period, since a longer assign delay swallows the
  // pulse and Verilator reads the right side of a delayed assignment when it lands.
  logic rxc_at_pin;
  assign #(CLOCK_DELAY) rxc_at_pin = rxc_source;
`ifdef EVB_STAND_IN
  assign rxc = rxc_at_pin;  // the stand-in samples its pins without input delays
`else
  assign #(RX_INSERTION) rxc = rxc_at_pin;
`endif

  initial begin
    half_period = 4.0;
    rxc_source = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'b1101;  // in-band status: link up, 1000 Mb/s, full duplex
    sending = 0;
    request = 0;
    in_frame = 0;
    seen_any = 0;
    idle_bytes = 0;
    rise_ctl = 1'b0;
  end

  always #(half_period) rxc_source = !rxc_source;

  function automatic void set_ppm(input real ppm);
    half_period = 4.0 / (1.0 + ppm * 1.0e-6);
  endfunction

  // Frame from transmit[PORT], with preamble and FCS, sent by a single process
  byte unsigned frame [FRAME_BUFFER + 12];
  int frame_bytes;

  task automatic send_frame();
    while (sending) @(posedge rxc_source);
    sending = 1;
    request = 1;
    wait (request == 0);
    sending = 0;
  endtask

  always begin
    crc32_engine crc;
    logic [31:0] fcs;

    wait (request == 1);
    frame_bytes = transmit_length[PORT];
    for (int i = 0; i < 7; i++) frame[i] = 8'h55;
    frame[7] = 8'hD5;
    crc = new;
    for (int i = 0; i < frame_bytes; i++) begin
      frame[8 + i] = transmit[PORT][i];
      crc.add(transmit[PORT][i]);
    end
    fcs = crc.result();
    for (int i = 0; i < 4; i++) frame[8 + frame_bytes + i] = fcs[8 * i +: 8];
    frame_bytes = frame_bytes + 12;

    @(posedge rxc_source);
    transmit_start[PORT] = $realtime;
    for (int i = 0; i < frame_bytes; i++) begin
      rxd = frame[i][3:0];
      rx_ctl = 1'b1;
      @(negedge rxc_source);
      rxd = frame[i][7:4];
      @(posedge rxc_source);
    end
    rx_ctl = 1'b0;
    rxd = 4'b1101;
    transmit_end[PORT] = $realtime;
    repeat (12) @(posedge rxc_source);
    frames_sent++;
    check_window();
    request = 0;
  end

  // Receive window at the input registers, checked after every frame sent
`ifdef EVB_STAND_IN
  initial if (PORT == 0) $display("NOT RUN: RGMII receive window (the stand-in has no input registers)");
  function automatic void check_window();
  endfunction
`elsif EVB_GATE_LEVEL
  initial if (PORT == 0) $display("NOT RUN: RGMII receive window (input register nets not named in the netlist)");
  function automatic void check_window();
  endfunction
`else
  rgmii_receive_window window (
    .clock(tb_top.dut.g_port[PORT].mac.rx_clk), .data(tb_top.dut.g_port[PORT].mac.rx_delayed));

  int window_edges_before, window_violations_before;

  function automatic void check_window();
    check(window.violations == window_violations_before,
          $sformatf("port %0d receive window: %0d setup or hold violations at the input registers, worst slack setup %0.3f ns, hold %0.3f ns",
                    PORT, window.violations - window_violations_before, window.worst_setup, window.worst_hold));
    check(window.data_edges > window_edges_before, $sformatf("port %0d receive window: no data edge checked in a frame", PORT));
    window_edges_before = window.data_edges;
    window_violations_before = window.violations;
  endfunction

  final
    if (window.data_edges != 0)
      $display("port %0d receive window: %0d data edges, worst slack setup %0.3f ns, hold %0.3f ns",
               PORT, window.data_edges, window.worst_setup, window.worst_hold);
`endif

endmodule
