Runs
====

==========================  ==============  =========  ==========  =====  ========  ===  ============================
Run                         Stage reached   WNS (ns)   TNS (ns)    Hold   Overflow  DRC  Area
==========================  ==============  =========  ==========  =====  ========  ===  ============================
Synthesis, NCAND 16         synthesis       estimate   -           -      -         -    99,233 cells, 1.033 mm2
Placement, NCAND 16         placement       -3.32      -4,050      -      ~25%      -    5.53 mm2 die, 100,527 cells
Synthesis, NCAND 13         synthesis       estimate   -           -      -         -    84,048 cells, 0.905 mm2
Placement, NCAND 13         placement       -2.811     -189.4      -      4,894     -    5.57 mm2 die, 97,115 cells
Placement, 0.5 ns slew      placement       +0.425     0           -      -         -    108,998 cells
Placement, library slew     placement       -0.911     -40.5       -      -         -    89,407 cells
Placement, anchored         placement       +0.494     0           -      -         -    5.54 mm2 die, 89,512 cells
First routed layout         slack group     +0.009     0           +0.11  0         0    105,946 cells (older RTL)
Anchored, routed            global route    +0.554     -           -      4,010     -    failed: channel mouth
Unguided, routed            ECO             -0.214     -2.05       +0.12  0         0    87,817 placed cells
Margin at global route      sign-off        +0.119     0           +0.10  0         0    5.54 mm2 die, 89,617 cells
Output buffers              sign-off        +0.337     0           +0.12  0         0    stopped: loops at outputs
Final, output port nets     sign-off PASS   +0.386     0           +0.11  0         0    5.54 mm2 die, 91,086 cells
Frozen outline, placed      placement       +0.597     0           -      -         -    5.488 mm2 die, 88,311 cells
Frozen outline, first       ECO             -0.232     -6.47       +0.12  0         27   reset tree restrung
Reset tree held             ECO             +0.129     0           +0.12  0         30   met4 under north macros
met5 straps lower           ECO             -0.045     -0.05       +0.12  0         0    tree resized early in CTS
Tree held in whole stage    ECO             -0.019     -0.02       +0.14  0         0    ECO slew buffers
Frozen outline, final       sign-off PASS   +0.267     0           +0.10  0         0    5.488 mm2 die, 90,701 cells
Release 1.0, fresh clone    release PASS    +0.267     0           +0.10  0         0    same DEF as the line above
ECO, no kept next values    ECO             +0.164     0           +0.11  -         0    402 cells added, 40 removed
ECO, kept next values       ECO             +0.072     0           +0.11  -         0    143 added, reset mux rewired
ECO, gates restored         sign-off PASS   +0.267     0           +0.10  -         0    136 added, 0 moved
Release 1.1, fresh clone    release PASS    +0.267     0           +0.10  -         0    same DEF as the line above
Spares, grid at full reach  plan check      +0.158     0           +0.11  -         0    79 islands, 272 regs missed
Spares, east end at 15 um   plan check      -          -           -      -         0    104 islands, window +2.2 pts
Spares, final               sign-off PASS   +0.263     0           +0.10  -         0    1,768 added, 0 moved
Release 1.2, fresh clone    release PASS    +0.263     0           +0.10  -         0    same DEF as the line above
Metal fix, all rerouted      scratch route   -          -           -      -         2    shorts at C1 and eco48020 B
Metal fix, band_count[8]    scratch route   -          -           -      -         1    short at eco48020 B
Metal fix, kept wires       sign-off PASS   +0.263     0           +0.10  -         0    0 added, 16 nets rerouted
Release 1.3, fresh clone    release PASS    +0.263     0           +0.10  -         0    same DEF as the line above
Gated, first                global route    +0.130     0           +0.10  8         -    east window 65.9% placed
Gated, 59% plan (fp)        ECO             -1.365     -2.73       +0.10  0         0    96,856 cells at global route
Gated, clocks held          global route    +0.292     0           +0.10  77        -    west mouth, step taken out
Gated, head 23c1b04         ECO             -2.326     -57.65      +0.10  17        0    congestion allowed, 103.77 mW
Test pins, layout 4         ECO             -0.576     -4.43       +0.10  0         0    96,986 cells at detailed route
Head, five faults mended    ECO             +0.189     0           +0.10  1         0    frozen pins, 97,898 cells at groute
Head, sign-off misses       sign-off        +0.333     0           +0.10  2         0    99,572 placed cells
Head, closure               sign-off PASS   +0.235     0           +0.10  8         0    98,693 placed cells
Head, clock-path slew       sign-off PASS   +0.188     0           +0.10  0         0    98,472 placed cells
==========================  ==============  =========  ==========  =====  ========  ===  ============================

WNS and TNS are func core_clk at ss: with 3.8 ns of ideal clock latency up
to placement, on extracted parasitics after routing (the sign-off run's own
figure where the stage is sign-off, the flow's otherwise). Hold is the worst
at ff. Overflow is global routing's, in tracks (for the first two placements,
the probe's). Records: synth-ncand.rst, place-first.rst, placement.rst,
placement-timing.rst, placement-closure.rst, route-first.rst,
route-closure.rst, equivalence.rst, clock-tree.rst, frozen-outline.rst,
signoff.rst, handoff.rst for the hand-off views of the final layout,
release-1.0.rst, handoff-arcs.rst for the Liberty models' port arcs
against the flat netlist, eco-1.rst for release 1.1's ECO,
release-1.1.rst, spares.rst for release 1.2's spare cells,
release-1.2.rst, eco-2.rst for release 1.3's metal-only fix,
release-1.3.rst, power-1.3.rst for release 1.3's power by unit and
kind, the reason for release 2.0's clock gating, and gating.rst for release
2.0's gated RTL and its first layouts (WNS of the gated rows is after the
tree on placement parasitics until the routed stage), and test-pins.rst for
the timing mode of test_mode and scan_en, and faults-2.0.rst for the five
faults of the head mended after the RTL freeze and the layout that takes
them, and misses-2.0.rst for the sign-off misses of that layout and the
layout that answers them, and closure-2.0.rst for the placed windows, the
fs controller's leaf buffer and core_clk's late branches, and the layout
signed off with them, and clock-slew-2.0.rst for the own check of the SDCs'
clock-path slew limit, the trunk of clkinv_16 that meets it, and the layout
signed off with it. The record "Power of the gated
design, development layout" gives the head's layout in the workload by unit
and kind, and the supply step when the gates open.
