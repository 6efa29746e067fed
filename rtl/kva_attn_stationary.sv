// Coefficient memory, page-slot records and the double-buffered stationary token set.
// Fill writes one coefficient row per token. A loader walks the partition's token stream page
// by page and reads the next B tokens into the next set while the active set feeds the dot
// products. At a pass's first column the next set becomes active and the loader starts over,
// moving to the following step after the step's last pass.
module kva_attn_stationary #(
  parameter int TOKENS = kva_pkg::PASS_TOKENS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // steps
  input  logic                  step_start,
  input  logic [7:0]            step_pages,

  // fill
  input  logic                  header_valid,
  input  logic                  header_slot,
  input  logic [5:0]            header_count,
  input  logic [31:0]           header_position,
  input  logic                  row_valid,
  input  logic [5:0]            row_address,
  input  logic [255:0]          row_data,
  output logic                  read_plan,
  output logic                  coef_free,

  // pass start at the input registers
  input  logic                  swap,
  input  logic                  swap_last_pass,

  // token sets
  output logic                  next_ready,
  output logic [TOKENS*256-1:0] active_coefficient,
  output logic [TOKENS*32-1:0]  active_position,
  output logic [TOKENS*32-1:0]  next_position,
  output logic [TOKENS-1:0]     active_valid,
  output logic [TOKENS*6-1:0]   active_token,
  output logic [TOKENS-1:0]     active_page_last,
  output logic                  active_step_first,
  output logic                  active_step_last,

  // memory BIST
  input  logic                  bist_en,
  input  logic                  bist_we,
  input  logic                  bist_re,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_clear,
  output logic                  bist_fail
);

  localparam int INDEX_BITS = $clog2(TOKENS + 1);
  localparam int READ_LATENCY = 5;

  // step queue, entry 0 is the step the loader walks
  logic [7:0] queue_pages [2];
  logic [1:0] queue_count;
  logic       pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(step_start) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_pages[0] <= (step_start && queue_count == 2'd1) ? step_pages : queue_pages[1];
    end else if (step_start && queue_count == 2'd0) begin
      queue_pages[0] <= step_pages;
    end
    if (step_start && queue_count == (pop ? 2'd2 : 2'd1)) begin
      queue_pages[1] <= step_pages;
    end
  end

  assign pop = swap & swap_last_pass;

  // page-slot records
  logic        slot_loaded [2];
  logic [5:0]  slot_count [2];
  logic [31:0] slot_position [2];
  logic [5:0]  slot_rows [2];

  // loader position in the token stream
  logic                  page_slot;
  logic [7:0]            page_index;
  logic [4:0]            page_token;
  logic [INDEX_BITS-1:0] load_index;
  logic                  have_step;
  logic                  page_exists;
  logic                  row_present;
  logic                  decide_invalid;
  logic                  decide_read;
  logic                  last_token;
  logic                  loading;

  assign loading = load_index != INDEX_BITS'(TOKENS);
  assign have_step = queue_count != 2'd0;
  assign page_exists = page_index < queue_pages[0];
  assign row_present = slot_loaded[page_slot] && (slot_rows[page_slot] > {1'b0, page_token});
  assign last_token = ({1'b0, page_token} == slot_count[page_slot] - 6'd1);
  assign decide_invalid = loading && !swap && have_step && !page_exists;
  assign decide_read = loading && !swap && have_step && page_exists && row_present;

  always_ff @(posedge clk) begin
    if (rst) begin
      page_slot <= 1'b0;
      page_index <= 8'd0;
      page_token <= 5'd0;
      load_index <= '0;
    end else begin
      if (swap) begin
        load_index <= '0;
        if (swap_last_pass) begin
          page_index <= 8'd0;
          page_token <= 5'd0;
        end
      end else if (decide_invalid) begin
        load_index <= load_index + INDEX_BITS'(1);
      end else if (decide_read) begin
        load_index <= load_index + INDEX_BITS'(1);
        if (last_token) begin
          page_token <= 5'd0;
          page_index <= page_index + 8'd1;
          page_slot <= ~page_slot;
        end else begin
          page_token <= page_token + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        slot_loaded[s] <= 1'b0;
        slot_rows[s] <= 6'd0;
      end else if (header_valid && header_slot == 1'(s)) begin
        slot_loaded[s] <= 1'b1;
        slot_rows[s] <= 6'd0;
      end else begin
        if (decide_read && last_token && page_slot == 1'(s)) begin
          slot_loaded[s] <= 1'b0;
        end
        if (row_valid && row_address[5] == 1'(s)) begin
          slot_rows[s] <= slot_rows[s] + 6'd1;
        end
      end
    end
  end

  // Slot release. A burst carries all 32 rows of its page whatever the page's count, so a slot
  // whose last token has been taken is freed only once its last row is written. Otherwise the
  // walker could issue a third burst while this one still arrives.
  logic [1:0] slot_take;
  logic [1:0] slot_taken;
  logic [1:0] slot_whole;
  logic [1:0] slot_release;

  for (genvar s = 0; s < 2; s++) begin : g_release
    assign slot_take[s] = decide_read && last_token && page_slot == 1'(s);
    assign slot_whole[s] = slot_rows[s] == 6'(kva_pkg::PAGE_TOKENS);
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
      coef_free <= 1'b0;
    end else begin
      coef_free <= |slot_release;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      slot_count[header_slot] <= header_count;
      slot_position[header_slot] <= header_position;
    end
  end

  // next set fields, decided one token a cycle
  logic [31:0]  next_position_token [TOKENS];
  logic         next_valid [TOKENS];
  logic [5:0]   next_token [TOKENS];
  logic         next_page_last [TOKENS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < TOKENS; k++) begin
      if ((decide_read || decide_invalid) && load_index == INDEX_BITS'(k)) begin
        next_valid[k] <= decide_read;
        next_position_token[k] <= slot_position[page_slot] + {27'd0, page_token};
        next_token[k] <= {page_slot, page_token};
        next_page_last[k] <= last_token;
      end
    end
  end

  // coefficient reads: planned three cycles ahead of the memory so that fill_ready can drop
  logic [READ_LATENCY:1]  read_stage;
  logic [INDEX_BITS-1:0]  read_target [READ_LATENCY:1];
  logic [5:0]             read_address [2:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[READ_LATENCY-1:1], decide_read};
    end
  end

  always_ff @(posedge clk) begin
    read_target[1] <= load_index;
    read_address[1] <= {page_slot, page_token};
    read_address[2] <= read_address[1];
    for (int i = 2; i <= READ_LATENCY; i++) begin
      read_target[i] <= read_target[i-1];
    end
  end

  assign read_plan = decide_read;
  assign next_ready = have_step && !loading && (read_stage == '0);

  // memory port registers; a fill write never meets a read, since fill_ready was low
  logic         memory_enable;
  logic         memory_write;
  logic [5:0]   memory_address;
  logic [255:0] memory_write_data;
  logic [255:0] memory_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= read_stage[2] | row_valid;
      memory_write <= ~read_stage[2] & row_valid;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= read_stage[2] ? read_address[2] : row_address;
    memory_write_data <= row_data;
  end

  // Assertions wait for three cycles out of reset, since from a random start the top's reset
  // reaches rst up to three edges after rst_n falls.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(!rst, 1) && $past(!rst, 2) && $past(!rst, 3) |-> !(read_stage[2] && row_valid));

  kva_sram_coef u_memory (
    .clk(clk),
    .enable(memory_enable),
    .write_enable(memory_write),
    .address(memory_address),
    .write_data(memory_write_data),
    .read_data(memory_read_data),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .test_enable(test_enable)
  );

  // coefficient banks, each behind its own clock gate
  logic         next_load [TOKENS];
  logic         active_load;

  assign active_load = swap;

  for (genvar k = 0; k < TOKENS; k++) begin : g_bank
    logic         next_clock;
    logic         active_clock;
    logic [255:0] next_bank;
    logic [255:0] active_bank;

    assign next_load[k] = read_stage[READ_LATENCY] && (read_target[READ_LATENCY] == INDEX_BITS'(k));

    kva_clock_gate u_next_gate (
      .clk(clk),
      .enable(next_load[k]),
      .test_enable(test_enable),
      .gated_clk(next_clock)
    );

    kva_clock_gate u_active_gate (
      .clk(clk),
      .enable(active_load),
      .test_enable(test_enable),
      .gated_clk(active_clock)
    );

    always_ff @(posedge next_clock) begin
      next_bank <= memory_read_data;
    end

    always_ff @(posedge active_clock) begin
      active_bank <= next_bank;
    end

    assign active_coefficient[256*k +: 256] = active_bank;
  end

  // token records of the active pass
  logic first_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b1;
      active_valid <= '0;
      active_step_first <= 1'b0;
      active_step_last <= 1'b0;
    end else if (swap) begin
      first_pending <= swap_last_pass;
      active_step_first <= first_pending;
      active_step_last <= swap_last_pass;
      for (int k = 0; k < TOKENS; k++) begin
        active_valid[k] <= next_valid[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      for (int k = 0; k < TOKENS; k++) begin
        active_position[32*k +: 32] <= next_position_token[k];
        active_token[6*k +: 6] <= next_token[k];
        active_page_last[k] <= next_page_last[k];
      end
    end
  end

  for (genvar k = 0; k < TOKENS; k++) begin : g_next_position
    assign next_position[32*k +: 32] = next_position_token[k];
  end

endmodule
