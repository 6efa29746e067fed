// Score pass over the stationary tokens: key expansion, rotary phase, cosine and sine, and
// one score unit for each token. A phase multiplier and a sine/cosine unit serve two tokens,
// the even one in the cycle of a pair's first column at the input registers and the odd one
// a cycle later, so the odd tokens run one cycle behind the even ones. Keys wait in a short
// delay line for the cosine and sine of their pair.
module kva_attn_pass #(
  parameter int TOKENS = kva_pkg::PASS_TOKENS
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   input_valid,
  input  logic                   input_odd,
  input  logic                   input_first,
  input  logic [31:0]            input_frequency,
  input  logic                   operand_valid,
  input  logic                   operand_odd,
  input  logic                   operand_first,
  input  logic [255:0]           operand_basis,
  input  logic [15:0]            operand_query,
  input  logic [31:0]            operand_frequency,
  input  logic [TOKENS*256-1:0]  coefficient,
  input  logic [TOKENS*32-1:0]   position_active,
  input  logic [TOKENS*32-1:0]   position_next,
  output logic                   pass_end,
  output logic [TOKENS-1:0]      score_valid,
  output logic [TOKENS*32-1:0]   score
);

  localparam int LAT_PHASE = 3;
  localparam int UNITS = (TOKENS + 1) / 2;
  localparam int ROTATE_EVEN = LAT_PHASE + kva_pkg::LAT_SINCOS;
  localparam int KEY_DELAY = ROTATE_EVEN - kva_pkg::LAT_DOT;
  localparam int QUERY_DELAY = ROTATE_EVEN + 1 + kva_pkg::LAT_MUL + kva_pkg::LAT_ADD;

  initial assert (KEY_DELAY >= 0);

  // column position within the pass
  logic [6:0] column_count;
  logic [6:0] column;

  assign column = operand_first ? 7'd0 : column_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_count <= 7'd0;
    end else if (operand_valid) begin
      column_count <= column + 7'd1;
    end
  end

  assign pass_end = operand_valid && (column == 7'd127);

  logic [5:0] control;

  assign control = {operand_valid, operand_odd, column[2:1], (column[6:3] == 4'd0), (column[6:1] == 6'd63)};

  logic [5:0] control_even;
  logic [5:0] control_odd;

  kva_attn_delay #(.WIDTH(6), .DEPTH(ROTATE_EVEN), .RESETTABLE(1'b1)) u_control_even (
    .clk(clk),
    .rst(rst),
    .in(control),
    .out(control_even)
  );

  kva_attn_delay #(.WIDTH(6), .DEPTH(1), .RESETTABLE(1'b1)) u_control_odd (
    .clk(clk),
    .rst(rst),
    .in(control_even),
    .out(control_odd)
  );

  // query element as FP32, exponent 0 and 255 read as zero
  logic [31:0] query_wide;
  logic [31:0] query_even;
  logic [31:0] query_odd;
  logic [7:0]  query_exponent;

  assign query_exponent = operand_query[14:7];
  assign query_wide = ((query_exponent == 8'd0) || (query_exponent == 8'hFF)) ? {operand_query[15], 31'd0} : {operand_query, 16'd0};

  kva_attn_delay #(.WIDTH(32), .DEPTH(QUERY_DELAY)) u_query_even (
    .clk(clk),
    .rst(rst),
    .in(query_wide),
    .out(query_even)
  );

  kva_attn_delay #(.WIDTH(32), .DEPTH(1)) u_query_odd (
    .clk(clk),
    .rst(rst),
    .in(query_even),
    .out(query_odd)
  );

  // phase and sine/cosine, shared by tokens 2u and 2u + 1
  logic take_even;
  logic capture_even;
  logic capture_odd;

  assign take_even = input_valid & ~input_odd;

  kva_attn_delay #(.WIDTH(1), .DEPTH(ROTATE_EVEN), .RESETTABLE(1'b1)) u_capture (
    .clk(clk),
    .rst(rst),
    .in(take_even),
    .out(capture_even)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_odd <= 1'b0;
    end else begin
      capture_odd <= capture_even;
    end
  end

  logic [31:0] cos_token [TOKENS];
  logic [31:0] sin_token [TOKENS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic [31:0] position_even;
    logic [31:0] position_odd;
    logic [31:0] phase;
    logic [31:0] cos_value;
    logic [31:0] sin_value;

    assign position_even = input_first ? position_next[64*u +: 32] : position_active[64*u +: 32];
    if (2 * u + 1 < TOKENS) begin : g_pair
      assign position_odd = position_active[64*u+32 +: 32];
    end else begin : g_single
      assign position_odd = 32'd0;
    end

    logic [31:0] phase_position;
    logic [31:0] phase_frequency;

    always_ff @(posedge clk) begin
      phase_position <= take_even ? position_even : position_odd;
      phase_frequency <= take_even ? input_frequency : operand_frequency;
    end

    kva_attn_phase u_phase (
      .clk(clk),
      .position(phase_position),
      .frequency(phase_frequency),
      .phase(phase)
    );

    kva_sincos u_sincos (
      .clk(clk),
      .phase(phase),
      .cos_value(cos_value),
      .sin_value(sin_value)
    );

    always_ff @(posedge clk) begin
      if (capture_even) begin
        cos_token[2*u] <= cos_value;
        sin_token[2*u] <= sin_value;
      end
    end

    if (2 * u + 1 < TOKENS) begin : g_capture_odd
      always_ff @(posedge clk) begin
        if (capture_odd) begin
          cos_token[2*u+1] <= cos_value;
          sin_token[2*u+1] <= sin_value;
        end
      end
    end
  end

  // key expansion and scores
  for (genvar t = 0; t < TOKENS; t++) begin : g_token
    localparam bit ODD = (t % 2) == 1;

    logic [31:0] key;
    logic [31:0] key_delayed;

    kva_fp8_dot32 u_dot (
      .clk(clk),
      .coef(coefficient[256*t +: 256]),
      .basis(operand_basis),
      .k(key)
    );

    kva_attn_delay #(.WIDTH(32), .DEPTH(KEY_DELAY + (ODD ? 1 : 0))) u_key (
      .clk(clk),
      .rst(rst),
      .in(key),
      .out(key_delayed)
    );

    logic [5:0] token_control;

    assign token_control = ODD ? control_odd : control_even;

    kva_attn_score u_score (
      .clk(clk),
      .rst(rst),
      .test_enable(test_enable),
      .column_valid(token_control[5]),
      .column_odd(token_control[4]),
      .pair_residue(token_control[3:2]),
      .pair_first(token_control[1]),
      .pair_last(token_control[0]),
      .key(key_delayed),
      .cos_value(cos_token[t]),
      .sin_value(sin_token[t]),
      .query(ODD ? query_odd : query_even),
      .score_valid(score_valid[t]),
      .score(score[32*t +: 32])
    );
  end

endmodule
