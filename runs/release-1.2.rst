Release 1.2
===========

Release 1.2 is commit 7a58996, which adds the spare islands that
runs/spares.rst describes to release 1.1's layout. At that commit the
repository was cloned afresh into a folder beside the project's own
checkout, so that the locked limits are found where the lock group looks
for them, with ``build/`` a link to an empty folder. ``signoff lock`` in the
clone compared the locked file and passed (``LOCK PASS``, 0 of 1 locked
files missing or changed) before the long runs began. The flow ran at its
default of 8 threads.

Runs
----

Times are UTC on 24 and 25 December 2026.

=======================================================  ==============  =====================  ====
Run                                                      Time            Verdict                Exit
=======================================================  ==============  =====================  ====
``make signoff``, in all                                 20:22 to 02:05  SIGNOFF PASS, 3 runs   0
- release 1.0's layout to GDS, its own checks            20:22 to 20:48  all pass
- ``signoff run signoff/bagley_dml.toml``                20:48 to 22:20  SIGNOFF PASS, 30
- the ECO's own checks                                   22:47 to 22:54  all pass
- ``signoff run signoff/bagley_dml_eco1.toml``           22:54 to 00:28  SIGNOFF PASS, 31
- the spares' own checks                                 00:28 to 00:38  all pass
- ``signoff run signoff/bagley_dml_spares.toml``         00:38 to 02:05  SIGNOFF PASS, 31
``make spares-checks``, then ``make eco-checks``         22:04 to 22:37  all pass               0, 0
The release run (``--release -j 8``, own ``--out``)      22:29 to 00:03  SIGNOFF PASS, 31       0
``make spares-handoff`` (hand-off views)                 00:04 to 00:14  written                0
=======================================================  ==============  =====================  ====

The counts are the groups passed. The release run is ``signoff run
signoff/bagley_dml_spares.toml --release -j 8 --out
build/signoff/bagley_dml-spares-release``.

What ran beside what. Each whole sign-off run spends most of its time in
the DRC deck, which the sign-off command runs on two threads (70 to 75
minutes here), and a serial ``make signoff`` would have taken about five
and a half hours. So, while release 1.0's run was in its DRC deck, the top
``make signoff`` process was held (SIGSTOP) from 22:04 to 22:47, after its
sign-off run had been started, and in the same clone ``make spares-checks``
and then ``make eco-checks`` built the ECO's and the spares' layouts and ran
their own checks (both exit 0). When ``make signoff`` went on, it found the
layouts up to date, ran the ECO's and the spares' own checks again as part
of its own recipe, and ran their sign-off runs. The ``--release`` run, on
the same clone, commit and spare layout with its own report folder, was
started at 22:29, once the spare layout's checks had passed, and pinned to
8 cores; it ran beside the end of release 1.0's DRC deck, the ECO's own
checks and the first 70 minutes of the ECO's sign-off run. The two runs'
early stages overlapped, and the machine's memory in use peaked at 46.4 of
47 GB at 23:11 (sampled every 30 s), which is close to its size: a later
release run should start its runs at least 25 minutes apart. No other work
ran on the machine apart from the Liberty trace in the project's own
checkout, twice about two minutes at 3 threads a session (20:25 and 20:37,
during release 1.0's synthesis and placement).
Nothing that the release commit builds from changed while the runs went.

The three layouts are rebuilt
-----------------------------

==========  ====================================================================  ==================
Layout      Final DEF digest in the clone                                         Same file as
==========  ====================================================================  ==================
1.0         ``dadba34c84645e02e821fe691b8c73e08954cdf918a11cad14e395b72d494295``  release 1.0's run
1.1 (ECO)   ``4fa2e7aa52266dcfea48de36cf05971f4a6f35bbfa6f8e2b790f8cc01b463e79``  release 1.1's run
1.2         ``1d71310dd2467cab86ef37572bff24b138d0946d9270946a6419e9f36323012f``  runs/spares.rst
==========  ====================================================================  ==================

so every record of the three layouts holds for the clone's.

Release 1.0's sign-off run ended::

  SIGNOFF PASS bagley_dml: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the lock group passing (2 of 2 items), which was not applicable in
the clones of releases 1.0 and 1.1. Its own checks passed: the floorplan
check on the placed and the final DEF (utilization 54.5% and 56.6%), clock
trees at ss and ff (0 misses), the routed stage (0 misses), equivalence in
44 s, the four-state reset in six orders, scan shift and the pulse
simulation at ss and ff.

The ECO's sign-off run ended::

  SIGNOFF PASS bagley_dml-eco1: 31 passed; not applicable: rebuilt, levels, faults

with the lock group passing (1 of 1), the frozen group with cells_added
136, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 562,
and setup +0.267 ns and hold +0.104 ns, as in runs/release-1.1.rst. Its own
checks passed in ``make signoff``: the floorplan check on the final DEF
(56.6%), clock trees at ss and ff (0 misses), the routed stage
(0 misses), equivalence with the patched RTL in 102 s, the four-state reset
in six orders, scan shift and the pulse simulation at ss and ff.

Release 1.2
-----------

The spares' sign-off run in ``make signoff`` ended::

  SIGNOFF PASS bagley_dml-spares: 31 passed; not applicable: rebuilt, levels, faults

with the lock group passing (1 of 1), the frozen group (8 of 8) with
cells_added 1768, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 2028, the goals group (5 of 5) and the record group (16 of
16); setup +0.263 ns, hold +0.104 ns, DRC 0 (its deck took 69 minutes),
the figures of the release run below. ``make signoff`` took 5 h 42 min of
wall time, the 43 minutes of its hold included, and exited 0.

The bench's RTL simulation took 39.7 s in release 1.0's run, 40.0 s in the
ECO's, 46.3 s in the spares' (beside the hand-off check) and 55.8 s in the
release run (beside the end of release 1.0's DRC deck and the ECO's own
checks); all twelve runs passed each time. The plan's "under 40 s for all
runs" was therefore not shown for release 1.2's layout in these runs: each
figure was taken with other work on the machine, and runs/spares.rst's run
gave 39.7 s. It is listed open below.

Own checks on release 1.2's layout in ``make signoff`` (and the same
results in the earlier ``make spares-checks`` of the same clone):

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
Floorplan check, final DEF             PASS, utilization 57.9%
Clock trees, routed, ss and ff         PASS, 0 misses; at ss core_clk 3.705 to
                                       3.877 ns (skew 0.172), fs_clk 1.972 to
                                       2.021 ns (skew 0.049), as in runs/spares.rst
