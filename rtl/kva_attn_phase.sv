// Rotary phase (position x frequency) mod 2^32 in two stages: two partial products over the
// halves of the frequency, then their sum
module kva_attn_phase (
  input  logic        clk,
  input  logic [31:0] position,
  input  logic [31:0] frequency,
  output logic [31:0] phase
);

  logic [31:0] low_product;
  logic [15:0] high_product;

  always_ff @(posedge clk) begin
    low_product <= position * {16'd0, frequency[15:0]};
    high_product <= position[15:0] * frequency[31:16];
  end

  always_ff @(posedge clk) begin
    phase <= low_product + {high_product, 16'd0};
  end

endmodule
