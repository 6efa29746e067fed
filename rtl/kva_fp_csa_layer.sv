// One layer of 3:2 carry-save compression over ROWS_IN rows
module kva_fp_csa_layer #(
  parameter int ROWS_IN = 3,
  parameter int WIDTH = 8,
  parameter int ROWS_OUT = 2 * (ROWS_IN / 3) + ROWS_IN % 3
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS = ROWS_IN / 3;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;

    assign x = rows_in[3*g];
    assign y = rows_in[3*g+1];
    assign z = rows_in[3*g+2];
    assign rows_out[2*g] = x ^ y ^ z;
    assign rows_out[2*g+1] = {((x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0])), 1'b0};
  end

  for (genvar r = 0; r < ROWS_IN % 3; r++) begin : pass
    assign rows_out[2*GROUPS+r] = rows_in[3*GROUPS+r];
  end

endmodule
