Release 2.0, sign-off misses of the head's layout
=================================================

The whole sign-off run of the head's layout (run record "Release 2.0, five
faults of the head and a new layout") ended SIGNOFF FAIL with rtl, clocks,
electrical, drc and record failing. This record gives each miss's cause, the
change that answers it, and the new layout built with those changes, with
its own checks and its sign-off run. Two faults of the project's own tools
found on the way are here too.

The rtl check could not read the RTL
------------------------------------

Sign-off's reader made the ingest FIFO's 16 rows, each written on its own
gated clock, one memory cell that it does not map, since the write clocks
differ; the output store's 58 rows are built the same way. Both arrays are
now packed (``logic [DEPTH-1:0][WORD_BITS-1:0] mem``), and each row is a
plain register in every reader. Synthesis gives the same cell counts and
18,626 registers; the locked bench passes 18 of 18 items on the RTL, the unit
benches pass, and the unit proofs of the ingest and the output against the
folded sources are EQUIVALENT (``make -f tools/eqcheck_units.mk
unit-equivalence-ingest``, ``make -f tools/eqcheck_units_b.mk units-b-out``).

The first sign-off run after that change (26 December, 11:31 UTC) still
stopped at the reader: the unwrapper's reference line, whose stages are
written on the clocks of several reference gates, was the one memory cell
left. The reader's own script, run on the RTL with that line packed too,
leaves no memory cell in the design, and the unwrapper, lane and lockstep
unit benches pass.

Clock-pin slew at tt
--------------------

Sign-off holds every register's clock pin to 150 ps of slew at tt. Each gate
copy, an sdlclkp_4, drove up to 16 registers within 100 um, and an sdlclkp_4
reaches 150 ps at about 48 fF: 3,391 of 18,626 pins were over, 282 ps at
worst. Trials from the head's placement, each the clock tree stage alone,
figures from the tree check and from a tt timing of every register clock pin
on placement parasitics (core_clk at ss without derates):

=======  =====  =============  ===============  ===================  ==============
Copies   Span   Tap-tree leaf  Leaf buffers     core_clk (skew)      Pins > 150 ps
=======  =====  =============  ===============  ===================  ==============
16       100    12             clkbuf_4, 16     3.367-3.913 (0.546)  3,151 (262 ps)
10       60     12             clkbuf_4, 10     3.531-4.105 (0.573)  10
10       60     8              clkbuf_4, 10     3.358-3.921 (0.564)  10 (160 ps)
12       50     12             clkbuf_4, 12     3.524-4.104 (0.580)  15
10       60     8              clkbuf_8, 10     3.377-3.942 (0.565)  37
10       60     6              clkbuf_8, 10     3.662-4.278 (0.616)  67
=======  =====  =============  ===============  ===================  ==============

The flow now copies a gate for at most 10 registers within 60 um, builds the
tap trees with at most 8 inputs at the level above the gates (sharper edges
into the gates kept the latest register where it was), and gives the leaf
buffers of ungated registers at most 8. Two more causes showed on the new
placement: the hold-back of early leaf drivers made a leaf buffer into a
clock delay buffer, which drove its registers at up to 215 ps, and the core
controller's nine registers sat on the port buffer's wire from the north
edge to the trunk's root (163 ps). The delay buffer now goes ahead of the
leaf buffer's input, and the controller's registers get a clkbuf_16 leaf of
their own. On that placement no register clock pin was over 150 ps, and
core_clk spanned 3.322 to 3.907 ns (0.585 ns of skew) at placement.

Routed, 72 pins are still over 150 ps at tt (165 ps at worst, on the flow's
extraction at nominal RC): all behind gate copies of 7 to 10 registers whose
nets took more than 100 um of wire. A load budget per copy (1.8 fF a clock
pin and 0.17 fF per um of 1.4 times the registers' half perimeter, at most
36 fF) left no pin over 125 ps at placement with core_clk at 3.361 to 3.939
ns, but on that layout the ECO's setup repair, starting from +0.009 ns after
detailed routing, put in 1,467 buffers and routed 4,309 nets again, and the
layout ended at -0.113 ns on core_clk and -0.365 ns from fs_rst_n to the fs
controller in the test modes. That budget was not kept.

