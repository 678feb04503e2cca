Release 1.3, byte and halfword reads
====================================

Release 1.3 serves byte reads at any address and halfword reads with
haddr[0] low, with the whole word on hrdata, and ID reads version 3
(0x444C_030D). It is a change of release 1.2's layout in metal alone: five
spare cells of island 103 and one tied input of the read mux are rewired, and
no cell is added, removed, moved or resized. The plan, with each gate and net
by name, is in the specification ("Release 1.3 fix"), and its failing cases
F1 to F8 are in the plan review.

The patch (eco/byte-reads.patch, applied by make over release 1.1's) changes
the slave's refusal and ID_VERSION, the chip bench's registers run, its
README and the bridge unit bench. Release 1.3's rows were written from the
interface specification: every size and offset, read and write, at ID, CTRL,
STATUS, ABORT_COUNT, DIST_OFFSET, a lattice entry, the two unmapped lattice
cases and an unmapped address; narrow reads' wait states against word reads
at the same core_clk phase; byte reads in every hclk cycle after a core
reset's release and in the first cycle after hresetn; and ID 0x444C_030D.
The bridge unit bench passes 8,005 checks on release 1.3's RTL and fails 295
on release 1.1's, and the chip bench fails on release 1.1's RTL at each group
of the new rows. The reference model has no register interface and does not
change. The one surviving mutant is the known equivalent CORDIC one
(tb/README.rst).

The fix is a list of pin moves (eco/byte-reads.eco). The metal stage
(``flow/eco_metal.tcl``, ``make eco2-route``) reads release 1.2's final DEF
(``1d71310d...``), applies the moves and routes the touched nets on met1 to
met3 in a scratch session in which every other net is held as special
wiring. A net that only gains pins keeps its wires and the router extends
them, while a net that loses a pin is routed again. ``flow/eco_splice.py``
then puts the touched nets' connections and wiring into a copy of the
released DEF, so that every other net keeps its text byte for byte. The
stage took 10 s of routing, 74 s for the check session and 57 s for the
final stage, at 8 threads. Everything below was run in the working copy on
the layout that commit b7b6cf7 builds (final DEF ``86d71833...``).

.. image:: eco-2-slave.png
   :width: 100%

.. image:: eco-2-id.png
   :width: 100%

The pictures (``make eco2-picture``) show the used spares in green and the
touched nets in yellow, kept wire included: first the AHB slave's corner of
the east end (x 4,760 to 4,850 um, y 1,045 to 1,100 um), then the register
file's read mux (x 4,300 to 4,365 um, y 578 to 615 um).

The fix
-------

The slave's decision gains a narrow-read term, ORed into the net that says
"aligned word, core up" (``_053205_``) ahead of the READY state's two
next-state gates. ID[8] takes ``eco_net45806`` (the ID decode ANDed with
reg_req) on C1 of the a221oi ``_109907_``, which release 1.1 had left tied.

======================  ======  ===================================  ==================  =========
Term                    Island  Spare                                Joins               Distance
======================  ======  ===================================  ==================  =========
hsize small             103     spare_i103_nor2_0                    hsize[2], hsize[1]  38.0 um
read while core up      103     spare_i103_nor2_1                    net42811, hwrite    51.8 um
not a narrow read       103     spare_i103_nand2_0                   the two above       18.8 um
narrow read fits        103     spare_i103_aoi21_0                   hsize[0], haddr[0]  37.5 um
accepted                103     spare_i103_mux2_0                    _053205_, the       85.5 um
                                                                     state gates
ID[8]                   none    C1 of ``_109907_`` (tied before)     eco_net45806        about
                                                                                         50 um
======================  ======  ===================================  ==================  =========

Distance is from the spare's centre to the farthest existing cell it joins,
Manhattan, and every one is within the plan's reach of 175 um. The plan
check with the fix's file (``make eco2-plan-check``) lists the five used
spares, finds 0 violations (no input tied or open, every output loaded) and
reports the reach that the unused spares leave. It stays within 175 um for
every kind except three, because island 103 was the nearest of its kind for
some AHB registers:

=====  ====  ==================================  ==========================
Kind   Used  Worst register, unused spares only  Registers beyond 175 um
=====  ====  ==================================  ==========================
nor2   2     u_ahb.address[4], 185.0 um          3
aoi21  1     u_ahb.address[4], 190.8 um          7
mux2   1     u_ahb.address[4], 197.3 um          9
nand2  1     159.0 um                            0
=====  ====  ==================================  ==========================

Each of the check's used-spare mutants fails it (input left on its tie, input
on no net, output without load), and an unreadable fix file or a cut DEF
stops it.

