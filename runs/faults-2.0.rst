Release 2.0, five faults of the head and a new layout
=====================================================

Five faults were found in release 2.0's head after its RTL freeze: two in the
RTL, one in the constraints and two in the project's own checks. They were
mended together and laid out once, with the clock-tree work that the first
gated layouts had left open. This record gives each fault's cause, its mend
and the test that fails before the mend and passes after it, then the new
layout. Release 2.0 is still not signed off; the open items are at the end.

A disable at the end of pass 11
-------------------------------

The ingest and the accumulator each kept a band state and each decided an
abort when enable fell. The ingest leaves its band when it sends the first
pixel of the band's last beat; the accumulator still holds the last pixels
for a cycle or two. A disable whose enable copies fell in that window made
the accumulator drop the band on its own enable term and raise
readout_abort, while the ingest, already out of its band, raised no abort.
The readout gave up after 1,915 of 1,920 words with no band-last word, and
STATUS, ABORT_COUNT and BAND_COUNT showed nothing.

The accumulator now ends a band only on the ingest's abort or on its last
operation (``drop = in_band && band_abort``), and a pixel 0 that meets an
abort waits a cycle. The unit bench ``tests/unit/late_disable`` writes CTRL
to 0 from 150 to 260 ns after the handshake of pass 11's last beat, every
2 ns, and holds every point to "read out whole" or "aborted and counted".

=====================  ==========================================================
RTL                    ``make -C tests/unit/late_disable run``
=====================  ==========================================================
before (c28f736)       FAIL, 8 of 58 points: 188 to 200 ns and 204 ns give 1,915
                       words, no band-last, STATUS 001, ABORT_COUNT 0
after                  PASS, 58 of 58: aborted and counted up to 186 ns (STATUS
                       201, ABORT_COUNT 1), whole from 188 ns
=====================  ==========================================================

An fs reset under a live core side
----------------------------------

fs_rst_n cleared the core side's read pointer and write-pointer
synchronizers asynchronously, through ``u_rst_fifo_core``, while the beat
register and the band state stayed out of reset on the same clock. The ten
flops clear at slightly different times, so a core edge in that window could
load a beat mixed from several rows and judge it at the next edge. The ingest
now sees fs_rst_n only as a level through a two-flop synchronizer on
core_clk (``u_ingest.u_fifo_sync``): pops and the tag check stop at once and
the read pointer is cleared synchronously from the next edge. No core flop is
reset from the fs side. The pin's path to that synchronizer is held to half
the core period, so that it takes the reset no later than one edge after the
write pointer's synchronizers see the pointer drop (constraints/func.sdc).
The crossing entry of the two resets in signoff/bagley_dml_base.toml now
gives the reason for the assertion as well as the release.

The unit bench ``tests/unit/fs_reset`` models the reset tree: it finds the
core_clk flops that fs_rst_n reaches in the RTL under test and makes one of
them, or all but one, act 300 ps late, with the reset's fall swept over two
core cycles in 100 ps steps, for a band in pass 1 and for an idle lane.

=====================  ==========================================================
RTL                    ``make -C tests/unit/fs_reset run``
=====================  ==========================================================
before (c28f736)       FAIL, 9 of 32 cases: STATUS 301 (a tag error) for a band,
                       STATUS 201 and ABORT_COUNT 1 for an idle lane
after                  PASS, 24 of 24 cases, 4,272 points
=====================  ==========================================================

The other unit benches, the locked bench on the RTL (12 of 12 runs), xprop
(6 of 6), the pulse simulation, coverage (lines 99.8%, branches 99.4%), the
gated-flop list (17,008 of 17,664 core_clk flops gated) and the duty check
(279 gates) pass on the mended RTL. Synthesis gives 83,071 cells and 18,626
registers.

Test pins without a bound
-------------------------

