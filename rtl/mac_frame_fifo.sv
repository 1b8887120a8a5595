// Dual-clock frame FIFO: words become visible to the reader only when the
// writer commits them, and the writer can roll back to its last commit.
// A reset on either side empties the FIFO; a rollback discards only the
// uncommitted words.
module mac_frame_fifo #(
  parameter int WIDTH      = 69,
  parameter int ADDR_WIDTH = 9
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,     // registered
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_commit,    // publishes every word up to and including this cycle's
  input  logic             write_rollback,  // drops uncommitted words and this cycle's write
  output logic             write_flush,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  /* verilator lint_off SYNCASYNCNET */
  output logic             read_flush       // async reset here, and data into the write-side synchronizer
  /* verilator lint_on SYNCASYNCNET */
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_WIDTH:0] from_gray(input logic [ADDR_WIDTH:0] gray);
    logic [ADDR_WIDTH:0] value;
    value[ADDR_WIDTH] = gray[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // reset seen from both sides
  logic read_reset_at_write, write_reset_at_read, read_flush_at_write;

  sync_bit #(.RESET_VALUE(1'b1)) read_reset_sync (
    .clk(write_clk), .reset(read_reset), .d(1'b0), .q(read_reset_at_write));
  sync_bit #(.RESET_VALUE(1'b1)) write_reset_sync (
    .clk(read_clk), .reset(write_reset), .d(1'b0), .q(write_reset_at_read));

  assign write_flush = write_reset || read_reset_at_write;
  assign read_flush  = read_reset || write_reset_at_read;

  sync_bit #(.RESET_VALUE(1'b1)) read_flush_sync (
    .clk(write_clk), .reset(write_flush), .d(read_flush), .q(read_flush_at_write));

  // write side
  logic [ADDR_WIDTH:0] write_pointer, commit_pointer, read_pointer_at_write;
  logic [ADDR_WIDTH:0] publish_pointer, publish_gray;
  logic [ADDR_WIDTH:0] read_gray;
  (* async_reg = "true" *) logic [ADDR_WIDTH:0] read_gray_meta, read_gray_sync;
  logic accept;
  logic [ADDR_WIDTH:0] pointer_after, pointer_next, used;

  always_ff @(posedge write_clk or posedge write_flush)
    if (write_flush) begin
      read_gray_meta        <= '0;
      read_gray_sync        <= '0;
      read_pointer_at_write <= '0;
    end else begin
      read_gray_meta        <= read_gray;
      read_gray_sync        <= read_gray_meta;
      read_pointer_at_write <= from_gray(read_gray_sync);
    end

  assign used          = write_pointer - read_pointer_at_write;
  assign accept        = write_valid && write_ready && !write_rollback;
  assign pointer_after = write_pointer + (ADDR_WIDTH+1)'(accept);
  assign pointer_next  = write_rollback ? commit_pointer : pointer_after;

  always_ff @(posedge write_clk)
    if (accept)
      memory[write_pointer[ADDR_WIDTH-1:0]] <= write_data;

  always_ff @(posedge write_clk or posedge write_flush)
    if (write_flush) begin
      write_pointer  <= '0;
      commit_pointer  <= '0;
      publish_pointer <= '0;
      publish_gray    <= '0;
    end else begin
      write_pointer <= pointer_next;
      if (write_commit && !write_rollback)
        commit_pointer <= pointer_after;

      // A commit can move the pointer by a whole frame. The published copy
      // follows it one step per cycle so that only one Gray bit changes at a time.
      if (publish_pointer != commit_pointer) begin
        publish_pointer <= publish_pointer + 1'b1;
        publish_gray    <= to_gray(publish_pointer + 1'b1);
      end

    end

  // Ready looks at the pointer before this cycle's write, so it keeps a margin of one word for
  // that write. Used is below DEPTH - 2 exactly when its top bit is clear and not all of bits
  // ADDR_WIDTH-1 to 1 are set, which needs no second carry chain after the subtraction. The
  // read reset clears the pointers without the write clock, which can be stopped, but ready
  // feeds the writer's logic, so that reset takes it down only at the next write edge.
  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) write_ready <= 1'b0;
    else             write_ready <= !read_reset_at_write && !read_flush_at_write && !used[ADDR_WIDTH]
                                    && !(&used[ADDR_WIDTH-1:1]);

  // read side
  logic [ADDR_WIDTH:0] read_pointer, commit_pointer_at_read;
  (* async_reg = "true" *) logic [ADDR_WIDTH:0] commit_gray_meta, commit_gray_sync;
  logic fetch;

  always_ff @(posedge read_clk or posedge read_flush)
    if (read_flush) begin
      commit_gray_meta       <= '0;
      commit_gray_sync       <= '0;
      commit_pointer_at_read <= '0;
    end else begin
      commit_gray_meta       <= publish_gray;
      commit_gray_sync       <= commit_gray_meta;
      commit_pointer_at_read <= from_gray(commit_gray_sync);
    end

  assign fetch = !read_flush && (read_pointer != commit_pointer_at_read) && (!read_valid || read_ready);

  always_ff @(posedge read_clk)
    if (fetch)
      read_data <= memory[read_pointer[ADDR_WIDTH-1:0]];

  always_ff @(posedge read_clk or posedge read_flush)
    if (read_flush) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid   <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
      end
      if (fetch)
        read_valid <= 1'b1;
      else if (read_ready)
        read_valid <= 1'b0;
    end

endmodule