Routing
-------

Three layouts were tried before the one above, each as a scratch run of the
stage:

=====================================  =========================================================
Run                                    Result
=====================================  =========================================================
Every touched net routed anew, ID      2 router shorts: at C1 of ``_109907_`` with
from ``eco_net45806``                  ``u_regs.band_count[8]``, and at the B pin of the or2
                                       ``eco48020`` with ``_055061_``
The same with ``band_count[8]``        1 short, at ``eco48020``'s B pin. ``eco_net45806``'s
routed again                           only way out of that pin is its released met3 hop,
                                       which the new tree did not take
``_002186_`` kept and extended for     1 short at C1, and the net was routed anew all the
the ID                                 same because it has met4 wire, above the routing
                                       layers, so its met4 would change
Nets that only gain pins keep their    0 violations, 0 antennas (the layout above)
wires, ``band_count[8]`` routed again
=====================================  =========================================================

C1 of ``_109907_`` sits in a pocket closed by ``band_count[8]``'s vertical
met2 and open only towards the old tie cell, so the plan takes that net as a
sixteenth touched net, to make way. The nets whose wiring differs from
release 1.2's (``make eco2-rerouted``, ``flow/rerouted_nets.py``) are these
16 and no other: 5 new nets (the spare outputs), 10 whose pins changed and 1
routed to make way. Sign-off's frozen group counts the same 16.

===========================  ==================  =======================================
Net                          Kind                Wiring
===========================  ==================  =======================================
eco2_narrow_size, eco2_read  new                 new, met1 to met3
_core_up, eco2_narrow_read
_n, eco2_narrow_read_fits,
eco2_access_fits
hsize_0/1/2__port_buffered,  gains loads         kept and extended
haddr_0__port_buffered,
hwrite_port_buffered,
net42811, eco_net45806
_053205_                     loses two loads     routed anew
spare_i103_tie_lo            loses five inputs   routed anew
eco_net45684                 loses its one load  removed, the tie cell left unloaded
u_regs.band_count[8]         makes way           routed anew
===========================  ==================  =======================================

Masks
-----

``make eco2-gds-compare`` compares release 1.3's GDS with release 1.2's
layer by layer (``flow/gds_layers.py``, run in 19 s). Six layers differ, and
none of the 39 held layers:

================  =============  =============  ==============  ===========
Layer             Shapes, 1.2    Shapes, 1.3    XOR area (um2)  Result
================  =============  =============  ==============  ===========
mcon              8,892,453      8,892,457      0.69            differs
met1              9,742,165      9,742,236      26.38           differs
via               3,074,064      3,074,126      1.91            differs
met2              6,676,397      6,676,610      69.23           differs
via2              282,530        282,585        2.68            differs
met3              791,054        791,141        99.37           differs
li1               8,775,763      8,775,767      0               same geometry
every other       equal          equal          0               same
================  =============  =============  ==============  ===========

So the fix needs six masks: mcon, met1, via, met2, via2 and met3. The new
contacts on mcon are those of the spares' output pins, which are li1 pins with
no contact in release 1.2, as the plan says. The pin-access vias add four li1
pads, which lie inside the cells' own li1, so li1 keeps its geometry.
Every layer below li1, and met4, via3, met5 and via4, is unchanged. The
comparison's own cases (equal copies pass, a moved met2 wire and a moved poly
shape in one cell fail on that layer alone, release 1.1 against 1.2 fails on
its base layers, cut or missing files stop it) passed in the same run.

Timing of the changed paths
---------------------------

``make eco2-paths`` times the three endpoints that the fix changes on
release 1.2's layout and on release 1.3's, each corner on its own
extraction (setup and hold slack in ns, func mode):

=============================  ======  ========================  =======  =======
Endpoint                       Corner  Worst start               1.2      1.3
=============================  ======  ========================  =======  =======
u_ahb.state[0] setup           ss      hsize[2]                  +5.385   +4.977
u_ahb.state[0] hold            ff      hwrite                    +0.491   +0.513
u_ahb.state[1] setup           ss      u_ahb.error_held          +15.717  +15.747
u_ahb.state[1] hold            ff      haddr[0], then hsize[0]   +0.466   +0.455
u_regs.reg_rdata[8] setup      ss      u_ahb.core_address[10]    +2.178   +1.673
u_regs.reg_rdata[8] hold       ff      u_regs.range[1][8]        +0.565   +0.566
=============================  ======  ========================  =======  =======

The AHB inputs keep their 10 ns budget with 5.0 ns to spare at ss, and the
read-data bit loses 0.5 ns to the longer ``eco_net45806``. Sign-off's slack
group reads the same worst slack as release 1.2 in every mode and corner.

