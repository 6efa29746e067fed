// Simulation model of the fakeregfile_32x46 macro, with the kit's pin names

// The read port puts the addressed word on rdata_out after the rclk edge that samples ren_in,
// and rdata_out holds until the next read. A read and a write of the same word on one edge
// read the old data. Each set bit of wmask_in lets its bit of wdata_in be written.
// +sram_fault=TEXT holds bit 0 of every word at 1 in each instance whose path contains TEXT.
// +sram_init_nan starts every word so that each FP32 lane of the accumulator word reads
// 0x7FC00000; the lane layout comes from kva_sram_acc, whose macros u_macro0 to u_macro2 hold
// bits 0 to 45, 46 to 91 and 92 to 137 of the word, so the model takes its slice from the
// last digit of its instance name.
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

  logic [45:0]  memory [32];
  logic [45:0]  stuck;
  logic [137:0] nan_word;
  string        instance_path = $sformatf("%m");

  function automatic bit path_contains(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // fault injection and start pattern
  initial begin
    string part;
    int slice;
    stuck = '0;
    if ($value$plusargs("sram_fault=%s", part) && part.len() > 0) begin
      if (path_contains(instance_path, part)) begin
        stuck[0] = 1'b1;
        $display("%s: bit 0 of every word stuck at 1", instance_path);
      end
    end
    if ($test$plusargs("sram_init_nan")) begin
      slice = int'(instance_path.getc(instance_path.len() - 1)) - int'("0");
      if (slice < 0 || slice > 2) begin
        $fatal(1, "%s: +sram_init_nan needs an instance name ending in 0, 1 or 2", instance_path);
      end
      nan_word = {10'b0, {4{32'h7FC0_0000}}};
      for (int word = 0; word < 32; word++) begin
        memory[word] = nan_word[46 * slice +: 46];
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] | stuck;
    end
  end

endmodule
