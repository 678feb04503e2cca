Timing at placement and the cell counts
=======================================

These runs took the landed placement at NCAND 13 (core_clk -2.811 ns in func
and capture, runs/placement.rst) to setup closure at placement, and then
counted cells at NCAND 13, 12, 11, 9 and 8. Every run is
``make place timing SYNTH_THREADS=4 FLOW_THREADS=4``: synthesis, floorplan,
global placement, scan stitching, repair and legalizing, then the timing
report at ss_100C_1v60 with 5% derates, 3.8 ns of ideal latency on core_clk
and fs_clk and parasitics from placement. The placement stages gave the same
figures on two identical runs.

Causes
------

The first run added flops where enables, status and configuration cross the
strip, a skid register in front of the accumulator and a prefetch register in
the output FIFO, and placed with the plan's boxes as regions. It missed by
3.02 ns. The report of failing paths showed three kinds of fault:

::

  u_unwrap.near_distance   from reference_line[19]  -3016 ps  1730 um apart, 5150 um of wire
  u_readout.credits        from u_ingest.px_pass    -2606 ps  4941 um
  u_unwrap.turn            from u_cordic_2.phase    -1961 ps  3400 um
  u_unwrap.out_word        from u_regs.dist_offset  -1291 ps  2004 um, 3910 um of wire
  u_out.next_data          from u_out.read_pointer  -1283 ps  1312 um
  u_regs.band_count        from u_regs.band_count   -649 ps   1211 um

- The regions were fences. The placer held every cell that is not a named
  register out of each box, so the registers of the unwrapper's head and
  tail and of the CORDICs sat in nearly empty boxes (12% and 1% dense)
  while their own adders were placed around them. The tail's add and clamp
  wandered three times the distance between its ends.
- Units without a box drifted to the middle of the strip. The register file
  spread over 3.3 mm and the accumulator and readout sat near x = 2,600 um,
  2.3 mm from the ingest that feeds them, so the pixel path ran from the
  west end through the issue logic to the credit counter and back.
- Slot 2's phase crossed about 4 mm into the offset subtraction in one cycle,
  and the tail added the distance offset straight from the register file.

A run without any guide missed by 4.49 ns. It laid the array west to east
this time, but left the accumulator spread from x = 900 to 4,700 um.

Fixes
-----

- The unwrapper registers the CORDIC outputs on arrival before any logic,
  and the tail keeps its own copy of the distance offset and the residual
  threshold. The unwrapper takes one cycle more (NCAND + 15), the credit loop
  52 cycles and the output FIFO 60 words at NCAND 13.
- Global placement runs twice. After an unguided pass each planned unit's
  registers are moved into their box, in the order the first pass gave them
  and shrunk where they spread wider than it, and held there while a timed
  second pass places the rest. They are then released. The frame-store
  controller and the FIFO's reset synchronizers go to the west end by their
  pins, the accumulator head and the readout sequencer beside them, the
  candidates west to east along the channel, each CORDIC beside its slot, and
  the register file, the bridge, the output FIFO and the tail to the east
  end.
- Slew repair alone left the flop-to-flop wires across the strip at about
  2 ns a millimetre (21 buffers between ``u_regs.cfg_sched[5]`` and
  ``u_accum.sched[5]``). A timing repair now follows it in the place stage.
  Before it the design misses by 2.81 ns, all on such wires:

::

  u_regs.accumulating_seen$_DFF_PP0_/D   12.08   14.89   -2.81 (VIOLATED)
  u_accum.sched[37]$_DFF_P_/D            12.12   14.27   -2.15 (VIOLATED)
  u_unwrap.head_ref_slot[1]$_DFF_P_/D    12.08   13.83   -1.75 (VIOLATED)
  u_unwrap.head_lat_wdata[17]$_DFF_P_/D  12.13   13.68   -1.55 (VIOLATED)

- The repair first used inverting buffers (bufinv), which broke 7,194 flops
  out of the scan chains as the floorplan check traces them. The place
  stages keep bufinv and bufbuf cells out.

After the timing repair the worst paths are logic within a stage: candidate
2's pair difference (+0.425 ns), candidate 1's square heap (+0.437 ns) and
CORDIC 1's third pair stage (+0.459 ns).

Results
-------

