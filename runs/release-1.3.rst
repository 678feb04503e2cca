Release 1.3
===========

Release 1.3 is commit fa7fc76, the metal-only fix that runs/eco-2.rst
describes: byte and halfword reads are served and ID reads version 3, with
five of release 1.2's spares rewired in mcon, met1 to met3 and their vias.
At that commit the repository was cloned afresh into a folder beside the
project's own checkout, so that the locked limits are found where the lock
group looks for them, with ``build/`` a link to an empty folder. ``signoff
lock`` in the clone compared the locked file and passed (``LOCK PASS``, 0 of
1 locked files missing or changed) before the long runs began. The flow ran
at its default of 8 threads.

Runs
----

Times are UTC on 25 December 2026.

=======================================================  ==============  =====================  ====
Run                                                      Time            Verdict                Exit
=======================================================  ==============  =====================  ====
``make signoff``, in all                                 08:51 to 12:51  SIGNOFF PASS, 4 runs   0
- release 1.0's layout to GDS, its own checks            08:51 to 09:15  all pass
- ``signoff run signoff/bagley_dml.toml``                09:15 to 10:49  SIGNOFF PASS, 30       0
- the ECO's layout and own checks                        09:15 to 09:34  all pass
- ``signoff run signoff/bagley_dml_eco1.toml``           09:40 to 11:22  SIGNOFF PASS, 31       0
- the spares' layout and own checks                      09:40 to 09:58  all pass
- ``signoff run signoff/bagley_dml_spares.toml``         10:49 to 12:24  SIGNOFF PASS, 31       0
- the fix's layout and own checks                        10:49 to 11:16  all pass
- ``signoff run signoff/bagley_dml_eco2.toml``           11:22 to 12:51  SIGNOFF PASS, 31       0
The release run (``--release -j 8``, own ``--out``)      12:24 to 13:53  SIGNOFF PASS, 31       0
Bench alone (``--only bench``, own ``--out``)            13:59 to 14:05  bench passed           0
=======================================================  ==============  =====================  ====

The counts are the groups passed. The release run is ``signoff run
signoff/bagley_dml_eco2.toml --release -j 8 --out
build/signoff/bagley_dml-eco2-release``, a run of its own on the same clone
and layout; ``make signoff``'s own run of release 1.3 is not a release run.

``make signoff`` ran unattended from start to end: no process was held and
no step was run by hand in its place. flow/signoff_queue.py built each
layout with its own checks and started its sign-off run once at most one
other run was going, 25 minutes had passed since the last start and 22 GB
were free. The start and end times of the runs are the queue's log lines;
the end of each layout's checks is the time of its last check's log. The
ECO's run waited 6 minutes for the spacing, the spares' run 51 minutes for
release 1.0's run to end, and the fix's run 6 minutes for the ECO's run to
end. No start waited for memory: the queue found 46.3, 35.4, 31.3 and 31.2 GB free at the
four starts.

The release run was started by a script that waited for the same rule: the
fix's own run started, at most one run going, 25 minutes since the last
start and 22 GB free. It started at 12:24:32, two seconds after the spares' run ended, with one
run going, 62 minutes after the last start and 31.5 GB free.

Memory. The queue sampled the memory in use every 10 s
(build/signoff/queue/memory.txt). The peak was 47.2 GB of 47.2 GB at 11:07:01. It came
while the ECO's run was in its DRC deck, the spares' run was in its first
20 minutes and the fix's layout and checks were being built at 8 threads.
That is the machine's whole memory. No process was reported killed, and
every run and check ended as listed, but the margin was none. The 22 GB rule
applies only at a start, so it does not bound what a layout build takes
later beside two runs. That is listed open below.

Other work on the machine. In the project's own checkout, at 3 threads and
without starting a flow or a sign-off run, the Liberty traces of
runs/eco-2.rst ("Hand-off views") ran from 08:52 to 08:59, during release
1.0's synthesis and placement: 28 sessions of the timer, one at a time, of
8 to 17 s each.
Nothing else ran. Nothing that the release commit builds from changed while
the runs went.

The four layouts are rebuilt
----------------------------

==========  ====================================================================  ==================
Layout      Final DEF digest in the clone                                         Same file as
==========  ====================================================================  ==================
1.0         ``dadba34c84645e02e821fe691b8c73e08954cdf918a11cad14e395b72d494295``  release 1.0's run
1.1 (ECO)   ``4fa2e7aa52266dcfea48de36cf05971f4a6f35bbfa6f8e2b790f8cc01b463e79``  release 1.1's run
1.2         ``1d71310dd2467cab86ef37572bff24b138d0946d9270946a6419e9f36323012f``  release 1.2's run
1.3         ``86d7183390d963e026e52335901307da0743ec0ce660248a4cf3b5237af9a34a``  runs/eco-2.rst
==========  ====================================================================  ==================

so every record of the four layouts holds for the clone's.

