Power of the gated design, development layout
=============================================

This is the power of a development layout of the head at commit 23c1b04
(gated RTL, the clock tree with its roots on the trunk's line and the
hold-back delay buffers). It is not release 2.0's layout, and the layout is
not closed. It was built in one working copy at 4 threads with ``make synth
place cts route final gds FLOW_THREADS=4 SYNTH_THREADS=4`` on 26 December
2026.

The head's layout does not route as committed. At global routing the repair
on the global routes added 2,792 cells, and the second global route still
left 7 gcell edges congested, so the router stopped the stage. For this
record we ran the stage once more from the same clock tree database in a
scratch copy of the stage script (not committed) that allows congestion in
both global routes and keeps the database despite the overflow. The route
then had 17 tracks of overflow, and detailed routing, the timing ECO and the
final stage ran as committed.

==========================================  ==============================
Figure of the layout                        Value
==========================================  ==============================
Global route overflow after repair          17 tracks (congestion allowed)
Router violations, antennas                 0, 0
Setup at ss, func core_clk, after the ECO   -2.326 ns, 65 endpoints
Hold at ff, func core_clk                   +0.097 ns
Functional gates and copies                 279 and 2,168
Decap and fill cells                        71,152 and 37,331
==========================================  ==============================

``signoff run signoff/bagley_dml.toml --only power --out
build/signoff/power -j 4`` ran on this layout from 05:34 to 05:52 UTC and
passed its group (5 of 5 items, 1,026 s). As for release 1.3, the workload
test ran on the final netlist (three bands, 627 us) and every instance was
summed at ss_100C_1v60 in mode func:

.. code-block:: text

   PASS  power        5 of 5 items passed, 1026 s
   figures: power_mw=103.77
   clock_power_mw 22.10, sequential_power_mw 9.88, combinational_power_mw 5.42,
   macro_power_mw 66.36, leakage_power_mw 0.87

The workload takes 103.77 mW against release 1.3's 212.09 mW and the goal of
at most 160 mW.

Where the power goes
--------------------

