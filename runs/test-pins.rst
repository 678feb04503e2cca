Test pins in a timing mode of their own
=======================================

On the first gated routed layout test_mode reached the fs controller's
synchronizer 10.6 ns after its pin, and the pulse simulation of its netlist
failed at ss (run record "Release 2.0, clock gating"). Nothing held that delay
down. Every mode held test_mode and scan_en by case analysis, no constraint
bounded a path from them, and the layout gave them no port buffer. The
constraints now have a fourth timing mode, test_pins, which leaves both pins
free and bounds every path from them (specification, "Clock domain
crossings"). Repair sees it at every stage, and both pins get a buffer at the
port. All runs here are at 4 threads, from the same synthesized netlist
(83,090 cells) and the same stitched placement as the head's own layout.

Before
------

The head's flow, timed in test_pins, passes at placement and fails after the
tree. At placement the fs controller still stands near the pins. The clock
tree stage then moves it to the west end, 3.3 mm away, and nothing repairs
test_mode, which case analysis holds in every mode there. The head's flow was
run on from its placed layout through global routing, and
``flow/report_timing.tcl`` read the database with placement parasitics:

.. code-block:: text

   test_pins test_mode      -4.555       -6.256        2      1512  u_occ_fs.u_test_sync.stage_first$_DFF_PP0_/D

   test_mode to u_occ_fs.u_test_sync.stage_first/D    10.512 ns   (now bounded at 5.9 ns)
   test_mode to u_tmux_h.u_cell/S                      14.701 ns   (13.0 ns)

The second path breaks the 13 ns that the interface gives the tester. The
slack line is against the 6.4 ns of an earlier version of the bound. The
first version of the mode held every other endpoint to one period, and under
it the head's placed layout failed already, with the AND of the two pins
driving the twelve banks' selects through an inv_1 of 10.7 ns slew:

.. code-block:: text

   test_pins scan_en        -6.987     -192.159       33     18897  u_bank_2_2.u_sram.read_sampled$_SDFF_PP0_/D

Repair in the new mode
----------------------

Three things came up once repair saw the mode.

- Timing repair at placement put an inverter pair between the scan_en port
  and the roots of its tree. The tree's own repair and the clock tree check
  follow buffers alone and lost the whole tree behind it. The clock tree stage
  now stops unless the network from the port reaches every scan enable
  through buffers, and it stopped on that placement: "the scan_en network
  from scan_en_port_buffer misses 20898 scan enables". Placement holds the
  port's net with the tree, and the port buffer then goes in at the clock
  tree stage (1,350 buffers from ``scan_en_port_buffer``).
- The stage report counted every scan enable and the four synchronizer inputs
  as unconstrained in test_pins (20,902), because only a test pin reaches them
  and no clock times them early. It now takes off the endpoints that a
  set_max_delay from an asynchronous input times. With the core_clk bound cut
  out of a scratch copy of the constraints it still counts 19,858.
- One period of core_clk on the scan enables could not be met: the scan_en
  tree and the gates' copies put 9.7 ns between the pin and a CORDIC gate's
  test enable on the first routed layout (-1.425 ns), and repair cannot
  change the tree. The tester allows three functional cycles there, and the
  bound is now three periods.

The half period first set on test_mode into the fs synchronizer missed on the
routed layouts by 0.244 and 0.912 ns, where test_mode takes 5 to 6 ns across
the 3.3 mm. The bound now counts scan_en's own delay to the fs select, which
sign-off checks at ff. A floor of 2.0 ns on it (layout 3) made hold repair
put three delay cells on the select, which at ss took test_mode's way to the
fs select to 13.503 ns, over its 13 ns. With a floor of 1.5 ns (layout 4)
hold repair put one delay cell and three small buffers there, and the select
is reached 9.811 ns after the pin at ss and 2.308 ns at ff. test_mode then has
5.9 ns.

Runs
----

==================================  ==========  ==========  ==========  ==========
Figure (ns, ss unless named)        Layout 1    Layout 2    Layout 3    Layout 4
==================================  ==========  ==========  ==========  ==========
Bound, other endpoints              1 period    3 periods   3 periods   3 periods
Bound, test_mode to fs sync         5.0         5.0         6.4         5.9
Floor, scan_en to fs select         none        none        2.0         1.5
Placement, func core_clk            +0.528      +0.460      +0.402      +0.586
Placement, test_mode worst          +2.401      +3.299      +3.196      +1.027
Placement, scan_en worst            +2.573      +6.101      +6.100      +6.093
Global routing overflow (tracks)    4           8           4           0
Routed, func core_clk               -0.494      -1.281      -0.583      -0.576
Routed, test_pins fs_clk            -0.244      -0.912      -0.503      -0.141
Pulse simulation, test_mode at      4.754       5.123       4.621       5.321
the fs synchronizer
Pulse simulation, scan_en at        1.981       1.896       3.668       2.956
the fs select, ff
Pulse simulation, ss and ff         pass        pass        pass        pass
==================================  ==========  ==========  ==========  ==========

Slack is in ns at ss. Layout 1 was placed twice, the second time with the
scan_en port's net held, and its routed slack was read again under the
constraints of layout 2. The routed figures are on extracted parasitics
after the timing ECO. Layout 1's worst test_pins core_clk path, a CORDIC
gate's test enable 9.7 ns after scan_en under one period of core_clk, is
what moved the other endpoints to three periods. Layouts 1 to 3 ended global
routing with overflow on met2 in the gcell column at x 1041.9 um, beside the
west edge of bank column 0's macros (16 against 15 tracks in four gcells a
time). The head's flow from the same placement ended with none. The nets
there are data nets and a macro clock, not the test pins' own. Those three
were carried on from the overflow database, and detailed routing ended with
no violation on each. Layout 4 routed without overflow, and the routed
stage's check passes on it with the two test_pins rows in signoff/pending.

On layout 4, sign-off's crossings check passes (17 of 17 items, test_mode
into both test synchronizers verified), and its early check passes sdc,
constrained and exceptions on the placed layout (75 exceptions, each matching
paths). Its slack group (``--only slack``) agrees with the flow. test_pins
misses setup at ss on 13 endpoints, func's 12 and test_mode into the fs
synchronizer, and passes every other item, hold at ff included:

.. code-block:: text

   setup/test_pins/ss_100C_1v60 fail -0.5793 ns ... 13 of 61570 endpoints miss, by 4.547 ns in all
   test_mode to u_occ_fs.u_test_sync.stage_first   5.8640 ns against 5.9000 - 0.1879 setup, -0.1519 ns
   hold/test_pins/ff_n40C_1v95  pass 0.095438 ns

Open
----

- test_mode reaches the fs test synchronizer 5.846 ns after its pin on layout
  4, over 5.9 ns less the flop's setup (-0.141 ns, listed in pending). The
  route is already 22 buffers long, so the remedy is the fs controller's
  place, nearer the pins, or a longer wait in the tester's order.
- Global routing ended with 4 to 8 tracks of overflow on three of the four
  layouts, at a column that the test pins do not use.
- The routed func core_clk misses differ from layout to layout, and test_pins
  repeats them, since it holds all of func's paths.
- Not run: the whole sign-off run, the clock tree check of the routed
  layouts, and any run at 8 threads.
