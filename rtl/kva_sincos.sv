// Cosine and sine of the angle 2 pi phase / 2^32 as FP32 values with at most 16 significant
// bits. The phase is folded to the first octant, where two fixed-point polynomials in the
// octant offset u (16 bits) give cos and sin of (pi / 2) u by Horner's rule, one step a stage.
// The last two stages swap and sign the results for the octant and quadrant and convert them
// to FP32.
module kva_sincos (
  input  logic        clk,
  input  logic [31:0] phase,
  output logic [31:0] cos_value,
  output logic [31:0] sin_value
);

  // coefficients in units of 2^-18
  localparam logic signed [20:0] SIN1 = 21'sd411690;
  localparam logic signed [20:0] SIN2 = 21'sd1661;
  localparam logic signed [20:0] SIN3 = -21'sd179489;
  localparam logic signed [20:0] SIN4 = 21'sd24613;
  localparam logic signed [20:0] COS2 = -21'sd323647;
  localparam logic signed [20:0] COS3 = 21'sd1996;
  localparam logic signed [20:0] COS4 = 21'sd62127;

  // octant folding
  logic [15:0] offset;

  assign offset = phase[29] ? ~phase[28:13] : phase[28:13];

  // stage 1: innermost step, a product with a constant
  logic [15:0]        u1;
  logic [2:0]         octant1;
  logic signed [20:0] sin_h3;
  logic signed [20:0] cos_h3;
  logic signed [37:0] sin_p3;
  logic signed [37:0] cos_p3;

  assign sin_p3 = signed'({1'b0, offset}) * SIN4;
  assign cos_p3 = signed'({1'b0, offset}) * COS4;

  always_ff @(posedge clk) begin
    u1 <= offset;
    octant1 <= phase[31:29];
    sin_h3 <= SIN3 + sin_p3[37:17];
    cos_h3 <= COS3 + cos_p3[37:17];
  end

  // stage 2
  logic [15:0]        u2;
  logic [2:0]         octant2;
  logic signed [20:0] sin_h2;
  logic signed [20:0] cos_h2;
  logic signed [37:0] sin_p2;
  logic signed [37:0] cos_p2;

  assign sin_p2 = signed'({1'b0, u1}) * sin_h3;
  assign cos_p2 = signed'({1'b0, u1}) * cos_h3;

  always_ff @(posedge clk) begin
    u2 <= u1;
    octant2 <= octant1;
    sin_h2 <= SIN2 + sin_p2[37:17];
    cos_h2 <= COS2 + cos_p2[37:17];
  end

  // stage 3
  logic [15:0]        u3;
  logic [2:0]         octant3;
  logic signed [20:0] sin_h1;
  logic signed [20:0] cos_h1;
  logic signed [37:0] sin_p1;
  logic signed [37:0] cos_p1;

  assign sin_p1 = signed'({1'b0, u2}) * sin_h2;
  assign cos_p1 = signed'({1'b0, u2}) * cos_h2;

  always_ff @(posedge clk) begin
    u3 <= u2;
    octant3 <= octant2;
    sin_h1 <= SIN1 + sin_p1[37:17];
    cos_h1 <= cos_p1[37:17];
  end

  // stage 4: last step, results in units of 2^-16
  logic [2:0]         octant4;
  logic [16:0]        sine;
  logic [16:0]        cosine;
  logic signed [37:0] sin_p0;
  logic signed [37:0] cos_p0;

  assign sin_p0 = signed'({1'b0, u3}) * sin_h1;
  assign cos_p0 = signed'({1'b0, u3}) * cos_h1;

  always_ff @(posedge clk) begin
    octant4 <= octant3;
    sine <= sin_p0[35:19];
    cosine <= 17'h10000 + cos_p0[35:19];
  end

  // stage 5: octant swap and quadrant signs
  logic        swap;
  logic [16:0] cos_magnitude;
  logic [16:0] sin_magnitude;
  logic        cos_negative;
  logic        sin_negative;

  assign swap = octant4[0] ^ octant4[1];

  always_ff @(posedge clk) begin
    cos_magnitude <= swap ? sine : cosine;
    sin_magnitude <= swap ? cosine : sine;
    cos_negative <= octant4[2] ^ octant4[1];
    sin_negative <= octant4[2];
  end

  // conversion to FP32, zero always positive
  function automatic logic [31:0] to_fp32(input logic [16:0] value, input logic negative);
    logic [4:0]  zeros;
    logic [16:0] normalized;
    zeros = 5'd17;
    for (int i = 0; i < 17; i++) begin
      if (value[i]) begin
        zeros = 5'(16 - i);
      end
    end
    normalized = value << zeros;
    if (value == 17'd0) begin
      return 32'd0;
    end
    return {negative, 8'd127 - 8'(zeros), normalized[15:0], 7'd0};
  endfunction

  // stage 6: results
  always_ff @(posedge clk) begin
    cos_value <= to_fp32(cos_magnitude, cos_negative);
    sin_value <= to_fp32(sin_magnitude, sin_negative);
  end

endmodule
