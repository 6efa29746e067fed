// Gated partition and frozen partition side by side, every output compared after each edge
module kva_attn (
  input  logic         clk,
  input  logic         rst,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_header,
  input  logic [127:0] fill_data,
  input  logic         bcast_valid,
  input  logic         bcast_first,
  input  logic         bcast_last_pass,
  input  logic         bcast_odd,
  input  logic [255:0] bcast_basis,
  input  logic [15:0]  bcast_query,
  input  logic [31:0]  bcast_freq,
  input  logic         step_start,
  input  logic [7:0]   step_pages,
  output logic         step_ready,
  output logic         step_coef_free,
  output logic         step_value_free,
  output logic         step_done,
  input  logic         acc_req,
  input  logic [4:0]   acc_addr,
  output logic         acc_valid,
  output logic [127:0] acc_data,
  output logic [31:0]  acc_m,
  output logic [31:0]  acc_l,
  output logic         acc_empty,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic         frozen_fill_ready;
  logic         frozen_step_ready;
  logic         frozen_step_coef_free;
  logic         frozen_step_value_free;
  logic         frozen_step_done;
  logic         frozen_acc_valid;
  logic [127:0] frozen_acc_data;
  logic [31:0]  frozen_acc_m;
  logic [31:0]  frozen_acc_l;
  logic         frozen_acc_empty;
  logic [7:0]   frozen_bist_fail;
  logic [15:0]  frozen_scan_out;

  kva_attn_gated u_gated (.*);

  kva_attn_frozen u_frozen (
    .*,
    .fill_ready(frozen_fill_ready),
    .step_ready(frozen_step_ready),
    .step_coef_free(frozen_step_coef_free),
    .step_value_free(frozen_step_value_free),
    .step_done(frozen_step_done),
    .acc_valid(frozen_acc_valid),
    .acc_data(frozen_acc_data),
    .acc_m(frozen_acc_m),
    .acc_l(frozen_acc_l),
    .acc_empty(frozen_acc_empty),
    .bist_fail(frozen_bist_fail),
    .scan_out(frozen_scan_out)
  );

  // compare
  longint edges = 0;
  int     differences = 0;

  task automatic differ(input string name, input logic [127:0] gated, input logic [127:0] frozen);
    differences++;
    if (differences <= 10) begin
      $display("BENCH FAIL lockstep: %s gated %h frozen %h after edge %0d", name, gated, frozen, edges);
    end
  endtask

  always @(posedge clk) edges <= edges + 1;

  always @(negedge clk) begin
    if (fill_ready !== frozen_fill_ready) differ("fill_ready", 128'(fill_ready), 128'(frozen_fill_ready));
    if (step_ready !== frozen_step_ready) differ("step_ready", 128'(step_ready), 128'(frozen_step_ready));
    if (step_coef_free !== frozen_step_coef_free) differ("step_coef_free", 128'(step_coef_free), 128'(frozen_step_coef_free));
    if (step_value_free !== frozen_step_value_free) differ("step_value_free", 128'(step_value_free), 128'(frozen_step_value_free));
    if (step_done !== frozen_step_done) differ("step_done", 128'(step_done), 128'(frozen_step_done));
    if (acc_valid !== frozen_acc_valid) differ("acc_valid", 128'(acc_valid), 128'(frozen_acc_valid));
    if (acc_data !== frozen_acc_data) differ("acc_data", acc_data, frozen_acc_data);
    if (acc_m !== frozen_acc_m) differ("acc_m", 128'(acc_m), 128'(frozen_acc_m));
    if (acc_l !== frozen_acc_l) differ("acc_l", 128'(acc_l), 128'(frozen_acc_l));
    if (acc_empty !== frozen_acc_empty) differ("acc_empty", 128'(acc_empty), 128'(frozen_acc_empty));
    if (bist_fail !== frozen_bist_fail) differ("bist_fail", 128'(bist_fail), 128'(frozen_bist_fail));
    if (scan_out !== frozen_scan_out) differ("scan_out", 128'(scan_out), 128'(frozen_scan_out));
    if (differences > 0) $fatal(1, "lockstep: the gated partition left the frozen one after edge %0d", edges);
  end

  // The accumulator's read and write clocks have gates of their own, so a read and a write of
  // one word in one cycle no longer share an edge. With +no_collisions such a cycle fails the run.
  int collisions = 0;
  bit no_collisions = $test$plusargs("no_collisions");

  always @(posedge clk) begin
    if (!u_gated.u_value.u_accumulator.bist_en && u_gated.u_value.u_accumulator.macro_read
        && u_gated.u_value.u_accumulator.macro_write
        && u_gated.u_value.u_accumulator.macro_read_address == u_gated.u_value.u_accumulator.macro_write_address) begin
      collisions++;
      if (no_collisions) $fatal(1, "BENCH FAIL lockstep: %m read and wrote accumulator word %0d in one cycle",
                                u_gated.u_value.u_accumulator.macro_read_address);
    end
  end

  final if (differences == 0) begin
    $display("- lockstep: %m matched the frozen partition over %0d edges, %0d same-word accumulator collisions",
             edges, collisions);
  end

endmodule
