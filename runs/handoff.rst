Hand-off views and their read-back
==================================

These runs took the layout of the closure at the frozen outline (die
4969.38 x 1104.32 um, commit ff999bf) through ``make handoff`` and
``make handoff-check`` at ``FLOW_THREADS=4``. The layout was not built again.
The sign-off figures to compare with are those of the whole sign-off run of
that layout, which ended PASS with no group left out. Its report names the
same final DEF, GDS and constraints, by digest, as these runs read.

The views
---------

``make handoff`` wrote the abstract, the seven Liberty models and the six
SDCs in 1.5 minutes. The SPEFs, GDS and netlist were up to date and were not
written again.

=================================  ========  =============================================
File in build/handoff              Size      Contents
=================================  ========  =============================================
``bagley_dml.gds``                 162 MB    The GDS that sign-off reads, merged and filled
``bagley_dml.lef``                 104 kB    Abstract: 216 signal pins, VDD and VSS at the
                                             met5 strap ends, met1 to met4 blocked
``bagley_dml_MODE_CORNER.lib``     0.6 MB    func at ss, tt and ff, shift and capture at
                                             ss and ff, one session each
``bagley_dml_MODE_CORNER.sdc``     69-88 kB  Every mode at ss and ff, standing alone
``bagley_dml.v``                   16 MB     Final netlist without fill, decap and taps
``bagley_dml_slow.spef``,          142 MB,   Maximum and minimum extraction rules, with
``bagley_dml_fast.spef``           139 MB    the kit's via resistance
=================================  ========  =============================================

Supply pins
-----------

The abstract as the router writes it gives VDD and VSS every met5 strap in
full together with a 1.6 um square at each end, and it blocks met5 over the
whole die, pins included. flow/abstract_supplies.py keeps the squares as the
pins and blocks only the strap bodies between them on met5. The check counts
the squares by side and matches their centres against the feed points of the
drop analysis in signoff/bagley_dml.toml::

  Abstract: 4969.38 x 1104.32 um, 216 signal pins, 162 supply pin squares
    east   met3  signal    34 pins,   34 shapes
    east   met5  supply     2 pins,   81 shapes
    north  met2  signal   125 pins,  125 shapes
    west   met3  signal    57 pins,   57 shapes
    west   met5  supply     2 pins,   81 shapes

Parasitics
----------

The hand-off SPEFs are extracted by OpenROAD from the final DEF with the
kit's contact and via resistance. The choice was made on the earlier layout
of commit 2c032da, where the router's own extraction of the final database
gave 73 ps less setup slack than sign-off at func ss:

====================================================  ========  ========
SPEF of the layout of 2c032da, func at ss             Setup     Hold
====================================================  ========  ========
Router's extraction (``build/flow/final_slow.spef``)  +0.3130   +0.3909
Router's extraction with the via resistance           +0.2908   +0.3910
OpenROAD from the DEF (hand-off)                      +0.3844   +0.3704
Sign-off run                                          +0.3857   +0.3715
====================================================  ========  ========

This comparison was not repeated on the present layout. Its read-back below
is within 1.5 ps of sign-off at every mode and corner.

Constraints
-----------

The constraint files count each port budget from the clock's arrival at a
reference register that sign-off's helper picks at each corner, the one
nearest the mean. The hand-off SDCs cannot call that helper, so each holds
its corner's arrivals as numbers, and there is one SDC for each mode at each
corner, as there is one Liberty model.

A number loses one thing that the reference register gives. Under the
constraint files the timer credits an output path with the clock path that
its launching register shares with the reference register. With the arrival
alone the output is captured at the ideal edge, and the first read-back of
this layout failed on it::

  FAIL: hold slack of shift at ff_n40C_1v95 is 0.1107 ns, sign-off's 0.1311 ns

The worst hold endpoint had become ``out_data[4]``, which the constraint
files credit with 0.065 ns. The SDC session now also reports each port's
credit on its worst setup and hold path, and flow/handoff_sdc.py takes it off
the port's ``-max`` delay and adds it to its ``-min`` delay. For ``fs_ready``
at func ss, with a budget of 4.5 ns, a credit of 0.133 ns and these
arrivals::

  #   fs_clk      u_ingest.mem[7][15]$_DFFE_PP_/CLK                              1.883934   2.082242
  set_output_delay -1.949270 -clock [get_clocks {fs_clk}] -min -add_delay [get_ports {fs_ready}]
  set_output_delay 2.483094 -clock [get_clocks {fs_clk}] -max -add_delay [get_ports {fs_ready}]

In every SDC, 168 of the 416 port delays carry a credit, those of the 84
clocked outputs. The largest is 0.355 ns at func and capture ss, 0.375 ns at
shift ss, 0.111 ns at func and capture ff and 0.136 ns at shift ff. No input
gets a credit under the constraint files on this layout, so the input delays
hold the arrival alone.

=========================  =========================  =========================
Shift at ff_n40C_1v95      Hold slack (ns)            Worst hold path
=========================  =========================  =========================
Arrival only               +0.1107                    to ``out_data[4]``
Arrival and credit         +0.1313                    between registers
Sign-off                   +0.1311                    -
=========================  =========================  =========================

Each exception keeps the comment of the line it came from, also where the
writer had merged two of them into one list. The files name no other file,
no procedure and no install path.

Read-back
---------

``make handoff-check`` took 28 s and passed. Slack in ns, with the whole
sign-off run's figure beside each. The last column is the largest credit
that the constraint files give a port, which the SDC holds.

