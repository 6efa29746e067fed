`timescale 1ns / 1ps

// Scan shift through the 72 chains of the top netlist and its four partition netlists
module kva_engine_scan_tb;

  logic        clk = 1'b0;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  // Both clocks run the 100 MHz shift clock in phase, since chain 71 holds the ring domain's flops.
  always #5 clk = ~clk;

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
    .res_tready     (1'b0),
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

  kva_gate_scan_check #(
    .CHAINS (72)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
