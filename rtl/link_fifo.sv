// Fragment FIFO of one link, 1,024 words from the link sclk to the core clock.
// Each fragment is its header word followed by its payload words. The write side
// writes ahead of a commit pointer and passes a Gray-coded count of committed
// fragments across, and an abort moves the write pointer back to the commit pointer.
// The core side reads a header word only for a committed fragment, presents it as
// the descriptor and then passes the payload words it announces.
module link_fifo
  import evb_pkg::*;
(
  // link side
  input  logic           write_clk,
  input  logic           write_word,
  input  logic [63:0]    word,
  input  logic           write_commit,
  input  logic [15:0]    patch,          // kept length and status into the header word
  input  logic           write_abort,
  output logic           write_room,
  output logic           write_flush,    // link side held empty by a core reset

  // core side
  input  logic           read_clk,
  input  logic           read_reset,
  output logic           read_flush,     // core side held empty until the link side has been flushed
  output logic           fragment_valid,
  input  logic           fragment_ready,
  output fragment_desc_t fragment,
  output logic           data_valid,
  input  logic           data_ready,
  output logic [63:0]    data
);

  localparam int ADDR_WIDTH = 10;
  localparam int DEPTH      = 1 << ADDR_WIDTH;

  function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDR_WIDTH:0] to_binary(input logic [ADDR_WIDTH:0] gray);
    logic [ADDR_WIDTH:0] binary;
    binary[ADDR_WIDTH] = gray[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // One 16-bit column per EBR. Column 1 holds the header length field, so the
  // commit rewrites only that column at the fragment's first address.
  logic [15:0] column0 [DEPTH];          // word [15:0]
  logic [15:0] column1 [DEPTH];          // word [31:16], kept length and status after commit
  logic [15:0] column2 [DEPTH];          // word [47:32]
  logic [15:0] column3 [DEPTH];          // word [63:48]

  // resets seen across
  logic write_flush_at_read;

  sync_bit #(.RESET_VALUE(1'b1)) read_reset_at_write (
    .clk(write_clk), .reset(read_reset), .d(1'b0), .q(write_flush));
  sync_bit #(.RESET_VALUE(1'b1)) write_flush_sync (
    .clk(read_clk), .reset(read_reset), .d(write_flush), .q(write_flush_at_read));

  assign read_flush = read_reset || write_flush_at_read;

  // link side pointers
  logic [ADDR_WIDTH:0] write_pointer, commit_pointer, committed, committed_gray;
  logic [ADDR_WIDTH:0] read_pointer_at_write, used;
  logic [ADDR_WIDTH:0] read_gray;
  (* async_reg = "true" *) logic [ADDR_WIDTH:0] read_gray_meta, read_gray_sync;

  always_ff @(posedge write_clk) begin
    read_gray_meta        <= read_gray;
    read_gray_sync        <= read_gray_meta;
    read_pointer_at_write <= to_binary(read_gray_sync);
  end

  // Room is taken from the last cycle's pointers, so it asks for two free words
  // in case a word was written then.
  assign used = write_pointer - read_pointer_at_write;

  always_ff @(posedge write_clk)
    write_room <= used < (ADDR_WIDTH+1)'(DEPTH - 1);

  always_ff @(posedge write_clk or posedge write_flush)
    if (write_flush) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      committed      <= '0;
      committed_gray <= '0;
    end else if (write_abort)
      write_pointer <= commit_pointer;
    else begin
      if (write_word)
        write_pointer <= write_pointer + 1'b1;
      if (write_commit) begin
        commit_pointer <= write_pointer;
        committed      <= committed + 1'b1;
        committed_gray <= to_gray(committed + 1'b1);
      end
    end

  // memory writes
  logic                  column1_write;
  logic [ADDR_WIDTH-1:0] column1_address;
  logic [15:0]           column1_data;

  assign column1_write   = (write_commit || write_word) && !write_abort;
  assign column1_address = write_commit ? commit_pointer[ADDR_WIDTH-1:0] : write_pointer[ADDR_WIDTH-1:0];
  assign column1_data    = write_commit ? patch : word[31:16];

  always_ff @(posedge write_clk)
    if (write_word && !write_abort) begin
      column0[write_pointer[ADDR_WIDTH-1:0]] <= word[15:0];
      column2[write_pointer[ADDR_WIDTH-1:0]] <= word[47:32];
      column3[write_pointer[ADDR_WIDTH-1:0]] <= word[63:48];
    end

  always_ff @(posedge write_clk)
    if (column1_write)
      column1[column1_address] <= column1_data;

  // core side
  logic [ADDR_WIDTH:0] read_pointer, taken, committed_at_read;
  (* async_reg = "true" *) logic [ADDR_WIDTH:0] committed_meta, committed_sync;
  logic [8:0]  words_left;
  logic [1:0]  header_in_flight;
  logic [11:0] length_held;
  logic        out_valid, out_header, fetch, consume;
  logic [15:0] out0, out1, out2, out3;
  logic        skid_ready;

  always_ff @(posedge read_clk) begin
    committed_meta    <= committed_gray;
    committed_sync    <= committed_meta;
    committed_at_read <= to_binary(committed_sync);
  end

  // A header word needs a committed count, and the count of its payload words is
  // ready two cycles after it leaves the memory, so nothing is fetched meanwhile.
  assign consume = out_valid && (out_header ? !fragment_valid : skid_ready);
  assign fetch   = !read_flush && header_in_flight == 2'b00 && (!out_valid || consume) &&
                   (words_left != 0 || committed_at_read != taken);

  always_ff @(posedge read_clk)
    if (fetch) begin
      out0 <= column0[read_pointer[ADDR_WIDTH-1:0]];
      out1 <= column1[read_pointer[ADDR_WIDTH-1:0]];
      out2 <= column2[read_pointer[ADDR_WIDTH-1:0]];
      out3 <= column3[read_pointer[ADDR_WIDTH-1:0]];
    end

  always_ff @(posedge read_clk)
    if (read_flush) begin
      read_pointer     <= '0;
      read_gray        <= '0;
      taken            <= '0;
      words_left       <= '0;
      header_in_flight <= '0;
      out_valid        <= 1'b0;
      out_header       <= 1'b0;
      fragment_valid   <= 1'b0;
    end else begin
      // the length is held straight from the memory, then turned into words
      header_in_flight <= {header_in_flight[0], 1'b0};
      if (header_in_flight[0])
        length_held <= out1[15:4];
      if (header_in_flight[1])
        words_left <= length_held[11:3] + 9'(length_held[2:0] != 3'd0);

      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
        out_valid    <= 1'b1;
        out_header   <= words_left == 0;
        if (words_left == 0) begin
          taken            <= taken + 1'b1;
          header_in_flight <= 2'b01;
        end else
          words_left <= words_left - 1'b1;
      end else if (consume)
        out_valid <= 1'b0;

      if (consume && out_header)
        fragment_valid <= 1'b1;
      else if (fragment_ready)
        fragment_valid <= 1'b0;
    end

  always_ff @(posedge read_clk)
    if (consume && out_header)
      fragment <= {out3, out2, out0, out1};

  skid_buffer #(.WIDTH(64)) data_slice (
    .clk(read_clk), .reset(read_flush),
    .in_valid(out_valid && !out_header), .in_ready(skid_ready),
    .in_data({out3, out2, out1, out0}),
    .out_valid(data_valid), .out_ready(data_ready), .out_data(data));

endmodule
