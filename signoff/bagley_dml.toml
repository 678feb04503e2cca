include = ["signoff/bagley_dml.limits.toml", "signoff/bagley_dml_base.toml"]
design = "design.json"

[files]
synth = "build/synth/bagley_dml.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Release 2.0 is a new layout of release 1.3's function: the outline, ports, pins and pin order stay
# as released. The start is release 1.3's final DEF as make release-1.3-layouts rebuilds it from the
# release commit and checks its digest; the check reads a start with its cells, and only the four
# items below are compared. The floorplan places the pins from signoff/start/release-1.3-outline.def,
# which the same target writes again from that DEF and compares.
[frozen]
start = "build/release-1.3/build/eco2/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# The specification's power plan ("Clock gating"): at most 160 mW in the workload at the power corner
[[goal]]
figure = "power_mw"
max = 160

# Benches beside the locked one, for mutants that it leaves: three frequencies with slot 2's range
# and reference, the CORDIC's widest inputs, and the accumulator's and bank slices' interlocks
[[extra_bench]]
top = "bagley_dml_unwrap_tb"
files = ["tests/extra/unwrap_tb.sv"]
plusargs = ["+test=range", "+test=cordic"]

[[extra_bench]]
top = "bagley_dml_slice_tb"
files = ["tests/extra/slice_tb.sv"]
plusargs = ["+test=interlock", "+test=readout_overlap"]
