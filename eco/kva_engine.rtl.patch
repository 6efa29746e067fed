diff --git a/rtl/kva_engine.sv b/rtl/kva_engine.sv
index 22c6ef8..ea90e6d 100644
--- a/rtl/kva_engine.sv
+++ b/rtl/kva_engine.sv
@@ -365,7 +365,7 @@ module kva_engine
   assign axi_arsize = 3'd6;
   assign axi_arburst = 2'b01;
   assign axi_arcache = attr[3:0];
-  assign axi_arprot = attr[6:4];
+  assign axi_arprot = attr[6:4] | AXI_ATTR_NONSECURE[6:4];
 
   // fetch
   logic                    rready;
diff --git a/rtl/kva_pkg.sv b/rtl/kva_pkg.sv
index b9e4b69..d4ead26 100644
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
+  // AXI_ATTR bit 5 (ARPROT[1]) reads 1 and every read is non-secure, since a ring frame carries
+  // no security state. The registers keep the bit, which nothing reads any more.
+  parameter logic [6:0] AXI_ATTR_NONSECURE = 7'h20;
   parameter int RING_LATENCY = 3;
   parameter int RING_RESET_QUIET = 16;
 
diff --git a/rtl/kva_ring_node.sv b/rtl/kva_ring_node.sv
index 442f637..c392337 100644
--- a/rtl/kva_ring_node.sv
+++ b/rtl/kva_ring_node.sv
@@ -184,7 +184,7 @@ module kva_ring_node
     case (arrived_data[6:0])
       REG_ID: read_value = ID_VALUE;
       REG_CONTROL: read_value = {31'b0, bist_start};
-      REG_AXI_ATTR: read_value = {25'b0, axi_attr};
+      REG_AXI_ATTR: read_value = {25'b0, axi_attr | AXI_ATTR_NONSECURE};
       REG_STATUS: read_value = {27'b0, main_reset, bist_pass, bist_done, status_bist_running, status_busy};
       REG_ERRORS: read_value = {29'b0, errors_bist_refused, errors_illegal_command, errors_axi_rresp};
       REG_BIST_FAIL_LO: read_value = fail[31:0];
