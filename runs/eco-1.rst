Release 1.1 ECO
===============

Release 1.1 changes two register behaviours of release 1.0: a write of
BAND_COUNT, ABORT_COUNT or STALL_COUNT clears that counter, and ID reads
version 2. It is made as an ECO of release 1.0's routed layout, not as a new
implementation. The frozen design's RTL, tests and scripts are as they were,
so ``make final`` still rebuilds release 1.0's layout, and the change lives
in eco/counter-clear.patch, which make applies to a copy under
``build/eco1/src``. Everything below was run at 8 threads in the working copy
on the commits named, and rebuilt by CI and by the release run
(runs/release-1.1.rst).

.. image:: eco-1-cells.png
   :width: 100%

The picture (``make eco-picture``) shows the east end of the channel under
bank 2_1, 4000 to 4450 um by 450 to 780 um, with the ECO's new cells
outlined.

Release 1.0's layout is rebuilt
-------------------------------

``make final`` from a clean build folder gives the final DEF of release 1.0
with the SHA-256 digest ``dadba34c84645e02e821fe691b8c73e08954cdf918a11cad14e395b72d494295``,
the digest of the DEF of the release 1.0 run. The CI run of commit f806238,
in a fresh clone, gave the same digest, and its ECO gave the same final DEF
as the working copy (``4fa2e7aa52266dcfea48...``).

Patch
-----

The RTL part of the patch touches the register file and the package:

- The three counter words leave the read-only set, so a write of one gets
  OKAY, and ``band_clear``, ``abort_clear`` and ``stall_clear`` decode an
  accepted write of each.
