// Formal check of the value unit against its copy whose slot row counts reset to 1
module kva_attn_value_slot_rows_check #(
  parameter int TOKENS = kva_pkg::PASS_TOKENS
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 header_valid,
  input  logic                 header_slot,
  input  logic                 row_valid,
  input  logic [7:0]           row_address,
  input  logic [135:0]         row_data,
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
  input  logic                 readout_request,
  input  logic [4:0]           readout_address,
  input  logic                 bist_en,
  input  logic                 bist_we,
  input  logic                 bist_re,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear
);

  // read_plan, value_free, batch_start, step_done, result_m, result_l, result_empty,
  // readout_valid, readout_data and bist_fail
  localparam int OUTPUTS = 205;
  localparam logic [1:0] SKIP = 2'd0;

  logic [OUTPUTS-1:0] design_out;
  logic [OUTPUTS-1:0] copy_out;

  // Scan shift (test_enable high) opens the batch buffers' clock gates in every cycle, which
  // rewrites a running batch. The interface has test_mode and scan_en low in functional use and
  // in BIST, and the check covers those modes.
  kva_attn_value u_design (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .header_valid(header_valid),
    .header_slot(header_slot),
    .row_valid(row_valid),
    .row_address(row_address),
    .row_data(row_data),
    .read_plan(design_out[0]),
    .value_free(design_out[1]),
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
    .batch_start(design_out[2]),
    .step_done(design_out[3]),
    .result_m(design_out[35:4]),
    .result_l(design_out[67:36]),
    .result_empty(design_out[68]),
    .readout_request(readout_request),
    .readout_address(readout_address),
    .readout_valid(design_out[69]),
    .readout_data(design_out[197:70]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(design_out[204:198])
  );

  kva_attn_value_copy u_copy (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .header_valid(header_valid),
    .header_slot(header_slot),
    .row_valid(row_valid),
    .row_address(row_address),
    .row_data(row_data),
    .read_plan(copy_out[0]),
    .value_free(copy_out[1]),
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
    .batch_start(copy_out[2]),
    .step_done(copy_out[3]),
    .result_m(copy_out[35:4]),
    .result_l(copy_out[67:36]),
    .result_empty(copy_out[68]),
    .readout_request(readout_request),
    .readout_address(readout_address),
    .readout_valid(copy_out[69]),
    .readout_data(copy_out[197:70]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(copy_out[204:198])
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  // header seen since reset, per slot
  logic [1:0] seen;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        seen[s] <= 1'b0;
      end else if (header_valid && header_slot == 1'(s)) begin
        seen[s] <= 1'b1;
      end
    end
  end

  // The partition pushes no batch into two full buffers, because a pass starts only with
  // step_ready, which is low while both buffers are taken, and a started value pass ends before
  // the next batch arrives. The unit asserts this for the bench. Here a push may still meet a
  // full pair in the cycle in which the running batch leaves.
  always_comb begin
    if (!started) assume (rst);
    assume (!(batch_push && u_design.buffer_count == 2'd2 && !u_design.batch_pop));
    assert (design_out == copy_out);
  end

  // The macro arrays are left out, since they are too large for the proof. Both copies read the
  // same free data, as two macros with the same contents do while their pins agree, and the pins
  // are compared in every cycle. Read data follow the pins of earlier cycles only, so a pin that
  // differs fails the check before any read that it could change. A macro's clock gate opens on
  // its ce_in, ren_in or wen_in outside BIST and in every BIST cycle, so equal pins mean equal
  // accesses.
  for (genvar m = 0; m < 4; m++) begin : g_code
    always_comb begin
      assume (u_copy.g_code[m].u_memory.u_macro.rd_out == u_design.g_code[m].u_memory.u_macro.rd_out);
      assert (u_copy.g_code[m].u_memory.u_macro.pins == u_design.g_code[m].u_memory.u_macro.pins);
    end
  end

  always_comb begin
    assume (u_copy.u_accumulator.u_macro0.rdata_out == u_design.u_accumulator.u_macro0.rdata_out);
    assume (u_copy.u_accumulator.u_macro1.rdata_out == u_design.u_accumulator.u_macro1.rdata_out);
    assume (u_copy.u_accumulator.u_macro2.rdata_out == u_design.u_accumulator.u_macro2.rdata_out);
    assert (u_copy.u_accumulator.u_macro0.pins == u_design.u_accumulator.u_macro0.pins);
    assert (u_copy.u_accumulator.u_macro1.pins == u_design.u_accumulator.u_macro1.pins);
    assert (u_copy.u_accumulator.u_macro2.pins == u_design.u_accumulator.u_macro2.pins);
  end

  // Invariant for the induction. The row counts agree once a header has cleared them, and
  // before that a slot is neither loaded nor taken, and the running batch has no token in it,
  // so no logic reads the count. The rest of the sequencer state agrees in both copies.
`ifndef NO_INVARIANT
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (seen[s]) begin
        assert (u_design.slot_rows[s] == u_copy.slot_rows[s]);
      end else begin
        assert (!u_design.slot_loaded[s] && !u_design.slot_taken[s]);
      end
    end

    if (u_design.busy) begin
      for (int t = 0; t < TOKENS; t++) begin
        if (u_design.entry_mode[u_design.entry][2*t +: 2] != SKIP) begin
          assert (seen[u_design.entry_token[u_design.entry][6*t+5]]);
        end
      end
      assert (u_design.buffer_count != 2'd0);
      assert (u_design.entry == u_design.read_pointer);
    end

    assert (u_design.buffer_count != 2'd3);
    assert (u_design.write_pointer == (u_design.read_pointer ^ (u_design.buffer_count == 2'd1)));

    assert (u_design.busy == u_copy.busy);
    assert (u_design.entry == u_copy.entry);
    assert (u_design.token == u_copy.token);
    assert (u_design.word == u_copy.word);
    assert (u_design.buffer_count == u_copy.buffer_count);
    assert (u_design.read_pointer == u_copy.read_pointer);
    assert (u_design.write_pointer == u_copy.write_pointer);
    assert (u_design.record[0] == u_copy.record[0]);
    assert (u_design.record[1] == u_copy.record[1]);
    assert (u_design.slot_loaded[0] == u_copy.slot_loaded[0]);
    assert (u_design.slot_loaded[1] == u_copy.slot_loaded[1]);
    assert (u_design.slot_taken == u_copy.slot_taken);
    assert (u_design.readout_pending == u_copy.readout_pending);
  end
`endif

  // reach
  always_comb begin
    if (started && !rst) begin
      cover (seen[0] && u_design.slot_release[0]);
      cover (row_valid && !seen[row_address[7]] && u_design.slot_rows[row_address[7]] != u_copy.slot_rows[row_address[7]]);
    end
  end

endmodule

// fakeram7_256x34 without its array: rd_out is left free
module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  logic [43:0] pins;

  assign pins = {ce_in, we_in, addr_in, wd_in};

endmodule

// fakeregfile_32x46 without its array: rdata_out is left free
module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  logic [104:0] pins;

  assign pins = {ren_in, raddr_in, wen_in, waddr_in, wdata_in, wmask_in};

endmodule

// integrated clock gate: enable latched while the clock is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
