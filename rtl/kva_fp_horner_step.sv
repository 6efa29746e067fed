// Two-stage Horner step of the exponential: term_out = COEFFICIENT + floor(f x term_in / 2^24)
module kva_fp_horner_step #(
  parameter int TERM_IN_BITS = 24,
  parameter int TERM_OUT_BITS = 24,
  parameter logic [TERM_OUT_BITS-1:0] COEFFICIENT = '0
) (
  input  logic                     clk,
  input  logic [23:0]              fraction,
  input  logic [TERM_IN_BITS-1:0]  term_in,
  output logic [TERM_OUT_BITS-1:0] term_out
);

  // stage 1: products with the three bytes of the fraction
  logic [TERM_IN_BITS+7:0] high_product;
  logic [TERM_IN_BITS+7:0] middle_product;
  logic [TERM_IN_BITS+7:0] low_product;

  always_ff @(posedge clk) begin
    high_product <= fraction[23:16] * term_in;
    middle_product <= fraction[15:8] * term_in;
    low_product <= fraction[7:0] * term_in;
  end

  // stage 2: sum with the coefficient
  logic [TERM_OUT_BITS+23:0] total;

  assign total = {high_product, 16'd0} + {middle_product, 8'd0} + (TERM_OUT_BITS+24)'(low_product) + {COEFFICIENT, 24'd0};

  always_ff @(posedge clk) begin
    term_out <= total[TERM_OUT_BITS+23:24];
  end

endmodule
