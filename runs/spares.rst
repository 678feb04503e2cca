Release 1.2 spare cells
=======================

Release 1.2 adds islands of spare cells to release 1.1's routed layout, so
that a fix found after the base layers are made can be wired in the metal
layers alone. It changes no function, port, pin, clock tree, scan chain or
start cell. The spare stage (``flow/spares.tcl``) runs on release 1.1's
final database: decap and fill leave, every start cell is locked, the
islands of the spare plan (specification, "Spare cells") go to free sites
around grid points found from the floorplan's regions and the registers'
places, they are legalized with every other cell locked, and the tie nets
are routed by incremental global and detailed routing with the router's
antenna repair, which also took up 1,924 nets beside the islands (see
"Rerouted nets"). The final stage then puts decap and fill back and writes
the views. No timing repair runs. Everything below was run at 8 threads in
the working copy, on the layout that commit 632841c builds (its spare stage is
that of commit 4f2203a). The release run from a fresh clone has not been
made yet.

.. image:: spares.png
   :width: 100%

The picture (``make spares-picture``) shows the whole layout with the spare
cells highlighted: two rows of islands along the channel, two columns in
each end, islands in the macro gaps that hold registers, and the extra
islands at the east and west ends.

Release 1.0's and 1.1's layouts are rebuilt
-------------------------------------------

From an empty build folder, ``make eco-final spares-final`` rebuilt release 1.0's final
DEF (``dadba34c84645e02...``) and release 1.1's (``4fa2e7aa52266dcf...``),
the digests of their release runs, then the spare stage, whose final DEF has
the digest ``1d71310dd2467cab86ef37572bff24b138d0946d9270946a6419e9f36323012f``. CI's run of commit 632841c in a fresh clone gave the
same three digests, so the spare stage repeats exactly at 8 threads.

The plan's figures
------------------

==================================================  ============================
Figure                                              Value
==================================================  ============================
Island                                              16 spares and a conb_1,
                                                    246.49 um2
Reach, every register to a spare of each kind       175 um, Manhattan, cell
                                                    centres
Grid, west end / channel / east end                 2 x 8 / 24 x 2 / 2 x 8
Pitch, west end / channel / east end (um)           162.8 x 136.7 / 179.5 x
                                                    129.7 / 163.1 x 136.7
