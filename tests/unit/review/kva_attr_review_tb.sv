// AXI_ATTR through each reset alone: ring read-back, main copy and the read-address port

module kva_attr_review_tb;
  import kva_pkg::PARTS;
  import kva_pkg::AXI_ATTR_NONSECURE;

  // values from the interface's register table, typed in so that the package can't hide a fault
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

  // engine wiring of the ring, the crossing and the read-address issue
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
  logic                  axi_arready;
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
`include "kva_walker_ports.svh"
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

  // The engine's own attribute wiring is taken from its kva_engine.sv by run.sh: the walker's
  // attribute ports where the walker registers them, or the port assignments from the main copy.
  `include "kva_engine_ports.svh"
  assign axi_arvalid = arvalid && !rst_async;

  // failures
  int  failures = 0;
  int  held_changes = 0;
  bit  hold_judged = 1'b0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) $display("BENCH FAIL review: %s at %0.3f ns", text, $realtime);
  endfunction

  // steps for the walker, reset with the main domain as the command decoder is
  always @(posedge clk) begin
    if (rst) begin
      write_count <= 2'd0;
    end else if (2'(write_count - u_walker.value_count) < 2'd2) begin
      write_count <= write_count + 2'd1;
      step_first[write_count[0]] <= 9'($urandom_range(0, 400));
      step_pages[write_count[0]] <= 10'($urandom_range(1, 6));
      step_frame[write_count[0]] <= 28'($urandom);
    end
  end

  // page table, read in two cycles
  logic table_read_delayed;

  always @(posedge clk) begin
    table_read_delayed <= table_read && !rst;
    table_valid <= table_read_delayed && !rst;
    table_data <= 28'($urandom_range(0, 1 << 20));
  end

  // partitions freeing their page slots some time after each burst
  typedef struct {
    longint due;
    int     partition;
    bit     kind;
  } slot_free_t;

  slot_free_t slot_frees[$];
  longint     cycle = 0;

  always @(posedge clk) begin
    logic [PARTS-1:0] coef_next;
    logic [PARTS-1:0] value_next;
    slot_free_t       later[$];
    later.delete();
    coef_next = '0;
    value_next = '0;
    cycle++;
    if (rst) begin
      slot_frees.delete();
    end else begin
      foreach (slot_frees[i]) begin
        if (slot_frees[i].due <= cycle && !(slot_frees[i].kind ? value_next[slot_frees[i].partition] : coef_next[slot_frees[i].partition])) begin
          if (slot_frees[i].kind) value_next[slot_frees[i].partition] = 1'b1;
          else coef_next[slot_frees[i].partition] = 1'b1;
        end else begin
          later.push_back(slot_frees[i]);
        end
      end
      slot_frees = later;
      if (axi_arvalid && axi_arready) slot_frees.push_back('{cycle + longint'($urandom_range(8, 90)), int'(axi_arid), axi_araddr[10]});
    end
    coef_free <= coef_next;
    value_free <= value_next;
  end

  // read-address slave: random ready, or held low on request
  bit ready_stop = 1'b0;
  int ready_percent = 30;

  always @(posedge clk) begin
    axi_arready <= !ready_stop && ($urandom_range(0, 99) < ready_percent);
  end

  // ring model
  logic [6:0] ring_model = ATTR_RESET;
  realtime    model_time = 0.0;
  logic [6:0] model_history[$];
  realtime    history_time[$];

  bit trace = 1'b0;

  function automatic void set_model(logic [6:0] value);
    if (trace) $display("- %0.3f ns: ring model %h", $realtime, value);
    model_history.push_back(ring_model);
    history_time.push_back($realtime);
    ring_model = value;
    model_time = $realtime;
  endfunction

  function automatic logic [6:0] written(logic [31:0] data);
    return {data[6], 1'b1, data[4:0]};
  endfunction

  // reset events
  realtime reset_time = 0.0;
  realtime ring_reset_time = 0.0;

  always @(posedge rst_n or negedge rst_n) reset_time = $realtime;

  always @(posedge ring_rst_n or negedge ring_rst_n) begin
    reset_time = $realtime;
    ring_reset_time = $realtime;
  end

  // crossings that a reset cuts: request raised, not yet acknowledged
  int crossings_cut = 0;

  always @(negedge rst_n or negedge ring_rst_n) begin
    if (u_ring_cdc.u_config.request && !u_ring_cdc.u_config.acknowledge) crossings_cut++;
  end

  // main copy and read-address port, every clk edge
  bit         checking = 1'b0;
  int         reads = 0;
  int         reads_in_ring_reset = 0;
  int         edges_checked = 0;
  bit         first_read_pending = 1'b0;
  realtime    first_read_time = 0.0;
  string      first_read_after = "";
  logic [6:0] first_read_values[$];
  int         first_reads = 0;
  logic [6:0] port_attr;
  logic       held = 1'b0;
  int         power_up_edges = 0;
  int         main_low_edges = 0;
  int         ring_low_edges = 0;
  logic [56:0] held_payload;

  assign port_attr = {axi_arprot, axi_arcache};

  // Port model from the interface, Steps: the main copy of the cycle before ARVALID rises, held
  // through the handshake and until the next read, and 0x23 from the domain reset on. Each
  // variable holds its value of the cycle before the one being checked.
  logic [6:0] port_model;
  bit         port_known = 1'b0;
  logic [6:0] attr_before;
  logic       arvalid_before = 1'b0;
  logic       handshake_before = 1'b0;
  logic       rst_before = 1'b0;
  logic       reset_edge_before = 1'b0;
  realtime    edge_before = 0.0;
  realtime    read_rise_time = 0.0;
  int         port_edges = 0;
  int         reads_before_release = 0;
  int         issued_into_reset = 0;

  function automatic bit allowed(logic [6:0] value);
    realtime now = $realtime;
    if (value === ring_model) return 1'b1;
    if (value === ATTR_RESET && now - reset_time < SETTLE) return 1'b1;
    foreach (model_history[i]) begin
      if (value === model_history[i] && now - history_time[i] < SETTLE) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    realtime now;
    bit      match;
    now = $realtime;

    // ARPROT[1] from the power-up reset on, through both resets. Before the first reset reaches
    // the main copy, which takes up to six clk edges, the register is unknown.
    if (power_up_edges < 6 && !rst_n) power_up_edges++;
    if (power_up_edges >= 6 && axi_arprot[1] !== 1'b1) fail($sformatf("ARPROT[1] is %b (ARPROT %b, ARVALID %b)", axi_arprot[1], axi_arprot, axi_arvalid));

    if (checking) begin
      edges_checked++;
      main_low_edges = rst_n ? 0 : main_low_edges + 1;
      ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
      if (main_low_edges > 5) begin
        if (attr !== ATTR_RESET) fail($sformatf("main copy %h while rst_n is low, not 0x23", attr));
      end else if (ring_low_edges > 5) begin
        if (attr !== ATTR_RESET) fail($sformatf("main copy %h while ring_rst_n is low, not 0x23", attr));
      end else if (now - reset_time > SETTLE && now - model_time > SETTLE) begin
        if (attr !== ring_model) fail($sformatf("main copy %h settled, while the ring holds %h", attr, ring_model));
      end else if (!allowed(attr)) begin
        fail($sformatf("main copy %h, which the ring did not hold (ring %h)", attr, ring_model));
      end
    end

    // port against its model
    if (rst_before) begin
      port_model = ATTR_RESET;
      port_known = 1'b1;
    end else if (axi_arvalid && (!arvalid_before || handshake_before)) begin
      port_model = attr_before;
      read_rise_time = edge_before;
    end else if (reset_edge_before && port_known && port_attr !== port_model && port_attr === attr_before) begin
      // The walker leaves reset one edge after ARVALID is forced low, so a read that it issues
      // at the first edge with rst_n low takes the main copy there, though the port never shows it.
      port_model = attr_before;
      issued_into_reset++;
    end
    if (port_known) begin
      port_edges++;
      if (port_attr !== port_model) begin
        fail($sformatf("ARPROT/ARCACHE %h with ARVALID %b, where the read's or the last read's attributes are %h", port_attr, axi_arvalid,
                       port_model));
      end
    end
    attr_before = attr;
    arvalid_before = axi_arvalid;
    handshake_before = axi_arvalid && axi_arready;
    rst_before = rst;
    reset_edge_before = rst_async && !rst;
    edge_before = now;

    if (checking) begin
      // reads. A read that rose before the reset ended carries the attributes it took then, so
      // the first read after a reset is the first that rises after it.
      if (axi_arvalid && axi_arready) begin
        reads++;
        if (!ring_rst_n) reads_in_ring_reset++;
        if (first_read_pending && read_rise_time < first_read_time) reads_before_release++;
        if (first_read_pending && read_rise_time >= first_read_time) begin
          match = 1'b0;
          foreach (first_read_values[i]) match |= port_attr === first_read_values[i];
          if (!match) fail($sformatf("first read after %s carries ARPROT/ARCACHE %h, expected %p", first_read_after, port_attr,
                                     first_read_values));
          first_read_pending = 1'b0;
          first_reads++;
        end
      end

      // A read that waits must keep its address and attributes.
      if (held && axi_arvalid && {axi_araddr, axi_arlen, axi_arid, port_attr} !== held_payload) begin
        held_changes++;
        if (hold_judged) fail($sformatf("ARPROT/ARCACHE %h became %h while ARVALID waited for ARREADY (%0s)", held_payload[6:0], port_attr,
                                        (!ring_rst_n || now - ring_reset_time < SETTLE) ? "ring_rst_n" : "a write crossing"));
      end
    end
    held = axi_arvalid && !axi_arready;
    held_payload = {axi_araddr, axi_arlen, axi_arid, port_attr};
  end

  // ring host
  logic [7:0] ring_seen[$];
  int         ring_since_release = 0;
  int         ring_reads = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid) ring_seen.push_back(ring_out_data);
    if (!ring_rst_n) ring_since_release = 0;
    else ring_since_release++;
  end

  // One frame, driven on falling edges: immediate drives byte 0 at once, before the next
  // rising edge. A write to AXI_ATTR sets the model on the edge where the node takes it, when
  // apply is set.
  task automatic ring_frame(input bit write, input logic [6:0] address, input logic [31:0] data, input bit immediate,
                            input bit apply, output logic [31:0] value);
    logic [7:0] bytes [6];
    bytes = '{8'h00, {write, address}, data[7:0], data[15:8], data[23:16], data[31:24]};
    ring_seen.delete();
    for (int i = 0; i < 6; i++) begin
      if (i > 0 || !immediate) begin
        @(posedge ring_clk);
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    if (write && apply && address == ADDRESS_ATTR) set_model(written(data));
    repeat (5) @(posedge ring_clk);
    value = 'x;
    if (!write && apply) begin
      ring_reads++;
      if (ring_seen.size() < 6 || ring_seen[0] !== 8'hFF || ring_seen[1] !== {1'b0, address}) begin
        fail($sformatf("read of %h did not come back whole on the ring (%0d bytes)", address, ring_seen.size()));
      end else begin
        value = {ring_seen[5], ring_seen[4], ring_seen[3], ring_seen[2]};
      end
    end
  endtask

  task automatic ring_write(input logic [31:0] data, input bit immediate = 1'b0);
    logic [31:0] ignored;
    ring_frame(1'b1, ADDRESS_ATTR, data, immediate, 1'b1, ignored);
  endtask

  task automatic ring_expect(input logic [6:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    ring_frame(1'b0, address, 32'h0, 1'b0, 1'b1, value);
    if (value !== expected) fail($sformatf("ring reads %h as %h %s, expected %h", address, value, label, expected));
  endtask

  task automatic ring_quiet();
    wait (ring_rst_n && ring_since_release >= 20);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // off-edge delay below one ring cycle
  task automatic jitter();
    #($urandom_range(100, 3900) / 1000.0);
  endtask

  // first read after a reset, against the values it may carry
  task automatic expect_first_read(input string label, input logic [6:0] value);
    first_read_time = $realtime;
    first_read_after = label;
    first_read_values.delete();
    first_read_values.push_back(value);
    first_read_pending = 1'b1;
  endtask

  task automatic wait_first_read();
    int waited = 0;
    while (first_read_pending && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (first_read_pending) begin
      fail($sformatf("no read within 5000 cycles after %s", first_read_after));
      first_read_pending = 1'b0;
    end
  endtask

  task automatic settle();
    #(SETTLE + 10.0);
  endtask

  function automatic logic [31:0] new_value();
    logic [31:0] data;
    do begin
      data = $urandom;
      if ($urandom_range(0, 1)) data[5] = 1'b0;
    end while (written(data) == ring_model || written(data) == ATTR_RESET);
    return data;
  endfunction

  // scenarios
  int scenarios[string];

  always @(attr) if (trace) $display("- %0.3f ns: main copy %h", $realtime, attr);
  always @(rst_n or ring_rst_n) if (trace) $display("- %0.3f ns: rst_n %b, ring_rst_n %b", $realtime, rst_n, ring_rst_n);

  task automatic plain_write();
    ring_write(new_value());
    settle();
    ring_expect(ADDRESS_ATTR, {25'b0, ring_model}, "after a write");
    scenarios["write"]++;
  endtask

  // rst_n falls while an AXI_ATTR frame is on the ring, and the frame completes
  task automatic main_reset_frame_in_flight();
    fork
      ring_write(new_value());
      begin
        repeat ($urandom_range(0, 6)) @(posedge ring_clk);
        jitter();
        rst_n = 1'b0;
      end
    join
    clk_cycles($urandom_range(4, 40));
    ring_expect(ADDRESS_ATTR, {25'b0, ring_model}, "while rst_n is low");
    jitter();
    rst_n = 1'b1;
    expect_first_read("rst_n with a frame in flight", ring_model);
    wait_first_read();
    ring_expect(ADDRESS_ATTR, {25'b0, ring_model}, "after rst_n");
    scenarios["rst_n, frame in flight"]++;
  endtask

  // rst_n falls while the written value crosses, and a write may follow in the first ring cycle
  task automatic main_reset_crossing_in_flight();
    logic [6:0] previous;
    fork
      ring_write(new_value());
      begin
        wait (u_ring_cdc.u_config.request);
        #($urandom_range(0, 2500) / 1000.0);
        rst_n = 1'b0;
      end
    join
    clk_cycles($urandom_range(4, 40));
    previous = ring_model;
    if ($urandom_range(0, 1)) begin
      // released in the low phase, so that byte 0 is taken on the first rising edge
      @(negedge ring_clk);
      #($urandom_range(100, 1800) / 1000.0);
      rst_n = 1'b1;
      expect_first_read("rst_n with a crossing in flight", previous);
      first_read_values.push_back(written(new_value()));
      ring_write({25'b0, first_read_values[1]}, 1'b1);
      scenarios["rst_n, crossing in flight, write in the first ring cycle"]++;
    end else begin
      jitter();
      rst_n = 1'b1;
      expect_first_read("rst_n with a crossing in flight", previous);
      scenarios["rst_n, crossing in flight"]++;
    end
    wait_first_read();
    settle();
    ring_expect(ADDRESS_ATTR, {25'b0, ring_model}, "after rst_n");
  endtask

  // the whole write crosses while rst_n is low, or lands near its release
  task automatic main_reset_write_while_low();
    logic [6:0]  previous;
    logic [31:0] data;
    previous = ring_model;
    data = new_value();
    rst_n = 1'b0;
    clk_cycles($urandom_range(5, 20));
    if ($urandom_range(0, 1)) begin
      ring_write(data);
      ring_expect(ADDRESS_ATTR, {25'b0, ring_model}, "written while rst_n is low");
      clk_cycles($urandom_range(0, 60));
      jitter();
      rst_n = 1'b1;
      expect_first_read("rst_n with a write while low", ring_model);
      scenarios["rst_n, write while low"]++;
    end else begin
      fork
        ring_write(data);
        begin
          #($urandom_range(18000, 34000) / 1000.0);
          rst_n = 1'b1;
          expect_first_read("rst_n with a write at its release", previous);
          first_read_values.push_back(written(data));
        end
      join
      scenarios["rst_n, write at the release"]++;
    end
    wait_first_read();
    settle();
    ring_expect(ADDRESS_ATTR, {25'b0, ring_model}, "after rst_n");
  endtask

  // ring_rst_n falls while an AXI_ATTR frame is on the ring
  task automatic ring_reset_frame_in_flight();
    logic [31:0] ignored;
    fork
      ring_frame(1'b1, ADDRESS_ATTR, new_value(), 1'b0, 1'b0, ignored);
      begin
        repeat ($urandom_range(1, 5)) @(posedge ring_clk);
        jitter();
        ring_rst_n = 1'b0;
        set_model(ATTR_RESET);
      end
    join
    repeat ($urandom_range(4, 12)) @(posedge ring_clk);
    jitter();
    ring_rst_n = 1'b1;
    expect_first_read("ring_rst_n with a frame in flight", ATTR_RESET);
    wait_first_read();
    ring_quiet();
    ring_expect(ADDRESS_ID, ID_EXPECTED, "after ring_rst_n");
    ring_expect(ADDRESS_ATTR, {25'b0, ATTR_RESET}, "after ring_rst_n");
    scenarios["ring_rst_n, frame in flight"]++;
  endtask

  // ring_rst_n falls while the written value crosses; a write may follow in cycle 17
  task automatic ring_reset_crossing_in_flight();
    logic [31:0] data;
    fork
      ring_write(new_value());
      begin
        wait (u_ring_cdc.u_config.request);
        #($urandom_range(0, 2500) / 1000.0);
        ring_rst_n = 1'b0;
        set_model(ATTR_RESET);
      end
    join
    repeat ($urandom_range(4, 12)) @(posedge ring_clk);
    jitter();
    ring_rst_n = 1'b1;
    expect_first_read("ring_rst_n with a crossing in flight", ATTR_RESET);
    if ($urandom_range(0, 1)) begin
      data = new_value();
      wait (ring_since_release == 15);
      if (first_read_pending) first_read_values.push_back(written(data));
      ring_write(data);
      wait_first_read();
      settle();
      ring_expect(ADDRESS_ATTR, {25'b0, ring_model}, "written in cycle 17 after ring_rst_n");
      scenarios["ring_rst_n, crossing in flight, write in cycle 17"]++;
    end else begin
      wait_first_read();
      ring_quiet();
      ring_expect(ADDRESS_ATTR, {25'b0, ATTR_RESET}, "after ring_rst_n");
      scenarios["ring_rst_n, crossing in flight"]++;
    end
  endtask

  // a read waits for ARREADY while AXI_ATTR changes under it, by a write or by ring_rst_n
  task automatic read_waits(input bit ring_reset_case);
    int waited = 0;
    if (ring_reset_case && ring_model == ATTR_RESET) begin
      ring_write(new_value());
      settle();
    end
    ready_stop = 1'b1;
    while (!axi_arvalid && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (!axi_arvalid) fail("no read came to wait for ARREADY");
    if (ring_reset_case) begin
      jitter();
      ring_rst_n = 1'b0;
      set_model(ATTR_RESET);
      repeat (6) @(posedge ring_clk);
      jitter();
      ring_rst_n = 1'b1;
      clk_cycles(10);
      ready_stop = 1'b0;
      ring_quiet();
      scenarios["ring_rst_n while a read waits"]++;
    end else begin
      ring_write(new_value());
      settle();
      ready_stop = 1'b0;
      scenarios["write while a read waits"]++;
    end
    ring_expect(ADDRESS_ATTR, {25'b0, ring_model}, "after a waiting read");
  endtask

  // sequence
  int rounds = 90;

  initial begin
    hold_judged = $test$plusargs("hold");
    trace = $test$plusargs("trace");
    void'($value$plusargs("rounds=%d", rounds));

    // power-up, the resets released in either order
    repeat (8) @(posedge ring_clk);
    jitter();
    if ($urandom_range(0, 1)) begin
      ring_rst_n = 1'b1;
      clk_cycles($urandom_range(0, 30));
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      clk_cycles($urandom_range(0, 30));
      ring_rst_n = 1'b1;
    end
    checking = 1'b1;
    expect_first_read("power-up", ATTR_RESET);
    wait_first_read();
    ring_quiet();
    ring_expect(ADDRESS_ID, ID_EXPECTED, "after power-up");
    ring_expect(ADDRESS_ATTR, {25'b0, ATTR_RESET}, "after power-up");

    // every value of bit 5 and a few others
    ring_write(32'h0000_0000);
    settle();
    ring_expect(ADDRESS_ATTR, 32'h20, "after writing 0");
    ring_write(32'hFFFF_FFDF);
    settle();
    ring_expect(ADDRESS_ATTR, 32'h7F, "after writing 0xFFFFFFDF");
    scenarios["write of bit 5 = 0"] += 2;

    for (int round = 0; round < rounds; round++) begin
      if (trace) $display("- %0.3f ns: round %0d", $realtime, round);
      case (round % 9)
        0: plain_write();
        1: main_reset_frame_in_flight();
        2: main_reset_crossing_in_flight();
        3: main_reset_write_while_low();
        4: ring_reset_frame_in_flight();
        5: ring_reset_crossing_in_flight();
        6: read_waits(1'b0);
        7: read_waits(1'b1);
        default: plain_write();
      endcase
    end
    settle();

    foreach (scenarios[name]) $display("- %s: %0d", name, scenarios[name]);
    $display("- review: %0d scenarios, %0d reads (%0d in ring_rst_n, %0d risen before a release), %0d first reads after a reset, %0d crossings cut by a reset, %0d ring reads, %0d clk edges (%0d with the port judged, %0d reads issued into rst_n), %0d held-read changes (%0s)",
             rounds + 3, reads, reads_in_ring_reset, reads_before_release, first_reads, crossings_cut, ring_reads, edges_checked,
             port_edges, issued_into_reset, held_changes, hold_judged ? "judged" : "judged in the +hold run");
    if (reads_in_ring_reset == 0) fail("no read was issued while ring_rst_n was low");
    if (crossings_cut == 0) fail("no reset cut a crossing of AXI_ATTR");
    if (hold_judged && scenarios["write while a read waits"] == 0) fail("no read waited through a write");
    if (hold_judged && held_changes > 0) begin
      failures++;
      $display("BENCH FAIL review: %0d held-read changes while ARVALID waited for ARREADY", held_changes);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL review: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL review: timeout");
    $finish;
  end

endmodule