Every mode held test_mode and scan_en by case analysis, so nothing bounded
their paths, and neither pin had a port buffer. A fourth timing mode,
``test_pins`` (constraints/test_pins.sdc), leaves both pins free with the
clocks and port delays of func and scan_clk held low, and bounds every path
from them: test_mode to each controller's test synchronizer within half a
period, scan_en to each scan synchronizer within a period, both to the clock
muxes' selects within the interface's 13 ns, and every other endpoint within
three periods of its clock (hclk's within one). The specification's "Clock
domain crossings" gives each bound's reason. Layout repair sees the mode at
every stage, both pins get port buffers, and sign-off times the mode as its
fourth. On a placed layout of the flow before these changes the mode failed
at once: the test pins' worst slack was -6.987 ns (scan_en) and -5.575 ns
(test_mode). With repair in the mode and the port buffers it was +2.573 and
+2.401 ns at placement, and after the clock tree test_mode reached the fs
controller's synchronizer with 1.483 ns to spare of its 5 ns bound.

Checks that passed whatever they found
--------------------------------------

The routed proof's recipe passed every nonzero exit once its pending row was
listed, and the routed stage's check passed any negative slack under a listed
key. The proof now passes under its key only with the exit status that the
row names as "(exit N)", and a slack miss only at or above the worst slack
and at or below the endpoint count that its row gives, at the row's corner.
The floorplan and global-route checks read a figure from their rows the same
way. Each was run on bad inputs:

===========================================  ======================================
Input                                        Result
===========================================  ======================================
slack table, -1.365 ns on 2 endpoints, row   PASS, listed
-1.365 ns at ss on 2 endpoints
-1.400 ns on 2 endpoints                     FAIL, worse than the row
-1.365 ns on 3 endpoints                     FAIL, worse than the row
-0.100 ns on 1 endpoint at ff                FAIL, the row names ss
a row without a figure                       FAIL
proof exit 1 or 124, row "(exit 2)"          FAIL
proof exit 2, row "(exit 2)"                 PASS, listed
overflow 413 tracks, row "412 tracks"        FAIL
===========================================  ======================================

The macro read budget
---------------------

The bank macro's typical view carried 10% each way, while the specification
budgets the half-cycle read at 1.8 times the view's read delay. The late
derate on the macro's cells is now 1.80 (constraints/common.sdc), and each
routed stage writes the worst half-cycle read slack per mode at ss
(``*_macro_read.txt``). On the layout of the head before the change the
worst was +0.940 ns at ``u_bank_1_0.u_sram.rdata[6]``. Figures that rest on
the macro's view are estimates.

The new layout
--------------

The layout was built from the mended RTL (83,071 cells after synthesis) at 8
threads with ``make floorplan place cts route final gds`` and the routed
checks. Beside the five mends it takes four changes of the flow.

Pins. The first gated layouts had placed their pins anew, so 410 lines of
the outline DEF written from them differed from release 1.3's. The
floorplan now places every signal pin exactly as
signoff/start/release-1.3-outline.def gives it, and scan stitching leaves
the scan pins where they are. The outline DEF written from the new
floorplan equals the committed one but for its header, and ``make
release-1.3-layouts`` rebuilt release 1.3's four layouts from its commit with
their four digests matching and wrote the same outline DEF again. Sign-off's
frozen group reads release 1.3's rebuilt final DEF as its start, since it
stops on a start without cells ("start.v holds no cell").

Clock tree. The trunk's last level had driven stubs of up to 300 um to each
tap root, and the taps, which take equal register counts, put two roots of
tap 7 2,677 and 2,935 um east on a buffer at 1,242 um. The roots now stand
on the trunk's line and each goes to the trunk buffer whose planned span
holds it; a macro's gate hangs from the nearest root and stands at the
macro's clock pin; the core controller's gate and mux stand at the trunk's
root; leaf drivers early by more than 0.38 ns get a clock delay buffer. Core
clock figures at ss without derates:

======================================  ===============  ===============  ==============
Tree                                    Placement        Routed           Skew, routed
======================================  ===============  ===============  ==============
fp layout, builder's buffer per gate    3.621 to 4.427   not checked      -
Trees by place only (previous RTL)      3.501 to 4.192   3.718 to 4.534   0.816
Roots on the trunk, macro gates up      3.396 to 4.099   3.554 to 4.460   0.907
Controller at the root, roots by span   3.291 to 3.895   3.491 to 4.257   0.766
Head, frozen pins, test_pins mode       3.367 to 3.913   3.513 to 4.192   0.679
======================================  ===============  ===============  ==============

The head's line is the layout below; the others were scratch runs from the
same or the previous netlist. A scratch run in which a macro's gate stood at
the macro's centre clocked that macro at 4.625 ns once routed, which led to
placing the gate at the pin. Insertion and skew still miss the specification
after these three attempts and are listed in signoff/pending with their
cause. The routed tree adds about 0.3 ns to the placement estimate at its
latest sinks.

Global route. The head's placement asks for more than detailed routing can
fill on about 21% of the die, and the second whole route after repair left
1 to 23 tracks of overflow on met2 and met3 beside the west macros' corners.
A third whole route now routes by room alone and keeps what is left, which
the check holds to the figure in signoff/pending (25 tracks). The head's
layout ended with 1 track, and detailed routing left 0 violations.

ECO. Extraction reads the nets that a repair changed as open until they are
routed, so the ECO's first round could leave a weak buffer on a long net (a
buf_2 on 0.38 pF, 2.9 ns of slew, setup -1.473 ns after one round on a
scratch layout). The ECO now runs two rounds. On the head's layout detailed
routing ended at +0.113 ns of setup with hold at -0.283 ns at ss on 10
endpoints; after the two rounds setup is +0.187 ns and hold +0.104 ns at ff.

