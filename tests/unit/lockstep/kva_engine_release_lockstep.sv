// Release 1.3 beside release 1.2, every output compared after each edge of its clock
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

  // release 1.3
  logic                 release_axi_arvalid;
  logic [39:0]          release_axi_araddr;
  logic [7:0]           release_axi_arlen;
  logic [2:0]           release_axi_arsize;
  logic [1:0]           release_axi_arburst;
  logic [1:0]           release_axi_arid;
  logic [3:0]           release_axi_arcache;
  logic [2:0]           release_axi_arprot;
  logic                 release_axi_rready;
  logic                 release_cmd_tready;
  logic                 release_res_tvalid;
  logic [127:0]         release_res_tdata;
  logic                 release_res_tlast;
  logic                 release_ring_out_valid;
  logic [7:0]           release_ring_out_data;
  logic                 release_bist_done;
  logic                 release_bist_pass;
  logic [CHAINS-1:0]    release_scan_out;

  kva_engine_13 u_release (
    .*,
    .axi_arvalid(release_axi_arvalid),
    .axi_araddr(release_axi_araddr),
    .axi_arlen(release_axi_arlen),
    .axi_arsize(release_axi_arsize),
    .axi_arburst(release_axi_arburst),
    .axi_arid(release_axi_arid),
    .axi_arcache(release_axi_arcache),
    .axi_arprot(release_axi_arprot),
    .axi_rready(release_axi_rready),
    .cmd_tready(release_cmd_tready),
    .res_tvalid(release_res_tvalid),
    .res_tdata(release_res_tdata),
    .res_tlast(release_res_tlast),
    .ring_out_valid(release_ring_out_valid),
    .ring_out_data(release_ring_out_data),
    .bist_done(release_bist_done),
    .bist_pass(release_bist_pass),
    .scan_out(release_scan_out)
  );

  // release 1.2
  logic                 previous_axi_arvalid;
  logic [39:0]          previous_axi_araddr;
  logic [7:0]           previous_axi_arlen;
  logic [2:0]           previous_axi_arsize;
  logic [1:0]           previous_axi_arburst;
  logic [1:0]           previous_axi_arid;
  logic [3:0]           previous_axi_arcache;
  logic [2:0]           previous_axi_arprot;
  logic                 previous_axi_rready;
  logic                 previous_cmd_tready;
  logic                 previous_res_tvalid;
  logic [127:0]         previous_res_tdata;
  logic                 previous_res_tlast;
  logic                 previous_ring_out_valid;
  logic [7:0]           previous_ring_out_data;
  logic                 previous_bist_done;
  logic                 previous_bist_pass;
  logic [CHAINS-1:0]    previous_scan_out;

  kva_engine_12 u_previous (
    .*,
    .axi_arvalid(previous_axi_arvalid),
    .axi_araddr(previous_axi_araddr),
    .axi_arlen(previous_axi_arlen),
    .axi_arsize(previous_axi_arsize),
    .axi_arburst(previous_axi_arburst),
    .axi_arid(previous_axi_arid),
    .axi_arcache(previous_axi_arcache),
    .axi_arprot(previous_axi_arprot),
    .axi_rready(previous_axi_rready),
    .cmd_tready(previous_cmd_tready),
    .res_tvalid(previous_res_tvalid),
    .res_tdata(previous_res_tdata),
    .res_tlast(previous_res_tlast),
    .ring_out_valid(previous_ring_out_valid),
    .ring_out_data(previous_ring_out_data),
    .bist_done(previous_bist_done),
    .bist_pass(previous_bist_pass),
    .scan_out(previous_scan_out)
  );

  // The bench sees the release that it was written for: 1.2 until the 1.3 bench patch exists.