``make power-groups REPORT_DIR=build/signoff/power`` now places every
instance of the gated design. A functional gate (``u_*.u_gate_*.u_cell``, an
sdlclkp) and its copies (``_copy_N``) stay in the unit whose RTL holds the
gate and have a column of their own. The unwrapper's gates follow its stages
(``reference_group`` and the tail's gates with the tail). The leaf buffers
(``core_leaf_*``), the trunk, the tap trees and the clock delay buffers
(``*_hold_back``) are the clock tree, and so are the clock ports' buffers.
The other port buffers have a row, and so do the hold buffers that repair put
between a test pin and its port buffer. The controllers' own gates stay with
the controllers' clock cells, as in release 1.3. The script still exits 1 on
any instance that it cannot place, and now also when a cell named as a gate
is no sdlclkp, when a copy's gate is missing, when a delay buffer does not
drive its gate's clock pin, when a leaf buffer, gate or delay buffer carries
no clock in the run, or when a port buffer does not reach its port. The test
folder shows each of these failing (``make -C tests/power_groups run``).

The clock pins' power now follows each flop's own clock cycles in the
workload, which the run's activity file gives per pin, at the median energy
a cycle of its cell's flops whose output never switched. That energy is the
same as in release 1.3 (sdfxtp_1 30.51 fJ, sdfrtp_1 37.66 fJ, sedfxtp_1
35.87 fJ). Powers are in mW.

=========================================  ===========  ===========  =========
Unit                                       Release 1.3  Development  Of it,
                                                        layout       gates
=========================================  ===========  ===========  =========
ingest                                            4.88         1.80       0.34
accumulator                                       2.74         2.86       0.74
bank slices (12)                                  6.69         3.25       0.77
bank macros (12)                                 97.61        66.41       0.00
readout                                           0.96         0.49       0.05
CORDICs (3)                                       6.46         2.37       0.93
unwrapper head                                    3.10         1.15       0.52
candidate array                                  36.04         8.53       3.91
unwrapper tail and reference line                 2.80         0.95       0.32
output                                            7.98         0.96       0.74
AHB bridge                                        0.48         0.48       0.00
register file                                     2.50         0.64       0.12
clock controllers and reset synchronizers         0.16         0.15       0.00
port buffers                                         -         0.15       0.00
clock tree                                       39.67        13.55       0.00
spare, unloaded, fill, decap, tap, diodes         0.01         0.01       0.00
Total                                           212.09       103.77       8.44
=========================================  ===========  ===========  =========

Release 1.3's leaf buffers (30.37 mW) stood in its clock tree row, while the
gates and copies that now make the tree's last level stand in their units.
Only the accumulator draws more than before, because its head gates are open
in 99.4% of the cycles. The 13 candidates draw 0.60 to 0.75 mW each.

The same power by kind:

=========================================  ======  =====  ======  =====
Share                                      1.3 mW  1.3 %  2.0 mW  2.0 %
=========================================  ======  =====  ======  =====
Clock tree                                  39.74   18.7   13.62   13.1
Clock gates and copies                          -      -    8.44    8.1
Register clock pins (core_clk)              62.97   29.7    7.20    6.9
Other flop power                             5.93    2.8    2.39    2.3
Macro clk0                                  37.34   17.6    6.15    5.9
Macro allowance                             60.00   28.3   60.00   57.8
Combinational logic                          5.28    2.5    5.11    4.9
Leakage                                      0.83    0.4    0.87    0.8
Total                                      212.09  100.0  103.77  100.0
=========================================  ======  =====  ======  =====

Other flop power is the flops' internal and switching power less the core_clk
clock pins, so it holds the fs_clk and hclk flops' pins as well. Of the clock
tree, the 240 tap tree buffers draw 10.11 mW, the 144 leaf buffers 1.50 mW,
the 6 trunk buffers 0.75 mW and the 4 delay buffers 0.02 mW. The gates pass
8.4% of their clock's cycles on average.

Saving against the specification
--------------------------------

The specification ("Clock gating") expects 115.9 mW of saving, of which the
gates' own pins, copies and tree take back about 10 mW, so about 106 mW in the
workload. We measure 103.77 mW, a saving of 108.32 mW:

==================================  ============  ========
Part                                Expected mW   Measured
==================================  ============  ========
Macro clocks                                31.1      31.2
Flops' clock pins and leaf level            84.8      81.9
Gates and their nets, cost              about 10       8.4
Data, logic and leakage                        -       3.7
Net saving                             about 106     108.3
==================================  ============  ========

The flops' row is release 1.3's clock tree and core_clk pins (102.71 mW)
less the tree and pins left (20.82 mW). The gates themselves cost 1.6 mW less
than expected, and the flops' clocks saved 2.9 mW less.

Current step when the gates open
--------------------------------

At the start of a band the gates open together. We estimate the change in
supply current between an idle lane, with every gate closed and no data
moving, and full activity, with every gate open on every edge of its clock.
The script splits each instance of the run's power table by what the gates
control:

- Cells of the clock tree above the gates, the ungated flops' clock pins, the
  macro allowance and leakage draw the same in both states.
- A gated flop's clock pin takes its cell's idle energy on every cycle when
  open, and nothing when closed.
- A gate's internal energy a cycle is fitted against the share of cycles it
  passed over all gates. Its output net's switching is scaled from that share
  to every cycle, or taken per sink for the gates that stayed closed.
- A gated macro's clk0 power is scaled from its edges in the workload to
  every edge.
- Each unit's flop data and logic power is scaled by the share of cycles its
  flops were clocked, so the data moves on every cycle as on the cycles when
  it moved in the workload.

By the run's groups at ss_100C_1v60 and 1.60 V:

=============  ========  =======  =======  =======  =======
Group          Workload  Idle mW  Open mW  Step mW  Step mA
=============  ========  =======  =======  =======  =======
clock             22.06    19.55    50.28    30.72    19.20
sequential         9.58     2.93    83.75    80.82    50.51
combinational      5.11     0.00    43.56    43.56    27.23
macro             66.15    60.00    97.63    37.63    23.52
leakage            0.87     0.87     0.87     0.00     0.00
Total            103.77    83.35   276.09   192.74   120.46
=============  ========  =======  =======  =======  =======

The groups are the run's less their leakage. The step is 192.7 mW, or
120.5 mA. As a check, release 1.3, whose clocks never stop, drew 212.09 mW
in the same workload, 128.7 mW (80.5 mA) above the idle figure. The open
figure is higher because it also puts the readout side's data and logic on
every cycle and all twelve macros on every edge.

``make decap-droop DROOP_STEP_MA=120.46`` counts the decap cells of the final
DEF and takes each cell's capacitance as the gate oxide of its two devices.
The drawn W and L come from the kit's cell netlist and the oxide from the ss
models' toxe (4.299 nm for nfet_01v8 and 4.384 nm for pfet_01v8_hvt, with the
models' epsrox of 3.9), which gives 8.03 and 7.88 fF per um2 of gate:

==========  ======  ========  ========  =====  ======  =======
Cell        Count   Area um2  Gate um2     fF  fF/um2  Total nF
==========  ======  ========  ========  =====  ======  =======
decap_3     10,847     3.754     0.838   6.65    1.77    0.072
decap_4     12,871     5.005     1.491  11.83    2.36    0.152
decap_6      9,431     7.507     2.797  22.20    2.96    0.209
decap_8     13,415    10.010     4.104  32.57    3.25    0.437
decap_12    24,588    15.014     6.717  53.30    3.55    1.311
Total       71,152   679,385                     3.21    2.181
==========  ======  ========  ========  =====  ======  =======

If the decap alone supplied the step for one core period, the rail would
droop by dV = I t / C = 120.46 mA x 8.888 ns / 2.181 nF = 491 mV, which is
31% of the supply. The decap alone holds 80 mV (5%) for only 1.45 ns of the
step. The assumptions are a step that comes at once and lasts one period,
and the decap cells as the only charge. The idle cells' own capacitance, the
wells, the grid, the macros and the package are not counted, and the gate
capacitance is taken in full inversion without overlap or fringe. At tt the
thinner oxide would give about 4% more. So the step must come from the grid
and the chip's supply within a cycle, or be spread over several cycles. In a
real band the accumulator side opens first and the readout side only in
pass 11, so the step at a band's start is smaller than this bound.

Commands and run folder
-----------------------

The layout is in ``build/flow`` and the run in ``build/signoff/power`` of the
working copy. The table, the step and the decap come from:

.. code-block:: text

   make power-groups REPORT_DIR=build/signoff/power
   make decap-droop DROOP_STEP_MA=120.46

Not checked
-----------

- The layout is a development layout with congestion allowed at global
  routing and a setup miss of 2.326 ns. Its clock tree was not checked, and
  the figure will move with the next layout. Only the power group of
  sign-off ran.
- The activity comes from a simulation without cell delays, so glitch power
  is not included, and the macro power is only its view's clock figure and
  the 5 mW allowance.
- The step is a bound from the workload's averages and was not simulated.
  No dynamic drop analysis ran, and the static drop (the ir group) was not
  run on this layout.
- The decap capacitance is the drawn gate oxide alone, and the package and
  the chip's grid beyond the lane are not modelled.
