// Unit bench of the BIST controller with one collar of each kind on the macro models

`timescale 1ns / 1ps

module kva_bist_ctrl_tb;

  localparam real PERIOD = 0.851;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // controller
  logic        start_request = 1'b0;
  logic        idle = 1'b1;
  logic        start_answer;
  logic        start_refused;
  logic        busy;
  logic        clear_marks;
  logic        bist_en;
  logic        bist_we;
  logic        bist_re;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic [36:0] bist_fail;
  logic        bist_running;
  logic        bist_done;
  logic        bist_pass;
  logic [36:0] bist_result;

  kva_bist_ctrl dut (
    .clk           (clk),
    .rst           (rst),
    .start_request (start_request),
    .idle          (idle),
    .start_answer  (start_answer),
    .start_refused (start_refused),
    .busy          (busy),
    .clear_marks   (clear_marks),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass),
    .bist_result   (bist_result)
  );

  // The partition's collars sit behind two command registers (top and partition side) and two
  // fail registers; the top's collars are driven straight from the controller.
  logic [12:0] command;
  logic [12:0] command_top;
  logic [12:0] command_partition;
  logic [4:0]  partition_fail;
  logic [4:0]  partition_fail_out;
  logic [4:0]  partition_fail_top;
  logic        basis_fail;
  logic        word_fail;
  logic [1:0]  top_fail;

  assign command = {bist_en, bist_we, bist_re, bist_addr, bist_data, bist_clear};

  always @(posedge clk) begin
    command_top <= command;
    command_partition <= command_top;
    partition_fail_out <= partition_fail;
    partition_fail_top <= partition_fail_out;
    top_fail <= {word_fail, basis_fail};
  end

  always_comb begin
    bist_fail = '0;
    bist_fail[0] = partition_fail_top[0];
    bist_fail[1] = partition_fail_top[1];
    bist_fail[7:5] = partition_fail_top[4:2];
    bist_fail[32] = top_fail[0];
    bist_fail[34] = top_fail[1];
  end

  // functional side, driven from registers as a caller does
  logic         coef_enable = 1'b0;
  logic         coef_write = 1'b0;
  logic [5:0]   coef_address = '0;
  logic [255:0] coef_write_data = '0;
  logic [255:0] coef_read_data;
  logic         code_enable = 1'b0;
  logic         code_write = 1'b0;
  logic [7:0]   code_address = '0;
  logic [33:0]  code_write_data = '0;
  logic [33:0]  code_read_data;
  logic         acc_read = 1'b0;
  logic [4:0]   acc_read_address = '0;
  logic         acc_write = 1'b0;
  logic [4:0]   acc_write_address = '0;
  logic [127:0] acc_write_data = '0;
  logic [127:0] acc_read_data;
  logic         basis_enable = 1'b0;
  logic         basis_write = 1'b0;
  logic [7:0]   basis_address = '0;
  logic [127:0] basis_write_data = '0;
  logic [127:0] basis_read_data;
  logic         word_enable = 1'b0;
  logic         word_write = 1'b0;
  logic [7:0]   word_address = '0;
  logic [31:0]  word_write_data = '0;
  logic [31:0]  word_read_data;

  kva_sram_coef u_coef (
    .clk          (clk),
    .enable       (coef_enable),
    .write_enable (coef_write),
    .address      (coef_address),
    .write_data   (coef_write_data),
    .read_data    (coef_read_data),
    .bist_en      (command_partition[12]),
    .bist_we      (command_partition[11]),
    .bist_re      (command_partition[10]),
    .bist_addr    (command_partition[9:2]),
    .bist_data    (command_partition[1]),
    .bist_clear   (command_partition[0]),
    .bist_fail    (partition_fail[0]),
    .test_enable  (1'b0)
  );

  kva_sram_code u_code (
    .clk          (clk),
    .enable       (code_enable),
    .write_enable (code_write),
    .address      (code_address),
    .write_data   (code_write_data),
    .read_data    (code_read_data),
    .bist_en      (command_partition[12]),
    .bist_we      (command_partition[11]),
    .bist_re      (command_partition[10]),
    .bist_addr    (command_partition[9:2]),
    .bist_data    (command_partition[1]),
    .bist_clear   (command_partition[0]),
    .bist_fail    (partition_fail[1]),
    .test_enable  (1'b0)
  );

  kva_sram_acc u_acc (
    .clk           (clk),
    .read_enable   (acc_read),
    .read_address  (acc_read_address),
    .read_data     (acc_read_data),
    .write_enable  (acc_write),
    .write_address (acc_write_address),
    .write_data    (acc_write_data),
    .bist_en       (command_partition[12]),
    .bist_we       (command_partition[11]),
    .bist_re       (command_partition[10]),
    .bist_addr     (command_partition[9:2]),
    .bist_data     (command_partition[1]),
    .bist_clear    (command_partition[0]),
    .bist_fail     (partition_fail[4:2]),
    .test_enable   (1'b0)
  );

  kva_sram_basis u_basis (
    .clk          (clk),
    .enable       (basis_enable),
    .write_enable (basis_write),
    .address      (basis_address),
    .write_data   (basis_write_data),
    .read_data    (basis_read_data),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (basis_fail),
    .test_enable  (1'b0)
  );

  kva_sram_word u_word (
    .clk          (clk),
    .enable       (word_enable),
    .write_enable (word_write),
    .address      (word_address),
    .write_data   (word_write_data),
    .read_data    (word_read_data),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (word_fail),
    .test_enable  (1'b0)
  );

  // the crossing's side of the start handshake: a level until the answer
  int answers = 0;
  int refusals = 0;
  int mark_clears = 0;

  always @(posedge clk) begin
    if (start_request && start_answer) begin
      start_request <= 1'b0;
      answers <= answers + 1;
      if (start_refused) begin
        refusals <= refusals + 1;
      end
    end
    if (clear_marks) begin
      mark_clears <= mark_clears + 1;
    end
  end

  task automatic fail_check(input string what);
    $display("ERROR: %s", what);
    errors++;
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // Requests BIST and waits for the answer; returns the cycles to bist_done when started.
  task automatic run_bist(output int cycles, output logic refused);
    int start_cycle;
    int refusals_before;
    refusals_before = refusals;
    start_cycle = cycle;
    start_request = 1'b1;
    while (start_request) begin
      step();
    end
    refused = refusals != refusals_before;
    cycles = 0;
    if (!refused) begin
      while (!bist_done) begin
        step();
        if (cycle - start_cycle > 20000) begin
          $fatal(1, "BIST bench: FAIL, BIST never ends");
        end
      end
      cycles = cycle - start_cycle;
    end
  endtask

  // functional checks through the collars
  task automatic functional_checks();
    logic [255:0] pattern;
    pattern = {8{32'h1357_9BDF}};
    coef_enable = 1'b1;
    coef_write = 1'b1;
    coef_address = 6'd5;
    coef_write_data = pattern;
    step();
    coef_write = 1'b0;
    step();
    coef_enable = 1'b0;
    step();
    if (coef_read_data !== pattern) fail_check("coefficient read two cycles after its address");
    coef_enable = 1'b1;
    coef_write = 1'b1;
    coef_address = 6'd6;
    coef_write_data = ~pattern;
    step();
    coef_enable = 1'b0;
    coef_write = 1'b0;
    step();
    step();
    if (coef_read_data !== pattern) fail_check("coefficient capture does not hold over a write");

    // 1R1W: a read and a write of one word in the same cycle read the old data
    acc_write = 1'b1;
    acc_write_address = 5'd3;
    acc_write_data = {32'hAAAA_0003, 32'hBBBB_0002, 32'hCCCC_0001, 32'hDDDD_0000};
    step();
    acc_read = 1'b1;
    acc_read_address = 5'd3;
    acc_write_data = ~acc_write_data;
    step();
    acc_write = 1'b0;
    acc_read = 1'b1;
    step();
    acc_read = 1'b0;
    if (acc_read_data !== {32'hAAAA_0003, 32'hBBBB_0002, 32'hCCCC_0001, 32'hDDDD_0000}) begin
      fail_check("accumulator read beside a write of the same word");
    end
    step();
    if (acc_read_data !== ~{32'hAAAA_0003, 32'hBBBB_0002, 32'hCCCC_0001, 32'hDDDD_0000}) begin
      fail_check("accumulator read after the write");
    end

    word_enable = 1'b1;
    word_write = 1'b1;
    word_address = 8'd200;
    word_write_data = 32'hFEDC_BA98;
    basis_enable = 1'b1;
    basis_write = 1'b1;
    basis_address = 8'd255;
    basis_write_data = {4{32'h0F1E_2D3C}};
    code_enable = 1'b1;
    code_write = 1'b1;
    code_address = 8'd128;
    code_write_data = 34'h2_89AB_CDEF;
    step();
    word_write = 1'b0;
    basis_write = 1'b0;
    code_write = 1'b0;
    step();
    word_enable = 1'b0;
    basis_enable = 1'b0;
    code_enable = 1'b0;
    step();
    if (word_read_data !== 32'hFEDC_BA98) fail_check("word read");
    if (basis_read_data !== {4{32'h0F1E_2D3C}}) fail_check("basis read");
    if (code_read_data !== 34'h2_89AB_CDEF) fail_check("code read");
  endtask

  // Reads back one word of each memory through the functional side.
  task automatic check_zero(input logic [7:0] address);
    coef_enable = 1'b1;
    coef_address = address[5:0];
    code_enable = 1'b1;
    code_address = address;
    acc_read = 1'b1;
    acc_read_address = address[4:0];
    basis_enable = 1'b1;
    basis_address = address;
    word_enable = 1'b1;
    word_address = address;
    step();
    coef_enable = 1'b0;
    code_enable = 1'b0;
    acc_read = 1'b0;
    basis_enable = 1'b0;
    word_enable = 1'b0;
    step();
    if (coef_read_data !== '0 || code_read_data !== '0 || acc_read_data !== '0 ||
        basis_read_data !== '0 || word_read_data !== '0) begin
      fail_check($sformatf("memories not zero at address %0d after BIST", address));
    end
    if (u_acc.captured[137:128] !== '0) begin
      fail_check("unused accumulator bits not zero after BIST");
    end
  endtask

  initial begin
    int cycles;
    logic refused;
    int expect_fail;
    logic [36:0] expected;

    expected = '0;
    if ($value$plusargs("expect_fail=%d", expect_fail)) begin
      expected[expect_fail] = 1'b1;
    end

    repeat (4) step();
    rst = 1'b0;
    step();
    if (busy || bist_done || bist_running || bist_en) fail_check("controller not idle after reset");

    // the accumulator models' start pattern
    if ($test$plusargs("sram_init_nan")) begin
      acc_read = 1'b1;
      acc_read_address = 5'd17;
      step();
      acc_read = 1'b0;
      step();
      if (acc_read_data !== {4{32'h7FC0_0000}}) fail_check("accumulator start pattern");
    end

    // a planted fault shows in functional reads too
    if (!$test$plusargs("sram_fault")) begin
      functional_checks();
    end

    // refused while the engine is busy
    idle = 1'b0;
    run_bist(cycles, refused);
    if (!refused || bist_done || mark_clears != 0) fail_check("BIST not refused while busy");
    idle = 1'b1;

    // a command taken during the settle window still refuses the start
    fork
      run_bist(cycles, refused);
      begin
        repeat (3) step();
        idle = 1'b0;
      end
    join
    if (!refused) fail_check("BIST started although idle fell while busy was rising");
    idle = 1'b1;

    // a full run
    fork
      run_bist(cycles, refused);
      begin
        repeat (200) step();
        if (!busy || !bist_running) fail_check("busy or bist_running low during the run");

        // a second request during the run is refused and the run goes on
        start_request = 1'b1;
        while (start_request) step();
        if (refusals != 3 || !bist_running) fail_check("request during the run not refused");
      end
    join
    $display("BIST run: %0d cycles, pass %b, fail bits %h", cycles, bist_pass, bist_result);
    $display("FIGURE bist_cycles %0d", cycles);
    if (refused) fail_check("BIST refused while idle");
    if (cycles >= 3000) fail_check("BIST takes 3,000 cycles or more");
    if (mark_clears != 1) fail_check("loaded marks not cleared exactly once");
    if (busy || bist_running || !bist_done) fail_check("status after the run");
    if (bist_result !== expected || bist_pass !== (expected == '0)) begin
      fail_check($sformatf("fail bits %h pass %b, expected %h", bist_result, bist_pass, expected));
    end
    if (expected == '0) begin
      check_zero(8'd0);
      check_zero(8'd31);
      check_zero(8'd63);
      check_zero(8'd255);
    end

    // results hold until the next run, which clears them first
    repeat (50) step();
    if (!bist_done || bist_result !== expected) fail_check("results did not hold");
    run_bist(cycles, refused);
    if (refused || bist_result !== expected) fail_check("second run differs");

    // a reset clears the results
    rst = 1'b1;
    step();
    rst = 1'b0;
    step();
    if (bist_done || bist_pass || bist_result !== '0) fail_check("results survive the reset");

    if (errors == 0) begin
      $display("BIST bench: PASS");
    end else begin
      $fatal(1, "BIST bench: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "BIST bench: watchdog");
  end

endmodule
