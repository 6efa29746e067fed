// Two-stage synchronizer for one level

// data_in must come straight from a flip-flop of the other domain, and first_stage feeds
// second_stage alone, so the crossing check can recognize the pair. Neither stage is reset: the
// crossings hold the receiving end in reset until the stages carry the sender's reset value.
module kva_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
