// The same pointers behind a reset copy that asserts on the clock
module pointer_clocked (
  input  logic       clk,
  input  logic       side_reset,
  input  logic       flush,
  input  logic       write,
  input  logic       commit,
  input  logic [7:0] data,
  output logic [4:0] committed,
  output logic [7:0] last_data,
  output logic       last_valid,
  output logic       flushed
);

  // clocked copy
  logic [1:0] stage = 2'b11;
  logic reset;

  always_ff @(posedge clk)
    stage <= {stage[0], side_reset};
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

  // data behind a valid
  always_ff @(posedge clk or posedge reset)
    if (reset) last_valid <= 1'b0;
    else       last_valid <= write;

  always_ff @(posedge clk)
    if (write && !reset) last_data <= data;

  // flush seen on the clock
  (* async_reg = "true" *) logic [1:0] flush_sync;

  always_ff @(posedge clk or posedge flush)
    if (flush) flush_sync <= 2'b11;
    else       flush_sync <= {flush_sync[0], 1'b0};
  assign flushed = flush_sync[1];

endmodule
