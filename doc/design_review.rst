Plan review
===========

The plan's review, made before design work from the requirements and the
plan alone, is summarized here. Each finding gives the failing case that was
shown, its severity, the fix now in the specification, and the test or run
that covers it. A second review of the plan added the cases S1 to S4. The
last section gives, for every finding, the test or run that covers it now and
its result on the last whole sign-off run.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the first outline the channel under the macro span held the
       candidate array, three CORDICs and the bank slices: about 74,500
       cells in 1.00 mm2, 96% local density, while edge rows and macro gaps
       held almost nothing.
     - High
     - No edge rows (port 1 unused, 5 um margin for its ties), 30 um macro
       gaps, density budgeted by region (62% planned, 65% checked), the
       unwrapper head and the first and last candidates in the ends.
     - Density per region at the first placement, and the floorplan check
       in CI.
   * - R2
     - Reading the three slots in step with the final pass puts all 1,920
       words into that pass. A sink taking one word in two cycles then
       stretches it to about 3,780 cycles, 0.926 pairs per cycle.
     - High
     - The readout uses port 0 in cycles the loops leave free, arbitrated at
       the head of one operation bus, so each pixel has a one-pass read
       window. The sink rule is a window of 1,920 words in about 3,800
       cycles.
     - Bench runs sink_half (1.00006 pairs per cycle over passes 0 and 1
       of band 1, against which band 0 is read out by a sink taking one word
       in two, and STALL_COUNT 0) and sink_third (STALL_COUNT 1,781, no word
       lost).
   * - R3
     - Saturating the 12-bit amplitude at 4,095 made a = 2,100 and a = 4,000
       read the same, and with a two-quad reference clipping began at
       a = 1,024.
     - Medium
     - Shift the magnitude right by one plus log2 of the reference slot's
       quad count, then saturate.
     - Bench run amplitude (cases amp_one_quad and amp_two_quad: full
       scale, 4,000, 2,100 and about 1,024 with one- and two-quad reference
       slots) and the model's tests.
   * - R4
     - Bands run back to back, so a schedule rewrite at pass 5 made passes 6
       to 11 accumulate into the wrong slot, and a lattice rewrite
       overlapped a readout.
     - High
     - Configuration is written only while the lane is disabled and idle;
       any other write gets ERROR and changes nothing.
     - Bench run registers (every configuration register written while
       enabled: ERROR, all registers unchanged), amplitude (the same while
       disabled but not idle, then reconfiguration once idle) and disable.
   * - R5
     - Reset synchronizer flops were scan flops. A 0011 pattern put a 0 on
       the domain reset within four shifts and cleared every chain.
     - High
     - In test mode each reset synchronizer passes its pin straight through.
     - Scan shift simulation with a 0011 pattern (tests/scan). On the
       placed and stitched netlist, and again on the routed netlist
       (runs/route-closure.rst), all 16 chains gave the pattern after
       exactly their listed lengths, with the resets held high.
   * - R6
     - A beat dropped in pass 11 left the readout waiting for a write that
       never came while pass 0 of the next band waited on the interlock, a
       deadlock that only core_rst_n cleared. fs_rst_n alone mid-pass gave
       the same case.
     - High
     - Band abort on a tag error, an fs reset or a disable: the accumulator
       waits for the next start of pass 0, the readout gives up the band and
       releases the interlock, and bands never mix.
     - Bench run tag_errors (each error kind at the first, middle and last
       beat of pass 11 and of pass 1, then a band checked whole) and bench
       run resets (fs_rst_n alone in pass 11, then the next band's pass 0
       through the interlock).
   * - R7
     - Raising test_mode and scan_en together 0.5 ns after a core_clk edge
       cut the clock to a 0.5 ns pulse, and test_mode reached the gate
       unsynchronized.
     - High
     - test_mode reaches the gate through a synchronizer, and the tester's
       order is stated in the interface specification.
     - The controllers' pulse simulation (tests/pulse) passes on the RTL and
       on the routed netlist with extracted delays at ss and ff. On the
       routed netlist scan_en reaches the hclk mux's select up to 13 ns after
       its pin at ss, so the tester's order now leaves one scan_clk period
       after each scan_en change (runs/route-closure.rst). The bench run
       amplitude checks the core controller on the RTL in the tester's
       order: no core pulse in shift with scan_clk stopped, exactly two per
       capture, and that scan_clk pulses in shift reach the core (its outputs
       move), with no data checked across a shift.
   * - R8
     - core_rst_n between the two hclk synchronizer edges of the acknowledge
       returned OKAY with cleared read data; hresetn between two core
       cycles of a write wrote 0 to register 0.
     - High
     - The bridge resets only request, acknowledge and state flops, and
       decides OKAY or ERROR from one sampled acknowledge.
     - Bench run resets: hresetn in every hclk cycle and core_rst_n in
       every core cycle of a write and a read, each reset alone and all three
       together in mid-traffic, both core and fs resets over a FIFO
       transfer, all at their minimum length, and after a random start. The
       bridge unit test's reset sweeps.
   * - R9
     - A synchronizer on hresetn kept the slave in reset for the first two
       accesses after reset, which completed with reset values.
     - Medium
     - hresetn is used as delivered, with recovery and removal timed.
     - Bench run resets: an AHB access in the first hclk cycle after
       hresetn and after core_rst_n, and a beat in the first fs_clk cycle
       after fs_rst_n.
   * - R10
     - End-fed 1.6 um met5 straps at the stock pitch gave 3.1% drop at
       ss_100C_1v60, above the 3% limit.
     - High
     - Twice the met5 straps (27 um pitch) and four met4 straps per rail in
       each macro gap, planned at 2%.
     - Sign-off's drop check with the met5 strap ends as the only sources:
       1.39% on VDD and 1.42% on VSS at ss (run record "Whole sign-off
       run").

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ranges 60,000, 7,500 and 6,000 and a 15 degree error on slot 0,
       the right candidate (differences 2,500, 2,500, 0) and one at 10,000
       units (32,500, 32,500, 0) both saturate to 2,047, 2,047, 0 and tie,
       so the lane reports 2.5 m for a target at 10 m.
     - High
     - A configured difference shift ahead of the saturation, set so that
       no difference of the loaded lattice saturates.
     - Bench run tie and the model's tie test.
   * - S2
     - Pass 11 (slot 2) followed by pass 0 (slot 0): slot 2 still writes
       pixels 1,917 to 1,919 while a delayed readout wants bank 1. An
       arbiter that checks only the slot being accumulated lets the read
       and the write meet on one port.
     - High
     - The arbiter checks the bank of every loop in flight (issued at T or
       T-3), in any slot.
     - Bench runs arbiter_sweep (slot 2 to slot 0) and two_freq (slot 1
       to slot 1), and the memory unit test's port assertion.
   * - S3
     - Disabling the lane in mid-band could never reach idle, so no
       configuration write would ever be accepted again without a reset.
     - Medium
     - Clearing enable aborts the band being accumulated, a complete band is
       still read out, and beats are discarded until a start of pass 0
       after re-enable.
     - Bench run disable.
   * - S4
     - With test_mode high the hclk flops could only see scan_clk, which is
       not pulsed in capture, so the hclk chain shifted out what went in and
       no fault in the AHB logic was ever seen.
     - Medium
     - The hclk mux is selected by test_mode AND scan_en, and the tester
       pulses hclk in capture (held low at every switch).
     - The capture constraints time hclk; the pulse simulation covers the
       hclk mux.

Minor points
------------

All were taken into the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 50 45

   * - Id
     - Finding
     - Taken as
   * - M1
     - About 7.0 ns of logic per stage; five fa_1 levels take 6.7 ns.
     - Stages planned at four adder levels.
   * - M2
     - core_clk insertion expected at about 3.8 ns against a 4.0 ns limit.
     - Controller in the middle of the strip, trunk planned.
   * - M3
     - The depth output has about 4 ns from clock pin to port.
     - Output registers at the east pins.
   * - M4
     - The SRAM view is typical only.
     - Half-cycle read budgeted at 1.8 times the typical delay; figures on
       it are estimates.
   * - M5
     - Tap cells would swamp a placed-cell count.
     - The 88,000 excludes taps, fill and decap.
   * - M6
     - The cell list lacked the scaling multipliers, readout, control and
       buffers.
     - Added to the size estimate.
   * - M7
     - With two frequencies slot 2 is never written, so X reaches the
       residual in four-state simulation.
     - Slot 2 is not read, its CORDIC input is zero and its pair terms are
       zero.
   * - M8
     - I and Q reach 16,380, so the CORDIC's x grows to about 38,200.
     - 20-bit datapath with two guard bits.
   * - M9
     - Saturating to -2,048 to 2,047 is asymmetric.
     - Saturation to plus or minus 2,047.
   * - M10
     - A signed 16-bit clamp halves the range.
     - Distance clamped to 0 to 65,535.
   * - M11
     - A schedule that is not whole quads wraps I.
     - The register file refuses to enable with it.
   * - M12
     - A clock gate with its test enable high is opened by scan_en.
     - The controller's gate has its test enable tied low.
   * - M13
     - The controllers' flops stay on the functional clocks in shift.
     - The shift constraints define those clocks for them, with a reason.
   * - M14
     - The mux's unequal rise and fall delays take about 0.4 ns of the
       macro read's half period.
     - Budgeted.
   * - M15
     - A first pass that wrote only its half would leave the previous band's
       other half.
     - The first pass writes the whole word.
   * - M16
     - A reset of one side cleared the FIFO's other side asynchronously,
       inside its setup window.
     - Each side takes the other's reset through a synchronizer.

Release 1.1 ECO
---------------

Release 1.1 changes two register behaviours as an ECO of release 1.0's
layout (run record "Release 1.1 ECO"). The ECO's own failing cases, worked
through before its layout, are these.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A clear in the same core cycle as an event: a clear that wins over
       the event loses that event, and a count that wins leaves the counter
       uncleared.
     - High
     - The counter loads the event bit on a clear (it then reads 1), and
       the interface specification states the cycle.
     - Unit bench of the bridge, test_counter_collision (an event swept
       over each counter's clear, every case hit); a mutant in which the
       clear wins gave 14 failures
   * - E2
     - A counter write while the core domain is in reset, or right after
       it, could reach the register file before it is out of reset.
     - Medium
     - None needed: the bridge answers ERROR until its hclk side sees the
       core up, as for every access.
     - Unit bench test_counter_core_reset, and bench run registers (writes
       during and right after a core reset)
   * - E3
     - The register file sits in the east end, whose routed windows reach
       74%. New cells legalized there could push a window past what routed.
     - Medium
     - The new cells go to free sites near their loads, with every start
       cell locked, and only the changed nets are routed again.
     - The windows holding new cells went from 58 to 64% to 58 to 65%, below
       the east end's worst window (74.3%, unchanged); the router left 0
       violations (run record "Release 1.1 ECO")

Release 1.2 spare cells
-----------------------

Release 1.2 adds islands of spare cells to release 1.1's routed layout
(specification, "Spare cells"; run record "Release 1.2 spare cells"). The
plan's failing cases, worked through with the plan, are these. The figures
are from the spare stage and the project's checks on release 1.2's layout in
the working copy, and the release run repeats them.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An island on the grid point in the east end's densest window (74.3%)
       adds 246 um2 of cells where the router has least room, and the
       AHB bridge's island falls in the same window.
     - Medium
     - A point whose window would pass 72% moves to the nearest window that
       stays within it, 30 um inside its edge. Three islands moved by 55 to
       98 um.
     - That window went from 74.5 to 75.3% by cell centres, fill and decap
       aside, and the floorplan check's worst east-end window stayed at
       74.3%. The router left 0 violations (run record "Release 1.2 spare
       cells")
   * - P2
     - A spare input left floating sits near mid-rail, draws crossover
       current and can oscillate, and a floating clock or reset input could
       toggle a spare flop.
     - High
     - Every input, clock, reset, set and scan pins included, is on the
       island's tie cell LO output. Tie nets are the only nets routed.
     - The plan check (``make spares-plan-check``): 4,576 spare inputs on
       their island's tie net, 0 floating. A mutant with one input taken
       off its tie net fails it
   * - P3
     - A spare flop whose clock pin joins the nearest clock-tree leaf adds
       load and shifts that leaf's arrivals, which changes the signed-off
       trees; a tied one can't be used without new clock wiring.
     - Medium
     - Clock pins are tied. A fix that uses a spare flop must route its
       clock from a leaf net and is timed with it.
     - Sign-off's frozen group keeps clock_tree with only the spare
       registers excepted, and the routed clock tree check gives release
       1.1's insertion and skew (run record "Release 1.2 spare cells")
   * - P4
     - A spare flop on a scan chain changes the chains' lengths and shift
       paths, and with tied inputs would break the flush.
     - High
     - Spare scan inputs are tied and no spare is stitched. The floorplan
       check fails a chain that holds a spare, and leaves spare flops and
       clock gates out of its count.
     - Floorplan check on the final DEF: 16 chains of 18,548 flops, 520
       spare flops and clock gates left out. The plan check finds no spare
       in a chain, and a mutant with a spare on chain 0 fails it. Scan
       shift passes on release 1.2's netlist
   * - P5
     - The islands take free sites in which decap stood, so the grid loses
       decoupling and static and dynamic drop rise.
     - Low
     - Decap and fill return to the sites left free after the spares.
       Decap fell from 742,984 to 717,010 um2 (3.5%).
     - Sign-off's ir group on release 1.2 (run record "Release 1.2 spare
       cells"). Static drop does not depend on decap, and dynamic drop is
       not analysed

Release 1.3 fix
---------------

Release 1.3 serves byte and halfword reads in metal alone, with release 1.2's
spares (specification, "Release 1.3 fix"; run record "Release 1.3, byte and
halfword reads"). The plan's failing cases, worked through with the plan, are
these.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A narrow-read term without the core's state serves a byte read while
       the core domain is in reset, so the request waits on a side that
       cannot answer and the bus stalls.
     - High
     - The term takes ``net42811`` (core not up) in the same nor2 as
       hwrite, so a narrow read while the core is down still gets ERROR.
     - Bench run registers: byte reads while core_rst_n is low, and in the
       first hclk cycle after the slave sees the core up
   * - F2
     - A term without hwrite also serves byte and halfword writes, which the
       core side would take as word writes of partial data.
     - High
     - hwrite enters the term's first nor2, so every write keeps release
       1.2's rule.
     - Bench run registers and the bridge unit bench: writes of every size
       and alignment get ERROR and change nothing
   * - F3
     - A term on hsize[1:0] alone serves a misaligned halfword
       (haddr[0] high) and sizes above a word (hsize[2] set).
     - Medium
     - hsize[2] and hsize[1] enter the nor2, and hsize[0] with haddr[0] the
       a21oi.
     - Bench and unit bench rows of every size and alignment
   * - F4
     - Taking the ID bit from the decode net ``_002186_`` routes that net
       again, and its met4 wire with it, so a frozen layer changes.
     - High
     - The bit takes ``eco_net45806``, the decode already gated by reg_req,
       whose wire stays on met1 to met3.
     - Sign-off's frozen group with met4, via3, met5 and via4 kept, and the
       GDS comparison with release 1.2
   * - F5
     - Routing every touched net from scratch moves wire that need not move
       and can leave a long net such as ``net42811`` on new tracks.
     - Medium
     - A net that only gains pins keeps its wire, which the router extends.
       Only nets that lose a pin, and the one that makes way, are routed
       again.
     - Sign-off's frozen group holds nets_rerouted to the plan's 16
   * - F6
     - The spare outputs are li1 pins without a contact, so a wire to them
       needs mcon, and a plan that claims met1 to met3 alone orders too few
       masks.
     - Medium
     - The plan lists mcon, met1 to met3, via and via2 as the masks that may
       change, and li1 and the layers below it as unchanged.
     - GDS comparison with release 1.2, layer by layer
   * - F7
     - A used spare with an input left on its tie, or on no net, reads
       constant or floating.
     - High
     - Every input of a used spare is named in the fix, and the fix's mux
       takes its select on its own A1.
     - The plan check with the fix's file: used spares listed, none with an
       input tied or open, and a mutant of each kind fails
   * - F8
     - Four more gate levels on the AHB inputs' paths could eat the input
       budget at ss, and the ID bit's extra load the read path's.
     - Low
     - The paths had several ns in hand (specification, "Release 1.3 fix").
     - The changed paths' slack before and after (``make eco2-paths``) and
       sign-off's slack group

Release 2.0 clock gating
------------------------

Release 2.0 adds functional clock gates to release 1.3's function
(specification, "Clock gating"). The plan's review of that release found
three serious faults, each fixed in the plan before the RTL was written. The
table names the run or test that covers each case now. "Locked bench" is the
bench of release 1.3, which release 2.0 must pass unchanged, and "review
checks" are ``make -C tests/review run``, two own runs at the lane's ports.
``make -C tests/review faulty`` applies five patches to a copy of the RTL that
gate as the findings describe, and the named run must fail on each; all five
failed (last column).

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - Id
     - Case
     - Covered by
     - Seen to fail on
   * - P1
     - Weight, shift and reference-slot copies reach every candidate
     - Locked bench, workload (every word of three bands) and three_freq
       (weights, shift 5 and reference slot 1 written). The 15 edges
       themselves cannot be seen at the ports, only the arrival before the
       first pixel. The unit lockstep bench compares the gated register file
       and unwrapper with release 1.3's in every cycle
     - \-
   * - P1
     - A lattice read completes
     - Locked bench, registers (lattice readback, fails after 64 waits) and
       resets; review check copies_after_reset
     - The lockstep bench's planted fault (a token that lattice reads do not
       set): the ports differ from cycle 497
   * - P1
     - CTRL.enable checked against the new schedule after a write
     - Locked bench, registers (24 write-then-enable cases)
     - \-
   * - P1
     - CTRL.enable and the schedule copies after a core reset
     - Review check copies_after_reset; no run of the locked bench writes a
       schedule other than the reset one before a core reset
     - Schedule flags refreshed only by writes: "enable after core reset"
       answered ERROR
   * - P2
     - STATUS sticky bits and ABORT_COUNT
     - Locked bench, tag_errors, registers, disable and resets
     - \-
   * - P2
     - Stall count
     - Locked bench, sink_third (rises, cleared mid-band, counts on); workload
       and sink_half (stays 0)
     - \-
   * - P2
     - Busy flags while the lane runs
     - Locked bench, registers (STATUS while accumulating) and amplitude
       (readout held, configuration writes refused)
     - \-
   * - P2
     - Busy flags after a disable in pass 11
     - Review check disable_pass_11; no run of the locked bench writes in that
       window
     - Busy flags enabled by a STATUS write: the write answered OKAY; the
       unwrapper's busy flag so enabled: band 1 word 561 wrong
   * - P3
     - Last word of a band under back-pressure
     - Locked bench, sink_third, sink_half, gaps, amplitude, two_freq, tie,
       arbiter_sweep and workload
     - A valid-only output register fails workload at band 1 word 0
   * - P3
     - Readout start
     - Every run of the locked bench with output ("output incomplete")
     - \-
   * - P3
     - Last pixels of a band through partly gated stage groups
     - Locked bench, workload (every word), gaps and the sink runs; the unit
       lane bench (gated readout, CORDICs and output beside release 1.3's,
       56 bands)
     - A valid-only head group fails workload at band 0 word 1916; two of the
       lane bench's three planted faults fail on a band's last pixel

The locked bench passes all 12 runs on two of the faulty gatings (the schedule
flags refreshed only by writes, and the busy flags enabled by a STATUS
write), which is why the review checks were written. The minor points Q1 to
Q5 are in the plan: Q1 and Q2 in the clock tree (specification, "Clock
tree"), Q3 in the gate wrapper, Q4 in the gating table (the idle bank
slices, the unwrapper tail and the reference line are gated) and Q5 in the
flop counts of the gated-flop list.

Status on the release
---------------------

The release 1.0 run (run record "Release 1.0") rebuilt the layout from a
clean checkout of commit 46d51bf with ``make signoff``, which ran the
project's own checks and the whole sign-off run, and ended SIGNOFF PASS with
nothing open. Its final DEF is the same file as that of the whole run on the
layout of commit 26a64de (run record "Whole sign-off run"), and every group
and figure came out the same, so the results below, taken from that run,
hold for the release. "Pass" there means that the named sign-off group, or
the bench run in sign-off's bench and gatesim groups, passed. "Beside the
run" marks the project's own checks, which were run by hand on the same
layout. The model's tests and the unit benches are not part of a whole run.
They were run at the release commit's RTL and model (``make model-test``,
68 tests, and ``make unit``, six benches), and all passed.

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * - Id
     - Covered by
     - On the last whole run
   * - R1
     - Floorplan check on the placed DEF (``make check-floorplan``) and on
       the final DEF (``make check-floorplan-routed``), and sign-off's
       placement group
     - Pass beside the run on both, and placement passes
   * - R2
     - Bench runs sink_half and sink_third, in sign-off's bench group and
       again on the netlists in its gatesim group
     - Pass
   * - R3
     - Bench run amplitude, and the model's amplitude tests
     - Pass. The model's tests pass at 2c032da
   * - R4
     - Bench runs registers, amplitude and disable
     - Pass
   * - R5
     - Scan shift simulation (``make scan-sim``) with a 0011 pattern on the
       routed netlist, all 16 chains
     - Pass beside the run
   * - R6
     - Bench runs tag_errors and resets
     - Pass
   * - R7
     - Pulse simulation on the routed netlist at ss and ff (``make pulse-
       netlist``) and on the RTL (``make pulse``), and bench run amplitude
     - Pass. The netlist runs pass beside the run, the RTL run at 2c032da
   * - R8
     - Bench run resets, and the bridge unit bench's reset sweeps
     - Pass. The unit bench passes at 2c032da
   * - R9
     - Bench run resets
     - Pass
   * - R10
     - Sign-off's ir group, fed only at the met5 strap ends
     - Pass, 1.39% on VDD and 1.42% on VSS at ss
   * - S1
     - Bench run tie, and the model's tie test
     - Pass. The model's tests pass at 2c032da
   * - S2
     - Bench runs arbiter_sweep and two_freq, and the memory unit bench's
       port assertion
     - Pass. The unit bench passes at 2c032da
   * - S3
     - Bench run disable
     - Pass
   * - S4
     - Sign-off's slack group in capture, which times hclk, and the pulse
       simulation of the hclk mux
     - Pass, capture setup +0.267 ns at ss and hold +0.131 ns at ff. The
       netlist pulse runs pass beside the run
   * - M1
     - Sign-off's slack group, func setup at ss
     - Pass, +0.267 ns
   * - M2
     - Tree check on the final database, each corner on its own SPEF
       (``make check-clock-tree-routed``)
     - Pass beside the run, core_clk 3.703 to 3.875 ns at ss, skew 0.172 ns
   * - M3
     - Sign-off's slack group on the 3.2 ns output budget, and its clocks
       group on the port registers' arrival
     - Pass, every output at least +3.556 ns at ss, and the port registers
       within 0.071 ns of the mean on core_clk
   * - M4
     - Sign-off's slack group with the 10% derate on the macro's typical view
     - Pass, as an estimate
   * - M5
     - The flow's placed cell count, without taps, fill and decap
     - Met, 88,344 placed cells (run record "Closure at the frozen
       outline")
   * - M6
     - Sign-off's size group
     - Pass, 82,860 cells without buffers and ties, 83,097 synthesized
   * - M7
     - Four-state reset simulation (``make xprop``), and bench run two_freq
     - Pass. xprop (six runs) passes beside the run
   * - M8
     - CORDIC unit bench, the model's CORDIC tests, and the bench runs with a
       two-quad slot
     - Pass. The unit bench and the model's tests pass at 2c032da
   * - M9
     - The model's saturation test, the unwrapper unit bench, and bench run
       tie
     - Pass. The unit bench and the model's tests pass at 2c032da
   * - M10
     - Bench run amplitude (amp_two_quad clamps 13 pixels at 65,535)
     - Pass
   * - M11
     - Bench run registers (refused enables), and the model's schedule tests
     - Pass. The model's tests pass at 2c032da
   * - M12
     - Pulse simulation (in shift only scan_clk reaches each controller's
       output), and bench run amplitude (no core pulse in shift with scan_clk
       stopped)
     - Pass. The netlist pulse runs pass beside the run
   * - M13
     - Sign-off's constrained and sdc groups, and its slack group in shift
     - Pass, shift setup +2.209 ns at ss (the recovery of fs_rst_n) and hold
       +0.131 ns at ff
   * - M14
     - Sign-off's slack group on the macro read capture at ss
     - Pass, as an estimate
   * - M15
     - Every bench run (bands back to back in workload), the memory unit
       bench, and the model's first-pass test
     - Pass. The unit bench and the model's tests pass at 2c032da
   * - M16
     - Sign-off's crossings group, and bench run resets (both resets over a
       FIFO transfer)
     - Pass