`ifdef BENCH_PREVIOUS
  localparam string BENCH_RELEASE = "1.2";

  assign axi_arvalid = previous_axi_arvalid;
  assign axi_araddr = previous_axi_araddr;
  assign axi_arlen = previous_axi_arlen;
  assign axi_arsize = previous_axi_arsize;
  assign axi_arburst = previous_axi_arburst;
  assign axi_arid = previous_axi_arid;
  assign axi_arcache = previous_axi_arcache;
  assign axi_arprot = previous_axi_arprot;
  assign axi_rready = previous_axi_rready;
  assign cmd_tready = previous_cmd_tready;
  assign res_tvalid = previous_res_tvalid;
  assign res_tdata = previous_res_tdata;
  assign res_tlast = previous_res_tlast;
  assign ring_out_valid = previous_ring_out_valid;
  assign ring_out_data = previous_ring_out_data;
  assign bist_done = previous_bist_done;
  assign bist_pass = previous_bist_pass;
  assign scan_out = previous_scan_out;
`else
  localparam string BENCH_RELEASE = "1.3";

  assign axi_arvalid = release_axi_arvalid;
  assign axi_araddr = release_axi_araddr;
  assign axi_arlen = release_axi_arlen;
  assign axi_arsize = release_axi_arsize;
  assign axi_arburst = release_axi_arburst;
  assign axi_arid = release_axi_arid;
  assign axi_arcache = release_axi_arcache;
  assign axi_arprot = release_axi_arprot;
  assign axi_rready = release_axi_rready;
  assign cmd_tready = release_cmd_tready;
  assign res_tvalid = release_res_tvalid;
  assign res_tdata = release_res_tdata;
  assign res_tlast = release_res_tlast;
  assign ring_out_valid = release_ring_out_valid;
  assign ring_out_data = release_ring_out_data;
  assign bist_done = release_bist_done;
  assign bist_pass = release_bist_pass;
  assign scan_out = release_scan_out;
