Routing the timing-closed netlist
=================================

These runs took the RTL of runs/placement-timing.rst, placed as in
runs/placement-closure.rst, through the clock trees, routing, the ECO, fill
and the GDS, and then through two whole sign-off runs. Every layout run is
``make ... FLOW_THREADS=6`` or 8 on a machine shared with other runs; a
run from the tree to the ECO took 7 to 9 minutes.

.. image:: routed.png
   :width: 100%

Global routing overflowed
-------------------------

The placement with the planned units' registers anchored in boxes (the
candidates west to east, the unwrapper's head, the accumulator head and the
readout sequencer in the west end) met timing at placement (+0.554 ns), but
global routing ended with 4,010 tracks of overflow, nearly all of it
horizontal in the first two macro columns::

  [WARNING GRT-9012] 23% of the die asks for more than detailed routing can fill,
    up to 180% near (496.8, 400.2) um.
  [WARNING GRT-1285] 968 nets must cross the edge of the area from (0.0, 0.0) to
    (503.7, 1109.8) um, but at these settings the router counts 864 tracks across it

The west end is as tall as the die, but everything that leaves it for the
east goes through the channel's mouth, 266 um tall. Three placements were
tried from the same netlist, each through global routing:

=====================================  ==========  ===========  ===========
Global placement                       Placement   Overflow     Global route
                                       WNS (ns)    (tracks)     WNS (ns)
=====================================  ==========  ===========  ===========
Anchored, as committed                 +0.554      4,010        not reached
Anchored, routability-driven pass      +0.599      4,010        not reached
West-end anchors dropped               +0.129      0            -1.728
Unguided, timing-driven second pass    +0.414      0            -0.394
=====================================  ==========  ===========  ===========

The routability-driven pass gave the same placement. The unguided placement
was taken (commit "Global placement runs unguided"). It no longer needs the
anchors for timing because slew repair now leaves the cross-strip wires to
timing repair, which runs in all three modes.

Slack lost after global routing
-------------------------------

On the unguided placement the ECO ended at -0.214 ns on 28 core_clk
endpoints: the first stage of CORDIC 0 (``x_rotated`` to ``x_first``,
7.2 ns of logic with 0.38 ns of skew against it) and candidate 0's pair
difference behind the broadcast of ``u_unwrap.base``. Global routing had
repaired only its worst path (``repair_timing -repair_tns 0``). Repeating
the ECO on its own result gave -0.031 ns and then -0.157 ns, so more ECO
rounds were no cure. Global routing now repairs every failing endpoint with
0.15 ns in hand.

The tree stage's repair of the scan_en network, in a mode of its own, set
its slew limit on every net. With data nets at the library's 1.5 ns that
repair buffered 7,407 other nets (cells after the tree: 104,686 against
89,080), and the ECO's second pass of it took setup to -1.395 ns. It now uses
the SDC's data limit, so it finds only the scan_en nets.

=====================================  =========  =========  =========
Stage (func core_clk setup, ss)        Before     Margin     Output
                                       fixes      fixed      buffers
=====================================  =========  =========  =========
Clock trees                            -          +0.319     +0.249
Global route, after repair             -0.394     -0.099     -0.169
Detailed route                         -0.265     +0.023     +0.337
ECO                                    -0.214     +0.023     +0.337
Hold at ff after the ECO (ns)          +0.117     +0.102     +0.119
=====================================  =========  =========  =========

Every routed run had no overflow, no router DRC violation, no antenna
violation, no unrouted net and no unconstrained endpoint.

First whole sign-off run
------------------------

``signoff run signoff/bagley_dml.toml --record`` on the "margin fixed" layout
(35.7 minutes) ended SIGNOFF FAIL with 26 groups passing. Slack passed in
all 72 items (setup +0.119 ns, hold +0.102 ns), and DRC, LVS, antennas,
clocks, crossings and equivalence passed. It failed:

- electrical, port_buffers: "34 ports meet logic with no buffer or pad
  between: hrdata[0], ...". Only inputs had port buffers. The tree stage
  now buffers every switching output too ("Output buffers" above).
- ir: "power.sources: ['met5', 5015.96, 1085.44] lies on no wire of VDD".
  The feed points were those of an earlier, wider floorplan; regenerated
  with ``make power-sources``, the drop check passed at 1.42% (VDD) and
  1.41% (VSS) at ss in a run of its own.
- gatesim, final/test=amplitude: the bench checked output words after shift
  pulses, which on a netlist with stitched chains shift the flops instead
  of clocking the logic. The check was rewritten so that no data are checked
  across a shift.

The pulse simulation of the clock controllers on this routed netlist failed
too: its bench took the functional clock's delay off the shift edges, and
at ss scan_en reached the hclk mux's select 12.97 ns after the pin, after
the bench's first scan_clk rise at 10 ns. The bench now measures each path
of the netlist, and the interface gives the tester's settling time after
each scan_en change (40 ns). The simulation then passed at ss and ff.

Second whole sign-off run
-------------------------

The run on the layout with output buffers was stopped after its equivalence
group failed::

  fail loops: only in the final netlist: the loop through hreadyout, the loop
    through hresp, the loop through out_valid, the loop through hrdata[0], ...

The tree stage had moved each output port to a new net behind its buffer,
but the logic's net kept the port's name, so a netlist written from the DEF
joined the buffer's input and output. The flow's own Verilog kept them apart,
which is why ``make equivalence`` had passed. The logic's net is now renamed
and the port keeps a net of its own name. The layout was built again from
the tree stage, and the third run of runs/signoff.rst is on that layout.
