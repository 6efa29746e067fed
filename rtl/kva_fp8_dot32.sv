// Exact dot product of 32 E4M3 coefficients with 32 E4M3 basis elements, rounded once to FP32.
// Each product of two 4-bit significands is signed, shifted by its exponent sum into a 37-bit
// two's complement word (units of 2^-18) and offset by 2^36 so that every row is unsigned, and
// the 32 rows are reduced by a carry-save tree. The first stage ends after three tree layers,
// the second finishes the tree, removes the offset and takes the magnitude, and the third
// normalizes and rounds to nearest even.
module kva_fp8_dot32 (
  input  logic         clk,
  input  logic [255:0] coef,
  input  logic [255:0] basis,
  output logic [31:0]  k
);

  localparam int WIDTH = 42;

  // products in fixed point
  logic [31:0][WIDTH-1:0] terms;

  for (genvar c = 0; c < 32; c++) begin : element
    logic [7:0]         x;
    logic [7:0]         y;
    logic               present;
    logic [7:0]         significand_product;
    logic [4:0]         exponent_sum;
    logic signed [8:0]  signed_product;
    logic signed [36:0] widened;
    logic [36:0]        shifted;

    assign x = coef[8*c +: 8];
    assign y = basis[8*c +: 8];
    assign present = (x[6:3] != 4'd0) && (x[6:0] != 7'h7F) && (y[6:3] != 4'd0) && (y[6:0] != 7'h7F);
    assign significand_product = present ? ({1'b1, x[2:0]} * {1'b1, y[2:0]}) : 8'd0;
    assign exponent_sum = 5'(x[6:3]) + 5'(y[6:3]) - 5'd2;
    assign signed_product = (x[7] ^ y[7]) ? -signed'({1'b0, significand_product}) : signed'({1'b0, significand_product});
    assign widened = signed_product;
    assign shifted = widened << exponent_sum;
    assign terms[c] = WIDTH'({~shifted[36], shifted[35:0]});
  end

  // carry-save tree, first three layers
  logic [21:0][WIDTH-1:0] layer1;
  logic [14:0][WIDTH-1:0] layer2;
  logic [9:0][WIDTH-1:0]  layer3;

  kva_fp_csa_layer #(.ROWS_IN(32), .WIDTH(WIDTH)) u_layer1 (.rows_in(terms), .rows_out(layer1));
  kva_fp_csa_layer #(.ROWS_IN(22), .WIDTH(WIDTH)) u_layer2 (.rows_in(layer1), .rows_out(layer2));
  kva_fp_csa_layer #(.ROWS_IN(15), .WIDTH(WIDTH)) u_layer3 (.rows_in(layer2), .rows_out(layer3));

  // stage 1: ten rows
  logic [9:0][WIDTH-1:0] partial;

  always_ff @(posedge clk) begin
    partial <= layer3;
  end

  // rest of the tree
  logic [6:0][WIDTH-1:0] layer4;
  logic [4:0][WIDTH-1:0] layer5;
  logic [3:0][WIDTH-1:0] layer6;
  logic [2:0][WIDTH-1:0] layer7;
  logic [1:0][WIDTH-1:0] layer8;

  kva_fp_csa_layer #(.ROWS_IN(10), .WIDTH(WIDTH)) u_layer4 (.rows_in(partial), .rows_out(layer4));
  kva_fp_csa_layer #(.ROWS_IN(7), .WIDTH(WIDTH)) u_layer5 (.rows_in(layer4), .rows_out(layer5));
  kva_fp_csa_layer #(.ROWS_IN(5), .WIDTH(WIDTH)) u_layer6 (.rows_in(layer5), .rows_out(layer6));
  kva_fp_csa_layer #(.ROWS_IN(4), .WIDTH(WIDTH)) u_layer7 (.rows_in(layer6), .rows_out(layer7));
  kva_fp_csa_layer #(.ROWS_IN(3), .WIDTH(WIDTH)) u_layer8 (.rows_in(layer7), .rows_out(layer8));

  // magnitude of the sum, both signs side by side; the offsets of the 32 rows add up to
  // 2^41, which flipping bit 41 removes
  logic [WIDTH-1:0] offset_total;
  logic [WIDTH-1:0] offset_negated;
  logic [WIDTH-1:0] total;
  logic [WIDTH-1:0] negated;

  assign offset_total = layer8[0] + layer8[1];
  assign offset_negated = ~layer8[0] + ~layer8[1] + WIDTH'(2);
  assign total = offset_total ^ (WIDTH'(1) << 41);
  assign negated = offset_negated ^ (WIDTH'(1) << 41);

  // stage 2: sign and magnitude
  logic             sign;
  logic [WIDTH-2:0] magnitude;

  always_ff @(posedge clk) begin
    sign <= total[WIDTH-1];
    magnitude <= total[WIDTH-1] ? negated[WIDTH-2:0] : total[WIDTH-2:0];
  end

  // leading zeros of the 41-bit magnitude
  function automatic logic [5:0] leading_zeros(input logic [40:0] value);
    logic [5:0] count;
    count = 6'd41;
    for (int i = 0; i < 41; i++) begin
      if (value[i]) begin
        count = 6'(40 - i);
      end
    end
    return count;
  endfunction

  // normalize and round
  logic [5:0]  zeros;
  logic [40:0] normalized;
  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [7:0]  exponent;

  assign zeros = leading_zeros(magnitude);
  assign normalized = magnitude << zeros;
  assign kept = normalized[40:17];
  assign guard = normalized[16];
  assign sticky = |normalized[15:0];
  assign round_up = guard & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + 25'(round_up);
  assign exponent = 8'd149 - 8'(zeros) + 8'(rounded[24]);

  // stage 3: result
  always_ff @(posedge clk) begin
    if (magnitude == 41'd0) begin
      k <= 32'd0;
    end else begin
      k <= {sign, exponent, rounded[22:0]};
    end
  end

endmodule
