Bagley-DML integration
======================

The chip places the lane twice, once per sensor head. Both instances are the
same hard block, ``bagley_dml``, 4969.38 x 1104.32 um on sky130hd with twelve
bank macros inside, and both use the same views. These notes give what the
chip's floorplan, grid, clock tree, reset and test logic need from the block.
Ports, registers and the rules of use are in the interface specification.

Unless a row or a sentence names another run, figures come from the whole
sign-off run on the layout of commit 26a64de (run record "Whole sign-off
run"), which ended SIGNOFF PASS with nothing open. Release 1.0 rebuilt the
same layout, byte for byte, from a clean checkout (run record "Release
1.0"). Pin places, the scan
chains and the grid's feed points are read from that layout's final DEF, its
chain list and the feed points of its drop analysis. Insertion delay comes
from the tree check on its final database (run record "Closure at the frozen
outline", section "Clock trees on the routed layout").

Release 1.1
-----------

Release 1.1 is an ECO of release 1.0's layout (run record "Release 1.1
ECO"). It changes registers only: a write clears BAND_COUNT, ABORT_COUNT or
STALL_COUNT, and ID reads version 2 (0x444C_020D), as the interface
specification gives for both releases. No port, pin, layer, clock entry,
grid feed point or scan chain changes, and no start cell moved: the ECO
added 136 cells beside the register file, at the east end of the channel,
and removed none. Every figure of these notes holds for release 1.1 within
the rounding shown, except these:

=====================================  ====================  ====================
Figure                                 Release 1.0           Release 1.1
=====================================  ====================  ====================
hclk insertion, ss (func, capture)     2.402 to 2.525 ns     2.405 to 2.528 ns
hclk insertion, ff (func, capture)     0.865 to 0.928 ns     0.866 to 0.929 ns
scan_clk to the hclk domain, ss        4.220 to 4.343 ns     4.222 to 4.346 ns
Hold, shift and capture, ff            +0.131 ns             +0.133 ns
Cells in the final layout              90,701                90,837
=====================================  ====================  ====================

Release 1.1's hand-off views come from the ECO's layout (``make
eco-handoff eco-handoff-check``, into build/eco1/handoff) and carry the same
names as release 1.0's. The LEF abstract is the same file as release 1.0's.
Read back against release 1.1's release run, each mode's worst slack under
its hand-off SDC lies within 1.6 ps of sign-off's, and the SDCs' hclk port
delays follow the 3 ps by which the hclk tree moved (run record "Release
1.1").

Release 1.2
-----------

Release 1.2 adds 1,768 spare cells to release 1.1's layout (run record
"Release 1.2 spare cells"), so that a later fix can be made in the metal
layers alone. They stand in 104 islands of 17 cells: two rows along the
channel, two columns in each end, islands in the macro gaps that hold
registers, and more at the register file, the AHB bridge, the output stage,
the ingest FIFO and the controllers (specification, "Spare cells"). Every
spare instance and tie net is named with the prefix ``spare_``. Island n
holds ``spare_iNNN_KIND_COPY`` (KIND one of nand2, nor2, aoi21, oai21, inv,
mux2, xor2, buf, flop, flop_enable, flop_reset, flop_set, clock_gate), the
tie cell ``spare_iNNN_tie`` (conb_1) and the tie net ``spare_iNNN_tie_lo``,
and the spare stage writes the place of each island into spare_islands.txt
(build/spares/flow).

For the chip's LVS, the spares are in the hand-off netlist and GDS like any
other cell. Every spare input, clock pins included, is on its island's tie
net, every spare output is open, and each tie cell's HI output is open. The
spare flops and clock gates are on no scan chain and on no clock tree, so a
fix that uses one must bring its clock from a leaf net of the tree.

No port, pin, layer, clock entry, grid feed point or scan chain changes, no
start cell moved, and the LEF abstract is the same file as release 1.1's.
The Liberty models have the same pins and arcs as release 1.1's, but the
router took up 1,924 nets around the islands, and the new tie nets and the
rerouted wires couple onto unchanged neighbours, so their values moved by
up to 5.0 ps (the fs_clk minimum period at ss, set by the fs reset chain's
recovery path, whose channel wires gained coupling; run record "Trace of
the models' largest move") and pin capacitances by up to 0.3 fF
(``flow/liberty_compare.py`` on both releases' views). These figures
of the notes change with release 1.2:

=====================================  ====================  ====================
Figure                                 Release 1.1           Release 1.2
=====================================  ====================  ====================
core_clk insertion, ss                 3.703 to 3.875 ns     3.705 to 3.877 ns
fs_clk insertion, ss                   1.971 to 2.020 ns     1.972 to 2.021 ns
hclk insertion, ss                     2.405 to 2.528 ns     2.405 to 2.529 ns
scan_clk to the fs domain, ss          4.491 to 4.539 ns     4.494 to 4.543 ns
Setup, func and capture, ss            +0.267 ns             +0.263 ns
Setup, shift, ss                       +2.209 ns             +2.204 ns
Cells in the final layout              90,837                92,605
=====================================  ====================  ====================

Release 1.2's hand-off views come from the spare layout (``make
spares-handoff spares-handoff-check``, into build/spares/handoff).

Release 1.3
-----------

Release 1.3 changes only the metal layers of release 1.2 (run record
"Release 1.3, byte and halfword reads"). The lane now answers byte reads at
any address and halfword reads with haddr[0] low with OKAY and the whole
word, so the master takes its byte lanes, and ID reads version 3. Writes
stay aligned words (interface specification, "Access rules"). The masks
that change are mcon, met1, via, met2, via2 and met3. Every base layer, li1,
met4, via3, met5 and via4 keep release 1.2's geometry, as does every cell.

Five spares of island 103 are now in use (``spare_i103_nor2_0``,
``nor2_1``, ``nand2_0``, ``aoi21_0`` and ``mux2_0``), and the tie cell
``eco47892`` left by release 1.1 has no load any more. In the hand-off
netlist the used spares drive nets named ``eco2_*``. No port, pin, clock
tree or scan chain changes, and the LEF abstract is release 1.2's. The
Liberty models change where the AHB inputs pass the new term: hwrite's setup
at ss grows by up to 1.67 ns, the hclk minimum period in func from 6.46 to
7.16 ns at ss (the core-up path through the new term) and core_rst_n's setup
in test mode by up to 1.13 ns, all far inside the 20 ns hclk. A few
clock-to-output arcs of hrdata move by up to 7 ps from coupling to the new
wires. The models must be delivered again. Release 1.3's hand-off views come
from its layout (``make eco2-handoff eco2-handoff-check``, into
build/eco2/handoff).

Two lanes
---------

One lane is placed as drawn (R0) and the other mirrored about the x axis
(MX), so that their south edges face each other. The lane as drawn therefore
stands north of the mirrored one. The south edge has no pin.
Between it and the south macro row lies a 5.44 um margin without rows, which
holds only the ties of the macros' unused port 1.

Mirroring about the x axis keeps east and west where they are. In both lanes
the frame-store interface and fs_clk are on the west edge and the depth
output is on the east edge. The north edge, with the AHB-Lite, clock, reset,
test and scan pins, faces away from the other lane, upward for the lane as
drawn and downward for the mirrored one.

==========  ===========  ======================  ==================================
Lane        Orientation  North-edge pins face    Block y is at chip y
==========  ===========  ======================  ==================================
As drawn    R0           north                   y0 + y
Mirrored    MX           south                   y0 + 1104.32 - y
==========  ===========  ======================  ==================================

Here y0 is the instance's lower edge in the chip. Both instances take one LEF
macro, one GDS cell, one netlist and one set of Liberty models and SPEF.
Mirroring changes no wire length, so every figure below holds for both lanes.
The spacing between the two south edges was not checked here, so the chip's
own DRC has to judge it.

Pins and routing
----------------

Pins are on three edges. The pin placer puts them within the stretches below
(x from the block's west edge), at least 20 um from a corner. North pins
stand only over the ends and the macro gaps, never over a macro, and the
north macros' top edges stand 0.98 um below the core's top. The last column
gives where the pins of each group landed in the final DEF. The DEF and the
LEF abstract give the exact places.

=====================  =====  ==========================================  ======================  ======================
Edge                   Layer  Ports                                       Stretch                 Pins in the final DEF
=====================  =====  ==========================================  ======================  ======================
West                   met3   ``fs_clk``, ``fs_rst_n``, ``fs_valid``,     whole edge              57, y = 477.70 to
                              ``fs_ready``, ``fs_data[47:0]``,                                    1082.90 um
                              ``fs_tag[4:0]``
East                   met3   ``out_valid``, ``out_ready``,               whole edge              34, y = 620.50 to
                              ``out_data[31:0]``                                                  740.18 um
North, east end        met2   ``hclk``, ``hresetn``, ``hsel``,            x = 4738.64 to          x = 4739.15 to
                              ``haddr``, ``htrans``, ``hwrite``,          4954.78 um              4947.99 um
                              ``hsize``, ``hwdata``, ``hready``,
                              ``hreadyout``, ``hresp``, ``hrdata``
North, middle gap      met2   ``core_clk``, ``core_rst_n``,               x = 2464.46 to          x = 2464.91 to
                              ``scan_clk``, ``scan_en``, ``test_mode``    2504.46 um              2478.71 um
North, ends and gaps   met2   ``scan_in[n]``, ``scan_out[n]``             over the opening        x = 159.39 to
                                                                          nearest each end of     4702.81 um
                                                                          chain n
South                  -      none                                        -                       -
East and west          met5   ``VDD``, ``VSS`` (strap ends)               see Power               see Power
=====================  =====  ==========================================  ======================  ======================

The AHB-Lite stretch starts 100 um east of the last north macro's east edge
(x = 4638.64 um) and ends 10 um short of the core's east edge, and the middle
stretch is 40 um wide about the middle of the 90.16 um gap. The LEF abstract
has the same 216 signal pins (34 east, 125 north and 57 west).

Every port that switches meets a buffer at its pin, a clkbuf_16 on each of
the four clocks, and sign-off's port buffer check passed. ``htrans[0]`` is
not read.

The block uses every metal layer, so the chip routes no signal over it.

=====  ===============================================  ==============================
Layer  Use in the block                                 Chip wires over the block
=====  ===============================================  ==============================
met1   signals, cell rails                              none
met2   signals, north pins                              none
met3   signals, clocks, east and west pins              none
met4   signals, clocks, straps north to south, the      none
       macros' rings
met5   straps east to west across the whole die         the grid only, joined at the
                                                        strap ends on the east and
                                                        west edges
=====  ===============================================  ==============================

Signals are routed on met1 to met4 and clock nets on met3 and met4. Sign-off
holds every signal and clock net to met4 and below, and its routing check
passed.

Power
-----

The chip feeds the block only at the two ends of its met5 straps, on the
east and west edges. Each strap is 1.6 um wide and runs the whole width of the
die, from x = 0 to 4969.38 um. The straps of each rail are 27 um apart, and
VDD and VSS alternate every 13.5 um. The lowest strap is a VSS strap 8.0 um
above the core's bottom edge. The chip should join its own grid to every
strap end on both edges, since that is how the drop was measured.

====  ======  ==============================================  ==========================
Rail  Straps  Centre lines (block y)                          Feed points
====  ======  ==============================================  ==========================
VDD   40      26.94 + 27 k um, k = 0 to 39 (up to 1079.94)    80, at x = 0.80 and
                                                              4968.58 um
VSS   41      13.44 + 27 k um, k = 0 to 40 (up to 1093.44)    82, at the same x
====  ======  ==============================================  ==========================

Sign-off's drop analysis takes exactly these 162 points as ideal sources and
draws the workload's power at ss_100C_1v60 in func mode. The abstract has a
1.6 um met5 pin square at each of them. Inside the block, met4 straps join
the cell rails to met5 over the channel, the ends and the macro gaps, and
over the macros only met5 conducts.

=========================================  ==========================  ==============================
Figure                                     Value                       Run
=========================================  ==========================  ==============================
Power in the workload, ss_100C_1v60        212.03 mW, 97.55 mW of it   sign-off run
                                           in the bank macros
                                           (estimate)
Current per rail                           about 133 mA on VDD and     212.03 mW over 1.60 V
                                           the same on VSS
Static drop, VDD                           1.389% (22.2 mV)            sign-off run
Static drop, VSS                           1.420% (22.7 mV)            sign-off run
Limit                                      3% per rail (48 mV)         the specification's
Left for the chip's grid                   1.61% on VDD (25.8 mV),     3% less the block's drop
                                           1.58% on VSS (25.3 mV)
=========================================  ==========================  ==============================

The worst drop on both rails is at leaf clock buffers in the channel, about
2.3 mm from the west edge and 2.7 mm from the east edge. The chip's grid may therefore
drop at most about 25 mV from the supply to the strap ends, at about 133 mA
per lane and 265 mA for both. The current is above the specification's
planning estimate of 88 mA, and the drop still holds. How the current
divides among the strap ends was not recorded.

Clocks
------

Each clock has one pin and a clkbuf_16 behind it. The core and fs clocks then
pass through their controllers (clock gate and test mux), and hclk through
its test mux. Insertion delay is counted from the block's clock pin to the
register clock pins, macro clock pins included.

============  ==================  ===================================================  ================================
Clock         Pin                 Path inside the block                                Registers
============  ==================  ===================================================  ================================
core_clk      north, middle gap   core controller near the middle gap, a               core domain, chains 0 to 13,
                                  trunk each way along the channel, local trees        the twelve macros' clk0
                                  under 16 taps
fs_clk        west                fs controller at the middle of its registers in      fs side of the ingest FIFO,
                                  the west end, one local tree                         chain 14
hclk          north, east end     hclk mux at the middle of its registers in the       AHB slave and the bridge's hclk
                                  east end, one local tree                             side, chain 15
scan_clk      north, middle gap   a tree to the three muxes, balanced against the      every scan flop, in shift only
                                  trees behind them
============  ==================  ===================================================  ================================

The specification limits insertion on core_clk and fs_clk to 4.0 ns and
skew to 0.6 ns in every domain and mode. The table gives the figures that the
chip top balances against. The tree check (``make check-clock-tree-routed``)
timed the final database once per corner, each on the SPEF that the layout
flow extracted at that corner, without the constraints' derates. Capture
gives the same figures as func.

=============  ========  ======  ======  =============================  =============================
Mode           Clock     Domain  Sinks   ss_100C_1v60, earliest to      ff_n40C_1v95, earliest to
                                         latest (skew), ns              latest (skew), ns
=============  ========  ======  ======  =============================  =============================
func, capture  core_clk  core    17,641  3.703 to 3.875 (0.172)         1.317 to 1.373 (0.056)
func, capture  fs_clk    fs      871     1.971 to 2.020 (0.049)         0.724 to 0.741 (0.017)
func, capture  hclk      hclk    82      2.402 to 2.525 (0.123)         0.865 to 0.928 (0.062)
shift          scan_clk  core    17,641  4.315 to 4.487 (0.172)         1.539 to 1.595 (0.056)
shift          scan_clk  fs      871     4.491 to 4.539 (0.049)         1.598 to 1.614 (0.017)
shift          scan_clk  hclk    82      4.220 to 4.343 (0.123)         1.512 to 1.574 (0.062)
=============  ========  ======  ======  =============================  =============================

The core sinks include the twelve macro clock pins. core_clk stays 0.125 ns
within the 4.0 ns limit at ss, and the worst skew is 0.172 ns. The limit
binds core_clk and fs_clk only. scan_clk reaches the same trees through its
own tree and the test muxes, so its figures are later. The typical corner was not
timed by the tree check.

The controllers' own nine registers on each of core_clk and fs_clk run on the
ungated clock in every mode, at 0.338 to 0.350 ns (core_clk) and 0.309 ns
(fs_clk) at ss, and 0.134 to 0.140 ns and 0.121 ns at ff. In shift the
functional clocks reach only those registers. In capture scan_clk reaches no
register.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the clock's mean arrival at the registers
behind the ports, not from the clock pin. At each corner the constraints take
as reference the register whose arrival lies nearest that corner's mean, and
the macros do not count in the mean. A chip register that talks to the lane
should therefore see its clock edge at the lane's mean arrival for that
clock, and it then has exactly the budgets below. The means are sign-off's,
in ns, without derates:

=====================  ===============  =======  =======  =======
Clock                  Port registers   ss       tt       ff
=====================  ===============  =======  =======  =======
core_clk (func)        113              3.878    2.137    1.393
fs_clk (func)          859              1.980    1.093    0.729
hclk (func)            80               2.604    1.484    0.965
scan_clk (shift)       1,052            4.560    2.529    1.640
=====================  ===============  =======  =======  =======

Capture has the func figures. Every port register lies within sign-off's
limit of its clock's mean at every corner, and the farthest is 0.071 ns off
on core_clk and 0.146 ns on scan_clk, both at ss. At ss the tree check
puts the port registers' mean at 3.783 ns on core_clk, 1.988 ns on fs_clk
and 2.518 ns on hclk. The two differ in the registers they count (85 against
113 on core_clk) and in extraction, since sign-off extracts the final DEF
itself. The hand-off SDCs give each corner's reference arrivals as numbers.

The table gives the outside delay of each port group in ns (input delay for
inputs, output delay for outputs). The minimum is 0.0 for every group in
every mode.

=============================================  ==========  ==================  ==================  ==========
Ports                                          Clock       func, in / out      capture, in / out   shift
=============================================  ==========  ==================  ==================  ==========
``fs_valid``, ``fs_data``, ``fs_tag``,         fs_clk      4.5 / 4.5           4.5 / 4.5           10.0
``fs_ready``
``out_ready``, ``out_valid``, ``out_data``     core_clk    4.4 / 3.2           4.4 / 3.2           10.0
AHB-Lite inputs (``hresetn`` included),        hclk        10.0 / 9.0          5.0 / 5.0           10.0
``hreadyout``, ``hresp``, ``hrdata``
``scan_in[0:13]``, ``scan_out[0:13]``          core_clk    2.222 / 2.222       2.222 / 2.222       10.0
``scan_in[14]``, ``scan_out[14]``              fs_clk      2.5 / 2.5           2.5 / 2.5           10.0
``scan_in[15]``, ``scan_out[15]``              hclk        5.0 / 5.0           5.0 / 5.0           10.0
=============================================  ==========  ==================  ==================  ==========

In shift every port is timed on scan_clk, a quarter of its 40 ns period each
way. ``core_rst_n`` and ``fs_rst_n`` have no port budget. They are
asynchronous, and the constraints bound each path from the pin to at most one
period of the receiving clock. ``scan_en`` and ``test_mode`` are held by case
analysis in every mode of the hand-off, so the tester's order below governs
them instead. Inside the block their paths are bounded in a timing mode of
its own (specification, "Clock domain crossings").

Resets
------

``core_rst_n`` and ``fs_rst_n`` are asserted asynchronously and released
through two-flop synchronizers in each domain that sees them. ``hresetn`` is
used as delivered, so the chip must release it on hclk within the AHB-Lite
input budget.

==============  ===================  ==========================================================
Reset           Minimum length       A reset of this domain alone
==============  ===================  ==========================================================
core_rst_n      8 core_clk cycles    Clears the core domain, registers to their reset values,
                                     the output FIFO (out_valid low) and both sides of the
                                     ingest FIFO (fs_ready low). AHB accesses get ERROR until
                                     the hclk side sees the core out of reset.
fs_rst_n        8 fs_clk cycles      Clears both sides of the ingest FIFO (fs_ready low) and
                                     aborts the band being accumulated. Registers keep their
                                     values.
hresetn         2 hclk cycles        Clears the AHB slave's transfer state and request. The
                                     register file keeps its values, and a bridge access in
                                     flight may still complete in the core domain.
==============  ===================  ==========================================================

The resets may be asserted in any order, may overlap and may be released in
any order. The four-state reset simulation (``make xprop``) releases them in
all six orders, and every bench run starts from all three at their minimum
length, released in an order and at phases that its seed picks. After
release, the slave takes a transfer in the first hclk cycle after hresetn.
The hclk side sees the core out of reset within 3 core_clk and 3 hclk cycles
after core_rst_n rises, and fs_ready rises within 4 cycles of the slower of fs_clk and
core_clk once both resets are high.

In test mode every reset synchronizer passes its pin straight through, so
the resets must stay high for the whole test session.

Test
----

The chip's test controller drives ``test_mode``, ``scan_en``, ``scan_clk``
and ``hclk`` in the tester's order of the interface specification ("Test mode
and the tester's order"). In short:

1. With scan_clk low, raise test_mode, with every reset held high. Wait four
   cycles of both core_clk and fs_clk.
2. With scan_clk and hclk low, raise scan_en, wait 40 ns, and shift with
   scan_clk.
3. For capture, stop scan_clk low, hold hclk low and lower scan_en. Hold it
   low for at least 80 ns. Each controller gives exactly two pulses of its
   functional clock, three to four functional cycles after scan_en falls.
   Pulse hclk for the hclk chain's capture and end with hclk low.
4. With scan_clk and hclk low, raise scan_en again, wait 40 ns, and shift
   out.
5. To leave, lower scan_en with scan_clk and hclk low, which captures once
   more, wait 80 ns and lower test_mode. The gates open again within four
   functional cycles.

scan_clk and hclk are low at every change of scan_en. After each change the
next scan_clk rise waits at least 40 ns and the next hclk rise at least 20 ns,
because scan_en reached the hclk mux's select up to 13 ns after the pin at ss
on an earlier routed layout (run record "Routing the timing-closed netlist").
That delay was not measured again on this layout, but the pulse simulation of
its routed netlist (``make pulse-netlist``) passed at ss and ff in this order.

Each lane has 16 chains of muxed scan flops, each within one clock domain.
The stitching splits the core_clk flops into 14 chains of equal count by
position, so their lengths differ by at most one. All chains shift on
scan_clk, and capture on the clock of their domain.

=======  ===========  ===============  =======================================
Chain    Capture      Flops            Pins
=======  ===========  ===============  =======================================
0        core_clk     1,257            ``scan_in[0]``, ``scan_out[0]``
1 to 13  core_clk     1,258 each       ``scan_in[n]``, ``scan_out[n]``
14       fs_clk       859              ``scan_in[14]``, ``scan_out[14]``
15       hclk         78               ``scan_in[15]``, ``scan_out[15]``
=======  ===========  ===============  =======================================

The lengths are those of the chain list that stitching wrote for the
sign-off layout. They add up to 18,548, the count of flops that the scan swap
made into scan flops. A load of the longest chain takes 1,258 scan_clk
cycles, 50.3 us at 40 ns. The scan shift simulation (``make scan-sim``) read
the same list and passed on all 16 chains of the routed netlist.

Not scanned:

- the twelve bank macros, for which the block has no memory test logic,
- the two clock controllers, nine flops each with their own reset and test
  pin synchronizers, on the ungated functional clocks,
- the four reset synchronizers at the top level,
- both stages of every other two-flop synchronizer (the ingest FIFO's
  pointers and its reset qualifier, the bridge's request and acknowledge).

These are 52 flops (18, 8 and 26), the count that the scan swap of the
sign-off layout kept plain beside 18,548 swapped. The controllers' two
clock-gate cells are not scanned either.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/handoff``.
They were written for the sign-off layout, and ``make handoff-check`` read
every one of them back (run record "Hand-off views and their read-back",
which gives the slack beside sign-off's at each mode and corner).

==================  ==============================================  ==============================
View                File                                            Mode and corner
==================  ==============================================  ==============================
Liberty model       ``bagley_dml_func_ss_100C_1v60.lib``            func, ss, maximum RC
Liberty model       ``bagley_dml_func_tt_025C_1v80.lib``            func, tt, nominal RC
Liberty model       ``bagley_dml_func_ff_n40C_1v95.lib``            func, ff, minimum RC
Liberty model       ``bagley_dml_shift_ss_100C_1v60.lib``           shift, ss, maximum RC
Liberty model       ``bagley_dml_shift_ff_n40C_1v95.lib``           shift, ff, minimum RC
Liberty model       ``bagley_dml_capture_ss_100C_1v60.lib``         capture, ss, maximum RC
Liberty model       ``bagley_dml_capture_ff_n40C_1v95.lib``         capture, ff, minimum RC
SDC                 ``bagley_dml_MODE_CORNER.sdc``                  func, shift and capture, each
                                                                    at ss and at ff (six files)
LEF abstract        ``bagley_dml.lef``                              every mode
Netlist             ``bagley_dml.v``                                every mode, chains stitched
SPEF                ``bagley_dml_slow.spef``,                       ss (maximum RC), ff (minimum
                    ``bagley_dml_fast.spef``                        RC)
GDS                 ``bagley_dml.gds``                              -
==================  ==============================================  ==============================

Each Liberty model is written in a session of its own, from its mode's
constraints without the port drivers, on parasitics extracted at its
corner. Each SDC stands alone and names no other file. It holds its mode's
constraints with the port delays resolved at its corner, since the clock
arrivals that the budgets count from differ by about 2.5 ns between ss and
ff. The abstract is 4969.38 x 1104.32 um with 216 signal pins and 162 supply
pin squares, one at each strap end. It blocks every layer up to met4 over
the whole die and, on met5, the strap bodies between the squares. The GDS is
the one that sign-off's DRC and LVS judged, with the pin shapes copied to the
drawing datatype so that the chip's wires join them.

The Liberty writer warned for each of the seven models that it leaves out
exceptions given with -to or -through. These include the crossings' and the
resets' max-delay bounds, so the models can be tighter than the block on
those arcs. The models were loaded and their pins compared, but their arcs
were not timed against the flat block.

The bank macro has a typical view only, which every corner takes with a 10%
derate each way. These figures rest on it and are estimates:

- setup and hold on the paths into and out of the macros, above all the
  half-cycle read capture, in every mode and at every corner,
- the macros' arcs inside each Liberty model and the SPEF-based timing of
  the netlist,
- the macros' share of the power (97.55 mW of 212.03 mW) and so the rail
  currents and the static drop,
- the load of the macros' clock pins in the insertion figures.

From release 1.1
~~~~~~~~~~~~~~~~

From release 1.1 the hand-off also holds the views that time the tt model,
and the models' reset arcs are written differently. The figures below were
measured on the layout of release 1.0 (run records "Hand-off views and their
read-back", section "From release 1.1: the typical corner", and "Hand-off
model arcs against the flat netlist").

==================  ==============================================  ==============================
View                File                                            Mode and corner
==================  ==============================================  ==============================
SDC                 ``bagley_dml_func_tt_025C_1v80.sdc``            func, tt
SPEF                ``bagley_dml_typical.spef``                     tt (nominal RC)
==================  ==============================================  ==============================

The tt SDC with the netlist and the typical SPEF gives +2.3518 ns of setup
slack and +0.1688 ns of hold slack in func, against sign-off's +2.3513 ns
and +0.1692 ns. Shift and capture have no tt model or SDC.

Each model was also timed in a wrapper, whose ports go straight to the
model's pins, against the flat netlist on its SPEF, both under the hand-off
SDC of the model's mode and corner (``make handoff-arcs``). The table gives,
for each model, the most optimistic arc and the most pessimistic one, in ps
(model slack less flat slack).

==========  ==========  ================================  ===========  ================================
Model       Most        Arc                               Most         Arc
            optimistic                                    pessimistic
==========  ==========  ================================  ===========  ================================
func ss     +0.8        ``hwrite`` hold                   -54.2        ``core_rst_n`` setup, fs_clk
func tt     +0.4        ``fs_data[20]`` setup             -40.7        ``fs_valid`` setup
func ff     +0.3        ``scan_out[12]`` output min       -33.7        ``fs_valid`` setup
shift ss    +7.3        ``fs_data[20]`` setup, scan_clk   -62.3        ``core_rst_n`` setup, core_clk
shift ff    +2.1        ``scan_out[12]`` output min       -31.9        ``fs_valid`` setup
capture ss  +0.8        ``hwrite`` hold                   -49.3        ``core_rst_n`` setup, fs_clk
capture ff  +0.3        ``scan_out[12]`` output min       -33.7        ``fs_valid`` setup
==========  ==========  ================================  ===========  ================================

The one arc kind beyond 5 ps of optimism is the inputs' setup against
scan_clk in shift at ss, 5.8 to 7.3 ps (2.5 ps for ``fs_valid``). The
scan_clk pin carries a 0.097 pF net to the root of its tree, which a
Liberty pin can only hold as one capacitance, so a driver at the chip top
reaches the pin a few ps later in the model than in the block. At shift ff
the same arcs are at most 2.0 ps optimistic.

The constraints bound ``core_rst_n`` and ``fs_rst_n`` to each receiving
clock with ``set_max_delay -ignore_clock_latency``, which the model writer
leaves out. Their setup arcs are therefore written with ideal clocks and
hold the data path and the endpoint's setup or recovery check alone. Under
such a bound they are 2 to 62 ps pessimistic. Under an ordinary clocked
check at the chip top, which was not run here, they would count none of the
block's insertion delay and so be pessimistic by it. The 1.0 models wrote
these arcs with the insertion delay as credit and were up to 4.1 ns
optimistic under the bounds. Their hold arcs still hold the insertion delay,
and every hand-off SDC makes those paths false for hold.

Not checked
-----------

These items were not checked on the sign-off layout, and the chip team
should judge them in its own flow.

=================================================  ==========================================
Item                                               State
=================================================  ==========================================
Spacing of the two lanes' south edges              not checked, for the chip's DRC to judge
Division of the current among the strap ends       not recorded, only the drop per rail
Timing at tt in a chip top                         release 1.0: the tt model without an SDC
                                                   or SPEF at tt; from 1.1: func at tt read
                                                   back on its SDC and SPEF, not in a chip top
Liberty arcs against the flat block                release 1.0: models loaded, arcs not timed
                                                   against it; from 1.1: timed in a wrapper,
                                                   inputs against scan_clk at shift ss up to
                                                   7.3 ps optimistic
Liberty arcs under a chip top's own constraints    not run
Abstract placed and routed to in a chip top        not done
scan_en delay to the hclk mux on this layout       not measured, the pulse simulation passed
=================================================  ==========================================
