Release 2.0, clock gating
=========================

Release 2.0 is a new layout of release 1.3's function with functional clock
gates in the RTL. The reason is release 1.3's power by unit (run record
"Power of release 1.3"): about 140 mW of its 212.09 mW follow core_clk
whatever the data does, and most of it reaches flops that work only in the
readout window (8% of a band) or only while the lane is disabled. This
record covers the first session of the release: the sources folded, the
gated RTL with its checks, and the first layouts of it. Release 2.0 is not
signed off yet, and its open items are listed at the end.

Sources
-------

Release 1.3's two patches are folded into rtl/, tb/ and the bridge unit
bench, so the bench equals the locked one of release 1.3 and ``signoff
lock`` passes (LOCK PASS, 3 of 3 files). A fresh clone of that commit ran
the CI target in 30 min 19 s on a machine shared with other work: layout to
the final netlist, its proof (equal, 40 s), and the sign-off groups lock,
design, bench (526 s), coverage and mutants. Release 1.3's layouts are now
built from its commit by ``make release-1.3-layouts``, which has not been
run yet.

Gated RTL
---------

The gates follow the specification ("Clock gating"): 279 instances of
``dml_clock_gate_scan`` in 16 groups. Synthesis (``make synth``, 6 threads)
gives 83,090 cells, 18,629 of them registers, and 281 clock gates (the 279
and the two controllers'). Its estimate meets the clock with 0.23 ns to
spare.

========================================  ==================================================================
Check                                     Result on the gated RTL
========================================  ==================================================================
Locked bench, 12 runs                     all pass (``signoff run ... --only lock,design,bench -j 6``,
                                          49 s of runs)
Review checks (``make -C tests/review``)  REVIEW PASS, copies_after_reset and disable_pass_11
Gated-flop list on the synthesized        GATE LIST PASS: 17,008 of 17,667 core_clk flops (96.3%) and 848
netlist                                   of 880 fs_clk flops gated, 0 of 82 hclk; every other flop named
                                          with its reason (tokens, valid lines, counters, the bridge)
Enable duty in the workload               DUTY PASS, all 279 gates within the specification's table
(``make -C tests/duty run``)
Unit benches (``make unit``)              bank, bridge, cordic, ingest, lane, lockstep, memory, out and
                                          unwrap pass, each in its own clone before integration
========================================  ==================================================================

The lockstep and lane benches run each gated unit beside release 1.3's
unit and compare every port in every cycle, data under its valid. Each was
seen to fail on planted faults (a token that lattice reads do not set; three
enable faults in the readout, the CORDIC and the output).

Proofs against release 1.3
--------------------------

Each gated unit was proved against release 1.3's unit with the gates read
as enables, scan_en held low and a reset of two or three ticks (the make
includes of tools/, one per group of units).

======================================================  ====  =======  ============================
Proof                                                   Exit  Wall     Verdict
======================================================  ====  =======  ============================
Bank slice, the macro wrapper as a box                  0     1 s      equivalent
Ingest                                                  0     10 s     equivalent
Accumulator, with the register file's stage and token   0     9 s      equivalent
Macro wrapper with a 32-word model of port 0            0     34 s     equivalent
Macro wrapper with the whole 512-word model             2     597 s    no answer (a miss)
Readout                                                 0     59 s     equivalent
Output FIFO                                             0     202 s    equivalent
CORDIC                                                  2     1,127 s  no answer (a miss)
Register file                                           0     66 s     equivalent
Register file with the unwrapper                        2     1,556 s  no answer (a miss)
Whole design, synthesized netlist against release       1     111 s    not equal at the macros'
1.3's RTL (``make equivalence-release-1.3``)                           clk0 pins
======================================================  ====  =======  ============================

The whole-design proof compares each macro as a box at its pins, so a gated
clk0 differs from release 1.3's free one by construction, and the checker
reads only library clock gates as enables, not a macro's clock pin. The
macro wrapper's own proof shows the gated clock equal in effect, with the
macro's model cut to 32 words. Two further differences are intended and
allowed by the interface: out_data and the unwrapper's data hold their last
value while out_valid is low, where release 1.3 follows the prefetch
register (the specification's output rules define out_data only while
out_valid is high). The units' proofs compare data under its valid for that
reason. The CORDIC and the unwrapper rest on their benches until a proof
decides them.

Clock tree with gates
---------------------

The tree builder balances only within each net that it is given. With the
gated nets given beside the taps' nets, a trial on release 1.3's placement
with 277 gates over 13,100 flops (in a scratch folder, not committed) spread
the core_clk latency from 2.8 to 5.6 ns at ss. The flow therefore makes each
gate a cell of the tree's last level. A gate is copied once for each cluster
of its registers of at most 16 within 100 um, at the cluster's centre, and
the registers that no gate clocks get leaf buffers (clkbuf_4) of the same
load. Under each of the trunk's 16 taps, the inputs of that last level are
then clustered by place onto clkbuf_8 and clkbuf_16 buffers, the same levels
under every tap, and the trunk drives up to four roots of each. The tree
builder then builds only the fs_clk and hclk trees. The trial's variants, by
the own clock-tree check on placement parasitics at ss (no derates):

=============================================  ==========  =========
Trial on release 1.3's placement               core_clk    skew
=============================================  ==========  =========
Gates' copies, tap trees by the tree builder   3.95-4.51   0.555
The same, 12 registers within 80 um            3.72-4.38   0.660
Tap trees by place, one root a tap             not run     -
Tap trees by place, up to four roots           3.69-4.37   0.678
Up to eight roots, 24 inputs a buffer          3.99-4.49   0.500
=============================================  ==========  =========

None meets the 4.0 ns limit. On the trial, the last level's inputs arrive
3.60 to 3.98 ns after the clock port with derates, and the gates take 0.27 to
0.63 ns more to their registers, so both the levels above the gates and the
gates themselves have to give back time. That is the next work on the tree. On the layouts below, the committed flow
also gives the tree builder each original gate's net (the setting
``FLOW_GATED_TREES=first``), and it put one clkbuf behind each of the 279
original gates but none behind their copies, a stage of about 0.3 ns on a
part of the gated registers only. The trials above ran without it
(``FLOW_GATED_TREES=none``), which is to be the flow's setting. On the fp
layout's placement, the tree without those buffers reaches 3.501 to 4.192
ns with 0.691 ns of skew at ss by the same check (a scratch folder, not
committed), against 3.621 to 4.427 and 0.806 ns with them: better, and
still over both limits.