Targets, release 1.2 and 1.3
----------------------------

Figures of release 1.3 are from ``signoff run signoff/bagley_dml_eco2.toml``
in the working copy at commit d420bd1 (05:18 to 06:46 UTC, 30 groups passed;
the record group failed only because runs/signoff.csv had no row for this
configuration yet), and from ``make eco2-checks``. The same command with
``--record`` at commit dc50f11 (06:48 to 08:09 UTC) then ended **SIGNOFF
PASS** (30 groups passed; rebuilt, levels, faults and record not applicable)
with the same figures, the bench's twelve runs in 36.6 s beside CI, and wrote
the configuration's row to runs/signoff.csv. Release 1.2's are from its
release run (runs/release-1.2.rst).

================================  ==============================  ==============================
Item                              Release 1.2                     Release 1.3
================================  ==============================  ==============================
Bench, twelve runs                12 of 12, 55.8 s beside other   12 of 12, 36.6 s and 46 s
                                  work                            beside other work
Mutants, all and control          29 of 30, 20 of 20              29 of 30, 20 of 20
Coverage, lines and branches      99.76%, 99.71%                  99.76% (824 of 826), 99.71%
Gate-level runs                   pass                            24 of 24 (ID 0x444C_030D on
                                                                  the routed netlist)
Setup, worst mode and corner      +0.263 ns (func, capture, ss)   +0.263 ns (func, capture, ss)
Hold, worst                       +0.104 ns (func, ff)            +0.104 ns (func, ff)
Shift setup at ss                 +2.204 ns                       +2.204 ns
Static IR drop                    1.42%                           1.42%
Power in the workload             212.09 mW                       212.09 mW
DRC, LVS, antennas                0, clean, 0                     0, clean, 0
Frozen: added, removed, resized,  1,768, 0, 0, 0, 2,028           0, 0, 0, 0, 16
moved, nets rerouted
Clock trees, core_clk at ss       3.705 to 3.877 ns, skew 0.172   3.705 to 3.877 ns, skew 0.172
Equivalence, routed netlist       equal, 140 s                    equal to the patched RTL, 91 s
Scan shift, 16 chains             pass                            pass
Pulse simulation, ss and ff       pass                            pass
Four-state reset (xprop)          pass, six orders                pass, six orders
================================  ==============================  ==============================

Release 1.2's routed netlist against release 1.3's RTL is found unequal
(``make eco2-equivalence-released``: NOT-EQUIVALENT, exit 1, on hresp), so
the proof sees the fix.

Hand-off views
--------------

``make eco2-handoff`` wrote release 1.3's views, and ``make
eco2-liberty-compare`` compares its seven Liberty models with release 1.2's,
arc by arc, with the AHB inputs' arcs expected to move (hsel, haddr, htrans,
hwrite, hsize, hwdata, hready). hwrite's setup moved most, by 1.67 ns at ss,
because it now also passes the narrow-read term. The other moves over 1 ps
were traced:

=====================================  ==============  =========================================
Figure                                 Largest move    Cause
=====================================  ==============  =========================================
hclk minimum period (func)             +0.705 ns (ss)  The fix's own path: from the core reset
                                                       synchronizer's last stage through
                                                       ``net42811``, the four spares and
                                                       ``_127637_`` to u_ahb.state[0]
                                                       (6.46 to 7.16 ns, ``make
                                                       eco2-liberty-trace``)
core_rst_n setup to hclk (capture)     +1.13 ns (ss)   The same path from the pin, which passes
and to scan_clk (shift)                +0.72 ns (ss)   the synchronizer in test mode
hrdata[3] clock to output              +7.1 ps (ss)    Its flop's output net gained 0.76 fF:
                                                       1.29 fF of coupling to
                                                       ``eco2_access_fits`` and 0.21 fF to
                                                       ``net42811``, less a clock net's
                                                       (``make eco2-spef-compare``)
hrdata[4] clock to output              -1.9 ps (ss)    Its flop's output net lost 0.12 fF of
                                                       coupling to the old ``_053205_`` wire
hrdata[2] clock to output              +2.7 / -1.6 ps  Partly traced: every path to the port
                                                       gains 1.1 to 1.5 ps of slack (see
                                                       below); one arc's +2.7 ps is not
                                                       explained
scan_in[13] setup to core_clk          +1.2 ps (ss)    Its port net gained 0.69 fF of coupling
                                                       to ``eco2_access_fits``
=====================================  ==============  =========================================

