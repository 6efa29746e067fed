// E2M1 value with its E8M0 row scale as an FP32 word, flushed and saturated to 1.5 x 2^127
module kva_fp4_decode (
  input  logic [3:0]  code,
  input  logic [7:0]  scale,
  output logic [31:0] value
);

  logic       sign;
  logic [1:0] exponent_code;
  logic [9:0] exponent;

  assign sign = code[3];
  assign exponent_code = code[2:1];
  assign exponent = (exponent_code == 2'd0) ? (10'(scale) - 10'd1) : (10'(scale) + 10'(exponent_code) - 10'd1);

  always_comb begin
    if (scale == 8'hFF) begin
      value = 32'd0;
    end else if (code[2:0] == 3'd0 || exponent == 10'd0 || exponent[9]) begin
      value = {sign, 31'd0};
    end else if (exponent >= 10'd255) begin
      value = {sign, 31'h7F400000};
    end else begin
      value = {sign, exponent[7:0], (exponent_code != 2'd0) & code[0], 22'd0};
    end
  end

endmodule
