diff --git a/rtl/kva_pkg.sv b/rtl/kva_pkg.sv
index b9e4b69..23a0671 100644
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
+  // AXI_ATTR bit 5 (ARPROT[1]) is held at 1, so every read is non-secure, since a ring frame
+  // carries no security state.
+  parameter logic [6:0] AXI_ATTR_NONSECURE = 7'h20;
   parameter int RING_LATENCY = 3;
   parameter int RING_RESET_QUIET = 16;
 
diff --git a/rtl/kva_ring_cdc.sv b/rtl/kva_ring_cdc.sv
index 5f2b6bb..452ebac 100644
--- a/rtl/kva_ring_cdc.sv
+++ b/rtl/kva_ring_cdc.sv
@@ -41,7 +41,7 @@ module kva_ring_cdc (
   input  logic        illegal_command
 );
 
-  localparam logic [6:0] AXI_ATTR_RESET = 7'h03;
+  localparam logic [6:0] AXI_ATTR_RESET = 7'h23;
 
   logic        both_resets_n;
   logic        ring_end_reset;
diff --git a/rtl/kva_ring_node.sv b/rtl/kva_ring_node.sv
index 442f637..23382d6 100644
--- a/rtl/kva_ring_node.sv
+++ b/rtl/kva_ring_node.sv
@@ -34,7 +34,7 @@ module kva_ring_node
   input  logic [1:0]  report_errors
 );
 
-  localparam logic [6:0] AXI_ATTR_RESET = 7'h03;
+  localparam logic [6:0] AXI_ATTR_RESET = 7'h23;
 
   // ring_reset comes from kva_reset_sync, whose domain reset holds through the third edge with
   // ring_rst_n high, so the node's first working edge is cycle 4 of the quiet window.
@@ -210,7 +210,7 @@ module kva_ring_node
       scratch <= 32'b0;
     end else begin
       if (axi_attr_write) begin
-        axi_attr <= write_value[6:0];
+        axi_attr <= write_value[6:0] | AXI_ATTR_NONSECURE;
       end
       if (write_strobe && frame_address == REG_SCRATCH) begin
         scratch <= write_value;
