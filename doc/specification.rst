Bagley-DML specification
========================

Bagley-DML is one demodulation lane of the iToF depth-camera processor. It
takes a band of three sensor rows (640 columns) from the frame store as twelve
subframe passes, accumulates each pixel's I and Q per modulation frequency in
twelve SRAM banks, and on the band's last pass turns every pixel into a phase
and an amplitude per frequency. It then picks the wrap candidate with the
smallest weighted residual and sends distance and amplitude out. The chip
places two copies of the lane, one per sensor head, and both use this layout.

The block is one flat level, ``bagley_dml``, on sky130hd with twelve
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (683.1 x 416.54 um each). The core
clock is 112.5 MHz. Ports, registers and the rules that a user of the block
must follow are in the interface specification (doc/interface.rst). This
document covers how the lane works, its arithmetic, its floorplan and clocking,
and how the main sizes and margins follow.

Names
-----

=================  ==========================================================
Item               Name
=================  ==========================================================
Level              ``bagley_dml``
Clocks             ``core_clk`` 8.888 ns, ``fs_clk`` 10.0 ns, ``hclk`` 20.0 ns,
                   ``scan_clk`` 40.0 ns
Modes              ``func``, ``shift``, ``capture``, and ``test_pins`` for
                   timing alone
Resets             ``core_rst_n``, ``fs_rst_n`` (asserted asynchronously,
                   released through a synchronizer in their own domain),
                   ``hresetn`` (AHB-Lite reset, used as delivered)
Sizing parameter   ``NCAND``, the wrap candidate count (8 to 20)
=================  ==========================================================

Data flow
---------

A band is 3 x 640 = 1,920 pixels. Each pass carries the band once for one
subframe, two pixels a beat, 960 beats, in raster order (row 0 column 0
first). The core takes one pixel (one tap pair) per core cycle, so a band takes
12 x 1,920 = 23,040 core cycles. VGA at 30 depth frames per second with twelve
subframes needs 110.59 M tap pairs per second. That is 0.98304 of the core
rate, and at most one stall in 60 core cycles (0.98333) is allowed.

======================  ====================  ==================================================
Unit                    Instance              Function
======================  ====================  ==================================================
``dml_ingest``          ``u_ingest``          Asynchronous FIFO of 16 beats from fs_clk to
                                              core_clk, tag check, beat split, tap difference
``dml_accum``           ``u_accum``           Pass schedule, pixel counter, operation bus head
                                              with the arbiter and the readout interlock
``dml_bank``            ``u_bank_S_B`` (12)   Read-add-write loop and readout read on port 0
``dml_sram``            inside each bank      Wrapper of the SRAM macro
``dml_readout``         ``u_readout``         Readout sequencer, word alignment, output credits
``dml_cordic``          ``u_cordic_S`` (3)    Vectoring CORDIC, phase and magnitude
``dml_unwrap``          ``u_unwrap``          Distance scaling, pair differences, candidate
                                              array, running minimum, output word
``dml_cand``            inside the unwrapper  One wrap candidate: residual bit heap
``dml_out``             ``u_out``             Output FIFO and valid/ready
``dml_ahb``             ``u_ahb``             AHB-Lite slave and bridge to core_clk
``dml_regs``            ``u_regs``            Register file and configuration bus
``dml_occ``             ``u_occ_core``,       On-chip clock controllers
                        ``u_occ_fs``
``dml_test_clock_mux``  ``u_tmux_h``          hclk or scan_clk for the hclk domain
``dml_reset_sync``      per domain            Reset synchronizer with test bypass
======================  ====================  ==================================================

SRAMs, clock gates (``dml_clock_gate`` in the controllers and
``dml_clock_gate_scan`` for the functional gates, see "Clock gating") and
synchronizers (``dml_sync``) sit behind wrappers, so that the rest of the RTL
holds no kit cell.

Ingest
~~~~~~

Each beat carries ``fs_data`` = {pixel 1 tap B, pixel 1 tap A, pixel 0 tap B,
pixel 0 tap A} (12 bits each, unsigned) and ``fs_tag`` = {start of pass, pass
index}. The beats cross into core_clk through a 16-entry FIFO with Gray
pointers. The core side pops one beat every two cycles and emits pixel 0, then
pixel 1, each as the 13-bit signed tap difference d = tap A - tap B.

The core side checks the tag sequence. Out of a band it discards beats until
one carries start of pass with pass index 0, which begins a band. In a band the
first beat of each pass must carry start of pass and the next pass index
(0 to 11 in order), and every other beat must carry start of pass low and the
same pass index. A pass has exactly 960 beats. Any other beat is a tag error:
the band is aborted, and the offending beat is judged again as if out of a band
(so a start of pass 0 begins a new band at once).

Accumulation and the bank schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is one modulation frequency of the frequency set. Slot s owns four
macros. Pixel p (row r, column c) lives in bank b = c mod 4 at address
a = r x 160 + c / 4 (0 to 479), as the word {I[15:0], Q[15:0]} in two's
complement. Three slots use 5,760 of the 6,144 words.

The pass schedule maps each pass index to a slot and a phase (0, 90, 180 or
270 degrees). Each slot's passes come in whole quads, one quad of each phase
being one quad, and each slot has zero, one or two quads. The accepted
schedules have quad counts (1, 1, 1) or, with two frequencies, (1, 2, 0) or
(2, 1, 0) for slots 0, 1 and 2. The register file refuses to enable the lane
with any other schedule.

For each pixel, a pass of phase 0 adds d to I, 180 subtracts d from I, 90 adds
d to Q and 270 subtracts d from Q. The swapped-tap subframe therefore cancels
the tap mismatch. The first pass of a slot in a band (its lowest pass index)
writes the whole word without reading: the term in its half and zero in the
other. Later passes read, add and write. Two quads reach at most
4 x 4,095 = 16,380, so 16 bits hold I and Q without overflow.

