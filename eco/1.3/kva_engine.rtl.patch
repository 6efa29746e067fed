--- a/rtl/kva_engine.sv
+++ b/rtl/kva_engine.sv
@@ -349,11 +349,14 @@
     .table_valid(table_valid),
     .table_data(table_data),
     .attr_valid(attr_valid),
+    .attr(attr),
     .axi_arvalid(arvalid),
     .axi_arready(axi_arready),
     .axi_araddr(axi_araddr),
     .axi_arlen(axi_arlen),
     .axi_arid(axi_arid),
+    .axi_arcache(axi_arcache),
+    .axi_arprot(axi_arprot),
     .burst_push(burst_push),
     .burst_partition(burst_partition),
     .burst_kind(burst_kind),
@@ -364,8 +367,6 @@
 
   assign axi_arsize = 3'd6;
   assign axi_arburst = 2'b01;
-  assign axi_arcache = attr[3:0];
-  assign axi_arprot = attr[6:4];
 
   // fetch
   logic                    rready;
--- a/rtl/kva_pkg.sv
+++ b/rtl/kva_pkg.sv
@@ -34,7 +34,7 @@
   parameter logic [6:0] REG_BIST_FAIL_HI = 7'h06;
   parameter logic [6:0] REG_SCRATCH = 7'h07;
   // The low byte of ID is the design's revision.
-  parameter logic [31:0] ID_VALUE = 32'h4B56_4102;
+  parameter logic [31:0] ID_VALUE = 32'h4B56_4103;
 
   // AXI_ATTR bit 5 (ARPROT[1]) is held at 1, so every read is non-secure, since a ring frame
   // carries no security state.
--- a/rtl/kva_walker.sv
+++ b/rtl/kva_walker.sv
@@ -30,11 +30,14 @@
 
   // read-address channel
   input  logic                   attr_valid,
+  input  logic [6:0]             attr,
   output logic                   axi_arvalid,
   input  logic                   axi_arready,
   output logic [39:0]            axi_araddr,
   output logic [7:0]             axi_arlen,
   output logic [1:0]             axi_arid,
+  output logic [3:0]             axi_arcache,
+  output logic [2:0]             axi_arprot,
 
   // burst descriptors for the fill path
   output logic                   burst_push,
@@ -52,6 +55,8 @@
     W_ISSUE
   } walker_state_t;
 
+  localparam logic [6:0] AXI_ATTR_RESET = 7'h23;
+
   walker_state_t state;
 
   // pointers and credits
@@ -146,6 +151,21 @@
     end
   end
 
+  // The attributes are taken with the address, so they hold while the read waits for ARREADY
+  // even when a new AXI_ATTR value crosses or the ring is reset.
+  logic [6:0] read_attr;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      read_attr <= AXI_ATTR_RESET;
+    end else if (issue) begin
+      read_attr <= attr;
+    end
+  end
+
+  assign axi_arcache = read_attr[3:0];
+  assign axi_arprot = read_attr[6:4];
+
   // descriptors
   always_ff @(posedge clk) begin
     if (rst) begin
