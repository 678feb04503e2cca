First routed layout
===================

These runs took the placed NCAND 13 database of runs/placement.rst (97,115
cells) through the clock trees, global routing, detailed routing, the timing
ECO, fill and the GDS merge. The RTL and the placement scripts are those of
that record. The last run is the one described here (``make cts check-clock-tree
route check-route final gds route-picture``, 6 threads, 10.5 minutes on a
machine shared with other runs). Slack in the tables is the flow's own, on placement estimates at the
tree, global routes at global routing, and per-corner extraction (the kit's
max rules at ss, min at ff) after detailed routing.

.. image:: route-first.png
   :width: 100%

The picture is ``make route-picture`` of the last run (build/flow/routed.png).

Clock trees
-----------

The first tree put a binary trunk of four clkbuf_16 levels under the
controller's mux and let the tree builder make one tree under each of its 16
taps. core_clk insertion came to 4.008 ns at ss, over the 4.0 ns limit. Its
latest path had nine cells: 0.87 ns in the controller (port, gate, mux), 1.84
ns in the trunk and 1.30 ns in the tap's tree. Two of the trunk's stages drove
short wires (312 and 156 um), and each tap buffer only repeated the trunk into
the root buffer that the tree builder placed at the centre of its registers.

A trunk of three levels with 8 taps moved nothing (4.008 ns, the deeper tap
trees took what the trunk saved). The final trunk has one clkbuf_16 each way
to the quarter points and then a spine of about 1.1 mm to the taps, and the
tap buffers are taken out once the trees are built, so the trunk drives the
trees' roots. That is seven cells from the port to a register.

=================================  ===========  ==========  ========
Trunk                              core_clk     earliest    skew
                                   insertion
=================================  ===========  ==========  ========
Binary, four levels                4.008 ns     3.630 ns    0.378 ns
Three levels, 8 taps               4.008 ns     3.560 ns    0.448 ns
Spine below the quarter points     3.899 ns     3.539 ns    0.360 ns
Same, tap buffers taken out        3.543 ns     3.302 ns    0.241 ns
Final (gaps emptied, port          3.670 ns     3.463 ns    0.207 ns
buffers)
=================================  ===========  ==========  ========

All figures are at ss with placement estimates and no derates, from
``make check-clock-tree``. On the extracted final database before the last
fixes, core_clk read 3.411 to 3.735 ns (skew 0.324 ns) at ss, and the port
registers sat within 0.13 ns of the mean arrival on every clock.

Global routing
--------------

With the tree and repair in place (setup +0.278 ns on placement estimates),
the first global route read func core_clk setup at -6.97 ns and overflowed
by 6,174 tracks with the stock-like layer deratings of 0.3 to 0.1. The worst
paths ran through nets of 0.5 to 0.6 pF between cells about 150 um apart::

  0.509  3.845  2.737  8.211 ^ load_slew168230/X (sky130_fd_sc_hd__buf_2)
  0.521  2.221  1.626 16.378 ^ _104971_/X (sky130_fd_sc_hd__a22o_4)

Their guides went out of a macro gap to the south margin and back through the
next gap. The gaps are 30 um wide, met4 there is half taken by the straps,
and placement had put about 2,100 cells in them (its 20% cap). In the gcells
of a gap met2 was used 15 of 15 and met4 11 of 11, so the nets of the gap
cells found no way out through the mouth. Dropping the derating to 0 removed
the overflow but not the detours (-7.06 ns). Moving only the cells of the
last 60 um of each gap changed nothing (-8.1 ns), and dumping all gap cells at
the channel edge overflowed the channel (550 tracks).

The clock tree stage now spreads the cells out of the gaps (2% left) with an
incremental timing-driven placement before the trees, and the repair after
the tree takes up what the spreading cost. Global routing runs with no layer
derating and a count of rounds, and routes again as a whole when repair and
diodes leave overflow after the incremental update.

===================================  =========  ===========  ==========
Global route (func core_clk, ss)     Overflow   Setup        Failing
===================================  =========  ===========  ==========
Derating 0.3 to 0.1, after repair    6,056      -4.666 ns    270
No derating, after repair            83         -5.214 ns    152
Gaps emptied, before repair          0          -1.005 ns    87
Gaps emptied, after repair           0          -0.188 ns    9
===================================  =========  ===========  ==========

