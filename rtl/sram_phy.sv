// SRAM sequencer and I/O of the store
//
// Each cycle we issue at most one word to the two NoBL SRAMs, in bursts of up to 32 words
// of one direction, with writes chosen first at every burst boundary and one idle cycle at
// each change of direction. Address, control and write data leave from I/O registers, the
// write data two edges after its address, and read data is taken in the input registers on
// the third edge after its address. The SRAM clocks are forwarded inverted, so that they
// rise in the middle of our cycle. A reset reaches the pins only through the sequencer's
// registers, so every pin changes on an SRAM clock edge, reset or not.
module sram_phy #(
  parameter bit IO_CELLS        = 1'b1,  // 0 puts plain registers in place of the ECP5 I/O cells
  parameter int CAPTURE_DELAY   = 53,    // DELAYG steps ahead of every read data register
  parameter bit CAPTURE_SHIFTED = 1'b0   // 1 takes read data on sram_capture_clk instead
) (
  input  logic sram_clk,
  input  logic sram_reset,            // asserted and released on sram_clk
  input  logic sram_capture_clk,
  input  logic abort,                 // core reset seen here: drop reads and acks in flight

  // write beats, two words each
  input  logic         write_valid,
  output logic         write_take,    // the beat's first word is issued
  output logic [9:0]   write_take_copy, // write_take for the FIFO's control, data groups 0 to 7, address
  input  logic [19:0]  write_beat_address,
  input  logic [143:0] write_words,   // [143:72] to the even address
  input  logic         write_last,    // last beat of a stored packet
  input  logic         ack_room,      // the acknowledgement FIFO can take three more
  output logic         ack_valid,

  // read requests
  input  logic         request_valid,
  output logic         request_take,
  input  logic [19:0]  request_beat_address,
  input  logic [7:0]   request_beats,
  input  logic [3:0]   request_tag,
  input  logic         credit_return, // a beat has left the read data FIFO
  output logic         data_valid,
  output logic [143:0] data_words,
  output logic [3:0]   data_tag,
  output logic         data_last,

  // pins
  output logic [20:0] sram_address,
  inout  wire  [71:0] sram_data,
  output logic sram_chip_enable_n,
  output logic sram_write_enable_n,
  output logic sram_advance_load,
  output logic sram_output_enable_n,
  output logic sram_clock_enable_n,
  output logic [1:0] sram_clock,
  output logic [7:0] sram_byte_write_n
);

  // Read beats the data FIFO can take, a few short of its 512 entries.
  localparam logic [9:0] DATA_CREDITS = 10'd508;

  typedef enum logic [1:0] {IDLE = 2'd0, WRITE = 2'd1, READ = 2'd2} direction_t;

  // data pins in groups of nine, each with its own reset and drive enable
  localparam int DATA_GROUPS = 8;
  localparam int ADDRESS_COPY = DATA_GROUPS + 1;

  // ---------------------------------------------------------------------------------------
  // Sequencer

  // A beat is two words on consecutive cycles. The direction of the next beat is planned
  // one cycle ahead, while the current beat's second word goes out, so the command
  // registers are fed from registers only.
  direction_t plan, burst;
  logic [4:0] burst_beats;    // beats of the current burst issued so far
  logic       burst_full;     // sixteen of them

  // second word of a write beat
  logic        write_second;
  logic [71:0] second_word;
  logic [20:0] second_address;
  logic        second_last;

  // current read request
  logic        reading;
  logic        read_second;
  logic [20:0] read_address;
  logic [8:0]  read_beats_left;
  logic [3:0]  read_tag;
  logic        read_last_beat;     // read_beats_left is one
  logic [9:0]  credits;
  logic        credits_left;       // a credit is left for the next beat

  // The write FIFO's output register holds the beat until its first word is issued, and the
  // second word is copied out as it goes. Both take their enables from copies of write_take.
  logic issue_write, issue_read;

  assign issue_write  = write_second || plan == WRITE;
  assign issue_read   = read_second || plan == READ;
  assign write_take   = plan == WRITE;
  assign request_take = request_valid && !reading && !abort;

  // next beat, decided only while no beat is planned
  logic write_candidate, read_candidate, read_burst_open;
  logic choose_read, plan_write, plan_read;
  logic read_claims;          // a read beat goes next, or its second word goes out now
  direction_t next_plan;

  // A write is taken ahead of a read, except to go on with an open read burst.
  assign write_candidate = write_valid && ack_room && !abort;
  assign read_candidate  = reading && credits_left && !(read_second && read_last_beat);
  assign read_burst_open = !burst_full && burst == READ;
  assign choose_read     = read_candidate && (read_burst_open || !write_candidate);

  // one idle cycle at a change of direction
  assign plan_write = plan == IDLE && write_candidate && !read_claims;
  assign plan_read  = plan == IDLE && choose_read && !write_second && !abort;

  always_comb begin
    next_plan = IDLE;
    if (plan_write) next_plan = WRITE;
    else if (plan_read) next_plan = READ;
  end

  // sram_reset is synchronous here, so the sequencer's registers and the command they drive
  // change just after an edge. The pin groups' resets follow two edges later and end with
  // this one, and the first command reaches the pins two edges after that.
  logic sequencer_reset;
  reset_copy sequencer_copy (.clk(sram_clk), .reset_in(sram_reset), .reset_out(sequencer_reset));

  // plan has copies below, and keep stops synthesis from merging it with one of them
  (* keep *) always_ff @(posedge sram_clk or posedge sequencer_reset)
    if (sequencer_reset)
      plan <= IDLE;
    else
      plan <= next_plan;

  always_ff @(posedge sram_clk or posedge sequencer_reset)
    if (sequencer_reset) begin
      burst        <= IDLE;
      burst_beats  <= '0;
      burst_full   <= 1'b0;
      write_second <= 1'b0;
      reading      <= 1'b0;
      read_second  <= 1'b0;
    end else begin
      // bursts are counted as their beats go out
      if (plan != IDLE) begin
        if (plan == burst && !burst_full) begin
          burst_beats <= burst_beats + 5'd1;
          burst_full  <= burst_beats == 5'd15;
        end else begin
          burst       <= plan;
          burst_beats <= 5'd1;
          burst_full  <= 1'b0;
        end
      end

      // write beats
      write_second <= plan == WRITE;

      // read requests
      if (request_take)
        reading <= 1'b1;
      if (issue_read) begin
        read_second <= !read_second;
        if (read_second && read_last_beat)
          reading <= 1'b0;
      end
      if (abort) begin
        reading     <= 1'b0;
        read_second <= 1'b0;
      end
    end

  // plan_write feeds the ten copies below, which sit far apart, so the read side's share of
  // it is a register, set from the next state of the registers it reads. It stands for
  // (read_burst_open && read_candidate) || (read_second && !write_second). A second read
  // word never goes out beside a second write word, and it always claims the next cycle,
  // so read_candidate's last-beat term drops out.
  direction_t burst_next;
  logic burst_full_next, read_burst_open_next;
  logic reading_next, read_second_next;

  always_comb begin
    burst_next      = burst;
    burst_full_next = burst_full;
    if (plan != IDLE) begin
      if (plan == burst && !burst_full) begin
        burst_full_next = burst_beats == 5'd15;
      end else begin
        burst_next      = plan;
        burst_full_next = 1'b0;
      end
    end
    read_burst_open_next = !burst_full_next && burst_next == READ;

    reading_next = reading;
    if (request_take)
      reading_next = 1'b1;
    if (issue_read && read_second && read_last_beat)
      reading_next = 1'b0;
    read_second_next = issue_read ? !read_second : read_second;
    if (abort) begin
      reading_next     = 1'b0;
      read_second_next = 1'b0;
    end
  end

  always_ff @(posedge sram_clk or posedge sequencer_reset)
    if (sequencer_reset)
      read_claims <= 1'b0;
    else
      read_claims <= read_burst_open_next && reading_next && (abort || credits > 10'd1)
                     || read_second_next;

  // The write FIFO's output register and second_word reach from the sequencer to the data
  // pins along the top edge and the address pins on the right. Each data group and the
  // address take the pop from their own copies of plan == WRITE and write_second, and the
  // FIFO's control from one more, so that no enable net spans the die. keep stops synthesis
  // from merging the copies.
  logic [ADDRESS_COPY:1] write_second_copy;

  for (genvar c = 0; c <= ADDRESS_COPY; c++) begin : g_take_copy
    (* keep *) always_ff @(posedge sram_clk or posedge sequencer_reset)
      if (sequencer_reset)
        write_take_copy[c] <= 1'b0;
      else
        write_take_copy[c] <= plan_write;
  end

  for (genvar c = 1; c <= ADDRESS_COPY; c++) begin : g_second_copy
    (* keep *) always_ff @(posedge sram_clk or posedge sequencer_reset)
      if (sequencer_reset)
        write_second_copy[c] <= 1'b0;
      else
        write_second_copy[c] <= write_take_copy[c];
  end

  // The address pins show read_address in every idle cycle, so it is reset to keep them known.
  always_ff @(posedge sram_clk or posedge sequencer_reset)
    if (sequencer_reset)
      read_address <= '0;
    else if (issue_read)
      read_address <= read_address + 21'd1;
    else if (request_take)
      read_address <= {request_beat_address, 1'b0};

  // The other data and address registers have no reset. Their sequencer reset spanned every data
  // pin along the top of the die, and held as enables it cost the sequencer a cycle.
  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_second_word
    always_ff @(posedge sram_clk)
      if (write_take_copy[g + 1])
        second_word[9*g +: 9] <= write_words[9*g +: 9];
  end

  always_ff @(posedge sram_clk) begin
    if (write_take_copy[ADDRESS_COPY]) begin
      second_address <= {write_beat_address, 1'b1};
      second_last    <= write_last;
    end

    if (request_take) begin
      read_beats_left <= {1'b0, request_beats};
      read_last_beat  <= request_beats == 8'd1;
      read_tag        <= request_tag;
    end
    if (issue_read) begin
      if (read_second) begin
        read_beats_left <= read_beats_left - 9'd1;
        read_last_beat  <= read_beats_left == 9'd2;
      end
    end
  end

  // command
  logic        command_valid, command_write;
  logic [20:0] command_address;
  logic [71:0] command_word;
  logic        command_ack;

  always_comb begin
    command_valid   = issue_write || issue_read;
    command_write   = issue_write;
    command_ack     = write_second && second_last;
    command_address = read_address;
    if (write_second_copy[ADDRESS_COPY])
      command_address = second_address;
    else if (write_take_copy[ADDRESS_COPY])
      command_address = {write_beat_address, 1'b0};
    for (int g = 0; g < DATA_GROUPS; g++)
      command_word[9*g +: 9] = write_second_copy[g + 1] ? second_word[9*g +: 9] : write_words[72 + 9*g +: 9];
  end

  // ---------------------------------------------------------------------------------------
  // Pipelines behind the command registers

  // Write data goes out two edges after its address; the acknowledgement leaves with it.
  logic        write_stage_valid [2];
  logic [71:0] write_stage_word [2];
  logic        write_stage_ack [2];

  // Read data is in the input registers from the third edge after its address, when its
  // read has reached stage 3.
  logic       read_stage_valid [4];
  logic       read_stage_second [4];
  logic       read_stage_last [4];
  logic [3:0] read_stage_tag [4];

  always_ff @(posedge sram_clk or posedge sequencer_reset)
    if (sequencer_reset) begin
      write_stage_valid[0] <= 1'b0;
      write_stage_valid[1] <= 1'b0;
      write_stage_ack[0]   <= 1'b0;
      write_stage_ack[1]   <= 1'b0;
      for (int i = 0; i < 4; i++) read_stage_valid[i] <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      write_stage_valid[0] <= issue_write;
      write_stage_ack[0]   <= issue_write && command_ack && !abort;
      write_stage_valid[1] <= write_stage_valid[0];
      write_stage_ack[1]   <= write_stage_ack[0] && !abort;
      ack_valid            <= write_stage_ack[1] && !abort;

      read_stage_valid[0] <= issue_read && !abort;
      for (int i = 1; i < 4; i++)
        read_stage_valid[i] <= read_stage_valid[i-1] && !abort;
    end

  always_ff @(posedge sram_clk) begin
    write_stage_word[0] <= command_word;
    write_stage_word[1] <= write_stage_word[0];

    read_stage_second[0] <= read_second;
    read_stage_last[0]   <= read_second && read_last_beat;
    read_stage_tag[0]    <= read_tag;
    for (int i = 1; i < 4; i++) begin
      read_stage_second[i] <= read_stage_second[i-1];
      read_stage_last[i]   <= read_stage_last[i-1];
      read_stage_tag[i]    <= read_stage_tag[i-1];
    end
  end

  // read beats assembled from the captured words
  logic [71:0] captured;
  logic [71:0] first_word;

  logic       credit_taken, credit_given;
  logic [9:0] credits_next;

  assign credit_taken = plan == READ && !credit_return;
  assign credit_given = credit_return && plan != READ;
  assign credits_next = credits + {{9{credit_taken}}, credit_taken || credit_given};

  always_ff @(posedge sram_clk or posedge sequencer_reset)
    if (sequencer_reset) begin
      data_valid   <= 1'b0;
      credits      <= DATA_CREDITS;
      credits_left <= 1'b1;
    end else begin
      data_valid <= read_stage_valid[3] && read_stage_second[3] && !abort;

      if (abort) begin
        credits      <= DATA_CREDITS;
        credits_left <= 1'b1;
      end else begin
        // At most one credit goes per cycle, so two now leave one for the next decision.
        credits      <= credits_next;
        credits_left <= credits > 10'd1;
      end
    end

  always_ff @(posedge sram_clk) begin
    if (read_stage_valid[3] && !read_stage_second[3])
      first_word <= captured;
    data_words <= {first_word, captured};
    data_tag   <= read_stage_tag[3];
    data_last  <= read_stage_last[3];
  end

  // ---------------------------------------------------------------------------------------
  // I/O cells

  // The SRAM pins sit on three sides of the die, so each pin group takes sram_reset through its
  // own two registers beside its pins. A group's reset rises two edges after the sequencer's,
  // when the sequencer has already put every register's reset value on its input, so the
  // asynchronous set or clear of the I/O registers never moves a pin. A group reset set
  // straight from the cause could move the pins inside the SRAM's setup time.
  localparam int GROUP_ADDRESS = DATA_GROUPS, GROUP_CONTROL = DATA_GROUPS + 3,
                 GROUP_BYTE_WRITE = DATA_GROUPS + 4, PIN_GROUPS = DATA_GROUPS + 6;
  logic [PIN_GROUPS-1:0] pin_reset;

  for (genvar g = 0; g < PIN_GROUPS; g++) begin : g_pin_reset
    reset_pipe pin_copy (.clk(sram_clk), .reset_in(sram_reset), .reset_out(pin_reset[g]));
  end

  // sram_oe_n is high in reset, and goes there from its input a cycle before the group reset
  logic output_enable_hold;

  always_ff @(posedge sram_clk)
    output_enable_hold <= sram_reset;

  logic [71:0] data_in;

  for (genvar i = 0; i < 21; i++) begin : g_address
    output_register #(.IO_CELLS(IO_CELLS), .RESET_HIGH(1'b0)) pin (
      .clk(sram_clk), .reset(pin_reset[GROUP_ADDRESS + i / 7]), .d(command_address[i]), .q(sram_address[i]));
  end

  output_register #(.IO_CELLS(IO_CELLS), .RESET_HIGH(1'b1)) chip_enable_cell (
    .clk(sram_clk), .reset(pin_reset[GROUP_CONTROL]), .d(!command_valid), .q(sram_chip_enable_n));
  output_register #(.IO_CELLS(IO_CELLS), .RESET_HIGH(1'b1)) write_enable_cell (
    .clk(sram_clk), .reset(pin_reset[GROUP_CONTROL]), .d(!command_write), .q(sram_write_enable_n));
  output_register #(.IO_CELLS(IO_CELLS), .RESET_HIGH(1'b0)) advance_load_cell (
    .clk(sram_clk), .reset(pin_reset[GROUP_CONTROL]), .d(1'b0), .q(sram_advance_load));
  output_register #(.IO_CELLS(IO_CELLS), .RESET_HIGH(1'b1)) output_enable_cell (
    .clk(sram_clk), .reset(pin_reset[GROUP_CONTROL]), .d(output_enable_hold), .q(sram_output_enable_n));
  output_register #(.IO_CELLS(IO_CELLS), .RESET_HIGH(1'b0)) clock_enable_cell (
    .clk(sram_clk), .reset(pin_reset[GROUP_CONTROL]), .d(1'b0), .q(sram_clock_enable_n));

  for (genvar i = 0; i < 8; i++) begin : g_byte_write
    output_register #(.IO_CELLS(IO_CELLS), .RESET_HIGH(1'b0)) pin (
      .clk(sram_clk), .reset(pin_reset[GROUP_BYTE_WRITE + i / 4]), .d(1'b0), .q(sram_byte_write_n[i]));
  end

  // The output enable goes to 72 pins along the top edge, so each group of nine pins has its
  // own copy of write_stage_valid[1]; keep stops synthesis from merging the copies.
  logic [7:0] drive_copy;

  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_drive
    (* keep *) always_ff @(posedge sram_clk or posedge pin_reset[g])
      if (pin_reset[g]) drive_copy[g] <= 1'b0;
      else              drive_copy[g] <= write_stage_valid[0];
  end

  for (genvar i = 0; i < 72; i++) begin : g_data
    data_cell #(.IO_CELLS(IO_CELLS), .CAPTURE_DELAY(CAPTURE_DELAY), .CAPTURE_SHIFTED(CAPTURE_SHIFTED)) pin (
      .clk(sram_clk), .capture_clk(sram_capture_clk), .reset(pin_reset[i / 9]),
      .drive(drive_copy[i / 9]), .d(write_stage_word[1][i]), .q(data_in[i]),
      .pad(sram_data[i]));
  end

  // The I/O budget delays read data by 53 DELAYG steps and takes it on sram_clk. Its
  // fallback, CAPTURE_SHIFTED, takes it on sram_capture_clk, which leads sram_clk by about
  // a nanosecond, and moves it to sram_clk at the next edge.
  if (CAPTURE_SHIFTED) begin : g_retime
    always_ff @(posedge sram_clk)
      captured <= data_in;
  end else begin : g_direct
    assign captured = data_in;
  end

  for (genvar i = 0; i < 2; i++) begin : g_clock
    if (IO_CELLS) begin : g_cell
      ODDRX1F forward (.SCLK(sram_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clock[i]));
    end else begin : g_plain
      assign sram_clock[i] = !sram_clk;
    end
  end

endmodule


// One output pin through its I/O register
module output_register #(
  parameter bit IO_CELLS   = 1'b1,
  parameter bit RESET_HIGH = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  if (IO_CELLS && RESET_HIGH) begin : g_preset
    OFS1P3BX io_register (.SCLK(clk), .SP(1'b1), .PD(reset), .D(d), .Q(q));
  end else if (IO_CELLS) begin : g_clear
    OFS1P3DX io_register (.SCLK(clk), .SP(1'b1), .CD(reset), .D(d), .Q(q));
  end else begin : g_plain
    always_ff @(posedge clk or posedge reset)
      if (reset) q <= RESET_HIGH;
      else       q <= d;
  end

endmodule


// One data pin: output and tristate registers, delayed input and its register
module data_cell #(
  parameter bit IO_CELLS        = 1'b1,
  parameter int CAPTURE_DELAY   = 53,
  parameter bit CAPTURE_SHIFTED = 1'b0
) (
  input  logic clk,
  input  logic capture_clk,
  input  logic reset,
  input  logic drive,
  input  logic d,
  output logic q,
  inout  wire  pad
);

  logic out_q, off_q, pad_in, delayed;

  if (IO_CELLS) begin : g_cell
    OFS1P3DX out_register (.SCLK(clk), .SP(1'b1), .CD(reset), .D(d), .Q(out_q));
    OFS1P3BX off_register (.SCLK(clk), .SP(1'b1), .PD(reset), .D(!drive), .Q(off_q));
    BB buffer (.I(out_q), .T(off_q), .O(pad_in), .B(pad));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CAPTURE_DELAY)) input_delay (.A(pad_in), .Z(delayed));

    // nextpnr keeps one clock per I/O logic cell, so a capture on the shifted clock
    // cannot share the cell with this pin's output registers and stays in the fabric.
    if (CAPTURE_SHIFTED) begin : g_fabric_capture
      always_ff @(posedge capture_clk) q <= delayed;
    end else begin : g_io_capture
      IFS1P3DX in_register (.SCLK(clk), .SP(1'b1), .CD(reset), .D(delayed), .Q(q));
    end
  end else begin : g_plain
    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        out_q <= 1'b0;
        off_q <= 1'b1;
      end else begin
        out_q <= d;
        off_q <= !drive;
      end
    assign pad     = off_q ? 1'bz : out_q;
    assign pad_in  = pad;
    assign delayed = pad_in;
    if (CAPTURE_SHIFTED) begin : g_shifted
      always_ff @(posedge capture_clk) q <= delayed;
    end else begin : g_same
      always_ff @(posedge clk) q <= delayed;
    end
  end

endmodule