Gap islands (registers out of the grid's reach)     8
Islands at the likeliest places of a fix            7
Islands added for the reach after legalization      9 (55 registers missed a
                                                    kind)
Islands moved beside a full window                  3, by 55 to 98 um
Islands, spares, ties, cells                        104, 1,664, 104, 1,768
Spare area                                          25,635 um2, 2.25% of
                                                    1,136,999 um2
Stage time                                          95 s (final stage 82 s)
==================================================  ============================

The seven centroid islands stand at the register file (643 registers,
channel at x = 4219 um), the AHB bridge (163), the output stage (1,941),
the unwrapper's valid line (28) at the east end, the ingest FIFO (985) and
the fs controller (14) at the west end, and the core controller (14) in the
north macro gap at x = 2493 um.

A first stage laid the grid out for the full reach (20 columns in the
channel, 6 rows in each end, 79 islands, 1,343 cells, 1.7%). Its plan check
found 272 registers beyond 175 um of some kind, by up to 45 um, because an
island's 17 cells are legalized up to 64 um from its point. The grid now
allows 20 um for that spread, islands are laid out 16 um wide, and the stage
measures the reach after legalization and adds an island for the registers
that still miss a kind. That stage first moved the east end's islands 15 um
into the next window, and that window rose 2.2 points by cell centres, so
islands moved out of a full window now stand 30 um inside the next one.

The plan check (``make spares-plan-check``, ``flow/spare_check.py``)
passed on the final DEF in 3 s::

  Check: mix: 104 islands of 16 spares in 13 kinds and one sky130_fd_sc_hd__conb_1, violations 0
  Check: prefix: 1768 cells and 104 tie nets carry spare_, violations 0
  Check: reach: 18602 registers, violations 0
  Check: ties: 4576 spare inputs on their island's tie net at the plan's level, 1664 spare outputs open, 104 tie nets
  Check: scan: 0 spares among the 18548 cells in 16 chains of .../chains.txt, 0 nets that join a spare pin to a non-spare cell

The worst distance of a kind is 174.2 um (flop_set, from a read register of
bank 1_2) and the best-served kind, the inverter, has 153.1 um. Each of its
four mutants failed it for its own reason: island spare_i008 left out (the
only island within reach for 917 register and kind pairs), an input taken off
its tie net, a spare flop's scan input put on chain 0, and a spare renamed
without the prefix.

Window densities
----------------

The stage gives the density of each window of the floorplan check that took
a spare, by cell centres, fill and decap aside (``spare_windows.txt``). Every
one of the 179 windows rose by at most 6.3 points, and those of the channel
and the ends by 1.3 to 2.0 points on average.

==========  =======  ===============  ==============  ==========
Region      Windows  Worst before     Worst after     Most rise
==========  =======  ===============  ==============  ==========
West end    43       68.9%            73.0%           4.1
Channel     88       69.3%            72.1%           5.2
East end    42       74.5%            75.3%           6.3
Macro gaps  6        6.0%             8.4%            3.6
==========  =======  ===============  ==============  ==========

The densest windows after the stage::

  window  region    box (um)                         before  after
  186     east_end  4638.6 999.5 4720.2 1098.9       74.5%   75.3%
  20      west_end  86.0 900.1 167.4 999.5           68.9%   73.0%
  163     channel   4149.1 594.9 4247.0 681.4        68.4%   72.1%
  208     east_end  4801.7 999.5 4883.2 1098.9       66.7%   71.9%
  166     channel   4247.0 594.9 4344.9 681.4        69.3%   69.8%

Window 186 is the east end's densest (74.3% in the floorplan check). The
grid's island, the AHB bridge's and one added for the reach would have
stood in it; they moved 91, 55 and 98 um to stand beside it, and the cells
that spread into it raised it 0.8 points. Window 20 holds the ingest FIFO's
island beside a grid island. The floorplan check on the final DEF (sliding
windows, all cells) gave these worst windows:

============  ============  ============
Region        Release 1.1   Release 1.2
============  ============  ============
West end      68.7%         72.6%
Channel       70.4%         71.6%
East end      74.3%         74.3%
Utilization   56.6%         57.9%
============  ============  ============

The router started from 3,018 violations in its first pass and left 0 after
five more; check_antennas found none.

Frozen group
------------

``signoff run signoff/bagley_dml_spares.toml`` compares the spare layout's
final DEF with release 1.1's (``[frozen]`` start build/eco1/flow/final.def)
and keeps ports, pins, pin order, outline, clock trees, placement and
logic. It passed 8 of 8::

  cells_added 1768, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2028
  note: clock_tree: frozen.except allows 520 changes
  note: logic: frozen.except allows 416 changes

Without an exception the clock_tree item printed every spare flop and clock
gate as an added register and the logic item every spare flop (a run on the
first stage's layout: 395 and 316, with nothing else). So ``except`` lists
``spare_*`` alone, with the reason that spare registers are added with tied
clocks, and no name of the list went unmatched.
The netlist is not kept, because the spares add cells and tie connections,
and neither are the base layers, because the islands are new cells in free
sites and fill and decap are placed again around them. The metal layers
are not kept either, since the tie nets are new wires. The goals group
passed with 0 of at most 0 cells moved, 0 of at most 0 removed, and 1,768 of
at most 1,768 added, the plan's count of spare and tie cells.

Rerouted nets
-------------

For a metal-only fix every rerouted net is a mask change, so each ECO's
rerouted nets were traced with ``flow/rerouted_nets.py``, which compares the
regular wiring of every net of two DEFs and sorts the nets that differ by
cause: a pin added or removed (pin), a new net (new), changed wiring within
20 um of a new cell or of such a net (near), a cell from antenna repair
(antenna), and the rest (far). The script's totals equal the frozen group's
nets_rerouted for release 1.1 (562), for the first spare stage (1,796) and
for the final one (2,028), so that figure counts new nets too. For release
1.1 and the first spare stage, the pass that changed each net was found by
running the stage again with a DEF written after every step.

==========  ============  ============
Class       1.0 to 1.1    1.1 to 1.2
==========  ============  ============
pin         124           0
new         135           104
near        301           1,924
antenna     1             0
far         1             0
Total       562           2,028
==========  ============  ============

Release 1.2. The spare stage touches no existing pin, and its incremental
global routing added only the tie nets. In the first spare stage, traced
pass by pass, every rerouted existing net came from the first detailed
routing: the spare cells' met1 pins and obstructions landed under met1 wires
that had passed over fill and decap, the router's first pass found 2,375
shorts and spacing violations, and it tore up and rerouted the nets
involved, 42 of them up to 54 um from the crowded island i018. On the final
spare layout the router's first pass found 3,018 violations and left 0
after five more. Of its 1,924 rerouted nets, 1,605 have changed wiring over
a spare cell and 319 within 20 um of one, none lies farther away, and
antenna repair added no cell.

Release 1.1. The netlist step stripped the wires of the 128 nets whose pins
changed and made the new ones, and the first detailed routing changed 564
nets, the 301 near ones among them. The far net, ``net39834``, is the select
of the fs controller's test-mode mux. The netlist step moved that gate's
inputs and so deleted the net's wires, and when its input was put back the
router drew the net again, with three segments fewer and two new. The
antenna cell at x = 1903 um (antload1, a buf_1 with its output open) is on
``net30966``, the data net of ``u_accum.head_d[6]``, which the ECO's
detailed routing never touched. The ECO's antenna repair checks the whole
design at a ratio margin of 30%, where release 1.0 was closed by the
router's own antenna cure at no margin. That net stood at 93.4% of its met4
side-area limit, and 27 nets of release 1.0 stand between 70 and 100% of a
limit. The repair cured it with the load cell and put jumpers on three nets
in the changed area. Release 1.1's record says that the ECO's routing had
rerouted the net, which the trace shows is not so.

Fewer rerouted nets would need the detailed router to route the new nets
alone, antenna repair held to the touched nets, and spare cells placed
before routing or only on sites with no met1 wire above. None of these was
run.

Targets before and after
------------------------

Release 1.1 is its own whole run (runs/release-1.1.rst) and the tree
check on its final DEF rerun here. Release 1.2 is ``signoff run
signoff/bagley_dml_spares.toml --record`` on the spare layout (final DEF
``1d71310d...``), which ended SIGNOFF PASS with 30 groups passed in 91
minutes beside other runs, with the own checks of ``make spares-checks`` on
the same layout. Slack is in ns, setup the worst of setup, recovery and
output setup, hold the worst of hold, removal and output hold.

==================================  ====================  ====================
Target                              Release 1.1           Release 1.2
==================================  ====================  ====================
Setup func ss / tt / ff             +0.267 +2.351 +3.038  +0.263 +2.351 +3.038
Hold func ss / tt / ff              +0.332 +0.169 +0.104  +0.332 +0.169 +0.104
Setup shift ss / tt / ff            +2.209 +5.755 +7.203  +2.204 +5.752 +7.201
Hold shift ss / tt / ff             +0.457 +0.221 +0.133  +0.457 +0.222 +0.133
Setup capture ss / tt / ff          +0.267 +2.351 +3.038  +0.263 +2.351 +3.038
Hold capture ss / tt / ff           +0.457 +0.221 +0.133  +0.457 +0.222 +0.133
core_clk insertion, skew (ss)       3.703-3.875, 0.172    3.705-3.877, 0.172
core_clk insertion, skew (ff)       1.317-1.373, 0.056    1.318-1.374, 0.056
fs_clk insertion, skew (ss)         1.971-2.020, 0.049    1.972-2.021, 0.049
hclk insertion, skew (ss)           2.405-2.528, 0.124    2.405-2.529, 0.124
hclk insertion, skew (ff)           0.866-0.929, 0.063    0.866-0.929, 0.063
scan_clk insertion (ss), shift      4.222-4.539           4.224-4.543
Port skew core_clk (ss)             0.0709                0.0713
Clock slew (tt)                     136.85 ps             136.88 ps
IR drop VDD / VSS (ss)              1.389% / 1.420%       1.390% / 1.421%
Leakage in the workload (tt)        -                     0.831 mW
Power in the workload               212.04 mW             212.09 mW
DRC                                 0 (236 rules)         0 (236 rules)
LVS                                 clean, 227,906 inst.  clean, 227,787 inst.
Antennas, router violations         0, 0                  0, 0
Die                                 5,487,786 um2         5,487,786 um2
Final cells                         90,837                92,605
Synthesized cells                   83,036                83,036
==================================  ====================  ====================

The worst setup endpoint moved by 4 ps in func and capture and by 5 ps in
shift (the recovery of fs_rst_n), and no worst figure by more. The
insertion delays moved by 1 to 4 ps because 76 clock nets and 66 nets of
the scan_en tree are among the rerouted ones. The LVS instance count falls
because fewer, larger fill and decap cells fit round the islands. Release
1.1's records hold no leakage figure, so only the total can be compared:
it is 0.05 mW higher with the spares.


Hand-off views of release 1.2
-----------------------------

``make spares-handoff`` wrote release 1.2's views into build/spares/handoff,
the same set as release 1.1's, and ``make eco-handoff`` wrote release 1.1's
again beside them. The GDS, the netlist and the SPEFs hold the spares and
differ, as they must. The LEF abstract is the same file as release 1.1's.
The seven Liberty models are not: ``flow/liberty_compare.py`` finds the same
216 pins and the same arcs in each pair, with values moved by the rerouted
nets. Largest differences, release 1.2 less release 1.1:

=======  ==============  ==========================================  =========  ===========
Mode     Corner          Largest timing difference                   ps         Capacitance
=======  ==============  ==========================================  =========  ===========
func     ss_100C_1v60    fs_clk minimum period                       5.0        0.2 fF
func     tt_025C_1v80    fs_clk minimum period                       2.6        0.3 fF
func     ff_n40C_1v95    fs_clk minimum period                       1.4        0.3 fF
shift    ss_100C_1v60    fs_ready from scan_clk, clock to output     4.8        0.2 fF
shift    ff_n40C_1v95    fs_rst_n setup to fs_clk                    1.3        0.3 fF
capture  ss_100C_1v60    fs_rst_n setup to fs_clk                    4.8        0.2 fF
capture  ff_n40C_1v95    fs_rst_n setup to fs_clk                    1.3        0.3 fF
=======  ==============  ==========================================  =========  ===========

The largest moves are in the fs domain, whose logic lies at the west end,
where the ingest FIFO's island stands beside a grid island (window 20
above). That is the likely cause; the paths were not traced. The
comparison fails at its default tolerance of 1 ps, so the models must be
delivered again with the layout. ``make spares-handoff-check`` read every
view back against the working copy's sign-off run of the spare layout::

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

The model arcs against the flat netlist keep release 1.0's pattern (run record
"Hand-off model arcs against the flat netlist"), for example func ss setup +0.6 and -54.2 ps, and shift ss
setup +7.3 ps (the listed scan_clk gap) and -62.7 ps.

