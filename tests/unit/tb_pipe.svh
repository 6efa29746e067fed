// Shared loop of the pipelined unit benches: drive one vector a cycle, compare LATENCY later
int errors = 0;
int count = 0;
string path;

task automatic run_vectors(input int latency);
  if (!$value$plusargs("vectors=%s", path)) begin
    $fatal(1, "no +vectors= given");
  end
  if (!$value$plusargs("count=%d", count) || count <= 0) begin
    $fatal(1, "no +count= given");
  end
  $readmemh(path, vectors, 0, count - 1);
  for (int n = 0; n < count + latency; n++) begin
    @(negedge clk);
    if (n >= latency) begin
      check(n - latency);
    end
    if (n < count) begin
      drive(n);
    end
  end
  if (errors == 0) begin
    $display("UNIT PASS %0d vectors", count);
  end else begin
    $display("UNIT FAIL %0d of %0d vectors", errors, count);
  end
  $finish;
endtask
