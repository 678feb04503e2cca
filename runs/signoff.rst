Whole sign-off run
==================

``signoff run signoff/bagley_dml.toml --record`` on the layout of commit
c8cf57b (synthesis, ``make cts check-clock-tree route check-route final
gds`` at 8 threads) took 41 minutes and ended::

  SIGNOFF PASS bagley_dml: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv holds the 14 recorded figures, which the command wrote.
Two earlier whole runs are described in runs/route-closure.rst: the first
failed electrical (outputs without port buffers), ir (stale feed points) and
gatesim (a bench check across a shift), and the second was stopped on loops
at the new output buffers.

Lines from report.json
----------------------

::

  slack  setup/func/ss_100C_1v60    0.3857 ns, u_unwrap.cand[0].u_cand.weight[11] to
                                    u_unwrap.cand[0].u_cand.u_residual_heap.level[4].heap[65]
  slack  hold/func/ff_n40C_1v95     0.1134 ns
  clocks port_skew/func/ss_100C_1v60/core_clk  0.10125 ns (at most 0.5), 0 of 113 port registers over
  clocks slew/func/tt_025C_1v80     140.8 ps (at most 150)
  ir     drop/VDD                   1.4222 % (at most 3), 22.8 mV at clkbuf_0_core_trunk_013_clock
  ir     drop/VSS                   1.4161 % (at most 3), 22.7 mV
  drc    deck                       ran 236 KLayout rules, 0 violations
  lvs    top/bagley_dml             compared 234775 instances, 100994 nets and 218 ports; 0 opens, 0 shorts
  equiv  (6 of 6)                   compared only with scan_en = 0
  mutants                           96.7% of drawn mutants caught, 100% in control logic
  coverage                          99.76% of lines, 99.70% of branches

Slack by mode and corner (ns, worst endpoint):

=======  ==============  =======  ======
Mode     Corner          Setup    Hold
=======  ==============  =======  ======
func     ss_100C_1v60    +0.386   +0.371
func     tt_025C_1v80    +2.392   +0.183
func     ff_n40C_1v95    +3.019   +0.113
shift    ss_100C_1v60    +4.152   +0.461
shift    ff_n40C_1v95    +7.347   +0.115
capture  ss_100C_1v60    +0.386   +0.461
capture  ff_n40C_1v95    +3.019   +0.115
=======  ==============  =======  ======

Other figures of the run: 83,097 synthesized cells, 91,086 cells in the
final layout (88,117 at placement), cell area 1,100,002 um2 in a core of
5,477,433 um2 with 3,414,462 um2 of macros (53.3% of the core less
macros), 212 mW in the workload (97.6 mW of it in the macros, an estimate, since
the macro has only a typical view), and 21.1 s of
RTL simulation for the twelve bench runs.

The project's own checks on the same layout, run by hand beside it:
``make check-floorplan`` (PASS on the placed DEF), ``make check-clock-tree``
(0 misses; core_clk 3.593 to 3.724 ns at ss, skew 0.131 ns), ``make
check-route`` (PASS, 0 misses), ``make equivalence`` (equal, 28 s),
``make scan-sim`` (16 chains, PASS), ``make pulse-netlist`` (PASS at ss and
ff) and ``make xprop`` (6 runs, PASS). ``make handoff`` was not run on this
layout.

Open
----

The design is routed at a die of 4993.76 x 1109.76 um, 2.6% more area
than the 55% rule gives at freeze (4929.77 x 1095.50 um), listed in
signoff/pending. The limits do not hold the outline yet.
