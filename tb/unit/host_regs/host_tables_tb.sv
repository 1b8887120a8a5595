// Weighted assign tables at the register bus: host_regs and the event merger together, every
// outcome of a table write and a switch, read back over QSPI and seen in the events' destinations
`timescale 1ns / 1ps
module host_tables_tb;
  import evb_pkg::*;

  logic clk = 0;
  always #6.667 clk = !clk;
  logic reset = 1;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int passed = 0, failed = 0;
  string phase = "setup";

  function automatic void check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 60) $display("FAIL %0t [%s] %s", $time, phase, what);
    end
  endfunction

  // ---------------------------------------------------------------------------------------
  // host_regs

  logic qspi_sck = 0, qspi_cs_n = 1;
  logic [3:0] host_io = '0;
  logic host_oe = 0;
  logic [3:0] qspi_io_out, qspi_io_oe, qspi_io;
  assign qspi_io = host_oe ? host_io : (qspi_io_oe == 4'hF ? qspi_io_out : 4'hF);
  logic mdc, mdio_out, mdio_oe;

  evb_config_t config_out, merger_config;
  logic table_write_valid;
  table_write_t table_write;
  logic [1:0][6:0] table_length;
  logic [1:0] table_weighted;
  logic table_switch_request;
  logic full_reset_request, sram_reset_request;
  logic [1:0] link_reset_request;
  logic [PORTS-1:0] tx_reset_request, rx_reset_request;
  logic host_interrupt_n;
  logic [LINKS-1:0][6:0] delay_tap = '0;
  table_status_t table_status;
  logic [31:0] switch_esn;
  logic switch_taken;
  logic count_whole_request = 0;

  host_regs registers (
    .clk, .reset,
    .qspi_sck, .qspi_cs_n, .qspi_io_in(qspi_io), .qspi_io_out, .qspi_io_oe,
    .mdc, .mdio_in(1'b1), .mdio_out, .mdio_oe,
    .config_out, .table_write_valid, .table_write, .table_length, .table_weighted, .table_switch_request,
    .full_reset_request, .sram_reset_request, .link_reset_request, .tx_reset_request, .rx_reset_request,
    .host_interrupt_n,
    .status(32'd0), .index_used(13'd0), .store_used('0), .deferred_events('0), .resume_event(32'd0),
    .outage_cycles(32'd0), .delay_tap, .link_aligned('1), .link_wait_set('1),
    .table_status, .switch_esn, .switch_taken, .count_whole_request,
    .count_pulses('0)
  );

  // ---------------------------------------------------------------------------------------
  // event merger, link 0 alone with one 8-byte fragment per event

  logic [LINKS-1:0] fragment_valid = '0, fragment_ready, data_valid = '0, data_ready;
  fragment_desc_t [LINKS-1:0] fragment = '0;
  logic [LINKS-1:0][63:0] data = '0;
  logic event_valid, word_valid, word_last;
  event_desc_t event_desc;
  logic [127:0] word;
  logic [LINKS-1:0] link_in_wait_set;
  logic out_of_step;
  logic [31:0] resume_event;
  logic count_event, count_timeout, count_discard;

  always_comb begin
    merger_config = config_out;
    merger_config.link_enable = 16'h0001;
  end

  event_merger merger (
    .clk, .reset, .config_in(merger_config), .table_write_valid, .table_write,
    .table_length, .table_weighted, .table_switch_request, .table_status, .switch_esn, .switch_taken,
    .link_aligned('1), .link_outage('0), .fragment_valid, .fragment_ready, .fragment,
    .data_valid, .data_ready, .data, .stall(1'b0),
    .event_valid, .event_ready(1'b1), .event_desc, .word_valid, .word_ready(1'b1), .word, .word_last,
    .link_in_wait_set, .out_of_step, .resume_event, .count_event, .count_timeout, .count_discard);

  logic [31:0] link_queue [$];
  bit word_taken = 0, feeding = 0;
  logic [31:0] next_number = 0;

  always @(posedge clk) begin
    if (reset) word_taken = 0;
    else begin
      if (data_ready[0] && data_valid[0]) word_taken = 1;
      if (fragment_ready[0] && fragment_valid[0]) begin
        void'(link_queue.pop_front());
        word_taken = 0;
      end
      while (feeding && link_queue.size() < 4) begin
        link_queue.push_back(next_number);
        next_number++;
      end
    end
    fragment_valid[0] <= !reset && link_queue.size() > 0;
    data_valid[0] <= !reset && link_queue.size() > 0 && !word_taken;
    fragment[0] <= '{event_number: link_queue.size() > 0 ? link_queue[0] : 32'd0, flags: 16'h0, length: 12'd8, status: 4'h0};
    data[0] <= 64'h0;
  end

  typedef struct {
    logic [31:0] number, esn;
    int destination;
  } seen_t;
  seen_t seen [$];

  always @(posedge clk)
    if (!reset && event_valid) seen.push_back('{number: event_desc.event_number, esn: event_desc.esn,
                                                destination: int'(event_desc.destination)});

  // ---------------------------------------------------------------------------------------
  // QSPI host, 12.5 MHz

  localparam real HALF = 40.0;

  task automatic nibble_out(input logic [3:0] value);
    host_io = value;
    #(HALF) qspi_sck = 1;
    #(HALF) qspi_sck = 0;
  endtask

  task automatic header(input logic [7:0] opcode, input logic [15:0] address);
    qspi_cs_n = 0;
    host_oe = 1;
    #(HALF);
    nibble_out(opcode[7:4]);
    nibble_out(opcode[3:0]);
    for (int i = 3; i >= 0; i--) nibble_out(address[4*i +: 4]);
  endtask

  task automatic finish_transaction();
    host_oe = 0;
    #(HALF) qspi_cs_n = 1;
    #(4 * HALF);
  endtask

  task automatic write1(input logic [15:0] address, input logic [31:0] value);
    header(8'h02, address);
    for (int i = 7; i >= 0; i--) nibble_out(value[4*i +: 4]);
    finish_transaction();
  endtask

  task automatic read1(input logic [15:0] address, output logic [31:0] value);
    header(8'h03, address);
    host_oe = 0;
    repeat (4) begin
      #(HALF) qspi_sck = 1;
      #(HALF) qspi_sck = 0;
    end
    for (int i = 7; i >= 0; i--) begin
      #(HALF) qspi_sck = 1;
      value[4*i +: 4] = qspi_io;
      #(HALF) qspi_sck = 0;
    end
    finish_transaction();
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] got;
    read1(address, got);
    check(got === value, $sformatf("%s at %04h reads %08h, expected %08h", name, address, got, value));
  endtask

  // ---------------------------------------------------------------------------------------
  // Table model by the rules of the outcomes table

  int model_destination [2][64];
  int model_weight [2][64];
  int model_length [2];
  int model_active = 0;
  bit model_pending = 0;
  int model_switches = 0;
  logic [31:0] model_refused = '0;

  function automatic int clamp_weight(input int weight);
    return weight < 1 ? 1 : weight > 16 ? 16 : weight;
  endfunction

  function automatic int clamp_length(input int length);
    return length < 1 ? 1 : length > 64 ? 64 : length;
  endfunction

  function automatic bit bank_weighted(input int bank);
    for (int i = 0; i < 64; i++) if (model_weight[bank][i] != 1) return 1;
    return 0;
  endfunction

  function automatic void model_reset();
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 64; i++) begin
        model_destination[b][i] = 0;
        model_weight[b][i] = 1;
      end
      model_length[b] = 1;
    end
    model_active = 0;
    model_pending = 0;
    model_switches = 0;
    model_refused = '0;
  endfunction

  task automatic entry_write(input int bank, input int index, input int destination, input int weight);
    int weight_taken = clamp_weight(weight);
    bit refused = weight_taken != model_weight[bank][index] && (bank == model_active || model_pending);
    write1(REG_TABLE_ENTRY_BASE + 16'(64 * bank + index), {11'd0, 5'(weight), 10'd0, 6'(destination)});
    if (refused) model_refused = 32'h8000_0000 + 32'(REG_TABLE_ENTRY_BASE) + 32'(64 * bank + index);
    else begin
      model_destination[bank][index] = destination;
      model_weight[bank][index] = weight_taken;
    end
  endtask

  task automatic assign_write(input int index, input int destination);
    write1(REG_ASSIGN_BASE + 16'(index), 32'(destination));
    model_destination[model_active][index] = destination;
  endtask

  task automatic length_write(input int bank, input int length);
    bit refused = bank == model_active ? bank_weighted(bank) : model_pending;
    logic [15:0] address = bank < 0 ? REG_ASSIGN_LENGTH : REG_TABLE_LENGTH_BASE + 16'(bank);
    if (bank < 0) begin
      bank = model_active;
      refused = bank_weighted(bank);
    end
    write1(address, 32'(length));
    if (refused) model_refused = 32'h8000_0000 + 32'(address);
    else model_length[bank] = clamp_length(length);
  endtask

  task automatic expect_entry(input int bank, input int index, input string what);
    expect_register(REG_TABLE_ENTRY_BASE + 16'(64 * bank + index),
                    {11'd0, 5'(model_weight[bank][index]), 10'd0, 6'(model_destination[bank][index])},
                    $sformatf("%s: TABLE_ENTRY %0d, %0d", what, bank, index));
  endtask

  task automatic expect_state(input string what);
    logic [31:0] value;
    read1(REG_TABLE_CONTROL, value);
    check(value[0] == 1'(model_active) && value[1] == model_pending && value[4] == bank_weighted(0)
          && value[5] == bank_weighted(1),
          $sformatf("%s: TABLE_CONTROL %08h, model active %0d pending %0d weighted %0d%0d", what, value, model_active,
                    model_pending, bank_weighted(1), bank_weighted(0)));
    expect_register(REG_TABLE_SWITCHES, 32'(model_switches), {what, ": TABLE_SWITCHES"});
    expect_register(REG_REFUSED_WRITE, model_refused, {what, ": REFUSED_WRITE"});
    expect_register(REG_TABLE_LENGTH_BASE, 32'(model_length[0]), {what, ": TABLE_LENGTH 0"});
    expect_register(REG_TABLE_LENGTH_BASE + 16'd1, 32'(model_length[1]), {what, ": TABLE_LENGTH 1"});
    expect_register(REG_ASSIGN_LENGTH, 32'(model_length[model_active]), {what, ": ASSIGN_LENGTH"});
  endtask

  // the entry of event n in a bank, earliest deadline first for a weighted bank
  function automatic int model_entry(input int bank, input logic [31:0] number);
    int total = 0, best, position;
    int picks [64];
    if (!bank_weighted(bank)) return int'(number % 32'(model_length[bank]));
    for (int i = 0; i < model_length[bank]; i++) total += model_weight[bank][i];
    position = int'(number % 32'(total));
    for (int i = 0; i < 64; i++) picks[i] = 0;
    for (int p = 0; p <= position; p++) begin
      best = -1;
      for (int i = 0; i < model_length[bank]; i++)
        if (picks[i] * total < (p + 1) * model_weight[bank][i] &&
            (best < 0 || (picks[i] + 1) * model_weight[bank][best] < (picks[best] + 1) * model_weight[bank][i]))
          best = i;
      picks[best]++;
    end
    return best;
  endfunction

  // the events seen since first_index, against one bank or two split at an ESN
  task automatic check_events(input int first_index, input int bank_before, input int bank_after, input logic [31:0] split,
                              input string what);
    int wrong = 0;
    for (int k = first_index; k < seen.size(); k++) begin
      int bank = $signed(seen[k].esn - split) < 0 ? bank_before : bank_after;
      int expected = model_destination[bank][model_entry(bank, seen[k].number)];
      if (seen[k].destination != expected) begin
        wrong++;
        if (wrong <= 3) check(0, $sformatf("%s: event %0d (ESN %h) to destination %0d, bank %0d gives %0d", what,
                                           seen[k].number, seen[k].esn, seen[k].destination, bank, expected));
      end
    end
    check(wrong == 0 && seen.size() > first_index + 5,
          $sformatf("%s: %0d of %0d events to a wrong destination", what, wrong, seen.size() - first_index));
  endtask

  task automatic events(input int count);
    int target = seen.size() + count;
    while (seen.size() < target) @(negedge clk);
  endtask

  task automatic core_reset();
    feeding = 0;
    @(negedge clk);
    reset = 1;
    repeat (6) @(negedge clk);
    link_queue.delete();
    seen.delete();
    reset = 0;
    repeat (100) @(negedge clk);
    model_reset();
  endtask

  // ---------------------------------------------------------------------------------------

  int mark;
  logic [31:0] value, esn_at_switch;

  initial begin
    core_reset();

    // after a core reset
    phase = "reset state";
    expect_register(REG_VERSION, 32'h0002_0000, "VERSION");
    expect_state("after reset");
    expect_register(REG_SWITCH_ESN, 32'd0, "SWITCH_ESN after reset");
    for (int k = 0; k < 6; k++) expect_entry(k % 2, $urandom_range(0, 63), "after reset");
    write1(REG_FIRST_EVENT, 32'd700);
    next_number = 700;
    feeding = 1;
    events(20);
    check_events(0, 0, 0, 32'd0, "a bank never written");

    // release 1.0 writes: ASSIGN i and ASSIGN_LENGTH on the active bank
    phase = "release 1.0 load";
    for (int i = 0; i < 64; i++) assign_write(i, (5 * i + 3) % 64);
    length_write(-1, 5);
    mark = seen.size();
    expect_state("release 1.0 load");
    events(20);
    check_events(mark + 2, 0, 0, 32'd0, "release 1.0 load");

    // the active bank refuses a weight change and takes a destination with its weight unchanged
    phase = "active bank writes";
    entry_write(0, 3, 17, 5);
    expect_entry(0, 3, "weight change on the active bank");
    expect_state("weight change on the active bank");
    entry_write(0, 4, 18, 1);
    expect_entry(0, 4, "destination on the active bank");
    length_write(0, 0);
    expect_state("length 0 on the active unweighted bank");
    length_write(0, 70);
    expect_state("length 70 on the active unweighted bank");
    length_write(0, 7);
    mark = seen.size();
    events(20);
    check_events(mark + 2, 0, 0, 32'd0, "active bank writes");

    // the standby bank takes weights, clamped, and becomes weighted
    phase = "standby bank writes";
    for (int i = 0; i < 64; i++) entry_write(1, i, 32 + i % 32, i == 0 ? 0 : i == 1 ? 31 : i == 2 ? 17 : $urandom_range(1, 16));
    length_write(1, 64);
    for (int i = 0; i < 4; i++) expect_entry(1, i, "standby weights");
    expect_state("standby weighted");

    // a switch: pending while the map is built, writes to the standby refused, destinations taken
    phase = "switch to a weighted bank";
    mark = seen.size();
    write1(REG_TABLE_CONTROL, 32'd1);
    model_pending = 1;
    read1(REG_TABLE_CONTROL, value);
    check(value[1] && value[2] && !value[0], $sformatf("TABLE_CONTROL %08h just after the switch, pending and building expected", value));
    entry_write(1, 5, 40, model_weight[1][5] % 16 + 1);
    expect_entry(1, 5, "weight change on the standby bank while pending");
    length_write(1, 9);
    expect_register(REG_TABLE_LENGTH_BASE + 16'd1, 32'(model_length[1]), "length on the standby bank while pending");
    entry_write(1, 6, 41, model_weight[1][6]);
    expect_entry(1, 6, "destination on the standby bank while pending");
    write1(REG_TABLE_CONTROL, 32'd1);
    read1(REG_TABLE_CONTROL, value);
    check(value[1] && !value[0], $sformatf("TABLE_CONTROL %08h after a second switch while pending", value));
    expect_register(REG_REFUSED_WRITE, 32'h8000_0000 + 32'(REG_TABLE_LENGTH_BASE) + 32'd1, "length of the standby while pending");

    // the map is complete within 20,000 cycles and the switch is taken at a decision
    begin
      longint asked = cycle;
      while (table_status.pending && cycle < asked + 30000) @(negedge clk);
    end
    model_pending = 0;
    model_active = 1;
    model_switches = 1;
    events(4);
    expect_state("after the switch");
    read1(REG_SWITCH_ESN, esn_at_switch);
    events(40);
    check_events(mark, 0, 1, esn_at_switch, "across the switch");
    begin
      bit found = 0;
      foreach (seen[k]) if (seen[k].esn == esn_at_switch) found = 1;
      check(found, $sformatf("SWITCH_ESN %h names no event seen", esn_at_switch));
    end

    // the weighted active bank refuses length and weight, takes destinations
    phase = "weighted active bank";
    length_write(-1, 3);
    expect_state("ASSIGN_LENGTH on the weighted active bank");
    length_write(1, 3);
    expect_state("TABLE_LENGTH on the weighted active bank");
    entry_write(1, 0, 50, 2);
    expect_entry(1, 0, "weight change on the weighted active bank");
    assign_write(1, 51);
    entry_write(1, 2, 52, model_weight[1][2]);
    expect_entry(1, 1, "ASSIGN on the weighted active bank");
    expect_entry(1, 2, "destination on the weighted active bank");
    mark = seen.size();
    events(60);
    check_events(mark + 2, 1, 1, 32'd0, "weighted active bank, destinations changed");

    // back to bank 0, unweighted: no build, taken at the next decision
    phase = "switch to an unweighted bank";
    length_write(0, 11);
    for (int i = 0; i < 64; i++) entry_write(0, i, i % 32, 1);
    mark = seen.size();
    write1(REG_TABLE_CONTROL, 32'd1);
    model_pending = 1;
    read1(REG_TABLE_CONTROL, value);
    check(!value[2], $sformatf("TABLE_CONTROL %08h: a map built for an unweighted bank", value));
    while (table_status.pending) @(negedge clk);
    model_pending = 0;
    model_active = 0;
    model_switches = 2;
    events(4);
    expect_state("after the switch back");
    read1(REG_SWITCH_ESN, esn_at_switch);
    events(30);
    check_events(mark, 1, 0, esn_at_switch, "across the switch back");

    // whole-event requests are counted
    phase = "WHOLE_REQUESTS";
    repeat (5) begin
      @(negedge clk);
      count_whole_request = 1;
      @(negedge clk);
      count_whole_request = 0;
      repeat (3) @(negedge clk);
    end
    expect_register(REG_WHOLE_REQUESTS, 32'd5, "WHOLE_REQUESTS after five pulses");

    // A core reset after a weighted load, then a release 1.0 load of (7, 2, 9): event 1000 goes
    // to destination 2 and nothing of the weights is left.
    phase = "core reset after a weighted load";
    for (int i = 0; i < 64; i++) entry_write(1, i, 7, 16 - i % 16);
    write1(REG_TABLE_CONTROL, 32'd1);
    model_pending = 1;
    while (table_status.pending) @(negedge clk);
    model_pending = 0;
    model_active = 1;
    model_switches = 3;
    events(4);
    for (int i = 0; i < 64; i++) entry_write(0, i, 7, 1 + i % 16);
    expect_state("weighted load in both banks, bank 1 active, before the reset");
    core_reset();
    expect_state("after the reset");
    expect_register(REG_SWITCH_ESN, 32'd0, "SWITCH_ESN after the reset");
    expect_register(REG_WHOLE_REQUESTS, 32'd0, "WHOLE_REQUESTS after the reset");
    for (int i = 0; i < 64; i += 9) expect_entry(1, i, "bank 1 after the reset");
    for (int i = 0; i < 64; i += 9) expect_entry(0, i, "bank 0 after the reset");
    write1(REG_LINK_ENABLE, 32'h0001);
    write1(REG_FIRST_EVENT, 32'd990);
    next_number = 990;
    assign_write(0, 7);
    assign_write(1, 2);
    assign_write(2, 9);
    length_write(-1, 3);
    feeding = 1;
    events(30);
    check_events(0, 0, 0, 32'd0, "release 1.0 load after the reset");
    foreach (seen[k])
      if (seen[k].number == 32'd1000)
        check(seen[k].destination == 2, $sformatf("event 1000 to destination %0d after the reset, expected 2", seen[k].destination));

    $display("host_tables: %0d events seen in the last run", seen.size());
    $display("host_tables: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("host_tables: %0d passed, %0d failed (time-out)", passed, failed + 1);
    $finish;
  end

endmodule
