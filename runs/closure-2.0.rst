Release 2.0, closure of the head's layout
=========================================

The layout of the run record "Release 2.0, sign-off misses of the head's
layout" left three things open: its placed layout failed the project's own
floorplan check in CI, the fs controller's leaf buffer was off, and core_clk's
insertion and skew at ss were over their limits. This record gives each
cause, the change that answers it, and the layout built with all three, with
its own checks and its sign-off run. Every figure is from a layout built at 8
threads from the commit named with it.

Placed density windows
----------------------

CI's run of that commit stopped at the floorplan check of the placed layout
(``make check-floorplan``), which it had not been run on by hand: two
windows of about 100 um were over the 65% limit, the channel's at x 3757,
y 422 (66.0%) and the east end's at x 4639, y 5 (65.9%), with the channel
at 59.9% and the ends at 60.8% and 60.9% on average. A count of the cells in
both windows found the unwrapper's and u_cordic_0's scan flops and full
adders. The placement's last step after the second spreading is a setup
repair, which on this RTL resized 5,269 cells up where the paths are late
(``repair_timing`` in the placement log), in those datapaths, after the
cells had last been spread.

Two trials from the same scan-stitched database, the placement stage alone
(about two minutes each), with the floorplan check on each:

=============================================  =======  =======  ========  ==================
Trial                                          West     Channel  East      Cell area after
                                               window   window   window    timing repair
=============================================  =======  =======  ========  ==================
As before                                      64.4%    66.0%    65.9%     1,072,609 um2
Spreading to 2% overflow in place of 3%        64.5%    64.0%    63.5%     1,068,502 um2
A last spreading after the repair              62.7%    63.0%    62.6%     1,073,010 um2
=============================================  =======  =======  ========  ==================

The flow takes the second: it acts on the cause, and leaves two points to
the limit. After the last spreading only slew and load are repaired; the
tree stage repairs setup again (flow/place.tcl, "Last spreading").

The fs controller's leaf buffer
-------------------------------

The ECO step that gives a clock port's own registers a clkbuf_16 of their
own where their clock pins are slow (``buffer_slow_port_registers``) is now
on by default (``FLOW_ECO_PORT_LEAVES=0`` turns it off). On the new layout
it put one buffer on the fs controller's nine registers, which had 0.340 ns
of clock-pin slew at ss in the ECO.

core_clk's late branches
------------------------

With the two changes above, the routed tree's check (``make
check-clock-tree-routed``) read core_clk at 3.448 to 4.070 ns at ss, 0.621
ns of skew, against limits of 4.0 and 0.6 ns. A dump of every core sink's
arrival on that layout's final SPEF, with the driver of each clock net
traced up to the trunk, showed:

- 289 of 17,667 sinks over 4.0 ns, behind 38 gate copies, mostly in the
  unwrapper's candidates 6, 11 and 12, the banks 0_1 and 2_3 and u_cordic_2;
- every one of them below a last-level tap buffer, a clkbuf_8 driving 8 to
  10 gate copies, whose own sinks came no earlier than 3.83 ns, against the
  earliest sink at 3.448 ns (on leaf buffers of ungated registers);
- above them, core_trunk_11, a clkbuf_16 that drives 26 tap roots on 0.474
  pF, takes 0.870 ns and hands its taps 0.719 ns of slew, so its taps' first
  level takes 0.6 to 0.7 ns.

The ECO's first round now sizes up each last-level tap buffer whose latest
leaf driver is within 0.10 ns of the latest of all, where its earliest stays
more than 0.2 ns above the earliest of all, so that the spread cannot grow
from below (flow/eco.tcl, ``speed_late_clock_branches``). On the new layout
it sized 15 clkbuf_8 to clkbuf_16. The round's setup and hold repair follow
as before.

==============================  =====================  =====================
core_clk at ss, routed          Before the sizing      After
==============================  =====================  =====================
Earliest, latest                3.448, 4.070 ns        3.448, 3.994 ns
Skew                            0.621 ns               0.546 ns
Setup at ss (flow)              +0.119 ns              +0.119 ns
Hold at ff (flow)               +0.115 ns              +0.115 ns
==============================  =====================  =====================

