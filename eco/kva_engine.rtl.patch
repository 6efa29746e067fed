diff --git a/rtl/kva_pkg.sv b/rtl/kva_pkg.sv
index b9e4b69..6d33718 100644
--- a/rtl/kva_pkg.sv
+++ b/rtl/kva_pkg.sv
@@ -33,7 +33,12 @@ package kva_pkg;
   parameter logic [6:0] REG_BIST_FAIL_LO = 7'h05;
   parameter logic [6:0] REG_BIST_FAIL_HI = 7'h06;
   parameter logic [6:0] REG_SCRATCH = 7'h07;
-  parameter logic [31:0] ID_VALUE = 32'h4B56_4101;
+  // The low byte of ID is the design's revision.
+  parameter logic [31:0] ID_VALUE = 32'h4B56_4102;
+
+  // AXI_ATTR: reset value, and ARPROT[1] (non-secure) fixed at 1
+  parameter logic [6:0] AXI_ATTR_RESET = 7'h23;
+  parameter int AXI_ATTR_NONSECURE = 5;
   parameter int RING_LATENCY = 3;
   parameter int RING_RESET_QUIET = 16;
 
diff --git a/rtl/kva_ring_cdc.sv b/rtl/kva_ring_cdc.sv
index 5f2b6bb..8cb779a 100644
--- a/rtl/kva_ring_cdc.sv
+++ b/rtl/kva_ring_cdc.sv
@@ -6,7 +6,9 @@
 // the start request as a level whose acknowledge brings back the answer. Either reset puts both
 // ends of every handshake in reset; the main end leaves reset only after the ring end has, so
 // neither end ever sees a handshake level left over from before the reset.
-module kva_ring_cdc (
+module kva_ring_cdc
+  import kva_pkg::*;
+(
   input  logic        clk,
   input  logic        main_reset,
   input  logic        ring_clk,
@@ -41,8 +43,6 @@ module kva_ring_cdc (
   input  logic        illegal_command
 );
 
-  localparam logic [6:0] AXI_ATTR_RESET = 7'h03;
-
   logic        both_resets_n;
   logic        ring_end_reset;
   logic        ring_end_reset_async;
@@ -115,11 +115,16 @@ module kva_ring_cdc (
     .held_data     (config_data)
   );
 
+  // ARPROT[1] is 1 on every read, whatever reset or crossing is under way
+  assign axi_attr[AXI_ATTR_NONSECURE] = 1'b1;
+
   always_ff @(posedge clk) begin
     if (main_end_reset) begin
-      axi_attr <= AXI_ATTR_RESET;
+      axi_attr[6] <= AXI_ATTR_RESET[6];
+      axi_attr[4:0] <= AXI_ATTR_RESET[4:0];
     end else if (config_valid) begin
-      axi_attr <= config_data;
+      axi_attr[6] <= config_data[6];
+      axi_attr[4:0] <= config_data[4:0];
     end
   end
 
diff --git a/rtl/kva_ring_node.sv b/rtl/kva_ring_node.sv
index 442f637..a49ceea 100644
--- a/rtl/kva_ring_node.sv
+++ b/rtl/kva_ring_node.sv
@@ -34,8 +34,6 @@ module kva_ring_node
   input  logic [1:0]  report_errors
 );
 
-  localparam logic [6:0] AXI_ATTR_RESET = 7'h03;
-
   // ring_reset comes from kva_reset_sync, whose domain reset holds through the third edge with
   // ring_rst_n high, so the node's first working edge is cycle 4 of the quiet window.
   localparam logic [4:0] FIRST_CYCLE = 5'd3;
@@ -204,13 +202,19 @@ module kva_ring_node
   end
 
   // AXI_ATTR and SCRATCH
+  // Reads are always non-secure, since a ring frame carries no security state: ARPROT[1] is
+  // no register and reads 1.
+  assign axi_attr[AXI_ATTR_NONSECURE] = 1'b1;
+
   always_ff @(posedge ring_clk) begin
     if (ring_reset) begin
-      axi_attr <= AXI_ATTR_RESET;
+      axi_attr[6] <= AXI_ATTR_RESET[6];
+      axi_attr[4:0] <= AXI_ATTR_RESET[4:0];
       scratch <= 32'b0;
     end else begin
       if (axi_attr_write) begin
-        axi_attr <= write_value[6:0];
+        axi_attr[6] <= write_value[6];
+        axi_attr[4:0] <= write_value[4:0];
       end
       if (write_strobe && frame_address == REG_SCRATCH) begin
         scratch <= write_value;
