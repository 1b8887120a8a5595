// SRAM pins through sram-side resets started at every phase against the SRAM clock
`timescale 1ns/1ps
module tb_sram_pins;
  import evb_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 40) $display("FAIL %0t %s", $time, what);
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // Clocks and resets as on the board: the 25 MHz reference into clock_reset and its PLLs

  logic reference_clock = 0, board_reset_n = 0;
  logic sram_reset_request = 0;
  always #20 reference_clock = !reference_clock;

  logic core_clock, core_reset, sram_clock, sram_capture_clock, sram_reset, sram_reset_cause;
  logic sram_reset_at_core;

  clock_reset clocks (
    .reference_clock, .detector_clock(1'b0), .board_reset_n, .rx_clock('0),
    .full_reset_request(1'b0), .sram_reset_request, .link_reset_request('0),
    .tx_reset_request('0), .rx_reset_request('0),
    .core_clock, .core_reset, .tx_clock(), .tx_reset(), .tx_reset_at_core(),
    .sram_clock, .sram_capture_clock, .sram_reset, .sram_reset_cause, .sram_reset_at_core,
    .link_eclk(), .link_sclk(), .link_reset(), .link_reset_at_core(), .rx_reset(),
    .pll_locked(), .detector_clock_present(), .rx_clock_present(), .outage_cycles(), .count_outage()
  );

  // ---------------------------------------------------------------------------------------
  // Store and SRAM

  logic write_valid = 0, write_ready;
  store_write_t write_request;
  logic written_valid;
  logic [SLOT_W-1:0] written_slot;
  logic read_valid = 0, read_ready;
  store_read_t read_request;
  logic read_data_valid;
  store_read_data_t read_data;
  logic read_failed, write_lost;
  logic [3:0] read_failed_tag;
  logic [SLOT_W-1:0] write_lost_slot;
  logic [20:0] sram_address;
  wire  [71:0] sram_data;
  logic sram_chip_enable_n, sram_write_enable_n, sram_advance_load, sram_output_enable_n;
  logic sram_clock_enable_n;
  logic [1:0] sram_clock_pins;
  logic [7:0] sram_byte_write_n;

  store_ctrl dut (
    .clk(core_clock), .reset(core_reset), .sram_clk(sram_clock), .sram_reset, .sram_reset_cause,
    .sram_capture_clk(sram_capture_clock),
    .write_valid, .write_ready, .write_request, .written_valid, .written_slot,
    .read_valid, .read_ready, .read_request, .read_data_valid, .read_data_ready(1'b1), .read_data,
    .read_failed, .read_failed_tag, .write_lost, .write_lost_slot,
    .count_corrected(), .count_uncorrectable(),
    .sram_address, .sram_data, .sram_chip_enable_n, .sram_write_enable_n, .sram_advance_load,
    .sram_output_enable_n, .sram_clock_enable_n, .sram_clock(sram_clock_pins), .sram_byte_write_n
  );

  logic [71:0] fpga_driving, fpga_data;
  for (genvar i = 0; i < 72; i++) begin : g_drive
    assign fpga_driving[i] = !dut.phy.g_data[i].pin.off_q;
    assign fpga_data[i] = dut.phy.g_data[i].pin.out_q;
  end

  // Writes cut by a reset reach the SRAM with undriven data; the model does not count them.
  logic sram_reset_recent = 1;
  always @(posedge sram_clock or posedge sram_reset)
    if (sram_reset) sram_reset_recent <= 1;
    else            sram_reset_recent <= 0;

  sram_model sram (
    .address(sram_address), .data(sram_data), .chip_enable_n(sram_chip_enable_n),
    .write_enable_n(sram_write_enable_n), .advance_load(sram_advance_load),
    .output_enable_n(sram_output_enable_n), .clock_enable_n(sram_clock_enable_n),
    .clock(sram_clock_pins), .byte_write_n(sram_byte_write_n), .fpga_driving,
    .quiet(sram_reset_recent || sram_reset_cause));

  logic [33:0] controls;
  assign controls = {sram_address, sram_chip_enable_n, sram_write_enable_n, sram_advance_load,
                     sram_output_enable_n, sram_clock_enable_n, sram_byte_write_n};

  pin_timing timing (.clock(sram_clock_pins[0]), .controls, .data(fpga_data), .driving(fpga_driving));

  // the pins' reset state: deselected, output enable high, our drivers off
  logic pins_at_reset;
  assign pins_at_reset = sram_chip_enable_n && sram_write_enable_n && !sram_advance_load &&
                         sram_output_enable_n && !sram_clock_enable_n && sram_byte_write_n == '0 &&
                         fpga_driving == '0;

  // ---------------------------------------------------------------------------------------
  // Traffic: packets of four beats, whose words follow from their number

  localparam int BEATS = 4;

  function automatic logic [127:0] beat_data(input int packet, input int beat);
    return {32'(packet), 32'(beat), 32'(packet * 32'h9E37_79B1), ~32'(packet + beat)};
  endfunction

  function automatic logic [STORE_ADDR_W-1:0] packet_address(input int packet);
    return STORE_ADDR_W'(packet * 2 * BEATS);
  endfunction

  int packet_next = 0, beat_next = 0;
  int in_flight [int];          // slot to packet
  int stored[$];
  int acknowledged = 0, lost = 0;
  bit traffic = 0;
  int write_pause = 0;

  // Writes leave about half of the SRAM's cycles to reads, which would wait forever behind
  // a write stream that never pauses.
  always @(negedge core_clock) begin
    if (write_valid && !write_ready) begin
    end else if (write_pause > 0 && beat_next == 0) begin
      write_valid <= 0;
      write_pause--;
    end else if (traffic || beat_next != 0) begin
      write_valid <= 1;
      write_request.addr <= packet_address(packet_next) + STORE_ADDR_W'(2 * beat_next);
      write_request.data <= beat_data(packet_next, beat_next);
      write_request.last <= beat_next == BEATS - 1;
      write_request.slot <= SLOT_W'(packet_next);
    end else
      write_valid <= 0;
  end

  always @(posedge core_clock) begin
    if (write_valid && write_ready) begin
      if (beat_next == BEATS - 1) begin
        write_pause = 6;
        in_flight[packet_next % 4096] = packet_next;
        packet_next++;
        beat_next = 0;
      end else
        beat_next++;
    end
    if (written_valid) begin
      check(in_flight.exists(int'(written_slot)), "acknowledgement of a packet not sent");
      stored.push_back(in_flight[int'(written_slot)]);
      in_flight.delete(int'(written_slot));
      if (stored.size() > 64) void'(stored.pop_front());
      acknowledged++;
    end
    if (write_lost) begin
      in_flight.delete(int'(write_lost_slot));
      lost++;
    end
  end

  // reads of acknowledged packets, checked word by word
  int outstanding[$];
  logic [3:0] tag_next = 0;
  int beat_received = 0, reads_done = 0, reads_failed = 0, read_errors = 0;

  always @(negedge core_clock) begin
    if (read_valid && !read_ready) begin
    end else if (traffic && stored.size() > 0 && outstanding.size() < 8) begin
      read_valid <= 1;
      read_request.addr <= packet_address(stored[$urandom_range(0, stored.size() - 1)]);
      read_request.beats <= 8'(BEATS);
      read_request.tag <= tag_next;
    end else
      read_valid <= 0;
  end

  always @(posedge core_clock) begin
    if (read_valid && read_ready) begin
      outstanding.push_back(int'(read_request.addr) / (2 * BEATS));
      tag_next <= tag_next + 4'd1;
    end
    if (read_data_valid) begin
      if (read_data.data !== beat_data(outstanding[0], beat_received) || read_data.corrected ||
          read_data.uncorrectable) begin
        read_errors++;
        check(0, $sformatf("packet %0d beat %0d read back %h", outstanding[0], beat_received, read_data.data));
      end
      beat_received++;
      if (read_data.last) begin
        void'(outstanding.pop_front());
        beat_received = 0;
        reads_done++;
      end
    end
    if (read_failed) begin
      void'(outstanding.pop_front());
      beat_received = 0;
      reads_failed++;
    end
  end

  // ---------------------------------------------------------------------------------------
  // One reset: its phase against the SRAM clock, the pins' slacks until the store runs again,
  // and the SRAM clock edges until every pin is in its reset state

  localparam realtime SRAM_PERIOD = 7.5;
  localparam int MOST_EDGES = 4;    // pins in their reset state by this SRAM clock edge

  realtime last_sram_edge = 0.0;
  always @(posedge sram_clock) last_sram_edge = $realtime;

  int edges_since_cause = 0, edges_to_reset_state = -1;
  bit counting = 0;
  always @(posedge sram_clock) if (counting) begin
    edges_since_cause++;
    #0.1;
    if (edges_to_reset_state < 0 && pins_at_reset) edges_to_reset_state = edges_since_cause;
  end

  realtime phase_setup [18], phase_hold [18];
  int phase_hits [18];
  int worst_edges = 0;

  task automatic watch_reset(input int phases, input string kind);
    realtime phase;
    int bin;
    @(posedge sram_reset_cause);
    phase = $realtime - last_sram_edge;
    bin = int'($floor(phase / (SRAM_PERIOD / phases) + 0.5)) % phases;
    timing.clear();
    edges_since_cause = 0;
    edges_to_reset_state = pins_at_reset ? 0 : -1;
    counting = 1;
    wait (sram_reset_at_core);
    wait (!sram_reset_at_core);
    repeat (200) @(posedge core_clock);
    counting = 0;
    if (phase_hits[bin] == 0 || timing.worst_setup < phase_setup[bin]) phase_setup[bin] = timing.worst_setup;
    if (phase_hits[bin] == 0 || timing.worst_hold < phase_hold[bin]) phase_hold[bin] = timing.worst_hold;
    phase_hits[bin]++;
    if (edges_to_reset_state > worst_edges) worst_edges = edges_to_reset_state;
    $display("%s at %0.3f ns after an SRAM clock edge (phase %0d of %0d): setup slack %0.3f ns, hold slack %0.3f ns, pins in reset state at edge %0d",
             kind, phase, bin, phases, timing.worst_setup, timing.worst_hold, edges_to_reset_state);
    check(timing.worst_setup >= 0.0 && timing.worst_hold >= 0.0,
          $sformatf("%s at phase %0d: setup %0.3f ns, hold %0.3f ns at the SRAM (first at %0.3f, %0.3f ns)",
                    kind, bin, timing.worst_setup, timing.worst_hold, timing.worst_setup_at, timing.worst_hold_at));
    check(edges_to_reset_state >= 0 && edges_to_reset_state <= MOST_EDGES,
          $sformatf("%s at phase %0d: pins in their reset state at SRAM clock edge %0d", kind, bin, edges_to_reset_state));
  endtask

  task automatic clear_phases();
    for (int i = 0; i < 18; i++) phase_hits[i] = 0;
  endtask

  task automatic phase_summary(input int phases, input string kind);
    int covered = 0;
    realtime setup = 1.0e9, hold = 1.0e9;
    for (int i = 0; i < phases; i++)
      if (phase_hits[i] > 0) begin
        covered++;
        if (phase_setup[i] < setup) setup = phase_setup[i];
        if (phase_hold[i] < hold) hold = phase_hold[i];
        $display("  %s phase %0d: %0d resets, worst setup %0.3f ns, worst hold %0.3f ns",
                 kind, i, phase_hits[i], phase_setup[i], phase_hold[i]);
      end
    $display("%s: %0d of %0d phases, worst setup %0.3f ns, worst hold %0.3f ns", kind, covered, phases, setup, hold);
    check(covered == phases, $sformatf("%s: %0d of %0d phases reached", kind, covered, phases));
  endtask

  // ---------------------------------------------------------------------------------------
  // Steps

  initial begin
    repeat (5) @(posedge reference_clock);
    board_reset_n = 1;
    wait (!core_reset && !sram_reset_at_core);
    repeat (20) @(posedge core_clock);
    traffic = 1;
    repeat (400) @(posedge core_clock);
    check(acknowledged > 20 && reads_done > 10, $sformatf("traffic before the resets: %0d written, %0d read", acknowledged, reads_done));

    // A host SRAM reset leaves the core on a core clock edge, and nine core periods make
    // sixteen SRAM periods, so it starts at one of nine phases. Each phase is taken twice,
    // the request going in on the core edge before the one of the wanted phase.
    $display("host SRAM resets");
    clear_phases();
    for (int round = 0; round < 18; round++) begin
      fork
        watch_reset(9, "host SRAM reset");
        begin
          realtime next_phase;
          repeat (100) @(posedge core_clock);
          forever begin
            @(posedge core_clock);
            next_phase = $realtime + 40.0 / 3 - last_sram_edge;
            next_phase = next_phase - SRAM_PERIOD * $floor(next_phase / SRAM_PERIOD);
            if (int'($floor(next_phase / (SRAM_PERIOD / 9) + 0.5)) % 9 == round % 9) break;
          end
          sram_reset_request <= 1;
          @(posedge core_clock);
          sram_reset_request <= 0;
        end
      join
    end
    phase_summary(9, "host SRAM reset");

    // PLL_UR's lock output falls while its clock runs on, at eighteen phases
    $display("loss of PLL_UR lock with the SRAM clock running");
    clear_phases();
    for (int round = 0; round < 18; round++) begin
      fork
        watch_reset(18, "loss of lock");
        begin
          repeat (100) @(posedge core_clock);
          @(posedge sram_clock);
          #(0.05 + round * SRAM_PERIOD / 18);
          force clocks.pll_upper_right.locked = 1'b0;
          #300;
          release clocks.pll_upper_right.locked;
        end
      join
    end
    phase_summary(18, "loss of lock");

    traffic = 0;
    wait (!write_valid && outstanding.size() == 0);
    repeat (100) @(posedge core_clock);
    check(read_errors == 0, $sformatf("%0d read beats differ from what was written", read_errors));
    check(reads_done > 100 && reads_failed > 0 && lost > 0,
          $sformatf("%0d reads done, %0d failed, %0d packets lost", reads_done, reads_failed, lost));
    check(sram.errors == 0, $sformatf("SRAM model saw %0d protocol errors", sram.errors));
    $display("whole run: worst setup %0.3f ns, worst hold %0.3f ns at the SRAM over %0d pin changes",
             timing.run_setup, timing.run_hold, timing.changes);
    $display("pins in their reset state by SRAM clock edge %0d after the cause at the latest", worst_edges);
    $display("written %0d, lost %0d, reads %0d, failed %0d", acknowledged, lost, reads_done, reads_failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sram_pins test failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "sram_pins test timed out");
  end

endmodule
