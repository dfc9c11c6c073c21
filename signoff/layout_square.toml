# The square slot's layout, of the same netlist
[files]
synth = "build/pfit/synth/pfit.v"
def = "build/pfit_square/final/pfit.def"
gds = "build/pfit_square/final/pfit.gds"

[[rebuilt]]
committed = "handoff/square/pfit.lef"
built = "build/pfit_square/handoff/pfit.lef"

[[rebuilt]]
committed = "handoff/square/pfit_slow.lib"
built = "build/pfit_square/handoff/pfit_slow.lib"

[[rebuilt]]
committed = "handoff/square/pfit_fast.lib"
built = "build/pfit_square/handoff/pfit_fast.lib"

[[rebuilt]]
committed = "handoff/square/pfit_spares.txt"
built = "build/pfit_square/handoff/pfit_spares.txt"
