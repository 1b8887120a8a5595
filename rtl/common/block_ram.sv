// Simple dual-port block RAM with a registered output
//
// A read address taken at one edge gives its data after the second edge: the first edge
// reads the array, the second loads the output register. On the device the output register
// is the block RAM's own, so the data leaves it with a flip-flop's clock-to-output instead of
// the array's. read_enable stalls both stages. A read of the address written at the same edge
// returns the old data.
module block_ram #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512
) (
  input  logic clk,

  input  logic write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0] write_data,

  input  logic read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] array_data;

  always_ff @(posedge clk)
    if (write_enable)
      memory[write_address] <= write_data;

  always_ff @(posedge clk)
    if (read_enable) begin
      array_data <= memory[read_address];
      read_data  <= array_data;
    end

endmodule
