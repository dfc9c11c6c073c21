include = ["signoff/pfit.limits.toml", "signoff/pfit_block.toml"]
design = "build/pfit_eco1/source/design.json"
patience = 3

# the patched RTL synthesized again, and the ECO's layout
[files]
synth = "build/pfit_eco1/synth/pfit.v"
def = "build/pfit_eco1/final/pfit.def"
gds = "build/pfit_eco1/final/pfit.gds"

# Only the new registers change a kept item, as sinks of the clock tree. Fill
# cells taken out to make room are not listed, because the comparison
# leaves fill out.
[frozen]
start = "build/pfit/final/pfit.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_seq.trigger_count*"]
reason = "ECO 1 adds the three trigger count registers, which join the core clock's leaf nets beside the registers that they sit next to; it moves and removes no cell of the base"

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# hand-off views, committed and renewed by make handoff-refresh
[[rebuilt]]
committed = "handoff/pfit.lef"
built = "build/pfit_eco1/handoff/pfit.lef"

[[rebuilt]]
committed = "handoff/pfit_slow.lib"
built = "build/pfit_eco1/handoff/pfit_slow.lib"

[[rebuilt]]
committed = "handoff/pfit_fast.lib"
built = "build/pfit_eco1/handoff/pfit_fast.lib"