The accumulate loop runs on port 0 with a fixed latency. At edge A the macro
samples the read. Read data arrives after the falling edge and is captured at
A+1 in flops that sit at the macro pins with no logic in front of them. The sum
is registered at A+2, and the macro samples the write at A+3. Consecutive
pixels go to consecutive banks, so a bank is revisited at A+4 at the earliest,
and the loop is within four cycles with read and write included. A stall only
delays the next read, so a loop that has started always finishes.

Operation bus and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~

The readout also uses port 0, in cycles that the accumulate loops leave free.
Port 1 is not used, because its pins face the die edge. Its inputs are tied
(csb1 high, clk1 and addr1 low). One operation bus from ``u_accum``, pipelined
east, carries both kinds of operation to the twelve slices, so their relative
timing at every slice is the same as at the head, where the arbiter decides.

An accumulate operation issued at head cycle T occupies port 0 of its slot and
bank at T (the read, for a pass that reads) and at T+3 (the write). A readout
read of pixel p issued at T reads bank (p mod 4) of every active slot. The
arbiter issues it only if no accumulate operation issued at T or at T-3 names
the same bank, in any slot. It therefore checks every loop in flight, including
the last writes of the previous pass or band, and not only the slot being
accumulated. Accumulate operations have priority. With accumulation running
at full rate, the banks at T and T-3 are b and b+1, so the readout finds its
bank free within two cycles and then keeps pace at one pixel a cycle.

Readout and interlock
~~~~~~~~~~~~~~~~~~~~~

The readout of a band starts with its pass 11. It reads pixel p only after the
pass 11 write of p has been sampled (at least one cycle after T+3), and must
read it before the next band's pass 0 writes p. The accumulator holds a pass 0
operation for pixel q until the readout of the previous band has issued its
read of q, or has finished or given up. No later pass needs the interlock,
because it cannot start before pass 0 has finished. Each pixel therefore has a
read window of one pass (1,920 cycles), and a sink that keeps to the rule in
the interface specification ("Output") never stalls the ingest. A slower sink
stalls the ingest through the interlock, and a stopped sink holds the lane
with no loss.

The readout issues a read only when the output FIFO has a free credit for the
word that the read will become. A credit returns two cycles after the sink
takes a word, through a flop at each end of the strip, and the output FIFO is
deep enough for the whole credit loop (see Budgets).

Each read returns one word from each active slot. The words travel different
distances and are aligned by delay before they enter the three CORDICs
together. With two frequencies slot 2 is neither read nor used.

Band abort
~~~~~~~~~~

A band is aborted on a tag error, when the fs domain is reset, and when
software clears the enable bit while the band is being accumulated. The
accumulator then waits for the next start of pass 0. If the aborted band is
already in readout (the abort falls in its pass 11), the readout gives up the
rest of it and releases the interlock. Pixels already read still leave the
lane. The ingest decides every abort, and the accumulator ends a band only
with the ingest's abort or with the band's last operation. A band is complete
once the ingest has accepted its last beat (the last beat of pass 11). A later
abort never affects it, and its last two pixels still reach the accumulator.
The output therefore shows an aborted band as a band-first word that is not
followed by a band-last word before the next band-first word, or shows nothing
of it, and never mixes words of two bands.

CORDIC
~~~~~~

Each slot's I and Q go through a vectoring CORDIC that gives phase (a fraction
of a turn, 16 bits) and magnitude once per cycle. The arithmetic, which the
reference model copies bit for bit, is:

1. If I < 0, x0 = -I, y0 = -Q and z0 = 32,768 (half a turn). Otherwise
   x0 = I, y0 = Q, z0 = 0. Then x0 and y0 are shifted left by two guard bits.
2. For i = 0 to 15: if y >= 0, x = x + (y >>> i), y = y - (x >>> i),
   z = z + A(i); otherwise x = x - (y >>> i), y = y + (x >>> i),
   z = z - A(i). The shifts are arithmetic and use the values from before the
   iteration. z is taken modulo 65,536.
3. The phase is z after iteration 15. The magnitude is
   (x x 39,797) >> 18, where 39,797 is 1/K (0.6072529) in 16 fractional bits
   and the remaining two bits of the shift remove the guard bits.

A(i) = round(atan(2^-i) x 65,536 / 2 pi): 8192, 4836, 2555, 1297, 651, 326,
163, 81, 41, 20, 10, 5, 3, 1, 1, 0. I and Q reach 16,380, so x grows to about
38,200 before the guard bits, and the datapath is 20 bits signed. A zero
vector gives magnitude 0 and the phase that the iterations leave (18,182),
which the model copies. Its distance has no meaning, and the amplitude flag
marks it when AMP_THRESHOLD is 1 or more.

Unwrapper
~~~~~~~~~

For each active slot s the unwrapper scales the phase to distance:
D_s = (((phase_s - offset_s) mod 65,536) x R_s) >> 16, where R_s is the slot's
unambiguous range in distance units of 0.25 mm (16 bits, up to 16.38 m), so
D_s lies in 0 to R_s - 1.

Candidate k (0 to NCAND - 1) holds one wrap offset O(k, s) = n(k, s) x R_s per
slot, 18 bits signed, loaded from the lattice table. For each slot pair
p = (i, j) among (0, 1), (0, 2) and (1, 2) the candidate forms

    Delta(k, p) = (D_i + O(k, i)) - (D_j + O(k, j))

