Equivalence checks
==================

We proved the synthesized netlist and the placed, scan-stitched netlist equal
to the RTL with ``make equivalence``, on the RTL of commit be3d070. The netlists
came from ``make synth`` and ``make place`` with 4 threads, and the placed
netlist was written from ``build/flow/2_2_place.odb`` by the flow's netlist
script. Each check held the lane in functional mode (scan_en and test_mode
low), listed all four clocks and left ``scan_out`` out of both sides. The
checker ran with 4 threads and a 900 s budget on a machine shared with other
layout jobs. The routed netlist (``build/flow/final.v``) is not written by the
flow yet, so it has not been checked.

Results
-------

=============================================  =================================  =========  ==========
Netlist                                        Cells                              Result     Wall time
=============================================  =================================  =========  ==========
Synthesized, ``build/synth/bagley_dml.v``      84,285 and 12 macros               equal      17 s
Placed, ``build/flow/2_2_place.v``             97,115, 26,736 taps, 12 macros;    equal      18 s
                                               18,039 scan flops in 16 chains
Routed, ``build/flow/final.v``                 not written yet                    not run
=============================================  =================================  =========  ==========

Writing the reference from the RTL took about 1 s, and the whole target 18 s
for the synthesized netlist. The checker compared the 68 bits of the
functional outputs and dropped the tap cells. The bank macros were compared
at their pins. A run by hand on the placed netlist, with the first draft of
the job, peaked at 2.2 GB of resident memory.

What a pass does not cover
--------------------------

The proof holds in functional mode only. Shift and capture are left to the
scan shift simulation and the pulse simulation of the controllers, and
glitches and clock-domain crossings to sign-off's own checks, because a job
with four clocks has to turn that part of the checker off. The RTL reads past
the end of three arrays (the pass schedule, the first-pass flags and the
output FIFO), so the netlist may take any value there. The reference rule
stops if any other read can pass an end, or if the RTL has undriven nets, z,
latches or case pragmas. Registers are matched by behaviour, not by name, and
every power-up state of the netlist must act as one of the RTL.

Failing cases
-------------

Each check was run once on a bad input to see it fail. The two netlists were
copies of ``build/flow/2_2_place.v`` with one gate changed, made as follows:

.. code-block:: sh

   sed '199776s/sky130_fd_sc_hd__nand2_1 _096564_/sky130_fd_sc_hd__nor2_1 _096564_/' \
     build/flow/2_2_place.v > build/mutated/2_2_place_nor.v
   sed -e '370106s/sky130_fd_sc_hd__buf_8 load_slew104263/sky130_fd_sc_hd__inv_8 load_slew104263/' \
     -e '370107s/\.X(out_data\[5\])/.Y(out_data[5])/' \
     build/flow/2_2_place.v > build/mutated/2_2_place_inv.v
   make equivalence NETLIST=build/mutated/2_2_place_nor.v
   make equivalence NETLIST=build/mutated/2_2_place_inv.v

The reference rule was given an RTL copy with one line taken out, and then a
list of reads past an end that lacks one:

.. code-block:: sh

   cp -r rtl build/mutated/rtl
   sed -i '/assign scan_hold = test_mode & scan_en;/d' build/mutated/rtl/bagley_dml.sv
   make build/equivalence/reference/ref.v \
     SYNTH_RTL="build/mutated/rtl/dml_pkg.sv $(ls build/mutated/rtl/*.sv | grep -v dml_pkg | xargs)"
   make build/equivalence/reference/ref.v EQUIV_PAST_END="cfg_sched mem"

Both ran with the good reference moved aside.

==========================================================  ====================================  =========
Bad input                                                   Outcome                               Time
==========================================================  ====================================  =========
NAND2 ``_096564_`` made a NOR2 (a term of candidate 5's     no answer (exit 2), target fails      90 s
square heap)
The same, by hand with the three resets named               no answer (exit 2), budget spent      675 s
Buffer of ``out_data[5]`` made an inverter                  not equal (exit 1), target fails;     69 s
                                                            the port and the cell are named
RTL copy without the assign of ``scan_hold``                reference rule stops (undriven net)   1 s
``EQUIV_PAST_END`` without ``first_pass``                   reference rule stops                  1 s
Placed netlist with ``scan_out`` left as a port (by hand)   netlist refused (exit 3)              1 s
==========================================================  ====================================  =========

The NOR2 case shows why only exit 0 counts. The changed gate feeds registers
deep in the candidate array, the checker could not pair the registers around
it, and it ended without an answer, with or without the resets named. The
inverter on an output port gave a plain difference with a trace.

Settings tried
--------------

The first draft of the job let a library clock gate stand for an enable. The
check passes without that, because the controllers' gates are the same cell
in the RTL and in the netlist, so it was taken out. With the reference's x
taken as free values instead of don't-care, the synthesized netlist gave no
answer after 300 s, because the reads past an array end really are free in
the netlist.

Later layout stages
-------------------

Two databases of the clock-tree and global-routing stages, which were being
written beside this work and are not in the repository at this commit, were
also checked by writing their netlists with the flow's netlist script. The
clock-tree netlist (102,836 cells and 26,736 taps) was equal in 19 s, and the
global-routing netlist (105,818 cells, 49 of them antenna diodes, which count
as loads only) in 20 s.

A stand-in for the routed netlist, the placed netlist with a delay buffer on
one flop's data input, a clock buffer on its clock pin, an antenna diode, a
decap and two fill cells, was equal in 21 s. The fill and decap cells were
dropped and the diode counted as a load only. This is no substitute for
checking ``build/flow/final.v`` once the flow writes it.
