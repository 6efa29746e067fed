// FP32 to BF16 with rounding to nearest even, zero and subnormal inputs as signed zero,
// and saturation to the largest finite value
module kva_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic [16:0] sum;
  logic        round_up;

  assign round_up = value[15] & ((|value[14:0]) | value[16]);
  assign sum = 17'(value[31:16]) + 17'(round_up);

  always_comb begin
    if (value[30:23] == 8'd0) begin
      rounded = {value[31], 15'd0};
    end else if (sum[14:7] == 8'hFF) begin
      rounded = {value[31], 15'h7F7F};
    end else begin
      rounded = sum[15:0];
    end
  end

endmodule
