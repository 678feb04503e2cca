# Release 1.3: byte and halfword reads served and the ID at version 3, as a metal-only change of
# release 1.2's layout made with its spare cells (runs/eco-2.rst)
include = ["signoff/bagley_dml.limits.toml", "signoff/bagley_dml_base.toml"]
name = "bagley_dml-eco2"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/bagley_dml.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/final.gds"

# The start is release 1.2's final layout. The fix only rewires spare cells and existing pins, so every
# cell stays where it was, fill and decap included, and the upper layers keep their wires and vias.
# The netlist and the lower metal change by design and are not kept.
[frozen]
start = "build/spares/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["met4", "via3", "met5", "via4"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the fix touches, counted in the specification's plan ("Release 1.3")
[[goal]]
figure = "nets_rerouted"
max = 16
