Release 2.0, clock-path slew
============================

The SDCs hold every clock net to 0.5 ns of slew (constraints, common.sdc,
``set_max_transition -clock_path 0.5 [all_clocks]``). Sign-off's electrical
group does not hold that limit, and no own check did, so the head's layout
at commit 6cc616c passed sign-off with clock pins over it. This record gives
the own check that now holds it, the cause on that layout, the changes to the
flow, and the layout built with them. Every layout here was built at 8
threads; the checks ran at 4 threads, which does not change what they read.

The check
---------

``make check-clock-slew`` (flow/check_clock_slew.tcl, tools/README.rst)
reads the final database once per Liberty corner, ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, each on the hand-off SPEF of its extraction
corner, with the SDCs of all four timing modes. In each mode it takes the
timer's max-slew violators, keeps the pins and ports of the clock network,
and fails on any that is left, or on a row that names a pin it cannot find.
It also writes the worst slew on any clock net's input pin. It runs in ``make
signoff`` at all three corners, and in CI at ss on the final stage's own
SPEF.

On the head's layout at 6cc616c, rebuilt from that commit on 27 December
(its setup, hold and tree figures equal those of the run record "Release
2.0, closure of the head's layout"), it failed at ss and tt in all four
modes and passed at ff:

=============  ========================  ===================================
Corner         Pins over 0.5 ns, each    Worst pin
               mode
=============  ========================  ===================================
ss_100C_1v60   68                        core_tap_15_1_1_buffer/A, 0.7788 ns
tt_025C_1v80   12                        core_tap_15_1_1_buffer/A, 0.5038 ns
ff_n40C_1v95   0                         core_tap_15_1_1_buffer/A, 0.3753 ns
=============  ========================  ===================================

The 68 pins at ss are the 64 roots of the taps' trees, which the trunk's
last level drives, and the outputs of that level's four drivers.

Cause
-----

core_clk's trunk runs from the controller's mux in the middle of the
channel, one driver each way, then two drivers stacked at each quarter point
(x 1,242 and 3,724 um), each driving a spine of about 1.1 to 1.2 mm to one
side, with the roots of its taps' trees on it. The taps take equal register
counts, and the east end is densest, so the driver of the east spine,
core_trunk_11, took 26 roots and its neighbours 12 to 14. On the routed
layout that net carried about 0.48 pF. A clkbuf_16 at ss reaches 0.5 ns of
slew at about 0.32 pF (Liberty, 0.35 ns input slew, the worse edge), so all
four spines were over at ss: 0.78 ns on the east one, and 0.545 and 0.563
ns at roots on two of the other three (on the flow's own SPEF). The clock pins of the registers stayed sharp, since each root
rebuilds the edge, which is why sign-off's clock-pin slew (139.2 ps at tt)
did not show it.

Changes
-------

Trunk drivers (flow/settings_route.tcl, flow/cts.tcl). The trunk's drivers
are clkinv_16, which reaches 0.5 ns at ss at about 0.47 pF. Every way from the
mux to a root passes two of them, so the registers keep their edge; the tree
step counts the inverters on every way and stops on an odd count (64 ways
on the layout below). Run with ``FLOW_TRUNK_FANOUTS=2``, which leaves one
trunk level, the tree step stopped there: core_tap_0_2_0_buffer was behind
one inverter. A last-level driver takes at most 16 roots; above that
the farther roots go to a driver of the same master beside it, on the same
input, so the east spine's 26 roots are split 13 and 13
(core_trunk_11_share1). On placement estimates at the tree step the east
end's drivers read 0.33 and 0.38 ns at ss, against 0.69 ns before.

fs controller's reset mux (flow/cts.tcl). The first layout with the new
trunk missed setup at its ECO: core_clk by 0.246 ns and fs_clk by 0.331 ns,
the latter a recovery path to u_occ_fs.gate_open's SET_B. The tree step
moves the fs controller's 13 cells to its registers in the west, but not the
mux in front of their resets, which synthesis names (test_mode selects
fs_rst_n or the synchronized reset): it stayed in the middle of the strip,
and the reset ran 2.3 mm from the synchronizer to it and 2.3 mm back, about
10.9 ns at ss against fs_clk's 10 ns. On the head's layout the same path met
(fs_clk +0.743 ns after detailed routing). The tree step now moves each logic cell whose every load is in
the fs controller with it (three cells, the mux among them), and takes
out the buffers on their inputs' single-load ways, so that the repair after
the tree buffers those nets again.

scan_clk's pin (flow/eco.tcl). With both changes, the scan clock's pin
drove the scan tree's root 1,089 um away, and the port's net read 0.54 to
0.56 ns at ss in shift and capture. The tree step removes the scan clock's
port buffer with the buffers on its way to the fs mux, and the tree builder
then puts the root where it balances the three ways. A buffer at the pin put
in at the tree step changed every repair after it: that layout's ECO ended at
-0.362 ns. The ECO's first closing round therefore gives a clock port whose
own net is over 85% of the limit in any mode a clkbuf_16 at its pin
(``buffer_slow_clock_ports``); on the layout below it took scan_clk at
0.542 ns.

Layouts
-------

Each from the head's placement, which the changes do not touch:

=======================================  =========  =========  ==========================
Layout                                   Setup, ss  Hold, ff   Clock-path slew, ss
=======================================  =========  =========  ==========================
Head at 6cc616c                          +0.119     +0.115     68 pins over, 0.7788 ns
clkinv_16 trunk, roots split             -0.246     +0.104     scan_clk 0.560 ns in shift
  and the fs mux moved                   +0.030     +0.113     scan_clk 0.543 ns in shift
  and scan_clk's pin buffer at the tree  -0.362     -          not read
  or in the ECO (the layout below)       +0.043     +0.113     0 over, 0.4628 ns
=======================================  =========  =========  ==========================

Setup and hold are the flow's, on the ECO's extracted parasitics. In the slew
column, the first and last rows are the check on the hand-off SPEF; the
second is the check at ss on a SPEF that the flow's slow rules extracted from
that layout's ECO database (it stopped at the routed stage's check, before
the final stage), and the third on its final stage's own SPEF. The fourth
layout was not carried on. The second and third rows also read the east
end's driver core_trunk_11_share1 at 0.439 and 0.433 ns.

The layout
----------

The sources of commit fee2241 (the check of commit a23254d added), at 8
threads on 27 December 2026: the placement is the head's, unchanged; the
tree step, global and detailed routing are the third row's databases, and
the ECO and the final stage ran on them with the ECO of the last row. The
own checks ran one by one on the built layout:

=====================================  ==================================================
Item                                   Figure
=====================================  ==================================================
Cells                                  90,001 placed; 94,026 with the trees; 97,972
                                       after detailed routing
Global route                           0 tracks of overflow
ECO                                    3 late tap buffers sized up; scan_clk's pin
                                       buffer in the first closing round
Setup, ss, four modes (flow)           +0.043 ns (func and test_pins, core_clk), +0.124
                                       ns (capture); fs_clk +0.323 ns
Half-cycle macro read, ss (flow)       +1.075 ns (u_bank_0_1 rdata[21]); estimate
Hold, ff (flow)                        +0.113 ns
Routed stage (``make check-route``)    PASS: 0 router violations, 0 antennas
Clock-path slew                        0 pins over 0.5 ns in every mode; worst 0.4628
(``make check-clock-slew``)            ns at ss (core_trunk_11_share1/A, the trunk's
                                       first level), 0.2918 ns at tt, 0.2201 ns at ff
core_clk tree, ss                      3.084 to 3.578 ns, skew 0.494 ns (12 macros in)
core_clk tree, ff                      1.112 to 1.275 ns, skew 0.163 ns
fs_clk tree, ss                        2.340 to 2.635 ns, skew 0.294 ns
Floorplan check, routed                PASS
Proofs                                 EQUIVALENT, 35 s and 4 s
Scan shift, pulse simulation           PASS; PASS at ss and ff; four-state reset PASS
=====================================  ==================================================

The ss margin to the clock-path limit is 37 ps, on the first level's net
(1.24 mm to three clkinv_16 inputs); the other trunk nets read 0.39 to 0.44
ns at their farthest input. The setup margin of the flow is smaller than on the head's
layout (+0.043 against +0.119 ns). The release 1.3 layouts were rebuilt from
their commit for the frozen group (``make release-1.3-layouts``), and the
four final DEFs' digests matched.

.. image:: clock-slew-routed.png
   :width: 100%

Sign-off
--------

``signoff run signoff/bagley_dml.toml -j 8 --record`` on this layout (27
December, 08:24 to 09:28 UTC, beside no other run) ended SIGNOFF PASS with
30 groups passed; rebuilt, levels, faults and record were not applicable:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 642 s
   PASS  electrical   37 of 37 items passed, 801 s
   PASS  slack        93 of 93 items passed, 850 s
   PASS  routing      6 of 6 items passed, 1530 s
   PASS  clocks       38 of 38 items passed, 2111 s
   PASS  ir           2 of 2 items passed, 2759 s
   PASS  gatesim      24 of 24 items passed, 3240 s
   PASS  mutants      2 of 2 items passed, 3440 s
   PASS  drc          3 of 3 items passed, 3791 s
   SIGNOFF PASS bagley_dml: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.188 ns at ss in all four modes, hold +0.099 ns at ff,
clock-pin slew 136.6 ps at tt, 111.07 mW in the workload, 0.77% of static
IR drop, 98,472 placed cells, 0 DRC violations; mutants 93.3% and 100% and
branches 99.7% with the extra benches. runs/signoff.csv holds the row that
``--record`` wrote. Its electrical group passed on the head's layout at
6cc616c as well: the clock-path limit is the own check's.

``.ci/run`` on a clean clone of commit a23254d, with an empty HOME, passed in
24 min 50 s (beside the release 1.3 layouts' build). Its routed stage's and
ECO's slack tables are the same files as those of the layout above, and its
clock-path slew check at ss read 0.4330 ns at worst.

Not run on this layout: the hand-off views and their read-back, ``make
signoff`` from a clean checkout, and the release run.
