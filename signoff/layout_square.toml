# The square slot's layout, of the same netlist
[files]
synth = "build/pfit/synth/pfit.v"
def = "build/$layout/final/pfit.def"
gds = "build/$layout/final/pfit.gds"

[[rebuilt]]
committed = "handoff/square/pfit.lef"
built = "build/$layout/handoff/pfit.lef"

[[rebuilt]]
committed = "handoff/square/pfit_slow.lib"
built = "build/$layout/handoff/pfit_slow.lib"

[[rebuilt]]
committed = "handoff/square/pfit_fast.lib"
built = "build/$layout/handoff/pfit_fast.lib"

[[rebuilt]]
committed = "handoff/square/pfit_spares.txt"
built = "build/$layout/handoff/pfit_spares.txt"
