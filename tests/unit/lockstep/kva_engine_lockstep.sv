// Gated engine and frozen engine side by side, every output compared after each edge of its clock
module kva_engine
  import kva_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                axi_arvalid,
  input  logic                axi_arready,
  output logic [39:0]         axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic [2:0]          axi_arsize,
  output logic [1:0]          axi_arburst,
  output logic [1:0]          axi_arid,
  output logic [3:0]          axi_arcache,
  output logic [2:0]          axi_arprot,
  input  logic                axi_rvalid,
  output logic                axi_rready,
  input  logic [511:0]        axi_rdata,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast,
  input  logic [1:0]          axi_rid,
  input  logic                cmd_tvalid,
  output logic                cmd_tready,
  input  logic [255:0]        cmd_tdata,
  input  logic                cmd_tlast,
  output logic                res_tvalid,
  input  logic                res_tready,
  output logic [127:0]        res_tdata,
  output logic                res_tlast,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                ring_in_valid,
  input  logic [7:0]          ring_in_data,
  output logic                ring_out_valid,
  output logic [7:0]          ring_out_data,
  output logic                bist_done,
  output logic                bist_pass,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [CHAINS-1:0]   scan_in,
  output logic [CHAINS-1:0]   scan_out
);

  logic                 frozen_axi_arvalid;
  logic [39:0]          frozen_axi_araddr;
  logic [7:0]           frozen_axi_arlen;
  logic [2:0]           frozen_axi_arsize;
  logic [1:0]           frozen_axi_arburst;
  logic [1:0]           frozen_axi_arid;
  logic [3:0]           frozen_axi_arcache;
  logic [2:0]           frozen_axi_arprot;
  logic                 frozen_axi_rready;
  logic                 frozen_cmd_tready;
  logic                 frozen_res_tvalid;
  logic [127:0]         frozen_res_tdata;
  logic                 frozen_res_tlast;
  logic                 frozen_ring_out_valid;
  logic [7:0]           frozen_ring_out_data;
  logic                 frozen_bist_done;
  logic                 frozen_bist_pass;
  logic [CHAINS-1:0]    frozen_scan_out;

  kva_engine_gated u_gated (.*);

  kva_engine_frozen u_frozen (
    .*,
    .axi_arvalid(frozen_axi_arvalid),
    .axi_araddr(frozen_axi_araddr),
    .axi_arlen(frozen_axi_arlen),
    .axi_arsize(frozen_axi_arsize),
    .axi_arburst(frozen_axi_arburst),
    .axi_arid(frozen_axi_arid),
    .axi_arcache(frozen_axi_arcache),
    .axi_arprot(frozen_axi_arprot),
    .axi_rready(frozen_axi_rready),
    .cmd_tready(frozen_cmd_tready),
    .res_tvalid(frozen_res_tvalid),
    .res_tdata(frozen_res_tdata),
    .res_tlast(frozen_res_tlast),
    .ring_out_valid(frozen_ring_out_valid),
    .ring_out_data(frozen_ring_out_data),
    .bist_done(frozen_bist_done),
    .bist_pass(frozen_bist_pass),
    .scan_out(frozen_scan_out)
  );

  // compare
  longint edges = 0;
  int     differences = 0;

  task automatic differ(input string name, input logic [511:0] gated, input logic [511:0] frozen);
    differences++;
    if (differences <= 10) begin
      $display("BENCH FAIL lockstep: %s gated %h frozen %h after clk edge %0d", name, gated, frozen, edges);
    end
  endtask

  always @(posedge clk) edges <= edges + 1;

  always @(negedge clk) begin
    if (axi_arvalid !== frozen_axi_arvalid) differ("axi_arvalid", 512'(axi_arvalid), 512'(frozen_axi_arvalid));
    if (axi_araddr !== frozen_axi_araddr) differ("axi_araddr", 512'(axi_araddr), 512'(frozen_axi_araddr));
    if (axi_arlen !== frozen_axi_arlen) differ("axi_arlen", 512'(axi_arlen), 512'(frozen_axi_arlen));
    if (axi_arsize !== frozen_axi_arsize) differ("axi_arsize", 512'(axi_arsize), 512'(frozen_axi_arsize));
    if (axi_arburst !== frozen_axi_arburst) differ("axi_arburst", 512'(axi_arburst), 512'(frozen_axi_arburst));
    if (axi_arid !== frozen_axi_arid) differ("axi_arid", 512'(axi_arid), 512'(frozen_axi_arid));
    if (axi_arcache !== frozen_axi_arcache) differ("axi_arcache", 512'(axi_arcache), 512'(frozen_axi_arcache));
    if (axi_arprot !== frozen_axi_arprot) differ("axi_arprot", 512'(axi_arprot), 512'(frozen_axi_arprot));
    if (axi_rready !== frozen_axi_rready) differ("axi_rready", 512'(axi_rready), 512'(frozen_axi_rready));
    if (cmd_tready !== frozen_cmd_tready) differ("cmd_tready", 512'(cmd_tready), 512'(frozen_cmd_tready));
    if (res_tvalid !== frozen_res_tvalid) differ("res_tvalid", 512'(res_tvalid), 512'(frozen_res_tvalid));
    if (res_tdata !== frozen_res_tdata) differ("res_tdata", 512'(res_tdata), 512'(frozen_res_tdata));
    if (res_tlast !== frozen_res_tlast) differ("res_tlast", 512'(res_tlast), 512'(frozen_res_tlast));
    if (scan_out !== frozen_scan_out) differ("scan_out", 512'(scan_out), 512'(frozen_scan_out));
    if (differences > 0) $fatal(1, "lockstep: the gated engine left the frozen one after clk edge %0d", edges);
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid !== frozen_ring_out_valid) differ("ring_out_valid", 512'(ring_out_valid), 512'(frozen_ring_out_valid));
    if (ring_out_data !== frozen_ring_out_data) differ("ring_out_data", 512'(ring_out_data), 512'(frozen_ring_out_data));
    if (bist_done !== frozen_bist_done) differ("bist_done", 512'(bist_done), 512'(frozen_bist_done));
    if (bist_pass !== frozen_bist_pass) differ("bist_pass", 512'(bist_pass), 512'(frozen_bist_pass));
    if (differences > 0) $fatal(1, "lockstep: the gated engine left the frozen one after clk edge %0d", edges);
  end

  // The accumulator's read and write clocks have gates of their own, so a read and a write of
  // one word in one cycle no longer share an edge. With +no_collisions such a cycle fails the run.
  int collisions = 0;
  bit no_collisions = $test$plusargs("no_collisions");

  task automatic collision(input string partition, input logic read, input logic write, input logic bist,
                           input logic [4:0] read_address, input logic [4:0] write_address);
    if (!bist && read && write && read_address == write_address) begin
      collisions++;
      if (no_collisions) $fatal(1, "BENCH FAIL lockstep: %s read and wrote accumulator word %0d in one cycle",
                                partition, read_address);
    end
  endtask

  always @(posedge clk) begin
    collision("u_attn0", u_gated.u_attn0.u_value.u_accumulator.macro_read, u_gated.u_attn0.u_value.u_accumulator.macro_write,
              u_gated.u_attn0.u_value.u_accumulator.bist_en, u_gated.u_attn0.u_value.u_accumulator.macro_read_address,
              u_gated.u_attn0.u_value.u_accumulator.macro_write_address);
    collision("u_attn1", u_gated.u_attn1.u_value.u_accumulator.macro_read, u_gated.u_attn1.u_value.u_accumulator.macro_write,
              u_gated.u_attn1.u_value.u_accumulator.bist_en, u_gated.u_attn1.u_value.u_accumulator.macro_read_address,
              u_gated.u_attn1.u_value.u_accumulator.macro_write_address);
    collision("u_attn2", u_gated.u_attn2.u_value.u_accumulator.macro_read, u_gated.u_attn2.u_value.u_accumulator.macro_write,
              u_gated.u_attn2.u_value.u_accumulator.bist_en, u_gated.u_attn2.u_value.u_accumulator.macro_read_address,
              u_gated.u_attn2.u_value.u_accumulator.macro_write_address);
    collision("u_attn3", u_gated.u_attn3.u_value.u_accumulator.macro_read, u_gated.u_attn3.u_value.u_accumulator.macro_write,
              u_gated.u_attn3.u_value.u_accumulator.bist_en, u_gated.u_attn3.u_value.u_accumulator.macro_read_address,
              u_gated.u_attn3.u_value.u_accumulator.macro_write_address);
  end

  final if (differences == 0) begin
    $display("- lockstep: the gated engine matched the frozen one over %0d clk edges, %0d same-word accumulator collisions",
             edges, collisions);
  end

endmodule
