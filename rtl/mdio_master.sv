// MDIO master for clause 22 frames: 32 preamble ones, start, opcode, PHY and
// register address, turnaround and 16 data bits. MDIO changes while MDC is low
// and is sampled at the rising edge, where the PHY also samples ours.
module mdio_master #(
  parameter int HALF_PERIOD = 15           // core cycles per MDC half period, 2.5 MHz at 75 MHz
) (
  input  logic clk,
  input  logic reset,

  input  logic start,
  input  logic read,                       // 0 write, 1 read
  input  logic [4:0] phy,
  input  logic [4:0] register,
  input  logic [15:0] write_data,
  output logic busy,
  output logic [15:0] read_data,

  output logic mdc,
  input  logic mdio_in,
  output logic mdio_out,
  output logic mdio_oe
);

  localparam int FRAME_BITS = 64;
  localparam int DRIVEN_READ_BITS = 46;    // preamble to register address

  (* async_reg = "true" *) logic [1:0] mdio_sync;
  always_ff @(posedge clk)
    mdio_sync <= {mdio_sync[0], mdio_in};

  logic [$clog2(HALF_PERIOD)-1:0] divider;
  logic [6:0] bit_index;
  logic [63:0] frame;
  logic reading;

  always_ff @(posedge clk)
    if (reset) begin
      busy      <= 1'b0;
      read_data <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
      divider   <= '0;
      bit_index <= '0;
      frame     <= '0;
      reading   <= 1'b0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        reading   <= read;
        frame     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                      read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
        divider   <= '0;
        bit_index <= '0;
      end
    end else begin
      divider <= divider + 1'b1;
      if (divider == ($clog2(HALF_PERIOD))'(HALF_PERIOD - 1)) begin
        divider <= '0;
        if (!mdc) begin
          // rising edge: sample, then the bit is over at the next falling edge
          mdc <= 1'b1;
          if (reading && bit_index > 7'(DRIVEN_READ_BITS + 2))
            read_data <= {read_data[14:0], mdio_sync[1]};
        end else begin
          mdc <= 1'b0;
          if (bit_index == 7'(FRAME_BITS)) begin
            busy    <= 1'b0;
            mdio_oe <= 1'b0;
          end
        end
      end

      // next bit at the start of each low phase
      if (divider == '0 && !mdc) begin
        if (bit_index == 7'(FRAME_BITS)) begin
          mdio_oe <= 1'b0;
        end else begin
          mdio_out  <= frame[63];
          mdio_oe   <= !(reading && bit_index >= 7'(DRIVEN_READ_BITS));
          frame     <= {frame[62:0], 1'b1};
          bit_index <= bit_index + 1'b1;
        end
      end
    end

endmodule
