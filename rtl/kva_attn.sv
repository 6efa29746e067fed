// Attention partition: scores B stationary tokens a pass against the broadcast basis and
// query, runs online softmax over them and accumulates their FP4 values in FP32. Every port
// is registered here. The broadcast enters input registers and then operand registers beside
// the multipliers, exactly one stage later; fill beats go to the coefficient and code
// memories, and the step ports pace passes, free page slots and hand the result to readout.
module kva_attn (
  input  logic         clk,
  input  logic         rst,

  // fill
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_header,
  input  logic [127:0] fill_data,

  // broadcast
  input  logic         bcast_valid,
  input  logic         bcast_first,
  input  logic         bcast_last_pass,
  input  logic         bcast_odd,
  input  logic [255:0] bcast_basis,
  input  logic [15:0]  bcast_query,
  input  logic [31:0]  bcast_freq,

  // steps
  input  logic         step_start,
  input  logic [7:0]   step_pages,
  output logic         step_ready,
  output logic         step_coef_free,
  output logic         step_value_free,
  output logic         step_done,

  // readout
  input  logic         acc_req,
  input  logic [4:0]   acc_addr,
  output logic         acc_valid,
  output logic [127:0] acc_data,
  output logic [31:0]  acc_m,
  output logic [31:0]  acc_l,
  output logic         acc_empty,

  // memory BIST
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail,

  // test
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  localparam int TOKENS = kva_pkg::PASS_TOKENS;

  initial assert (TOKENS >= 2 && TOKENS <= 4);

  // Scan chains are stitched after synthesis; the clock gates open for every shift cycle.
  logic test_enable;

  assign scan_out = 16'd0;
  assign test_enable = scan_en | test_mode;

  // input registers
  logic         fill_valid_in;
  logic         fill_header_in;
  logic [127:0] fill_data_in;
  logic         fill_ready_seen;
  logic         bcast_valid_in;
  logic         bcast_first_in;
  logic         bcast_last_pass_in;
  logic         bcast_odd_in;
  logic [255:0] bcast_basis_in;
  logic [15:0]  bcast_query_in;
  logic [31:0]  bcast_freq_in;
  logic         step_start_in;
  logic [7:0]   step_pages_in;
  logic         acc_req_in;
  logic [4:0]   acc_addr_in;
  logic         bist_en_in;
  logic         bist_we_in;
  logic         bist_re_in;
  logic [7:0]   bist_addr_in;
  logic         bist_data_in;
  logic         bist_clear_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid_in <= 1'b0;
      fill_ready_seen <= 1'b0;
      bcast_valid_in <= 1'b0;
      step_start_in <= 1'b0;
      acc_req_in <= 1'b0;
      bist_en_in <= 1'b0;
      bist_we_in <= 1'b0;
      bist_re_in <= 1'b0;
      bist_clear_in <= 1'b0;
    end else begin
      fill_valid_in <= fill_valid;
      fill_ready_seen <= fill_ready;
      bcast_valid_in <= bcast_valid;
      step_start_in <= step_start;
      acc_req_in <= acc_req;
      bist_en_in <= bist_en;
      bist_we_in <= bist_we;
      bist_re_in <= bist_re;
      bist_clear_in <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    fill_header_in <= fill_header;
    fill_data_in <= fill_data;
    bcast_first_in <= bcast_first;
    bcast_last_pass_in <= bcast_last_pass;
    bcast_odd_in <= bcast_odd;
    bcast_basis_in <= bcast_basis;
    bcast_query_in <= bcast_query;
    bcast_freq_in <= bcast_freq;
    step_pages_in <= step_pages;
    acc_addr_in <= acc_addr;
    bist_addr_in <= bist_addr;
    bist_data_in <= bist_data;
  end

  // operand registers beside the multipliers
  logic         operand_valid;
  logic         operand_first;
  logic         operand_odd;
  logic [255:0] operand_basis;
  logic [15:0]  operand_query;
  logic [31:0]  operand_frequency;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= bcast_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= bcast_first_in;
    operand_odd <= bcast_odd_in;
    operand_basis <= bcast_basis_in;
    operand_query <= bcast_query_in;
    operand_frequency <= bcast_freq_in;
  end

  // Assertions wait for three cycles out of reset, since from a random start the top's reset
  // reaches rst up to three edges after rst_n falls.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(!rst, 1) && $past(!rst, 2) && $past(!rst, 3) && bcast_valid_in |=> (operand_valid && operand_basis == $past(bcast_basis_in) && operand_query == $past(bcast_query_in) && operand_first == $past(bcast_first_in) && operand_odd == $past(bcast_odd_in)));

  // A beat transfers in a cycle where fill_valid and fill_ready are both high at the ports.
  logic fill_taken;

  assign fill_taken = fill_valid_in & fill_ready_seen;

  logic         coef_header_valid;
  logic         coef_row_valid;
  logic [5:0]   coef_row_address;
  logic [255:0] coef_row_data;
  logic         value_header_valid;
  logic         code_row_valid;
  logic [7:0]   code_row_address;
  logic [135:0] code_row_data;
  logic         header_slot;
  logic [5:0]   header_count;
  logic [31:0]  header_position;

  kva_attn_fill u_fill (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .beat_valid(fill_taken),
    .beat_header(fill_header_in),
    .beat_data(fill_data_in),
    .coef_header_valid(coef_header_valid),
    .coef_row_valid(coef_row_valid),
    .coef_row_address(coef_row_address),
    .coef_row_data(coef_row_data),
    .value_header_valid(value_header_valid),
    .code_row_valid(code_row_valid),
    .code_row_address(code_row_address),
    .code_row_data(code_row_data),
    .header_slot(header_slot),
    .header_count(header_count),
    .header_position(header_position)
  );

  // stationary tokens
  logic                  swap;
  logic                  coef_read_plan;
  logic                  coef_free;
  logic                  next_ready;
  logic [TOKENS*256-1:0] active_coefficient;
  logic [TOKENS*32-1:0]  active_position;
  logic [TOKENS*32-1:0]  next_position;
  logic [TOKENS-1:0]     active_valid;
  logic [TOKENS*6-1:0]   active_token;
  logic [TOKENS-1:0]     active_page_last;
  logic                  active_step_first;
  logic                  active_step_last;
  logic                  coef_fail;

  assign swap = bcast_valid_in & bcast_first_in;

  kva_attn_stationary #(.TOKENS(TOKENS)) u_stationary (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .step_start(step_start_in),
    .step_pages(step_pages_in),
    .header_valid(coef_header_valid),
    .header_slot(header_slot),
    .header_count(header_count),
    .header_position(header_position),
    .row_valid(coef_row_valid),
    .row_address(coef_row_address),
    .row_data(coef_row_data),
    .read_plan(coef_read_plan),
    .coef_free(coef_free),
    .swap(swap),
    .swap_last_pass(bcast_last_pass_in),
    .next_ready(next_ready),
    .active_coefficient(active_coefficient),
    .active_position(active_position),
    .next_position(next_position),
    .active_valid(active_valid),
    .active_token(active_token),
    .active_page_last(active_page_last),
    .active_step_first(active_step_first),
    .active_step_last(active_step_last),
    .bist_en(bist_en_in),
    .bist_we(bist_we_in),
    .bist_re(bist_re_in),
    .bist_addr(bist_addr_in),
    .bist_data(bist_data_in),
    .bist_clear(bist_clear_in),
    .bist_fail(coef_fail)
  );

  // score pass
  logic                 pass_end;
  logic [TOKENS-1:0]    score_valid;
  logic [TOKENS*32-1:0] score;

  kva_attn_pass #(.TOKENS(TOKENS)) u_pass (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .input_valid(bcast_valid_in),
    .input_odd(bcast_odd_in),
    .input_first(bcast_first_in),
    .input_frequency(bcast_freq_in),
    .operand_valid(operand_valid),
    .operand_odd(operand_odd),
    .operand_first(operand_first),
    .operand_basis(operand_basis),
    .operand_query(operand_query),
    .operand_frequency(operand_frequency),
    .coefficient(active_coefficient),
    .position_active(active_position),
    .position_next(next_position),
    .pass_end(pass_end),
    .score_valid(score_valid),
    .score(score)
  );

  // softmax
  logic                 batch_push;
  logic [TOKENS*32-1:0] batch_weight;
  logic [31:0]          batch_alpha;
  logic [TOKENS*2-1:0]  batch_mode;
  logic [TOKENS*6-1:0]  batch_token;
  logic [TOKENS-1:0]    batch_page_last;
  logic                 batch_step_first;
  logic                 batch_step_last;
  logic [31:0]          batch_m;
  logic [31:0]          batch_l;
  logic                 batch_empty;

  kva_attn_softmax #(.TOKENS(TOKENS)) u_softmax (
    .clk(clk),
    .rst(rst),
    .pass_end(pass_end),
    .pass_valid(active_valid),
    .pass_token(active_token),
    .pass_page_last(active_page_last),
    .pass_step_first(active_step_first),
    .pass_step_last(active_step_last),
    .score_valid(score_valid),
    .score(score),
    .batch_push(batch_push),
    .batch_weight(batch_weight),
    .batch_alpha(batch_alpha),
    .batch_mode(batch_mode),
    .batch_token(batch_token),
    .batch_page_last(batch_page_last),
    .batch_step_first(batch_step_first),
    .batch_step_last(batch_step_last),
    .batch_m(batch_m),
    .batch_l(batch_l),
    .batch_empty(batch_empty)
  );

  // value pass and readout
  logic       code_read_plan;
  logic       batch_start;
  logic [6:0] value_fail;

  kva_attn_value #(.TOKENS(TOKENS)) u_value (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .header_valid(value_header_valid),
    .header_slot(header_slot),
    .row_valid(code_row_valid),
    .row_address(code_row_address),
    .row_data(code_row_data),
    .read_plan(code_read_plan),
    .value_free(step_value_free),
    .batch_push(batch_push),
    .batch_weight(batch_weight),
    .batch_alpha(batch_alpha),
    .batch_mode(batch_mode),
    .batch_token(batch_token),
    .batch_page_last(batch_page_last),
    .batch_step_first(batch_step_first),
    .batch_step_last(batch_step_last),
    .batch_m(batch_m),
    .batch_l(batch_l),
    .batch_empty(batch_empty),
    .batch_start(batch_start),
    .step_done(step_done),
    .result_m(acc_m),
    .result_l(acc_l),
    .result_empty(acc_empty),
    .readout_request(acc_req_in),
    .readout_address(acc_addr_in),
    .readout_valid(acc_valid),
    .readout_data(acc_data),
    .bist_en(bist_en_in),
    .bist_we(bist_we_in),
    .bist_re(bist_re_in),
    .bist_addr(bist_addr_in),
    .bist_data(bist_data_in),
    .bist_clear(bist_clear_in),
    .bist_fail(value_fail)
  );

  assign step_coef_free = coef_free;

  // A pass takes a batch buffer at its first column and gives it back when its value pass
  // starts, since a started value pass never stalls and ends before the next batch arrives.
  logic [1:0] buffers_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffers_taken <= 2'd0;
    end else begin
      buffers_taken <= buffers_taken + 2'(swap) - 2'(batch_start);
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ready <= 1'b0;
      step_ready <= 1'b0;
      bist_fail <= 8'd0;
    end else begin
      fill_ready <= ~(coef_read_plan | code_read_plan);
      step_ready <= next_ready & ~swap & (buffers_taken != 2'd2);
      bist_fail <= {value_fail, coef_fail};
    end
  end

endmodule
