// Unit bench of kva_exp against model vectors {x, result}
module tb_kva_exp;
  logic clk = 1'b0;
  logic [31:0] x;
  logic [31:0] result;
  logic [63:0] vectors [0:262143];

  always #1 clk = ~clk;

  kva_exp dut (.clk(clk), .x(x), .result(result));

  function automatic void drive(input int n);
    x = vectors[n][63:32];
  endfunction

  function automatic void check(input int n);
    if (result !== vectors[n][31:0]) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH %0d x=%08h got %08h expected %08h", n, vectors[n][63:32], result, vectors[n][31:0]);
      end
    end
  endfunction

  `include "tb_pipe.svh"

  initial run_vectors(12);
endmodule
