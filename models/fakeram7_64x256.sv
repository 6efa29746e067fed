// Simulation model of the fakeram7_64x256 macro, with the kit's pin names

// A read puts the addressed word on rd_out after the sampling edge, and rd_out holds until the
// next read; a write leaves rd_out alone. +sram_fault=TEXT holds bit 0 of every word at 1 in
// each instance whose path contains TEXT.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  logic [255:0] stuck;
  string        instance_path = $sformatf("%m");

  function automatic bit path_contains(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // fault injection
  initial begin
    string part;
    stuck = '0;
    if ($value$plusargs("sram_fault=%s", part) && part.len() > 0) begin
      if (path_contains(instance_path, part)) begin
        stuck[0] = 1'b1;
        $display("%s: bit 0 of every word stuck at 1", instance_path);
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in] | stuck;
    end
  end

endmodule
