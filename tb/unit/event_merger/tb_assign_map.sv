// Position map builder against the earliest-deadline interleave and the window bound
`timescale 1ns/1ps
module tb_assign_map;
  import evb_pkg::*;
  import assign_model_pkg::*;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 40) $display("FAIL %0t %s", $time, what);
    end
  endfunction

  logic clk = 0;
  always #6.667 clk = !clk;
  logic reset = 1;

  logic table_write_valid = 0;
  table_write_t table_write = '0;
  logic build_start = 0, build_bank = 0;
  logic [6:0] build_length = 7'd1;
  logic building;
  logic [1:0][10:0] period_out;
  logic map_bank = 0;
  logic [9:0] map_position = '0;
  logic [5:0] map_entry;
  logic destination_bank = 0;
  logic [5:0] destination_entry = '0;
  logic [DEST_W-1:0] destination;

  assign_map dut (
    .clk, .reset, .table_write_valid, .table_write,
    .build_start, .build_bank, .build_length, .building, .period(period_out),
    .map_bank, .map_position, .map_entry, .destination_bank, .destination_entry, .destination);

  // bank contents as written, weights as written (unclamped) and as the model takes them
  int bank_destination [2][ENTRIES];
  int bank_weight [2][ENTRIES];
  int built_map [2][$];
  bit bank_built [2];

  task automatic write_entry(input int bank, input int index, input int destination_value, input int weight_value);
    @(negedge clk);
    table_write = '0;
    table_write.table_id = TABLE_ASSIGN;
    table_write.bank = 1'(bank);
    table_write.index = 6'(index);
    table_write.assign_destination = 6'(destination_value);
    table_write.weight = 5'(weight_value);
    table_write_valid = 1;
    @(negedge clk);
    table_write_valid = 0;
    bank_destination[bank][index] = destination_value;
    bank_weight[bank][index] = clamp_weight(weight_value);
  endtask

  // build cycles, from the start pulse to the first cycle with building low
  int build_cycles;

  task automatic build(input int bank, input int length);
    int waited = 0;
    @(negedge clk);
    build_start = 1;
    build_bank = 1'(bank);
    build_length = 7'(length);
    @(negedge clk);
    build_start = 0;
    build_cycles = 1;
    while (building && waited < 40000) begin
      @(negedge clk);
      build_cycles++;
      waited++;
    end
    check(!building, $sformatf("bank %0d length %0d: build still running after %0d cycles", bank, length, waited));
  endtask

  // map entries two cycles after their position
  task automatic read_map(input int bank, input int positions, ref int map [$]);
    map.delete();
    for (int p = 0; p < positions + 2; p++) begin
      @(negedge clk);
      if (p >= 2) map.push_back(int'(map_entry));
      map_bank = 1'(bank);
      map_position = 10'(p < positions ? p : 0);
    end
  endtask

  int port_of_destination [DESTINATIONS];

  // one weight set: write, build, read back and check
  int sets = 0, largest_cycles = 0;
  string cycles_table [$];

  task automatic check_set(input int bank, input int length, input int weights_written [ENTRIES], input string what);
    int destinations [ENTRIES];
    int map [$], expected [$], other [$];
    int total, mismatches, first_bad;
    string why;
    bit member [ENTRIES];

    // distinct destinations, so every entry is known by its destination
    for (int i = 0; i < ENTRIES; i++) destinations[i] = i;
    destinations.shuffle();
    for (int i = 0; i < ENTRIES; i++) write_entry(bank, i, destinations[i], weights_written[i]);
    build(bank, length);
    total = period(length, bank_weight[bank]);
    build_map(length, bank_weight[bank], expected);

    check(int'(period_out[bank]) == total,
          $sformatf("%s: bank %0d period %0d, expected T = %0d", what, bank, period_out[bank], total));
    read_map(bank, total, map);

    // (a) the exact interleave
    mismatches = 0;
    first_bad = -1;
    foreach (expected[p])
      if (map[p] != expected[p]) begin
        mismatches++;
        if (first_bad < 0) first_bad = p;
      end
    check(mismatches == 0, $sformatf("%s: %0d of %0d positions differ from the interleave, first at %0d (entry %0d, expected %0d)",
                                     what, mismatches, total, first_bad, first_bad < 0 ? 0 : map[first_bad],
                                     first_bad < 0 ? 0 : expected[first_bad]));

    // (b) w(i) positions each, (c) the window bound per entry, read from the map as built
    why = count_violation(map, length, bank_weight[bank]);
    check(why == "", $sformatf("%s: count %s", what, why));
    why = entry_window_violation(map, length, bank_weight[bank]);
    check(why == "", $sformatf("%s: window %s", what, why));
    why = balance_violation(map, length, bank_weight[bank]);
    check(why == "", $sformatf("%s: lag %s", what, why));

    // the same bound for the entries of one port, six ports by destination
    for (int port = 0; port < PORTS; port++) begin
      for (int i = 0; i < ENTRIES; i++) member[i] = i < length && port_of_destination[destinations[i]] == port;
      why = window_violation(map, member, bank_weight[bank], $sformatf("port %0d", port));
      check(why == "", $sformatf("%s: port window %s", what, why));
    end

    // destinations of both banks through the read port
    for (int k = 0; k < 4; k++) begin
      int entry = $urandom_range(0, ENTRIES - 1);
      int b = $urandom_range(0, 1);
      @(negedge clk);
      destination_bank = 1'(b);
      destination_entry = 6'(entry);
      #1;
      check(int'(destination) == bank_destination[b][entry],
            $sformatf("%s: destination of bank %0d entry %0d reads %0d, written %0d", what, b, entry, destination,
                      bank_destination[b][entry]));
    end

    // the other bank's map is left alone by this build
    if (bank_built[1 - bank]) begin
      read_map(1 - bank, built_map[1 - bank].size(), other);
      mismatches = 0;
      foreach (other[p]) if (other[p] != built_map[1 - bank][p]) mismatches++;
      check(mismatches == 0, $sformatf("%s: the build of bank %0d changed %0d positions of bank %0d", what, bank,
                                       mismatches, 1 - bank));
    end
    built_map[bank] = map;
    bank_built[bank] = 1;

    if (total == 1024 && length == 64)
      check(build_cycles <= 20000, $sformatf("%s: build of T = 1,024 with L = 64 took %0d cycles, limit 20,000",
                                             what, build_cycles));
    if (build_cycles > largest_cycles) largest_cycles = build_cycles;
    if (cycles_table.size() < 12 || total == 1024)
      cycles_table.push_back($sformatf("  L %2d  T %4d  build %5d cycles  (%s)", length, total, build_cycles, what));
    sets++;
  endtask

  // The checks themselves, on maps known to be wrong
  task automatic checker_self_test();
    int weights [ENTRIES];
    int map [$];
    bit member [ENTRIES];
    for (int i = 0; i < ENTRIES; i++) weights[i] = 16;
    // laid end to end: 16 consecutive positions per entry
    for (int i = 0; i < 64; i++) repeat (16) map.push_back(i);
    check(entry_window_violation(map, 64, weights) != "", "self-test: a map laid end to end passes the window bound");
    check(count_violation(map, 64, weights) == "", "self-test: a map laid end to end fails the count");
    check(balance_violation(map, 64, weights) != "", "self-test: a map laid end to end keeps every lag inside (-T, T)");
    map[5] = 1;
    check(count_violation(map, 64, weights) != "", "self-test: a count off by one passes");
    // (3, 1, 1) gives 0, 0, 1, 0, 2
    weights[0] = 3;
    weights[1] = 1;
    weights[2] = 1;
    build_map(3, weights, map);
    check(map.size() == 5 && map[0] == 0 && map[1] == 0 && map[2] == 1 && map[3] == 0 && map[4] == 2,
          "self-test: the model does not give 0, 0, 1, 0, 2 for the weights (3, 1, 1)");
    // entry 0 of weight 3 in 30 positions, three in a row: 3 is not below 3 x 3 / 30 + 2
    for (int i = 0; i < ENTRIES; i++) member[i] = i == 0;
    map.delete();
    repeat (3) map.push_back(0);
    for (int i = 1; i < 28; i++) map.push_back(i);
    check(window_violation(map, member, weights, "self-test") != "", "self-test: three in a row of weight 3 of 30 passes");
  endtask

  int weights [ENTRIES];

  initial begin
    for (int d = 0; d < DESTINATIONS; d++) port_of_destination[d] = $urandom_range(0, PORTS - 1);
    repeat (5) @(negedge clk);
    reset = 0;
    repeat (5) @(negedge clk);

    checker_self_test();

    // every weight 16 and every weight 1, full length and random lengths
    for (int i = 0; i < ENTRIES; i++) weights[i] = 16;
    check_set(0, 64, weights, "every weight 16, L 64");
    check_set(1, 64, weights, "every weight 16, L 64, bank 1");
    for (int k = 0; k < 4; k++) check_set(k % 2, $urandom_range(1, 63), weights, "every weight 16, random L");
    for (int i = 0; i < ENTRIES; i++) weights[i] = 1;
    check_set(0, 64, weights, "every weight 1, L 64");
    for (int k = 0; k < 3; k++) check_set(1, $urandom_range(1, 63), weights, "every weight 1, random L");

    // edges: one entry, one heavy entry, clamped weights, entries past the length
    for (int i = 0; i < ENTRIES; i++) weights[i] = 1;
    weights[0] = 16;
    check_set(0, 1, weights, "L 1 weight 16");
    check_set(1, 64, weights, "entry 0 weight 16, the rest 1");
    weights[0] = 1;
    weights[63] = 16;
    check_set(0, 64, weights, "entry 63 weight 16, the rest 1");
    for (int i = 0; i < ENTRIES; i++) weights[i] = i % 3 == 0 ? 0 : i % 3 == 1 ? 17 + i % 15 : 31;
    check_set(1, 64, weights, "weights 0 and 17 to 31 clamped");
    for (int i = 0; i < ENTRIES; i++) weights[i] = i < 5 ? 2 * i + 1 : 16;
    check_set(0, 5, weights, "weights past the length ignored");
    for (int i = 0; i < ENTRIES; i++) weights[i] = 16 - i % 16;
    check_set(1, 64, weights, "falling weights");
    for (int i = 0; i < ENTRIES; i++) weights[i] = i % 2 == 0 ? 16 : 15;
    check_set(0, 64, weights, "weights 16 and 15");

    // random weight sets
    for (int k = 0; k < 600; k++) begin
      int length = $urandom_range(1, 64);
      for (int i = 0; i < ENTRIES; i++) weights[i] = $urandom_range(1, 16);
      if (k % 5 == 0) for (int i = 0; i < ENTRIES; i++) weights[i] = $urandom_range(0, 3) == 0 ? 16 : 1;
      if (k % 7 == 0) for (int i = 0; i < ENTRIES; i++) weights[i] = $urandom_range(1, 2);
      check_set(k % 2, length, weights, $sformatf("random set %0d", k));
    end

    // build cycles
    foreach (cycles_table[i]) $display("%s", cycles_table[i]);
    $display("assign_map: %0d weight sets, longest build %0d cycles", sets, largest_cycles);
    $display("assign_map: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "assign_map testbench failed");
    $finish;
  end

  initial begin
    #200ms;
    $display("assign_map: %0d passed, %0d failed (time-out)", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
