// Flip-flops with a control set each, for the control-set check of flow/floorplan.py. Every stage
// register has a synchronous clear of its own, which synthesis maps to the flip-flop's LSR, so
// the 32 registers need 32 logic tiles whatever their region's flip-flop sites.
module control_sets (
  input  logic       clk,
  input  logic       enable,
  input  logic [4:0] select,
  input  logic       d,
  output logic       q
);

  logic [31:0] stage;

  always_ff @(posedge clk)
    for (int i = 0; i < 32; i++)
      if (select == 5'(i)) stage[i] <= 1'b0;
      else if (enable) stage[i] <= d ^ stage[(i + 1) % 32];

  always_ff @(posedge clk) q <= ^stage;

endmodule
