// Unit bench of kva_fp32_recip against model vectors {x, result}, with restarts while busy
module tb_kva_fp32_recip;
  localparam int CYCLES = 26;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic [31:0] x = '0;
  logic done;
  logic [31:0] result;
  logic [63:0] vectors [0:65535];
  int errors = 0;
  int count = 0;
  string path;

  always #1 clk = ~clk;

  kva_fp32_recip dut (.clk(clk), .rst(rst), .start(start), .x(x), .done(done), .result(result));

  task automatic divide(input logic [31:0] divisor, input int abandon_after);
    @(negedge clk);
    start = 1'b1;
    x = divisor;
    @(negedge clk);
    start = 1'b0;
    x = ~divisor;
    for (int c = 2; c < abandon_after; c++) begin
      @(negedge clk);
      if (done) begin
        errors++;
        $display("MISMATCH done %0d cycles after start, expected %0d", c, CYCLES);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    if (!$value$plusargs("count=%d", count) || count <= 0) begin
      $fatal(1, "no +count= given");
    end
    $readmemh(path, vectors, 0, count - 1);
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int n = 0; n < count; n++) begin
      if (n % 7 == 3) begin
        divide(vectors[(n + 1) % count][63:32], 5);
      end
      divide(vectors[n][63:32], CYCLES);
      @(negedge clk);
      if (!done) begin
        errors++;
        $display("MISMATCH %0d no done after %0d cycles", n, CYCLES);
      end else if (result !== vectors[n][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH %0d x=%08h got %08h expected %08h", n, vectors[n][63:32], result, vectors[n][31:0]);
        end
      end
      @(negedge clk);
      if (done) begin
        errors++;
        $display("MISMATCH %0d done longer than one cycle", n);
      end
    end
    if (errors == 0) begin
      $display("UNIT PASS %0d vectors", count);
    end else begin
      $display("UNIT FAIL %0d errors in %0d vectors", errors, count);
    end
    $finish;
  end
endmodule