The latest sink is 6 ps under the limit: a small margin, and the trunk
buffer with 26 loads, which causes most of it, is left as it is.

The layout
----------

The sources of commit f0291bc, at 8 threads on 26 December 2026: synthesis
to the scan-stitched placement at 12:20 UTC (their inputs unchanged since),
placement to detailed routing at 14:54 to 15:06 UTC, and the ECO, the final
stage and the GDS at 15:38 to 15:52 UTC on that routed database. A clean
build of the commit runs the same stages on the same inputs. Figures from
the flow's reports:

=====================================  ==================================================
Item                                   Figure
=====================================  ==================================================
Placed windows                         west 62.7%, channel 63.0%, east 62.6% (limit 65%)
Cells                                  90,001 placed; 94,740 after the tree stage
Global route                           8 tracks of overflow on met2 (listed, at most 25)
ECO (two rounds, four closing rounds)  15 tap buffers sized up, 15 gate copies split,
                                       the fs controller's leaf buffer, drivers sized up
Setup, ss, four modes                  +0.119 ns (core_clk), +0.716 ns on fs_clk
Hold, ff                               +0.115 ns (core_clk)
Half-cycle macro read, ss              +0.676 ns (u_bank_1_1.u_sram.rdata[24]); estimate
DRC, antennas, unrouted nets           0, 0, 0
core_clk insertion and skew, ss        3.448 to 3.994 ns, 0.546 ns
fs_clk, ss                             2.326 to 2.633 ns, 0.307 ns
scan_en network slew, ss               1.301 ns worst (limit 1.5 ns)
=====================================  ==================================================

The own checks on this layout pass: the floorplan check of the placed
layout and of the routed one (60.7% utilization of cells and taps), the
routed stage's check, the clock tree check at ss and ff, the proofs (RTL
against the synthesized netlist 20 s, the routed netlist against it 3 s,
both EQUIVALENT), scan shift through all 16 chains, and the pulse simulation
of the routed netlist at ss and ff.

.. image:: closure-routed.png
   :width: 100%

The routed layout of the head (``make route-picture``).

Sign-off run
------------

``signoff run signoff/bagley_dml.toml -j 8 --record`` on this layout, from
commit 245fa0f's sources with the layout above (26 December 2026, 15:56 to
16:50 UTC), ended SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 472 s
   PASS  electrical   37 of 37 items passed, 707 s
   PASS  slack        93 of 93 items passed, 722 s
   PASS  rtl          6 of 6 items passed, 1102 s
   PASS  power        5 of 5 items passed, 1406 s
   PASS  clocks       38 of 38 items passed, 1657 s
   PASS  lvs          10 of 10 items passed, 1741 s
   PASS  ir           2 of 2 items passed, 2554 s
   PASS  gatesim      24 of 24 items passed, 2814 s
   PASS  drc          3 of 3 items passed, 2983 s
   PASS  mutants      2 of 2 items passed, 3076 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bagley_dml: 30 passed; not applicable: rebuilt, levels,
   faults, record

Its figures: setup at ss +0.235 ns in all four modes, hold at ff +0.099 ns,
clock-pin slew at tt 139.2 ps at worst (limit 150 ps), power_mw 111.02 (goal
at most 160; clock 29.39, macros 66.35), IR drop 0.77%, 98,693 placed cells
against the specification's estimate of about 88,000, 0 DRC, and release
1.3's ports, pins, pin order and outline unchanged in the frozen group.
runs/signoff.csv now holds this run's figures, written by its
``--record``. A run of the same command on the layout before the sizing of
late branches was stopped after 26 minutes, when this layout was ready; the
groups it had passed by then are not counted here.

The mutants group passes at 90% and 90% of its draws, with five survivors
that the locked bench does not catch. They are answered below.

Mutant survivors
----------------

