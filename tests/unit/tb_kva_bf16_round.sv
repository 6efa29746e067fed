// Unit bench of kva_bf16_round against model vectors {value, rounded}
module tb_kva_bf16_round;
  logic clk = 1'b0;
  logic [31:0] value;
  logic [15:0] rounded;
  logic [47:0] vectors [0:262143];

  always #1 clk = ~clk;

  kva_bf16_round dut (.value(value), .rounded(rounded));

  function automatic void drive(input int n);
    value = vectors[n][47:16];
  endfunction

  function automatic void check(input int n);
    if (rounded !== vectors[n][15:0]) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH %0d value=%08h got %04h expected %04h", n, vectors[n][47:16], rounded, vectors[n][15:0]);
      end
    end
  endfunction

  `include "tb_pipe.svh"

  initial run_vectors(1);
endmodule
