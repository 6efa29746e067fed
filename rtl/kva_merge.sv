// Merge of the four partial results and the result stream
//
// Once all four partitions have reported step_done we take the largest m of the non-empty
// partitions, weigh each partition by w = exp(m - M), form Lsum = sum w l through the same
// multiply and add chain that later forms each output, and start the reciprocal of Lsum. We
// then read accumulator words 0 to 31 from the partitions in lockstep, one word every four
// cycles, feed one lane a cycle through four multipliers and a chain of three adders, scale by
// 1/Lsum and round to BF16. Requests wait for room in the result buffer, so back-pressure on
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

  localparam int PRODUCT_AT = LAT_MUL;
  localparam int NUM_AT = LAT_MUL + 3 * LAT_ADD;
  localparam int OUT_AT = NUM_AT + LAT_MUL;
  localparam int WEIGHT_AT = LAT_ADD + LAT_EXP;
  localparam int BUFFER_BEATS = 4;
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
  logic [PARTS-1:0][31:0] weight;
  logic [31:0]  reciprocal;

  // ordering key of an FP32 value, so that a plain unsigned compare orders the values
  function automatic logic [31:0] order_key(input logic [31:0] value);
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  // lane feed
  logic       feed_valid;
  logic       feed_sum;
  logic [1:0] lane;
  logic       lane_active;
  logic [1:0] lane_select;
  logic [PARTS-1:0][31:0] multiplier_a;
  logic [PARTS-1:0][31:0] multiplier_b;
  logic [PARTS-1:0][31:0] product;

  // Lane 0 is fed in the cycle the answer arrives, from the input register.
  assign lane_select = acc_valid ? 2'd0 : lane;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      multiplier_a[p] = weight[p];
      if (acc_empty[p]) begin
        multiplier_b[p] = 32'd0;
      end else if (feed_sum) begin
        multiplier_b[p] = acc_l[p];
      end else begin
        multiplier_b[p] = acc_data[p][32 * lane_select +: 32];
      end
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_weigh
    kva_fp32_mul #(.B_BITS(24)) u_weigh (
      .clk(clk),
      .a(multiplier_a[p]),
      .b(multiplier_b[p]),
      .product(product[p])
    );
  end

  // The third and fourth products wait for the chain of adds ahead of them.
  logic [LAT_ADD-1:0][31:0]   product2_delay;
  logic [2*LAT_ADD-1:0][31:0] product3_delay;

  always_ff @(posedge clk) begin
    product2_delay <= {product2_delay[LAT_ADD-2:0], product[2]};
    product3_delay <= {product3_delay[2*LAT_ADD-2:0], product[3]};
  end

  // add chain, whose first adder also forms m - M
  logic [31:0] first_a;
  logic [31:0] first_b;
  logic [31:0] first_sum;
  logic [31:0] second_sum;
  logic [31:0] numerator;
  logic [1:0]  weight_index;

  assign first_a = (state == M_WEIGHT) ? acc_m[weight_index] : product[0];
  assign first_b = (state == M_WEIGHT) ? {!maximum[31], maximum[30:0]} : product[1];

  kva_fp32_add u_first (
    .clk(clk),
    .a(first_a),
    .b(first_b),
    .sum(first_sum)
  );

  kva_fp32_add u_second (
    .clk(clk),
    .a(first_sum),
    .b(product2_delay[LAT_ADD-1]),
    .sum(second_sum)
  );

  kva_fp32_add u_third (
    .clk(clk),
    .a(second_sum),
    .b(product3_delay[2*LAT_ADD-1]),
    .sum(numerator)
  );

  // weights
  logic [31:0] exponential;

  kva_exp u_exp (
    .clk(clk),
    .x(first_sum),
    .result(exponential)
  );

  // reciprocal of Lsum
  logic        recip_start;
  logic        recip_done;
  logic [31:0] recip_result;

  assign recip_start = (state == M_SUM) && (timer == 6'(NUM_AT));

  kva_fp32_recip u_recip (
    .clk(clk),
    .rst(rst),
    .start(recip_start),
    .x(numerator),
    .done(recip_done),
    .result(recip_result)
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

  // valid pipe of the readout lanes
  logic [OUT_AT:1] lane_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_pipe <= '0;
    end else begin
      lane_pipe <= {lane_pipe[OUT_AT-1:1], feed_valid && !feed_sum};
    end
  end

  // readout requests
  logic [4:0] word_count;
  logic [1:0] request_gap;
  logic [3:0] words_outstanding;
  logic       request;
  logic       beat_leaves;

  assign beat_leaves = res_tvalid && res_tready;
  assign request = (state == M_READ) && (request_gap == 2'd0) && (words_outstanding < 4'(CREDIT_WORDS));

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_req <= 1'b0;
      acc_addr <= 5'd0;
      words_outstanding <= 4'd0;
      request_gap <= 2'd0;
    end else begin
      acc_req <= request;
      if (request) begin
        acc_addr <= word_count;
      end
      words_outstanding <= words_outstanding + 4'(request) - (beat_leaves ? 4'd2 : 4'd0);
      if (request) begin
        request_gap <= 2'd3;
      end else if (request_gap != 2'd0) begin
        request_gap <= request_gap - 2'd1;
      end
    end
  end

  // Answers come every four cycles at the earliest, so one lane a cycle drains each word
  // before the next overwrites the input register.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane <= 2'd0;
      lane_active <= 1'b0;
    end else begin
      if (acc_valid) begin
        lane <= 2'd1;
        lane_active <= 1'b1;
      end else if (lane_active) begin
        lane <= lane + 2'd1;
        lane_active <= lane != 2'd3;
      end
    end
  end

  always_comb begin
    feed_sum = (state == M_SUM) && (timer == 6'd0);
    feed_valid = feed_sum || acc_valid || lane_active;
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
          for (int p = 0; p < PARTS; p++) begin
            if (timer == 6'(WEIGHT_AT + p)) begin
              weight[p] <= acc_empty[p] ? 32'd0 : exponential;
            end
          end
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
            reciprocal <= recip_result;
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
          if (!lane_active && !acc_valid && lane_pipe == '0 && !acc_req) begin
            state <= M_WAIT;
          end
        end

        default: state <= M_WAIT;
      endcase
    end
  end

  // beat packing
  logic [6:0][15:0] pack;
  logic [2:0]       pack_count;
  logic [3:0]       beat_count;
  logic             beat_push;
  logic [128:0]     beat_word;

  assign beat_push = lane_pipe[OUT_AT] && (pack_count == 3'd7);
  assign beat_word = {beat_count == 4'd15, rounded, pack[6], pack[5], pack[4], pack[3], pack[2], pack[1], pack[0]};

  always_ff @(posedge clk) begin
    if (lane_pipe[OUT_AT]) begin
      pack[pack_count] <= rounded;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_count <= 3'd0;
      beat_count <= 4'd0;
    end else if (lane_pipe[OUT_AT]) begin
      pack_count <= pack_count + 3'd1;
      if (pack_count == 3'd7) begin
        beat_count <= beat_count + 4'd1;
      end
    end
  end

  // result buffer
  logic [BUFFER_BEATS-1:0][128:0] buffer;
  logic [1:0] buffer_write_pointer;
  logic [1:0] buffer_read_pointer;
  logic [2:0] buffer_count;
  logic       buffer_pop;

  assign buffer_pop = (buffer_count != 3'd0) && (!res_tvalid || res_tready);

  always_ff @(posedge clk) begin
    if (beat_push) begin
      buffer[buffer_write_pointer] <= beat_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write_pointer <= 2'd0;
      buffer_read_pointer <= 2'd0;
      buffer_count <= 3'd0;
      res_tvalid <= 1'b0;
      step_retire <= 1'b0;
    end else begin
      if (beat_push) begin
        buffer_write_pointer <= buffer_write_pointer + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= buffer_read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + 3'(beat_push) - 3'(buffer_pop);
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
      {res_tlast, res_tdata} <= buffer[buffer_read_pointer];
    end
  end

endmodule