First layouts of the gated RTL
------------------------------

Three layouts were built from the gated RTL in the working copy, each at 8
threads. The first kept release 1.3's density plan; the second, "fp" below,
plans the channel and ends at 59% and counts the spares at 3% of the cell
area; the third added a step that held each gated clock's registers on their
gate's clock during global placement.

==========================  ==============  ==============  ==============
Figure                      first           fp              held clocks
==========================  ==============  ==============  ==============
Worst placed window         65.9% (east     64.8%           66.2%
                            end, limit 65)  (channel)       (channel)
Spare islands, cells        116, 1,972      109, 1,853      -
Gate copies                 2,108           2,047           2,772
core_clk at ss, tree check  3.853-4.653     3.621-4.427     3.836-4.463
core_clk skew at ss         0.800           0.806           0.628
Setup after the tree (ss)   +0.130          +0.510          +0.292
Global route overflow       8 tracks        0 (second       77 tracks, the
                            (gap mouth)     pass)           west mouth
Routed: DRC, antennas       -               0, 0            -
Routed setup at ss          -               -1.365 ns, 2    -
                                            endpoints
Routed hold at ff           -               +0.102          -
==========================  ==============  ==============  ==============

.. image:: gated-routed.png
   :width: 100%

The fp layout (above, ``make route-picture`` from its final DEF) routes
with no router violation. Its two failing endpoints are
u_accum.near_acc_term[28] and [15], from u_accum.head_negate, over nets that
global routing's second pass rerouted long (1.3 and 2.3 ns of wire on two
buffers). The timing ECO read those nets open at its start and repaired
nothing, and the routed stage's check then found them. Both endpoints stand
in signoff/pending. The held-clocks step moved the registers of the west end
so that 767 nets had to cross 859 tracks at its mouth, and it was taken out.
The fp layout's settings are the committed ones.

Power of the fp layout
----------------------

``signoff run signoff/bagley_dml.toml --only power,ir -j 8`` on the fp
layout (run folder build/signoff/power-fp, 25 December 2026, 18:44 to 19:14
UTC, beside other work) passed both groups::

  PASS  power        5 of 5 items passed, 1576 s
  PASS  ir           2 of 2 items passed, 1780 s
  figures: power_mw=103.55

