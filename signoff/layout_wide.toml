# The wide layout, one for both speed grades
[files]
synth = "build/pfit/synth/pfit.v"
def = "build/pfit/final/pfit.def"
gds = "build/pfit/final/pfit.gds"

[[rebuilt]]
committed = "handoff/pfit.lef"
built = "build/pfit/handoff/pfit.lef"

[[rebuilt]]
committed = "handoff/pfit_slow.lib"
built = "build/pfit/handoff/pfit_slow.lib"

[[rebuilt]]
committed = "handoff/pfit_fast.lib"
built = "build/pfit/handoff/pfit_fast.lib"

[[rebuilt]]
committed = "handoff/pfit_spares.txt"
built = "build/pfit/handoff/pfit_spares.txt"
