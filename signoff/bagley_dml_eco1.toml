# Release 1.1: the ECO of release 1.0's routed layout that clears the counters on a write and moves the
# ID to version 2 (runs/eco-1.rst)
include = ["signoff/bagley_dml.limits.toml", "signoff/bagley_dml_base.toml"]
name = "bagley_dml-eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/bagley_dml.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# The start is release 1.0's final layout. Its netlist, logic and base layers change by design, so
# what is kept is what the ECO must not touch: ports, pin shapes and order, outline, clock trees and
# the place of every start cell. The ECO removes no cell, so nothing is excepted.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Nothing of the start moves, and the ECO adds at most twice the 115 cells at which the patch is
# estimated (runs/eco-1.rst, "Patch")
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 230
