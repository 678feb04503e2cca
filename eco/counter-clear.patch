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
 
diff --git a/tb/README.rst b/tb/README.rst
index bc1b9c7..bd02b4b 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -47,7 +47,12 @@ Run                What it does
                    0.98333, with STALL_COUNT 0.
 ``sink_third``     twins_odd band 0 and the opening of band 1 with out_ready
                    one cycle in three. STALL_COUNT must rise, and no word is
-                   lost.
+                   lost. At beat 700 of band 1, while the interlock stalls
+                   and band 0 is still read out, STALL_COUNT and BAND_COUNT
+                   are cleared, each with a read right behind the clear.
+                   STALL_COUNT must count on from its clear, and BAND_COUNT
+                   must count band 0 once it is done. A clear at rest then
+                   returns BAND_COUNT to 0.
 ``amplitude``      amp_one_quad held by a stopped sink: STATUS, CTRL writes
                    and ERROR for every configuration write while disabled
                    but not idle. Then a test-mode session in the tester's
@@ -58,18 +63,27 @@ Run                What it does
                    second session gives three scan_clk pulses in shift, and
                    out_valid or out_data must move with them. No data are
                    checked after that shift, because on a netlist with
-                   stitched chains it loads chain contents. A reset follows,
-                   then reconfigure and amp_two_quad.
-``registers``      Reset values, access rules, refused enables, ERROR cases,
-                   IDLE, BUSY and pipelined transfers, every configuration
-                   write while enabled (ERROR, nothing changes), STATUS W1C,
-                   and a disable in mid-band.
+                   stitched chains it loads chain contents. Before that
+                   shift BAND_COUNT must read 1, since the readout is done,
+                   and a clear takes it to 0 with words still in the output
+                   FIFO. A reset follows, then reconfigure and amp_two_quad.
+``registers``      Reset values (ID 0x444C_020D), access rules, refused
+                   enables, ERROR cases, IDLE, BUSY and pipelined transfers,
+                   every configuration write while enabled (ERROR, nothing
+                   changes), STATUS W1C, and a disable in mid-band. Writes of
+                   ID get ERROR and counter writes OKAY. ABORT_COUNT is
+                   cleared from 2, with a read right behind the clear. Last,
+                   counter writes while core_rst_n is low get ERROR, and
+                   after its release ERROR until the hclk side sees the core
+                   up, then OKAY.
 ``tag_errors``     The three tag errors in pass 11, one at each of the first,
                    middle and last beat; all three kinds at each of those
                    beats of pass 1; a new band starting in the middle of
                    pass 1, checked whole as the first readout after the
                    aborts. Each aborted band is sent only a few beats past
-                   its error.
+                   its error. ABORT_COUNT is cleared from 3 while the first
+                   band with an error in pass 1 streams, and must count the
+                   later aborts from 0.
 ``resets``         See below.
 ``tie``            The wrap-candidate tie case, every distance about 40,000,
                    swept like arbiter_sweep at one cycle in 6; then the
@@ -137,35 +151,45 @@ twins_odd         every slot, with random distances per slot, so that every
 Mutants and coverage
 --------------------
 
