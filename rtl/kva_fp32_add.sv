// FP32 adder in three stages. The first orders the operands by magnitude, the second
// aligns the smaller one with guard, round and sticky bits and adds or subtracts, and the
// third normalizes, rounds to nearest even and applies flush-to-zero and saturation.
// Exponent field 0 reads as zero, and an exact zero follows the IEEE sign rules.
module kva_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // operands with subnormals read as zero
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        a_larger;
  logic [30:0] bigger;
  logic [30:0] smaller;
  logic [7:0]  distance;

  assign a_magnitude = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
  assign b_magnitude = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
  assign a_larger = (a_magnitude >= b_magnitude);
  assign bigger = a_larger ? a_magnitude : b_magnitude;
  assign smaller = a_larger ? b_magnitude : a_magnitude;
  assign distance = bigger[30:23] - smaller[30:23];

  // stage 1: ordered operands
  logic [23:0] bigger_significand;
  logic [23:0] smaller_significand;
  logic [4:0]  shift;
  logic [7:0]  bigger_exponent;
  logic        sign;
  logic        subtract;
  logic        zero_sign;

  always_ff @(posedge clk) begin
    bigger_significand <= {(bigger[30:23] != 8'd0), bigger[22:0]};
    smaller_significand <= {(smaller[30:23] != 8'd0), smaller[22:0]};
    shift <= (distance > 8'd26) ? 5'd27 : distance[4:0];
    bigger_exponent <= bigger[30:23];
    sign <= a_larger ? a[31] : b[31];
    subtract <= a[31] ^ b[31];
    zero_sign <= a[31] & b[31];
  end

  // alignment with guard, round and sticky
  logic [50:0] shifted;
  logic [26:0] addend;
  logic [26:0] augend;

  assign shifted = {smaller_significand, 27'd0} >> shift;
  assign addend = {shifted[50:25], (|shifted[24:0])};
  assign augend = {bigger_significand, 3'b000};

  // stage 2: sum
  logic [27:0] total;
  logic [7:0]  total_exponent;
  logic        total_sign;
  logic        total_zero_sign;

  always_ff @(posedge clk) begin
    total <= subtract ? ({1'b0, augend} - {1'b0, addend}) : ({1'b0, augend} + {1'b0, addend});
    total_exponent <= bigger_exponent;
    total_sign <= sign;
    total_zero_sign <= zero_sign;
  end

  // leading zeros of the sum below the carry bit
  function automatic logic [4:0] leading_zeros(input logic [26:0] value);
    logic [4:0] count;
    count = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (value[i]) begin
        count = 5'(26 - i);
      end
    end
    return count;
  endfunction

  // normalize and round
  logic [4:0]  zeros;
  logic [26:0] normalized;
  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] exponent;

  assign zeros = leading_zeros(total[26:0]);
  assign normalized = total[26:0] << zeros;
  assign kept = total[27] ? total[27:4] : normalized[26:3];
  assign guard = total[27] ? total[3] : normalized[2];
  assign sticky = total[27] ? (|total[2:0]) : (|normalized[1:0]);
  assign round_up = guard & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + 25'(round_up);
  assign exponent = (total[27] ? (10'(total_exponent) + 10'd1) : (10'(total_exponent) - 10'(zeros))) + 10'(rounded[24]);

  // stage 3: result
  always_ff @(posedge clk) begin
    if (total == 28'd0) begin
      sum <= {total_zero_sign, 31'd0};
    end else if (exponent <= 10'sd0) begin
      sum <= {total_sign, 31'd0};
    end else if (exponent >= 10'sd255) begin
      sum <= {total_sign, 31'h7F7FFFFF};
    end else begin
      sum <= {total_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