WNS and TNS in ns, TNS over the failing endpoints in brackets. "Landed" is
runs/placement.rst, "fences" is the first run described above, "now" is the
committed flow.

=======  ==========  ========================  =======================  =============
Mode     Clock       Landed                    Fences                   Now
=======  ==========  ========================  =======================  =============
func     core_clk    -2.811 / -189.4 (215)     -3.016 / -97.4 (112)     +0.425 / 0
func     fs_clk      +3.079                    +2.418                   +3.178
func     hclk        +6.997                    +5.824                   +7.173
capture  core_clk    -2.811 / -189.4 (215)     -3.016 / -97.4 (112)     +0.425 / 0
capture  fs_clk      +3.079                    +2.418                   +3.124
capture  hclk        +11.997                   +8.174                   +12.173
shift    scan_clk    +16.523                   +17.005                  +17.155
shift    core_clk    +6.368                    +6.411                   +6.421
shift    fs_clk      +7.384                    +7.513                   +7.560
=======  ==========  ========================  =======================  =============

Capture has no scan_clk path. Without the timing repair the committed flow
gives func core_clk -2.81 / -64.6 ns (123 endpoints).

Cells, without taps, fill or decap. Each NCAND was synthesized and placed
with the committed flow; the package stays at 13.

=====  ===========  ================  ====================  =================  ========
NCAND  Synthesized  Before repair     After slew repair     After timing       core_clk
                                                            repair (placed)    WNS
=====  ===========  ================  ====================  =================  ========
13     84,263       85,594            106,259               108,998 (+17.6%)   +0.425
12     80,669       81,942            102,645               105,025 (+19.1%)   +0.420
11     76,679       77,893            97,919                99,940 (+19.0%)    +0.495
9      68,665       69,761            88,136                90,429 (+19.5%)    +0.588
8      64,744       65,782            83,872                85,787 (+19.8%)    +0.289
=====  ===========  ================  ====================  =================  ========

A candidate costs about 4,000 synthesized and 4,000 to 5,100 placed cells,
and the percentage is the growth of cell area over the synthesized netlist
with its scan flops. NCAND 8 (85,787, 2,213 under) and NCAND 9 (90,429,
2,429 over) come nearest 88,000 placed cells. The core_clk figure at NCAND 8
is capture's; func has +0.661 ns. Every clock meets in every mode at each
NCAND.

What failed or was not checked
------------------------------

- The floorplan check fails on the committed flow at NCAND 13: utilization
  59.9% against the 55.2% planned, and 148 windows over 65% (channel mean
  67.5%, worst window 73.2%). The outline counts repair at 8.2% of the cell
  area, and repair with timing closed takes 17.6%. A trial with that figure
  in the outline (die 5086.22 x 1131.52 um) met the utilization (55.7%) but
  still had 81 windows over 65%, with the channel at 65.3%. The outline and
  its repair figure are to be set again with NCAND. At NCAND 9 and 8 the
  check gives 59.8% and 59.6% against 54.2% and 53.9% planned, with the
  channel at 68.8% and 69.2%. The scan chains pass at every NCAND.
- Trials at NCAND 9 with the repair counted at 19.5% in the outline (die
  4977.20 x 1082.56 um) met the utilization (54.7% to 55.3% against 54.7%)
  but not the windows. The ends came to 55% and the channel to 65%, with up
  to 92 windows over 65% (worst 76.7%) in the channel's north and south
  bands, where the bank slices sit at the macro pins. Spreading to 1%
  overflow instead of 3% changed nothing. A timing repair ahead of the
  spreading as well as after it left 47 windows (worst 77.4%) for 6,000
  more cells. None of these trials is committed.
- Of the buffers that the repairs add at NCAND 13, about 3,500 sit on the
  configuration and lattice wires from the register file at the east end to
  the accumulator and the unwrapper's head at the west end, and about 8,600
  nets take a single buffer each. The slew limit is 0.5 ns at ss.
- ``signoff run --early`` on the placed DEF ends SIGNOFF PARTIAL with
  placement, exceptions, constrained and sdc passing.
- Hold, the clock tree, routing and extracted parasitics were not run, and
  timing rests on the typical-only SRAM view, so the macro paths are
  estimates.
- The timing repair works on the func constraints only; the capture and
  shift figures come from the report afterwards.
