include = ["signoff/bagley_dml.limits.toml", "signoff/bagley_dml_base.toml"]
design = "design.json"

[files]
synth = "build/synth/bagley_dml.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Release 2.0 is a new layout of release 1.3's function: the outline, ports, pins and pin order stay
# as released. The start holds release 1.3's outline and pins alone (make release-1.3-layouts writes
# it again from release 1.3's rebuilt layout and compares).
[frozen]
start = "signoff/start/release-1.3-outline.def"
keep = ["ports", "pins", "pin_order", "outline"]

# The specification's power plan ("Clock gating"): at most 160 mW in the workload at the power corner
[[goal]]
figure = "power_mw"
max = 160
