// The same table as a function that returns from each case item and as one that assigns
module case_returns (
  input  logic [1:0] select,
  output logic [1:0] returned,
  output logic [1:0] assigned
);

  function automatic logic [1:0] by_return(input logic [1:0] code);
    case (code)
      2'd0:    return 2'd3;
      2'd1:    return 2'd2;
      default: return 2'd1;
    endcase
  endfunction

  function automatic logic [1:0] by_assignment(input logic [1:0] code);
    logic [1:0] result;
    case (code)
      2'd0:    result = 2'd3;
      2'd1:    result = 2'd2;
      default: result = 2'd1;
    endcase
    return result;
  endfunction

  assign returned = by_return(select);
  assign assigned = by_assignment(select);

endmodule