shifts it right arithmetically by the configured difference shift (0 to 7),
and saturates the result symmetrically to plus or minus 2,047. With two
frequencies Delta is zero for the pairs (0, 2) and (1, 2). The residual is

    r_k = w01 x Delta(k, 01)^2 + w02 x Delta(k, 02)^2 + w12 x Delta(k, 12)^2

with 8-bit pair weights, 32 bits unsigned. The three weighted squares are one
bit heap per candidate. The heap is reduced by a carry-save tree of full and
half adders to two rows and then one carry-propagate adder, counted column by
column in a dot diagram as in the reference document on GPC-based compressor
trees for FPGAs (IEEE Access, vol. 7, 2019), Sections III.A (dot diagram) and
III.C (compressor tree stages). Its FPGA counter mappings do not
carry over to standard cells, so the tree is written as full and half adders,
which map to the kit's fa and ha cells.

The difference shift exists because saturation alone can make a far-off
candidate tie with the right one. With frequencies of 10, 80 and 100 MHz
(R = 60,000, 7,500 and 6,000), a target at 40,000 units and a 15 degree phase
error on slot 0, the right candidate has differences 2,500, 2,500 and 0 and a
candidate at 10,000 units has 32,500, 32,500 and 0. Both saturate to 2,047,
2,047 and 0 and tie, so the lower index wins. With a shift of 4 they become
156, 156, 0 and 2,031, 2,031, 0, and the right candidate wins. Software sets
the shift so that no difference that the loaded lattice can produce saturates
(5 bits cover 65,535).

The unwrapper's head sits at the west end, so the three CORDIC outputs are
registered on arrival there before any arithmetic. The outputs of slot 2
travel about 4 mm, which leaves no room for the offset subtraction in the
same cycle.

The candidates form a systolic array. The pixel's pair differences and the
running minimum (residual, index and the reference slot's offset) move one
candidate per cycle, so wires stay local along the channel. A candidate
replaces the running minimum only with a strictly smaller residual, so ties
keep the lower index.

The distance is D_ref + O(k*, ref) plus the signed distance offset, clamped
to 0 to 65,535, where ref is the reference slot and k* the winning candidate.
Delta and the distance sum are formed at full width (20 bits signed), so
nothing wraps before the shift, the saturation or the clamp.
The amplitude is the reference slot's magnitude shifted right by one plus log2
of that slot's quad count, which maps full scale (8,190 for one quad, 16,380
for two) to 4,095, then saturated to 4,095. The output word carries flags for
amplitude below its threshold, residual above its threshold, and the band's
first and last pixel. The amplitude flag is set when the 12-bit amplitude is
strictly below AMP_THRESHOLD, and the residual flag when the winning residual
is strictly above RESID_THRESHOLD.

Register file and bridge
~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave runs on hclk. Each access crosses to core_clk by a
four-phase request and acknowledge, with the address, write data and direction
held in hclk flops while the request is high, and the read data held in core
flops while the acknowledge is high. The register file on core_clk holds every
register but the lattice table, which each candidate keeps next to its own
logic and which is reached over a configuration bus. Configuration can be
written only while the lane is disabled and idle.

The register file sits at the east end and the lane's control at the west end,
so each side registers what crosses the strip. A CTRL write reaches the
ingest and the accumulator two core cycles after the register takes it, and
STATUS and the counters see each lane event one core cycle after it happens.
Two bridge requests are at least twelve core cycles apart (two synchronizers
each way), so a write never meets status that is still catching up with the
write before it.

Release 1.1 is an ECO of release 1.0 that changes two things in the register
file. A write of any value to BAND_COUNT, ABORT_COUNT or STALL_COUNT is taken
and clears that counter, where release 1.0 answers it with ERROR. The clear is
decoded in the request cycle, like a STATUS write. The counter then loads the
event that its input flop holds in that cycle instead of adding it, so an event
that meets the clear counts after it and the counter reads 1. An event in the
cycle before is counted and then cleared, and one in the cycle after counts
from 0. ID gives version 2 in [15:8] (version 1 in release 1.0). Everything
else is the same in both releases, the ERROR on a write of ID included, and a
counter write while the core domain is in reset still gets ERROR like any
other access.

Release 1.2 adds spare cells and keeps release 1.1's function. Release 1.3,
a metal-only fix of release 1.2 (see Floorplan, "Release 1.3 fix"), serves a
read of a byte at any address, of a halfword with haddr[0] low and of a word
with haddr[1:0] zero, with the whole word on hrdata. The slave decides this in
the address phase, as it decides a refusal, and the read then crosses like a
word read. Writes still have to be aligned words, and ID gives version 3.

Clocks, controllers and modes
-----------------------------

=========  =========  =======  ===================  ==================  ============  ==========
Mode       test_mode  scan_en  core flops           fs flops            hclk flops    Uncertainty
=========  =========  =======  ===================  ==================  ============  ==========
func       0          0        core_clk             fs_clk              hclk          0.30 / 0.05
shift      1          1        scan_clk             scan_clk            scan_clk      1.0 / 0.05
capture    1          0        two core_clk pulses  two fs_clk pulses   hclk pulses   0.30 / 0.05
test_pins  free       free     core_clk             fs_clk              hclk          0.30 / 0.05
=========  =========  =======  ===================  ==================  ============  ==========

Uncertainty is given as setup / hold in ns. test_pins is not an operating
mode. It exists so that the paths from the two test pins are timed, and is
described under "Clock domain crossings".

Each controller (``dml_occ``) is a clock gate on its functional clock, with
its test enable tied low, followed by a clock mux whose select is test_mode
AND scan_en from the pins. Case analysis on those two pins therefore stops the
unselected clock in func, shift and capture. The gate's enable is computed by
a few non-scan flops on the ungated functional clock. In functional mode the
gate is open. When test_mode rises, a synchronizer closes the gate within
three functional cycles, and only then may scan_en rise (with scan_clk low),
so that the mux switches while both of its inputs are low. When scan_en falls
in test mode (scan_clk stopped low), a synchronizer sees it and the gate opens
for exactly two functional cycles, then stays closed until scan_en has risen
and fallen again. Leaving test mode reverses the order.

