// Value pass, code and accumulator memories, batch buffers and readout. A batch waits in one
// of two clock-gated buffers until the code rows of its valid tokens are written and, for a
// step's first batch, the previous step has been read out, so a started value pass never
// stalls. Each valid token then takes 32 cycles, one accumulator word of 4 lanes a cycle,
// which is read, scaled by alpha, added to p v and written back 8 cycles after its read.
module kva_attn_value #(
  parameter int TOKENS = kva_pkg::PASS_TOKENS
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  // fill
  input  logic                 header_valid,
  input  logic                 header_slot,
  input  logic                 row_valid,
  input  logic [7:0]           row_address,
  input  logic [135:0]         row_data,
  output logic                 read_plan,
  output logic                 value_free,

  // batches from the softmax
  input  logic                 batch_push,
  input  logic [TOKENS*32-1:0] batch_weight,
  input  logic [31:0]          batch_alpha,
  input  logic [TOKENS*2-1:0]  batch_mode,
  input  logic [TOKENS*6-1:0]  batch_token,
  input  logic [TOKENS-1:0]    batch_page_last,
  input  logic                 batch_step_first,
  input  logic                 batch_step_last,
  input  logic [31:0]          batch_m,
  input  logic [31:0]          batch_l,
  input  logic                 batch_empty,
  output logic                 batch_start,

  // step result and readout
  output logic                 step_done,
  output logic [31:0]          result_m,
  output logic [31:0]          result_l,
  output logic                 result_empty,
  input  logic                 readout_request,
  input  logic [4:0]           readout_address,
  output logic                 readout_valid,
  output logic [127:0]         readout_data,

  // memory BIST, macros 1 to 7 of the partition
  input  logic                 bist_en,
  input  logic                 bist_we,
  input  logic                 bist_re,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  output logic [6:0]           bist_fail
);

  localparam int LM = kva_pkg::LAT_MUL;
  localparam int LA = kva_pkg::LAT_ADD;
  localparam int TOKEN_BITS = (TOKENS > 2) ? 2 : 1;
  localparam int CODE_PIN = 2;
  localparam int ACC_PIN = 3;
  localparam int DECODE = 5;
  localparam int MULTIPLY = 6;
  localparam int ADD = MULTIPLY + LM;
  localparam int WRITE = ADD + LA;

  localparam logic [1:0] MODE_SKIP = 2'd0;
  localparam logic [1:0] MODE_INIT = 2'd1;
  localparam logic [1:0] MODE_SCALE = 2'd2;

  // A word is read at stage ACC_PIN + 1 and written at WRITE + 1, well inside the 32 cycles
  // before the next token reads it.
  initial assert (WRITE - ACC_PIN < 32);

  // batch buffers
  localparam int RECORD = TOKENS * 32 + 32 + TOKENS * 2 + TOKENS * 6 + TOKENS + 2 + 65;

  logic [RECORD-1:0] record [2];
  logic [1:0]        buffer_count;
  logic              write_pointer;
  logic              read_pointer;
  logic              batch_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(batch_push) - 2'(batch_pop);
      if (batch_push) begin
        write_pointer <= ~write_pointer;
      end
      if (batch_pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Assertions wait for three cycles out of reset, since from a random start the top's reset
  // reaches rst up to three edges after rst_n falls.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(!rst, 1) && $past(!rst, 2) && $past(!rst, 3) |-> !(batch_push && buffer_count == 2'd2));

  for (genvar e = 0; e < 2; e++) begin : g_buffer
    logic              buffer_clock;
    logic [RECORD-1:0] stored;

    kva_clock_gate u_gate (
      .clk(clk),
      .enable(batch_push && write_pointer == 1'(e)),
      .test_enable(test_enable),
      .gated_clk(buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      stored <= {batch_weight, batch_alpha, batch_mode, batch_token, batch_page_last, batch_step_first, batch_step_last, batch_m, batch_l, batch_empty};
    end

    assign record[e] = stored;
  end

  // record fields
  logic [TOKENS*32-1:0] entry_weight [2];
  logic [31:0]          entry_alpha [2];
  logic [TOKENS*2-1:0]  entry_mode [2];
  logic [TOKENS*6-1:0]  entry_token [2];
  logic [TOKENS-1:0]    entry_page_last [2];
  logic                 entry_step_first [2];
  logic                 entry_step_last [2];
  logic [31:0]          entry_m [2];
  logic [31:0]          entry_l [2];
  logic                 entry_empty [2];

  for (genvar e = 0; e < 2; e++) begin : g_fields
    assign {entry_weight[e], entry_alpha[e], entry_mode[e], entry_token[e], entry_page_last[e], entry_step_first[e], entry_step_last[e], entry_m[e], entry_l[e], entry_empty[e]} = record[e];
  end

  // value page slots
  logic       slot_loaded [2];
  logic [7:0] slot_rows [2];
  logic       free_now;
  logic       free_slot;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        slot_loaded[s] <= 1'b0;
        slot_rows[s] <= 8'd0;
      end else if (header_valid && header_slot == 1'(s)) begin
        slot_loaded[s] <= 1'b1;
        slot_rows[s] <= 8'd0;
      end else begin
        if (free_now && free_slot == 1'(s)) begin
          slot_loaded[s] <= 1'b0;
        end
        if (row_valid && row_address[7] == 1'(s)) begin
          slot_rows[s] <= slot_rows[s] + 8'd1;
        end
      end
    end
  end

  // readout state: a finished step waits for its last word request
  logic readout_pending;
  logic end_marker;

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_pending <= 1'b0;
    end else if (end_marker) begin
      readout_pending <= 1'b1;
    end else if (readout_request && readout_address == 5'd31) begin
      readout_pending <= 1'b0;
    end
  end

  // sequencer
  logic                  busy;
  logic                  entry;
  logic [TOKEN_BITS-1:0] token;
  logic [4:0]            word;
  logic [1:0]            token_mode;
  logic                  token_end;
  logic                  batch_end;
  logic                  candidate;
  logic                  candidate_present;
  logic                  candidate_rows;
  logic                  candidate_ready;

  assign token_mode = entry_mode[entry][2*token +: 2];
  assign token_end = busy && ((token_mode == MODE_SKIP) || (word == 5'd31));
  assign batch_end = token_end && (token == TOKEN_BITS'(TOKENS - 1));
  assign candidate = busy ? ~entry : read_pointer;
  assign candidate_present = busy ? (buffer_count == 2'd2) : (buffer_count != 2'd0);

  logic [5:0] code_token;

  always_comb begin
    candidate_rows = 1'b1;
    code_token = '0;
    for (int t = 0; t < TOKENS; t++) begin
      code_token = entry_token[candidate][6*t +: 6];
      if (entry_mode[candidate][2*t +: 2] != MODE_SKIP) begin
        if (!slot_loaded[code_token[5]] || slot_rows[code_token[5]] <= {1'b0, code_token[4:0], 2'b11}) begin
          candidate_rows = 1'b0;
        end
      end
    end
  end

  assign candidate_ready = candidate_present && candidate_rows && !(entry_step_first[candidate] && (readout_pending || end_marker));
  assign batch_start = candidate_ready && (!busy || batch_end);
  assign batch_pop = batch_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      entry <= 1'b0;
      token <= '0;
      word <= 5'd0;
    end else begin
      if (batch_start) begin
        busy <= 1'b1;
        entry <= candidate;
        token <= '0;
        word <= 5'd0;
      end else if (batch_end) begin
        busy <= 1'b0;
      end else if (token_end) begin
        token <= token + TOKEN_BITS'(1);
        word <= 5'd0;
      end else if (busy) begin
        word <= word + 5'd1;
      end
    end
  end

  // Page slot release after the last word of a page's last token. A burst carries the code rows
  // of all 32 tokens whatever the page's count, so the slot is freed only once its last row is
  // written as well. Otherwise the walker could issue a third burst while this one still arrives.
  logic [5:0] current_token;
  logic [1:0] slot_take;
  logic [1:0] slot_taken;
  logic [1:0] slot_whole;
  logic [1:0] slot_release;

  assign current_token = entry_token[entry][6*token +: 6];
  assign free_now = busy && (token_mode != MODE_SKIP) && (word == 5'd31) && entry_page_last[entry][token];
  assign free_slot = current_token[5];

  for (genvar s = 0; s < 2; s++) begin : g_release
    assign slot_take[s] = free_now && free_slot == 1'(s);
    assign slot_whole[s] = slot_rows[s] == 8'(kva_pkg::PAGE_TOKENS * 4);
  end

  assign slot_release[0] = (slot_take[0] || slot_taken[0]) && slot_whole[0];
  assign slot_release[1] = (slot_take[1] || slot_taken[1]) && slot_whole[1] && !slot_release[0];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst || slot_release[s]) begin
        slot_taken[s] <= 1'b0;
      end else if (slot_take[s]) begin
        slot_taken[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      value_free <= 1'b0;
    end else begin
      value_free <= |slot_release;
    end
  end

  // word pipeline control
  typedef struct packed {
    logic                  entry;
    logic [TOKEN_BITS-1:0] token;
    logic [4:0]            word;
    logic [1:0]            mode;
    logic [7:0]            code_address;
  } word_control_t;

  logic          plan_valid;
  word_control_t plan;
  logic          stage_valid [1:WRITE];
  word_control_t stage [1:WRITE];

  assign plan_valid = busy && (token_mode != MODE_SKIP);
  assign plan.entry = entry;
  assign plan.token = token;
  assign plan.word = word;
  assign plan.mode = token_mode;
  assign plan.code_address = {current_token, word[4:3]};
  assign read_plan = plan_valid && (word[2:0] == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 1; d <= WRITE; d++) begin
        stage_valid[d] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= plan_valid;
      for (int d = 2; d <= WRITE; d++) begin
        stage_valid[d] <= stage_valid[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage[1] <= plan;
    for (int d = 2; d <= WRITE; d++) begin
      stage[d] <= stage[d-1];
    end
  end

  // code memories, one row across the four; fill writes yield to the planned reads
  logic        code_read;
  logic        code_enable;
  logic        code_write;
  logic [7:0]  code_address;
  logic [135:0] code_write_data;
  logic [135:0] code_read_data;

  assign code_read = stage_valid[CODE_PIN] && (stage[CODE_PIN].word[2:0] == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      code_enable <= 1'b0;
      code_write <= 1'b0;
    end else begin
      code_enable <= code_read | row_valid;
      code_write <= ~code_read & row_valid;
    end
  end

  always_ff @(posedge clk) begin
    code_address <= code_read ? stage[CODE_PIN].code_address : row_address;
    code_write_data <= row_data;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(!rst, 1) && $past(!rst, 2) && $past(!rst, 3) |-> !(code_read && row_valid));

  for (genvar m = 0; m < 4; m++) begin : g_code
    kva_sram_code u_memory (
      .clk(clk),
      .enable(code_enable),
      .write_enable(code_write),
      .address(code_address),
      .write_data(code_write_data[34*m +: 34]),
      .read_data(code_read_data[34*m +: 34]),
      .bist_en(bist_en),
      .bist_we(bist_we),
      .bist_re(bist_re),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[m]),
      .test_enable(test_enable)
    );
  end

  // decode four codes of the word with the row's scale; select this word's weight and factor
  logic [7:0]   row_scale;
  logic [15:0]  word_codes;
  logic [2:0]   word_in_row;
  logic [127:0] decoded;
  logic [127:0] value;
  logic [31:0]  weight;
  logic [31:0]  factor;

  assign word_in_row = stage[DECODE].word[2:0];
  assign row_scale = {code_read_data[135:134], code_read_data[101:100], code_read_data[67:66], code_read_data[33:32]};
  assign word_codes = code_read_data[34*word_in_row[2:1] + 16*word_in_row[0] +: 16];

  for (genvar k = 0; k < 4; k++) begin : g_decode
    kva_fp4_decode u_decode (
      .code(word_codes[4*k +: 4]),
      .scale(row_scale),
      .value(decoded[32*k +: 32])
    );
  end

  always_ff @(posedge clk) begin
    value <= decoded;
    weight <= entry_weight[stage[DECODE].entry][32*stage[DECODE].token +: 32];
    factor <= (stage[DECODE].mode == MODE_SCALE) ? entry_alpha[stage[DECODE].entry] : 32'h3F80_0000;
  end

  // accumulator memory: value pass reads and readout share the read port
  logic         acc_read;
  logic [4:0]   acc_read_address;
  logic [127:0] acc_read_data;
  logic         acc_write;
  logic [4:0]   acc_write_address;
  logic [127:0] acc_write_data;
  logic         value_read;

  assign value_read = stage_valid[ACC_PIN] && (stage[ACC_PIN].mode != MODE_INIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_read <= 1'b0;
      acc_write <= 1'b0;
    end else begin
      acc_read <= value_read | readout_request;
      acc_write <= stage_valid[WRITE];
    end
  end

  always_ff @(posedge clk) begin
    acc_read_address <= value_read ? stage[ACC_PIN].word : readout_address;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(!rst, 1) && $past(!rst, 2) && $past(!rst, 3) |-> !(value_read && readout_request));

  // lane arithmetic
  // Later tokens of a pass scale by 1.0, and a step's first token adds p v to -0.0 without a
  // read. Both leave the other operand exact, so one datapath serves all three updates.
  logic [127:0] term;
  logic [127:0] scaled;
  logic [127:0] sum;
  logic [127:0] addend;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    kva_fp32_mul #(.B_BITS(2)) u_mul_value (
      .clk(clk),
      .a(weight),
      .b(value[32*k +: 32]),
      .product(term[32*k +: 32])
    );

    kva_fp32_mul #(.B_BITS(24)) u_mul_scale (
      .clk(clk),
      .a(acc_read_data[32*k +: 32]),
      .b(factor),
      .product(scaled[32*k +: 32])
    );

    assign addend[32*k +: 32] = (stage[ADD].mode == MODE_INIT) ? 32'h8000_0000 : scaled[32*k +: 32];

    kva_fp32_add u_add (
      .clk(clk),
      .a(addend[32*k +: 32]),
      .b(term[32*k +: 32]),
      .sum(sum[32*k +: 32])
    );
  end

  always_ff @(posedge clk) begin
    acc_write_address <= stage[WRITE].word;
    acc_write_data <= sum;
  end

  kva_sram_acc u_accumulator (
    .clk(clk),
    .read_enable(acc_read),
    .read_address(acc_read_address),
    .read_data(acc_read_data),
    .write_enable(acc_write),
    .write_address(acc_write_address),
    .write_data(acc_write_data),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[6:4]),
    .test_enable(test_enable)
  );

  // readout answers two cycles after the read
  logic       readout_pin;
  logic [2:1] readout_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_pin <= 1'b0;
      readout_stage <= '0;
      readout_valid <= 1'b0;
    end else begin
      readout_pin <= readout_request & ~value_read;
      readout_stage <= {readout_stage[1], readout_pin};
      readout_valid <= readout_stage[2];
    end
  end

  logic readout_clock;

  kva_clock_gate u_readout_gate (
    .clk(clk),
    .enable(readout_stage[2]),
    .test_enable(test_enable),
    .gated_clk(readout_clock)
  );

  always_ff @(posedge readout_clock) begin
    readout_data <= acc_read_data;
  end

  // step end: the batch's result leaves with its last write
  logic [31:0]  end_m;
  logic [31:0]  end_l;
  logic         end_empty;
  logic         done_marker;

  always_ff @(posedge clk) begin
    if (batch_end) begin
      end_m <= entry_m[entry];
      end_l <= entry_l[entry];
      end_empty <= entry_empty[entry];
    end
  end

  assign end_marker = batch_end && entry_step_last[entry];

  kva_attn_delay #(.WIDTH(1), .DEPTH(WRITE), .RESETTABLE(1'b1)) u_end (
    .clk(clk),
    .rst(rst),
    .in(end_marker),
    .out(done_marker)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      step_done <= 1'b0;
      result_m <= 32'd0;
      result_l <= 32'd0;
      result_empty <= 1'b1;
    end else begin
      step_done <= done_marker;
      if (done_marker) begin
        result_m <= end_m;
        result_l <= end_l;
        result_empty <= end_empty;
      end
    end
  end

endmodule