=====================================  ==================================================
Routed stage (``5_eco_slack.txt``)     Head's layout
=====================================  ==================================================
Setup, ss                              +0.189 ns func and capture, +0.187 ns test_pins
                                       (core_clk), +0.294 ns fs_clk
Hold, ff                               +0.104 ns (core_clk)
Half-cycle read, ss                    +0.282 ns at u_bank_0_3.u_sram.rdata[21]
DRC, antennas, unrouted nets           0, 0, 0
Routed netlist against the RTL         equal (26 s against the synthesized netlist's
                                       proof, 3 s register by register)
=====================================  ==================================================

The own checks on the routed layout: the floorplan check passes (59.7%
utilization of cells and taps, worst window 80.4% at the east end), scan
shift through all 16 chains passes, the pulse simulation of the routed
netlist passes at ss and ff, and the four-state reset simulation passes
(6 of 6). The own clock-tree check on the routed layout also finds the scan_en
network's slew at 1.825 ns at one buffer input against 1.5 ns, which is
listed. The output's two clock gates stand about 0.5 ns before the port
registers' mean, as a gate's latch must, and are listed under
[[timing.offset]] with that reason.

.. image:: head-routed.png
   :width: 100%

The routed layout of the head (``make route-picture``): the west end holds
the ingest, the east end the output and the registers, the channel the
trunk and the unwrapper.

Sign-off run
------------

``signoff run signoff/bagley_dml.toml -j 8`` on the head's layout, built from this
commit's sources (26 December 2026, 08:18 to 09:05 UTC), ended SIGNOFF FAIL:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 579 s
   PASS  slack        93 of 93 items passed, 765 s
   PASS  power        5 of 5 items passed, 1791 s
   PASS  ir           2 of 2 items passed, 2427 s
   PASS  gatesim      24 of 24 items passed, 2810 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR rtl          0 of 1 items passed, 344 s
   ERROR clocks       0 of 1 items passed, 720 s
   FAIL  electrical   21 of 37 items passed, 735 s
   FAIL  drc          3 of 4 items passed, 2787 s
   FAIL  record       9 of 16 items passed, 0 s
   SIGNOFF FAIL bagley_dml (not signed off): 26 passed; failed: rtl, drc,
   clocks, electrical, record; not applicable: rebuilt, levels, faults

Its figures: power_mw 103.06 (goal at most 160), setup_slack_ns 0.2125,
and release 1.3's ports, pins, pin order and outline unchanged in the frozen
group. The clocks group stopped on a [[timing.offset]] entry for the output's
clock gates, which matched no register since sign-off counts flops alone;
the entry was taken out, and ``--only clocks`` then failed on the clock
pins' slew at tt (282.05 ps at ``u_out.mem[51][31]``, 3,391 of 18,626 pins
over 150 ps). Each miss stands in signoff/pending with its figure:

- rtl: the check's reader makes the ingest FIFO's 16 rows, each written on
  its own gated clock, one memory cell that it does not map.
- clocks: a gate copy drives up to 16 registers within 100 um with an
  sdlclkp_4, whose edge at tt is slower than release 1.3's clkbuf_8 leaves.
- electrical: four slew pins (1.919 ns at an antenna repair buffer and
  1.749 ns on the scan_en network) and two capacitance pins, one a macro
  output.
- drc: two ct.1_b shapes at (1309.97, 502.10).
- record: the figures differ from release 1.3's row, as they must.
