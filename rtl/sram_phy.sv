// SRAM sequencer and I/O of the store
//
// Each cycle we issue at most one word to the two NoBL SRAMs, in bursts of up to 32 words
// of one direction, with writes chosen first at every burst boundary and one idle cycle at
// each change of direction. Address, control and write data leave from I/O registers, the
// write data two edges after its address, and read data is taken in the input registers on
// the third edge after its address. The SRAM clocks are forwarded inverted, so that they
// rise in the middle of our cycle.
module sram_phy #(
  parameter bit IO_CELLS      = 1'b1,  // 0 puts plain registers in place of the ECP5 I/O cells
  parameter int CAPTURE_DELAY = 40,    // DELAYG steps on every data input
  parameter bit CAPTURE_SHIFTED = 1'b0 // take read data on sram_capture_clk (see below)
) (
  input  logic sram_clk,
  input  logic sram_reset,
  input  logic sram_capture_clk,
  input  logic abort,                 // core reset seen here: drop reads and acks in flight

  // write beats, two words each
  input  logic         write_valid,
  output logic         write_take,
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
  input  logic [9:0]   data_used,     // beats in the read data FIFO, seen from here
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

  localparam int BURST_WORDS = 32;
  localparam int DATA_DEPTH  = 512;

  // Keep four beats spare in the read data FIFO for reads still in the pipeline.
  localparam int DATA_SPARE = 4;

  typedef enum logic [1:0] {IDLE = 2'd0, WRITE = 2'd1, READ = 2'd2} direction_t;

  // ---------------------------------------------------------------------------------------
  // Sequencer

  direction_t burst, previous;
  logic [5:0] burst_words;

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
  logic [9:0]  read_beats_in_flight;

  logic write_ready_now, read_ready_now, burst_open;
  direction_t choice;
  logic issue_write, issue_read;

  assign write_ready_now = write_valid && ack_room;
  assign read_ready_now  = reading && (10'(data_used) + read_beats_in_flight <
                                       10'(DATA_DEPTH - DATA_SPARE));
  assign burst_open      = burst != IDLE && burst_words < 6'(BURST_WORDS) &&
                           ((burst == WRITE) ? write_ready_now : read_ready_now);

  always_comb begin
    if (burst_open)
      choice = burst;
    else if (write_ready_now)
      choice = WRITE;
    else if (read_ready_now)
      choice = READ;
    else
      choice = IDLE;
  end

  // The second word of a beat always follows the first. A new direction waits one cycle.
  assign issue_write = write_second ||
                       (!read_second && choice == WRITE && previous != READ);
  assign issue_read  = !issue_write &&
                       (read_second || (choice == READ && previous != WRITE));

  assign write_take   = issue_write && !write_second;
  assign request_take = request_valid && !reading && !abort;

  // command
  logic        command_valid, command_write;
  logic [20:0] command_address;
  logic [71:0] command_word;
  logic        command_ack;

  always_comb begin
    command_valid   = issue_write || issue_read;
    command_write   = issue_write;
    command_address = read_address;
    command_word    = write_words[143:72];
    command_ack     = 1'b0;
    if (write_second) begin
      command_address = second_address;
      command_word    = second_word;
      command_ack     = second_last;
    end else if (issue_write) begin
      command_address = {write_beat_address, 1'b0};
    end
  end

  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) begin
      burst        <= IDLE;
      previous     <= IDLE;
      burst_words  <= '0;
      write_second <= 1'b0;
      reading      <= 1'b0;
      read_second  <= 1'b0;
    end else begin
      previous <= issue_write ? WRITE : issue_read ? READ : IDLE;

      // bursts count from their first word
      if (!write_second && !read_second) begin
        if (choice != burst || !burst_open) begin
          burst       <= choice;
          burst_words <= (issue_write || issue_read) ? 6'd1 : 6'd0;
        end else if (issue_write || issue_read)
          burst_words <= burst_words + 6'd1;
      end else
        burst_words <= burst_words + 6'd1;

      // write beats
      if (write_take) begin
        write_second   <= 1'b1;
        second_word    <= write_words[71:0];
        second_address <= {write_beat_address, 1'b1};
        second_last    <= write_last;
      end else if (write_second)
        write_second <= 1'b0;

      // read requests
      if (request_take) begin
        reading         <= 1'b1;
        read_address    <= {request_beat_address, 1'b0};
        read_beats_left <= {1'b0, request_beats};
        read_tag        <= request_tag;
      end
      if (issue_read) begin
        read_address <= read_address + 21'd1;
        read_second  <= !read_second;
        if (read_second) begin
          read_beats_left <= read_beats_left - 9'd1;
          if (read_beats_left == 9'd1)
            reading <= 1'b0;
        end
      end
      if (abort) begin
        reading     <= 1'b0;
        read_second <= 1'b0;
      end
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

  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) begin
      write_stage_valid[0] <= 1'b0;
      write_stage_valid[1] <= 1'b0;
      write_stage_ack[0]   <= 1'b0;
      write_stage_ack[1]   <= 1'b0;
      for (int i = 0; i < 4; i++) read_stage_valid[i] <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      write_stage_valid[0] <= issue_write;
      write_stage_word[0]  <= command_word;
      write_stage_ack[0]   <= issue_write && command_ack && !abort;
      write_stage_valid[1] <= write_stage_valid[0];
      write_stage_word[1]  <= write_stage_word[0];
      write_stage_ack[1]   <= write_stage_ack[0] && !abort;
      ack_valid            <= write_stage_ack[1] && !abort;

      read_stage_valid[0]  <= issue_read && !abort;
      read_stage_second[0] <= read_second;
      read_stage_last[0]   <= read_second && read_beats_left == 9'd1;
      read_stage_tag[0]    <= read_tag;
      for (int i = 1; i < 4; i++) begin
        read_stage_valid[i]  <= read_stage_valid[i-1] && !abort;
        read_stage_second[i] <= read_stage_second[i-1];
        read_stage_last[i]   <= read_stage_last[i-1];
        read_stage_tag[i]    <= read_stage_tag[i-1];
      end
    end

  // read beats assembled from the captured words
  logic [71:0] captured;
  logic [71:0] first_word;

  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) begin
      data_valid <= 1'b0;
      read_beats_in_flight <= '0;
    end else begin
      data_valid <= read_stage_valid[3] && read_stage_second[3] && !abort;
      if (read_stage_valid[3] && !read_stage_second[3])
        first_word <= captured;
      data_words <= {first_word, captured};
      data_tag   <= read_stage_tag[3];
      data_last  <= read_stage_last[3];

      if (abort)
        read_beats_in_flight <= '0;
      else
        read_beats_in_flight <= read_beats_in_flight
                              + 10'(issue_read && !read_second)
                              - 10'(data_valid);
    end

  // ---------------------------------------------------------------------------------------
  // I/O cells

  logic [71:0] data_in;

  for (genvar i = 0; i < 21; i++) begin : g_address
    output_register #(.IO_CELLS(IO_CELLS), .RESET_HIGH(1'b0)) pin (
      .clk(sram_clk), .reset(sram_reset), .d(command_address[i]), .q(sram_address[i]));
  end

  output_register #(.IO_CELLS(IO_CELLS), .RESET_HIGH(1'b1)) chip_enable_cell (
    .clk(sram_clk), .reset(sram_reset), .d(!command_valid), .q(sram_chip_enable_n));
  output_register #(.IO_CELLS(IO_CELLS), .RESET_HIGH(1'b1)) write_enable_cell (
    .clk(sram_clk), .reset(sram_reset), .d(!command_write), .q(sram_write_enable_n));
  output_register #(.IO_CELLS(IO_CELLS), .RESET_HIGH(1'b0)) advance_load_cell (
    .clk(sram_clk), .reset(sram_reset), .d(1'b0), .q(sram_advance_load));
  output_register #(.IO_CELLS(IO_CELLS), .RESET_HIGH(1'b1)) output_enable_cell (
    .clk(sram_clk), .reset(sram_reset), .d(1'b0), .q(sram_output_enable_n));
  output_register #(.IO_CELLS(IO_CELLS), .RESET_HIGH(1'b0)) clock_enable_cell (
    .clk(sram_clk), .reset(sram_reset), .d(1'b0), .q(sram_clock_enable_n));

  for (genvar i = 0; i < 8; i++) begin : g_byte_write
    output_register #(.IO_CELLS(IO_CELLS), .RESET_HIGH(1'b0)) pin (
      .clk(sram_clk), .reset(sram_reset), .d(1'b0), .q(sram_byte_write_n[i]));
  end

  for (genvar i = 0; i < 72; i++) begin : g_data
    data_cell #(.IO_CELLS(IO_CELLS), .CAPTURE_DELAY(CAPTURE_DELAY), .CAPTURE_SHIFTED(CAPTURE_SHIFTED)) pin (
      .clk(sram_clk), .capture_clk(sram_capture_clk), .reset(sram_reset),
      .drive(write_stage_valid[1]), .d(write_stage_word[1][i]), .q(data_in[i]),
      .pad(sram_data[i]));
  end

  // With CAPTURE_SHIFTED the input register runs on sram_capture_clk and the word is moved
  // to sram_clk at the next edge, which the capture clock leads by about a nanosecond.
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
  parameter int CAPTURE_DELAY   = 40,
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