Trace of the models' largest move
---------------------------------

The likely cause named above does not hold. ``make spares-liberty-trace``
(commit 0157eb4, in the working copy, on the two final DEFs above and the
hand-off views of this record) reads the func model's worst fs_clk path at
ss as the model's writer reads it, once on each release, pairs the two
paths stage by stage and follows every load that moved into the SPEF's
coupling capacitances. The fs_clk minimum period of the func ss model is set
by the recovery path from the fs reset synchronizer's last stage
(``u_occ_fs.u_reset_sync.u_sync.stage_last``, at x = 130 um) to the reset
pin of ``u_occ_fs.u_scan_sync.stage_last`` beside it. Its data side is the
fs reset's buffer chain, 38 buffers and the test mux, which runs east to
x = 1,048 um and back in 8.1 ns at ss. Its slack fell from +1.28770 to
+1.28268 ns, by 5.02 ps, which is the model's move from 8.71598 to
8.72100 ns. Of that, 5.04 ps lies on the data side, 0.03 ps on the clock
paths and 0.01 ps in the check. None of the path's nets, data or clock, is
among the stage's 2,028 rerouted nets.

The data side slowed because four of its nets, whose wiring is unchanged,
gained load: net43836 0.76 fF, net43647 0.31 fF, net43855 0.29 fF and
net43854 0.24 fF (of 30 to 62 fF each). They run at y = 666 to 675 um
between x = 585 and 1,048 um, in the channel between the two rows of banks,
past the channel's spare islands 19, 21 and 23 (their ties at x = 585, 765
and 941 um). In the SPEF the added load is coupling: to the new tie nets
of islands 19 and 23 (0.14 to 0.25 fF each), and to data nets that the
router rerouted beside islands 19, 21 and 23 (up to 0.76 fF), less coupling
lost to neighbours whose share those moved wires took. The drivers of the
four nets slowed by 0.5 to 1.3 ps, and the next stages by 0.3 to 0.9 ps
through the slower slews. So neither the spare stage's rerouted clock nets
nor its nets at the west end cause the move: the path's stages at the west
end (x up to 320 um, near the ingest FIFO's island and grid islands 5 to
67 um away) moved by 0.15 ps or less. The cause is coupling from the spare
stage's new tie nets and rerouted data nets in the channel onto unchanged
wires of the fs reset chain. The other large moves of the table above
(shift ss fs_ready clock to output, capture ss fs_rst_n setup, 4.8 ps each)
were not traced. ``flow/liberty_trace.py`` stops with exit 2 on a report
line that it cannot read and on a report cut short before the slack, and
with exit 1 on two paths that pass other points; each was seen on an
altered copy of release 1.2's report.