==========================  ===========  ============
Figure (mW, ss_100C_1v60)   Release 1.3  Release 2.0
                                         (fp layout)
==========================  ===========  ============
Total in the workload       212.09       103.55
Clock                       39.75        22.03
Sequential                  69.20        9.79
Combinational               5.58         5.38
Macros (with 60 mW fixed)   97.55        66.35
Leakage                     0.83         0.87
Static drop, worse rail     1.42%        0.71%
==========================  ===========  ============

The workload takes 103.55 mW against the goal of at most 160 mW and the
specification's estimate of about 106 mW. By cell, the 2,437 gate cells (the
279 gates and their copies) draw 7.95 mW and the 1,970 clock buffers 12.89
mW. The figure is from a layout that is not closed (two setup endpoints and
the clock tree miss), so it will move with the next layout. The current step
when the gated groups wake together is not estimated yet, and the power
table by unit (``make power-groups``) does not yet know the gated units'
names, so it stops on the first gate.

Routed netlist's proof
----------------------

The proof of the fp layout's final netlist against the RTL gave no answer
within its 900 s budget, with the gates as cells and their copies allowed
(879 s; 2,614 registers without a partner, the gates' copies among them),
and again with the gates read as enables (900 s).

The 2,614 are the 2,047 copies that the clock tree makes of the gates, the
545 registers of the 109 spare islands (four flip-flops and a gate each) and
22 bits of the RTL's registers that the netlist does not keep. Against the
RTL the registers are matched by behaviour, and the checker takes a copy as
a clone of its gate only where registers are paired one to one by name.
Naming the resets (four ticks) or letting one tick pass after power-up did
not help: both still ended without an answer after 486 s and 600 s. A copy
differs from its gate only by its clock pin's place in the tree and by
buffers on its enable and test enable, and layout keeps every register of
synthesis under its own name.

The proof of the routed netlist therefore runs in two steps: the
synthesized netlist against the RTL, as before, and the routed netlist
against the synthesized one, register by register, with each copy paired as
a clone of its gate. The tools' README ("Routed netlist") gives the job and
its verdict. Both runs were made on the netlists of c28f736 (the fp layout),
the RTL taken from a work tree of that commit, at 4 threads:

==============================  ==========================  ==========================
Figure                          Before, against the RTL     Through synthesis
==============================  ==========================  ==========================
Answer                          no answer (exit 2)          equal (exit 0)
Wall time                       879 s, budget 900 s         28 s, then 2 s
Registers paired                none one to one             18,910 by name, 2,047
                                                            copies as clones
Registers left without partner  2,614                       545, the spare cells
Points compared                 -                           41,039
==============================  ==========================  ==========================

Two planted faults were rejected (``make equivalence-faulty``). A register of
the AHB read data (u_ahb.hrdata[0]) fed from its neighbour's output in the
synthesized netlist gave not equal against the RTL (exit 1, 83 s). A copy of
u_accum.u_gate_bus_acc fed from u_accum.u_gate_bus_read's enable in the
routed netlist gave no answer (exit 2, 4 s), with the two bus_acc_term
registers behind that copy as the points that differ and the copy as the
suspect. The second step cannot answer not equal, because with copies the
registers do not pair one to one, and it proves a difference only with a
trace. Only an equal answer passes, so the fault still fails the target.

The new routed netlist of the head (with the tree's core_leaf buffers and
its hold_back delay buffers) has not been proved yet. The step through
synthesis needs the routed netlist to come from the synthesized netlist in
build/synth, as it does in CI.

Unit proofs after the ingest and accumulator mends
--------------------------------------------------

The ingest's FIFO reset (7418300) and the accumulator's band end (0de71fe)
changed both units after the proofs above, so the ingest and accumulator
proofs answered not equal against release 1.3's units (exit 1, at px_valid
and at accumulating). Release 1.3's sources now take the same two mends
from ``tests/equivalence/release_1_3_mends.patch`` before the reference is
written, in the unit proofs and in the whole-design proof, so that they
judge the gating alone. Runs on the head, at 4 threads:

