include = ["signoff/pfit.limits.toml", "signoff/pfit_block.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/pfit/synth/pfit.v"
def = "build/pfit/final/pfit.def"
gds = "build/pfit/final/pfit.gds"

[[rebuilt]]
committed = "handoff/release-1.3/pfit.lef"
built = "build/pfit/handoff/pfit.lef"

[[rebuilt]]
committed = "handoff/release-1.3/pfit_slow.lib"
built = "build/pfit/handoff/pfit_slow.lib"

[[rebuilt]]
committed = "handoff/release-1.3/pfit_fast.lib"
built = "build/pfit/handoff/pfit_fast.lib"

[[rebuilt]]
committed = "handoff/release-1.3/pfit_spares.txt"
built = "build/pfit/handoff/pfit_spares.txt"
