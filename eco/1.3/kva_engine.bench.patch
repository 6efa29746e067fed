diff -u a/tb/kva_tb.sv b/tb/kva_tb.sv
--- a/tb/kva_tb.sv
+++ b/tb/kva_tb.sv
@@ -10,7 +10,7 @@
   localparam int MAX_SEGMENTS = 4096;
 
   // register values from the interface specification
-  localparam logic [31:0] ID_EXPECTED = 32'h4B56_4102;
+  localparam logic [31:0] ID_EXPECTED = 32'h4B56_4103;
   localparam logic [6:0] AXI_ATTR_EXPECTED_RESET = 7'h23;
 
   // clocks and resets
@@ -249,19 +249,6 @@
     return errors + u_slave.errors + u_source.errors + u_sink.errors + u_ring.errors;
   endfunction
 
-  task automatic finish_run();
-    repeat (8) @(posedge clk);
-    $display("%s: %0d result beats checked, %0d bursts read, %0d command beats taken, %0d ring frames, %0d ring bytes checked",
-             test, u_sink.received, u_slave.bursts_accepted, u_source.accepted, u_ring.frames_sent, u_ring.bytes_checked);
-    $display("%s: ARPROT[1] judged in %0d cycles with axi_arvalid high", test, nonsecure_cycles);
-    if (nonsecure_misses > NONSECURE_SHOWN)
-      fail($sformatf("ARPROT[1] was 0 in %0d cycles with axi_arvalid high", nonsecure_misses));
-    $display("FIGURE cycles %0d", cycle);
-    if (all_errors() == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL %s: %0d errors", test, all_errors());
-    $finish;
-  endtask
-
   // watchdog
   bit started = 0;
   longint watchdog_cycles = 60000;
@@ -340,6 +327,194 @@
     end
   endtask
 
+  // Read attributes
+  // The main copy of AXI_ATTR is not seen at the ports, so the bench models it from the frames it
+  // sends and the resets it drives. A change may reach the main copy from the second clk edge
+  // after its cause to CROSSING_CYCLES edges after it, our bound for "a few main cycles". A read
+  // whose axi_arvalid rises inside that window may carry the old or the new value, but never the
+  // old one after the new one.
+  localparam int CROSSING_CYCLES = 24;
+
+  logic [6:0] ring_attr = AXI_ATTR_EXPECTED_RESET;
+  logic [6:0] main_attr = AXI_ATTR_EXPECTED_RESET;
+  logic [6:0] change_value [$];
+  longint change_from [$];
+  longint change_until [$];
+  int change_seen = 0;
+  longint change_cause = -1;
+  longint change_last_old = -1;
+  longint change_first_new = -1;
+  int changes_made = 0;
+  int changes_carried = 0;
+  longint carried_min = -1;
+  longint carried_max = -1;
+
+  task automatic clear_changes();
+    change_value.delete();
+    change_from.delete();
+    change_until.delete();
+    change_seen = 0;
+  endtask
+
+  task automatic attr_change(input logic [6:0] value);
+    if (change_value.size() == 0) begin
+      change_value.push_back(main_attr);
+      change_from.push_back(-1);
+      change_until.push_back(-1);
+      change_last_old = -1;
+      change_first_new = -1;
+    end
+    change_value.push_back(value);
+    change_from.push_back(cycle);
+    change_until.push_back(cycle + CROSSING_CYCLES);
+    change_cause = cycle;
+    changes_made++;
+  endtask
+
+  // completed write frames to AXI_ATTR, as the node takes them
+  int frame_position = -1;
+  logic [7:0] frame_bytes [6];
+  bit frame_quiet = 0;
+  int ring_released = 0;
+
+  always @(posedge ring_clk) begin
+    ring_released = ring_rst_n ? ring_released + 1 : 0;
+    if (!ring_rst_n || !ring_in_valid) begin
+      frame_position = -1;
+    end else begin
+      if (frame_position >= 0 && frame_position < 5) begin
+        frame_position++;
+      end else begin
+        frame_position = 0;
+        frame_quiet = ring_released <= RING_RESET_QUIET;
+      end
+      frame_bytes[frame_position] = ring_in_data;
+      if (frame_position == 5 && !frame_quiet && frame_bytes[0] == 8'd0 && frame_bytes[1] == {1'b1, REG_AXI_ATTR}) begin
+        ring_attr = axi_attr_read(32'(frame_bytes[2]));
+        if (rst_n) attr_change(ring_attr);
+      end
+    end
+  end
+
+  always @(negedge ring_rst_n) begin
+    ring_attr = AXI_ATTR_EXPECTED_RESET;
+    if (rst_n) attr_change(AXI_ATTR_EXPECTED_RESET);
+  end
+
+  // the main side takes AXI_ATTR again before its first read
+  always @(negedge rst_n) begin
+    clear_changes();
+    main_attr = AXI_ATTR_EXPECTED_RESET;
+  end
+
+  always @(posedge rst_n) begin
+    clear_changes();
+    main_attr = ring_attr;
+  end
+
+  // the attributes of a read as axi_arvalid rises, against the model
+  int read_rises = 0;
+  longint read_rise_cycle = -1;
+  logic [6:0] read_rise_attr = '0;
+  logic [6:0] read_handshake_attr = '0;
+  longint read_handshake_cycle = -1;
+  longint read_handshake_rose = -1;
+
+  task automatic judge_rise(input logic [6:0] attr);
+    int lowest = change_seen;
+    int found = -1;
+    string allowed = "";
+    read_rises++;
+    read_rise_cycle = cycle;
+    read_rise_attr = attr;
+    if (change_value.size() == 0) begin
+      if (attr !== main_attr)
+        fail($sformatf("read rose with arprot/arcache %h/%h, AXI_ATTR is %h", attr[6:4], attr[3:0], main_attr));
+      return;
+    end
+    for (int j = 1; j < change_value.size(); j++)
+      if (change_until[j] < cycle && j > lowest) lowest = j;
+    for (int j = lowest; j < change_value.size() && found < 0; j++)
+      if (attr === change_value[j] && (j == 0 || change_from[j] + 1 < cycle)) found = j;
+    if (found < 0) begin
+      for (int j = lowest; j < change_value.size(); j++)
+        if (j == 0 || change_from[j] + 1 < cycle) allowed = {allowed, (allowed == "") ? "" : " or ", $sformatf("%h", change_value[j])};
+      fail($sformatf("read rose %0d cycles after AXI_ATTR changed with arprot/arcache %h/%h, AXI_ATTR is %s", cycle - change_cause,
+                     attr[6:4], attr[3:0], allowed));
+      return;
+    end
+    if (found == 0) change_last_old = cycle;
+    if (found > change_seen) begin
+      changes_carried++;
+      if (carried_min < 0 || cycle - change_from[found] < carried_min) carried_min = cycle - change_from[found];
+      if (cycle - change_from[found] > carried_max) carried_max = cycle - change_from[found];
+      if (change_first_new < 0) change_first_new = cycle;
+    end
+    change_seen = found;
+  endtask
+
+  // Between reads the ports keep the last read's value. From the second clk edge with rst_n low
+  // they read 0x23 until the first read.
+  bit attr_watch = 0;
+  logic attr_valid_before = 1'b0;
+  logic attr_ready_before = 1'b0;
+  logic [6:0] attr_before = '0;
+  int attr_misses = 0;
+
+  always @(posedge clk) begin
+    logic [6:0] attr_now;
+    attr_now = {axi_arprot, axi_arcache};
+    if (!rst_n && reset_edges >= 2) attr_watch = 1;
+    if (attr_watch) begin
+      if (!rst_n) begin
+        if (reset_edges >= 2 && attr_now !== AXI_ATTR_EXPECTED_RESET)
+          fail($sformatf("arprot/arcache %h/%h after clk edge %0d with rst_n low, want %h", attr_now[6:4], attr_now[3:0],
+                         reset_edges, AXI_ATTR_EXPECTED_RESET));
+        else if (reset_edges < 2 && attr_now !== attr_before && attr_now !== AXI_ATTR_EXPECTED_RESET)
+          fail($sformatf("arprot/arcache went from %h/%h to %h/%h as rst_n fell", attr_before[6:4], attr_before[3:0],
+                         attr_now[6:4], attr_now[3:0]));
+      end else if (axi_arvalid && (!attr_valid_before || attr_ready_before)) begin
+        judge_rise(attr_now);
+      end else if (!(attr_valid_before && !attr_ready_before) && attr_now !== attr_before) begin
+        attr_misses++;
+        if (attr_misses <= NONSECURE_SHOWN)
+          fail($sformatf("arprot/arcache went from %h/%h to %h/%h between reads", attr_before[6:4], attr_before[3:0],
+                         attr_now[6:4], attr_now[3:0]));
+      end
+      if (rst_n && axi_arvalid && axi_arready) begin
+        read_handshake_attr = attr_now;
+        read_handshake_cycle = cycle;
+        read_handshake_rose = read_rise_cycle;
+      end
+    end
+    attr_before = attr_now;
+    attr_valid_before = axi_arvalid;
+    attr_ready_before = axi_arready;
+    if (change_value.size() > 0 && cycle > change_until[$]) begin
+      main_attr = change_value[$];
+      clear_changes();
+    end
+  end
+
+  task automatic finish_run();
+    repeat (8) @(posedge clk);
+    $display("%s: %0d result beats checked, %0d bursts read, %0d command beats taken, %0d ring frames, %0d ring bytes checked",
+             test, u_sink.received, u_slave.bursts_accepted, u_source.accepted, u_ring.frames_sent, u_ring.bytes_checked);
+    $display("%s: ARPROT[1] judged in %0d cycles with axi_arvalid high", test, nonsecure_cycles);
+    if (nonsecure_misses > NONSECURE_SHOWN)
+      fail($sformatf("ARPROT[1] was 0 in %0d cycles with axi_arvalid high", nonsecure_misses));
+    $display("%s: %0d reads judged as axi_arvalid rose, %0d AXI_ATTR changes", test, read_rises, changes_made);
+    if (changes_carried > 0)
+      $display("%s: %0d changes first carried by a read inside their window, %0d to %0d cycles after their cause", test,
+               changes_carried, carried_min, carried_max);
+    if (attr_misses > NONSECURE_SHOWN)
+      fail($sformatf("arprot/arcache changed between reads %0d times", attr_misses));
+    $display("FIGURE cycles %0d", cycle);
+    if (all_errors() == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL %s: %0d errors", test, all_errors());
+    $finish;
+  endtask
+
   // Case files
 
   string case_name;
@@ -1421,6 +1596,124 @@
     check_first_read(1, AXI_ATTR_EXPECTED_RESET, "first read after ring_rst_n");
     ring_expect(REG_AXI_ATTR, 32'(AXI_ATTR_EXPECTED_RESET), "AXI_ATTR at the end");
     check_idle_registers("after the steps");
+    attr_under_waiting_reads();
+  endtask
+
+  // AXI_ATTR crossing and ring_rst_n alone while a read waits
+  localparam int HOLD_CYCLES = 20;
+  localparam logic [31:0] ATTR_HELD_WRITE = 32'h5C;
+  localparam logic [31:0] ATTR_FLOW_WRITE = 32'h41;
+  localparam int BRACKET_CYCLES = 10;
+
+  task automatic wait_held_read(output longint rose);
+    u_slave.ar_hold = 1;
+    @(posedge clk);
+    while (!(axi_arvalid && !axi_arready)) @(posedge clk);
+    #0.1;
+    rose = read_rise_cycle;
+  endtask
+
+  // Releases the held read once it has waited HOLD_CYCLES and the change has had its bound, then
+  // judges its attributes at the handshake and those of the next read.
+  task automatic release_held_read(input longint rose, input longint cause, input logic [6:0] want_held,
+                                   input logic [6:0] want_next, input string what);
+    int rises;
+    longint taken;
+    logic [6:0] taken_attr;
+    while (cycle < rose + HOLD_CYCLES || cycle <= cause + CROSSING_CYCLES + 1) @(posedge clk);
+    #0.1;
+    rises = read_rises;
+    u_slave.ar_hold = 0;
+    wait (read_handshake_rose == rose);
+    taken = read_handshake_cycle;
+    taken_attr = read_handshake_attr;
+    wait (read_rises > rises);
+    #0.1;
+    if (taken - rose < HOLD_CYCLES) fail($sformatf("%s: the read was held only %0d cycles", what, taken - rose));
+    if (taken_attr !== want_held)
+      fail($sformatf("%s: the waiting read was taken with arprot/arcache %h/%h after %0d cycles, want %h", what,
+                     taken_attr[6:4], taken_attr[3:0], taken - rose, want_held));
+    if (read_rise_attr !== want_next)
+      fail($sformatf("%s: the next read rose %0d cycles after the cause with arprot/arcache %h/%h, want %h", what,
+                     read_rise_cycle - cause, read_rise_attr[6:4], read_rise_attr[3:0], want_next));
+    else
+      $display("%s: read held %0d cycles, taken with %h; the next read rose %0d cycles after the cause with %h", what,
+               taken - rose, taken_attr, read_rise_cycle - cause, read_rise_attr);
+  endtask
+
+  // the case's first step again, three times, on its loads
+  task automatic attr_under_waiting_reads();
+    int runs [$];
+    longint rose;
+    longint cause;
+    logic [6:0] held;
+    logic [6:0] written;
+    int rises;
+    legal_run_segments(runs);
+    if (runs.size() == 0) begin
+      fail($sformatf("%s has no step to run again", case_name));
+      return;
+    end
+
+    // AXI_ATTR written while the step's first read waits
+    written = axi_attr_read(ATTR_HELD_WRITE);
+    result_next = 0;
+    send_segments(runs[0], runs[0], 1);
+    wait_held_read(rose);
+    held = read_rise_attr;
+    u_slave.attr_before = held;
+    u_slave.attr_expected = written;
+    u_slave.attr_either = 1;
+    ring_write(REG_AXI_ATTR, ATTR_HELD_WRITE);
+    cause = change_cause;
+    release_held_read(rose, cause, held, written, "AXI_ATTR write while a read waits");
+    ring_expect(REG_AXI_ATTR, 32'(written), "AXI_ATTR after the write over a waiting read");
+
+    // ring_rst_n alone while the next read waits; reads then carry the reset value until a write
+    wait_held_read(rose);
+    held = read_rise_attr;
+    if (held !== written)
+      fail($sformatf("the second held read rose with arprot/arcache %h/%h, want %h", held[6:4], held[3:0], written));
+    u_slave.attr_before = held;
+    u_slave.attr_expected = AXI_ATTR_EXPECTED_RESET;
+    repeat (2) @(posedge ring_clk);
+    #1.1;
+    ring_rst_n = 1'b0;
+    cause = cycle;
+    repeat (6) @(posedge ring_clk);
+    #1.7;
+    ring_rst_n = 1'b1;
+    release_held_read(rose, cause, held, AXI_ATTR_EXPECTED_RESET, "ring_rst_n alone while a read waits");
+    rises = read_rises;
+    wait_results();
+    $display("%s: %0d more reads of the step after the ring reset, each judged against %h", test, read_rises - rises,
+             AXI_ATTR_EXPECTED_RESET);
+    if (read_rises == rises) fail("no read followed the read after the ring reset");
+    wait (u_ring.since_release > RING_RESET_QUIET + 1);
+    ring_expect(REG_AXI_ATTR, 32'(AXI_ATTR_EXPECTED_RESET), "AXI_ATTR after ring_rst_n over a waiting read");
+
+    // AXI_ATTR written while the step's reads flow
+    written = axi_attr_read(ATTR_FLOW_WRITE);
+    u_slave.attr_before = AXI_ATTR_EXPECTED_RESET;
+    u_slave.attr_expected = written;
+    result_next = 0;
+    rises = read_rises;
+    send_segments(runs[0], runs[0], 1);
+    wait (read_rises > rises);
+    ring_write(REG_AXI_ATTR, ATTR_FLOW_WRITE);
+    cause = change_cause;
+    wait_results();
+    if (change_last_old < cause - BRACKET_CYCLES || change_first_new < 0 ||
+        change_first_new > cause + CROSSING_CYCLES + BRACKET_CYCLES)
+      fail($sformatf("AXI_ATTR write while reads flow: reads carried the old value to %0d and the new from %0d cycles after the frame, not around the crossing",
+                     change_last_old - cause, change_first_new - cause));
+    else
+      $display("%s: AXI_ATTR write while reads flow: the old value to a read %0d cycles after the frame, the new from %0d",
+               test, change_last_old - cause, change_first_new - cause);
+    u_slave.attr_either = 0;
+    ring_expect(REG_AXI_ATTR, 32'(written), "AXI_ATTR after the write while reads flow");
+    check_walk_done();
+    check_idle_registers("after the held reads");
   endtask
 
   logic [31:0] scratch_patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h0123_4567};
@@ -1749,16 +2042,17 @@
   endtask
 
   // Control outputs must be known from the third edge of reset on; only a four-state simulator
-  // can tell, so this run is not among the sign-off's.
+  // can tell, so this run is not among the sign-off's. axi_arcache and axi_arprot count among them
+  // whatever axi_arvalid is, because they hold 0x23 or the last read's value between reads.
   bit control_checking = 0;
 
   always @(posedge clk) begin
     if (control_checking && (reset_edges >= 2 || rst_n)) begin
-      if ($isunknown({axi_arvalid, axi_rready, cmd_tready, res_tvalid}))
-        fail($sformatf("unknown control output: arvalid %b rready %b cmd_tready %b res_tvalid %b", axi_arvalid,
-                       axi_rready, cmd_tready, res_tvalid));
+      if ($isunknown({axi_arvalid, axi_rready, cmd_tready, res_tvalid, axi_arcache, axi_arprot}))
+        fail($sformatf("unknown control output: arvalid %b rready %b cmd_tready %b res_tvalid %b arcache %b arprot %b",
+                       axi_arvalid, axi_rready, cmd_tready, res_tvalid, axi_arcache, axi_arprot));
       if (res_tvalid && $isunknown(res_tlast)) fail("unknown res_tlast with res_tvalid high");
-      if (axi_arvalid && $isunknown({axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid, axi_arcache, axi_arprot}))
+      if (axi_arvalid && $isunknown({axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid}))
         fail("unknown read address fields with axi_arvalid high");
     end
   end
diff -u a/tb/kva_tb_axi_slave.sv b/tb/kva_tb_axi_slave.sv
--- a/tb/kva_tb_axi_slave.sv
+++ b/tb/kva_tb_axi_slave.sv
@@ -36,6 +36,7 @@
   int latency_min = 300;
   int latency_max = 300;
   int ar_ready_percent = 100;
+  bit ar_hold = 0;
   int r_valid_percent = 100;
   int error_beats [int];
   bit attr_check = 0;
@@ -82,6 +83,7 @@
   logic [39:0] ar_addr_held = '0;
   logic [7:0] ar_len_held = '0;
   logic [1:0] ar_id_held = '0;
+  logic [6:0] ar_attr_held = '0;
 
   int ready_low_run = 0;
   logic [31:0] random_state = 32'h1234_5679;
@@ -260,13 +262,17 @@
       // AR stability
       if (ar_waiting && (!arvalid || araddr != ar_addr_held || arlen != ar_len_held || arid != ar_id_held))
         fail("arvalid or the address changed before arready");
+      if (ar_waiting && {arprot, arcache} !== ar_attr_held)
+        fail($sformatf("arprot/arcache went from %h/%h to %h/%h before arready", ar_attr_held[6:4], ar_attr_held[3:0],
+                       arprot, arcache));
       ar_waiting <= arvalid && !arready;
       ar_addr_held <= araddr;
       ar_len_held <= arlen;
       ar_id_held <= arid;
+      ar_attr_held <= {arprot, arcache};
 
       if (arvalid && arready) take_address();
-      arready <= chance(ar_ready_percent);
+      arready <= chance(ar_ready_percent) && !ar_hold;
 
       // R beats
       if (rvalid && !rready) begin