Release 1.0's sign-off run ended::

  SIGNOFF PASS bagley_dml: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the lock group passing (2 of 2), setup +0.267 ns and hold +0.104 ns,
DRC 0 (its deck ended 94 minutes after the start), and the bench at 46.0 s
beside the ECO's layout build. Its own checks passed: the floorplan check
on the placed and the final DEF (utilization 54.5% and 56.6%), clock trees
at ss and ff (0 misses), the routed stage (0 misses), equivalence in 33 s,
the four-state reset in six orders, scan shift and the pulse simulation at
ss and ff.

The ECO's sign-off run ended::

  SIGNOFF PASS bagley_dml-eco1: 31 passed; not applicable: rebuilt, levels, faults

with the lock group (1 of 1), the frozen group (6 of 6, 136 cells added and
562 nets rerouted) and the goals group (4 of 4) passing, setup +0.267 ns and
hold +0.104 ns, and the bench at 38.6 s. Its own checks passed: floorplan
check on the final DEF (56.6%), clock trees (0 misses), the routed stage (0
misses), equivalence with the patched RTL in 144 s, the four-state reset,
scan shift and the pulse simulation.

The spares' sign-off run ended::

  SIGNOFF PASS bagley_dml-spares: 31 passed; not applicable: rebuilt, levels, faults

with the lock group (1 of 1), the frozen group (8 of 8) and the goals group
(5 of 5) passing, setup +0.263 ns and hold +0.104 ns, and the bench at
48.9 s beside the fix's layout build and the ECO's run. Its own checks passed: floorplan check on the final DEF (57.9%), clock
trees (0 misses), the routed stage (0 misses), equivalence with the patched
RTL in 208 s, the spare plan check (104 islands, 1,768 cells, reach
violations 0) with each of its mutants failing, the four-state reset, scan
shift and the pulse simulation.

Release 1.3
-----------

The fix's own checks in ``make signoff`` all passed, with the figures of
runs/eco-2.rst:

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
Floorplan check, final DEF             PASS, utilization 57.9%, 18,548 scan flops in
                                       16 chains, 520 spare flops and clock gates
                                       left out of them
Clock trees, routed, ss and ff         PASS, 0 misses
Route check (5_eco_checks.txt)         PASS, 0 misses
Equivalence with the patched RTL       equal, exit 0 after 164 s
Changed paths against release 1.2      as in runs/eco-2.rst: u_ahb.state[0] setup at
(``eco2-paths``)                       ss +5.385 to +4.977 ns, u_regs.reg_rdata[8]
                                       +2.178 to +1.673 ns
Plan check with the used spares        PASS: 5 used, 17 pin moves on them, violations
                                       0; the three used-spare mutants fail (exit 1)
                                       and the four unreadable inputs stop it (exit 2)
GDS against release 1.2                PASS: 51 layers, 6 differ (mcon, met1, via,
(``eco2-gds-compare``)                 met2, via2, met3), 39 held the same; li1 the
                                       same geometry; each edited copy and the
                                       release pair fail on their layers
Four-state reset (patched RTL)         PASS, six orders
Scan shift, 16 chains                  PASS
Pulse simulation, routed, ss and ff    PASS
=====================================  ==============================================

The fix's sign-off run in ``make signoff`` ended::

  SIGNOFF PASS bagley_dml-eco2: 31 passed; not applicable: rebuilt, levels, faults

with the lock group (1 of 1), the frozen group (11 of 11: ports, pins, pin
order, outline, clock tree, placement, base layers and met4, via3, met5 and
via4 unchanged), the goals group (7 of 7: 0 cells added, removed, moved or
resized, 16 of at most 16 nets rerouted) and the record group (16 of 16)
passing. Setup was +0.263 ns and hold +0.104 ns, DRC 0 (the deck ended
88 minutes after the start), LVS clean, and the bench took 44.4 s beside the
spares' run. ``make signoff`` took 4 h 0 min of wall time, from 08:51:10 to
12:51:31, against the 4.5 hours aimed at. It exited 0.

signoff --release
-----------------

The release run judged the fix's layout with the release bars, under which
nothing may be open, and ended::

  SIGNOFF PASS bagley_dml-eco2: 31 passed; not applicable: rebuilt, levels, faults

Its report marks the run as a release and lists no group as not run. These
groups passed:

- lock (1 of 1);
- frozen (11 of 11), with ports, pins, pin order, outline, clock tree,
  placement, base layers and met4, via3, met5 and via4 unchanged;
- goals (7 of 7), with 0 cells added, removed, moved or resized and 16 of
  at most 16 nets rerouted;
- record, which compared the 16 figures with runs/signoff.csv's row for
  bagley_dml-eco2.