While this was traced, the model comparison was found to have left out the
arcs of every bus bit, which Liberty keeps in pin groups inside the bus. It
now reads them (1,722 figures a model instead of 138) and compares tables
whose load points moved at the newer model's points. Run again on release 1.1
against 1.2, it finds a largest move of 9.1 ps (scan_in[3] hold to core_clk
at ss), where runs/spares.rst gave 5.0 ps from the ports that are not buses.

Both were traced afterwards, beside release 1.3's release run at 3 threads,
on the hand-off views built from the released DEFs (1.1 4fa2e7aa…, 1.2
1d71310d…, 1.3 86d71833…). flow/liberty_trace.tcl now also traces a port's
path as the models time it: to an output port, or from an input port with
the external delay set to zero on the clock's edge, which leaves out the
constraints' reference pin as the model's setup and hold arcs do.

``make eco2-hrdata-trace`` (1.3 against 1.2, func at ss, max and min, rise
and fall at the port): all four paths run from u_ahb.hrdata[2]'s flop through
``hrdata_2__port_buffer``, and each arrives 1.1 to 1.5 ps earlier. The flop's
output net lost 0.10 fF (0.068 fF of it coupling to ``_127637_``'s pins,
whose A2 now joins the fix's net), and the port net gained 0.04 fF; the clock
paths moved by under 0.05 ps. The model writes two clock-to-output arcs for
the port. The one with an SDF condition moved as the paths did (rise −1.6,
fall −1.3 ps), and so did the other's rise (−1.6 ps). The other's fall rose by
2.7 ps at every load point, which none of the four paths shows. Why the
writer gives the port two arcs, and what the second one's fall follows, was
not read, so that 2.7 ps stays open.

``make spares-scan-in-trace`` (1.2 against 1.1, func at ss): the path from
scan_in[3] to u_unwrap.cand[0].u_cand.magnitude[0][5] is the same in both
layouts. Its data delay did not move. Its hold slack fell by 9.02 ps and its
setup slack rose by 8.23 ps, which matches the models' 9.06/9.10 ps hold and
8.22/8.27 ps setup moves. All of it is the capture clock, which arrives 8.9 ps
later at ss:

- ``clknet_3_4__f_core_trunk_003_clock`` was rerouted past spare island 23's
  clock gate and gained 4.07 fF (85.44 to 89.51 fF). That gives +4.6 ps at its
  driver and +2.5 ps at the leaf buffer it feeds, through the slower slew.
- The leaf's net gained 0.30 fF.
- ``clknet_0_core_trunk_003_clock`` kept its wiring but gained 0.48 fF of
  coupling to a net rerouted near island 20's enable flop, which gives +0.5 ps.
- ``core_clk_port_buffered`` was rerouted past island 85's clock gate and
  gained 0.80 fF, which gives +0.7 ps at the port buffer and +0.6 ps behind it.

The setup and hold arcs of ports that enter flops under that leaf move
together with it.

CI
--

CI adds the metal stage through routing, its route check and its proof.
The proofs' references and the fix's synthesis are written beside routing,
and the fix's proof starts from the spliced DEF's netlist (3 s) beside the
routed stage's check. ``.ci/run`` in fresh clones with an empty HOME and a
bare PATH passed every time, each beside a whole sign-off run:

==========  =======  ==========================================================
Commit      Time     Note
==========  =======  ==========================================================
5a4c609     2,089 s  The fix's proof waited for its final stage and synthesis,
                     and ended 3 min after the other proofs
f97970a     1,868 s  References and synthesis beside routing
138a07f     1,811 s  Proof beside the check: it ended 20 s after the spares'
==========  =======  ==========================================================

The layouts took 27.5 min of the last run, slowed by the sign-off run beside
it. On an idle machine release 1.2's CI took 1,648 s, and the fix now adds
about 20 s to it, so CI should stay within 30 minutes there. That was not
shown in this session, which had a sign-off run going throughout.

Open
----

- The bench's twelve runs took 46 s in one sign-off run and 36.6 s in the
  next, both beside other work. The registers run takes 71 us more simulated
  time with the 1.3 rows.
- The remaining reach of nor2, aoi21 and mux2 is over 175 um for 3, 7 and 9
  AHB registers, since island 103's were used.
- hrdata[2]'s second clock-to-output arc gains 2.7 ps on its fall, which
  none of its paths shows (see "Hand-off views"). Release 1.2's 9.1 ps is
  traced to the clock net rerouted past spare island 23.
- CI's time on an idle machine was not measured here. The CI service
  reported 1,473 s for commit fa7fc76, with what else ran on its machine
  unknown (runs/release-1.3.rst, "CI").
- The release run of release 1.3 is recorded in runs/release-1.3.rst.