Sign-off's run of 11:31 UTC on the layout with the smaller copies found the
same 72 pins (161.81 ps at worst). The ECO now splits them on the routed
database: on these nets the slew at tt is the slew at ss over 1.67 to 1.78,
so in the first closing round each gate copy with a register clock pin over
0.235 ns at ss gets a second copy beside it, on the same clock, enable and
test enable, which takes the half of the registers across the longer side
of their spread.

Electrical
----------

The ECO's last round repairs slew and load while its new nets are still
open, and the antenna repair put repeaters on long nets after it: the
scan_en network reached 1.92 ns of slew and a buffer drove 388 fF against
353 fF. A closing round that repaired with buffers made it worse: its new
nets were routed round the crowded middle channel (a 208 um net took 2.5 mm
of wire), and one such round took setup at ss from +0.058 to -0.634 ns. The
closing rounds now read the violations on the routed nets' parasitics,
size each driving buffer or inverter two steps up, legalize, route again
the nets whose pins moved, cure antennas with diodes alone, and stop at the
first round that finds nothing or after four.

The run of 11:31 UTC still found three pins over 1.5 ns in shift, capture
and test_pins (1.672 ns at worst), at the end of test_mode's 2.4 mm net
along the north edge to the fs controller's synchronizer: func and the
scan_en mode hold test_mode by case analysis, its driver was already a
buf_16, and the flow's extraction read the net at 1.34 ns. The closing rounds
now read every timing mode with the slew limits at 85%, and a driver of the
largest size that still misses gets a buf_16 halfway to its loads' centre.
On the next layout test_mode's 4.5 mm way to the fs controller ended 0.024
ns over its 5.9 ns bound in test_pins, since the rounds repaired setup in
func alone and the closing rounds' routes came after; the rounds now repair
setup in each mode, and each closing round repairs setup in each mode with
0.03 ns in hand before it routes. The macro's read data outputs may drive
27.56 fF; sign-off read 29.85 fF on one that the flow's extraction read at
about 24 fF, so the flow's view of the macro holds them to 0.75 of the limit.

DRC
---

The two ct.1_b shapes (an mcon longer than 0.17 um) at (1309.97, 502.10) lay
on SET_B of the spare flop spare_i026_flop_set_0 (sdfstp_1): the cell's GDS
joins that pin's li1 to its met1 through an mcon at (6.64, 1.445) that its
LEF leaves out, the router set its own li1-to-met1 via beside it, and the two
cuts merged. ``flow/cell_views.py`` writes a run-time copy of the kit's
merged LEF with each such hidden cut as an mcon obstruction: 23 cuts in 22
cells (the reset and set flops, dlclkp, fah, mux4, xor2_2), rail cuts aside.

Faults of the project's own tools
---------------------------------

- KLayout ends a script with status 0 when it calls ``sys.exit`` with a
  message, so the GDS merge and the hand-off GDS read-back passed their make
  rules on a failure. Both now print the reason and exit 1; the read-back on
  the kit's cell library (many top cells) exits 1.
