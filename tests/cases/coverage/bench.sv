// Steps the design through selects +first to +last
module case_bench;

  logic       clock = 1'b0;
  logic [1:0] select;
  logic [7:0] value;
  logic [1:0] returned, assigned;
  int         first;
  int         last;

  case_design unit (.clock, .select, .value);
  case_returns table_unit (.select, .returned, .assigned);

  initial begin
    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("last=%d", last)) last = 3;
    for (int step = first; step <= last; step++) begin
      select = 2'(step);
      #1 clock = 1'b1;
      #1 clock = 1'b0;
    end
    $finish;
  end

endmodule