Detailed routing and ECO
------------------------

Detailed routing took 92 s and ended with 0 violations (16,054 in the first
pass) and 0 antenna violations. The first routed run left six endpoints at
-0.141 ns (func core_clk, ss), which the ECO stage closed at +0.042 ns by
adding 182 cells and routing 479 nets again. In the last run the route came
out at +0.042 ns, and the ECO, which also repairs the scan_en network on
extracted parasitics, added 147 cells and routed 407 nets again.

Two ECO rounds were tried, so that the repeaters of the router's antenna cure
would be repaired too. On a route with the trunk at twice the width the second
round lost 0.36 ns (-0.168 ns after routing, -0.528 ns after two rounds, and
-0.474 ns after one), on a long u_accum net that the repair and the antenna
cure had strung through five buffers. That trunk and the second round were
dropped, and the last run is the single round on the spaced trunk.

========  ========  ===========  ===========  ================
Mode      Check     core_clk     fs_clk       hclk / scan_clk
========  ========  ===========  ===========  ================
func      ss setup  +0.040       +2.102       +4.960
func      ff hold   +0.118       +0.171       +0.159
capture   ss setup  +0.040       +1.859       +9.960
capture   ff hold   +0.122       +0.171       +0.159
shift     ss setup  +6.237       +4.169       +16.392
shift     ff hold   +0.165       +0.172       +0.122
========  ========  ===========  ===========  ================

Slack here is the flow's own after the ECO (ns). The routed stage's check
(``make check-route``) passes: no endpoint without constraint, no name that
matches nothing, no illegal macro, no supply pin on no net, no net without
wire, 0 router and 0 antenna violations, no negative slack. The final
database holds 105,946 cells without taps, fill and decap, with 73,364 decap
and 38,728 fill cells. The GDS merge took about 70 s.

Sign-off's slack and electrical groups
--------------------------------------

``signoff run signoff/bagley_dml.toml --only slack,electrical`` on the first
routed layout passed slack in every mode and corner (setup +0.079 ns, hold
+0.112 ns) and failed electrical::

  fail slew/func/ss_100C_1v60: 902 pins over; worst u_occ_fs.u_scan_sync.stage_first$_DFF_PP0_/D 2.423 ns
  fail port_buffers: 10 ports meet logic with no buffer or pad between: core_clk, core_rst_n, fs_clk, ...

Case analysis holds scan_en in every mode, so no repair had seen its tree, and
the fs controller, which the tree stage moves to the west end, hangs on the
port's net. The tree stage now repairs the scan_en network in a mode of its
own without case analysis, the ECO stage does it again on extracted
parasitics, and every input that switches gets a buffer at its pin (a
clkbuf_16 on the clocks). The tree check measures the slew on the whole
scan_en network since then, and failed on the old database (2.301 ns at the
same pin).

On the last layout the same run (323 s) passes slack in all 72 items, with
setup +0.0086 ns and hold +0.109 ns, and passes the port buffers and every
capacitance and fanout item. Electrical still fails on 29 pins over the slew
limit at ss, none of them in the scan_en network::

  fail slew/func/ss_100C_1v60: 29 pins over; worst load_slew209200/A 0.7196 ns (at most 0.5), antload3/A 0.718 ns (at most 0.5)

They are repeaters that the router's antenna cure adds after the ECO's
repair (antload3 is one), and the far roots of the two core_clk spines, which
read up to 0.536 ns on the flow's own extraction. A wider trunk and a second
ECO round, tried against them, lost setup (see above).


What was not run or not met
---------------------------

- Electrical fails on the 29 slew pins above; they are the next work.
- Setup at sign-off is +0.0086 ns against +0.040 ns in the flow, so the
  margin is thin.
- The whole sign-off run, and with it DRC, LVS, antennas, IR drop and the
  clock and port-skew checks of sign-off, was not run.
- The hand-off views (``make views``) were written from the last layout.
  The Liberty models leave out the crossings' set_max_delay exceptions, as the
  writer warns, and were not read back into a top.
- The insertion limit is held without derates. With the 5% late derate the
  last tree would read about 3.85 ns on placement estimates.
- The equivalence of the routed netlist and the scan shift simulation on it
  were not run here.
