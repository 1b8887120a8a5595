// A block RAM whose write address an asynchronously asserted reset copy chooses, as a header
// rewrite on abort would
module ram_async (
  input  logic        clk,
  input  logic        side_reset,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [8:0]  header_address,
  input  logic [15:0] write_data,
  input  logic [8:0]  read_address,
  output logic [15:0] read_data
);

  logic [1:0] stage;
  logic reset;

  always_ff @(posedge clk or posedge side_reset)
    if (side_reset) stage <= 2'b11;
    else            stage <= {stage[0], 1'b0};
  assign reset = stage[1];

  logic [15:0] memory [512];

  always_ff @(posedge clk)
    if (write || reset)
      memory[reset ? header_address : write_address] <= reset ? 16'hffff : write_data;

  always_ff @(posedge clk)
    read_data <= memory[read_address];

endmodule
