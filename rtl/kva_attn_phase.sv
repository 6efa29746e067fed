// Rotary phase (position x frequency) mod 2^32 in two stages: three 16-bit partial products,
// then their sum
module kva_attn_phase (
  input  logic        clk,
  input  logic [31:0] position,
  input  logic [31:0] frequency,
  output logic [31:0] phase
);

  logic [31:0] low_product;
  logic [15:0] cross_product_a;
  logic [15:0] cross_product_b;

  always_ff @(posedge clk) begin
    low_product <= position[15:0] * frequency[15:0];
    cross_product_a <= position[15:0] * frequency[31:16];
    cross_product_b <= position[31:16] * frequency[15:0];
  end

  always_ff @(posedge clk) begin
    phase <= low_product + {cross_product_a + cross_product_b, 16'd0};
  end

endmodule
