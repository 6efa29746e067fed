// Correctly rounded FP32 reciprocal by restoring division, one quotient bit a cycle.
// A start pulse takes the divisor, 24 cycles of division follow, and done pulses with the
// rounded result, which holds until the next start. 1/(+-0) gives +-FLT_MAX and results
// below 2^-126 flush to zero.
module kva_fp32_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] x,
  output logic        done,
  output logic [31:0] result
);

  // control
  logic       busy;
  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= busy && (count == 5'd24);
      if (start) begin
        busy <= 1'b1;
        count <= 5'd0;
      end else if (busy) begin
        busy <= (count != 5'd24);
        count <= count + 5'd1;
      end
    end
  end

  // divisor and remainder
  logic        sign;
  logic [7:0]  exponent;
  logic        exact;
  logic        divisor_zero;
  logic [23:0] divisor;
  logic [24:0] remainder;
  logic [23:0] quotient;
  logic [24:0] doubled;
  logic [25:0] difference;

  assign doubled = {remainder[23:0], 1'b0};
  assign difference = {1'b0, doubled} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if (start) begin
      sign <= x[31];
      exponent <= x[30:23];
      exact <= (x[22:0] == 23'd0);
      divisor_zero <= (x[30:23] == 8'd0);
      divisor <= {1'b1, x[22:0]};
      remainder <= 25'(24'h800000 - {1'b0, x[22:0]});
      quotient <= 24'd0;
    end else if (busy && count != 5'd24) begin
      remainder <= difference[25] ? doubled : difference[24:0];
      quotient <= {quotient[22:0], ~difference[25]};
    end
  end

  // rounding and packing
  logic [23:0] half;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  biased;

  assign half = {1'b1, quotient[23:1]};
  assign round_up = quotient[0] & ((remainder != 25'd0) | half[0]);
  assign rounded = {1'b0, half} + 25'(round_up);
  assign biased = exact ? (10'd254 - 10'(exponent)) : (10'd253 - 10'(exponent) + 10'(rounded[24]));

  always_ff @(posedge clk) begin
    if (busy && count == 5'd24) begin
      if (divisor_zero) begin
        result <= {sign, 31'h7F7FFFFF};
      end else if (biased == 10'd0 || biased[9]) begin
        result <= {sign, 31'd0};
      end else if (exact) begin
        result <= {sign, biased[7:0], 23'd0};
      end else begin
        result <= {sign, biased[7:0], rounded[22:0]};
      end
    end
  end

endmodule
