// Unit bench of kva_fp8_dot32 against model vectors {coef, basis, k}
module tb_kva_fp8_dot32;
  logic clk = 1'b0;
  logic [255:0] coef;
  logic [255:0] basis;
  logic [31:0] k;
  logic [543:0] vectors [0:65535];

  always #1 clk = ~clk;

  kva_fp8_dot32 dut (.clk(clk), .coef(coef), .basis(basis), .k(k));

  function automatic void drive(input int n);
    coef = vectors[n][543:288];
    basis = vectors[n][287:32];
  endfunction

  function automatic void check(input int n);
    if (k !== vectors[n][31:0]) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH %0d got %08h expected %08h", n, k, vectors[n][31:0]);
      end
    end
  endfunction

  `include "tb_pipe.svh"

  initial run_vectors(3);
endmodule
