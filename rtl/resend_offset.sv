// Store offset of packet k of an event, k x stride by shift and add
module resend_offset
  import evb_pkg::*;
#(
  parameter int PACKET_W = 7
) (
  input  logic clk,
  input  logic start,
  input  logic [PACKET_W-1:0] packet,
  input  logic [8:0] stride,
  output logic busy,
  output logic [STORE_ADDR_W-1:0] offset
);

  logic [PACKET_W-1:0] multiplier;
  logic [STORE_ADDR_W-1:0] addend;

  assign busy = multiplier != '0;

  always_ff @(posedge clk)
    if (start) begin
      multiplier <= packet;
      addend     <= STORE_ADDR_W'(stride);
      offset     <= '0;
    end else if (busy) begin
      if (multiplier[0])
        offset <= offset + addend;
      multiplier <= multiplier >> 1;
      addend     <= addend << 1;
    end

endmodule
