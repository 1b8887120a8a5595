// Dual-clock FIFO with Gray-coded pointers and a show-ahead output.
// A reset on either side empties the FIFO, and neither side accepts or
// presents a transfer until both resets have ended and been seen across.
module async_fifo #(
  parameter int WIDTH      = 72,
  parameter int ADDR_WIDTH = 9
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic [ADDR_WIDTH:0] write_level,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic [ADDR_WIDTH:0] read_level
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [ADDR_WIDTH:0] write_pointer, write_gray, read_pointer, read_gray;

  // reset seen from both sides
  logic read_reset_at_write, write_reset_at_read;
  logic write_flush, read_flush;
  logic read_flush_at_write;

  sync_bit #(.RESET_VALUE(1'b1)) read_reset_sync (
    .clk(write_clk), .reset(read_reset), .d(1'b0), .q(read_reset_at_write));
  sync_bit #(.RESET_VALUE(1'b1)) write_reset_sync (
    .clk(read_clk), .reset(write_reset), .d(1'b0), .q(write_reset_at_read));

  assign write_flush = write_reset || read_reset_at_write;
  assign read_flush  = read_reset || write_reset_at_read;

  sync_bit #(.RESET_VALUE(1'b1)) read_flush_sync (
    .clk(write_clk), .reset(write_flush), .d(read_flush), .q(read_flush_at_write));

  // write side
  logic [ADDR_WIDTH:0] read_gray_at_write, read_pointer_at_write;
  (* async_reg = "true" *) logic [ADDR_WIDTH:0] read_gray_meta, read_gray_sync;

  always_ff @(posedge write_clk) begin
    read_gray_meta <= read_gray;
    read_gray_sync <= read_gray_meta;
  end
  assign read_gray_at_write = read_gray_sync;

  always_comb begin
    read_pointer_at_write[ADDR_WIDTH] = read_gray_at_write[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--)
      read_pointer_at_write[i] = read_pointer_at_write[i+1] ^ read_gray_at_write[i];
  end

  assign write_level = write_pointer - read_pointer_at_write;
  assign write_ready = !write_flush && !read_flush_at_write &&
                       (write_level != (ADDR_WIDTH+1)'(DEPTH));

  always_ff @(posedge write_clk)
    if (write_valid && write_ready)
      memory[write_pointer[ADDR_WIDTH-1:0]] <= write_data;

  always_ff @(posedge write_clk or posedge write_flush)
    if (write_flush) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_valid && write_ready) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end

  // read side
  logic [ADDR_WIDTH:0] write_gray_at_read, write_pointer_at_read;
  (* async_reg = "true" *) logic [ADDR_WIDTH:0] write_gray_meta, write_gray_sync;
  logic fetch, empty;

  always_ff @(posedge read_clk) begin
    write_gray_meta <= write_gray;
    write_gray_sync <= write_gray_meta;
  end
  assign write_gray_at_read = write_gray_sync;

  always_comb begin
    write_pointer_at_read[ADDR_WIDTH] = write_gray_at_read[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--)
      write_pointer_at_read[i] = write_pointer_at_read[i+1] ^ write_gray_at_read[i];
  end

  assign empty      = (read_gray == write_gray_at_read);
  assign read_level = write_pointer_at_read - read_pointer + (ADDR_WIDTH+1)'(read_valid);
  assign fetch      = !read_flush && !empty && (!read_valid || read_ready);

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
        read_gray    <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
      end
      if (fetch)
        read_valid <= 1'b1;
      else if (read_ready)
        read_valid <= 1'b0;
    end

endmodule
