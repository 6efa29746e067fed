// Unit bench of kva_fp4_decode against model vectors {code, scale, value}
module tb_kva_fp4_decode;
  logic clk = 1'b0;
  logic [3:0] code;
  logic [7:0] scale;
  logic [31:0] value;
  logic [43:0] vectors [0:65535];

  always #1 clk = ~clk;

  kva_fp4_decode dut (.code(code), .scale(scale), .value(value));

  function automatic void drive(input int n);
    code = vectors[n][43:40];
    scale = vectors[n][39:32];
  endfunction

  function automatic void check(input int n);
    if (value !== vectors[n][31:0]) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH %0d code=%h scale=%02h got %08h expected %08h", n, vectors[n][43:40], vectors[n][39:32], value, vectors[n][31:0]);
      end
    end
  endfunction

  `include "tb_pipe.svh"

  initial run_vectors(1);
endmodule