Route check (5_eco_checks.txt)         PASS, 0 misses
Equivalence with the patched RTL       equal, exit 0 after 140 s
Spare plan check and its mutants       PASS: reach violations 0 (worst 174.2 um,
                                       flop_set), 104 islands, 1,664 spares, 104
                                       ties; each of the four mutants (island,
                                       floating, chain, prefix) fails, exit 1
Four-state reset (patched RTL)         PASS, six orders
Scan shift, 16 chains                  PASS
Pulse simulation, routed, ss and ff    PASS
=====================================  ==============================================

Hand-off views
--------------

``make spares-handoff`` in the clone wrote release 1.2's views. The LEF,
the netlist, the seven Liberty models and the seven SDCs are the same files
as those of the working copy that runs/spares.rst describes; the three SPEFs
differ only in their ``*DATE`` line, and the GDS only in the dates of its
library and structure records (410 records, no other byte). The hand-off check and the model arcs
(the ``spares-handoff-check`` recipe, with the release run's report in
place of build/signoff/bagley_dml-spares/report.json, from 00:44 to 00:49,
exit 0) read every view back against the release run::

  Abstract: 4969.38 x 1104.32 um, 216 signal pins, 162 supply pin squares
  GDS: top bagley_dml, 4969.380 x 1104.320 um
  mode     corner            setup  sign-off      hold  sign-off
  func     ss_100C_1v60    +0.2619   +0.2634   +0.3302   +0.3316
  func     tt_025C_1v80    +2.3511   +2.3507   +0.1688   +0.1691
  func     ff_n40C_1v95    +3.0379   +3.0379   +0.1034   +0.1036
  shift    ss_100C_1v60    +2.2029   +2.2043   +0.4563   +0.4570
  shift    ff_n40C_1v95    +7.2013   +7.2012   +0.1332   +0.1331
  capture  ss_100C_1v60    +0.2619   +0.2634   +0.4563   +0.4570
  capture  ff_n40C_1v95    +3.0379   +3.0379   +0.1332   +0.1331
  Hand-off check: PASS
  Model arcs: PASS, table in build/spares/handoff_arcs/arcs.txt

These are runs/spares.rst's figures, and the model arcs (model slack less
flat slack) are its own too: func ss setup +0.6 and -54.2 ps, and shift ss
setup +7.3 ps (the listed scan_clk gap) and -62.7 ps.

signoff --release
-----------------

The release run judged the spare layout with the release bars, under which
nothing may be open, and ended::

  SIGNOFF PASS bagley_dml-spares: 31 passed; not applicable: rebuilt, levels, faults

Its report marks the run as a release and lists no group as not run. The
lock group passed (1 of 1). The frozen group passed (8 of 8) with
cells_added 1768, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 2028, the goals group (5 of 5) with 0 cells moved and 1,768
of at most 1,768 cells added, and the record group compared the 16 figures
with runs/signoff.csv and passed. The bench took 55.8 s of RTL simulation
beside the other runs (39.7 s in runs/spares.rst's run).

Figures of the release run (ns, worst endpoint; setup the worst of setup,
recovery and output setup, hold the worst of hold, removal and output
hold), the same as runs/spares.rst's to the picosecond:

=======  ==============  =======  ======
Mode     Corner          Setup    Hold
=======  ==============  =======  ======
func     ss_100C_1v60    +0.263   +0.332
func     tt_025C_1v80    +2.351   +0.169
func     ff_n40C_1v95    +3.038   +0.104
shift    ss_100C_1v60    +2.204   +0.457
shift    tt_025C_1v80    +5.752   +0.222
shift    ff_n40C_1v95    +7.201   +0.133
capture  ss_100C_1v60    +0.263   +0.457
capture  tt_025C_1v80    +2.351   +0.222
capture  ff_n40C_1v95    +3.038   +0.133
=======  ==============  =======  ======

TNS is 0 everywhere. Static drop 1.42% at ss (the worse rail); DRC 0, LVS
clean, no antenna or router fault; 212.09 mW in the workload, of which
0.83 mW leakage and 97.6 mW in the macros (an estimate); 1.0 pairs per
cycle; coverage 99.76% and 99.71%; mutants 96.7% and 100%; 83,036
synthesized and 92,605 final cells, 1,768 of them spares and ties.

Not made in this release run
----------------------------

- The hand-off views were not placed in a chip top, and shift and capture
  have no tt view, as for releases 1.0 and 1.1.
- The trace of the Liberty models' move (runs/spares.rst, "Trace of the
  models' largest move") was made in the working copy, not in the clone.
- The bench's time under 40 s on release 1.2's layout (see above): the
  release runs gave 46.3 and 55.8 s beside other work, and no run on an
  otherwise idle machine was made.
- What stays open from runs/spares.rst is unchanged: the spare area is
  2.25% of the placed cells against the 2% aimed at, and the Liberty models
  moved by up to 5.0 ps, so they are delivered again with the layout.
