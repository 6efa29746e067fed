// Formal check of the softmax against its copy whose page-last register loads in every cycle
module kva_attn_page_last_check #(
  parameter int TOKENS = kva_pkg::PASS_TOKENS
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 pass_end,
  input  logic [TOKENS-1:0]    pass_valid,
  input  logic [TOKENS*6-1:0]  pass_token,
  input  logic [TOKENS-1:0]    pass_page_last,
  input  logic                 pass_step_first,
  input  logic                 pass_step_last,
  input  logic [TOKENS-1:0]    score_valid,
  input  logic [TOKENS*32-1:0] score
);

  logic              design_push;
  logic              copy_push;
  logic [TOKENS-1:0] design_page_last;
  logic [TOKENS-1:0] copy_page_last;

  kva_attn_softmax u_design (
    .clk(clk),
    .rst(rst),
    .pass_end(pass_end),
    .pass_valid(pass_valid),
    .pass_token(pass_token),
    .pass_page_last(pass_page_last),
    .pass_step_first(pass_step_first),
    .pass_step_last(pass_step_last),
    .score_valid(score_valid),
    .score(score),
    .batch_push(design_push),
    .batch_weight(),
    .batch_alpha(),
    .batch_mode(),
    .batch_token(),
    .batch_page_last(design_page_last),
    .batch_step_first(),
    .batch_step_last(),
    .batch_m(),
    .batch_l(),
    .batch_empty()
  );

  kva_attn_softmax_copy u_copy (
    .clk(clk),
    .rst(rst),
    .pass_end(pass_end),
    .pass_valid(pass_valid),
    .pass_token(pass_token),
    .pass_page_last(pass_page_last),
    .pass_step_first(pass_step_first),
    .pass_step_last(pass_step_last),
    .score_valid(score_valid),
    .score(score),
    .batch_push(copy_push),
    .batch_weight(),
    .batch_alpha(),
    .batch_mode(),
    .batch_token(),
    .batch_page_last(copy_page_last),
    .batch_step_first(),
    .batch_step_last(),
    .batch_m(),
    .batch_l(),
    .batch_empty()
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  // The value unit loads a batch into its buffer in the cycle of batch_push and reads
  // batch_page_last at no other time, so the flags must agree in that cycle only. EVERY_CYCLE
  // asks for more, which the copy does not give.
  always_comb begin
    if (!started) assume (rst);
    if (!rst) begin
      assert (design_push == copy_push);
`ifdef EVERY_CYCLE
      assert (design_page_last == copy_page_last);
`else
      if (design_push) assert (design_page_last == copy_page_last);
`endif
      cover (design_push && design_page_last != '0);
    end
  end

endmodule