`endif

  // differences
  longint edges = 0;
  longint ring_edges = 0;
  int     differences = 0;

  task automatic differ(input string name, input logic [511:0] release_value, input logic [511:0] other_value,
                        input string other = "1.2");
    differences++;
    if (differences <= 10) begin
      $display("BENCH FAIL lockstep: %s 1.3 %0h %s %0h after clk edge %0d", name, release_value, other, other_value, edges);
    end
  endtask

  always @(posedge clk) edges <= edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  // Attribute model of 1.3 from the interface (Steps, and Ring after the reset list). The 1.2
  // ports show the main copy in every cycle, so 1.3 must show the main copy of the cycle before
  // ARVALID rose, hold it until the next read, and read 0x23 from the second clk edge with
  // rst_n low. Each variable below holds its value of the cycle before the one being compared.
  logic [6:0] attr_model;
  bit         attr_known = 1'b0;
  logic [6:0] main_before;
  logic       arvalid_before = 1'b0;
  logic       handshake_before = 1'b0;
  int         low_edges = 0;
  int         low_edges_before = 0;

  always @(posedge clk) low_edges <= rst_n ? 0 : low_edges + 1;

  // counts
  int reads = 0;
  int idle_cycles = 0;
  int waiting_cycles = 0;
  int waiting_reads = 0;
  bit waiting_counted = 1'b0;
  int issued_into_reset = 0;
  int id_bytes = 0;

  always @(negedge clk) begin
    logic [6:0] main_copy;
    logic [6:0] release_attr;
    main_copy = {previous_axi_arprot, previous_axi_arcache};
    release_attr = {release_axi_arprot, release_axi_arcache};

    if (release_axi_arvalid !== previous_axi_arvalid) differ("axi_arvalid", 512'(release_axi_arvalid), 512'(previous_axi_arvalid));
    if (release_axi_araddr !== previous_axi_araddr) differ("axi_araddr", 512'(release_axi_araddr), 512'(previous_axi_araddr));
    if (release_axi_arlen !== previous_axi_arlen) differ("axi_arlen", 512'(release_axi_arlen), 512'(previous_axi_arlen));
    if (release_axi_arsize !== previous_axi_arsize) differ("axi_arsize", 512'(release_axi_arsize), 512'(previous_axi_arsize));
    if (release_axi_arburst !== previous_axi_arburst) differ("axi_arburst", 512'(release_axi_arburst), 512'(previous_axi_arburst));
    if (release_axi_arid !== previous_axi_arid) differ("axi_arid", 512'(release_axi_arid), 512'(previous_axi_arid));
    if (release_axi_rready !== previous_axi_rready) differ("axi_rready", 512'(release_axi_rready), 512'(previous_axi_rready));
    if (release_cmd_tready !== previous_cmd_tready) differ("cmd_tready", 512'(release_cmd_tready), 512'(previous_cmd_tready));
    if (release_res_tvalid !== previous_res_tvalid) differ("res_tvalid", 512'(release_res_tvalid), 512'(previous_res_tvalid));
    if (release_res_tdata !== previous_res_tdata) differ("res_tdata", 512'(release_res_tdata), 512'(previous_res_tdata));
    if (release_res_tlast !== previous_res_tlast) differ("res_tlast", 512'(release_res_tlast), 512'(previous_res_tlast));
    if (release_scan_out !== previous_scan_out) differ("scan_out", 512'(release_scan_out), 512'(previous_scan_out));

    // attribute model
    if (low_edges >= 2) begin
      attr_model = 7'h23;
      attr_known = 1'b1;
    end else if (previous_axi_arvalid && (!arvalid_before || handshake_before)) begin
      attr_model = main_before;
      reads++;
      waiting_counted = 1'b0;
    end else if (low_edges == 1 && low_edges_before == 0 && attr_known && release_attr !== attr_model && release_attr === main_before) begin
      // ARVALID is forced low from the edge where rst_n falls, but the walker leaves reset one
      // edge later, so a read that it issues at that edge takes the main copy unseen.
      attr_model = main_before;
      issued_into_reset++;
    end
    if (attr_known && release_attr !== attr_model) begin
      differ("axi_arprot/axi_arcache", 512'(release_attr), 512'(attr_model), "rule");
    end

    // attributes against 1.2
    if (release_attr !== main_copy) begin
      if (!previous_axi_arvalid) begin
        idle_cycles++;
      end else if (attr_known && main_copy !== attr_model) begin
        waiting_cycles++;
        if (!waiting_counted) waiting_reads++;
        waiting_counted = 1'b1;
      end else begin
        differ("axi_arprot/axi_arcache", 512'(release_attr), 512'(main_copy));
      end
    end

    main_before = main_copy;
    arvalid_before = previous_axi_arvalid;
    handshake_before = previous_axi_arvalid && axi_arready;
    low_edges_before = low_edges;
    if (differences > 0) $fatal(1, "lockstep: 1.3 left 1.2 after clk edge %0d", edges);
  end

  // Ring frames on the output: the ID read of this node leaves with byte 0 at 0xFF and byte 1 at
  // 0x00, and its byte 2 carries the revision.
  int         ring_position = 0;
  logic [7:0] ring_hop;
  logic [7:0] ring_command;

  always @(negedge ring_clk) begin
    if (release_ring_out_valid !== previous_ring_out_valid) begin
      differ("ring_out_valid", 512'(release_ring_out_valid), 512'(previous_ring_out_valid));
    end
    if (release_ring_out_data !== previous_ring_out_data) begin
      if (previous_ring_out_valid && ring_position == 2 && ring_hop == 8'hFF && ring_command == 8'h00
          && previous_ring_out_data == 8'h02 && release_ring_out_data == 8'h03) begin
        id_bytes++;
      end else begin
        differ("ring_out_data", 512'(release_ring_out_data), 512'(previous_ring_out_data));
      end
    end
    if (release_bist_done !== previous_bist_done) differ("bist_done", 512'(release_bist_done), 512'(previous_bist_done));
    if (release_bist_pass !== previous_bist_pass) differ("bist_pass", 512'(release_bist_pass), 512'(previous_bist_pass));

    if (previous_ring_out_valid === 1'b1) begin
      if (ring_position == 0) ring_hop = previous_ring_out_data;
      if (ring_position == 1) ring_command = previous_ring_out_data;
      ring_position = (ring_position == 5) ? 0 : ring_position + 1;
    end else begin
      ring_position = 0;
    end
    if (differences > 0) $fatal(1, "lockstep: 1.3 left 1.2 after clk edge %0d", edges);
  end

  final if (differences == 0) begin
    $display("- lockstep: 1.3 matched 1.2 over %0d clk and %0d ring_clk edges (bench of %s): %0d reads, attributes differing in %0d cycles with no read valid and %0d cycles of %0d waiting reads after the main copy changed, %0d reads issued into rst_n, %0d ID revision bytes",
             edges, ring_edges, BENCH_RELEASE, reads, idle_cycles, waiting_cycles, waiting_reads, issued_into_reset, id_bytes);
  end

endmodule
