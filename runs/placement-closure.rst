Placement closed in every mode, with the floorplan check passing
================================================================

These runs start from the flow in which data nets keep the library's slew
limit (runs/placement-timing.rst), at NCAND 13. There capture core_clk missed
by 0.911 ns and the floorplan check failed on the utilization and two channel
windows. Every run is ``make place timing check-floorplan early
SYNTH_THREADS=4 FLOW_THREADS=4``, with timing at ss_100C_1v60, 5% derates,
3.8 ns of ideal latency on core_clk and fs_clk and parasitics from placement.
Two runs of the same flow gave the same figures.

Core reset recovery in capture
------------------------------

In capture the reset synchronizers pass core_rst_n straight to the core
registers, and the path from the port is held to 8.888 ns by set_max_delay.
The place stage repaired timing with the func constraints only, so it never
saw this path, and the repairs after the location tree on the core reset was
built had restrung it. They put slew buffers between its levels, hung leaf
buffers in series behind one another and shrank the leaves to buf_2:

::

  load_slew54306/X (sky130_fd_sc_hd__buf_4)              16  0.511  0.585   7.425
  net_tree_0_0_69_buffer/X (sky130_fd_sc_hd__buf_2)      12  0.610  0.822   8.247
  net_tree_0_0_67_buffer/X (sky130_fd_sc_hd__buf_2)      19  0.636  0.875   9.123
  net_tree_0_0_66_buffer/X (sky130_fd_sc_hd__buf_2)      18  0.612  0.861   9.983
  u_unwrap.valid_line[9]$_DFF_PP0_/RESET_B  9.987 arrival, 9.076 required, -0.911

The fixes are these:

- The place stage reads func, shift and capture as three modes, as the timing
  report does, so that both repairs work on all three.
- The tree is built with buf_16 at every level and four loads a buffer above
  the leaves (88, 22, 6 and 2 buffers over 4,680 x 930 um), and is held as
  built through the later repairs. A buf_4 leaf whose sixteen loads were
  spread over about 2.5 mm had 2.1 ns of slew on 0.51 pF, hence buf_16 at the
  leaves as well. The driver stays at the centre of the loads.

The same path afterwards, now four tree levels of buf_16 behind the bypass mux:

::

  _074407_/X (sky130_fd_sc_hd__mux2_1)                    1  0.113  0.269   1.118
  net_tree_0_3_0_buffer/X (sky130_fd_sc_hd__buf_16)       3  0.520  0.448   2.745
  net_tree_0_2_1_buffer/X (sky130_fd_sc_hd__buf_16)       4  0.411  0.950   3.695
  net_tree_0_1_6_buffer/X (sky130_fd_sc_hd__buf_16)       4  0.151  0.451   4.145
  net_tree_0_0_30_buffer/X (sky130_fd_sc_hd__buf_16)     16  0.663  0.596   4.741
  u_ahb.reg_req$_DFF_PP0_/RESET_B  5.234 arrival, 8.872 required, +3.638

The max_delay budget is unchanged.

Outline and density
-------------------

The outline counted the repair at 8.2% of the cell area with scan flops, and
the repair now takes 4.0 to 4.1%, so the placed utilization was 53.1%
against 55.1% planned. With the measured 4.1% in the outline the utilization
met its plan (55.0%), but the channel came out at 62.3% with seven windows
over 65% (worst 71.1%), while the ends held 56.8% and 58.7%. The spreading
after the first repair places the channel and the ends at one density, and
the timing repair after it adds its buffers where the long wires leave the
channel.

- After timing repair the cells are spread once more, with the channel capped
  at 59.5% against 61.5% for the ends by a partial blockage, then slew and
  timing are repaired again. Without that last slew repair the spreading left
  162 slew and capacitance violators on data nets.
- The density budget used to widen the die alone, which took the aspect to
  4.515 and then 4.567. The outline now grows in area at 4.5:1 until the
  channel and the ends fit their planned density, and the width follows the
  chosen row count. The macro-edge rule allows 399 or 404 rows here and
  nothing between, so the outline is 1.6% over the area target and the
  utilization is 53.6% against 53.6% planned. Keeping 399 rows needs the die
  widened to 5006.18 um (aspect 4.567), which gave 55.0% against 55.0%.

