// Shifts a fresh random bit into every scan chain each cycle, and checks the chains from
// FIRST_CHECKED on against their stitched length and polarity
module kva_shift_drive #(
  parameter int CHAINS = 16,
  parameter int FIRST_CHECKED = 0,
  parameter int MAX_LENGTH = 1250,
  parameter int MARGIN = 64
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int CYCLES = MAX_LENGTH + MARGIN;

  int   expected_length [CHAINS];
  bit   expected_inverted [CHAINS];
  bit   pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];
  int   errors = 0;

  // stitched chains, as tests/gate keeps them
  task automatic read_table();
    string path;
    string line;
    int handle;
    int chain;
    int length;
    int inverted;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("BENCH FAIL shift: no +chains=FILE given");
      errors++;
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL shift: cannot open %s", path);
      errors++;
      return;
    end
    while ($fgets(line, handle)) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      if ($sscanf(line, "%d %d %d", chain, length, inverted) != 3 || chain < 0 || chain >= CHAINS || length < 1 ||
          length > MAX_LENGTH || inverted > 1) begin
        $display("BENCH FAIL shift: unreadable line in %s: %s", path, line);
        errors++;
        continue;
      end
      expected_length[chain] = length;
      expected_inverted[chain] = inverted[0];
    end
    $fclose(handle);
    for (int chain = FIRST_CHECKED; chain < CHAINS; chain++) begin
      if (expected_length[chain] == 0) begin
        $display("BENCH FAIL shift: %s gives no length for chain %0d", path, chain);
        errors++;
      end
    end
  endtask

  initial begin
    int seed;
    int wrong;
    read_table();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    foreach (pattern[chain, cycle]) pattern[chain][cycle] = $urandom() & 1;

    // shift: drive between edges, sample just before the next drive
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle + 1 < CYCLES) scan_in[chain] = pattern[chain][cycle + 1];
      end
    end

    for (int chain = FIRST_CHECKED; chain < CHAINS && errors == 0; chain++) begin
      wrong = 0;
      for (int cycle = expected_length[chain] - 1; cycle < CYCLES; cycle++) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle - expected_length[chain] + 1] ^ expected_inverted[chain]))
          wrong++;
      end
      if (wrong != 0) begin
        $display("BENCH FAIL shift: chain %0d (%0d flops): %0d bits wrong", chain, expected_length[chain], wrong);
        errors++;
      end
    end

    $display("shift: %0d chains driven, %0d checked, %0d cycles", CHAINS, CHAINS - FIRST_CHECKED, CYCLES);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL shift: %0d errors", errors);
    $finish;
  end

endmodule
