First synthesis and the candidate count
=======================================

The first synthesis of the whole RTL ran at NCAND 16 with the func
constraints at ss_100C_1v60 (``make synth``, 8 threads, about 35 s). The
first placement of that netlist then counted the cells as placed, before the
clock tree and timing repair.

=======================  ===========  ==================  ====================
NCAND                    Synthesized  Cell area (um2)     Placed, no taps
=======================  ===========  ==================  ====================
16 (first synthesis)     99,233       1,032,916           100,527
12 (trial)               79,537       860,967             not placed
13 (chosen)              84,048       904,545             see placement runs
=======================  ===========  ==================  ====================

A candidate costs about 4,900 synthesized cells, more than the planned 3,700,
because registers are kept with their names for the RTL check and each
candidate holds its own configuration copy. The other units came to about
20,000 cells. Placement added 1.3% over synthesis before repair, and the tree
and repair are expected to add 2,000 to 3,000 cells, so NCAND 13 lands
nearest the 88,000 placed cells of the plan (about 87,700), against about
83,100 for 12 and 92,600 for 14.

The model reads NCAND from the package, and the bench's vectors were
regenerated for 13 candidates. The three_freq case moved to ranges 60,000,
7,500 and 12,000, whose lattice has exactly 12 hypotheses; the tie case
loads the 13 nearest of its 16.

The placement at NCAND 13 (runs/placement.rst) then counted 97,115 placed
cells: repair added 11,536 cells, where 2,000 to 3,000 had been assumed, so
NCAND 13 is about 9,000 cells over the plan. Most of those cells are slew and
timing buffers on paths that still miss by up to 2.8 ns, so the count is to
be read again from a placement near timing closure before NCAND is set
again; on the present figures NCAND 11 would come nearest.
