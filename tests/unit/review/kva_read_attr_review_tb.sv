// Read attributes at the read-address port through AXI_ATTR writes and each reset alone

module kva_read_attr_review_tb;
  import kva_pkg::PARTS;

  // values from the interface, typed in so that the package can't hide a fault
  localparam logic [6:0] ATTR_RESET = 7'h23;
  localparam logic [31:0] ID_EXPECTED = 32'h4B56_4104;
  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_ATTR = 7'h02;

  // A crossing lands within this time of a write or a reset edge.
  localparam realtime SETTLE = 120.0;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  realtime ring_half = 2.0;

  initial begin
    forever begin
      #0.425 clk = 1'b1;
      #0.426 clk = 1'b0;
    end
  end

  initial begin
    ring_half = 2.0 + $urandom_range(0, 40) / 1000.0;
    #($urandom_range(0, 3999) / 1000.0);
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  // engine wiring of the ring, the crossing and the walker
  logic rst;
  logic rst_async;

  kva_reset_sync u_reset_main (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(1'b0),
    .reset(rst),
    .reset_async(rst_async)
  );

  logic ring_reset;
  logic ring_reset_async;

  kva_reset_sync u_reset_ring (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .test_mode(1'b0),
    .reset(ring_reset),
    .reset_async(ring_reset_async)
  );

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        bist_done;
  logic        bist_pass;
  logic        ring_main_reset;
  logic [6:0]  ring_axi_attr;
  logic        ring_axi_attr_write;
  logic        ring_bist_start;
  logic        ring_bist_answer;
  logic        ring_bist_refused;
  logic        ring_report_valid;
  logic [3:0]  ring_report_status;
  logic [36:0] ring_report_fail;
  logic [1:0]  ring_report_errors;

  kva_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_reset_async(ring_reset_async),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .main_reset(ring_main_reset),
    .axi_attr(ring_axi_attr),
    .axi_attr_write(ring_axi_attr_write),
    .bist_start(ring_bist_start),
    .bist_answer(ring_bist_answer),
    .bist_refused(ring_bist_refused),
    .report_valid(ring_report_valid),
    .report_status(ring_report_status),
    .report_fail(ring_report_fail),
    .report_errors(ring_report_errors)
  );

  logic       attr_valid;
  logic [6:0] attr;
  logic       bist_request;

  kva_ring_cdc u_ring_cdc (
    .clk(clk),
    .main_reset(rst),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .ring_main_reset(ring_main_reset),
    .ring_axi_attr(ring_axi_attr),
    .ring_axi_attr_write(ring_axi_attr_write),
    .ring_bist_start(ring_bist_start),
    .ring_bist_answer(ring_bist_answer),
    .ring_bist_refused(ring_bist_refused),
    .ring_report_valid(ring_report_valid),
    .ring_report_status(ring_report_status),
    .ring_report_fail(ring_report_fail),
    .ring_report_errors(ring_report_errors),
    .axi_attr(attr),
    .axi_attr_valid(attr_valid),
    .start_request(bist_request),
    .start_answer(1'b0),
    .start_refused(1'b0),
    .busy(1'b0),
    .bist_running(1'b0),
    .bist_done(1'b0),
    .bist_pass(1'b0),
    .bist_result(37'b0),
    .axi_rresp_error(1'b0),
    .illegal_command(1'b0)
  );

  logic [1:0]            write_count;
  logic [1:0][8:0]       step_first;
  logic [1:0][9:0]       step_pages;
  logic [1:0][27:0]      step_frame;
  logic [PARTS-1:0]      coef_free;
  logic [PARTS-1:0]      value_free;
  logic                  table_read;
  logic [8:0]            table_read_entry;
  logic                  table_valid;
  logic [27:0]           table_data;
  logic                  arvalid;
  logic                  axi_arvalid;
  logic                  axi_arready = 1'b0;
  logic [39:0]           axi_araddr;
  logic [7:0]            axi_arlen;
  logic [1:0]            axi_arid;
  logic [3:0]            axi_arcache;
  logic [2:0]            axi_arprot;
  logic                  burst_push;
  logic [1:0]            burst_partition;
  logic                  burst_kind;
  logic                  burst_slot;
  logic                  burst_step;
  logic [6:0]            burst_page;

  kva_walker u_walker (
    .clk(clk),
    .rst(rst),
    .write_count(write_count),
    .step_first(step_first),
    .step_pages(step_pages),
    .step_frame(step_frame),
    .coef_free(coef_free),
    .value_free(value_free),
    .table_read(table_read),
    .table_read_entry(table_read_entry),
    .table_valid(table_valid),
    .table_data(table_data),
    .attr_valid(attr_valid),
`ifndef ATTR_FROM_MAIN_COPY
    .attr(attr),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
`endif
    .axi_arvalid(arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arid(axi_arid),
    .burst_push(burst_push),
    .burst_partition(burst_partition),
    .burst_kind(burst_kind),
    .burst_slot(burst_slot),
    .burst_step(burst_step),
    .burst_page(burst_page)
  );

`ifdef ATTR_FROM_MAIN_COPY
  // releases 1.1 and 1.2 drive the port from the main copy
  assign axi_arcache = attr[3:0];
  assign axi_arprot = attr[6:4];
`endif

  assign axi_arvalid = arvalid && !rst_async;

  // failures
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 30) $display("BENCH FAIL review: %s (edge %0d, %0.3f ns)", text, edge_count, $realtime);
  endfunction

  // bench state shared by the clocked block and the scenarios
  typedef enum {
    READY_RANDOM,
    READY_HIGH,
    READY_HELD
  } ready_mode_t;

  longint      edge_count = 0;
  int          rst_low_edges = 0;
  ready_mode_t ready_mode = READY_RANDOM;
  longint      ready_edge = -1;
  bit          fast_frees = 1'b0;
  logic [2:0]  lookup = 3'b000;

  typedef struct {
    longint due;
    int     partition;
    bit     kind;
  } slot_free_t;

  slot_free_t slot_frees[$];

  assign table_valid = lookup[2];

  // port model and records
  logic [6:0] port_attr;
  logic [6:0] expected_port = 'x;
  bit         expected_known = 1'b0;
  bit         checking = 1'b0;
  logic       valid_before = 1'b0;
  logic [6:0] main_before = 'x;
  logic [6:0] port_before = 'x;
  logic [56:0] payload_before = 'x;
  longint     main_change_edge = -100;
  logic [6:0] main_change_old;
  logic [6:0] main_change_new;
  bit         main_change_in_ring_reset = 1'b0;
  longint     rise_edge = -100;
  logic [6:0] rise_value;
  longint     handshake_edge = -100;
  logic [6:0] handshake_value;
  longint     release_edge = -100;
  int         reads = 0;
  int         power_up_edges = 0;
  int         gap_minimum = 1000;
  int         first_read_edges_minimum = 1000;
  int         first_read_edges_maximum = 0;
  bit         first_read_pending = 1'b0;
  int         port_mismatches = 0;

  // coverage of the interface's cases
  int rises_at_change = 0;
  int rises_after_change = 0;
  int rises_at_ring_reset = 0;
  int rises_after_ring_reset = 0;
  int waited_handshakes_at_change = 0;
  int waited_handshakes_after_change = 0;
  int waited_handshakes_before_change = 0;
  int scenarios[string];

  assign port_attr = {axi_arprot, axi_arcache};

  // Compared in the middle of each cycle after the edge, so a rise is seen on the edge it
  // happens. The expected value follows the interface: the main copy in the cycle before
  // axi_arvalid rises, held to the next rise, and 0x23 from the second edge with rst_n low.
  task automatic sample(input bit handshake);
    bit rise;
    rise = axi_arvalid && !valid_before;

    // main copy
    if (attr !== main_before) begin
      main_change_edge = edge_count;
      main_change_old = main_before;
      main_change_new = attr;
      main_change_in_ring_reset = !ring_rst_n;
      if (write_time >= 0.0 && rst_n && ring_rst_n) begin
        if ($realtime - write_time < crossing_minimum) crossing_minimum = $realtime - write_time;
        if ($realtime - write_time > crossing_maximum) crossing_maximum = $realtime - write_time;
      end
      write_time = -1.0;
    end

    // transfer on this edge
    if (handshake) begin
      reads++;
      handshake_edge = edge_count;
      handshake_value = port_before;
      if (!rst_n) fail("a read completed while rst_n was low");
      if (port_before !== rise_value) begin
        fail($sformatf("read raised at edge %0d with ARPROT/ARCACHE %h completed with %h", rise_edge, rise_value, port_before));
      end
    end

    // expected port value
    if (rst_low_edges >= 2) begin
      expected_port = ATTR_RESET;
      expected_known = 1'b1;
    end else if (rise) begin
      expected_port = main_before;
      expected_known = 1'b1;
      if (main_change_edge == edge_count) begin
        rises_at_change++;
        if (main_change_in_ring_reset) rises_at_ring_reset++;
        if (port_attr !== main_change_old) begin
          fail($sformatf("read raised on the edge the main copy went %h to %h carries %h, not the old value", main_change_old,
                         main_change_new, port_attr));
        end
      end else if (main_change_edge == edge_count - 1) begin
        rises_after_change++;
        if (main_change_in_ring_reset) rises_after_ring_reset++;
        if (port_attr !== main_change_new) begin
          fail($sformatf("read raised one edge after the main copy went %h to %h carries %h, not the new value", main_change_old,
                         main_change_new, port_attr));
        end
      end
      if (handshake_edge > rise_edge && edge_count - handshake_edge < gap_minimum) gap_minimum = int'(edge_count - handshake_edge);
      if (first_read_pending) begin
        first_read_pending = 1'b0;
        if (edge_count - release_edge < first_read_edges_minimum) first_read_edges_minimum = int'(edge_count - release_edge);
        if (edge_count - release_edge > first_read_edges_maximum) first_read_edges_maximum = int'(edge_count - release_edge);
      end
      rise_edge = edge_count;
      rise_value = port_attr;
    end
    if (checking && expected_known && port_attr !== expected_port) begin
      port_mismatches++;
      fail($sformatf("ARPROT/ARCACHE %h, expected %h (ARVALID %b, last rise at edge %0d, main copy %h, rst_n low for %0d edges)", port_attr,
                     expected_port, axi_arvalid, rise_edge, attr, rst_low_edges));
      expected_port = port_attr;
    end

    // address of a waiting read
    if (checking && axi_arvalid && valid_before && !handshake && {axi_araddr, axi_arlen, axi_arid} !== payload_before[56:7]) begin
      fail("ARADDR, ARLEN or ARID moved while the read waited");
    end

    // ARPROT[1] from the power-up reset on
    if (power_up_edges < 6 && !rst_n) power_up_edges++;
    if (power_up_edges >= 6 && axi_arprot[1] !== 1'b1) fail($sformatf("ARPROT[1] is %b", axi_arprot[1]));

    valid_before = axi_arvalid;
    main_before = attr;
    port_before = port_attr;
    payload_before = {axi_araddr, axi_arlen, axi_arid, port_attr};
  endtask

  // clocked bench: steps, page table, partitions, read-address slave, then the sample
  always @(posedge clk) begin
    bit               handshake;
    logic [PARTS-1:0] coef_next;
    logic [PARTS-1:0] value_next;
    slot_free_t       later[$];
    edge_count++;
    rst_low_edges = rst_n ? 0 : rst_low_edges + 1;
    handshake = axi_arvalid && axi_arready;

    // steps, reset with the main domain as the command decoder is
    if (rst) begin
      write_count <= 2'd0;
    end else if (2'(write_count - u_walker.value_count) < 2'd2) begin
      write_count <= write_count + 2'd1;
      step_first[write_count[0]] <= 9'($urandom_range(0, 400));
      step_pages[write_count[0]] <= 10'($urandom_range(1, 6));
      step_frame[write_count[0]] <= 28'($urandom);
    end

    // page table, answered three cycles after the request as in the store
    if (rst) begin
      lookup <= 3'b000;
    end else begin
      lookup <= {lookup[1:0], table_read};
    end
    table_data <= 28'($urandom_range(0, 1 << 20));

    // partitions freeing their page slots after each burst
    later.delete();
    coef_next = '0;
    value_next = '0;
    if (rst) begin
      slot_frees.delete();
    end else begin
      foreach (slot_frees[i]) begin
        if (slot_frees[i].due <= edge_count && !(slot_frees[i].kind ? value_next[slot_frees[i].partition] : coef_next[slot_frees[i].partition])) begin
          if (slot_frees[i].kind) value_next[slot_frees[i].partition] = 1'b1;
          else coef_next[slot_frees[i].partition] = 1'b1;
        end else begin
          later.push_back(slot_frees[i]);
        end
      end
      slot_frees = later;
      if (handshake) begin
        slot_frees.push_back('{edge_count + (fast_frees ? longint'($urandom_range(1, 3)) : longint'($urandom_range(8, 60))), int'(axi_arid),
                               axi_araddr[10]});
      end
    end
    coef_free <= coef_next;
    value_free <= value_next;

    // read-address slave
    case (ready_mode)
      READY_RANDOM: axi_arready <= $urandom_range(0, 99) < 40;
      READY_HIGH: axi_arready <= 1'b1;
      default: axi_arready <= edge_count + 1 == ready_edge;
    endcase

    #0.01;
    sample(handshake);
  end

  // ring model
  logic [6:0] ring_model = ATTR_RESET;
  realtime    write_time = -1.0;
  realtime    crossing_minimum = 1.0e9;
  realtime    crossing_maximum = 0.0;

  always @(posedge ring_clk) begin
    if (ring_axi_attr_write && !ring_reset && !ring_main_reset) write_time = $realtime;
  end

  always @(negedge rst_n or negedge ring_rst_n) write_time = -1.0;

  function automatic logic [6:0] written(logic [31:0] data);
    return {data[6], 1'b1, data[4:0]};
  endfunction

  function automatic logic [31:0] new_value();
    logic [31:0] data;
    do begin
      data = $urandom;
      if ($urandom_range(0, 1)) data[5] = 1'b0;
    end while (written(data) == ring_model || written(data) == ATTR_RESET);
    return data;
  endfunction

  // ring host
  logic [7:0] ring_seen[$];
  int         ring_since_release = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid) ring_seen.push_back(ring_out_data);
    if (!ring_rst_n) ring_since_release = 0;
    else ring_since_release++;
  end

  // One frame, driven on falling edges of ring_clk. A write to AXI_ATTR sets the model on the
  // edge where the node takes it.
  task automatic ring_frame(input bit write, input logic [6:0] address, input logic [31:0] data, output logic [31:0] value);
    logic [7:0] bytes [6];
    bytes = '{8'h00, {write, address}, data[7:0], data[15:8], data[23:16], data[31:24]};
    ring_seen.delete();
    for (int i = 0; i < 6; i++) begin
      @(posedge ring_clk);
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    if (write && address == ADDRESS_ATTR && ring_rst_n) ring_model = written(data);
    repeat (5) @(posedge ring_clk);
    value = 'x;
    if (!write) begin
      if (ring_seen.size() < 6 || ring_seen[0] !== 8'hFF || ring_seen[1] !== {1'b0, address}) begin
        fail($sformatf("read of %h did not come back whole on the ring (%0d bytes)", address, ring_seen.size()));
      end else begin
        value = {ring_seen[5], ring_seen[4], ring_seen[3], ring_seen[2]};
      end
    end
  endtask

  task automatic ring_write(input logic [31:0] data);
    logic [31:0] ignored;
    ring_frame(1'b1, ADDRESS_ATTR, data, ignored);
  endtask

  task automatic ring_expect(input logic [6:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    ring_frame(1'b0, address, 32'h0, value);
    if (value !== expected) fail($sformatf("ring reads %h as %h %s, expected %h", address, value, label, expected));
  endtask

  task automatic ring_quiet();
    wait (ring_rst_n && ring_since_release >= 20);
  endtask

  // scenario tasks
  bit trace = 1'b0;

  task automatic note(string text);
    if (trace) $display("- %0.3f ns, edge %0d: %s", $realtime, edge_count, text);
  endtask

  task automatic after_edge();
    @(posedge clk);
    #0.02;
  endtask

  task automatic settle();
    #(SETTLE + 10.0);
  endtask

  task automatic write_settled();
    ring_write(new_value());
    settle();
  endtask

  // Holds ARREADY low until a read has waited a cycle.
  task automatic hold_read();
    int waited = 0;
    ready_mode = READY_HELD;
    ready_edge = -1;
    do begin
      after_edge();
      waited++;
    end while (!(axi_arvalid && edge_count - rise_edge >= 1 && rise_edge > handshake_edge) && waited < 5000);
    if (waited >= 5000) fail("no read came to wait for ARREADY");
  endtask

  // held read's handshake
  task automatic wait_handshake(input longint held_rise, output logic [6:0] completed);
    int waited = 0;
    while (handshake_edge <= held_rise && waited < 5000) begin
      after_edge();
      waited++;
    end
    if (waited >= 5000) fail("the held read never completed");
    completed = handshake_value;
  endtask

  // next read's rise, with ARREADY high
  task automatic next_read(output logic [6:0] next);
    longint completed_edge;
    int     waited = 0;
    completed_edge = handshake_edge;
    ready_mode = READY_HIGH;
    while (rise_edge <= completed_edge && waited < 5000) begin
      after_edge();
      waited++;
    end
    if (waited >= 5000) fail("no read followed the held one");
    next = rise_value;
  endtask

  // A write crosses while a read waits. The handshake is steered to k edges after the edge at
  // which the main copy changes (k = 1: the crossing is in the cycle before the handshake, k = 0:
  // in its cycle, k = -1: in the cycle after it); the case is named by what happened.
  task automatic write_while_waiting(input int k);
    logic [6:0]  held;
    logic [6:0]  completed;
    logic [6:0]  next;
    logic [31:0] data;
    longint      change;
    longint      held_rise;
    longint      held_handshake;
    hold_read();
    held = port_attr;
    held_rise = rise_edge;
    note($sformatf("read raised at edge %0d waits with %h", held_rise, held));
    data = new_value();
    fork
      ring_write(data);
    join_none

    // The request rises between two clk edges, the next edge takes it into the first
    // synchronizer stage, and the main copy changes two edges later.
    @(posedge u_ring_cdc.u_config.request);
    change = edge_count + 3;
    ready_edge = change + k;
    wait_handshake(held_rise, completed);
    held_handshake = handshake_edge;
    while (main_change_edge < change - 4 && edge_count < change + 20) after_edge();
    if (main_change_edge != change) $display("- write while waiting: main copy changed at edge %0d, predicted %0d", main_change_edge, change);
    if (held_handshake == main_change_edge) waited_handshakes_at_change++;
    if (held_handshake == main_change_edge + 1) waited_handshakes_after_change++;
    if (held_handshake == main_change_edge - 1) waited_handshakes_before_change++;
    scenarios[$sformatf("write crossing while a read waits, handshake %0d edges after the main copy changed", held_handshake - main_change_edge)]++;
    next_read(next);
    wait fork;
    if (completed !== held) begin
      fail($sformatf("interface, Steps: a read raised with %h completed with %h, a write of %h crossing %0d edges before its handshake", held,
                     completed, written(data), held_handshake - main_change_edge));
    end
    if (next !== written(data)) begin
      fail($sformatf("interface, Steps: the read after a crossed write of %h carries %h", written(data), next));
    end
    settle();
  endtask

  // ring_rst_n while a read waits; the handshake is steered to k edges after the main copy
  // returns to 0x23
  task automatic ring_reset_while_waiting(input int k, input bit write_in_cycle_17);
    logic [6:0]  held;
    logic [6:0]  completed;
    logic [6:0]  next;
    logic [31:0] data;
    longint      change;
    longint      held_rise;
    longint      reset_change;
    longint      held_handshake;
    if (ring_model == ATTR_RESET) write_settled();
    hold_read();
    held = port_attr;
    held_rise = rise_edge;
    data = new_value();
    @(negedge ring_clk);
    #($urandom_range(100, 1900) / 1000.0);
    ring_rst_n = 1'b0;
    ring_model = ATTR_RESET;
    change = edge_count + 2;
    ready_edge = change + k;
    fork
      begin
        repeat ($urandom_range(4, 12)) @(posedge ring_clk);
        #($urandom_range(100, 3900) / 1000.0);
        ring_rst_n = 1'b1;
        if (write_in_cycle_17) begin
          wait (ring_since_release == 15);
          ring_write(data);
        end
      end
    join_none
    wait_handshake(held_rise, completed);
    held_handshake = handshake_edge;
    while (main_change_edge < change - 4 && edge_count < change + 20) after_edge();
    reset_change = main_change_edge;
    if (k < 30 && reset_change != change) $display("- ring reset while waiting: main copy 0x23 at edge %0d, predicted %0d", reset_change, change);
    if (completed !== held) begin
      fail($sformatf("interface, Ring: a read waiting with %h when ring_rst_n was asserted completed with %h, %0d edges after the main copy reset",
                     held, completed, held_handshake - reset_change));
    end
    next_read(next);
    if (next !== ATTR_RESET && !(write_in_cycle_17 && next === written(data) && main_change_edge > reset_change)) begin
      fail($sformatf("interface, Ring: the read after one that waited through ring_rst_n carries %h, not 0x23", next));
    end
    wait fork;
    settle();
    ring_quiet();
    if (write_in_cycle_17) begin
      if (rise_value !== written(data)) begin
        fail($sformatf("interface, Ring: reads after a write in cycle 17 carry %h, not %h", rise_value, written(data)));
      end
      scenarios["ring_rst_n while a read waits, write in cycle 17"]++;
    end else begin
      if (rise_value !== ATTR_RESET) fail($sformatf("interface, Ring: reads after ring_rst_n carry %h, not 0x23", rise_value));
      scenarios[$sformatf("ring_rst_n while a read waits, handshake %0d edges after the main copy reset", held_handshake - reset_change)]++;
    end
    ring_expect(ADDRESS_ID, ID_EXPECTED, "after ring_rst_n");
    ring_expect(ADDRESS_ATTR, {25'b0, ring_model}, "after ring_rst_n");
  endtask

  // rst_n while a read waits: the read is dropped, the ports hold to the second edge, then read
  // 0x23 until the first read after the release, which carries the ring's value
  task automatic main_reset_while_waiting(input int variant);
    logic [6:0]  held;
    logic [31:0] data;
    longint      fall_edge;
    if (ring_model == ATTR_RESET) write_settled();
    hold_read();
    held = port_attr;
    if (variant == 2) begin
      // a crossing in flight
      data = new_value();
      fork
        ring_write(data);
      join_none
      wait (u_ring_cdc.u_config.request);
    end
    @(negedge clk);
    #($urandom_range(0, 300) / 1000.0);
    rst_n = 1'b0;
    fall_edge = edge_count;
    ready_mode = READY_HIGH;
    #0.005;
    if (axi_arvalid !== 1'b0) fail("interface, Clocks and resets: axi_arvalid did not fall at once with rst_n");
    after_edge();
    if (port_attr !== held) fail($sformatf("interface, Ring: ARPROT/ARCACHE %h on the first edge with rst_n low, not the dropped read's %h",
                                           port_attr, held));
    after_edge();
    if (port_attr !== ATTR_RESET) fail($sformatf("interface, Ring: ARPROT/ARCACHE %h after the second edge with rst_n low, not 0x23",
                                                 port_attr));
    if (variant == 1) begin
      // a write while rst_n is low
      ring_write(new_value());
    end
    repeat ($urandom_range(4, 40)) after_edge();
    if (variant == 2) wait fork;
    @(negedge clk);
    #($urandom_range(0, 300) / 1000.0);
    rst_n = 1'b1;
    release_edge = edge_count;
    first_read_pending = 1'b1;
    while (rise_edge <= release_edge) begin
      after_edge();
      if (rise_edge <= release_edge && port_attr !== ATTR_RESET) begin
        fail($sformatf("interface, Steps: ARPROT/ARCACHE %h after rst_n before the first read, not 0x23", port_attr));
        break;
      end
    end
    while (rise_edge <= release_edge) after_edge();
    if (rise_value !== ring_model) begin
      fail($sformatf("interface, Ring: the first read after rst_n carries %h, the ring holds %h", rise_value, ring_model));
    end
    settle();
    ring_expect(ADDRESS_ID, ID_EXPECTED, "after rst_n");
    ring_expect(ADDRESS_ATTR, {25'b0, ring_model}, "after rst_n");
    case (variant)
      1: scenarios["rst_n while a read waits, write while low"]++;
      2: scenarios["rst_n while a read waits, crossing in flight"]++;
      default: scenarios["rst_n while a read waits"]++;
    endcase
  endtask

  // Back-to-back reads with ARREADY high and slots freed at once, writes at random phases.
  task automatic back_to_back(input int writes);
    ready_mode = READY_HIGH;
    fast_frees = 1'b1;
    for (int i = 0; i < writes; i++) begin
      ring_write(new_value());
      #($urandom_range(20000, 60000) / 1000.0);
    end
    settle();
    fast_frees = 1'b0;
    scenarios["back-to-back reads with writes crossing"] += writes;
  endtask

  // ring_rst_n pulses under back-to-back reads, each followed by a write in cycle 17
  task automatic ring_reset_stream(input int pulses);
    ready_mode = READY_HIGH;
    fast_frees = 1'b1;
    for (int i = 0; i < pulses; i++) begin
      if (ring_model == ATTR_RESET) write_settled();
      @(negedge ring_clk);
      #($urandom_range(100, 3900) / 1000.0);
      ring_rst_n = 1'b0;
      ring_model = ATTR_RESET;
      repeat ($urandom_range(4, 12)) @(posedge ring_clk);
      #($urandom_range(100, 3900) / 1000.0);
      ring_rst_n = 1'b1;
      wait (ring_since_release == 15);
      ring_write(new_value());
      settle();
    end
    fast_frees = 1'b0;
    scenarios["ring_rst_n under back-to-back reads, write in cycle 17"] += pulses;
  endtask

  // random traffic with writes, for handshakes next to crossings
  task automatic random_traffic(input int writes);
    ready_mode = READY_RANDOM;
    for (int i = 0; i < writes; i++) begin
      ring_write(new_value());
      #($urandom_range(20000, 60000) / 1000.0);
    end
    settle();
    scenarios["random ARREADY with writes crossing"] += writes;
  endtask

  // sequence
  int    rounds = 3;
  string only = "";

  initial begin
    void'($value$plusargs("rounds=%d", rounds));
    trace = $test$plusargs("trace");
    void'($value$plusargs("only=%s", only));

    // power-up
    repeat (8) @(posedge ring_clk);
    #($urandom_range(100, 3900) / 1000.0);
    ring_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    release_edge = edge_count;
    first_read_pending = 1'b1;
    ring_quiet();
    ring_expect(ADDRESS_ID, ID_EXPECTED, "after power-up");
    ring_expect(ADDRESS_ATTR, {25'b0, ATTR_RESET}, "after power-up");

    for (int round = 0; round < rounds; round++) begin
      if (only == "" || only == "write") begin
        for (int k = -1; k <= 2; k++) begin
          note($sformatf("write while waiting, k = %0d", k));
          write_while_waiting(k);
        end
      end
      if (only == "" || only == "ring") begin
        for (int k = 0; k <= 2; k++) begin
          note($sformatf("ring_rst_n while waiting, k = %0d", k));
          ring_reset_while_waiting(k, 1'b0);
        end
        note("ring_rst_n while waiting, late handshake");
        ring_reset_while_waiting(80, 1'b0);
        note("ring_rst_n while waiting, write in cycle 17");
        ring_reset_while_waiting($urandom_range(0, 2), 1'b1);
      end
      if (only == "" || only == "main") begin
        for (int variant = 0; variant < 3; variant++) begin
          note($sformatf("rst_n while waiting, variant %0d", variant));
          main_reset_while_waiting(variant);
        end
      end
      if (only == "" || only == "stream") begin
        note("back to back");
        back_to_back(12);
        note("ring_rst_n under back-to-back reads");
        ring_reset_stream(6);
        note("random traffic");
        random_traffic(8);
      end
    end
    settle();

    foreach (scenarios[name]) $display("- %s: %0d", name, scenarios[name]);
    $display("- review: %0d reads, %0d clk edges, reads raised on the edge the main copy changed %0d and one edge after it %0d, waiting reads completing on the edge it changed %0d, one edge after %0d, one edge before %0d, shortest handshake to next ARVALID %0d edges, first read %0d to %0d edges after rst_n, %0d port mismatches",
             reads, edge_count, rises_at_change, rises_after_change, waited_handshakes_at_change, waited_handshakes_after_change,
             waited_handshakes_before_change, gap_minimum, first_read_edges_minimum, first_read_edges_maximum, port_mismatches);
    $display("- crossings: main copy %0.3f to %0.3f ns after the ring register is written; reads raised on or one edge after a ring_rst_n reset of the main copy: %0d, %0d",
             crossing_minimum, crossing_maximum, rises_at_ring_reset, rises_after_ring_reset);
    if (only == "" || only == "stream") begin
      if (rises_at_change == 0) fail("coverage: no read raised on the edge the main copy changed");
      if (rises_after_change == 0) fail("coverage: no read raised one edge after the main copy changed");
      if (rises_at_ring_reset + rises_after_ring_reset == 0) fail("coverage: no read raised on or just after the edge ring_rst_n reset the main copy");
    end
    if (only == "" || only == "write") begin
      if (waited_handshakes_at_change == 0) fail("coverage: no waiting read completed on the edge the main copy changed");
      if (waited_handshakes_after_change == 0) fail("coverage: no waiting read completed one edge after the main copy changed");
      if (waited_handshakes_before_change == 0) fail("coverage: no waiting read completed one edge before the main copy changed");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL review: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #3_000_000;
    $display("BENCH FAIL review: timeout");
    $finish;
  end

endmodule