The hclk domain has a plain mux (``u_tmux_h``) with the same select. In
capture its flops take the hclk pulses that the tester gives; the tester holds
hclk low whenever scan_en changes. Every domain therefore captures a response
in capture mode.

The controllers' flops stay on the functional clocks in shift, so the shift
constraints define core_clk and fs_clk for them alone. Because the mux's rise
and fall delays differ, the controller costs some duty cycle, and that loss
comes out of the half period left for the macro read.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

================  ==============================================================
Crossing          Scheme
================  ==============================================================
Ingest FIFO       Gray pointers through two-flop synchronizers; FIFO words are
                  read only behind the synchronized write pointer
AHB bridge        Level request and acknowledge through two-flop synchronizers;
                  address, data and direction held while the request is high,
                  read data held while the acknowledge is high
core reset        Seen by the fs side of the FIFO and by the hclk side of the
                  bridge through reset synchronizers
fs reset          Seen by the core side of the FIFO as a level through a
                  two-flop synchronizer. Pops and the tag check stop at once,
                  and the read pointer is cleared from the next edge on
Lane enable       Not crossed: the core side discards beats while disabled
Test pins         test_mode and scan_en into each controller's synchronizers
================  ==============================================================

Each crossing path has ``set_max_delay -ignore_clock_latency`` of at most the
destination period together with ``set_false_path -hold``, with its reason
written beside it. There are no multicycle paths and no false paths within a
clock.

No core flop is reset asynchronously from the fs side. fs_rst_n also clears
the fs side's write pointer, which drops to 0 in several bits at once, so for
one cycle the core side's copy can show a value that the fs side never held.
The pin's path to the core side's synchronizer is bounded to half the core
period, so that the synchronizer takes the reset no later than one edge after
the pointer's synchronizers take the drop. A beat popped against such a value
is then judged with the FIFO already closed.

The test pins are asynchronous, and func, shift and capture hold them by case
analysis, so those modes time none of their paths. A fourth timing mode,
``test_pins``, leaves both pins free and bounds every path from them. It has
the clocks, port delays and crossings of func, and holds scan_clk low, as the
tester does whenever a test pin changes. Layout repairs in all four modes, and
each pin gets a buffer at its port like every other input.

==========  ====================================  ======================  ==============
From        To                                    Late bound              Early bound
==========  ====================================  ======================  ==============
test_mode   The core controller's test            3.844 ns                cut
            synchronizer
test_mode   The fs controller's test              5.9 ns                  cut
            synchronizer
scan_en     Each controller's scan synchronizer   the period:             cut
                                                  8.888 ns (core),
                                                  10.0 ns (fs)
Both        The select of each clock mux          13.0 ns                 none
scan_en     The fs controller's select            13.0 ns                 1.5 ns
Both        Every other endpoint: scan enables,   three periods:          cut
            the functional gates' test enables,   26.664 ns (core),
            the macros' scan hold, the reset      30.0 ns (fs), one
            bypass                                period: 20.0 ns (hclk)
==========  ====================================  ======================  ==============

