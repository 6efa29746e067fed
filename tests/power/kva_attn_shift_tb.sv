// Scan shift of the partition at the shift clock, as the workload of its shift-mode power
module kva_attn_shift_tb;

  real  period_ns = 10.0;
  logic clk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  kva_attn dut (
    .clk             (clk),
    .rst             (1'b0),
    .fill_valid      (1'b0),
    .fill_ready      (),
    .fill_header     (1'b0),
    .fill_data       (128'd0),
    .bcast_valid     (1'b0),
    .bcast_first     (1'b0),
    .bcast_last_pass (1'b0),
    .bcast_odd       (1'b0),
    .bcast_basis     (256'd0),
    .bcast_query     (16'd0),
    .bcast_freq      (32'd0),
    .step_start      (1'b0),
    .step_pages      (8'd0),
    .step_ready      (),
    .step_coef_free  (),
    .step_value_free (),
    .step_done       (),
    .acc_req         (1'b0),
    .acc_addr        (5'd0),
    .acc_valid       (),
    .acc_data        (),
    .acc_m           (),
    .acc_l           (),
    .acc_empty       (),
    .bist_en         (1'b0),
    .bist_we         (1'b0),
    .bist_re         (1'b0),
    .bist_addr       (8'd0),
    .bist_data       (1'b0),
    .bist_clear      (1'b0),
    .bist_fail       (),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (1'b1),
    .test_mode       (1'b1)
  );

  kva_shift_drive #(
    .CHAINS (16)
  ) u_drive (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
