// Register pair for the hold check of tools/pnr_summary.py. With HAZARD set, the launch register
// runs on a copy of the clock taken through eight LUT inverters and the capture register on the
// clock itself. nextpnr-ecp5 0.11.1 times that copy as arriving 1.7 ns ahead of the clock, so the
// direct path between the two registers misses hold. Without HAZARD both run on the clock.
module hold_hazard #(
  parameter bit HAZARD = 1'b1
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [8:0] delayed_clock;
  logic launch_clock, launched;

  // instantiated LUTs, which synthesis keeps, where inferred inverters would cancel
  assign delayed_clock[0] = clk;
  for (genvar i = 0; i < 8; i++) begin : g_delay
    LUT4 #(.INIT(16'h5555)) inverter (.A(delayed_clock[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delayed_clock[i+1]));
  end

  assign launch_clock = HAZARD ? delayed_clock[8] : clk;

  always_ff @(posedge launch_clock) launched <= d;
  always_ff @(posedge clk) q <= launched;

endmodule

(* blackbox *) module LUT4 #(parameter logic [15:0] INIT = 16'h0000) (input A, B, C, D, output Z); endmodule
