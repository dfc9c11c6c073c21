include = ["signoff/pfit.limits.toml", "signoff/pfit_block.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/pfit/synth/pfit.v"
def = "build/pfit/final/pfit.def"
gds = "build/pfit/final/pfit.gds"