- The clock tree table took the lines that the tree check writes for the
  port registers it lists apart (the output gate's copies) as not
  understood, so check-clock-tree-routed could not read its reports. It now
  reads that line's exact form, and a report with any other line there
  still fails.

The new layout
--------------

The head's layout is built from this commit's sources at 8 threads
(``make final gds``), with the RTL above, the flow's run-time cell and macro
views, the smaller gate copies and the ECO's closing rounds. Its figures,
from its own reports:

=====================================  ==================================================
Stage                                  Head's layout
=====================================  ==================================================
Clock trees (3_cts.log)                226 gates copied into 3,062 more, 219 leaf buffers,
                                       98 early leaf drivers held back; core_clk 3.493 to
                                       4.060 ns (0.567 ns) at placement
Global route                           2 tracks of overflow (met1 and met3 at x 1304 um)
Detailed route                         setup +0.158 ns at ss, 0 violations
ECO (two rounds, four closing rounds)  16 gate copies split, drivers sized up, 3
                                       repeaters; the fourth closing round still routed
                                       6 nets again
Setup, ss, four modes                  +0.013 ns (test_pins, test_mode to the fs
                                       controller), +0.251 ns on core_clk, +0.239 ns on
                                       fs_clk in capture
Hold, ff                               +0.103 ns (core_clk)
Half-cycle macro read, ss              +0.906 ns (u_bank_0_1.u_sram.rdata[26])
DRC, antennas, unrouted nets           0, 0, 0
core_clk insertion and skew, ss        3.668 to 4.310 ns, 0.643 ns (routed; listed)
fs_clk, ss                             2.346 to 2.694 ns, 0.347 ns
scan_en network slew, ss               1.294 ns worst (limit 1.5 ns)
=====================================  ==================================================

The own checks on the routed layout pass: the routed stage's check, the
floorplan check (60.6% utilization of cells and taps, worst window 84.2% at
the west end), the proofs (RTL against the synthesized netlist 23 s, the
routed netlist against it 2 s, both EQUIVALENT), scan shift through all 16
chains, and the pulse simulation of the routed netlist at ss and ff. The
clock tree check fails on core_clk's insertion and skew at ss, which stay
listed. The insertion is 0.118 ns later than on the layout before: the gate
copies of at most 10 registers and the split copies load the tap trees'
last level more.

.. image:: misses-routed.png
   :width: 100%

The routed layout of the head (``make route-picture``).

Sign-off run
------------

``signoff run signoff/bagley_dml.toml -j 8 --record`` on the head's layout,
built from this commit's sources (26 December 2026, 13:17 to 14:09 UTC),
ended SIGNOFF FAIL with one group failing:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 568 s
   PASS  electrical   37 of 37 items passed, 694 s
   PASS  slack        93 of 93 items passed, 741 s
   FAIL  clocks       34 of 38 items passed, 1354 s
         fail slew/func/tt_025C_1v80: 229.79 ps (at most 150),
         u_occ_fs.u_scan_sync.stage_first$_DFF_PP0_/CLK; 9 of 18626 pins over
   PASS  power        5 of 5 items passed, 2046 s
   PASS  rtl          6 of 6 items passed, 2074 s
   PASS  ir           2 of 2 items passed, 2486 s
   PASS  drc          3 of 3 items passed, 2912 s
   PASS  gatesim      24 of 24 items passed, 2944 s
   PASS  mutants      2 of 2 items passed, 3119 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bagley_dml (not signed off): 29 passed; failed: clocks;
   not applicable: rebuilt, levels, faults, record

Its figures: setup at ss +0.333 ns in func and capture and +0.087 ns in
test_pins, hold +0.100 ns at ff, power_mw 110.94 (goal at most 160; clock
29.27, macros 66.35), IR drop 0.77%, 99,572 placed cells against the
specification's estimate of about 88,000, and release 1.3's ports, pins,
pin order and outline unchanged in the frozen group. runs/signoff.csv now
holds this run's figures, written by its ``--record``.

Of the five misses of the run before, rtl, electrical and drc pass, and
record has its row. The clock pins now miss only at the fs controller's nine
registers: the tree's step that places the fs controller put it at the
middle of the fs registers, 1.15 mm from fs_clk's port buffer, which drives
them directly, and they have 229.79 ps at tt. An ECO step that gives such
registers a clkbuf_16 of their own is written (``FLOW_ECO_PORT_LEAVES=1``).
On this layout's routed database it added one buffer, and the ECO ended at
+0.030 ns of setup at ss in the flow, with 0 DRC and 0 antennas. On that
layout ``signoff run --only slack,electrical,clocks`` (26 December, 14:21
to 14:42 UTC) passed slack (93 of 93; setup +0.154 ns, hold +0.1005 ns),
electrical (37 of 37) and every clock item. Only its check of the
pending list failed, since the clocks row then listed nothing. That layout
has had no whole sign-off run, so the step is off, and the miss is listed in
signoff/pending with its figure. (The step is on by default since; run
record "Release 2.0, closure of the head's layout".)

Not run on this layout: the hand-off views and their read-back, and the
release run; the Liberty models' fs_clk minimum period before and after is
not measured yet.
