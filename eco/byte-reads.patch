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
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -67,15 +67,27 @@
                    shift BAND_COUNT must read 1, since the readout is done,
                    and a clear takes it to 0 with words still in the output
                    FIFO. A reset follows, then reconfigure and amp_two_quad.
-``registers``      Reset values (ID 0x444C_020D), access rules, refused
+``registers``      Reset values (ID 0x444C_030D), access rules, refused
                    enables, ERROR cases, IDLE, BUSY and pipelined transfers,
                    every configuration write while enabled (ERROR, nothing
                    changes), STATUS W1C, and a disable in mid-band. Writes of
-                   ID get ERROR and counter writes OKAY. ABORT_COUNT is
-                   cleared from 2, with a read right behind the clear. Last,
-                   counter writes while core_rst_n is low get ERROR, and
-                   after its release ERROR until the hclk side sees the core
-                   up, then OKAY.
+                   ID get ERROR and counter writes OKAY. Once the lane is
+                   idle after that disable, with STATUS bit 9 set and
+                   ABORT_COUNT at 2, every size and offset is read and
+                   written at ID, CTRL, STATUS, ABORT_COUNT, DIST_OFFSET, a
+                   lattice entry, lattice k = NCAND and s = 3, and the
+                   unmapped 0x018. A served byte or halfword read must return
+                   what a word read returns, and a refused write must change
+                   nothing. Byte and halfword reads of DIST_OFFSET are placed
+                   between two word reads at the same core_clk phase and must
+                   take their wait states. ABORT_COUNT is then cleared from
+                   2, with a read right behind the clear. Last, counter
+                   writes while core_rst_n is low get ERROR, and after its
+                   release ERROR until the hclk side sees the core up, then
+                   OKAY. Three more core resets follow, with byte reads of ID
+                   in every hclk cycle from the release to the first one
+                   served, and byte and halfword reads in the first cycle
+                   after hresetn.
 ``tag_errors``     The three tag errors in pass 11, one at each of the first,
                    middle and last beat; all three kinds at each of those
                    beats of pass 1; a new band starting in the middle of
@@ -151,45 +163,55 @@
 Mutants and coverage
 --------------------
 