The bounds on test_mode come from the tester's four-cycle wait (interface
specification, "Test mode and the tester's order"). A controller's gate passes
its last pulse at the third edge after test_mode reaches its synchronizer, so
at most three periods after that arrival, and the pulse is high for up to half
a period more. It must end before scan_en, raised four cycles after test_mode,
switches the mux. So test_mode's latest arrival at the synchronizer, less
scan_en's earliest arrival at the mux's select, is held under half a period
less 0.6 ns, which the gate and the mux take beyond the synchronizer's own
clock. The core controller stands by the pins and gives all of it to test_mode
(3.844 ns). The fs controller stands at the west end, 3.3 mm from the pins,
where test_mode takes 5 to 6 ns at ss, so scan_en is held to 1.5 ns or more at
the fs select and test_mode may take 5.9 ns. For example, with test_mode at
the fs synchronizer 5.9 ns after its pin, the last fs pulse reaches the mux by
36.5 ns and ends by 41.5 ns, and scan_en, raised at 40 ns, reaches the select
no sooner than 41.5 ns. A floor of 2.0 ns took three delay cells on one
layout, which at ss pushed the select past its 13 ns (run record "Test pins in
a timing mode of their own"). The late bounds are checked at the slow corner
and the early one at the fast corner, which only adds margin. The first gated
layout had no such bounds, and test_mode reached the fs controller 10.6 ns
after its pin (run record "Release 2.0, clock gating").

scan_en is held to a period at the synchronizers, so both capture pulses fall
within the eight cycles that the tester holds scan_en low. The selects are
held to the 13 ns that the interface gives the tester's program, which lies
inside the hclk period that the tester waits after scan_en changes and the
three functional cycles before the first capture pulse. The scan enables and
the other endpoints in the functional domains must settle before a
controller's first capture pulse, which comes at least three of its cycles
after scan_en reaches its synchronizer, and before the first shift edge, a
scan_clk period after the change. In the hclk domain the tester's wait is one
hclk period.

In test mode each reset synchronizer passes its pin straight through, so no
scan flop drives a reset, and a scan pattern cannot clear a domain in the
middle of a shift.

Scan
~~~~

Scan uses muxed scan flops in 16 chains, each within one clock domain: 14 on
core_clk, one on fs_clk and one on hclk. Flops are swapped after the floorplan
and stitched by location after the first global placement. No chain ends on
the first stage of a synchronizer. The controllers' flops are not scanned.
scan_en gets a buffer tree.

Clock gating
~~~~~~~~~~~~

From release 2.0 the RTL holds functional clock gates, because most of the
lane's flops work rarely (run record "Power of release 1.3"). Only data
registers are gated, that is registers whose value matters only when a
valid, write or update condition says so. Valid bits and lines, credits,
counters, sequencer states, sticky status bits, event counters and busy flags
stay on the free-running clock. Each gate is an instance of
``dml_clock_gate_scan``, the kit's sdlclkp with its test enable on scan_en, so
every flop shifts in shift mode and in capture the gates follow their enables
as in func. The controllers' own gates keep their test enables tied low.
Synthesis infers no gate.

A group of pipeline stages is enabled by the OR of the valids entering any of
its stages, so the gate stays open while a pixel is inside. The configuration
copies are pipelines too (a weight reaches the last candidate NCAND + 2 edges
after its write), so they are enabled by a one-bit update token that moves
with the values, one stage per edge. The register file sets the token on every
register access, on a lattice access and while the core reset is applied, and
the accumulator and the unwrapper pass it on. The macro clock gate passes only
the edges at which the slice selects its macro. The macro's read data are
captured only after a read, and are used only two cycles after one.

The expected duty is each enable's share of the core cycles in the bench's
workload run (three bands with three frequencies, measured on the RTL by
``make -C tests/duty run``, which holds every gate to this table). Savings are
estimated at ss_100C_1v60 from release 1.3's power record: a flop on the
free-running core clock costs about 46 fJ a cycle (30.5 fJ at its clock pin
and 15.3 fJ of leaf-buffer switching), 5.15 uW at 112.5 MHz, and a bank macro
3.11 mW in clock energy.

=======================================  =====  ======  ==================================  =====  ======
Group                                    Gates  Flops   Enable                              Duty   Saving
=======================================  =====  ======  ==================================  =====  ======
Macro clocks                             12     (12)    the slice selects its macro         0.166  31.1 mW
Read-data capture, four per macro        48     384     a read at the last edge             0.083  1.8 mW
Bank slice command registers             12     396     an operation taken or in the loop   0.186  1.7 mW
Bank slice write registers               12     432     a write due                         0.083  2.0 mW
Accumulator head, skid and bus           4      223     a pixel issued                      0.994  0.0 mW
Accumulator readout reads                3      77      a readout read                      0.083  0.4 mW
Accumulator schedule copies              2      63      the update token                    0.000  0.3 mW
Ingest FIFO rows (fs_clk)                16     848     the row's write                     0.036  3.8 mW
Readout flags and capture                8      142     a pixel entering the group          0.083  0.7 mW
CORDIC stages, three CORDICs             36     1,605   a pixel entering the stage          0.083  7.6 mW
Unwrapper head, reference line, tail     9      1,311   a pixel entering the group          0.083  6.2 mW
Candidate stages, 13 candidates          26     8,243   a pixel entering the group          0.083  38.9 mW
Head, tail and candidate copies          15     1,687   the update token                    0.000  8.7 mW
Register file                            16     534     its bus write or access             0.000  2.8 mW
Output data and prefetch registers       2      64      the word's load                     0.083  0.3 mW
Output FIFO rows                         58     1,856   the row's write                     0.001  9.6 mW
Total                                    279    17,865                                             115.9 mW
=======================================  =====  ======  ==================================  =====  ======

The gates' own clock pins, their copies and the tree above them cost back
about 10 mW, so the workload is expected at about 106 mW against release
1.3's 212.09 mW. The plan's limit is 160 mW, and the estimate of 106 mW is
the aim. Of the remaining power, 60 mW is the fixed allowance of 5 mW for
each macro. The gated-flop list (``make -C tests/gating netlist``, on the
synthesized netlist) finds 17,008 of 17,664 core_clk flops (96.3%) and 848 of
880 fs_clk flops behind a gate, and names the reason for each flop that is
not. The 82 hclk flops of the bridge are not gated.

Floorplan
---------

The outline is 4.5 times as long as it is tall, and it was fixed at RTL freeze
so that the frozen design's standard cells and taps, as placed, fill 55% of the
core less the macros. At placement closure at NCAND 13 the floorplan check
counted 1,105,084 um2 of cells and taps (runs/placement-closure.rst), so the
core less the macros is 2,009,244 um2, and with the twelve macros
(3,414,462 um2) the core is 5,423,706 um2. The core is set in by two rows
(5.44 um) north and south and by ten sites (4.6 um) east and west, which keep
the edge pins and the met5 strap ends clear of the rails. With a die width of
4.5 times the die height, the core height h then solves
(4.5 (h + 10.88) - 9.2) h = 5,423,706 um2, which gives h = 1093.44 um, exactly
402 rows. The die height is 1104.32 um and the width 4969.38 um, which is
4.5 times the height rounded down to a site.

=======================  ===========================================
Box                      Corners (um)
=======================  ===========================================
Die                      0, 0 to 4969.38, 1104.32 (5,487,786 um2)
Core                     4.6, 5.44 to 4964.78, 1098.88 (402 rows)
Core less the macros     2,009,198 um2
=======================  ===========================================

The layout settings carry these boxes as numbers, and the floorplan check
holds the layout to them. The cell area that fixed the outline is a figure of
an earlier placement flow; the present flow places 1,095,718 um2 of cells and
taps, 54.5% of the core less the macros, before the clock trees
(runs/frozen-outline.rst).

The south macros stand on the core's south edge, so their top edges are at
421.98 um, 1.08 um above a multiple of 6.9 um. The north macros stand 0.98 um
below the core's north edge, which puts their top edges at 1097.90 um, 0.8 um
above a multiple of 6.9 um. Macro edges near that offset routed on this kit,
and ones at 2.5 and 3.6 um over it overflowed. The strip above the north
macros lies in their halo, so it holds no cells.

=======================================  ===============
Band (from south)                        Height
=======================================  ===============
Routing margin, no rows (port 1 ties)    about 5 um
South macro row, FS, port 0 north        416.54 um
Channel                                  about 259 um
North macro row, N, port 0 south         416.54 um
Routing margin, no rows                  about 5 um
=======================================  ===============

Port 0 faces the channel. Six macro columns span about 4.31 mm, 30 um apart,
with a gap of about 90 um in the middle of the north row for the core clock
entry. That leaves about 326 um of full-height logic at each end. Slot s owns
columns 2s and 2s + 1, slot 0 in the west. In column 2s + m the north macro is
bank m and the south macro is bank m + 2.

Density is budgeted by region, because the macro gaps and margins hold few
cells. The channel and the two ends (1.79 mm2 of rows) are planned at 60%
after repair, the macro gaps (0.15 mm2) take the rest up to a cap of 20%, and
the floorplan check holds every window of about 100 um to 65%. At the frozen
outline the gaps are planned at 13%, and the placed channel and ends came to
59.9% to 61.2% with the worst window at 63.2% (runs/frozen-outline.rst). A channel that held the whole candidate array, the CORDICs and the bank
slices would be at 96%.

The west end holds the fs pins and controller, the ingest FIFO, the accumulator
head, the unwrapper's scaling and pair differences and the first candidates.
The bank slices line the channel's two edges at the port 0 pins, and CORDIC s
sits beside slot s. The candidate array runs east along the middle of the
channel and into the east end, where the running minimum meets the output
FIFO. The AHB pins, bridge and registers are at the east end, and the output
registers sit at the east pins with their clock near the mean arrival.

Pins: frame-store interface and fs_clk on the west edge, output on the east,
AHB-Lite, core_clk, hclk and test pins on the north, none on the south, which
faces the other lane. Signals use met1 to met4, and the grid uses met4 and
met5.

Clock tree
~~~~~~~~~~

core_clk enters in the middle gap of the north row, where its controller
sits, and a planned trunk runs both ways along the channel so that no arm is
longer than about 2.5 mm. fs_clk and hclk trees stay within their ends.
Insertion delay on core_clk and fs_clk is at most 4.0 ns and skew at most
0.6 ns per domain in every mode, macro clock pins included. About 1.1 ns is in
the controller and about 2.7 ns in a 2.5 mm arm and two fan-out levels, so
about 3.8 ns is expected, and 3.85 ns is the plan with the clock gates.

Every clock net, the trunk's included, is held to 0.5 ns of slew at every
corner (the SDCs' clock-path limit), and every register clock pin to 150 ps
at tt. Each of the trunk's two levels drives about 1.25 mm of wire, and the
last level also drives the roots of the taps' trees; at ss a clkbuf_16
reaches 0.5 ns of slew at about 0.32 pF, a clkinv_16 at about 0.47 pF (the
Liberty tables at 0.35 ns of input slew, the worse edge). The trunk's
drivers are therefore clkinv_16, two on every way from the controller's mux
to a root, so that the registers keep their edge, and a last-level driver
takes at most 16 roots, the farther ones going to a second driver beside it.
A clock pin whose own net would be over the limit gets a clock buffer at the
pin; on the present layout scan_clk's pin has one, which drives the scan
clock's tree.

Each functional clock gate is a cell of the tree's last level. A gate whose
registers are more than 16, or spread over more than 100 um, is copied once
for each such cluster of its registers, at the cluster's centre, and each
copy shares the gate's clock, enable and test enable. A macro's clock gate
drives its one clk0 pin. The registers that no gate clocks get leaf buffers
of the same load. Under each of the trunk's 16 taps, the inputs of the last
level are clustered by place onto buffers, with the same levels under every
tap, so that gated and ungated registers are one gate or one leaf buffer
behind the same tree. The first gated layouts miss the 4.0 ns limit (run
record "Release 2.0, clock gating").

Power grid
~~~~~~~~~~

met4 straps run north to south and met5 straps east to west, met5 crossing the
macros to reach their met4 rings. The chip feeds the lane only at the east and
west ends of its met5 straps. Drop is judged at ss_100C_1v60, where about
88 mA flow (37.5 mA of it in the twelve macros at 5 mW each). Over the macros
only met5 conducts, and the channel reaches those straps through met4 in the
macro gaps. A grid of 1.6 um met5 straps at the stock pitch drops about 3.1%,
so the grid uses about twice the met5 straps (27 um pitch) and four met4 straps
per rail in each gap, which gives about 1.7% and leaves the chip a share of
the 3% limit.

Spare cells
~~~~~~~~~~~

From release 1.2 the layout holds islands of spare cells, so that a fix found
after the base layers are made can be wired in the metal layers alone. Every
spare instance and every tie net is named with the prefix ``spare_``, and
island n holds the cells ``spare_iNNN_KIND_COPY``, its tie cell
``spare_iNNN_tie`` and the tie net ``spare_iNNN_tie_lo``. A later ECO and the
sign-off configuration find them by that name.

Each island holds the same mix, 16 spares and one tie cell (246.5 um2).

=================  ======  =================================================
Cell               Count   Use in a fix
=================  ======  =================================================
nand2_2            2       Gating, a missing term of a decode
nor2_2             2       Gating, a clear or select condition
a21oi_2            1       A term added to an existing AND-OR
o21ai_2            1       A term added to an existing OR-AND
inv_2              2       Polarity, and with a NAND or NOR an AND or OR
mux2_2             1       A bypass or a choice of source
xor2_2             1       An inverted bit, a parity or compare term
buf_8              1       A repeater for a net taken across the channel
sdfxtp_1           1       Core flop, as the datapath's scan flops
sedfxtp_1          1       Core flop with enable, as the configuration's
sdfrtp_1           1       Flop with asynchronous reset, as the fs, hclk
                           and control registers
sdfstp_1           1       Flop with asynchronous set, as the same domains
sdlclkp_4          1       Clock gate, the kind the design uses
conb_1             1       Tie cell of the island
=================  ======  =================================================

The gates are at drive 2 so that one can drive a local net of a few loads
without a buffer. The flops carry the same scan and reset pins as the
registers they would join, and only the four kinds that the netlist holds
are spared.

Reach. A fix takes a spare near the logic it changes, so the new wire runs
out to the island and back, twice the distance R. At ss_100C_1v60 a drive-2
gate of the mix slows by about 6 ps per fF of load (nand2_2 reads 5.5 ps per
fF with a 0.22 ns input slew), and met2 and met3 wire carries 0.136 and
0.215 fF/um, about 0.175 fF/um on average. Each leg then costs about 1.05
ps/um, so the detour costs about 2.1 ps per um of R, and the wire's own RC
(0.89 ohm/um on met2) adds under 2 ps a leg at this length. We allow a fix
the wire delay of about one gate level of the mix at ss, 0.375 ns (nand2_2
takes 0.25 to 0.45 ns with 20 fF and input slews of 0.2 to 0.6 ns), which
gives R = 0.375 / 0.0021, about 178 um. The reach is set at 175 um
(Manhattan): every register has a spare of each kind within 175 um.

Grid. An island serves a rectangle of pitches px by py when px / 2 + py / 2
is at most its reach. The island's 17 cells are legalized into free sites
around its point and stand up to a few tens of um from it, so the grid is
laid out for the reach less a spread of 20 um, and px + py must stay within
310 um. The channel takes two rows of islands at a quarter and three
quarters of its height and 24 columns (179.5 by 129.7 um), and each end two
columns of eight (about 163 by 136.7 um). Eight more islands stand in the
macro gaps that hold registers. Seven islands are added at the register
centroid of the places where fixes are likeliest: the register file, the AHB
bridge and the output stage at the east end, the ingest FIFO and the fs clock
and reset controller at the west end, the core controller, and the
unwrapper's valid line. After legalization the spare stage measures, for
every register and every kind, the distance to the nearest spare of that
kind, cell centre to cell centre. Registers that miss a kind get an island
at the centroid of the missed registers within 115 um, and the new islands
alone are legalized, until none misses.

On release 1.1's layout this gives 95 islands on the grid, in the gaps and
at the centroids, then 55 registers that missed a kind and 9 more islands,
so 104 islands in all: 1,664 spares and 104 tie cells, 1,768 cells of
25,635 um2, 2.25% of the placed cells and taps (1,136,999 um2). This is a
little over the 2% aimed at, because the reach is held for each spare cell
rather than for the island's point, and the channel's height leaves the
grid only 2.5 um of slack in its pitch. A grid laid out for the full reach
(79 islands, 1.7%) left 272 registers beyond 175 um of some kind, by up to
45 um, and needed 54 more islands.

Density. Each island goes to free sites around its point, with every start
cell locked. A point takes the window of the floorplan check that holds it
only if the island's whole area keeps that window within 72%, fill and decap
aside. Otherwise the island moves to the nearest window that stays within
it, 30 um inside its edge, so that the island's cells stay out of the full
window. The east end's densest window (74.3% at release 1.1) would have
taken three islands (the grid's, the AHB bridge's and one added for the
reach), and all three stand beside it instead. The run record of the spare
cells (runs/spares.rst) gives the density before and after of every window
that took a spare.

Ties. Every spare input, clock, reset, set and scan pins included, is on the
island's tie cell LO output, and every output is open. A spare flop's clock
pin is tied rather than joined to the nearest leaf net of a clock tree. A
joined flop would load the leaf net and shift that leaf's arrivals, so the
clock trees would no longer be release 1.1's. A tied one draws no clock
power and changes no tree, and a fix that uses it must bring its clock by
metal from a leaf net, which it must route and time anyway. A tied reset
holds the reset and set flops in their reset state, so no spare toggles.

Scan. No spare is on a scan chain. A spare's scan inputs are tied, and a
chain through a spare would change the chains' lengths, the shift paths and
the scan sign-off of release 1.1. The floorplan and scan checks still find 16
chains of 18,548 flops, the floorplan check reports the spare flops and
clock gates it leaves out, and the clock tree check leaves the spares' tied
scan enables out of the scan_en tree.

Release 1.3 fix
~~~~~~~~~~~~~~~

Release 1.3 serves byte and halfword reads (interface specification,
"Access rules") and moves ID to version 3 as a change of release 1.2's layout
in metal alone. No cell is added, removed, moved or resized. Five spares of
island 103, beside the AHB slave at the east end, form the new term of the
slave's decision, and one tied input of the read mux takes the ID bit. The
fix is written as pin moves in eco/byte-reads.eco, on release 1.2's netlist
and names.

Slave decision. In release 1.2 the net ``_053205_`` (nor3 ``_119124_``) is
high when the core is up (``net42811`` is its inverse) and the transfer is an
aligned word, and it feeds the READY state's two next-state terms
(``_127637_`` A2 and ``_127640_`` A1). Release 1.3 ORs into it a narrow read,
which is a read while the core is up, with hsize[2:1] zero and not both
hsize[0] and haddr[0]. Writes and words keep release 1.2's term, so the
outcome of every other access is unchanged.

===========  ===================  ====================================  =======================  =========
Term         Spare                Inputs                                Output net               Reach
===========  ===================  ====================================  =======================  =========
size small   spare_i103_nor2_0    hsize[2], hsize[1] (port buffers)     eco2_narrow_size         38.0 um
read, up     spare_i103_nor2_1    net42811, hwrite (port buffer)        eco2_read_core_up        51.8 um
not narrow   spare_i103_nand2_0   eco2_narrow_size, eco2_read_core_up   eco2_narrow_read_n       18.8 um
fits         spare_i103_aoi21_0   hsize[0], haddr[0], the above         eco2_narrow_read_fits    37.5 um
accepted     spare_i103_mux2_0    S and A1 the above, A0 _053205_       eco2_access_fits         85.5 um
===========  ===================  ====================================  =======================  =========

The mux with its select on its own A1 input is an OR (X = S ? 1 : A0) in the
one gate of the mix that gives it. Reach is the Manhattan distance, cell
centre to cell centre, from the spare to the farthest existing cell that it
joins (for ``net42811``, its nearest existing load), all within the plan's
175 um.

ID. ID[8] is 0 in version 2 and 1 in version 3. The read-data flop of bit 8
(``u_regs.reg_rdata[8]``) loads the AND-OR of the bit-8 read terms with
reg_req, and the first of them, a221oi ``_109907_``, has its C1 input tied low
(``eco_net45684``, left by release 1.1). C1 moves to ``eco_net45806``, which
is the ID decode ANDed with reg_req (it already serves ID[9]), so bit 8 takes
the ID term with no spare. The ID decode net ``_002186_`` itself carries met4
wiring, which a new route would change, so the gated copy is used, and the
reg_req in it is the one the read path already ANDs. The C1 pin lies in a
pocket closed by the vertical met2 of ``u_regs.band_count[8]`` and open only
towards the old tie, so that net is routed again to make way (it has no wire
above met3).

Nets. The fix touches 16 nets, and the sign-off configuration holds
nets_rerouted to that count:

- new, the five spare outputs (``eco2_*``);
- gaining loads only, whose wires are kept and extended: the port buffer
  outputs of hsize[0], hsize[1], hsize[2], haddr[0] and hwrite
  (``hsize_0__port_buffered`` and so on), ``net42811`` and
  ``eco_net45806``;
- losing pins, routed again: ``_053205_``, ``spare_i103_tie_lo`` and
  ``eco_net45684`` (left with its tie cell alone, so it loses its wire);
- making way: ``u_regs.band_count[8]``.

No old gate loses its driver, so no input is tied. The touched nets are routed
on met1 to met3. Every other net is held, and met4, via3, met5 and via4 stay
as released. The masks that may change are met1 to met3 and their vias, via
and via2, and the contact mcon: the spares' outputs are li1 pins with no
contact yet, and a wire reaches a pin only through one. The li1 and every
layer below it must stay as released. Antennas are cured by routing alone,
with no diode.

Timing. The slave's decision is timed from the AHB inputs, whose input delay
is 10 ns of hclk's 20 ns (AHB-Lite budget), to the hclk state flops. On
release 1.2's layout the worst such path, from hsize[2], has 5.4 ns of setup
slack at ss, and the new term puts at most four gate levels (nor2, nand2,
a21oi and mux2, about 1.3 ns at ss) beside the two that it bypasses. The ID
term adds one C1 pin and about 50 um of wire to ``eco_net45806``, on a
core_clk path of 2.2 ns slack at ss that ends on the read-data flop. The run record of release 1.3
(runs/eco-2.rst) gives each changed path's slack before and after.

Budgets
-------

=============================  ================================================
Item                           Budget
=============================  ================================================
Logic per core_clk stage (ss)  (8.888 - 0.30 - 0.50) / 1.05 - 0.71 = about
                               7.0 ns. Five fa_1 levels take 6.7 ns, so stages
                               are planned at four adder levels.
Macro read capture             Half a period, 4.44 ns, less the read delay,
                               uncertainty, setup and the controller's duty
                               cycle loss. The macro has a typical view only,
                               so its read delay is timed late at 1.8 times
                               the view's 0.53 ns (and early at 0.9 times),
                               which leaves about 2.5 ns for the wire.
                               Figures on this view are estimates.
core_clk insertion, skew       4.0 ns and 0.6 ns in every mode
Depth output                   3.2 ns of output delay leaves about 4 ns from
                               the clock pin to the port, so the output
                               registers sit at the east pins
Sustained rate                 at least 0.98333 tap pairs per core cycle
Output FIFO depth              the credit loop plus 8 words. The loop is 7
                               cycles from the grant to the CORDIC inputs, 12
                               in the CORDIC, NCAND + 15 in the unwrapper and
                               5 through the output registers and back, so
                               52 cycles and 60 words at NCAND 13
IR drop                        at most 3% per rail, planned at 2%
=============================  ================================================

Size
~~~~

NCAND is set after the first synthesis so that placed cells (no taps, fill or
decap) come nearest 88,000. The planning estimate is about 3,700 cells per
candidate (59,000 for 16), 10,500 for three CORDICs, 3,000 for the three
scaling multipliers, 5,000 for the bank slices, 2,500 for the ingest FIFO,
3,500 for the output FIFO and 4,500 for the registers, bridge, readout and
control, before clock-tree and repair buffers (6 to 10% more).

Verification
------------

A bit-exact Python model (model/) gives the expected output of every pixel
from the taps and the configuration, and writes the testbench's vectors into
tests/cases/. The self-checking testbench (tb/) is written from this
specification and the interface specification. Its workload run sends at
least three whole bands back to back with fs_valid and out_ready always high
and prints ``FIGURE pairs_per_cycle X``, the tap pairs accepted at the
frame-store port over the core cycles elapsed.
