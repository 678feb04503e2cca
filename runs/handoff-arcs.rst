Hand-off model arcs against the flat netlist
============================================

The seven Liberty models stand for the block in a chip top, so each of their
port arcs should give the slack that the flat netlist gives. These runs
checked that on the layout of release 1.0 (commit 46d51bf, the final DEF
of runs/release-1.0.rst), from commit 092269c onward, with::

  make handoff handoff-arcs FLOW_THREADS=4

The layout was not built again. ``make handoff`` wrote the abstract, the
seven models and the seven SDCs again in 1.9 minutes, and
``make handoff-arcs`` took 1.3 minutes and passed. This check applies from
release 1.1 on.

The check
---------

Each model is placed in a wrapper, a top whose ports go straight to the
model's pins. The wrapper and the hand-off netlist on its SPEF are then timed
under the same hand-off SDC, that of the model's mode and corner. The
wrapper's copy leaves out the current_design line and, in func and capture,
the 14 statements of the crossings' bounds, which name pins and cells inside
the block. For every
port and clock the two sessions give the least slack of:

==============  ============================================================
Check           Paths
==============  ============================================================
setup, hold     from an input to the registers and outputs that the clock
                captures
output_max,     from the registers that the clock launches to an output,
output_min      against its output delay (the clock-to-output arcs)
==============  ============================================================

The difference is the model's slack less the flat netlist's, so a positive
figure means the model is optimistic. The check fails where a model is more
than 5 ps optimistic (``HANDOFF_TOLERANCE``) and the arc is not a known gap
within its limit, and where an arc is timed on one side only. The table is
``build/handoff_arcs/arcs.txt``, by model and check and by port group.

Reset bounds
------------

The first run, on the models as 1.0 handed them off, failed on every arc
of ``core_rst_n`` and ``fs_rst_n``. The constraint files bound these with
``set_max_delay -ignore_clock_latency`` to each receiving clock. The model
writer leaves out exceptions given with ``-to``, so it timed the reset pins
as ordinary inputs, and their setup arcs took credit for the clock's whole
insertion delay. Under the hand-off SDC the bound ignores that latency in
the flat netlist, but not inside the model::

  FAIL: func_ss_100C_1v60: fs_rst_n setup against core_clk is 3714.3 ps optimistic

The Liberty session now writes each model a second time with ideal clocks,
and flow/liberty_bounds.py puts the setup arcs of each bounded port and
clock from that model into the hand-off model. The other arcs are left as
the writer gave them. The reset arcs are now slightly pessimistic. With the
ideal clock the synchronizers' recovery check sees no clock slew and gives
less credit (0.425 ns against 0.476 ns for ``core_rst_n`` at func ss).

================  =========================  =========================
Model             Reset arcs, 1.0 (ps)       Reset arcs, now (ps)
================  =========================  =========================
func ss           +1869.4 to +3714.3         -54.2 to -15.1
func tt           +1030.5 to +2042.2         -32.7 to -8.2
func ff           +685.2 to +1330.1          -12.7 to -3.3
shift ss          +267.1 to +4121.8          -62.3 to -46.8
shift ff          +104.7 to +1476.5          -13.8 to -6.9
capture ss        +267.1 to +3638.3          -49.3 to -24.1
capture ff        +104.7 to +1307.6          -9.8 to -2.1
================  =========================  =========================

Every other arc gave the same slack with the 1.0 models as with the new
ones.

Figures
-------

Largest optimism and largest pessimism of each model over its arcs of each
kind, in ps. Each model has 127 or 128 setup arcs, 123 hold arcs and 84
arcs of each output kind.

==========  ===============  ===============  ===============  ===============
Model       setup            hold             output_max       output_min
==========  ===============  ===============  ===============  ===============
func ss     +0.6 / -54.2     +0.8 / -0.6      -1.5 / -7.1      +0.7 / -4.3
func tt     +0.4 / -40.7     +0.3 / -0.4      -0.5 / -3.7      +0.3 / -1.8
func ff     +0.2 / -33.7     +0.2 / -0.2      -0.2 / -2.4      +0.3 / -2.0
shift ss    +7.3 / -62.3     -6.7 / -8.0      -6.8 / -13.7     +3.3 / -1.6
shift ff    +2.0 / -31.9     -1.8 / -2.2      -2.7 / -5.1      +2.1 / -0.2
capture ss  +0.6 / -49.3     +0.8 / -0.6      -1.5 / -7.1      +0.7 / -4.3
capture ff  +0.2 / -33.7     +0.2 / -0.2      -0.2 / -2.4      +0.3 / -2.0
==========  ===============  ===============  ===============  ===============

The largest setup pessimism is that of the reset arcs above at ss. At ff
and tt it is that of ``fs_valid``: 33.7 ps in func and capture at ff, 31.9 ps
in shift at ff and 40.7 ps at tt. Apart from the known gap below, no arc is
more than 3.3 ps optimistic.

Known gap: scan_clk at shift ss
-------------------------------

At shift ss the setup of every input against scan_clk but ``fs_valid``
(+2.5 ps) is 5.8 to 7.3 ps optimistic, and the inputs' hold and the outputs'
max arcs are 6.7 to 13.7 ps pessimistic. All of them have the model's
scan_clk pin as their clock::

  shift_ss_100C_1v60   fs_data    setup         scan_clk    48    25.9007    25.9074       +7.3       +6.6
  shift_ss_100C_1v60   scan_in    setup         scan_clk    16    25.9739    25.9807       +7.1       +6.8

The scan_clk port carries a 0.097 pF net to the root buffer of its tree.
The model holds that net as one pin capacitance, and its arcs in tables of
the pin's slew. The SDC's clkbuf_8 driver therefore takes 4.2 ps longer to
reach the pin (0.1923 ns against 0.1881 ns on the net's RC), and the pin's
slew falls between the tables' points. With the driver left off scan_clk on both
sides, the four arcs tried (``fs_data[4]``, ``hwdata[1]``, ``scan_in[3]``,
``out_ready``) agreed within 0.6 ps. The Liberty format has no way to give a
pin an RC load, so the gap is listed in flow/handoff_arcs_gaps.txt with a
limit of 10 ps. At shift ff the same inputs are at most 2.0 ps optimistic.

Seen to fail
------------

Each of these runs used a copy of ``build/handoff`` through ``HANDOFF``:

=================================================  ==================================
Copy                                               Result
=================================================  ==================================
The seven models of release 1.0                    33 faults, every reset arc,
                                                   104.7 to 4121.8 ps optimistic
The setup arc of ``hwdata[0]`` against hclk in     1 fault: "hwdata[0] setup against
the func ss model lowered by 10 ps at every        hclk is 9.4 ps optimistic"
table point
=================================================  ==================================

Not checked
-----------

- The models were timed in a wrapper with the hand-off SDC, not in a chip
  top with its own clocks, drivers and wires.
- The crossings' bounds inside the block are not port arcs and were not
  compared. The writer leaves them out of the models, and no port path ends
  at their pins.
- The reset pins' hold arcs are still the writer's, with the clock latency.
  Every hand-off SDC makes those paths false for hold, so neither side
  times them.
- Only the layout of release 1.0 was checked. The figures of a later layout
  come from running the same command on it.
