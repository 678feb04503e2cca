Runs
====

==========================  ==============  =========  ==========  =====  ========  ===  ============================
Run                         Stage reached   WNS (ns)   TNS (ns)    Hold   Overflow  DRC  Area
==========================  ==============  =========  ==========  =====  ========  ===  ============================
Synthesis, NCAND 16         synthesis       estimate   -           -      -         -    99,233 cells, 1.033 mm2
Placement, NCAND 16         placement       -3.32      -4,050      -      ~25%      -    5.53 mm2 die, 100,527 cells
Synthesis, NCAND 13         synthesis       estimate   -           -      -         -    84,048 cells, 0.905 mm2
Placement, NCAND 13         placement       -2.811     -189.4      -      4,894     -    5.57 mm2 die, 97,115 cells
==========================  ==============  =========  ==========  =====  ========  ===  ============================

WNS and TNS are func core_clk at ss with 3.8 ns of ideal clock latency;
overflow is the global-route probe's, in tracks (or the share of the die over
capacity). Hold, DRC and the routed figures need the clock tree and routing,
which have not run. Records: synth-ncand.rst, place-first.rst, placement.rst.
