// Write pointers rolled back by an asynchronously asserted reset copy, which tears them
module pointer_async (
  input  logic       clk,
  input  logic       side_reset,      // asserted at any time
  input  logic       flush,           // empties everything, asserted at any time
  input  logic       write,
  input  logic       commit,
  input  logic [7:0] data,
  output logic [4:0] committed,
  output logic [7:0] last_data,
  output logic       last_valid
);

  // local copy, asserted at once
  logic [1:0] stage;
  logic reset;

  always_ff @(posedge clk or posedge side_reset)
    if (side_reset) stage <= 2'b11;
    else            stage <= {stage[0], 1'b0};
  assign reset = stage[1];

  // pointers kept through the side reset
  logic [4:0] write_pointer, commit_pointer;

  always_ff @(posedge clk or posedge flush)
    if (flush) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
    end else if (reset)
      write_pointer <= commit_pointer;
    else begin
      if (write)
        write_pointer <= write_pointer + 1'b1;
      if (commit)
        commit_pointer <= write_pointer;
    end

  assign committed = commit_pointer;

  // data behind a valid that the copy clears
  always_ff @(posedge clk or posedge reset)
    if (reset) last_valid <= 1'b0;
    else       last_valid <= write;

  always_ff @(posedge clk)
    if (write && !reset) last_data <= data;

endmodule
