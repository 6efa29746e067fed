// Merge of the four partial results and the result stream
//
// Once all four partitions have reported step_done we take the largest m of the non-empty
// partitions, weigh each partition by w = exp(m - M), form Lsum = sum w l through the same
// multiply and add chain that later forms each output, and start the reciprocal of Lsum. We
// then read accumulator words 0 to 31 in lockstep, one every eight cycles, and feed each element
// over two cycles to two multipliers (partitions 0 and 1, then 2 and 3), one adder for the first
// sum and a second adder that takes the other two in alternate cycles, which keeps the
// specification's order of additions. The outputs are scaled by 1/Lsum, rounded to BF16 and
// packed into a two-beat result buffer, and requests wait for room in it, so back-pressure on
// the result stream never drops data in flight.
module kva_merge
  import kva_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // partitions, from the top-side input registers
  input  logic [PARTS-1:0]       step_done,
  input  logic [PARTS-1:0][31:0] acc_m,
  input  logic [PARTS-1:0][31:0] acc_l,
  input  logic [PARTS-1:0]       acc_empty,
  input  logic                   acc_valid,
  input  logic [PARTS-1:0][127:0] acc_data,
  output logic                   acc_req,
  output logic [4:0]             acc_addr,

  // result stream
  output logic                   res_tvalid,
  input  logic                   res_tready,
  output logic [127:0]           res_tdata,
  output logic                   res_tlast,

  output logic                   step_retire
);

  // chain timing, in cycles from the feed of an element's first half
  localparam int FIRST_AT = 1 + LAT_MUL;
  localparam int SECOND_AT = FIRST_AT + LAT_ADD;
  localparam int THIRD_AT = SECOND_AT + LAT_ADD;
  localparam int NUM_AT = THIRD_AT + LAT_ADD;
  localparam int OUT_AT = NUM_AT + LAT_MUL;
  localparam int WEIGHT_AT = LAT_ADD + LAT_EXP;
  localparam int BUFFER_BEATS = 2;
  localparam int CREDIT_WORDS = 2 * (BUFFER_BEATS + 1);

  typedef enum logic [2:0] {
    M_WAIT,
    M_MAX,
    M_WEIGHT,
    M_SUM,
    M_RECIP,
    M_READ,
    M_DRAIN
  } merge_state_t;

  merge_state_t state;
  logic [5:0]   timer;
  logic [PARTS-1:0] done_seen;
  logic [31:0]  maximum;
  logic         maximum_found;

  // ordering key of an FP32 value, so that a plain unsigned compare orders the values
  function automatic logic [31:0] order_key(input logic [31:0] value);
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  // element feed: each word takes eight cycles, lane by lane, first and second half
  logic       feed_sum;
  logic       feed_word;
  logic       feed_active;
  logic [2:0] feed_count;
  logic [2:0] feed_position;
  logic       feed_half;
  logic [1:0] feed_lane;
  logic       feed_valid;
  logic       feed_start;

  assign feed_sum = (state == M_SUM) && (timer < 6'd2);
  assign feed_word = acc_valid || feed_active;
  assign feed_position = acc_valid ? 3'd0 : feed_count;
  assign feed_half = feed_sum ? timer[0] : feed_position[0];
  assign feed_lane = feed_position[2:1];
  assign feed_valid = feed_sum || feed_word;
  assign feed_start = feed_valid && !feed_half;

  // Answers come every eight cycles at the earliest, so the feed drains each word before the
  // next one overwrites the input register.
  always_ff @(posedge clk) begin
    if (rst) begin
      feed_count <= 3'd0;
      feed_active <= 1'b0;
    end else begin
      if (acc_valid) begin
        feed_count <= 3'd1;
        feed_active <= 1'b1;
      end else if (feed_active) begin
        feed_count <= feed_count + 3'd1;
        feed_active <= feed_count != 3'd7;
      end
    end
  end

  // operand registers in front of the multipliers
  logic [1:0][31:0] operand;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (acc_empty[2 * feed_half + m]) begin
        operand[m] <= 32'd0;
      end else if (feed_sum) begin
        operand[m] <= acc_l[2 * feed_half + m];
      end else begin
        operand[m] <= acc_data[2 * feed_half + m][32 * feed_lane +: 32];
      end
    end
  end

  // The weights rotate with every feed cycle, so each multiplier takes its weight straight from
  // a register: slot 0 holds the weight of the half in the operand register. At rest slot 0
  // holds the second half's weight, and a whole word or sum feed rotates an even number of times.
  logic [1:0][1:0][31:0] weight;
  logic [1:0][31:0]      product;

  for (genvar m = 0; m < 2; m++) begin : g_weigh
    kva_fp32_mul #(.B_BITS(24)) u_weigh (
      .clk(clk),
      .a(weight[m][0]),
      .b(operand[m]),
      .product(product[m])
    );
  end

  // The second half's products wait for the sums ahead of them.
  logic [LAT_ADD-2:0][31:0]   product2_delay;
  logic [2*LAT_ADD-2:0][31:0] product3_delay;

  always_ff @(posedge clk) begin
    product2_delay <= {product2_delay[LAT_ADD-3:0], product[0]};
    product3_delay <= {product3_delay[2*LAT_ADD-3:0], product[1]};
  end

  // chain valid pipe, set for the first half of each sum and element
  logic [NUM_AT:1] chain_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_pipe <= '0;
    end else begin
      chain_pipe <= {chain_pipe[NUM_AT-1:1], feed_start};
    end
  end

  // first adder, which also forms m - M for the weights
  logic [1:0]  weight_index;
  logic [31:0] first_a;
  logic [31:0] first_b;
  logic [31:0] first_sum;

  assign first_a = (state == M_WEIGHT) ? acc_m[weight_index] : product[0];
  assign first_b = (state == M_WEIGHT) ? {!maximum[31], maximum[30:0]} : product[1];

  kva_fp32_add u_first (
    .clk(clk),
    .a(first_a),
    .b(first_b),
    .sum(first_sum)
  );

  // The second adder adds the third product to the first sum and, three cycles later, the
  // fourth product to that. Words start every eight cycles, so the two uses fall in cycles of
  // opposite parity and never meet.
  logic        second_turn;
  logic [31:0] second_a;
  logic [31:0] second_b;
  logic [31:0] numerator;

  assign second_turn = chain_pipe[SECOND_AT];
  assign second_a = second_turn ? first_sum : numerator;
  assign second_b = second_turn ? product2_delay[LAT_ADD-2] : product3_delay[2*LAT_ADD-2];

  kva_fp32_add u_second (
    .clk(clk),
    .a(second_a),
    .b(second_b),
    .sum(numerator)
  );

  // weights
  logic [31:0] exponential;

  kva_exp u_exp (
    .clk(clk),
    .x(first_sum),
    .result(exponential)
  );

  // reciprocal of Lsum, which holds until the next step's start
  logic        recip_start;
  logic        recip_done;
  logic [31:0] reciprocal;

  assign recip_start = (state == M_SUM) && (timer == 6'(NUM_AT));

  kva_fp32_recip u_recip (
    .clk(clk),
    .rst(rst),
    .start(recip_start),
    .x(numerator),
    .done(recip_done),
    .result(reciprocal)
  );

  // scaling and rounding
  logic [31:0] scaled;
  logic [15:0] rounded;

  kva_fp32_mul #(.B_BITS(24)) u_scale (
    .clk(clk),
    .a(numerator),
    .b(reciprocal),
    .product(scaled)
  );

  kva_bf16_round u_round (
    .value(scaled),
    .rounded(rounded)
  );

  // element valid pipe from the feed to the rounded output
  logic [OUT_AT:1] lane_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_pipe <= '0;
    end else begin
      lane_pipe <= {lane_pipe[OUT_AT-1:1], feed_word && !feed_half};
    end
  end

  // Requests leave only when the read timer is 0, every eight cycles, so answers and the
  // second adder's turns keep one parity. Each word holds a credit until its beat has left.
  logic [2:0] read_timer;
  logic [4:0] word_count;
  logic [3:0] words_outstanding;
  logic       request;
  logic       beat_leaves;
  logic       beat_push;
  logic [3:0] beat_count;

  assign beat_leaves = res_tvalid && res_tready;
  assign request = (state == M_READ) && (read_timer == 3'd0) && (words_outstanding < 4'(CREDIT_WORDS));

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_req <= 1'b0;
      acc_addr <= 5'd0;
      words_outstanding <= 4'd0;
      read_timer <= 3'd0;
    end else begin
      acc_req <= request;
      if (request) begin
        acc_addr <= word_count;
      end
      words_outstanding <= words_outstanding + 4'(request) - (beat_leaves ? 4'd2 : 4'd0);
      read_timer <= (state == M_READ) ? read_timer + 3'd1 : 3'd0;
    end
  end

  // merge sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= M_WAIT;
      done_seen <= '0;
      timer <= 6'd0;
      word_count <= 5'd0;
      weight_index <= 2'd0;
      maximum_found <= 1'b0;
    end else begin
      done_seen <= done_seen | step_done;
      timer <= timer + 6'd1;
      case (state)
        M_WAIT: begin
          if (&done_seen) begin
            done_seen <= step_done;
            state <= M_MAX;
            timer <= 6'd0;
            maximum_found <= 1'b0;
          end
        end

        M_MAX: begin
          if (!acc_empty[timer[1:0]] && (!maximum_found || order_key(acc_m[timer[1:0]]) > order_key(maximum))) begin
            maximum <= acc_m[timer[1:0]];
            maximum_found <= 1'b1;
          end
          if (timer == 6'd3) begin
            state <= M_WEIGHT;
            timer <= 6'd0;
            weight_index <= 2'd0;
          end
        end

        M_WEIGHT: begin
          weight_index <= weight_index + 2'd1;
          if (timer == 6'(WEIGHT_AT + PARTS - 1)) begin
            state <= M_SUM;
            timer <= 6'd0;
          end
        end

        M_SUM: begin
          if (recip_start) begin
            state <= M_RECIP;
          end
        end

        M_RECIP: begin
          if (recip_done) begin
            state <= M_READ;
            word_count <= 5'd0;
          end
        end

        M_READ: begin
          if (request) begin
            word_count <= word_count + 5'd1;
            if (word_count == 5'd31) begin
              state <= M_DRAIN;
            end
          end
        end

        M_DRAIN: begin
          if (beat_push && beat_count == 4'd15) begin
            state <= M_WAIT;
          end
        end

        default: state <= M_WAIT;
      endcase
    end
  end

  // weight slots: w0 and w1 rest in slot 1, w2 and w3 in slot 0
  always_ff @(posedge clk) begin
    if (state == M_WEIGHT) begin
      for (int p = 0; p < PARTS; p++) begin
        if (timer == 6'(WEIGHT_AT + p)) begin
          weight[p % 2][1 - p / 2] <= acc_empty[p] ? 32'd0 : exponential;
        end
      end
    end else if (feed_valid) begin
      for (int m = 0; m < 2; m++) begin
        weight[m] <= {weight[m][0], weight[m][1]};
      end
    end
  end

  // result buffer, filled one output at a time
  logic [BUFFER_BEATS-1:0][127:0] buffer;
  logic [BUFFER_BEATS-1:0]        buffer_last;
  logic       buffer_write_pointer;
  logic       buffer_read_pointer;
  logic [1:0] buffer_count;
  logic [2:0] pack_count;
  logic       buffer_pop;

  assign beat_push = lane_pipe[OUT_AT] && (pack_count == 3'd7);
  assign buffer_pop = (buffer_count != 2'd0) && (!res_tvalid || res_tready);

  // Each output goes to its beat and element by a decoded enable with constant indices, since a
  // part-select whose offset and word both vary is read differently by different tools.
  always_ff @(posedge clk) begin
    for (int beat = 0; beat < BUFFER_BEATS; beat++) begin
      for (int element = 0; element < 8; element++) begin
        if (lane_pipe[OUT_AT] && 32'(buffer_write_pointer) == beat && 32'(pack_count) == element) begin
          buffer[beat][16 * element +: 16] <= rounded;
        end
      end
    end
    if (beat_push) begin
      buffer_last[buffer_write_pointer] <= beat_count == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_count <= 3'd0;
      beat_count <= 4'd0;
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
      buffer_count <= 2'd0;
      res_tvalid <= 1'b0;
      step_retire <= 1'b0;
    end else begin
      if (lane_pipe[OUT_AT]) begin
        pack_count <= pack_count + 3'd1;
      end
      if (beat_push) begin
        beat_count <= beat_count + 4'd1;
        buffer_write_pointer <= !buffer_write_pointer;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= !buffer_read_pointer;
      end
      buffer_count <= buffer_count + 2'(beat_push) - 2'(buffer_pop);
      if (buffer_pop) begin
        res_tvalid <= 1'b1;
      end else if (res_tready) begin
        res_tvalid <= 1'b0;
      end
      step_retire <= beat_leaves && res_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      res_tdata <= buffer[buffer_read_pointer];
      res_tlast <= buffer_last[buffer_read_pointer];
    end
  end

endmodule
