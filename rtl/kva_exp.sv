// Exponential e^x of an FP32 input x <= 0, with a positive input taken as 0, fully pipelined.
// We form y = x log2(e) as an FP32 product, split -|y| into an integer n and a 24-bit
// fraction f, evaluate 2^f by a fifth-order polynomial with Horner's rule in fixed point
// (27 fraction bits), and return the polynomial's 23 fraction bits with the exponent n.
// Results below 2^-126 flush to +0.0.
module kva_exp (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [31:0] result
);

  // polynomial coefficients in units of 2^-27
  localparam logic [26:0] C1 = 27'd93033350;
  localparam logic [25:0] C2 = 26'd32232764;
  localparam logic [23:0] C3 = 24'd7494171;
  localparam logic [20:0] C4 = 21'd1204386;
  localparam logic [17:0] C5 = 18'd253040;
  localparam logic [31:0] LOG2E = 32'h3FB8AA3B;

  // stages 1 and 2: y = x log2(e)
  logic [31:0] y;

  kva_fp32_mul #(.B_BITS(24)) u_scale (
    .clk(clk),
    .a(x),
    .b(LOG2E),
    .product(y)
  );

  // fixed point split of -|y|
  logic        negative;
  logic [23:0] significand;
  logic [8:0]  shift;
  logic [30:0] magnitude;
  logic [6:0]  whole;
  logic [23:0] fraction;
  logic [7:0]  exponent;
  logic        underflow;

  assign negative = y[31] && (y[30:23] != 8'd0);
  assign significand = negative ? {1'b1, y[22:0]} : 24'd0;
  assign shift = 9'(y[30:23]) - 9'd126;
  assign magnitude = shift[8] ? 31'(significand >> (9'd0 - shift)) : (31'(significand) << shift[2:0]);
  assign whole = magnitude[30:24];
  assign fraction = 24'd0 - magnitude[23:0];
  assign exponent = 8'd127 - 8'(whole) - 8'(fraction != 24'd0);
  assign underflow = negative && ((!shift[8] && shift[7:3] != 5'd0) || (8'(whole) + 8'(fraction != 24'd0) >= 8'd127));

  // stage 3
  logic [23:0] fraction3;
  logic [7:0]  exponent3;
  logic        underflow3;

  always_ff @(posedge clk) begin
    fraction3 <= fraction;
    exponent3 <= exponent;
    underflow3 <= underflow;
  end

  // stage 4: first step, a product with a constant
  logic [41:0] first_product;
  logic [20:0] term4;
  logic [23:0] fraction4;
  logic [7:0]  exponent4;
  logic        underflow4;

  assign first_product = fraction3 * C5;

  always_ff @(posedge clk) begin
    term4 <= C4 + first_product[41:24];
    fraction4 <= fraction3;
    exponent4 <= exponent3;
    underflow4 <= underflow3;
  end

  // stages 5 to 10: three more steps
  logic [23:0] term6;
  logic [25:0] term8;
  logic [26:0] term10;
  logic [23:0] fraction6;
  logic [23:0] fraction8;
  logic [23:0] fraction10;
  logic [23:0] fraction_pipe [5:10];
  logic [7:0]  exponent_pipe [5:11];
  logic        underflow_pipe [5:11];

  kva_fp_horner_step #(.TERM_IN_BITS(21), .TERM_OUT_BITS(24), .COEFFICIENT(C3)) u_step3 (
    .clk(clk),
    .fraction(fraction4),
    .term_in(term4),
    .term_out(term6)
  );

  kva_fp_horner_step #(.TERM_IN_BITS(24), .TERM_OUT_BITS(26), .COEFFICIENT(C2)) u_step2 (
    .clk(clk),
    .fraction(fraction6),
    .term_in(term6),
    .term_out(term8)
  );

  kva_fp_horner_step #(.TERM_IN_BITS(26), .TERM_OUT_BITS(27), .COEFFICIENT(C1)) u_step1 (
    .clk(clk),
    .fraction(fraction8),
    .term_in(term8),
    .term_out(term10)
  );

  always_ff @(posedge clk) begin
    fraction_pipe[5] <= fraction4;
    exponent_pipe[5] <= exponent4;
    underflow_pipe[5] <= underflow4;
    for (int s = 6; s <= 11; s++) begin
      exponent_pipe[s] <= exponent_pipe[s-1];
      underflow_pipe[s] <= underflow_pipe[s-1];
    end
    for (int s = 6; s <= 10; s++) begin
      fraction_pipe[s] <= fraction_pipe[s-1];
    end
  end

  assign fraction6 = fraction_pipe[6];
  assign fraction8 = fraction_pipe[8];
  assign fraction10 = fraction_pipe[10];

  // stage 11: last step's products
  logic [34:0] high_product;
  logic [34:0] middle_product;
  logic [34:0] low_product;

  always_ff @(posedge clk) begin
    high_product <= fraction10[23:16] * term10;
    middle_product <= fraction10[15:8] * term10;
    low_product <= fraction10[7:0] * term10;
  end

  // stage 12: 1 + f x term rounded to 23 fraction bits, with the exponent
  logic [51:0] total;

  assign total = {high_product, 16'd0} + {middle_product, 8'd0} + 52'(low_product) + 52'(1 << 27);

  always_ff @(posedge clk) begin
    if (underflow_pipe[11]) begin
      result <= 32'd0;
    end else begin
      result <= {1'b0, exponent_pipe[11], total[50:28]};
    end
  end

endmodule
