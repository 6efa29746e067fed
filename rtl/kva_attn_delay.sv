// Shift register of DEPTH stages; DEPTH = 0 is a wire
module kva_attn_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESETTABLE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  if (DEPTH == 0) begin : g_wire
    assign out = in;
  end else begin : g_stages
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      if (RESETTABLE && rst) begin
        for (int i = 0; i < DEPTH; i++) begin
          stage[i] <= '0;
        end
      end else begin
        stage[0] <= in;
        for (int i = 1; i < DEPTH; i++) begin
          stage[i] <= stage[i-1];
        end
      end
    end

    assign out = stage[DEPTH-1];
  end

endmodule
