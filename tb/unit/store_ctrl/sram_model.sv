// Two 2M x 36 pipelined NoBL SRAMs behind board traces, with the delays of the I/O budget
`timescale 1ns/1ps
module sram_model #(
  parameter realtime CLOCK_DELAY   = 3.15,  // ODDRX1F, output buffer, trace
  parameter realtime SIGNAL_DELAY  = 3.40,  // OREG, output buffer, trace
  parameter realtime RETURN_DELAY  = 1.35,  // trace and input buffer, to the DELAYG
  parameter realtime CLOCK_TO_DATA = 3.0,   // tCO
  parameter realtime DATA_HOLD     = 1.3,   // tDOH
  parameter realtime LOW_Z         = 1.3,   // tCLZ
  parameter realtime HIGH_Z        = 3.0,   // tCHZ
  parameter realtime SETUP         = 1.4,   // tS
  parameter realtime HOLD          = 0.4    // tH
) (
  input  logic [20:0] address,
  inout  wire  [71:0] data,
  input  logic chip_enable_n,
  input  logic write_enable_n,
  input  logic advance_load,
  input  logic output_enable_n,
  input  logic clock_enable_n,
  input  logic [1:0] clock,
  input  logic [7:0] byte_write_n,
  input  logic [71:0] fpga_driving,  // our output enables, for the contention check
  input  logic quiet                 // no timing complaints (around an sram reset)
);

  int errors = 0;
  int words_written = 0;
  int words_read = 0;

  // Timing complaints are held back for a few cycles after a reset of our side.
  int quiet_edges = 0;
  always @(posedge clock_at[0]) quiet_edges = quiet ? 4 : (quiet_edges > 0 ? quiet_edges - 1 : 0);

  task automatic error(input string what);
    if (quiet || quiet_edges > 0) return;
    errors++;
    if (errors < 20) $display("SRAM %0t %s", $time, what);
  endtask

  // what the SRAM pins see
  logic [20:0] address_at;
  logic [71:0] data_at;
  logic chip_enable_n_at, write_enable_n_at, advance_load_at, output_enable_n_at, clock_enable_n_at;
  logic [7:0] byte_write_n_at;
  logic [1:0] clock_at;

  always @(address)         address_at         <= #(SIGNAL_DELAY) address;
  always @(data)            data_at            <= #(SIGNAL_DELAY) data;
  always @(chip_enable_n)   chip_enable_n_at   <= #(SIGNAL_DELAY) chip_enable_n;
  always @(write_enable_n)  write_enable_n_at  <= #(SIGNAL_DELAY) write_enable_n;
  always @(advance_load)    advance_load_at    <= #(SIGNAL_DELAY) advance_load;
  always @(output_enable_n) output_enable_n_at <= #(SIGNAL_DELAY) output_enable_n;
  always @(clock_enable_n)  clock_enable_n_at  <= #(SIGNAL_DELAY) clock_enable_n;
  always @(byte_write_n)    byte_write_n_at    <= #(SIGNAL_DELAY) byte_write_n;
  always @(clock)           clock_at           <= #(CLOCK_DELAY) clock;

  // memory, one 72-bit word per address across both parts
  logic [71:0] memory [logic [20:0]];

  // the last two operations, taken at the last two edges
  typedef struct {
    bit valid;
    bit write;
    logic [20:0] address;
  } operation_t;

  operation_t previous, older;
  realtime last_data_change;
  realtime last_edge;

  always @(data_at) last_data_change = $realtime;

  // data driven back, in our pins' time
  logic [71:0] drive_value;
  logic        drive_enable;
  int          drive_owner = 0;
  assign data = drive_enable ? drive_value : 72'bz;

  initial begin
    drive_enable = 1'b0;
    previous.valid = 0;
    older.valid = 0;
  end

  // Keep the parts' clocks together.
  always @(clock)
    if (clock[0] !== clock[1]) error("the two SRAM clocks differ");

  always @(posedge clock_at[0]) begin
    automatic operation_t now;
    automatic realtime edge_time;
    edge_time = $realtime;

    // write data of the operation two edges back, held around this edge
    if (older.valid && older.write) begin
      if (edge_time - last_data_change < SETUP)
        error($sformatf("write data setup %0.2f ns", edge_time - last_data_change));
      if (^data_at === 1'bx) error("write data unknown at the SRAM");
      memory[older.address] = data_at;
      words_written++;
      fork
        begin
          automatic logic [71:0] held = data_at;
          #(HOLD);
          if (data_at !== held) error("write data hold");
        end
      join_none
    end

    // read data of the previous operation: low-Z, valid, held, high-Z
    if (previous.valid && !previous.write) begin
      automatic logic [71:0] value;
      automatic int owner;
      value = memory.exists(previous.address) ? memory[previous.address] : {$urandom, $urandom, 8'($urandom)};
      words_read++;
      owner = ++drive_owner;
      fork
        begin
          #(LOW_Z + RETURN_DELAY);
          if (output_enable_n_at === 1'b0) begin
            drive_enable = 1'b1;
            drive_value = 72'bx;
          end
          #(CLOCK_TO_DATA - LOW_Z);
          if (drive_owner == owner) drive_value = value;
        end
        begin
          #(7.5 + DATA_HOLD + RETURN_DELAY);
          if (drive_owner == owner) drive_value = 72'bx;
          #(HIGH_Z - DATA_HOLD);
          if (drive_owner == owner) drive_enable = 1'b0;
        end
      join_none
    end

    // this edge_time's operation
    now.valid = 0;
    if (clock_enable_n_at !== 1'b0) error("clock enable not asserted");
    if (advance_load_at !== 1'b0) error("burst advance used");
    if (chip_enable_n_at === 1'b0) begin
      now.valid = 1;
      now.write = write_enable_n_at === 1'b0;
      now.address = address_at;
      if (^address_at === 1'bx || write_enable_n_at === 1'bx) error("unknown address or control");
      if (now.write && byte_write_n_at !== 8'h00) error("partial byte write");
      if (edge_time - last_edge < 7.4 && last_edge > 0) error("SRAM clock period short");
    end else if (chip_enable_n_at !== 1'b1) error("unknown chip enable");
    older = previous;
    previous = now;
    last_edge = edge_time;
  end

  // Our drivers and the SRAM's must never overlap, at either end of the traces.
  realtime fpga_on, fpga_off;
  initial begin
    fpga_on = -100.0;
    fpga_off = -100.0;
  end
  always @(fpga_driving[0]) begin
    if (fpga_driving[0]) fpga_on = $realtime; else fpga_off = $realtime;
    if (fpga_driving[0] && drive_enable) error("bus contention: our drivers on while the SRAM drives");
  end
  always @(posedge drive_enable)
    if (fpga_driving[0] || $realtime - fpga_off < SIGNAL_DELAY + RETURN_DELAY)
      error("bus contention: SRAM drives while our write data is on the bus");

  task automatic flip(input logic [20:0] word_address, input logic [71:0] mask);
    memory[word_address] ^= mask;
  endtask

  function automatic bit has(input logic [20:0] word_address);
    return memory.exists(word_address);
  endfunction

  function automatic logic [71:0] peek(input logic [20:0] word_address);
    return memory[word_address];
  endfunction

endmodule
