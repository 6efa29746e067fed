`timescale 1ns / 1ps

// Generator of run 040's top-level table: kva_engine with the macro models, a command stream and
// one ring write of CONTROL = 1. The stream starts after +delay cycles with cmd_tvalid low; one
// beat is marked, and its handshake edge is printed. With +arrive=N the write is sent at the
// first ring edge from which its request reaches the main domain, counted as the interface
// chapter (Registers) counts it, at clk edge N or later. The bench measures that edge from the
// ports: the write takes effect at the ring edge after the one that takes the sixth byte, and
// the request reaches the main domain at the third clk edge after the next ring edge. It also
// prints the edge at which the BIST controller leaves IDLE, each edge at which the decoder
// raises an illegal-command event, and the ring edges at which ERRORS.illegal_command is set.
// The outcome comes from a ring read of ERRORS and STATUS at the end: 1 for BIST done, 2 for
// bist_refused set.
module decoder_timing_top_bench;
  import kva_pkg::*;

  localparam int CLK_HIGH_PS = 425;
  localparam int CLK_PERIOD_PS = 851;
  localparam int RING_OFFSET_PS = 700;
  localparam int RING_PERIOD_PS = 4000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always begin
    #(CLK_HIGH_PS / 1000.0);
    clk = 1'b1;
    #((CLK_PERIOD_PS - CLK_HIGH_PS) / 1000.0);
    clk = 1'b0;
  end

  initial begin
    #(RING_OFFSET_PS / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_PS / 2000.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_PS / 2000.0);
    end
  end

  // clk edge n (n = 1, 2, ...) is at (n - 1) x 851 + 425 ps
  function automatic longint clk_edge_ps(input longint n);
    return (n - 1) * CLK_PERIOD_PS + CLK_HIGH_PS;
  endfunction

  // the third clk edge strictly after a time
  function automatic longint third_edge_after(input longint time_ps);
    longint n;
    n = (time_ps - CLK_HIGH_PS) / CLK_PERIOD_PS + 1;
    while (clk_edge_ps(n) <= time_ps) n++;
    return n + 2;
  endfunction

  logic         axi_arvalid, axi_rready, res_tvalid, res_tlast, ring_out_valid, bist_done, bist_pass;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen, ring_out_data;
  logic [2:0]   axi_arsize, axi_arprot;
  logic [1:0]   axi_arburst, axi_arid;
  logic [3:0]   axi_arcache;
  logic [127:0] res_tdata;
  logic [71:0]  scan_out;
  logic         cmd_tvalid, cmd_tready, cmd_tlast;
  logic [255:0] cmd_tdata;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 8'h00;

  // No read is answered: the steps of the legal RUNs never end, which the decoder does not see.
  kva_engine dut (
    .clk, .rst_n, .axi_arvalid, .axi_arready(1'b0), .axi_araddr, .axi_arlen, .axi_arsize,
    .axi_arburst, .axi_arid, .axi_arcache, .axi_arprot, .axi_rvalid(1'b0), .axi_rready,
    .axi_rdata(512'd0), .axi_rresp(2'b00), .axi_rlast(1'b0), .axi_rid(2'b00),
    .cmd_tvalid, .cmd_tready, .cmd_tdata, .cmd_tlast,
    .res_tvalid, .res_tready(1'b1), .res_tdata, .res_tlast,
    .ring_clk, .ring_rst_n, .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data,
    .bist_done, .bist_pass, .test_mode(1'b0), .scan_en(1'b0), .scan_in(72'd0), .scan_out
  );

  // command queue: data, tlast, marked, valid (a gap cycle has valid low)
  logic [255:0] beat_data [$];
  logic         beat_last [$];
  logic         beat_mark [$];
  logic         beat_valid [$];

  task automatic beat(input logic [255:0] data, input logic last, input logic mark = 1'b0);
    beat_data.push_back(data);
    beat_last.push_back(last);
    beat_mark.push_back(mark);
    beat_valid.push_back(1'b1);
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) begin
      beat_data.push_back('0);
      beat_last.push_back(1'b0);
      beat_mark.push_back(1'b0);
      beat_valid.push_back(1'b0);
    end
  endtask

  function automatic logic [255:0] header(input logic [7:0] opcode, input int first = 0,
                                          input int count = 0);
    logic [255:0] data = '0;
    data[7:0] = opcode;
    data[24:16] = 9'(first);
    data[46:32] = 15'(count);
    return data;
  endfunction

  // LOAD_PAGES payload; entry number bad gets 2^28, which leaves its valid mark clear
  task automatic pages(input int first, input int count, input int bad = -1);
    logic [255:0] data;
    beat(header(OP_LOAD_PAGES, first, count), 1'b0);
    for (int b = 0; b < (count + 7) / 8; b++) begin
      data = '0;
      for (int k = 0; k < 8; k++) begin
        data[32 * k +: 32] = 32'(first + 8 * b + k);
        if (first + 8 * b + k == bad) data[32 * k +: 32] = 32'h1000_0000;
      end
      beat(data, b == (count + 7) / 8 - 1);
    end
  endtask

  task automatic basis_query_freq();
    beat(header(OP_LOAD_BASIS), 1'b0);
    for (int j = 0; j < 128; j++) beat('0, j == 127);
    beat(header(OP_LOAD_QUERY), 1'b0);
    for (int j = 0; j < 8; j++) beat('0, j == 7);
    beat(header(OP_LOAD_FREQ), 1'b0);
    for (int j = 0; j < 8; j++) beat('0, j == 7);
  endtask

  int started = 0;
  always_comb begin
    cmd_tvalid = started != 0 && beat_data.size() != 0 && beat_valid[0];
    cmd_tdata = beat_data.size() != 0 ? beat_data[0] : '0;
    cmd_tlast = beat_data.size() != 0 ? beat_last[0] : 1'b0;
  end

  longint edge_count = 0;
  longint mark_edge = -1;
  longint settle_edge = -1;
  longint arrive_target = 0;
  longint arrive_edge = -1;
  longint handshakes [$];
  longint events [$];
  int delay = 0;
  string scenario;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (started != 0) begin
      if ((cmd_tvalid && cmd_tready) || (beat_data.size() != 0 && !beat_valid[0])) begin
        if (cmd_tvalid) handshakes.push_back(edge_count + 1);
        if (beat_mark[0]) mark_edge = edge_count + 1;
        void'(beat_data.pop_front());
        void'(beat_last.pop_front());
        void'(beat_mark.pop_front());
        void'(beat_valid.pop_front());
      end
    end
  end

  // probes, read just after each edge: the BIST controller leaving IDLE (its busy rises), the
  // decoder's illegal event, CONTROL.bist_start and ERRORS.illegal_command in the ring domain
  logic illegal_before = 1'b0;
  always @(posedge clk) begin
    #0.001;
    if (dut.u_bist.busy && settle_edge < 0) settle_edge = edge_count;
    if (dut.u_cmd.illegal_event && !illegal_before) events.push_back(edge_count);
    illegal_before = dut.u_cmd.illegal_event;
  end

  longint ring_count = 0;
  longint errors_set [$];
  longint control_edge = -1;
  logic errors_before = 1'b0;
  always @(posedge ring_clk) begin
    ring_count <= ring_count + 1;
    #0.001;
    if (dut.u_ring_node.errors_illegal_command && !errors_before) errors_set.push_back(ring_count);
    errors_before = dut.u_ring_node.errors_illegal_command;
    if (dut.u_ring_node.bist_start && control_edge < 0) control_edge = ring_count;
  end

  // ring driving: bytes change 0.1 ns after a ring edge
  longint byte6_edge;
  task automatic send_frame(input bit write, input logic [6:0] address, input logic [31:0] data);
    logic [7:0] bytes [6];
    bytes[0] = 8'h00;
    bytes[1] = {write, address};
    for (int k = 0; k < 4; k++) bytes[2 + k] = data[8 * k +: 8];
    for (int k = 0; k < 6; k++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[k];
      @(posedge ring_clk);
      #0.1;
    end
    byte6_edge = ring_count;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // a read: the register's value comes out in bytes 2 to 5, RING_LATENCY cycles after they arrive
  task automatic ring_read(input logic [6:0] address, output logic [31:0] value);
    logic [7:0] seen [$];
    fork
      send_frame(1'b0, address, 32'h0);
      begin
        @(posedge ring_clk);
        repeat (RING_LATENCY + 6) begin
          @(posedge ring_clk);
          #0.001;
          if (ring_out_valid) seen.push_back(ring_out_data);
        end
      end
    join
    repeat (4) @(posedge ring_clk);
    #0.1;
    if (seen.size() != 6) $fatal(1, "ring read of %0d: %0d bytes forwarded", address, seen.size());
    value = {seen[5], seen[4], seen[3], seen[2]};
  endtask

  logic [31:0] errors_value, status_value;
  longint write_edge, next_edge_ps;
  real now_real;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "";
    void'($value$plusargs("delay=%d", delay));
    void'($value$plusargs("arrive=%d", arrive_target));
    gap(60 + delay);
    case (scenario)
      "a_unknown": beat(header(8'h77), 1'b1, 1'b1);
      "b_cut_header_512": beat(header(OP_LOAD_PAGES, 0, 512), 1'b1, 1'b1);
      "c_cut_header_100_300": beat(header(OP_LOAD_PAGES, 100, 300), 1'b1, 1'b1);
      "d_run_bad_last": begin
        basis_query_freq();
        pages(0, 512, 511);
        gap(60);
        beat(header(OP_RUN, 0, 16384), 1'b1, 1'b1);
      end
      "e_cut_beat0_512": begin
        beat(header(OP_LOAD_PAGES, 0, 512), 1'b0);
        gap(20);
        beat('0, 1'b1, 1'b1);
      end
      "f_run_bad_last_behind": begin
        basis_query_freq();
        pages(0, 512, 511);
        beat(header(OP_RUN, 0, 16384), 1'b1, 1'b1);
      end
      "g_two_runs_then_unknown": begin
        basis_query_freq();
        pages(0, 128);
        gap(60);
        beat(header(OP_RUN, 0, 2208), 1'b1);
        gap(1);
        beat(header(OP_RUN, 10, 1248), 1'b1);
        gap(1);
        beat(header(8'h77), 1'b1, 1'b1);
      end
      default: $fatal(1, "unknown scenario '%s'", scenario);
    endcase

    // resets, then the ring's quiet window
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (24) @(posedge ring_clk);
    @(posedge clk);
    started = 1;

    if (arrive_target > 0) begin
      // The write is taken at the edge after the sixth byte, and the request leaves on the next
      // ring edge; a start whose edge lands within 100 ps of a clk edge is passed over.
      forever begin
        @(posedge ring_clk);
        now_real = $realtime;
        next_edge_ps = longint'(now_real * 1000.0 + 0.5) + 8 * RING_PERIOD_PS;
        if (third_edge_after(next_edge_ps) >= arrive_target
            && (next_edge_ps - CLK_HIGH_PS) % CLK_PERIOD_PS > 100
            && (next_edge_ps - CLK_HIGH_PS) % CLK_PERIOD_PS < CLK_PERIOD_PS - 100) break;
      end
      #0.1;
      send_frame(1'b1, REG_CONTROL, 32'h1);
      write_edge = byte6_edge + 1;
      @(posedge ring_clk);
      @(posedge ring_clk);
      now_real = $realtime;
      arrive_edge = third_edge_after(longint'(now_real * 1000.0 + 0.5));
      #0.01;
      if (ring_count != write_edge + 1) $fatal(1, "ring edge count");
      if (control_edge != write_edge) $fatal(1, "CONTROL written at ring edge %0d, not %0d", control_edge, write_edge);
    end

    repeat (5000) @(posedge clk);
    if (beat_data.size() != 0 && scenario != "g_two_runs_then_unknown") begin
      $fatal(1, "%0d beats left in the queue", beat_data.size());
    end
    ring_read(REG_ERRORS, errors_value);
    ring_read(REG_STATUS, status_value);
    $display("RESULT %s delay %0d mark %0d arrive %0d settle %0d outcome %0d errors %0h status %0h",
             scenario, delay, mark_edge, arrive_edge, settle_edge,
             errors_value[2] ? 2 : status_value[2] ? 1 : 0, errors_value, status_value);
    $write("EVENTS %s mark %0d events", scenario, mark_edge);
    foreach (events[i]) $write(" %0d", events[i]);
    $write(" errors_set_ring");
    foreach (errors_set[i]) $write(" %0d", errors_set[i]);
    $write(" handshakes_last5");
    for (int i = handshakes.size() - 5; i < handshakes.size(); i++) if (i >= 0) $write(" %0d", handshakes[i]);
    $display("");
    $finish;
  end
endmodule