-This is release 1.1's bench: it expects ID version 2 and counter writes that
-clear, and it runs on release 1.1's RTL. design.json gives scan_clk its
-40.0 ns period, which the amplitude run applies, so the bench group passes its
-item clock/scan_clk. Two runs of the sign-off command gave the figures below,
-run B at commit 9b021c0 (release 1.0's RTL and bench) and run C at the same
-commit with eco/counter-clear.patch applied (release 1.1):
+This is release 1.3's bench: it expects ID version 3, counter writes that
+clear, and byte and halfword reads that are served with the whole word, and it
+runs on release 1.3's RTL. design.json gives scan_clk its 40.0 ns period, which
+the amplitude run applies, so the bench group passes its item clock/scan_clk.
+Three runs of the sign-off command gave the figures below, run B at commit
+9b021c0 (release 1.0's RTL and bench), run C at the same commit with
+eco/counter-clear.patch applied (release 1.1), and run D on release 1.3's
+patched copy (``make eco2-src``):
 
 B. ``signoff run signoff/bagley_dml.toml -j 4 --only
    design,bench,coverage,mutants --out build/so_main_full``
 C. ``signoff run signoff/bagley_dml.toml -j 4 --only
    design,bench,coverage,mutants --out build/so``
+D. ``signoff run signoff/bagley_dml_eco2.toml -j 4 --only
+   lock,design,bench,mutants,coverage``
 
-All four groups passed in both runs.
+All four groups passed in every run.
 
-=================================  ===================  ===================
-Figure                             Release 1.0 (B)      Release 1.1 (C)
-=================================  ===================  ===================
-Bench runs                         12 of 12 pass        12 of 12 pass
-Mutants, all modules               29 of 30 caught      29 of 30 caught
-                                   (96.7%), 1 survivor  (96.7%), 1 survivor
-Mutants, control logic             20 of 20 (100%)      20 of 20 (100%)
-Line coverage                      820 of 822 (99.76%)  823 of 825 (99.76%)
-Branch coverage                    334 of 335 (99.70%)  337 of 338 (99.70%)
-pairs_per_cycle (workload)         1.00000              1.00000
-Runs, simulated time               4.75 ms              4.77 ms
-Runs, time together                27.0 s               35.3 s
-=================================  ===================  ===================
+=============================  ==============  ==============  ==============
+Figure                         1.0 (B)         1.1 (C)         1.3 (D)
+=============================  ==============  ==============  ==============
+Bench runs                     12 of 12 pass   12 of 12 pass   12 of 12 pass
+Mutants, all modules           29 of 30        29 of 30        29 of 30
+Mutants, control logic         20 of 20        20 of 20        20 of 20
+Line coverage                  820 of 822      823 of 825      824 of 826
+Branch coverage                334 of 335      337 of 338      346 of 347
+pairs_per_cycle (workload)     1.00000         1.00000         1.00000
+Runs, simulated time           4.75 ms         4.77 ms         4.84 ms
+Runs, time together            27.0 s          35.3 s          29.8 s
+=============================  ==============  ==============  ==============
 
 The time is the sign-off command's own sum over the runs, and it varies from
 one run to the next on the same sources. The simulated time is the sum of the
 times at which the runs finish, as their logs give them. In run C one of the
 drawn mutants inverts the write accept of the new BAND_COUNT clear, and
-sink_third catches it.
-
-On release 1.0's RTL this bench fails, as it should. With rtl/ taken from
-9b021c0, ``signoff run signoff/bagley_dml.toml -j 4 --only bench`` fails five
-runs: registers and resets on ID (``register 000 reads 444c010d, expected
-444c020d``), and amplitude, sink_third and tag_errors on their first counter
-clear (``... clear and read behind it, A got ERROR``).
+sink_third catches it. The byte and halfword checks add 71 us to the registers
+run (218 us in release 1.1, 289 us in 1.3), about 0.4 s of the group's time.
+A bench group run of release 1.3 on a busy machine took 43.1 s together, over
+the group's budget of 40 s, with the same simulated times.
+
+On the RTL of the release before, this bench fails, as it should. With rtl/
+taken from release 1.1's patched copy, the registers run fails on ID
+(``register 000 reads 444c020d, expected 444c030d``). With release 1.1's
+bridge and release 1.3's package, so that ID is right, it fails on the first
+byte read (``byte read at an unaligned address: read of 005 size 0 got
+ERROR``). Each later group of byte and halfword checks fails on that RTL when
+the groups before it are left out: the sizes and offsets at ID, the wait
+states against word reads, the byte reads over a core reset and the reads
+after hresetn.
 
 One mutant of the current draw survives and cannot be caught:
 ``u_cordic_1.g_pair[2].y_mid[16]`` stuck at 1 in ``x - (y >>> shift)``. That
--- a/tb/bagley_dml_tb.sv
+++ b/tb/bagley_dml_tb.sv
@@ -38,7 +38,7 @@
   localparam logic [11:0] ADDR_RESID_THRESHOLD = 12'h060;
   localparam logic [11:0] ADDR_LATTICE = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = {16'h444C, 8'h02, 8'(NCAND)};
+  localparam logic [31:0] ID_VALUE = {16'h444C, 8'h03, 8'(NCAND)};
   localparam logic [31:0] SCHED0_RESET = 32'hD951_C840;
   localparam logic [31:0] SCHED1_RESET = 32'h0000_EA62;
 
@@ -54,6 +54,8 @@
   localparam logic [1:0] TRANS_BUSY = 2'b01;
   localparam logic [1:0] TRANS_NONSEQ = 2'b10;
   localparam logic [1:0] TRANS_SEQ = 2'b11;
+  localparam logic [2:0] SIZE_BYTE = 3'b000;
+  localparam logic [2:0] SIZE_HALFWORD = 3'b001;
   localparam logic [2:0] SIZE_WORD = 3'b010;
   localparam int RESP_OKAY = 0;
   localparam int RESP_ERROR = 1;
@@ -271,6 +273,16 @@
     end
   end
 
+  // Rising edges of hclk, for accesses placed at a chosen phase of core_clk
+  int hclk_rises = 0;
+
+  initial begin : hclk_counter
+    forever begin
+      @(posedge hclk);
+      hclk_rises++;
+    end
+  end
+
   // Register map helpers
 
   function automatic bit is_lattice(input logic [11:0] addr);
@@ -499,6 +511,27 @@
     if (resp != RESP_ERROR) fail($sformatf("%s: write to %h size %0d got %s, expected ERROR", what, addr, size, resp_name(resp)));
   endtask
 
+  // Sizes and offsets that are served: reads of a byte, of a halfword with haddr[0] low and of an
+  // aligned word, and aligned word writes
+  function automatic bit access_fits(input bit write, input logic [2:0] size, input logic [1:0] offset);
+    if (write) return size == SIZE_WORD && offset == 2'b00;
+    case (size)
+      SIZE_BYTE: return 1'b1;
+      SIZE_HALFWORD: return !offset[0];
+      SIZE_WORD: return offset == 2'b00;
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  // A byte or halfword read, served with the whole word
+  task automatic read_narrow(input logic [11:0] addr, input logic [2:0] size, input logic [31:0] value, input string what);
+    int resp;
+    logic [31:0] data;
+    ahb_transfer(1'b0, addr, 32'h0, size, TRANS_NONSEQ, 1'b1, 1'b0, resp, data);
+    if (resp != RESP_OKAY || data !== value)
+      fail($sformatf("%s: read of %h size %0d got %s %h, expected OKAY %h", what, addr, size, resp_name(resp), data, value));
+  endtask
+
   task automatic read_status(output logic [31:0] status);
     read_value(ADDR_STATUS, status);
   endtask
@@ -1564,25 +1597,30 @@
               12'h400, 12'h800, 12'hFF0, 12'hFFC};
     foreach (addrs[i]) begin
       read_error(addrs[i], SIZE_WORD, "unmapped address");
+      read_error(addrs[i] + 12'(i % 4), SIZE_BYTE, "byte read of an unmapped address");
       write_error(addrs[i], 32'hFFFF_FFFF, SIZE_WORD, "unmapped address");
     end
     $display("check %0d unmapped addresses and LATTICE k >= %0d or s = 3: ERROR: ok", addrs.size(), NCAND);
 
     for (int b = 1; b < 4; b++) begin
       read_error(ADDR_CTRL + 12'(b), SIZE_WORD, "unaligned address");
+      read_narrow(ADDR_CTRL + 12'(b), SIZE_BYTE, shadow[ADDR_CTRL[11:2]], "byte read at an unaligned address");
+      if (b == 2) read_narrow(ADDR_CTRL + 12'(b), SIZE_HALFWORD, shadow[ADDR_CTRL[11:2]], "halfword read at haddr[1]");
+      else read_error(ADDR_CTRL + 12'(b), SIZE_HALFWORD, "halfword read at an odd address");
       write_error(ADDR_CTRL + 12'(b), 32'hFFFF_FFFF, SIZE_WORD, "unaligned address");
       write_error(ADDR_DIST_OFFSET + 12'(b), 32'hFFFF_FFFF, SIZE_WORD, "unaligned address");
       write_error(ADDR_LATTICE + 12'(b), 32'hFFFF_FFFF, SIZE_WORD, "unaligned address");
     end
-    $display("check unaligned addresses: ERROR: ok");
+    $display("check unaligned addresses: word reads, odd halfword reads and writes ERROR, byte reads served whole: ok");
 
     for (int size = 0; size < 8; size++) begin
       if (size == int'(SIZE_WORD)) continue;
-      read_error(ADDR_ID, 3'(size), "size other than a word");
+      if (size < int'(SIZE_WORD)) read_narrow(ADDR_ID, 3'(size), ID_VALUE, "byte or halfword read");
+      else read_error(ADDR_ID, 3'(size), "size above a word");
       write_error(ADDR_CTRL, 32'h1, 3'(size), "size other than a word");
       write_error(ADDR_DIST_OFFSET, 32'hFFFF_FFFF, 3'(size), "size other than a word");
     end
-    $display("check sizes other than a word: ERROR: ok");
+    $display("check sizes other than a word: byte and halfword reads of ID served whole, larger reads and writes ERROR: ok");
     check_registers("after refused accesses");
   endtask
 
@@ -1698,6 +1736,192 @@
     $display("check counter writes over a core reset: ERROR while it is low, %0d ERROR after the release, then OKAY: ok", errors);
   endtask
 
+  // Byte and halfword accesses
+
+  // Every size and offset, read and write, at one word address. Reads that fit are served with the
+  // whole word, or get ERROR after the wait states where nothing is mapped; everything else gets
+  // ERROR at once. Aligned word writes change the register, so the callers make them elsewhere.
+  task automatic access_matrix(input logic [11:0] base, input bit mapped, input logic [31:0] poke, input string what);
+    logic [31:0] word;
+    logic [31:0] data;
+    int resp;
+    int served;
+    word = 32'h0;
+    if (mapped) read_value(base, word);
+    served = 0;
+    for (int write = 0; write < 2; write++)
+      for (int size = 0; size < 8; size++)
+        for (int offset = 0; offset < 4; offset++) begin
+          logic [11:0] addr;
+          bit fits;
+          string access;
+          fits = access_fits(1'(write), 3'(size), 2'(offset));
+          if (write && fits) continue;
+          addr = base + 12'(offset);
+          access = $sformatf("%s: %s of %h size %0d", what, write ? "write" : "read", addr, size);
+          ahb_transfer(1'(write), addr, poke, 3'(size), TRANS_NONSEQ, 1'b1, 1'b0, resp, data);
+          if (fits && mapped) begin
+            if (resp != RESP_OKAY || data !== word) fail($sformatf("%s got %s %h, expected OKAY %h", access, resp_name(resp), data, word));
+            served++;
+          end else if (resp != RESP_ERROR) begin
+            fail($sformatf("%s got %s, expected ERROR", access, resp_name(resp)));
+          end else if (fits == (ahb_waits == 1)) begin
+            fail($sformatf("%s got ERROR after %0d wait states, expected %s", access, ahb_waits, fits ? "those of a word read" : "none"));
+          end
+        end
+    if (mapped) begin
+      read_expect(base, word, {what, ": after refused writes"});
+      $display("check %s at %h: %0d reads served with the whole word %h, other reads and every write ERROR at once: ok", what, base, served, word);
+    end else begin
+      $display("check %s at %h: reads that fit ERROR after the wait states, other reads and every write ERROR at once: ok", what, base);
+    end
+  endtask
+
+  // A read whose address phase is taken by the given rising edge of hclk
+  task automatic read_at_rise(input int rise, input logic [11:0] addr, input logic [2:0] size, output int waits, output logic [31:0] data);
+    int resp;
+    wait (hclk_rises >= rise - 1);
+    @(negedge hclk);
+    if (hclk_rises != rise - 1) fail($sformatf("read of %h placed at hclk edge %0d came too late", addr, rise));
+    ahb_transfer(1'b0, addr, 32'h0, size, TRANS_NONSEQ, 1'b1, 1'b1, resp, data);
+    if (resp != RESP_OKAY) fail($sformatf("read of %h size %0d got %s", addr, size, resp_name(resp)));
+    waits = ahb_waits;
+  endtask
+
+  // Served byte and halfword reads take the wait states of a word read. Four hclk cycles are nine
+  // core cycles less 8 ps, so reads placed a multiple of four hclk cycles apart meet core_clk at
+  // almost the same phase. A narrow read placed between two word reads that agree must match them.
+  // Each trial starts 37 hclk cycles after the last, which moves the phase on by 2.3 ns.
+  task automatic check_narrow_waits(input logic [11:0] addr);
+    int trials;
+    int agreed;
+    int fewest;
+    int most;
+    int start;
+    trials = 12;
+    agreed = 0;
+    fewest = 1000;
+    most = 0;
+    start = hclk_rises + 4;
+    for (int trial = 0; trial < trials; trial++) begin
+      logic [2:0] size;
+      logic [1:0] offset;
+      logic [31:0] word;
+      logic [31:0] data;
+      int word_first;
+      int narrow;
+      int word_last;
+      size = (trial % 3 == 2) ? SIZE_HALFWORD : SIZE_BYTE;
+      offset = (size == SIZE_HALFWORD) ? 2'(trial & 2) : 2'(trial);
+      read_at_rise(start, addr, SIZE_WORD, word_first, word);
+      read_at_rise(start + 12, addr + 12'(offset), size, narrow, data);
+      if (data !== word) fail($sformatf("read of %h size %0d returns %h, the word reads %h", addr + 12'(offset), size, data, word));
+      read_at_rise(start + 24, addr, SIZE_WORD, word_last, word);
+      if (word_first == word_last) begin
+        if (narrow != word_first)
+          fail($sformatf("read of %h size %0d took %0d wait states, word reads at the same phase %0d", addr + 12'(offset), size, narrow, word_first));
+        agreed++;
+        fewest = (narrow < fewest) ? narrow : fewest;
+        most = (narrow > most) ? narrow : most;
+      end
+      start += 37;
+    end
+    if (agreed < trials - 2) fail($sformatf("narrow read wait states: the word reads agreed in only %0d of %0d trials", agreed, trials));
+    if (fewest == most) fail($sformatf("narrow read wait states: every trial took %0d, so the phases did not sweep the crossing", fewest));
+    $display("check byte and halfword reads of %h: wait states of a word read at the same phase in %0d of %0d trials (%0d to %0d): ok",
+             addr, agreed, trials, fewest, most);
+  endtask
+
+  // The lane is disabled and idle, STATUS shows a band abort and ABORT_COUNT is not 0, so that a
+  // refused write to any of them would show
+  task automatic check_narrow_accesses();
+    logic [11:0] lattice;
+    if (aborts_expected == 0) fail("byte and halfword accesses need ABORT_COUNT above 0");
+    lattice = lattice_addr(NCAND - 1, 2);
+    access_matrix(ADDR_ID, 1'b1, 32'hFFFF_FFFF, "ID");
+    access_matrix(ADDR_CTRL, 1'b1, 32'h1, "CTRL");
+    access_matrix(ADDR_STATUS, 1'b1, 32'h0000_0300, "STATUS");
+    access_matrix(ADDR_ABORT_COUNT, 1'b1, 32'h0, "ABORT_COUNT");
+    access_matrix(ADDR_DIST_OFFSET, 1'b1, ~shadow[ADDR_DIST_OFFSET[11:2]], "DIST_OFFSET");
+    access_matrix(lattice, 1'b1, ~shadow[lattice[11:2]], "LATTICE");
+    access_matrix(lattice_addr(NCAND, 1), 1'b0, 32'hFFFF_FFFF, "LATTICE k = NCAND");
+    access_matrix(lattice_addr(NCAND - 1, 3), 1'b0, 32'hFFFF_FFFF, "LATTICE s = 3");
+    access_matrix(12'h018, 1'b0, 32'hFFFF_FFFF, "unmapped");
+    check_narrow_waits(ADDR_DIST_OFFSET);
+    check_registers("after byte and halfword accesses");
+  endtask
+
+  // Byte reads of ID from the release of core_rst_n on get ERROR until the hclk side sees the core
+  // up, then are served. While refused they come every three hclk cycles, so three trials start
+  // them zero, one and two cycles after the release, and between them every cycle is read. Every
+  // release falls a multiple of four hclk cycles after the first, at nearly the same core_clk
+  // phase, so the core is seen up in the same cycle of each trial.
+  task automatic narrow_reads_over_core_reset();
+    int refused_last;
+    int served_first;
+    real bound;
+    refused_last = 0;
+    served_first = 1000;
+    for (int trial = 0; trial < 3; trial++) begin
+      int resp;
+      int rise;
+      logic [31:0] data;
+      bit present_now;
+      do @(negedge hclk); while (hclk_rises % 4 != 0);
+      assert_core_reset();
+      fork
+        begin
+          repeat (4) @(negedge hclk);
+          release_core_reset();
+        end
+        begin
+          ahb_transfer(1'b0, ADDR_ID + 12'(trial), 32'h0, SIZE_BYTE, TRANS_NONSEQ, 1'b1, 1'b1, resp, data);
+          if (resp != RESP_ERROR) fail($sformatf("byte read of ID while core_rst_n is low got %s", resp_name(resp)));
+        end
+      join
+      bound = core_release_at + 3.0 * core_period + 3.0 * HCLK_PERIOD + 1.0;
+      repeat (trial) @(negedge hclk);
+      present_now = 1'b1;
+      forever begin
+        ahb_transfer(1'b0, ADDR_ID + 12'(3 - trial), 32'h0, SIZE_BYTE, TRANS_NONSEQ, 1'b1, present_now, resp, data);
+        present_now = 1'b0;
+        rise = $rtoi((ahb_addr_time - core_release_at) / HCLK_PERIOD + 0.5);
+        if (resp == RESP_OKAY) break;
+        if (resp != RESP_ERROR) fail($sformatf("byte read of ID after the core reset release got %s", resp_name(resp)));
+        if (ahb_addr_time > bound) fail($sformatf("byte read of ID %0d hclk cycles after the core reset release still ERROR", rise));
+        refused_last = (rise > refused_last) ? rise : refused_last;
+      end
+      if (data !== ID_VALUE) fail($sformatf("byte read of ID %0d hclk cycles after the core reset release reads %h", rise, data));
+      served_first = (rise < served_first) ? rise : served_first;
+    end
+    if (refused_last == 0) fail("byte read of ID in the first hclk cycle after the core reset release served");
+    if (served_first != refused_last + 1)
+      fail($sformatf("byte reads over a core reset: last ERROR %0d and first served %0d hclk cycles after the release", refused_last, served_first));
+    $display("check byte reads of ID over a core reset: ERROR up to cycle %0d after the release, served with the whole word from cycle %0d: ok",
+             refused_last, served_first);
+  endtask
+
+  // A byte or halfword read presented as hresetn rises is taken in the first cycle and served
+  task automatic narrow_reads_after_hreset();
+    write_expect(ADDR_DIST_OFFSET, 32'h0000_9C3B, RESP_OKAY, "before hresetn");
+    for (int trial = 0; trial < 5; trial++) begin
+      int resp;
+      logic [31:0] data;
+      logic [11:0] addr;
+      logic [2:0] size;
+      real released;
+      addr = ADDR_DIST_OFFSET + 12'((trial < 4) ? trial : 2);
+      size = (trial < 4) ? SIZE_BYTE : SIZE_HALFWORD;
+      pulse_hreset(2);
+      released = $realtime;
+      ahb_transfer(1'b0, addr, 32'h0, size, TRANS_NONSEQ, 1'b1, 1'b1, resp, data);
+      if (resp != RESP_OKAY || data !== shadow[ADDR_DIST_OFFSET[11:2]])
+        fail($sformatf("read of %h size %0d in the first cycle after hresetn got %s %h", addr, size, resp_name(resp), data));
+      if (ahb_addr_time - released > HCLK_PERIOD) fail($sformatf("read of %h size %0d not taken in the first cycle after hresetn", addr, size));
+    end
+    $display("check byte and halfword reads in the first cycle after hresetn: served with the whole word: ok");
+  endtask
+
   task automatic run_registers();
     int serial;
     logic [31:0] status;
@@ -1789,6 +2013,7 @@
     join
     fs_stop();
     wait_idle(20000.0, "disable in pass 1");
+    check_narrow_accesses();
     check_abort_status(1'b0, "disable in pass 1");
     enable_lane();
 
@@ -1801,6 +2026,8 @@
     check_counters("registers counters after the clear");
     finish_run(200000.0);
     counter_writes_over_core_reset();
+    narrow_reads_over_core_reset();
+    narrow_reads_after_hreset();
   endtask
 
   // Resets
--- a/tests/unit/bridge/tb_bridge.sv
+++ b/tests/unit/bridge/tb_bridge.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] RESID_THRESHOLD = 12'h060;
   localparam logic [11:0] LATTICE         = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = {16'h444C, 8'h02, 8'(NCAND)};
+  localparam logic [31:0] ID_VALUE = {16'h444C, 8'h03, 8'(NCAND)};
   localparam logic [31:0] SCHED0_RESET = 32'hD951_C840;
   localparam logic [31:0] SCHED1_RESET = 32'h0000_EA62;
 
@@ -48,6 +48,11 @@
 
   always #10 hclk = ~hclk;
 
+  // Rising edges of hclk, for reads placed at a chosen phase of core_clk
+  int hclk_rises = 0;
+
+  always @(posedge hclk) hclk_rises++;
+
   initial begin
     #3.7;
     forever #4.444 core_clk = ~core_clk;
@@ -577,6 +582,20 @@
     repeat (cycles) @(posedge hclk);
   endtask
 
+  // Served sizes and offsets: reads of a byte, of a halfword with haddr[0] low and of an aligned
+  // word, and aligned word writes
+  function automatic bit access_fits(input bit write, input logic [2:0] size, input logic [1:0] offset);
+    if (write) begin
+      return size == 3'b010 && offset == 2'b00;
+    end
+    case (size)
+      3'b000: return 1'b1;
+      3'b001: return !offset[0];
+      3'b010: return offset == 2'b00;
+      default: return 1'b0;
+    endcase
+  endfunction
+
   // Tests
   task automatic test_reset_values();
     logic [11:0] addresses [$] = '{ID, CTRL, STATUS, BAND_COUNT, ABORT_COUNT, STALL_COUNT, SCHED0, SCHED1,
@@ -606,28 +625,34 @@
     result_t results[$];
     transfer_t item;
     int count_before;
+    int served;
+    bit fits;
+    expect_write(RANGE0, 32'h0000_5A3C, 1'b0, "size and offset setup");
     count_before = requests;
+    served = 0;
     for (int size = 0; size < 8; size++) begin
-      if (size == 2) continue;
-      for (int is_write = 0; is_write < 2; is_write++) begin
-        item = (is_write != 0) ? write_item(RANGE0, 32'h1234) : read_item(RANGE0);
-        item.size = 3'(size);
-        run_transfers('{item}, results);
-        check(results[0].error && results[0].form_ok && results[0].waits == 1,
-              $sformatf("hsize %0d %s gets the two-cycle ERROR", size, (is_write != 0) ? "write" : "read"));
-      end
-    end
-    for (int offset = 1; offset < 4; offset++) begin
-      for (int is_write = 0; is_write < 2; is_write++) begin
-        item = (is_write != 0) ? write_item(RANGE0 + 12'(offset), 32'h1234) : read_item(RANGE0 + 12'(offset));
-        run_transfers('{item}, results);
-        check(results[0].error && results[0].form_ok && results[0].waits == 1,
-              $sformatf("address offset %0d %s gets the two-cycle ERROR", offset, (is_write != 0) ? "write" : "read"));
+      for (int offset = 0; offset < 4; offset++) begin
+        for (int is_write = 0; is_write < 2; is_write++) begin
+          fits = access_fits(is_write != 0, 3'(size), 2'(offset));
+          if (is_write != 0 && fits) continue;
+          item = (is_write != 0) ? write_item(RANGE0 + 12'(offset), 32'h1234) : read_item(RANGE0 + 12'(offset));
+          item.size = 3'(size);
+          run_transfers('{item}, results);
+          if (fits) begin
+            served++;
+            check(!results[0].error && results[0].form_ok && results[0].data == 32'h0000_5A3C,
+                  $sformatf("hsize %0d read at offset %0d served with the whole word (0x%08h)", size, offset, results[0].data));
+          end else begin
+            check(results[0].error && results[0].form_ok && results[0].waits == 1,
+                  $sformatf("hsize %0d %s at offset %0d gets the two-cycle ERROR", size, (is_write != 0) ? "write" : "read", offset));
+          end
+        end
       end
     end
     settle(8);
-    check(requests == count_before, "refused sizes and alignments do not cross");
-    expect_read(RANGE0, 32'h0, "refused writes change nothing");
+    check(requests == count_before + served, "refused sizes and alignments do not cross, served reads cross once");
+    expect_read(RANGE0, 32'h0000_5A3C, "refused writes change nothing");
+    expect_write(RANGE0, 32'h0, 1'b0, "size and offset restore");
   endtask
 
   task automatic test_unmapped();
@@ -653,7 +678,7 @@
   endtask
 
   task automatic test_read_only();
-    expect_read(ID, 32'h444C_0200 | 32'(NCAND), "ID of release 1.1");
+    expect_read(ID, 32'h444C_0300 | 32'(NCAND), "ID of release 1.3");
     expect_write(ID, 32'h5A5A_5A5A, 1'b1, "write of ID");
     expect_write(ID, 32'h0000_0000, 1'b1, "write of ID");
     expect_read(ID, ID_VALUE, "ID unchanged by a write");
@@ -1165,8 +1190,26 @@
     item = read_item(RANGE1);
     item.size = 3'b001;
     items.insert(6, item);
-    expected.insert(6, 0);
-    expected_error.insert(6, 1);
+    expected.insert(6, 32'h2222);
+    expected_error.insert(6, 0);
+    item = read_item(RESID_THRESHOLD + 12'h3);
+    item.size = 3'b000;
+    items.push_back(item);
+    expected.push_back(32'h8765_4321);
+    expected_error.push_back(0);
+    item = read_item(RANGE2 + 12'h1);
+    item.size = 3'b001;
+    items.push_back(item);
+    expected.push_back(0);
+    expected_error.push_back(1);
+    item = read_item(RANGE2 + 12'h2);
+    item.size = 3'b001;
+    items.push_back(item);
+    expected.push_back(32'h3333);
+    expected_error.push_back(0);
+    items.push_back(read_item(RANGE0));
+    expected.push_back(32'h4444);
+    expected_error.push_back(0);
     item = write_item(RANGE1, 32'hFFFF);
     item.address = RANGE1 + 12'h2;
     items.insert(3, item);
@@ -1211,21 +1254,28 @@
         choice = $urandom_range(0, CONFIG_COUNT - 2);
         case ($urandom_range(0, 9))
           0: begin
-            item = read_item(CONFIG_ADDRESS[choice]);
-            item.size = 3'($urandom_range(3, 7));
-            choice = -1;
+            item = read_item(CONFIG_ADDRESS[choice] + 12'($urandom_range(0, 3)));
+            item.size = 3'($urandom_range(0, 7));
           end
           1: begin
             item = idle_item(1'($urandom_range(0, 1)), 2'($urandom_range(0, 1)));
             choice = -2;
           end
-          2, 3, 4, 5: begin
+          2: begin
+            item = write_item(CONFIG_ADDRESS[choice] + 12'($urandom_range(0, 3)), $urandom());
+            item.size = 3'($urandom_range(0, 7));
+          end
+          3, 4, 5: begin
             item = write_item(CONFIG_ADDRESS[choice], $urandom());
           end
           default: begin
             item = read_item(CONFIG_ADDRESS[choice]);
           end
         endcase
+        // A size or offset that is not served is refused
+        if (choice >= 0 && !access_fits(item.write, item.size, item.address[1:0])) begin
+          choice = -1;
+        end
         items.push_back(item);
         choices.push_back(choice);
       end
@@ -1462,6 +1512,225 @@
     end
   endtask
 
+  // Byte and halfword accesses
+
+  // Every size and offset, read and write, at one word address. A served read returns the whole
+  // word, and refused accesses get ERROR at once and do not cross. A read that fits at an unmapped
+  // address crosses and gets ERROR after the wait states. A refused write would change the register:
+  // CTRL takes enable with an accepted schedule, STATUS clears its set bits and the others take the
+  // inverted word.
+  task automatic narrow_matrix(input logic [11:0] base, input bit mapped, input bit lattice_entry);
+    result_t result;
+    result_t results[$];
+    transfer_t item;
+    logic [31:0] word;
+    logic [31:0] poke;
+    int requests_before;
+    int reads_before;
+    int writes_before;
+    int served;
+    bit fits;
+    string access;
+    word = 32'h0;
+    if (mapped) begin
+      ahb_read(base, result);
+      check(!result.error, $sformatf("word read of 0x%03h before its byte and halfword accesses", base));
+      word = result.data;
+    end
+    poke = (base == CTRL) ? 32'h1 : (base == STATUS) ? 32'h300 : ~word;
+    requests_before = requests;
+    reads_before = lattice_reads;
+    writes_before = lattice_writes;
+    served = 0;
+    for (int is_write = 0; is_write < 2; is_write++) begin
+      for (int size = 0; size < 8; size++) begin
+        for (int offset = 0; offset < 4; offset++) begin
+          fits = access_fits(is_write != 0, 3'(size), 2'(offset));
+          if (is_write != 0 && fits) continue;
+          item = (is_write != 0) ? write_item(base + 12'(offset), poke) : read_item(base + 12'(offset));
+          item.size = 3'(size);
+          access = $sformatf("hsize %0d %s of 0x%03h", size, (is_write != 0) ? "write" : "read", base + 12'(offset));
+          run_transfers('{item}, results);
+          if (fits) begin
+            served++;
+          end
+          if (fits && mapped) begin
+            check(!results[0].error && results[0].form_ok && results[0].data == word,
+                  $sformatf("%s: %s 0x%08h, expected OKAY 0x%08h", access, results[0].error ? "ERROR" : "OKAY", results[0].data, word));
+          end else if (fits) begin
+            check(results[0].error && results[0].form_ok && results[0].waits > 1,
+                  $sformatf("%s gets ERROR after the wait states (%0d)", access, results[0].waits));
+          end else begin
+            check(results[0].error && results[0].form_ok && results[0].waits == 1,
+                  $sformatf("%s gets the two-cycle ERROR at once", access));
+          end
+        end
+      end
+    end
+    settle(4);
+    check(requests == requests_before + served, $sformatf("at 0x%03h only the %0d reads that fit cross", base, served));
+    check(lattice_writes == writes_before, $sformatf("no lattice write from refused writes at 0x%03h", base));
+    check(lattice_reads == reads_before + (lattice_entry ? served : 0),
+          $sformatf("lattice reads from byte and halfword reads at 0x%03h", base));
+    if (mapped) begin
+      expect_read(base, word, "refused writes change nothing");
+    end
+  endtask
+
+  // Every register with a value that a refused write would change: configuration at random values
+  // with an accepted schedule, counters and STATUS bits 9:8 set by events
+  task automatic test_narrow_registers();
+    logic [11:0] unmapped [$] = '{12'h018, 12'h064, 12'h0FC, LATTICE + 12'h0C, LATTICE + 12'(16 * (NCAND - 1)) + 12'h0C,
+                                  LATTICE + 12'(16 * NCAND), 12'h800, 12'hFFC};
+    logic [31:0] values [CONFIG_COUNT];
+    for (int index = 0; index < CONFIG_COUNT - 1; index++) begin
+      values[index] = $urandom() & CONFIG_MASK[index];
+      if (CONFIG_ADDRESS[index] == SCHED0 || CONFIG_ADDRESS[index] == SCHED1 || CONFIG_ADDRESS[index] == REF_SLOT) begin
+        values[index] = CONFIG_RESET[index];
+      end
+      expect_write(CONFIG_ADDRESS[index], values[index], 1'b0, "configuration setup");
+    end
+    expect_write(LATTICE + 12'(16 * (NCAND - 1) + 8), 32'h0001_5A5A, 1'b0, "lattice setup");
+    pulse(band_done_pulse, 2);
+    pulse(band_abort_pulse, 3);
+    pulse(stall_pulse, 4);
+    pulse(tag_error_pulse, 1);
+    foreach (COUNTER_ADDRESS[index]) begin
+      narrow_matrix(COUNTER_ADDRESS[index], 1'b1, 1'b0);
+    end
+    sampled_counts.delete();
+    narrow_matrix(ID, 1'b1, 1'b0);
+    narrow_matrix(CTRL, 1'b1, 1'b0);
+    narrow_matrix(STATUS, 1'b1, 1'b0);
+    for (int index = 0; index < CONFIG_COUNT - 1; index++) begin
+      narrow_matrix(CONFIG_ADDRESS[index], 1'b1, 1'b0);
+    end
+    narrow_matrix(LATTICE, 1'b1, 1'b1);
+    narrow_matrix(LATTICE + 12'(16 * (NCAND - 1) + 8), 1'b1, 1'b1);
+    foreach (unmapped[index]) begin
+      narrow_matrix(unmapped[index], 1'b0, 1'b0);
+    end
+    check(!cfg_enable, "no refused write of CTRL set enable");
+    check_config_outputs(values, "configuration outputs after byte and halfword accesses");
+    expect_read(STATUS, 32'h301, "STATUS bits kept through refused writes");
+    expect_write(STATUS, 32'h300, 1'b0, "clear the status bits");
+    for (int index = 0; index < CONFIG_COUNT - 1; index++) begin
+      expect_write(CONFIG_ADDRESS[index], CONFIG_RESET[index], 1'b0, "configuration restore");
+    end
+  endtask
+
+  // A read whose address phase is taken by the given rising edge of hclk
+  task automatic read_at_rise(input int rise, input transfer_t item, output result_t result);
+    result_t results[$];
+    do begin
+      @(posedge hclk);
+      #1;
+    end while (hclk_rises < rise - 1);
+    check(hclk_rises == rise - 1, $sformatf("read placed at hclk edge %0d in time", rise));
+    run_transfers('{item}, results, 1'b1);
+    result = results[0];
+  endtask
+
+  // Served byte and halfword reads take the wait states of a word read. Four hclk cycles are nine
+  // core cycles less 8 ps, so reads placed a multiple of four cycles apart meet core_clk at almost
+  // the same phase, and a narrow read between two word reads that agree must match them. Each
+  // trial starts 37 cycles after the last, 2.3 ns later in the core cycle.
+  task automatic test_narrow_latency();
+    result_t first;
+    result_t narrow;
+    result_t last;
+    transfer_t item;
+    int start;
+    int agreed = 0;
+    int fewest = 1000;
+    int most = 0;
+    expect_write(RANGE0, 32'h0000_6B2D, 1'b0, "narrow latency setup");
+    start = hclk_rises + 4;
+    for (int trial = 0; trial < 24; trial++) begin
+      item = read_item(RANGE0 + 12'((trial % 3 == 2) ? (trial & 2) : (trial % 4)));
+      item.size = (trial % 3 == 2) ? 3'b001 : 3'b000;
+      read_at_rise(start, read_item(RANGE0), first);
+      read_at_rise(start + 12, item, narrow);
+      read_at_rise(start + 24, read_item(RANGE0), last);
+      check(!narrow.error && narrow.data == 32'h0000_6B2D,
+            $sformatf("hsize %0d read of 0x%03h served with the whole word", item.size, item.address));
+      if (first.waits == last.waits) begin
+        check(narrow.waits == first.waits,
+              $sformatf("hsize %0d read of 0x%03h takes %0d wait states, word reads at the same phase %0d",
+                        item.size, item.address, narrow.waits, first.waits));
+        agreed++;
+        fewest = (narrow.waits < fewest) ? narrow.waits : fewest;
+        most = (narrow.waits > most) ? narrow.waits : most;
+      end
+      start += 37;
+    end
+    $display("INFO byte and halfword reads at the phase of a word read: %0d of 24 trials, %0d to %0d wait states", agreed, fewest, most);
+    check(agreed >= 20, "word reads around a byte or halfword read agree in most trials");
+    check(fewest < most, "narrow latency trials reached both wait state counts");
+    expect_write(RANGE0, 32'h0, 1'b0, "narrow latency restore");
+  endtask
+
+  // Byte reads over a core reset: refused while the core is in reset, refused in the cycle before
+  // the hclk side sees it up, and served in the first cycle after
+  task automatic test_narrow_core_up();
+    result_t results[$];
+    transfer_t item;
+    for (int trial = 0; trial < 2; trial++) begin
+      @(posedge core_clk);
+      #1.1;
+      core_rst_n = 1'b0;
+      settle(1);
+      item = read_item(ID + 12'(2 * trial));
+      item.size = 3'(trial);
+      run_transfers('{item}, results);
+      check(results[0].error && results[0].form_ok && results[0].waits == 1,
+            $sformatf("hsize %0d read of ID while the core is in reset gets ERROR at once", trial));
+      @(posedge hclk);
+      #1;
+      core_rst_n = 1'b1;
+      item = read_item(ID + 12'(trial + 1));
+      item.size = 3'b000;
+      if (trial == 0) begin
+        wait (u_reset_sync_core_up.u_sync.stage_first);
+        #1;
+        run_transfers('{item}, results, 1'b1);
+        check(results[0].error && results[0].form_ok,
+              "byte read in the last cycle before the hclk side sees the core up gets ERROR");
+      end else begin
+        wait (core_up);
+        #1;
+        run_transfers('{item}, results, 1'b1);
+        check(!results[0].error && results[0].form_ok && results[0].data == ID_VALUE,
+              $sformatf("byte read in the first cycle the hclk side sees the core up: %s 0x%08h",
+                        results[0].error ? "ERROR" : "OKAY", results[0].data));
+      end
+      wait_core_up();
+    end
+  endtask
+
+  // Byte and halfword reads taken in the first cycle after hresetn rises
+  task automatic test_narrow_after_hresetn();
+    result_t results[$];
+    transfer_t item;
+    expect_write(RANGE2, 32'h0000_C35A, 1'b0, "hresetn setup");
+    for (int trial = 0; trial < 5; trial++) begin
+      item = read_item(RANGE2 + 12'((trial < 4) ? trial : 2));
+      item.size = (trial < 4) ? 3'b000 : 3'b001;
+      @(posedge hclk);
+      #1;
+      hresetn = 1'b0;
+      repeat (2) @(posedge hclk);
+      #1;
+      hresetn = 1'b1;
+      run_transfers('{item}, results, 1'b1);
+      check(results[0].address_waits == 0 && !results[0].error && results[0].form_ok && results[0].data == 32'h0000_C35A,
+            $sformatf("hsize %0d read of 0x%03h in the first cycle after hresetn: %s 0x%08h", item.size, item.address,
+                      results[0].error ? "ERROR" : "OKAY", results[0].data));
+      settle(2);
+    end
+    expect_write(RANGE2, 32'h0, 1'b0, "hresetn restore");
+  endtask
+
   // Sequence
   initial begin
     repeat (3) @(posedge hclk);
@@ -1488,9 +1757,12 @@
     test_counter_traffic();
     test_lattice();
     test_back_to_back();
+    test_narrow_registers();
     test_latency();
+    test_narrow_latency();
     test_random_traffic();
     test_core_down();
+    test_narrow_core_up();
     test_counter_core_reset();
     core_reset_sweep(REGISTER_READ);
     core_reset_sweep(REGISTER_WRITE);
@@ -1499,6 +1771,7 @@
     hresetn_sweep(REGISTER_READ);
     hresetn_sweep(REGISTER_WRITE);
     hresetn_sweep(LATTICE_READ);
+    test_narrow_after_hresetn();
     test_random_traffic();
 
     $display("INFO OKAY read at rest: %0d to %0d wait states", waits_min[0][0], waits_max[0][0]);
