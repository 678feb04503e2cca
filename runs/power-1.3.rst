Power of release 1.3
====================

Release 1.3 (commit fa7fc76) is the lane at NCAND 13 with release 1.2's
spares and the metal-only fix of byte and halfword reads. Its power was
taken from the release run, ``signoff run signoff/bagley_dml_eco2.toml
--release -j 8`` on 25 December 2026 from 12:24 to 13:53 UTC, which ended
SIGNOFF PASS. The power group ran the workload test on the final netlist
(three bands, 627 us) and summed every instance at ss_100C_1v60 in mode func:

.. code-block:: text

   total  pass  212.1 mW on the run test=workload, mode func, corner ss_100C_1v60
   power_mw 212.08652651060322
   clock_power_mw 39.75320217659828
   sequential_power_mw 69.20128954626392
   combinational_power_mw 5.57911624742643
   macro_power_mw 97.55291854031388

Where the power goes
--------------------

``make power-groups REPORT_DIR=<run folder>`` runs ``flow/power_groups.py``,
which reads the run's ``power/instances.tsv`` (internal, switching and
leakage power of each instance), the clock and register groups of
``power/clocks.log``, the run's netlist ``layout/final.v`` and the macro
allowance ``power.macro_mw`` of the sign-off limits (5 mW for each bank
macro, unchanged since the release). Flops carry their unit in their names.
Synthesis flattened the logic, so a cell without a hierarchical name takes
the unit that most of its loads belong to, or failing that of its drivers.
Cells on a clock net, and cells named clkbuf, clkinv or clknet, make up the
clock tree. Cell type is not used for this, because the repair steps placed
clkbuf and clkinv cells on data nets as well. The script exits 1 when a line
of the table cannot be read, when an instance has no unit, when the rows miss
the report's total, one of its kind figures or the internal, switching and
leakage figures by more than 0.005 mW, or when the flops traced to a clock
differ from the run's own count. The test folder ``tests/power_groups``
shows each of these failing on a small run folder (``make -C
tests/power_groups run``).

The columns are the instances table's: clock tree is the internal and
switching power of cells that drive a clock, flop internal and flop
switching are those of registers, logic is the rest, and macro is the bank
macro's Liberty power with the 5 mW allowance added. Leakage of every kind
has a column of its own. Powers are in mW.

=========================================  ======  =====  ==========  =========  ========  =====  =====  =======  ======
Unit                                        Cells  Flops  Clock tree  Flop int.  Flop sw.  Logic  Macro  Leakage   Total
=========================================  ======  =====  ==========  =========  ========  =====  =====  =======  ======
ingest                                       2331    985        0.00       3.88      0.06   0.92   0.00     0.02    4.88
accumulator                                  1191    412        0.00       1.61      0.31   0.82   0.00     0.01    2.74
u_bank_0_0                                    401    106        0.00       0.41      0.04   0.25   0.00     0.00    0.70
u_bank_0_0 macro                               21      0        0.00       0.00      0.00   0.01   8.11     0.02    8.14
u_bank_0_1                                    356    106        0.00       0.41      0.02   0.07   0.00     0.00    0.50
u_bank_0_1 macro                                4      0        0.00       0.00      0.00   0.00   8.11     0.02    8.13
u_bank_0_2                                    322    106        0.00       0.41      0.04   0.07   0.00     0.00    0.52
u_bank_0_2 macro                               16      0        0.00       0.00      0.00   0.01   8.11     0.02    8.14
u_bank_0_3                                    317    106        0.00       0.41      0.02   0.05   0.00     0.00    0.48
u_bank_0_3 macro                                2      0        0.00       0.00      0.00   0.00   8.11     0.02    8.13
u_bank_1_0                                    379    106        0.00       0.41      0.02   0.16   0.00     0.00    0.60
u_bank_1_0 macro                               21      0        0.00       0.00      0.00   0.01   8.11     0.02    8.14
u_bank_1_1                                    344    106        0.00       0.40      0.02   0.10   0.00     0.00    0.53
u_bank_1_1 macro                                3      0        0.00       0.00      0.00   0.00   8.11     0.02    8.13
u_bank_1_2                                    338    106        0.00       0.41      0.04   0.09   0.00     0.00    0.53
u_bank_1_2 macro                               17      0        0.00       0.00      0.00   0.01   8.11     0.02    8.14
u_bank_1_3                                    343    106        0.00       0.41      0.02   0.05   0.00     0.00    0.48
u_bank_1_3 macro                               11      0        0.00       0.00      0.00   0.00   8.11     0.02    8.13
u_bank_2_0                                    383    106        0.00       0.41      0.03   0.36   0.00     0.00    0.80
u_bank_2_0 macro                                7      0        0.00       0.00      0.00   0.00   8.11     0.02    8.13
u_bank_2_1                                    353    106        0.00       0.40      0.02   0.12   0.00     0.00    0.55
u_bank_2_1 macro                                8      0        0.00       0.00      0.00   0.00   8.11     0.02    8.13
u_bank_2_2                                    326    106        0.00       0.41      0.04   0.06   0.00     0.00    0.51
u_bank_2_2 macro                                4      0        0.00       0.00      0.00   0.00   8.11     0.02    8.13
u_bank_2_3                                    327    106        0.00       0.40      0.02   0.07   0.00     0.00    0.49
u_bank_2_3 macro                               18      0        0.00       0.00      0.00   0.00   8.11     0.02    8.14
readout                                       914    203        0.00       0.75      0.01   0.20   0.00     0.01    0.96
u_cordic_0                                   5449    534        0.00       1.87      0.04   0.26   0.00     0.03    2.19
u_cordic_1                                   5241    534        0.00       1.87      0.04   0.22   0.00     0.02    2.15
u_cordic_2                                   5246    534        0.00       1.87      0.04   0.19   0.00     0.02    2.12
unwrapper head                               4317    834        0.00       2.90      0.05   0.13   0.00     0.03    3.10
candidate array                             52655   9743        0.00      34.30      0.41   0.99   0.00     0.33   36.04
unwrapper tail and reference line            1126    776        0.00       2.76      0.02   0.01   0.00     0.01    2.80
output                                       3949   1941        0.00       7.88      0.00   0.05   0.00     0.05    7.98
AHB bridge                                    546    163        0.00       0.48      0.00   0.00   0.00     0.01    0.48
register file                                2433    643        0.00       2.48      0.00   0.00   0.00     0.02    2.50
clock controllers and reset synchronizers     155     26        0.08       0.08      0.00   0.00   0.00     0.00    0.16
clock tree                                    826      0       39.65       0.00      0.00   0.00   0.00     0.02   39.67
spare cells                                  1775    416        0.00       0.00      0.00   0.00   0.00     0.01    0.01
unloaded cells                                 53      0        0.00       0.00      0.00   0.00   0.00     0.00    0.00
fill, decap, tap and diodes                135259      0        0.00       0.00      0.00   0.00   0.00     0.00    0.00
Total                                      227787  19016       39.74      67.58      1.32   5.28  97.34     0.83  212.09

