First placement (NCAND 16)
==========================

The first run of the layout stages placed the NCAND 16 netlist on an outline
of 4983.18 x 1109.76 um (5.53 mm2, aspect 4.49), with the macros in two rows
of six and port 0 facing a 265.8 um channel. The floorplan check passed on the
detailed placement: utilization 58.6%, channel 62.9% (worst 100 um window
64.2%), ends 61.6% and 61.8%.

Timing was read at ss with 5% derates and 3.8 ns of ideal clock latency,
after a repair_design inside the report session.

============  ================  ===================================================
Clock         WNS / TNS (ns)    Worst path
============  ================  ===================================================
core_clk      -3.32 / -4,050    u_regs.cfg_active[2] through the two-frequency
                                weight zeroing and a 4 mm buffer chain into a
                                candidate's residual heap
(crossing)    -1.37             u_ahb.address[11] into the register file's
                                address decode, under the 8.888 ns crossing bound
(recovery)    -0.31             u_rst_core's output to about 1,450 reset pins
                                through a chain of 25 slew buffers (8.4 ns)
fs_clk        +2.89 / 0
hclk          +7.52 / 0
============  ================  ===================================================

A global-route probe (met1 to met4, adjustment 0.2) after that repair had
about 25% of the die over capacity, spread over the whole channel.

Diagnosis and fixes:

- The static configuration (weights, shift, reference slot, active slots)
  went from one register to all candidates. The unwrapper now registers it at
  its head and passes it from candidate to candidate. This also took most of
  the channel's overflow away (see the placement runs).
- The bridge's core side used the held hclk address directly in the
  register file's decode. It now copies address, direction and data into
  core flops first, so the crossing ends on plain flops.
- The reset net is now built as a tree by location in the place stage
  (recovery -0.31 to +1.35 ns).
- The repaired design was not saved, and repair grew the cell area by about
  7%, pushing channel windows to 68 to 74%. Repair is now a saved part of the
  place stage, and the outline counts the measured growth.