- On a clear the counter loads ``{31'b0, event}``, so an event in the same
  core cycle counts after the clear. Release 1.0's next values
  (``band_next`` and its two twins) are kept as nets, so that synthesis
  leaves them as they were and the clear is one gate behind each.
- ``ID_VERSION`` is 2.

We estimate the patch before any tool run, from the logic it adds:

=====================================================  =====
Logic                                                  Cells
=====================================================  =====
One gate in front of each counter flop (3 x 32 bits)   96
Decode of the three clears from the write accept       6
Buffers for three clears of 32 loads each              9
Refusal of the counter words (write accept, error)     2
ID bits 8 and 9 in the read multiplexer                2
Total                                                  115
=====================================================  =====

The ECO's sign-off configuration therefore bounds cells_added at 230, twice
the estimate, and cells_moved at 0.

The patched copy's bench passes on the patched RTL: 12 of 12 runs, mutants
29 of 30 (the one survivor is the known equivalent CORDIC mutant) and 20 of
20 in control logic, lines 99.76% and branches 99.71%, 1.0 pairs per cycle
(``signoff run signoff/bagley_dml_eco1.toml -j 4 --only
lock,design,bench,mutants,coverage,gatesim`` in a clone of commit a7446d0,
whose gatesim group failed only because that clone held no netlists). The
unit benches (``make eco-unit``, 5,808 checks of the bridge bench among them)
and the model's tests (68) pass on the copy. The patched benches fail on
release 1.0's RTL in five bench runs, for example::

  BENCH FAIL STALL_COUNT in mid-band: clear and read behind it, A got ERROR (at 232146.5 ns)

and the bridge unit bench in 388 checks. The unpatched benches pass on the
1.0 RTL as before.

The ECO stage
-------------

``make eco-route`` runs four steps.

1. Synthesis of the patched copy with release 1.0's script: 83,036 cells
   against 1.0's 83,097.
2. ``flow/eco_scan.py`` gives that netlist release 1.0's scan flops and chain
   connections, traced back from release 1.0's final netlist through
   buffers and inverter pairs, and gives the 96 counter flops, whose flop
   kind the patch changed, their released names. Without it the netlist
   step took every scan flop for a change.
3. ``flow/eco_layout.tcl`` on release 1.0's final database: decap and fill
   leave, every start cell is locked, the router's netlist step takes the
   new netlist and adds only the gates that have no equal net in the
   database, the new cells are legalized near their pins, and only the nets
   whose pins changed lose their wires.
4. Repair of slew, load, setup and hold on global routes, with every start
   cell and every net that the ECO did not touch held dont_touch, so that
   it can only buffer touched nets and size new cells; then incremental
   global routing, detailed routing, antenna repair and the final stage
   (decap and fill back in the free sites, final DEF, netlist and SPEFs).

The netlist step reported 100 register inputs with another signal, 115
gates of the new netlist and 129 new cells, with the solver proving 7,716
nets equal. It also moved the three inputs of one gate that the patch does
not touch (the test-mode reset mux of the fs clock controller onto a net
that equals its select only over the clocks). Gates outside the data fan-in
of u_regs' registers (1,699 gates) take back their inputs, which put that
mux back. Restoring every moved input, the two inside the read multiplexer
included, made the equivalence proof fail, as it should.

Three runs decided the stage:

=================================================  =========  =======  =========  ================================
Run                                                Cells      Setup    Proof      Cause and fix
                                                   added      (flow)
=================================================  =========  =======  =========  ================================
Patch without kept next values                     402        +0.164   not run    298 from the netlist step, 115
                                                                                  of them inverters on 1.0's next
                                                                                  values; 79 setup buffers on
                                                                                  global routes; 40 cells removed
                                                                                  and 28 moved. Next values kept
Kept next values                                   143        +0.072   not run    mux of the fs controller rewired,
                                                                                  its select buffered across the
                                                                                  die by 7 cells. Gates outside
                                                                                  u_regs' fan-in restored
Restored gates, release 1.0's hints                136        +0.163   equal      none
=================================================  =========  =======  =========  ================================

Setup is func core_clk at ss on the flow's own extraction. The ECO's
equivalence takes release 1.0's synthesis hints, because its layout holds
1.0's registers: with the patched synthesis's hints the proof was
inconclusive on registers of u_unwrap and the CORDICs that the two
syntheses treat differently.

Where the cells went
--------------------

The register file's logic lies at the east end of the channel, under bank
2_1. The routed layout's densest windows were the east end's top strip
(74.3%) and the west end (68.7%); the channel's worst was 66.4%. The new
cells went to free sites next to the counter flops and the read multiplexer,
135 of 136 between x = 4100 and 4400 um and y = 500 and 700 um, below the
channel's top row of bank 2_1 (picture above). ``flow/eco_windows.py``
(``make eco-picture``) gives the placement density of the 100 um windows
that hold them, fill, decap and taps left out::

  window (um)          new cells   before    after
   1900-2000   500-600          1    61.0%    61.1%
   4100-4200   600-700          7    57.8%    58.3%
   4200-4300   500-600          4    61.3%    61.5%
   4200-4300   600-700         71    60.3%    65.3%
   4300-4400   500-600         20    63.9%    65.1%
   4300-4400   600-700         33    59.7%    62.3%

The floorplan check's sliding windows on the final layout put the channel's
worst window at 70.4% (66.4% on release 1.0), still under the east end's
74.3%, which is unchanged. The router left 0 violations and 0 antennas.
Global routing did not steer the placement: the cells went to the nearest
free sites, and the router's result in these windows is the check.

The one cell at x = 1,900 um is an antenna load, a buf_1 with its output
open (antload1), which the antenna repair put on the data net of
u_accum.head_d[6] in place of more diodes. The ECO's routing had rerouted
that net, 2.3 mm from the change; why the router took it up was not traced.

Frozen group
------------

``signoff run signoff/bagley_dml_eco1.toml`` compares the ECO's final DEF with
release 1.0's (``[frozen]`` start build/flow/final.def) and keeps ports,
pins, pin order, outline, clock trees and placement. It passed 6 of 6::

  cells_added 136, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 562

The ECO removes no cell, so nothing is excepted. The netlist, logic and base
layers are not kept, because the change is a new netlist with new cells and
wires. Both goals passed: cells_added 136 at most 230, cells_moved 0 at most
0.

Targets before and after
------------------------

Release 1.0 is the whole run of runs/signoff.rst. Release 1.1 is ``signoff
run signoff/bagley_dml_eco1.toml --only logic,timing,layout,decks,project``
on the ECO's layout (final DEF ``4fa2e7aa...``, 42.7 minutes; its goals and
record groups failed there only for the bench figure that the run left out
and the record row that did not exist yet), with the own checks of ``make
eco-checks`` on the same layout. runs/release-1.1.rst has the whole runs. Slack is in ns, setup the worst of setup,
recovery and output setup, hold the worst of hold, removal and output hold.

