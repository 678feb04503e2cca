# Release 1.2: spare cells added to release 1.1's routed layout, so that a later fix can be made in
# the metal layers alone (runs/spares.rst). The function, netlist of logic and constraints are 1.1's.
include = ["signoff/bagley_dml.limits.toml", "signoff/bagley_dml_base.toml"]
name = "bagley_dml-spares"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/bagley_dml.v"
def = "build/spares/flow/final.def"
gds = "build/spares/flow/final.gds"

# The start is release 1.1's final layout. Only the spares' islands are new: no start cell moves,
# changes or leaves, and no port, pin, clock or logic cell changes. Spare flops and clock gates are
# new registers with tied clocks, which the clock_tree and logic items print as added, so they are
# excepted by their prefix. The netlist (new cells and tie nets) and the base layers (new cells in
# free sites) change by design and are not kept.
[frozen]
start = "build/eco1/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
reason = "spare flops and clock gates are added registers, tied and clocked by nothing until a fix joins them; every spare instance carries the prefix spare_"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 1768