-design.json gives scan_clk its 40.0 ns period, which the amplitude run
-applies, so the bench group passes its item clock/scan_clk. Two runs of the
-sign-off command at commit 9b021c0, whose RTL, bench and vectors are those of
-release 1.0 (46d51bf), gave the figures below:
+This is release 1.1's bench: it expects ID version 2 and counter writes that
+clear, and it runs on release 1.1's RTL. design.json gives scan_clk its
+40.0 ns period, which the amplitude run applies, so the bench group passes its
+item clock/scan_clk. Two runs of the sign-off command gave the figures below,
+run B at commit 9b021c0 (release 1.0's RTL and bench) and run C at the same
+commit with eco/counter-clear.patch applied (release 1.1):
 
-A. ``signoff run signoff/bagley_dml.toml -j 4 --only design,bench --out
-   build/so_main``: design and bench pass, every run ends ``BENCH PASS``.
 B. ``signoff run signoff/bagley_dml.toml -j 4 --only
-   design,bench,coverage,mutants --out build/so_main_full``: all four
-   groups pass.
-
-=================================  =======================================  ====
-Figure                             Result                                   Run
-=================================  =======================================  ====
-Bench runs                         12 of 12 pass                            A, B
-Mutants, all modules               29 of 30 caught (96.7%), 1 survivor      B
-Mutants, control logic             20 of 20 caught (100%)                   B
-Line coverage                      820 of 822 (99.76%)                      B
-Branch coverage                    334 of 335 (99.70%)                      B
-pairs_per_cycle (workload)         1.00000                                  A, B
-Runs, simulated time               4.75 ms together                         A
-Runs, time together                36.3 s                                   A
-                                   27.0 s                                   B
-=================================  =======================================  ====
+   design,bench,coverage,mutants --out build/so_main_full``
+C. ``signoff run signoff/bagley_dml.toml -j 4 --only
+   design,bench,coverage,mutants --out build/so``
+
+All four groups passed in both runs.
+
+=================================  ===================  ===================
+Figure                             Release 1.0 (B)      Release 1.1 (C)
+=================================  ===================  ===================
+Bench runs                         12 of 12 pass        12 of 12 pass
+Mutants, all modules               29 of 30 caught      29 of 30 caught
+                                   (96.7%), 1 survivor  (96.7%), 1 survivor
+Mutants, control logic             20 of 20 (100%)      20 of 20 (100%)
+Line coverage                      820 of 822 (99.76%)  823 of 825 (99.76%)
+Branch coverage                    334 of 335 (99.70%)  337 of 338 (99.70%)
+pairs_per_cycle (workload)         1.00000              1.00000
+Runs, simulated time               4.75 ms              4.77 ms
+Runs, time together                27.0 s               35.3 s
+=================================  ===================  ===================
 
 The time is the sign-off command's own sum over the runs, and it varies from
-one run to the next on the same sources: 36.3 s in run A, 27.0 s in run B. The
-simulated time is the sum of the times at which the runs finish, as their logs
-give them.
+one run to the next on the same sources. The simulated time is the sum of the
+times at which the runs finish, as their logs give them. In run C one of the
+drawn mutants inverts the write accept of the new BAND_COUNT clear, and
+sink_third catches it.
+
+On release 1.0's RTL this bench fails, as it should. With rtl/ taken from
+9b021c0, ``signoff run signoff/bagley_dml.toml -j 4 --only bench`` fails five
+runs: registers and resets on ID (``register 000 reads 444c010d, expected
+444c020d``), and amplitude, sink_third and tag_errors on their first counter
+clear (``... clear and read behind it, A got ERROR``).
 
 One mutant of the current draw survives and cannot be caught:
 ``u_cordic_1.g_pair[2].y_mid[16]`` stuck at 1 in ``x - (y >>> shift)``. That
diff --git a/tb/bagley_dml_tb.sv b/tb/bagley_dml_tb.sv
index c4f9367..f47fef1 100644
--- a/tb/bagley_dml_tb.sv
+++ b/tb/bagley_dml_tb.sv
@@ -38,7 +38,7 @@ module bagley_dml_tb;
   localparam logic [11:0] ADDR_RESID_THRESHOLD = 12'h060;
   localparam logic [11:0] ADDR_LATTICE = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = {16'h444C, 8'h01, 8'(NCAND)};
+  localparam logic [31:0] ID_VALUE = {16'h444C, 8'h02, 8'(NCAND)};
   localparam logic [31:0] SCHED0_RESET = 32'hD951_C840;
   localparam logic [31:0] SCHED1_RESET = 32'h0000_EA62;
 
@@ -201,6 +201,7 @@ module bagley_dml_tb;
   int sb_limit [$];
   int sb_pos = 0;
   int sb_complete = 0;
+  int bands_cleared = 0;
   int words_total = 0;
 
   // AHB master results
@@ -827,6 +828,7 @@ module bagley_dml_tb;
     sb_limit.delete();
     sb_pos = 0;
     sb_complete = 0;
+    bands_cleared = 0;
   endtask
 
   function automatic bit sb_owed();
@@ -935,10 +937,11 @@ module bagley_dml_tb;
     if (sb_owed()) fail("output incomplete");
   endtask
 
+  // BAND_COUNT holds the bands completed since its last clear
   task automatic check_counters(input string what);
-    read_expect(ADDR_BAND_COUNT, 32'(sb_complete), what);
+    read_expect(ADDR_BAND_COUNT, 32'(sb_complete - bands_cleared), what);
     read_expect(ADDR_ABORT_COUNT, 32'(aborts_expected), what);
-    $display("check %s: BAND_COUNT %0d, ABORT_COUNT %0d: ok", what, sb_complete, aborts_expected);
+    $display("check %s: BAND_COUNT %0d, ABORT_COUNT %0d: ok", what, sb_complete - bands_cleared, aborts_expected);
   endtask
 
   task automatic read_stall_count(output logic [31:0] stalls);
@@ -1065,18 +1068,51 @@ module bagley_dml_tb;
     check_counters("sink_half counters");
   endtask
 
+  // STALL_COUNT and BAND_COUNT are cleared while band 0 is read out against band 1's pass 0 and
+  // the interlock stalls the ingest (from about beat 520 of that pass to its end)
   task automatic run_sink_third();
+    int serial;
     logic [31:0] stalls;
+    logic [31:0] stalls_cleared;
+    logic [31:0] after;
+    real start;
+    real cycles;
     start_case("twins_odd");
     sink_mode = SINK_EVERY;
     sink_period = 3;
     stream_bands(0, 1);
-    send_opening(1);
+    serial = drv_serial + 1;
+    fork
+      send_opening(1);
+      begin
+        wait_beats(serial, 700);
+        read_stall_count(stalls_cleared);
+        if (stalls_cleared == 0) fail("STALL_COUNT 0 at beat 700 of band 1 with a sink slower than the window");
+        if (sb_complete != 0 || sb_pos > BAND_WORDS - 200) fail($sformatf("band 0 not in its readout at beat 700 of band 1 (word %0d)", sb_pos));
+        @(negedge hclk);
+        start = $realtime;
+        clear_counter(ADDR_STALL_COUNT, random32(), "STALL_COUNT in mid-band", after);
+        cycles = ($realtime - start) / core_period;
+        if (real'(after) > cycles)
+          fail($sformatf("STALL_COUNT %0d right behind its clear, more than the %0.1f core cycles since", after, cycles));
+        stalls_cleared = after;
+        clear_counter(ADDR_BAND_COUNT, random32(), "BAND_COUNT in mid-band", after);
+        if (after !== 32'h0) fail($sformatf("BAND_COUNT reads %h right behind its clear", after));
+        bands_cleared = sb_complete;
+        $display("check STALL_COUNT %0d and BAND_COUNT 0 right behind their clears in band 0's readout: ok", stalls_cleared);
+      end
+    join
     finish_run(400000.0);
     read_stall_count(stalls);
-    if (stalls == 0) fail("STALL_COUNT 0 with a sink slower than the window");
-    $display("check sink_third: STALL_COUNT %0d: ok", stalls);
+    if (stalls <= stalls_cleared) fail($sformatf("STALL_COUNT %0d, no stall counted after its clear", stalls));
+    $display("check sink_third: STALL_COUNT %0d since its clear: ok", stalls);
     check_counters("sink_third counters");
+
+    // BAND_COUNT cleared again at rest, from band 0's count
+    clear_counter(ADDR_BAND_COUNT, 32'hFFFF_FFFF, "BAND_COUNT at rest", after);
+    if (after !== 32'h0) fail($sformatf("BAND_COUNT reads %h right behind its clear", after));
+    bands_cleared = sb_complete;
+    check_counters("sink_third counters after a clear at rest");
   endtask
 
   task automatic expect_word(input int position, input string what);
@@ -1243,7 +1279,13 @@ module bagley_dml_tb;
     write_expect(ADDR_DIST_OFFSET, shadow[ADDR_DIST_OFFSET[11:2]] ^ 32'h1, RESP_OKAY, "configuration write once idle");
     read_expect(ADDR_DIST_OFFSET, shadow[ADDR_DIST_OFFSET[11:2]], "configuration write once idle");
     $display("check configuration writes while disabled: ERROR until idle, then OKAY: ok");
-    write_error(ADDR_BAND_COUNT, 32'h0, SIZE_WORD, "write of BAND_COUNT");
+    begin
+      logic [31:0] value;
+      read_expect(ADDR_BAND_COUNT, 32'h1, "BAND_COUNT once the readout is done");
+      clear_counter(ADDR_BAND_COUNT, 32'h0, "BAND_COUNT with the band's last words in the output FIFO", value);
+      if (value !== 32'h0) fail($sformatf("BAND_COUNT reads %h right behind its clear", value));
+      $display("check BAND_COUNT 1 once the readout is done, 0 right behind its clear: ok");
+    end
     shift_check(3);
 
     // A shift leaves chain contents in every flop, so the lane restarts from reset
@@ -1396,9 +1438,28 @@ module bagley_dml_tb;
     band = other_band(band);
     tag_error_case(band, PASSES - 1, KIND_MISSING_START, AT_LAST);
 
-    // Every kind at every place of a middle pass
+    // Every kind at every place of a middle pass. ABORT_COUNT is cleared from 3 while the first of
+    // these bands streams, ahead of its error, and counts on from 0.
     for (int kind = 0; kind < 3; kind++)
-      for (int where = 0; where < 3; where++) tag_error_case(0, MIDDLE_PASS, kind, where);
+      for (int where = 0; where < 3; where++) begin
+        if (kind == 0 && where == 0) begin
+          int serial;
+          logic [31:0] after;
+          serial = drv_serial + 1;
+          fork
+            tag_error_case(0, MIDDLE_PASS, kind, where);
+            begin
+              wait_beats(serial, 300);
+              clear_counter(ADDR_ABORT_COUNT, random32(), "ABORT_COUNT in mid-band", after);
+              if (after !== 32'h0) fail($sformatf("ABORT_COUNT reads %h right behind its clear", after));
+              $display("check ABORT_COUNT cleared from %0d in mid-band: ok", aborts_expected);
+              aborts_expected = 0;
+            end
+          join
+        end else begin
+          tag_error_case(0, MIDDLE_PASS, kind, where);
+        end
+      end
 
     // A start of pass 0 in the middle of a pass begins a new band at once. That band is the first
     // readout after the pass 11 aborts and is checked whole.
@@ -1545,7 +1606,8 @@ module bagley_dml_tb;
   // Two transfers in the AHB pipeline: B's address phase during A's data phase
   task automatic ahb_pair(input bit write_a, input logic [11:0] addr_a, input logic [31:0] data_a,
                           input bit write_b, input logic [11:0] addr_b, input logic [31:0] data_b,
-                          output logic [31:0] read_a, output logic [31:0] read_b);
+                          output logic [31:0] read_a, output logic [31:0] read_b,
+                          input string what = "pipelined transfer");
     int waits;
     @(negedge hclk);
     hsel = 1'b1;
@@ -1562,11 +1624,11 @@ module bagley_dml_tb;
     forever begin
       @(posedge hclk);
       if (hreadyout) break;
-      if (hresp) fail("pipelined transfer A got ERROR");
+      if (hresp) fail({what, " A got ERROR"});
       waits++;
-      if (waits > 64) fail("pipelined transfer A never completes");
+      if (waits > 64) fail({what, " A never completes"});
     end
-    if (hresp) fail("pipelined transfer A got ERROR");
+    if (hresp) fail({what, " A got ERROR"});
     read_a = hrdata;
     @(negedge hclk);
     bus_idle();
@@ -1575,11 +1637,11 @@ module bagley_dml_tb;
     forever begin
       @(posedge hclk);
       if (hreadyout) break;
-      if (hresp) fail("pipelined transfer B got ERROR");
+      if (hresp) fail({what, " B got ERROR"});
       waits++;
-      if (waits > 64) fail("pipelined transfer B never completes");
+      if (waits > 64) fail({what, " B never completes"});
     end
-    if (hresp) fail("pipelined transfer B got ERROR");
+    if (hresp) fail({what, " B got ERROR"});
     read_b = hrdata;
   endtask
 
@@ -1598,6 +1660,44 @@ module bagley_dml_tb;
     $display("check pipelined transfers: ok");
   endtask
 
+  // A write of any value clears a counter. The read in the AHB pipeline right behind it is the
+  // first access the bridge can make after the clear.
+  task automatic clear_counter(input logic [11:0] addr, input logic [31:0] data, input string what,
+                               output logic [31:0] after);
+    logic [31:0] unused;
+    ahb_pair(1'b1, addr, data, 1'b0, addr, 32'h0, unused, after, {what, ": clear and read behind it,"});
+  endtask
+
+  // Counter writes while the core domain is in reset get ERROR. After the release they get ERROR
+  // until the hclk side sees the core up (within 3 core plus 3 hclk cycles), then OKAY.
+  task automatic counter_writes_over_core_reset();
+    logic [11:0] addrs [3];
+    int resp;
+    int errors;
+    real bound;
+    addrs = '{ADDR_BAND_COUNT, ADDR_ABORT_COUNT, ADDR_STALL_COUNT};
+    @(negedge hclk);
+    assert_core_reset();
+    foreach (addrs[i]) begin
+      ahb_write(addrs[i], 32'hFFFF_FFFF, resp);
+      if (resp != RESP_ERROR) fail($sformatf("write of counter %h while core_rst_n is low got %s", addrs[i], resp_name(resp)));
+    end
+    release_core_reset();
+    bound = core_release_at + 3.0 * core_period + 3.0 * HCLK_PERIOD + 1.0;
+    errors = 0;
+    forever begin
+      ahb_write(ADDR_STALL_COUNT, 32'h0000_0001, resp);
+      if (resp == RESP_OKAY) break;
+      if (resp != RESP_ERROR) fail($sformatf("write of STALL_COUNT after the core reset release got %s", resp_name(resp)));
+      if (ahb_addr_time > bound)
+        fail($sformatf("write of STALL_COUNT %0.1f ns after the core reset release still ERROR", ahb_addr_time - core_release_at));
+      errors++;
+    end
+    if (errors == 0) fail("first counter write after the core reset release served before the hclk side can have seen it");
+    check_reset_values("after counter writes over a core reset");
+    $display("check counter writes over a core reset: ERROR while it is low, %0d ERROR after the release, then OKAY: ok", errors);
+  endtask
+
   task automatic run_registers();
     int serial;
     logic [31:0] status;
@@ -1622,16 +1722,17 @@ module bagley_dml_tb;
       for (int s = 0; s < 3; s++) write_expect(lattice_addr(k, s), 32'(k * 4096 + s * 17 + 1) | (32'(k & 1) << 17), RESP_OKAY, "lattice write");
     check_registers("configuration and lattice readback");
 
-    // ID and counters
+    // ID is read-only, and a counter write clears it at any time
     write_error(ADDR_ID, 32'h0, SIZE_WORD, "write of ID");
-    write_error(ADDR_BAND_COUNT, 32'h5, SIZE_WORD, "write of BAND_COUNT");
-    write_error(ADDR_ABORT_COUNT, 32'h5, SIZE_WORD, "write of ABORT_COUNT");
-    write_error(ADDR_STALL_COUNT, 32'h5, SIZE_WORD, "write of STALL_COUNT");
+    write_error(ADDR_ID, 32'hFFFF_FFFF, SIZE_WORD, "write of ID");
     read_expect(ADDR_ID, ID_VALUE, "after write of ID");
+    write_expect(ADDR_BAND_COUNT, 32'h5, RESP_OKAY, "write of BAND_COUNT");
+    write_expect(ADDR_ABORT_COUNT, 32'hFFFF_FFFF, RESP_OKAY, "write of ABORT_COUNT");
+    write_expect(ADDR_STALL_COUNT, 32'h0, RESP_OKAY, "write of STALL_COUNT");
     read_expect(ADDR_BAND_COUNT, 32'h0, "after write of BAND_COUNT");
     read_expect(ADDR_ABORT_COUNT, 32'h0, "after write of ABORT_COUNT");
     read_expect(ADDR_STALL_COUNT, 32'h0, "after write of STALL_COUNT");
-    $display("check writes of ID and counters: ERROR, unchanged: ok");
+    $display("check ID %h: write ERROR, unchanged; counter writes OKAY, counters 0: ok", ID_VALUE);
 
     check_illegal_accesses();
     check_idle_transfers();
@@ -1691,10 +1792,15 @@ module bagley_dml_tb;
     check_abort_status(1'b0, "disable in pass 1");
     enable_lane();
 
-    // A counter refuses writes also when not zero
-    write_error(ADDR_ABORT_COUNT, 32'h0, SIZE_WORD, "write of ABORT_COUNT");
+    // ABORT_COUNT holds the two aborts above until a write clears it
     check_counters("registers counters");
+    clear_counter(ADDR_ABORT_COUNT, 32'h0000_0002, "ABORT_COUNT", value);
+    if (value !== 32'h0) fail($sformatf("ABORT_COUNT reads %h right behind its clear", value));
+    $display("check ABORT_COUNT cleared from %0d, 0 in the first access after the clear: ok", aborts_expected);
+    aborts_expected = 0;
+    check_counters("registers counters after the clear");
     finish_run(200000.0);
+    counter_writes_over_core_reset();
   endtask
 
   // Resets
diff --git a/tests/unit/bridge/tb_bridge.sv b/tests/unit/bridge/tb_bridge.sv
index 9caf9d2..058074a 100644
--- a/tests/unit/bridge/tb_bridge.sv
+++ b/tests/unit/bridge/tb_bridge.sv
@@ -27,7 +27,7 @@ module tb_bridge;
   localparam logic [11:0] RESID_THRESHOLD = 12'h060;
   localparam logic [11:0] LATTICE         = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = {16'h444C, 8'h01, 8'(NCAND)};
+  localparam logic [31:0] ID_VALUE = {16'h444C, 8'h02, 8'(NCAND)};
   localparam logic [31:0] SCHED0_RESET = 32'hD951_C840;
   localparam logic [31:0] SCHED1_RESET = 32'h0000_EA62;
 
@@ -136,15 +136,26 @@ module tb_bridge;
   logic collide_band_abort = 1'b0;
   logic collide_band_done = 1'b0;
   logic collide_stall = 1'b0;
+  logic [2:0] random_event = 3'b000;
+  bit random_events = 1'b0;
   logic tag_error;
   logic band_abort;
   logic band_done;
   logic stall;
 
   assign tag_error = tag_error_pulse | (collide_tag_error & reg_req);
-  assign band_abort = band_abort_pulse | (collide_band_abort & reg_req);
-  assign band_done = band_done_pulse | (collide_band_done & reg_req);
-  assign stall = stall_pulse | (collide_stall & reg_req);
+  assign band_abort = band_abort_pulse | (collide_band_abort & reg_req) | random_event[1];
+  assign band_done = band_done_pulse | (collide_band_done & reg_req) | random_event[0];
+  assign stall = stall_pulse | (collide_stall & reg_req) | random_event[2];
+
+  // Random events, each port high in about one cycle in four
+  initial begin
+    forever begin
+      @(posedge core_clk);
+      #0.5;
+      random_event = random_events ? 3'($urandom()) & 3'($urandom()) : 3'b000;
+    end
+  end
 
   dml_ahb u_ahb (
     .hclk      (hclk),
@@ -276,6 +287,52 @@ module tb_bridge;
     end
   end
 
+  // Counter reference
+  // The register file takes each event into a flop, so an event sampled at
+  // core edge e counts at edge e + 1. A clear sampled at edge c loads the
+  // count with the event that counts at c, so that event is kept. Core edges
+  // are numbered, so that a test can place an event against a clear.
+  localparam logic [11:0] COUNTER_ADDRESS [3] = '{BAND_COUNT, ABORT_COUNT, STALL_COUNT};
+  localparam string COUNTER_NAME [3] = '{"BAND_COUNT", "ABORT_COUNT", "STALL_COUNT"};
+
+  logic [2:0]  counter_event;
+  logic        event_counting [3] = '{default: 1'b0};
+  logic [31:0] expected_count [3] = '{default: '0};
+  logic [31:0] count_at_clear [3] = '{default: '0};
+  logic [31:0] sampled_counts [$];
+  int          core_edge = 0;
+  int          event_edge [3] = '{default: -100};
+  int          clear_edge [3] = '{default: -100};
+  int          read_edge [3] = '{default: -100};
+
+  assign counter_event = {stall, band_abort, band_done};
+
+  always @(posedge core_clk) begin
+    core_edge++;
+    for (int index = 0; index < 3; index++) begin
+      if (counter_event[index]) begin
+        event_edge[index] = core_edge;
+      end
+      if (!rst_n) begin
+        expected_count[index] = '0;
+        event_counting[index] = 1'b0;
+      end else begin
+        if (reg_req && reg_addr == COUNTER_ADDRESS[index] && !reg_write) begin
+          sampled_counts.push_back(expected_count[index]);
+          read_edge[index] = core_edge;
+        end
+        if (reg_req && reg_addr == COUNTER_ADDRESS[index] && reg_write) begin
+          count_at_clear[index] = expected_count[index];
+          clear_edge[index] = core_edge;
+          expected_count[index] = {31'd0, event_counting[index]};
+        end else if (event_counting[index]) begin
+          expected_count[index] = expected_count[index] + 32'd1;
+        end
+        event_counting[index] = counter_event[index];
+      end
+    end
+  end
+
   // AHB-Lite master
   // Signals are driven 1 ns after a rising edge of hclk and the slave's
   // outputs sampled at the falling edge before the rising edge that takes
@@ -596,11 +653,10 @@ module tb_bridge;
   endtask
 
   task automatic test_read_only();
-    logic [11:0] addresses [$] = '{ID, BAND_COUNT, ABORT_COUNT, STALL_COUNT};
-    foreach (addresses[index]) begin
-      expect_write(addresses[index], 32'h5A5A_5A5A, 1'b1, "read-only register");
-      expect_read(addresses[index], reset_value(addresses[index]), "read-only register unchanged");
-    end
+    expect_read(ID, 32'h444C_0200 | 32'(NCAND), "ID of release 1.1");
+    expect_write(ID, 32'h5A5A_5A5A, 1'b1, "write of ID");
+    expect_write(ID, 32'h0000_0000, 1'b1, "write of ID");
+    expect_read(ID, ID_VALUE, "ID unchanged by a write");
   endtask
 
   task automatic check_config_outputs(input logic [31:0] values [CONFIG_COUNT], input string what);
@@ -798,6 +854,266 @@ module tb_bridge;
     expect_write(STATUS, 32'h300, 1'b0, "clear the abort flags");
   endtask
 
+  // Counter clears
+
+  task automatic pulse_counter(input int index, input int cycles);
+    case (index)
+      0: pulse(band_done_pulse, cycles);
+      1: pulse(band_abort_pulse, cycles);
+      default: pulse(stall_pulse, cycles);
+    endcase
+  endtask
+
+  // Each counter read of a batch against the reference, in order
+  task automatic check_counter_reads(input transfer_t items[$], input result_t results[$], input string what);
+    logic [31:0] expected;
+    foreach (items[index]) begin
+      for (int counter = 0; counter < 3; counter++) begin
+        if (items[index].select && items[index].trans[1] && !items[index].write
+            && items[index].address == COUNTER_ADDRESS[counter]) begin
+          if (sampled_counts.size() == 0) begin
+            check(1'b0, $sformatf("%s: item %0d read %s never reached the register file", what, index, COUNTER_NAME[counter]));
+            continue;
+          end
+          expected = sampled_counts.pop_front();
+          check(!results[index].error && results[index].form_ok && results[index].data == expected,
+                $sformatf("%s: item %0d read %s gave %s 0x%08h, expected 0x%08h", what, index, COUNTER_NAME[counter],
+                          results[index].error ? "ERROR" : "OKAY", results[index].data, expected));
+        end
+      end
+    end
+    check(sampled_counts.size() == 0, {what, ": every counter read reached the register file once"});
+  endtask
+
+  // A write of any value clears one counter and leaves the other two, and the
+  // read right behind it is the first access the bridge can make after the clear
+  task automatic test_counter_clear();
+    logic [31:0] values [4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0001, 32'h5A5A_A5A5};
+    logic [31:0] previous [3];
+    transfer_t items[$];
+    result_t results[$];
+    result_t result;
+    int gap_min = 1000;
+    int gap_max = 0;
+    for (int counter = 0; counter < 3; counter++) begin
+      foreach (values[value_index]) begin
+        for (int other = 0; other < 3; other++) begin
+          pulse_counter(other, 2 + other + value_index);
+        end
+        settle(1);
+        for (int other = 0; other < 3; other++) begin
+          ahb_read(COUNTER_ADDRESS[other], result);
+          previous[other] = result.data;
+          check(previous[other] != 0, $sformatf("%s counts before the clear", COUNTER_NAME[other]));
+        end
+        sampled_counts.delete();
+        items = '{write_item(COUNTER_ADDRESS[counter], values[value_index]), read_item(COUNTER_ADDRESS[counter])};
+        run_transfers(items, results);
+        check(!results[0].error && results[0].form_ok,
+              $sformatf("write of 0x%08h to %s gets OKAY", values[value_index], COUNTER_NAME[counter]));
+        check(!results[1].error && results[1].data == 32'h0,
+              $sformatf("%s reads 0 in the first access after its clear (0x%08h)", COUNTER_NAME[counter], results[1].data));
+        gap_min = (read_edge[counter] - clear_edge[counter] < gap_min) ? read_edge[counter] - clear_edge[counter] : gap_min;
+        gap_max = (read_edge[counter] - clear_edge[counter] > gap_max) ? read_edge[counter] - clear_edge[counter] : gap_max;
+        sampled_counts.delete();
+        for (int other = 0; other < 3; other++) begin
+          if (other != counter) begin
+            expect_read(COUNTER_ADDRESS[other], previous[other],
+                        $sformatf("%s kept by a clear of %s", COUNTER_NAME[other], COUNTER_NAME[counter]));
+          end
+        end
+      end
+    end
+    $display("INFO read behind a clear: %0d to %0d core cycles after it", gap_min, gap_max);
+    expect_write(BAND_COUNT, 32'h0, 1'b0, "write of BAND_COUNT");
+    pulse(band_done_pulse, 4);
+    expect_read(BAND_COUNT, 32'd4, "BAND_COUNT counts on from its clear");
+    sampled_counts.delete();
+  endtask
+
+  // One event swept over the clear of its counter and the read right behind
+  // the clear. Against the clear's edge c, an event sampled at c - 2 or earlier
+  // is cleared, one at c - 1 counts in the same cycle as the clear and is kept,
+  // and the read sees every kept event that counted before its own edge.
+  task automatic test_counter_collision();
+    transfer_t items[$];
+    result_t results[$];
+    result_t result;
+    int offset;
+    int behind;
+    int earlier;
+    int same;
+    int later;
+    int after_read;
+    logic [31:0] first;
+    logic [31:0] final_value;
+    for (int counter = 0; counter < 3; counter++) begin
+      earlier = 0;
+      same = 0;
+      later = 0;
+      after_read = 0;
+      for (int step = 0; step < 64; step++) begin
+        pulse_counter(counter, 3);
+        settle(2);
+        event_edge[counter] = -100;
+        items = '{write_item(COUNTER_ADDRESS[counter], $urandom()), read_item(COUNTER_ADDRESS[counter])};
+        fork
+          run_transfers(items, results);
+          begin
+            @(posedge hclk);
+            #1;
+            #(5.0 * step);
+            pulse_counter(counter, 1);
+          end
+        join
+        behind = read_edge[counter];
+        settle(2);
+        ahb_read(COUNTER_ADDRESS[counter], result);
+        offset = event_edge[counter] - clear_edge[counter];
+        first = (offset >= -1 && event_edge[counter] <= behind - 2) ? 32'd1 : 32'd0;
+        final_value = (offset >= -1) ? 32'd1 : 32'd0;
+        if (offset <= -2) begin
+          earlier++;
+        end else if (offset == -1) begin
+          same++;
+        end else if (first == 1) begin
+          later++;
+        end else begin
+          after_read++;
+        end
+        check(!results[0].error && results[0].form_ok && !results[1].error && results[1].form_ok
+              && results[1].data == first && result.data == final_value,
+              $sformatf("%s clear with an event %0d core cycles from it: read behind the clear 0x%08h, then 0x%08h, expected %0d then %0d",
+                        COUNTER_NAME[counter], offset, results[1].data, result.data, first, final_value));
+        if (offset == -1) begin
+          check(results[1].data == 32'd1, $sformatf("%s reads 1 after a clear in the same cycle as an event", COUNTER_NAME[counter]));
+        end
+        sampled_counts.delete();
+      end
+      $display("INFO %s clear swept over an event: %0d earlier, %0d in the same cycle, %0d later, %0d after the read",
+               COUNTER_NAME[counter], earlier, same, later, after_read);
+      check(earlier > 0 && same > 0 && later > 0 && after_read > 0,
+            $sformatf("%s clear sweep reached every case", COUNTER_NAME[counter]));
+    end
+  endtask
+
+  // Random events on all three ports while the counters are read and cleared
+  // back to back, with ID accesses in between
+  task automatic test_counter_traffic();
+    transfer_t items[$];
+    result_t results[$];
+    result_t result;
+    int clears = 0;
+    int counter;
+    bit error;
+    sampled_counts.delete();
+    random_events = 1'b1;
+    for (int batch = 0; batch < 60; batch++) begin
+      items = {};
+      for (int count = 0; count < 1 + $urandom_range(0, 7); count++) begin
+        counter = $urandom_range(0, 2);
+        case ($urandom_range(0, 7))
+          0: items.push_back(write_item(ID, $urandom()));
+          1: items.push_back(read_item(ID));
+          2, 3: begin
+            items.push_back(write_item(COUNTER_ADDRESS[counter], $urandom()));
+            clears++;
+          end
+          default: items.push_back(read_item(COUNTER_ADDRESS[counter]));
+        endcase
+      end
+      run_transfers(items, results);
+      foreach (results[index]) begin
+        error = items[index].write && items[index].address == ID;
+        check(results[index].form_ok && results[index].error == error
+              && (items[index].address != ID || items[index].write || results[index].data == ID_VALUE),
+              $sformatf("counter traffic batch %0d item %0d (0x%03h %s)", batch, index, items[index].address,
+                        items[index].write ? "write" : "read"));
+      end
+      check_counter_reads(items, results, $sformatf("counter traffic batch %0d", batch));
+      repeat ($urandom_range(0, 3)) @(posedge hclk);
+    end
+    random_events = 1'b0;
+    settle(2);
+    for (int index = 0; index < 3; index++) begin
+      ahb_read(COUNTER_ADDRESS[index], result);
+      check(!result.error && result.data == expected_count[index] && result.data != 0,
+            $sformatf("%s after the traffic: 0x%08h, expected 0x%08h", COUNTER_NAME[index], result.data,
+                      expected_count[index]));
+    end
+    sampled_counts.delete();
+    $display("INFO counter traffic: %0d clears among random events", clears);
+  endtask
+
+  // Counter writes while the core domain is in reset get ERROR. Right after the
+  // release they get ERROR until the hclk side sees the core up, and the first
+  // one served clears the events counted since the release.
+  task automatic test_counter_core_reset();
+    transfer_t items[$];
+    result_t results[$];
+    result_t result;
+    int count_before;
+    int errors;
+    for (int counter = 0; counter < 3; counter++) begin
+      pulse_counter(counter, 5);
+    end
+    @(posedge core_clk);
+    #1.1;
+    core_rst_n = 1'b0;
+    settle(1);
+    count_before = requests;
+    for (int counter = 0; counter < 3; counter++) begin
+      ahb_write(COUNTER_ADDRESS[counter], 32'h0, result);
+      check(result.error && result.form_ok && result.waits == 1,
+            $sformatf("write of %s while the core is in reset gets ERROR", COUNTER_NAME[counter]));
+    end
+    check(requests == count_before, "no counter write crosses while the core is in reset");
+    @(posedge hclk);
+    #1;
+    core_rst_n = 1'b1;
+    errors = 0;
+    fork
+      begin
+        wait (rst_n);
+        @(posedge core_clk);
+        #0.5;
+        band_done_pulse = 1'b1;
+        band_abort_pulse = 1'b1;
+        stall_pulse = 1'b1;
+        repeat (3) @(posedge core_clk);
+        #0.5;
+        band_done_pulse = 1'b0;
+        band_abort_pulse = 1'b0;
+        stall_pulse = 1'b0;
+      end
+      begin
+        forever begin
+          ahb_write(BAND_COUNT, 32'hFFFF_FFFF, result);
+          check(result.form_ok, "write of BAND_COUNT after the core reset release is well formed");
+          if (!result.error) break;
+          errors++;
+          if (errors > 8) begin
+            check(1'b0, "write of BAND_COUNT still ERROR long after the core reset release");
+            break;
+          end
+        end
+      end
+    join
+    check(errors > 0, "write of BAND_COUNT just after the core reset release gets ERROR");
+    check(count_at_clear[0] == 32'd3,
+          $sformatf("first served write of BAND_COUNT cleared the 3 events since the release (count 0x%08h)", count_at_clear[0]));
+    sampled_counts.delete();
+    items = '{read_item(BAND_COUNT), write_item(ABORT_COUNT, 32'h1), read_item(ABORT_COUNT),
+              write_item(STALL_COUNT, 32'h1), read_item(STALL_COUNT)};
+    run_transfers(items, results);
+    check(!results[1].error && !results[3].error, "counter writes once the core is up get OKAY");
+    check(results[0].data == 32'h0 && results[2].data == 32'h0 && results[4].data == 32'h0,
+          "counters read 0 after their clears");
+    check(count_at_clear[1] == 32'd3 && count_at_clear[2] == 32'd3, "ABORT_COUNT and STALL_COUNT counted from the release");
+    check_counter_reads(items, results, "counters after the core reset");
+    $display("INFO counter write after the core reset release: %0d ERROR, then OKAY", errors);
+  endtask
+
   task automatic test_lattice();
     logic [17:0] values [NCAND][3];
     int writes_before;
@@ -1167,11 +1483,15 @@ module tb_bridge;
     test_enable_rules();
     test_status();
     test_counters();
+    test_counter_clear();
+    test_counter_collision();
+    test_counter_traffic();
     test_lattice();
     test_back_to_back();
     test_latency();
     test_random_traffic();
     test_core_down();
+    test_counter_core_reset();
     core_reset_sweep(REGISTER_READ);
     core_reset_sweep(REGISTER_WRITE);
     core_reset_sweep(LATTICE_READ);