==================================  ====================  ====================
Target                              Release 1.0           Release 1.1
==================================  ====================  ====================
Setup func ss / tt / ff             +0.267 +2.351 +3.038  +0.267 +2.351 +3.038
Hold func ss / tt / ff              +0.332 +0.169 +0.104  +0.332 +0.169 +0.104
Setup shift ss / tt / ff            +2.209 +5.755 +7.203  +2.209 +5.755 +7.203
Hold shift ss / tt / ff             +0.457 +0.221 +0.131  +0.457 +0.221 +0.133
Setup capture ss / tt / ff          +0.267 +2.351 +3.038  +0.267 +2.351 +3.038
Hold capture ss / tt / ff           +0.457 +0.221 +0.131  +0.457 +0.221 +0.133
core_clk insertion, skew (ss)       3.703-3.875, 0.172    3.703-3.875, 0.172
core_clk insertion, skew (ff)       1.317-1.373, 0.056    1.317-1.373, 0.056
fs_clk insertion, skew (ss)         1.971-2.020, 0.049    1.971-2.020, 0.049
hclk insertion, skew (ss)           2.402-2.525, 0.123    2.405-2.528, 0.124
hclk insertion, skew (ff)           0.865-0.928, 0.063    0.866-0.929, 0.063
scan_clk insertion (ss), shift      4.220-4.539           4.222-4.539
Port skew core_clk (ss)             0.0712                0.0709
Clock slew (tt)                     136.85 ps             136.85 ps
IR drop VDD / VSS (ss)              1.389% / 1.420%       1.389% / 1.420%
Power in the workload               212.03 mW             212.04 mW
DRC                                 0 (236 rules)         0 (236 rules)
LVS                                 clean, 227,800 inst.  clean, 227,906 inst.
Antennas, router violations         0, 0                  0, 0
Die                                 5,487,786 um2         5,487,786 um2
Final cells                         90,701                90,837
Synthesized cells                   83,097                83,036
==================================  ====================  ====================

The insertion figures come from ``make check-clock-tree-routed`` on each
layout (per corner on its own SPEF); the hclk and scan_clk trees moved by up
to 3 ps because rerouted nets pass near them. The ECO's own paths are not
the worst: on the flow's extraction the clear of ABORT_COUNT from the
bridge's address register has +0.201 ns at ss, against +0.163 ns for the
design's worst, and the ID bits +0.352 ns; the worst new hold is +0.177 ns
at ff (reg_rdata).

Own checks on the ECO's layout
------------------------------

``make eco-checks`` on commit 086190f's layout (the same final DEF):

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
Floorplan check, final DEF             PASS, utilization 56.6%, 18,548 scan flops in
                                       16 chains
Clock trees, routed, each corner       PASS (table above)
Route check (5_eco_checks.txt)         PASS, 0 misses
Equivalence with the patched RTL       EQUIVALENT, 62 s
Scan shift, 16 chains                  PASS
Four-state reset (patched RTL)         PASS, six orders
Pulse simulation, routed, ss and ff    PASS
=====================================  ==============================================

CI (``.ci/run`` in a fresh clone with an empty HOME) passed in 1,212 s at
commit f806238, with a sign-off run beside it, and in 1,393 s at commit
b3d5892, with the release run's first stages beside it. The ECO's part,
from the patched copy through routing, the route check, the final stage and
equivalence, took about 4 and 5 minutes of these. Both clones gave release
1.0's final DEF (``dadba34c...``) and the ECO's (``4fa2e7aa...``).

Not checked, and weaknesses
---------------------------

- The placement of the new cells is by nearness to their pins. The router's
  clean result and the window figures above are the check that the channel
  had room; no congestion map of the ECO's global routes was read.
- The gate restore rests on a scope given by hand (``FLOW_ECO_SCOPE=u_regs``)
  and on the equivalence proofs that follow it.
- Macro timing and power rest on the typical-only SRAM view (estimates), as
  for release 1.0.
