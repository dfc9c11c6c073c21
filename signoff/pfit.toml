# The requirements' grade: the core clock at 12.5 ns (80 MHz), on the layout
# that is built for the 100 MHz grade (signoff/pfit_100mhz.toml).
include = ["signoff/pfit.limits.toml", "signoff/pfit_block.toml", "signoff/layout_wide.toml"]
design = "design.json"
patience = 3

[vars]
core_period = "12.5"
layout = "pfit"

# Power at the workload, 15% below release 1.5's 129.5 mW at 80 MHz
# (signoff-15); the SRAM estimate per macro is the limits' own.
[[goal]]
figure = "power_mw"
max = 110.0
