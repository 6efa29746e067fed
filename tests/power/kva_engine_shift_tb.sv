// Scan shift of the top at the shift clock, as the workload of its shift-mode power. Both clocks
// run in phase. At this level the partitions stand as their RTL, whose scan outputs are tied
// low, so only the top's own chains 64 to 71 are checked.
module kva_engine_shift_tb;

  real  period_ns = 10.0;
  logic clk = 1'b0;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  kva_engine dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .axi_arvalid    (),
    .axi_arready    (1'b0),
    .axi_araddr     (),
    .axi_arlen      (),
    .axi_arsize     (),
    .axi_arburst    (),
    .axi_arid       (),
    .axi_arcache    (),
    .axi_arprot     (),
    .axi_rvalid     (1'b0),
    .axi_rready     (),
    .axi_rdata      (512'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .axi_rid        (2'd0),
    .cmd_tvalid     (1'b0),
    .cmd_tready     (),
    .cmd_tdata      (256'd0),
    .cmd_tlast      (1'b0),
    .res_tvalid     (),
    .res_tready     (1'b1),
    .res_tdata      (),
    .res_tlast      (),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .bist_done      (),
    .bist_pass      (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  kva_shift_drive #(
    .CHAINS        (72),
    .FIRST_CHECKED (64)
  ) u_drive (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
