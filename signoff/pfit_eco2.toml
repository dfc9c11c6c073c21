include = ["signoff/pfit.limits.toml", "signoff/pfit_block.toml"]
design = "build/pfit_eco2/source/design.json"
patience = 3

# the patched RTL synthesized again, and the ECO's layout
[files]
synth = "build/pfit_eco2/synth/pfit.v"
def = "build/pfit_eco2/final/pfit.def"
gds = "build/pfit_eco2/final/pfit.gds"

# A change in metal alone: every cell, fill included, stays where it was,
# and met5 and via4, which carry the clock trunk and the straps, stay as
# they were. The wiring that the ECO changes, li1 landings and mcon at the
# pins and met1 to met4 with their vias, is what the run reports. The three
# spare flops that the ECO uses join leaf nets of the core clock as new
# sinks.
[frozen]
start = "build/pfit/final/pfit.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["via4", "met5"]
except = ["spare_g003_flop", "spare_g051_flop", "spare_g067_flop"]
reason = "ECO 2 clocks three spare flops, tied off in the base, from the nearest leaf nets of the core clock; they hold the kind of the record at its first beat and in each record-store buffer"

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

[[goal]]
figure = "nets_rerouted"
max = 60

# fit time of single-pass records, in pass times: one pulse as any
# single-pulse record, up to four pulses within 14
[[goal]]
figure = "single_pass_single_pulse_pass_times"
value = "bench_single_pass_single_pulse_cycles * bench_lanes / 1024"
max = 4

[[goal]]
figure = "single_pass_pass_times"
value = "bench_single_pass_cycles * bench_lanes / 1024"
max = 14

# hand-off views of release 1.4, committed and renewed by make eco2-handoff-refresh
[[rebuilt]]
committed = "handoff/pfit.lef"
built = "build/pfit_eco2/handoff/pfit.lef"

[[rebuilt]]
committed = "handoff/pfit_slow.lib"
built = "build/pfit_eco2/handoff/pfit_slow.lib"

[[rebuilt]]
committed = "handoff/pfit_fast.lib"
built = "build/pfit_eco2/handoff/pfit_fast.lib"

[[rebuilt]]
committed = "handoff/pfit_spares.txt"
built = "build/pfit_eco2/handoff/pfit_spares.txt"
