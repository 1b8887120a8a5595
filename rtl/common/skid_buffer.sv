// Valid/ready register slice with a registered ready
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;

  assign in_ready = !spare_valid && !reset;
  assign accept   = in_valid && in_ready;

  always_ff @(posedge clk)
    if (reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      if (spare_valid) begin
        out_valid   <= 1'b1;
        out_data    <= spare_data;
        spare_valid <= 1'b0;
      end else begin
        out_valid <= accept;
        out_data  <= in_data;
      end
    end else if (accept) begin
      spare_valid <= 1'b1;
      spare_data  <= in_data;
    end

endmodule