The locked bench cannot change, so two benches of the same top stand beside
it, written from the specification with the reference model's expected
words (tests/extra; their vectors are generated by the two Python scripts
there). Sign-off runs them as extra benches, which count for mutants and
coverage but not at a release. Each run takes 1.3 to 3.4 s.

=========  =====================================================  =============================
Mutant     Change                                                 Answer
=========  =====================================================  =============================
6          u_unwrap.head_range[33] stuck at 0                     caught, unwrap ``+test=range``
95         u_accum.u_gate_held enable inverted                    caught, slice
                                                                  ``+test=interlock``
106        u_bank_0_2.acc_hit stuck at 1 in its loop address      caught, slice
                                                                  ``+test=readout_overlap``
4          u_cordic_1.g_pair[2].y_mid[16] stuck at 1 in           unreachable
           ``x - (y >>> shift)``
27         u_bank_2_0.read_valid stuck at 1 in slice 2_2's        no port change seen
           read_hit
=========  =====================================================  =============================

- Mutant 6: bit 33 is bit 1 of slot 2's range. The locked bench's cases use
  ranges of 12,000 and 6,000 for slot 2, where that bit is 0. The range run
  uses 10, 80 and 90 MHz (ranges 60,000, 7,500 and 6,666) with slot 2 as the
  reference, and the model moves 1,297 of the 1,920 distances when the bit is
  cleared. With the mutant the run fails on exactly those words.
- Mutant 95: the skid register loads the wrong pixel only when the head
  cannot take one at once. That happens under the readout interlock in pass
  0 of a band that follows a band still in readout, which the locked bench
  never reaches. The interlock run stops a slow sink for 3,000 cycles in
  band 1's pass 0, and with the mutant it fails at band 1, word 1,039.
- Mutant 106: a readout read of bank 2 two cycles after a slot-0 loop on bank
  2 reloads the loop address with the next pixel's. The readout overlap run
  accumulates band 1 at full rate while band 0 is still read out, with a sink
  ready two cycles in three, and with the mutant it fails at band 1, word 10.
- Mutant 4: the subtract is taken only for a negative y, and the mutant
  changes it only when bit 16 of y is 0, that is y at most -65,537. Twelve-bit
  taps and at most two quads bound the CORDIC's inputs to |I|, |Q| at most
  16,380. Over all 32,761 x 32,761 legal input pairs, y after the fourth
  iteration lies within -8,727 to 8,727, and a simulation of the CORDIC alone
  over all of them read the same range at g_pair[2].y_mid with no mismatch
  against the specification's arithmetic. The unwrap bench's CORDIC run feeds
  the 800 inputs with the most negative and most positive y, through the
  lane, and passes with the mutant on. No legal input reaches it.
- Mutant 27: slice 2_2 then reads its macro again at the last real read's
  address. Such a read never wins over a write or an accumulate command, its
  data is used only two cycles after the read that owns it, and slot 2 does
  not rewrite that word before the next band's slot-2 passes. A digest of
  every port output change, in a copy of the slice bench, was the same with
  the mutant on and off in seven sink patterns, while the mutant was active
  in up to 1,749 cycles a run. Not run: the same digest on the locked
  bench's twelve runs (its build against the mutated netlist did not finish
  in 15 minutes). It stays a survivor, and no port change was found.

``signoff run signoff/bagley_dml.toml --only design,bench,mutants,coverage
-j 8`` with both benches (26 December, 18:04 to 18:13 UTC) passed all four
groups:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 254 s
         note: lines: 99.8% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 517 s
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 4 (all): rtl/dml_cordic.sv:34: u_cordic_1.g_pair[2].y_mid[16] stuck at 1 ...
         note: survivor 27 (all): rtl/dml_bank.sv:52: u_bank_2_0.read_valid stuck at 1 ...

With the two benches the mutants group catches 93.3% of its draws over all
modules (28 of 30) and 100% of those in control logic, against 90% and 90%
by the locked bench alone; branch coverage goes from 99.4% to 99.7%. The
whole sign-off run above was made before the two benches were added.

Not run on this layout: the hand-off views and their read-back, and the
release run; the Liberty models' fs_clk minimum period before and after is
not measured yet.