DRC is 0; its deck ended 89 minutes after the start. LVS is clean. The
bench took 46.2 s of RTL simulation. For its first 27 minutes the run was
beside the fix's own run in ``make signoff``, and it ran alone after that.
Summary lines of the report::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  bench        18 of 18 items passed, 768 s
  PASS  frozen       11 of 11 items passed, 1120 s
  PASS  drc          3 of 3 items passed, 5316 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_pairs_per_cycle=1 synth_cells=83156 ... power_mw=212.09 period_ns=8.888
    setup_slack_ns=0.26336 hold_slack_ns=0.10356 ...
  SIGNOFF PASS bagley_dml-eco2: 31 passed; not applicable: rebuilt, levels, faults

Figures of the release run beside release 1.2's release run
(runs/release-1.2.rst; ns, worst endpoint; setup the worst of setup,
recovery and output setup, hold the worst of hold, removal and output hold):

=======  ==============  ============  ============  ===========  ===========
Mode     Corner          Setup, 1.2    Setup, 1.3    Hold, 1.2    Hold, 1.3
=======  ==============  ============  ============  ===========  ===========
func     ss_100C_1v60    +0.263        +0.263        +0.332       +0.332
func     tt_025C_1v80    +2.351        +2.351        +0.169       +0.169
func     ff_n40C_1v95    +3.038        +3.038        +0.104       +0.104
shift    ss_100C_1v60    +2.204        +2.204        +0.457       +0.457
shift    tt_025C_1v80    +5.752        +5.752        +0.222       +0.222
shift    ff_n40C_1v95    +7.201        +7.201        +0.133       +0.133
capture  ss_100C_1v60    +0.263        +0.263        +0.457       +0.457
capture  tt_025C_1v80    +2.351        +2.351        +0.222       +0.222
capture  ff_n40C_1v95    +3.038        +3.038        +0.133       +0.133
=======  ==============  ============  ============  ===========  ===========

The worst endpoints do not lie on the fix's paths. Those paths' own slack
moved as runs/eco-2.rst gives, and they are still far from the worst
(u_ahb.state[0] setup +4.977 ns at ss).

The other figures are the same in both releases, except where noted:

- TNS is 0 everywhere.
- Static drop is 1.42% at ss, on the worse rail.
- DRC is 0, LVS is clean, and there is no antenna or router fault.
- Power in the workload is 212.09 mW in both (212.0858 in this clone's run of
  release 1.2 and 212.0865 in 1.3). Of it, 0.83 mW is leakage and 97.6 mW is in the macros, which is
  an estimate.
- The rate is 1.0 pairs per cycle.
- Coverage is 99.76% of lines and 99.71% of branches.
- Mutants: 96.7% and 100%.
- 92,605 final cells.
- Synthesis of the patched copy gives 83,156 cells, against 83,036 for
  release 1.2's, which carries release 1.1's patch alone.

Bench on an idle machine
------------------------

Once every sign-off run had ended, ``signoff run
signoff/bagley_dml_eco2.toml --only bench --out build/signoff/bench-idle``
ran in the clone from 13:59 to 14:05. Nothing else ran on the machine: the
load average was 0.03 at the start, and no flow, make or sign-off process
was going. All twelve runs passed, with 1.0 pairs per cycle, and they took
47.3 s of RTL simulation. The run is not a sign-off (``SIGNOFF PARTIAL``,
with only the bench group run).

The aim of under 40 s for all twelve runs is not met on an idle machine, so
it stays open. Inside whole sign-off runs beside other work, the bench
took from 36.6 s (runs/eco-2.rst) to 48.9 s; for release 1.3 it took 44.4 s
in ``make signoff``'s run of the fix and 46.2 s in the release run. An idle
machine does not bring it under 40 s. With release 1.3's rows,
the registers run takes 71 us more simulated time (runs/eco-2.rst).

CI
--

CI at the stop of commit fa7fc76 passed in 1,473 s, as the CI service
reported it. What else ran on the CI machine at the time is not known.
runs/eco-2.rst estimated about 1,670 s on an idle machine, and the 30-minute
bound holds in either case.

Open
----

- Memory. ``make signoff`` used the machine's whole 47.2 GB for a moment at
  11:07, with two sign-off runs going and the fix's layout checks running at
  8 threads. Nothing failed, but the queue's rule (22 GB free at a start)
  does not cover a layout build that starts after two runs are going. The
  rule was not changed in this release.
- Spare reach after the fix: nor2, aoi21 and mux2 are beyond 175 um for 3,
  7 and 9 AHB registers, since island 103's were used (the plan check's
  "Reach left" lines above).
- hrdata[2]'s second clock-to-output arc gains 2.7 ps on its fall, which
  none of its paths shows (runs/eco-2.rst, "Hand-off views").
- The spare area stays 2.25% of the placed cells against the 2% aimed at
  (runs/spares.rst).
- The hand-off views were not placed in a chip top, and shift and capture
  have no tt view, as for the earlier releases. Release 1.3's views were
  written and compared in the working copy (runs/eco-2.rst), not in the
  clone.
- The bench's twelve runs take 47.3 s on an idle machine, against the aim
  of under 40 s (see "Bench on an idle machine").
