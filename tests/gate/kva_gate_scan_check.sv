`timescale 1ns / 1ps

// Shifts a random pattern through every scan chain and checks each chain's length and polarity
module kva_gate_scan_check #(
  parameter int CHAINS = 16,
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

  // expected chains
  task automatic read_table(output int flops);
    string path;
    string line;
    int handle;
    int chain;
    int length;
    int inverted;
    int fields;
    bit seen [CHAINS];
    flops = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("BENCH FAIL scan: no +chains=FILE given");
      errors++;
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL scan: cannot open %s", path);
      errors++;
      return;
    end
    while ($fgets(line, handle)) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      fields = $sscanf(line, "%d %d %d", chain, length, inverted);
      if (fields != 3 || chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH || inverted > 1 || seen[chain]) begin
        $display("BENCH FAIL scan: unreadable or out-of-range line in %s: %s", path, line);
        errors++;
        continue;
      end
      seen[chain] = 1;
      expected_length[chain] = length;
      expected_inverted[chain] = inverted[0];
      flops += length;
    end
    $fclose(handle);
    foreach (seen[chain]) begin
      if (!seen[chain]) begin
        $display("BENCH FAIL scan: %s gives no length for chain %0d", path, chain);
        errors++;
      end
    end
  endtask

  // whether scan_out of one chain shows scan_in of another after the given length and polarity
  function automatic bit shows_source(int chain, int source, int length, bit inverted);
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (pattern[source][cycle - length + 1] ^ inverted)) return 0;
    end
    return 1;
  endfunction

  // what the chain looks like instead, for the failure message
  function automatic string diagnose(int chain);
    for (int step = 0; step < CHAINS; step++) begin
      int source = (chain + step) % CHAINS;
      for (int length = 1; length <= CYCLES - MARGIN; length++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (shows_source(chain, source, length, inverted[0]))
            return $sformatf("it shows scan_in[%0d] after %0d flops%s", source, length, inverted ? ", inverted" : "");
        end
      end
    end
    return "it shows no scan input at any length";
  endfunction

  initial begin
    int flops;
    int seed;
    int checked;
    int wrong;
    int table_errors;
    read_table(flops);
    table_errors = errors;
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

    // After the edge of cycle p the last flop of a chain of length L holds the bit driven for
    // cycle p - L + 1, inverted once for each flop.
    for (int chain = 0; chain < CHAINS && table_errors == 0; chain++) begin
      checked = 0;
      wrong = 0;
      for (int cycle = expected_length[chain] - 1; cycle < CYCLES; cycle++) begin
        checked++;
        if (observed[chain][cycle] !== (pattern[chain][cycle - expected_length[chain] + 1] ^ expected_inverted[chain])) wrong++;
      end
      if (wrong != 0) begin
        $display("BENCH FAIL scan: chain %0d (%0d flops%s): %0d of %0d bits wrong, %s", chain, expected_length[chain],
                 expected_inverted[chain] ? ", inverted" : "", wrong, checked, diagnose(chain));
        errors++;
      end else begin
        $display("scan: chain %0d shifts through %0d flops%s", chain, expected_length[chain],
                 expected_inverted[chain] ? ", inverted" : "");
      end
    end

    $display("scan: %0d chains, %0d flops, %0d shift cycles, seed %0d", CHAINS, flops, CYCLES, seed);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL scan: %0d errors", errors);
    $finish;
  end

endmodule
