--- a/rtl/dml_ahb.sv
+++ b/rtl/dml_ahb.sv
@@ -45,6 +45,8 @@
   logic [2:0]  state;
   logic [2:0]  state_next;
   logic        start;
+  logic        read_fits;
+  logic        write_fits;
   logic        refuse;
   logic        acknowledge_seen;
   logic [11:0] address;
@@ -75,7 +77,20 @@
 
   // Address phase
   assign start = hsel & hready & htrans[1] & state[2];
-  assign refuse = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
+
+  // Reads of a byte, of an aligned halfword and of an aligned word all return the whole word, and the
+  // master takes its byte lanes. Writes must be aligned words.
+  always_comb begin
+    case (hsize)
+      3'b000: read_fits = 1'b1;
+      3'b001: read_fits = !haddr[0];
+      3'b010: read_fits = (haddr[1:0] == 2'b00);
+      default: read_fits = 1'b0;
+    endcase
+  end
+
+  assign write_fits = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
+  assign refuse = hwrite ? !write_fits : !read_fits;
 
   // hclk state machine
   always_comb begin
--- a/rtl/dml_pkg.sv
+++ b/rtl/dml_pkg.sv
@@ -27,6 +27,6 @@
 
   // Register file
   localparam logic [15:0] ID_CODE = 16'h444C;
-  localparam logic [7:0] ID_VERSION = 8'h02;
+  localparam logic [7:0] ID_VERSION = 8'h03;
 
 endpackage
