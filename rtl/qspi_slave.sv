// QSPI register slave, mode 0, four lines, oversampled by the core clock.
// A transaction is an opcode (0x02 write, 0x03 read), a 16-bit register
// address and then 32-bit registers with the address counting up. Reads have
// four dummy cycles, during which the first register is fetched; each later
// register is fetched while the one before it is shifted out.
module qspi_slave (
  input  logic clk,
  input  logic reset,

  input  logic sck,
  input  logic cs_n,
  input  logic [3:0] io_in,
  output logic [3:0] io_out,
  output logic [3:0] io_oe,

  // register bus
  output logic write_valid,
  output logic [15:0] write_address,
  output logic [31:0] write_data,
  output logic read_request,
  output logic [15:0] read_address,
  input  logic read_valid,
  input  logic [31:0] read_data
);

  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [7:0] OPCODE_READ  = 8'h03;
  localparam int DUMMY_CYCLES = 4;

  // pin synchronizers
  (* async_reg = "true" *) logic [1:0] sck_sync, cs_sync;
  (* async_reg = "true" *) logic [3:0] io_meta, io_sync;
  logic sck_previous;

  always_ff @(posedge clk) begin
    sck_sync     <= {sck_sync[0], sck};
    cs_sync      <= {cs_sync[0], cs_n};
    io_meta      <= io_in;
    io_sync      <= io_meta;
    sck_previous <= sck_sync[1];
  end

  // A transaction counts only from a CS_N fall seen after reset, so one that
  // was under way when the reset ended is ignored to its end.
  logic armed, selected, rising;
  assign selected = !cs_sync[1] && armed;
  assign rising   = selected && sck_sync[1] && !sck_previous;

  always_ff @(posedge clk)
    if (reset)
      armed <= 1'b0;
    else if (cs_sync[1])
      armed <= 1'b1;

  typedef enum logic [2:0] {
    OPCODE, ADDRESS, WRITE_DATA, DUMMY, READ_DATA, IGNORE
  } state_t;

  state_t state;
  logic [3:0] count;
  logic [7:0] opcode;
  logic [15:0] address;
  logic [27:0] shift_in;
  logic [31:0] shift_out, next_register;

  // Outputs change two or three core cycles after the rising edge that the
  // host sampled, near the falling edge. Waiting for the falling edge itself
  // would leave too little setup time at 12.5 MHz.
  always_ff @(posedge clk)
    if (reset || !selected) begin
      state        <= OPCODE;
      count        <= '0;
      opcode       <= '0;
      address      <= '0;
      shift_in     <= '0;
      shift_out    <= '0;
      io_oe        <= '0;
      write_valid  <= 1'b0;
      read_request <= 1'b0;
    end else begin
      write_valid  <= 1'b0;
      read_request <= 1'b0;

      // The register block answers within 8 core cycles. The first register
      // has four SCK cycles (24 core cycles at 12.5 MHz) before it is launched
      // and each later one eight.
      if (read_valid)
        next_register <= read_data;

      if (rising)
        case (state)
          OPCODE: begin
            opcode <= {opcode[3:0], io_sync};
            count  <= count + 1'b1;
            if (count == 4'd1) begin
              count <= '0;
              state <= ADDRESS;
            end
          end

          ADDRESS: begin
            address <= {address[11:0], io_sync};
            count   <= count + 1'b1;
            if (count == 4'd3) begin
              count <= '0;
              if (opcode == OPCODE_WRITE)
                state <= WRITE_DATA;
              else if (opcode == OPCODE_READ) begin
                state        <= DUMMY;
                read_request <= 1'b1;
                read_address <= {address[11:0], io_sync};
              end else
                state <= IGNORE;
            end
          end

          WRITE_DATA: begin
            shift_in <= {shift_in[23:0], io_sync};
            count    <= count + 1'b1;
            if (count == 4'd7) begin
              count         <= '0;
              write_valid   <= 1'b1;
              write_address <= address;
              write_data    <= {shift_in[27:0], io_sync};
              address       <= address + 1'b1;
            end
          end

          DUMMY: begin
            count <= count + 1'b1;
            if (count == 4'(DUMMY_CYCLES - 1)) begin
              count        <= '0;
              state        <= READ_DATA;
              io_oe        <= '1;
              shift_out    <= next_register;
              read_request <= 1'b1;
              read_address <= address + 1'b1;
              address      <= address + 1'b1;
            end
          end

          READ_DATA: begin
            shift_out <= {shift_out[27:0], 4'h0};
            count     <= count + 1'b1;
            if (count == 4'd7) begin
              count        <= '0;
              shift_out    <= next_register;
              read_request <= 1'b1;
              read_address <= address + 1'b1;
              address      <= address + 1'b1;
            end
          end

          default: ;
        endcase
    end

  assign io_out = shift_out[31:28];

endmodule
