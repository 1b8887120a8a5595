// Dual-clock FIFO with Gray-coded pointers and a show-ahead output
//
// Each side converts the other side's synchronized Gray pointer to binary in a register and
// decides room (write side) or fetch (read side) from registers, so only the handshake reaches
// the memory enables. The memory is read into its own output latch, which feeds the output
// register with nothing between, so read_data and read_valid come from flip-flops while one
// word per cycle is sustained. The two output stages hold words beyond the memory, so the FIFO
// takes up to its depth plus two. A reset on either side empties the FIFO, and neither side
// accepts or presents a transfer until both resets have ended and been seen across.
module async_fifo #(
  parameter int WIDTH       = 72,
  parameter int ADDR_WIDTH  = 9,
  parameter int READ_COPIES = 1,     // copies of read_ready, the first for the FIFO's own logic
  parameter int SLICE_WIDTH = WIDTH, // read_data bits enabled by each further copy
  parameter bit STAGED_READ_POINTER = 1'b0, // 1 decodes the read pointer over two write cycles
  parameter bit ALTERNATE_READS = 1'b0      // 1 for a reader that never takes words in consecutive cycles
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic [ADDR_WIDTH:0] write_level,   // words written and not yet seen fetched

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic [READ_COPIES-1:0] read_ready,   // every copy equal
  output logic [WIDTH-1:0] read_data,
  output logic [ADDR_WIDTH:0] read_level     // words seen written and not yet taken
);

  localparam int DEPTH = 1 << ADDR_WIDTH;
  localparam logic [ADDR_WIDTH:0] FULL = (ADDR_WIDTH+1)'(DEPTH);

  function automatic logic [ADDR_WIDTH:0] gray_to_binary(input logic [ADDR_WIDTH:0] gray);
    for (int i = 0; i <= ADDR_WIDTH; i++)
      gray_to_binary[i] = ^(gray >> i);
  endfunction

  function automatic logic [ADDR_WIDTH:0] binary_to_gray(input logic [ADDR_WIDTH:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];
  logic [ADDR_WIDTH:0] write_pointer, write_gray, read_pointer, read_gray;

  // resets seen from both sides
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

  // ---------------------------------------------------------------------------------------
  // Write side

  // The synchronizer is cleared with the pointers. A reset of the other side shorter than
  // two of our edges would otherwise leave its old pointer here after our flush had ended.
  (* async_reg = "true" *) logic [ADDR_WIDTH:0] read_gray_meta, read_gray_sync;
  logic [ADDR_WIDTH:0] read_pointer_at_write, read_pointer_decoded;
  logic [ADDR_WIDTH:0] write_pointer_incremented;
  logic write_room, write_push;

  always_ff @(posedge write_clk or posedge write_flush)
    if (write_flush) begin
      read_gray_meta        <= '0;
      read_gray_sync        <= '0;
      read_pointer_at_write <= '0;
    end else begin
      read_gray_meta        <= read_gray;
      read_gray_sync        <= read_gray_meta;
      read_pointer_at_write <= read_pointer_decoded;
    end

  if (!STAGED_READ_POINTER) begin : g_read_pointer_direct
    assign read_pointer_decoded = gray_to_binary(read_gray_sync);
  end else begin : g_read_pointer_staged
    // Synthesis builds the conversion as one chain through the lower bits, six LUTs for a
    // 10-bit pointer. Here the XOR of each group of four bits from the top is registered
    // first, and each bit is then made from the groups wholly above it and the rest of its
    // own group. The pointer is seen a write cycle later, which only makes the FIFO look
    // fuller.
    localparam int GROUPS = (ADDR_WIDTH + 4) / 4;

    function automatic int group_of(input int bit_index);
      return (ADDR_WIDTH - bit_index) / 4;
    endfunction

    function automatic int lowest_of(input int group);
      return ADDR_WIDTH - 4 * group - 3 < 0 ? 0 : ADDR_WIDTH - 4 * group - 3;
    endfunction

    logic [GROUPS-1:0] group_parity, group_parity_next;
    logic [ADDR_WIDTH:0] gray_held;

    always_comb begin
      group_parity_next = '0;
      for (int b = 0; b <= ADDR_WIDTH; b++)
        group_parity_next[(ADDR_WIDTH - b) / 4] = group_parity_next[(ADDR_WIDTH - b) / 4] ^ read_gray_sync[b];
    end

    always_ff @(posedge write_clk or posedge write_flush)
      if (write_flush) begin
        group_parity <= '0;
        gray_held    <= '0;
      end else begin
        group_parity <= group_parity_next;
        gray_held    <= read_gray_sync;
      end

    always_comb
      for (int i = 0; i <= ADDR_WIDTH; i++) begin
        read_pointer_decoded[i] = 1'b0;
        for (int k = 0; k < GROUPS; k++)
          if (k < group_of(i) || (k == group_of(i) && i == lowest_of(k)))
            read_pointer_decoded[i] ^= group_parity[k];
        if (i != lowest_of(group_of(i)))
          for (int b = i; b <= ADDR_WIDTH; b++)
            if (group_of(b) == group_of(i))
              read_pointer_decoded[i] ^= gray_held[b];
      end
  end

  // Room for the next cycle is granted while the registered level leaves two entries free,
  // so that it holds whether or not this cycle pushes, and the push stays out of it. The
  // level counts every push but uses a read pointer older than need be. Both only make the
  // FIFO look fuller, and a stream of pushes still fills every entry.
  //
  // The other side's reset is seen without our clock, so that both sides empty together even
  // when one clock has stopped, and it clears the pointers at once. write_ready and read_valid
  // reach the user's logic, so that reset takes them down only at our next edge, and a push
  // or a read at that edge is lost with the rest of the contents. Our own reset is clocked
  // and clears them at once. write_room opens only a cycle after the read side has been seen
  // out of its flush. read_flush_at_write cannot rise again without write_flush, since either
  // reset that raises read_flush also raises write_flush.
  assign write_ready      = write_room;
  assign write_push       = write_valid && write_ready;

  always_ff @(posedge write_clk)
    if (write_push)
      memory[write_pointer[ADDR_WIDTH-1:0]] <= write_data;

  always_ff @(posedge write_clk or posedge write_flush)
    if (write_flush) begin
      write_pointer             <= '0;
      write_pointer_incremented <= (ADDR_WIDTH+1)'(1);
      write_gray                <= '0;
      write_level               <= '0;
    end else begin
      if (write_push) begin
        write_pointer             <= write_pointer_incremented;
        write_pointer_incremented <= write_pointer_incremented + 1'b1;
        write_gray                <= binary_to_gray(write_pointer_incremented);
      end
      write_level <= write_push ? write_pointer_incremented - read_pointer_at_write
                                : write_pointer - read_pointer_at_write;
    end

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) write_room <= 1'b0;
    else             write_room <= !read_reset_at_write && write_level <= FULL - (ADDR_WIDTH+1)'(2)
                                   && !read_flush_at_write;

  // ---------------------------------------------------------------------------------------
  // Read side

  (* async_reg = "true" *) logic [ADDR_WIDTH:0] write_gray_meta, write_gray_sync;
  logic [ADDR_WIDTH:0] write_pointer_at_read;
  logic [ADDR_WIDTH:0] read_pointer_incremented;
  logic available, fetch, fetched, move;
  logic [WIDTH-1:0] memory_q;

  always_ff @(posedge read_clk or posedge read_flush)
    if (read_flush) begin
      write_gray_meta       <= '0;
      write_gray_sync       <= '0;
      write_pointer_at_read <= '0;
    end else begin
      write_gray_meta       <= write_gray;
      write_gray_sync       <= write_gray_meta;
      write_pointer_at_read <= gray_to_binary(write_gray_sync);
    end

  // Output pipeline: the memory latch (fetched) and the output register (read_valid). A word
  // moves on when the output register is free or being taken, and a fetch refills the latch
  // as it empties.
  logic read_valid_next;

  assign move            = fetched && (!read_valid || read_ready[0]);
  assign read_valid_next = move || (read_valid && !read_ready[0]);

  // A reader that takes a word at most every other cycle loses nothing if the latch refills
  // a cycle after it empties, so the fetch, which enables every bit of the latch, is then
  // decided from two registers alone.
  if (ALTERNATE_READS) begin : g_fetch_registered
    assign fetch = available && !fetched;
  end else begin : g_fetch_on_move
    assign fetch = available && (!fetched || move);
  end

  always_ff @(posedge read_clk)
    if (fetch)
      memory_q <= memory[read_pointer[ADDR_WIDTH-1:0]];

  if (READ_COPIES == 1) begin : g_output
    always_ff @(posedge read_clk)
      if (move)
        read_data <= memory_q;
  end else begin : g_output_slices
    // A wide output register whose bits go to far-apart consumers is split into slices,
    // each enabled from its own copy of read_ready and its own empty flag, so that no enable
    // net spans the whole register. A slice also loads while the output is empty, when its
    // word does not matter. The flags are kept inverted, so that synthesis cannot merge
    // read_valid into one of them, and keep stops it from merging them with each other.
    localparam int SLICES = READ_COPIES - 1;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int LOW  = s * SLICE_WIDTH;
      localparam int HIGH = s == SLICES - 1 ? WIDTH - 1 : LOW + SLICE_WIDTH - 1;

      logic empty_copy;

      (* keep *) always_ff @(posedge read_clk or posedge read_reset)
        if (read_reset) empty_copy <= 1'b1;
        else            empty_copy <= write_reset_at_read || !read_valid_next;

      always_ff @(posedge read_clk)
        if (empty_copy || read_ready[s + 1])
          read_data[HIGH:LOW] <= memory_q[HIGH:LOW];
    end
  end

  always_ff @(posedge read_clk or posedge read_flush)
    if (read_flush) begin
      read_pointer             <= '0;
      read_pointer_incremented <= (ADDR_WIDTH+1)'(1);
      read_gray                <= '0;
      available                <= 1'b0;
      fetched                  <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer             <= read_pointer_incremented;
        read_pointer_incremented <= read_pointer_incremented + 1'b1;
        read_gray                <= binary_to_gray(read_pointer_incremented);
      end
      available <= fetch ? write_pointer_at_read != read_pointer_incremented
                         : write_pointer_at_read != read_pointer;
      fetched    <= fetch || (fetched && !move);
    end

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) read_valid <= 1'b0;
    else            read_valid <= !write_reset_at_read && read_valid_next;

  // The two output stages hold words beyond the memory, so the level is saturated at the depth.
  // The pointer difference is taken at the pointers' own width, so that it wraps with them.
  logic [ADDR_WIDTH:0] pointer_difference;
  logic [ADDR_WIDTH+1:0] read_count;

  assign pointer_difference = write_pointer_at_read - read_pointer;
  assign read_count = (ADDR_WIDTH+2)'(pointer_difference)
                    + (ADDR_WIDTH+2)'(fetched) + (ADDR_WIDTH+2)'(read_valid);
  assign read_level = read_count > (ADDR_WIDTH+2)'(DEPTH) ? FULL : read_count[ADDR_WIDTH:0];

endmodule
