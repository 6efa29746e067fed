// Rotation, query product and score accumulation of one stationary token.
// Keys arrive as the column stream k[i], k[i+64] of each pair, with that pair's cosine and
// sine held for both cycles. Two multipliers and one adder serve the rotation over the two
// cycles of a pair, one multiplier and one adder the query product, and a third adder keeps
// four interleaved partial sums that it combines in the free cycles after the last pair.
module kva_attn_score (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        column_valid,
  input  logic        column_odd,
  input  logic [1:0]  pair_residue,
  input  logic        pair_first,
  input  logic        pair_last,
  input  logic [31:0] key,
  input  logic [31:0] cos_value,
  input  logic [31:0] sin_value,
  input  logic [31:0] query,
  output logic        score_valid,
  output logic [31:0] score
);

  localparam int LM = kva_pkg::LAT_MUL;
  localparam int LA = kva_pkg::LAT_ADD;

  // The combine steps take adder cycles 1, LA + 1 and 2 LA + 1 after the last pair, before
  // the next pass reaches its fifth pair, which bounds the adder latency.
  initial assert (LA <= 4);

  // rotation products: k0 c, k0 s on the first cycle of a pair, k1 s, k1 c on the second
  logic [31:0] product_x;
  logic [31:0] product_y;

  kva_fp32_mul #(.B_BITS(16)) u_mul_x (
    .clk(clk),
    .a(key),
    .b(column_odd ? sin_value : cos_value),
    .product(product_x)
  );

  kva_fp32_mul #(.B_BITS(16)) u_mul_y (
    .clk(clk),
    .a(key),
    .b(column_odd ? cos_value : sin_value),
    .product(product_y)
  );

  logic [5:0] control;
  logic [5:0] control_product;

  assign control = {column_valid, column_odd, pair_residue, pair_first, pair_last};

  kva_attn_delay #(.WIDTH(6), .DEPTH(LM), .RESETTABLE(1'b1)) u_control_product (
    .clk(clk),
    .rst(rst),
    .in(control),
    .out(control_product)
  );

  logic [31:0] product_x_held;
  logic [31:0] product_y_held;
  logic [31:0] product_y_held2;

  always_ff @(posedge clk) begin
    product_x_held <= product_x;
    product_y_held <= product_y;
    product_y_held2 <= product_y_held;
  end

  // rotation sums: r0 = k0 c - k1 s on the second cycle, r1 = k0 s + k1 c on the next
  logic        take_r0;
  logic [31:0] rotate_a;
  logic [31:0] rotate_b;
  logic [31:0] rotated;

  assign take_r0 = control_product[5] & control_product[4];
  assign rotate_a = take_r0 ? product_x_held : product_y_held2;
  assign rotate_b = take_r0 ? {~product_x[31], product_x[30:0]} : product_y_held;

  kva_fp32_add u_add_rotate (
    .clk(clk),
    .a(rotate_a),
    .b(rotate_b),
    .sum(rotated)
  );

  // query products: q0 r0, then q1 r1
  logic [31:0] query_product;

  kva_fp32_mul #(.B_BITS(8)) u_mul_query (
    .clk(clk),
    .a(rotated),
    .b(query),
    .product(query_product)
  );

  logic [31:0] query_product_held;

  always_ff @(posedge clk) begin
    query_product_held <= query_product;
  end

  // pair term t = q0 r0 + q1 r1, issued when q1 r1 leaves the multiplier
  logic        term_issue;
  logic [1:0]  term_issue_residue;
  logic        term_issue_first;
  logic        term_issue_last;
  logic [31:0] term;

  kva_attn_delay #(.WIDTH(4), .DEPTH(1 + LM + LA), .RESETTABLE(1'b1)) u_control_term (
    .clk(clk),
    .rst(rst),
    .in({take_r0, control_product[3:1]}),
    .out({term_issue, term_issue_residue, term_issue_first})
  );

  kva_attn_delay #(.WIDTH(1), .DEPTH(1 + LM + LA), .RESETTABLE(1'b1)) u_last_term (
    .clk(clk),
    .rst(rst),
    .in(take_r0 & control_product[0]),
    .out(term_issue_last)
  );

  kva_fp32_add u_add_term (
    .clk(clk),
    .a(query_product_held),
    .b(query_product),
    .sum(term)
  );

  logic       term_valid;
  logic [1:0] term_residue;
  logic       term_first;
  logic       term_last;

  kva_attn_delay #(.WIDTH(5), .DEPTH(LA), .RESETTABLE(1'b1)) u_control_accumulate (
    .clk(clk),
    .rst(rst),
    .in({term_issue, term_issue_residue, term_issue_first, term_issue_last}),
    .out({term_valid, term_residue, term_first, term_last})
  );

  // partial sums and their combine, (ps0 + ps1) + (ps2 + ps3)
  logic [31:0]   partial [4];
  logic [31:0]   combine_x;
  logic [3*LA:0] combine_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      combine_step <= '0;
    end else begin
      combine_step <= {combine_step[3*LA-1:0], term_valid & term_last};
    end
  end

  logic        issue_x;
  logic        issue_y;
  logic        issue_z;
  logic [31:0] accumulate_a;
  logic [31:0] accumulate_b;
  logic [31:0] accumulated;

  assign issue_x = combine_step[0];
  assign issue_y = combine_step[LA];
  assign issue_z = combine_step[2*LA];

  always_comb begin
    accumulate_a = partial[term_residue];
    accumulate_b = term;
    if (issue_x) begin
      accumulate_a = partial[0];
      accumulate_b = partial[1];
    end else if (issue_y) begin
      accumulate_a = partial[2];
      accumulate_b = partial[3];
    end else if (issue_z) begin
      accumulate_a = combine_x;
      accumulate_b = accumulated;
    end
  end

  kva_fp32_add u_add_accumulate (
    .clk(clk),
    .a(accumulate_a),
    .b(accumulate_b),
    .sum(accumulated)
  );

  logic       write_valid;
  logic [1:0] write_residue;

  kva_attn_delay #(.WIDTH(3), .DEPTH(LA), .RESETTABLE(1'b1)) u_control_write (
    .clk(clk),
    .rst(rst),
    .in({term_valid & ~term_first, term_residue}),
    .out({write_valid, write_residue})
  );

  // The first pair of each residue in a pass stores its term directly, since +0.0 + t is t
  // with a negative zero made positive; that keeps the adder free for the combine steps. Each
  // partial sum loads once in eight cycles of a pass, so each has a clock gate of its own.
  for (genvar r = 0; r < 4; r++) begin : g_partial
    logic        store_term;
    logic        store_sum;
    logic        partial_clock;
    logic [31:0] stored;

    assign store_term = term_valid & term_first & (term_residue == 2'(r));
    assign store_sum = write_valid & (write_residue == 2'(r));

    kva_clock_gate u_gate (
      .clk(clk),
      .enable(store_term | store_sum),
      .test_enable(test_enable),
      .gated_clk(partial_clock)
    );

    always_ff @(posedge partial_clock) begin
      if (store_term) begin
        stored <= (term[30:0] == 31'd0) ? 32'd0 : term;
      end else begin
        stored <= accumulated;
      end
    end

    assign partial[r] = stored;
  end

  // combine and score registers
  logic combine_clock;
  logic score_clock;

  kva_clock_gate u_combine_gate (
    .clk(clk),
    .enable(combine_step[LA]),
    .test_enable(test_enable),
    .gated_clk(combine_clock)
  );

  kva_clock_gate u_score_gate (
    .clk(clk),
    .enable(combine_step[3*LA]),
    .test_enable(test_enable),
    .gated_clk(score_clock)
  );

  always_ff @(posedge combine_clock) begin
    combine_x <= accumulated;
  end

  always_ff @(posedge score_clock) begin
    score <= accumulated;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= combine_step[3*LA];
    end
  end

endmodule
