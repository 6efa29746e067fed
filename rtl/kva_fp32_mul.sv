// FP32 multiplier for operands whose second factor has at most B_BITS significant bits.
// The first stage forms the significand product as two partial products over the halves of
// b's significand, and the second stage adds them, normalizes, rounds to nearest even and
// applies flush-to-zero and saturation. Exponent field 0 reads as zero.
module kva_fp32_mul #(
  parameter int B_BITS = 24
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  localparam int LOW_BITS = B_BITS / 2;
  localparam int HIGH_BITS = B_BITS - LOW_BITS;
  localparam int WIDTH = 24 + B_BITS;

  // operands
  logic        a_zero;
  logic        b_zero;
  logic [23:0] a_significand;
  logic [B_BITS-1:0] b_significand;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:24-B_BITS]};

  // stage 1: partial products and exponent
  logic [24+HIGH_BITS-1:0] high_product;
  logic [24+LOW_BITS-1:0]  low_product;
  logic signed [9:0]       exponent_base;
  logic                    sign;
  logic                    zero;

  always_ff @(posedge clk) begin
    high_product <= a_significand * b_significand[B_BITS-1:LOW_BITS];
    low_product <= a_significand * b_significand[LOW_BITS-1:0];
    exponent_base <= 10'(a[30:23]) + 10'(b[30:23]) - 10'd127;
    sign <= a[31] ^ b[31];
    zero <= a_zero | b_zero;
  end

  // stage 2: sum, normalize and round
  logic [WIDTH+1:0] full;
  logic             top;
  logic [23:0]      kept;
  logic             guard;
  logic             sticky;
  logic             round_up;
  logic [24:0]      rounded;
  logic signed [9:0] exponent;

  assign full = {({high_product, {LOW_BITS{1'b0}}} + WIDTH'(low_product)), 2'b00};
  assign top = full[WIDTH+1];
  assign kept = top ? full[WIDTH+1:WIDTH-22] : full[WIDTH:WIDTH-23];
  assign guard = top ? full[WIDTH-23] : full[WIDTH-24];
  assign sticky = top ? (|full[WIDTH-24:0]) : (|full[WIDTH-25:0]);
  assign round_up = guard & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + 25'(round_up);
  assign exponent = exponent_base + 10'(top) + 10'(rounded[24]);

  always_ff @(posedge clk) begin
    if (zero || exponent <= 10'sd0) begin
      product <= {sign, 31'd0};
    end else if (exponent >= 10'sd255) begin
      product <= {sign, 31'h7F7FFFFF};
    end else begin
      product <= {sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
