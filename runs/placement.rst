Placement at NCAND 13
=====================

These runs took the NCAND 13 netlist (84,285 cells after the RTL fixes of the
first placement) through floorplan, global placement, scan stitching, repair
and detailed placement, with a global-route probe on the result (met1 to met4,
the platform's 0.2 adjustment). Each line is one run; the last is the one
that landed (``make place``, 8 threads).

===========================================  ========  ==========  =========  =================
Run                                          Overflow  Worst win.  Check      func core_clk WNS
===========================================  ========  ==========  =========  =================
Flow as first written, repair not saved      103,269   76%         fail       not read
Outline counts scan twins, taps and repair   42,113    65.8%       fail       -6.58 ns
Plan 61% after repair, gaps take the rest    39,377    64.2%       pass       not read
Same, without timing-driven placement        46,348    65.7%       fail       -4.87 ns
New netlist (configuration chain, bridge)    8,561     66.3%       fail       not read
Gaps capped at 20%, ends widened, plan 60%   4,894     63.5%       pass       -2.81 ns
===========================================  ========  ==========  =========  =================

Repair grows the cell area by 7 to 8% and adds up to 5 points to single 100 um
windows of the channel, where the bank slices sit at the macro pins. The
channel and ends are therefore planned at 60% after repair, and the outline
counts every cell that layout places: scan twins, the scan_en tree, taps at
their row share and the measured repair growth (8.2%). The macro gaps choked
at their mouths whenever they held more than about 20% of cells, because four
straps per rail take half of met4 there and the macros' side pins (clk0,
csb0, web0, addr0) enter through them; they are capped at 20%, and the ends
are 37 um wider to take the rest. The die is 5016.76 x 1109.76 um (5.57 mm2,
aspect 4.52), against 4979.4 x 1106.5 um from the 55% rule alone.

Placed figures of the landed run: 97,115 cells without taps, fill or decap
(85,579 before repair), utilization 54.9% (55.1% planned), worst 100 um
windows 61.4% (west end), 63.5% (channel) and 62.0% (east end), gaps 5 to
20%. The floorplan check passes, and ``signoff run --early`` on the placed
DEF ends SIGNOFF PARTIAL with lock, placement, sdc, constrained and
exceptions passing.

Timing at placement (ss_100C_1v60, 5% derates, 3.8 ns ideal latency on
core_clk and fs_clk, parasitics from placement):

=======  ===============================  ========  ========  ========
Mode     core_clk WNS / TNS (endpoints)   fs_clk    hclk      scan_clk
=======  ===============================  ========  ========  ========
func     -2.811 / -189.4 ns (215)         +3.079    +6.997
capture  -2.811 / -189.4 ns (215)         +3.079    +11.997   no path
shift    +6.368                           +7.384              +16.523
=======  ===============================  ========  ========  ========

The worst core_clk paths, not yet fixed:

- ``u_regs.enable`` (east end) to ``u_accum.phase``, ``slot`` and ``first``
  (west end) through the accumulator's schedule control, -2.81 to -2.01 ns.
- ``u_ingest.band_abort`` across the die into the 32-bit ABORT_COUNT
  increment, -1.74 ns.
- ``u_accum.slot`` into the ingest's pop logic, -1.3 to -1.7 ns over 53
  endpoints.
- ``out_ready`` to ``u_out.out_data`` through the FIFO logic under the
  4.4 ns port budget, -1.65 ns.
- The candidates' running minimum (-1.56 ns) and CORDIC 1's first
  iterations (-1.16 ns).

Global placement laid the candidate array east to west, against the plan, so
the last candidates crowd the west end and the CORDICs spread out. The enable
and status paths need a register stage at each end of the strip, and the
placement of the array needs guidance; both are the next work. Three nets
remain 0.01 to 0.1 ns over the slew limit after the final legalizing, and
global placement differs slightly between identical runs.
