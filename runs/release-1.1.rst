Release 1.1
===========

Release 1.1 is commit b3d5892, the ECO of release 1.0 that runs/eco-1.rst
describes. At that commit the repository was cloned afresh, with ``build/``
a link to an empty folder, and these runs were made one after the other, at
the flow's default of 8 threads:

==================================================================  ========  ====================  ====
Run                                                                 Time      Verdict               Exit
==================================================================  ========  ====================  ====
``make signoff``: release 1.0's layout, own checks, whole sign-off  98.4 min  SIGNOFF PASS twice     0
run, then the ECO, its own checks and its whole sign-off run
``signoff run signoff/bagley_dml_eco1.toml --release``              34.5 min  SIGNOFF PASS          0
``make eco-handoff eco-handoff-check`` on the release run's report  1.7 min   Hand-off check PASS   0
==================================================================  ========  ====================  ====

CI's run of the same commit in another clone ran beside the first 23
minutes of ``make signoff``, and ``make eco-handoff`` beside the ECO's
sign-off run, so the times are not those of an idle machine.

Release 1.0's layout is rebuilt
-------------------------------

The clone's release 1.0 final DEF has the digest
``dadba34c84645e02e821fe691b8c73e08954cdf918a11cad14e395b72d494295``, the
digest of release 1.0's run, so every record of release 1.0 holds for it.
The whole sign-off run of signoff/bagley_dml.toml ended::

  SIGNOFF PASS bagley_dml: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and the own checks passed on it as in runs/release-1.0.rst (floorplan check
on the placed and the final DEF, clock trees at ss and ff, routed stage,
equivalence in 23 s, four-state reset in six orders, scan shift, pulse
simulation at ss and ff).

The ECO
-------

The clone's ECO final DEF has the digest ``4fa2e7aa52266dcfea48...``, the
same file as in the working copy and in CI, so runs/eco-1.rst describes it.
The whole sign-off run of signoff/bagley_dml_eco1.toml ended::

  SIGNOFF PASS bagley_dml-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Own checks on the ECO's layout in that run:

==================================  ===========================================================
Check                               Result
==================================  ===========================================================
Floorplan check, final DEF          PASS: outline, macros, keep-outs, pins, taps, 16 chains of
                                    18,548 flops, no signal on met5; utilization 56.6%
Clock trees, routed and extracted   PASS at ss and ff (figures in runs/eco-1.rst)
Routed stage                        PASS, 0 misses
Equivalence with the patched RTL    equal, 48 s
Four-state reset simulation         PASS in all six orders (patched RTL)
Scan shift, 16 chains               PASS
Pulse simulation, routed netlist    PASS at ss and ff
==================================  ===========================================================

The lock group is not applicable in the fresh clone, because the locked
limits lie outside it; ``signoff run signoff/bagley_dml_eco1.toml --only
lock`` passes in the working copy, whose signoff/ folder is that of the
release commit. The frozen group passed with cells_added 136,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 562, and
the goals group with 1.0 pairs per cycle, a die of 5,487,786 um2, 0 cells
moved and 136 of at most 230 cells added. The record group compared the 16
figures with runs/signoff.csv and passed.

Figures of the ECO's whole run (ns, worst endpoint; setup the worst of
setup, recovery and output setup, hold the worst of hold, removal and output
hold):

=======  ==============  =======  ======
Mode     Corner          Setup    Hold
=======  ==============  =======  ======
func     ss_100C_1v60    +0.267   +0.332
func     tt_025C_1v80    +2.351   +0.169
func     ff_n40C_1v95    +3.038   +0.104
shift    ss_100C_1v60    +2.209   +0.457
shift    tt_025C_1v80    +5.755   +0.221
shift    ff_n40C_1v95    +7.203   +0.133
capture  ss_100C_1v60    +0.267   +0.457
capture  tt_025C_1v80    +2.351   +0.221
capture  ff_n40C_1v95    +3.038   +0.133
=======  ==============  =======  ======

TNS is 0 everywhere. Static drop 1.39% on VDD and 1.42% on VSS at ss; DRC 0
(236 KLayout rules), LVS clean, no antenna, router or wiring fault (0 of
100,603 signal nets open); 212.04 mW in the workload, of which 97.6 mW in the
macros (an estimate); bench 12 of 12 in 26.8 s of RTL simulation, 1.0 pairs
per cycle; coverage 99.76% and 99.71%; mutants 96.7% and 100%; 83,036
synthesized and 90,837 final cells.

signoff --release
-----------------

The release run judged the same build folder with the release bars, under
which nothing may be open, and ended::

  SIGNOFF PASS bagley_dml-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Its report marks the run as a release and lists no group as not run; the
frozen and goals groups gave the figures above, and the record group passed
on the 16 recorded figures. The bench took 17.6 s of RTL simulation in this
run.

Hand-off views of release 1.1
-----------------------------

``make eco-handoff`` wrote release 1.1's views into build/eco1/handoff: the
GDS, the LEF abstract, seven Liberty models (func at ss, tt and ff, shift
and capture at ss and ff), seven standalone SDCs (every mode at ss and ff,
and func at tt), the netlist and the slow, typical and fast SPEFs. The LEF
and the netlist are the same files as those written from the working copy's
ECO layout. ``make eco-handoff-check`` read each back against the release
run's report and timed each Liberty model against the flat netlist::

  Abstract: 4969.38 x 1104.32 um, 216 signal pins, 162 supply pin squares
  GDS: top bagley_dml, 4969.380 x 1104.320 um
  Hand-off check: PASS
  Model arcs: PASS, table in build/eco1/handoff_arcs/arcs.txt

Worst slack under each hand-off SDC on the hand-off netlist and SPEF,
against the release run (ns):

=======  ==============  =========  =========  ========  ========
Mode     Corner          Setup      Sign-off   Hold      Sign-off
=======  ==============  =========  =========  ========  ========
func     ss_100C_1v60    +0.2659    +0.2675    +0.3303   +0.3317
func     tt_025C_1v80    +2.3516    +2.3512    +0.1688   +0.1692
func     ff_n40C_1v95    +3.0381    +3.0381    +0.1035   +0.1036
shift    ss_100C_1v60    +2.2076    +2.2090    +0.4567   +0.4574
shift    ff_n40C_1v95    +7.2026    +7.2026    +0.1329   +0.1327
capture  ss_100C_1v60    +0.2659    +0.2675    +0.4567   +0.4574
capture  ff_n40C_1v95    +3.0381    +3.0381    +0.1329   +0.1327
=======  ==============  =========  =========  ========  ========

The model arcs against the flat netlist (model slack less flat slack, ps,
most optimistic and most pessimistic) are those of runs/handoff-arcs.rst
for release 1.0's layout to the 0.1 ps shown, for example func ss setup
+0.6 and -54.2, shift ss setup +7.3 (the listed scan_clk gap) and -62.3.
The SDCs' hclk port delays follow the 3 ps that the hclk tree moved.

Not checked: the views were not placed in a chip top, and shift and
capture have no tt view, as for release 1.0.