Own checks on the spare layout
------------------------------

``make spares-checks`` on the final spare layout, in 10.7 minutes:

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
Floorplan check, final DEF             PASS, utilization 57.9%, 18,548 scan flops in
                                       16 chains, 520 spare flops and clock gates
                                       left out
Clock trees, routed, each corner       PASS (table above); scan_en tree of 18,548
                                       enables, 416 spare enables left out, tied low
Route check (5_eco_checks.txt)         PASS, 0 misses
Equivalence with the patched RTL       EQUIVALENT, 180 s
Spare plan check and its mutants       PASS, and each of four mutants fails
Four-state reset (patched RTL)         PASS, six orders
Scan shift, 16 chains                  PASS
Pulse simulation, routed, ss and ff    PASS
=====================================  ==============================================

The plan check found the first stage's reach miss, which none of the other
checks looks for: the reach of 175 um held for the islands' points but not
for their legalized cells.

CI (``.ci/run`` in a fresh clone with an empty HOME and a bare PATH) passed
in 2,504 s at commit dc42fe1, with a sign-off run and other work beside it,
over CI's 30 minutes. The bench groups and the early check now run beside
the layout, and the three proofs side by side. At commit 5ec0033 CI passed
in 1,648 s (27.5 minutes) on an otherwise idle machine, with the same three
final DEF digests as above. Limiting the bench groups and the early check
to seven cores (commit e6f382f) slowed CI to 1,834 s, over 30 minutes, and
was reverted. The margin under CI's 30 minutes is small on this machine.

Not checked, and weaknesses
---------------------------

- The spare stage rerouted 1,924 existing nets around the new cells, which
  is more than a metal-only change to base layers would touch; the spares
  themselves change the base layers by design.
- The reach is measured between cell centres and assumes a Manhattan
  detour. A fix's real wire depends on the congestion near the island, and
  no congestion map of the spare stage's global routes was read.
- Dynamic drop, which the lost decap (742,984 to 717,010 um2) would raise,
  is not analysed.
- The spare area is 2.25% of the placed cells, a little over the 2% aimed
  at (specification, "Spare cells").
