// block_ram against its DP16KD tiling, side by side on the same random traffic
`timescale 1ns / 1ps

module block_ram_pair #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512,
  parameter int CYCLES = 8000,
  parameter int SEED = 1
) (
  output logic done,
  output int compared,
  output int collisions,
  output int failures
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  logic clk = 1'b0;
  logic write_enable = 1'b0, read_enable = 1'b0;
  logic [ADDRESS_WIDTH-1:0] write_address = '0, read_address = '0;
  logic [WIDTH-1:0] write_data = '0;
  logic [WIDTH-1:0] behavioural_data, tiled_data;

  block_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) behavioural (
    .clk, .write_enable, .write_address, .write_data, .read_enable, .read_address,
    .read_data(behavioural_data));

  block_ram_dp16kd #(.WIDTH(WIDTH), .DEPTH(DEPTH)) tiled (
    .clk, .write_enable, .write_address, .write_data, .read_enable, .read_address,
    .read_data(tiled_data));

  always #5 clk = !clk;

  // where each read is: array stage, then output register
  logic array_valid = 1'b0, array_collided = 1'b0;
  logic output_valid = 1'b0, output_collided = 1'b0;

  always @(posedge clk)
    if (read_enable) begin
      array_valid     <= 1'b1;
      array_collided  <= write_enable && write_address == read_address;
      output_valid    <= array_valid;
      output_collided <= array_collided;
    end

  // xorshift, so that every pair has its own stream in any simulator
  int unsigned random_state = SEED;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Addresses come from a few hot words half the time, so that reads meet recent writes and
  // the same edge's write.
  function automatic logic [ADDRESS_WIDTH-1:0] pick_address();
    if (next_random() % 2)
      return ADDRESS_WIDTH'(next_random() % 4);
    return ADDRESS_WIDTH'(next_random() % DEPTH);
  endfunction

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH+31:0] word;
    for (int i = 0; i < WIDTH; i += 32)
      word[i +: 32] = next_random();
    return word[WIDTH-1:0];
  endfunction

  initial begin
    done = 1'b0;
    compared = 0;
    collisions = 0;
    failures = 0;

    // fill every word once, so that only the traffic below decides what is read
    for (int a = 0; a < DEPTH; a++) begin
      @(negedge clk);
      write_enable  = 1'b1;
      write_address = ADDRESS_WIDTH'(a);
      write_data    = random_word();
    end
    @(negedge clk);
    write_enable = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (output_valid) begin
        if (output_collided) begin
          collisions++;
          if (tiled_data !== {WIDTH{1'bx}}) begin
            failures++;
            if (failures <= 5)
              $display("FAIL %0d x %0d: collided read gave %h, expected X", WIDTH, DEPTH, tiled_data);
          end
        end else begin
          compared++;
          if (tiled_data !== behavioural_data) begin
            failures++;
            if (failures <= 5)
              $display("FAIL %0d x %0d: tiled %h, behavioural %h", WIDTH, DEPTH, tiled_data, behavioural_data);
          end
        end
      end

      write_enable  = (next_random() % 2) == 0;
      write_address = pick_address();
      write_data    = random_word();
      read_enable   = (next_random() % 4) != 0;
      read_address  = pick_address();
    end
    done = 1'b1;
  end

endmodule

module block_ram_tb;

  localparam int CONFIGURATIONS = 8;
  logic [CONFIGURATIONS-1:0] done;
  int compared [CONFIGURATIONS];
  int collisions [CONFIGURATIONS];
  int failures [CONFIGURATIONS];

  // one configuration for every tile aspect, with and without padding
  block_ram_pair #(.WIDTH(72),  .DEPTH(512),  .SEED(1)) pair0 (done[0], compared[0], collisions[0], failures[0]);
  block_ram_pair #(.WIDTH(128), .DEPTH(512),  .SEED(2)) pair1 (done[1], compared[1], collisions[1], failures[1]);
  block_ram_pair #(.WIDTH(69),  .DEPTH(1024), .SEED(3)) pair2 (done[2], compared[2], collisions[2], failures[2]);
  block_ram_pair #(.WIDTH(128), .DEPTH(1024), .SEED(4)) pair3 (done[3], compared[3], collisions[3], failures[3]);
  block_ram_pair #(.WIDTH(68),  .DEPTH(2048), .SEED(5)) pair4 (done[4], compared[4], collisions[4], failures[4]);
  block_ram_pair #(.WIDTH(128), .DEPTH(4096), .SEED(6)) pair5 (done[5], compared[5], collisions[5], failures[5]);
  block_ram_pair #(.WIDTH(13),  .DEPTH(4096), .SEED(7)) pair6 (done[6], compared[6], collisions[6], failures[6]);
  block_ram_pair #(.WIDTH(36),  .DEPTH(600),  .SEED(8)) pair7 (done[7], compared[7], collisions[7], failures[7]);

  initial begin
    int passed, failed;
    wait (&done);
    passed = 0;
    failed = 0;
    for (int c = 0; c < CONFIGURATIONS; c++) begin
      $display("- configuration %0d: %0d reads compared, %0d collided reads, %0d failures",
               c, compared[c], collisions[c], failures[c]);
      if (failures[c] == 0 && compared[c] > 1000 && collisions[c] > 10) passed++;
      else failed++;
    end
    $display("block_ram: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
