// Unit bench of kva_sincos against model vectors {phase, cos, sin}
module tb_kva_sincos;
  logic clk = 1'b0;
  logic [31:0] phase;
  logic [31:0] cos_value;
  logic [31:0] sin_value;
  logic [95:0] vectors [0:262143];

  always #1 clk = ~clk;

  kva_sincos dut (.clk(clk), .phase(phase), .cos_value(cos_value), .sin_value(sin_value));

  function automatic void drive(input int n);
    phase = vectors[n][95:64];
  endfunction

  function automatic void check(input int n);
    if ({cos_value, sin_value} !== vectors[n][63:0]) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH %0d phase=%08h got %08h %08h expected %016h", n, vectors[n][95:64], cos_value, sin_value, vectors[n][63:0]);
      end
    end
  endfunction

  `include "tb_pipe.svh"

  initial run_vectors(6);
endmodule
