// Unit bench of kva_fp32_add against model vectors {a, b, sum}
module tb_kva_fp32_add;
  logic clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;
  logic [95:0] vectors [0:262143];

  always #1 clk = ~clk;

  kva_fp32_add dut (.clk(clk), .a(a), .b(b), .sum(sum));

  function automatic void drive(input int n);
    a = vectors[n][95:64];
    b = vectors[n][63:32];
  endfunction

  function automatic void check(input int n);
    if (sum !== vectors[n][31:0]) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH %0d a=%08h b=%08h got %08h expected %08h", n, vectors[n][95:64], vectors[n][63:32], sum, vectors[n][31:0]);
      end
    end
  endfunction

  `include "tb_pipe.svh"

  initial run_vectors(3);
endmodule