=======  ==============  ========  ========  ========  ========  ========
Mode     Corner          Setup     Sign-off  Hold      Sign-off  Credit
=======  ==============  ========  ========  ========  ========  ========
func     ss_100C_1v60    +0.2659   +0.2674   +0.3303   +0.3317   0.355
func     ff_n40C_1v95    +3.0381   +3.0381   +0.1035   +0.1036   0.111
shift    ss_100C_1v60    +2.2076   +2.2090   +0.4567   +0.4574   0.375
shift    ff_n40C_1v95    +7.2026   +7.2026   +0.1313   +0.1311   0.136
capture  ss_100C_1v60    +0.2659   +0.2674   +0.4567   +0.4574   0.355
capture  ff_n40C_1v95    +3.0381   +3.0381   +0.1313   +0.1311   0.111
=======  ==============  ========  ========  ========  ========  ========

The largest difference is 1.5 ps, against a tolerance of 5 ps. Every one of
the 216 ports had the slack of the constraint files, within 0.01 ps, on
both sides at every mode and corner.

Each view was read back as follows:

==================  ===========================================================
View                Read back in
==================  ===========================================================
LEF abstract        The router, into an empty database after the technology
                    LEF. Pins against the netlist's ports, supply squares
                    against the feed points, met1 to met4 blocked over the die
Liberty models      The router, all seven in one session, 216 pins each
GDS                 KLayout: one top cell of the abstract's size, no empty
                    cell, the same digest as the file that sign-off reads
Netlist, SPEF, SDC  The router's timer, one session a mode and corner, once
                    with the hand-off SDC and once with the constraint files
==================  ===========================================================

The check was seen to fail on the shift ff SDC with the ``-min`` delay of
``out_data[4]`` set back to its value without the credit (-1.722147 for
-1.657209). It gave the hold fault above and "min slack of out_data[4] is
0.1107 ns, the constraints give 0.1757 ns". The generator stops on a credits
file without ``out_data[4]`` ("no credit for port out_data[4]").

Not read back
-------------

- The tt model loads, but no SDC or SPEF at tt is handed off, so nothing
  times the design at tt here. The whole sign-off run timed tt.
- The models are loaded and their pins compared, but their arcs are not
  timed against the flat design. The router's model writer leaves out
  exceptions with ``-to``, which covers the crossings and the reset bounds,
  so the models can be tighter than the block on those arcs.
- The abstract is not placed in a top or routed to.
- DRC and LVS were not run here. The whole sign-off run passed both on the
  same GDS.
- The netlist is linked in the timer. It was not simulated or proved equal
  to the RTL in these runs.
- OpenROAD's timer was not run on the hand-off views of this layout, and no
  separate sign-off timing run was made. Every sign-off figure above is the
  whole run's.

From release 1.1: the typical corner
------------------------------------

This part applies from release 1.1 on. It was measured on the layout of
release 1.0 (commit 46d51bf, the same final DEF as above) with
``make handoff handoff-check FLOW_THREADS=4`` from commit 092269c, and
``HANDOFF_SIGNOFF`` naming the report of that layout's release sign-off run.

The tt model is now handed off with what times it: the SDC of func at tt,
written like the others with the arrivals and credits of the typical
corner, and the typical SPEF, which was already extracted for the model.
The SDC's reference registers at tt are::

  #   core_clk    u_unwrap.cand[5].u_cand.difference[0][0]$_DFF_P_/CLK           2.030176   2.243879
  #   fs_clk      u_ingest.mem[7][15]$_DFFE_PP_/CLK                              1.039399   1.148810
  #   hclk        u_ahb.write_data[28]$_DFFE_PP_/CLK                             1.410449   1.558917

168 of its 416 port delays carry a credit, at most 0.173 ns.
``make handoff-check`` reads it back with the netlist and the typical SPEF
as it does the others. The whole check took 36 s:

=======  ==============  ========  ========  ========  ========  ========
Mode     Corner          Setup     Sign-off  Hold      Sign-off  Credit
=======  ==============  ========  ========  ========  ========  ========
func     tt_025C_1v80    +2.3518   +2.3513   +0.1688   +0.1692   0.173
=======  ==============  ========  ========  ========  ========  ========

The difference is 0.5 ps on setup and 0.4 ps on hold, and every one of the
216 ports has the slack of the constraint files within 0.01 ps. The six
other scenes gave the figures of the table above again. The check was seen
to fail on the tt SDC with the ``-min`` delay of ``out_data[4]`` edited from
-2.182375 to -1.700000 ns: "min slack of out_data[4] is 0.7893 ns, the
constraints give 0.3069 ns".

The read-back now takes each port's path of least slack over every path
group, where it took the first group's. A reset pin has two groups, its
recovery checks and its bounded paths to data pins. No figure of this
layout changed.

The Liberty models' port arcs are timed against the flat netlist by
``make handoff-arcs``, in the run record "Hand-off model arcs against the
flat netlist". With that and the tt views, two items of the list above
change from release 1.1 on:

- The tt model has its SDC and SPEF, and func at tt is read back. Shift and
  capture have no tt model, SDC or read-back.
- The models' arcs are timed against the flat netlist in a wrapper. The
  reset pins' setup arcs are now written with ideal clocks, because the
  writer leaves out their bounds, and the inputs' setup against scan_clk at
  shift ss is a known gap of up to 7.3 ps.
