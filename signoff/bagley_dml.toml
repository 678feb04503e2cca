include = ["signoff/bagley_dml.limits.toml", "signoff/bagley_dml_base.toml"]
design = "design.json"

[files]
synth = "build/synth/bagley_dml.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
