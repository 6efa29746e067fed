// The gated store beside the frozen store under random traffic, BIST, scan and resets

module kva_store_review_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // inputs, driven in the low phase
  logic         rst;
  logic         rst_n;
  logic         bist_en;
  logic         bist_we;
  logic         bist_re;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_clear;
  logic         basis_read;
  logic [7:0]   basis_read_address;
  logic         basis_first;
  logic         basis_last_pass;
  logic         basis_odd;
  logic         basis_write;
  logic [7:0]   basis_write_address;
  logic [255:0] basis_write_data;
  logic         query_read;
  logic [7:0]   query_read_address;
  logic         query_read_word;
  logic         query_write;
  logic [7:0]   query_write_address;
  logic [31:0]  query_write_data;
  logic         table_read;
  logic [8:0]   table_read_entry;
  logic         page_write;
  logic [8:0]   page_write_entry;
  logic [31:0]  page_write_data;
  logic         scan_en;
  logic         test_mode;

  // outputs of both stores
  typedef struct packed {
    logic [4:0]   bist_fail;
    logic         table_valid;
    logic [27:0]  table_data;
    logic         page_write_ready;
    logic         bcast_valid;
    logic         bcast_first;
    logic         bcast_last_pass;
    logic         bcast_odd;
    logic [255:0] bcast_basis;
    logic [15:0]  bcast_query;
    logic [31:0]  bcast_freq;
  } outputs_t;

  outputs_t gated_out;
  outputs_t frozen_out;

  kva_store u_gated (
    .clk(clk), .rst(rst), .rst_n(rst_n),
    .bist_en(bist_en), .bist_we(bist_we), .bist_re(bist_re), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_clear(bist_clear), .bist_fail(gated_out.bist_fail),
    .basis_read(basis_read), .basis_read_address(basis_read_address), .basis_first(basis_first),
    .basis_last_pass(basis_last_pass), .basis_odd(basis_odd), .basis_write(basis_write),
    .basis_write_address(basis_write_address), .basis_write_data(basis_write_data),
    .query_read(query_read), .query_read_address(query_read_address), .query_read_word(query_read_word),
    .query_write(query_write), .query_write_address(query_write_address), .query_write_data(query_write_data),
    .table_read(table_read), .table_read_entry(table_read_entry), .table_valid(gated_out.table_valid),
    .table_data(gated_out.table_data), .page_write(page_write), .page_write_entry(page_write_entry),
    .page_write_data(page_write_data), .page_write_ready(gated_out.page_write_ready),
    .bcast_valid(gated_out.bcast_valid), .bcast_first(gated_out.bcast_first),
    .bcast_last_pass(gated_out.bcast_last_pass), .bcast_odd(gated_out.bcast_odd),
    .bcast_basis(gated_out.bcast_basis), .bcast_query(gated_out.bcast_query), .bcast_freq(gated_out.bcast_freq),
    .scan_en(scan_en), .test_mode(test_mode)
  );

  kva_store_frozen u_frozen (
    .clk(clk), .rst(rst), .rst_n(rst_n),
    .bist_en(bist_en), .bist_we(bist_we), .bist_re(bist_re), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_clear(bist_clear), .bist_fail(frozen_out.bist_fail),
    .basis_read(basis_read), .basis_read_address(basis_read_address), .basis_first(basis_first),
    .basis_last_pass(basis_last_pass), .basis_odd(basis_odd), .basis_write(basis_write),
    .basis_write_address(basis_write_address), .basis_write_data(basis_write_data),
    .query_read(query_read), .query_read_address(query_read_address), .query_read_word(query_read_word),
    .query_write(query_write), .query_write_address(query_write_address), .query_write_data(query_write_data),
    .table_read(table_read), .table_read_entry(table_read_entry), .table_valid(frozen_out.table_valid),
    .table_data(frozen_out.table_data), .page_write(page_write), .page_write_entry(page_write_entry),
    .page_write_data(page_write_data), .page_write_ready(frozen_out.page_write_ready),
    .bcast_valid(frozen_out.bcast_valid), .bcast_first(frozen_out.bcast_first),
    .bcast_last_pass(frozen_out.bcast_last_pass), .bcast_odd(frozen_out.bcast_odd),
    .bcast_basis(frozen_out.bcast_basis), .bcast_query(frozen_out.bcast_query), .bcast_freq(frozen_out.bcast_freq)
  );

  // memory clock pins and what each macro samples
  logic [4:0] macro_clock;
  logic [4:0] macro_enable;
  logic [4:0] gate_enable;
  logic [4:0] mux_expected;

  assign macro_clock = {u_gated.g_table[1].u_sram.u_macro.clk, u_gated.g_table[0].u_sram.u_macro.clk,
                        u_gated.u_query.u_macro.clk,
                        u_gated.g_basis[1].u_sram.u_macro.clk, u_gated.g_basis[0].u_sram.u_macro.clk};
  assign macro_enable = {u_gated.g_table[1].u_sram.u_macro.ce_in, u_gated.g_table[0].u_sram.u_macro.ce_in,
                         u_gated.u_query.u_macro.ce_in,
                         u_gated.g_basis[1].u_sram.u_macro.ce_in, u_gated.g_basis[0].u_sram.u_macro.ce_in};
  assign gate_enable = {u_gated.g_table[1].u_sram.enable, u_gated.g_table[0].u_sram.enable,
                        u_gated.u_query.enable, u_gated.g_basis[1].u_sram.enable, u_gated.g_basis[0].u_sram.enable};
  assign mux_expected = {5{bist_en}} & {5{bist_we | bist_re}} | ~{5{bist_en}} & gate_enable;

  int unsigned rises [5];

  for (genvar m = 0; m < 5; m++) begin : g_watch
    always @(posedge macro_clock[m]) rises[m]++;
  end

  // checks, in the low phase after each edge
  longint unsigned edges = 0;
  int unsigned     failures = 0;
  int unsigned     last_rises [5];
  logic [4:0]      open_expected;
  logic [4:0]      access_expected;
  logic            test_expected;
  longint unsigned bist_cycles = 0;
  longint unsigned shift_cycles = 0;
  longint unsigned accesses = 0;
  longint unsigned closed = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= 10) $display("BENCH FAIL review: %s after clk edge %0d", text, edges);
  endtask

  always @(negedge clk) begin
    edges++;
    if (edges > 2) begin
      if (gated_out !== frozen_out) begin
        fail($sformatf("outputs differ, gated %h frozen %h", gated_out, frozen_out));
      end
      for (int m = 0; m < 5; m++) begin
        int unsigned delta;
        delta = rises[m] - last_rises[m];
        if (delta != (open_expected[m] ? 1 : 0)) begin
          fail($sformatf("memory %0d clock rose %0d times, gate enable was %b", m, delta, open_expected[m]));
        end
        if (access_expected[m] && delta != 1) begin
          fail($sformatf("memory %0d sampled an access with its clock closed", m));
        end
        if (test_expected && delta != 1) begin
          fail($sformatf("memory %0d not clocked in a BIST, shift or test cycle", m));
        end
        if (access_expected[m]) accesses++;
        if (!open_expected[m]) closed++;
      end
    end
    for (int m = 0; m < 5; m++) last_rises[m] = rises[m];

    // collar mux outputs against their select and values
    if (macro_enable !== mux_expected) begin
      fail($sformatf("collar enable mux gives %b, expected %b (bist_en %b)", macro_enable, mux_expected, bist_en));
    end
  end

  // expectations for the coming edge, taken in the low phase once the inputs have settled
  always @(negedge clk) begin
    #0.25;
    open_expected = gate_enable | {5{bist_en | scan_en | test_mode}};
    access_expected = macro_enable;
    test_expected = bist_en | scan_en | test_mode;
    if (bist_en) bist_cycles++;
    if (scan_en | test_mode) shift_cycles++;
  end

  // stimulus
  int unsigned cycles;
  int unsigned seed_value;

  task automatic idle_inputs();
    basis_read = 1'b0;
    basis_write = 1'b0;
    query_read = 1'b0;
    query_write = 1'b0;
    table_read = 1'b0;
    page_write = 1'b0;
  endtask

  task automatic random_traffic(int density);
    basis_read = ($urandom_range(99) < density);
    basis_write = !basis_read && ($urandom_range(99) < 10);
    basis_read_address = 8'($urandom_range(31));
    basis_write_address = 8'($urandom_range(31));
    basis_write_data = {8{$urandom()}};
    basis_first = 1'($urandom);
    basis_last_pass = 1'($urandom);
    basis_odd = 1'($urandom);
    query_read = ($urandom_range(99) < density);
    query_write = ($urandom_range(99) < 10);
    query_read_address = 8'($urandom_range(15));
    query_read_word = 1'($urandom);
    query_write_address = 8'($urandom_range(15));
    query_write_data = $urandom();
    table_read = ($urandom_range(99) < density / 4);
    table_read_entry = 9'($urandom);
    page_write = ($urandom_range(99) < 20);
    page_write_entry = 9'($urandom);
    page_write_data = $urandom();
  endtask

  // One BIST window in the controller's order: bist_en alone for a cycle, then the march, then
  // drain cycles with bist_en held. A variant starts with an access in bist_en's first cycle and
  // one ends bist_en with the last read.
  task automatic bist_window(int unsigned length);
    int variant;
    variant = $urandom_range(2);
    idle_inputs();
    bist_en = 1'b1;
    bist_clear = 1'b1;
    bist_we = (variant == 1);
    bist_re = 1'b0;
    @(negedge clk);
    bist_clear = 1'b0;
    for (int unsigned i = 0; i < length; i++) begin
      bist_we = 1'($urandom);
      bist_re = !bist_we;
      bist_addr = 8'($urandom_range(7));
      bist_data = 1'($urandom_range(9) == 0);
      @(negedge clk);
    end
    bist_we = 1'b0;
    if (variant == 2) begin
      bist_re = 1'b1;
      @(negedge clk);
      bist_re = 1'b0;
      bist_en = 1'b0;
    end else begin
      bist_re = 1'b0;
      repeat (4) @(negedge clk);
      bist_en = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    rst = 1'b1;
    rst_n = 1'b0;
    bist_en = 1'b0;
    bist_we = 1'b0;
    bist_re = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
    bist_clear = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    basis_first = 1'b0;
    basis_last_pass = 1'b0;
    basis_odd = 1'b0;
    basis_read_address = '0;
    basis_write_address = '0;
    basis_write_data = '0;
    query_read_address = '0;
    query_read_word = 1'b0;
    query_write_address = '0;
    query_write_data = '0;
    table_read_entry = '0;
    page_write_entry = '0;
    page_write_data = '0;
    idle_inputs();
    repeat (4) @(negedge clk);

    // An access arrives in the first cycle after reset.
    rst = 1'b0;
    rst_n = 1'b1;
    bist_clear = 1'b0;
    random_traffic(100);

    while (edges < cycles) begin
      int choice;
      choice = $urandom_range(999);
      if (choice < 3) begin
        // reset in mid-traffic, with accesses held at its inputs
        rst = 1'b1;
        rst_n = 1'b0;
        repeat ($urandom_range(1, 3)) begin
          random_traffic(90);
          @(negedge clk);
        end
        rst = 1'b0;
        rst_n = 1'b1;
        random_traffic(100);
      end else if (choice < 6) begin
        bist_window($urandom_range(1, 60));
        random_traffic(100);
      end else if (choice < 9) begin
        // shift or capture with the functional inputs random, as scanned registers would be
        scan_en = 1'($urandom);
        test_mode = !scan_en || 1'($urandom);
        repeat ($urandom_range(1, 30)) begin
          random_traffic(50);
          @(negedge clk);
        end
        scan_en = 1'b0;
        test_mode = 1'b0;
        random_traffic(100);
      end else begin
        random_traffic(choice < 500 ? 95 : 30);
      end
      @(negedge clk);
    end

    $display("- review: %0d clk edges, %0d memory accesses, %0d closed memory edges, %0d BIST and %0d test cycles",
             edges, accesses, closed, bist_cycles, shift_cycles);
    if (failures == 0 && bist_cycles > 0 && shift_cycles > 0 && closed > 0) begin
      $display("BENCH PASS");
    end else begin
      if (failures == 0) $display("BENCH FAIL review: a case class was never reached");
      $display("BENCH FAIL review: %0d failures", failures);
    end
    $finish;
  end

endmodule
