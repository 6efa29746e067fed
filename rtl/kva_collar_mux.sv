// A memory collar's BIST mux, kept as a module of its own through synthesis

// Synthesis keeps this module whole, and the caller decodes the select outside it, so that each
// functional bit reaches the macro pin through one AND-OR gate. Plain muxes came out as two gates
// in a row on a few pins, flattened or kept.
module kva_collar_mux #(
  parameter int WIDTH = 1
) (
  input  logic             pass_functional,
  input  logic [WIDTH-1:0] functional_value,
  input  logic [WIDTH-1:0] bist_term,
  output logic [WIDTH-1:0] macro_value
);

  assign macro_value = ({WIDTH{pass_functional}} & functional_value) | bist_term;

endmodule
