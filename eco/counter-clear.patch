diff --git a/rtl/dml_pkg.sv b/rtl/dml_pkg.sv
--- a/rtl/dml_pkg.sv
+++ b/rtl/dml_pkg.sv
@@ -27,6 +27,6 @@
 
   // Register file
   localparam logic [15:0] ID_CODE = 16'h444C;
-  localparam logic [7:0] ID_VERSION = 8'h01;
+  localparam logic [7:0] ID_VERSION = 8'h02;
 
 endpackage
diff --git a/rtl/dml_regs.sv b/rtl/dml_regs.sv
--- a/rtl/dml_regs.sv
+++ b/rtl/dml_regs.sv
@@ -103,6 +103,9 @@
   logic        refused;
   logic        write_accept;
   logic        status_clear;
+  (* keep *) logic        band_clear;
+  (* keep *) logic        abort_clear;
+  (* keep *) logic        stall_clear;
   logic        lattice_wait;
   logic [1:0]  settle;
 
@@ -177,17 +180,14 @@
       end
       WORD_BAND_COUNT: begin
         read_value = band_count;
-        read_only = 1'b1;
         configuration = 1'b0;
       end
       WORD_ABORT_COUNT: begin
         read_value = abort_count;
-        read_only = 1'b1;
         configuration = 1'b0;
       end
       WORD_STALL_COUNT: begin
         read_value = stall_count;
-        read_only = 1'b1;
         configuration = 1'b0;
       end
       WORD_SCHED0: begin
@@ -226,6 +226,9 @@
                  | ((word == WORD_CTRL) & reg_wdata[0] & !schedule_ok);
   assign write_accept = reg_req & reg_write & !refused;
   assign status_clear = write_accept & (word == WORD_STATUS);
+  assign band_clear = write_accept & (word == WORD_BAND_COUNT);
+  assign abort_clear = write_accept & (word == WORD_ABORT_COUNT);
+  assign stall_clear = write_accept & (word == WORD_STALL_COUNT);
 
   // Writable registers
   always_ff @(posedge clk or negedge rst_n) begin
@@ -274,21 +277,26 @@
   end
 
   // Counters
+  // The next values of release 1.0 are kept as nets, so that the clear is one gate behind each of
+  // them. An event in the same cycle as a clear counts after it, so the counter reads 1 and no event
+  // is lost.
+  (* keep *) logic [31:0] band_next;
+  (* keep *) logic [31:0] abort_next;
+  (* keep *) logic [31:0] stall_next;
+
+  assign band_next = done_event ? band_count + 32'd1 : band_count;
+  assign abort_next = abort_event ? abort_count + 32'd1 : abort_count;
+  assign stall_next = stall_event ? stall_count + 32'd1 : stall_count;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       band_count <= '0;
       abort_count <= '0;
       stall_count <= '0;
     end else begin
-      if (done_event) begin
-        band_count <= band_count + 32'd1;
-      end
-      if (abort_event) begin
-        abort_count <= abort_count + 32'd1;
-      end
-      if (stall_event) begin
-        stall_count <= stall_count + 32'd1;
-      end
+      band_count <= band_clear ? {31'd0, done_event} : band_next;
+      abort_count <= abort_clear ? {31'd0, abort_event} : abort_next;
+      stall_count <= stall_clear ? {31'd0, stall_event} : stall_next;
     end
   end
 
