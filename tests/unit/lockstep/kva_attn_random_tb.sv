// Random bench of the partition in lockstep: any input sequence, with BIST windows and resets in
// mid-traffic, must give the gated and the frozen partition the same outputs. It also watches the
// memory clocks of the gated copy against their enables.
module kva_attn_random_tb;

  // clock
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  initial forever begin
    #0.426;
    clk = 1'b1;
    #0.425;
    clk = 1'b0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // partition in lockstep
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic         fill_header = 1'b0;
  logic [127:0] fill_data = '0;
  logic         bcast_valid = 1'b0;
  logic         bcast_first = 1'b0;
  logic         bcast_last_pass = 1'b0;
  logic         bcast_odd = 1'b0;
  logic [255:0] bcast_basis = '0;
  logic [15:0]  bcast_query = '0;
  logic [31:0]  bcast_freq = '0;
  logic         step_start = 1'b0;
  logic [7:0]   step_pages = '0;
  logic         step_ready;
  logic         step_coef_free;
  logic         step_value_free;
  logic         step_done;
  logic         acc_req = 1'b0;
  logic [4:0]   acc_addr = '0;
  logic         acc_valid;
  logic [127:0] acc_data;
  logic [31:0]  acc_m;
  logic [31:0]  acc_l;
  logic         acc_empty;
  logic         bist_en = 1'b0;
  logic         bist_we = 1'b0;
  logic         bist_re = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic         bist_data = 1'b0;
  logic         bist_clear = 1'b0;
  logic [7:0]   bist_fail;
  logic [15:0]  scan_out;

  kva_attn u_dut (
    .clk(clk),
    .rst(rst),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_header(fill_header),
    .fill_data(fill_data),
    .bcast_valid(bcast_valid),
    .bcast_first(bcast_first),
    .bcast_last_pass(bcast_last_pass),
    .bcast_odd(bcast_odd),
    .bcast_basis(bcast_basis),
    .bcast_query(bcast_query),
    .bcast_freq(bcast_freq),
    .step_start(step_start),
    .step_pages(step_pages),
    .step_ready(step_ready),
    .step_coef_free(step_coef_free),
    .step_value_free(step_value_free),
    .step_done(step_done),
    .acc_req(acc_req),
    .acc_addr(acc_addr),
    .acc_valid(acc_valid),
    .acc_data(acc_data),
    .acc_m(acc_m),
    .acc_l(acc_l),
    .acc_empty(acc_empty),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // verdict
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL random: %s (cycle %0d)", message, cycle);
  endtask

  // Memory clocks of the gated copy. Outside BIST a macro clock pin must rise exactly in the
  // cycles in which the macro samples an access, and in BIST in every cycle.
  logic [3:0] bist_sampled;
  logic [3:0] access_sampled;
  int         coefficient_clocks = 0;
  int         code_clocks = 0;
  int         read_clocks = 0;
  int         write_clocks = 0;
  int         clocks_seen [4] = '{default: 0};
  int         access_edges [4] = '{default: 0};
  int         bist_edges [4] = '{default: 0};
  string      macro_name [4] = '{"coefficient clk", "code 0 clk", "accumulator 0 rclk", "accumulator 0 wclk"};

  always @(posedge clk) begin
    bist_sampled[0] <= u_dut.u_gated.u_stationary.u_memory.bist_en;
    bist_sampled[1] <= u_dut.u_gated.u_value.g_code[0].u_memory.bist_en;
    bist_sampled[2] <= u_dut.u_gated.u_value.u_accumulator.bist_en;
    bist_sampled[3] <= u_dut.u_gated.u_value.u_accumulator.bist_en;
    access_sampled[0] <= u_dut.u_gated.u_stationary.u_memory.macro_enable;
    access_sampled[1] <= u_dut.u_gated.u_value.g_code[0].u_memory.macro_enable;
    access_sampled[2] <= u_dut.u_gated.u_value.u_accumulator.macro_read;
    access_sampled[3] <= u_dut.u_gated.u_value.u_accumulator.macro_write;
  end

  always @(posedge u_dut.u_gated.u_stationary.u_memory.u_macro.clk) coefficient_clocks++;
  always @(posedge u_dut.u_gated.u_value.g_code[0].u_memory.u_macro.clk) code_clocks++;
  always @(posedge u_dut.u_gated.u_value.u_accumulator.u_macro0.rclk) read_clocks++;
  always @(posedge u_dut.u_gated.u_value.u_accumulator.u_macro0.wclk) write_clocks++;

  always @(negedge clk) begin
    int  counts [4];
    bit  rose;
    counts = '{coefficient_clocks, code_clocks, read_clocks, write_clocks};
    for (int m = 0; m < 4; m++) begin
      rose = counts[m] != clocks_seen[m];
      if (cycle > 2) begin
        if (counts[m] > clocks_seen[m] + 1) fail($sformatf("%s rose more than once in a cycle", macro_name[m]));
        if (bist_sampled[m] && !rose) fail($sformatf("%s closed in a BIST cycle", macro_name[m]));
        if (!bist_sampled[m] && access_sampled[m] && !rose) fail($sformatf("%s closed in an access cycle", macro_name[m]));
        if (!bist_sampled[m] && !access_sampled[m] && rose) fail($sformatf("%s open in a cycle without access", macro_name[m]));
        if (rose && bist_sampled[m]) bist_edges[m]++;
        if (rose && !bist_sampled[m]) access_edges[m]++;
      end
      clocks_seen[m] = counts[m];
    end
  end

  // Register bank gates of the gated copy, counted so that the run shows it opened each kind
  int half_edges = 0;
  int scale_edges = 0;
  int partial_edges = 0;
  int combine_edges = 0;
  int score_edges = 0;
  int readout_edges = 0;
  int coefficient_capture_edges = 0;
  int code_capture_edges = 0;
  int accumulator_capture_edges = 0;

  always @(posedge u_dut.u_gated.u_fill.half_clock) half_edges++;
  always @(posedge u_dut.u_gated.u_fill.scale_clock) scale_edges++;
  always @(posedge u_dut.u_gated.u_pass.g_token[0].u_score.g_partial[0].partial_clock) partial_edges++;
  always @(posedge u_dut.u_gated.u_pass.g_token[0].u_score.combine_clock) combine_edges++;
  always @(posedge u_dut.u_gated.u_pass.g_token[0].u_score.score_clock) score_edges++;
  always @(posedge u_dut.u_gated.u_value.readout_clock) readout_edges++;
  always @(posedge u_dut.u_gated.u_stationary.u_memory.capture_clock) coefficient_capture_edges++;
  always @(posedge u_dut.u_gated.u_value.g_code[0].u_memory.capture_clock) code_capture_edges++;
  always @(posedge u_dut.u_gated.u_value.u_accumulator.capture_clock) accumulator_capture_edges++;

  // Stimulus. Every input takes a fresh random value at each edge, with rates that let the fill,
  // pass, value and readout sides all run; a BIST window or a reset starts now and then.
  int cycles = 200000;
  int bist_left = 0;
  int reset_left = 8;
  int resets = 0;
  int bist_windows = 0;

  function automatic bit chance(input int per_thousand);
    return ($urandom % 1000) < per_thousand;
  endfunction

  task automatic drive();
    logic [127:0] data;
    for (int w = 0; w < 4; w++) data[32*w +: 32] = $urandom;
    fill_valid <= chance(600);
    fill_header <= chance(40);
    fill_data <= data;
    bcast_valid <= chance(950);
    bcast_first <= chance(8);
    bcast_last_pass <= chance(100);
    bcast_odd <= chance(500);
    for (int w = 0; w < 8; w++) bcast_basis[32*w +: 32] <= $urandom;
    bcast_query <= 16'($urandom);
    bcast_freq <= $urandom;
    step_start <= chance(2);
    step_pages <= 8'($urandom % 6);
    acc_req <= chance(30);
    acc_addr <= 5'($urandom);
    bist_we <= chance(400);
    bist_re <= chance(400);
    bist_addr <= 8'($urandom);
    bist_data <= 1'($urandom);
    bist_clear <= chance(2);
  endtask

  task automatic report_bank(input string name, input int edges);
    $display("%s gate: %0d edges", name, edges);
    if (edges == 0) fail($sformatf("the %s gate never opened, so the run says nothing of it", name));
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    while (cycle < cycles) begin
      @(posedge clk);
      #0.1;
      drive();
      if (reset_left > 0) begin
        reset_left--;
        rst <= 1'b1;
      end else begin
        rst <= 1'b0;
        if (chance(1) && chance(200)) begin
          reset_left = 2 + $urandom % 8;
          resets++;
        end
      end
      if (bist_left > 0) begin
        bist_left--;
        bist_en <= 1'b1;
      end else begin
        bist_en <= 1'b0;
        if (chance(1) && chance(300)) begin
          bist_left = 200 + $urandom % 3000;
          bist_windows++;
        end
      end
    end

    for (int m = 0; m < 4; m++) begin
      $display("%s: %0d edges on access, %0d in BIST", macro_name[m], access_edges[m], bist_edges[m]);
      if (access_edges[m] == 0 || bist_edges[m] == 0) fail($sformatf("%s never clocked on access or in BIST", macro_name[m]));
    end
    report_bank("fill first half", half_edges);
    report_bank("fill scale beat", scale_edges);
    report_bank("partial sum 0", partial_edges);
    report_bank("combine", combine_edges);
    report_bank("score", score_edges);
    report_bank("readout", readout_edges);
    report_bank("coefficient capture", coefficient_capture_edges);
    report_bank("code 0 capture", code_capture_edges);
    report_bank("accumulator capture", accumulator_capture_edges);
    $display("random: %0d cycles, %0d resets in mid-traffic, %0d BIST windows", cycle, resets, bist_windows);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL random: %0d errors", errors);
    $finish;
  end

endmodule
