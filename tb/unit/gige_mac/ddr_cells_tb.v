// Testbench of the IDDRX1F and ODDRX1F models: a byte stream out through ODDRX1F
// and back through IDDRX1F, both edges
`timescale 1ns / 1ps
module ddr_cells_tb;
  reg clk = 0;
  always #4 clk = !clk;

  reg d0 = 0, d1 = 0;
  wire q, q0, q1;
  reg delayed_clk = 0;
  initial begin
    #2;
    forever #4 delayed_clk = !delayed_clk;
  end

  ODDRX1F out_register (.SCLK(clk), .RST(1'b0), .D0(d0), .D1(d1), .Q(q));
  IDDRX1F in_register (.D(q), .SCLK(delayed_clk), .RST(1'b0), .Q0(q0), .Q1(q1));

  integer passed = 0, failed = 0, cycle, step;
  reg [1:0] sent [0:63];

  initial begin
    for (step = 0; step < 64; step = step + 1) begin
      @(negedge clk);
      d0 = $random;
      d1 = $random;
      sent[step] = {d1, d0};
    end
  end

  // pair (D0, D1) set before rising edge n leaves the IDDRX1F as (Q0, Q1) after delayed edge n + 1
  initial begin
    @(negedge clk);
    for (cycle = 0; cycle < 60; cycle = cycle + 1) begin
      @(posedge delayed_clk);
      #1;
      if (cycle >= 1) begin
        if ({q1, q0} === sent[cycle - 1]) passed = passed + 1;
        else begin
          failed = failed + 1;
          $display("FAIL cycle %0d: got %b, sent %b", cycle, {q1, q0}, sent[cycle - 1]);
        end
      end
    end
    $display("ddr cells: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "DDR cell models failed");
    $finish;
  end
endmodule