Floorplan check on the committed flow:

::

  Check: utilization 53.6% (cells and taps 1105084 um2 over 2062972 um2), planned 53.6%
  Check: west_end density 58.6%, worst window 62.6%
  Check: channel density 59.9%, worst window 64.8%
  Check: east_end density 59.3%, worst window 64.1%
  Check: 18548 scan flops, 18548 in chains
  Check: PASS

The gaps hold 2% to 7%, under the 10% that the plan gives them. The 16 chains
(14 on core_clk, one each on fs_clk and hclk) pass.

Results
-------

WNS and TNS in ns, TNS over the failing endpoints in brackets. "Before" is the
flow with the library's slew limit on data nets, "modes" adds the
three-mode repair, the held tree and the measured repair share, "spread"
adds the last spreading, and "now" is the committed flow with the outline at
its aspect, buf_16 leaves and the last slew repair.

=======  ========  ======================  ========  ========  ========
Mode     Clock     Before                  Modes     Spread    Now
=======  ========  ======================  ========  ========  ========
func     core_clk  +0.620                  +0.207    +0.499    +0.494
func     fs_clk    +3.255                  +2.648    +3.232    +3.172
func     hclk      +6.906                  +6.571    +6.624    +6.811
capture  core_clk  -0.911 / -40.5 (120)    +0.207    +0.499    +0.494
capture  fs_clk    +2.306                  +1.827    +3.232    +3.172
capture  hclk      +11.906                 +11.571   +11.624   +11.811
shift    scan_clk  +17.161                 +16.955   +16.839   +16.814
shift    core_clk  +6.352                  +6.304    +6.329    +6.256
shift    fs_clk    +7.482                  +7.488    +7.462    +7.486
=======  ========  ======================  ========  ========  ========

Capture has no scan_clk path. The worst core_clk paths, the same in func and
capture, are candidate 3's square heap (+0.494 ns) and candidate 8's pair
difference from candidate 7's base (+0.502 ns).

===========================  ===================  ===================  ===================  ===================
Figure                       Before               Modes                Spread               Now
===========================  ===================  ===================  ===================  ===================
Placed cells                 89,407 (+4.0%)       89,929 (+4.1%)       89,947 (+4.3%)       89,512 (+4.0%)
Die (um)                     5010.32 x 1109.76    5006.18 x 1096.16    5006.18 x 1096.16    4993.76 x 1109.76
Aspect                       4.515                4.567                4.567                4.500
Utilization (planned)        53.1% (55.1%)        55.0% (55.0%)        55.1% (55.0%)        53.6% (53.6%)
Channel, worst window        61.8%, 65.2%         62.3%, 71.1%         60.7%, 65.0%         59.9%, 64.8%
West end, worst window       51.5%, 62.7%         56.8%, 63.4%         60.0%, 63.7%         58.6%, 62.6%
East end, worst window       54.7%, 64.7%         58.7%, 64.8%         60.5%, 63.7%         59.3%, 64.1%
Floorplan check              FAIL (3)             FAIL (7)             PASS                 PASS
===========================  ===================  ===================  ===================  ===================

Placed cells are without taps, fill or decap, and the percentage is the
growth of cell area over the cells before repair.

What failed or was not checked
------------------------------

- The utilization is 53.6%, 1.4 points under the 55% of the statement of
  work, because the outline keeps 4.5:1 and its height moves in steps of five
  rows. A die at 55.0% needs aspect 4.567 (the "spread" column) or a row
  count whose north macro edge is off the routing grid, which was not tried.
- Slew and capacitance were checked in capture only, with the timing tool's
  report of violators on the placed database, and not by the sign-off
  electrical group.
- ``signoff run --early`` on the placed DEF ends SIGNOFF PARTIAL with
  placement, exceptions, constrained and sdc passing. Nothing else of the
  sign-off command was run.
- Hold, the clock tree, routing and extracted parasitics were not run, and
  timing rests on the typical-only SRAM view, so the macro paths are
  estimates.
- The unit benches, the model tests, xprop and the pulse bench were not run,
  since the RTL did not change.
