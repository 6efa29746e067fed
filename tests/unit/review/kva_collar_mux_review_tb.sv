// Every input combination of one collar mux bit against its pass and BIST terms

module kva_collar_mux_review_tb;

  logic [1:0] pass_functional;
  logic [1:0] functional_value;
  logic [1:0] bist_term;
  logic [1:0] macro_value;
  int         failures = 0;

  // one bit wide and two bits wide, the second bit of the pair watched
  kva_collar_mux u_bit (
    .pass_functional(pass_functional[0]),
    .functional_value(functional_value[0]),
    .bist_term(bist_term[0]),
    .macro_value(macro_value[0])
  );

  logic [1:0] wide_value;

  kva_collar_mux #(.WIDTH(2)) u_wide (
    .pass_functional(pass_functional[1]),
    .functional_value({functional_value[1], 1'b0}),
    .bist_term({bist_term[1], 1'b0}),
    .macro_value(wide_value)
  );

  assign macro_value[1] = wide_value[1];

  initial begin
    for (int i = 0; i < 8; i++) begin
      {pass_functional[0], functional_value[0], bist_term[0]} = 3'(i);
      {pass_functional[1], functional_value[1], bist_term[1]} = 3'(i);
      #1;
      for (int b = 0; b < 2; b++) begin
        if (macro_value[b] !== (pass_functional[b] & functional_value[b] | bist_term[b])) begin
          $display("BENCH FAIL review: select pass %b functional %b bist %b gives %b (width %0d)", pass_functional[b],
                   functional_value[b], bist_term[b], macro_value[b], b + 1);
          failures++;
        end
      end
    end
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