The 13 candidates draw 2.55 to 2.91 mW each (the last one has 695 flops, the
others 754). The table does not split a flop's internal power by pin. It
can, however, be split for flops whose output never switched in the
workload, because their internal power is then their clock pin's alone. For
sdfxtp_1 on core_clk, 1,915 such flops give 30.52 fJ per cycle at ss (30.48
to 30.54). The reset flops (sdfrtp_1) take 37.72 fJ and the enable flops
(sedfxtp_1) 35.96 fJ. At each cell's median, the clock pins of the core_clk
flops draw 62.97 mW of the 67.58 mW of flop internal power. The bank macro's
view charges 13.81 pJ on every clk0 edge, whether or not csb0 selects it,
and that is all of its 3.11 mW.

Flops by clock, as traced from each CLK pin through the tree to a clock port
in mode func (bank slices grouped, each holding 106 on core_clk):

=========================================  ========  ======  ====  =============
Unit                                       core_clk  fs_clk  hclk  Clock pins mW
=========================================  ========  ======  ====  =============
ingest                                          116     869     0           0.47
accumulator                                     412       0     0           1.40
bank slices (12)                               1272       0     0           4.51
readout                                         203       0     0           0.74
CORDICs (3)                                    1602       0     0           5.49
unwrapper head                                  834       0     0           2.87
candidate array                                9743       0     0          34.05
unwrapper tail and reference line               776       0     0           2.73
output                                         1941       0     0           7.86
AHB bridge                                       83       0    80           0.34
register file                                   643       0     0           2.47
clock controllers and reset synchronizers        13      11     2           0.05
Total                                         17638     880    82          62.97
=========================================  ========  ======  ====  =============

The 416 spare flops have no clock. With the twelve macros, the counts equal
the run's registers per clock (17,650, 880 and 82).

About two thirds of the power follows core_clk whatever the data does: the
tree draws 39.65 mW (30.37 mW in its 671 leaf buffers, 9.30 mW above them),
the flops' clock pins about 63 mW and the macros' clk0 37.3 mW, 140 mW in
all. Another 60 mW is the macro allowance, which no change in the RTL will
move. Logic, flop outputs and leakage together take only 7.4 mW.

What clock gating can reach
---------------------------

Release 2.0 must draw 160 mW or less in the workload at ss_100C_1v60, so it
has to give up 52.1 mW. The readout side (readout, CORDICs, unwrapper,
candidate array and output) holds 15,099 of the 17,650 core_clk sinks. Its
flops' clock pins draw 53.7 mW, and its share of the leaf buffers, counted by
sinks, is about 26.0 mW, so 79.7 mW in all. In the workload that side works
only while a band is read out, and the unwrapper's busy flag is high 8.3% of
the time:

.. code-block:: text

   set "::so::activity(u_unwrap.busy\$_DFF_PP0_.Q)" {9568.36 0.08279}
   set "::so::activity(out_valid)" {9568.36 0.0816419}

With its clocks stopped whenever it is idle the readout side would give about
73 mW. The target needs 52.1 mW of it, which is 65% of its clock power, and
leaves room for the pipeline's drain cycles and the gates' own power. The
candidate array alone (34.05 mW of pins and about 16.8 mW of leaf buffers) is
the largest share and must be gated. The output FIFO (7.86 mW) and the
CORDICs (5.49 mW) come next. The bank macros are selected in 16.3% of the
cycles (csb0 low), so a gate on each clk0 could save up to 31 mW more in the
model. The view charges an unselected edge like a selected one, though, so
that figure is an upper bound and is not counted toward the target. The ingest,
accumulator and bank slices work through the whole band, and the tree above
the leaf buffers stays on, so gating gives little there.

Open points
-----------

The activity comes from a simulation without cell delays, so glitch power is
not included. The macro power is only the view's clock figure and the
allowance. The leaf buffers are shared out by sink count, and the macro's
larger clock pin is not weighted. sedfxtp_4 (55 flops) had no flop whose output
never switched, so its clock pins are not in the 62.97 mW. The 53 cells that
drive nothing (buffers left by synthesis on tie cells) draw only leakage and
have a row of their own.
