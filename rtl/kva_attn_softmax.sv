// Online softmax of one pass. Once the B scores are in, a job takes the running maximum over
// the valid tokens, feeds the differences into the shared exponential unit one a cycle (alpha
// first, then the weights p in slot order), sums the weights in slot order and forms
// l' = alpha l + sum. The batch then goes to the value side and m, l and the empty flag
// update; a pass without valid tokens changes no state but still sends its batch.
module kva_attn_softmax #(
  parameter int TOKENS = kva_pkg::PASS_TOKENS
) (
  input  logic                 clk,
  input  logic                 rst,

  // scores and the pass's token records
  input  logic                 pass_end,
  input  logic [TOKENS-1:0]    pass_valid,
  input  logic [TOKENS*6-1:0]  pass_token,
  input  logic [TOKENS-1:0]    pass_page_last,
  input  logic                 pass_step_first,
  input  logic                 pass_step_last,
  input  logic [TOKENS-1:0]    score_valid,
  input  logic [TOKENS*32-1:0] score,

  // finished batch, for one cycle
  output logic                 batch_push,
  output logic [TOKENS*32-1:0] batch_weight,
  output logic [31:0]          batch_alpha,
  output logic [TOKENS*2-1:0]  batch_mode,
  output logic [TOKENS*6-1:0]  batch_token,
  output logic [TOKENS-1:0]    batch_page_last,
  output logic                 batch_step_first,
  output logic                 batch_step_last,
  output logic [31:0]          batch_m,
  output logic [31:0]          batch_l,
  output logic                 batch_empty
);

  localparam int LA = kva_pkg::LAT_ADD;
  localparam int LM = kva_pkg::LAT_MUL;
  localparam int LE = kva_pkg::LAT_EXP;
  localparam int EXP_FIRST = TOKENS + LA + LE;
  localparam int SUM_START = EXP_FIRST + 1 + TOKENS;
  localparam int SUM_END = SUM_START + (TOKENS - 1) * LA;
  localparam int JOB_END = SUM_END + LA;
  localparam int COUNT_BITS = $clog2(JOB_END + 2);

  localparam logic [1:0] MODE_SKIP = 2'd0;
  localparam logic [1:0] MODE_INIT = 2'd1;
  localparam logic [1:0] MODE_SCALE = 2'd2;
  localparam logic [1:0] MODE_ADD = 2'd3;

  // A job must end before the next pass's scores arrive.
  initial assert (JOB_END < 100);

  // job inputs
  logic [31:0]     job_score [TOKENS];
  logic [TOKENS-1:0] job_arrived;
  logic [TOKENS-1:0] job_valid;
  logic [TOKENS*6-1:0] job_token;
  logic [TOKENS-1:0] job_page_last;
  logic            job_step_first;
  logic            job_step_last;
  logic            job_running;
  logic [COUNT_BITS-1:0] job_cycle;
  logic            job_start;
  logic            job_done;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TOKENS; t++) begin
      if (score_valid[t]) begin
        job_score[t] <= score[32*t +: 32];
      end
    end
    if (pass_end) begin
      job_valid <= pass_valid;
      job_token <= pass_token;
      job_page_last <= pass_page_last;
      job_step_first <= pass_step_first;
      job_step_last <= pass_step_last;
    end
  end

  assign job_start = (job_arrived == '1) && !job_running;
  assign job_done = job_running && (job_cycle == COUNT_BITS'(JOB_END));

  always_ff @(posedge clk) begin
    if (rst) begin
      job_arrived <= '0;
      job_running <= 1'b0;
      job_cycle <= '0;
    end else begin
      if (job_start) begin
        job_arrived <= score_valid;
      end else begin
        job_arrived <= job_arrived | score_valid;
      end
      if (job_start) begin
        job_running <= 1'b1;
        job_cycle <= '0;
      end else if (job_done) begin
        job_running <= 1'b0;
      end else if (job_running) begin
        job_cycle <= job_cycle + COUNT_BITS'(1);
      end
    end
  end

  // running state
  logic [31:0] state_m;
  logic [31:0] state_l;
  logic        state_empty;
  logic        start_empty;

  assign start_empty = state_empty | job_step_first;

  // running maximum, one token a cycle in slot order
  logic [31:0] maximum;
  logic        maximum_set;
  logic [31:0] compare_score;
  logic        compare_valid;
  logic        compare_greater;

  function automatic logic [31:0] order_key(input logic [31:0] value);
    logic [31:0] clean;
    clean = (value[30:0] == 31'd0) ? 32'd0 : value;
    return clean[31] ? ~clean : {1'b1, clean[30:0]};
  endfunction

  always_comb begin
    compare_score = job_score[0];
    compare_valid = 1'b0;
    for (int t = 0; t < TOKENS; t++) begin
      if (job_cycle == COUNT_BITS'(t)) begin
        compare_score = job_score[t];
        compare_valid = job_valid[t];
      end
    end
  end

  assign compare_greater = order_key(compare_score) > order_key(maximum);

  always_ff @(posedge clk) begin
    if (job_start) begin
      maximum <= state_m;
      maximum_set <= 1'b0;
    end else if (job_running && job_cycle < COUNT_BITS'(TOKENS)) begin
      if (compare_valid && (!maximum_set && start_empty || compare_greater)) begin
        maximum <= compare_score;
      end
      maximum_set <= maximum_set | compare_valid;
    end
  end

  // shared adder: m - m', s - m', then the weight sum and l'
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_sum;
  logic [31:0] scaled_l;
  logic [TOKENS*32-1:0] weight;

  always_comb begin
    add_a = state_m;
    add_b = {~maximum[31], maximum[30:0]};
    for (int t = 0; t < TOKENS; t++) begin
      if (job_cycle == COUNT_BITS'(TOKENS + 1 + t)) begin
        add_a = job_score[t];
      end
    end
    if (job_cycle == COUNT_BITS'(SUM_START)) begin
      add_a = weight[31:0];
      add_b = weight[63:32];
    end
    for (int c = 2; c < TOKENS; c++) begin
      if (job_cycle == COUNT_BITS'(SUM_START + (c - 1) * LA)) begin
        add_a = add_sum;
        add_b = weight[32*c +: 32];
      end
    end
    if (job_cycle == COUNT_BITS'(SUM_END)) begin
      add_a = scaled_l;
      add_b = add_sum;
    end
  end

  kva_fp32_add u_add (
    .clk(clk),
    .a(add_a),
    .b(add_b),
    .sum(add_sum)
  );

  // exponential of each difference as it leaves the adder
  logic [31:0] exp_result;

  kva_exp u_exp (
    .clk(clk),
    .x(add_sum),
    .result(exp_result)
  );

  logic [31:0] alpha;
  logic [31:0] scale_product;

  kva_fp32_mul #(.B_BITS(24)) u_mul (
    .clk(clk),
    .a(exp_result),
    .b(state_l),
    .product(scale_product)
  );

  always_ff @(posedge clk) begin
    if (job_cycle == COUNT_BITS'(EXP_FIRST)) begin
      alpha <= exp_result;
    end
    if (job_cycle == COUNT_BITS'(EXP_FIRST + LM)) begin
      scaled_l <= scale_product;
    end
    for (int t = 0; t < TOKENS; t++) begin
      if (job_cycle == COUNT_BITS'(EXP_FIRST + 1 + t)) begin
        weight[32*t +: 32] <= job_valid[t] ? exp_result : 32'd0;
      end
    end
  end

  logic [31:0] weight_sum;

  always_ff @(posedge clk) begin
    if (job_cycle == COUNT_BITS'(SUM_END)) begin
      weight_sum <= add_sum;
    end
  end

  // state update and modes at the end of the job
  logic        any_valid;
  logic [31:0] next_l;
  logic [TOKENS*2-1:0] mode;

  assign any_valid = |job_valid;
  assign next_l = start_empty ? weight_sum : add_sum;

  logic mode_seen;

  always_comb begin
    mode_seen = 1'b0;
    mode = '0;
    for (int t = 0; t < TOKENS; t++) begin
      if (!job_valid[t]) begin
        mode[2*t +: 2] = MODE_SKIP;
      end else if (mode_seen) begin
        mode[2*t +: 2] = MODE_ADD;
      end else if (start_empty) begin
        mode[2*t +: 2] = MODE_INIT;
      end else begin
        mode[2*t +: 2] = MODE_SCALE;
      end
      mode_seen = mode_seen | job_valid[t];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_m <= 32'd0;
      state_l <= 32'd0;
      state_empty <= 1'b1;
    end else if (job_done) begin
      state_empty <= start_empty & ~any_valid;
      if (any_valid) begin
        state_m <= maximum;
        state_l <= next_l;
      end
    end
  end

  // finished batch
  always_ff @(posedge clk) begin
    if (rst) begin
      batch_push <= 1'b0;
    end else begin
      batch_push <= job_done;
    end
  end

  always_ff @(posedge clk) begin
    if (job_done) begin
      batch_weight <= weight;
      batch_alpha <= alpha;
      batch_mode <= mode;
      batch_token <= job_token;
      batch_page_last <= job_page_last;
      batch_step_first <= job_step_first;
      batch_step_last <= job_step_last;
      batch_m <= any_valid ? maximum : (start_empty ? 32'd0 : state_m);
      batch_l <= any_valid ? next_l : (start_empty ? 32'd0 : state_l);
      batch_empty <= start_empty & ~any_valid;
    end
  end

endmodule
