// Unit bench of the ring node: framing, forwarding latency, registers and the quiet window

`timescale 1ns / 1ps

module kva_ring_node_tb;
  import kva_pkg::*;

  localparam real RING_PERIOD = 4.0;

  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_reset;
  logic        ring_reset_async;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        bist_done;
  logic        bist_pass;
  logic        main_reset = 1'b0;
  logic [6:0]  axi_attr;
  logic        axi_attr_write;
  logic        bist_start;
  logic        bist_answer = 1'b0;
  logic        bist_refused = 1'b0;
  logic        report_valid = 1'b0;
  logic [3:0]  report_status = 4'h0;
  logic [36:0] report_fail = '0;
  logic [1:0]  report_errors = 2'b00;

  int unsigned cycle = 0;
  int          errors = 0;
  int          attr_writes = 0;

  // Every byte driven in a cycle is expected at the output RING_LATENCY cycles later.
  typedef struct {
    int unsigned cycle;
    logic        valid;
    logic [7:0]  data;
  } expected_t;
  expected_t expected [$];

  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
    if (axi_attr_write) begin
      attr_writes <= attr_writes + 1;
    end
  end

  kva_reset_sync u_reset (
    .clk         (ring_clk),
    .reset_n     (ring_rst_n),
    .test_mode   (1'b0),
    .reset       (ring_reset),
    .reset_async (ring_reset_async)
  );

  kva_ring_node dut (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .ring_reset_async (ring_reset_async),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .main_reset       (main_reset),
    .axi_attr         (axi_attr),
    .axi_attr_write   (axi_attr_write),
    .bist_start       (bist_start),
    .bist_answer      (bist_answer),
    .bist_refused     (bist_refused),
    .report_valid     (report_valid),
    .report_status    (report_status),
    .report_fail      (report_fail),
    .report_errors    (report_errors)
  );

  // output check, sampled at the falling edge
  always @(negedge ring_clk) begin
    logic want_valid;
    logic [7:0] want_data;
    want_valid = 1'b0;
    want_data = 8'h00;
    while (expected.size() > 0 && expected[0].cycle < cycle) begin
      $display("ERROR: expected byte of cycle %0d was never checked", expected[0].cycle);
      errors++;
      void'(expected.pop_front());
    end
    if (expected.size() > 0 && expected[0].cycle == cycle) begin
      want_valid = expected[0].valid;
      want_data = expected[0].data;
      void'(expected.pop_front());
    end
    if (ring_out_valid !== want_valid || (want_valid && ring_out_data !== want_data)) begin
      $display("ERROR: cycle %0d: ring_out %b/%02h, expected %b/%02h", cycle, ring_out_valid, ring_out_data,
             want_valid, want_data);
      errors++;
    end
  end

  // Drives the bytes of one frame on consecutive cycles; length below 6 cuts it short.
  // replaced holds the register value that a read frame must return, and forward = 0 marks a
  // frame that the node must drop.
  task automatic send_frame(input logic [7:0] hop, input logic write, input logic [6:0] address,
                            input logic [31:0] data, input logic [31:0] replaced,
                            input int length = 6, input logic forward = 1'b1);
    logic [7:0] bytes [6];
    logic [7:0] out_bytes [6];
    bytes = '{hop, {write, address}, data[7:0], data[15:8], data[23:16], data[31:24]};
    out_bytes = bytes;
    out_bytes[0] = hop - 8'd1;
    if (hop == 8'd0 && !write) begin
      // the node can't see a cut at the sixth byte before the first data byte leaves
      for (int k = 2; k < 6; k++) begin
        if (length == 6 || (k == 2 && length == 5)) begin
          out_bytes[k] = replaced[8 * (k - 2) +: 8];
        end
      end
    end
    for (int k = 0; k < length; k++) begin
      @(posedge ring_clk);
      #0.5;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[k];
      expected.push_back('{cycle + RING_LATENCY, forward, out_bytes[k]});
    end
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b0;
    ring_in_data = 8'hxx;
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge ring_clk);
    #0.5;
  endtask

  // A read frame to this node whose reply must equal value.
  task automatic check_read(input logic [6:0] address, input logic [31:0] value);
    send_frame(8'd0, 1'b0, address, 32'hA5A5_5A5A, value);
    idle_cycles(RING_LATENCY + 2);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] value);
    send_frame(8'd0, 1'b1, address, value, 32'h0);
    idle_cycles(RING_LATENCY + 2);
  endtask

  task automatic report(input logic [3:0] status, input logic [36:0] fail, input logic [1:0] events);
    @(posedge ring_clk);
    #0.5;
    report_valid = 1'b1;
    report_status = status;
    report_fail = fail;
    report_errors = events;
    @(posedge ring_clk);
    #0.5;
    report_valid = 1'b0;
    report_errors = 2'b00;
  endtask

  task automatic answer(input logic refused);
    @(posedge ring_clk);
    #0.5;
    bist_answer = 1'b1;
    bist_refused = refused;
    @(posedge ring_clk);
    #0.5;
    bist_answer = 1'b0;
  endtask

  // Releases ring_rst_n between edges; the edge after it is cycle 1 of the quiet window.
  task automatic release_reset();
    @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b1;
  endtask

  // Waits so that the first byte of the next send_frame is sampled in window cycle n.
  task automatic wait_for_window_cycle(input int unsigned released_at, input int unsigned n);
    while (cycle < released_at + n - 3) begin
      @(posedge ring_clk);
      #0.5;
    end
  endtask

  initial begin
    int unsigned released_at;

    // bytes during reset are dropped
    idle_cycles(3);
    for (int k = 0; k < 6; k++) begin
      ring_in_valid = 1'b1;
      ring_in_data = 8'h00;
      idle_cycles(1);
    end
    ring_in_valid = 1'b0;

    // quiet window: a frame in cycle 16 is dropped, one in cycle 17 is taken
    release_reset();
    released_at = cycle + 1;
    wait_for_window_cycle(released_at, 4);
    send_frame(8'd0, 1'b1, REG_SCRATCH, 32'h1111_1111, 32'h0, 6, 1'b0);
    wait_for_window_cycle(released_at, 16);
    send_frame(8'd0, 1'b1, REG_SCRATCH, 32'h2222_2222, 32'h0, 6, 1'b0);
    send_frame(8'd0, 1'b1, REG_SCRATCH, 32'h3333_3333, 32'h0);
    idle_cycles(RING_LATENCY + 2);
    check_read(REG_SCRATCH, 32'h3333_3333);

    // forwarding of frames for other nodes, back to back
    send_frame(8'd1, 1'b0, REG_ID, 32'hDEAD_BEEF, 32'h0);
    send_frame(8'd7, 1'b1, REG_SCRATCH, 32'hCAFE_F00D, 32'h0);
    send_frame(8'd255, 1'b0, REG_SCRATCH, 32'h0123_4567, 32'h0);
    idle_cycles(RING_LATENCY + 2);
    check_read(REG_SCRATCH, 32'h3333_3333);

    // reset values and read-only registers
    check_read(REG_ID, ID_VALUE);
    check_read(REG_CONTROL, 32'h0);
    check_read(REG_AXI_ATTR, 32'h23);
    check_read(REG_STATUS, 32'h0);
    check_read(REG_ERRORS, 32'h0);
    check_read(REG_BIST_FAIL_LO, 32'h0);
    check_read(REG_BIST_FAIL_HI, 32'h0);
    check_read(7'h08, 32'h0);
    check_read(7'h7F, 32'h0);
    write_register(REG_ID, 32'h0);
    check_read(REG_ID, ID_VALUE);
    write_register(7'h55, 32'hFFFF_FFFF);
    check_read(7'h55, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    check_read(REG_STATUS, 32'h0);

    // AXI_ATTR keeps 7 bits with bit 5 held at 1, and signals each write
    write_register(REG_AXI_ATTR, 32'hFFFF_FF5A);
    check_read(REG_AXI_ATTR, 32'h7A);
    if (axi_attr !== 7'h7A || attr_writes != 1) begin
      $display("ERROR: axi_attr %h after %0d writes", axi_attr, attr_writes);
      errors++;
    end

    // CONTROL is write-1-to-set and clears on the answer
    write_register(REG_CONTROL, 32'h0);
    check_read(REG_CONTROL, 32'h0);
    write_register(REG_CONTROL, 32'h1);
    check_read(REG_CONTROL, 32'h1);
    if (bist_start !== 1'b1) begin
      $display("ERROR: bist_start not raised");
      errors++;
    end
    write_register(REG_CONTROL, 32'h0);
    check_read(REG_CONTROL, 32'h1);
    answer(1'b1);
    check_read(REG_CONTROL, 32'h0);
    check_read(REG_ERRORS, 32'h4);

    // status, fail bits and events from the main domain
    report(4'b1101, {5'h15, 32'h8000_0001}, 2'b01);
    check_read(REG_STATUS, 32'hD);
    check_read(REG_BIST_FAIL_LO, 32'h8000_0001);
    check_read(REG_BIST_FAIL_HI, 32'h15);
    check_read(REG_ERRORS, 32'h5);
    if (bist_done !== 1'b1 || bist_pass !== 1'b1) begin
      $display("ERROR: bist_done %b bist_pass %b", bist_done, bist_pass);
      errors++;
    end
    report(4'b0001, '0, 2'b10);
    check_read(REG_ERRORS, 32'h7);

    // ERRORS is write-1-to-clear
    write_register(REG_ERRORS, 32'h2);
    check_read(REG_ERRORS, 32'h5);
    write_register(REG_ERRORS, 32'h5);
    check_read(REG_ERRORS, 32'h0);

    // frames cut short are forwarded and never written
    send_frame(8'd0, 1'b1, REG_SCRATCH, 32'h4444_4444, 32'h0, 5);
    idle_cycles(2);
    send_frame(8'd0, 1'b0, REG_SCRATCH, 32'h0, 32'h3333_3333, 5);
    idle_cycles(2);
    send_frame(8'd0, 1'b0, REG_SCRATCH, 32'h0, 32'h3333_3333, 3);
    idle_cycles(2);
    send_frame(8'd3, 1'b0, REG_SCRATCH, 32'h0, 32'h0, 1);
    idle_cycles(RING_LATENCY + 2);
    check_read(REG_SCRATCH, 32'h3333_3333);

    // the main domain's reset clears CONTROL, STATUS and the fail bits alone
    write_register(REG_CONTROL, 32'h1);
    report(4'b1110, {5'h1F, 32'hFFFF_FFFF}, 2'b11);
    main_reset = 1'b1;
    idle_cycles(2);
    check_read(REG_STATUS, 32'h10);
    main_reset = 1'b0;
    idle_cycles(1);
    check_read(REG_CONTROL, 32'h0);
    check_read(REG_STATUS, 32'h0);
    check_read(REG_BIST_FAIL_LO, 32'h0);
    check_read(REG_BIST_FAIL_HI, 32'h0);
    check_read(REG_ERRORS, 32'h3);
    check_read(REG_AXI_ATTR, 32'h7A);
    check_read(REG_SCRATCH, 32'h3333_3333);

    // a ring reset in mid-frame returns every register to its reset value
    fork
      send_frame(8'd2, 1'b0, REG_ID, 32'h0, 32'h0, 6, 1'b0);
      begin
        @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b0;
        expected.delete();
      end
    join
    idle_cycles(4);
    expected.delete();
    release_reset();
    released_at = cycle + 1;
    wait_for_window_cycle(released_at, 17);
    check_read(REG_SCRATCH, 32'h0);
    check_read(REG_AXI_ATTR, 32'h23);
    check_read(REG_ERRORS, 32'h0);
    if (axi_attr !== 7'h23) begin
      $display("ERROR: axi_attr %h after the ring reset", axi_attr);
      errors++;
    end

    idle_cycles(4);
    if (expected.size() != 0) begin
      $display("ERROR: %0d expected bytes left over", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("ring node bench: PASS");
    end else begin
      $fatal(1, "ring node bench: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "ring node bench: watchdog");
  end

endmodule
