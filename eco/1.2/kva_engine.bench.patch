diff --git a/tb/kva_tb.sv b/tb/kva_tb.sv
index 24acbf5..788ffb0 100644
--- a/tb/kva_tb.sv
+++ b/tb/kva_tb.sv
@@ -9,6 +9,10 @@ module kva_tb;
   localparam int MAX_RESULTS = 4096;
   localparam int MAX_SEGMENTS = 4096;
 
+  // register values from the interface specification
+  localparam logic [31:0] ID_EXPECTED = 32'h4B56_4102;
+  localparam logic [6:0] AXI_ATTR_EXPECTED_RESET = 7'h23;
+
   // clocks and resets
   real period_ns = 0.851;
   int clock_high_ps = 425;
@@ -169,6 +173,68 @@ module kva_tb;
     .out_data   (ring_out_data)
   );
 
+  // ARPROT[1] on every read
+  // Every cycle with axi_arvalid high is judged, taken or waiting, from the first clk edge with
+  // rst_n low on and through both resets. Only the first few misses are printed.
+  localparam int NONSECURE_SHOWN = 4;
+  bit reads_judged = 0;
+  int nonsecure_cycles = 0;
+  int nonsecure_misses = 0;
+
+  always @(posedge clk) begin
+    if (!rst_n) reads_judged = 1;
+    if (reads_judged && axi_arvalid) begin
+      nonsecure_cycles++;
+      if (axi_arprot[1] !== 1'b1) begin
+        nonsecure_misses++;
+        if (nonsecure_misses <= NONSECURE_SHOWN)
+          fail($sformatf("axi_arprot %b with axi_arvalid high, ARPROT[1] is not 1", axi_arprot));
+      end
+    end
+  end
+
+  // first read after each reset
+  // Index 0 follows the release of rst_n, index 1 that of ring_rst_n.
+  bit first_read_due [2];
+  bit first_read_seen [2];
+  logic [6:0] first_read_attr [2];
+  longint release_cycle [2];
+  longint first_read_cycle [2];
+
+  task automatic note_release(input int which);
+    first_read_due[which] = 1;
+    first_read_seen[which] = 0;
+    release_cycle[which] = cycle;
+  endtask
+
+  always @(posedge rst_n) note_release(0);
+  always @(posedge ring_rst_n) note_release(1);
+
+  always @(posedge clk) begin
+    if (reads_judged && axi_arvalid) begin
+      for (int which = 0; which < 2; which++) begin
+        if (first_read_due[which]) begin
+          first_read_due[which] = 0;
+          first_read_seen[which] = 1;
+          first_read_attr[which] = {axi_arprot, axi_arcache};
+          first_read_cycle[which] = cycle;
+        end
+      end
+    end
+  end
+
+  task automatic check_first_read(input int which, input logic [6:0] want, input string what);
+    if (!first_read_seen[which]) begin
+      fail({what, ": no read was issued after the release"});
+    end else if (first_read_attr[which] != want) begin
+      fail($sformatf("%s: arprot/arcache %h/%h, AXI_ATTR is %h", what, first_read_attr[which][6:4],
+                     first_read_attr[which][3:0], want));
+    end else begin
+      $display("%s: issued %0d cycles after the release with arprot/arcache %h/%h", what,
+               first_read_cycle[which] - release_cycle[which], want[6:4], want[3:0]);
+    end
+  endtask
+
   // Verdict
 
   int errors = 0;
@@ -187,6 +253,9 @@ module kva_tb;
     repeat (8) @(posedge clk);
     $display("%s: %0d result beats checked, %0d bursts read, %0d command beats taken, %0d ring frames, %0d ring bytes checked",
              test, u_sink.received, u_slave.bursts_accepted, u_source.accepted, u_ring.frames_sent, u_ring.bytes_checked);
+    $display("%s: ARPROT[1] judged in %0d cycles with axi_arvalid high", test, nonsecure_cycles);
+    if (nonsecure_misses > NONSECURE_SHOWN)
+      fail($sformatf("ARPROT[1] was 0 in %0d cycles with axi_arvalid high", nonsecure_misses));
     $display("FIGURE cycles %0d", cycle);
     if (all_errors() == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %s: %0d errors", test, all_errors());
@@ -818,6 +887,15 @@ module kva_tb;
                  all_forwarded);
   endtask
 
+  // a judged read whose first byte lands in the given ring cycle after ring_rst_n rises
+  task automatic ring_expect_at(input int release_cycle, input logic [6:0] address, input logic [31:0] want,
+                                input string what);
+    logic [31:0] returned;
+    bit all_forwarded;
+    ring_request({8'd0, 1'b0, address, want, 32'hFFFF_FFFF, 16'd1, 4'd6, 8'(release_cycle), 1'b1, 1'b0}, what,
+                 returned, all_forwarded);
+  endtask
+
   task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
     logic [31:0] returned;
     bit all_forwarded;
@@ -839,6 +917,20 @@ module kva_tb;
     ring_request({8'd0, 1'b0, address, want, mask, 16'(tries), 4'd6, 8'd0, 1'b1, 1'b0}, what, returned, all_forwarded);
   endtask
 
+  // AXI_ATTR after a write: bit 5, ARPROT[1], reads 1 whatever is written
+  function automatic logic [6:0] axi_attr_read(input logic [31:0] written);
+    return written[6:0] | 7'h20;
+  endfunction
+
+  logic [31:0] attr_patterns [8] = '{32'h00, 32'h5F, 32'h7F, 32'h1A, 32'h20, 32'h45, 32'h0F, 32'h3A};
+
+  // a ring write to AXI_ATTR, its read-back, and the value that the read port must then carry
+  task automatic write_axi_attr(input logic [31:0] written);
+    ring_write(REG_AXI_ATTR, written);
+    ring_expect(REG_AXI_ATTR, 32'(axi_attr_read(written)), $sformatf("AXI_ATTR written %h", written));
+    u_slave.attr_expected = axi_attr_read(written);
+  endtask
+
   task automatic expect_error_set(input int bit_index, input string what);
     ring_poll(REG_ERRORS, 32'h1 << bit_index, 32'h1 << bit_index, 12, what);
     ring_write(REG_ERRORS, 32'h1 << bit_index);
@@ -874,7 +966,7 @@ module kva_tb;
     u_ring.checking = 1;
     shadow_reset();
     wait (ring_rst_n && u_ring.since_release > RING_RESET_QUIET + 1);
-    ring_expect(REG_ID, ID_VALUE, "identity after reset");
+    ring_expect(REG_ID, ID_EXPECTED, "identity after reset");
   endtask
 
   // rst_n just before an edge, with command beats queued, so that every port meets the reset there
@@ -965,6 +1057,7 @@ module kva_tb;
       return;
     end
     for (int k = 0; k < count; k++) begin
+      write_axi_attr(attr_patterns[k % $size(attr_patterns)]);
       result_next = 0;
       send_segments(runs[0], runs[0], 1);
       wait_taken();
@@ -1183,12 +1276,13 @@ module kva_tb;
   endtask
 
   // main reset in mid-step after an odd and an even number of ring writes
-  task automatic reset_in_step(input string name, input logic [31:0] attr, input logic [31:0] scratch);
+  task automatic reset_in_step(input string name, input logic [6:0] attr, input logic [31:0] scratch);
     int runs [$];
     int split;
     int expected_runs;
     int returned;
     int taken;
+    int judged;
     longint released;
     load_case(name);
     legal_run_segments(runs);
@@ -1200,14 +1294,17 @@ module kva_tb;
 
     // steps before the split are lost to the reset
     split = runs[(runs.size() > expected_runs) ? runs.size() - expected_runs - 1 : 0];
-    u_slave.attr_expected = attr[6:0];
+    u_slave.attr_expected = attr;
     returned = u_slave.beats_returned;
+    judged = nonsecure_cycles;
     send_segments(0, split, 0);
     wait (u_slave.beats_returned >= returned + 8 && u_slave.outstanding > 0);
     assert_main_reset();
+    $display("%s: ARPROT[1] judged in %0d cycles with axi_arvalid high before rst_n", test, nonsecure_cycles - judged);
     repeat (12) @(posedge ring_clk);
     ring_expect(REG_STATUS, 32'h10, "STATUS while rst_n is low");
     ring_expect(REG_CONTROL, 32'h0, "CONTROL while rst_n is low");
+    ring_expect(REG_AXI_ATTR, 32'(attr), "AXI_ATTR while rst_n is low");
     if (bist_done || bist_pass) fail("bist_done or bist_pass high while rst_n is low");
 
     result_next = 0;
@@ -1223,7 +1320,8 @@ module kva_tb;
     wait_results();
     check_case_used();
     check_walk_done();
-    ring_expect(REG_AXI_ATTR, attr, "AXI_ATTR after rst_n");
+    check_first_read(0, attr, "first read after rst_n");
+    ring_expect(REG_AXI_ATTR, 32'(attr), "AXI_ATTR after rst_n");
     ring_expect(REG_SCRATCH, scratch, "SCRATCH after rst_n");
     check_idle_registers("after rst_n and the steps behind it");
   endtask
@@ -1233,17 +1331,20 @@ module kva_tb;
     u_slave.latency_max = 40;
     start_run();
 
+    // no write, so the reset value
+    u_slave.attr_check = 1;
+    reset_in_step("reset_a", AXI_ATTR_EXPECTED_RESET, 32'h0);
+
     // one write
     ring_write(REG_AXI_ATTR, 32'h25);
-    u_slave.attr_check = 1;
-    reset_in_step("reset_a", 32'h25, 32'h0);
+    reset_in_step("reset_a", axi_attr_read(32'h25), 32'h0);
 
     // four writes, two of them to AXI_ATTR
     ring_write(REG_SCRATCH, 32'h1234_5678);
     ring_write(REG_AXI_ATTR, 32'h4A);
     ring_write(REG_AXI_ATTR, 32'h17);
     ring_write(REG_SCRATCH, 32'h0BAD_F00D);
-    reset_in_step("reset_b", 32'h17, 32'h0BAD_F00D);
+    reset_in_step("reset_b", axi_attr_read(32'h17), 32'h0BAD_F00D);
   endtask
 
   // ring reset alone while steps run
@@ -1251,30 +1352,34 @@ module kva_tb;
     logic [31:0] ignored;
     bit ignored_forwarded;
     int checked;
+    int judged;
     u_slave.latency_min = 40;
     u_slave.latency_max = 40;
     start_run();
-    ring_write(REG_AXI_ATTR, 32'h66);
+    ring_write(REG_AXI_ATTR, 32'h46);
     ring_write(REG_SCRATCH, 32'h5555_AAAA);
     send_built(256'h00, 1, "opcode 0x00");
     expect_error_set(1, "opcode 0x00 before the ring reset");
     send_built(256'h00, 1, "opcode 0x00");
     wait_taken();
     ring_poll(REG_ERRORS, 32'h2, 32'h2, 12, "a second illegal command");
-    u_slave.attr_expected = 7'h66;
+    u_slave.attr_expected = axi_attr_read(32'h46);
     u_slave.attr_check = 1;
     load_case("ooo");
     send_segments(0, segment_count - 1, 1);
-    wait (u_slave.beats_returned >= 20);
+    wait (u_slave.bursts_accepted >= 4);
 
-    // reset in the middle of a read frame
+    // reset in the middle of a read frame, while the step's first reads go out
     fork
       ring_frame(8'd0, 1'b0, REG_SCRATCH, 32'h0, 6, 0, ignored, ignored_forwarded);
       begin
         repeat (3) @(posedge ring_clk);
         #1.1;
         ring_rst_n = 1'b0;
-        u_slave.attr_check = 0;
+        judged = nonsecure_cycles;
+        u_slave.attr_before = u_slave.attr_expected;
+        u_slave.attr_expected = AXI_ATTR_EXPECTED_RESET;
+        u_slave.attr_either = 1;
       end
     join
     repeat (8) @(posedge ring_clk);
@@ -1284,9 +1389,9 @@ module kva_tb;
     // a frame starting in the last cycle of the quiet window is dropped
     ring_write_at(RING_RESET_QUIET, REG_SCRATCH, 32'hDEAD_0016);
     ring_expect(REG_SCRATCH, 32'h0, "SCRATCH after a write in the quiet window");
-    ring_expect(REG_ID, ID_VALUE, "ID after the ring reset");
+    ring_expect(REG_ID, ID_EXPECTED, "ID after the ring reset");
     ring_expect(REG_CONTROL, 32'h0, "CONTROL after the ring reset");
-    ring_expect(REG_AXI_ATTR, 32'h03, "AXI_ATTR after the ring reset");
+    ring_expect(REG_AXI_ATTR, 32'(AXI_ATTR_EXPECTED_RESET), "AXI_ATTR after the ring reset");
     ring_expect(REG_ERRORS, 32'h0, "ERRORS after the ring reset");
     ring_expect(REG_BIST_FAIL_LO, 32'h0, "BIST_FAIL_LO after the ring reset");
     ring_expect(REG_BIST_FAIL_HI, 32'h0, "BIST_FAIL_HI after the ring reset");
@@ -1295,9 +1400,11 @@ module kva_tb;
 
     // the reset value of AXI_ATTR reaches the read port
     repeat (40) @(posedge ring_clk);
-    u_slave.attr_expected = 7'h03;
-    u_slave.attr_check = 1;
+    u_slave.attr_either = 0;
     checked = u_slave.attr_checked;
+    $display("%s: ARPROT[1] judged in %0d cycles with axi_arvalid high across the ring reset", test,
+             nonsecure_cycles - judged);
+    if (nonsecure_cycles == judged) fail("no read was issued across the ring reset");
 
     // a frame in cycle 17 is taken
     ring_rst_n = 1'b0;
@@ -1311,7 +1418,8 @@ module kva_tb;
     check_case_used();
     check_walk_done();
     if (u_slave.attr_checked == checked) fail("no read followed the ring reset, so AXI_ATTR's return was not seen");
-    ring_expect(REG_AXI_ATTR, 32'h03, "AXI_ATTR at the end");
+    check_first_read(1, AXI_ATTR_EXPECTED_RESET, "first read after ring_rst_n");
+    ring_expect(REG_AXI_ATTR, 32'(AXI_ATTR_EXPECTED_RESET), "AXI_ATTR at the end");
     check_idle_registers("after the steps");
   endtask
 
@@ -1344,14 +1452,14 @@ module kva_tb;
     if (!cmd_tready) fail("cmd_tready still low 20 cycles after rst_n rose in test mode");
     else $display("ring: cmd_tready rose %0d cycles after rst_n in test mode", cycle - released);
     wait (u_ring.since_release > RING_RESET_QUIET + 1);
-    ring_expect(REG_ID, ID_VALUE, "identity after a reset in test mode");
+    ring_expect(REG_ID, ID_EXPECTED, "identity after a reset in test mode");
     ring_expect(REG_STATUS, 32'h0, "STATUS after a reset in test mode");
     test_mode = 1'b0;
     start_run();
 
     // reset values
     ring_expect(REG_CONTROL, 32'h0, "CONTROL reset value");
-    ring_expect(REG_AXI_ATTR, 32'h03, "AXI_ATTR reset value");
+    ring_expect(REG_AXI_ATTR, 32'(AXI_ATTR_EXPECTED_RESET), "AXI_ATTR reset value");
     ring_expect(REG_STATUS, 32'h0, "STATUS reset value");
     ring_expect(REG_ERRORS, 32'h0, "ERRORS reset value");
     ring_expect(REG_BIST_FAIL_LO, 32'h0, "BIST_FAIL_LO reset value");
@@ -1359,17 +1467,27 @@ module kva_tb;
     ring_expect(REG_SCRATCH, 32'h0, "SCRATCH reset value");
     if (bist_done || bist_pass) fail("bist_done or bist_pass high after reset");
 
+    // ring_rst_n alone over AXI_ATTR written 0, read in the first cycle that takes a frame
+    write_axi_attr(32'h00);
+    ring_rst_n = 1'b0;
+    repeat (4) @(posedge ring_clk);
+    #1.3;
+    ring_rst_n = 1'b1;
+    ring_expect_at(RING_RESET_QUIET + 1, REG_AXI_ATTR, 32'(AXI_ATTR_EXPECTED_RESET),
+                   "AXI_ATTR in cycle 17 after ring_rst_n");
+
     // read and write
     foreach (scratch_patterns[i]) begin
       ring_write(REG_SCRATCH, scratch_patterns[i]);
       ring_expect(REG_SCRATCH, scratch_patterns[i], "SCRATCH pattern");
     end
     ring_write(REG_AXI_ATTR, 32'h55);
-    ring_expect(REG_AXI_ATTR, 32'h55, "AXI_ATTR written 0x55");
+    ring_expect(REG_AXI_ATTR, 32'h75, "AXI_ATTR written 0x55");
     ring_write(REG_AXI_ATTR, 32'h2A);
     ring_expect(REG_AXI_ATTR, 32'h2A, "AXI_ATTR written 0x2A");
+    foreach (attr_patterns[i]) write_axi_attr(attr_patterns[i]);
     ring_write(REG_ID, 32'h0);
-    ring_expect(REG_ID, ID_VALUE, "ID after a write");
+    ring_expect(REG_ID, ID_EXPECTED, "ID after a write");
     ring_write(REG_STATUS, 32'hFFFF_FFFF);
     ring_expect(REG_STATUS, 32'h0, "STATUS after a write");
     ring_write(REG_BIST_FAIL_LO, 32'hFFFF_FFFF);
@@ -1600,6 +1718,7 @@ module kva_tb;
     ring_poll(REG_STATUS, 32'h1F, 32'h0, 8, "STATUS after rst_n");
     ring_expect(REG_BIST_FAIL_LO, 32'h0, "BIST_FAIL_LO after rst_n");
     ring_expect(REG_BIST_FAIL_HI, 32'h0, "BIST_FAIL_HI after rst_n");
+    ring_expect(REG_AXI_ATTR, 32'(AXI_ATTR_EXPECTED_RESET), "AXI_ATTR after rst_n");
     if (bist_done || bist_pass) fail("bist_done or bist_pass high after rst_n");
   endtask
 
diff --git a/tb/kva_tb_axi_slave.sv b/tb/kva_tb_axi_slave.sv
index ae75bd7..e017830 100644
--- a/tb/kva_tb_axi_slave.sv
+++ b/tb/kva_tb_axi_slave.sv
@@ -39,7 +39,9 @@ module kva_tb_axi_slave #(
   int r_valid_percent = 100;
   int error_beats [int];
   bit attr_check = 0;
-  logic [6:0] attr_expected = 7'h03;
+  logic [6:0] attr_expected = 7'h23;
+  logic [6:0] attr_before = 7'h23;
+  bit attr_either = 0;
   int attr_checked = 0;
 
   // bookkeeping seen by the scenario
@@ -163,9 +165,12 @@ module kva_tb_axi_slave #(
     bursts_accepted++;
     if (arsize != 3'd6) fail($sformatf("arsize %0d, not 6", arsize));
     if (arburst != 2'b01) fail($sformatf("arburst %0d, not INCR", arburst));
+    // while a reset reaches the main copy of AXI_ATTR, a read may still carry the value before it
     if (attr_check) begin
       attr_checked++;
-      if ({arprot, arcache} != attr_expected)
+      if (attr_either && {arprot, arcache} != attr_expected && {arprot, arcache} != attr_before)
+        fail($sformatf("arprot/arcache %h/%h, AXI_ATTR is %h or %h", arprot, arcache, attr_before, attr_expected));
+      else if (!attr_either && {arprot, arcache} != attr_expected)
         fail($sformatf("arprot/arcache %h/%h, AXI_ATTR is %h", arprot, arcache, attr_expected));
     end
     case (araddr[11:0])