======================================================  ====  =======  ============================
Proof                                                   Exit  Wall     Verdict
======================================================  ====  =======  ============================
Bank slice, the macro wrapper as a box                  0     1 s      equivalent
Ingest                                                  0     4 s      equivalent
Accumulator, with the register file's stage and token   0     16 s     equivalent
Macro wrapper with a 32-word model of port 0            0     10 s     equivalent
Synthesized netlist against the head's RTL              0     27 s     equivalent
Whole design, synthesized netlist against release       1     79 s     not equal at the macros'
1.3's RTL with the mends                                               clk0 pins, as before
======================================================  ====  =======  ============================

The 512-word macro wrapper, the readout, the output FIFO and the register
file were not run again, since the mends touch none of them.

The CORDIC and the register file with the unwrapper still give no answer.
Their gated stages hold their last word between valids, so each stage
equals release 1.3's only while its valid is set, and the checker has to
find that relation for every stage. The trials on the CORDIC, each with a
budget of 600 or 900 s:

=================================================  ====  =======  =====================================
Trial                                              Exit  Wall     Answer
=================================================  ====  =======  =====================================
As committed                                       2     388 s    no relation found in its share
Magnitude alone (phase tied to 0 on both sides)    2     273 s    no relation found, search ended
Phase alone (magnitude tied to 0)                  2     551 s    no relation found in its share
14 ticks unseen after power-up, no reset           2     316 s    no relation found
Release 1.3's side fed a word held between         2     590 s    no relation found in its share
valids, every stage open in reset
=================================================  ====  =======  =====================================

The last trial was meant to make every stage register equal to its partner
outright. It does not: the input register then equals release 1.3's only
through a multiplexer of two registers, and each later stage equals it only
if its input has not moved since the last valid, which is the same relation
again. The register file with the unwrapper and in_valid held low
(config_path_idle) gave no answer after 709 s of a 900 s budget with
registers without a reset fixed at power-up, against 738 s with them chosen
after the reset in the earlier session. Both blocks rest on the lane and
lockstep benches.

Open items
----------

- Two setup endpoints at the routed stage, -1.365 ns at ss (pending).
- The clock tree: core_clk insertion 4.427 ns and skew 0.806 ns at ss, over
  4.0 and 0.6 ns; the output gates clocked up to 0.51 ns ahead of the port
  registers' mean; the tree builder's buffer behind each original gate
  (pending).
- The proofs: the whole design against release 1.3 (not equal at the macros'
  clk0 pins by construction), and the CORDIC and the unwrapper against
  release 1.3 (no answer) (pending). The routed netlist is proved through
  the synthesized one on the fp layout, and not yet on the head's layout.
- Mutants: the group passes, with survivors that need better tests: the
  accumulator's skid register gate with its enable inverted, a bank's
  acc_hit stuck at 1 in the loop's address, another slice's read valid
  stuck at 1, a scan_en pin inverted at a gate, head_range[33] stuck at 0
  and a CORDIC adder bit (signoff run build/signoff/int-mut).
- On the fp layout's routed netlist, scan shift through all 16 chains passes
  (``make scan-sim``, 7 s), and the pulse simulation passes at ff and fails
  at ss: the fs controller's last pulse comes 19.409 ns after test_mode
  reaches its synchronizer, against two to three periods, because test_mode
  arrives there 10.6 ns after its pin (``make pulse-netlist``; pending).
- Sign-off's gatesim group (``signoff run ... --only gatesim -j 8``, 19:50
  to 20:38) ran the locked bench on the synthesized netlist and on the fp
  layout's final netlist: ``PASS gatesim 24 of 24 items passed, 2844 s``,
  48 of 48 runs on each netlist (12 tests from four start states each).
- Not run on release 2.0 yet: the whole sign-off run, the hand-off views and
  ``make release-1.3-layouts``.
- The fs reset tree stays in the west end by the placement step (one buffer
  over x 303 to 310 um at placement, against five buffers over 295 to 2,449
  um before, measured by ``make reset-path`` on today's RTL before gating);
  the Liberty model's fs_clk minimum period is not yet reported.
- The register file's gate enables are three levels deep, and the
  unwrapper's arrival gate takes in_valid over a long wire.
- CI ran the proof to its budget: a fresh clone of 61d630b ran ``.ci/run``
  in 32 min 10 s (the proof 849 s, undecided and listed), over the 30
  minutes that CI is held to. Its layout equals the fp layout's figures
  (-1.365 ns on the same two endpoints, listed). The proof through synthesis
  takes about 30 s on that layout, which should bring CI to about 19 minutes;
  a CI run has not been made since.
