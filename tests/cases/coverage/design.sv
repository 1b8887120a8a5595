// Small design for the coverage checker's tests
module case_design (
  input  logic       clock,
  input  logic [1:0] select,
  output logic [7:0] value
);

  always_ff @(posedge clock) begin
    case (select)
      2'd0:    value <= 8'd1;
      2'd1:    value <= value + 8'd1;
      2'd2:    value <= value << 1;
      default: value <= '0;
    endcase
  end

endmodule
