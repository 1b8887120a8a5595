// Assign table banks and their position maps
//
// Each bank keeps the destination and weight of its 64 entries in distributed RAM, written by the
// host's table writes. A build turns one bank's weights into its position map by earliest
// deadline first. A first pass over the live entries, four a cycle, sums the weights into T and
// clears the balances and deadlines. Each later pass adds every weight to its balance, and among
// the entries whose balance is then above zero (released) picks the one with the earliest
// deadline (x + 1) T / w, which gives one position. Position p of bank b is kept at 1,024 b + p
// of one 2,048 x 9 block RAM.
module assign_map
  import evb_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic table_write_valid,
  input  table_write_t table_write,

  // build of one bank's map
  input  logic build_start,
  input  logic build_bank,
  input  logic [6:0] build_length,          // 1 to 64
  output logic building,
  output logic [1:0][10:0] period,          // positions of each bank's last map

  // lookups, the map entry two cycles after its position
  input  logic map_bank,
  input  logic [9:0] map_position,
  output logic [5:0] map_entry,
  input  logic destination_bank,
  input  logic [5:0] destination_entry,
  output logic [DEST_W-1:0] destination
);

  localparam int LANES = 4;

  // Deadlines (x + 1) T / w of two entries compare as (x + 1) / w, so we keep each entry's as
  // (x + 1) 720,720 / w, exact for every weight up to 16 since 720,720 is their least common
  // multiple, and step it by 720,720 / w on each pick.
  function automatic logic [23:0] deadline_step(input logic [4:0] weight);
    case (weight)
      5'd1:    return 24'd720720;
      5'd2:    return 24'd360360;
      5'd3:    return 24'd240240;
      5'd4:    return 24'd180180;
      5'd5:    return 24'd144144;
      5'd6:    return 24'd120120;
      5'd7:    return 24'd102960;
      5'd8:    return 24'd90090;
      5'd9:    return 24'd80080;
      5'd10:   return 24'd72072;
      5'd11:   return 24'd65520;
      5'd12:   return 24'd60060;
      5'd13:   return 24'd55440;
      5'd14:   return 24'd51480;
      5'd15:   return 24'd48048;
      default: return 24'd45045;
    endcase
  endfunction

  // table writes, a clear writes both banks
  logic [1:0] bank_write;
  logic [DEST_W-1:0] write_destination;
  logic [3:0] write_weight;              // weight - 1

  always_comb begin
    bank_write = '0;
    write_destination = table_write.assign_destination;
    write_weight = table_write.weight == '0 ? 4'd0 : table_write.weight > 5'd16 ? 4'd15 : 4'(table_write.weight - 1'b1);
    if (table_write_valid && table_write.table_id == TABLE_ASSIGN) bank_write[table_write.bank] = 1'b1;
    if (table_write_valid && table_write.table_id == TABLE_CLEAR) begin
      bank_write = 2'b11;
      write_destination = '0;
      write_weight = '0;
    end
  end

  // destinations
  logic [1:0][DEST_W-1:0] bank_destination;

  for (genvar b = 0; b < 2; b++) begin : g_destinations
    logic [DEST_W-1:0] destinations [ASSIGN_ENTRIES];

    always_ff @(posedge clk)
      if (bank_write[b]) destinations[table_write.index] <= write_destination;

    assign bank_destination[b] = destinations[destination_entry];
  end

  assign destination = bank_destination[destination_bank];

  // build control
  logic [6:0] length;
  logic [4:0] groups;
  logic [3:0] read_group;
  logic [9:0] read_position;
  logic gap;
  logic bank, reading, summing, has_pick, last_group;
  logic [10:0] total;                    // T, final two cycles after the summing pass
  logic [5:0] previous_pick;
  logic [11:0] previous_lowered;         // balance of the last pick, less T
  logic [23:0] previous_deadline;        // next deadline of the last pick

  assign last_group = read_group == 4'(groups - 1'b1);

  // weights and balances, lane j holding entries 4g + j
  logic [LANES-1:0][11:0] balance_next;
  logic [LANES-1:0][4:0] lane_weight;
  logic [LANES-1:0] lane_live;
  logic [LANES-1:0][23:0] lane_deadline;
  logic [LANES-1:0] lane_released;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [3:0] weights_0 [16];
    logic [3:0] weights_1 [16];
    logic [11:0] balances [16];
    logic [23:0] deadlines [16];
    logic [11:0] balance;
    logic [5:0] entry;
    logic picked;

    always_ff @(posedge clk) begin
      if (bank_write[0] && table_write.index[1:0] == 2'(j)) weights_0[table_write.index[5:2]] <= write_weight;
      if (bank_write[1] && table_write.index[1:0] == 2'(j)) weights_1[table_write.index[5:2]] <= write_weight;
    end

    // The pick is known only after the whole pass, so the pass after it takes the picked
    // entry's lowered balance from a register instead of its stale word.
    assign entry          = {read_group, 2'(j)};
    assign picked         = has_pick && previous_pick == entry;
    assign lane_weight[j] = 5'(bank ? weights_1[read_group] : weights_0[read_group]) + 5'd1;
    assign lane_live[j]   = 7'(entry) < length;
    assign balance        = picked ? previous_lowered : balances[read_group];
    assign balance_next[j] = balance + 12'(lane_weight[j]);
    assign lane_deadline[j] = picked ? previous_deadline : deadlines[read_group];
    assign lane_released[j] = lane_live[j] && $signed(balance_next[j]) > 12'sd0;

    always_ff @(posedge clk)
      if (reading) begin
        balances[read_group] <= summing ? 12'd0 : balance_next[j];
        deadlines[read_group] <= summing ? deadline_step(lane_weight[j]) : lane_deadline[j];
      end
  end

  // stage 1: the group's new balances
  logic group_valid, group_first, group_last, group_summing;
  logic [3:0] group_number;
  logic [LANES-1:0][11:0] group_balance;
  logic [LANES-1:0] group_live, group_released;
  logic [LANES-1:0][4:0] group_weight;
  logic [LANES-1:0][23:0] group_deadline;

  always_ff @(posedge clk) begin
    group_valid      <= reading && !summing && !reset;
    group_first      <= read_group == '0;
    group_last       <= last_group;
    group_summing    <= reading && summing && !reset;
    group_number     <= read_group;
    group_balance    <= balance_next;
    group_live       <= lane_live;
    group_deadline   <= lane_deadline;
    group_released   <= lane_released;
    for (int j = 0; j < LANES; j++) begin
      group_weight[j]   <= lane_live[j] ? lane_weight[j] : 5'd0;
    end
  end

  // Stage 2: the released lane with the earliest deadline, the lower lane on a tie. Every pair
  // is compared at once, so the stage is one comparator deep.
  logic best_valid, best_first, best_last, best_released;
  logic [11:0] best_lowered;
  logic [23:0] best_deadline;
  logic [4:0] best_weight;
  logic [5:0] best_entry;
  logic [LANES-1:0][11:0] group_lowered;
  logic [LANES-1:0][LANES-1:0] above;      // above[a][b]: lane a is released and due before lane b
  logic [LANES-1:0] winner;
  logic [11:0] winner_lowered;
  logic [23:0] winner_deadline;
  logic [4:0] winner_weight;
  logic winner_released;
  logic [1:0] winner_lane;

  for (genvar a = 0; a < LANES; a++) begin : g_above
    assign group_lowered[a] = group_balance[a] - 12'(total);
    for (genvar b = 0; b < LANES; b++) begin : g_pair
      assign above[a][b] = group_released[a] && (!group_released[b] || group_deadline[a] < group_deadline[b]);
    end
  end

  always_comb begin
    winner[0] = !above[1][0] && !above[2][0] && !above[3][0];
    winner[1] = above[1][0] && !above[2][1] && !above[3][1];
    winner[2] = above[2][0] && above[2][1] && !above[3][2];
    winner[3] = above[3][0] && above[3][1] && above[3][2];

    winner_lowered  = '0;
    winner_deadline = '0;
    winner_weight   = '0;
    winner_released = 1'b0;
    winner_lane     = '0;
    for (int a = 0; a < LANES; a++)
      if (winner[a]) begin
        winner_lowered  = winner_lowered | group_lowered[a];
        winner_deadline = winner_deadline | group_deadline[a];
        winner_weight   = winner_weight | group_weight[a];
        winner_released = winner_released | group_released[a];
        winner_lane     = winner_lane | 2'(a);
      end
  end

  always_ff @(posedge clk) begin
    best_valid    <= group_valid && !reset;
    best_first    <= group_first;
    best_last     <= group_last;
    best_released <= winner_released;
    best_deadline <= winner_deadline;
    best_weight   <= winner_weight;
    best_lowered  <= winner_lowered;
    best_entry    <= {group_number, winner_lane};
  end

  // stage 3: earliest of the pass, the earlier group on a tie
  logic [11:0] pass_lowered, lowered;
  logic [23:0] pass_deadline, pick_deadline;
  logic [4:0] pass_weight, pick_weight;
  logic [5:0] pass_entry, pick;
  logic pass_released, take_best;

  assign take_best   = best_first || best_released && (!pass_released || best_deadline < pass_deadline);
  assign pick        = take_best ? best_entry : pass_entry;
  assign lowered     = take_best ? best_lowered : pass_lowered;
  assign pick_deadline = take_best ? best_deadline : pass_deadline;
  assign pick_weight = take_best ? best_weight : pass_weight;

  always_ff @(posedge clk)
    if (best_valid) begin
      pass_released <= take_best ? best_released : pass_released;
      pass_deadline <= pick_deadline;
      pass_weight   <= pick_weight;
      pass_lowered  <= lowered;
      pass_entry    <= pick;
    end

  // map writes, one per position
  logic map_write;
  logic [10:0] map_write_address;
  logic [5:0] map_write_entry;
  logic finish;

  // Each pass reads its groups and then waits two cycles, so that the next pass sees its pick.
  always_ff @(posedge clk) begin
    map_write <= 1'b0;

    if (group_summing)
      total <= total + 11'(group_weight[0]) + 11'(group_weight[1]) + 11'(group_weight[2]) + 11'(group_weight[3]);

    if (best_valid && best_last) begin
      previous_pick     <= pick;
      previous_lowered  <= lowered;
      previous_deadline <= pick_deadline + deadline_step(pick_weight);
      map_write         <= 1'b1;
      map_write_address <= {bank, read_position};
      map_write_entry   <= pick;
    end

    if (build_start && !building) begin
      building      <= 1'b1;
      bank          <= build_bank;
      length        <= build_length;
      groups        <= 5'((build_length + 7'd3) >> 2);
      reading       <= 1'b1;
      read_group    <= '0;
      read_position <= '0;
      summing       <= 1'b1;
      has_pick      <= 1'b0;
      total         <= '0;
      finish        <= 1'b0;
    end else if (reading) begin
      read_group <= read_group + 1'b1;
      if (last_group) begin
        reading <= 1'b0;
        gap     <= 1'b0;
      end
    end else if (building && !finish) begin
      gap <= 1'b1;
      if (gap) begin
        if (!summing && 11'(read_position) + 11'd1 == total) finish <= 1'b1;
        else begin
          reading       <= 1'b1;
          read_group    <= '0;
          read_position <= summing ? '0 : read_position + 1'b1;
          summing       <= 1'b0;
          has_pick      <= !summing;
        end
      end
    end else if (finish && map_write) begin
      building     <= 1'b0;
      finish       <= 1'b0;
      period[bank] <= total;
    end

    if (reset) begin
      building  <= 1'b0;
      reading   <= 1'b0;
      finish    <= 1'b0;
      map_write <= 1'b0;
      period    <= {11'd1, 11'd1};
    end
  end

  logic [8:0] map_word;

  block_ram #(.WIDTH(9), .DEPTH(2048)) map_memory (
    .clk,
    .write_enable(map_write), .write_address(map_write_address), .write_data({3'd0, map_write_entry}),
    .read_enable(1'b1), .read_address({map_bank, map_position}), .read_data(map_word)
  );

  assign map_entry = map_word[5:0];

endmodule
